#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVOURS = ("LVT", "RVT", "SLVT")

# the platform's own choice among the kit's releases
KIT_TEMPLATES = (
    "asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
)
MACROS = ("fakeregfile_128x64", "fakeram_256x64")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(reason):
    print(f"scan_shift: FAIL: {reason}")
    sys.exit(1)


def run(command, timeout, cwd, log):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.ranges = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def parse_netlist(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.DOTALL)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.DOTALL):
        statements = body.split(";")
        header = re.match(r"\s*(\\\S+|\w+)", statements[0])
        module = Module(clean(header.group(1)))
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire|reg|tri)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declared:
                for name in declared.group(4).split(","):
                    if declared.group(2) is not None:
                        module.ranges[clean(name)] = (int(declared.group(2)), int(declared.group(3)))
                    if declared.group(1) in ("input", "output", "inout"):
                        module.ports[clean(name)] = (declared.group(1), declared.group(2), declared.group(3))
                continue
            if re.match(r"^(supply0|supply1)\b", statement):
                continue
            assigned = re.match(r"^assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+(?: \[\d+\])?)$", statement)
            if assigned:
                target, source = (clean(name).replace(" [", "[") for name in assigned.groups())
                if not re.match(r"^\d+'[bh]", source):
                    module.aliases[target] = source
                continue
            instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
            if instance is None:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            pins = {}
            for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(3)):
                pin = clean(pin)
                if net.startswith("{"):
                    bits = [clean(bit).replace(" [", "[") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    net = clean(net).replace(" [", "[")
                    sliced = re.match(r"^(\S+)\[(\d+):(\d+)\]$", net)
                    if sliced:
                        name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
                    elif net in module.ranges:
                        name, (high, low) = net, module.ranges[net]
                    else:
                        pins[pin] = net
                        continue
                    for index in range(abs(high - low) + 1):
                        pins[f"{pin}[{index}]"] = f"{name}[{min(high, low) + index}]"
            module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
        modules[module.name] = module


def trace_chain(modules, module, start):
    # (flops, inversion, lockup latches, end port) from a scan_in bit to a scan_out bit
    loads = {}
    for master, name, pins in module.instances:
        for pin, net in pins.items():
            output = pin in OUTPUT_PINS or (master in modules and modules[master].ports.get(pin.split("[")[0], ("",))[0] == "output")
            if not output:
                loads.setdefault(module.root(net), []).append((master, name, pin, pins))
    outputs = {}
    for port, (direction, high, low) in module.ports.items():
        if direction != "output":
            continue
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            outputs.setdefault(module.root(bit), []).append(bit)

    def successors(net, inverted, seen):
        found = []
        net = module.root(net)
        if net in seen:
            return found
        seen.add(net)
        for port in outputs.get(net, []):
            if re.match(r"^scan_out\[\d+\]$", port):
                found.append(("port", port, None, inverted))
        for master, name, pin, pins in loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, pins.get("QN"), inverted))
            elif re.match(r"^DLL|^DHL", master) and pin == "D":
                found.append(("latch", name, pins.get("Q"), inverted))
            elif master in modules and re.match(r"^scan_in\[\d+\]$", pin):
                found.append(("block", f"{name}/{pin}", (master, name, pins, pin), inverted))
            elif re.match(r"^(BUF|HB|INV)", master) and pin == "A" and "Y" in pins:
                found += successors(pins["Y"], inverted ^ master.startswith("INV"), seen)
        return found

    flops = inversions = lockups = 0
    net = module.root(start)
    for _ in range(200000):
        found = successors(net, 0, set())
        if not found:
            return None, f"{module.name}: the chain from {start} stops at net {net}"
        if len(found) > 1:
            return None, f"{module.name}: the chain from {start} forks at net {net} into {', '.join(item[1] for item in found)}"
        kind, name, next_net, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return (flops, inversions % 2, lockups, name), None
        if kind == "flop":
            flops += 1
            inversions += 1
        elif kind == "latch":
            lockups += 1
        elif kind == "block":
            master, instance, pins, pin = next_net
            inner, error = trace_chain(modules, modules[master], pin)
            if error:
                return None, error
            inner_flops, inner_inversions, inner_lockups, inner_end = inner
            flops += inner_flops
            inversions += inner_inversions
            lockups += inner_lockups
            next_net = pins.get(inner_end)
        if next_net is None:
            return None, f"{module.name}: {name} has no output net on the chain from {start}"
        net = module.root(next_net)
    return None, f"{module.name}: the chain from {start} does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", default=[], help="a .v, or an .odb to write one from")
    parser.add_argument("--work", default=str(ROOT / "build/scripts/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.netlist:
        fail("no stitched netlist given")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    work = Path(args.work).resolve() / args.top
    work.mkdir(parents=True, exist_ok=True)

    # netlists, written from databases where needed
    netlists = []
    for given in args.netlist:
        path = Path(given).resolve()
        if not path.is_file():
            fail(f"no netlist {path}")
        if path.suffix == ".odb":
            if shutil.which("openroad") is None:
                fail("openroad not found")
            written = work / f"{path.parent.parent.name}_{path.stem}.v"
            script = work / "write_netlist.tcl"
            script.write_text(f"read_db {path}\nwrite_verilog {written}\n")
            result = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], args.timeout, work, work / "openroad.log")
            if result.returncode != 0 or not written.is_file():
                fail(f"openroad could not write a netlist from {path}")
            path = written
        netlists.append(path)
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(map(str, netlists))}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out"):
        direction, high, low = top.ports.get(port, (None, None, None))
        if high is None or int(high) - int(low) + 1 != args.chains:
            fail(f"{args.top} has no {port}[{args.chains - 1}:0]")

    # chains, traced through buffers, inverters, lockup latches and blocks
    chains = []
    for chain in range(args.chains):
        traced, error = trace_chain(modules, top, f"scan_in[{chain}]")
        if error:
            fail(error)
        flops, inverted, lockups, end = traced
        if end != f"scan_out[{chain}]":
            fail(f"scan_in[{chain}] ends at {end}")
        if flops == 0:
            fail(f"chain {chain} holds no scan flop")
        chains.append((flops, inverted))
        print(f"scan_shift: chain {chain}: {flops} flops, {lockups} lockup latches, {'inverting' if inverted else 'not inverting'}")

    # cell models: the kit's Liberty for logic, own models for the clock gates
    used = set()
    for module in modules.values():
        used |= {master for master, name, pins in module.instances if master not in modules}
    libraries = [KIT_LIBS / template.format(flavour=flavour) for flavour in FLAVOURS for template in KIT_TEMPLATES]
    for path in libraries:
        if not path.is_file():
            fail(f"no Liberty file {path}")
    macros = [KIT_LIBS / f"{name}.lib" for name in MACROS if name in used]
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script = f"{reads} write_verilog -noattr {work / 'liberty_cells.v'}; design -reset;"
    script += "".join(f" read_liberty -lib {path};" for path in macros)
    script += f" write_verilog -noattr -blackboxes {work / 'macros.v'}"
    result = run(["yosys", "-q", "-p", script], args.timeout, work, work / "yosys.log")
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files, see {work / 'yosys.log'}")
    blocks = re.findall(r"(module (\w+)\(.*?endmodule\n)", (work / "liberty_cells.v").read_text(), re.DOTALL)
    cells = "".join(text for text, name in blocks if name in used)
    defined = {name for text, name in blocks if name in used} | set(MACROS)
    for master in sorted(used - defined):
        connected = any(pins for module in modules.values() for m, n, pins in module.instances if m == master)
        if master.startswith("ICG"):
            cells += (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  reg enable_latch;\n"
                      f"  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;\n"
                      f"  assign GCLK = CLK & enable_latch;\n"
                      f"endmodule\n")
        elif not connected:
            cells += f"module {master} ();\nendmodule\n"
        else:
            fail(f"no model for cell {master}")
    (work / "cells.v").write_text(cells)

    # harness: test clock on every clock port, shift enabled
    declarations = []
    drives = []
    for port, (direction, high, low) in top.ports.items():
        width = "" if high is None else f"[{high}:{low}] "
        kind = "wire" if direction == "output" else "logic"
        declarations.append(f"  {kind} {width}{port};")
        if direction != "input" or port in ("scan_in",):
            continue
        value = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_fab_n": "1'b1"}.get(port, "'0")
        if port in ("clk_core", "clk_fab"):
            drives.append(f"  assign {port} = test_clock;")
        else:
            drives.append(f"  assign {port} = {value};")
    cycles = 2 * max(flops for flops, inverted in chains) + 32
    harness = "\n".join([
        "module scan_shift_tb;",
        "  logic test_clock = 1'b0;",
        *declarations,
        *drives,
        f"  {args.top} dut (.*);",
        "  always #5000 test_clock = ~test_clock;",
        "  initial begin",
        f"    int seed = {args.seed};",
        "    scan_in = '0;",
        f"    repeat ({cycles}) begin",
        "      @(negedge test_clock);",
        '      $display("SHIFT %b %b", scan_in, scan_out);',
        "      scan_in = $random(seed);",
        "    end",
        '    $display("SHIFT_DONE");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ])
    (work / "scan_shift_tb.sv").write_text(harness)

    sources = [work / "scan_shift_tb.sv", work / "cells.v", work / "macros.v"] + netlists
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj")] + [str(path) for path in sources]
    result = run(command, args.timeout, work, work / "verilator.log")
    if result.returncode != 0:
        fail(f"verilator failed, see {work / 'verilator.log'}")
    result = run([str(work / "obj/Vscan_shift_tb")], args.timeout, work, work / "simulation.log")
    if result.returncode != 0:
        fail(f"the simulation exited with {result.returncode}, see {work / 'simulation.log'}")

    shifted = []
    done = False
    for line in result.stdout.splitlines():
        match = re.match(r"^SHIFT ([01]+) ([01xz]+)$", line)
        if match:
            shifted.append((match.group(1)[::-1], match.group(2)[::-1]))
        elif line == "SHIFT_DONE":
            done = True
        elif line.strip() and not line.startswith("- "):
            fail(f"unparsed line from the simulation: {line}")
    if not done or len(shifted) != cycles:
        fail(f"the simulation gave {len(shifted)} of {cycles} cycles")

    # scan_out after edge t is scan_in at edge t - length + 1, inverted per flop
    failed = False
    for chain, (flops, inverted) in enumerate(chains):
        mismatches = 0
        for cycle in range(flops, cycles):
            expected = int(shifted[cycle - flops + 1][0][chain]) ^ inverted
            if shifted[cycle][1][chain] != str(expected):
                mismatches += 1
        checked = cycles - flops
        verdict = "PASS" if mismatches == 0 else "FAIL"
        failed |= mismatches > 0
        print(f"scan_shift: chain {chain}: {checked} bits compared after {flops} flops")
        print(f"CHECK scan_chain_{chain}_mismatches {mismatches} 0 {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

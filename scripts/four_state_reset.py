#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL")
TOP = "histogram_unit"
PARTITION = "channel_histogram"
OUTPUTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ecmd_valid", "ecmd_level", "ecmd_phase")

# The clock trees have no delay in this simulation, so every register and
# memory output switches 20 ps after its clock edge, once all leaves have
# seen it. The registers that drive clk_h and clk_q switch after 10 ps, so
# that the divided clocks rise before data launched on clk_core moves, as in
# the layout, where clk_core to clk_h paths meet hold.
DATA_DELAY_NS = 0.02
CLOCK_SOURCE_DELAY_NS = 0.01


def fail(reason):
    print(f"four_state_reset: FAIL: {reason}")
    sys.exit(1)


def run(command, timeout, cwd, log):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    return result


def clean(name):
    name = " ".join(name.split())
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" [", "[").strip()


def parse_netlist(path):
    # module name to (input ports, instances, assigns); an instance is
    # (master, name as written, scalar pin connections)
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.DOTALL)
    modules = {}
    for header, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        inputs = set()
        instances = []
        assigns = {}
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(\[[^\]]*\])?\s*(.*)$", statement)
            if declared:
                if declared.group(1) == "input":
                    inputs |= {clean(name) for name in declared.group(3).split(",")}
                continue
            assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if assigned:
                assigns[clean(assigned.group(1))] = clean(assigned.group(2))
                continue
            instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+ |\w+)\s*\((.*)\)$", statement)
            if instance is None:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                if net and not net.startswith("{"):
                    pins[pin] = clean(net)
            instances.append((clean(instance.group(1)), instance.group(2), pins))
        modules[clean(header)] = (inputs, instances, assigns)
    return modules


def kit_cells(text):
    # cell name to (output pins, input pins, kind)
    cells = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
        pins = {"input": set(), "output": set()}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.MULTILINE):
            pins[direction] |= {pin.strip() for pin in names.split(",")}
        if name.startswith("ICG"):
            kind = "gate"
        elif re.search(r"\baltos_(dff|latch)", body):
            kind = "register"
        else:
            kind = "logic"
        cells[name] = (pins["output"], pins["input"], kind)
    return cells


def delayed_registers(text):
    def rewrite(found):
        name, ports, body = found.groups()
        if name.startswith("ICG") or not re.search(r"\baltos_(dff|latch)", body):
            return found.group(0)
        body = re.sub(r"\bbuf \((QN?), ", r"buf #(CLOCK_TO_Q) (\1, ", body)
        return f"module {name} {ports}\n\tparameter real CLOCK_TO_Q = {DATA_DELAY_NS};{body}endmodule"
    return re.sub(r"^module\s+(\w+)\s*(\(.*?\);)(.*?)^endmodule", rewrite, text, flags=re.DOTALL | re.MULTILINE)


def delayed_macro(name, path):
    # the project's model under another name, its outputs delayed in a wrapper
    text = path.read_text()
    header = re.search(rf"\bmodule\s+{name}\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        fail(f"no module {name} in {path}")
    ports = re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(\[[^\]]*\])?\s*(\w+)", header.group(1))
    clocks = set(re.findall(r"\bposedge\s+(\w+)", text))
    if not ports or not clocks:
        fail(f"no ports or no clock found in {path}")
    lines = [re.sub(rf"\bmodule\s+{name}\b", f"module {name}_model", text, count=1)]
    lines.append(f"module {name} ({', '.join(port for direction, width, port in ports)});")
    lines.append(f"  parameter real CLOCK_TO_Q = {DATA_DELAY_NS};")
    for direction, width, port in ports:
        lines.append(f"  {direction} {width} {port};")
        if direction == "output":
            lines.append(f"  wire {width} {port}_model;")
    connections = ", ".join(f".{port}({port}_model)" if direction == "output" else f".{port}({port})"
                            for direction, width, port in ports)
    lines.append(f"  {name}_model u_model ({connections});")
    for direction, width, port in ports:
        if direction == "output":
            lines.append(f"  assign #(CLOCK_TO_Q) {port} = {port}_model;")
    lines.append("endmodule\n")
    return "\n".join(lines), clocks


def clock_sources(modules, module, cells, clock_pins):
    # registers whose output reaches a clock pin through logic, and the input
    # ports that clock pins reach
    inputs, instances, assigns = modules[module]
    drivers = {}
    for master, name, pins in instances:
        for pin in cells.get(master, (set(), set(), ""))[0]:
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)
    sources = set()
    ports = set()
    seen = set()
    pending = [pins[pin] for master, name, pins in instances for pin in clock_pins.get(master, ()) if pin in pins]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in assigns:
            pending.append(assigns[net])
            continue
        if net not in drivers:
            if net.split("[")[0] in inputs:
                ports.add(net.split("[")[0])
            continue
        master, name, pins = drivers[net]
        outputs, cell_inputs, kind = cells[master]
        if kind == "register":
            sources.add(name)
        else:
            pending += [pins[pin] for pin in (("CLK",) if kind == "gate" else cell_inputs) if pin in pins]
    return sources, ports


def hierarchical(name):
    name = name.strip()
    return f"{name} " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--fab-release-ns", type=float, default=40.0,
                        help="rst_fab_n rises this long after rst_core_n")
    parser.add_argument("--cycles", type=int, default=12000,
                        help="clk_core cycles checked from cycle 200 after rst_core_n rises")
    parser.add_argument("--work", default=str(ROOT / "build/scripts/four_state"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    blocks = [macro["name"] for macro in design.get("macros", []) if "model" not in macro]
    if design.get("top") != TOP or blocks != [PARTITION]:
        fail(f"{design_path} does not describe {TOP} over {PARTITION}")
    macros = {macro["name"]: ROOT / macro["model"] for macro in design["macros"] if "model" in macro}
    bench = ROOT / "scripts/four_state_tb.v"
    for path in list(macros.values()) + [bench] + [KIT_MODELS / name for name in KIT_FILES]:
        if not path.is_file():
            fail(f"missing file {path}")
    release = round(args.fab_release_ns * 1000)
    if release < 0:
        fail("rst_fab_n must not rise before rst_core_n")

    # netlists: the top's, with the partition a block in it, and the partition's
    top_netlist = Path(args.top_netlist).resolve()
    partition_netlist = Path(args.partition_netlist).resolve()
    for path, level in ((top_netlist, "top"), (partition_netlist, "partition")):
        if not path.is_file():
            fail(f"no {level} netlist {path}")
    modules = parse_netlist(partition_netlist)
    if PARTITION not in modules:
        fail(f"{partition_netlist} holds no module {PARTITION}")
    top_modules = parse_netlist(top_netlist)
    if TOP not in top_modules or PARTITION in top_modules:
        fail(f"{top_netlist} is not the netlist of {TOP} over the {PARTITION} block")
    modules.update(top_modules)
    partitions = [name for master, name, pins in modules[TOP][1] if master == PARTITION]
    if not partitions:
        fail(f"{top_netlist} holds no {PARTITION} instance")
    print(f"four_state_reset: top netlist {top_netlist}")
    print(f"four_state_reset: partition netlist {partition_netlist}")

    # cell models: the kit's RVT models, renamed for each threshold voltage
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cell_files = []
    cells = {}
    for flavour in FLAVOURS:
        for name in KIT_FILES:
            text = (KIT_MODELS / name).read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            cells.update(kit_cells(text))
            path = work / f"{flavour}_{name}"
            path.write_text(delayed_registers(text))
            cell_files.append(path)
    clock_pins = {name: ("CLK",) for name, (outputs, inputs, kind) in cells.items() if kind != "logic"}
    macro_text = ["`timescale 1ns/10ps"]
    for name in sorted(macros):
        text, clock_pins[name] = delayed_macro(name, macros[name])
        macro_text.append(text)
    (work / "macros.v").write_text("\n".join(macro_text))

    used = {}
    for module, (inputs, instances, assigns) in modules.items():
        for master, name, pins in instances:
            used[master] = used.get(master, False) or bool(pins)
    missing = sorted(master for master, connected in used.items()
                     if connected and master not in cells and master not in macros and master not in modules)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    empty = [master for master, connected in used.items() if not connected and master not in cells and master not in modules]
    (work / "physical.v").write_text("".join(f"module {master} ();\nendmodule\n" for master in empty))

    # clock sources, in the partition and then at the top
    partition_sources, partition_clocks = clock_sources(modules, PARTITION, cells, clock_pins)
    clock_pins[PARTITION] = tuple(sorted(partition_clocks))
    top_sources, top_clocks = clock_sources(modules, TOP, cells, clock_pins)
    if not partition_sources or len(top_sources) < 2:
        fail(f"no register found that drives the divided clocks ({len(top_sources)} at the top, "
             f"{len(partition_sources)} in {PARTITION})")
    print(f"four_state_reset: clock sources at the top: {' '.join(sorted(clean(name) for name in top_sources))}")
    print(f"four_state_reset: clock sources in {PARTITION}: {' '.join(sorted(clean(name) for name in partition_sources))}")
    paths = [f"four_state_tb.dut.{hierarchical(name)}" for name in sorted(top_sources)]
    paths += [f"four_state_tb.dut.{hierarchical(block)}.{hierarchical(name)}"
              for block in partitions for name in sorted(partition_sources)]
    (work / "clock_sources.v").write_text(
        "module four_state_clock_sources;\n"
        + "".join(f"  defparam {path}.CLOCK_TO_Q = {CLOCK_SOURCE_DELAY_NS};\n" for path in paths)
        + "endmodule\n")

    # compile
    command = ["iverilog", "-g2012", "-o", str(work / "four_state.vvp"), "-s", "four_state_tb",
               "-s", "four_state_clock_sources",
               f"-Pfour_state_tb.FAB_RELEASE={release}", f"-Pfour_state_tb.CHECK_CYCLES={args.cycles}"]
    sources = [bench, work / "clock_sources.v"] + cell_files + [work / "macros.v", work / "physical.v",
                                                                 partition_netlist, top_netlist]
    started = time.monotonic()
    result = run(command + [str(path) for path in sources], args.timeout, work, work / "iverilog.log")
    if result.returncode != 0:
        fail(f"iverilog failed, see {work / 'iverilog.log'}")
    compiled = time.monotonic() - started

    # simulate
    result = run(["vvp", "-n", str(work / "four_state.vvp")], args.timeout, work, work / "vvp.log")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {work / 'vvp.log'}")
    simulated = time.monotonic() - started - compiled

    figures = {}
    unknowns = []
    outputs = {}
    for line in result.stdout.splitlines():
        if not line.strip() or re.search(r"\$finish called at", line):
            continue
        match = re.match(r"^FOUR_STATE (\w+) (.*)$", line)
        if match is None:
            fail(f"unparsed line from vvp: {line}")
        kind, value = match.groups()
        if kind == "unknown":
            unknowns.append(value)
        elif kind == "output":
            name, count, first = value.split()
            outputs[name] = (int(count), int(first))
        else:
            figures[kind] = int(value)

    needed = ("core_release", "fab_release", "window_start", "window_end", "core_edges", "fab_edges",
              "ecmd_valid_cycles", "inbound_words", "outbound_words", "unknown_count")
    missing = [name for name in needed if name not in figures] + [name for name in OUTPUTS if name not in outputs]
    if missing:
        fail(f"the simulation ended without {', '.join(missing)}")

    print(f"four_state_reset: rst_core_n rises at {figures['core_release']} ps, "
          f"rst_fab_n at {figures['fab_release']} ps")
    print(f"four_state_reset: window {figures['window_start']} ps to {figures['window_end']} ps, "
          f"{figures['core_edges']} clk_core and {figures['fab_edges']} clk_fab edges")
    print(f"four_state_reset: ecmd_valid high in {figures['ecmd_valid_cycles']} clk_core cycles, "
          f"{figures['inbound_words']} inbound and {figures['outbound_words']} outbound words")
    for entry in unknowns:
        print(f"four_state_reset: unknown at {entry}")
    for name in OUTPUTS:
        count, first = outputs[name]
        if count:
            print(f"four_state_reset: {name} unknown in {count} samples from {first} ps")
    print(f"four_state_reset: compile {compiled:.0f} s, simulation {simulated:.0f} s")

    failed = False
    traffic = {"ecmd_valid_cycles": "no energy command", "inbound_words": "no inbound word taken",
               "outbound_words": "no outbound word"}
    for name, reason in traffic.items():
        if figures[name] == 0:
            print(f"four_state_reset: FAIL: {reason} in the window")
            failed = True
    count = figures["unknown_count"]
    failed |= count != 0
    print(f"CHECK four_state_unknown_outputs {count} 0 {'PASS' if count == 0 else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

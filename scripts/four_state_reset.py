#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(reason):
    print(f"four_state_reset: FAIL: {reason}")
    sys.exit(1)


def run(command, timeout, cwd):
    try:
        return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")


def compile_bench(sources, work, timeout):
    command = ["iverilog", "-g2012", "-o", str(work / "four_state.vvp"), "-s", "four_state_tb"]
    result = run(command + [str(path) for path in sources], timeout, work)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    return result


def convert_to_verilog(files, package, work, timeout):
    # Icarus refuses unpacked array parameters (the generated lookup tables),
    # so those files reach it as plain Verilog written by Yosys
    modules = []
    for path in files:
        modules += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    if not modules:
        fail(f"no module found in {' '.join(map(str, files))}")
    output = work / "converted.v"
    tops = " ".join(f"--top {name}" for name in modules)
    sources = " ".join(str(path) for path in [package] + files)
    script = f"read_slang {sources} {tops}; proc; opt_clean; write_verilog -noattr {output}"
    result = run(["yosys", "-q", "-p", script], timeout, work)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"yosys could not convert {' '.join(path.name for path in files)}, see {work / 'yosys.log'}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--work", default=str(ROOT / "build/scripts/four_state"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    root = Path(args.root).resolve()
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    if design.get("top") != "histogram_unit":
        fail(f"{design_path} has top {design.get('top')}, not histogram_unit")
    rtl = [root / name for name in design["files"]]
    models = [root / macro["model"] for macro in design.get("macros", []) if "model" in macro]
    cells = sorted((ROOT / "scripts/cells").glob("*.v"))
    bench = ROOT / "scripts/four_state_tb.v"
    for path in rtl + models + cells + [bench]:
        if not path.is_file():
            fail(f"missing file {path}")
    if len(cells) != 3:
        fail(f"expected 3 cell models in scripts/cells, found {len(cells)}")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # compile the RTL as it stands; convert only the files that Icarus refuses
    result = compile_bench(rtl + models + cells + [bench], work, args.timeout)
    if result.returncode != 0:
        refused = set()
        for line in (result.stdout + result.stderr).splitlines():
            found = re.match(r"^(\S+?):\d+: (?:error|sorry): ", line)
            if found and "constant selects" not in line:
                refused.add(Path(found.group(1)).resolve())
        refused &= set(rtl)
        if not refused:
            fail(f"iverilog failed, see {work / 'iverilog.log'}")
        package = next((path for path in rtl if path.name == "hist_pkg.sv"), None)
        if package is None:
            fail("hist_pkg.sv is not in the design's files")
        ordered = [path for path in rtl if path in refused]
        print(f"four_state_reset: converted by yosys read_slang for Icarus: {' '.join(path.name for path in ordered)}")
        converted = convert_to_verilog(ordered, package, work, args.timeout)
        kept = [path for path in rtl if path not in refused]
        result = compile_bench(kept + [converted] + models + cells + [bench], work, args.timeout)
        if result.returncode != 0:
            fail(f"iverilog failed after conversion, see {work / 'iverilog.log'}")

    result = run(["vvp", "-n", str(work / "four_state.vvp")], args.timeout, work)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {work / 'vvp.log'}")

    figures = {}
    unknowns = []
    for line in (result.stdout + result.stderr).splitlines():
        if not line.strip() or re.search(r"\$finish called at", line):
            continue
        match = re.match(r"^FOUR_STATE (\w+) (.*)$", line)
        if match is None:
            fail(f"unparsed line from vvp: {line}")
        if match.group(1) == "unknown":
            unknowns.append(match.group(2))
        else:
            figures[match.group(1)] = int(match.group(2))

    needed = ("window_start", "window_end", "core_edges", "fab_edges", "ecmd_valid_cycles", "outbound_words", "unknown_count")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"the simulation ended without {', '.join(missing)}")

    print(f"four_state_reset: window {figures['window_start']} ps to {figures['window_end']} ps, "
          f"from clk_core cycle 200 after rst_core_n rises for 12000 cycles, "
          f"{figures['core_edges']} clk_core and {figures['fab_edges']} clk_fab edges")
    print(f"four_state_reset: ecmd_valid high in {figures['ecmd_valid_cycles']} clk_core cycles, "
          f"m_axis_tvalid high at {figures['outbound_words']} clk_fab edges")
    for entry in unknowns:
        print(f"four_state_reset: unknown at {entry}")
    if figures["ecmd_valid_cycles"] == 0:
        fail("ecmd_valid never rose in the window, so ecmd_level went unchecked")

    count = figures["unknown_count"]
    verdict = "PASS" if count == 0 else "FAIL"
    print(f"CHECK four_state_unknown_outputs {count} 0 {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

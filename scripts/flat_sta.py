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
MACRO_LIBS = ("fakeregfile_128x64.lib", "fakeram_256x64.lib")

# the platform's own choice among the kit's releases
KIT_TEMPLATES = (
    "asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
)
CHECKS = ("flat_timing", "crossing_skew", "insertion_delay", "clock_slew")


def fail(check, reason):
    print(f"{check}: FAIL: {reason}")
    sys.exit(1)


def corner_libraries(check, corner):
    found = [KIT_LIBS / template.format(flavour=flavour, corner=corner)
             for flavour in ("LVT", "RVT", "SLVT") for template in KIT_TEMPLATES]
    found += [KIT_LIBS / name for name in MACRO_LIBS]
    for path in found:
        if not path.is_file():
            fail(check, f"no Liberty file {path}")
    return found


def partition_stub(check, netlist, name, output):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{name}\s*\((.*?)\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE)
    if match is None:
        fail(check, f"no module {name} in {netlist}")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", match.group(2), re.MULTILINE)
    output.write_text(f"module {name} ({match.group(1)});\n" + "\n".join(declarations) + "\nendmodule\n")


def run_sta(check, script, environment, timeout, log):
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(check, f"sta timed out after {timeout} s on {script.name}")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors:
        fail(check, f"sta stopped in {script.name}: {errors[0] if errors else 'exit ' + str(result.returncode)}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=CHECKS)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", default="histogram_unit")
    parser.add_argument("--partition", default="channel_histogram")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", default="")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--work", default=str(ROOT / "build/scripts/flat"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    check = args.check

    if check == "clock_slew":
        limited = [path.name for path in sorted(Path(args.constraints).glob("*.sdc"))
                   if re.search(r"^\s*set_max_transition\b[^\n]*-clock_path", path.read_text(), re.MULTILINE)]
        if not limited:
            print(f"clock_slew: no SDC in {args.constraints} sets set_max_transition -clock_path, so there is no clock slew limit to measure")
            sys.exit(0)
        print(f"clock_slew: clock-path limits in {' '.join(limited)}")
        in_mode = [name for name in limited if name.endswith(f".{args.mode}.sdc")]
        if in_mode and Path(args.sdc).name not in in_mode:
            fail(check, f"{' '.join(in_mode)} set a clock-path limit that the flat session, which reads {Path(args.sdc).name}, does not see")

    if shutil.which("sta") is None:
        fail(check, "sta not found")
    inputs = {"top netlist": args.top_netlist, "top SPEF": args.top_spef, "partition netlist": args.partition_netlist,
              "partition SPEF": args.partition_spef, "SDC": args.sdc}
    for kind, path in inputs.items():
        if not Path(path).is_file():
            fail(check, f"no {kind} {path}")

    work = Path(args.work).resolve() / check / f"{args.mode}_{args.corner}"
    work.mkdir(parents=True, exist_ok=True)
    stub = work / f"{args.partition}_stub.v"
    partition_stub(check, Path(args.partition_netlist), args.partition, stub)
    report = Path(args.report).resolve() if args.report else work / f"{check}.rpt"
    report.parent.mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(str(path) for path in corner_libraries(check, args.corner)),
        "FLAT_TOP": args.top,
        "FLAT_TOP_NETLIST": str(Path(args.top_netlist).resolve()),
        "FLAT_TOP_SPEF": str(Path(args.top_spef).resolve()),
        "FLAT_PARTITION": args.partition,
        "FLAT_PARTITION_NETLIST": str(Path(args.partition_netlist).resolve()),
        "FLAT_PARTITION_SPEF": str(Path(args.partition_spef).resolve()),
        "FLAT_PARTITION_STUB": str(stub),
        "FLAT_MODE": args.mode,
        "FLAT_CORNER": args.corner,
        "FLAT_MODE_SDC": str(Path(args.sdc).resolve()),
        "FLAT_RESOLVED_SDC": str(work / f"{args.top}.{args.mode}.resolved.sdc"),
        "FLAT_REPORT": str(report),
    })

    # the SDC is sourced from the project's root, as sign-off does
    os.chdir(ROOT)
    run_sta(check, ROOT / "scripts/flat_sdc.tcl", environment, args.timeout, work / "flat_sdc.log")
    output = run_sta(check, ROOT / f"scripts/{check}.tcl", environment, args.timeout, work / f"{check}.log")

    verdicts = []
    done = False
    for line in output.splitlines():
        if line.startswith("CHECK "):
            fields = line.split()
            if len(fields) != 5 or fields[4] not in ("PASS", "FAIL"):
                fail(check, f"unparsed line: {line}")
            verdicts.append(fields[4])
            print(line)
        elif line == f"{check}: done":
            done = True
        elif line.startswith(f"{check}: ") or line.startswith("flat_session: "):
            print(line)
    if not done:
        fail(check, f"the session ended early, see {work / (check + '.log')}")
    if not verdicts and not (check == "clock_slew" and "sets no clock-path slew limit" in output):
        fail(check, "the session printed no figure")
    sys.exit(1 if "FAIL" in verdicts else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOOP = re.compile(r"^LOOP sub-frame (\d+): (\d+) clk_h cycles")
FIGURE = re.compile(r"^FIGURE max_loop_clk_h (\d+)\s*$")
TEST = re.compile(r"^test (\S+) seed (\d+)")
RUN = re.compile(r"^run\.(.+?)(?:\.(seed\d+|ones))?\.log$")

# the bench on RTL, then gate-level simulation of the level's final netlist
SIMULATIONS = (("RTL", "bench"), ("final netlist", "gatesim/final"))


def fail(reason):
    print(f"loop_latency: FAIL: {reason}")
    sys.exit(1)


def limit_of(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_max_loop_clk_h" and "max" in goal:
            return int(goal["max"])
    fail(f"{path} has no goal for bench_max_loop_clk_h")


def shown(path):
    path = Path(path)
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, "."):
        if path.is_relative_to(base):
            return str(Path(name) / path.relative_to(base))
    return str(path)


# the netlist that the gate-level runs simulated, from signoff's flatten command
def simulated_netlist(folder):
    command = folder / "flatten.log.cmd"
    if not command.is_file():
        return None
    netlists = re.findall(r'read_verilog\s+"?([^";\s]+)', command.read_text())
    return ", ".join(shown(netlist) for netlist in netlists) or None


def read_run(log):
    name, start = RUN.match(log.name).groups()
    plusargs = dict(item.split("=", 1) for item in name.split(",") if "=" in item)
    run = {"log": log, "name": name, "test": plusargs.get("test", name), "seed": plusargs.get("seed", ""),
           "start": start or "", "loops": [], "figure": None}
    for line in log.read_text(errors="replace").splitlines():
        match = TEST.match(line)
        if match:
            run["test"], run["seed"] = match.groups()
        match = LOOP.match(line)
        if match:
            run["loops"].append((int(match.group(2)), int(match.group(1))))
        match = FIGURE.match(line)
        if match:
            if run["figure"] is not None:
                fail(f"a second FIGURE max_loop_clk_h in {log}")
            run["figure"] = int(match.group(1))
    return run


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level's signoff output folder, which holds bench/ and gatesim/final/")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    if not args.run.strip():
        fail("no run name; give one with REPORT_RUN")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no git commit: {error}")
    limit = limit_of(args.limits)

    sources = []
    failures = []
    for entry in args.level:
        if "=" not in entry:
            fail(f"--level {entry} is not NAME=FOLDER")
        level, folder = entry.split("=", 1)
        for kind, under in SIMULATIONS:
            path = Path(folder) / under
            logs = sorted(log for log in path.glob("run.*.log") if RUN.match(log.name))
            runs = [read_run(log) for log in logs]
            netlist = simulated_netlist(path) if kind != "RTL" else "RTL"
            sources.append({"level": level, "kind": kind, "folder": path, "netlist": netlist, "runs": runs})
            if not runs:
                failures.append(f"{level} {kind}: no run logs in {shown(path)}")
                continue
            if netlist is None:
                failures.append(f"{level} {kind}: no netlist named in {shown(path / 'flatten.log.cmd')}")
            for run in runs:
                if not run["loops"]:
                    failures.append(f"{level} {kind}: {run['log'].name} printed no LOOP figure")
                elif max(run["loops"])[0] > limit:
                    failures.append(f"{level} {kind}: {run['log'].name} {max(run['loops'])[0]} clk_h cycles")
                if run["figure"] is not None and run["figure"] > limit:
                    failures.append(f"{level} {kind}: {run['log'].name} workload figure {run['figure']} clk_h cycles")
            if not any(run["figure"] is not None for run in runs):
                failures.append(f"{level} {kind}: no run in {shown(path)} printed FIGURE max_loop_clk_h")

    # full report, run by run
    lines = [
        "Power-selection loop latency",
        "",
        "clk_h cycles from a sub-frame window's close to the rising clk_q edge",
        "that captures ecmd_valid, as the testbench measures it.",
        f"run {args.run}, commit {commit}, limit {limit} clk_h cycles",
        "",
    ]
    for source in sources:
        lines.append(f"{source['level']}, {source['kind']} ({source['netlist'] or 'netlist not named'}): {shown(source['folder'])}")
        lines.append(f"  {'run':44s} {'test':14s} {'seed':>4s} {'start':>6s} {'loops':>6s} {'worst':>6s} {'sub-frame':>10s} {'figure':>7s}")
        for run in source["runs"]:
            worst, index = max(run["loops"]) if run["loops"] else ("-", "-")
            figure = run["figure"] if run["figure"] is not None else ""
            lines.append(f"  {run['log'].name:44s} {run['test']:14s} {run['seed']:>4s} {run['start']:>6s} "
                         f"{len(run['loops']):6d} {worst:>6} {index:>10} {figure:>7}")
        lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"result: {'FAIL' if failures else 'PASS'}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")

    # summary for the documents
    summary = [
        ".. Generated by scripts/loop_latency.py (make report-loop-latency). Do not edit.",
        "",
        "Power-selection loop latency",
        "============================",
        "",
        "The testbench measures the power-selection loop of every sub-frame, in clk_h cycles from",
        "the close of the sub-frame's window to the rising clk_q edge that captures ``ecmd_valid``,",
        "and prints the worst of the sustained workload as ``FIGURE max_loop_clk_h``. The figures",
        f"below are from the sign-off runs of run {args.run}, read by the scripts of commit {commit},",
        "on RTL and on the final netlists that sign-off simulates, with gate-level runs from three",
        f"random start states and from all ones. The limit is {limit} clk_h cycles.",
        f"Every run is listed in ``{shown(report)}``.",
        "",
    ]
    summary += table(["Level", "Simulated", "Run logs", "Netlist"],
                     [[source["level"], source["kind"], f"``{shown(source['folder'])}``",
                       {None: "not named", "RTL": "none"}.get(source["netlist"], f"``{source['netlist']}``")]
                      for source in sources])
    rows = []
    worst_over_all = None
    for source in sources:
        measured = [(max(run["loops"]), run) for run in source["runs"] if run["loops"]]
        figures = [run["figure"] for run in source["runs"] if run["figure"] is not None]
        if measured:
            (cycles, index), run = max(measured, key=lambda item: item[0][0])
            if worst_over_all is None or cycles > worst_over_all[0]:
                worst_over_all = (cycles, index, run, source)
            row = [str(cycles), run["test"], run["seed"] or "none", run["start"] or "none", str(index)]
        else:
            row = ["none", "", "", "", ""]
        failed = any(failure.startswith(f"{source['level']} {source['kind']}:") for failure in failures)
        rows.append([source["level"], source["kind"], str(len(source["runs"])),
                     str(sum(len(run["loops"]) for run in source["runs"]))] + row
                    + [str(max(figures)) if figures else "none", "FAIL" if failed else "PASS"])
    summary += table(["Level", "Simulated", "Runs", "Loops", "Worst (clk_h)", "Test", "Seed", "Start",
                      "Sub-frame", "Workload (clk_h)", "Result"], rows)
    if worst_over_all:
        cycles, index, run, source = worst_over_all
        reached = sum(1 for source in sources for other in source["runs"] if other["loops"] and max(other["loops"])[0] == cycles)
        summary += [f"The worst loop over every run is {cycles} clk_h cycles, first in sub-frame {index} of the",
                    f"{run['test']} test (seed {run['seed'] or 'none'}) at the {source['level']} level on the "
                    f"{source['kind']}" + (f", from start state {run['start']}" if run["start"] else "") +
                    f". {reached} of the {sum(len(source['runs']) for source in sources)} runs reach it.", ""]
    if failures:
        summary += ["The report fails:", ""] + [f"- {failure}" for failure in failures] + [""]
    else:
        summary += [f"Every run is within the limit of {limit} clk_h cycles.", ""]
    path = Path(args.summary)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(summary))

    print("\n".join(lines))
    print(f"loop_latency: report in {report}, summary in {path}")
    if failures:
        fail(f"{len(failures)} failed: {'; '.join(failures[:5])}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

LOOP = re.compile(r"^LOOP sub-frame (\d+): (\d+) clk_h cycles")
FIGURE = re.compile(r"^FIGURE max_loop_clk_h (\d+)\s*$")
RUN = re.compile(r"^run\.(.+)\.log$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the bench folder of a signoff run")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limit = limit_of(args.limits)
    bench = Path(args.bench)
    logs = sorted(path for path in bench.glob("run.*.log") if RUN.match(path.name))
    if not logs:
        fail(f"no bench run logs in {bench}")

    runs = []
    figure = None
    for log in logs:
        loops = []
        for line in log.read_text(errors="replace").splitlines():
            match = LOOP.match(line)
            if match:
                loops.append((int(match.group(2)), int(match.group(1))))
            match = FIGURE.match(line)
            if match:
                if figure is not None:
                    fail(f"a second FIGURE max_loop_clk_h in {log.name}")
                figure = (int(match.group(1)), RUN.match(log.name).group(1))
        if loops:
            runs.append((RUN.match(log.name).group(1), len(loops), max(loops)))
    if figure is None:
        fail(f"no run in {bench} printed FIGURE max_loop_clk_h")
    if not runs:
        fail(f"no run in {bench} printed a LOOP line")

    worst = max(runs, key=lambda run: run[2][0])
    lines = [
        "Power-selection loop latency",
        "",
        "clk_h cycles from a sub-frame window's close to the rising clk_q edge",
        "that captures ecmd_valid, as the testbench measures it.",
        f"Bench logs: {bench}",
        "",
        f"{'run':40s} {'loops':>6s} {'worst':>6s} {'sub-frame':>10s}",
    ]
    for name, count, (cycles, index) in runs:
        lines.append(f"{name:40s} {count:6d} {cycles:6d} {index:10d}")
    lines += [
        "",
        f"worst over every run: {worst[2][0]} clk_h cycles ({worst[0]}, sub-frame {worst[2][1]})",
        f"sustained workload figure: {figure[0]} clk_h cycles ({figure[1]})",
        f"limit: {limit} clk_h cycles",
    ]
    verdict = "PASS" if worst[2][0] <= limit and figure[0] <= limit else "FAIL"
    lines.append(f"result: {verdict}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "PASS":
        fail(f"worst loop {worst[2][0]} clk_h cycles against {limit}")


if __name__ == "__main__":
    main()

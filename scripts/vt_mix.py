#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(reason):
    print(f"vt_mix: FAIL: {reason}")
    sys.exit(1)


def netlist_of(path, work):
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist or database {path}")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        fail("openroad not found")
    work.mkdir(parents=True, exist_ok=True)
    written = work / f"{path.parent.name}_{path.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {written}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not written.is_file():
        fail(f"openroad could not write a netlist from {path}")
    return written


def masters(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.DOTALL)
    body = re.search(rf"\bmodule\s+\\?{module}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if body is None:
        fail(f"no module {module} in {path}")
    counts = {}
    for statement in body.group(1).split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement or re.match(r"^(input|output|inout|wire|reg|assign|supply0|supply1)\b", statement):
            continue
        match = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match is None:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def tally(counts, skip=()):
    total = slvt = 0
    for master, count in counts.items():
        if master in skip or PHYSICAL.match(master) or not KIT_CELL.match(master):
            continue
        total += count
        if master.endswith("_SL"):
            slvt += count
    return total, slvt


def report(name, total, slvt):
    if total == 0:
        fail(f"{name} has no standard cell")
    share = 100.0 * slvt / total
    print(f"vt_mix: {name}: {slvt} SLVT of {total} standard cell instances")
    print(f"CHECK vt_slvt_{name}_pct {share:.2f} {LIMIT:.0f} {'PASS' if share <= LIMIT else 'FAIL'}")
    return share <= LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="channel_histogram")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="histogram_unit")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/scripts/vt_mix"))
    args = parser.parse_args()
    work = Path(args.work)

    partition = masters(netlist_of(args.partition_netlist, work), args.partition)
    passed = report(args.partition, *tally(partition))

    top = masters(netlist_of(args.top_netlist, work), args.top)
    copies = top.get(args.partition, 0)
    if copies == 0:
        fail(f"{args.top} holds no {args.partition}")
    top_total, top_slvt = tally(top, skip={args.partition})
    passed &= report(args.top, top_total, top_slvt)
    print(f"vt_mix: flat counts {args.top}'s own cells and {copies} copies of {args.partition}")
    passed &= report("flat", top_total + copies * tally(partition)[0], top_slvt + copies * tally(partition)[1])
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

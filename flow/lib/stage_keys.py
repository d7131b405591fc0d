#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The installed tools (OpenROAD, Yosys, KLayout, the flow scripts under
# FLOW_HOME, the signoff command's sdc.tcl) and the PDK files are not keyed.
# They change only with an installation, after which the build is started
# afresh. The Makefile is not keyed either, because every target lives in it
# and keying it would redo both levels from synthesis after any edit. A change
# to its cell list or its flow macros needs a clean build of the level.
# flow/partition_route.mk and flow/top_route.mk are keyed from the clock tree
# on, since their recipes set the corners and margins of those stages.

# stage outputs
ECO_SUFFIXES = (".odb", ".sdc", ".unrouted", "_empty.sdc", "_input.odb", "_before.extract.tcl",
                "_before.spef", "_after.extract.tcl", "_after.spef")
ECO_READS = ["flow/lib/eco.tcl", "flow/lib/setup_guard.tcl", "flow/lib/via_resistance.tcl"]
GRT_FILES = ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"]
HOLD_FILES = ["5_1_grt.hold", "5_1_grt.guard", "5_1_grt_empty.sdc", "5_1_grt_slow.odb", "5_1_grt_slow.sdc",
              "5_1_grt_fast.odb", "5_1_grt_fast.sdc"]
ROUTE_FILES = ["5_2_route.odb", "5_3_fillcell.odb", "5_route.*"]
FINAL_FILES = ["6_final.*", "6_1_merged.gds"]


def eco_pass(name, input_database, reads, redo_from, files=()):
    return {"result": name + ".odb", "input": input_database, "reads": ECO_READS + reads,
            "files": [name + suffix for suffix in ECO_SUFFIXES] + list(files), "redo_from": redo_from}


# Each table is in flow order, and a stage's key takes in the previous
# stage's key. The hold passes rewrite 5_1_grt.odb in place, so they are
# keyed on the copy taken ahead of them (5_1_grt_slow.odb), and a stale hold
# stage reruns the global route too. An ECO round's recipe reruns every
# pass of the round, so a stale pass deletes the round from its first pass.
PARTITION_FUNC = "constraints/channel_histogram.func.sdc"
PARTITION_SHIFT = "constraints/channel_histogram.shift.sdc"
PARTITION_ROUTE = "flow/partition_route.mk"
PARTITION = {
    "1_synth": {
        "result": "1_synth.odb",
        "rtl": ["designs/channel_histogram.json"],
        "reads": ["flow/channel_histogram/config.mk", "flow/lib/design_files.py", PARTITION_FUNC],
        "files": ["1_*", "clock_period.txt", "mem*.json"],
    },
    "2_floorplan": {
        "result": "2_floorplan.odb",
        "input": "1_synth.odb",
        "reads": ["flow/channel_histogram/setup.tcl", "flow/channel_histogram/floorplan.tcl",
                  "flow/channel_histogram/pins.tcl", "flow/channel_histogram/pin_positions.tcl",
                  "flow/channel_histogram/power_grid.tcl", "flow/lib/scan_replace.tcl"],
        "files": ["2_*"],
    },
    "3_place": {
        "result": "3_place.odb",
        "input": "2_floorplan.odb",
        "reads": ["flow/lib/keep_clock_sources.tcl", "flow/lib/scan_stitch.tcl", "flow/lib/connect_supplies.tcl"],
        "files": ["3_1_*", "3_2_*", "3_3_*", "3_4_*", "3_5_*", "3_place.*"],
    },
    "3_6_place_repair_timing": {
        "result": "3_6_place_repair_timing.odb",
        "input": "3_place.odb",
        "reads": [],
        "files": ["3_6_*"],
    },
    "4_cts": {
        "result": "4_cts.odb",
        "input": "3_place.odb",
        "reads": ["flow/channel_histogram/clock.tcl", "flow/lib/clock_tree_procs.tcl",
                  "flow/lib/clock_tree_repair.tcl", PARTITION_ROUTE],
        "files": ["4_*"],
    },
    "5_1_grt": {
        "result": "5_1_grt.odb",
        "input": "4_cts.odb",
        "reads": [],
        "files": GRT_FILES,
    },
    "5_1_grt.hold": {
        "result": "5_1_grt.hold",
        "input": "5_1_grt_slow.odb",
        "reads": ["flow/lib/grt_hold.tcl", "flow/lib/setup_guard.tcl", PARTITION_SHIFT],
        "files": HOLD_FILES,
        "redo_from": "5_1_grt",
    },
    "5_route": {
        "result": "5_route.odb",
        "input": "5_1_grt.odb",
        "reads": [],
        "files": ROUTE_FILES,
    },
    "5_4_eco_slow": eco_pass("5_4_eco_slow", "5_route.odb", [PARTITION_FUNC], "5_4_eco_slow",
                             ["5_4_eco.guard", "5_4_eco.hold_cells", "5_4_eco.inputs"]),
    "5_4_eco_fast": eco_pass("5_4_eco_fast", "5_4_eco_slow.odb", [PARTITION_FUNC], "5_4_eco_slow"),
    "5_5_eco": eco_pass("5_5_eco", "5_4_eco_fast.odb", [PARTITION_SHIFT], "5_4_eco_slow"),
    "5_6_eco_slow": eco_pass("5_6_eco_slow", "5_5_eco.odb", [PARTITION_FUNC], "5_6_eco_slow"),
    "5_6_eco_fast": eco_pass("5_6_eco_fast", "5_6_eco_slow.odb", [PARTITION_FUNC], "5_6_eco_slow"),
    "5_7_eco": eco_pass("5_7_eco", "5_6_eco_fast.odb", [PARTITION_SHIFT], "5_6_eco_slow"),
    "5_8_eco_ports": {
        "result": "5_8_eco_ports.odb",
        "input": "5_7_eco.odb",
        "reads": ["flow/lib/port_pass.tcl", "flow/lib/port_paths.tcl", "flow/lib/via_resistance.tcl", PARTITION_FUNC],
        "files": ["5_8_eco_ports.odb", "5_8_eco_ports.sdc", "5_8_eco_ports_empty.sdc", "5_8_eco_ports.extract.tcl",
                  "5_8_eco_ports.spef"],
    },
    "6_1_fill": eco_pass("6_1_fill", "5_8_eco_ports.odb", [PARTITION_SHIFT], "5_8_eco_ports"),
    "6_final": {
        "result": "6_final.odb",
        "input": "6_1_fill.odb",
        "reads": ["flow/lib/via_resistance.tcl"],
        "files": FINAL_FILES,
        "logs": ["6_report.log"],
    },
}

# From 5_3_abstract on, the passes and rounds are those of final-histogram_unit
# in flow/top_route.mk: a repair round, whose slow pass balances the trees
# first, and a finishing round.
TOP_FUNC = "constraints/histogram_unit.func.sdc"
TOP_SHIFT = "constraints/histogram_unit.shift.sdc"
TOP_ROUTE = "flow/top_route.mk"
TOP = {
    "1_synth": {
        "result": "1_synth.odb",
        "rtl": ["design.json", "--without", "designs/channel_histogram.json"],
        "reads": ["flow/histogram_unit/config.mk", "flow/lib/design_files.py", TOP_FUNC,
                  "{views}/channel_histogram.lef", "{views}/channel_histogram_slow.lib",
                  "{views}/channel_histogram_fast.lib"],
        "files": ["1_*", "clock_period.txt", "mem*.json"],
    },
    "2_floorplan": {
        "result": "2_floorplan.odb",
        "input": "1_synth.odb",
        "reads": ["flow/histogram_unit/setup.tcl", "flow/histogram_unit/layout.tcl", "flow/histogram_unit/floorplan.tcl",
                  "flow/histogram_unit/pins.tcl", "flow/histogram_unit/power_grid.tcl", "flow/lib/scan_replace.tcl",
                  "flow/histogram_unit/fastroute.tcl"],
        "files": ["2_*"],
    },
    "3_place": {
        "result": "3_place.odb",
        "input": "2_floorplan.odb",
        "reads": ["flow/lib/keep_clock_sources.tcl", "flow/lib/scan_stitch.tcl", "flow/lib/connect_supplies.tcl"],
        "files": ["3_1_*", "3_2_*", "3_3_*", "3_4_*", "3_5_*", "3_place.*"],
    },
    "4_cts": {
        "result": "4_cts.odb",
        "input": "3_place.odb",
        "reads": ["flow/histogram_unit/clock.tcl", "flow/histogram_unit/clock_tree.tcl",
                  "flow/lib/clock_tree_procs.tcl", "{views}/channel_histogram.latency", TOP_ROUTE],
        "files": ["4_*"],
    },
    "5_1_grt": {
        "result": "5_1_grt.odb",
        "input": "4_cts.odb",
        "reads": [],
        "files": GRT_FILES,
    },
    "5_1_grt.hold": {
        "result": "5_1_grt.hold",
        "input": "5_1_grt_slow.odb",
        "reads": ["flow/lib/grt_hold.tcl", "flow/lib/setup_guard.tcl", TOP_SHIFT],
        "files": HOLD_FILES,
        "redo_from": "5_1_grt",
    },
    "5_route": {
        "result": "5_route.odb",
        "input": "5_1_grt.odb",
        "reads": [],
        "files": ROUTE_FILES,
    },
    "5_3_abstract": {
        "result": "5_3_abstract.odb",
        "input": "5_route.odb",
        "reads": ["flow/lib/refresh_abstracts.tcl", "{views}/channel_histogram.lef"],
        "files": ["5_3_abstract.*", "5_3_abstract_*"],
        "redo_from": "5_3_abstract",
    },
    "5_5_eco_slow": eco_pass("5_5_eco_slow", "5_3_abstract.odb", [TOP_FUNC, "flow/histogram_unit/long_wire_slew.tcl",
                             "flow/histogram_unit/clock_balance.tcl", "flow/histogram_unit/clock_tails.tcl",
                             "flow/histogram_unit/clock_leaf_slew.tcl", "flow/histogram_unit/clock_arrivals.tcl"],
                             "5_5_eco_slow", ["5_4_eco.guard", "5_4_eco.hold_cells", "5_4_eco.inputs"]),
    "5_5_eco_shift_slow": eco_pass("5_5_eco_shift_slow", "5_5_eco_slow.odb", [TOP_SHIFT], "5_5_eco_slow"),
    "5_5_eco_fast": eco_pass("5_5_eco_fast", "5_5_eco_shift_slow.odb", [TOP_FUNC], "5_5_eco_slow"),
    "5_5_eco": eco_pass("5_5_eco", "5_5_eco_fast.odb", [TOP_SHIFT], "5_5_eco_slow"),
    "5_6_eco_slow": eco_pass("5_6_eco_slow", "5_5_eco.odb", [TOP_FUNC, "flow/histogram_unit/long_wire_slew.tcl",
                             "flow/histogram_unit/clock_leaf_slew.tcl"], "5_6_eco_slow"),
    "5_6_eco_shift_slow": eco_pass("5_6_eco_shift_slow", "5_6_eco_slow.odb", [TOP_SHIFT], "5_6_eco_slow"),
    "5_6_eco_fast": eco_pass("5_6_eco_fast", "5_6_eco_shift_slow.odb", [TOP_FUNC], "5_6_eco_slow"),
    "5_7_eco": eco_pass("5_7_eco", "5_6_eco_fast.odb", [TOP_SHIFT], "5_6_eco_slow"),
    "5_8_eco_clock": eco_pass("5_8_eco_clock", "5_7_eco.odb", [TOP_FUNC, "flow/histogram_unit/clock_lift.tcl",
                              "flow/histogram_unit/clock_arrivals.tcl"], "5_8_eco_clock"),
    "5_8_eco_fast": eco_pass("5_8_eco_fast", "5_8_eco_clock.odb", [TOP_FUNC], "5_8_eco_clock"),
    "6_1_fill": eco_pass("6_1_fill", "5_8_eco_fast.odb", [TOP_SHIFT], "5_8_eco_clock"),
    "6_final": {
        "result": "6_final.odb",
        "input": "6_1_fill.odb",
        "reads": ["flow/lib/via_resistance.tcl", "{views}/channel_histogram.gds"],
        "files": FINAL_FILES,
        "logs": ["6_report.log"],
    },
}

STAGES = {"channel_histogram": PARTITION, "histogram_unit": TOP}


class StageError(Exception):
    pass


class Level:
    def __init__(self, name, results, views):
        if name not in STAGES:
            raise StageError(f"no stage table for level {name}")
        self.name = name
        self.stages = STAGES[name]
        self.results = results.rstrip("/")
        base = pathlib.PurePath(self.results)
        if len(base.parts) < 6 or base.parts[-4] != "results":
            raise StageError(f"{self.results} is not a flow results folder (WORK/results/PLATFORM/DESIGN/VARIANT)")
        self.logs = str(base.parents[3] / "logs" / base.parts[-3] / base.parts[-2] / base.parts[-1])
        self.views = views
        self.digests = {}
        self.sources = {name: self.read_list(stage) for name, stage in self.stages.items()}
        self.listing = self.list_results()
        self.owners = self.claim_files()

    # project files, checked ahead of any result
    def read_list(self, stage):
        sources = []
        if "rtl" in stage:
            command = [sys.executable, str(ROOT / "flow/lib/design_files.py")]
            command += [str(ROOT / argument) if argument.endswith(".json") else argument for argument in stage["rtl"]]
            listed = subprocess.run(command, capture_output=True, text=True)
            if listed.returncode != 0 or not listed.stdout.split():
                raise StageError(f"design_files.py gave no RTL list: {listed.stderr.strip()}")
            sources += [(os.path.relpath(path, ROOT), pathlib.Path(path)) for path in listed.stdout.split()]
        for name in stage["reads"]:
            if name.startswith("{views}/"):
                view = name.split("/", 1)[1]
                sources.append(("views/" + view, pathlib.Path(self.views) / view if self.views else None))
            elif (ROOT / name).is_file():
                sources.append((name, ROOT / name))
            else:
                raise StageError(f"{name} is listed for {self.name} and does not exist")
        return sources

    def list_results(self):
        if not os.path.lexists(self.results):
            return None
        try:
            names = os.listdir(self.results)
        except OSError as error:
            raise StageError(f"results folder {self.results} cannot be read: {error}")
        return sorted(name for name in names if not name.endswith(".key"))

    # each result file belongs to exactly one stage
    def claim_files(self):
        owners = {}
        for stage_name, stage in self.stages.items():
            for name in self.listing or []:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in stage["files"]):
                    if name in owners:
                        raise StageError(f"{name} matches both {owners[name]} and {stage_name}")
                    owners[name] = stage_name
        return owners

    def outputs(self, stage_name):
        files = [os.path.join(self.results, name) for name, owner in self.owners.items() if owner == stage_name]
        for name in self.stages[stage_name].get("logs", []):
            if os.path.exists(os.path.join(self.logs, name)):
                files.append(os.path.join(self.logs, name))
        return sorted(files)

    def key_path(self, stage_name):
        return os.path.join(self.results, self.stages[stage_name]["result"] + ".key")

    def digest(self, path):
        path = str(path)
        if path not in self.digests:
            sha = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    sha.update(block)
            self.digests[path] = sha.hexdigest()
        return self.digests[path]

    # key lines: previous stage, input database, project files
    def entries(self, stage_name, previous):
        stage = self.stages[stage_name]
        lines = [f"previous {previous[0]} {previous[1]}" if previous else "previous none"]
        if "input" in stage:
            path = os.path.join(self.results, stage["input"])
            if not os.path.isfile(path):
                return None, f"its input {stage['input']} is missing"
            lines.append(f"input {stage['input']} {self.digest(path)}")
        for label, path in self.sources[stage_name]:
            if path is None:
                raise StageError(f"{stage_name} reads {label}, and no --views folder was given")
            if not path.is_file():
                raise StageError(f"{stage_name} reads {label}, which does not exist ({path})")
            lines.append(f"file {label} {self.digest(path)}")
        return lines, None

    @staticmethod
    def key_of(lines):
        return hashlib.sha256("\n".join(lines).encode()).hexdigest()

    def stored(self, stage_name):
        try:
            with open(self.key_path(stage_name)) as handle:
                lines = handle.read().splitlines()
        except FileNotFoundError:
            return None, []
        if not lines or not lines[0].startswith("key ") or len(lines[0].split()) != 2:
            return "unreadable", []
        return lines[0].split()[1], lines[1:]

    # walk the table: (stage, state, key, reason) with state kept, stale or absent
    def walk(self):
        previous = None
        broken = None
        for stage_name, stage in self.stages.items():
            present = self.outputs(stage_name)
            if not present:
                broken = broken or stage_name
                yield stage_name, "absent", None, None
                continue
            if broken:
                yield stage_name, "stale", None, f"the earlier stage {broken} has no result"
                return
            if not os.path.exists(os.path.join(self.results, stage["result"])):
                yield stage_name, "stale", None, f"{stage['result']} is missing beside other results of the stage"
                return
            lines, reason = self.entries(stage_name, previous)
            if reason:
                yield stage_name, "stale", None, reason
                return
            key = self.key_of(lines)
            stored_key, stored_lines = self.stored(stage_name)
            if stored_key is None:
                yield stage_name, "unkeyed", key, "it has no key"
                return
            if stored_key == "unreadable":
                yield stage_name, "stale", key, "its key file cannot be parsed"
                return
            if stored_key != key:
                changed = [line.rsplit(" ", 1)[0] for line in lines if line not in stored_lines]
                yield stage_name, "stale", key, "changed: " + (", ".join(changed) if changed else "key file")
                return
            yield stage_name, "kept", key, None
            previous = (stage_name, key)

    def write_key(self, stage_name, previous):
        lines, reason = self.entries(stage_name, previous)
        if reason:
            print(f"stage_keys: {self.name}: {stage_name} not recorded, {reason}")
            return None
        key = self.key_of(lines)
        with open(self.key_path(stage_name) + ".new", "w") as handle:
            handle.write("\n".join([f"key {key}"] + lines) + "\n")
        os.replace(self.key_path(stage_name) + ".new", self.key_path(stage_name))
        print(f"stage_keys: {self.name}: recorded {stage_name} {key[:16]}")
        return key


def check(level):
    if level.listing is None:
        print(f"stage_keys: {level.name}: no results folder yet, nothing to keep")
        return
    kept = []
    names = list(level.stages)
    for stage_name, state, _, reason in level.walk():
        if state == "kept":
            kept.append(stage_name)
        elif state != "absent":
            start = level.stages[stage_name].get("redo_from", stage_name)
            print(f"stage_keys: {level.name}: {stage_name} is redone, {reason}")
            if start != stage_name:
                print(f"stage_keys: {level.name}: {stage_name} is redone together with {start}")
            for later in names[names.index(start):]:
                files = level.outputs(later)
                if os.path.exists(level.key_path(later)):
                    files.append(level.key_path(later))
                for path in files:
                    os.remove(path)
                if files:
                    print(f"stage_keys: {level.name}: deleted {later}: " + " ".join(os.path.basename(path) for path in files))
            kept = [name for name in kept if names.index(name) < names.index(start)]
            break
    print(f"stage_keys: {level.name}: kept " + (" ".join(kept) if kept else "no stage"))


def record(level):
    if level.listing is None:
        raise StageError(f"results folder {level.results} does not exist")
    previous = None
    missing = None
    for stage_name, stage in level.stages.items():
        if not os.path.exists(os.path.join(level.results, stage["result"])):
            missing = missing or f"the earlier stage {stage_name} has no result"
            continue
        stored_key, _ = level.stored(stage_name)
        if missing:
            if stored_key is None:
                print(f"stage_keys: {level.name}: {stage_name} not recorded, {missing}")
            continue
        if stored_key is None:
            key = level.write_key(stage_name, previous)
        else:
            lines, _ = level.entries(stage_name, previous)
            key = level.key_of(lines) if lines else None
        if key is None:
            missing = f"{stage_name} has no key"
        previous = (stage_name, key)


# make's -o options, so that the flow's own date rules leave kept results alone
def kept_options(level):
    if level.listing is None:
        return
    options = []
    for stage_name, state, _, _ in level.walk():
        if state != "kept":
            break
        options += [f"-o {path}" for path in level.outputs(stage_name)]
    print(" ".join(options))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "record", "kept"])
    parser.add_argument("level")
    parser.add_argument("--results", required=True)
    parser.add_argument("--views")
    arguments = parser.parse_args()
    try:
        level = Level(arguments.level, arguments.results, arguments.views)
        {"check": check, "record": record, "kept": kept_options}[arguments.command](level)
    except (StageError, OSError, subprocess.SubprocessError) as error:
        print(f"stage_keys: {arguments.command} {arguments.level}: failed: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

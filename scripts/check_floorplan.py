#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py BLOCK PLACED.odb
"""
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
# The specification's 56% is the finished block's figure, which the tree, the
# hold buffers and the ECO raise by about 1.5 points after placement, so the
# placed block is held to its outline and to a floor below 56%.
PARTITION_UTILIZATION = (54.5, 56.0)
PARTITION_CORE_UM2 = 7884.0
TOP_STRIP_UM = 52.0
PARTITION_ROW_UM = (4.0, 8.0)

failures = []


def check(condition, message):
    print(("pass " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def flow_settings(block_name):
    settings = {}
    for line in (ROOT / "flow" / block_name / "config.mk").read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith(
        ("TAPCELL", "FILLER", "DECAP"))


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP"))


def utilization(block, macros):
    core = block.getCoreArea()
    cells = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
                for i in block.getInsts() if not i.getMaster().isBlock() and not is_fill(i.getMaster()))
    macro_area = sum(area(block, m.getBBox()) for m in macros)
    percent = 100.0 * (cells + macro_area) / area(block, core)
    print(f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, "
          f"cells {cells:.0f} um2, macros {macro_area:.0f} um2, utilization {percent:.1f}%")
    return percent


def keep_outs(block, macros, halo_x, halo_y):
    grown = []
    for macro in macros:
        box = macro.getBBox()
        grown.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2 in grown:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                intruders += 1
                break
    check(intruders == 0, f"keep-outs: {intruders} cells within the macro halos")


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def pin_sides(block, rule):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            wrong.append(f"{bterm.getName()} unplaced")
            continue
        expected = rule(bterm.getName())
        edge = pin_edge(block, bterm)
        if edge != expected:
            wrong.append(f"{bterm.getName()} on {edge}, not {expected}")
    check(not wrong, f"pin sides: {len(wrong)} pins on the wrong edge " + " ".join(wrong[:5]))


def clock_pin_centred(block, name):
    die = block.getDieArea()
    box = block.findBTerm(name).getBBox()
    offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
    check(offset <= 1.0 and pin_edge(block, block.findBTerm(name)) == "north",
          f"clock pin {name} {offset:.2f} um from the middle of the north edge")


def scan_successors(net):
    """Scan-path loads of a net: SI pins, lockup latch inputs and output ports, through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(iterm.getInst())
        elif master.startswith("DLL") and pin == "D":
            found.append(iterm.getInst())
        elif master.startswith(("BUF", "HB")) and pin == "A":
            output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()][0]
            found.extend(scan_successors(output.getNet()))
        elif iterm.getInst().getMaster().isBlock() and pin.startswith("scan_in"):
            # a hardened block's own chain, checked at its level, continues at its scan_out of that index
            output = iterm.getInst().findITerm(pin.replace("scan_in", "scan_out"))
            if output is not None and output.getNet() is not None:
                found.extend(scan_successors(output.getNet()))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(bterm.getName())
    return found


def clock_branch(inst):
    """The port or cell that feeds a flop's clock through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return net.getName()
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            return cell.getName()


def output_net(inst):
    name = "QN" if inst.getMaster().getName().startswith("SDFH") else "Q"
    return inst.findITerm(name).getNet()


def scan_chains(block, chain_count):
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"DFF", i.getMaster().getName()) and "first_stage" not in i.getName()
             and not i.getMaster().getName().startswith("DFFASR")]
    check(not plain, f"scan: {len(plain)} plain flops outside synchroniser first stages " + " ".join(plain[:3]))
    seen = set()
    ends = 0
    for chain in range(chain_count):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            check(False, f"scan: no scan_in[{chain}]")
            continue
        length = 0
        latches = 0
        flops = []
        successors = scan_successors(port.getNet())
        ended = None
        while len(successors) == 1 and not isinstance(successors[0], str):
            inst = successors[0]
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            if inst.getMaster().getName().startswith("SDFH"):
                length += 1
                flops.append(inst)
            else:
                latches += 1
            successors = scan_successors(output_net(inst))
        if len(successors) == 1 and isinstance(successors[0], str):
            ended = successors[0]
        check(ended == f"scan_out[{chain}]",
              f"scan: chain {chain} has {length} flops and {latches} lockup latches, ends at {ended}")
        ends += ended is not None
        if flops:
            branches = {clock_branch(flops[0]), clock_branch(flops[-1])}
            check(all(block.findBTerm(b) is not None for b in branches),
                  f"scan: chain {chain} begins and ends on flops clocked from a port ({' '.join(sorted(branches))})")
    missing = scan_flops - seen
    check(not missing, f"scan: {len(missing)} scan flops on no chain")
    return ends


def routing_layers(block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"routing: MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} against {top_layer}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high_pins = [b.getName() for b in block.getBTerms() for p in b.getBPins() for s in p.getBoxes()
                 if s.getTechLayer().getRoutingLevel() > limit]
    check(not high_pins, f"routing: {len(high_pins)} signal pins above {top_layer}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    supply_layers.add(shape.getTechLayer().getRoutingLevel())
    highest = max(supply_layers) if supply_layers else 0
    check(highest == tech.findLayer(supply_layer).getRoutingLevel(),
          f"routing: supply grid tops out at level {highest}, against {supply_layer}")


def partition(block, macros, settings):
    percent = utilization(block, macros)
    low, high = PARTITION_UTILIZATION
    check(low <= percent <= high, f"utilization {percent:.1f}% within {low} to {high}%")
    core_area = area(block, block.getCoreArea())
    check(core_area <= PARTITION_CORE_UM2, f"core {core_area:.1f} um2, at most {PARTITION_CORE_UM2:.0f} um2")
    dbu = block.getDbUnitsPerMicron()
    keep_outs(block, macros, float(settings["MACRO_ROWS_HALO_X"]) * dbu, float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    pin_sides(block, lambda name: "south" if name.startswith("ev_") else "north")
    clock_pin_centred(block, "clk_core")

    core = block.getCoreArea()
    memories = sorted((m for m in macros if m.getMaster().getName() == "fakeregfile_128x64"),
                      key=lambda m: m.getName())
    check(len(memories) >= 3, f"macros: {len(memories)} level memories")
    middle = (core.yMin() + core.yMax()) / 2
    west_count = (len(memories) + 1) // 2
    for level, memory in enumerate(memories):
        box = memory.getBBox()
        west = level < west_count
        flush = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        facing = {"MY", "R180"} if west else {"R0", "MX"}
        orientation = memory.getOrient()
        check(flush and orientation in facing,
              f"macros: level {level} memory {orientation} flush with the {'west' if west else 'east'} edge, "
              "pins toward the logic")
        check(abs(box.yMin() - middle) < 2 * (box.yMax() - box.yMin()),
              f"macros: level {level} memory at mid-height")
    scan_chains(block, int(settings["SCAN_CHAINS"]))


def top(block, macros, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    utilization(block, macros)
    keep_outs(block, macros, float(settings["MACRO_ROWS_HALO_X"]) * dbu, float(settings["MACRO_ROWS_HALO_Y"]) * dbu)

    def edge(name):
        if name.startswith("ev"):
            return "south"
        if name.startswith(("shot_", "ecmd_")):
            return "west"
        return "north"

    pin_sides(block, edge)
    clock_pin_centred(block, "clk_core")

    channels = sorted((m for m in macros if m.getMaster().getName() == "channel_histogram"),
                      key=lambda m: m.getName())
    check(len(channels) == 4, f"macros: {len(channels)} partitions")
    lift, spacing = PARTITION_ROW_UM
    boxes = [c.getBBox() for c in channels]
    for name, box in zip([c.getName() for c in channels], boxes):
        check(abs(microns(block, box.yMin() - die.yMin()) - lift) < 0.3,
              f"macros: {name} {microns(block, box.yMin() - die.yMin()):.2f} um above the south edge")
    for left, right in zip(boxes, boxes[1:]):
        gap = microns(block, right.xMin() - left.xMax())
        check(0 < gap <= spacing + 0.001, f"macros: channel of {gap:.3f} um between partitions")
    check(all(c.getOrient() == "R0" for c in channels), "macros: partitions upright")
    buffers = [m for m in macros if m.getMaster().getName() == "fakeram_256x64"]
    check(len(buffers) == 2, f"macros: {len(buffers)} result buffers")
    for buffer in buffers:
        box = buffer.getBBox()
        check(microns(block, die.yMax() - box.yMin()) <= TOP_STRIP_UM,
              f"macros: {buffer.getName()} in the north strip")
    scan_chains(block, int(settings["SCAN_CHAINS"]))


def main():
    block_name, database = sys.argv[1], sys.argv[2]
    settings = flow_settings(block_name)
    limits = tomllib.loads((ROOT / "signoff" / f"{block_name}.limits.toml").read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    routing_layers(block, settings, limits)
    if block_name == "channel_histogram":
        partition(block, macros, settings)
    else:
        top(block, macros, settings)
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()

#!/usr/bin/env python3
"""Hold a level's routed database to the floorplan, routing-layer and threshold targets.

usage: check_layout.py LEVEL [ODB] [--floorplan ODB]

ODB defaults to the flow's 6_final.odb of LEVEL, and the starting utilization is read
from the 2_floorplan.odb beside it. Every check prints one line, and the exit status is
1 if any check failed or could not run.
"""

import os
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "4", __file__, *sys.argv[1:]])

from check_floorplan import (LAYER_ORDER, ROOT, Checks, box_um, check_layers, check_macros, check_pins,
                             is_macro, is_physical_only, load, overlaps, utilization)

# the specification's limits
CHANNEL_MAX = 12.0
SLVT_MAX = 0.32
PLL_LAYERS = LAYER_ORDER[:7]

# the floorplan's own tolerance, as check_floorplan holds the placed database to it
STARTING_TOLERANCE = 0.015

# flow/stage_regions.tcl sets each stage's registers 1 um inside its area and the detailed
# placement then legalizes them, which moved 3 of 408 out by less than a micron (run 022)
STAGE_MARGIN = 3.0


def wire_shapes(block, net):
    """(layer names, box in um) of every segment and via of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (shape.getTechLayer().getName(),)
            yield layers, box_um(block, shape.getBox())


def special_shapes(block, net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                layers = (sbox.getTechLayer().getName(),)
            yield layers, box_um(block, sbox)


def routing_layers(layers):
    return [layer for layer in layers if layer in LAYER_ORDER]


def check_utilization(checks, level, block, start, settings):
    final = utilization(block)
    starting = utilization(start)
    ceiling = settings["placed_utilization_max"]
    if level == "pimc_top":
        checks.check("starting utilization", starting <= ceiling, f"{100 * starting:.1f}% of the core")
    else:
        target = settings["utilization"]
        checks.check("starting utilization", abs(starting - target) <= STARTING_TOLERANCE,
                     f"{100 * starting:.1f}% at the floorplan, target {100 * target:.0f}%")
    checks.check("utilization as built", final <= ceiling,
                 f"{100 * final:.1f}% with the tree and repair cells, ceiling {100 * ceiling:.0f}%")


def check_channels(checks, block, settings):
    partitions = {inst.getName(): box_um(block, inst.getBBox()) for inst in block.getInsts()
                  if inst.getMaster().getName() in settings["partition_orient"]}
    names = sorted(partitions)
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = partitions[first], partitions[second]
            if a[1] < b[3] and b[1] < a[3]:
                low, high = (a, b) if a[0] <= b[0] else (b, a)
                gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                width = high[0] - low[2]
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] <= b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                width = high[1] - low[3]
            else:
                continue
            if width > 0 and any(overlaps(partitions[other], gap) for other in names if other not in (first, second)):
                continue
            channels.append((first, second, width))
    checks.check("partitions found", len(partitions) == sum(len(v) for v in settings["partition_orient"].values()),
                 f"{len(partitions)}: {', '.join(names)}")
    checks.check("channels found", bool(channels), f"{len(channels)} between neighbouring partitions")
    for first, second, width in channels:
        checks.check(f"channel {first} to {second}", 0 < width <= CHANNEL_MAX,
                     f"{width:.2f} um, at most {CHANNEL_MAX:.0f} um")


def check_pll(checks, block, settings, routed):
    core = box_um(block, block.getCoreArea())
    size = settings["pll_size"]
    pll = (core[2] - size, core[3] - size, core[2], core[3])
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), pll)]
    checks.check("PLL keep-out free of instances", not inside,
                 f"{len(inside)} instances in {size:.0f} x {size:.0f} um at {pll[0]:.2f}, {pll[1]:.2f}"
                 + (f", e.g. {inside[:3]}" if inside else ""))
    for kind, shapes in (("supply", special_shapes), ("signal", wire_shapes)):
        if kind == "signal" and not routed:
            checks.check("PLL keep-out free of signal wires", False, "the database holds no routed signal wires")
            continue
        crossing = {}
        for net in block.getNets():
            for layers, box in shapes(block, net):
                if any(layer in PLL_LAYERS for layer in layers) and overlaps(box, pll):
                    crossing.setdefault(net.getName(), set()).update(routing_layers(layers))
        detail = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(crossing.items())[:3])
        checks.check(f"PLL keep-out free of {kind} wires on M1 to M7", not crossing,
                     f"{len(crossing)} nets with wires or vias inside" + (f", e.g. {detail}" if crossing else ""))


def check_signal_layers(checks, block, limits):
    top = limits["routing"]["top_layer"]
    ceiling = LAYER_ORDER.index(top)
    used = {}
    high = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layers, _ in wire_shapes(block, net):
            for layer in routing_layers(layers):
                used[layer] = used.get(layer, 0) + 1
                if LAYER_ORDER.index(layer) > ceiling:
                    high.setdefault(net.getName(), set()).add(layer)
    checks.check("routed signal nets", routed > 0, f"{routed} nets with wires")
    if routed:
        summary = ", ".join(f"{layer} {used[layer]}" for layer in LAYER_ORDER if layer in used)
        detail = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(high.items())[:3])
        checks.check(f"signal routing at or below {top}", not high,
                     f"shapes by layer: {summary}" + (f"; {len(high)} nets above, e.g. {detail}" if high else ""))
    return routed > 0


def stage_area(block, area):
    """Box in um of a stage region, as flow/stage_regions.tcl draws it."""
    core = box_um(block, block.getCoreArea())
    box = {name: box_um(block, block.findInst(name).getBBox())
           for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_fbank")}
    gap, reach, small = 1.0, 15.0, 5.0
    west = (box["u_slice0"][2], box["u_fbank"][0])
    east = (box["u_fbank"][2], box["u_slice2"][0])
    mouth = box["u_fbank"][1]
    if area == "west":
        y = (box["u_slice1"][3] + box["u_slice0"][1]) / 2
        return (box["u_slice0"][0] - gap - 2 * small, y - small, box["u_slice0"][0] - gap, y + small)
    if area == "east":
        y = (box["u_slice3"][3] + box["u_slice2"][1]) / 2
        return (box["u_slice2"][2] + gap, y - small, box["u_slice2"][2] + gap + 2 * small, y + small)
    if area == "south":
        x = (box["u_fbank"][0] + box["u_fbank"][2]) / 2
        return (x - small, core[1], x + small, core[1] + 2 * small)
    if area in ("mouth_west", "mouth_east"):
        channel = west if area == "mouth_west" else east
        return (channel[0], mouth - reach, channel[1], mouth + reach)
    if area.startswith("pin:"):
        name, pin = area[4:].split("/")
        iterm = block.findInst(name).findITerm(pin)
        found, x, y = iterm.getAvgXY()
        if not found:
            raise ValueError(f"{name}/{pin} has no shape")
        x, y = x / block.getDbUnitsPerMicron(), y / block.getDbUnitsPerMicron()
        if name == "u_fbank":
            return (x - small, box["u_fbank"][1] - gap - 2 * small, x + small, box["u_fbank"][1] - gap)
        channel = west if name in ("u_slice0", "u_slice1") else east
        return (channel[0], y - small, channel[1], y + small)
    raise ValueError(f"unknown stage area {area}")


def check_stages(checks, block, settings):
    """Every duplicated stage exists as registers of its own, inside its region."""
    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().isSequential():
            registers[inst.getName()] = box_um(block, inst.getBBox())
    counts = {}
    for prefix, area in settings["stage_regions"].items():
        area_box = stage_area(block, area)
        members = {name: box for name, box in registers.items() if name.startswith(prefix)}
        counts[prefix] = len(members)
        outside = [name for name, box in members.items()
                   if not (box[0] >= area_box[0] - STAGE_MARGIN and box[2] <= area_box[2] + STAGE_MARGIN
                           and box[1] >= area_box[1] - STAGE_MARGIN and box[3] <= area_box[3] + STAGE_MARGIN)]
        checks.check(f"stage {prefix.rstrip('.')} in {area}", bool(members) and not outside,
                     f"{len(members)} registers, {len(outside)} more than {STAGE_MARGIN:.0f} um outside "
                     f"({area_box[0]:.1f}, {area_box[1]:.1f}) to ({area_box[2]:.1f}, {area_box[3]:.1f})"
                     + (f", e.g. {outside[:2]}" if outside else ""))
    for first, second in settings.get("stage_pairs", []):
        checks.check(f"stages {first.rstrip('.')} and {second.rstrip('.')} equal", counts[first] == counts[second],
                     f"{counts[first]} and {counts[second]} registers")


def slvt_count(block):
    """SLVT cells and all standard cells, taps, fillers, decaps and macros left out."""
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not is_macro(inst) and not is_physical_only(inst.getMaster())]
    return sum("_SL" in name for name in cells), len(cells)


def check_threshold(checks, block):
    fast, total = slvt_count(block)
    share = fast / total if total else 1.0
    checks.check("SLVT share", bool(total) and share <= SLVT_MAX,
                 f"{100 * share:.1f}% ({fast} of {total} standard cells, taps, fillers, decaps and macros "
                 f"not counted), at most {100 * SLVT_MAX:.0f}%")


def main():
    arguments = sys.argv[1:]
    floorplan = None
    if "--floorplan" in arguments:
        index = arguments.index("--floorplan")
        floorplan = Path(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    level = arguments[0]
    results = ROOT / "build" / level / "results" / "asap7" / level / "base"
    path = Path(arguments[1]) if len(arguments) == 2 else results / "6_final.odb"
    floorplan = floorplan or path.parent / "2_floorplan.odb"
    settings = tomllib.loads((ROOT / "flow" / "floorplan.toml").read_text())[level]
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    checks = Checks()
    print(f"check_layout {level}: {path}")

    _, block = load(path)
    _, start = load(floorplan)
    check_utilization(checks, level, block, start, settings)
    check_macros(checks, level, block, settings)
    check_pins(checks, block, settings)
    check_layers(checks, level, block, limits)
    routed = check_signal_layers(checks, block, limits)
    if level == "pimc_top":
        check_channels(checks, block, settings)
        check_pll(checks, block, settings, routed)
        check_stages(checks, block, settings)
    check_threshold(checks, block)

    print(f"check_layout {level}: {'FAIL' if checks.failed else 'PASS'} ({checks.failed} failed)")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_layout: could not run: {error!r}")
        sys.exit(1)

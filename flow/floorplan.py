#!/usr/bin/env python3
"""Write a level's floorplan from its synthesized area.

usage: floorplan.py LEVEL BUILD_DIR

Reads flow/floorplan.toml and the level's synthesis report under BUILD_DIR/LEVEL, and
writes BUILD_DIR/LEVEL/floorplan.mk (die and core areas for the flow) and
BUILD_DIR/LEVEL/floorplan.tcl (macros, pins and blockages, found by master name and
port-name prefix). The top also reads its partitions' floorplan.mk.
"""

import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def fail(message):
    sys.exit(f"floorplan.py: {message}")


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def lef_size(path, master):
    text = Path(path).read_text()
    block = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not block:
        fail(f"{path} has no macro {master}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def macro_size(master):
    return lef_size(PLATFORM / "lef" / f"{master}.lef", master)


def synth_area(level, work):
    """Standard-cell area, flop count and macro instances from the synthesis report."""
    report = Path(work) / "reports" / "asap7" / level / "base" / "synth_stat.txt"
    if not report.exists():
        fail(f"no synthesis report {report}; run synthesis first")
    text = report.read_text()
    # the last block of the report is the flattened top
    top = text[text.rfind(f"=== {level} ==="):] if f"=== {level} ===" in text else text
    total = re.search(r"Chip area for (?:top )?module '\\?" + level + r"':\s+([\d.]+)", text)
    if not total:
        fail(f"{report} gives no chip area for {level}")
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+(?:[\d.]+(?:[eE][+-]?\d+)?\s+)?([A-Za-z]\w+)\s*$", top, re.M):
        cells[name] = cells.get(name, 0) + int(count)
    macros = {name: count for name, count in cells.items() if name.startswith(("fake", "pimc_"))}
    flops = sum(count for name, count in cells.items() if re.match(r"DFF[HL]QN", name))
    macro_lib_area = 0.0
    for name, count in macros.items():
        lib = PLATFORM / "lib" / "NLDM" / f"{name}.lib"
        if lib.exists():
            area = re.search(r"^\s*area\s*:\s*([\d.]+)", lib.read_text(), re.M)
            macro_lib_area += count * float(area.group(1))
    return float(total.group(1)) - macro_lib_area, flops, macros


class Tcl:
    def __init__(self):
        self.lines = []

    def add(self, *lines):
        self.lines.extend(lines)

    def blank(self):
        if self.lines and self.lines[-1]:
            self.lines.append("")

    def text(self):
        return "\n".join(self.lines).rstrip() + "\n"


def core_outline(std_area, macro_area, utilization, aspect, grid):
    area = (std_area + macro_area) / utilization
    width = snap_up(math.sqrt(area / aspect), grid["partition_snap"])
    height = snap_up(area / width, 2 * grid["row_height"])
    return width, height


def pin_groups(tcl, settings, die, margin):
    """Pins of each face, evenly spread in the listed order of their prefixes."""
    width, height = die
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    tcl.add("# pins by face, in prefix order")
    for face, prefixes in settings["pins"].items():
        layer = horizontal if face in ("west", "east") else vertical
        span = height if face in ("west", "east") else width
        low, high = margin + 1.0, span - margin - 1.0
        if face == "east" and "pll_size" in settings:
            high = min(high, height - settings["pll_size"] - settings["channel"])
        if face in settings.get("pin_span", {}):
            low, high = settings["pin_span"][face]
        tcl.add(f"place_face {face} {layer} {low:.3f} {high:.3f} {settings['pin_pitch']} {{{' '.join(prefixes)}}}")
    tcl.blank()


PLACE_FACE = r"""proc face_ports {prefixes} {
  set block [ord::get_db_block]
  set ports {}
  foreach prefix $prefixes {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {$name eq $prefix || ([string index $prefix end] eq "_" && [string first $prefix $name] == 0)} {
        lappend group $name
      }
    }
    if {![llength $group]} { error "no port matches $prefix" }
    lappend ports {*}[lsort -dictionary $group]
  }
  return $ports
}

# Spread the ports of one face evenly between low and high, which are distances along the
# edge from its south or west end, on tracks of the pin layer.
proc place_face {face layer low high pitch prefixes} {
  set ports [face_ports $prefixes]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
  if {$step < $pitch && $count > 1} { error "$count pins on the $face face need [expr {$pitch * ($count - 1)}] um" }
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  # A pin is as wide as the layer's minimum wire, because M5 and M6 allow only the widths
  # of their width tables and a wider pin breaks them where the wire joins it.
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set size [expr {($face in {west east}) ? [list 0.064 $width] : [list $width 0.064]}]
  set index 0
  foreach name $ports {
    set along [expr {($face in {west east}) ? $y1 - $low - $index * $step : $x0 + $low + $index * $step}]
    switch $face {
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
      south { set location [list $along $y0] }
      north { set location [list $along $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  if {![llength $found]} { error "no instance of $master" }
  return [lsort -dictionary $found]
}

proc place_macros {master places} {
  set names [instances_of $master]
  if {[llength $names] != [llength $places]} {
    error "[llength $names] instances of $master for [llength $places] places"
  }
  foreach name $names place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# Take a box out of every row that crosses it, keeping both ends, so that no end cap, tap
# or filler lands inside.
proc split_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set left [expr {($x0 - $x) / $spacing}]
    set skip [expr {($x1 - $x + $spacing - 1) / $spacing}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $spacing
    }
    if {$skip < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $spacing}] $y $orient HORIZONTAL \
        [expr {$sites - $skip}] $spacing
    }
  }
}

# Shorten every row that reaches into a keep-out, so that no tap or filler lands there.
proc cut_rows_at {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set left [expr {($x0 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $left $spacing
    }
  }
}
"""


def partition(level, work, settings, grid):
    std_area, flops, macros = synth_area(level, work)
    std_area += flops * CONFIG["scan"]["flop_growth"]
    macro_area = 0.0
    for master, count in macros.items():
        w, h = macro_size(master)
        macro_area += count * w * h
    width, height = core_outline(std_area, macro_area, settings["utilization"], settings["aspect"], grid)
    margin = grid["core_margin"]
    die = (width + 2 * margin, height + 2 * margin)
    core_box = (margin, margin, margin + width, margin + height)
    tcl = Tcl()
    tcl.add(PLACE_FACE)

    if level == "pimc_slice":
        pw, ph = macro_size(settings["p_master"])
        gap = settings["p_gap"]
        y0 = margin + snap_down((height - 2 * ph - gap) / 2, grid["row_height"])
        orient = settings["p_orient"]
        places = [(margin, y0, orient), (margin, y0 + ph + gap, orient)]
        places = on_tracks(places, [(pw, ph)] * 2, core_box, grid)
        tcl.add("# P macros on the west face, pins toward the core",
                f"place_macros {settings['p_master']} {{{fmt(places)}}}", "")
        sw, sh = macro_size(settings["side_master"])
        x = margin + snap_up(pw + settings["side_channel"], grid["site_width"])
        orient = settings["side_orient"]
        places = [(x, margin, orient), (x, margin + height - sh, orient)]
        places = on_tracks(places, [(sw, sh)] * 2, core_box, grid)
        tcl.add("# weight and history macros on the south and north faces",
                f"place_macros {settings['side_master']} {{{fmt(places)}}}", "")
    elif level == "pimc_fbank":
        hw, hh = macro_size(settings["history_master"])
        count = macros.get(settings["history_master"], 0)
        gap = settings["history_gap"]
        stack = count * hh + (count - 1) * gap
        x = margin + snap_down((width - hw) / 2, grid["site_width"])
        y0 = margin + snap_down((height - stack) / 2, grid["row_height"])
        places = [(x, y0 + index * (hh + gap), settings["history_orient"]) for index in range(count)]
        places = on_tracks(places, [(hw, hh)] * count, core_box, grid)
        tcl.add("# history macros stacked in the middle, pins toward the west half",
                f"place_macros {settings['history_master']} {{{fmt(places)}}}", "")

    pin_groups(tcl, settings, die, margin)
    summary = {
        "std_area": std_area, "flops": flops, "macro_area": macro_area,
        "core": (width, height), "die": die,
        "utilization": (std_area + macro_area) / (width * height),
    }
    return die, margin, tcl, summary


def top(work, settings, grid):
    std_area, flops, macros = synth_area("pimc_top", work)
    std_area += flops * CONFIG["scan"]["flop_growth"]
    slice_w, slice_h = outline(work.parent, "pimc_slice")
    bank_w, bank_h = outline(work.parent, "pimc_fbank")
    align_w, align_h = macro_size(settings["align_master"])
    channel = settings["channel"]
    margin = grid["core_margin"]
    pll = settings["pll_size"]

    # height from the slice stacks and the filter bank with the APB block below it
    column_h = max(2 * slice_h + channel, bank_h + channel + 20.0)
    partitions_w = 2 * slice_w + bank_w + 2 * channel
    core_h = snap_up(column_h, 2 * grid["row_height"])
    # strips take the top's own cells beside the APB area below the filter bank
    apb_area = bank_w * (core_h - bank_h - channel)
    strip_area = max(0.0, std_area / settings["utilization"] - apb_area) + align_w * align_h
    east_w = max(settings["east_strip_min"], pll + 2.0)
    west_w = max(settings["west_strip_min"], strip_area / core_h / 2)
    core_w = west_w + east_w + partitions_w + 2 * channel
    # hold 1.5:1, growing the strips or the height, whichever is short
    if core_w < settings["aspect"] * core_h:
        extra = settings["aspect"] * core_h - core_w
        west_w += extra / 2
        east_w += extra / 2
        core_w = settings["aspect"] * core_h
    else:
        core_h = snap_up(core_w / settings["aspect"], 2 * grid["row_height"])
    core_w = snap_up(core_w, grid["partition_snap"])
    die = (core_w + 2 * margin, core_h + 2 * margin)

    snap = grid["partition_snap"]
    x_slice_west = margin + snap_up(west_w + channel, snap)
    x_bank = x_slice_west + snap_up(slice_w + channel, snap)
    x_slice_east = x_bank + snap_up(bank_w + channel, snap)
    y_south = margin
    y_north = y_south + snap_up(slice_h + channel, snap)
    y_bank = margin + snap_down(core_h - bank_h, snap)

    tcl = Tcl()
    tcl.add(PLACE_FACE)
    slices = list(zip([x_slice_west, x_slice_west, x_slice_east, x_slice_east],
                      [y_north, y_south, y_north, y_south], settings["partition_orient"]["pimc_slice"]))
    banks = [(x_bank, y_bank, settings["partition_orient"]["pimc_fbank"][0])]
    core_box = (margin, margin, die[0] - margin, die[1] - margin)
    slices = on_tracks(slices, [(slice_w, slice_h)] * 4, core_box, grid)
    banks = on_tracks(banks, [(bank_w, bank_h)], core_box, grid)
    tcl.add("# slices 0 and 1 west of the filter bank, 2 and 3 east of it, mirrored to face it",
            f"place_macros pimc_slice {{{fmt(slices)}}}",
            f"place_macros pimc_fbank {{{fmt(banks)}}}", "")

    # The top routes up to M7, which runs north to south, and the partitions take M1 to
    # M6, so nothing crosses the filter bank from west to east: a net between the
    # channels on either side of it goes round its south end (run 013: up to 475 ps a
    # net). Blocked channels carry the top's nets and take none of its cells.
    (bx, by, _), = banks
    (xw, yn, _), (_, ys, _), (xe, _, _), _ = slices
    top_edge = die[1] - margin
    channels = {
        "west": ("west of the filter bank", (xw + slice_w, by, bx, top_edge)),
        "east": ("east of the filter bank", (bx + bank_w, by, xe, top_edge)),
        "slices01": ("between slices 0 and 1", (xw, ys + slice_h, xw + slice_w, yn)),
        "slices23": ("between slices 2 and 3", (xe, ys + slice_h, xe + slice_w, yn)),
        # the west channel from the filter bank's south end to the north end of slice 0's
        # window and configuration pins, which its mouth stage reaches up this channel
        "west_bus": ("west of the filter bank along slice 0's window and configuration bus",
                     (xw + slice_w, by, bx, yn + settings.get("west_bus_top", 0.0))),
    }
    for key in settings.get("blocked_channels", []):
        name, box = channels[key]
        tcl.add(f"# no top cells in the channel {name}",
                f"create_blockage -region {{{' '.join(f'{v:.3f}' for v in box)}}}",
                "split_rows_at " + " ".join(f"[ord::microns_to_dbu {v:.3f}]" for v in box), "")
    # A soft blockage keeps global placement out and leaves the rows to the legalizer, so
    # that buffers on nets to the partition pins there stay beside their pins.
    for key in settings.get("soft_blocked_channels", []):
        name, box = channels[key]
        tcl.add(f"# no top logic placed in the channel {name}",
                f"create_blockage -soft -region {{{' '.join(f'{v:.3f}' for v in box)}}}", "")

    # PLL keep-out in the northeast corner, no cells and no routing on M1 to M7
    pll_box = (die[0] - margin - pll, die[1] - margin - pll, die[0] - margin, die[1] - margin)
    tcl.add("# PLL keep-out",
            f"create_blockage -region {{{' '.join(f'{v:.3f}' for v in pll_box)}}}",
            "cut_rows_at " + " ".join(f"[ord::microns_to_dbu {v:.3f}]" for v in pll_box),
            "set block [ord::get_db_block]",
            "foreach layer {M1 M2 M3 M4 M5 M6 M7} {",
            f"  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] "
            + " ".join(f"[ord::microns_to_dbu {v:.3f}]" for v in pll_box),
            "}", "")
    x_align = die[0] - margin - align_w
    y_align = snap_down(pll_box[1] - channel - align_h, grid["row_height"])
    [(x_align, y_align, _)] = on_tracks([(x_align, y_align, "")], [(align_w, align_h)], core_box, grid)
    tcl.add("# alignment buffer under the keep-out, pins toward the east strip's cells",
            f"place_macros {settings['align_master']} {{{fmt([(x_align, y_align, settings['align_orient'])])}}}", "")
    pin_groups(tcl, settings, die, margin)
    # the clock port at the mouth of the channel between slices 0 and 1, where the clock
    # trunk starts (flow/clock_trunk.tcl)
    clock_y = ys + slice_h + (yn - ys - slice_h) / 2
    layer = settings["pin_layer_horizontal"]
    tcl.add(f"# {settings['clock_port']} at the mouth of the channel between slices 0 and 1",
            f"place_pin -pin_name {settings['clock_port']} -layer {layer} -location {{0 {clock_y:.3f}}} "
            f"-pin_size [list 0.064 [ord::dbu_to_microns [[[ord::get_db_tech] findLayer {layer}] getWidth]]] -force_to_die_boundary", "")
    summary = {
        "std_area": std_area, "flops": flops, "core": (core_w, core_h), "die": die,
        "west_strip": west_w, "east_strip": east_w,
        "partitions": {"slice": (slice_w, slice_h), "fbank": (bank_w, bank_h)},
        "pll": pll_box,
    }
    return die, margin, tcl, summary


def outline(build, level):
    """Die size of a partition from its own floorplan."""
    path = build / level / "floorplan.mk"
    if not path.exists():
        fail(f"no floorplan for {level} at {path}")
    match = re.search(r"DIE_AREA\s*=\s*0 0 ([\d.]+) ([\d.]+)", path.read_text())
    return float(match.group(1)), float(match.group(2))


def on_tracks(places, sizes, core, grid):
    """Move each macro up to the pitch at which its pins meet the routing tracks.

    Macro and partition pins sit on the tracks of their own origin, so the origin must
    lie on a common multiple of the pin layers' pitches. A macro that would then leave
    the core moves down instead.
    """
    moved = []
    for (x, y, orient), (width, height) in zip(places, sizes):
        x_step, y_step = grid["macro_x_step"], grid["macro_y_step"]
        x_new = snap_up(x, x_step)
        if x_new + width > core[2] + 1e-6:
            x_new = snap_down(x, x_step)
        y_new = snap_up(y, y_step)
        if y_new + height > core[3] + 1e-6:
            y_new = snap_down(y, y_step)
        if x_new < core[0] - 1e-6 or y_new < core[1] - 1e-6:
            fail(f"no place on the tracks inside the core for a macro at ({x:.3f}, {y:.3f})")
        moved.append((round(x_new, 3), round(y_new, 3), orient))
    return moved


def fmt(points):
    return " ".join("{" + " ".join(v if isinstance(v, str) else f"{v:.3f}" for v in point) + "}" for point in points)


def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    if len(sys.argv) != 3:
        fail("usage: floorplan.py LEVEL BUILD_DIR")
    level, work = sys.argv[1], Path(sys.argv[2]) / sys.argv[1]
    if level not in CONFIG:
        fail(f"no settings for {level}")
    grid = CONFIG["grid"]
    if level == "pimc_top":
        die, margin, tcl, summary = top(work, CONFIG[level], grid)
    else:
        die, margin, tcl, summary = partition(level, work, CONFIG[level], grid)
    core = (margin, margin, die[0] - margin, die[1] - margin)
    make = (f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
            f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
    if "scan_order" in CONFIG[level]:
        make += f"export SCAN_ORDER = {CONFIG[level]['scan_order']}\n"
    if "stage_regions" in CONFIG[level]:
        pairs = " ".join(f"{prefix}={area}" for prefix, area in CONFIG[level]["stage_regions"].items())
        make += f"export STAGE_REGIONS = {pairs}\n"
    write_if_changed(work / "floorplan.mk", make)
    write_if_changed(work / "floorplan.tcl", tcl.text())
    for key, value in summary.items():
        print(f"floorplan {level} {key}: {value}")


CONFIG = tomllib.loads((ROOT / "flow" / "floorplan.toml").read_text())

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import math
import re
from collections import defaultdict
from pathlib import Path

# OUTLINE
# Fixed at RTL freeze from the frozen netlist (0.4581 mm2 of cells and 2.9423 mm2 of macros at 58%),
# so that later netlists keep the die. Empty, the outline follows the netlist as below.
FROZEN_CORE_UM = (2165.68, 2706.40)
FROZEN_MARGIN_UM = (19.78, 19.04)

# TARGETS
START_UTILIZATION = 0.58
ASPECT = 1.25                   # core height over width
DIE_CAP_UM2 = 7.0e6
MARGIN_RANGE_UM = (10.0, 20.0)  # die edge to core edge
MACRO_SPACING_UM = 60.0
EDGE_KEEPOUT_UM = 40.0
OUTPUT_STRIP_UM = 80.0          # east of the east macros: FIFO read capture, prefetch queue and port registers
CHANNEL_DENSITY = 0.60
GROWTH = 1.30                   # scan, taps, clock tree and repair over the synthesized area
MOUTH_UM = 20.0
LOOP_CLUSTER_UM = 300.0         # width of the regions that hold a solver's one-cycle recursion
TOP_EDGE_PITCH_UM = 6.9         # SRAM top edges sit just above this grid so their pins meet the tracks
TOP_EDGE_OFFSET_UM = 0.8
MET5_PITCH_UM = 27.2            # the chip's met5 straps, a VDD strap centre at this offset from the core origin
MET5_VDD_OFFSET_UM = 15.2
ROTATED_VDD_RING_UM = 5.63      # centre of the lower met4 VDD ring side of a 512x32 turned by R90
SITE_UM = (0.46, 2.72)
GRID_UM = 0.005

SOLVE_KNOT = "sky130_sram_2kbyte_1rw1r_32x512_8"
FIFO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# UNITS
# Instance paths, as the flat netlist names them, that tell a cell's unit and lane.
LANE_TCL = r"lane\D{0,3}(\d+)"
LANE = re.compile(LANE_TCL)
NORTH_OF_BAND = re.compile(r"bwd|backward|back_sub")
FORWARD = re.compile(r"fwd|forward")
WEST_STRIP = re.compile(r"adc_cdc|sched|tracker")
WEST_UNITS = r"adc_cdc|tracker"
EAST_UNITS = r"knot_select"
OUTPUT_UNITS = r"out_fifo"
SOLVE = re.compile(r"solve")
KNOT = re.compile(r"knot")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    cells = []
    for match in CELL.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\").strip()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        end = text.index(";", match.end())
        pins = {}
        for pin, nets in PIN.findall(text[match.end():end]):
            bits = [net.strip().lstrip("\\").strip() for net in nets.strip().strip("{}").split(",")]
            pins[pin] = bits[0] if len(bits) == 1 else bits
        cells.append((master, name, pins))
    return cells


def lane_of(name):
    found = LANE.search(name)
    return int(found.group(1)) if found else None


def unit_areas(cells, sizes, lanes):
    area = defaultdict(float)
    for master, name, _ in cells:
        if master not in sizes or master in (SOLVE_KNOT, FIFO):
            continue
        width, height = sizes[master]
        lane = lane_of(name)
        if lane is not None and lane < lanes:
            key = ("north", lane) if NORTH_OF_BAND.search(name) else ("south", lane)
            if FORWARD.search(name):
                area[("forward", lane)] += width * height
        elif WEST_STRIP.search(name):
            key = ("west", None)
        elif re.search(OUTPUT_UNITS, name):
            key = ("output", None)
        else:
            key = ("east", None)
        area[key] += width * height
    return area


def classify_macros(cells, lanes):
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM") and isinstance(net, str):
                drivers[net] = name
    roles = {}
    fifos = []
    for master, name, pins in cells:
        if master == SOLVE_KNOT:
            lane = lane_of(name)
            if lane is None or lane >= lanes:
                roles[name] = ("phase", None)
            elif KNOT.search(name):
                roles[name] = ("knot", lane)
            elif SOLVE.search(name):
                roles[name] = ("solve", lane)
            else:
                raise SystemExit(f"cannot tell the role of {name}")
        elif master == FIFO:
            written_by = [lane_of(drivers.get(net, "")) for net in pins.get("din0", [])]
            written_by = [lane for lane in written_by if lane is not None]
            if not written_by:
                number = re.search(r"\[(\d+)\]", name)
                written_by = [2 * int(number.group(1)) if number else 2 * len(fifos)]
            fifos.append((min(written_by), name))
    for order, (_, name) in enumerate(sorted(fifos)):
        roles[name] = ("fifo", order)
    return roles


def outline(std_area, macro_area, least_width=0.0):
    if FROZEN_CORE_UM:
        return FROZEN_CORE_UM[0], FROZEN_CORE_UM[1], list(FROZEN_MARGIN_UM)
    core_area = (std_area + macro_area) / START_UTILIZATION
    width = snap(max(math.sqrt(core_area / ASPECT), least_width), SITE_UM[0])
    height = snap(core_area / width, SITE_UM[1])
    low, high = MARGIN_RANGE_UM
    margin = [snap_down(high, SITE_UM[0]), snap_down(high, SITE_UM[1])]
    while min(margin) > low and (width + 2 * margin[0]) * (height + 2 * margin[1]) > DIE_CAP_UM2:
        margin = [round(margin[0] - SITE_UM[0], 3), round(margin[1] - SITE_UM[1], 3)]
    if (width + 2 * margin[0]) * (height + 2 * margin[1]) > DIE_CAP_UM2:
        raise SystemExit(f"core {width:.1f} x {height:.1f} um does not fit {DIE_CAP_UM2 / 1e6:.1f} mm2 with a die margin")
    return width, height, margin


def share(need, room):
    total = sum(need)
    if room < total:
        raise SystemExit(f"the channels need {total:.1f} um and the outline leaves {room:.1f} um")
    return [value + (room - total) * value / total for value in need]


def align_strap(y):
    """Puts the lower VDD ring side of the turned phase buffer under a met5 VDD strap."""
    target = y + ROTATED_VDD_RING_UM - MET5_VDD_OFFSET_UM
    return snap(MET5_VDD_OFFSET_UM - ROTATED_VDD_RING_UM + math.floor(target / MET5_PITCH_UM) * MET5_PITCH_UM, GRID_UM)


def align_top(y, height, origin):
    top = y + height + origin
    grid_top = math.floor((top - TOP_EDGE_OFFSET_UM) / TOP_EDGE_PITCH_UM) * TOP_EDGE_PITCH_UM + TOP_EDGE_OFFSET_UM
    return snap_down(grid_top - height - origin, GRID_UM)


def verify(placements, macro_size, width, height):
    boxes = []
    for role, index, x, y, orientation in placements:
        w, h = macro_size[FIFO if role == "fifo" else SOLVE_KNOT]
        if orientation in ("R90", "R270"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        edge = min(box[0], box[1], width - box[2], height - box[3])
        if edge < EDGE_KEEPOUT_UM - 1e-6:
            raise SystemExit(f"{role} {index} lies {edge:.2f} um from the core edge")
        for other_role, other_index, other in boxes:
            gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
            if gap < MACRO_SPACING_UM - 1e-6:
                raise SystemExit(f"{role} {index} and {other_role} {other_index} lie {gap:.2f} um apart")
        boxes.append((role, index, box))


def plan(cells, sizes, lanes):
    macro_size = {SOLVE_KNOT: sizes[SOLVE_KNOT], FIFO: sizes[FIFO]}
    solve_w, solve_h = macro_size[SOLVE_KNOT]
    fifo_w, fifo_h = macro_size[FIFO]
    std_area = sum(sizes[m][0] * sizes[m][1] for m, _, _ in cells if m in sizes and m not in macro_size)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _, _ in cells if m in macro_size)
    areas = unit_areas(cells, sizes, lanes)

    # Columns: solve buffers at the west keep-out, middle gap, knot buffers, east gap, east macros at the east
    # keep-out. The strips carry wires only; the units that talk to every lane sit in a slab in the middle
    # channel, between the ADC pins and the phase buffer.
    phase_w, phase_h = solve_h, solve_w
    fifo_turned_w, fifo_turned_h = fifo_h, fifo_w
    east_macro_w = max(phase_w, fifo_turned_w)
    east_margin = OUTPUT_STRIP_UM
    least_width = 0.0
    while True:
        width, height, margin = outline(std_area, macro_area, least_width)
        fixed = EDGE_KEEPOUT_UM + 2 * solve_w + east_macro_w + east_margin
        if width - fixed >= 2 * MACRO_SPACING_UM:
            break
        least_width = fixed + 2 * MACRO_SPACING_UM + SITE_UM[0]
    middle_w, _ = share([MACRO_SPACING_UM, MACRO_SPACING_UM], width - fixed)
    solve_x = EDGE_KEEPOUT_UM
    knot_x = snap_up(solve_x + solve_w + middle_w, SITE_UM[0])
    east_x = snap_down(width - east_margin - east_macro_w, SITE_UM[0])

    # Rows: five channels around four lane bands, each sized from the logic that sits in it. The middle
    # channel also holds the slab of shared units, which spans from the west edge to the phase buffer.
    lane_w = knot_x + solve_w - solve_x - 2 * MOUTH_UM
    middle_channel = lanes // 2
    slab_w = east_x
    slab_area = (areas[("west", None)] + areas[("east", None)]) * GROWTH / CHANNEL_DENSITY
    channel_area = []
    for index in range(lanes + 1):
        area = 0.0
        if index > 0:
            area += areas[("south", index - 1)]
        if index < lanes:
            area += areas[("north", index)]
        channel_area.append(area)
    need = []
    for index, area in enumerate(channel_area):
        least = EDGE_KEEPOUT_UM if index in (0, lanes) else MACRO_SPACING_UM
        need.append(max(least, area * GROWTH / (CHANNEL_DENSITY * lane_w)))
    slab_depth = snap_up(slab_area / slab_w, SITE_UM[1])
    depth = share(need, height - lanes * solve_h - slab_depth)
    depth[middle_channel] += slab_depth

    placements = []
    bands = []
    top = height
    for lane in range(lanes):
        top -= depth[lane]
        y = align_top(top - solve_h, solve_h, margin[1])
        bands.append(y)
        top = y
        placements.append(("solve", lane, solve_x, y, "R0"))
        placements.append(("knot", lane, knot_x, y, "MX"))

    # Slab: back-substitution of the lane below keeps the bottom of the middle channel, the lane above
    # keeps the top, and the slab lies between them.
    middle_y0 = bands[middle_channel] + solve_h
    middle_y1 = bands[middle_channel - 1]
    bwd_depth = max(40.0, areas[("north", middle_channel)] * GROWTH / CHANNEL_DENSITY / (solve_w + middle_w))
    upper_depth = max(40.0, areas[("south", middle_channel - 1)] * GROWTH / CHANNEL_DENSITY / lane_w)
    spare = (middle_y1 - middle_y0) - slab_depth - bwd_depth - upper_depth
    slab_y0 = snap_up(middle_y0 + bwd_depth + spare * bwd_depth / (bwd_depth + upper_depth), SITE_UM[1])
    slab_y1 = snap_down(slab_y0 + slab_depth, SITE_UM[1])
    west_share = areas[("west", None)] / (areas[("west", None)] + areas[("east", None)])
    slab_split = snap(slab_w * west_share, SITE_UM[0])

    # East column: the phase buffer beside the slab with its top edge level with the slab's, so that the
    # wires that leave the slab northwards find the east column open, and each output FIFO beside the
    # lane pair that writes it.
    phase_y = align_strap(slab_y1 - phase_h)
    placements.append(("phase", None, snap(east_x + east_macro_w - phase_w, SITE_UM[0]), phase_y, "R90"))
    # The FIFOs are turned by R270, so that the write data face the lanes and the read data face the
    # output pins, and their lower ring sides sit under straps like the phase buffer's.
    pair_channels = []
    for pair in range(0, lanes, 2):
        pair_channels.append((bands[pair] + bands[min(pair + 1, lanes - 1)] + solve_h) / 2)
    fifo_x = snap(east_x + east_macro_w - fifo_turned_w, SITE_UM[0])
    for order, channel_centre in enumerate(pair_channels):
        y = channel_centre
        if order == 0:
            y = max(y, phase_y + phase_h + MACRO_SPACING_UM)
            y = min(y, height - EDGE_KEEPOUT_UM - fifo_turned_h)
        else:
            y = min(y, phase_y - MACRO_SPACING_UM - fifo_turned_h)
            y = max(y, EDGE_KEEPOUT_UM)
        y = align_strap(y)
        if order == 0 and y < phase_y + phase_h + MACRO_SPACING_UM:
            y = round(y + MET5_PITCH_UM, 3)
        if order > 0 and y + fifo_turned_h > phase_y - MACRO_SPACING_UM:
            y = round(y - MET5_PITCH_UM, 3)
        placements.append(("fifo", order, fifo_x, y, "R270"))

    verify(placements, macro_size, width, height)
    output_box = (east_x + east_macro_w, phase_y - 2 * MACRO_SPACING_UM, width, phase_y + phase_h + 2 * MACRO_SPACING_UM)

    lane_x0, lane_x1 = solve_x, knot_x + solve_w
    regions = {
        "west_units": [(0.0, slab_y0, slab_split, slab_y1)],
        "east_units": [(slab_split, slab_y0, east_x, slab_y1)],
        "output_units": [output_box],
    }

    lane_boxes = {}
    for index in range(lanes + 1):
        y0 = bands[index] + solve_h if index < lanes else 0.0
        y1 = bands[index - 1] if index > 0 else height
        lane_boxes[index] = [lane_x0, y0, lane_x1, y1]
    pair_w = 100.0
    for pair in range(0, lanes, 2):
        index = pair + 1
        if index == middle_channel:
            continue
        regions[f"pair_{pair // 2}"] = [(lane_x1 - pair_w, lane_boxes[index][1], lane_x1, lane_boxes[index][3])]
        lane_boxes[index][2] = lane_x1 - pair_w
    for index, box in lane_boxes.items():
        if box[2] - box[0] < 0.25 * (lane_x1 - lane_x0):
            raise SystemExit(f"channel {index} keeps only {box[2] - box[0]:.1f} um for its lanes")

    # Within a channel the lane below keeps the lower part for back-substitution, between the solve
    # buffer's read port and the knot buffer's write port, and the lane above keeps the rest: forward
    # elimination at the west end under the solve buffer, the evaluator east of it up to the knot
    # buffer's read port, each by its share of the area.
    for index, (x0, y0, x1, y1) in lane_boxes.items():
        upper_lane, lower_lane = index - 1, index
        split = y0
        if lower_lane < lanes:
            # The recursion closes in one cycle, so its cluster is kept compact around the middle gap.
            gap_centre = solve_x + solve_w + middle_w / 2
            left = max(x0, snap(gap_centre - LOOP_CLUSTER_UM / 2, SITE_UM[0]))
            right = min(x1, snap(gap_centre + LOOP_CLUSTER_UM / 2, SITE_UM[0]))
            depth = areas[("north", lower_lane)] * GROWTH / CHANNEL_DENSITY / (right - left)
            split = y1 if upper_lane < 0 else snap_up(y0 + max(depth, 40.0), SITE_UM[1])
            if index == middle_channel:
                split = slab_y0
            regions[f"lane_{lower_lane}_backward"] = [(left, y0, right, split)]
        if index == middle_channel:
            split = slab_y1
        if upper_lane >= 0:
            forward_w = areas[("forward", upper_lane)] * GROWTH / CHANNEL_DENSITY / max(1.0, y1 - split)
            divide = snap(x0 + max(LOOP_CLUSTER_UM / 2, forward_w), SITE_UM[0])
            regions[f"lane_{upper_lane}_forward"] = [(x0, split, divide, y1)]
            regions[f"lane_{upper_lane}_evaluator"] = [(divide, split, x1, y1)]

    region_area = {"west_units": areas[("west", None)], "east_units": areas[("east", None)], "output_units": areas[("output", None)]}
    for lane in range(lanes):
        region_area[f"lane_{lane}_backward"] = areas[("north", lane)]
        region_area[f"lane_{lane}_forward"] = areas[("forward", lane)]
        region_area[f"lane_{lane}_evaluator"] = areas[("south", lane)] - areas[("forward", lane)]
    region_density = {}
    for name, boxes in regions.items():
        room = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        region_density[name] = region_area.get(name, 0.0) * GROWTH / max(1.0, room)

    channels = []
    lows = [y + solve_h for y in bands]
    channel_top = [height] + bands
    channel_bottom = lows + [0.0]
    for index in range(lanes + 1):
        channels.append({
            "index": index,
            "y0": channel_bottom[index],
            "y1": channel_top[index],
            "logic_um2": channel_area[index],
            "density_after_growth": channel_area[index] * GROWTH
            / max(1.0, (channel_top[index] - channel_bottom[index]) * lane_w),
        })
    return {
        "std_area_um2": std_area,
        "macro_area_um2": macro_area,
        "core": [width, height],
        "margin": margin,
        "columns": {"west": solve_x, "middle": knot_x - solve_x - solve_w, "east": east_x - knot_x - solve_w},
        "slab": [0.0, slab_y0, east_x, slab_y1],
        "gaps": [[solve_x + solve_w, knot_x], [knot_x + solve_w, east_x]],
        "bands": [[y, y + solve_h] for y in bands],
        "placements": placements,
        "channels": channels,
        "units": {f"{kind}{'' if lane is None else lane}": area for (kind, lane), area in sorted(areas.items(), key=str)},
        "lane_span": [solve_x, knot_x + solve_w],
        "regions": regions,
        "region_density": region_density,
        "lane_boxes": {str(index): box for index, box in lane_boxes.items()},
    }


def macro_pattern(role, index):
    if role in ("phase", "fifo"):
        return None
    word = "solve" if role == "solve" else "knot"
    return rf"lane\D{{0,3}}{index}\D.*{word}"


def write_tcl(path, result, roles, margin):
    by_role = {value: name for name, value in roles.items()}
    lines = [
        "# MACROS",
        "proc find_macro {pattern master} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        set name [string map {\\\\ {}} [$inst getName]]",
        "        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {",
        "            lappend found $inst",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        "        error \"$pattern finds [llength $found] instances of $master\"",
        "    }",
        "    return [lindex $found 0]",
        "}",
        "",
        "proc place_memory {pattern master x y orientation} {",
        "    set inst [find_macro $pattern $master]",
        "    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact",
        "    $inst setPlacementStatus LOCKED",
        "}",
        "",
    ]
    for role, index, x, y, orientation in result["placements"]:
        name = by_role[(role, index)]
        master = FIFO if role == "fifo" else SOLVE_KNOT
        pattern = macro_pattern(role, index) or "^" + re.escape(name) + "$"
        lines.append(f"place_memory {{{pattern}}} {master} {x + margin[0]:.3f} {y + margin[1]:.3f} {orientation}")
    lines += [
        "",
        "# CHANNEL MOUTHS",
        "# Soft blockages keep cells out of each channel's ends, where all of its wires leave it.",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
    ]
    x0 = result["lane_span"][0] + margin[0]
    x1 = result["lane_span"][1] + margin[0]
    slab = result["slab"]
    for channel in result["channels"]:
        spans = [(channel["y0"], channel["y1"])]
        if channel["y0"] < slab[1] < channel["y1"]:
            spans = [(channel["y0"], slab[1]), (slab[3], channel["y1"])]
        for low, high in spans:
            for left in (x0, x1 - MOUTH_UM):
                box = (left, low + margin[1], left + MOUTH_UM, high + margin[1])
                lines.append(
                    "[odb::dbBlockage_create $block "
                    + " ".join(f"[expr {{round({value:.3f} * $dbu)}}]" for value in box)
                    + "] setSoft"
                )
    lines += ["# The gaps beside each band keep room for the wires that climb them."]
    for gap_x0, gap_x1 in result["gaps"]:
        for band_y0, band_y1 in result["bands"]:
            box = (gap_x0 + margin[0], band_y0 + margin[1], gap_x1 + margin[0], band_y1 + margin[1])
            lines.append(
                "[odb::dbBlockage_create $block "
                + " ".join(f"[expr {{round({value:.3f} * $dbu)}}]" for value in box)
                + "] setSoft"
            )
    lines += [
        "",
        "# Cells on an SRAM data or address pin stay free, so that they sit at the pin; the scheduler",
        "# and the register file stay free too, because they talk to both strips.",
        "proc sram_neighbours {} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        if {![[$inst getMaster] isBlock]} {",
        "            continue",
        "        }",
        "        foreach iterm [$inst getITerms] {",
        "            set net [$iterm getNet]",
        "            if {$net eq \"NULL\" || [$net getSigType] ne \"SIGNAL\" || [llength [$net getITerms]] > 4} {",
        "                continue",
        "            }",
        "            foreach other [$net getITerms] {",
        "                dict set found [[$other getInst] getName] 1",
        "            }",
        "        }",
        "    }",
        "    return $found",
        "}",
        "",
        "# LANE CHANNELS",
        "# Each lane's logic is held to the channels beside its own band: back-substitution north of it,",
        "# forward elimination and the evaluator south of it. Repair and clock buffers stay free.",
        "proc fence_channel {name box lane_patterns} {",
        "    set block [ord::get_db_block]",
        "    set dbu [$block getDbUnitsPerMicron]",
        "    set region [odb::dbRegion_create $block $name]",
        "    $region setRegionType INCLUSIVE",
        "    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]",
        "    set group [odb::dbGroup_create $region $name]",
        "    set count 0",
        "    set free [sram_neighbours]",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] isBlock] || [dict exists $free [$inst getName]]} {",
        "            continue",
        "        }",
        "        set plain [string map {\\\\ {}} [$inst getName]]",
        "        foreach {lane north} $lane_patterns {",
        f"            if {{[regexp {{{LANE_TCL}}} $plain -> index] && $index == $lane && [regexp {{{NORTH_OF_BAND.pattern}}} $plain] == $north}} {{",
        "                $group addInst $inst",
        "                incr count",
        "            }",
        "        }",
        "    }",
        "    utl::info FLW 904 \"$name holds $count cells.\"",
        "}",
        "",
    ]
    lanes = len(result["channels"]) - 1
    patterns = {"west_units": WEST_UNITS, "east_units": EAST_UNITS, "output_units": OUTPUT_UNITS}
    for pair in range(lanes // 2):
        patterns[f"pair_{pair}"] = rf"^pair_\w+\[{pair}\]"
    for lane in range(lanes):
        lane_pattern = LANE_TCL.replace(r"(\d+)", str(lane)) + r"\D"
        patterns[f"lane_{lane}_backward"] = f"{lane_pattern}.*({NORTH_OF_BAND.pattern})"
        patterns[f"lane_{lane}_forward"] = f"{lane_pattern}.*({FORWARD.pattern})"
        patterns[f"lane_{lane}_evaluator"] = f"^(?!.*({NORTH_OF_BAND.pattern}|{FORWARD.pattern})).*{lane_pattern}"
    lines += [
        "",
        "# UNIT REGIONS",
        "proc fence_units {name boxes pattern} {",
        "    set block [ord::get_db_block]",
        "    set dbu [$block getDbUnitsPerMicron]",
        "    set region [odb::dbRegion_create $block $name]",
        "    $region setRegionType INCLUSIVE",
        "    foreach box $boxes {",
        "        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]",
        "    }",
        "    set group [odb::dbGroup_create $region $name]",
        "    set free [sram_neighbours]",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] isBlock] || [dict exists $free [$inst getName]]} {",
        "            continue",
        "        }",
        "        if {[regexp $pattern [string map {\\\\ {}} [$inst getName]]]} {",
        "            $group addInst $inst",
        "        }",
        "    }",
        "    utl::info FLW 904 \"$name holds [llength [$group getInsts]] cells.\"",
        "}",
        "",
    ]
    for name, boxes in result["regions"].items():
        shifted = [(b[0] + margin[0], b[1] + margin[1], b[2] + margin[0], b[3] + margin[1]) for b in boxes if b[2] > b[0]]
        text = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in shifted)
        lines.append(f"fence_units {name} {{{text}}} {{{patterns[name]}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Outline and macro placement of rsmp from its synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    sizes = read_sizes(args.lef)
    roles = classify_macros(cells, args.lanes)
    result = plan(cells, sizes, args.lanes)
    margin = result["margin"]
    width, height = result["core"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = (0, 0, width + 2 * margin[0], height + 2 * margin[1])
    core = (margin[0], margin[1], margin[0] + width, margin[1] + height)
    (out / "outline.mk").write_text(
        "export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n"
        + "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n"
    )
    write_tcl(out / "macros.tcl", result, roles, margin)
    result["die"] = die
    result["core_box"] = core
    result["roles"] = {name: list(value) for name, value in roles.items()}
    (out / "floorplan.json").write_text(json.dumps(result, indent=1))

    die_area = die[2] * die[3]
    report = [
        f"standard cells  {result['std_area_um2'] / 1e6:8.4f} mm2",
        f"macros          {result['macro_area_um2'] / 1e6:8.4f} mm2",
        f"core            {width:8.2f} x {height:8.2f} um  {width * height / 1e6:.4f} mm2  aspect {height / width:.3f}",
        f"die             {die[2]:8.2f} x {die[3]:8.2f} um  {die_area / 1e6:.4f} mm2  (margins {margin[0]:.2f}, {margin[1]:.2f} um)",
        f"utilization     {(result['std_area_um2'] + result['macro_area_um2']) / (width * height):8.3f}",
        "columns         " + "  ".join(f"{key} {value:.1f}" for key, value in result["columns"].items()),
        "",
        "channel   y0 um    y1 um   depth  lane mm2   density after growth",
    ]
    for channel in result["channels"]:
        report.append(
            f"{channel['index']:7d} {channel['y0']:8.1f} {channel['y1']:8.1f} {channel['y1'] - channel['y0']:7.1f}"
            f" {channel['logic_um2'] / 1e6:10.4f}  {channel['density_after_growth']:.3f}"
        )
    report += ["", "region              density after growth"]
    report += [f"{name:19s} {density:.3f}" for name, density in result["region_density"].items()]
    report += ["", "unit      area mm2"] + [f"{key:9s} {value / 1e6:8.4f}" for key, value in result["units"].items()]
    (out / "floorplan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
EXPECTED_ORIENTATION = {"solve": "R0", "knot": "MX", "phase": "R90", "fifo": "R270"}
SIDES = [
    (re.compile(r"^adc_"), "west"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r"^(cfg_|scan_)"), "north"),
    (re.compile(r"^(clk|rst_n)$"), "south"),
]
CHAIN_DOMAINS = ["cfg_clk", "adc_clk"] + ["clk"] * 14
LAYERS = ["met1", "met2", "met3", "met4", "met5"]
BUFFER = re.compile(r"__((clk|buf)?buf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(clk|buf)?inv_\d+$")


def unescape(name):
    return name.replace("\\", "")


def read_lef(files):
    sizes, outputs = {}, defaultdict(set)
    for lef in files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    pending = ""
    for line in Path(path).open():
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS"):
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if not record.startswith("-"):
                continue
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                if found:
                    name, master, _, x, y, orient = found.groups()
                    design["components"][unescape(name)] = (master, int(x), int(y), orient)
            elif section == "PINS":
                name = unescape(record.split()[1])
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
                if layer and place and "SPECIAL" not in record:
                    design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
                    design.setdefault("inputs", set())
                    if direction and direction.group(1) == "INPUT":
                        design["inputs"].add(name)
            else:
                name = unescape(record.split()[1])
                terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])]
                routed = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", record))
                design["nets"][name] = (terms, routed)
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, what):
        self.lines.append(("PASS " if ok else "FAIL ") + what)
        if not ok:
            self.failures.append(what)


def check_outline(checker, plan, design, sizes):
    dbu = design.get("dbu", 1000)
    width, height = plan["core"]
    utilization = (plan["std_area_um2"] + plan["macro_area_um2"]) / (width * height)
    checker.check(abs(utilization - floorplan.START_UTILIZATION) < 0.01,
                  f"starting utilization {utilization:.3f} from the synthesized area (target {floorplan.START_UTILIZATION})")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
    checker.check(die_area <= floorplan.DIE_CAP_UM2, f"die {die_area / 1e6:.3f} mm2 within {floorplan.DIE_CAP_UM2 / 1e6:.1f} mm2")
    aspect = height / width
    checker.check(1.15 <= aspect <= 1.45, f"core aspect {aspect:.3f} (about 1.3, portrait)")

    core = [value * dbu for value in plan["core_box"]]
    cell_area = 0.0
    channel_area = defaultdict(float)
    x0, x1 = plan["lane_span"][0] + plan["core_box"][0], plan["lane_span"][1] + plan["core_box"][0]
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            continue
        w, h = sizes[master]
        cell_area += w * h
        if master.startswith("sky130_sram"):
            continue
        cx, cy = x / dbu + w / 2, y / dbu + h / 2
        if x0 <= cx <= x1:
            for channel in plan["channels"]:
                if channel["y0"] <= cy - plan["core_box"][1] <= channel["y1"]:
                    channel_area[channel["index"]] += w * h
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    checker.check(True, f"placed utilization {cell_area / core_area:.3f} (cells, taps and macros over the core)")
    for channel in plan["channels"]:
        area = (channel["y1"] - channel["y0"]) * (x1 - x0)
        density = channel_area[channel["index"]] / area
        checker.check(density < floorplan.CHANNEL_DENSITY,
                      f"channel {channel['index']} density {density:.3f} below {floorplan.CHANNEL_DENSITY}")


def check_macros(checker, plan, design, sizes):
    dbu = design.get("dbu", 1000)
    core = plan["core_box"]
    roles = {unescape(name): role for name, role in plan["roles"].items()}
    boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if not master.startswith("sky130_sram"):
            continue
        w, h = sizes[master]
        if ORIENTATION[orient] in ("R90", "R270", "MX90", "MY90"):
            w, h = h, w
        box = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
        boxes.append((name, box))
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        checker.check(edge >= floorplan.EDGE_KEEPOUT_UM - 1e-6, f"{name} {edge:.1f} um from the core edge")
        on_grid = x % 5 == 0 and y % 5 == 0
        checker.check(on_grid, f"{name} on the manufacturing grid")
        role = roles.get(name, [None])[0]
        expected = EXPECTED_ORIENTATION.get(role)
        checker.check(expected == ORIENTATION[orient], f"{name} ({role}) turned {ORIENTATION[orient]}, planned {expected}")
    checker.check(len(boxes) == 11, f"{len(boxes)} SRAM macros placed, 11 planned")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap = max(other_box[0] - box[2], box[0] - other_box[2], other_box[1] - box[3], box[1] - other_box[3])
            if gap < floorplan.MACRO_SPACING_UM - 1e-6:
                checker.check(False, f"{name} and {other} {gap:.1f} um apart")
    checker.check(True, "macro spacing checked pairwise")


def check_pins(checker, design):
    die = design["die"]
    by_side = defaultdict(list)
    for name, (layer, x, y) in design["pins"].items():
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        for pattern, wanted in SIDES:
            if pattern.search(name):
                checker.check(side == wanted, f"pin {name} on the {side} edge, planned {wanted}")
        by_side[side].append((name, x, y))
    for side, pins in by_side.items():
        buses = defaultdict(list)
        for name, x, y in pins:
            found = re.match(r"(\w+)\[(\d+)\]$", name)
            if found:
                buses[found.group(1)].append((int(found.group(2)), x if side in ("north", "south") else -y))
        for bus, bits in buses.items():
            along = [position for _, position in sorted(bits)]
            checker.check(along == sorted(along), f"{bus} in bit order along the {side} edge")
    for name in ("clk", "rst_n"):
        if name in design["pins"]:
            x = design["pins"][name][1]
            centre = (die[0] + die[2]) / 2
            checker.check(abs(x - centre) < 0.1 * (die[2] - die[0]), f"{name} at the south centre")


def check_chains(checker, design, outputs):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, (terms, _) in nets.items():
        for term in terms:
            net_of[term] = net
    driver = {}
    for net, (terms, _) in nets.items():
        for inst, pin in terms:
            if inst == "PIN" and pin in design.get("inputs", ()):
                driver[net] = ("PIN", pin)
            elif inst in components and pin in outputs.get(components[inst][0], ()):
                driver[net] = (inst, pin)
    loads = defaultdict(list)
    for net, (terms, _) in nets.items():
        for term in terms:
            if driver.get(net) != term:
                loads[net].append(term)

    clock_cache = {}

    def clock_of(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        source = "unknown"
        inst, pin = driver.get(net, (None, None))
        if inst == "PIN":
            source = pin
        elif inst and depth < 64:
            master = components[inst][0]
            follow = "CLK" if re.search(r"clkp_\d+$", master) else "A" if BUFFER.search(master) or INVERTER.search(master) else None
            if follow and (inst, follow) in net_of:
                source = clock_of(net_of[(inst, follow)], depth + 1)
        clock_cache[net] = source
        return source

    flops = {name for name, (master, *_rest) in components.items() if re.search(r"__sdf|__sedf", master)}
    plain = [name for name, (master, *_rest) in components.items() if re.search(r"__(df|edf)[a-z]+_\d", master)]
    checker.check(not plain, f"{len(plain)} flip-flops left without scan")

    def forward(net, accept):
        """The first load that accept() takes, through the buffers and inverter pairs that repair added."""
        frontier = [(net, 0)]
        for _ in range(64):
            following = []
            for current, inverted in frontier:
                for inst, pin in loads.get(current, []):
                    if not inverted and accept(inst, pin):
                        return inst, pin
                    master = components[inst][0] if inst in components else ""
                    if pin == "A" and BUFFER.search(master) and (inst, "X") in net_of:
                        following.append((net_of[(inst, "X")], inverted))
                    elif pin == "A" and INVERTER.search(master) and (inst, "Y") in net_of:
                        following.append((net_of[(inst, "Y")], 1 - inverted))
            frontier = following
        return None, None

    def next_flop(net):
        return forward(net, lambda inst, pin: pin == "SCD" and inst in flops and inst not in seen)[0]

    seen = set()
    lengths = []
    for index in range(16):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        domains = set()
        while net is not None:
            inst = next_flop(net)
            if inst is None:
                break
            if inst in seen:
                break
            seen.add(inst)
            chain.append(inst)
            domains.add(clock_of(net_of.get((inst, "CLK"))))
            net = net_of.get((inst, "Q"))
        port = f"scan_out[{index}]"
        reaches = net is not None and forward(net, lambda inst, pin: (inst, pin) == ("PIN", port))[0] == "PIN"
        checker.check(reaches and chain, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        checker.check(domains == {CHAIN_DOMAINS[index]}, f"chain {index} clocked by {sorted(domains)} only, planned {CHAIN_DOMAINS[index]}")
        if chain:
            data = net_of.get((chain[-1], "D"))
            source = driver.get(data, (None, None))[0]
            first_stage = source in flops and clock_of(net_of.get((source, "CLK"))) != CHAIN_DOMAINS[index]
            first_stage = first_stage or (source in components and "conb" in components[source][0])
            checker.check(not first_stage, f"chain {index} ends on {chain[-1]}, no synchronizer's first stage")
        if index >= 2:
            lengths.append(len(chain))
    checker.check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on the chains")

    def reaches_enable(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                return pin == "scan_en"
            if inst is None or not (BUFFER.search(components[inst][0]) or INVERTER.search(components[inst][0])):
                return False
            net = net_of.get((inst, "A"))
        return False

    enable_nets = {net_of.get((flop, "SCE")) for flop in flops}
    stray = [net for net in enable_nets if not reaches_enable(net)]
    checker.check(not stray, f"scan_en reaches the enable pin of every scan flop ({len(stray)} nets cut off)")
    if lengths:
        checker.check(max(lengths) - min(lengths) <= 2, f"core chains balanced ({min(lengths)} to {max(lengths)} flops)")


def check_layers(checker, design, config):
    text = Path(config).read_text()
    found = re.search(r"MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text)
    top = found.group(1) if found else None
    checker.check(top == "met4", f"the flow routes signals up to {top}, planned met4")
    layers_tcl = Path(config).parent / "layers.tcl"
    if layers_tcl.exists():
        for low, high in re.findall(r"-(?:signal|clock)\s+(met\d)-(met\d)", layers_tcl.read_text()):
            checker.check(LAYERS.index(high) <= LAYERS.index("met4"), f"set_routing_layers {low}-{high} stays on met4 and below")
    above = sorted(net for net, (_, routed) in design["nets"].items() if "met5" in routed)
    checker.check(not above, f"{len(above)} signal nets routed on met5")


def run(def_path, plan_path, config, lefs):
    plan = json.loads(Path(plan_path).read_text())
    sizes, outputs = read_lef(lefs)
    design = read_def(def_path)
    checker = Checker()
    check_outline(checker, plan, design, sizes)
    check_macros(checker, plan, design, sizes)
    check_pins(checker, design)
    check_chains(checker, design, outputs)
    check_layers(checker, design, config)
    return checker


def damage(def_path, out_dir):
    """Writes a copy of the DEF with the lane 0 knot buffer turned R0 and flush with the core's top edge."""
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    bad = out / "rsmp_bad.def"
    text = Path(def_path).read_text()
    text, count = re.subn(r"(-\s+g_lane\\\[0\\\]\.u_lane\.u_knot_buffer\.u_macro\s+\S+\s+\+\s+FIXED\s+\(\s*\d+\s+)\d+(\s*\)\s+)FS",
                          lambda m: m.group(1) + "2300000" + m.group(2) + "N", text)
    if count != 1:
        raise SystemExit("the knot buffer of lane 0 was not found in the DEF")
    bad.write_text(text)
    shutil.copy(Path(def_path), out / "rsmp_good.def")
    return bad


def main():
    parser = argparse.ArgumentParser(description="Holds the placed rsmp to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fault", metavar="DIR", help="also damage a copy of the DEF in DIR and show that the check fails")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    checker = run(args.def_path, args.floorplan, args.config, args.lef)
    for line in checker.lines:
        if args.verbose or line.startswith("FAIL") or "density" in line or "utilization" in line or "chain" in line:
            print(line)
    passed = len(checker.lines) - len(checker.failures)
    print(f"{passed} passed, {len(checker.failures)} failed")
    status = 1 if checker.failures else 0

    if args.fault:
        bad = damage(args.def_path, args.fault)
        caught = run(bad, args.floorplan, args.config, args.lef)
        wanted = [line for line in caught.failures if "knot_buffer" in line and "lane[0]" in line.replace("\\", "")]
        print(f"damaged copy {bad}: {len(caught.failures)} failures, {len(wanted)} on the moved knot buffer")
        for line in wanted:
            print("  caught: " + line)
        if not wanted:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

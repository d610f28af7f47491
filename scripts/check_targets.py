#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_layout  # noqa: E402

floorplan = check_layout.floorplan

# TARGETS
# Standard cells may fill the core outside the macros to three quarters of the placer's target density
# on average, which leaves the placer room to spread a crowded unit. With the macros at half the core
# that comes to about 0.70 of the whole core.
ASPECT_RANGE = (1.20, 1.35)              # die height over width
FREE_AREA_SHARE = 0.75
LOOP_LIMIT_CYCLES = 10
SKEW_LIMITS_NS = {"clk": 0.30}           # the core's register-to-register budget counts on about 0.3 ns
FILLER = re.compile(r"__(fill|decap)_\d+$|^sky130_ef_sc_hd__decap")
LOOP_FIGURE = re.compile(r"^FIGURE tracker_loop_cycles (\d+)(.*)$", re.M)


class Report:
    def __init__(self):
        self.lines = []

    def add(self, status, key, text):
        self.lines.append((status, key, text))

    def check(self, ok, key, text):
        self.add("PASS" if ok else "FAIL", key, text)

    def failures(self):
        return [(key, text) for status, key, text in self.lines if status == "FAIL"]


# LAYOUT
def read_core(def_path):
    """The core as the rows span it, in um."""
    rows = []
    dbu = 1000
    for line in Path(def_path).open():
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif line.startswith("COMPONENTS"):
            break
    if not rows:
        raise SystemExit(f"{def_path} has no rows")
    heights = sorted({y for _, y, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=2720)
    box = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + pitch)
    return [value / dbu for value in box]


def reused(plan, design, sizes):
    """Lines of the layout check that stand for a target here as well."""
    checker = check_layout.Checker()
    check_layout.check_outline(checker, plan, design, sizes)
    check_layout.check_macros(checker, plan, design, sizes)
    check_layout.check_pins(checker, design)
    return checker.lines


def check_outline(report, design, sizes, core, place_density, layout_lines):
    dbu = design.get("dbu", 1000)
    die = [value / dbu for value in design["die"]]
    die_w, die_h = die[2] - die[0], die[3] - die[1]

    for line in layout_lines:
        passed, text = line.startswith("PASS"), line[5:]
        if text.startswith("starting utilization"):
            report.check(passed, "start", text)
        elif text.startswith("die "):
            report.check(passed, "die", f"die area {text[4:]}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = fillers = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("sky130_sram"):
            macros += area
        elif FILLER.search(master):
            fillers += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    macro_share = macros / core_area
    limit = macro_share + FREE_AREA_SHARE * place_density * (1 - macro_share)
    report.check(utilization <= limit, "final",
                 f"final utilization {utilization:.3f} (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, "
                 f"fill and decap {fillers / 1e6:.3f} mm2 left out), limit {limit:.3f}: macros {macro_share:.3f} "
                 f"of the core, the rest at {FREE_AREA_SHARE} x PLACE_DENSITY {place_density}")

    aspect = die_h / die_w
    low, high = ASPECT_RANGE
    report.check(low <= aspect <= high, "aspect",
                 f"outline {die_w:.2f} x {die_h:.2f} um, aspect {aspect:.3f} (height over width, {low} to {high})")

    margins = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2], "north": die[3] - core[3]}
    low, high = floorplan.MARGIN_RANGE_UM
    outside = {side: value for side, value in margins.items() if not low - 1e-6 <= value <= high + 1e-6}
    text = ", ".join(f"{side} {value:.2f}" for side, value in margins.items())
    report.check(not outside, "margin", f"die margin {text} um ({low:.0f} to {high:.0f} um)")


def check_macros(report, layout_lines):
    spacing = [line for line in layout_lines if line[5:].endswith("from the core edge") or line[5:].endswith(" apart")]
    failed = [line[5:] for line in spacing if line.startswith("FAIL")]
    macros = sum(1 for line in spacing if line[5:].endswith("from the core edge"))
    text = (f"macro keep-outs: {macros} macros, at least {floorplan.MACRO_SPACING_UM:.0f} um apart and "
            f"{floorplan.EDGE_KEEPOUT_UM:.0f} um from the core edge")
    if failed:
        text += f"; {len(failed)} too close, first: {failed[0]}"
    report.check(macros > 0 and not failed, "keepout", text)


def check_pins(report, layout_lines):
    sides = [line for line in layout_lines if line[5:].startswith("pin ")]
    failed = [line[5:] for line in sides if line.startswith("FAIL")]
    text = f"pin sides: {len(sides)} pins (adc west, out east, cfg and scan north, clk and rst_n south)"
    if failed:
        text += f"; {len(failed)} on the wrong edge, first: {failed[0]}"
    report.check(bool(sides) and not failed, "pins", text)


# CLOCKS
def read_clocks(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 7 or line.startswith("#"):
            continue
        corner, clock = words[0], words[1]
        values = [None if word == "-" else float(word) for word in words[3:]]
        figures[(corner, clock)] = dict(zip(["least", "most", "spread", "skew"], values), sinks=int(words[2]))
    return figures


def check_clocks(report, path):
    if not path or not Path(path).exists():
        report.add("NOT MEASURED", "clocks", "clock skew and insertion delay: no clock report given")
        return
    figures = read_clocks(path)
    order = ["clk", "adc_clk", "cfg_clk"]
    clocks = sorted({clock for _, clock in figures}, key=lambda clock: (order.index(clock) if clock in order else len(order), clock))
    for clock in clocks:
        slow = figures.get(("slow", clock), {})
        fast = figures.get(("fast", clock), {})
        if slow.get("most") in (None, 0.0):
            report.add("NOT MEASURED", "clocks", f"{clock}: no clock tree in the report")
            continue
        insertion = f"{clock} insertion delay {slow['least']:.3f} to {slow['most']:.3f} ns at slow"
        if fast.get("most") is not None:
            insertion += f", {fast['least']:.3f} to {fast['most']:.3f} ns at fast"
        report.add("REPORT", "clocks", insertion + f" over {slow['sinks']} sinks; no limit in the specification")
        spread, pair = slow.get("spread"), slow.get("skew")
        limit = SKEW_LIMITS_NS.get(clock)
        text = f"{clock} skew {spread:.3f} ns at slow, the spread of latency over its clock pins"
        if pair is not None:
            text += f" (worst setup pair {pair:.3f} ns, clock gate enables included)"
        if limit is None:
            report.add("REPORT", "clocks", text + "; no limit in the specification")
        else:
            report.check(spread <= limit, "skew", text + f"; limit {limit:.2f} ns, the skew in the core's path budget")


# BENCH
def check_loop(report, logs):
    found = []
    for path in logs or []:
        if Path(path).exists():
            found += [(int(cycles), rest.strip(), path) for cycles, rest in LOOP_FIGURE.findall(Path(path).read_text())]
    if not found:
        report.add("NOT MEASURED", "loop", "tracker loop latency: no bench log prints FIGURE tracker_loop_cycles")
        return
    cycles, rest, path = max(found)
    report.check(cycles <= LOOP_LIMIT_CYCLES, "loop",
                 f"tracker loop latency {cycles} core cycles {rest} ({Path(path).name}), limit {LOOP_LIMIT_CYCLES}")


def run(def_path, plan_path, lefs, config, clock_report, bench_logs):
    plan = json.loads(Path(plan_path).read_text())
    sizes, _ = check_layout.read_lef(lefs)
    design = check_layout.read_def(def_path)
    core = read_core(def_path)
    found = re.search(r"PLACE_DENSITY\s*\??=\s*([\d.]+)", Path(config).read_text())
    if not found:
        raise SystemExit(f"no PLACE_DENSITY in {config}")
    layout_lines = reused(plan, design, sizes)

    report = Report()
    check_outline(report, design, sizes, core, float(found.group(1)), layout_lines)
    check_macros(report, layout_lines)
    check_pins(report, layout_lines)
    check_clocks(report, clock_report)
    check_loop(report, bench_logs)
    return report


# DAMAGED COPY
def damage(def_path, out_dir):
    """Writes a copy of the DEF with lane 0's solve buffer 20 um further west and out_valid on the west edge."""
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    bad = out / "rsmp_bad.def"
    text = Path(def_path).read_text()
    text, moved = re.subn(r"(-\s+g_lane\\\[0\\\]\.u_lane\.u_solve_buffer\.u_macro\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(\d+)",
                          lambda m: m.group(1) + str(int(m.group(2)) - 20000), text)
    text, pinned = re.subn(r"(-\s+out_valid\s+\+\s+NET\s+out_valid\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(\d+)",
                           lambda m: m.group(1) + "0", text)
    if moved != 1 or pinned != 1:
        raise SystemExit("the solve buffer of lane 0 or the out_valid pin was not found in the DEF")
    bad.write_text(text)
    return bad


def main():
    parser = argparse.ArgumentParser(description="Holds the rsmp layout to the targets that sign-off does not measure")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, or the placed one")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--clocks", help="report of scripts/clock_report.tcl")
    parser.add_argument("--bench-log", nargs="*", default=[], help="logs that may print FIGURE tracker_loop_cycles")
    parser.add_argument("--fault", metavar="DIR", help="also damage a copy of the DEF in DIR and show that the check fails")
    args = parser.parse_args()

    report = run(args.def_path, args.floorplan, args.lef, args.config, args.clocks, args.bench_log)
    for status, _, text in report.lines:
        print(f"{status} {text}")
    counts = {status: sum(1 for line in report.lines if line[0] == status) for status in ("PASS", "FAIL", "REPORT", "NOT MEASURED")}
    print(f"{counts['REPORT']} reported only, {counts['NOT MEASURED']} not measured")
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
    status = 1 if counts["FAIL"] else 0

    if args.fault:
        bad = damage(args.def_path, args.fault)
        before = set(report.failures())
        caught = [failure for failure in run(bad, args.floorplan, args.lef, args.config, args.clocks, args.bench_log).failures()
                  if failure not in before]
        print(f"damaged copy {bad}: {len(caught)} new failures")
        for _, text in caught:
            print("  caught: " + text)
        missed = {"keepout", "pins"} - {key for key, _ in caught}
        if missed:
            print("  missed: " + ", ".join(sorted(missed)))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

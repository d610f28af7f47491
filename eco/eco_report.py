#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells with master and place, and a digest of each net's routing."""
    cells = {}
    nets = {}
    section = None
    record = []
    for line in Path(path).open():
        stripped = line.strip()
        if section is None:
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        record.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(record)
        record = []
        if section == "COMPONENTS":
            found = COMPONENT.match(text)
            if found:
                name, master, _, x, y, orient = found.groups()
                cells[unescape(name)] = (master, int(x), int(y), orient)
        else:
            name = unescape(text.split()[1])
            routing = text.split("+ ROUTED", 1)
            wires = routing[1] if len(routing) > 1 else ""
            nets[name] = hashlib.sha1(wires.encode()).hexdigest()
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that an ECO changed, from the start and final DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch", help="summary of the functional patch")
    parser.add_argument("--layout", help="slack lines of the layout script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    counts = Counter()
    lists = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, x, y, orient) in final_cells.items():
        kind = "fill" if PHYSICAL.search(master) else "logic"
        if name not in start_cells:
            counts[("added", kind)] += 1
            lists["added"].append((master, f"{name} {master}"))
            continue
        old_master, old_x, old_y, old_orient = start_cells[name]
        if old_master != master:
            counts[("resized", kind)] += 1
            lists["resized"].append((master, f"{name} {old_master} -> {master}"))
        if (old_x, old_y, old_orient) != (x, y, orient):
            counts[("moved", kind)] += 1
            lists["moved"].append((master, f"{name} ({old_x} {old_y} {old_orient}) -> ({x} {y} {orient})"))
    for name, (master, *_) in start_cells.items():
        if name not in final_cells:
            kind = "fill" if PHYSICAL.search(master) else "logic"
            counts[("removed", kind)] += 1
            lists["removed"].append((master, f"{name} {master}"))
    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]
    rerouted = [name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name]]

    lines = [
        f"start  {args.start}",
        f"final  {args.final}",
        "",
        f"{'cells':10} {'logic':>7} {'fill and taps':>14}",
    ]
    for what in ("added", "removed", "resized", "moved"):
        lines.append(f"{what:10} {counts[(what, 'logic')]:7d} {counts[(what, 'fill')]:14d}")
    lines += [
        "",
        f"nets rerouted   {len(rerouted)}",
        f"nets added      {len(new_nets)}",
        f"nets removed    {len(gone_nets)}",
    ]
    if args.patch and Path(args.patch).exists():
        lines += ["", "functional patch"]
        lines += ["  " + line.rstrip("\n").replace("\t", ": ", 1) for line in open(args.patch)
                  if not line.startswith(("changed", "added", "left out", "chain"))]
    if args.layout and Path(args.layout).exists():
        lines += ["", "layout"]
        lines += ["  " + line.rstrip("\n") for line in open(args.layout)]
    for what in ("added", "removed", "resized", "moved"):
        if lists[what]:
            lines += ["", f"cells {what}"]
            lines += ["  " + text for master, text in sorted(lists[what], key=lambda item: item[1]) if not PHYSICAL.search(master)]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())

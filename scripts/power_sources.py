#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

STRAP = re.compile(r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
NET = re.compile(r"^\s*- (\S+) ")


def read_straps(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    net = None
    for line in section.splitlines():
        found = NET.match(line)
        if found:
            net = found.group(1)
        for width, x0, y0, x1, y1 in STRAP.findall(line):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 == y1 and int(x0) <= die[0] and int(x1) >= die[2]:
                straps.setdefault(net, []).append((int(x0) / dbu, int(x1) / dbu, int(y0) / dbu, int(width) / dbu))
    return straps


def main():
    parser = argparse.ArgumentParser(description="Feed points of the met5 straps at both die edges, for sign-off")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_file)
    if not straps.get("VDD") or not straps.get("VSS"):
        raise SystemExit("no edge-to-edge met5 straps found on VDD and VSS")
    lines = [
        "# Written by scripts/power_sources.py from the final DEF: every met5 strap is fed at both die edges.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for x0, x1, y, width in sorted(straps[net], key=lambda strap: strap[2]):
            inset = width / 2
            points.append(f'["met5", {x0 + inset:.3f}, {y:.3f}]')
            points.append(f'["met5", {x1 - inset:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [")
        lines += [f"    {point}," for point in points]
        lines.append("]")
        print(f"{net}: {len(straps[net])} straps, {len(points)} feed points")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

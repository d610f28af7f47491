#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def block_masters(lefs):
    """Masters of CLASS BLOCK in the LEF files: the macros."""
    blocks = set()
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK" and macro:
                blocks.add(macro)
    return blocks


def read_def(path, blocks):
    """Macros with their place, and the wiring of each special net as a count of its statements."""
    macros = {}
    grid = {}
    section = None
    record = []
    for line in Path(path).open():
        stripped = line.strip()
        if section is None:
            if stripped.startswith(("COMPONENTS ", "SPECIALNETS ")):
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
            if found and found.group(2) in blocks:
                name, master, status, x, y, orient = found.groups()
                macros[name] = (master, status, int(x), int(y), orient)
            continue
        # The connections come before the first '+'; they follow the cells, so only the wiring counts.
        name = text.split()[1]
        wiring = text.split(" + ", 1)[1] if " + " in text else ""
        statements = re.split(r"\s+(?:NEW|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+))\s+", " " + wiring)
        grid[name] = Counter(" ".join(item.split()).rstrip(" ;") for item in statements if item.strip(" ;"))
    return macros, grid


def compare(start, final, blocks):
    start_macros, start_grid = read_def(start, blocks)
    final_macros, final_grid = read_def(final, blocks)
    lines = []
    failures = 0
    if not start_macros:
        lines.append(f"FAIL macros: none found in {start}")
        failures += 1
    for name, place in sorted(start_macros.items()):
        if final_macros.get(name) != place:
            lines.append(f"FAIL macro {name}: {place} in the start, {final_macros.get(name, 'missing')} in the final")
            failures += 1
    for name in sorted(set(final_macros) - set(start_macros)):
        lines.append(f"FAIL macro {name}: not in the start")
        failures += 1
    if failures == 0:
        lines.append(f"PASS macros: {len(start_macros)} in the same place and orientation")
    if not start_grid:
        lines.append(f"FAIL grid: no special nets in {start}")
        failures += 1
    for name in sorted(set(start_grid) | set(final_grid)):
        before, after = start_grid.get(name, Counter()), final_grid.get(name, Counter())
        lost, gained = sum((before - after).values()), sum((after - before).values())
        if lost or gained:
            lines.append(f"FAIL grid {name}: {lost} of {sum(before.values())} wiring statements lost, {gained} new")
            failures += 1
        else:
            lines.append(f"PASS grid {name}: {sum(before.values())} wiring statements unchanged")
    return lines, failures


def damage(final, out_dir, blocks):
    """A copy of the final DEF with one macro moved by 10 um and one grid statement dropped."""
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    bad = out / "rsmp_bad.def"
    text = Path(final).read_text()
    names = sorted(re.findall(r"^\s*-\s+(\S+)\s+(" + "|".join(map(re.escape, blocks)) + r")\s", text, re.M))
    if not names:
        raise SystemExit("no macro to move in the final DEF")
    macro = names[0][0]
    pattern = re.compile(r"(^\s*-\s+" + re.escape(macro) + r"\s+\S+.*?\+\s+FIXED\s+\(\s*)(-?\d+)", re.M | re.S)
    text, moved = pattern.subn(lambda found: found.group(1) + str(int(found.group(2)) + 10000), text, count=1)
    start = text.index("\nSPECIALNETS")
    found = next((item for item in re.compile(r"\n\s+NEW [^\n]*").finditer(text, start)
                  if not item.group(0).rstrip().endswith(";")), None)
    if moved != 1 or found is None:
        raise SystemExit("the final DEF has no macro or grid statement to damage")
    text = text[:found.start()] + text[found.end():]
    bad.write_text(text)
    return bad, macro.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Macros and power grid of an ECO's final DEF against its start")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the macros")
    parser.add_argument("--fault", metavar="DIR", help="also damage a copy of the final DEF in DIR and show that the check fails")
    args = parser.parse_args()

    blocks = block_masters(args.lef)
    for path in (args.start, args.final):
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1
    lines, failures = compare(args.start, args.final, blocks)
    print("\n".join(lines))
    print(f"{len(lines) - failures} passed, {failures} failed")
    status = 1 if failures else 0

    if args.fault:
        bad, macro = damage(args.final, args.fault, blocks)
        caught, _ = compare(args.start, bad, blocks)
        moved = [line for line in caught if line.startswith("FAIL macro") and macro in line.replace("\\", "")]
        grid = [line for line in caught if line.startswith("FAIL grid")]
        print(f"damaged copy {bad}: macro {macro} moved and one grid statement dropped")
        for line in moved + grid:
            print("  caught: " + line)
        if not moved or not grid:
            print("  missed: the damaged copy passed")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

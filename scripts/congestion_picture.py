#!/usr/bin/env python3
"""Draw the global router's overflow over the macros and the die outline."""
import argparse
import re
import subprocess
import sys

MACRO_COLOUR = (90, 90, 110)
DIE_COLOUR = (235, 235, 235)
EDGE_COLOUR = (40, 40, 40)


def read_macro_sizes(lef_paths):
    """Sizes of the blocks (CLASS BLOCK) alone, so that fixed tap cells are not drawn as macros."""
    sizes = {}
    for path in lef_paths:
        name = None
        block = False
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    block = False
                if re.match(r"\s*CLASS\s+BLOCK\b", line):
                    block = True
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)), block)
    return {name: size[:2] for name, size in sizes.items() if size[2]}


def read_def(path, sizes):
    die = None
    units = 1000.0
    macros = []
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = re.match(r"\s*- \S+ (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                macros.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros


def read_overflow(path):
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", re.S)
    with open(path) as report:
        text = report.read()
    edges = [(kind, int(over), [float(value) for value in box]) for kind, over, *box in pattern.findall(text)]
    if "violation type" in text and len(edges) != text.count("violation type"):
        sys.exit(f"{path}: {text.count('violation type')} entries, {len(edges)} read")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    edges = read_overflow(args.congestion)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [[DIE_COLOUR] * args.width for _ in range(height)]

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die[0]) * scale) - grow)
        x1 = min(args.width - 1, int((box[2] - die[0]) * scale) + grow)
        y0 = max(0, int((box[1] - die[1]) * scale) - grow)
        y1 = min(height - 1, int((box[3] - die[1]) * scale) + grow)
        for row in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                pixels[height - 1 - row][column] = colour

    for box in macros:
        fill(box, MACRO_COLOUR)

    # Each overflowing gcell edge is drawn a pixel larger all round, so that single edges show.
    worst = max([over for _, over, _ in edges], default=1)
    for kind, over, box in sorted(edges, key=lambda edge: edge[1]):
        strength = 0.4 + 0.6 * over / worst
        colour = (255, int(200 * (1 - strength)), 0) if kind == "Horizontal" else (200, 0, int(255 * strength))
        fill(box, colour, grow=1)

    for column in range(args.width):
        pixels[0][column] = pixels[height - 1][column] = EDGE_COLOUR
    for row in range(height):
        pixels[row][0] = pixels[row][args.width - 1] = EDGE_COLOUR

    ppm = args.out.rsplit(".", 1)[0] + ".ppm"
    with open(ppm, "wb") as image:
        image.write(f"P6 {args.width} {height} 255\n".encode())
        image.write(bytes(value for row in pixels for pixel in row for value in pixel))
    subprocess.run(["convert", ppm, args.out], check=True)
    total = sum(over for _, over, _ in edges)
    print(f"{len(edges)} overflowing gcell edges, {total} tracks over")


if __name__ == "__main__":
    main()

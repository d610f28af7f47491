#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one cell of a unit swapped for another function.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--unit", default="g_lane[2].u_lane.u_evaluator", help="instance path of the unit")
parser.add_argument("--from-cell", default="and2", help="function of the cell to replace")
parser.add_argument("--to-cell", default="or2", help="function that replaces it")
parser.add_argument("--index", type=int, default=0, help="which matching cell, in file order")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# MATCHING CELLS
# Instance names of a flat netlist are escaped and carry the path of their unit.
prefix = re.escape("\\" + arguments.unit + ".")
pattern = re.compile(
    r"^(\s*)sky130_fd_sc_hd__" + re.escape(arguments.from_cell) + r"_(\d+)(\s+)(" + prefix + r"\S+)",
    re.M)
matches = list(pattern.finditer(text))
if len(matches) <= arguments.index:
    sys.exit(f"only {len(matches)} cells sky130_fd_sc_hd__{arguments.from_cell}_* in {arguments.unit}")

# SWAP
chosen = matches[arguments.index]
drive = chosen.group(2)
replacement = f"{chosen.group(1)}sky130_fd_sc_hd__{arguments.to_cell}_{drive}{chosen.group(3)}{chosen.group(4)}"
text = text[:chosen.start()] + replacement + text[chosen.end():]
with open(arguments.out, "w") as handle:
    handle.write(text)
print(f"{chosen.group(4)}\tsky130_fd_sc_hd__{arguments.from_cell}_{drive}\tsky130_fd_sc_hd__{arguments.to_cell}_{drive}")

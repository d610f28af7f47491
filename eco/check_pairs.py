#!/usr/bin/env python3
"""Proves each new net that the ECO patch took for a start net equal to it, by SAT on their cones.

The patch matches nets by random simulation, which can miss a condition that needs several words to
agree. Every pair is proved here with Yosys: the new net's cone in the new netlist against the start
net's cone in the start, both down to registers and ports, which carry the same names on both sides.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

import eco_patch


def name_of(text):
    return "v_" + re.sub(r"[^A-Za-z0-9_]", "_", text)


def cone(netlist, net, module):
    cells = []
    sources = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.source_key(current)
        if current not in netlist.driver:
            sources[current] = None
        elif key is not None:
            sources[current] = key
        else:
            inst = netlist.driver[current][0]
            cells.append(inst)
            stack.extend(n for p, (n, d) in netlist.pins[inst].items() if d == "INPUT" and n)
    ports = sorted(set(key.replace("/Q_N", "/Q") for key in sources.values() if key))
    lines = [f"module {module}(" + ", ".join([name_of(p) for p in ports] + ["out"]) + ");"]
    lines += [f"  input {name_of(p)};" for p in ports] + ["  output out;"]
    nets = set(sources) | set(n for inst in cells for n, _ in netlist.pins[inst].values() if n)
    lines += [f"  wire {name_of('n' + n)};" for n in sorted(nets)]
    for current, key in sorted(sources.items()):
        value = "1'b0" if key is None else ("~" if key.endswith("/Q_N") else "") + name_of(key.replace("/Q_N", "/Q"))
        lines.append(f"  assign {name_of('n' + current)} = {value};")
    for index, inst in enumerate(cells):
        pins = ", ".join(f".{p}({name_of('n' + n)})" for p, (n, d) in netlist.pins[inst].items() if n)
        lines.append(f"  {netlist.cells[inst][0]} c{index} ({pins});")
    lines += [f"  assign out = {name_of('n' + net)};", "endmodule"]
    return "\n".join(lines), ports


def wrapper(module, inner, ports, every, inverted=False):
    lines = [f"module {module}(" + ", ".join([name_of(p) for p in every] + ["out"]) + ");"]
    lines += [f"  input {name_of(p)};" for p in every] + ["  output out;", "  wire value;"]
    lines.append(f"  {inner} u (" + ", ".join([f".{name_of(p)}({name_of(p)})" for p in ports] + [".out(value)"]) + ");")
    lines += [f"  assign out = {'~' if inverted else ''}value;", "endmodule"]
    return "\n".join(lines)


def prove(old, new, pairs, liberty, work):
    """For each (new net, start net, inverted) pair, whether the two cones are proved equal."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    modules = []
    script = [f"read_liberty -ignore_miss_func {liberty}", "read_verilog cones.v", "hierarchy"]
    for index, (net, found, inverted) in enumerate(pairs):
        gold, gold_ports = cone(new, net, f"new{index}")
        gate, gate_ports = cone(old, found, f"start{index}")
        every = sorted(set(gold_ports) | set(gate_ports))
        modules += [gold, gate, wrapper(f"gold{index}", f"new{index}", gold_ports, every),
                    wrapper(f"gate{index}", f"start{index}", gate_ports, every, inverted == "1")]
    (work / "cones.v").write_text("\n".join(modules) + "\n")
    script += ["flatten"]
    for index in range(len(pairs)):
        script += [f"miter -equiv -flatten gold{index} gate{index} miter{index}",
                   f"sat -prove trigger 0 miter{index}"]
    (work / "check.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", "check.log", "check.ys"], capture_output=True, text=True, cwd=work)
    results = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)",
                         (work / "check.log").read_text() if (work / "check.log").exists() else "")
    if run.returncode != 0 or len(results) != len(pairs):
        sys.exit(f"check_pairs: yosys gave {len(results)} results for {len(pairs)} pairs (exit {run.returncode}); "
                 f"see {work / 'check.log'}")
    return ["SUCCESS" in result for result in results]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="file of the new nets whose pair is not proved, one a line")
    args = parser.parse_args()

    masters = eco_patch.read_liberty(args.liberty)
    renamed = eco_patch.register_renames(args.start, args.new)
    old = eco_patch.Netlist(args.start, masters)
    new = eco_patch.Netlist(args.new, masters, renamed)
    pairs = [line.rstrip("\n").split("\t") for line in Path(args.pairs).open() if line.strip()]
    proved = prove(old, new, pairs, args.liberty[0], args.work)
    bad = [pairs[index][0] for index, good in enumerate(proved) if not good]
    Path(args.out).write_text("".join(f"{net}\n" for net in bad))
    print(f"check_pairs: {len(pairs)} pairs, {len(pairs) - len(bad)} proved, {len(bad)} not")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Gates of the structural netlist, with the names of the start's cells where they are registers.
GATES = {
    "$_AND_": "A&B", "$_OR_": "A|B", "$_XOR_": "A^B", "$_NAND_": "!(A&B)", "$_NOR_": "!(A|B)",
    "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A&!B", "$_ORNOT_": "A|!B", "$_NOT_": "!A", "$_BUF_": "A",
    "$_MUX_": "(A&!S)|(B&S)",
}
REGISTER = re.compile(r"^\$_(DFF|DFFE|ALDFF|DFFSR|SDFF|ADFF)")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="Connectivity dump of a structural netlist, in the form of the start's")
    parser.add_argument("--json", required=True, help="netlist written by write_json after techmap")
    parser.add_argument("--names", required=True, help="dump of the synthesized netlist, for register names")
    parser.add_argument("--top", default="rsmp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = {}
    for line in Path(args.names).open():
        fields = line.split("\t")
        if fields[0] == "cell" and "$_" in fields[1]:
            registers[fields[1].split("$_")[0]] = fields[1]

    module = json.loads(Path(args.json).read_text())["modules"][args.top]
    names = {}
    for name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(escape(f"{name}[{index}]" if len(entry["bits"]) > 1 else name))

    def net(bit):
        if bit in ("0", "1"):
            return f"const{bit}"
        if bit == "x" or bit == "z":
            return "const0"
        return f"y{bit}"

    lines = ["cell\tconst0\t$_CONST0_\t0\t0\tNONE\tR0", "pin\tconst0\tY\tconst0\tOUTPUT",
             "cell\tconst1\t$_CONST1_\t0\t0\tNONE\tR0", "pin\tconst1\tY\tconst1\tOUTPUT"]
    for name, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            port = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
            direction = "INPUT" if entry["direction"] == "input" else "OUTPUT"
            if direction == "INPUT":
                lines.append(f"port\t{port}\t{net(bit)}\tINPUT")
            else:
                lines.append(f"port\t{port}\t{net(bit)}\tOUTPUT")
    unnamed = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if REGISTER.match(kind):
            bit = connections["Q"][0]
            instance = next((registers[base] for base in names.get(bit, []) if base in registers), None)
            if instance is None:
                unnamed += 1
                instance = f"{escape(name)}_unmatched"
            lines.append(f"cell\t{instance}\t{kind}\t0\t0\tNONE\tR0")
            for pin, bits in connections.items():
                direction = "OUTPUT" if pin == "Q" else "INPUT"
                lines.append(f"pin\t{instance}\t{'CLK' if pin == 'C' else pin}\t{net(bits[0])}\t{direction}")
            continue
        instance = escape(name) if not name.startswith("$") else name
        lines.append(f"cell\t{instance}\t{kind}\t0\t0\tNONE\tR0")
        for pin, bits in connections.items():
            direction = "OUTPUT" if directions.get(pin) == "output" else "INPUT"
            for index, bit in enumerate(bits):
                label = f"{pin}[{index}]" if len(bits) > 1 else pin
                lines.append(f"pin\t{instance}\t{label}\t{net(bit)}\t{direction}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"structure: {len(module['cells'])} cells, {unnamed} registers without a name of the synthesis")


if __name__ == "__main__":
    sys.exit(main())

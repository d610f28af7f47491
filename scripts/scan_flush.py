#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "rsmp_scan_tb.sv"
BENCH_TOP = "rsmp_scan_tb"
BENCH_DEPTH = 4096
CHAINS = 16
PLANNED_CLOCKS = ["cfg_clk", "adc_clk"] + ["clk"] * 14
EXTRA_CYCLES = 256              # shifted beyond the longest chain, so every chain is compared over this many bits at least
SEED = 20260
SRAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 9, "sky130_sram_1kbyte_1rw1r_32x256_8": 8}

BUFFER = re.compile(r"__((clk|buf)?buf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(clk|buf)?inv(lp)?_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "primitive", "function", "task"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (master, pins)
    return text, cells


def read_outputs(library_files):
    outputs = defaultdict(set)
    for path in library_files:
        for name, body in MODULE.findall(Path(path).read_text()):
            outputs[name].update(OUTPUT.findall(body))
    for master in SRAMS:
        outputs[master] = {"dout0", "dout1"}
    return outputs


class Netlist:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, (master, pins) in cells.items():
            if pins and master not in outputs:
                unknown.add(master)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit("no cell model for " + ", ".join(sorted(unknown)))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def passed_on(self, net, inverted):
        """The nets that the buffers and inverters on net drive."""
        for name, pin in self.loads.get(net, []):
            master = self.master(name)
            if pin == "A" and BUFFER.search(master) and self.pin(name, "X"):
                yield self.pin(name, "X"), inverted
            elif pin == "A" and INVERTER.search(master) and self.pin(name, "Y"):
                yield self.pin(name, "Y"), 1 - inverted

    def forward(self, net, accept):
        """Loads that accept() takes, reached through buffers and pairs of inverters."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        for _ in range(64):
            following = []
            for current, inverted in frontier:
                if (current, inverted) in visited:
                    continue
                visited.add((current, inverted))
                if not inverted:
                    found += [(name, pin) for name, pin in self.loads.get(current, []) if accept(name, pin)]
                following += self.passed_on(current, inverted)
            frontier = following
            if not frontier:
                break
        return found

    def port_reached(self, net):
        """The scan_out port that net drives, through buffers and pairs of inverters."""
        frontier = [(net, 0)]
        for _ in range(64):
            following = []
            for current, inverted in frontier:
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    return current + (" inverted" if inverted else "")
                following += self.passed_on(current, inverted)
            frontier = following
        return None

    def clock_of(self, net):
        for _ in range(64):
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return net
            master = self.master(name)
            if CLOCK_GATE.search(master):
                net = self.pin(name, "CLK")
            elif BUFFER.search(master) or INVERTER.search(master):
                net = self.pin(name, "A")
            else:
                return f"{name}.{pin}"
        return "unknown"


def is_scan_flop(master):
    return re.search(r"__s(df|edf)\w*_\d+$", master) is not None


# CHAINS
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.problem = None
        self.clocks = set()


def trace_chains(netlist):
    seen = set()
    chains = []
    for index in range(CHAINS):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        while True:
            following = netlist.forward(net, lambda name, pin: pin == "SCD" and is_scan_flop(netlist.master(name)))
            if not following:
                break
            if len(following) > 1:
                names = ", ".join(sorted(name for name, _ in following)[:3])
                chain.problem = f"{len(following)} scan inputs hang on one chain net after {len(chain.flops)} flops ({names})"
                break
            flop = following[0][0]
            if flop in seen:
                chain.problem = f"{flop} is reached a second time after {len(chain.flops)} flops"
                break
            seen.add(flop)
            chain.flops.append(flop)
            chain.clocks.add(netlist.clock_of(netlist.pin(flop, "CLK")))
            net = netlist.pin(flop, "Q")
            if net is None:
                chain.problem = f"{flop} has no Q connection"
                break
        if chain.problem is None:
            if not chain.flops:
                chain.problem = f"no scan flop follows scan_in[{index}]"
            else:
                port = netlist.port_reached(net)
                if port != f"scan_out[{index}]":
                    chain.problem = f"its last flop, {chain.flops[-1]}, drives {port or 'no scan output'}"
        chains.append(chain)
    flops = {name for name, (master, _) in netlist.cells.items() if is_scan_flop(master)}
    return chains, sorted(flops - seen)


# SIMULATION INPUTS
def sram_model(name, address_bits):
    top = address_bits - 1
    return f"""module {name} (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [{top}:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [{top}:0]  addr1,
  output logic [31:0] dout1
);

  // Every scan flop takes SCD in shift, so the read data is never used.
  assign dout0 = '0;
  assign dout1 = '0;

endmodule
"""


def write_inputs(text, cells, work):
    """The netlist without its pinless tap and fill cells, and the macro models."""
    work.mkdir(parents=True, exist_ok=True)
    pinless = {name for name, (_, pins) in cells.items() if not pins}
    kept = INSTANCE.sub(lambda found: "" if found.group(2).strip() in pinless else found.group(0), text)
    (work / "netlist.v").write_text(kept)
    (work / "macros.v").write_text("\n".join(sram_model(name, bits) for name, bits in SRAMS.items()))
    return [work / "macros.v", work / "netlist.v"]


def write_pattern(path, cycles):
    generator = random.Random(SEED)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    path.write_text(f"{cycles:04x}\n" + "".join(f"{word:04x}\n" for word in words))
    return words


# SIMULATION
# The flops get one time unit of delay. A flop behind a clock gate or a clock buffer sees its edge a
# delta later than its neighbour on the trunk, and with no delay at all it could take the value that
# the neighbour has only just taken.
DEFINES = "`define FUNCTIONAL\n`define UNIT_DELAY #1\n"


def simulate(template, library, sources, work):
    (work / "defines.v").write_text(DEFINES)
    files = [work / "defines.v", *library, *sources, BENCH]
    (work / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    observed = work / "observed.bin"
    if observed.exists():
        observed.unlink()
    command = template.format(list=(work / "files.f").resolve(), top=BENCH_TOP)
    log = work / "simulation.log"
    with log.open("w") as handle:
        result = subprocess.run(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not observed.exists():
        tail = [line for line in log.read_text().splitlines() if "warning" not in line.lower()][-5:]
        raise SystemExit(f"the shift bench did not finish (exit {result.returncode}), see {log}\n" + "\n".join(tail))
    return [line.strip() for line in observed.read_text().splitlines() if line.strip() and not line.startswith("//")]


# COMPARISON
def sent_bits(words, index):
    return ["1" if (word >> index) & 1 else "0" for word in words]


def seen_bits(lines, index):
    return [line[CHAINS - 1 - index].lower() if len(line) == CHAINS else "?" for line in lines]


def delays_matching(sent, seen, least_compared):
    return [delay for delay in range(len(seen) - least_compared + 1)
            if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, len(seen)))]


def judge(chains, pattern, observed):
    results = []
    for chain in chains:
        sent = sent_bits(pattern, chain.index)
        seen = seen_bits(observed, chain.index)
        length = len(chain.flops)
        wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != sent[cycle - length]]
        if chain.problem is None and not wrong:
            results.append((True, f"scan_out[{chain.index}] gives the pattern back {length} cycles late"))
            continue
        matches = delays_matching(sent, seen, EXTRA_CYCLES)
        if matches:
            found = f"scan_out[{chain.index}] gives the pattern back {matches[0]} cycles late"
        else:
            found = f"scan_out[{chain.index}] does not follow scan_in[{chain.index}] at any delay"
            if chain.problem is None:
                unknown = sum(seen[cycle] not in "01" for cycle in wrong)
                found += f" ({len(wrong)} wrong bits from cycle {wrong[0]}, {unknown} of them X or Z)"
        traced = chain.problem or f"the netlist has {length} flops on it"
        results.append((False, f"{found}, {traced}"))
    return results


def check(netlist_path, library, work, template):
    started = time.time()
    text, cells = read_netlist(netlist_path)
    netlist = Netlist(cells, read_outputs(library))
    chains, loose = trace_chains(netlist)
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    if cycles > BENCH_DEPTH:
        raise SystemExit(f"{cycles} shift cycles exceed the bench depth of {BENCH_DEPTH}")

    sources = write_inputs(text, cells, work)
    pattern = write_pattern(work / "pattern.hex", cycles)
    traced = time.time()
    observed = simulate(template, library, sources, work)
    done = time.time()
    if len(observed) != cycles:
        raise SystemExit(f"the shift bench gave {len(observed)} of {cycles} cycles")

    lines = []
    failed = []
    for chain, (ok, what) in zip(chains, judge(chains, pattern, observed)):
        clocks = ",".join(sorted(chain.clocks)) or "-"
        lines.append(f"{'PASS' if ok else 'FAIL'} chain {chain.index:2d} {clocks:8s} {len(chain.flops):4d} flops: {what}")
        if not ok:
            failed.append(chain.index)
        elif chain.clocks != {PLANNED_CLOCKS[chain.index]}:
            lines[-1] += f" (clocked by {clocks}, planned {PLANNED_CLOCKS[chain.index]})"
    if loose:
        lines.append(f"FAIL {len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
        failed.append("loose")
    flops = sum(len(chain.flops) for chain in chains)
    lines.append(f"{flops} flops shifted for {cycles} cycles; trace {traced - started:.1f} s, simulation {done - traced:.1f} s")
    return lines, failed


# DAMAGED COPY
def damage(netlist_path, library, out_dir, kind):
    """Writes a copy of the netlist with a broken chain, and returns it with the chains that must fail."""
    text, cells = read_netlist(netlist_path)
    netlist = Netlist(cells, read_outputs(library))
    chains, _ = trace_chains(netlist)
    if len(chains[5].flops) < 2 or len(chains[6].flops) < 2:
        raise SystemExit("chains 5 and 6 are too short to damage")
    first = chains[5].flops[len(chains[5].flops) // 2]
    second = chains[6].flops[len(chains[6].flops) // 2]
    if kind == "swap":
        nets = {first: netlist.pin(second, "SCD"), second: netlist.pin(first, "SCD")}
        pin, broken = "SCD", [5, 6]
    else:
        nets = {first: "1'b0"}
        pin, broken = "SCE", [5]

    def rewrite(found):
        name = found.group(2).strip()
        if name not in nets:
            return found.group(0)
        # An escaped name ends at white space.
        net = nets[name] + (" " if nets[name].startswith("\\") else "")
        return re.sub(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^()]*?)\s*\)", lambda m: m.group(1) + net + ")",
                      found.group(0), count=1)

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    bad = out / f"rsmp_{kind}.v"
    bad.write_text(INSTANCE.sub(rewrite, text))
    what = f"{pin} of {first} and {second} exchanged" if kind == "swap" else f"SCE of {first} tied low"
    return bad, broken, what


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of the rsmp netlist")
    parser.add_argument("--netlist", required=True, help="netlist after scan stitching")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models: primitives.v, then the cells")
    parser.add_argument("--work", required=True, help="folder for the bench's files")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="command with {list} for a file list and {top} for the bench; SIMULATE by default")
    parser.add_argument("--fault", metavar="DIR", help="also break chains in copies of the netlist in DIR and show that the check fails")
    args = parser.parse_args()
    if not args.simulator:
        parser.error("no simulator command: give --simulator or set SIMULATE (the make include in tools/ sets it)")

    work = Path(args.work).resolve()
    lines, failed = check(args.netlist, args.cells, work / "netlist", args.simulator)
    print("\n".join(lines))
    print(f"{CHAINS - len([index for index in failed if index != 'loose'])} passed, {len(failed)} failed")
    status = 1 if failed else 0

    if args.fault:
        for kind in ("swap", "enable"):
            bad, broken, what = damage(args.netlist, args.cells, args.fault, kind)
            lines, caught = check(bad, args.cells, work / kind, args.simulator)
            print(f"damaged copy {bad}: {what}")
            for line in lines:
                if line.startswith("FAIL"):
                    print("  caught: " + line)
            missed = [index for index in broken if index not in caught]
            if missed:
                print(f"  missed: chain {', '.join(map(str, missed))} passed although broken")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

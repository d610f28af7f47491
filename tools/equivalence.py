#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
parser.add_argument("--name", required=True, help="job name, also the folder under --work")
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--stages", required=True, help="folder of synthesize -stages")
parser.add_argument("--file-list", required=True)
parser.add_argument("--top", default="rsmp")
parser.add_argument("--parameters", nargs="*", default=[], metavar="NAME=VALUE")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--constants", nargs="*", default=[], metavar="INPUT=VALUE")
parser.add_argument("--remove-outputs", nargs="*", default=[], help="outputs that the scan chains drive")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
parser.add_argument("--rename", metavar="FILE",
                    help="instances to rename in the copy, one 'new name<TAB>name in the netlist' a line")
parser.add_argument("--expect-difference", metavar="INSTANCE",
                    help="pass only if the check fails and names this instance")
arguments = parser.parse_args()

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs beside its job file, so the folder is
# resolved and the inputs go one level down.
work = os.path.join(os.path.realpath(arguments.work), arguments.name)
inputs = os.path.join(work, "inputs")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)
libraries = [os.path.realpath(library) for library in arguments.liberty]


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


# REFERENCE
reference = [
    "gatesyn", "ref", "--top", arguments.top,
    "--findings", os.path.join(inputs, "reference.findings"),
    "--threads", str(arguments.threads),
    "-o", os.path.join(inputs, "reference.v"),
]
for parameter in arguments.parameters:
    reference += ["-G", parameter]
for library in libraries:
    reference += ["--lib", library]
for port in arguments.remove_outputs:
    reference += ["--remove-port", port]
reference += ["-f", arguments.file_list]
if run(reference, os.path.join(work, "reference.log")) != 0:
    sys.exit(f"equivalence {arguments.name}: the reference was not written, see {work}/reference.log")

# NETLIST COPY
# The scan outputs leave the port list and stay as wires. Instances without connections (taps,
# fill) have no function and no Liberty model, so they are dropped.
with open(arguments.netlist) as handle:
    text = handle.read()
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"equivalence {arguments.name}: no module {arguments.top} in {arguments.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in ports if name not in arguments.remove_outputs]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in arguments.remove_outputs:
    text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence {arguments.name}: no output {port} in {arguments.netlist}")
renamed = 0
if arguments.rename:
    with open(arguments.rename) as handle:
        for line in handle:
            if not line.strip():
                continue
            new_name, old_name = (field.replace("\\[", "[").replace("\\]", "]") for field in line.rstrip("\n").split("\t"))
            text, count = re.subn(r"(?<=\s)\\" + re.escape(old_name) + r"(?=\s)", lambda _: "\\" + new_name, text)
            if count != 1:
                sys.exit(f"equivalence {arguments.name}: {old_name} is in the netlist {count} times, not once")
            renamed += 1
text, dropped = re.subn(r"^\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
with open(os.path.join(inputs, "netlist.v"), "w") as handle:
    handle.write(text)
shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

# JOB
def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.constants))
job = f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{arguments.top}'
verilog_design2_top: '{arguments.top}'
liberty_files: {listed(libraries)}
mode: replace
golden_x: free
coarse_cells: true
clock: {listed(arguments.clocks)}
control_rule: {'off' if len(arguments.clocks) > 1 else 'on'}
hints: ['inputs/stages']
threads: {arguments.threads}
budget_wall_s: {arguments.budget}
report_json: report.json
log_file: eqcheck.log
"""
if constants:
    job += f"constants: {{{constants}}}\n"
with open(os.path.join(work, "job.yaml"), "w") as handle:
    handle.write(job)

# CHECK
start = time.monotonic()
code = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
seconds = time.monotonic() - start
with open(os.path.join(work, "eqcheck.out")) as handle:
    output = handle.read()
verdict = re.findall(r"Verdict: .*", output)
suspects = re.findall(r"diagnosis: suspect: (\S+)", output)
print(f"equivalence {arguments.name}: {arguments.netlist}, {dropped} empty instances dropped, {renamed} renamed")
print(f"equivalence {arguments.name}: exit {code} in {seconds:.0f} s: {verdict[-1] if verdict else 'no verdict'}")

# RESULT
# Only exit 0 is a proof; 2 is no answer. A damaged copy counts as caught on a difference (1), or
# on no answer whose diagnosis names the damaged instance.
if arguments.expect_difference is None:
    sys.exit(code)
damaged = arguments.expect_difference.lstrip("\\")
caught = code == 1 or (code == 2 and damaged in suspects)
print(f"equivalence {arguments.name}: damaged {damaged}, suspects {' '.join(suspects) or 'none'}: "
      f"{'caught' if caught else 'NOT caught'}")
sys.exit(0 if caught else 1)

#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = [ROOT / "tb" / name for name in ("rsmp_tb_pkg.sv", "rsmp_tb_clock.sv", "rsmp_tb_driver.sv", "rsmp_reset_tb.sv")]
BENCH_TOP = "rsmp_reset_tb"
SRAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 9, "sky130_sram_1kbyte_1rw1r_32x256_8": 8}
SKIP_DEFINE = "SKIP_RESET_OUT_FIFO"


# MACRO MODELS
# The read data is X from each rising edge until the falling edge that delivers a read, as in the
# macro's own model, so that a capture at the wrong edge or an unread word shows up as X.
def sram_model(name, address_bits):
    top = address_bits - 1
    words = 1 << address_bits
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

  logic [31:0] memory [0:{words - 1}];
  logic        selected0;
  logic        write0;
  logic [3:0]  mask0;
  logic [{top}:0]  address0;
  logic [31:0] data0;
  logic        selected1;
  logic [{top}:0]  address1;

  always @(posedge clk0) begin
    selected0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= 'x;
  end

  always @(negedge clk0) begin
    if (selected0 === 1'b1 && write0 === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane]) memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
      end
    end else if (selected0 === 1'b1) begin
      dout0 <= memory[address0];
    end
  end

  always @(posedge clk1) begin
    selected1 <= !csb1;
    address1 <= addr1;
    dout1 <= 'x;
  end

  always @(negedge clk1) begin
    if (selected1 === 1'b1) dout1 <= memory[address1];
  end

endmodule
"""


# FILES
def rtl_files(rtl_list):
    files = []
    for line in Path(rtl_list).read_text().splitlines():
        word = line.split("//")[0].strip()
        if not word or word.startswith(("#", "+", "-")):
            continue
        path = Path(word) if Path(word).is_absolute() else ROOT / word
        if not path.exists():
            path = Path(rtl_list).parent / word
        files.append(path.resolve())
    return files


def prepare(work, rtl_list, cells, case, defines):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    text = "`define FUNCTIONAL\n`define UNIT_DELAY\n" + "".join(f"`define {name}\n" for name in defines)
    (work / "defines.v").write_text(text)
    (work / "macros.v").write_text("\n".join(sram_model(name, bits) for name, bits in SRAMS.items()))
    shutil.copy(case, work / "stimulus.hex")
    files = [work / "defines.v", *[Path(path).resolve() for path in cells], work / "macros.v", *rtl_files(rtl_list), *BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    return work / "files.f"


# RUN
def run(template, work, rtl_list, cells, case, skip_reset=False):
    file_list = prepare(work, rtl_list, cells, case, [SKIP_DEFINE] if skip_reset else [])
    command = template.format(list=file_list, top=BENCH_TOP)
    started = time.time()
    log = work / "simulation.log"
    with log.open("w") as handle:
        result = subprocess.run(command, shell=True, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    lines = log.read_text().splitlines()
    report = [line for line in lines if line.startswith(("XCHECK", "FIGURE")) or re.match(r"^\d+ points taken", line)]
    passed = "XCHECK PASS" in lines and result.returncode == 0
    failing = [line.split()[2] for line in report if line.startswith("XCHECK FAIL ")]
    if not report:
        report = [f"the bench gave no report (exit {result.returncode}), see {log}"]
        report += [line for line in lines if "warning" not in line.lower()][-5:]
    return passed, failing, report, seconds


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the rsmp outputs")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "files.f"), help="RTL file list")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models, for the clock gate cell")
    parser.add_argument("--case", default=str(ROOT / "tests" / "cases" / "workload.stim"), help="stimulus played on the ADC lanes")
    parser.add_argument("--work", required=True, help="folder for the bench's files")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE"),
                        help="four-state command with {list} for a file list and {top} for the bench; SIMULATE by default")
    parser.add_argument("--skip-reset", action="store_true", help="run only with the output FIFO's reset held inactive")
    parser.add_argument("--fault", action="store_true", help="also run with the output FIFO's reset held inactive and show that the check fails")
    args = parser.parse_args()
    if not args.simulator:
        parser.error("no simulator command: give --simulator or set SIMULATE (the make include in tools/ sets it)")

    work = Path(args.work).resolve()
    name = "skip_reset" if args.skip_reset else "rtl"
    passed, _, report, seconds = run(args.simulator, work / name, args.rtl, args.cells, args.case, args.skip_reset)
    print("\n".join(report))
    print(f"{'passed' if passed else 'failed'} in {seconds:.1f} s")
    status = 0 if passed else 1

    if args.fault and not args.skip_reset:
        caught, failing, report, seconds = run(args.simulator, work / "skip_reset", args.rtl, args.cells, args.case, True)
        print(f"with the output FIFO's reset held inactive ({seconds:.1f} s):")
        for line in report:
            if line.startswith("XCHECK FAIL "):
                print("  caught: " + line)
        if caught or "out_valid" not in failing:
            print("  missed: out_valid passed although its reset was skipped")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

# ECO 7 REVISION, ECO 5 WITH THE SELECTOR'S SPARE KNOT, EMPTY INTERVALS, REALIGNMENT STEP AND LOCKED MENDED, LAID OUT ANEW
design = "build/eco7/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco7/src/tb/rsmp_tb_pkg.sv", "build/eco7/src/tb/rsmp_tb_clock.sv",
         "build/eco7/src/tb/rsmp_tb_driver.sv", "build/eco7/src/tb/rsmp_gating_pkg.sv",
         "build/eco7/src/tb/rsmp_gating_probe.sv", "build/eco7/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco7/src/tests/cases/"' }

# Every SRAM macro's write and read ports at each clock edge, on the stream-start cases, and the
# selector and status runs, whose STATUS reads a probe on the register file times.
[[extra_bench]]
top = "rsmp_sram_tb"
files = ["build/eco7/src/tb/rsmp_tb_pkg.sv", "build/eco7/src/tb/rsmp_tb_clock.sv",
         "build/eco7/src/tb/rsmp_tb_driver.sv", "build/eco7/src/tb/rsmp_tb.sv",
         "build/eco7/src/tb/rsmp_sram_pkg.sv", "build/eco7/src/tb/rsmp_sram_probe.sv",
         "build/eco7/src/tb/rsmp_status_probe.sv", "build/eco7/src/tb/rsmp_sram_tb.sv"]
defines = { CASE_DIR = '"build/eco7/src/tests/cases/"' }
plusargs = ["+test=restart", "+test=dense", "+test=block_stall", "+test=sparse", "+test=coarse", "+test=locked"]

# LAYOUT
# Laid out anew by the base's flow from the revision's RTL, so no [frozen] table and no ECO goals.
[files]
synth = "build/eco7/synth/rsmp.v"
def = "build/eco7/final/rsmp.def"
gds = "build/eco7/final/rsmp.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco7/*.lef"
built = "build/eco7/views/*.lef"

[[rebuilt]]
committed = "views/eco7/*.lib"
built = "build/eco7/views/*.lib"

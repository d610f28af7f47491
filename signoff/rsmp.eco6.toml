# ECO 6 REVISION, ECO 4 WITH THE SELECTOR'S SPARE KNOT, EMPTY INTERVALS, REALIGNMENT STEP AND LOCKED MENDED, LAID OUT ANEW
design = "build/eco6/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco6/src/tb/rsmp_tb_pkg.sv", "build/eco6/src/tb/rsmp_tb_clock.sv",
         "build/eco6/src/tb/rsmp_tb_driver.sv", "build/eco6/src/tb/rsmp_gating_pkg.sv",
         "build/eco6/src/tb/rsmp_gating_probe.sv", "build/eco6/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco6/src/tests/cases/"' }

# Every lane's knot buffer writes of the rounding case, against the model's stored terms.
[[extra_bench]]
top = "rsmp_knot_tb"
files = ["build/eco6/src/tb/rsmp_tb_pkg.sv", "build/eco6/src/tb/rsmp_tb_clock.sv",
         "build/eco6/src/tb/rsmp_tb_driver.sv", "build/eco6/src/tb/rsmp_knot_pkg.sv",
         "build/eco6/src/tb/rsmp_knot_probe.sv", "build/eco6/src/tb/rsmp_knot_tb.sv"]
defines = { CASE_DIR = '"build/eco6/src/tests/cases/"' }

# Every SRAM macro's write and read ports at each clock edge, on the stream-start cases, and the
# selector and status runs, whose STATUS reads a probe on the register file times.
[[extra_bench]]
top = "rsmp_sram_tb"
files = ["build/eco6/src/tb/rsmp_tb_pkg.sv", "build/eco6/src/tb/rsmp_tb_clock.sv",
         "build/eco6/src/tb/rsmp_tb_driver.sv", "build/eco6/src/tb/rsmp_tb.sv",
         "build/eco6/src/tb/rsmp_sram_pkg.sv", "build/eco6/src/tb/rsmp_sram_probe.sv",
         "build/eco6/src/tb/rsmp_status_probe.sv", "build/eco6/src/tb/rsmp_sram_tb.sv"]
defines = { CASE_DIR = '"build/eco6/src/tests/cases/"' }
plusargs = ["+test=restart", "+test=dense", "+test=recovery", "+test=block_stall", "+test=sparse", "+test=coarse",
            "+test=locked"]

# LAYOUT
# Laid out anew by the base's flow from the revision's RTL, so no [frozen] table and no ECO goals.
[files]
synth = "build/eco6/synth/rsmp.v"
def = "build/eco6/final/rsmp.def"
gds = "build/eco6/final/rsmp.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco6/*.lef"
built = "build/eco6/views/*.lef"

[[rebuilt]]
committed = "views/eco6/*.lib"
built = "build/eco6/views/*.lib"

# ECO 1 REVISION, STORED TERM ROUNDED HALF TO EVEN
design = "build/eco1/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco1/src/tb/rsmp_tb_pkg.sv", "build/eco1/src/tb/rsmp_tb_clock.sv",
         "build/eco1/src/tb/rsmp_tb_driver.sv", "build/eco1/src/tb/rsmp_gating_pkg.sv",
         "build/eco1/src/tb/rsmp_gating_probe.sv", "build/eco1/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco1/src/tests/cases/"' }

# Every lane's knot buffer writes of the rounding case, against the model's stored terms.
[[extra_bench]]
top = "rsmp_knot_tb"
files = ["build/eco1/src/tb/rsmp_tb_pkg.sv", "build/eco1/src/tb/rsmp_tb_clock.sv",
         "build/eco1/src/tb/rsmp_tb_driver.sv", "build/eco1/src/tb/rsmp_knot_pkg.sv",
         "build/eco1/src/tb/rsmp_knot_probe.sv", "build/eco1/src/tb/rsmp_knot_tb.sv"]
defines = { CASE_DIR = '"build/eco1/src/tests/cases/"' }

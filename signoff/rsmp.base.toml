# BASE REVISION
design = "design.json"

[files]
synth = "build/rsmp/synth/rsmp.v"
def = "build/rsmp/final/rsmp.def"
gds = "build/rsmp/final/rsmp.gds"

# BENCHES
# A white-box bench of the reset release flops and the clock gates, whose timing the ports do not show.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["tb/rsmp_tb_pkg.sv", "tb/rsmp_tb_clock.sv", "tb/rsmp_tb_driver.sv", "tb/rsmp_gating_pkg.sv",
         "tb/rsmp_gating_probe.sv", "tb/rsmp_gating_tb.sv"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/rsmp/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/rsmp/views/*.lib"

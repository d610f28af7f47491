# ECO 3 REVISION, OVERLOAD RECOVERY ON TOP OF ECO 2
design = "build/eco3/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco3/src/tb/rsmp_tb_pkg.sv", "build/eco3/src/tb/rsmp_tb_clock.sv",
         "build/eco3/src/tb/rsmp_tb_driver.sv", "build/eco3/src/tb/rsmp_gating_pkg.sv",
         "build/eco3/src/tb/rsmp_gating_probe.sv", "build/eco3/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco3/src/tests/cases/"' }

# Every lane's knot buffer writes of the rounding case, against the model's stored terms.
[[extra_bench]]
top = "rsmp_knot_tb"
files = ["build/eco3/src/tb/rsmp_tb_pkg.sv", "build/eco3/src/tb/rsmp_tb_clock.sv",
         "build/eco3/src/tb/rsmp_tb_driver.sv", "build/eco3/src/tb/rsmp_knot_pkg.sv",
         "build/eco3/src/tb/rsmp_knot_probe.sv", "build/eco3/src/tb/rsmp_knot_tb.sv"]
defines = { CASE_DIR = '"build/eco3/src/tests/cases/"' }

# LAYOUT
[files]
synth = "build/eco3/synth/rsmp.v"
def = "build/eco3/final/rsmp.def"
gds = "build/eco3/final/rsmp.gds"

# The revision starts from the routed eco2 revision and adds no flop.
[frozen]
start = "build/eco2/final/rsmp.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco3/*.lef"
built = "build/eco3/views/*.lef"

[[rebuilt]]
committed = "views/eco3/*.lib"
built = "build/eco3/views/*.lib"

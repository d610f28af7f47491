# ECO 2 REVISION, MODE-HOP BLANKING ON TOP OF ECO 1
design = "build/eco2/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco2/src/tb/rsmp_tb_pkg.sv", "build/eco2/src/tb/rsmp_tb_clock.sv",
         "build/eco2/src/tb/rsmp_tb_driver.sv", "build/eco2/src/tb/rsmp_gating_pkg.sv",
         "build/eco2/src/tb/rsmp_gating_probe.sv", "build/eco2/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco2/src/tests/cases/"' }

# Every lane's knot buffer writes of the rounding case, against the model's stored terms.
[[extra_bench]]
top = "rsmp_knot_tb"
files = ["build/eco2/src/tb/rsmp_tb_pkg.sv", "build/eco2/src/tb/rsmp_tb_clock.sv",
         "build/eco2/src/tb/rsmp_tb_driver.sv", "build/eco2/src/tb/rsmp_knot_pkg.sv",
         "build/eco2/src/tb/rsmp_knot_probe.sv", "build/eco2/src/tb/rsmp_knot_tb.sv"]
defines = { CASE_DIR = '"build/eco2/src/tests/cases/"' }

# LAYOUT
[files]
synth = "build/eco2/synth/rsmp.v"
def = "build/eco2/final/rsmp.def"
gds = "build/eco2/final/rsmp.gds"

# The revision starts from the routed eco1 revision.
[frozen]
start = "build/eco1/final/rsmp.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_block_sched.blanked_blocks[*]$_DFFE_PP0P_", "u_regs.status_mode_hop$_DFF_PP0_"]
reason = "the four block flags and the sticky status bit are the ECO's new flops, each on an existing clock leaf of its unit, so they are new sinks of the frozen tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/eco2/views/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"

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

# LAYOUT
[files]
synth = "build/eco1/synth/rsmp.v"
def = "build/eco1/final/rsmp.def"
gds = "build/eco1/final/rsmp.gds"

# The revision starts from the routed base.
[frozen]
start = "build/rsmp/final/rsmp.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["g_lane[*].u_lane.u_bwd_solver.m_term[0]$_DFF_P_", "g_lane[*].u_lane.u_bwd_solver.m_term[1]$_DFF_P_"]
reason = "the half-even decision reads m_term[1:0], whose flops the base layout had swept as unread; the ECO adds them back, each on an existing clock leaf of its lane, so they are new sinks of the frozen tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

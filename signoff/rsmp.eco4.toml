# ECO 4 REVISION, ECO 3 WITH THE PASS AT A STREAM'S START KEPT OUT OF THE NEW STREAM
design = "build/eco4/src/design.json"

# BENCHES
# The revision's own copies of the benches, which read the copy's cases through CASE_DIR.
[[extra_bench]]
top = "rsmp_gating_tb"
files = ["build/eco4/src/tb/rsmp_tb_pkg.sv", "build/eco4/src/tb/rsmp_tb_clock.sv",
         "build/eco4/src/tb/rsmp_tb_driver.sv", "build/eco4/src/tb/rsmp_gating_pkg.sv",
         "build/eco4/src/tb/rsmp_gating_probe.sv", "build/eco4/src/tb/rsmp_gating_tb.sv"]
defines = { CASE_DIR = '"build/eco4/src/tests/cases/"' }

# Every lane's knot buffer writes of the rounding case, against the model's stored terms.
[[extra_bench]]
top = "rsmp_knot_tb"
files = ["build/eco4/src/tb/rsmp_tb_pkg.sv", "build/eco4/src/tb/rsmp_tb_clock.sv",
         "build/eco4/src/tb/rsmp_tb_driver.sv", "build/eco4/src/tb/rsmp_knot_pkg.sv",
         "build/eco4/src/tb/rsmp_knot_probe.sv", "build/eco4/src/tb/rsmp_knot_tb.sv"]
defines = { CASE_DIR = '"build/eco4/src/tests/cases/"' }

# Every SRAM macro's write and read ports at each clock edge, on the stream-start cases.
[[extra_bench]]
top = "rsmp_sram_tb"
files = ["build/eco4/src/tb/rsmp_tb_pkg.sv", "build/eco4/src/tb/rsmp_tb_clock.sv",
         "build/eco4/src/tb/rsmp_tb_driver.sv", "build/eco4/src/tb/rsmp_tb.sv",
         "build/eco4/src/tb/rsmp_sram_pkg.sv", "build/eco4/src/tb/rsmp_sram_probe.sv",
         "build/eco4/src/tb/rsmp_sram_tb.sv"]
defines = { CASE_DIR = '"build/eco4/src/tests/cases/"' }
plusargs = ["+test=restart", "+test=dense", "+test=recovery"]

# LAYOUT
[files]
synth = "build/eco4/synth/rsmp.v"
def = "build/eco4/final/rsmp.def"
gds = "build/eco4/final/rsmp.gds"

[frozen]
start = "build/eco3/final/rsmp.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_block_sched.earlier_passes[*]$_DFFE_PP0P_"]
reason = "the two flops of the count of earlier passes are the ECO's new flops, on an existing clock leaf of the scheduler, so they are new sinks of the frozen tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1000

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco4/*.lef"
built = "build/eco4/views/*.lef"

[[rebuilt]]
committed = "views/eco4/*.lib"
built = "build/eco4/views/*.lib"

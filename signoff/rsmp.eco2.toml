# ECO 2 REVISION, MODE-HOP BLANKING ON TOP OF ECO 1
design = "build/eco2/src/design.json"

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

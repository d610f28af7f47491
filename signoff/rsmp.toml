include = "signoff/rsmp.limits.toml"
name = "rsmp-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/rsmp/synth/rsmp.v"
def = "build/rsmp/final/rsmp.def"
gds = "build/rsmp/final/rsmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsmp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

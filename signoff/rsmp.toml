include = ["signoff/rsmp.limits.toml", "signoff/rsmp.sources.toml"]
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

# The run-time copies give every input pin a gate area, so that antennas into the macros are judged.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rsmp/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rsmp/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell of the kit gives; these pins are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

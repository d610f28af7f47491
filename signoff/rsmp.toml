include = ["signoff/rsmp.limits.toml", "signoff/rsmp.sources.toml", "signoff/rsmp.$variant.toml"]
name = "rsmp-$variant"

[vars]
variant = "base"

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
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on address and mask pins, which no cell of the kit gives; these pins are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_cdc.write_gray", "u_regs.acknowledge", "u_regs.request"]
reason = "the ADC FIFO's Gray write pointer into the core, and the register port's request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n", "cfg_rst_n"]
reason = "reset pins, asserted asynchronously and released through a two-stage reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "reset"
from = ["u_top_reset.release_n"]
reason = "the core reset into the ADC and configuration sides, released there through their own two-stage reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_wdata", "u_regs.held_address", "u_regs.held_write"]
reason = "a register request's address, direction and data are held in the configuration domain from before the request toggle until the acknowledge returns; the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data are held in the core from before the acknowledge toggle until the next request; the configuration side takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_adc_cdc.storage"]
reason = "FIFO words, written before the Gray write pointer moves past them and read only once the synchronized pointer shows them"

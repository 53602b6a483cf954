include = "signoff/pdsch_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pdsch_rx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The run-time LEF carries gate areas on the input pins, so that the router protects the nets into the macro
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's view gives the address and mask pins a 0.04 ns slew limit that no cell meets; the constraints' 0.5 ns limit holds them"

# Clock-domain crossings of the element FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer_gray", "u_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "an entry is read only after the write pointer that covers it has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fft_n"]
modes = ["func"]
reason = "each reset port reaches only reset synchronizers"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; in the RTL scan_out is tied low and scan_in is unread"

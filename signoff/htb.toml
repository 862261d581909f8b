include = "signoff/htb.limits.toml"
design = "$build/src/design.json"

# a finished layout can be judged from a copy, with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/htb.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# the spare cells' map, for later fixes in the metal masks alone
[[rebuilt]]
committed = "flow/spare_map.tsv"
built = "$build/flow/reports/spares.tsv"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's macro, from the run-time copy of its views, simulated by the project's model, which
# reads back unknown data where port 1 reads the row that port 0 writes in the same cycle
# The copy limits slew at every input pin but the clocks to the view's default of 0.5 ns in
# place of the 0.04 ns that no cell meets, so no pin is listed under timing.macro_pin.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sram_model.sv"]

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted without a clock and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request", "u_config.access_acknowledge", "u_config.core_ready"]
reason = "four-phase request and acknowledge of a configuration access, and the core-ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_write", "u_ahb.access_address", "u_ahb.access_write_data", "u_config.access_error", "u_config.access_read_data"]
reason = "held address, data and read data of a configuration access, taken only after the synchronized request or acknowledge"

# coverage
[[coverage.exclude]]
module = "htb_shaper"
text = ["10'(deq_stage_link[3]) < 10'(NUM_LINKS)"]
reason = "the search names only links below NUM_LINKS, so the guard's other arm is reached only by the dequeue pipeline registers, which have no reset, before their first clock after power-on. At 512 links the guard always holds."

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]"]
reason = "bits 63 to 54 of the input descriptor are reserved and ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave has no burst state, so SEQ is served as NONSEQ and BUSY as IDLE, and only htrans[1] tells a transfer"

kind = "block"
kit = "sky130hd"
# twice the derivative's planned 55,000 placed cells, two thirds of the block's 82,000 at 128 links,
# since synthesis settings alone move the count by half
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.289]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift drives both clock pins at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# buffer manager links, abutting
[[timing.port]]
name = ["enq_*", "rel_*", "deq_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# pause from the MACs across the die
[[timing.port]]
name = ["pause*"]
modes = ["func"]
input_ns = [0.0, 5.2]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# figures printed by the testbench's sustained workload
[[goal]]
figure = "bench_enqueue_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_dequeue_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 7

[[goal]]
figure = "bench_output_latency_cycles"
max = 5

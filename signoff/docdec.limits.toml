# docdec: four-lane CBOR/MessagePack document decoder slice, ASAP7 cut at M7
kind = "block"
kit = "asap7"
cells = 104000                  # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0       # path-table bank at full load
macro_mw.fakeregfile_128x64 = 2.5   # lane FIFO half at full load

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs: one fab_clk period at most

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift: every clock port at 100 MHz from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# north: lane inputs, DMA next door
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# south: column output
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# west and east: fabric pass-through, neighbours a slice away
[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# east: register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# sustained workload: bytes retired by the four lanes per core cycle on items of 16 bytes or more
[[goal]]
figure = "bench_bytes_per_cycle"
min = 63.9                      # 64, less the measurement's resolution over the steady-state window

# outline fixed at RTL freeze: 52% starting utilization at 1.6:1, long side east-west
# (die 286.848 x 179.280 um); it never grows
[[goal]]
figure = "die_area_um2"
max = 51427

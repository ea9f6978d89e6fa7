include = "signoff/docdec.limits.toml"
design = "design.json"

# the flow's build folder, and the database stage that layout checks read;
# earlier stages serve while the flow is under way
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

[platform]
lef = ["$flow/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are joined at layout; functional comparison holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL leaves scan_out tied low and scan_in unread"

# shift mode: data ports are held by the tester at 40% of the 10 ns shift period, as the ring is in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# power from the sustained workload's steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only its own domain's two-flop reset synchronizer"

# level signals and Gray-coded pointers through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.u_read.u_fab_sync.d[*]_reg", "u_lane*.u_fifo.read_gray[*]_reg",
        "u_lane*.u_fifo.sideband_read_gray[*]_reg", "u_lane*.u_fifo.sideband_write_gray[*]_reg",
        "u_lane*.u_fifo.fab_request_reg", "u_lane*.u_fifo.fab_acknowledge_reg",
        "u_lane*.u_fifo.core_request_reg", "u_lane*.u_fifo.core_acknowledge_reg",
        "u_lane*.access_request_reg", "u_lane*.access_acknowledge_reg", "u_lane*.clearing_reg"]
reason = "FIFO write and read pointers and the document-end pointer are Gray-coded; flush request and acknowledge, ring access request and acknowledge and the table-clear flag are four-phase levels"

# held data, read only once a synchronized pointer or handshake shows it stable
[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.sideband_entries[*]_reg"]
reason = "document-end entries are written two fab cycles before their Gray pointer moves, and read only below the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.access_write_reg", "u_lane*.access_address[*]_reg", "u_lane*.access_write_data[*]_reg"]
reason = "the ring stop holds the access while its request is raised, and the core side takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.access_status[*]_reg", "u_lane*.access_read_data[*]_reg"]
reason = "the core side writes status and read data, which have no reset, only in an access that it takes after the ring stop has dropped the request of the previous one, also after a core reset, so they are stable whenever the ring stop takes them on its synchronized acknowledge"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins each scan chain where it passes from one clock domain to the next"

# hand-off views committed with the release
[[rebuilt]]
committed = "release/docdec.lef"
built = "$flow/views/docdec.lef"

[[rebuilt]]
committed = "release/docdec_*.lib"
built = "$flow/views/docdec_*.lib"

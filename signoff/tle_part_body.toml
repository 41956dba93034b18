[files]
synth = "build/part/synth.v"
def = "build/part/final.def"
gds = "build/part/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# key and result ports, leaving the top at least half the period
[[timing.port]]
name = ["key_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port in each mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.write_request", "u_ring.write_ack"]
reason = "four-phase write handshake, the request into clk and the acknowledge back into ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_data", "u_ring.write_level", "u_ring.write_row"]
reason = "the ring-side holding register is loaded before the write request rises and holds until the acknowledge returns, and clk uses it only in the write pulse that follows the synchronized request"

[[crossing]]
scheme = "static"
from = ["part_id"]
to = ["u_ring.ring_part_id"]
reason = "partition index strap, tied at the top and constant while either clock runs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the first two flops of its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift each reset pin still clears only the first two flops of its reset synchronizer, and test_mode holds the synchronous resets released"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the netlists are compared with scan off"

# the workload with the ring at its signed-off 10 ns, over the window of steady traffic
[power]
workload = "+test=workload +ring_period_ns=10"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

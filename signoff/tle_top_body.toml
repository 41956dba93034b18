[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.pause_request", "u_ring.resume_request", "u_ring.write_request", "u_pause.drained_acknowledge", "u_pause.resume_acknowledge", "u_root.write_acknowledge"]
reason = "four-phase pause, resume and root-write handshakes, each request into clk and each acknowledge back into ring_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_node", "u_ring.write_entry"]
reason = "the exit stage's holding register is loaded before the root-write request rises and holds until the acknowledge returns, and clk uses it only in the write that follows the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "each partition takes the raw resets into its own reset synchronizers, which the partition's own sign-off verifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin clears only the first two flops of the top's own reset synchronizer for its domain"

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

# the request and response port registers sit on the clock tree's early branch
[[timing.offset]]
name = ["u_ingress.*", "u_egress.*"]
reason = "the req_ and rsp_ port registers hang on an early branch of the clk tree with at most 0.34 ns of insertion delay at SS, so that a clock balanced to the partitions' latency does not use up the 0.47 ns egress budget over the M7 run across u_part1, and late enough that rsp_ready and the request inputs meet their registers at 0.833 ns; they stand about 60 to 80 ps ahead of the mean arrival at SS by design"

# status bits of an incoming frame
[[allow]]
what = "unread_input"
names = ["ring_in[75]", "ring_in[76]"]
reason = "the ring's entry stage writes both status bits (allowed and done) of every frame, so the status that the host sends is never read"

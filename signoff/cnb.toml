include = "signoff/cnb.limits.toml"
design = "design.json"
patience = 4

# The signed-off layout is the routed one after the hold ECO (flow variant eco). The routed
# layout before it (variant base) is judged only for its parasitics, which the ECO times with.
[vars]
layout = "eco"

[files]
synth = "build/flow/results/asap7/cnb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cnb/$layout/6_final.odb"
gds = "build/flow/results/asap7/cnb/$layout/6_final.gds"

# The ECO adds and resizes buffers and places them in free sites. Fill is removed and placed
# again around them, so placement is not held, but no logic, pin, outline or clock tree cell.
[frozen]
start = "build/flow/results/asap7/cnb/base/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]

# The test mode port is kept for the chip's test controller. The block needs no test mode
# select: it has no asynchronous reset, clock mux or reset bypass, and its reset synchronizers
# stay out of the chains, driven by the reset pins in test as in operation.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "test mode port of the interface; no logic of this block needs a test mode select"

[[mode]]
name = "func"
sdc = ["constraints/cnb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload,verilator+quiet"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the layout flow"

# Port budgets in scan shift: the functional budgets, held against the 10 ns shift clocks.
[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wgt_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
optional = true

# A coefficient path two stages deeper must fail the bench: the turnaround
# assertion fires and the updates use stale coefficients.
[[fault]]
patch = "tests/faults/coefficient_stage.patch"
fails = "bench"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset", "u_ring_reset_sync.reset"]
modes = ["func"]
reason = "each domain's internal reset is synchronized into the other domain to clear that side of both handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request_q", "u_regs.config_acknowledge_q", "u_regs.status_request_q", "u_regs.status_acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_send_q"]
to = ["u_regs.cfg_dims", "u_regs.cfg_iterations", "u_regs.cfg_residual_min", "u_regs.cfg_rq_shift"]
reason = "configuration held stable on the ring side while the request is up; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_send_q"]
to = ["u_regs.status_copy_q"]
reason = "status snapshot held stable on the core side while the request is up; the ring captures it on the synchronized request"

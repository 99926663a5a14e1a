include = "signoff/lsp_fit.limits.toml"
design = "designs/lsp_fit.json"

[files]
synth = "build/flow/lsp_fit/results/1_2_yosys.v"
odb = "build/flow/lsp_fit/results/7_eco.odb"
gds = "build/flow/lsp_fit/results/7_eco.gds"

# The setup ECO (mk/eco.mk) delays the clock of the array's pair-sum
# registers that miss setup by buffers on their own clock pins, and puts hold
# buffers ahead of their inputs; nothing else may change. On this routed
# result it delays registers of cc_pair and cs_pair. Every entry must match a
# change, so a rebuild that delays other registers needs this list again.
[frozen]
start = "build/flow/lsp_fit/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["eco_*", "u_array.cc_pair*", "u_array.cs_pair*"]
reason = "useful-skew and hold buffers of the setup ECO on the pair-sum registers"

# Partition port budgets (doc/plan.rst, Clock tree and budgets): 30% of the
# period inside each partition and 40% in the top, and 30/40/30 of the ring
# period for the ring
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "lb*"
modes = ["func"]
input_ns = [0.0, 0.659]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.659]

[[mode]]
name = "func"
sdc = ["constraints/lsp_fit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsp_fit.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lanes' SRAMs, for the top-level bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan flip-flops are swapped in after the floorplan and stitched after global
# placement; the scan ports stand in the RTL with their outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted in the layout; functional comparison holds scan_en and test_mode low"

# The reset bypass for test is in the top; partitions take test_mode only so
# that every block has the same test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is read only by the top's reset synchronizers"

# Ring node crossings (doc/interface.rst, Register ring): a four-phase
# handshake with two-flop synchronizers on request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack"]
reason = "request and acknowledge of the ring node's four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_core_rst_n"]
modes = ["func"]
reason = "each domain's registered reset reaches the other domain's half of the node through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.acc_addr", "u_ring_node.acc_op", "u_ring_node.acc_space", "u_ring_node.wdata"]
reason = "access held in the ring domain from request to acknowledge; the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rdata_hold", "u_ring_node.err_hold"]
reason = "answer held in the core domain until the request falls; the ring side reads it only after the synchronized acknowledge"

include = "signoff/lae_top.limits.toml"
design = "$build/lae_top_eco/lae_top.json"

# The top of the changed revision: the base top's routed database as it
# stands, with the changed head's views and its layout streamed in by
# make final-top-eco. Its design reads the patched sources (make
# eco-designs). A scratch build is judged with -D build=FOLDER.
[vars]
stage = "6_final"
build = "build"
head = "$build/lae_head_eco"

[files]
synth = "$build/lae_top/1_synth.v"
odb = "$build/lae_top/$stage.odb"
gds = "$build/lae_top_eco/6_final.gds"

# FROZEN
# Nothing of the top may change: the heads' views and layout are the only
# difference from the base. The changed revision's database is the base
# top's own, so the start is the base top's DEF as written from it (sign-off
# refuses a start that is the final database file itself).
[frozen]
start = "$build/lae_top/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The change order touches only the inside of the head, whose abstract stays the same."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/lae_top.func.sdc", "flow/constraints/lae_top.views.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lae_top.shift.sdc", "flow/constraints/lae_top.views.sdc"]

# PORT BUDGETS
# The functional pins keep their functional budgets at the shift clock.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In functional mode the scan pins take the budget of the ingress pins, or of
# the ring pins for chain 10, against their chain's clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and the static test pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lae_head"
lef = "$head/lae_head.lef"
gds = "$head/6_final.gds"
lib = { slow = "$head/lae_head_slow.lib", typical = "$head/lae_head_typical.lib", fast = "$head/lae_head_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own scan flip-flops and chains 8 to 10 are inserted after synthesis, and the RTL ties scan_out[10:8] low."

# CROSSINGS
# Test mode takes both resets straight from their pins, so shift has its own entry ahead of the functional ones.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test_mode bypasses both reset synchronizers, so that the tester controls reset during capture."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "Each reset passes through a two-stage synchronizer of its own domain, at assertion and at release."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req"]
reason = "Ring-to-core request, two stages in u_regs.u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "Core-to-ring acknowledge, two stages in u_ring.u_ack_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_sync.stage2"]
reason = "The core's synchronized reset, through two ring_clk stages in u_reset.u_core_reset_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_addr", "u_ring.ring_write", "u_ring.held_data"]
reason = "Address, write flag and write data stay unchanged while the request is high, and the core takes them only on an access that the synchronized request starts. The address and write-flag registers (held_addr and held_write in the RTL) take the names of the ring stop's output ports ring_addr and ring_write, which they drive, in the synthesized netlist."

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "Read data are loaded at the core edge at which the acknowledge rises, never while the core is in reset, and held until the next access, which starts only after the request has fallen; the ring side takes them only when it sees the synchronized acknowledge, before it lowers the request."

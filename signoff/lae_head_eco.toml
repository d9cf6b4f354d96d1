include = "signoff/lae_head.limits.toml"
design = "$build/lae_head_eco/lae_head.json"

# The changed revision, made from the base head's routed database by
# make final-head-eco. Its design reads the patched sources that make
# eco-rtl writes, and make eco-designs points it there. A scratch build is
# judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/eco/lae_head/1_synth.v"
odb = "$build/lae_head_eco/6_final.odb"
gds = "$build/lae_head_eco/6_final.gds"

# FROZEN
[frozen]
start = "$build/lae_head/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["decay_clear_stage*"]
reason = "The change order adds the two flag registers decay_clear_stage[0] and [1] on a leaf of the clock tree. Its gates, the flag's inverters and buffers, and the delay cells on its own hold paths (eco_*) are new cells, which placement does not count, and no cell of the base moves."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/lae_head.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lae_head.shift.sdc"]

# PORT BUDGETS
# Every port is registered next to its pin, and 45% of the period is outside.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops and the eight chains are inserted after synthesis, and the RTL ties scan_out low."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The head has no reset synchronizer to bypass. The port is kept so that the heads and the top share one test interface."

include = ["signoff/stap.limits.toml", "signoff/stap_bumps.toml"]
name = "stap_irq"
design = "build/stap_irq/src/design.json"

[files]
synth = "build/stap_irq/synth.v"
def = "build/stap_irq/final.def"
gds = "build/stap_irq/final.gds"

[[mode]]
name = "func"
sdc = ["build/stap_irq/src/constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/stap_irq/src/constraints/stap_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tests/models/fakeregfile_64x64.v"]

[[macro]]
name = "stap_cov_lane"
lef = "build/stap_cov_lane/stap_cov_lane.lef"
gds = "build/stap_cov_lane/final.gds"
lib = { slow = "build/stap_cov_lane/stap_cov_lane_slow.lib", typical = "build/stap_cov_lane/stap_cov_lane_typical.lib", fast = "build/stap_cov_lane/stap_cov_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "both resets are asserted asynchronously and released through stap_reset_sync"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one root clock gate to another"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is one 32-bit word, so the byte offset within a word is ignored as doc/interface.rst states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
workload = "+test=workload +seed=1"

[[rebuilt]]
committed = "signoff/stap_bumps.toml"
built = "build/stap/stap_bumps.toml"

# The ECO starts from the routed 1.0 top. The new flops and gate are new sinks of the clock tree,
# and irq a new pin; the other new cells change nothing that the table keeps.
[frozen]
start = "build/stap/final.def"
keep = ["placement", "clock_tree", "outline", "pin_order"]
except = ["u_regs.clockgate_irq_enable", "u_regs.irq_enable*", "u_regs.done$_DFF_P_", "u_regs.irq$_DFF_P_", "u_seq.idle_seen$_DFF_P_", "u_seq.done_first$_DFF_P_", "u_seq.done_second$_DFF_P_", "irq"]
reason = "the interrupt's cells, flops and pin are added by the ECO; the flops are new sinks of two ungated clock tree buffers"

# About 90 cells and a few repair buffers are expected.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

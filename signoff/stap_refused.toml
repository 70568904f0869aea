include = ["signoff/stap.limits.toml", "signoff/stap_bumps.toml"]
name = "stap_refused"
design = "build/stap_refused/src/design.json"

[files]
synth = "build/stap_refused/synth.v"
def = "build/stap_refused/final.def"
gds = "build/stap_refused/final.gds"

[[mode]]
name = "func"
sdc = ["build/stap_refused/src/constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/stap_refused/src/constraints/stap_shift.sdc"]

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
what = "latch"
names = ["spare_*_latch"]
reason = "the spare groups' lockup latches, for metal-only fixes; those not in use have their clock and data tied low"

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

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is one 32-bit word, so the byte offset within a word is ignored as doc/interface.rst states"

# The ECO starts from the routed 1.3 top and changes its metal alone.
[frozen]
start = "build/stap/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_r00c04_aoi22", "spare_r00c04_inv_a", "spare_r00c04_inv_b", "spare_r00c04_nand2", "spare_r00c04_or2", "spare_r01c04_and2", "spare_r01c04_aoi22", "spare_r01c04_buf_a", "spare_r01c04_flop_a", "spare_r01c04_flop_b", "spare_r01c04_gate", "spare_r01c04_inv_a", "spare_r01c04_inv_b", "spare_r01c04_latch", "spare_r01c04_nand2", "spare_r01c04_nor2", "spare_r01c04_oai22", "spare_r01c04_or2",
  "u_regs.rdata[6]$_DFFE_PP_", "u_regs.rdata[8]$_DFFE_PP_", "u_regs.irq$_DFF_P_", "u_regs.rdata[22]$_DFFE_PP_",
  "u_regs.irq_enable[3]$_DFFE_PP_"]
reason = "the refused-write flag is made in metal on the 1.3 spares: the spares in use change their pins, and the D pins of rdata[6], rdata[8] and irq and the scan inputs of the new flops' chain successors move to spare outputs"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# a write answered DECERR must set REFUSED
[[fault]]
patch = "tests/faults/refused_not_on_decerr.patch"
build = "make eco-sources"
fails = "bench"

# a write answered OKAY must never set REFUSED
[[fault]]
patch = "tests/faults/refused_on_okay.patch"
build = "make eco-sources"
fails = "bench"

# a read must never set REFUSED
[[fault]]
patch = "tests/faults/refused_read_sets.patch"
build = "make eco-sources"
fails = "bench"

# a STATUS write with wstrb[0] low must not clear REFUSED
[[fault]]
patch = "tests/faults/refused_clear_any_strobe.patch"
build = "make eco-sources"
fails = "bench"

# core_rst_n alone must keep REFUSED
[[fault]]
patch = "tests/faults/refused_core_reset.patch"
build = "make eco-sources"
fails = "bench"

# cfg_rst_n must clear REFUSED
[[fault]]
patch = "tests/faults/refused_no_reset.patch"
build = "make eco-sources"
fails = "bench"

# REFUSED with IRQ_ENABLE[6] set must raise irq
[[fault]]
patch = "tests/faults/refused_no_irq.patch"
build = "make eco-sources"
fails = "bench"

# IRQ_ENABLE[6] must be stored and read back
[[fault]]
patch = "tests/faults/enable_bit6_dropped.patch"
build = "make eco-sources"
fails = "bench"

# a read of STATUS on the edge of a refused write must return the flag from before it
[[fault]]
patch = "tests/faults/refused_read_new_value.patch"
build = "make eco-sources"
fails = "bench"

# PARAM must read 0x00000302
[[fault]]
patch = "tests/faults/param_version_2.patch"
build = "make eco-sources"
fails = "bench"

include = ["signoff/stap.limits.toml", "signoff/stap_bumps.toml"]
design = "design.json"

[files]
synth = "build/stap/synth.v"
def = "build/stap/final.def"
gds = "build/stap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_shift.sdc"]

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
reason = "the spare groups' lockup latches, for metal-only fixes; their clock and data are tied low"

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

# REFUSED WRITES
# a write answered DECERR must set REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_not_on_decerr.patch"
fails = "bench"

# a write answered OKAY must never set REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_on_okay.patch"
fails = "bench"

# a read must never set REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_read_sets.patch"
fails = "bench"

# a STATUS write with wstrb[0] low must not clear REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_clear_any_strobe.patch"
fails = "bench"

# core_rst_n alone must keep REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_core_reset.patch"
fails = "bench"

# cfg_rst_n must clear REFUSED
[[fault]]
patch = "tests/faults/rtl/refused_no_reset.patch"
fails = "bench"

# REFUSED with IRQ_ENABLE[6] set must raise irq
[[fault]]
patch = "tests/faults/rtl/refused_no_irq.patch"
fails = "bench"

# IRQ_ENABLE[6] must be stored and read back
[[fault]]
patch = "tests/faults/rtl/enable_bit6_dropped.patch"
fails = "bench"

# a read of STATUS on the edge of a refused write must return the flag from before it
[[fault]]
patch = "tests/faults/rtl/refused_read_new_value.patch"
fails = "bench"

# PARAM must read 0x00000302
[[fault]]
patch = "tests/faults/rtl/param_version_2.patch"
fails = "bench"

# INPUT READY
# no beat may be taken behind the one that fills the last free slot
[[fault]]
patch = "tests/faults/rtl/ready_port_beat_left_out.patch"
fails = "bench:run/test=frames,seed=4"

# no beat may be taken behind the last beat of a drop while no slot is free
[[fault]]
patch = "tests/faults/rtl/ready_drop_end_left_out.patch"
fails = "bench:run/test=frames,seed=4"

# a one-beat packet that fills the last free slot right behind a close must hold the next beat out
[[fault]]
patch = "tests/faults/rtl/ready_fourth_close_left_out.patch"
fails = "bench:run/test=frames,seed=4"

# a commit must be decided on the edge that takes the problem's first beat
[[fault]]
patch = "tests/faults/rtl/input_side_1_3_1.patch"
fails = "bench:run/test=config,seed=5"

# the ready must not fall on an edge that takes a beat of a packet that goes on
[[fault]]
patch = "tests/faults/rtl/ready_quiet_beat_left_out.patch"
fails = "bench:run/test=bursts,seed=9"

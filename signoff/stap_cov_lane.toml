include = "signoff/stap_cov_lane.limits.toml"
design = "designs/stap_cov_lane.json"

[files]
synth = "build/stap_cov_lane/synth.v"
def = "build/stap_cov_lane/final.def"
gds = "build/stap_cov_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stap_cov_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stap_cov_lane_shift.sdc"]

# PORT BUDGETS
# The lane's own, derived from the top in its constraints
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the lane's chain passes between clock leaves that arrive apart"

[[allow]]
what = "latch"
names = ["spare_*_latch"]
reason = "the spare groups' lockup latches, for metal-only fixes; their clock and data are tied low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement; the RTL ties scan_out low"

[power]
workload = "+test=workload +seed=1"

# LANE TESTBENCH
[[extra_bench]]
top = "stap_cov_lane_tb"
files = ["rtl/stap_pkg.sv", "rtl/stap_cov_lane.sv", "tb/stap_cov_lane_tb.sv"]
plusargs = [
  "+lane=0 +seed=1",
  "+lane=1 +seed=2",
  "+lane=0 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+lane=1 +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
]

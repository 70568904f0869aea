set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

# CELLS
# Flip-flops are held to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan. DFFHQx4, the falling-edge and latch cells have no such twin.
# DFFASRHQNx1 stays for the asynchronous assertion of the reset
# synchronizers, which are kept out of the scan chains. The xp and x1p cells
# are barred as in the platform, and of the clock gates only the one that the
# RTL instantiates is used.
set_dont_use {*xp*_ASAP7* *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their names, values and polarity, so that the netlist pairs
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# DESIGN
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_SOURCES)
set_keep_hierarchy -all -across -min_size 200
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

write_netlist $env(SYNTH_NETLIST)
write_json -flat -paths $out/netlist.json

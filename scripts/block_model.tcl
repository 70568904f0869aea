foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# Driving cells are taken out of the constraints, or the clock port's driver
# would be counted into every arc of the model.
set source [open $::env(MODEL_SDC)]
set text [read $source]
close $source
set constraints $::env(MODEL_OUT).sdc
set target [open $constraints w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
read_sdc $constraints

write_timing_model -library_name $::env(MODEL_TOP)_synth $::env(MODEL_OUT)

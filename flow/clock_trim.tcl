source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/11_eco.odb

# CLOCK TRIM
# The clock cells that scripts/clock_trim.py chose take their other threshold-voltage flavour. The
# flavours share one footprint and one set of pin shapes, so placement and wires stay as routed.
set db [ord::get_db]
set block [ord::get_db_block]
set handle [open $build_dir/trim/swaps.tsv]
set count 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] name from to
  set name [string map {\\ {}} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "TRIM: no instance $name"
  }
  set master [$inst getMaster]
  set other [$db findMaster $to]
  if {[$master getName] ne $from || $other eq "NULL"} {
    error "TRIM: $name is a [$master getName], not a $from, or $to is unknown"
  }
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    error "TRIM: $from and $to differ in size"
  }
  $inst swapMaster $other
  incr count
}
close $handle
puts "TRIM: $count clock cells took another threshold-voltage flavour"

save_stage 11_trim

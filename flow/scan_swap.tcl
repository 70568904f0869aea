source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/2_pdn.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm $scan_enable]
if {$scan_enable_port eq "NULL"} {
  error "SCAN: no port $scan_enable"
}
set scan_enable_net [$scan_enable_port getNet]

# SWAP
# Each DFFHQNxN becomes the SDFHxN of the same drive and threshold. Both give QN = !D with SE low.
# The master cannot be swapped in place because the pins differ, so a new instance takes the old name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate must pass the
# clock while scan_en is high, or the flops behind it stop during shift.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
  }
  $test_pin connect $scan_enable_net
  incr gates_joined
}
puts "SCAN: $gates_joined clock gates joined to $scan_enable"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

# Flops with an asynchronous reset have no scan twin and stay off the chains (reset synchronizers).
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend left $master
  }
}
set strays [lsearch -all -inline -not $left DFFASRHQN*]
puts "SCAN: $swapped flops swapped, [llength $left] kept without scan ([lsort -unique $left])"
if {[llength $strays] > 0} {
  error "SCAN: flops without a scan twin: [lsort -unique $strays]"
}

global_connect

save_stage 3_scan

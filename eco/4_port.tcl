source [file join [file dirname [info script]] eco.tcl]

load_stage 3_clocks
set block [ord::get_db_block]

# PIN
# irq follows the last pin of the south edge at the same pitch, on the layer of the AXI4-Lite
# pins, so that no 1.0 pin changes its neighbour.
set die_bottom [[$block getDieArea] yMin]
set south {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == $die_bottom} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] [$bterm getName]]
      }
    }
  }
}
set south [lsort -integer -index 0 $south]
set control_layers [lsort -unique [lmap pin $south {expr {[string match s_axil_* [lindex $pin 4]] ? [lindex $pin 3] : [continue]}}]]
if {[llength $control_layers] != 1} {
  error "ECO: the AXI4-Lite pins lie on {$control_layers}"
}
lassign [lindex $south end] last_x0 last_x1 last_top last_layer last_name
set pitch [expr {$last_x0 - [lindex $south end-1 0]}]
set x0 [expr {$last_x0 + $pitch}]
set x1 [expr {$x0 + $last_x1 - $last_x0}]
if {$x1 > [[$block getDieArea] xMax]} {
  error "ECO: no room for irq after $last_name"
}

set irq_net [odb::dbNet_create $block irq]
set irq_port [odb::dbBTerm_create $irq_net irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set irq_pin [odb::dbBPin_create $irq_port]
odb::dbBox_create $irq_pin [[ord::get_db_tech] findLayer $control_layers] $x0 $die_bottom $x1 $last_top
$irq_pin setPlacementStatus PLACED
puts "PORT: irq on $control_layers at x [expr {$x0 / 1000.0}] um, after $last_name"

# PORT BUFFER
# The same cell as the other outputs' buffers
set port_master [[[[[$block findBTerm s_axil_bvalid] getNet] getFirstOutput] getInst] getMaster]
add_cell output_irq [$port_master getName] [list A eco_irq Y $irq_net]

save_eco_stage 4_port

# PINS
# The clock enters at the middle of the bottom edge, where the top's root gates lie.
set middle [expr {$die_width / 2}]
set clock_entry [format "bottom:%.2f-%.2f" [expr {$middle - 1}] [expr {$middle + 1}]]
constrain_pin_sides [list $clock_entry $clock_ports {*}$pin_sides]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

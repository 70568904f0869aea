source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set base_dir $::env(BASE_DIR)

# NAMES
# The database escapes the brackets of flattened names. The ECO names its objects without
# escapes and matches the database's names the same way.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc instance_index {} {
  global instance_index
  if {![info exists instance_index]} {
    set instance_index {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set instance_index [plain [$inst getName]] $inst
    }
  }
  return $instance_index
}

proc find_instance {name} {
  set index [instance_index]
  if {![dict exists $index $name]} {
    error "ECO: no instance $name"
  }
  return [dict get $index $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# A register by its RTL name, whatever suffix synthesis gave its cell
proc register {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set found [dict keys [instance_index] "$pattern\$_*"]
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [find_instance [lindex $found 0]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [plain [$inst getName]] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: [plain [$inst getName]]/$pin is on no net"
  }
  return $net
}

# A net of the 1.3 netlist, checked against the cell that drives it, since its name alone could
# point at another function in a netlist built again
proc driven_net {name master_pattern} {
  set net [find_net $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $drivers] != 1 || ![string match $master_pattern [lindex $drivers 0]]} {
    error "ECO: net $name is driven by {$drivers}, not by one $master_pattern"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SPARE GROUPS
# Every spare is named spare_GROUP_ROLE, and an unused one has each input on its group's tie
# nets. A cell counts as used once any of its inputs is on another net.
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(r\d+c\d+)_(\w+)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  return $groups
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![regexp {^spare_\w+_(high|low)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc group_location {roles} {
  set x 0.0
  set y 0.0
  dict for {role inst} $roles {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [dict size $roles]}] [expr {$y / [dict size $roles]}]]
}

# The group nearest the centre of the given cells that still has every role free
proc nearest_group {roles near} {
  set x 0.0
  set y 0.0
  foreach inst $near {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set centre [list [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]]
  global reserved_roles
  set best {}
  dict for {group members} [spare_groups] {
    set free 1
    foreach role $roles {
      if {![dict exists $members $role] || ![spare_free [dict get $members $role]]
          || [info exists reserved_roles] && [dict exists $reserved_roles $group $role]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set reach [distance $centre [group_location $members]]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $group $reach]
    }
  }
  if {$best eq ""} {
    error "ECO: no spare group has {$roles} free"
  }
  puts [format "ECO: group %s for {%s}, %.1f um from the centre of its loads" [lindex $best 0] $roles [lindex $best 1]]
  foreach role $roles {
    dict set reserved_roles [lindex $best 0] $role 1
  }
  return [lindex $best 0]
}

# RECORD
# Each stage reads the ECO's record so far and writes it with its own lines: the spares in use,
# the existing pins moved, and every net whose pins changed.
proc read_record {stage} {
  global build_dir eco_record
  set file [open $build_dir/$stage.record]
  set eco_record [split [string trim [read $file]] \n]
  close $file
}

proc write_record {stage} {
  global build_dir eco_record
  set file [open $build_dir/$stage.record w]
  puts $file [join $eco_record \n]
  close $file
}

proc record {args} {
  global eco_record
  lappend eco_record [join $args \t]
}

proc record_lines {kind} {
  global eco_record
  set lines {}
  foreach line $eco_record {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $kind} {
      lappend lines [lrange $fields 1 end]
    }
  }
  return $lines
}

proc touched_nets {} {
  set nets {}
  foreach line [record_lines net] {
    dict set nets [lindex $line 0] 1
  }
  return [dict keys $nets]
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_record $stage
}

proc save_eco_stage {stage} {
  save_stage $stage
  write_record $stage
}

# CONNECTIONS
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  record net $name
  return $net
}

proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    record net [$old getName]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  record net [$net getName]
  return $old
}

# A spare taken into use, its pins given as pin and net pairs. Inputs leave the tie nets.
proc use_spare {group role pins} {
  set members [dict get [spare_groups] $group]
  if {![dict exists $members $role]} {
    error "ECO: group $group has no $role"
  }
  set inst [dict get $members $role]
  if {![spare_free $inst]} {
    error "ECO: [$inst getName] is in use already"
  }

  # Spares are kept from repair by dont-touch, which also stops a change of their pins.
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: [$inst getName] has no pin $pin"
    }
    move_iterm $iterm $net
  }
  $inst setDoNotTouch [expr {![string match SDF* [[$inst getMaster] getName]]}]
  record cell [$inst getName] $group $role [[$inst getMaster] getName]
  return $inst
}

# One of the listed pins of the 1.3 netlist moved to another net
proc move_pin {inst pin net} {
  set old [move_iterm [$inst findITerm $pin] $net]
  record pin [plain [$inst getName]] $pin [$old getName] [$net getName]
  puts "ECO: [plain [$inst getName]]/$pin moves from [$old getName] to [$net getName]"
}

proc output_net {inst pin name} {
  set net [new_net $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# RESET BRANCHES
# The register file's synchronous reset comes from one flop through a tree of buffers and
# inverters. The ECO taps the branch net of the wanted polarity nearest its cells: 1 where the
# net is high in reset, as the reset flop's QN is.
proc reset_branch {reset_register polarity near} {
  set root [pin_net [register $reset_register] QN]
  set tree [dict create $root 1]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $tree $output]} {
          continue
        }
        dict set tree $output [expr {[string match INV* $master] ? 1 - [dict get $tree $net] : [dict get $tree $net]}]
        lappend next $output
      }
    }
    set nets $next
  }
  set best {}
  dict for {net net_polarity} $tree {
    if {$net_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set reach [distance [location [$iterm getInst]] $near]
        if {$best eq "" || $reach < [lindex $best 1]} {
          set best [list $net $reach]
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no branch of $reset_register has polarity $polarity"
  }
  puts [format "ECO: reset branch %s (%s in reset), driver %.1f um away" [[lindex $best 0] getName] \
    [expr {$polarity ? "high" : "low"}] [lindex $best 1]]
  return [lindex $best 0]
}

# The scan input that a register's output feeds, its chain successor
proc chain_successor {inst} {
  set found {}
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [plain [$inst getName]] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc role_instance {role} {
  foreach line [record_lines role] {
    if {[lindex $line 0] eq $role} {
      return [find_instance [lindex $line 1]]
    }
  }
  error "ECO: the record names no $role"
}

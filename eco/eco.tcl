source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set eco_dir [file dirname [file normalize [info script]]]
set base_dir $::env(BASE_DIR)
source $::env(ECO_HOOKS)

# NAMES
# The database escapes the brackets and dots of flattened names. The ECO names its objects
# without escapes and matches the database's names the same way.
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

# A register by its RTL name, whatever suffix synthesis gave its cell
proc register {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set found [dict keys [instance_index] "$pattern\$_*"]
  if {[llength $found] != 1} {
    error "ECO: register $name matches [llength $found] cells"
  }
  return [find_instance [lindex $found 0]]
}

proc register_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: register $name drives no net"
  }
  return $net
}

# New nets take the name of their driver with a suffix, since a netlist reader refuses a net and a
# cell of one name.
# RESET BRANCHES
# A synchronous reset reaches its registers through a tree of buffers and inverters. The ECO taps
# the branch that feeds a named register of the same reset, not the root, which also feeds paths
# with little slack. The answer is the net and its polarity: 1 where it is high in reset, as the
# reset flop's QN is.
proc reset_branch {reset_register near_register} {
  set root [register_output $reset_register]
  set tree [dict create $root 1]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} $master]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [dict exists $tree $output]} {
          continue
        }
        set polarity [dict get $tree $net]
        dict set tree $output [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
        lappend next $output
      }
    }
    set nets $next
  }

  # Back from the register's D pin through its cone, nearest first
  set seen {}
  set nets [list [[[register $near_register] findITerm D] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $tree $net]} {
        return [list $net [dict get $tree $net]]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input getIoType] eq "INPUT" && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"
              && ![dict exists $seen $input_net]} {
            dict set seen $input_net 1
            lappend next $input_net
          }
        }
      }
    }
    set nets $next
  }
  error "ECO: no branch of $reset_register reaches $near_register"
}

# The net of a reset branch that is high in reset, with an inverter where the branch is low
proc reset_high {name reset_register near_register} {
  lassign [reset_branch $reset_register $near_register] net polarity
  puts "ECO: $name taps [$net getName] for the reset of $near_register"
  if {$polarity} {
    return $net
  }
  add_cell $name INVx1_ASAP7_75t_R [list A $net Y $name]
  return [net_named $name]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set name ${name}_net
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A new cell with its pins and their nets: a net object, or the name of a net that is made
# on first use. Every new cell is listed in the stage's cell list.
proc add_cell {name master pins} {
  global eco_cells
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO: $name exists already"
  }
  foreach {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      set net [net_named $net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend eco_cells $name
  global instance_index
  dict set instance_index [plain $name] $inst
  return $inst
}

# CELL LISTS
# Each stage reads the ECO's cells so far and writes them with its own.
proc read_cells {stage} {
  global build_dir eco_cells
  set file [open $build_dir/$stage.cells]
  set eco_cells [split [string trim [read $file]] \n]
  close $file
}

proc write_cells {stage} {
  global build_dir eco_cells
  set file [open $build_dir/$stage.cells w]
  puts $file [join $eco_cells \n]
  close $file
}

proc eco_instances {} {
  global eco_cells
  set insts {}
  foreach name $eco_cells {
    lappend insts [find_instance $name]
  }
  return $insts
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_cells $stage
}

proc save_eco_stage {stage} {
  save_stage $stage
  write_cells $stage
}

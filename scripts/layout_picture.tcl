set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS)] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# VIEW
# Cells, macros and pins only. Wiring, the power grid and the hatching of the
# placement blockages would hide the placement.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Misc/Background" color white

# HIGHLIGHTS
select -type Inst -filter "Master=fakeram_256x64" -highlight 0
select -type Inst -filter "Master=fakeregfile_64x64" -highlight 1
select -type Inst -filter "Master=stap_cov_lane" -highlight 2
select -type BTerm -filter "Signal type=SIGNAL" -highlight 3
select -type Inst -name "*u_gate_*" -highlight 4
gui::clear_selections

# LABELS
# The picture is drawn at DRAW_WIDTH and scaled down to WIDTH by make, because
# the viewer leaves out cells that would be only a pixel or so high.
set text_size [expr {10 * $::env(DRAW_WIDTH) / $::env(WIDTH)}]

proc label_instances {insts text anchor color {size 0}} {
  global dbu text_size
  if {$size == 0} {
    set size $text_size
  }
  if {$insts eq {}} {
    return
  }
  set boxes [lmap inst $insts {$inst getBBox}]
  set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}]
  set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}]
  set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}]
  set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  switch $anchor {
    "right center" {set x [expr {$x_min - 1}]}
    "bottom center" {set y [expr {$y_max + 2}]}
    "left center" {set x [expr {$x_max + 6}]}
  }
  add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

set insts [$block getInsts]
foreach inst $insts {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    stap_cov_lane {label_instances [list $inst] $name center black}
    fakeregfile_64x64 {label_instances [list $inst] matrix "right center" black}
  }
}

# The snapshot sets are told apart by the set index in the memory's name.
foreach {index text} {0 "snapshot set A" 1 "snapshot set B"} {
  set members {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"
        && [regexp "g_set\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
      lappend members $inst
    }
  }
  label_instances $members $text center black
}

set gates {}
foreach inst $insts {
  if {[string match "*u_gate_*" [$inst getName]]} {
    lappend gates $inst
  }
}

# PORTS
# Pins are far smaller than a pixel, so each is marked by a square. A pin
# belongs to the side that it is nearest to.
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    add_label -position [list $x $y] -color magenta -size [expr {$text_size / 2}] "\u25a0"
    dict lappend sides $side [list [regsub {\\?\[.*} [$bterm getName] {}] [expr {$side in {west east} ? $y : $x}]]
  }
}

# Three or more ports that share a prefix, such as s_axis_, make one group. The
# west and east captions get a line per group, the others are wrapped.
set char_width [expr {0.8 * $text_size}]
set captions {}
dict for {side members} $sides {
  set pins {}
  foreach member $members {
    dict incr pins [lindex $member 0]
  }
  set groups {}
  foreach name [dict keys $pins] {
    set prefix [regsub {[^_]*$} $name {}]
    if {$prefix eq {} || [llength [lsearch -all -glob [dict keys $pins] "${prefix}*"]] < 3} {
      set prefix $name
    } else {
      set prefix "${prefix}*"
    }
    dict incr groups $prefix [dict get $pins $name]
  }
  set items [lmap {group count} [lsort -stride 2 -index 0 $groups] {
    expr {$count > 1 ? "$group ($count)" : $group}
  }]
  if {$side in {south north}} {
    set limit [expr {int(0.8 * $::env(DRAW_WIDTH) / $char_width)}]
    set lines {}
    set line {}
    foreach item $items {
      if {$line ne {} && [string length "$line, $item"] > $limit} {
        lappend lines "$line,"
        set line $item
      } else {
        set line [expr {$line eq {} ? $item : "$line, $item"}]
      }
    }
    set items [lappend lines $line]
  }
  set positions [lmap member $members {lindex $member 1}]
  set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
  dict set captions $side [list $middle $items]
}

# The side margins are as wide as the longest west or east line.
set longest 0
foreach side {west east} {
  if {[dict exists $captions $side]} {
    foreach line [lindex [dict get $captions $side] 1] {
      set longest [expr {max($longest, [string length $line] * $char_width + 2 * $text_size)}]
    }
  }
}
set margin [expr {max(0.04 * $die_width, $longest * $die_width / ($::env(DRAW_WIDTH) - 2 * $longest))}]
set scale [expr {($die_width + 2 * $margin) / $::env(DRAW_WIDTH)}]
set line_height [expr {1.7 * $text_size * $scale}]
set gap [expr {$text_size * $scale}]
set lines_south [expr {[dict exists $captions south] ? [llength [lindex [dict get $captions south] 1]] : 0}]
set area [list [expr {-$margin}] [expr {-($lines_south + 0.5) * $line_height - $gap}] \
  [expr {$die_width + $margin}] [expr {$die_height + 2 * $line_height}]]

dict for {side caption} $captions {
  lassign $caption middle lines
  switch $side {
    west - east {set offset [expr {$middle + 0.5 * ([llength $lines] - 1) * $line_height}]}
    south {set offset [expr {-$gap}]}
    north {set offset [expr {$die_height + $gap + ([llength $lines] - 1) * $line_height}]}
  }
  foreach line $lines {
    switch $side {
      west {set position [list [expr {-$gap}] $offset]; set anchor "right center"}
      east {set position [list [expr {$die_width + $gap}] $offset]; set anchor "left center"}
      south {set position [list $middle $offset]; set anchor "top center"}
      north {set position [list $middle $offset]; set anchor "bottom center"}
    }
    add_label -position $position -anchor $anchor -color magenta -size $text_size $line
    set offset [expr {$offset - $line_height}]
  }
}

# MARKED CELLS
# The cells of an ECO, listed one a line, each marked by a small square.
set marking [expr {([info exists ::env(MARK_CELLS)] && $::env(MARK_CELLS) ne {})
  || ([info exists ::env(MARK_PATTERN)] && $::env(MARK_PATTERN) ne {})}]
if {[info exists ::env(MARK_PATTERN)] && $::env(MARK_PATTERN) ne {}} {
  set marked [lmap inst $insts {expr {[string match $::env(MARK_PATTERN) [$inst getName]] ? $inst : [continue]}}]
  if {[llength $marked] == 0} {
    error "picture: no cell matches $::env(MARK_PATTERN)"
  }
  foreach inst $marked {
    label_instances [list $inst] "\u25a0" center orange [expr {$text_size / 2}]
  }
  # The trunk runs across the die, so its caption stands above the cells rather than beside them.
  label_instances $marked "$::env(MARK_TEXT) ([llength $marked] cells)" "bottom center" orange
} elseif {[info exists ::env(MARK_CELLS)] && $::env(MARK_CELLS) ne {}} {
  set file [open $::env(MARK_CELLS)]
  set names {}
  foreach name [split [string trim [read $file]] \n] {
    dict set names $name 1
  }
  close $file
  set marked {}
  foreach inst $insts {
    if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
      lappend marked $inst
    }
  }
  if {[llength $marked] != [dict size $names]} {
    error "picture: [llength $marked] of the [dict size $names] cells in $::env(MARK_CELLS) found"
  }
  foreach inst $marked {
    label_instances [list $inst] "\u25a0" center orange [expr {$text_size / 2}]
  }
  # The caption stands to the west of the marked cells, clear of the labels above them.
  label_instances $marked "$::env(MARK_TEXT) ([llength $marked] cells)" "right center" orange
}

# The gates are too small to see at this scale, so a square is drawn around them, after the
# marked cells so that it stays on top. Where cells are marked, which gather about the gates'
# clock entry, the name stands to the east of the square (about 5 um across) rather than above it.
set gate_anchor "bottom center"
if {$marking} {
  set gate_anchor "left center"
}
label_instances $gates "\u25a1" center red [expr {2 * $text_size}]
label_instances $gates "root gates" $gate_anchor red

save_image -width $::env(DRAW_WIDTH) -area $area $::env(IMAGE)

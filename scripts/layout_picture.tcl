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
# the viewer leaves out cells that would be only a pixel or so high. Label sizes
# are in pixels of the drawn picture.
set text_size [expr {10 * $::env(DRAW_WIDTH) / $::env(WIDTH)}]
set char_width [expr {0.8 * $text_size}]
set insts [$block getInsts]

# PORTS
# A pin belongs to the side that it is nearest to.
set sides {}
set pin_positions {}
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
    lappend pin_positions [list $x $y]
    dict lappend sides $side [list [regsub {\\?\[.*} [$bterm getName] {}] [expr {$side in {west east} ? $y : $x}]]
  }
}

# Three or more ports that share a prefix, such as s_axis_, make one group. The
# west and east captions get a line per group, the others are wrapped.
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

# AREA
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

# PLACES
# Every label's box is kept in um, from the size of its text, so that a caption
# can be put where it covers no other label and no marked cell. The squares
# that mark cells and pins are kept apart from the text.
set taken {}
set squares {}

proc text_box {x y anchor size text} {
  global scale char_width text_size
  set width [expr {[string length $text] * $char_width * $size / $text_size * $scale}]
  set height [expr {1.5 * $size * $scale}]
  switch -glob $anchor {
    *left* {set x0 $x}
    *right* {set x0 [expr {$x - $width}]}
    default {set x0 [expr {$x - $width / 2}]}
  }
  switch -glob $anchor {
    bottom* {set y0 $y}
    top* {set y0 [expr {$y - $height}]}
    default {set y0 [expr {$y - $height / 2}]}
  }
  list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
}

# A caption lies inside the picture, on the die or off it but not across its
# edge, and keeps a text height clear of other labels, because the boxes are
# estimates and descenders reach below them. It only has to stay off the
# squares, which lie close together wherever cells are marked.
proc is_free {box} {
  global taken squares area gap die_width die_height
  lassign $box x0 y0 x1 y1
  lassign $area area_x0 area_y0 area_x1 area_y1
  if {$x0 < $area_x0 || $y0 < $area_y0 || $x1 > $area_x1 || $y1 > $area_y1} {
    return 0
  }
  set on_die [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_width && $y1 <= $die_height}]
  set off_die [expr {$x1 <= 0 || $y1 <= 0 || $x0 >= $die_width || $y0 >= $die_height}]
  if {!$on_die && !$off_die} {
    return 0
  }
  foreach {others clearance} [list $taken $gap $squares [expr {$gap / 4}]] {
    foreach other $others {
      lassign $other other_x0 other_y0 other_x1 other_y1
      if {$x0 - $clearance < $other_x1 && $other_x0 < $x1 + $clearance
          && $y0 - $clearance < $other_y1 && $other_y0 < $y1 + $clearance} {
        return 0
      }
    }
  }
  return 1
}

proc put_label {x y anchor color size text} {
  global taken squares
  add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
  if {$text in [list \u25a0 \u25a1]} {
    lappend squares [text_box $x $y $anchor $size $text]
  } else {
    lappend taken [text_box $x $y $anchor $size $text]
  }
}

proc instance_box {insts} {
  global dbu
  set boxes [lmap inst $insts {$inst getBBox}]
  list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu)}]
}

proc label_instances {insts text anchor color {size 0}} {
  global text_size
  if {$size == 0} {
    set size $text_size
  }
  if {$insts eq {}} {
    return
  }
  lassign [instance_box $insts] x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  if {$anchor eq "right center"} {
    set x [expr {$x_min - 1}]
  }
  put_label $x $y $anchor $color $size $text
}

# A caption goes above, beside or below its cells, where it covers no other
# label and comes nearest to one of its cells. Each side is tried at its middle
# and then a line further along at a time, at up to three text heights out, and
# of two places about as near, the one less far along wins. A caption further
# than four text heights from every one of its cells would name some other
# cells, so the picture fails instead.
proc caption_instances {insts text color} {
  global area line_height gap text_size dbu
  if {$insts eq {}} {
    error "picture: no cells for the caption $text"
  }
  lassign [instance_box $insts] x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set cells [lmap inst $insts {instance_box [list $inst]}]
  set reach [expr {4 * $gap}]
  set steps [expr {int(([lindex $area 2] - [lindex $area 0]) / $line_height)}]
  set best {}
  for {set step 0} {$step <= $steps} {incr step} {
    foreach out {1 2 3} {
      set away [expr {$out * $gap}]
      set sides [list \
        [list $x [expr {$y_max + $away}] "bottom center" 1 0] \
        [list [expr {$x_max + $away}] $y "left center" 0 1] \
        [list $x [expr {$y_min - $away}] "top center" 1 0] \
        [list [expr {$x_min - $away}] $y "right center" 0 1]]
      foreach side $sides {
        lassign $side side_x side_y anchor along_x along_y
        foreach sign {1 -1} {
          set shift [expr {$sign * $step * $line_height}]
          set position [list [expr {$side_x + $shift * $along_x}] [expr {$side_y + $shift * $along_y}]]
          set box [text_box {*}$position $anchor $text_size $text]
          if {![is_free $box]} {
            continue
          }
          lassign $box x0 y0 x1 y1
          set distance [tcl::mathfunc::min {*}[lmap cell $cells {
            lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
            expr {max(0, $x0 - $cell_x1, $cell_x0 - $x1) + max(0, $y0 - $cell_y1, $cell_y0 - $y1)}
          }]]
          if {$distance > $reach} {
            continue
          }
          if {$best eq {} || $distance < [lindex $best 0] - $gap} {
            set best [list $distance $position $anchor]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error [format "picture: no free place within %.1f um of the cells of the caption %s" $reach $text]
  }
  lassign $best distance position anchor
  puts [format "picture: caption %s placed %.1f um from its nearest cell" $text $distance]
  put_label {*}$position $anchor $color $text_size $text
}

# MACROS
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

# PIN MARKS AND CAPTIONS
# Pins are far smaller than a pixel, so each is marked by a square.
foreach position $pin_positions {
  put_label {*}$position center magenta [expr {$text_size / 2}] "\u25a0"
}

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
    put_label {*}$position $anchor magenta $text_size $line
    set offset [expr {$offset - $line_height}]
  }
}

# MARKED CELLS
# The cells whose names match a pattern, each marked by a small square. A second
# pattern marks other cells in a colour of their own.
proc matching {pattern} {
  global insts
  set marked [lmap inst $insts {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $marked] == 0} {
    error "picture: no cell matches $pattern"
  }
  return $marked
}

# A list file names its cells one per line, as an ECO's spares in use.
proc listed {path} {
  global insts
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  set index {}
  foreach inst $insts {
    dict set index [$inst getName] $inst
  }
  set marked {}
  foreach name $names {
    if {![dict exists $index $name]} {
      error "picture: no cell $name of $path"
    }
    lappend marked [dict get $index $name]
  }
  if {[llength $marked] == 0} {
    error "picture: $path names no cell"
  }
  return $marked
}

set marks {}
if {[info exists ::env(MARK_PATTERN)] && $::env(MARK_PATTERN) ne {}} {
  lappend marks [list [matching $::env(MARK_PATTERN)] $::env(MARK_TEXT) orange]
}
if {[info exists ::env(MARK_LIST)] && $::env(MARK_LIST) ne {}} {
  lappend marks [list [listed $::env(MARK_LIST)] $::env(MARK_TEXT) orange]
}
if {[info exists ::env(SECOND_MARK_PATTERN)] && $::env(SECOND_MARK_PATTERN) ne {}} {
  lappend marks [list [matching $::env(SECOND_MARK_PATTERN)] $::env(SECOND_MARK_TEXT) blue]
}

foreach mark $marks {
  lassign $mark marked text color
  foreach inst $marked {
    label_instances [list $inst] "\u25a0" center $color [expr {$text_size / 2}]
  }
}

# The gates are too small to see at this scale, so a square is drawn around
# them, after the marked cells so that it stays on top. Their name is placed
# before the captions of the marked cells, which have more cells to stand by.
set gates {}
foreach inst $insts {
  if {[string match "*u_gate_*" [$inst getName]]} {
    lappend gates $inst
  }
}
if {$gates ne {}} {
  label_instances $gates "\u25a1" center red [expr {2 * $text_size}]
  caption_instances $gates "root gates" red
}

foreach mark $marks {
  lassign $mark marked text color
  caption_instances $marked "$text ([llength $marked] cells)" $color
}

save_image -width $::env(DRAW_WIDTH) -area $area $::env(IMAGE)

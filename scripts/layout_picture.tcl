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

# VIEW
# Only the M6 and M7 straps are drawn, since the rails and the denser layers would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
save_image -width $::env(WIDTH) $::env(IMAGE)

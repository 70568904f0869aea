# CORE GRID
# M6 and M8 both run horizontally, so sparse M7 straps join them. The via cut pitches keep the
# V6, V7 and V8 arrays at the spacing that the rule deck asks for.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SNAPSHOT AND MATRIX MEMORIES
# Their supply pins are M4 lines, taken up by the core's M5 straps. Over the snapshot rows a
# denser M7 mesh carries their current from M8 down to M6.
define_pdn_grid -name snapshot_memory -macro -cells fakeram_256x64 -halo $sram_halo -voltage_domains CORE
add_pdn_stripe -grid snapshot_memory -layer M7 {*}$sram_m7_strap
add_pdn_connect -grid snapshot_memory -layers {M4 M5}
add_pdn_connect -grid snapshot_memory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid snapshot_memory -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name matrix_memory -macro -cells fakeregfile_64x64 -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid matrix_memory -layers {M4 M5}

# LANES
# Each lane's M6 supply pins are crossed by the core's M7 straps. The lane abstract leaves M6
# open for the top's signals, so the core's M6 straps are kept off the lanes by a blockage that
# lasts only while the grid is built.
define_pdn_grid -name lanes -macro -cells stap_cov_lane -halo $lane_halo -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

set m6 [[$db getTech] findLayer M6]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stap_cov_lane"} {
    set box [$inst getBBox]
    set margin [expr {round($lane_halo * $dbu)}]
    lappend keep_outs [odb::dbObstruction_create $block $m6 \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
pdngen
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

source flow/lib/open.tcl
load_design $::env(INPUT)
load_constraints $sdc_main

# OUTLINE
# Standard cells and macros together fill the core to the planned utilisation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at the planned utilisation" \
  $cell_area $macro_area $core_width $core_height]
# The level's outline is frozen, so it keeps it whatever the cells now need.
source flow/$design/outline.tcl
lassign $frozen_core core_width core_height
puts [format "OUTLINE frozen core %.3f x %.3f um, starting utilisation %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/$design/floorplan.tcl

# TAPS
# Rows stop 1.08 um short of a macro, and every row segment gets its own tap at each end.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# CLOCK SOURCES
source flow/$design/clock.tcl
place_clock_source_cells

report_design_area
write_db $::env(OUTPUT)

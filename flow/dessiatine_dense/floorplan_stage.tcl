# Floorplan stage of the area-recovery derivative. Release 1.0's stage sizes the core from the cell area
# at the planned utilisation, and so does this one, but it then places the derivative's own macros and
# pins, and takes release 1.0's clock source cells.
source flow/lib/open.tcl
load_design $::env(INPUT)
load_constraints $sdc_main

# OUTLINE
# Standard cells and macros together fill the core to the planned utilisation, at 3:2, rounded to whole
# rows and sites.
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
set core_rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$row_height * $core_rows}]
set core_sites [expr {round($core_height * $aspect / $site_width)}]
set core_width [expr {$site_width * $core_sites}]
# The outline is frozen, so the sizing above is only printed and the level's frozen core is used.
puts [format "OUTLINE at the planned utilisation: core %d sites x %d rows" $core_sites $core_rows]
source flow/dessiatine_dense/outline.tcl
lassign $frozen_core core_width core_height
set core_rows [expr {round($core_height / $row_height)}]
set core_sites [expr {round($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %d sites x %d rows, %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), starting utilisation %.1f%%" \
  $cell_area $macro_area $core_sites $core_rows $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS AND PINS
source flow/dessiatine_dense/floorplan.tcl

# TAPS
# Rows stop 2.16 um short of a macro's east and west edges, which hold every kit macro pin, and 1.08 um
# short of its north and south edges. The row cut is then the pin strip of release 1.0 in every stage,
# with the end caps outside it. Release 1.0's soft strips were hardened only in its hold stage, and on the
# first trial the cells that this moved inside the stage's incremental route stopped the hold repair with
# GRT-0183. Hard strips from the floorplan covered the end caps, which failed the placement check. The
# tap command is given the same halo, because with its default of 2 um it cuts the rows again.
cut_rows -halo_width_x 2.16 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.16 -halo_width_y 1.08

# CLOCK SOURCES
source flow/dessiatine/clock.tcl
place_clock_source_cells

report_design_area
write_db $::env(OUTPUT)

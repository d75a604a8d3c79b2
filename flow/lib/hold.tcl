# NOT BUILT
# Release 1.0's hold stage up to ec59c2b, and the one of its layout signed off before the RTL mend
# (release commit bc9ff98). No level builds it now: every level's hold stage is
# flow/lib/hold_guarded.tcl, which also guards mode_a setup at SS after each session.
# HOLD BY MODE AND CORNER
# One mode and one corner are loaded per session. With SS and FF in one
# session the generated clocks take the slow corner's latency at the fast
# one, which shows hold misses that a single-corner analysis does not, and
# each mode has its own clocks and case analysis.
source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set margin $::env(HOLD_MARGIN)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat [cell_lefs [lsort -unique [concat $place_vts R]]] [macro_lefs $macro_masters]] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner [lsort -unique [concat $place_vts R]]] [macro_libs $macro_masters]] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  source flow/lib/shift_view.tcl
}
read_sdc $::env(SDC_DIR)/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_R
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tag ${mode}_$corner

# PIN STRIPS
# The soft blockages in front of macro pins steer only global placement, and
# the legaliser then packed hold buffers for the capture macros' inputs right
# against their pins, where the router found no path (DRT-0255). The 2.16 um
# strips become hard in the first session, and the legaliser clears them
# before the repair. The wider channels stay soft, because hardening them as
# well left the repaired design congested.
global_route -start_incremental
if {$::env(HOLD_FIRST)} {
  set strip_width [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box getDX] <= $strip_width} {
      odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement
}

# REPAIR
# The setup slack of this mode only is visible here, so the margin is small
# and buffers stay off paths that have little hold slack to give.
estimate_parasitics -global_routing
puts "HOLD $tag before"
report_worst_slack -min
report_tns -min
report_worst_slack -max
repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -max_utilization 80
detailed_placement

# An incremental route after a large repair can stop with congestion
# (GRT-0116) that a full route clears, so that is the fallback.
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/congestion_hold_$tag.rpt} message]} {
  puts "HOLD $tag: incremental route failed ($message), routing every net again"
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_hold_$tag.rpt
}

estimate_parasitics -global_routing
puts "HOLD $tag after"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT)

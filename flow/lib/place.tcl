source flow/lib/open.tcl
load_design $::env(INPUT)

# SCAN CHAINS
# The chains go in before the constraints are read, because the scan port bounds apply only to stitched ports.
source flow/scan/stitch.tcl

load_constraints $sdc_main
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# buffer_ports skips inputs held by case analysis, so scan_en and test_mode
# get a buffer by their pins here. The repair leaves a net that a case
# analysis holds constant alone, so the two ports are released while it
# builds their trees (scan_en has about 8,000 loads).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
  set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port -location [list $x $y] -buffer_name ${port}_port_buffer
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
# The legaliser treats a density-capped blockage as a hard one and would
# empty the capture channel, so such blockages only steer global placement.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement -max_displacement {60 60}
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80
detailed_placement -max_displacement {60 60}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

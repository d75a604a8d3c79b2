# ROUTE AFTER THE HOLD SESSIONS
# The hold guard of flow/lib/hold_guarded.tcl removes buffers inside an
# incremental route. On release 1.0's layout it removed 83 of them, and the
# incremental route left net11023 with guides from its load to the place of
# the removed buffer but none from its driver, input11023, so the detailed
# route stopped with DRT-0218. Every net is routed again here, with the layer
# adjustment of the global route stage, and mode_a timing at SS is reported on
# the new routes. The routed setup and hold stages repair what moves.
source flow/lib/open.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints $sdc_main
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

estimate_parasitics -global_routing
puts "HOLD ROUTE mode_a at SS before, on the sessions' routes"
report_worst_slack -max
report_worst_slack -min

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_hold_route.rpt

estimate_parasitics -global_routing
puts "HOLD ROUTE mode_a at SS after, every net routed again"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
  > $report_dir/hold_route.setup.rpt
write_db $::env(OUTPUT)

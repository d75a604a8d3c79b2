source flow/lib/open.tcl
load_design $::env(INPUT)
set ::clock_tree_built 1
load_constraints $sdc_main
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Setup and hold are repaired at SS only. With SS and FF loaded together, the
# generated clocks take the slow corner's latency at the fast one, and the
# repair chased about 5,000 hold misses (230 ps at irq) that no single-corner
# analysis shows.
# The global route estimate met setup at +0.01 ps on the last layout and the
# extracted SS wires missed it by 9.6 ps on the same tap registers, so setup
# is repaired here with 12 ps to spare.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 12 -repair_tns 100 -max_utilization 80 -skip_last_gasp
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -max_utilization 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUTPUT)

source flow/lib/open.tcl
load_design $::env(INPUT)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database has no global routes"
}

# DETAILED ROUTE
# The routing layers (M2 to M7, with M1 for pin access) come from set_routing_layers above.
set route_args [list -output_drc $report_dir/detail_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# The kit has no antenna rules, and check_antennas on the routed design spent
# over 15 minutes on one thread without a result, so it is not run here.
write_db $::env(OUTPUT)

source flow/lib/open.tcl
load_design $::env(INPUT)
load_constraints $sdc_main
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
detailed_placement -max_displacement {1000 200}
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80
detailed_placement -max_displacement {1000 200}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

source flow/lib/open.tcl
load_design $::env(INPUT)
load_constraints $sdc_main

# SCAN FLOPS
source flow/scan/swap.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
# Timing weights only: buffers from the virtual repair are not kept, because
# repair_design after placement buffers the real wires. CI's placement leaves
# the weights out to save time, since its checks judge the floorplan, scan and
# constraints rather than slack.
set timing_args {-timing_driven -keep_resize_below_overflow 0}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
  set timing_args {}
}
global_placement {*}$timing_args -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def

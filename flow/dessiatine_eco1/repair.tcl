source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/dessiatine_eco1/eco_lib.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
set tag eco1_${repair}_${mode}_$corner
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
define_process_corner -ext_model_index 0 X

# RELEASE 1.0 OBJECTS
# Cells and nets of the ECO's start database stay untouched. The ECO's own
# registers are found by their names in the patched synthesis.
start_objects $::env(START_DB)
set new_registers {}
foreach name [netlist_registers $::env(SYNTH)] {
  if {![dict exists $::start_insts [db_name $name]] && [$block findInst [db_name $name]] ne "NULL"} {
    lappend new_registers [find_inst $name]
  }
}
puts "ECO1 $tag: [llength $new_registers] new registers"

snapshot_layout
global_route -start_incremental
extract ${tag}_before
puts "ECO1 $tag before"
report_new_paths $new_registers

if {$repair ne "report"} {
  protect_start_objects $new_registers
  if {$repair eq "hold"} {
    repair_timing -hold -hold_margin $::env(ECO_MARGIN) -max_utilization 80
  } else {
    repair_timing -setup -setup_margin $::env(ECO_MARGIN) -max_utilization 80 -skip_last_gasp
  }
  unprotect_start
  foreach name [dict keys $::inst_before] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name [dict keys $::inst_before] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_cells $::start_insts
  route_changes $::env(ECO_LOG) $tag
  extract ${tag}_after
  puts "ECO1 $tag after"
  report_new_paths $new_registers
  lassign [new_objects] insts nets
  puts "ECO1 $tag: [llength $insts] cells added, $::rerouted nets routed again"
  write_db $::env(OUTPUT)
}

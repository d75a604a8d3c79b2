source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/dessiatine_eco1/eco_lib.tcl
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat [cell_lefs [lsort -unique [concat $place_vts R]]] [macro_lefs $macro_masters]] {
  read_lef $lef
}
foreach lib [concat [cell_libs SS [lsort -unique [concat $place_vts R]]] [macro_libs $macro_masters]] {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/mode_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_R
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

snapshot_layout
global_route -start_incremental

# NEW REGISTERS
# Names are those of the patched synthesis, so that the equivalence and RTL
# checks pair them. Each takes its clock leaf and scan enable from a release
# 1.0 register of the same unit beside it.
set synth_registers [netlist_registers $::env(SYNTH)]
set registers {
  u_datapath.u_out_stage.clip1_event$_SDFF_PP0_ u_datapath.u_out_stage.out_valid$_SDFF_PP0_
  u_datapath.u_out_stage.clip2_event$_SDFF_PP0_ u_datapath.u_out_stage.out_valid$_SDFF_PP0_
  u_reg_bank.sticky[9]$_SDFF_PP0_               u_reg_bank.sticky[8]$_SDFF_PP0_
  u_reg_bank.sticky[10]$_SDFF_PP0_              u_reg_bank.sticky[8]$_SDFF_PP0_
  u_reg_bank.irq_enable[9]$_SDFFE_PP0P_         u_reg_bank.irq_enable[8]$_SDFFE_PP0P_
  u_reg_bank.irq_enable[10]$_SDFFE_PP0P_        u_reg_bank.irq_enable[8]$_SDFFE_PP0P_
}
set new_registers {}
foreach {name anchor} $registers {
  if {[lsearch -exact $synth_registers $name] < 0} {
    error "$name is not a register of the patched synthesis"
  }
  set anchor_inst [find_inst $anchor]
  set inst [odb::dbInst_create $block [$anchor_inst getMaster] [db_name $name]]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$anchor_inst findITerm $pin] getNet]
  }
  [$inst findITerm QN] connect [odb::dbNet_create $block eco1_qn[llength $new_registers]]
  place_at $inst $anchor_inst
  lappend new_registers $inst
}
set missing {}
foreach name $synth_registers {
  if {[$block findInst [db_name $name]] eq "NULL"} { lappend missing $name }
}
puts "ECO1 registers of the patched synthesis not in the layout: [llength $missing]"
foreach name $missing {
  puts "  $name"
}

# DELTA LOGIC
# Inputs are the QN nets of the registers named, the core reset as a D-cone
# of each unit already reads it, and the old D nets of the registers whose
# next state changes. Those registers are moved onto the delta's outputs.
proc qn {name} {
  [[find_inst $name] findITerm QN] getNet
}
proc old_d {name} {
  set iterm [[find_inst $name] findITerm D]
  set net [$iterm getNet]
  $iterm disconnect
  return $net
}
proc d_pin {name} {
  [find_inst $name] findITerm D
}

set out_stage u_datapath.u_out_stage
set detect_inputs [dict create \
  reset_n [reset_n_net $out_stage.out_valid\$_SDFF_PP0_] \
  out_valid_n [list [qn $out_stage.out_valid\$_SDFF_PP0_]]]
foreach port {out1_i out1_q out2_i out2_q} {
  dict set detect_inputs ${port}_n [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {qn [register_at $out_stage.${port}\[$bit\]]}]
}
set detect_outputs [dict create \
  clip1_event_d [list [d_pin $out_stage.clip1_event\$_SDFF_PP0_]] \
  clip2_event_d [list [d_pin $out_stage.clip2_event\$_SDFF_PP0_]]]

set bank u_reg_bank
set status_inputs [dict create \
  reset_n [reset_n_net $bank.sticky\[0\]\$_SDFF_PP0_] \
  execute_n [list [qn [register_at $bank.state\[2\]]]] \
  window_registers_n [list [qn [register_at $bank.window_registers]]] \
  access_write_n [list [qn [register_at $bank.access_write]]] \
  access_address_n [lmap bit {2 3 4 5 6 7} {qn [register_at $bank.access_address\[$bit\]]}] \
  access_wdata_n [lmap bit {9 10} {qn [register_at $bank.access_wdata\[$bit\]]}] \
  access_wstrb_n [list [qn [register_at $bank.access_wstrb\[1\]]]] \
  sticky_n [lmap bit {9 10} {qn $bank.sticky\[$bit\]\$_SDFF_PP0_}] \
  irq_enable_n [lmap bit {9 10} {qn $bank.irq_enable\[$bit\]\$_SDFFE_PP0P_}] \
  clip_event_n [lmap branch {1 2} {qn $out_stage.clip${branch}_event\$_SDFF_PP0_}] \
  rdata_next [lmap bit {0 1 9 10} {old_d [register_at $bank.resp_rdata\[$bit\]]}] \
  irq_next [list [old_d [register_at $bank.irq_level]]]]
set status_outputs [dict create \
  rdata_d [lmap bit {0 1 9 10} {d_pin [register_at $bank.resp_rdata\[$bit\]]}] \
  irq_d [list [d_pin [register_at $bank.irq_level]]] \
  sticky_d [lmap bit {9 10} {d_pin $bank.sticky\[$bit\]\$_SDFF_PP0_}] \
  irq_enable_d [lmap bit {9 10} {d_pin $bank.irq_enable\[$bit\]\$_SDFFE_PP0P_}]]

set detect_cells [import_delta $::env(DELTA_DIR)/clip_detect.json eco1_detect $detect_inputs $detect_outputs]
set status_cells [import_delta $::env(DELTA_DIR)/clip_status.json eco1_status $status_inputs $status_outputs]
puts "ECO1 delta cells: [llength $detect_cells] for detection, [llength $status_cells] for status"

# PLACEMENT
# New registers start on their anchors, and each delta cell at the mean of
# the start cells and its own cluster's registers that it shares a net with.
# The floorplan's keep-outs are made hard again and every start cell is
# locked, so the legaliser puts the new cells in free sites beside their
# drivers and out of the pin strips and channels.
seed_places $detect_cells [lrange $new_registers 0 1]
seed_places $status_cells [lrange $new_registers 2 5]
set keep_outs [keep_outs $::env(KEEP_OUT_DB)]
puts "ECO1 keep-outs: [llength $keep_outs]"
foreach name [dict keys $::inst_before] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set new_insts [concat $new_registers $detect_cells $status_cells]
set seeds [lmap inst $new_insts {$inst getLocation}]
detailed_placement
set moved [lmap inst $new_insts seed $seeds {
  lassign $seed x y
  lassign [$inst getLocation] nx ny
  expr {abs($nx - $x) + abs($ny - $y)}
}]
puts [format "ECO1 legalisation moved %d new cells by %.2f um at most" [llength $new_insts] [expr {[tcl::mathfunc::max {*}$moved] / double($dbu)}]]
foreach inst $new_registers {
  puts "ECO1 [$inst getName] at [$inst getLocation]"
}

# SCAN
# One new register joins each chain, shortest chains first, between two
# core_clk registers of the release 1.0 chain nearest to it.
splice_scan $new_registers

# ELECTRICAL REPAIR
# Every start cell and net is dont_touch, so the repair buffers and sizes
# only what the ECO added. The new nets have no wires yet, so parasitics
# are estimated from placement for this step.
estimate_parasitics -placement
protect_start
repair_design -slew_margin 10 -cap_margin 10
unprotect_start
detailed_placement
foreach name [dict keys $::inst_before] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_start_cells

# ROUTE
route_changes $::env(ECO_LOG) eco1_patch
extract eco1_patch
report_eco eco1_patch $new_registers
write_db $::env(OUTPUT)

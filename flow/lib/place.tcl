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

# SCAN ENABLE LEAVES
# On the closure layout of flow 3e34754 one leaf of the scan_en tree (a BUFx24
# with 93 scan-enable loads in a 23 x 20 um patch) reached 451 ps of slew at
# SS against 320 ps after extraction, while the repair above, which estimates
# its wires at about 32 ohm/um, saw it within the limit. The routed net had
# 7,475 ohm over 16.9 fF of wire, about 75 ohm/um, with its wire daisy-chained
# through the loads. So each net of the two trees with more loads than
# scan_leaf_loads is cut into groups of nearby loads, halving along the longer
# side as the core clock tree does, and each group gets a buffer at its
# centre.
set scan_leaf_loads 24
set scan_leaf_buffer BUFx4f_ASAP7_75t_L

proc scan_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc halve_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [halve_loads [lrange $sorted $half end] $limit]]
}

set scan_leaf_count 0
foreach port {scan_en test_mode} {
  foreach net [scan_tree_nets $port] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $scan_leaf_loads} { continue }
    set groups [halve_loads $loads $scan_leaf_loads]
    puts "SCAN LEAF [$net getName]: [llength $loads] loads in [llength $groups] groups"
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      set pins [lmap load $group {
        set iterm [lindex $load 0]
        sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $scan_leaf_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${port}_leaf_buffer_$scan_leaf_count
      incr scan_leaf_count
    }
  }
}
puts "SCAN LEAF $scan_leaf_count buffers"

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

# TRIAL TREE
# Clock wires are estimated on M5 rather than the platform's mixed average,
# which is more than twice as resistive.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set tree_root_buffer BUFx24_ASAP7_75t_SL

proc build_trial_tree {} {
  global tree_buffers tree_root_buffer
  set_clock_wire_rc
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -no_insertion_delay
}

# PLACEMENT HELPERS

# A register's instance name carries the cell type that synthesis gave it,
# so a name may end in a wildcard. It must still match exactly one pin.
proc find_iterms {pattern} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $pattern -> inst_pattern pin_name
  set inst [$block findInst $inst_pattern]
  if {$inst ne "NULL"} {
    return [list [$inst findITerm $pin_name]]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $inst_pattern [$inst getName]]} {
      lappend found [$inst findITerm $pin_name]
    }
  }
  return $found
}

proc find_iterm {name} {
  set found [find_iterms $name]
  if {[llength $found] != 1} {
    error "clock pin $name matches [llength $found] pins"
  }
  return [lindex $found 0]
}

# A buffer that would land on a macro or its halo is moved to the nearest
# edge of that macro, and every buffer stays 1 um inside the core.
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.5 * $dbu)}]
  set core [$block getCoreArea]
  set margin $dbu
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list $x $y]
}

# Places a buffer centred on (x, y), driven from the input net, and moves the
# loads onto a new output net.
proc add_clock_buffer {master_name name input_net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# PIN BUFFERS
# The constraints drive every input from a BUFx4 at RVT, which is slow on the
# long run from a clock pin to the core centre. A large buffer beside each
# clock pin takes that run instead.
set pin_buffer BUFx24_ASAP7_75t_SL

proc buffer_clock_pins {} {
  global pin_buffer
  set block [ord::get_db_block]
  foreach port {dclk_a dclk_b fb_clk scan_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$bterm getNet]
    add_clock_buffer $pin_buffer ${port}_pin_buffer $net [$net getITerms] $x $y
  }
}

# DESIGNED TREES
# The divider register and the feedback macro switch's gates are taken off
# their clock nets before the tree is built and joined to the nets at the
# switch and feedback mux outputs after it, so that aclk and the macro clock
# start on the first tree level.
set root_taps {
  u_clock_switch.u_combine_inv/Y {u_clock_divider.divided*/CLK u_capture.u_fbmem_clock_switch.u_rclk_gate.u_icg/CLK}
  u_fb_clock_mux.u_cell/Y {u_capture.u_fbmem_clock_switch.u_wclk_gate.u_icg/CLK}
}

proc detach_clock_sinks {} {
  global root_taps
  dict for {root sinks} $root_taps {
    foreach sink $sinks {
      [find_iterm $sink] disconnect
    }
  }
}

proc attach_clock_sinks {} {
  global root_taps
  dict for {root sinks} $root_taps {
    set net [[find_iterm $root] getNet]
    foreach sink $sinks {
      [find_iterm $sink] connect $net
      puts "CLOCK [$net getName]: $sink"
    }
  }
}

# WRITE-LEG SYNCHRONISER CLOCK
# The stock builder left the write-leg synchroniser of the feedback macro
# switch at the far end of a long fb_clock leaf, where its clock pins saw
# 80 ps of slew at TT. A buffer beside the two flops now drives them from
# that leaf, which keeps them within the domain's skew.
set write_sync_clock_pins {u_capture.u_fbmem_clock_switch.u_write_sync.*/CLK}

proc build_write_sync_branch {} {
  global write_sync_clock_pins
  set pins [find_iterms $write_sync_clock_pins]
  if {[llength $pins] != 2} {
    error "write-leg synchroniser: [llength $pins] clock pins found"
  }
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set leaf_net [[lindex $pins 0] getNet]
  add_clock_buffer BUFx6f_ASAP7_75t_SL fb_write_sync_clock_buffer $leaf_net $pins \
    [expr {$x / 2}] [expr {$y / 2}]
}

# CORE CLOCK TREE
# The core_clk sinks are halved along the longer side of their bounding box
# until each group holds about 30 flop loads, and buffers stand at the
# centres of the groups at the depths below. An SRAM clock pin counts as 30
# flops, so it gets a leaf buffer of its own or nearly so.
set core_tree_depths {0 2 5 8}
set core_tree_cells {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_sink_weight 30

proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 3}]]
  set sum 0
  set index 0
  foreach sink $sorted {
    incr sum [lindex $sink 3]
    incr index
    if {2 * $sum >= $total} {
      break
    }
  }
  set index [expr {min($index, [llength $sorted] - 1)}]
  return [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
}

# Returns the loads that the nearest buffered ancestor must drive.
proc grow_core_tree {sinks depth path} {
  global core_tree_depths core_tree_cells core_tree_net
  set loads $sinks
  if {$depth < [lindex $core_tree_depths end] && [llength $sinks] > 1} {
    set loads {}
    set index 0
    foreach half [split_sinks $sinks] {
      lappend loads {*}[grow_core_tree $half [expr {$depth + 1}] $path$index]
      incr index
    }
  }
  set level [lsearch $core_tree_depths $depth]
  if {$level < 0} {
    return $loads
  }

  set x 0.0
  set y 0.0
  set weight 0
  foreach load $loads {
    lassign $load iterm load_x load_y load_weight
    set x [expr {$x + $load_x * $load_weight}]
    set y [expr {$y + $load_y * $load_weight}]
    incr weight $load_weight
  }
  set x [expr {round($x / $weight)}]
  set y [expr {round($y / $weight)}]
  set name core_clock_buffer_$path
  if {$path eq ""} {
    lassign [[find_iterm u_clock_switch.u_combine_inv/Y] getAvgXY] found x y
    set name core_clock_root
  }
  set inst [add_clock_buffer [lindex $core_tree_cells $level] $name $core_tree_net \
    [lmap load $loads {lindex $load 0}] $x $y]
  lassign [[$inst findITerm A] getAvgXY] found x y
  return [list [list [$inst findITerm A] $x $y 1]]
}

proc build_core_tree {} {
  global macro_sink_weight core_tree_net
  set core_tree_net [[find_iterm u_clock_switch.u_combine_inv/Y] getNet]
  set sinks {}
  foreach iterm [$core_tree_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_sink_weight : 1}]
    lappend sinks [list $iterm $x $y $weight]
  }
  grow_core_tree $sinks 0 ""
  puts "CLOCK core_clk: [llength $sinks] sinks"
}

# FEEDBACK MACRO CLOCK
# Each feedback macro gets its own buffer beside its clock pin, because the
# pins are heavy (25 fF). The macro switch drives a trunk buffer in the south,
# which drives one buffer at the centre of each group of four.
proc build_feedback_macro_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set root_pin [find_iterm u_capture.u_fbmem_clock_switch.u_combine_or/Y]
  set macro_net [$root_pin getNet]

  set groups {west {} east {}}
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
      continue
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [add_clock_buffer BUFx12f_ASAP7_75t_SL fbmem_clock_buffer_$index $macro_net [list $pin] \
      $x [expr {$y + round(3.0 * $dbu)}]]
    dict lappend groups [expr {$x < $centre ? "west" : "east"}] [$buffer findITerm A]
    incr index
  }

  set centres {}
  dict for {side pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $pins]
    dict set centres $side [list [expr {$x / $count}] [expr {$y / $count}]]
  }

  # The trunk buffer stands between the groups, so the switch drives one
  # run south and the trunk two equal runs east and west.
  lassign [dict get $centres west] west_x west_y
  lassign [dict get $centres east] east_x east_y
  set trunk [add_clock_buffer BUFx24_ASAP7_75t_SL fbmem_clock_trunk $macro_net {} \
    [expr {($west_x + $east_x) / 2}] [expr {($west_y + $east_y) / 2}]]
  set trunk_net [[$trunk findITerm Y] getNet]
  dict for {side pins} $groups {
    add_clock_buffer BUFx24_ASAP7_75t_SL fbmem_clock_$side $trunk_net $pins {*}[dict get $centres $side]
  }
}

# ROOT BUFFERS
# The stock builder puts its root buffer at the centre of the sinks, which
# leaves the weak source cell at the core centre driving the whole run to
# them. A buffer beside the source cell takes that run instead. These buffers
# and the pin buffers are added after the stock builder has run, because it
# moves a buffer that drives one of its nets to the centre of the sinks.
proc buffer_tree_root {source_pin master_name name} {
  set root_pin [find_iterm $source_pin]
  set net [$root_pin getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$root_pin getAvgXY] found x y
  add_clock_buffer $master_name $name $net $loads $x $y
}

# LEAF BUFFERS
# The stock builder places its buffers on an H-tree grid, and a leaf whose
# sinks lie off that grid then drives them over a long run. On the closure
# layout of flow 3e34754 the leaf clkbuf_4_10__f_fb_clock stood 55 um south of
# its seven sinks (the feedback front end's activity and start registers and
# three lockup latches), whose clock pins saw 69.7 ps of slew at TT against
# 60. A leaf buffer whose sinks' centre lies more than leaf_pull_um from it is
# moved to that centre, so its parent drives the run into one buffer input
# and the leaf drives only the short nets to its sinks.
set leaf_pull_um 20

proc pull_leaf_buffers {} {
  global leaf_pull_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set x 0.0
    set y 0.0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    if {!$leaf || $count == 0} {
      continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [[$inst findITerm Y] getAvgXY] found out_x out_y
    set distance [expr {(abs($x - $out_x) + abs($y - $out_y)) / double($dbu)}]
    if {$distance <= $leaf_pull_um} {
      continue
    }
    lassign [clear_of_macros $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    puts [format "CLOCK leaf %s moved %.1f um to the centre of its %d sinks" [$inst getName] $distance $count]
    incr moved
  }
  puts "CLOCK $moved leaf buffers moved"
}

# TREE STAGE
# The remaining clocks (aclk, fb_clock, scan_clk and the switch leg clocks)
# keep the stock builder, which is told their nets by name. Its clock net
# repair is left out because it also cuts up the unbuilt core_clk net.
# Two small buffers stand between the fb_clk mux and the register tree. They
# keep the run to the tree off the mux, so the macro switch gate gets an early
# edge, and they delay the registers towards the feedback macros, which wait
# for the macro switch.
proc build_clock_trees {} {
  global tree_buffers tree_root_buffer
  set_clock_wire_rc
  detach_clock_sinks
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -clk_nets {aclk fb_clock scan_clk u_clock_switch.leg_clock_a u_clock_switch.leg_clock_b} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -no_insertion_delay -apply_ndr none
  pull_leaf_buffers
  buffer_clock_pins
  buffer_tree_root u_clock_divider.u_bypass_mux.u_cell/Y BUFx24_ASAP7_75t_SL aclk_root_buffer
  buffer_tree_root u_fb_clock_mux.u_cell/Y BUFx4f_ASAP7_75t_SL fb_clock_root_buffer
  buffer_tree_root fb_clock_root_buffer/Y BUFx4f_ASAP7_75t_SL fb_clock_register_delay
  build_core_tree
  attach_clock_sinks
  build_feedback_macro_tree
  build_write_sync_branch
}

source flow/lib/open.tcl
load_design $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc inside {x y box} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# OUTLINE AND UTILISATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
# The outline froze with the RTL at 657a022: die 250.992 x 168.750 um, core 246.672 x 164.430 um 2.16 um inside it.
set frozen {250.992 168.750 246.672 164.430 2.160}
set built [list [microns [$die dx]] [microns [$die dy]] $core_width $core_height [microns [$core xMin]]]
if {[$die xMin] != 0 || [$die yMin] != 0 || [microns [$core yMin]] != [microns [$core xMin]] ||
    [join [lmap value $built {format %.3f $value}]] ne [join [lmap value $frozen {format %.3f $value}]]} {
  fail [format "die is %.3f x %.3f um and core %.3f x %.3f um at %.3f um, frozen die %.3f x %.3f um and core %.3f x %.3f um at %.3f um" \
    {*}$built {*}$frozen]
}
if {abs($core_width / $core_height - $aspect) > 0.02} {
  fail [format "core is %.1f x %.1f um, aspect %.3f, planned %.2f with the long side east-west" \
    $core_width $core_height [expr {$core_width / $core_height}] $aspect]
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set measured [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$measured < $utilisation - 0.01 || $measured > $utilisation_limit} {
  fail [format "utilisation %.1f%%, allowed %.0f%% to %.0f%%" [expr {100 * $measured}] \
    [expr {100 * ($utilisation - 0.01)}] [expr {100 * $utilisation_limit}]]
}
puts [format "CHECK utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  [expr {100 * $measured}] $cell_area $macro_area $core_width $core_height]

# MACROS
# The pin side of a macro is the edge nearest its clock pin.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

# Flush means less than one site or one row from the edge, because macro
# sizes are off the placement grid.
proc edges_touched {inst} {
  global core site row
  set box [$inst getBBox]
  set edges {}
  if {[$box xMin] - [$core xMin] < $site} { lappend edges west }
  if {[$core xMax] - [$box xMax] < $site} { lappend edges east }
  if {[$box yMin] - [$core yMin] < $row} { lappend edges south }
  if {[$core yMax] - [$box yMax] < $row} { lappend edges north }
  return $edges
}

set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
set counts {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  set edges [edges_touched $inst]
  set orient [$inst getOrient]
  set turned [expr {[lsearch {R90 R270 MXR90 MYR90} $orient] >= 0}]
  dict incr counts $master

  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] % $site != 0} {
    fail "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the site grid"
  }
  # Every signal pin's centre must lie on an M4 track (pitch 0.048 um,
  # offset 0.012 um); the detailed router found no path into off-track pins.
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_offset) % $m4_pitch != 0} {
      fail "$name pin [[$iterm getMTerm] getName] at y [microns $centre] is off the M4 tracks"
    }
  }
  if {![inside [$box xMin] [$box yMin] $core] || ![inside [$box xMax] [$box yMax] $core]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }

  switch $master {
    fakeram_256x64 {
      if {[lsearch $edges north] < 0 || $side ni {east west}} {
        fail "capture macro $name is $orient with pins $side, must stand on the north edge with pins east or west"
      }
    }
    fakeram7_128x64 {
      if {[lsearch $edges south] < 0 || $side ni {east west}} {
        fail "feedback macro $name is $orient with pins $side, must stand on the south edge with pins east or west"
      }
    }
    fakeram_256x128 - fakeram7_256x32 - fakeram7_64x28 {
      if {$turned || $side ne "east"} {
        fail "$master $name is $orient with pins $side, must be unturned with pins east"
      }
    }
  }
}
foreach {master expected} {fakeram_256x64 8 fakeram7_128x64 8 fakeram7_256x32 2 fakeram_256x128 1 fakeram7_64x28 1} {
  if {![dict exists $counts $master] || [dict get $counts $master] != $expected} {
    fail "expected $expected $master macros"
  }
}

# Every macro touches the core edge, or abuts a macro that does, so that no
# narrow channel is left between a macro group and the edge.
proc abuts {first second} {
  global site row
  set a [$first getBBox]
  set b [$second getBBox]
  set x_gap [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set y_gap [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  expr {($x_gap < $site && $y_gap < 0) || ($y_gap < $row && $x_gap < 0)}
}
set anchored {}
foreach inst $macros {
  if {[llength [edges_touched $inst]] > 0} {
    dict set anchored [$inst getName] 1
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst $macros {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    foreach other $macros {
      if {[dict exists $anchored [$other getName]] && [abuts $inst $other]} {
        dict set anchored [$inst getName] 1
        set grown 1
        break
      }
    }
  }
}
foreach inst $macros {
  if {![dict exists $anchored [$inst getName]]} {
    fail "[$inst getName] is neither flush with the core edge nor abutted to a macro that is"
  }
}

# Capture macros stand in one row along the north edge, in pairs facing a channel.
set capture_macros {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend capture_macros [list [[$inst getBBox] xMin] $inst]
  }
}
set capture_macros [lmap entry [lsort -integer -index 0 $capture_macros] {lindex $entry 1}]
if {[llength [lsort -unique [lmap inst $capture_macros {[$inst getBBox] yMax}]]] != 1} {
  fail "capture macros do not stand in one row"
}
foreach {first second} $capture_macros {
  set channel [microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
  if {[pin_side $first] ne "east" || [pin_side $second] ne "west"} {
    fail "[$first getName] and [$second getName] do not face each other"
  } elseif {$channel < 8.0} {
    fail [format "capture channel is %.2f um, at least 8 um needed for the bus registers and pins" $channel]
  }
}

# No macro is turned, because the router finds no access to the corner pin of a turned kit macro.
foreach inst $macros {
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "[$inst getName] is turned ([$inst getOrient])"
  }
}

# KEEP-OUTS
# Rows keep a halo from every macro, and a blockage covers the strip in front of its pins.
set blockages [$block getBlockages]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round(1.0 * $dbu)}]
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail "row [$candidate getName] comes within 1 um of [$inst getName]"
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [pin_side $inst] {
    north { set y [expr {[$box yMax] + $halo}] }
    south { set y [expr {[$box yMin] - $halo}] }
    east { set x [expr {[$box xMax] + $halo}] }
    west { set x [expr {[$box xMin] - $halo}] }
  }
  set covered 0
  foreach blockage $blockages {
    if {[inside $x $y [$blockage getBBox]]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage in front of the pins of [$inst getName]"
  }
}
# Global placement may leave cells on a macro for the legaliser to move, so
# intruders count as a failure only once every cell sits on the site grid.
set intruders 0
set legal 1
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
    set legal 0
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    if {[inside $x $y [$macro getBBox]]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] at ([microns $x], [microns $y]) on [$macro getName]"
      }
    }
  }
}
if {$intruders > 0 && $legal} {
  fail "$intruders standard cells are placed on macros"
} elseif {$intruders > 0} {
  puts "CHECK $intruders cells on macros before legalisation"
}

# PINS
set side_rules {
  west {in_*}
  east {out*}
  south {fb_*}
  north {s_axi_* aclk_out irq dclk_a dclk_b rst_n scan_* test_mode}
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    fail "port $name is not on the die edge"
    continue
  }
  set expected ""
  foreach {rule_side patterns} $side_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $rule_side
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side in the plan"
  } elseif {$side ne $expected} {
    fail "port $name is on the $side side, planned $expected"
  }
  if {[lsearch {M4 M5 M6 M7} $layer] < 0} {
    fail "port $name is on $layer"
  }
  if {$name in {dclk_a dclk_b} && abs([$box xMin] - $die_middle) > 10 * $dbu} {
    fail "port $name is [microns [expr {[$box xMin] - $die_middle}]] um from the middle of the north edge"
  }
}

# ROUTING LAYERS
set limits [open signoff/$design.limits.toml r]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text match top_layer
if {[lindex $signal_layers end] ne $top_layer || [lindex $clock_layers end] ne $top_layer || $max_layer ne $top_layer} {
  fail "flow routes signals on [join $signal_layers -] and clocks on [join $clock_layers -], the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed above $top_layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SI and QN, repair buffers
# and inverters included, and never ends on a synchroniser's first stage.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set prefixes {}
set sync_file $::env(FLOW_DIR)/synth/sync_instances.txt
if {![file exists $sync_file]} {
  fail "synchroniser list $sync_file is missing"
} else {
  set channel [open $sync_file r]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend prefixes "[string trim $line]."
    }
  }
  close $channel
}
proc first_stage {inst} {
  global prefixes
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach prefix $prefixes {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach sink [sinks $net] {
      lassign $sink kind term
      if {$kind eq "pin" && [[$term getMTerm] getName] eq "D" &&
          [string first $prefix [[$term getInst] getName]] == 0} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops have no scan twin"
}
set enabled 0
foreach sink [sinks $scan_enable] {
  lassign $sink kind term
  if {$kind eq "pin" && [[$term getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
if {$enabled != $scan_flops} {
  fail "scan_en reaches $enabled of $scan_flops scan flops"
}

# A chain passes from one clock tree to another only through a lock-up latch
# clocked by the launching tree.
proc tree_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return NULL
}

set visited {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set last_tree ""
  set latch_tree ""
  set ended 0
  while {!$ended} {
    set next {}
    foreach sink [sinks $net] {
      lassign $sink kind term
      if {$kind eq "port"} {
        if {[$term getName] eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {[string match scan_out* [$term getName]]} {
          fail "chain $chain reaches [$term getName]"
        }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      } elseif {[[$term getMTerm] getName] eq "D" && [string match DLL* [[[$term getInst] getMaster] getName]]} {
        lappend next [$term getInst]
      }
    }
    if {$ended && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1 || $ended} {
      fail "chain $chain forks or breaks after $length flops"
      break
    }
    set stage [lindex $next 0]
    if {[dict exists $visited [$stage getName]]} {
      fail "chain $chain passes [$stage getName] twice"
      break
    }
    dict set visited [$stage getName] $chain
    set tree [tree_of [[$stage findITerm CLK] getNet]]
    if {[string match DLL* [[$stage getMaster] getName]]} {
      if {$tree ne $last_tree} {
        fail "lock-up latch [$stage getName] is not clocked by the launching tree"
      }
      set latch_tree $tree
      incr lockups
      set net [[$stage findITerm Q] getNet]
    } else {
      if {$last_tree ne "" && $tree ne $last_tree && $latch_tree ne $last_tree} {
        fail "chain $chain passes from $last_tree to $tree at [$stage getName] without a lock-up latch"
      }
      set last $stage
      set last_tree $tree
      set latch_tree ""
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain breaks at [$stage getName]"
      break
    }
  }
  if {$last ne "" && [first_stage $last]} {
    fail "chain $chain ends on synchroniser first stage [$last getName]"
  }
  puts "CHECK chain $chain: $length flops"
}
puts "CHECK $lockups lock-up latches"
if {[dict size $visited] != $scan_flops + $lockups} {
  fail "chains hold [expr {[dict size $visited] - $lockups}] of $scan_flops scan flops"
}

if {$failures > 0} {
  error "floorplan check: $failures failures"
}
puts "CHECK floorplan and scan targets met"

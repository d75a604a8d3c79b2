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
# The outline froze with the derivative's RTL at a0d8362: die 261.522 x 175.770 um, core 257.202 x 171.450 um 2.16 um inside it.
set frozen {261.522 175.770 257.202 171.450 2.160}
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

# MACRO TABLE
# Every macro of the derivative, with its orientation, pin side and place.
# A place is a distance in um: from the west or east core edge to the
# macro's near side, from the south or north edge, or the channel after
# (east of) or below another macro. Each must hold to within one site, since
# positions are rounded down onto the site and track grid. Names keep the
# database's escaped brackets.
set capture {u_capture.u_capture_memory.g_macro\[%d\].u_sram.u_macro}
set feedback {u_capture.u_fb_memory.g_macro\[%d\].u_sram.u_macro}
set results u_capture.u_corr_results.u_sram.u_macro
set record u_capture.u_power_record.u_sram.u_macro
set library {u_datapath.u_coef_loader.g_library\[%d\].u_library.u_macro}
set table u_datapath.u_outphase_table.u_table.u_macro
set inphase u_datapath.u_outphase_table.u_inphase_table.u_macro
set macro_table [list \
  [format $capture 0]  fakeram_256x64  MY east  {east 160.4}                  {north 0} \
  [format $capture 1]  fakeram_256x64  R0 west  [list after [format $capture 0] 10.8]  {north 0} \
  [format $capture 2]  fakeram_256x64  MY east  [list after [format $capture 1] 0]     {north 0} \
  [format $capture 3]  fakeram_256x64  R0 west  [list after [format $capture 2] 10.8]  {north 0} \
  [format $capture 4]  fakeram_256x64  MY east  [list after [format $capture 3] 0]     {north 0} \
  [format $capture 5]  fakeram_256x64  R0 west  [list after [format $capture 4] 10.8]  {north 0} \
  [format $capture 6]  fakeram_256x64  MY east  [list after [format $capture 5] 0]     {north 0} \
  [format $capture 7]  fakeram_256x64  R0 west  {east 0}                      {north 0} \
  [format $feedback 0] fakeram7_128x64 MY east  {west 0}                      {south 0} \
  [format $feedback 1] fakeram7_128x64 R0 west  [list after [format $feedback 0] 6.48] {south 0} \
  [format $feedback 2] fakeram7_128x64 MY east  [list after [format $feedback 1] 0]    {south 0} \
  [format $feedback 3] fakeram7_128x64 R0 west  [list after [format $feedback 2] 6.48] {south 0} \
  [format $feedback 4] fakeram7_128x64 MY east  {east 63.2}                   {south 0} \
  [format $feedback 5] fakeram7_128x64 R0 west  [list after [format $feedback 4] 6.48] {south 0} \
  [format $feedback 6] fakeram7_128x64 MY east  [list after [format $feedback 5] 0]    {south 0} \
  [format $feedback 7] fakeram7_128x64 R0 west  {east 0}                      {south 0} \
  $results             fakeram_256x128 MY east  {west 0}                      {north 0} \
  [format $library 0]  fakeram7_256x32 MY east  [list after $results 6.48]   {north 0} \
  [format $library 1]  fakeram7_256x32 MY east  [list after $results 6.48]   [list below [format $library 0] 0.144] \
  $record              fakeram_256x128 MY east  [list after [format $library 0] 6.48] {north 0} \
  $table               fakeram7_64x28  MY east  {west 0}                      [list below $results 12.0] \
  $inphase             fakeram7_64x28  MY east  {west 0}                      [list below $table 0.144] \
]
set place_tolerance 0.054

proc place_error {inst rule} {
  global block core
  lassign $rule kind first second
  set box [$inst getBBox]
  switch $kind {
    west { set measured [microns [expr {[$box xMin] - [$core xMin]}]]; set nominal $first }
    east { set measured [microns [expr {[$core xMax] - [$box xMax]}]]; set nominal $first }
    south { set measured [microns [expr {[$box yMin] - [$core yMin]}]]; set nominal $first }
    north { set measured [microns [expr {[$core yMax] - [$box yMax]}]]; set nominal $first }
    after - below {
      set other [$block findInst $first]
      if {$other eq "NULL"} {
        return [list "[$inst getName] is placed against $first, which does not exist" 0 $second]
      }
      set other_box [$other getBBox]
      if {$kind eq "after"} {
        set measured [microns [expr {[$box xMin] - [$other_box xMax]}]]
      } else {
        set measured [microns [expr {[$other_box yMin] - [$box yMax]}]]
      }
      set nominal $second
    }
    default {
      return [list "unknown place rule $rule" 0 0]
    }
  }
  return [list "" $measured $nominal]
}

set listed {}
foreach {name master orientation side x_rule y_rule} $macro_table {
  lappend listed $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name of the table is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is a [[$inst getMaster] getName], the table has $master"
  }
  if {[$inst getOrient] ne $orientation || [pin_side $inst] ne $side} {
    fail "$name is [$inst getOrient] with pins [pin_side $inst], the table has $orientation with pins $side"
  }
  foreach rule [list $x_rule $y_rule] {
    lassign [place_error $inst $rule] message measured nominal
    if {$message ne ""} {
      fail $message
    } elseif {abs($measured - $nominal) > $place_tolerance + 1e-6} {
      fail [format "%s stands %.3f um %s, the table has %s um" $name $measured \
        [lrange $rule 0 end-1] $nominal]
    }
  }
}
foreach inst $macros {
  if {[lsearch -exact $listed [$inst getName]] < 0} {
    fail "macro [$inst getName] is not in the table"
  }
}
puts "CHECK [llength $macros] macros against a table of [expr {[llength $macro_table] / 6}]"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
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
  # No macro is turned, because the router finds no access to the corner pin of a turned kit macro.
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "$name is turned ([$inst getOrient])"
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


# PINS OVER MACROS
# A port buffer stands at its pin, and none could be legalised on a macro, so
# no pin may stand over a macro that comes within pin_reach of its edge.
# Only the converter clocks, which get no port buffer, may.
set pin_reach [expr {round(10.0 * $dbu)}]
set over 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $macros {
    set macro [$inst getBBox]
    set covered 0
    if {[$box xMin] == [$die xMin]} {
      set covered [expr {[$macro xMin] - [$core xMin] < $pin_reach && $y >= [$macro yMin] && $y <= [$macro yMax]}]
    } elseif {[$box xMax] == [$die xMax]} {
      set covered [expr {[$core xMax] - [$macro xMax] < $pin_reach && $y >= [$macro yMin] && $y <= [$macro yMax]}]
    } elseif {[$box yMin] == [$die yMin]} {
      set covered [expr {[$macro yMin] - [$core yMin] < $pin_reach && $x >= [$macro xMin] && $x <= [$macro xMax]}]
    } elseif {[$box yMax] == [$die yMax]} {
      set covered [expr {[$core yMax] - [$macro yMax] < $pin_reach && $x >= [$macro xMin] && $x <= [$macro xMax]}]
    }
    if {$covered && $name ni {dclk_a dclk_b}} {
      fail [format "port %s at (%.3f, %.3f) stands over %s" $name [microns $x] [microns $y] [$inst getName]]
      incr over
    }
  }
}
puts "CHECK $over pins over macros"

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

package require json

# NAMES
# The database keeps the brackets of a register's name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# A register of release 1.0 by its RTL name, whatever suffix synthesis gave it.
proc register_at {base} {
  if {![info exists ::register_names]} {
    set ::register_names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> stem]} {
        dict lappend ::register_names $stem $name
      }
    }
  }
  if {![dict exists $::register_names $base] || [llength [dict get $::register_names $base]] != 1} {
    error "no single register $base in the database"
  }
  lindex [dict get $::register_names $base] 0
}

proc netlist_registers {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match master name} [regexp -all -inline -line {^\s+((?:DFF|SDF)\S+)\s+\\(\S+)\s+\($} $text] {
    lappend names $name
  }
  return $names
}

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc snapshot_layout {} {
  set block [ord::get_db_block]
  set ::net_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set ::net_before [$net getName] [net_pins $net]
  }
  set ::inst_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::inst_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# CORE RESET
# The reset synchroniser's q register holds reset_n, so its QN is reset and
# a net behind an odd number of inverters from it is reset_n. The net is
# taken from the D-cone of a register of the same unit, where the reset
# tree already has a branch. Release 1.0's shift hold stage can put ten hold
# buffers behind the synchroniser, so the walk allows 32 cells.
proc reset_root {net} {
  set inverters 0
  for {set step 0} {$step < 32} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list [string map {\\ {}} [$inst getName]] [[$driver getMTerm] getName] $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc reset_n_net {register} {
  set frontier [list [[[find_inst $register] findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set gate [$iterm getInst]
        if {[string match SDF* [[$gate getMaster] getName]]} { continue }
        foreach input [$gate getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
          set root [reset_root [$input getNet]]
          lassign $root root_inst root_pin inverters
          if {$root_inst eq {u_reset_sync_core.u_sync.q$_DFF_P_} && $root_pin eq "QN" && $inverters % 2 == 1} {
            puts "ECO1 reset_n for $register: [[$input getNet] getName]"
            return [list [$input getNet]]
          }
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  error "no reset_n net in the D-cone of $register"
}

# DELTA NETLIST
# Each cell of a mapped delta module becomes an instance, its port bits are
# the nets given, and its inner bits become new nets.
proc import_delta {file prefix inputs outputs} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $file r]
  set modules [dict get [json::json2dict [read $channel]] modules]
  close $channel
  if {[dict size $modules] != 1} {
    error "$file holds [dict size $modules] modules"
  }
  set module [lindex [dict values $modules] 0]
  set nets [dict create]
  foreach {port info} [dict get $module ports] {
    set bits [dict get $info bits]
    if {[dict get $info direction] eq "input"} {
      if {![dict exists $inputs $port] || [llength [dict get $inputs $port]] != [llength $bits]} {
        error "$file: input $port needs [llength $bits] nets"
      }
      foreach bit $bits net [dict get $inputs $port] {
        dict set nets $bit $net
      }
    }
  }
  foreach {port info} [dict get $module ports] {
    set bits [dict get $info bits]
    if {[dict get $info direction] eq "output"} {
      if {![dict exists $outputs $port] || [llength [dict get $outputs $port]] != [llength $bits]} {
        error "$file: output $port needs [llength $bits] pins"
      }
      set index 0
      foreach bit $bits iterm [dict get $outputs $port] {
        if {[dict exists $nets $bit]} {
          error "$file: output $port\[$index\] is not driven by a cell"
        }
        set net [odb::dbNet_create $block ${prefix}_${port}_$index]
        $iterm connect $net
        dict set nets $bit $net
        incr index
      }
    }
  }
  set cells {}
  set index 0
  foreach {name cell} [dict get $module cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
      error "$file: no master [dict get $cell type]"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    incr index
    foreach {pin bits} [dict get $cell connections] {
      set bit [lindex $bits 0]
      if {![string is integer -strict $bit]} {
        error "$file: $name/$pin is tied to $bit"
      }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block ${prefix}_n$bit]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
    lappend cells $inst
  }
  return $cells
}

# PLACEMENT SEEDS
# A new cell starts at the mean place of the cells it shares a net with,
# counting start cells and the registers of its own cluster only, and nets
# with at most eight pins, so that clock, scan enable and reset nets do not
# pull it away. Cells with no such neighbour take their neighbours' mean
# from the rounds before.
proc seed_places {cells anchors} {
  set placed [dict create]
  foreach inst $anchors {
    dict set placed [$inst getName] 1
  }
  for {set round 0} {$round < 6} {incr round} {
    set seeds {}
    foreach inst $cells {
      if {[dict exists $placed [$inst getName]]} { continue }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} { continue }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst} { continue }
          if {[dict exists $::inst_before $name] || [dict exists $placed $name]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend seeds $inst $x $y
      }
    }
    foreach {inst x y} $seeds {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      error "no place for [$inst getName]"
    }
  }
}

proc place_at {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

# KEEP-OUTS
# Release 1.0's ECO stages removed the floorplan's blockages, so they are
# read again from its grid database and made hard while the new cells are
# legalised.
proc keep_outs {database} {
  set block [ord::get_db_block]
  set other [odb::dbDatabase_create]
  odb::read_db $other $database
  set boxes {}
  foreach blockage [[[$other getChip] getBlock] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbDatabase_destroy $other
  return $boxes
}

# SCAN CHAINS
# A chain is traced from its scan_in port through SI pins and lock-up
# latches, across buffers and inverters, to its scan_out port.
proc scan_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend sinks $iterm
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend sinks $iterm
    } elseif {$depth < 40 && ([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      error "chain $index: [llength $sinks] scan sinks after [llength $chain] elements"
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      return $chain
    }
    set inst [$sink getInst]
    lappend chain [list $inst $sink]
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
}

proc chain_registers {chain} {
  set count 0
  foreach element $chain {
    if {[string match SDF* [[[lindex $element 0] getMaster] getName]]} { incr count }
  }
  return $count
}

proc core_register {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] && [regexp {^u_(reg_bank|datapath)\.} [$inst getName]]}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Each new register's cheapest link in each chain is found first. Then every
# way of giving the registers one chain each is tried that leaves no shorter
# chain unused than one that is used, and the one with the least detour wins.
proc splice_scan {registers} {
  set chains {}
  set lengths {}
  for {set index 0} {$index < 8} {incr index} {
    set chain [trace_chain $index]
    lappend chains $chain
    lappend lengths [chain_registers $chain]
  }
  puts "ECO1 chain lengths before: $lengths"
  set links [dict create]
  foreach register $registers {
    for {set index 0} {$index < 8} {incr index} {
      set chain [lindex $chains $index]
      set best {}
      for {set k 1} {$k < [llength $chain]} {incr k} {
        set from [lindex $chain [expr {$k - 1}] 0]
        set to [lindex $chain $k 0]
        if {![core_register $from] || ![core_register $to]} { continue }
        set cost [expr {[distance $register $from] + [distance $register $to]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $from [lindex $chain $k 1]]
        }
      }
      if {$best eq {}} {
        error "chain $index has no core_clk link"
      }
      dict set links $register $index $best
    }
  }
  set ::best_cost {}
  assign_chains $registers {} 0 $lengths $links
  if {$::best_cost eq {}} {
    error "no assignment of the new registers to chains"
  }
  # Most links are a register's functional QN net, so a long scan wire is
  # kept off it: beyond 10 um a buffer beside the link's driver feeds the new
  # register, and a buffer beside the new register feeds the next one.
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach register $registers index $::best_assignment {
    lassign [dict get $links $register $index] cost from sink
    set link [$sink getNet]
    set driver [net_driver $link]
    $sink disconnect
    if {[distance $register $driver] > $reach} {
      set net [scan_buffer eco1_scan_in_$index $driver $link]
      [$register findITerm SI] connect $net
    } else {
      [$register findITerm SI] connect $link
    }
    if {[distance $register [$sink getInst]] > $reach} {
      $sink connect [scan_buffer eco1_scan_out_$index $register [[$register findITerm QN] getNet]]
    } else {
      $sink connect [[$register findITerm QN] getNet]
    }
    lset lengths $index [expr {[lindex $lengths $index] + 1}]
    puts [format "ECO1 scan: %s joins chain %d between %s and %s (%.1f um of detour)" [$register getName] $index \
      [$from getName] [[$sink getInst] getName] [expr {$cost / 1000.0}]]
  }
  puts "ECO1 chain lengths after: $lengths"
  foreach index $::best_assignment {
    set length [chain_registers [trace_chain $index]]
    if {$length != [lindex $lengths $index]} {
      error "chain $index traces $length registers after the splice, not [lindex $lengths $index]"
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

proc scan_buffer {name beside input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $output
  puts "ECO1 scan buffer $name beside [$beside getName]"
  return $output
}

proc assign_chains {registers used cost lengths links} {
  if {[llength $used] == [llength $registers]} {
    for {set index 0} {$index < [llength $lengths]} {incr index} {
      if {[lsearch $used $index] >= 0} { continue }
      foreach taken $used {
        if {[lindex $lengths $index] < [lindex $lengths $taken]} { return }
      }
    }
    if {$::best_cost eq {} || $cost < $::best_cost} {
      set ::best_cost $cost
      set ::best_assignment $used
    }
    return
  }
  set register [lindex $registers [llength $used]]
  for {set index 0} {$index < [llength $lengths]} {incr index} {
    if {[lsearch $used $index] >= 0} { continue }
    set link_cost [lindex [dict get $links $register $index] 0]
    assign_chains $registers [concat $used $index] [expr {$cost + $link_cost}] $lengths $links
  }
}

# PROTECTION
# Start cells and nets are dont_touch while a repair runs, so that it sizes
# and buffers only what the ECO added.
proc new_objects {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $::inst_before [$inst getName]]} { lappend insts [$inst getName] }
  }
  set nets {}
  foreach net [$block getNets] {
    if {![dict exists $::net_before [$net getName]] && ![$net isSpecial]} { lappend nets [$net getName] }
  }
  list $insts $nets
}

# Start nets are dont_touch while a repair runs, so that it buffers only the
# nets that the ECO added. Start cells drive only start nets, so none is
# resized, and a new net can still be buffered in front of a start cell's
# pin. The check after the repair proves that no start cell changed.
proc protect_start {} {
  set_dont_touch [get_nets *]
  lassign [new_objects] insts nets
  foreach name $nets { unset_dont_touch [get_nets $name] }
}

proc unprotect_start {} {
  unset_dont_touch [get_nets *]
}

proc check_start_cells {} {
  check_cells $::inst_before
}

proc check_cells {reference} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name before} $reference {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "ECO1 start cell $name was removed"
      incr changed
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
      puts "ECO1 start cell $name changed from $before"
      incr changed
    }
  }
  if {$changed > 0} {
    error "$changed start cells changed"
  }
  puts "ECO1 no start cell changed ([dict size $reference] checked)"
}

# A later repair stage reads the ECO's start database beside its own, so it
# knows release 1.0's cells and nets. Those nets stay dont_touch, except a
# scan link that now ends at a new register's SI pin, which a hold buffer
# in front of that pin may split.
proc start_objects {database} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $database
  set ::start_insts [dict create]
  set ::start_nets [dict create]
  set start_block [[$other getChip] getBlock]
  foreach inst [$start_block getInsts] {
    dict set ::start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$start_block getNets] {
    if {![$net isSpecial]} { dict set ::start_nets [$net getName] 1 }
  }
  odb::dbDatabase_destroy $other
}

proc protect_start_objects {registers} {
  set links [dict create]
  foreach register $registers {
    dict set links [[[$register findITerm SI] getNet] getName] 1
  }
  set protected 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $::start_nets $name] && ![dict exists $links $name]} {
      set_dont_touch [get_nets $name]
      incr protected
    }
  }
  puts "ECO1 $protected release 1.0 nets dont_touch, [dict size $links] scan links into new registers free"
}

proc report_new_paths {registers} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay min -format full_clock_expanded -digits 1
  foreach register $registers {
    set name [$register getName]
    foreach delay {max min} {
      report_checks -path_delay $delay -through [get_pins $name/QN] -format full_clock_expanded -digits 1
      foreach pin {D SI} {
        report_checks -path_delay $delay -to [get_pins $name/$pin] -format full_clock_expanded -digits 1
      }
    }
  }
}

# ROUTE
# The wires of every net whose pins changed are destroyed, with the nets of
# the cells beside a new cell (within a micron in the same or a next row),
# whose access points a new cell can take. Port nets are left out of that
# widening, as in release 1.0's ECO stages. The detailed route retries a pin
# without access point (DRT-1231) after destroying that net's wire too.
proc route_changes {log tag} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::inst_before $name] || [dict get $::inst_before $name] ne $now} {
      lappend changed $inst
    }
  }
  set row_height [expr {round(0.27 * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set touched [dict create]
  set neighbours [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      if {![dict exists $rows $y]} { continue }
      foreach entry [dict get $rows $y] {
        lassign $entry x_min x_max other
        if {$x_max >= [$box xMin] - $dbu && $x_min <= [$box xMax] + $dbu} {
          dict set neighbours [$other getName] $other
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  foreach inst [dict values $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 0} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO1 $tag: [llength $changed] cells new or changed, [dict size $neighbours] cells beside them, [dict size $touched] nets to route again"
  set ::rerouted [dict size $touched]
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_$tag.rpt
  set attempts 0
  while {[catch {detailed_route -output_drc $report_dir/${tag}_drc.rpt -droute_end_iter 16 -or_seed 1 -verbose 1} message]} {
    incr attempts
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempts > 4 || [llength $pins] == 0} {
      error "ECO1 detailed route failed: $message"
    }
    regexp {^(.*)/([^/]+)$} [lindex $pins end] -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "ECO1 detailed route failed at [lindex $pins end]" }
    set net [[$inst findITerm $pin_name] getNet]
    puts "ECO1 route attempt $attempts stopped at [lindex $pins end], destroying the wire of [$net getName]"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# EXTRACTION
# As in release 1.0's ECO stages, every wire is copied before OpenRCX
# reorders it and put back after, so the router later reads them unchanged.
proc extract {tag} {
  global platform_dir report_dir
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} { continue }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy [list [$wire length] [$wire count]]
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$tag.spef
  set differ 0
  foreach {net copy size} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    set wire [$net getWire]
    if {[list [$wire length] [$wire count]] ne $size} { incr differ }
  }
  if {$differ > 0} {
    error "$differ wires differ from their copies after extraction"
  }
  read_spef $report_dir/$tag.spef
}

# REPORT
proc report_eco {tag registers} {
  set block [ord::get_db_block]
  puts "ECO1 $tag timing at SS in mode_a"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach register $registers {
    set name [$register getName]
    report_checks -path_delay max -to [get_pins $name/D] -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -from [get_pins $name/CLK] -format full_clock_expanded -digits 1
  }
  lassign [new_objects] insts nets
  puts "ECO1 $tag: [llength $insts] cells added, [expr {[dict size $::inst_before] + [llength $insts] - [llength [$block getInsts]]}] removed, [llength $nets] nets added, $::rerouted nets routed again"
  report_design_area
}

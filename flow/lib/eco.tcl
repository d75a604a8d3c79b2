# ECO ON THE ROUTED DATABASE
# One corner is loaded per session (SS for setup, FF for hold), because with
# both loaded the generated clocks take the slow corner's latency at the fast
# one. Parasitics come from the routed wires.
source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set report_dir $::env(FLOW_DIR)/reports
set corner $::env(ECO_CORNER)
set repair $::env(ECO_REPAIR)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "mode_a"}]
set tag ${repair}_$mode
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
file mkdir $report_dir
set block [ord::get_db_block]

# NET NAMES
# The designed clock trees name each buffer's output net after the buffer,
# and a SPEF reader then takes the net's nodes (name:index) for pins of the
# instance, so those nets lose their parasitics. They are renamed first.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

define_process_corner -ext_model_index 0 X

# OpenRCX orders every wire of the block again before it extracts, which
# rewrote all 91,698 routed nets here. The detailed router then read the
# rewritten wires as broken (2.7 million markers in its first pass and
# checkConnectivity breaks on untouched nets), so each wire is copied first
# and put back once the parasitics are written.
proc extract {} {
  global platform_dir report_dir tag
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
  write_spef $report_dir/eco_$tag.spef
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
  read_spef $report_dir/eco_$tag.spef
}

extract
puts "ECO $repair in $mode at $corner, before"
report_worst_slack -max
report_worst_slack -min
report_tns

# CONNECTIVITY BEFORE
# A net is rerouted when its pins change or when one of its cells moves or
# changes master, so each net's pins and each cell's master and place are
# kept for the comparison.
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

set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set net_before [$net getName] [net_pins $net]
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Unchanged cells are locked through legalisation, so only new and resized
# cells move and the other wires stay valid.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if {$repair eq "setup"} {
  # buffer_ports skips inputs held by case analysis, so a scan_en or test_mode
  # pin that still drives its loads gets a buffer by the pin here, which the
  # electrical repair then builds a tree from. After placement the pin drives
  # its own buffer, and hold repair may add a few more.
  foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    set buffered [expr {[llength $loads] <= 4}]
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
    }
    if {!$buffered} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / double($dbu)}]
      set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $port -location [list $x $y] -buffer_name ${port}_port_buffer
    }
  }
  # A port's net that this stage reroutes can lose its port pin: the router
  # left s_axi_wdata[30] unconnected in the run after 3e34754, and in release
  # 1.0's first setup stage at 4f3981b it stopped with DRT-0206 on 13 north
  # AXI ports after the repair had resized the hold buffers on them, again at
  # each attempt. The setup repair therefore leaves every signal port's net
  # and the cells on it as they are (dont_touch while it runs); scan_en and
  # test_mode are buffered above and stay free. Hold repair is not limited.
  set port_locked {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {scan_en test_mode}} { continue }
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
      if {![$object isDoNotTouch] && $object ni $port_locked} {
        lappend port_locked $object
      }
    }
  }
  # The repair also swapped and sized up the hold buffers of the AXI input
  # paths, whose larger cells the legaliser then moved by up to 13.8 um in the
  # crowded north-west corner, and the route ended with 163 markers there
  # (eb10533). Hold buffers are therefore left as they are as well, so the
  # repair works on the paths' other cells and does not undo hold repair.
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch] && $inst ni $port_locked} {
      lappend port_locked $inst
    }
  }
  foreach object $port_locked {
    $object setDoNotTouch 1
  }
  puts "ECO [llength $port_locked] port nets, cells on them and hold buffers left as they are"
  # The repair leaves a net that a case analysis holds constant alone, so the
  # two ports are released while it runs and held again for the setup repair.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 3 -repair_tns 100 -max_utilization 80 -skip_last_gasp
  foreach object $port_locked {
    $object setDoNotTouch 0
  }
} else {
  # One call can stop with misses left (RSZ-0064) that a second call repairs,
  # as in the shift SS hold session of the run after 3e34754, so it runs up
  # to three times.
  for {set call 0} {$call < 3} {incr call} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 80
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 5} {
      break
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $inst_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The pin strips became hard blockages for the FF hold repair, and the row
# ends that stand in them then fail the row check (1,591 end caps). They have
# served once the new cells are legal, so every blockage goes.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# CHANGED NETS
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne $now} {
    lappend changed $inst
  }
}

# A new or moved cell can take the only access point of a pin beside it
# whose old wire stays, and the router then stopped with DRT-1231 on an
# untouched register, twice in one scratch round. The nets of every cell in
# the same or an adjacent row within a micron of a changed cell are routed
# again as well.
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set reach $dbu
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $rows $y]} { continue }
    foreach entry [dict get $rows $y] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
# A port's net is left out of that widening: in the run after 3e34754 the
# router rerouted s_axi_wdata[30] only for a neighbouring hold buffer and left
# its port pin unconnected (DRT-0206). Its own changes still reroute it below.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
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
puts "ECO [llength $changed] cells changed, [dict size $neighbours] cells beside them"
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO [expr {[llength [$block getInsts]] - [dict size $inst_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco_$tag.rpt

# DETAILED ROUTE
# The changes are local, and a marker that survives 16 rounds has survived
# 50 more in the main route, so the rounds are capped.
# The router can stop with DRT-1231 on a pin of an untouched net whose old
# wire blocks its only access point once new cells stand beside it. The pin
# is read from this session's log, its net's wire is destroyed, and the
# route runs again.
# It can also stop with DRT-0206 after its first round, when its connectivity
# walk finds a net whose routed shapes do not reach one of its pins (release
# 1.0's first setup stage at f7e31c6: s_axi_wdata[13], from its north port to
# a hold buffer). That net's wire is destroyed the same way, so the route
# draws it again from its guides.
# With nothing changed, the router is not run.
set attempts 0
while {$rerouted > 0 && [catch {detailed_route -output_drc $report_dir/eco_${tag}_drc.rpt -droute_end_iter 16 -or_seed 1 -verbose 1} message]} {
  incr attempts
  set channel [open $::env(ECO_LOG) r]
  set log [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  set breaks [regexp -all -inline {checkConnectivity break, net (\S+)} $log]
  if {$attempts > 4 || ([llength $pins] == 0 && [llength $breaks] == 0)} {
    error "ECO detailed route failed: $message"
  }
  # The last stop in the log is this attempt's.
  if {[string last "checkConnectivity break" $log] > [string last "DRT-1231\] Pin" $log]} {
    set net_name [lindex $breaks end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "ECO detailed route failed on net $net_name, which is not in the database"
    }
    puts "ECO route attempt $attempts stopped with a connectivity break on [$net getName], destroying its wire"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  # The log escapes the brackets of a name, which the database may or may not keep.
  set pin [lindex $pins end]
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO detailed route failed at $pin, which is not in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "ECO route attempt $attempts stopped at $pin, destroying the wire of [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

extract
puts "ECO $repair in $mode at $corner, after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(OUTPUT)

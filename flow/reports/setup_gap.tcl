# Setup slack of the worst SS endpoints with global-route parasitics and
# again with the sign-off SPEF, on one routed database.
source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat [cell_lefs {L SL R}] [macro_lefs $macro_masters]] {
  read_lef $lef
}
foreach lib [concat [cell_libs SS {L SL R}] [macro_libs $macro_masters]] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/mode_a.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "the database has no global routes"
}

proc endpoint_slacks {count} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

estimate_parasitics -global_routing
set estimated [endpoint_slacks 200]
read_spef $::env(SPEF)
set extracted [endpoint_slacks 200]

puts [format "%-70s %10s %10s %8s" endpoint global_ps spef_ps gap_ps]
set gaps {}
set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 99]
foreach {endpoint slack} $worst {
  if {![dict exists $estimated $endpoint]} {
    continue
  }
  set before [dict get $estimated $endpoint]
  set after [dict get $extracted $endpoint]
  lappend gaps [expr {$before - $after}]
  puts [format "%-70s %10.1f %10.1f %8.1f" $endpoint $before $after [expr {$before - $after}]]
}
set gaps [lsort -real $gaps]
puts [format "GAP endpoints %d, median %.1f ps, largest %.1f ps" [llength $gaps] \
  [lindex $gaps [expr {[llength $gaps] / 2}]] [lindex $gaps end]]

source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl

# LIBRARIES
# RVT stays in because the RTL instantiates it in the clock switch and the clock muxes.
# STA-1212 is the kit's output-pin timing group. sta alone has no suppress_message.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
set corners $::env(CORNER)
set spef_files $::env(SPEF)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner [lsort -unique [concat $place_vts R]]] [macro_libs $macro_masters]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [cell_libs $corners [lsort -unique [concat $place_vts R]]] [macro_libs $macro_masters]] {
    read_liberty $lib
  }
}

proc read_parasitics {} {
  global corners spef_files
  if {[llength $corners] > 1} {
    foreach corner $corners spef $spef_files {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef_files
  }
}

# SLACKS
# The whole design first, then the paths from the data inputs and to the outputs, which carry the port budgets.
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc worst_slacks {file} {
  set inputs [all_inputs -no_clocks]
  set lines {}
  foreach {name side} {setup max hold min} {
    lappend lines "$name\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
    lappend lines "input_$name\t[worst_slack $side -from $inputs]"
    lappend lines "output_$name\t[worst_slack $side -to [all_outputs]]"
  }
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
}

# SHIFT VIEW
# OpenSTA passes no rising edge through a kit ICG whose ENA or SE is held, so in shift, where test_mode
# holds the scan leg gate's enable, the registers behind that gate would be untimed and the constraints
# would take their port reference registers from the others. Sign-off times them, so every shift session
# here releases the two pins first (flow/lib/shift_view.tcl), before the SDC is read.
proc read_mode_sdc {file} {
  if {$::env(MODE) eq "shift"} {
    source flow/lib/shift_view.tcl
  }
  read_sdc $file
}

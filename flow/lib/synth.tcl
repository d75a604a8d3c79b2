yosys -import
source flow/lib/asap7.tcl
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir/lib $report_dir

# LIBRARIES
# ABC cannot read gzip, so the SS views are unpacked into the build tree.
set synth_libs {}
foreach lib [cell_libs SS $synth_vts] {
  set plain $out_dir/lib/[file rootname [file tail $lib]].lib
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend synth_libs $plain
}
set seq_lib [lsearch -inline $synth_libs *SEQ*]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat [cell_libs SS {L R}] [macro_libs $macro_masters]] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design -G TAPS=$taps {*}$rtl_files
hierarchy -check -top $design
setattr -unset init

# REGISTER ARRAYS
# Arrays are mapped to flops word by word here, because synth would share and
# widen them, and the rtl check pairs registers by name.
yosys proc
memory_collect
memory_map
opt_clean

# Flops are kept through synth so that opt_merge cannot fold registers with
# equal next states (s_axi_awready and s_axi_arready) into one. Later passes
# run with -keepdc, which leaves flops without an initial value unmerged.
setattr -set keep 1 t:\$*dff*

# COARSE AND FINE
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
setattr -unset keep t:\$_*DFF*
yosys rename -wire
opt -purge -keepdc

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# UNIT COUNTS
tee -q -o $report_dir/synth_hier_stat.txt stat -top $design {*}$liberty_args

# SYNCHRONISER INSTANCES
# The scan script keeps these first stages off the ends of the chains.
set channel [open $report_dir/synth_hier_stat.txt r]
set stat_text [read $channel]
close $channel
set channel [open $out_dir/sync_instances.txt w]
foreach {match path} [regexp -all -inline -line "^=== sync_2ff\\\$$design\\.(\\S+) ===" $stat_text] {
  puts $channel $path
}
close $channel

# The hierarchy table gives each instance its own cells only, so the
# submodules are added here to give one figure per unit.
set units {}
set seen {}
set in_table 0
foreach line [split $stat_text "\n"] {
  if {[string match "*=== design hierarchy ===*" $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^\s+(\d+)\s+\S+\s+([^$\s]+)\$[^.\s]+\.(\S+)$} $line match count module path]} {
    if {![dict exists $seen $path]} {
      lappend units [list $path $module $count]
      dict set seen $path 1
    }
  } elseif {$in_table && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line match count module] && $module eq $design} {
    set total_cells $count
  }
}
set channel [open $report_dir/synth_units.txt w]
puts $channel [format "%-44s %-16s %8s %8s" instance module own total]
foreach unit $units {
  lassign $unit path module own
  set total 0
  foreach other $units {
    if {[lindex $other 0] eq $path || [string match "$path.*" [lindex $other 0]]} {
      incr total [lindex $other 2]
    }
  }
  if {$total > 8 && [llength [split $path .]] <= 3} {
    puts $channel [format "%-44s %-16s %8d %8d" $path $module $own $total]
  }
}
puts $channel [format "%-44s %-16s %8s %8d" total $design "" $total_cells]
close $channel

# FLAT NETLIST
flatten
opt_clean -purge
tee -q -o $report_dir/synth_check.txt check -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

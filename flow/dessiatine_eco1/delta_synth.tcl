yosys -import
source flow/lib/asap7.tcl
source flow/dessiatine/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/lib

# LIBRARIES
set liberty_args {}
foreach lib [cell_libs SS L] {
  set plain $out_dir/lib/[file rootname [file tail $lib]].lib
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain
  }
  lappend liberty_args -liberty $plain
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# DELTA LOGIC
# Each cluster is mapped on its own, since the layout places them apart.
foreach cluster {clip_detect clip_status} {
  design -reset
  read_slang --top $cluster flow/dessiatine_eco1/clip_delta.sv
  hierarchy -check -top $cluster
  synth -top $cluster -flatten -noabc
  abc {*}$liberty_args {*}$dont_use_args
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  tee -o $out_dir/${cluster}_stat.txt stat {*}$liberty_args
  write_json $out_dir/$cluster.json
  write_verilog -noattr $out_dir/$cluster.v
}

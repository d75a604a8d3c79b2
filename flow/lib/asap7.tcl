set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# CELL LIBRARIES
# Corner SS is 0.63 V and 100 C, FF 0.77 V and 25 C, TT 0.70 V and 0 C.
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {vts} {
  global lef_dir
  set files {}
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# The fakeram Liberty files have only a typical view, so the same file serves every corner.
proc macro_libs {masters} {
  global lib_dir
  lmap master $masters {string cat $lib_dir/$master.lib}
}

proc macro_lefs {masters} {
  global lef_dir
  lmap master $masters {string cat $lef_dir/$master.lef}
}

# CELLS NEVER USED
# Fractional drives crowd M1 pins, DFFHQx4 has no scan twin, and scan flops,
# clock gates and latches come only from the RTL or the scan script.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

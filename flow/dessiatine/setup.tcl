set design dessiatine
set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 2}]

# SOURCES
# The make file overrides RTL and SDC while the flow is brought up on a trial top.
set rtl_files [lsort [glob rtl/*.sv]]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}
set sdc_main constraints/mode_a.sdc
set sdc_modes {mode_a constraints/mode_a.sdc mode_b constraints/mode_b.sdc}
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc_main $::env(SDC_DIR)/mode_a.sdc
  set sdc_modes [list mode_a $::env(SDC_DIR)/mode_a.sdc mode_b $::env(SDC_DIR)/mode_b.sdc]
}

# MACROS
set macro_masters {
  fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28
}

# SYNTHESIS
# LVT maps the logic and the flops. SLVT is offered to repair only, and its
# share is reported after placement against the 28% cap.
set synth_vts {L}
set place_vts {L SL}
set abc_delay_ps 600                     ;# ABC sees neither wires nor derates
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# FLOORPLAN
set utilisation 0.53
set utilisation_limit 0.62               ;# placed, with scan and repair
set aspect 1.5
set core_margin 2.16
set min_layer M1
set max_layer M7
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# PLACEMENT
set place_density 0.62
set scan_chains 8
set tap_cell TAPCELL_ASAP7_75t_L

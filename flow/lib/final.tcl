source flow/lib/open.tcl
load_design $::env(INPUT)

# BLOCKAGES
# The pin strips became hard blockages for the FF hold repair, and the row
# ends that stand in them fail the row check (1,591 end caps). They have no
# use after routing.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# FILL
# Decap cells go in first, then plain fillers close every gap. Each threshold
# flavour has its own implant, so each needs its own fill cells.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# FINAL VIEWS
set final_dir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $::env(OUTPUT)].v

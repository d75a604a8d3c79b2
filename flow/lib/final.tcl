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

# NET NAMES
# The designed clock trees name each buffer's output net after the buffer.
# Verilog readers refuse a net and a cell of one name, and SPEF readers take
# the net's nodes for the cell's pins, so those nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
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

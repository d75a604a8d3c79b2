source flow/handoff/corner.tcl

read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_parasitics
read_mode_sdc $::env(SDC)

# PORT CLOCKS
# write_timing_model relates arcs only to clocks defined on ports, so the generated clocks are deleted,
# each after those derived from it. The registers of the undivided ones then take their port clock through
# the same cells. The aclk registers are left without a clock, so the register bridge ports get no arcs.
foreach name {aclk_out aclk fbmem_rclk fbmem_wclk core_clk} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock]} {
    delete_generated_clock $clock
  }
}

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(BLOCK) $::env(OUTPUT)

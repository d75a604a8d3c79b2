source flow/handoff/corner.tcl

read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_parasitics
read_mode_sdc $::env(SDC)

worst_slacks $::env(OUTPUT)

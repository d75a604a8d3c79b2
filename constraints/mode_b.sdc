# DCLK_B AND CORE_CLK

set core_period 1017.25

create_clock -name dclk_b -period $core_period [get_ports dclk_b]

# core_clk starts at the switch output, so its latency from the dclk_b pin includes the leg gate and the combining pair.
create_generated_clock -name core_clk -source [get_ports dclk_b] -divide_by 1 \
  [get_pins u_clock_switch.u_combine_inv/Y]

set_clock_uncertainty -setup 30.52 [get_clocks {dclk_b core_clk}]
set_clock_uncertainty -hold 10 [get_clocks {dclk_b core_clk}]

# ACLK

set aclk_period [expr {2 * $core_period}]

# aclk is defined on the test bypass mux after the divider register, because a clock on the register output stops the tree builder.
create_generated_clock -name aclk -source [get_pins u_clock_switch.u_combine_inv/Y] -master_clock core_clk \
  -divide_by 2 [get_pins u_clock_divider.u_bypass_mux.u_cell/Y]

# aclk is forwarded to the register master, which times the bridge ports against it.
create_generated_clock -name aclk_out -source [get_pins u_clock_divider.u_bypass_mux.u_cell/Y] -master_clock aclk \
  -divide_by 1 [get_ports aclk_out]

set_clock_uncertainty -setup 61.04 [get_clocks {aclk aclk_out}]
set_clock_uncertainty -hold 10 [get_clocks {aclk aclk_out}]

# DCLK_A

set dclk_a_period 813.8

# dclk_a runs only the synchronisers and the gate of its own switch leg in this mode.
create_clock -name dclk_a -period $dclk_a_period [get_ports dclk_a]
set_clock_uncertainty -setup 24.42 [get_clocks dclk_a]
set_clock_uncertainty -hold 10 [get_clocks dclk_a]

# FB_CLK

set fb_period 2034.5

create_clock -name fb_clk -period $fb_period [get_ports fb_clk]
set_clock_uncertainty -setup 61.04 [get_clocks fb_clk]
set_clock_uncertainty -hold 10 [get_clocks fb_clk]

# FEEDBACK MACRO CLOCKS

# The macro clock switch ORs a core_clk leg and an fb_clk leg. Each leg is named at its own gate, so that
# the macros are timed against the side that owns their ports and the handover is bounded as a crossing.
create_generated_clock -name fbmem_rclk -source [get_pins u_clock_switch.u_combine_inv/Y] -master_clock core_clk \
  -divide_by 1 [get_pins u_capture.u_fbmem_clock_switch.u_rclk_gate.u_icg/GCLK]
create_generated_clock -name fbmem_wclk -source [get_ports fb_clk] -master_clock fb_clk \
  -divide_by 1 [get_pins u_capture.u_fbmem_clock_switch.u_force_and/Y]

set_clock_uncertainty -setup 30.52 [get_clocks fbmem_rclk]
set_clock_uncertainty -setup 61.04 [get_clocks fbmem_wclk]
set_clock_uncertainty -hold 10 [get_clocks {fbmem_rclk fbmem_wclk}]

# SCAN_CLK

set scan_period 10000

# scan_clk is stopped at every test mux in this mode and serves only as the reference of the scan ports.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE SELECTION

# test_mode low selects the functional input of every test mux.
set_case_analysis 0 [get_ports test_mode]

# scan_en low keeps the scan inputs of the flops out of functional timing.
set_case_analysis 0 [get_ports scan_en]

# Hold the dclk_a and scan legs of the core switch closed, so that only dclk_b reaches core_clk.
# The constant goes on the gate outputs because OpenSTA does not carry a held enable through the gate's latch.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_a.u_icg/GCLK]
set_case_analysis 0 [get_pins u_clock_switch.u_gate_scan.u_icg/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT ELECTRICALS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# SAMPLE INTERFACE

source /opt/signoff/sdc.tcl

set sample_inputs [get_ports {in_i[*] in_q[*] in_valid in_frame}]
set branch_outputs [get_ports {out1_i[*] out1_q[*] out2_i[*] out2_q[*] out_valid out_frame}]
set core_reference [at_mean_arrival core_clk]

set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $branch_outputs
set_output_delay {*}$core_reference -min 0 $branch_outputs

# FEEDBACK INTERFACE

set feedback_inputs [get_ports {fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid}]

# The feedback data is centred on the forwarded fb_clk and is timed at the pin.
set_input_delay -clock fb_clk -max [expr {0.50 * $fb_period}] $feedback_inputs
set_input_delay -clock fb_clk -min [expr {0.50 * $fb_period}] $feedback_inputs

# REGISTER BRIDGE

set bridge_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set bridge_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

# The master launches and samples on aclk_out as it leaves the port.
set_input_delay -clock aclk_out -max [expr {0.55 * $aclk_period}] $bridge_inputs
set_input_delay -clock aclk_out -min 0 $bridge_inputs
set_output_delay -clock aclk_out -max [expr {0.55 * $aclk_period}] $bridge_outputs
set_output_delay -clock aclk_out -min 0 $bridge_outputs

# rst_n holds READY and VALID low through one gate each, because the bridge's synchronised reset clears them
# only some aclk edges after the fall. Its assertion is asynchronous, so bound the port-to-port path with the
# output delay to one aclk period, so that every aclk_out edge a period after the fall sees them low.
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports rst_n] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# SCAN PORTS

set scan_reference [at_mean_arrival scan_clk]

set_input_delay {*}$scan_reference -max [expr {0.20 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max [expr {0.20 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# DCLK_A CROSSINGS

# dclk_a has no fixed phase to dclk_b or to the clocks derived from it. The legs of the core switch hand over
# through two-stage synchronisers in each leg clock, the running leg is reported back to core_clk the same way,
# and a scan chain may pass between the two sides.
# Bound these paths to one dclk_a period and cut their hold.
set_max_delay -ignore_clock_latency $dclk_a_period -from [get_clocks {dclk_b core_clk aclk}] -to [get_clocks dclk_a]
set_max_delay -ignore_clock_latency $dclk_a_period -from [get_clocks dclk_a] -to [get_clocks {dclk_b core_clk aclk}]
set_false_path -hold -from [get_clocks {dclk_b core_clk aclk}] -to [get_clocks dclk_a]
set_false_path -hold -from [get_clocks dclk_a] -to [get_clocks {dclk_b core_clk aclk}]

# FEEDBACK CROSSINGS

# fb_clk has no fixed phase to any other clock. Control crosses through two-stage synchronisers, the macro
# ports change sides only while both legs of the macro clock switch are off, and a scan chain may pass
# between fb_clk and the other clocks.
# Bound these paths to one core period and cut their hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {dclk_a dclk_b core_clk aclk fbmem_rclk}] -to [get_clocks {fb_clk fbmem_wclk}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {fb_clk fbmem_wclk}] -to [get_clocks {dclk_a dclk_b core_clk aclk fbmem_rclk}]
set_false_path -hold -from [get_clocks {dclk_a dclk_b core_clk aclk fbmem_rclk}] -to [get_clocks {fb_clk fbmem_wclk}]
set_false_path -hold -from [get_clocks {fb_clk fbmem_wclk}] -to [get_clocks {dclk_a dclk_b core_clk aclk fbmem_rclk}]

# SCAN CROSSINGS

# The chains are stitched after placement. Before that scan_in drives nothing, and these bounds would match no path.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
  # With scan_en held low the scan ports carry no data, but the scan inputs of the flops keep their timing checks,
  # so scan_in and scan_out still meet the functional clocks at the ends of each chain.
  # Bound these paths to one scan_clk period, as in the shift mode, and cut their hold.
  set_max_delay -ignore_clock_latency $scan_period -from [get_clocks scan_clk] -to [get_clocks {dclk_a dclk_b core_clk aclk fb_clk fbmem_rclk fbmem_wclk}]
  set_max_delay -ignore_clock_latency $scan_period -from [get_clocks {dclk_a dclk_b core_clk aclk fb_clk fbmem_rclk fbmem_wclk}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {dclk_a dclk_b core_clk aclk fb_clk fbmem_rclk fbmem_wclk}]
  set_false_path -hold -from [get_clocks {dclk_a dclk_b core_clk aclk fb_clk fbmem_rclk fbmem_wclk}] -to [get_clocks scan_clk]
}

# ASYNCHRONOUS INPUTS

# rst_n and fb_rst_n enter two-stage synchronisers in every clock that they reset.
# rst_n also reaches the bridge's aclk registers through its gated READY and VALID, and the bridge's own reset clears them after the fall.
# Bound them to one core period, so that the release reaches every first stage within a cycle, and cut their hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n fb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n}]

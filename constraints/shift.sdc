# SCAN_CLK

set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# aclk_out carries scan_clk in this mode, and is defined as a clock so that its port is not timed as data.
create_generated_clock -name aclk_out -source [get_ports scan_clk] -divide_by 1 [get_ports aclk_out]
set_clock_uncertainty -setup 300 [get_clocks aclk_out]
set_clock_uncertainty -hold 10 [get_clocks aclk_out]

# CONVERTER AND FEEDBACK CLOCKS

# These clocks are defined on their ports only. test_mode stops each of them at a switch leg or a test mux, so they reach no register.
create_clock -name dclk_a -period 813.8 [get_ports dclk_a]
create_clock -name dclk_b -period 1017.25 [get_ports dclk_b]
create_clock -name fb_clk -period $scan_period [get_ports fb_clk]

set_clock_uncertainty -setup 24.42 [get_clocks dclk_a]
set_clock_uncertainty -setup 30.52 [get_clocks dclk_b]
set_clock_uncertainty -setup 300 [get_clocks fb_clk]
set_clock_uncertainty -hold 10 [get_clocks {dclk_a dclk_b fb_clk}]

# MODE SELECTION

# test_mode high selects scan_clk at the core switch and at every test mux.
set_case_analysis 1 [get_ports test_mode]

# Hold the converter legs of the core switch closed, so that only scan_clk reaches core_clk.
# The constant goes on the gate outputs because OpenSTA does not carry a held enable through the gate's latch.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_a.u_icg/GCLK]
set_case_analysis 0 [get_pins u_clock_switch.u_gate_b.u_icg/GCLK]

# Hold the write leg of the feedback macro switch closed. test_mode opens the read leg alone.
set_case_analysis 0 [get_pins u_capture.u_fbmem_clock_switch.u_wclk_gate.u_icg/GCLK]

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

# PORTS

source /opt/signoff/sdc.tcl

# Every register runs on scan_clk, so every data port is timed against it.
set clocked_inputs [get_ports {in_i[*] in_q[*] in_valid in_frame fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid
  s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_en scan_in[*]}]
set clocked_outputs [get_ports {out1_i[*] out1_q[*] out2_i[*] out2_q[*] out_valid out_frame
  s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
  irq scan_out[*]}]
set scan_reference [at_mean_arrival scan_clk]

set_input_delay {*}$scan_reference -max [expr {0.20 * $scan_period}] $clocked_inputs
set_input_delay {*}$scan_reference -min 0 $clocked_inputs
set_output_delay {*}$scan_reference -max [expr {0.20 * $scan_period}] $clocked_outputs
set_output_delay {*}$scan_reference -min 0 $clocked_outputs

# rst_n holds the AXI READY and VALID outputs low through one gate each. Bound that path with its output
# delay to one scan_clk period, as the functional modes bound it to one aclk period.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports rst_n] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# ASYNCHRONOUS INPUTS

# rst_n and fb_rst_n enter two-stage synchronisers on scan_clk in this mode.
# Bound them as in the functional modes, to one dclk_a period, and cut their hold.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports {rst_n fb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n}]

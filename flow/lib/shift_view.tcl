# OpenSTA drops the rising CLK to GCLK arc of a kit ICG whose ENA or SE is held, so these two pins are made unknown before read_sdc, which picks the port reference register from the registers it can time.
set_logic_dc [get_pins {
  u_clock_switch.u_gate_scan.u_icg/ENA
  u_capture.u_fbmem_clock_switch.u_rclk_gate.u_icg/SE
}]

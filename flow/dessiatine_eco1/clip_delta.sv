// Logic that the clip monitor adds to release 1.0's netlist, in the polarity the layout offers.

// Every scan flop of the kit has only QN, so each register input here is the
// complement of the register (suffix _n).
module clip_detect (
  input  logic        reset_n,
  input  logic        out_valid_n,
  input  logic [15:0] out1_i_n,
  input  logic [15:0] out1_q_n,
  input  logic [15:0] out2_i_n,
  input  logic [15:0] out2_q_n,
  output logic        clip1_event_d,
  output logic        clip2_event_d
);

  // Full scale on the complement is full scale on the value, since 0x7FFF
  // and 0x8000 are complements of each other.
  function automatic logic full_scale(input logic [15:0] x);
    return x[14:0] == {15{~x[15]}};
  endfunction

  assign clip1_event_d = reset_n & ~out_valid_n & (full_scale(out1_i_n) | full_scale(out1_q_n));
  assign clip2_event_d = reset_n & ~out_valid_n & (full_scale(out2_i_n) | full_scale(out2_q_n));

endmodule

// The read data and irq_level keep release 1.0's next state, which the old
// D net carries, and take a correction where the ECO changes the value.
module clip_status (
  input  logic       reset_n,
  input  logic       execute_n,          // state one-hot bit of S_EXECUTE
  input  logic       window_registers_n,
  input  logic       access_write_n,
  input  logic [7:2] access_address_n,
  input  logic [1:0] access_wdata_n,     // bits 10:9
  input  logic       access_wstrb_n,     // byte lane 1
  input  logic [1:0] sticky_n,           // bits 10:9
  input  logic [1:0] irq_enable_n,       // bits 10:9
  input  logic [1:0] clip_event_n,       // branches 2:1
  input  logic [3:0] rdata_next,         // bits 10, 9, 1, 0
  input  logic       irq_next,
  output logic [3:0] rdata_d,
  output logic       irq_d,
  output logic [1:0] sticky_d,
  output logic [1:0] irq_enable_d
);

  logic       register_access;
  logic       read;
  logic       write;
  logic [7:2] address;
  logic       id_read;
  logic [1:0] clear;
  logic [1:0] sticky;
  logic [1:0] irq_enable;

  assign address         = ~access_address_n;
  assign sticky          = ~sticky_n;
  assign irq_enable      = ~irq_enable_n;
  assign register_access = ~execute_n & ~window_registers_n;
  assign read            = register_access & access_write_n;
  assign write           = register_access & ~access_write_n;

  // ID[1:0] reads 2'b10 in place of 2'b01
  assign id_read    = read & (address == 6'h00);
  assign rdata_d[0] = rdata_next[0] & ~id_read;
  assign rdata_d[1] = rdata_next[1] | id_read;

  // STATUS[10:9] and IRQ_EN[10:9] read as zero in release 1.0
  assign rdata_d[3:2] = rdata_next[3:2]
                      | ({2{read & (address == 6'h03)}} & sticky)
                      | ({2{read & (address == 6'h04)}} & irq_enable);

  assign irq_d = irq_next | (reset_n & |(sticky & irq_enable));

  // STICKY AND ENABLE BITS
  assign clear           = {2{write & (address == 6'h03) & ~access_wstrb_n}} & ~access_wdata_n;
  assign sticky_d        = {2{reset_n}} & ((sticky & ~clear) | ~clip_event_n);
  assign irq_enable_d    = {2{reset_n}} & ((write & (address == 6'h04) & ~access_wstrb_n) ? ~access_wdata_n : irq_enable);

endmodule

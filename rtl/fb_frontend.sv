// Feedback port registers and record writer on fb_clk.
module fb_frontend (
  input  logic        fb_clk,
  input  logic        fb_rst_n,
  input  logic [15:0] fb_i0,
  input  logic [15:0] fb_q0,
  input  logic [15:0] fb_i1,
  input  logic [15:0] fb_q1,
  input  logic        fb_valid,
  input  logic        write_leg_enable,    // this side owns the macros
  input  logic        start_toggle,        // from core_clk
  output logic        activity_toggle,
  output logic        record_done,
  output logic        record_gap,
  output logic [7:0]  mem_ce,
  output logic        mem_we,
  output logic [6:0]  mem_addr,
  output logic [63:0] mem_wdata
);

  logic        fb_reset;
  logic [63:0] port_word;
  logic        port_valid;
  logic        start_sync;
  logic        start_seen;
  logic        start_edge;
  logic        recording;
  logic [9:0]  word_index;

  // ACTIVITY TOGGLE
  // No reset on purpose: it must keep toggling through fb_rst_n so that a long
  // feedback reset is not taken for a stopped clock.
  always_ff @(posedge fb_clk) begin
    activity_toggle <= ~activity_toggle;
  end

  // RESET AND START SYNCHRONIZERS
  reset_sync u_reset_sync (
    .clk   (fb_clk),
    .rst_n (fb_rst_n),
    .reset (fb_reset)
  );

  sync_2ff u_start_sync (
    .clk (fb_clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  assign start_edge = start_sync ^ start_seen;

  // PORT REGISTERS
  always_ff @(posedge fb_clk) begin
    port_word <= {fb_q1, fb_i1, fb_q0, fb_i0};
    port_valid <= fb_valid;
  end

  // RECORD STATE
  always_ff @(posedge fb_clk) begin
    if (fb_reset) begin
      start_seen <= start_sync;
      recording <= 1'b0;
      record_done <= 1'b0;
      record_gap <= 1'b0;
      word_index <= '0;
    end else if (!write_leg_enable) begin
      start_seen <= start_sync;
      recording <= 1'b0;
      record_done <= 1'b0;
    end else if (recording) begin
      word_index <= word_index + 10'd1;
      if (!port_valid) begin
        record_gap <= 1'b1;
      end
      if (word_index == 10'd1023) begin
        recording <= 1'b0;
        record_done <= 1'b1;
      end
    end else if (start_edge) begin
      start_seen <= start_sync;
      if (!record_done) begin
        recording <= 1'b1;
        record_gap <= 1'b0;
        word_index <= '0;
      end
    end
  end

  // MACRO WRITE REGISTERS
  always_ff @(posedge fb_clk) begin
    if (fb_reset) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= recording ? 8'b1 << word_index[9:7] : 8'b0;
      mem_we <= recording;
    end
  end

  // A word taken with fb_valid low is written as zero.
  always_ff @(posedge fb_clk) begin
    mem_addr <= word_index[6:0];
    mem_wdata <= port_valid ? port_word : 64'd0;
  end

endmodule

// Glitch-free core clock switch between dclk_a, dclk_b and scan_clk.
module clock_switch (
  input  logic dclk_a,
  input  logic dclk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic core_clk,

  input  logic reset,          // core_clk domain
  input  logic rate_write,     // aclk register, held one aclk cycle
  input  logic rate_select,
  output logic rate_running    // core_clk domain, 1 = dclk_b
);

  localparam int QUIET_CYCLES = 8;

  logic leg_clock_a;
  logic leg_clock_b;
  logic reset_a;
  logic reset_b;
  logic target_seen_a;
  logic target_seen_b;
  logic other_open_a;          // leg B seen open from leg A
  logic other_open_b;          // leg A seen open from leg B
  logic open_a;
  logic open_b;
  logic quiet_a;
  logic [QUIET_CYCLES-1:0] quiet_history_a;
  logic rate_target;
  logic gated_a;
  logic gated_b;
  logic gated_scan;
  logic core_clk_n;

  // LEG CONTROL CLOCKS

  // The leg registers take scan_clk in test mode like every other register.
  clock_mux u_leg_a_clock_mux (
    .clk0   (dclk_a),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (leg_clock_a)
  );

  clock_mux u_leg_b_clock_mux (
    .clk0   (dclk_b),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (leg_clock_b)
  );

  // LEG A

  reset_sync u_reset_sync_a (
    .clk   (leg_clock_a),
    .rst_n (rst_n),
    .reset (reset_a)
  );

  sync_2ff #(.WIDTH(2)) u_sync_a (
    .clk (leg_clock_a),
    .d   ({rate_target, open_b}),
    .q   ({target_seen_a, other_open_a})
  );

  // In reset, leg A opens only after leg B has been seen closed for QUIET_CYCLES cycles of reset.
  // By then leg B is in reset itself and cannot complete an opening that was under way.
  always_ff @(posedge leg_clock_a) begin
    quiet_history_a <= {quiet_history_a[QUIET_CYCLES-2:0], other_open_a | ~reset_a};
  end

  assign quiet_a = (quiet_history_a == '0);

  always_ff @(posedge leg_clock_a) begin
    if (reset_a) begin
      if (quiet_a)
        open_a <= 1'b1;
    end else begin
      open_a <= ~target_seen_a & ~other_open_a;
    end
  end

  // LEG B

  reset_sync u_reset_sync_b (
    .clk   (leg_clock_b),
    .rst_n (rst_n),
    .reset (reset_b)
  );

  sync_2ff #(.WIDTH(2)) u_sync_b (
    .clk (leg_clock_b),
    .d   ({rate_target, open_a}),
    .q   ({target_seen_b, other_open_b})
  );

  // In reset, leg B never opens and stays open only while leg A is seen closed.
  // The if form also settles an unknown start state to closed in a four-state simulation.
  always_ff @(posedge leg_clock_b) begin
    if (reset_b) begin
      if (open_b && !other_open_b)
        open_b <= 1'b1;
      else
        open_b <= 1'b0;
    end else begin
      open_b <= target_seen_b & ~other_open_b;
    end
  end

  // GATES

  clock_gate u_gate_a (
    .clk         (dclk_a),
    .enable      (open_a & ~test_mode),
    .test_enable (1'b0),
    .gclk        (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (dclk_b),
    .enable      (open_b & ~test_mode),
    .test_enable (1'b0),
    .gclk        (gated_b)
  );

  clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gclk        (gated_scan)
  );

  // COMBINING STAGE

  // NOR3 and inverter instead of an OR3 because the pair has matched rise and fall delays.
  NOR3x2_ASAP7_75t_R u_combine_nor (
    .A (gated_a),
    .B (gated_b),
    .C (gated_scan),
    .Y (core_clk_n)
  );

  INVx4_ASAP7_75t_R u_combine_inv (
    .A (core_clk_n),
    .Y (core_clk)
  );

  // RATE ON CORE_CLK

  sync_2ff #(.WIDTH(1)) u_sync_running (
    .clk (core_clk),
    .d   (open_b),
    .q   (rate_running)
  );

  // The target follows the running leg during reset, so the legs keep it when reset ends.
  always_ff @(posedge core_clk) begin
    if (reset)
      rate_target <= rate_running;
    else if (rate_write)
      rate_target <= rate_select;
  end

endmodule

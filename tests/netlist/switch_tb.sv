`timescale 1ps/1fs

module switch_tb;

  localparam int    LATENCY        = 17;
  localparam int    RECOVERY_EDGES = 64;
  localparam real   MIN_PULSE      = 407.0;
  localparam real   PERIOD_A       = 814.0;
  localparam real   PERIOD_B       = 1017.25;
  localparam real   STOP_INTERVAL  = 1100.0;     // longer than either period
  localparam real   DRIVE_DELAY    = 100.0;
  localparam int    OFFSETS        = 16;
  localparam int    MAX_LINES      = 4096;
  localparam int    MAX_EDGES      = 65536;
  localparam int    AXI_TIMEOUT    = 2000;
  localparam int    STEADY_EDGES   = 300;
`ifdef SDF
  localparam real   SAMPLE_DELAY   = 407.0;
  localparam real   CLOCK_START    = 5000.0;
`else
  localparam real   SAMPLE_DELAY   = DRIVE_DELAY;
  localparam real   CLOCK_START    = 0.0;
`endif

  localparam logic [15:0] REG_CTRL   = 16'h0004;
  localparam logic [15:0] REG_CLOCK  = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] WIN_TABLE  = 16'h0100;
  localparam int          RATE_DONE  = 8;
  localparam int          RATE_B     = 21;

  // PORTS
  logic        dclk_a;
  logic        dclk_b;
  logic        rst_n;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_valid;
  logic        in_frame;
  wire  [15:0] out1_i;
  wire  [15:0] out1_q;
  wire  [15:0] out2_i;
  wire  [15:0] out2_q;
  wire         out_valid;
  wire         out_frame;
  logic        fb_clk;
  logic        fb_rst_n;
  wire         aclk_out;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;
  wire  [7:0]  scan_out;

  dessiatine dut (
    .dclk_a        (dclk_a),
    .dclk_b        (dclk_b),
    .rst_n         (rst_n),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_valid      (in_valid),
    .in_frame      (in_frame),
    .out1_i        (out1_i),
    .out1_q        (out1_q),
    .out2_i        (out2_i),
    .out2_q        (out2_q),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .fb_clk        (fb_clk),
    .fb_rst_n      (fb_rst_n),
    .fb_i0         (16'd0),
    .fb_q0         (16'd0),
    .fb_i1         (16'd0),
    .fb_q1         (16'd0),
    .fb_valid      (1'b0),
    .aclk_out      (aclk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime / 1000.0, message);
  endtask

  // CLOCKS
  // dclk_b starts one sixteenth of a dclk_a period later for every offset step. The timed runs hold every
  // clock low until scan_en and the power-up state have passed their buffers, because a scan register
  // clocked while its SE is still unknown loads X, which the divider and the switch interlock keep for ever.
  int  offset;
  real dclk_b_start;

  initial begin
    dclk_a = 1'b0;
    if (CLOCK_START > 0.0)
      #(CLOCK_START);
    forever #(PERIOD_A / 2.0) dclk_a = ~dclk_a;
  end

  initial begin
    dclk_b = 1'b0;
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    dclk_b_start = CLOCK_START + offset * PERIOD_A / OFFSETS;
    #(dclk_b_start);
    forever #(PERIOD_B / 2.0) dclk_b = ~dclk_b;
  end

  initial begin
    fb_clk = 1'b0;
    #(CLOCK_START + 293.0);
    forever #(PERIOD_A) fb_clk = ~fb_clk;
  end

  // PULSES AT THE COMBINING STAGE
`ifdef RTL
  wire core_clk = dut.u_clock_switch.u_combine_inv.Y;
`elsif SDF
  wire core_clk = dut.u_clock_switch_u_combine_inv.Y;
`else
  wire core_clk = dut.\u_clock_switch.u_combine_inv .Y;
`endif

  realtime last_change;
  bit      changed;
  bit      pulses_armed;
  int      high_pulses;
  int      low_pulses;
  int      short_pulses;
  real     shortest_high;
  real     shortest_low;
  real     width;
  int      reset_pulses;
  real     shortest_in_reset;
  bit      switching;
  bit      running_rate;
  real     steady_shortest [2][2];   // [rate][level]
  real     steady_longest [2][2];
  int      steady_pulses [2][2];
  real     switch_width [MAX_EDGES];
  bit      switch_level [MAX_EDGES];
  int      switch_pulses;

  initial begin
    changed = 0;
    pulses_armed = 0;
    high_pulses = 0;
    low_pulses = 0;
    short_pulses = 0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    reset_pulses = 0;
    shortest_in_reset = 1.0e9;
    switching = 0;
    running_rate = 0;
    switch_pulses = 0;
    for (int rate = 0; rate < 2; rate++)
      for (int level = 0; level < 2; level++) begin
        steady_shortest[rate][level] = 1.0e9;
        steady_longest[rate][level] = 0.0;
        steady_pulses[rate][level] = 0;
      end
  end

`ifdef SDF
  // TIMED RUN
  // The cut, its SDF and the include come from switch_cut.py. Icarus starts every register unknown, which the
  // gate-level switch never leaves, so each register of the cut gets a random state seeded by the offset.
  int power_up_seed;
  int width_violations;
  int width_in_reset;

  `include "switch_cut.svh"

  initial begin
    width_violations = 0;
    width_in_reset = 0;
    $sdf_annotate(`SDF_FILE, dut);
    if (!$value$plusargs("offset=%d", power_up_seed))
      power_up_seed = 0;
    power_up_seed++;
    power_up(power_up_seed);
  end

`endif
  // Pulses in reset are counted apart and not judged, because a random power-up state can hold both legs open.
  always @(core_clk) begin
    if (pulses_armed && $isunknown(core_clk))
      fail("core_clk is unknown");
    if (changed) begin
      width = $floor($realtime - last_change + 1.0e-3);
      if (!pulses_armed) begin
        reset_pulses++;
        if (width < shortest_in_reset)
          shortest_in_reset = width;
      end else if (core_clk == 1'b0) begin
        high_pulses++;
        if (width < shortest_high)
          shortest_high = width;
      end else begin
        low_pulses++;
        if (width < shortest_low)
          shortest_low = width;
      end
      if (pulses_armed && width < MIN_PULSE) begin
        short_pulses++;
`ifndef SDF
        fail($sformatf("%0s pulse of %0.0f ps on core_clk", core_clk ? "low" : "high", width));
`endif
      end
      if (pulses_armed && switching && switch_pulses < MAX_EDGES) begin
        switch_width[switch_pulses] = width;
        switch_level[switch_pulses] = !core_clk;
        switch_pulses++;
      end else if (pulses_armed && !switching) begin
        steady_pulses[running_rate][!core_clk]++;
        if (width < steady_shortest[running_rate][!core_clk])
          steady_shortest[running_rate][!core_clk] = width;
        if (width > steady_longest[running_rate][!core_clk])
          steady_longest[running_rate][!core_clk] = width;
      end
    end
    changed = 1;
    last_change = $realtime;
  end

  // CORE EDGES
  int      edges;
  realtime edge_time [MAX_EDGES];
  int      restart_edge;
  bit      watch_restart;

  initial begin
    edges = 0;
    watch_restart = 0;
    restart_edge = 0;
  end

  always @(posedge core_clk) begin
    edges++;
    if (edges < MAX_EDGES)
      edge_time[edges] = $realtime;
    if (watch_restart && edges > 1 && $realtime - edge_time[edges - 1] > STOP_INTERVAL) begin
      restart_edge = edges;
      watch_restart = 0;
    end
  end

`ifdef SDF
  // DELAY FROM THE DCLK PINS
  // In steady running every core_clk edge must follow the running dclk edge by the SDF delay of the path,
  // which shows that the annotation reached every cell and wire on it.
  localparam real DELAY_TOLERANCE = 0.5;

  realtime dclk_rise [2];
  realtime dclk_fall [2];
  real     seen_delay [2][2];        // [rate][level]
  int      delay_misses;

  initial delay_misses = 0;

  always @(posedge dclk_a) dclk_rise[0] = $realtime;
  always @(negedge dclk_a) dclk_fall[0] = $realtime;
  always @(posedge dclk_b) dclk_rise[1] = $realtime;
  always @(negedge dclk_b) dclk_fall[1] = $realtime;

  function automatic real expected_delay(input bit rate, input bit level);
    if (rate)
      return level ? DCLK_B_RISE_DELAY : DCLK_B_FALL_DELAY;
    return level ? DCLK_A_RISE_DELAY : DCLK_A_FALL_DELAY;
  endfunction

  always @(core_clk) begin
    if (pulses_armed && !switching && !$isunknown(core_clk)) begin
      seen_delay[running_rate][core_clk] = $realtime - (core_clk ? dclk_rise[running_rate] : dclk_fall[running_rate]);
      if (seen_delay[running_rate][core_clk] < expected_delay(running_rate, core_clk) - DELAY_TOLERANCE
          || seen_delay[running_rate][core_clk] > expected_delay(running_rate, core_clk) + DELAY_TOLERANCE) begin
        delay_misses++;
        if (delay_misses <= 5)
          fail($sformatf("core_clk %0s %0.3f ps after dclk_%0s, the SDF gives %0.3f ps",
                         core_clk ? "rise" : "fall", seen_delay[running_rate][core_clk], running_rate ? "b" : "a",
                         expected_delay(running_rate, core_clk)));
      end
    end
  end

`endif
  // CASE FILES
  // The short case with identity coefficients: every branch output equals the separator word of its sample.
  logic [33:0] stim [MAX_LINES];
  logic [63:0] separated [MAX_LINES];
  logic [15:0] params [6];
  int          lines;

  initial begin
    $readmemh("tests/cases/short/params.hex", params);
    lines = int'(params[4]);
    if (lines < 1 || lines > MAX_LINES)
      $fatal(1, "tests/cases/short/params.hex gives %0d stimulus lines", lines);
    $readmemh("tests/cases/short/stim.hex", stim, 0, lines - 1);
    $readmemh("tests/cases/short/sep.hex", separated, 0, lines - 1);
  end

  // SAMPLE ENGINE
  // A sample driven after edge n is taken on edge n + 1 and leaves after edge n + LATENCY. The timed runs
  // drive each sample half a dclk_a period after the edge at the switch output, after the tree has brought
  // that edge to the input registers. The samples reach the table arbiter, which can hold a register access,
  // but the branch outputs come from logic outside the cut and are not judged there.
  bit    traffic;
  bit    comparing;
  int    next_line;
  int    driven_line [MAX_EDGES];
  int    line;
  int    compared;
  int    mismatches;
  int    held_mismatches;
  logic  [65:0] expected;
  logic  [65:0] seen;

  initial begin
    traffic = 0;
    comparing = 0;
    next_line = 0;
    compared = 0;
    mismatches = 0;
    held_mismatches = 0;
    in_i = 16'd0;
    in_q = 16'd0;
    in_valid = 1'b0;
    in_frame = 1'b0;
    for (int index = 0; index < MAX_EDGES; index++)
      driven_line[index] = -1;
  end

  always @(posedge core_clk) begin
    #(SAMPLE_DELAY);
`ifndef SDF
    if (edges > LATENCY && edges < MAX_EDGES && driven_line[edges - LATENCY] >= 0) begin
      line = driven_line[edges - LATENCY];
      if (stim[line][32])
        expected = {stim[line][33], 1'b1, separated[line]};
      else
        expected = '0;
      seen = {out_frame, out_valid, out2_q, out2_i, out1_q, out1_i};
      if (seen !== expected) begin
        if (comparing) begin
          mismatches++;
          if (mismatches <= 10)
            fail($sformatf("edge %0d: outputs %h, expected %h (stim line %0d)",
                           edges, seen, expected, line));
        end else begin
          held_mismatches++;
        end
      end else if (comparing) begin
        compared++;
      end
    end
`endif
    if (traffic && edges < MAX_EDGES) begin
      {in_frame, in_valid, in_q, in_i} = stim[next_line];
      driven_line[edges] = next_line;
      next_line = (next_line + 1) % lines;
    end else begin
      in_valid = 1'b0;
      in_frame = 1'b0;
    end
  end

  // AXI MASTER
  // Inputs change DRIVE_DELAY after an aclk_out edge. Without delays the outputs are read at that time too,
  // where they hold until the next edge. With the SDF they are read at the next edge itself, which that
  // edge's own changes reach only later.
  task automatic bus_cycle();
    @(posedge aclk_out);
    #(DRIVE_DELAY);
  endtask

  task automatic sample_point();
`ifdef SDF
    @(posedge aclk_out);
`endif
  endtask

  task automatic drive_point();
`ifdef SDF
    #(DRIVE_DELAY);
`else
    bus_cycle();
`endif
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit answered;
    bit address_fires;
    bit data_fires;
    bit answer_fires;
    int cycles;
    bus_cycle();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_taken = 0;
    data_taken = 0;
    answered = 0;
    cycles = 0;
    while (!answered) begin
      sample_point();
      address_fires = s_axi_awvalid && s_axi_awready;
      data_fires = s_axi_wvalid && s_axi_wready;
      answer_fires = address_taken && data_taken && s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      drive_point();
      if (address_fires) begin
        address_taken = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_fires) begin
        data_taken = 1;
        s_axi_wvalid = 1'b0;
      end
      answered = answer_fires;
      cycles++;
      if (cycles > AXI_TIMEOUT)
        $fatal(1, "AXI write to 0x%04h got no response in %0d aclk cycles", address, AXI_TIMEOUT);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit answered;
    bit address_fires;
    bit answer_fires;
    int cycles;
    bus_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    address_taken = 0;
    answered = 0;
    cycles = 0;
    while (!answered) begin
      sample_point();
      address_fires = s_axi_arvalid && s_axi_arready;
      answer_fires = address_taken && s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      response = s_axi_rresp;
      drive_point();
      if (address_fires) begin
        address_taken = 1;
        s_axi_arvalid = 1'b0;
      end
      answered = answer_fires;
      cycles++;
      if (cycles > AXI_TIMEOUT)
        $fatal(1, "AXI read of 0x%04h got no response in %0d aclk cycles", address, AXI_TIMEOUT);
    end
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, response));
  endtask

  task automatic wait_edges(input int count);
    int target;
    target = edges + count;
    while (edges < target)
      @(posedge core_clk);
  endtask

  // RATE CHANGE
  function automatic real phase(input real moment, input real first_rise, input real period);
    return moment - first_rise - period * $floor((moment - first_rise) / period);
  endfunction

  task automatic switch_rate(input bit rate);
    logic [31:0] data;
    logic [1:0]  response;
    real         period;
    real         interval;
    int          start_edge;

    start_edge = edges;
    comparing = 0;
    switching = 1;
    watch_restart = 1;
    restart_edge = 0;
    write_checked(REG_CLOCK, {31'd0, rate});

    // The read data of the timed runs comes from logic outside the cut, so only the responses are judged there.
    axi_read(REG_CLOCK, data, response);
`ifdef SDF
    if (response !== 2'b00)
      fail($sformatf("CLOCK read answered %b after the write of rate %0d", response, rate));
`else
    if (response !== 2'b00 || data[0] !== rate)
      fail($sformatf("CLOCK reads %h (%b) after the write of rate %0d", data, response, rate));
`endif
    axi_read(REG_STATUS, data, response);
`ifndef SDF
    if (data[RATE_DONE] !== 1'b1 || data[RATE_B] !== rate)
      fail($sformatf("STATUS reads %h after the switch to rate %0d", data, rate));
`endif
    write_checked(REG_STATUS, 32'd1 << RATE_DONE);

    while (restart_edge == 0 && edges < start_edge + 1000)
      @(posedge core_clk);
    if (restart_edge == 0) begin
      fail($sformatf("core_clk did not stop and restart for rate %0d", rate));
      running_rate = rate;
      switching = 0;
      return;
    end
    while (edges < restart_edge + RECOVERY_EDGES - 1)
      @(posedge core_clk);

    period = rate ? PERIOD_B : PERIOD_A;
    for (int edge_index = restart_edge + 1; edge_index < restart_edge + RECOVERY_EDGES; edge_index++) begin
      interval = edge_time[edge_index] - edge_time[edge_index - 1];
      if (interval < period - 1.0 || interval > period + 1.0)
        fail($sformatf("new core_clk period %0.3f ps at edge %0d, expected %0.2f ps", interval, edge_index, period));
    end
    $display("SWITCH to %s: core_clk stopped for %0.3f ns, restart %0.0f ps after a %s rise",
             rate ? "dclk_b" : "dclk_a", (edge_time[restart_edge] - edge_time[restart_edge - 1]) / 1000.0,
             rate ? phase(edge_time[restart_edge], CLOCK_START + PERIOD_A / 2.0, PERIOD_A)
                  : phase(edge_time[restart_edge], dclk_b_start + PERIOD_B / 2.0, PERIOD_B),
             rate ? "dclk_a" : "dclk_b");
    comparing = 1;
    running_rate = rate;
    switching = 0;
  endtask

`ifdef SDF
  // TIMED PULSE RULE
  // A pulse during a switch must be at least the shorter steady pulse of the same level of the two clocks.
  task automatic judge_timed_pulses();
    real limit [2];
    real shortest [2];
    int  under;
    int  count [2];

    for (int level = 0; level < 2; level++) begin
      limit[level] = steady_shortest[0][level] < steady_shortest[1][level] ? steady_shortest[0][level]
                                                                           : steady_shortest[1][level];
      shortest[level] = 1.0e9;
      count[level] = 0;
      for (int rate = 0; rate < 2; rate++) begin
        if (steady_pulses[rate][level] == 0)
          fail($sformatf("no steady %0s pulses of dclk_%0s", level ? "high" : "low", rate ? "b" : "a"));
        else if (steady_longest[rate][level] - steady_shortest[rate][level] > 1.0)
          fail($sformatf("steady %0s pulses of dclk_%0s spread from %0.0f to %0.0f ps", level ? "high" : "low",
                         rate ? "b" : "a", steady_shortest[rate][level], steady_longest[rate][level]));
      end
    end

    under = 0;
    for (int index = 0; index < switch_pulses; index++) begin
      count[switch_level[index]]++;
      if (switch_width[index] < shortest[switch_level[index]])
        shortest[switch_level[index]] = switch_width[index];
      if (switch_width[index] < limit[switch_level[index]]) begin
        under++;
        if (under <= 10)
          fail($sformatf("%0s pulse of %0.0f ps on core_clk during a switch, under the steady %0.0f ps",
                         switch_level[index] ? "high" : "low", switch_width[index], limit[switch_level[index]]));
      end
    end
    if (count[0] == 0 || count[1] == 0)
      fail("no core_clk pulses during the switches");
    if (width_violations > 0)
      fail($sformatf("%0d pulse width or period violations at cell pins", width_violations));

    // The samples must change inside the window that the constraints give them, from the mean core_clk
    // arrival to 45% of a dclk_a period after it.
    if (SAMPLE_DELAY < CORE_CLK_MEAN_ARRIVAL || SAMPLE_DELAY > CORE_CLK_MEAN_ARRIVAL + 0.45 * PERIOD_A)
      fail($sformatf("samples driven %0.0f ps after core_clk, outside the input window from its mean arrival of %0.1f ps",
                     SAMPLE_DELAY, CORE_CLK_MEAN_ARRIVAL));

    $display("STEADY offset %0d: dclk_a high %0.0f ps, low %0.0f ps, dclk_b high %0.0f ps, low %0.0f ps",
             offset, steady_shortest[0][1], steady_shortest[0][0], steady_shortest[1][1], steady_shortest[1][0]);
    $display("SWITCHING offset %0d: %0d high, %0d low, shortest high %0.0f ps, shortest low %0.0f ps, %0d under the steady pulses",
             offset, count[1], count[0], shortest[1], shortest[0], under);
    $display("DELAY offset %0d: dclk_a rise %0.3f ps, fall %0.3f ps, dclk_b rise %0.3f ps, fall %0.3f ps, %0d off the SDF",
             offset, seen_delay[0][1], seen_delay[0][0], seen_delay[1][1], seen_delay[1][0], delay_misses);
    $display("WIDTH offset %0d: %0d clock pins on %0d nets, %0d violations, %0d in reset not judged",
             offset, CHECKED_PINS, CHECKED_NETS, width_violations, width_in_reset);
  endtask

`endif
  // SEQUENCE
  logic [27:0] table_words [64];
  logic [31:0] data;
  logic [1:0]  response;
  bit          start_rate;
  real         period_seen;

  initial begin
    #(100.0 * 1000000);
    $fatal(1, "switch simulation still running at 100 us");
  end

  initial begin
    errors = 0;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    $readmemh("tests/cases/short/table.hex", table_words);
`ifdef SDF
    if (SETTLE_TIME >= CLOCK_START)
      fail($sformatf("the register inputs of the cut settle %0.1f ps after time zero, after the clocks start at %0.0f ps",
                     SETTLE_TIME, CLOCK_START));
`endif

    #20000 fb_rst_n = 1'b1;
    #40000 rst_n = 1'b1;
`ifdef SDF
    // The rate is read from the core_clk period, because CLOCK reads back through logic outside the cut.
    running_rate = edge_time[edges] - edge_time[edges - 1] > (PERIOD_A + PERIOD_B) / 2.0;
    period_seen = edge_time[edges] - edge_time[edges - 1];
    if (period_seen < (running_rate ? PERIOD_B : PERIOD_A) - 1.0 || period_seen > (running_rate ? PERIOD_B : PERIOD_A) + 1.0)
      fail($sformatf("core_clk period %0.3f ps at the end of reset", period_seen));
`endif
    pulses_armed = 1;
`ifdef SDF
    // Every register access waits for an aclk_out edge, so the run stops here rather than at the time limit.
    if ($isunknown(aclk_out)) begin
      fail("aclk_out is unknown at the end of reset");
      $fatal(1, "switch simulation failed");
    end
`endif

    // The switch keeps a dclk_b leg that was running at power-up, so the first change goes to the other rate.
    axi_read(REG_CLOCK, data, response);
`ifdef SDF
    start_rate = running_rate;
`else
    start_rate = data[0];
`endif
    $display("RATE after reset: %0d", start_rate);

    for (int entry = 0; entry < 64; entry++)
      write_checked(WIN_TABLE + 16'(4 * entry), {4'd0, table_words[entry]});
    write_checked(REG_CTRL, 32'd1);
    wait_edges(4);
    traffic = 1;
    wait_edges(LATENCY + 1);
    comparing = 1;
    wait_edges(STEADY_EDGES);

    switch_rate(!start_rate);
    wait_edges(STEADY_EDGES);
    switch_rate(start_rate);
    wait_edges(STEADY_EDGES);

    $display("PULSES offset %0d: %0d high, %0d low, shortest high %0.0f ps, shortest low %0.0f ps, %0d under %0.0f ps",
             offset, high_pulses, low_pulses, shortest_high, shortest_low, short_pulses, MIN_PULSE);
    $display("PULSES offset %0d in reset: %0d, shortest %0.0f ps, not judged", offset, reset_pulses, shortest_in_reset);
`ifdef SDF
    judge_timed_pulses();
`else
    if (compared < 3 * STEADY_EDGES)
      fail($sformatf("only %0d outputs compared", compared));
    $display("OUTPUTS offset %0d: %0d compared, %0d wrong, %0d differed inside the recovery windows",
             offset, compared, mismatches, held_mismatches);
`endif
    if (errors == 0) begin
      $display("SWITCH PASS offset %0d", offset);
      $finish;
    end else begin
      $display("SWITCH FAIL offset %0d: %0d errors", offset, errors);
      $fatal(1, "switch simulation failed");
    end
  end

endmodule

`ifdef SDF
// Minimum pulse width and period on one clock net, with the tightest limits of its pins.
module pulse_check #(
  parameter string NAME   = "",
  parameter real   HIGH   = 0.0,
  parameter real   LOW    = 0.0,
  parameter real   PERIOD = 0.0
) (
  input pin,
  input armed
);

  real  now;
  real  last_rise;
  real  last_fall;
  bit   rose;
  bit   fell;
  logic previous;

  initial begin
    rose = 0;
    fell = 0;
  end

  task report_unknown();
    if (armed) begin
      switch_tb.width_violations++;
      if (switch_tb.width_violations <= 10)
        $display("FAIL %0.3f ns: %0s is unknown", $realtime / 1000.0, NAME);
    end
  endtask

  task report(input string what, input real width, input real limit);
    if (!armed) begin
      switch_tb.width_in_reset++;
      if (switch_tb.width_in_reset <= 5)
        $display("IN RESET %0.3f ns: %0s of %0.3f ps on %0s, the SDF asks for %0.3f ps, not judged",
                 now / 1000.0, what, width, NAME, limit);
    end else begin
      switch_tb.width_violations++;
      if (switch_tb.width_violations <= 10)
        $display("FAIL %0.3f ns: %0s of %0.3f ps at %0s, the SDF asks for %0.3f ps",
                 now / 1000.0, what, width, NAME, limit);
    end
  endtask

  // Only edges between known levels are measured, and an unknown level after reset is a violation. A net
  // that is already unknown when reset ends need not change again, so every net is also looked at then.
  always @(posedge armed)
    if ($isunknown(pin))
      report_unknown();

  always @(pin) begin
    now = $realtime;
    case ({previous, pin})
      2'b01: begin
        if (fell && now - last_fall < LOW)
          report("low pulse", now - last_fall, LOW);
        if (rose && now - last_rise < PERIOD)
          report("period", now - last_rise, PERIOD);
        rose = 1;
        last_rise = now;
      end
      2'b10: begin
        if (rose && now - last_rise < HIGH)
          report("high pulse", now - last_rise, HIGH);
        fell = 1;
        last_fall = now;
      end
      default:
        if ($isunknown(pin)) begin
          rose = 0;
          fell = 0;
          report_unknown();
        end
    endcase
    previous = pin;
  end

endmodule
`endif

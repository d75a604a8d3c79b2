`timescale 1ns/1ps

module dessiatine_comp_tb;

  localparam int TAPS      = 2;
  localparam int LATENCY   = 18;
  localparam int TERMS     = 4 * TAPS;
  localparam int PASSES    = TERMS * (TERMS + 1) / 2 + TERMS;
  localparam int CAPTURE_WORDS  = 2048;
  localparam int POWER_WORDS    = 256;
  localparam int FEEDBACK_WORDS = 1024;
  localparam int MAX_LINES = 16384;
  localparam int LOG_SIZE  = 262144;

  // REGISTER MAP
  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0004;
  localparam logic [15:0] REG_CLOCK     = 16'h0008;
  localparam logic [15:0] REG_STATUS    = 16'h000C;
  localparam logic [15:0] REG_IRQ_EN    = 16'h0010;
  localparam logic [15:0] REG_COEF      = 16'h0014;
  localparam logic [15:0] REG_CAPTURE   = 16'h0018;
  localparam logic [15:0] REG_FB_DELAY  = 16'h001C;
  localparam logic [15:0] REG_CORR_N    = 16'h0020;
  localparam logic [15:0] REG_CORR_D    = 16'h0024;
  localparam logic [15:0] REG_CORR_CTRL = 16'h0028;
  localparam logic [15:0] REG_R0        = 16'h002C;
  localparam logic [15:0] REG_SCRATCH   = 16'h0030;
  localparam logic [15:0] REG_INPHASE   = 16'h0034;

  localparam logic [15:0] WIN_TABLE    = 16'h0100;
  localparam logic [15:0] WIN_INPHASE  = 16'h0200;
  localparam logic [15:0] WIN_LIB1     = 16'h0800;
  localparam logic [15:0] WIN_LIB2     = 16'h0C00;
  localparam logic [15:0] WIN_RESULTS  = 16'h1000;
  localparam logic [15:0] WIN_FEEDBACK = 16'h2000;
  localparam logic [15:0] WIN_CAPTURE  = 16'h4000;
  localparam logic [15:0] WIN_POWER    = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4450_1001 | (32'(TAPS) << 8);

  // STATUS BITS
  localparam int CAP_DONE    = 0;
  localparam int CORR_DONE   = 1;
  localparam int COEF_COMMIT = 2;
  localparam int CAP_GAP     = 3;
  localparam int FB_GAP      = 4;
  localparam int FB_RESET    = 5;
  localparam int FB_TIMEOUT  = 6;
  localparam int CORR_ERR    = 7;
  localparam int RATE_DONE   = 8;
  localparam int CAP_BUSY    = 16;
  localparam int CORR_BUSY   = 17;
  localparam int LOAD_BUSY   = 18;
  localparam int COEF_READY  = 19;
  localparam int FB_OWNS     = 20;
  localparam int RATE_B      = 21;
  localparam int RUN_SET     = 22;
  localparam int TABLE_FREE  = 23;

  // OUTPHASING LAWS AND BUDGETS
  localparam int  LAW_IDEAL        = 0;
  localparam int  LAW_EXAMPLE      = 1;
  localparam real PI               = 3.14159265358979;
  localparam real ENVELOPE_BUDGET  = 0.005;
  localparam real SINGULAR_BUDGET  = 0.006;     // address 3, where hg falls to zero with an infinite slope
  localparam real ANGLE_BUDGET_DEG = 0.29;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // PORTS
  logic        dclk_a;
  logic        dclk_b;
  logic        rst_n;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_valid;
  logic        in_frame;
  logic [15:0] out1_i;
  logic [15:0] out1_q;
  logic [15:0] out2_i;
  logic [15:0] out2_q;
  logic        out_valid;
  logic        out_frame;
  logic        fb_clk;
  logic        fb_rst_n;
  logic [15:0] fb_i0;
  logic [15:0] fb_q0;
  logic [15:0] fb_i1;
  logic [15:0] fb_q1;
  logic        fb_valid;
  logic        aclk_out;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dessiatine_comp dut (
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
    .fb_i0         (fb_i0),
    .fb_q0         (fb_q0),
    .fb_i1         (fb_i1),
    .fb_q1         (fb_q1),
    .fb_valid      (fb_valid),
    .aclk_out      (aclk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  bit          protocol_armed;
  bit          edges_armed;
  bit          reset_since_edge;
  longint      grace_until;
  longint      line_step [MAX_LINES];
  int          last_line_driven;
  realtime     step_time [LOG_SIZE];

  typedef class Bench;
  Bench bench;

  // RESULT BOOKKEEPING
  int    errors;
  bit    error_limit_raised;
  string test_name;
  int    seed;

  // CLOCKS
  real   period_a;
  real   half_a;
  real   fb_half;
  bit    fb_running;
  bit    fb_stop_level;
  bit    mode_b;
  longint dclk_a_count;
  longint dclk_b_count;

  initial begin : dclk_a_source
    dclk_a = 1'b0;
    period_a = 0.8138;
    void'($value$plusargs("period_ns=%f", period_a));
    half_a = $ceil(period_a * 500.0) / 1000.0;
    forever begin
      #(half_a) dclk_a = 1'b1;
      #(half_a) dclk_a = 1'b0;
    end
  end

  initial begin : dclk_b_source
    dclk_b = 1'b0;
    #0.131;
    forever begin
      #0.509 dclk_b = 1'b1;
      #0.508 dclk_b = 1'b0;
    end
  end

  // The feedback clock starts on an odd phase so that it never lines up with the converter clocks.
  initial begin : fb_clk_source
    fb_clk = 1'b0;
    fb_half = 0.814;
    fb_running = 1'b1;
    fb_stop_level = 1'b0;
    #0.293;
    forever begin
      #(fb_half);
      if (fb_running)
        fb_clk = ~fb_clk;
      else
        fb_clk = fb_stop_level;
    end
  end

  initial begin
    dclk_a_count = 0;
    dclk_b_count = 0;
  end

  always @(posedge dclk_a) dclk_a_count++;
  always @(posedge dclk_b) dclk_b_count++;

  // CASE FILES
  logic [27:0]  case_table   [64];
  logic [27:0]  case_inphase [64];
  logic [31:0]  case_lib1    [256];
  logic [31:0]  case_lib2    [256];
  logic [15:0]  case_params  [32];
  logic [33:0]  case_stim    [MAX_LINES];
  logic [64:0]  case_expect  [MAX_LINES];
  logic [63:0]  case_sep     [MAX_LINES];
  logic [127:0] case_power   [POWER_WORDS];
  logic [127:0] case_corr    [8 * PASSES];
  logic [31:0]  case_law     [MAX_LINES];
  logic [63:0]  release_sep  [MAX_LINES];    // release 1.0 separator words of the case of the same name
  int           case_lines;
  int           case_expect_lines;
  int           case_f2;
  int           case_capture_line;
  int           case_runs;
  logic [15:0]  case_r0;
  logic [7:0]   case_sets1;
  logic [7:0]   case_sets2;
  bit           case_enable;
  bit           case_has_law;
  bit           case_loaded;
  bit           case_tables;      // the bench's tables, R0 and enable are those of the case, so sep.hex applies

  // SEPARATOR REFERENCE
  logic [27:0] bench_table [64];
  logic [27:0] bench_inphase [64];
  bit          bench_enable;
  logic [15:0] bench_r0;

  // CORRELATION REFERENCE
  logic [63:0] ref_capture  [CAPTURE_WORDS];
  logic [15:0] ref_power    [CAPTURE_WORDS];     // lanes of the power record, one per captured sample
  logic [63:0] ref_feedback [FEEDBACK_WORDS];
  bit          ref_capture_read  [CAPTURE_WORDS];
  bit          ref_power_read    [POWER_WORDS];
  bit          ref_feedback_read [FEEDBACK_WORDS];
  longint      ref_result_re [PASSES];
  longint      ref_result_im [PASSES];

  // AXI MASTER
  localparam real AXI_DRIVE = 0.1;
  localparam int  AXI_TIMEOUT = 4000;

  bit          axi_abort;
  bit          aw_fired;
  bit          w_fired;
  bit          b_fired;
  bit          ar_fired;
  bit          r_fired;
  logic [1:0]  b_sampled;
  logic [1:0]  r_sampled;
  logic [31:0] rdata_sampled;
  int          ready_policy;
  longint      aclk_cycles;
  realtime     last_aw_fire;
  realtime     last_ar_fire;
  realtime     last_b_fire;
  longint      last_aw_step;         // core step that began at the edge of the last AW and W handshakes
  longint      last_w_step;
  int          write_landing;        // core steps from that edge to the cycle the written register holds the value

  // Each channel pair is served by one process, so the handshake loops exist once and callers only queue a request.
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  typedef struct {
    bit          done;
    logic [1:0]  response;
    logic [31:0] data;
  } answer_t;

  request_t write_requests [$];
  request_t read_requests [$];
  answer_t  write_answers [$];
  answer_t  read_answers [$];
  int       writes_queued;
  int       writes_answered;
  int       reads_queued;
  int       reads_answered;

  initial begin : write_server
    request_t request;
    answer_t answer;
    bit address_sent;
    bit data_sent;
    int cycles;
    wait (protocol_armed);
    forever begin
      bench.bus_cycle();
      if (write_requests.size() > 0) begin
        request = write_requests.pop_front();
        answer.done = 0;
        answer.response = 2'b00;
        answer.data = '0;
        if (!axi_abort) begin
          s_axi_awaddr = request.address;
          s_axi_awvalid = 1'b1;
          s_axi_wdata = request.data;
          s_axi_wstrb = request.strobe;
          s_axi_wvalid = 1'b1;
          address_sent = 0;
          data_sent = 0;
          cycles = 0;
          while (!answer.done && !axi_abort && cycles <= AXI_TIMEOUT) begin
            bench.bus_cycle();
            if (axi_abort)
              break;
            if (aw_fired) begin
              address_sent = 1;
              s_axi_awvalid = 1'b0;
            end
            if (w_fired) begin
              data_sent = 1;
              s_axi_wvalid = 1'b0;
            end
            if (b_fired && address_sent && data_sent) begin
              answer.response = b_sampled;
              answer.done = 1;
            end
            cycles++;
          end
          if (!answer.done && !axi_abort)
            bench.fail($sformatf("AXI write to 0x%04h got no response in %0d aclk cycles", request.address, AXI_TIMEOUT));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        write_answers.push_back(answer);
        writes_answered++;
      end
    end
  end

  initial begin : read_server
    request_t request;
    answer_t answer;
    bit address_sent;
    int cycles;
    wait (protocol_armed);
    forever begin
      bench.bus_cycle();
      if (read_requests.size() > 0) begin
        request = read_requests.pop_front();
        answer.done = 0;
        answer.response = 2'b00;
        answer.data = '0;
        if (!axi_abort) begin
          s_axi_araddr = request.address;
          s_axi_arvalid = 1'b1;
          address_sent = 0;
          cycles = 0;
          while (!answer.done && !axi_abort && cycles <= AXI_TIMEOUT) begin
            bench.bus_cycle();
            if (axi_abort)
              break;
            if (ar_fired) begin
              address_sent = 1;
              s_axi_arvalid = 1'b0;
            end
            if (r_fired && address_sent) begin
              answer.data = rdata_sampled;
              answer.response = r_sampled;
              answer.done = 1;
            end
            cycles++;
          end
          if (!answer.done && !axi_abort)
            bench.fail($sformatf("AXI read of 0x%04h got no response in %0d aclk cycles", request.address, AXI_TIMEOUT));
          s_axi_arvalid = 1'b0;
        end
        read_answers.push_back(answer);
        reads_answered++;
      end
    end
  end

  // READY POLICY FOR B AND R
  always @(posedge aclk_out) begin
    #(AXI_DRIVE);
    case (ready_policy)
      0: begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      1: begin
        s_axi_bready = ~s_axi_bready;
        s_axi_rready = ~s_axi_rready;
      end
      default: begin
        s_axi_bready = 1'($urandom_range(0, 1));
        s_axi_rready = 1'($urandom_range(0, 1));
      end
    endcase
  end

  // PROTOCOL CHECKER
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;
  bit     held_bvalid;
  bit     pair_taken;
  bit     held_rvalid;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  int     reset_low_edges;
  int     handshakes_in_reset;

  always @(posedge aclk_out) begin
    aclk_cycles++;
    aw_fired = s_axi_awvalid && s_axi_awready;
    w_fired = s_axi_wvalid && s_axi_wready;
    b_fired = s_axi_bvalid && s_axi_bready;
    ar_fired = s_axi_arvalid && s_axi_arready;
    r_fired = s_axi_rvalid && s_axi_rready;
    b_sampled = s_axi_bresp;
    r_sampled = s_axi_rresp;
    rdata_sampled = s_axi_rdata;

    if (!rst_n) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      held_bvalid = 0;
      held_rvalid = 0;
      pair_taken = 0;
      // Every READY and VALID output is low at each aclk edge while rst_n is low.
      if (reset_low_edges >= 1) begin
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
          bench.fail($sformatf("AXI READY or VALID high while rst_n is low (awready %b wready %b bvalid %b arready %b rvalid %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
      if (reset_low_edges >= 1 && (aw_fired || w_fired || ar_fired))
        handshakes_in_reset++;
    end else if (protocol_armed) begin
      if (held_bvalid && !(s_axi_bvalid && s_axi_bresp == held_bresp))
        bench.fail("B channel: BVALID dropped or BRESP changed before its handshake");
      if (held_rvalid && !(s_axi_rvalid && s_axi_rresp == held_rresp && s_axi_rdata == held_rdata))
        bench.fail("R channel: RVALID dropped or RDATA/RRESP changed before its handshake");
      if ((aw_fired || ar_fired) && (aw_count != b_count || ar_count != r_count))
        bench.fail("an address was accepted while another transfer was still open");
      if (aw_fired && ar_fired)
        pair_taken = 1;
      if (aw_fired) begin
        aw_count++;
        last_aw_fire = $realtime;
        last_aw_step = step + 1;
      end
      if (w_fired) begin
        w_count++;
        last_w_step = step + 1;
      end
      if (ar_fired) begin
        ar_count++;
        last_ar_fire = $realtime;
      end
      if (b_fired) begin
        if (b_count >= aw_count || b_count >= w_count)
          bench.fail("B beat without an open write (repeated response)");
        b_count++;
        last_b_fire = $realtime;
      end
      if (r_fired) begin
        if (r_count >= ar_count)
          bench.fail("R beat without an open read (repeated response)");
        if (pair_taken && b_count < aw_count)
          bench.fail("read answered before the write taken in the same cycle");
        pair_taken = 0;
        r_count++;
      end
      held_bvalid = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      held_rvalid = s_axi_rvalid && !s_axi_rready;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
    end
  end


  // CORE EDGES
  // aclk is core_clk divided by two, so every edge of aclk_out marks one core_clk rising edge.
  longint  step;
  realtime last_edge;
  realtime stop_start;
  int      stops_seen;
  bit      stop_allowed;
  longint  resume_step;
  real     min_edge_interval;
  event    stepped;

  always @(aclk_out) begin
    realtime now;
    now = $realtime;
    if (rst_n)
      reset_low_edges = 0;
    else if ($realtime > 0)
      reset_low_edges++;
    if (edges_armed) begin
      if (now - last_edge < min_edge_interval)
        bench.fail($sformatf("core_clk edges %0.3f ns apart, below two phases of dclk_a", now - last_edge));
      if (now - last_edge > 1.4 && (reset_since_edge || !rst_n)) begin
        bench.note($sformatf("aclk_out paused for %0.3f ns around rst_n", now - last_edge));
      end else if (now - last_edge > 1.4) begin
        stops_seen++;
        stop_start = last_edge;
        if (!stop_allowed)
          bench.fail($sformatf("core_clk stopped for %0.3f ns without a rate change", now - last_edge));
        else
          bench.note($sformatf("core_clk stopped for %0.3f ns", now - last_edge));
        resume_step = step + 1;
        if (grace_until < step + 1 + 64)
          grace_until = step + 1 + 64;
      end
    end
    last_edge = now;
    reset_since_edge = !rst_n;
    #(0.1);
    bench.engine_step();
  end

  always @(negedge rst_n) reset_since_edge = 1;

  // ACLK_OUT EDGES IN TEST MODE
  longint  aclk_rises;
  longint  aclk_falls;
  realtime last_aclk_rise;
  longint  rise_step;

  always @(posedge aclk_out) begin
    aclk_rises++;
    last_aclk_rise = $realtime;
    rise_step = step + 1;
  end

  always @(negedge aclk_out) aclk_falls++;


  // SAMPLE ENGINE
  typedef struct {
    bit          valid;
    bit          frame;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    int          line;
    bit          known;
    bit          exp_valid;
    bit          exp_frame;
    bit          has_data;
    logic [63:0] exp_data;
    bit          has_alternate;
    logic [63:0] alt_data;
  } slot_t;

  localparam int FEED_IDLE     = 0;
  localparam int FEED_QUEUE    = 1;
  localparam int FEED_IDENTITY = 2;
  localparam int FEED_CONSTANT = 3;

  slot_t       ring [64];
  slot_t       sample_queue [$];
  int          feed_mode;
  int          feed_line;
  bit          run_on;
  bit          frame_pending;
  bit          frame_always;
  longint      frame_at;             // step whose sample carries in_frame, if valid
  longint      frame_step;
  int          frame_line;
  bit          check_armed;
  logic [15:0] const_i;
  logic [15:0] const_q;
  logic [63:0] const_expect;
  bit          const_has_data;
  logic [63:0] const_next;
  bit          const_next_valid;
  bit          const_has_alternate;
  logic [63:0] const_alternate;
  bit          const_switched;
  longint      const_switch_step;
  bit          inorder;
  int          expect_pointer;
  longint      first_valid_drive;
  longint      first_valid_output;
  longint      output_count;
  longint      output_mismatches;
  bit          junk_enable;
  bit          quiet_armed;          // outputs must stay zero until run is set again
  longint      quiet_from;

  bit          log_valid [LOG_SIZE];
  logic [15:0] log_i [LOG_SIZE];
  logic [15:0] log_q [LOG_SIZE];
  int          log_line [LOG_SIZE];
  longint      log_output_count [LOG_SIZE];
  longint      log_dclk [LOG_SIZE];

  // Samples offered while core_clk is stopped are lost, so the slot that was on the ports is marked unknown.
  initial begin : junk_source
    forever begin
      wait (junk_enable);
      #0.3;
      if (junk_enable && ($realtime - last_edge) > 1.4) begin
        in_valid = 1'b1;
        in_frame = 1'b0;
        in_i = 16'($urandom);
        in_q = 16'($urandom);
        ring[step % 64].known = 0;
        log_valid[int'(step % LOG_SIZE)] = 0;
      end
    end
  end

  // FEEDBACK SOURCE
  longint      fb_cycle;
  bit          fb_gap [LOG_SIZE];
  logic [63:0] fb_word [LOG_SIZE];
  realtime     fb_time [LOG_SIZE];

  always @(posedge fb_clk) begin
    int index;
    fb_cycle++;
    index = int'(fb_cycle % LOG_SIZE);
    fb_time[index] = $realtime;
    #0.2;
    fb_word[int'((fb_cycle + 1) % LOG_SIZE)] = bench.feedback_pattern(fb_cycle + 1);
    {fb_q1, fb_i1, fb_q0, fb_i0} = bench.feedback_pattern(fb_cycle + 1);
    fb_valid = !fb_gap[int'((fb_cycle + 1) % LOG_SIZE)];
  end

  // RESULTS OF THE LAST LEGAL CORRELATION
  longint held_re [PASSES];
  longint held_im [PASSES];

  // PROCEDURES
  // Every procedure lives in one class so that Verilator compiles it once instead of inlining it at each call.
  class Bench;

  // RESULT BOOKKEEPING
  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns] FAIL %s", $realtime, message);
      if (!error_limit_raised)
        $display("BENCH FAIL");
      $error("%s", message);
    end else if (errors == 41) begin
      $display("[%0.3f ns] FAIL further failures are counted but not printed", $realtime);
      $error("more than 40 failures");
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    note($sformatf("run %s ends with %0d failures", test_name, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic longint mode_dclk_count();
    return mode_b ? dclk_b_count : dclk_a_count;
  endfunction

  // SIGNED ARITHMETIC
  function automatic longint sx16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic [63:0] pack_pair(input longint x1_i, input longint x1_q, input longint x2_i, input longint x2_q);
    return {x2_q[15:0], x2_i[15:0], x1_q[15:0], x1_i[15:0]};
  endfunction

  function automatic string pair_text(input logic [63:0] word);
    return $sformatf("x1=(%0d,%0d) x2=(%0d,%0d)", sx16(word[15:0]), sx16(word[31:16]), sx16(word[47:32]), sx16(word[63:48]));
  endfunction

  // CASE FILES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [10];
    bit    complete;
    folder = {"tests/cases_comp/", name, "/"};
    files = '{"table.hex", "inphase.hex", "lib1.hex", "lib2.hex", "params.hex", "stim.hex", "expect.hex", "sep.hex",
              "power.hex", "corr.hex"};
    complete = 1;
    foreach (files[index]) begin
      if (!file_exists({folder, files[index]})) begin
        fail({"missing vector file ", folder, files[index]});
        complete = 0;
      end
    end
    if (!complete) begin
      finish_run();
    end

    foreach (case_stim[index]) begin
      case_stim[index] = '0;
      case_expect[index] = '0;
      case_sep[index] = '0;
      case_law[index] = 32'hFF00_0000;
    end
    foreach (case_params[index])
      case_params[index] = '0;
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "inphase.hex"}, case_inphase);
    $readmemh({folder, "lib1.hex"}, case_lib1);
    $readmemh({folder, "lib2.hex"}, case_lib2);
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "stim.hex"}, case_stim);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "sep.hex"}, case_sep);
    $readmemh({folder, "power.hex"}, case_power);
    $readmemh({folder, "corr.hex"}, case_corr);
    case_has_law = file_exists({folder, "law.hex"});
    if (case_has_law)
      $readmemh({folder, "law.hex"}, case_law);
    case_r0 = case_params[0];
    case_sets1 = case_params[1][7:0];
    case_sets2 = case_params[2][7:0];
    case_f2 = int'(case_params[3]);
    case_lines = int'(case_params[4]);
    case_expect_lines = int'(case_params[5]);
    case_enable = case_params[6][0];
    case_capture_line = int'(case_params[7]);
    case_runs = int'(case_params[8]);
    note($sformatf("case %s: %0d stim lines, %0d expect lines, F2 %0d, R0 0x%04h, sets 0x%02h then 0x%02h, enable %0d, capture from line %0d",
                   name, case_lines, case_expect_lines, case_f2, case_r0, case_sets1, case_sets2, case_enable, case_capture_line));
    if (case_lines <= 0 || case_lines > MAX_LINES || case_expect_lines > MAX_LINES || case_runs > 8)
      fail("case line counts out of range");
    case_loaded = 1;
    case_tables = 0;
  endtask

  // The release 1.0 separator words of the release case of the same name.
  task automatic load_release_words(input string name);
    string path;
    path = {"tests/cases/", name, "/sep.hex"};
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      finish_run();
    end
    foreach (release_sep[index])
      release_sep[index] = '0;
    $readmemh(path, release_sep);
  endtask

  // SEPARATOR REFERENCE
  function automatic int zero_pairs(input logic [31:0] power);
    int zero_bits;
    zero_bits = 0;
    while (zero_bits < 32 && power[31 - zero_bits] == 1'b0)
      zero_bits++;
    return zero_bits / 2;
  endfunction

  function automatic logic [5:0] table_address(input logic [31:0] power);
    int zero_bits;
    int pairs;
    logic [31:0] mantissa;
    logic [2:0] segment;
    logic [2:0] entry;
    zero_bits = 0;
    while (zero_bits < 32 && power[31 - zero_bits] == 1'b0)
      zero_bits++;
    pairs = zero_bits / 2;
    mantissa = power << (2 * pairs);
    segment = (pairs < 7) ? 3'(pairs) : 3'd7;
    entry = mantissa[31] ? {1'b1, mantissa[30:29]} : {1'b0, mantissa[29:28]};
    return {segment, entry};
  endfunction

  function automatic logic [7:0] table_fraction(input logic [31:0] power);
    int zero_bits;
    logic [31:0] mantissa;
    zero_bits = 0;
    while (zero_bits < 32 && power[31 - zero_bits] == 1'b0)
      zero_bits++;
    mantissa = power << (2 * (zero_bits / 2));
    return mantissa[31] ? mantissa[28:21] : mantissa[27:20];
  endfunction

  function automatic longint interpolate(input logic [27:0] word, input logic [7:0] fraction);
    longint h;
    h = longint'(word[27:12]) + ((longint'($signed(word[11:0])) * longint'(fraction)) >>> 4);
    if (h < 0)
      return 0;
    if (h > 65535)
      return 65535;
    return h;
  endfunction

  // Both branches of the derivative, x1,2 = s (a +/- j g), with a forced to 1/2 while the enable is clear.
  function automatic logic [63:0] separate(input bit valid, input logic [15:0] sample_i, input logic [15:0] sample_q);
    longint s_i;
    longint s_q;
    longint power;
    int pairs;
    logic [5:0] address;
    logic [7:0] fraction;
    longint hg;
    longint ha;
    longint in_i;
    longint in_q;
    longint quad_i;
    longint quad_q;
    if (!valid)
      return 64'd0;
    s_i = sx16(sample_i);
    s_q = sx16(sample_q);
    power = s_i * s_i + s_q * s_q;
    if (power == 0)
      return pack_pair(0, sx16(bench_r0), 0, sat16(-sx16(bench_r0)));
    pairs = zero_pairs(power[31:0]);
    address = table_address(power[31:0]);
    fraction = table_fraction(power[31:0]);
    hg = interpolate(bench_table[address], fraction);
    ha = bench_enable ? interpolate(bench_inphase[address], fraction) : 64'd16384;
    in_i = s_i * ha;
    in_q = s_q * ha;
    quad_i = (s_i * hg) <<< pairs;
    quad_q = (s_q * hg) <<< pairs;
    return pack_pair(sat16((in_i - quad_q + 16384) >>> 15), sat16((in_q + quad_i + 16384) >>> 15),
                     sat16((in_i + quad_q + 16384) >>> 15), sat16((in_q - quad_i + 16384) >>> 15));
  endfunction

  // OUTPHASING LAWS
  // The example law puts abs(s) = 0.5 at 60 degrees: cos(theta) = u (1 + b (1 - u)) with u = min(1, abs(s) / (2 r0)).
  function automatic real law_angle(input int law, input real amplitude, input real r0);
    real u;
    real anchor;
    real spread;
    u = amplitude / (2.0 * r0);
    if (u > 1.0)
      u = 1.0;
    if (law == LAW_IDEAL)
      return $acos(u);
    anchor = 0.5 / (2.0 * r0);
    spread = (0.5 / anchor - 1.0) / (1.0 - anchor);
    return $acos(u * (1.0 + spread * (1.0 - u)));
  endfunction

  // Envelope error of the worse branch as a fraction of r0, and its angle error in degrees. Under the ideal law the
  // envelope target is abs(s) / 2 where that exceeds r0, as the branches cannot be shorter.
  task automatic law_errors(input int law, input logic [63:0] word, input logic [15:0] sample_i, input logic [15:0] sample_q,
                            output real envelope, output real angle);
    real r0;
    real amplitude;
    real theta;
    real target;
    real direction;
    real error;
    real x_i;
    real x_q;
    r0 = real'(sx16(bench_r0));
    amplitude = $sqrt(real'(sx16(sample_i) * sx16(sample_i) + sx16(sample_q) * sx16(sample_q)));
    theta = law_angle(law, amplitude / 32768.0, r0 / 32768.0);
    target = (law == LAW_IDEAL && amplitude / 2.0 > r0) ? amplitude / 2.0 : r0;
    direction = $atan2(real'(sx16(sample_q)), real'(sx16(sample_i)));
    envelope = 0.0;
    angle = 0.0;
    for (int branch = 0; branch < 2; branch++) begin
      x_i = real'(sx16(word[32 * branch +: 16]));
      x_q = real'(sx16(word[32 * branch + 16 +: 16]));
      error = $sqrt(x_i * x_i + x_q * x_q) - target;
      error = (error < 0.0 ? -error : error) / r0;
      if (error > envelope)
        envelope = error;
      error = $atan2(x_q, x_i) - direction - (branch ? -theta : theta);
      while (error > PI)
        error -= 2.0 * PI;
      while (error < -PI)
        error += 2.0 * PI;
      error = (error < 0.0 ? -error : error) * 180.0 / PI;
      if (error > angle)
        angle = error;
    end
  endtask

  // PREDISTORTER REFERENCE
  function automatic logic [31:0] power_of(input logic [15:0] sample_i, input logic [15:0] sample_q);
    longint power;
    power = sx16(sample_i) * sx16(sample_i) + sx16(sample_q) * sx16(sample_q);
    return power[31:0];
  endfunction

  function automatic longint p16_of(input logic [15:0] sample_i, input logic [15:0] sample_q);
    longint power;
    power = sx16(sample_i) * sx16(sample_i) + sx16(sample_q) * sx16(sample_q);
    return power >> 16;
  endfunction

  // Output of one branch for a constant input x with power p16, for the set held in coef (c1 taps, then c3 taps).
  function automatic logic [31:0] predistort_constant(input logic [31:0] x, input longint p16, input logic [31:0] c1 [TAPS], input logic [31:0] c3 [TAPS]);
    longint x_i;
    longint x_q;
    longint gain_re;
    longint gain_im;
    longint sum_re;
    longint sum_im;
    x_i = sx16(x[15:0]);
    x_q = sx16(x[31:16]);
    sum_re = 0;
    sum_im = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      gain_re = sat16(sx16(c1[tap][15:0]) + ((sx16(c3[tap][15:0]) * p16) >>> 14));
      gain_im = sat16(sx16(c1[tap][31:16]) + ((sx16(c3[tap][31:16]) * p16) >>> 14));
      sum_re += x_i * gain_re - x_q * gain_im;
      sum_im += x_i * gain_im + x_q * gain_re;
    end
    sum_re = sat16((sum_re + 8192) >>> 14);
    sum_im = sat16((sum_im + 8192) >>> 14);
    return {sum_im[15:0], sum_re[15:0]};
  endfunction

  // CORRELATION REFERENCE
  function automatic longint wrap48(input longint value);
    logic [47:0] low;
    low = value[47:0];
    return longint'($signed(low));
  endfunction

  task automatic basis(input int term, input int n, output longint re, output longint im);
    int group;
    int branch;
    int order3;
    int tap;
    logic [31:0] x;
    longint power;
    group = term / TAPS;
    tap = term % TAPS;
    branch = group / 2;
    order3 = group % 2;
    x = branch ? ref_capture[n - tap][63:32] : ref_capture[n - tap][31:0];
    re = sx16(x[15:0]);
    im = sx16(x[31:16]);
    if (order3 != 0) begin
      power = longint'(ref_power[n - tap]);
      re = sat16((re * power) >>> 15);
      im = sat16((im * power) >>> 15);
    end
  endtask

  task automatic feedback_sample(input int k, output longint re, output longint im);
    logic [63:0] word;
    word = ref_feedback[k / 2];
    if (k % 2 == 0) begin
      re = sx16(word[15:0]);
      im = sx16(word[31:16]);
    end else begin
      re = sx16(word[47:32]);
      im = sx16(word[63:48]);
    end
  endtask

  task automatic correlate_reference(input int count, input int delay);
    int first;
    int pass;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint acc_re;
    longint acc_im;
    first = (TAPS - 1 > -delay) ? TAPS - 1 : -delay;
    pass = 0;
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        acc_re = 0;
        acc_im = 0;
        for (int n = first; n < count; n++) begin
          basis(i, n, a_re, a_im);
          basis(j, n, b_re, b_im);
          acc_re += a_re * b_re + a_im * b_im;
          acc_im += a_re * b_im - a_im * b_re;
        end
        ref_result_re[pass] = wrap48(acc_re);
        ref_result_im[pass] = wrap48(acc_im);
        pass++;
      end
    end
    for (int i = 0; i < TERMS; i++) begin
      acc_re = 0;
      acc_im = 0;
      for (int n = first; n < count; n++) begin
        basis(i, n, a_re, a_im);
        feedback_sample(n + delay, b_re, b_im);
        acc_re += a_re * b_re + a_im * b_im;
        acc_im += a_re * b_im - a_im * b_re;
      end
      ref_result_re[pass] = wrap48(acc_re);
      ref_result_im[pass] = wrap48(acc_im);
      pass++;
    end
  endtask

  // AXI MASTER
  task automatic bus_cycle();
    @(posedge aclk_out);
    #(AXI_DRIVE);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    request_t request;
    answer_t answer;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    ticket = writes_queued;
    writes_queued++;
    write_requests.push_back(request);
    wait (writes_answered > ticket);
    answer = write_answers.pop_front();
    response = answer.response;
    done = answer.done;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit done);
    request_t request;
    answer_t answer;
    int ticket;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    ticket = reads_queued;
    reads_queued++;
    read_requests.push_back(request);
    wait (reads_answered > ticket);
    answer = read_answers.pop_front();
    data = answer.data;
    response = answer.response;
    done = answer.done;
  endtask

  // AXI ACCESSES
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (done && response != expected)
      fail($sformatf("%s: write 0x%08h to 0x%04h strobe %b answered %0d, expected %0d", what, data, address, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] expected, input string what, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (done && response != expected)
      fail($sformatf("%s: read of 0x%04h answered %0d, expected %0d", what, address, response, expected));
    if (done && response != OKAY && data != 32'd0)
      fail($sformatf("%s: refused read of 0x%04h returned data 0x%08h, expected zero", what, address, data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY, "register write");
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, OKAY, "register read", data);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Poll one STATUS bit until it shows the wanted value; give up after the given number of reads.
  task automatic wait_status(input int bit_index, input bit wanted, input int reads, input string what, output logic [31:0] status);
    int count;
    count = 0;
    status_read(status);
    while (status[bit_index] != wanted && count < reads && !axi_abort) begin
      status_read(status);
      count++;
    end
    if (status[bit_index] != wanted && !axi_abort)
      fail($sformatf("%s: STATUS[%0d] did not become %0d after %0d reads (STATUS 0x%08h)", what, bit_index, wanted, reads, status));
  endtask

  task automatic clear_status(input logic [31:0] bits);
    reg_write(REG_STATUS, bits);
  endtask

  task automatic read_word64(input logic [15:0] base, input int index, input string what, output logic [63:0] word, output logic [1:0] response);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response_low;
    logic [1:0] response_high;
    bit done_low;
    bit done_high;
    axi_read(base + 16'(index * 8), low, response_low, done_low);
    axi_read(base + 16'(index * 8 + 4), high, response_high, done_high);
    word = {high, low};
    response = (response_low != OKAY) ? response_low : response_high;
    if (!done_low || !done_high)
      response = 2'b01;
  endtask

  // SAMPLE ENGINE
  function automatic slot_t idle_slot();
    slot_t slot;
    slot.valid = 0;
    slot.frame = 0;
    slot.sample_i = 16'($urandom);
    slot.sample_q = 16'($urandom);
    slot.line = -1;
    slot.known = 1;
    slot.exp_valid = 0;
    slot.exp_frame = 0;
    slot.has_data = 1;
    slot.exp_data = '0;
    slot.has_alternate = 0;
    slot.alt_data = '0;
    return slot;
  endfunction

  function automatic slot_t line_slot(input int line, input bit identity);
    slot_t slot;
    slot = idle_slot();
    slot.valid = case_stim[line][32];
    slot.frame = case_stim[line][33] && case_stim[line][32];
    slot.sample_i = case_stim[line][15:0];
    slot.sample_q = case_stim[line][31:16];
    slot.line = line;
    slot.has_data = identity;
    if (!identity)
      slot.exp_data = 64'd0;
    else if (case_sep_holds())
      slot.exp_data = case_sep[line];
    else
      slot.exp_data = separate(slot.valid, slot.sample_i, slot.sample_q);
    return slot;
  endfunction

  function automatic slot_t next_slot();
    slot_t slot;
    case (feed_mode)
      FEED_QUEUE: begin
        if (sample_queue.size() > 0)
          slot = sample_queue.pop_front();
        else
          slot = idle_slot();
      end
      FEED_IDENTITY: begin
        slot = line_slot(feed_line, 1);
        slot.frame = 0;
        feed_line = (feed_line + 1) % case_lines;
      end
      FEED_CONSTANT: begin
        slot = idle_slot();
        slot.valid = 1;
        slot.sample_i = const_i;
        slot.sample_q = const_q;
        slot.has_data = const_has_data;
        slot.exp_data = const_expect;
        slot.has_alternate = const_has_alternate;
        slot.alt_data = const_alternate;
      end
      default: slot = idle_slot();
    endcase
    if (slot.valid && (frame_pending || frame_always || step == frame_at)) begin
      slot.frame = 1;
      if (frame_pending) begin
        frame_pending = 0;
        frame_step = step;
        frame_line = slot.line;
      end
      // A frame makes a waiting set active from this sample on.
      if (feed_mode == FEED_CONSTANT && const_next_valid) begin
        const_expect = const_next;
        const_next_valid = 0;
        slot.exp_data = const_expect;
      end
    end else if (slot.valid && slot.frame && feed_mode == FEED_QUEUE) begin
      frame_step = step;
      frame_line = slot.line;
    end
    return slot;
  endfunction

  task automatic engine_step();
    slot_t expected;
    slot_t slot;
    logic [63:0] seen;
    int index;
    step++;
    seen = {out2_q, out2_i, out1_q, out1_i};

    // OUTPUT CHECK
    if (check_armed && step >= LATENCY) begin
      expected = ring[(step - LATENCY) % 64];
      if (out_valid)
        output_count++;
      if (out_valid && first_valid_output < 0 && first_valid_drive >= 0)
        first_valid_output = step;
      if (step >= grace_until && expected.known) begin
        if (out_valid != expected.exp_valid || out_frame != expected.exp_frame) begin
          output_mismatches++;
          fail($sformatf("step %0d: out_valid %b out_frame %b, expected %b %b (line %0d)",
                         step, out_valid, out_frame, expected.exp_valid, expected.exp_frame, expected.line));
        end else if (!out_valid && seen != 64'd0) begin
          output_mismatches++;
          fail($sformatf("step %0d: outputs not zero while out_valid is low: %s", step, pair_text(seen)));
        end else if (out_valid && expected.has_data) begin
          if (expected.has_alternate) begin
            if (seen == expected.alt_data) begin
              if (!const_switched)
                const_switch_step = step;
              const_switched = 1;
            end else if (seen != expected.exp_data || const_switched) begin
              output_mismatches++;
              fail($sformatf("step %0d: outputs %s match neither set pair (old %s, new %s, switched %0d)",
                             step, pair_text(seen), pair_text(expected.exp_data), pair_text(expected.alt_data), const_switched));
            end
          end else if (seen != expected.exp_data) begin
            output_mismatches++;
            fail($sformatf("step %0d: line %0d outputs %s, expected %s", step, expected.line, pair_text(seen), pair_text(expected.exp_data)));
          end
        end
      end
      if (inorder && out_valid) begin
        if (expect_pointer >= case_expect_lines) begin
          fail($sformatf("step %0d: valid output beyond the %0d expect lines", step, case_expect_lines));
        end else begin
          if ({out_frame, seen} != case_expect[expect_pointer]) begin
            output_mismatches++;
            fail($sformatf("expect line %0d: frame %b %s, expected frame %b %s", expect_pointer, out_frame, pair_text(seen),
                           case_expect[expect_pointer][64], pair_text(case_expect[expect_pointer][63:0])));
          end
          log_output_count[expect_pointer % LOG_SIZE] = output_count;
          log_dclk[expect_pointer % LOG_SIZE] = mode_dclk_count();
          expect_pointer++;
        end
      end
    end

    // QUIET AFTER RESET
    // rst_n clears the valid pipeline and CTRL.run, so nothing may leave the datapath until run is set again.
    if (quiet_armed && step >= quiet_from && (out_valid || out_frame || seen != 64'd0))
      fail($sformatf("step %0d: out_valid %b out_frame %b outputs %s after rst_n, before run was set", step, out_valid, out_frame, pair_text(seen)));

    // DRIVE
    slot = next_slot();
    slot.exp_valid = slot.valid && run_on;
    slot.exp_frame = slot.frame && slot.exp_valid;
    if (!slot.exp_valid) begin
      slot.has_data = 1;
      slot.has_alternate = 0;
      slot.exp_data = '0;
    end
    if (slot.exp_valid && first_valid_drive < 0)
      first_valid_drive = step;
    ring[step % 64] = slot;
    if (feed_mode == FEED_QUEUE && slot.line >= 0) begin
      line_step[slot.line] = step;
      last_line_driven = slot.line;
    end
    index = int'(step % LOG_SIZE);
    step_time[index] = $realtime;
    log_valid[index] = slot.valid && run_on;
    log_i[index] = slot.sample_i;
    log_q[index] = slot.sample_q;
    log_line[index] = slot.line;
    in_valid = slot.valid;
    in_frame = slot.frame;
    in_i = slot.sample_i;
    in_q = slot.sample_q;
    -> stepped;
  endtask

  task automatic wait_steps(input int count);
    repeat (count) @(stepped);
  endtask

  task automatic request_frame(output longint step_of_frame);
    frame_pending = 1;
    while (frame_pending)
      @(stepped);
    step_of_frame = frame_step;
  endtask

  // Outputs are not compared for the given number of steps.
  task automatic hold_checks(input longint steps);
    grace_until = step + steps;
  endtask

  // FEEDBACK SOURCE
  function automatic logic [63:0] feedback_pattern(input longint cycle);
    logic [15:0] tag;
    logic [15:0] mix;
    tag = 16'(cycle);
    mix = 16'(cycle * 40503 + 12345);
    return {mix ^ 16'h5A5A, ~mix, mix, tag};
  endfunction

  // The feedback word whose tag is held in fb_i0 was driven for the fb_clk cycle that ends at the returned edge count.
  function automatic longint feedback_cycle_of(input logic [63:0] word);
    longint candidate;
    candidate = (fb_cycle & ~longint'(16'hFFFF)) | longint'(word[15:0]);
    if (candidate > fb_cycle)
      candidate -= 65536;
    return candidate;
  endfunction

  // RESETS
  task automatic assert_rst();
    axi_abort = 1;
    run_on = 0;
    bench_enable = 0;
    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
    quiet_armed = 1;
    quiet_from = step + 6;
    rst_n = 1'b0;
  endtask

  task automatic pulse_rst(input real length);
    assert_rst();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fb_rst(input real length);
    fb_rst_n = 1'b0;
    #(length);
    fb_rst_n = 1'b1;
  endtask

  // The core reset ends within one aclk cycle of rst_n rising and READY follows within two more, so an ID read presented
  // after the fourth aclk edge must be accepted at once.
  task automatic first_access_after_reset(input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    repeat (4) @(posedge aclk_out);
    #(AXI_DRIVE);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_abort = 0;
    hold_checks(LATENCY + 4);
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    bus_cycle();
    if (!ar_fired)
      fail($sformatf("%s: read presented in the first aclk cycle after reset was not accepted at once", what));
    while (!ar_fired)
      bus_cycle();
    s_axi_arvalid = 1'b0;
    while (!r_fired)
      bus_cycle();
    if (r_sampled != OKAY || rdata_sampled != ID_VALUE)
      fail($sformatf("%s: first read after reset gave 0x%08h response %0d", what, rdata_sampled, r_sampled));
  endtask

  // COMMON SEQUENCES
  // The switch registers have no known value at power-up and may wake with the dclk_b leg running, so the rate is read
  // and set to mode A before a run starts.
  task automatic power_up();
    logic [31:0] clock;
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    #100;
    fb_rst_n = 1'b1;
    rst_n = 1'b1;
    @(posedge aclk_out);
    edges_armed = 1;
    protocol_armed = 1;
    first_access_after_reset("power-up");
    check_armed = 1;
    reg_read(REG_CLOCK, clock);
    if (clock[0]) begin
      note("the switch came up in mode B");
      mode_b = 1;
      fb_half = 1.017;
      change_rate(0);
    end
  endtask

  task automatic set_inphase(input bit value);
    reg_write(REG_INPHASE, {31'd0, value});
    bench_enable = value;
  endtask

  // The software sequence: the quadrature window, then the in-phase window, then the enable as the case states.
  // Without in_phase the in-phase window and INPHASE are left alone, as a release 1.0 driver does.
  task automatic program_tables(input bit with_libraries, input bit in_phase);
    for (int index = 0; index < 64; index++) begin
      reg_write(WIN_TABLE + 16'(index * 4), {4'd0, case_table[index]});
      bench_table[index] = case_table[index];
    end
    if (in_phase) begin
      for (int index = 0; index < 64; index++) begin
        reg_write(WIN_INPHASE + 16'(index * 4), {4'd0, case_inphase[index]});
        bench_inphase[index] = case_inphase[index];
      end
    end
    if (with_libraries) begin
      for (int index = 0; index < 256; index++) begin
        reg_write(WIN_LIB1 + 16'(index * 4), case_lib1[index]);
        reg_write(WIN_LIB2 + 16'(index * 4), case_lib2[index]);
      end
    end
    reg_write(REG_R0, {16'd0, case_r0});
    bench_r0 = case_r0;
    if (in_phase)
      set_inphase(case_enable);
    case_tables = in_phase;
  endtask

  task automatic program_table(input bit with_libraries);
    program_tables(with_libraries, 1);
  endtask

  // sep.hex holds while the bench's tables, R0 and enable are those of the case.
  function automatic bit case_sep_holds();
    return case_loaded && case_tables && bench_enable == case_enable && bench_r0 == case_r0;
  endfunction

  task automatic set_run(input bit value);
    logic [31:0] status;
    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
    quiet_armed = 0;
    reg_write(REG_CTRL, {31'd0, value});
    wait_status(RUN_SET, value, 20, "CTRL.run", status);
    wait_steps(4);
    run_on = value;
    hold_checks(LATENCY + 2);
  endtask

  // TIMED REGISTER WRITES
  // A write whose AW and W handshakes fall on a chosen aclk edge, so that the cycle in which the register changes is known
  // ahead of the samples. Both handshakes fall on rising edges of aclk_out, which begin every other core step.
  function automatic longint plan_handshake(input longint earliest);
    longint edge_step;
    edge_step = rise_step;
    while (edge_step < earliest)
      edge_step += 2;
    return edge_step;
  endfunction

  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input longint handshake_step);
    int cycles;
    while (write_requests.size() > 0 || writes_answered < writes_queued || reads_answered < reads_queued)
      bus_cycle();
    do
      @(posedge aclk_out);
    while (step + 1 < handshake_step - 2);
    if (step + 1 != handshake_step - 2)
      fail($sformatf("timed write to 0x%04h: aclk edge at step %0d, none at step %0d", address, step + 1, handshake_step - 2));
    #(AXI_DRIVE);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    while (!(aw_fired && w_fired) && cycles < 20) begin
      bus_cycle();
      cycles++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(aw_fired && w_fired) || last_aw_step != handshake_step || last_w_step != handshake_step)
      fail($sformatf("timed write to 0x%04h taken at steps %0d and %0d, planned for %0d", address, last_aw_step, last_w_step, handshake_step));
    cycles = 0;
    while (!b_fired && cycles < AXI_TIMEOUT) begin
      bus_cycle();
      cycles++;
    end
    if (!b_fired || b_sampled != OKAY)
      fail($sformatf("timed write to 0x%04h answered %0d (B seen %0d)", address, b_sampled, b_fired));
  endtask

  // CTRL.run acts at the input register: a sample presented in cycle n is taken exactly when run is set in cycle n. Under
  // a stream of valid samples the first and the last sample taken give the cycle in which each CTRL write landed, and the
  // same count holds for every register of the bank. Run is left clear.
  task automatic find_write_landing();
    longint handshake;
    longint first_taken;
    longint after_last;
    int landing_on;
    int landing_off;
    if (feed_mode != FEED_CONSTANT || run_on)
      fail("write landing probe needs a constant stream of valid samples with run clear");
    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
    quiet_armed = 0;
    wait_steps(LATENCY + 4);

    handshake = plan_handshake(step + 6);
    timed_write(REG_CTRL, 32'd1, handshake);
    first_taken = -1;
    for (int count = 0; count < 80 && first_taken < 0; count++) begin
      @(stepped);
      if (out_valid)
        first_taken = step - LATENCY;
    end
    landing_on = int'(first_taken - handshake);

    handshake = plan_handshake(step + 6);
    timed_write(REG_CTRL, 32'd0, handshake);
    after_last = -1;
    for (int count = 0; count < 80 && after_last < 0; count++) begin
      @(stepped);
      if (!out_valid)
        after_last = step - LATENCY;
    end
    landing_off = int'(after_last - handshake);

    write_landing = landing_on;
    if (first_taken < 0 || after_last < 0)
      fail("write landing probe: out_valid did not follow CTRL.run");
    else if (landing_on != landing_off)
      fail($sformatf("write landing probe: run set after %0d steps, cleared after %0d", landing_on, landing_off));
    else
      note($sformatf("a register write lands %0d core steps after its AW and W handshake", write_landing));
    wait_steps(LATENCY + 4);
  endtask

  // Switch to the other converter clock; the feedback clock follows the mode.
  task automatic change_rate(input bit to_b);
    logic [31:0] status;
    longint edges_before;
    int stops_before;
    realtime start;
    realtime response_time;
    real measured;
    stop_allowed = 1;
    edges_before = step;
    stops_before = stops_seen;
    fb_half = to_b ? 1.017 : 0.814;
    reg_write(REG_CLOCK, {31'd0, to_b});
    response_time = last_b_fire;
    mode_b = to_b;
    reg_check(REG_CLOCK, 32'h1, {31'd0, to_b}, "first CLOCK read after the rate write");
    wait_status(RATE_DONE, 1, 200, "rate change", status);
    check(status[RATE_B] == to_b, $sformatf("STATUS[21] is %0d after the rate change to mode %s", status[RATE_B], to_b ? "B" : "A"));
    check(stops_seen == stops_before + 1, $sformatf("%0d core_clk stops during one rate change", stops_seen - stops_before));
    check(response_time <= stop_start, $sformatf("rate write answered at %0.3f ns, after core_clk stopped at %0.3f ns", response_time, stop_start));
    clear_status(32'h1 << RATE_DONE);
    reg_check(REG_STATUS, 32'h1 << RATE_DONE, 32'd0, "RATE_DONE after W1C");
    wait_steps(8);
    start = last_edge;
    wait_steps(64);
    measured = (last_edge - start) / 64.0;
    if (to_b)
      check(measured > 1.0172 * 0.99 && measured < 1.0172 * 1.01, $sformatf("core_clk period %0.4f ns in mode B", measured));
    else
      check(measured > 0.8138 * 0.99 && measured < 0.8138 * 1.01, $sformatf("core_clk period %0.4f ns in mode A", measured));
    note($sformatf("rate change to mode %s done, core_clk period %0.4f ns", to_b ? "B" : "A", measured));
    stop_allowed = 0;
  endtask

  task automatic start_coef_load(input logic [3:0] set1, input logic [3:0] set2);
    reg_write(REG_COEF, {23'd0, 1'b1, set2, set1});
  endtask

  task automatic capture_and_wait(output logic [31:0] status);
    reg_write(REG_CAPTURE, 32'd1);
    wait_status(FB_OWNS, 1, 100, "feedback macros handed over", status);
  endtask

  task automatic read_capture(input int first, input int count, input string what);
    logic [63:0] word;
    logic [1:0] response;
    for (int n = first; n < first + count; n++) begin
      read_word64(WIN_CAPTURE, n, what, word, response);
      if (response != OKAY)
        fail($sformatf("%s: capture word %0d answered %0d", what, n, response));
      ref_capture[n] = word;
      ref_capture_read[n] = 1;
    end
  endtask

  task automatic read_feedback(input int first, input int count, input string what);
    logic [63:0] word;
    logic [1:0] response;
    for (int w = first; w < first + count; w++) begin
      read_word64(WIN_FEEDBACK, w, what, word, response);
      if (response != OKAY)
        fail($sformatf("%s: feedback word %0d answered %0d", what, w, response));
      ref_feedback[w] = word;
      ref_feedback_read[w] = 1;
    end
  endtask

  // Power word w holds the p16 lanes of capture words 8 w to 8 w + 7, least significant AXI word first.
  task automatic read_power(input int first, input int count, input string what);
    logic [31:0] part [4];
    logic [1:0] response;
    bit done;
    for (int w = first; w < first + count; w++) begin
      for (int index = 0; index < 4; index++) begin
        axi_read(WIN_POWER + 16'(w * 16 + index * 4), part[index], response, done);
        if (!done || response != OKAY)
          fail($sformatf("%s: power word %0d part %0d answered %0d", what, w, index, response));
      end
      for (int lane = 0; lane < 8; lane++)
        ref_power[8 * w + lane] = part[lane / 2][16 * (lane % 2) +: 16];
      ref_power_read[w] = 1;
    end
  endtask

  // Captured word n belongs to the sample driven n steps after the frame. It is compared with sep.hex for a case line
  // and with the separator reference otherwise, and its power lane with the p16 of that sample.
  task automatic check_capture_words(input longint start_step, input int first, input int count, input bit with_case, input string what);
    int index;
    logic [63:0] expected;
    logic [15:0] expected_power;
    logic [63:0] word;
    int wrong;
    wrong = 0;
    for (int n = first; n < first + count; n++) begin
      index = int'((start_step + n) % LOG_SIZE);
      word = ref_capture[n];
      if (with_case && case_sep_holds() && log_line[index] >= 0)
        expected = log_valid[index] ? case_sep[log_line[index]] : 64'd0;
      else
        expected = separate(log_valid[index], log_i[index], log_q[index]);
      if (word != expected) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: capture word %0d is %s, expected %s (s = (%0d,%0d), valid %0d)", what, n, pair_text(word),
                         pair_text(expected), sx16(log_i[index]), sx16(log_q[index]), log_valid[index]));
      end
      if (!ref_power_read[n / 8])
        read_power(n / 8, 1, what);
      expected_power = log_valid[index] ? 16'(p16_of(log_i[index], log_q[index])) : 16'd0;
      if (ref_power[n] != expected_power) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: power lane %0d is %0d, expected p16 %0d of s = (%0d,%0d), valid %0d", what, n, ref_power[n],
                         expected_power, sx16(log_i[index]), sx16(log_q[index]), log_valid[index]));
      end
    end
    if (wrong > 8)
      fail($sformatf("%s: %0d capture and power mismatches in all", what, wrong));
  endtask

  // Feedback word w must hold the samples of fb_clk cycle start + w, and a word from a gap cycle is zero.
  task automatic check_feedback_words(input int first, input int count, input string what, output longint start_cycle);
    longint cycle;
    logic [63:0] expected;
    int wrong;
    bit anchored;
    wrong = 0;
    anchored = 0;
    start_cycle = 0;
    for (int w = first; w < first + count; w++) begin
      if (ref_feedback_read[w]) begin
        cycle = feedback_cycle_of(ref_feedback[w]);
        if (!anchored && !fb_gap[int'(cycle % LOG_SIZE)] && ref_feedback[w] == feedback_pattern(cycle)) begin
          start_cycle = cycle - longint'(w);
          anchored = 1;
        end
        expected = fb_gap[int'((start_cycle + w) % LOG_SIZE)] ? 64'd0 : feedback_pattern(start_cycle + w);
        if (anchored && ref_feedback[w] != expected) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: feedback word %0d is 0x%016h, expected 0x%016h from fb_clk cycle %0d", what, w, ref_feedback[w], expected,
                           start_cycle + w));
        end
      end
    end
    if (!anchored)
      fail($sformatf("%s: no feedback word matches the driven feedback", what));
    if (wrong > 8)
      fail($sformatf("%s: %0d feedback mismatches in all", what, wrong));
  endtask

  task automatic read_results(input string what, output longint result_re [PASSES], output longint result_im [PASSES]);
    logic [31:0] word [4];
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int part = 0; part < 4; part++)
        read_expect(WIN_RESULTS + 16'(pass * 16 + part * 4), OKAY, what, word[part]);
      result_re[pass] = longint'({word[1], word[0]});
      result_im[pass] = longint'({word[3], word[2]});
    end
  endtask

  // Run one correlation; a legal one is compared with the reference, a refused one must leave the results as they were.
  task automatic correlate(input int count, input int delay, input string what);
    logic [31:0] status;
    longint result_re [PASSES];
    longint result_im [PASSES];
    int first;
    bit legal;
    int wrong;
    first = (TAPS - 1 > -delay) ? TAPS - 1 : -delay;
    legal = count >= TAPS && count <= 2048 && first <= count - 1 && count - 1 + delay <= 2047;
    clear_status(32'h1FF);
    reg_write(REG_CORR_N, 32'(count) & 32'hFFF);
    reg_write(REG_CORR_D, 32'(delay) & 32'hFFF);
    reg_write(REG_CORR_CTRL, 32'd1);
    if (!legal) begin
      wait_steps(200);
      status_read(status);
      check(status[CORR_ERR], $sformatf("%s: N %0d d %0d refused start did not set CORR_ERR (STATUS 0x%08h)", what, count, delay, status));
      check(!status[CORR_DONE] && !status[CORR_BUSY], $sformatf("%s: refused start ran a pass (STATUS 0x%08h)", what, status));
      read_results(what, result_re, result_im);
      wrong = 0;
      for (int pass = 0; pass < PASSES; pass++)
        if (result_re[pass] != held_re[pass] || result_im[pass] != held_im[pass])
          wrong++;
      check(wrong == 0, $sformatf("%s: refused start changed %0d results", what, wrong));
      note($sformatf("%s: N %0d d %0d refused", what, count, delay));
      return;
    end
    wait_status(CORR_DONE, 1, 400 + 8 * count, what, status);
    check(!status[CORR_ERR], $sformatf("%s: legal start N %0d d %0d set CORR_ERR", what, count, delay));
    reg_check(REG_CORR_CTRL, 32'hFF00, 32'(PASSES - 1) << 8, $sformatf("%s: last pass number", what));
    for (int n = 0; n < count; n++) begin
      if (!ref_capture_read[n])
        read_capture(n, 1, what);
      if (!ref_power_read[n / 8])
        read_power(n / 8, 1, what);
    end
    for (int n = first + delay; n <= count - 1 + delay; n++)
      if (!ref_feedback_read[n / 2])
        read_feedback(n / 2, 1, what);
    correlate_reference(count, delay);
    read_results(what, result_re, result_im);
    wrong = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (result_re[pass] != ref_result_re[pass] || result_im[pass] != ref_result_im[pass]) begin
        wrong++;
        if (wrong <= 6)
          fail($sformatf("%s: N %0d d %0d result %0d is (%0d, %0d), expected (%0d, %0d)", what, count, delay, pass,
                         result_re[pass], result_im[pass], ref_result_re[pass], ref_result_im[pass]));
      end
      held_re[pass] = result_re[pass];
      held_im[pass] = result_im[pass];
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d results differ", what, wrong, PASSES));
    note($sformatf("%s: N %0d d %0d, %0d results compared", what, count, delay, PASSES));
  endtask

  `include "tb/comp/dessiatine_comp_runs.svh"

  endclass

  // RUN SELECTION
  initial begin : main
    real watchdog;
    bench = new;
    errors = 0;
    error_limit_raised = $test$plusargs("verilator+error+limit");
    test_name = "workload_a";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // BENCH STATE
    rst_n = 1'b0;
    fb_rst_n = 1'b0;
    in_i = '0;
    in_q = '0;
    in_valid = 1'b0;
    in_frame = 1'b0;
    fb_i0 = '0;
    fb_q0 = '0;
    fb_i1 = '0;
    fb_q1 = '0;
    fb_valid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mode_b = 0;
    axi_abort = 0;
    writes_queued = 0;
    writes_answered = 0;
    reads_queued = 0;
    reads_answered = 0;
    ready_policy = 0;
    aclk_cycles = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    held_bvalid = 0;
    held_rvalid = 0;
    reset_low_edges = 0;
    handshakes_in_reset = 0;
    protocol_armed = 0;
    edges_armed = 0;
    step = 0;
    last_edge = 0;
    stops_seen = 0;
    stop_allowed = 0;
    resume_step = 0;
    min_edge_interval = 2.0 * 0.407 - 0.0015;
    feed_mode = FEED_IDLE;
    feed_line = 0;
    run_on = 0;
    frame_pending = 0;
    frame_always = 0;
    frame_at = -1;
    rise_step = -1;
    last_aw_step = -1;
    last_w_step = -1;
    write_landing = 0;
    frame_step = -1;
    frame_line = -1;
    grace_until = 64'h7FFF_FFFF_FFFF_FFFF;
    check_armed = 0;
    const_i = '0;
    const_q = '0;
    const_expect = '0;
    const_has_data = 0;
    const_next = '0;
    const_next_valid = 0;
    const_has_alternate = 0;
    const_alternate = '0;
    reset_since_edge = 0;
    last_line_driven = -1;
    foreach (line_step[index])
      line_step[index] = -1;
    const_switched = 0;
    const_switch_step = -1;
    inorder = 0;
    expect_pointer = 0;
    first_valid_drive = -1;
    first_valid_output = -1;
    output_count = 0;
    output_mismatches = 0;
    junk_enable = 0;
    quiet_armed = 0;
    quiet_from = 0;
    aclk_rises = 0;
    aclk_falls = 0;
    last_aclk_rise = 0;
    fb_cycle = 0;
    case_loaded = 0;
    case_lines = 1;
    case_expect_lines = 0;
    bench_r0 = 16'h5A82;
    bench_enable = 0;
    case_tables = 0;
    case_has_law = 0;
    foreach (ring[index])
      ring[index] = bench.idle_slot();
    foreach (ring[index])
      ring[index].known = 0;
    for (int index = 0; index < LOG_SIZE; index++) begin
      log_valid[index] = 0;
      log_i[index] = '0;
      log_q[index] = '0;
      log_line[index] = -1;
      log_output_count[index] = 0;
      log_dclk[index] = 0;
      fb_gap[index] = 0;
      fb_word[index] = '0;
      fb_time[index] = 0;
      step_time[index] = 0;
    end
    foreach (bench_table[index]) begin
      bench_table[index] = '0;
      bench_inphase[index] = '0;
    end
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      ref_capture[n] = '0;
      ref_capture_read[n] = 0;
      ref_power[n] = '0;
    end
    for (int w = 0; w < POWER_WORDS; w++)
      ref_power_read[w] = 0;
    for (int w = 0; w < FEEDBACK_WORDS; w++) begin
      ref_feedback[w] = '0;
      ref_feedback_read[w] = 0;
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      held_re[pass] = 0;
      held_im[pass] = 0;
      ref_result_re[pass] = 0;
      ref_result_im[pass] = 0;
    end

    watchdog = 400000.0;
    fork
      begin
        #(watchdog);
        bench.fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog));
        bench.finish_run();
      end
    join_none

    bench.note($sformatf("run %s, seed %0d, dclk_a phases %0.3f ns", test_name, seed, half_a));
    case (test_name)
      "workload_a":      bench.run_workload(0);
      "workload_b":      bench.run_workload(1);
      "rate_switch":     bench.run_rate_switch();
      "capture_corr":    bench.run_capture_corr();
      "fb_faults":       bench.run_fb_faults();
      "axi":             bench.run_axi();
      "coef":            bench.run_coef();
      "resets":          bench.run_resets();
      "zero_and_edges":  bench.run_zero_and_edges();
      "test_mode":       bench.run_test_mode();
      "inphase_default": bench.run_inphase_default();
      default:           bench.fail({"unknown run ", test_name});
    endcase
    bench.finish_run();
  end

endmodule

// Capture control, feedback macro handover and feedback supervision.
module capture_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        fb_rst_n,
  input  logic        cap_start,
  input  logic [15:0] fb_delay,
  input  logic [63:0] sep_word,
  input  logic        sep_valid,
  input  logic        sep_frame,
  input  logic        activity_toggle,     // from fb_clk
  input  logic        record_done,         // from fb_clk
  input  logic        record_gap,          // from fb_clk
  output logic        start_toggle,
  input  logic        read_leg_enable,
  input  logic        write_leg_on,
  output logic        read_leg_request,
  output logic        write_leg_request,
  output logic        write_leg_force_off,
  output logic        fb_select,
  output logic        capture_write,
  output logic [10:0] capture_index,
  output logic [63:0] capture_word,
  output logic        cap_busy,
  output logic        fb_owned,
  output logic        ev_cap_done,
  output logic        ev_cap_gap,
  output logic        ev_fb_gap,
  output logic        ev_fb_reset,
  output logic        ev_fb_timeout
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ_OFF,
    S_WRITE_ON,
    S_WAIT_FRAME,
    S_CAPTURE,
    S_RETURN,
    S_READ_ON
  } state_t;

  state_t      state;
  logic        capture_active;     // a requested capture, not a return after reset
  logic        capturing;
  logic [10:0] capture_count;
  logic [15:0] delay_target;
  logic [15:0] delay_count;
  logic        delay_pending;
  logic        cap_gap_reported;
  logic        timeout_reported;
  logic        fb_run_sync;
  logic        activity_sync;
  logic        done_sync;
  logic        gap_sync;
  logic        activity_last;
  logic        gap_last;
  logic        activity_seen;
  logic        monitoring;
  logic [7:0]  idle_count;
  logic        timeout;
  logic        fb_in_reset;
  logic        frame_start;
  logic [1:0]  write_closed_count;
  logic        write_leg_closed;

  // FEEDBACK SIDE SYNCHRONIZERS
  sync_2ff #(.WIDTH(4)) u_feedback_sync (
    .clk (clk),
    .d   ({fb_rst_n, activity_toggle, record_done, record_gap}),
    .q   ({fb_run_sync, activity_sync, done_sync, gap_sync})
  );

  assign fb_in_reset = ~fb_run_sync;

  always_ff @(posedge clk) begin
    activity_last <= activity_sync;
    gap_last <= gap_sync;
  end

  assign activity_seen = activity_sync ^ activity_last;

  // FB_CLK ACTIVITY MONITOR
  // The toggle flop has no reset, so it is unknown in a four-state simulation
  // until a value is deposited. An unknown toggle is counted as activity here.
  always_comb begin
    case (state)
      S_READ_OFF, S_WRITE_ON, S_WAIT_FRAME, S_CAPTURE, S_RETURN: monitoring = 1'b1;
      default:                                                   monitoring = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= '0;
    end else if (monitoring && !activity_seen) begin
      idle_count <= idle_count + 8'd1;
    end else begin
      idle_count <= '0;
    end
  end

  assign timeout = monitoring & ~activity_seen & (idle_count == 8'd255);

  // WRITE LEG CLOSED
  // A low write_leg_on shows only that the enable register fell. Its clock gate passes the fb_clk pulse of the edge
  // at which it fell, so its output is known low only once fb_clk has toggled again. Two toggles seen with
  // write_leg_on low prove that, since the toggle of the edge at which the enable fell can be seen one core
  // cycle after write_leg_on. An unknown toggle counts here as no toggle.
  always_ff @(posedge clk) begin
    if (reset || write_leg_on) begin
      write_closed_count <= 2'd0;
    end else if (activity_seen && write_closed_count != 2'd2) begin
      write_closed_count <= write_closed_count + 2'd1;
    end
  end

  assign write_leg_closed = (write_closed_count == 2'd2);

  // CAPTURE WRITES
  assign frame_start = (state == S_WAIT_FRAME) & sep_valid & sep_frame & ~reset & ~timeout & ~fb_in_reset;
  assign capture_write = frame_start | capturing;
  assign capture_index = frame_start ? 11'd0 : capture_count;
  assign capture_word = sep_valid ? sep_word : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      capture_count <= '0;
    end else if (frame_start) begin
      capturing <= 1'b1;
      capture_count <= 11'd1;
    end else if (capturing) begin
      capture_count <= capture_count + 11'd1;
      if (capture_count == 11'd2047 || state != S_CAPTURE) begin
        capturing <= 1'b0;
      end
    end
  end

  // FEEDBACK START
  always_ff @(posedge clk) begin
    if (reset) begin
      start_toggle <= 1'b0;
      delay_pending <= 1'b0;
      delay_count <= '0;
    end else if (frame_start) begin
      delay_count <= 16'd1;
      if (delay_target == 16'd0) begin
        start_toggle <= ~start_toggle;
      end else begin
        delay_pending <= 1'b1;
      end
    end else if (state != S_CAPTURE) begin
      delay_pending <= 1'b0;
    end else if (delay_pending) begin
      delay_count <= delay_count + 16'd1;
      if (delay_count == delay_target) begin
        start_toggle <= ~start_toggle;
        delay_pending <= 1'b0;
      end
    end
  end

  // HANDOVER AND CAPTURE SEQUENCE
  // A reset in the middle of a capture still returns the macros through the
  // normal handover, which completes within the minimum reset length.
  always_ff @(posedge clk) begin
    ev_cap_done <= 1'b0;
    ev_cap_gap <= 1'b0;
    ev_fb_reset <= 1'b0;
    ev_fb_timeout <= 1'b0;

    case (state)
      S_IDLE: begin
        read_leg_request <= 1'b1;
        write_leg_request <= 1'b0;
        fb_select <= 1'b0;
        if (cap_start && !reset) begin
          read_leg_request <= 1'b0;
          capture_active <= 1'b1;
          cap_gap_reported <= 1'b0;
          timeout_reported <= 1'b0;
          delay_target <= fb_delay;
          state <= S_READ_OFF;
        end
      end

      S_READ_OFF: begin
        if (reset) begin
          state <= S_RETURN;
        end else if (timeout) begin
          ev_fb_timeout <= capture_active;
          timeout_reported <= 1'b1;
          write_leg_force_off <= 1'b1;
          state <= S_RETURN;
        end else if (!read_leg_enable && !write_leg_on && write_leg_closed) begin
          write_leg_force_off <= 1'b0;
          fb_select <= 1'b1;
          state <= S_WRITE_ON;
        end
      end

      S_WRITE_ON, S_WAIT_FRAME, S_CAPTURE: begin
        if (reset) begin
          write_leg_request <= 1'b0;
          state <= S_RETURN;
        end else if (timeout) begin
          ev_fb_timeout <= capture_active;
          timeout_reported <= 1'b1;
          write_leg_force_off <= 1'b1;
          write_leg_request <= 1'b0;
          state <= S_RETURN;
        end else if (fb_in_reset) begin
          ev_fb_reset <= capture_active;
          write_leg_request <= 1'b0;
          state <= S_RETURN;
        end else begin
          write_leg_request <= 1'b1;
          if (state == S_WRITE_ON && write_leg_on) begin
            state <= S_WAIT_FRAME;
          end
          if (frame_start) begin
            state <= S_CAPTURE;
          end
          if (state == S_CAPTURE && !capturing && !delay_pending && done_sync) begin
            write_leg_request <= 1'b0;
            state <= S_RETURN;
          end
          if (state == S_CAPTURE && capturing && !sep_valid && !cap_gap_reported) begin
            ev_cap_gap <= capture_active;
            cap_gap_reported <= 1'b1;
          end
        end
      end

      S_RETURN: begin
        read_leg_request <= 1'b0;
        write_leg_request <= 1'b0;
        // The force gate closes at every hand-back, so a write leg whose fb_clk stopped high after its last
        // pulse cannot hold the macro clock high.
        if (!read_leg_enable && (!write_leg_on || write_leg_force_off)) begin
          write_leg_force_off <= 1'b1;
          fb_select <= 1'b0;
          read_leg_request <= 1'b1;
          state <= S_READ_ON;
        end else if (timeout) begin
          ev_fb_timeout <= capture_active & ~timeout_reported;
          timeout_reported <= 1'b1;
          write_leg_force_off <= 1'b1;
        end
      end

      S_READ_ON: begin
        read_leg_request <= 1'b1;
        if (read_leg_enable) begin
          ev_cap_done <= capture_active & ~reset;
          capture_active <= 1'b0;
          state <= S_IDLE;
        end
      end

      default: begin
        read_leg_request <= 1'b0;
        write_leg_request <= 1'b0;
        state <= S_RETURN;
      end
    endcase

    if (reset) begin
      capture_active <= 1'b0;
      ev_cap_done <= 1'b0;
      ev_cap_gap <= 1'b0;
      ev_fb_reset <= 1'b0;
      ev_fb_timeout <= 1'b0;
    end
  end

  // FEEDBACK GAP EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_fb_gap <= 1'b0;
    end else begin
      ev_fb_gap <= capture_active & gap_sync & ~gap_last;
    end
  end

  // STATUS
  assign cap_busy = (state != S_IDLE);
  assign fb_owned = fb_select;

endmodule

// AXI4-Lite slave on aclk that passes one transfer at a time to the register bank.
module axi_bridge (
  input  logic        clk,
  input  logic        reset,              // core_clk domain reset, sampled here
  input  logic        rst_n,              // the asynchronous reset port, gating READY and VALID

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,       // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,       // bits [1:0] ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        req_toggle,
  output logic        req_write,
  output logic [15:2] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_toggle,
  input  logic [1:0]  resp_code,
  input  logic [31:0] resp_rdata,
  input  logic        resp_rate_change,
  input  logic        irq_level,

  output logic        rate_write,
  output logic        rate_select,
  input  logic        rate_running
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_REQUEST,
    S_WRITE_RESPONSE,
    S_READ_RESPONSE,
    S_RATE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        bridge_reset;
  logic        response_seen;
  logic        response_arrived;
  logic        rate_pending;

  logic        aw_full;
  logic [15:2] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:2] ar_address;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        issue_write;
  logic        issue_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        b_take;
  logic        r_take;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  // RESET

  always_ff @(posedge clk) begin
    bridge_reset <= reset;
  end

  // HANDSHAKE OUTPUTS
  // The synchronised reset clears the READY and VALID registers only some aclk edges after rst_n falls,
  // so rst_n also gates the five outputs, and the handshakes below are taken from the gated outputs.

  assign s_axi_awready = awready_q & rst_n;
  assign s_axi_wready  = wready_q & rst_n;
  assign s_axi_arready = arready_q & rst_n;
  assign s_axi_bvalid  = bvalid_q & rst_n;
  assign s_axi_rvalid  = rvalid_q & rst_n;

  // PORT SLICES

  assign aw_take = s_axi_awready & s_axi_awvalid;
  assign w_take  = s_axi_wready & s_axi_wvalid;
  assign ar_take = s_axi_arready & s_axi_arvalid;
  assign b_take  = s_axi_bvalid & s_axi_bready;
  assign r_take  = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge clk) begin
    if (aw_take)
      aw_address <= s_axi_awaddr[15:2];
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take)
      ar_address <= s_axi_araddr[15:2];
  end

  // A write goes first when both address slices are full.
  assign issue_write = (state == S_IDLE) & aw_full & w_full;
  assign issue_read  = (state == S_IDLE) & ar_full & ~aw_full;

  assign aw_full_next = aw_take | (aw_full & ~issue_write);
  assign w_full_next  = w_take | (w_full & ~issue_write);
  assign ar_full_next = ar_take | (ar_full & ~issue_read);

  // SEQUENCE

  assign response_arrived = (resp_toggle != response_seen);

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (issue_write || issue_read)
          state_next = S_REQUEST;
      end
      S_REQUEST: begin
        if (response_arrived && req_write)
          state_next = S_WRITE_RESPONSE;
        else if (response_arrived)
          state_next = S_READ_RESPONSE;
      end
      S_WRITE_RESPONSE: begin
        if (b_take && rate_pending)
          state_next = S_RATE;
        else if (b_take)
          state_next = S_IDLE;
      end
      S_READ_RESPONSE: begin
        if (r_take)
          state_next = S_IDLE;
      end
      S_RATE: begin
        if (!rate_write && rate_running == rate_select)
          state_next = S_IDLE;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  assign bvalid_next = (state == S_REQUEST) ? (response_arrived & req_write) : (bvalid_q & ~b_take);
  assign rvalid_next = (state == S_REQUEST) ? (response_arrived & ~req_write) : (rvalid_q & ~r_take);

  // CONTROL REGISTERS

  // READY and VALID registers take the handshakes in their next state, so no beat is repeated or dropped.
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      state         <= S_IDLE;
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
      awready_q     <= 1'b0;
      wready_q      <= 1'b0;
      arready_q     <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
      req_toggle    <= 1'b0;
      response_seen <= 1'b0;
      rate_write    <= 1'b0;
      irq           <= 1'b0;
    end else begin
      state         <= state_next;
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      ar_full       <= ar_full_next;
      awready_q     <= (state_next == S_IDLE) & ~aw_full_next & ~ar_full_next;
      arready_q     <= (state_next == S_IDLE) & ~aw_full_next & ~ar_full_next;
      wready_q      <= (state_next != S_RATE) & ~w_full_next;
      bvalid_q      <= bvalid_next;
      rvalid_q      <= rvalid_next;
      if (issue_write || issue_read)
        req_toggle <= ~req_toggle;
      if (state == S_REQUEST && response_arrived)
        response_seen <= resp_toggle;
      rate_write    <= (state == S_WRITE_RESPONSE) & b_take & rate_pending;
      irq           <= irq_level;
    end
  end

  // REQUEST AND RESPONSE DATA

  always_ff @(posedge clk) begin
    if (issue_write) begin
      req_write   <= 1'b1;
      req_address <= aw_address;
      req_wdata   <= w_data;
      req_wstrb   <= w_strb;
    end else if (issue_read) begin
      req_write   <= 1'b0;
      req_address <= ar_address;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_REQUEST && response_arrived) begin
      s_axi_bresp  <= resp_code;
      s_axi_rresp  <= resp_code;
      s_axi_rdata  <= resp_rdata;
      rate_pending <= resp_rate_change & req_write;
      rate_select  <= req_wdata[0];
    end
  end

endmodule

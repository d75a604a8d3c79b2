// Coefficient libraries, background set loader and shadow sets for both branches.
module coef_loader #(
  parameter int TAPS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [3:0]            coef_set1,
  input  logic [3:0]            coef_set2,
  input  logic                  coef_load,
  input  logic                  frame_start,
  output logic                  coef_busy,
  output logic                  coef_ready,
  output logic [3:0]            active_set1,
  output logic [3:0]            active_set2,
  output logic                  coef_commit,
  output logic                  commit,
  output logic [TAPS-1:0][31:0] shadow1_c1,
  output logic [TAPS-1:0][31:0] shadow1_c3,
  output logic [TAPS-1:0][31:0] shadow2_c1,
  output logic [TAPS-1:0][31:0] shadow2_c3,
  input  logic                  mem_req,
  input  logic                  mem_write,
  input  logic [1:0]            mem_sel,
  input  logic [7:0]            mem_index,
  input  logic [31:0]           mem_wdata,
  output logic                  mem_done,
  output logic                  mem_error,
  output logic [31:0]           mem_rdata
);

  localparam int WORDS = 2 * TAPS;    // c1 then c3, one word per tap

  // LOAD AND COMMIT
  logic [1:0] library_done;

  assign commit = coef_ready & frame_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_busy <= 1'b0;
      coef_ready <= 1'b0;
    end else if (coef_load) begin
      coef_busy <= 1'b1;
      coef_ready <= 1'b0;
    end else if (coef_busy & (&library_done)) begin
      coef_busy <= 1'b0;
      coef_ready <= 1'b1;
    end else if (commit) begin
      coef_ready <= 1'b0;
    end
  end

  // LIBRARIES
  logic [3:0]             load_set [2];
  logic [WORDS-1:0][31:0] shadow [2];
  logic [31:0]            ram_rdata [2];
  logic [1:0]             axi_access;

  for (genvar branch = 0; branch < 2; branch++) begin : g_library
    logic [2:0]  word;
    logic [2:0]  capture_word;
    logic        capture;
    logic        issue;
    logic        order;
    logic [2:0]  tap;
    logic        ram_ce;
    logic [7:0]  ram_addr;

    // An AXI access takes the macro, and the loader reads in the next free cycle.
    assign axi_access[branch] = mem_req & (mem_sel == 2'(branch + 1));
    assign issue = coef_busy & ~coef_load & (word != 3'(WORDS)) & ~axi_access[branch];

    assign order = (word >= 3'(TAPS));
    assign tap = order ? word - 3'(TAPS) : word;
    assign ram_ce = axi_access[branch] | issue;
    assign ram_addr = axi_access[branch] ? mem_index : {load_set[branch], order, tap};
    assign library_done[branch] = (word == 3'(WORDS)) & ~capture;

    always_ff @(posedge clk) begin
      if (reset) begin
        word <= 3'd0;
        capture <= 1'b0;
      end else if (coef_load) begin
        word <= 3'd0;
        capture <= 1'b0;
      end else begin
        capture <= issue;
        if (issue) begin
          word <= word + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        load_set[branch] <= 4'd0;
      end else if (coef_load) begin
        load_set[branch] <= (branch == 0) ? coef_set1 : coef_set2;
      end
    end

    always_ff @(posedge clk) begin
      capture_word <= word;
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        shadow[branch][capture_word] <= ram_rdata[branch];
      end
    end

    sram_256x32 u_library (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (axi_access[branch] & mem_write),
      .addr  (ram_addr),
      .wdata (mem_wdata),
      .rdata (ram_rdata[branch])
    );
  end

  // SHADOW SETS
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      shadow1_c1[tap] = shadow[0][tap];
      shadow1_c3[tap] = shadow[0][TAPS + tap];
      shadow2_c1[tap] = shadow[1][tap];
      shadow2_c3[tap] = shadow[1][TAPS + tap];
    end
  end

  // ACTIVE SET NUMBERS
  always_ff @(posedge clk) begin
    if (reset) begin
      active_set1 <= 4'd0;
      active_set2 <= 4'd0;
      coef_commit <= 1'b0;
    end else begin
      coef_commit <= commit;
      if (commit) begin
        active_set1 <= load_set[0];
        active_set2 <= load_set[1];
      end
    end
  end

  // RESPONSE
  logic       request_pending;
  logic       error_pending;
  logic       read_pending;
  logic       library_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      error_pending <= 1'b0;
      read_pending <= 1'b0;
      mem_done <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      request_pending <= mem_req;
      error_pending <= mem_req & ~(|axi_access);
      read_pending <= (|axi_access) & ~mem_write;
      mem_done <= request_pending;
      mem_error <= error_pending;
    end
  end

  always_ff @(posedge clk) begin
    library_pending <= axi_access[1];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      mem_rdata <= ram_rdata[library_pending];
    end else begin
      mem_rdata <= 32'd0;
    end
  end

endmodule

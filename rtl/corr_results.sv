// Correlation results macro with registered write and read ports.
module corr_results (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_word,
  input  logic         read_enable,
  input  logic [7:0]   read_index,
  output logic [127:0] read_word      // valid three cycles after read_enable
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         read_issued;
  logic         read_pending;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      read_issued <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      macro_ce <= write_enable | read_enable;
      macro_we <= write_enable;
      read_issued <= read_enable & ~write_enable;
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= write_enable ? write_index : read_index;
    if (write_enable) begin
      macro_wdata <= write_word;
    end
  end

  // MACRO
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= macro_rdata;
    end
  end

endmodule

// Eight feedback macros with their write and read side multiplexers.
module fb_memory (
  input  logic        clk,
  input  logic        reset,
  input  logic        fbmem_clk,
  input  logic        fb_select,       // changes only while both clock legs are off
  input  logic [7:0]  fb_ce,
  input  logic        fb_we,
  input  logic [6:0]  fb_addr,
  input  logic [63:0] fb_wdata,
  input  logic        read_enable,
  input  logic [9:0]  read_index,
  output logic [63:0] read_word        // valid three cycles after read_enable
);

  logic [7:0]  core_ce;
  logic [6:0]  core_addr;
  logic [2:0]  core_macro;
  logic        read_issued;
  logic        read_pending;
  logic [2:0]  read_macro;
  logic [7:0]  macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_rdata [8];

  // CORE SIDE READ REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ce <= '0;
      read_issued <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      core_ce <= read_enable ? 8'b1 << read_index[9:7] : 8'b0;
      read_issued <= read_enable;
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    core_addr <= read_index[6:0];
    core_macro <= read_index[9:7];
  end

  // SIDE SELECT
  assign macro_ce = fb_select ? fb_ce : core_ce;
  assign macro_we = fb_select & fb_we;
  assign macro_addr = fb_select ? fb_addr : core_addr;

  // MACROS
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    sram_128x64 u_sram (
      .clk   (fbmem_clk),
      .ce    (macro_ce[macro]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (fb_wdata),
      .rdata (macro_rdata[macro])
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_macro <= core_macro;
    if (read_pending) begin
      read_word <= macro_rdata[read_macro];
    end
  end

endmodule

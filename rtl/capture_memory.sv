// Eight capture macros behind one registered capture bus.
module capture_memory (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [10:0] write_index,
  input  logic [63:0] write_word,
  input  logic        read_enable,
  input  logic [10:0] read_index,
  output logic [63:0] read_word       // valid three cycles after read_enable
);

  logic [63:0] bus_wdata;
  logic [7:0]  bus_addr;
  logic [7:0]  bus_ce;
  logic        bus_we;
  logic [2:0]  bus_macro;
  logic        read_issued;
  logic        read_pending;
  logic [2:0]  read_macro;
  logic [63:0] macro_rdata [8];

  // CAPTURE BUS REGISTER
  // One register stage feeds all eight macros, so it is placed in the channel
  // between the two macro rows.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_ce <= '0;
      bus_we <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      bus_we <= write_enable;
      read_issued <= read_enable & ~write_enable;
      if (write_enable) begin
        bus_ce <= 8'b1 << write_index[10:8];
      end else if (read_enable) begin
        bus_ce <= 8'b1 << read_index[10:8];
      end else begin
        bus_ce <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= write_enable ? write_index[7:0] : read_index[7:0];
    bus_macro <= read_index[10:8];
    if (write_enable) begin
      bus_wdata <= write_word;
    end
  end

  // MACROS
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bus_ce[macro]),
      .we    (bus_we),
      .addr  (bus_addr),
      .wdata (bus_wdata),
      .rdata (macro_rdata[macro])
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= bus_macro;
    if (read_pending) begin
      read_word <= macro_rdata[read_macro];
    end
  end

endmodule

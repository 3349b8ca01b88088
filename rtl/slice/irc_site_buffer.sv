// ============================================================================
// irc_site_buffer.sv  --  one site's record buffer on two SRAM banks
// ============================================================================
module irc_site_buffer (
  input  logic         clk,
  input  logic         rst,

  // broadcast beat write
  input  logic         wr_en,
  input  logic [4:0]   wr_slot,
  input  logic [1:0]   wr_beat,
  input  logic [127:0] wr_data,

  // word read
  input  logic         rd_load,
  input  logic [4:0]   rd_slot,
  input  logic [2:0]   rd_word,
  input  logic         rd_en,
  output logic         rd_accepted,
  output logic [63:0]  rd_data
);

  // ==========================================================================
  // Read address registers
  // ==========================================================================
  logic [4:0]  addr_slot;
  logic [1:0]  addr_row;
  logic        addr_bank;
  logic        data_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      addr_slot <= '0;
      addr_row  <= '0;
      addr_bank <= 1'b0;
    end else if (rd_load) begin
      addr_slot <= rd_slot;
      addr_row  <= rd_word[2:1];
      addr_bank <= rd_word[0];
    end
  end

  // the write owns both banks; the read is tried again next cycle
  assign rd_accepted = rd_en && !wr_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_bank <= 1'b0;
    end else if (rd_accepted) begin
      data_bank <= addr_bank;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic        bank_ce;
  logic [6:0]  bank_addr;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  assign bank_ce   = wr_en || rd_en;
  assign bank_addr = wr_en ? {wr_slot, wr_beat} : {addr_slot, addr_row};

  irc_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (wr_en),
    .addr  (bank_addr),
    .wdata (wr_data[63:0]),
    .rdata (bank0_rdata)
  );

  irc_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (wr_en),
    .addr  (bank_addr),
    .wdata (wr_data[127:64]),
    .rdata (bank1_rdata)
  );

  // ==========================================================================
  // Bank select and read data register
  // ==========================================================================
  // Loaded every cycle, so the path from the macro pins is one two-way mux.
  always_ff @(posedge clk) begin
    rd_data <= data_bank ? bank1_rdata : bank0_rdata;
  end

endmodule

// ============================================================================
// irc_pair_reader.sv  --  reads paired records into the pair stream
// ============================================================================
module irc_pair_reader
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // pair list
  input  logic             pair_avail,
  input  logic [4:0]       pair_slot_a,
  input  logic [4:0]       pair_slot_b,
  output logic             pair_take,

  input  logic [HDR_W-1:0] hdr_a,
  input  logic [HDR_W-1:0] hdr_b,

  // site buffer reads
  input  logic             wr_en_a,
  input  logic             wr_en_b,
  output logic             rd_load,
  output logic [4:0]       rd_slot_a,
  output logic [4:0]       rd_slot_b,
  output logic [2:0]       rd_word,
  output logic             rd_en,

  // slot release
  output logic             release_valid,
  output logic [4:0]       release_slot_a,
  output logic [4:0]       release_slot_b,

  // pair stream
  input  logic             pair_ready,
  output logic             pair_valid,
  output logic [2:0]       pair_index,
  output logic [HDR_W-1:0] pair_hdr_a,
  output logic [HDR_W-1:0] pair_hdr_b,
  output logic             busy
);

  // ==========================================================================
  // Pair start
  // ==========================================================================
  logic       reading;
  logic [2:0] word;
  logic       last_read;
  logic       word_read;
  logic [2:0] read_index;

  assign pair_take = pair_avail && pair_ready && !busy;

  always_ff @(posedge clk) begin
    if (pair_take) begin
      pair_hdr_a     <= hdr_a;
      pair_hdr_b     <= hdr_b;
      release_slot_a <= pair_slot_a;
      release_slot_b <= pair_slot_b;
    end
  end

  // ==========================================================================
  // Word reads
  // ==========================================================================
  // Both sites read the same word in the same cycle, so a write to either
  // site holds both reads.
  assign rd_en     = reading && !wr_en_a && !wr_en_b;
  assign last_read = rd_en && word == 3'd7;

  assign rd_load   = pair_take || (rd_en && !last_read);
  assign rd_slot_a = pair_take ? pair_slot_a : release_slot_a;
  assign rd_slot_b = pair_take ? pair_slot_b : release_slot_b;
  assign rd_word   = pair_take ? 3'd0 : word + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      reading <= 1'b0;
      word    <= '0;
    end else begin
      if (pair_take) begin
        busy    <= 1'b1;
        reading <= 1'b1;
        word    <= '0;
      end else if (rd_en) begin
        reading <= !last_read;
        word    <= word + 3'd1;
      end
      if (word_read && read_index == 3'd7) begin
        busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      word_read     <= 1'b0;
      pair_valid    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      word_read     <= rd_en;
      pair_valid    <= word_read;
      release_valid <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= word;
    pair_index <= read_index;
  end

endmodule

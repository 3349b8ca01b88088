// ============================================================================
// m90_context.sv  --  pair reader feeding the original or mutated load
// ============================================================================
module m90_context
  import irc_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             pair_avail,
  input  logic [4:0]       pair_slot_a,
  input  logic [4:0]       pair_slot_b,
  output logic             pair_take,
  input  logic [HDR_W-1:0] hdr_a,
  input  logic [HDR_W-1:0] hdr_b,
  input  logic             wr_en_a,
  input  logic             wr_en_b,
  output logic             rd_load,
  output logic [4:0]       rd_slot_a,
  output logic [4:0]       rd_slot_b,
  output logic [2:0]       rd_word,
  output logic             rd_en,
  output logic             release_valid,
  output logic [4:0]       release_slot_a,
  output logic [4:0]       release_slot_b,
  output logic             busy,
  input  logic [63:0]      pair_word_a,
  input  logic [63:0]      pair_word_b,
  input  logic [15:0]      cfg_diag_load,
  input  logic [15:0]      cfg_sketch_scale,
  input  logic             ld_ready,
  output logic             ld_valid,
  output logic [5:0]       ld_index,
  output logic [31:0]      ld_data,
  output logic             ld_last,
  output logic [15:0]      ld_tag
);

  logic             pair_ready;
  logic             pair_valid;
  logic [2:0]       pair_index;
  logic [HDR_W-1:0] pair_hdr_a;
  logic [HDR_W-1:0] pair_hdr_b;

  irc_pair_reader u_reader (
    .clk, .rst, .pair_avail, .pair_slot_a, .pair_slot_b, .pair_take, .hdr_a, .hdr_b,
    .wr_en_a, .wr_en_b, .rd_load, .rd_slot_a, .rd_slot_b, .rd_word, .rd_en,
    .release_valid, .release_slot_a, .release_slot_b, .pair_ready, .pair_valid,
    .pair_index, .pair_hdr_a, .pair_hdr_b, .busy
  );

  if (MUTANT) begin : g_load
    irc_joint_load_m90 u_joint_load (
      .clk, .rst, .test_mode, .pair_ready, .pair_valid, .pair_index, .pair_word_a,
      .pair_word_b, .pair_hdr_a, .pair_hdr_b, .cfg_diag_load, .cfg_sketch_scale,
      .ld_ready, .ld_valid, .ld_index, .ld_data, .ld_last, .ld_tag
    );
  end else begin : g_load
    irc_joint_load u_joint_load (
      .clk, .rst, .test_mode, .pair_ready, .pair_valid, .pair_index, .pair_word_a,
      .pair_word_b, .pair_hdr_a, .pair_hdr_b, .cfg_diag_load, .cfg_sketch_scale,
      .ld_ready, .ld_valid, .ld_index, .ld_data, .ld_last, .ld_tag
    );
  end

endmodule

// ============================================================================
// m90_miter.sv  --  original pair path against mutant 90
// ============================================================================
module m90_miter
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             pair_avail,
  input  logic [4:0]       pair_slot_a,
  input  logic [4:0]       pair_slot_b,
  input  logic [HDR_W-1:0] hdr_a,
  input  logic [HDR_W-1:0] hdr_b,
  input  logic             wr_en_a,
  input  logic             wr_en_b,
  input  logic [63:0]      pair_word_a,
  input  logic [63:0]      pair_word_b,
  input  logic [15:0]      cfg_diag_load,
  input  logic [15:0]      cfg_sketch_scale,
  input  logic             ld_ready,
  output logic             differ,
  output logic             outside
);

  // every output of the reader and of the joint load
  localparam int OUT_W = 1 + 1 + 5 + 5 + 3 + 1 + 1 + 5 + 5 + 1 + 1 + 6 + 32 + 1 + 16;

  logic [OUT_W-1:0] out [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        pair_take;
    logic        rd_load;
    logic [4:0]  rd_slot_a;
    logic [4:0]  rd_slot_b;
    logic [2:0]  rd_word;
    logic        rd_en;
    logic        release_valid;
    logic [4:0]  release_slot_a;
    logic [4:0]  release_slot_b;
    logic        busy;
    logic        ld_valid;
    logic [5:0]  ld_index;
    logic [31:0] ld_data;
    logic        ld_last;
    logic [15:0] ld_tag;

    m90_context #(
      .MUTANT (copy == 1)
    ) u_context (
      .clk, .rst, .test_mode, .pair_avail, .pair_slot_a, .pair_slot_b, .pair_take, .hdr_a,
      .hdr_b, .wr_en_a, .wr_en_b, .rd_load, .rd_slot_a, .rd_slot_b, .rd_word, .rd_en,
      .release_valid, .release_slot_a, .release_slot_b, .busy, .pair_word_a, .pair_word_b,
      .cfg_diag_load, .cfg_sketch_scale, .ld_ready, .ld_valid, .ld_index, .ld_data, .ld_last,
      .ld_tag
    );

    assign out[copy] = {pair_take, rd_load, rd_slot_a, rd_slot_b, rd_word, rd_en, release_valid,
                        release_slot_a, release_slot_b, busy, ld_valid, ld_index, ld_data,
                        ld_last, ld_tag};
  end

  assign differ = out[0] != out[1];

  // An idle original load sees a pair word other than 0, or a load of
  // either copy runs past its last step, where the schedule masks read x.
  // The proof shows that neither ever happens, then takes both as a
  // constraint.
  logic idle_not_first;
  logic past_last [2];

  assign idle_not_first = g_copy[0].u_context.g_load.u_joint_load.state == 2'd0
                       && g_copy[0].u_context.pair_valid
                       && g_copy[0].u_context.pair_index != 3'd0;
  assign past_last[0]   = g_copy[0].u_context.g_load.u_joint_load.running
                       && g_copy[0].u_context.g_load.u_joint_load.step
                          > g_copy[0].u_context.g_load.u_joint_load.LAST_STEP;
  assign past_last[1]   = g_copy[1].u_context.g_load.u_joint_load.running
                       && g_copy[1].u_context.g_load.u_joint_load.step
                          > g_copy[1].u_context.g_load.u_joint_load.LAST_STEP;
  assign outside        = idle_not_first || past_last[0] || past_last[1];

endmodule

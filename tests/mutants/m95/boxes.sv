// ============================================================================
// boxes.sv  --  slice submodules cut at their pins for the proof
// ============================================================================
// Every output reads a free input of the miter, so both slices see the same
// values. The two site buffers share one rd_data, which only the joint load
// (also cut) reads.
module irc_site_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic [4:0]   wr_slot,
  input  logic [1:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         rd_load,
  input  logic [4:0]   rd_slot,
  input  logic [2:0]   rd_word,
  input  logic         rd_en,
  output logic         rd_accepted,
  output logic [63:0]  rd_data
);
  assign rd_accepted = m95_miter.box_rd_accepted;
  assign rd_data     = m95_miter.box_rd_data;
endmodule

module irc_pair_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        pair_avail,
  input  logic [4:0]  pair_slot_a,
  input  logic [4:0]  pair_slot_b,
  output logic        pair_take,
  input  logic [32:0] hdr_a,
  input  logic [32:0] hdr_b,
  input  logic        wr_en_a,
  input  logic        wr_en_b,
  output logic        rd_load,
  output logic [4:0]  rd_slot_a,
  output logic [4:0]  rd_slot_b,
  output logic [2:0]  rd_word,
  output logic        rd_en,
  output logic        release_valid,
  output logic [4:0]  release_slot_a,
  output logic [4:0]  release_slot_b,
  input  logic        pair_ready,
  output logic        pair_valid,
  output logic [2:0]  pair_index,
  output logic [32:0] pair_hdr_a,
  output logic [32:0] pair_hdr_b,
  output logic        busy
);
  assign pair_take      = m95_miter.box_pair_take;
  assign rd_load        = m95_miter.box_rd_load;
  assign rd_slot_a      = m95_miter.box_rd_slot_a;
  assign rd_slot_b      = m95_miter.box_rd_slot_b;
  assign rd_word        = m95_miter.box_rd_word;
  assign rd_en          = m95_miter.box_rd_en;
  assign release_valid  = m95_miter.box_release_valid;
  assign release_slot_a = m95_miter.box_release_slot_a;
  assign release_slot_b = m95_miter.box_release_slot_b;
  assign pair_valid     = m95_miter.box_pair_valid;
  assign pair_index     = m95_miter.box_pair_index;
  assign pair_hdr_a     = m95_miter.box_pair_hdr_a;
  assign pair_hdr_b     = m95_miter.box_pair_hdr_b;
  assign busy           = m95_miter.box_busy;
endmodule

module irc_joint_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  output logic        pair_ready,
  input  logic        pair_valid,
  input  logic [2:0]  pair_index,
  input  logic [63:0] pair_word_a,
  input  logic [63:0] pair_word_b,
  input  logic [32:0] pair_hdr_a,
  input  logic [32:0] pair_hdr_b,
  input  logic [15:0] cfg_diag_load,
  input  logic [15:0] cfg_sketch_scale,
  input  logic        ld_ready,
  output logic        ld_valid,
  output logic [5:0]  ld_index,
  output logic [31:0] ld_data,
  output logic        ld_last,
  output logic [15:0] ld_tag,
  output logic        ld_waiting
);
  assign pair_ready = m95_miter.box_pair_ready;
  assign ld_valid   = m95_miter.box_ld_valid;
  assign ld_index   = m95_miter.box_ld_index;
  assign ld_data    = m95_miter.box_ld_data;
  assign ld_last    = m95_miter.box_ld_last;
  assign ld_tag     = m95_miter.box_ld_tag;
  assign ld_waiting = m95_miter.box_ld_waiting;
endmodule

module irc_ldl_engine #(
  parameter int NUM_CMUL = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  output logic          ld_ready,
  input  logic          ld_valid,
  input  logic [5:0]    ld_index,
  input  logic [31:0]   ld_data,
  input  logic          ld_last,
  input  logic [15:0]   ld_tag,
  input  logic          fmt_ready,
  output logic          eng_done,
  output logic [1023:0] eng_result,
  output logic [16:0]   eng_tag
);
  assign ld_ready   = m95_miter.box_ld_ready;
  assign eng_done   = m95_miter.box_eng_done;
  assign eng_result = m95_miter.box_eng_result;
  assign eng_tag    = m95_miter.box_eng_tag;
endmodule

module irc_formatter (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,
  output logic          fmt_ready,
  input  logic          eng_done,
  input  logic [1023:0] eng_result,
  input  logic [16:0]   eng_tag,
  output logic          res_pending,
  input  logic          res_pop,
  output logic          res_valid,
  output logic          res_last,
  output logic [127:0]  res_data,
  output logic [16:0]   res_tag
);
  assign fmt_ready   = m95_miter.box_fmt_ready;
  assign res_pending = m95_miter.box_res_pending;
  assign res_valid   = m95_miter.box_res_valid;
  assign res_last    = m95_miter.box_res_last;
  assign res_data    = m95_miter.box_res_data;
  assign res_tag     = m95_miter.box_res_tag;
endmodule

// The kit's clock gate, kept as a box and read as an enable afterwards.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

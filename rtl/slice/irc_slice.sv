// ============================================================================
// irc_slice.sv  --  slice top: alignment, factorization and results
// ============================================================================
module irc_slice
  import irc_pkg::*;
#(
  parameter int NUM_CMUL = 1
) (
  input  logic              core_clk,
  input  logic              rst,

  // broadcast
  input  logic              bcast_valid,
  input  logic              bcast_first,
  input  logic              bcast_last,
  input  logic [127:0]      bcast_data,
  input  logic [HDR_W-1:0]  bcast_header,
  input  logic              bcast_hold,

  // credits
  output logic [1:0]        cred_free,
  output logic              cred_paired,

  // results
  output logic              res_pending,
  input  logic              res_pop,
  output logic              res_valid,
  output logic              res_last,
  output logic [127:0]      res_data,
  output logic [RTAG_W-1:0] res_tag,

  // configuration
  input  logic [15:0]       cfg_diag_load,
  input  logic [15:0]       cfg_sketch_scale,

  // events
  output logic              evt_result,
  output logic              evt_floor,
  output logic [1:0]        evt_age_drop,
  output logic [1:0]        evt_order_drop,

  // test
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  logic clk;

  assign clk      = core_clk;
  assign scan_out = '0;

  // ==========================================================================
  // Input port registers
  // ==========================================================================
  // test_mode reaches the clock gates without a register, because a scan
  // flop in its path would change it during shift.
  logic              rst_q;
  logic              bcast_valid_q;
  logic              bcast_first_q;
  logic              bcast_last_q;
  logic [127:0]      bcast_data_q;
  logic [HDR_W-1:0]  bcast_header_q;
  logic              bcast_hold_q;
  logic [15:0]       diag_load_q;
  logic [15:0]       sketch_scale_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bcast_valid_q <= 1'b0;
      bcast_hold_q  <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
      bcast_hold_q  <= bcast_hold;
    end
  end

  always_ff @(posedge clk) begin
    bcast_first_q  <= bcast_first;
    bcast_last_q   <= bcast_last;
    bcast_data_q   <= bcast_data;
    bcast_header_q <= bcast_header;
    diag_load_q    <= cfg_diag_load;
    sketch_scale_q <= cfg_sketch_scale;
  end

  // ==========================================================================
  // Aligner and site buffers
  // ==========================================================================
  logic              wr_en_a;
  logic              wr_en_b;
  logic [4:0]        wr_slot;
  logic [1:0]        wr_beat;
  logic              pair_avail;
  logic              pair_held;
  logic [4:0]        pair_slot_a;
  logic [4:0]        pair_slot_b;
  logic              pair_take;
  logic [HDR_W-1:0]  hdr_a;
  logic [HDR_W-1:0]  hdr_b;
  logic              release_valid;
  logic [4:0]        release_slot_a;
  logic [4:0]        release_slot_b;
  logic [1:0]        aligner_cred_free;
  logic [1:0]        aligner_age_drop;
  logic [1:0]        aligner_order_drop;

  irc_aligner u_aligner (
    .clk            (clk),
    .rst            (rst_q),
    .test_mode      (test_mode),
    .bcast_valid    (bcast_valid_q),
    .bcast_first    (bcast_first_q),
    .bcast_last     (bcast_last_q),
    .bcast_header   (bcast_header_q),
    .bcast_hold     (bcast_hold_q),
    .wr_en_a        (wr_en_a),
    .wr_en_b        (wr_en_b),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .pair_avail     (pair_avail),
    .pair_held      (pair_held),
    .pair_slot_a    (pair_slot_a),
    .pair_slot_b    (pair_slot_b),
    .pair_take      (pair_take),
    .hdr_a          (hdr_a),
    .hdr_b          (hdr_b),
    .release_valid  (release_valid),
    .release_slot_a (release_slot_a),
    .release_slot_b (release_slot_b),
    .cred_free      (aligner_cred_free),
    .evt_age_drop   (aligner_age_drop),
    .evt_order_drop (aligner_order_drop)
  );

  logic              rd_load;
  logic [4:0]        rd_slot_a;
  logic [4:0]        rd_slot_b;
  logic [2:0]        rd_word;
  logic              rd_en;
  logic [63:0]       pair_word_a;
  logic [63:0]       pair_word_b;

  irc_site_buffer u_buffer_a (
    .clk         (clk),
    .rst         (rst_q),
    .wr_en       (wr_en_a),
    .wr_slot     (wr_slot),
    .wr_beat     (wr_beat),
    .wr_data     (bcast_data_q),
    .rd_load     (rd_load),
    .rd_slot     (rd_slot_a),
    .rd_word     (rd_word),
    .rd_en       (rd_en),
    .rd_accepted (),
    .rd_data     (pair_word_a)
  );

  irc_site_buffer u_buffer_b (
    .clk         (clk),
    .rst         (rst_q),
    .wr_en       (wr_en_b),
    .wr_slot     (wr_slot),
    .wr_beat     (wr_beat),
    .wr_data     (bcast_data_q),
    .rd_load     (rd_load),
    .rd_slot     (rd_slot_b),
    .rd_word     (rd_word),
    .rd_en       (rd_en),
    .rd_accepted (),
    .rd_data     (pair_word_b)
  );

  // ==========================================================================
  // Pair reader
  // ==========================================================================
  logic              pair_ready;
  logic              pair_valid;
  logic [2:0]        pair_index;
  logic [HDR_W-1:0]  pair_hdr_a;
  logic [HDR_W-1:0]  pair_hdr_b;
  logic              reader_busy;

  irc_pair_reader u_reader (
    .clk            (clk),
    .rst            (rst_q),
    .pair_avail     (pair_avail),
    .pair_slot_a    (pair_slot_a),
    .pair_slot_b    (pair_slot_b),
    .pair_take      (pair_take),
    .hdr_a          (hdr_a),
    .hdr_b          (hdr_b),
    .wr_en_a        (wr_en_a),
    .wr_en_b        (wr_en_b),
    .rd_load        (rd_load),
    .rd_slot_a      (rd_slot_a),
    .rd_slot_b      (rd_slot_b),
    .rd_word        (rd_word),
    .rd_en          (rd_en),
    .release_valid  (release_valid),
    .release_slot_a (release_slot_a),
    .release_slot_b (release_slot_b),
    .pair_ready     (pair_ready),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_hdr_a     (pair_hdr_a),
    .pair_hdr_b     (pair_hdr_b),
    .busy           (reader_busy)
  );

  // ==========================================================================
  // Joint matrix load and LDL engine
  // ==========================================================================
  logic              ld_ready;
  logic              ld_valid;
  logic [5:0]        ld_index;
  logic [31:0]       ld_data;
  logic              ld_last;
  logic [15:0]       ld_tag;
  logic              fmt_ready;
  logic              eng_done;
  logic [RES_W-1:0]  eng_result;
  logic [RTAG_W-1:0] eng_tag;

  irc_joint_load u_joint_load (
    .clk              (clk),
    .rst              (rst_q),
    .test_mode        (test_mode),
    .pair_ready       (pair_ready),
    .pair_valid       (pair_valid),
    .pair_index       (pair_index),
    .pair_word_a      (pair_word_a),
    .pair_word_b      (pair_word_b),
    .pair_hdr_a       (pair_hdr_a),
    .pair_hdr_b       (pair_hdr_b),
    .cfg_diag_load    (diag_load_q),
    .cfg_sketch_scale (sketch_scale_q),
    .ld_ready         (ld_ready),
    .ld_valid         (ld_valid),
    .ld_index         (ld_index),
    .ld_data          (ld_data),
    .ld_last          (ld_last),
    .ld_tag           (ld_tag)
  );

  irc_ldl_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) u_engine (
    .clk        (clk),
    .rst        (rst_q),
    .test_mode  (test_mode),
    .ld_ready   (ld_ready),
    .ld_valid   (ld_valid),
    .ld_index   (ld_index),
    .ld_data    (ld_data),
    .ld_last    (ld_last),
    .ld_tag     (ld_tag),
    .fmt_ready  (fmt_ready),
    .eng_done   (eng_done),
    .eng_result (eng_result),
    .eng_tag    (eng_tag)
  );

  // ==========================================================================
  // Formatter
  // ==========================================================================
  // The formatter holds the res_ port registers, res_pop's included.
  irc_formatter u_formatter (
    .clk         (clk),
    .rst         (rst_q),
    .test_mode   (test_mode),
    .fmt_ready   (fmt_ready),
    .eng_done    (eng_done),
    .eng_result  (eng_result),
    .eng_tag     (eng_tag),
    .res_pending (res_pending),
    .res_pop     (res_pop),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .res_tag     (res_tag)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cred_free      <= '0;
      cred_paired    <= 1'b0;
      evt_result     <= 1'b0;
      evt_floor      <= 1'b0;
      evt_age_drop   <= '0;
      evt_order_drop <= '0;
    end else begin
      cred_free      <= aligner_cred_free;
      cred_paired    <= pair_held || reader_busy;
      evt_result     <= eng_done;
      evt_floor      <= eng_done && eng_tag[16];
      evt_age_drop   <= aligner_age_drop;
      evt_order_drop <= aligner_order_drop;
    end
  end

endmodule

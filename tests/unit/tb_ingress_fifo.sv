// ============================================================================
// tb_ingress_fifo.sv  --  ingress FIFO traffic across single resets
// ============================================================================
`timescale 1ns / 1ps

module tb_ingress_fifo;

  localparam real CORE_PERIOD = 1.162574;
  localparam real LINK_PERIOD = 2.560;
  localparam real RESET_NS    = 40.0;
  localparam int  OFFSETS     = 28;
  localparam real OFFSET_STEP = 0.25;

  logic         core_clk = 1'b0;
  logic         ctl_clk  = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n  = 1'b0;
  logic         link_rst_n = 1'b0;

  logic         core_rst;
  logic         ctl_rst;
  logic         link_rst;
  logic         slice_rst;

  logic [255:0] s_axis_tdata;
  logic [32:0]  s_axis_tuser;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast;
  logic         s_axis_tready;

  logic         read_hold = 1'b0;
  logic         head_valid;
  logic [255:0] head_data;
  logic [32:0]  head_user;
  logic         head_last;
  logic         next_valid;
  logic         next_last;
  logic         pop;
  logic         pop_enable = 1'b0;

  int           next_seq = 0;
  int           last_read = -1;
  int           reset_mark = -1;
  int           reset_edges = 0;
  int           reads = 0;
  int           errors = 0;
  int           pop_percent = 70;
  int           held_flushes = 0;
  logic         writing = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) link_clk = ~link_clk;
  always @(posedge core_clk) ctl_clk <= ~ctl_clk;

  irc_reset_ctrl u_reset_ctrl (
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .link_rst_n (link_rst_n),
    .test_mode  (1'b0),
    .core_rst   (core_rst),
    .ctl_rst    (ctl_rst),
    .link_rst   (link_rst),
    .slice_rst  (slice_rst)
  );

  irc_ingress_fifo u_dut (
    .link_clk      (link_clk),
    .core_clk      (core_clk),
    .link_rst_n    (link_rst_n),
    .core_rst_n    (core_rst_n),
    .link_rst      (link_rst),
    .core_rst      (core_rst),
    .test_mode     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .read_hold     (read_hold),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_user     (head_user),
    .head_last     (head_last),
    .next_valid    (next_valid),
    .next_last     (next_last),
    .pop           (pop)
  );

  function automatic logic [289:0] beat_of(int seq);
    logic [319:0] words;
    for (int k = 0; k < 10; k++) begin
      words[32*k +: 32] = 32'(seq * 2246822519 + k * 3266489917 + 374761393);
    end
    return {seq[0], words[288:0]};
  endfunction

  // ==========================================================================
  // Writer (link_clk)
  // ==========================================================================
  always @(posedge link_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      next_seq = next_seq + 1;
    end
    // the write side enters reset on the second link edge after a pin falls
    if (!link_rst_n || !core_rst_n) begin
      if (s_axis_tready && reset_edges >= 3) begin
        $error("tready high while a reset pin is asserted");
        errors++;
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    // after a reset the beat is offered from the first cycle
    // a record once begun is finished at the end of the run
    s_axis_tvalid <= (writing || next_seq[0]) && ($urandom_range(9, 0) < 8 || !link_rst_n || !core_rst_n);
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beat_of(next_seq);
  end

  // ==========================================================================
  // Reader (core_clk)
  // ==========================================================================
  // Like the decode, the reader takes a beat without tlast only when the
  // next entry is present too, and holds the FIFO while it takes that
  // second beat, which must stay readable through a flush.
  assign pop = read_hold | (head_valid & pop_enable & (head_last | next_valid));

  always @(posedge core_clk) begin
    if (read_hold && u_dut.read_rst) begin
      held_flushes++;
    end
    if (pop) begin
      int seq;
      seq = -1;
      for (int candidate = last_read + 1; candidate < next_seq; candidate++) begin
        if (seq < 0 && beat_of(candidate) == {head_last, head_user, head_data}) begin
          seq = candidate;
        end
      end
      if (seq < 0) begin
        $error("beat not among those accepted after %0d", last_read);
        errors++;
      end else if (read_hold) begin
        if (seq != last_read + 1) begin
          $error("second beat %0d does not follow %0d", seq, last_read);
          errors++;
        end
      end else begin
        // a beat may be skipped only if it was accepted before a reset
        if (seq != last_read + 1 && seq - 1 > reset_mark) begin
          $error("beats %0d to %0d lost outside a reset", last_read + 1, seq - 1);
          errors++;
        end
        if (seq <= reset_mark) begin
          $error("beat %0d from before the reset at mark %0d read after it", seq, reset_mark);
          errors++;
        end
        if (!head_last && next_last !== beat_of(seq + 1)[289]) begin
          $error("tlast of the entry after beat %0d is wrong", seq);
          errors++;
        end
      end
      if (seq >= 0) begin
        last_read = seq;
        reads++;
      end
    end
    read_hold  <= pop & ~read_hold & ~head_last;
    pop_enable <= $urandom_range(9, 0) < pop_percent / 10;
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // Each reset pin alone and both together, asserted at every quarter
  // nanosecond across seven nanoseconds after a write, which covers every
  // core_clk cycle of the pointer transfer, at the minimum length.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    link_rst_n = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        // alternate a draining reader with one that lets the FIFO fill
        pop_percent = (offset % 2 == 0) ? 70 : 20;
        #($urandom_range(150, 40));
        @(posedge link_clk iff (s_axis_tvalid && s_axis_tready));
        #(offset * OFFSET_STEP + 0.013);
        if (kind != 1) begin
          link_rst_n = 1'b0;
        end
        if (kind != 0) begin
          core_rst_n = 1'b0;
        end

        // beats accepted until tready falls may be flushed
        @(posedge link_clk iff !s_axis_tready);
        reset_mark = next_seq - 1;
        #(RESET_NS);
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
    end

    #200;
    writing = 1'b0;
    #200;
    if (last_read != next_seq - 1) begin
      $error("drained to %0d, last accepted %0d", last_read, next_seq - 1);
      errors++;
    end
    $display("%0d beats accepted, %0d read, %0d resets, %0d second beats taken during a flush",
             next_seq, reads, 3 * OFFSETS, held_flushes);
    if (errors == 0) begin
      $display("PASS tb_ingress_fifo");
    end else begin
      $error("FAIL tb_ingress_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule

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
  localparam real TIMEOUT_NS  = 100000.0;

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
  logic         reading = 1'b0;

  int           next_seq = 0;
  int           last_read = -1;
  int           pin_mark = -1;
  int           reset_mark = -1;
  realtime      fall_time = 0.0;
  int           link_reset_edges = 0;
  int           link_release_edges = 0;
  int           core_reset_edges = 0;
  logic         record_held = 1'b0;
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

    // write side reset window
    // tready may still be high on the first two link edges after a pin
    // falls, and the beats taken on them are cleared with the FIFO. It stays
    // low until both pins have been synchronized out, two edges after release.
    if ((!link_rst_n || !core_rst_n) && $realtime > fall_time) begin
      link_reset_edges++;
      link_release_edges = 0;
      if (s_axis_tready && link_reset_edges >= 3) begin
        $error("tready high on link edge %0d after a reset pin fell", link_reset_edges);
        errors++;
      end
      if (link_reset_edges == 3) begin
        reset_mark = next_seq - 1;
      end
    end else if (link_rst_n && core_rst_n) begin
      link_reset_edges = 0;
      link_release_edges++;
      if (s_axis_tready && link_release_edges <= 2) begin
        $error("tready high on link edge %0d after the reset pins rose", link_release_edges);
        errors++;
      end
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

    // read side reset window
    // The read side takes the pin on the second core edge after it falls and
    // is cleared within two more edges, or four when it first finishes a
    // record begun before the reset. After that it offers no beat until the
    // reset ends.
    if ((!link_rst_n || !core_rst_n) && $realtime > fall_time) begin
      core_reset_edges++;
      if (read_hold && core_reset_edges >= 3) begin
        record_held = 1'b1;
      end
      if (head_valid && !read_hold && core_reset_edges > (record_held ? 6 : 4)) begin
        $error("beat offered on core edge %0d after a reset pin fell", core_reset_edges);
        errors++;
      end
    end else if (link_rst_n && core_rst_n) begin
      core_reset_edges = 0;
      record_held      = 1'b0;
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
        // a beat may be skipped only if it was accepted before the write
        // side entered reset, and none of those is read once it has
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
      if (seq > pin_mark && (!link_rst_n || !core_rst_n)) begin
        $error("beat %0d accepted after a reset pin fell was read during the reset", seq);
        errors++;
      end
      if (seq >= 0) begin
        last_read = seq;
        reads++;
      end
    end
    // The FIFO outputs are unknown until the synchronizers have taken the
    // pin twice, so the reader waits for the power-up reset to end, as the
    // decode does in its own reset. Otherwise an unknown pop latches in
    // read_hold and stops the reader.
    read_hold  <= pop & ~read_hold & ~head_last;
    pop_enable <= ($urandom_range(9, 0) < pop_percent / 10) && reading;
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // Each reset pin alone and both together, asserted at every quarter
  // nanosecond across seven nanoseconds after a write, which covers every
  // core_clk cycle of the pointer transfer, at the minimum length.
  // A pin change can fall on a core_clk edge, so fall_time is set with it
  // and that edge is not counted, as the synchronizer may not have taken it.
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    link_rst_n = 1'b1;
    reading    = 1'b1;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        // alternate a draining reader with one that lets the FIFO fill
        pop_percent = (offset % 2 == 0) ? 70 : 20;
        #($urandom_range(150, 40));
        @(posedge link_clk iff (s_axis_tvalid && s_axis_tready));
        #(offset * OFFSET_STEP + 0.013);
        pin_mark  = next_seq - 1;
        fall_time = $realtime;
        if (kind != 1) begin
          link_rst_n = 1'b0;
        end
        if (kind != 0) begin
          core_rst_n = 1'b0;
        end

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

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "timeout after %0d beats accepted and %0d read", next_seq, reads);
  end

endmodule

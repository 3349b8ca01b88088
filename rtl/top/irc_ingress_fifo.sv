// ============================================================================
// irc_ingress_fifo.sv  --  link-to-core asynchronous record FIFO
// ============================================================================
module irc_ingress_fifo (
  input  logic         link_clk,
  input  logic         core_clk,
  input  logic         link_rst_n,
  input  logic         core_rst_n,
  input  logic         link_rst,
  input  logic         core_rst,
  input  logic         test_mode,

  input  logic [255:0] s_axis_tdata,
  input  logic [32:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         read_hold,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [32:0]  head_user,
  output logic         head_last,
  output logic         next_valid,
  output logic         next_last,
  input  logic         pop
);

  localparam int ENTRY_W = 256 + 33 + 1;

  logic               core_rst_n_at_link;
  logic               link_rst_n_at_core;
  logic               write_rst;
  logic               read_rst;

  logic [3:0]         write_bin;
  logic [3:0]         write_gray;
  logic [3:0]         write_gray_next;
  logic [3:0]         write_gray_sync;
  logic [3:0]         write_bin_sync;
  logic [3:0]         fill;
  logic [3:0]         read_bin;
  logic [3:0]         read_gray;
  logic [3:0]         read_gray_next;
  logic [3:0]         read_gray_sync;
  logic               full;
  logic               empty;
  logic               push;

  logic [ENTRY_W-1:0] entries [8];
  logic [ENTRY_W-1:0] head;

  // cross-domain reset views
  // Each side is held clear while either pin is asserted, so a reset of
  // one side alone empties both pointer sets and no stale slot is replayed.
  irc_reset_sync u_core_into_link_sync (
    .clk       (link_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_at_link)
  );

  irc_reset_sync u_link_into_core_sync (
    .clk       (core_clk),
    .rst_n_pin (link_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n_at_core)
  );

  assign write_rst = link_rst | ~core_rst_n_at_link;
  assign read_rst  = core_rst | ~link_rst_n_at_core;

  // ==========================================================================
  // Write side (link_clk)
  // ==========================================================================
  assign full            = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign s_axis_tready   = ~write_rst & ~full;
  assign push            = s_axis_tvalid & s_axis_tready;
  assign write_gray_next = (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);

  always_ff @(posedge link_clk) begin
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge link_clk) begin
    if (push) begin
      entries[write_bin[2:0]] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  irc_sync_2ff #(.WIDTH(4)) u_read_pointer_sync (
    .clk (link_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // ==========================================================================
  // Read side (core_clk)
  // ==========================================================================
  irc_sync_2ff #(.WIDTH(4)) u_write_pointer_sync (
    .clk (core_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign write_bin_sync = {write_gray_sync[3],
                           ^write_gray_sync[3:2],
                           ^write_gray_sync[3:1],
                           ^write_gray_sync[3:0]};

  assign empty          = read_gray == write_gray_sync;
  assign fill           = write_bin_sync - read_bin;
  assign head_valid     = ~empty & ~read_rst;
  assign next_valid     = (fill > 4'd1) & ~read_rst;
  assign read_gray_next = (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);

  // A flush waits while the decode is inside a record, so that the record
  // it has begun to send stays readable. The write side is in reset then
  // and leaves the entries alone.
  always_ff @(posedge core_clk) begin
    if (read_rst && !read_hold) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin + 4'd1;
      read_gray <= read_gray_next;
    end
  end

  assign head      = entries[read_bin[2:0]];
  assign head_data = head[255:0];
  assign head_user = head[288:256];
  assign head_last = head[289];
  assign next_last = entries[3'(read_bin[2:0] + 3'd1)][289];

endmodule

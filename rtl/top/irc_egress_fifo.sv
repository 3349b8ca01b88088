// ============================================================================
// irc_egress_fifo.sv  --  output FIFO of result beats and tags
// ============================================================================
module irc_egress_fifo
  import irc_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write,
  input  logic                 write_last,
  input  logic [127:0]         write_data,
  input  logic [EGR_TAG_W-1:0] write_tag,

  input  logic                 read,
  output logic                 head_valid,
  output logic                 head_last,
  output logic [127:0]         head_data,
  output logic [EGR_TAG_W-1:0] head_tag
);

  localparam int PTR_W = $clog2(DEPTH);

  // The tag is the same on every beat of a result, so it is kept once per
  // result. DEPTH beats touch at most four results.
  localparam int TAG_DEPTH = 4;

  logic [128:0]         entries [DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [PTR_W:0]       count;
  logic [128:0]         head;

  logic [EGR_TAG_W-1:0] tags [TAG_DEPTH];
  logic [1:0]           tag_write_ptr;
  logic [1:0]           tag_read_ptr;
  logic                 write_first;

  // ==========================================================================
  // Beats
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(write) - (PTR_W+1)'(read);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_ptr] <= {write_last, write_data};
    end
  end

  assign head       = entries[read_ptr];
  assign head_valid = count != '0;
  assign head_last  = head[128];
  assign head_data  = head[127:0];

  // ==========================================================================
  // Tags, one per result
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      write_first   <= 1'b1;
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
    end else begin
      if (write) begin
        write_first <= write_last;
      end
      if (write && write_first) begin
        tag_write_ptr <= tag_write_ptr + 2'd1;
      end
      if (read && head_last) begin
        tag_read_ptr <= tag_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_first) begin
      tags[tag_write_ptr] <= write_tag;
    end
  end

  assign head_tag = tags[tag_read_ptr];

endmodule

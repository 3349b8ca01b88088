// ============================================================================
// irc_collector_stage.sv  --  result collector stage of one column
// ============================================================================
module irc_collector_stage
  import irc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  // result chain, west to east
  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [127:0]         in_data,
  input  logic [EGR_TAG_W-1:0] in_tag,
  input  logic [7:0]           in_pending,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [127:0]         out_data,
  output logic [EGR_TAG_W-1:0] out_tag,
  output logic [7:0]           out_pending,

  // pop chain, east to west
  input  logic [7:0]           in_pop,
  output logic [7:0]           out_pop,

  // north slice
  output logic                 north_pop,
  input  logic                 north_pending,
  input  logic                 north_valid,
  input  logic                 north_last,
  input  logic [127:0]         north_data,
  input  logic [RTAG_W-1:0]    north_tag,

  // south slice
  output logic                 south_pop,
  input  logic                 south_pending,
  input  logic                 south_valid,
  input  logic                 south_last,
  input  logic [127:0]         south_data,
  input  logic [RTAG_W-1:0]    south_tag
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + 4;

  logic [7:0] pending_merged;

  // pop requests
  always_ff @(posedge clk) begin
    if (rst) begin
      out_pop <= '0;
    end else begin
      out_pop <= in_pop;
    end
  end

  assign north_pop = out_pop[NORTH];
  assign south_pop = out_pop[SOUTH];

  // pending flags
  always_comb begin
    pending_merged        = in_pending;
    pending_merged[NORTH] = north_pending;
    pending_merged[SOUTH] = south_pending;
  end

  // The arbiter spaces its grants so that at most one of the three beat
  // sources is valid in any cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_pending <= '0;
    end else begin
      out_valid   <= north_valid | south_valid | in_valid;
      out_pending <= pending_merged;
      if (north_valid) begin
        out_last <= north_last;
      end else if (south_valid) begin
        out_last <= south_last;
      end else begin
        out_last <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (north_valid) begin
      out_data <= north_data;
      out_tag  <= {3'(NORTH), north_tag};
    end else if (south_valid) begin
      out_data <= south_data;
      out_tag  <= {3'(SOUTH), south_tag};
    end else begin
      out_data <= in_data;
      out_tag  <= in_tag;
    end
  end

endmodule

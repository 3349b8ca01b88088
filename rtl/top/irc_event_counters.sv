// ============================================================================
// irc_event_counters.sv  --  32-bit event counters on core_clk
// ============================================================================
module irc_event_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             ctl_clear,

  input  logic             evt_malformed,
  input  logic             evt_unmapped,
  input  logic [7:0]       evt_result,
  input  logic [7:0]       evt_floor,
  input  logic [15:0]      evt_age_drop,
  input  logic [15:0]      evt_order_drop,

  output logic [31:0]      count_malformed,
  output logic [31:0]      count_unmapped,
  output logic [7:0][31:0] count_results,
  output logic [7:0][31:0] count_floored,
  output logic [7:0][31:0] count_age_drop,
  output logic [7:0][31:0] count_order_drop
);

  logic        clear_seen;
  logic        clear;
  logic        malformed_q;
  logic        unmapped_q;
  logic [7:0]  result_q;
  logic [7:0]  floor_q;
  logic [15:0] age_drop_q;
  logic [15:0] order_drop_q;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_q  <= 1'b0;
      unmapped_q   <= 1'b0;
      result_q     <= '0;
      floor_q      <= '0;
      age_drop_q   <= '0;
      order_drop_q <= '0;
    end else begin
      malformed_q  <= evt_malformed;
      unmapped_q   <= evt_unmapped;
      result_q     <= evt_result;
      floor_q      <= evt_floor;
      age_drop_q   <= evt_age_drop;
      order_drop_q <= evt_order_drop;
    end
  end

  // The clear request is a ctl_clk register two core cycles long. Its
  // first core cycle clears, so a read on the next ctl_clk edge sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= ctl_clear;
    end
  end

  assign clear = ctl_clear & ~clear_seen;

  // both sites may drop a record in the same cycle
  logic [31:0] age_step   [8];
  logic [31:0] order_step [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      age_step[s]   = 32'(age_drop_q[2*s]) + 32'(age_drop_q[2*s+1]);
      order_step[s] = 32'(order_drop_q[2*s]) + 32'(order_drop_q[2*s+1]);
    end
  end

  // events of the clearing cycle are kept
  always_ff @(posedge clk) begin
    if (rst) begin
      count_malformed <= '0;
      count_unmapped  <= '0;
    end else begin
      count_malformed <= clear ? 32'(malformed_q) : count_malformed + 32'(malformed_q);
      count_unmapped  <= clear ? 32'(unmapped_q) : count_unmapped + 32'(unmapped_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        count_results[s]    <= '0;
        count_floored[s]    <= '0;
        count_age_drop[s]   <= '0;
        count_order_drop[s] <= '0;
      end else begin
        count_results[s]    <= clear ? 32'(result_q[s]) : count_results[s] + 32'(result_q[s]);
        count_floored[s]    <= clear ? 32'(floor_q[s]) : count_floored[s] + 32'(floor_q[s]);
        count_age_drop[s]   <= clear ? age_step[s] : count_age_drop[s] + age_step[s];
        count_order_drop[s] <= clear ? order_step[s] : count_order_drop[s] + order_step[s];
      end
    end
  end

endmodule

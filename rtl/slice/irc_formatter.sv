// ============================================================================
// irc_formatter.sv  --  result buffer and eight-beat result return
// ============================================================================
module irc_formatter
  import irc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // engine result
  output logic              fmt_ready,
  input  logic              eng_done,
  input  logic [RES_W-1:0]  eng_result,
  input  logic [RTAG_W-1:0] eng_tag,

  // result port
  output logic              res_pending,
  input  logic              res_pop,
  output logic              res_valid,
  output logic              res_last,
  output logic [127:0]      res_data,
  output logic [RTAG_W-1:0] res_tag
);

  // ==========================================================================
  // Result buffer
  // ==========================================================================
  logic [RES_W-1:0]  result;
  logic [RTAG_W-1:0] result_tag;
  logic              result_clk;
  logic              pop_seen;
  logic              sending;
  logic [2:0]        beat;
  logic              beat_go;

  // The buffer loads only on eng_done, so it runs on a gated clock.
  irc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (eng_done),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result     <= eng_result;
    result_tag <= eng_tag;
  end

  // res_pending is the port register itself
  always_ff @(posedge clk) begin
    if (rst) begin
      res_pending <= 1'b0;
    end else if (eng_done) begin
      res_pending <= 1'b1;
    end else if (pop_seen) begin
      res_pending <= 1'b0;
    end
  end

  assign fmt_ready = !res_pending && !sending;

  // ==========================================================================
  // Beat sequence
  // ==========================================================================
  assign beat_go = pop_seen || sending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_seen <= 1'b0;
      sending  <= 1'b0;
      beat     <= '0;
    end else begin
      pop_seen <= res_pop;
      if (beat_go) begin
        sending <= beat != 3'd7;
        beat    <= beat + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= beat_go;
      res_last  <= beat_go && beat == 3'd7;
    end
  end

  // Data and tag load every cycle and are only meaningful with res_valid.
  always_ff @(posedge clk) begin
    res_data <= result[128*beat +: 128];
    res_tag  <= result_tag;
  end

endmodule

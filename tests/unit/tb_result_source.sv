// ============================================================================
// tb_result_source.sv  --  slice result port model for unit tests
// ============================================================================
`timescale 1ns / 1ps

module tb_result_source #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  int           refill_min,
  input  int           refill_max,
  input  logic         enable,
  output logic         res_pending,
  input  logic         res_pop,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  output logic [16:0]  res_tag,
  output int           popped
);

  int   result_number;
  int   beat;
  logic starting;
  int   refill_wait;
  int   last_pop_cycle;
  int   cycle;

  function automatic logic [127:0] beat_data(int slice, int number, int index);
    return {32'(slice), 32'(number), 32'(index), 32'(number * 2654435761 + index * 40503 + slice)};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      res_pending    <= 1'b0;
      res_valid      <= 1'b0;
      res_last       <= 1'b0;
      result_number  <= 0;
      beat           <= -1;
      starting       <= 1'b0;
      refill_wait    <= 1;
      popped         <= 0;
      cycle          <= 0;
      last_pop_cycle <= -100;
    end else begin
      cycle <= cycle + 1;

      // pop in cycle t: beats in t+2 .. t+9
      if (res_pop) begin
        if (!res_pending || starting) begin
          $error("slice %0d: pop while not pending", SLICE);
        end
        if (cycle - last_pop_cycle < 8) begin
          $error("slice %0d: pops %0d cycles apart", SLICE, cycle - last_pop_cycle);
        end
        last_pop_cycle <= cycle;
        res_pending    <= 1'b0;
        starting       <= 1'b1;
        popped         <= popped + 1;
      end

      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_data  <= 'x;
      res_tag   <= 'x;
      if (starting || beat >= 0) begin
        res_valid <= 1'b1;
        res_last  <= (beat == 7);
        res_data  <= beat_data(SLICE, result_number, starting ? 0 : beat);
        res_tag   <= 17'(result_number);
        starting  <= 1'b0;
        if (starting) begin
          beat        <= 1;
          refill_wait <= $urandom_range(refill_max, refill_min);
        end else if (beat == 7) begin
          beat          <= -1;
          result_number <= result_number + 1;
        end else begin
          beat <= beat + 1;
        end
      end

      // the next result may be pending from the first beat on
      if (!res_pending && !res_pop && !starting && enable) begin
        if (refill_wait > 0) begin
          refill_wait <= refill_wait - 1;
        end else begin
          res_pending <= 1'b1;
        end
      end
    end
  end

endmodule

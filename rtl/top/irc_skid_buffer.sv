// ============================================================================
// irc_skid_buffer.sv  --  two-entry buffer ahead of the egress registers
// ============================================================================
module irc_skid_buffer #(
  parameter int WIDTH = 149
) (
  input  logic             clk,
  input  logic             rst,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] entries [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;

  // Space depends on the count alone, so the upstream never waits on
  // egr_ready within a cycle; two entries cover the registered decision.
  assign space      = count != 2'd2;
  assign head_valid = count != 2'd0;
  assign head_data  = entries[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

endmodule

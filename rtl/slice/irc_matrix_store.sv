// ============================================================================
// irc_matrix_store.sv  --  two contexts of the joint matrix triangle
// ============================================================================
module irc_matrix_store #(
  parameter int NUM_CMUL = 1
) (
  input  logic                                               clk,

  // load port
  input  logic                                               load_valid,
  input  logic                                               load_context,
  input  logic [5:0]                                         load_index,
  input  logic [31:0]                                        load_data,

  // multiplier write-back, one port per multiplier
  input  logic [NUM_CMUL-1:0]                                write_valid,
  input  logic [NUM_CMUL-1:0]                                write_context,
  input  logic [NUM_CMUL-1:0][irc_ldl_sched_pkg::SLOT_W-1:0] write_slot,
  input  logic [NUM_CMUL-1:0][31:0]                          write_data,

  // inverse pivot
  input  logic                                               pivot_valid,
  input  logic                                               pivot_context,
  input  logic [2:0]                                         pivot_column,
  input  logic [15:0]                                        pivot_data,

  // column operand read
  input  logic                                               read_context,
  input  logic [5:0]                                         read_entry,
  output logic [31:0]                                        read_data,

  // accumulate reads, one port per multiplier over its own entries
  input  logic [NUM_CMUL-1:0]                                acc_context,
  input  logic [NUM_CMUL-1:0][irc_ldl_sched_pkg::SLOT_W-1:0] acc_slot,
  output logic [NUM_CMUL-1:0][31:0]                          acc_data,

  // diagonal read for the reciprocal
  input  logic                                               diag_context,
  input  logic [2:0]                                         diag_column,
  output logic [15:0]                                        diag_data,

  // finished result
  input  logic                                               result_context,
  output logic [1023:0]                                      result
);

  localparam int DIM     = 8;
  localparam int ENTRIES = 36;
  localparam int SLOT_W  = irc_ldl_sched_pkg::SLOT_W;
  localparam int SLOTS   = 1 << SLOT_W;

  // ==========================================================================
  // Triangle indexing (load order: column-major, diagonal included)
  // ==========================================================================

  function automatic int entry_of(input int row, input int column);
    int index;
    index = 0;
    for (int c = 0; c < column; c++) begin
      index += DIM - c;
    end
    return index + row - column;
  endfunction

  function automatic int result_of(input int row, input int column);
    int index;
    index = 0;
    for (int c = 0; c < column; c++) begin
      index += DIM - 1 - c;
    end
    return index + row - column - 1;
  endfunction

  function automatic bit is_diag(input int entry);
    for (int j = 0; j < DIM; j++) begin
      if (entry == entry_of(j, j)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int entry_for_slot(input int unit, input int slot);
    for (int e = 0; e < ENTRIES; e++) begin
      if (irc_ldl_sched_pkg::cmul_owner(NUM_CMUL, e) == unit &&
          irc_ldl_sched_pkg::cmul_slot(NUM_CMUL, e) == slot) begin
        return e;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Write buses
  // ==========================================================================

  // A context that is loading has no RB in flight, so its entries take the
  // load data on the bus of their multiplier and need no mux of their own.
  logic [NUM_CMUL-1:0][31:0] bus [2];

  for (genvar c = 0; c < 2; c++) begin : g_bus
    for (genvar u = 0; u < NUM_CMUL; u++) begin : g_unit
      assign bus[c][u] = (load_valid && load_context == c) ? load_data : write_data[u];
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [31:0] value [2][ENTRIES];

  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar column = 0; column < DIM; column++) begin : g_column
      for (genvar row = column; row < DIM; row++) begin : g_row
        localparam int E     = entry_of(row, column);
        localparam int UNIT  = irc_ldl_sched_pkg::cmul_owner(NUM_CMUL, E);
        localparam int INDEX = irc_ldl_sched_pkg::cmul_slot(NUM_CMUL, E);

        logic load_hit;
        logic write_hit;

        assign load_hit  = load_valid && load_context == c && load_index == 6'(E);
        assign write_hit = write_valid[UNIT] && write_context[UNIT] == c
                        && write_slot[UNIT] == SLOT_W'(INDEX);

        if (row == column) begin : g_diag
          // the diagonal is real, and ends up holding the inverse pivot
          logic [15:0] diag;
          logic        pivot_hit;

          assign pivot_hit = pivot_valid && pivot_context == c && pivot_column == 3'(column);

          always_ff @(posedge clk) begin
            if (load_hit || write_hit) begin
              diag <= bus[c][UNIT][15:0];
            end else if (pivot_hit) begin
              diag <= pivot_data;
            end
          end

          assign value[c][E] = {16'h0000, diag};
        end else begin : g_lower
          logic [31:0] lower;

          always_ff @(posedge clk) begin
            if (load_hit || write_hit) begin
              lower <= bus[c][UNIT];
            end
          end

          assign value[c][E] = lower;
        end
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // column operands are strict lower entries only
  logic [31:0] lower_value [2][64];

  for (genvar c = 0; c < 2; c++) begin : g_lower_context
    for (genvar e = 0; e < 64; e++) begin : g_lower_entry
      if (e < ENTRIES && !is_diag(e)) begin : g_used
        assign lower_value[c][e] = value[c][e];
      end else begin : g_empty
        assign lower_value[c][e] = '0;
      end
    end
  end

  assign read_data = lower_value[read_context][read_entry];

  // reciprocal input
  logic [15:0] diag_value [2][DIM];

  for (genvar c = 0; c < 2; c++) begin : g_diag_context
    for (genvar j = 0; j < DIM; j++) begin : g_diag_column
      assign diag_value[c][j] = value[c][entry_of(j, j)][15:0];
    end
  end

  assign diag_data = diag_value[diag_context][diag_column];

  // accumulate operands
  for (genvar u = 0; u < NUM_CMUL; u++) begin : g_acc
    logic [31:0] owned [2][SLOTS];

    for (genvar c = 0; c < 2; c++) begin : g_context
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        localparam int E = entry_for_slot(u, s);
        if (E < 0) begin : g_empty
          assign owned[c][s] = '0;
        end else begin : g_used
          assign owned[c][s] = value[c][E];
        end
      end
    end

    assign acc_data[u] = owned[acc_context[u]][acc_slot[u]];
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  for (genvar column = 0; column < DIM; column++) begin : g_result
    for (genvar row = column + 1; row < DIM; row++) begin : g_x
      localparam int E = entry_of(row, column);
      localparam int N = result_of(row, column);
      assign result[32*N +: 32] = value[result_context][E];
    end
    assign result[896 + 16*column +: 16] = value[result_context][entry_of(column, column)][15:0];
  end

endmodule

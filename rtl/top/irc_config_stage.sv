// ============================================================================
// irc_config_stage.sv  --  control registers restaged on core_clk
// ============================================================================
module irc_config_stage (
  input  logic        clk,
  input  logic [15:0] ctl_diag_load,
  input  logic [15:0] ctl_sketch_scale,
  input  logic [63:0] ctl_carrier_map,
  output logic [15:0] diag_load,
  output logic [15:0] sketch_scale,
  output logic [63:0] carrier_map
);

  // ctl_clk is core_clk divided by two with aligned edges, so a plain
  // register is enough here.
  always_ff @(posedge clk) begin
    diag_load    <= ctl_diag_load;
    sketch_scale <= ctl_sketch_scale;
    carrier_map  <= ctl_carrier_map;
  end

endmodule

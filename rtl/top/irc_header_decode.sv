// ============================================================================
// irc_header_decode.sv  --  record decode, carrier map and credits
// ============================================================================
module irc_header_decode
  import irc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             head_valid,
  input  logic [255:0]     head_data,
  input  logic [HDR_W-1:0] head_user,
  input  logic             head_last,
  input  logic             next_valid,
  input  logic             next_last,
  output logic             pop,
  output logic             in_record,

  input  logic [63:0]      carrier_map,
  input  logic [15:0]      cred_free,
  input  logic [7:0]       cred_paired,

  output logic [7:0]       bus_valid,
  output logic             bus_first,
  output logic             bus_last,
  output logic [127:0]     bus_data,
  output logic [HDR_W-1:0] bus_header,
  output logic             hold,

  output logic             evt_malformed,
  output logic             evt_unmapped
);

  logic [1:0]  send_beat;
  logic [2:0]  send_slice;
  logic        skip_beat;

  logic [5:0]  credits [16];
  logic [15:0] credit_nonzero;

  logic [3:0]  head_carrier;
  logic [8:0]  head_rb;
  logic [2:0]  head_group;
  logic [3:0]  head_map;
  logic [2:0]  head_slice;
  logic [3:0]  credit_index;
  logic        fields_bad;

  logic        idle;
  logic        drop_single;
  logic        decide;
  logic        drop_malformed;
  logic        drop_unmapped;
  logic        credit_ok;
  logic        go;
  logic        stalled;

  // ==========================================================================
  // Record start: both beats present, map lookup
  // ==========================================================================
  assign head_carrier = head_user[HDR_CAR_LO +: 4];
  assign head_rb      = head_user[HDR_RB_LO +: 9];
  assign head_group   = head_user[HDR_GRP_LO +: 3];
  assign head_map     = carrier_map[4*head_carrier +: 4];
  assign head_slice   = head_map[2:0];
  assign credit_index = {head_slice, head_user[HDR_SITE]};
  assign fields_bad   = (head_rb > 9'(NUM_RB - 1)) | (head_group > 3'(NUM_GROUPS - 1));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      credit_nonzero[i] = credits[i] != 6'd0;
    end
  end

  assign credit_ok = credit_nonzero[credit_index];

  // A beat 0 with tlast set is a record of one beat. A beat 1 with tlast
  // clear ends its record, which is dropped whole.
  assign idle           = (send_beat == 2'd0) & ~skip_beat;
  assign drop_single    = idle & head_valid & head_last;
  assign decide         = idle & head_valid & ~head_last & next_valid;
  assign drop_malformed = decide & (~next_last | fields_bad);
  assign drop_unmapped  = decide & next_last & ~fields_bad & ~head_map[3];
  assign go             = decide & next_last & ~fields_bad & head_map[3] & credit_ok;
  assign stalled        = decide & next_last & ~fields_bad & head_map[3] & ~credit_ok;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Beats 0 and 1 come from the first entry, beats 2 and 3 from the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_beat <= 2'd0;
      skip_beat <= 1'b0;
    end else begin
      if (go || send_beat != 2'd0) begin
        send_beat <= send_beat + 2'd1;
      end
      skip_beat <= drop_malformed | drop_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      send_slice <= head_slice;
    end
  end

  assign pop       = drop_single | drop_malformed | drop_unmapped | skip_beat |
                     (send_beat == 2'd1) | (send_beat == 2'd3);
  assign in_record = (send_beat != 2'd0) | skip_beat;

  // ==========================================================================
  // Credits per slice and site
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        credits[i] <= 6'(SLOTS);
      end else if (go && credit_index == 4'(i)) begin
        credits[i] <= credits[i] - 6'd1 + 6'(cred_free[i]);
      end else begin
        credits[i] <= credits[i] + 6'(cred_free[i]);
      end
    end
  end

  // ==========================================================================
  // Bus beat
  // ==========================================================================
  always_comb begin
    bus_valid  = '0;
    bus_first  = go;
    bus_last   = send_beat == 2'd3;
    bus_header = head_user;
    bus_data   = send_beat[0] ? head_data[255:128] : head_data[127:0];
    if (send_beat == 2'd0) begin
      bus_valid[head_slice] = go;
    end else begin
      bus_valid[send_slice] = 1'b1;
    end
  end

  // ==========================================================================
  // Age hold and drop events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      hold          <= 1'b0;
      evt_malformed <= 1'b0;
      evt_unmapped  <= 1'b0;
    end else begin
      hold          <= stalled & cred_paired[head_slice];
      evt_malformed <= drop_single | drop_malformed;
      evt_unmapped  <= drop_unmapped;
    end
  end

endmodule

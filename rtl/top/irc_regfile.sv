// ============================================================================
// irc_regfile.sv  --  AXI4-Lite control and status registers
// ============================================================================
module irc_regfile (
  input  logic             clk,
  input  logic             rst,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  output logic [15:0]      diag_load,
  output logic [15:0]      sketch_scale,
  output logic [63:0]      carrier_map,
  output logic             counter_clear,

  input  logic [31:0]      count_malformed,
  input  logic [31:0]      count_unmapped,
  input  logic [7:0][31:0] count_results,
  input  logic [7:0][31:0] count_floored,
  input  logic [7:0][31:0] count_age_drop,
  input  logic [7:0][31:0] count_order_drop
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_VERSION       = 12'h004;
  localparam logic [11:0] ADDR_DIAG_LOAD     = 12'h010;
  localparam logic [11:0] ADDR_SKETCH_SCALE  = 12'h014;
  localparam logic [11:0] ADDR_CARRIER_MAP0  = 12'h020;
  localparam logic [11:0] ADDR_CARRIER_MAP1  = 12'h024;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h030;
  localparam logic [11:0] ADDR_DROP_MALFORM  = 12'h040;
  localparam logic [11:0] ADDR_DROP_UNMAPPED = 12'h044;

  localparam logic [31:0] ID_VALUE           = 32'h4952_4331;
  localparam logic [31:0] VERSION_VALUE      = 32'h0001_0000;
  localparam logic [15:0] SKETCH_SCALE_RESET = 16'h1000;
  localparam logic [63:0] CARRIER_MAP_RESET  = 64'h0000_0000_FEDC_BA98;

  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_now;
  logic        write_rw;
  logic        write_ro;
  logic [31:0] byte_mask;

  assign s_axil_awready = ~aw_held & ~rst;
  assign s_axil_wready  = ~w_held & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
    end else if (s_axil_awvalid && s_axil_awready) begin
      aw_held <= 1'b1;
    end else if (write_now) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_addr <= s_axil_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_held <= 1'b0;
    end else if (s_axil_wvalid && s_axil_wready) begin
      w_held <= 1'b1;
    end else if (write_now) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_wvalid && s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // a write takes effect on the edge that raises bvalid
  assign write_now = aw_held & w_held & ~s_axil_bvalid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{w_strb[b]}};
    end
  end

  always_comb begin
    case (aw_addr)
      ADDR_DIAG_LOAD,
      ADDR_SKETCH_SCALE,
      ADDR_CARRIER_MAP0,
      ADDR_CARRIER_MAP1,
      ADDR_COUNTER_CLEAR: write_rw = 1'b1;
      default:            write_rw = 1'b0;
    endcase
  end

  // ID, VERSION and the counters are read-only
  assign write_ro = (aw_addr == ADDR_ID) |
                    (aw_addr == ADDR_VERSION) |
                    (aw_addr == ADDR_DROP_MALFORM) |
                    (aw_addr == ADDR_DROP_UNMAPPED) |
                    ((aw_addr[11:7] == 5'b0001_0) & (aw_addr[1:0] == 2'b00));

  always_ff @(posedge clk) begin
    if (rst) begin
      diag_load    <= '0;
      sketch_scale <= SKETCH_SCALE_RESET;
      carrier_map  <= CARRIER_MAP_RESET;
    end else if (write_now) begin
      case (aw_addr)
        ADDR_DIAG_LOAD:    diag_load          <= (diag_load & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        ADDR_SKETCH_SCALE: sketch_scale       <= (sketch_scale & ~byte_mask[15:0]) | (w_data[15:0] & byte_mask[15:0]);
        ADDR_CARRIER_MAP0: carrier_map[31:0]  <= (carrier_map[31:0] & ~byte_mask) | (w_data & byte_mask);
        ADDR_CARRIER_MAP1: carrier_map[63:32] <= (carrier_map[63:32] & ~byte_mask) | (w_data & byte_mask);
        default:           ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_now & (aw_addr == ADDR_COUNTER_CLEAR) & w_strb[0] & w_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (write_now) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= write_rw ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  // Counters are core_clk registers read over the synchronous core-to-ctl
  // path; the data is sampled on the edge that completes the AR handshake.
  logic [31:0] read_value;
  logic        read_ok;
  logic [2:0]  read_slice;

  assign s_axil_arready = ~s_axil_rvalid & ~rst;
  assign read_slice     = s_axil_araddr[6:4];

  always_comb begin
    read_value = 32'd0;
    read_ok    = 1'b1;
    case (s_axil_araddr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_VERSION:       read_value = VERSION_VALUE;
      ADDR_DIAG_LOAD:     read_value = {16'd0, diag_load};
      ADDR_SKETCH_SCALE:  read_value = {16'd0, sketch_scale};
      ADDR_CARRIER_MAP0:  read_value = carrier_map[31:0];
      ADDR_CARRIER_MAP1:  read_value = carrier_map[63:32];
      ADDR_COUNTER_CLEAR: read_value = 32'd0;
      ADDR_DROP_MALFORM:  read_value = count_malformed;
      ADDR_DROP_UNMAPPED: read_value = count_unmapped;
      default: begin
        if (s_axil_araddr[11:7] == 5'b0001_0 && s_axil_araddr[1:0] == 2'b00) begin
          case (s_axil_araddr[3:2])
            2'd0:    read_value = count_results[read_slice];
            2'd1:    read_value = count_floored[read_slice];
            2'd2:    read_value = count_age_drop[read_slice];
            default: read_value = count_order_drop[read_slice];
          endcase
        end else begin
          read_ok = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
      s_axil_rresp  <= RESP_OKAY;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_value;
      s_axil_rresp  <= read_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule

// AXI4-Lite slave with the configuration and status registers.
module trs_axil_regs #(
  parameter int LANES = 2
) (
  input  logic        axil_clk,
  input  logic        axil_rst_sync_n,
  input  logic        test_mode,

  // Address bits 1:0, data bits 31:20 and strobe bit 3 are never stored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  // verilator lint_on UNUSEDSIGNAL

  output logic [19:0] cfg_tile_x0,
  output logic [19:0] cfg_tile_y0,
  output logic [15:0] cfg_post_spacing,
  output logic        clr_row_error,
  output logic        clr_drain_late,

  input  logic        st_row_error,
  input  logic        st_drain_late,
  input  logic        st_init_done,
  input  logic        st_frame_active,
  input  logic [31:0] st_frame_count,
  input  logic [5:0]  st_fill_slot,
  input  logic        st_row_open,
  input  logic [15:0] st_row_count
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_PARAMS       = 10'h001;
  localparam logic [9:0] ADDR_TILE_X0      = 10'h004;
  localparam logic [9:0] ADDR_TILE_Y0      = 10'h005;
  localparam logic [9:0] ADDR_POST_SPACING = 10'h006;
  localparam logic [9:0] ADDR_STATUS       = 10'h008;
  localparam logic [9:0] ADDR_FRAME_COUNT  = 10'h009;
  localparam logic [9:0] ADDR_MAP_STATUS   = 10'h00a;

  localparam logic [31:0] BLOCK_ID = 32'h5452_5301;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // PIN REGISTERS
  // Each channel's pin registers load only while its ready is high, so they
  // also hold the accepted request. A ready is high for one cycle at a time
  // because the request it accepts is only seen one edge later.
  logic [9:0]  aw_addr;
  logic        aw_held;
  logic [19:0] w_data;
  logic [2:0]  w_strb;
  logic        w_held;
  logic [9:0]  ar_addr;
  logic        ar_held;
  logic        write_fire;

  assign write_fire = aw_held & w_held;

  always_ff @(posedge axil_clk) begin
    if (s_axil_awready) begin
      aw_addr <= s_axil_awaddr[11:2];
    end
    if (s_axil_wready) begin
      w_data <= s_axil_wdata[19:0];
      w_strb <= s_axil_wstrb[2:0];
    end
    if (s_axil_arready) begin
      ar_addr <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (s_axil_awready) begin
        aw_held <= s_axil_awvalid;
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
      if (s_axil_wready) begin
        w_held <= s_axil_wvalid;
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
      ar_held <= s_axil_arready & s_axil_arvalid;
    end
  end

  // READIES
  // A request is taken only while no response is pending, so a write never
  // fires with bvalid high and a read never with rvalid high.
  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= ~s_axil_awready & ~aw_held & ~s_axil_bvalid;
      s_axil_wready <= ~s_axil_wready & ~w_held & ~s_axil_bvalid;
      s_axil_arready <= ~s_axil_arready & ~ar_held & ~s_axil_rvalid;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic [19:0] write_mask;
  logic        write_tile_x0;
  logic        write_tile_y0;
  logic        write_post_spacing;
  logic        gclk_tile_x0;
  logic        gclk_tile_y0;
  logic        gclk_post_spacing;

  assign write_mask = {{4{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_tile_x0 = write_fire & (aw_addr == ADDR_TILE_X0);
  assign write_tile_y0 = write_fire & (aw_addr == ADDR_TILE_Y0);
  assign write_post_spacing = write_fire & (aw_addr == ADDR_POST_SPACING);

  trs_clkgate u_gate_tile_x0 (
    .clk         (axil_clk),
    .enable      (write_tile_x0),
    .test_enable (test_mode),
    .gclk        (gclk_tile_x0)
  );

  trs_clkgate u_gate_tile_y0 (
    .clk         (axil_clk),
    .enable      (write_tile_y0),
    .test_enable (test_mode),
    .gclk        (gclk_tile_y0)
  );

  trs_clkgate u_gate_post_spacing (
    .clk         (axil_clk),
    .enable      (write_post_spacing),
    .test_enable (test_mode),
    .gclk        (gclk_post_spacing)
  );

  // Each register takes an edge only when it is written, so its own value
  // fills the bytes whose strobe is low.
  always_ff @(posedge gclk_tile_x0 or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      cfg_tile_x0 <= 20'd0;
    end else begin
      cfg_tile_x0 <= (w_data[19:0] & write_mask[19:0]) | (cfg_tile_x0 & ~write_mask[19:0]);
    end
  end

  always_ff @(posedge gclk_tile_y0 or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      cfg_tile_y0 <= 20'd0;
    end else begin
      cfg_tile_y0 <= (w_data[19:0] & write_mask[19:0]) | (cfg_tile_y0 & ~write_mask[19:0]);
    end
  end

  always_ff @(posedge gclk_post_spacing or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      cfg_post_spacing <= 16'd0;
    end else begin
      cfg_post_spacing <= (w_data[15:0] & write_mask[15:0]) | (cfg_post_spacing & ~write_mask[15:0]);
    end
  end

  // STATUS CLEAR STROBES
  logic write_status;

  assign write_status = write_fire & (aw_addr == ADDR_STATUS);

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      clr_row_error <= 1'b0;
      clr_drain_late <= 1'b0;
    end else begin
      clr_row_error <= write_status & w_strb[0] & w_data[0];
      clr_drain_late <= write_status & w_strb[0] & w_data[2];
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (ar_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_PARAMS:       read_value = 32'(LANES);
      ADDR_TILE_X0:      read_value = {12'd0, cfg_tile_x0};
      ADDR_TILE_Y0:      read_value = {12'd0, cfg_tile_y0};
      ADDR_POST_SPACING: read_value = {16'd0, cfg_post_spacing};
      ADDR_STATUS:       read_value = {22'd0, st_frame_active, st_init_done, 5'd0, st_drain_late, 1'b0, st_row_error};
      ADDR_FRAME_COUNT:  read_value = st_frame_count;
      ADDR_MAP_STATUS:   read_value = {st_row_count, 7'd0, st_row_open, 2'd0, st_fill_slot};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (ar_held) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (ar_held) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule

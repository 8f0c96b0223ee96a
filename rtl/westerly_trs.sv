// Westerly-TRS terrain-return synthesizer block.
module westerly_trs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic [127:0] s_frame_tdata,
  input  logic         s_frame_tvalid,
  output logic         s_frame_tready,

  input  logic [63:0]  s_map_tdata,
  input  logic         s_map_tvalid,
  output logic         s_map_tready,
  input  logic         s_map_tlast,

  output logic [63:0]  m_wave_tdata,
  output logic         m_wave_tvalid,
  input  logic         m_wave_tready,
  output logic         m_wave_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         test_mode,
  input  logic         scan_en,
  // The chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic axil_rst_sync_n;

  trs_clkrst u_clkrst (
    .clk             (clk),
    .rst_n           (rst_n),
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .axil_rst_sync_n (axil_rst_sync_n)
  );

  // REGISTERS
  logic [19:0] cfg_tile_x0;
  logic [19:0] cfg_tile_y0;
  logic [15:0] cfg_post_spacing;
  logic        clr_row_error;
  logic        clr_drain_late;
  logic        row_error;
  logic        drain_late;
  logic        init_done;
  logic        frame_active;
  logic [31:0] frame_count;
  logic [5:0]  fill_slot;
  logic        row_open;
  logic [19:0] row_count;

  trs_axil_regs #(.LANES(LANES)) u_regs (
    .axil_clk         (axil_clk),
    .axil_rst_sync_n  (axil_rst_sync_n),
    .test_mode        (test_mode),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .cfg_tile_x0      (cfg_tile_x0),
    .cfg_tile_y0      (cfg_tile_y0),
    .cfg_post_spacing (cfg_post_spacing),
    .clr_row_error    (clr_row_error),
    .clr_drain_late   (clr_drain_late),
    .st_row_error     (row_error),
    .st_drain_late    (drain_late),
    .st_init_done     (init_done),
    .st_frame_active  (frame_active),
    .st_frame_count   (frame_count),
    .st_fill_slot     (fill_slot),
    .st_row_open      (row_open),
    .st_row_count     (row_count[15:0])
  );

  // FRAME INPUT
  logic         frame_take;
  logic         frame_held;
  logic [127:0] frame_beat;

  trs_frame_in u_frame (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .s_frame_tdata  (s_frame_tdata),
    .s_frame_tvalid (s_frame_tvalid),
    .s_frame_tready (s_frame_tready),
    .init_done      (init_done),
    .frame_take     (frame_take),
    .frame_held     (frame_held),
    .frame_beat     (frame_beat)
  );

  // MAP DMA AND BANKS
  logic [63:0]      slot_free;
  logic [3:0]       seq_rd_en;
  logic [3:0][8:0]  seq_rd_addr;
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_din;
  logic [3:0][63:0] bank_dout;
  logic [63:0]      row_valid;
  logic             row_opening;

  trs_map_dma u_dma (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .s_map_tdata      (s_map_tdata),
    .s_map_tvalid     (s_map_tvalid),
    .s_map_tready     (s_map_tready),
    .s_map_tlast      (s_map_tlast),
    .slot_free        (slot_free),
    .seq_rd_en        (seq_rd_en),
    .seq_rd_addr      (seq_rd_addr),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .row_valid        (row_valid),
    .fill_slot        (fill_slot),
    .row_count        (row_count),
    .row_opening      (row_opening),
    .row_open         (row_open),
    .row_error        (row_error),
    .clr_row_error    (clr_row_error)
  );

  // The sequencer's read always wins the bank, so its enable is the read
  // enable of the macro.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    trs_sram_1p512x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (bank_men[b]),
      .wen     (bank_wen[b]),
      .ren     (seq_rd_en[b]),
      .addr    (bank_addr[b]),
      .din     (bank_din[b]),
      .dout    (bank_dout[b])
    );
  end

  // SEQUENCER
  logic [1:0]             set_free;
  logic [1:0]             set_claim;
  logic [LANES-1:0]       post_issue;
  logic [LANES-1:0]       post_valid;
  logic [LANES-1:0][19:0] post_x;
  logic [LANES-1:0][19:0] post_y;
  logic [LANES-1:0][15:0] post_elev;
  logic [LANES-1:0][15:0] post_sigma;
  logic                   post_first;
  logic                   post_last;
  logic                   post_set;
  logic [127:0]           frame_const;

  trs_map_seq #(.LANES(LANES)) u_seq (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .frame_held       (frame_held),
    .frame_beat       (frame_beat),
    .frame_take       (frame_take),
    .init_done        (init_done),
    .set_free         (set_free),
    .set_claim        (set_claim),
    .cfg_tile_x0      (cfg_tile_x0),
    .cfg_tile_y0      (cfg_tile_y0),
    .cfg_post_spacing (cfg_post_spacing),
    .row_valid        (row_valid),
    .row_opening      (row_opening),
    .fill_slot        (fill_slot),
    .row_count        (row_count),
    .slot_free        (slot_free),
    .seq_rd_en        (seq_rd_en),
    .seq_rd_addr      (seq_rd_addr),
    .bank_dout        (bank_dout),
    .post_issue       (post_issue),
    .post_valid       (post_valid),
    .post_x           (post_x),
    .post_y           (post_y),
    .post_elev        (post_elev),
    .post_sigma       (post_sigma),
    .post_first       (post_first),
    .post_last        (post_last),
    .post_set         (post_set),
    .frame_const      (frame_const),
    .frame_active     (frame_active),
    .frame_count      (frame_count),
    .drain_late       (drain_late),
    .clr_drain_late   (clr_drain_late)
  );

  // LANES AND ACCUMULATORS
  logic [1:0]                  drain_rd_en;
  logic [1:0][8:0]             drain_rd_addr;
  logic [1:0]                  clr_wr_en;
  logic [1:0][8:0]             clr_wr_addr;
  logic [LANES-1:0][1:0]       frame_done;
  logic [LANES-1:0][1:0][31:0] drain_p;
  logic [LANES-1:0][1:0][31:0] drain_d;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        acc_valid;
    logic [8:0]  acc_bin;
    logic        acc_set;
    logic        acc_last;
    logic [31:0] acc_p;
    logic [31:0] acc_pd;

    trs_lane u_lane (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .test_mode   (test_mode),
      .post_issue  (post_issue[l]),
      .post_valid  (post_valid[l]),
      .post_x      (post_x[l]),
      .post_y      (post_y[l]),
      .post_elev   (post_elev[l]),
      .post_sigma  (post_sigma[l]),
      .post_first  (post_first),
      .post_last   (post_last),
      .post_set    (post_set),
      .frame_const (frame_const),
      .acc_valid   (acc_valid),
      .acc_bin     (acc_bin),
      .acc_set     (acc_set),
      .acc_last    (acc_last),
      .acc_p       (acc_p),
      .acc_pd      (acc_pd)
    );

    for (genvar k = 0; k < 2; k++) begin : g_set
      trs_acc_pair #(.SET(k)) u_acc (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .acc_valid     (acc_valid),
        .acc_bin       (acc_bin),
        .acc_set       (acc_set),
        .acc_last      (acc_last),
        .acc_p         (acc_p),
        .acc_pd        (acc_pd),
        .drain_rd_en   (drain_rd_en[k]),
        .drain_rd_addr (drain_rd_addr[k]),
        .clr_wr_en     (clr_wr_en[k]),
        .clr_wr_addr   (clr_wr_addr[k]),
        .drain_p       (drain_p[l][k]),
        .drain_d       (drain_d[l][k]),
        .frame_done    (frame_done[l][k])
      );
    end
  end

  // READOUT
  trs_readout #(.LANES(LANES)) u_readout (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .set_claim     (set_claim),
    .set_free      (set_free),
    .init_done     (init_done),
    .frame_done    (frame_done),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .clr_wr_en     (clr_wr_en),
    .clr_wr_addr   (clr_wr_addr),
    .drain_p       (drain_p),
    .drain_d       (drain_d),
    .m_wave_tdata  (m_wave_tdata),
    .m_wave_tvalid (m_wave_tvalid),
    .m_wave_tready (m_wave_tready),
    .m_wave_tlast  (m_wave_tlast)
  );

endmodule

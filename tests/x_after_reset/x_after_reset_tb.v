// Four-state check that no control output of westerly_trs is unknown after reset.
`timescale 1ns/1ps

module x_after_reset_tb;

  // PORTS
  reg          clk;
  reg          axil_clk;
  reg          rst_n;
  reg          axil_rst_n;
  reg  [127:0] s_frame_tdata;
  reg          s_frame_tvalid;
  wire         s_frame_tready;
  reg  [63:0]  s_map_tdata;
  reg          s_map_tvalid;
  wire         s_map_tready;
  reg          s_map_tlast;
  wire [63:0]  m_wave_tdata;
  wire         m_wave_tvalid;
  reg          m_wave_tready;
  wire         m_wave_tlast;
  reg  [11:0]  s_axil_awaddr;
  reg          s_axil_awvalid;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata;
  reg  [3:0]   s_axil_wstrb;
  reg          s_axil_wvalid;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready;
  reg  [11:0]  s_axil_araddr;
  reg          s_axil_arvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready;
  reg          test_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  westerly_trs dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_frame_tdata  (s_frame_tdata),
    .s_frame_tvalid (s_frame_tvalid),
    .s_frame_tready (s_frame_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tready   (s_map_tready),
    .s_map_tlast    (s_map_tlast),
    .m_wave_tdata   (m_wave_tdata),
    .m_wave_tvalid  (m_wave_tvalid),
    .m_wave_tready  (m_wave_tready),
    .m_wave_tlast   (m_wave_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // axil_clk rises with every second clk edge, on the odd values of cycle.
  integer cycle;
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    cycle = 0;
    forever begin
      #4.1665;
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = cycle[0];
      #4.1665;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  wire [25:0] control = {s_frame_tready, s_map_tready, m_wave_tvalid, m_wave_tlast, s_axil_awready,
                         s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                         s_axil_rresp, scan_out};
  integer unknown = 0;
  reg [31:0] id_read;

  always @(posedge axil_clk)
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
      id_read <= s_axil_rdata;

  // Both domains are in reset from their fourth edge after the resets fall, so
  // every control output must be known from there on.
  always @(negedge clk) begin
    if (cycle >= 8 && ^control === 1'bx) begin
      if (unknown < 10)
        $display("X CHECK FAIL: cycle %0d: control outputs %b", cycle, control);
      unknown = unknown + 1;
    end
  end

  // STIMULUS
  // Data inputs stay unknown except where a transfer needs them.
  integer beat;
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_frame_tvalid = 1'b0;
    s_map_tvalid = 1'b0;
    s_map_tlast = 1'b0;
    m_wave_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // one register write and one read
    s_axil_awaddr = 12'h010;
    s_axil_wdata = 32'h0000_1234;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (8) @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    repeat (4) @(negedge clk);
    s_axil_arvalid = 1'b0;
    repeat (4) @(negedge clk);
    s_axil_rready = 1'b0;

    // one map row of unknown data
    for (beat = 0; beat < 32; beat = beat + 1) begin
      s_map_tvalid = 1'b1;
      s_map_tlast = (beat == 31);
      @(posedge clk);
      while (s_map_tready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
    s_map_tvalid = 1'b0;
    s_map_tlast = 1'b0;

    // past the end of the accumulator clear sweep
    repeat (600) @(negedge clk);
    if (id_read !== 32'h5452_5301 || s_frame_tready !== 1'b1) begin
      $display("X CHECK FAIL: the design is not running (ID read %h, s_frame_tready %b)", id_read, s_frame_tready);
      unknown = unknown + 1;
    end
    if (unknown == 0 && ^control !== 1'bx)
      $display("X CHECK PASS: control outputs known from cycle 8 to %0d", cycle);
    else
      $display("X CHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

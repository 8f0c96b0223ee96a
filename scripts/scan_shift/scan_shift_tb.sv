// Scan shift testbench that flushes random patterns through every chain.

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  westerly_trs dut (
    .clk        (clk),
    .axil_clk   (axil_clk),
    .rst_n      (1'b1),
    .axil_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycles;
  int record;

  // ONE PHASE
  // Inputs change while both clocks are low, and outputs are read just before
  // the next rising edge.
  task automatic shift(input string phase, input logic core, input logic axil);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      #(PERIOD / 4);
      clk = core;
      axil_clk = axil;
      #(PERIOD / 2);
      clk = 1'b0;
      axil_clk = 1'b0;
      #(PERIOD / 4);
      $fdisplay(record, "%s %b %b", phase, scan_in, scan_out);
    end
  endtask

  initial begin
    int seed;
    string path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record=%s", path)) begin
      $display("scan_shift_tb: +cycles and +record are needed");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    record = $fopen(path, "w");
    if (record == 0) begin
      $display("scan_shift_tb: cannot write %s", path);
      $fatal(1);
    end

    // PHASES
    // Each clock alone, so that a flop on the wrong clock breaks its chain,
    // then both clocks together as the tester runs them.
    shift("clk", 1'b1, 1'b0);
    shift("axil_clk", 1'b0, 1'b1);
    shift("both", 1'b1, 1'b1);

    $fclose(record);
    $display("scan_shift_tb: %0d cycles a phase", cycles);
    $finish;
  end
endmodule

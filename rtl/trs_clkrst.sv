// Reset synchronizers of both clock domains with the test-mode bypass.
module trs_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_clk,
  input  logic axil_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic axil_rst_sync_n
);

  logic core_sync_n;
  logic axil_sync_n;

  // CORE DOMAIN
  trs_sync #(.STAGES(2)) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_n;

  // AXI4-LITE DOMAIN
  trs_sync #(.STAGES(2)) u_axil_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (axil_sync_n)
  );

  assign axil_rst_sync_n = test_mode ? axil_rst_n : axil_sync_n;

endmodule

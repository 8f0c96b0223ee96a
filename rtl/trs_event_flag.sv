// Sticky status flag on the core clock with a clear from the AXI4-Lite side.
module trs_event_flag (
  input  logic clk,
  input  logic core_rst_n,
  input  logic event_in,
  input  logic clear_strobe,
  output logic flag
);

  logic strobe_q;
  logic clear;

  // The strobe lasts two core cycles. Only the first core edge that samples
  // it clears the flag, so a flag set on the second edge stays set.
  assign clear = clear_strobe & ~strobe_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_q <= 1'b0;
      flag <= 1'b0;
    end else begin
      strobe_q <= clear_strobe;
      flag <= event_in | (flag & ~clear);
    end
  end

endmodule

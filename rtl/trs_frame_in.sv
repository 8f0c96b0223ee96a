// Frame-state stream slave holding the next frame's beat.
module trs_frame_in (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [127:0] s_frame_tdata,
  input  logic         s_frame_tvalid,
  output logic         s_frame_tready,

  input  logic         init_done,
  input  logic         frame_take,
  output logic         frame_held,
  output logic [127:0] frame_beat
);

  // HOLDING REGISTER
  // The pin registers load only while tready is high, so they hold the
  // accepted beat until the frame start takes it.
  always_ff @(posedge clk) begin
    if (s_frame_tready) begin
      frame_beat <= s_frame_tdata;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_held <= 1'b0;
    end else if (s_frame_tready) begin
      frame_held <= s_frame_tvalid;
    end else if (frame_take) begin
      frame_held <= 1'b0;
    end
  end

  // READY
  // tready is high for one cycle at a time because the beat it accepts is
  // only seen in the holding register one edge later.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_frame_tready <= 1'b0;
    end else begin
      s_frame_tready <= init_done & ~s_frame_tready & ~(frame_held & ~frame_take);
    end
  end

endmodule

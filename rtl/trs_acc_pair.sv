// One buffer set of one lane: power and Doppler accumulators with forwarding.
module trs_acc_pair #(
  parameter int SET = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic [8:0]  acc_bin,
  input  logic        acc_set,
  input  logic        acc_last,
  input  logic [31:0] acc_p,
  input  logic [31:0] acc_pd,

  input  logic        drain_rd_en,
  input  logic [8:0]  drain_rd_addr,
  input  logic        clr_wr_en,
  input  logic [8:0]  clr_wr_addr,
  output logic [31:0] drain_p,
  output logic [31:0] drain_d,
  output logic        frame_done
);

  // POST SELECT
  logic       own_set;
  logic       post_valid;
  logic       post_last;

  assign own_set = acc_set == SET[0];
  assign post_valid = acc_valid & own_set;
  assign post_last = acc_last & own_set;

  // PIPELINE REGISTERS
  logic        read_valid;                 // stage 1, read in the macro
  logic [8:0]  read_bin;
  logic        read_last;
  logic        read_hit_far;
  logic        add_valid;                  // stage 2, add and write
  logic [8:0]  add_bin;
  logic        add_last;
  logic        add_from_near;
  logic        add_from_far;
  logic        add_from_read;
  logic [31:0] near_p;                     // stage 3, last written sum
  logic [31:0] near_d;
  logic [31:0] far_p;                      // stage 4, the sum before it
  logic [31:0] far_d;
  logic [31:0] rd_q_p;
  logic [31:0] rd_q_d;

  // READ ISSUE
  // A post whose bin equals the bin being written two posts earlier skips
  // its read, because the macro does not resolve a read and a write on one
  // address at one edge. Its sum takes a forward register instead.
  logic write_collide;
  logic post_read;

  assign write_collide = add_valid & (acc_bin == add_bin);
  assign post_read = post_valid & ~write_collide;

  // FORWARD COMPARE
  logic read_hit_near;

  assign read_hit_near = read_valid & add_valid & (read_bin == add_bin);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_bin <= 9'd0;
      read_last <= 1'b0;
      read_hit_far <= 1'b0;
      add_valid <= 1'b0;
      add_bin <= 9'd0;
      add_last <= 1'b0;
      add_from_near <= 1'b0;
      add_from_far <= 1'b0;
      add_from_read <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      read_valid <= post_valid;
      read_bin <= acc_bin;
      read_last <= post_last;
      read_hit_far <= post_valid & write_collide;
      add_valid <= read_valid;
      add_bin <= read_bin;
      add_last <= read_last;
      add_from_near <= read_hit_near;
      add_from_far <= ~read_hit_near & read_hit_far;
      add_from_read <= ~read_hit_near & ~read_hit_far;
      frame_done <= add_last;
    end
  end

  // ADD
  // The select is one-hot and decoded a stage early, so each select flop
  // drives one AND-OR level in front of the adders.
  logic [31:0] base_p;
  logic [31:0] base_d;
  logic [31:0] sum_p;
  logic [31:0] sum_d;

  assign base_p = ({32{add_from_near}} & near_p) | ({32{add_from_far}} & far_p) | ({32{add_from_read}} & rd_q_p);
  assign base_d = ({32{add_from_near}} & near_d) | ({32{add_from_far}} & far_d) | ({32{add_from_read}} & rd_q_d);

  assign sum_p = base_p + acc_p;
  assign sum_d = base_d + acc_pd;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      near_p <= 32'd0;
      near_d <= 32'd0;
      far_p <= 32'd0;
      far_d <= 32'd0;
    end else begin
      near_p <= sum_p;
      near_d <= sum_d;
      far_p <= near_p;
      far_d <= near_d;
    end
  end

  // MACRO PORTS
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_p;
  logic [31:0] write_d;
  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] dout_p;
  logic [31:0] dout_d;

  assign write_en = add_valid | clr_wr_en;
  assign write_addr = clr_wr_en ? clr_wr_addr : add_bin;
  assign write_p = clr_wr_en ? 32'd0 : sum_p;
  assign write_d = clr_wr_en ? 32'd0 : sum_d;
  assign read_en = post_read | drain_rd_en;
  assign read_addr = drain_rd_en ? drain_rd_addr : acc_bin;

  trs_sram_2p512x32 u_p (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (write_en),
    .a_wen   (write_en),
    .a_addr  (write_addr),
    .a_din   (write_p),
    .b_men   (read_en),
    .b_ren   (read_en),
    .b_addr  (read_addr),
    .b_dout  (dout_p)
  );

  trs_sram_2p512x32 u_d (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (write_en),
    .a_wen   (write_en),
    .a_addr  (write_addr),
    .a_din   (write_d),
    .b_men   (read_en),
    .b_ren   (read_en),
    .b_addr  (read_addr),
    .b_dout  (dout_d)
  );

  // READ REGISTERS
  // DOUT goes straight into these flops. The macro's clock to DOUT leaves
  // no room for a gate in front of them.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_q_p <= 32'd0;
      rd_q_d <= 32'd0;
    end else begin
      rd_q_p <= dout_p;
      rd_q_d <= dout_d;
    end
  end

  assign drain_p = rd_q_p;
  assign drain_d = rd_q_d;

  // ASSERTIONS
  always @(posedge clk) begin
    if (core_rst_n) begin
      drain_apart: assert (!((drain_rd_en | clr_wr_en) & (post_valid | read_valid | add_valid)));
    end
  end

endmodule

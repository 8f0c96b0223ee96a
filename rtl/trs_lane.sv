// Facet lane: slant range, bin, incidence weight, power and Doppler of one post a cycle.
module trs_lane (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  input  logic         post_issue,
  input  logic         post_valid,
  input  logic [19:0]  post_x,
  input  logic [19:0]  post_y,
  input  logic [15:0]  post_elev,
  input  logic [15:0]  post_sigma,
  input  logic         post_first,
  input  logic         post_last,
  input  logic         post_set,
  input  logic [127:0] frame_const,

  output logic         acc_valid,
  output logic [8:0]   acc_bin,
  output logic         acc_set,
  output logic         acc_last,
  output logic [31:0]  acc_p,
  output logic [31:0]  acc_pd
);

  // Registers are named by the stage whose edge loads them: s4_r2 is loaded
  // at edge 4 after the post inputs. acc_bin leaves at stage 26, acc_p and
  // acc_pd at stage 28.

  localparam logic [14:0] SEED [32] = '{
    15'd32264, 15'd31301, 15'd30394, 15'd29537, 15'd28728, 15'd27962, 15'd27236, 15'd26546,
    15'd25891, 15'd25267, 15'd24672, 15'd24105, 15'd23564, 15'd23046, 15'd22550, 15'd22075,
    15'd21620, 15'd21183, 15'd20764, 15'd20361, 15'd19973, 15'd19600, 15'd19240, 15'd18893,
    15'd18559, 15'd18236, 15'd17924, 15'd17623, 15'd17332, 15'd17050, 15'd16777, 15'd16513
  };

  // CLOCK GATE

  logic       gclk;
  logic       post_marker;
  logic       lane_enable;
  logic [4:0] busy_count;

  assign post_marker = post_issue | post_first | post_last;
  assign lane_enable = post_marker | (busy_count != 5'd0);

  trs_clkgate u_clkgate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // A marker at stage 1 needs edges 2 to 28 to reach the p and pd registers.
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_count <= 5'd0;
    end else if (post_marker) begin
      busy_count <= 5'd27;
    end else if (busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  // CONTROL PIPELINE

  logic [15:1] live_q;      // issued from a valid row
  logic [26:16] hit_q;      // live and in the window
  logic [26:1] last_q;
  logic [26:1] set_q;
  logic [21:1] first_q;
  logic        in_window;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_q <= '0;
      hit_q <= '0;
      last_q <= '0;
      set_q <= '0;
      first_q <= '0;
    end else begin
      live_q <= {live_q[14:1], post_issue & post_valid};
      hit_q <= {hit_q[25:16], live_q[15] & in_window};
      last_q <= {last_q[25:1], post_last};
      set_q <= {set_q[25:1], post_set};
      first_q <= {first_q[20:1], post_first};
    end
  end

  // FRAME CONSTANTS

  // Each copy loads from the copy upstream when the token reaches its stage,
  // so two tokens must be at least 14 cycles apart. Frames are far longer.
  logic signed [19:0] s1_px;
  logic signed [19:0] s1_py;
  logic signed [19:0] s1_pz;
  logic signed [11:0] s1_vx;
  logic signed [11:0] s1_vy;
  logic signed [11:0] s1_vz;
  logic        [15:0] s1_inv_h;
  logic        [15:0] s1_r0;
  logic signed [11:0] s2_vx;
  logic signed [11:0] s2_vy;
  logic signed [11:0] s2_vz;
  logic        [15:0] s15_inv_h;
  logic        [15:0] s15_r0;
  logic        [15:0] s22_inv_h;

  always_ff @(posedge gclk) begin
    if (post_first) begin
      s1_px <= frame_const[19:0];
      s1_py <= frame_const[39:20];
      s1_pz <= frame_const[59:40];
      s1_vx <= frame_const[71:60];
      s1_vy <= frame_const[83:72];
      s1_vz <= frame_const[95:84];
      s1_inv_h <= frame_const[111:96];
      s1_r0 <= frame_const[127:112];
    end
    if (first_q[1]) begin
      s2_vx <= s1_vx;
      s2_vy <= s1_vy;
      s2_vz <= s1_vz;
    end
    if (first_q[14]) begin
      s15_inv_h <= s1_inv_h;
      s15_r0 <= s1_r0;
    end
    if (first_q[21]) begin
      s22_inv_h <= s15_inv_h;
    end
  end

  // POST CAPTURE

  logic signed [19:0] s1_x;
  logic signed [19:0] s1_y;
  logic signed [15:0] s1_elev;
  logic        [15:0] sigma_q [1:22];

  always_ff @(posedge gclk) begin
    s1_x <= post_x;
    s1_y <= post_y;
    s1_elev <= post_elev;
  end

  always_ff @(posedge gclk) begin
    sigma_q[1] <= post_sigma;
    for (int k = 2; k <= 22; k++) begin
      sigma_q[k] <= sigma_q[k-1];
    end
  end

  // OFFSETS

  // Both differences are formed so that the magnitude needs no negation.
  logic signed [20:0] dx;
  logic signed [20:0] dy;
  logic signed [20:0] dz;
  logic        [19:0] dx_neg;
  logic        [19:0] dy_neg;
  logic        [19:0] dz_neg;
  logic signed [17:0] elev_units;
  logic signed [20:0] s2_dx;
  logic signed [20:0] s2_dy;
  logic signed [20:0] s2_dz;
  logic        [19:0] s2_ax;
  logic        [19:0] s2_ay;
  logic        [19:0] s2_az;

  assign elev_units = {s1_elev, 2'b00};
  assign dx = 21'(s1_x) - 21'(s1_px);
  assign dy = 21'(s1_y) - 21'(s1_py);
  assign dz = 21'(elev_units) - 21'(s1_pz);
  assign dx_neg = 20'(21'(s1_px) - 21'(s1_x));
  assign dy_neg = 20'(21'(s1_py) - 21'(s1_y));
  assign dz_neg = 20'(21'(s1_pz) - 21'(elev_units));

  always_ff @(posedge gclk) begin
    s2_dx <= dx;
    s2_dy <= dy;
    s2_dz <= dz;
    s2_ax <= dx[20] ? dx_neg : dx[19:0];
    s2_ay <= dy[20] ? dy_neg : dy[19:0];
    s2_az <= dz[20] ? dz_neg : dz[19:0];
  end

  // SQUARES AND LINE OF SIGHT

  logic        [19:0] s3_xhh;
  logic        [19:0] s3_xhl;
  logic        [19:0] s3_xll;
  logic        [19:0] s3_yhh;
  logic        [19:0] s3_yhl;
  logic        [19:0] s3_yll;
  logic        [19:0] s3_zhh;
  logic        [19:0] s3_zhl;
  logic        [19:0] s3_zll;
  logic signed [32:0] s3_vdx;
  logic signed [32:0] s3_vdy;
  logic signed [32:0] s3_vdz;
  logic signed [34:0] vd_q [4:24];

  always_ff @(posedge gclk) begin
    s3_xhh <= 20'(s2_ax[19:10] * s2_ax[19:10]);
    s3_xhl <= 20'(s2_ax[19:10] * s2_ax[9:0]);
    s3_xll <= 20'(s2_ax[9:0] * s2_ax[9:0]);
    s3_yhh <= 20'(s2_ay[19:10] * s2_ay[19:10]);
    s3_yhl <= 20'(s2_ay[19:10] * s2_ay[9:0]);
    s3_yll <= 20'(s2_ay[9:0] * s2_ay[9:0]);
    s3_zhh <= 20'(s2_az[19:10] * s2_az[19:10]);
    s3_zhl <= 20'(s2_az[19:10] * s2_az[9:0]);
    s3_zll <= 20'(s2_az[9:0] * s2_az[9:0]);
    s3_vdx <= 33'(s2_vx) * 33'(s2_dx);
    s3_vdy <= 33'(s2_vy) * 33'(s2_dy);
    s3_vdz <= 33'(s2_vz) * 33'(s2_dz);
  end

  always_ff @(posedge gclk) begin
    radicand_q[4] <= 42'({s3_xhh, s3_xll}) + 42'({s3_yhh, s3_yll}) + 42'({s3_zhh, s3_zll})
           + (42'(s3_xhl) << 11) + (42'(s3_yhl) << 11) + (42'(s3_zhl) << 11);
    vd_q[4] <= 35'(s3_vdx) + 35'(s3_vdy) + 35'(s3_vdz);
  end

  always_ff @(posedge gclk) begin
    for (int k = 5; k <= 24; k++) begin
      vd_q[k] <= vd_q[k-1];
    end
  end

  // SQUARE ROOT

  // Restoring, two result bits a stage from stage 5 to 14 and the last bit at
  // stage 15. After n result bits the remainder is at most twice the root, so
  // each stage keeps only n + 1 remainder bits. Up to stage 14 the root has at
  // most 20 bits and the remainder 21.
  function automatic logic [40:0] root_step(
    input logic [20:0] remainder,
    input logic [19:0] root,
    input logic [1:0]  pair
  );
    logic [22:0] widened;
    logic [22:0] trial;
    widened = {remainder, pair};
    trial = 23'({root, 2'b01});
    if (widened >= trial) begin
      return {21'(widened - trial), root[18:0], 1'b1};
    end
    return {widened[20:0], root[18:0], 1'b0};
  endfunction

  logic [41:0] radicand_q [4:14];
  logic [20:0] remainder_q [5:14];
  logic [19:0] root_q [5:14];
  logic [20:0] s15_r;

  for (genvar k = 5; k <= 14; k++) begin : g_root
    localparam logic [20:0] KEEP = 21'((1 << (2 * (k - 4) + 1)) - 1);
    logic [20:0] remainder_in;
    logic [19:0] root_in;
    logic [20:0] remainder_mid;
    logic [19:0] root_mid;
    logic [20:0] remainder_out;
    logic [19:0] root_out;

    if (k == 5) begin : g_head
      assign remainder_in = '0;
      assign root_in = '0;
    end else begin : g_body
      assign remainder_in = remainder_q[k-1];
      assign root_in = root_q[k-1];
    end

    assign {remainder_mid, root_mid} = root_step(remainder_in, root_in, radicand_q[k-1][41:40]);
    assign {remainder_out, root_out} = root_step(remainder_mid, root_mid, radicand_q[k-1][39:38]);

    always_ff @(posedge gclk) begin
      radicand_q[k] <= radicand_q[k-1] << 4;
      remainder_q[k] <= remainder_out & KEEP;
      root_q[k] <= root_out;
    end
  end

  // last bit, whose remainder is not needed
  logic [22:0] widened_last;
  logic [22:0] trial_last;

  assign widened_last = {remainder_q[14], radicand_q[14][41:40]};
  assign trial_last = 23'({root_q[14], 2'b01});

  always_ff @(posedge gclk) begin
    s15_r <= {root_q[14], widened_last >= trial_last};
  end

  // BIN AND RANGE OVER ALTITUDE

  logic signed [17:0] bin_offset;
  logic        [8:0]  bin_q [16:26];
  logic        [28:0] s16_xl;
  logic        [28:0] s16_xh;
  logic        [36:0] s17_x;

  assign bin_offset = 18'(s15_r[20:4]) - 18'(s15_r0);
  assign in_window = !bin_offset[17] && bin_offset[16:9] == 8'd0;

  always_ff @(posedge gclk) begin
    bin_q[16] <= bin_offset[8:0];
    for (int k = 17; k <= 26; k++) begin
      bin_q[k] <= bin_q[k-1];
    end
  end

  always_ff @(posedge gclk) begin
    s16_xl <= 29'(s15_r * s15_inv_h[7:0]);
    s16_xh <= 29'(s15_r * s15_inv_h[15:8]);
    s17_x <= 37'(s16_xl) + (37'(s16_xh) << 8);
  end

  // RECIPROCAL

  // The mantissa takes the 16 bits below and at the top set bit t of x.
  logic [15:0] mantissa;
  logic [3:0]  exponent;
  logic [15:0] s18_m;
  logic [14:0] seed_q [18:21];
  logic [3:0]  exponent_q [18:22];
  logic        small_q [18:22];
  logic [23:0] s19_ul;
  logic [22:0] s19_uh;
  logic [15:0] s20_u;
  logic [22:0] s21_ql;
  logic [22:0] s21_qh;
  logic [15:0] s22_w;
  logic [31:0] newton;

  assign newton = (32'(seed_q[21]) << 16) - 32'(s21_ql) - (32'(s21_qh) << 8);

  always_comb begin
    mantissa = s17_x[24:9];
    exponent = 4'd0;
    for (int t = 25; t <= 36; t++) begin
      if (s17_x[t]) begin
        mantissa = s17_x[t -: 16];
        exponent = 4'(t - 24);
      end
    end
  end

  always_ff @(posedge gclk) begin
    s18_m <= mantissa;
    seed_q[18] <= SEED[mantissa[14:10]];
    exponent_q[18] <= exponent;
    small_q[18] <= s17_x[36:24] == 13'd0;
    for (int k = 19; k <= 21; k++) begin
      seed_q[k] <= seed_q[k-1];
    end
    for (int k = 19; k <= 22; k++) begin
      exponent_q[k] <= exponent_q[k-1];
      small_q[k] <= small_q[k-1];
    end
  end

  always_ff @(posedge gclk) begin
    s19_ul <= 24'(s18_m * seed_q[18][7:0]);
    s19_uh <= 23'(s18_m * seed_q[18][14:8]);
    s20_u <= 16'((32'(s19_ul) + (32'(s19_uh) << 8)) >> 15);
    s21_ql <= 23'(seed_q[20] * s20_u[7:0]);
    s21_qh <= 23'(seed_q[20] * s20_u[15:8]);
    s22_w <= small_q[21] ? 16'h8000 : 16'(newton >> 15) >> exponent_q[21];
  end

  // POWER AND INVERSE RANGE

  logic [23:0] s23_pl;
  logic [23:0] s23_ph;
  logic [23:0] s23_il;
  logic [23:0] s23_ih;
  logic [30:0] p_q [24:28];
  logic [15:0] s24_ir;
  logic [31:0] inverse_range;

  assign inverse_range = 32'(s23_il) + (32'(s23_ih) << 8);

  always_ff @(posedge gclk) begin
    s23_pl <= 24'(sigma_q[22] * s22_w[7:0]);
    s23_ph <= 24'(sigma_q[22] * s22_w[15:8]);
    s23_il <= 24'(s22_inv_h * s22_w[7:0]);
    s23_ih <= 24'(s22_inv_h * s22_w[15:8]);
    p_q[24] <= 31'(s23_pl) + (31'(s23_ph) << 8);
    s24_ir <= 16'(inverse_range >> 15);
    for (int k = 25; k <= 28; k++) begin
      p_q[k] <= p_q[k-1];
    end
  end

  // DOPPLER

  logic signed [42:0] s25_fl;
  logic signed [42:0] s25_fh;
  logic signed [50:0] doppler;
  logic signed [12:0] s26_fd;
  logic        [36:0] s27_dl;
  logic signed [37:0] s27_dh;
  logic signed [43:0] weighted;
  logic signed [31:0] s28_pd;

  // fd and pd are exact floors, so both are bit slices of the full sums.
  assign doppler = 51'(s25_fl) + (51'(s25_fh) <<< 8);
  assign weighted = 44'(signed'({1'b0, s27_dl})) + (44'(s27_dh) <<< 6);

  always_ff @(posedge gclk) begin
    s25_fl <= 43'(vd_q[24]) * 43'(signed'({1'b0, s24_ir[7:0]}));
    s25_fh <= 43'(vd_q[24]) * 43'(signed'({1'b0, s24_ir[15:8]}));
    s26_fd <= 13'(doppler >>> 24);
    s27_dl <= 37'(p_q[26] * s26_fd[5:0]);
    s27_dh <= 38'(signed'({1'b0, p_q[26]})) * 38'(signed'(s26_fd[12:6]));
    s28_pd <= 32'(weighted >>> 12);
  end

  // OUTPUTS

  assign acc_valid = hit_q[26];
  assign acc_bin = bin_q[26];
  assign acc_set = set_q[26];
  assign acc_last = last_q[26];
  assign acc_p = {1'b0, p_q[28]};
  assign acc_pd = s28_pd;

endmodule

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

  // A register named sN_ or indexed N is loaded at edge N after the post
  // inputs (s4_r2_sum at edge 4). acc_bin leaves at stage 25, acc_p and acc_pd
  // at stage 27. Every product is reduced to a carry-save pair in one stage
  // and added in the next.

  // Reciprocal seed round(2^21 / (65 + 2i))
  function automatic logic [14:0] seed(input logic [4:0] i);
    case (i)
      5'd0: return 15'd32264;
      5'd1: return 15'd31301;
      5'd2: return 15'd30394;
      5'd3: return 15'd29537;
      5'd4: return 15'd28728;
      5'd5: return 15'd27962;
      5'd6: return 15'd27236;
      5'd7: return 15'd26546;
      5'd8: return 15'd25891;
      5'd9: return 15'd25267;
      5'd10: return 15'd24672;
      5'd11: return 15'd24105;
      5'd12: return 15'd23564;
      5'd13: return 15'd23046;
      5'd14: return 15'd22550;
      5'd15: return 15'd22075;
      5'd16: return 15'd21620;
      5'd17: return 15'd21183;
      5'd18: return 15'd20764;
      5'd19: return 15'd20361;
      5'd20: return 15'd19973;
      5'd21: return 15'd19600;
      5'd22: return 15'd19240;
      5'd23: return 15'd18893;
      5'd24: return 15'd18559;
      5'd25: return 15'd18236;
      5'd26: return 15'd17924;
      5'd27: return 15'd17623;
      5'd28: return 15'd17332;
      5'd29: return 15'd17050;
      5'd30: return 15'd16777;
      default: return 15'd16513;
    endcase
  endfunction

  // CARRY-SAVE REDUCTION

  localparam int ROWS = 20;
  localparam int BITS = 51;

  typedef logic [BITS-1:0] row_t;
  typedef logic [ROWS-1:0][BITS-1:0] rows_t;
  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

  // Three rows become two, level by level, until a sum and a carry row are
  // left. Rows are summed modulo 2^51. Unused rows must be zero and come last.
  function automatic pair_t carry_save(input rows_t rows);
    rows_t level;
    row_t  a;
    row_t  b;
    row_t  c;
    int    count;
    int    kept;
    level = rows;
    count = ROWS;
    while (count > 2) begin
      kept = 0;
      for (int i = 0; i < count; i += 3) begin
        a = level[i];
        b = (i + 1 < count) ? level[i+1] : '0;
        c = (i + 2 < count) ? level[i+2] : '0;
        if (i + 2 < count) begin
          level[kept] = a ^ b ^ c;
          level[kept+1] = ((a & b) | (a & c) | (b & c)) << 1;
          kept += 2;
        end else begin
          level[kept] = a;
          level[kept+1] = b;
          kept += (i + 1 < count) ? 2 : 1;
        end
      end
      count = kept;
    end
    return {level[1], level[0]};
  endfunction

  // Radix-4 Booth digits of a two's complement multiplier, {negative, two,
  // one} for each of 11 digits
  function automatic logic [32:0] booth_digits(input logic [21:0] multiplier);
    logic [22:0] bits;
    logic [32:0] digits;
    bits = {multiplier, 1'b0};
    for (int j = 0; j < 11; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & !bits[2*j+1] & !bits[2*j]) | (!bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2] & !(bits[2*j+1] & bits[2*j]);
    end
    return digits;
  endfunction

  // Booth rows of a multiplicand, sign or zero extended to a row. Each digit
  // row is width bits, enough for twice the multiplicand as a signed number.
  // The sign extension is replaced by the usual prefix bits, ~s s s over the
  // first row, 1 ~s over the others and ones over the last. The +1 of a
  // negated digit goes into the free low bits of the next row, and that of the
  // last digit into row count, which stays zero for an unsigned multiplier
  // whose top digit is never negative.
  function automatic rows_t booth_rows(
    input row_t        multiplicand,
    input logic [32:0] digits,
    input int          width,
    input int          count
  );
    rows_t rows;
    row_t  magnitude;
    row_t  value;
    row_t  prefix;
    row_t  low;
    logic  sign;
    logic  negative;
    rows = '0;
    low = (row_t'(1) << (width - 1)) - row_t'(1);
    for (int j = 0; j < count; j++) begin
      negative = digits[3*j+2];
      magnitude = digits[3*j] ? multiplicand : digits[3*j+1] ? multiplicand << 1 : '0;
      value = negative ? ~magnitude : magnitude;
      sign = |(value & (row_t'(1) << (width - 1)));
      if (j == 0) begin
        prefix = (row_t'(sign) << (width - 1)) | (row_t'(sign) << width) | (row_t'(!sign) << (width + 1));
      end else begin
        prefix = (row_t'(!sign) << (width - 1)) | (row_t'(1) << width);
      end
      if (j == count - 1) begin
        prefix = prefix | ~((row_t'(1) << (width + 1)) - row_t'(1));
      end
      rows[j] = rows[j] | (((value & low) | prefix) << (2 * j));
      rows[j+1] = row_t'(negative) << (2 * j);
    end
    return rows;
  endfunction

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

  // A marker at stage 1 needs edges 2 to 27 to reach the p and pd registers.
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_count <= 5'd0;
    end else if (post_marker) begin
      busy_count <= 5'd26;
    end else if (busy_count != 5'd0) begin
      busy_count <= busy_count - 5'd1;
    end
  end

  // CONTROL PIPELINE

  logic [14:1]  live_q;     // issued from a valid row
  logic [25:15] hit_q;      // live and in the window
  logic [25:1]  last_q;
  logic [25:1]  set_q;
  logic [20:1]  first_q;
  logic         in_window;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_q <= '0;
      hit_q <= '0;
      last_q <= '0;
      set_q <= '0;
      first_q <= '0;
    end else begin
      live_q <= {live_q[13:1], post_issue & post_valid};
      hit_q <= {hit_q[24:15], live_q[14] & in_window};
      last_q <= {last_q[24:1], post_last};
      set_q <= {set_q[24:1], post_set};
      first_q <= {first_q[19:1], post_first};
    end
  end

  // FRAME CONSTANTS

  // Each copy loads from the copy upstream when the token reaches its stage,
  // so two tokens must be at least 13 cycles apart. Frames are far longer.
  // The velocities and inv_h at stage 14 are also kept as Booth digits.
  logic signed [19:0] s1_px;
  logic signed [19:0] s1_py;
  logic signed [19:0] s1_pz;
  logic signed [11:0] s1_vx;
  logic signed [11:0] s1_vy;
  logic signed [11:0] s1_vz;
  logic        [15:0] s1_inv_h;
  logic        [15:0] s1_r0;
  logic        [17:0] s2_v_digits [3];
  logic        [15:0] s14_inv_h;
  logic        [26:0] s14_inv_h_digits;
  logic        [15:0] s14_r0;
  logic        [15:0] s21_inv_h;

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
      s2_v_digits[0] <= 18'(booth_digits(22'(s1_vx)));
      s2_v_digits[1] <= 18'(booth_digits(22'(s1_vy)));
      s2_v_digits[2] <= 18'(booth_digits(22'(s1_vz)));
    end
    if (first_q[13]) begin
      s14_inv_h <= s1_inv_h;
      s14_inv_h_digits <= 27'(booth_digits(22'(s1_inv_h)));
      s14_r0 <= s1_r0;
    end
    if (first_q[20]) begin
      s21_inv_h <= s14_inv_h;
    end
  end

  // POST CAPTURE

  logic signed [19:0] s1_x;
  logic signed [19:0] s1_y;
  logic signed [15:0] s1_elev;
  logic        [15:0] sigma_q [1:21];

  always_ff @(posedge gclk) begin
    s1_x <= post_x;
    s1_y <= post_y;
    s1_elev <= post_elev;
  end

  always_ff @(posedge gclk) begin
    sigma_q[1] <= post_sigma;
    for (int k = 2; k <= 21; k++) begin
      sigma_q[k] <= sigma_q[k-1];
    end
  end

  // OFFSETS

  logic signed [17:0] elev_units;
  logic signed [20:0] offset [3];
  logic        [19:0] offset_neg [3];
  logic signed [20:0] s2_d [3];
  logic        [19:0] s2_a [3];

  assign elev_units = {s1_elev, 2'b00};
  assign offset[0] = 21'(s1_x) - 21'(s1_px);
  assign offset[1] = 21'(s1_y) - 21'(s1_py);
  assign offset[2] = 21'(elev_units) - 21'(s1_pz);

  // Both differences are formed so that the magnitude needs no negation.
  assign offset_neg[0] = 20'(21'(s1_px) - 21'(s1_x));
  assign offset_neg[1] = 20'(21'(s1_py) - 21'(s1_y));
  assign offset_neg[2] = 20'(21'(s1_pz) - 21'(elev_units));

  always_ff @(posedge gclk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s2_d[axis] <= offset[axis];
      s2_a[axis] <= offset[axis][20] ? offset_neg[axis] : offset[axis][19:0];
    end
  end

  // SQUARES AND LINE OF SIGHT

  // A carry-save pair is exact only modulo its width, so each pair is kept as
  // wide as the sum it goes into (42 bits for r2).
  logic [41:0] s3_square_sum [3];
  logic [41:0] s3_square_carry [3];
  logic [34:0] s3_sight_sum [3];
  logic [34:0] s3_sight_carry [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    rows_t       square_rows;
    rows_t       sight_rows;
    pair_t       square_pair;
    pair_t       sight_pair;

    assign square_rows = booth_rows(row_t'(s2_a[axis]), booth_digits(22'(s2_a[axis])), 22, 11);
    assign sight_rows = booth_rows(row_t'(s2_d[axis]), 33'(s2_v_digits[axis]), 22, 6);

    assign square_pair = carry_save(square_rows);
    assign sight_pair = carry_save(sight_rows);

    always_ff @(posedge gclk) begin
      s3_square_sum[axis] <= 42'(square_pair.sum);
      s3_square_carry[axis] <= 42'(square_pair.carry);
      s3_sight_sum[axis] <= 35'(sight_pair.sum);
      s3_sight_carry[axis] <= 35'(sight_pair.carry);
    end
  end

  // RANGE SQUARED AND LINE OF SIGHT SUMS

  // Both sums stay in carry-save form until stage 5, where the first root
  // step is short.

  rows_t             r2_rows;
  rows_t             vd_rows;
  pair_t             r2_pair;
  pair_t             vd_pair;
  logic [41:0]       s4_r2_sum;
  logic [41:0]       s4_r2_carry;
  logic [34:0]       s4_vd_sum;
  logic [34:0]       s4_vd_carry;
  logic [41:0]       r2;
  logic [41:0]       radicand_q [5:14];   // r2, consumed from the top
  logic [34:0]       vd_q [5:23];

  always_comb begin
    r2_rows = '0;
    vd_rows = '0;
    for (int axis = 0; axis < 3; axis++) begin
      r2_rows[2*axis] = row_t'(s3_square_sum[axis]);
      r2_rows[2*axis+1] = row_t'(s3_square_carry[axis]);
      vd_rows[2*axis] = row_t'(s3_sight_sum[axis]);
      vd_rows[2*axis+1] = row_t'(s3_sight_carry[axis]);
    end
  end

  assign r2_pair = carry_save(r2_rows);
  assign vd_pair = carry_save(vd_rows);

  always_ff @(posedge gclk) begin
    s4_r2_sum <= 42'(r2_pair.sum);
    s4_r2_carry <= 42'(r2_pair.carry);
    s4_vd_sum <= 35'(vd_pair.sum);
    s4_vd_carry <= 35'(vd_pair.carry);
  end

  assign r2 = s4_r2_sum + s4_r2_carry;

  always_ff @(posedge gclk) begin
    vd_q[5] <= s4_vd_sum + s4_vd_carry;
    for (int k = 6; k <= 23; k++) begin
      vd_q[k] <= vd_q[k-1];
    end
  end

  // SQUARE ROOT

  // Restoring, radix 4 from stage 5 to 14 and the last bit in stage 15. The
  // remainder is widened by four radicand bits, and digit d is the largest of
  // 1 to 3 whose trial (8q + d) d it covers, else 0. The three trials run in
  // parallel. After n result bits the remainder is at most 2q, so each stage
  // keeps n + 1 bits.
  logic [20:0] remainder_q [5:14];
  logic [19:0] root_q [5:14];

  for (genvar k = 5; k <= 14; k++) begin : g_root
    localparam logic [25:0] KEEP = 26'((1 << (2 * (k - 4) + 1)) - 1);
    logic [41:0]       radicand_in;
    logic [20:0]       remainder_in;
    logic [19:0]       root_in;
    logic [25:0]       widened;
    logic [25:0]       less_one;      // widened - (8q + 1)
    logic [25:0]       less_two;      // widened - (16q + 4)
    logic [25:0]       less_three;    // widened - (24q + 9)
    rows_t             three_rows;
    pair_t             three_pair;

    if (k == 5) begin : g_head
      assign radicand_in = r2;
      assign remainder_in = '0;
      assign root_in = '0;
    end else begin : g_body
      assign radicand_in = radicand_q[k-1];
      assign remainder_in = remainder_q[k-1];
      assign root_in = root_q[k-1];
    end

    assign widened = {1'b0, remainder_in, radicand_in[41:38]};
    assign less_one = widened - {3'b000, root_in, 3'b001};
    assign less_two = widened - {2'b00, root_in, 4'b0100};

    // widened - 16q - 8q - 9 as widened + ~16q + ~8q - 7
    always_comb begin
      three_rows = '0;
      three_rows[0] = row_t'(widened);
      three_rows[1] = ~(row_t'(root_in) << 4);
      three_rows[2] = ~(row_t'(root_in) << 3);
      three_rows[3] = -row_t'(7);
    end

    assign three_pair = carry_save(three_rows);
    assign less_three = 26'(three_pair.sum + three_pair.carry);

    always_ff @(posedge gclk) begin
      radicand_q[k] <= radicand_in << 4;
      if (!less_three[25]) begin
        remainder_q[k] <= 21'(less_three & KEEP);
        root_q[k] <= {root_in[17:0], 2'd3};
      end else if (!less_two[25]) begin
        remainder_q[k] <= 21'(less_two & KEEP);
        root_q[k] <= {root_in[17:0], 2'd2};
      end else if (!less_one[25]) begin
        remainder_q[k] <= 21'(less_one & KEEP);
        root_q[k] <= {root_in[17:0], 2'd1};
      end else begin
        remainder_q[k] <= 21'(widened & KEEP);
        root_q[k] <= {root_in[17:0], 2'd0};
      end
    end
  end

  // last bit, whose remainder is not needed
  logic [22:0] widened_last;
  logic [22:0] trial_last;
  logic        root_last;

  assign widened_last = {remainder_q[14], radicand_q[14][41:40]};
  assign trial_last = 23'({root_q[14], 2'b01});
  assign root_last = widened_last >= trial_last;

  // BIN AND RANGE OVER ALTITUDE

  logic signed [17:0] bin_offset;
  logic        [8:0]  bin_q [15:25];
  rows_t              x_rows;
  pair_t              x_pair;
  logic        [36:0] s15_x_sum;
  logic        [36:0] s15_x_carry;
  logic        [36:0] s16_x;

  // r >> 4 does not need the last root bit.
  assign bin_offset = 18'(root_q[14][19:3]) - 18'(s14_r0);
  assign in_window = !bin_offset[17] && bin_offset[16:9] == 8'd0;

  always_ff @(posedge gclk) begin
    bin_q[15] <= bin_offset[8:0];
    for (int k = 16; k <= 25; k++) begin
      bin_q[k] <= bin_q[k-1];
    end
  end

  // The last root bit settles late, so x is formed as 2 r' inv_h from the
  // first 20 bits, plus a row of inv_h when the last bit is set. That row is
  // placed last, where the tree first takes it at its third level.
  always_comb begin
    x_rows = booth_rows(row_t'(root_q[14]) << 1, 33'(s14_inv_h_digits), 23, 9);
    x_rows[10] = root_last ? row_t'(s14_inv_h) : '0;
  end

  assign x_pair = carry_save(x_rows);

  always_ff @(posedge gclk) begin
    s15_x_sum <= 37'(x_pair.sum);
    s15_x_carry <= 37'(x_pair.carry);
    s16_x <= s15_x_sum + s15_x_carry;
  end

  // RECIPROCAL

  // The mantissa is the 16 bits of x from its top set bit t down.
  logic [15:0]       mantissa;
  logic [3:0]        exponent;
  logic [15:0]       s17_m;
  logic [14:0]       seed_q [17:20];
  logic [3:0]        exponent_q [17:21];
  logic              small_q [17:21];
  rows_t             u_rows;
  rows_t             newton_rows;
  pair_t             u_pair;
  pair_t             newton_pair;
  logic [30:0]       s18_u_sum;
  logic [30:0]       s18_u_carry;
  logic [15:0]       s19_u;
  logic [15:0]       u_complement;
  logic [30:0]       s20_newton_sum;
  logic [30:0]       s20_newton_carry;
  logic [30:0]       newton;
  logic [15:0]       weight;
  logic [26:0]       s21_w_digits;

  always_comb begin
    mantissa = s16_x[24:9];
    exponent = 4'd0;
    for (int t = 25; t <= 36; t++) begin
      if (s16_x[t]) begin
        mantissa = s16_x[t -: 16];
        exponent = 4'(t - 24);
      end
    end
  end

  always_ff @(posedge gclk) begin
    s17_m <= mantissa;
    seed_q[17] <= seed(mantissa[14:10]);
    exponent_q[17] <= exponent;
    small_q[17] <= s16_x[36:24] == 13'd0;
    for (int k = 18; k <= 20; k++) begin
      seed_q[k] <= seed_q[k-1];
    end
    for (int k = 18; k <= 21; k++) begin
      exponent_q[k] <= exponent_q[k-1];
      small_q[k] <= small_q[k-1];
    end
  end

  // u = m y0, then y0 (2^16 - u) as y0 ~u + y0
  assign u_complement = ~s19_u;

  always_comb begin
    u_rows = booth_rows(row_t'(s17_m), booth_digits(22'(seed_q[17])), 18, 8);
    newton_rows = booth_rows(row_t'(u_complement), booth_digits(22'(seed_q[19])), 18, 8);
    newton_rows[9] = row_t'(seed_q[19]);
  end

  assign u_pair = carry_save(u_rows);
  assign newton_pair = carry_save(newton_rows);
  assign newton = s20_newton_sum + s20_newton_carry;
  assign weight = small_q[20] ? 16'h8000 : 16'(newton >> 15) >> exponent_q[20];

  always_ff @(posedge gclk) begin
    s18_u_sum <= 31'(u_pair.sum);
    s18_u_carry <= 31'(u_pair.carry);
    s19_u <= 16'((s18_u_sum + s18_u_carry) >> 15);
    s20_newton_sum <= 31'(newton_pair.sum);
    s20_newton_carry <= 31'(newton_pair.carry);
    s21_w_digits <= 27'(booth_digits(22'(weight)));
  end

  // POWER AND INVERSE RANGE

  rows_t             p_rows;
  rows_t             ir_rows;
  pair_t             p_pair;
  pair_t             ir_pair;
  logic [30:0]       s22_p_sum;
  logic [30:0]       s22_p_carry;
  logic [30:0]       s22_ir_sum;
  logic [30:0]       s22_ir_carry;
  logic [30:0]       p_q [23:27];
  logic [30:0]       inverse_range;
  logic [15:0]       ir;
  logic [26:0]       s23_ir_digits;

  assign p_rows = booth_rows(row_t'(sigma_q[21]), 33'(s21_w_digits), 18, 9);
  assign ir_rows = booth_rows(row_t'(s21_inv_h), 33'(s21_w_digits), 18, 9);

  assign p_pair = carry_save(p_rows);
  assign ir_pair = carry_save(ir_rows);
  assign inverse_range = s22_ir_sum + s22_ir_carry;
  assign ir = 16'(inverse_range >> 15);

  always_ff @(posedge gclk) begin
    s22_p_sum <= 31'(p_pair.sum);
    s22_p_carry <= 31'(p_pair.carry);
    s22_ir_sum <= 31'(ir_pair.sum);
    s22_ir_carry <= 31'(ir_pair.carry);
    p_q[23] <= s22_p_sum + s22_p_carry;
    s23_ir_digits <= 27'(booth_digits(22'(ir)));
    for (int k = 24; k <= 27; k++) begin
      p_q[k] <= p_q[k-1];
    end
  end

  // DOPPLER

  rows_t             fd_rows;
  rows_t             pd_rows;
  pair_t             fd_pair;
  pair_t             pd_pair;
  logic [36:0]       s24_fd_sum;
  logic [36:0]       s24_fd_carry;
  logic [36:0]       doppler;
  logic signed [12:0] fd;
  logic [20:0]       s25_fd_digits;
  logic [43:0]       s26_pd_sum;
  logic [43:0]       s26_pd_carry;
  logic [43:0]       weighted;
  logic [31:0]       s27_pd;

  // Signed vd times unsigned ir, then unsigned p times signed fd. fd and pd
  // are floors, so both are bit slices of the exact two's complement sums.
  assign fd_rows = booth_rows(row_t'(signed'(vd_q[23])), 33'(s23_ir_digits), 36, 9);
  assign pd_rows = booth_rows(row_t'(p_q[25]), 33'(s25_fd_digits), 33, 7);

  assign fd_pair = carry_save(fd_rows);
  assign pd_pair = carry_save(pd_rows);
  assign doppler = s24_fd_sum + s24_fd_carry;
  assign fd = 13'(doppler >> 24);
  assign weighted = s26_pd_sum + s26_pd_carry;

  always_ff @(posedge gclk) begin
    s24_fd_sum <= 37'(fd_pair.sum);
    s24_fd_carry <= 37'(fd_pair.carry);
    s25_fd_digits <= 21'(booth_digits(22'(fd)));
    s26_pd_sum <= 44'(pd_pair.sum);
    s26_pd_carry <= 44'(pd_pair.carry);
    s27_pd <= 32'(weighted >> 12);
  end

  // OUTPUTS

  assign acc_valid = hit_q[25];
  assign acc_bin = bin_q[25];
  assign acc_set = set_q[25];
  assign acc_last = last_q[25];
  assign acc_p = {1'b0, p_q[27]};
  assign acc_pd = s27_pd;

endmodule

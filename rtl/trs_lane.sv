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
  // inputs (s3_r2_sum at edge 3). acc_bin leaves at stage 25, acc_p and acc_pd
  // at stage 27. A product is reduced to a sum and a carry row in one stage
  // and added in the next. Where only its high bits are used, the carry out
  // of the low bits is formed in the first stage and only the high bits are
  // registered.
  //
  // Every pipeline register is a vector or a packed array written in one
  // assignment, and each square-root stage has its own (g_root[k].root_q).
  // Synthesis then names every flop after its register, not after a tree or
  // stage-input wire that carries the same bits.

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

  // BOOTH ROWS

  localparam int ROWS = 20;
  localparam int BITS = 51;

  typedef logic [BITS-1:0] row_t;
  typedef logic [ROWS-1:0][BITS-1:0] rows_t;
  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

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

  // COLUMN COMPRESSION

  localparam int GRID_ROWS = 64;
  localparam int LEVELS = 10;

  typedef logic [GRID_ROWS-1:0][BITS-1:0] grid_t;
  typedef logic [LEVELS:0][BITS-1:0][7:0] plan_t;

  // Dadda reduction: level l brings every column down to at most the height
  // limit of that level, with as few adders as the limit allows.
  function automatic int limit(input int level);
    case (level)
      0: return 63;
      1: return 42;
      2: return 28;
      3: return 19;
      4: return 13;
      5: return 9;
      6: return 6;
      7: return 4;
      8: return 3;
      default: return 2;
    endcase
  endfunction

  // Column heights, then full and half adders, of every level
  typedef struct packed {
    plan_t height;
    plan_t full;
    plan_t half;
  } tree_plan_t;

  function automatic tree_plan_t plan_levels(input grid_t mask);
    tree_plan_t plan;
    int         count;
    int         total;
    int         carries;
    int         full;
    int         half;
    plan.height = '0;
    plan.full = '0;
    plan.half = '0;
    for (int c = 0; c < BITS; c++) begin
      count = 0;
      for (int r = 0; r < GRID_ROWS; r++) begin
        count += int'(mask[r][c]);
      end
      plan.height[0][c] = 8'(count);
    end
    for (int l = 0; l < LEVELS; l++) begin
      carries = 0;
      for (int c = 0; c < BITS; c++) begin
        total = int'(plan.height[l][c]) + carries;
        full = 0;
        half = 0;
        while (total > limit(l)) begin
          if (total - limit(l) >= 2) begin
            full++;
            total -= 2;
          end else begin
            half++;
            total -= 1;
          end
        end
        plan.full[l][c] = 8'(full);
        plan.half[l][c] = 8'(half);
        plan.height[l+1][c] = 8'(total);
        carries = full + half;
      end
    end
    return plan;
  endfunction

  function automatic int used_rows(input grid_t mask);
    int count;
    count = 0;
    for (int r = 0; r < GRID_ROWS; r++) begin
      if (mask[r] != '0) begin
        count = r + 1;
      end
    end
    return count;
  endfunction

  // Place of a grid bit within its column at the first level
  function automatic int slot(input grid_t mask, input int row, input logic [5:0] column);
    int place;
    place = 0;
    for (int r = 0; r < row; r++) begin
      place += int'(mask[r][column]);
    end
    return place;
  endfunction

  // Carry out of the low bits of a sum and carry row, so that only the bits
  // above them need to be registered
  function automatic logic low_carry(input pair_t pair, input int low);
    logic [BITS:0] total;
    row_t          mask;
    mask = (row_t'(1) << low) - row_t'(1);
    total = {1'b0, pair.sum & mask} + {1'b0, pair.carry & mask};
    return total[low];
  endfunction

  // Positions that a group of Booth rows can set, found by forming the rows
  // for every digit value at once
  function automatic grid_t booth_mask(input row_t multiplicand_ones, input int width, input int count, input int first);
    rows_t rows;
    grid_t mask;
    rows = '0;
    for (int value = 0; value < 4; value++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        rows |= booth_rows((pattern != 0) ? multiplicand_ones : '0, {11{3'(value + (value >> 1) * 2 + 1)}}, width, count);
      end
    end
    mask = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (first + r < GRID_ROWS) begin
        mask[first+r] = rows[r];
      end
    end
    return mask;
  endfunction

  // Folded square of a 21-bit two's complement d = m - 2^20 s: the square of
  // the low 20 bits m, each bit once on the diagonal and each pair of bits
  // once one place up, then s (2^21 ~m + 2^21 + 2^41 + 2^40), which is
  // s (2^40 - 2^21 m) modulo 2^42. The 21 rows start at row first.
  function automatic grid_t square_rows(input logic [20:0] offset, input int first);
    grid_t rows;
    logic  sign;
    rows = '0;
    sign = offset[20];
    for (int i = 0; i < 20; i++) begin
      rows[first+i][2*i] = offset[i];
      for (int j = i + 1; j < 20; j++) begin
        rows[first+i][i+j+1] = offset[i] & offset[j];
      end
    end
    rows[first][21] = sign;
    rows[first][40] = sign;
    for (int i = 0; i < 20; i++) begin
      rows[first+20][21+i] = sign & !offset[i];
    end
    rows[first+20][41] = sign;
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

  logic [13:1]  live_q;     // issued from a valid row
  logic [25:14] hit_q;      // live and in the window
  logic [25:1]  last_q;
  logic [25:1]  set_q;
  logic [19:1]  first_q;
  logic         in_window;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_q <= '0;
      hit_q <= '0;
      last_q <= '0;
      set_q <= '0;
      first_q <= '0;
    end else begin
      live_q <= {live_q[12:1], post_issue & post_valid};
      hit_q <= {hit_q[24:14], live_q[13] & in_window};
      last_q <= {last_q[24:1], post_last};
      set_q <= {set_q[24:1], post_set};
      first_q <= {first_q[18:1], post_first};
    end
  end

  // FRAME CONSTANTS

  // Each copy loads from the copy upstream when the token reaches its stage,
  // so two tokens must be at least 13 cycles apart. Frames are far longer.
  // The velocities and inv_h at stage 13 are also kept as Booth digits.
  logic signed [19:0] s1_px;
  logic signed [19:0] s1_py;
  logic signed [19:0] s1_pz;
  logic signed [11:0] s1_vx;
  logic signed [11:0] s1_vy;
  logic signed [11:0] s1_vz;
  logic        [15:0] s1_inv_h;
  logic        [15:0] s1_r0;
  logic        [17:0] s2_vx_digits;
  logic        [17:0] s2_vy_digits;
  logic        [17:0] s2_vz_digits;
  logic        [15:0] s13_inv_h;
  logic        [26:0] s13_inv_h_digits;
  logic        [15:0] s13_r0;
  logic        [15:0] s20_inv_h;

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
      s2_vx_digits <= 18'(booth_digits(22'(s1_vx)));
      s2_vy_digits <= 18'(booth_digits(22'(s1_vy)));
      s2_vz_digits <= 18'(booth_digits(22'(s1_vz)));
    end
    if (first_q[12]) begin
      s13_inv_h <= s1_inv_h;
      s13_inv_h_digits <= 27'(booth_digits(22'(s1_inv_h)));
      s13_r0 <= s1_r0;
    end
    if (first_q[19]) begin
      s20_inv_h <= s13_inv_h;
    end
  end

  // POST CAPTURE

  logic signed [19:0] s1_x;
  logic signed [19:0] s1_y;
  logic signed [15:0] s1_elev;
  logic  [20:1][15:0] sigma_q;

  always_ff @(posedge gclk) begin
    s1_x <= post_x;
    s1_y <= post_y;
    s1_elev <= post_elev;
  end

  always_ff @(posedge gclk) begin
    sigma_q <= {sigma_q[19:1], post_sigma};
  end

  // OFFSETS

  logic signed [17:0] elev_units;
  logic   [2:0][20:0] s2_d;

  assign elev_units = {s1_elev, 2'b00};

  always_ff @(posedge gclk) begin
    s2_d <= {21'(elev_units) - 21'(s1_pz), 21'(s1_y) - 21'(s1_py), 21'(s1_x) - 21'(s1_px)};
  end

  // PRODUCT TREES

  // Grid positions that each tree can see set
  localparam grid_t SQUARE_MASK = square_rows('1, 0) | square_rows('1, 21) | square_rows('1, 42) |
                                  square_rows(21'h100000, 0) | square_rows(21'h100000, 21) | square_rows(21'h100000, 42);
  localparam grid_t SIGHT_MASK = booth_mask('1, 22, 6, 0) | booth_mask('1, 22, 6, 7) | booth_mask('1, 22, 6, 14);

  localparam row_t  ONES_15 = row_t'((1 << 15) - 1);
  localparam row_t  ONES_16 = row_t'((1 << 16) - 1);
  localparam row_t  ONES_21 = row_t'((1 << 21) - 1);
  localparam row_t  ONES_31 = row_t'((1 << 31) - 1);
  localparam grid_t X_MASK = booth_mask(ONES_21 << 1, 23, 9, 0) | (grid_t'(ONES_16) << (10 * BITS));
  localparam grid_t U_MASK = booth_mask(ONES_16, 18, 8, 0);
  localparam grid_t NEWTON_MASK = booth_mask(ONES_16, 18, 8, 0) | (grid_t'(ONES_15) << (9 * BITS));
  localparam grid_t P_MASK = booth_mask(ONES_16, 18, 9, 0);
  localparam grid_t FD_MASK = booth_mask('1, 35, 9, 0);
  localparam grid_t PD_MASK = booth_mask(ONES_31, 33, 7, 0);

  localparam int TREES = 9;
  localparam int SQUARE_TREE = 0;
  localparam int SIGHT_TREE = 1;
  localparam int X_TREE = 2;
  localparam int U_TREE = 3;
  localparam int NEWTON_TREE = 4;
  localparam int P_TREE = 5;
  localparam int IR_TREE = 6;
  localparam int FD_TREE = 7;
  localparam int PD_TREE = 8;

  function automatic grid_t tree_mask(input int tree);
    case (tree)
      SQUARE_TREE: return SQUARE_MASK;
      SIGHT_TREE: return SIGHT_MASK;
      X_TREE: return X_MASK;
      U_TREE: return U_MASK;
      NEWTON_TREE: return NEWTON_MASK;
      FD_TREE: return FD_MASK;
      PD_TREE: return PD_MASK;
      default: return P_MASK;
    endcase
  endfunction

  grid_t tree_rows [TREES];
  pair_t tree_pair [TREES];

  // Each tree takes its grid bits column by column and ends in a sum and a
  // carry row.
  for (genvar t = 0; t < TREES; t++) begin : g_tree
    localparam grid_t MASK = tree_mask(t);
    localparam tree_plan_t PLAN = plan_levels(MASK);
    localparam int USED_ROWS = used_rows(MASK);
    wire [BITS-1:0][GRID_ROWS-1:0] level [LEVELS+1] /* verilator split_var */;

    for (genvar c = 0; c < BITS; c++) begin : g_column
      for (genvar r = 0; r < USED_ROWS; r++) begin : g_bit
        if (MASK[r][c]) begin : g_used
          localparam int SLOT = slot(MASK, r, c);
          assign level[0][c][SLOT] = tree_rows[t][r][c];
        end
      end
      assign tree_pair[t].sum[c] = (PLAN.height[LEVELS][c] > 0) ? level[LEVELS][c][0] : 1'b0;
      assign tree_pair[t].carry[c] = (PLAN.height[LEVELS][c] > 1) ? level[LEVELS][c][1] : 1'b0;
    end

    // A column at the next level holds the sums of its own adders, the bits
    // kept, then the carries from the column below.
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      for (genvar c = 0; c < BITS; c++) begin : g_column
        localparam int FULL = int'(PLAN.full[l][c]);
        localparam int HALF = int'(PLAN.half[l][c]);
        localparam int USED = 3 * FULL + 2 * HALF;
        localparam int KEPT = int'(PLAN.height[l][c]) - USED;
        localparam int CARRY_SLOT = (c + 1 < BITS) ? int'(PLAN.full[l][c+1]) + int'(PLAN.half[l][c+1]) + int'(PLAN.height[l][c+1]) - 3 * int'(PLAN.full[l][c+1]) - 2 * int'(PLAN.half[l][c+1]) : 0;
        for (genvar f = 0; f < FULL; f++) begin : g_full
          wire [2:0] operand = level[l][c][3*f +: 3];
          assign level[l+1][c][f] = ^operand;
          if (c + 1 < BITS) begin : g_carry
            assign level[l+1][c+1][CARRY_SLOT+f] = (operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2]);
          end
        end
        for (genvar h = 0; h < HALF; h++) begin : g_half
          wire [1:0] operand = level[l][c][3*FULL+2*h +: 2];
          assign level[l+1][c][FULL+h] = ^operand;
          if (c + 1 < BITS) begin : g_carry
            assign level[l+1][c+1][CARRY_SLOT+FULL+h] = &operand;
          end
        end
        if (KEPT > 0) begin : g_kept
          assign level[l+1][c][FULL+HALF +: KEPT] = level[l][c][USED +: KEPT];
        end
      end
    end
  end

  // SQUARES AND LINE OF SIGHT

  // The three squares share one tree, and so do the three velocity products.
  // Each pair is kept as wide as the sum it goes into (42 bits for r2, 34 for
  // vd, whose magnitude stays below |v| r < 2^33).
  logic [41:0] s3_r2_sum;
  logic [41:0] s3_r2_carry;
  logic [33:0] s3_vd_sum;
  logic [33:0] s3_vd_carry;
  logic [22:4][33:0] vd_q;
  logic  [2:0][17:0] velocity_digits;

  assign velocity_digits = {s2_vz_digits, s2_vy_digits, s2_vx_digits};
  assign tree_rows[SQUARE_TREE] = square_rows(s2_d[0], 0) | square_rows(s2_d[1], 21) | square_rows(s2_d[2], 42);

  always_comb begin
    tree_rows[SIGHT_TREE] = '0;
    for (int axis = 0; axis < 3; axis++) begin
      rows_t sight_rows;
      sight_rows = booth_rows(row_t'(signed'(s2_d[axis])), 33'(velocity_digits[axis]), 22, 6);
      for (int r = 0; r < 7; r++) begin
        tree_rows[SIGHT_TREE][7*axis+r] = sight_rows[r];
      end
    end
  end

  always_ff @(posedge gclk) begin
    s3_r2_sum <= 42'(tree_pair[SQUARE_TREE].sum);
    s3_r2_carry <= 42'(tree_pair[SQUARE_TREE].carry);
    s3_vd_sum <= 34'(tree_pair[SIGHT_TREE].sum);
    s3_vd_carry <= 34'(tree_pair[SIGHT_TREE].carry);
  end

  always_ff @(posedge gclk) begin
    vd_q <= {vd_q[21:4], s3_vd_sum + s3_vd_carry};
  end

  // SQUARE ROOT

  // Two result bits a stage from stage 4 to 13, and the last bit in stage 14.
  // Up to stage 8 the remainder is narrow enough for two non-restoring steps
  // in series. A step adds 4R and the next two radicand bits to -(4q + 1) when
  // the remainder R is not negative, else to 4q + 3, and the new bit is set
  // when the result is not negative. After n bits R lies in -2^(n+2) to
  // 2^(n+1), and a negative R stands for the true remainder R + 2q + 1.
  //
  // From stage 9 on, the stage is restoring radix 4. Digit d is the largest of
  // 1 to 3 whose trial (8q + d) d the widened remainder covers, else 0, and
  // the three trials run in parallel. After n bits the remainder is at most
  // 2q, so each stage keeps n + 1 bits.
  localparam int SERIAL_LAST = 8;

  logic [41:0]       r2;
  logic [13:4][41:0] radicand_in;    // stage inputs
  logic [13:4][22:0] remainder_in;
  logic [13:4][19:0] root_in;

  assign r2 = s3_r2_sum + s3_r2_carry;
  assign radicand_in[4] = r2;
  assign remainder_in[4] = '0;
  assign root_in[4] = '0;

  function automatic logic [23:0] root_step(input logic [22:0] remainder, input logic [19:0] root, input logic [1:0] next);
    logic [23:0] operand;
    operand = {remainder[22] ? 2'b00 : 2'b11, remainder[22] ? root : ~root, 2'b11};
    return {remainder[21:0], next} + operand;
  endfunction

  for (genvar k = 4; k <= 13; k++) begin : g_root
    localparam int BITS_IN = 2 * (k - 4);
    logic [41:0] radicand_q;     // r2, consumed from the top
    logic [22:0] remainder_q;
    logic [19:0] root_q;

    if (k > 4) begin : g_link
      assign radicand_in[k] = g_root[k-1].radicand_q;
      assign remainder_in[k] = g_root[k-1].remainder_q;
      assign root_in[k] = g_root[k-1].root_q;
    end

    always_ff @(posedge gclk) begin
      radicand_q <= radicand_in[k] << 4;
    end

    if (k <= SERIAL_LAST) begin : g_serial
      logic [23:0] first;
      logic [23:0] second;

      // Each result is sign-extended from its own top bit, so the adders stay
      // as narrow as the remainder.
      assign first = root_step(remainder_in[k], root_in[k], radicand_in[k][41:40]);
      assign second = root_step(23'(signed'(first[BITS_IN+3:0])), {root_in[k][18:0], !first[BITS_IN+3]}, radicand_in[k][39:38]);

      always_ff @(posedge gclk) begin
        remainder_q <= 23'(signed'(second[BITS_IN+4:0]));
        root_q <= {root_in[k][17:0], !first[BITS_IN+3], !second[BITS_IN+4]};
      end
    end else begin : g_parallel
      localparam logic [25:0] KEEP = 26'((1 << (BITS_IN + 3)) - 1);
      logic [25:0] widened;
      logic [25:0] restore;
      logic [25:0] less_zero;     // widened
      logic [25:0] less_one;      // widened - (8q + 1)
      logic [25:0] less_two;      // widened - (16q + 4)
      logic [25:0] less_three;    // widened - (24q + 9)

      // The first restoring stage adds 32q + 16 to every trial when the
      // serial remainder is negative, rather than restoring it in series.
      assign widened = 26'({remainder_in[k], radicand_in[k][41:38]});
      if (k == SERIAL_LAST + 1) begin : g_restore
        assign restore = remainder_in[k][22] ? {1'b0, root_in[k], 5'b10000} : '0;
      end else begin : g_plain
        assign restore = '0;
      end

      assign less_zero = widened + restore;
      assign less_one = widened + restore - {3'b000, root_in[k], 3'b001};
      assign less_two = widened + restore - {2'b00, root_in[k], 4'b0100};
      assign less_three = widened + restore - {2'b00, root_in[k], 4'b0000} - {3'b000, root_in[k], 3'b000} - 26'd9;

      always_ff @(posedge gclk) begin
        if (!less_three[25]) begin
          remainder_q <= 23'(less_three & KEEP);
          root_q <= {root_in[k][17:0], 2'd3};
        end else if (!less_two[25]) begin
          remainder_q <= 23'(less_two & KEEP);
          root_q <= {root_in[k][17:0], 2'd2};
        end else if (!less_one[25]) begin
          remainder_q <= 23'(less_one & KEEP);
          root_q <= {root_in[k][17:0], 2'd1};
        end else begin
          remainder_q <= 23'(less_zero & KEEP);
          root_q <= {root_in[k][17:0], 2'd0};
        end
      end
    end
  end

  // BIN

  logic signed [17:0] bin_offset;
  logic [25:14][8:0]  bin_q;

  // r >> 4 does not need the last root bit.
  assign bin_offset = 18'(g_root[13].root_q[19:3]) - 18'(s13_r0);
  assign in_window = !bin_offset[17] && bin_offset[16:9] == 8'd0;

  always_ff @(posedge gclk) begin
    bin_q <= {bin_q[24:14], bin_offset[8:0]};
  end

  // RANGE OVER ALTITUDE

  // The last root bit settles late, so x is formed as 2 r' inv_h from the
  // first 20 bits, plus a row of inv_h when the last bit is set.
  logic [22:0] widened_last;
  logic [22:0] trial_last;
  logic        root_last;
  rows_t       x_rows;
  logic [36:9] s14_x_sum;       // the mantissa never reaches below bit 9
  logic [36:9] s14_x_carry;
  logic        s14_x_low;
  logic [36:9] s15_x;

  assign widened_last = {g_root[13].remainder_q[20:0], g_root[13].radicand_q[41:40]};
  assign trial_last = 23'({g_root[13].root_q, 2'b01});
  assign root_last = widened_last >= trial_last;

  always_comb begin
    x_rows = booth_rows(row_t'(g_root[13].root_q) << 1, 33'(s13_inv_h_digits), 23, 9);
    x_rows[10] = root_last ? row_t'(s13_inv_h) : '0;
  end

  assign tree_rows[X_TREE] = grid_t'(x_rows);

  always_ff @(posedge gclk) begin
    s14_x_sum <= 28'(tree_pair[X_TREE].sum >> 9);
    s14_x_carry <= 28'(tree_pair[X_TREE].carry >> 9);
    s14_x_low <= low_carry(tree_pair[X_TREE], 9);
    s15_x <= s14_x_sum + s14_x_carry + 28'(s14_x_low);
  end

  // RECIPROCAL

  // The mantissa is the 16 bits of x from its top set bit t down.
  logic [15:0] mantissa;
  logic [3:0]  exponent;
  logic [15:0] s16_m;
  logic [14:0] s16_seed;
  logic [14:0] s17_seed;
  logic [14:0] s18_seed;
  logic [19:16][3:0]  exponent_q;
  logic [19:16]       small_q;
  rows_t       u_rows;
  rows_t       newton_rows;
  logic [15:0] s17_u_sum;       // bits 15 and up, with the carry into bit 15
  logic [15:0] s17_u_carry;
  logic        s17_u_low;
  logic [15:0] s18_u;
  logic [15:0] u_complement;
  logic [15:0] s19_newton_sum;  // bits 15 and up, with the carry into bit 15
  logic [15:0] s19_newton_carry;
  logic        s19_newton_low;
  logic [14:0] newton;          // y1, at most 32,760
  logic [15:0] weight;
  logic [26:0] s20_w_digits;

  always_comb begin
    mantissa = s15_x[24:9];
    exponent = 4'd0;
    for (int t = 25; t <= 36; t++) begin
      if (s15_x[t]) begin
        mantissa = s15_x[t -: 16];
        exponent = 4'(t - 24);
      end
    end
  end

  always_ff @(posedge gclk) begin
    s16_m <= mantissa;
    s16_seed <= seed(mantissa[14:10]);
    s17_seed <= s16_seed;
    s18_seed <= s17_seed;
    exponent_q <= {exponent_q[18:16], exponent};
    small_q <= {small_q[18:16], s15_x[36:24] == 13'd0};
  end

  // u = m y0, then y0 (2^16 - u) as y0 ~u + y0
  assign u_complement = ~s18_u;

  always_comb begin
    u_rows = booth_rows(row_t'(s16_m), booth_digits(22'(s16_seed)), 18, 8);
    newton_rows = booth_rows(row_t'(u_complement), booth_digits(22'(s18_seed)), 18, 8);
    newton_rows[9] = row_t'(s18_seed);
  end

  assign tree_rows[U_TREE] = grid_t'(u_rows);
  assign tree_rows[NEWTON_TREE] = grid_t'(newton_rows);
  assign newton = 15'(s19_newton_sum + s19_newton_carry + 16'(s19_newton_low));
  assign weight = small_q[19] ? 16'h8000 : 16'(newton >> exponent_q[19]);

  always_ff @(posedge gclk) begin
    s17_u_sum <= 16'(tree_pair[U_TREE].sum >> 15);
    s17_u_carry <= 16'(tree_pair[U_TREE].carry >> 15);
    s17_u_low <= low_carry(tree_pair[U_TREE], 15);
    s18_u <= s17_u_sum + s17_u_carry + 16'(s17_u_low);
    s19_newton_sum <= 16'(tree_pair[NEWTON_TREE].sum >> 15);
    s19_newton_carry <= 16'(tree_pair[NEWTON_TREE].carry >> 15);
    s19_newton_low <= low_carry(tree_pair[NEWTON_TREE], 15);
    s20_w_digits <= 27'(booth_digits(22'(weight)));
  end

  // POWER AND INVERSE RANGE

  rows_t       p_rows;
  rows_t       ir_rows;
  logic [30:0] s21_p_sum;
  logic [30:0] s21_p_carry;
  logic [15:0] s21_ir_sum;      // bits 15 and up, with the carry into bit 15
  logic [15:0] s21_ir_carry;
  logic        s21_ir_low;
  logic [15:0] inverse_range;
  logic [27:22][30:0] p_q;
  logic [26:0] s22_ir_digits;

  assign p_rows = booth_rows(row_t'(sigma_q[20]), 33'(s20_w_digits), 18, 9);
  assign ir_rows = booth_rows(row_t'(s20_inv_h), 33'(s20_w_digits), 18, 9);

  assign tree_rows[P_TREE] = grid_t'(p_rows);
  assign tree_rows[IR_TREE] = grid_t'(ir_rows);
  assign inverse_range = s21_ir_sum + s21_ir_carry + 16'(s21_ir_low);

  always_ff @(posedge gclk) begin
    s21_p_sum <= 31'(tree_pair[P_TREE].sum);
    s21_p_carry <= 31'(tree_pair[P_TREE].carry);
    s21_ir_sum <= 16'(tree_pair[IR_TREE].sum >> 15);
    s21_ir_carry <= 16'(tree_pair[IR_TREE].carry >> 15);
    s21_ir_low <= low_carry(tree_pair[IR_TREE], 15);
    p_q <= {p_q[26:22], s21_p_sum + s21_p_carry};
    s22_ir_digits <= 27'(booth_digits(22'(inverse_range)));
  end

  // DOPPLER

  rows_t              fd_rows;
  rows_t              pd_rows;
  logic        [12:0] s23_fd_sum;       // bits 24 and up, with the carry into bit 24
  logic        [12:0] s23_fd_carry;
  logic               s23_fd_low;
  logic        [12:0] doppler;
  logic [25:24][12:0] fd_q;
  logic        [31:0] s26_pd_sum;       // bits 12 and up, with the carry into bit 12
  logic        [31:0] s26_pd_carry;
  logic               s26_pd_low;
  logic        [31:0] s27_pd;

  // Signed vd times unsigned ir, then unsigned p times signed fd. fd and pd
  // are floors, so both are bit slices of the exact two's complement sums.
  assign fd_rows = booth_rows(row_t'(signed'(vd_q[22])), 33'(s22_ir_digits), 35, 9);
  assign pd_rows = booth_rows(row_t'(p_q[25]), booth_digits(22'(signed'(fd_q[25]))), 33, 7);

  assign tree_rows[FD_TREE] = grid_t'(fd_rows);
  assign tree_rows[PD_TREE] = grid_t'(pd_rows);
  assign doppler = s23_fd_sum + s23_fd_carry + 13'(s23_fd_low);

  always_ff @(posedge gclk) begin
    s23_fd_sum <= 13'(tree_pair[FD_TREE].sum >> 24);
    s23_fd_carry <= 13'(tree_pair[FD_TREE].carry >> 24);
    s23_fd_low <= low_carry(tree_pair[FD_TREE], 24);
    fd_q <= {fd_q[24], doppler};
    s26_pd_sum <= 32'(tree_pair[PD_TREE].sum >> 12);
    s26_pd_carry <= 32'(tree_pair[PD_TREE].carry >> 12);
    s26_pd_low <= low_carry(tree_pair[PD_TREE], 12);
    s27_pd <= s26_pd_sum + s26_pd_carry + 32'(s26_pd_low);
  end

  // OUTPUTS

  assign acc_valid = hit_q[25];
  assign acc_bin = bin_q[25];
  assign acc_set = set_q[25];
  assign acc_last = last_q[25];
  assign acc_p = {1'b0, p_q[27]};
  assign acc_pd = s27_pd;

endmodule

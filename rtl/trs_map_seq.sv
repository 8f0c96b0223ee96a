// Map sequencer that starts frames, walks the tile and hands posts to the lanes.
module trs_map_seq #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic                   frame_held,
  input  logic [127:0]           frame_beat,
  output logic                   frame_take,

  input  logic                   init_done,
  input  logic [1:0]             set_free,
  output logic [1:0]             set_claim,

  input  logic [19:0]            cfg_tile_x0,
  input  logic [19:0]            cfg_tile_y0,
  input  logic [15:0]            cfg_post_spacing,

  input  logic [63:0]            row_valid,
  input  logic                   row_opening,
  input  logic [5:0]             fill_slot,
  input  logic [19:0]            row_count,
  output logic [63:0]            slot_free,

  output logic [3:0]             seq_rd_en,
  output logic [3:0][8:0]        seq_rd_addr,
  input  logic [3:0][63:0]       bank_dout,

  output logic [LANES-1:0]       post_issue,
  output logic [LANES-1:0]       post_valid,
  output logic [LANES-1:0][19:0] post_x,
  output logic [LANES-1:0][19:0] post_y,
  output logic [LANES-1:0][15:0] post_elev,
  output logic [LANES-1:0][15:0] post_sigma,
  output logic                   post_first,
  output logic                   post_last,
  output logic                   post_set,
  output logic [127:0]           frame_const,

  output logic                   frame_active,
  output logic [31:0]            frame_count,
  output logic                   drain_late,
  input  logic                   clr_drain_late
);

  localparam int POSTS = 4096;
  localparam int CYCLES = (POSTS + LANES - 1) / LANES;

  // FRAME START
  logic        walk_on;
  logic [11:0] walk_cycle;
  logic        walk_end;
  logic        walk_done;
  logic        next_set;
  logic        start;

  assign walk_end = walk_cycle == 12'(CYCLES - 1);
  assign walk_done = ~walk_on | walk_end;
  assign next_set = frame_count[0];
  assign start = frame_held & init_done & walk_done & set_free[next_set];
  assign set_claim = {start & next_set, start & ~next_set};

  trs_event_flag u_drain_late (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .event_in     (frame_held & walk_done & ~set_free[next_set]),
    .clear_strobe (clr_drain_late),
    .flag         (drain_late)
  );

  // The beat stays in the frame input until the lanes have copied it on
  // post_first, so it is taken then and not on the start edge. The walk
  // lasts far longer, so the held beat cannot start a second frame.
  assign frame_take = post_first;
  assign frame_const = frame_beat;

  // FRAME LATCH
  logic [5:0]  walk_fill;
  logic [19:0] walk_x0;
  logic [15:0] walk_spacing;
  logic        walk_set;

  always_ff @(posedge clk) begin
    if (start) begin
      walk_fill <= fill_slot;
      walk_x0 <= cfg_tile_x0;
      walk_spacing <= cfg_post_spacing;
      walk_set <= next_set;
    end
  end

  // ROW ORIGIN
  // y of logical row 0 is TILE_Y0 + (N - 64) x POST_SPACING. Six spacing
  // bits a cycle are added into a carry-save pair, so the product is whole
  // after three cycles, two before the token resolves the pair. Later
  // cycles add zero. Carry-save keeps the step to six full-adder levels.
  logic [19:0] y_sum;
  logic [19:0] y_carry;
  logic [19:0] y_row;
  logic [15:0] y_spacing;
  logic [19:0] next_sum;
  logic [19:0] next_carry;
  logic [19:0] partial;
  logic [19:0] carry_in;

  always_comb begin
    next_sum = y_sum;
    next_carry = y_carry;
    for (int i = 0; i < 6; i++) begin
      partial = y_spacing[i] ? (y_row << i) : 20'd0;
      carry_in = next_carry;
      next_carry = ((next_sum & carry_in) | (next_sum & partial) | (carry_in & partial)) << 1;
      next_sum = next_sum ^ carry_in ^ partial;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      y_sum <= cfg_tile_y0;
      y_carry <= 20'd0;
      y_row <= row_count - 20'd64;
      y_spacing <= cfg_post_spacing;
    end else begin
      y_sum <= next_sum;
      y_carry <= next_carry;
      y_row <= {y_row[13:0], 6'd0};
      y_spacing <= {6'd0, y_spacing[15:6]};
    end
  end

  // The carry into the upper half of the frame count is registered, which
  // splits the 32-bit increment. Starts are far enough apart for it to
  // settle.
  logic count_carry;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_on <= 1'b0;
      walk_cycle <= 12'd0;
      frame_count <= 32'd0;
      count_carry <= 1'b0;
    end else begin
      count_carry <= &frame_count[15:0];
      if (start) begin
        walk_on <= 1'b1;
        walk_cycle <= 12'd0;
        frame_count[15:0] <= frame_count[15:0] + 16'd1;
        frame_count[31:16] <= frame_count[31:16] + 16'(count_carry);
      end else if (walk_on) begin
        walk_on <= ~walk_end;
        walk_cycle <= walk_cycle + 12'd1;
      end
    end
  end

  assign frame_active = walk_on;

  // WALK
  // Post q of the frame goes to lane q mod LANES in cycle q div LANES, and
  // is half q mod 2 of word q div 2. A lane reads its word when it takes
  // the low half. A high half comes from the word read for the low half, in
  // this cycle or, at one and three lanes, in the cycle before.
  logic [LANES-1:0][12:0] gen_post;
  logic [LANES-1:0]       gen_issue;
  logic [LANES-1:0]       gen_read;
  logic [LANES-1:0]       gen_valid;
  logic [LANES-1:0]       gen_new_row;
  logic [LANES-1:0]       gen_row_done;
  logic [LANES-1:0][5:0]  gen_slot;
  logic [LANES-1:0][1:0]  gen_bank;
  logic [LANES-1:0]       gen_half;
  logic                   gen_first;
  logic                   gen_last;
  logic [3:0]             read_en;
  logic [3:0][8:0]        read_addr;

  always_comb begin
    read_en = 4'd0;
    read_addr = '0;
    for (int l = 0; l < LANES; l++) begin
      gen_post[l] = 13'(walk_cycle) * 13'(LANES) + 13'(l);
      gen_issue[l] = walk_on & (gen_post[l] < 13'(POSTS));
      gen_half[l] = gen_post[l][0];
      gen_bank[l] = gen_post[l][2:1];
      gen_slot[l] = walk_fill + gen_post[l][11:6];
      gen_valid[l] = ~slot_free[gen_slot[l]];
      gen_new_row[l] = gen_post[l][5:0] < 6'(LANES);
      gen_read[l] = gen_issue[l] & ~gen_half[l];
      gen_row_done[l] = gen_issue[l] & (gen_post[l][5:0] == 6'd63);
      for (int b = 0; b < 4; b++) begin
        if (gen_read[l] && gen_bank[l] == 2'(b)) begin
          read_en[b] = 1'b1;
          read_addr[b] = read_addr[b] | {gen_slot[l], gen_post[l][5:3]};
        end
      end
    end
  end

  assign gen_first = walk_on & (walk_cycle == 12'd0);
  assign gen_last = walk_on & walk_end;

  // SLOT FREE
  // During a walk a slot is free once its last post is issued or if it was
  // invalid at the start, so the inverted bit is also the row-valid bit of
  // a slot not yet read. A slot that the DMA opens on the start edge still
  // shows valid, so its bit is cleared on the way in. The DMA opens a freed
  // slot at the earliest one edge after the read of its last word.
  logic [63:0] opening_mask;

  assign opening_mask = row_opening ? (64'd1 << fill_slot) : 64'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_free <= {64{1'b1}};
    end else if (start) begin
      slot_free <= ~row_valid | opening_mask;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (gen_row_done[l]) begin
          slot_free[gen_slot[l]] <= 1'b1;
        end
      end
    end
  end

  // READ STAGE
  logic [LANES-1:0]      read_issue;
  logic [LANES-1:0]      read_valid;
  logic [LANES-1:0]      read_new_row;
  logic [LANES-1:0][1:0] read_bank;
  logic [LANES-1:0]      read_half;
  logic                  read_first;
  logic                  read_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_rd_en <= 4'd0;
      read_issue <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      seq_rd_en <= read_en;
      read_issue <= gen_issue;
      read_first <= gen_first;
      read_last <= gen_last;
    end
  end

  always_ff @(posedge clk) begin
    seq_rd_addr <= read_addr;
    read_valid <= gen_valid;
    read_new_row <= gen_new_row;
    read_bank <= gen_bank;
    read_half <= gen_half;
  end

  // MACRO STAGE
  logic [LANES-1:0]      mem_issue;
  logic [LANES-1:0]      mem_valid;
  logic [LANES-1:0]      mem_new_row;
  logic [LANES-1:0][1:0] mem_bank;
  logic [LANES-1:0]      mem_half;
  logic                  mem_first;
  logic                  mem_last;

  always_ff @(posedge clk) begin
    mem_valid <= read_valid;
    mem_new_row <= read_new_row;
    mem_bank <= read_bank;
    mem_half <= read_half;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_issue <= '0;
      mem_first <= 1'b0;
      mem_last <= 1'b0;
    end else begin
      mem_issue <= read_issue;
      mem_first <= read_first;
      mem_last <= read_last;
    end
  end

  // WORD STAGE
  // DOUT goes straight into these registers with no logic in front, because
  // the macro read is the longest path of the block.
  // Each map channel gets its own one-hot pick of the four halves of its
  // bank pair. The copies differ by channel, so synthesis keeps them apart
  // and no select has to cross the bank stack.
  logic [3:0][63:0]           dout_q;
  logic [1:0][LANES-1:0][3:0] word_pick;   // by channel and lane, bank pair x half
  logic [LANES-1:0]           word_issue;
  logic [LANES-1:0]           word_valid;
  logic [LANES-1:0]           word_new_row;
  logic                       word_first;
  logic                       word_last;

  always_ff @(posedge clk) begin
    dout_q <= bank_dout;
    word_valid <= mem_valid;
    word_new_row <= mem_new_row;
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < 4; k++) begin
          word_pick[c][l][k] <= mem_bank[l] == {1'(c), k[1]} && mem_half[l] == k[0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_issue <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_issue <= mem_issue;
      word_first <= mem_first;
      word_last <= mem_last;
    end
  end

  // CHANNEL STAGE
  // Banks 0 and 1 face one map channel and banks 2 and 3 the other, across
  // the bank stack. Each channel registers its own choice for every lane
  // next to its banks, and gives zero when the lane's word is in the other
  // pair, so the post stage only has to OR the two channels.
  logic [1:0][LANES-1:0][31:0] channel_next;
  logic [1:0][LANES-1:0][31:0] channel_half;
  logic [LANES-1:0]            channel_issue;
  logic [LANES-1:0]            channel_valid;
  logic [LANES-1:0]            channel_new_row;
  logic                        channel_first;
  logic                        channel_last;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < LANES; l++) begin
        channel_next[c][l] = 32'd0;
        for (int k = 0; k < 4; k++) begin
          if (word_pick[c][l][k]) begin
            channel_next[c][l] = channel_next[c][l] | dout_q[2 * c + k / 2][32 * (k % 2) +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    channel_half <= channel_next;
    channel_valid <= word_valid;
    channel_new_row <= word_new_row;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      channel_issue <= '0;
      channel_first <= 1'b0;
      channel_last <= 1'b0;
    end else begin
      channel_issue <= word_issue;
      channel_first <= word_first;
      channel_last <= word_last;
    end
  end

  // POST STAGE
  // The spacing is copied on the token because the next frame may latch a
  // new one while this frame's last posts are still here.
  // A lane that moves to a new row steps back by 64 posts in the same sum.
  logic [15:0] post_spacing;
  logic [19:0] lane_step;
  logic [19:0] row_back;

  assign lane_step = 20'(LANES) * 20'(post_spacing);
  assign row_back = {post_spacing[13:0], 6'd0};

  always_ff @(posedge clk) begin
    if (channel_first) begin
      post_spacing <= walk_spacing;
      post_set <= walk_set;
    end
    for (int l = 0; l < LANES; l++) begin
      if (channel_first) begin
        post_x[l] <= walk_x0 + 20'(l) * 20'(walk_spacing);
        post_y[l] <= y_sum + y_carry;
      end else if (channel_issue[l]) begin
        post_x[l] <= post_x[l] + lane_step - (channel_new_row[l] ? row_back : 20'd0);
        post_y[l] <= post_y[l] + (channel_new_row[l] ? 20'(post_spacing) : 20'd0);
      end
      {post_sigma[l], post_elev[l]} <= channel_half[0][l] | channel_half[1][l];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_issue <= '0;
      post_valid <= '0;
      post_first <= 1'b0;
      post_last <= 1'b0;
    end else begin
      post_issue <= channel_issue;
      post_valid <= channel_issue & channel_valid;
      post_first <= channel_first;
      post_last <= channel_last;
    end
  end

endmodule

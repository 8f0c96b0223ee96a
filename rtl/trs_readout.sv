// Buffer set control, accumulator clear and drain, lane sum and waveform stream.
module trs_readout #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,

  input  logic [1:0]                  set_claim,
  output logic [1:0]                  set_free,
  output logic                        init_done,

  input  logic [LANES-1:0][1:0]       frame_done,
  output logic [1:0]                  drain_rd_en,
  output logic [1:0][8:0]             drain_rd_addr,
  output logic [1:0]                  clr_wr_en,
  output logic [1:0][8:0]             clr_wr_addr,
  input  logic [LANES-1:0][1:0][31:0] drain_p,
  input  logic [LANES-1:0][1:0][31:0] drain_d,

  output logic [63:0]                 m_wave_tdata,
  output logic                        m_wave_tvalid,
  input  logic                        m_wave_tready,
  output logic                        m_wave_tlast
);

  localparam int FIFO_DEPTH = 8;
  localparam int SUM_WIDTH = 34;           // three lanes at most

  typedef enum logic [1:0] {
    FREE,
    ACCUMULATE,
    READY,
    DRAIN
  } set_state_t;

  // CLEAR SWEEP
  logic       sweep_active;
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr <= 9'd0;
      init_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 9'd1;
      end
      if (sweep_active && sweep_addr == 9'd511) begin
        sweep_active <= 1'b0;
      end
      init_done <= ~sweep_active;
    end
  end

  // FRAME DONE CAPTURE
  logic [LANES-1:0][1:0] frame_done_q;
  logic [1:0][LANES-1:0] done_seen;
  logic [1:0][LANES-1:0] done_next;
  logic [1:0]            all_done;

  for (genvar s = 0; s < 2; s++) begin : g_done
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign done_next[s][l] = done_seen[s][l] | frame_done_q[l][s];
    end
    assign all_done[s] = &done_next[s];
  end

  // DRAIN ENGINE
  localparam logic [3:0] CREDITS = 4'(FIFO_DEPTH);

  logic       drain_busy;
  logic       drain_set;
  logic [9:0] read_bin;                    // bit 9 marks every read issued
  logic [3:0] reserved;                    // reads in flight and FIFO entries
  logic       read_issue;
  logic       drain_start;
  logic       start_set;
  logic       zero_last;                   // zero write of bin 511 this cycle
  logic       fifo_pop;

  set_state_t [1:0] set_state;

  assign drain_start = ~drain_busy & (set_state[0] == READY | set_state[1] == READY);
  assign start_set = set_state[0] != READY;
  assign read_issue = drain_busy & ~read_bin[9] & (reserved != CREDITS);

  // SET STATE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_done_q <= '0;
      done_seen <= '0;
      set_state <= {FREE, FREE};
    end else begin
      frame_done_q <= frame_done;
      for (int s = 0; s < 2; s++) begin
        case (set_state[s])
          FREE: begin
            if (set_claim[s] && init_done) begin
              set_state[s] <= ACCUMULATE;
            end
          end
          ACCUMULATE: begin
            done_seen[s] <= done_next[s];
            if (all_done[s]) begin
              set_state[s] <= READY;
              done_seen[s] <= '0;
            end
          end
          READY: begin
            if (drain_start && start_set == s[0]) begin
              set_state[s] <= DRAIN;
            end
          end
          default: begin
            if (zero_last && drain_set == s[0]) begin
              set_state[s] <= FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_free[s] = init_done & (set_state[s] == FREE);
    end
  end

  // DRAIN READS AND ZERO WRITES
  logic [1:0] read_en_q;
  logic [8:0] read_addr_q;
  logic       read_last_q;
  logic [1:0] hold_en;
  logic [8:0] hold_addr;
  logic       hold_last;
  logic [1:0] clr_en_q;
  logic [8:0] clr_addr_q;
  logic       clr_last_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_busy <= 1'b0;
      drain_set <= 1'b0;
      read_bin <= 10'd0;
      read_en_q <= 2'b00;
      read_addr_q <= 9'd0;
      read_last_q <= 1'b0;
      hold_en <= 2'b00;
      hold_addr <= 9'd0;
      hold_last <= 1'b0;
      clr_en_q <= 2'b00;
      clr_addr_q <= 9'd0;
      clr_last_q <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_busy <= 1'b1;
        drain_set <= start_set;
        read_bin <= 10'd0;
      end else if (zero_last) begin
        drain_busy <= 1'b0;
      end else if (read_issue) begin
        read_bin <= read_bin + 10'd1;
      end

      read_en_q[0] <= read_issue & ~drain_set;
      read_en_q[1] <= read_issue & drain_set;
      read_addr_q <= read_bin[8:0];
      read_last_q <= read_issue & (read_bin[8:0] == 9'd511);

      hold_en <= read_en_q;
      hold_addr <= read_addr_q;
      hold_last <= read_last_q;

      if (sweep_active) begin
        clr_en_q <= 2'b11;
        clr_addr_q <= sweep_addr;
      end else begin
        clr_en_q <= hold_en;
        clr_addr_q <= hold_addr;
      end
      clr_last_q <= hold_last;
    end
  end

  assign zero_last = clr_last_q;

  assign drain_rd_en = read_en_q;
  assign drain_rd_addr = {read_addr_q, read_addr_q};
  assign clr_wr_en = clr_en_q;
  assign clr_wr_addr = {clr_addr_q, clr_addr_q};

  // DATA VALID PIPELINE
  // Stages follow a read issued in cycle d: DOUT in d+1, the pair's read
  // register in d+2, the carry register in d+3, and the lane sum is
  // written into the FIFO at the edge after.
  logic [3:1] stage_valid;
  logic [3:1] stage_last;
  logic [2:1] stage_set;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_set <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], |read_en_q};
      stage_last <= {stage_last[2:1], read_last_q};
      stage_set <= {stage_set[1], read_en_q[1]};
    end
  end

  // CREDIT AND FIFO POINTERS
  logic [FIFO_DEPTH-1:0] write_sel;        // one-hot pointers
  logic [FIFO_DEPTH-1:0] read_sel;
  logic [3:0] fifo_count;
  logic       fifo_push;

  assign fifo_push = stage_valid[3];
  assign fifo_pop = (fifo_count != 4'd0) & (~m_wave_tvalid | m_wave_tready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved <= 4'd0;
      write_sel <= FIFO_DEPTH'(1);
      read_sel <= FIFO_DEPTH'(1);
      fifo_count <= 4'd0;
      m_wave_tvalid <= 1'b0;
    end else begin
      reserved <= reserved + 4'(read_issue) - 4'(fifo_pop);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (fifo_push) begin
        write_sel <= {write_sel[FIFO_DEPTH-2:0], write_sel[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        read_sel <= {read_sel[FIFO_DEPTH-2:0], read_sel[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        m_wave_tvalid <= 1'b1;
      end else if (m_wave_tready) begin
        m_wave_tvalid <= 1'b0;
      end
    end
  end

  // DATAPATH CLOCK GATE
  logic gate_open;
  logic gclk;

  assign gate_open = sweep_active | drain_busy | (|stage_valid[3:2]) | (fifo_count != 4'd0) | m_wave_tvalid;

  trs_clkgate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // CARRY REGISTERS AND LANE SUM
  // The pairs sit in the quad channels and the readout at the east edge, so
  // the read data get a full cycle of wire before any arithmetic.
  logic [SUM_WIDTH-1:0] partial_p [LANES+1];
  logic [SUM_WIDTH-1:0] partial_d [LANES+1];
  logic [SUM_WIDTH-1:0] lane_sum_p;
  logic [SUM_WIDTH-1:0] lane_sum_d;

  assign partial_p[0] = '0;
  assign partial_d[0] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_carry
    logic [31:0] carry_p;
    logic [31:0] carry_d;

    always_ff @(posedge gclk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        carry_p <= 32'd0;
        carry_d <= 32'd0;
      end else if (stage_set[2]) begin
        carry_p <= drain_p[l][1];
        carry_d <= drain_d[l][1];
      end else begin
        carry_p <= drain_p[l][0];
        carry_d <= drain_d[l][0];
      end
    end

    assign partial_p[l+1] = partial_p[l] + {{(SUM_WIDTH-32){1'b0}}, carry_p};
    assign partial_d[l+1] = partial_d[l] + {{(SUM_WIDTH-32){carry_d[31]}}, carry_d};
  end

  assign lane_sum_p = partial_p[LANES];
  assign lane_sum_d = partial_d[LANES];

  // SATURATE
  logic [31:0] sat_p;
  logic [31:0] sat_d;
  logic        p_over;
  logic        d_in_range;

  assign p_over = |lane_sum_p[SUM_WIDTH-1:32];
  assign d_in_range = (&lane_sum_d[SUM_WIDTH-1:31]) | ~(|lane_sum_d[SUM_WIDTH-1:31]);
  assign sat_p = p_over ? 32'hffff_ffff : lane_sum_p[31:0];
  assign sat_d = d_in_range ? lane_sum_d[31:0] : (lane_sum_d[SUM_WIDTH-1] ? 32'h8000_0000 : 32'h7fff_ffff);

  // OUTPUT FIFO
  // Each entry has its own clock gate, open only for the edge that writes
  // it. This replaces a load-enable mux on all 520 entry bits.
  logic [64:0] fifo_in;
  logic [64:0] fifo_row [FIFO_DEPTH];

  assign fifo_in = {stage_last[3], sat_d, sat_p};

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [64:0] entry_data;

    assign entry_write = fifo_push & write_sel[e];

    trs_clkgate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= fifo_in;
      end
    end

    assign fifo_row[e] = entry_data;
  end

  // OUTPUT REGISTER
  // m_wave_tready goes straight into the load enable through fifo_pop, so a
  // stall never drops or repeats a beat.
  logic [64:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      fifo_head = fifo_head | ({65{read_sel[e]}} & fifo_row[e]);
    end
  end

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_wave_tdata <= 64'd0;
      m_wave_tlast <= 1'b0;
    end else if (fifo_pop) begin
      m_wave_tdata <= fifo_head[63:0];
      m_wave_tlast <= fifo_head[64];
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (core_rst_n) begin
      lanes_supported: assert (LANES >= 1 && LANES <= 3);
      one_set_waiting: assert (!(set_state[0] == READY && set_state[1] == READY));
      claim_when_free: assert ((set_claim & ~set_free) == 2'b00);
      fifo_no_overflow: assert (!(fifo_push && fifo_count == 4'(FIFO_DEPTH) && !fifo_pop));
    end
  end

endmodule

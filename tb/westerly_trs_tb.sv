// Self-checking top-level testbench for westerly_trs.

module westerly_trs_tb;

  // SIZES AND BOUNDS
  localparam int FRAME_CYCLES = 2048;
  localparam int BINS = 512;
  localparam int ROW_BEATS = 32;
  localparam int SLOTS = 64;
  localparam int COLUMNS = 64;
  localparam int ROWS_MAX = 1024;          // rows committed in one core reset epoch
  localparam int FRAMES_MAX = 64;          // frame beats taken in one core reset epoch
  localparam int CAND_MAX = 24;
  localparam int VECTORS_MAX = 65536;
  localparam int SCEN_FRAMES_MAX = 16;
  localparam int SWEEP_CYCLES = 512;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // The interface gives no latency from a map handshake to its open or commit,
  // so a frame start may see either side of any map event up to this many edges old.
  localparam int MAP_SLACK = 6;

  // The last post leaves the accumulate loop three edges after issue, and its
  // bin is read and registered before it reaches the output register.
  localparam int OUTPUT_LATENCY_MIN = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_TILE_X0 = 12'h010;
  localparam logic [11:0] ADDR_TILE_Y0 = 12'h014;
  localparam logic [11:0] ADDR_SPACING = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h024;
  localparam logic [11:0] ADDR_MAP_STATUS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5452_5301;
  localparam int STATUS_ROW_ERROR = 0;
  localparam int STATUS_DRAIN_LATE = 2;
  localparam int STATUS_INIT_DONE = 8;
  localparam int STATUS_FRAME_ACTIVE = 9;

  localparam int SEED_TABLE [32] = '{
    32264, 31301, 30394, 29537, 28728, 27962, 27236, 26546,
    25891, 25267, 24672, 24105, 23564, 23046, 22550, 22075,
    21620, 21183, 20764, 20361, 19973, 19600, 19240, 18893,
    18559, 18236, 17924, 17623, 17332, 17050, 16777, 16513
  };

  // PORTS
  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic         axil_rst_n;
  logic [127:0] s_frame_tdata;
  logic         s_frame_tvalid;
  logic         s_frame_tready;
  logic [63:0]  s_map_tdata;
  logic         s_map_tvalid;
  logic         s_map_tready;
  logic         s_map_tlast;
  logic [63:0]  m_wave_tdata;
  logic         m_wave_tvalid;
  logic         m_wave_tready;
  logic         m_wave_tlast;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  westerly_trs dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_frame_tdata  (s_frame_tdata),
    .s_frame_tvalid (s_frame_tvalid),
    .s_frame_tready (s_frame_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tready   (s_map_tready),
    .s_map_tlast    (s_map_tlast),
    .m_wave_tdata   (m_wave_tdata),
    .m_wave_tvalid  (m_wave_tvalid),
    .m_wave_tready  (m_wave_tready),
    .m_wave_tlast   (m_wave_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  real period_ns = 8.333;

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // CLOCKS
  // axil_clk rises on every odd core edge, so its edges are the odd values of cycle.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axil_clk = cycle[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // LANE ARITHMETIC
  typedef struct packed {
    logic        in_window;
    logic [17:0] bin;
    logic [31:0] p;
    logic [31:0] pd;
  } post_result_t;

  function automatic longint sext(input longint value, input int width);
    longint shifted;
    shifted = value <<< (64 - width);
    return shifted >>> (64 - width);
  endfunction

  function automatic longint isqrt(input longint value);
    longint root;
    longint step;
    root = 0;
    step = 64'sd1 << 42;
    while (step > value)
      step = step >> 2;
    while (step != 0) begin
      if (value >= root + step) begin
        value = value - (root + step);
        root = (root >> 1) + step;
      end else begin
        root = root >> 1;
      end
      step = step >> 2;
    end
    return root;
  endfunction

  function automatic longint reciprocal(input longint x);
    int top;
    longint mantissa;
    longint y0;
    longint u;
    longint y1;
    if (x < (64'sd1 << 24))
      return 32768;
    top = 24;
    while ((x >> (top + 1)) != 0)
      top++;
    mantissa = x >> (top - 15);
    y0 = SEED_TABLE[int'((mantissa >> 10) & 31)];
    u = (mantissa * y0) >> 15;
    y1 = (y0 * (65536 - u)) >> 15;
    return y1 >> (top - 24);
  endfunction

  function automatic post_result_t lane_post(input logic [127:0] beat, input logic [19:0] x,
                                             input logic [19:0] y, input logic [15:0] elev,
                                             input logic [15:0] sigma);
    post_result_t result;
    longint px, py, pz, vx, vy, vz, inv_h, r0;
    longint dx, dy, dz, r2, r, b, ratio, w, p, ir, vd, fd, pd;
    px = sext(longint'(beat[19:0]), 20);
    py = sext(longint'(beat[39:20]), 20);
    pz = sext(longint'(beat[59:40]), 20);
    vx = sext(longint'(beat[71:60]), 12);
    vy = sext(longint'(beat[83:72]), 12);
    vz = sext(longint'(beat[95:84]), 12);
    inv_h = longint'(beat[111:96]);
    r0 = longint'(beat[127:112]);

    dx = sext(longint'(x), 20) - px;
    dy = sext(longint'(y), 20) - py;
    dz = 4 * sext(longint'(elev), 16) - pz;
    r2 = dx * dx + dy * dy + dz * dz;
    r = isqrt(r2);
    b = (r >> 4) - r0;

    ratio = r * inv_h;
    w = reciprocal(ratio);
    p = longint'(sigma) * w;

    ir = (inv_h * w) >> 15;
    vd = vx * dx + vy * dy + vz * dz;
    fd = (vd * ir) >>> 24;
    pd = (p * fd) >>> 12;

    result.in_window = (b >= 0) && (b < BINS);
    result.bin = b[17:0];
    result.p = p[31:0];
    result.pd = pd[31:0];
    return result;
  endfunction

  // TILE HISTORY OF THE CORE EPOCH
  // Row n is the nth row committed since core reset. Its slot is n mod 64.
  logic [63:0] row_word [ROWS_MAX][ROW_BEATS];
  longint row_open_at [ROWS_MAX];
  longint row_commit_at [ROWS_MAX];
  int rows_committed;
  int rows_opened;
  logic [63:0] row_buffer [ROW_BEATS];
  int row_beat;
  bit row_dropping;
  bit row_slot_open;
  int row_errors;
  longint row_error_at;

  function automatic int rows_by(input longint at_edge);
    int count;
    count = 0;
    while (count < rows_committed && row_commit_at[count] <= at_edge)
      count++;
    return count;
  endfunction

  // CONFIGURATION HISTORY
  typedef struct {
    longint t_min;                         // the register may change on this edge at the earliest
    longint t_max;                         // and has changed by this edge
    logic [19:0] x0;
    logic [19:0] y0;
    logic [15:0] spacing;
  } cfg_event_t;

  cfg_event_t cfg_events [$];
  logic [31:0] reg_x0;
  logic [31:0] reg_y0;
  logic [31:0] reg_spacing;

  function automatic void add_cfg_event(input longint t_min, input longint t_max);
    cfg_event_t entry;
    entry.t_min = t_min;
    entry.t_max = t_max;
    entry.x0 = reg_x0[19:0];
    entry.y0 = reg_y0[19:0];
    entry.spacing = reg_spacing[15:0];
    cfg_events.push_back(entry);
  endfunction

  // FRAME HISTORY OF THE CORE EPOCH
  logic [127:0] frame_beat [FRAMES_MAX];
  longint frame_accept_at [FRAMES_MAX];
  longint frame_lo [FRAMES_MAX];
  longint frame_hi [FRAMES_MAX];
  longint out_first_valid [FRAMES_MAX];
  longint out_last_at [FRAMES_MAX];
  int frames_accepted;
  int frames_done;
  longint epoch_start_lo;

  // RUN TOTALS
  int frames_checked = 0;
  int frames_ambiguous = 0;
  int frames_cut = 0;
  int frames_direct = 0;

  // EXPECTED FRAMES
  logic [31:0] acc_p [2][BINS];
  logic [31:0] acc_d [2][BINS];
  longint wide_p [2][BINS];
  longint wide_d [2][BINS];
  logic [63:0] work_frame [BINS];
  int stat_edges [4];                      // in-window posts at bins 0 and 511, posts at -1 and 512
  bit stat_p_wrap, stat_d_wrap, stat_p_sat, stat_d_sat;

  function automatic void compute_frame(input logic [127:0] beat, input logic [19:0] x0,
                                        input logic [19:0] y0, input logic [15:0] spacing,
                                        input int rows, input bit open);
    int first;
    logic [19:0] x;
    logic [19:0] y;
    logic [63:0] word;
    logic [15:0] elev;
    logic [15:0] sigma;
    post_result_t post;
    int lane;
    int bin_index;
    longint sum_p;
    longint sum_d;

    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < BINS; b++) begin
        acc_p[l][b] = '0;
        acc_d[l][b] = '0;
        wide_p[l][b] = 0;
        wide_d[l][b] = 0;
      end
    end

    first = (rows > SLOTS) ? rows - SLOTS : 0;
    for (int n = first; n < rows; n++) begin
      if (open && rows >= SLOTS && n == rows - SLOTS)
        continue;
      y = y0 + 20'(longint'(n) * longint'(spacing));
      for (int c = 0; c < COLUMNS; c++) begin
        x = x0 + 20'(longint'(c) * longint'(spacing));
        word = row_word[n][c / 2];
        elev = c[0] ? word[47:32] : word[15:0];
        sigma = c[0] ? word[63:48] : word[31:16];
        post = lane_post(beat, x, y, elev, sigma);
        if (post.bin == 18'h3FFFF)
          stat_edges[2]++;
        if (post.bin == 18'd512)
          stat_edges[3]++;
        if (!post.in_window)
          continue;
        lane = c % 2;
        bin_index = int'(post.bin[8:0]);
        if (bin_index == 0)
          stat_edges[0]++;
        if (bin_index == BINS - 1)
          stat_edges[1]++;
        acc_p[lane][bin_index] = acc_p[lane][bin_index] + post.p;
        acc_d[lane][bin_index] = acc_d[lane][bin_index] + post.pd;
        wide_p[lane][bin_index] = wide_p[lane][bin_index] + longint'(post.p);
        wide_d[lane][bin_index] = wide_d[lane][bin_index] + sext(longint'(post.pd), 32);
      end
    end

    for (int b = 0; b < BINS; b++) begin
      sum_p = longint'(acc_p[0][b]) + longint'(acc_p[1][b]);
      sum_d = sext(longint'(acc_d[0][b]), 32) + sext(longint'(acc_d[1][b]), 32);
      for (int l = 0; l < 2; l++) begin
        if (wide_p[l][b] > 64'sh0_FFFF_FFFF)
          stat_p_wrap = 1;
        if (wide_d[l][b] > 64'sh7FFF_FFFF || wide_d[l][b] < -64'sh8000_0000)
          stat_d_wrap = 1;
      end
      if (sum_p > 64'sh0_FFFF_FFFF) begin
        sum_p = 64'sh0_FFFF_FFFF;
        stat_p_sat = 1;
      end
      if (sum_d > 64'sh7FFF_FFFF) begin
        sum_d = 64'sh7FFF_FFFF;
        stat_d_sat = 1;
      end
      if (sum_d < -64'sh8000_0000) begin
        sum_d = -64'sh8000_0000;
        stat_d_sat = 1;
      end
      work_frame[b] = {sum_d[31:0], sum_p[31:0]};
    end
  endfunction

  // CANDIDATES
  // A frame start is known only to lie in [frame_lo, frame_hi]. Every tile state and
  // configuration that a start in that window could latch gives one candidate frame,
  // and the output must match one of them exactly.
  logic [63:0] cand_frame [CAND_MAX][BINS];
  int cand_miss [CAND_MAX];
  string cand_text [CAND_MAX];
  longint cand_from [CAND_MAX];            // start edges at which the candidate can be latched
  longint cand_to [CAND_MAX];
  int cand_count;

  // Frames whose first beats come exactly 2,048 edges apart, with no stall on the
  // outputs before them, started 2,048 edges apart. One start phase must then
  // explain the candidate that each frame of the train matched.
  longint train_from;
  longint train_to;
  int train_frames;
  bit out_stalled [FRAMES_MAX];

  function automatic longint map_state_enter(input int state);
    int n;
    n = state / 2;
    if (state == 0)
      return -NEVER;
    if (state % 2 == 1)
      return row_open_at[n];
    return row_commit_at[n - 1];
  endfunction

  function automatic longint map_state_leave(input int state);
    int n;
    n = state / 2;
    if (state % 2 == 0)
      return (n < rows_opened) ? row_open_at[n] : NEVER;
    return (n < rows_committed) ? row_commit_at[n] : NEVER;
  endfunction

  function automatic void build_candidates(input int k, input longint first_valid);
    longint lo;
    longint hi;
    longint from;
    longint to;
    int cfg_pick [$];
    int last_state;
    bit duplicate;

    lo = frame_accept_at[k] + 1;
    if (k > 0 && frame_lo[k - 1] + FRAME_CYCLES > lo)
      lo = frame_lo[k - 1] + FRAME_CYCLES;
    if (epoch_start_lo > lo)
      lo = epoch_start_lo;
    hi = first_valid - FRAME_CYCLES - OUTPUT_LATENCY_MIN;
    if (hi < lo) begin
      fail($sformatf("output frame %0d began at %0d, sooner than %0d cycles after its earliest start %0d",
                     k, first_valid, FRAME_CYCLES + OUTPUT_LATENCY_MIN, lo));
      hi = lo;
    end
    frame_lo[k] = lo;
    frame_hi[k] = hi;

    // configuration values a start in the window may take
    for (int i = 0; i < cfg_events.size(); i++) begin
      from = cfg_events[i].t_min + 1;
      to = (i + 1 < cfg_events.size()) ? cfg_events[i + 1].t_max : NEVER;
      if (from > hi || to < lo)
        continue;
      duplicate = 0;
      foreach (cfg_pick[j]) begin
        if (cfg_events[cfg_pick[j]].x0 == cfg_events[i].x0 && cfg_events[cfg_pick[j]].y0 == cfg_events[i].y0
            && cfg_events[cfg_pick[j]].spacing == cfg_events[i].spacing)
          duplicate = 1;
      end
      if (!duplicate)
        cfg_pick.push_back(i);
    end

    // tile states a start in the window may take
    cand_count = 0;
    last_state = rows_committed + rows_opened;
    foreach (cfg_pick[j]) begin
      for (int state = 0; state <= last_state; state++) begin
        if (map_state_enter(state) > hi)
          continue;
        if (map_state_leave(state) != NEVER && map_state_leave(state) + MAP_SLACK + 1 < lo)
          continue;
        if (cand_count == CAND_MAX) begin
          fail($sformatf("output frame %0d has more than %0d candidates", k, CAND_MAX));
          break;
        end
        compute_frame(frame_beat[k], cfg_events[cfg_pick[j]].x0, cfg_events[cfg_pick[j]].y0,
                      cfg_events[cfg_pick[j]].spacing, state / 2, state % 2);
        for (int b = 0; b < BINS; b++)
          cand_frame[cand_count][b] = work_frame[b];
        cand_miss[cand_count] = 0;
        cand_from[cand_count] = lo;
        if (map_state_enter(state) > cand_from[cand_count])
          cand_from[cand_count] = map_state_enter(state);
        if (cfg_events[cfg_pick[j]].t_min + 1 > cand_from[cand_count])
          cand_from[cand_count] = cfg_events[cfg_pick[j]].t_min + 1;
        cand_to[cand_count] = hi;
        if (map_state_leave(state) != NEVER && map_state_leave(state) + MAP_SLACK + 1 < cand_to[cand_count])
          cand_to[cand_count] = map_state_leave(state) + MAP_SLACK + 1;
        if (cfg_pick[j] + 1 < cfg_events.size() && cfg_events[cfg_pick[j] + 1].t_max < cand_to[cand_count])
          cand_to[cand_count] = cfg_events[cfg_pick[j] + 1].t_max;
        cand_text[cand_count] = $sformatf("%0d rows, x0 %h y0 %h spacing %0d", state / 2,
                                          cfg_events[cfg_pick[j]].x0, cfg_events[cfg_pick[j]].y0,
                                          cfg_events[cfg_pick[j]].spacing);
        if (state % 2 == 1)
          cand_text[cand_count] = {cand_text[cand_count], ", fill slot open"};
        cand_count++;
      end
    end
    if (cand_count == 0)
      fail($sformatf("output frame %0d has no candidate", k));
  endfunction

  // SCENARIO DATA
  logic [319:0] lane_vectors [VECTORS_MAX];
  int lane_vector_count = 0;
  logic [31:0] scen_cfg [3];
  logic [63:0] scen_map [SLOTS * ROW_BEATS];
  logic [127:0] scen_beats [SCEN_FRAMES_MAX];
  logic [63:0] scen_expect [SCEN_FRAMES_MAX * BINS];
  int scen_frames;
  int direct_frames;                       // epoch frames compared with scen_expect as well

  function automatic int count_lines(input string path);
    int fd;
    int count;
    int code;
    string line;
    byte first;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      code = $fgets(line, fd);
      if (code <= 0)
        break;
      for (int i = 0; i < line.len(); i++) begin
        first = line[i];
        if (first == " " || first == "\t")
          continue;
        if ((first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F"))
          count++;
        break;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic check_lane_vectors();
    int count;
    int bad;
    post_result_t post;
    logic [319:0] vector;
    count = count_lines("tests/cases/lane_vectors.hex");
    if (count <= 0 || count > VECTORS_MAX) begin
      fail($sformatf("tests/cases/lane_vectors.hex cannot be used (%0d lines)", count));
      return;
    end
    $readmemh("tests/cases/lane_vectors.hex", lane_vectors, 0, count - 1);
    lane_vector_count = count;
    bad = 0;
    for (int i = 0; i < count; i++) begin
      vector = lane_vectors[i];
      if (vector[119:74] != '0) begin
        fail($sformatf("lane vector %0d has bits 119:74 set", i));
        bad++;
        continue;
      end
      post = lane_post(vector[319:192], vector[191:172], vector[171:152], vector[151:136], vector[135:120]);
      if (post.in_window != vector[73] || post.bin[8:0] != vector[72:64] || post.p != vector[63:32]
          || post.pd != vector[31:0]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("lane vector %0d: bench gives window %0d bin %0d p %h pd %h, model %0d %0d %h %h",
                         i, post.in_window, post.bin[8:0], post.p, post.pd, vector[73], vector[72:64],
                         vector[63:32], vector[31:0]));
      end
    end
    $display("lane vectors: %0d checked against the model, %0d differ", count, bad);
  endtask

  task automatic load_scenario(input string name);
    string base;
    int lines_cfg, lines_map, lines_beats, lines_expect;
    int bad;
    base = {"tests/cases/", name};
    lines_cfg = count_lines({base, "_cfg.hex"});
    lines_map = count_lines({base, "_map.hex"});
    lines_beats = count_lines({base, "_beats.hex"});
    lines_expect = count_lines({base, "_expect.hex"});
    if (lines_cfg != 3 || lines_map != SLOTS * ROW_BEATS || lines_beats < 1 || lines_beats > SCEN_FRAMES_MAX
        || lines_expect != BINS * lines_beats) begin
      fail($sformatf("scenario %s cannot be used (lines: cfg %0d, map %0d, beats %0d, expect %0d)",
                     name, lines_cfg, lines_map, lines_beats, lines_expect));
      scen_frames = 0;
      return;
    end
    $readmemh({base, "_cfg.hex"}, scen_cfg);
    $readmemh({base, "_map.hex"}, scen_map);
    $readmemh({base, "_beats.hex"}, scen_beats, 0, lines_beats - 1);
    $readmemh({base, "_expect.hex"}, scen_expect, 0, lines_expect - 1);
    scen_frames = lines_beats;

    // the scoreboard against the model, whole frames
    for (int i = 0; i < SLOTS * ROW_BEATS; i++)
      row_word[i / ROW_BEATS][i % ROW_BEATS] = scen_map[i];
    for (int i = 0; i < 4; i++)
      stat_edges[i] = 0;
    stat_p_wrap = 0;
    stat_d_wrap = 0;
    stat_p_sat = 0;
    stat_d_sat = 0;
    bad = 0;
    for (int f = 0; f < scen_frames; f++) begin
      compute_frame(scen_beats[f], scen_cfg[0][19:0], scen_cfg[1][19:0], scen_cfg[2][15:0], SLOTS, 0);
      for (int b = 0; b < BINS; b++) begin
        if (work_frame[b] != scen_expect[f * BINS + b]) begin
          bad++;
          if (bad <= 5)
            fail($sformatf("scenario %s frame %0d bin %0d: bench gives %h, model %h", name, f, b,
                           work_frame[b], scen_expect[f * BINS + b]));
        end
      end
    end
    $display("scenario %s: %0d frames, %0d bins differ from the model", name, scen_frames, bad);
  endtask

  // GENERATED TRAFFIC
  // The aircraft flies over the middle of the rows that the frame is expected to see.
  function automatic logic [127:0] gen_beat(input int rows_seen);
    longint height, px, py, pz, vx, vy, vz, inv_h, r0;
    height = longint'(rand_range(4000, 8000));
    px = sext(longint'(reg_x0[19:0]), 20) + 32 * longint'(reg_spacing[15:0]) + rand_range(-200, 200);
    py = sext(longint'(reg_y0[19:0]), 20) + longint'(rows_seen - 32) * longint'(reg_spacing[15:0])
         + rand_range(-200, 200);
    pz = height;
    vx = rand_range(-2048, 2047);
    vy = rand_range(-2048, 2047);
    vz = rand_range(-2048, 2047);
    inv_h = (64'sd1 << 24) / height;
    r0 = (height - 600) >> 4;
    return {r0[15:0], inv_h[15:0], vz[11:0], vy[11:0], vx[11:0], pz[19:0], py[19:0], px[19:0]};
  endfunction

  function automatic logic [63:0] gen_word();
    logic [15:0] elev_even, elev_odd, sigma_even, sigma_odd;
    elev_even = 16'(rand_range(-100, 100));
    elev_odd = 16'(rand_range(-100, 100));
    sigma_even = 16'(rand_range(16'h0800, 16'hFFFF));
    sigma_odd = 16'(rand_range(16'h0800, 16'hFFFF));
    return {sigma_odd, elev_odd, sigma_even, elev_even};
  endfunction

  // FRAME STREAM DRIVER
  typedef struct {
    logic [127:0] data;
    int gap;                               // idle cycles before valid
    longint at;                            // earliest edge of the handshake, or -1
  } frame_item_t;

  frame_item_t frame_q [$];
  int frame_wait = 0;
  bit frame_random = 0;
  bit frame_feed_on = 0;
  int frame_feed_lead = 0;                 // rows expected to commit before a fed frame starts

  task automatic push_frame(input logic [127:0] data, input int gap, input longint at = -1);
    frame_item_t item;
    item.data = data;
    item.gap = gap;
    item.at = at;
    frame_q.push_back(item);
  endtask

  // MAP STREAM DRIVER
  typedef struct {
    logic [63:0] data;
    bit last;
    int gap;                               // idle cycles before valid
    longint at;                            // earliest edge of the handshake, or -1
    bit first;                             // first beat of a row
  } map_item_t;

  map_item_t map_q [$];
  int map_wait = 0;
  int map_random = 0;                      // 1: random gaps between beats
  bit scroll_on = 0;
  int scroll_row_gap = 0;                  // idle cycles before each generated row
  longint row_offers [$];                  // edges at which a first beat was first offered
  longint map_stall_run = 0;
  longint map_stall_max = 0;
  longint map_stall_from = NEVER;

  task automatic push_beat(input logic [63:0] data, input bit last, input int gap, input longint at,
                           input bit first);
    map_item_t item;
    item.data = data;
    item.last = last;
    item.gap = gap;
    item.at = at;
    item.first = first;
    map_q.push_back(item);
  endtask

  function automatic int random_beat_gap();
    int roll;
    if (map_random == 0)
      return 0;
    roll = rand_range(0, 99);
    if (roll < 70)
      return 0;
    if (roll < 96)
      return rand_range(1, 4);
    return rand_range(20, 120);
  endfunction

  // A row of `beats` beats with tlast on beat `last_index` (none when negative).
  int row_length;                          // a module variable, so that no call site unrolls the loop

  task automatic push_row(input int beats, input int last_index, input int first_gap, input int pause_after_first);
    int gap;
    row_length = beats;
    for (int j = 0; j < row_length; j++) begin
      gap = random_beat_gap();
      if (j == 0)
        gap = first_gap;
      if (j == 1)
        gap = gap + pause_after_first;
      push_beat(gen_word(), j == last_index, gap, -1, j == 0);
    end
  endtask

  task automatic push_good_row(input int first_gap);
    push_row(ROW_BEATS, ROW_BEATS - 1, first_gap, 0);
  endtask

  task automatic push_scenario_map();
    for (int i = 0; i < SLOTS * ROW_BEATS; i++)
      push_beat(scen_map[i], (i % ROW_BEATS) == ROW_BEATS - 1, 0, -1, (i % ROW_BEATS) == 0);
  endtask

  // WAVEFORM SINK
  int wave_ready_pct = 100;
  longint wave_low_from = NEVER;           // m_wave_tready is low for samples in [from, to)
  longint wave_low_to = NEVER;

  // OUTPUT STATE
  int out_beat = 0;
  bit out_started = 0;
  bit beat_seen = 0;
  bit out_reported = 0;
  bit wave_prev_stall = 0;
  logic [63:0] wave_prev_data;
  bit wave_prev_last;

  // RESET TRACKING
  longint core_check_from = 4;             // samples in which the core must look reset
  longint core_check_to = NEVER;
  longint core_sweep_to = NEVER;           // s_frame_tready stays low up to this sample
  longint core_quiet_to = NEVER;           // stream rules are not checked up to this sample
  longint core_epoch_at = NEVER;
  longint axil_check_from = 7;
  longint axil_check_to = NEVER;
  longint axil_quiet_to = NEVER;
  longint axil_epoch_at = NEVER;

  function automatic void epoch_reset();
    if (out_started) begin
      frames_cut++;
      $display("output frame %0d cut by core reset after %0d beats", frames_done, out_beat);
    end
    out_started = 0;
    out_beat = 0;
    beat_seen = 0;
    out_reported = 0;
    frames_accepted = 0;
    frames_done = 0;
    rows_committed = 0;
    rows_opened = 0;
    row_beat = 0;
    row_dropping = 0;
    row_slot_open = 0;
    row_errors = 0;
    row_error_at = -NEVER;
    epoch_start_lo = NEVER;
    direct_frames = 0;
    train_frames = 0;
  endfunction

  // MAP ROW RULES
  function automatic void map_accept(input logic [63:0] data, input bit last);
    if (row_dropping) begin
      if (last)
        row_dropping = 0;
      return;
    end
    if (!row_slot_open) begin
      if (rows_committed >= ROWS_MAX) begin
        fail("more rows than the bench holds");
        return;
      end
      row_open_at[rows_committed] = cycle;
      row_slot_open = 1;
      rows_opened = rows_committed + 1;
    end
    row_buffer[row_beat] = data;
    if (last && row_beat == ROW_BEATS - 1) begin
      for (int j = 0; j < ROW_BEATS; j++)
        row_word[rows_committed][j] = row_buffer[j];
      row_commit_at[rows_committed] = cycle;
      rows_committed++;
      row_slot_open = 0;
      row_beat = 0;
    end else if (last) begin
      row_errors++;
      row_error_at = cycle;
      row_beat = 0;
    end else if (row_beat == ROW_BEATS - 1) begin
      row_errors++;
      row_error_at = cycle;
      row_dropping = 1;
      row_beat = 0;
    end else begin
      row_beat++;
    end
  endfunction

  function automatic void train_check(input int k);
    longint from;
    longint to;
    from = NEVER;
    to = -NEVER;
    for (int c = 0; c < cand_count; c++) begin
      if (cand_miss[c] == 0) begin
        if (cand_from[c] < from)
          from = cand_from[c];
        if (cand_to[c] > to)
          to = cand_to[c];
      end
    end
    if (from > to)
      return;
    if (k >= 2 && train_frames > 0 && !out_stalled[k - 1] && !out_stalled[k - 2]
        && out_first_valid[k] - out_first_valid[k - 1] == FRAME_CYCLES) begin
      train_from = (train_from + FRAME_CYCLES > from) ? train_from + FRAME_CYCLES : from;
      train_to = (train_to + FRAME_CYCLES < to) ? train_to + FRAME_CYCLES : to;
      train_frames++;
      if (train_from > train_to)
        fail($sformatf("output frame %0d: no start edge explains the last %0d frames, which ran back to back",
                       k, train_frames));
      else
        $display("output frame %0d: back to back for %0d frames, start in [%0d, %0d]", k, train_frames,
                 train_from, train_to);
    end else begin
      train_from = from;
      train_to = to;
      train_frames = 1;
    end
  endfunction

  // OUTPUT CHECK
  function automatic void output_first_valid();
    int k;
    k = frames_done;
    out_started = 1;
    out_reported = 0;
    if (k >= frames_accepted) begin
      fail($sformatf("output frame %0d appeared with %0d frame beats taken", k, frames_accepted));
      cand_count = 0;
      return;
    end
    out_first_valid[k] = cycle;
    out_stalled[k] = 0;
    build_candidates(k, cycle);
  endfunction

  function automatic void output_beat(input logic [63:0] data, input bit last);
    int k;
    int alive;
    int best;
    string detail;
    k = frames_done;
    alive = 0;
    for (int c = 0; c < cand_count; c++) begin
      if (cand_frame[c][out_beat] != data)
        cand_miss[c]++;
      if (cand_miss[c] == 0)
        alive++;
    end
    if (k < direct_frames && scen_expect[k * BINS + out_beat] != data)
      fail($sformatf("output frame %0d bin %0d: got %h, model expects %h", k, out_beat, data,
                     scen_expect[k * BINS + out_beat]));
    if (alive == 0 && !out_reported && cand_count > 0) begin
      detail = "";
      for (int c = 0; c < cand_count && c < 4; c++)
        detail = {detail, $sformatf("; %h from %s", cand_frame[c][out_beat], cand_text[c])};
      fail($sformatf("output frame %0d bin %0d: got %h (P %0d, Pd %0d), expected%s", k, out_beat, data,
                     data[31:0], $signed(data[63:32]), detail));
      out_reported = 1;
    end
    if (last != (out_beat == BINS - 1))
      fail($sformatf("output frame %0d bin %0d: tlast %0d", k, out_beat, last));
    out_beat++;
    if (out_beat < BINS)
      return;

    // frame complete
    out_last_at[k] = cycle;
    if (alive == 0 && cand_count > 0) begin
      best = 0;
      for (int c = 1; c < cand_count; c++)
        if (cand_miss[c] < cand_miss[best])
          best = c;
      fail($sformatf("output frame %0d: %0d of 512 bins differ from the closest candidate (%s)", k,
                     cand_miss[best], cand_text[best]));
    end
    for (int c = 0; c < cand_count; c++) begin
      if (cand_miss[c] == 0) begin
        $display("output frame %0d: start in [%0d, %0d], %0d candidates, matches %s", k, frame_lo[k],
                 frame_hi[k], cand_count, cand_text[c]);
        break;
      end
    end
    train_check(k);
    if (cand_count > 1)
      frames_ambiguous++;
    if (k < direct_frames)
      frames_direct++;
    frames_checked++;
    frames_done++;
    out_beat = 0;
    out_started = 0;
  endfunction

  // CORE EDGE
  // Every port of the clk domain is sampled here before the design's edge updates
  // and driven for the next edge, in a fixed order.
  bit take;
  bit next_ready;

  always @(posedge clk) begin
    if (cycle == core_epoch_at)
      epoch_reset();

    // no transfer while in reset
    if (cycle >= core_check_from && cycle <= core_check_to) begin
      if (s_frame_tready)
        fail("s_frame_tready high in core reset");
      if (s_map_tready)
        fail("s_map_tready high in core reset");
      if (m_wave_tvalid)
        fail("m_wave_tvalid high in core reset");
    end
    if (cycle >= core_check_from && cycle <= core_sweep_to && s_frame_tready)
      fail("s_frame_tready high before the accumulator clear sweep ended");

    // frame stream
    take = s_frame_tvalid && s_frame_tready;
    if (take) begin
      if (frames_accepted >= FRAMES_MAX) begin
        fail("more frame beats than the bench holds");
      end else begin
        frame_beat[frames_accepted] = s_frame_tdata;
        frame_accept_at[frames_accepted] = cycle;
        frames_accepted++;
      end
      void'(frame_q.pop_front());
      frame_wait = 0;
    end
    if (take || !s_frame_tvalid) begin
      if (frame_q.size() != 0 && frame_wait >= frame_q[0].gap && (frame_q[0].at < 0 || cycle + 1 >= frame_q[0].at)) begin
        s_frame_tvalid <= 1'b1;
        s_frame_tdata <= frame_q[0].data;
      end else begin
        s_frame_tvalid <= 1'b0;
        s_frame_tdata <= {rand32(), rand32(), rand32(), rand32()};
        frame_wait++;
      end
    end

    // map stream
    take = s_map_tvalid && s_map_tready;
    if (s_map_tvalid && !s_map_tready)
      map_stall_run++;
    else
      map_stall_run = 0;
    if (cycle > map_stall_from && map_stall_run > map_stall_max)
      map_stall_max = map_stall_run;
    if (take) begin
      map_accept(s_map_tdata, s_map_tlast);
      void'(map_q.pop_front());
      map_wait = 0;
    end
    if (take || !s_map_tvalid) begin
      if (map_q.size() != 0 && map_wait >= map_q[0].gap && (map_q[0].at < 0 || cycle + 1 >= map_q[0].at)) begin
        s_map_tvalid <= 1'b1;
        s_map_tdata <= map_q[0].data;
        s_map_tlast <= map_q[0].last;
        if (map_q[0].first)
          row_offers.push_back(cycle + 1);
      end else begin
        s_map_tvalid <= 1'b0;
        s_map_tdata <= {rand32(), rand32()};
        s_map_tlast <= rand32() % 2;
        map_wait++;
      end
    end

    // waveform stream, judged once the first reset has acted
    if (cycle < 4) begin
      m_wave_tready <= 1'b0;
    end else begin
      if (wave_prev_stall && cycle > core_quiet_to) begin
        if (!m_wave_tvalid)
          fail("m_wave_tvalid fell before the beat was taken");
        else if (m_wave_tdata != wave_prev_data || m_wave_tlast != wave_prev_last)
          fail("waveform beat changed before it was taken");
      end
      wave_prev_stall = m_wave_tvalid && !m_wave_tready;
      wave_prev_data = m_wave_tdata;
      wave_prev_last = m_wave_tlast;
      if (m_wave_tvalid && !beat_seen) begin
        beat_seen = 1;
        if (out_beat == 0)
          output_first_valid();
      end
      if (m_wave_tvalid && !m_wave_tready && out_started && frames_done < FRAMES_MAX)
        out_stalled[frames_done] = 1;
      if (m_wave_tvalid && m_wave_tready) begin
        output_beat(m_wave_tdata, m_wave_tlast);
        beat_seen = 0;
      end
      next_ready = 1'b1;
      if (wave_ready_pct < 100)
        next_ready = (rand32() % 100) < wave_ready_pct;
      if (cycle + 1 >= wave_low_from && cycle + 1 < wave_low_to)
        next_ready = 1'b0;
      m_wave_tready <= next_ready;
    end
  end

  // FEEDERS
  int frames_fed = 0;
  int frame_feed_limit = 0;

  task automatic push_generated_row();
    push_row(ROW_BEATS, ROW_BEATS - 1, scroll_row_gap, 0);
  endtask

  always @(negedge clk) begin
    if (scroll_on && map_q.size() < 2 * ROW_BEATS)
      push_generated_row();
    if (frame_feed_on && frame_q.size() == 0 && frames_fed < frame_feed_limit) begin
      push_frame(gen_beat(rows_committed + frame_feed_lead), frame_random ? random_frame_gap() : 0);
      frames_fed++;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors >= 20)
      finish_run();
  end

  function automatic int random_frame_gap();
    int roll;
    roll = rand_range(0, 99);
    if (roll < 50)
      return 0;
    if (roll < 85)
      return rand_range(1, 300);
    return rand_range(600, 2000);
  endfunction

  // AXI4-LITE MONITOR
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit axil_prev_b_stall = 0;
  bit axil_prev_r_stall = 0;
  logic [1:0] axil_prev_bresp;
  logic [31:0] axil_prev_rdata;
  logic [1:0] axil_prev_rresp;

  always @(posedge axil_clk) begin
    if (cycle == axil_epoch_at) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end
    if (cycle >= axil_check_from && cycle <= axil_check_to) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("AXI4-Lite ready high in AXI4-Lite reset");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite response valid in AXI4-Lite reset");
    end
    if (cycle > axil_quiet_to) begin
      if (axil_prev_b_stall && (!s_axil_bvalid || s_axil_bresp != axil_prev_bresp))
        fail("write response changed before bready");
      if (axil_prev_r_stall && (!s_axil_rvalid || s_axil_rdata != axil_prev_rdata || s_axil_rresp != axil_prev_rresp))
        fail("read response changed before rready");
      if (s_axil_bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid && r_count >= ar_count)
        fail("rvalid with no read outstanding");
    end
    axil_prev_b_stall = s_axil_bvalid && !s_axil_bready;
    axil_prev_r_stall = s_axil_rvalid && !s_axil_rready;
    axil_prev_bresp = s_axil_bresp;
    axil_prev_rdata = s_axil_rdata;
    axil_prev_rresp = s_axil_rresp;
    if (s_axil_awvalid && s_axil_awready)
      aw_count++;
    if (s_axil_wvalid && s_axil_wready)
      w_count++;
    if (s_axil_bvalid && s_axil_bready)
      b_count++;
    if (s_axil_arvalid && s_axil_arready)
      ar_count++;
    if (s_axil_rvalid && s_axil_rready)
      r_count++;
  end

  // AXI4-LITE MASTER
  bit axil_random = 0;
  bit axil_abort = 0;                      // set with an AXI4-Lite reset to drop the transfer
  longint axil_write_edge;                 // edge on which both AW and W were held
  event axil_write_taken;

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strb);
    logic [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strb[i])
        value[8 * i +: 8] = data[8 * i +: 8];
    return value;
  endfunction

  function automatic void register_written(input logic [11:0] addr, input logic [31:0] data,
                                           input logic [3:0] strb, input longint at_edge);
    case ({addr[11:2], 2'b00})
      ADDR_TILE_X0: begin
        reg_x0 = merge_strobes(reg_x0, data, strb) & 32'h000F_FFFF;
        add_cfg_event(at_edge, at_edge);
      end
      ADDR_TILE_Y0: begin
        reg_y0 = merge_strobes(reg_y0, data, strb) & 32'h000F_FFFF;
        add_cfg_event(at_edge, at_edge);
      end
      ADDR_SPACING: begin
        reg_spacing = merge_strobes(reg_spacing, data, strb) & 32'h0000_FFFF;
        add_cfg_event(at_edge, at_edge);
      end
      default: ;
    endcase
  endfunction

  function automatic bit axil_ready_roll();
    return axil_random ? (rand32() % 3 != 0) : 1'b1;
  endfunction

  // One process drives the write channels and one the read channels, so that a
  // read and a write can overlap. The tasks below only hand them a request.
  // They drive at the falling clk edge because Verilator commits a timed
  // process's nonblocking assignments ahead of the design's edge.
  bit write_pending = 0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  bit read_pending = 0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int read_hold = 0;                       // axil_clk edges of rready low after AR is taken
  longint read_ar_edge;
  longint read_r_edge;                     // edge on which the read data was taken
  event axil_read_taken;

  initial begin : write_master
    int aw_delay, w_delay, n;
    bit aw_done, w_done;
    longint first_b;
    forever begin
      wait (write_pending);
      @(negedge clk);
      aw_delay = axil_random ? rand_range(0, 3) : 0;
      w_delay = axil_random ? rand_range(0, 3) : 0;
      aw_done = 0;
      w_done = 0;
      n = 0;
      while (!(aw_done && w_done)) begin
        s_axil_awvalid = !aw_done && n >= aw_delay;
        s_axil_wvalid = !w_done && n >= w_delay;
        s_axil_awaddr = s_axil_awvalid ? write_addr : 12'(rand32());
        s_axil_wdata = s_axil_wvalid ? write_data : rand32();
        s_axil_wstrb = s_axil_wvalid ? write_strb : 4'(rand32());
        s_axil_bready = axil_ready_roll();
        @(posedge axil_clk);
        n++;
        if (axil_abort)
          break;
        if (s_axil_bvalid)
          fail("bvalid before the write was taken");
        if (s_axil_awvalid && s_axil_awready)
          aw_done = 1;
        if (s_axil_wvalid && s_axil_wready)
          w_done = 1;
        if (n > 200) begin
          fail($sformatf("AXI4-Lite write to %h not taken", write_addr));
          break;
        end
        @(negedge clk);
      end
      if (aw_done && w_done && !axil_abort) begin
        axil_write_edge = cycle;
        ->axil_write_taken;
        first_b = -1;
        n = 0;
        forever begin
          @(negedge clk);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_awaddr = 12'(rand32());
          s_axil_wdata = rand32();
          s_axil_bready = axil_ready_roll();
          @(posedge axil_clk);
          if (axil_abort)
            break;
          if (s_axil_bvalid && first_b < 0)
            first_b = cycle;
          if (s_axil_bvalid && s_axil_bready)
            break;
          n++;
          if (n > 200) begin
            fail($sformatf("AXI4-Lite write to %h got no response", write_addr));
            break;
          end
        end
        if (!axil_abort) begin
          if (s_axil_bresp != 2'b00)
            fail($sformatf("write to %h: bresp %0d", write_addr, s_axil_bresp));
          if (first_b != axil_write_edge + 4)
            fail($sformatf("write to %h: bvalid rose %0d core cycles after the write was taken", write_addr,
                           first_b - 2 - axil_write_edge));
          register_written(write_addr, write_data, write_strb, axil_write_edge + 2);
        end
      end
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_pending = 0;
    end
  end

  initial begin : read_master
    int ar_delay, n;
    longint ar_edge, first_r;
    forever begin
      wait (read_pending);
      @(negedge clk);
      ar_delay = axil_random ? rand_range(0, 3) : 0;
      n = 0;
      read_data = '0;
      forever begin
        s_axil_arvalid = (n >= ar_delay);
        s_axil_araddr = s_axil_arvalid ? read_addr : 12'(rand32());
        s_axil_rready = axil_ready_roll();
        @(posedge axil_clk);
        n++;
        if (axil_abort)
          break;
        if (s_axil_rvalid)
          fail("rvalid before the read was taken");
        if (s_axil_arvalid && s_axil_arready)
          break;
        if (n > 200) begin
          fail($sformatf("AXI4-Lite read of %h not taken", read_addr));
          break;
        end
        @(negedge clk);
      end
      ar_edge = cycle;
      read_ar_edge = cycle;
      ->axil_read_taken;
      first_r = -1;
      n = 0;
      while (!axil_abort) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'(rand32());
        s_axil_rready = (read_hold > 0) ? (n >= read_hold) : axil_ready_roll();
        @(posedge axil_clk);
        if (axil_abort)
          break;
        if (s_axil_rvalid && first_r < 0)
          first_r = cycle;
        if (s_axil_rvalid && s_axil_rready) begin
          read_data = s_axil_rdata;
          read_r_edge = cycle;
          if (s_axil_rresp != 2'b00)
            fail($sformatf("read of %h: rresp %0d", read_addr, s_axil_rresp));
          if (first_r != ar_edge + 4)
            fail($sformatf("read of %h: rvalid rose %0d core cycles after the read was taken", read_addr,
                           first_r - 2 - ar_edge));
          break;
        end
        n++;
        if (n > 200 + read_hold) begin
          fail($sformatf("AXI4-Lite read of %h got no response", read_addr));
          break;
        end
      end
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_pending = 0;
    end
  end

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_pending = 1;
    wait (!write_pending);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    read_addr = addr;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axil_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
  endtask

  logic [31:0] user_x0, user_y0, user_spacing;

  task automatic configure(input logic [31:0] x0, input logic [31:0] y0, input logic [31:0] spacing);
    user_x0 = x0;
    user_y0 = y0;
    user_spacing = spacing;
    axil_write(ADDR_TILE_X0, x0, 4'hF);
    axil_write(ADDR_TILE_Y0, y0, 4'hF);
    axil_write(ADDR_SPACING, spacing, 4'hF);
  endtask

  task automatic restore_registers();
    configure(user_x0, user_y0, user_spacing);
  endtask

  // RESETS
  // Both resets change at a falling clk edge, half a cycle from any rising edge.
  // The second synchronizer stage still holds the reset after the first edge
  // past the release, so the reset values must show up to the second sample.
  function automatic void core_fall();
    core_check_from = cycle + 4;
    core_check_to = NEVER;
    core_sweep_to = NEVER;
    core_quiet_to = NEVER;
    core_epoch_at = cycle + 4;
  endfunction

  function automatic void core_rise();
    core_check_to = cycle + 2;
    core_sweep_to = cycle + SWEEP_CYCLES;
    core_quiet_to = cycle + 4;
    epoch_start_lo = cycle + 1 + SWEEP_CYCLES;
  endfunction

  function automatic longint next_axil_edge(input longint after);
    return after[0] ? after + 2 : after + 1;
  endfunction

  function automatic void axil_fall();
    longint first;
    first = next_axil_edge(cycle);
    axil_check_from = first + 6;
    axil_check_to = NEVER;
    axil_quiet_to = NEVER;
    axil_epoch_at = first + 6;
    reg_x0 = 0;
    reg_y0 = 0;
    reg_spacing = 0;
    add_cfg_event(first, first + 4);
  endfunction

  function automatic void axil_rise();
    axil_check_to = next_axil_edge(cycle) + 2;
    axil_quiet_to = next_axil_edge(cycle) + 6;
  endfunction

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_rise();
  endtask

  task automatic axil_reset(input int length);
    @(negedge clk);
    axil_rst_n = 1'b0;
    axil_fall();
    repeat (2 * length) @(negedge clk);
    axil_rst_n = 1'b1;
    axil_rise();
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axil_edge_at(input longint target);
    while (cycle < target)
      @(posedge axil_clk);
  endtask

  task automatic wait_map_idle();
    longint limit;
    limit = cycle + 20000;
    while (map_q.size() != 0 || s_map_tvalid) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("map stream did not drain");
        return;
      end
    end
    wait_cycles(MAP_SLACK + 4);
  endtask

  task automatic wait_frames_done(input int count);
    longint limit;
    int seen;
    seen = frames_done;
    limit = cycle + 3 * FRAME_CYCLES + 4000;
    while (frames_done < count) begin
      @(negedge clk);
      if (frames_done != seen) begin
        seen = frames_done;
        limit = cycle + 3 * FRAME_CYCLES + 4000;
      end
      if (cycle > limit) begin
        fail($sformatf("%0d output frames done of %0d", frames_done, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_first_valid(input int k);
    longint limit;
    limit = cycle + 4 * FRAME_CYCLES + 2000;
    while (!(frames_done > k || (frames_done == k && out_started))) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("output frame %0d did not begin", k));
        finish_run();
      end
    end
  endtask

  task automatic wait_all_frames();
    longint limit;
    int seen;
    seen = frames_done;
    limit = cycle + 3 * FRAME_CYCLES + 4000;
    while (frames_done < frames_accepted || frame_q.size() != 0 || s_frame_tvalid) begin
      @(negedge clk);
      if (frames_done != seen) begin
        seen = frames_done;
        limit = cycle + 3 * FRAME_CYCLES + 4000;
      end
      if (cycle > limit) begin
        fail($sformatf("%0d of %0d frames came out", frames_done, frames_accepted));
        finish_run();
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_check_from = 4;
    axil_check_from = next_axil_edge(0) + 6;
    core_epoch_at = NEVER;
    axil_epoch_at = NEVER;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    wait_cycles(10);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_rise();
    axil_rise();
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    longint limit;
    limit = cycle + 4 * SWEEP_CYCLES;
    do begin
      axil_read(ADDR_STATUS, status);
      if (cycle > limit) begin
        fail("INIT_DONE did not rise");
        return;
      end
    end while (!status[STATUS_INIT_DONE]);
  endtask

  task automatic read_status(output logic [31:0] status);
    axil_read(ADDR_STATUS, status);
  endtask

  task automatic clear_status(input int bit_index);
    axil_write(ADDR_STATUS, 32'd1 << bit_index, 4'hF);
  endtask

  task automatic check_map_status(input string what);
    logic [31:0] expected;
    expected = {rows_committed[15:0], 7'd0, row_slot_open, 2'd0, 6'(rows_committed % SLOTS)};
    check_read(ADDR_MAP_STATUS, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic finish_run();
    $display("frames checked %0d, %0d against the model's frames, %0d with more than one candidate, %0d cut by reset",
             frames_checked, frames_direct, frames_ambiguous, frames_cut);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic load_tile_idle();
    push_scenario_map();
    wait_map_idle();
    if (rows_committed != SLOTS)
      fail($sformatf("%0d rows committed of the scenario tile", rows_committed));
  endtask

  task automatic start_scenario(input string name);
    load_scenario(name);
    power_up();
    wait_init_done();
    configure(scen_cfg[0], scen_cfg[1], scen_cfg[2]);
    load_tile_idle();
  endtask

  // TESTS

  task automatic test_workload();
    longint interval, worst;
    start_scenario("static");
    direct_frames = (scen_frames < 2) ? scen_frames : 2;
    for (int f = 0; f < 2; f++)
      push_frame(scen_beats[f % scen_frames], 0);
    frame_feed_lead = 93;
    frame_feed_limit = 4;
    frame_feed_on = 1;

    // scrolling begins once frame 1 has surely latched the whole tile
    wait_first_valid(0);
    scroll_on = 1;
    map_stall_from = cycle + FRAME_CYCLES;
    wait_frames_done(6);
    scroll_on = 0;

    worst = 0;
    for (int k = 1; k < 6; k++) begin
      interval = out_last_at[k] - out_last_at[k - 1];
      if (interval != FRAME_CYCLES)
        fail($sformatf("frames %0d to %0d took %0d cycles at full rate", k - 1, k, interval));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE frame_cycles %0d", worst);
    $display("rows committed %0d, longest map stall %0d cycles", rows_committed, map_stall_max);
    wait_all_frames();
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    logic [31:0] last_count;
    int op;
    int reads;
    logic [11:0] addr;
    power_up();
    map_random = 1;
    frame_random = 1;
    wave_ready_pct = 55;
    axil_random = 1;
    wait_init_done();
    configure(32'h000F_F000, 32'h000F_F000, 32'd128);
    for (int r = 0; r < SLOTS; r++)
      push_good_row(0);
    scroll_on = 1;
    frame_feed_lead = 40;
    frame_feed_limit = 5;
    frame_feed_on = 1;

    // AXI4-Lite traffic that leaves the configuration as it is
    last_count = 0;
    reads = 0;
    while (frames_done < 5) begin
      op = rand_range(0, 9);
      case (op)
        0: check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        1: check_read(ADDR_PARAMS, 32'd2, 32'hFFFF_FFFF, "PARAMS");
        2: check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0");
        3: check_read(ADDR_SPACING, reg_spacing, 32'hFFFF_FFFF, "POST_SPACING");
        4: begin
          axil_read(ADDR_STATUS, data);
          if (data[STATUS_ROW_ERROR] || data[1] || !data[STATUS_INIT_DONE] || (data & 32'hFFFF_FCFA) != 0)
            fail($sformatf("STATUS reads %h", data));
        end
        5: begin
          axil_read(ADDR_FRAME_COUNT, data);
          if (data < last_count || data > frames_accepted)
            fail($sformatf("FRAME_COUNT reads %0d after %0d with %0d frame beats taken", data, last_count,
                           frames_accepted));
          last_count = data;
        end
        6: axil_write(ADDR_TILE_Y0, reg_y0, 4'hF);
        7: axil_write(ADDR_TILE_X0, rand32(), 4'h0);
        8: begin
          addr = 12'h040 + 12'(4 * rand_range(0, 900));
          axil_write(addr, rand32(), 4'hF);
          check_read(addr, 32'd0, 32'hFFFF_FFFF, "unmapped address");
        end
        default: axil_write(ADDR_ID, rand32(), 4'hF);
      endcase
      reads++;
      if (cycle > watchdog_cycles - 100)
        break;
    end
    scroll_on = 0;
    frame_feed_on = 0;
    wait_all_frames();
    check_read(ADDR_TILE_Y0, reg_y0, 32'hFFFF_FFFF, "TILE_Y0 after the stalls");
    $display("AXI4-Lite transfers %0d, writes answered %0d, reads answered %0d", reads, b_count, r_count);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    start_scenario("static");
    direct_frames = 1;
    push_frame(scen_beats[0], 0);
    frame_feed_lead = 62;
    frame_feed_limit = 7;
    frame_feed_on = 1;
    wait_first_valid(0);
    scroll_on = 1;

    // reset in mid output frame, mid row and mid frame
    wait_first_valid(1);
    while (out_beat < 300)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall();

    // the AXI4-Lite side works on
    check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0 in core reset");
    wait_cycles(4);
    check_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS in core reset");
    check_read(ADDR_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT in core reset");
    check_read(ADDR_MAP_STATUS, 32'd0, 32'hFFFF_FFFF, "MAP_STATUS in core reset");
    clear_status(STATUS_ROW_ERROR);
    axil_write(ADDR_TILE_X0, reg_x0 + 32'h40, 4'hF);
    while (cycle < core_check_from + 40)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_rise();

    // first access after the reset
    @(posedge axil_clk);
    check_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFE, "STATUS just after core reset");
    check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0 after core reset");

    wait_frames_done(3);
    scroll_on = 0;
    frame_feed_on = 0;
    wait_all_frames();
    wait_map_idle();
    check_map_status("MAP_STATUS after core reset");
    check_read(ADDR_FRAME_COUNT, frames_accepted, 32'hFFFF_FFFF, "FRAME_COUNT after core reset");
    read_status(data);
    if (data[STATUS_ROW_ERROR] != (row_errors != 0))
      fail($sformatf("ROW_ERROR reads %0d after %0d row errors since core reset", data[STATUS_ROW_ERROR],
                     row_errors));
    if (frames_cut != 1)
      fail($sformatf("%0d output frames cut by the core reset, expected 1", frames_cut));
  endtask

  task automatic test_reset_axil();
    longint interval;
    logic [31:0] data;
    int ar_wait;
    bit aw_done, w_done;
    start_scenario("static");
    for (int f = 0; f < 3; f++)
      push_frame(scen_beats[f % scen_frames], 0);
    wait_first_valid(0);
    scroll_on = 1;
    wait_first_valid(1);
    scroll_on = 0;
    wait_map_idle();

    // a write in flight, its response held back, meets the reset
    wait_cycles(100);
    s_axil_awaddr = ADDR_TILE_Y0;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0001_2345;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    aw_done = 0;
    w_done = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1;
      @(negedge clk);
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
    end
    register_written(ADDR_TILE_Y0, 32'h0001_2345, 4'hF, cycle + 1);
    @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b0;
    axil_fall();

    // a read waits through the reset and is taken when it ends
    while (cycle < axil_check_from)
      @(negedge clk);
    s_axil_araddr = ADDR_TILE_Y0;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    repeat (24) @(negedge clk);
    axil_rst_n = 1'b1;
    axil_rise();
    ar_wait = 0;
    do begin
      @(posedge axil_clk);
      ar_wait++;
    end while (!(s_axil_arvalid && s_axil_arready) && ar_wait < 20);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (ar_wait > 4)
      fail($sformatf("read held through the AXI4-Lite reset taken %0d edges after it ended", ar_wait));
    ar_wait = 0;
    do begin
      @(posedge axil_clk);
      ar_wait++;
    end while (!s_axil_rvalid && ar_wait < 40);
    if (!s_axil_rvalid || s_axil_rdata != 32'd0)
      fail($sformatf("TILE_Y0 reads %h (valid %0d) after AXI4-Lite reset", s_axil_rdata, s_axil_rvalid));
    @(negedge clk);
    s_axil_rready = 1'b0;
    check_read(ADDR_TILE_X0, 32'd0, 32'hFFFF_FFFF, "TILE_X0 after AXI4-Lite reset");
    check_read(ADDR_SPACING, 32'd0, 32'hFFFF_FFFF, "POST_SPACING after AXI4-Lite reset");
    configure(scen_cfg[0], scen_cfg[1], scen_cfg[2]);

    // frames and scrolling go on with the configuration written again
    frame_feed_lead = 62;
    frame_feed_limit = 2;
    frame_feed_on = 1;
    scroll_on = 1;
    wait_frames_done(5);
    scroll_on = 0;
    interval = out_last_at[2] - out_last_at[1];
    if (interval != FRAME_CYCLES)
      fail($sformatf("frames 1 to 2 took %0d cycles across the AXI4-Lite reset", interval));
    wait_all_frames();
    check_read(ADDR_TILE_X0, scen_cfg[0], 32'hFFFF_FFFF, "TILE_X0 written again");
    read_status(data);
    if (!data[STATUS_INIT_DONE])
      fail("INIT_DONE low after an AXI4-Lite reset");
  endtask

  task automatic set_row_error();
    push_row(1, 0, 0, 0);
    wait_map_idle();
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    int order [6];
    int swap, tmp;
    int offset;
    longint target;
    power_up();
    wait_init_done();

    // A zero spacing keeps every row on one grid when an AXI4-Lite reset clears it.
    configure(32'h0000_0400, 32'h000F_FC00, 32'd0);
    for (int i = 0; i < 6; i++)
      order[i] = i;
    for (int i = 5; i > 0; i--) begin
      swap = rand_range(0, i);
      tmp = order[i];
      order[i] = order[swap];
      order[swap] = tmp;
    end
    map_random = 1;
    wave_ready_pct = 80;
    scroll_on = 1;
    frame_feed_limit = 1000;
    frame_feed_on = 1;
    wait_cycles(rand_range(600, 2600));

    for (int e = 0; e < 6; e++) begin
      $display("reset episode %0d at cycle %0d", order[e], cycle);
      case (order[e])
        0: core_reset(4);
        1: begin
          axil_reset(4);
          restore_registers();
        end
        2: begin
          offset = rand_range(-10, 10);
          fork
            begin
              if (offset < 0)
                wait_cycles(-offset);
              core_reset(4);
            end
            begin
              if (offset > 0)
                wait_cycles(offset);
              axil_reset(4);
            end
          join
          restore_registers();
        end
        3, 4: begin
          // a status clear strobe meets a reset in each of its cycles
          scroll_on = 0;
          wait_map_idle();
          for (int o = 0; o < 6; o++) begin
            set_row_error();
            read_status(data);
            if (!data[STATUS_ROW_ERROR])
              fail("ROW_ERROR not set by a one-beat row");
            fork
              clear_status(STATUS_ROW_ERROR);
              begin
                @(axil_write_taken);
                repeat (o) @(negedge clk);
                if (order[e] == 3) begin
                  core_reset(4);
                end else begin
                  axil_abort = 1;
                  axil_reset(4);
                  axil_abort = 0;
                end
              end
            join
            wait_cycles(8);
            if (order[e] == 4)
              restore_registers();
            read_status(data);
            if (order[e] == 3 && data[STATUS_ROW_ERROR])
              fail("ROW_ERROR set after a core reset");
            if (data[STATUS_ROW_ERROR])
              clear_status(STATUS_ROW_ERROR);
            set_row_error();
            read_status(data);
            if (!data[STATUS_ROW_ERROR])
              fail($sformatf("ROW_ERROR not set after a reset %0d cycles into a clear", o));
            clear_status(STATUS_ROW_ERROR);
            read_status(data);
            if (data[STATUS_ROW_ERROR])
              fail($sformatf("ROW_ERROR not cleared after a reset %0d cycles into a clear", o));
          end
          scroll_on = 1;
        end
        default: begin
          // a configuration write lands at a frame start from idle, and a reset follows
          frame_feed_on = 0;
          scroll_on = 0;
          wait_all_frames();
          wait_map_idle();
          for (int o = 0; o < 5; o++) begin
            wait_init_done();
            target = next_axil_edge(cycle + 20);
            push_frame(gen_beat(rows_committed), 0, target);
            wait_axil_edge_at(target - 2);
            fork
              axil_write(ADDR_TILE_X0, reg_x0 + 32'h100, 4'hF);
              begin
                @(axil_write_taken);
                repeat (o) @(negedge clk);
                if (o == 4) begin
                  axil_reset(4);
                end else begin
                  core_reset(4);
                end
              end
            join
            if (o == 4) begin
              restore_registers();
              wait_all_frames();
            end else begin
              check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0 after a core reset at its write");
            end
          end
          frame_feed_on = 1;
          scroll_on = 1;
        end
      endcase
      wait_cycles(rand_range(100, 900));
    end

    // the block runs on after every episode
    wait_init_done();
    frame_feed_limit = frames_fed + 2;
    wait_cycles(3 * FRAME_CYCLES);
    frame_feed_on = 0;
    scroll_on = 0;
    wait_all_frames();
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the resets");
    check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0 after the resets");
  endtask

  task automatic expect_rows(input int committed, input bit open, input int errors_before, input string what);
    logic [31:0] data;
    wait_map_idle();
    if (rows_committed != committed || row_slot_open != open)
      fail($sformatf("%s: bench rules give %0d rows and open %0d", what, rows_committed, row_slot_open));
    check_map_status(what);
    read_status(data);
    if (data[STATUS_ROW_ERROR] != (row_errors != errors_before))
      fail($sformatf("%s: ROW_ERROR reads %0d", what, data[STATUS_ROW_ERROR]));
    if (data[STATUS_ROW_ERROR]) begin
      clear_status(STATUS_ROW_ERROR);
      read_status(data);
      if (data[STATUS_ROW_ERROR])
        fail($sformatf("%s: ROW_ERROR not cleared", what));
    end
  endtask

  task automatic test_rows();
    int errors_before;
    int phase_seen [32];
    int phases;
    longint offer;
    longint first_offer;
    int k;
    power_up();
    configure(32'h000F_F000, 32'h000F_F000, 32'd128);

    // rows of the wrong length, no frame running
    errors_before = row_errors;
    push_good_row(0);
    expect_rows(1, 0, errors_before, "good row");
    errors_before = row_errors;
    push_row(1, 0, 0, 0);
    expect_rows(1, 1, errors_before, "tlast on beat 0");
    errors_before = row_errors;
    push_row(31, 30, 0, 0);
    expect_rows(1, 1, errors_before, "31-beat row");
    errors_before = row_errors;
    push_good_row(0);
    expect_rows(2, 0, errors_before, "good row after early tlast");
    errors_before = row_errors;
    push_row(33, 32, 0, 0);
    expect_rows(2, 1, errors_before, "33-beat row");
    errors_before = row_errors;
    push_good_row(0);
    expect_rows(3, 0, errors_before, "good row after missing tlast");
    errors_before = row_errors;
    push_row(45, 44, 0, 0);
    expect_rows(3, 1, errors_before, "45-beat row");
    errors_before = row_errors;
    push_row(32, -1, 0, 0);
    push_good_row(0);
    push_good_row(0);
    expect_rows(4, 0, errors_before, "row without tlast, the next row dropped");

    // a core reset in mid row, the rest of the row after it
    push_row(20, -1, 0, 0);
    wait_map_idle();
    core_reset(6);
    errors_before = row_errors;
    push_row(12, 11, 0, 0);
    expect_rows(0, 1, errors_before, "rest of a row after core reset");
    errors_before = row_errors;
    push_good_row(0);
    expect_rows(1, 0, errors_before, "good row after core reset");

    // row loads at every phase against the sequencer, with frames back to back
    wait_init_done();
    frame_feed_lead = 16;
    frame_feed_limit = 5;
    frame_feed_on = 1;
    while (frames_accepted == 0)
      @(negedge clk);

    // Rows start 65 cycles apart from the first frame beat, so the start moves one
    // cycle further into the 32-cycle slot period with every row.
    first_offer = frame_accept_at[0] + 40;
    for (int r = 0; r < 150; r++) begin
      if (r % 9 == 4)
        push_row(31, 30, 0, 0);
      else if (r % 11 == 6)
        push_row(33, 32, 0, 0);
      else if (r % 13 == 8)
        push_row(ROW_BEATS, ROW_BEATS - 1, 0, 150);
      else
        push_good_row(0);
      map_q[map_q.size() - row_length].at = first_offer + 65 * r;
    end
    wait_frames_done(5);
    frame_feed_on = 0;
    wait_all_frames();
    map_q.delete();
    wait_map_idle();
    check_map_status("MAP_STATUS after the phase sweep");

    for (int i = 0; i < 32; i++)
      phase_seen[i] = 0;
    foreach (row_offers[i]) begin
      offer = row_offers[i];
      for (k = 0; k < frames_done; k++)
        if (offer >= frame_lo[k] && offer < frame_lo[k] + FRAME_CYCLES)
          phase_seen[int'((offer - frame_lo[k]) % 32)]++;
    end
    phases = 0;
    for (int i = 0; i < 32; i++)
      if (phase_seen[i] != 0)
        phases++;
    $display("row loads began in %0d of 32 phases of the slot period", phases);
    if (phases != 32)
      fail($sformatf("row loads covered %0d of 32 phases", phases));

    rows_into_running_frame();
  endtask

  // ROWS INTO A RUNNING FRAME
  // With the stream idle, rows are offered once the frame has read their fill
  // slots, and each must go in at one beat a cycle. The frame latches fill
  // slot 63, so a slot index with any bit wrong names a slot that the frame
  // reads only in its second half.
  localparam int MID_ROWS = 3;

  task automatic rows_into_running_frame();
    int k;
    int first_row;
    int first_offer;
    int needed;
    int n;
    longint offer;
    longint earliest;

    // a clean row state and a full tile with fill slot 63
    if (row_slot_open || row_dropping)
      push_row(1, 0, 0, 0);
    wait_map_idle();
    needed = (2 * SLOTS - 1 - rows_committed % SLOTS) % SLOTS;
    if (rows_committed + needed < SLOTS)
      needed += SLOTS;
    for (int r = 0; r < needed; r++)
      push_good_row(0);
    wait_map_idle();
    if (rows_committed % SLOTS != SLOTS - 1 || row_slot_open)
      fail($sformatf("fill slot %0d before the frame, open %0d", rows_committed % SLOTS, row_slot_open));

    k = frames_accepted;
    push_frame(gen_beat(rows_committed), 0);
    while (frames_accepted == k)
      @(negedge clk);
    first_row = rows_committed;
    first_offer = row_offers.size();
    for (int r = 0; r < MID_ROWS; r++) begin
      push_good_row(0);
      map_q[map_q.size() - ROW_BEATS].at = frame_accept_at[k] + 200 + 150 * r;
    end
    wait_map_idle();

    // the next frame shows the rows, and both give the first frame's start window
    push_frame(gen_beat(rows_committed), 0);
    wait_all_frames();
    for (int r = 0; r < MID_ROWS; r++) begin
      n = first_row + r;
      offer = row_offers[first_offer + r];
      earliest = frame_hi[k] + ROW_BEATS * (r + 1) + 8;
      if (offer < earliest)
        fail($sformatf("row %0d offered at %0d, before its slot was surely read at %0d", n, offer, earliest));
      if (n >= rows_committed || row_open_at[n] != offer || row_commit_at[n] != offer + ROW_BEATS - 1)
        fail($sformatf("row %0d into slot %0d offered at %0d with the stream idle: taken from %0d to %0d", n,
                       n % SLOTS, offer, row_open_at[n], row_commit_at[n]));
    end
    $display("%0d rows offered with the stream idle during frame %0d, from cycle %0d of its latest start", MID_ROWS,
             k, row_offers[first_offer] - frame_hi[k]);
  endtask

  // LANE EXTREMES
  // Frames built from the model's lane vectors put every post at the vector's
  // x and y (zero spacing), so that the elevation alone sets the range. Every
  // few rows aim their posts into one frame's window, the rest take random
  // elevations over the whole 16-bit range.
  int lane_picks [$];

  function automatic void pick_lane_vectors(input int count);
    logic [319:0] vector;
    bit taken [6];
    lane_picks.delete();
    for (int i = 0; i < 6; i++)
      taken[i] = 0;
    for (int i = 0; i < count; i++) begin
      vector = lane_vectors[i];
      if (!taken[0] && vector[303:288] == 16'hFFFF && vector[73]) begin
        lane_picks.push_back(i);
        taken[0] = 1;
      end else if (!taken[1] && vector[319:304] >= 16'hFF00 && vector[73]) begin
        lane_picks.push_back(i);
        taken[1] = 1;
      end else if (!taken[2] && vector[263:252] == 12'h7FF && vector[275:264] == 12'h7FF
                   && vector[287:276] == 12'h7FF && vector[73]) begin
        lane_picks.push_back(i);
        taken[2] = 1;
      end else if (!taken[3] && vector[303:288] == 16'd1) begin
        lane_picks.push_back(i);
        taken[3] = 1;
      end
    end
    lane_picks.push_back(count / 2);
    lane_picks.push_back(count - 1);
  endfunction

  function automatic logic [15:0] aimed_elevation(input logic [319:0] vector);
    longint px, py, pz, r0, lateral, target, dz, elev;
    px = sext(longint'(vector[211:192]), 20);
    py = sext(longint'(vector[231:212]), 20);
    pz = sext(longint'(vector[251:232]), 20);
    r0 = longint'(vector[319:304]);
    lateral = (sext(longint'(vector[191:172]), 20) - px) ** 2 + (sext(longint'(vector[171:152]), 20) - py) ** 2;
    target = 16 * (r0 + rand_range(0, BINS - 1)) + rand_range(0, 15);
    if (target * target >= lateral) begin
      dz = isqrt(target * target - lateral);
      elev = (pz + ((rand32() % 2 == 0) ? dz : -dz)) >>> 2;
      if (elev >= -32768 && elev <= 32767)
        return elev[15:0];
      elev = (pz - ((rand32() % 2 == 0) ? dz : -dz)) >>> 2;
      if (elev >= -32768 && elev <= 32767)
        return elev[15:0];
    end
    return 16'(rand32());
  endfunction

  task automatic lane_extreme_frames(input int count);
    logic [319:0] vector;
    logic [15:0] elev_even, elev_odd;
    int frame_index;
    pick_lane_vectors(count);

    // A core reset starts a tile whose spacing is zero from its first commit.
    core_reset(4);
    wait_init_done();
    vector = lane_vectors[lane_picks[0]];
    configure({12'd0, vector[191:172]}, {12'd0, vector[171:152]}, 32'd0);
    for (int n = 0; n < SLOTS; n++) begin
      frame_index = n % lane_picks.size();
      vector = lane_vectors[lane_picks[frame_index]];
      for (int j = 0; j < ROW_BEATS; j++) begin
        elev_even = (n % 3 == 0) ? 16'(rand32()) : aimed_elevation(vector);
        elev_odd = (n % 3 == 0) ? 16'(rand32()) : aimed_elevation(vector);
        push_beat({16'(rand32()), elev_odd, 16'(rand32()), elev_even}, j == ROW_BEATS - 1, 0, -1, j == 0);
      end
    end
    wait_map_idle();
    foreach (lane_picks[f]) begin
      vector = lane_vectors[lane_picks[f]];
      configure({12'd0, vector[191:172]}, {12'd0, vector[171:152]}, 32'd0);
      wait_cycles(8);
      push_frame(vector[319:192], 0);
      wait_all_frames();
    end
    $display("%0d frames from lane vectors checked", lane_picks.size());
  endtask

  // A core reset starts the scenario's tile from row 0 under its own configuration.
  task automatic scenario_after_reset(input string name);
    core_reset(4);
    wait_init_done();
    load_scenario(name);
    configure(scen_cfg[0], scen_cfg[1], scen_cfg[2]);
    load_tile_idle();
    direct_frames = scen_frames;
    for (int f = 0; f < scen_frames; f++)
      push_frame(scen_beats[f], 0);
    wait_frames_done(scen_frames);
    wait_all_frames();
  endtask

  task automatic test_scenario_run(input string name);
    start_scenario(name);
    direct_frames = scen_frames;
    if (name == "window") begin
      if (stat_edges[0] == 0 || stat_edges[1] == 0 || stat_edges[2] == 0 || stat_edges[3] == 0)
        fail($sformatf("window scenario lacks edge posts (bins 0, 511, -1, 512: %0d %0d %0d %0d)",
                       stat_edges[0], stat_edges[1], stat_edges[2], stat_edges[3]));
      for (int f = 0; f < scen_frames; f++)
        if (scen_beats[f][127:112] < 16'd256)
          fail($sformatf("window scenario frame %0d has r0 %0d", f, scen_beats[f][127:112]));
    end
    if (name == "wrap" && !(stat_p_wrap && stat_d_wrap && stat_p_sat && stat_d_sat))
      fail($sformatf("wrap scenario reaches P wrap %0d, Pd wrap %0d, P saturation %0d, Pd saturation %0d",
                     stat_p_wrap, stat_d_wrap, stat_p_sat, stat_d_sat));
    for (int f = 0; f < scen_frames; f++)
      push_frame(scen_beats[f], 0);
    wait_frames_done(scen_frames);
    wait_all_frames();
    if (name == "wrap") begin
      lane_extreme_frames(lane_vector_count);
      scenario_after_reset("low");
    end
  endtask

  task automatic test_status();
    logic [31:0] data;
    bit parity_seen [2];
    longint target, hit;
    int delta [$];
    int result [$];
    int transitions;
    power_up();
    wait_init_done();
    configure(32'h000F_F000, 32'h000F_F000, 32'd128);

    // ROW_ERROR from a handshake on either core phase
    parity_seen[0] = 0;
    parity_seen[1] = 0;
    for (int p = 0; p < 2; p++) begin
      target = cycle + 20;
      if (target[0] != p[0])
        target++;
      push_beat(gen_word(), 1'b1, 0, target, 1'b1);
      wait_map_idle();
      parity_seen[int'(row_error_at % 2)] = 1;
      read_status(data);
      if (!data[STATUS_ROW_ERROR])
        fail($sformatf("ROW_ERROR not set by an early tlast on core phase %0d", row_error_at % 2));
      clear_status(STATUS_ROW_ERROR);
      read_status(data);
      if (data[STATUS_ROW_ERROR])
        fail("ROW_ERROR not cleared");
    end
    if (!(parity_seen[0] && parity_seen[1]))
      fail("early tlast not placed on both core phases");

    // an event from 8 cycles before to 8 cycles after the clear write is taken
    for (int d = -8; d <= 8; d++) begin
      target = next_axil_edge(cycle + 30);
      push_beat(gen_word(), 1'b1, 0, target + d, 1'b1);
      wait_axil_edge_at(target - 2);
      clear_status(STATUS_ROW_ERROR);
      if (axil_write_edge != target)
        fail($sformatf("clear taken on edge %0d, planned %0d", axil_write_edge, target));
      wait_map_idle();
      hit = row_error_at;
      wait_cycles(20);
      read_status(data);
      delta.push_back(int'(hit - axil_write_edge));
      result.push_back(int'(data[STATUS_ROW_ERROR]));
      if (data[STATUS_ROW_ERROR]) begin
        clear_status(STATUS_ROW_ERROR);
        read_status(data);
        if (data[STATUS_ROW_ERROR])
          fail("ROW_ERROR not cleared after the sweep point");
      end
    end
    transitions = 0;
    for (int i = 1; i < result.size(); i++) begin
      if (delta[i] <= delta[i - 1])
        fail("sweep points out of order");
      if (result[i] != result[i - 1])
        transitions++;
      if (result[i] < result[i - 1])
        fail($sformatf("an event %0d cycles after the clear write was cleared", delta[i]));
    end
    if (result[0] != 0 || result[result.size() - 1] != 1 || transitions != 1)
      fail("ROW_ERROR against its clear is not one step from cleared to kept");
    foreach (result[i])
      if (result[i] == 1) begin
        $display("ROW_ERROR kept for events from %0d core cycles after the clear write is taken", delta[i]);
        break;
      end
  endtask

  // Ready low for `length` samples from two edges after the first beat of output frame k.
  task automatic stall_output(input int k, input int length);
    wave_low_from = out_first_valid[k] + 2;
    wave_low_to = wave_low_from + length;
    if (cycle + 1 >= wave_low_from)
      fail($sformatf("stall of output frame %0d set too late", k));
  endtask

  task automatic expect_drain_late(input bit expected, input string what);
    logic [31:0] data;
    read_status(data);
    if (data[STATUS_DRAIN_LATE] != expected)
      fail($sformatf("DRAIN_LATE reads %0d %s", data[STATUS_DRAIN_LATE], what));
    if (data[STATUS_DRAIN_LATE]) begin
      clear_status(STATUS_DRAIN_LATE);
      read_status(data);
      if (data[STATUS_DRAIN_LATE])
        fail($sformatf("DRAIN_LATE not cleared %s", what));
    end
  endtask

  // A stall of output frame k holds frame k + 2, which uses the same buffer set.
  // Stalls are two or three frames apart so that each first beat measured is on time.
  task automatic test_drain();
    longint delay;
    longint threshold;
    start_scenario("static");
    for (int f = 0; f < 10; f++)
      push_frame(scen_beats[f % scen_frames], 0);

    // 1,490 cycles of ready low are absorbed
    wait_first_valid(0);
    stall_output(0, 1490);
    wait_first_valid(2);
    stall_output(2, 1700);
    delay = out_first_valid[2] - out_first_valid[0] - 2 * FRAME_CYCLES;
    if (delay != 0)
      fail($sformatf("1,490 cycles of m_wave_tready low delayed a frame by %0d cycles", delay));
    expect_drain_late(0, "after 1,490 cycles of m_wave_tready low");

    // a longer stall holds the next frame on that set
    wait_first_valid(4);
    delay = out_first_valid[4] - out_first_valid[2] - 2 * FRAME_CYCLES;
    threshold = 1700 - delay;
    stall_output(4, int'(threshold) + 1);
    $display("m_wave_tready low for up to %0d cycles keeps the frame time", threshold);
    if (delay <= 0 || threshold < 1490)
      fail($sformatf("1,700 cycles of m_wave_tready low delayed a frame by %0d cycles", delay));
    expect_drain_late(1, "after 1,700 cycles of m_wave_tready low");

    // one cycle late, on either core phase and either buffer set
    wait_first_valid(6);
    delay = out_first_valid[6] - out_first_valid[4] - 2 * FRAME_CYCLES;
    if (delay != 1)
      fail($sformatf("a stall one cycle past the margin delayed frame 6 by %0d cycles", delay));
    expect_drain_late(1, $sformatf("after a drain of set 0 one cycle late on phase %0d",
                                   (out_first_valid[4] + 2 * FRAME_CYCLES) % 2));
    wait_first_valid(7);
    stall_output(7, int'(threshold) + 1);
    wait_first_valid(9);
    delay = out_first_valid[9] - out_first_valid[7] - 2 * FRAME_CYCLES;
    if (delay != 1)
      fail($sformatf("a stall one cycle past the margin delayed frame 9 by %0d cycles", delay));
    expect_drain_late(1, $sformatf("after a drain of set 1 one cycle late on phase %0d",
                                   (out_first_valid[7] + 2 * FRAME_CYCLES) % 2));
    wait_all_frames();
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] strb;
    logic [11:0] unmapped [$];
    logic [31:0] read_value;
    power_up();

    // reset values, read at once
    @(posedge axil_clk);
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_read(ADDR_PARAMS, 32'd2, 32'hFFFF_FFFF, "PARAMS");
    check_read(ADDR_TILE_X0, 32'd0, 32'hFFFF_FFFF, "TILE_X0 reset value");
    check_read(ADDR_TILE_Y0, 32'd0, 32'hFFFF_FFFF, "TILE_Y0 reset value");
    check_read(ADDR_SPACING, 32'd0, 32'hFFFF_FFFF, "POST_SPACING reset value");
    check_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS during the clear sweep");
    check_read(ADDR_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    check_read(ADDR_MAP_STATUS, 32'd0, 32'hFFFF_FFFF, "MAP_STATUS reset value");
    wait_init_done();
    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after the clear sweep");

    // field widths and byte strobes
    axil_random = 1;
    axil_write(ADDR_TILE_X0, 32'hFFFF_FFFF, 4'hF);
    check_read(ADDR_TILE_X0, 32'h000F_FFFF, 32'hFFFF_FFFF, "TILE_X0 width");
    axil_write(ADDR_TILE_Y0, 32'hFFFF_FFFF, 4'hF);
    check_read(ADDR_TILE_Y0, 32'h000F_FFFF, 32'hFFFF_FFFF, "TILE_Y0 width");
    axil_write(ADDR_SPACING, 32'hFFFF_FFFF, 4'hF);
    check_read(ADDR_SPACING, 32'h0000_FFFF, 32'hFFFF_FFFF, "POST_SPACING width");
    for (int s = 0; s < 16; s++) begin
      strb = s[3:0];
      value = rand32();
      axil_write(ADDR_TILE_X0, value, strb);
      check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, $sformatf("TILE_X0 after wstrb %b", strb));
      value = rand32();
      axil_write(ADDR_TILE_Y0, value, strb);
      check_read(ADDR_TILE_Y0, reg_y0, 32'hFFFF_FFFF, $sformatf("TILE_Y0 after wstrb %b", strb));
      value = rand32();
      axil_write(ADDR_SPACING, value, strb);
      check_read(ADDR_SPACING, reg_spacing, 32'hFFFF_FFFF, $sformatf("POST_SPACING after wstrb %b", strb));
    end

    // address bits 1:0 are ignored
    axil_write(ADDR_TILE_X0 | 12'h3, 32'h0005_A5A5, 4'hF);
    check_read(ADDR_TILE_X0 | 12'h1, 32'h0005_A5A5, 32'hFFFF_FFFF, "TILE_X0 at byte offsets");
    check_read(ADDR_ID | 12'h2, ID_VALUE, 32'hFFFF_FFFF, "ID at byte offset 2");

    // read-only registers ignore writes
    axil_write(ADDR_ID, 32'h0, 4'hF);
    axil_write(ADDR_PARAMS, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDR_MAP_STATUS, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDR_STATUS, 32'hFFFF_FCFA, 4'hF);
    check_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_read(ADDR_PARAMS, 32'd2, 32'hFFFF_FFFF, "PARAMS after a write");
    check_read(ADDR_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    check_read(ADDR_MAP_STATUS, 32'd0, 32'hFFFF_FFFF, "MAP_STATUS after a write");
    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after a write of RO bits");

    // unmapped addresses read 0 and ignore writes
    for (int a = 0; a < 64; a += 4)
      if (!(a == 'h000 || a == 'h004 || a == 'h010 || a == 'h014 || a == 'h018 || a == 'h020 || a == 'h024
            || a == 'h028))
        unmapped.push_back(12'(a));
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h410);
    unmapped.push_back(12'h414);
    unmapped.push_back(12'h418);
    unmapped.push_back(12'h810);
    unmapped.push_back(12'h820);
    unmapped.push_back(12'hFF0);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], rand32() | 32'h1, 4'hF);
      check_read(unmapped[i], 32'd0, 32'hFFFF_FFFF, $sformatf("unmapped %h", unmapped[i]));
    end
    check_read(ADDR_TILE_X0, reg_x0, 32'hFFFF_FFFF, "TILE_X0 after unmapped writes");
    check_read(ADDR_TILE_Y0, reg_y0, 32'hFFFF_FFFF, "TILE_Y0 after unmapped writes");
    check_read(ADDR_SPACING, reg_spacing, 32'hFFFF_FFFF, "POST_SPACING after unmapped writes");
    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after unmapped writes");

    // a read and a write of one register at once return the old or the new value
    value = reg_y0;
    fork
      axil_write(ADDR_TILE_Y0, 32'h000A_BCDE, 4'hF);
      axil_read(ADDR_TILE_Y0, read_value);
    join
    if (read_value != value && read_value != 32'h000A_BCDE)
      fail($sformatf("TILE_Y0 read during its write gives %h", read_value));
    axil_random = 0;

    // map status of an open row, frame status of a running frame
    configure(32'h000F_F000, 32'h000F_F000, 32'd128);
    push_row(10, -1, 0, 0);
    wait_map_idle();
    check_map_status("MAP_STATUS with a row open");
    push_row(22, 21, 0, 0);
    wait_map_idle();
    check_map_status("MAP_STATUS after one row");
    for (int r = 1; r < SLOTS; r++)
      push_good_row(0);
    wait_map_idle();
    check_map_status("MAP_STATUS with the tile full");
    push_frame(gen_beat(SLOTS), 0);
    wait_cycles(1000);
    check_read(ADDR_STATUS, (32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE), 32'hFFFF_FFFF,
               "STATUS during a frame");
    check_read(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT during a frame");
    wait_all_frames();
    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after the frame");
    check_read(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT after the frame");

    held_reads_across_changes();
  endtask

  // HELD READS ACROSS REGISTER CHANGES
  // rready stays low while the register under the read changes. The data must
  // stay as it was on the edge after AR was taken, and the monitor sees it
  // unchanged on every edge of the stall.
  task automatic held_read(input logic [11:0] addr, input int hold, output logic [31:0] data);
    read_hold = hold;
    axil_read(addr, data);
    read_hold = 0;
  endtask

  task automatic held_reads_across_changes();
    logic [31:0] data;
    logic [31:0] old_value;
    longint ar_edge;
    longint count_read_end;
    int k;

    // a write lands on TILE_Y0 during the stall
    old_value = reg_y0;
    fork
      held_read(ADDR_TILE_Y0, 40, data);
      begin
        @(axil_read_taken);
        axil_write(ADDR_TILE_Y0, reg_y0 ^ 32'h000F_0F0F, 4'hF);
      end
    join
    if (data != old_value)
      fail($sformatf("TILE_Y0 held across its write reads %h, was %h", data, old_value));
    if (cfg_events[cfg_events.size() - 1].t_max + 2 >= read_r_edge)
      fail("the TILE_Y0 write did not land inside the held read");
    check_read(ADDR_TILE_Y0, reg_y0, 32'hFFFF_FFFF, "TILE_Y0 after the held read");

    // a frame starts during the stall, so FRAME_COUNT and FRAME_ACTIVE change
    k = frames_accepted;
    fork
      held_read(ADDR_FRAME_COUNT, 120, data);
      begin
        @(axil_read_taken);
        ar_edge = read_ar_edge;
        push_frame(gen_beat(rows_committed), 0, cycle + 4);
      end
    join
    if (data != 32'(k))
      fail($sformatf("FRAME_COUNT held across a frame start reads %0d, expected %0d", data, k));
    if (frames_accepted != k + 1 || frame_accept_at[k] <= ar_edge + 2)
      fail("the frame beat was not taken after the held FRAME_COUNT read");
    count_read_end = read_r_edge;

    // the frame ends during the stall, so FRAME_ACTIVE falls
    while (cycle < frame_accept_at[k] + FRAME_CYCLES - 100)
      @(negedge clk);
    held_read(ADDR_STATUS, 150, data);
    if (data != ((32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE)))
      fail($sformatf("STATUS held across a frame end reads %h", data));

    // the start window is known once the output has begun
    wait_all_frames();
    if (frame_hi[k] + 2 >= count_read_end)
      fail($sformatf("frame %0d may have started at %0d, after the held FRAME_COUNT read ended at %0d", k,
                     frame_hi[k], count_read_end));
    if (read_ar_edge + 2 >= frame_lo[k] + FRAME_CYCLES || read_r_edge <= frame_hi[k] + FRAME_CYCLES + 2)
      fail($sformatf("held STATUS read from %0d to %0d does not span the end of frame %0d in [%0d, %0d]",
                     read_ar_edge, read_r_edge, k, frame_lo[k] + FRAME_CYCLES, frame_hi[k] + FRAME_CYCLES));
    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after the held reads");
    check_read(ADDR_FRAME_COUNT, 32'(k + 1), 32'hFFFF_FFFF, "FRAME_COUNT after the held reads");
  endtask

  task automatic test_scroll();
    int rows_at [$];
    logic [31:0] data;
    int low, high;
    int held_reads;
    bit scrolling;
    held_reads = 0;
    power_up();
    configure(32'h000F_F000, 32'h000F_F000, 32'd128);
    scroll_on = 1;
    frame_feed_lead = 62;
    frame_feed_limit = 4;
    frame_feed_on = 1;
    wait_init_done();
    wait_first_valid(0);
    map_stall_from = cycle;
    scrolling = 1;
    fork
      begin
        for (int k = 1; k < 4; k++) begin
          wait_first_valid(k);
          rows_at.push_back(rows_committed);
        end
        scrolling = 0;
      end
      begin
        // The read data must be the row count when the read was taken, however
        // long rready stays low after it.
        while (scrolling) begin
          read_hold = rand_range(30, 100);
          axil_read(ADDR_MAP_STATUS, data);
          read_hold = 0;
          low = rows_by(read_ar_edge - MAP_SLACK);
          high = rows_by(read_ar_edge + 2);
          if (data[31:16] < low || data[31:16] > high || data[5:0] != data[21:16] || data[15:9] != 0)
            fail($sformatf("MAP_STATUS read %h, taken with %0d to %0d rows committed", data, low, high));
          held_reads++;
        end
      end
    join
    scroll_on = 0;
    frame_feed_on = 0;
    wait_all_frames();
    wait_map_idle();
    check_map_status("MAP_STATUS after scrolling");
    for (int i = 1; i < rows_at.size(); i++)
      if (rows_at[i] - rows_at[i - 1] < 60)
        fail($sformatf("%0d rows committed in one frame time at full scroll rate", rows_at[i] - rows_at[i - 1]));
    if (rows_committed <= 2 * SLOTS)
      fail($sformatf("only %0d rows scrolled", rows_committed));
    if (map_stall_max > 80)
      fail($sformatf("map stream stalled for %0d cycles while frames ran", map_stall_max));
    $display("rows committed %0d, longest map stall %0d cycles, %0d MAP_STATUS reads held", rows_committed,
             map_stall_max, held_reads);
  endtask

  // RUN
  initial begin
    int seed;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_frame_tvalid = 1'b0;
    s_frame_tdata = '0;
    s_map_tvalid = 1'b0;
    s_map_tdata = '0;
    s_map_tlast = 1'b0;
    m_wave_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_x0 = 0;
    reg_y0 = 0;
    reg_spacing = 0;
    add_cfg_event(-NEVER, -NEVER);
    for (int i = 0; i < 4; i++)
      stat_edges[i] = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    check_lane_vectors();
    epoch_reset();
    frames_cut = 0;
    case (test_name)
      "workload": begin watchdog_cycles = 20000; test_workload(); end
      "stalls": begin watchdog_cycles = 20000; test_stalls(); end
      "reset_core": begin watchdog_cycles = 20000; test_reset_core(); end
      "reset_axil": begin watchdog_cycles = 20000; test_reset_axil(); end
      "reset_min": begin watchdog_cycles = 30000; test_reset_min(); end
      "rows": begin watchdog_cycles = 28000; test_rows(); end
      "window": begin watchdog_cycles = 12000; test_scenario_run("window"); end
      "wrap": begin watchdog_cycles = 50000; test_scenario_run("wrap"); end
      "status": begin watchdog_cycles = 8000; test_status(); end
      "drain": begin watchdog_cycles = 28000; test_drain(); end
      "regs": begin watchdog_cycles = 14000; test_regs(); end
      "scroll": begin watchdog_cycles = 14000; test_scroll(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (frames_done != frames_accepted)
      fail($sformatf("%0d frame beats taken and %0d frames out", frames_accepted, frames_done));
    finish_run();
  end

endmodule

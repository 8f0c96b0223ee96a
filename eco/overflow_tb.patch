--- a/tb/westerly_trs_tb.sv
+++ b/tb/westerly_trs_tb.sv
@@ -35,6 +35,8 @@
   localparam logic [11:0] ADDR_MAP_STATUS = 12'h028;
   localparam logic [31:0] ID_VALUE = 32'h5452_5301;
   localparam int STATUS_ROW_ERROR = 0;
+  localparam int STATUS_OVERFLOW = 1;
+  localparam logic [31:0] STATUS_BUT_OVERFLOW = 32'hFFFF_FFFD;  // generated frames may overflow
   localparam int STATUS_DRAIN_LATE = 2;
   localparam int STATUS_INIT_DONE = 8;
   localparam int STATUS_FRAME_ACTIVE = 9;
@@ -1635,7 +1637,8 @@
         3: check_read(ADDR_SPACING, reg_spacing, 32'hFFFF_FFFF, "POST_SPACING");
         4: begin
           axil_read(ADDR_STATUS, data);
-          if (data[STATUS_ROW_ERROR] || data[1] || !data[STATUS_INIT_DONE] || (data & 32'hFFFF_FCFA) != 0)
+          // generated frames may overflow, and OVERFLOW is judged in its own run
+          if (data[STATUS_ROW_ERROR] || !data[STATUS_INIT_DONE] || (data & 32'hFFFF_FCF8) != 0)
             fail($sformatf("STATUS reads %h", data));
         end
         5: begin
@@ -2490,11 +2493,11 @@
     check_map_status("MAP_STATUS with the tile full");
     push_frame(gen_beat(SLOTS), 0);
     wait_cycles(1000);
-    check_read(ADDR_STATUS, (32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE), 32'hFFFF_FFFF,
+    check_read(ADDR_STATUS, (32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE), STATUS_BUT_OVERFLOW,
                "STATUS during a frame");
     check_read(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT during a frame");
     wait_all_frames();
-    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after the frame");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, STATUS_BUT_OVERFLOW, "STATUS after the frame");
     check_read(ADDR_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT after the frame");
 
     held_reads_across_changes();
@@ -2552,7 +2555,7 @@
     while (cycle < frame_accept_at[k] + FRAME_CYCLES - 100)
       @(negedge clk);
     held_read(ADDR_STATUS, 150, data);
-    if (data != ((32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE)))
+    if ((data & STATUS_BUT_OVERFLOW) != ((32'd1 << STATUS_INIT_DONE) | (32'd1 << STATUS_FRAME_ACTIVE)))
       fail($sformatf("STATUS held across a frame end reads %h", data));
 
     // the start window is known once the output has begun
@@ -2563,7 +2566,7 @@
     if (read_ar_edge + 2 >= frame_lo[k] + FRAME_CYCLES || read_r_edge <= frame_hi[k] + FRAME_CYCLES + 2)
       fail($sformatf("held STATUS read from %0d to %0d does not span the end of frame %0d in [%0d, %0d]",
                      read_ar_edge, read_r_edge, k, frame_lo[k] + FRAME_CYCLES, frame_hi[k] + FRAME_CYCLES));
-    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, 32'hFFFF_FFFF, "STATUS after the held reads");
+    check_read(ADDR_STATUS, 32'd1 << STATUS_INIT_DONE, STATUS_BUT_OVERFLOW, "STATUS after the held reads");
     check_read(ADDR_FRAME_COUNT, 32'(k + 1), 32'hFFFF_FFFF, "FRAME_COUNT after the held reads");
   endtask
 
@@ -2623,6 +2626,457 @@
              map_stall_max, held_reads);
   endtask
 
+  // OVERFLOW
+  // One row of posts in groups, each at its own elevation, so that each
+  // frame state below brings exactly one group into the window.
+  function automatic logic [31:0] overflow_post(input int column);
+    logic [15:0] elev;
+    logic [15:0] sigma;
+    elev = 16'(-24000);
+    sigma = 16'd0;
+    case (column)
+      0, 2, 4: begin                       // lane 0, P, each sum from the last one
+        elev = 16'd0;
+        sigma = 16'hFFFF;
+      end
+      1, 9, 17: begin                      // lane 1, P, each sum from the macro
+        elev = 16'd6000;
+        sigma = 16'hFFFF;
+      end
+      32, 36, 40: begin                    // lane 0, Pd, each sum from the one before the last
+        elev = 16'd12000;
+        sigma = 16'd30000;
+      end
+      33, 35, 37: begin                    // lane 1, Pd
+        elev = 16'd18000;
+        sigma = 16'd30000;
+      end
+      48, 49, 50, 51: begin                // both lanes, P past 2^31 and Pd carry, no overflow
+        elev = 16'(-6000);
+        sigma = 16'hFFFF;
+      end
+      62, 63: sigma = 16'hFFFF;            // out of every window, so the lanes end on a large p
+      default: ;
+    endcase
+    return {sigma, elev};
+  endfunction
+
+  function automatic logic [127:0] state_beat(input longint px, input longint py, input longint pz,
+                                              input longint vx, input longint vy, input longint vz,
+                                              input longint inv_h, input longint r0);
+    return {r0[15:0], inv_h[15:0], vz[11:0], vy[11:0], vx[11:0], pz[19:0], py[19:0], px[19:0]};
+  endfunction
+
+  // Bit 3 lane + kind (0 P, 1 Pd above 2^31 - 1, 2 Pd below -2^31): an add of the frame left 32 bits.
+  localparam int OVERFLOW_KINDS = 3;
+  localparam int OVERFLOW_START_TO_SET = 36;  // frame start edge to the flag, less the walk cycle
+  logic [31:0] ovf_p [2][BINS];
+  logic [31:0] ovf_d [2][BINS];
+  longint overflow_walk_cycle;               // walk cycle of the frame's first overflowing post
+
+  function automatic logic [5:0] frame_overflow(input logic [127:0] beat);
+    logic [5:0] flags;
+    logic [19:0] x;
+    logic [19:0] y;
+    logic [63:0] word;
+    post_result_t post;
+    int first;
+    int lane;
+    int bin_index;
+    longint sum;
+    longint walk_cycle;
+    flags = '0;
+    overflow_walk_cycle = -1;
+    for (int l = 0; l < 2; l++) begin
+      for (int b = 0; b < BINS; b++) begin
+        ovf_p[l][b] = '0;
+        ovf_d[l][b] = '0;
+      end
+    end
+    first = (rows_committed > SLOTS) ? rows_committed - SLOTS : 0;
+    for (int n = first; n < rows_committed; n++) begin
+      y = reg_y0[19:0] + 20'(longint'(n) * longint'(reg_spacing[15:0]));
+      for (int c = 0; c < COLUMNS; c++) begin
+        x = reg_x0[19:0] + 20'(longint'(c) * longint'(reg_spacing[15:0]));
+        word = row_word[n][c / 2];
+        post = lane_post(beat, x, y, c[0] ? word[47:32] : word[15:0], c[0] ? word[63:48] : word[31:16]);
+        if (!post.in_window)
+          continue;
+        lane = c % 2;
+        bin_index = int'(post.bin[8:0]);
+        walk_cycle = (longint'(n - rows_committed + SLOTS) * COLUMNS + c) / 2;
+        sum = longint'(ovf_p[lane][bin_index]) + longint'(post.p);
+        if (sum > 64'sh0_FFFF_FFFF) begin
+          flags[OVERFLOW_KINDS * lane] = 1'b1;
+          if (overflow_walk_cycle < 0)
+            overflow_walk_cycle = walk_cycle;
+        end
+        ovf_p[lane][bin_index] = sum[31:0];
+        sum = sext(longint'(ovf_d[lane][bin_index]), 32) + sext(longint'(post.pd), 32);
+        if (sum > 64'sh7FFF_FFFF)
+          flags[OVERFLOW_KINDS * lane + 1] = 1'b1;
+        if (sum < -64'sh8000_0000)
+          flags[OVERFLOW_KINDS * lane + 2] = 1'b1;
+        if ((sum > 64'sh7FFF_FFFF || sum < -64'sh8000_0000) && overflow_walk_cycle < 0)
+          overflow_walk_cycle = walk_cycle;
+        ovf_d[lane][bin_index] = sum[31:0];
+      end
+    end
+    return flags;
+  endfunction
+
+  function automatic string overflow_cell(input int index);
+    string kind [OVERFLOW_KINDS] = '{"P", "Pd high", "Pd low"};
+    return $sformatf("%s lane %0d", kind[index % OVERFLOW_KINDS], index / OVERFLOW_KINDS);
+  endfunction
+
+  int overflow_count [6][2];               // frames seen to set the flag, by flag bit and buffer set
+  longint overflow_latency;                // edges from a frame beat's handshake to its overflow
+
+  task automatic load_overflow_row();
+    logic [31:0] even;
+    logic [31:0] odd;
+    for (int j = 0; j < ROW_BEATS; j++) begin
+      even = overflow_post(2 * j);
+      odd = overflow_post(2 * j + 1);
+      push_beat({odd, even}, j == ROW_BEATS - 1, 0, -1, j == 0);
+    end
+    wait_map_idle();
+  endtask
+
+  task automatic expect_overflow(input bit expected, input string what);
+    logic [31:0] data;
+    read_status(data);
+    if (data[STATUS_OVERFLOW] != expected)
+      fail($sformatf("OVERFLOW reads %0d %s", data[STATUS_OVERFLOW], what));
+  endtask
+
+  task automatic clear_overflow(input string what);
+    clear_status(STATUS_OVERFLOW);
+    expect_overflow(0, {"after its clear ", what});
+  endtask
+
+  // One frame. The flag is left as the frame set it.
+  task automatic overflow_frame(input logic [127:0] beat, input logic [5:0] expected, input string what);
+    logic [5:0] flags;
+    logic [31:0] data;
+    int set;
+    flags = frame_overflow(beat);
+    if (flags != expected)
+      fail($sformatf("frame %s: the bench's sums overflow in %b, planned %b", what, flags, expected));
+    set = frames_accepted % 2;
+    push_frame(beat, 0);
+    wait_all_frames();
+    read_status(data);
+    if (data[STATUS_OVERFLOW] != |expected)
+      fail($sformatf("OVERFLOW reads %0d after frame %s in set %0d", data[STATUS_OVERFLOW], what, set));
+    else
+      for (int i = 0; i < 6; i++)
+        if (expected[i])
+          overflow_count[i][set]++;
+  endtask
+
+  // STATUS is read from the frame beat's handshake until OVERFLOW is seen,
+  // which bounds the set edge from both sides.
+  task automatic locate_overflow(input logic [127:0] beat, output longint low, output longint high);
+    logic [31:0] data;
+    longint held;
+    push_frame(beat, 0, cycle + 20);
+    while (frames_accepted == 0 || frame_q.size() != 0)
+      @(negedge clk);
+    held = frame_accept_at[frames_accepted - 1];
+    low = 0;
+    high = -1;
+    while (high < 0 && cycle < held + 2 * FRAME_CYCLES) begin
+      axil_read(ADDR_STATUS, data);
+      if (data[STATUS_OVERFLOW])
+        high = read_ar_edge + 1 - held;
+      else
+        low = read_ar_edge + 2 - held;
+    end
+    if (high < 0)
+      fail("OVERFLOW not set while STATUS was read");
+    clear_overflow("while locating the set edge");
+    wait_all_frames();
+  endtask
+
+  // Parity of the next edge on which an idle s_frame_tready takes a beat.
+  task automatic frame_ready_phase(output int phase);
+    longint limit;
+    limit = cycle + 100;
+    phase = -1;
+    while (phase < 0 && cycle < limit) begin
+      @(negedge clk);
+      if (s_frame_tready)
+        phase = int'((cycle + 1) % 2);
+    end
+    if (phase < 0)
+      fail("s_frame_tready not seen high while idle");
+  endtask
+
+  // Core reset that moves the idle s_frame_tready to the other phase. The
+  // release is tried on both phases, since the latency from the release to
+  // the first ready is the design's own.
+  task automatic overflow_phase_reset(input int phase);
+    int now;
+    now = phase;
+    for (int release_parity = 0; release_parity < 2 && now == phase; release_parity++) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+      core_fall();
+      wait_cycles(4);
+      if (cycle % 2 != release_parity)
+        @(negedge clk);
+      rst_n = 1'b1;
+      core_rise();
+      wait_init_done();
+      frame_ready_phase(now);
+    end
+    if (now == phase)
+      fail("no core reset release moved s_frame_tready to the other phase");
+    load_overflow_row();
+  endtask
+
+  // A clear acts on the core edge after the axil_clk edge that takes the
+  // write, so a clear reaches only every second core edge. The flag sets a
+  // fixed number of edges L after the frame beat's handshake, and an idle
+  // s_frame_tready takes beats only on every second edge, on a phase set by
+  // the core reset release. The sweep therefore runs once on each phase, so
+  // that a clear meets the set edge and the edge after it whatever the
+  // parity of L.
+  //
+  // In each point the beat is held so that its overflow falls near the
+  // clear, and STATUS is read about one axil_clk cycle before the clear.
+  // One L must explain every point with set winning over clear.
+  task automatic overflow_clear_sweep(input logic [127:0] beat);
+    logic [31:0] data;
+    longint low, high;
+    longint write_at;
+    longint ready_at;
+    longint taken_at;
+    int phase;
+    longint held [$];
+    longint read_at [$];
+    longint clear_at [$];
+    bit read_set [$];
+    bit kept [$];
+    longint found;
+    longint set_at;
+    bit read_expected;
+    int explained;
+    bit same_edge, edge_after;
+    longint planned;
+
+    // A beat taken by the idle block starts its frame on the next edge.
+    void'(frame_overflow(beat));
+    planned = 1 + overflow_walk_cycle + OVERFLOW_START_TO_SET;
+    locate_overflow(beat, low, high);
+    if (high < 0)
+      return;
+    $display("OVERFLOW set between %0d and %0d edges after the frame beat is taken", low, high);
+
+    // clears from two edges before the window to three after it, on each phase
+    phase = -1;
+    for (int half = 0; half < 2; half++) begin
+      if (half == 1)
+        overflow_phase_reset(phase);
+      frame_ready_phase(phase);
+      for (longint offset = low - 2; offset <= high + 3; offset++) begin
+        // Idle awready is high on every second axil_clk edge, so the clear is
+        // planned on one of those edges to be taken where it is planned.
+        @(posedge axil_clk);
+        ready_at = s_axil_awready ? cycle : cycle + 2;
+        write_at = cycle + 40 + offset;
+        write_at = write_at + (4 - (write_at - ready_at) % 4) % 4;
+        taken_at = write_at + 1 - offset;
+        if (taken_at % 2 != phase)
+          continue;
+        push_frame(beat, 0, taken_at);
+        fork
+          begin
+            wait_axil_edge_at(write_at - 4);
+            read_status(data);
+            read_at.push_back(read_ar_edge);
+            read_set.push_back(data[STATUS_OVERFLOW]);
+          end
+          begin
+            wait_axil_edge_at(write_at - 2);
+            clear_status(STATUS_OVERFLOW);
+            clear_at.push_back(axil_write_edge + 1);
+          end
+        join
+        wait_all_frames();
+        held.push_back(frame_accept_at[frames_accepted - 1]);
+        read_status(data);
+        kept.push_back(data[STATUS_OVERFLOW]);
+        $display("OVERFLOW sweep: beat taken on %0d, read on %0d gives %0d, clear on %0d leaves %0d",
+                 held[$], read_at[$], read_set[$], clear_at[$], kept[$]);
+        if (data[STATUS_OVERFLOW])
+          clear_overflow("after a sweep point");
+      end
+    end
+
+    // the set edge that explains every point
+    explained = 0;
+    found = 0;
+    for (longint l = low - 4; l <= high + 4; l++) begin
+      bit fits;
+      fits = 1;
+      foreach (held[i]) begin
+        set_at = held[i] + l;
+        read_expected = set_at <= read_at[i] + 1 && !(set_at < clear_at[i] && clear_at[i] <= read_at[i] + 1);
+        if (read_set[i] != read_expected || kept[i] != (set_at >= clear_at[i]))
+          fits = 0;
+      end
+      if (fits) begin
+        explained++;
+        found = l;
+      end
+    end
+    if (explained != 1) begin
+      fail($sformatf("%0d set edges explain the OVERFLOW clear sweep with set winning over clear", explained));
+      return;
+    end
+    same_edge = 0;
+    edge_after = 0;
+    foreach (held[i]) begin
+      if (clear_at[i] == held[i] + found)
+        same_edge = 1;
+      if (clear_at[i] == held[i] + found + 1)
+        edge_after = 1;
+    end
+    if (!(same_edge && edge_after))
+      fail("the OVERFLOW sweep lacks a clear on the set edge or on the edge after it");
+    if (found != planned)
+      fail($sformatf("OVERFLOW set %0d edges after the frame beat is taken, where walk cycle %0d gives %0d",
+                     found, overflow_walk_cycle, planned));
+    overflow_latency = found;
+    $display("OVERFLOW set %0d edges after the frame beat is taken, walk cycle %0d; %0d sweep points",
+             found, overflow_walk_cycle, held.size());
+  endtask
+
+  task automatic test_overflow();
+    logic [127:0] lane0_p, lane1_p, lane0_d_high, lane0_d_low, lane1_d_high, lane1_d_low, quiet;
+    longint held;
+    lane0_p = state_beat(2, 0, 8000, 0, 0, 0, 2080, 400);
+    lane1_p = state_beat(9, 0, 32000, 0, 0, 0, 2080, 400);
+    lane0_d_high = state_beat(-5964, -6000, 54000, 2047, 2047, -2048, 1613, 549);
+    lane0_d_low = state_beat(-5964, -6000, 54000, -2048, -2048, 2047, 1613, 549);
+    lane1_d_high = state_beat(-5965, -6000, 78000, 2047, 2047, -2048, 1614, 549);
+    lane1_d_low = state_beat(-5965, -6000, 78000, -2048, -2048, 2047, 1614, 549);
+    quiet = state_beat(49, 0, -16000, 0, 0, 1000, 2080, 400);
+    wait_init_done();
+    configure(32'd0, 32'd0, 32'd1);
+    load_overflow_row();
+    if (rows_committed == 0) begin
+      fail("overflow row not committed");
+      return;
+    end
+
+    // Each frame state comes twice, on frames of opposite parity, so that
+    // both buffer sets see it whatever the parity at the start.
+    overflow_frame(lane0_p, 6'b000001, "P lane 0");
+    clear_overflow("P lane 0");
+    overflow_frame(lane1_p, 6'b001000, "P lane 1");
+    clear_overflow("P lane 1");
+    overflow_frame(lane1_p, 6'b001000, "P lane 1");
+    clear_overflow("P lane 1");
+    overflow_frame(lane0_p, 6'b000001, "P lane 0");
+    clear_overflow("P lane 0");
+    overflow_frame(lane0_d_high, 6'b000010, "Pd lane 0 high");
+    clear_overflow("Pd lane 0 high");
+    overflow_frame(lane1_d_low, 6'b100000, "Pd lane 1 low");
+    clear_overflow("Pd lane 1 low");
+    overflow_frame(lane1_d_high, 6'b010000, "Pd lane 1 high");
+    clear_overflow("Pd lane 1 high");
+    overflow_frame(lane0_d_low, 6'b000100, "Pd lane 0 low");
+    clear_overflow("Pd lane 0 low");
+    overflow_frame(lane0_d_low, 6'b000100, "Pd lane 0 low");
+    clear_overflow("Pd lane 0 low");
+    overflow_frame(lane1_d_high, 6'b010000, "Pd lane 1 high");
+    clear_overflow("Pd lane 1 high");
+    overflow_frame(lane1_d_low, 6'b100000, "Pd lane 1 low");
+    clear_overflow("Pd lane 1 low");
+    overflow_frame(lane0_d_high, 6'b000010, "Pd lane 0 high");
+    clear_overflow("Pd lane 0 high");
+    overflow_frame(quiet, 6'b000000, "P past 2^31, Pd carry");
+    overflow_frame(quiet, 6'b000000, "P past 2^31, Pd carry");
+    for (int s = 0; s < 2; s++) begin
+      $display("OVERFLOW frames in set %0d: P %0d %0d, Pd high %0d %0d, Pd low %0d %0d (lanes 0 and 1)", s,
+               overflow_count[0][s], overflow_count[3][s], overflow_count[1][s], overflow_count[4][s],
+               overflow_count[2][s], overflow_count[5][s]);
+      for (int i = 0; i < 6; i++)
+        if (overflow_count[i][s] == 0)
+          fail($sformatf("no %s overflow seen to set the flag in set %0d", overflow_cell(i), s));
+    end
+
+    // only a write of 1 to bit 1 of STATUS clears
+    overflow_frame(lane0_p, 6'b000001, "P lane 0");
+    axil_write(ADDR_STATUS, 32'hFFFF_FFFD, 4'hF);
+    axil_write(ADDR_STATUS, 32'h0000_0002, 4'hE);
+    axil_write(12'h02C, 32'h0000_0002, 4'hF);
+    axil_write(ADDR_FRAME_COUNT, 32'h0000_0002, 4'hF);
+    expect_overflow(1, "after writes that do not clear it");
+    clear_overflow("after writes that do not clear it");
+
+    // Clears on the set edge and after it, for each lane. Lane 0's sweep
+    // runs last because the resets below are placed by its latency.
+    overflow_clear_sweep(lane1_p);
+    overflow_clear_sweep(lane0_p);
+
+    // AXI4-Lite reset alone, with the overflow inside it
+    push_frame(lane1_p, 0);
+    while (frame_q.size() != 0)
+      @(negedge clk);
+    held = frame_accept_at[frames_accepted - 1];
+    while (cycle < held + overflow_latency - 6)
+      @(negedge clk);
+    axil_reset(4);
+    expect_overflow(1, "in the first read after an AXI4-Lite reset");
+    configure(32'd0, 32'd0, 32'd1);
+    wait_all_frames();
+    clear_overflow("after an AXI4-Lite reset");
+
+    // core reset alone, with the flag set and a frame running
+    overflow_frame(lane0_p, 6'b000001, "P lane 0");
+    push_frame(lane1_p, 0);
+    wait_cycles(600);
+    @(negedge clk);
+    rst_n = 1'b0;
+    core_fall();
+    wait_cycles(4);
+    rst_n = 1'b1;
+    core_rise();
+    @(posedge axil_clk);
+    expect_overflow(0, "in the first read after a core reset");
+    wait_init_done();
+    load_overflow_row();
+    overflow_frame(lane0_p, 6'b000001, "P lane 0 after a core reset");
+    clear_overflow("after a core reset");
+
+    // Core reset alone, taking effect after the overflowing add and before
+    // the flag's edge. The synchronizer asserts the reset two edges after
+    // rst_n falls, so the overflow is lost on its way to the flag.
+    push_frame(lane0_p, 0);
+    while (frame_q.size() != 0)
+      @(negedge clk);
+    held = frame_accept_at[frames_accepted - 1];
+    while (cycle < held + overflow_latency - 3)
+      @(negedge clk);
+    rst_n = 1'b0;
+    core_fall();
+    wait_cycles(4);
+    rst_n = 1'b1;
+    core_rise();
+    @(posedge axil_clk);
+    expect_overflow(0, "in the first read after a core reset that meets an overflow on its way");
+    wait_init_done();
+    expect_overflow(0, "after the clear sweep that follows that core reset");
+    load_overflow_row();
+    overflow_frame(lane0_p, 6'b000001, "P lane 0 after a core reset that met an overflow");
+    clear_overflow("after a core reset that met an overflow");
+  endtask
+
   // RUN
   initial begin
     int seed;
@@ -2672,7 +3126,8 @@
       "rows": begin watchdog_cycles = 28000; test_rows(); end
       "window": begin watchdog_cycles = 12000; test_scenario_run("window"); end
       "wrap": begin watchdog_cycles = 50000; test_scenario_run("wrap"); end
-      "status": begin watchdog_cycles = 8000; test_status(); end
+      "status": begin watchdog_cycles = 170000; test_status(); test_overflow(); end
+      "overflow": begin watchdog_cycles = 160000; power_up(); test_overflow(); end
       "drain": begin watchdog_cycles = 28000; test_drain(); end
       "regs": begin watchdog_cycles = 14000; test_regs(); end
       "scroll": begin watchdog_cycles = 14000; test_scroll(); end

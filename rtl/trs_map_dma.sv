// Map stream slave that frames rows and writes them into idle bank cycles.
module trs_map_dma (
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic [63:0]      s_map_tdata,
  input  logic             s_map_tvalid,
  output logic             s_map_tready,
  input  logic             s_map_tlast,

  input  logic [63:0]      slot_free,
  input  logic [3:0]       seq_rd_en,
  input  logic [3:0][8:0]  seq_rd_addr,

  output logic [3:0]       bank_men,
  output logic [3:0]       bank_wen,
  output logic [3:0][8:0]  bank_addr,
  output logic [3:0][63:0] bank_din,

  output logic [63:0]      row_valid,
  output logic [5:0]       fill_slot,
  output logic [19:0]      row_count,
  output logic             row_opening,
  output logic             row_open,
  output logic             row_error,
  input  logic             clr_row_error
);

  // INPUT REGISTERS
  // The pin registers load only while tready is high. A beat that is not
  // taken when they reload moves to the skid register, and tready is low
  // whenever both could be full after the next edge.
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        accept;
  logic        pin_kept;
  logic        skid_kept;
  logic        skid_load;

  assign head_valid = skid_valid | pin_valid;
  assign head_data = skid_valid ? skid_data : pin_data;
  assign head_last = skid_valid ? skid_last : pin_last;
  assign pin_kept = pin_valid & ~(accept & ~skid_valid);
  assign skid_kept = skid_valid & ~accept;
  assign skid_load = s_map_tready & pin_kept;

  always_ff @(posedge clk) begin
    if (s_map_tready) begin
      pin_data <= s_map_tdata;
      pin_last <= s_map_tlast;
    end
    if (skid_load) begin
      skid_data <= pin_data;
      skid_last <= pin_last;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_map_tready <= 1'b0;
    end else begin
      pin_valid <= s_map_tready ? s_map_tvalid : pin_kept;
      skid_valid <= skid_kept | skid_load;
      s_map_tready <= ~((skid_kept | skid_load) & (s_map_tready | pin_kept));
    end
  end

  // ROW FRAMING
  // A beat whose bank is read by the sequencer, or still held by the wait
  // register, goes into the wait register. Its bank is never read in two
  // cycles in a row, so the wait register always writes on the next cycle.
  logic [4:0]  beat_index;
  logic        dropping;                   // after a missing tlast, up to the next tlast
  logic [1:0]  head_bank;
  logic [8:0]  head_addr;
  logic        head_conflict;
  logic        head_blocked;
  logic        write_beat;
  logic        write_direct;
  logic        commit;
  logic        early_last;
  logic        missing_last;
  logic        wait_valid;
  logic [1:0]  wait_bank;
  logic [8:0]  wait_addr;
  logic [63:0] wait_data;
  logic        wait_write;

  assign head_bank = beat_index[1:0];
  assign head_addr = {fill_slot, beat_index[4:2]};
  assign wait_write = wait_valid & ~seq_rd_en[wait_bank];
  assign head_conflict = seq_rd_en[head_bank] | (wait_valid & (wait_bank == head_bank));
  assign head_blocked = head_conflict & wait_valid & ~wait_write;
  assign row_opening = head_valid & ~dropping & ~row_open & slot_free[fill_slot] & ~head_blocked;
  assign accept = head_valid & (dropping | ((row_open | slot_free[fill_slot]) & ~head_blocked));
  assign write_beat = accept & ~dropping;
  assign write_direct = write_beat & ~head_conflict;
  assign commit = write_beat & head_last & (beat_index == 5'd31);
  assign early_last = write_beat & head_last & (beat_index != 5'd31);
  assign missing_last = write_beat & ~head_last & (beat_index == 5'd31);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_index <= 5'd0;
      dropping <= 1'b0;
      row_open <= 1'b0;
      row_valid <= 64'd0;
      fill_slot <= 6'd0;
      row_count <= 20'd0;
    end else begin
      if (write_beat) begin
        beat_index <= head_last ? 5'd0 : beat_index + 5'd1;
      end
      if (missing_last) begin
        dropping <= 1'b1;
      end else if (accept & head_last) begin
        dropping <= 1'b0;
      end

      // An open clears the valid bit on the edge that takes beat 0, so the
      // slot is invalid before its first word reaches the bank.
      if (row_opening) begin
        row_open <= 1'b1;
        row_valid[fill_slot] <= 1'b0;
      end else if (commit) begin
        row_open <= 1'b0;
        row_valid[fill_slot] <= 1'b1;
        fill_slot <= fill_slot + 6'd1;
        row_count <= row_count + 20'd1;
      end
    end
  end

  // WAIT REGISTER
  always_ff @(posedge clk) begin
    if (write_beat && head_conflict) begin
      wait_bank <= head_bank;
      wait_addr <= head_addr;
      wait_data <= head_data;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= (write_beat & head_conflict) | (wait_valid & ~wait_write);
    end
  end

  // BANK PORTS
  logic [3:0] wait_here;
  logic [3:0] head_here;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wait_here[b] = wait_valid & (wait_bank == 2'(b));
      head_here[b] = write_direct & (head_bank == 2'(b));
      bank_wen[b] = ~seq_rd_en[b] & (wait_here[b] | head_here[b]);
      bank_men[b] = seq_rd_en[b] | bank_wen[b];
      bank_din[b] = wait_here[b] ? wait_data : head_data;
      if (seq_rd_en[b]) begin
        bank_addr[b] = seq_rd_addr[b];
      end else if (wait_here[b]) begin
        bank_addr[b] = wait_addr;
      end else begin
        bank_addr[b] = head_addr;
      end
    end
  end

  // ROW ERROR FLAG
  trs_event_flag u_row_error (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .event_in     (early_last | missing_last),
    .clear_strobe (clr_row_error),
    .flag         (row_error)
  );

endmodule

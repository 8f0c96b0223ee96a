// Map stream slave that frames rows and writes them into idle bank cycles.
module trs_map_dma (
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic [63:0]      s_map_tdata,
  input  logic             s_map_tvalid,
  output logic             s_map_tready,
  input  logic             s_map_tlast,

  input  logic [15:0]      cfg_post_spacing,
  input  logic [63:0]      slot_free,
  input  logic [3:0]       seq_rd_en,
  input  logic [3:0][8:0]  seq_rd_addr,

  output logic [3:0]       bank_men,
  output logic [3:0]       bank_wen,
  output logic [3:0][8:0]  bank_addr,
  output logic [3:0][63:0] bank_din,

  output logic [63:0]      row_valid,
  output logic [5:0]       fill_slot,
  output logic [15:0]      row_count,
  output logic [19:0]      row_rel_y,
  output logic             row_opening,
  output logic             row_open,
  output logic             row_error,
  input  logic             clr_row_error
);

  localparam int DEPTH = 3;

  // PIN REGISTERS
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_valid;
  logic        pin_taken;                  // tready at the edge that loaded the pins
  logic        pin_beat;

  always_ff @(posedge clk) begin
    pin_data <= s_map_tdata;
    pin_last <= s_map_tlast;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      pin_taken <= 1'b0;
    end else begin
      pin_valid <= s_map_tvalid;
      pin_taken <= s_map_tready;
    end
  end

  assign pin_beat = pin_valid & pin_taken;

  // SKID BUFFER
  // tready is a register and the pins are seen one edge late, so up to two
  // beats arrive after a stall is known. Three entries keep one beat a cycle.
  logic [DEPTH-1:0][64:0] skid_entry;
  logic [1:0]             skid_write;
  logic [1:0]             skid_read;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   head_valid;
  logic [63:0]            head_data;
  logic                   head_last;
  logic                   accept;

  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_entry[skid_read][63:0];
  assign head_last = skid_entry[skid_read][64];
  assign skid_count_next = skid_count + 2'(pin_beat) - 2'(accept);

  always_ff @(posedge clk) begin
    if (pin_beat) begin
      skid_entry[skid_write] <= {pin_last, pin_data};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 2'd0;
      s_map_tready <= 1'b0;
    end else begin
      if (pin_beat) begin
        skid_write <= (skid_write == 2'(DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (accept) begin
        skid_read <= (skid_read == 2'(DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count_next;
      s_map_tready <= (3'(skid_count_next) + 3'(s_map_tready)) < 3'(DEPTH);
    end
  end

  // ROW FRAMING
  logic [4:0] beat_index;
  logic       dropping;                    // after a missing tlast, up to the next tlast
  logic [1:0] head_bank;
  logic       hold_busy;
  logic       write_beat;
  logic       commit;
  logic       early_last;
  logic       missing_last;
  logic [3:0] hold_valid;

  assign head_bank = beat_index[1:0];
  assign hold_busy = hold_valid[head_bank] & seq_rd_en[head_bank];
  assign row_opening = head_valid & ~dropping & ~row_open & slot_free[fill_slot] & ~hold_busy;
  assign accept = head_valid & (dropping | ((row_open | slot_free[fill_slot]) & ~hold_busy));
  assign write_beat = accept & ~dropping;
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
      row_count <= 16'd0;
      row_rel_y <= 20'd0;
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
        row_count <= row_count + 16'd1;
        row_rel_y <= row_rel_y + 20'(cfg_post_spacing);
      end
    end
  end

  // BANK HOLDING REGISTERS
  // Every beat waits one cycle here. A sequencer read of the same bank wins
  // and the write goes in the next cycle, which that bank never reads.
  logic [3:0][8:0]  hold_addr;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_beat && head_bank == 2'(b)) begin
        hold_addr[b] <= {fill_slot, beat_index[4:2]};
        bank_din[b] <= head_data;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hold_valid[b] <= (write_beat && head_bank == 2'(b)) | (hold_valid[b] & seq_rd_en[b]);
      end
    end
  end

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_men[b] = seq_rd_en[b] | hold_valid[b];
      bank_wen[b] = hold_valid[b] & ~seq_rd_en[b];
      bank_addr[b] = seq_rd_en[b] ? seq_rd_addr[b] : hold_addr[b];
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

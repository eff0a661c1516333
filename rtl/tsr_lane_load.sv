// Stream beats of one lane repacked into current, window and prior bank words.
module tsr_lane_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STEP CONTROL
  input  logic         step_start,
  input  logic         load_block,
  input  logic         load_tile,
  output logic         loads_done,     // every beat of this step's packets is written

  // STREAM BEATS
  input  logic         lr_valid,
  input  logic [79:0]  lr_data,
  output logic         lr_ready,
  input  logic         win_valid,
  input  logic [159:0] win_data,
  output logic         win_ready,
  input  logic         pri_valid,
  input  logic [143:0] pri_data,
  output logic         pri_ready,

  // CURRENT BANK WRITES
  output logic         cur_req,
  output logic         cur_region,     // region row of the next tile, else block row of the next block
  output logic [5:0]   cur_addr,
  output logic [249:0] cur_wdata,
  input  logic         cur_grant,

  // WINDOW BANK WRITES
  output logic         win_write,
  output logic [5:0]   win_addr,
  output logic [119:0] win_wdata,

  // PRIOR BANK WRITES
  output logic         pri_write,
  output logic [7:0]   pri_addr,
  output logic [39:0]  pval_wdata,
  output logic [31:0]  pwgt_wdata
);

  // LOW-RES STAGE
  logic         lr_full;
  logic [79:0]  lr_beat;
  logic [7:0]   lr_left;               // beats still to take in this step
  logic [7:0]   lr_quota;
  logic [7:0]   lr_left_next;
  logic         lr_full_next;
  logic         lr_take;
  logic         lr_used;
  logic         lr_row_end;
  logic         lr_row_end_next;
  logic         lr_in_region;
  logic [4:0]   lr_row;
  logic [1:0]   lr_part;               // beat within a row
  logic [239:0] lr_assembly;

  assign lr_take = lr_valid & lr_ready;
  assign lr_row_end = lr_in_region ? (lr_part == 2'd3) : lr_part[0];
  assign cur_req = lr_full & lr_row_end;
  assign lr_used = lr_full & (!lr_row_end | cur_grant);

  always_comb begin
    case ({load_tile, load_block})
      2'b01:   lr_quota = 8'd32;
      2'b10:   lr_quota = 8'd100;
      2'b11:   lr_quota = 8'd132;
      default: lr_quota = 8'd0;
    endcase
  end

  assign lr_left_next = step_start ? lr_quota : lr_left - {7'd0, lr_take};
  assign lr_full_next = lr_take | (lr_full & !lr_used);

  // A beat that completes a row may wait for the bank, so the stage opens early only for the others.
  always_comb begin
    if (lr_used) begin
      if (lr_in_region) begin
        lr_row_end_next = (lr_part == 2'd2);
      end else begin
        lr_row_end_next = !lr_part[0];
      end
    end else begin
      lr_row_end_next = lr_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_full  <= 1'b0;
      lr_ready <= 1'b0;
      lr_left  <= 8'd0;
    end else begin
      lr_full  <= lr_full_next;
      lr_ready <= (lr_left_next != 8'd0) & (!lr_full_next | !lr_row_end_next);
      lr_left  <= lr_left_next;
    end
  end

  // The stage loads whenever it is open, because a beat it holds then leaves in the same cycle.
  logic lr_beat_clock;

  tsr_clock_gate u_lr_beat_gate (
    .clk         (clk),
    .enable      (lr_ready),
    .test_enable (scan_en),
    .gated_clk   (lr_beat_clock)
  );

  always_ff @(posedge lr_beat_clock) begin
    lr_beat <= lr_data;
  end

  // LOW-RES POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lr_in_region <= 1'b0;
      lr_row       <= 5'd0;
      lr_part      <= 2'd0;
    end else if (step_start) begin
      lr_in_region <= !load_block;
      lr_row       <= 5'd0;
      lr_part      <= 2'd0;
    end else if (lr_used) begin
      if (!lr_row_end) begin
        lr_part <= lr_part + 2'd1;
      end else if (!lr_in_region && lr_row == 5'd15) begin
        lr_in_region <= 1'b1;
        lr_row       <= 5'd0;
        lr_part      <= 2'd0;
      end else begin
        lr_row  <= lr_row + 5'd1;
        lr_part <= 2'd0;
      end
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_assembly
    logic part_clock;

    tsr_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (lr_full & !lr_row_end & (lr_part == 2'(part))),
      .test_enable (scan_en),
      .gated_clk   (part_clock)
    );

    always_ff @(posedge part_clock) begin
      lr_assembly[80*part +: 80] <= lr_beat;
    end
  end

  // CURRENT BANK WORD
  // Block rows use bits 159:0 only, so the bits above carry whatever the assembly holds.
  assign cur_region = lr_in_region;
  assign cur_addr = lr_in_region ? 6'd16 + {1'b0, lr_row} : {1'b0, lr_row};
  assign cur_wdata[79:0] = lr_assembly[79:0];
  assign cur_wdata[159:80] = lr_in_region ? lr_assembly[159:80] : lr_beat;
  assign cur_wdata[239:160] = lr_assembly[239:160];
  assign cur_wdata[249:240] = lr_beat[9:0];

  // WINDOW STAGE
  logic         win_full;
  logic [159:0] win_beat;
  logic [5:0]   win_left;
  logic [5:0]   win_left_next;
  logic         win_full_next;
  logic         win_take;
  logic         win_used;
  logic         win_used_next;
  logic [1:0]   win_phase;             // beat within three beats, four words
  logic         win_second;            // second word of the third beat
  logic [39:0]  win_carry_low;         // samples left over from the beats before
  logic [39:0]  win_carry_high;

  assign win_take = win_valid & win_ready;
  assign win_used = win_full & ((win_phase != 2'd2) | win_second);
  assign win_left_next = step_start ? (load_block ? 6'd36 : 6'd0) : win_left - {5'd0, win_take};
  assign win_full_next = win_take | (win_full & !win_used);

  // A new beat is written in one cycle unless it is the third of its group.
  always_comb begin
    if (!win_take) begin
      win_used_next = 1'b1;
    end else if (win_full) begin
      win_used_next = (win_phase != 2'd1);
    end else begin
      win_used_next = (win_phase != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_full  <= 1'b0;
      win_ready <= 1'b0;
      win_left  <= 6'd0;
    end else begin
      win_full  <= win_full_next;
      win_ready <= (win_left_next != 6'd0) & (!win_full_next | win_used_next);
      win_left  <= win_left_next;
    end
  end

  logic win_beat_clock;

  tsr_clock_gate u_win_beat_gate (
    .clk         (clk),
    .enable      (win_ready),
    .test_enable (scan_en),
    .gated_clk   (win_beat_clock)
  );

  always_ff @(posedge win_beat_clock) begin
    win_beat <= win_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_phase  <= 2'd0;
      win_second <= 1'b0;
      win_addr   <= 6'd0;
    end else if (step_start) begin
      win_phase  <= 2'd0;
      win_second <= 1'b0;
      win_addr   <= 6'd0;
    end else if (win_full) begin
      win_addr <= win_addr + 6'd1;
      if (win_phase == 2'd2) begin
        win_second <= !win_second;
      end
      if (win_used) begin
        win_phase <= (win_phase == 2'd2) ? 2'd0 : win_phase + 2'd1;
      end
    end
  end

  logic carry_low_clock;
  logic carry_high_clock;

  tsr_clock_gate u_carry_low_gate (
    .clk         (clk),
    .enable      (win_full & (win_phase != 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (carry_low_clock)
  );

  tsr_clock_gate u_carry_high_gate (
    .clk         (clk),
    .enable      (win_full & (win_phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (carry_high_clock)
  );

  always_ff @(posedge carry_low_clock) begin
    win_carry_low <= win_phase[0] ? win_beat[119:80] : win_beat[159:120];
  end

  always_ff @(posedge carry_high_clock) begin
    win_carry_high <= win_beat[159:120];
  end

  // WINDOW WORD
  assign win_write = win_full;

  always_comb begin
    case (win_phase)
      2'd0:    win_wdata = win_beat[119:0];
      2'd1:    win_wdata = {win_beat[79:0], win_carry_low};
      default: win_wdata = win_second ? win_beat[159:40] : {win_beat[39:0], win_carry_high, win_carry_low};
    endcase
  end

  // PRIOR STAGE
  logic         pri_full;
  logic [143:0] pri_beat;
  logic [7:0]   pri_left;
  logic [7:0]   pri_left_next;
  logic         pri_full_next;
  logic         pri_take;
  logic         pri_odd;               // odd column of the beat

  assign pri_take = pri_valid & pri_ready;
  assign pri_left_next = step_start ? (load_tile ? 8'd128 : 8'd0) : pri_left - {7'd0, pri_take};
  assign pri_full_next = pri_take | (pri_full & !pri_odd);

  // The odd column is always written in its cycle, so the stage takes the next beat then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_full  <= 1'b0;
      pri_ready <= 1'b0;
      pri_left  <= 8'd0;
      pri_odd   <= 1'b0;
      pri_addr  <= 8'd0;
    end else begin
      pri_full  <= pri_full_next;
      pri_ready <= (pri_left_next != 8'd0) & (!pri_full_next | (pri_full & !pri_odd));
      pri_left  <= pri_left_next;
      if (step_start) begin
        pri_odd  <= 1'b0;
        pri_addr <= 8'd0;
      end else if (pri_full) begin
        pri_odd  <= !pri_odd;
        pri_addr <= pri_addr + 8'd1;
      end
    end
  end

  logic pri_beat_clock;

  tsr_clock_gate u_pri_beat_gate (
    .clk         (clk),
    .enable      (pri_ready),
    .test_enable (scan_en),
    .gated_clk   (pri_beat_clock)
  );

  always_ff @(posedge pri_beat_clock) begin
    pri_beat <= pri_data;
  end

  // PRIOR WORDS
  assign pri_write = pri_full;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      if (pri_odd) begin
        pval_wdata[10*row +: 10] = pri_beat[18*(row+4) +: 10];
        pwgt_wdata[8*row +: 8]   = pri_beat[18*(row+4)+10 +: 8];
      end else begin
        pval_wdata[10*row +: 10] = pri_beat[18*row +: 10];
        pwgt_wdata[8*row +: 8]   = pri_beat[18*row+10 +: 8];
      end
    end
  end

  // LOAD COMPLETION
  assign loads_done = (lr_left == 8'd0) & !lr_full & (win_left == 6'd0) & !win_full & (pri_left == 8'd0) & !pri_full;

endmodule

// Fusion unit: drains the accumulator and blends it with the prior tile.
module tsr_fuse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [4:0]   own_ux,
  input  logic [4:0]   own_uy,
  input  logic [2:0]   decay_shift,
  input  logic [9:0]   threshold,
  output logic         done,           // level, until the next start

  // RING HANDSHAKE WITH THE SCATTER
  input  logic [8:0]   scatter_column,
  output logic [8:0]   drain_column,

  // DRAIN PORTS
  output logic [1:0]   drain_read,
  output logic [9:0]   drain_entry,
  input  logic [39:0]  drain_sum,
  input  logic [19:0]  drain_weight,

  // PRIOR BANK
  output logic         pri_read,
  output logic [7:0]   pri_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  pval_rdata,     // in the cycle after the read
  input  logic [63:0]  pwgt_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // REGION ROWS FOR THE FALLBACK
  output logic         cur_req,
  output logic [5:0]   cur_addr,
  input  logic         cur_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cur_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // FUSED BEATS
  output logic         fus_valid,
  output logic [143:0] fus_data,
  output logic         fus_last,
  input  logic         fus_ready,

  // REJECTION COUNT
  output logic [1:0]   rejects         // cells of the pair in stage 3 whose prior was rejected
);
  logic pop;

  assign pop = fus_valid && fus_ready;

  // TILE PARAMETERS
  logic [4:0] offset_x;                // 16 - ux
  logic [4:0] offset_y;                // 16 - uy
  logic [2:0] tile_decay_shift;
  logic [9:0] tile_threshold;
  logic       tile_clock;

  tsr_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    if (!rst_n) begin
      offset_x <= 5'd16;
      offset_y <= 5'd16;
      tile_decay_shift <= 3'd0;
      tile_threshold <= 10'd0;
    end else begin
      offset_x <= 5'd16 - own_ux;
      offset_y <= 5'd16 - own_uy;
      tile_decay_shift <= decay_shift;
      tile_threshold <= threshold;
    end
  end

  // REGION ROW FETCH
  // Reads 0 to 3 bring the four rows of band 0. Each later band change takes two new rows in two
  // parts: samples -4 to 10 once column 30 of the old band has started, samples 11 to 20 once
  // column 0 of the new band has started, so four row slots are enough.
  function automatic logic fetch_due(input logic [5:1] count, input logic [8:0] column);
    if (count[5]) begin
      fetch_due = 1'b0;
    end else if (count[4:2] == 3'd0) begin
      fetch_due = 1'b1;
    end else if (count[1]) begin
      fetch_due = column > {1'b0, count[4:2], 5'd0};
    end else begin
      fetch_due = {1'b0, column} + 10'd1 >= {2'b0, count[4:2], 5'd0};
    end
  endfunction

  function automatic logic [5:0] fetch_address(input logic [4:0] count, input logic [2:0] base);
    logic [4:0] row;                   // offset from the first row of band 0
    if (count[4:2] == 3'd0) begin
      row = {3'd0, count[1:0]};
    end else begin
      row = {1'b0, count[4:2], 1'b0} + 5'd2 + {4'd0, count[0]};
    end
    fetch_address = 6'd16 + {3'd0, base} + {1'b0, row};
  endfunction

  logic [5:0] fetch_count;             // reads granted
  logic [5:0] fetch_after;
  logic       fetch_grant;
  logic [8:0] next_column;

  assign fetch_grant = cur_req && cur_grant;
  assign fetch_after = fetch_count + 6'd1;

  // The grant only picks between the two candidates, since it comes late from the bank arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count <= 6'd32;
      cur_req <= 1'b0;
      cur_addr <= 6'd0;
    end else if (start) begin
      fetch_count <= 6'd0;
      cur_req <= 1'b0;
    end else if (fetch_grant) begin
      fetch_count <= fetch_after;
      cur_req <= fetch_due(fetch_after[5:1], next_column);
      cur_addr <= fetch_address(fetch_after[4:0], offset_y[4:2]);
    end else if (!cur_req) begin
      cur_req <= fetch_due(fetch_count[5:1], next_column);
      cur_addr <= fetch_address(fetch_count[4:0], offset_y[4:2]);
    end
  end

  logic       fill;
  logic [1:0] fill_slot;
  logic       fill_left;
  logic       fill_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= fetch_grant && !start;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= cur_addr[1:0] - offset_y[3:2];
    fill_left <= (fetch_count[4:2] == 3'd0) || !fetch_count[1];
    fill_right <= (fetch_count[4:2] == 3'd0) || fetch_count[1];
  end

  // DRAIN ISSUE
  // A column is issued whole, rows 0 and 1 then rows 2 and 3 in the next cycle, so the pair
  // pipeline and the fallback stay one cycle apart.
  logic       issue_valid;
  logic       issue_half;
  logic [7:0] issue_column;
  logic [4:0] issue_position;
  logic [1:0] issue_fraction;
  logic [5:0] rows_needed;
  logic [1:0] beats_open;              // beats issued and not yet taken
  logic       credit;
  logic       launch;
  logic [6:0] column_sample;           // 2X - ux + 16

  always_comb begin
    if (next_column[7:5] == 3'd0) begin
      rows_needed = 6'd4;
    end else if (next_column[4:3] == 2'd0) begin
      rows_needed = {1'b0, next_column[7:5], 2'b10};
    end else begin
      rows_needed = {{1'b0, next_column[7:5]} + 4'd1, 2'b00};
    end
  end

  assign credit = (beats_open != 2'd3) || pop;
  assign launch = !next_column[8] && !(issue_valid && !issue_half) && (scatter_column > next_column) && (next_column[0] || credit) && (fetch_count >= rows_needed);
  assign column_sample = {1'b0, next_column[4:0], 1'b0} + {2'd0, offset_x};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= 9'h100;
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
      drain_column <= 9'd0;
      pri_read <= 1'b0;
      pri_addr <= 8'd0;
    end else if (start) begin
      next_column <= 9'd0;
      issue_valid <= 1'b0;
      issue_half <= 1'b0;
      drain_column <= 9'd0;
      pri_read <= 1'b1;
      pri_addr <= 8'd0;
    end else begin
      if (issue_valid && !issue_half) begin
        issue_half <= 1'b1;
      end else if (launch) begin
        issue_valid <= 1'b1;
        issue_half <= 1'b0;
        next_column <= next_column + 9'd1;
      end else begin
        issue_valid <= 1'b0;
      end
      if (issue_valid && issue_half) begin
        drain_column <= {1'b0, issue_column} + 9'd1;
      end
      pri_read <= issue_valid && !issue_half && (issue_column != 8'hff);
      pri_addr <= issue_column + 8'd1;
    end
  end

  // ISSUED COLUMN
  // These gates take launch directly, because it depends on scatter_column and fus_ready of the
  // same cycle and can't be registered a cycle earlier.
  logic issue_clock;
  logic position_clock;

  tsr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      ((launch && !start) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (!rst_n) begin
      issue_column <= 8'd0;
    end else begin
      issue_column <= next_column[7:0];
    end
  end

  tsr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    issue_position <= column_sample[6:2];
    issue_fraction <= column_sample[1:0];
  end

  assign drain_read = {2{issue_valid}};
  assign drain_entry = {issue_column[2:0], issue_half, 1'b1, issue_column[2:0], issue_half, 1'b0};

  // PRIOR WORD
  // The next column's word is read during the second half of a column and is valid in the bank
  // only in the cycle after. It is taken then, which is also the last cycle in which stage 1
  // uses the word of the column before, and it serves both halves of its own column.
  logic [39:0] prior_values;
  logic [31:0] prior_weights;
  logic        prior_arrive;
  logic        prior_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_arrive <= 1'b0;
    end else begin
      prior_arrive <= pri_read;
    end
  end

  tsr_clock_gate u_prior_gate (
    .clk         (clk),
    .enable      (prior_arrive),
    .test_enable (scan_en),
    .gated_clk   (prior_clock)
  );

  always_ff @(posedge prior_clock) begin
    prior_values <= pval_rdata[39:0];
    prior_weights <= pwgt_rdata[31:0];
  end

  // PAIR TAGS
  logic [7:1] stage_valid;
  logic [7:1] stage_half;
  logic [7:1] stage_odd;
  logic       band_odd_1;
  logic [4:0] position_1;
  logic [1:0] fraction_1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue_valid};
    end
  end

  // STAGE CLOCKS
  // The data of stage k + 1 is loaded only behind a valid pair in stage k, and every reader
  // takes it under that pair's valid.
  logic [6:1] stage_clock;

  for (genvar k = 1; k < 7; k++) begin : g_stage
    tsr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );
  end

  always_ff @(posedge clk) begin
    stage_half <= {stage_half[6:1], issue_half};
    stage_odd <= {stage_odd[6:1], issue_column[0]};
    band_odd_1 <= issue_column[5];
    position_1 <= issue_position;
    fraction_1 <= issue_fraction;
  end

  // FALLBACK
  logic [19:0] fallback;

  tsr_fuse_bilinear u_bilinear (
    .clk          (clk),
    .stage_clock  (stage_clock[5:1]),
    .scan_en      (scan_en),
    .fill         (fill),
    .fill_slot    (fill_slot),
    .fill_left    (fill_left),
    .fill_right   (fill_right),
    .fill_row     (cur_rdata[249:0]),
    .select_upper (band_odd_1 ^ stage_half[1]),
    .position     (position_1),
    .fraction_x   (fraction_1),
    .phase_y      (offset_y[1:0]),
    .merge_lower  (stage_half[5]),
    .fallback     (fallback)
  );

  // CELL ARITHMETIC
  logic [35:0] cell_pair;
  logic [1:0]  cell_rejected;

  for (genvar i = 0; i < 2; i++) begin : g_cell
    logic [20:0] dividend;
    logic [10:0] divisor;

    tsr_fuse_blend u_blend (
      .stage_clock  (stage_clock[2:1]),
      .decay_shift  (tile_decay_shift),
      .threshold    (tile_threshold),
      .sum          (drain_sum[20 * i +: 20]),
      .weight       (drain_weight[10 * i +: 10]),
      .prior_value  (stage_half[1] ? prior_values[20 + 10 * i +: 10] : prior_values[10 * i +: 10]),
      .prior_weight (stage_half[1] ? prior_weights[16 + 8 * i +: 8] : prior_weights[8 * i +: 8]),
      .dividend     (dividend),
      .divisor      (divisor),
      .rejected     (cell_rejected[i])
    );

    tsr_fuse_divider u_divider (
      .stage_clock (stage_clock[6:3]),
      .dividend    (dividend),
      .divisor     (divisor),
      .fallback    (fallback[10 * i +: 10]),
      .fused       (cell_pair[18 * i +: 18])
    );
  end

  assign rejects = stage_valid[3] ? cell_rejected : 2'b00;

  // BEAT BUFFER
  // Three beats cover the issue-to-output loop at full rate, and a beat is only issued with a free place.
  logic [143:0] beat_store [3];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   beats_ready;
  logic         beat_written;
  logic [6:0]   beat_count;

  assign beat_written = stage_valid[7] && stage_odd[7] && stage_half[7];

  // QUARTER GATES
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic        quarter_clock;
      logic [35:0] cells;

      tsr_clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (stage_valid[7] && write_slot == 2'(slot) && {stage_odd[7], stage_half[7]} == 2'(quarter)),
        .test_enable (scan_en),
        .gated_clk   (quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        cells <= cell_pair;
      end

      assign beat_store[slot][36 * quarter +: 36] = cells;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      beats_ready <= 2'd0;
      beats_open <= 2'd0;
      beat_count <= 7'd0;
    end else begin
      if (beat_written) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
        beat_count <= beat_count + 7'd1;
      end
      beats_ready <= beats_ready + {1'b0, beat_written} - {1'b0, pop};
      beats_open <= beats_open + {1'b0, launch && !next_column[0]} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (pop && fus_last) begin
      done <= 1'b1;
    end
  end

  assign fus_valid = beats_ready != 2'd0;
  assign fus_data = read_slot[1] ? beat_store[2] : (read_slot[0] ? beat_store[1] : beat_store[0]);
  assign fus_last = beat_count == 7'd127;

endmodule

// Region row store and bilinear upscale for the zero-weight fallback of one column.
module tsr_fuse_bilinear (
  input  logic         clk,
  input  logic [5:1]   stage_clock,    // fusion stages 1 to 5, each behind its valid
  input  logic         scan_en,

  // ROW STORE
  input  logic         fill,
  input  logic [1:0]   fill_slot,      // row offset modulo 4
  input  logic         fill_left,      // samples -4 to 10
  input  logic         fill_right,     // samples 11 to 20
  input  logic [249:0] fill_row,

  // SAMPLE SELECT, ROWS 0 AND 1 OF A COLUMN THEN ROWS 2 AND 3
  input  logic         select_upper,   // slots 2 and 3 instead of 0 and 1
  input  logic [4:0]   position,       // ix + 4
  input  logic [1:0]   fraction_x,
  input  logic [1:0]   phase_y,        // (-uy) mod 4

  // FALLBACK OF THE PAIR AT THE MERGE STAGE
  input  logic         merge_lower,    // rows 2 and 3
  output logic [19:0]  fallback
);

  // ROW STORE
  logic [249:0] row_store [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         left_clock;
    logic         right_clock;
    logic [149:0] left_samples;        // samples -4 to 10
    logic [99:0]  right_samples;       // samples 11 to 20

    tsr_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (fill && fill_slot == 2'(slot) && fill_left),
      .test_enable (scan_en),
      .gated_clk   (left_clock)
    );

    tsr_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (fill && fill_slot == 2'(slot) && fill_right),
      .test_enable (scan_en),
      .gated_clk   (right_clock)
    );

    always_ff @(posedge left_clock) begin
      left_samples <= fill_row[149:0];
    end

    always_ff @(posedge right_clock) begin
      right_samples <= fill_row[249:150];
    end

    assign row_store[slot] = {right_samples, left_samples};
  end

  // SAMPLE PAIRS
  logic [9:0] left_select [2];
  logic [9:0] right_select [2];
  logic [9:0] left_sample [2];
  logic [9:0] right_sample [2];
  logic [1:0] fraction_x_1;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      left_select[j] = 10'd0;
      right_select[j] = 10'd0;
      for (int x = 0; x < 24; x++) begin
        if (position == 5'(x)) begin
          left_select[j] = row_store[{select_upper, 1'(j)}][10 * x +: 10];
          right_select[j] = row_store[{select_upper, 1'(j)}][10 * x + 10 +: 10];
        end
      end
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    left_sample <= left_select;
    right_sample <= right_select;
    fraction_x_1 <= fraction_x;
  end

  // HORIZONTAL BLEND
  // (4 - f) a + f b is formed as 2 (f[1] ? b : a) + a + (f[0] ? b : a).
  logic [11:0] horizontal [2];
  logic [11:0] horizontal_previous [2];

  always_ff @(posedge stage_clock[2]) begin
    for (int j = 0; j < 2; j++) begin
      horizontal[j] <= {1'b0, fraction_x_1[1] ? right_sample[j] : left_sample[j], 1'b0} + {2'd0, left_sample[j]} + {2'd0, fraction_x_1[0] ? right_sample[j] : left_sample[j]};
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    for (int j = 0; j < 2; j++) begin
      horizontal_previous[j] <= horizontal[j];
    end
  end

  // VERTICAL BLEND
  // Valid in the cycle when rows 2 and 3 of the column are in horizontal and rows 0 and 1 in horizontal_previous.
  logic [11:0] row_blend [4];
  logic [1:0]  phase_odd;
  logic [9:0]  vertical [4];
  logic [19:0] upper_pair;
  logic [19:0] lower_pair;
  logic [19:0] lower_pair_late;

  assign row_blend[0] = horizontal_previous[0];
  assign row_blend[1] = horizontal_previous[1];
  assign row_blend[2] = horizontal[0];
  assign row_blend[3] = horizontal[1];
  assign phase_odd = phase_y + 2'd2;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0]  fraction_y;
      logic [1:0]  top_row;
      logic [11:0] top;
      logic [11:0] bottom;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] total;              // sixteenths, rounded off
      /* verilator lint_on UNUSEDSIGNAL */
      fraction_y = r[0] ? phase_odd : phase_y;
      top_row = 2'(r / 2) + ((r[0] && phase_y[1]) ? 2'd1 : 2'd0);
      top = row_blend[top_row];
      bottom = row_blend[top_row + 2'd1];
      total = {1'b0, fraction_y[1] ? bottom : top, 1'b0} + {2'd0, top} + {2'd0, fraction_y[0] ? bottom : top} + 14'd8;
      vertical[r] = total[13:4];
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    upper_pair <= {vertical[1], vertical[0]};
    lower_pair <= {vertical[3], vertical[2]};
  end

  always_ff @(posedge stage_clock[5]) begin
    lower_pair_late <= lower_pair;
  end

  assign fallback = merge_lower ? lower_pair_late : upper_pair;

endmodule

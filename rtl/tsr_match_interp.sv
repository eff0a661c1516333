// Bilinear samples of three horizontal candidates at one vertical fraction of a sub-sample pass.
module tsr_match_interp (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         vertical_enable, // a sub-sample pass is running
  input  logic         sample_enable,   // the blends are of a valid candidate row

  input  logic         half,            // candidates 2 quarter samples apart, else 1
  input  logic         half_x,          // centre on a half sample across
  input  logic [1:0]   fraction_y,      // weight of the lower row in quarters

  // WINDOW ROWS, 18 SAMPLES FROM ONE COLUMN LEFT OF THE CENTRE
  input  logic [179:0] row_upper,
  input  logic [179:0] row_lower,

  // 16 TIMES THE SAMPLE, BITS 13:3, CANDIDATE kx + 1 AT 176 (kx + 1) + 11 x
  output logic [527:0] sample
);

  logic [11:0] vertical [18];           // 4 times the vertical blend
  logic [12:0] pair [17];               // sum of two neighbouring blends
  logic        vertical_clock;
  logic        sample_clock;

  tsr_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (vertical_enable),
    .test_enable (scan_en),
    .gated_clk   (vertical_clock)
  );

  tsr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  // VERTICAL BLEND
  for (genvar m = 0; m < 18; m++) begin : g_column
    logic [9:0]  upper;
    logic [9:0]  lower;
    logic [9:0]  heavy;
    logic [10:0] pair_sum;
    logic [11:0] blend;

    assign upper = row_upper[10*m +: 10];
    assign lower = row_lower[10*m +: 10];

    // A weight of 3 on one row is the pair plus twice that row.
    assign heavy = fraction_y[1] ? lower : upper;
    assign pair_sum = {1'b0, upper} + {1'b0, lower};

    always_comb begin
      case (fraction_y)
        2'd0: blend = {upper, 2'b00};
        2'd2: blend = {pair_sum, 1'b0};
        default: blend = {1'b0, pair_sum} + {1'b0, heavy, 1'b0};
      endcase
    end

    always_ff @(posedge vertical_clock) begin
      vertical[m] <= blend;
    end
  end

  // HORIZONTAL BLEND
  for (genvar j = 0; j < 17; j++) begin : g_pair
    assign pair[j] = {1'b0, vertical[j]} + {1'b0, vertical[j+1]};
  end

  for (genvar x = 0; x < 16; x++) begin : g_sample
    logic [12:0] left_pair;
    logic [11:0] right_heavy;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] left;                  // bits 2:0 only carry into the rounding bit
    logic [13:0] centre;
    logic [13:0] right;
    /* verilator lint_on UNUSEDSIGNAL */

    assign left_pair = half_x ? pair[x+1] : pair[x];
    assign right_heavy = half_x ? vertical[x+2] : vertical[x+1];

    assign left = half ? {pair[x], 1'b0} : {1'b0, left_pair} + {1'b0, vertical[x+1], 1'b0};
    assign centre = half_x ? {pair[x+1], 1'b0} : {vertical[x+1], 2'b00};
    assign right = half ? {pair[x+1], 1'b0} : {1'b0, pair[x+1]} + {1'b0, right_heavy, 1'b0};

    always_ff @(posedge sample_clock) begin
      sample[11*x +: 11] <= left[13:3];
      sample[176 + 11*x +: 11] <= centre[13:3];
      sample[352 + 11*x +: 11] <= right[13:3];
    end
  end

endmodule

// Absolute differences of a block row against seven groups of eight reference samples, summed per group.
module tsr_match_sad (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         difference_enable, // a valid row is on the inputs
  input  logic         sum_enable,        // the differences are of a valid row

  input  logic         integer_pass,
  input  logic         right_half,      // integer pass: block samples 8 to 15
  input  logic [159:0] current,         // block row
  input  logic [139:0] window,          // integer pass: 14 window samples from dx = -3
  input  logic [527:0] sample,          // sub-sample passes: 3 candidates x 16 samples

  output logic [90:0]  sum              // 7 x 13
);

  logic [79:0] current_low;             // groups 0 to 2 and 6
  logic [79:0] current_high;            // groups 3 to 5
  logic [5:0]  group_integer;           // copies of integer_pass for the reference selects
  logic [9:0]  difference [7][8];
  logic        difference_clock;
  logic        sum_clock;

  // PASS SELECTS
  // The copies lag integer_pass by a cycle, which is safe because the pipeline is empty whenever
  // the pass changes. Each drives the selects of one group only.
  always_ff @(posedge clk) begin
    group_integer <= {6{integer_pass}};
  end

  // BLOCK SAMPLES
  // The integer pass takes one half row in all groups, the sub-sample passes the full row.
  assign current_low = (integer_pass && right_half) ? current[159:80] : current[79:0];
  assign current_high = (integer_pass && !right_half) ? current[79:0] : current[159:80];

  // ABSOLUTE DIFFERENCES
  tsr_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_enable),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  tsr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  for (genvar g = 0; g < 7; g++) begin : g_group
    for (genvar i = 0; i < 8; i++) begin : g_lane
      logic [9:0]  block_sample;
      logic [9:0]  reference;
      logic        round;
      logic [10:0] delta;

      if (g >= 3 && g < 6) begin : g_high
        assign block_sample = current_high[10*i +: 10];
      end else begin : g_low
        assign block_sample = current_low[10*i +: 10];
      end

      if (g < 6) begin : g_shared
        localparam int Slot = 11 * (16 * (g % 3) + 8 * (g / 3) + i);

        assign reference = group_integer[g] ? window[10*(i+g) +: 10] : sample[Slot+1 +: 10];
        assign round = !group_integer[g] && sample[Slot];
      end else begin : g_integer
        assign reference = window[10*(i+g) +: 10];
        assign round = 1'b0;
      end

      assign delta = {1'b0, block_sample} - {1'b0, reference} - {10'd0, round};

      always_ff @(posedge difference_clock) begin
        difference[g][i] <= delta[10] ? 10'(-delta) : delta[9:0];
      end
    end

    // GROUP SUM
    always_ff @(posedge sum_clock) begin
      sum[13*g +: 13] <= 13'(difference[g][0]) + 13'(difference[g][1]) + 13'(difference[g][2])
                       + 13'(difference[g][3]) + 13'(difference[g][4]) + 13'(difference[g][5])
                       + 13'(difference[g][6]) + 13'(difference[g][7]);
    end
  end

endmodule

// Restoring divider of one cell, two quotient bits a stage, with the clip and the fallback select.
module tsr_fuse_divider (
  input  logic [6:3]  stage_clock,     // fusion stages 3 to 6, each behind its valid
  input  logic [20:0] dividend,
  input  logic [10:0] divisor,
  input  logic [9:0]  fallback,        // sampled two cycles after the dividend
  output logic [17:0] fused            // weight above value, combinational in the fifth cycle
);

  // One quotient bit: subtract the divisor at the given place where it fits.
  function automatic logic [21:0] divide_step(input logic [20:0] remainder, input logic [10:0] divisor_in, input int place);
    logic [21:0] scaled;
    logic [21:0] difference;
    scaled = {11'd0, divisor_in} << place;
    difference = {1'b0, remainder} - scaled;
    if (difference[21]) begin
      divide_step = {1'b0, remainder};
    end else begin
      divide_step = {1'b1, difference[20:0]};
    end
  endfunction

  // BITS 9 AND 8, OVERFLOW
  logic [21:0] step_9;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_8;             // upper bits are zero below the divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] remainder_a;
  logic [10:0] divisor_a;
  logic [1:0]  quotient_a;
  logic        overflow_a;

  assign step_9 = divide_step(dividend, divisor, 9);
  assign step_8 = divide_step(step_9[20:0], divisor, 8);

  always_ff @(posedge stage_clock[3]) begin
    remainder_a <= step_8[18:0];
    divisor_a <= divisor;
    quotient_a <= {step_9[21], step_8[21]};
    overflow_a <= dividend[20:10] >= divisor;
  end

  // BITS 7 AND 6
  logic [21:0] step_7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_6;             // upper bits are zero below the divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] remainder_b;
  logic [10:0] divisor_b;
  logic [3:0]  quotient_b;
  logic        overflow_b;

  assign step_7 = divide_step({2'd0, remainder_a}, divisor_a, 7);
  assign step_6 = divide_step(step_7[20:0], divisor_a, 6);

  always_ff @(posedge stage_clock[4]) begin
    remainder_b <= step_6[16:0];
    divisor_b <= divisor_a;
    quotient_b <= {quotient_a, step_7[21], step_6[21]};
    overflow_b <= overflow_a;
  end

  // BITS 5 AND 4, FALLBACK
  // With a zero divisor every later step subtracts nothing, so the fallback value rides in the remainder.
  logic [21:0] step_5;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_4;             // upper bits are zero below the divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] remainder_c;
  logic [10:0] divisor_c;
  logic [5:0]  quotient_c;
  logic        overflow_c;

  assign step_5 = divide_step({4'd0, remainder_b}, divisor_b, 5);
  assign step_4 = divide_step(step_5[20:0], divisor_b, 4);

  always_ff @(posedge stage_clock[5]) begin
    remainder_c <= (divisor_b == 11'd0) ? {5'd0, fallback} : step_4[14:0];
    divisor_c <= divisor_b;
    quotient_c <= {quotient_b, step_5[21], step_4[21]};
    overflow_c <= overflow_b;
  end

  // BITS 3 AND 2
  logic [21:0] step_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_2;             // upper bits are zero below the divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] remainder_d;
  logic [10:0] divisor_d;
  logic [7:0]  quotient_d;
  logic        overflow_d;

  assign step_3 = divide_step({6'd0, remainder_c}, divisor_c, 3);
  assign step_2 = divide_step(step_3[20:0], divisor_c, 2);

  always_ff @(posedge stage_clock[6]) begin
    remainder_d <= step_2[12:0];
    divisor_d <= divisor_c;
    quotient_d <= {quotient_c, step_3[21], step_2[21]};
    overflow_d <= overflow_c;
  end

  // BITS 1 AND 0, CLIP AND SELECT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] step_1;             // upper bits are zero below the divisor
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bit_0;
  logic [9:0]  mean;
  logic [7:0]  total_weight;

  assign step_1 = divide_step({8'd0, remainder_d}, divisor_d, 1);
  assign bit_0 = step_1[11:0] >= {1'b0, divisor_d};
  assign mean = overflow_d ? 10'h3ff : {quotient_d, step_1[21], bit_0};
  assign total_weight = (divisor_d[10:8] != 3'd0) ? 8'hff : divisor_d[7:0];
  assign fused = {total_weight, (divisor_d == 11'd0) ? remainder_d[9:0] : mean};

endmodule

// Prior decay, rejection test and the rounded-mean operands of one cell.
module tsr_fuse_blend (
  input  logic [2:1]  stage_clock,     // fusion stages 1 and 2, each behind its valid
  input  logic [2:0]  decay_shift,
  input  logic [9:0]  threshold,
  input  logic [19:0] sum,             // S
  input  logic [9:0]  weight,          // W
  input  logic [9:0]  prior_value,     // P0
  input  logic [7:0]  prior_weight,    // Wp0
  output logic [20:0] dividend,        // S + P0 * Wp + (D >> 1), two cycles later
  output logic [10:0] divisor,         // D = W + Wp
  output logic        rejected         // Wd > 0 and the prior dropped, with the divisor
);

  // DECAY AND SPLIT PRODUCTS
  // P0 * W and T * W are split at bit 5 of W so that no stage holds a full 10 x 10 product.
  logic [7:0]  decayed;
  logic [19:0] sum_1;
  logic [9:0]  weight_1;
  logic [9:0]  value_1;
  logic [7:0]  decayed_1;
  logic [14:0] value_low_1;
  logic [14:0] value_high_1;
  logic [14:0] limit_low_1;
  logic [14:0] limit_high_1;

  assign decayed = prior_weight - (prior_weight >> decay_shift);

  always_ff @(posedge stage_clock[1]) begin
    sum_1 <= sum;
    weight_1 <= weight;
    value_1 <= prior_value;
    decayed_1 <= decayed;
    value_low_1 <= prior_value * weight[4:0];
    value_high_1 <= prior_value * weight[9:5];
    limit_low_1 <= threshold * weight[4:0];
    limit_high_1 <= threshold * weight[9:5];
  end

  // REJECTION
  logic [20:0] expected;               // P0 * W
  logic [20:0] limit;                  // T * W
  logic [21:0] upper_bound;
  logic [21:0] sum_plus_limit;
  logic        reject;

  assign expected = {6'd0, value_low_1} + {1'b0, value_high_1, 5'd0};
  assign limit = {6'd0, limit_low_1} + {1'b0, limit_high_1, 5'd0};
  assign upper_bound = {1'b0, expected} + {1'b0, limit};
  assign sum_plus_limit = {2'd0, sum_1} + {1'b0, limit};
  assign reject = (weight_1 != 10'd0) && (({2'd0, sum_1} > upper_bound) || (sum_plus_limit < {1'b0, expected}));

  // WEIGHTED SUM AND TOTAL WEIGHT
  // Half of D is added as the halves of W and Wd plus their common low bit, so the sum stays one adder tree.
  logic [20:0] prior_product;
  logic [20:0] kept_sum;
  logic [20:0] dropped_sum;

  assign prior_product = {11'd0, value_1} * {13'd0, decayed_1};
  assign kept_sum = {1'b0, sum_1} + prior_product + {12'd0, weight_1[9:1]} + {14'd0, decayed_1[7:1]} + {20'd0, weight_1[0] & decayed_1[0]};
  assign dropped_sum = {1'b0, sum_1} + {12'd0, weight_1[9:1]};

  always_ff @(posedge stage_clock[2]) begin
    dividend <= reject ? dropped_sum : kept_sum;
    divisor <= reject ? {1'b0, weight_1} : {1'b0, weight_1} + {3'd0, decayed_1};
    rejected <= reject && (decayed_1 != 8'd0);
  end

endmodule

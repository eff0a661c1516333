// One scatter stream: a cached region row segment and the head of its visits.
module tsr_scatter_stream #(
  parameter int SAMPLES    = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BAND SET-UP
  input  logic                  init,
  input  logic                  init_valid,
  input  logic [5:0]            init_head,
  input  logic [INDEX_BITS-1:0] init_index,
  input  logic [INDEX_BITS-1:0] last_index,

  // ROW SEGMENT
  input  logic                  capture,
  input  logic [10*SAMPLES-1:0] row_data,

  // VISITS
  input  logic                  pick,
  output logic                  active,
  output logic                  last,          // the head sample is the last of the segment
  output logic [5:0]            head,          // landing column of the head sample plus one
  output logic [9:0]            sample
);

  logic [10*SAMPLES-1:0] segment;
  logic [INDEX_BITS-1:0] index;
  logic                  segment_clock;

  tsr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment <= row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (init) begin
      active <= init_valid;
    end else if (pick && last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      head  <= init_head;
      index <= init_index;
    end else if (pick) begin
      head  <= head + 6'd2;
      index <= index + 1'b1;
    end
  end

  assign last   = index == last_index;
  assign sample = segment[10*index +: 10];

endmodule

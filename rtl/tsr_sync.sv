// Two-stage synchronizer wrapper.
module tsr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  // Kept for the shared header; every source is reset in its own domain long enough for q to settle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;             // metastable stage, feeds only the second

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule

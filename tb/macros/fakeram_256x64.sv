// Behavioral model of the fakeram_256x64 macro: registered read of the old word, whole-word write.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  memory [256];

  // An access with an unknown enable, write or address corrupts the whole array, as the macro may.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule

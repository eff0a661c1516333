// Current-block SRAM wrapper: holds the last read word while the macro is idle.
module tsr_sram_64x256 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic [255:0] held_rdata;
  logic         read_last;

  fakeram7_64x256 u_ram (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // READ DATA HOLD
  always_ff @(posedge clk) begin
    read_last <= read;
  end

  // The hold register reloads what the wrapper shows, so it shares the output multiplexer.
  always_ff @(posedge clk) begin
    held_rdata <= rdata;
  end

  assign rdata = read_last ? macro_rdata : held_rdata;

endmodule

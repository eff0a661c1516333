// Current-block SRAM wrapper around the 64x256 macro.
module tsr_sram_64x256 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata           // valid only in the cycle after a read
);

  fakeram7_64x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (read | write)
  );

endmodule

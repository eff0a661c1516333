// Prior SRAM wrapper around the 256x64 macro.
module tsr_sram_256x64 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata           // valid only in the cycle after a read
);

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (read | write)
  );

endmodule

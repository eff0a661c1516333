// Prior SRAM wrapper: holds the last read word while the macro is idle.
module tsr_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] held_rdata;
  logic         read_last;
  logic         hold_clock;

  fakeram_256x64 u_ram (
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

  tsr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_rdata <= macro_rdata;
  end

  assign rdata = read_last ? macro_rdata : held_rdata;

endmodule

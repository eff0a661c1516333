// One-lane 8K60 derivative of the upscaler, a macro of its own.
module woodpecker_tsr_8k60 (
  input  logic         clk,
  input  logic         rst_n,

  // LOW-RES SAMPLES
  input  logic [79:0]  s_lr_tdata,
  input  logic         s_lr_tvalid,
  output logic         s_lr_tready,
  input  logic         s_lr_tlast,

  // PREVIOUS-FRAME WINDOWS
  input  logic [159:0] s_win_tdata,
  input  logic         s_win_tvalid,
  output logic         s_win_tready,
  input  logic         s_win_tlast,

  // PRIOR PLANES
  input  logic [143:0] s_pri_tdata,
  input  logic         s_pri_tvalid,
  output logic         s_pri_tready,
  input  logic         s_pri_tlast,

  // FUSED PLANES
  output logic [143:0] m_fus_tdata,
  output logic         m_fus_tvalid,
  input  logic         m_fus_tready,
  output logic         m_fus_tlast,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  woodpecker_tsr #(
    .LANES (1)
  ) u_tsr (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_lr_tdata   (s_lr_tdata),
    .s_lr_tvalid  (s_lr_tvalid),
    .s_lr_tready  (s_lr_tready),
    .s_lr_tlast   (s_lr_tlast),
    .s_win_tdata  (s_win_tdata),
    .s_win_tvalid (s_win_tvalid),
    .s_win_tready (s_win_tready),
    .s_win_tlast  (s_win_tlast),
    .s_pri_tdata  (s_pri_tdata),
    .s_pri_tvalid (s_pri_tvalid),
    .s_pri_tready (s_pri_tready),
    .s_pri_tlast  (s_pri_tlast),
    .m_fus_tdata  (m_fus_tdata),
    .m_fus_tvalid (m_fus_tvalid),
    .m_fus_tready (m_fus_tready),
    .m_fus_tlast  (m_fus_tlast),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule

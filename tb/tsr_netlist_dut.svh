// Ports and instance of the netlist under test, shared by the netlist benches.
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [79:0] s_lr_tdata = '0;
  logic s_lr_tvalid = 1'b0;
  logic s_lr_tready;
  logic s_lr_tlast = 1'b0;
  logic [159:0] s_win_tdata = '0;
  logic s_win_tvalid = 1'b0;
  logic s_win_tready;
  logic s_win_tlast = 1'b0;
  logic [143:0] s_pri_tdata = '0;
  logic s_pri_tvalid = 1'b0;
  logic s_pri_tready;
  logic s_pri_tlast = 1'b0;
  logic [143:0] m_fus_tdata;
  logic m_fus_tvalid;
  logic m_fus_tready = 1'b0;
  logic m_fus_tlast;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // The one-lane derivative has its own top, with the same ports.
`ifdef TSR_8K60
  woodpecker_tsr_8k60 dut (
`else
  woodpecker_tsr dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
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

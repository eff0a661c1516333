// One stripe lane: matcher, scatter, accumulator, fusion, lane control and eight SRAMs.
module tsr_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STEP CONTROL
  input  logic         step_start,
  input  logic         step_load,
  input  logic         match_en,
  input  logic         tile_en,
  input  logic         load_block,
  input  logic         load_tile,
  input  logic [7:0]   block_row,
  input  logic [7:0]   block_col,
  input  logic [7:0]   tile_row,
  input  logic [7:0]   tile_col,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_rows,
  input  logic [3:0]   cfg_sad_shift,
  input  logic [2:0]   cfg_decay_shift,
  input  logic [9:0]   cfg_threshold,
  output logic         lane_done,

  // STREAM BEATS OF THIS LANE
  input  logic         lr_valid,
  input  logic [79:0]  lr_data,
  output logic         lr_ready,
  input  logic         win_valid,
  input  logic [159:0] win_data,
  output logic         win_ready,
  input  logic         pri_valid,
  input  logic [143:0] pri_data,
  output logic         pri_ready,
  output logic         fus_valid,
  output logic [143:0] fus_data,
  output logic         fus_last,
  input  logic         fus_ready,
  output logic [1:0]   fus_rejects,    // cells whose prior the fusion rejected, this cycle

  // BLOCK RESULTS TO THE GLOBAL VECTOR
  output logic         vec_valid,
  output logic [4:0]   vec_ux,
  output logic [4:0]   vec_uy,
  output logic [3:0]   vec_conf,

  // SEAM VECTORS
  output logic         seam_out_valid,
  output logic [13:0]  seam_out,
  output logic [7:0]   seam_out_row,
  input  logic         seam_in_valid,
  input  logic [13:0]  seam_in,
  input  logic [7:0]   seam_in_row
);

  // LANE CONTROL SIGNALS
  logic         match_start;
  logic         match_done;
  logic         match_cur_req;
  logic [5:0]   match_cur_addr;
  logic         match_cur_grant;
  logic [255:0] match_cur_rdata;
  logic         match_win_read;
  logic [7:0]   match_win_addr;
  logic [127:0] match_win_rdata;
  logic         match_vec_valid;
  logic [4:0]   match_vec_ux;
  logic [4:0]   match_vec_uy;
  logic [3:0]   match_vec_conf;
  logic         scatter_start;
  logic         scatter_done;
  logic [8:0]   group_exists;
  logic [35:0]  group_conf;
  logic [44:0]  group_ux;
  logic [44:0]  group_uy;
  logic         scatter_cur_req;
  logic [5:0]   scatter_cur_addr;
  logic         scatter_cur_grant;
  logic         fuse_start;
  logic         fuse_done;
  logic [4:0]   own_ux;
  logic [4:0]   own_uy;
  logic         fuse_cur_req;
  logic [5:0]   fuse_cur_addr;
  logic         fuse_cur_grant;
  logic [255:0] tile_cur_rdata;
  logic         fuse_pri_read;
  logic [7:0]   fuse_pri_addr;
  logic [63:0]  fuse_pval_rdata;
  logic [63:0]  fuse_pwgt_rdata;

  // SRAM PORTS
  logic         cur0_read;
  logic         cur0_write;
  logic [5:0]   cur0_addr;
  logic         cur1_read;
  logic         cur1_write;
  logic [5:0]   cur1_addr;
  logic [255:0] cur_wdata;
  logic [255:0] cur0_rdata;
  logic [255:0] cur1_rdata;
  logic         win0_read;
  logic         win0_write;
  logic [7:0]   win0_addr;
  logic         win1_read;
  logic         win1_write;
  logic [7:0]   win1_addr;
  logic [127:0] win_wdata;
  logic [127:0] win0_rdata;
  logic [127:0] win1_rdata;
  logic         pri0_read;
  logic         pri0_write;
  logic [7:0]   pri0_addr;
  logic         pri1_read;
  logic         pri1_write;
  logic [7:0]   pri1_addr;
  logic [63:0]  pval_wdata;
  logic [63:0]  pwgt_wdata;
  logic [63:0]  pval0_rdata;
  logic [63:0]  pwgt0_rdata;
  logic [63:0]  pval1_rdata;
  logic [63:0]  pwgt1_rdata;

  // UNIT LINKS
  logic [3:0]   tap_valid;
  logic [19:0]  tap_entry;
  logic [23:0]  tap_weight;
  logic [63:0]  tap_value;
  logic [8:0]   scatter_column;
  logic [8:0]   drain_column;
  logic [1:0]   drain_read;
  logic [9:0]   drain_entry;
  logic [39:0]  drain_sum;
  logic [19:0]  drain_weight;

  // BLOCK MATCHER
  tsr_match u_match (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (match_start),
    .sad_shift (cfg_sad_shift),
    .done      (match_done),
    .cur_req   (match_cur_req),
    .cur_addr  (match_cur_addr),
    .cur_grant (match_cur_grant),
    .cur_rdata (match_cur_rdata),
    .win_read  (match_win_read),
    .win_addr  (match_win_addr),
    .win_rdata (match_win_rdata),
    .vec_valid (match_vec_valid),
    .vec_ux    (match_vec_ux),
    .vec_uy    (match_vec_uy),
    .vec_conf  (match_vec_conf),
    // verilator lint_off PINCONNECTEMPTY
    .vec_sad   ()                      // the lane forwards no SAD
    // verilator lint_on PINCONNECTEMPTY
  );

  // SCATTER UNIT
  tsr_scatter u_scatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (scatter_start),
    .group_exists   (group_exists),
    .group_conf     (group_conf),
    .group_ux       (group_ux),
    .group_uy       (group_uy),
    .done           (scatter_done),
    .cur_req        (scatter_cur_req),
    .cur_addr       (scatter_cur_addr),
    .cur_grant      (scatter_cur_grant),
    .cur_rdata      (tile_cur_rdata),
    .tap_valid      (tap_valid),
    .tap_entry      (tap_entry),
    .tap_weight     (tap_weight),
    .tap_value      (tap_value),
    .scatter_column (scatter_column),
    .drain_column   (drain_column)
  );

  // ACCUMULATOR REGISTER FILE
  tsr_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tap_valid    (tap_valid),
    .tap_entry    (tap_entry),
    .tap_weight   (tap_weight),
    .tap_value    (tap_value),
    .drain_read   (drain_read),
    .drain_entry  (drain_entry),
    .drain_sum    (drain_sum),
    .drain_weight (drain_weight)
  );

  // FUSION UNIT
  tsr_fuse u_fuse (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (fuse_start),
    .own_ux         (own_ux),
    .own_uy         (own_uy),
    .decay_shift    (cfg_decay_shift),
    .threshold      (cfg_threshold),
    .done           (fuse_done),
    .scatter_column (scatter_column),
    .drain_column   (drain_column),
    .drain_read     (drain_read),
    .drain_entry    (drain_entry),
    .drain_sum      (drain_sum),
    .drain_weight   (drain_weight),
    .pri_read       (fuse_pri_read),
    .pri_addr       (fuse_pri_addr),
    .pval_rdata     (fuse_pval_rdata),
    .pwgt_rdata     (fuse_pwgt_rdata),
    .cur_req        (fuse_cur_req),
    .cur_addr       (fuse_cur_addr),
    .cur_grant      (fuse_cur_grant),
    .cur_rdata      (tile_cur_rdata),
    .fus_valid      (fus_valid),
    .fus_data       (fus_data),
    .fus_last       (fus_last),
    .fus_ready      (fus_ready),
    .rejects        (fus_rejects)
  );

  // LANE CONTROL
  tsr_lane_ctrl #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_lane_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .step_start        (step_start),
    .step_load         (step_load),
    .match_en          (match_en),
    .tile_en           (tile_en),
    .load_block        (load_block),
    .load_tile         (load_tile),
    .block_row         (block_row),
    .block_col         (block_col),
    .tile_row          (tile_row),
    .tile_col          (tile_col),
    .cfg_width         (cfg_width),
    .cfg_rows          (cfg_rows),
    .lane_done         (lane_done),
    .lr_valid          (lr_valid),
    .lr_data           (lr_data),
    .lr_ready          (lr_ready),
    .win_valid         (win_valid),
    .win_data          (win_data),
    .win_ready         (win_ready),
    .pri_valid         (pri_valid),
    .pri_data          (pri_data),
    .pri_ready         (pri_ready),
    .fus_valid         (fus_valid),
    .fus_last          (fus_last),
    .fus_ready         (fus_ready),
    .vec_valid         (vec_valid),
    .vec_ux            (vec_ux),
    .vec_uy            (vec_uy),
    .vec_conf          (vec_conf),
    .seam_out_valid    (seam_out_valid),
    .seam_out          (seam_out),
    .seam_out_row      (seam_out_row),
    .seam_in_valid     (seam_in_valid),
    .seam_in           (seam_in),
    .seam_in_row       (seam_in_row),
    .match_start       (match_start),
    .match_done        (match_done),
    .match_cur_req     (match_cur_req),
    .match_cur_addr    (match_cur_addr),
    .match_cur_grant   (match_cur_grant),
    .match_cur_rdata   (match_cur_rdata),
    .match_win_read    (match_win_read),
    .match_win_addr    (match_win_addr),
    .match_win_rdata   (match_win_rdata),
    .match_vec_valid   (match_vec_valid),
    .match_vec_ux      (match_vec_ux),
    .match_vec_uy      (match_vec_uy),
    .match_vec_conf    (match_vec_conf),
    .scatter_start     (scatter_start),
    .scatter_done      (scatter_done),
    .group_exists      (group_exists),
    .group_conf        (group_conf),
    .group_ux          (group_ux),
    .group_uy          (group_uy),
    .scatter_cur_req   (scatter_cur_req),
    .scatter_cur_addr  (scatter_cur_addr),
    .scatter_cur_grant (scatter_cur_grant),
    .fuse_start        (fuse_start),
    .fuse_done         (fuse_done),
    .own_ux            (own_ux),
    .own_uy            (own_uy),
    .fuse_cur_req      (fuse_cur_req),
    .fuse_cur_addr     (fuse_cur_addr),
    .fuse_cur_grant    (fuse_cur_grant),
    .tile_cur_rdata    (tile_cur_rdata),
    .fuse_pri_read     (fuse_pri_read),
    .fuse_pri_addr     (fuse_pri_addr),
    .fuse_pval_rdata   (fuse_pval_rdata),
    .fuse_pwgt_rdata   (fuse_pwgt_rdata),
    .cur0_read         (cur0_read),
    .cur0_write        (cur0_write),
    .cur0_addr         (cur0_addr),
    .cur1_read         (cur1_read),
    .cur1_write        (cur1_write),
    .cur1_addr         (cur1_addr),
    .cur_wdata         (cur_wdata),
    .cur0_rdata        (cur0_rdata),
    .cur1_rdata        (cur1_rdata),
    .win0_read         (win0_read),
    .win0_write        (win0_write),
    .win0_addr         (win0_addr),
    .win1_read         (win1_read),
    .win1_write        (win1_write),
    .win1_addr         (win1_addr),
    .win_wdata         (win_wdata),
    .win0_rdata        (win0_rdata),
    .win1_rdata        (win1_rdata),
    .pri0_read         (pri0_read),
    .pri0_write        (pri0_write),
    .pri0_addr         (pri0_addr),
    .pri1_read         (pri1_read),
    .pri1_write        (pri1_write),
    .pri1_addr         (pri1_addr),
    .pval_wdata        (pval_wdata),
    .pwgt_wdata        (pwgt_wdata),
    .pval0_rdata       (pval0_rdata),
    .pwgt0_rdata       (pwgt0_rdata),
    .pval1_rdata       (pval1_rdata),
    .pwgt1_rdata       (pwgt1_rdata)
  );

  // WINDOW SRAMS
  tsr_sram_256x128 u_win0 (
    .clk     (clk),
    .read    (win0_read),
    .write   (win0_write),
    .addr    (win0_addr),
    .wdata   (win_wdata),
    .rdata   (win0_rdata)
  );

  tsr_sram_256x128 u_win1 (
    .clk     (clk),
    .read    (win1_read),
    .write   (win1_write),
    .addr    (win1_addr),
    .wdata   (win_wdata),
    .rdata   (win1_rdata)
  );

  // CURRENT-BLOCK SRAMS
  tsr_sram_64x256 u_cur0 (
    .clk     (clk),
    .read    (cur0_read),
    .write   (cur0_write),
    .addr    (cur0_addr),
    .wdata   (cur_wdata),
    .rdata   (cur0_rdata)
  );

  tsr_sram_64x256 u_cur1 (
    .clk     (clk),
    .read    (cur1_read),
    .write   (cur1_write),
    .addr    (cur1_addr),
    .wdata   (cur_wdata),
    .rdata   (cur1_rdata)
  );

  // PRIOR SRAMS
  tsr_sram_256x64 u_pval0 (
    .clk     (clk),
    .read    (pri0_read),
    .write   (pri0_write),
    .addr    (pri0_addr),
    .wdata   (pval_wdata),
    .rdata   (pval0_rdata)
  );

  tsr_sram_256x64 u_pval1 (
    .clk     (clk),
    .read    (pri1_read),
    .write   (pri1_write),
    .addr    (pri1_addr),
    .wdata   (pval_wdata),
    .rdata   (pval1_rdata)
  );

  tsr_sram_256x64 u_pwgt0 (
    .clk     (clk),
    .read    (pri0_read),
    .write   (pri0_write),
    .addr    (pri0_addr),
    .wdata   (pwgt_wdata),
    .rdata   (pwgt0_rdata)
  );

  tsr_sram_256x64 u_pwgt1 (
    .clk     (clk),
    .read    (pri1_read),
    .write   (pri1_write),
    .addr    (pri1_addr),
    .wdata   (pwgt_wdata),
    .rdata   (pwgt1_rdata)
  );

endmodule

// Luma temporal super-resolution upscaler with two stripe lanes.
module woodpecker_tsr #(
  parameter int LANES = 2
) (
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

  // RESETS
  logic core_rst_n;
  logic core_port_en;
  logic apb_up;
  logic apb_rst_n;
  logic apb_port_en;
  logic core_up;

  tsr_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .core_port_en (core_port_en),
    .apb_up       (apb_up),
    .apb_rst_n    (apb_rst_n),
    .apb_port_en  (apb_port_en),
    .core_up      (core_up)
  );

  // REGISTERS
  logic        reg_run;
  logic [7:0]  reg_width;
  logic [7:0]  reg_rows;
  logic [3:0]  reg_sad_shift;
  logic [3:0]  reg_reliable_min;
  logic [2:0]  reg_decay_shift;
  logic [9:0]  reg_threshold;
  logic        copy_ready;
  logic        copy_busy;
  logic [15:0] copy_frames;
  logic [7:0]  copy_centre_x;
  logic [7:0]  copy_centre_y;
  logic [15:0] copy_centre_frame;
  logic [25:0] copy_rejected;
  logic [2:0]  copy_errors;

  tsr_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_port_en       (apb_port_en),
    .core_up           (core_up),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .reg_run           (reg_run),
    .reg_width         (reg_width),
    .reg_rows          (reg_rows),
    .reg_sad_shift     (reg_sad_shift),
    .reg_reliable_min  (reg_reliable_min),
    .reg_decay_shift   (reg_decay_shift),
    .reg_threshold     (reg_threshold),
    .copy_ready        (copy_ready),
    .copy_busy         (copy_busy),
    .copy_frames       (copy_frames),
    .copy_centre_x     (copy_centre_x),
    .copy_centre_y     (copy_centre_y),
    .copy_centre_frame (copy_centre_frame),
    .copy_rejected     (copy_rejected),
    .copy_errors       (copy_errors)
  );

  // CROSSINGS
  logic        run;
  logic        cfg_request;
  logic        cfg_done;
  logic        cfg_commit;
  logic [7:0]  snap_width;
  logic [7:0]  snap_rows;
  logic [3:0]  snap_sad_shift;
  logic [3:0]  snap_reliable_min;
  logic [2:0]  snap_decay_shift;
  logic [9:0]  snap_threshold;
  logic        busy;
  logic [15:0] frames;
  logic [7:0]  centre_x;
  logic [7:0]  centre_y;
  logic [15:0] centre_frame;
  logic [2:0]  stream_errors;
  logic [2:0]  errors_taken;
  logic [25:0] rejected;

  tsr_cdc u_cdc (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .apb_up              (apb_up),
    .run                 (run),
    .cfg_request         (cfg_request),
    .cfg_done            (cfg_done),
    .cfg_commit          (cfg_commit),
    .cfg_width           (snap_width),
    .cfg_rows            (snap_rows),
    .cfg_sad_shift       (snap_sad_shift),
    .cfg_reliable_min    (snap_reliable_min),
    .cfg_decay_shift     (snap_decay_shift),
    .cfg_threshold       (snap_threshold),
    .status_busy         (busy),
    .status_frames       (frames),
    .status_centre_x     (centre_x),
    .status_centre_y     (centre_y),
    .status_centre_frame (centre_frame),
    .status_errors       (stream_errors),
    .status_rejected     (rejected),
    .errors_taken        (errors_taken),
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .core_up             (core_up),
    .reg_run             (reg_run),
    .reg_width           (reg_width),
    .reg_rows            (reg_rows),
    .reg_sad_shift       (reg_sad_shift),
    .reg_reliable_min    (reg_reliable_min),
    .reg_decay_shift     (reg_decay_shift),
    .reg_threshold       (reg_threshold),
    .copy_ready          (copy_ready),
    .copy_busy           (copy_busy),
    .copy_frames         (copy_frames),
    .copy_centre_x       (copy_centre_x),
    .copy_centre_y       (copy_centre_y),
    .copy_centre_frame   (copy_centre_frame),
    .copy_rejected       (copy_rejected),
    .copy_errors         (copy_errors)
  );

  // SCHEDULER
  logic        frame_start;
  logic        frame_done;
  logic        centre_update;
  logic        step_start;
  logic        step_load;
  logic        match_en;
  logic        tile_en;
  logic        load_block;
  logic        load_tile;
  logic [7:0]  block_row;
  logic [7:0]  block_col;
  logic [7:0]  tile_row;
  logic [7:0]  tile_col;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_rows;
  logic [3:0]  cfg_sad_shift;
  logic [3:0]  cfg_reliable_min;
  logic [2:0]  cfg_decay_shift;
  logic [9:0]  cfg_threshold;
  logic [1:0]  lane_done;

  tsr_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .run               (run),
    .apb_up            (apb_up),
    .busy              (busy),
    .frames            (frames),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .centre_update     (centre_update),
    .cfg_request       (cfg_request),
    .cfg_done          (cfg_done),
    .cfg_commit        (cfg_commit),
    .snap_width        (snap_width),
    .snap_rows         (snap_rows),
    .snap_sad_shift    (snap_sad_shift),
    .snap_reliable_min (snap_reliable_min),
    .snap_decay_shift  (snap_decay_shift),
    .snap_threshold    (snap_threshold),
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
    .cfg_sad_shift     (cfg_sad_shift),
    .cfg_reliable_min  (cfg_reliable_min),
    .cfg_decay_shift   (cfg_decay_shift),
    .cfg_threshold     (cfg_threshold),
    .lane_done         (lane_done)
  );

  // REJECTION COUNT
  logic [3:0]  lane_rejects;

  tsr_stats u_stats (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .apb_up        (apb_up),
    .frame_done    (frame_done),
    .lane_rejects  (lane_rejects),
    .rejected_next (rejected)
  );

  // GLOBAL VECTOR
  logic [1:0]  vec_valid;
  logic [9:0]  vec_ux;
  logic [9:0]  vec_uy;
  logic [7:0]  vec_conf;

  tsr_gvec u_gvec (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .centre_update (centre_update),
    .frame         (frames),
    .reliable_min  (cfg_reliable_min),
    .vec_valid     (vec_valid),
    .vec_ux        (vec_ux),
    .vec_uy        (vec_uy),
    .vec_conf      (vec_conf),
    .centre_x      (centre_x),
    .centre_y      (centre_y),
    .centre_frame  (centre_frame)
  );

  // STREAMS
  // With one lane the lane-1 bits of these buses are left unread.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]   lr_valid;
  logic [1:0]   win_valid;
  logic [1:0]   pri_valid;
  logic [1:0]   fus_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [79:0]  lr_data;
  logic [1:0]   lr_ready;
  logic [159:0] win_data;
  logic [1:0]   win_ready;
  logic [143:0] pri_data;
  logic [1:0]   pri_ready;
  logic [1:0]   fus_valid;
  logic [287:0] fus_data;
  logic [1:0]   fus_last;

  tsr_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_en      (core_port_en),
    .active       (busy),
    .step_start   (step_start),
    .load_block   (load_block),
    .load_tile    (load_tile),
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
    .lr_valid     (lr_valid),
    .lr_data      (lr_data),
    .lr_ready     (lr_ready),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_ready    (win_ready),
    .pri_valid    (pri_valid),
    .pri_data     (pri_data),
    .pri_ready    (pri_ready),
    .fus_valid    (fus_valid),
    .fus_data     (fus_data),
    .fus_last     (fus_last),
    .fus_ready    (fus_ready),
    .errors       (stream_errors),
    .errors_taken (errors_taken)
  );

  // LANES
  // verilator lint_off UNUSEDSIGNAL
  logic        seam_west_valid;        // lane 0 to lane 1
  logic [13:0] seam_west;
  logic [7:0]  seam_west_row;
  // verilator lint_on UNUSEDSIGNAL
  logic        seam_east_valid;        // lane 1 to lane 0
  logic [13:0] seam_east;
  logic [7:0]  seam_east_row;

  tsr_lane #(
    .LANE  (0),
    .LANES (LANES)
  ) u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .step_start      (step_start),
    .step_load       (step_load),
    .match_en        (match_en),
    .tile_en         (tile_en),
    .load_block      (load_block),
    .load_tile       (load_tile),
    .block_row       (block_row),
    .block_col       (block_col),
    .tile_row        (tile_row),
    .tile_col        (tile_col),
    .cfg_width       (cfg_width),
    .cfg_rows        (cfg_rows),
    .cfg_sad_shift   (cfg_sad_shift),
    .cfg_decay_shift (cfg_decay_shift),
    .cfg_threshold   (cfg_threshold),
    .lane_done       (lane_done[0]),
    .lr_valid        (lr_valid[0]),
    .lr_data         (lr_data),
    .lr_ready        (lr_ready[0]),
    .win_valid       (win_valid[0]),
    .win_data        (win_data),
    .win_ready       (win_ready[0]),
    .pri_valid       (pri_valid[0]),
    .pri_data        (pri_data),
    .pri_ready       (pri_ready[0]),
    .fus_valid       (fus_valid[0]),
    .fus_data        (fus_data[143:0]),
    .fus_last        (fus_last[0]),
    .fus_ready       (fus_ready[0]),
    .fus_rejects     (lane_rejects[1:0]),
    .vec_valid       (vec_valid[0]),
    .vec_ux          (vec_ux[4:0]),
    .vec_uy          (vec_uy[4:0]),
    .vec_conf        (vec_conf[3:0]),
    .seam_out_valid  (seam_west_valid),
    .seam_out        (seam_west),
    .seam_out_row    (seam_west_row),
    .seam_in_valid   (seam_east_valid),
    .seam_in         (seam_east),
    .seam_in_row     (seam_east_row)
  );

  if (LANES == 2) begin : g_lane1
    tsr_lane #(
      .LANE  (1),
      .LANES (LANES)
    ) u_lane1 (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .step_start      (step_start),
      .step_load       (step_load),
      .match_en        (match_en),
      .tile_en         (tile_en),
      .load_block      (load_block),
      .load_tile       (load_tile),
      .block_row       (block_row),
      .block_col       (block_col),
      .tile_row        (tile_row),
      .tile_col        (tile_col),
      .cfg_width       (cfg_width),
      .cfg_rows        (cfg_rows),
      .cfg_sad_shift   (cfg_sad_shift),
      .cfg_decay_shift (cfg_decay_shift),
      .cfg_threshold   (cfg_threshold),
      .lane_done       (lane_done[1]),
      .lr_valid        (lr_valid[1]),
      .lr_data         (lr_data),
      .lr_ready        (lr_ready[1]),
      .win_valid       (win_valid[1]),
      .win_data        (win_data),
      .win_ready       (win_ready[1]),
      .pri_valid       (pri_valid[1]),
      .pri_data        (pri_data),
      .pri_ready       (pri_ready[1]),
      .fus_valid       (fus_valid[1]),
      .fus_data        (fus_data[287:144]),
      .fus_last        (fus_last[1]),
      .fus_ready       (fus_ready[1]),
      .fus_rejects     (lane_rejects[3:2]),
      .vec_valid       (vec_valid[1]),
      .vec_ux          (vec_ux[9:5]),
      .vec_uy          (vec_uy[9:5]),
      .vec_conf        (vec_conf[7:4]),
      .seam_out_valid  (seam_east_valid),
      .seam_out        (seam_east),
      .seam_out_row    (seam_east_row),
      .seam_in_valid   (seam_west_valid),
      .seam_in         (seam_west),
      .seam_in_row     (seam_west_row)
    );
  end else begin : g_one_lane
    assign lane_done[1]      = 1'b0;
    assign lr_ready[1]       = 1'b0;
    assign win_ready[1]      = 1'b0;
    assign pri_ready[1]      = 1'b0;
    assign fus_valid[1]      = 1'b0;
    assign fus_data[287:144] = 144'd0;
    assign fus_last[1]       = 1'b0;
    assign lane_rejects[3:2] = 2'b00;
    assign vec_valid[1]      = 1'b0;
    assign vec_ux[9:5]       = 5'd0;
    assign vec_uy[9:5]       = 5'd0;
    assign vec_conf[7:4]     = 4'd0;
    assign seam_east_valid   = 1'b0;
    assign seam_east         = 14'd0;
    assign seam_east_row     = 8'd0;
  end

  // SCAN
  // The chains are stitched in the layout, so scan_out is driven low here and scan_in is read there.
  assign scan_out = 8'h00;

endmodule

// Lane control: step handling, bank selection and current-bank arbitration.
module tsr_lane_ctrl #(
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
  output logic         lane_done,

  // STREAM BEATS
  input  logic         lr_valid,
  input  logic [79:0]  lr_data,
  output logic         lr_ready,
  input  logic         win_valid,
  input  logic [159:0] win_data,
  output logic         win_ready,
  input  logic         pri_valid,
  input  logic [143:0] pri_data,
  output logic         pri_ready,
  input  logic         fus_valid,
  input  logic         fus_last,
  input  logic         fus_ready,

  // BLOCK RESULTS AND SEAM VECTORS
  output logic         vec_valid,
  output logic [4:0]   vec_ux,
  output logic [4:0]   vec_uy,
  output logic [3:0]   vec_conf,
  output logic         seam_out_valid,
  output logic [13:0]  seam_out,
  output logic [7:0]   seam_out_row,
  input  logic         seam_in_valid,
  input  logic [13:0]  seam_in,
  input  logic [7:0]   seam_in_row,

  // MATCHER
  output logic         match_start,
  input  logic         match_done,
  input  logic         match_cur_req,
  input  logic [5:0]   match_cur_addr,
  output logic         match_cur_grant,
  output logic [255:0] match_cur_rdata,
  input  logic         match_win_read,
  input  logic [7:0]   match_win_addr,
  output logic [127:0] match_win_rdata,
  input  logic         match_vec_valid,
  input  logic [4:0]   match_vec_ux,
  input  logic [4:0]   match_vec_uy,
  input  logic [3:0]   match_vec_conf,

  // SCATTER
  output logic         scatter_start,
  input  logic         scatter_done,
  output logic [8:0]   group_exists,
  output logic [35:0]  group_conf,
  output logic [44:0]  group_ux,
  output logic [44:0]  group_uy,
  input  logic         scatter_cur_req,
  input  logic [5:0]   scatter_cur_addr,
  output logic         scatter_cur_grant,

  // FUSION
  output logic         fuse_start,
  input  logic         fuse_done,
  output logic [4:0]   own_ux,
  output logic [4:0]   own_uy,
  input  logic         fuse_cur_req,
  input  logic [5:0]   fuse_cur_addr,
  output logic         fuse_cur_grant,
  output logic [255:0] tile_cur_rdata,  // to the scatter and the fusion
  input  logic         fuse_pri_read,
  input  logic [7:0]   fuse_pri_addr,
  output logic [63:0]  fuse_pval_rdata,
  output logic [63:0]  fuse_pwgt_rdata,

  // CURRENT BANKS
  output logic         cur0_read,
  output logic         cur0_write,
  output logic [5:0]   cur0_addr,
  output logic         cur1_read,
  output logic         cur1_write,
  output logic [5:0]   cur1_addr,
  output logic [255:0] cur_wdata,
  input  logic [255:0] cur0_rdata,
  input  logic [255:0] cur1_rdata,

  // WINDOW BANKS
  output logic         win0_read,
  output logic         win0_write,
  output logic [7:0]   win0_addr,
  output logic         win1_read,
  output logic         win1_write,
  output logic [7:0]   win1_addr,
  output logic [127:0] win_wdata,
  input  logic [127:0] win0_rdata,
  input  logic [127:0] win1_rdata,

  // PRIOR BANKS
  output logic         pri0_read,
  output logic         pri0_write,
  output logic [7:0]   pri0_addr,
  output logic         pri1_read,
  output logic         pri1_write,
  output logic [7:0]   pri1_addr,
  output logic [63:0]  pval_wdata,
  output logic [63:0]  pwgt_wdata,
  input  logic [63:0]  pval0_rdata,
  input  logic [63:0]  pwgt0_rdata,
  input  logic [63:0]  pval1_rdata,
  input  logic [63:0]  pwgt1_rdata
);

  // LOADS
  logic         loads_done;
  logic         load_cur_req;
  logic         load_cur_region;
  logic [5:0]   load_cur_addr;
  logic [249:0] load_cur_wdata;
  logic         load_cur_grant;
  logic         load_win_write;
  logic [5:0]   load_win_addr;
  logic [119:0] load_win_wdata;
  logic         load_pri_write;
  logic [7:0]   load_pri_addr;
  logic [39:0]  load_pval_wdata;
  logic [31:0]  load_pwgt_wdata;

  tsr_lane_load u_load (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .step_start  (step_start),
    .load_block  (load_block),
    .load_tile   (load_tile),
    .loads_done  (loads_done),
    .lr_valid    (lr_valid),
    .lr_data     (lr_data),
    .lr_ready    (lr_ready),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_ready   (win_ready),
    .pri_valid   (pri_valid),
    .pri_data    (pri_data),
    .pri_ready   (pri_ready),
    .cur_req     (load_cur_req),
    .cur_region  (load_cur_region),
    .cur_addr    (load_cur_addr),
    .cur_wdata   (load_cur_wdata),
    .cur_grant   (load_cur_grant),
    .win_write   (load_win_write),
    .win_addr    (load_win_addr),
    .win_wdata   (load_win_wdata),
    .pri_write   (load_pri_write),
    .pri_addr    (load_pri_addr),
    .pval_wdata  (load_pval_wdata),
    .pwgt_wdata  (load_pwgt_wdata)
  );

  // VECTORS
  logic         block_bank;
  logic         tile_bank;
  logic         groups_ready;
  logic         vectors_idle;
  logic         vlb_req;
  logic         vlb_write;
  logic         vlb_bank;
  logic [5:0]   vlb_addr;
  logic         vlb_grant;
  logic [251:0] vlb_wdata;

  tsr_lane_vectors #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_vectors (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step_start     (step_start),
    .step_load      (step_load),
    .tile_en        (tile_en),
    .block_row      (block_row),
    .block_col      (block_col),
    .tile_row       (tile_row),
    .tile_col       (tile_col),
    .cfg_width      (cfg_width),
    .cfg_rows       (cfg_rows),
    .block_bank     (block_bank),
    .tile_bank      (tile_bank),
    .groups_ready   (groups_ready),
    .vectors_idle   (vectors_idle),
    .match_valid    (match_vec_valid),
    .match_vector   ({match_vec_conf, match_vec_uy, match_vec_ux}),
    .vlb_req        (vlb_req),
    .vlb_write      (vlb_write),
    .vlb_bank       (vlb_bank),
    .vlb_addr       (vlb_addr),
    .vlb_grant      (vlb_grant),
    .cur0_rdata     (cur0_rdata[251:0]),
    .cur1_rdata     (cur1_rdata[251:0]),
    .vlb_wdata      (vlb_wdata),
    .group_exists   (group_exists),
    .group_conf     (group_conf),
    .group_ux       (group_ux),
    .group_uy       (group_uy),
    .vec_valid      (vec_valid),
    .vec_ux         (vec_ux),
    .vec_uy         (vec_uy),
    .vec_conf       (vec_conf),
    .seam_out_valid (seam_out_valid),
    .seam_out       (seam_out),
    .seam_out_row   (seam_out_row),
    .seam_in_valid  (seam_in_valid),
    .seam_in        (seam_in),
    .seam_in_row    (seam_in_row)
  );

  assign own_ux = group_ux[24:20];
  assign own_uy = group_uy[24:20];

  // UNIT STARTS
  // A unit's done is taken only after its start pulse, because it still shows the last step until then.
  logic match_busy;
  logic tile_waiting;                  // the tile's groups are being read
  logic scatter_busy;
  logic fuse_busy;
  logic fused_pending;                 // the last fused beat has not left
  logic stepped;                       // a step has begun since reset
  logic tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_start <= 1'b0;
      tile_start  <= 1'b0;
    end else begin
      match_start <= step_start & match_en;
      tile_start  <= groups_ready & tile_waiting;
    end
  end

  assign scatter_start = tile_start;
  assign fuse_start = tile_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_busy    <= 1'b0;
      tile_waiting  <= 1'b0;
      scatter_busy  <= 1'b0;
      fuse_busy     <= 1'b0;
      fused_pending <= 1'b0;
      stepped       <= 1'b0;
    end else if (step_start) begin
      match_busy    <= match_en;
      tile_waiting  <= tile_en;
      scatter_busy  <= tile_en;
      fuse_busy     <= tile_en;
      fused_pending <= tile_en;
      stepped       <= 1'b1;
    end else begin
      if (match_busy && match_done && !match_start) begin
        match_busy <= 1'b0;
      end
      if (groups_ready) begin
        tile_waiting <= 1'b0;
      end
      if (scatter_busy && scatter_done && !tile_waiting && !tile_start) begin
        scatter_busy <= 1'b0;
      end
      if (fuse_busy && fuse_done && !tile_waiting && !tile_start) begin
        fuse_busy <= 1'b0;
      end
      if (fus_valid && fus_ready && fus_last) begin
        fused_pending <= 1'b0;
      end
    end
  end

  // LANE DONE
  logic done_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_state <= 1'b0;
    end else begin
      done_state <= stepped & !step_start & !match_busy & !scatter_busy & !fuse_busy & !fused_pending
                    & loads_done & vectors_idle;
    end
  end

  assign lane_done = done_state & !step_start;

  // CURRENT-BANK ARBITRATION
  // Fixed priority: fusion, scatter, matcher, line buffer, stream writes. The write of a vector
  // update goes first in the cycle after its read, since the read word is valid only then.
  logic [1:0] fuse_want;
  logic [1:0] scatter_want;
  logic [1:0] match_want;
  logic [1:0] vlb_want;
  logic [1:0] load_want;
  logic [1:0] vlb_locked;
  logic [1:0] fuse_won;
  logic [1:0] scatter_won;
  logic [1:0] match_won;
  logic [1:0] vlb_won;
  logic [1:0] load_won;
  logic       load_bank;

  assign load_bank = load_cur_region ? !tile_bank : !block_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fuse_want[bank]    = fuse_cur_req & (tile_bank == 1'(bank));
      scatter_want[bank] = scatter_cur_req & (tile_bank == 1'(bank));
      match_want[bank]   = match_cur_req & (block_bank == 1'(bank));
      vlb_want[bank]     = vlb_req & (vlb_bank == 1'(bank));
      vlb_locked[bank]   = vlb_write & (vlb_bank == 1'(bank));
      load_want[bank]    = load_cur_req & (load_bank == 1'(bank));
    end
  end

  assign fuse_won = fuse_want & ~vlb_locked;
  assign scatter_won = scatter_want & ~vlb_locked & ~fuse_want;
  assign match_won = match_want & ~vlb_locked & ~fuse_want & ~scatter_want;
  assign vlb_won = vlb_want & ~fuse_want & ~scatter_want & ~match_want;
  assign load_won = load_want & ~fuse_want & ~scatter_want & ~match_want & ~vlb_want & {2{!vlb_write}};

  assign fuse_cur_grant = |fuse_won;
  assign scatter_cur_grant = |scatter_won;
  assign match_cur_grant = |match_won;
  assign vlb_grant = |vlb_won;
  assign load_cur_grant = |load_won;

  // CURRENT BANK PORTS
  logic [5:0] cur_addr [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fuse_won[bank]) begin
        cur_addr[bank] = fuse_cur_addr;
      end else if (scatter_won[bank]) begin
        cur_addr[bank] = scatter_cur_addr;
      end else if (match_won[bank]) begin
        cur_addr[bank] = match_cur_addr;
      end else if (vlb_won[bank] || vlb_locked[bank]) begin
        cur_addr[bank] = vlb_addr;
      end else begin
        cur_addr[bank] = load_cur_addr;
      end
    end
  end

  assign cur0_read = fuse_won[0] | scatter_won[0] | match_won[0] | vlb_won[0];
  assign cur1_read = fuse_won[1] | scatter_won[1] | match_won[1] | vlb_won[1];
  assign cur0_write = vlb_locked[0] | load_won[0];
  assign cur1_write = vlb_locked[1] | load_won[1];
  assign cur0_addr = cur_addr[0];
  assign cur1_addr = cur_addr[1];

  // One write bus serves both banks, so a stream write waits while a vector update writes.
  assign cur_wdata[255:252] = 4'd0;
  assign cur_wdata[251:250] = vlb_write ? vlb_wdata[251:250] : 2'd0;
  assign cur_wdata[249:0] = vlb_write ? vlb_wdata[249:0] : load_cur_wdata;

  assign match_cur_rdata = block_bank ? cur1_rdata : cur0_rdata;
  assign tile_cur_rdata = tile_bank ? cur1_rdata : cur0_rdata;

  // WINDOW BANKS
  // The matcher reads bank j mod 2 while the stream fills the other bank.
  assign win0_read = match_win_read & !block_bank;
  assign win1_read = match_win_read & block_bank;
  assign win0_write = load_win_write & block_bank;
  assign win1_write = load_win_write & !block_bank;
  assign win0_addr = block_bank ? {2'd0, load_win_addr} : match_win_addr;
  assign win1_addr = block_bank ? match_win_addr : {2'd0, load_win_addr};
  assign win_wdata = {8'd0, load_win_wdata};
  assign match_win_rdata = block_bank ? win1_rdata : win0_rdata;

  // PRIOR BANKS
  // The fusion reads bank t mod 2 while the stream fills the other bank.
  assign pri0_read = fuse_pri_read & !tile_bank;
  assign pri1_read = fuse_pri_read & tile_bank;
  assign pri0_write = load_pri_write & tile_bank;
  assign pri1_write = load_pri_write & !tile_bank;
  assign pri0_addr = tile_bank ? load_pri_addr : fuse_pri_addr;
  assign pri1_addr = tile_bank ? fuse_pri_addr : load_pri_addr;
  assign pval_wdata = {24'd0, load_pval_wdata};
  assign pwgt_wdata = {32'd0, load_pwgt_wdata};
  assign fuse_pval_rdata = tile_bank ? pval1_rdata : pval0_rdata;
  assign fuse_pwgt_rdata = tile_bank ? pwgt1_rdata : pwgt0_rdata;

endmodule

`timescale 1ns/1ps

package tsr_model_pkg;

  // BEATS AND FRAME SETTINGS
  typedef logic [80:0] lr_beat_t;     // {tlast, tdata}
  typedef logic [160:0] win_beat_t;
  typedef logic [144:0] cell_beat_t;  // prior and fused beats

`ifdef TSR_8K60
  localparam int LANES = 1;           // the one-lane derivative, whose width counts the whole frame
`else
  localparam int LANES = 2;
`endif
  localparam int MAX_WIDTH = LANES == 2 ? 120 : 240;

  typedef struct {
    int width;                        // blocks per stripe after clamping
    int rows;
    int sad_shift;
    int reliable_min;
    int decay_shift;
    int threshold;
  } frame_cfg_t;

  typedef struct {
    int cx;
    int cy;
    int frame;
  } centre_t;

  // PACKET LENGTHS PER LANE
  function automatic int block_count(frame_cfg_t cfg);
    return cfg.width * cfg.rows;
  endfunction

  function automatic int step_count(frame_cfg_t cfg);
    return block_count(cfg) + cfg.width + 2;
  endfunction

  function automatic bit has_block(frame_cfg_t cfg, int step);
    return step < block_count(cfg);
  endfunction

  function automatic bit has_tile(frame_cfg_t cfg, int step);
    return step >= cfg.width + 2 && step - cfg.width - 2 < block_count(cfg);
  endfunction

  function automatic int lr_length(frame_cfg_t cfg, int step);
    return (has_block(cfg, step) ? 32 : 0) + (has_tile(cfg, step) ? 100 : 0);
  endfunction

  function automatic int win_length(frame_cfg_t cfg, int step);
    return has_block(cfg, step) ? 36 : 0;
  endfunction

  function automatic int tile_length(frame_cfg_t cfg, int step);
    return has_tile(cfg, step) ? 128 : 0;
  endfunction

  function automatic int lr_total(frame_cfg_t cfg);
    int total = 0;
    for (int j = 0; j < step_count(cfg); j++)
      total += LANES * lr_length(cfg, j);
    return total;
  endfunction

  function automatic int win_total(frame_cfg_t cfg);
    return LANES * 36 * block_count(cfg);
  endfunction

  function automatic int tile_total(frame_cfg_t cfg);
    return LANES * 128 * block_count(cfg);
  endfunction

  // ARITHMETIC
  function automatic int floor_div(int num, int den);
    int q = num / den;
    if ((num % den != 0) && ((num < 0) != (den < 0)))
      q = q - 1;
    return q;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int bilinear(int s00, int s10, int s01, int s11, int fx, int fy);
    return ((4 - fx) * (4 - fy) * s00 + fx * (4 - fy) * s10
            + (4 - fx) * fy * s01 + fx * fy * s11 + 8) >>> 4;
  endfunction

  // REGISTERS
  localparam int CTRL = 'h000;
  localparam int GEOM = 'h004;
  localparam int MATCH = 'h008;
  localparam int FUSE = 'h00c;
  localparam int STATUS = 'h010;
  localparam int CENTRE = 'h014;
  localparam int ERROR = 'h018;
  localparam int ID = 'h01c;
  localparam int STATS = 'h020;
  localparam logic [7:0] REVISION = 8'h13;
  localparam logic [31:0] ID_VALUE = {16'h7452, REVISION, 4'h0, 4'(LANES)};

  // Whether an access completes with pslverr, given whether the APB side
  // sees the core out of reset at the pclk edge that samples it.
  function automatic bit access_error(int addr, bit write, bit core_up);
    case (addr & 'hffc)
      CTRL: return write && !core_up;
      GEOM, MATCH, FUSE, ERROR: return 1'b0;
      STATUS, ID: return write;
      CENTRE, STATS: return write || !core_up;
      default: return 1'b1;
    endcase
  endfunction

  // What a read of STATUS, CENTRE or STATS returns from the copies of the
  // core's status. STATUS reads 0 in core reset, without pslverr.
  function automatic logic [31:0] copy_read(int addr, bit core_up, bit copy_ready, logic [31:0] copy);
    if (access_error(addr, 1'b0, core_up) || !copy_ready)
      return 32'h0;
    if ((addr & 'hffc) == STATUS && !core_up)
      return 32'h0;
    return copy;
  endfunction

  // FRAME DATA
  // Arrays are flat, indexed by lane, block or tile, row and column.
  frame_cfg_t cfg_now;
  int blk[];                          // 16 x 16 current block
  int win[];                          // 24 x 24 window, index = position + 4
  int region[];                       // 25 x 25 region, index = position + 4
  int prior_value[];                  // 32 x 32 prior tile
  int prior_weight[];
  int vec_ux[];
  int vec_uy[];
  int vec_conf[];
  int vec_sad[];
  int cur_sum[];                      // 32 x 32 splat sums of the tile
  int cur_weight[];
  int fused_value[];
  int fused_weight[];
  int fallback_cells;
  int rejected_cells;                 // STATS.rejected: priors with Wd > 0 that step 2 drops
  int tested_priors;                  // priors with Wd > 0 and W > 0, which step 2 can drop
  int zero_weight_drops;              // cells with Wd = 0 that fail the test, not counted
  int reliable_blocks;

  function automatic int blk_at(int lane, int k, int x, int y);
    return blk[((lane * block_count(cfg_now) + k) * 16 + y) * 16 + x];
  endfunction

  function automatic int win_at(int lane, int k, int x, int y);
    return win[((lane * block_count(cfg_now) + k) * 24 + y + 4) * 24 + x + 4];
  endfunction

  function automatic int region_at(int lane, int t, int x, int y);
    return region[((lane * block_count(cfg_now) + t) * 25 + y + 4) * 25 + x + 4];
  endfunction

  function automatic int cell_index(int lane, int t, int cx, int cy);
    return ((lane * block_count(cfg_now) + t) * 32 + cy) * 32 + cx;
  endfunction

  function automatic int block_index(int lane, int k);
    return lane * block_count(cfg_now) + k;
  endfunction

  // PACKET DECODING
  // The streams interleave the lanes beat by beat, lane 0 first, and every
  // packet is split by count alone, so tlast never steers the decoding.
  function automatic void decode_frame(frame_cfg_t cfg, const ref lr_beat_t lr[$], input int lr_base,
                                       const ref win_beat_t wn[$], input int win_base,
                                       const ref cell_beat_t pri[$], input int pri_base);
    int n;
    int lr_pos;
    int win_pos;
    int pri_pos;
    cfg_now = cfg;
    n = block_count(cfg);
    blk = new[LANES * n * 256];
    win = new[LANES * n * 576];
    region = new[LANES * n * 625];
    prior_value = new[LANES * n * 1024];
    prior_weight = new[LANES * n * 1024];
    lr_pos = lr_base;
    win_pos = win_base;
    pri_pos = pri_base;
    for (int j = 0; j < step_count(cfg); j++) begin
      int lr_beats = lr_length(cfg, j);
      for (int b = 0; b < lr_beats; b++)
        for (int lane = 0; lane < LANES; lane++) begin
          lr_beat_t beat = lr[lr_pos];
          lr_pos++;
          if (has_block(cfg, j) && b < 32) begin
            int y = b / 2;
            for (int i = 0; i < 8; i++)
              blk[((lane * n + j) * 16 + y) * 16 + (b % 2) * 8 + i] = int'(beat[10 * i +: 10]);
          end else begin
            int rb = has_block(cfg, j) ? b - 32 : b;
            int t = j - cfg.width - 2;
            int y = rb / 4;
            int k = rb % 4;
            for (int i = 0; i < 8; i++) begin
              int x = 8 * k + i;
              if (x <= 24)
                region[((lane * n + t) * 25 + y) * 25 + x] = int'(beat[10 * i +: 10]);
            end
          end
        end
      for (int b = 0; b < win_length(cfg, j); b++)
        for (int lane = 0; lane < LANES; lane++) begin
          win_beat_t beat = wn[win_pos];
          win_pos++;
          for (int i = 0; i < 16; i++) begin
            int p = 16 * b + i;
            win[((lane * n + j) * 24 + p / 24) * 24 + p % 24] = int'(beat[10 * i +: 10]);
          end
        end
      for (int b = 0; b < tile_length(cfg, j); b++)
        for (int lane = 0; lane < LANES; lane++) begin
          cell_beat_t beat = pri[pri_pos];
          int t = j - cfg.width - 2;
          pri_pos++;
          for (int i = 0; i < 8; i++) begin
            int cx = 2 * (b % 16) + i / 4;
            int cy = 4 * (b / 16) + i % 4;
            prior_value[cell_index(lane, t, cx, cy)] = int'(beat[18 * i +: 10]);
            prior_weight[cell_index(lane, t, cx, cy)] = int'(beat[18 * i + 10 +: 8]);
          end
        end
    end
  endfunction

  // BLOCK MATCHER
  function automatic int window_sample(int lane, int k, int qx, int qy);
    int ix = qx >>> 2;
    int iy = qy >>> 2;
    int fx = qx & 3;
    int fy = qy & 3;
    int ix1 = fx == 0 ? ix : ix + 1;
    int iy1 = fy == 0 ? iy : iy + 1;
    return bilinear(win_at(lane, k, ix, iy), win_at(lane, k, ix1, iy),
                    win_at(lane, k, ix, iy1), win_at(lane, k, ix1, iy1), fx, fy);
  endfunction

  function automatic int candidate_sad(int lane, int k, int ux, int uy);
    int sad = 0;
    for (int i = 0; i < 256; i++) begin
      int diff = blk_at(lane, k, i % 16, i / 16) - window_sample(lane, k, 4 * (i % 16) + ux, 4 * (i / 16) + uy);
      sad += diff < 0 ? -diff : diff;
    end
    return sad;
  endfunction

  function automatic void match_block(int lane, int k);
    int best_x = 0;
    int best_y = 0;
    int best_sad = -1;
    int centre_x;
    int centre_y;
    // Candidates in search order: 49 integer ones in raster order, then
    // the 8 neighbours of the best at a step of 2 and then of 1.
    for (int c = 0; c < 65; c++) begin
      int ux;
      int uy;
      int sad;
      if (c < 49) begin
        ux = 4 * (c % 7 - 3);
        uy = 4 * (c / 7 - 3);
      end else begin
        int step = c < 57 ? 2 : 1;
        int n = (c - 49) % 8;
        int position = n < 4 ? n : n + 1;
        if (c == 49 || c == 57) begin
          centre_x = best_x;
          centre_y = best_y;
        end
        ux = centre_x + step * (position % 3 - 1);
        uy = centre_y + step * (position / 3 - 1);
      end
      sad = candidate_sad(lane, k, ux, uy);
      if (best_sad < 0 || sad < best_sad) begin
        best_sad = sad;
        best_x = ux;
        best_y = uy;
      end
    end
    vec_ux[block_index(lane, k)] = best_x;
    vec_uy[block_index(lane, k)] = best_y;
    vec_sad[block_index(lane, k)] = best_sad;
    vec_conf[block_index(lane, k)] = clamp(15 - (best_sad >> cfg_now.sad_shift), 0, 15);
  endfunction

  // NEIGHBOUR GROUPS
  // Returns the lane and block of the neighbour (gx, gy) of block k in lane,
  // or -1 where it lies outside the frame. Lane 1 walks east to west.
  function automatic int neighbour(int lane, int k, int gx, int gy, output int other_lane);
    int w = cfg_now.width;
    int row = k / w + gy;
    int walk = k % w;
    int column = (lane == 0 ? walk : 2 * w - 1 - walk) + gx;
    other_lane = 0;
    if (row < 0 || row >= cfg_now.rows || column < 0 || column >= LANES * w)
      return -1;
    other_lane = column < w ? 0 : 1;
    walk = other_lane == 0 ? column : 2 * w - 1 - column;
    return row * w + walk;
  endfunction

  // SCATTER
  function automatic void scatter_tile(int lane, int t);
    int exists[3][3];
    int group_ux[3][3];
    int group_uy[3][3];
    int group_conf[3][3];
    for (int gy = -1; gy <= 1; gy++)
      for (int gx = -1; gx <= 1; gx++) begin
        int other;
        int k = neighbour(lane, t, gx, gy, other);
        exists[gy + 1][gx + 1] = k >= 0;
        if (k >= 0) begin
          group_ux[gy + 1][gx + 1] = vec_ux[block_index(other, k)];
          group_uy[gy + 1][gx + 1] = vec_uy[block_index(other, k)];
          group_conf[gy + 1][gx + 1] = vec_conf[block_index(other, k)];
        end
      end
    for (int i = 0; i < 1024; i++) begin
      cur_sum[cell_index(lane, t, 0, 0) + i] = 0;
      cur_weight[cell_index(lane, t, 0, 0) + i] = 0;
    end
    for (int i = 0; i < 625; i++) begin
        int x = i % 25 - 4;
        int y = i / 25 - 4;
        int gx = x < 0 ? 0 : (x < 16 ? 1 : 2);
        int gy = y < 0 ? 0 : (y < 16 ? 1 : 2);
        if (exists[gy][gx]) begin
          int hx = 4 * x + group_ux[gy][gx];
          int hy = 4 * y + group_uy[gy][gx];
          int cells_x[2];
          int weights_x[2];
          int cells_y[2];
          int weights_y[2];
          int taps_x = 1;
          int taps_y = 1;
          int sample = region_at(lane, t, x, y);
          if (hx % 2 == 0) begin
            cells_x[0] = hx / 2;
            weights_x[0] = 2;
          end else begin
            taps_x = 2;
            cells_x[0] = (hx - 1) / 2;
            cells_x[1] = (hx + 1) / 2;
            weights_x[0] = 1;
            weights_x[1] = 1;
          end
          if (hy % 2 == 0) begin
            cells_y[0] = hy / 2;
            weights_y[0] = 2;
          end else begin
            taps_y = 2;
            cells_y[0] = (hy - 1) / 2;
            cells_y[1] = (hy + 1) / 2;
            weights_y[0] = 1;
            weights_y[1] = 1;
          end
          for (int a = 0; a < taps_y; a++)
            for (int b = 0; b < taps_x; b++)
              if (cells_x[b] >= 0 && cells_x[b] < 32 && cells_y[a] >= 0 && cells_y[a] < 32) begin
                int weight = weights_x[b] * weights_y[a] * group_conf[gy][gx];
                int index = cell_index(lane, t, cells_x[b], cells_y[a]);
                cur_sum[index] += weight * sample;
                cur_weight[index] += weight;
              end
        end
      end
  endfunction

  // FUSION
  function automatic int region_sample(int lane, int t, int qx, int qy);
    int ix = qx >>> 2;
    int iy = qy >>> 2;
    int fx = qx & 3;
    int fy = qy & 3;
    int ix1 = fx == 0 ? ix : ix + 1;
    int iy1 = fy == 0 ? iy : iy + 1;
    return bilinear(region_at(lane, t, ix, iy), region_at(lane, t, ix1, iy),
                    region_at(lane, t, ix, iy1), region_at(lane, t, ix1, iy1), fx, fy);
  endfunction

  function automatic void fuse_tile(int lane, int t);
    int ux = vec_ux[block_index(lane, t)];
    int uy = vec_uy[block_index(lane, t)];
    for (int i = 0; i < 1024; i++) begin
        int cx = i % 32;
        int cy = i / 32;
        int index = cell_index(lane, t, cx, cy);
        int s = cur_sum[index];
        int w = cur_weight[index];
        int p0 = prior_value[index];
        int wp0 = prior_weight[index];
        int wd = wp0 - (wp0 >> cfg_now.decay_shift);
        int wp = wd;
        int diff = s - p0 * w;
        int d;
        if (diff < 0)
          diff = -diff;
        if (diff > cfg_now.threshold * w) begin
          wp = 0;
          if (wd > 0)
            rejected_cells++;
          else
            zero_weight_drops++;
        end
        if (wd > 0 && w > 0)
          tested_priors++;
        d = w + wp;
        if (d > 0) begin
          fused_value[index] = clamp((2 * (s + p0 * wp) + d) / (2 * d), 0, 1023);
          fused_weight[index] = clamp(d, 0, 255);
        end else begin
          fused_value[index] = region_sample(lane, t, 2 * cx - ux, 2 * cy - uy);
          fused_weight[index] = 0;
          fallback_cells++;
        end
      end
  endfunction

  // FRAME
  // Runs the decoded frame through the block and returns the fused packets
  // in stream order and the centre that the frame leaves.
  function automatic void run_frame(input centre_t centre_in, output centre_t centre_out,
                                    ref cell_beat_t fused[$]);
    int n = block_count(cfg_now);
    int sum_x = 0;
    int sum_y = 0;
    int reliable = 0;
    vec_ux = new[LANES * n];
    vec_uy = new[LANES * n];
    vec_conf = new[LANES * n];
    vec_sad = new[LANES * n];
    cur_sum = new[LANES * n * 1024];
    cur_weight = new[LANES * n * 1024];
    fused_value = new[LANES * n * 1024];
    fused_weight = new[LANES * n * 1024];
    fallback_cells = 0;
    rejected_cells = 0;
    tested_priors = 0;
    zero_weight_drops = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < n; k++) begin
        match_block(lane, k);
        if (vec_conf[block_index(lane, k)] >= cfg_now.reliable_min) begin
          sum_x += vec_ux[block_index(lane, k)];
          sum_y += vec_uy[block_index(lane, k)];
          reliable++;
        end
      end
    reliable_blocks = reliable;
    centre_out.cx = centre_in.cx;
    centre_out.cy = centre_in.cy;
    centre_out.frame = centre_in.frame + 1;
    if (reliable > 0) begin
      centre_out.cx = clamp(centre_in.cx + floor_div(sum_x + 2 * reliable, 4 * reliable), -64, 64);
      centre_out.cy = clamp(centre_in.cy + floor_div(sum_y + 2 * reliable, 4 * reliable), -64, 64);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int t = 0; t < n; t++) begin
        scatter_tile(lane, t);
        fuse_tile(lane, t);
      end
    for (int t = 0; t < n; t++)
      for (int b = 0; b < 128; b++)
        for (int lane = 0; lane < LANES; lane++) begin
          cell_beat_t beat;
          beat[144] = b == 127;
          for (int i = 0; i < 8; i++) begin
            int index = cell_index(lane, t, 2 * (b % 16) + i / 4, 4 * (b / 16) + i % 4);
            beat[18 * i +: 10] = 10'(fused_value[index]);
            beat[18 * i + 10 +: 8] = 8'(fused_weight[index]);
          end
          fused.push_back(beat);
        end
  endfunction

  function automatic logic [31:0] centre_word(centre_t centre);
    return {16'(centre.frame), 8'(centre.cy), 8'(centre.cx)};
  endfunction

endpackage

`timescale 1ns/1ps

package tsr_fabric_pkg;
  import tsr_model_pkg::*;

  // SCENES
  typedef enum int {
    MOTION_GLOBAL,                    // one target vector with per-block jitter
    MOTION_SPILL,                     // every direct neighbour opposite in x and y
    MOTION_DIVERGENT,                 // +15 and -15 in alternate columns
    MOTION_EXTREME,                   // +-15 on both axes in a checkerboard
    MOTION_PARITY                     // jitter in steps of 2, which keeps the target's parity
  } motion_t;

  typedef enum int {
    PRIOR_LOOP,                       // the previous frame's fused planes
    PRIOR_RANDOM,
    PRIOR_ZERO,                       // random values of weight 0
    PRIOR_FAR,                        // random weights at value 1023, above every sample
    PRIOR_FAR_WEIGHTED                // value 1023 with every weight from 1 to 255
  } prior_t;

  typedef enum int {
    CONTENT_TEXTURE,
    CONTENT_RAMP
  } content_t;

  typedef struct {
    logic [31:0] geom;                // register values as written
    logic [31:0] match;
    logic [31:0] fuse;
    motion_t motion;
    int target_x;                     // local vector the matcher should find
    int target_y;
    int jitter;
    int noise;                        // sample noise on the current frame
    int unreliable_pct;               // blocks drowned in noise
    bit unrelated_windows;
    bit cut;                          // a current picture unrelated to the previous one
    prior_t prior;
    content_t content;
  } scene_t;

  function automatic frame_cfg_t scene_cfg(scene_t scene);
    frame_cfg_t cfg;
    cfg.width = clamp(int'(scene.geom[7:0]), 1, MAX_WIDTH);
    cfg.rows = clamp(int'(scene.geom[15:8]), 1, 255);
    cfg.sad_shift = int'(scene.match[3:0]);
    cfg.reliable_min = int'(scene.match[11:8]);
    cfg.decay_shift = int'(scene.fuse[2:0]);
    cfg.threshold = int'(scene.fuse[25:16]);
    return cfg;
  endfunction

  // RANDOM NUMBERS
  int unsigned seed_state = 32'h1234_5678;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic void set_seed(int seed);
    seed_state = 32'h9e37_79b9 ^ (int'(seed) * 32'h85eb_ca6b);
    if (seed_state == 0)
      seed_state = 1;
    repeat (4)
      seed_state = xorshift(seed_state);
  endfunction

  function automatic int random_range(int low, int high);
    seed_state = xorshift(seed_state);
    return low + int'(seed_state % (high - low + 1));
  endfunction

  // PICTURES
  // Low-res pictures hold the whole frame width (every stripe); the prior
  // plane is the high-res picture of the fused cells.
  int picture_width;
  int picture_height;
  int previous[];
  int current[];
  int unrelated[];
  int plane_width;
  int plane_height;
  int plane_value[];
  int plane_weight[];
  bit have_output;
  int target_ux[];                    // local vector each block was built with, by global column
  int target_uy[];

  function automatic int picture_at(const ref int picture[], input int width, input int height,
                                    input int x, input int y);
    return picture[clamp(y, 0, height - 1) * width + clamp(x, 0, width - 1)];
  endfunction

  function automatic int picture_bilinear(const ref int picture[], input int width, input int height,
                                          input int qx, input int qy);
    int ix = qx >>> 2;
    int iy = qy >>> 2;
    int fx = qx & 3;
    int fy = qy & 3;
    return bilinear(picture_at(picture, width, height, ix, iy),
                    picture_at(picture, width, height, ix + 1, iy),
                    picture_at(picture, width, height, ix, iy + 1),
                    picture_at(picture, width, height, ix + 1, iy + 1), fx, fy);
  endfunction

  function automatic void texture(ref int picture[], input int width, input int height,
                                  input content_t content);
    int grid_width = width / 6 + 3;
    int grid_height = height / 6 + 3;
    int grid[] = new[grid_width * grid_height];
    foreach (grid[i])
      grid[i] = random_range(64, 960);
    picture = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value;
        if (content == CONTENT_RAMP) begin
          value = (37 + 13 * x + 9 * y) % 1024;
        end else begin
          int gx = x / 6;
          int gy = y / 6;
          int fx = x % 6;
          int fy = y % 6;
          value = ((6 - fx) * (6 - fy) * grid[gy * grid_width + gx]
                   + fx * (6 - fy) * grid[gy * grid_width + gx + 1]
                   + (6 - fx) * fy * grid[(gy + 1) * grid_width + gx]
                   + fx * fy * grid[(gy + 1) * grid_width + gx + 1]) / 36;
        end
        picture[y * width + x] = clamp(value + random_range(-4, 4), 0, 1023);
      end
  endfunction

  // Refits the last current picture to new frame sizes, so that it serves
  // as the previous frame of the next one.
  function automatic void carry_picture(int width, int height);
    int carried[] = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        carried[y * width + x] = picture_at(current, picture_width, picture_height, x, y);
    previous = carried;
    picture_width = width;
    picture_height = height;
  endfunction

  function automatic void start_segment();
    picture_width = 0;
    picture_height = 0;
    have_output = 0;
  endfunction

  // MOTION
  function automatic void block_target(scene_t scene, frame_cfg_t cfg, int column, int row,
                                       output int ux, output int uy);
    int parity = (column + row) % 2;
    case (scene.motion)
      MOTION_SPILL: begin
        ux = parity == 0 ? 12 : -13;
        uy = parity == 0 ? -11 : 14;
      end
      MOTION_DIVERGENT: begin
        ux = column % 2 == 0 ? 15 : -15;
        uy = clamp(scene.target_y + random_range(-scene.jitter, scene.jitter), -15, 15);
      end
      MOTION_EXTREME: begin
        ux = parity == 0 ? -15 : 15;
        uy = row % 2 == 0 ? -15 : 15;
      end
      MOTION_PARITY: begin
        ux = clamp(scene.target_x + 2 * random_range(-scene.jitter, scene.jitter), -15, 15);
        uy = clamp(scene.target_y + 2 * random_range(-scene.jitter, scene.jitter), -15, 15);
      end
      default: begin
        ux = clamp(scene.target_x + random_range(-scene.jitter, scene.jitter), -15, 15);
        uy = clamp(scene.target_y + random_range(-scene.jitter, scene.jitter), -15, 15);
      end
    endcase
  endfunction

  function automatic int global_column(frame_cfg_t cfg, int lane, int k);
    int walk = k % cfg.width;
    return lane == 0 ? walk : 2 * cfg.width - 1 - walk;
  endfunction

  // FRAME PICTURES
  function automatic void build_pictures(scene_t scene, frame_cfg_t cfg, centre_t centre);
    int width = 16 * LANES * cfg.width;
    int height = 16 * cfg.rows;
    int columns = LANES * cfg.width;
    int target_x[] = new[columns * cfg.rows];
    int target_y[] = new[columns * cfg.rows];
    int noise[] = new[columns * cfg.rows];
    target_ux = new[columns * cfg.rows];
    target_uy = new[columns * cfg.rows];
    if (picture_width == 0) begin
      texture(previous, width, height, scene.content);
      picture_width = width;
      picture_height = height;
    end else begin
      carry_picture(width, height);
    end
    for (int row = 0; row < cfg.rows; row++)
      for (int column = 0; column < columns; column++) begin
        int ux;
        int uy;
        block_target(scene, cfg, column, row, ux, uy);
        target_ux[row * columns + column] = ux;
        target_uy[row * columns + column] = uy;
        target_x[row * columns + column] = ux + 4 * centre.cx;
        target_y[row * columns + column] = uy + 4 * centre.cy;
        noise[row * columns + column] = random_range(0, 99) < scene.unreliable_pct ? 80 : scene.noise;
      end
    current = new[width * height];
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int block = (y / 16) * columns + x / 16;
        int value = picture_bilinear(previous, width, height,
                                     4 * x + target_x[block], 4 * y + target_y[block]);
        current[y * width + x] = clamp(value + random_range(-noise[block], noise[block]), 0, 1023);
      end
    if (scene.cut)
      texture(current, width, height, scene.content);
    if (scene.unrelated_windows) begin
      unrelated = new[width * height];
      foreach (unrelated[i])
        unrelated[i] = random_range(0, 1023);
    end
    if (scene.prior == PRIOR_LOOP && have_output)
      return;
    plane_width = 2 * width;
    plane_height = 2 * height;
    plane_value = new[plane_width * plane_height];
    plane_weight = new[plane_width * plane_height];
    for (int y = 0; y < plane_height; y++)
      for (int x = 0; x < plane_width; x++) begin
        plane_value[y * plane_width + x] = scene.prior inside {PRIOR_FAR, PRIOR_FAR_WEIGHTED} ? 1023 :
          clamp(picture_bilinear(previous, width, height, 2 * x, 2 * y) + random_range(-40, 40), 0, 1023);
        plane_weight[y * plane_width + x] = scene.prior == PRIOR_ZERO ? 0 :
          scene.prior == PRIOR_FAR_WEIGHTED ? random_range(1, 255) :
          (random_range(0, 7) == 0 ? 0 : random_range(1, 255));
      end
  endfunction

  // PACKETS
  function automatic void add_lr(ref lr_beat_t lr[$], input logic [79:0] data, input bit last);
    lr.push_back({last, data});
  endfunction

  function automatic logic [79:0] block_beat(frame_cfg_t cfg, int lane, int k, int b);
    logic [79:0] data;
    int x0 = 16 * global_column(cfg, lane, k) + (b % 2) * 8;
    int y = 16 * (k / cfg.width) + b / 2;
    for (int i = 0; i < 8; i++)
      data[10 * i +: 10] = 10'(picture_at(current, picture_width, picture_height, x0 + i, y));
    return data;
  endfunction

  function automatic logic [79:0] region_beat(frame_cfg_t cfg, int lane, int t, int b);
    logic [79:0] data;
    int x0 = 16 * global_column(cfg, lane, t) + 8 * (b % 4) - 4;
    int y = 16 * (t / cfg.width) + b / 4 - 4;
    for (int i = 0; i < 8; i++)
      data[10 * i +: 10] = (b % 4 == 3 && i > 0) ? 10'(random_range(0, 1023)) :
                           10'(picture_at(current, picture_width, picture_height, x0 + i, y));
    return data;
  endfunction

  function automatic logic [159:0] window_beat(scene_t scene, frame_cfg_t cfg, centre_t centre,
                                               int lane, int k, int b);
    logic [159:0] data;
    int x0 = 16 * global_column(cfg, lane, k) + centre.cx - 4;
    int y0 = 16 * (k / cfg.width) + centre.cy - 4;
    for (int i = 0; i < 16; i++) begin
      int p = 16 * b + i;
      int value = scene.unrelated_windows ?
                  picture_at(unrelated, picture_width, picture_height, x0 + p % 24, y0 + p / 24) :
                  picture_at(previous, picture_width, picture_height, x0 + p % 24, y0 + p / 24);
      data[10 * i +: 10] = 10'(value);
    end
    return data;
  endfunction

  function automatic logic [143:0] prior_beat(frame_cfg_t cfg, centre_t centre, int lane, int t, int b);
    logic [143:0] data;
    int x0 = 32 * global_column(cfg, lane, t) + 2 * centre.cx + 2 * (b % 16);
    int y0 = 32 * (t / cfg.width) + 2 * centre.cy + 4 * (b / 16);
    for (int i = 0; i < 8; i++) begin
      int x = clamp(x0 + i / 4, 0, plane_width - 1);
      int y = clamp(y0 + i % 4, 0, plane_height - 1);
      data[18 * i +: 10] = 10'(plane_value[y * plane_width + x]);
      data[18 * i + 10 +: 8] = 8'(plane_weight[y * plane_width + x]);
    end
    return data;
  endfunction

  // Appends the frame's packets for every step to the three input queues.
  function automatic void build_frame(scene_t scene, centre_t centre, ref lr_beat_t lr[$],
                                      ref win_beat_t wn[$], ref cell_beat_t pri[$]);
    frame_cfg_t cfg = scene_cfg(scene);
    build_pictures(scene, cfg, centre);
    for (int j = 0; j < step_count(cfg); j++) begin
      int t = j - cfg.width - 2;
      int length = lr_length(cfg, j);
      for (int b = 0; b < length; b++)
        for (int lane = 0; lane < LANES; lane++) begin
          logic [79:0] data;
          if (has_block(cfg, j) && b < 32)
            data = block_beat(cfg, lane, j, b);
          else
            data = region_beat(cfg, lane, t, has_block(cfg, j) ? b - 32 : b);
          add_lr(lr, data, b == length - 1);
        end
      for (int b = 0; b < win_length(cfg, j); b++)
        for (int lane = 0; lane < LANES; lane++)
          wn.push_back({b == 35, window_beat(scene, cfg, centre, lane, j, b)});
      for (int b = 0; b < tile_length(cfg, j); b++)
        for (int lane = 0; lane < LANES; lane++)
          pri.push_back({b == 127, prior_beat(cfg, centre, lane, t, b)});
    end
  endfunction

  // One line on what the model made of a frame, so that a scene that
  // misses its purpose shows in the log.
  function automatic string frame_summary(frame_cfg_t cfg, centre_t centre);
    int matched = 0;
    int low_x = 99;
    int high_x = -99;
    int low_y = 99;
    int high_y = -99;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < block_count(cfg); k++) begin
        int index = block_index(lane, k);
        int target = (k / cfg.width) * LANES * cfg.width + global_column(cfg, lane, k);
        if (vec_ux[index] == target_ux[target] && vec_uy[index] == target_uy[target])
          matched++;
        low_x = vec_ux[index] < low_x ? vec_ux[index] : low_x;
        high_x = vec_ux[index] > high_x ? vec_ux[index] : high_x;
        low_y = vec_uy[index] < low_y ? vec_uy[index] : low_y;
        high_y = vec_uy[index] > high_y ? vec_uy[index] : high_y;
      end
    return $sformatf("W %0d R %0d: %0d of %0d blocks on their built vector, x %0d..%0d, y %0d..%0d, %0d reliable, %0d fallback and %0d rejected cells, centre (%0d, %0d)",
                     cfg.width, cfg.rows, matched, LANES * block_count(cfg), low_x, high_x, low_y, high_y,
                     reliable_blocks, fallback_cells, rejected_cells, centre.cx, centre.cy);
  endfunction

  // Keeps the model's fused planes and the current picture for the next frame.
  function automatic void keep_output(frame_cfg_t cfg);
    plane_width = 32 * LANES * cfg.width;
    plane_height = 32 * cfg.rows;
    plane_value = new[plane_width * plane_height];
    plane_weight = new[plane_width * plane_height];
    for (int lane = 0; lane < LANES; lane++)
      for (int t = 0; t < block_count(cfg); t++)
        for (int i = 0; i < 1024; i++) begin
          int x = 32 * global_column(cfg, lane, t) + i % 32;
          int y = 32 * (t / cfg.width) + i / 32;
          plane_value[y * plane_width + x] = fused_value[cell_index(lane, t, i % 32, i / 32)];
          plane_weight[y * plane_width + x] = fused_weight[cell_index(lane, t, i % 32, i / 32)];
        end
    have_output = 1;
  endfunction

endpackage

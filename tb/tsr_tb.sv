`timescale 1ns/1ps

module tsr_tb;
  import tsr_model_pkg::*;
  import tsr_fabric_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam real RESET_MIN = 20.0;
  localparam int FUSED_SLACK = 8;     // fused beats that may sit between a lane and the pins
  localparam int INPUT_SLACK = 8;     // input beats that the port buffers may take ahead of a lane
  localparam real PX_PER_CYCLE_GOAL = LANES == 2 ? 2.95 : 1.475;   // 8K120, or 8K60 with one lane
  localparam int TILE_BEATS = 128 * LANES;                          // fused beats of a step
  localparam int FUSION_SPAN = (TILE_BEATS - 1) * 4 / LANES;       // first to last beat at two cells a cycle a lane
  localparam int STEP_CYCLES_LIMIT = 580;                           // mean steady-state step


  // CLOCKS
  real clk_period = 0.7407;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_cycle = 0;
  realtime clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;

  initial begin : clock_core
    real edge_time;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.7407;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime) clk = ~clk;
      if (clk)
        clk_rise_time = $realtime;
    end
  end

  // pclk starts at an odd phase and drifts against clk, so the crossings
  // see every relative phase over a run.
  initial begin : clock_apb
    #1.337;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      if (pclk)
        pclk_rise_time = $realtime;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // DUT
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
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
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

`ifdef TSR_8K60
  woodpecker_tsr_8k60 dut (
`else
  woodpecker_tsr dut (
`endif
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
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // VERDICT
  string test_name;
  int seed;
  int compared = 0;
  int fused_compared = 0;

  string failure = "";
  bit passed = 1'b0;

  // The simulation ends only after the current time step, so the caller is
  // held here, and the verdict is printed by the final block, after every
  // process has stopped. Only the first failure is kept.
  task automatic fail(input string reason);
    if (failure.len() == 0)
      failure = $sformatf("%s (test %s, cycle %0d, %0t)", reason, test_name, clk_cycle, $realtime);
    $finish;
    wait (1'b0);
  endtask

  final begin
    if (failure.len() > 0)
      $display("BENCH FAIL %s", failure);
    else if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL the run ended without a verdict (test %s, cycle %0d)", test_name, clk_cycle);
  end

  // SEGMENT
  // A segment is the run of frames between two core resets. Its packets are
  // built before it starts, and the pointers below walk through them.
  scene_t scenes[$];
  lr_beat_t lr_q[$];
  win_beat_t win_q[$];
  cell_beat_t pri_q[$];
  cell_beat_t fus_q[$];
  frame_cfg_t frame_cfg[$];
  int frame_lr_end[$];
  int frame_win_end[$];
  int frame_pri_end[$];
  int frame_fus_start[$];
  int frame_fus_end[$];
  int frame_centre_fus[$];            // fused beats out when the centre may first change
  logic [31:0] frame_centre[$];       // CENTRE after each frame
  int frame_rejected[$];              // STATS after each frame
  int frame_tested[$];                // priors that the frame's rejection test could drop
  int frame_zero_drops[$];            // cells with Wd = 0 that fail the test
  int lr_need[int];                   // fused beats out before a packet may start
  int win_need[int];
  int pri_need[int];
  int fus_need_lr[int];               // input beats in before a fused packet may start
  int fus_need_win[int];
  int fus_need_pri[int];

  int lr_taken = 0;
  int win_taken = 0;
  int pri_taken = 0;
  int fus_taken = 0;
  int frames_allowed = 0;             // frames that CTRL.run lets start
  bit source_hold = 1'b1;
  int source_epoch = 0;               // a restart makes every source offer its first beat again
  int gap_pct = 0;
  int ready_pct = 100;
  longint first_lr_cycle = -1;
  longint last_fus_cycle = -1;
  longint tile_first_cycle = -1;
  int tile_spans[$];                  // clk cycles from the first to the last beat of each fused tile
  longint tile_ends[$];               // clk cycle of the last beat of each fused tile
  realtime last_fus_time = 0.0;
  longint last_progress = 0;
  bit expect_traffic = 1'b0;
  bit trace = 1'b0;                   // +trace prints where every packet starts
  longint watchdog_cycles = 400000;

  function automatic void clear_segment();
    lr_q.delete();
    win_q.delete();
    pri_q.delete();
    fus_q.delete();
    frame_cfg.delete();
    frame_lr_end.delete();
    frame_win_end.delete();
    frame_pri_end.delete();
    frame_fus_start.delete();
    frame_fus_end.delete();
    frame_centre_fus.delete();
    frame_centre.delete();
    frame_rejected.delete();
    frame_tested.delete();
    frame_zero_drops.delete();
    lr_need.delete();
    win_need.delete();
    pri_need.delete();
    fus_need_lr.delete();
    fus_need_win.delete();
    fus_need_pri.delete();
  endfunction

  // Records where each step's packets lie, for the order checks.
  function automatic void index_frame(frame_cfg_t cfg, int lr_base, int win_base, int pri_base,
                                      int fus_base);
    int lr_pos = lr_base;
    int win_pos = win_base;
    int pri_pos = pri_base;
    int fus_pos = fus_base;
    int fus_ends[$];
    for (int j = 0; j < step_count(cfg); j++) begin
      int fus_done_before = j >= 2 ? fus_ends[j - 2] : fus_base;
      if (lr_length(cfg, j) > 0)
        lr_need[lr_pos + INPUT_SLACK] = fus_done_before;
      if (win_length(cfg, j) > 0)
        win_need[win_pos + INPUT_SLACK] = fus_done_before;
      if (tile_length(cfg, j) > 0)
        pri_need[pri_pos + INPUT_SLACK] = fus_done_before;
      lr_pos += LANES * lr_length(cfg, j);
      win_pos += LANES * win_length(cfg, j);
      pri_pos += LANES * tile_length(cfg, j);
      if (tile_length(cfg, j) > 0) begin
        fus_need_lr[fus_pos] = lr_pos;
        fus_need_win[fus_pos] = win_pos;
        fus_need_pri[fus_pos] = pri_pos;
      end
      fus_pos += LANES * tile_length(cfg, j);
      fus_ends.push_back(fus_pos);
    end
    frame_centre_fus.push_back(fus_ends[block_count(cfg) - 1]);
  endfunction

  function automatic void add_frame_record(frame_cfg_t cfg, int lr_base, int win_base, int pri_base,
                                           int fus_base, logic [31:0] centre);
    frame_cfg.push_back(cfg);
    frame_fus_start.push_back(fus_base);
    frame_lr_end.push_back(lr_q.size());
    frame_win_end.push_back(win_q.size());
    frame_pri_end.push_back(pri_q.size());
    frame_fus_end.push_back(fus_q.size());
    frame_centre.push_back(centre);
    frame_rejected.push_back(rejected_cells);
    frame_tested.push_back(tested_priors);
    frame_zero_drops.push_back(zero_weight_drops);
    index_frame(cfg, lr_base, win_base, pri_base, fus_base);
  endfunction

  // Beats that belong to no frame follow the last one on every input. The
  // port buffers may take a few of them, but no more than they hold.
  function automatic void add_trailing_beats();
    for (int i = 0; i <= INPUT_SLACK; i++) begin
      lr_q.push_back({1'b1, 80'(random_range(0, 1023))});
      win_q.push_back({1'b1, 160'(random_range(0, 1023))});
      pri_q.push_back({1'b1, 144'(random_range(0, 1023))});
    end
  endfunction

  // Builds the segment's packets and runs the model on them, in one
  // process for the reason given at the APB master.
  int prepare_calls = 0;
  int prepare_done = 0;

  task automatic prepare_segment();
    prepare_calls++;
    wait (prepare_done == prepare_calls);
  endtask

  initial begin : prepare_service
    centre_t centre;
    centre_t next;
    frame_cfg_t cfg;
    int lr_base;
    int win_base;
    int pri_base;
    int fus_base;
    forever begin
      wait (prepare_done < prepare_calls);
      centre = '{cx: 0, cy: 0, frame: 0};
      clear_segment();
      start_segment();
      foreach (scenes[f]) begin
        cfg = scene_cfg(scenes[f]);
        lr_base = lr_q.size();
        win_base = win_q.size();
        pri_base = pri_q.size();
        fus_base = fus_q.size();
        build_frame(scenes[f], centre, lr_q, win_q, pri_q);
        decode_frame(cfg, lr_q, lr_base, win_q, win_base, pri_q, pri_base);
        run_frame(centre, next, fus_q);
        $display("frame %0d: %s", f + 1, frame_summary(cfg, next));
        keep_output(cfg);
        add_frame_record(cfg, lr_base, win_base, pri_base, fus_base, centre_word(next));
        centre = next;
      end
      add_trailing_beats();
      prepare_done++;
    end
  end

  function automatic void restart_pointers();
    lr_taken = 0;
    win_taken = 0;
    pri_taken = 0;
    fus_taken = 0;
    frames_allowed = 0;
    source_epoch++;
    first_lr_cycle = -1;
    last_fus_cycle = -1;
    tile_first_cycle = -1;
    tile_spans.delete();
    tile_ends.delete();
  endfunction

  function automatic int frame_of(const ref int ends[$], input int index);
    foreach (ends[f])
      if (index < ends[f])
        return f;
    return ends.size();
  endfunction

  function automatic int segment_steps();
    int steps = 0;
    foreach (frame_cfg[f])
      steps += step_count(frame_cfg[f]) + 1;
    return steps;
  endfunction

  // INPUT ORDER CHECKS
  task automatic check_input_beat(input string stream, input int index, const ref int ends[$],
                                  const ref int need[int]);
    int frame = frame_of(ends, index);
    int frame_start = frame == 0 ? 0 : ends[frame - 1];
    if (frame >= frames_allowed && index >= frame_start + INPUT_SLACK)
      fail($sformatf("%s beat %0d of frame %0d taken before CTRL.run allowed that frame", stream, index,
                     frame + 1));
    if (trace && need.exists(index))
      $display("trace cycle %0d: %s beat %0d, the ninth of its packet, taken with %0d fused beats out",
               clk_cycle, stream, index, fus_taken);
    if (need.exists(index) && fus_taken < need[index] - FUSED_SLACK)
      fail($sformatf("%s beat %0d, the ninth of its packet, taken with %0d of %0d earlier fused beats out",
                     stream, index, fus_taken, need[index]));
    last_progress = clk_cycle;
  endtask

  // LOW-RES SOURCE
  int lr_epoch = 0;
  localparam int unsigned LR_RANDOM_START = 32'h0bad_cafe;
  int unsigned lr_random = LR_RANDOM_START;
  always @(posedge clk) begin
    bit accepted;
    accepted = s_lr_tvalid && s_lr_tready === 1'b1;
    if (accepted) begin
      check_input_beat("s_lr", lr_taken, frame_lr_end, lr_need);
      if (first_lr_cycle < 0)
        first_lr_cycle = clk_cycle;
      lr_taken++;
    end
    lr_random = xorshift(lr_random);
    if (source_hold)
      s_lr_tvalid <= 1'b0;
    else if (!s_lr_tvalid || accepted || lr_epoch != source_epoch) begin
      lr_epoch = source_epoch;
      if (lr_taken < lr_q.size() && int'(lr_random % 100) >= gap_pct) begin
        s_lr_tvalid <= 1'b1;
        {s_lr_tlast, s_lr_tdata} <= lr_q[lr_taken];
      end else begin
        s_lr_tvalid <= 1'b0;
      end
    end
  end

  // WINDOW SOURCE
  int win_epoch = 0;
  localparam int unsigned WIN_RANDOM_START = 32'h1357_9bdf;
  int unsigned win_random = WIN_RANDOM_START;
  always @(posedge clk) begin
    bit accepted;
    accepted = s_win_tvalid && s_win_tready === 1'b1;
    if (accepted) begin
      check_input_beat("s_win", win_taken, frame_win_end, win_need);
      win_taken++;
    end
    win_random = xorshift(win_random);
    if (source_hold)
      s_win_tvalid <= 1'b0;
    else if (!s_win_tvalid || accepted || win_epoch != source_epoch) begin
      win_epoch = source_epoch;
      if (win_taken < win_q.size() && int'(win_random % 100) >= gap_pct) begin
        s_win_tvalid <= 1'b1;
        {s_win_tlast, s_win_tdata} <= win_q[win_taken];
      end else begin
        s_win_tvalid <= 1'b0;
      end
    end
  end

  // PRIOR SOURCE
  int pri_epoch = 0;
  localparam int unsigned PRI_RANDOM_START = 32'h2468_ace0;
  int unsigned pri_random = PRI_RANDOM_START;
  always @(posedge clk) begin
    bit accepted;
    accepted = s_pri_tvalid && s_pri_tready === 1'b1;
    if (accepted) begin
      check_input_beat("s_pri", pri_taken, frame_pri_end, pri_need);
      pri_taken++;
    end
    pri_random = xorshift(pri_random);
    if (source_hold)
      s_pri_tvalid <= 1'b0;
    else if (!s_pri_tvalid || accepted || pri_epoch != source_epoch) begin
      pri_epoch = source_epoch;
      if (pri_taken < pri_q.size() && int'(pri_random % 100) >= gap_pct) begin
        s_pri_tvalid <= 1'b1;
        {s_pri_tlast, s_pri_tdata} <= pri_q[pri_taken];
      end else begin
        s_pri_tvalid <= 1'b0;
      end
    end
  end

  // FUSED SINK AND SCOREBOARD
  function automatic string describe_fused(int index, cell_beat_t expected, cell_beat_t actual);
    int frame = frame_of(frame_fus_end, index);
    frame_cfg_t cfg = frame_cfg[frame];
    int offset = index - frame_fus_start[frame];
    int tile = offset / (128 * LANES);
    int lane = offset % LANES;
    int beat = (offset % (128 * LANES)) / LANES;
    string text;
    text = $sformatf("fused beat %0d: frame %0d, step %0d, lane %0d, tile %0d, beat %0d", index,
                     frame + 1, tile + cfg.width + 2, lane, tile, beat);
    if (expected[144] !== actual[144])
      text = {text, $sformatf(", tlast %b expected %b", actual[144], expected[144])};
    for (int i = 0; i < 8; i++)
      if (expected[18 * i +: 18] !== actual[18 * i +: 18])
        text = {text, $sformatf(", cell (%0d,%0d) value %0d weight %0d expected %0d %0d",
                                2 * (beat % 16) + i / 4, 4 * (beat / 16) + i % 4,
                                actual[18 * i +: 10], actual[18 * i + 10 +: 8],
                                expected[18 * i +: 10], expected[18 * i + 10 +: 8])};
    return text;
  endfunction

  task automatic check_fused_beat(input cell_beat_t actual);
    if (fus_taken >= fus_q.size())
      fail($sformatf("fused beat %0d beyond the %0d expected", fus_taken, fus_q.size()));
    if (trace && fus_need_lr.exists(fus_taken))
      $display("trace cycle %0d: fused packet at beat %0d starts, inputs in lr %0d, win %0d, pri %0d",
               clk_cycle, fus_taken, lr_taken, win_taken, pri_taken);
    if (fus_need_lr.exists(fus_taken)) begin
      if (lr_taken < fus_need_lr[fus_taken] || win_taken < fus_need_win[fus_taken] ||
          pri_taken < fus_need_pri[fus_taken])
        fail($sformatf("fused packet at beat %0d began before its step's inputs were in (lr %0d/%0d, win %0d/%0d, pri %0d/%0d)",
                       fus_taken, lr_taken, fus_need_lr[fus_taken], win_taken, fus_need_win[fus_taken],
                       pri_taken, fus_need_pri[fus_taken]));
    end
    if (actual !== fus_q[fus_taken])
      fail({"wrong ", describe_fused(fus_taken, fus_q[fus_taken], actual)});
    if (fus_need_lr.exists(fus_taken))
      tile_first_cycle = clk_cycle;
    if (fus_need_lr.exists(fus_taken + 1 - TILE_BEATS)) begin
      tile_ends.push_back(clk_cycle);
      if (tile_first_cycle >= 0)
        tile_spans.push_back(int'(clk_cycle - tile_first_cycle));
    end
    compared++;
    fused_compared++;
    fus_taken++;
    last_fus_cycle = clk_cycle;
    last_fus_time = $realtime;
    last_progress = clk_cycle;
  endtask

  localparam int unsigned FUS_RANDOM_START = 32'h7531_eca8;
  int unsigned fus_random = FUS_RANDOM_START;
  bit fus_waiting = 1'b0;
  cell_beat_t fus_held;
  bit judge_core = 1'b0;
  bit judge_apb = 1'b0;

  always @(posedge clk) begin
    if (judge_core) begin
      if (m_fus_tvalid !== 1'b0 && m_fus_tvalid !== 1'b1)
        fail("m_fus_tvalid unknown after reset");
      if (fus_waiting && rst_n === 1'b1) begin
        if (m_fus_tvalid !== 1'b1)
          fail("m_fus_tvalid fell before m_fus_tready took the beat");
        if ({m_fus_tlast, m_fus_tdata} !== fus_held)
          fail("m_fus beat changed while m_fus_tready was low");
      end
      if (m_fus_tvalid === 1'b1 && m_fus_tready)
        check_fused_beat({m_fus_tlast, m_fus_tdata});
      fus_waiting = m_fus_tvalid === 1'b1 && !m_fus_tready;
      fus_held = {m_fus_tlast, m_fus_tdata};
    end
    fus_random = xorshift(fus_random);
    m_fus_tready <= int'(fus_random % 100) < ready_pct;
  end

  // RESET WINDOWS
  // Ports close at the third edge after a reset falls and open no earlier
  // than the fifth after it rises. A sample at edge e shows the state after
  // edge e - 1. With test_mode high the pins bypass the chains, so the ports
  // must already be closed at the first edge.
  int core_fall_edges = 0;
  int core_rise_edges = 99;
  int apb_fall_edges = 0;
  int apb_rise_edges = 99;
  bit closed_until_run = 1'b1;

  function automatic bit stream_ports_quiet();
    return s_lr_tready === 1'b0 && s_win_tready === 1'b0 && s_pri_tready === 1'b0 &&
           m_fus_tvalid === 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_fall_edges++;
      core_rise_edges = 0;
      if (core_fall_edges >= 4)
        judge_core = 1'b1;
    end else begin
      core_fall_edges = 0;
      if (core_rise_edges < 99)
        core_rise_edges++;
    end
    if (judge_core) begin
      if ((s_lr_tready !== 1'b0 && s_lr_tready !== 1'b1) || (s_win_tready !== 1'b0 && s_win_tready !== 1'b1) ||
          (s_pri_tready !== 1'b0 && s_pri_tready !== 1'b1))
        fail("a tready is unknown after reset");
      if (rst_n === 1'b0 && core_fall_edges >= (test_mode ? 1 : 4) && !stream_ports_quiet())
        fail($sformatf("stream ports open at edge %0d of rst_n (test_mode %b)", core_fall_edges - 1, test_mode));
      if (!test_mode && rst_n === 1'b1 && core_rise_edges <= 5 && !stream_ports_quiet())
        fail($sformatf("stream ports open at edge %0d after rst_n rose", core_rise_edges - 1));
      if (closed_until_run && frames_allowed == 0 && !stream_ports_quiet())
        fail("stream ports opened after a core reset before CTRL.run was set");
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_fall_edges++;
      apb_rise_edges = 0;
      if (apb_fall_edges >= 4)
        judge_apb = 1'b1;
    end else begin
      apb_fall_edges = 0;
      if (apb_rise_edges < 99)
        apb_rise_edges++;
    end
    if (judge_apb) begin
      if (pready !== 1'b0 && pready !== 1'b1)
        fail("pready unknown after reset");
      if (presetn === 1'b0 && apb_fall_edges >= (test_mode ? 1 : 4) && pready !== 1'b0)
        fail($sformatf("pready high at pclk edge %0d of presetn (test_mode %b)", apb_fall_edges - 1, test_mode));
      if (!test_mode && presetn === 1'b1 && apb_rise_edges <= 5 && pready !== 1'b0)
        fail($sformatf("pready high at pclk edge %0d after presetn rose", apb_rise_edges - 1));
    end
  end

  // RESET STATE SEEN FROM PCLK
  // The bench's own copy of each domain's reset state, of that state as the
  // other domain sees it, and of the first status transfer after a reset,
  // driven from the pins in functional mode. It gives, for each pclk edge,
  // whether the APB side sees the core out of reset (core_up) and whether a
  // status has arrived since the core reset (copy_ready). The reset edges
  // are the interface note's figures. The status transfer follows the
  // release 1.3 RTL, since the note gives no latency for it.
  typedef struct {
    bit core_up;
    bit copy_ready;
    int arrivals;                     // first statuses after a reset so far
    int ready_edges;                  // pclk edges since copy_ready rose, up to 99
  } core_seen_t;

  // The logic behind a reset pin is reset at the fourth edge of its own
  // clock after the pin falls and leaves reset at the third after it rises,
  // and the other domain sees that state through two synchronizer stages.
  // Resets here last at least the minimum length, many edges past both.
  localparam int LOGIC_RESET_EDGE = 4;
  localparam int LOGIC_RELEASE_EDGE = 3;
  localparam int SEEN_STAGES = 2;

  int core_pin_edges = 99;            // clk edges since rst_n last changed, up to 99
  bit core_pin_low = 1'b0;
  bit core_logic_model = 1'b1;
  int apb_pin_edges = 99;             // pclk edges since presetn last changed
  bit apb_pin_low = 1'b0;
  bit apb_logic_model = 1'b1;
  bit [SEEN_STAGES-1:0] apb_up_model = '1;    // the APB logic as clk sees it
  bit [SEEN_STAGES-1:0] core_up_model = '1;   // the core logic as pclk sees it
  bit resend_model = 1'b0;
  bit request_model = 1'b0;
  bit [1:0] request_apb_model = 2'b00;
  bit captured_model = 1'b0;
  bit stayed_model = 1'b0;
  int watch_model = 0;
  bit copy_ready_model = 1'b1;
  int arrivals_model = 0;
  int ready_edges_model = 99;

  always @(posedge clk) begin
    core_pin_edges = (rst_n === 1'b0) != core_pin_low ? 1 : core_pin_edges < 99 ? core_pin_edges + 1 : 99;
    core_pin_low = rst_n === 1'b0;
    if (core_pin_low && core_pin_edges == LOGIC_RESET_EDGE)
      core_logic_model <= 1'b0;
    if (!core_pin_low && core_pin_edges == LOGIC_RELEASE_EDGE)
      core_logic_model <= 1'b1;
    apb_up_model <= {apb_up_model, apb_logic_model};
    if (!core_logic_model || !apb_up_model[SEEN_STAGES-1]) begin
      resend_model <= 1'b1;
      request_model <= 1'b0;
    end else if (resend_model) begin
      resend_model <= 1'b0;
      request_model <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    apb_pin_edges = (presetn === 1'b0) != apb_pin_low ? 1 : apb_pin_edges < 99 ? apb_pin_edges + 1 : 99;
    apb_pin_low = presetn === 1'b0;
    if (apb_pin_low && apb_pin_edges == LOGIC_RESET_EDGE)
      apb_logic_model <= 1'b0;
    if (!apb_pin_low && apb_pin_edges == LOGIC_RELEASE_EDGE)
      apb_logic_model <= 1'b1;
    core_up_model <= {core_up_model, core_logic_model};
    request_apb_model <= {request_apb_model[0], request_model};
    ready_edges_model <= !copy_ready_model ? 0 : ready_edges_model < 99 ? ready_edges_model + 1 : 99;
    if (!apb_logic_model) begin
      captured_model <= 1'b0;
      watch_model <= 0;
      copy_ready_model <= 1'b0;
    end else begin
      if (request_apb_model[1] && !captured_model && core_up_model[SEEN_STAGES-1]) begin
        captured_model <= 1'b1;
        stayed_model <= 1'b1;
        watch_model <= 3;
      end else if (watch_model != 0) begin
        watch_model <= watch_model - 1;
        stayed_model <= stayed_model & core_up_model[SEEN_STAGES-1];
        if (watch_model == 1 && stayed_model && core_up_model[SEEN_STAGES-1]) begin
          copy_ready_model <= 1'b1;
          if (!copy_ready_model)
            arrivals_model <= arrivals_model + 1;
        end
      end else if (!request_apb_model[1]) begin
        captured_model <= 1'b0;
      end
      if (!core_up_model[SEEN_STAGES-1])
        copy_ready_model <= 1'b0;
    end
  end

  // Read at a pclk edge, before its updates, this is the state that the
  // edge samples.
  function automatic core_seen_t core_seen();
    return '{core_up: core_up_model[SEEN_STAGES-1], copy_ready: copy_ready_model, arrivals: arrivals_model,
             ready_edges: ready_edges_model};
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (clk_cycle > watchdog_cycles)
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
    if (expect_traffic && clk_cycle - last_progress > 6000)
      fail($sformatf("watchdog: no beat moved for 6000 cycles (lr %0d/%0d, win %0d/%0d, pri %0d/%0d, fused %0d/%0d)",
                     lr_taken, frame_lr_end[$], win_taken, frame_win_end[$], pri_taken, frame_pri_end[$],
                     fus_taken, fus_q.size()));
  end

  // APB MASTER
  // A task is copied by Verilator into every place that calls it, so the
  // longer procedures of this bench each run in one process of their own,
  // and their tasks only pass the arguments and wait for the result.
  //
  // One process drives every access and checks it for exactly one wait
  // state, except an access that starts within five pclk edges of an APB
  // reset or meets one in functional mode, which may be extended. A read can
  // also be checked against an expected value. A probe write leaves its
  // pslverr to the caller, with the pclk edge that sampled it.
  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_EXPECT,
    ACCESS_PROBE_WRITE
  } access_t;

  typedef struct {
    access_t kind;
    int addr;
    logic [31:0] data;                // write data or expected read data
    bit expect_err;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_rdata;
  bit apb_err;
  core_seen_t apb_sampled;            // the bench's reset state at the edge that sampled the access

  initial begin : apb_master
    apb_request_t request;
    int waits;
    bit relaxed;
    bit write;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      write = request.kind == ACCESS_WRITE || request.kind == ACCESS_PROBE_WRITE;
      waits = 0;
      @(posedge pclk);
      relaxed = !test_mode && apb_rise_edges <= 5;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= write;
      paddr <= 12'(request.addr);
      pwdata <= write ? request.data : 32'h0;
      @(posedge pclk);
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1)
          break;
        if (pready !== 1'b0)
          fail($sformatf("pready unknown in an access to 0x%03h", request.addr));
        if (!test_mode && presetn !== 1'b1)
          relaxed = 1'b1;
        apb_sampled = core_seen();
        waits++;
        if (waits > 64)
          fail($sformatf("APB access to 0x%03h never completed", request.addr));
      end
      if (!relaxed && waits != 1)
        fail($sformatf("APB access to 0x%03h took %0d wait states, not one", request.addr, waits));
      if (pslverr !== 1'b0 && pslverr !== 1'b1)
        fail($sformatf("pslverr unknown in an access to 0x%03h", request.addr));
      apb_err = pslverr;
      apb_rdata = prdata;
      psel <= 1'b0;
      penable <= 1'b0;
      if (write) begin
        if (request.kind == ACCESS_WRITE && apb_err != request.expect_err)
          fail($sformatf("write of 0x%08h to 0x%03h gave pslverr %0d, expected %0d", request.data,
                         request.addr, apb_err, request.expect_err));
      end else begin
        if (!apb_err && $isunknown(apb_rdata))
          fail($sformatf("prdata unknown in a read of 0x%03h", request.addr));
        if (apb_err && apb_rdata !== 32'h0)
          fail($sformatf("read of 0x%03h with pslverr returned 0x%08h, not 0", request.addr, apb_rdata));
        if (request.kind == ACCESS_EXPECT) begin
          if (apb_err != request.expect_err)
            fail($sformatf("read of 0x%03h gave pslverr %0d, expected %0d", request.addr, apb_err,
                           request.expect_err));
          if (apb_rdata !== request.data)
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", request.addr, apb_rdata,
                           request.data));
          compared++;
        end
      end
      apb_done++;
    end
  end

  task automatic apb_request(input access_t kind, input int addr, input logic [31:0] data,
                             input bit expect_err);
    int ticket;
    apb_issued++;
    ticket = apb_issued;
    apb_requests.push_back('{kind: kind, addr: addr, data: data, expect_err: expect_err});
    wait (apb_done == ticket);
  endtask

  task automatic apb_write(input int addr, input logic [31:0] data, input bit expect_err = 1'b0);
    apb_request(ACCESS_WRITE, addr, data, expect_err);
  endtask

  task automatic apb_read(input int addr, output logic [31:0] data, output bit err);
    apb_request(ACCESS_READ, addr, 32'h0, 1'b0);
    data = apb_rdata;
    err = apb_err;
  endtask

  task automatic expect_read(input int addr, input logic [31:0] value, input bit expect_err = 1'b0);
    apb_request(ACCESS_EXPECT, addr, value, expect_err);
  endtask

  // CORE READY
  int ready_calls = 0;
  int ready_done = 0;
  logic [31:0] ready_status;

  task automatic wait_core_ready(output logic [31:0] status);
    ready_calls++;
    wait (ready_done == ready_calls);
    status = ready_status;
  endtask

  initial begin : core_ready_service
    bit err;
    int polls;
    forever begin
      wait (ready_done < ready_calls);
      polls = 0;
      do begin
        polls++;
        if (polls > 200)
          fail("STATUS.core_ready never rose");
        apb_read(STATUS, ready_status, err);
      end while (err || !ready_status[0]);
      ready_done++;
    end
  end

  // REGISTER FILE
  int register_check_calls = 0;
  int register_check_done = 0;

  task automatic check_register_file();
    register_check_calls++;
    wait (register_check_done == register_check_calls);
  endtask

  initial begin : register_check_service
    logic [31:0] status;
    forever begin
      wait (register_check_done < register_check_calls);
      wait_core_ready(status);
      if (status !== 32'h0000_0001)
        fail($sformatf("STATUS after reset is 0x%08h, expected 0x00000001", status));
      expect_read(CTRL, 32'h0);
      expect_read(GEOM, 32'h0000_0810);
      expect_read(MATCH, 32'h0000_0808);
      expect_read(FUSE, 32'h0040_0002);
      expect_read(CENTRE, 32'h0);
      expect_read(ERROR, 32'h0);
      expect_read(ID, ID_VALUE);
      expect_read(ID | 3, ID_VALUE);
      expect_read(STATS, 32'h0);
      expect_read('hffc, 32'h0, 1'b1);
      apb_write('h040, 32'hffff_ffff, 1'b1);
      apb_write(STATUS, 32'hffff_ffff, 1'b1);
      apb_write(CENTRE, 32'hffff_ffff, 1'b1);
      apb_write(ID, 32'h0, 1'b1);
      apb_write(ERROR, 32'hffff_ffff);
      apb_write(CTRL, 32'hffff_fffe);
      apb_write(GEOM | 2, 32'hffff_ffff);
      apb_write(MATCH, 32'hffff_ffff);
      apb_write(FUSE, 32'hffff_ffff);
      expect_read(STATUS, 32'h0000_0001);
      expect_read(CENTRE, 32'h0);
      expect_read(ID, ID_VALUE);
      expect_read(ERROR, 32'h0);
      expect_read(CTRL, 32'h0);
      expect_read(GEOM, 32'h0000_ffff);
      expect_read(MATCH, 32'h0000_0f0f);
      expect_read(FUSE, 32'h03ff_0007);
      register_check_done++;
    end
  end

  // PROGRAMMING
  int program_calls = 0;
  int program_done = 0;
  scene_t program_target;
  bit program_readback;

  task automatic program_scene(input scene_t scene, input bit readback = 1'b1);
    program_target = scene;
    program_readback = readback;
    program_calls++;
    wait (program_done == program_calls);
  endtask

  initial begin : program_service
    forever begin
      wait (program_done < program_calls);
      apb_write(GEOM, program_target.geom);
      apb_write(MATCH, program_target.match);
      apb_write(FUSE, program_target.fuse);
      if (program_readback) begin
        expect_read(GEOM, program_target.geom & 32'h0000_ffff);
        expect_read(MATCH, program_target.match & 32'h0000_0f0f);
        expect_read(FUSE, program_target.fuse & 32'h03ff_0007);
      end
      program_done++;
    end
  end

  task automatic set_run(input bit run, input int allowed);
    if (run)
      frames_allowed = allowed;
    apb_write(CTRL, {31'h0, run});
    if (!run)
      frames_allowed = allowed;
  endtask

  // RESETS
  task automatic pulse_resets(input bit core, input bit apb, input real length);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // Waits until an input beat is offered and will be taken at the next clk
  // edge, then returns 20 ps before that edge.
  task automatic wait_transfer_edge();
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      #0.05;
      if ((s_lr_tvalid && s_lr_tready === 1'b1) || (s_win_tvalid && s_win_tready === 1'b1) ||
          (s_pri_tvalid && s_pri_tready === 1'b1)) begin
        #(clk_period - 0.07);
        return;
      end
    end
    fail("no input transfer was offered to reset against");
  endtask

  // Moves to a time at least 50 ps from every rising edge of clk and pclk,
  // so that a pin changed there is never sampled in the same time step.
  task automatic wait_clear_of_edges();
    @(posedge pclk);
    #1.0;
    while ($realtime - clk_rise_time < 0.05 || clk_rise_time + clk_period - $realtime < 0.05)
      #0.05;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_fused(input int count);
    while (fus_taken < count)
      @(posedge clk);
  endtask

  function automatic void hold_sources();
    source_hold = 1'b1;
    expect_traffic = 1'b0;
    closed_until_run = 1'b1;
  endfunction

  function automatic void release_sources();
    restart_pointers();
    last_progress = clk_cycle;
    source_hold = 1'b0;
  endfunction

  // Resets both domains at the start of a segment and releases the sources
  // with the segment's first beats already offered.
  task automatic fresh_start(input real length);
    hold_sources();
    #0.2;
    pulse_resets(1'b1, 1'b1, length);
    release_sources();
  endtask

  // Powers up with each reset alone for the minimum length, the second one
  // 30 ns after the first has ended, so that it meets its domain's start
  // state while the other domain is out of reset and running.
  task automatic staggered_start(input bit core_last);
    hold_sources();
    #0.2;
    pulse_resets(!core_last, core_last, RESET_MIN);
    #30.0;
    pulse_resets(core_last, !core_last, RESET_MIN);
    release_sources();
  endtask

  // Starts the programmed frame and resets the core alone for the minimum
  // length at a clk edge where a beat is taken, once the given number of
  // fused beats is out. Five clk cycles into the reset the sources start
  // again from the first beat, of a segment built afresh from next where
  // rebuild is set.
  task automatic reset_core_in_frame(input int fused, input bit rebuild, input scene_t next);
    expect_traffic = 1'b1;
    last_progress = clk_cycle;
    set_run(1'b1, 1);
    wait_fused(fused);
    wait_transfer_edge();
    fork
      pulse_resets(1'b1, 1'b0, RESET_MIN);
      begin
        wait_clk(5);
        #0.1;
        hold_sources();
        if (rebuild) begin
          scenes.delete();
          scenes.push_back(next);
          prepare_segment();
        end
        release_sources();
      end
    join
  endtask

  // STATS
  // A read of STATS between two STATUS reads must give the figure of the
  // frame that one of them names, and exactly that figure where both agree.
  // Frames up to stats_cleared_through ended before a reset and read 0.
  bit stats_follow = 1'b0;            // follow_frame also reads STATS
  int stats_gap_max = 0;              // random pclk cycles around each STATS read
  int stats_cleared_through = 0;
  bit stats_exact[int];               // frames whose figure was read between agreeing reads
  logic [25:0] stats_ones = '0;       // bits read as 1 in such figures
  int stats_straddles = 0;            // reads between the two sides of a frame end
  int stats_straddles_new = 0;

  function automatic int status_frame(logic [31:0] status);
    return int'(status[31:16]) - int'(status[1]);
  endfunction

  function automatic logic [31:0] stats_figure(int frame);
    if (frame <= stats_cleared_through)
      return 32'h0;
    if (frame > frame_rejected.size())
      return 32'hffff_ffff;
    return 32'(frame_rejected[frame - 1]);
  endfunction

  task automatic check_stats_read(input logic [31:0] status_first, input logic [31:0] stats,
                                  input logic [31:0] status_last);
    int first = status_frame(status_first);
    int last = status_frame(status_last);
    if (stats[31:26] !== 6'h0)
      fail($sformatf("STATS 0x%08h has bits above 25", stats));
    if (last < first)
      fail($sformatf("STATUS went from 0x%08h to 0x%08h around a STATS read", status_first, status_last));
    if (stats !== stats_figure(first) && stats !== stats_figure(last))
      fail($sformatf("STATS %0d between STATUS 0x%08h and 0x%08h, expected %0d (frame %0d) or %0d (frame %0d)",
                     stats, status_first, status_last, stats_figure(first), first, stats_figure(last), last));
    if (first == last) begin
      stats_exact[first] = 1'b1;
      stats_ones |= stats[25:0];
    end
    else if (last == first + 1) begin
      stats_straddles++;
      if (stats == stats_figure(last) && stats != stats_figure(first))
        stats_straddles_new++;
    end
    compared++;
  endtask

  // Reads STATUS, STATS and STATUS once the core is idle, and expects the
  // given frame count and, unless told otherwise, that frame's figure.
  int idle_check_calls = 0;
  int idle_check_done = 0;
  int idle_check_frames;
  bit idle_check_figure;
  logic [31:0] idle_status;
  logic [31:0] idle_stats;

  task automatic check_stats_idle(input int frames, input bit figure = 1'b1);
    idle_check_frames = frames;
    idle_check_figure = figure;
    idle_check_calls++;
    wait (idle_check_done == idle_check_calls);
  endtask

  initial begin : stats_idle_service
    bit err;
    forever begin
      wait (idle_check_done < idle_check_calls);
      for (int polls = 0; ; polls++) begin
        if (polls == 100)
          fail($sformatf("STATUS 0x%08h, never idle after frame %0d", idle_status, idle_check_frames));
        apb_read(STATUS, idle_status, err);
        if (!err && idle_status[1:0] == 2'b01)
          break;
      end
      apb_read(STATS, idle_stats, err);
      if (err)
        fail("STATS read gave pslverr with the core idle");
      expect_read(STATUS, idle_status);
      if (idle_status !== {16'(idle_check_frames), 16'h0001})
        fail($sformatf("STATUS 0x%08h, expected 0x%08h", idle_status, {16'(idle_check_frames), 16'h0001}));
      if (idle_check_figure)
        check_stats_read(idle_status, idle_stats, idle_status);
      idle_check_done++;
    end
  end

  // FRAME FOLLOWING
  // Polls STATUS and CENTRE while a frame runs and checks each read against
  // what the frame's progress allows.
  int status_frames_seen = 0;
  int centre_frame_seen = 0;

  task automatic check_centre_read(input int number, input logic [31:0] centre);
    int frame = int'(centre[31:16]);
    logic [31:0] expected;
    if (frame < centre_frame_seen)
      fail($sformatf("CENTRE.frame went back from %0d to %0d", centre_frame_seen, frame));
    if (frame < number - 1 || frame > number)
      fail($sformatf("CENTRE.frame %0d during frame %0d", frame, number));
    expected = frame == 0 ? 32'h0 : frame_centre[frame - 1];
    if (centre !== expected)
      fail($sformatf("CENTRE 0x%08h, expected 0x%08h", centre, expected));
    if (frame == number && fus_taken < frame_centre_fus[number - 1] - FUSED_SLACK)
      fail($sformatf("CENTRE of frame %0d appeared before step N - 1 ended", number));
    centre_frame_seen = frame;
    compared++;
  endtask

  task automatic check_status_read(input int number, input logic [31:0] status);
    int frames = int'(status[31:16]);
    if (status[0] !== 1'b1 || status[15:2] !== 14'h0)
      fail($sformatf("STATUS 0x%08h during frame %0d", status, number));
    if (frames < status_frames_seen || frames < number - 1 || frames > number + 1 ||
        frames > frame_cfg.size())
      fail($sformatf("STATUS.frames %0d during frame %0d", frames, number));
    if (frames == number && fus_taken < frame_fus_start[number - 1] - FUSED_SLACK)
      fail($sformatf("STATUS.frames counted frame %0d before it could start", number));
    status_frames_seen = frames;
  endtask

  int follow_calls = 0;
  int follow_done = 0;
  int follow_index;

  task automatic follow_frame(input int f);
    follow_index = f;
    follow_calls++;
    wait (follow_done == follow_calls);
  endtask

  initial begin : follow_service
    logic [31:0] data;
    logic [31:0] status_first;
    logic [31:0] stats;
    bit err;
    forever begin
      wait (follow_done < follow_calls);
      while (fus_taken < frame_fus_end[follow_index]) begin
        apb_read(CENTRE, data, err);
        if (err)
          fail("CENTRE read gave pslverr while the core ran");
        check_centre_read(follow_index + 1, data);
        apb_read(STATUS, data, err);
        if (err)
          fail("STATUS read gave pslverr while the core ran");
        check_status_read(follow_index + 1, data);
        if (stats_follow) begin
          status_first = data;
          repeat (random_range(0, stats_gap_max))
            @(posedge pclk);
          apb_read(STATS, stats, err);
          if (err)
            fail("STATS read gave pslverr while the core ran");
          apb_read(STATUS, data, err);
          if (err)
            fail("STATUS read gave pslverr while the core ran");
          check_status_read(follow_index + 1, data);
          check_stats_read(status_first, stats, data);
          repeat (random_range(0, stats_gap_max))
            @(posedge pclk);
        end
      end
      if (centre_frame_seen != follow_index + 1)
        fail($sformatf("CENTRE.frame did not reach %0d before frame %0d ended", follow_index + 1,
                       follow_index + 1));
      follow_done++;
    end
  end

  // Checks the quiet end of a segment: the last frame's status, no extra
  // frame, and every beat counted.
  int finish_calls = 0;
  int finish_done = 0;

  task automatic finish_segment();
    finish_calls++;
    wait (finish_done == finish_calls);
  endtask

  initial begin : finish_service
    logic [31:0] data;
    bit err;
    int total;
    forever begin
      wait (finish_done < finish_calls);
      total = frame_cfg.size();
      expect_traffic = 1'b0;
      wait_clk(400);
      if (lr_taken < frame_lr_end[total - 1] || win_taken < frame_win_end[total - 1] ||
          pri_taken < frame_pri_end[total - 1])
        fail($sformatf("input beats taken lr %0d/%0d, win %0d/%0d, pri %0d/%0d", lr_taken,
                       frame_lr_end[total - 1], win_taken, frame_win_end[total - 1], pri_taken,
                       frame_pri_end[total - 1]));
      if (fus_taken != fus_q.size())
        fail($sformatf("fused beats %0d of %0d", fus_taken, fus_q.size()));
      for (int i = 0; i < 50; i++) begin
        apb_read(STATUS, data, err);
        if (!err && data[1] == 1'b0)
          break;
      end
      if (data !== {16'(total), 16'h0001})
        fail($sformatf("STATUS 0x%08h after the last frame, expected 0x%08h", data, {16'(total), 16'h0001}));
      expect_read(CENTRE, frame_centre[total - 1]);
      expect_read(CTRL, 32'h0);
      finish_done++;
    end
  end

  // Runs every frame of the prepared segment from a reset state: programs
  // each frame's registers during the frame before, clears run during the
  // last frame, and follows each frame to its end.
  int segment_calls = 0;
  int segment_done = 0;
  bit segment_reprogram;

  task automatic run_segment(input bit reprogram = 1'b1);
    segment_reprogram = reprogram;
    segment_calls++;
    wait (segment_done == segment_calls);
  endtask

  initial begin : segment_service
    int total;
    logic [31:0] status;
    forever begin
      wait (segment_done < segment_calls);
      total = frame_cfg.size();
      status_frames_seen = 0;
      centre_frame_seen = 0;
      watchdog_cycles = clk_cycle + 40000 + 1500 * segment_steps();
      wait_core_ready(status);
      if (segment_reprogram)
        program_scene(scenes[0]);
      expect_traffic = 1'b1;
      last_progress = clk_cycle;
      set_run(1'b1, total);
      for (int f = 0; f < total; f++) begin
        while (lr_taken <= (f == 0 ? 0 : frame_lr_end[f - 1]))
          @(posedge clk);
        if (f + 1 < total)
          program_scene(scenes[f + 1]);
        else
          set_run(1'b0, total);
        follow_frame(f);
      end
      finish_segment();
      segment_done++;
    end
  end

  // Starts frame f of the prepared segment on its own, with run set until
  // its first beat is taken. With follow set it also follows the frame to
  // its end and checks the idle STATUS and STATS after it.
  int alone_calls = 0;
  int alone_done = 0;
  int alone_index;
  bit alone_follow;

  task automatic run_frame_alone(input int f, input bit follow);
    alone_index = f;
    alone_follow = follow;
    alone_calls++;
    wait (alone_done == alone_calls);
  endtask

  initial begin : frame_alone_service
    forever begin
      wait (alone_done < alone_calls);
      program_scene(scenes[alone_index]);
      expect_traffic = 1'b1;
      last_progress = clk_cycle;
      set_run(1'b1, alone_index + 1);
      while (lr_taken <= (alone_index == 0 ? 0 : frame_lr_end[alone_index - 1]))
        @(posedge clk);
      set_run(1'b0, alone_index + 1);
      if (alone_follow) begin
        follow_frame(alone_index);
        expect_traffic = 1'b0;
        check_stats_idle(alone_index + 1);
      end
      alone_done++;
    end
  end

  // TESTS
  function automatic scene_t base_scene(int width, int rows);
    scene_t scene;
    scene.geom = {16'h0, 8'(rows), 8'(width)};
    scene.match = 32'h0000_0806;
    scene.fuse = 32'h0040_0002;
    scene.motion = MOTION_GLOBAL;
    scene.target_x = 0;
    scene.target_y = 0;
    scene.jitter = 0;
    scene.noise = 0;
    scene.unreliable_pct = 0;
    scene.unrelated_windows = 1'b0;
    scene.cut = 1'b0;
    scene.prior = PRIOR_RANDOM;
    scene.content = CONTENT_TEXTURE;
    return scene;
  endfunction

  function automatic real px_per_cycle();
    return real'(8 * fus_taken) / real'(last_fus_cycle - first_lr_cycle + 1);
  endfunction

  task automatic test_workload();
    scene_t scene = base_scene(16, 8);
    scene.target_x = 5;
    scene.target_y = -3;
    scene.jitter = 2;
    scene.noise = 2;
    scene.unreliable_pct = 10;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
    $display("FIGURE px_per_cycle %0.3f", px_per_cycle());
    if (px_per_cycle() < PX_PER_CYCLE_GOAL)
      fail($sformatf("sustained %0.3f pixels per cycle, below %0.2f", px_per_cycle(), PX_PER_CYCLE_GOAL));
    check_fusion_rate();
    check_step_length(16, 8);
  endtask

  // With every stream at full rate and m_fus_tready held at 1, the steady
  // state is set by the fusion at two cells a cycle a lane, so most tiles
  // must leave at that rate, and the median tile's last beat may follow its
  // first by no more than FUSION_SPAN cycles.
  task automatic check_fusion_rate();
    int spans[$] = tile_spans;
    int median;
    if (spans.size() != fus_q.size() / TILE_BEATS)
      fail($sformatf("%0d fused tiles were timed, of %0d", spans.size(), fus_q.size() / TILE_BEATS));
    spans.sort();
    median = spans[spans.size() / 2];
    $display("%s: %0d fused tiles from first to last beat, %0d to %0d cycles, median %0d, %0d at the fusion's rate",
             test_name, spans.size(), spans[0], spans[$], median, FUSION_SPAN);
    if (median > FUSION_SPAN)
      fail($sformatf("the median fused tile took %0d cycles from first to last beat, more than the %0d of the fusion's rate",
                     median, FUSION_SPAN));
  endtask

  // Step j ends with the last beat of tile j - W - 2. Steps W + 4 to N - 2
  // have the matcher, the scatter and the fusion all at work, and their mean
  // length may not exceed STEP_CYCLES_LIMIT.
  task automatic check_step_length(int width, int rows);
    int blocks = width * rows;
    longint total = 0;
    int shortest = 0;
    int longest = 0;
    int length;
    real mean;
    if (tile_ends.size() != blocks)
      fail($sformatf("%0d fused tiles ended, of %0d", tile_ends.size(), blocks));
    for (int tile = 2; tile <= blocks - width - 4; tile++) begin
      length = int'(tile_ends[tile] - tile_ends[tile - 1]);
      total += length;
      if (tile == 2 || length < shortest)
        shortest = length;
      if (length > longest)
        longest = length;
    end
    mean = real'(total) / real'(blocks - width - 5);
    $display("FIGURE step_cycles %0.1f", mean);
    $display("%s: steps %0d to %0d take %0d to %0d cycles, mean %0.1f, at most %0d",
             test_name, width + 4, blocks - 2, shortest, longest, mean, STEP_CYCLES_LIMIT);
    if (mean > real'(STEP_CYCLES_LIMIT))
      fail($sformatf("steps %0d to %0d take %0.1f cycles on average, more than %0d",
                     width + 4, blocks - 2, mean, STEP_CYCLES_LIMIT));
  endtask

  task automatic test_backpressure();
    scene_t first = base_scene(3, 2);
    scene_t second = base_scene(3, 2);
    first.target_x = -7;
    first.target_y = 9;
    first.jitter = 6;
    first.noise = 3;
    first.unreliable_pct = 20;
    second = first;
    second.prior = PRIOR_LOOP;
    second.fuse = 32'h0080_0003;
    scenes.delete();
    scenes.push_back(first);
    scenes.push_back(second);
    prepare_segment();
    gap_pct = 30;
    ready_pct = 55;
    fresh_start(30.0);
    check_register_file();
    run_segment();
  endtask

  task automatic test_divergent();
    scene_t scene = base_scene(4, 2);
    scene.motion = MOTION_DIVERGENT;
    scene.jitter = 3;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
    $display("divergent px_per_cycle %0.3f", px_per_cycle());
  endtask

  task automatic test_spill();
    scene_t scene = base_scene(3, 3);
    scene.motion = MOTION_SPILL;
    scene.prior = PRIOR_ZERO;
    scene.match = 32'h0000_0808;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
  endtask

  task automatic test_fallback();
    scene_t ramp = base_scene(2, 2);
    scene_t extreme;
    ramp.content = CONTENT_RAMP;
    ramp.unrelated_windows = 1'b1;
    ramp.match = 32'h0000_0800;
    ramp.prior = PRIOR_ZERO;
    extreme = ramp;
    extreme.unrelated_windows = 1'b0;
    extreme.match = 32'h0000_0808;
    extreme.motion = MOTION_EXTREME;
    extreme.prior = PRIOR_LOOP;
    scenes.delete();
    scenes.push_back(ramp);
    scenes.push_back(extreme);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
  endtask

  task automatic test_still();
    scene_t first = base_scene(3, 3);
    scene_t second;
    first.fuse = 32'h0030_0002;
    second = first;
    second.geom = 32'h0000_0203;
    second.prior = PRIOR_LOOP;
    scenes.delete();
    scenes.push_back(first);
    scenes.push_back(second);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
  endtask

  task automatic test_frames();
    scene_t first = base_scene(20, 3);
    scene_t second = base_scene(3, 2);
    scene_t third = base_scene(0, 3);
    first.target_x = 6;
    first.target_y = -5;
    first.jitter = 1;
    first.unreliable_pct = 25;
    second.match = 32'h0000_0a05;
    second.fuse = 32'h001e_0001;
    second.target_x = 6;
    second.target_y = 2;
    second.jitter = 1;
    second.unreliable_pct = 25;
    second.prior = PRIOR_LOOP;
    third.match = 32'h0000_0c03;
    third.fuse = 32'h03ff_0000;
    third.target_x = 4;
    third.target_y = 3;
    third.jitter = 1;
    third.prior = PRIOR_LOOP;
    scenes.delete();
    scenes.push_back(first);
    scenes.push_back(second);
    scenes.push_back(third);
    prepare_segment();
    fresh_start(30.0);
    check_register_file();
    run_segment();
    if (frame_centre[0][15:0] == frame_centre[1][15:0] || frame_centre[1][15:0] == frame_centre[2][15:0])
      fail("the global vector did not move between frames");
  endtask

  // The widest frame, so that the vector line buffer reaches its last word,
  // and entry 200 in the twelfth word, which only the one-lane block has
  // (entries run to W + 1). Three rows of priors at 1023 with every weight
  // above 0, threshold 0 and vectors with odd quarter-sample parts, whose
  // taps reach almost every cell, give a rejection count above 2^19. The model's
  // count must have the bits that the run then reads from STATS.
  localparam logic [25:0] WIDE_BITS = 26'h0a_8000;       // bits 19, 17 and 15

  task automatic test_wide();
    scene_t scene = base_scene(MAX_WIDTH, 3);
    scene.motion = MOTION_PARITY;
    scene.target_x = 5;
    scene.target_y = -3;
    scene.jitter = 1;
    scene.noise = 1;
    scene.prior = PRIOR_FAR_WEIGHTED;
    scene.fuse = 32'h0000_0002;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    if ((26'(frame_rejected[0]) & WIDE_BITS) != WIDE_BITS)
      fail($sformatf("the wide frame counts %0d rejected priors, which lacks the wanted bits %026b", frame_rejected[0],
                     WIDE_BITS & ~26'(frame_rejected[0])));
    fresh_start(30.0);
    check_register_file();
    stats_follow = 1'b1;
    stats_cleared_through = 0;
    stats_ones = '0;
    run_segment();
    check_stats_idle(1);
    check_stats_ones(WIDE_BITS);
    stats_follow = 1'b0;
  endtask

  // The core reset falls in mid-traffic for exactly the minimum length. The
  // next segment runs on the APB registers kept through it.
  task automatic test_reset_core();
    scene_t scene = base_scene(3, 2);
    logic [31:0] data;
    bit err;
    scene.target_x = 3;
    scene.target_y = 4;
    scene.jitter = 2;
    scene.noise = 3;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    ready_pct = 70;
    staggered_start(1'b1);
    check_register_file();
    program_scene(scene);
    watchdog_cycles = clk_cycle + 200000;
    scene.target_x = -6;
    scene.target_y = 1;
    reset_core_in_frame(300 + random_range(0, 200), 1'b1, scene);
    expect_read(GEOM, scene.geom);
    wait_core_ready(data);
    if (data !== 32'h0000_0001)
      fail($sformatf("STATUS 0x%08h after the core reset", data));
    expect_read(CTRL, 32'h0);
    expect_read(CENTRE, 32'h0);
    expect_read(MATCH, scene.match);
    wait_clk(300);
    run_segment(1'b0);

    // A long core reset with accesses inside it
    #0.3;
    rst_n = 1'b0;
    #60.0;
    apb_read(STATUS, data, err);
    if (err || data !== 32'h0)
      fail($sformatf("STATUS read during a core reset gave 0x%08h with pslverr %0d, expected 0 without it", data,
                     err));
    apb_read(CENTRE, data, err);
    if (!err)
      fail("CENTRE read during a core reset completed without pslverr");
    apb_write(CTRL, 32'h1, 1'b1);
    expect_read(CTRL, 32'h0);
    expect_read(GEOM, scene.geom);
    restart_pointers();
    closed_until_run = 1'b1;
    #40.0;
    rst_n = 1'b1;
    wait_core_ready(data);
    expect_read(CTRL, 32'h0);
    wait_clk(300);
  endtask

  // The APB reset falls in mid-traffic: the frame runs on with its
  // snapshot, the core stops after it, and a new frame runs once the
  // registers are programmed again.
  task automatic test_reset_apb();
    scene_t first = base_scene(3, 3);
    scene_t second = base_scene(2, 2);
    logic [31:0] data;
    bit err;
    first.match = 32'h0000_0905;
    first.fuse = 32'h0050_0003;
    first.target_x = -4;
    first.target_y = 6;
    first.jitter = 2;
    second.prior = PRIOR_LOOP;
    second.target_x = 2;
    second.target_y = -2;
    scenes.delete();
    scenes.push_back(first);
    scenes.push_back(second);
    prepare_segment();
    gap_pct = 10;
    ready_pct = 80;
    staggered_start(1'b0);
    check_register_file();
    program_scene(first);
    watchdog_cycles = clk_cycle + 40000 + 1500 * segment_steps();
    status_frames_seen = 0;
    centre_frame_seen = 0;
    expect_traffic = 1'b1;
    last_progress = clk_cycle;
    set_run(1'b1, 1);
    wait_fused(128 * LANES + random_range(0, 300));
    @(posedge pclk);
    #(random_range(100, 4900) / 1000.0);
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    expect_read(GEOM, 32'h0000_0810);
    expect_read(CTRL, 32'h0);
    expect_read(MATCH, 32'h0000_0808);
    expect_read(FUSE, 32'h0040_0002);
    expect_read(ERROR, 32'h0);
    wait_core_ready(data);
    if (data !== 32'h0001_0003)
      fail($sformatf("STATUS 0x%08h after presetn in frame 1, expected 0x00010003", data));
    follow_frame(0);
    expect_traffic = 1'b0;
    wait_clk(600);
    if (lr_taken < frame_lr_end[0] || win_taken < frame_win_end[0] || pri_taken < frame_pri_end[0])
      fail("inputs of frame 1 not all taken");
    expect_read(STATUS, 32'h0001_0001);
    expect_read(CENTRE, frame_centre[0]);
    program_scene(second);
    expect_traffic = 1'b1;
    last_progress = clk_cycle;
    set_run(1'b1, 2);
    while (lr_taken <= frame_lr_end[0])
      @(posedge clk);
    set_run(1'b0, 2);
    follow_frame(1);
    finish_segment();
  endtask

  // Both resets together: once from mid-traffic just before a clk edge with
  // a transfer offered, then swept over every clk cycle of the snapshot
  // handshake after a run write, then a whole frame.
  task automatic abort_and_check(input int offset, input scene_t scene);
    logic [31:0] data;
    fork
      pulse_resets(1'b1, 1'b1, RESET_MIN);
      begin
        #(RESET_MIN / 2.0);
        restart_pointers();
      end
    join
    wait_core_ready(data);
    if (data !== 32'h0000_0001)
      fail($sformatf("STATUS 0x%08h after both resets at offset %0d", data, offset));
    expect_read(GEOM, 32'h0000_0810);
    program_scene(scene, 1'b0);
  endtask

  task automatic test_reset_both();
    scene_t scene = base_scene(2, 2);
    scene.target_x = -5;
    scene.target_y = -2;
    scene.jitter = 1;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    gap_pct = 20;
    fresh_start(RESET_MIN);
    check_register_file();
    program_scene(scene);
    watchdog_cycles = clk_cycle + 400000;
    set_run(1'b1, 1);
    wait_clk(random_range(100, 3000));
    wait_transfer_edge();
    abort_and_check(-1, scene);
    for (int offset = 0; offset < 64; offset++) begin
      set_run(1'b1, 1);
      wait_clk(offset + 1);
      #(clk_period - 0.02);
      abort_and_check(offset, scene);
      set_run(1'b1, 1);
      for (int i = 0; i < 600 && lr_taken == 0; i++)
        @(posedge clk);
      if (lr_taken == 0)
        fail($sformatf("no frame started after both resets at offset %0d", offset));
      wait_transfer_edge();
      abort_and_check(offset, scene);
    end
    run_segment();
    test_mode_resets();
  endtask

  // TEST MODE
  // With test_mode high each reset pin acts on the logic at once. The first
  // access after a release must take exactly one wait state, and a pin held
  // low across a single clock edge must reset its domain.
  task automatic test_mode_resets();
    scene_t scene = base_scene(2, 2);
    logic [31:0] data;
    bit err;
    scene.target_x = 7;
    scene.target_y = -6;
    scene.jitter = 1;
    scenes.delete();
    scenes.push_back(scene);
    prepare_segment();
    hold_sources();
    wait_clear_of_edges();
    test_mode = 1'b1;
    pulse_resets(1'b1, 1'b1, RESET_MIN);
    release_sources();
    check_register_file();

    // Core reset in mid-traffic
    program_scene(scene);
    watchdog_cycles = clk_cycle + 100000;
    reset_core_in_frame(100 + random_range(0, 200), 1'b0, scene);
    wait_core_ready(data);
    if (data !== 32'h0000_0001)
      fail($sformatf("STATUS 0x%08h after rst_n in test mode", data));
    expect_read(CTRL, 32'h0);
    expect_read(CENTRE, 32'h0);
    run_segment(1'b0);
    if (frame_centre[0][15:0] == 16'h0)
      fail("the test-mode frame left the centre at 0, so its reset cannot be seen");

    // rst_n across one clk edge
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (int polls = 0; ; polls++) begin
      if (polls == 50)
        fail($sformatf("STATUS 0x%08h after rst_n across one clk edge in test mode, expected 0x00000001",
                       data));
      apb_read(STATUS, data, err);
      if (!err && data === 32'h0000_0001)
        break;
    end
    expect_read(CENTRE, 32'h0);

    // presetn across one pclk edge
    apb_write(GEOM, 32'h0000_0305);
    apb_write(MATCH, 32'h0000_0a03);
    apb_write(FUSE, 32'h0123_0005);
    expect_read(GEOM, 32'h0000_0305);
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    expect_read(GEOM, 32'h0000_0810);
    expect_read(MATCH, 32'h0000_0808);
    expect_read(FUSE, 32'h0040_0002);
    expect_read(CTRL, 32'h0);

    // presetn at the minimum length
    apb_write(GEOM, 32'h0000_0305);
    wait_clear_of_edges();
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    expect_read(GEOM, 32'h0000_0810);
    wait_core_ready(data);
    if (data !== 32'h0000_0001)
      fail($sformatf("STATUS 0x%08h after presetn in test mode", data));
    @(posedge clk);
    test_mode = 1'b0;
  endtask

  // Misplaced tlast on one beat of each input in frame 1, missing tlast on
  // each input in frame 2; the data are taken by count throughout. With one
  // lane the beat is lane 0's.
  function automatic void flip_tlast(string stream, int frame, int step, int lane, int beat);
    frame_cfg_t cfg = frame_cfg[frame];
    int slot = LANES * beat + lane % LANES;
    int base_lr = frame == 0 ? 0 : frame_lr_end[frame - 1];
    int base_win = frame == 0 ? 0 : frame_win_end[frame - 1];
    int base_pri = frame == 0 ? 0 : frame_pri_end[frame - 1];
    for (int j = 0; j < step; j++) begin
      base_lr += LANES * lr_length(cfg, j);
      base_win += LANES * win_length(cfg, j);
      base_pri += LANES * tile_length(cfg, j);
    end
    if (stream == "lr") begin
      lr_beat_t beat_value = lr_q[base_lr + slot];
      beat_value[80] = !beat_value[80];
      lr_q[base_lr + slot] = beat_value;
    end else if (stream == "win") begin
      win_beat_t beat_value = win_q[base_win + slot];
      beat_value[160] = !beat_value[160];
      win_q[base_win + slot] = beat_value;
    end else begin
      cell_beat_t beat_value = pri_q[base_pri + slot];
      beat_value[144] = !beat_value[144];
      pri_q[base_pri + slot] = beat_value;
    end
  endfunction

  task automatic wait_error_bits(input logic [31:0] bits, input int frame);
    logic [31:0] data;
    bit err;
    logic [31:0] seen = 32'h0;
    while (fus_taken < frame_fus_end[frame] - 128 * LANES) begin
      apb_read(ERROR, data, err);
      if (err || (data & ~32'h7) !== 32'h0 || (data & seen) !== seen)
        fail($sformatf("ERROR read 0x%08h (pslverr %0d) while waiting for 0x%08h", data, err, bits));
      seen = data;
      if ((data & bits) === bits)
        return;
    end
    fail($sformatf("ERROR reached only 0x%08h by the last fused tile of frame %0d, expected 0x%08h", seen,
                   frame + 1, bits));
  endtask

  task automatic test_tlast();
    scene_t first = base_scene(2, 3);
    scene_t second;
    first.target_x = 2;
    first.target_y = 7;
    first.jitter = 2;
    second = first;
    second.prior = PRIOR_LOOP;
    scenes.delete();
    scenes.push_back(first);
    scenes.push_back(second);
    prepare_segment();

    // The errors of frame 1 arrive while a status transfer is in flight: the
    // low-res and window ones with the frame start's, the prior one (step
    // N + 1, at the start of step N) with the centre's. Each flag must then
    // wait in the core for the next transfer.
    flip_tlast("lr", 0, 0, 0, 0);
    flip_tlast("win", 0, 0, 1, 0);
    flip_tlast("pri", 0, 7, 0, 16);
    flip_tlast("lr", 1, 0, 1, 31);
    flip_tlast("win", 1, 1, 0, 35);
    flip_tlast("pri", 1, 4, 1, 127);
    fresh_start(30.0);
    check_register_file();
    program_scene(first);
    watchdog_cycles = clk_cycle + 40000 + 1500 * segment_steps();
    status_frames_seen = 0;
    centre_frame_seen = 0;
    expect_traffic = 1'b1;
    last_progress = clk_cycle;
    set_run(1'b1, 1);
    while (lr_taken == 0)
      @(posedge clk);
    set_run(1'b0, 1);
    wait_error_bits(32'h7, 0);
    follow_frame(0);
    wait_clk(200);
    expect_read(ERROR, 32'h7);
    apb_write(ERROR, 32'h2);
    expect_read(ERROR, 32'h5);
    apb_write(ERROR, 32'h0);
    expect_read(ERROR, 32'h5);
    apb_write(ERROR, 32'h5);
    expect_read(ERROR, 32'h0);
    set_run(1'b1, 2);
    while (lr_taken <= frame_lr_end[0])
      @(posedge clk);
    set_run(1'b0, 2);
    wait_error_bits(32'h7, 1);
    apb_write(ERROR, 32'h7);
    expect_read(ERROR, 32'h0);
    follow_frame(1);
    finish_segment();
    expect_read(ERROR, 32'h0);
  endtask

  // Fails unless every wanted bit was 1 in some figure read so far, so that
  // such a bit stuck at 0 shows.
  task automatic check_stats_ones(input logic [25:0] wanted);
    $display("%s: STATS bits read as 1 in figures of one frame: %026b", test_name, stats_ones);
    for (int b = 0; b < 26; b++)
      if (wanted[b] && !stats_ones[b])
        fail($sformatf("no STATS figure was read with bit %0d at 1", b));
  endtask

  // STATS
  // Frames that each test one side of the count: a plain one, a moving
  // vector on the first one's output, a scene cut, one that rejects
  // nothing, one whose failing priors all have Wd = 0, one that rejects
  // every prior with Wd > 0 and W > 0, and a larger one with threshold 0
  // whose count sets bits 13 and 14.
  task automatic test_stats();
    scene_t plain = base_scene(3, 2);
    scene_t moving;
    scene_t cut;
    scene_t none;
    scene_t faded;
    scene_t every;
    scene_t heavy = base_scene(16 / LANES, LANES == 2 ? 5 : 6);
    plain.target_x = 4;
    plain.target_y = -2;
    plain.jitter = 2;
    moving = plain;
    moving.prior = PRIOR_LOOP;
    moving.target_x = -6;
    moving.target_y = 3;
    moving.jitter = 3;
    moving.fuse = 32'h0018_0003;
    cut = base_scene(3, 2);
    cut.cut = 1'b1;
    cut.prior = PRIOR_LOOP;
    cut.match = 32'h0000_080d;
    cut.fuse = 32'h0028_0002;
    none = base_scene(2, 2);
    none.prior = PRIOR_LOOP;
    none.target_x = -3;
    none.target_y = -4;
    none.jitter = 1;
    none.fuse = 32'h03ff_0001;
    faded = base_scene(4, 1);
    faded.target_x = 5;
    faded.target_y = 5;
    faded.fuse = 32'h0000_0000;
    every = base_scene(2, 2);
    every.prior = PRIOR_FAR;
    every.target_y = -6;
    every.jitter = 2;
    every.fuse = 32'h0014_0002;
    heavy.target_x = 5;
    heavy.target_y = -3;
    heavy.jitter = 3;
    heavy.noise = 1;
    heavy.fuse = 32'h0000_0002;
    scenes.delete();
    scenes.push_back(plain);
    scenes.push_back(moving);
    scenes.push_back(cut);
    scenes.push_back(none);
    scenes.push_back(faded);
    scenes.push_back(every);
    scenes.push_back(heavy);
    prepare_segment();
    for (int f = 0; f < 3; f++)
      if (frame_rejected[f] == 0 || frame_rejected[f] == frame_tested[f])
        fail($sformatf("frame %0d rejects %0d of %0d priors, not a part of them", f + 1, frame_rejected[f],
                       frame_tested[f]));
    if (frame_rejected[2] * 2 < frame_tested[2])
      fail($sformatf("the scene cut rejects only %0d of %0d priors", frame_rejected[2], frame_tested[2]));
    if (frame_rejected[3] != 0 || frame_tested[3] == 0)
      fail($sformatf("frame 4 rejects %0d of %0d priors, not none", frame_rejected[3], frame_tested[3]));
    if (frame_rejected[4] != 0 || frame_zero_drops[4] == 0)
      fail($sformatf("frame 5 counts %0d, with %0d failing cells of Wd = 0", frame_rejected[4],
                     frame_zero_drops[4]));
    if (frame_rejected[5] != frame_tested[5] || frame_tested[5] == 0 || frame_zero_drops[5] == 0)
      fail($sformatf("frame 6 rejects %0d of %0d priors, with %0d failing cells of Wd = 0", frame_rejected[5],
                     frame_tested[5], frame_zero_drops[5]));
    fresh_start(30.0);
    check_register_file();
    stats_follow = 1'b1;
    stats_cleared_through = 0;
    stats_exact.delete();
    stats_ones = '0;
    run_segment();
    check_stats_idle(scenes.size());
    for (int f = 1; f <= scenes.size(); f++)
      if (!stats_exact.exists(f))
        fail($sformatf("STATS of frame %0d was never read between agreeing STATUS reads", f));
    check_stats_ones(26'h000_6000);

    // Register access
    apb_write(STATS, 32'hffff_ffff, 1'b1);
    expect_read(STATS | 3, stats_figure(scenes.size()));
    expect_read('h024, 32'h0, 1'b1);
    expect_read(ID, ID_VALUE);
    stats_follow = 1'b0;
  endtask

  // Short frames back to back, each with another count, and STATS read
  // between STATUS reads at random pclk gaps, so that reads meet each
  // frame-end status at many phases.
  task automatic test_stats_phase();
    int thresholds[8] = '{30, 0, 200, 8, 1023, 3, 60, 1};
    scenes.delete();
    for (int f = 0; f < 8; f++) begin
      scene_t scene = base_scene(1, 2);
      scene.target_x = random_range(-8, 8);
      scene.target_y = random_range(-8, 8);
      scene.jitter = 1;
      scene.prior = f == 0 ? PRIOR_RANDOM : PRIOR_LOOP;
      scene.fuse = {6'h0, 10'(thresholds[f]), 13'h0, 3'(1 + f % 3)};
      scenes.push_back(scene);
    end
    prepare_segment();
    for (int f = 0; f < scenes.size(); f++)
      if (frame_rejected[f] == (f == 0 ? 0 : frame_rejected[f - 1]))
        fail($sformatf("frame %0d counts %0d, as the figure before it, so a read cannot tell them apart", f + 1,
                       frame_rejected[f]));
    gap_pct = 15;
    ready_pct = 60;
    stats_gap_max = 3;
    stats_follow = 1'b1;
    stats_cleared_through = 0;
    stats_exact.delete();
    stats_straddles = 0;
    stats_straddles_new = 0;
    fresh_start(30.0);
    check_register_file();
    run_segment();
    check_stats_idle(scenes.size());
    for (int f = 1; f <= scenes.size(); f++)
      if (!stats_exact.exists(f))
        fail($sformatf("STATS of frame %0d was never read between agreeing STATUS reads", f));
    $display("stats_phase: %0d STATS reads between the two sides of a frame end, %0d of them with the new count",
             stats_straddles, stats_straddles_new);
    if (stats_straddles == 0)
      fail("no STATS read met a frame-end status");
    stats_follow = 1'b0;
    stats_gap_max = 0;
  endtask

  // STATS across each reset: it reads 0 from the reset until a frame has
  // ended after it, and then that frame's count.
  // Twelve reads from the first access after a reset span the rise of
  // core_ready and the status that follows it.
  task automatic expect_stats_zero(input string when, input int reads = 1);
    logic [31:0] data;
    bit err;
    for (int i = 0; i < reads; i++) begin
      apb_read(STATS, data, err);
      if (data !== 32'h0)
        fail($sformatf("STATS %0d in read %0d %s, expected 0", data, i + 1, when));
    end
  endtask

  task automatic expect_ready_status(input logic [31:0] status, input string when);
    logic [31:0] data;
    wait_core_ready(data);
    if (data !== status)
      fail($sformatf("STATUS 0x%08h %s, expected 0x%08h", data, when, status));
  endtask

  // Fused beats into a frame, given for two lanes, so that a reset falls at
  // the same point of a frame of either lane count.
  function automatic int lane_share(int beats);
    return beats * LANES / 2;
  endfunction

  function automatic void new_segment_state();
    stats_cleared_through = 0;
    status_frames_seen = 0;
    centre_frame_seen = 0;
  endfunction

  function automatic void queue_frames(int count, int width, int start);
    scenes.delete();
    for (int f = 0; f < count; f++) begin
      scene_t scene = base_scene(width, 2);
      scene.target_x = 3 - 2 * (start + f);
      scene.target_y = -2 + (start + f) % 3;
      scene.jitter = 2;
      scene.prior = f == 0 ? PRIOR_RANDOM : PRIOR_LOOP;
      scene.fuse = {6'h0, 10'(12 + 8 * ((start + f) % 4)), 13'h0, 3'(2 + (start + f) % 2)};
      scenes.push_back(scene);
    end
  endfunction

  task automatic prepare_counted();
    prepare_segment();
    foreach (frame_rejected[f])
      if (frame_rejected[f] == 0)
        fail($sformatf("frame %0d of a reset segment rejects nothing, so STATS cannot show the reset", f + 1));
  endtask

  task automatic restart_core_in_frame(input bit apb_too, input int count, input int start);
    wait_transfer_edge();
    fork
      pulse_resets(1'b1, apb_too, RESET_MIN);
      begin
        wait_clk(5);
        #0.1;
        hold_sources();
        queue_frames(count, 2, start);
        prepare_counted();
        release_sources();
      end
    join
    new_segment_state();
  endtask

  task automatic test_stats_reset();
    logic [31:0] data;
    bit err;
    queue_frames(5, 2, 0);
    prepare_counted();
    gap_pct = 10;
    ready_pct = 75;
    fresh_start(RESET_MIN);
    check_register_file();
    watchdog_cycles = clk_cycle + 300000;
    stats_follow = 1'b1;
    new_segment_state();
    run_frame_alone(0, 1'b1);

    // APB reset with the core idle
    wait_clear_of_edges();
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    stats_cleared_through = 1;
    expect_stats_zero("from the first access after presetn", 12);
    expect_ready_status(32'h0001_0001, "after presetn with the core idle");
    expect_stats_zero("after presetn with the core idle");
    run_frame_alone(1, 1'b1);

    // APB reset in mid-frame: the frame ends after it and is counted whole
    run_frame_alone(2, 1'b0);
    wait_fused(frame_fus_start[2] + lane_share(256 + random_range(0, 400)));
    @(posedge pclk);
    #(random_range(100, 4900) / 1000.0);
    pulse_resets(1'b0, 1'b1, RESET_MIN);
    stats_cleared_through = 2;
    expect_ready_status(32'h0003_0003, "after presetn in frame 3");
    expect_stats_zero("after presetn in frame 3");
    follow_frame(2);
    expect_traffic = 1'b0;
    check_stats_idle(3);

    // APB reset held across the end of a frame, which is not counted
    run_frame_alone(3, 1'b0);
    wait_fused(frame_fus_start[3] + 128 * LANES);
    wait_clear_of_edges();
    presetn = 1'b0;
    wait_fused(frame_fus_end[3]);
    wait_clk(300);
    presetn = 1'b1;
    expect_traffic = 1'b0;
    stats_cleared_through = 4;
    expect_ready_status(32'h0004_0001, "after a presetn across the end of frame 4");
    expect_stats_zero("after a presetn across the end of frame 4");
    run_frame_alone(4, 1'b1);
    finish_segment();

    // Core reset with the core idle, and accesses inside it
    hold_sources();
    #0.3;
    rst_n = 1'b0;
    #60.0;
    apb_read(STATS, data, err);
    if (!err)
      fail("STATS read during a core reset completed without pslverr");
    apb_write(STATS, 32'h0, 1'b1);
    queue_frames(2, 2, 5);
    prepare_counted();
    #40.0;
    rst_n = 1'b1;
    expect_stats_zero("from the first access after rst_n", 12);
    release_sources();
    new_segment_state();
    expect_ready_status(32'h0000_0001, "after rst_n with the core idle");
    expect_stats_zero("after rst_n with the core idle");
    run_frame_alone(0, 1'b1);

    // Core reset in mid-frame, with rejected priors already counted in it
    run_frame_alone(1, 1'b0);
    wait_fused(frame_fus_start[1] + lane_share(300 + random_range(0, 300)));
    restart_core_in_frame(1'b0, 1, 7);
    expect_stats_zero("from the first access after rst_n in frame 2", 12);
    expect_ready_status(32'h0000_0001, "after rst_n in frame 2");
    expect_stats_zero("after rst_n in frame 2");
    run_frame_alone(0, 1'b1);
    finish_segment();

    // Both resets with the core idle
    hold_sources();
    wait_clear_of_edges();
    queue_frames(2, 2, 8);
    prepare_counted();
    pulse_resets(1'b1, 1'b1, RESET_MIN);
    release_sources();
    new_segment_state();
    expect_stats_zero("from the first access after both resets", 12);
    expect_ready_status(32'h0000_0001, "after both resets");
    expect_read(GEOM, 32'h0000_0810);
    expect_stats_zero("after both resets");
    run_frame_alone(0, 1'b1);

    // Both resets in mid-frame
    run_frame_alone(1, 1'b0);
    wait_fused(frame_fus_start[1] + lane_share(200 + random_range(0, 300)));
    restart_core_in_frame(1'b1, 1, 10);
    expect_stats_zero("from the first access after both resets in frame 2", 12);
    expect_ready_status(32'h0000_0001, "after both resets in frame 2");
    expect_stats_zero("after both resets in frame 2");
    run_frame_alone(0, 1'b1);
    finish_segment();
    stats_follow = 1'b0;
  endtask

  // STATS ACROSS THE RELEASE OF PRESETN
  // The core takes a frame's count at the third clk edge after the frame's
  // last fused beat at the pins, while m_fus_tready stays high, and counts
  // the frame only if it has seen the APB logic out of reset, which takes
  // up to 3 pclk and 3 clk edges after presetn rises. With one clk cycle of
  // margin on the frame end, a release more than 4 clk cycles after the
  // last beat must read 0, one more than 3 pclk cycles and 1 clk cycle
  // before it must read the count, and either may be read in between.
  localparam int END_AFTER_BEAT = 3;        // clk edges from the last fused beat to the frame end
  localparam int WINDOW_FALL_BEATS = 96;    // presetn falls this many fused beats before the last
  localparam int WINDOW_RISE_BEATS = 40;    // the release is timed from this beat before the last

  task automatic test_stats_window();
    real targets[$];
    realtime start_time;
    realtime fall_time;
    realtime release_time;
    bit early_pclk;
    bit early_clk;
    real lag;
    real offset;
    real counted_before;
    real zero_after;
    real first_offset = 1.0e9;
    real last_offset = -1.0e9;
    real latest_count = -1.0e9;
    real earliest_zero = 1.0e9;
    int counts = 0;
    int zeros = 0;
    int must_count = 0;
    int must_zero = 0;
    int in_window = 0;
    int in_window_early_pclk = 0;
    int in_window_early_clk = 0;
    logic [31:0] stats;
    logic [31:0] figure;

    // Release offsets after the last fused beat (ns), each moved by a random part of a clk cycle
    for (int k = 0; k < 4; k++)
      targets.push_back(-45.0 + 6.0 * k);
    for (int k = 0; k < 19; k++)
      targets.push_back(-23.5 + 1.5 * k);
    targets.push_back(7.0);
    targets.push_back(12.0);
    targets.push_back(20.0);
    targets.push_back(30.0);
    targets.push_back(45.0);
    foreach (targets[i])
      targets[i] += random_range(0, 740) / 1000.0;
    counted_before = (END_AFTER_BEAT - 4) * clk_period - 3 * PCLK_PERIOD;
    zero_after = (END_AFTER_BEAT + 1) * clk_period;

    // Still pictures with fresh random priors, so that every frame rejects some
    scenes.delete();
    for (int f = 0; f <= targets.size(); f++) begin
      scene_t scene = base_scene(1, 1);
      scene.jitter = 1;
      scene.noise = 2;
      scene.prior = PRIOR_RANDOM;
      scene.fuse = {6'h0, 10'(random_range(8, 40)), 13'h0, 3'(random_range(1, 3))};
      scenes.push_back(scene);
    end
    prepare_counted();
    fresh_start(RESET_MIN);
    check_register_file();
    watchdog_cycles = clk_cycle + 20000 + 4000 * scenes.size();
    new_segment_state();

    // A first frame without reset times the last beat from the release's reference beat
    run_frame_alone(0, 1'b0);
    wait_fused(frame_fus_end[0] - WINDOW_RISE_BEATS);
    start_time = $realtime;
    wait_fused(frame_fus_end[0]);
    lag = last_fus_time - start_time;
    expect_traffic = 1'b0;
    check_stats_idle(1);

    for (int f = 1; f < scenes.size(); f++) begin
      run_frame_alone(f, 1'b0);
      wait_fused(frame_fus_end[f] - WINDOW_FALL_BEATS);
      wait_clear_of_edges();
      presetn = 1'b0;
      fall_time = $realtime;
      wait_fused(frame_fus_end[f] - WINDOW_RISE_BEATS);
      #(targets[f - 1] + lag);
      presetn = 1'b1;
      release_time = $realtime;
      early_pclk = release_time - pclk_rise_time < PCLK_PERIOD / 2.0;
      early_clk = release_time - clk_rise_time < clk_period / 2.0;
      if (release_time - fall_time < RESET_MIN)
        fail($sformatf("presetn low for only %0.2f ns in frame %0d", release_time - fall_time, f + 1));
      wait_fused(frame_fus_end[f]);
      offset = release_time - last_fus_time;
      expect_traffic = 1'b0;

      // Read once the frame-end status is in
      check_stats_idle(f + 1, 1'b0);
      expect_read(CENTRE, frame_centre[f]);
      stats = idle_stats;
      figure = 32'(frame_rejected[f]);
      if (stats !== figure && stats !== 32'h0)
        fail($sformatf("STATS %0d for frame %0d, with presetn released %0.2f ns after its last fused beat, expected 0 or %0d",
                       stats, f + 1, offset, figure));
      if (offset > zero_after && stats !== 32'h0)
        fail($sformatf("STATS %0d for frame %0d, which ended with presetn low (released %0.2f ns after its last fused beat), expected 0",
                       stats, f + 1, offset));
      if (offset < counted_before && stats !== figure)
        fail($sformatf("STATS %0d for frame %0d, which ended with the APB logic out of reset (released %0.2f ns after its last fused beat), expected %0d",
                       stats, f + 1, offset, figure));
      stats_cleared_through = stats === 32'h0 ? f + 1 : f;
      check_stats_read(idle_status, stats, idle_status);

      // Tally
      first_offset = offset < first_offset ? offset : first_offset;
      last_offset = offset > last_offset ? offset : last_offset;
      if (offset > zero_after)
        must_zero++;
      else if (offset < counted_before)
        must_count++;
      else begin
        in_window++;
        in_window_early_pclk += early_pclk;
        in_window_early_clk += early_clk;
      end
      if (stats === figure) begin
        counts++;
        latest_count = offset > latest_count ? offset : latest_count;
      end else begin
        zeros++;
        earliest_zero = offset < earliest_zero ? offset : earliest_zero;
      end
    end
    finish_segment();

    $display("stats_window: %0d releases from %0.2f to %0.2f ns after the last fused beat: %0d read the count, the latest at %0.2f ns, and %0d read 0, the earliest at %0.2f ns; either may be read from %0.2f to %0.2f ns, where %0d releases fell, %0d in the first half of a pclk cycle and %0d in the first half of a clk cycle",
             counts + zeros, first_offset, last_offset, counts, latest_count, zeros, earliest_zero, counted_before,
             zero_after, in_window, in_window_early_pclk, in_window_early_clk);
    if (must_count == 0 || must_zero == 0)
      fail($sformatf("%0d releases must read the count and %0d must read 0, so the sweep missed one side of the window",
                     must_count, must_zero));
    if (counts == 0 || zeros == 0)
      fail($sformatf("%0d releases read the count and %0d read 0, so the sweep never crossed the window", counts, zeros));
    if (in_window_early_pclk == 0 || in_window_early_pclk == in_window || in_window_early_clk == 0 || in_window_early_clk == in_window)
      fail("the releases inside the window did not meet both halves of each clock's cycle");
  endtask

  // STATUS POLLING THROUGH RESETS
  // One process polls STATUS back to back. In mixed rounds it also reads
  // CENTRE and STATS and writes CTRL and STATUS, in random order and with
  // 0 to 3 idle pclk cycles before each access. Every
  // access is judged by the reset state that the pclk edge sampling it saw,
  // so the reset meets the polls at every phase. The copies read before the
  // first status that follows the reset are those of the last frame, and
  // those after it the copies that the reset leaves.
  typedef struct {
    logic [31:0] status;
    logic [31:0] centre;
    logic [31:0] stats;
  } copies_t;

  localparam int POLL_KINDS = 5;
  localparam string POLL_NAMES [POLL_KINDS] = '{"STATUS read", "CENTRE read", "STATS read", "CTRL write",
                                                "STATUS write"};
  localparam int POLL_ADDRS [POLL_KINDS] = '{STATUS, CENTRE, STATS, CTRL, STATUS};

  copies_t poll_before;
  copies_t poll_after;
  bit poll_on = 1'b0;
  bit poll_mixed = 1'b0;
  bit poll_aim = 1'b0;
  bit poll_aim_first = 1'b0;
  bit poll_hold = 1'b0;               // no new access until the aimed read
  bit poll_idle = 1'b1;
  int poll_pause = 0;                 // idle pclk cycles before the next access, once
  int poll_start_arrivals;
  int poll_accesses = 0;              // accesses of the round
  int poll_settled = 0;               // accesses of the round after the first status that followed the reset
  int poll_core_down [POLL_KINDS];    // accesses sampled with the core in reset as the APB side sees it
  int poll_empty [POLL_KINDS];        // sampled with the core out of reset but no status arrived yet
  int poll_masked = 0;                // STATUS reads sampled after core_up fell but before copy_ready did
  int poll_busy_masked = 0;           // the same, with busy set in the copies
  int poll_first = 0;                 // STATUS reads sampled at the first edge after the status arrived
  int poll_first_aimed = 0;           // the same, of the reads aimed at that edge

  function automatic logic [31:0] copy_of(copies_t copies, int addr);
    if (addr == STATUS)
      return copies.status;
    if (addr == CENTRE)
      return copies.centre;
    return copies.stats;
  endfunction

  initial begin : poll_service
    int kind;
    int addr;
    bit write;
    bit expect_err;
    logic [31:0] copy;
    logic [31:0] expected;
    core_seen_t seen;
    bit aimed_first;
    bit first;
    forever begin
      wait (poll_on);
      poll_idle = 1'b0;
      while (poll_on) begin
        kind = 0;
        aimed_first = 1'b0;
        if (poll_aim && poll_accesses >= 2) begin
          // The third edge after the core logic is reset is a single pclk
          // edge, which random polls often miss. This STATUS read is
          // requested as the core logic falls, so that the master's setup
          // and access edges are the first two after it and it is sampled
          // at the third.
          wait (!core_logic_model);
          poll_aim = 1'b0;
        end else if (poll_mixed) begin
          kind = random_range(0, POLL_KINDS - 1);
          repeat (random_range(0, 3))
            @(posedge pclk);
        end
        if (poll_aim_first && poll_hold) begin
          // The first status after a core reset can be read at a single
          // pclk edge, which random polls often miss. The polls hold shortly
          // before rst_n rises, and this STATUS read is requested as the
          // copy's watch has two edges left, so that the master's setup and
          // access edges are the next two and it is sampled at the edge at
          // which copy_ready is first seen. The pause after the release
          // waits for the next access.
          wait (rst_n === 1'b1);
          if (captured_model)
            fail("the polls held too late for the STATUS read aimed at the first status");
          wait (watch_model == 2);
          kind = 0;
          poll_aim_first = 1'b0;
          poll_hold = 1'b0;
          aimed_first = 1'b1;
        end else begin
          repeat (poll_pause)
            @(posedge pclk);
          poll_pause = 0;
        end
        addr = POLL_ADDRS[kind];
        write = kind >= 3;
        apb_request(write ? ACCESS_PROBE_WRITE : ACCESS_READ, addr, 32'h0, 1'b0);
        seen = apb_sampled;
        expect_err = access_error(addr, write, seen.core_up);
        if (apb_err != expect_err)
          fail($sformatf("%s gave pslverr %0d, expected %0d (core_up %0d, copy_ready %0d at its edge)",
                         POLL_NAMES[kind], apb_err, expect_err, seen.core_up, seen.copy_ready));
        copy = copy_of(seen.arrivals == poll_start_arrivals ? poll_before : poll_after, addr);
        if (!write) begin
          expected = copy_read(addr, seen.core_up, seen.copy_ready, copy);
          if (apb_rdata !== expected)
            fail($sformatf("%s gave 0x%08h, expected 0x%08h (core_up %0d, copy_ready %0d at its edge)",
                           POLL_NAMES[kind], apb_rdata, expected, seen.core_up, seen.copy_ready));
          compared++;
        end
        if (!seen.core_up)
          poll_core_down[kind]++;
        else if (!seen.copy_ready)
          poll_empty[kind]++;
        if (kind == 0 && !seen.core_up && seen.copy_ready)
          poll_masked++;
        if (kind == 0 && !seen.core_up && seen.copy_ready && copy[1])
          poll_busy_masked++;
        first = kind == 0 && seen.core_up && seen.copy_ready && seen.ready_edges == 0 &&
                seen.arrivals != poll_start_arrivals;
        if (first)
          poll_first++;
        if (first && aimed_first)
          poll_first_aimed++;
        poll_accesses++;
        if (seen.core_up && seen.copy_ready && seen.arrivals != poll_start_arrivals)
          poll_settled++;
      end
      poll_idle = 1'b1;
    end
  end

  // Steps to a time at least 50 ps from every rising edge of clk and pclk.
  task automatic step_clear_of_edges();
    while ($realtime - clk_rise_time < 0.05 || clk_rise_time + clk_period - $realtime < 0.05 ||
           $realtime - pclk_rise_time < 0.05 || pclk_rise_time + PCLK_PERIOD - $realtime < 0.05)
      #0.01;
  endtask

  // One reset of the chosen domains while the polls run. It falls in the
  // given pclk cycle after the second poll, at a random time within it, and
  // lasts from the minimum to the given length more. The polls go on until
  // three have been sampled after the first status that follows it. An APB
  // reset extends the access in progress, which sets the phase of the polls
  // after it, so the polls also pause once after the release for the given
  // number of pclk cycles. An aimed round stops the polls after the second
  // until the core logic is reset, and then reads STATUS at the third edge.
  // A round aimed at the first status holds the polls 15 ns before the
  // release and reads STATUS at the first edge after that status arrives.
  task automatic poll_across_reset(input bit core, input bit apb, input bit mixed, input bit aim,
                                   input bit aim_first, input real longer, input int phase,
                                   input copies_t old_copies, input copies_t new_copies);
    real length;
    poll_before = old_copies;
    poll_after = new_copies;
    poll_mixed = mixed;
    poll_aim = aim;
    poll_aim_first = aim_first;
    poll_hold = 1'b0;
    poll_start_arrivals = arrivals_model;
    poll_accesses = 0;
    poll_settled = 0;
    poll_on = 1'b1;
    wait (poll_accesses >= 2);
    #(phase * PCLK_PERIOD + random_range(0, 4999) / 1000.0);
    step_clear_of_edges();
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    length = RESET_MIN + random_range(0, int'(1000.0 * longer)) / 1000.0;

    // An access requested before the hold ends by the first pclk edge after
    // the release, and the capture comes at the third edge at the earliest,
    // so the master is free when the aimed read is requested.
    #(length - 3 * PCLK_PERIOD);
    poll_hold = aim_first;
    #(3 * PCLK_PERIOD);
    step_clear_of_edges();
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
    poll_pause = phase;
    wait (poll_settled >= 3);
    poll_on = 1'b0;
    wait (poll_idle);
  endtask

  // Polls STATUS until it reads the given value.
  task automatic wait_status(input logic [31:0] value);
    logic [31:0] data;
    bit err;
    for (int polls = 0; polls < 100; polls++) begin
      apb_read(STATUS, data, err);
      if (data === value)
        return;
    end
    fail($sformatf("STATUS 0x%08h, never 0x%08h", data, value));
  endtask

  // A short frame runs before each round whose reset clears its status, so
  // that STATUS, CENTRE and STATS hold other values than their reset ones.
  // Every fourth such round instead starts a frame with the sources held, so
  // that the core resets with busy set and no status transfer in flight. With
  // the core reset alone, each of those rounds reads STATUS at the third edge,
  // the one edge at which busy is still set in the copies and only core_up
  // masks it, and every fourth round from the third, which has no mixed
  // accesses, reads STATUS at the first edge after the first status arrives.
  task automatic test_status_poll(input bit core, input bit apb);
    scene_t scene = base_scene(1, 1);
    int rounds = core && !apb ? 24 : 16;
    int busy_rounds = 0;
    int first_rounds = 0;
    bit aim_first;
    copies_t frame_copies;
    copies_t old_copies;
    copies_t new_copies;
    scene.target_x = 2;
    scene.target_y = -3;
    scene.jitter = 1;
    scene.noise = 2;
    scene.prior = PRIOR_FAR;
    scenes.delete();
    scenes.push_back(scene);
    prepare_counted();
    gap_pct = 10;
    ready_pct = 80;
    fresh_start(RESET_MIN);
    check_register_file();
    watchdog_cycles = clk_cycle + 20000 + 4000 * rounds;
    poll_masked = 0;
    poll_busy_masked = 0;
    poll_first = 0;
    poll_first_aimed = 0;
    for (int k = 0; k < POLL_KINDS; k++) begin
      poll_core_down[k] = 0;
      poll_empty[k] = 0;
    end
    frame_copies = '{status: 32'h0001_0001, centre: frame_centre[0], stats: 32'(frame_rejected[0])};
    new_copies = core ? '{status: 32'h0000_0001, centre: 32'h0, stats: 32'h0} :
                   '{status: frame_copies.status, centre: frame_copies.centre, stats: 32'h0};
    old_copies = frame_copies;
    for (int round = 0; round < rounds; round++) begin
      if (core && round % 4 == 3) begin
        restart_pointers();
        new_segment_state();
        program_scene(scenes[0], 1'b0);
        set_run(1'b1, 1);
        wait_status(32'h0001_0003);
        old_copies = '{status: 32'h0001_0003, centre: 32'h0, stats: 32'h0};
        busy_rounds++;
      end else if (round == 0 || core) begin
        if (round > 0)
          release_sources();
        new_segment_state();
        run_frame_alone(0, 1'b1);
        hold_sources();
        old_copies = frame_copies;
      end
      aim_first = core && !apb && round % 4 == 2;
      if (aim_first)
        first_rounds++;
      poll_across_reset(core, apb, round % 2 == 1, core && !apb && round % 4 == 3, aim_first,
                        round % 2 == 1 ? 80.0 : 40.0, (round / 2) % 4, old_copies, new_copies);
      old_copies = new_copies;
    end

    $display("%s: %0d rounds; STATUS reads with the core in reset %0d, after core_up fell with copy_ready high %0d (%0d of them with busy set), out of reset before the first status %0d, at the first edge after it %0d (%0d of them aimed)",
             test_name, rounds, poll_core_down[0], poll_masked, poll_busy_masked, poll_empty[0], poll_first,
             poll_first_aimed);
    for (int k = 1; k < POLL_KINDS; k++)
      $display("%s: %s with the core in reset %0d, before the first status %0d", test_name, POLL_NAMES[k],
               poll_core_down[k], poll_empty[k]);
    if (poll_first == 0 || poll_empty[0] == 0)
      fail("no STATUS read met the arrival of the first status after a reset");
    if (core && !apb) begin
      if (poll_masked == 0)
        fail("no STATUS read was sampled between the fall of core_up and that of copy_ready");
      if (busy_rounds == 0 || poll_busy_masked < busy_rounds)
        fail($sformatf("%0d STATUS reads were sampled between the fall of core_up and that of copy_ready with busy set, fewer than the %0d rounds that reset a busy core",
                       poll_busy_masked, busy_rounds));
      if (first_rounds == 0 || poll_first_aimed < first_rounds)
        fail($sformatf("%0d aimed STATUS reads were sampled at the first edge after the first status arrived, fewer than the %0d rounds that aim at it",
                       poll_first_aimed, first_rounds));
      for (int k = 0; k < POLL_KINDS; k++)
        if (poll_core_down[k] == 0)
          fail($sformatf("no %s was sampled with the core in reset", POLL_NAMES[k]));
    end
  endtask

  // CASES
  // Each case holds the model's packets and fused planes. The bench's own
  // model must agree with them before the design runs them.
  localparam string CASE_FOLDER = LANES == 2 ? "tests/cases/" : "tests/cases/one_lane/";
  localparam string CASE_LIST = LANES == 2 ?
    "r1_spill,r2_fallback,r2_extreme,r3_still,r4_divergent,r9_frames,mixed_random" :
    "spill,fallback,extreme,frames,mixed_random";

  function automatic bit parse_int(string word, output int value);
    int count = $sscanf(word, "%d", value);
    return count == 1;
  endfunction

  task automatic read_case_config(input string name, output int beats[string], output int frames);
    int file;
    string line;
    string path = {CASE_FOLDER, name, "/config.txt"};
    scene_t scene;
    frames = -1;
    beats.delete();
    scenes.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    while ($fgets(line, file) != 0) begin
      string key;
      string words[$];
      int value;
      string word = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, line.substr(i, i)};
        end
      if (word.len() > 0)
        words.push_back(word);
      if (words.size() == 0 || words[0][0] == "#")
        continue;
      key = words[0];
      if (key == "beats" && words.size() == 3 && parse_int(words[2], value)) begin
        beats[words[1]] = value;
      end else if (key == "frame" && words.size() == 14) begin
        int number;
        int fields[string];
        if (!parse_int(words[1], number) || number != scenes.size() + 1)
          fail({"bad frame line in ", path, ": ", line});
        for (int i = 2; i < 14; i += 2) begin
          if (!parse_int(words[i + 1], value))
            fail({"bad value in ", path, ": ", line});
          fields[words[i]] = value;
        end
        foreach (fields[field])
          if (field != "width" && field != "rows" && field != "sad_shift" && field != "reliable_min" &&
              field != "decay_shift" && field != "threshold")
            fail({"unknown frame field in ", path, ": ", field});
        if (fields.size() != 6)
          fail({"incomplete frame line in ", path, ": ", line});
        scene = base_scene(fields["width"], fields["rows"]);
        scene.match = {20'h0, 4'(fields["reliable_min"]), 4'h0, 4'(fields["sad_shift"])};
        scene.fuse = {6'h0, 10'(fields["threshold"]), 13'h0, 3'(fields["decay_shift"])};
        scenes.push_back(scene);
      end else if (words.size() == 2 && parse_int(words[1], value)) begin
        if (key == "frames")
          frames = value;
        else if (key == "lanes") begin
          if (value != LANES)
            fail({"case ", name, " is for another lane count"});
        end else if (key != "width" && key != "rows" && key != "sad_shift" && key != "reliable_min" &&
                 key != "decay_shift" && key != "threshold")
          fail({"unknown key in ", path, ": ", key});
      end else begin
        fail({"unparsed line in ", path, ": ", line});
      end
    end
    $fclose(file);
    if (frames != scenes.size() || frames < 1)
      fail($sformatf("case %s lists %0d frame lines for %0d frames", name, scenes.size(), frames));
    if (!beats.exists("lr") || !beats.exists("win") || !beats.exists("pri") || !beats.exists("fus") ||
        beats.size() != 4)
      fail({"case ", name, " lacks its beat counts"});
  endtask

  task automatic replay_case(input string name);
    int beats[string];
    int frames;
    string base = {CASE_FOLDER, name, "/"};
    lr_beat_t lr_file[int];
    win_beat_t win_file[int];
    cell_beat_t pri_file[int];
    cell_beat_t fus_file[int];
    logic [31:0] centre_file[int];
    centre_t centre = '{cx: 0, cy: 0, frame: 0};
    read_case_config(name, beats, frames);
    $readmemh({base, "lr.hex"}, lr_file);
    $readmemh({base, "win.hex"}, win_file);
    $readmemh({base, "pri.hex"}, pri_file);
    $readmemh({base, "fus.hex"}, fus_file);
    $readmemh({base, "centre.hex"}, centre_file);
    if (lr_file.num() != beats["lr"] || win_file.num() != beats["win"] || pri_file.num() != beats["pri"] ||
        fus_file.num() != beats["fus"] || centre_file.num() != frames)
      fail($sformatf("case %s: files hold %0d, %0d, %0d, %0d beats and %0d centres, not as its config states",
                     name, lr_file.num(), win_file.num(), pri_file.num(), fus_file.num(), centre_file.num()));
    clear_segment();
    for (int i = 0; i < beats["lr"]; i++)
      lr_q.push_back(lr_file[i]);
    for (int i = 0; i < beats["win"]; i++)
      win_q.push_back(win_file[i]);
    for (int i = 0; i < beats["pri"]; i++)
      pri_q.push_back(pri_file[i]);
    for (int f = 0; f < frames; f++) begin
      frame_cfg_t cfg = scene_cfg(scenes[f]);
      centre_t next;
      int lr_base = f == 0 ? 0 : frame_lr_end[f - 1];
      int win_base = f == 0 ? 0 : frame_win_end[f - 1];
      int pri_base = f == 0 ? 0 : frame_pri_end[f - 1];
      int fus_base = fus_q.size();
      decode_frame(cfg, lr_q, lr_base, win_q, win_base, pri_q, pri_base);
      run_frame(centre, next, fus_q);
      if (centre_word(next) !== centre_file[f])
        fail($sformatf("case %s frame %0d: bench model centre 0x%08h, case 0x%08h", name, f + 1,
                       centre_word(next), centre_file[f]));
      frame_cfg.push_back(cfg);
      frame_fus_start.push_back(fus_base);
      frame_lr_end.push_back(lr_base + lr_total(cfg));
      frame_win_end.push_back(win_base + win_total(cfg));
      frame_pri_end.push_back(pri_base + tile_total(cfg));
      frame_fus_end.push_back(fus_q.size());
      frame_centre.push_back(centre_file[f]);
      frame_rejected.push_back(rejected_cells);
      frame_tested.push_back(tested_priors);
      frame_zero_drops.push_back(zero_weight_drops);
      index_frame(cfg, lr_base, win_base, pri_base, fus_base);
      centre = next;
    end
    if (frame_lr_end[frames - 1] != lr_q.size() || frame_win_end[frames - 1] != win_q.size() ||
        frame_pri_end[frames - 1] != pri_q.size() || fus_q.size() != beats["fus"])
      fail($sformatf("case %s: beat counts do not fit its frames", name));
    for (int i = 0; i < beats["fus"]; i++)
      if (fus_q[i] !== fus_file[i])
        fail($sformatf("case %s: bench model disagrees with the case at %s", name,
                       describe_fused(i, fus_file[i], fus_q[i])));
    $display("case %s: bench model agrees on %0d fused beats and %0d centres", name, beats["fus"], frames);
    for (int i = 0; i < beats["fus"]; i++)
      fus_q[i] = fus_file[i];
    add_trailing_beats();
    fresh_start(30.0);
    run_segment();
    $display("case %s: design agrees", name);
  endtask

  task automatic test_cases();
    string list;
    string name = "";
    if (!$value$plusargs("cases=%s", list))
      list = CASE_LIST;
    list = {list, ","};
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",") begin
        if (name.len() > 0)
          replay_case(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
  endtask

  // MAIN
  // +test may name several runs, separated by commas. Each starts from the
  // same random state as it would alone, and resets the design itself.
  task automatic start_test(input string name);
    test_name = name;
    set_seed(seed);
    lr_random = xorshift(LR_RANDOM_START ^ seed);
    win_random = xorshift(WIN_RANDOM_START ^ seed);
    pri_random = xorshift(PRI_RANDOM_START ^ seed);
    fus_random = xorshift(FUS_RANDOM_START ^ seed);
    gap_pct = 0;
    ready_pct = 100;
    watchdog_cycles = clk_cycle + 400000;
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
  endtask

  initial begin : main
    string list;
    string name = "";
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    list = {list, ","};
    for (int i = 0; i < list.len(); i++)
      if (list[i] != ",") begin
        name = {name, list.substr(i, i)};
      end else if (name.len() > 0) begin
        start_test(name);
        run_test(name);
        name = "";
      end
    if (fused_compared == 0)
      fail("no fused beat was compared");
    $display("%0d comparisons, %0d of them fused beats, %0d cycles", compared, fused_compared, clk_cycle);
    passed = 1'b1;
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "divergent": test_divergent();
      "spill": test_spill();
      "fallback": test_fallback();
      "still": test_still();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "frames": test_frames();
      "wide": test_wide();
      "tlast": test_tlast();
      "cases": test_cases();
      "stats": test_stats();
      "stats_phase": test_stats_phase();
      "stats_reset": test_stats_reset();
      "stats_window": test_stats_window();
      "status_core": test_status_poll(1'b1, 1'b0);
      "status_apb": test_status_poll(1'b0, 1'b1);
      "status_both": test_status_poll(1'b1, 1'b1);
      default: fail({"unknown test ", name});
    endcase
  endtask

endmodule

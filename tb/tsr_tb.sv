`timescale 1ns/1ps

module tsr_tb;
  import tsr_model_pkg::*;
  import tsr_fabric_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam real RESET_MIN = 20.0;
  localparam int FUSED_SLACK = 8;     // fused beats that may sit between a lane and the pins
  localparam int INPUT_SLACK = 8;     // input beats that the port buffers may take ahead of a lane
  localparam real PX_PER_CYCLE_GOAL = 2.95;

  localparam int CTRL = 'h000;
  localparam int GEOM = 'h004;
  localparam int MATCH = 'h008;
  localparam int FUSE = 'h00c;
  localparam int STATUS = 'h010;
  localparam int CENTRE = 'h014;
  localparam int ERROR = 'h018;
  localparam int ID = 'h01c;

  // CLOCKS
  real clk_period = 0.7407;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_cycle = 0;
  realtime clk_rise_time = 0.0;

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
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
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

  woodpecker_tsr dut (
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

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, clk_cycle, $realtime);
    $finish;
  endtask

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
  int unsigned lr_random = 32'h0bad_cafe;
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
  int unsigned win_random = 32'h1357_9bdf;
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
  int unsigned pri_random = 32'h2468_ace0;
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
    int tile = offset / 256;
    int lane = offset % 2;
    int beat = (offset % 256) / 2;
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
    compared++;
    fused_compared++;
    fus_taken++;
    last_fus_cycle = clk_cycle;
    last_progress = clk_cycle;
  endtask

  int unsigned fus_random = 32'h7531_eca8;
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
  // reset in functional mode, which may be extended. A read can also be
  // checked against an expected value.
  typedef enum int {
    ACCESS_READ,
    ACCESS_WRITE,
    ACCESS_EXPECT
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

  initial begin : apb_master
    apb_request_t request;
    int waits;
    bit relaxed;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      waits = 0;
      @(posedge pclk);
      relaxed = !test_mode && apb_rise_edges <= 5;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request.kind == ACCESS_WRITE;
      paddr <= 12'(request.addr);
      pwdata <= request.kind == ACCESS_WRITE ? request.data : 32'h0;
      @(posedge pclk);
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (pready === 1'b1)
          break;
        if (pready !== 1'b0)
          fail($sformatf("pready unknown in an access to 0x%03h", request.addr));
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
      if (request.kind == ACCESS_WRITE) begin
        if (apb_err != request.expect_err)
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
      expect_read(ID, 32'h7452_0002);
      expect_read(ID | 3, 32'h7452_0002);
      expect_read('h020, 32'h0, 1'b1);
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
      expect_read(ID, 32'h7452_0002);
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
    scene_t first = base_scene(2, 2);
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
    if (!err)
      fail("STATUS read during a core reset completed without pslverr");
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
    wait_fused(256 + random_range(0, 300));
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
  // each input in frame 2; the data are taken by count throughout.
  function automatic void flip_tlast(string stream, int frame, int step, int lane, int beat);
    frame_cfg_t cfg = frame_cfg[frame];
    int base_lr = frame == 0 ? 0 : frame_lr_end[frame - 1];
    int base_win = frame == 0 ? 0 : frame_win_end[frame - 1];
    int base_pri = frame == 0 ? 0 : frame_pri_end[frame - 1];
    for (int j = 0; j < step; j++) begin
      base_lr += LANES * lr_length(cfg, j);
      base_win += LANES * win_length(cfg, j);
      base_pri += LANES * tile_length(cfg, j);
    end
    if (stream == "lr") begin
      lr_beat_t beat_value = lr_q[base_lr + LANES * beat + lane];
      beat_value[80] = !beat_value[80];
      lr_q[base_lr + LANES * beat + lane] = beat_value;
    end else if (stream == "win") begin
      win_beat_t beat_value = win_q[base_win + LANES * beat + lane];
      beat_value[160] = !beat_value[160];
      win_q[base_win + LANES * beat + lane] = beat_value;
    end else begin
      cell_beat_t beat_value = pri_q[base_pri + LANES * beat + lane];
      beat_value[144] = !beat_value[144];
      pri_q[base_pri + LANES * beat + lane] = beat_value;
    end
  endfunction

  task automatic wait_error_bits(input logic [31:0] bits, input int frame);
    logic [31:0] data;
    bit err;
    logic [31:0] seen = 32'h0;
    while (fus_taken < frame_fus_end[frame] - 256) begin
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

  // CASES
  // Each case holds the model's packets and fused planes. The bench's own
  // model must agree with them before the design runs them.
  function automatic bit parse_int(string word, output int value);
    int count = $sscanf(word, "%d", value);
    return count == 1;
  endfunction

  task automatic read_case_config(input string name, output int beats[string], output int frames);
    int file;
    string line;
    string path = {"tests/cases/", name, "/config.txt"};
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
    string base = {"tests/cases/", name, "/"};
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
      list = "r1_spill,r2_fallback,r2_extreme,r3_still,r4_divergent,r9_frames,mixed_random";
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
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    set_seed(seed);
    trace = $test$plusargs("trace");
    lr_random = xorshift(lr_random ^ seed);
    win_random = xorshift(win_random ^ seed);
    pri_random = xorshift(pri_random ^ seed);
    fus_random = xorshift(fus_random ^ seed);
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period);
    case (test_name)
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
      "tlast": test_tlast();
      "cases": test_cases();
      default: fail({"unknown test ", test_name});
    endcase
    if (fused_compared == 0)
      fail("no fused beat was compared");
    $display("%0d comparisons, %0d of them fused beats, %0d cycles", compared, fused_compared, clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

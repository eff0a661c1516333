// Block matcher: integer, half and quarter search of one block against its window.
module tsr_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [3:0]   sad_shift,
  output logic         done,           // level, until the next start

  // BLOCK ROWS FROM THE CURRENT BANK
  output logic         cur_req,
  output logic [5:0]   cur_addr,
  input  logic         cur_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cur_rdata,      // block samples in bits 159:0
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOW BANK
  output logic         win_read,
  output logic [7:0]   win_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] win_rdata,      // in the cycle after the read
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULT
  output logic         vec_valid,
  output logic [4:0]   vec_ux,
  output logic [4:0]   vec_uy,
  output logic [3:0]   vec_conf,
  output logic [17:0]  vec_sad
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_INTEGER,
    STATE_HALF,
    STATE_QUARTER
  } state_t;

  typedef struct packed {
    logic       valid;                 // adds to the accumulators
    logic       advance;               // block rows move on after this cycle
    logic       previous;              // compares block row y - 1 instead of row y
    logic [1:0] phase;                 // integer pass: right half; sub-sample passes: ky + 1
    logic       first;                 // first row of a batch of candidates
    logic       last;                  // last row of a batch
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic       first;
    logic       last;
  } sum_token_t;

  state_t      state;
  logic        integer_pass;           // copies of the state, since they select much of the datapath
  logic        half_pass;
  logic        pass_done;              // the compares of a pass are over

  logic [3:0]  load_row;
  logic        load_last;
  logic        load_arrive;            // a block row is on cur_rdata
  logic [159:0] block [16];            // row 0 of the pass at index 0
  logic        block_advance;
  logic        block_shift;
  logic [159:0] block_current;

  logic [7:0]  integer_count;          // {dy + 3, row, right half}
  logic        integer_run;
  logic [4:0]  integer_row;

  logic [4:0]  sub_step;               // step + 3
  logic [1:0]  sub_phase;
  logic        sub_run;
  logic [4:0]  sub_last_step;
  logic        sub_read;
  logic        sub_word;
  logic [4:0]  sub_row;
  logic [1:0]  fraction_y;

  logic [4:0]  centre_x;
  logic [4:0]  centre_y;
  logic [2:0]  centre_shift;
  logic        centre_load;
  logic        centre_clock;

  logic [2:0]   read_flight;           // window reads one, two and three cycles ago
  logic         arrive_clock;
  logic         word_clock;
  logic [119:0] word_last;             // window word read two cycles ago
  logic [119:0] word_before;           // three cycles ago
  logic [29:0]  word_tail;             // samples 9 to 11 of word_before, a cycle later
  logic [139:0] integer_window;
  logic [249:0] row_padded;
  logic [179:0] row_entering;
  logic [179:0] row_upper;
  logic [179:0] row_lower;
  logic        buffer_shift;
  logic        buffer_clock;

  logic [527:0] sample;
  logic [90:0]  group_sum;

  token_t      issue_token;
  sum_token_t  fetch_token;            // phase[0] is the right half
  token_t      interp_token;
  token_t      sad_token;
  sum_token_t  tree_token;
  sum_token_t  acc_token;

  logic [12:0] tree [7];
  logic [17:0] acc [8];
  logic [7:0]  acc_enable;
  logic [12:0] acc_main [8];
  logic [12:0] acc_partner [8];

  logic        queue_load;
  logic [6:0][17:0] queue;
  logic [17:0] queue_last;             // entry 7, written only at a load
  logic        queue_clock;
  logic        shift_clock;
  logic        compare_run;
  logic [2:0]  compare_index;
  logic [2:0]  compare_batch;
  logic        compare_last;
  logic [1:0]  candidate_column;
  logic [1:0]  candidate_line;
  logic [4:0]  step_size;
  logic [4:0]  candidate_x;
  logic [4:0]  candidate_y;

  logic [4:0]  best_x;
  logic [4:0]  best_y;
  logic [17:0] best_sad;
  logic [17:0] scaled_sad;

  // PASS SEQUENCE
  assign load_last = cur_req && cur_grant && load_row == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      integer_pass <= 1'b0;
      half_pass <= 1'b0;
    end else if (start) begin
      state <= STATE_LOAD;
      integer_pass <= 1'b0;
      half_pass <= 1'b0;
    end else begin
      case (state)
        STATE_LOAD: begin
          if (load_last) begin
            state <= STATE_INTEGER;
            integer_pass <= 1'b1;
          end
        end
        STATE_INTEGER: begin
          if (pass_done) begin
            state <= STATE_HALF;
            integer_pass <= 1'b0;
            half_pass <= 1'b1;
          end
        end
        STATE_HALF: begin
          if (pass_done) begin
            state <= STATE_QUARTER;
            half_pass <= 1'b0;
          end
        end
        STATE_QUARTER: begin
          if (pass_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // BLOCK LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_req <= 1'b0;
      load_row <= '0;
      load_arrive <= 1'b0;
    end else if (start) begin
      cur_req <= 1'b1;
      load_row <= '0;
      load_arrive <= 1'b0;
    end else begin
      load_arrive <= cur_req && cur_grant;
      if (cur_req && cur_grant) begin
        load_row <= load_row + 4'd1;
      end
      if (load_last) begin
        cur_req <= 1'b0;
      end
    end
  end

  assign cur_addr = {2'b00, load_row};

  // BLOCK ROWS
  // Rows rotate through index 0, so every pass reads them in order without a row multiplexer.
  assign block_advance = sad_token.advance;
  assign block_shift = load_arrive || block_advance;

  for (genvar r = 0; r < 16; r++) begin : g_block_row
    logic         row_clock;
    logic [159:0] row;

    tsr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (block_shift),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    if (r < 15) begin : g_shift
      always_ff @(posedge row_clock) begin
        row <= block[r+1];
      end
    end else begin : g_entry
      always_ff @(posedge row_clock) begin
        row <= load_arrive ? cur_rdata[159:0] : block[0];
      end
    end

    assign block[r] = row;
  end

  // INTEGER SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      integer_run <= 1'b0;
      integer_count <= '0;
    end else if (load_last) begin
      integer_run <= 1'b1;
      integer_count <= '0;
    end else if (integer_run) begin
      integer_count <= integer_count + 8'd1;
      if (integer_count == 8'd223) begin
        integer_run <= 1'b0;
      end
    end
  end

  assign integer_row = {1'b0, integer_count[4:1]} + {2'b00, integer_count[7:5]} + 5'd1;

  // SUB-SAMPLE SEQUENCE
  // Each step compares against the window rows r and r + 1 held in the two-row buffer. With the
  // centre on a whole row, step s serves ky = -1 of block row s and ky = 0 and +1 of row s - 1,
  // 17 steps; with the centre on a half row, all three of row s, 16 steps. Two steps fill the buffer.
  assign sub_last_step = centre_y[1] ? 5'd18 : 5'd19;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sub_run <= 1'b0;
      sub_step <= '0;
      sub_phase <= '0;
    end else if (pass_done && state != STATE_QUARTER) begin
      sub_run <= 1'b1;
      sub_step <= '0;
      sub_phase <= 2'd2;
    end else if (sub_run) begin
      if (sub_phase == 2'd2) begin
        sub_phase <= 2'd0;
        sub_step <= sub_step + 5'd1;
        if (sub_step == sub_last_step) begin
          sub_run <= 1'b0;
        end
      end else begin
        sub_phase <= sub_phase + 2'd1;
      end
    end
  end

  // The row that enters the buffer at the end of a step is read as word 0 in phase 2 of the step
  // before and as word 1 in phase 0 of its own step.
  assign sub_word = sub_phase == 2'd0;
  assign sub_read = sub_run && (sub_word ? (sub_step != 5'd0 && sub_step < sub_last_step) : (sub_phase == 2'd2 && sub_step < sub_last_step - 5'd1));
  assign sub_row = sub_step + {{2{centre_y[4]}}, centre_y[4:2]} + 5'd3 + {4'd0, centre_y[1]} - {4'd0, sub_word};

  always_comb begin
    if (centre_y[1]) begin
      fraction_y = sub_phase + 2'd1;
    end else if (sub_phase == 2'd1) begin
      fraction_y = 2'd0;
    end else if (half_pass) begin
      fraction_y = 2'd2;
    end else begin
      fraction_y = (sub_phase == 2'd0) ? 2'd3 : 2'd1;
    end
  end

  // WINDOW READS
  assign win_read = integer_run || sub_read;
  assign win_addr = integer_run ? {2'b00, integer_row, integer_count[0]} : {2'b00, sub_row, sub_word};

  // PASS CENTRE
  // The centre steers the window address, so it is reset to keep win_addr known while idle.
  // The reset opens its gate, since the flops only see the reset through their gated clock.
  assign centre_load = pass_done || !rst_n;

  tsr_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_load),
    .test_enable (scan_en),
    .gated_clk   (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    if (!rst_n) begin
      centre_x <= '0;
      centre_y <= '0;
    end else begin
      centre_x <= best_x;
      centre_y <= best_y;
    end
  end

  assign centre_shift = {~centre_x[4], centre_x[3:2]};

  // WINDOW WORDS
  // The bank's data is valid only in the cycle after its read, so word_last loads then and keeps
  // the word until the next read. The older words move on while a read is in flight. Every
  // reader takes a word at most three cycles after its read, and by then the word has its read's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], win_read};
    end
  end

  tsr_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (read_flight[0]),
    .test_enable (scan_en),
    .gated_clk   (arrive_clock)
  );

  always_ff @(posedge arrive_clock) begin
    word_last <= win_rdata[119:0];
  end

  tsr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_flight != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_before <= word_last;
    word_tail <= word_before[119:90];
  end

  // Left half: window columns 1 to 14, right half: 9 to 22.
  for (genvar j = 0; j < 14; j++) begin : g_window
    if (j < 3) begin : g_head
      assign integer_window[10*j +: 10] = sad_token.phase[0] ? word_tail[10*j +: 10] : word_before[10*(j+1) +: 10];
    end else if (j < 11) begin : g_body
      assign integer_window[10*j +: 10] = sad_token.phase[0] ? word_before[10*(j-3) +: 10] : word_before[10*(j+1) +: 10];
    end else begin : g_end
      assign integer_window[10*j +: 10] = sad_token.phase[0] ? word_before[10*(j-3) +: 10] : word_last[10*(j-11) +: 10];
    end
  end

  // TWO-ROW BUFFER
  // Sample 0 is a stand-in for window column -1, which only a centre at ux = -14 reaches, with weight 0.
  assign row_padded = {word_last, word_before, 10'd0};
  assign row_entering = 180'(row_padded >> (10 * centre_shift));

  assign buffer_shift = sub_run && sub_phase == 2'd2;

  tsr_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    row_upper <= row_lower;
    row_lower <= row_entering;
  end

  // Only the sub-sample passes read the interpolated samples.
  tsr_match_interp u_interp (
    .clk             (clk),
    .scan_en         (scan_en),
    .vertical_enable (sub_run),
    .sample_enable   (interp_token.valid && !integer_pass),
    .half            (half_pass),
    .half_x          (centre_x[1]),
    .fraction_y      (fraction_y),
    .row_upper       (row_upper),
    .row_lower       (row_lower),
    .sample          (sample)
  );

  // Block row y - 1 has just left index 0 and waits at index 15.
  assign block_current = sad_token.previous ? block[15] : block[0];

  tsr_match_sad u_sad (
    .clk               (clk),
    .scan_en           (scan_en),
    .difference_enable (sad_token.valid),
    .sum_enable        (tree_token.valid),
    .integer_pass      (integer_pass),
    .right_half        (sad_token.phase[0]),
    .current           (block_current),
    .window            (integer_window),
    .sample            (sample),
    .sum               (group_sum)
  );

  // PIPELINE TOKENS
  always_comb begin
    issue_token.phase = sub_phase;
    issue_token.previous = !centre_y[1] && sub_phase != 2'd0;
    issue_token.advance = sub_run && sub_step >= 5'd3 && sub_step <= 5'd18 && sub_phase == 2'd2;
    issue_token.first = sub_step == ((issue_token.previous) ? 5'd4 : 5'd3);
    issue_token.last = sub_step == sub_last_step && sub_phase == 2'd2;
    if (issue_token.previous) begin
      issue_token.valid = sub_run && sub_step >= 5'd4;
    end else begin
      issue_token.valid = sub_run && sub_step >= 5'd3 && sub_step <= 5'd18;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_token <= '0;
      interp_token <= '0;
      sad_token <= '0;
      tree_token <= '0;
      acc_token <= '0;
      queue_load <= 1'b0;
    end else begin
      fetch_token.valid <= integer_run;
      fetch_token.phase <= {1'b0, integer_count[0]};
      fetch_token.first <= integer_count[4:0] == 5'd0;
      fetch_token.last <= integer_count[4:0] == 5'd31;
      if (fetch_token.valid) begin
        interp_token.valid <= 1'b1;
        interp_token.advance <= fetch_token.phase[0];
        interp_token.previous <= 1'b0;
        interp_token.phase <= fetch_token.phase;
        interp_token.first <= fetch_token.first;
        interp_token.last <= fetch_token.last;
      end else begin
        interp_token <= issue_token;
      end
      sad_token <= interp_token;
      tree_token.valid <= sad_token.valid;
      tree_token.phase <= sad_token.phase;
      tree_token.first <= sad_token.first;
      tree_token.last <= sad_token.last;
      acc_token <= tree_token;
      queue_load <= acc_token.valid && acc_token.last;
    end
  end

  // ACCUMULATORS
  // Slots 0 to 6 hold dx = -3 to 3. In the sub-sample passes a slot adds both halves of a row,
  // and the slots are placed so that one input stays the integer group sum.
  for (genvar g = 0; g < 7; g++) begin : g_tree
    assign tree[g] = group_sum[13*g +: 13];
  end

  always_comb begin
    acc_main[0] = tree[0];
    acc_main[1] = tree[1];
    acc_main[2] = tree[2];
    acc_main[3] = tree[3];
    acc_main[4] = tree[4];
    acc_main[5] = tree[5];
    acc_main[6] = integer_pass ? tree[6] : tree[0];
    acc_main[7] = tree[2];

    acc_partner[0] = tree[3];
    acc_partner[1] = tree[4];
    acc_partner[2] = tree[5];
    acc_partner[3] = tree[0];
    acc_partner[4] = tree[1];
    acc_partner[5] = tree[2];
    acc_partner[6] = tree[3];
    acc_partner[7] = tree[5];

    if (integer_pass) begin
      acc_enable = 8'b0111_1111;
    end else begin
      case (acc_token.phase)
        2'd0: acc_enable = 8'b0000_0111;
        2'd1: acc_enable = 8'b0010_1000;
        default: acc_enable = 8'b1101_0000;
      endcase
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_acc
    logic        acc_clock;
    logic [17:0] total;
    logic [17:0] base;
    logic [12:0] partner;

    assign base = acc_token.first ? 18'd0 : total;
    assign partner = integer_pass ? 13'd0 : acc_partner[s];

    tsr_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (acc_token.valid && acc_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (acc_clock)
    );

    always_ff @(posedge acc_clock) begin
      total <= base + 18'(acc_main[s]) + 18'(partner);
    end

    assign acc[s] = total;
  end

  // COMPARE QUEUE
  // Entries leave in candidate order: dx for the integer pass, raster order for the sub-sample passes.
  // The queue stands still outside a compare, since only the compare reads it.
  tsr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (queue_load || compare_run),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (queue_load) begin
      queue[0] <= acc[0];
      queue[1] <= acc[1];
      queue[2] <= acc[2];
      queue[3] <= acc[3];
      queue[4] <= integer_pass ? acc[4] : acc[5];
      queue[5] <= integer_pass ? acc[5] : acc[6];
      queue[6] <= integer_pass ? acc[6] : acc[4];
    end else begin
      for (int i = 0; i < 6; i++) begin
        queue[i] <= queue[i+1];
      end
      queue[6] <= queue_last;
    end
  end

  tsr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_last <= acc[7];
  end

  assign compare_last = compare_index == (integer_pass ? 3'd6 : 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      compare_run <= 1'b0;
      compare_index <= '0;
      compare_batch <= '0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= compare_run && compare_last && (!integer_pass || compare_batch == 3'd6);
      if (queue_load) begin
        compare_run <= 1'b1;
        compare_index <= '0;
      end else if (compare_run) begin
        compare_index <= compare_index + 3'd1;
        if (compare_last) begin
          compare_run <= 1'b0;
        end
        if (compare_last && integer_pass) begin
          compare_batch <= compare_batch + 3'd1;
        end
      end
    end
  end

  // CANDIDATE VECTOR
  always_comb begin
    case (compare_index)
      3'd0: candidate_column = 2'd0;
      3'd1: candidate_column = 2'd1;
      3'd2: candidate_column = 2'd2;
      3'd3: candidate_column = 2'd0;
      3'd4: candidate_column = 2'd2;
      3'd5: candidate_column = 2'd0;
      3'd6: candidate_column = 2'd1;
      default: candidate_column = 2'd2;
    endcase
    if (compare_index < 3'd3) begin
      candidate_line = 2'd0;
    end else if (compare_index < 3'd5) begin
      candidate_line = 2'd1;
    end else begin
      candidate_line = 2'd2;
    end
  end

  assign step_size = half_pass ? 5'd2 : 5'd1;

  always_comb begin
    if (integer_pass) begin
      candidate_x = {compare_index - 3'd3, 2'b00};
      candidate_y = {compare_batch - 3'd3, 2'b00};
    end else begin
      candidate_x = centre_x + (candidate_column == 2'd0 ? -step_size : (candidate_column == 2'd2 ? step_size : 5'd0));
      candidate_y = centre_y + (candidate_line == 2'd0 ? -step_size : (candidate_line == 2'd2 ? step_size : 5'd0));
    end
  end

  // BEST CANDIDATE
  // Only a strictly lower SAD replaces, so ties keep the earlier candidate.
  always_ff @(posedge clk) begin
    if (start) begin
      best_sad <= '1;
    end else if (compare_run && queue[0] < best_sad) begin
      best_sad <= queue[0];
      best_x <= candidate_x;
      best_y <= candidate_y;
    end
  end

  // RESULT
  assign scaled_sad = best_sad >> sad_shift;

  always_ff @(posedge clk) begin
    if (pass_done && state == STATE_QUARTER) begin
      vec_conf <= (scaled_sad > 18'd15) ? 4'd0 : ~scaled_sad[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      vec_valid <= pass_done && state == STATE_QUARTER && !start;
      if (start) begin
        done <= 1'b0;
      end else if (vec_valid) begin
        done <= 1'b1;
      end
    end
  end

  assign vec_ux = best_x;
  assign vec_uy = best_y;
  assign vec_sad = best_sad;

endmodule

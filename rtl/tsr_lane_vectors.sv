// Block slots, vector line buffer, seam vectors and the nine neighbour groups of a tile.
module tsr_lane_vectors #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STEP CONTROL
  input  logic         step_start,
  input  logic         step_load,
  input  logic         tile_en,
  input  logic [7:0]   block_row,
  input  logic [7:0]   block_col,
  input  logic [7:0]   tile_row,
  input  logic [7:0]   tile_col,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_rows,
  output logic         block_bank,     // bank of block j
  output logic         tile_bank,      // bank of tile j - W - 2
  output logic         groups_ready,   // pulse: the groups of this step's tile are loaded
  output logic         vectors_idle,

  // MATCHED BLOCK
  input  logic         match_valid,
  input  logic [13:0]  match_vector,   // {conf, uy, ux}

  // LINE BUFFER ACCESS
  output logic         vlb_req,        // read, at the line buffer's priority
  output logic         vlb_write,      // write of a read-modify-write, in the cycle after its read
  output logic         vlb_bank,
  output logic [5:0]   vlb_addr,
  input  logic         vlb_grant,
  input  logic [251:0] cur0_rdata,
  input  logic [251:0] cur1_rdata,
  output logic [251:0] vlb_wdata,

  // GROUPS OF THE TILE
  output logic [8:0]   group_exists,   // raster order, north-west first
  output logic [35:0]  group_conf,
  output logic [44:0]  group_ux,
  output logic [44:0]  group_uy,

  // RESULTS
  output logic         vec_valid,
  output logic [4:0]   vec_ux,
  output logic [4:0]   vec_uy,
  output logic [3:0]   vec_conf,
  output logic         seam_out_valid,
  output logic [13:0]  seam_out,
  output logic [7:0]   seam_out_row,
  input  logic         seam_in_valid,
  input  logic [13:0]  seam_in,
  input  logic [7:0]   seam_in_row
);

  // SLOT COUNTERS
  // Block k sits in slot k mod (2W + 4): bank = slot bit 0, entry = slot / 2.
  logic [8:0] slot_last;               // 2W + 3, one cycle behind the width
  logic [8:0] block_slot;              // block j
  logic [8:0] north_slot;              // block t - W
  logic [8:0] tile_slot;               // block t
  logic [8:0] south_slot;              // block t + W

  // The width may change with the load step's pulse, so that step takes 2W + 3 from the width itself.
  always_ff @(posedge clk) begin
    slot_last <= {cfg_width, 1'b1} + 9'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_slot <= 9'd0;
      north_slot <= 9'd0;
      tile_slot  <= 9'd0;
      south_slot <= 9'd0;
    end else if (step_start && step_load) begin
      block_slot <= {cfg_width, 1'b1} + 9'd2;
      north_slot <= 9'd1;
      tile_slot  <= {1'b0, cfg_width} + 9'd1;
      south_slot <= {cfg_width, 1'b1};
    end else if (step_start) begin
      block_slot <= (block_slot == slot_last) ? 9'd0 : block_slot + 9'd1;
      north_slot <= (north_slot == slot_last) ? 9'd0 : north_slot + 9'd1;
      tile_slot  <= (tile_slot == slot_last) ? 9'd0 : tile_slot + 9'd1;
      south_slot <= (south_slot == slot_last) ? 9'd0 : south_slot + 9'd1;
    end
  end

  assign block_bank = block_slot[0];
  assign tile_bank = tile_slot[0];

  // MATCHED VECTOR
  logic [13:0] vector;                 // {conf, uy, ux} of block j
  logic        update_pending;         // vector not yet in the line buffer
  logic        block_at_seam;

  logic        vector_clock;

  assign block_at_seam = ({1'b0, block_col} + 9'd1 == {1'b0, cfg_width});

  tsr_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    vector <= match_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid      <= 1'b0;
      seam_out_valid <= 1'b0;
    end else begin
      vec_valid      <= match_valid;
      seam_out_valid <= match_valid & block_at_seam & (LANES == 2);
    end
  end

  assign vec_ux = vector[4:0];
  assign vec_uy = vector[9:5];
  assign vec_conf = vector[13:10];
  assign seam_out = vector;
  assign seam_out_row = block_row;

  // SEAM VECTORS OF THE OTHER LANE
  logic [13:0] seam_vector [4];        // by block row mod 4

  if (LANES == 2) begin : g_seam
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic        row_clock;
      logic [13:0] row_vector;

      tsr_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (seam_in_valid & (seam_in_row[1:0] == 2'(row))),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_vector <= seam_in;
      end

      assign seam_vector[row] = row_vector;
    end
    // verilator lint_off UNUSEDSIGNAL
    logic [5:0] seam_row_high;         // only the row mod 4 is kept
    assign seam_row_high = seam_in_row[7:2];
    // verilator lint_on UNUSEDSIGNAL
  end else begin : g_no_seam
    always_comb begin
      for (int row = 0; row < 4; row++) begin
        seam_vector[row] = 14'd0;
      end
    end
    // verilator lint_off UNUSEDSIGNAL
    logic seam_unused;
    assign seam_unused = ^{seam_in_valid, seam_in, seam_in_row};
    // verilator lint_on UNUSEDSIGNAL
  end

  // GROUP SEQUENCE
  // Groups run in physical raster order. Lane 1 walks east to west, so its physical west is walk column + 1.
  logic       sequence_busy;
  logic [1:0] sequence_row;            // gy + 1
  logic [1:0] sequence_column;         // gx + 1
  logic [3:0] sequence_group;
  logic       tile_loading;
  logic       walk_back;               // the group is at walk column - 1
  logic       walk_ahead;              // the group is at walk column + 1
  logic       tile_first_row;
  logic       tile_last_row;
  logic       tile_first_col;
  logic       tile_last_col;
  logic       row_inside;
  logic       group_local;             // in this lane's stripe, from the line buffer
  logic       group_seam;              // across the seam, from the seam registers
  logic [8:0] row_slot;
  logic [8:0] group_slot;
  logic [1:0] seam_row;
  logic       stage_a_hold;
  logic       issue;

  assign tile_first_row = (tile_row == 8'd0);
  assign tile_last_row = ({1'b0, tile_row} + 9'd1 == {1'b0, cfg_rows});
  assign tile_first_col = (tile_col == 8'd0);
  assign tile_last_col = ({1'b0, tile_col} + 9'd1 == {1'b0, cfg_width});

  assign walk_back = (LANE == 0) ? (sequence_column == 2'd0) : (sequence_column == 2'd2);
  assign walk_ahead = (LANE == 0) ? (sequence_column == 2'd2) : (sequence_column == 2'd0);

  always_comb begin
    case (sequence_row)
      2'd0:    row_inside = !tile_first_row;
      2'd2:    row_inside = !tile_last_row;
      default: row_inside = 1'b1;
    endcase
  end

  assign group_local = row_inside & !(walk_back & tile_first_col) & !(walk_ahead & tile_last_col);
  assign group_seam = row_inside & walk_ahead & tile_last_col & (LANES == 2);
  assign seam_row = tile_row[1:0] + sequence_row - 2'd1;

  always_comb begin
    case (sequence_row)
      2'd0:    row_slot = north_slot;
      2'd2:    row_slot = south_slot;
      default: row_slot = tile_slot;
    endcase
  end

  always_comb begin
    if (walk_back) begin
      group_slot = (row_slot == 9'd0) ? slot_last : row_slot - 9'd1;
    end else if (walk_ahead) begin
      group_slot = (row_slot == slot_last) ? 9'd0 : row_slot + 9'd1;
    end else begin
      group_slot = row_slot;
    end
  end

  assign issue = sequence_busy & !stage_a_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_busy   <= 1'b0;
      sequence_row    <= 2'd0;
      sequence_column <= 2'd0;
      sequence_group  <= 4'd0;
    end else if (step_start) begin
      sequence_busy   <= tile_en;
      sequence_row    <= 2'd0;
      sequence_column <= 2'd0;
      sequence_group  <= 4'd0;
    end else if (issue) begin
      sequence_group <= sequence_group + 4'd1;
      if (sequence_column != 2'd2) begin
        sequence_column <= sequence_column + 2'd1;
      end else begin
        sequence_column <= 2'd0;
        sequence_row    <= sequence_row + 2'd1;
        sequence_busy   <= (sequence_row != 2'd2);
      end
    end
  end

  // LINE BUFFER PIPELINE
  // Stage A holds a slot, stage B its word and position, then the read is issued.
  logic       a_valid;
  logic       a_update;                // read-modify-write of the matched vector
  logic [3:0] a_group;
  logic [8:0] a_slot;
  logic [7:0] a_entry;
  logic [3:0] a_word;
  logic [4:0] a_position;
  logic       b_valid;
  logic       b_update;
  logic [3:0] b_group;
  logic       b_bank;
  logic [3:0] b_word;
  logic [4:0] b_position;
  logic       b_advance;
  logic       read_valid;              // the word of a group read arrives
  logic       write_valid;             // the write of a vector update
  logic [3:0] read_group;
  logic       line_bank;               // word and entry of the last access
  logic [3:0] line_index;
  logic [4:0] line_position;
  logic       start_update;

  assign b_advance = vlb_req & vlb_grant;
  assign stage_a_hold = a_valid & b_valid & !b_advance;
  assign start_update = update_pending & !sequence_busy & !tile_loading & !a_valid & !b_valid & !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!stage_a_hold) begin
      a_valid <= (issue & group_local) | start_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_a_hold) begin
      a_update <= !sequence_busy;
      a_group  <= sequence_group;
      a_slot   <= sequence_busy ? group_slot : block_slot;
    end
  end

  // Entries run to W + 1 (241 with one lane), so the word index takes four bits.
  assign a_entry = a_slot[8:1];

  always_comb begin
    a_word = 4'd0;
    a_position = a_entry[4:0];
    for (int word = 1; word < 14; word++) begin
      if (a_entry >= 8'(18 * word)) begin
        a_word = 4'(word);
        a_position = 5'(a_entry - 8'(18 * word));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (!b_valid || b_advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!b_valid || b_advance) begin
      b_update   <= a_update;
      b_group    <= a_group;
      b_bank     <= a_slot[0];
      b_word     <= a_word;
      b_position <= a_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= b_advance & !b_update;
      write_valid <= b_advance & b_update;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      read_group    <= b_group;
      line_bank     <= b_bank;
      line_index    <= b_word;
      line_position <= b_position;
    end
  end

  assign vlb_req = b_valid & !write_valid;
  assign vlb_write = write_valid;
  assign vlb_bank = write_valid ? line_bank : b_bank;
  assign vlb_addr = 6'd41 + {2'd0, write_valid ? line_index : b_word};

  // LINE BUFFER WORD
  logic [251:0] line_word;
  logic [13:0]  line_entry;

  assign line_word = line_bank ? cur1_rdata : cur0_rdata;

  always_comb begin
    line_entry = line_word[13:0];
    for (int entry = 1; entry < 18; entry++) begin
      if (5'(entry) == line_position) begin
        line_entry = line_word[14*entry +: 14];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 18; entry++) begin
      if (5'(entry) == line_position) begin
        vlb_wdata[14*entry +: 14] = vector;
      end else begin
        vlb_wdata[14*entry +: 14] = line_word[14*entry +: 14];
      end
    end
  end

  // VECTOR UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (match_valid) begin
      update_pending <= 1'b1;
    end else if (start_update) begin
      update_pending <= 1'b0;
    end
  end

  // GROUP REGISTERS
  logic [13:0] group_vector [9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_exists <= 9'd0;
    end else begin
      if (issue) begin
        group_exists[sequence_group] <= group_seam;
      end
      if (read_valid) begin
        group_exists[read_group] <= 1'b1;
      end
    end
  end

  for (genvar group = 0; group < 9; group++) begin : g_group
    logic        seam_write;
    logic        read_write;
    logic        group_clock;
    logic [13:0] vector_held;

    assign seam_write = issue & group_seam & (sequence_group == 4'(group));
    assign read_write = read_valid & (read_group == 4'(group));

    tsr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (seam_write | read_write),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      vector_held <= read_write ? line_entry : seam_vector[seam_row];
    end

    assign group_vector[group] = vector_held;
  end

  always_comb begin
    for (int group = 0; group < 9; group++) begin
      group_ux[5*group +: 5]   = group_vector[group][4:0];
      group_uy[5*group +: 5]   = group_vector[group][9:5];
      group_conf[4*group +: 4] = group_vector[group][13:10];
    end
  end

  // TILE READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_loading <= 1'b0;
      groups_ready <= 1'b0;
    end else if (step_start) begin
      tile_loading <= tile_en;
      groups_ready <= 1'b0;
    end else begin
      groups_ready <= tile_loading & !sequence_busy & !a_valid & !b_valid & !read_valid;
      if (!sequence_busy && !a_valid && !b_valid && !read_valid) begin
        tile_loading <= 1'b0;
      end
    end
  end

  assign vectors_idle = !tile_loading & !update_pending & !a_valid & !b_valid & !write_valid;

endmodule

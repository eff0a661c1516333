// Scatter unit: visits the region samples that land in a tile, band by band.
module tsr_scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   group_exists,   // raster order, north-west first
  input  logic [35:0]  group_conf,     // 9 x 4
  input  logic [44:0]  group_ux,       // 9 x 5, signed
  input  logic [44:0]  group_uy,       // 9 x 5, signed
  output logic         done,           // level, until the next start

  // REGION ROWS FROM THE CURRENT BANK
  output logic         cur_req,
  output logic [5:0]   cur_addr,
  input  logic         cur_grant,
  // Sample 20 never lands in the tile, and bits 255:250 are padding.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cur_rdata,      // in the cycle after the grant
  /* verilator lint_on UNUSEDSIGNAL */

  // TAPS TO THE ACCUMULATOR
  output logic [3:0]   tap_valid,
  output logic [19:0]  tap_entry,
  output logic [23:0]  tap_weight,
  output logic [63:0]  tap_value,

  // RING HANDSHAKE WITH THE DRAIN
  output logic [8:0]   scatter_column,
  input  logic [8:0]   drain_column
);

  // A band takes its samples from two group rows: the north and own rows in bands
  // 0 to 3, the own and south rows in bands 4 to 7. Each group of those rows is a
  // source with up to three sample rows in the band, and each such row is a
  // stream with its own cached segment. Heads and the cursor count landing
  // columns plus one, so that a sample whose taps fall on columns -1 and 0 has
  // head 0.

  localparam int GROUPS  = 9;
  localparam int STREAMS = 18;

  // TILE GROUPS
  logic [8:0]        tile_exists;
  logic [35:0]       tile_conf;
  logic [44:0]       tile_ux;
  logic [44:0]       tile_uy;
  logic              tile_clock;
  logic              group_live [GROUPS];    // exists, and its taps carry weight
  logic [3:0]        conf_of    [GROUPS];
  logic signed [4:0] ux_of      [GROUPS];
  logic signed [4:0] uy_of      [GROUPS];

  // BAND CONTROL
  logic       running;
  logic       first;                         // band 0 is set up in this cycle
  logic       finished;
  logic       released;                      // the drain has taken the whole tile
  logic [2:0] band;
  logic [2:0] init_band;
  logic       band_init;
  logic       band_end;
  logic       loaded;
  logic       any_active;
  logic       single_active;
  logic       last_visit;

  // STREAMS
  logic [STREAMS-1:0] stream_init_valid;
  logic [3:0]         stream_init_row   [STREAMS];  // sample row less 2 * band - 4
  logic [STREAMS-1:0] stream_capture;
  logic [STREAMS-1:0] stream_pick;
  logic [STREAMS-1:0] stream_active;
  logic [STREAMS-1:0] stream_last;
  logic [STREAMS-1:0] stream_odd_x;                 // two tap columns
  logic [STREAMS-1:0] stream_odd_y;                 // two tap rows
  logic [2:0]         stream_tap_row    [STREAMS];  // first tap row in the band plus one
  logic [3:0]         stream_conf       [STREAMS];
  logic [5:0]         stream_head       [STREAMS];
  logic [9:0]         stream_sample     [STREAMS];

  // ROW LOADS
  logic [9:0] pending;
  logic [9:0] row_need;
  logic [3:0] need_first;
  logic [3:0] pending_first;
  logic [3:0] request_row;
  logic       arriving;
  logic [3:0] arriving_row [3];                      // row less k, for stream k of a source

  // CURSOR
  logic [5:0]         cursor;
  logic [5:0]         cursor_plus;               // cursor + 1
  logic [9:0]         position;
  logic [8:0]         drain_floor;
  logic [9:0]         ring_limit [3];
  logic [2:0]         room;
  logic [STREAMS-1:0] at_cursor;
  logic [STREAMS-1:0] at_next;
  logic [STREAMS-1:0] ok_cursor;
  logic [STREAMS-1:0] ok_next;
  logic [STREAMS-1:0] below_cursor;
  logic [STREAMS-1:0] below_next;
  logic [STREAMS-1:0] below_ok_cursor;
  logic [STREAMS-1:0] below_ok_next;
  logic [STREAMS-1:0] below_active;
  logic               enable;
  logic               picked_cursor;
  logic               picked_next;
  logic               stay;
  logic               step_one;
  logic               visit;

  // PICKED VISIT
  logic [9:0] pick_sample;
  logic [5:0] pick_head;
  logic [3:0] pick_conf;
  logic       pick_odd_x;
  logic       pick_odd_y;
  logic [2:0] pick_tap_row;

  // TAP STAGE
  logic        visit_valid;
  logic [9:0]  visit_sample;
  logic [5:0]  visit_head;
  logic [3:0]  visit_conf;
  logic        visit_odd_x;
  logic        visit_odd_y;
  logic [2:0]  visit_tap_row;
  logic [1:0]  visit_shift;
  logic [13:0] visit_product;
  logic        tap_clock;

  // COMPLETION
  logic [8:0] safe_column;
  logic [8:0] column_delay [2];

  // TILE GROUPS
  tsr_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_exists <= group_exists;
    tile_conf   <= group_conf;
    tile_ux     <= group_ux;
    tile_uy     <= group_uy;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign conf_of[g]    = tile_conf[4*g +: 4];
    assign ux_of[g]      = tile_ux[5*g +: 5];
    assign uy_of[g]      = tile_uy[5*g +: 5];
    assign group_live[g] = tile_exists[g] & (conf_of[g] != 4'd0);
  end

  // BAND CONTROL
  // A band ends in the cycle of its last pick, so the next one is set up at once.
  // The last pick is that of the only active stream on its last sample, which
  // keeps the priority pick off this path.
  assign any_active    = stream_active != '0;
  assign single_active = any_active & ((stream_active & below_active) == '0);
  assign last_visit    = single_active & visit & ((stream_active & stream_last) != '0);
  assign band_end      = running & ~first & loaded & (~any_active | last_visit);
  assign band_init     = first | (band_end & (band != 3'd7));
  assign init_band     = first ? 3'd0 : band + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      first    <= 1'b0;
      finished <= 1'b0;
      released <= 1'b0;
      band     <= 3'd0;
    end else if (start) begin
      running  <= 1'b1;
      first    <= 1'b1;
      finished <= 1'b0;
      released <= 1'b0;
      band     <= 3'd0;
    end else begin
      first <= 1'b0;
      if (done && drain_column == 9'd256) begin
        released <= 1'b1;
      end
      if (band_init) begin
        band <= init_band;
      end
      if (band_end && band == 3'd7) begin
        running  <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // SOURCES
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar col = 0; col < 3; col++) begin : g_source
      localparam int UPPER      = 3 * pair + col;    // the group of bands 0 to 3
      localparam int LOWER      = UPPER + 3;         // the group of bands 4 to 7
      localparam int SOURCE     = 3 * pair + col;
      localparam int SAMPLES    = (col == 1) ? 16 : 4;
      localparam int INDEX_BITS = (col == 1) ? 4 : 2;
      localparam int ROW_BASE   = (col == 0) ? 0 : ((col == 1) ? 40 : 200);

      // Band being set up
      logic                  live;
      logic signed [4:0]     uy;
      logic [1:0]            group_row;
      logic signed [3:0]     half_ux;
      logic signed [5:0]     start_x;
      logic                  columns_ok;
      logic [5:0]            start_head;
      logic [INDEX_BITS-1:0] start_index;
      logic signed [5:0]     row_offset;
      logic signed [3:0]     first_row;

      // Band being visited
      logic                  run_odd_x;
      logic [1:0]            run_uy_quarter;     // quarter-sample part of the vector
      logic [3:0]            run_conf;
      logic [INDEX_BITS-1:0] end_index;
      logic [1:0]            run_row_half;
      logic [3:0]            band_row;           // sample row of stream 0 less 2 * band - 4

      assign live      = init_band[2] ? group_live[LOWER] : group_live[UPPER];
      assign uy        = init_band[2] ? uy_of[LOWER] : uy_of[UPPER];
      assign group_row = 2'(pair) + {1'b0, init_band[2]};
      assign half_ux   = init_band[2] ? ux_of[LOWER][4:1] : ux_of[UPPER][4:1];

      // First sample with a tap in column 0 or above
      if (col == 2) begin : g_east
        assign start_x     = 6'sd16;
        assign columns_ok  = half_ux < 0;
        assign start_index = '0;
      end else begin : g_west_own
        logic              odd_x;
        logic signed [4:0] first_offset;
        logic signed [3:0] first_x;
        assign odd_x        = init_band[2] ? ux_of[LOWER][0] : ux_of[UPPER][0];
        assign first_offset = 5'sd1 - 5'(odd_x) - 5'(half_ux);
        assign first_x      = 4'(first_offset >>> 1);
        if (col == 0) begin : g_west
          assign start_x     = 6'(first_x);
          assign columns_ok  = first_x < 0;
          assign start_index = INDEX_BITS'(first_x + 4'sd4);
        end else begin : g_own
          assign start_x     = (first_x < 0) ? 6'sd0 : 6'(first_x);
          assign columns_ok  = 1'b1;
          assign start_index = INDEX_BITS'(start_x);
        end
      end

      assign start_head = 6'(6'sd2 * 6'(start_x) + 6'(half_ux) + 6'sd1);

      // First sample row with a tap in the band, less 2 * band
      assign row_offset = 6'sd2 - 6'(uy);
      assign first_row  = 4'(row_offset >>> 2);

      // Last sample with a tap in column 31 or below
      assign run_odd_x      = band[2] ? ux_of[LOWER][0] : ux_of[UPPER][0];
      assign run_uy_quarter = band[2] ? uy_of[LOWER][1:0] : uy_of[UPPER][1:0];
      assign run_conf       = band[2] ? conf_of[LOWER] : conf_of[UPPER];

      if (col == 0) begin : g_west_end
        assign end_index = 2'd3;
      end else begin : g_own_east_end
        logic signed [3:0] run_half_ux;
        logic [5:0]        last_offset;
        logic [4:0]        last_x;
        assign run_half_ux = band[2] ? ux_of[LOWER][4:1] : ux_of[UPPER][4:1];
        assign last_offset = 6'd31 - 6'(run_half_ux);
        assign last_x      = 5'(last_offset >> 1);
        if (col == 1) begin : g_own_end
          assign end_index = last_x[4] ? 4'd15 : last_x[3:0];
        end else begin : g_east_end
          assign end_index = INDEX_BITS'(last_x - 5'd16);
        end
      end

      // Keep the first stream row of the band in a register, so that every
      // segment gate is enabled from registers. In the cycle after a start the
      // row is still that of the last tile, but a segment caught then is loaded
      // again before the first pick, because band 0 requests every row it needs.
      always_ff @(posedge clk) begin
        if (band_init) begin
          band_row <= stream_init_row[3*SOURCE];
        end
      end

      // Vectors of 3 mod 4 put the first row's taps on rows -1 and 0
      assign run_row_half = (run_uy_quarter == 2'b11) ? 2'd0 : (run_uy_quarter[1] ? 2'd2 : 2'd1);

      for (genvar k = 0; k < 3; k++) begin : g_row
        localparam int STREAM = 3 * SOURCE + k;
        logic signed [7:0] sample_row;
        logic              row_ok;

        assign sample_row = 8'(2 * init_band) + 8'(first_row) + 8'(k);

        always_comb begin
          if (group_row == 2'd0) begin
            row_ok = sample_row < 0;
          end else if (group_row == 2'd1) begin
            row_ok = sample_row >= 0 && sample_row <= 8'sd15;
          end else begin
            row_ok = sample_row >= 8'sd16;
          end
        end

        assign stream_init_valid[STREAM] = live & columns_ok & row_ok & ((k < 2) || uy[1:0] == 2'b11);
        assign stream_init_row[STREAM]   = 4'(first_row + 4'sd4 + 4'(k));
        assign stream_capture[STREAM]    = arriving & stream_active[STREAM] & (band_row == arriving_row[k]);
        assign stream_odd_x[STREAM]      = run_odd_x;
        assign stream_odd_y[STREAM]      = run_uy_quarter[0];
        assign stream_tap_row[STREAM]    = 3'(2 * k) + {1'b0, run_row_half};
        assign stream_conf[STREAM]       = run_conf;

        tsr_scatter_stream #(
          .SAMPLES    (SAMPLES),
          .INDEX_BITS (INDEX_BITS)
        ) u_stream (
          .clk        (clk),
          .rst_n      (rst_n),
          .scan_en    (scan_en),
          .init       (band_init),
          .init_valid (stream_init_valid[STREAM]),
          .init_head  (start_head),
          .init_index (start_index),
          .last_index (end_index),
          .capture    (stream_capture[STREAM]),
          .row_data   (cur_rdata[ROW_BASE +: 10*SAMPLES]),
          .pick       (stream_pick[STREAM]),
          .active     (stream_active[STREAM]),
          .last       (stream_last[STREAM]),
          .head       (stream_head[STREAM]),
          .sample     (stream_sample[STREAM])
        );
      end
    end
  end

  // ROW LOADS
  always_comb begin
    row_need = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_init_valid[s]) begin
        row_need[stream_init_row[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    need_first    = 4'd0;
    pending_first = 4'd0;
    for (int r = 9; r >= 0; r--) begin
      if (row_need[r]) begin
        need_first = 4'(r);
      end
      if (pending[r]) begin
        pending_first = 4'(r);
      end
    end
  end

  assign loaded = (pending == '0) & ~cur_req & ~arriving;

  // A request is held until its grant, and the next one follows in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      cur_req  <= 1'b0;
      cur_addr <= 6'd0;
      arriving <= 1'b0;
    end else begin
      arriving <= cur_req & cur_grant;
      if (band_init) begin
        pending  <= row_need & ~(10'd1 << need_first);
        cur_req  <= row_need != '0;
        cur_addr <= 6'd16 + {2'd0, init_band, 1'b0} + {2'd0, need_first};
      end else if (!cur_req || cur_grant) begin
        pending  <= pending & ~(10'd1 << pending_first);
        cur_req  <= pending != '0;
        cur_addr <= 6'd16 + {2'd0, band, 1'b0} + {2'd0, pending_first};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (band_init) begin
      request_row <= need_first;
    end else if (!cur_req || cur_grant) begin
      request_row <= pending_first;
    end
  end

  // The arriving rows are read only while a row arrives, so they load in every cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      arriving_row[k] <= request_row - 4'(k);
    end
  end

  // CURSOR
  // A pick at the cursor writes up to one column beyond it, a pick at the next
  // column up to two, and every column written must stay below drain_column + 8.
  // The drain's column is capped at the published one, because the fusion can
  // still show the last tile's count just after start.
  assign drain_floor = (drain_column < scatter_column) ? drain_column : scatter_column;
  assign position    = {1'b0, {1'b0, band} + {3'd0, cursor[5]}, cursor[4:0]};

  always_ff @(posedge clk) begin
    ring_limit[0] <= {1'b0, drain_floor} + 10'd8;
    ring_limit[1] <= {1'b0, drain_floor} + 10'd7;
    ring_limit[2] <= {1'b0, drain_floor} + 10'd6;
  end

  for (genvar k = 0; k < 3; k++) begin : g_room
    assign room[k] = position <= ring_limit[k];
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_match
    assign at_cursor[s] = stream_active[s] & (stream_head[s] == cursor);
    assign at_next[s]   = stream_active[s] & (stream_head[s] == cursor_plus);
    assign ok_cursor[s] = at_cursor[s] & (stream_odd_x[s] ? room[1] : room[0]);
    assign ok_next[s]   = at_next[s] & (stream_odd_x[s] ? room[2] : room[1]);
  end

  // Each below bit is the OR of all lower bits, for the priority pick and the
  // test for a second match.
  always_comb begin
    below_cursor    = '0;
    below_next      = '0;
    below_ok_cursor = '0;
    below_ok_next   = '0;
    below_active    = '0;
    for (int s = 1; s < STREAMS; s++) begin
      below_active[s]    = below_active[s-1] | stream_active[s-1];
      below_cursor[s]    = below_cursor[s-1] | at_cursor[s-1];
      below_next[s]      = below_next[s-1] | at_next[s-1];
      below_ok_cursor[s] = below_ok_cursor[s-1] | ok_cursor[s-1];
      below_ok_next[s]   = below_ok_next[s-1] | ok_next[s-1];
    end
  end

  // PICK
  assign enable        = running & ~first & loaded;
  assign picked_cursor = enable & (ok_cursor != '0);
  assign picked_next   = enable & (at_cursor == '0) & (ok_next != '0);

  always_comb begin
    if (picked_cursor) begin
      stream_pick = ok_cursor & ~below_ok_cursor;
    end else if (picked_next) begin
      stream_pick = ok_next & ~below_ok_next;
    end else begin
      stream_pick = '0;
    end
  end

  assign stay     = (at_cursor != '0) & (((at_cursor & below_cursor) != '0) | ~picked_cursor);
  assign step_one = (at_next != '0) & (((at_next & below_next) != '0) | ~picked_next);
  assign visit    = picked_cursor | picked_next;

  always_ff @(posedge clk) begin
    if (band_init) begin
      cursor      <= 6'd0;
      cursor_plus <= 6'd1;
    end else if (running && !stay) begin
      if (step_one) begin
        cursor      <= cursor + 6'd1;
        cursor_plus <= cursor_plus + 6'd1;
      end else begin
        cursor      <= cursor + 6'd2;
        cursor_plus <= cursor_plus + 6'd2;
      end
    end
  end

  always_comb begin
    pick_sample  = '0;
    pick_head    = '0;
    pick_conf    = '0;
    pick_odd_x   = 1'b0;
    pick_odd_y   = 1'b0;
    pick_tap_row = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_pick[s]) begin
        pick_sample  = pick_sample | stream_sample[s];
        pick_head    = pick_head | stream_head[s];
        pick_conf    = pick_conf | stream_conf[s];
        pick_odd_x   = pick_odd_x | stream_odd_x[s];
        pick_odd_y   = pick_odd_y | stream_odd_y[s];
        pick_tap_row = pick_tap_row | stream_tap_row[s];
      end
    end
  end

  // TAP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= visit;
    end
  end

  always_ff @(posedge clk) begin
    visit_sample  <= pick_sample;
    visit_head    <= pick_head;
    visit_conf    <= pick_conf;
    visit_odd_x   <= pick_odd_x;
    visit_odd_y   <= pick_odd_y;
    visit_tap_row <= pick_tap_row;
  end

  assign visit_shift   = 2'(!visit_odd_x) + 2'(!visit_odd_y);
  assign visit_product = visit_conf * visit_sample;

  // The accumulator takes weight and value only with a tap valid, so they load only behind a visit.
  tsr_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (visit_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_tap
    localparam logic [1:0] PARITY = k;
    logic [2:0] column;
    logic       column_ok;
    logic [1:0] row;
    logic       row_ok;

    // The head is the second tap column, or one past the only one.
    always_comb begin
      if (visit_head[0] == PARITY[1]) begin
        column    = visit_head[2:0];
        column_ok = visit_odd_x & (visit_head <= 6'd31);
      end else begin
        column    = visit_head[2:0] - 3'd1;
        column_ok = visit_head != 6'd0;
      end
      if (visit_tap_row[0] == PARITY[0]) begin
        row    = visit_tap_row[1:0];
        row_ok = visit_odd_y & (visit_tap_row <= 3'd3);
      end else begin
        row    = visit_tap_row[1:0] - 2'd1;
        row_ok = visit_tap_row != 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid[k] <= 1'b0;
      end else begin
        tap_valid[k] <= visit_valid & column_ok & row_ok;
      end
    end

    always_ff @(posedge clk) begin
      tap_entry[5*k +: 5] <= {column, row};
    end

    always_ff @(posedge tap_clock) begin
      tap_weight[6*k +: 6]  <= {2'd0, visit_conf} << visit_shift;
      tap_value[16*k +: 16] <= {2'd0, visit_product} << visit_shift;
    end
  end

  // COMPLETION
  // A pick in cycle n is visible to the drain from cycle n + 4, so the column
  // that stood complete before cycle n is published in cycle n + 3. Once the
  // drain has passed column 255 the published column returns to 0, so that a
  // registered copy in the fusion is already clear at the next start.
  always_comb begin
    if (released) begin
      safe_column = 9'd0;
    end else if (finished) begin
      safe_column = 9'd256;
    end else if (!running || first) begin
      safe_column = 9'd0;
    end else if (!any_active) begin
      safe_column = {{1'b0, band} + 4'd1, 5'd0};
    end else begin
      safe_column = {1'b0, band, 5'd0} + 9'(cursor) - 9'(cursor != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      column_delay[0] <= 9'd0;
      column_delay[1] <= 9'd0;
      scatter_column  <= 9'd0;
      done            <= 1'b0;
    end else begin
      column_delay[0] <= safe_column;
      column_delay[1] <= column_delay[0];
      scatter_column  <= column_delay[1];
      done            <= done | (column_delay[1] == 9'd256);
    end
  end

endmodule

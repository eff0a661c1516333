// Tile scheduler: run control, configuration snapshot and the step sequence of a frame.
module tsr_sched #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // RUN CONTROL
  input  logic        run,
  input  logic        apb_up,
  output logic        busy,
  output logic [15:0] frames,
  output logic        frame_start,     // pulse, with the load phase
  output logic        frame_done,      // pulse, in the cycle before busy falls, never in reset
  output logic        centre_update,   // pulse, with step N

  // SNAPSHOT
  output logic        cfg_request,
  input  logic        cfg_done,
  input  logic        cfg_commit,
  input  logic [7:0]  snap_width,
  input  logic [7:0]  snap_rows,
  input  logic [3:0]  snap_sad_shift,
  input  logic [3:0]  snap_reliable_min,
  input  logic [2:0]  snap_decay_shift,
  input  logic [9:0]  snap_threshold,

  // STEP CONTROL
  output logic        step_start,
  output logic        step_load,
  output logic        match_en,
  output logic        tile_en,
  output logic        load_block,
  output logic        load_tile,
  output logic [7:0]  block_row,
  output logic [7:0]  block_col,
  output logic [7:0]  tile_row,
  output logic [7:0]  tile_col,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_rows,
  output logic [3:0]  cfg_sad_shift,
  output logic [3:0]  cfg_reliable_min,
  output logic [2:0]  cfg_decay_shift,
  output logic [9:0]  cfg_threshold,
  input  logic [1:0]  lane_done
);

  localparam logic [7:0] MAX_WIDTH = (LANES == 2) ? 8'd120 : 8'd240;

  typedef enum logic [1:0] {
    IDLE,
    SNAPSHOT,
    RUNNING
  } state_t;

  state_t     state;
  logic       armed;
  logic [7:0] last_col;
  logic [7:0] last_row;
  logic [7:0] lead;                    // steps left before the first tile, W + 2 at step 0
  logic       lanes_done;
  logic       step_end;
  logic       block_last;
  logic       tile_last;
  logic       frame_end;

  // NEXT STEP
  logic       next_match_en;
  logic [7:0] next_block_row;
  logic [7:0] next_block_col;
  logic       next_block_last;
  logic [7:0] next_lead;
  logic       next_tile_en;
  logic [7:0] next_tile_row;
  logic [7:0] next_tile_col;
  logic       next_tile_last;

  // CLAMPED GEOMETRY
  logic [7:0] clamped_width;
  logic [7:0] clamped_rows;

  assign clamped_width = (snap_width == 8'd0) ? 8'd1 : (snap_width > MAX_WIDTH) ? MAX_WIDTH : snap_width;
  assign clamped_rows  = (snap_rows == 8'd0) ? 8'd1 : snap_rows;

  // STEP END
  // lane_done is ignored in the cycle of the step_start pulse, before the lanes have dropped it.
  assign lanes_done = (LANES == 2) ? &lane_done : lane_done[0];
  assign step_end   = state == RUNNING && !step_start && lanes_done;
  assign block_last = block_row == last_row && block_col == last_col;
  assign tile_last  = tile_row == last_row && tile_col == last_col;
  assign frame_end  = step_end && tile_en && tile_last;
  assign frame_done = rst_n && busy && frame_end;

  always_comb begin
    next_match_en  = step_load || (match_en && !block_last);
    next_block_row = block_row;
    next_block_col = block_col;
    if (match_en && !block_last) begin
      if (block_col == last_col) begin
        next_block_row = block_row + 8'd1;
        next_block_col = 8'd0;
      end else begin
        next_block_col = block_col + 8'd1;
      end
    end
    next_block_last = next_block_row == last_row && next_block_col == last_col;

    next_lead    = (step_load || lead == 8'd0) ? lead : lead - 8'd1;
    next_tile_en = next_lead == 8'd0;
    next_tile_row = tile_row;
    next_tile_col = tile_col;
    if (tile_en) begin
      if (tile_col == last_col) begin
        next_tile_row = tile_row + 8'd1;
        next_tile_col = 8'd0;
      end else begin
        next_tile_col = tile_col + 8'd1;
      end
    end
    next_tile_last = next_tile_row == last_row && next_tile_col == last_col;
  end

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      armed         <= 1'b0;
      busy          <= 1'b0;
      frames        <= 16'd0;
      cfg_request   <= 1'b0;
      frame_start   <= 1'b0;
      centre_update <= 1'b0;
      step_start    <= 1'b0;
    end else begin
      frame_start   <= 1'b0;
      centre_update <= 1'b0;
      step_start    <= 1'b0;
      if (!run) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (run && armed && apb_up) begin
            cfg_request <= 1'b1;
            state       <= SNAPSHOT;
          end
        end
        SNAPSHOT: begin
          if (cfg_done) begin
            cfg_request <= 1'b0;
            if (cfg_commit) begin
              busy        <= 1'b1;
              frames      <= frames + 16'd1;
              frame_start <= 1'b1;
              step_start  <= 1'b1;
              state       <= RUNNING;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (frame_end) begin
            busy  <= 1'b0;
            state <= IDLE;
          end else if (step_end) begin
            step_start    <= 1'b1;
            centre_update <= match_en && block_last;
          end
        end
      endcase
    end
  end

  // SNAPSHOT AND STEP FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_load  <= 1'b0;
      match_en   <= 1'b0;
      tile_en    <= 1'b0;
      load_block <= 1'b0;
      load_tile  <= 1'b0;
    end else if (state == SNAPSHOT && cfg_done && cfg_commit) begin
      step_load  <= 1'b1;
      match_en   <= 1'b0;
      tile_en    <= 1'b0;
      load_block <= 1'b1;
      load_tile  <= 1'b0;
    end else if (step_end && !frame_end) begin
      step_load  <= 1'b0;
      match_en   <= next_match_en;
      tile_en    <= next_tile_en;
      load_block <= next_match_en && !next_block_last;
      load_tile  <= next_lead == 8'd1 || (next_tile_en && !next_tile_last);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SNAPSHOT && cfg_done && cfg_commit) begin
      cfg_width        <= clamped_width;
      cfg_rows         <= clamped_rows;
      cfg_sad_shift    <= snap_sad_shift;
      cfg_reliable_min <= snap_reliable_min;
      cfg_decay_shift  <= snap_decay_shift;
      cfg_threshold    <= snap_threshold;
      last_col         <= clamped_width - 8'd1;
      last_row         <= clamped_rows - 8'd1;
      lead             <= clamped_width + 8'd2;
      block_row        <= 8'd0;
      block_col        <= 8'd0;
      tile_row         <= 8'd0;
      tile_col         <= 8'd0;
    end else if (step_end && !frame_end) begin
      lead      <= next_lead;
      block_row <= next_block_row;
      block_col <= next_block_col;
      tile_row  <= next_tile_row;
      tile_col  <= next_tile_col;
    end
  end

endmodule

// Global vector: sums the reliable block vectors of a frame and moves the search centre.
module tsr_gvec (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        centre_update,
  input  logic [15:0] frame,
  input  logic [3:0]  reliable_min,

  // BLOCK RESULTS OF BOTH LANES
  input  logic [1:0]  vec_valid,
  input  logic [9:0]  vec_ux,          // 2 x 5, signed
  input  logic [9:0]  vec_uy,          // 2 x 5, signed
  input  logic [7:0]  vec_conf,        // 2 x 4

  output logic [7:0]  centre_x,        // signed whole samples
  output logic [7:0]  centre_y,
  output logic [15:0] centre_frame
);

  localparam int SUM_BITS = 21;        // 61,200 blocks of at most 15
  localparam int REM_BITS = 22;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    BIAS_LOW,
    BIAS_HIGH,
    DIVIDE,
    APPLY
  } state_t;

  // INPUT REGISTERS
  logic [1:0]  in_valid;
  logic [9:0]  in_ux;
  logic [9:0]  in_uy;
  logic [7:0]  in_conf;
  logic [1:0]  in_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 2'b00;
      in_update <= 2'b00;
    end else begin
      in_valid  <= vec_valid;
      in_update <= {in_update[0], centre_update};
    end
  end

  always_ff @(posedge clk) begin
    in_ux   <= vec_ux;
    in_uy   <= vec_uy;
    in_conf <= vec_conf;
  end

  // RELIABLE PAIR
  logic [1:0]  reliable;
  logic [5:0]  pair_x;
  logic [5:0]  pair_y;
  logic [1:0]  pair_count;

  assign reliable[0] = in_valid[0] && in_conf[3:0] >= reliable_min;
  assign reliable[1] = in_valid[1] && in_conf[7:4] >= reliable_min;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= 2'd0;
    end else begin
      pair_count <= {1'b0, reliable[0]} + {1'b0, reliable[1]};
    end
  end

  always_ff @(posedge clk) begin
    pair_x <= (reliable[0] ? {in_ux[4], in_ux[4:0]} : 6'd0) + (reliable[1] ? {in_ux[9], in_ux[9:5]} : 6'd0);
    pair_y <= (reliable[0] ? {in_uy[4], in_uy[4:0]} : 6'd0) + (reliable[1] ? {in_uy[9], in_uy[9:5]} : 6'd0);
  end

  // FRAME SUMS
  logic [SUM_BITS-1:0] sum_x;
  logic [SUM_BITS-1:0] sum_y;
  logic [15:0]         count;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      sum_x <= '0;
      sum_y <= '0;
      count <= 16'd0;
    end else if (pair_count != 2'd0) begin
      sum_x <= sum_x + {{(SUM_BITS-6){pair_x[5]}}, pair_x};
      sum_y <= sum_y + {{(SUM_BITS-6){pair_y[5]}}, pair_y};
      count <= count + {14'd0, pair_count};
    end
  end

  // CENTRE UPDATE
  // floor((s + 2n) / 4n) lies in -4..4 because every |u| <= 15, so eight rounds of subtracting 4n from
  // r = s + 18n, which is never negative, give the move plus 4.
  state_t              state;
  logic [REM_BITS-1:0] rem_x;
  logic [REM_BITS-1:0] rem_y;
  logic [REM_BITS-1:0] step_size;
  logic [3:0]          quot_x;
  logic [3:0]          quot_y;
  logic [3:0]          rounds;
  logic [REM_BITS-1:0] diff_x;
  logic [REM_BITS-1:0] diff_y;
  logic [8:0]          moved_x;
  logic [8:0]          moved_y;

  assign diff_x  = rem_x - step_size;
  assign diff_y  = rem_y - step_size;
  assign moved_x = {centre_x[7], centre_x} + {5'd0, quot_x} - 9'd4;
  assign moved_y = {centre_y[7], centre_y} + {5'd0, quot_y} - 9'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      rounds       <= 4'd0;
      centre_x     <= 8'd0;
      centre_y     <= 8'd0;
      centre_frame <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (in_update[1]) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (count == 16'd0) begin
            centre_frame <= frame;
            state        <= IDLE;
          end else begin
            state <= BIAS_LOW;
          end
        end
        BIAS_LOW: begin
          state <= BIAS_HIGH;
        end
        BIAS_HIGH: begin
          rounds <= 4'd8;
          state  <= DIVIDE;
        end
        DIVIDE: begin
          rounds <= rounds - 4'd1;
          if (rounds == 4'd1) begin
            state <= APPLY;
          end
        end
        default: begin
          centre_x     <= $signed(moved_x) > 9'sd64 ? 8'sd64 : $signed(moved_x) < -9'sd64 ? -8'sd64 : moved_x[7:0];
          centre_y     <= $signed(moved_y) > 9'sd64 ? 8'sd64 : $signed(moved_y) < -9'sd64 ? -8'sd64 : moved_y[7:0];
          centre_frame <= frame;
          state        <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      BIAS_LOW: begin
        rem_x     <= {sum_x[SUM_BITS-1], sum_x} + {2'd0, count, 4'd0};
        rem_y     <= {sum_y[SUM_BITS-1], sum_y} + {2'd0, count, 4'd0};
        step_size <= {4'd0, count, 2'd0};
        quot_x    <= 4'd0;
        quot_y    <= 4'd0;
      end
      BIAS_HIGH: begin
        rem_x <= rem_x + {5'd0, count, 1'b0};
        rem_y <= rem_y + {5'd0, count, 1'b0};
      end
      DIVIDE: begin
        if (!diff_x[REM_BITS-1]) begin
          rem_x  <= diff_x;
          quot_x <= quot_x + 4'd1;
        end
        if (!diff_y[REM_BITS-1]) begin
          rem_y  <= diff_y;
          quot_y <= quot_y + 4'd1;
        end
      end
      default: begin
      end
    endcase
  end

endmodule

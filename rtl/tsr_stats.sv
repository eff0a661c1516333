// Count of the cells whose prior the fusion rejected, over one frame and both lanes.
module tsr_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_up,
  input  logic        frame_done,     // pulse, in the cycle before busy falls
  input  logic [3:0]  lane_rejects,    // two cells in each lane
  output logic [25:0] rejected_next   // last finished frame, from the next edge
);

  // LANE FLAGS
  // The flags come from the fusion units of both lanes, which lie far apart, so they are
  // registered before the add. They are low through a reset, so the register needs none.
  logic [3:0] rejects_1;
  logic [2:0] rejects_sum;

  always_ff @(posedge clk) begin
    rejects_1 <= lane_rejects;
  end

  always_comb begin
    rejects_sum = 3'd0;
    for (int i = 0; i < 4; i++) begin
      rejects_sum = rejects_sum + {2'd0, rejects_1[i]};
    end
  end

  // FRAME COUNT
  // The last flags of a frame are counted long before its end, which waits for the fused
  // beats to leave. The end is registered first, because frame_done comes late in its cycle.
  logic        frame_done_1;
  logic [25:0] count;
  logic [25:0] rejected;

  always_ff @(posedge clk) begin
    frame_done_1 <= frame_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_done_1) begin
      count <= 26'd0;
    end else begin
      count <= count + {23'd0, rejects_sum};
    end
  end

  // The status holding register takes the next value, so the count of a frame leaves with the
  // status that the fall of busy starts, one cycle before the result register has it. The
  // result is cleared while the APB logic is in reset, and the status sent after that reset
  // carries 0.
  always_comb begin
    if (!rst_n || !apb_up) begin
      rejected_next = 26'd0;
    end else if (frame_done_1) begin
      rejected_next = count;
    end else begin
      rejected_next = rejected;
    end
  end

  always_ff @(posedge clk) begin
    rejected <= rejected_next;
  end

endmodule

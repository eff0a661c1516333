// Release 1.2's change to release 1.1's netlist, written on that netlist's nets.
module eco_patch (
  // CLOCKS
  input  logic        clk,
  input  logic        pclk,
  input  logic [3:0]  stage_clock,         // each fusion cell's stage-2 gate

  // FUSION CELLS, LANE 0 CELLS 0 AND 1 THEN LANE 1
  input  logic [3:0]  reject,              // the rejection test's comparison in each cell
  input  logic [39:0] weight_n,            // QN of weight_1[9:0]
  input  logic [31:0] decayed_n,           // QN of decayed_1[7:0]
  input  logic [1:0]  stage_valid_n,       // QN of stage_valid[3], by lane

  // CORE CONTROL
  input  logic        core_rst_n,
  input  logic        apb_up_n,            // QN of the APB state synchronizer
  input  logic        busy_n,
  input  logic        busy_next,
  input  logic        status_start,
  input  logic        status_capture_n,
  input  logic        status_commit,

  // APB
  input  logic        core_up_n,           // QN of the core state synchronizer
  input  logic        copy_ready_n,
  input  logic        ready_n,             // QN of ready_q
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [7:0]  revision,            // tie cells
  input  logic [25:0] prdata_next_old,
  input  logic        error_next_old,
  output logic [25:0] prdata_next,
  output logic        error_next
);

  // REJECTION FLAGS
  // One of the nets carries the comparison without W = 0, so W > 0 is taken here for all four.
  logic [3:0] rejected;

  for (genvar cell = 0; cell < 4; cell++) begin : g_cell
    always_ff @(posedge stage_clock[cell]) begin
      rejected[cell] <= reject[cell] && (weight_n[10 * cell +: 10] != 10'h3ff) && (decayed_n[8 * cell +: 8] != 8'hff);
    end
  end

  // FRAME COUNT
  logic [3:0]  rejects;
  logic [3:0]  rejects_1;
  logic [2:0]  rejects_sum;
  logic        frame_done;
  logic        frame_done_1;
  logic [25:0] count;
  logic [25:0] frame_rejected;
  logic [25:0] rejected_next;

  assign rejects = rejected & {~stage_valid_n[1], ~stage_valid_n[1], ~stage_valid_n[0], ~stage_valid_n[0]};
  assign rejects_sum = {2'd0, rejects_1[0]} + {2'd0, rejects_1[1]} + {2'd0, rejects_1[2]} + {2'd0, rejects_1[3]};
  assign frame_done = core_rst_n && ~busy_n && !busy_next;

  always_ff @(posedge clk) begin
    rejects_1 <= rejects;
    frame_done_1 <= frame_done;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || frame_done_1) begin
      count <= 26'd0;
    end else begin
      count <= count + {23'd0, rejects_sum};
    end
  end

  always_comb begin
    if (!core_rst_n || apb_up_n) begin
      rejected_next = 26'd0;
    end else if (frame_done_1) begin
      rejected_next = count;
    end else begin
      rejected_next = frame_rejected;
    end
  end

  always_ff @(posedge clk) begin
    frame_rejected <= rejected_next;
  end

  // STATUS CROSSING
  logic [25:0] rejected_hold;
  logic [25:0] rejected_taken;
  logic [25:0] copy_rejected;

  always_ff @(posedge clk) begin
    if (status_start) begin
      rejected_hold <= rejected_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (!status_capture_n) begin
      rejected_taken <= rejected_hold;
    end
  end

  always_ff @(posedge pclk) begin
    if (status_commit) begin
      copy_rejected <= rejected_taken;
    end
  end

  // READ DATA
  // Both offsets faulted or read 0 in release 1.1, so the old next value is 0 wherever a term
  // below is set, and the error flag only loses the STATS read.
  logic access;
  logic stats_read;
  logic id_read;

  assign access = psel && penable && ready_n;
  assign stats_read = access && !pwrite && paddr == 10'h008 && !core_up_n;
  assign id_read = access && !pwrite && paddr == 10'h007;

  always_comb begin
    prdata_next = prdata_next_old;
    if (stats_read && !copy_ready_n) begin
      prdata_next = prdata_next_old | copy_rejected;
    end
    if (id_read) begin
      prdata_next[15:8] = prdata_next_old[15:8] | revision;
    end
  end

  assign error_next = error_next_old && !stats_read;

endmodule

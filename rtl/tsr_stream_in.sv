// One input stream: port register, two-entry skid buffer, lane demultiplexing and the tlast check.
module tsr_stream_in #(
  parameter int WIDTH = 80,
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_en,
  input  logic             active,          // a frame is in progress
  input  logic             step_start,
  input  logic [7:0]       last_beat,       // index of each lane's last beat in this step

  // PINS
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  output logic             tready,
  input  logic             tlast,

  // LANES
  output logic [1:0]       lane_valid,
  output logic [WIDTH-1:0] lane_data,
  input  logic [1:0]       lane_ready,

  output logic             error            // pulse: a beat with a misplaced or missing tlast
);

  logic             ready_q;
  logic             taken;

  // PORT REGISTER
  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             port_last;

  // SKID BUFFER, HEAD AND SECOND ENTRY
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             head_last;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;

  logic             lane;
  logic             pop;
  logic             head_load;
  logic             port_move;
  logic             port_valid_next;
  logic             head_valid_next;
  logic             skid_valid_next;

  // HANDSHAKES
  assign tready    = ready_q && port_en;
  assign taken     = tvalid && tready;
  assign pop       = head_valid && lane_ready[lane];
  assign head_load = !head_valid || pop;
  assign port_move = port_valid && (pop || !skid_valid);

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (head_load) begin
      head_valid_next = skid_valid || port_valid;
      skid_valid_next = skid_valid && port_valid;
    end else if (!skid_valid) begin
      skid_valid_next = port_valid;
    end
    port_valid_next = ready_q ? taken : (port_valid && !port_move);
  end

  // tready is set only while all three places cannot fill at once, so a beat taken on the
  // registered tready always finds the port register free at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      port_valid <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= port_en && active && !(port_valid_next && head_valid_next && skid_valid_next);
      port_valid <= port_valid_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= tdata;
      port_last <= tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : port_data;
      head_last <= skid_valid ? skid_last : port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load ? (skid_valid && port_valid) : !skid_valid) begin
      skid_data <= port_data;
      skid_last <= port_last;
    end
  end

  // LANE DEMULTIPLEXING
  logic [7:0] beat;

  assign lane_valid = {head_valid && lane, head_valid && !lane};
  assign lane_data  = head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane  <= 1'b0;
      beat  <= 8'd0;
      error <= 1'b0;
    end else begin
      error <= pop && (head_last != (beat == last_beat));
      if (pop) begin
        lane <= (LANES == 2) ? !lane : 1'b0;
      end
      if (step_start) begin
        beat <= 8'd0;
      end else if (pop && (LANES == 1 || lane)) begin
        beat <= beat + 8'd1;
      end
    end
  end

endmodule

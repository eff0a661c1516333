// Stream interface: the four stream ports, lane demultiplexing, output merging and tlast errors.
module tsr_stream #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic         active,

  // STEP LOADS
  input  logic         step_start,
  input  logic         load_block,
  input  logic         load_tile,

  // PINS
  input  logic [79:0]  s_lr_tdata,
  input  logic         s_lr_tvalid,
  output logic         s_lr_tready,
  input  logic         s_lr_tlast,
  input  logic [159:0] s_win_tdata,
  input  logic         s_win_tvalid,
  output logic         s_win_tready,
  input  logic         s_win_tlast,
  input  logic [143:0] s_pri_tdata,
  input  logic         s_pri_tvalid,
  output logic         s_pri_tready,
  input  logic         s_pri_tlast,
  output logic [143:0] m_fus_tdata,
  output logic         m_fus_tvalid,
  input  logic         m_fus_tready,
  output logic         m_fus_tlast,

  // LANES
  output logic [1:0]   lr_valid,
  output logic [79:0]  lr_data,
  input  logic [1:0]   lr_ready,
  output logic [1:0]   win_valid,
  output logic [159:0] win_data,
  input  logic [1:0]   win_ready,
  output logic [1:0]   pri_valid,
  output logic [143:0] pri_data,
  input  logic [1:0]   pri_ready,
  input  logic [1:0]   fus_valid,
  input  logic [287:0] fus_data,       // 2 x 144
  input  logic [1:0]   fus_last,
  output logic [1:0]   fus_ready,

  // ERRORS
  output logic [2:0]   errors,         // low-res, window, prior; set until taken by a status
  input  logic [2:0]   errors_taken
);

  localparam logic [7:0] BLOCK_BEATS  = 8'd32;
  localparam logic [7:0] REGION_BEATS = 8'd100;
  localparam logic [7:0] WINDOW_BEATS = 8'd36;
  localparam logic [7:0] PRIOR_BEATS  = 8'd128;

  logic [7:0] lr_last_beat;
  logic [2:0] error_seen;

  // PACKET LENGTHS
  assign lr_last_beat = (load_block ? BLOCK_BEATS : 8'd0) + (load_tile ? REGION_BEATS : 8'd0) - 8'd1;

  // INPUT STREAMS
  tsr_stream_in #(
    .WIDTH (80),
    .LANES (LANES)
  ) u_lr (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_en    (port_en),
    .active     (active),
    .step_start (step_start),
    .last_beat  (lr_last_beat),
    .tdata      (s_lr_tdata),
    .tvalid     (s_lr_tvalid),
    .tready     (s_lr_tready),
    .tlast      (s_lr_tlast),
    .lane_valid (lr_valid),
    .lane_data  (lr_data),
    .lane_ready (lr_ready),
    .error      (error_seen[0])
  );

  tsr_stream_in #(
    .WIDTH (160),
    .LANES (LANES)
  ) u_win (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_en    (port_en),
    .active     (active),
    .step_start (step_start),
    .last_beat  (WINDOW_BEATS - 8'd1),
    .tdata      (s_win_tdata),
    .tvalid     (s_win_tvalid),
    .tready     (s_win_tready),
    .tlast      (s_win_tlast),
    .lane_valid (win_valid),
    .lane_data  (win_data),
    .lane_ready (win_ready),
    .error      (error_seen[1])
  );

  tsr_stream_in #(
    .WIDTH (144),
    .LANES (LANES)
  ) u_pri (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_en    (port_en),
    .active     (active),
    .step_start (step_start),
    .last_beat  (PRIOR_BEATS - 8'd1),
    .tdata      (s_pri_tdata),
    .tvalid     (s_pri_tvalid),
    .tready     (s_pri_tready),
    .tlast      (s_pri_tlast),
    .lane_valid (pri_valid),
    .lane_data  (pri_data),
    .lane_ready (pri_ready),
    .error      (error_seen[2])
  );

  // OUTPUT STREAM
  tsr_stream_out #(
    .LANES (LANES)
  ) u_fus (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_en    (port_en),
    .lane_valid (fus_valid),
    .lane_data  (fus_data),
    .lane_last  (fus_last),
    .lane_ready (fus_ready),
    .tdata      (m_fus_tdata),
    .tvalid     (m_fus_tvalid),
    .tready     (m_fus_tready),
    .tlast      (m_fus_tlast)
  );

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 3'b000;
    end else begin
      errors <= (errors & ~errors_taken) | error_seen;
    end
  end

endmodule

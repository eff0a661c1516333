// Fused output stream: merges the lanes' beats, lane 0 first, into the registered m_fus port.
module tsr_stream_out #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,

  // LANES
  input  logic [1:0]   lane_valid,
  input  logic [287:0] lane_data,      // 2 x 144
  input  logic [1:0]   lane_last,
  output logic [1:0]   lane_ready,

  // PINS
  output logic [143:0] tdata,
  output logic         tvalid,
  input  logic         tready,
  output logic         tlast
);

  logic         lane;
  logic         in_valid;
  logic [143:0] in_data;
  logic         in_last;
  logic         accept;

  // PORT REGISTER AND SKID ENTRY
  logic         port_valid;
  logic         skid_valid;
  logic [143:0] skid_data;
  logic         skid_last;
  logic         sent;
  logic         port_load;

  // MERGE
  assign in_valid = lane ? lane_valid[1] : lane_valid[0];
  assign in_data  = lane ? lane_data[287:144] : lane_data[143:0];
  assign in_last  = lane ? lane_last[1] : lane_last[0];

  // The lanes see a ready from the skid entry alone, so m_fus_tready reaches only the port stage.
  assign lane_ready = {lane && !skid_valid, !lane && !skid_valid};
  assign accept     = in_valid && !skid_valid;

  // PORT
  assign tvalid    = port_valid && port_en;
  assign sent      = tvalid && tready;
  assign port_load = !port_valid || sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane       <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (accept) begin
        lane <= (LANES == 2) ? !lane : 1'b0;
      end
      if (port_load) begin
        port_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      tdata <= skid_valid ? skid_data : in_data;
      tlast <= skid_valid ? skid_last : in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !port_load) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule

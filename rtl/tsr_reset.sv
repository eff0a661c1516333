// Reset chains of the core and APB domains, and each domain's reset state to the other.
module tsr_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,

  // CORE DOMAIN
  output logic core_rst_n,             // logic behind the ports
  output logic core_port_en,           // every tready and m_fus_tvalid
  output logic apb_up,                 // APB logic out of reset, seen in clk

  // APB DOMAIN
  output logic apb_rst_n,
  output logic apb_port_en,            // pready
  output logic core_up                 // core logic out of reset, seen in pclk
);

  logic core_pin_sync;
  logic core_port_stage;
  logic core_logic_stage;
  logic core_bypass_n;
  logic apb_pin_sync;
  logic apb_port_stage;
  logic apb_logic_stage;
  logic apb_bypass_n;

  // CORE CHAIN
  tsr_sync u_core_pin (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_pin_sync)
  );

  // The port stage closes one edge before the logic stage and opens one edge after it,
  // so no port takes or gives a transfer while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    core_port_stage  <= core_pin_sync & core_logic_stage;
    core_logic_stage <= core_pin_sync | core_port_stage;
  end

  // The pin reaches the bypass only through its own test-mode gate, so that
  // test_mode = 0 holds it off however the choice below is mapped.
  tsr_test_reset u_core_bypass (
    .test_mode   (test_mode),
    .reset_pin_n (rst_n),
    .bypass_n    (core_bypass_n)
  );

  assign core_port_en = test_mode ? core_bypass_n : core_port_stage;
  assign core_rst_n   = test_mode ? core_bypass_n : core_logic_stage;

  // APB CHAIN
  tsr_sync u_apb_pin (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_pin_sync)
  );

  always_ff @(posedge pclk) begin
    apb_port_stage  <= apb_pin_sync & apb_logic_stage;
    apb_logic_stage <= apb_pin_sync | apb_port_stage;
  end

  tsr_test_reset u_apb_bypass (
    .test_mode   (test_mode),
    .reset_pin_n (presetn),
    .bypass_n    (apb_bypass_n)
  );

  assign apb_port_en = test_mode ? apb_bypass_n : apb_port_stage;
  assign apb_rst_n   = test_mode ? apb_bypass_n : apb_logic_stage;

  // RESET STATE ACROSS
  tsr_sync u_apb_state (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_logic_stage),
    .q     (apb_up)
  );

  tsr_sync u_core_state (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_logic_stage),
    .q     (core_up)
  );

endmodule

// Reset of the netlist from an unknown state, with every control output checked for X after it.
`timescale 1ns/1ps

module tsr_xreset_tb;

  localparam real PCLK_PERIOD = 5.0;
`ifdef TSR_8K60
  localparam int LANES = 1;
`else
  localparam int LANES = 2;
`endif
  localparam int CHECK_CYCLES = 500;    // clk cycles after the release
  localparam int ACCESS_TIMEOUT = 32;   // pclk cycles

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] ID = 12'h01c;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // The design's core period, as the sign-off passes it to the bench.
  real clk_period = 0.0;

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0)
      $fatal(1, "XRESET FAIL no core period given (+period_ns)");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin : clock_apb
    #1.337;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DUT
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  `include "tsr_netlist_dut.svh"

  // CONTROL OUTPUT MONITORS
  localparam int OUTPUTS = 7;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"s_lr_tready", "s_win_tready", "s_pri_tready",
                                               "m_fus_tvalid", "m_fus_tlast", "pready", "pslverr"};
  real reset_length = 20.0;             // ns, the minimum for both domains
  bit checking = 1'b0;
  int clk_cycles = 0;
  int ready_cycles = 0;                 // clk cycles with any tready high
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string faults [$];

  task automatic sample_output(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] == 0)
        first_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      if (s_lr_tready === 1'b1 || s_win_tready === 1'b1 || s_pri_tready === 1'b1)
        ready_cycles++;
      sample_output(0, s_lr_tready);
      sample_output(1, s_win_tready);
      sample_output(2, s_pri_tready);
      sample_output(3, m_fus_tvalid);
      sample_output(4, m_fus_tlast);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample_output(5, pready);
      sample_output(6, pslverr);
    end
  end

  // APB MASTER
  int reads = 0;
  int unknown_reads = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    read_data = 'x;
    error = 1'b1;
    for (int wait_cycle = 0; wait_cycle < ACCESS_TIMEOUT; wait_cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (wait_cycle == ACCESS_TIMEOUT - 1)
        faults.push_back($sformatf("access to 0x%03h got no pready", address));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    reads++;
    if ($isunknown(read_data) || $isunknown(error)) begin
      unknown_reads++;
      faults.push_back($sformatf("read of 0x%03h gave prdata %h, pslverr %b", address, read_data, error));
    end
  endtask

  // RUN
  initial begin : run
    logic [31:0] value;
    logic error;
    int failed_outputs;
    if ($value$plusargs("reset_ns=%f", reset_length))
      $display("resets held for %0.1f ns", reset_length);

    // Evidence of the unknown start
    #0.1;
    if (!$isunknown(scan_out))
      faults.push_back($sformatf("scan_out reads %b before any clock edge, so the flops did not start unknown", scan_out));

    // Both resets together
    #(reset_length - 0.1);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // Every register once
    repeat (8) @(posedge pclk);
    for (int offset = 0; offset <= 'h1c; offset += 4)
      apb_read(12'(offset), value);
    apb_read(ID, value);
    if (value[31:16] !== 16'h7452 || value[3:0] !== 4'(LANES))
      faults.push_back($sformatf("ID reads %h, expected %0d lanes", value, LANES));

    // Start a frame once the core status has arrived
    value = '0;
    for (int poll = 0; poll < 16 && value[0] !== 1'b1; poll++)
      apb_read(STATUS, value);
    if (value[0] !== 1'b1)
      faults.push_back("STATUS.core_ready never rose");
    apb_access(1'b1, CTRL, 32'h1, value, error);
    if (error !== 1'b0)
      faults.push_back($sformatf("write of CTRL.run ended with pslverr %b", error));

    // Idle streams with the frame started
    wait (clk_cycles >= CHECK_CYCLES);
    apb_read(STATUS, value);
    $display("STATUS %h after the run write, a tready high in %0d clk cycles", value, ready_cycles);
    apb_read(CTRL, value);
    checking = 1'b0;

    // Report
    $display("output        samples  unknown  first unknown (ns)");
    failed_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] == 0)
        $display("%12s %8d %8d", OUTPUT_NAMES[index], samples[index], unknowns[index]);
      else
        $display("%12s %8d %8d %10.3f", OUTPUT_NAMES[index], samples[index], unknowns[index],
                 first_unknown[index]);
      if (unknowns[index] != 0 || samples[index] == 0)
        failed_outputs++;
    end
    $display("register reads %0d, with unknown prdata or pslverr %0d", reads, unknown_reads);
    foreach (faults[i])
      $display("fault: %s", faults[i]);
    if (faults.size() != 0 || failed_outputs != 0) begin
      $display("XRESET FAIL %0d outputs unknown, %0d faults", failed_outputs, faults.size());
      $fatal(1);
    end
    $display("XRESET PASS %0d clk cycles after the release", clk_cycles);
    $finish;
  end

endmodule

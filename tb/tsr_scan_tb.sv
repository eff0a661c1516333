// Scan shift through every chain of the stitched netlist, checked against the chain reports.
`timescale 1ns/1ps

module tsr_scan_tb;

  localparam int EXTRA_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin : clock_core
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // The clocks are asynchronous in shift, so pclk runs at a phase of its own.
  initial begin : clock_apb
    #3.1;
    forever #(SHIFT_PERIOD / 2.0) pclk = ~pclk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  `include "tsr_netlist_dut.svh"

  // One chain a scan input, each as long as the chain reports give it.
  localparam int CHAINS = $bits(scan_in);

  // CHAIN REPORTS
  int chain_flops [CHAINS];             // from the order file
  int summary_flops [CHAINS];           // from the chain summary
  string chain_clock [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  string faults [$];

  task automatic read_summary(input string path);
    int file;
    int index;
    int flops;
    string clock_name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      faults.push_back($sformatf("cannot read the chain summary %s", path));
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if (line.len() < 2)
        continue;
      if ($sscanf(line, "%d %s %d", index, clock_name, flops) != 3 || index < 0 || index >= CHAINS) begin
        faults.push_back($sformatf("unreadable chain summary line: %s", line));
        continue;
      end
      summary_flops[index] = flops;
      chain_clock[index] = clock_name;
    end
    $fclose(file);
  endtask

  task automatic read_order(input string path);
    int file;
    int index;
    string name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      faults.push_back($sformatf("cannot read the chain order %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2)
        continue;
      if ($sscanf(line, "%d %s", index, name) != 2 || index < 0 || index >= CHAINS) begin
        faults.push_back($sformatf("unreadable chain order line: %s", line));
        continue;
      end
      chain_flops[index]++;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Every link runs from QN to SI, so each flop inverts the bit that it passes on. A bit
  // that enters a chain of L flops leaves it after L edges, inverted when L is odd.
  task automatic shift_chain(input int index);
    int length;
    int total;
    logic invert;
    logic [31:0] state;
    logic sent [$];
    logic seen;
    logic expected;
    length = chain_flops[index];
    total = 2 * length + EXTRA_BITS;
    invert = length[0];
    state = 32'h9e37_79b9 ^ (index * 32'h0101_0101);

    for (int shift = 0; shift < total; shift++) begin
      if (chain_clock[index] == "pclk")
        @(negedge pclk);
      else
        @(negedge clk);

      // Check what the last edge shifted out
      if (shift >= length) begin
        seen = scan_out[index];
        expected = sent[shift - length] ^ invert;
        compared[index]++;
        if ($isunknown(seen)) begin
          unknowns[index]++;
          mismatches[index]++;
        end else if (seen !== expected) begin
          mismatches[index]++;
        end
        if (seen !== expected && mismatches[index] <= 3)
          $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                   index, shift - length, seen, shift, expected);
      end

      // Drive the next bit, a pseudo-random sequence and then zeros to flush it out
      if (shift < length + EXTRA_BITS) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent.push_back(state[0]);
        scan_in[index] = state[0];
      end else begin
        scan_in[index] = 1'b0;
      end
    end
  endtask

  // RUN
  initial begin : run
    string summary_path;
    string order_path;
    int failed_chains;
    if (!$value$plusargs("chain_summary=%s", summary_path))
      faults.push_back("no +chain_summary given");
    if (!$value$plusargs("chain_order=%s", order_path))
      faults.push_back("no +chain_order given");
    if (faults.size() == 0) begin
      read_summary(summary_path);
      read_order(order_path);
    end

    // Chains against the summary
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_flops[index] == 0)
        faults.push_back($sformatf("chain %0d has no flops in the order file", index));
      else if (chain_flops[index] != summary_flops[index])
        faults.push_back($sformatf("chain %0d has %0d flops in the order file and %0d in the summary",
                                   index, chain_flops[index], summary_flops[index]));
      if (chain_clock[index] != "clk" && chain_clock[index] != "pclk")
        faults.push_back($sformatf("chain %0d has no clk or pclk in the summary", index));
    end

    if (faults.size() == 0) begin
      for (int index = 0; index < CHAINS; index++) begin
        automatic int chain = index;
        fork
          shift_chain(chain);
        join_none
      end
      wait fork;
    end

    // Report
    $display("chain clock  flops  compared  mismatches  unknown");
    failed_chains = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("%5d %5s %6d %9d %11d %8d", index, chain_clock[index], chain_flops[index],
               compared[index], mismatches[index], unknowns[index]);
      if (mismatches[index] != 0 || compared[index] != chain_flops[index] + EXTRA_BITS)
        failed_chains++;
    end
    foreach (faults[i])
      $display("fault: %s", faults[i]);
    if (faults.size() != 0 || failed_chains != 0) begin
      $display("SCAN FAIL %0d chains failed, %0d faults", failed_chains, faults.size());
      $fatal(1);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

// Accumulator register file of one lane: 32 entries of value and weight sums.
module tsr_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SPLAT TAPS
  input  logic [3:0]  tap_valid,
  input  logic [19:0] tap_entry,       // 4 x 5
  input  logic [23:0] tap_weight,      // 4 x 6, quarter units times confidence
  input  logic [63:0] tap_value,       // 4 x 16, weight times sample

  // DRAIN
  input  logic [1:0]  drain_read,
  input  logic [9:0]  drain_entry,     // 2 x 5
  output logic [39:0] drain_sum,       // 2 x 20, in the cycle after the read
  output logic [19:0] drain_weight     // 2 x 10
);

  // Tap port k takes only the eight entries whose column parity is k[1] and row
  // parity is k[0] (entry = {column[2:0], row[1:0]}). The four cells of a visit
  // differ in both parities, so each read select is 8:1 and each entry has one
  // write source.
  //
  // A tap presented in cycle n reads its entry in cycle n and is written at the
  // end of cycle n + 1, so a drain read sees it from cycle n + 2 on. A drain read
  // in cycle n clears the entry for every tap presented in cycle n or later. The
  // drain must not read an entry in the cycle that it is written.

  localparam int ENTRIES = 32;
  localparam int PORTS   = 4;
  localparam int BANK    = 8;

  // ENTRIES
  logic [19:0]        entry_sum    [ENTRIES];
  logic [9:0]         entry_weight [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] drain_hit;       // entries the drain reads in this cycle

  // SPLAT PIPELINE
  logic [PORTS-1:0]   stage_valid;
  logic [2:0]         stage_index   [PORTS];
  logic [19:0]        result_sum    [PORTS];
  logic [9:0]         result_weight [PORTS];

  // DRAIN DECODE
  always_comb begin
    drain_hit = '0;
    for (int p = 0; p < 2; p++) begin
      if (drain_read[p]) begin
        drain_hit[drain_entry[5*p +: 5]] = 1'b1;
      end
    end
  end

  // SPLAT PORTS
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    localparam logic [1:0] PARITY = k;
    logic [19:0]     bank_sum    [BANK];
    logic [9:0]      bank_weight [BANK];
    logic [BANK-1:0] bank_valid;
    logic [2:0]      read_index;
    logic            drained;
    logic            live;
    logic            bypass;
    logic            port_clock;
    logic [2:0]      index;
    logic [5:0]      weight;
    logic [15:0]     value;
    logic [19:0]     base_sum;
    logic [9:0]      base_weight;

    for (genvar i = 0; i < BANK; i++) begin : g_bank
      localparam logic [2:0] INDEX = i;
      localparam logic [4:0] ENTRY = {INDEX[2:1], PARITY[1], INDEX[0], PARITY[0]};
      assign bank_sum[i]    = entry_sum[ENTRY];
      assign bank_weight[i] = entry_weight[ENTRY];
      assign bank_valid[i]  = entry_valid[ENTRY];
    end

    // READ
    assign read_index = {tap_entry[5*k+4 -: 2], tap_entry[5*k+1]};

    // Compare with the drain entries directly, to keep their decode off this path.
    assign drained = (drain_read[0] & (drain_entry[4:0] == tap_entry[5*k +: 5]))
                   | (drain_read[1] & (drain_entry[9:5] == tap_entry[5*k +: 5]));
    assign live    = bank_valid[read_index] & ~drained;

    // BYPASS
    assign bypass = stage_valid[k] & (index == read_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[k] <= 1'b0;
      end else begin
        stage_valid[k] <= tap_valid[k];
      end
    end

    tsr_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (tap_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      index  <= read_index;
      weight <= tap_weight[6*k +: 6];
      value  <= tap_value[16*k +: 16];
      if (bypass) begin
        base_sum    <= result_sum[k];
        base_weight <= result_weight[k];
      end else if (live) begin
        base_sum    <= bank_sum[read_index];
        base_weight <= bank_weight[read_index];
      end else begin
        base_sum    <= '0;
        base_weight <= '0;
      end
    end

    // ADD
    assign stage_index[k]   = index;
    assign result_sum[k]    = base_sum + {4'd0, value};
    assign result_weight[k] = base_weight + {4'd0, weight};
  end

  // ENTRY WRITE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam logic [4:0] ENTRY = e;
    localparam int         PORT  = 2 * int'(ENTRY[2]) + int'(ENTRY[0]);
    localparam logic [2:0] INDEX = {ENTRY[4:3], ENTRY[1]};
    logic        entry_clock;
    logic [19:0] sum;
    logic [9:0]  weight;

    assign entry_write[e] = stage_valid[PORT] & (stage_index[PORT] == INDEX);

    tsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      sum    <= result_sum[PORT];
      weight <= result_weight[PORT];
    end

    assign entry_sum[e]    = sum;
    assign entry_weight[e] = weight;

    // The valid bit stays outside the entry's gate, so the drain can clear it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (entry_write[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (drain_hit[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  // DRAIN PORTS
  for (genvar p = 0; p < 2; p++) begin : g_drain
    logic [4:0]  entry;
    logic        live;
    logic        drain_clock;
    logic [19:0] sum;
    logic [9:0]  weight;

    assign entry = drain_entry[5*p +: 5];
    assign live  = entry_valid[entry];

    tsr_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (drain_read[p]),
      .test_enable (scan_en),
      .gated_clk   (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      if (live) begin
        sum    <= entry_sum[entry];
        weight <= entry_weight[entry];
      end else begin
        sum    <= '0;
        weight <= '0;
      end
    end

    assign drain_sum[20*p +: 20]    = sum;
    assign drain_weight[10*p +: 10] = weight;
  end

  // PROTOCOL CHECKS
  // The checks start after the first reset, since the state before it is arbitrary.
  // Only the checks read this flag, so synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int k = 0; k < PORTS; k++) begin
        assert (!tap_valid[k] || {tap_entry[5*k+2], tap_entry[5*k]} == 2'(k));
      end
      assert ((entry_write & drain_hit) == '0);
    end
  end

endmodule

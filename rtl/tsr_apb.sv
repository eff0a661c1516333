// APB3 register file with one wait state, in the pclk domain.
module tsr_apb #(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_port_en,
  input  logic        core_up,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] pwdata,          // fields not listed ignore writes
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONFIGURATION
  output logic        reg_run,
  output logic [7:0]  reg_width,
  output logic [7:0]  reg_rows,
  output logic [3:0]  reg_sad_shift,
  output logic [3:0]  reg_reliable_min,
  output logic [2:0]  reg_decay_shift,
  output logic [9:0]  reg_threshold,

  // STATUS COPIES
  input  logic        copy_ready,
  input  logic        copy_busy,
  input  logic [15:0] copy_frames,
  input  logic [7:0]  copy_centre_x,
  input  logic [7:0]  copy_centre_y,
  input  logic [15:0] copy_centre_frame,
  input  logic [25:0] copy_rejected,
  input  logic [2:0]  copy_errors
);

  localparam logic [15:0] ID_CODE  = 16'h7452;
  localparam logic [7:0]  REVISION = 8'h13;

  localparam logic [9:0] ADDR_CTRL   = 10'h000;
  localparam logic [9:0] ADDR_GEOM   = 10'h001;
  localparam logic [9:0] ADDR_MATCH  = 10'h002;
  localparam logic [9:0] ADDR_FUSE   = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_CENTRE = 10'h005;
  localparam logic [9:0] ADDR_ERROR  = 10'h006;
  localparam logic [9:0] ADDR_ID     = 10'h007;
  localparam logic [9:0] ADDR_STATS  = 10'h008;

  logic [9:0]  word;
  logic        ready_q;
  logic        access;
  logic        complete;
  logic        fault;
  logic [31:0] read_data;
  logic        error_q;
  logic [2:0]  error_flags;
  logic        write_ok;
  logic        status_ready;
  logic [7:0]  revision;

  // Bits 1:0 of the byte address are ignored.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  byte_offset;
  // verilator lint_on UNUSEDSIGNAL
  assign {word, byte_offset} = paddr;

  // REVISION
  tsr_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // ACCESS TIMING
  assign access   = psel && penable && !ready_q;
  assign pready   = ready_q && apb_port_en;
  assign complete = psel && penable && pready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= access && apb_port_en;
    end
  end

  // DECODE
  // STATUS is read in core reset too, and reads 0 there: copy_ready falls one
  // pclk edge after core_up, so STATUS takes core_up as well, and never shows
  // core_ready once this side has seen the core reset.
  assign status_ready = copy_ready && core_up;

  always_comb begin
    fault     = 1'b0;
    read_data = 32'h0;
    case (word)
      ADDR_CTRL: begin
        fault     = pwrite && !core_up;
        read_data = {31'h0, reg_run};
      end
      ADDR_GEOM: begin
        read_data = {16'h0, reg_rows, reg_width};
      end
      ADDR_MATCH: begin
        read_data = {20'h0, reg_reliable_min, 4'h0, reg_sad_shift};
      end
      ADDR_FUSE: begin
        read_data = {6'h0, reg_threshold, 13'h0, reg_decay_shift};
      end
      ADDR_STATUS: begin
        fault     = pwrite;
        read_data = {status_ready ? copy_frames : 16'h0, 14'h0, status_ready & copy_busy, status_ready};
      end
      ADDR_CENTRE: begin
        fault     = pwrite || !core_up;
        read_data = copy_ready ? {copy_centre_frame, copy_centre_y, copy_centre_x} : 32'h0;
      end
      ADDR_ERROR: begin
        read_data = {29'h0, error_flags};
      end
      ADDR_ID: begin
        fault     = pwrite;
        read_data = {ID_CODE, revision, 4'h0, 4'(LANES)};
      end
      ADDR_STATS: begin
        fault     = pwrite || !core_up;
        read_data = copy_ready ? {6'h0, copy_rejected} : 32'h0;
      end
      default: begin
        fault = 1'b1;
      end
    endcase
  end

  // RESPONSE
  // The error flag is cleared only by the logic reset, one pclk edge after
  // the port reset, so it is masked like pready to stay known from power-up.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      error_q <= 1'b0;
    end else if (access) begin
      error_q <= fault;
    end
  end

  assign pslverr = error_q && apb_port_en;

  always_ff @(posedge pclk) begin
    if (access) begin
      prdata <= (pwrite || fault) ? 32'h0 : read_data;
    end
  end

  // REGISTERS
  assign write_ok = complete && pwrite && !pslverr;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reg_run          <= 1'b0;
      reg_width        <= 8'd16;
      reg_rows         <= 8'd8;
      reg_sad_shift    <= 4'd8;
      reg_reliable_min <= 4'd8;
      reg_decay_shift  <= 3'd2;
      reg_threshold    <= 10'd64;
      error_flags      <= 3'b000;
    end else begin
      if (write_ok && word == ADDR_CTRL) begin
        reg_run <= pwdata[0];
      end
      if (!core_up) begin
        reg_run <= 1'b0;
      end
      if (write_ok && word == ADDR_GEOM) begin
        reg_width <= pwdata[7:0];
        reg_rows  <= pwdata[15:8];
      end
      if (write_ok && word == ADDR_MATCH) begin
        reg_sad_shift    <= pwdata[3:0];
        reg_reliable_min <= pwdata[11:8];
      end
      if (write_ok && word == ADDR_FUSE) begin
        reg_decay_shift <= pwdata[2:0];
        reg_threshold   <= pwdata[25:16];
      end
      if (write_ok && word == ADDR_ERROR) begin
        error_flags <= (error_flags & ~pwdata[2:0]) | copy_errors;
      end else begin
        error_flags <= error_flags | copy_errors;
      end
    end
  end

endmodule

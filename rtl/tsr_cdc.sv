// Configuration snapshot into clk, status into pclk, and the run level.
module tsr_cdc (
  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_up,
  output logic        run,

  input  logic        cfg_request,     // level, until cfg_done
  output logic        cfg_done,        // pulse
  output logic        cfg_commit,      // with cfg_done: the snapshot below stands
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_rows,
  output logic [3:0]  cfg_sad_shift,
  output logic [3:0]  cfg_reliable_min,
  output logic [2:0]  cfg_decay_shift,
  output logic [9:0]  cfg_threshold,

  input  logic        status_busy,
  input  logic [15:0] status_frames,
  input  logic [7:0]  status_centre_x,
  input  logic [7:0]  status_centre_y,
  input  logic [15:0] status_centre_frame,
  input  logic [2:0]  status_errors,
  input  logic [25:0] status_rejected,  // the value from the next clk edge
  output logic [2:0]  errors_taken,    // pulse: these error flags left with a status

  // APB DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_up,
  input  logic        reg_run,
  input  logic [7:0]  reg_width,
  input  logic [7:0]  reg_rows,
  input  logic [3:0]  reg_sad_shift,
  input  logic [3:0]  reg_reliable_min,
  input  logic [2:0]  reg_decay_shift,
  input  logic [9:0]  reg_threshold,

  output logic        copy_ready,      // a status has arrived since the core reset
  output logic        copy_busy,
  output logic [15:0] copy_frames,
  output logic [7:0]  copy_centre_x,
  output logic [7:0]  copy_centre_y,
  output logic [15:0] copy_centre_frame,
  output logic [25:0] copy_rejected,
  output logic [2:0]  copy_errors      // pulse: errors to set in ERROR
);

  localparam int CFG_BITS    = 37;
  localparam int STATUS_BITS = 52;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT_ACK,
    CFG_WATCH,
    CFG_DRAIN
  } cfg_state_t;

  typedef enum logic {
    STATUS_IDLE,
    STATUS_WAIT_ACK
  } status_state_t;

  // RUN LEVEL
  tsr_sync u_run (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_run),
    .q     (run)
  );

  // CONFIGURATION, APB SIDE
  logic                cfg_req;
  logic                cfg_req_apb;
  logic                cfg_ack;
  logic                cfg_ack_core;
  logic [CFG_BITS-1:0] cfg_hold;

  tsr_sync u_cfg_req (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (cfg_req_apb)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_apb;
    end
  end

  // Capture at the edge that first sees the request, so a write completing on that edge applies
  // from the next frame.
  always_ff @(posedge pclk) begin
    if (cfg_req_apb && !cfg_ack) begin
      cfg_hold <= {reg_threshold, reg_decay_shift, reg_reliable_min, reg_sad_shift, reg_rows, reg_width};
    end
  end

  // CONFIGURATION, CORE SIDE
  cfg_state_t          cfg_state;
  logic [1:0]          cfg_watch;
  logic [CFG_BITS-1:0] cfg_taken;

  tsr_sync u_cfg_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_core)
  );

  // A snapshot stands only if the APB logic stayed out of reset from the request until three cycles
  // after the capture. After an APB reset inside that window pclk can capture again while clk reads.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_state  <= CFG_IDLE;
      cfg_req    <= 1'b0;
      cfg_watch  <= 2'd0;
      cfg_done   <= 1'b0;
      cfg_commit <= 1'b0;
    end else begin
      cfg_done   <= 1'b0;
      cfg_commit <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_request && !cfg_ack_core) begin
            cfg_req   <= 1'b1;
            cfg_state <= CFG_WAIT_ACK;
          end
        end
        CFG_WAIT_ACK: begin
          if (!apb_up) begin
            cfg_req   <= 1'b0;
            cfg_done  <= 1'b1;
            cfg_state <= CFG_DRAIN;
          end else if (cfg_ack_core) begin
            cfg_req   <= 1'b0;
            cfg_watch <= 2'd3;
            cfg_state <= CFG_WATCH;
          end
        end
        CFG_WATCH: begin
          cfg_watch <= cfg_watch - 2'd1;
          if (!apb_up || cfg_watch == 2'd1) begin
            cfg_done   <= 1'b1;
            cfg_commit <= apb_up;
            cfg_state  <= CFG_DRAIN;
          end
        end
        default: begin
          if (!cfg_ack_core) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_WAIT_ACK && cfg_ack_core) begin
      cfg_taken <= cfg_hold;
    end
  end

  assign {cfg_threshold, cfg_decay_shift, cfg_reliable_min, cfg_sad_shift, cfg_rows, cfg_width} = cfg_taken;

  // STATUS, CORE SIDE
  status_state_t          status_state;
  logic                   status_req;
  logic                   status_ack;
  logic                   status_ack_core;
  logic                   status_resend;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-4:0] status_live;
  logic                   status_changed;
  logic                   status_start;

  tsr_sync u_status_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // Error flags are cleared in the core as they leave, so they start a transfer while any is set. A new
  // transfer waits for the acknowledge of the last one to fall. The rejection count is left out of
  // the change test, because it moves only in the cycle after busy falls, or while the APB logic is
  // in reset, after which the status is sent again.
  assign status_live    = {status_centre_frame, status_centre_y, status_centre_x, status_frames, status_busy};
  assign status_changed = (status_live != status_hold[STATUS_BITS-4:0]) || (status_errors != 3'b000);
  assign status_start   = status_state == STATUS_IDLE && apb_up && !status_ack_core && (status_resend || status_changed);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_state  <= STATUS_IDLE;
      status_req    <= 1'b0;
      status_resend <= 1'b1;
      errors_taken  <= 3'b000;
    end else begin
      errors_taken <= 3'b000;
      if (!apb_up) begin
        status_resend <= 1'b1;
      end
      case (status_state)
        STATUS_IDLE: begin
          if (status_start) begin
            status_req    <= 1'b1;
            status_resend <= 1'b0;
            errors_taken  <= status_errors;
            status_state  <= STATUS_WAIT_ACK;
          end
        end
        default: begin
          if (!apb_up || status_ack_core) begin
            status_req   <= 1'b0;
            status_state <= STATUS_IDLE;
          end
        end
      endcase
    end
  end

  logic [25:0] rejected_hold;

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold <= {status_errors, status_live};
      rejected_hold <= status_rejected;
    end
  end

  // STATUS, APB SIDE
  logic                   status_req_apb;
  logic [1:0]             status_watch;
  logic                   status_core_stayed;
  logic [STATUS_BITS-1:0] status_taken;
  logic                   status_capture;
  logic                   status_commit;

  tsr_sync u_status_req (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_apb)
  );

  // The capture waits for core_up, which can reach pclk a cycle after a request sent just after the
  // core's release; a capture without it would be dropped while the core takes the status as delivered.
  assign status_capture = status_req_apb && !status_ack && core_up;
  assign status_commit  = apb_rst_n && status_watch == 2'd1 && status_core_stayed && core_up;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack         <= 1'b0;
      status_watch       <= 2'd0;
      status_core_stayed <= 1'b0;
      copy_ready         <= 1'b0;
      copy_errors        <= 3'b000;
    end else begin
      copy_errors <= 3'b000;
      if (status_capture) begin
        status_ack         <= 1'b1;
        status_watch       <= 2'd3;
        status_core_stayed <= 1'b1;
      end else if (status_watch != 2'd0) begin
        status_watch       <= status_watch - 2'd1;
        status_core_stayed <= status_core_stayed & core_up;
        if (status_commit) begin
          copy_ready  <= 1'b1;
          copy_errors <= status_taken[STATUS_BITS-1:STATUS_BITS-3];
        end
      end else if (!status_req_apb) begin
        status_ack <= 1'b0;
      end
      if (!core_up) begin
        copy_ready <= 1'b0;
      end
    end
  end

  logic [25:0] rejected_taken;

  always_ff @(posedge pclk) begin
    if (status_capture) begin
      status_taken <= status_hold;
      rejected_taken <= rejected_hold;
    end
  end

  // Copies are loaded only by a committed status; reads mask them with copy_ready.
  always_ff @(posedge pclk) begin
    if (status_commit) begin
      {copy_centre_frame, copy_centre_y, copy_centre_x, copy_frames, copy_busy} <= status_taken[STATUS_BITS-4:0];
      copy_rejected <= rejected_taken;
    end
  end

endmodule

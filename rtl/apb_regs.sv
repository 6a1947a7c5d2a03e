// APB slave with the shadow configuration, its commit into the core's active set, and the status snapshot.
module apb_regs #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_raw_n,
  input  logic        test_mode,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [10:0] cfg_window,
  output logic [4:0]  cfg_shift,
  output logic [31:0] cfg_tip_tune,
  output logic [31:0] cfg_ring_tune,
  output logic        commit_request,
  input  logic        commit_grant,

  input  logic [6:0]  burst_count,
  input  logic        burst_open,
  input  logic        stray_seen,
  input  logic        slot_error_seen,
  input  logic        frame_error_seen,
  input  logic        saturated_seen,
  input  logic        solving,
  input  logic        queue_full
);

  localparam int GROUPS = (96 + LANES - 1) / LANES;

  localparam logic [9:0] TIP_TUNE_INDEX  = 10'd0;
  localparam logic [9:0] RING_TUNE_INDEX = 10'd1;
  localparam logic [9:0] CONFIG_INDEX    = 10'd2;
  localparam logic [9:0] COMMIT_INDEX    = 10'd3;
  localparam logic [9:0] STATUS_INDEX    = 10'd4;
  localparam logic [9:0] EVENTS_INDEX    = 10'd5;
  localparam logic [9:0] ID_INDEX        = 10'd6;

  localparam logic [10:0] WINDOW_RESET = 11'd16;
  localparam logic [4:0]  SHIFT_RESET  = 5'd4;

  // pclk side
  logic        apb_rst_n;
  logic [1:0]  clear_delay_q;
  logic        shadow_clear;
  logic        core_reset_pclk_n;
  logic        core_running;
  logic        core_running_last_q;
  logic        core_reset_event;
  logic        commit_ack_seen;
  logic        status_ack_seen;
  logic        apb_clk;
  logic        tip_clk;
  logic        ring_clk;
  logic        config_clk;
  logic        read_clk;

  logic [31:0] tip_tune_q;                    // shadow set
  logic [31:0] ring_tune_q;
  logic [10:0] window_q;
  logic [4:0]  shift_q;
  logic        enable_q;

  logic        commit_request_q;
  logic        reload_wait_q;
  logic        clean_q;
  logic        core_reset_flag_q;             // EVENTS.CORE_RESET
  logic        reload_needed_q;               // EVENTS.RELOAD_NEEDED
  logic        status_wait_q;
  logic        status_request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        start;
  logic [9:0]  index;
  logic        pending;
  logic        reload_start;
  logic        reload_raise;
  logic        commit_done;
  logic        shadow_locked;
  logic        window_valid;
  logic        shift_valid;
  logic        access_error;
  logic        write_ok;
  logic        tip_write;
  logic        ring_write;
  logic        config_write;
  logic        shadow_write;
  logic        commit_write;
  logic        events_write;
  logic        status_start;
  logic        status_done;
  logic        status_abort;
  logic        status_deliver;
  logic        read_load;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] prdata_next;

  // clk side
  logic        handshake_rst_n;
  logic        commit_request_seen;
  logic        commit_ack_q;
  logic        commit_copy;
  logic        status_request_seen;
  logic        status_ack_q;
  logic        snapshot_take;
  logic [14:0] snapshot_q;
  logic        core_clk;
  logic        active_clk;
  logic        snapshot_clk;

  // APB RESET

  reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // The shadow set and EVENTS are cleared two pclk edges after the APB reset asserts, because the core can
  // still see a withdrawn commit request for two clk edges and must copy a stable set then.
  always_ff @(posedge pclk) begin
    clear_delay_q <= {clear_delay_q[0], apb_rst_n};
  end

  assign shadow_clear = !clear_delay_q[1];

  // CORE RESET AS SEEN FROM PCLK

  // The reset synchronizer's output falls at any time relative to pclk, so it passes a second synchronizer
  // before any logic reads it.
  reset_sync u_reset_sync_core (
    .clk       (pclk),
    .arst_n    (core_reset_raw_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_pclk_n)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_running (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (core_reset_pclk_n),
    .data_out (core_running)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_running_last_q <= 1'b1;
    end else begin
      core_running_last_q <= core_running;
    end
  end

  assign core_reset_event = core_running_last_q & !core_running;

  // ACKNOWLEDGE SYNCHRONIZERS

  sync_2ff u_sync_commit_ack (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (commit_ack_q),
    .data_out (commit_ack_seen)
  );

  sync_2ff u_sync_status_ack (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (status_ack_q),
    .data_out (status_ack_seen)
  );

  // APB UNIT GATE

  clock_gate u_gate_apb (
    .clk       (pclk),
    .enable    (psel | status_wait_q | commit_request_q | reload_wait_q | core_reset_event | shadow_clear),
    .test_mode (test_mode),
    .gated_clk (apb_clk)
  );

  // ACCESS DECODE

  // A transfer is decided in its setup phase, or in its access phase when the setup phase fell in reset.
  // No transfer starts until the delayed clear is over.
  assign start = psel & (!penable | !(pready_q | status_wait_q)) & !shadow_clear;
  assign index = paddr[11:2];

  assign pending       = commit_request_q | commit_ack_seen | reload_wait_q;
  assign reload_start  = core_reset_event & (clean_q | pending);
  assign shadow_locked = pending | reload_start;

  assign window_valid = (pwdata[10:0] >= 11'd4) & (pwdata[10:0] <= 11'd1024);
  assign shift_valid  = pwdata[20:16] <= 5'd16;

  always_comb begin
    case (index)
      TIP_TUNE_INDEX:  access_error = pwrite & shadow_locked;
      RING_TUNE_INDEX: access_error = pwrite & shadow_locked;
      CONFIG_INDEX:    access_error = pwrite & (shadow_locked | !window_valid | !shift_valid);
      COMMIT_INDEX:    access_error = pwrite & pwdata[0] & shadow_locked;
      STATUS_INDEX:    access_error = pwrite | !core_running;
      EVENTS_INDEX:    access_error = 1'b0;
      ID_INDEX:        access_error = pwrite;
      default:         access_error = 1'b1;
    endcase
  end

  assign write_ok     = start & pwrite & !access_error;
  assign tip_write    = write_ok & (index == TIP_TUNE_INDEX);
  assign ring_write   = write_ok & (index == RING_TUNE_INDEX);
  assign config_write = write_ok & (index == CONFIG_INDEX);
  assign shadow_write = tip_write | ring_write | config_write;
  assign commit_write = write_ok & (index == COMMIT_INDEX) & pwdata[0];
  assign events_write = write_ok & (index == EVENTS_INDEX);
  assign status_start = start & !pwrite & !access_error & (index == STATUS_INDEX);

  // READ DATA

  always_comb begin
    read_value = '0;
    case (index)
      TIP_TUNE_INDEX: begin
        read_value = tip_tune_q;
      end
      RING_TUNE_INDEX: begin
        read_value = ring_tune_q;
      end
      CONFIG_INDEX: begin
        read_value[10:0]  = window_q;
        read_value[20:16] = shift_q;
        read_value[24]    = enable_q;
      end
      COMMIT_INDEX: begin
        read_value[0] = pending;
        read_value[1] = clean_q;
      end
      EVENTS_INDEX: begin
        read_value[0] = core_reset_flag_q;
        read_value[1] = reload_needed_q;
      end
      ID_INDEX: begin
        read_value[7:0]  = 8'(LANES);
        read_value[15:8] = 8'(GROUPS);
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  assign status_word = {16'd0, snapshot_q[14:7], 1'b0, snapshot_q[6:0]};

  // The snapshot is selected only by the synchronized acknowledge, so it is sampled while it is held.
  always_comb begin
    if (status_deliver) begin
      prdata_next = status_word;
    end else if (status_wait_q | access_error) begin
      prdata_next = '0;
    end else begin
      prdata_next = read_value;
    end
  end

  // SHADOW SET

  clock_gate u_gate_tip (
    .clk       (apb_clk),
    .enable    (tip_write | shadow_clear),
    .test_mode (test_mode),
    .gated_clk (tip_clk)
  );

  clock_gate u_gate_ring (
    .clk       (apb_clk),
    .enable    (ring_write | shadow_clear),
    .test_mode (test_mode),
    .gated_clk (ring_clk)
  );

  clock_gate u_gate_config (
    .clk       (apb_clk),
    .enable    (config_write | shadow_clear),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge tip_clk) begin
    tip_tune_q <= shadow_clear ? '0 : pwdata;
  end

  always_ff @(posedge ring_clk) begin
    ring_tune_q <= shadow_clear ? '0 : pwdata;
  end

  always_ff @(posedge config_clk) begin
    window_q <= shadow_clear ? WINDOW_RESET : pwdata[10:0];
    shift_q  <= shadow_clear ? SHIFT_RESET : pwdata[20:16];
    enable_q <= shadow_clear ? 1'b0 : pwdata[24];
  end

  // COMMIT REQUEST

  assign commit_done  = commit_request_q & commit_ack_seen;
  assign reload_raise = reload_wait_q & !commit_request_q & !commit_ack_seen;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_request_q <= 1'b0;
      reload_wait_q    <= 1'b0;
      clean_q          <= 1'b0;
    end else begin
      if (commit_done) begin
        commit_request_q <= 1'b0;
      end else if (commit_write | reload_raise) begin
        commit_request_q <= 1'b1;
      end

      // A core reset during a handshake may have wiped a copy whose acknowledge is still on its way,
      // so the set is committed once more after that handshake closes.
      if (reload_start) begin
        reload_wait_q <= 1'b1;
      end else if (reload_raise) begin
        reload_wait_q <= 1'b0;
      end

      if (shadow_write) begin
        clean_q <= 1'b0;
      end else if (commit_done) begin
        clean_q <= 1'b1;
      end
    end
  end

  // EVENTS

  always_ff @(posedge apb_clk) begin
    if (core_reset_event) begin
      core_reset_flag_q <= 1'b1;
    end else if (shadow_clear | (events_write & pwdata[0])) begin
      core_reset_flag_q <= 1'b0;
    end

    if (core_reset_event & !clean_q) begin
      reload_needed_q <= 1'b1;
    end else if (shadow_clear | (events_write & pwdata[1]) | commit_done) begin
      reload_needed_q <= 1'b0;
    end
  end

  // STATUS READ

  // A STATUS read raises its request once the previous acknowledge has fallen, and ends with an error as soon
  // as the core is seen in reset.
  assign status_done    = status_wait_q & status_request_q & status_ack_seen;
  assign status_abort   = status_wait_q & !core_running;
  assign status_deliver = status_done & !status_abort;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_wait_q    <= 1'b0;
      status_request_q <= 1'b0;
    end else begin
      if (status_start) begin
        status_wait_q <= 1'b1;
      end else if (status_done | status_abort) begin
        status_wait_q <= 1'b0;
      end

      if (status_done | status_abort) begin
        status_request_q <= 1'b0;
      end else if ((status_start | status_wait_q) & !status_ack_seen) begin
        status_request_q <= 1'b1;
      end
    end
  end

  // APB RESPONSE

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= (start & !status_start) | status_done | status_abort;
      pslverr_q <= (start & access_error) | status_abort;
    end
  end

  assign read_load = (start & !pwrite) | status_done | status_abort;

  clock_gate u_gate_read (
    .clk       (apb_clk),
    .enable    (read_load),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= prdata_next;
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;

  // CORE SIDE

  // The core half of the commit handshake is reset with the APB side, not with the core. A core reset that
  // cleared the acknowledge after a pclk edge had caught it let the core copy a request that the APB side had
  // already retired, and that copy's acknowledge then completed the automatic reload before its own copy.
  reset_sync u_reset_sync_handshake (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (handshake_rst_n)
  );

  sync_2ff u_sync_commit_request (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .data_in  (commit_request_q),
    .data_out (commit_request_seen)
  );

  sync_2ff u_sync_status_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_request_q),
    .data_out (status_request_seen)
  );

  clock_gate u_gate_core (
    .clk       (clk),
    .enable    (commit_request_seen | status_request_seen),
    .test_mode (test_mode),
    .gated_clk (core_clk)
  );

  // COMMIT ACKNOWLEDGE

  assign commit_request = commit_request_seen & !commit_ack_q;
  assign commit_copy    = commit_grant & commit_request;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      commit_ack_q <= 1'b0;
    end else if (commit_copy) begin
      commit_ack_q <= 1'b1;
    end else if (!commit_request_seen) begin
      commit_ack_q <= 1'b0;
    end
  end

  // ACTIVE SET

  clock_gate u_gate_active (
    .clk       (core_clk),
    .enable    (commit_copy),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  // The shadow set is held while the request is up, so it is copied here without a synchronizer.
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded    <= 1'b0;
      cfg_enable    <= 1'b0;
      cfg_window    <= '0;
      cfg_shift     <= '0;
      cfg_tip_tune  <= '0;
      cfg_ring_tune <= '0;
    end else begin
      cfg_loaded    <= 1'b1;
      cfg_enable    <= enable_q;
      cfg_window    <= window_q;
      cfg_shift     <= shift_q;
      cfg_tip_tune  <= tip_tune_q;
      cfg_ring_tune <= ring_tune_q;
    end
  end

  // STATUS SNAPSHOT

  assign snapshot_take = status_request_seen & !status_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_request_seen;
    end
  end

  clock_gate u_gate_snapshot (
    .clk       (core_clk),
    .enable    (snapshot_take),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  // No reset here, so that a core reset cannot change a word while the APB side samples it.
  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {saturated_seen, stray_seen, frame_error_seen, slot_error_seen,
                   queue_full, solving, burst_open, cfg_loaded, burst_count};
  end

endmodule

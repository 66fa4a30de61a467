module perak_txc
  import txc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reg_phase,

  input  logic [WORD_BITS*LANES-1:0]      gb_data,
  input  logic [LANES-1:0]                gb_valid,

  output logic [WORD_BITS*FLOW_LANES-1:0] dec_lane_data0,
  output logic [WORD_BITS*FLOW_LANES-1:0] dec_lane_data1,
  output logic                            dec_lane_valid0,
  output logic                            dec_lane_valid1,
  output logic                            dec_lane_sync0,
  output logic                            dec_lane_sync1,
  output logic [4:0]                      dec_lane_offset0,
  output logic [4:0]                      dec_lane_offset1,
  input  logic [MSG_BITS-1:0]             dec_msg_data0,
  input  logic [MSG_BITS-1:0]             dec_msg_data1,
  input  logic                            dec_msg_valid0,
  input  logic                            dec_msg_valid1,

  output logic [4*BLOCK_BITS-1:0]         map_data,
  output logic [3:0]                      map_valid,

  input  logic [11:0]                     s_axil_awaddr,
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  input  logic [31:0]                     s_axil_wdata,
  input  logic [3:0]                      s_axil_wstrb,
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  output logic [1:0]                      s_axil_bresp,
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  input  logic [11:0]                     s_axil_araddr,
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  output logic [31:0]                     s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,
  input  logic                            s_axil_aresetn,
  output logic                            irq,

  input  logic                            test_mode,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]                     scan_out
);

  localparam int TILE_CHAINS = 4;
  localparam int TILE_DATA = WORD_BITS * TILE_LANES;
  localparam int TILE_FLAGS = 2 * TILE_LANES;
  localparam int TILE_SELECTS = 5 * TILE_LANES;
  localparam int TILE_IDS = 6 * TILE_LANES;

  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  logic [WORD_BITS*LANES-1:0] bus_data;
  logic [2*LANES-1:0]         bus_flags;
  logic [2*TILES-1:0]         adv_flags;
  logic [WORD_BITS*LANES-1:0] rd_data;
  logic [LANES-1:0]           rd_marker;
  logic [LANES-1:0]           lane_locked;
  logic [6*LANES-1:0]         lane_id;
  logic [LANES-1:0]           marker_error;
  logic [LANES-1:0]           lock_lost;
  logic [LANES-1:0]           captured;
  logic [TILES-1:0]           overrun;

  logic [5*LANES-1:0]         lane_select;
  logic                       all_locked;
  logic                       lane_map_valid;
  logic                       lane_conflict;

  logic [PERIOD_BITS-1:0]     marker_period;
  logic [2:0]                 loss_count;
  logic [WINDOW_BITS-1:0]     skew_window;
  logic                       realign_command;

  logic                       adv_hold;
  logic                       cfg_arm;
  logic                       cfg_start;
  logic                       cfg_realign;
  logic                       read_valid;
  logic [4:0]                 marker_offset;
  logic                       armed;
  logic                       aligned;
  logic                       align_start;
  logic                       deskew_fail;
  logic                       marker_disagree;

  logic [1:0][MSG_BITS-1:0]   msg_data;
  logic [1:0]                 msg_valid;
  logic [1:0][MSG_BITS-1:0]   kept_data;
  logic [1:0]                 kept_valid;
  logic [1:0][MSG_BITS-1:0]   head_data;
  logic                       send;
  logic                       merge_overflow;

  logic                       write_enable;
  logic [9:0]                 write_address;
  logic [31:0]                write_data;
  logic [3:0]                 write_strobe;
  logic [9:0]                 read_address;
  logic [31:0]                read_data;

  // register clock and resets
  txc_clock_gate u_reg_clock_gate (
    .clk       (clk),
    .enable    (reg_phase),
    .test_mode (test_mode),
    .gated_clk (reg_clk)
  );

  txc_reset_pipe #(.DEPTH(2)) u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_n_q (core_rst_n)
  );

  txc_reset_pipe #(.DEPTH(2)) u_reg_reset (
    .clk     (reg_clk),
    .rst_n   (s_axil_aresetn),
    .rst_n_q (reg_rst_n)
  );

  // gearbox feed
  // The gearbox words are registered once in the spine on their way to the tiles, because the east tiles
  // sit about 450 um from the west edge and the feed does not fit behind the port budget in one cycle.
  logic [WORD_BITS*LANES-1:0] feed_data;
  logic [LANES-1:0]           feed_valid;

  always_ff @(posedge clk) begin
    feed_data <= gb_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= gb_valid;
    end
  end

  // lane tiles and the lane bus
  txc_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[0*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[0*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[0*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[0*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[0*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[0*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[0*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[0*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[0*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[0*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[0*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[0*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[0*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[0*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[0])
  );

  txc_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[1*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[1*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[1*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[1*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[1*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[1*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[1*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[1*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[1*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[1*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[1*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[1*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[1*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[1*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[1])
  );

  txc_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[2*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[2*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[2*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[2*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[2*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[2*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[2*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[2*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[2*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[2*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[2*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[2*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[2*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[2*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[2])
  );

  txc_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[3*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[3*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[3*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[3*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[3*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[3*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[3*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[3*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[3*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[3*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[3*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[3*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[3*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[3*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[3])
  );

  txc_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[4*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[4*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[4*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[4*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[4*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[4*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[4*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[4*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[4*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[4*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[4*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[4*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[4*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[4*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[4])
  );

  txc_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[5*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[5*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[5*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[5*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[5*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[5*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[5*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[5*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[5*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[5*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[5*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[5*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[5*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[5*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[5])
  );

  txc_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[6*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[6*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[6*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[6*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[6*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[6*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[6*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[6*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[6*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[6*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[6*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[6*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[6*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[6*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[6])
  );

  txc_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out       (scan_out[7*TILE_CHAINS+:TILE_CHAINS]),
    .gb_data        (feed_data[7*TILE_DATA+:TILE_DATA]),
    .gb_valid       (feed_valid[7*TILE_LANES+:TILE_LANES]),
    .bus_out_data   (bus_data[7*TILE_DATA+:TILE_DATA]),
    .bus_out_flags  (bus_flags[7*TILE_FLAGS+:TILE_FLAGS]),
    .bus_in_data    (bus_data),
    .bus_in_flags   (bus_flags),
    .rd_data        (rd_data[7*TILE_DATA+:TILE_DATA]),
    .rd_marker      (rd_marker[7*TILE_LANES+:TILE_LANES]),
    .adv_ready_out  (adv_flags[7*2+:2]),
    .adv_ready_in   (adv_flags),
    .adv_hold       (adv_hold),
    .cfg_lane_sel   (lane_select[7*TILE_SELECTS+:TILE_SELECTS]),
    .cfg_period     (marker_period),
    .cfg_loss_count (loss_count),
    .cfg_arm        (cfg_arm),
    .cfg_start      (cfg_start),
    .cfg_realign    (cfg_realign),
    .sts_lock       (lane_locked[7*TILE_LANES+:TILE_LANES]),
    .sts_lane_id    (lane_id[7*TILE_IDS+:TILE_IDS]),
    .sts_marker_err (marker_error[7*TILE_LANES+:TILE_LANES]),
    .sts_lock_lost  (lock_lost[7*TILE_LANES+:TILE_LANES]),
    .sts_captured   (captured[7*TILE_LANES+:TILE_LANES]),
    .sts_overrun    (overrun[7])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[39:TILE_CHAINS*TILES] = '0;

  // lock status of every lane
  // The tiles' lock and lane numbers are registered once in the spine, because the map's AND of all 32 locks
  // and the register read multiplexer missed the clock by up to 29 ps in flat timing when they were fed
  // straight from the far tiles.
  logic [LANES-1:0]   lane_locked_q;
  logic [6*LANES-1:0] lane_id_q;

  // Each tile's copy is clocked only when one of its bits differs, and in every reset cycle.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_status
    logic                  status_clk;
    logic                  status_change;
    logic [TILE_LANES-1:0] locked_copy;
    logic [TILE_IDS-1:0]   id_copy;

    assign status_change = lane_locked[tile*TILE_LANES+:TILE_LANES] != locked_copy ||
                           lane_id[tile*TILE_IDS+:TILE_IDS] != id_copy;

    txc_clock_gate u_gate (
      .clk       (clk),
      .enable    (status_change || !core_rst_n),
      .test_mode (test_mode),
      .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!core_rst_n) begin
        locked_copy <= '0;
        id_copy <= '0;
      end else begin
        locked_copy <= lane_locked[tile*TILE_LANES+:TILE_LANES];
        id_copy <= lane_id[tile*TILE_IDS+:TILE_IDS];
      end
    end

    assign lane_locked_q[tile*TILE_LANES+:TILE_LANES] = locked_copy;
    assign lane_id_q[tile*TILE_IDS+:TILE_IDS] = id_copy;
  end

  txc_lane_map u_lane_map (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .lane_locked   (lane_locked_q),
    .lane_id       (lane_id_q),
    .freeze        (armed || aligned),
    .lane_select   (lane_select),
    .all_locked    (all_locked),
    .map_valid     (lane_map_valid),
    .lane_conflict (lane_conflict)
  );

  txc_read_ctrl u_read_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .adv_ready_in    (adv_flags),
    .bus_flags       (bus_flags),
    .rd_marker       (rd_marker),
    .sts_captured    (captured),
    .all_locked      (all_locked),
    .map_valid       (lane_map_valid),
    .marker_period   (marker_period),
    .skew_window     (skew_window),
    .realign         (realign_command),
    .adv_hold        (adv_hold),
    .cfg_arm         (cfg_arm),
    .cfg_start       (cfg_start),
    .cfg_realign     (cfg_realign),
    .read_valid      (read_valid),
    .marker_offset   (marker_offset),
    .armed           (armed),
    .aligned         (aligned),
    .align_start     (align_start),
    .deskew_fail     (deskew_fail),
    .marker_disagree (marker_disagree)
  );

  // decoder side
  txc_decoder_if u_decoder_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rd_data          (rd_data),
    .rd_marker        (rd_marker),
    .read_valid       (read_valid),
    .marker_offset    (marker_offset),
    .dec_lane_data0   (dec_lane_data0),
    .dec_lane_data1   (dec_lane_data1),
    .dec_lane_valid0  (dec_lane_valid0),
    .dec_lane_valid1  (dec_lane_valid1),
    .dec_lane_sync0   (dec_lane_sync0),
    .dec_lane_sync1   (dec_lane_sync1),
    .dec_lane_offset0 (dec_lane_offset0),
    .dec_lane_offset1 (dec_lane_offset1),
    .dec_msg_data0    (dec_msg_data0),
    .dec_msg_data1    (dec_msg_data1),
    .dec_msg_valid0   (dec_msg_valid0),
    .dec_msg_valid1   (dec_msg_valid1),
    .msg_data         (msg_data),
    .msg_valid        (msg_valid)
  );

  for (genvar flow = 0; flow < 2; flow++) begin : g_remove
    txc_marker_remove u_marker_remove (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .run       (aligned),
      .in_data   (msg_data[flow]),
      .in_valid  (msg_valid[flow]),
      .out_data  (kept_data[flow]),
      .out_valid (kept_valid[flow])
    );
  end

  // mapper side
  txc_flow_merge u_flow_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .run       (aligned),
    .in_data   (kept_data),
    .in_valid  (kept_valid),
    .head_data (head_data),
    .send      (send),
    .overflow  (merge_overflow)
  );

  txc_output_pack u_output_pack (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .head_data (head_data),
    .send      (send),
    .map_data  (map_data),
    .map_valid (map_valid)
  );

  // registers
  txc_axil_slave u_axil_slave (
    .clk            (reg_clk),
    .rst_n          (reg_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  txc_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reg_phase       (reg_phase),
    .test_mode       (test_mode),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_address    (read_address),
    .read_data       (read_data),
    .marker_period   (marker_period),
    .loss_count      (loss_count),
    .skew_window     (skew_window),
    .realign         (realign_command),
    .irq             (irq),
    .all_locked      (all_locked),
    .map_valid       (lane_map_valid),
    .armed           (armed),
    .aligned         (aligned),
    .lane_locked     (lane_locked_q),
    .lane_id         (lane_id_q),
    .lock_lost       (lock_lost),
    .marker_error    (marker_error),
    .marker_disagree (marker_disagree),
    .lane_conflict   (lane_conflict),
    .align_start     (align_start),
    .deskew_fail     (deskew_fail),
    .overrun         (overrun),
    .merge_overflow  (merge_overflow)
  );

endmodule

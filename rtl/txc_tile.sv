module txc_tile
  import txc_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 25
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out,

  input  logic [TILE_LANES*WORD_BITS-1:0]   gb_data,
  input  logic [TILE_LANES-1:0]             gb_valid,

  output logic [TILE_LANES*WORD_BITS-1:0]   bus_out_data,
  output logic [2*TILE_LANES-1:0]           bus_out_flags,
  input  logic [LANES*WORD_BITS-1:0]        bus_in_data,
  input  logic [2*LANES-1:0]                bus_in_flags,

  output logic [TILE_LANES*WORD_BITS-1:0]   rd_data,
  output logic [TILE_LANES-1:0]             rd_marker,

  output logic [1:0]                        adv_ready_out,
  input  logic [2*TILES-1:0]                adv_ready_in,
  input  logic                              adv_hold,

  input  logic [TILE_LANES*5-1:0]           cfg_lane_sel,
  input  logic [PERIOD_BITS-1:0]            cfg_period,
  input  logic [2:0]                        cfg_loss_count,
  input  logic                              cfg_arm,
  input  logic                              cfg_start,
  input  logic                              cfg_realign,

  output logic [TILE_LANES-1:0]             sts_lock,
  output logic [6*TILE_LANES-1:0]           sts_lane_id,
  output logic [TILE_LANES-1:0]             sts_marker_err,
  output logic [TILE_LANES-1:0]             sts_lock_lost,
  output logic [TILE_LANES-1:0]             sts_captured,
  output logic                              sts_overrun
);

  // The layout stitches the scan chains, so scan_en and scan_in have no load here.
  assign scan_out = '0;

  // reset
  logic reset_pin_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
  end

  txc_reset_pipe #(.DEPTH(2)) u_reset_pipe (
    .clk     (clk),
    .rst_n   (reset_pin_q),
    .rst_n_q (core_rst_n)
  );

  // configuration pin registers
  logic [TILE_LANES*5-1:0] lane_sel_q;
  logic [PERIOD_BITS-1:0]  period_q;
  logic [2:0]              loss_count_q;
  logic                    arm_q;
  logic                    start_q;
  logic                    realign_q;

  always_ff @(posedge clk) begin
    lane_sel_q <= cfg_lane_sel;
    period_q <= cfg_period;
    loss_count_q <= cfg_loss_count;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arm_q <= 1'b0;
      start_q <= 1'b0;
      realign_q <= 1'b0;
    end else begin
      arm_q <= cfg_arm;
      start_q <= cfg_start;
      realign_q <= cfg_realign;
    end
  end

  // period less one word and its last change, shared by the four locks
  logic [PERIOD_BITS-1:0] period_less_word;
  logic [PERIOD_BITS-1:0] period_less_word_next;
  logic                   period_load;
  logic [PERIOD_BITS:0]   period_change;
  logic [PERIOD_BITS:0]   period_change_less_word;

  assign period_less_word_next = period_q - PERIOD_BITS'(WORD_BITS);

  always_ff @(posedge clk) begin
    period_less_word <= period_less_word_next;
    period_change <= {1'b0, period_less_word_next} - {1'b0, period_less_word};
    period_change_less_word <= {1'b0, period_less_word_next} - {1'b0, period_less_word} - (PERIOD_BITS + 1)'(WORD_BITS);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      period_load <= 1'b0;
    end else begin
      period_load <= period_less_word_next != period_less_word;
    end
  end

  // marker locks of the physical lanes
  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : g_lock
    txc_lane_lock #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) u_lane_lock (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .gb_data          (gb_data[WORD_BITS*lane+:WORD_BITS]),
      .gb_valid         (gb_valid[lane]),
      .period_less_word (period_less_word),
      .period_load      (period_load),
      .period_change    (period_change),
      .period_change_less_word (period_change_less_word),
      .loss_count       (loss_count_q),
      .arm              (arm_q),
      .out_data         (bus_out_data[WORD_BITS*lane+:WORD_BITS]),
      .out_valid        (bus_out_flags[2*lane]),
      .out_marker       (bus_out_flags[2*lane+1]),
      .locked           (sts_lock[lane]),
      .lane_id          (sts_lane_id[6*lane+:5]),
      .marker_error     (sts_marker_err[lane]),
      .lock_lost        (sts_lock_lost[lane])
    );

    assign sts_lane_id[6*lane+5] = sts_lock[lane];
  end

  // logical lane selects
  logic [TILE_LANES*WORD_BITS-1:0] sel_data;
  logic [TILE_LANES-1:0]           sel_valid;
  logic [TILE_LANES-1:0]           sel_marker;

  txc_lane_select u_lane_select (
    .clk        (clk),
    .bus_data   (bus_in_data),
    .bus_flags  (bus_in_flags),
    .lane_sel   (lane_sel_q),
    .sel_data   (sel_data),
    .sel_valid  (sel_valid),
    .sel_marker (sel_marker)
  );

  // common advance
  logic [TILE_LANES-1:0] adv_lane;
  logic                  adv_data;

  txc_advance u_advance (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .adv_ready_in (adv_ready_in),
    .adv_hold     (adv_hold),
    .adv_lane     (adv_lane),
    .adv_data     (adv_data)
  );

  // deskew buffers of the logical lanes
  logic [TILE_LANES-1:0] ready_if_adv;
  logic [TILE_LANES-1:0] ready_if_hold;
  logic [TILE_LANES-1:0] overrun;

  for (genvar lane = 0; lane < TILE_LANES; lane++) begin : g_buffer
    txc_deskew_buffer u_deskew_buffer (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .sel_data      (sel_data[WORD_BITS*lane+:WORD_BITS]),
      .sel_valid     (sel_valid[lane]),
      .sel_marker    (sel_marker[lane]),
      .arm           (arm_q),
      .start         (start_q),
      .realign       (realign_q),
      .adv           (adv_lane[lane]),
      .adv_data      (adv_data),
      .ready_if_adv  (ready_if_adv[lane]),
      .ready_if_hold (ready_if_hold[lane]),
      .captured      (sts_captured[lane]),
      .overrun       (overrun[lane]),
      .rd_data       (rd_data[WORD_BITS*lane+:WORD_BITS]),
      .rd_marker     (rd_marker[lane])
    );
  end

  // flag and overrun outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      adv_ready_out <= '0;
      sts_overrun <= 1'b0;
    end else begin
      adv_ready_out <= {&ready_if_adv, &ready_if_hold};
      sts_overrun <= |overrun;
    end
  end

endmodule

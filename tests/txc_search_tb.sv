module txc_search_tb #(
  parameter int SEARCH_OFFSETS = 25
);
  import txc_model_pkg::*;
  import txc_bench_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic [3:0] scan_out;
  logic [4*WORD_BITS-1:0] gb_data = '0;
  logic [3:0] gb_valid = '0;
  logic [4*WORD_BITS-1:0] bus_out_data;
  logic [7:0] bus_out_flags;
  logic [4*WORD_BITS-1:0] rd_data;
  logic [3:0] rd_marker;
  logic [1:0] adv_ready_out;
  logic [21:0] cfg_period = STANDARD_PERIOD;
  logic [3:0] sts_lock;
  logic [23:0] sts_lane_id;
  logic [3:0] sts_marker_err;
  logic [3:0] sts_lock_lost;
  logic [3:0] sts_captured;
  logic sts_overrun;

  txc_tile #(.SEARCH_OFFSETS(SEARCH_OFFSETS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .gb_data(gb_data),
    .gb_valid(gb_valid),
    .bus_out_data(bus_out_data),
    .bus_out_flags(bus_out_flags),
    .bus_in_data({{(LANES - 4) * WORD_BITS{1'b0}}, bus_out_data}),
    .bus_in_flags({{2 * LANES - 8{1'b0}}, bus_out_flags}),
    .rd_data(rd_data),
    .rd_marker(rd_marker),
    .adv_ready_out(adv_ready_out),
    .adv_ready_in(16'b0),
    .adv_hold(1'b1),
    .cfg_lane_sel(20'b0),
    .cfg_period(cfg_period),
    .cfg_loss_count(3'd4),
    .cfg_arm(1'b0),
    .cfg_start(1'b0),
    .cfg_realign(1'b0),
    .sts_lock(sts_lock),
    .sts_lane_id(sts_lane_id),
    .sts_marker_err(sts_marker_err),
    .sts_lock_lost(sts_lock_lost),
    .sts_captured(sts_captured),
    .sts_overrun(sts_overrun)
  );

  always #0.5 clk = !clk;

  longint cycle = 0;
  gearbox source;
  draw random;
  int period_bits;
  int from_period = 0;
  int rounds = 7;
  int cases = 0;
  int slowest = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    bit [WORD_BITS*LANES-1:0] data;
    bit [LANES-1:0] valid;
    now = cycle;
    if (source != null) begin
      source.step(0, data, valid);
      gb_data = data[4 * WORD_BITS - 1:0];
      gb_valid = valid[3:0];
    end
  end

  // four phases a round
  task automatic run_round(int phases [4], int round);
    longint start [4];
    longint deadline [4];
    longint first;
    int marker;
    int words;
    int periods;

    @(negedge clk);
    rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      source.up[i] = 0;
      source.lane_of[i] = (5 * round + 9 * i + 2) % LANES;
    end
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    periods = lock_periods(SEARCH_OFFSETS);
    for (int i = 0; i < 4; i++) begin
      marker = 2 + random.below(3);
      words = 1 + random.below(period_bits / WORD_BITS - 2);
      start[i] = longint'(marker) * period_bits - phases[i] - WORD_BITS * words;
      source.origin = 0;
      source.words[i] = 0;
      source.delay[i] = -start[i];
      first = (start[i] + period_bits - 1) / period_bits;
      deadline[i] = cycle + ((first + periods) * period_bits - 1 - start[i]) / WORD_BITS + 8;
      source.up[i] = 1;
    end

    wait_locks(phases, deadline, periods);
  endtask

  task automatic wait_locks(int phases [4], longint deadline [4], int periods);
    bit [3:0] done;
    done = '0;
    while (done != 4'hF) begin
      @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        if (done[i])
          continue;
        if (sts_lock[i]) begin
          done[i] = 1;
          if (sts_lane_id[6 * i +: 6] != {1'b1, 5'(source.lane_of[i])})
            report_error($sformatf("phase %0d: id 0x%02h, expected lane %0d", phases[i], sts_lane_id[6 * i +: 6], source.lane_of[i]));
          if (deadline[i] - cycle < slowest)
            slowest = int'(deadline[i] - cycle);
          cases++;
        end else if (cycle > deadline[i]) begin
          done[i] = 1;
          report_error($sformatf("period %0d, phase %0d: no lock by the bound of %0d periods", period_bits, phases[i], periods));
        end
      end
    end
  endtask

  // Every lane takes its first marker, at an offset of the first search group, while cfg_period holds
  // from_period, and the period changes while the lanes hold those candidates. The bound then counts from
  // the lane's first valid word after the change, taken here as the word at the pin four cycles on.
  task automatic run_change(int phases [4], int round);
    longint start [4];
    longint deadline [4];
    longint restart;
    longint first;
    int words;
    int periods;
    bit waiting;

    @(negedge clk);
    rst_n = 0;
    cfg_period = 22'(from_period);
    for (int i = 0; i < 4; i++) begin
      source.up[i] = 0;
      source.lane_of[i] = (5 * round + 9 * i + 2) % LANES;
    end
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    for (int i = 0; i < 4; i++) begin
      words = 4 + random.below(20);
      start[i] = longint'(period_bits) - phases[i] - WORD_BITS * words;
      source.origin = 0;
      source.words[i] = 0;
      source.delay[i] = -start[i];
      source.up[i] = 1;
    end
    waiting = 1;
    while (waiting) begin
      @(negedge clk);
      waiting = 0;
      for (int i = 0; i < 4; i++)
        waiting |= source.position(i) < period_bits + MARKER_BITS + 8 * WORD_BITS;
    end
    if (sts_lock != 0)
      report_error($sformatf("lanes 0x%01h locked on one marker", sts_lock));

    cfg_period = 22'(period_bits);
    periods = lock_periods(SEARCH_OFFSETS);
    for (int i = 0; i < 4; i++) begin
      restart = source.position(i) + 4 * WORD_BITS;
      first = (restart + period_bits - 1) / period_bits;
      deadline[i] = cycle + 4 + ((first + periods) * period_bits - 1 - restart) / WORD_BITS + 8;
    end
    wait_locks(phases, deadline, periods);
  endtask

  initial begin
    int phases [4];
    if (!$value$plusargs("period=%d", period_bits))
      period_bits = 12580;
    random = new(64'(period_bits));
    source = new(period_bits, 64'(period_bits));
    for (int p = 0; p < LANES; p++)
      source.up[p] = 0;
    cfg_period = 22'(period_bits);
    slowest = 1 << 30;

    void'($value$plusargs("from_period=%d", from_period));
    if (from_period != 0)
      rounds = 5;

    for (int round = 0; round < rounds; round++) begin
      if (from_period != 0) begin
        for (int i = 0; i < 4; i++)
          phases[i] = (4 * round + i) % SEARCH_OFFSETS;
        run_change(phases, round);
        continue;
      end
      for (int i = 0; i < 4; i++)
        phases[i] = (4 * round + i) % WORD_BITS;
      run_round(phases, round);
    end

    if (from_period != 0)
      $display("period changed from %0d bits with candidates held", from_period);
    $display("SEARCH_OFFSETS %0d, period %0d bits (drift %0d): %0d lanes locked, closest to the bound by %0d cycles",
             SEARCH_OFFSETS, period_bits, period_drift(period_bits), cases, slowest);
    if (error_count != 0 || cases != 4 * rounds)
      $display("SEARCH FAIL");
    else
      $display("SEARCH PASS");
    $finish;
  end

endmodule

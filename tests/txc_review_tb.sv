module txc_review_tb;
  import txc_model_pkg::*;
  import txc_bench_pkg::*;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CMD = 12'h008;
  localparam bit [11:0] MARKER_PERIOD = 12'h00C;
  localparam bit [11:0] LOCK_CFG = 12'h010;
  localparam bit [11:0] SKEW_WINDOW = 12'h014;
  localparam bit [11:0] STATUS = 12'h020;
  localparam bit [11:0] EVENTS = 12'h024;
  localparam bit [11:0] LANE_LOCKED = 12'h030;
  localparam bit [11:0] DISAGREE_COUNT = 12'h044;
  localparam bit [11:0] ALIGN_COUNT = 12'h048;
  localparam bit [11:0] DESKEW_FAIL_COUNT = 12'h04C;

  localparam int ARMED = 2;
  localparam int ALIGNED = 3;
  localparam int MARKER_DISAGREE = 2;
  localparam int DESKEW_FAIL = 4;

  // register port budget in ns
  localparam realtime REGISTER_PERIOD = 1.882353;
  localparam realtime OUTSIDE_DELAY = 0.850;
  localparam realtime SETUP_UNCERTAINTY = 0.028;

  // A gearbox word at the pin in cycle t is on the lane bus in t + 7 and in the read control's flag register
  // in t + 8, one cycle for the feed register in the spine and six for the lock.
  localparam int FLAG_CYCLES = 8;

  // the latest lane of the early group, and the late group's distance behind it
  localparam int EARLY_LANE = 0;
  localparam int LATE_GROUP_WORDS = 150;
  localparam int REALIGN_AFTER_MARKER = 10;

  logic clk = 0;
  logic rst_n = 0;
  logic reg_phase;
  logic [WORD_BITS*LANES-1:0] gb_data = '0;
  logic [LANES-1:0] gb_valid = '0;
  logic [WORD_BITS*FLOW_LANES-1:0] dec_lane_data0;
  logic [WORD_BITS*FLOW_LANES-1:0] dec_lane_data1;
  logic dec_lane_valid0;
  logic dec_lane_valid1;
  logic dec_lane_sync0;
  logic dec_lane_sync1;
  logic [4:0] dec_lane_offset0;
  logic [4:0] dec_lane_offset1;
  logic [MSG_WORD_BITS-1:0] dec_msg_data0 = '0;
  logic [MSG_WORD_BITS-1:0] dec_msg_data1 = '0;
  logic dec_msg_valid0 = 0;
  logic dec_msg_valid1 = 0;
  logic [4*BLOCK_BITS-1:0] map_data;
  logic [3:0] map_valid;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;
  logic s_axil_aresetn = 0;
  logic irq;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  perak_txc dut (.*);

  // main clock
  real period_ns;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // chip clock unit
  // The divided clock toggles on every rising edge of clk, so it is 0 in the cycle that ends on its rising
  // edge. With +late_phase, reg_phase is 1 in the cycle after that edge instead.
  logic divided_clk = 0;
  bit late_phase = 0;

  always @(posedge clk)
    divided_clk <= !divided_clk;

  assign reg_phase = late_phase ? divided_clk : !divided_clk;

  // register clock against the divided clock
  realtime reg_edge = 0;
  realtime divided_edge = 0;
  realtime drive_time = 0;
  bit edges_judged = 0;
  int edge_faults = 0;
  int setup_faults = 0;

  always @(posedge dut.reg_clk) begin
    reg_edge = $realtime;
    if (edges_judged && $realtime - drive_time < REGISTER_PERIOD - OUTSIDE_DELAY - SETUP_UNCERTAINTY) begin
      setup_faults++;
      if (setup_faults == 1)
        report_error($sformatf("register inputs changed %.3f ns before a reg_clk edge", $realtime - drive_time));
    end
  end

  always @(posedge divided_clk)
    divided_edge = $realtime;

  always @(negedge clk)
    if (edges_judged)
      assert (reg_edge == divided_edge)
      else begin
        edge_faults++;
        if (edge_faults == 1)
          report_error($sformatf("reg_clk edge at %.3f ns, divided clock edge at %.3f ns", reg_edge, divided_edge));
      end

  // register master on the divided clock
  // Its flops take the slave's outputs as they stand half a clk cycle before the divided clock rises, and
  // its own outputs change 850 ps after that edge, the outside share of the port budget.
  typedef struct packed {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } access_t;

  access_t requests [$];
  access_t active;
  bit busy = 0;
  bit address_done;
  bit data_done;
  int issued = 0;
  int finished = 0;
  bit [31:0] results [int];
  longint issue_cycles [int];
  longint response_cycles [int];
  int rise_parity = -1;
  bit aresetn_next = 0;

  logic awready_seen = 0;
  logic wready_seen = 0;
  logic bvalid_seen = 0;
  logic [1:0] bresp_seen = 0;
  logic arready_seen = 0;
  logic rvalid_seen = 0;
  logic [31:0] rdata_seen = 0;
  logic [1:0] rresp_seen = 0;

  always @(negedge clk)
    if (!divided_clk) begin
      awready_seen = s_axil_awready;
      wready_seen = s_axil_wready;
      bvalid_seen = s_axil_bvalid;
      bresp_seen = s_axil_bresp;
      arready_seen = s_axil_arready;
      rvalid_seen = s_axil_rvalid;
      rdata_seen = s_axil_rdata;
      rresp_seen = s_axil_rresp;
    end

  always @(posedge divided_clk) begin
    bit [31:0] value;
    bit responded;
    rise_parity = int'(cycle % 2);
    responded = 0;
    value = 0;
    if (busy) begin
      if (s_axil_awvalid && awready_seen)
        address_done = 1;
      if (s_axil_wvalid && wready_seen)
        data_done = 1;
      if (s_axil_arvalid && arready_seen)
        address_done = 1;
      if (s_axil_bready && bvalid_seen) begin
        responded = 1;
        if (bresp_seen != 2'b00)
          report_error($sformatf("write to 0x%03h answered %0d", active.address, bresp_seen));
      end
      if (s_axil_rready && rvalid_seen) begin
        responded = 1;
        value = rdata_seen;
        if (rresp_seen != 2'b00)
          report_error($sformatf("read of 0x%03h answered %0d", active.address, rresp_seen));
      end
      if (responded && active.write && !(address_done && data_done))
        report_error($sformatf("write to 0x%03h answered before its address and data were taken", active.address));
      if (responded) begin
        busy = 0;
        finished++;
        results[finished] = value;
        response_cycles[finished] = cycle;
      end
    end else if (bvalid_seen || rvalid_seen) begin
      report_error("a register response with no access waiting for it");
    end
    if (!busy && requests.size() != 0 && s_axil_aresetn) begin
      active = requests.pop_front();
      busy = 1;
      address_done = 0;
      data_done = 0;
      issue_cycles[finished + 1] = cycle;
    end

    #(OUTSIDE_DELAY);
    s_axil_awaddr = active.address;
    s_axil_awvalid = busy && active.write && !address_done;
    s_axil_wdata = active.data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = busy && active.write && !data_done;
    s_axil_bready = busy && active.write;
    s_axil_araddr = active.address;
    s_axil_arvalid = busy && !active.write && !address_done;
    s_axil_rready = busy && !active.write;
    s_axil_aresetn = aresetn_next;
    drive_time = $realtime;
  end

  task automatic access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] value, output longint response);
    int ticket;
    longint deadline;
    requests.push_back({write, address, data});
    issued++;
    ticket = issued;
    deadline = cycle + 200;
    while (finished < ticket && cycle < deadline)
      next_cycle();
    if (finished < ticket) begin
      report_error($sformatf("register access to 0x%03h got no response", address));
      finish_run();
    end
    value = results[ticket];
    response = response_cycles[ticket];
    next_cycle();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] value;
    longint response;
    access(1, address, data, value, response);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    longint response;
    access(0, address, 0, data, response);
  endtask

  task automatic expect_reg(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // cycles from the master's pick of a write to the edge at which it sees the response
  function automatic longint write_latency();
    return response_cycles[finished] - issue_cycles[finished];
  endfunction

  // run settings
  string test;
  int seed = 1;
  int period_bits = 12580;
  int period_words;
  int limit = 20000;
  bit started = 0;
  bit judging = 0;
  bit stopped = 0;
  bit source_running = 0;
  bit rst_n_next = 0;
  bit late_group [LANES];

  gearbox source;
  decoder_model decoders [2];
  mapper_checker mapper;
  draw random;

  // port observations
  longint marker_cycles [LANES][$];
  longint first_valid = -1;
  longint last_valid = -1;
  bit [WORD_BITS*FLOW_LANES-1:0] sync_word [2];
  bit [4:0] sync_offset [2];
  bit sync_pending [2] = '{0, 0};
  int sync_words = 0;

  // While the lanes predict their markers at two periods, each flow's sync follows its own lane 0 alone.
  bit flags_apart = 0;

  // every lane of the flow holds CM0 to CM2 at the sync offset, across the sync word and the next one
  function automatic void check_sync(int flow, bit [WORD_BITS*FLOW_LANES-1:0] data);
    bit [2*WORD_BITS-1:0] pair;
    marker_t expected;
    int wrong;
    wrong = 0;
    for (int lane = 0; lane < FLOW_LANES; lane++) begin
      pair = {data[WORD_BITS * lane +: WORD_BITS], sync_word[flow][WORD_BITS * lane +: WORD_BITS]};
      expected = marker(FLOW_LANES * flow + lane, 0);
      if (pair[sync_offset[flow] +: 24] != expected[23:0])
        wrong++;
    end
    if (wrong != 0)
      report_error($sformatf("flow %0d: %0d lanes lack their marker start at the sync offset %0d", flow, wrong, sync_offset[flow]));
    sync_words++;
  endfunction

  function automatic bit holds_marker(longint first_bit);
    return first_bit >= 0 && (first_bit % period_bits == 0 || first_bit % period_bits > period_bits - WORD_BITS);
  endfunction

  // Outputs are judged and inputs driven at the falling edge, clear of both clocks' rising edges.
  always @(negedge clk) begin
    bit [WORD_BITS*LANES-1:0] lane_data;
    bit [LANES-1:0] lane_valid;
    bit message_valid;
    msg_word_t message;
    longint first_bit [LANES];

    now = cycle;
    if (judging) begin
      decoders[0].take(dec_lane_valid0, dec_lane_data0, dec_lane_sync0, dec_lane_offset0);
      decoders[1].take(dec_lane_valid1, dec_lane_data1, dec_lane_sync1, dec_lane_offset1);
      if (dec_lane_valid0 != dec_lane_valid1 || (!flags_apart && (dec_lane_sync0 != dec_lane_sync1 || dec_lane_offset0 != dec_lane_offset1)))
        report_error("the two flows' decoder sidebands disagree");
      if (dec_lane_valid0) begin
        if (sync_pending[0])
          check_sync(0, dec_lane_data0);
        if (sync_pending[1])
          check_sync(1, dec_lane_data1);
        sync_pending = flags_apart ? '{0, 0} : '{dec_lane_sync0, dec_lane_sync1};
        sync_word = '{dec_lane_data0, dec_lane_data1};
        sync_offset = '{dec_lane_offset0, dec_lane_offset1};
        if (first_valid < 0)
          first_valid = cycle;
        last_valid = cycle;
      end
      mapper.take(map_valid, map_data);
    end

    if (started) begin
      for (int p = 0; p < LANES; p++)
        first_bit[p] = source.position(p);
      source.step(stopped, lane_data, lane_valid);
      for (int p = 0; p < LANES; p++)
        if (lane_valid[p] && holds_marker(first_bit[p]))
          marker_cycles[p].push_back(cycle);
      gb_data = lane_data;
      gb_valid = lane_valid;
      decoders[0].give(message_valid, message);
      dec_msg_valid0 = message_valid;
      dec_msg_data0 = message;
      decoders[1].give(message_valid, message);
      dec_msg_valid1 = message_valid;
      dec_msg_data1 = message;
    end
    rst_n = rst_n_next;

    if (error_count >= 50) begin
      $display("stopped after %0d errors in test %s", error_count, test);
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > limit) begin
      $display("ERROR cycle %0d: watchdog after %0d cycles in test %s", cycle, limit, test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic finish_run();
    $display("reg_clk edges off the divided clock: %0d, register inputs inside the setup share: %0d", edge_faults, setup_faults);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $display("%0d errors in test %s", error_count, test);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // a quarter cycle into the next cycle, clear of the updates at both clock edges
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until(longint wanted);
    while (cycle < wanted)
      next_cycle();
  endtask

  // the cycle that drives lane p's next marker start onto gb_data, while the lane runs without gaps
  function automatic longint next_marker_cycle(int p);
    longint position;
    longint marker_bit;
    position = source.position(p);
    marker_bit = (position + period_bits - 1) / period_bits * period_bits;
    return cycle + (marker_bit - position) / WORD_BITS;
  endfunction

  function automatic longint late_group_marker();
    longint earliest;
    earliest = -1;
    for (int p = 0; p < LANES; p++)
      if (late_group[p] && (earliest < 0 || next_marker_cycle(p) < earliest))
        earliest = next_marker_cycle(p);
    return earliest;
  endfunction

  task automatic lanes_up(int lanes [$]);
    if (!source_running) begin
      source.origin = period_bits - 1000 - WORD_BITS * source.words[0];
      source_running = 1;
    end
    foreach (lanes[i])
      source.up[lanes[i]] = 1;
  endtask

  task automatic set_registers();
    reg_write(MARKER_PERIOD, period_bits);
    expect_reg(MARKER_PERIOD, period_bits, "MARKER_PERIOD");
    reg_write(SKEW_WINDOW, SKEW_WINDOW_RESET);
  endtask

  task automatic wait_locked(bit [31:0] wanted, int periods, string what);
    bit [31:0] value;
    longint deadline;
    deadline = cycle + periods * period_words;
    value = 0;
    while (value != wanted && cycle < deadline)
      reg_read(LANE_LOCKED, value);
    if (value != wanted)
      report_error($sformatf("%s: LANE_LOCKED reads 0x%08h, expected 0x%08h", what, value, wanted));
  endtask

  task automatic wait_count(bit [11:0] address, int wanted, string what);
    bit [31:0] value;
    longint deadline;
    deadline = cycle + 8 * period_words;
    value = 0;
    while (value != wanted && cycle < deadline)
      reg_read(address, value);
    if (value != wanted)
      report_error($sformatf("%s: count reads %0d, expected %0d", what, value, wanted));
  endtask

  task automatic wait_epoch(int wanted, string what);
    longint deadline;
    deadline = cycle + 8 * period_words;
    while (!(mapper.epoch >= wanted && mapper.delivered.exists(mapper.epoch) && mapper.delivered[mapper.epoch] > 40)) begin
      if (cycle > deadline) begin
        report_error($sformatf("%s: no blocks after %0d cycles", what, 8 * period_words));
        return;
      end
      next_cycle();
    end
  endtask

  task automatic wait_period_sent(int wanted);
    int slowest;
    slowest = 0;
    for (int p = 0; p < LANES; p++)
      if (source.position(p) < source.position(slowest))
        slowest = p;
    while (source.position(slowest) < longint'(wanted) * period_bits + MARKER_BITS)
      next_cycle();
  endtask

  task automatic drain();
    int epoch;
    stopped = 1;
    wait_cycles(400);
    epoch = mapper.epoch;
    if (epoch == 0) begin
      report_error("no block reached the mapper");
      return;
    end
    if (decoders[0].epoch_blocks[epoch] != decoders[1].epoch_blocks[epoch])
      report_error($sformatf("the decoders returned %0d and %0d blocks", decoders[0].epoch_blocks[epoch], decoders[1].epoch_blocks[epoch]));
    if (mapper.delivered[epoch] != 2 * decoders[0].epoch_blocks[epoch])
      report_error($sformatf("the mapper got %0d blocks of the %0d that the decoders returned",
                             mapper.delivered[epoch], 2 * decoders[0].epoch_blocks[epoch]));
    $display("mapper took %0d blocks since the last alignment, %0d sync words checked", mapper.delivered[epoch], sync_words);
  endtask

  // deskew
  // ALIGNED must be 1 within two marker periods of the reference cycle, at the register and at the ports,
  // and the block must then carry traffic after the failed attempts that the case makes, at most one. The
  // reference is never later than the cycle in which the arm became possible.
  task automatic check_alignment(longint reference, int alignments, int fails_before, int fails, string what);
    longint deadline;
    longint response;
    bit [31:0] value;
    deadline = reference + 2 * period_words;
    first_valid = -1;
    wait_until(deadline - 12);
    access(0, STATUS, 0, value, response);
    $display("%s: STATUS 0x%01h at cycle %0d, two periods after cycle %0d", what, value[3:0], response - 3, reference);
    if (!value[ALIGNED] || value[ARMED])
      report_error($sformatf("%s: STATUS reads 0x%01h two marker periods after cycle %0d", what, value[3:0], reference));
    if (first_valid < 0 || first_valid > deadline)
      report_error($sformatf("%s: no decoder word by cycle %0d", what, deadline));
    else
      $display("%s: first decoder word at cycle %0d, %0d cycles after cycle %0d", what, first_valid, first_valid - reference, reference);

    wait_epoch(alignments, what);
    reg_read(DESKEW_FAIL_COUNT, value);
    $display("%s: DESKEW_FAIL_COUNT %0d, %0d before", what, value, fails_before);
    if (value != fails_before + fails)
      report_error($sformatf("%s: %0d alignment attempts failed, expected %0d", what, value - fails_before, fails));
    expect_reg(ALIGN_COUNT, alignments, $sformatf("ALIGN_COUNT %s", what));
    wait_period_sent(decoders[0].epoch_period[decoders[0].epoch] + 3);
    expect_reg(DISAGREE_COUNT, 0, $sformatf("DISAGREE_COUNT %s", what));
    reg_read(EVENTS, value);
    if ((value & ~(32'h1 << DESKEW_FAIL)) != 0)
      report_error($sformatf("%s: EVENTS reads 0x%02h", what, value));
    expect_reg(STATUS, 32'hB, $sformatf("STATUS %s", what));
  endtask

  // The early group stays down until the late group is locked, so that its lanes lock together on one
  // marker and the read control sees no marker on the bus before the arm. The late group's markers follow
  // about 150 words later and end the first attempt, and the retry must start within the next period.
  task automatic run_late_lock();
    int late [$];
    int early [$];
    bit [31:0] late_mask;
    longint lock_marker;
    longint late_marker;
    longint response;
    longint armed_cycle;
    bit [31:0] value;
    set_registers();
    late_mask = 0;
    for (int p = 0; p < LANES; p++)
      if (late_group[p]) begin
        late.push_back(p);
        late_mask[p] = 1;
      end else
        early.push_back(p);
    lanes_up(late);
    wait_locked(late_mask, 6, "the late group");
    while (next_marker_cycle(EARLY_LANE) - cycle > period_words / 2)
      next_cycle();
    lanes_up(early);
    wait_locked(32'hFFFF_FFFF, 4, "the early group");

    lock_marker = marker_cycles[EARLY_LANE][$];
    late_marker = late_group_marker();
    $display("the early group locked on its markers by cycle %0d, the late group's next marker is due at cycle %0d",
             lock_marker, late_marker);

    // the first arm falls between the groups' markers
    armed_cycle = -1;
    while (armed_cycle < 0 && cycle < late_marker + FLAG_CYCLES) begin
      access(0, STATUS, 0, value, response);
      if (value[ARMED])
        armed_cycle = response - 3;
    end
    if (armed_cycle < 0 || armed_cycle >= late_marker + FLAG_CYCLES)
      report_error("the read control did not arm before the late group's markers, so the case was not reached");
    else
      $display("ARMED read 1 at cycle %0d, before the late group's markers reach the read control", armed_cycle);

    // That arm captures the late group alone, so exactly one attempt fails before the next arm succeeds.
    check_alignment(lock_marker, 1, 0, 1, "after the late lock");
    drain();
  endtask

  // After a first alignment, a realign is aimed so that its pulse reaches the read control about 10 cycles
  // after the early lane's marker flag.
  task automatic run_realign();
    int lanes [$];
    longint latency;
    longint marker_cycle;
    longint target;
    longint pick;
    longint pulse;
    longint response;
    bit [31:0] fails;
    bit [31:0] value;
    set_registers();
    latency = write_latency();
    for (int p = 0; p < LANES; p++)
      lanes.push_back(p);
    lanes_up(lanes);
    wait_count(ALIGN_COUNT, 1, "first alignment");
    wait_epoch(1, "first alignment");
    reg_read(DESKEW_FAIL_COUNT, fails);
    wait_cycles(period_words);

    marker_cycle = next_marker_cycle(EARLY_LANE);
    if (marker_cycle - cycle < latency + 40) begin
      wait_cycles(period_words / 2);
      marker_cycle = next_marker_cycle(EARLY_LANE);
    end
    target = marker_cycle + FLAG_CYCLES + REALIGN_AFTER_MARKER;
    pick = target - latency;
    if (pick % 2 != rise_parity)
      pick--;
    decoders[0].restart_allowed = 1;
    decoders[1].restart_allowed = 1;
    wait_until(pick - 1);
    access(1, CMD, 32'h1, value, response);
    wait_cycles(12);
    mapper.closed = 1;

    pulse = last_valid - 2;
    marker_cycle = marker_cycles[EARLY_LANE][$];
    $display("realign pulse in cycle %0d, %0d cycles after lane %0d's marker flag reached the read control",
             pulse, pulse - marker_cycle - FLAG_CYCLES, EARLY_LANE);
    if (pulse != response)
      report_error($sformatf("the last decoder word came %0d cycles after the realign response, expected 2", last_valid - response));
    if (pulse - marker_cycle - FLAG_CYCLES < REALIGN_AFTER_MARKER - 2 || pulse - marker_cycle - FLAG_CYCLES > REALIGN_AFTER_MARKER + 2)
      report_error("the realign missed its place after the early marker, so the case was not reached");

    // The late group's markers follow the realign and restart the quiet count, so the first arm falls in
    // the gap before the early group's next markers and no attempt fails.
    check_alignment(pulse, 2, fails, 0, "after the realign");
    drain();
  endtask

  // register clock phase
  task automatic run_reg_phase();
    int lanes [$];
    longint response;
    bit [31:0] value;
    expect_reg(ID, 32'h5458_4301, "ID");
    expect_reg(SKEW_WINDOW, SKEW_WINDOW_RESET, "SKEW_WINDOW after reset");
    expect_reg(MARKER_PERIOD, STANDARD_PERIOD, "MARKER_PERIOD after reset");
    reg_write(SKEW_WINDOW, 100);
    expect_reg(SKEW_WINDOW, 100, "SKEW_WINDOW");
    reg_write(MARKER_PERIOD, period_bits);
    expect_reg(MARKER_PERIOD, period_bits, "MARKER_PERIOD");
    reg_write(LOCK_CFG, 3);
    expect_reg(LOCK_CFG, 3, "LOCK_CFG");
    reg_write(SKEW_WINDOW, SKEW_WINDOW_RESET);
    expect_reg(SKEW_WINDOW, SKEW_WINDOW_RESET, "SKEW_WINDOW written back");

    for (int p = 0; p < LANES; p++)
      lanes.push_back(p);
    lanes_up(lanes);
    wait_count(ALIGN_COUNT, 1, "first alignment");
    wait_epoch(1, "first alignment");
    expect_reg(STATUS, 32'hB, "STATUS once aligned");

    // The pulse starts at the edge at which the master sees the response, and the advance holds from
    // the next cycle, so the last decoder word comes two cycles after that edge.
    decoders[0].restart_allowed = 1;
    decoders[1].restart_allowed = 1;
    access(1, CMD, 32'h1, value, response);
    wait_cycles(12);
    mapper.closed = 1;
    if (last_valid != response + 2)
      report_error($sformatf("the last decoder word came %0d cycles after the realign response, expected 2", last_valid - response));
    wait_count(ALIGN_COUNT, 2, "alignment after the realign");
    wait_epoch(2, "alignment after the realign");

    reg_write(CMD, 32'h2);
    expect_reg(ALIGN_COUNT, 0, "ALIGN_COUNT after CLEAR_COUNTERS");
    expect_reg(STATUS, 32'hB, "STATUS after CLEAR_COUNTERS");
    wait_period_sent(decoders[0].epoch_period[decoders[0].epoch] + 2);
    drain();
  endtask

  // counter saturation
  // 65,535 alignments take more than 30 million cycles at this period, so the bench forces the count of
  // ALIGN_COUNT, and later of DESKEW_FAIL_COUNT and DISAGREE_COUNT, to a few events below 0xFFFF by writing
  // the counter register through the hierarchy (dut.u_regs.tally). The write is made at a falling edge with
  // no event of that counter on its way, and it sets the count only, whose low-byte carry and full flags are
  // 0 at such a value, as after counting up to it. The events that follow must take each count to 0xFFFF and
  // leave it there, and CLEAR_COUNTERS must clear it.
  localparam int TALLY_DISAGREE = 0;
  localparam int TALLY_ALIGN = 1;
  localparam int TALLY_DESKEW_FAIL = 2;
  localparam bit [15:0] ALIGN_PRESET = 16'hFFFD;
  localparam bit [15:0] FAIL_PRESET = 16'hFFFA;
  localparam bit [15:0] DISAGREE_PRESET = 16'hFFFE;
  localparam int FAIL_WINDOW = 16;

  task automatic preset_count(int tally, bit [15:0] value);
    @(negedge clk);
    dut.u_regs.tally[tally] = value;
    next_cycle();
  endtask

  task automatic wait_aligned(string what);
    bit [31:0] value;
    longint deadline;
    deadline = cycle + 3 * period_words;
    value = 0;
    while (!value[ALIGNED] && cycle < deadline)
      reg_read(STATUS, value);
    if (!value[ALIGNED])
      report_error($sformatf("%s: STATUS reads 0x%01h, not aligned", what, value[3:0]));
  endtask

  task automatic run_saturation();
    int lanes [$];
    bit [31:0] value;
    bit [31:0] last;
    longint deadline;
    set_registers();
    for (int p = 0; p < LANES; p++)
      lanes.push_back(p);
    lanes_up(lanes);
    wait_count(ALIGN_COUNT, 1, "first alignment");
    wait_epoch(1, "first alignment");

    // alignments past 0xFFFF
    preset_count(TALLY_ALIGN, ALIGN_PRESET);
    expect_reg(ALIGN_COUNT, ALIGN_PRESET, "ALIGN_COUNT as written");
    decoders[0].restart_allowed = 1;
    decoders[1].restart_allowed = 1;
    for (int step = 1; step <= 3; step++) begin
      reg_write(CMD, 32'h1);
      wait_cycles(12);
      mapper.closed = 1;
      wait_aligned($sformatf("realign %0d", step));
      wait_epoch(step + 1, $sformatf("alignment after realign %0d", step));
      expect_reg(ALIGN_COUNT, ALIGN_PRESET + step > 16'hFFFF ? 16'hFFFF : ALIGN_PRESET + step,
                 $sformatf("ALIGN_COUNT after %0d alignments from 0x%04h", step, ALIGN_PRESET));
      $display("alignment %0d after the preset at cycle %0d", step, cycle);
    end

    // failed alignments past 0xFFFF, with the lanes spread over more than the window
    preset_count(TALLY_DESKEW_FAIL, FAIL_PRESET);
    expect_reg(DESKEW_FAIL_COUNT, FAIL_PRESET, "DESKEW_FAIL_COUNT as written");
    reg_write(SKEW_WINDOW, FAIL_WINDOW);
    reg_write(CMD, 32'h1);
    wait_cycles(12);
    mapper.closed = 1;
    last = FAIL_PRESET;
    deadline = cycle + 8 * period_words;
    while (last != 16'hFFFF && cycle < deadline) begin
      reg_read(DESKEW_FAIL_COUNT, value);
      if (value < last)
        report_error($sformatf("DESKEW_FAIL_COUNT reads 0x%04h after 0x%04h", value, last));
      last = value;
    end
    if (last != 16'hFFFF)
      report_error($sformatf("DESKEW_FAIL_COUNT reads 0x%04h, not saturated, with the lanes beyond the window", last));
    else
      $display("DESKEW_FAIL_COUNT read 0x%04h at cycle %0d", last, cycle);

    // further failures, seen in EVENTS, leave the count at 0xFFFF
    reg_write(EVENTS, 32'h1 << DESKEW_FAIL);
    wait_cycles(2 * period_words);
    reg_read(EVENTS, value);
    if (!value[DESKEW_FAIL])
      report_error("no failed alignment after DESKEW_FAIL_COUNT saturated");
    expect_reg(DESKEW_FAIL_COUNT, 16'hFFFF, "DESKEW_FAIL_COUNT after more failed alignments");
    expect_reg(ALIGN_COUNT, 16'hFFFF, "ALIGN_COUNT while the alignments fail");

    // both counts clear from saturation once the lanes align again
    reg_write(SKEW_WINDOW, SKEW_WINDOW_RESET);
    wait_aligned("with the window written back");
    wait_epoch(5, "alignment with the window written back");
    reg_write(CMD, 32'h2);
    expect_reg(ALIGN_COUNT, 0, "ALIGN_COUNT cleared from saturation");
    expect_reg(DESKEW_FAIL_COUNT, 0, "DESKEW_FAIL_COUNT cleared from saturation");
    wait_period_sent(decoders[0].epoch_period[decoders[0].epoch] + 2);
    saturate_disagreements();
    drain();
  endtask

  // lanes that have sent the marker of this period
  function automatic int lanes_past(int wanted);
    int count;
    count = 0;
    for (int p = 0; p < LANES; p++)
      count += source.position(p) >= longint'(wanted) * period_bits + MARKER_BITS;
    return count;
  endfunction

  // disagreements past 0xFFFF
  // A period written while one group's markers arrive makes the lanes that had passed their marker predict
  // the next one a period of the old length later, and the others a period of the new length later, so the
  // read words show the two groups' flags apart at every group until a lane loses lock. The first group
  // takes the count to 0xFFFF, and a later one, seen in EVENTS after the count read 0xFFFF, must leave it
  // there. The period is then written back, and the lanes lock and align again.
  task automatic saturate_disagreements();
    int current;
    int epoch;
    bit [31:0] value;
    bit [31:0] last;
    longint deadline;
    epoch = decoders[0].epoch;
    preset_count(TALLY_DISAGREE, DISAGREE_PRESET);
    expect_reg(DISAGREE_COUNT, DISAGREE_PRESET, "DISAGREE_COUNT as written");
    reg_write(EVENTS, 32'h1 << MARKER_DISAGREE);

    current = 0;
    for (int p = 0; p < LANES; p++)
      if (int'(source.position(p) / period_bits) >= current)
        current = int'(source.position(p) / period_bits) + 1;
    while (lanes_past(current) < LANES / 2)
      next_cycle();
    decoders[0].lenient = 1;
    decoders[1].lenient = 1;
    decoders[0].restart_allowed = 1;
    decoders[1].restart_allowed = 1;
    mapper.ignoring = 1;
    flags_apart = 1;
    reg_write(MARKER_PERIOD, period_bits + SHARE_BITS);
    if (lanes_past(current) == LANES)
      report_error("the new period arrived after every lane's marker");

    last = DISAGREE_PRESET;
    deadline = cycle + 3 * period_words;
    while (last != 16'hFFFF && cycle < deadline) begin
      reg_read(DISAGREE_COUNT, value);
      if (value < last)
        report_error($sformatf("DISAGREE_COUNT reads 0x%04h after 0x%04h", value, last));
      last = value;
    end
    if (last != 16'hFFFF)
      report_error($sformatf("DISAGREE_COUNT reads 0x%04h, not saturated, with the lanes' flags apart", last));
    else
      $display("DISAGREE_COUNT read 0x%04h at cycle %0d", last, cycle);

    // a further disagreement
    reg_write(EVENTS, 32'h1 << MARKER_DISAGREE);
    deadline = cycle + 2 * period_words;
    value = 0;
    while (!value[MARKER_DISAGREE] && cycle < deadline)
      reg_read(EVENTS, value);
    if (!value[MARKER_DISAGREE])
      report_error("no disagreement after DISAGREE_COUNT saturated");
    else
      $display("MARKER_DISAGREE set again at cycle %0d", cycle);
    expect_reg(DISAGREE_COUNT, 16'hFFFF, "DISAGREE_COUNT after a further disagreement");

    // cleared once a lane has lost lock and the words have stopped
    deadline = cycle + 8 * period_words;
    value = 32'h1 << ALIGNED;
    while (value[ALIGNED] && cycle < deadline)
      reg_read(STATUS, value);
    if (value[ALIGNED])
      report_error("still aligned with the lanes' flags apart");
    reg_write(CMD, 32'h2);
    expect_reg(DISAGREE_COUNT, 0, "DISAGREE_COUNT cleared from saturation");

    // With the flags apart one flow can see a sync that the other does not, so the models' epoch numbers
    // are brought together before the next start, which the mapper model matches by number.
    if (decoders[0].epoch < decoders[1].epoch)
      decoders[0].epoch = decoders[1].epoch;
    else
      decoders[1].epoch = decoders[0].epoch;
    reg_write(MARKER_PERIOD, period_bits);
    wait_count(ALIGN_COUNT, 1, "alignment with the period written back");
    wait_cycles(50);
    decoders[0].lenient = 0;
    decoders[1].lenient = 0;
    flags_apart = 0;
    wait_epoch(epoch + 1, "alignment with the period written back");
    wait_period_sent(decoders[0].epoch_period[decoders[0].epoch] + 1);
    expect_reg(DISAGREE_COUNT, 0, "DISAGREE_COUNT once aligned again");
  endtask

  // run setup
  function automatic void configure();
    if (!$value$plusargs("test=%s", test))
      test = "deskew_late_lock";
    void'($value$plusargs("seed=%d", seed));
    late_phase = $test$plusargs("late_phase");
    period_words = (period_bits + WORD_BITS - 1) / WORD_BITS;
    random = new(64'(seed) ^ 64'(test.len() * 7919));
    source = new(period_bits, 64'(seed));
    for (int p = 0; p < LANES; p++) begin
      source.lane_of[p] = (5 * p + 3) % LANES;
      source.up[p] = 0;
      late_group[p] = 0;
      source.delay[p] = WORD_BITS * random.below(120) + random.below(WORD_BITS);
    end

    // the early lane is the latest of its group and the late group follows about 150 words behind it
    if (test == "deskew_late_lock" || test == "deskew_realign") begin
      for (int p = 0; p < LANES; p++) begin
        late_group[p] = p % 2 == 1;
        source.delay[p] = WORD_BITS * random.below(4) + random.below(WORD_BITS);
        if (late_group[p])
          source.delay[p] += WORD_BITS * LATE_GROUP_WORDS;
      end
      source.delay[EARLY_LANE] = WORD_BITS * 4 + WORD_BITS - 1;
    end
    if (!window_fits(period_bits, SKEW_WINDOW_RESET))
      report_error($sformatf("a period of %0d bits leaves no gap for the skew window", period_bits));
    decoders[0] = new(0, 17, source.streams[0], source);
    decoders[1] = new(1, 19, source.streams[1], source);
    mapper = new(decoders[0], decoders[1]);
  endfunction

  initial begin
    configure();
    wait_cycles(2);
    started = 1;
    wait_cycles(4);
    edges_judged = 1;
    wait_cycles(10);
    judging = 1;
    wait_cycles(4);
    rst_n_next = 1;
    aresetn_next = 1;
    wait_cycles(8);

    case (test)
      "deskew_late_lock": run_late_lock();
      "deskew_realign": run_realign();
      "reg_phase": run_reg_phase();
      "saturation": run_saturation();
      default: report_error($sformatf("no test named %s", test));
    endcase

    finish_run();
  end

endmodule

module txc_regs
  import txc_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_phase,
  input  logic                     test_mode,

  input  logic                     write_enable,
  input  logic [9:0]               write_address,
  input  logic [31:0]              write_data,
  input  logic [3:0]               write_strobe,
  input  logic [9:0]               read_address,
  output logic [31:0]              read_data,

  output logic [PERIOD_BITS-1:0]   marker_period,
  output logic [2:0]               loss_count,
  output logic [WINDOW_BITS-1:0]   skew_window,
  output logic                     realign,
  output logic                     irq,

  input  logic                     all_locked,
  input  logic                     map_valid,
  input  logic                     armed,
  input  logic                     aligned,
  input  logic [LANES-1:0]         lane_locked,
  input  logic [6*LANES-1:0]       lane_id,
  input  logic [LANES-1:0]         lock_lost,
  input  logic [LANES-1:0]         marker_error,
  input  logic                     marker_disagree,
  input  logic                     lane_conflict,
  input  logic                     align_start,
  input  logic                     deskew_fail,
  input  logic [TILES-1:0]         overrun,
  input  logic                     merge_overflow
);

  localparam logic [23:0] BLOCK_ID = 24'h54_5843;
  localparam logic [7:0] BLOCK_REVISION = 8'h01;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_MARKER_PERIOD = 10'h003;
  localparam logic [9:0] ADDR_LOCK_CFG = 10'h004;
  localparam logic [9:0] ADDR_SKEW_WINDOW = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_EVENTS = 10'h009;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] ADDR_LANE_LOCKED = 10'h00C;
  localparam logic [9:0] ADDR_OVERRUN_TILES = 10'h00D;
  localparam logic [9:0] ADDR_MARKER_ERROR_COUNT = 10'h010;
  localparam logic [9:0] ADDR_DISAGREE_COUNT = 10'h011;
  localparam logic [9:0] ADDR_ALIGN_COUNT = 10'h012;
  localparam logic [9:0] ADDR_DESKEW_FAIL_COUNT = 10'h013;
  localparam logic [4:0] ADDR_LANE_ID_PAGE = 5'b00010;

  localparam int EVENT_BITS = 7;
  localparam int TALLIES = 3;
  localparam int TALLY_DISAGREE = 0;
  localparam int TALLY_ALIGN = 1;
  localparam int TALLY_DESKEW_FAIL = 2;
  localparam int EVENT_OVERRUN = 5;

  logic [31:0]            byte_mask;
  logic [31:0]            period_word;
  logic [31:0]            lock_word;
  logic [31:0]            window_word;
  logic [EVENT_BITS-1:0]  irq_enable;
  logic                   realign_request;
  logic                   clear_request;
  logic [EVENT_BITS-1:0]  events_clear_request;

  logic                   realign_pulse;
  logic                   clear_pulse;
  logic [EVENT_BITS-1:0]  events_clear_pulse;
  logic [LANES-1:0]       lock_lost_q;
  logic [LANES-1:0]       marker_error_q;
  logic                   disagree_q;
  logic                   conflict_q;
  logic                   align_start_q;
  logic                   deskew_fail_q;
  logic [TILES-1:0]       overrun_q;
  logic                   overflow_q;
  logic [5:0]             error_total;
  logic [5:0]             error_total_q;
  logic [EVENT_BITS-1:0]  event_set;
  logic [EVENT_BITS-1:0]  events;
  logic [TILES-1:0]       overrun_tiles;
  logic [15:0]            marker_error_count;
  logic [TALLIES-1:0]     tally_event;
  logic [15:0]            tally [TALLIES];
  logic [TALLIES-1:0]     tally_low_full;
  logic [TALLIES-1:0]     tally_full;
  logic [5:0]             lane_entry;
  logic [31:0]            setting_data;
  logic [31:0]            status_data;
  logic                   event_input_clk;
  logic                   count_clk;

  function automatic logic [15:0] count_next(logic [15:0] count, logic [5:0] increment, logic clear);
    logic [16:0] sum;
    sum = {1'b0, count} + {11'b0, increment};
    if (clear) begin
      return {10'b0, increment};
    end
    return sum[15:0] | {16{sum[16]}};
  endfunction

  // settings and commands, register clock
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      byte_mask[8*index+:8] = {8{write_strobe[index]}};
    end
  end

  assign period_word = {{(32-PERIOD_BITS){1'b0}}, marker_period};
  assign lock_word = {29'b0, loss_count};
  assign window_word = {{(32-WINDOW_BITS){1'b0}}, skew_window};

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      marker_period <= PERIOD_RESET;
      loss_count <= LOSS_COUNT_RESET;
      skew_window <= SKEW_WINDOW_RESET;
      irq_enable <= '0;
    end else if (write_enable) begin
      if (write_address == ADDR_MARKER_PERIOD) begin
        marker_period <= PERIOD_BITS'((period_word & ~byte_mask) | (write_data & byte_mask));
      end
      if (write_address == ADDR_LOCK_CFG) begin
        loss_count <= 3'((lock_word & ~byte_mask) | (write_data & byte_mask));
      end
      if (write_address == ADDR_SKEW_WINDOW) begin
        skew_window <= WINDOW_BITS'((window_word & ~byte_mask) | (write_data & byte_mask));
      end
      if (write_address == ADDR_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[EVENT_BITS-1:0];
      end
    end
  end

  // A request lasts one register clock cycle, which holds exactly one clk cycle with reg_phase set.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      realign_request <= 1'b0;
      clear_request <= 1'b0;
      events_clear_request <= '0;
    end else begin
      realign_request <= write_enable && write_address == ADDR_CMD && write_strobe[0] && write_data[0];
      clear_request <= write_enable && write_address == ADDR_CMD && write_strobe[0] && write_data[1];
      if (write_enable && write_address == ADDR_EVENTS && write_strobe[0]) begin
        events_clear_request <= write_data[EVENT_BITS-1:0];
      end else begin
        events_clear_request <= '0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // lane event inputs, clk
  // They are clocked only when a lane's flag differs from its copy, and in every reset cycle.
  txc_clock_gate u_event_input_gate (
    .clk       (clk),
    .enable    (lock_lost != lock_lost_q || marker_error != marker_error_q || !rst_n),
    .test_mode (test_mode),
    .gated_clk (event_input_clk)
  );

  always_ff @(posedge event_input_clk) begin
    if (!rst_n) begin
      lock_lost_q <= '0;
      marker_error_q <= '0;
    end else begin
      lock_lost_q <= lock_lost;
      marker_error_q <= marker_error;
    end
  end

  // command pulses and other event inputs, clk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      events_clear_pulse <= '0;
      disagree_q <= 1'b0;
      conflict_q <= 1'b0;
      align_start_q <= 1'b0;
      deskew_fail_q <= 1'b0;
      overrun_q <= '0;
      overflow_q <= 1'b0;
      error_total_q <= '0;
    end else begin
      realign_pulse <= realign_request && reg_phase;
      clear_pulse <= clear_request && reg_phase;
      events_clear_pulse <= events_clear_request & {EVENT_BITS{reg_phase}};
      disagree_q <= marker_disagree;
      conflict_q <= lane_conflict;
      align_start_q <= align_start;
      deskew_fail_q <= deskew_fail;
      overrun_q <= overrun;
      overflow_q <= merge_overflow;
      error_total_q <= error_total;
    end
  end

  assign realign = realign_pulse;

  always_comb begin
    error_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_total = error_total + {5'b0, marker_error_q[lane]};
    end
  end

  // sticky events
  // An event in the cycle of its clear stays set.
  assign event_set = {overflow_q, |overrun_q, deskew_fail_q, conflict_q, disagree_q, |marker_error_q, |lock_lost_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      overrun_tiles <= '0;
    end else begin
      events <= (events & ~events_clear_pulse) | event_set;
      overrun_tiles <= (overrun_tiles & ~{TILES{events_clear_pulse[EVENT_OVERRUN]}}) | overrun_q;
    end
  end

  // counters
  // A clear in the cycle of an event leaves that event counted.
  assign tally_event[TALLY_DISAGREE] = disagree_q;
  assign tally_event[TALLY_ALIGN] = align_start_q;
  assign tally_event[TALLY_DESKEW_FAIL] = deskew_fail_q;

  // The counters are clocked only in a cycle with a clear, an event or a reset.
  txc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (clear_pulse || error_total_q != '0 || tally_event != '0 || !rst_n),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      marker_error_count <= '0;
    end else begin
      marker_error_count <= count_next(marker_error_count, error_total_q, clear_pulse);
    end
  end

  // Single-event counters step their two bytes apart, with the low byte's carry and the saturation
  // kept in flags, to avoid a 16-bit carry chain in front of the enable.
  always_ff @(posedge count_clk) begin
    for (int index = 0; index < TALLIES; index++) begin
      if (!rst_n) begin
        tally[index] <= '0;
        tally_low_full[index] <= 1'b0;
        tally_full[index] <= 1'b0;
      end else if (clear_pulse) begin
        tally[index] <= {15'b0, tally_event[index]};
        tally_low_full[index] <= 1'b0;
        tally_full[index] <= 1'b0;
      end else if (tally_event[index] && !tally_full[index]) begin
        tally[index][7:0] <= tally[index][7:0] + 8'd1;
        if (tally_low_full[index]) begin
          tally[index][15:8] <= tally[index][15:8] + 8'd1;
        end
        tally_low_full[index] <= (tally[index][7:0] == 8'hFE);
        tally_full[index] <= (tally[index] == 16'hFFFE);
      end
    end
  end

  // revision bits
  // They come from tie cells, so that a revision in metal only can change them.
  logic [7:0] revision;

  txc_id_tie #(.VALUE(BLOCK_REVISION)) u_revision (.value(revision));

  // read mux
  // The clk domain reads as its reset values while its own reset is asserted.
  assign lane_entry = lane_id[6*read_address[4:0]+:6];

  always_comb begin
    case (read_address)
      ADDR_ID:            setting_data = {BLOCK_ID, revision};
      ADDR_MARKER_PERIOD: setting_data = period_word;
      ADDR_LOCK_CFG:      setting_data = lock_word;
      ADDR_SKEW_WINDOW:   setting_data = window_word;
      ADDR_IRQ_ENABLE:    setting_data = {25'b0, irq_enable};
      default:            setting_data = '0;
    endcase
  end

  always_comb begin
    case (read_address)
      ADDR_STATUS:             status_data = {28'b0, aligned, armed, map_valid, all_locked};
      ADDR_EVENTS:             status_data = {25'b0, events};
      ADDR_LANE_LOCKED:        status_data = lane_locked;
      ADDR_OVERRUN_TILES:      status_data = {24'b0, overrun_tiles};
      ADDR_MARKER_ERROR_COUNT: status_data = {16'b0, marker_error_count};
      ADDR_DISAGREE_COUNT:     status_data = {16'b0, tally[TALLY_DISAGREE]};
      ADDR_ALIGN_COUNT:        status_data = {16'b0, tally[TALLY_ALIGN]};
      ADDR_DESKEW_FAIL_COUNT:  status_data = {16'b0, tally[TALLY_DESKEW_FAIL]};
      default:                 status_data = '0;
    endcase
    if (read_address[9:5] == ADDR_LANE_ID_PAGE) begin
      status_data = {23'b0, lane_entry[5], 3'b0, lane_entry[4:0]};
    end
  end

  assign read_data = setting_data | (status_data & {32{rst_n}});

endmodule

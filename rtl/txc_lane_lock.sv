module txc_lane_lock
  import txc_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 25
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [WORD_BITS-1:0]   gb_data,
  input  logic                   gb_valid,

  input  logic [PERIOD_BITS-1:0] period_less_word,
  input  logic                   period_load,
  input  logic [PERIOD_BITS:0]   period_change,
  input  logic [PERIOD_BITS:0]   period_change_less_word,
  input  logic [2:0]             loss_count,
  input  logic                   arm,

  output logic [WORD_BITS-1:0]   out_data,
  output logic                   out_valid,
  output logic                   out_marker,

  output logic                   locked,
  output logic [4:0]             lane_id,
  output logic                   marker_error,
  output logic                   lock_lost
);

  localparam int MARKER_SPAN = 56;
  localparam int CM_BYTES = 6;
  localparam bit STEPPED = SEARCH_OFFSETS < WORD_BITS;
  localparam int WINDOW_WORDS = (SEARCH_OFFSETS > 21 && STEPPED) ? 5 : 4;
  localparam int WINDOW_WIDTH = WINDOW_WORDS * WORD_BITS;
  localparam int VIEW_BITS = STEPPED ? SEARCH_OFFSETS + MARKER_SPAN - 1 : 31;
  localparam int COMPARE_BITS = STEPPED ? VIEW_BITS : WINDOW_WIDTH;
  localparam int GROUPS = (WORD_BITS + SEARCH_OFFSETS - 1) / SEARCH_OFFSETS;
  localparam int DISTANCE_BITS = PERIOD_BITS + 1;
  localparam int OFFSET_BITS = 6;
  localparam int UM_LOW_BIT = 14;
  localparam int UM_HIGH_BIT = 21;
  localparam int VIEW_LOW = STEPPED ? 0 : UM_LOW_BIT;

  localparam logic [CM_BYTES*8-1:0] CM_PATTERN = {AM_CM_HIGH, AM_CM_LOW};

  function automatic int cm_bit(input int cm_byte);
    return cm_byte < 3 ? 8 * cm_byte : 8 * cm_byte + 8;
  endfunction

  // pin register
  logic [WORD_BITS-1:0] edge_data;
  logic                 edge_valid;

  always_ff @(posedge clk) begin
    edge_data <= gb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= gb_valid;
    end
  end

  // word window, oldest word in the low bits
  logic [WINDOW_WIDTH-1:0] window;
  logic [WINDOW_WORDS-1:1] window_filled;
  logic                    advance;
  logic                    window_new;

  assign advance = edge_valid && window_filled[1];

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      window <= {edge_data, window[WINDOW_WIDTH-1:WORD_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_filled <= '0;
      window_new <= 1'b0;
    end else begin
      window_new <= advance;
      if (edge_valid) begin
        window_filled <= {1'b1, window_filled[WINDOW_WORDS-1:2]};
      end
    end
  end

  // lock state
  logic       tracking;
  logic       candidate_set;
  logic [7:0] candidate_addend;
  logic [2:0] errors;
  logic       check_pass;
  logic       um_ready;
  logic       lookup_done;
  logic       restart;

  // predicted marker, counted in bits from the start of the oldest word
  logic [DISTANCE_BITS-1:0] marker_distance;
  logic [DISTANCE_BITS-1:0] marker_distance_next;
  logic                     marker_in_word;
  logic                     marker_next_in_word;
  logic [4:0]               marker_next_offset;
  logic                     marker_next_kept;
  logic [3:0]               marker_age;

  assign marker_in_word = marker_distance < DISTANCE_BITS'(WORD_BITS);
  assign marker_next_in_word = !marker_in_word && marker_distance < DISTANCE_BITS'(2 * WORD_BITS);
  assign marker_next_offset = 5'(marker_distance[5:0] - 6'(WORD_BITS));

  // A change of the period moves a locked lane's next marker to the new period after the last one when
  // that brings it earlier. One that would move it later leaves it to be checked where it is, as a probe,
  // and the difference is kept and added to the next change, so that a period written back before the
  // marker leaves the prediction as it was. The marker after a probe takes the period then in force. A
  // marker in the oldest word already has its place, and the next one takes the new period.
  logic                     revise_due;
  logic                     revise;
  logic                     keep;
  logic                     stale;
  logic                     total_zero;
  logic [PERIOD_BITS:0]     kept_change;
  logic [PERIOD_BITS:0]     total_change;
  logic [PERIOD_BITS:0]     total_change_less_word;
  logic [DISTANCE_BITS:0]   revised_distance;
  logic                     revised_passed;

  assign revise_due = period_load && locked && !marker_in_word;
  assign total_change = kept_change + period_change;
  assign total_change_less_word = kept_change + period_change_less_word;
  assign total_zero = total_change == '0;
  assign keep = revise_due && !total_change[PERIOD_BITS] && !total_zero;
  assign revise = revise_due && total_change[PERIOD_BITS];
  assign stale = kept_change != '0;
  assign revised_distance = {1'b0, marker_distance} + (advance ? {total_change_less_word[PERIOD_BITS], total_change_less_word}
                                                               : {total_change[PERIOD_BITS], total_change});
  assign revised_passed = signed'(revised_distance) < signed'((DISTANCE_BITS + 1)'(WORD_BITS));
  assign marker_next_kept = marker_next_in_word && !revise;

  always_ff @(posedge clk) begin
    if (!rst_n || !locked || revise || revise_due && total_zero || advance && marker_in_word) begin
      kept_change <= '0;
    end else if (keep) begin
      kept_change <= total_change;
    end
  end

  always_comb begin
    if (candidate_set) begin
      marker_distance_next = {1'b0, period_less_word} + DISTANCE_BITS'(signed'(candidate_addend));
    end else if (revise) begin
      marker_distance_next = DISTANCE_BITS'(revised_distance);
    end else if (marker_in_word) begin
      marker_distance_next = marker_distance + {1'b0, period_less_word};
    end else begin
      marker_distance_next = marker_distance - DISTANCE_BITS'(WORD_BITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_distance <= '0;
    end else if (advance || candidate_set || revise) begin
      marker_distance <= marker_distance_next;
    end
  end

  // age 0 marks the predicted marker word, ages 2 and 3 the words holding its unique bytes
  logic [3:0] probe_age;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      marker_age <= '0;
      probe_age <= '0;
    end else if (advance) begin
      marker_age <= {marker_age[2:0], marker_next_kept};
      probe_age <= {probe_age[2:0], marker_next_kept && (stale || keep)};
    end
  end

  // search lattice
  logic [4:0] shift;
  logic [4:0] search_shift;

  if (STEPPED) begin : g_lattice
    localparam int GROUP_BITS = $clog2(GROUPS);

    logic [PERIOD_BITS-1:0] seam_distance;
    logic [PERIOD_BITS-1:0] seam_base;
    logic                   seam_restart;
    logic                   seam_wrap;
    logic                   seam_aligned;
    logic                   last_seam_aligned;
    logic                   restart_pending;
    logic                   primed;
    logic                   first_word;
    logic [GROUP_BITS-1:0]  group;
    logic [GROUP_BITS-1:0]  group_next;
    logic [7:0]             group_offset;

    // The counter restarts on the first word and after a period change, so a period of whole
    // words keeps every seam on a word boundary.
    assign first_word = advance && !primed;
    assign seam_restart = first_word || restart_pending;
    assign seam_wrap = seam_restart || seam_distance <= PERIOD_BITS'(WORD_BITS);
    assign seam_aligned = seam_distance == PERIOD_BITS'(WORD_BITS);
    assign seam_base = seam_restart ? PERIOD_BITS'(WORD_BITS) : seam_distance;

    // Groups move only when two seams in a row fall on word boundaries, that is when the period
    // does not drift. A drifting period moves the marker through every group by itself, and a
    // move at a seam inside a word would drop the first or last positions of one period.
    always_comb begin
      group_next = group;
      if (seam_restart) begin
        group_next = '0;
      end else if (seam_wrap && seam_aligned && last_seam_aligned) begin
        group_next = group == GROUP_BITS'(GROUPS - 1) ? '0 : group + 1'b1;
      end
    end

    assign group_offset = 8'(group_next) * 8'(SEARCH_OFFSETS);
    assign search_shift = group_offset > 8'(WORD_BITS - SEARCH_OFFSETS) ? 5'(WORD_BITS - SEARCH_OFFSETS) : 5'(group_offset);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        primed <= 1'b0;
        seam_distance <= PERIOD_BITS'(WORD_BITS);
        last_seam_aligned <= 1'b1;
        group <= '0;
        restart_pending <= 1'b0;
      end else begin
        if (period_load) begin
          restart_pending <= 1'b1;
        end else if (advance) begin
          restart_pending <= 1'b0;
        end
        if (advance) begin
          primed <= 1'b1;
          seam_distance <= seam_base + (seam_wrap ? period_less_word : -PERIOD_BITS'(WORD_BITS));
          group <= group_next;
          if (seam_restart) begin
            last_seam_aligned <= 1'b1;
          end else if (seam_wrap) begin
            last_seam_aligned <= seam_aligned;
          end
        end
      end
    end
  end else begin : g_full
    assign search_shift = '0;
  end

  // While hunting the shift follows the lattice. Once a candidate is found it holds the offset of
  // the predicted marker, so that comparator 0 checks it and the view lines up the unique bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (advance) begin
      if (tracking && marker_next_kept) begin
        shift <= marker_next_offset;
      end else if (!tracking) begin
        shift <= search_shift;
      end
    end
  end

  // compare stage
  logic [VIEW_BITS-1:0]    view;
  logic [COMPARE_BITS-1:0] compare_source;

  assign view = VIEW_BITS'(window[WINDOW_WIDTH-1:VIEW_LOW] >> shift);

  if (STEPPED) begin : g_view_compare
    assign compare_source = view;
  end else begin : g_window_compare
    assign compare_source = window;
  end

  logic [CM_BYTES-1:0] partial [SEARCH_OFFSETS];
  logic [CM_BYTES-1:0] partial_q [SEARCH_OFFSETS];
  logic                compare_valid;
  logic [4:0]          compare_shift;
  logic                compare_marker;
  logic                compare_load;
  logic                compare_clk;

  for (genvar offset = 0; offset < SEARCH_OFFSETS; offset++) begin : g_offset
    for (genvar cm_byte = 0; cm_byte < CM_BYTES; cm_byte++) begin : g_byte
      assign partial[offset][cm_byte] = compare_source[offset+cm_bit(cm_byte)+:8] == CM_PATTERN[8*cm_byte+:8];
    end
  end

  // The matches are read for a candidate only while tracking is 0 two edges later, and for the check
  // at the predicted marker. Tracking falls only after a reset, a lookup or a change of the period, which
  // also clears the stages, so the compare registers
  // load while hunting, at the marker word and in the two cycles before an evaluation. The reset term
  // keeps compare_shift in range from the second edge of a reset.
  assign compare_load = !rst_n || window_new && (!tracking || marker_age[0] || um_ready || lookup_done);

  txc_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (compare_load),
    .test_mode (test_mode),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    partial_q <= partial;
    compare_shift <= shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      compare_valid <= 1'b0;
      compare_marker <= 1'b0;
    end else begin
      compare_valid <= window_new;
      compare_marker <= window_new && marker_age[0];
    end
  end

  // unique bytes, taken from the view two and three words after the marker word
  logic [23:0] um_low;
  logic [23:0] um_high;
  logic        um_low_clk;
  logic        um_high_clk;

  // The gates pass every edge in test mode, so the loads keep their own conditions as well.
  txc_clock_gate u_um_low_gate (
    .clk       (clk),
    .enable    (window_new && marker_age[2]),
    .test_mode (test_mode),
    .gated_clk (um_low_clk)
  );

  always_ff @(posedge um_low_clk) begin
    if (window_new && marker_age[2]) begin
      um_low <= view[UM_LOW_BIT-VIEW_LOW+:24];
    end
  end

  txc_clock_gate u_um_high_gate (
    .clk       (clk),
    .enable    (window_new && marker_age[3]),
    .test_mode (test_mode),
    .gated_clk (um_high_clk)
  );

  always_ff @(posedge um_high_clk) begin
    if (window_new && marker_age[3]) begin
      um_high <= view[UM_HIGH_BIT-VIEW_LOW+:24];
    end
  end

  logic probe_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      um_ready <= 1'b0;
      probe_ready <= 1'b0;
    end else begin
      um_ready <= window_new && marker_age[3];
      probe_ready <= window_new && probe_age[3];
    end
  end

  // reduce stage
  logic [SEARCH_OFFSETS-1:0] match;
  logic [4:0]                match_index;
  logic                      reduce_marker;
  logic                      reduce_match;
  logic                      reduce_check;
  logic [OFFSET_BITS-1:0]    reduce_offset;

  for (genvar offset = 0; offset < SEARCH_OFFSETS; offset++) begin : g_match
    assign match[offset] = &partial_q[offset];
  end

  always_comb begin
    match_index = '0;
    for (int offset = SEARCH_OFFSETS - 1; offset >= 0; offset--) begin
      if (match[offset]) begin
        match_index = 5'(offset);
      end
    end
  end

  // comparator 0 sits on the predicted marker when the search steps, otherwise the shift picks it
  // The full search compares the unshifted window, so a match's offset is its index alone, also in
  // registers that loaded with a predicted marker's shift just before tracking fell.
  if (STEPPED) begin : g_check_first
    always_ff @(posedge clk) begin
      reduce_offset <= OFFSET_BITS'(compare_shift) + OFFSET_BITS'(match_index);
      reduce_check <= match[0];
    end
  end else begin : g_check_shift
    always_ff @(posedge clk) begin
      reduce_offset <= OFFSET_BITS'(match_index);
      reduce_check <= match[compare_shift];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      reduce_marker <= 1'b0;
      reduce_match <= 1'b0;
    end else begin
      reduce_marker <= compare_marker;
      reduce_match <= compare_valid && |match;
    end
  end

  // lane number
  logic [LANES-1:0] lane_hit;
  logic [4:0]       lane_number;
  logic             lookup_found;
  logic [4:0]       lookup_number;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_hit
    assign lane_hit[lane] = um_low == AM_UM[lane];
  end

  always_comb begin
    lane_number = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_hit[lane]) begin
        lane_number = 5'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_found <= |lane_hit && um_high == ~um_low;
    lookup_number <= lane_number;
  end

  logic probe_done;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      lookup_done <= 1'b0;
      probe_done <= 1'b0;
    end else begin
      lookup_done <= um_ready;
      probe_done <= probe_ready;
    end
  end

  // hunt, candidate and lock
  // A match reaches this stage two edges after its word became the oldest. The addend refers the
  // next marker to the oldest word after this edge, one word less for each advance in between.
  logic       evaluate;
  logic       marker_good;
  logic       loss_reached;
  logic [1:0] advances_since;

  assign candidate_set = !tracking && reduce_match;
  assign restart = candidate_set || period_load && (!locked || revise && revised_passed);
  assign advances_since = 2'(compare_valid) + 2'(window_new) + 2'(advance);
  assign candidate_addend = 8'(reduce_offset) + 8'(WORD_BITS) - 8'(advances_since) * 8'(WORD_BITS);

  assign evaluate = tracking && lookup_done;
  assign marker_good = check_pass && lookup_found && (!locked || lookup_number == lane_id);
  assign loss_reached = 4'(errors) + 4'd1 >= 4'(loss_count);

  always_ff @(posedge clk) begin
    if (reduce_marker) begin
      check_pass <= reduce_check;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      locked <= 1'b0;
      lane_id <= '0;
      errors <= '0;
      marker_error <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      marker_error <= 1'b0;
      lock_lost <= 1'b0;
      // a candidate of the old period is dropped, and so is a lock whose moved marker has passed
      if (period_load && !locked || revise && revised_passed) begin
        tracking <= 1'b0;
        locked <= 1'b0;
        lock_lost <= locked;
        errors <= '0;
      end else if (candidate_set) begin
        tracking <= 1'b1;
        errors <= '0;
      end else if (evaluate && !locked) begin
        tracking <= marker_good;
        locked <= marker_good;
        if (marker_good) begin
          lane_id <= lookup_number;
        end
      end else if (evaluate && marker_good) begin
        errors <= '0;
      end else if (evaluate) begin
        marker_error <= 1'b1;
        if (loss_reached || probe_done) begin
          tracking <= 1'b0;
          locked <= 1'b0;
          lock_lost <= 1'b1;
          errors <= '0;
        end else begin
          errors <= errors + 1'b1;
        end
      end
    end
  end

  // bit slip, set on the first predicted marker after an arm
  // While armed, the word before the slipped marker can still show the marker start under the old slip, so
  // flags are dropped until the slip is set to keep a single flag for that marker.
  logic       armed;
  logic [4:0] slip;
  logic       slip_load;

  assign slip_load = advance && armed && marker_next_kept && !(stale || keep);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      slip <= '0;
    end else if (arm) begin
      armed <= locked;
    end else if (!locked) begin
      armed <= 1'b0;
    end else if (slip_load) begin
      armed <= 1'b0;
      slip <= marker_next_offset;
    end
  end

  // aligned output
  logic [WORD_BITS-1:0] aligned;
  logic [5:0]           marker_after_slip;
  logic                 marker_in_output;

  assign aligned = WORD_BITS'(window[2*WORD_BITS-1:0] >> slip);
  assign marker_after_slip = marker_distance[5:0] - 6'(slip);
  assign marker_in_output = marker_distance[DISTANCE_BITS-1:6] == '0 && marker_distance[5:0] >= 6'(slip) && marker_after_slip < 6'(WORD_BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= window_new;
      out_marker <= window_new && locked && marker_in_output && !armed;
      if (window_new) begin
        out_data <= aligned;
      end
    end
  end

endmodule

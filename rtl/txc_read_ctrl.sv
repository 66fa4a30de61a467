module txc_read_ctrl
  import txc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [2*TILES-1:0]     adv_ready_in,
  input  logic [2*LANES-1:0]     bus_flags,
  input  logic [LANES-1:0]       rd_marker,
  input  logic [LANES-1:0]       sts_captured,
  input  logic                   all_locked,
  input  logic                   map_valid,

  input  logic [PERIOD_BITS-1:0] marker_period,
  input  logic [WINDOW_BITS-1:0] skew_window,
  input  logic                   realign,

  output logic                   adv_hold,
  output logic                   cfg_arm,
  output logic                   cfg_start,
  output logic                   cfg_realign,

  output logic                   read_valid,
  output logic [4:0]             marker_offset,

  output logic                   armed,
  output logic                   aligned,
  output logic                   align_start,
  output logic                   deskew_fail,
  output logic                   marker_disagree
);

  // Captures read in the three cycles after an arm are stale. The arm passes the output register and the
  // tile edge register, and the cleared capture flop returns through the input register here.
  localparam logic [1:0] BLANK_CYCLES = 2'd3;

  // top copy of the advance
  logic [TILES-1:0] ready_if_hold;
  logic [TILES-1:0] ready_if_adv;
  logic             adv;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_flags
    assign ready_if_hold[tile] = adv_ready_in[2*tile];
    assign ready_if_adv[tile] = adv_ready_in[2*tile+1];
  end

  assign adv = !adv_hold && (read_valid ? &ready_if_adv : &ready_if_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= adv;
    end
  end

  // input registers
  logic [LANES-1:0] bus_marker;
  logic [LANES-1:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_marker <= '0;
      captured <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bus_marker[lane] <= bus_flags[2*lane+1];
      end
      captured <= sts_captured;
    end
  end

  // quiet cycles on the bus
  logic [WINDOW_BITS-1:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n || |bus_marker) begin
      quiet <= '0;
    end else if (quiet != '1) begin
      quiet <= quiet + 1'b1;
    end
  end

  // alignment
  logic                   drift_ready;
  logic                   lost;
  logic                   gap_found;
  logic [1:0]             blank;
  logic                   window_open;
  logic [WINDOW_BITS-1:0] window;
  logic [WINDOW_BITS-1:0] span;

  assign lost = realign || !all_locked;
  assign gap_found = all_locked && map_valid && quiet >= skew_window && drift_ready;
  assign span = window_open ? window : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      aligned <= 1'b0;
      adv_hold <= 1'b1;
      cfg_arm <= 1'b0;
      cfg_start <= 1'b0;
      cfg_realign <= 1'b0;
      align_start <= 1'b0;
      deskew_fail <= 1'b0;
      blank <= '0;
      window_open <= 1'b0;
      window <= '0;
    end else begin
      cfg_arm <= 1'b0;
      cfg_start <= 1'b0;
      cfg_realign <= 1'b0;
      align_start <= 1'b0;
      deskew_fail <= 1'b0;

      if (armed) begin
        if (lost) begin
          armed <= 1'b0;
          cfg_realign <= 1'b1;
        end else if (blank != '0) begin
          blank <= blank - 1'b1;
        end else if (&captured) begin
          armed <= 1'b0;
          aligned <= 1'b1;
          adv_hold <= 1'b0;
          cfg_start <= 1'b1;
          align_start <= 1'b1;
        end else if (|captured) begin
          if (span >= skew_window) begin
            armed <= 1'b0;
            deskew_fail <= 1'b1;
          end else begin
            window_open <= 1'b1;
            window <= span + 1'b1;
          end
        end
      end else if (aligned) begin
        if (lost) begin
          aligned <= 1'b0;
          adv_hold <= 1'b1;
          cfg_realign <= 1'b1;
        end
      end else if (realign) begin
        cfg_realign <= 1'b1;
      end else if (gap_found) begin
        armed <= 1'b1;
        cfg_arm <= 1'b1;
        blank <= BLANK_CYCLES;
        window_open <= 1'b0;
      end
    end
  end

  // marker drift per period
  // P mod 25 is reduced one bit of the period a cycle, most significant first. A change of the period
  // restarts it, so no result mixes two periods, and the arm waits for it. The offsets take the drift at
  // the arm, so that the groups read until a change of the period stops the reading keep the old one.
  logic [PERIOD_BITS-1:0] period_seen;
  logic                   period_change;
  logic [4:0]             period_bit;
  logic [4:0]             remainder;
  logic [5:0]             doubled;
  logic [4:0]             reduced;
  logic [4:0]             drift_next;
  logic [4:0]             drift;

  assign period_change = marker_period != period_seen;
  assign doubled = {remainder, marker_period[period_bit]};
  assign reduced = doubled >= 6'd25 ? 5'(doubled - 6'd25) : doubled[4:0];

  always_ff @(posedge clk) begin
    period_seen <= marker_period;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || period_change) begin
      period_bit <= 5'(PERIOD_BITS - 1);
      remainder <= '0;
      drift_ready <= 1'b0;
    end else if (!drift_ready) begin
      remainder <= reduced;
      if (period_bit == '0) begin
        drift_next <= reduced;
        drift_ready <= 1'b1;
      end else begin
        period_bit <= period_bit - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift <= '0;
    end else if (cfg_arm) begin
      drift <= drift_next;
    end
  end

  // marker offset and disagreement
  logic [5:0] offset_sum;

  assign offset_sum = {1'b0, marker_offset} + {1'b0, drift};

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_start) begin
      marker_offset <= '0;
    end else if (read_valid && rd_marker[0]) begin
      marker_offset <= offset_sum >= 6'd25 ? 5'(offset_sum - 6'd25) : offset_sum[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_disagree <= 1'b0;
    end else begin
      marker_disagree <= read_valid && |rd_marker && !(&rd_marker);
    end
  end

endmodule

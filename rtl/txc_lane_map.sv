module txc_lane_map
  import txc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [LANES-1:0]     lane_locked,
  input  logic [6*LANES-1:0]   lane_id,
  input  logic                 freeze,
  output logic [5*LANES-1:0]   lane_select,
  output logic                 all_locked,
  output logic                 map_valid,
  output logic                 lane_conflict
);

  logic [4:0]       scan_lane;
  logic             probe_valid;
  logic [4:0]       probe_number;
  logic [4:0]       probe_lane;
  logic             probe_last;
  logic [LANES-1:0] seen;
  logic             scan_incomplete;
  logic             scan_conflict;
  logic             duplicate;
  logic [4:0]       select_q [LANES];

  // probe one physical lane a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_lane <= '0;
      probe_valid <= 1'b0;
      probe_number <= '0;
      probe_lane <= '0;
      probe_last <= 1'b0;
    end else begin
      scan_lane <= scan_lane + 5'd1;
      probe_valid <= lane_id[6*scan_lane+5];
      probe_number <= lane_id[6*scan_lane+:5];
      probe_lane <= scan_lane;
      probe_last <= (scan_lane == 5'd31);
    end
  end

  assign duplicate = probe_valid && seen[probe_number];

  // numbers seen in this scan
  always_ff @(posedge clk) begin
    if (!rst_n || probe_last) begin
      seen <= '0;
      scan_incomplete <= 1'b0;
      scan_conflict <= 1'b0;
    end else begin
      if (probe_valid) begin
        seen[probe_number] <= 1'b1;
      end
      scan_incomplete <= scan_incomplete || !probe_valid;
      scan_conflict <= scan_conflict || duplicate;
    end
  end

  // lock summary and the verdict of each scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_locked <= 1'b0;
      map_valid <= 1'b0;
      lane_conflict <= 1'b0;
    end else begin
      all_locked <= &lane_locked;
      if (probe_last) begin
        map_valid <= !scan_incomplete && probe_valid && !scan_conflict && !duplicate;
      end
      lane_conflict <= duplicate;
    end
  end

  // logical to physical selects
  // Selects are written in place during every scan, so they change only when a lane reports a new
  // number, and they hold while the read control is armed or aligned.
  logic select_clk;

  txc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    ((probe_valid && !freeze) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int number = 0; number < LANES; number++) begin
      if (!rst_n) begin
        select_q[number] <= number[4:0];
      end else if (probe_valid && !freeze && probe_number == number[4:0]) begin
        select_q[number] <= probe_lane;
      end
    end
  end

  always_comb begin
    for (int number = 0; number < LANES; number++) begin
      lane_select[5*number+:5] = select_q[number];
    end
  end

endmodule

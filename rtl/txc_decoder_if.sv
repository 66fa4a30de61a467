module txc_decoder_if
  import txc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  input  logic [WORD_BITS*LANES-1:0]       rd_data,
  input  logic [LANES-1:0]                 rd_marker,
  input  logic                             read_valid,
  input  logic [4:0]                       marker_offset,
  output logic [WORD_BITS*FLOW_LANES-1:0]  dec_lane_data0,
  output logic [WORD_BITS*FLOW_LANES-1:0]  dec_lane_data1,
  output logic                             dec_lane_valid0,
  output logic                             dec_lane_valid1,
  output logic                             dec_lane_sync0,
  output logic                             dec_lane_sync1,
  output logic [4:0]                       dec_lane_offset0,
  output logic [4:0]                       dec_lane_offset1,

  input  logic [MSG_BITS-1:0]              dec_msg_data0,
  input  logic [MSG_BITS-1:0]              dec_msg_data1,
  input  logic                             dec_msg_valid0,
  input  logic                             dec_msg_valid1,
  output logic [1:0][MSG_BITS-1:0]         msg_data,
  output logic [1:0]                       msg_valid
);

  localparam int FLOW_BITS = WORD_BITS * FLOW_LANES;

  logic [1:0] lane_clk;
  logic [1:0] group_start;

  // lane words to the decoders
  // The registers load only with a word and never in a reset cycle, since the valid is then forced low.
  for (genvar flow = 0; flow < 2; flow++) begin : g_lane_gate
    txc_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid && rst_n),
      .test_mode (test_mode),
      .gated_clk (lane_clk[flow])
    );
  end

  always_ff @(posedge lane_clk[0]) begin
    dec_lane_data0 <= rd_data[0*FLOW_BITS+:FLOW_BITS];
  end

  always_ff @(posedge lane_clk[1]) begin
    dec_lane_data1 <= rd_data[1*FLOW_BITS+:FLOW_BITS];
  end

  // sideband from logical lane 0 of each flow
  assign group_start[0] = read_valid && rd_marker[0];
  assign group_start[1] = read_valid && rd_marker[FLOW_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_lane_valid0 <= 1'b0;
      dec_lane_valid1 <= 1'b0;
      dec_lane_sync0 <= 1'b0;
      dec_lane_sync1 <= 1'b0;
      dec_lane_offset0 <= '0;
      dec_lane_offset1 <= '0;
    end else begin
      dec_lane_valid0 <= read_valid;
      dec_lane_valid1 <= read_valid;
      dec_lane_sync0 <= group_start[0];
      dec_lane_sync1 <= group_start[1];
      dec_lane_offset0 <= group_start[0] ? marker_offset : 5'd0;
      dec_lane_offset1 <= group_start[1] ? marker_offset : 5'd0;
    end
  end

  // corrected words from the decoders
  // The decoders drive these ports straight from their logic, so only a flop may sit behind them.
  logic [1:0][MSG_BITS-1:0] msg_capture;

  always_ff @(posedge clk) begin
    msg_capture[0] <= dec_msg_data0;
    msg_capture[1] <= dec_msg_data1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 2'b00;
    end else begin
      msg_valid <= {dec_msg_valid1, dec_msg_valid0};
    end
  end

  // A word is forced to 0 while its valid is low, so that the decoders' idle data does not toggle the
  // marker compare, the wires to the merge and the merge entries.
  for (genvar flow = 0; flow < 2; flow++) begin : g_isolate
    assign msg_data[flow] = msg_capture[flow] & {MSG_BITS{msg_valid[flow]}};
  end

endmodule

module txc_deskew_buffer
  import txc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [WORD_BITS-1:0] sel_data,
  input  logic                 sel_valid,
  input  logic                 sel_marker,

  input  logic                 arm,
  input  logic                 start,
  input  logic                 realign,

  input  logic                 adv,
  input  logic                 adv_data,
  output logic                 ready_if_adv,
  output logic                 ready_if_hold,

  output logic                 captured,
  output logic                 overrun,

  output logic [WORD_BITS-1:0] rd_data,
  output logic                 rd_marker
);

  localparam int ADDR_BITS = 7;
  localparam int SLOT_BITS = 2 * (WORD_BITS + 1);
  localparam int SRAM_BITS = 64;

  // The lock sets its slip in the cycle after the arm at the earliest, and its flags then pass its output
  // register and the select register. Markers that arrive in the three cycles after the arm left the lock
  // before its slip, so they are passed over.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // word packing
  logic                 pack_half;
  logic [ADDR_BITS:0]   fill_entry;
  logic                 pack_low_load;
  logic                 pack_high_load;
  logic                 pack_low_clk;
  logic                 pack_high_clk;
  logic                 fill_clk;
  logic [WORD_BITS:0]   pack_low;
  logic [WORD_BITS:0]   pack_high;
  logic                 pack_valid;

  assign pack_low_load = sel_valid && !pack_half;
  assign pack_high_load = sel_valid && pack_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_half <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      pack_half <= pack_half ^ sel_valid;
      pack_valid <= pack_high_load;
    end
  end

  txc_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (!rst_n || pack_high_load),
    .test_mode (test_mode),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_entry <= '0;
    end else begin
      fill_entry <= fill_entry + {{ADDR_BITS{1'b0}}, pack_high_load};
    end
  end

  txc_clock_gate u_pack_low_gate (
    .clk       (clk),
    .enable    (pack_low_load),
    .test_mode (test_mode),
    .gated_clk (pack_low_clk)
  );

  always_ff @(posedge pack_low_clk) begin
    pack_low <= {sel_marker, sel_data};
  end

  txc_clock_gate u_pack_high_gate (
    .clk       (clk),
    .enable    (pack_high_load),
    .test_mode (test_mode),
    .gated_clk (pack_high_clk)
  );

  always_ff @(posedge pack_high_clk) begin
    pack_high <= {sel_marker, sel_data};
  end

  // write register
  logic                 write_valid;
  logic [ADDR_BITS:0]   write_entry;
  logic                 write_clk;
  logic [SLOT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= '0;
    end else begin
      write_valid <= pack_valid;
      write_entry <= write_entry + {{ADDR_BITS{1'b0}}, write_valid};
    end
  end

  txc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pack_valid),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {pack_high, pack_low};
  end

  // marker capture
  logic                 armed;
  logic [1:0]           settle;
  logic                 capture;
  logic                 capture_clk;
  logic [ADDR_BITS+1:0] capture_word;

  assign capture = armed && settle == '0 && sel_valid && sel_marker;

  always_ff @(posedge clk) begin
    if (!rst_n || realign) begin
      armed <= 1'b0;
      settle <= '0;
      captured <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      settle <= SETTLE_CYCLES;
      captured <= 1'b0;
    end else begin
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (capture) begin
        armed <= 1'b0;
        captured <= 1'b1;
      end
    end
  end

  txc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (!rst_n || capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else if (capture) begin
      capture_word <= {fill_entry, pack_half};
    end
  end

  // read pointers
  logic                 running;
  logic [ADDR_BITS:0]   fetch_entry;
  logic                 fetch;
  logic                 fetch_pending;
  logic [ADDR_BITS+1:0] read_word;
  logic [1:0]           fetched_ahead;
  logic                 fetch_clk;
  logic                 read_word_clk;

  // At most two entries are fetched ahead of the read pointer, each into slot (entry mod 2), so the
  // read enable depends on registers alone and never on this cycle's advance.
  assign fetched_ahead = fetch_entry[1:0] - read_word[2:1];
  assign fetch = running && fetch_entry != write_entry && fetched_ahead <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || realign) begin
      running <= 1'b0;
      fetch_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch;
    end
  end

  txc_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (!rst_n || start || fetch),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_entry <= '0;
    end else if (start) begin
      fetch_entry <= capture_word[ADDR_BITS+1:1];
    end else begin
      fetch_entry <= fetch_entry + {{ADDR_BITS{1'b0}}, fetch};
    end
  end

  // lane advance
  // The advance reaches the read pointer only through its clock gate, so that synthesis cannot fold it
  // into the increment.
  txc_clock_gate u_read_word_gate (
    .clk       (clk),
    .enable    (adv || start),
    .test_mode (test_mode),
    .gated_clk (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= start ? capture_word : read_word + 1'b1;
  end

  // look-ahead for the tile's flags
  assign ready_if_hold = running && fetched_ahead != '0;
  assign ready_if_adv = running && fetched_ahead > {1'b0, read_word[0]};

  // overrun at the SRAM write
  logic [ADDR_BITS:0] backlog;

  assign backlog = write_entry - read_word[ADDR_BITS+1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= running && write_valid && backlog[ADDR_BITS];
    end
  end

  // SRAM
  logic [SRAM_BITS-1:0] sram_rdata;

  txc_sram_1r1w_128x64 u_sram (
    .clk     (clk),
    .rd_en   (fetch),
    .rd_addr (fetch_entry[ADDR_BITS-1:0]),
    .rd_data (sram_rdata),
    .wr_en   (write_valid),
    .wr_addr (write_entry[ADDR_BITS-1:0]),
    .wr_data ({{(SRAM_BITS-SLOT_BITS){1'b0}}, write_data})
  );

  // prefetch slots
  logic [SLOT_BITS-1:0] slot_data [2];

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] data;

    txc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (fetch_pending && fetch_entry[0] != 1'(index)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= sram_rdata[SLOT_BITS-1:0];
    end

    assign slot_data[index] = data;
  end

  // read-data register
  logic               read_clk;
  logic [WORD_BITS:0] head_word;

  assign head_word = slot_data[read_word[1]][read_word[0]*(WORD_BITS+1)+:WORD_BITS+1];

  txc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (adv_data),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    {rd_marker, rd_data} <= head_word;
  end

endmodule

module fdb_port_write
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              early_data,
  input  logic              early_first,
  input  logic              early_final,
  input  logic              early_context,
  input  logic [7:0]        early_byte,
  input  logic              due_data,
  input  logic              due_final,
  input  logic              due_context,
  input  logic [7:0]        due_byte,
  input  logic              lookup_new,
  input  logic              lookup_context,

  input  logic              start_valid,
  input  logic              start_context,
  input  logic [1:0]        start_command,
  input  logic [11:0]       start_word,
  input  logic [2:0]        start_lane,
  input  logic [2:0]        start_last_lane,
  input  logic              end_valid,
  input  logic              end_context,

  output logic              write_context,
  output logic [1:0]        candidate_valid,
  output logic [1:0][11:0]  candidate_word,
  output logic [1:0][7:0]   candidate_mask,
  input  logic              select,
  output logic [63:0]       select_data,
  input  logic [1:0]        sent,

  input  logic [1:0]        order_block,

  output logic [1:0]        write_late
);

  // a datagram's data bytes enter the ring at the early tap when its lookup answered before the
  // first data byte passed that tap, else at the deadline tap, where the answer is known by rule.
  // Either way the image offset is known, so a byte goes straight to its image lane and the ring
  // holds two image words, one per half.
  logic [1:0] passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
    end else begin
      if (early_first) begin
        passed[early_context] <= 1'b1;
      end
      if (lookup_new) begin
        passed[lookup_context] <= 1'b0;
      end
    end
  end

  // engine of one datagram
  logic        active;
  logic        late_tap;
  logic        lrw;
  logic [2:0]  first_lane;
  logic [2:0]  last_lane;
  logic [3:0]  position;
  logic [1:0]  ready;
  logic        skip;
  logic        first_pending;
  logic        final_seen;
  logic        final_half;
  logic [11:0] next_word;

  logic        starting;
  logic        engine_context;
  logic        engine_late_tap;
  logic        tap_data;
  logic        tap_final;
  logic        tap_context;
  logic [7:0]  tap_byte;
  logic        store;
  logic [3:0]  store_position;
  logic        complete;

  assign starting = start_valid && start_command[1];
  assign engine_context = starting ? start_context : write_context;
  assign engine_late_tap = starting ? passed[start_context] : late_tap;
  assign tap_data = engine_late_tap ? due_data : early_data;
  assign tap_final = engine_late_tap ? due_final : early_final;
  assign tap_context = engine_late_tap ? due_context : early_context;
  assign tap_byte = engine_late_tap ? due_byte : early_byte;
  assign store = (active || starting) && tap_data && tap_context == engine_context;
  assign store_position = starting ? {start_word[0], start_lane} : position;
  assign complete = store && (store_position[2:0] == 3'd7 || tap_final);

  // one clock gate per ring byte
  logic [1:0][63:0] ring;

  for (genvar i = 0; i < 16; i++) begin : g_ring
    logic byte_clk;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(store && store_position == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    logic [7:0] ring_data;

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_data <= '0;
      end else begin
        ring_data <= tap_byte;
      end
    end

    assign ring[i / 8][8 * (i % 8) +: 8] = ring_data;
  end

  // up to two complete words wait for their request, the older one in the half of next_word. A
  // byte of the word after them overwrites the older one, which is then given up as late. After
  // the younger one is sent first, skip holds its place until the older one leaves.
  logic        end_now;
  logic        drop;
  logic [11:0] word_plus_one;
  logic [11:0] word_plus_two;
  logic [1:0]  ready_next;

  assign end_now = active && end_valid && end_context == write_context;
  assign drop = active && store && (ready + {1'b0, skip}) == 2'd2 && !sent[0];
  assign word_plus_one = next_word + 12'd1;
  assign word_plus_two = {next_word[11:1] + 11'd1, next_word[0]};

  assign candidate_valid[0] = active && ready != 2'd0 && !end_now && !(lrw && order_block[0]);
  assign candidate_valid[1] = active && ready == 2'd2 && !skip && !end_now && !(lrw && order_block[1]);
  assign candidate_word[0] = next_word;
  assign candidate_word[1] = word_plus_one;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] low;
      logic [2:0] high;
      low = (k == 0 && first_pending) ? first_lane : 3'd0;
      high = (final_seen && final_half == candidate_word[k][0]) ? last_lane : 3'd7;
      candidate_mask[k] = (8'hff << low) & (8'hff >> (3'd7 - high));
    end
  end

  assign select_data = ring[next_word[0] ^ select];

  assign write_late = end_now ? ready : {1'b0, drop};
  assign ready_next = ready + {1'b0, complete} - {1'b0, sent[0] || sent[1]} - {1'b0, drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      write_context <= 1'b0;
      late_tap <= 1'b0;
      lrw <= 1'b0;
      first_lane <= '0;
      last_lane <= '0;
      position <= '0;
      ready <= '0;
      skip <= 1'b0;
      first_pending <= 1'b0;
      final_seen <= 1'b0;
      final_half <= 1'b0;
      next_word <= '0;
    end else begin
      if (store) begin
        position <= store_position + 4'd1;
      end else if (starting) begin
        position <= store_position;
      end
      if (store && tap_final) begin
        final_seen <= 1'b1;
        final_half <= store_position[3];
      end
      ready <= ready_next;

      if (sent[1]) begin
        skip <= 1'b1;
      end
      if (sent[0] || drop) begin
        first_pending <= 1'b0;
        if (skip || sent[1]) begin
          skip <= 1'b0;
          next_word <= word_plus_two;
        end else begin
          next_word <= word_plus_one;
        end
      end

      if (end_now) begin
        active <= 1'b0;
        ready <= '0;
      end

      if (starting) begin
        active <= 1'b1;
        write_context <= start_context;
        late_tap <= passed[start_context];
        lrw <= start_command == 2'd3;
        first_lane <= start_lane;
        last_lane <= start_last_lane;
        ready <= {1'b0, complete};
        skip <= 1'b0;
        first_pending <= 1'b1;
        final_seen <= store && tap_final;
        final_half <= start_word[0];
        next_word <= start_word;
      end
    end
  end

  // the writes of a datagram end before the next datagram starts
  assert property (@(posedge clk) starting |-> !active || end_now);

endmodule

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
  logic [11:0] following_word;

  // the store of a datagram that starts in this cycle and of the one under way are formed apart and
  // chosen by starting last, because the start arrives late in the cycle
  logic        starting;
  logic        start_tap;
  logic        start_store;
  logic        start_final;
  logic        start_complete;
  logic [3:0]  start_position;
  logic        run_store;
  logic        run_final;
  logic        run_complete;
  logic [7:0]  tap_byte;

  assign starting = start_valid && start_command[1];
  assign start_tap = passed[start_context];
  assign start_final = start_tap ? due_final : early_final;
  assign start_store = start_tap ? due_data && due_context == start_context : early_data && early_context == start_context;
  assign start_position = {start_word[0], start_lane};
  assign start_complete = start_store && (start_lane == 3'd7 || start_final);
  assign run_final = late_tap ? due_final : early_final;
  assign run_store = active && (late_tap ? due_data && due_context == write_context
                                        : early_data && early_context == write_context);
  assign run_complete = run_store && (position[2:0] == 3'd7 || run_final);
  assign tap_byte = starting ? (start_tap ? due_byte : early_byte) : (late_tap ? due_byte : early_byte);

  // one clock gate per ring byte
  logic [1:0][63:0] ring;

  for (genvar i = 0; i < 16; i++) begin : g_ring
    logic byte_clk;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(starting ? start_store && start_position == 4'(i) : run_store && position == 4'(i)),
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
  // the younger one is sent first, skip holds its place until the older one leaves. The younger
  // word is kept in its own register, because an incrementer in front of the order compare and
  // the request choice does not fit the cycle.
  logic        end_now;
  logic        drop_due;
  logic        drop;
  logic [11:0] word_plus_two;
  logic [11:0] word_plus_three;

  assign end_now = active && end_valid && end_context == write_context;
  // a start overrides every update that drop makes, so only the late count looks at a store of
  // the starting datagram
  assign drop_due = run_store && (ready + {1'b0, skip}) == 2'd2;
  assign drop = (starting ? active && start_store : run_store) && (ready + {1'b0, skip}) == 2'd2 && !sent[0];
  assign word_plus_two = following_word + 12'd1;
  assign word_plus_three = {following_word[11:1] + 11'd1, following_word[0]};

  assign candidate_valid[0] = active && ready != 2'd0 && !end_now && !(lrw && order_block[0]);
  assign candidate_valid[1] = active && ready == 2'd2 && !skip && !end_now && !(lrw && order_block[1]);
  assign candidate_word[0] = next_word;
  assign candidate_word[1] = following_word;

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

  // the send of a write is known last in the cycle, so the word registers are formed for a cycle
  // without a send (idle) and for one with a send of the older word (select 0) or the younger one
  // (select 1), and the send chooses between them at the end. A send never meets the end of the
  // datagram.
  logic        sending;
  logic [1:0]  idle_ready;
  logic        idle_skip;
  logic        idle_first;
  logic [11:0] idle_word;
  logic [11:0] idle_following;
  logic [1:0]  sent_ready;
  logic        sent_skip;
  logic        sent_first;
  logic [11:0] sent_word;
  logic [11:0] sent_following;

  assign sending = sent[0] || sent[1];

  always_comb begin
    idle_ready = ready + {1'b0, run_complete} - {1'b0, drop_due};
    idle_skip = skip;
    idle_first = first_pending;
    idle_word = next_word;
    idle_following = following_word;
    if (drop_due) begin
      idle_skip = 1'b0;
      idle_first = 1'b0;
      idle_word = skip ? word_plus_two : following_word;
      idle_following = skip ? word_plus_three : word_plus_two;
    end
    if (end_now) begin
      idle_ready = '0;
    end

    sent_ready = ready + {1'b0, run_complete} - 2'd1 - {1'b0, select && drop_due};
    if (!select) begin
      sent_skip = 1'b0;
      sent_first = 1'b0;
      sent_word = skip ? word_plus_two : following_word;
      sent_following = skip ? word_plus_three : word_plus_two;
    end else begin
      sent_skip = !drop_due;
      sent_first = first_pending && !drop_due;
      sent_word = drop_due ? word_plus_two : next_word;
      sent_following = drop_due ? word_plus_three : following_word;
    end

    if (starting) begin
      idle_ready = {1'b0, start_complete};
      idle_skip = 1'b0;
      idle_first = 1'b1;
      idle_word = start_word;
      idle_following = start_word + 12'd1;
      sent_ready = idle_ready;
      sent_skip = idle_skip;
      sent_first = idle_first;
      sent_word = idle_word;
      sent_following = idle_following;
    end
  end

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
      following_word <= 12'd1;
    end else begin
      ready <= sending ? sent_ready : idle_ready;
      skip <= sending ? sent_skip : idle_skip;
      first_pending <= sending ? sent_first : idle_first;
      next_word <= sending ? sent_word : idle_word;
      following_word <= sending ? sent_following : idle_following;

      if (run_store) begin
        position <= position + 4'd1;
      end
      if (run_store && run_final) begin
        final_seen <= 1'b1;
        final_half <= position[3];
      end
      if (end_now) begin
        active <= 1'b0;
      end

      if (starting) begin
        active <= 1'b1;
        write_context <= start_context;
        late_tap <= start_tap;
        lrw <= start_command == 2'd3;
        first_lane <= start_lane;
        last_lane <= start_last_lane;
        position <= start_position + {3'd0, start_store};
        final_seen <= start_store && start_final;
        final_half <= start_word[0];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) following_word == next_word + 12'd1);

  // the writes of a datagram end before the next datagram starts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) starting |-> !active || end_now);

endmodule

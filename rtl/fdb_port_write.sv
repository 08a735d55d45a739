module fdb_port_write
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ring_valid,
  input  logic              ring_first,
  input  logic              ring_context,
  input  logic [7:0]        ring_byte,
  input  logic              lookup_new,
  input  logic              lookup_context,

  input  logic              start_valid,
  input  logic              start_context,
  input  logic [14:0]       start_offset,
  input  logic [10:0]       start_length,
  input  logic [1:0]        start_command,
  input  logic              end_valid,
  input  logic              end_context,

  output logic              write_context,
  output logic [1:0]        candidate_valid,
  output logic [1:0][11:0]  candidate_word,
  output logic [1:0][7:0]   candidate_mask,
  input  logic              select,
  output logic [63:0]       select_data,
  input  logic [1:0]        sent,

  output logic [1:0][8:0]   order_number,
  input  logic [1:0]        order_block,

  output logic [1:0]        write_late
);

  // the data bytes of the current datagram, by index modulo 16
  logic [1:0][63:0] ring;
  logic [10:0]      ring_count;
  logic [3:0]       ring_index;

  assign ring_index = ring_first ? 4'd0 : ring_count[3:0];

  // the ring belongs to the datagram of its last first byte, until that context is taken again
  logic ring_owner;
  logic ring_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
      ring_owner <= 1'b0;
      ring_live <= 1'b0;
    end else begin
      if (lookup_new && lookup_context == ring_owner) begin
        ring_live <= 1'b0;
      end
      if (ring_valid) begin
        ring_count <= ring_first ? 11'd1 : ring_count + 11'd1;
      end
      if (ring_valid && ring_first) begin
        ring_owner <= ring_context;
        ring_live <= 1'b1;
      end
    end
  end

  // one clock gate per ring byte
  for (genvar i = 0; i < 16; i++) begin : g_ring
    logic byte_clk;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(ring_valid && ring_index == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    logic [7:0] ring_data;

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_data <= '0;
      end else begin
        ring_data <= ring_byte;
      end
    end

    assign ring[i / 8][8 * (i % 8) +: 8] = ring_data;
  end

  // write engine of one datagram, which counts its words in the cycle after its start
  logic        active;
  logic        counting;
  logic        lrw;
  logic [2:0]  first_lane;
  logic [2:0]  last_lane;
  logic [10:0] length;
  logic [8:0]  next;
  logic [8:0]  left;
  logic [11:0] next_word;
  logic [11:0] next_end;
  logic        skip;

  // next_end is 8 * (next + 1) minus the first lane, the end of word next in a long enough datagram
  logic [8:0]  words;
  logic [11:0] second_end;
  logic [11:0] third_end;
  logic        mine;
  logic        arrived;
  logic        have_next;
  logic        have_second;
  logic        complete_next;
  logic        complete_second;
  logic        end_now;
  logic        drop;

  assign words = 9'(({8'd0, first_lane} + {1'b0, length} + 12'd7) >> 3);
  assign last_lane = first_lane + length[2:0] - 3'd1;
  assign second_end = {next_end[11:3] + 9'd1, next_end[2:0]};
  assign third_end = {second_end[11:3] + 9'd1, second_end[2:0]};
  assign mine = ring_live && ring_owner == write_context;
  assign arrived = mine && ring_count == length;

  assign have_next = active && !counting && left != 9'd0;
  assign have_second = active && !counting && left > 9'd1 && !skip;
  assign complete_next = arrived || (mine && {1'b0, ring_count} >= next_end);
  assign complete_second = arrived || (mine && {1'b0, ring_count} >= second_end);
  assign end_now = end_valid && end_context == write_context;

  // a word whose ring bytes are about to be overwritten is given up
  assign drop = have_next && mine && ring_valid && !ring_first && {1'b0, ring_count} == second_end && !sent[0];

  assign candidate_valid[0] = have_next && complete_next && !end_now && !(lrw && order_block[0]);
  assign candidate_valid[1] = have_second && complete_second && !end_now && !(lrw && order_block[1]);
  logic [11:0] word_plus_one;
  logic [11:0] word_plus_two;

  assign word_plus_one = next_word + 12'd1;
  assign word_plus_two = {word_plus_one[11:1] + 11'd1, word_plus_one[0]};
  assign candidate_word[0] = next_word;
  assign candidate_word[1] = word_plus_one;
  assign order_number[0] = next;
  assign order_number[1] = next + 9'd1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [2:0] low;
      logic [2:0] high;
      low = (k == 0 && next == 9'd0) ? first_lane : 3'd0;
      high = (left == 9'(k + 1)) ? last_lane : 3'd7;
      candidate_mask[k] = (8'hff << low) & (8'hff >> (3'd7 - high));
    end
  end

  // funnel of the selected word out of two ring halves
  logic         select_odd;
  logic [127:0] window;

  assign select_odd = next[0] ^ select;
  assign window = {ring[select_odd], ring[!select_odd]};
  assign select_data = window[(7'd64 - {1'b0, first_lane, 3'd0}) +: 64];

  always_comb begin
    write_late = '0;
    if (drop) begin
      write_late = 2'd1;
    end
    if (end_now) begin
      write_late = {1'b0, have_next && complete_next} + {1'b0, have_second && complete_second};
    end
  end

  logic [2:0]  start_lane;
  logic [3:0]  start_first_end;

  assign start_lane = start_offset[2:0];
  assign start_first_end = 4'd8 - {1'b0, start_lane};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      counting <= 1'b0;
      write_context <= 1'b0;
      lrw <= 1'b0;
      first_lane <= '0;
      length <= '0;
      next <= '0;
      left <= '0;
      next_word <= '0;
      next_end <= '0;
      skip <= 1'b0;
    end else begin
      if (counting) begin
        counting <= 1'b0;
        left <= words;
      end

      if (sent[1]) begin
        skip <= 1'b1;
      end

      if (sent[0] || drop) begin
        skip <= 1'b0;
        if (skip) begin
          next <= next + 9'd2;
          left <= left - 9'd2;
          next_word <= word_plus_two;
          next_end <= third_end;
        end else begin
          next <= next + 9'd1;
          left <= left - 9'd1;
          next_word <= word_plus_one;
          next_end <= second_end;
        end
      end

      if (end_now) begin
        active <= 1'b0;
      end

      if (start_valid && start_command[1]) begin
        active <= 1'b1;
        counting <= 1'b1;
        write_context <= start_context;
        lrw <= start_command == 2'd3;
        first_lane <= start_lane;
        length <= start_length;
        next <= '0;
        next_word <= start_offset[14:3];
        next_end <= {8'd0, start_first_end};
        skip <= 1'b0;
      end
    end
  end

  // the writes of a datagram end before the next datagram starts
  assert property (@(posedge clk) start_valid && start_command[1] |-> !active || end_now);

endmodule

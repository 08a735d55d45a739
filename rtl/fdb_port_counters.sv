module fdb_port_counters
  import fdb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_event,
  input  logic             drop_event,
  input  logic             lookup_sent,
  input  logic             write_sent,
  input  logic             frame_end,
  input  logic             frame_error,
  input  logic             length_event,
  input  logic [3:0]       late_count,
  input  logic [3:0]       answer_lookup,
  input  logic [3:0]       answer_read,
  input  logic [3:0][4:0]  answer_latency,
  input  logic [3:0]       answer_hit,
  input  logic [3:0]       answer_error,

  output logic             event_frame,
  output logic             event_lookup,
  output logic             event_hit,
  output logic             event_miss,
  output logic             event_parity,
  output logic             event_length,
  output logic [2:0]       event_late,
  output logic             event_rx_error_write,
  output logic             event_dropped,
  output logic [2:0]       latency_4,
  output logic [2:0]       latency_5,
  output logic [2:0]       latency_6,
  output logic [2:0]       latency_7,
  output logic [2:0]       latency_over,
  output logic [4:0]       latency_max
);

  // a frame with rx_error counts once if any of its writes was sent
  logic wrote;
  logic error_write;

  assign error_write = frame_end && frame_error && (wrote || write_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrote <= 1'b0;
    end else if (frame_end) begin
      wrote <= 1'b0;
    end else if (write_sent) begin
      wrote <= 1'b1;
    end
  end

  // lookup responses of several banks can meet in one cycle when an older lookup answers late,
  // so the one-bit events keep a backlog and leave at one per cycle
  logic [2:0] hits;
  logic [2:0] misses;
  logic [2:0] parities;
  logic [2:0] hit_backlog;
  logic [2:0] miss_backlog;
  logic [2:0] parity_backlog;
  logic [3:0] hit_total;
  logic [3:0] miss_total;
  logic [3:0] parity_total;

  always_comb begin
    hits = '0;
    misses = '0;
    parities = '0;
    for (int b = 0; b < 4; b++) begin
      hits = hits + {2'd0, answer_lookup[b] && answer_hit[b]};
      misses = misses + {2'd0, answer_lookup[b] && !answer_hit[b]};
      parities = parities + {2'd0, answer_lookup[b] && answer_error[b]};
    end
    hit_total = {1'b0, hit_backlog} + {1'b0, hits};
    miss_total = {1'b0, miss_backlog} + {1'b0, misses};
    parity_total = {1'b0, parity_backlog} + {1'b0, parities};
  end

  // up to twelve late accesses can end in one cycle, and at most seven leave. The count is
  // registered first, because it ends a long path through the request choice.
  logic [3:0] late_input;
  logic [3:0] late_backlog;
  logic [4:0] late_total;
  logic [2:0] late_now;

  assign late_total = {1'b0, late_backlog} + {1'b0, late_input};
  assign late_now = (late_total > 5'd7) ? 3'd7 : late_total[2:0];

  // latency of this cycle's lookup and read responses, 0 for a slot without one
  logic [3:0][4:0] latency;
  logic [2:0]      count_4;
  logic [2:0]      count_5;
  logic [2:0]      count_6;
  logic [2:0]      count_7;
  logic [2:0]      count_over;
  logic [4:0]      maximum_low;
  logic [4:0]      maximum_high;
  logic [4:0]      maximum;

  always_comb begin
    count_4 = '0;
    count_5 = '0;
    count_6 = '0;
    count_7 = '0;
    count_over = '0;
    for (int b = 0; b < 4; b++) begin
      latency[b] = (answer_lookup[b] || answer_read[b]) ? answer_latency[b] : 5'd0;
      if (latency[b] != 5'd0) begin
        if (latency[b] <= 5'd4) begin
          count_4 = count_4 + 3'd1;
        end else if (latency[b] == 5'd5) begin
          count_5 = count_5 + 3'd1;
        end else if (latency[b] == 5'd6) begin
          count_6 = count_6 + 3'd1;
        end else if (latency[b] == 5'd7) begin
          count_7 = count_7 + 3'd1;
        end else begin
          count_over = count_over + 3'd1;
        end
      end
    end
    // a tree of two levels, not a chain of four
    maximum_low = (latency[1] > latency[0]) ? latency[1] : latency[0];
    maximum_high = (latency[3] > latency[2]) ? latency[3] : latency[2];
    maximum = (maximum_high > maximum_low) ? maximum_high : maximum_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_lookup <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_parity <= 1'b0;
      event_length <= 1'b0;
      event_late <= '0;
      event_rx_error_write <= 1'b0;
      event_dropped <= 1'b0;
      latency_4 <= '0;
      latency_5 <= '0;
      latency_6 <= '0;
      latency_7 <= '0;
      latency_over <= '0;
      latency_max <= '0;
      hit_backlog <= '0;
      miss_backlog <= '0;
      parity_backlog <= '0;
      late_input <= '0;
      late_backlog <= '0;
    end else begin
      event_frame <= frame_event;
      event_lookup <= lookup_sent;
      event_hit <= hit_total != 4'd0;
      event_miss <= miss_total != 4'd0;
      event_parity <= parity_total != 4'd0;
      event_length <= length_event;
      event_late <= late_now;
      event_rx_error_write <= error_write;
      event_dropped <= drop_event;
      latency_4 <= count_4;
      latency_5 <= count_5;
      latency_6 <= count_6;
      latency_7 <= count_7;
      latency_over <= count_over;
      latency_max <= maximum;
      hit_backlog <= 3'(hit_total - {3'd0, hit_total != 4'd0});
      miss_backlog <= 3'(miss_total - {3'd0, miss_total != 4'd0});
      parity_backlog <= 3'(parity_total - {3'd0, parity_total != 4'd0});
      late_input <= late_count;
      late_backlog <= 4'(late_total - {2'd0, late_now});
    end
  end

  // the backlogs drain faster than lookups and deadlines can fill them
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) |answer_lookup |-> hit_total < 4'd8 && miss_total < 4'd8 && parity_total < 4'd8);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) late_input != 4'd0 |-> late_total < 5'd23);

endmodule

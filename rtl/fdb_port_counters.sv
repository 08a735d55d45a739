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

  input  logic [3:0]       counter_index,
  input  logic             counter_clear,
  output logic [15:0]      counter_value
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

  // events of one cycle, registered before the counters
  logic [COUNTERS-2:0][3:0] increment;
  logic [COUNTERS-2:0][3:0] event_count;
  logic [4:0]               event_max;

  always_comb begin
    increment = '0;
    increment[COUNT_FRAMES] = {3'd0, frame_event};
    increment[COUNT_LOOKUPS] = {3'd0, lookup_sent};
    increment[COUNT_LENGTH] = {3'd0, length_event};
    increment[COUNT_LATE] = late_count;
    increment[COUNT_RX_ERROR_WRITE] = {3'd0, error_write};
    increment[COUNT_DROPPED] = {3'd0, drop_event};
    for (int b = 0; b < 4; b++) begin
      if (answer_lookup[b]) begin
        increment[COUNT_HITS] = increment[COUNT_HITS] + {3'd0, answer_hit[b]};
        increment[COUNT_MISSES] = increment[COUNT_MISSES] + {3'd0, !answer_hit[b]};
        increment[COUNT_PARITY] = increment[COUNT_PARITY] + {3'd0, answer_error[b]};
      end
    end
  end

  // one-bit events, up to four responses in a cycle, up to twelve late accesses
  logic       event_frames;
  logic       event_lookups;
  logic [2:0] event_hits;
  logic [2:0] event_misses;
  logic [2:0] event_parity;
  logic       event_length;
  logic [3:0] event_late;
  logic       event_error_write;
  logic       event_dropped;
  logic [3:0][4:0] event_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frames <= '0;
      event_lookups <= '0;
      event_hits <= '0;
      event_misses <= '0;
      event_parity <= '0;
      event_length <= '0;
      event_late <= '0;
      event_error_write <= '0;
      event_dropped <= '0;
      event_latency <= '0;
    end else begin
      event_frames <= increment[COUNT_FRAMES][0];
      event_lookups <= increment[COUNT_LOOKUPS][0];
      event_hits <= increment[COUNT_HITS][2:0];
      event_misses <= increment[COUNT_MISSES][2:0];
      event_parity <= increment[COUNT_PARITY][2:0];
      event_length <= increment[COUNT_LENGTH][0];
      event_late <= increment[COUNT_LATE];
      event_error_write <= increment[COUNT_RX_ERROR_WRITE][0];
      event_dropped <= increment[COUNT_DROPPED][0];
      for (int b = 0; b < 4; b++) begin
        event_latency[b] <= (answer_lookup[b] || answer_read[b]) ? answer_latency[b] : 5'd0;
      end
    end
  end

  always_comb begin
    event_count = '0;
    event_count[COUNT_FRAMES] = {3'd0, event_frames};
    event_count[COUNT_LOOKUPS] = {3'd0, event_lookups};
    event_count[COUNT_HITS] = {1'b0, event_hits};
    event_count[COUNT_MISSES] = {1'b0, event_misses};
    event_count[COUNT_PARITY] = {1'b0, event_parity};
    event_count[COUNT_LENGTH] = {3'd0, event_length};
    event_count[COUNT_LATE] = event_late;
    event_count[COUNT_RX_ERROR_WRITE] = {3'd0, event_error_write};
    event_count[COUNT_DROPPED] = {3'd0, event_dropped};
    event_max = '0;
    // a latency of 0 marks a slot without an answer
    for (int b = 0; b < 4; b++) begin
      if (event_latency[b] != 5'd0) begin
        if (event_latency[b] <= 5'd4) begin
          event_count[COUNT_LAT_4] = event_count[COUNT_LAT_4] + 4'd1;
        end else if (event_latency[b] == 5'd5) begin
          event_count[COUNT_LAT_5] = event_count[COUNT_LAT_5] + 4'd1;
        end else if (event_latency[b] == 5'd6) begin
          event_count[COUNT_LAT_6] = event_count[COUNT_LAT_6] + 4'd1;
        end else if (event_latency[b] == 5'd7) begin
          event_count[COUNT_LAT_7] = event_count[COUNT_LAT_7] + 4'd1;
        end else begin
          event_count[COUNT_LAT_OVER] = event_count[COUNT_LAT_OVER] + 4'd1;
        end
      end
      if (event_latency[b] > event_max) begin
        event_max = event_latency[b];
      end
    end
  end

  // counters, 16 bits saturating, and the 5-bit maximum latency
  logic [COUNTERS-2:0][15:0] count;
  logic [4:0]                count_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_max <= '0;
    end else begin
      for (int c = 0; c < COUNTERS - 1; c++) begin
        logic [16:0] sum;
        sum = {1'b0, count[c]} + {13'd0, event_count[c]};
        if (counter_clear && counter_index == 4'(c)) begin
          count[c] <= '0;
        end else if (sum[16]) begin
          count[c] <= 16'hffff;
        end else begin
          count[c] <= sum[15:0];
        end
      end
      if (counter_clear && counter_index == 4'(COUNT_LAT_MAX)) begin
        count_max <= '0;
      end else if (event_max > count_max) begin
        count_max <= event_max;
      end
    end
  end

  always_comb begin
    counter_value = '0;
    if (counter_index == 4'(COUNT_LAT_MAX)) begin
      counter_value = {11'd0, count_max};
    end else if (counter_index < 4'(COUNT_LAT_MAX)) begin
      counter_value = count[counter_index];
    end
  end

endmodule

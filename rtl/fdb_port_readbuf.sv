module fdb_port_readbuf
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start_valid,
  input  logic              start_context,
  input  logic [14:0]       start_offset,
  input  logic [10:0]       start_length,
  input  logic              start_reads,

  output logic              direct_valid,
  output logic [11:0]       direct_word,
  input  logic              direct_sent,
  output logic [3:0]        slot_valid,
  output logic [3:0][9:0]   slot_row,
  output logic [3:0][3:0]   slot_older,
  input  logic [3:0]        slot_sent,
  input  logic [2:0]        sent_id,

  input  logic [3:0]        rsp_valid,
  input  logic [255:0]      rsp_data,
  input  logic [3:0]        response_valid,
  input  logic [3:0][2:0]   response_id,
  output logic [3:0][63:0]  slot_data,
  output logic [3:0]        slot_loaded,

  input  logic [1:0]        reads,
  input  logic [1:0][2:0]   lane,
  input  logic [1:0][11:0]  word,
  input  logic              end_valid,
  input  logic              end_context,

  input  logic              check_data,
  input  logic              check_first,
  input  logic              check_final,
  input  logic              check_last,
  input  logic              check_context,
  output logic              splice_hit,
  output logic [7:0]        splice_byte,
  output logic              read_late,
  output logic              read_late_context,

  input  logic              order_context,
  input  logic [1:0][11:0]  order_word,
  input  logic [1:0][8:0]   order_number,
  output logic [1:0]        order_block
);

  // one slot per bank, so consecutive words of a datagram take consecutive slots
  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_PENDING,
    SLOT_SENT,
    SLOT_READY,
    SLOT_DONE,
    SLOT_LATE
  } slot_state_t;

  slot_state_t [3:0]  state;
  logic [3:0]         owner;
  logic [3:0][2:0]    id;

  logic               generating;
  logic               generate_context;
  logic [11:0]        generate_base;
  logic [8:0]         generate_count;
  logic [2:0]         generate_lane;
  logic [10:0]        generate_length;
  logic [8:0]         generate_words;
  logic [11:0]        generate_word;
  logic               generate_left;

  assign generate_words = 9'(({8'd0, generate_lane} + {1'b0, generate_length} + 12'd7) >> 3);
  assign generate_word = generate_base + {3'd0, generate_count};
  assign generate_left = generating && generate_count < generate_words;

  logic [2:0]         lane_previous;
  logic [11:0]        word_previous;

  logic [3:0]         slot_free;
  logic [3:0]         answered;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_free[b] = state[b] == SLOT_FREE;
      answered[b] = state[b] == SLOT_SENT && response_valid[b] && response_id[b] == id[b];
    end
  end

  // start of the reads of a processed datagram
  logic [11:0] first_word;
  logic        two_words;
  logic [11:0] second_word;
  logic [1:0]  first_slot;
  logic [1:0]  second_slot;
  logic        take_first;
  logic        take_second;

  logic        reads_now;

  assign reads_now = start_valid && start_reads;
  assign first_word = start_offset[14:3];
  assign two_words = start_length > 11'(4'd8 - {1'b0, start_offset[2:0]});
  assign second_word = first_word + 12'd1;
  assign first_slot = first_word[1:0];
  assign second_slot = second_word[1:0];
  assign take_first = slot_free[first_slot];
  assign take_second = take_first && two_words && slot_free[second_slot];

  logic [1:0] taken;

  assign taken = {take_second, take_first && !take_second};
  assign direct_valid = reads_now && take_first;
  assign direct_word = first_word;

  // deadline and splice of the byte at the deadline stage. At a word's first byte an unchecked slot
  // of the same datagram in the word's bank holds this word, since a slot is reused only after its
  // word was spliced. A word that no slot holds at its deadline is the next one of the generator,
  // which skips it. The later bytes of a checked word find its slot done or late.
  logic [2:0]  check_lane;
  logic [11:0] check_word;
  logic        word_start;
  logic [1:0]  check_slot;
  logic        check_holds;
  logic        check_on_time;
  logic        skip;
  logic        word_holds;
  logic        splice_release;

  assign check_lane = check_first ? lane[check_context] : lane_previous + 3'd1;
  assign check_word = check_first ? word[check_context] : word_previous + {11'd0, lane_previous == 3'd7};
  assign word_start = check_data && reads[check_context] && (check_first || lane_previous == 3'd7);
  assign check_slot = check_word[1:0];
  assign check_holds = (state[check_slot] == SLOT_PENDING || state[check_slot] == SLOT_SENT
                        || state[check_slot] == SLOT_READY)
                       && owner[check_slot] == check_context;
  assign check_on_time = check_holds && (state[check_slot] == SLOT_READY || answered[check_slot]);
  assign skip = word_start && !check_holds && generate_left && generate_context == check_context;

  assign read_late = word_start && !check_on_time;
  assign read_late_context = check_context;

  assign word_holds = (state[check_slot] == SLOT_DONE || state[check_slot] == SLOT_LATE)
                      && owner[check_slot] == check_context && slot_row[check_slot] == check_word[11:2];
  assign splice_hit = check_data && (word_start ? check_on_time : word_holds && state[check_slot] == SLOT_DONE);
  assign splice_byte = slot_data[check_slot][8*check_lane +: 8];
  assign splice_release = check_data && (word_start ? check_holds : word_holds)
                          && (check_lane == 3'd7 || check_final || check_last);

  // allocation, at most two slots in the cycle of a start
  logic        allocate_a;
  logic [1:0]  allocate_a_slot;
  logic [9:0]  allocate_a_row;
  logic        allocate_a_sent;
  logic        allocate_b;
  logic [1:0]  allocate_b_slot;
  logic        generate_step;

  assign generate_step = !reads_now && generate_left && !skip
                         && slot_free[generate_word[1:0]];

  always_comb begin
    allocate_a = 1'b0;
    allocate_a_slot = generate_word[1:0];
    allocate_a_row = generate_word[11:2];
    allocate_a_sent = 1'b0;
    allocate_b = 1'b0;
    allocate_b_slot = second_slot;
    if (reads_now) begin
      allocate_a = take_first;
      allocate_a_slot = first_slot;
      allocate_a_row = first_word[11:2];
      allocate_a_sent = direct_sent;
      allocate_b = take_second;
    end else if (generate_step) begin
      allocate_a = 1'b1;
    end
  end

  // pending slots that may be sent in this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_valid[b] = state[b] == SLOT_PENDING
                      && !(word_start && owner[b] == check_context && check_slot == 2'(b))
                      && !(end_valid && owner[b] == end_context);
    end
  end

  // own read before own write
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] s;
      s = order_word[k][1:0];
      order_block[k] = (state[s] == SLOT_PENDING && owner[s] == order_context
                        && slot_row[s] == order_word[k][11:2])
                       || (generate_left && generate_context == order_context && generate_count <= order_number[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {4{SLOT_FREE}};
      owner <= '0;
      id <= '0;
      slot_row <= '0;
      slot_older <= '0;
      generating <= 1'b0;
      generate_context <= 1'b0;
      generate_base <= '0;
      generate_count <= '0;
      generate_lane <= '0;
      generate_length <= '0;
      lane_previous <= '0;
      word_previous <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (allocate_a && allocate_a_slot == 2'(b)) begin
          state[b] <= allocate_a_sent ? SLOT_SENT : SLOT_PENDING;
          owner[b] <= reads_now ? start_context : generate_context;
          slot_row[b] <= allocate_a_row;
          id[b] <= sent_id;
        end else if (allocate_b && allocate_b_slot == 2'(b)) begin
          state[b] <= SLOT_PENDING;
          owner[b] <= start_context;
          slot_row[b] <= second_word[11:2];
        end else if (splice_release && check_slot == 2'(b)) begin
          state[b] <= SLOT_FREE;
        end else if (word_start && check_holds && check_slot == 2'(b)) begin
          state[b] <= check_on_time ? SLOT_DONE : SLOT_LATE;
        end else if (end_valid && owner[b] == end_context
                     && (state[b] == SLOT_PENDING || state[b] == SLOT_SENT || state[b] == SLOT_READY)) begin
          state[b] <= SLOT_FREE;
        end else if (answered[b]) begin
          state[b] <= SLOT_READY;
        end else if (slot_sent[b]) begin
          state[b] <= SLOT_SENT;
          id[b] <= sent_id;
        end
      end

      if (allocate_a) begin
        for (int j = 0; j < 4; j++) begin
          slot_older[allocate_a_slot][j] <= 1'b0;
          if (2'(j) != allocate_a_slot) begin
            slot_older[j][allocate_a_slot] <= 1'b1;
          end
        end
      end
      if (allocate_b) begin
        for (int j = 0; j < 4; j++) begin
          slot_older[allocate_b_slot][j] <= 1'b0;
          if (2'(j) != allocate_b_slot) begin
            slot_older[j][allocate_b_slot] <= 1'b1;
          end
        end
      end

      if (end_valid && generate_context == end_context) begin
        generating <= 1'b0;
      end
      if (reads_now) begin
        generating <= 1'b1;
        generate_context <= start_context;
        generate_base <= first_word;
        generate_count <= {7'd0, taken};
        generate_lane <= start_offset[2:0];
        generate_length <= start_length;
      end else if (skip || generate_step) begin
        generate_count <= generate_count + 9'd1;
      end

      if (check_data) begin
        lane_previous <= check_lane;
        word_previous <= check_word;
      end
    end
  end

  // Read data and lookup entries are captured straight from the crossbar, one clock gate per slot.
  // A slot takes every response of its bank unless it holds data for the splice. A lookup answers
  // no earlier than the cycle in which the last word of the datagram before it is spliced, so its
  // entry always finds the slot of its bank open; slot_loaded tells the lookup that it did.
  logic [3:0] slot_hold;
  logic [3:0] slot_open;
  logic [3:0] slot_load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_hold[b] = state[b] == SLOT_READY || state[b] == SLOT_DONE || answered[b];
      slot_open[b] = !slot_hold[b] || (splice_release && check_slot == 2'(b))
                     || (end_valid && owner[b] == end_context && (state[b] == SLOT_READY || answered[b]));
      slot_load[b] = rsp_valid[b] && slot_open[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_loaded <= '0;
    end else begin
      slot_loaded <= slot_load;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_data
    logic data_clk;

    fdb_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[b]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    logic [63:0] word_data;

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_data <= '0;
      end else begin
        word_data <= rsp_data[64*b +: 64];
      end
    end

    assign slot_data[b] = word_data;
  end

  // the reads of a datagram are all placed before the next datagram starts
  assert property (@(posedge clk) reads_now |-> !generate_left);

endmodule

module fdb_port_readbuf
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start_valid,
  input  logic              start_context,
  input  logic              start_reads,
  input  logic [11:0]       start_word,
  input  logic [11:0]       start_last_word,
  input  logic              start_two_words,
  input  logic              start_three_words,

  output logic              direct_valid,
  output logic [11:0]       direct_word,
  input  logic              direct_sent,
  output logic [3:0]        slot_valid,
  output logic [11:0]       slot_base,
  input  logic [3:0]        slot_sent,
  input  logic [2:0]        sent_id,

  input  logic [3:0]        rsp_valid,
  input  logic [255:0]      rsp_data,
  input  logic [3:0]        response_valid,
  input  logic [3:0][2:0]   response_id,
  output logic [3:0][63:0]  slot_data,
  output logic [3:0]        slot_loaded,

  input  logic [1:0]        reads,
  input  logic [2:0]        lane,
  input  logic [1:0]        bank,
  input  logic              end_valid,
  input  logic              end_context,

  input  logic              track_data,
  input  logic              track_first,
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
  output logic [1:0]        order_block
);

  // one slot per bank, so consecutive words of a datagram take consecutive slots. The generator
  // places words in order and one datagram's slots are free before the next one starts, so the
  // slots hold words slot_base-4 to slot_base-1, the oldest in bank slot_base[1:0].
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

  // generator of the words after the first two of a datagram
  logic               generating;
  logic               generate_context;
  logic [11:0]        generate_word;
  logic [11:0]        generate_last;
  logic               generate_left;
  logic               generate_end;

  // the last word of the image is word 4095, so the generator stops at its last word, not after it
  assign generate_left = generating;
  assign generate_end = generate_word == generate_last;
  assign slot_base = generate_word;

  logic [3:0]         slot_free;
  logic [3:0]         answered;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_free[b] = state[b] == SLOT_FREE;
      answered[b] = state[b] == SLOT_SENT && response_valid[b] && response_id[b] == id[b];
    end
  end

  // start of the reads of a processed datagram
  logic        reads_now;
  logic        two_words;
  logic [11:0] second_word;
  logic [11:0] third_word;
  logic [1:0]  first_slot;
  logic [1:0]  second_slot;
  logic        take_first;
  logic        take_second;

  assign reads_now = start_valid && start_reads;
  assign two_words = start_two_words;
  assign second_word = start_word + 12'd1;
  assign third_word = {start_word[11:1] + 11'd1, start_word[0]};
  assign first_slot = start_word[1:0];
  assign second_slot = second_word[1:0];
  assign take_first = slot_free[first_slot];
  assign take_second = take_first && two_words && slot_free[second_slot];
  assign direct_valid = reads_now && take_first;
  assign direct_word = start_word;

  // lane and bank of the data byte at the deadline stage, set as it leaves the stage before
  logic [2:0]  check_lane;
  logic [1:0]  check_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_lane <= '0;
      check_slot <= '0;
    end else if (track_data) begin
      if (track_first) begin
        check_lane <= lane;
        check_slot <= bank;
      end else begin
        check_lane <= check_lane + 3'd1;
        check_slot <= check_slot + {1'b0, check_lane == 3'd7};
      end
    end
  end

  // deadline and splice at the deadline stage. At a word's first byte an unchecked slot of the
  // same datagram in the word's bank holds this word, since a slot is reused only after its word
  // was spliced. A word that no slot holds at its deadline is the next one of the generator,
  // which skips it. The later bytes of a checked word find its slot done or late, and it is
  // freed at the word's last byte.
  logic        word_start;
  logic        check_holds;
  logic        check_on_time;
  logic        word_holds;
  logic        skip;
  logic        splice_release;

  assign word_start = check_data && reads[check_context] && (check_first || check_lane == 3'd0);
  assign check_holds = (state[check_slot] == SLOT_PENDING || state[check_slot] == SLOT_SENT
                        || state[check_slot] == SLOT_READY)
                       && owner[check_slot] == check_context;
  assign check_on_time = check_holds && (state[check_slot] == SLOT_READY || answered[check_slot]);
  assign word_holds = (state[check_slot] == SLOT_DONE || state[check_slot] == SLOT_LATE)
                      && owner[check_slot] == check_context;
  assign skip = word_start && !check_holds && generate_left && generate_context == check_context;

  assign read_late = word_start && !check_on_time;
  assign read_late_context = check_context;

  assign splice_hit = check_data && reads[check_context]
                      && (word_start ? check_on_time : word_holds && state[check_slot] == SLOT_DONE);
  assign splice_byte = slot_data[check_slot][8*check_lane +: 8];
  assign splice_release = check_data && reads[check_context] && (word_start ? check_holds : word_holds)
                          && (check_lane == 3'd7 || check_final || check_last);

  // allocation, at most two slots in the cycle of a start
  logic        allocate_a;
  logic [1:0]  allocate_a_slot;
  logic        allocate_a_sent;
  logic        allocate_b;
  logic        generate_step;

  // the end of a datagram frees its slots in the same cycle, so the generator places nothing for it then
  assign generate_step = !reads_now && generate_left && !skip && slot_free[generate_word[1:0]]
                         && !(end_valid && end_context == generate_context);

  always_comb begin
    allocate_a = 1'b0;
    allocate_a_slot = generate_word[1:0];
    allocate_a_sent = 1'b0;
    allocate_b = 1'b0;
    if (reads_now) begin
      allocate_a = take_first;
      allocate_a_slot = first_slot;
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

  // own read before own write. A pending slot in the write's bank blocks it even when it holds a
  // later word, which only delays the write behind a read that goes first anyway.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] s;
      s = order_word[k][1:0];
      order_block[k] = (state[s] == SLOT_PENDING && owner[s] == order_context)
                       || (generate_left && generate_context == order_context && generate_word <= order_word[k]);
    end
  end

  // a slot leaves the free and pending states only as its request is sent, so its id follows the
  // id on offer in those states and keeps the one it was sent with. The load then waits for no
  // part of the request choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (state[b] == SLOT_FREE || state[b] == SLOT_PENDING) begin
          id[b] <= sent_id;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {4{SLOT_FREE}};
      owner <= '0;
      generating <= 1'b0;
      generate_context <= 1'b0;
      generate_word <= '0;
      generate_last <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (allocate_a && allocate_a_slot == 2'(b)) begin
          state[b] <= allocate_a_sent ? SLOT_SENT : SLOT_PENDING;
          owner[b] <= reads_now ? start_context : generate_context;
        end else if (allocate_b && second_slot == 2'(b)) begin
          state[b] <= SLOT_PENDING;
          owner[b] <= start_context;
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
        end
      end

      if (end_valid && generate_context == end_context) begin
        generating <= 1'b0;
      end
      if (reads_now) begin
        generating <= !take_first || (take_second ? start_three_words : two_words);
        generate_context <= start_context;
        generate_word <= take_second ? third_word : take_first ? second_word : start_word;
        generate_last <= start_last_word;
      end else if (skip || generate_step) begin
        generate_word <= generate_word + 12'd1;
        if (generate_end) begin
          generating <= 1'b0;
        end
      end
    end
  end

  // read data and lookup entries are captured straight from the crossbar, one clock gate per slot.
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

  // nothing is left open for a datagram that has ended
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   end_valid |=> !(generate_left && generate_context == $past(end_context)));

  for (genvar b = 0; b < 4; b++) begin : g_ended
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) end_valid |=>
                     owner[b] != $past(end_context)
                     || !(state[b] == SLOT_PENDING || state[b] == SLOT_SENT || state[b] == SLOT_READY));
  end

  // the reads of a datagram are all placed, and its slots free, before the next datagram starts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reads_now |-> !generate_left && slot_free == 4'hf);

endmodule

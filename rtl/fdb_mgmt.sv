module fdb_mgmt
  import fdb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // host request stream
  input  logic [31:0] host_in_data,
  input  logic host_in_valid,
  input  logic host_in_last,
  output logic host_in_ready,

  // host reply stream
  output logic [31:0] host_out_data,
  output logic host_out_valid,
  output logic host_out_last,
  input  logic host_out_ready,

  // port settings
  output logic enable,
  output logic [PORTS*8-1:0] default_mask,

  // counter events of the ports
  input  logic [PORTS-1:0] event_frame,
  input  logic [PORTS-1:0] event_lookup,
  input  logic [PORTS-1:0] event_hit,
  input  logic [PORTS-1:0] event_miss,
  input  logic [PORTS-1:0] event_parity,
  input  logic [PORTS-1:0] event_length,
  input  logic [PORTS*3-1:0] event_late,
  input  logic [PORTS-1:0] event_rx_error_write,
  input  logic [PORTS-1:0] event_dropped,
  input  logic [PORTS*3-1:0] latency_4,
  input  logic [PORTS*3-1:0] latency_5,
  input  logic [PORTS*3-1:0] latency_6,
  input  logic [PORTS*3-1:0] latency_7,
  input  logic [PORTS*3-1:0] latency_over,
  input  logic [PORTS*5-1:0] latency_max,

  // requester 8 of the crossbar
  output logic req_valid,
  output logic [1:0] req_bank,
  output logic [OP_WIDTH-1:0] req_op,
  output logic [INDEX_WIDTH-1:0] req_index,
  output logic [MASK_WIDTH-1:0] req_mask,
  output logic [DATA_WIDTH-1:0] req_data,
  output logic [ID_WIDTH-1:0] req_id,
  input  logic [BANKS-1:0] credit,
  input  logic [BANKS-1:0] rsp_valid,
  input  logic [BANKS*DATA_WIDTH-1:0] rsp_data,
  input  logic [BANKS-1:0] rsp_error
);

  typedef enum logic [2:0] {
    RECEIVE,
    DECODE,
    SEND,
    RESPONSE,
    REPLY
  } state_t;

  localparam logic [31:0] RESET_NOTICE = {HOST_RESET_NOTICE, STATUS_RESET, 8'h00, 16'h0000};
  localparam logic [31:0] INFO_VALUE = {20'h0, 8'(DELAY), 4'(QUEUE_DEPTH)};
  localparam logic [2:0] CREDIT_FULL = 3'(QUEUE_DEPTH);
  localparam logic [2:0] WORDS_TOO_MANY = 3'd4;
  localparam int COUNT_WIDTH = 24;
  localparam int PEAK_WIDTH = 5;

  // width of one port's event for each counter below LAT_MAX
  function automatic int event_width(input int counter);
    return (counter == COUNT_LATE || counter >= COUNT_LAT_4) ? 3 : 1;
  endfunction

  function automatic int event_offset(input int counter);
    int offset;
    offset = 0;
    for (int c = 0; c < counter; c++) begin
      offset += PORTS * event_width(c);
    end
    return offset;
  endfunction

  localparam int EVENT_BITS = event_offset(COUNT_LAT_MAX);

  function automatic logic [PEAK_WIDTH-1:0] larger(input logic [PEAK_WIDTH-1:0] first, input logic [PEAK_WIDTH-1:0] second);
    return first > second ? first : second;
  endfunction

  state_t state_q;
  state_t state_d;

  // request packet
  logic in_ready_q;
  logic packet_open_q;
  logic [2:0] word_count_q;
  logic [3:0] operation_q;
  logic [7:0] byte_mask_q;
  logic [15:0] address_q;
  logic [31:0] low_word_q;
  logic [31:0] high_word_q;
  logic transfer_in;
  logic continuation;
  logic accept_word;
  logic packet_done;
  logic capture_word;

  // decode
  logic operation_known;
  logic [2:0] words_expected;
  logic register_operation;
  logic is_control;
  logic is_info;
  logic is_mask;
  logic is_counter;
  logic address_known;
  logic [3:0] status_decoded;
  logic [31:0] register_value;
  logic [11:0] image_word;

  // reply
  logic [3:0] status_q;
  logic [1:0] reply_last_q;
  logic [1:0] reply_index_q;
  logic notice_pending_q;
  logic out_valid_q;
  logic [31:0] out_data_q;
  logic out_last_q;
  logic out_free;
  logic reply_load;
  logic reply_done;
  logic [31:0] reply_word;

  // registers
  logic enable_q;
  logic [PORTS-1:0][7:0] default_mask_q;

  // counters
  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] events_q;
  logic [COUNTERS-1:0] counter_clear_q;
  logic [COUNTERS-2:0][COUNT_WIDTH-1:0] count;
  logic [PORTS-1:0][PEAK_WIDTH-1:0] latency_max_q;
  logic [3:0][PEAK_WIDTH-1:0] pair_peak;
  logic [PEAK_WIDTH-1:0] cycle_peak;
  logic [PEAK_WIDTH-1:0] cycle_peak_q;
  logic [PEAK_WIDTH-1:0] peak_q;
  logic [31:0] counter_value;

  // requester
  logic [BANKS-1:0][2:0] credit_q;
  logic [BANKS-1:0] credit_spend;
  logic req_valid_q;
  logic [1:0] req_bank_q;
  logic [OP_WIDTH-1:0] req_op_q;
  logic [INDEX_WIDTH-1:0] req_index_q;
  logic [MASK_WIDTH-1:0] req_mask_q;

  // response register, which also holds the value of a register read
  logic response_valid_q;
  logic response_error_q;
  logic [DATA_WIDTH-1:0] response_data_q;
  logic response_open;

  // word transfer on host_in
  assign transfer_in = host_in_valid && in_ready_q;
  assign continuation = packet_open_q && word_count_q == 3'd0;
  assign accept_word = transfer_in && !continuation;
  assign packet_done = accept_word && host_in_last;

  // the word registers load the bus in every cycle in which they wait for their word,
  // without host_in_valid, to keep the late input off their enables; the word counter
  // moves on with the transfer and freezes them
  assign capture_word = in_ready_q && !continuation;

  // no reset: the tracker follows the host stream during reset, so that the rest of a
  // packet cut by the reset is discarded after it
  always_ff @(posedge clk) begin
    if (transfer_in) begin
      packet_open_q <= !host_in_last;
    end else if (!host_in_valid) begin
      packet_open_q <= 1'b0;
    end
  end

  // header fields
  assign image_word = address_q[11:0];

  // operation and length
  always_comb begin
    operation_known = 1'b1;
    words_expected = 3'd1;
    case (operation_q)
      HOST_REG_WRITE: words_expected = 3'd2;
      HOST_REG_READ: words_expected = 3'd1;
      HOST_ENTRY_WRITE: words_expected = 3'd3;
      HOST_ENTRY_READ: words_expected = 3'd1;
      HOST_IMAGE_WRITE: words_expected = 3'd3;
      HOST_IMAGE_READ: words_expected = 3'd1;
      default: operation_known = 1'b0;
    endcase
  end

  // register map
  assign register_operation = operation_q == HOST_REG_WRITE || operation_q == HOST_REG_READ;
  assign is_control = address_q == 16'h0000;
  assign is_info = address_q == 16'h0001;
  assign is_mask = address_q[15:3] == 13'h0002;
  assign is_counter = address_q[15:4] == 12'h010 && address_q[3:0] != 4'hf;
  assign address_known = !register_operation || is_control || is_info || is_mask || is_counter;

  always_comb begin
    if (!operation_known) begin
      status_decoded = STATUS_BAD_OPERATION;
    end else if (word_count_q != words_expected) begin
      status_decoded = STATUS_BAD_LENGTH;
    end else if (!address_known) begin
      status_decoded = STATUS_BAD_ADDRESS;
    end else begin
      status_decoded = STATUS_OK;
    end
  end

  always_comb begin
    counter_value = '0;
    for (int c = 0; c < COUNTERS - 1; c++) begin
      if (address_q[3:0] == 4'(c)) begin
        counter_value[COUNT_WIDTH-1:0] = count[c];
      end
    end
    if (address_q[3:0] == 4'(COUNT_LAT_MAX)) begin
      counter_value[PEAK_WIDTH-1:0] = peak_q;
    end
  end

  always_comb begin
    register_value = '0;
    if (is_control) begin
      register_value[0] = enable_q;
    end
    if (is_info) begin
      register_value = INFO_VALUE;
    end
    if (is_mask) begin
      register_value[7:0] = default_mask_q[address_q[2:0]];
    end
    if (is_counter) begin
      register_value = counter_value;
    end
  end

  // sequence
  always_comb begin
    state_d = state_q;
    case (state_q)
      RECEIVE: begin
        if (packet_done) begin
          state_d = DECODE;
        end
      end
      DECODE: begin
        if (status_decoded != STATUS_OK || register_operation) begin
          state_d = REPLY;
        end else begin
          state_d = SEND;
        end
      end
      SEND: begin
        if (credit_q[req_bank_q] != 3'd0) begin
          state_d = RESPONSE;
        end
      end
      RESPONSE: begin
        if (response_valid_q) begin
          state_d = REPLY;
        end
      end
      REPLY: begin
        if (reply_done) begin
          state_d = RECEIVE;
        end
      end
      default: begin
        state_d = RECEIVE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RECEIVE;
      in_ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      in_ready_q <= state_d == RECEIVE;
    end
  end

  // packet words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
      operation_q <= '0;
      byte_mask_q <= '0;
      address_q <= '0;
      low_word_q <= '0;
      high_word_q <= '0;
    end else begin
      if (capture_word) begin
        case (word_count_q)
          3'd0: begin
            operation_q <= host_in_data[31:28];
            byte_mask_q <= host_in_data[23:16];
            address_q <= host_in_data[15:0];
          end
          3'd1: low_word_q <= host_in_data;
          3'd2: high_word_q <= host_in_data;
          default: ;
        endcase
      end
      if (accept_word && word_count_q != WORDS_TOO_MANY) begin
        word_count_q <= word_count_q + 3'd1;
      end
      if (state_q == REPLY && reply_done) begin
        word_count_q <= '0;
      end
    end
  end

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        default_mask_q[port] <= 8'hff & ~(8'h01 << port);
      end
    end else begin
      if (state_q == DECODE && status_decoded == STATUS_OK && operation_q == HOST_REG_WRITE) begin
        if (is_control) begin
          enable_q <= low_word_q[0];
        end
        if (is_mask) begin
          default_mask_q[address_q[2:0]] <= low_word_q[7:0];
        end
      end
    end
  end

  // the clear waits a cycle in a register to keep the decode off the counters' inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear_q <= '0;
    end else begin
      counter_clear_q <= '0;
      if (state_q == DECODE && status_decoded == STATUS_OK && operation_q == HOST_REG_WRITE && is_counter) begin
        counter_clear_q[address_q[3:0]] <= 1'b1;
      end
    end
  end

  // event registers at the border of the unit
  assign events = {latency_over, latency_7, latency_6, latency_5, latency_4, event_dropped, event_rx_error_write,
                   event_late, event_length, event_parity, event_miss, event_hit, event_lookup, event_frame};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
      latency_max_q <= '0;
    end else begin
      events_q <= events;
      latency_max_q <= latency_max;
    end
  end

  // an event reaches its counter at the third edge after the port raised it (input
  // register, sum over the ports, counter); a clear restarts the counter from the sum
  // that arrives with it, so it loses only the events that had reached the counter
  for (genvar c = 0; c < COUNTERS - 1; c++) begin : gen_count
    localparam int WIDTH = event_width(c);
    localparam int SUM_WIDTH = WIDTH + 3;
    localparam int HIGH_WIDTH = COUNT_WIDTH - SUM_WIDTH;

    logic [PORTS-1:0][WIDTH-1:0] port_events;
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] sum_q;
    logic [SUM_WIDTH:0] low_total;
    logic [HIGH_WIDTH-1:0] high;
    logic [HIGH_WIDTH-1:0] high_next;
    logic [COUNT_WIDTH-1:0] count_q;

    assign port_events = events_q[event_offset(c) +: PORTS * WIDTH];

    always_comb begin
      sum = '0;
      for (int port = 0; port < PORTS; port++) begin
        sum += SUM_WIDTH'(port_events[port]);
      end
    end

    // the sum adds to the low bits only; the high bits are incremented from the register
    // alone and chosen by the low carry, which keeps the long carry chain off the sum's path,
    // and the counter can overflow only while its high bits are all ones
    assign low_total = {1'b0, count_q[SUM_WIDTH-1:0]} + (SUM_WIDTH + 1)'(sum_q);
    assign high = count_q[COUNT_WIDTH-1:SUM_WIDTH];
    assign high_next = high + HIGH_WIDTH'(1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
        count_q <= '0;
      end else begin
        sum_q <= sum;
        if (counter_clear_q[c]) begin
          count_q <= COUNT_WIDTH'(sum_q);
        end else if (!low_total[SUM_WIDTH]) begin
          count_q[SUM_WIDTH-1:0] <= low_total[SUM_WIDTH-1:0];
        end else if (&high) begin
          count_q <= '1;
        end else begin
          count_q <= {high_next, low_total[SUM_WIDTH-1:0]};
        end
      end
    end

    assign count[c] = count_q;
  end

  // longest latency, in the same stages as the sums
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_peak[pair] = larger(latency_max_q[2 * pair], latency_max_q[2 * pair + 1]);
    end
    cycle_peak = larger(larger(pair_peak[0], pair_peak[1]), larger(pair_peak[2], pair_peak[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_peak_q <= '0;
      peak_q <= '0;
    end else begin
      cycle_peak_q <= cycle_peak;
      if (counter_clear_q[COUNT_LAT_MAX]) begin
        peak_q <= cycle_peak_q;
      end else if (cycle_peak_q > peak_q) begin
        peak_q <= cycle_peak_q;
      end
    end
  end

  // reply header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= STATUS_OK;
      reply_last_q <= '0;
    end else begin
      if (state_q == DECODE) begin
        status_q <= status_decoded;
        reply_last_q <= 2'd0;
        if (status_decoded == STATUS_OK && operation_q == HOST_REG_READ) begin
          reply_last_q <= 2'd1;
        end
      end
      if (state_q == RESPONSE && response_valid_q) begin
        if (req_op_q == OP_ENTRY_READ && response_error_q) begin
          status_q <= STATUS_PARITY;
        end
        if (req_op_q == OP_ENTRY_READ || req_op_q == OP_IMAGE_READ) begin
          reply_last_q <= 2'd2;
        end
      end
    end
  end

  // reply words, after the reset notice
  assign out_free = !out_valid_q || host_out_ready;
  assign reply_load = out_free && !notice_pending_q && state_q == REPLY && reply_index_q <= reply_last_q;
  assign reply_done = out_valid_q && host_out_ready && out_last_q && !notice_pending_q;

  always_comb begin
    case (reply_index_q)
      2'd0: reply_word = {operation_q, status_q, 8'h00, address_q};
      2'd1: reply_word = response_data_q[31:0];
      default: reply_word = response_data_q[63:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_pending_q <= 1'b1;
      out_valid_q <= 1'b0;
      out_data_q <= RESET_NOTICE;
      out_last_q <= 1'b1;
      reply_index_q <= '0;
    end else begin
      if (out_valid_q && host_out_ready && notice_pending_q) begin
        notice_pending_q <= 1'b0;
      end
      if (out_free) begin
        out_valid_q <= 1'b0;
        if (notice_pending_q && !out_valid_q) begin
          out_valid_q <= 1'b1;
          out_data_q <= RESET_NOTICE;
          out_last_q <= 1'b1;
        end else if (reply_load) begin
          out_valid_q <= 1'b1;
          out_data_q <= reply_word;
          out_last_q <= reply_index_q == reply_last_q;
        end
      end
      if (reply_load) begin
        reply_index_q <= reply_index_q + 2'd1;
      end
      if (state_q == REPLY && reply_done) begin
        reply_index_q <= '0;
      end
    end
  end

  // request register of requester 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_bank_q <= '0;
      req_op_q <= OP_LOOKUP;
      req_index_q <= '0;
      req_mask_q <= '0;
    end else begin
      req_valid_q <= state_q == SEND && credit_q[req_bank_q] != 3'd0;
      if (state_q == DECODE) begin
        req_mask_q <= '1;
        case (operation_q)
          HOST_ENTRY_WRITE: req_op_q <= OP_ENTRY_WRITE;
          HOST_ENTRY_READ: req_op_q <= OP_ENTRY_READ;
          HOST_IMAGE_WRITE: req_op_q <= OP_IMAGE_WRITE;
          default: req_op_q <= OP_IMAGE_READ;
        endcase
        if (operation_q == HOST_ENTRY_WRITE || operation_q == HOST_ENTRY_READ) begin
          req_bank_q <= address_q[1:0];
          req_index_q <= {1'b0, address_q[10:2]};
        end else begin
          req_bank_q <= image_word[1:0];
          req_index_q <= {image_word[2], image_word[11:3]};
        end
        if (operation_q == HOST_IMAGE_WRITE) begin
          req_mask_q <= byte_mask_q;
        end
      end
    end
  end

  // credit per bank
  always_comb begin
    credit_spend = '0;
    if (state_q == SEND && credit_q[req_bank_q] != 3'd0) begin
      credit_spend[req_bank_q] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_q[bank] <= CREDIT_FULL;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_q[bank] <= credit_q[bank] + 3'(credit[bank]) - 3'(credit_spend[bank]);
      end
    end
  end

  // the host has one request outstanding, so the response comes from the bank of the
  // request register; while it is awaited the register loads that bank's slot in every
  // cycle, which keeps the late rsp_valid off the enables of the data bits
  assign response_open = state_q == RESPONSE && !response_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_error_q <= 1'b0;
      response_data_q <= '0;
    end else begin
      response_valid_q <= response_open ? rsp_valid[req_bank_q] : 1'b0;
      if (state_q == DECODE) begin
        response_data_q <= {32'h0, register_value};
      end
      if (response_open) begin
        response_data_q <= rsp_data[req_bank_q*DATA_WIDTH +: DATA_WIDTH];
        response_error_q <= rsp_error[req_bank_q];
      end
    end
  end

  // outputs
  assign host_in_ready = in_ready_q;
  assign host_out_data = out_data_q;
  assign host_out_valid = out_valid_q;
  assign host_out_last = out_last_q;
  assign enable = enable_q;
  assign default_mask = default_mask_q;
  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_op = req_op_q;
  assign req_index = req_index_q;
  assign req_mask = req_mask_q;
  assign req_data = {high_word_q, low_word_q};
  assign req_id = '0;

endmodule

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

  // port settings and counters
  output logic enable,
  output logic [PORTS*8-1:0] default_mask,
  output logic [3:0] counter_index,
  input  logic [PORTS*16-1:0] counter_value,
  output logic [PORTS-1:0] counter_clear,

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
    COUNTER,
    SEND,
    RESPONSE,
    REPLY
  } state_t;

  localparam logic [31:0] RESET_NOTICE = {HOST_RESET_NOTICE, STATUS_RESET, 8'h00, 16'h0000};
  localparam logic [31:0] INFO_VALUE = {20'h0, 8'(DELAY), 4'(QUEUE_DEPTH)};
  localparam logic [2:0] CREDIT_FULL = 3'(QUEUE_DEPTH);
  localparam logic [2:0] WORDS_TOO_MANY = 3'd4;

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
  logic [2:0] port_select;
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
  logic [63:0] result_q;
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
  logic [PORTS-1:0] counter_clear_q;

  // requester
  logic [BANKS-1:0][2:0] credit_q;
  logic [BANKS-1:0] credit_spend;
  logic req_valid_q;
  logic [1:0] req_bank_q;
  logic [OP_WIDTH-1:0] req_op_q;
  logic [INDEX_WIDTH-1:0] req_index_q;
  logic [MASK_WIDTH-1:0] req_mask_q;
  logic [BANKS-1:0] slot_valid_q;
  logic [BANKS-1:0][DATA_WIDTH-1:0] slot_data_q;
  logic [BANKS-1:0] slot_error_q;

  // word transfer on host_in
  assign transfer_in = host_in_valid && in_ready_q;
  assign continuation = packet_open_q && word_count_q == 3'd0;
  assign accept_word = transfer_in && !continuation;
  assign packet_done = accept_word && host_in_last;

  // The word registers load the bus in every cycle in which they wait for
  // their word, without host_in_valid, to keep the late input off their
  // enables. The word counter moves on with the transfer and freezes them.
  assign capture_word = in_ready_q && !continuation;

  // This tracker has no reset because it must follow the host stream during
  // reset, so that the rest of a packet cut by the reset is discarded after it.
  always_ff @(posedge clk) begin
    if (transfer_in) begin
      packet_open_q <= !host_in_last;
    end else if (!host_in_valid) begin
      packet_open_q <= 1'b0;
    end
  end

  // header fields
  assign port_select = address_q[6:4];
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
  assign is_counter = address_q[15:7] == 9'h002 && address_q[3:0] != 4'hf;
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
        if (status_decoded != STATUS_OK) begin
          state_d = REPLY;
        end else if (operation_q == HOST_REG_READ && is_counter) begin
          state_d = COUNTER;
        end else if (register_operation) begin
          state_d = REPLY;
        end else begin
          state_d = SEND;
        end
      end
      COUNTER: begin
        state_d = REPLY;
      end
      SEND: begin
        if (credit_q[req_bank_q] != 3'd0) begin
          state_d = RESPONSE;
        end
      end
      RESPONSE: begin
        if (slot_valid_q[req_bank_q]) begin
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

  // register writes and counter reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        default_mask_q[port] <= 8'hff & ~(8'h01 << port);
      end
      counter_clear_q <= '0;
    end else begin
      counter_clear_q <= '0;
      if (state_q == DECODE && status_decoded == STATUS_OK && operation_q == HOST_REG_WRITE) begin
        if (is_control) begin
          enable_q <= low_word_q[0];
        end
        if (is_mask) begin
          default_mask_q[address_q[2:0]] <= low_word_q[7:0];
        end
        if (is_counter) begin
          counter_clear_q[port_select] <= 1'b1;
        end
      end
    end
  end

  // reply contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= STATUS_OK;
      result_q <= '0;
      reply_last_q <= '0;
    end else begin
      case (state_q)
        DECODE: begin
          status_q <= status_decoded;
          result_q <= {32'h0, register_value};
          reply_last_q <= 2'd0;
          if (status_decoded == STATUS_OK && operation_q == HOST_REG_READ) begin
            reply_last_q <= 2'd1;
          end
        end
        COUNTER: begin
          result_q <= {48'h0, counter_value[port_select*16 +: 16]};
        end
        RESPONSE: begin
          if (slot_valid_q[req_bank_q]) begin
            result_q <= slot_data_q[req_bank_q];
            if (req_op_q == OP_ENTRY_READ && slot_error_q[req_bank_q]) begin
              status_q <= STATUS_PARITY;
            end
            if (req_op_q == OP_ENTRY_READ || req_op_q == OP_IMAGE_READ) begin
              reply_last_q <= 2'd2;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // reply words, after the reset notice
  assign out_free = !out_valid_q || host_out_ready;
  assign reply_load = out_free && !notice_pending_q && state_q == REPLY && reply_index_q <= reply_last_q;
  assign reply_done = out_valid_q && host_out_ready && out_last_q && !notice_pending_q;

  always_comb begin
    case (reply_index_q)
      2'd0: reply_word = {operation_q, status_q, 8'h00, address_q};
      2'd1: reply_word = result_q[31:0];
      default: reply_word = result_q[63:32];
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

  // response slots, loaded straight from the crossbar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_data_q <= '0;
      slot_error_q <= '0;
    end else begin
      slot_valid_q <= rsp_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rsp_valid[bank]) begin
          slot_data_q[bank] <= rsp_data[bank*DATA_WIDTH +: DATA_WIDTH];
          slot_error_q[bank] <= rsp_error[bank];
        end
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
  assign counter_index = address_q[3:0];
  assign counter_clear = counter_clear_q;
  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_op = req_op_q;
  assign req_index = req_index_q;
  assign req_mask = req_mask_q;
  assign req_data = {high_word_q, low_word_q};
  assign req_id = '0;

endmodule

module fdb_port
  import fdb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_late_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic [7:0]   rx_data,
  input  logic         rx_last,
  input  logic         rx_error,

  output logic         tx_valid,
  output logic [7:0]   tx_data,
  output logic         tx_last,
  output logic         tx_error,
  output logic         egress_valid,
  output logic [7:0]   egress_mask,

  input  logic         enable,
  input  logic [7:0]   default_mask,

  output logic         req_valid,
  output logic [1:0]   req_bank,
  output logic [2:0]   req_op,
  output logic [9:0]   req_index,
  output logic [7:0]   req_mask,
  output logic [63:0]  req_data,
  output logic [2:0]   req_id,
  input  logic [3:0]   credit,

  input  logic [3:0]   rsp_valid,
  input  logic [11:0]  rsp_id,
  input  logic [255:0] rsp_data,
  input  logic [3:0]   rsp_hit,
  input  logic [3:0]   rsp_error,

  output logic         event_frame,
  output logic         event_lookup,
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_parity,
  output logic         event_length,
  output logic [2:0]   event_late,
  output logic         event_rx_error_write,
  output logic         event_dropped,
  output logic [2:0]   latency_4,
  output logic [2:0]   latency_5,
  output logic [2:0]   latency_6,
  output logic [2:0]   latency_7,
  output logic [2:0]   latency_over,
  output logic [4:0]   latency_max
);

  // the input register is stage 1 of the delay line and the transmit register stage DELAY. Data
  // bytes reach the write ring at stage 4, or at the lookup's deadline stage when the lookup
  // answered after the datagram's first data byte passed stage 4.
  localparam int RING_EARLY = 4;
  localparam int LOOKUP_DUE = DELAY - 7;
  localparam int DUE = DELAY - 2;
  localparam int SPLICE = DELAY - 1;

  // fields of a delay line entry; the final-byte tag is carried only as far as the write ring
  localparam int F_VALID = 0;
  localparam int F_DATA = 1;
  localparam int F_LAST = 9;
  localparam int F_ERROR = 10;
  localparam int F_TAG_DATA = 11;
  localparam int F_TAG_COUNT_LOW = 12;
  localparam int F_TAG_CONTEXT = 13;
  localparam int F_TAG_FINAL = 14;
  localparam int WIDTH = 15;

  // parser at the input register
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_error;
  logic        tag_data;
  logic        tag_final;
  logic        tag_count_low;
  logic        tag_context;
  logic        lookup_new;
  logic        lookup_profinet;
  logic [1:0]  lookup_command;
  logic        lookup_first;
  logic [1:0]  lookup_bank;
  logic [8:0]  lookup_row;
  logic [21:0] lookup_tag;
  logic        length_valid;
  logic [10:0] length_value;
  logic        frame_event;
  logic        drop_event;
  logic        context_free;
  logic        context_next;

  fdb_port_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .enable(enable),
    .context_free(context_free),
    .context_next(context_next),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .byte_error(byte_error),
    .tag_data(tag_data),
    .tag_final(tag_final),
    .tag_count_low(tag_count_low),
    .tag_context(tag_context),
    .lookup_new(lookup_new),
    .lookup_profinet(lookup_profinet),
    .lookup_command(lookup_command),
    .lookup_first(lookup_first),
    .lookup_bank(lookup_bank),
    .lookup_row(lookup_row),
    .lookup_tag(lookup_tag),
    .length_valid(length_valid),
    .length_value(length_value),
    .frame_event(frame_event),
    .drop_event(drop_event)
  );

  // delay line from stage 2 to stage DELAY-1
  logic [WIDTH-1:0]                          line_in;
  logic [LOOKUP_DUE-2:0][WIDTH-1:0]          early;
  logic [DUE-LOOKUP_DUE-1:0][WIDTH-2:0]      middle;
  logic [WIDTH-2:0]                          late_in;
  logic [SPLICE-DUE-1:0][WIDTH-2:0]          late;

  assign line_in = {tag_final, tag_context, tag_count_low, tag_data, byte_error, byte_last, byte_data, byte_valid};

  fdb_port_delay #(
    .WIDTH(WIDTH),
    .STAGES(LOOKUP_DUE - 1)
  ) u_delay_early (
    .clk(clk),
    .rst_n(rst_n),
    .in(line_in),
    .stage(early)
  );

  fdb_port_delay #(
    .WIDTH(WIDTH - 1),
    .STAGES(DUE - LOOKUP_DUE)
  ) u_delay_middle (
    .clk(clk),
    .rst_n(rst_n),
    .in(early[LOOKUP_DUE-2][WIDTH-2:0]),
    .stage(middle)
  );

  // read bytes are spliced on the way to the last stage
  logic        read_hit;
  logic [7:0]  read_byte;

  always_comb begin
    late_in = middle[DUE-LOOKUP_DUE-1];
    if (read_hit) begin
      late_in[F_DATA +: 8] = read_byte;
    end
  end

  fdb_port_delay #(
    .WIDTH(WIDTH - 1),
    .STAGES(SPLICE - DUE)
  ) u_delay_late (
    .clk(clk),
    .rst_n(rst_n),
    .in(late_in),
    .stage(late)
  );

  // taps by stage. A datagram's data bytes are contiguous and datagrams lie at least twelve bytes
  // apart, so its first data byte is the one whose older neighbour (a stage further) carries no
  // data tag, and its last the one whose younger neighbour carries none.
  logic [WIDTH-1:0]  ring_tap;
  logic              ring_tap_first;
  logic [WIDTH-1:0]  due_tap;
  logic              due_lookup;
  logic [WIDTH-2:0]  track_tap;
  logic              track_first;
  logic [WIDTH-2:0]  check_tap;
  logic              check_first;
  logic              check_final;
  logic [WIDTH-2:0]  splice_tap;
  logic              splice_count_high;
  logic              count_low_before;

  assign ring_tap = early[RING_EARLY-2];
  assign ring_tap_first = ring_tap[F_TAG_DATA] && !early[RING_EARLY-1][F_TAG_DATA];
  assign due_tap = early[LOOKUP_DUE-2];
  // a lookup is due at the first data byte, or at the working counter when there is no data
  assign due_lookup = (due_tap[F_TAG_DATA] || due_tap[F_TAG_COUNT_LOW]) && !middle[0][F_TAG_DATA];
  assign track_tap = middle[DUE-LOOKUP_DUE-2];
  assign track_first = track_tap[F_TAG_DATA] && !middle[DUE-LOOKUP_DUE-1][F_TAG_DATA];
  assign check_tap = middle[DUE-LOOKUP_DUE-1];
  assign check_first = check_tap[F_TAG_DATA] && !late[0][F_TAG_DATA];
  assign check_final = check_tap[F_TAG_DATA] && !track_tap[F_TAG_DATA];
  assign splice_tap = late[SPLICE-DUE-1];
  // the working counter's high byte follows its low byte within the frame
  assign splice_count_high = count_low_before && splice_tap[F_VALID];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low_before <= 1'b0;
    end else begin
      count_low_before <= splice_tap[F_TAG_COUNT_LOW] && !splice_tap[F_LAST];
    end
  end

  // lookups and datagram contexts
  logic [3:0]        response_valid;
  logic [3:0][2:0]   response_id;
  logic [3:0][63:0]  slot_data;
  logic [3:0]        slot_loaded;
  logic [3:0]        response_hit;
  logic [3:0]        response_error;
  logic [3:0][35:0]  response_entry;
  logic              new_sent;
  logic              pending_sent;
  logic [2:0]        sent_id;
  logic              pending_valid;
  logic [1:0]        pending_bank;
  logic [8:0]        pending_row;
  logic [21:0]       pending_tag;
  logic [1:0]        fail;
  logic              end_valid;
  logic              end_context;
  logic              start_valid;
  logic              start_context;
  logic [1:0]        start_command;
  logic [11:0]       start_word;
  logic [2:0]        start_lane;
  logic [11:0]       start_last_word;
  logic [2:0]        start_last_lane;
  logic              start_two_words;
  logic              start_three_words;
  logic [1:0]        processed;
  logic [1:0]        on_time;
  logic [1:0][1:0]   increment;
  logic [2:0]        lane;
  logic [1:0]        bank;
  logic [1:0][1:0]   command;
  logic              mask_set;
  logic [7:0]        mask_value;
  logic              lookup_late;
  logic              length_event;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      response_entry[b] = slot_data[b][40:5];
    end
  end

  fdb_port_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .context_free(context_free),
    .context_next(context_next),
    .lookup_new(lookup_new),
    .lookup_profinet(lookup_profinet),
    .lookup_command(lookup_command),
    .lookup_first(lookup_first),
    .lookup_bank(lookup_bank),
    .lookup_row(lookup_row),
    .lookup_tag(lookup_tag),
    .length_valid(length_valid),
    .length_value(length_value),
    .new_sent(new_sent),
    .pending_sent(pending_sent),
    .sent_id(sent_id),
    .pending_valid(pending_valid),
    .pending_bank(pending_bank),
    .pending_row(pending_row),
    .pending_tag(pending_tag),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_entry(response_entry),
    .response_loaded(slot_loaded),
    .response_hit(response_hit),
    .due_valid(due_lookup),
    .due_context(due_tap[F_TAG_CONTEXT]),
    .check_valid(check_tap[F_VALID]),
    .check_last(check_tap[F_LAST]),
    .check_count_low(check_tap[F_TAG_COUNT_LOW]),
    .check_context(check_tap[F_TAG_CONTEXT]),
    .splice_valid(splice_tap[F_VALID]),
    .splice_last(splice_tap[F_LAST]),
    .splice_count_high(splice_count_high),
    .splice_context(splice_tap[F_TAG_CONTEXT]),
    .fail(fail),
    .end_valid(end_valid),
    .end_context(end_context),
    .start_valid(start_valid),
    .start_context(start_context),
    .start_command(start_command),
    .start_word(start_word),
    .start_lane(start_lane),
    .start_last_word(start_last_word),
    .start_last_lane(start_last_lane),
    .start_two_words(start_two_words),
    .start_three_words(start_three_words),
    .processed(processed),
    .on_time(on_time),
    .increment(increment),
    .lane(lane),
    .bank(bank),
    .command(command),
    .mask_set(mask_set),
    .mask_value(mask_value),
    .lookup_late(lookup_late),
    .length_event(length_event)
  );

  // image reads and the read buffer
  logic              direct_valid;
  logic [11:0]       direct_word;
  logic              direct_sent;
  logic [3:0]        slot_valid;
  logic [11:0]       slot_base;
  logic [3:0]        slot_sent;
  logic [1:0]        reads;
  logic              read_late;
  logic              read_late_context;
  logic              write_context;
  logic [1:0]        order_block;
  logic [1:0]        write_valid;
  logic [1:0][11:0]  write_word;
  logic [1:0][7:0]   write_mask;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      reads[c] = processed[c] && command[c][0];
    end
  end

  fdb_port_readbuf u_readbuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_context(start_context),
    .start_reads(start_command[0]),
    .start_word(start_word),
    .start_last_word(start_last_word),
    .start_two_words(start_two_words),
    .start_three_words(start_three_words),
    .direct_valid(direct_valid),
    .direct_word(direct_word),
    .direct_sent(direct_sent),
    .slot_valid(slot_valid),
    .slot_base(slot_base),
    .slot_sent(slot_sent),
    .sent_id(sent_id),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .slot_data(slot_data),
    .slot_loaded(slot_loaded),
    .reads(reads),
    .lane(lane),
    .bank(bank),
    .end_valid(end_valid),
    .end_context(end_context),
    .track_data(track_tap[F_TAG_DATA]),
    .track_first(track_first),
    .check_data(check_tap[F_TAG_DATA]),
    .check_first(check_first),
    .check_final(check_final),
    .check_last(check_tap[F_VALID] && check_tap[F_LAST]),
    .check_context(check_tap[F_TAG_CONTEXT]),
    .splice_hit(read_hit),
    .splice_byte(read_byte),
    .read_late(read_late),
    .read_late_context(read_late_context),
    .order_context(write_context),
    .order_word(write_word),
    .order_block(order_block)
  );

  // image writes
  logic              write_select;
  logic [63:0]       write_data;
  logic [1:0]        write_sent;
  logic [1:0]        write_late;

  fdb_port_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .early_data(ring_tap[F_TAG_DATA]),
    .early_first(ring_tap_first),
    .early_final(ring_tap[F_TAG_FINAL]),
    .early_context(ring_tap[F_TAG_CONTEXT]),
    .early_byte(ring_tap[F_DATA +: 8]),
    .due_data(due_tap[F_TAG_DATA]),
    .due_final(due_tap[F_TAG_FINAL]),
    .due_context(due_tap[F_TAG_CONTEXT]),
    .due_byte(due_tap[F_DATA +: 8]),
    .lookup_new(lookup_new),
    .lookup_context(context_next),
    .start_valid(start_valid),
    .start_context(start_context),
    .start_command(start_command),
    .start_word(start_word),
    .start_lane(start_lane),
    .start_last_lane(start_last_lane),
    .end_valid(end_valid),
    .end_context(end_context),
    .write_context(write_context),
    .candidate_valid(write_valid),
    .candidate_word(write_word),
    .candidate_mask(write_mask),
    .select(write_select),
    .select_data(write_data),
    .sent(write_sent),
    .order_block(order_block),
    .write_late(write_late)
  );

  // request issue, credits and response registers
  logic [3:0]        ticket_late;
  logic [3:0]        answer_lookup;
  logic [3:0]        answer_read;
  logic [3:0][4:0]   answer_latency;

  fdb_port_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_op(req_op),
    .req_index(req_index),
    .req_mask(req_mask),
    .req_data(req_data),
    .req_id(req_id),
    .credit(credit),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_hit(rsp_hit),
    .rsp_error(rsp_error),
    .response_valid(response_valid),
    .response_id(response_id),
    .response_hit(response_hit),
    .response_error(response_error),
    .pending_valid(pending_valid),
    .pending_bank(pending_bank),
    .pending_row(pending_row),
    .pending_tag(pending_tag),
    .new_valid(lookup_new),
    .new_bank(lookup_bank),
    .new_row(lookup_row),
    .new_tag(lookup_tag),
    .slot_valid(slot_valid),
    .slot_base(slot_base),
    .direct_valid(direct_valid),
    .direct_word(direct_word),
    .write_valid(write_valid),
    .write_word(write_word),
    .write_mask(write_mask),
    .write_data(write_data),
    .write_context(write_context),
    .write_select(write_select),
    .pending_sent(pending_sent),
    .new_sent(new_sent),
    .slot_sent(slot_sent),
    .direct_sent(direct_sent),
    .write_sent(write_sent),
    .sent_id(sent_id),
    .end_valid(end_valid),
    .end_context(end_context),
    .write_late(ticket_late),
    .answer_lookup(answer_lookup),
    .answer_read(answer_read),
    .answer_latency(answer_latency)
  );

  // late and cancelled accesses keep the working counter of their datagram
  logic [3:0] late_count;

  always_comb begin
    fail = '0;
    if (read_late) begin
      fail[read_late_context] = 1'b1;
    end
    if (write_late != 2'd0) begin
      fail[write_context] = 1'b1;
    end
    if (ticket_late != 4'd0) begin
      fail[end_context] = 1'b1;
    end
    late_count = {3'd0, lookup_late} + {3'd0, read_late} + {2'd0, write_late} + ticket_late;
  end

  // working counter and output registers
  fdb_port_output #(
    .PORT(PORT)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .reset_late_n(reset_late_n),
    .splice_valid(splice_tap[F_VALID]),
    .splice_data(splice_tap[F_DATA +: 8]),
    .splice_last(splice_tap[F_LAST]),
    .splice_error(splice_tap[F_ERROR]),
    .splice_count_low(splice_tap[F_TAG_COUNT_LOW]),
    .splice_count_high(splice_count_high),
    .splice_context(splice_tap[F_TAG_CONTEXT]),
    .processed(processed),
    .on_time(on_time),
    .increment(increment),
    .mask_set(mask_set),
    .mask_value(mask_value),
    .default_mask(default_mask),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_error(tx_error),
    .egress_valid(egress_valid),
    .egress_mask(egress_mask)
  );

  fdb_port_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .frame_event(frame_event),
    .drop_event(drop_event),
    .lookup_sent(new_sent || pending_sent),
    .write_sent(|write_sent),
    .frame_end(splice_tap[F_VALID] && splice_tap[F_LAST]),
    .frame_error(splice_tap[F_ERROR]),
    .length_event(length_event),
    .late_count(late_count),
    .answer_lookup(answer_lookup),
    .answer_read(answer_read),
    .answer_latency(answer_latency),
    .answer_hit(response_hit),
    .answer_error(response_error),
    .event_frame(event_frame),
    .event_lookup(event_lookup),
    .event_hit(event_hit),
    .event_miss(event_miss),
    .event_parity(event_parity),
    .event_length(event_length),
    .event_late(event_late),
    .event_rx_error_write(event_rx_error_write),
    .event_dropped(event_dropped),
    .latency_4(latency_4),
    .latency_5(latency_5),
    .latency_6(latency_6),
    .latency_7(latency_7),
    .latency_over(latency_over),
    .latency_max(latency_max)
  );

endmodule

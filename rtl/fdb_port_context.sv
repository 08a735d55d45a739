module fdb_port_context
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              context_free,
  output logic              context_next,

  input  logic              lookup_new,
  input  logic              lookup_profinet,
  input  logic [1:0]        lookup_command,
  input  logic              lookup_first,
  input  logic [1:0]        lookup_bank,
  input  logic [8:0]        lookup_row,
  input  logic [21:0]       lookup_tag,
  input  logic              length_valid,
  input  logic [10:0]       length_value,

  input  logic              new_sent,
  input  logic              pending_sent,
  input  logic [2:0]        sent_id,
  output logic              pending_valid,
  output logic [1:0]        pending_bank,
  output logic [8:0]        pending_row,
  output logic [21:0]       pending_tag,

  input  logic [3:0]        response_valid,
  input  logic [3:0][2:0]   response_id,
  input  logic [3:0][35:0]  response_entry,
  input  logic [3:0]        response_loaded,
  input  logic [3:0]        response_hit,

  input  logic              due_valid,
  input  logic              due_context,
  input  logic              check_valid,
  input  logic              check_last,
  input  logic              check_count_low,
  input  logic              check_context,
  input  logic              splice_valid,
  input  logic              splice_last,
  input  logic              splice_count_high,
  input  logic              splice_context,
  input  logic [1:0]        fail,

  output logic              end_valid,
  output logic              end_context,
  output logic              start_valid,
  output logic              start_context,
  output logic [1:0]        start_command,
  output logic [11:0]       start_word,
  output logic [2:0]        start_lane,
  output logic [11:0]       start_last_word,
  output logic [2:0]        start_last_lane,
  output logic              start_two_words,
  output logic              start_three_words,
  output logic [1:0]        processed,
  output logic [1:0]        on_time,
  output logic [1:0][1:0]   increment,
  output logic [2:0]        lane,
  output logic [1:0]        bank,
  output logic [1:0][1:0]   command,
  output logic              mask_set,
  output logic [7:0]        mask_value,
  output logic              lookup_late,
  output logic              length_event
);

  // response_entry holds entry bits 40:5

  // two datagram contexts, one in the splice while the next looks up
  logic              current;
  logic [1:0]        busy;
  logic [1:0]        ended;
  logic [1:0]        profinet;
  logic [1:0]        first;

  assign context_next = !current;
  assign context_free = !busy[context_next];

  // only one lookup is open at a time, because a lookup is made after the deadline of the one before it
  logic        pending;
  logic        sent;
  logic        owner;
  logic [2:0]  id;
  logic        length_zero;
  logic [10:0] length_less;

  // end of a datagram or of the frame at the deadline stage
  logic count_end;
  logic frame_end;

  assign count_end = check_count_low && busy[check_context] && !ended[check_context];
  assign frame_end = check_valid && check_last && busy[current] && !ended[current];
  assign end_valid = count_end || frame_end;
  assign end_context = check_count_low ? check_context : current;

  // release at the splice stage
  logic [1:0] release_now;

  always_comb begin
    release_now = '0;
    if (splice_count_high) begin
      release_now[splice_context] = 1'b1;
    end
    if (splice_valid && splice_last) begin
      release_now[current] = 1'b1;
    end
  end

  // a < b as a tree of halves, so that the length rules take a few gate levels after the entry
  // select; the default adder and compare build long carry chains here
  function automatic logic [1:0] compare(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i < 11; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int width = 2; width <= 16; width *= 2) begin
      for (int i = 0; i < 16; i += width) begin
        less[i] = less[i + width / 2] || (equal[i + width / 2] && less[i]);
        equal[i] = equal[i + width / 2] && equal[i];
      end
    end
    return {less[0], equal[0]};
  endfunction

  // lookup response, selected by a one-hot copy of pending_bank. The length rules take their own
  // copy of the select and of the fields they read, so that no other load slows them.
  logic [3:0]  pending_slot;
  logic [3:0]  rule_slot;
  logic [10:0] rule_length;
  logic [14:0] rule_offset;
  logic        match;
  logic        hit;
  logic        length_ok;
  logic        length_fits;
  logic        image_fits;
  logic        due;
  logic [35:0] entry;
  logic        answer_valid;
  logic        answer_loaded;
  logic [2:0]  answer_id;
  logic [10:0] entry_length;
  logic [14:0] entry_offset;
  logic [15:0] last_byte;
  logic [1:0]  length_compare;
  logic [1:0]  image_compare;

  always_comb begin
    entry = '0;
    hit = 1'b0;
    answer_valid = 1'b0;
    answer_loaded = 1'b0;
    answer_id = '0;
    for (int b = 0; b < 4; b++) begin
      entry = entry | ({36{pending_slot[b]}} & response_entry[b]);
      hit = hit || (pending_slot[b] && response_hit[b]);
      answer_valid = answer_valid || (pending_slot[b] && response_valid[b]);
      answer_loaded = answer_loaded || (pending_slot[b] && response_loaded[b]);
      answer_id = answer_id | ({3{pending_slot[b]}} & response_id[b]);
    end
  end

  always_comb begin
    rule_length = '0;
    rule_offset = '0;
    for (int b = 0; b < 4; b++) begin
      rule_length = rule_length | ({11{rule_slot[b]}} & response_entry[b][ENTRY_LENGTH_HIGH-5:ENTRY_LENGTH_LOW-5]);
      rule_offset = rule_offset | ({15{rule_slot[b]}} & response_entry[b][ENTRY_OFFSET_HIGH-5:ENTRY_OFFSET_LOW-5]);
    end
  end

  assign match = sent && answer_valid && answer_loaded && answer_id == id;
  assign entry_length = entry[ENTRY_LENGTH_HIGH-5:ENTRY_LENGTH_LOW-5];
  assign entry_offset = entry[ENTRY_OFFSET_HIGH-5:ENTRY_OFFSET_LOW-5];

  // L <= N and O + L <= 32768. The second is O + (L - 1) < 32768, which fails only when
  // O[14:11] is all ones and O[10:0] > ~(L - 1).
  assign last_byte = {1'b0, entry_offset} + {5'd0, length_less};
  assign length_compare = compare(length_less, rule_length);
  assign image_compare = compare(~length_less, rule_offset[10:0]);
  assign length_fits = length_compare[1];
  assign image_fits = rule_offset[14:11] != 4'hf || !image_compare[1];
  assign length_ok = length_zero || (length_fits && image_fits);
  assign due = (due_valid && due_context == owner) || (end_valid && end_context == owner);
  assign pending_valid = pending && !due;

  assign start_context = owner;
  assign start_command = command[owner];
  assign start_word = entry_offset[14:3];
  assign start_lane = entry_offset[2:0];
  assign start_last_word = last_byte[14:3];
  assign start_last_lane = last_byte[2:0];
  // the word count from the first lane and L - 1 alone, ahead of the full sum
  assign start_two_words = length_less[10:3] != 8'd0 || {1'b0, length_less[2:0]} + {1'b0, entry_offset[2:0]} > 4'd7;
  assign start_three_words = length_less[10:4] != 7'd0 || {1'b0, length_less[3:0]} + {2'b0, entry_offset[2:0]} > 5'd15;
  // a lookup can answer in the cycle in which a frame cut before the datagram's data ends it; such a
  // datagram has nothing left to read or write, so it starts nothing
  assign start_valid = match && hit && length_ok && !profinet[owner] && command[owner] != 2'd0 && !length_zero
                       && !(end_valid && end_context == owner);

  assign mask_set = match && hit && first[owner];
  assign mask_value = entry[ENTRY_MASK_HIGH-5:ENTRY_MASK_LOW-5];

  assign lookup_late = due && (pending || sent) && !match;
  assign length_event = match && hit && !length_ok && !profinet[owner];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      busy <= '0;
      ended <= '0;
      profinet <= '0;
      first <= '0;
      command <= '0;
      processed <= '0;
      on_time <= '0;
      increment <= '0;
      lane <= '0;
      bank <= '0;
      pending <= 1'b0;
      sent <= 1'b0;
      owner <= 1'b0;
      id <= '0;
      length_zero <= 1'b1;
      length_less <= '0;
      pending_bank <= '0;
      pending_slot <= 4'b0001;
      rule_slot <= 4'b0001;
      pending_row <= '0;
      pending_tag <= '0;
    end else begin
      if (pending_sent) begin
        pending <= 1'b0;
        sent <= 1'b1;
        id <= sent_id;
      end

      if (match) begin
        sent <= 1'b0;
        processed[owner] <= hit && length_ok && !profinet[owner];
        increment[owner] <= entry[ENTRY_INCREMENT_HIGH-5:ENTRY_INCREMENT_LOW-5];
        lane <= entry_offset[2:0];
        bank <= entry_offset[4:3];
      end else if (due) begin
        pending <= 1'b0;
        sent <= 1'b0;
      end

      for (int c = 0; c < 2; c++) begin
        if (fail[c]) begin
          on_time[c] <= 1'b0;
        end
        if (end_valid && end_context == 1'(c)) begin
          ended[c] <= 1'b1;
        end
        if (release_now[c]) begin
          busy[c] <= 1'b0;
        end
      end

      // the length arrives after the lookup of its datagram was made
      if (length_valid) begin
        length_zero <= length_value == 11'd0;
        length_less <= length_value - 11'd1;
      end

      if (lookup_new) begin
        current <= context_next;
        busy[context_next] <= 1'b1;
        ended[context_next] <= 1'b0;
        profinet[context_next] <= lookup_profinet;
        command[context_next] <= lookup_command;
        first[context_next] <= lookup_first;
        processed[context_next] <= 1'b0;
        on_time[context_next] <= 1'b1;
        pending <= !new_sent;
        sent <= new_sent;
        owner <= context_next;
        id <= sent_id;
        length_zero <= 1'b1;
        length_less <= '0;
        pending_bank <= lookup_bank;
        pending_slot <= 4'b0001 << lookup_bank;
        rule_slot <= 4'b0001 << lookup_bank;
        pending_row <= lookup_row;
        pending_tag <= lookup_tag;
      end
    end
  end

  // the one-hot selects follow pending_bank, and the length rules agree with the plain sum
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending_slot == 4'b0001 << pending_bank);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rule_slot == pending_slot);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   match |-> length_ok == (length_zero || (length_less < entry_length && !last_byte[15])));

  // the entry of an open lookup always finds its slot open
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sent && response_valid[pending_bank] && response_id[pending_bank] == id
                   |-> response_loaded[pending_bank]);

  // a new lookup never overtakes an open one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lookup_new |-> (!pending && !sent) || due || match);

endmodule

module fdb_port_issue
  import fdb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  output logic              req_valid,
  output logic [1:0]        req_bank,
  output logic [2:0]        req_op,
  output logic [9:0]        req_index,
  output logic [7:0]        req_mask,
  output logic [63:0]       req_data,
  output logic [2:0]        req_id,
  input  logic [3:0]        credit,

  input  logic [3:0]        rsp_valid,
  input  logic [11:0]       rsp_id,
  input  logic [3:0]        rsp_hit,
  input  logic [3:0]        rsp_error,

  output logic [3:0]        response_valid,
  output logic [3:0][2:0]   response_id,
  output logic [3:0]        response_hit,
  output logic [3:0]        response_error,

  input  logic              pending_valid,
  input  logic [1:0]        pending_bank,
  input  logic [8:0]        pending_row,
  input  logic [21:0]       pending_tag,
  input  logic              new_valid,
  input  logic [1:0]        new_bank,
  input  logic [8:0]        new_row,
  input  logic [21:0]       new_tag,
  input  logic [3:0]        slot_valid,
  input  logic [11:0]       slot_base,
  input  logic              direct_valid,
  input  logic [11:0]       direct_word,
  input  logic [1:0]        write_valid,
  input  logic [1:0][11:0]  write_word,
  input  logic [1:0][7:0]   write_mask,
  input  logic [63:0]       write_data,
  input  logic              write_context,
  output logic              write_select,

  output logic              pending_sent,
  output logic              new_sent,
  output logic [3:0]        slot_sent,
  output logic              direct_sent,
  output logic [1:0]        write_sent,
  output logic [2:0]        sent_id,

  input  logic              end_valid,
  input  logic              end_context,
  output logic [3:0]        write_late,

  output logic [3:0]        answer_lookup,
  output logic [3:0]        answer_read,
  output logic [3:0][4:0]   answer_latency
);

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  // response fields of every slot, loaded in every cycle; the data goes to the read buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      response_id <= '0;
      response_hit <= '0;
      response_error <= '0;
    end else begin
      response_valid <= rsp_valid;
      for (int b = 0; b < 4; b++) begin
        response_id[b] <= rsp_id[3*b +: 3];
        response_hit[b] <= rsp_hit[b];
        response_error[b] <= rsp_error[b];
      end
    end
  end

  // credits and tickets
  logic [3:0][2:0] credit_count;
  logic [3:0]      credit_ok;
  logic [7:0]      ticket_busy;
  logic [7:0][1:0] ticket_kind;
  logic [7:0]      ticket_live;
  logic [7:0]      ticket_context;
  logic [7:0][4:0] ticket_age;
  logic            id_free;
  logic [2:0]      free_id;

  logic [3:0]      credit_spent;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_spent[b] = req_valid && req_bank == 2'(b);
      credit_ok[b] = credit_count[b] > {2'd0, credit_spent[b]};
    end
    id_free = !(&ticket_busy);
    free_id = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!ticket_busy[i]) begin
        free_id = 3'(i);
      end
    end
  end

  // request choice: lookups, then reads, then writes, oldest first within each kind
  logic       pending_ok;
  logic       new_ok;
  logic [3:0] slot_ok;
  logic [3:0] slot_pick;
  logic [1:0] pick_offset;
  logic [2:0] pick_slot;
  logic [9:0] pick_row;
  logic       direct_ok;
  logic [1:0] write_ok;

  // the read slots hold words slot_base-4 to slot_base-1, so the oldest is in bank slot_base[1:0]
  always_comb begin
    pending_ok = pending_valid && credit_ok[pending_bank];
    new_ok = new_valid && credit_ok[new_bank];
    for (int b = 0; b < 4; b++) begin
      slot_ok[b] = slot_valid[b] && credit_ok[b];
    end
    pick_offset = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (slot_ok[2'(slot_base[1:0] + 2'(i))]) begin
        pick_offset = 2'(i);
      end
    end
    pick_slot = {1'b0, slot_base[1:0]} + {1'b0, pick_offset};
    pick_row = pick_slot[2] ? slot_base[11:2] : slot_base[11:2] - 10'd1;
    slot_pick = 4'b0001 << pick_slot[1:0];
    direct_ok = direct_valid && credit_ok[direct_word[1:0]];
    for (int k = 0; k < 2; k++) begin
      write_ok[k] = write_valid[k] && credit_ok[write_word[k][1:0]];
    end
  end

  logic choose_pending;
  logic choose_new;
  logic choose_slot;
  logic choose_direct;
  logic choose_write;
  logic grant;

  assign choose_pending = pending_ok;
  assign choose_new = !choose_pending && new_ok;
  assign choose_slot = !choose_pending && !new_ok && (|slot_ok);
  assign choose_direct = !choose_pending && !new_ok && !(|slot_ok) && direct_ok;
  assign choose_write = !choose_pending && !new_ok && !(|slot_ok) && !direct_ok && (|write_ok);
  assign grant = id_free && (choose_pending || choose_new || choose_slot || choose_direct || choose_write);

  assign write_select = !write_ok[0];
  assign sent_id = free_id;

  assign pending_sent = id_free && choose_pending;

  assign new_sent = id_free && choose_new;
  assign slot_sent = (id_free && choose_slot) ? slot_pick : 4'd0;
  assign direct_sent = id_free && choose_direct;
  assign write_sent = (id_free && choose_write) ? {!write_ok[0], write_ok[0]} : 2'd0;

  // fields of the chosen request
  logic [1:0]  next_bank;
  logic [2:0]  next_op;
  logic [9:0]  next_index;
  logic [7:0]  next_mask;
  logic [63:0] next_data;
  logic [1:0]  next_kind;
  logic [11:0] access_word;

  always_comb begin
    access_word = write_word[write_select];
    if (choose_slot) begin
      access_word = {pick_row, pick_slot[1:0]};
    end else if (choose_direct) begin
      access_word = direct_word;
    end

    next_bank = access_word[1:0];
    next_op = OP_IMAGE_READ;
    next_index = {access_word[2], access_word[11:3]};
    next_mask = '0;
    next_data = '0;
    next_kind = KIND_READ;
    if (choose_pending) begin
      next_bank = pending_bank;
      next_op = OP_LOOKUP;
      next_index = {1'b0, pending_row};
      next_data = {42'd0, pending_tag};
      next_kind = KIND_LOOKUP;
    end else if (choose_new) begin
      next_bank = new_bank;
      next_op = OP_LOOKUP;
      next_index = {1'b0, new_row};
      next_data = {42'd0, new_tag};
      next_kind = KIND_LOOKUP;
    end else if (choose_write) begin
      next_op = OP_IMAGE_WRITE;
      next_mask = write_mask[write_select];
      next_data = write_data;
      next_kind = KIND_WRITE;
    end
  end

  logic request_clk;

  fdb_clock_gate u_request_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_bank <= '0;
      req_op <= '0;
      req_index <= '0;
      req_mask <= '0;
      req_data <= '0;
      req_id <= '0;
    end else begin
      req_bank <= next_bank;
      req_op <= next_op;
      req_index <= next_index;
      req_mask <= next_mask;
      req_data <= next_data;
      req_id <= free_id;
    end
  end

  // the request register spends its credit at the edge after it loads, and credit_ok counts it before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit_count[b] <= credit_count[b] - {2'd0, credit_spent[b]} + {2'd0, credit[b]};
      end
    end
  end

  // tickets follow every request from its send to its response
  logic [7:0] ticket_answered;
  logic [7:0] ticket_late;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ticket_answered[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (response_valid[b] && response_id[b] == 3'(i)) begin
          ticket_answered[i] = 1'b1;
        end
      end
      ticket_late[i] = end_valid && ticket_busy[i] && ticket_live[i] && ticket_context[i] == end_context
                       && !ticket_answered[i];
    end
  end

  always_comb begin
    write_late = '0;
    for (int i = 0; i < 8; i++) begin
      write_late = write_late + {3'd0, ticket_late[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticket_busy <= '0;
      ticket_kind <= '0;
      ticket_live <= '0;
      ticket_context <= '0;
      ticket_age <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (ticket_answered[i]) begin
          ticket_busy[i] <= 1'b0;
          ticket_live[i] <= 1'b0;
        end
        if (ticket_late[i]) begin
          ticket_live[i] <= 1'b0;
        end
        if (ticket_busy[i] && ticket_age[i] != 5'd31) begin
          ticket_age[i] <= ticket_age[i] + 5'd1;
        end
        if (grant && free_id == 3'(i)) begin
          ticket_busy[i] <= 1'b1;
          ticket_kind[i] <= next_kind;
          ticket_live[i] <= next_kind == KIND_WRITE;
          ticket_context[i] <= write_context;
          ticket_age[i] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      answer_lookup[b] = response_valid[b] && ticket_busy[response_id[b]]
                         && ticket_kind[response_id[b]] == KIND_LOOKUP;
      answer_read[b] = response_valid[b] && ticket_busy[response_id[b]]
                       && ticket_kind[response_id[b]] == KIND_READ;
      answer_latency[b] = ticket_age[response_id[b]];
    end
  end

endmodule

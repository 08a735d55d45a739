module fdb_bank_queue
  import fdb_pkg::*;
#(
  parameter int REQUESTER = 0,
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // request of this requester
  input  logic                                   in_valid,
  input  logic [OP_WIDTH-1:0]                    in_op,
  input  logic [INDEX_WIDTH-1:0]                 in_index,
  input  logic [MASK_WIDTH-1:0]                  in_mask,
  input  logic [DATA_WIDTH-1:0]                  in_data,
  input  logic [ID_WIDTH-1:0]                    in_id,

  // own state, seen by the other queues
  output logic [11:0]                            arrival_target,
  output logic [DEPTH-1:0]                       tail,
  output logic [DEPTH-1:0]                       vacant,
  output logic [DEPTH-1:0]                       slot_valid,
  output logic [DEPTH-1:0][11:0]                 slot_target,

  // state of every queue
  input  logic [REQUESTERS-1:0]                  all_arrival_valid,
  input  logic [REQUESTERS-1:0][11:0]            all_arrival_target,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]       all_tail,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]       all_granted,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]       all_slot_valid,
  input  logic [REQUESTERS-1:0][DEPTH-1:0][11:0] all_slot_target,

  // head
  input  logic                                   pop,
  output logic [DEPTH-1:0]                       head,
  output logic                                   head_valid,
  output logic                                   head_pending,
  output logic                                   head_write,
  output logic [2:0]                             head_sram,
  output logic [8:0]                             head_row,

  // read of a granted slot in the cycle after its grant, zero when no slot is selected
  input  logic [DEPTH-1:0]                       read_slot,
  output logic [OP_WIDTH-1:0]                    read_op,
  output logic [11:0]                            read_target,
  output logic [ID_WIDTH-1:0]                    read_id,
  output logic [DATA_WIDTH-1:0]                  read_data,
  output logic [MASK_WIDTH-1:0]                  read_lanes
);

  // a target is {SRAM one-hot (image 1, image 0, table), row}; reserved operations have none
  function automatic logic [11:0] target_of(input logic [OP_WIDTH-1:0] op,
                                            input logic [INDEX_WIDTH-1:0] index);
    logic [2:0] sram;
    case (op)
      OP_LOOKUP, OP_ENTRY_READ, OP_ENTRY_WRITE: sram = 3'b001;
      OP_IMAGE_READ, OP_IMAGE_WRITE: sram = {index[9], !index[9], 1'b0};
      default: sram = 3'b000;
    endcase
    return {sram, index[8:0]};
  endfunction

  function automatic logic same_word(input logic [11:0] a, input logic [11:0] b);
    return |(a[11:9] & b[11:9]) && a[8:0] == b[8:0];
  endfunction

  logic [MASK_WIDTH-1:0] in_lanes;

  always_comb begin
    case (in_op)
      OP_IMAGE_WRITE: in_lanes = in_mask;
      OP_ENTRY_WRITE: in_lanes = '1;
      default: in_lanes = '0;
    endcase
  end

  assign arrival_target = target_of(in_op, in_index);

  // pointers; the arbiter sees a flag of its own rather than the widely read slot valid bits
  logic [DEPTH-1:0] enqueue;
  logic [DEPTH-1:0] granted;
  logic [DEPTH-1:0] slot_valid_next;
  logic             occupied_q;
  logic             single;

  assign enqueue = {DEPTH{in_valid}} & tail;
  assign granted = {DEPTH{pop}} & head;
  assign slot_valid_next = (slot_valid & ~granted) | enqueue;
  assign single = slot_valid == head;

  // the empty tail slot takes the next request; registers that note the order of arrivals load
  // while it is empty, so that the request valid reaches none of them
  assign vacant = tail & ~slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      slot_valid <= '0;
      occupied_q <= 1'b0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (in_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      slot_valid <= slot_valid_next;
      occupied_q <= in_valid || (occupied_q && !(pop && single));
    end
  end

  // older queued or same-cycle entries of other queues that target the same word
  logic [REQUESTERS-1:0][DEPTH-1:0] depend_set;

  for (genvar q = 0; q < REQUESTERS; q++) begin : g_compare
    if (q < REQUESTER) begin : g_earlier
      logic arrival_match;

      assign arrival_match = all_arrival_valid[q] && same_word(all_arrival_target[q], arrival_target);

      for (genvar t = 0; t < DEPTH; t++) begin : g_entry
        logic stored_match;
        assign stored_match = all_slot_valid[q][t] && same_word(all_slot_target[q][t], arrival_target);
        assign depend_set[q][t] = stored_match || (arrival_match && all_tail[q][t]);
      end
    end else if (q > REQUESTER) begin : g_later
      for (genvar t = 0; t < DEPTH; t++) begin : g_entry
        assign depend_set[q][t] = all_slot_valid[q][t] && same_word(all_slot_target[q][t], arrival_target);
      end
    end else begin : g_own
      assign depend_set[q] = '0;
    end
  end

  // slots
  logic [DEPTH-1:0][OP_WIDTH-1:0]    slot_op;
  logic [DEPTH-1:0][MASK_WIDTH-1:0]  slot_lanes;
  logic [DEPTH-1:0][DATA_WIDTH-1:0]  slot_data;
  logic [DEPTH-1:0][ID_WIDTH-1:0]    slot_id;
  logic [DEPTH-1:0]                  slot_pending;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic                   slot_clk;
    logic [OP_WIDTH-1:0]    op_q;
    logic [INDEX_WIDTH-1:0] index_q;
    logic [MASK_WIDTH-1:0]  lanes_q;
    logic [DATA_WIDTH-1:0]  data_q;
    logic [ID_WIDTH-1:0]    id_q;
    logic [REQUESTERS-1:0][DEPTH-1:0] waiting;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_q <= '0;
        index_q <= '0;
        lanes_q <= '0;
        data_q <= '0;
        id_q <= '0;
      end else begin
        op_q <= in_op;
        index_q <= in_index;
        lanes_q <= in_lanes;
        data_q <= in_data;
        id_q <= in_id;
      end
    end

    // dependency bits load while the slot waits empty at the tail and clear at the edge that grants
    // the slot they name; an entry granted at the edge that queues this one is no dependency
    for (genvar q = 0; q < REQUESTERS; q++) begin : g_queue
      for (genvar t = 0; t < DEPTH; t++) begin : g_entry
        if (q == REQUESTER) begin : g_own
          assign waiting[q][t] = 1'b0;
        end else begin : g_other
          logic depend_q;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              depend_q <= 1'b0;
            end else if (vacant[s]) begin
              depend_q <= depend_set[q][t] && !all_granted[q][t];
            end else if (all_granted[q][t]) begin
              depend_q <= 1'b0;
            end
          end

          assign waiting[q][t] = depend_q;
        end
      end
    end

    assign slot_op[s] = op_q;
    assign slot_lanes[s] = lanes_q;
    assign slot_data[s] = data_q;
    assign slot_id[s] = id_q;
    assign slot_target[s] = target_of(op_q, index_q);
    assign slot_pending[s] = |waiting;
  end

  // class and target of the head entry in registers of their own, so that the arbiter sees no slot
  // multiplexer and the grant only picks between the held head and the entry after it
  function automatic logic is_write(input logic [OP_WIDTH-1:0] op);
    return op == OP_IMAGE_WRITE || op == OP_ENTRY_WRITE;
  endfunction

  logic [DEPTH-1:0] after_head;
  logic [DEPTH-1:0] after_valid;
  logic             after_write;
  logic [11:0]      after_target;
  logic             head_write_q;
  logic [11:0]      head_target_q;

  assign after_head = {head[DEPTH-2:0], head[DEPTH-1]};
  assign after_valid = after_head & slot_valid;

  // the entry after the head, or the arriving request when that slot is empty
  always_comb begin
    after_write = is_write(in_op);
    after_target = arrival_target;
    if (|after_valid) begin
      after_write = 1'b0;
      after_target = '0;
      for (int s = 0; s < DEPTH; s++) begin
        after_write |= after_valid[s] && is_write(slot_op[s]);
        after_target |= {12{after_valid[s]}} & slot_target[s];
      end
    end
  end

  // an empty queue takes the arriving request as its head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_write_q <= 1'b0;
      head_target_q <= '0;
    end else if (pop) begin
      head_write_q <= after_write;
      head_target_q <= after_target;
    end else if (!occupied_q) begin
      head_write_q <= is_write(in_op);
      head_target_q <= arrival_target;
    end
  end

  assign head_valid = occupied_q;
  assign head_pending = |(head & slot_pending);
  assign head_write = head_write_q;
  assign head_row = head_target_q[8:0];
  assign head_sram = head_target_q[11:9];

  // granted slot
  always_comb begin
    read_op = '0;
    read_target = '0;
    read_id = '0;
    read_data = '0;
    read_lanes = '0;
    for (int s = 0; s < DEPTH; s++) begin
      read_op |= {OP_WIDTH{read_slot[s]}} & slot_op[s];
      read_target |= {12{read_slot[s]}} & slot_target[s];
      read_id |= {ID_WIDTH{read_slot[s]}} & slot_id[s];
      read_data |= {DATA_WIDTH{read_slot[s]}} & slot_data[s];
      read_lanes |= {MASK_WIDTH{read_slot[s]}} & slot_lanes[s];
    end
  end

  // inputs that this queue does not compare against
  logic unused_inputs;
  assign unused_inputs = ^{all_arrival_valid, all_arrival_target, all_tail, all_granted[REQUESTER],
                           all_slot_valid[REQUESTER], all_slot_target[REQUESTER], depend_set[REQUESTER]};

endmodule

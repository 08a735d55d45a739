module fdb_bank_arbiter
  import fdb_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // queue heads
  input  logic [REQUESTERS-1:0]               head_valid,
  input  logic [REQUESTERS-1:0]               head_pending,
  input  logic [PORTS-1:0]                    head_write,
  input  logic [REQUESTERS-1:0][2:0]          head_sram,
  input  logic [REQUESTERS-1:0][8:0]          head_row,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]    head,
  input  logic [PORTS-1:0][DEPTH-1:0]         vacant,

  // SRAMs that write back at the next edge
  input  logic [2:0]                          write_back,

  output logic [2:0]                          request_sram,
  output logic [REQUESTERS-1:0]               grant,
  output logic [REQUESTERS-1:0][DEPTH-1:0]    grant_slot,
  output logic [2:0][8:0]                     sram_row
);

  // age matrix of the port slots: older[a][b] when the head of port a arrived before the head of port b
  logic [PORTS-1:0][PORTS-1:0] older;

  for (genvar a = 0; a < PORTS; a++) begin : g_row
    for (genvar b = 0; b < PORTS; b++) begin : g_column
      if (a < b) begin : g_stored
        // before_q[s][t]: slot s of queue a arrived before slot t of queue b, a tie going to a.
        // the bit follows the empty tail slots and holds the order once both are filled
        logic [DEPTH-1:0][DEPTH-1:0] before_q;
        logic [DEPTH-1:0][DEPTH-1:0] heads;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            before_q <= '0;
          end else begin
            for (int s = 0; s < DEPTH; s++) begin
              for (int t = 0; t < DEPTH; t++) begin
                if (vacant[b][t]) begin
                  before_q[s][t] <= 1'b1;
                end else if (vacant[a][s]) begin
                  before_q[s][t] <= 1'b0;
                end
              end
            end
          end
        end

        for (genvar s = 0; s < DEPTH; s++) begin : g_head
          assign heads[s] = {DEPTH{head[a][s]}} & head[b];
        end

        assign older[a][b] = |(heads & before_q);
      end else if (a > b) begin : g_mirror
        assign older[a][b] = !older[b][a];
      end else begin : g_self
        assign older[a][b] = 1'b0;
      end
    end
  end

  // eligible heads
  logic [REQUESTERS-1:0] eligible;

  for (genvar a = 0; a < REQUESTERS; a++) begin : g_eligible
    assign eligible[a] = head_valid[a] && !head_pending[a] && !(|(head_sram[a] & write_back));
  end

  // SRAMs that an eligible head may be granted, which enable a read ahead of the grant
  always_comb begin
    request_sram = '0;
    for (int a = 0; a < REQUESTERS; a++) begin
      request_sram |= {3{eligible[a]}} & head_sram[a];
    end
  end

  // host age
  logic [5:0] host_wait_q;
  logic       host_aged;

  assign host_aged = &host_wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= '0;
    end else if (!head_valid[HOST] || grant[HOST]) begin
      host_wait_q <= '0;
    end else if (!host_aged) begin
      host_wait_q <= host_wait_q + 6'd1;
    end
  end

  // write age. A write that has waited two cycles at its head joins the class of lookups and reads,
  // so that a stream of reads cannot hold it past its working counter.
  logic [PORTS-1:0][1:0] write_wait_q;
  logic [PORTS-1:0]      write_aged;
  logic [PORTS-1:0]      low_class;

  for (genvar a = 0; a < PORTS; a++) begin : g_write_age
    assign write_aged[a] = write_wait_q[a] == 2'd2;
    assign low_class[a] = head_write[a] && !write_aged[a];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_wait_q[a] <= '0;
      end else if (!head_valid[a] || !head_write[a] || grant[a]) begin
        write_wait_q[a] <= '0;
      end else if (!write_aged[a]) begin
        write_wait_q[a] <= write_wait_q[a] + 2'd1;
      end
    end
  end

  // ahead[a][b]: head a goes before head b if both are eligible (lookups, reads and aged writes
  // first, then the older, the host last until aged), from registers alone so that eligibility
  // meets it in one level
  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;

  for (genvar a = 0; a < REQUESTERS; a++) begin : g_ahead
    for (genvar b = 0; b < REQUESTERS; b++) begin : g_over
      if (a == b) begin : g_self
        assign ahead[a][b] = 1'b0;
      end else if (a == HOST) begin : g_host
        assign ahead[a][b] = host_aged;
      end else if (b == HOST) begin : g_port
        assign ahead[a][b] = !host_aged;
      end else begin : g_ports
        assign ahead[a][b] = low_class[a] == low_class[b] ? older[a][b] : !low_class[a];
      end
    end
  end

  // grant to the eligible head that no other eligible head goes before
  for (genvar a = 0; a < REQUESTERS; a++) begin : g_grant
    logic [REQUESTERS-1:0] beaten;

    for (genvar b = 0; b < REQUESTERS; b++) begin : g_by
      assign beaten[b] = eligible[b] && ahead[b][a];
    end

    assign grant[a] = eligible[a] && !(|beaten);
  end

  // granted head; the pipeline reads the rest of the entry from its slot in the next cycle
  always_comb begin
    for (int a = 0; a < REQUESTERS; a++) begin
      grant_slot[a] = {DEPTH{grant[a]}} & head[a];
    end
  end

  // SRAM addresses. Each SRAM takes the row of the first of its own heads that are valid and not
  // pending, in the grant's order. A write-back to that SRAM makes all of its heads ineligible
  // alike and drives the address itself, so the row needs no write-back term: if the grant goes
  // to a head of the SRAM it is this one, and otherwise the SRAM's read is not used.
  logic [REQUESTERS-1:0] ready;

  for (genvar a = 0; a < REQUESTERS; a++) begin : g_ready
    assign ready[a] = head_valid[a] && !head_pending[a];
  end

  for (genvar s = 0; s < 3; s++) begin : g_sram_row
    logic [REQUESTERS-1:0] first;

    for (genvar a = 0; a < REQUESTERS; a++) begin : g_first
      logic [REQUESTERS-1:0] beaten;

      for (genvar b = 0; b < REQUESTERS; b++) begin : g_by
        assign beaten[b] = ready[b] && head_sram[b][s] && ahead[b][a];
      end

      assign first[a] = ready[a] && head_sram[a][s] && !(|beaten);
    end

    always_comb begin
      sram_row[s] = '0;
      for (int a = 0; a < REQUESTERS; a++) begin
        sram_row[s] |= {9{first[a]}} & head_row[a];
      end
    end

    for (genvar a = 0; a < REQUESTERS; a++) begin : g_check
      // the granted head's row is on its SRAM's address
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                       grant[a] && head_sram[a][s] |-> sram_row[s] == head_row[a]);
    end
  end

endmodule

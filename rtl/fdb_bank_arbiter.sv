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
  input  logic [REQUESTERS-1:0]               head_write,
  input  logic [REQUESTERS-1:0][2:0]          head_sram,
  input  logic [REQUESTERS-1:0][8:0]          head_row,
  input  logic [REQUESTERS-1:0][OP_WIDTH-1:0] head_op,
  input  logic [REQUESTERS-1:0][ID_WIDTH-1:0] head_id,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]    head,
  input  logic [PORTS-1:0][DEPTH-1:0]         enqueue,

  // SRAMs that write back at the next edge
  input  logic [2:0]                          write_back,

  output logic [REQUESTERS-1:0]               grant,
  output logic [DEPTH-1:0]                    grant_slot,
  output logic [2:0]                          grant_sram,
  output logic [8:0]                          grant_row,
  output logic                                grant_write,
  output logic [OP_WIDTH-1:0]                 grant_op,
  output logic [ID_WIDTH-1:0]                 grant_id
);

  // age matrix of the port slots: older[a][b] when the head of port a arrived before the head of port b
  logic [PORTS-1:0][PORTS-1:0] older;

  for (genvar a = 0; a < PORTS; a++) begin : g_row
    for (genvar b = 0; b < PORTS; b++) begin : g_column
      if (a < b) begin : g_stored
        // before_q[s][t]: slot s of queue a arrived before slot t of queue b
        logic [DEPTH-1:0][DEPTH-1:0] before_q;
        logic [DEPTH-1:0][DEPTH-1:0] heads;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            before_q <= '0;
          end else begin
            for (int s = 0; s < DEPTH; s++) begin
              for (int t = 0; t < DEPTH; t++) begin
                if (enqueue[b][t]) begin
                  before_q[s][t] <= 1'b1;
                end else if (enqueue[a][s]) begin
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

  // ports: reads before writes, oldest first
  logic             any_read;
  logic             any_port;
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] win;

  assign any_read = |(eligible[PORTS-1:0] & ~head_write[PORTS-1:0]);
  assign any_port = |eligible[PORTS-1:0];
  assign candidate = eligible[PORTS-1:0] & ~(head_write[PORTS-1:0] & {PORTS{any_read}});

  for (genvar a = 0; a < PORTS; a++) begin : g_win
    logic [PORTS-1:0] ahead;

    for (genvar b = 0; b < PORTS; b++) begin : g_other
      assign ahead[b] = candidate[b] && older[b][a];
    end

    assign win[a] = candidate[a] && !(|ahead);
  end

  // host: last, or first after 64 cycles at the head
  logic [5:0] host_wait_q;
  logic       host_aged;
  logic       host_first;

  assign host_aged = &host_wait_q;
  assign host_first = eligible[HOST] && host_aged;
  assign grant[PORTS-1:0] = win & {PORTS{!host_first}};
  assign grant[HOST] = eligible[HOST] && (host_aged || !any_port);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q <= '0;
    end else if (!head_valid[HOST] || grant[HOST]) begin
      host_wait_q <= '0;
    end else if (!host_aged) begin
      host_wait_q <= host_wait_q + 6'd1;
    end
  end

  // granted head
  always_comb begin
    grant_slot = '0;
    grant_sram = '0;
    grant_row = '0;
    grant_write = 1'b0;
    grant_op = '0;
    grant_id = '0;
    for (int a = 0; a < REQUESTERS; a++) begin
      grant_slot |= {DEPTH{grant[a]}} & head[a];
      grant_sram |= {3{grant[a]}} & head_sram[a];
      grant_row |= {9{grant[a]}} & head_row[a];
      grant_write |= grant[a] & head_write[a];
      grant_op |= {OP_WIDTH{grant[a]}} & head_op[a];
      grant_id |= {ID_WIDTH{grant[a]}} & head_id[a];
    end
  end

endmodule

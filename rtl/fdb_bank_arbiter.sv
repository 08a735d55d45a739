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
  input  logic [PORTS-1:0][DEPTH-1:0]         enqueue,

  // SRAMs that write back at the next edge
  input  logic [2:0]                          write_back,

  output logic [2:0]                          request_sram,
  output logic [REQUESTERS-1:0]               grant,
  output logic [REQUESTERS-1:0][DEPTH-1:0]    grant_slot,
  output logic [8:0]                          grant_row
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

  // SRAMs that an eligible head may be granted, which enable a read ahead of the grant
  always_comb begin
    request_sram = '0;
    for (int a = 0; a < REQUESTERS; a++) begin
      request_sram |= {3{eligible[a]}} & head_sram[a];
    end
  end

  // ports: reads before writes, oldest first; both winners are found in parallel
  logic             any_read;
  logic             any_port;
  logic [PORTS-1:0] read;
  logic [PORTS-1:0] write;
  logic [PORTS-1:0] read_win;
  logic [PORTS-1:0] write_win;
  logic [PORTS-1:0] win;

  assign read = eligible[PORTS-1:0] & ~head_write[PORTS-1:0];
  assign write = eligible[PORTS-1:0] & head_write[PORTS-1:0];
  assign any_read = |read;
  assign any_port = |eligible[PORTS-1:0];

  for (genvar a = 0; a < PORTS; a++) begin : g_win
    logic [PORTS-1:0] read_ahead;
    logic [PORTS-1:0] write_ahead;

    for (genvar b = 0; b < PORTS; b++) begin : g_other
      assign read_ahead[b] = read[b] && older[b][a];
      assign write_ahead[b] = write[b] && older[b][a];
    end

    assign read_win[a] = read[a] && !(|read_ahead);
    assign write_win[a] = write[a] && !(|write_ahead);
  end

  assign win = any_read ? read_win : write_win;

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

  // granted head; the pipeline reads the rest of the entry from its slot in the next cycle
  always_comb begin
    grant_row = '0;
    for (int a = 0; a < REQUESTERS; a++) begin
      grant_slot[a] = {DEPTH{grant[a]}} & head[a];
      grant_row |= {9{grant[a]}} & head_row[a];
    end
  end

endmodule

module fdb_bank
  import fdb_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [3:0]                            scan_in,
  output logic [3:0]                            scan_out,

  input  logic [REQUESTERS-1:0]                 req_valid,
  input  logic [REQUESTERS*OP_WIDTH-1:0]        req_op,
  input  logic [REQUESTERS*INDEX_WIDTH-1:0]     req_index,
  input  logic [REQUESTERS*MASK_WIDTH-1:0]      req_mask,
  input  logic [REQUESTERS*DATA_WIDTH-1:0]      req_data,
  input  logic [REQUESTERS*ID_WIDTH-1:0]        req_id,
  output logic [REQUESTERS-1:0]                 req_credit,

  output logic                                  rsp_valid,
  output logic [REQUESTER_WIDTH-1:0]            rsp_requester,
  output logic [ID_WIDTH-1:0]                   rsp_id,
  output logic [DATA_WIDTH-1:0]                 rsp_data,
  output logic                                  rsp_hit,
  output logic                                  rsp_error
);

  // queue state shared by all queues
  logic [REQUESTERS-1:0][11:0]            arrival_target;
  logic [REQUESTERS-1:0][DEPTH-1:0]       tail;
  logic [REQUESTERS-1:0][DEPTH-1:0]       vacant;
  logic [REQUESTERS-1:0][DEPTH-1:0]       slot_valid;
  logic [REQUESTERS-1:0][DEPTH-1:0][11:0] slot_target;

  // heads and grant
  logic [REQUESTERS-1:0]                  pop;
  logic [REQUESTERS-1:0][DEPTH-1:0]       grant_slot;
  logic [REQUESTERS-1:0][DEPTH-1:0]       head;
  logic [REQUESTERS-1:0]                  head_valid;
  logic [REQUESTERS-1:0]                  head_pending;
  logic [REQUESTERS-1:0]                  head_write;
  logic [REQUESTERS-1:0][2:0]             head_sram;
  logic [REQUESTERS-1:0][8:0]             head_row;

  // read of the granted slot
  logic [REQUESTERS-1:0][DEPTH-1:0]       read_slot;
  logic [REQUESTERS-1:0][OP_WIDTH-1:0]    read_op;
  logic [REQUESTERS-1:0][11:0]            read_target;
  logic [REQUESTERS-1:0][ID_WIDTH-1:0]    read_id;
  logic [REQUESTERS-1:0][DATA_WIDTH-1:0]  read_data;
  logic [REQUESTERS-1:0][MASK_WIDTH-1:0]  read_lanes;

  fdb_bank_queue #(.REQUESTER(0), .DEPTH(DEPTH)) u_queue0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[0]),
    .in_op              (req_op[0*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[0*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[0*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[0*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[0]),
    .tail               (tail[0]),
    .vacant             (vacant[0]),
    .slot_valid         (slot_valid[0]),
    .slot_target        (slot_target[0]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[0]),
    .head               (head[0]),
    .head_valid         (head_valid[0]),
    .head_pending       (head_pending[0]),
    .head_write         (head_write[0]),
    .head_sram          (head_sram[0]),
    .head_row           (head_row[0]),
    .read_slot          (read_slot[0]),
    .read_op            (read_op[0]),
    .read_target        (read_target[0]),
    .read_id            (read_id[0]),
    .read_data          (read_data[0]),
    .read_lanes         (read_lanes[0])
  );

  fdb_bank_queue #(.REQUESTER(1), .DEPTH(DEPTH)) u_queue1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[1]),
    .in_op              (req_op[1*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[1*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[1*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[1*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[1]),
    .tail               (tail[1]),
    .vacant             (vacant[1]),
    .slot_valid         (slot_valid[1]),
    .slot_target        (slot_target[1]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[1]),
    .head               (head[1]),
    .head_valid         (head_valid[1]),
    .head_pending       (head_pending[1]),
    .head_write         (head_write[1]),
    .head_sram          (head_sram[1]),
    .head_row           (head_row[1]),
    .read_slot          (read_slot[1]),
    .read_op            (read_op[1]),
    .read_target        (read_target[1]),
    .read_id            (read_id[1]),
    .read_data          (read_data[1]),
    .read_lanes         (read_lanes[1])
  );

  fdb_bank_queue #(.REQUESTER(2), .DEPTH(DEPTH)) u_queue2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[2]),
    .in_op              (req_op[2*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[2*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[2*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[2*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[2]),
    .tail               (tail[2]),
    .vacant             (vacant[2]),
    .slot_valid         (slot_valid[2]),
    .slot_target        (slot_target[2]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[2]),
    .head               (head[2]),
    .head_valid         (head_valid[2]),
    .head_pending       (head_pending[2]),
    .head_write         (head_write[2]),
    .head_sram          (head_sram[2]),
    .head_row           (head_row[2]),
    .read_slot          (read_slot[2]),
    .read_op            (read_op[2]),
    .read_target        (read_target[2]),
    .read_id            (read_id[2]),
    .read_data          (read_data[2]),
    .read_lanes         (read_lanes[2])
  );

  fdb_bank_queue #(.REQUESTER(3), .DEPTH(DEPTH)) u_queue3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[3]),
    .in_op              (req_op[3*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[3*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[3*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[3*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[3]),
    .tail               (tail[3]),
    .vacant             (vacant[3]),
    .slot_valid         (slot_valid[3]),
    .slot_target        (slot_target[3]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[3]),
    .head               (head[3]),
    .head_valid         (head_valid[3]),
    .head_pending       (head_pending[3]),
    .head_write         (head_write[3]),
    .head_sram          (head_sram[3]),
    .head_row           (head_row[3]),
    .read_slot          (read_slot[3]),
    .read_op            (read_op[3]),
    .read_target        (read_target[3]),
    .read_id            (read_id[3]),
    .read_data          (read_data[3]),
    .read_lanes         (read_lanes[3])
  );

  fdb_bank_queue #(.REQUESTER(4), .DEPTH(DEPTH)) u_queue4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[4]),
    .in_op              (req_op[4*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[4*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[4*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[4*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[4*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[4]),
    .tail               (tail[4]),
    .vacant             (vacant[4]),
    .slot_valid         (slot_valid[4]),
    .slot_target        (slot_target[4]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[4]),
    .head               (head[4]),
    .head_valid         (head_valid[4]),
    .head_pending       (head_pending[4]),
    .head_write         (head_write[4]),
    .head_sram          (head_sram[4]),
    .head_row           (head_row[4]),
    .read_slot          (read_slot[4]),
    .read_op            (read_op[4]),
    .read_target        (read_target[4]),
    .read_id            (read_id[4]),
    .read_data          (read_data[4]),
    .read_lanes         (read_lanes[4])
  );

  fdb_bank_queue #(.REQUESTER(5), .DEPTH(DEPTH)) u_queue5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[5]),
    .in_op              (req_op[5*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[5*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[5*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[5*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[5*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[5]),
    .tail               (tail[5]),
    .vacant             (vacant[5]),
    .slot_valid         (slot_valid[5]),
    .slot_target        (slot_target[5]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[5]),
    .head               (head[5]),
    .head_valid         (head_valid[5]),
    .head_pending       (head_pending[5]),
    .head_write         (head_write[5]),
    .head_sram          (head_sram[5]),
    .head_row           (head_row[5]),
    .read_slot          (read_slot[5]),
    .read_op            (read_op[5]),
    .read_target        (read_target[5]),
    .read_id            (read_id[5]),
    .read_data          (read_data[5]),
    .read_lanes         (read_lanes[5])
  );

  fdb_bank_queue #(.REQUESTER(6), .DEPTH(DEPTH)) u_queue6 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[6]),
    .in_op              (req_op[6*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[6*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[6*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[6*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[6*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[6]),
    .tail               (tail[6]),
    .vacant             (vacant[6]),
    .slot_valid         (slot_valid[6]),
    .slot_target        (slot_target[6]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[6]),
    .head               (head[6]),
    .head_valid         (head_valid[6]),
    .head_pending       (head_pending[6]),
    .head_write         (head_write[6]),
    .head_sram          (head_sram[6]),
    .head_row           (head_row[6]),
    .read_slot          (read_slot[6]),
    .read_op            (read_op[6]),
    .read_target        (read_target[6]),
    .read_id            (read_id[6]),
    .read_data          (read_data[6]),
    .read_lanes         (read_lanes[6])
  );

  fdb_bank_queue #(.REQUESTER(7), .DEPTH(DEPTH)) u_queue7 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[7]),
    .in_op              (req_op[7*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[7*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[7*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[7*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[7*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[7]),
    .tail               (tail[7]),
    .vacant             (vacant[7]),
    .slot_valid         (slot_valid[7]),
    .slot_target        (slot_target[7]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[7]),
    .head               (head[7]),
    .head_valid         (head_valid[7]),
    .head_pending       (head_pending[7]),
    .head_write         (head_write[7]),
    .head_sram          (head_sram[7]),
    .head_row           (head_row[7]),
    .read_slot          (read_slot[7]),
    .read_op            (read_op[7]),
    .read_target        (read_target[7]),
    .read_id            (read_id[7]),
    .read_data          (read_data[7]),
    .read_lanes         (read_lanes[7])
  );

  fdb_bank_queue #(.REQUESTER(8), .DEPTH(DEPTH)) u_queue8 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (req_valid[8]),
    .in_op              (req_op[8*OP_WIDTH +: OP_WIDTH]),
    .in_index           (req_index[8*INDEX_WIDTH +: INDEX_WIDTH]),
    .in_mask            (req_mask[8*MASK_WIDTH +: MASK_WIDTH]),
    .in_data            (req_data[8*DATA_WIDTH +: DATA_WIDTH]),
    .in_id              (req_id[8*ID_WIDTH +: ID_WIDTH]),
    .arrival_target     (arrival_target[8]),
    .tail               (tail[8]),
    .vacant             (vacant[8]),
    .slot_valid         (slot_valid[8]),
    .slot_target        (slot_target[8]),
    .all_arrival_valid  (req_valid),
    .all_arrival_target (arrival_target),
    .all_tail           (tail),
    .all_granted        (grant_slot),
    .all_slot_valid     (slot_valid),
    .all_slot_target    (slot_target),
    .pop                (pop[8]),
    .head               (head[8]),
    .head_valid         (head_valid[8]),
    .head_pending       (head_pending[8]),
    .head_write         (head_write[8]),
    .head_sram          (head_sram[8]),
    .head_row           (head_row[8]),
    .read_slot          (read_slot[8]),
    .read_op            (read_op[8]),
    .read_target        (read_target[8]),
    .read_id            (read_id[8]),
    .read_data          (read_data[8]),
    .read_lanes         (read_lanes[8])
  );

  // arbiter
  logic [2:0][8:0]                  sram_row;
  logic [2:0]                       write_back;
  logic [2:0]                       request_sram;

  fdb_bank_arbiter #(.DEPTH(DEPTH)) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_pending (head_pending),
    .head_write   (head_write[PORTS-1:0]),
    .head_sram    (head_sram),
    .head_row     (head_row),
    .head         (head),
    .vacant       (vacant[PORTS-1:0]),
    .write_back   (write_back),
    .request_sram (request_sram),
    .grant        (pop),
    .grant_slot   (grant_slot),
    .sram_row     (sram_row)
  );

  // pipeline
  logic [2:0]                 sram_enable;
  logic [2:0]                 sram_write;
  logic [2:0][8:0]            sram_address;
  logic [DATA_WIDTH-1:0]      sram_write_data;
  logic [2:0][DATA_WIDTH-1:0] sram_read_data;

  fdb_bank_pipe #(.DEPTH(DEPTH)) u_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_sram    (request_sram),
    .grant           (pop),
    .grant_slot      (grant_slot),
    .sram_row        (sram_row),
    .write_back      (write_back),
    .read_slot       (read_slot),
    .read_op         (read_op),
    .read_target     (read_target),
    .read_id         (read_id),
    .read_data       (read_data),
    .read_lanes      (read_lanes),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_requester   (rsp_requester),
    .rsp_id          (rsp_id),
    .rsp_data        (rsp_data),
    .rsp_hit         (rsp_hit),
    .rsp_error       (rsp_error)
  );

  // SRAMs
  fdb_sram_512x64 u_table (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  fdb_sram_512x64 u_image0 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  fdb_sram_512x64 u_image1 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[2])
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // the host takes no part in the age order or the read-first rule
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, vacant[HOST], head_write[HOST]};

endmodule

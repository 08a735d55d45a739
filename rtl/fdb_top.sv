module fdb_top
  import fdb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_bank_in,
  output logic [3:0] scan_bank0_out,
  output logic [3:0] scan_bank1_out,
  output logic [3:0] scan_bank2_out,
  output logic [3:0] scan_bank3_out,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_top_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_top_out,
  input  logic [PORTS-1:0] rx_valid,
  input  logic [PORTS*8-1:0] rx_data,
  input  logic [PORTS-1:0] rx_last,
  input  logic [PORTS-1:0] rx_error,
  output logic [PORTS-1:0] tx_valid,
  output logic [PORTS*8-1:0] tx_data,
  output logic [PORTS-1:0] tx_last,
  output logic [PORTS-1:0] tx_error,
  output logic [PORTS-1:0] egress_valid,
  output logic [PORTS*8-1:0] egress_mask,
  input  logic [FB_WIDTH-1:0] fbs_in,
  output logic [FB_WIDTH-1:0] fbs_out,
  input  logic [FB_WIDTH-1:0] fbn_in,
  output logic [FB_WIDTH-1:0] fbn_out,
  input  logic [31:0] host_in_data,
  input  logic host_in_valid,
  input  logic host_in_last,
  output logic host_in_ready,
  output logic [31:0] host_out_data,
  output logic host_out_valid,
  output logic host_out_last,
  input  logic host_out_ready
);

  // internal resets
  logic reset_n;
  logic reset_late_n;
  logic [BANKS-1:0] bank_reset_q;
  logic [BANKS-1:0] bank_rst_n;

  // requests of ports 0 to 7 and the host (8)
  logic [REQUESTERS-1:0] req_valid;
  logic [REQUESTERS-1:0][1:0] req_bank;
  logic [REQUESTERS-1:0][OP_WIDTH-1:0] req_op;
  logic [REQUESTERS-1:0][INDEX_WIDTH-1:0] req_index;
  logic [REQUESTERS-1:0][MASK_WIDTH-1:0] req_mask;
  logic [REQUESTERS-1:0][DATA_WIDTH-1:0] req_data;
  logic [REQUESTERS-1:0][ID_WIDTH-1:0] req_id;
  logic [REQUESTERS-1:0][BANKS-1:0] credit;
  logic [REQUESTERS-1:0][BANKS-1:0] rsp_valid;
  logic [REQUESTERS-1:0][BANKS*DATA_WIDTH-1:0] rsp_data;
  logic [REQUESTERS-1:0][BANKS-1:0] rsp_error;

  // the host slot takes no id and no hit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUESTERS-1:0][BANKS*ID_WIDTH-1:0] rsp_id;
  logic [REQUESTERS-1:0][BANKS-1:0] rsp_hit;
  /* verilator lint_on UNUSEDSIGNAL */

  // bank side of the crossbar
  logic [BANKS-1:0][REQUESTERS-1:0] bank_req_valid;
  logic [BANKS-1:0][REQUESTERS*OP_WIDTH-1:0] bank_req_op;
  logic [BANKS-1:0][REQUESTERS*INDEX_WIDTH-1:0] bank_req_index;
  logic [BANKS-1:0][REQUESTERS*MASK_WIDTH-1:0] bank_req_mask;
  logic [BANKS-1:0][REQUESTERS*DATA_WIDTH-1:0] bank_req_data;
  logic [BANKS-1:0][REQUESTERS*ID_WIDTH-1:0] bank_req_id;
  logic [BANKS-1:0][REQUESTERS-1:0] bank_req_credit;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][REQUESTER_WIDTH-1:0] bank_rsp_requester;
  logic [BANKS-1:0][ID_WIDTH-1:0] bank_rsp_id;
  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rsp_data;
  logic [BANKS-1:0] bank_rsp_hit;
  logic [BANKS-1:0] bank_rsp_error;

  // management
  logic enable;
  logic [PORTS*8-1:0] default_mask;

  // counter events of the ports
  logic [PORTS-1:0] event_frame;
  logic [PORTS-1:0] event_lookup;
  logic [PORTS-1:0] event_hit;
  logic [PORTS-1:0] event_miss;
  logic [PORTS-1:0] event_parity;
  logic [PORTS-1:0] event_length;
  logic [PORTS*3-1:0] event_late;
  logic [PORTS-1:0] event_rx_error_write;
  logic [PORTS-1:0] event_dropped;
  logic [PORTS*3-1:0] latency_4;
  logic [PORTS*3-1:0] latency_5;
  logic [PORTS*3-1:0] latency_6;
  logic [PORTS*3-1:0] latency_7;
  logic [PORTS*3-1:0] latency_over;
  logic [PORTS*5-1:0] latency_max;

  // frame-buffer buses between the two stations of each direction
  logic [FB_WIDTH-1:0] fbs_middle;
  logic [FB_WIDTH-1:0] fbn_middle;

  // reset
  fdb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .reset_late_n(reset_late_n)
  );

  // one register per bank takes the bank into and out of reset a cycle after the top. It has no
  // reset of its own, so the bank's reset changes only at clock edges and the bank can gate its
  // SRAMs with it as timed data. In scan test the pin bypasses it, because a scanned register
  // would reset the bank's chains during shift.
  always_ff @(posedge clk) begin
    bank_reset_q <= {BANKS{reset_n}};
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank_reset
    assign bank_rst_n[bank] = test_mode ? rst_n : bank_reset_q[bank];
  end

  // ports
  fdb_port #(
    .PORT(0)
  ) u_port0 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[0]),
    .rx_data(rx_data[7:0]),
    .rx_last(rx_last[0]),
    .rx_error(rx_error[0]),
    .tx_valid(tx_valid[0]),
    .tx_data(tx_data[7:0]),
    .tx_last(tx_last[0]),
    .tx_error(tx_error[0]),
    .egress_valid(egress_valid[0]),
    .egress_mask(egress_mask[7:0]),
    .enable(enable),
    .default_mask(default_mask[7:0]),
    .req_valid(req_valid[0]),
    .req_bank(req_bank[0]),
    .req_op(req_op[0]),
    .req_index(req_index[0]),
    .req_mask(req_mask[0]),
    .req_data(req_data[0]),
    .req_id(req_id[0]),
    .credit(credit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_id(rsp_id[0]),
    .rsp_data(rsp_data[0]),
    .rsp_hit(rsp_hit[0]),
    .rsp_error(rsp_error[0]),
    .event_frame(event_frame[0]),
    .event_lookup(event_lookup[0]),
    .event_hit(event_hit[0]),
    .event_miss(event_miss[0]),
    .event_parity(event_parity[0]),
    .event_length(event_length[0]),
    .event_late(event_late[2:0]),
    .event_rx_error_write(event_rx_error_write[0]),
    .event_dropped(event_dropped[0]),
    .latency_4(latency_4[2:0]),
    .latency_5(latency_5[2:0]),
    .latency_6(latency_6[2:0]),
    .latency_7(latency_7[2:0]),
    .latency_over(latency_over[2:0]),
    .latency_max(latency_max[4:0])
  );

  fdb_port #(
    .PORT(1)
  ) u_port1 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[1]),
    .rx_data(rx_data[15:8]),
    .rx_last(rx_last[1]),
    .rx_error(rx_error[1]),
    .tx_valid(tx_valid[1]),
    .tx_data(tx_data[15:8]),
    .tx_last(tx_last[1]),
    .tx_error(tx_error[1]),
    .egress_valid(egress_valid[1]),
    .egress_mask(egress_mask[15:8]),
    .enable(enable),
    .default_mask(default_mask[15:8]),
    .req_valid(req_valid[1]),
    .req_bank(req_bank[1]),
    .req_op(req_op[1]),
    .req_index(req_index[1]),
    .req_mask(req_mask[1]),
    .req_data(req_data[1]),
    .req_id(req_id[1]),
    .credit(credit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_id(rsp_id[1]),
    .rsp_data(rsp_data[1]),
    .rsp_hit(rsp_hit[1]),
    .rsp_error(rsp_error[1]),
    .event_frame(event_frame[1]),
    .event_lookup(event_lookup[1]),
    .event_hit(event_hit[1]),
    .event_miss(event_miss[1]),
    .event_parity(event_parity[1]),
    .event_length(event_length[1]),
    .event_late(event_late[5:3]),
    .event_rx_error_write(event_rx_error_write[1]),
    .event_dropped(event_dropped[1]),
    .latency_4(latency_4[5:3]),
    .latency_5(latency_5[5:3]),
    .latency_6(latency_6[5:3]),
    .latency_7(latency_7[5:3]),
    .latency_over(latency_over[5:3]),
    .latency_max(latency_max[9:5])
  );

  fdb_port #(
    .PORT(2)
  ) u_port2 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[2]),
    .rx_data(rx_data[23:16]),
    .rx_last(rx_last[2]),
    .rx_error(rx_error[2]),
    .tx_valid(tx_valid[2]),
    .tx_data(tx_data[23:16]),
    .tx_last(tx_last[2]),
    .tx_error(tx_error[2]),
    .egress_valid(egress_valid[2]),
    .egress_mask(egress_mask[23:16]),
    .enable(enable),
    .default_mask(default_mask[23:16]),
    .req_valid(req_valid[2]),
    .req_bank(req_bank[2]),
    .req_op(req_op[2]),
    .req_index(req_index[2]),
    .req_mask(req_mask[2]),
    .req_data(req_data[2]),
    .req_id(req_id[2]),
    .credit(credit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_id(rsp_id[2]),
    .rsp_data(rsp_data[2]),
    .rsp_hit(rsp_hit[2]),
    .rsp_error(rsp_error[2]),
    .event_frame(event_frame[2]),
    .event_lookup(event_lookup[2]),
    .event_hit(event_hit[2]),
    .event_miss(event_miss[2]),
    .event_parity(event_parity[2]),
    .event_length(event_length[2]),
    .event_late(event_late[8:6]),
    .event_rx_error_write(event_rx_error_write[2]),
    .event_dropped(event_dropped[2]),
    .latency_4(latency_4[8:6]),
    .latency_5(latency_5[8:6]),
    .latency_6(latency_6[8:6]),
    .latency_7(latency_7[8:6]),
    .latency_over(latency_over[8:6]),
    .latency_max(latency_max[14:10])
  );

  fdb_port #(
    .PORT(3)
  ) u_port3 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[3]),
    .rx_data(rx_data[31:24]),
    .rx_last(rx_last[3]),
    .rx_error(rx_error[3]),
    .tx_valid(tx_valid[3]),
    .tx_data(tx_data[31:24]),
    .tx_last(tx_last[3]),
    .tx_error(tx_error[3]),
    .egress_valid(egress_valid[3]),
    .egress_mask(egress_mask[31:24]),
    .enable(enable),
    .default_mask(default_mask[31:24]),
    .req_valid(req_valid[3]),
    .req_bank(req_bank[3]),
    .req_op(req_op[3]),
    .req_index(req_index[3]),
    .req_mask(req_mask[3]),
    .req_data(req_data[3]),
    .req_id(req_id[3]),
    .credit(credit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_id(rsp_id[3]),
    .rsp_data(rsp_data[3]),
    .rsp_hit(rsp_hit[3]),
    .rsp_error(rsp_error[3]),
    .event_frame(event_frame[3]),
    .event_lookup(event_lookup[3]),
    .event_hit(event_hit[3]),
    .event_miss(event_miss[3]),
    .event_parity(event_parity[3]),
    .event_length(event_length[3]),
    .event_late(event_late[11:9]),
    .event_rx_error_write(event_rx_error_write[3]),
    .event_dropped(event_dropped[3]),
    .latency_4(latency_4[11:9]),
    .latency_5(latency_5[11:9]),
    .latency_6(latency_6[11:9]),
    .latency_7(latency_7[11:9]),
    .latency_over(latency_over[11:9]),
    .latency_max(latency_max[19:15])
  );

  fdb_port #(
    .PORT(4)
  ) u_port4 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[4]),
    .rx_data(rx_data[39:32]),
    .rx_last(rx_last[4]),
    .rx_error(rx_error[4]),
    .tx_valid(tx_valid[4]),
    .tx_data(tx_data[39:32]),
    .tx_last(tx_last[4]),
    .tx_error(tx_error[4]),
    .egress_valid(egress_valid[4]),
    .egress_mask(egress_mask[39:32]),
    .enable(enable),
    .default_mask(default_mask[39:32]),
    .req_valid(req_valid[4]),
    .req_bank(req_bank[4]),
    .req_op(req_op[4]),
    .req_index(req_index[4]),
    .req_mask(req_mask[4]),
    .req_data(req_data[4]),
    .req_id(req_id[4]),
    .credit(credit[4]),
    .rsp_valid(rsp_valid[4]),
    .rsp_id(rsp_id[4]),
    .rsp_data(rsp_data[4]),
    .rsp_hit(rsp_hit[4]),
    .rsp_error(rsp_error[4]),
    .event_frame(event_frame[4]),
    .event_lookup(event_lookup[4]),
    .event_hit(event_hit[4]),
    .event_miss(event_miss[4]),
    .event_parity(event_parity[4]),
    .event_length(event_length[4]),
    .event_late(event_late[14:12]),
    .event_rx_error_write(event_rx_error_write[4]),
    .event_dropped(event_dropped[4]),
    .latency_4(latency_4[14:12]),
    .latency_5(latency_5[14:12]),
    .latency_6(latency_6[14:12]),
    .latency_7(latency_7[14:12]),
    .latency_over(latency_over[14:12]),
    .latency_max(latency_max[24:20])
  );

  fdb_port #(
    .PORT(5)
  ) u_port5 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[5]),
    .rx_data(rx_data[47:40]),
    .rx_last(rx_last[5]),
    .rx_error(rx_error[5]),
    .tx_valid(tx_valid[5]),
    .tx_data(tx_data[47:40]),
    .tx_last(tx_last[5]),
    .tx_error(tx_error[5]),
    .egress_valid(egress_valid[5]),
    .egress_mask(egress_mask[47:40]),
    .enable(enable),
    .default_mask(default_mask[47:40]),
    .req_valid(req_valid[5]),
    .req_bank(req_bank[5]),
    .req_op(req_op[5]),
    .req_index(req_index[5]),
    .req_mask(req_mask[5]),
    .req_data(req_data[5]),
    .req_id(req_id[5]),
    .credit(credit[5]),
    .rsp_valid(rsp_valid[5]),
    .rsp_id(rsp_id[5]),
    .rsp_data(rsp_data[5]),
    .rsp_hit(rsp_hit[5]),
    .rsp_error(rsp_error[5]),
    .event_frame(event_frame[5]),
    .event_lookup(event_lookup[5]),
    .event_hit(event_hit[5]),
    .event_miss(event_miss[5]),
    .event_parity(event_parity[5]),
    .event_length(event_length[5]),
    .event_late(event_late[17:15]),
    .event_rx_error_write(event_rx_error_write[5]),
    .event_dropped(event_dropped[5]),
    .latency_4(latency_4[17:15]),
    .latency_5(latency_5[17:15]),
    .latency_6(latency_6[17:15]),
    .latency_7(latency_7[17:15]),
    .latency_over(latency_over[17:15]),
    .latency_max(latency_max[29:25])
  );

  fdb_port #(
    .PORT(6)
  ) u_port6 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[6]),
    .rx_data(rx_data[55:48]),
    .rx_last(rx_last[6]),
    .rx_error(rx_error[6]),
    .tx_valid(tx_valid[6]),
    .tx_data(tx_data[55:48]),
    .tx_last(tx_last[6]),
    .tx_error(tx_error[6]),
    .egress_valid(egress_valid[6]),
    .egress_mask(egress_mask[55:48]),
    .enable(enable),
    .default_mask(default_mask[55:48]),
    .req_valid(req_valid[6]),
    .req_bank(req_bank[6]),
    .req_op(req_op[6]),
    .req_index(req_index[6]),
    .req_mask(req_mask[6]),
    .req_data(req_data[6]),
    .req_id(req_id[6]),
    .credit(credit[6]),
    .rsp_valid(rsp_valid[6]),
    .rsp_id(rsp_id[6]),
    .rsp_data(rsp_data[6]),
    .rsp_hit(rsp_hit[6]),
    .rsp_error(rsp_error[6]),
    .event_frame(event_frame[6]),
    .event_lookup(event_lookup[6]),
    .event_hit(event_hit[6]),
    .event_miss(event_miss[6]),
    .event_parity(event_parity[6]),
    .event_length(event_length[6]),
    .event_late(event_late[20:18]),
    .event_rx_error_write(event_rx_error_write[6]),
    .event_dropped(event_dropped[6]),
    .latency_4(latency_4[20:18]),
    .latency_5(latency_5[20:18]),
    .latency_6(latency_6[20:18]),
    .latency_7(latency_7[20:18]),
    .latency_over(latency_over[20:18]),
    .latency_max(latency_max[34:30])
  );

  fdb_port #(
    .PORT(7)
  ) u_port7 (
    .clk(clk),
    .rst_n(reset_n),
    .reset_late_n(reset_late_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid[7]),
    .rx_data(rx_data[63:56]),
    .rx_last(rx_last[7]),
    .rx_error(rx_error[7]),
    .tx_valid(tx_valid[7]),
    .tx_data(tx_data[63:56]),
    .tx_last(tx_last[7]),
    .tx_error(tx_error[7]),
    .egress_valid(egress_valid[7]),
    .egress_mask(egress_mask[63:56]),
    .enable(enable),
    .default_mask(default_mask[63:56]),
    .req_valid(req_valid[7]),
    .req_bank(req_bank[7]),
    .req_op(req_op[7]),
    .req_index(req_index[7]),
    .req_mask(req_mask[7]),
    .req_data(req_data[7]),
    .req_id(req_id[7]),
    .credit(credit[7]),
    .rsp_valid(rsp_valid[7]),
    .rsp_id(rsp_id[7]),
    .rsp_data(rsp_data[7]),
    .rsp_hit(rsp_hit[7]),
    .rsp_error(rsp_error[7]),
    .event_frame(event_frame[7]),
    .event_lookup(event_lookup[7]),
    .event_hit(event_hit[7]),
    .event_miss(event_miss[7]),
    .event_parity(event_parity[7]),
    .event_length(event_length[7]),
    .event_late(event_late[23:21]),
    .event_rx_error_write(event_rx_error_write[7]),
    .event_dropped(event_dropped[7]),
    .latency_4(latency_4[23:21]),
    .latency_5(latency_5[23:21]),
    .latency_6(latency_6[23:21]),
    .latency_7(latency_7[23:21]),
    .latency_over(latency_over[23:21]),
    .latency_max(latency_max[39:35])
  );

  // crossbar and host
  fdb_xbar u_xbar (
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
    .rsp_data(rsp_data),
    .rsp_hit(rsp_hit),
    .rsp_error(rsp_error),
    .bank_req_valid(bank_req_valid),
    .bank_req_op(bank_req_op),
    .bank_req_index(bank_req_index),
    .bank_req_mask(bank_req_mask),
    .bank_req_data(bank_req_data),
    .bank_req_id(bank_req_id),
    .bank_req_credit(bank_req_credit),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_requester(bank_rsp_requester),
    .bank_rsp_id(bank_rsp_id),
    .bank_rsp_data(bank_rsp_data),
    .bank_rsp_hit(bank_rsp_hit),
    .bank_rsp_error(bank_rsp_error)
  );

  fdb_mgmt u_mgmt (
    .clk(clk),
    .rst_n(reset_n),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_last(host_in_last),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_last(host_out_last),
    .host_out_ready(host_out_ready),
    .enable(enable),
    .default_mask(default_mask),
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
    .latency_max(latency_max),
    .req_valid(req_valid[HOST]),
    .req_bank(req_bank[HOST]),
    .req_op(req_op[HOST]),
    .req_index(req_index[HOST]),
    .req_mask(req_mask[HOST]),
    .req_data(req_data[HOST]),
    .req_id(req_id[HOST]),
    .credit(credit[HOST]),
    .rsp_valid(rsp_valid[HOST]),
    .rsp_data(rsp_data[HOST]),
    .rsp_error(rsp_error[HOST])
  );

  // banks
  fdb_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_bank_in),
    .scan_out(scan_bank0_out),
    .req_valid(bank_req_valid[0]),
    .req_op(bank_req_op[0]),
    .req_index(bank_req_index[0]),
    .req_mask(bank_req_mask[0]),
    .req_data(bank_req_data[0]),
    .req_id(bank_req_id[0]),
    .req_credit(bank_req_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_requester(bank_rsp_requester[0]),
    .rsp_id(bank_rsp_id[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_hit(bank_rsp_hit[0]),
    .rsp_error(bank_rsp_error[0])
  );

  fdb_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_bank_in),
    .scan_out(scan_bank1_out),
    .req_valid(bank_req_valid[1]),
    .req_op(bank_req_op[1]),
    .req_index(bank_req_index[1]),
    .req_mask(bank_req_mask[1]),
    .req_data(bank_req_data[1]),
    .req_id(bank_req_id[1]),
    .req_credit(bank_req_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_requester(bank_rsp_requester[1]),
    .rsp_id(bank_rsp_id[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_hit(bank_rsp_hit[1]),
    .rsp_error(bank_rsp_error[1])
  );

  fdb_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_bank_in),
    .scan_out(scan_bank2_out),
    .req_valid(bank_req_valid[2]),
    .req_op(bank_req_op[2]),
    .req_index(bank_req_index[2]),
    .req_mask(bank_req_mask[2]),
    .req_data(bank_req_data[2]),
    .req_id(bank_req_id[2]),
    .req_credit(bank_req_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_requester(bank_rsp_requester[2]),
    .rsp_id(bank_rsp_id[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_hit(bank_rsp_hit[2]),
    .rsp_error(bank_rsp_error[2])
  );

  fdb_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_bank_in),
    .scan_out(scan_bank3_out),
    .req_valid(bank_req_valid[3]),
    .req_op(bank_req_op[3]),
    .req_index(bank_req_index[3]),
    .req_mask(bank_req_mask[3]),
    .req_data(bank_req_data[3]),
    .req_id(bank_req_id[3]),
    .req_credit(bank_req_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_requester(bank_rsp_requester[3]),
    .rsp_id(bank_rsp_id[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_hit(bank_rsp_hit[3]),
    .rsp_error(bank_rsp_error[3])
  );

  // frame-buffer stations, two per direction
  fdb_fb_station #(
    .WIDTH(FB_WIDTH)
  ) u_station_south0 (
    .clk(clk),
    .data_in(fbs_in),
    .data_out(fbs_middle)
  );

  fdb_fb_station #(
    .WIDTH(FB_WIDTH)
  ) u_station_south1 (
    .clk(clk),
    .data_in(fbs_middle),
    .data_out(fbs_out)
  );

  fdb_fb_station #(
    .WIDTH(FB_WIDTH)
  ) u_station_north0 (
    .clk(clk),
    .data_in(fbn_in),
    .data_out(fbn_middle)
  );

  fdb_fb_station #(
    .WIDTH(FB_WIDTH)
  ) u_station_north1 (
    .clk(clk),
    .data_in(fbn_middle),
    .data_out(fbn_out)
  );

  assign scan_top_out = '0;

endmodule

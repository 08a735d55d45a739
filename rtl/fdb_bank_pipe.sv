module fdb_bank_pipe
  import fdb_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // grant
  input  logic [2:0]                            request_sram,
  input  logic [REQUESTERS-1:0]                 grant,
  input  logic [REQUESTERS-1:0][DEPTH-1:0]      grant_slot,
  input  logic [2:0][8:0]                       sram_row,
  output logic [2:0]                            write_back,

  // read of the granted queue slot
  output logic [REQUESTERS-1:0][DEPTH-1:0]      read_slot,
  input  logic [REQUESTERS-1:0][OP_WIDTH-1:0]   read_op,
  input  logic [REQUESTERS-1:0][11:0]           read_target,
  input  logic [REQUESTERS-1:0][ID_WIDTH-1:0]   read_id,
  input  logic [REQUESTERS-1:0][DATA_WIDTH-1:0] read_data,
  input  logic [REQUESTERS-1:0][MASK_WIDTH-1:0] read_lanes,

  // SRAMs: table, image 0, image 1
  output logic [2:0]                            sram_enable,
  output logic [2:0]                            sram_write,
  output logic [2:0][8:0]                       sram_address,
  output logic [DATA_WIDTH-1:0]                 sram_write_data,
  input  logic [2:0][DATA_WIDTH-1:0]            sram_read_data,

  output logic [REQUESTERS-1:0]                 req_credit,
  output logic                                  rsp_valid,
  output logic [REQUESTER_WIDTH-1:0]            rsp_requester,
  output logic [ID_WIDTH-1:0]                   rsp_id,
  output logic [DATA_WIDTH-1:0]                 rsp_data,
  output logic                                  rsp_hit,
  output logic                                  rsp_error
);

  // access stage: the SRAM was clocked at the grant edge
  logic                             access_valid_q;
  logic [REQUESTERS-1:0][DEPTH-1:0] access_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_slot_q <= '0;
      req_credit <= '0;
    end else begin
      access_valid_q <= |grant;
      access_slot_q <= grant_slot;
      req_credit <= grant;
    end
  end

  // the granted entry is read from its slot in the access cycle; its queue refills the slot
  // two edges after the grant at the earliest
  logic [REQUESTER_WIDTH-1:0] access_number;
  logic [OP_WIDTH-1:0]        access_op;
  logic [11:0]                access_target;
  logic [ID_WIDTH-1:0]        access_id;
  logic [DATA_WIDTH-1:0]      access_data;
  logic [MASK_WIDTH-1:0]      access_lanes;
  logic [2:0]                 access_sram;
  logic [8:0]                 access_row;
  logic                       access_write;

  assign read_slot = access_slot_q;

  always_comb begin
    access_number = '0;
    access_op = '0;
    access_target = '0;
    access_id = '0;
    access_data = '0;
    access_lanes = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      access_number |= {REQUESTER_WIDTH{|access_slot_q[r]}} & REQUESTER_WIDTH'(r);
      access_op |= read_op[r];
      access_target |= read_target[r];
      access_id |= read_id[r];
      access_data |= read_data[r];
      access_lanes |= read_lanes[r];
    end
  end

  assign access_sram = access_target[11:9];
  assign access_row = access_target[8:0];
  assign access_write = access_op == OP_IMAGE_WRITE || access_op == OP_ENTRY_WRITE;

  // reply stage: read data in the capture registers, merge and response
  logic                       reply_valid_q;
  logic [REQUESTER_WIDTH-1:0] reply_number_q;
  logic [8:0]                 reply_row_q;
  logic [ID_WIDTH-1:0]        reply_id_q;
  logic [2:0]                 write_back_q;
  logic [DATA_WIDTH-1:0]      reply_data_q;
  logic                       forward;
  logic [DATA_WIDTH-1:0]      merged;

  // an access granted one edge after a write to its word takes the merged word
  assign forward = |(access_sram & write_back_q) && access_row == reply_row_q;

  // source of each byte lane: request data, forwarded word, or one of the capture registers
  localparam int SOURCES = 5;

  logic [MASK_WIDTH-1:0][SOURCES-1:0] lane_source;
  logic [MASK_WIDTH-1:0][SOURCES-1:0] lane_source_q;

  for (genvar k = 0; k < MASK_WIDTH; k++) begin : g_lane
    assign lane_source[k] = access_lanes[k] ? SOURCES'(1) : {access_sram & {3{!forward}}, forward, 1'b0};
  end

  // checks of a forwarded entry are made on the merged word ahead of time
  logic       access_lookup;
  logic       access_checked;
  logic       access_reserved;
  logic       merged_odd;
  logic       reply_table_lookup_q;
  logic       reply_table_checked_q;
  logic       reply_hit_q;
  logic       reply_error_q;

  assign access_lookup = access_op == OP_LOOKUP;
  assign access_checked = access_lookup || access_op == OP_ENTRY_READ;
  assign access_reserved = access_op > OP_ENTRY_WRITE;
  assign merged_odd = ^merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      reply_number_q <= '0;
      reply_row_q <= '0;
      reply_id_q <= '0;
      write_back_q <= '0;
      lane_source_q <= '0;
      reply_table_lookup_q <= 1'b0;
      reply_table_checked_q <= 1'b0;
      reply_hit_q <= 1'b0;
      reply_error_q <= 1'b0;
    end else begin
      reply_valid_q <= access_valid_q;
      reply_number_q <= access_number;
      reply_row_q <= access_row;
      reply_id_q <= access_id;
      write_back_q <= {3{access_write}} & access_sram;
      lane_source_q <= lane_source;
      reply_table_lookup_q <= access_valid_q && access_lookup && !forward;
      reply_table_checked_q <= access_valid_q && access_checked && !forward;
      reply_hit_q <= access_valid_q && access_lookup && forward && merged[ENTRY_VALID] &&
                     merged[ENTRY_TYPE:ENTRY_TAG_LOW] == access_data[ENTRY_TYPE-ENTRY_TAG_LOW:0] && !merged_odd;
      reply_error_q <= access_valid_q && (access_reserved || (access_checked && forward && merged_odd));
    end
  end

  // request word, loaded only behind a grant
  logic reply_clk;

  fdb_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_data_q <= '0;
    end else begin
      reply_data_q <= access_data;
    end
  end

  // capture registers at the SRAM outputs, loaded at every edge
  logic [2:0][DATA_WIDTH-1:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_read_data;
    end
  end

  // merged word of the last write, kept for forwarding
  logic                  forward_clk;
  logic [DATA_WIDTH-1:0] forward_q;

  fdb_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (|write_back_q),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_q <= '0;
    end else begin
      forward_q <= merged;
    end
  end

  // byte merge
  always_comb begin
    for (int k = 0; k < MASK_WIDTH; k++) begin
      merged[8*k +: 8] = ({8{lane_source_q[k][0]}} & reply_data_q[8*k +: 8]) |
                         ({8{lane_source_q[k][1]}} & forward_q[8*k +: 8]) |
                         ({8{lane_source_q[k][2]}} & capture_q[0][8*k +: 8]) |
                         ({8{lane_source_q[k][3]}} & capture_q[1][8*k +: 8]) |
                         ({8{lane_source_q[k][4]}} & capture_q[2][8*k +: 8]);
    end
  end

  assign write_back = write_back_q;

  // SRAM inputs: a write-back holds its SRAM, the arbiter's row drives the others.
  // The enable comes from the eligible heads ahead of the grant, so an SRAM may be read for
  // nothing in a cycle that grants another one; its capture register is not used then.
  // The bank's reset changes only at clock edges, so it holds the SRAMs idle through the cycles in
  // which the registers behind these pins are cleared, with no clear timed: a write-back loaded
  // before the reset is written whole.
  for (genvar s = 0; s < 3; s++) begin : g_sram
    assign sram_enable[s] = rst_n && (write_back_q[s] || request_sram[s]);
    assign sram_write[s] = rst_n && write_back_q[s];
    assign sram_address[s] = write_back_q[s] ? reply_row_q : sram_row[s];
  end

  assign sram_write_data = merged;

  // response: entries read from the table are checked straight from its capture register
  logic [DATA_WIDTH-1:0] entry;
  logic                  entry_odd;
  logic                  table_hit;

  assign entry = capture_q[0];
  assign entry_odd = ^entry;
  assign table_hit = entry[ENTRY_VALID] && entry[ENTRY_TYPE:ENTRY_TAG_LOW] == reply_data_q[ENTRY_TYPE-ENTRY_TAG_LOW:0] &&
                     !entry_odd;

  assign rsp_valid = reply_valid_q;
  assign rsp_requester = reply_number_q;
  assign rsp_id = reply_id_q;
  assign rsp_data = merged;
  assign rsp_hit = reply_hit_q || (reply_table_lookup_q && table_hit);
  assign rsp_error = reply_error_q || (reply_table_checked_q && entry_odd);

endmodule

module fdb_bank_pipe
  import fdb_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // grant
  input  logic [REQUESTERS-1:0]                 grant,
  input  logic [DEPTH-1:0]                      grant_slot,
  input  logic [2:0]                            grant_sram,
  input  logic [8:0]                            grant_row,
  input  logic                                  grant_write,
  input  logic [OP_WIDTH-1:0]                   grant_op,
  input  logic [ID_WIDTH-1:0]                   grant_id,
  output logic [2:0]                            write_back,

  // late read of the granted queue slot
  output logic [DEPTH-1:0]                      read_slot,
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
  logic                  access_valid_q;
  logic [REQUESTERS-1:0] access_requester_q;
  logic [DEPTH-1:0]      access_slot_q;
  logic [2:0]            access_sram_q;
  logic [8:0]            access_row_q;
  logic                  access_write_q;
  logic [OP_WIDTH-1:0]   access_op_q;
  logic [ID_WIDTH-1:0]   access_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_requester_q <= '0;
      access_slot_q <= '0;
      access_sram_q <= '0;
      access_row_q <= '0;
      access_write_q <= 1'b0;
      access_op_q <= '0;
      access_id_q <= '0;
      req_credit <= '0;
    end else begin
      access_valid_q <= |grant;
      access_requester_q <= grant;
      access_slot_q <= grant_slot;
      access_sram_q <= grant_sram;
      access_row_q <= grant_row;
      access_write_q <= grant_write;
      access_op_q <= grant_op;
      access_id_q <= grant_id;
      req_credit <= grant;
    end
  end

  // reply stage: read data in the capture registers, merge and response
  logic                       reply_valid_q;
  logic [REQUESTERS-1:0]      reply_requester_q;
  logic [REQUESTER_WIDTH-1:0] reply_number_q;
  logic [DEPTH-1:0]           reply_slot_q;
  logic [8:0]                 reply_row_q;
  logic [OP_WIDTH-1:0]        reply_op_q;
  logic [ID_WIDTH-1:0]        reply_id_q;
  logic [3:0]                 reply_select_q;
  logic [2:0]                 write_back_q;
  logic                       forward;
  logic [REQUESTER_WIDTH-1:0] access_number;

  // an access granted one edge after a write to its word takes the merged word
  assign forward = access_valid_q && |(access_sram_q & write_back_q) && access_row_q == reply_row_q;

  always_comb begin
    access_number = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      access_number |= {REQUESTER_WIDTH{access_requester_q[r]}} & REQUESTER_WIDTH'(r);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      reply_requester_q <= '0;
      reply_number_q <= '0;
      reply_slot_q <= '0;
      reply_row_q <= '0;
      reply_op_q <= '0;
      reply_id_q <= '0;
      reply_select_q <= '0;
      write_back_q <= '0;
    end else begin
      reply_valid_q <= access_valid_q;
      reply_requester_q <= access_requester_q;
      reply_number_q <= access_number;
      reply_slot_q <= access_slot_q;
      reply_row_q <= access_row_q;
      reply_op_q <= access_op_q;
      reply_id_q <= access_id_q;
      reply_select_q <= {access_sram_q & {3{!forward}}, forward};
      write_back_q <= {3{access_write_q}} & access_sram_q;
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
  logic [DATA_WIDTH-1:0] merged;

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
  logic [DATA_WIDTH-1:0] base;
  logic [DATA_WIDTH-1:0] request_data;
  logic [MASK_WIDTH-1:0] request_lanes;
  logic [DATA_WIDTH-1:0] lane_mask;

  always_comb begin
    base = {DATA_WIDTH{reply_select_q[0]}} & forward_q;
    for (int s = 0; s < 3; s++) begin
      base |= {DATA_WIDTH{reply_select_q[s + 1]}} & capture_q[s];
    end
    request_data = '0;
    request_lanes = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      request_data |= {DATA_WIDTH{reply_requester_q[r]}} & read_data[r];
      request_lanes |= {MASK_WIDTH{reply_requester_q[r]}} & read_lanes[r];
    end
    for (int k = 0; k < MASK_WIDTH; k++) begin
      lane_mask[8*k +: 8] = {8{request_lanes[k]}};
    end
  end

  assign merged = (request_data & lane_mask) | (base & ~lane_mask);
  assign read_slot = reply_slot_q;
  assign write_back = write_back_q;

  // SRAM inputs: a write-back holds its SRAM, the grant drives the others
  for (genvar s = 0; s < 3; s++) begin : g_sram
    assign sram_enable[s] = write_back_q[s] || grant_sram[s];
    assign sram_write[s] = write_back_q[s];
    assign sram_address[s] = write_back_q[s] ? reply_row_q : grant_row;
  end

  assign sram_write_data = merged;

  // response
  logic lookup;
  logic entry_read;
  logic reserved;
  logic parity_odd;
  logic tag_match;

  assign lookup = reply_op_q == OP_LOOKUP;
  assign entry_read = reply_op_q == OP_ENTRY_READ;
  assign reserved = reply_op_q > OP_ENTRY_WRITE;
  assign parity_odd = ^base;
  assign tag_match = base[ENTRY_TYPE:ENTRY_TAG_LOW] == request_data[ENTRY_TYPE-ENTRY_TAG_LOW:0];

  assign rsp_valid = reply_valid_q;
  assign rsp_requester = reply_number_q;
  assign rsp_id = reply_id_q;
  assign rsp_data = merged;
  assign rsp_hit = reply_valid_q && lookup && base[ENTRY_VALID] && tag_match && !parity_odd;
  assign rsp_error = reply_valid_q && (reserved || ((lookup || entry_read) && parity_odd));

endmodule

module fdb_xbar
  import fdb_pkg::*;
(
  // requests from ports 0 to 7 and the host (8)
  input  logic [REQUESTERS-1:0] req_valid,
  input  logic [REQUESTERS-1:0][1:0] req_bank,
  input  logic [REQUESTERS-1:0][OP_WIDTH-1:0] req_op,
  input  logic [REQUESTERS-1:0][INDEX_WIDTH-1:0] req_index,
  input  logic [REQUESTERS-1:0][MASK_WIDTH-1:0] req_mask,
  input  logic [REQUESTERS-1:0][DATA_WIDTH-1:0] req_data,
  input  logic [REQUESTERS-1:0][ID_WIDTH-1:0] req_id,

  // credits and response slots back to each requester
  output logic [REQUESTERS-1:0][BANKS-1:0] credit,
  output logic [REQUESTERS-1:0][BANKS-1:0] rsp_valid,
  output logic [REQUESTERS-1:0][BANKS*ID_WIDTH-1:0] rsp_id,
  output logic [REQUESTERS-1:0][BANKS*DATA_WIDTH-1:0] rsp_data,
  output logic [REQUESTERS-1:0][BANKS-1:0] rsp_hit,
  output logic [REQUESTERS-1:0][BANKS-1:0] rsp_error,

  // request buses into each bank
  output logic [BANKS-1:0][REQUESTERS-1:0] bank_req_valid,
  output logic [BANKS-1:0][REQUESTERS*OP_WIDTH-1:0] bank_req_op,
  output logic [BANKS-1:0][REQUESTERS*INDEX_WIDTH-1:0] bank_req_index,
  output logic [BANKS-1:0][REQUESTERS*MASK_WIDTH-1:0] bank_req_mask,
  output logic [BANKS-1:0][REQUESTERS*DATA_WIDTH-1:0] bank_req_data,
  output logic [BANKS-1:0][REQUESTERS*ID_WIDTH-1:0] bank_req_id,

  // credit returns and responses of each bank
  input  logic [BANKS-1:0][REQUESTERS-1:0] bank_req_credit,
  input  logic [BANKS-1:0] bank_rsp_valid,
  input  logic [BANKS-1:0][REQUESTER_WIDTH-1:0] bank_rsp_requester,
  input  logic [BANKS-1:0][ID_WIDTH-1:0] bank_rsp_id,
  input  logic [BANKS-1:0][DATA_WIDTH-1:0] bank_rsp_data,
  input  logic [BANKS-1:0] bank_rsp_hit,
  input  logic [BANKS-1:0] bank_rsp_error
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : gen_requester

      // request of this requester into this bank
      assign bank_req_valid[bank][requester] = req_valid[requester] && req_bank[requester] == 2'(bank);
      assign bank_req_op[bank][requester*OP_WIDTH +: OP_WIDTH] = req_op[requester];
      assign bank_req_index[bank][requester*INDEX_WIDTH +: INDEX_WIDTH] = req_index[requester];
      assign bank_req_mask[bank][requester*MASK_WIDTH +: MASK_WIDTH] = req_mask[requester];
      assign bank_req_data[bank][requester*DATA_WIDTH +: DATA_WIDTH] = req_data[requester];
      assign bank_req_id[bank][requester*ID_WIDTH +: ID_WIDTH] = req_id[requester];

      // credit and response slot of this bank at this requester
      assign credit[requester][bank] = bank_req_credit[bank][requester];
      assign rsp_valid[requester][bank] = bank_rsp_valid[bank] && bank_rsp_requester[bank] == REQUESTER_WIDTH'(requester);
      assign rsp_id[requester][bank*ID_WIDTH +: ID_WIDTH] = bank_rsp_id[bank];
      assign rsp_data[requester][bank*DATA_WIDTH +: DATA_WIDTH] = bank_rsp_data[bank];
      assign rsp_hit[requester][bank] = bank_rsp_hit[bank];
      assign rsp_error[requester][bank] = bank_rsp_error[bank];

    end
  end

endmodule

module fdb_port_output
  import fdb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_late_n,

  input  logic             splice_valid,
  input  logic [7:0]       splice_data,
  input  logic             splice_last,
  input  logic             splice_error,
  input  logic             splice_count_low,
  input  logic             splice_count_high,
  input  logic             splice_context,

  input  logic [1:0]       processed,
  input  logic [1:0]       on_time,
  input  logic [1:0][1:0]  increment,

  input  logic             mask_set,
  input  logic [7:0]       mask_value,
  input  logic [7:0]       default_mask,

  output logic             tx_valid,
  output logic [7:0]       tx_data,
  output logic             tx_last,
  output logic             tx_error,
  output logic             egress_valid,
  output logic [7:0]       egress_mask
);

  localparam logic [7:0] DEFAULT_MASK_RESET = 8'hff & ~(8'h01 << PORT);

  // working counter
  logic       count_apply;
  logic [8:0] low_sum;
  logic       carry;
  logic [7:0] out_data;

  assign count_apply = processed[splice_context] && on_time[splice_context];
  assign low_sum = {1'b0, splice_data} + {7'd0, increment[splice_context]};

  always_comb begin
    out_data = splice_data;
    if (splice_count_low && count_apply) begin
      out_data = low_sum[7:0];
    end else if (splice_count_high) begin
      out_data = splice_data + {7'd0, carry};
    end
  end

  // egress mask of the frame
  logic       mask_valid;
  logic [7:0] mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
      mask_valid <= 1'b0;
      mask <= '0;
    end else begin
      carry <= splice_count_low && count_apply && low_sum[8];
      if (splice_valid && splice_last) begin
        mask_valid <= 1'b0;
      end
      if (mask_set) begin
        mask_valid <= 1'b1;
        mask <= mask_value;
      end
    end
  end

  // output registers, which close an open frame once while the port is in reset. The port's reset
  // changes only at clock edges and chooses the closing byte as timed data, because the registers
  // that feed the other branch are cleared in the same cycle.
  logic closing;

  assign closing = tx_valid && !tx_last;

  always_ff @(posedge clk or negedge reset_late_n) begin
    if (!reset_late_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_last <= 1'b0;
      tx_error <= 1'b0;
      egress_valid <= 1'b0;
      egress_mask <= '0;
    end else if (!rst_n) begin
      tx_valid <= closing;
      tx_data <= '0;
      tx_last <= closing;
      tx_error <= closing;
      egress_valid <= closing;
      egress_mask <= closing ? DEFAULT_MASK_RESET : 8'h00;
    end else begin
      tx_valid <= splice_valid;
      tx_data <= splice_valid ? out_data : 8'h00;
      tx_last <= splice_last;
      tx_error <= splice_error;
      egress_valid <= splice_valid && splice_last;
      if (splice_valid && splice_last) begin
        egress_mask <= mask_valid ? mask : default_mask;
      end else begin
        egress_mask <= '0;
      end
    end
  end

endmodule

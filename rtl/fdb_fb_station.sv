module fdb_fb_station #(
  parameter int WIDTH = 136
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // no reset, so the bus keeps moving while the block is in reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

module fdb_port_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [WIDTH-1:0]              in,
  output logic [STAGES-1:0][WIDTH-1:0]  stage
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i - 1];
      end
    end
  end

endmodule

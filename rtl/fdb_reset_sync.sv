module fdb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_late_n
);

  // pin sampled twice, then delayed twice more for the transmit registers
  logic sync_first_q;
  logic sync_second_q;
  logic late_first_q;
  logic late_second_q;

  always_ff @(posedge clk) begin
    sync_first_q <= rst_n;
    sync_second_q <= sync_first_q;
    late_first_q <= sync_second_q;
    late_second_q <= late_first_q;
  end

  // scan test drives every reset from the pin
  assign reset_n = test_mode ? rst_n : sync_second_q;
  assign reset_late_n = test_mode ? rst_n : late_second_q;

endmodule

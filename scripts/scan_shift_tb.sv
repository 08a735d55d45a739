`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic [3:0] scan_bank_in;
  logic [7:0] scan_top_in;
  logic [3:0] scan_bank_out [4];
  logic [7:0] scan_top_out;
  int cycles;

  fdb_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_bank_in(scan_bank_in),
    .scan_bank0_out(scan_bank_out[0]),
    .scan_bank1_out(scan_bank_out[1]),
    .scan_bank2_out(scan_bank_out[2]),
    .scan_bank3_out(scan_bank_out[3]),
    .scan_top_in(scan_top_in),
    .scan_top_out(scan_top_out),
    .rx_valid(8'h00),
    .rx_data(64'h0),
    .rx_last(8'h00),
    .rx_error(8'h00),
    .tx_valid(),
    .tx_data(),
    .tx_last(),
    .tx_error(),
    .egress_valid(),
    .egress_mask(),
    .fbs_in(136'h0),
    .fbs_out(),
    .fbn_in(136'h0),
    .fbn_out(),
    .host_in_data(32'h0),
    .host_in_valid(1'b0),
    .host_in_last(1'b0),
    .host_in_ready(),
    .host_out_data(),
    .host_out_valid(),
    .host_out_last(),
    .host_out_ready(1'b0)
  );

  // chain input k: a one in cycle k, zeros to cycle 15, then 0011 repeated from its own phase
  function automatic logic stream(int index, int cycle);
    if (cycle == index) begin
      return 1'b1;
    end
    if (cycle < 16) begin
      return 1'b0;
    end
    return (cycle - 16 + index) % 4 >= 2;
  endfunction

  // shift at 25 MHz with rst_n inactive; the outputs are printed after each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < 4; index++) begin
        scan_bank_in[index] = stream(index, cycle);
      end
      for (int index = 0; index < 8; index++) begin
        scan_top_in[index] = stream(4 + index, cycle);
      end
      #20 clk = 1'b1;
      #20 clk = 1'b0;
      $display("SHIFT %0d %b %b %b %b %b %b %b", cycle, scan_bank_in, scan_top_in,
               scan_bank_out[0], scan_bank_out[1], scan_bank_out[2], scan_bank_out[3], scan_top_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule

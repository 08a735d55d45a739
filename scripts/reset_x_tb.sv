`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM = 4;
  localparam int FRAME_BYTES = 20;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] rx_valid = '0;
  logic [63:0] rx_data = 'x;
  logic [7:0] rx_last = '0;
  logic [7:0] rx_error = 'x;
  logic [31:0] host_in_data = 'x;
  logic host_in_valid = 1'b0;
  logic host_in_last = 1'bx;
  logic host_out_ready = 1'b0;

  wire [7:0] tx_valid;
  wire [63:0] tx_data;
  wire [7:0] tx_last;
  wire [7:0] tx_error;
  wire [7:0] egress_valid;
  wire [63:0] egress_mask;
  wire host_in_ready;
  wire [31:0] host_out_data;
  wire host_out_valid;
  wire host_out_last;

  fdb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_bank_in(4'hx),
    .scan_bank0_out(),
    .scan_bank1_out(),
    .scan_bank2_out(),
    .scan_bank3_out(),
    .scan_top_in(8'hxx),
    .scan_top_out(),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_error(rx_error),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_error(tx_error),
    .egress_valid(egress_valid),
    .egress_mask(egress_mask),
    .fbs_in({136{1'bx}}),
    .fbs_out(),
    .fbn_in({136{1'bx}}),
    .fbn_out(),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_last(host_in_last),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_last(host_out_last),
    .host_out_ready(host_out_ready)
  );

  always #4 clk = ~clk;

  // control outputs, a quarter period after each rising edge
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int notices = 0;
  int frames_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #2;
    if (cycle >= CHECK_FROM) begin
      checked++;
      check("tx_valid", $isunknown(tx_valid), tx_valid);
      check("tx_last", $isunknown(tx_last), tx_last);
      check("tx_error", $isunknown(tx_error), tx_error);
      check("egress_valid", $isunknown(egress_valid), egress_valid);
      check("host_in_ready", $isunknown(host_in_ready), host_in_ready);
      check("host_out_valid", $isunknown(host_out_valid), host_out_valid);
      check("host_out_last", $isunknown(host_out_last), host_out_last);
      for (int port = 0; port < 8; port++) begin
        frames_out += tx_valid[port] === 1'b1 && tx_last[port] === 1'b1 && egress_valid[port] === 1'b1;
      end
    end
  end

  // words move at the rising edge, so the reply stream is read just before it
  always @(negedge clk) begin
    #3;
    if (host_out_valid === 1'b1 && host_out_ready === 1'b1 && host_out_data[31:24] == 8'hf3) begin
      notices++;
    end
  end

  task automatic check(string name, logic bad, logic [7:0] value);
    if (bad) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("RESET X unknown %s = %b in cycle %0d", name, value, cycle);
      end
    end
  endtask

  // stimulus: inputs change at the falling edge
  task automatic host_word(logic [31:0] word, logic last);
    host_in_valid = 1'b1;
    host_in_data = word;
    host_in_last = last;
    do begin
      @(posedge clk);
    end while (host_in_ready !== 1'b1);
    @(negedge clk);
    host_in_valid = 1'b0;
    host_in_data = 'x;
    host_in_last = 1'bx;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // the reset notice waits a while for the reader
    repeat (20) @(negedge clk);
    host_out_ready = 1'b1;

    // one REG_READ of CONTROL, and one frame of class other on every port with rx_error unknown before the last byte
    host_word(32'h2000_0000, 1'b1);
    for (int index = 0; index < FRAME_BYTES; index++) begin
      rx_valid = '1;
      for (int port = 0; port < 8; port++) begin
        rx_data[8 * port +: 8] = index == 12 ? 8'h08 : index == 13 ? 8'h00 : 8'(17 * index + port);
        rx_last[port] = index == FRAME_BYTES - 1;
        rx_error[port] = index == FRAME_BYTES - 1 ? 1'b0 : 1'bx;
      end
      @(negedge clk);
    end
    rx_valid = '0;
    rx_data = 'x;
    rx_last = '0;
    rx_error = 'x;

    repeat (40) @(negedge clk);
    if (unknown > 0 || notices != 1 || frames_out != 8) begin
      $display("RESET X FAIL: %0d unknown control outputs in %0d cycles from cycle %0d; %0d reset notices and %0d frames seen, 1 and 8 due",
               unknown, checked, CHECK_FROM, notices, frames_out);
    end else begin
      $display("RESET X PASS: no unknown control output in %0d cycles from cycle %0d; the reset notice and 8 frames seen",
               checked, CHECK_FROM);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  wire s_axis_tready;
  wire cb_rd_valid;
  wire [255:0] cb_rd_data;
  wire stat_done;
  wire stat_release;
  wire stat_error;
  wire [15:0] scan_out;

  reg [1023:0] response_file;
  integer reset_cycles;
  integer cycles;
  integer cycle;
  integer response;

  // idle inputs, scan off
  adrift_ce dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(256'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .cb_rd_en(1'b0),
    .cb_rd_addr(8'b0),
    .cb_rd_done(1'b0),
    .cb_rd_valid(cb_rd_valid),
    .cb_rd_data(cb_rd_data),
    .stat_done(stat_done),
    .stat_release(stat_release),
    .stat_error(stat_error),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Edge k is the rising edge at 10k + 5 ns. rst_n is low for edges 0 to reset_cycles - 1, so R0 is
  // edge 0 and E0 is edge reset_cycles. Line k of the response is sampled 1 ns before edge k.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("usage: +reset_cycles=N +cycles=N +response=FILE [+no_reset]");
      $finish;
    end
    response = $fopen(response_file, "w");
    if (!$test$plusargs("no_reset"))
      rst_n = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #4;
      $fdisplay(response, "%b %b %b %b %b %b %b", s_axis_tready, cb_rd_valid, stat_done, stat_release, stat_error,
                scan_out, cb_rd_data);
      @(negedge clk);
      if (cycle == reset_cycles - 1)
        rst_n = 1'b1;
    end
    $fclose(response);
    $finish;
  end

endmodule

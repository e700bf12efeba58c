`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire cb_rd_valid;
  wire [255:0] cb_rd_data;
  wire stat_done;
  wire stat_release;
  wire stat_error;

  reg [15:0] stimulus [0:65535];
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;
  integer cycles;
  integer cycle;
  integer response;

  adrift_ce dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // scan_in changes after each falling edge, scan_out is sampled 1 ns ahead of each rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("usage: +cycles=N +stimulus=FILE +response=FILE");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(response, "%b", scan_out);
      @(negedge clk);
    end
    $fclose(response);
    $finish;
  end

endmodule

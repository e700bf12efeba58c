module sequencer_unload (
  input logic                      clk,
  input logic                      rst,
  input logic [5:0]                win_late,
  input logic [5:0]                win_early,
  input logic                      pair_start,
  input logic                      pair_occ_first,
  input logic                      pair_occ_last,
  input logic                      load_valid,
  input logic [1:0]                lane_write_valid,
  input logic [1:0][1:0][5:0]      lane_write_addr,
  input logic                      unload_ready
);

  logic unload_valid;
  logic unload_first;

  fft_seq #(
    .LANES(2),
    .PORTS(4)
  ) sequencer (
    .clk             (clk),
    .rst             (rst),
    .win_late        (win_late),
    .win_early       (win_early),
    .pair_ready      (),
    .pair_start      (pair_start),
    .pair_occ_first  (pair_occ_first),
    .pair_occ_last   (pair_occ_last),
    .load_valid      (load_valid),
    .load_write_q    (),
    .load_beat_q     (),
    .read_addr       (),
    .issue_valid_q   (),
    .issue_window_q  (),
    .issue_keep_q    (),
    .twiddle_addr_q  (),
    .lane_write_valid(lane_write_valid),
    .lane_write_addr (lane_write_addr),
    .unload_ready    (unload_ready),
    .unload_capture  (),
    .unload_valid    (unload_valid),
    .unload_first    (unload_first),
    .unload_occ_first(),
    .unload_occ_last ()
  );

  unload_protocol #(
    .CHECK(1'b1)
  ) protocol (
    .clk         (clk),
    .rst         (rst),
    .unload_ready(unload_ready),
    .unload_valid(unload_valid),
    .unload_first(unload_first)
  );

endmodule

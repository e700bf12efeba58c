module adrift_ce import adrift_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         cb_rd_en,
  input  logic [7:0]   cb_rd_addr,
  input  logic         cb_rd_done,
  output logic         cb_rd_valid,
  output logic [255:0] cb_rd_data,

  output logic         stat_done,
  output logic         stat_release,
  output logic         stat_error,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // reset register, the only flop that sees rst_n
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= !rst_n;
  end

  assign scan_out = 16'd0;

  // configuration and occasion sequencing
  settings_t shadow;
  settings_t front;
  logic      occ_start;
  logic      store_free;
  logic      fill_done;
  logic      spread_start;
  logic      spread_done;
  logic      load_start;
  logic      load_done;
  logic      error_event;
  logic      last_written;
  logic      stat_done_q;

  occ_ctrl control (
    .clk         (clk),
    .rst         (rst_q),
    .occ_start   (occ_start),
    .shadow      (shadow),
    .front       (front),
    .store_free  (store_free),
    .fill_done   (fill_done),
    .spread_start(spread_start),
    .spread_done (spread_done),
    .load_start  (load_start),
    .load_done   (load_done),
    .error_event (error_event),
    .last_written(last_written),
    .stat_done_q (stat_done_q),
    .stat_done   (stat_done),
    .stat_release(stat_release),
    .stat_error  (stat_error)
  );

  // ingress and descrambling
  logic         gold_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_slot;
  logic [2:0]   beat_bank;
  logic [7:0]   beat_addr;
  logic         beat_rb_last;
  logic         beat_occ_last;

  ingress port_in (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .store_free   (store_free),
    .gold_ready   (gold_ready),
    .row          (front.row),
    .rb_beats     (front.ports[5:1]),
    .rb_count     (front.rb_count),
    .shadow       (shadow),
    .occ_start    (occ_start),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_slot    (beat_slot),
    .beat_bank    (beat_bank),
    .beat_addr    (beat_addr),
    .beat_rb_last (beat_rb_last),
    .beat_occ_last(beat_occ_last),
    .error_event  (error_event)
  );

  logic         wr_valid;
  logic         wr_last;
  logic [7:0]   wr_addr;
  logic [1:0]   wr_even_pair;
  logic [1:0]   wr_odd_pair;
  logic [127:0] wr_even_data;
  logic [127:0] wr_odd_data;

  descramble descrambler (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .occ_start    (occ_start),
    .row          (front.row),
    .half         (front.half),
    .rb_start     (front.rb_start),
    .slot         (front.slot),
    .l0           (front.l0),
    .l1           (front.l1),
    .n_id         (front.n_id),
    .gold_ready   (gold_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_slot    (beat_slot),
    .beat_bank    (beat_bank),
    .beat_addr    (beat_addr),
    .beat_rb_last (beat_rb_last),
    .beat_occ_last(beat_occ_last),
    .wr_valid     (wr_valid),
    .wr_last      (wr_last),
    .wr_addr      (wr_addr),
    .wr_even_pair (wr_even_pair),
    .wr_odd_pair  (wr_odd_pair),
    .wr_even_data (wr_even_data),
    .wr_odd_data  (wr_odd_data)
  );

  assign fill_done = wr_valid && wr_last;

  // estimate store and despreading
  logic             tile_rd;
  logic [7:0]       tile_rd_addr;
  logic             tile_rd_half_next;
  logic [2:0]       tile_rd_rot_next;
  logic [7:0][63:0] tile_rd_data;
  logic             tile_wr_lo;
  logic             tile_wr_hi;
  logic [7:0]       tile_wr_addr;
  logic [2:0]       tile_wr_rot_next;
  logic [7:0]       tile_wr_mask;
  logic [7:0][63:0] tile_wr_data;

  despread despreader (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .start       (spread_start),
    .ports       (front.ports),
    .cdm         (front.cdm),
    .rb_count    (front.rb_count),
    .tile_rd     (tile_rd),
    .tile_rd_addr(tile_rd_addr),
    .rd_half_next(tile_rd_half_next),
    .rd_rot_next (tile_rd_rot_next),
    .rd_lanes    (tile_rd_data),
    .tile_wr_lo  (tile_wr_lo),
    .tile_wr_hi  (tile_wr_hi),
    .tile_wr_addr(tile_wr_addr),
    .tile_wr_rot_next(tile_wr_rot_next),
    .tile_wr_mask(tile_wr_mask),
    .tile_wr_data(tile_wr_data),
    .done        (spread_done)
  );

  logic         pair_ready;
  logic         pair_start;
  logic         pair_occ_first;
  logic         pair_occ_last;
  logic         load_valid;
  logic [127:0] load_data;

  est_store store (
    .clk           (clk),
    .rst           (rst_q),
    .scan_en       (scan_en),
    .ports         (front.ports),
    .rb_count      (front.rb_count),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_even_pair  (wr_even_pair),
    .wr_odd_pair   (wr_odd_pair),
    .wr_even_data  (wr_even_data),
    .wr_odd_data   (wr_odd_data),
    .tile_rd       (tile_rd),
    .tile_rd_addr  (tile_rd_addr),
    .tile_rd_half_next(tile_rd_half_next),
    .tile_rd_rot_next (tile_rd_rot_next),
    .tile_rd_data  (tile_rd_data),
    .tile_wr_lo    (tile_wr_lo),
    .tile_wr_hi    (tile_wr_hi),
    .tile_wr_addr  (tile_wr_addr),
    .tile_wr_rot_next (tile_wr_rot_next),
    .tile_wr_mask  (tile_wr_mask),
    .tile_wr_data  (tile_wr_data),
    .load_start    (load_start),
    .load_done     (load_done),
    .pair_ready    (pair_ready),
    .pair_start    (pair_start),
    .pair_occ_first(pair_occ_first),
    .pair_occ_last (pair_occ_last),
    .load_valid    (load_valid),
    .load_data     (load_data)
  );

  // denoising
  logic [PASS_WIDTH-1:0] pass;
  logic                  unload_ready;
  logic                  unload_valid;
  logic [127:0]          unload_data;
  logic                  unload_first;
  logic                  unload_occ_first;
  logic                  unload_occ_last;

  denoise #(
    .LANES     (2),
    .PASS_WIDTH(PASS_WIDTH)
  ) denoiser (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .cfg_win_late    (front.win_late),
    .cfg_win_early   (front.win_early),
    .cfg_threshold   (front.threshold),
    .cfg_pass        ({front.ports, front.rb_count, front.sb_log2}),
    .pass_out        (pass),
    .pair_ready      (pair_ready),
    .pair_start      (pair_start),
    .pair_occ_first  (pair_occ_first),
    .pair_occ_last   (pair_occ_last),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .unload_ready    (unload_ready),
    .unload_valid    (unload_valid),
    .unload_data     (unload_data),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last)
  );

  // smoothing and result memory
  logic         result_valid;
  logic [7:0]   result_addr;
  logic [255:0] result_data;
  logic         result_last;
  logic         result_accept;

  smooth smoothing (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .unload_valid    (unload_valid),
    .unload_data     (unload_data),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last),
    .pass_in         (pass),
    .unload_ready    (unload_ready),
    .wr_valid        (result_valid),
    .wr_addr         (result_addr),
    .wr_data         (result_data),
    .wr_last         (result_last),
    .wr_accept       (result_accept)
  );

  result_mem results (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .cb_rd_en    (cb_rd_en),
    .cb_rd_addr  (cb_rd_addr),
    .cb_rd_done  (cb_rd_done),
    .cb_rd_valid (cb_rd_valid),
    .cb_rd_data  (cb_rd_data),
    .wr_valid    (result_valid),
    .wr_addr     (result_addr),
    .wr_data     (result_data),
    .wr_last     (result_last),
    .wr_accept   (result_accept),
    .last_written(last_written),
    .stat_done_q (stat_done_q)
  );

endmodule

module denoise #(
  parameter int LANES      = 2,
  parameter int PASS_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [5:0]            cfg_win_late,
  input  logic [5:0]            cfg_win_early,
  input  logic [15:0]           cfg_threshold,
  input  logic [PASS_WIDTH-1:0] cfg_pass,
  output logic [PASS_WIDTH-1:0] pass_out,
  output logic                  pair_ready,
  input  logic                  pair_start,
  input  logic                  pair_occ_first,
  input  logic                  pair_occ_last,
  input  logic                  load_valid,
  input  logic [127:0]          load_data,
  input  logic                  unload_ready,
  output logic                  unload_valid,
  output logic [127:0]          unload_data,
  output logic                  unload_first,
  output logic                  unload_occ_first,
  output logic                  unload_occ_last
);

  // load and unload need four ports even with one lane
  localparam int PORTS = 2 * LANES > 4 ? 2 * LANES : 4;

  // settings of the occasion
  logic [5:0]            win_late_q;
  logic [5:0]            win_early_q;
  logic [15:0]           threshold_q;
  logic [PASS_WIDTH-1:0] pass_q;

  always_ff @(posedge clk) begin
    if (pair_start && pair_occ_first) begin
      win_late_q <= cfg_win_late;
      win_early_q <= cfg_win_early;
      threshold_q <= cfg_threshold;
      pass_q <= cfg_pass;
    end
  end

  assign pass_out = pass_q;

  // load beat
  logic [3:0][31:0] load_data_q;

  always_ff @(posedge clk) begin
    load_data_q <= load_data;
  end

  // sequencer
  logic [PORTS-1:0][5:0]      read_addr;
  logic [PORTS-1:0][5:0]      read_addr_q;
  logic [PORTS-1:0][31:0]     read_data;
  logic                       load_write;
  logic [3:0]                 load_beat;
  logic                       issue_valid;
  logic                       issue_window;
  logic [LANES-1:0][1:0]      issue_keep;
  logic [LANES-1:0][5:0]      twiddle_addr;
  logic [LANES-1:0]           lane_write_valid;
  logic [LANES-1:0][1:0][5:0] lane_write_addr;
  logic [LANES-1:0][1:0][31:0] lane_write_data;
  logic                       unload_capture;

  fft_seq #(
    .LANES(LANES),
    .PORTS(PORTS)
  ) sequencer (
    .clk             (clk),
    .rst             (rst),
    .win_late        (win_late_q),
    .win_early       (win_early_q),
    .pair_ready      (pair_ready),
    .pair_start      (pair_start),
    .pair_occ_first  (pair_occ_first),
    .pair_occ_last   (pair_occ_last),
    .load_valid      (load_valid),
    .load_write_q    (load_write),
    .load_beat_q     (load_beat),
    .read_addr       (read_addr),
    .issue_valid_q   (issue_valid),
    .issue_window_q  (issue_window),
    .issue_keep_q    (issue_keep),
    .twiddle_addr_q  (twiddle_addr),
    .lane_write_valid(lane_write_valid),
    .lane_write_addr (lane_write_addr),
    .unload_ready    (unload_ready),
    .unload_capture  (unload_capture),
    .unload_valid    (unload_valid),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last)
  );

  // write ports, lanes and load never share a cycle
  logic [PORTS-1:0]       write_enable;
  logic [PORTS-1:0][5:0]  write_addr;
  logic [PORTS-1:0][31:0] write_data;

  for (genvar port = 0; port < PORTS; port++) begin : gen_write
    if (port < 2 * LANES && port < 4) begin : gen_shared
      assign write_enable[port] = lane_write_valid[port / 2] || load_write;
      assign write_addr[port] = lane_write_valid[port / 2] ? lane_write_addr[port / 2][port % 2]
                                                           : {load_beat, 2'(port)};
      assign write_data[port] = lane_write_valid[port / 2] ? lane_write_data[port / 2][port % 2]
                                                           : load_data_q[port];
    end else if (port < 2 * LANES) begin : gen_lane_only
      assign write_enable[port] = lane_write_valid[port / 2];
      assign write_addr[port] = lane_write_addr[port / 2][port % 2];
      assign write_data[port] = lane_write_data[port / 2][port % 2];
    end else begin : gen_load_only
      assign write_enable[port] = load_write;
      assign write_addr[port] = {load_beat, 2'(port)};
      assign write_data[port] = load_data_q[port];
    end
  end

  regfile #(
    .READ_PORTS (PORTS),
    .WRITE_PORTS(PORTS)
  ) file (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_addr   (read_addr),
    .read_addr_q (read_addr_q),
    .read_data   (read_data),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // lanes
  logic [PORTS-1:0] read_valid;

  for (genvar port = 0; port < PORTS; port++) begin : gen_read
    assign read_valid[port] = (port < 2 * LANES && issue_valid) || (port < 4 && unload_capture);
  end

  for (genvar index = 0; index < LANES; index++) begin : gen_lane
    logic [31:0] twiddle;

    twiddle_rom rom (
      .address(twiddle_addr[index]),
      .twiddle(twiddle)
    );

    bfly_lane #(
      .PORTS(PORTS),
      .INDEX(index)
    ) lane (
      .clk         (clk),
      .rst         (rst),
      .issue_valid (issue_valid),
      .issue_window(issue_window),
      .issue_keep  (issue_keep[index]),
      .read_valid  (read_valid),
      .read_addr   (read_addr_q),
      .read_data   (read_data[2 * index +: 2]),
      .twiddle     (twiddle),
      .threshold   (threshold_q),
      .write_valid (lane_write_valid[index]),
      .write_addr  (lane_write_addr[index]),
      .write_data  (lane_write_data[index])
    );
  end

  // unload beat
  logic [3:0][31:0] unload_q;

  always_ff @(posedge clk) begin
    if (unload_capture)
      unload_q <= read_data[3:0];
  end

  assign unload_data = unload_q;

  // lanes and load on one port
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst || !sequencer.reset_seen)
    !(load_write && |lane_write_valid));
`endif

endmodule

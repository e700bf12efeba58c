module smooth import adrift_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  unload_valid,
  input  logic [127:0]          unload_data,
  input  logic                  unload_first,
  input  logic                  unload_occ_first,
  input  logic                  unload_occ_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PASS_WIDTH-1:0] pass_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  unload_ready,
  output logic                  wr_valid,
  output logic [7:0]            wr_addr,
  output logic [255:0]          wr_data,
  output logic                  wr_last,
  input  logic                  wr_accept
);

  typedef logic signed [15:0] part_t;
  typedef logic signed [16:0] pair_t;
  typedef logic signed [17:0] quad_t;
  typedef logic signed [21:0] sum_t;
  typedef logic signed [24:0] product_t;

  // R(c) = floor((2^18 + floor(c / 2)) / c)
  function automatic logic [18:0] reciprocal(input logic [6:0] count);
    logic [18:0] value;
    value = 19'd0;
    for (int c = 1; c <= 64; c++) begin
      if (count == 7'(c))
        value = 19'((262144 + c / 2) / c);
    end
    return value;
  endfunction

  // settings of the occasion, taken with its first unload
  logic       settings_load;
  logic [6:0] count_q;
  logic [2:0] log2_q;
  logic [4:0] subbands_q;
  logic [6:0] last_count_q;
  logic       last_full_q;
  logic [6:0] count_less;
  logic [6:0] size_less;
  logic [6:0] count_now;

  assign settings_load = unload_valid && unload_first && unload_occ_first;
  assign count_less = pass_in[9:3] - 7'd1;
  assign size_less = (7'd1 << pass_in[2:0]) - 7'd1;
  assign count_now = settings_load ? pass_in[9:3] : count_q;

  always_ff @(posedge clk) begin
    if (settings_load) begin
      count_q <= pass_in[9:3];
      log2_q <= pass_in[2:0];
      subbands_q <= 5'(count_less >> pass_in[2:0]) + 5'd1;
      last_count_q <= (count_less & size_less) + 7'd1;
      last_full_q <= (count_less & size_less) == size_less;
    end
  end

  // unload beat registers, with the beat number and the samples below N
  logic [3:0]   next_q;
  logic [3:0]   arriving;
  logic         beat_valid_q;
  logic         beat_first_q;
  logic [3:0]   beat_q;
  logic [3:0]   present_q;
  logic         beat_last_q;
  logic [127:0] beat_data_q;

  assign arriving = unload_first ? 4'd0 : next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_q <= 4'd0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= unload_valid;
      if (unload_valid)
        next_q <= arriving + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    beat_first_q <= unload_first;
    beat_q <= arriving;
    beat_last_q <= {1'b0, arriving, 2'd0} < count_now && !({1'b0, arriving, 2'd0} + 7'd4 < count_now);
    for (int index = 0; index < 4; index++) begin
      present_q[index] <= {1'b0, arriving, 2'(index)} < count_now;
    end
    beat_data_q <= unload_data;
  end

  // pair position
  logic [6:0] pair_q;
  logic       occ_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_q <= 7'd0;
      occ_last_q <= 1'b0;
    end else if (unload_valid && unload_first) begin
      pair_q <= unload_occ_first ? 7'd0 : pair_q + 7'd1;
      occ_last_q <= unload_occ_last;
    end
  end

  // samples at or above N are left out
  part_t [3:0][1:0] sample;
  pair_t [1:0][1:0] pair_sum;
  pair_t [1:0][1:0] pair_round;
  quad_t [1:0]      quad_sum;
  logic [3:0][31:0] short_lane;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    for (genvar index = 0; index < 4; index++) begin : gen_sample
      assign sample[index][part] = present_q[index] ? beat_data_q[32 * index + 16 * part +: 16] : 16'sd0;
    end

    for (genvar half = 0; half < 2; half++) begin : gen_pair
      assign pair_sum[half][part] = pair_t'(sample[2 * half][part]) + pair_t'(sample[2 * half + 1][part]);
      assign pair_round[half][part] = pair_sum[half][part] + 17'sd1;
    end

    assign quad_sum[part] = quad_t'(pair_sum[0][part]) + quad_t'(pair_sum[1][part]);

    // subbands of one and two samples are finished within the beat
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign short_lane[lane][16 * part +: 16] = log2_q == 3'd0 ? sample[lane][part]
                                                 : present_q[2 * (lane % 2) + 1] ? pair_round[lane % 2][part][16:1]
                                                 : pair_sum[lane % 2][part][15:0];
    end
  end

  // wider subbands: sum the beats, then round or multiply by R(c)
  logic        sum_valid_q;
  logic        sum_first_q;
  logic        sum_end_q;
  logic        sum_last_q;
  logic [3:0]  sum_band_q;
  quad_t [1:0] sum_beat_q;
  logic [3:0]  beat_mask;
  logic        beat_end;
  logic        beat_tail_q;

  assign beat_mask = 4'((5'd1 << (log2_q - 3'd2)) - 5'd1);
  assign beat_end = present_q[0] && ((beat_q & beat_mask) == beat_mask || beat_last_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
      sum_end_q <= 1'b0;
      beat_tail_q <= 1'b0;
    end else begin
      sum_valid_q <= beat_valid_q && log2_q >= 3'd2 && present_q[0];
      sum_end_q <= beat_valid_q && log2_q >= 3'd2 && beat_end;
      beat_tail_q <= beat_valid_q && beat_q == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    sum_first_q <= beat_first_q;
    sum_last_q <= beat_last_q;
    sum_band_q <= beat_q >> (log2_q - 3'd2);
    sum_beat_q <= quad_sum;
  end

  sum_t [1:0] accumulator_q;
  sum_t [1:0] total;
  logic       band_valid_q;
  logic       band_partial_q;
  logic [3:0] band_q;
  sum_t [1:0] band_sum_q;
  logic       band_tail_q;

  for (genvar part = 0; part < 2; part++) begin : gen_total
    assign total[part] = (sum_first_q ? 22'sd0 : accumulator_q[part]) + sum_t'(sum_beat_q[part]);
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q)
      accumulator_q <= sum_end_q ? '0 : total;
    if (sum_end_q) begin
      band_q <= sum_band_q;
      band_sum_q <= total;
      band_partial_q <= sum_last_q && !last_full_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band_valid_q <= 1'b0;
      band_tail_q <= 1'b0;
    end else begin
      band_valid_q <= sum_end_q;
      band_tail_q <= beat_tail_q;
    end
  end

  // rnd_k of a full subband of 2^k samples stays in range
  sum_t [1:0]  band_shift;
  logic [31:0] band_round;

  for (genvar part = 0; part < 2; part++) begin : gen_round
    assign band_shift[part] = band_sum_q[part] >>> log2_q;
    assign band_round[16 * part +: 16] = band_shift[part][15:0] + {15'd0, band_sum_q[part][5'(log2_q) - 5'd1]};
  end

  // serial product for the last, partial subband: 18 halving steps from the rounding term 2^17,
  // taking R(c) from its low bit
  logic            multiply_q;
  logic [4:0]      step_q;
  logic [3:0]      multiply_band_q;
  sum_t [1:0]      multiply_sum_q;
  product_t [1:0]  product_q;
  logic [18:0]     factor_q;
  logic            multiply_start;
  logic            multiply_done;
  product_t [1:0]  product_next;
  logic [31:0]     multiply_result;

  assign multiply_start = band_valid_q && band_partial_q;
  assign multiply_done = multiply_q && step_q == 5'd18;

  for (genvar part = 0; part < 2; part++) begin : gen_product
    assign product_next[part] = product_q[part] + (factor_q[0] ? product_t'(multiply_sum_q[part]) : 25'sd0);
    assign multiply_result[16 * part +: 16] = product_next[part][24:15] == {10{product_next[part][24]}}
                                              ? product_next[part][15:0]
                                              : {product_next[part][24], {15{!product_next[part][24]}}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_q <= 1'b0;
      step_q <= 5'd0;
    end else if (multiply_start) begin
      multiply_q <= 1'b1;
      step_q <= 5'd0;
    end else if (multiply_q) begin
      step_q <= step_q + 5'd1;
      if (multiply_done)
        multiply_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiply_band_q <= band_q;
      multiply_sum_q <= band_sum_q;
      factor_q <= reciprocal(last_count_q);
      product_q <= {25'sd131072, 25'sd131072};
    end else if (multiply_q) begin
      factor_q <= factor_q >> 1;
      product_q <= {product_next[1] >>> 1, product_next[0] >>> 1};
    end
  end

  // subband registers, subband b takes lane b mod 4
  logic [15:0][31:0] subband_q;
  logic              long_write;
  logic [3:0]        long_band;
  logic [31:0]       long_value;

  assign long_write = (band_valid_q && !band_partial_q) || multiply_done;
  assign long_band = multiply_done ? multiply_band_q : band_q;
  assign long_value = multiply_done ? multiply_result : band_round;

  for (genvar band = 0; band < 16; band++) begin : gen_band
    logic        short_write;
    logic        band_clk;
    logic [31:0] value_q;

    assign short_write = beat_valid_q && (log2_q == 3'd0 && beat_q == 4'(band / 4)
                                          || log2_q == 3'd1 && beat_q == 4'(band / 2));

    clock_gate band_gate (
      .clk        (clk),
      .enable     (short_write || (long_write && long_band == 4'(band))),
      .test_enable(scan_en),
      .gated_clk  (band_clk)
    );

    always_ff @(posedge band_clk) begin
      value_q <= short_write ? short_lane[band % 4] : long_value;
    end

    assign subband_q[band] = value_q;
  end

  // two result words per pair once its last subband is in
  logic pair_busy_q;
  logic tail_q;
  logic emit_q;
  logic half_q;
  logic ready_q;
  logic pair_busy_next;

  assign pair_busy_next = (unload_valid && unload_first) || (pair_busy_q && !(emit_q && half_q && wr_accept));

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_busy_q <= 1'b0;
      tail_q <= 1'b0;
      emit_q <= 1'b0;
      half_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      pair_busy_q <= pair_busy_next;
      ready_q <= !pair_busy_next;
      if (band_tail_q)
        tail_q <= 1'b1;
      else if (tail_q && !multiply_q && !multiply_start) begin
        tail_q <= 1'b0;
        emit_q <= 1'b1;
        half_q <= 1'b0;
      end
      if (emit_q && wr_accept) begin
        half_q <= 1'b1;
        if (half_q)
          emit_q <= 1'b0;
      end
    end
  end

  assign unload_ready = ready_q;

  // write port
  assign wr_valid = emit_q;
  assign wr_addr = {pair_q, half_q};
  assign wr_last = occ_last_q && half_q;

  for (genvar index = 0; index < 8; index++) begin : gen_word
    assign wr_data[32 * index +: 32] = {1'b0, half_q, 3'(index)} < subbands_q ? subband_q[{half_q, 3'(index)}] : 32'd0;
  end

`ifndef SYNTHESIS
  // The check stands here so that no line of the logic above moves, since the netlist keeps
  // source lines. Every block takes the top's one reset register, so it waits for the
  // sequencer's first-reset flag.
  pair_room: assert property (@(posedge clk) disable iff (rst || !adrift_ce.denoiser.sequencer.reset_seen)
    !(unload_valid && unload_first && pair_busy_q));
`endif

endmodule

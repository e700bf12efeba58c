module band_valid_reset import adrift_pkg::*; #(
  parameter int QUIET   = 24,
  parameter bit HELPERS = 1'b1,
  parameter bit COVER   = 1'b0
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  unload_valid,
  input logic [127:0]          unload_data,
  input logic                  unload_first,
  input logic                  unload_occ_first,
  input logic                  unload_occ_last,
  input logic [PASS_WIDTH-1:0] pass,
  input logic                  wr_accept
);

  // smoothing as written and with band_valid_q reset to 1
  logic         reference_ready;
  logic         reference_valid;
  logic [7:0]   reference_addr;
  logic [255:0] reference_data;
  logic         reference_last;
  logic         mutant_ready;
  logic         mutant_valid;
  logic [7:0]   mutant_addr;
  logic [255:0] mutant_data;
  logic         mutant_last;

  smooth reference (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .unload_valid    (unload_valid),
    .unload_data     (unload_data),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last),
    .pass_in         (pass),
    .unload_ready    (reference_ready),
    .wr_valid        (reference_valid),
    .wr_addr         (reference_addr),
    .wr_data         (reference_data),
    .wr_last         (reference_last),
    .wr_accept       (wr_accept)
  );

  smooth_mutant mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .unload_valid    (unload_valid),
    .unload_data     (unload_data),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last),
    .pass_in         (pass),
    .unload_ready    (mutant_ready),
    .wr_valid        (mutant_valid),
    .wr_addr         (mutant_addr),
    .wr_data         (mutant_data),
    .wr_last         (mutant_last),
    .wr_accept       (wr_accept)
  );

  // the sequencer's unload, as proved of fft_seq
  unload_protocol #(
    .CHECK(1'b0),
    .QUIET(QUIET)
  ) protocol (
    .clk         (clk),
    .rst         (rst),
    .unload_ready(reference_ready),
    .unload_valid(unload_valid),
    .unload_first(unload_first)
  );

  // settings that pass the configuration check
  logic [6:0] count;
  logic [2:0] log2;

  assign count = pass[9:3];
  assign log2 = pass[2:0];

  always_comb begin
    if (unload_valid && unload_first && unload_occ_first)
      assume (count >= 7'd1 && count <= 7'd64 && log2 <= 3'd6 && ((count - 7'd1) >> log2) <= 7'd15);
  end

  // ports of smoothing, wr_data while wr_valid is high
  always_comb begin
    assert (reference_ready == mutant_ready);
    assert (reference_valid == mutant_valid);
    assert (reference_addr == mutant_addr);
    assert (reference_last == mutant_last);
    assert (!reference_valid || reference_data == mutant_data);
  end

  if (HELPERS) begin : gen_helpers
    logic [4:0]  since;
    logic [15:0] written;
    logic [15:0] clean_q;

    assign since = protocol.since_reset_q;

    // subbands written since the last reset, or all before the first
    for (genvar band = 0; band < 16; band++) begin : gen_band
      assign written[band] = reference.gen_band[band].short_write
                             || (reference.long_write && reference.long_band == 4'(band));
    end

    initial clean_q = 16'hffff;

    always_ff @(posedge clk) begin
      clean_q <= rst ? 16'd0 : clean_q | written;
    end

    // each word of a pair holds subbands that the pair has written, as proved of smoothing alone
    subband_cover #(
      .CHECK(1'b0)
    ) pair_cover (
      .clk       (clk),
      .rst       (rst),
      .pair_first(unload_valid && unload_first),
      .written   (written),
      .emit      (reference.emit_q),
      .subbands  (reference.subbands_q)
    );

    // registers that the reset value of band_valid_q never reaches
    always_comb begin
      assert (reference.count_q == mutant.count_q && reference.log2_q == mutant.log2_q
              && reference.subbands_q == mutant.subbands_q && reference.last_count_q == mutant.last_count_q
              && reference.last_full_q == mutant.last_full_q);
      assert (reference.next_q == mutant.next_q && reference.beat_valid_q == mutant.beat_valid_q
              && reference.beat_first_q == mutant.beat_first_q && reference.beat_q == mutant.beat_q
              && reference.present_q == mutant.present_q && reference.beat_last_q == mutant.beat_last_q
              && reference.beat_data_q == mutant.beat_data_q);
      assert (reference.pair_q == mutant.pair_q && reference.occ_last_q == mutant.occ_last_q);
      assert (reference.sum_valid_q == mutant.sum_valid_q && reference.sum_first_q == mutant.sum_first_q
              && reference.sum_end_q == mutant.sum_end_q && reference.sum_last_q == mutant.sum_last_q
              && reference.sum_band_q == mutant.sum_band_q && reference.sum_beat_q == mutant.sum_beat_q
              && reference.beat_tail_q == mutant.beat_tail_q && reference.accumulator_q == mutant.accumulator_q);
      assert (reference.band_partial_q == mutant.band_partial_q && reference.band_q == mutant.band_q
              && reference.band_sum_q == mutant.band_sum_q && reference.band_tail_q == mutant.band_tail_q);
      assert (reference.pair_busy_q == mutant.pair_busy_q && reference.tail_q == mutant.tail_q
              && reference.emit_q == mutant.emit_q && reference.half_q == mutant.half_q
              && reference.ready_q == mutant.ready_q);
    end

    // band_valid_q differs only in the cycle after reset, and the serial product it starts ends
    // after 20 cycles, inside the sequencer's quiet time
    always_comb begin
      if (since == 5'd0)
        assert (!reference.band_valid_q && mutant.band_valid_q && !reference.multiply_q && !mutant.multiply_q);
      else
        assert (reference.band_valid_q == mutant.band_valid_q);
      if (since >= 5'd1 && since <= 5'd19)
        assert (!reference.multiply_q && mutant.multiply_q == mutant.band_partial_q
                && (!mutant.multiply_q || mutant.step_q == since - 5'd1));
      if (since >= 5'd20)
        assert (reference.multiply_q == mutant.multiply_q
                && (!reference.multiply_q || (reference.step_q == mutant.step_q
                                              && reference.multiply_band_q == mutant.multiply_band_q
                                              && reference.multiply_sum_q == mutant.multiply_sum_q
                                              && reference.factor_q == mutant.factor_q
                                              && reference.product_q == mutant.product_q)));
    end

    // nothing moves in smoothing during the quiet time
    always_comb begin
      if (32'(since) <= QUIET)
        assert (!reference.beat_valid_q && !reference.pair_busy_q && clean_q == 16'd0);
      if (32'(since) <= QUIET + 1)
        assert (!reference.sum_valid_q && !reference.sum_end_q && !reference.beat_tail_q);
      if (32'(since) <= QUIET + 2)
        assert (!reference.band_valid_q && !reference.band_tail_q && !reference.multiply_q);
      if (32'(since) <= QUIET + 3)
        assert (!reference.tail_q && !reference.emit_q && !reference.half_q);
    end

    // a clean subband holds the same value in both, and what a pair has written is clean
    for (genvar band = 0; band < 16; band++) begin : gen_clean
      always_comb begin
        assert (!clean_q[band] || reference.gen_band[band].value_q == mutant.gen_band[band].value_q);
      end
    end

    always_comb begin
      assert ((pair_cover.written_q & ~clean_q) == 16'd0);
    end
  end

  // the assumptions leave room for a pair of nine or more subbands after a reset
  if (COVER) begin : gen_cover
    logic reset_seen_q;

    initial reset_seen_q = 1'b0;

    always_ff @(posedge clk) begin
      reset_seen_q <= reset_seen_q || rst;
    end

    always_comb begin
      cover (reset_seen_q && !rst && reference_valid && reference.half_q && wr_accept
             && reference.subbands_q >= 5'd9);
    end
  end

endmodule

module smooth_pairs import adrift_pkg::*; (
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

  logic         ready;
  logic         valid;
  logic [7:0]   addr;
  logic [255:0] data;
  logic         last;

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
    .unload_ready    (ready),
    .wr_valid        (valid),
    .wr_addr         (addr),
    .wr_data         (data),
    .wr_last         (last),
    .wr_accept       (wr_accept)
  );

  // the sequencer's unload protocol, here with no quiet time after reset
  unload_protocol #(
    .CHECK(1'b0),
    .QUIET(0)
  ) protocol (
    .clk         (clk),
    .rst         (rst),
    .unload_ready(ready),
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

  logic [15:0] written;

  for (genvar band = 0; band < 16; band++) begin : gen_band
    assign written[band] = reference.gen_band[band].short_write
                           || (reference.long_write && reference.long_band == 4'(band));
  end

  subband_cover #(
    .CHECK(1'b1)
  ) pair_cover (
    .clk       (clk),
    .rst       (rst),
    .pair_first(unload_valid && unload_first),
    .written   (written),
    .emit      (reference.emit_q),
    .subbands  (reference.subbands_q)
  );

  // invariants that make the subband property inductive in 42 cycles
  logic stages_empty;

  assign stages_empty = !reference.beat_valid_q && !reference.sum_valid_q && !reference.sum_end_q
                        && !reference.beat_tail_q && !reference.band_valid_q && !reference.band_tail_q;

  always_comb begin
    assert (reference.next_q == 4'(5'd16 - 5'(protocol.beats_left_q)));
    assert (protocol.beats_left_q == 4'd0 || (reference.pair_busy_q && !reference.ready_q));
    assert (!reference.ready_q || (stages_empty && !reference.pair_busy_q && !reference.tail_q
                                   && !reference.emit_q && !reference.multiply_q));
    assert (!reference.tail_q || (stages_empty && reference.pair_busy_q && !reference.emit_q
                                  && protocol.beats_left_q == 4'd0));
    assert (!reference.emit_q || (stages_empty && reference.pair_busy_q && !reference.tail_q
                                  && !reference.multiply_q && protocol.beats_left_q == 4'd0));
    assert (!reference.multiply_q || (reference.step_q <= 5'd18 && reference.pair_busy_q));
    assert (reference.subbands_q == 5'd0
            || (reference.count_q >= 7'd1 && reference.count_q <= 7'd64 && reference.log2_q <= 3'd6
                && reference.subbands_q == 5'((reference.count_q - 7'd1) >> reference.log2_q) + 5'd1));
  end

endmodule

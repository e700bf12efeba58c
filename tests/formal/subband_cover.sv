module subband_cover #(
  parameter bit CHECK = 1'b1
) (
  input logic        clk,
  input logic        rst,
  input logic        pair_first,
  input logic [15:0] written,
  input logic        emit,
  input logic [4:0]  subbands
);

  // subbands written since the first beat of the pair
  logic [15:0] written_q = 16'd0;
  logic [15:0] wanted;
  logic        complete;

  always_ff @(posedge clk) begin
    written_q <= rst || pair_first ? 16'd0 : written_q | written;
  end

  for (genvar band = 0; band < 16; band++) begin : gen_wanted
    assign wanted[band] = 5'(band) < subbands;
  end

  // both words of a pair hold only subbands that the pair has written
  assign complete = !emit || (wanted & ~written_q) == 16'd0;

  always_comb begin
    if (CHECK)
      assert (complete);
    else
      assume (complete);
  end

endmodule

module bank_xbar #(
  parameter int WIDTH = 64
) (
  input  logic [7:0][WIDTH-1:0] lanes_in,
  input  logic [2:0]            amount,
  output logic [7:0][WIDTH-1:0] lanes_out
);

  // lane i takes lane (i + amount) mod 8, rotating by 4, 2 and 1
  logic [7:0][WIDTH-1:0] by4;
  logic [7:0][WIDTH-1:0] by2;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    assign by4[lane] = amount[2] ? lanes_in[(lane + 4) % 8] : lanes_in[lane];
    assign by2[lane] = amount[1] ? by4[(lane + 2) % 8] : by4[lane];
    assign lanes_out[lane] = amount[0] ? by2[(lane + 1) % 8] : by2[lane];
  end

endmodule

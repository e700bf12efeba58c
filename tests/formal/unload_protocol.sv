module unload_protocol #(
  parameter bit CHECK = 1'b1,
  parameter int QUIET = 24
) (
  input logic clk,
  input logic rst,
  input logic unload_ready,
  input logic unload_valid,
  input logic unload_first
);

  // beats left in the pair, cycles since the last reset cycle
  logic [3:0] beats_left_q = 4'd0;
  logic [4:0] since_reset_q = 5'd31;

  always_ff @(posedge clk) begin
    if (rst)
      beats_left_q <= 4'd0;
    else if (unload_first)
      beats_left_q <= 4'd15;
    else if (unload_valid && beats_left_q != 4'd0)
      beats_left_q <= beats_left_q - 4'd1;
    since_reset_q <= rst ? 5'd0 : since_reset_q + 5'(since_reset_q != 5'd31);
  end

  // a pair is one first beat, taken when smoothing is ready, and 15 more in the next cycles
  logic first_legal;
  logic run_legal;
  logic idle_legal;
  logic quiet_legal;

  assign first_legal = !unload_first || (unload_valid && unload_ready && beats_left_q == 4'd0);
  assign run_legal = beats_left_q == 4'd0 || (unload_valid && !unload_first);
  assign idle_legal = beats_left_q != 4'd0 || unload_first || !unload_valid;
  assign quiet_legal = 32'(since_reset_q) >= QUIET || !unload_valid;

  always_comb begin
    if (CHECK) begin
      assert (first_legal);
      assert (run_legal);
      assert (idle_legal);
      assert (quiet_legal);
    end else begin
      assume (first_legal);
      assume (run_legal);
      assume (idle_legal);
      assume (quiet_legal);
    end
  end

endmodule

module bfly_lane #(
  parameter int PORTS = 4,
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   issue_valid,
  input  logic                   issue_window,
  input  logic [1:0]             issue_keep,
  input  logic [PORTS-1:0]       read_valid,
  input  logic [PORTS-1:0][5:0]  read_addr,
  input  logic [1:0][31:0]       read_data,
  input  logic [31:0]            twiddle,
  input  logic [15:0]            threshold,
  output logic                   write_valid,
  output logic [1:0][5:0]        write_addr,
  output logic [1:0][31:0]       write_data
);

  localparam int LATENCY = 6;

  localparam int STAGES = LATENCY - 1;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    logic signed [17:0] rounded;
    rounded = 18'((value + 19'sd1) >>> 1);
    if (!rounded[17] && rounded[16:15] != 2'b00)
      return 16'h7fff;
    if (rounded[17] && rounded[16:15] != 2'b11)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  function automatic logic over_range(input logic [6:0] top);
    return !top[6] && top[5:0] != 6'b000000;
  endfunction

  function automatic logic under_range(input logic [6:0] top);
    return top[6] && top[5:0] != 6'b111111;
  endfunction

  function automatic logic [15:0] gain(input logic [15:0] value);
    if (under_range(value[15:9]))
      return 16'h8000;
    if (over_range(value[15:9]))
      return 16'h7fff;
    return {value[9:0], 6'd0};
  endfunction

  // control, stage 1 holds the issue of the previous cycle
  logic            valid_q [1:STAGES];
  logic            window_q [1:STAGES];
  logic [1:0]      keep_q [1:STAGES];
  logic [1:0][5:0] addr_q [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[1] <= issue_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_q[1] <= issue_window;
    keep_q[1] <= issue_keep;
    addr_q[1] <= read_addr[2 * INDEX +: 2];
    for (int stage = 2; stage <= STAGES; stage++) begin
      window_q[stage] <= window_q[stage - 1];
      keep_q[stage] <= keep_q[stage - 1];
      addr_q[stage] <= addr_q[stage - 1];
    end
  end

  assign write_valid = valid_q[STAGES];
  assign write_addr = addr_q[STAGES];

  // operands
  logic [1:0][31:0] operand_q;
  logic [31:0]      twiddle_q;

  always_ff @(posedge clk) begin
    operand_q <= read_data;
    twiddle_q <= twiddle;
  end

  // multiplier inputs, squares of both taps in the window step; operand 0 is a, operand 1
  // is b, and no wire may alias operand_q, or synthesis renames the rf_read end points
  logic signed [15:0] left [2:3];
  logic signed [15:0] right [4];

  assign left[2] = window_q[1] ? operand_q[0][15:0] : operand_q[1][15:0];
  assign left[3] = window_q[1] ? operand_q[0][31:16] : operand_q[1][31:16];
  assign right[0] = window_q[1] ? operand_q[1][15:0] : twiddle_q[15:0];
  assign right[1] = window_q[1] ? operand_q[1][31:16] : twiddle_q[31:16];
  assign right[2] = window_q[1] ? operand_q[0][15:0] : twiddle_q[31:16];
  assign right[3] = window_q[1] ? operand_q[0][31:16] : twiddle_q[15:0];

  // partial products against the four nibbles of the right factor, the top one signed
  logic signed [19:0] top_chunk_q [4];
  logic signed [20:0] chunk_q [4][3];
  logic [1:0][31:0]   chunk_sample_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      top_chunk_q[index] <= signed'(operand_q[1][16 * index +: 16]) * signed'(right[index][15:12]);
      chunk_q[index][2] <= signed'(operand_q[1][16 * index +: 16]) * signed'({1'b0, right[index][11:8]});
      chunk_q[index][1] <= signed'(operand_q[1][16 * index +: 16]) * signed'({1'b0, right[index][7:4]});
      chunk_q[index][0] <= signed'(operand_q[1][16 * index +: 16]) * signed'({1'b0, right[index][3:0]});
    end
    for (int index = 2; index < 4; index++) begin
      top_chunk_q[index] <= left[index] * signed'(right[index][15:12]);
      chunk_q[index][2] <= left[index] * signed'({1'b0, right[index][11:8]});
      chunk_q[index][1] <= left[index] * signed'({1'b0, right[index][7:4]});
      chunk_q[index][0] <= left[index] * signed'({1'b0, right[index][3:0]});
    end
    chunk_sample_q <= operand_q;
  end

  // full products with rnd15, or rnd3 of the squares for the power; rnd15((64 y)^2)
  // equals rnd3(y^2) while 64 y does not saturate, and saturated parts take fixed values
  logic [3:0][6:0]    top;
  logic signed [31:0] biased [4];
  logic signed [16:0] rounded [4];

  assign top[0] = chunk_sample_q[1][15:9];
  assign top[1] = chunk_sample_q[1][31:25];
  assign top[2] = chunk_sample_q[0][15:9];
  assign top[3] = chunk_sample_q[0][31:25];

  for (genvar index = 0; index < 4; index++) begin : gen_round
    assign biased[index] = (32'(top_chunk_q[index]) <<< 12) + (32'(chunk_q[index][2]) <<< 8)
                         + (32'(chunk_q[index][1]) <<< 4) + 32'(chunk_q[index][0])
                         + (window_q[2] ? 32'sd4 : 32'sd16384);
    assign rounded[index] = !window_q[2] ? biased[index][31:15]
                          : under_range(top[index]) ? 17'sd32768
                          : over_range(top[index]) ? 17'sd32766
                          : {1'b0, biased[index][18:3]};
  end

  logic signed [16:0] rounded_q [4];
  logic [1:0][31:0]   rounded_sample_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      rounded_q[index] <= rounded[index];
    end
    rounded_sample_q <= chunk_sample_q;
  end

  // twiddled b, or the powers of tap b and tap a
  logic signed [17:0] twist_q [2];
  logic [1:0][31:0]   twist_sample_q;

  always_ff @(posedge clk) begin
    if (window_q[3])
      twist_q[0] <= 18'(rounded_q[0]) + 18'(rounded_q[1]);
    else
      twist_q[0] <= 18'(rounded_q[0]) - 18'(rounded_q[1]);
    twist_q[1] <= 18'(rounded_q[2]) + 18'(rounded_q[3]);
    twist_sample_q <= rounded_sample_q;
  end

  // sum and difference, or gain and threshold
  logic signed [15:0] head_real;
  logic signed [15:0] head_imag;
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic signed [18:0] difference_real;
  logic signed [18:0] difference_imag;
  logic [1:0]         keep;
  logic [1:0][31:0]   window_data;
  logic [1:0][31:0]   butterfly_data;
  logic [1:0][31:0]   write_data_q;

  assign head_real = twist_sample_q[0][15:0];
  assign head_imag = twist_sample_q[0][31:16];
  assign sum_real = 19'(head_real) + 19'(twist_q[0]);
  assign sum_imag = 19'(head_imag) + 19'(twist_q[1]);
  assign difference_real = 19'(head_real) - 19'(twist_q[0]);
  assign difference_imag = 19'(head_imag) - 19'(twist_q[1]);
  assign keep[0] = keep_q[4][0] && twist_q[1][16:0] >= {1'b0, threshold};
  assign keep[1] = keep_q[4][1] && twist_q[0][16:0] >= {1'b0, threshold};

  for (genvar side = 0; side < 2; side++) begin : gen_window
    assign window_data[side] = keep[side] ? {gain(twist_sample_q[side][31:16]), gain(twist_sample_q[side][15:0])}
                                          : 32'd0;
  end

  assign butterfly_data[0] = {saturate(sum_imag), saturate(sum_real)};
  assign butterfly_data[1] = {saturate(difference_imag), saturate(difference_real)};

  always_ff @(posedge clk) begin
    write_data_q <= window_q[4] ? window_data : butterfly_data;
  end

  assign write_data = write_data_q;

`ifndef SYNTHESIS
  // The lanes share the sequencer's reset, so their checks read its first-reset flag.
  logic reset_seen;

  assign reset_seen = denoise.sequencer.reset_seen;

  // the write address is the tag: it must leave exactly LATENCY - 1 cycles after its issue
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !write_valid || ($past(issue_valid, LATENCY - 1)
                     && write_addr == $past(read_addr[2 * INDEX +: 2], LATENCY - 1)));

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $past(rst) || valid_q[1] == $past(issue_valid));

  for (genvar stage = 2; stage <= STAGES; stage++) begin : gen_advance
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      $past(rst) || valid_q[stage] == $past(valid_q[stage - 1]));
  end

  // no port may read an entry while this lane still holds it
  for (genvar port = 0; port < PORTS; port++) begin : gen_hazard
    for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
      assert property (@(posedge clk) disable iff (rst || !reset_seen)
        !(read_valid[port] && valid_q[stage]
          && (addr_q[stage][0] == read_addr[port] || addr_q[stage][1] == read_addr[port])));
    end
  end
`endif

endmodule

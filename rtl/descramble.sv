module descramble import adrift_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         occ_start,
  input  logic [4:0]   row,
  input  logic         half,
  input  logic [8:0]   rb_start,
  input  logic [7:0]   slot,
  input  logic [3:0]   l0,
  input  logic [3:0]   l1,
  input  logic [9:0]   n_id,
  output logic         gold_ready,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_slot,
  input  logic [2:0]   beat_bank,
  input  logic [7:0]   beat_addr,
  input  logic         beat_rb_last,
  input  logic         beat_occ_last,
  output logic         wr_valid,
  output logic         wr_last,
  output logic [7:0]   wr_addr,
  output logic [1:0]   wr_even_pair,
  output logic [1:0]   wr_odd_pair,
  output logic [127:0] wr_even_data,
  output logic [127:0] wr_odd_data
);

  // rnd1 of plus or minus a plus or minus b, in one adder: -x = ~x + 1 and the
  // rounding 1 ride on the operands, and only +32768 can leave the range
  function automatic logic [15:0] signed_half(input logic [15:0] a, input logic negate_a,
                                              input logic [15:0] b, input logic negate_b);
    logic [17:0] sum;
    logic [16:0] halved;
    sum = ({{2{a[15]}}, a} ^ {18{negate_a}}) + ({{2{b[15]}}, b} ^ {18{negate_b}})
          + 18'(negate_a) + 18'(negate_b) + 18'd1;
    halved = 17'(sum >> 1);
    return halved == 17'h08000 ? 16'h7fff : halved[15:0];
  endfunction

  // x times the conjugate of (1 - 2 c(i)) + j (1 - 2 c(i+1))
  function automatic logic [31:0] derotate(input logic [31:0] sample, input logic bit_i, input logic bit_q);
    return {signed_half(sample[31:16], bit_i, sample[15:0], !bit_q),
            signed_half(sample[15:0], bit_i, sample[31:16], bit_q)};
  endfunction

  // beat register, the gold state steps when it holds the last beat of an rb
  logic            beat_clk;
  logic            held_valid_q;
  logic            held_occ_last_q;
  logic [255:0]    held_data_q;
  logic [3:0]      held_bits_q;
  logic [2:0]      held_bank_q;
  logic [7:0]      held_addr_q;
  logic            held_rb_last_q;
  logic [3:0][9:0] window;
  logic [9:0]      slot_window;
  logic [1:0]      offset;

  gold_seq gold (
    .clk     (clk),
    .rst     (rst),
    .start   (occ_start),
    .slot    (slot),
    .l0      (l0),
    .l1      (l1),
    .uses_l1 (row_uses_l1(row)),
    .n_id    (n_id),
    .rb_start(rb_start),
    .half    (half),
    .advance (held_valid_q && held_rb_last_q),
    .ready   (gold_ready),
    .window  (window)
  );

  // c(i) to c(i+3) of the beat's rb: i0 = 2 rb_start sits two bits into the window when rb_start
  // is odd, and a beat that follows the last one of an rb straight away reads four bits on
  assign slot_window = window[beat_slot];
  assign offset = {held_valid_q && held_rb_last_q, half && rb_start[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
      held_occ_last_q <= 1'b0;
    end else begin
      held_valid_q <= beat_valid;
      held_occ_last_q <= beat_valid && beat_occ_last;
    end
  end

  clock_gate beat_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    held_data_q <= beat_data;
    held_bits_q <= slot_window[2 * offset +: 4];
    held_bank_q <= beat_bank;
    held_addr_q <= beat_addr;
    held_rb_last_q <= beat_rb_last;
  end

  // re 0 uses c(i), c(i+1) and re 1 c(i+2), c(i+3)
  logic [127:0] first;
  logic [127:0] second;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : gen_antenna
    assign first[32 * antenna +: 32] = derotate(held_data_q[32 * antenna +: 32], held_bits_q[0], held_bits_q[1]);
    assign second[32 * antenna +: 32] = derotate(held_data_q[128 + 32 * antenna +: 32], held_bits_q[2], held_bits_q[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_valid <= held_valid_q;
      wr_last <= held_occ_last_q;
    end
  end

  // the two res go to banks bank and bank + 1, one even and one odd
  logic write_clk;

  clock_gate write_gate (
    .clk        (clk),
    .enable     (held_valid_q),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= held_addr_q;
    wr_odd_pair <= held_bank_q[2:1];
    wr_even_pair <= held_bank_q[2:1] + 2'(held_bank_q[0]);
    wr_even_data <= held_bank_q[0] ? second : first;
    wr_odd_data <= held_bank_q[0] ? first : second;
  end

endmodule

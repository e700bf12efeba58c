module gold_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  slot,
  input  logic [3:0]  l0,
  input  logic [3:0]  l1,
  input  logic        uses_l1,
  input  logic [9:0]  n_id,
  input  logic [8:0]  rb_start,
  input  logic        half,
  input  logic        advance,
  output logic        ready,
  output logic [3:0][9:0] window
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MULTIPLY,
    FAST,
    FINE,
    RUN
  } phase_t;

  // x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  function automatic logic [30:0] x1_step4(input logic [30:0] state);
    logic [34:0] x;
    x[30:0] = state;
    for (int n = 31; n < 35; n++)
      x[n] = x[n - 28] ^ x[n - 31];
    return x[34:4];
  endfunction

  function automatic logic [30:0] x1_step64(input logic [30:0] state);
    logic [94:0] x;
    x[30:0] = state;
    for (int n = 31; n < 95; n++)
      x[n] = x[n - 28] ^ x[n - 31];
    return x[94:64];
  endfunction

  function automatic logic [30:0] x2_step4(input logic [30:0] state);
    logic [34:0] x;
    x[30:0] = state;
    for (int n = 31; n < 35; n++)
      x[n] = x[n - 28] ^ x[n - 29] ^ x[n - 30] ^ x[n - 31];
    return x[34:4];
  endfunction

  function automatic logic [30:0] x2_step64(input logic [30:0] state);
    logic [94:0] x;
    x[30:0] = state;
    for (int n = 31; n < 95; n++)
      x[n] = x[n - 28] ^ x[n - 29] ^ x[n - 30] ^ x[n - 31];
    return x[94:64];
  endfunction

  phase_t phase_q;
  logic [5:0] count_q;
  logic [30:0] x1_q;
  logic [3:0][30:0] x2_q;
  logic [3:0][11:0] factor_q;
  logic [8:0] start_rb;
  logic [10:0] multiplier;

  // the 1600 + 4 F steps to the first rb are 64-step cycles, then 4-step cycles
  assign start_rb = half ? {1'b0, rb_start[8:1]} : rb_start;
  assign multiplier = {n_id, 1'b1};

  // c_init factor 14 slot + l + 1 of each symbol slot
  logic [11:0] slot_term;

  assign slot_term = {slot, 4'd0} - {3'd0, slot, 1'd0} + 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      count_q <= 6'd0;
    end else begin
      case (phase_q)
        SETUP: begin
          phase_q <= MULTIPLY;
          count_q <= 6'd10;
        end
        MULTIPLY: begin
          count_q <= count_q - 6'd1;
          if (count_q == 6'd0) begin
            phase_q <= FAST;
            count_q <= 6'd24 + {1'd0, start_rb[8:4]};
          end
        end
        FAST: begin
          count_q <= count_q - 6'd1;
          if (count_q == 6'd0) begin
            if (start_rb[3:0] == 4'd0)
              phase_q <= RUN;
            else
              phase_q <= FINE;
            count_q <= {2'd0, start_rb[3:0] - 4'd1};
          end
        end
        FINE: begin
          count_q <= count_q - 6'd1;
          if (count_q == 6'd0)
            phase_q <= RUN;
        end
        default: begin
        end
      endcase
      if (start)
        phase_q <= SETUP;
    end
  end

  assign ready = phase_q == RUN;

  for (genvar index = 0; index < 4; index++) begin : gen_slot
    logic [3:0] symbol;
    logic [20:0] product;

    assign symbol = uses_l1 && index >= 2 ? l1 + 4'(index - 2) : l0 + 4'(index);
    assign product = {x2_q[index][29:10], 1'b0} + (multiplier[count_q[3:0]] ? {9'd0, factor_q[index]} : 21'd0);

    always_ff @(posedge clk) begin
      case (phase_q)
        SETUP: begin
          factor_q[index] <= slot_term + {8'd0, symbol};
          x2_q[index] <= {21'd0, n_id};
        end
        MULTIPLY: x2_q[index] <= {product, n_id};
        FAST: x2_q[index] <= x2_step64(x2_q[index]);
        FINE: x2_q[index] <= x2_step4(x2_q[index]);
        RUN: begin
          if (advance)
            x2_q[index] <= x2_step4(x2_q[index]);
        end
        default: begin
        end
      endcase
    end

    // ten bits of c from 4 floor(i0 / 4) + 4 r, r the current rb
    assign window[index] = x1_q[9:0] ^ x2_q[index][9:0];
  end

  always_ff @(posedge clk) begin
    case (phase_q)
      SETUP: x1_q <= 31'd1;
      FAST: x1_q <= x1_step64(x1_q);
      FINE: x1_q <= x1_step4(x1_q);
      RUN: begin
        if (advance)
          x1_q <= x1_step4(x1_q);
      end
      default: begin
      end
    endcase
  end

endmodule

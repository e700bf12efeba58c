module fft_seq #(
  parameter int LANES = 2,
  parameter int PORTS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [5:0]                 win_late,
  input  logic [5:0]                 win_early,

  output logic                       pair_ready,
  input  logic                       pair_start,
  input  logic                       pair_occ_first,
  input  logic                       pair_occ_last,
  input  logic                       load_valid,
  output logic                       load_write_q,
  output logic [3:0]                 load_beat_q,

  output logic [PORTS-1:0][5:0]      read_addr,
  output logic                       issue_valid_q,
  output logic                       issue_window_q,
  output logic [LANES-1:0][1:0]      issue_keep_q,
  output logic [LANES-1:0][5:0]      twiddle_addr_q,
  input  logic [LANES-1:0]           lane_write_valid,
  input  logic [LANES-1:0][1:0][5:0] lane_write_addr,

  input  logic                       unload_ready,
  output logic                       unload_capture,
  output logic                       unload_valid,
  output logic                       unload_first,
  output logic                       unload_occ_first,
  output logic                       unload_occ_last
);

  localparam logic [4:0] LAST_COUNT = 5'(32 / LANES - 1);
  localparam logic [3:0] WINDOW_STEP = 4'd6;
  localparam logic [3:0] LAST_STEP = 4'd12;

  typedef enum logic [1:0] {
    UNLOAD_IDLE,
    UNLOAD_PRIME,
    UNLOAD_WAIT,
    UNLOAD_RUN
  } unload_state_t;

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reverse5[bit_index] = value[4 - bit_index];
    end
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse6[bit_index] = value[5 - bit_index];
    end
  endfunction

  // butterfly index with a zero inserted at the span bit
  function automatic logic [5:0] lower_entry(input logic [4:0] index, input logic [2:0] position);
    logic [5:0] low_mask;
    low_mask = (6'd1 << position) - 6'd1;
    return (({1'b0, index} & ~low_mask) << 1) | ({1'b0, index} & low_mask);
  endfunction

  function automatic logic [4:0] exponent(input logic [4:0] index, input logic [2:0] position, input logic dft);
    logic [4:0] low_mask;
    low_mask = 5'((6'd1 << position) - 6'd1);
    if (dft)
      return (index & low_mask) << (3'd5 - position);
    return reverse5(index >> position);
  endfunction

  function automatic logic window_keep(input logic [5:0] entry, input logic [5:0] late, input logic [5:0] early);
    logic [5:0] tap;
    tap = reverse6(entry);
    return tap <= late || {1'b0, tap} + {1'b0, early} >= 7'd64;
  endfunction

  unload_state_t unload_state_q;

  // pair load
  logic       busy_q;
  logic       loading_q;
  logic       loaded_q;
  logic [3:0] load_count_q;
  logic       occ_first_q;
  logic       occ_last_q;
  logic       start;

  assign pair_ready = !busy_q;
  assign unload_occ_first = occ_first_q;
  assign unload_occ_last = occ_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      loading_q <= 1'b0;
      loaded_q <= 1'b0;
      load_count_q <= 4'd0;
      load_write_q <= 1'b0;
      occ_first_q <= 1'b0;
      occ_last_q <= 1'b0;
    end else begin
      load_write_q <= loading_q && load_valid;
      if (pair_start) begin
        busy_q <= 1'b1;
        loading_q <= 1'b1;
        load_count_q <= 4'd0;
        occ_first_q <= pair_occ_first;
        occ_last_q <= pair_occ_last;
      end else if (unload_first) begin
        busy_q <= 1'b0;
      end
      if (loading_q && load_valid) begin
        load_count_q <= load_count_q + 4'd1;
        if (load_count_q == 4'd15) begin
          loading_q <= 1'b0;
          loaded_q <= 1'b1;
        end
      end
      if (start) begin
        loaded_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_beat_q <= load_count_q;
  end

  // issue of the next butterflies or window taps
  logic                       active_q;
  logic                       done_q;
  logic [3:0]                 step_q;
  logic [4:0]                 count_q;
  logic                       running;
  logic                       dft;
  logic [2:0]                 position;
  logic [2*LANES-1:0][5:0]    entry;
  logic [LANES-1:0][1:0]      keep;
  logic [LANES-1:0][5:0]      twiddle_addr;
  logic                       finish;

  assign start = loaded_q && !active_q && !done_q && unload_state_q == UNLOAD_IDLE;
  assign running = active_q || start;
  assign dft = step_q > WINDOW_STEP;

  always_comb begin
    if (step_q < WINDOW_STEP)
      position = 3'(4'd5 - step_q);
    else if (dft)
      position = 3'(step_q - 4'd7);
    else
      position = 3'd0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_issue
    logic [4:0] index;

    assign index = 5'(LANES * count_q + lane);
    assign entry[2 * lane] = lower_entry(index, position);
    assign entry[2 * lane + 1] = entry[2 * lane] | (6'd1 << position);
    assign twiddle_addr[lane] = {dft, exponent(index, position, dft)};
    assign keep[lane][0] = window_keep(entry[2 * lane], win_late, win_early);
    assign keep[lane][1] = window_keep(entry[2 * lane + 1], win_late, win_early);
  end

  // scoreboard of entries with a write in flight
  logic [63:0] pending_q;
  logic [63:0] writing;
  logic [63:0] reading;
  logic        hazard;
  logic        go;

  logic [LANES-1:0][63:0] lane_writing;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_writing
    assign lane_writing[lane] = lane_write_valid[lane]
                              ? (64'd1 << lane_write_addr[lane][0]) | (64'd1 << lane_write_addr[lane][1])
                              : 64'd0;
  end

  always_comb begin
    writing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      writing = writing | lane_writing[lane];
    end
  end

  always_comb begin
    reading = '0;
    for (int port = 0; port < 2 * LANES; port++) begin
      reading[entry[port]] = 1'b1;
    end
  end

  // a write in its last cycle is readable by the next read
  assign hazard = |(reading & pending_q & ~writing);
  assign go = running && !hazard;
  assign finish = go && count_q == LAST_COUNT && step_q == LAST_STEP;

  logic unload_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= 4'd0;
      count_q <= 5'd0;
      issue_valid_q <= 1'b0;
      pending_q <= '0;
    end else begin
      issue_valid_q <= go;
      active_q <= running && !finish;
      pending_q <= (pending_q & ~writing) | (go ? reading : 64'd0);
      if (go) begin
        if (count_q == LAST_COUNT) begin
          count_q <= 5'd0;
          step_q <= finish ? 4'd0 : step_q + 4'd1;
        end else begin
          count_q <= count_q + 5'd1;
        end
      end
      if (finish) begin
        done_q <= 1'b1;
      end else if (unload_start) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_window_q <= step_q == WINDOW_STEP;
    twiddle_addr_q <= twiddle_addr;
    issue_keep_q <= keep;
  end

  // unload, four entries a beat
  logic       advance;
  logic       unload_select;
  logic [3:0] unload_beat_q;
  logic [3:0] read_beat;

  assign unload_start = done_q && unload_state_q == UNLOAD_IDLE && (pending_q & ~writing) == 64'd0;
  assign unload_first = unload_state_q == UNLOAD_WAIT && unload_ready;
  assign advance = unload_state_q == UNLOAD_RUN || unload_first;
  assign unload_valid = advance;
  assign unload_capture = unload_state_q == UNLOAD_PRIME || advance;
  assign unload_select = unload_state_q != UNLOAD_IDLE || unload_start;

  // beat 0 waits in the unload register and beat 1 in the read address
  // until smoothing is ready, so the first beat can go in any cycle
  always_comb begin
    case (unload_state_q)
      UNLOAD_IDLE: read_beat = 4'd0;
      UNLOAD_PRIME: read_beat = 4'd1;
      default: read_beat = unload_beat_q + (advance ? 4'd2 : 4'd1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unload_state_q <= UNLOAD_IDLE;
      unload_beat_q <= 4'd0;
    end else begin
      case (unload_state_q)
        UNLOAD_IDLE: begin
          if (unload_start)
            unload_state_q <= UNLOAD_PRIME;
        end
        UNLOAD_PRIME: begin
          unload_state_q <= UNLOAD_WAIT;
          unload_beat_q <= 4'd0;
        end
        UNLOAD_WAIT: begin
          if (unload_ready) begin
            unload_state_q <= UNLOAD_RUN;
            unload_beat_q <= 4'd1;
          end
        end
        default: begin
          unload_beat_q <= unload_beat_q + 4'd1;
          if (unload_beat_q == 4'd15)
            unload_state_q <= UNLOAD_IDLE;
        end
      endcase
    end
  end

  // read addresses for the next cycle
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (port < 4 && unload_select)
        read_addr[port] = {read_beat, 2'(port)};
      else if (port < 2 * LANES)
        read_addr[port] = entry[port];
      else
        read_addr[port] = 6'd0;
    end
  end

  // loader protocol
`ifndef SYNTHESIS
  // The checks wait for the first edge that samples rst high, since registers can start random.
  // The other blocks' checks read this flag as well.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !pair_start || (pair_ready && !loading_q));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !load_valid || loading_q);
`endif

endmodule

module occ_ctrl import adrift_pkg::*; (
  input  logic      clk,
  input  logic      rst,
  input  logic      occ_start,
  input  settings_t shadow,
  output settings_t front,
  output logic      store_free,
  input  logic      fill_done,
  output logic      spread_start,
  input  logic      spread_done,
  output logic      load_start,
  input  logic      load_done,
  input  logic      error_event,
  input  logic      last_written,
  output logic      stat_done_q,
  output logic      stat_done,
  output logic      stat_release,
  output logic      stat_error
);

  typedef enum logic [1:0] {
    FREE,
    FILL,
    SPREAD,
    LOAD
  } store_phase_t;

  // the estimate store holds one occasion from its first re to its last pair load
  store_phase_t phase_q;
  logic         release_q;
  logic         error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= FREE;
      spread_start <= 1'b0;
      load_start <= 1'b0;
      release_q <= 1'b0;
      stat_done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      spread_start <= phase_q == FILL && fill_done;
      load_start <= phase_q == SPREAD && spread_done;
      release_q <= phase_q == LOAD && load_done;
      stat_done_q <= last_written;
      error_q <= error_event;
      case (phase_q)
        FREE: begin
          if (occ_start)
            phase_q <= FILL;
        end
        FILL: begin
          if (fill_done)
            phase_q <= SPREAD;
        end
        SPREAD: begin
          if (spread_done)
            phase_q <= LOAD;
        end
        default: begin
          if (load_done)
            phase_q <= FREE;
        end
      endcase
    end
  end

  assign store_free = phase_q == FREE;

  // ingress, descrambler, despreader and loader use the set taken at the first re
  always_ff @(posedge clk) begin
    if (occ_start)
      front <= shadow;
  end

  assign stat_done = stat_done_q && !rst;
  assign stat_release = release_q && !rst;
  assign stat_error = error_q && !rst;

endmodule

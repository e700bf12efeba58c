module ingress import adrift_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         store_free,
  input  logic         gold_ready,
  input  logic [4:0]   row,
  input  logic [4:0]   rb_beats,
  input  logic [6:0]   rb_count,
  output settings_t    shadow,
  output logic         occ_start,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_slot,
  output logic [2:0]   beat_bank,
  output logic [7:0]   beat_addr,
  output logic         beat_rb_last,
  output logic         beat_occ_last,
  output logic         error_event
);

  typedef enum logic [1:0] {
    IDLE,
    PREP,
    ACTIVE,
    DROP
  } mode_t;

  // input registers
  logic         ready_q;
  logic         in_valid_q;
  logic [257:0] in_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= s_axis_tvalid && ready_q;
  end

  always_ff @(posedge clk) begin
    in_q <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  assign s_axis_tready = ready_q && !rst;

  // skid buffer, head in entry 0
  logic         valid0_q;
  logic         valid1_q;
  logic [257:0] entry0_q;
  logic [257:0] entry1_q;
  logic         head_valid;
  logic [257:0] head;
  logic         take;
  logic         push;
  logic         pop;
  logic [1:0]   fill;

  assign head_valid = valid0_q || in_valid_q;
  assign head = valid0_q ? entry0_q : in_q;
  assign pop = take && valid0_q;
  assign push = in_valid_q && !(take && !valid0_q);
  assign fill = 2'(valid0_q) + 2'(valid1_q) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid0_q <= fill != 2'd0;
      valid1_q <= fill[1];
      // room for the beats that a high ready can still let in
      ready_q <= !fill[1] && !(fill[0] && ready_q);
    end
  end

  logic entry0_clk;
  logic entry1_clk;

  clock_gate entry0_gate (
    .clk        (clk),
    .enable     ((push && !valid0_q) || (pop && (valid1_q || push))),
    .test_enable(scan_en),
    .gated_clk  (entry0_clk)
  );

  clock_gate entry1_gate (
    .clk        (clk),
    .enable     (push && valid0_q && valid1_q == pop),
    .test_enable(scan_en),
    .gated_clk  (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= valid1_q ? entry1_q : in_q;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= in_q;
  end

  // head beat fields
  logic         head_config;
  logic         head_last;
  logic [255:0] head_data;
  settings_t    fields;

  assign head_config = head[257];
  assign head_last = head[256];
  assign head_data = head[255:0];

  // settings_t lists the fields from the highest, row, to the lowest, sb_log2
  assign fields = {head_data[4:0], head_data[5], head_data[11:6], head_data[13:12], head_data[22:14],
                   head_data[29:23], head_data[37:30], head_data[41:38], head_data[45:42], head_data[55:46],
                   head_data[61:56], head_data[67:62], head_data[83:68], head_data[86:84]};

  // configuration checks
  logic       row_ok;
  logic       half_ok;
  logic       count_ok;
  logic [7:0] rb_span;
  logic [9:0] rb_last;
  logic       symbol_ok;
  logic [6:0] count_less;
  logic       subband_ok;
  logic       config_ok;

  assign row_ok = row_ports(fields.row) != 6'd0 && fields.ports == row_ports(fields.row)
                  && fields.cdm == row_cdm(fields.row);
  assign half_ok = !fields.half || row_half_ok(fields.row);
  assign count_ok = fields.rb_count != 7'd0 && fields.rb_count <= 7'd64;
  assign rb_span = fields.half ? {fields.rb_count, 1'b0} - 8'd2 : {1'b0, fields.rb_count} - 8'd1;
  assign rb_last = {1'b0, fields.rb_start} + {2'd0, rb_span};
  assign count_less = fields.rb_count - 7'd1;
  assign subband_ok = fields.sb_log2 != 3'd7 && (count_less >> fields.sb_log2) < 7'd16;

  assign symbol_ok = row_uses_l1(fields.row) ? {1'b0, fields.l1} >= {1'b0, fields.l0} + 5'd2 && fields.l1 <= 4'd12
                     : {1'b0, fields.l0} + {2'd0, row_span(fields.row)} <= 5'd14;

  assign config_ok = row_ok && half_ok && count_ok && rb_last <= 10'd274 && fields.slot <= 8'd159
                     && symbol_ok && subband_ok && head_last;

  // beat position in the occasion
  mode_t      mode_q;
  logic       shadow_valid_q;
  logic [3:0] beat_q;
  logic [5:0] rb_q;
  logic [7:0] tile_q;
  logic       rb_end;
  logic       tile_end;
  logic       occ_end;
  logic       config_take;
  logic       re_take;

  assign rb_end = {1'b0, beat_q} == rb_beats - 5'd1;
  assign tile_end = beat_q[1:0] == 2'd3 || rb_end;
  assign occ_end = rb_end && {1'b0, rb_q} == rb_count - 7'd1;

  assign take = head_valid && (head_config || mode_q == ACTIVE || mode_q == DROP
                               || (mode_q == IDLE && !shadow_valid_q));
  assign occ_start = head_valid && !head_config && mode_q == IDLE && shadow_valid_q && store_free;
  assign config_take = take && head_config;
  assign re_take = take && !head_config && mode_q == ACTIVE;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= IDLE;
      shadow_valid_q <= 1'b0;
      beat_q <= 4'd0;
      rb_q <= 6'd0;
      tile_q <= 8'd0;
    end else begin
      if (config_take)
        shadow_valid_q <= config_ok;
      else if (occ_start)
        shadow_valid_q <= 1'b0;

      case (mode_q)
        IDLE: begin
          if (occ_start)
            mode_q <= PREP;
          else if (take && !head_config && !head_last)
            mode_q <= DROP;
        end
        PREP: begin
          if (gold_ready)
            mode_q <= ACTIVE;
        end
        ACTIVE: begin
          if (re_take && occ_end && !head_last)
            mode_q <= DROP;
          else if (re_take && head_last)
            mode_q <= IDLE;
        end
        default: begin
          if (take && !head_config && head_last)
            mode_q <= IDLE;
        end
      endcase

      if (occ_start) begin
        beat_q <= 4'd0;
        rb_q <= 6'd0;
        tile_q <= 8'd0;
      end else if (re_take) begin
        beat_q <= rb_end ? 4'd0 : beat_q + 4'd1;
        rb_q <= rb_q + 6'(rb_end);
        tile_q <= tile_q + 8'(tile_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_take && config_ok)
      shadow <= fields;
  end

  // beat to the descrambler, members 2 (beat mod 4) and 2 (beat mod 4) + 1 of its tile
  assign beat_valid = re_take;
  assign beat_data = head_data;
  assign beat_slot = slot_of_beat(row, beat_q);
  assign beat_bank = {beat_q[1:0], 1'b0} + rb_q[2:0];
  assign beat_addr = tile_q;
  assign beat_rb_last = rb_end;
  assign beat_occ_last = occ_end || head_last;

  // a rejected configuration and a framing error are never taken in one cycle
  assign error_event = (config_take && !config_ok) || (re_take && (occ_end != head_last));

`ifndef SYNTHESIS
  // Every block takes the top's one reset register, so the checks wait for the sequencer's
  // first-reset flag.
  skid_room: assert property (@(posedge clk) disable iff (rst || !adrift_ce.denoiser.sequencer.reset_seen)
    !(push && !pop && valid1_q));
`endif

endmodule

module est_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [5:0]       ports,
  input  logic [6:0]       rb_count,

  input  logic             wr_valid,
  input  logic [7:0]       wr_addr,
  input  logic [1:0]       wr_even_pair,
  input  logic [1:0]       wr_odd_pair,
  input  logic [127:0]     wr_even_data,
  input  logic [127:0]     wr_odd_data,

  input  logic             tile_rd,
  input  logic [7:0]       tile_rd_addr,
  input  logic             tile_rd_half_next,
  input  logic [2:0]       tile_rd_rot_next,
  output logic [7:0][63:0] tile_rd_data,
  input  logic             tile_wr_lo,
  input  logic             tile_wr_hi,
  input  logic [7:0]       tile_wr_addr,
  input  logic [2:0]       tile_wr_rot_next,
  input  logic [7:0]       tile_wr_mask,
  input  logic [7:0][63:0] tile_wr_data,

  input  logic             load_start,
  output logic             load_done,
  input  logic             pair_ready,
  output logic             pair_start,
  output logic             pair_occ_first,
  output logic             pair_occ_last,
  output logic             load_valid,
  output logic [127:0]     load_data
);

  // pair loader, beat c reads samples 4c to 4c+3 of port p from banks (p mod 8 + 4c + i) mod 8
  logic [1:0] last_tile;
  logic [2:0] tiles;
  logic       active_q;
  logic       busy_q;
  logic [4:0] port_q;
  logic [1:0] antenna_q;
  logic [3:0] beat_q;
  logic [7:0] base_q;
  logic       last_pair;
  logic [2:0] beat_rot;

  assign last_tile = 2'((ports - 6'd1) >> 3);
  assign tiles = {1'b0, last_tile} + 3'd1;
  assign pair_start = active_q && !busy_q && pair_ready;
  assign pair_occ_first = port_q == 5'd0 && antenna_q == 2'd0;
  assign last_pair = {1'b0, port_q} == ports - 6'd1 && antenna_q == 2'd3;
  assign pair_occ_last = last_pair;
  assign beat_rot = {port_q[2] ^ beat_q[0], port_q[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      busy_q <= 1'b0;
      port_q <= 5'd0;
      antenna_q <= 2'd0;
      beat_q <= 4'd0;
      load_done <= 1'b0;
    end else begin
      load_done <= busy_q && beat_q == 4'd15 && last_pair;
      if (load_start) begin
        active_q <= 1'b1;
        port_q <= 5'd0;
        antenna_q <= 2'd0;
      end else if (pair_start) begin
        busy_q <= 1'b1;
        beat_q <= 4'd0;
      end else if (busy_q) begin
        beat_q <= beat_q + 4'd1;
        if (beat_q == 4'd15) begin
          busy_q <= 1'b0;
          antenna_q <= antenna_q + 2'd1;
          port_q <= port_q + 5'(antenna_q == 2'd3);
          if (last_pair)
            active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      base_q <= 8'd0;
    else if (pair_start)
      base_q <= {6'd0, port_q[4:3]};
    else if (busy_q)
      base_q <= base_q + {3'd0, tiles, 2'd0};
  end

  // sample lanes of this beat, turned to bank order
  logic [7:0][8:0] sample_lanes;
  logic [7:0][8:0] load_banks;

  for (genvar sample = 0; sample < 8; sample++) begin : gen_sample
    if (sample < 4) begin : gen_used
      assign sample_lanes[sample] = {busy_q && {1'b0, beat_q, 2'(sample)} < rb_count,
                                     base_q + 8'(sample) * {5'd0, tiles}};
    end else begin : gen_unused
      assign sample_lanes[sample] = 9'd0;
    end
  end

  bank_xbar #(.WIDTH(9)) load_xbar (
    .lanes_in (sample_lanes),
    .amount   (3'd0 - beat_rot),
    .lanes_out(load_banks)
  );

  // the read data comes back three cycles after the request
  logic [3:1]      load_pipe_q;
  logic [3:1][2:0] load_rot_q;
  logic [3:1][1:0] load_antenna_q;
  logic [3:1][3:0] load_mask_q;

  always_ff @(posedge clk) begin
    if (rst)
      load_pipe_q <= '0;
    else
      load_pipe_q <= {load_pipe_q[2:1], busy_q};
  end

  always_ff @(posedge clk) begin
    load_rot_q <= {load_rot_q[2:1], beat_rot};
    load_antenna_q <= {load_antenna_q[2:1], antenna_q};
    load_mask_q <= {load_mask_q[2:1], sample_lanes[3][8], sample_lanes[2][8], sample_lanes[1][8], sample_lanes[0][8]};
  end

  // banks
  logic [7:0][127:0] captured;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic         ingress;
    logic [127:0] ingress_data;
    logic         tile_write;
    logic         tile_stage;
    logic         load_read;
    logic         ce_q;
    logic         we_q;
    logic [7:0]   addr_q;
    logic         low_enable;
    logic         high_enable;
    logic         low_clk;
    logic         high_clk;
    logic [63:0]  low_q;
    logic [63:0]  high_q;
    logic [127:0] rdata;
    logic         read_q;
    logic         capture_clk;
    logic [127:0] capture_q;
    logic [63:0]  write_data;
    logic         write_mask;

    assign ingress = wr_valid && (bank % 2 == 1 ? wr_odd_pair : wr_even_pair) == 2'(bank / 2);
    assign ingress_data = bank % 2 == 1 ? wr_odd_data : wr_even_data;

    write_lane #(.BANK(bank)) write_xbar (
      .clk       (clk),
      .rot_next  (tile_wr_rot_next),
      .lanes     (tile_wr_data),
      .lane_mask (tile_wr_mask),
      .write_data(write_data),
      .write_mask(write_mask)
    );

    assign tile_write = tile_wr_hi && write_mask;
    assign tile_stage = tile_wr_lo && write_mask;
    assign load_read = load_banks[bank][8];

    always_ff @(posedge clk) begin
      if (rst) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
        read_q <= 1'b0;
      end else begin
        ce_q <= ingress || tile_rd || tile_write || load_read;
        we_q <= ingress || tile_write;
        read_q <= ce_q && !we_q;
      end
    end

    always_ff @(posedge clk) begin
      if (ingress)
        addr_q <= wr_addr;
      else if (tile_rd)
        addr_q <= tile_rd_addr;
      else if (tile_wr_hi)
        addr_q <= tile_wr_addr;
      else
        addr_q <= load_banks[bank][7:0];
    end

    // the despreader stages the low half one cycle before the write
    assign low_enable = ingress || tile_stage;
    assign high_enable = ingress || tile_write;

    clock_gate low_gate (
      .clk        (clk),
      .enable     (low_enable),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    clock_gate high_gate (
      .clk        (clk),
      .enable     (high_enable),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= ingress ? ingress_data[63:0] : write_data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= ingress ? ingress_data[127:64] : write_data;
    end

    sram_256x128 sram (
      .clk  (clk),
      .ce   (ce_q),
      .we   (we_q),
      .addr (addr_q),
      .wdata({high_q, low_q}),
      .rdata(rdata)
    );

    clock_gate capture_gate (
      .clk        (clk),
      .enable     (read_q),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= rdata;
    end

    assign captured[bank] = capture_q;
    logic [3:0] requests;
    assign requests = {ingress, tile_rd, tile_write, load_read};
`ifndef SYNTHESIS
    bank_single_access: assert property (@(posedge clk) disable iff (rst || !adrift_ce.denoiser.sequencer.reset_seen)
      (requests & (requests - 4'd1)) == 4'd0);
`endif
  end

  // read lanes carry antennas 0 and 1 or 2 and 3, the loader then keeps one of them
  logic             select_half;
  logic [2:0]       select_rot;
  logic [7:0][63:0] member_lanes;

  assign select_half = load_pipe_q[2] ? load_antenna_q[2][1] : tile_rd_half_next;
  assign select_rot = load_pipe_q[2] ? load_rot_q[2] : tile_rd_rot_next;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_read
    read_lane #(.LANE(lane)) read_xbar (
      .clk        (clk),
      .select_half(select_half),
      .select_rot (select_rot),
      .captured   (captured),
      .lane_data  (member_lanes[lane])
    );
  end

  assign tile_rd_data = member_lanes;
  assign load_valid = load_pipe_q[3];
  for (genvar sample = 0; sample < 4; sample++) begin : gen_load
    assign load_data[32 * sample +: 32] = !load_mask_q[3][sample] ? 32'd0
                                          : load_antenna_q[3][0] ? member_lanes[sample][63:32] : member_lanes[sample][31:0];
  end
`ifndef SYNTHESIS
  staging_apart: assert property (@(posedge clk) disable iff (rst || !adrift_ce.denoiser.sequencer.reset_seen)
    !(tile_wr_lo && (wr_valid || tile_wr_hi)));
`endif
endmodule

// one output lane of the read crossbar, lane i taking bank (i + rotation) mod 8
module read_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              select_half,
  input  logic [2:0]        select_rot,
  input  logic [7:0][127:0] captured,
  output logic [63:0]       lane_data
);

  // The select is decoded a cycle ahead into a one-hot register of this lane's own, because one
  // shared select spread over the whole crossbar took 400 ps of wire buffers.
  logic [2:0]        bank;
  logic [1:0][7:0]   select_q;
  logic [63:0][15:0] terms;

  assign bank = 3'(LANE) + select_rot;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int source = 0; source < 8; source++) begin
        select_q[half][source] <= select_half == 1'(half) && bank == 3'(source);
      end
    end
  end

  // an and-or per bit, reduced as a tree
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_bit
    for (genvar half = 0; half < 2; half++) begin : gen_half
      for (genvar source = 0; source < 8; source++) begin : gen_source
        assign terms[bit_index][8 * half + source] = select_q[half][source] && captured[source][64 * half + bit_index];
      end
    end
    assign lane_data[bit_index] = |terms[bit_index];
  end

endmodule

// write-back input of one bank, which takes member (bank - rotation) mod 8
module write_lane #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic [2:0]       rot_next,
  input  logic [7:0][63:0] lanes,
  input  logic [7:0]       lane_mask,
  output logic [63:0]      write_data,
  output logic             write_mask
);

  // The rotation is decoded a cycle ahead into a one-hot register of this bank's own, as the read
  // lanes do.
  logic [2:0]       member;
  logic [7:0]       member_q;
  logic [63:0][7:0] terms;

  assign member = 3'(BANK) - rot_next;

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      member_q[source] <= member == 3'(source);
    end
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : gen_bit
    for (genvar source = 0; source < 8; source++) begin : gen_source
      assign terms[bit_index][source] = member_q[source] && lanes[source][bit_index];
    end
    assign write_data[bit_index] = |terms[bit_index];
  end

  assign write_mask = |(member_q & lane_mask);

endmodule

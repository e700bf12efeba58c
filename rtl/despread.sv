module despread import adrift_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [5:0]      ports,
  input  logic [1:0]      cdm,
  input  logic [6:0]      rb_count,
  output logic            tile_rd,
  output logic [7:0]      tile_rd_addr,
  output logic            rd_half_next,
  output logic [2:0]      rd_rot_next,
  input  logic [7:0][63:0] rd_lanes,
  output logic            tile_wr_lo,
  output logic            tile_wr_hi,
  output logic [7:0]      tile_wr_addr,
  output logic [2:0]      tile_wr_rot_next,
  output logic [7:0]      tile_wr_mask,
  output logic [7:0][63:0] tile_wr_data,
  output logic            done
);

  // local copies of the occasion settings, taken at start, so that the adders' masks and the
  // round constant come from registers beside them rather than from the shared settings set
  logic [5:0] ports_q;
  logic [1:0] cdm_q;
  logic [6:0] rb_count_q;

  always_ff @(posedge clk) begin
    if (start) begin
      ports_q <= ports;
      cdm_q <= cdm;
      rb_count_q <= rb_count;
    end
  end

  // a tile is read in one cycle and written back in the other, antennas 0 and 1
  // pass the network one cycle ahead of antennas 2 and 3
  logic [1:0] last_tile;
  logic       active_q;
  logic       phase_q;
  logic [1:0] tile_q;
  logic [5:0] rb_q;
  logic [7:0] address_q;
  logic       issue;
  logic       issue_last;
  logic [7:1] pipe_q;
  logic [7:1] pipe_last_q;

  assign last_tile = 2'((ports_q - 6'd1) >> 3);
  assign issue = active_q && !phase_q;
  assign issue_last = tile_q == last_tile && {1'b0, rb_q} == rb_count_q - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      phase_q <= 1'b0;
      tile_q <= 2'd0;
      rb_q <= 6'd0;
      address_q <= 8'd0;
      pipe_q <= '0;
      pipe_last_q <= '0;
    end else begin
      pipe_q <= {pipe_q[6:1], issue};
      pipe_last_q <= {pipe_last_q[6:1], issue && issue_last};
      if (start) begin
        active_q <= 1'b1;
        phase_q <= 1'b0;
        tile_q <= 2'd0;
        rb_q <= 6'd0;
        address_q <= 8'd0;
      end else if (active_q) begin
        phase_q <= !phase_q;
        if (issue) begin
          address_q <= address_q + 8'd1;
          tile_q <= tile_q == last_tile ? 2'd0 : tile_q + 2'd1;
          rb_q <= rb_q + 6'(tile_q == last_tile);
          if (issue_last)
            active_q <= 1'b0;
        end
      end
    end
  end

  assign tile_rd = issue;
  assign tile_rd_addr = address_q;

  // rb of the tile whose data comes back, and of the tile written back
  logic [1:0] data_tile_q;
  logic [2:0] data_rb_q;
  logic [1:0] write_tile_q;
  logic [2:0] write_rb_q;
  logic [7:0] write_address_q;

  // the store registers the crossbar selects a cycle ahead, so both rotations are given as their
  // next values
  logic [2:0] data_rb_d;

  assign data_rb_d = rst || start ? 3'd0
                     : pipe_q[4] ? data_rb_q + 3'(data_tile_q == last_tile)
                     : data_rb_q;

  logic [2:0] write_rb_d;

  assign write_rb_d = rst || start ? 3'd0
                      : pipe_q[7] ? write_rb_q + 3'(write_tile_q == last_tile)
                      : write_rb_q;

  always_ff @(posedge clk) begin
    data_rb_q <= data_rb_d;
    write_rb_q <= write_rb_d;
    if (rst || start) begin
      data_tile_q <= 2'd0;
      write_tile_q <= 2'd0;
      write_address_q <= 8'd0;
    end else begin
      if (pipe_q[4])
        data_tile_q <= data_tile_q == last_tile ? 2'd0 : data_tile_q + 2'd1;
      if (pipe_q[7]) begin
        write_tile_q <= write_tile_q == last_tile ? 2'd0 : write_tile_q + 2'd1;
        write_address_q <= write_address_q + 8'd1;
      end
    end
  end

  assign rd_half_next = pipe_q[3];
  assign rd_rot_next = data_rb_d;

  // walsh network on member index k' + 2 l'; rnd_b adds 2^(b-1) to the first member
  // of each group on the way in, which reaches every output of the group with a plus sign
  typedef logic signed [16:0] sum17_t;
  typedef logic signed [17:0] sum18_t;
  typedef logic signed [18:0] sum19_t;
  typedef logic signed [19:0] sum20_t;

  sum17_t [3:0][3:0]      base_in;
  sum17_t [3:0][3:0]      base_q;
  logic [3:0][3:0][15:0]  other_q;
  sum18_t [7:0][3:0]      stage0;
  sum19_t [7:0][3:0]      stage1;
  sum19_t [7:0][3:0]      mid_q;
  sum20_t [7:0][3:0]      stage2;
  sum20_t [7:0][3:0]      scaled;
  logic [7:0][3:0][15:0]  result;
  logic [7:0][63:0]       dout_q;
  logic                   din_clk;

  for (genvar pair = 0; pair < 4; pair++) begin : gen_round
    for (genvar part = 0; part < 4; part++) begin : gen_part
      sum17_t round;

      assign round = cdm_q == CDM_FD2 ? 17'sd1
                     : cdm_q == CDM_4 ? (pair % 2 == 0 ? 17'sd2 : 17'sd0)
                     : (pair == 0 ? 17'sd4 : 17'sd0);
      assign base_in[pair][part] = sum17_t'(signed'(rd_lanes[2 * pair][16 * part +: 16])) + round;
    end
  end

  clock_gate din_gate (
    .clk        (clk),
    .enable     (pipe_q[3] || pipe_q[4]),
    .test_enable(scan_en),
    .gated_clk  (din_clk)
  );

  always_ff @(posedge din_clk) begin
    base_q <= base_in;
    for (int pair = 0; pair < 4; pair++) begin
      other_q[pair] <= rd_lanes[2 * pair + 1];
    end
  end

  logic wide4;
  logic wide8;

  assign wide4 = cdm_q != CDM_FD2;
  assign wide8 = cdm_q == CDM_8;

  for (genvar part = 0; part < 4; part++) begin : gen_part
    for (genvar member = 0; member < 8; member++) begin : gen_member
      localparam int PAIR = member / 2;
      localparam int SECOND = member ^ 2;
      localparam int THIRD = member ^ 4;
      sum18_t top;
      sum18_t bottom;

      assign top = sum18_t'(base_q[PAIR][part]);
      assign bottom = sum18_t'(signed'(other_q[PAIR][part]));
      assign stage0[member][part] = member % 2 == 0 ? top + bottom : top - bottom;

      assign stage1[member][part] = !wide4 ? sum19_t'(stage0[member][part])
                                    : member % 4 < 2 ? sum19_t'(stage0[member][part]) + sum19_t'(stage0[SECOND][part])
                                    : sum19_t'(stage0[SECOND][part]) - sum19_t'(stage0[member][part]);

      assign stage2[member][part] = !wide8 ? sum20_t'(mid_q[member][part])
                                    : member < 4 ? sum20_t'(mid_q[member][part]) + sum20_t'(mid_q[THIRD][part])
                                    : sum20_t'(mid_q[THIRD][part]) - sum20_t'(mid_q[member][part]);

      // rnd_b leaves -32768 to +32768, so only +32768 saturates
      assign scaled[member][part] = stage2[member][part] >>> cdm_q;
      assign result[member][part] = scaled[member][part][16:15] == 2'b01 ? 16'h7fff : scaled[member][part][15:0];
`ifndef SYNTHESIS
      estimate_range: assert property (@(posedge clk) disable iff (rst || !adrift_ce.denoiser.sequencer.reset_seen)
        !(pipe_q[5] || pipe_q[6]) || scaled[member][part][19:16] == {4{scaled[member][part][16]}});
`endif
    end
  end
  // mid_q and dout_q follow din_q, which only moves for a tile
  always_ff @(posedge clk) begin
    mid_q <= stage1;
  end

  always_ff @(posedge clk) begin
    dout_q <= result;
  end

  // write back the members that the tile has, min(8, P - 8 t)
  logic [5:0] members;

  assign members = ports_q - {1'b0, write_tile_q, 3'd0};
  assign tile_wr_lo = pipe_q[6];
  assign tile_wr_hi = pipe_q[7];
  assign tile_wr_addr = write_address_q;
  assign tile_wr_rot_next = write_rb_d;
  assign tile_wr_data = dout_q;

  for (genvar member = 0; member < 8; member++) begin : gen_mask
    assign tile_wr_mask[member] = members > 6'(member);
  end

  assign done = pipe_q[7] && pipe_last_q[7];

endmodule

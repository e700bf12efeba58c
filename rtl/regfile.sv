module regfile #(
  parameter int READ_PORTS  = 4,
  parameter int WRITE_PORTS = 4
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [READ_PORTS-1:0][5:0]   read_addr,
  output logic [READ_PORTS-1:0][5:0]   read_addr_q,
  output logic [READ_PORTS-1:0][31:0]  read_data,
  input  logic [WRITE_PORTS-1:0]       write_enable,
  input  logic [WRITE_PORTS-1:0][5:0]  write_addr,
  input  logic [WRITE_PORTS-1:0][31:0] write_data
);

  logic [31:0] entry [64];

  // read ports; no wire may alias read_addr_q, or synthesis renames the rf_read start points
  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
  end

  // Each port's 64-way selection is a tree over consecutive entries: four entries, then sixteen,
  // then all 64. The kept nets hold synthesis to that tree, so that a file placed as rows of entries
  // in index order reads every level from neighbouring rows. Without them synthesis paired entries
  // at random: on the placed array of P11, 2,934 first-level read gates joined 1,048 different pairs
  // of entries, up to the file's height apart, and the file's nets summed to 376,000 um of
  // half-perimeter wire length.
  for (genvar port = 0; port < READ_PORTS; port++) begin : gen_read
    (* keep *) logic [63:0] select;
    (* keep *) logic [15:0][31:0] quad;
    (* keep *) logic [3:0][31:0] sixteen;

    assign select = 64'd1 << read_addr_q[port];

    for (genvar group = 0; group < 16; group++) begin : gen_quad
      assign quad[group] = ({32{select[4 * group]}} & entry[4 * group])
                         | ({32{select[4 * group + 1]}} & entry[4 * group + 1])
                         | ({32{select[4 * group + 2]}} & entry[4 * group + 2])
                         | ({32{select[4 * group + 3]}} & entry[4 * group + 3]);
    end

    for (genvar group = 0; group < 4; group++) begin : gen_sixteen
      assign sixteen[group] = quad[4 * group] | quad[4 * group + 1] | quad[4 * group + 2]
                            | quad[4 * group + 3];
    end

    assign read_data[port] = sixteen[0] | sixteen[1] | sixteen[2] | sixteen[3];
  end

  // entries
  // An entry's write hits are kept, so that its write selection is built from them beside its flops
  // rather than from the write addresses.
  for (genvar index = 0; index < 64; index++) begin : gen_entry
    (* keep *) logic [WRITE_PORTS-1:0] hit;
    logic [31:0] next_value;
    logic gated_clk;
    logic [31:0] value_q;

    always_comb begin
      next_value = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        hit[port] = write_enable[port] && write_addr[port] == 6'(index);
        next_value = next_value | ({32{hit[port]}} & write_data[port]);
      end
    end

    clock_gate gate (
      .clk        (clk),
      .enable     (|hit),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= next_value;
    end

    assign entry[index] = value_q;
  end

  // one write port per entry and cycle
`ifndef SYNTHESIS
  // The file has no reset, so the check reads the reset and first-reset flag of the denoiser's
  // sequencer by upward reference.
  for (genvar first = 0; first < WRITE_PORTS; first++) begin : gen_conflict
    for (genvar second = first + 1; second < WRITE_PORTS; second++) begin : gen_pair
      assert property (@(posedge clk) disable iff (denoise.rst || !denoise.sequencer.reset_seen)
        !(write_enable[first] && write_enable[second] && write_addr[first] == write_addr[second]));
    end
  end
`endif

endmodule

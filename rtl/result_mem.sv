module result_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cb_rd_en,
  input  logic [7:0]   cb_rd_addr,
  input  logic         cb_rd_done,
  output logic         cb_rd_valid,
  output logic [255:0] cb_rd_data,
  input  logic         wr_valid,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  output logic         wr_accept,
  output logic         last_written,
  input  logic         stat_done_q
);

  // read port input registers
  logic       rd_en_q;
  logic [7:0] rd_addr_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      rd_en_q <= cb_rd_en;
      done_q <= cb_rd_done;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= cb_rd_addr;
  end

  // after the last word of an occasion the memory belongs to the reader, and
  // cb_rd_done counts from the cycle in which stat_done is high
  logic reader_q;
  logic armed_q;

  assign wr_accept = wr_valid && !reader_q && !rd_en_q;
  assign last_written = wr_accept && wr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      armed_q <= stat_done_q || (armed_q && !done_q);
      if (last_written)
        reader_q <= 1'b1;
      else if (armed_q && done_q)
        reader_q <= 1'b0;
    end
  end

  // reads go first
  logic [255:0] rdata;

  sram_256x256 sram (
    .clk  (clk),
    .ce   (rd_en_q || wr_accept),
    .we   (wr_accept),
    .addr (rd_en_q ? rd_addr_q : wr_addr),
    .wdata(wr_data),
    .rdata(rdata)
  );

  // output registers, valid three cycles after the request
  logic read_q;
  logic valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      read_q <= rd_en_q;
      valid_q <= read_q;
    end
  end

  logic data_clk;

  clock_gate data_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cb_rd_data <= rdata;
  end

  assign cb_rd_valid = valid_q && !rst;

endmodule

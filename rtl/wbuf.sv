module wbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   wbuf_write_enable,
  input  logic [6:0]   wbuf_write_line,
  input  logic [127:0] wbuf_write_data,
  input  logic [15:0]  wbuf_write_strobe,

  input  logic         wbuf_rd_valid,
  input  logic [6:0]   wbuf_rd_line,
  input  logic [1:0]   wbuf_rd_beat,
  output logic [127:0] wbuf_rd_data,

  output logic         wbuf_alloc_valid,
  output logic [6:0]   wbuf_alloc_line,
  input  logic         wbuf_alloc_take,
  input  logic         wbuf_free_valid,
  input  logic [6:0]   wbuf_free_line
);

  logic [63:0]       lo_mask;
  logic [63:0]       hi_mask;
  logic [3:0][127:0] read_data;
  logic [3:0]        beat_select;

  // byte strobes to bit masks
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lo_mask[8*j +: 8] = {8{wbuf_write_strobe[j]}};
      hi_mask[8*j +: 8] = {8{wbuf_write_strobe[8+j]}};
    end
  end

  // every pair reads the line, so the macro inputs come straight from the packer's flops
  sram_2p #(.DEPTH(128)) u_ram_b0_lo (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[0]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[63:0]),
    .write_mask    (lo_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[0][63:0])
  );

  sram_2p #(.DEPTH(128)) u_ram_b0_hi (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[0]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[127:64]),
    .write_mask    (hi_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[0][127:64])
  );

  sram_2p #(.DEPTH(128)) u_ram_b1_lo (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[1]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[63:0]),
    .write_mask    (lo_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[1][63:0])
  );

  sram_2p #(.DEPTH(128)) u_ram_b1_hi (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[1]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[127:64]),
    .write_mask    (hi_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[1][127:64])
  );

  sram_2p #(.DEPTH(128)) u_ram_b2_lo (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[2]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[63:0]),
    .write_mask    (lo_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[2][63:0])
  );

  sram_2p #(.DEPTH(128)) u_ram_b2_hi (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[2]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[127:64]),
    .write_mask    (hi_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[2][127:64])
  );

  sram_2p #(.DEPTH(128)) u_ram_b3_lo (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[3]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[63:0]),
    .write_mask    (lo_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[3][63:0])
  );

  sram_2p #(.DEPTH(128)) u_ram_b3_hi (
    .clk           (clk),
    .write_enable  (wbuf_write_enable[3]),
    .write_address (wbuf_write_line),
    .write_data    (wbuf_write_data[127:64]),
    .write_mask    (hi_mask),
    .read_enable   (wbuf_rd_valid),
    .read_address  (wbuf_rd_line),
    .read_data     (read_data[3][127:64])
  );

  always_ff @(posedge clk) begin
    if (wbuf_rd_valid) begin
      beat_select <= 4'd1 << wbuf_rd_beat;
    end
  end

  always_comb begin
    wbuf_rd_data = '0;
    for (int b = 0; b < 4; b++) begin
      wbuf_rd_data = wbuf_rd_data | ({128{beat_select[b]}} & read_data[b]);
    end
  end

  wbuf_free u_free (
    .clk        (clk),
    .rst_n      (rst_n),
    .take       (wbuf_alloc_take),
    .line_valid (wbuf_alloc_valid),
    .line       (wbuf_alloc_line),
    .free_valid (wbuf_free_valid),
    .free_line  (wbuf_free_line)
  );

endmodule

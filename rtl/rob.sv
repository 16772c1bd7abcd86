module rob (
  input  logic         clk,
  input  logic         rst_n,

  output logic         rob_free_valid,
  output logic [5:0]   rob_free_line,
  output logic [6:0]   rob_free_count,
  input  logic         rob_take,

  input  logic         rob_wr_valid,
  input  logic [5:0]   rob_wr_line,
  input  logic [1:0]   rob_wr_beat,
  input  logic [127:0] rob_wr_data,

  input  logic         rob_return_valid,
  input  logic [5:0]   rob_return_line,

  input  logic         rob_release_valid,
  input  logic [5:0]   rob_release_line,

  input  logic         rob_rd_valid,
  input  logic [5:0]   rob_rd_line,
  input  logic [1:0]   rob_rd_beat,
  input  logic         rob_rd_load,
  output logic [127:0] rob_rd_data
);

  // free lines, the one on offer excluded
  logic [63:0] free_lines;
  logic        offer_load;
  logic [3:0]  quarter_found;
  logic [3:0]  quarter_index [4];
  logic        first_found;
  logic [5:0]  first_line;

  assign offer_load = !rob_free_valid || rob_take;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_found[q] = |free_lines[q*16 +: 16];
      quarter_index[q] = '0;
      for (int j = 15; j >= 0; j--) begin
        if (free_lines[q*16 + j]) begin
          quarter_index[q] = 4'(j);
        end
      end
    end
    first_found = |quarter_found;
    first_line = '0;
    for (int q = 3; q >= 0; q--) begin
      if (quarter_found[q]) begin
        first_line = {2'(q), quarter_index[q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= '1;
      rob_free_valid <= 1'b0;
      rob_free_line <= '0;
      rob_free_count <= 7'd64;
    end else begin
      free_lines <= (free_lines & ~((offer_load && first_found) ? 64'd1 << first_line : 64'd0))
                  | (rob_release_valid ? 64'd1 << rob_release_line : 64'd0)
                  | (rob_return_valid ? 64'd1 << rob_return_line : 64'd0);
      if (offer_load) begin
        rob_free_valid <= first_found;
        rob_free_line <= first_line;
      end
      rob_free_count <= rob_free_count - 7'(rob_take) + 7'(rob_release_valid) + 7'(rob_return_valid);
    end
  end

  // line[5] picks the bank, the low macro holds bits 63:0
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [63:0] k0_lo_data;
  logic [63:0] k0_hi_data;
  logic [63:0] k1_lo_data;
  logic [63:0] k1_hi_data;
  logic        read_bank;

  assign write_address = {rob_wr_line[4:0], rob_wr_beat};
  assign read_address = {rob_rd_line[4:0], rob_rd_beat};

  sram_2p #(.DEPTH(128)) u_ram_k0_lo (
    .clk           (clk),
    .write_enable  (rob_wr_valid && !rob_wr_line[5]),
    .write_address (write_address),
    .write_data    (rob_wr_data[63:0]),
    .write_mask    ('1),
    .read_enable   (rob_rd_valid && !rob_rd_line[5]),
    .read_address  (read_address),
    .read_data     (k0_lo_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k0_hi (
    .clk           (clk),
    .write_enable  (rob_wr_valid && !rob_wr_line[5]),
    .write_address (write_address),
    .write_data    (rob_wr_data[127:64]),
    .write_mask    ('1),
    .read_enable   (rob_rd_valid && !rob_rd_line[5]),
    .read_address  (read_address),
    .read_data     (k0_hi_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k1_lo (
    .clk           (clk),
    .write_enable  (rob_wr_valid && rob_wr_line[5]),
    .write_address (write_address),
    .write_data    (rob_wr_data[63:0]),
    .write_mask    ('1),
    .read_enable   (rob_rd_valid && rob_rd_line[5]),
    .read_address  (read_address),
    .read_data     (k1_lo_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k1_hi (
    .clk           (clk),
    .write_enable  (rob_wr_valid && rob_wr_line[5]),
    .write_address (write_address),
    .write_data    (rob_wr_data[127:64]),
    .write_mask    ('1),
    .read_enable   (rob_rd_valid && rob_rd_line[5]),
    .read_address  (read_address),
    .read_data     (k1_hi_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    if (rob_rd_valid) begin
      read_bank <= rob_rd_line[5];
    end
    if (rob_rd_load) begin
      rob_rd_data <= read_bank ? {k1_hi_data, k1_lo_data} : {k0_hi_data, k0_lo_data};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
      !(rob_wr_valid && rob_rd_valid && rob_wr_line == rob_rd_line && rob_wr_beat == rob_rd_beat))
    else $error("rob: line %0d beat %0d read in the cycle it is written", rob_rd_line, rob_rd_beat);
  assert property (@(posedge clk) disable iff (!rst_n) rob_take |-> rob_free_valid)
    else $error("rob: take with no free line");
  assert property (@(posedge clk) disable iff (!rst_n)
      rob_release_valid |-> !free_lines[rob_release_line] && !(rob_free_valid && rob_free_line == rob_release_line))
    else $error("rob: line %0d released while free", rob_release_line);
  assert property (@(posedge clk) disable iff (!rst_n)
      rob_return_valid |-> !free_lines[rob_return_line] && !(rob_free_valid && rob_free_line == rob_return_line))
    else $error("rob: line %0d returned while free", rob_return_line);
  assert property (@(posedge clk) disable iff (!rst_n)
      !(rob_return_valid && rob_release_valid && rob_return_line == rob_release_line))
    else $error("rob: line %0d returned and released together", rob_return_line);

endmodule

module cmdq_class (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enqueue,
  input  logic [63:0] enqueue_data,
  input  logic        pop,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        second_valid,
  output logic [63:0] second_data,
  output logic [6:0]  count,

  output logic        ram_write_enable,
  output logic [5:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic        ram_read_enable,
  output logic [5:0]  ram_read_address,
  input  logic [63:0] ram_read_data
);

  // entries in the macro, counted from the cycle their write is registered
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        stored;
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [5:0]  read_address_q;
  logic        read_data_valid;

  // landing register and the two head entries
  logic        land_valid;
  logic [63:0] land_data;
  logic        head0_valid;
  logic [63:0] head0_data;
  logic        head1_valid;
  logic [63:0] head1_data;
  logic [6:0]  count_q;

  logic        bypass;
  logic        issue;
  logic [2:0]  committed;
  logic        pair;
  logic        incoming_valid;
  logic [63:0] incoming_data;
  logic        land_taken;
  logic        hold0_valid;
  logic        hold1_valid;
  logic        shift0_valid;
  logic        shift1_valid;
  logic [63:0] shift0_data;
  logic [6:0]  hold_count;
  logic [6:0]  shift_count;

  assign stored = write_pointer != read_pointer;

  // an entry goes straight to the heads only when nothing older is behind them
  assign bypass = enqueue & ~stored & ~read_enable_q & ~read_data_valid & ~land_valid & ~head1_valid;

  // a read is issued only when its entry is sure of a place in the heads or the landing register
  assign committed = 3'(head0_valid) + 3'(head1_valid) + 3'(land_valid) + 3'(read_enable_q) + 3'(read_data_valid);
  assign issue = stored & (committed < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      write_enable_q <= enqueue & ~bypass;
      if (enqueue && !bypass) begin
        write_pointer <= write_pointer + 7'd1;
      end
      read_enable_q <= issue;
      if (issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_data_valid <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue && !bypass) begin
      write_address_q <= write_pointer[5:0];
      write_data_q <= enqueue_data;
    end
    if (issue) begin
      read_address_q <= read_pointer[5:0];
    end
  end

  assign ram_write_enable = write_enable_q;
  assign ram_write_address = write_address_q;
  assign ram_write_data = write_data_q;
  assign ram_read_enable = read_enable_q;
  assign ram_read_address = read_address_q;

  // macro data lands in its own register
  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      land_data <= ram_read_data;
    end
  end

  // next heads both with and without a pop, so the pop selects last
  always_comb begin
    pair = head0_data[63];
    incoming_valid = land_valid | bypass;
    incoming_data = land_valid ? land_data : enqueue_data;
    land_taken = land_valid & (pop | ~head1_valid);

    hold0_valid = head0_valid | incoming_valid;
    hold1_valid = head1_valid | (head0_valid & incoming_valid);
    hold_count = count_q + 7'(enqueue);

    shift0_valid = (head1_valid & ~pair) | incoming_valid;
    shift1_valid = head1_valid & ~pair & incoming_valid;
    shift0_data = (head1_valid & ~pair) ? head1_data : incoming_data;
    shift_count = hold_count - 7'd1 - 7'(pair);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
      count_q <= 7'd0;
    end else begin
      land_valid <= read_data_valid | (land_valid & ~land_taken);
      head0_valid <= pop ? shift0_valid : hold0_valid;
      head1_valid <= pop ? shift1_valid : hold1_valid;
      count_q <= pop ? shift_count : hold_count;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head0_valid) begin
      head0_data <= pop ? shift0_data : incoming_data;
    end
    if (incoming_valid && (pop || !head1_valid)) begin
      head1_data <= incoming_data;
    end
  end

  assign head_valid = head0_valid;
  assign head_data = head0_data;
  assign second_valid = head1_valid;
  assign second_data = head1_data;
  assign count = count_q;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(read_enable_q && write_enable_q && read_address_q == write_address_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_data_valid && land_valid && !land_taken));
  assert property (@(posedge clk) disable iff (!rst_n) count_q <= 7'd64);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head0_valid && (!pair || head1_valid));
`endif

endmodule

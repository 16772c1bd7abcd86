module cmdq (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            enqueue_valid,
  input  logic [1:0]      enqueue_class,
  input  logic [63:0]     enqueue_data,
  output logic            cmdq_room,
  output logic            cmdq_empty,

  output logic [3:0]      head_valid,
  output logic [3:0][63:0] head_data,
  output logic [3:0]      second_valid,
  output logic [3:0][63:0] second_data,
  input  logic [3:0]      pop
);

  // allocation stops while any class has fewer free entries than the front end can have in flight
  localparam int RESERVE = 20;

  logic [3:0][6:0]  count;
  logic [3:0]       ram_write_enable;
  logic [3:0][5:0]  ram_write_address;
  logic [3:0][63:0] ram_write_data;
  logic [3:0]       ram_read_enable;
  logic [3:0][5:0]  ram_read_address;
  logic [3:0][63:0] ram_read_data;
  logic             room_q;

  cmdq_class u_class0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .enqueue           (enqueue_valid && enqueue_class == 2'd0),
    .enqueue_data      (enqueue_data),
    .pop               (pop[0]),
    .head_valid        (head_valid[0]),
    .head_data         (head_data[0]),
    .second_valid      (second_valid[0]),
    .second_data       (second_data[0]),
    .count             (count[0]),
    .ram_write_enable  (ram_write_enable[0]),
    .ram_write_address (ram_write_address[0]),
    .ram_write_data    (ram_write_data[0]),
    .ram_read_enable   (ram_read_enable[0]),
    .ram_read_address  (ram_read_address[0]),
    .ram_read_data     (ram_read_data[0])
  );

  sram_2p #(.DEPTH(64)) u_ram_c0 (
    .clk           (clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0])
  );

  cmdq_class u_class1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .enqueue           (enqueue_valid && enqueue_class == 2'd1),
    .enqueue_data      (enqueue_data),
    .pop               (pop[1]),
    .head_valid        (head_valid[1]),
    .head_data         (head_data[1]),
    .second_valid      (second_valid[1]),
    .second_data       (second_data[1]),
    .count             (count[1]),
    .ram_write_enable  (ram_write_enable[1]),
    .ram_write_address (ram_write_address[1]),
    .ram_write_data    (ram_write_data[1]),
    .ram_read_enable   (ram_read_enable[1]),
    .ram_read_address  (ram_read_address[1]),
    .ram_read_data     (ram_read_data[1])
  );

  sram_2p #(.DEPTH(64)) u_ram_c1 (
    .clk           (clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1])
  );

  cmdq_class u_class2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .enqueue           (enqueue_valid && enqueue_class == 2'd2),
    .enqueue_data      (enqueue_data),
    .pop               (pop[2]),
    .head_valid        (head_valid[2]),
    .head_data         (head_data[2]),
    .second_valid      (second_valid[2]),
    .second_data       (second_data[2]),
    .count             (count[2]),
    .ram_write_enable  (ram_write_enable[2]),
    .ram_write_address (ram_write_address[2]),
    .ram_write_data    (ram_write_data[2]),
    .ram_read_enable   (ram_read_enable[2]),
    .ram_read_address  (ram_read_address[2]),
    .ram_read_data     (ram_read_data[2])
  );

  sram_2p #(.DEPTH(64)) u_ram_c2 (
    .clk           (clk),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2])
  );

  cmdq_class u_class3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .enqueue           (enqueue_valid && enqueue_class == 2'd3),
    .enqueue_data      (enqueue_data),
    .pop               (pop[3]),
    .head_valid        (head_valid[3]),
    .head_data         (head_data[3]),
    .second_valid      (second_valid[3]),
    .second_data       (second_data[3]),
    .count             (count[3]),
    .ram_write_enable  (ram_write_enable[3]),
    .ram_write_address (ram_write_address[3]),
    .ram_write_data    (ram_write_data[3]),
    .ram_read_enable   (ram_read_enable[3]),
    .ram_read_address  (ram_read_address[3]),
    .ram_read_data     (ram_read_data[3])
  );

  sram_2p #(.DEPTH(64)) u_ram_c3 (
    .clk           (clk),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (count[c] > 7'(64 - RESERVE)) begin
          room_q <= 1'b0;
        end
      end
    end
  end

  assign cmdq_room = room_q;
  assign cmdq_empty = count == '0;

endmodule

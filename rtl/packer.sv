module packer
  import smlc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cmd_valid,
  input  logic                      cmd_kind,
  input  logic [TAG_BITS-1:0]       cmd_tag,
  input  logic [LINE_ADDR_BITS-1:0] cmd_line_addr,
  input  logic                      cmd_chained,
  input  logic [TAG_BITS-1:0]       cmd_pred_tag,
  input  logic [6:0]                cmd_wbuf_line,
  input  logic [63:0]               cmd_byte_mask,
  output logic                      packer_ready,

  output logic                      wbuf_rd_valid,
  output logic [6:0]                wbuf_rd_line,
  output logic [1:0]                wbuf_rd_beat,
  input  logic [127:0]              wbuf_rd_data,
  output logic                      wbuf_free_valid,
  output logic [6:0]                wbuf_free_line,

  output logic [1:0]                pack_write_enable,
  output logic [6:0]                pack_write_address,
  output logic [127:0]              pack_write_data,
  output logic                      pack_done,
  output logic                      pack_done_write
);

  typedef struct packed {
    logic                      kind;
    logic [TAG_BITS-1:0]       tag;
    logic [LINE_ADDR_BITS-1:0] line_addr;
    logic                      chained;
    logic [TAG_BITS-1:0]       pred_tag;
    logic [6:0]                wbuf_line;
    logic [63:0]               byte_mask;
  } command_t;

  command_t   incoming;
  command_t   queue_head;
  command_t   queue_tail;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  command_t   candidate;
  logic       candidate_valid;
  logic       start;
  logic       start_write;
  logic       push;
  logic       pop;

  logic [111:0] header;
  logic         header_valid;
  logic         header_write;
  logic [4:0]   header_slot;
  logic [111:0] header_build;
  logic [15:0]  header_crc;
  logic [4:0]   pack_slot;

  logic [6:1]   write_step;
  logic         front_busy;
  logic         read_held;
  logic         read_leaves;
  logic [63:0]  write_mask;
  logic [15:0]  byte_enable;
  logic [111:0] write_header;
  logic [4:0]   write_slot;
  logic [6:0]   write_line;
  logic [15:0]  write_header_crc;
  logic [15:0]  running_crc;
  logic [15:0]  step_crc_in;
  logic [15:0]  step_crc;
  logic [127:0] read_flit;
  logic [127:0] write_flit;

  assign incoming = '{
    kind:      cmd_kind,
    tag:       cmd_tag,
    line_addr: cmd_line_addr,
    chained:   cmd_chained,
    pred_tag:  cmd_pred_tag,
    wbuf_line: cmd_wbuf_line,
    byte_mask: cmd_byte_mask
  };

  // command queue with bypass
  // The queue holds two commands because sched picks with the packer_ready of the
  // cycle before its command arrives, so one command can follow a write unseen.
  assign candidate = (queue_count != 2'd0) ? queue_head : incoming;
  assign candidate_valid = (queue_count != 2'd0) | cmd_valid;
  assign front_busy = |write_step[4:1];
  assign read_held = header_valid & ~header_write & write_step[6];
  assign start = candidate_valid & ~front_busy & ~read_held;
  assign start_write = start & candidate.kind;
  assign pop = start & (queue_count != 2'd0);
  assign push = cmd_valid & ~(start & (queue_count == 2'd0));
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      packer_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      packer_ready <= queue_count_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : incoming;
    end else if (push && queue_count == 2'd0) begin
      queue_head <= incoming;
    end
    if (push && queue_count_next == 2'd2) begin
      queue_tail <= incoming;
    end
  end

  // header fields, symbols zero
  always_comb begin
    if (candidate.kind) begin
      header_build = {1'b1, pack_slot, candidate.tag, candidate.line_addr, candidate.byte_mask};
    end else begin
      header_build = {2'b00, pack_slot, candidate.tag, candidate.line_addr, candidate.chained,
                      candidate.pred_tag, 6'd0, 48'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      pack_slot <= 5'd0;
    end else begin
      header_valid <= start | read_held;
      if (start) begin
        pack_slot <= pack_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header <= header_build;
      header_write <= candidate.kind;
      header_slot <= pack_slot;
    end
  end

  crc16_flit #(.WIDTH(112)) u_header_crc (
    .crc_in  (16'hFFFF),
    .data    (header),
    .crc_out (header_crc)
  );

  // write packet steps, one bit per cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 6'd0;
    end else begin
      write_step <= {write_step[5:1], start_write};
    end
  end

  // write buffer reads, beats 0 to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_rd_valid <= 1'b0;
    end else begin
      wbuf_rd_valid <= start_write | (|write_step[3:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      wbuf_rd_line <= candidate.wbuf_line;
      wbuf_rd_beat <= 2'd0;
      write_mask <= candidate.byte_mask;
    end else if (|write_step[3:1]) begin
      wbuf_rd_beat <= wbuf_rd_beat + 2'd1;
    end
  end

  // byte enables for the beat arriving next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_enable <= 16'd0;
    end else begin
      byte_enable <= ({16{write_step[1]}} & write_mask[15:0])
                   | ({16{write_step[2]}} & write_mask[31:16])
                   | ({16{write_step[3]}} & write_mask[47:32])
                   | ({16{write_step[4]}} & write_mask[63:48]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_step[1]) begin
      write_header <= header;
      write_slot <= header_slot;
      write_line <= wbuf_rd_line;
      write_header_crc <= header_crc;
    end
  end

  // crc over the data flits, one flit a cycle
  assign step_crc_in = write_step[3] ? write_header_crc : running_crc;

  crc16_flit #(.WIDTH(128)) u_data_crc (
    .crc_in  (step_crc_in),
    .data    (pack_write_data),
    .crc_out (step_crc)
  );

  always_ff @(posedge clk) begin
    if (|write_step[5:3]) begin
      running_crc <= step_crc;
    end
  end

  // replay buffer write port
  // Read data from the write buffer passes one and-or gate before the data flop.
  assign read_leaves = header_valid & ~header_write & ~write_step[6];
  assign read_flit = {header, header_crc};
  assign write_flit = {write_header, step_crc};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      pack_write_data[8*j +: 8] <= (wbuf_rd_data[8*j +: 8] & {8{byte_enable[j]}})
                                 | ({8{read_leaves}} & read_flit[8*j +: 8])
                                 | ({8{write_step[6]}} & write_flit[8*j +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_write_enable <= 2'b00;
      pack_done <= 1'b0;
      pack_done_write <= 1'b0;
      wbuf_free_valid <= 1'b0;
    end else begin
      if (read_leaves) begin
        pack_write_enable <= header_slot[4] ? 2'b10 : 2'b01;
      end else if (|write_step[6:2]) begin
        pack_write_enable <= write_slot[4] ? 2'b10 : 2'b01;
      end else begin
        pack_write_enable <= 2'b00;
      end
      pack_done <= read_leaves | write_step[6];
      pack_done_write <= write_step[6];
      wbuf_free_valid <= write_step[6];
    end
  end

  always_ff @(posedge clk) begin
    if (read_leaves) begin
      pack_write_address <= {header_slot[3:0], 3'd0};
    end else if (write_step[2]) begin
      pack_write_address <= {write_slot[3:0], 3'd1};
    end else if (write_step[3]) begin
      pack_write_address <= {write_slot[3:0], 3'd2};
    end else if (write_step[4]) begin
      pack_write_address <= {write_slot[3:0], 3'd3};
    end else if (write_step[5]) begin
      pack_write_address <= {write_slot[3:0], 3'd4};
    end else if (write_step[6]) begin
      pack_write_address <= {write_slot[3:0], 3'd0};
    end
    if (write_step[6]) begin
      wbuf_free_line <= write_line;
    end
  end

`ifndef SYNTHESIS
  command_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && queue_count == 2'd2));

  one_write_source: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({read_leaves, |write_step[5:2], write_step[6]}));
`endif

endmodule

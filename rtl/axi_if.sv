module axi_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         unit_clock_enable,

  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_awqos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_awvalid,
  output logic         axi_awready,

  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_arqos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic         axi_cmd_accept,

  output logic         alloc_valid,
  output logic         alloc_kind,
  output logic [7:0]   alloc_id,
  output logic [1:0]   alloc_class,
  output logic [5:0]   alloc_offset,
  output logic [2:0]   alloc_size,
  output logic [6:0]   alloc_beats,
  output logic [5:0]   alloc_wrap,
  output logic         alloc_last,
  input  logic         alloc_ready_read,
  input  logic         alloc_ready_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   alloc_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         chain_valid,
  input  logic [7:0]   chain_tag,
  input  logic         chain_found,
  input  logic [7:0]   chain_pred_tag,
  input  logic [1:0]   chain_class,

  input  logic         wbuf_alloc_valid,
  input  logic [6:0]   wbuf_alloc_line,
  output logic         wbuf_alloc_take,
  output logic [3:0]   wbuf_write_enable,
  output logic [6:0]   wbuf_write_line,
  output logic [127:0] wbuf_write_data,
  output logic [15:0]  wbuf_write_strobe,

  output logic         enqueue_valid,
  output logic [1:0]   enqueue_class,
  output logic [63:0]  enqueue_data,
  input  logic         cmdq_room,
  input  logic         cmdq_empty,

  output logic         front_idle
);

  localparam int RECORDS = 8;
  localparam int KINDS = 4;
  localparam int WRITE_CHAINS = 4;

  // port skid registers
  logic         aw_valid;
  logic [62:0]  aw_data;
  logic         aw_pop;
  logic         aw_accepted;
  logic         aw_empty;
  logic         ar_valid;
  logic [62:0]  ar_data;
  logic         ar_pop;
  logic         ar_accepted;
  logic         ar_empty;
  logic         w_valid;
  logic [144:0] w_data;
  logic         w_accepted;
  logic         w_empty;
  logic         w_pop;
  logic         w_permit;

  axi_skid #(.WIDTH(63)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (link_up),
    .in_valid  (axi_awvalid),
    .in_data   ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awqos[3:2]}),
    .in_ready  (axi_awready),
    .out_valid (aw_valid),
    .out_data  (aw_data),
    .out_ready (aw_pop),
    .accepted  (aw_accepted),
    .empty     (aw_empty)
  );

  axi_skid #(.WIDTH(63)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (link_up),
    .in_valid  (axi_arvalid),
    .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arqos[3:2]}),
    .in_ready  (axi_arready),
    .out_valid (ar_valid),
    .out_data  (ar_data),
    .out_ready (ar_pop),
    .accepted  (ar_accepted),
    .empty     (ar_empty)
  );

  axi_skid #(.WIDTH(145)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (link_up & w_permit),
    .in_valid  (axi_wvalid),
    .in_data   ({axi_wlast, axi_wstrb, axi_wdata}),
    .in_ready  (axi_wready),
    .out_valid (w_valid),
    .out_data  (w_data),
    .out_ready (w_pop),
    .accepted  (w_accepted),
    .empty     (w_empty)
  );

  assign axi_cmd_accept = aw_accepted | ar_accepted;

  // W beats owed by accepted AW bursts
  // wready is a flop that counts on a beat in every cycle it is high, so it stays high only while
  // more than that beat is owed. No W beat is then taken ahead of its AW.
  logic [7:0]  aw_len_q;
  logic [10:0] w_owed;
  logic [10:0] w_owed_next;

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_len_q <= axi_awlen;
    end
  end

  assign w_owed_next = w_owed + (aw_accepted ? 11'(aw_len_q) + 11'd1 : 11'd0) - 11'(w_accepted);
  assign w_permit = w_owed_next > 11'(axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_owed <= 11'd0;
    end else begin
      w_owed <= w_owed_next;
    end
  end

  // burst split
  logic        read_line_valid;
  logic [7:0]  read_line_id;
  logic [1:0]  read_line_class;
  logic [33:0] read_line_addr;
  logic [5:0]  read_line_offset;
  logic [2:0]  read_line_size;
  logic [6:0]  read_line_beats;
  logic [5:0]  read_line_wrap;
  logic        read_line_last;
  logic        read_split_idle;
  logic        write_line_valid;
  logic [7:0]  write_line_id;
  logic [1:0]  write_line_class;
  logic [33:0] write_line_addr;
  logic [5:0]  write_line_offset;
  logic [2:0]  write_line_size;
  logic [6:0]  write_line_beats;
  logic [5:0]  write_line_wrap;
  logic        write_line_last;
  logic        write_split_idle;
  logic        read_fire;
  logic        write_fire;

  axi_split u_read_split (
    .clk         (clk),
    .rst_n       (rst_n),
    .burst_valid (ar_valid),
    .burst_id    (ar_data[62:55]),
    .burst_addr  (ar_data[54:15]),
    .burst_len   (ar_data[14:7]),
    .burst_size  (ar_data[6:4]),
    .burst_type  (ar_data[3:2]),
    .burst_class (ar_data[1:0]),
    .burst_ready (ar_pop),
    .line_valid  (read_line_valid),
    .line_id     (read_line_id),
    .line_class  (read_line_class),
    .line_addr   (read_line_addr),
    .line_offset (read_line_offset),
    .line_size   (read_line_size),
    .line_beats  (read_line_beats),
    .line_wrap   (read_line_wrap),
    .line_last   (read_line_last),
    .line_take   (read_fire),
    .idle        (read_split_idle)
  );

  axi_split #(.BYPASS(1'b1)) u_write_split (
    .clk         (clk),
    .rst_n       (rst_n),
    .burst_valid (aw_valid),
    .burst_id    (aw_data[62:55]),
    .burst_addr  (aw_data[54:15]),
    .burst_len   (aw_data[14:7]),
    .burst_size  (aw_data[6:4]),
    .burst_type  (aw_data[3:2]),
    .burst_class (aw_data[1:0]),
    .burst_ready (aw_pop),
    .line_valid  (write_line_valid),
    .line_id     (write_line_id),
    .line_class  (write_line_class),
    .line_addr   (write_line_addr),
    .line_offset (write_line_offset),
    .line_size   (write_line_size),
    .line_beats  (write_line_beats),
    .line_wrap   (write_line_wrap),
    .line_last   (write_line_last),
    .line_take   (write_fire),
    .idle        (write_split_idle)
  );

  // allocation, reads and writes take turns
  logic       alloc_turn;
  logic       read_can;
  logic       write_can;
  logic [3:0] record_count;
  logic       slot_valid;

  assign read_can = read_line_valid & alloc_ready_read & cmdq_room & unit_clock_enable & (record_count != 4'(RECORDS));
  assign write_can = write_line_valid & alloc_ready_write & cmdq_room & unit_clock_enable & ~slot_valid & wbuf_alloc_valid;
  assign read_fire = read_can & (~write_can | ~alloc_turn);
  assign write_fire = write_can & (~read_can | alloc_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_turn <= 1'b0;
    end else if (read_fire) begin
      alloc_turn <= 1'b1;
    end else if (write_fire) begin
      alloc_turn <= 1'b0;
    end
  end

  assign alloc_valid = read_fire | write_fire;
  assign alloc_kind = write_fire;
  assign alloc_id = write_fire ? write_line_id : read_line_id;
  assign alloc_class = write_fire ? write_line_class : read_line_class;
  assign alloc_offset = write_fire ? write_line_offset : read_line_offset;
  assign alloc_size = write_fire ? write_line_size : read_line_size;
  assign alloc_beats = write_fire ? write_line_beats : read_line_beats;
  assign alloc_wrap = write_fire ? write_line_wrap : read_line_wrap;
  assign alloc_last = write_fire ? write_line_last : read_line_last;
  assign wbuf_alloc_take = write_fire;

  // kind of each allocation awaiting its chain result
  logic [KINDS-1:0] kind_bits;
  logic [1:0]       kind_head;
  logic [1:0]       kind_tail;
  logic [2:0]       kind_count;
  logic             chain_write;
  logic             chain_read;

  assign chain_write = chain_valid & kind_bits[kind_head];
  assign chain_read = chain_valid & ~kind_bits[kind_head];

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      kind_bits[kind_tail] <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_head <= 2'd0;
      kind_tail <= 2'd0;
      kind_count <= 3'd0;
    end else begin
      if (alloc_valid) begin
        kind_tail <= kind_tail + 2'd1;
      end
      if (chain_valid) begin
        kind_head <= kind_head + 2'd1;
      end
      kind_count <= kind_count + 3'(alloc_valid) - 3'(chain_valid);
    end
  end

  // read lines awaiting their queue entry
  logic [33:0] record_line [RECORDS];
  logic [7:0]  record_tag [RECORDS];
  logic [1:0]  record_class [RECORDS];
  logic        record_found [RECORDS];
  logic [7:0]  record_pred [RECORDS];
  logic [RECORDS-1:0] record_done;
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [2:0]  record_chain;
  logic        read_ready;
  logic        read_stored;
  logic [7:0]  read_tag;
  logic [1:0]  read_class;
  logic        read_found;
  logic [7:0]  read_pred;
  logic        enqueue_read;

  always_ff @(posedge clk) begin
    if (read_fire) begin
      record_line[record_tail] <= read_line_addr;
    end
    if (chain_read) begin
      record_tag[record_chain] <= chain_tag;
      record_class[record_chain] <= chain_class;
      record_found[record_chain] <= chain_found;
      record_pred[record_chain] <= chain_pred_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_done <= '0;
      record_head <= 3'd0;
      record_tail <= 3'd0;
      record_chain <= 3'd0;
      record_count <= 4'd0;
    end else begin
      if (read_fire) begin
        record_done[record_tail] <= 1'b0;
        record_tail <= record_tail + 3'd1;
      end
      if (chain_read) begin
        record_done[record_chain] <= 1'b1;
        record_chain <= record_chain + 3'd1;
      end
      if (enqueue_read) begin
        record_head <= record_head + 3'd1;
      end
      record_count <= record_count + 4'(read_fire) - 4'(enqueue_read);
    end
  end

  // the head record may take its chain result in the cycle it arrives
  assign read_stored = record_done[record_head];
  assign read_ready = (record_count != 4'd0) & (read_stored | chain_read);
  assign read_tag = read_stored ? record_tag[record_head] : chain_tag;
  assign read_class = read_stored ? record_class[record_head] : chain_class;
  assign read_found = read_stored ? record_found[record_head] : chain_found;
  assign read_pred = read_stored ? record_pred[record_head] : chain_pred_tag;

  // chain results of write lines
  logic [7:0] write_chain_tag [WRITE_CHAINS];
  logic [1:0] write_chain_class [WRITE_CHAINS];
  logic       write_chain_found [WRITE_CHAINS];
  logic [7:0] write_chain_pred [WRITE_CHAINS];
  logic [1:0] write_chain_head;
  logic [1:0] write_chain_tail;
  logic [2:0] write_chain_count;
  logic       enqueue_write;

  always_ff @(posedge clk) begin
    if (chain_write) begin
      write_chain_tag[write_chain_tail] <= chain_tag;
      write_chain_class[write_chain_tail] <= chain_class;
      write_chain_found[write_chain_tail] <= chain_found;
      write_chain_pred[write_chain_tail] <= chain_pred_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_chain_head <= 2'd0;
      write_chain_tail <= 2'd0;
      write_chain_count <= 3'd0;
    end else begin
      if (chain_write) begin
        write_chain_tail <= write_chain_tail + 2'd1;
      end
      if (enqueue_write) begin
        write_chain_head <= write_chain_head + 2'd1;
      end
      write_chain_count <= write_chain_count + 3'(chain_write) - 3'(enqueue_write);
    end
  end

  // allocated write line waiting for its beats
  logic [33:0] slot_line_addr;
  logic [6:0]  slot_wbuf_line;
  logic [5:0]  slot_offset;
  logic [2:0]  slot_size;
  logic [6:0]  slot_beats;
  logic [5:0]  slot_wrap;
  logic        slot_last;

  // line being filled
  logic        fill_valid;
  logic [5:0]  fill_address;
  logic [6:0]  fill_left;
  logic [2:0]  fill_size;
  logic [5:0]  fill_wrap;
  logic [33:0] fill_line_addr;
  logic [6:0]  fill_wbuf_line;
  logic [63:0] fill_mask;
  logic        fill_last;
  logic        fill_load;
  logic        fill_free;
  logic        fill_direct;
  logic        consume;
  logic        complete;

  // filled line waiting for its queue entries
  logic        done_valid;
  logic [33:0] done_line_addr;
  logic [6:0]  done_wbuf_line;
  logic [63:0] done_mask;
  logic        enqueue_mask;

  always_ff @(posedge clk) begin
    if (write_fire) begin
      slot_line_addr <= write_line_addr;
      slot_wbuf_line <= wbuf_alloc_line;
      slot_offset <= write_line_offset;
      slot_size <= write_line_size;
      slot_beats <= write_line_beats;
      slot_wrap <= write_line_wrap;
      slot_last <= write_line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (write_fire) begin
      slot_valid <= ~fill_free;
    end else if (fill_load) begin
      slot_valid <= 1'b0;
    end
  end

  // beat lanes and next beat address
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe_in;
  logic         beat_last;
  logic [3:0]   size_high;
  logic [15:0]  lanes;
  logic [15:0]  beat_strobe;
  logic [1:0]   chunk;
  logic [63:0]  beat_mask;
  logic [5:0]   aligned;
  logic [5:0]   stepped;
  logic [5:0]   next_address;

  assign beat_data = w_data[127:0];
  assign beat_strobe_in = w_data[143:128];
  assign beat_last = w_data[144];
  assign chunk = fill_address[5:4];

  always_comb begin
    size_high = 4'hf << fill_size;
    for (int j = 0; j < 16; j++) begin
      lanes[j] = (4'(j) >= fill_address[3:0]) && ((4'(j) ^ fill_address[3:0]) & size_high) == 4'd0;
    end
    beat_strobe = beat_strobe_in & lanes;
    // a shift, since Yosys's reader mishandles a variable part-select on the left here
    beat_mask = 64'(beat_strobe) << {chunk, 4'd0};
    aligned = fill_address & (6'h3f << fill_size);
    stepped = aligned + (6'd1 << fill_size);
    next_address = stepped;
    if (fill_wrap != 6'd0) begin
      next_address = (fill_address & ~fill_wrap) | (stepped & fill_wrap);
    end
  end

  assign consume = fill_valid & w_valid & ((fill_left != 7'd1) | ~done_valid);
  assign complete = consume & (fill_left == 7'd1);
  assign fill_free = ~fill_valid | complete;
  assign w_pop = consume;

  // a line allocated while the fill is free goes straight into it, so on an idle port the W skid
  // drains from the third cycle after the AW handshake and its two registers cover the wait
  assign fill_direct = write_fire & fill_free;
  assign fill_load = slot_valid & fill_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (fill_load || fill_direct) begin
      fill_valid <= 1'b1;
    end else if (complete) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_direct) begin
      fill_address <= write_line_offset;
      fill_left <= write_line_beats;
      fill_size <= write_line_size;
      fill_wrap <= write_line_wrap;
      fill_line_addr <= write_line_addr;
      fill_wbuf_line <= wbuf_alloc_line;
      fill_mask <= '0;
      fill_last <= write_line_last;
    end else if (fill_load) begin
      fill_address <= slot_offset;
      fill_left <= slot_beats;
      fill_size <= slot_size;
      fill_wrap <= slot_wrap;
      fill_line_addr <= slot_line_addr;
      fill_wbuf_line <= slot_wbuf_line;
      fill_mask <= '0;
      fill_last <= slot_last;
    end else if (consume) begin
      fill_address <= next_address;
      fill_left <= fill_left - 7'd1;
      fill_mask <= fill_mask | beat_mask;
    end
  end

  // write buffer port
  logic [3:0]   write_enable_q;
  logic [6:0]   write_line_q;
  logic [127:0] write_data_q;
  logic [15:0]  write_strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 4'd0;
    end else begin
      write_enable_q <= {4{consume}} & (4'd1 << chunk);
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      write_line_q <= fill_wbuf_line;
      write_data_q <= beat_data;
      write_strobe_q <= beat_strobe;
    end
  end

  assign wbuf_write_enable = write_enable_q;
  assign wbuf_write_line = write_line_q;
  assign wbuf_write_data = write_data_q;
  assign wbuf_write_strobe = write_strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (complete) begin
      done_valid <= 1'b1;
    end else if (enqueue_mask) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_line_addr <= fill_line_addr;
      done_wbuf_line <= fill_wbuf_line;
      done_mask <= fill_mask | beat_mask;
    end
  end

  // queue entries, a write's command and byte mask back to back
  logic        enqueue_turn;
  logic        enqueue_phase;
  logic        write_ready;
  logic        enqueue_valid_q;
  logic [1:0]  enqueue_class_q;
  logic [63:0] enqueue_data_q;

  assign write_ready = done_valid & (write_chain_count != 3'd0) & ~enqueue_phase;
  assign enqueue_read = read_ready & ~enqueue_phase & (~write_ready | ~enqueue_turn);
  assign enqueue_write = write_ready & (~read_ready | enqueue_turn);
  assign enqueue_mask = enqueue_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_turn <= 1'b0;
      enqueue_phase <= 1'b0;
      enqueue_valid_q <= 1'b0;
    end else begin
      if (enqueue_read) begin
        enqueue_turn <= 1'b1;
      end else if (enqueue_write) begin
        enqueue_turn <= 1'b0;
      end
      enqueue_phase <= enqueue_write;
      enqueue_valid_q <= enqueue_read | enqueue_write | enqueue_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_read) begin
      enqueue_class_q <= read_class;
      enqueue_data_q <= {1'b0, read_tag, record_line[record_head], read_found, read_pred, 7'd0, 5'd0};
    end else if (enqueue_write) begin
      enqueue_class_q <= write_chain_class[write_chain_head];
      enqueue_data_q <= {1'b1, write_chain_tag[write_chain_head], done_line_addr, write_chain_found[write_chain_head],
                         write_chain_pred[write_chain_head], done_wbuf_line, 5'd0};
    end else if (enqueue_mask) begin
      enqueue_data_q <= done_mask;
    end
  end

  assign enqueue_valid = enqueue_valid_q;
  assign enqueue_class = enqueue_class_q;
  assign enqueue_data = enqueue_data_q;

  // idle
  logic front_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_idle_q <= 1'b0;
    end else begin
      front_idle_q <= aw_empty & ar_empty & w_empty & read_split_idle & write_split_idle & ~slot_valid & ~fill_valid
                      & ~done_valid & (record_count == 4'd0) & (kind_count == 3'd0) & (write_chain_count == 3'd0)
                      & ~enqueue_valid_q & (write_enable_q == 4'd0) & cmdq_empty;
    end
  end

  assign front_idle = front_idle_q;

`ifndef SYNTHESIS
  // checks
  assert property (@(posedge clk) disable iff (!rst_n) chain_valid |-> kind_count != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && !chain_valid && kind_count == 3'(KINDS)));
  assert property (@(posedge clk) disable iff (!rst_n) !(chain_write && write_chain_count == 3'(WRITE_CHAINS)));
  assert property (@(posedge clk) disable iff (!rst_n) consume |-> beat_last == (fill_last && fill_left == 7'd1));
  assert property (@(posedge clk) disable iff (!rst_n) w_accepted |-> w_owed != 11'd0 || aw_accepted);
  // seven bursts at most: two in the AW skid, one splitting, two split lines, the write slot and the fill
  assert property (@(posedge clk) disable iff (!rst_n) aw_accepted |-> w_owed <= 11'd1536);
`endif

endmodule

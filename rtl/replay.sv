module replay
  import smlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_timeout,

  input  logic         cmd_valid,
  input  logic         link_up,
  input  logic         pwr_active,
  output logic         pick_allow,

  input  logic [1:0]   pack_write_enable,
  input  logic [6:0]   pack_write_address,
  input  logic [127:0] pack_write_data,
  input  logic         pack_done,
  input  logic         pack_done_write,

  input  logic [3:0]   rx_symbol_act,
  input  logic [95:0]  rx_symbols,
  input  logic         rx_link_response,
  input  logic [4:0]   rx_link_response_ackid,
  input  logic [4:0]   rx_link_response_buffers,

  input  logic         send_enable,
  input  logic         await_response,
  input  logic         response_resend,
  output logic         resync_done,
  output logic         timeout,
  output logic         window_empty,

  input  logic         symbol_due,
  input  logic         sequence_hold,
  output logic         slot_control,
  output logic         flit_valid_s1,
  output logic         flit_read_header_s1,
  output logic [127:0] flit_data,
  output logic         retry_fast,
  output logic [4:0]   retry_fast_ackid
);

  // window pointers
  logic [4:0]  oldest;
  logic [4:0]  next_send;
  logic [4:0]  next_pack;
  logic [4:0]  sent_end;
  logic [4:0]  sent_count;
  logic [31:0] sent_mask;
  logic [31:0] slot_write;
  logic [4:0]  buffers;
  logic [2:0]  in_packer;
  logic [2:0]  write_left;
  logic [4:0]  write_slot;

  // symbols of the flit in rx stage 2
  logic [2:0]  stype0 [4];
  logic [4:0]  param0 [4];
  logic [4:0]  param1 [4];
  logic        retry_take;
  logic [4:0]  retry_ackid;
  logic        accept_seen;
  logic [4:0]  accept_ackid;
  logic        buffers_seen;
  logic [4:0]  buffers_value;
  logic        credit_now;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stype0[i] = rx_symbols[95 - 24*i -: 3];
      param0[i] = rx_symbols[92 - 24*i -: 5];
      param1[i] = rx_symbols[87 - 24*i -: 5];
    end
  end

  // newest of each kind in slot order
  // A packet starts only if the registered buffer count and every count in this flit
  // allow it, which keeps the priority select off the credit path. A rise in the count
  // is used one cycle later.
  logic [3:0] carries_buffers;
  logic [3:0] allows_one;
  logic [3:0] retry_hit;
  logic [3:0] retry_last;
  logic [3:0] nonzero;
  logic [4:0] retry_ackid_next;
  logic       retry_write;
  logic [31:0] retry_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      carries_buffers[i] = rx_symbol_act[i] & (stype0[i] == STYPE0_ACCEPTED | stype0[i] == STYPE0_RETRY
                                               | stype0[i] == STYPE0_STATUS);
      allows_one[i] = param1[i] > sent_count;
      nonzero[i] = param1[i] != 5'd0;
      retry_hit[i] = rx_symbol_act[i] & stype0[i] == STYPE0_RETRY & sent_mask[param0[i]];
    end
    for (int i = 0; i < 4; i++) begin
      retry_last[i] = retry_hit[i] & ((retry_hit >> (i + 1)) == 4'd0);
    end
  end

  // The newest retry is picked by and-or from values decoded beside the hit test, which
  // keeps this path, the start of the resend, short. A retry is ignored while the link
  // waits for a link-response (send_enable low).
  always_comb begin
    retry_take = |retry_hit & send_enable;
    retry_ackid = 5'd0;
    retry_ackid_next = 5'd0;
    retry_write = 1'b0;
    retry_mask = 32'd0;
    accept_seen = 1'b0;
    accept_ackid = 5'd0;
    buffers_seen = |carries_buffers;
    buffers_value = buffers;
    for (int i = 0; i < 4; i++) begin
      retry_ackid = retry_ackid | ({5{retry_last[i]}} & param0[i]);
      retry_ackid_next = retry_ackid_next | ({5{retry_last[i]}} & (param0[i] + 5'd1));
      retry_write = retry_write | (retry_last[i] & slot_write[param0[i]]);
      retry_mask = retry_mask | ({32{retry_last[i]}} & (32'd1 << param0[i]));
      if (rx_symbol_act[i] && stype0[i] == STYPE0_ACCEPTED) begin
        accept_seen = 1'b1;
        accept_ackid = param0[i];
      end
      if (carries_buffers[i]) begin
        buffers_value = param1[i];
      end
    end
    credit_now = (buffers > sent_count) & ~|(carries_buffers & ~allows_one);
  end

  // rewind on packet-retry or link-response
  // After a retry the sent count is zero, so any buffer count above zero allows the
  // resend. A retried slot has been sent, so it is never the slot being packed.
  // sent_mask holds every packet sent and not acknowledged, also those sent before a
  // rewind, because a late link-response can rewind behind packets that still reach the die.
  logic       response_take;
  logic       rewind;
  logic [4:0] rewind_ackid;
  logic [4:0] rewind_ackid_next;
  logic       retry_ready;
  logic       response_ready;

  assign response_take = rx_link_response & await_response
                       & (rx_link_response_ackid == sent_end | sent_mask[rx_link_response_ackid]);
  assign rewind = retry_take | response_take;
  assign rewind_ackid = retry_take ? retry_ackid : rx_link_response_ackid;
  assign rewind_ackid_next = retry_take ? retry_ackid_next : rx_link_response_ackid + 5'd1;
  assign retry_ready = ~|(carries_buffers & ~nonzero);
  assign response_ready = rx_link_response_buffers != 5'd0 & rx_link_response_ackid != next_pack;

  // acceptances are applied one cycle after rx stage 2
  logic       accept_pending;
  logic [4:0] accept_pending_ackid;
  logic       accept_apply;
  logic       accept_ahead;
  logic       oldest_wraps;
  logic [31:0] from_oldest;
  logic [31:0] to_accepted;
  logic [31:0] freed;

  assign accept_apply = accept_pending & sent_mask[accept_pending_ackid] & ~rewind;
  assign accept_ahead = 5'(accept_pending_ackid - oldest) >= sent_count;
  assign oldest_wraps = accept_pending_ackid < oldest;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      from_oldest[i] = 5'(i) >= oldest;
      to_accepted[i] = 5'(i) <= accept_pending_ackid;
    end
    freed = oldest_wraps ? (from_oldest | to_accepted) : (from_oldest & to_accepted);
  end

  // packets kept sent at a rewind, from n up to sent_end
  // Each symbol slot's mask is decoded beside its retry hit and picked by and-or, as
  // retry_mask is, so the retry path gains no compare.
  logic [31:0] from_symbol [4];
  logic [3:0]  symbol_wraps;
  logic [31:0] from_response;
  logic        response_wraps;
  logic [31:0] retry_kept;
  logic [31:0] response_kept;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol_wraps[k] = param0[k] < oldest;
      for (int i = 0; i < 32; i++) begin
        from_symbol[k][i] = 5'(i) >= param0[k];
      end
    end
    response_wraps = rx_link_response_ackid < oldest;
    for (int i = 0; i < 32; i++) begin
      from_response[i] = 5'(i) >= rx_link_response_ackid;
    end

    retry_kept = 32'd0;
    for (int k = 0; k < 4; k++) begin
      retry_kept = retry_kept | ({32{retry_last[k]}} & sent_mask
                                 & (symbol_wraps[k] ? from_symbol[k] & ~from_oldest
                                                    : from_symbol[k] | ~from_oldest));
    end
    response_kept = sent_mask & (response_wraps ? from_response & ~from_oldest
                                                : from_response | ~from_oldest);
  end

  // slot choice for the next flit
  // A resend goes ahead of the symbols the gate waits for, and sequence_hold alone stops it
  // (tx raises it for a status that cannot wait). On retry_fast tx withdraws the packet flits
  // chosen in the last two cycles unless their header is already on its way out, so a write
  // header chosen then is dropped here too and only a write that has left delays the resend.
  logic       mid_write;
  logic       write_out;
  logic       can_move;
  logic       retry_go;
  logic       response_go;
  logic       resend_now;
  logic       resend_due;
  logic       withdraw_write;
  logic       busy;
  logic [4:0] header_slot;
  logic [31:0] header_mask;
  logic [31:0] rewind_mask;
  logic       issue_header;
  logic       read_valid;
  logic [4:0] read_slot;
  logic [2:0] read_flit;
  logic       header_write;

  assign mid_write = write_left != 3'd0;
  assign write_out = write_left == 3'd1 | write_left == 3'd2;
  assign can_move = pwr_active & ~sequence_hold;
  assign retry_go = retry_ready & can_move & send_enable;
  assign response_go = response_ready & can_move & response_resend;
  assign resend_now = retry_take ? retry_go : response_take & response_go;
  assign withdraw_write = resend_now & write_left >= 3'd3;
  assign busy = mid_write & ~withdraw_write;
  assign header_slot = rewind ? rewind_ackid : next_send;
  assign issue_header = retry_take ? retry_go & ~write_out
                      : response_take ? response_go & ~write_out
                      : ~mid_write & send_enable & can_move & (resend_due | ~symbol_due)
                        & (next_send != next_pack) & credit_now;

  // window mask of the next send, from terms that do not wait for the retry hit
  assign rewind_mask = retry_take ? retry_mask & {32{retry_go & ~write_out}}
                     : {32{response_go & ~write_out}} & (32'd1 << rx_link_response_ackid);
  assign header_mask = {32{issue_header}} & (32'd1 << next_send);
  assign header_write = retry_take ? retry_write
                      : response_take ? slot_write[rx_link_response_ackid] : slot_write[next_send];
  assign read_valid = issue_header | busy;
  assign read_slot = busy ? write_slot : header_slot;
  assign read_flit = busy ? 3'd5 - write_left : 3'd0;
  assign slot_control = ~read_valid;
  assign retry_fast = resend_now;
  assign retry_fast_ackid = rewind_ackid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 5'd0;
      next_send <= 5'd0;
      next_pack <= 5'd0;
      sent_end <= 5'd0;
      sent_count <= 5'd0;
      sent_mask <= 32'd0;
      buffers <= 5'd0;
      in_packer <= 3'd0;
      write_left <= 3'd0;
      resend_due <= 1'b0;
      accept_pending <= 1'b0;
      resync_done <= 1'b0;
    end else begin
      // An acceptance at or beyond next_send names packets sent before a rewind that the
      // die has taken, so the resend skips them. A header chosen in that cycle is for one
      // of them and is not counted.
      if (rewind) begin
        next_send <= issue_header ? rewind_ackid_next : rewind_ackid;
      end else if (accept_apply && accept_ahead) begin
        next_send <= accept_pending_ackid + 5'd1;
      end else if (issue_header) begin
        next_send <= next_send + 5'd1;
      end

      // a retried slot lies below sent_end, so only a link-response or a new send moves it
      if (response_take) begin
        sent_end <= sent_end + 5'(issue_header && rx_link_response_ackid == sent_end);
      end else if (!retry_take) begin
        sent_end <= sent_end + 5'(issue_header && next_send == sent_end);
      end

      if (rewind) begin
        oldest <= rewind_ackid;
        sent_count <= 5'(issue_header);
        sent_mask <= (retry_take ? retry_kept : response_kept) | rewind_mask;
      end else if (accept_apply) begin
        oldest <= accept_pending_ackid + 5'd1;
        sent_count <= accept_ahead ? 5'd0 : next_send - accept_pending_ackid - 5'd1 + 5'(issue_header);
        sent_mask <= (sent_mask | header_mask) & ~freed;
      end else begin
        sent_count <= sent_count + 5'(issue_header);
        sent_mask <= sent_mask | header_mask;
      end

      if (response_take) begin
        buffers <= rx_link_response_buffers;
      end else if (buffers_seen) begin
        buffers <= buffers_value;
      end

      if (pack_done) begin
        next_pack <= next_pack + 5'd1;
      end
      in_packer <= in_packer + 3'(cmd_valid) - 3'(pack_done);

      if (issue_header && header_write) begin
        write_left <= 3'd4;
      end else if (busy) begin
        write_left <= write_left - 3'd1;
      end else begin
        write_left <= 3'd0;
      end

      if (rewind) begin
        resend_due <= ~issue_header & rewind_ackid != next_pack;
      end else if (issue_header) begin
        resend_due <= 1'b0;
      end

      accept_pending <= accept_seen & ~retry_take;
      resync_done <= response_take;
    end
  end

  always_ff @(posedge clk) begin
    accept_pending_ackid <= accept_ackid;
    if (issue_header) begin
      write_slot <= header_slot;
    end
    if (pack_done) begin
      slot_write[next_pack] <= pack_done_write;
    end
  end

  assign window_empty = oldest == next_pack && in_packer == 3'd0 && !mid_write;

  // pick gate
  // A pick the open gate may be making now is not yet on cmd_valid, so it is counted, with the
  // pick it allows next, only while pick_allow is 1. That lets a buffer count of 1 through.
  // pick_allow selects between two compares rather than entering the adder.
  logic [4:0] packed_count;
  logic [5:0] held;
  logic       room_for_two;
  logic       room_for_one;

  assign packed_count = next_pack - oldest;
  assign held = 6'(packed_count) + 6'(in_packer) + 6'(cmd_valid);
  assign room_for_two = held + 6'd2 <= 6'(buffers);
  assign room_for_one = held + 6'd1 <= 6'(buffers);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_allow <= 1'b0;
    end else begin
      pick_allow <= link_up & pwr_active & ~symbol_due & (pick_allow ? room_for_two : room_for_one);
    end
  end

  // read address, one bank enabled
  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic        bank_s1;
  logic        bank_s2;
  logic [63:0] k0_lo_data;
  logic [63:0] k0_hi_data;
  logic [63:0] k1_lo_data;
  logic [63:0] k1_hi_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      flit_valid_s1 <= 1'b0;
      flit_read_header_s1 <= 1'b0;
    end else begin
      read_enable <= {read_valid & read_slot[4], read_valid & ~read_slot[4]};
      flit_valid_s1 <= read_valid;
      flit_read_header_s1 <= issue_header & ~header_write;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_slot[3:0], read_flit};
    bank_s1 <= read_slot[4];
    bank_s2 <= bank_s1;
    flit_data <= bank_s2 ? {k1_hi_data, k1_lo_data} : {k0_hi_data, k0_lo_data};
  end

  sram_2p #(.DEPTH(128)) u_ram_k0_lo (
    .clk           (clk),
    .write_enable  (pack_write_enable[0]),
    .write_address (pack_write_address),
    .write_data    (pack_write_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (k0_lo_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k0_hi (
    .clk           (clk),
    .write_enable  (pack_write_enable[0]),
    .write_address (pack_write_address),
    .write_data    (pack_write_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (k0_hi_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k1_lo (
    .clk           (clk),
    .write_enable  (pack_write_enable[1]),
    .write_address (pack_write_address),
    .write_data    (pack_write_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (k1_lo_data)
  );

  sram_2p #(.DEPTH(128)) u_ram_k1_hi (
    .clk           (clk),
    .write_enable  (pack_write_enable[1]),
    .write_address (pack_write_address),
    .write_data    (pack_write_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (k1_hi_data)
  );

  // send timestamps, one gated register per slot
  // The stamps load a copy of the cycle count, which keeps their 512 loads off the
  // counter's own carry path.
  logic        stamp_write;
  logic [4:0]  stamp_slot;
  logic [15:0] cycle_count;
  logic [15:0] stamp_time;
  logic [31:0] stamp_clk;
  logic [15:0] stamp [REPLAY_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_write <= 1'b0;
      cycle_count <= 16'd0;
    end else begin
      stamp_write <= issue_header;
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    stamp_slot <= header_slot;
    stamp_time <= cycle_count;
  end

  for (genvar s = 0; s < REPLAY_SLOTS; s++) begin : g_stamp
    logic [15:0] value;

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_write && stamp_slot == 5'(s)),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk[s])
    );

    always_ff @(posedge stamp_clk[s]) begin
      value <= stamp_time;
    end

    assign stamp[s] = value;
  end

  // timeout of the oldest packet, over three cycles
  // Only a packet sent since the last rewind has a current stamp, and a stamp is written
  // the cycle after its header is chosen, so the oldest slot is watched only while it lies
  // below next_send and no write to its stamp is pending. The age is held one short and
  // compared with >=, so a packet times out once older than TIMEOUT even at 0xFFFF,
  // which a 16-bit age never exceeds.
  logic        watch_ready;
  logic [1:0]  watch_valid;
  logic [4:0]  watch_slot;
  logic [15:0] watch_stamp;
  logic [15:0] watch_age;

  assign watch_ready = oldest != next_send & ~(stamp_write & stamp_slot == oldest) & send_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid <= 2'b00;
      timeout <= 1'b0;
    end else begin
      watch_valid[0] <= watch_ready;
      watch_valid[1] <= watch_valid[0] & watch_ready & watch_slot == oldest;
      timeout <= watch_valid[1] & watch_ready & watch_slot == oldest & watch_age >= cfg_timeout;
    end
  end

  always_ff @(posedge clk) begin
    watch_slot <= oldest;
    watch_stamp <= stamp[oldest];
    watch_age <= cycle_count - watch_stamp - 16'd1;
  end

`ifndef SYNTHESIS
  window_limit: assert property (@(posedge clk) disable iff (!rst_n)
    6'(packed_count) + 6'(in_packer) <= 6'(WINDOW_MAX));

  // link rule 3, from the newest count and the window pointers
  credit_kept: assert property (@(posedge clk) disable iff (!rst_n)
    issue_header |-> (response_take ? rx_link_response_buffers : buffers_value)
                     > (rewind ? 5'd0 : 5'(next_send - oldest)));

  sent_count_matches: assert property (@(posedge clk) disable iff (!rst_n)
    sent_count == next_send - oldest);

  // sent_mask is the window from oldest to sent_end, and next_send lies within it
  logic [31:0] sent_window;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sent_window[i] = 5'(5'(i) - oldest) < 5'(sent_end - oldest);
    end
  end

  sent_mask_matches: assert property (@(posedge clk) disable iff (!rst_n)
    sent_mask == sent_window);

  next_send_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    5'(next_send - oldest) <= 5'(sent_end - oldest) && 5'(sent_end - oldest) <= 5'(next_pack - oldest));

  no_read_of_unpacked: assert property (@(posedge clk) disable iff (!rst_n)
    issue_header |-> header_slot != next_pack);

  no_read_of_word_written: assert property (@(posedge clk) disable iff (!rst_n)
    (read_enable & pack_write_enable) != 2'b00 |-> read_address != pack_write_address);
`endif

endmodule

module rx
  import smlc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [127:0]        phy_rx_data,
  input  logic                pwr_active,
  input  logic                link_up,

  input  logic                rob_free_valid,
  input  logic [5:0]          rob_free_line,
  output logic                rob_take,
  output logic                rob_wr_valid,
  output logic [5:0]          rob_wr_line,
  output logic [1:0]          rob_wr_beat,
  output logic [127:0]        rob_wr_data,
  output logic                rob_return_valid,
  output logic [5:0]          rob_return_line,

  output logic                arrive_valid,
  output logic [TAG_BITS-1:0] arrive_tag,
  output logic                arrive_kind,
  output logic [1:0]          arrive_status,
  output logic [5:0]          arrive_rob_line,

  output logic [3:0]          symbol_act,
  output logic [95:0]         symbols,
  output logic                not_accepted_received,
  output logic                link_response_valid,
  output logic [4:0]          link_response_ackid,
  output logic [4:0]          link_response_buffers,

  output logic                send_accept,
  output logic [4:0]          send_accept_ackid,
  output logic                send_retry,
  output logic [4:0]          send_retry_ackid,
  output logic                send_not_accepted,
  output logic [4:0]          send_not_accepted_ackid,
  output logic [4:0]          send_not_accepted_cause,
  output logic                send_link_response,
  output logic [4:0]          send_link_response_ackid,
  output logic [4:0]          expected_ackid,
  output logic                rx_idle,
  output logic                rx_stopped,

  output logic                ev_crc_error,
  output logic                ev_retry,
  output logic                ev_not_accepted
);

  // input flop, nothing in front
  logic [127:0] flit;

  always_ff @(posedge clk) begin
    flit <= phy_rx_data;
  end

  // stage 1: framing, crc checks
  logic [2:0]   data_left;
  logic         in_data;
  logic         is_control;
  logic         is_read;
  logic         is_write;
  logic         is_invalid;
  logic [15:0]  crc_header;
  logic [15:0]  crc_symbols;
  logic [15:0]  crc_control;
  logic [15:0]  response_crc;
  logic [15:0]  response_expect;
  logic [15:0]  response_step;
  logic [4:0]   symbol_crc [4];
  logic [3:0]   slot_ok;

  assign in_data = data_left != 3'd0;
  assign is_control = pwr_active & ~in_data & flit[127:126] == FLIT_CONTROL;
  assign is_read = pwr_active & ~in_data & flit[127:126] == FLIT_READ;
  assign is_write = pwr_active & ~in_data & flit[127:126] == FLIT_WRITE_RESPONSE;
  assign is_invalid = pwr_active & ~in_data & flit[127:126] == 2'b11;

  // the control crc is the header crc plus the symbols' share, by linearity
  crc16_flit #(.WIDTH(112)) u_header_crc (
    .crc_in  (16'hFFFF),
    .data    ({flit[127:64], 48'd0}),
    .crc_out (crc_header)
  );

  crc16_flit #(.WIDTH(48)) u_symbols_crc (
    .crc_in  (16'h0000),
    .data    (flit[63:16]),
    .crc_out (crc_symbols)
  );

  assign crc_control = crc_header ^ crc_symbols;

  crc16_flit #(.WIDTH(128)) u_response_crc (
    .crc_in  (response_crc),
    .data    (flit),
    .crc_out (response_step)
  );

  for (genvar i = 0; i < 4; i++) begin : g_symbol
    logic [23:0] slot;
    logic        code_ok;

    assign slot = flit[111 - 24*i -: 24];
    assign code_ok = (slot[23:21] == STYPE0_ACCEPTED || slot[23:21] == STYPE0_RETRY
                      || slot[23:21] == STYPE0_NOT_ACCEPTED || slot[23:21] == STYPE0_STATUS
                      || slot[23:21] == STYPE0_LINK_RESPONSE)
                   && (slot[10:5] == {STYPE1_NOP, 3'b000}
                       || slot[10:5] == {STYPE1_LINK_REQUEST, CMD_RESET}
                       || slot[10:5] == {STYPE1_LINK_REQUEST, CMD_INPUT_STATUS});

    crc5 u_crc5 (
      .data (slot[23:5]),
      .crc  (symbol_crc[i])
    );

    // slots 0 and 1 exist only in control flits
    if (i < 2) begin : g_control_only
      assign slot_ok[i] = is_control & code_ok & symbol_crc[i] == slot[4:0];
    end else begin : g_header_too
      assign slot_ok[i] = (is_control | is_read | is_write) & code_ok & symbol_crc[i] == slot[4:0];
    end
  end

  // Stage 1 holds only the crc-16 xor steps. The received crc is folded into the header and
  // control steps, and the remainders are checked for zero in stage 2, as is the response crc.
  logic [127:0] s1_flit;
  logic         s1_control;
  logic         s1_read;
  logic         s1_write;
  logic         s1_invalid;
  logic         s1_data;
  logic [1:0]   s1_beat;
  logic         s1_last;
  logic [15:0]  s1_header_remainder;
  logic [15:0]  s1_control_remainder;
  logic [3:0]   s1_slot_ok;
  logic         s1_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left <= 3'd0;
      s1_control <= 1'b0;
      s1_read <= 1'b0;
      s1_write <= 1'b0;
      s1_invalid <= 1'b0;
      s1_data <= 1'b0;
      s1_slot_ok <= 4'd0;
    end else begin
      if (in_data) begin
        data_left <= data_left - 3'd1;
      end else if (is_read) begin
        data_left <= 3'd4;
      end
      s1_control <= is_control;
      s1_read <= is_read;
      s1_write <= is_write;
      s1_invalid <= is_invalid;
      s1_data <= in_data;
      s1_slot_ok <= slot_ok;
    end
  end

  always_ff @(posedge clk) begin
    s1_flit <= flit;
    s1_beat <= 2'(3'd4 - data_left);
    s1_last <= data_left == 3'd1;
    s1_header_remainder <= crc_header ^ flit[15:0];
    s1_control_remainder <= crc_control ^ flit[15:0];
    s1_same <= flit == s1_flit;
    if (is_read) begin
      response_crc <= crc_header;
      response_expect <= flit[15:0];
    end else if (in_data) begin
      response_crc <= response_step;
    end
  end

  // stage 2: act on the flit
  typedef enum logic [1:0] {
    MODE_NORMAL,
    MODE_RETRY,
    MODE_ERROR
  } mode_t;

  mode_t      mode;
  logic       header_ok;
  logic       control_ok;
  logic       response_ok;
  logic       error_stopped;
  logic [4:0] expected;
  logic [4:0] header_ackid;
  logic       header_match;
  logic       taking;
  logic [5:0] take_line;
  logic [7:0] take_tag;
  logic [1:0] take_status;
  logic [2:0] copy_count;
  logic [2:0] copy_count_next;
  logic       copy_ok;
  logic       fifth_copy;
  logic [2:0] symbol0_stype0;
  logic [5:0] symbol0_stype1;
  logic       echo_seen;

  assign header_ok = s1_header_remainder == 16'd0;
  assign control_ok = s1_control_remainder == 16'd0;
  assign response_ok = response_crc == response_expect;
  assign error_stopped = mode == MODE_ERROR;
  assign header_ackid = s1_flit[125:121];
  assign header_match = header_ackid == expected;
  assign symbols = s1_flit[111:16];
  assign expected_ackid = expected;

  logic [3:0] retried;
  logic [3:0] refused;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol_act[i] = s1_slot_ok[i] & ~error_stopped & (~s1_control | control_ok);
      retried[i] = symbols[95 - 24*i -: 3] == STYPE0_RETRY;
      refused[i] = symbols[95 - 24*i -: 3] == STYPE0_NOT_ACCEPTED;
    end
  end

  // five identical control flits carrying link-request or link-response
  assign symbol0_stype0 = s1_flit[111:109];
  assign symbol0_stype1 = s1_flit[98:93];
  assign copy_ok = s1_control & control_ok & s1_slot_ok[0]
                 & (symbol0_stype1 == {STYPE1_LINK_REQUEST, CMD_INPUT_STATUS}
                    | symbol0_stype1 == {STYPE1_LINK_REQUEST, CMD_RESET}
                    | symbol0_stype0 == STYPE0_LINK_RESPONSE);

  // Every fifth copy acts and the count starts again, so two bursts back to back act twice.
  assign fifth_copy = copy_ok & s1_same & copy_count == 3'd4;
  assign copy_count_next = !copy_ok ? 3'd0
                         : !(s1_same && copy_count != 3'd0) ? 3'd1
                         : fifth_copy ? 3'd0 : copy_count + 3'd1;

  // packet decisions
  logic       raise_error;
  logic [4:0] error_cause;
  logic       crc_failure;
  logic       accept_write;
  logic       accept_read;
  logic       start_take;
  logic       refuse_retry;
  logic       leave_retry;
  logic       answer_request;
  logic       reset_echo;
  logic       response_done;

  always_comb begin
    raise_error = 1'b0;
    error_cause = CAUSE_CRC;
    crc_failure = 1'b0;
    accept_write = 1'b0;
    start_take = 1'b0;
    refuse_retry = 1'b0;
    leave_retry = 1'b0;
    if (link_up && !error_stopped) begin
      if ((s1_control && !control_ok) || (s1_write && !header_ok)) begin
        raise_error = 1'b1;
        crc_failure = 1'b1;
      end else if (s1_invalid) begin
        raise_error = 1'b1;
        crc_failure = 1'b1;
        error_cause = CAUSE_FRAMING;
      end else if ((s1_write || s1_read) && !header_match) begin
        raise_error = mode == MODE_NORMAL;
        error_cause = CAUSE_ACKID;
      end else if (s1_write) begin
        accept_write = 1'b1;
        leave_retry = 1'b1;
      end else if (s1_read && rob_free_valid) begin
        start_take = 1'b1;
        leave_retry = 1'b1;
      end else if (s1_read) begin
        refuse_retry = 1'b1;
      end
    end
    response_done = s1_data & s1_last & taking;
    accept_read = response_done & response_ok;
    if (response_done && !response_ok) begin
      raise_error = 1'b1;
      crc_failure = 1'b1;
      error_cause = CAUSE_CRC;
    end
  end

  assign answer_request = fifth_copy & symbol0_stype1 == {STYPE1_LINK_REQUEST, CMD_INPUT_STATUS};

  // The die's link-request (reset) echo counts only before the link is up. It goes to replay
  // as a link-response, whose fields it carries (the die's expected ackID, 0, and its buffer
  // count), and no link-response counts before it.
  assign reset_echo = fifth_copy & ~link_up & symbol0_stype1 == {STYPE1_LINK_REQUEST, CMD_RESET};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_NORMAL;
      expected <= 5'd0;
      taking <= 1'b0;
      copy_count <= 3'd0;
      echo_seen <= 1'b0;
    end else begin
      if (answer_request) begin
        mode <= MODE_NORMAL;
      end else if (raise_error) begin
        mode <= MODE_ERROR;
      end else if (refuse_retry) begin
        mode <= MODE_RETRY;
      end else if (leave_retry) begin
        mode <= MODE_NORMAL;
      end
      if (accept_write || accept_read) begin
        expected <= expected + 5'd1;
      end
      if (start_take) begin
        taking <= 1'b1;
      end else if (response_done) begin
        taking <= 1'b0;
      end
      copy_count <= copy_count_next;
      if (reset_echo) begin
        echo_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      take_line <= rob_free_line;
      take_tag <= s1_flit[120:113];
      take_status <= s1_flit[112:111];
    end
  end

  // outputs to rob, ot and tx
  logic                arrive_next;
  logic [TAG_BITS-1:0] arrive_tag_next;
  logic                arrive_kind_next;
  logic [1:0]          arrive_status_next;
  logic [5:0]          arrive_line_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_take <= 1'b0;
      rob_wr_valid <= 1'b0;
      rob_return_valid <= 1'b0;
      arrive_next <= 1'b0;
      arrive_valid <= 1'b0;
      send_accept <= 1'b0;
      send_retry <= 1'b0;
      send_not_accepted <= 1'b0;
      send_link_response <= 1'b0;
      not_accepted_received <= 1'b0;
      link_response_valid <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_retry <= 1'b0;
      ev_not_accepted <= 1'b0;
    end else begin
      rob_take <= start_take;
      rob_wr_valid <= s1_data & taking;
      rob_return_valid <= response_done & ~response_ok;
      arrive_next <= accept_write | accept_read;
      arrive_valid <= arrive_next;
      send_accept <= accept_write | accept_read;
      send_retry <= refuse_retry;
      send_not_accepted <= raise_error;
      send_link_response <= answer_request;
      not_accepted_received <= |(symbol_act & refused);
      link_response_valid <= reset_echo | (fifth_copy & echo_seen & symbol0_stype0 == STYPE0_LINK_RESPONSE);
      ev_crc_error <= crc_failure;
      ev_retry <= |(symbol_act & retried);
      ev_not_accepted <= |(symbol_act & refused);
    end
  end

  always_ff @(posedge clk) begin
    rob_wr_line <= take_line;
    rob_wr_beat <= s1_beat;
    rob_wr_data <= s1_flit;
    rob_return_line <= take_line;
    arrive_tag_next <= accept_read ? take_tag : s1_flit[120:113];
    arrive_kind_next <= accept_write;
    arrive_status_next <= accept_read ? take_status : s1_flit[112:111];
    arrive_line_next <= take_line;
    arrive_tag <= arrive_tag_next;
    arrive_kind <= arrive_kind_next;
    arrive_status <= arrive_status_next;
    arrive_rob_line <= arrive_line_next;
    send_accept_ackid <= expected;
    send_retry_ackid <= expected;
    send_not_accepted_ackid <= expected;
    send_not_accepted_cause <= error_cause;
    send_link_response_ackid <= expected;
    link_response_ackid <= s1_flit[108:104];
    link_response_buffers <= s1_flit[103:99];
  end

  assign rx_idle = mode == MODE_NORMAL && data_left == 3'd0 && !s1_data && !taking;
  assign rx_stopped = error_stopped;

`ifndef SYNTHESIS
  one_packet_outcome: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({raise_error, accept_write, accept_read, start_take, refuse_retry}));

  take_needs_line: assert property (@(posedge clk) disable iff (!rst_n)
    start_take |-> rob_free_valid);
`endif

endmodule

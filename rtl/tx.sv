module tx
  import smlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_control,
  input  logic         flit_valid_s1,
  input  logic         flit_read_header_s1,
  input  logic [127:0] flit_data,
  input  logic         retry_fast,
  input  logic [4:0]   retry_fast_ackid,
  output logic         symbol_due,
  output logic         sequence_hold,

  input  logic         send_accept,
  input  logic [4:0]   send_accept_ackid,
  input  logic         send_retry,
  input  logic [4:0]   send_retry_ackid,
  input  logic         send_not_accepted,
  input  logic [4:0]   send_not_accepted_ackid,
  input  logic [4:0]   send_not_accepted_cause,
  input  logic         send_link_response,
  input  logic [4:0]   send_link_response_ackid,
  input  logic [4:0]   expected_ackid,
  input  logic [6:0]   rob_free_count,

  input  logic         pwr_active,
  input  logic         sequence_request,
  input  logic         sequence_reset,
  output logic         sequence_done,
  input  logic         status_request,
  output logic         status_sent,
  output logic         tx_idle,

  output logic [127:0] phy_tx_data
);

  // A new packet waits for a due status from STATUS_DUE flits on, a resend only from five
  // flits later. A status then never delays a resend, and at most 254 flits pass between
  // status symbols.
  localparam logic [7:0] STATUS_SOON = 8'd192;
  localparam logic [7:0] STATUS_DUE = 8'd245;
  localparam logic [7:0] STATUS_LATEST = STATUS_DUE + 8'd5;

  // receive buffer count
  logic [4:0] buffers;
  logic       buffers_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffers <= 5'd0;
    end else begin
      buffers <= (rob_free_count > 7'd31) ? 5'd31 : rob_free_count[4:0];
    end
  end

  assign buffers_zero = buffers == 5'd0;

  // slot plan, for the slot replay chooses this cycle
  logic [2:0]  sequence_left;
  logic        sequence_active;
  logic [23:0] sequence_symbol;
  logic        sequence_is_request;
  logic        sequence_is_reset;
  logic [7:0]  since_status;
  logic [7:0]  since_status_next;
  logic        status_owed;
  logic        copy_now;
  logic        normal_now;
  logic        status_now;
  logic        t1_copy;
  logic        t1_normal;
  logic        t1_status;
  logic        t2_copy;
  logic        t2_normal;
  logic        t2_status;
  logic        t2_packet;
  logic        t2_read_header;
  logic        stopped;

  assign sequence_active = sequence_left != 3'd0;
  assign sequence_hold = sequence_active | since_status >= STATUS_LATEST;
  assign copy_now = slot_control & sequence_active;
  assign normal_now = slot_control & ~sequence_active;

  // While the power state is not active every control flit carries a status, so the
  // first flit after the return to active has one.
  assign status_now = normal_now
                    & (since_status >= STATUS_SOON | status_owed | status_request | ~pwr_active);

  // While rx is error-stopped the status slot repeats packet-not-accepted, so link-request
  // copies, which carry a status and no repeat, leave the count running.
  assign since_status_next = (status_now | (copy_now & sequence_is_request & ~stopped)) ? 8'd0
                           : (since_status == 8'hFF) ? 8'hFF : since_status + 8'd1;

  // five-copy sequences
  logic        response_pending;
  logic [4:0]  response_ackid;
  logic        start_allowed;
  logic        start_response;
  logic        start_request;
  logic [18:0] start_fields;
  logic [4:0]  start_crc;

  // a link-response sequence waits for a pending status, since its copies carry none
  assign start_allowed = ~sequence_active & ~t1_copy & ~t2_copy;
  assign start_response = start_allowed & response_pending & since_status < STATUS_DUE;
  assign start_request = start_allowed & ~response_pending & sequence_request;
  assign start_fields = start_response
                      ? {STYPE0_LINK_RESPONSE, response_ackid, buffers, STYPE1_NOP, 3'b000}
                      : {STYPE0_STATUS, expected_ackid, buffers, STYPE1_LINK_REQUEST,
                         sequence_reset ? CMD_RESET : CMD_INPUT_STATUS};

  crc5 u_start_crc (
    .data (start_fields),
    .crc  (start_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_left <= 3'd0;
      sequence_is_request <= 1'b0;
      sequence_is_reset <= 1'b0;
      sequence_done <= 1'b0;
      stopped <= 1'b0;
      response_pending <= 1'b0;
      since_status <= 8'd0;
      status_owed <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      if (start_response || start_request) begin
        sequence_left <= 3'd5;
        sequence_is_request <= start_request;
        sequence_is_reset <= sequence_reset;
      end else if (copy_now) begin
        sequence_left <= sequence_left - 3'd1;
      end
      // a link-request of the other kind, left over from a state that has ended, does not count
      sequence_done <= copy_now & sequence_left == 3'd1 & sequence_is_request & sequence_is_reset == sequence_reset;

      if (send_not_accepted) begin
        stopped <= 1'b1;
      end else if (send_link_response) begin
        stopped <= 1'b0;
      end

      if (send_link_response) begin
        response_pending <= 1'b1;
      end else if (start_response) begin
        response_pending <= 1'b0;
      end

      since_status <= since_status_next;
      status_sent <= status_now & status_request;
      if (status_now) begin
        status_owed <= 1'b0;
      end else if (buffers_zero && rob_free_count != 7'd0) begin
        status_owed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_response || start_request) begin
      sequence_symbol <= {start_fields, start_crc};
    end
    if (send_link_response) begin
      response_ackid <= send_link_response_ackid;
    end
  end

  // withdrawal for a resend
  // With retry_fast replay has chosen a resend while the packet flits of the last two
  // choices are in t1 and t2. Those whose header has not reached t3 are withdrawn and
  // leave as control flits, a read header with its symbols.
  logic [2:0] t3_left;
  logic [2:0] left_after;
  logic       withdraw_t1;
  logic       withdraw_t2;
  logic       t3_packet;
  logic       t3_read_header;

  assign left_after = !t3_packet ? 3'd0
                    : (t3_left != 3'd0) ? t3_left - 3'd1
                    : flit_data[127] ? 3'd4 : 3'd0;
  assign withdraw_t1 = retry_fast & flit_valid_s1 & left_after <= 3'd1;
  assign withdraw_t2 = retry_fast & t2_packet & left_after == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_copy <= 1'b0;
      t1_normal <= 1'b0;
      t1_status <= 1'b0;
      t2_copy <= 1'b0;
      t2_normal <= 1'b0;
      t2_status <= 1'b0;
      t2_packet <= 1'b0;
      t2_read_header <= 1'b0;
      t3_left <= 3'd0;
    end else begin
      t1_copy <= copy_now;
      t1_normal <= normal_now;
      t1_status <= status_now;
      t2_copy <= t1_copy;
      t2_normal <= t1_normal;
      t2_status <= t1_status;
      t2_packet <= flit_valid_s1 & ~withdraw_t1;
      t2_read_header <= flit_read_header_s1 & ~withdraw_t1;
      t3_left <= left_after;
    end
  end

  // symbols waiting to be sent
  logic       accept_pending;
  logic [4:0] accept_ackid;
  logic [2:0] accept_count;
  logic       error_pending;
  logic       error_refuse;
  logic [4:0] error_ackid;
  logic [4:0] error_cause;
  logic       consume;
  logic       accept_drop;
  logic       accept_pending_next;
  logic [2:0] accept_count_next;
  logic       error_pending_next;
  logic       error_held;
  logic       covered_next;

  // A link-response acknowledges every packet before its ackID, so it drops a waiting
  // acceptance, and answering a link-request drops a waiting retry or not-accepted. Sent
  // after the link-response, either would name a packet the die has freed.
  // A refusal or retry raised after a link-request was answered waits until the
  // link-response copies are planned, because the die ignores them while it waits for
  // its link-response.
  assign consume = t2_normal | t2_read_header;
  assign accept_drop = consume | start_response;
  assign accept_pending_next = send_accept | (accept_pending & ~accept_drop);
  assign error_held = response_pending | (sequence_active & ~sequence_is_request);
  assign error_pending_next = send_retry | send_not_accepted
                            | (error_pending & ~(consume & ~error_held) & ~send_link_response);

  always_comb begin
    if (send_accept) begin
      accept_count_next = (accept_drop || !accept_pending) ? 3'd1
                        : (accept_count == 3'd7) ? 3'd7 : accept_count + 3'd1;
    end else begin
      accept_count_next = accept_drop ? 3'd0 : accept_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pending <= 1'b0;
      accept_count <= 3'd0;
      error_pending <= 1'b0;
    end else begin
      accept_pending <= accept_pending_next;
      accept_count <= accept_count_next;
      error_pending <= error_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (send_accept) begin
      accept_ackid <= send_accept_ackid;
    end
    if (send_not_accepted) begin
      error_refuse <= 1'b1;
      error_ackid <= send_not_accepted_ackid;
      error_cause <= send_not_accepted_cause;
    end else if (send_retry) begin
      error_refuse <= 1'b0;
      error_ackid <= send_retry_ackid;
      error_cause <= 5'd0;
    end
  end

  // symbol-due gate, registered
  // A waiting symbol is not due while a normal control slot is already chosen and will
  // carry it, so one request gives one control flit.
  assign covered_next = normal_now | t1_normal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_due <= 1'b0;
    end else begin
      symbol_due <= (since_status >= STATUS_DUE - 8'd1 & ~status_now & ~(copy_now & sequence_is_request))
                  | (error_pending_next & ~covered_next)
                  | (accept_count_next >= 3'd4 & ~covered_next)
                  | (send_link_response | response_pending)
                  | ((status_owed | status_request) & ~status_now);
    end
  end

  // symbols for the slot at stage 2
  logic [18:0] accept_fields;
  logic [18:0] error_fields;
  logic [18:0] status_fields;
  logic [4:0]  accept_crc;
  logic [4:0]  error_crc;
  logic [4:0]  status_crc;
  logic [23:0] accept_symbol;
  logic [23:0] error_symbol;
  logic [23:0] status_symbol;
  logic        accept_live;
  logic [95:0] body;

  assign accept_fields = {STYPE0_ACCEPTED, accept_ackid, buffers, STYPE1_NOP, 3'b000};
  assign error_fields = {error_refuse ? STYPE0_NOT_ACCEPTED : STYPE0_RETRY, error_ackid,
                         error_refuse ? error_cause : buffers, STYPE1_NOP, 3'b000};
  assign status_fields = {STYPE0_STATUS, expected_ackid, buffers, STYPE1_NOP, 3'b000};

  crc5 u_accept_crc (
    .data (accept_fields),
    .crc  (accept_crc)
  );

  crc5 u_error_crc (
    .data (error_fields),
    .crc  (error_crc)
  );

  crc5 u_status_crc (
    .data (status_fields),
    .crc  (status_crc)
  );

  // a packet-retry covers the acceptance waiting with it, which is dropped
  assign accept_live = accept_pending & ~(error_pending & ~error_refuse);
  assign accept_symbol = accept_live ? {accept_fields, accept_crc} : 24'd0;
  assign error_symbol = (error_pending & ~error_held) ? {error_fields, error_crc} : 24'd0;

  // in error-stopped the not-accepted stands in the status slot, unless slot 1 has it
  always_comb begin
    if (!t2_status || (stopped && error_pending && !error_held)) begin
      status_symbol = 24'd0;
    end else if (stopped && !error_held) begin
      status_symbol = {error_fields, error_crc};
    end else begin
      status_symbol = {status_fields, status_crc};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body <= 96'd0;
      t3_packet <= 1'b0;
      t3_read_header <= 1'b0;
    end else begin
      if (t2_copy) begin
        body <= {sequence_symbol, 72'd0};
      end else if (t2_read_header) begin
        body <= {48'd0, accept_live ? accept_symbol : error_symbol,
                 accept_live ? error_symbol : 24'd0};
      end else if (t2_normal) begin
        body <= {accept_symbol, error_symbol, status_symbol, 24'd0};
      end else begin
        body <= 96'd0;
      end
      t3_packet <= t2_packet & ~withdraw_t2;
      t3_read_header <= t2_read_header & ~withdraw_t2;
    end
  end

  // output flop
  logic [111:0] control_word;
  logic [15:0]  control_crc;

  assign control_word = {FLIT_CONTROL, 14'd0, body};

  crc16_flit #(.WIDTH(112)) u_control_crc (
    .crc_in  (16'hFFFF),
    .data    (control_word),
    .crc_out (control_crc)
  );

  always_ff @(posedge clk) begin
    if (!t3_packet) begin
      phy_tx_data <= {control_word, control_crc};
    end else if (t3_read_header) begin
      phy_tx_data <= {flit_data[127:64], body[47:0], flit_data[15:0]};
    end else begin
      phy_tx_data <= flit_data;
    end
  end

  assign tx_idle = ~accept_pending & ~error_pending & ~response_pending & ~sequence_active
                 & ~t1_copy & ~t2_copy & ~status_owed;

`ifndef SYNTHESIS
  // packet framing at the pins
  logic [2:0] pin_left;
  logic       pin_header;
  logic [4:0] pin_ackid;

  assign pin_header = pin_left == 3'd0 && phy_tx_data[127:126] != FLIT_CONTROL;
  assign pin_ackid = phy_tx_data[127] ? phy_tx_data[126:122] : phy_tx_data[125:121];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_left <= 3'd0;
    end else if (pin_left != 3'd0) begin
      pin_left <= pin_left - 3'd1;
    end else if (pin_header && phy_tx_data[127]) begin
      pin_left <= 3'd4;
    end
  end

  // Retry bound: the resend is chosen at rx stage 2 (edge 2 after the capture, one stage
  // later for a link-response) and is on phy_tx_data four cycles later, or up to two more
  // behind a write whose header has left. No other header goes out in between, so the pin
  // to pin figure of a packet-retry is 6 cycles, and 8 at most behind such a write. A
  // link-response or link-request sequence that starts while the resend waits behind that
  // write goes first, which adds its five copies.
  logic       resend_watch;
  logic [3:0] resend_age;
  logic [4:0] resend_ackid;
  logic       resend_behind_copies;
  logic       resend_behind_write;
  logic       sequence_start;

  assign sequence_start = start_response | start_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_watch <= 1'b0;
      resend_age <= 4'd0;
      resend_ackid <= 5'd0;
      resend_behind_copies <= 1'b0;
      resend_behind_write <= 1'b0;
    end else if (retry_fast) begin
      resend_watch <= 1'b1;
      resend_age <= 4'd1;
      resend_ackid <= retry_fast_ackid;
      resend_behind_copies <= sequence_start;
      resend_behind_write <= pin_left != 3'd0;
    end else if (resend_watch) begin
      if (resend_age != 4'd15) begin
        resend_age <= resend_age + 4'd1;
      end
      resend_behind_copies <= resend_behind_copies | sequence_start;
      resend_behind_write <= resend_behind_write | pin_left != 3'd0;
      if (pin_header && resend_age >= 4'd4) begin
        resend_watch <= 1'b0;
      end
    end
  end

  resend_no_header_between: assert property (@(posedge clk) disable iff (!rst_n)
    resend_watch && (resend_age == 4'd2 || resend_age == 4'd3) |-> !pin_header);

  resend_first_header: assert property (@(posedge clk) disable iff (!rst_n)
    resend_watch && resend_age >= 4'd4 && pin_header |-> pin_ackid == resend_ackid);

  resend_bound: assert property (@(posedge clk) disable iff (!rst_n)
    resend_watch |-> resend_age <= (resend_behind_copies && resend_behind_write ? 4'd11 : 4'd6));

  // a status symbol at least every 256 flits
  status_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    since_status <= 8'd254);

  // after the first copy every slot is a control slot
  copies_back_to_back: assert property (@(posedge clk) disable iff (!rst_n)
    sequence_left inside {[3'd1:3'd4]} |-> slot_control);
`endif

endmodule

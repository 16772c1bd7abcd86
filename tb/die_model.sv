`timescale 1ns/1ps

module die_model
  import smlc_tb_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] tx_flit,
  output logic [127:0] rx_flit,
  input  logic [1:0]   power_request,
  output logic [1:0]   power_acknowledge
);

  localparam int RX_NORMAL = 0;
  localparam int RX_RETRY = 1;
  localparam int RX_ERROR = 2;

  class die_request;
    int serial;
    bit write;
    logic [7:0] tag;
    logic [33:0] line;
    logic [1:0] status;
    longint unsigned ready;
    int after;
    bit started;
  endclass

  class die_packet;
    logic [4:0] ackid;
    logic [127:0] header;
    logic [127:0] data [4];
    int ndata;
    longint unsigned first_sent;
    longint unsigned last_sent;
    int sends;
  endclass

  // receive side
  logic [4:0] rx_expected = '0;
  int rx_state = RX_NORMAL;
  logic [4:0] retry_wait = '0;
  int data_left = 0;
  logic [127:0] packet_header = '0;
  logic [127:0] packet_data [4];
  bit packet_injected = 0;
  logic [127:0] last_control = '0;
  int same_count = 0;
  logic [4:0] last_ack_sent = 5'd31;
  int request_serial = 0;

  // die buffer and memory pipeline
  int buffer_used = 0;
  longint unsigned drain_at [$];
  die_request pending [$];
  int pending_serial [int];
  int pending_tag [int];

  // send side
  die_packet window [$];
  int send_pointer = 0;
  logic [4:0] tx_next = '0;
  int credit = 0;
  die_packet current = null;
  int current_left = 0;
  bit current_dropped = 0;
  logic [127:0] copy_flit = '0;
  int copy_left = 0;
  bit copy_is_response = 0;
  bit copy_is_echo = 0;
  bit want_link_response = 0;
  bit want_link_request = 0;
  bit want_reset_echo = 0;
  bit awaiting_response = 0;
  longint unsigned link_request_sent = 0;
  bit not_accepted_pending = 0;
  logic [4:0] not_accepted_cause = '0;
  bit retry_pending = 0;
  logic [4:0] retry_ackid = '0;
  bit accept_pending = 0;
  logic [4:0] accept_ackid = '0;
  int sent_since_status = 0;
  int advertised = -1;

  // watch of the smlc's own stream, before injection
  int watch_data_left = 0;
  int watch_since_status = 0;
  bit watch_retry = 0;
  logic [4:0] watch_retry_ackid = '0;
  longint unsigned watch_retry_capture = 0;
  bit watch_retry_spoiled = 0;
  string watch_retry_log = "";
  longint unsigned watch_retry_allowed = 0;
  bit watch_retry_symbol_slot = 0;
  longint unsigned watch_retry_write_end = 0;
  bit watch_retry_behind_response = 0;
  longint unsigned resume_status_due = 0;
  logic [127:0] copy_run_flit = '0;
  int copy_run_length = 0;
  bit flit_has_retry = 0;
  int drop_left = 0;

  // the smlc's link reset: no link-request (input-status) before the die's echo
  bit echo_owed = 1;
  int reset_copies_seen = 0;

  // link-requests of the smlc by the cycle of their fifth copy, and those the die leaves unanswered
  longint unsigned smlc_request_fifth [$];
  logic [2:0] smlc_request_command [$];
  int ignore_reset_requests = 0;
  int ignore_status_requests = 0;

  // the packet-not-accepted that the smlc repeats while its receiver is error-stopped
  bit smlc_refusing = 0;
  logic [23:0] smlc_refusal = '0;
  int refusal_repeats = 0;
  longint unsigned refusal_lost_at = 0;
  bit repeat_wanted = 0;

  // a retry or not-accepted that the answer to a link-request should have dropped
  bit copy_is_request = 0;
  longint unsigned request_end = 0;
  bit request_unanswered = 0;
  longint unsigned refusal_or_retry_at = 0;
  bit quiet_after_response = 0;
  longint unsigned quiet_until = 0;

  // directed faults
  int retry_next = 0;
  bit refuse_after_response = 0;
  longint unsigned directed_refusal_at = 0;
  int directed_refusal_answers = 0;
  int directed_refusals_sent = 0;
  bit spoil_packet_end = 0;
  bit starting_shaped = 0;
  bit retry_held = 0;
  bit retry_released = 0;
  bit hold_after_response = 0;
  longint unsigned packets_held_until = 0;
  int read_header_run = 0;

  // a corrupted flit right after the fifth copy of the die's link-request (input-status)
  bit corrupt_after_request = 0;
  longint unsigned directed_corrupt_at = 0;
  int directed_corruptions_sent = 0;
  longint unsigned corrupt_response_at = 0;
  int corrupt_refusals_early = 0;
  int corrupt_refusals_after = 0;
  int corrupt_answers = 0;
  int corrupt_answer_latency = -1;
  int link_requests_sent = 0;

  // a held link-response, and what the smlc does after it
  int response_delay = 0;
  longint unsigned response_due = 0;
  bit response_delayed = 0;
  bit response_sent_delayed = 0;
  logic [4:0] response_ackid = '0;
  bit judge_recovery = 0;
  int recovery_timeout = 64;
  bit smlc_waiting = 0;
  longint unsigned smlc_request_at = 0;
  longint unsigned recovery_start = 0;
  longint unsigned first_response_end = 0;
  logic [4:0] first_response_ackid = '0;
  longint unsigned response_end = 0;
  bit held_open = 0;
  longint unsigned held_end = 0;
  bit repeated_after_held = 0;
  int held_offset = 0;
  int recovery_outcome = OUTCOME_NONE;
  longint unsigned resumed_at = 0;
  int refusals_at_resume = 0;
  int requests_repeated = 0;
  int request_gap = 0;
  int headers_refused = 0;

  // A late link-response can rewind the smlc behind packets the die has taken, and a resend of one of
  // them is then refused with cause 2 like any other unexpected ackID. The header of the last packet
  // taken with each ackID tells such a resend from a packet the smlc has skipped.
  bit stale_resends_allowed = 0;
  int stale_resends = 0;
  logic [63:0] taken_header [32];

  // Directed hits, in cycles at the smlc's pins with no PHY latency: the smlc's flit that reaches the
  // die in cycle hit_smlc_at, and the die's own flit that reaches the smlc in cycle hit_die_at, or
  // hit_after_write cycles after the next write header of the smlc reaches the die. 0 (-1) is none.
  longint unsigned hit_smlc_at = 0;
  longint unsigned hit_die_at = 0;
  int hit_after_write = -1;
  bit hit_smlc_control = 0;
  bit hit_die_control = 0;

  // a packet-retry for the first packet of the smlc that arrives after the flit with its next
  // packet-not-accepted
  bit retry_after_refusal = 0;
  longint unsigned retry_armed_at = 0;

  // the smlc's first packet-not-accepted since it last answered a link-request, and its link-responses
  longint unsigned smlc_refusal_at = 0;
  int smlc_link_responses = 0;
  longint unsigned smlc_response_end = 0;

  // link-requests answered with one ackID while no packet arrives; past the limit the link is stuck
  int same_answer_limit = 0;
  int same_answers = 0;
  int same_answers_peak = 0;
  logic [4:0] answer_ackid = '0;
  bit packet_since_answer = 0;

  // same-ID order: the last request of each ID, and IDs whose match was ambiguous
  die_request last_read [logic [7:0]];
  int order_unsure [logic [7:0]];
  logic [33:0] shared_line [logic [7:0]];
  logic [7:0] shared_with [logic [7:0]][$];
  die_request shared_before [logic [7:0]];
  line_expect shared_entry [logic [7:0]];
  int chain_checks = 0;
  int chain_required = 0;
  int unacknowledged_peak = 0;

  // what the smlc may answer: the last cycle a corrupted flit allowed each cause, and a retry
  longint unsigned cause_allowed_at [4];
  longint unsigned retry_allowed_at = 0;
  int causes_checked = 0;

  // forced link events 1, 5 and 13 cycles apart
  int forced_kind = 0;
  longint unsigned forced_at [$];

  // power
  logic [1:0] power_target = 2'b00;
  longint unsigned power_change_at = 0;
  bit power_change_due = 0;

  // random data on rx_flit while the PHY reports a state other than 00, and a PHY that leaves 00 on its
  // own for a while, with no request
  bit noise_while_down = 0;
  logic [1:0] excursion_state = 2'b00;
  int excursion_cycles = 0;
  int excursion_left = 0;

  bit trace = 0;
  logic [127:0] no_data [4];
  logic [127:0] last_read_header [32];

  initial begin
    trace = $test$plusargs("trace");
    rx_flit = idle_flit();
    power_acknowledge = 2'b00;
    for (int k = 0; k < 4; k++) packet_data[k] = '0;
    for (int k = 0; k < 4; k++) no_data[k] = '0;
    for (int k = 0; k < 32; k++) last_read_header[k] = '0;
    for (int k = 0; k < 32; k++) taken_header[k] = '0;
    for (int k = 0; k < 4; k++) cause_allowed_at[k] = 0;
  end

  // the same flit is often checked twice, by the watch and by the receiver
  logic [127:0] checked_flit = '1;
  bit checked_ok = 0;

  function automatic bit control_good(logic [127:0] flit);
    if (flit !== checked_flit) begin
      checked_flit = flit;
      checked_ok = control_ok(flit);
    end
    return checked_ok;
  endfunction

  function automatic int buffer_status();
    int free;
    free = die_buffers - buffer_used;
    if (free < 0) free = 0;
    return free > 31 ? 31 : free;
  endfunction

  function automatic bit checking();
    return die_smlc_ready && !link_in_reset;
  endfunction

  // symbols from the smlc
  function automatic void accepted(logic [4:0] ackid, logic [4:0] buffers);
    int index;
    int latency;
    index = -1;
    foreach (window[k]) if (window[k].ackid == ackid) index = k;
    credit = buffers;
    if (index < 0) return;
    for (int k = 0; k <= index; k++) begin
      latency = int'(cycle - window[0].first_sent);
      if (window[0].sends == 1) begin
        if (latency > ack_latency_max) ack_latency_max = latency;
        if (ack_latency_limit > 0 && latency > ack_latency_limit && checking())
          fail($sformatf("die: packet-accepted for ackID %0d came %0d cycles after its packet", window[0].ackid, latency));
      end
      void'(window.pop_front());
    end
    send_pointer = send_pointer - (index + 1);
    if (send_pointer < 0) send_pointer = 0;
  endfunction

  // frees the slots before ackid, and all of them when ackid is the next one to send
  function automatic bit rewind_to(logic [4:0] ackid);
    int index;
    index = -1;
    foreach (window[k]) if (window[k].ackid == ackid && index < 0) index = k;
    if (index < 0 && ackid != tx_next) return 0;
    if (index < 0) window.delete();
    else repeat (index) void'(window.pop_front());
    send_pointer = 0;
    return 1;
  endfunction

  // a cause fits when a flit that allows it was corrupted within the last 128 cycles
  function automatic void check_cause(logic [4:0] ackid, logic [4:0] cause);
    causes_checked++;
    if (cause < 1 || cause > 3)
      fail($sformatf("die: packet-not-accepted(%0d) from the smlc has cause %0d", ackid, cause));
    else if (cause_allowed_at[cause] == 0 || cycle > cause_allowed_at[cause] + 128)
      fail($sformatf("die: packet-not-accepted(%0d) from the smlc has cause %0d, which no corrupted flit explains", ackid, cause));
  endfunction

  // causes a corrupted flit allows (1 CRC, 2 ackID, 3 framing); no order is defined between two faults
  // in one flit, so a bad ackID under a bad CRC-16 allows both, and a type 11 flit allows framing or CRC
  function automatic void note_fault(logic [127:0] sent, logic [127:0] corrupted, bit data);
    logic [3:0] causes;
    logic [127:0] changed;
    bit retry;
    changed = sent ^ corrupted;
    retry = 0;
    if (data) causes = 4'b0010;
    else if (corrupted[127:126] == 2'b11) causes = 4'b1010;
    else if (corrupted[127:126] != sent[127:126]) begin
      causes = 4'b0110;
      retry = corrupted[127:126] == 2'b00;
    end
    else if (sent[127:126] == 2'b01) causes = 4'b0010;
    else if (changed[63:16] != 0) causes = 4'b0000;
    else if (changed[125:121] != 0) causes = 4'b0110;
    else causes = 4'b0010;
    for (int n = 1; n < 4; n++) if (causes[n]) cause_allowed_at[n] = cycle;
    if (retry) retry_allowed_at = cycle;
  endfunction

  function automatic void act_on_symbol(logic [23:0] symbol, bit injected);
    if (symbol == 24'b0) return;
    if (trace && symbol_ok(symbol) && symbol[23:21] != S0_STATUS)
      $display("%0d die rx symbol %0d p0 %0d p1 %0d (window %0d..%0d, send pointer %0d)", cycle, symbol[23:21], symbol[20:16], symbol[15:11],
               window.size() > 0 ? window[0].ackid : tx_next, tx_next, send_pointer);
    if (!symbol_ok(symbol)) begin
      if (!injected && checking()) fail($sformatf("die: symbol %06h from the smlc fails its CRC-5", symbol));
      return;
    end
    case (symbol[23:21])
      S0_ACCEPTED: begin
        // a retry or link-response drops the acceptance waiting with it, so none names a freed packet
        if (!injected && checking() && window.find_first_index(p) with (p.ackid == symbol[20:16]).size() == 0)
          fail($sformatf("die: packet-accepted(%0d) from the smlc names no packet in the window", symbol[20:16]));
        accepted(symbol[20:16], symbol[15:11]);
      end
      S0_RETRY: begin
        die_retries_received++;
        if (!injected && checking() && (retry_allowed_at == 0 || cycle > retry_allowed_at + 128))
          fail($sformatf("die: packet-retry(%0d) from the smlc, but no response was sent beyond its credit", symbol[20:16]));
        credit = symbol[15:11];
        if (!rewind_to(symbol[20:16]) && checking())
          fail($sformatf("die: packet-retry(%0d) outside the window", symbol[20:16]));
      end
      S0_NOT_ACCEPTED: begin
        die_not_accepted_received++;
        if (!awaiting_response) want_link_request = 1;
        if (retry_after_refusal) begin
          retry_after_refusal = 0;
          retry_armed_at = cycle;
        end
      end
      S0_STATUS: credit = symbol[15:11];
      S0_LINK_RESPONSE: ;
      default: if (!injected && checking()) fail($sformatf("die: reserved stype0 in symbol %06h", symbol));
    endcase
  endfunction

  function automatic void link_reset();
    die_link_resets++;
    window.delete();
    send_pointer = 0;
    tx_next = '0;
    rx_expected = '0;
    rx_state = RX_NORMAL;
    data_left = 0;
    pending.delete();
    pending_serial.delete();
    pending_tag.delete();
    last_read.delete();
    order_unsure.delete();
    shared_line.delete();
    shared_with.delete();
    shared_before.delete();
    shared_entry.delete();
    buffer_used = 0;
    drain_at.delete();
    awaiting_response = 0;
    want_link_request = 0;
    want_link_response = 0;
    not_accepted_pending = 0;
    retry_pending = 0;
    accept_pending = 0;
    last_ack_sent = 5'd31;
    same_answers = 0;
    packet_since_answer = 0;
    credit = 0;
    advertised = -1;
    copy_left = 0;
    watch_retry = 0;
    retry_held = 0;
    hold_after_response = 0;
    packets_held_until = 0;
    request_unanswered = 0;
    quiet_after_response = 0;
    repeat_wanted = 0;
    spoil_packet_end = 0;
    retry_armed_at = 0;
    discard_epochs_before(epoch);
  endfunction

  // a packet-not-accepted is explained by a corrupted flit, unless it repeats the one the smlc's
  // receiver is stopped on, in place of a status symbol
  function automatic void refusal_seen(logic [23:0] symbol);
    if (repeat_wanted && cycle > refusal_lost_at) repeat_wanted = 0;
    // a refusal seen less than three cycles after the corrupted flit left was chosen before it arrived
    if (directed_corrupt_at != 0 && cycle >= directed_corrupt_at + 3) begin
      if (corrupt_response_at != 0) corrupt_refusals_after++;
      else begin
        corrupt_refusals_early++;
        if (checking())
          fail($sformatf("die: packet-not-accepted from the smlc %0d cycles after the corrupted flit that followed the fifth copy of the die's link-request, before the smlc's link-response",
                         cycle - directed_corrupt_at));
      end
    end
    if (smlc_refusing && symbol == smlc_refusal) begin
      refusal_repeats++;
      return;
    end
    smlc_refusing = 1;
    smlc_refusal = symbol;
    smlc_refusal_at = cycle;
    if (checking()) check_cause(symbol[20:16], symbol[15:11]);
  endfunction

  // Rules 5 and 9 after a link-request (input-status) from the smlc: it sends no packet until it takes
  // a link-response, which may answer any link-request of the recovery, and then resends from that
  // link-response's ackID. A new link-request with no packet before it is a wait that expired; after a
  // resend it needs a refusal from the die or a packet older than TIMEOUT.
  function automatic void recovery_request();
    if (!judge_recovery) return;
    if (smlc_waiting) begin
      requests_repeated++;
      request_gap = int'(cycle - smlc_request_at);
    end else begin
      recovery_start = cycle;
    end
    if (held_open) repeated_after_held = 1;
    if (resumed_at != 0 && die_not_accepted_sent == refusals_at_resume && cycle <= resumed_at + recovery_timeout + 4 && checking())
      fail($sformatf("die: link-request from the smlc %0d cycles after it resent from link-response(%0d), with no refusal or timeout since",
                     cycle - resumed_at, first_response_ackid));
    resumed_at = 0;
    smlc_waiting = 1;
    smlc_request_at = cycle;
  endfunction

  // The smlc sees the fifth link-response copy one cycle after the die sends it, and its resend reaches
  // the die 8 cycles after that copy at the earliest. A header that late behind a later link-response
  // shows that the held one was dropped.
  localparam int RESEND_AFTER_RESPONSE = 8;

  // packet-retry on the smlc's pins to its resend when a link-response goes first
  localparam int RESEND_BEHIND_RESPONSE = 13;

  function automatic void recovery_header(logic [4:0] ackid);
    if (!judge_recovery || !smlc_waiting) return;
    smlc_waiting = 0;
    if (!(first_response_end > recovery_start && cycle > first_response_end + 1)) begin
      if (checking())
        fail($sformatf("die: packet (ackID %0d) from the smlc %0d cycles after its link-request, before any link-response",
                       ackid, cycle - smlc_request_at));
      return;
    end
    if (ackid != first_response_ackid && checking())
      fail($sformatf("die: first packet from the smlc after link-response(%0d) has ackID %0d", first_response_ackid, ackid));
    if (trace) $display("%0d die: resend %0d cycles after the last link-response", cycle, cycle - response_end);
    if (held_open) begin
      if (response_end > held_end && cycle >= response_end + RESEND_AFTER_RESPONSE) recovery_outcome = OUTCOME_DROPPED;
      else if (repeated_after_held) recovery_outcome = OUTCOME_REPEATED;
      else recovery_outcome = OUTCOME_TAKEN;
    end
    held_open = 0;
    repeated_after_held = 0;
    resumed_at = cycle;
    refusals_at_resume = die_not_accepted_sent;
  endfunction

  function automatic void five_copies(logic [23:0] symbol);
    if (!symbol_ok(symbol)) return;
    if (trace && (is_link_request(symbol) || symbol[23:21] == S0_LINK_RESPONSE)) $display("%0d die rx five copies of %06h (stype0 %0d p0 %0d cmd %0d)", cycle, symbol, symbol[23:21], symbol[20:16], symbol[7:5]);
    if (symbol[10:8] == S1_LINK_REQUEST && symbol[7:5] == CMD_RESET && ignore_reset_requests > 0) begin
      ignore_reset_requests--;
    end else if (symbol[10:8] == S1_LINK_REQUEST && symbol[7:5] == CMD_INPUT_STATUS && ignore_status_requests > 0) begin
      ignore_status_requests--;
    end else if (symbol[10:8] == S1_LINK_REQUEST && symbol[7:5] == CMD_RESET) begin
      link_reset();
      want_reset_echo = 1;
    end else if (symbol[10:8] == S1_LINK_REQUEST && symbol[7:5] == CMD_INPUT_STATUS) begin
      die_link_requests_received++;
      if (directed_refusal_at != 0) begin
        if (trace) $display("%0d die: link-request %0d cycles after the refusal that followed the link-response", cycle,
                            cycle - directed_refusal_at);
        directed_refusal_answers++;
        directed_refusal_at = 0;
      end
      recovery_request();
      want_link_response = 1;
      response_due = cycle + response_delay;
      response_delayed = response_delay > 0;
      response_delay = 0;
      retry_pending = 0;
      not_accepted_pending = 0;
      rx_state = RX_NORMAL;
      data_left = 0;
    end else if (symbol[23:21] == S0_LINK_RESPONSE) begin
      if (!rewind_to(symbol[20:16]) && checking())
        fail($sformatf("die: link-response(%0d) outside the window", symbol[20:16]));
      if (hold_after_response) packets_held_until = cycle + 40;
      hold_after_response = 0;
      credit = symbol[15:11];
      awaiting_response = 0;
      want_link_request = 0;
    end
  endfunction

  function automatic void receive_error(logic [4:0] cause);
    if (trace) $display("%0d die rx error cause %0d, expected %0d", cycle, cause, rx_expected);
    not_accepted_pending = 1;
    not_accepted_cause = cause;
    retry_pending = 0;
    rx_state = RX_ERROR;
    data_left = 0;
  endfunction

  function automatic void crc_failure(bit injected);
    die_crc_failures++;
    if (!injected && checking()) fail("die: CRC-16 failure on a flit that was not corrupted");
    receive_error(CAUSE_CRC);
  endfunction

  function automatic void check_write(logic [33:0] line, logic [63:0] mask, logic [127:0] data [4]);
    line_expect e;
    logic [63:0] want_mask;
    logic [511:0] want_data;
    logic [511:0] got;
    got = {data[3], data[2], data[1], data[0]};
    for (int j = 0; j < 64; j++)
      if (!mask[j] && got[8 * j +: 8] != 8'h00)
        fail($sformatf("die: write to line %h has nonzero data in unmasked byte %0d", line, j));
    if (!write_expect.exists(line) || write_expect[line].size() == 0) begin
      fail($sformatf("die: write request for line %h that no transfer asked for", line));
      return;
    end
    e = write_expect[line].pop_front();
    run_contents(e.burst, e.run, want_mask, want_data);
    if (want_mask != mask)
      fail($sformatf("die: write to line %h (AXI ID %h serial %0d) has mask %h, expected %h", line, e.burst.id, e.burst.serial, mask, want_mask));
    else if ((got & expand_mask(mask)) != (want_data & expand_mask(mask)))
      fail($sformatf("die: write to line %h (AXI ID %h serial %0d) has wrong data", line, e.burst.id, e.burst.serial));
  endfunction

  function automatic logic [511:0] expand_mask(logic [63:0] mask);
    logic [511:0] bits;
    for (int j = 0; j < 64; j++) bits[8 * j +: 8] = {8{mask[j]}};
    return bits;
  endfunction

  // lines of one ID and kind reach the die in issue order
  function automatic void check_write_order(logic [33:0] line);
    logic [7:0] ids [$];
    next_in_order(1, line, ids);
    if (ids.size() == 0) begin
      fail($sformatf("die: write to line %h is not the next write line of any ID:%s", line, order_place(1, line)));
      return;
    end
    void'(write_order[ids[0]].pop_front());
  endfunction

  // rule 13: while the line before it in its ID is still outstanding here, a read must be chained to it
  function automatic string chain_problem(logic [7:0] id, logic [127:0] header);
    line_expect e;
    e = read_order[id][0];
    if (last_read.exists(id) && !last_read[id].started && (!header[78] || header[77:70] != last_read[id].tag))
      return $sformatf("die: read of line %h (ID %h serial %0d) has chained %0d and predecessor tag %0d, but the read before it in its ID is tag %0d, still outstanding here",
                       expect_line(e), id, e.burst.serial, header[78], header[77:70], last_read[id].tag);
    if (e.run == 0 && e.burst.unchained && header[78])
      return $sformatf("die: read of line %h (ID %h serial %0d) is chained to tag %0d, but no read of its ID was open at its AR",
                       expect_line(e), id, e.burst.serial, header[77:70]);
    return "";
  endfunction

  // a line two IDs waited on went to the wrong one when the other ID's next line shows up behind it
  function automatic bit reassign_shared(logic [33:0] line);
    logic [7:0] others [$];
    logic [7:0] other;
    foreach (shared_line[taker]) begin
      others = shared_with[taker];
      foreach (others[k]) begin
        other = others[k];
        if (read_order.exists(other) && read_order[other].size() > 1 && expect_line(read_order[other][0]) == shared_line[taker]
            && expect_line(read_order[other][1]) == line) begin
          void'(read_order[other].pop_front());
          read_order[taker].push_front(shared_entry[taker]);
          last_read[other] = last_read[taker];
          if (shared_before.exists(taker)) last_read[taker] = shared_before[taker];
          else last_read.delete(taker);
          shared_line.delete(taker);
          shared_with.delete(taker);
          shared_before.delete(taker);
          shared_entry.delete(taker);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_read_order(logic [33:0] line, logic [127:0] header, die_request request);
    logic [7:0] ids [$];
    logic [7:0] id;
    logic [7:0] swap_with;
    die_request swapped;
    bit named;
    string problem;
    next_in_order(0, line, ids);
    if (ids.size() == 0 && reassign_shared(line)) next_in_order(0, line, ids);
    if (ids.size() == 0) begin
      fail($sformatf("die: read of line %h is not the next read line of any ID:%s", line, order_place(0, line)));
      return;
    end

    // several IDs waiting on this line leave the owner open, so their next two checks are skipped
    if (ids.size() > 1) foreach (ids[k]) order_unsure[ids[k]] = 2;
    // an ID whose last read is the predecessor the request names comes first
    id = ids[0];
    named = 0;
    if (header[78]) foreach (ids[k])
      if (!named && last_read.exists(ids[k]) && last_read[ids[k]].tag == header[77:70] && chain_problem(ids[k], header) == "") begin
        id = ids[k];
        named = 1;
      end
    if (!named) foreach (ids[k]) if (chain_problem(ids[k], header) == "") begin
      id = ids[k];
      break;
    end
    // two IDs whose last reads were of one line may hold each other's, as the predecessor tag shows
    swap_with = id;
    if (header[78] && last_read.exists(id) && last_read[id].tag != header[77:70])
      foreach (last_read[other])
        if (other != id && last_read[other].tag == header[77:70] && last_read[other].line == last_read[id].line) swap_with = other;
    if (swap_with != id) begin
      swapped = last_read[id];
      last_read[id] = last_read[swap_with];
      last_read[swap_with] = swapped;
    end
    problem = chain_problem(id, header);
    if (order_unsure.exists(id) && order_unsure[id] > 0) begin
      order_unsure[id]--;
    end else begin
      chain_checks++;
      if (last_read.exists(id) && !last_read[id].started) chain_required++;
      if (problem != "" && checking()) fail(problem);
    end
    shared_line.delete(id);
    shared_with.delete(id);
    shared_before.delete(id);
    shared_entry.delete(id);
    if (ids.size() > 1) begin
      shared_entry[id] = read_order[id][0];
      shared_line[id] = line;
      foreach (ids[k]) if (ids[k] != id) shared_with[id].push_back(ids[k]);
      if (last_read.exists(id)) shared_before[id] = last_read[id];
    end
    void'(read_order[id].pop_front());
    last_read[id] = request;
  endfunction

  function automatic void packet_arrived(bit write, logic [127:0] header, logic [127:0] data [4]);
    logic [4:0] ackid;
    logic [7:0] tag;
    logic [33:0] line;
    die_request request;
    int behind;
    ackid = write ? header[126:122] : header[125:121];
    tag = write ? header[121:114] : header[120:113];
    line = write ? header[113:80] : header[112:79];

    if (rx_state == RX_RETRY) begin
      if (ackid != retry_wait) return;
      rx_state = RX_NORMAL;
    end
    if (ackid != rx_expected) begin
      if (stale_resends_allowed && header[127:64] == taken_header[ackid]) stale_resends++;
      else if ((injections == 0 || strict_ackid) && checking()) fail($sformatf("die: ackID %0d where %0d was expected", ackid, rx_expected));
      receive_error(CAUSE_ACKID);
      return;
    end
    if (chance(inject_not_accepted)) begin
      injections++;
      last_injection = cycle;
      receive_error(CAUSE_CRC);
      return;
    end
    if (retry_armed_at != 0 && cycle > retry_armed_at) begin
      retry_armed_at = 0;
      retry_next++;
    end
    if (buffer_used >= die_buffers || chance(inject_retry) || hold_next_retry || retry_next > 0) begin
      if (retry_next > 0) retry_next--;
      if (buffer_used >= die_buffers && checking()) fail($sformatf("die: packet %0d arrived with no credit", ackid));
      if (hold_next_retry) begin
        hold_next_retry = 0;
        retry_held = 1;
      end
      die_retries_sent++;
      if (trace) $display("%0d die retries ackID %0d", cycle, ackid);
      retry_pending = 1;
      retry_ackid = ackid;
      retry_wait = ackid;
      rx_state = RX_RETRY;
      return;
    end

    // accept
    if (trace) $display("%0d die accepts %s ackID %0d tag %0d line %h", cycle, write ? "write" : "read", ackid, tag, line);
    behind = 5'(ackid - last_ack_sent);
    if (behind == 0 && checking()) fail($sformatf("die: ackID %0d is a 32nd unacknowledged packet", ackid));
    if (behind > unacknowledged_peak && checking()) unacknowledged_peak = behind;
    rx_expected = ackid + 5'd1;
    taken_header[ackid] = header[127:64];
    accept_pending = 1;
    accept_ackid = ackid;
    buffer_used++;
    drain_at.push_back(cycle + die_drain_cycles);

    if (pending_tag.exists(tag) && checking()) fail($sformatf("die: tag %0d reused while its response is outstanding", tag));
    request = new();
    request.serial = request_serial++;
    request.write = write;
    request.tag = tag;
    request.line = line;
    request.status = line_status(line);
    request.ready = cycle + die_round_trip_min + urand(die_round_trip_max - die_round_trip_min + 1);
    request.after = -1;
    if (write) begin
      die_write_requests++;
      check_write_order(line);
      check_write(line, header[79:16], data);
      if (request.status == RESP_OKAY) die_memory[line] = merge_line(die_line(line), header[79:16], {data[3], data[2], data[1], data[0]});
    end else begin
      die_read_requests++;
      if (header[69:64] != 6'b0) fail("die: read request has nonzero bits 69:64");
      check_read_order(line, header, request);
      if (header[78] && pending_tag.exists(header[77:70])) request.after = pending_tag[header[77:70]];
    end
    pending.push_back(request);
    pending_serial[request.serial] = 1;
    pending_tag[tag] = request.serial;
  endfunction

  function automatic void receive_control(logic [127:0] flit, bit injected);
    if (!control_good(flit)) begin
      same_count = 0;
      if (rx_state != RX_ERROR) crc_failure(injected);
      return;
    end
    if (flit == last_control) same_count++;
    else begin
      last_control = flit;
      same_count = 1;
    end
    if (same_count == 5) begin
      same_count = 0;
      five_copies(flit[111:88]);
    end
    if (rx_state == RX_ERROR) return;
    for (int slot = 0; slot < 4; slot++) act_on_symbol(flit[111 - 24 * slot -: 24], injected);
  endfunction

  function automatic void receive(logic [127:0] flit, bit injected);
    if (rx_state != RX_ERROR && data_left > 0) begin
      same_count = 0;
      packet_data[4 - data_left] = flit;
      packet_injected = packet_injected | injected;
      data_left--;
      if (data_left == 0) begin
        if (!packet_ok(packet_header, 0, packet_data, 4)) crc_failure(packet_injected);
        else packet_arrived(1, packet_header, packet_data);
      end
      return;
    end
    if (flit[127:126] == 2'b01) begin
      receive_control(flit, injected);
      return;
    end
    same_count = 0;
    if (rx_state == RX_ERROR) return;
    if (flit[127]) begin
      packet_header = flit;
      packet_injected = injected;
      data_left = 4;
      return;
    end
    if (!packet_ok(flit, 1, no_data, 0)) begin
      crc_failure(injected);
      return;
    end
    act_on_symbol(flit[63:40], injected);
    act_on_symbol(flit[39:16], injected);
    if (header_for_crc(last_read_header[flit[125:121]], 1) == header_for_crc(flit, 1)
        && last_read_header[flit[125:121]][63:16] != flit[63:16])
      smlc_replays_with_new_symbols++;
    last_read_header[flit[125:121]] = flit;
    packet_arrived(0, flit, no_data);
  endfunction

  // A retry or not-accepted that was waiting when the smlc answered a link-request is dropped. With
  // nothing corrupted since the die's link-request and no die packet since, one that arrives after the
  // link-response, or in the three flits before its first copy, is stale. The smlc chooses the symbols
  // of a flit two cycles before the pins, so its copies leave at least four flits after the last flit
  // chosen before the answer.
  function automatic void retry_or_refusal_seen();
    bit clean;
    clean = request_end != 0 && last_inbound_fault < request_end;
    refusal_or_retry_at = cycle;
    if (quiet_after_response && cycle <= quiet_until && clean && checking())
      fail("die: packet-retry or packet-not-accepted from the smlc after its link-response, with nothing new to refuse");
  endfunction

  function automatic void response_copy_seen(int count);
    bit clean;
    clean = request_end != 0 && last_inbound_fault < request_end;
    if (count % 5 == 1 && request_unanswered && clean) begin
      stale_checks++;
      if (refusal_or_retry_at != 0 && cycle <= refusal_or_retry_at + 3 && checking())
        fail($sformatf("die: packet-retry or packet-not-accepted from the smlc %0d flits before its link-response, after it answered",
                       cycle - refusal_or_retry_at));
    end
    if (count % 5 == 0) begin
      if (!request_unanswered && checking()) fail("die: link-response from the smlc that no link-request asked for");
      request_unanswered = 0;
      quiet_after_response = clean;
      quiet_until = '1;
    end
  endfunction

  // the last flit of a packet, corrupted on purpose in the die's own stream
  function automatic logic [127:0] spoil_end(logic [127:0] flit, bit data);
    spoil_packet_end = 0;
    return hit_own(flit, data);
  endfunction

  function automatic logic [127:0] hit_own(logic [127:0] flit, bit data);
    logic [127:0] value;
    value = flit;
    value[100] = ~value[100];
    note_fault(flit, value, data);
    injections++;
    last_injection = cycle;
    last_inbound_fault = cycle;
    return value;
  endfunction

  function automatic bit shaped(die_packet p);
    if (p.ndata != 4) return 0;
    for (int k = 0; k < 4; k++) if (p.data[k][127:126] != 2'b01 || !control_ok(p.data[k])) return 0;
    return 1;
  endfunction

  // watch of the raw stream: status spacing and retry latency
  function automatic void watch(logic [127:0] flit);
    logic [23:0] symbol;
    bit status;
    bit is_header;
    bit is_data;
    logic [4:0] ackid;
    status = 0;
    is_header = 0;
    is_data = watch_data_left > 0;
    if (watch_data_left > 0) begin
      watch_data_left--;
    end else if (flit[127:126] == 2'b01) begin
      if (control_good(flit)) begin
        for (int slot = 0; slot < 4; slot++) begin
          symbol = flit[111 - 24 * slot -: 24];
          if (symbol != 0 && symbol_ok(symbol) && symbol[23:21] == S0_STATUS) status = 1;
          if (symbol != 0 && symbol_ok(symbol) && symbol[23:21] == S0_NOT_ACCEPTED) begin
            status = 1;
            refusal_seen(symbol);
          end
          if (symbol != 0 && symbol_ok(symbol) && (symbol[23:21] == S0_NOT_ACCEPTED || symbol[23:21] == S0_RETRY))
            retry_or_refusal_seen();
          if (slot == 0 && symbol != 0 && symbol_ok(symbol) && is_link_request(symbol)) watch_retry_spoiled = 1;
          if (slot == 0 && symbol_ok(symbol) && is_link_request(symbol) && symbol[7:5] == CMD_INPUT_STATUS
              && echo_owed && !link_in_reset) begin
            fail("die: link-request (input-status) from the smlc before the die's link-request (reset) echo");
            echo_owed = 0;
          end
        end
      end
    end else begin
      is_header = 1;
      if (flit[127]) begin
        watch_data_left = 4;
        ackid = flit[126:122];
      end else begin
        ackid = flit[125:121];
        for (int slot = 0; slot < 2; slot++) begin
          symbol = flit[63 - 24 * slot -: 24];
          if (symbol != 0 && symbol_ok(symbol) && symbol[23:21] == S0_STATUS) status = 1;
          if (symbol != 0 && symbol_ok(symbol) && symbol[23:21] == S0_NOT_ACCEPTED) begin
            status = 1;
            refusal_seen(symbol);
          end
          if (symbol != 0 && symbol_ok(symbol) && (symbol[23:21] == S0_NOT_ACCEPTED || symbol[23:21] == S0_RETRY))
            retry_or_refusal_seen();
        end
      end
    end

    if (is_header && flit[127] && hit_after_write >= 0) begin
      hit_die_at = cycle + 1 + hit_after_write;
      hit_after_write = -1;
    end

    if (is_header) begin
      packet_since_answer = 1;
      if (rx_state == RX_ERROR) headers_refused++;
      recovery_header(ackid);
    end

    // runs of read headers, for a fault raised while they leave
    if (is_header && !flit[127]) read_header_run++;
    else read_header_run = 0;
    if (spoil_on_read_run > 0 && read_header_run == 3 && forced_at.size() == 0) begin
      spoil_on_read_run--;
      forced_kind = 2;
      forced_at.push_back(cycle);
    end

    // link-request and link-response go out as runs of exactly five identical flits
    if (flit !== copy_run_flit) begin
      if (copy_run_length % 5 != 0 && checking())
        fail($sformatf("die: %0d consecutive copies of link symbol %06h from the smlc, not a multiple of five",
                       copy_run_length, copy_run_flit[111:88]));
      copy_run_flit = flit;
      copy_run_length = 0;
    end
    if (!is_header && !is_data && flit[127:126] == 2'b01 && control_good(flit) && symbol_ok(flit[111:88])
        && (is_link_request(flit[111:88]) || flit[111:109] == S0_LINK_RESPONSE)) begin
      copy_run_length++;
      if (copy_run_length % 5 == 0 && is_link_request(flit[111:88])) begin
        smlc_request_fifth.push_back(cycle);
        smlc_request_command.push_back(flit[95:93]);
      end
      if (copy_run_length % 5 == 0 && flit[111:109] == S0_LINK_RESPONSE) begin
        smlc_refusing = 0;
        smlc_link_responses++;
        smlc_response_end = cycle;
      end
      if (copy_run_length % 5 == 0 && flit[111:109] == S0_LINK_RESPONSE && directed_corrupt_at != 0
          && cycle > directed_corrupt_at && corrupt_response_at == 0)
        corrupt_response_at = cycle;
      if (flit[111:109] == S0_LINK_RESPONSE && checking()) response_copy_seen(copy_run_length);
      // a held retry leaves in the flit after the fourth copy, so the die sends it before the fifth copy drops it
      if (retry_held && copy_run_length == 4 && is_link_request(flit[111:88]) && flit[95:93] == CMD_INPUT_STATUS) begin
        retry_held = 0;
        retry_released = 1;
      end
    end

    if (trace) begin
      if (is_header) $display("%0d die sees %s header ackID %0d", cycle, flit[127] ? "write" : "read", ackid);
      else if (flit[127:126] == 2'b01 && flit[111:16] != 0) $display("%0d die sees control %06h %06h %06h %06h", cycle,
                                                                       flit[111:88], flit[87:64], flit[63:40], flit[39:16]);
      else if (flit[127:126] != 2'b01) $display("%0d die sees data", cycle);
    end
    if (status) resume_status_due = 0;
    if (resume_status_due != 0 && cycle > resume_status_due && checking()) begin
      fail("die: no status symbol from the smlc within 32 cycles of the return to active");
      resume_status_due = 0;
    end
    if (status || !checking() || !die_power_active) watch_since_status = 0;
    else watch_since_status++;
    if (watch_since_status > status_gap_max && checking() && die_power_active) status_gap_max = watch_since_status;
    if (watch_since_status == 257 && checking() && die_power_active)
      fail("die: more than 256 flits from the smlc without a status symbol");

    if (watch_retry && is_header && ackid == watch_retry_ackid) begin
      int latency;
      latency = int'(cycle - watch_retry_capture);
      watch_retry = 0;
      if (!watch_retry_spoiled && last_injection < watch_retry_capture - 1) begin
        retry_latency_count++;
        if (latency > retry_latency_max) retry_latency_max = latency;
        if (watch_retry_behind_response) retry_latency_behind_response++;
        if (watch_retry_allowed > watch_retry_capture + 8) retry_latency_behind_write++;
        else begin
          retry_latency_clear_count++;
          if (latency > retry_latency_clear_max) retry_latency_clear_max = latency;
        end
        if (cycle > watch_retry_allowed && checking())
          fail($sformatf("die: first resent flit (ackID %0d) came %0d cycles after packet-retry captured at cycle %0d; meanwhile: %s",
                         ackid, latency, watch_retry_capture, watch_retry_log));
      end
    end else if (watch_retry) begin
      if (is_header) watch_retry_log = {watch_retry_log, $sformatf(" %0d:%s header %0d", cycle, flit[127] ? "write" : "read", ackid)};
      // a write whose header left before the retry could reach the tx is finished first, and one control flit
      // with symbols in the slot where the resend was due delays it by one
      if (is_header && flit[127] && cycle <= watch_retry_capture + 5) begin
        if (cycle + 5 > watch_retry_allowed) watch_retry_allowed = cycle + 5;
        watch_retry_write_end = cycle + 5;
      end
      // a link-response sequence that starts at the end of a write that holds the resend back goes first
      if (watch_retry_write_end >= watch_retry_capture + 6 && cycle == watch_retry_write_end && !watch_retry_behind_response
          && !is_header && !is_data && flit[127:126] == 2'b01 && control_good(flit) && symbol_ok(flit[111:88])
          && flit[111:109] == S0_LINK_RESPONSE && copy_run_length == 1) begin
        watch_retry_allowed = watch_retry_capture + RESEND_BEHIND_RESPONSE;
        watch_retry_behind_response = 1;
        watch_retry_symbol_slot = 1;
        watch_retry_log = {watch_retry_log, $sformatf(" %0d:link-response", cycle)};
      end
      else if (!is_header && !is_data && flit[127:126] == 2'b01 && flit[111:16] != 0 && cycle == watch_retry_allowed
          && !watch_retry_symbol_slot) begin
        watch_retry_allowed = cycle + 1;
        watch_retry_symbol_slot = 1;
      end
      else if (flit[127:126] == 2'b01 && !is_data && flit[111:16] != 0) watch_retry_log = {watch_retry_log, $sformatf(" %0d:control", cycle)};
    end
    if (watch_retry && cycle > watch_retry_capture + 64) begin
      if (!watch_retry_spoiled && last_injection < watch_retry_capture - 1 && checking())
        fail($sformatf("die: no resend of ackID %0d within 64 cycles of packet-retry", watch_retry_ackid));
      watch_retry = 0;
    end
  endfunction

  // corruption of the smlc's stream on its way into the die
  function automatic logic [127:0] inject_out(logic [127:0] flit, output bit injected);
    logic [127:0] value;
    int flip;
    value = flit;
    injected = 0;
    if (hit_smlc_at != 0 && cycle == hit_smlc_at) begin
      hit_smlc_at = 0;
      hit_smlc_control = watch_data_left == 0 && flit[127:126] == 2'b01;
      value[100] = ~value[100];
      injected = 1;
      injections++;
      last_injection = cycle;
      return value;
    end
    if (drop_left > 0) begin
      drop_left--;
      injected = 1;
      return idle_flit();
    end
    if (corrupt_reset_copy > 0 && watch_data_left == 0 && flit[127:126] == 2'b01 && control_good(flit)
        && symbol_ok(flit[111:88]) && is_link_request(flit[111:88]) && flit[95:93] == CMD_RESET) begin
      reset_copies_seen++;
      if (reset_copies_seen == corrupt_reset_copy) begin
        corrupt_reset_copy = 0;
        value[100] = ~value[100];
        injections++;
        last_injection = cycle;
        injected = 1;
        return value;
      end
    end
    if (lose_refusal > 0 && watch_data_left == 0 && flit[127:126] == 2'b00) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!injected && symbol_ok(flit[63 - 24 * slot -: 24]) && flit[63 - 24 * slot -: 3] == S0_NOT_ACCEPTED) begin
          value[40 - 24 * slot] = ~value[40 - 24 * slot];
          injected = 1;
        end
      end
      if (injected) begin
        lose_refusal--;
        refusals_lost++;
        refusal_lost_at = cycle;
        repeat_wanted = 1;
        injections++;
        last_injection = cycle;
        return value;
      end
    end
    if (watch_data_left > 0) begin
      if (chance(inject_out_data)) begin
        flip = urand(128);
        value[flip] = ~value[flip];
        injected = 1;
      end
    end else if (flit[127:126] == 2'b01) begin
      if (chance(inject_out_control)) begin
        flip = urand(128);
        value[flip] = ~value[flip];
        injected = 1;
      end
    end else begin
      if (chance(inject_out_drop)) begin
        drop_left = flit[127] ? 4 : 0;
        injected = 1;
        value = idle_flit();
      end else if (flit[127] && chance(inject_out_type)) begin
        value[127] = 1'b0;
        injected = 1;
      end else if (chance(inject_out_header)) begin
        flip = urand(128);
        value[flip] = ~value[flip];
        injected = 1;
      end
    end
    if (injected) begin
      injections++;
      last_injection = cycle;
    end
    return value;
  endfunction

  // symbols to the smlc
  function automatic logic [23:0] next_symbol(bit allow_status);
    if (not_accepted_pending) begin
      not_accepted_pending = 0;
      die_not_accepted_sent++;
      // rule 10: a packet-not-accepted sent while error-stopped counts for the status interval
      sent_since_status = -1;
      return make_symbol(S0_NOT_ACCEPTED, rx_expected, not_accepted_cause);
    end
    if (retry_pending && !retry_held) begin
      if (retry_released) held_retries_sent++;
      retry_released = 0;
      retry_pending = 0;
      accept_pending = 0;
      last_ack_sent = retry_ackid - 5'd1;
      flit_has_retry = 1;
      return make_symbol(S0_RETRY, retry_ackid, 5'(buffer_status()));
    end
    if (accept_pending && cycle >= hold_acks_until) begin
      accept_pending = 0;
      if (chance(inject_in_symbol_loss)) begin
        injections++;
        last_injection = cycle;
      end else begin
        last_ack_sent = accept_ackid;
        return make_symbol(S0_ACCEPTED, accept_ackid, 5'(buffer_status()));
      end
    end
    // rules 5 and 10: while error-stopped, the packet-not-accepted goes again in place of each status
    if (allow_status && rx_state == RX_ERROR && sent_since_status >= die_status_interval) begin
      sent_since_status = -1;
      die_not_accepted_sent++;
      return make_symbol(S0_NOT_ACCEPTED, rx_expected, not_accepted_cause);
    end
    if (allow_status && rx_state != RX_ERROR && (sent_since_status >= die_status_interval || buffer_status() != advertised)) begin
      sent_since_status = -1;
      advertised = buffer_status();
      return make_symbol(S0_STATUS, rx_expected, 5'(buffer_status()));
    end
    return 24'b0;
  endfunction

  function automatic int eligible_response();
    int first;
    int count;
    int choice;
    first = -1;
    count = 0;
    foreach (pending[k]) begin
      if (pending[k].ready <= cycle && (pending[k].after < 0 || !pending_serial.exists(pending[k].after))) begin
        if (first < 0) first = k;
        count++;
        if (count >= 8) break;
      end
    end
    if (first < 0 || count == 1 || !chance(die_shuffle)) return first;
    choice = urand(count);
    foreach (pending[k]) begin
      if (pending[k].ready <= cycle && (pending[k].after < 0 || !pending_serial.exists(pending[k].after))) begin
        if (choice == 0) return k;
        choice--;
      end
    end
    return first;
  endfunction

  function automatic logic [127:0] start_packet(die_packet p);
    logic [23:0] a;
    logic [23:0] b;
    logic [127:0] flit;
    if (trace) $display("%0d die sends %s ackID %0d tag %0d%s", cycle, p.ndata ? "read response" : "write response", p.ackid,
                        p.header[120:113], p.sends ? " again" : "");
    a = next_symbol(1);
    b = next_symbol(a == 0 || a[23:21] != S0_STATUS);
    if (p.sends > 0 && p.header[63:16] != {a, b}) replays_with_new_symbols++;
    p.header[63:16] = {a, b};
    flit = with_symbols_and_crc(p.header, 1, a, b, p.data, p.ndata);
    p.sends++;
    p.last_sent = cycle;
    current = p;
    current_left = p.ndata;
    starting_shaped = shaped(p);
    if (quiet_after_response && quiet_until == '1) quiet_until = cycle + 6;
    if (request_after_packet > 0 && !awaiting_response && !want_link_request) begin
      request_after_packet--;
      want_link_request = 1;
      spoil_packet_end = spoil_request_packet;
    end
    if (spoil_packet_end && p.ndata == 0) flit = spoil_end(flit, 0);
    return flit;
  endfunction

  function automatic die_packet response_packet(die_request request);
    die_packet p;
    logic [511:0] value;
    p = new();
    p.ackid = tx_next;
    tx_next++;
    p.header = response_header(request.write, p.ackid, request.tag, request.status);
    p.ndata = request.write ? 0 : 4;
    value = die_line(request.line);
    for (int k = 0; k < 4; k++) p.data[k] = value[128 * k +: 128];
    p.first_sent = cycle;
    p.sends = 0;
    return p;
  endfunction

  function automatic logic [127:0] next_flit();
    die_request request;
    die_packet p;
    int index;
    logic [23:0] s [4];
    bit status_used;

    if (copy_left > 0) begin
      copy_left--;
      if (copy_left == 0 && copy_is_request) begin
        request_end = cycle;
        request_unanswered = 1;
        if (corrupt_after_request) begin
          corrupt_after_request = 0;
          force_events_at(2, cycle + 1, 1);
          directed_corrupt_at = cycle + 1;
        end
      end
      // the smlc can act on the echo only after its fifth copy
      if (copy_left == 0 && copy_is_echo) echo_owed = 0;
      if (copy_left == 0 && copy_is_response) begin
        die_link_responses++;
        die_link_response_end = cycle;
        if (!link_in_reset) die_smlc_ready = 1;
        if (judge_recovery) begin
          response_end = cycle;
          if (first_response_end <= recovery_start) begin
            first_response_end = cycle;
            first_response_ackid = response_ackid;
          end
          if (response_sent_delayed) begin
            held_open = 1;
            held_end = cycle;
            held_offset = int'(cycle - smlc_request_at);
          end
        end
        if (refuse_after_response) begin
          refuse_after_response = 0;
          force_events_at(3, cycle + 1, 1);
          directed_refusal_at = cycle + 1;
        end
      end
      return copy_flit;
    end
    if (current_left > 0) begin
      current_left--;
      if (current_left == 0 && spoil_packet_end) return spoil_end(current.data[current.ndata - 1], 1);
      return current.data[current.ndata - 1 - current_left];
    end
    if (want_reset_echo) begin
      want_reset_echo = 0;
      die_reset_echoes++;
      sent_since_status = -1;
      copy_flit = control_flit(make_symbol(S0_STATUS, rx_expected, 5'(buffer_status()), S1_LINK_REQUEST, CMD_RESET),
                               24'b0, 24'b0, 24'b0);
      copy_left = 4;
      copy_is_response = 0;
      copy_is_echo = 1;
      copy_is_request = 0;
      if (trace) $display("%0d die sends link-request(reset)", cycle);
      return copy_flit;
    end
    // a held link-response also holds the die's link-request and packets
    if (want_link_response && cycle >= response_due) begin
      want_link_response = 0;
      response_sent_delayed = response_delayed;
      response_delayed = 0;
      response_ackid = rx_expected;
      accept_pending = 0;
      // rule 5: the receiver leaves error-stopped with its answer, so a refusal forced between the
      // link-request and the answer does not outlast it
      rx_state = RX_NORMAL;
      copy_flit = control_flit(make_symbol(S0_LINK_RESPONSE, rx_expected, 5'(buffer_status())), 24'b0, 24'b0, 24'b0);
      if (rx_expected == answer_ackid && !packet_since_answer) same_answers++;
      else same_answers = 1;
      answer_ackid = rx_expected;
      packet_since_answer = 0;
      if (same_answers > same_answers_peak) same_answers_peak = same_answers;
      if (same_answer_limit > 0 && same_answers == same_answer_limit + 1 && checking())
        fail($sformatf("die: link-response(%0d) to %0d link-requests in a row with no packet from the smlc between them",
                       rx_expected, same_answers));
      copy_left = 4;
      copy_is_response = 1;
      copy_is_echo = 0;
      copy_is_request = 0;
      if (trace) $display("%0d die sends link-response(%0d)", cycle, rx_expected);
      last_ack_sent = rx_expected - 5'd1;
      return copy_flit;
    end
    if (want_link_request && !want_link_response) begin
      want_link_request = 0;
      awaiting_response = 1;
      link_request_sent = cycle;
      link_requests_sent++;
      if (corrupt_response_at != 0) begin
        corrupt_answers++;
        corrupt_answer_latency = int'(cycle - corrupt_response_at);
        corrupt_response_at = 0;
        directed_corrupt_at = 0;
      end
      sent_since_status = -1;
      copy_flit = control_flit(make_symbol(S0_STATUS, rx_expected, 5'(buffer_status()), S1_LINK_REQUEST, CMD_INPUT_STATUS),
                               24'b0, 24'b0, 24'b0);
      copy_left = 4;
      copy_is_response = 0;
      copy_is_echo = 0;
      copy_is_request = 1;
      if (trace) $display("%0d die sends link-request(input-status)", cycle);
      return copy_flit;
    end

    // an overrun ignores the smlc's credit, so that it has to retry
    if (!awaiting_response && !want_link_response && cycle >= packets_held_until
        && (credit - send_pointer > 0 || (window.size() < 31 && chance(inject_overrun)))) begin
      if (credit - send_pointer <= 0) retry_allowed_at = cycle;
      if (send_pointer < window.size()) begin
        p = window[send_pointer];
        send_pointer++;
        return start_packet(p);
      end
      if (window.size() < 31) begin
        index = eligible_response();
        if (index >= 0) begin
          request = pending[index];
          request.started = 1;
          pending.delete(index);
          pending_serial.delete(request.serial);
          if (pending_tag.exists(request.tag) && pending_tag[request.tag] == request.serial) pending_tag.delete(request.tag);
          p = response_packet(request);
          window.push_back(p);
          send_pointer++;
          return start_packet(p);
        end
      end
    end

    status_used = 0;
    for (int slot = 0; slot < 4; slot++) begin
      s[slot] = next_symbol(!status_used);
      if (s[slot] != 0 && s[slot][23:21] == S0_STATUS) status_used = 1;
    end
    if (s[0] == 0) return idle_flit();
    return control_flit(s[0], s[1], s[2], s[3]);
  endfunction

  // corruption of the die's own stream
  function automatic logic [127:0] inject_in(logic [127:0] flit, bit data, output bit injected);
    logic [127:0] value;
    int flip;
    int permille;
    value = flit;
    injected = 0;
    if (data) permille = inject_in_data;
    else if (flit[127:126] == 2'b01) permille = inject_in_control;
    else permille = inject_in_header;
    if (chance(permille)) begin
      flip = urand(128);
      value[flip] = ~value[flip];
      injected = 1;
      note_fault(flit, value, data);
    end
    if (injected) begin
      injections++;
      last_injection = cycle;
      last_inbound_fault = cycle;
    end
    return value;
  endfunction

  function automatic void force_events(int kind);
    forced_kind = kind;
    forced_at.delete();
    forced_at.push_back(cycle + 2);
    forced_at.push_back(cycle + 3);
    forced_at.push_back(cycle + 8);
    forced_at.push_back(cycle + 21);
  endfunction

  // forced events of one kind in consecutive cycles, the first at cycle first
  function automatic void force_events_at(int kind, longint unsigned first, int count);
    forced_kind = kind;
    forced_at.delete();
    for (int k = 0; k < count; k++) forced_at.push_back(first + k);
  endfunction

  // a run of forced events in consecutive cycles
  function automatic void force_run(int kind, int count);
    force_events_at(kind, cycle + 2, count);
  endfunction

  function automatic logic [127:0] forced_flit();
    logic [127:0] flit;
    void'(forced_at.pop_front());
    case (forced_kind)
      1: begin
        rx_state = RX_RETRY;
        retry_wait = rx_expected;
        die_retries_sent++;
        flit = control_flit(make_symbol(S0_RETRY, rx_expected, 5'(buffer_status())), 24'b0, 24'b0, 24'b0);
      end
      2: begin
        flit = control_flit(make_symbol(S0_STATUS, rx_expected, 5'(buffer_status())), 24'b0, 24'b0, 24'b0);
        flit[100] = ~flit[100];
        cause_allowed_at[CAUSE_CRC] = cycle;
        if (directed_corrupt_at != 0 && cycle == directed_corrupt_at) directed_corruptions_sent++;
        injections++;
        last_injection = cycle;
        last_inbound_fault = cycle;
      end
      default: begin
        rx_state = RX_ERROR;
        not_accepted_cause = CAUSE_CRC;
        die_not_accepted_sent++;
        if (directed_refusal_at != 0 && cycle == directed_refusal_at) directed_refusals_sent++;
        // rule 10: sent while error-stopped, the packet-not-accepted counts for the status interval
        sent_since_status = -1;
        flit = control_flit(make_symbol(S0_NOT_ACCEPTED, rx_expected, CAUSE_CRC), 24'b0, 24'b0, 24'b0);
      end
    endcase
    return flit;
  endfunction

  // void calls, so that only the chosen one runs
  logic [127:0] staged = '0;

  function automatic void stage_forced();
    staged = forced_flit();
  endfunction

  function automatic void stage_next();
    staged = next_flit();
  endfunction

  // the PHY leaves its low-power states while the link is in reset
  function automatic void power_step();
    if (link_in_reset) begin
      power_target = 2'b00;
      power_change_due = 0;
      power_acknowledge <= 2'b00;
      die_power_active = 1;
      excursion_cycles = 0;
      excursion_left = 0;
      return;
    end
    if (excursion_left > 0) begin
      excursion_left--;
      if (excursion_left == 0) begin
        power_acknowledge <= 2'b00;
        die_power_active = 1;
        watch_since_status = 0;
        sent_since_status = die_status_interval;
        resume_status_due = cycle + 32;
      end
      return;
    end
    if (excursion_cycles > 0 && die_power_active && !power_change_due && power_target == 2'b00) begin
      power_acknowledge <= excursion_state;
      die_power_active = 0;
      excursion_left = excursion_cycles;
      excursion_cycles = 0;
      return;
    end
    if (!$isunknown(power_request) && power_request != power_target) begin
      if (power_request === 2'b11 && checking()) fail("die: phy_pwr_req is 11");
      power_target = power_request;
      power_change_at = cycle + die_power_delay;
      power_change_due = 1;
    end
    if (power_change_due && cycle >= power_change_at) begin
      power_change_due = 0;
      if (power_target != 2'b00 && checking() && (window.size() > 0 || pending.size() > 0 || data_left > 0))
        fail($sformatf("die: power state %0d requested while the die holds %0d unacknowledged packets and %0d requests",
                       power_target, window.size(), pending.size()));
      power_acknowledge <= power_target;
      if (power_target == 2'b00 && !die_power_active) begin
        die_power_active = 1;
        watch_since_status = 0;
        sent_since_status = die_status_interval;
        resume_status_due = cycle + 32;
      end
      die_power_active = power_target == 2'b00;
    end
  endfunction

  always @(posedge clk) begin
    logic [127:0] flit;
    logic [127:0] out;
    bit injected;
    bit data;

    power_step();
    if (link_in_reset) begin
      die_smlc_ready = 0;
      echo_owed = 1;
      reset_copies_seen = 0;
      smlc_refusing = 0;
    end
    if (trace && cycle % 500 == 0)
      $display("%0d die state: %0d requests pending, %0d ready, window %0d, send pointer %0d, credit %0d, buffer %0d, rx state %0d",
               cycle, pending.size(), pending.find_index(r) with (r.ready <= cycle).size(), window.size(), send_pointer,
               credit, buffer_used, rx_state);
    if (trace && cycle % 500 == 0)
      foreach (pending[k]) if (k < 6)
        $display("  pending %0d: serial %0d tag %0d ready %0d after %0d%s", k, pending[k].serial, pending[k].tag, pending[k].ready,
                 pending[k].after, pending[k].after >= 0 && pending_serial.exists(pending[k].after) ? " (unsent)" : "");

    if (die_power_active) begin
      if ($isunknown(tx_flit)) begin
        if (checking()) fail("die: phy_tx_data is unknown");
      end else begin
        flit = inject_out(tx_flit, injected);
        watch(tx_flit);
        receive(flit, injected);
      end
    end

    while (drain_at.size() > 0 && drain_at[0] <= cycle) begin
      void'(drain_at.pop_front());
      buffer_used--;
    end

    if (window.size() > 0 && send_pointer > 0 && !awaiting_response && !want_link_request && copy_left == 0
        && cycle > window[0].last_sent + die_timeout) begin
      die_timeouts++;
      want_link_request = 1;
    end
    if (awaiting_response && cycle > link_request_sent + die_timeout) want_link_request = 1;

    // A link-request while the oldest packet has waited long enough to be accepted, so that its
    // acceptance probably waits in the smlc. New packets are then held for a while after the
    // link-response, and an acceptance sent after it can only name a packet the link-response freed.
    if (request_when_unacked > 0 && !awaiting_response && !want_link_request && copy_left == 0 && current_left == 0
        && window.size() > 0 && send_pointer > 0 && cycle > window[0].last_sent + 12) begin
      request_when_unacked--;
      want_link_request = 1;
      hold_after_response = 1;
    end

    // a lost packet-not-accepted is sent again in place of a status, at least every 256 flits
    if (repeat_wanted && cycle > refusal_lost_at + 256) begin
      repeat_wanted = 0;
      if (checking()) fail("die: packet-not-accepted from the smlc not repeated within 256 flits after one was lost");
    end
    if (quiet_after_response && cycle > quiet_until) quiet_after_response = 0;

    // rule 5: the wait for the link-response ends with its fifth copy, so a packet-not-accepted in the
    // next flit is answered with a link-request, as any other (its fifth copy within 32 cycles)
    if (directed_refusal_at != 0 && cycle > directed_refusal_at + 32) begin
      directed_refusal_at = 0;
      if (checking()) fail("die: no link-request from the smlc within 32 cycles of a packet-not-accepted sent in the flit after the fifth copy of the die's link-response");
    end

    // rule 5: the packet-not-accepted for a flit that follows the fifth copy of the die's link-request
    // comes after the smlc's link-response, so the die's next link-request follows within 64 cycles
    if (corrupt_response_at != 0 && cycle > corrupt_response_at + 64) begin
      corrupt_response_at = 0;
      directed_corrupt_at = 0;
      if (checking()) fail("die: no link-request from the die within 64 cycles of the smlc's link-response, after a corrupted flit followed the fifth copy of the die's link-request");
    end

    if (die_power_active) begin
      flit_has_retry = 0;
      data = copy_left == 0 && current_left > 0;
      if (forced_at.size() > 0 && cycle >= forced_at[0] && copy_left == 0 && current_left == 0) stage_forced();
      else stage_next();
      out = staged;
      if (starting_shaped && spoil_shaped_type > 0 && out[127:126] == 2'b00) begin
        // type 01 makes the header a control flit that fails its crc, so its data is judged alone
        spoil_shaped_type--;
        out[126] = 1'b1;
        note_fault(staged, out, 0);
        injections++;
        last_injection = cycle;
        last_inbound_fault = cycle;
      end
      starting_shaped = 0;
      if (data && out[127:126] == 2'b01 && control_ok(out)) shaped_data_flits++;
      out = inject_in(out, data, injected);
      if (hit_die_at != 0 && cycle + 1 == hit_die_at) begin
        hit_die_at = 0;
        hit_die_control = !data && out[127:126] == 2'b01;
        out = hit_own(out, data);
        injected = 1;
      end
      if (flit_has_retry) begin
        watch_retry = !injected;
        watch_retry_ackid = retry_ackid;
        watch_retry_capture = cycle + 1;
        watch_retry_spoiled = 0;
        watch_retry_log = "";
        watch_retry_allowed = cycle + 9;
        watch_retry_symbol_slot = 0;
        watch_retry_write_end = 0;
        watch_retry_behind_response = 0;
      end
      sent_since_status++;
      if (sent_since_status > 256 && die_smlc_ready) fail("die: own status spacing over 256 flits");
      rx_flit <= out;
    end else begin
      rx_flit <= noise_while_down ? random_flit() : idle_flit();
    end
  end

endmodule

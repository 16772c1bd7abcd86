`timescale 1ns/1ps

package smlc_tb_pkg;

  // symbol codes
  localparam logic [2:0] S0_ACCEPTED = 3'b000;
  localparam logic [2:0] S0_RETRY = 3'b001;
  localparam logic [2:0] S0_NOT_ACCEPTED = 3'b010;
  localparam logic [2:0] S0_STATUS = 3'b100;
  localparam logic [2:0] S0_LINK_RESPONSE = 3'b110;
  localparam logic [2:0] S1_LINK_REQUEST = 3'b100;
  localparam logic [2:0] S1_NOP = 3'b111;
  localparam logic [2:0] CMD_RESET = 3'b011;
  localparam logic [2:0] CMD_INPUT_STATUS = 3'b100;

  localparam logic [4:0] CAUSE_CRC = 5'd1;
  localparam logic [4:0] CAUSE_ACKID = 5'd2;
  localparam logic [4:0] CAUSE_FRAMING = 5'd3;

  // what the smlc did after a held link-response: took it before or after a link-request had started
  // again, or dropped it and resent after a later one
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_TAKEN = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_REPEATED = 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_OT_SIZE = 12'h008;
  localparam logic [11:0] REG_STANDBY_IDLE = 12'h010;
  localparam logic [11:0] REG_SLEEP_IDLE = 12'h014;
  localparam logic [11:0] REG_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_LINK_STATUS = 12'h020;
  localparam logic [11:0] REG_EVENTS = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h030;
  localparam logic [11:0] REG_RETRIES = 12'h034;
  localparam logic [11:0] REG_NOT_ACCEPTED = 12'h038;
  localparam logic [11:0] REG_TIMEOUTS = 12'h03C;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h040;
  localparam int TIMEOUT_MIN = 64;

  // bench state seen by every module
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit link_in_reset = 1;
  int break_crc = 0;

  // die settings, in link_clk cycles
  int die_round_trip_min = 405;
  int die_round_trip_max = 635;
  int die_buffers = 31;
  int die_drain_cycles = 4;
  int die_timeout = 4000;
  int die_power_delay = 24;
  int die_shuffle = 300;
  int die_status_interval = 128;
  int ack_latency_limit = 0;
  longint unsigned hold_acks_until = 0;

  // error injection, in per mille of the candidate flits or symbols
  int inject_in_header = 0;
  int inject_in_control = 0;
  int inject_in_data = 0;
  int inject_in_symbol_loss = 0;
  int inject_in_drop = 0;
  int inject_out_header = 0;
  int inject_out_type = 0;
  int inject_out_control = 0;
  int inject_out_data = 0;
  int inject_out_drop = 0;
  int inject_retry = 0;
  int inject_not_accepted = 0;
  int inject_overrun = 0;
  int corrupt_reset_copy = 0;
  int injections = 0;
  longint unsigned last_injection = 0;
  longint unsigned last_inbound_fault = 0;

  // directed link-rule cases
  int request_after_packet = 0;
  int request_when_unacked = 0;
  bit spoil_request_packet = 0;
  bit hold_next_retry = 0;
  bit strict_ackid = 0;
  int lose_refusal = 0;
  int spoil_on_read_run = 0;
  int spoil_shaped_type = 0;

  // die observations
  int die_link_resets = 0;
  int die_reset_echoes = 0;
  int die_link_responses = 0;
  longint unsigned die_link_response_end = 0;
  int die_read_requests = 0;
  int die_write_requests = 0;
  int die_crc_failures = 0;
  int die_retries_sent = 0;
  int die_not_accepted_sent = 0;
  int die_retries_received = 0;
  int die_not_accepted_received = 0;
  int die_timeouts = 0;
  int die_link_requests_received = 0;
  int retry_latency_max = 0;
  int retry_latency_count = 0;
  int retry_latency_clear_max = 0;
  int retry_latency_behind_write = 0;
  int retry_latency_behind_response = 0;
  int retry_latency_clear_count = 0;
  int ack_latency_max = 0;
  int status_gap_max = 0;
  int replays_with_new_symbols = 0;
  int smlc_replays_with_new_symbols = 0;
  int shaped_data_flits = 0;
  int refusals_lost = 0;
  int stale_checks = 0;
  int held_retries_sent = 0;
  bit die_smlc_ready = 0;
  bit die_power_active = 1;

  // traffic settings
  int valid_stall = 200;
  int ready_stall = 200;
  bit rready_high = 0;
  bit bready_high = 0;
  int wrap_share = 20;
  int fixed_share = 5;
  int narrow_share = 25;
  int unaligned_share = 30;
  int sparse_strobe_share = 30;
  int long_share = 5;
  int error_share = 5;
  int max_len = 255;
  logic [7:0] id_pool [$];
  logic [39:0] page_pool [$];
  int page_span = 16384;

  // stalls, reordering and answer time of the die, which a directed part sets and puts back
  typedef struct {
    int valid_stall;
    int ready_stall;
    int die_shuffle;
    int round_trip_min;
    int round_trip_max;
  } pacing_t;

  function automatic pacing_t pacing_now();
    pacing_t now;
    now.valid_stall = valid_stall;
    now.ready_stall = ready_stall;
    now.die_shuffle = die_shuffle;
    now.round_trip_min = die_round_trip_min;
    now.round_trip_max = die_round_trip_max;
    return now;
  endfunction

  function automatic void restore_pacing(pacing_t saved);
    valid_stall = saved.valid_stall;
    ready_stall = saved.ready_stall;
    die_shuffle = saved.die_shuffle;
    die_round_trip_min = saved.round_trip_min;
    die_round_trip_max = saved.round_trip_max;
  endfunction

  // own generator, so that both simulators draw the same numbers
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ {32'h2545f491, seed};
    repeat (8) void'(urand(2));
  endfunction

  function automatic int unsigned urand(int unsigned n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (n == 0) return random_state[31:0];
    return random_state[63:32] % n;
  endfunction

  function automatic bit chance(int permille);
    return urand(1000) < permille;
  endfunction

  function automatic logic [127:0] random_flit();
    return {urand(0), urand(0), urand(0), urand(0)};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // crc-5, x^5+x^4+x^2+1, seed 11111, msb first, over the 19 bits and one more zero bit
  function automatic logic [4:0] crc5(logic [18:0] bits);
    logic [4:0] c;
    logic feedback;
    logic [19:0] shifted;
    c = 5'h1f;
    shifted = {bits, 1'b0};
    for (int i = 19; i >= 0; i--) begin
      feedback = c[4] ^ shifted[i];
      c = {c[3:0], 1'b0};
      if (feedback) c = c ^ 5'h15;
    end
    return c;
  endfunction

  // crc-16 ccitt, seed ffff, msb first, a byte at a time
  logic [15:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_table_fill();
    logic [15:0] c;
    for (int b = 0; b < 256; b++) begin
      c = 16'(b) << 8;
      for (int i = 0; i < 8; i++) c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
      crc_table[b] = c;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16_add(logic [15:0] c, logic [127:0] value, int nbits);
    logic [7:0] top;
    if (!crc_table_ready) crc_table_fill();
    for (int i = nbits - 8; i >= 0; i -= 8) begin
      top = c[15:8] ^ value[i +: 8];
      c = {c[7:0], 8'h00} ^ crc_table[top];
    end
    return c;
  endfunction

  function automatic logic [23:0] make_symbol(logic [2:0] stype0, logic [4:0] param0, logic [4:0] param1,
                                              logic [2:0] stype1 = S1_NOP, logic [2:0] cmd = 3'b000);
    logic [18:0] body;
    body = {stype0, param0, param1, stype1, cmd};
    return {body, crc5(body)};
  endfunction

  // the checker side can be broken on purpose to show that it catches a bad crc
  function automatic bit symbol_ok(logic [23:0] symbol);
    logic [4:0] expected;
    expected = crc5(symbol[23:5]);
    if (break_crc == 5) expected[0] = ~expected[0];
    return expected == symbol[4:0];
  endfunction

  function automatic bit is_link_request(logic [23:0] symbol);
    return symbol[10:8] == S1_LINK_REQUEST;
  endfunction

  function automatic logic [127:0] control_flit(logic [23:0] s0, logic [23:0] s1, logic [23:0] s2, logic [23:0] s3);
    logic [127:0] flit;
    flit = {2'b01, 14'b0, s0, s1, s2, s3, 16'h0000};
    flit[15:0] = crc16_add(16'hffff, flit[127:16], 112);
    return flit;
  endfunction

  logic [127:0] idle_value;
  bit idle_ready = 0;

  function automatic logic [127:0] idle_flit();
    if (!idle_ready) begin
      idle_value = control_flit(24'b0, 24'b0, 24'b0, 24'b0);
      idle_ready = 1;
    end
    return idle_value;
  endfunction

  function automatic bit control_ok(logic [127:0] flit);
    logic [15:0] expected;
    expected = crc16_add(16'hffff, flit[127:16], 112);
    if (break_crc == 16) expected[0] = ~expected[0];
    return expected == flit[15:0];
  endfunction

  // packet crc: header with its symbol fields as zero, then the data flits
  function automatic logic [127:0] header_for_crc(logic [127:0] header, bit has_symbols);
    logic [127:0] masked;
    masked = header;
    if (has_symbols) masked[63:16] = '0;
    return masked;
  endfunction

  function automatic logic [15:0] packet_crc(logic [127:0] header, bit has_symbols, logic [127:0] data[4], int ndata);
    logic [15:0] c;
    logic [127:0] masked;
    masked = header_for_crc(header, has_symbols);
    c = crc16_add(16'hffff, masked[127:16], 112);
    for (int k = 0; k < ndata; k++) c = crc16_add(c, data[k], 128);
    return c;
  endfunction

  function automatic bit packet_ok(logic [127:0] header, bit has_symbols, logic [127:0] data[4], int ndata);
    logic [15:0] expected;
    expected = packet_crc(header, has_symbols, data, ndata);
    if (break_crc == 16) expected[0] = ~expected[0];
    return expected == header[15:0];
  endfunction

  function automatic logic [127:0] response_header(bit write, logic [4:0] ackid, logic [7:0] tag, logic [1:0] status);
    return {write, 1'b0, ackid, tag, status, 47'b0, 48'b0, 16'b0};
  endfunction

  function automatic logic [127:0] read_request_header(logic [4:0] ackid, logic [7:0] tag, logic [33:0] line,
                                                       bit chained, logic [7:0] pred);
    return {2'b00, ackid, tag, line, chained, pred, 6'b0, 48'b0, 16'b0};
  endfunction

  function automatic logic [127:0] write_request_header(logic [4:0] ackid, logic [7:0] tag, logic [33:0] line,
                                                        logic [63:0] mask);
    return {1'b1, ackid, tag, line, mask, 16'b0};
  endfunction

  function automatic logic [127:0] with_symbols_and_crc(logic [127:0] header, bit has_symbols,
                                                        logic [23:0] a, logic [23:0] b,
                                                        logic [127:0] data[4], int ndata);
    logic [127:0] flit;
    flit = header;
    flit[15:0] = packet_crc(header, has_symbols, data, ndata);
    if (has_symbols) flit[63:16] = {a, b};
    return flit;
  endfunction

  // memory contents and error lines
  function automatic logic [511:0] init_line(logic [33:0] line);
    logic [511:0] value;
    logic [31:0] h;
    h = line[31:0] * 32'h9e3779b1 ^ {30'b0, line[33:32]};
    for (int w = 0; w < 16; w++) begin
      h = h ^ (h << 13);
      h = h ^ (h >> 17);
      h = h ^ (h << 5);
      value[32*w +: 32] = h;
    end
    return value;
  endfunction

  function automatic logic [1:0] line_status(logic [33:0] line);
    if (line[33:30] == 4'hd) begin
      if (line[1:0] == 2'b11) return RESP_DECERR;
      if (line[1:0] == 2'b01) return RESP_SLVERR;
    end
    if (line[33:30] == 4'he && line[0]) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic logic [1:0] worse(logic [1:0] a, logic [1:0] b);
    if (a == RESP_DECERR || b == RESP_DECERR) return RESP_DECERR;
    if (a == RESP_SLVERR || b == RESP_SLVERR) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  logic [511:0] die_memory [logic [33:0]];
  logic [511:0] model_memory [logic [33:0]];

  function automatic logic [511:0] die_line(logic [33:0] line);
    if (die_memory.exists(line)) return die_memory[line];
    return init_line(line);
  endfunction

  function automatic logic [511:0] model_line(logic [33:0] line);
    if (model_memory.exists(line)) return model_memory[line];
    return init_line(line);
  endfunction

  // axi bursts
  class axi_burst;
    int serial;
    int epoch;
    bit write;
    logic [7:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] qos;
    logic [127:0] data[$];
    logic [15:0] strb[$];
    int beats_done;
    int beats_sent;
    bit deferred;
    axi_burst copy_target;
    longint unsigned issued;
    bit unchained;
    logic [33:0] run_line[$];
    int run_first[$];
    int run_beats[$];
  endclass

  function automatic logic [39:0] beat_address(axi_burst b, int n);
    longint unsigned bytes;
    longint unsigned aligned;
    longint unsigned total;
    longint unsigned boundary;
    bytes = 1 << b.size;
    aligned = (b.addr / bytes) * bytes;
    if (b.burst == 2'b10) begin
      total = bytes * (b.len + 1);
      boundary = (b.addr / total) * total;
      return 40'(boundary + ((b.addr - boundary + n * bytes) % total));
    end
    if (n == 0) return b.addr;
    return 40'(aligned + n * bytes);
  endfunction

  function automatic logic [15:0] beat_lanes(axi_burst b, int n);
    logic [39:0] a;
    int bytes;
    int first;
    int last;
    logic [15:0] lanes;
    a = beat_address(b, n);
    bytes = 1 << b.size;
    first = a[3:0];
    last = ((a[3:0] / bytes) * bytes) + bytes - 1;
    lanes = '0;
    for (int j = first; j <= last; j++) lanes[j] = 1'b1;
    return lanes;
  endfunction

  // a line request is a maximal run of consecutive beats in one line
  function automatic void split_runs(axi_burst b);
    logic [33:0] line;
    int last;
    b.run_line.delete();
    b.run_first.delete();
    b.run_beats.delete();
    for (int n = 0; n <= b.len; n++) begin
      line = beat_address(b, n) >> 6;
      if (n == 0 || line != b.run_line[b.run_line.size() - 1]) begin
        b.run_line.push_back(line);
        b.run_first.push_back(n);
        b.run_beats.push_back(1);
      end else begin
        last = b.run_beats.size() - 1;
        b.run_beats[last] = b.run_beats[last] + 1;
      end
    end
  endfunction

  function automatic logic [1:0] burst_status(axi_burst b);
    logic [1:0] status;
    status = RESP_OKAY;
    foreach (b.run_line[r]) status = worse(status, line_status(b.run_line[r]));
    return status;
  endfunction

  // mask and data of one line request of a write
  function automatic void run_contents(axi_burst b, int r, output logic [63:0] mask, output logic [511:0] data);
    logic [39:0] a;
    int chunk;
    mask = '0;
    data = '0;
    for (int n = b.run_first[r]; n < b.run_first[r] + b.run_beats[r]; n++) begin
      a = beat_address(b, n);
      chunk = a[5:4];
      for (int j = 0; j < 16; j++) begin
        if (n < b.strb.size() && b.strb[n][j]) begin
          mask[16 * chunk + j] = 1'b1;
          data[128 * chunk + 8 * j +: 8] = b.data[n][8 * j +: 8];
        end
      end
    end
  endfunction

  function automatic logic [511:0] merge_line(logic [511:0] old, logic [63:0] mask, logic [511:0] data);
    logic [511:0] value;
    value = old;
    for (int j = 0; j < 64; j++) if (mask[j]) value[8 * j +: 8] = data[8 * j +: 8];
    return value;
  endfunction

  // expectations the die checks its requests against
  class line_expect;
    axi_burst burst;
    int run;
  endclass

  int epoch = 0;
  axi_burst live [int];
  line_expect write_expect [logic [33:0]][$];
  line_expect read_order [logic [7:0]][$];
  line_expect write_order [logic [7:0]][$];
  int lines_reading [logic [33:0]];
  int lines_writing [logic [33:0]];
  logic [7:0] lines_writer [logic [33:0]];

  function automatic bit burst_conflicts(axi_burst b);
    foreach (b.run_line[r]) begin
      logic [33:0] line;
      line = b.run_line[r];
      if (b.write) begin
        if (lines_reading.exists(line)) return 1;
        if (lines_writing.exists(line) && lines_writer[line] != b.id) return 1;
      end else begin
        if (lines_writing.exists(line)) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void count_lines(axi_burst b);
    foreach (b.run_line[r]) begin
      logic [33:0] line;
      line = b.run_line[r];
      if (b.write) begin
        if (!lines_writing.exists(line)) lines_writing[line] = 0;
        lines_writing[line]++;
        lines_writer[line] = b.id;
      end else begin
        if (!lines_reading.exists(line)) lines_reading[line] = 0;
        lines_reading[line]++;
      end
    end
  endfunction

  function automatic void reserve_lines(axi_burst b);
    line_expect e;
    b.epoch = epoch;
    live[b.serial] = b;
    count_lines(b);
    foreach (b.run_line[r]) begin
      e = new();
      e.burst = b;
      e.run = r;
      if (b.write) begin
        write_expect[b.run_line[r]].push_back(e);
        write_order[b.id].push_back(e);
      end else begin
        read_order[b.id].push_back(e);
      end
    end
  endfunction

  function automatic void release_lines(axi_burst b);
    live.delete(b.serial);
    foreach (b.run_line[r]) begin
      logic [33:0] line;
      line = b.run_line[r];
      if (b.write) begin
        lines_writing[line]--;
        if (lines_writing[line] == 0) lines_writing.delete(line);
      end else begin
        lines_reading[line]--;
        if (lines_reading[line] == 0) lines_reading.delete(line);
      end
    end
  endfunction

  function automatic logic [33:0] expect_line(line_expect e);
    return e.burst.run_line[e.run];
  endfunction

  // IDs whose oldest line not yet at the die is this line, among bursts whose AW or AR was accepted
  function automatic void next_in_order(bit write, logic [33:0] line, output logic [7:0] ids[$]);
    ids.delete();
    if (write) begin
      foreach (write_order[id])
        if (write_order[id].size() > 0 && write_order[id][0].burst.issued != 0 && expect_line(write_order[id][0]) == line)
          ids.push_back(id);
    end else begin
      foreach (read_order[id])
        if (read_order[id].size() > 0 && read_order[id][0].burst.issued != 0 && expect_line(read_order[id][0]) == line)
          ids.push_back(id);
    end
  endfunction

  // where the line waits instead, for the message
  function automatic string places_in(line_expect waiting[$], logic [7:0] id, logic [33:0] line);
    string text;
    text = "";
    foreach (waiting[k])
      if (expect_line(waiting[k]) == line) text = {text, $sformatf(" ID %h position %0d (serial %0d);", id, k, waiting[k].burst.serial)};
    return text;
  endfunction

  function automatic string order_place(bit write, logic [33:0] line);
    string text;
    text = "";
    if (write) foreach (write_order[id]) text = {text, places_in(write_order[id], id, line)};
    else foreach (read_order[id]) text = {text, places_in(read_order[id], id, line)};
    return text == "" ? " no transfer asked for it" : text;
  endfunction

  // a link reset discards the transfers of older epochs, and lines they wrote take the die's contents
  function automatic void discard_epochs_before(int keep);
    axi_burst old [int];
    line_expect kept[$];
    old = live;
    lines_writing.delete();
    lines_writer.delete();
    lines_reading.delete();
    foreach (old[serial]) begin
      axi_burst b;
      b = old[serial];
      if (b.epoch < keep) begin
        if (b.write) begin
          foreach (b.run_line[r]) begin
            logic [33:0] line;
            line = b.run_line[r];
            model_memory[line] = die_line(line);
          end
        end
        live.delete(serial);
      end else begin
        count_lines(b);
      end
    end
    foreach (write_expect[line]) begin
      kept = write_expect[line].find(e) with (e.burst.epoch >= keep);
      write_expect[line] = kept;
    end
    foreach (read_order[id]) begin
      kept = read_order[id].find(e) with (e.burst.epoch >= keep);
      read_order[id] = kept;
    end
    foreach (write_order[id]) begin
      kept = write_order[id].find(e) with (e.burst.epoch >= keep);
      write_order[id] = kept;
    end
  endfunction

endpackage

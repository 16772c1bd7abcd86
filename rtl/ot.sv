module ot #(
  parameter int OT_ENTRIES = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  alloc_valid,
  input  logic                  alloc_kind,
  input  logic [7:0]            alloc_id,
  input  logic [1:0]            alloc_class,
  input  logic [5:0]            alloc_offset,
  input  logic [2:0]            alloc_size,
  input  logic [6:0]            alloc_beats,
  input  logic [5:0]            alloc_wrap,
  input  logic                  alloc_last,
  output logic                  alloc_ready_read,
  output logic                  alloc_ready_write,
  output logic [7:0]            alloc_tag,

  output logic                  chain_valid,
  output logic [7:0]            chain_tag,
  output logic                  chain_found,
  output logic [7:0]            chain_pred_tag,
  output logic [1:0]            chain_class,

  input  logic                  pick_valid,
  input  logic [7:0]            pick_tag,

  input  logic                  arrive_valid,
  input  logic [7:0]            arrive_tag,
  input  logic                  arrive_kind,
  input  logic [1:0]            arrive_status,
  input  logic [5:0]            arrive_rob_line,

  output logic [OT_ENTRIES-1:0] release_ready_read,
  output logic [OT_ENTRIES-1:0] release_ready_write,
  input  logic [OT_ENTRIES-1:0] release_select_read,
  input  logic [OT_ENTRIES-1:0] release_select_write,
  output logic [7:0]            release_read_id,
  output logic [1:0]            release_read_status,
  output logic [5:0]            release_read_rob_line,
  output logic [5:0]            release_read_offset,
  output logic [2:0]            release_read_size,
  output logic [6:0]            release_read_beats,
  output logic [5:0]            release_read_wrap,
  output logic                  release_read_last,
  output logic [7:0]            release_write_id,
  output logic [1:0]            release_write_status,
  output logic                  release_write_last,

  input  logic                  retire_read_valid,
  input  logic [7:0]            retire_read_tag,
  input  logic                  retire_write_valid,
  input  logic [7:0]            retire_write_tag,

  output logic                  ot_empty
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (OT_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int SLOTS = GROUPS * GROUP_SIZE;
  localparam int INDEX_BITS = $clog2(OT_ENTRIES);
  localparam logic [7:0] HELD_LIMIT = 8'(OT_ENTRIES - 1);

  function automatic logic [GROUP_SIZE-1:0] low_select(input logic [3:0] low);
    return GROUP_SIZE'(1) << low;
  endfunction

  // entry state, on the free-running clock
  logic [OT_ENTRIES-1:0] busy;
  logic [OT_ENTRIES-1:0] valid;
  logic [OT_ENTRIES-1:0] head;
  logic [OT_ENTRIES-1:0] tail;
  logic [OT_ENTRIES-1:0] picked;
  logic [OT_ENTRIES-1:0] arrived;
  logic [OT_ENTRIES-1:0] tail_match;

  // entry payload, behind the entry clock gates
  logic [OT_ENTRIES-1:0] entry_kind;
  logic [7:0]            entry_id [OT_ENTRIES];
  logic [1:0]            entry_class [OT_ENTRIES];
  logic [7:0]            entry_pred [OT_ENTRIES];
  logic                  entry_last [OT_ENTRIES];
  logic [5:0]            entry_offset [OT_ENTRIES];
  logic [2:0]            entry_size [OT_ENTRIES];
  logic [6:0]            entry_beats [OT_ENTRIES];
  logic [5:0]            entry_wrap [OT_ENTRIES];
  logic [1:0]            entry_status [OT_ENTRIES];
  logic [5:0]            entry_rob_line [OT_ENTRIES];

  // per-entry events
  logic [OT_ENTRIES-1:0] allocate_hit;
  logic [OT_ENTRIES-1:0] link_write;
  logic [OT_ENTRIES-1:0] retire_hit;
  logic [OT_ENTRIES-1:0] pick_hit;
  logic [OT_ENTRIES-1:0] arrive_hit;
  logic [OT_ENTRIES-1:0] tail_hit;
  logic [OT_ENTRIES-1:0] successor_hit;

  // free entry offer
  logic                  offer_valid;
  logic [GROUPS-1:0]     offer_group;
  logic [GROUP_SIZE-1:0] offer_low;
  logic [GROUPS-1:0]     candidate_valid;
  logic [3:0]            candidate_index [GROUPS];
  logic [SLOTS-1:0]      free_slots;
  logic                  next_found;
  logic [7:0]            next_tag;
  logic                  next_offer_valid;
  logic [7:0]            read_held;
  logic [7:0]            write_held;
  logic [7:0]            read_held_next;
  logic [7:0]            write_held_next;

  // compare stage
  logic                  compare_valid;
  logic [7:0]            compare_tag;
  logic                  compare_kind;
  logic [7:0]            compare_id;
  logic [1:0]            compare_class;
  logic [5:0]            compare_offset;
  logic [2:0]            compare_size;
  logic [6:0]            compare_beats;
  logic [5:0]            compare_wrap;
  logic                  compare_last;

  // link stage
  logic                  link_valid;
  logic [7:0]            link_tag;
  logic                  link_kind;
  logic [7:0]            link_id;
  logic [1:0]            link_class;
  logic [5:0]            link_offset;
  logic [2:0]            link_size;
  logic [6:0]            link_beats;
  logic [5:0]            link_wrap;
  logic                  link_last;
  logic                  follows_now;
  logic                  follows_previous;
  logic [OT_ENTRIES-1:0] table_match;
  logic                  table_found;
  logic [7:0]            table_pred;
  logic [1:0]            table_class;
  logic                  table_picked;
  logic                  found;
  logic [7:0]            pred;
  logic [1:0]            effective_class;

  // offer candidates per group
  always_comb begin
    free_slots = '0;
    for (int i = 0; i < OT_ENTRIES; i++) begin
      free_slots[i] = !busy[i] && !(offer_group[i / GROUP_SIZE] && offer_low[i % GROUP_SIZE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        candidate_index[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        candidate_valid[g] <= |free_slots[g*GROUP_SIZE +: GROUP_SIZE];
        candidate_index[g] <= '0;
        for (int j = GROUP_SIZE - 1; j >= 0; j--) begin
          if (free_slots[g*GROUP_SIZE + j]) begin
            candidate_index[g] <= 4'(j);
          end
        end
      end
    end
  end

  // next offer
  // the tag on offer is skipped, because the candidate of its group may predate its allocation.
  always_comb begin
    next_found = 1'b0;
    next_tag = alloc_tag;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (candidate_valid[g] && !(offer_group[g] && candidate_index[g] == alloc_tag[3:0])) begin
        next_found = 1'b1;
        next_tag = {4'(g), candidate_index[g]};
      end
    end
    next_offer_valid = (!offer_valid || alloc_valid) ? next_found : offer_valid;
  end

  // reservation counts
  always_comb begin
    read_held_next = read_held + 8'(alloc_valid && !alloc_kind) - 8'(retire_read_valid);
    write_held_next = write_held + 8'(alloc_valid && alloc_kind) - 8'(retire_write_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      alloc_tag <= '0;
      offer_group <= '0;
      offer_low <= '0;
      read_held <= '0;
      write_held <= '0;
      alloc_ready_read <= 1'b0;
      alloc_ready_write <= 1'b0;
      ot_empty <= 1'b1;
    end else begin
      if (!offer_valid || alloc_valid) begin
        offer_valid <= next_found;
        alloc_tag <= next_tag;
        for (int g = 0; g < GROUPS; g++) begin
          offer_group[g] <= next_found && next_tag[7:4] == 4'(g);
        end
        offer_low <= low_select(next_tag[3:0]);
      end
      read_held <= read_held_next;
      write_held <= write_held_next;
      alloc_ready_read <= next_offer_valid && read_held_next < HELD_LIMIT;
      alloc_ready_write <= next_offer_valid && write_held_next < HELD_LIMIT;
      ot_empty <= !(|busy) && !alloc_valid;
    end
  end

  // compare and link stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      link_valid <= 1'b0;
      follows_previous <= 1'b0;
    end else begin
      compare_valid <= alloc_valid;
      link_valid <= compare_valid;
      follows_previous <= follows_now;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag <= alloc_tag;
    compare_kind <= alloc_kind;
    compare_id <= alloc_id;
    compare_class <= alloc_class;
    compare_offset <= alloc_offset;
    compare_size <= alloc_size;
    compare_beats <= alloc_beats;
    compare_wrap <= alloc_wrap;
    compare_last <= alloc_last;
    link_tag <= compare_tag;
    link_kind <= compare_kind;
    link_id <= compare_id;
    link_class <= compare_class;
    link_offset <= compare_offset;
    link_size <= compare_size;
    link_beats <= compare_beats;
    link_wrap <= compare_wrap;
    link_last <= compare_last;
  end

  // the line behind the one being linked has not seen it in the table
  assign follows_now = compare_valid && link_valid && compare_kind == link_kind && compare_id == link_id;

  // tail match encode
  // the new line is linked two cycles after its compare, too late to see a retire of its tail in
  // the last cycle (that entry is already invalid) or in this one, so both are masked and the line
  // becomes head at once.
  always_comb begin
    table_match = tail_match & valid & ~retire_hit;
    table_found = |table_match;
    table_pred = '0;
    table_class = '0;
    table_picked = 1'b0;
    for (int i = 0; i < OT_ENTRIES; i++) begin
      table_pred = table_pred | (table_match[i] ? 8'(i) : 8'd0);
      table_class = table_class | (table_match[i] ? entry_class[i] : 2'd0);
      table_picked = table_picked | (table_match[i] & picked[i]);
    end
    found = follows_previous || table_found;
    pred = follows_previous ? chain_tag : table_pred;
    if (follows_previous) begin
      effective_class = chain_class;
    end else if (table_found && !table_picked) begin
      effective_class = table_class;
    end else begin
      effective_class = link_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_tag <= '0;
      chain_found <= 1'b0;
      chain_pred_tag <= '0;
      chain_class <= '0;
    end else begin
      chain_valid <= link_valid;
      chain_tag <= link_tag;
      chain_found <= found;
      chain_pred_tag <= pred;
      chain_class <= effective_class;
    end
  end

  // copies near the entries
  // each group has its own copies, kept apart in synthesis, so that no broadcast fans out to the
  // whole table in the cycle of its compare.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* keep = "true" *) logic                  compare_valid_copy;
    (* keep = "true" *) logic                  compare_kind_copy;
    (* keep = "true" *) logic [7:0]            compare_id_copy;
    (* keep = "true" *) logic                  link_hit_copy;
    (* keep = "true" *) logic [GROUP_SIZE-1:0] link_low_copy;
    (* keep = "true" *) logic                  read_retire_valid_copy;
    (* keep = "true" *) logic [INDEX_BITS-1:0] read_retire_tag_copy;
    (* keep = "true" *) logic                  read_retire_hit_copy;
    (* keep = "true" *) logic [GROUP_SIZE-1:0] read_retire_low_copy;
    (* keep = "true" *) logic                  write_retire_valid_copy;
    (* keep = "true" *) logic [INDEX_BITS-1:0] write_retire_tag_copy;
    (* keep = "true" *) logic                  write_retire_hit_copy;
    (* keep = "true" *) logic [GROUP_SIZE-1:0] write_retire_low_copy;
    (* keep = "true" *) logic                  pick_hit_copy;
    (* keep = "true" *) logic [GROUP_SIZE-1:0] pick_low_copy;
    (* keep = "true" *) logic                  arrive_hit_copy;
    (* keep = "true" *) logic [GROUP_SIZE-1:0] arrive_low_copy;
    (* keep = "true" *) logic [1:0]            arrive_status_copy;
    (* keep = "true" *) logic [5:0]            arrive_rob_line_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        compare_valid_copy <= 1'b0;
        link_hit_copy <= 1'b0;
        read_retire_valid_copy <= 1'b0;
        read_retire_hit_copy <= 1'b0;
        write_retire_valid_copy <= 1'b0;
        write_retire_hit_copy <= 1'b0;
        pick_hit_copy <= 1'b0;
        arrive_hit_copy <= 1'b0;
      end else begin
        compare_valid_copy <= alloc_valid;
        link_hit_copy <= compare_valid && compare_tag[7:4] == 4'(g);
        read_retire_valid_copy <= retire_read_valid;
        read_retire_hit_copy <= retire_read_valid && retire_read_tag[7:4] == 4'(g);
        write_retire_valid_copy <= retire_write_valid;
        write_retire_hit_copy <= retire_write_valid && retire_write_tag[7:4] == 4'(g);
        pick_hit_copy <= pick_valid && pick_tag[7:4] == 4'(g);
        arrive_hit_copy <= arrive_valid && arrive_tag[7:4] == 4'(g);
      end
    end

    always_ff @(posedge clk) begin
      compare_kind_copy <= alloc_kind;
      compare_id_copy <= alloc_id;
      link_low_copy <= low_select(compare_tag[3:0]);
      read_retire_tag_copy <= retire_read_tag[INDEX_BITS-1:0];
      read_retire_low_copy <= low_select(retire_read_tag[3:0]);
      write_retire_tag_copy <= retire_write_tag[INDEX_BITS-1:0];
      write_retire_low_copy <= low_select(retire_write_tag[3:0]);
      pick_low_copy <= low_select(pick_tag[3:0]);
      arrive_low_copy <= low_select(arrive_tag[3:0]);
      arrive_status_copy <= arrive_status;
      arrive_rob_line_copy <= arrive_rob_line;
    end
  end

  // entries
  for (genvar i = 0; i < OT_ENTRIES; i++) begin : entry
    localparam int G = i / GROUP_SIZE;
    localparam int J = i % GROUP_SIZE;

    logic       link_clock;
    logic       arrive_clock;
    logic       kind_q;
    logic [7:0] id_q;
    logic [1:0] class_q;
    logic [INDEX_BITS-1:0] pred_q;
    logic       last_q;
    logic [5:0] offset_q;
    logic [2:0] size_q;
    logic [6:0] beats_q;
    logic [5:0] wrap_q;
    logic [1:0] status_q;
    logic [5:0] rob_line_q;

    assign allocate_hit[i] = alloc_valid && offer_group[G] && offer_low[J];
    assign link_write[i] = group[G].link_hit_copy && group[G].link_low_copy[J];
    assign retire_hit[i] = (group[G].read_retire_hit_copy && group[G].read_retire_low_copy[J])
                        || (group[G].write_retire_hit_copy && group[G].write_retire_low_copy[J]);
    assign pick_hit[i] = group[G].pick_hit_copy && group[G].pick_low_copy[J];
    assign arrive_hit[i] = group[G].arrive_hit_copy && group[G].arrive_low_copy[J];

    assign tail_hit[i] = group[G].compare_valid_copy && tail[i]
                      && kind_q == group[G].compare_kind_copy && id_q == group[G].compare_id_copy;

    assign successor_hit[i] = valid[i] && !head[i]
                           && (kind_q ? group[G].write_retire_valid_copy && pred_q == group[G].write_retire_tag_copy
                                      : group[G].read_retire_valid_copy && pred_q == group[G].read_retire_tag_copy);

    // fields written when the line is linked
    // the fields written at arrival have a gate of their own, which saves a hold multiplexer on every
    // field written at link time.
    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write[i]),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    always_ff @(posedge link_clock) begin
      kind_q <= link_kind;
      id_q <= link_id;
      class_q <= effective_class;
      pred_q <= pred[INDEX_BITS-1:0];
      last_q <= link_last;
      offset_q <= link_offset;
      size_q <= link_size;
      beats_q <= link_beats;
      wrap_q <= link_wrap;
    end

    // fields written when the response arrives
    clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (arrive_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (arrive_clock)
    );

    always_ff @(posedge arrive_clock) begin
      status_q <= group[G].arrive_status_copy;
      rob_line_q <= group[G].arrive_rob_line_copy;
    end

    assign entry_kind[i] = kind_q;
    assign entry_id[i] = id_q;
    assign entry_class[i] = class_q;
    assign entry_pred[i] = 8'(pred_q);
    assign entry_last[i] = last_q;
    assign entry_offset[i] = offset_q;
    assign entry_size[i] = size_q;
    assign entry_beats[i] = beats_q;
    assign entry_wrap[i] = wrap_q;
    assign entry_status[i] = status_q;
    assign entry_rob_line[i] = rob_line_q;
  end

  // entry state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      valid <= '0;
      head <= '0;
      tail <= '0;
      picked <= '0;
      arrived <= '0;
      tail_match <= '0;
    end else begin
      busy <= allocate_hit | (busy & ~retire_hit);
      valid <= link_write | (valid & ~retire_hit);
      tail <= (link_write & {OT_ENTRIES{!follows_now}}) | (tail & ~tail_hit & ~retire_hit & ~link_write);
      head <= (link_write & {OT_ENTRIES{!found}}) | (head & ~link_write) | successor_hit;
      picked <= (picked | pick_hit) & ~link_write;
      arrived <= (arrived | arrive_hit) & ~link_write;
      tail_match <= tail_hit;
    end
  end

  // release to resp
  assign release_ready_read = valid & head & arrived & ~entry_kind;
  assign release_ready_write = valid & head & arrived & entry_kind;

  always_comb begin
    release_read_id = '0;
    release_read_status = '0;
    release_read_rob_line = '0;
    release_read_offset = '0;
    release_read_size = '0;
    release_read_beats = '0;
    release_read_wrap = '0;
    release_read_last = 1'b0;
    release_write_id = '0;
    release_write_status = '0;
    release_write_last = 1'b0;
    for (int i = 0; i < OT_ENTRIES; i++) begin
      release_read_id = release_read_id | ({8{release_select_read[i]}} & entry_id[i]);
      release_read_status = release_read_status | ({2{release_select_read[i]}} & entry_status[i]);
      release_read_rob_line = release_read_rob_line | ({6{release_select_read[i]}} & entry_rob_line[i]);
      release_read_offset = release_read_offset | ({6{release_select_read[i]}} & entry_offset[i]);
      release_read_size = release_read_size | ({3{release_select_read[i]}} & entry_size[i]);
      release_read_beats = release_read_beats | ({7{release_select_read[i]}} & entry_beats[i]);
      release_read_wrap = release_read_wrap | ({6{release_select_read[i]}} & entry_wrap[i]);
      release_read_last = release_read_last | (release_select_read[i] & entry_last[i]);
      release_write_id = release_write_id | ({8{release_select_write[i]}} & entry_id[i]);
      release_write_status = release_write_status | ({2{release_select_write[i]}} & entry_status[i]);
      release_write_last = release_write_last | (release_select_write[i] & entry_last[i]);
    end
  end

  // same-ID order checks
  // the functions take every value as an argument, so that they see the sampled values.
  logic [OT_ENTRIES*8-1:0] entry_id_flat;

  for (genvar i = 0; i < OT_ENTRIES; i++) begin : flat
    assign entry_id_flat[i*8 +: 8] = entry_id[i];
  end

  function automatic int same_key_tails(input logic [OT_ENTRIES-1:0] tails, input logic [OT_ENTRIES-1:0] kinds,
                                        input logic [OT_ENTRIES*8-1:0] ids, input logic kind, input logic [7:0] id);
    int count = 0;
    for (int j = 0; j < OT_ENTRIES; j++) begin
      if (tails[j] && kinds[j] == kind && ids[j*8 +: 8] == id) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic pred_matches(input logic [OT_ENTRIES-1:0] valids, input logic [OT_ENTRIES-1:0] kinds,
                                        input logic [OT_ENTRIES*8-1:0] ids, input logic [7:0] pred_tag,
                                        input logic kind, input logic [7:0] id);
    int p = int'(pred_tag);
    return p < OT_ENTRIES && valids[p] && kinds[p] == kind && ids[p*8 +: 8] == id;
  endfunction

  function automatic logic kind_matches(input logic [OT_ENTRIES-1:0] kinds, input logic [7:0] tag, input logic kind);
    int p = int'(tag);
    return p < OT_ENTRIES && kinds[p] == kind;
  endfunction

  for (genvar i = 0; i < OT_ENTRIES; i++) begin : check
    assert property (@(posedge clk) disable iff (!rst_n)
        (valid[i] && !head[i]) |-> pred_matches(valid, entry_kind, entry_id_flat, entry_pred[i], entry_kind[i], entry_id[i]))
      else $error("ot: entry %0d is not head and has no valid predecessor of its kind and ID", i);
    assert property (@(posedge clk) disable iff (!rst_n)
        tail[i] |-> (valid[i] && same_key_tails(tail, entry_kind, entry_id_flat, entry_kind[i], entry_id[i]) == 1))
      else $error("ot: entry %0d shares its tail flag with another entry of its kind and ID", i);
    assert property (@(posedge clk) disable iff (!rst_n) allocate_hit[i] |-> !busy[i])
      else $error("ot: entry %0d allocated while busy", i);
    assert property (@(posedge clk) disable iff (!rst_n) (pick_hit[i] || arrive_hit[i]) |-> valid[i])
      else $error("ot: pick or arrival for entry %0d, which is not valid", i);
    assert property (@(posedge clk) disable iff (!rst_n) retire_hit[i] |-> (valid[i] && head[i] && arrived[i]))
      else $error("ot: entry %0d retired before it was head and arrived", i);
  end

  assert property (@(posedge clk) disable iff (!rst_n) arrive_valid |-> kind_matches(entry_kind, arrive_tag, arrive_kind))
    else $error("ot: arrival of the wrong kind for tag %0d", arrive_tag);
  assert property (@(posedge clk) disable iff (!rst_n) alloc_valid |-> (alloc_kind ? alloc_ready_write : alloc_ready_read))
    else $error("ot: allocation while not ready");

endmodule

module resp #(
  parameter int OT_ENTRIES = 128
) (
  input  logic                  clk,
  input  logic                  unit_clk,
  input  logic                  rst_n,
  input  logic                  link_up,

  input  logic [OT_ENTRIES-1:0] release_ready_read,
  input  logic [OT_ENTRIES-1:0] release_ready_write,
  output logic [OT_ENTRIES-1:0] release_select_read,
  output logic [OT_ENTRIES-1:0] release_select_write,
  input  logic [7:0]            release_read_id,
  input  logic [1:0]            release_read_status,
  input  logic [5:0]            release_read_rob_line,
  input  logic [5:0]            release_read_offset,
  input  logic [2:0]            release_read_size,
  input  logic [6:0]            release_read_beats,
  input  logic [5:0]            release_read_wrap,
  input  logic                  release_read_last,
  input  logic [7:0]            release_write_id,
  input  logic [1:0]            release_write_status,
  input  logic                  release_write_last,
  output logic                  retire_read_valid,
  output logic [7:0]            retire_read_tag,
  output logic                  retire_write_valid,
  output logic [7:0]            retire_write_tag,

  output logic                  rob_rd_valid,
  output logic [5:0]            rob_rd_line,
  output logic [1:0]            rob_rd_beat,
  output logic                  rob_rd_load,
  input  logic [127:0]          rob_rd_data,
  output logic                  rob_release_valid,
  output logic [5:0]            rob_release_line,

  output logic [7:0]            axi_rid,
  output logic [127:0]          axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,

  output logic [7:0]            axi_bid,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,

  output logic                  resp_idle
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (OT_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int SLOTS = GROUPS * GROUP_SIZE;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] status;
    logic [5:0] rob_line;
    logic [5:0] offset;
    logic [2:0] size;
    logic [6:0] beats;
    logic [5:0] wrap;
    logic       last;
  } read_line_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] status;
    logic       last;
  } write_line_t;

  // round robin, from the pointer up
  function automatic logic [4:0] round_robin(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] upper;
    logic        upper_found;
    logic [3:0]  upper_index;
    logic        any_found;
    logic [3:0]  any_index;
    upper = request & (16'hFFFF << pointer);
    upper_found = 1'b0;
    upper_index = '0;
    any_found = 1'b0;
    any_index = '0;
    for (int j = 15; j >= 0; j--) begin
      if (upper[j]) begin
        upper_found = 1'b1;
        upper_index = 4'(j);
      end
      if (request[j]) begin
        any_found = 1'b1;
        any_index = 4'(j);
      end
    end
    return {any_found, upper_found ? upper_index : any_index};
  endfunction

  // release selection, one selector per kind
  logic [SLOTS-1:0] ready_slots [2];
  logic [SLOTS-1:0] taken;
  logic [1:0]       room;
  logic [1:0]       select_valid;
  logic [7:0]       select_tag [2];
  logic [SLOTS-1:0] select_onehot [2];
  logic [SLOTS-1:0] load_onehot [2];

  assign ready_slots[0] = SLOTS'(release_ready_read);
  assign ready_slots[1] = SLOTS'(release_ready_write);

  for (genvar k = 0; k < 2; k++) begin : selector
    logic [SLOTS-1:0]  request;
    logic [GROUPS-1:0] candidate_valid;
    logic [3:0]        candidate_index [GROUPS];
    logic [3:0]        entry_pointer [GROUPS];
    logic [GROUPS-1:0] last_group;
    logic [3:0]        group_pointer;
    logic [15:0]       group_request;
    logic [4:0]        group_choice;
    logic [3:0]        chosen_index;
    logic              load;
    logic [SLOTS-1:0]  expand;

    assign request = ready_slots[k] & ~taken;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        candidate_valid <= '0;
        for (int g = 0; g < GROUPS; g++) begin
          candidate_index[g] <= '0;
          entry_pointer[g] <= '0;
        end
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          {candidate_valid[g], candidate_index[g]} <= round_robin(request[g*GROUP_SIZE +: GROUP_SIZE], entry_pointer[g]);
          if (load && group_choice[3:0] == 4'(g)) begin
            entry_pointer[g] <= candidate_index[g] + 4'd1;
          end
        end
      end
    end

    // a group chosen at the last edge still shows that candidate, so it sits out one cycle.
    always_comb begin
      group_request = '0;
      group_request[GROUPS-1:0] = candidate_valid & ~last_group;
    end

    assign group_choice = round_robin(group_request, group_pointer);
    assign load = group_choice[4] && room[k];

    always_comb begin
      expand = '0;
      chosen_index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_choice[3:0] == 4'(g)) begin
          expand[g*GROUP_SIZE +: GROUP_SIZE] = GROUP_SIZE'(1) << candidate_index[g];
          chosen_index = candidate_index[g];
        end
      end
    end

    assign load_onehot[k] = load ? expand : '0;

    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        select_valid[k] <= 1'b0;
        select_tag[k] <= '0;
        select_onehot[k] <= '0;
        last_group <= '0;
        group_pointer <= '0;
      end else begin
        select_valid[k] <= load;
        select_onehot[k] <= load_onehot[k];
        for (int g = 0; g < GROUPS; g++) begin
          last_group[g] <= load && group_choice[3:0] == 4'(g);
        end
        if (load) begin
          select_tag[k] <= {group_choice[3:0], chosen_index};
          group_pointer <= group_choice[3:0] + 4'd1;
        end
      end
    end
  end

  // taken until the retire clears the entry
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= (taken & (ready_slots[0] | ready_slots[1])) | load_onehot[0] | load_onehot[1];
    end
  end

  assign release_select_read = select_onehot[0][OT_ENTRIES-1:0];
  assign release_select_write = select_onehot[1][OT_ENTRIES-1:0];

  // retire at selection
  // the entry is copied out in the cycle of its selection, and its successor must be head in time to
  // follow without a bubble, so the selection is the retire broadcast to the table.
  assign retire_read_valid = select_valid[0];
  assign retire_read_tag = select_tag[0];
  assign retire_write_valid = select_valid[1];
  assign retire_write_tag = select_tag[1];

  // read line queue
  read_line_t  read_queue [2];
  logic [1:0]  read_count;
  read_line_t  read_incoming;
  logic        read_pop;

  assign read_incoming = '{id: release_read_id, status: release_read_status, rob_line: release_read_rob_line,
                           offset: release_read_offset, size: release_read_size, beats: release_read_beats,
                           wrap: release_read_wrap, last: release_read_last};
  assign room[0] = read_count == 2'd0 || (read_count == 2'd1 && !select_valid[0]);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 2'(select_valid[0]) - 2'(read_pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (select_valid[0] && read_pop) begin
      if (read_count == 2'd1) begin
        read_queue[0] <= read_incoming;
      end else begin
        read_queue[0] <= read_queue[1];
        read_queue[1] <= read_incoming;
      end
    end else if (select_valid[0]) begin
      if (read_count == 2'd0) begin
        read_queue[0] <= read_incoming;
      end else begin
        read_queue[1] <= read_incoming;
      end
    end else if (read_pop) begin
      read_queue[0] <= read_queue[1];
    end
  end

  // current line, one beat a cycle
  logic       current_valid;
  logic [7:0] current_id;
  logic [1:0] current_status;
  logic [5:0] current_rob_line;
  logic [5:0] current_address;
  logic [2:0] current_size;
  logic [5:0] current_wrap;
  logic [6:0] current_remaining;
  logic       current_last;
  logic       current_final;
  logic       issue;
  logic [5:0] step;
  logic [5:0] wrap_mask;
  logic [5:0] increment;
  logic [5:0] next_address;

  // beat pipeline: address, memory, data
  logic       beat_valid;
  logic [5:0] beat_line;
  logic [1:0] beat_chunk;
  logic [7:0] beat_id;
  logic [1:0] beat_status;
  logic       beat_last;
  logic       beat_line_end;
  logic       memory_valid;
  logic [7:0] memory_id;
  logic [1:0] memory_status;
  logic       memory_last;
  logic       data_valid;
  logic [7:0] data_id;
  logic [1:0] data_status;
  logic       data_last;
  logic       read_fire;
  logic       memory_move;
  logic       data_push;

  // r skid
  logic         r_skid_valid;
  logic [7:0]   r_skid_id;
  logic [127:0] r_skid_data;
  logic [1:0]   r_skid_resp;
  logic         r_skid_last;
  logic         r_open;

  assign data_push = data_valid && !r_skid_valid && link_up;
  assign memory_move = memory_valid && (!data_valid || data_push);
  assign read_fire = beat_valid && (!memory_valid || memory_move);
  assign issue = current_valid && (!beat_valid || read_fire);
  assign current_final = current_remaining == 7'd1;
  assign read_pop = read_count != 2'd0 && (!current_valid || (issue && current_final));

  // beat address walk
  always_comb begin
    step = 6'd1 << current_size;
    wrap_mask = (current_wrap == 6'd0) ? 6'h3F : current_wrap;
    increment = (current_address & ~(step - 6'd1)) + step;
    next_address = (current_address & ~wrap_mask) | (increment & wrap_mask);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (read_pop) begin
      current_valid <= 1'b1;
    end else if (issue && current_final) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_pop) begin
      current_id <= read_queue[0].id;
      current_status <= read_queue[0].status;
      current_rob_line <= read_queue[0].rob_line;
      current_address <= read_queue[0].offset;
      current_size <= read_queue[0].size;
      current_wrap <= read_queue[0].wrap;
      current_remaining <= read_queue[0].beats;
      current_last <= read_queue[0].last;
    end else if (issue) begin
      current_address <= next_address;
      current_remaining <= current_remaining - 7'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      memory_valid <= 1'b0;
      data_valid <= 1'b0;
      rob_release_valid <= 1'b0;
    end else begin
      if (issue) begin
        beat_valid <= 1'b1;
      end else if (read_fire) begin
        beat_valid <= 1'b0;
      end
      if (read_fire) begin
        memory_valid <= 1'b1;
      end else if (memory_move) begin
        memory_valid <= 1'b0;
      end
      if (memory_move) begin
        data_valid <= 1'b1;
      end else if (data_push) begin
        data_valid <= 1'b0;
      end
      rob_release_valid <= read_fire && beat_line_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      beat_line <= current_rob_line;
      beat_chunk <= current_address[5:4];
      beat_id <= current_id;
      beat_status <= current_status;
      beat_last <= current_last && current_final;
      beat_line_end <= current_final;
    end
    if (read_fire) begin
      memory_id <= beat_id;
      memory_status <= beat_status;
      memory_last <= beat_last;
      rob_release_line <= beat_line;
    end
    if (memory_move) begin
      data_id <= memory_id;
      data_status <= memory_status;
      data_last <= memory_last;
    end
  end

  assign rob_rd_valid = read_fire;
  assign rob_rd_line = beat_line;
  assign rob_rd_beat = beat_chunk;
  assign rob_rd_load = memory_move;

  // r output and skid
  assign r_open = !axi_rvalid || axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rid <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
      r_skid_valid <= 1'b0;
    end else if (r_open) begin
      axi_rvalid <= r_skid_valid || data_push;
      if (r_skid_valid || data_push) begin
        axi_rid <= r_skid_valid ? r_skid_id : data_id;
        axi_rresp <= r_skid_valid ? r_skid_resp : data_status;
        axi_rlast <= r_skid_valid ? r_skid_last : data_last;
      end
      r_skid_valid <= 1'b0;
    end else if (data_push) begin
      r_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r_open) begin
      axi_rdata <= r_skid_valid ? r_skid_data : rob_rd_data;
    end
    if (!r_open && data_push) begin
      r_skid_id <= data_id;
      r_skid_data <= rob_rd_data;
      r_skid_resp <= data_status;
      r_skid_last <= data_last;
    end
  end

  // write line queue
  write_line_t write_queue [2];
  logic [1:0]  write_count;
  write_line_t write_incoming;
  logic        write_pop;

  assign write_incoming = '{id: release_write_id, status: release_write_status, last: release_write_last};
  assign room[1] = write_count == 2'd0 || (write_count == 2'd1 && !select_valid[1]);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 2'(select_valid[1]) - 2'(write_pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (select_valid[1] && write_pop) begin
      if (write_count == 2'd1) begin
        write_queue[0] <= write_incoming;
      end else begin
        write_queue[0] <= write_queue[1];
        write_queue[1] <= write_incoming;
      end
    end else if (select_valid[1]) begin
      if (write_count == 2'd0) begin
        write_queue[0] <= write_incoming;
      end else begin
        write_queue[1] <= write_incoming;
      end
    end else if (write_pop) begin
      write_queue[0] <= write_queue[1];
    end
  end

  // worst status of the burst so far, per ID
  logic [1:0] worst [256];
  logic       table_valid;
  logic [7:0] table_id;
  logic [1:0] table_status;
  logic       table_last;
  logic [1:0] table_old;
  logic [1:0] table_worst;
  logic       table_done;
  logic       b_push;

  logic       b_skid_valid;
  logic [7:0] b_skid_id;
  logic [1:0] b_skid_resp;
  logic       b_open;

  assign table_worst = (table_status > table_old) ? table_status : table_old;
  assign b_push = table_valid && table_last && !b_skid_valid && link_up;
  assign table_done = table_valid && (!table_last || b_push);
  assign write_pop = write_count != 2'd0 && (!table_valid || table_done);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      for (int n = 0; n < 256; n++) begin
        worst[n] <= '0;
      end
    end else begin
      if (write_pop) begin
        table_valid <= 1'b1;
      end else if (table_done) begin
        table_valid <= 1'b0;
      end
      if (table_done) begin
        worst[table_id] <= table_last ? 2'b00 : table_worst;
      end
    end
  end

  // table read, bypassing the line ahead
  always_ff @(posedge unit_clk) begin
    if (write_pop) begin
      table_id <= write_queue[0].id;
      table_status <= write_queue[0].status;
      table_last <= write_queue[0].last;
      if (table_valid && table_id == write_queue[0].id) begin
        table_old <= table_last ? 2'b00 : table_worst;
      end else begin
        table_old <= worst[write_queue[0].id];
      end
    end
  end

  // b output and skid
  assign b_open = !axi_bvalid || axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= '0;
      b_skid_valid <= 1'b0;
    end else if (b_open) begin
      axi_bvalid <= b_skid_valid || b_push;
      if (b_skid_valid || b_push) begin
        axi_bid <= b_skid_valid ? b_skid_id : table_id;
        axi_bresp <= b_skid_valid ? b_skid_resp : table_worst;
      end
      b_skid_valid <= 1'b0;
    end else if (b_push) begin
      b_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!b_open && b_push) begin
      b_skid_id <= table_id;
      b_skid_resp <= table_worst;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_idle <= 1'b1;
    end else begin
      resp_idle <= !(|select_valid) && read_count == 2'd0 && !current_valid && !beat_valid && !memory_valid
                && !data_valid && !axi_rvalid && !r_skid_valid && write_count == 2'd0 && !table_valid
                && !axi_bvalid && !b_skid_valid;
    end
  end

  assert property (@(posedge unit_clk) disable iff (!rst_n) !(read_count == 2'd2 && select_valid[0] && !read_pop))
    else $error("resp: read line queue overflow");
  assert property (@(posedge unit_clk) disable iff (!rst_n) !(write_count == 2'd2 && select_valid[1] && !write_pop))
    else $error("resp: write line queue overflow");

endmodule

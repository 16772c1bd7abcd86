module axi_split #(
  parameter bit BYPASS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        burst_valid,
  input  logic [7:0]  burst_id,
  input  logic [39:0] burst_addr,
  input  logic [7:0]  burst_len,
  input  logic [2:0]  burst_size,
  input  logic [1:0]  burst_type,
  input  logic [1:0]  burst_class,
  output logic        burst_ready,

  output logic        line_valid,
  output logic [7:0]  line_id,
  output logic [1:0]  line_class,
  output logic [33:0] line_addr,
  output logic [5:0]  line_offset,
  output logic [2:0]  line_size,
  output logic [6:0]  line_beats,
  output logic [5:0]  line_wrap,
  output logic        line_last,
  input  logic        line_take,

  output logic        idle
);

  // burst being split
  logic        active;
  logic        first;
  logic        single;
  logic [33:0] current_line;
  logic [5:0]  current_offset;
  logic [8:0]  remaining;
  logic [6:0]  per_line;
  logic [6:0]  first_available;
  logic [1:0]  wrap_lines;
  logic [5:0]  wrap_mask;
  logic [7:0]  id;
  logic [1:0]  class_q;
  logic [2:0]  size;

  // two line descriptions ahead of the allocation, so a take never reaches the split
  logic [1:0]  slot_full;
  logic        slot_write;
  logic        slot_read;
  logic [7:0]  slot_id [2];
  logic [1:0]  slot_class [2];
  logic [33:0] slot_addr [2];
  logic [5:0]  slot_offset [2];
  logic [2:0]  slot_size [2];
  logic [6:0]  slot_beats [2];
  logic [5:0]  slot_wrap [2];
  logic        slot_last [2];

  // decode of a new burst
  logic [6:0]  new_per_line;
  logic [5:0]  new_slot;
  logic [6:0]  new_first_available;
  logic        new_wrap;
  logic [11:0] new_shifted;
  logic        new_single;
  logic [1:0]  new_wrap_lines;
  logic [5:0]  new_wrap_mask;
  logic [5:0]  low_ones;

  // next line
  logic [6:0]  available;
  logic        last;
  logic [6:0]  beats;
  logic [33:0] incremented;
  logic [33:0] next_line;
  logic        emit;
  logic        load;
  logic        start;
  logic        bypass;
  logic        store;
  logic        pop;

  // a legal wrap length is one less than a power of two, so the shifted length gives the container
  always_comb begin
    new_per_line = 7'd64 >> burst_size;
    new_slot = burst_addr[5:0] >> burst_size;
    new_first_available = new_per_line - {1'b0, new_slot};
    new_wrap = burst_type == 2'b10;
    new_shifted = {8'd0, burst_len[3:0]} << burst_size;
    low_ones = ~(6'h3f << burst_size);
    new_single = new_wrap && new_shifted[11:6] == 6'd0;
    new_wrap_lines = 2'b00;
    if (new_wrap && new_shifted[7]) begin
      new_wrap_lines = 2'b11;
    end else if (new_wrap && new_shifted[6]) begin
      new_wrap_lines = 2'b01;
    end
    new_wrap_mask = 6'd0;
    if (new_single) begin
      new_wrap_mask = new_shifted[5:0] | low_ones;
    end
  end

  always_comb begin
    available = first ? first_available : per_line;
    last = single || remaining <= {2'b00, available};
    beats = last ? remaining[6:0] : available;
    incremented = current_line + 34'd1;
    next_line = incremented;
    if (wrap_lines != 2'b00) begin
      next_line = {current_line[33:2], (current_line[1:0] & ~wrap_lines) | (incremented[1:0] & wrap_lines)};
    end
  end

  assign emit = active & ~&slot_full;

  // with BYPASS the line being emitted is offered at once while both slots are empty, and a take
  // in that cycle keeps it out of the slots
  assign bypass = BYPASS & active & ~|slot_full;
  assign store = emit & ~(bypass & line_take);
  assign pop = line_take & ~bypass;
  assign load = ~active | (emit & last);
  assign start = load & burst_valid;
  assign burst_ready = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= burst_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first <= 1'b1;
      single <= new_single;
      current_line <= burst_addr[39:6];
      current_offset <= burst_addr[5:0];
      remaining <= {1'b0, burst_len} + 9'd1;
      per_line <= new_per_line;
      first_available <= new_first_available;
      wrap_lines <= new_wrap_lines;
      wrap_mask <= new_wrap_mask;
      id <= burst_id;
      class_q <= burst_class;
      size <= burst_size;
    end else if (emit) begin
      first <= 1'b0;
      current_line <= next_line;
      current_offset <= 6'd0;
      remaining <= remaining - {2'b00, available};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (store && slot_write == i[0]) begin
          slot_full[i] <= 1'b1;
        end else if (pop && slot_read == i[0]) begin
          slot_full[i] <= 1'b0;
        end
      end
      if (store) begin
        slot_write <= ~slot_write;
      end
      if (pop) begin
        slot_read <= ~slot_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      slot_id[slot_write] <= id;
      slot_class[slot_write] <= class_q;
      slot_addr[slot_write] <= current_line;
      slot_offset[slot_write] <= current_offset;
      slot_size[slot_write] <= size;
      slot_beats[slot_write] <= beats;
      slot_wrap[slot_write] <= wrap_mask;
      slot_last[slot_write] <= last;
    end
  end

  assign line_valid = slot_full[slot_read] | bypass;
  assign line_id = bypass ? id : slot_id[slot_read];
  assign line_class = bypass ? class_q : slot_class[slot_read];
  assign line_addr = bypass ? current_line : slot_addr[slot_read];
  assign line_offset = bypass ? current_offset : slot_offset[slot_read];
  assign line_size = bypass ? size : slot_size[slot_read];
  assign line_beats = bypass ? beats : slot_beats[slot_read];
  assign line_wrap = bypass ? wrap_mask : slot_wrap[slot_read];
  assign line_last = bypass ? last : slot_last[slot_read];
  assign idle = ~active & ~|slot_full;

endmodule

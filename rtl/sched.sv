module sched (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_data,
  input  logic [3:0]       second_valid,
  input  logic [3:0][63:0] second_data,
  output logic [3:0]       pop,

  input  logic             pick_allow,
  input  logic             packer_ready,

  output logic             cmd_valid,
  output logic             cmd_kind,
  output logic [7:0]       cmd_tag,
  output logic [33:0]      cmd_line_addr,
  output logic             cmd_chained,
  output logic [7:0]       cmd_pred_tag,
  output logic [6:0]       cmd_wbuf_line,
  output logic [63:0]      cmd_byte_mask,

  output logic             pick_valid,
  output logic [7:0]       pick_tag
);

  logic [3:0]  pickable;
  logic [3:0]  grant;
  logic        gates_open;
  logic [63:0] picked_head;
  logic [63:0] picked_second;
  logic        picked_write;

  // a write needs its byte mask entry at the head too
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pickable[c] = head_valid[c] & (~head_data[c][63] | second_valid[c]);
    end
  end

  // pick, strict priority from class 3 down
  always_comb begin : pick
    gates_open = pick_allow & packer_ready;
    grant = 4'b0000;
    if (gates_open) begin
      if (pickable[3]) begin
        grant = 4'b1000;
      end else if (pickable[2]) begin
        grant = 4'b0100;
      end else if (pickable[1]) begin
        grant = 4'b0010;
      end else if (pickable[0]) begin
        grant = 4'b0001;
      end
    end
  end

  always_comb begin
    picked_head = '0;
    picked_second = '0;
    for (int c = 0; c < 4; c++) begin
      picked_head = picked_head | ({64{grant[c]}} & head_data[c]);
      picked_second = picked_second | ({64{grant[c]}} & second_data[c]);
    end
    picked_write = picked_head[63];
  end

  assign pop = grant;

  // registered pick
  logic        cmd_valid_q;
  logic        pick_valid_q;
  logic        cmd_kind_q;
  logic [7:0]  cmd_tag_q;
  logic [33:0] cmd_line_addr_q;
  logic        cmd_chained_q;
  logic [7:0]  cmd_pred_tag_q;
  logic [6:0]  cmd_wbuf_line_q;
  logic [63:0] cmd_byte_mask_q;
  logic [7:0]  pick_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      pick_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= |grant;
      pick_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      cmd_kind_q <= picked_write;
      cmd_tag_q <= picked_head[62:55];
      cmd_line_addr_q <= picked_head[54:21];
      cmd_chained_q <= picked_head[20];
      cmd_pred_tag_q <= picked_head[19:12];
      cmd_wbuf_line_q <= picked_head[11:5];
      cmd_byte_mask_q <= picked_write ? picked_second : 64'd0;
      pick_tag_q <= picked_head[62:55];
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_kind = cmd_kind_q;
  assign cmd_tag = cmd_tag_q;
  assign cmd_line_addr = cmd_line_addr_q;
  assign cmd_chained = cmd_chained_q;
  assign cmd_pred_tag = cmd_pred_tag_q;
  assign cmd_wbuf_line = cmd_wbuf_line_q;
  assign cmd_byte_mask = cmd_byte_mask_q;
  assign pick_valid = pick_valid_q;
  assign pick_tag = pick_tag_q;

`ifndef SYNTHESIS
  // the pick takes one cycle
  for (genvar c = 0; c < 4; c++) begin : g_one_cycle_pick
    assert property (@(posedge clk) disable iff (!rst_n)
      pick_allow && packer_ready && pickable[c] && (pickable >> (c + 1)) == 4'd0
      |=> cmd_valid && cmd_tag == $past(head_data[c][62:55]));
  end
`endif

endmodule

module wbuf_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  output logic       line_valid,
  output logic [6:0] line,
  input  logic       free_valid,
  input  logic [6:0] free_line
);

  // free lines, the two reserved next lines excluded
  logic [127:0] free_map;
  logic [1:0]   reserve_full;
  logic         reserve_write;
  logic         reserve_read;
  logic [6:0]   reserve_line [2];

  logic [7:0]       group_any;
  logic [7:0]       group_first;
  logic [7:0][15:0] member_first;
  logic [7:0][3:0]  member_index;
  logic [127:0]     first_onehot;
  logic [2:0]       first_group;
  logic [6:0]       candidate;
  logic             candidate_valid;
  logic             fill;
  logic [127:0]     returned;

  // lowest free line, in groups of sixteen
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[16*g +: 16];
      member_first[g] = free_map[16*g +: 16] & ~(free_map[16*g +: 16] - 16'd1);
      member_index[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free_map[16*g + i]) begin
          member_index[g] = 4'(i);
        end
      end
    end
    group_first = group_any & ~(group_any - 8'd1);
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    for (int g = 0; g < 8; g++) begin
      first_onehot[16*g +: 16] = group_first[g] ? member_first[g] : 16'd0;
    end
    candidate = {first_group, member_index[first_group]};
    candidate_valid = |group_any;
  end

  assign fill = candidate_valid & ~&reserve_full;

  always_comb begin
    returned = '0;
    returned[free_line] = free_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      reserve_full <= 2'b00;
      reserve_write <= 1'b0;
      reserve_read <= 1'b0;
    end else begin
      free_map <= (free_map & ~({128{fill}} & first_onehot)) | returned;
      for (int i = 0; i < 2; i++) begin
        if (fill && reserve_write == i[0]) begin
          reserve_full[i] <= 1'b1;
        end else if (take && reserve_read == i[0]) begin
          reserve_full[i] <= 1'b0;
        end
      end
      if (fill) begin
        reserve_write <= ~reserve_write;
      end
      if (take) begin
        reserve_read <= ~reserve_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      reserve_line[reserve_write] <= candidate;
    end
  end

  assign line_valid = reserve_full[reserve_read];
  assign line = reserve_line[reserve_read];

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_line]
    && !(reserve_full[0] && reserve_line[0] == free_line) && !(reserve_full[1] && reserve_line[1] == free_line));
  assert property (@(posedge clk) disable iff (!rst_n) take |-> line_valid);
`endif

endmodule

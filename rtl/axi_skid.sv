module axi_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             accepted,
  output logic             empty
);

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_full;
  logic             write_select;
  logic             read_select;
  logic             ready_q;
  logic [1:0]       allow_q;
  logic             accepted_q;
  logic [1:0]       load;
  logic             push;
  logic             pop;
  logic             ready_next;

  // load enables straight from the valid pin, one gate with a registered allow
  assign load[0] = in_valid & allow_q[0];
  assign load[1] = in_valid & allow_q[1];
  assign push = in_valid & ready_q;

  assign out_valid = entry_full[read_select];
  assign out_data = entry_data[read_select];
  assign pop = out_valid & out_ready;

  // port registers
  always_ff @(posedge clk) begin
    if (load[0]) begin
      entry_data[0] <= in_data;
    end
    if (load[1]) begin
      entry_data[1] <= in_data;
    end
  end

  // ready assumes a push whenever it was high, so it never waits on the valid pin
  always_comb begin
    case (entry_full)
      2'b00: ready_next = 1'b1;
      2'b11: ready_next = pop;
      default: ready_next = ~ready_q | pop;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
      ready_q <= 1'b0;
      allow_q <= 2'b00;
      accepted_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (load[i]) begin
          entry_full[i] <= 1'b1;
        end else if (pop && read_select == i[0]) begin
          entry_full[i] <= 1'b0;
        end
      end
      if (push) begin
        write_select <= ~write_select;
      end
      if (pop) begin
        read_select <= ~read_select;
      end
      ready_q <= enable & ready_next;
      allow_q[0] <= enable & ready_next & (write_select == push);
      allow_q[1] <= enable & ready_next & (write_select != push);
      accepted_q <= push;
    end
  end

  assign in_ready = ready_q;
  assign accepted = accepted_q;
  assign empty = ~|entry_full;

endmodule

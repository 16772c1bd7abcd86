`timescale 1ns/1ps

module apb_master
  import smlc_tb_pkg::*;
(
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int accesses = 0;
  bit exact_wait = 1;

  // one transfer at a time, handed to the clocked process below
  bit request = 0;
  bit request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_value = '0;
  bit done = 0;
  logic [31:0] done_data = '0;
  bit done_error = 0;
  int waited = 0;
  int phase = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // the transfer is driven from a plain clocked process, so that the slave samples it like any flop input
  always @(posedge clk) begin
    case (phase)
      0: begin
        if (request) begin
          psel <= 1;
          penable <= 0;
          pwrite <= request_write;
          paddr <= request_address;
          pwdata <= request_value;
          phase = 1;
        end
      end
      1: begin
        penable <= 1;
        waited = 0;
        phase = 2;
      end
      default: begin
        if (pready === 1'b1 || waited == 64) begin
          done_data = prdata;
          done_error = pslverr;
          psel <= 0;
          penable <= 0;
          request = 0;
          done = 1;
          phase = 0;
        end else begin
          waited++;
        end
      end
    endcase
  end

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data, output bit error);
    request_write = write;
    request_address = address;
    request_value = value;
    done = 0;
    request = 1;
    wait (done);
    done = 0;
    if (waited == 64) fail($sformatf("APB %s of %03h: no pready after 64 cycles", write ? "write" : "read", address));
    else if (exact_wait && waited != 1)
      fail($sformatf("APB %s of %03h: pready after %0d wait states, expected one", write ? "write" : "read", address, waited));
    data = done_data;
    error = done_error;
    if (!write && $isunknown(data)) fail($sformatf("APB read of %03h returned unknown bits", address));
    accesses++;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] data;
    bit error;
    access(1, address, value, data, error);
    if (error !== expect_error) fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    access(0, address, 32'b0, data, error);
    if (error !== expect_error) fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("APB read of %03h: %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

endmodule

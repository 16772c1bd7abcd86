module crc16_flit #(
  parameter int WIDTH = 128
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  // Each output bit is the parity of a fixed subset of {data, crc_in}. The subsets are
  // worked out here from the serial form (ccitt 0x1021, most significant bit first), so
  // synthesis sees one balanced xor tree per bit instead of a chain of WIDTH steps.
  typedef logic [15:0][WIDTH+15:0] matrix_t;

  function automatic matrix_t crc_matrix();
    matrix_t state;
    logic [WIDTH+15:0] feedback;
    for (int j = 0; j < 16; j++) begin
      state[j] = '0;
      state[j][j] = 1'b1;
    end
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = state[15];
      feedback[16 + i] = ~feedback[16 + i];
      for (int j = 15; j > 0; j--) begin
        state[j] = state[j - 1] ^ ((j == 12 || j == 5) ? feedback : '0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      crc_out[j] = ^({data, crc_in} & MATRIX[j]);
    end
  end

endmodule

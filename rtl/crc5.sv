module crc5 (
  input  logic [18:0] data,
  output logic [4:0]  crc
);

  // x^5 + x^4 + x^2 + 1, seed 11111, most significant bit first, then one more
  // zero bit: this equals the RapidIO LP-Serial CRC-5 equations. Parities of {data, seed}
  typedef logic [4:0][23:0] matrix_t;

  function automatic matrix_t crc_matrix();
    matrix_t state;
    logic [23:0] feedback;
    for (int j = 0; j < 5; j++) begin
      state[j] = '0;
      state[j][j] = 1'b1;
    end
    for (int i = 18; i >= -1; i--) begin
      feedback = state[4];
      if (i >= 0) begin
        feedback[5 + i] = ~feedback[5 + i];
      end
      for (int j = 4; j > 0; j--) begin
        state[j] = state[j - 1] ^ ((j == 4 || j == 2) ? feedback : '0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      crc[j] = ^({data, 5'b11111} & MATRIX[j]);
    end
  end

endmodule

// CRC-32 terms for 64 or 32 bits of data, most significant bit first.
module fctx_crc32 (
  input  logic [31:0] state,       // current remainder
  input  logic        state_tail,  // step the state by 32 bits instead of 64
  input  logic [63:0] data,
  input  logic        data_tail,   // only data[63:32] is fed
  output logic [31:0] state_term,
  output logic [31:0] data_term
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // MATRICES
  // Row i of each matrix selects the inputs whose XOR gives remainder bit i.
  // They are built by stepping the serial register from each unit vector.
  function automatic logic [31:0] serial_step(input logic [31:0] remainder, input logic bit_in);
    logic feedback;
    feedback = remainder[31] ^ bit_in;
    serial_step = {remainder[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
  endfunction

  function automatic logic [1023:0] state_matrix(input int steps);
    logic [31:0] column;
    state_matrix = '0;
    for (int source = 0; source < 32; source++) begin
      column = 32'd1 << source;
      for (int step = 0; step < steps; step++) begin
        column = serial_step(column, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        state_matrix[row * 32 + source] = column[row];
      end
    end
  endfunction

  function automatic logic [2047:0] data_matrix(input int width);
    logic [31:0] column;
    data_matrix = '0;
    for (int source = 0; source < width; source++) begin
      column = 32'd0;
      for (int position = width - 1; position >= 0; position--) begin
        column = serial_step(column, position == source);
      end
      for (int row = 0; row < 32; row++) begin
        data_matrix[row * 64 + source] = column[row];
      end
    end
  endfunction

  localparam logic [1023:0] STATE_64 = state_matrix(64);
  localparam logic [1023:0] STATE_32 = state_matrix(32);
  localparam logic [2047:0] DATA_64 = data_matrix(64);
  localparam logic [2047:0] DATA_32 = data_matrix(32);

  // TERMS
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      if (state_tail) begin
        state_term[row] = ^(state & STATE_32[row * 32 +: 32]);
      end else begin
        state_term[row] = ^(state & STATE_64[row * 32 +: 32]);
      end
      if (data_tail) begin
        data_term[row] = ^(data[63:32] & DATA_32[row * 64 +: 32]);
      end else begin
        data_term[row] = ^(data & DATA_64[row * 64 +: 64]);
      end
    end
  end

endmodule

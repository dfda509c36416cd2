module cpnc_crc32 (
  input  logic [31:0] folded,
  output logic [31:0] next_crc
);

  // 0x04C11DB7 reflected
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0] shift_word(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      result = (result >> 1) ^ (result[0] ? POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  function automatic logic [31:0] row_mask(input logic [4:0] row);
    logic [31:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = shift_word(32'h1 << i);
      mask[i] = column[row];
    end
    return mask;
  endfunction

  // the register is exactly one word wide, so a word is xored into it whole
  // before the 32 shifts, and folded is that sum. each result bit is then a
  // parity over at most 17 folded bits, written as a reduction so that it
  // maps to a balanced tree.
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [31:0] MASK = row_mask(5'(j));
    assign next_crc[j] = ^(folded & MASK);
  end

endmodule

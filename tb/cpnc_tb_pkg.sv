package cpnc_tb_pkg;

  localparam logic [63:0] TRAINING_WORD = 64'h807F_807F_807F_807F;

  // configuration packets
  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_CRC = 8'h01;
  localparam logic [7:0] STATUS_BAD_OP = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_BAD_VALUE = 8'h04;
  localparam logic [7:0] STATUS_READ_ONLY = 8'h05;
  localparam logic [7:0] STATUS_BAD_LENGTH = 8'h06;

  // registers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_WINDOW = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_DELAY = 4;
  localparam int REG_MEASURED = 8;
  localparam int REG_PHASE = 12;
  localparam int REGISTER_COUNT = 16;
  localparam logic [31:0] ID_VALUE = 32'h4350_4E43;

  function automatic logic [31:0] header_word(logic [1:0] op, int address, int length);
    logic [7:0] second;
    logic [7:0] third;
    second = {op, 6'(address)};
    third = 8'(length);
    return {MARKER, second, third, MARKER ^ second ^ third};
  endfunction

  function automatic bit good_header(logic [31:0] word);
    return word[31:24] == MARKER && word[7:0] == (MARKER ^ word[23:16] ^ word[15:8]);
  endfunction

  // ethernet crc-32 over the words, bits 7:0 of each word first
  function automatic logic [31:0] crc32(logic [31:0] words[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (words[i]) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        crc ^= {24'h0, words[i][8*byte_index +: 8]};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // xorshift generator, so that every simulator draws the same stimulus
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] seed_state(int seed, int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 * 32'(seed + 1) ^ 32'h85EB_CA6B * 32'(stream + 1);
    if (state == 0) begin
      state = 32'h1;
    end
    return state;
  endfunction

endpackage

module cpnc_config_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        stage_clear,
  output logic        stage_write,
  output logic [3:0]  stage_address,
  input  logic        stage_read_only,
  input  logic        stage_bad_value,
  output logic        commit,

  output logic        snapshot,
  output logic [3:0]  read_address,
  input  logic [31:0] read_data
);

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [7:0] MAX_LENGTH = 8'd16;
  localparam logic [6:0] REGISTERS = 7'd16;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_CRC = 8'h01;
  localparam logic [7:0] STATUS_BAD_OP = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_BAD_VALUE = 8'h04;
  localparam logic [7:0] STATUS_READ_ONLY = 8'h05;
  localparam logic [7:0] STATUS_BAD_LENGTH = 8'h06;

  typedef enum logic [2:0] {
    HUNT,
    PAYLOAD,
    CHECK,
    PREPARE,
    BODY,
    TAIL
  } state_t;

  state_t state;
  state_t state_next;
  logic in_fire;
  logic out_fire;

  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  // header test
  logic [7:0] header_check;
  logic good_header;
  logic length_good;

  assign header_check = MARKER ^ in_data[23:16] ^ in_data[15:8];
  assign good_header = in_data[31:24] == MARKER && in_data[7:0] == header_check;
  assign length_good = in_data[15:8] != 8'd0 && in_data[15:8] <= MAX_LENGTH;

  // request fields, taken from every word while hunting
  logic [1:0] op;
  logic [5:0] address;
  logic [4:0] length;
  logic bad_length;

  always_ff @(posedge clk) begin
    if (state == HUNT) begin
      op <= in_data[23:22];
      address <= in_data[21:16];
      length <= in_data[12:8];
      bad_length <= in_fire && good_header && !length_good;
    end
  end

  // running CRC
  // folded holds the last word taken in or put out, already xored with crc,
  // and pending says that it still has to pass the CRC tree. this keeps the
  // tree off the input port and shortens the path into the CRC word compare.
  logic [31:0] folded;
  logic pending;
  logic [31:0] crc;
  logic [31:0] crc_step;
  logic [31:0] crc_total;
  logic [31:0] crc_next;
  logic crc_match;
  logic [31:0] response_word;

  cpnc_crc32 u_crc (
    .folded   (folded),
    .next_crc (crc_step)
  );

  assign crc_total = pending ? crc_step : crc;
  assign crc_match = in_data == ~crc_total;
  assign crc_next = state == HUNT || state == PREPARE ? '1 : crc_total;

  always_ff @(posedge clk) begin
    crc <= crc_next;
    if (state == PREPARE || state == BODY) begin
      folded <= crc_next ^ response_word;
    end else begin
      folded <= crc_next ^ in_data;
    end
  end

  // checks
  logic read_only;
  logic bad_value;
  logic crc_good;
  logic [6:0] end_address;
  logic range_bad;
  logic op_bad;
  logic write_good;
  logic [7:0] status;
  logic read_good;

  always_ff @(posedge clk) begin
    if (state == HUNT) begin
      read_only <= 1'b0;
      bad_value <= 1'b0;
    end else if (stage_write) begin
      read_only <= read_only || stage_read_only;
      bad_value <= bad_value || stage_bad_value;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      crc_good <= crc_match;
    end
  end

  assign end_address = {1'b0, address} + {2'b00, length};
  assign range_bad = end_address > REGISTERS;
  assign op_bad = op != OP_READ && op != OP_WRITE;
  assign write_good = op == OP_WRITE && !range_bad && !read_only && !bad_value;

  always_comb begin
    if (bad_length) begin
      status = STATUS_BAD_LENGTH;
    end else if (!crc_good) begin
      status = STATUS_BAD_CRC;
    end else if (op_bad) begin
      status = STATUS_BAD_OP;
    end else if (range_bad) begin
      status = STATUS_BAD_ADDRESS;
    end else if (read_only) begin
      status = STATUS_READ_ONLY;
    end else if (bad_value) begin
      status = STATUS_BAD_VALUE;
    end else begin
      status = STATUS_OK;
    end
  end

  assign read_good = status == STATUS_OK && op == OP_READ;

  // framing
  logic [6:0] index;
  logic [4:0] remaining;

  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (in_fire && good_header) begin
          if (!length_good) begin
            state_next = PREPARE;
          end else if (in_data[23:22] == OP_WRITE) begin
            state_next = PAYLOAD;
          end else begin
            state_next = CHECK;
          end
        end
      end
      PAYLOAD: begin
        if (in_fire && remaining == 5'd1) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (in_fire) begin
          state_next = PREPARE;
        end
      end
      PREPARE: begin
        state_next = BODY;
      end
      BODY: begin
        if (out_fire && remaining == 5'd0) begin
          state_next = TAIL;
        end
      end
      TAIL: begin
        if (out_fire) begin
          state_next = HUNT;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      in_ready <= 1'b0;
    end else begin
      state <= state_next;
      in_ready <= state_next == HUNT || state_next == PAYLOAD || state_next == CHECK;
    end
  end

  // register index and word count, shared by payload and read data
  always_ff @(posedge clk) begin
    case (state)
      HUNT: begin
        index <= {1'b0, in_data[21:16]};
        remaining <= in_data[12:8];
      end
      PAYLOAD: begin
        if (in_fire) begin
          index <= index + 7'd1;
          remaining <= remaining - 5'd1;
        end
      end
      PREPARE: begin
        index <= {1'b0, address};
        remaining <= read_good ? length : 5'd0;
      end
      BODY: begin
        if (out_fire && remaining != 5'd0) begin
          index <= index + 7'd1;
          remaining <= remaining - 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // pending follows whatever word was last taken in or put out
  always_ff @(posedge clk) begin
    case (state)
      HUNT, PAYLOAD: begin
        pending <= in_fire;
      end
      PREPARE: begin
        pending <= 1'b1;
      end
      BODY: begin
        pending <= out_fire && remaining != 5'd0;
      end
      default: begin
        pending <= 1'b0;
      end
    endcase
  end

  // register file strobes
  assign stage_clear = state == HUNT;
  assign stage_write = state == PAYLOAD && in_fire && index < REGISTERS;
  assign stage_address = index[3:0];
  assign commit = state == CHECK && in_fire && crc_match && write_good;
  assign snapshot = state == CHECK;
  assign read_address = index[3:0];

  // response
  always_comb begin
    if (state == PREPARE) begin
      response_word = {MARKER, op, address, read_good ? {3'b000, length} : 8'd0, status};
    end else if (remaining != 5'd0) begin
      response_word = read_data;
    end else begin
      response_word = ~crc_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (state == PREPARE) begin
      out_valid <= 1'b1;
    end else if (state == TAIL && out_fire) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE || (state == BODY && out_fire)) begin
      out_data <= response_word;
    end
  end

endmodule

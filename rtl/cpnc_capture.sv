module cpnc_capture
  import cpnc_pkg::*;
(
  input  logic                 bank_clk,
  input  logic                 bank_rst_n,
  input  logic [WORD_BITS-1:0] adc_data,
  input  logic                 adc_valid,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 bank_core_rst_n,

  input  logic                 scan_en,

  output logic [WORD_BITS-1:0] raw_data,
  output logic                 raw_valid,
  output logic                 raw_train,
  output logic                 act,
  output logic                 slip
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = 3;

  // words are dropped while the bank reset holds
  logic accept;

  assign accept = adc_valid & bank_rst_n;

  // activity, stretched to two bank cycles so that the synchronizer sees every word
  logic accepted;
  logic activity;

  always_ff @(posedge bank_clk) begin
    accepted <= accept;
    activity <= accept | accepted;
  end

  // write side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge bank_clk) begin
    if (!bank_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entries
  logic [ENTRIES-1:0][WORD_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_write;
  logic [ENTRIES-1:0]   entry_clk;

  // valid bits on the free bank clock
  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_pointer == POINTER_BITS'(i)) begin
        entry_valid[i] <= accept;
      end
    end
  end

  // data straight from the port, each entry behind a gate that its write opens
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_write[i] = accept & (write_pointer == POINTER_BITS'(i));

    cpnc_clock_gate u_gate (
      .clk         (bank_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_data[i] <= adc_data;
    end
  end

  // pointer and activity crossings
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic                    activity_sync;

  cpnc_sync #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // the same pointer through a synchronizer on the falling edge, whose view is half a cycle older
  logic [POINTER_BITS-1:0] write_gray_falling;

  cpnc_sync_falling #(.WIDTH(POINTER_BITS)) u_write_gray_falling_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_falling)
  );

  // act leaves from the synchronizer's last stage, a cycle ahead of a register of its own
  cpnc_sync #(.WIDTH(1)) u_activity_sync (
    .clk      (core_clk),
    .async_in (activity),
    .sync_out (activity_sync)
  );

  assign act = activity_sync;

  // read side
  logic                    hold;
  logic [POINTER_BITS-1:0] write_sync_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] fill;
  logic [POINTER_BITS-1:0] write_falling_pointer;
  logic [POINTER_BITS-1:0] falling_fill;
  logic                    running;
  logic                    reading;
  logic                    views_agreed;
  logic                    drained;

  assign hold = !core_rst_n | !bank_core_rst_n;

  assign write_sync_pointer[2] = write_gray_sync[2];
  assign write_sync_pointer[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_sync_pointer[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  assign write_falling_pointer[2] = write_gray_falling[2];
  assign write_falling_pointer[1] = write_gray_falling[2] ^ write_gray_falling[1];
  assign write_falling_pointer[0] = write_gray_falling[2] ^ write_gray_falling[1] ^ write_gray_falling[0];

  assign fill = write_sync_pointer - read_pointer;
  assign falling_fill = write_falling_pointer - read_pointer;
  assign reading = !hold & (running | (fill >= 3'd3));

  // A clock that moves later than its start by more than one and a half to two periods is
  // reported before the buffer runs dry. The two views agree at the start when the bank edge
  // lies in the first half of the core cycle, and the rising view then falls to one entry at
  // that drift; otherwise the falling view, one entry behind, falls to none.
  assign drained = (fill == 3'd0) | ((fill == 3'd1) & (views_agreed | (falling_fill == 3'd0)));

  // while held, the read pointer follows the write pointer so that the buffer restarts empty
  always_ff @(posedge core_clk) begin
    if (hold) begin
      running <= 1'b0;
      views_agreed <= 1'b0;
      read_pointer <= write_sync_pointer;
      slip <= 1'b0;
    end else if (reading) begin
      running <= 1'b1;
      if (!running) begin
        views_agreed <= falling_fill == fill;
      end
      read_pointer <= read_pointer + 1'b1;
      if (drained || fill >= 3'd6) begin
        slip <= 1'b1;
      end
    end
  end

  // read register, which is also the raw word port register; data zero when invalid
  logic [WORD_BITS-1:0] read_data;
  logic                 read_valid;
  logic                 read_train;
  logic                 read_entry;

  assign read_entry = reading & entry_valid[read_pointer];

  always_ff @(posedge core_clk) begin
    read_valid <= read_entry;
    read_train <= read_entry & (entry_data[read_pointer] == TRAIN_WORD);
    if (read_entry) begin
      read_data <= entry_data[read_pointer];
    end else begin
      read_data <= '0;
    end
  end

  assign raw_data = read_data;
  assign raw_valid = read_valid;
  assign raw_train = read_train;

endmodule

module cpnc_training_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpnc_pkg::*;

  localparam int NEVER = -1;
  localparam int SETTLE = 80;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic [BANKS-1:0]            raw_train = '0;
  logic [DELAY_BITS-1:0]       write_pointer = '0;
  logic                        auto_align = 1'b1;
  logic [BANKS-1:0]            bank_reset = '0;
  logic                        train_update;
  logic [BANKS*DELAY_BITS-1:0] train_delay;
  logic [BANKS*DELAY_BITS-1:0] measured;
  logic [BANKS-1:0]            trained;
  logic                        skew_error;

  cpnc_training dut (
    .clk           (clk),
    .gclk          (clk),
    .rst_n         (rst_n),
    .raw_train     (raw_train),
    .write_pointer (write_pointer),
    .auto_align    (auto_align),
    .bank_reset    (bank_reset),
    .train_update  (train_update),
    .train_delay   (train_delay),
    .measured      (measured),
    .trained       (trained),
    .skew_error    (skew_error)
  );

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    write_pointer <= write_pointer + 1'b1;
  end

  int errors = 0;
  int again [BANKS] = '{default: NEVER};

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endtask

  // Pulses raw_train of each bank at its offset from now and checks the result:
  // good gives the delays latest - offset, a failed one changes no delay and sets skew_error.
  task automatic measure(string name, int offset [BANKS], bit good);
    int latest;
    int updates;
    logic [BANKS*DELAY_BITS-1:0] expected;
    logic [BANKS*DELAY_BITS-1:0] measured_before;
    logic [BANKS-1:0]            trained_before;

    latest = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (offset[b] > latest) begin
        latest = offset[b];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      expected[b*DELAY_BITS +: DELAY_BITS] = DELAY_BITS'(latest - offset[b]);
    end
    measured_before = measured;
    trained_before = trained;
    updates = 0;
    for (int cycle = 0; cycle < SETTLE; cycle++) begin
      @(posedge clk);
      #0.1;
      for (int b = 0; b < BANKS; b++) begin
        raw_train[b] = (offset[b] == cycle) || (again[b] == cycle);
      end
      if (train_update) begin
        updates++;
        if (train_delay !== expected) begin
          fail($sformatf("%s: train_delay %h, expected %h", name, train_delay, expected));
        end
      end
    end
    if (updates != ((good && auto_align) ? 1 : 0)) begin
      fail($sformatf("%s: %0d updates", name, updates));
    end
    if (good) begin
      if (measured !== expected || trained !== '1 || skew_error !== 1'b0) begin
        fail($sformatf("%s: measured %h trained %b skew_error %b, expected %h 1111 0", name, measured, trained, skew_error, expected));
      end
    end else begin
      if (measured !== measured_before || trained !== trained_before || skew_error !== 1'b1) begin
        fail($sformatf("%s: measured %h trained %b skew_error %b after a failed measurement", name, measured, trained, skew_error));
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    if (trained !== '0 || skew_error !== 1'b0 || measured !== '0 || train_update !== 1'b0) begin
      fail("outputs after reset");
    end

    measure("all at once", '{5, 5, 5, 5}, 1'b1);
    measure("spread of 63", '{0, 10, 63, 5}, 1'b1);
    measure("spread of 64", '{64, 0, 3, 7}, 1'b0);
    measure("good after a failure", '{2, 1, 0, 30}, 1'b1);
    measure("three banks", '{3, 9, NEVER, 20}, 1'b0);
    while (write_pointer != DELAY_BITS'(50)) begin
      @(posedge clk);
    end
    measure("across the pointer wrap", '{40, 17, 0, 33}, 1'b1);

    auto_align = 1'b0;
    measure("auto_align off", '{0, 1, 2, 3}, 1'b1);
    auto_align = 1'b1;

    // a bank reset clears that bank's trained bit alone
    @(posedge clk);
    #0.1;
    bank_reset = 4'b0100;
    @(posedge clk);
    #0.1;
    bank_reset = '0;
    @(posedge clk);
    #0.1;
    if (trained !== 4'b1011) begin
      fail($sformatf("trained %b after a reset of bank 2", trained));
    end

    // a second training word of a bank does not move its arrival
    again = '{6, NEVER, NEVER, NEVER};
    measure("first word counts", '{0, 0, 12, 12}, 1'b1);
    again = '{default: NEVER};

    // the core reset clears the status
    measure("failure before reset", '{0, NEVER, NEVER, NEVER}, 1'b0);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    if (trained !== '0 || skew_error !== 1'b0 || measured !== '0) begin
      fail("status after the core reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("training results differ from the rules");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module cpnc_register_file
  import cpnc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          stage_clear,
  input  logic                          stage_write,
  input  logic [3:0]                    stage_address,
  input  logic [31:0]                   stage_data,
  output logic                          stage_read_only,
  output logic                          stage_bad_value,
  input  logic                          commit,

  input  logic                          snapshot,
  input  logic [3:0]                    read_address,
  output logic [31:0]                   read_data,

  output logic                          auto_align,
  output logic                          tone_enable,
  output logic [WINDOW_LOG2_BITS-1:0]   window_log2,
  output logic [BANKS*DELAY_BITS-1:0]   delay,
  output logic                          delay_changed,
  input  logic                          train_update,
  input  logic [BANKS*DELAY_BITS-1:0]   train_delay,
  input  logic                          aligned,
  input  logic [BANKS-1:0]              trained,
  input  logic [BANKS-1:0]              slip,
  input  logic                          skew_error,
  input  logic [BANKS*DELAY_BITS-1:0]   measured,
  input  logic [BANKS*PHASE_BITS-1:0]   phase
);

  localparam logic [3:0] ADDRESS_ID = 4'd0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'd1;
  localparam logic [3:0] ADDRESS_WINDOW = 4'd2;
  localparam logic [3:0] ADDRESS_STATUS = 4'd3;
  localparam logic [1:0] GROUP_DELAY = 2'd1;

  localparam logic [31:0] ID_VALUE = 32'h4350_4E43;
  localparam logic [1:0] CONTROL_RESET = 2'b11;
  localparam logic [3:0] WINDOW_RESET = 4'd6;
  localparam logic [31:0] WINDOW_MIN = 32'd6;
  localparam logic [31:0] WINDOW_MAX = 32'd10;
  localparam logic [31:0] DELAY_MAX = 32'd63;

  logic [1:0] control;
  logic [3:0] window;

  assign auto_align = control[0];
  assign tone_enable = control[1];
  assign window_log2 = window;

  // value checks of a payload word
  logic stage_control;
  logic stage_window;
  logic stage_delay;

  assign stage_control = stage_address == ADDRESS_CONTROL;
  assign stage_window = stage_address == ADDRESS_WINDOW;
  assign stage_delay = stage_address[3:2] == GROUP_DELAY;
  assign stage_read_only = !(stage_control || stage_window || stage_delay);
  assign stage_bad_value = (stage_window && (stage_data < WINDOW_MIN || stage_data > WINDOW_MAX))
                        || (stage_delay && stage_data > DELAY_MAX);

  // payload buffer
  // only the writable fields are kept, with a flag for each register that
  // the packet covers, so a packet that fails a check leaves no trace
  logic [1:0] staged_control;
  logic [3:0] staged_window;
  logic [BANKS*DELAY_BITS-1:0] staged_delay;
  logic control_written;
  logic window_written;
  logic [BANKS-1:0] delay_written;

  always_ff @(posedge clk) begin
    if (!rst_n || stage_clear) begin
      control_written <= 1'b0;
      window_written <= 1'b0;
      delay_written <= '0;
    end else if (stage_write) begin
      if (stage_control) begin
        control_written <= 1'b1;
      end
      if (stage_window) begin
        window_written <= 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (stage_delay && stage_address[1:0] == 2'(b)) begin
          delay_written[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write && stage_control) begin
      staged_control <= stage_data[1:0];
    end
    if (stage_write && stage_window) begin
      staged_window <= stage_data[3:0];
    end
    for (int b = 0; b < BANKS; b++) begin
      if (stage_write && stage_delay && stage_address[1:0] == 2'(b)) begin
        staged_delay[b*DELAY_BITS +: DELAY_BITS] <= stage_data[DELAY_BITS-1:0];
      end
    end
  end

  // control and window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
      window <= WINDOW_RESET;
    end else if (commit) begin
      if (control_written) begin
        control <= staged_control;
      end
      if (window_written) begin
        window <= staged_window;
      end
    end
  end

  // delays, where a packet write beats a training result
  logic [BANKS-1:0] packet_change;
  logic [BANKS-1:0] train_change;
  logic [BANKS-1:0] change_on_commit;

  for (genvar b = 0; b < BANKS; b++) begin : g_delay
    logic [DELAY_BITS-1:0] current;
    logic [DELAY_BITS-1:0] staged;
    logic [DELAY_BITS-1:0] trained_value;

    assign current = delay[b*DELAY_BITS +: DELAY_BITS];
    assign staged = staged_delay[b*DELAY_BITS +: DELAY_BITS];
    assign trained_value = train_delay[b*DELAY_BITS +: DELAY_BITS];

    assign packet_change[b] = staged != current;
    assign train_change[b] = train_update && trained_value != current;
    assign change_on_commit[b] = delay_written[b] ? packet_change[b] : train_change[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay[b*DELAY_BITS +: DELAY_BITS] <= '0;
      end else if (commit && delay_written[b]) begin
        delay[b*DELAY_BITS +: DELAY_BITS] <= staged;
      end else if (train_update) begin
        delay[b*DELAY_BITS +: DELAY_BITS] <= trained_value;
      end
    end
  end

  // both outcomes are formed ahead of the late commit strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_changed <= 1'b0;
    end else if (commit) begin
      delay_changed <= |change_on_commit;
    end else begin
      delay_changed <= |train_change;
    end
  end

  // read snapshot, taken while the CRC word is awaited
  // control and window need none because only the packet being answered
  // could change them
  logic [9:0] status_snapshot;
  logic [BANKS*DELAY_BITS-1:0] delay_snapshot;
  logic [BANKS*DELAY_BITS-1:0] measured_snapshot;
  logic [BANKS*PHASE_BITS-1:0] phase_snapshot;

  always_ff @(posedge clk) begin
    if (snapshot) begin
      status_snapshot <= {skew_error, slip, trained, aligned};
      delay_snapshot <= delay;
      measured_snapshot <= measured;
      phase_snapshot <= phase;
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_data[1:0] = control;
      end
      ADDRESS_WINDOW: begin
        read_data[3:0] = window;
      end
      ADDRESS_STATUS: begin
        read_data[12:0] = {status_snapshot[9:1], 3'b000, status_snapshot[0]};
      end
      4'd4, 4'd5, 4'd6, 4'd7: begin
        read_data[DELAY_BITS-1:0] = delay_snapshot[read_address[1:0]*DELAY_BITS +: DELAY_BITS];
      end
      4'd8, 4'd9, 4'd10, 4'd11: begin
        read_data[DELAY_BITS-1:0] = measured_snapshot[read_address[1:0]*DELAY_BITS +: DELAY_BITS];
      end
      default: begin
        read_data[PHASE_BITS-1:0] = phase_snapshot[read_address[1:0]*PHASE_BITS +: PHASE_BITS];
      end
    endcase
  end

endmodule

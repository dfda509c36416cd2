module cpnc_cordic
  import cpnc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic signed [15:0]    x_in,
  input  logic signed [15:0]    y_in,
  output logic                  done,
  output logic [PHASE_BITS-1:0] phase
);

  localparam int STEPS = 14;
  localparam int PAIR_STAGES = 5;
  localparam int LAST_STEP = 1 + 2 * PAIR_STAGES;

  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // stage registers, x_stage[s] holds x after step 2s
  logic signed [15:0]   x_stage [PAIR_STAGES+1];
  logic signed [15:0]   y_stage [PAIR_STAGES+1];
  logic [15:0]          z_stage [PAIR_STAGES+1];
  logic [PAIR_STAGES:0] valid_stage;

  // half turn into the right half-plane, then step 0
  logic               half_turn;
  logic signed [15:0] x_turned;
  logic signed [15:0] y_turned;
  logic [15:0]        z_turned;

  assign half_turn = x_in[15];
  assign x_turned = half_turn ? -x_in : x_in;
  assign y_turned = half_turn ? -y_in : y_in;
  assign z_turned = {half_turn, 15'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
    end else begin
      valid_stage[0] <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (!y_turned[15]) begin
        x_stage[0] <= x_turned + y_turned;
        y_stage[0] <= y_turned - x_turned;
        z_stage[0] <= z_turned + ATAN[0];
      end else begin
        x_stage[0] <= x_turned - y_turned;
        y_stage[0] <= y_turned + x_turned;
        z_stage[0] <= z_turned - ATAN[0];
      end
    end
  end

  // steps 1 to 10, two per stage
  for (genvar stage = 0; stage < PAIR_STAGES; stage++) begin : g_pair
    localparam int FIRST = 1 + 2 * stage;

    logic signed [15:0] x_step [FIRST:FIRST+2];
    logic signed [15:0] y_step [FIRST:FIRST+2];
    logic [15:0]        z_step [FIRST:FIRST+2];

    // each step uses the old x and y on both sides
    always_comb begin
      x_step[FIRST] = x_stage[stage];
      y_step[FIRST] = y_stage[stage];
      z_step[FIRST] = z_stage[stage];
      for (int i = FIRST; i < FIRST + 2; i++) begin
        if (!y_step[i][15]) begin
          x_step[i+1] = x_step[i] + (y_step[i] >>> i);
          y_step[i+1] = y_step[i] - (x_step[i] >>> i);
          z_step[i+1] = z_step[i] + ATAN[i];
        end else begin
          x_step[i+1] = x_step[i] - (y_step[i] >>> i);
          y_step[i+1] = y_step[i] + (x_step[i] >>> i);
          z_step[i+1] = z_step[i] - ATAN[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[stage+1] <= 1'b0;
      end else begin
        valid_stage[stage+1] <= valid_stage[stage];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_stage[stage]) begin
        x_stage[stage+1] <= x_step[FIRST+2];
        y_stage[stage+1] <= y_step[FIRST+2];
        z_stage[stage+1] <= z_step[FIRST+2];
      end
    end
  end

  // steps 11 to 13 need only the directions, so all four sums for the
  // last two directions are formed early and the late signs select one
  logic signed [15:0] x_last;
  logic signed [15:0] y_last;
  logic [15:0]        z_last;
  logic signed [15:0] x_next;
  logic signed [15:0] y_next;
  logic signed [15:0] y_final;
  logic [15:0]        z_next;
  logic [15:0]        z_choice [4];
  logic [1:0]         late_signs;

  assign x_last = x_stage[PAIR_STAGES];
  assign y_last = y_stage[PAIR_STAGES];
  assign z_last = z_stage[PAIR_STAGES];

  always_comb begin
    if (!y_last[15]) begin
      x_next = x_last + (y_last >>> LAST_STEP);
      y_next = y_last - (x_last >>> LAST_STEP);
      z_next = z_last + ATAN[LAST_STEP];
    end else begin
      x_next = x_last - (y_last >>> LAST_STEP);
      y_next = y_last + (x_last >>> LAST_STEP);
      z_next = z_last - ATAN[LAST_STEP];
    end
    if (!y_next[15]) begin
      y_final = y_next - (x_next >>> (LAST_STEP + 1));
    end else begin
      y_final = y_next + (x_next >>> (LAST_STEP + 1));
    end
  end

  assign z_choice[0] = z_next + ATAN[LAST_STEP+1] + ATAN[LAST_STEP+2];
  assign z_choice[1] = z_next + ATAN[LAST_STEP+1] - ATAN[LAST_STEP+2];
  assign z_choice[2] = z_next - ATAN[LAST_STEP+1] + ATAN[LAST_STEP+2];
  assign z_choice[3] = z_next - ATAN[LAST_STEP+1] - ATAN[LAST_STEP+2];
  assign late_signs = {y_next[15], y_final[15]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid_stage[PAIR_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_stage[PAIR_STAGES]) begin
      phase <= z_choice[late_signs];
    end
  end

endmodule

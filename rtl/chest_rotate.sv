// Channel estimator rotator
//
// One micro-rotation per cycle on 14-bit x and y. The strongest tap is first vectored to find its phase phi,
// and then every tap in turn is rotated by -phi, scaled to remove the rotator's gain and limited to 10 bits.
// The taps leave in order k = 0 to 4, one pulse of tap_valid each.
module chest_rotate
  import ulrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  strongest,
  output logic [2:0]  tap_select,
  input  logic [11:0] tap_i,
  input  logic [11:0] tap_q,

  output logic        phase_valid,
  output logic [11:0] phase,
  output logic        tap_valid,
  output logic [9:0]  tap_out_i,
  output logic [9:0]  tap_out_q,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    VECTOR_LOAD,
    VECTOR_STEP,
    ROTATE_LOAD,
    ROTATE_STEP,
    ROTATE_OUT
  } rotate_state_t;

  function automatic logic [9:0] limit10(input logic signed [13:0] value);
    if (value > 14'sd511) begin
      limit10 = 10'h1FF;
    end else if (value < -14'sd512) begin
      limit10 = 10'h200;
    end else begin
      limit10 = value[9:0];
    end
  endfunction

  // Gain removal, 1 / 1.6468 as 1/2 + 1/8 - 1/64 - 1/512
  function automatic logic [9:0] gain_limit(input logic signed [13:0] value);
    logic signed [13:0] scaled;
    scaled = (value >>> 1) + (value >>> 3) - (value >>> 6) - (value >>> 9);
    gain_limit = limit10(scaled);
  endfunction

  rotate_state_t      state;
  logic [3:0]         iteration;
  logic [9:0]         angle_select;
  logic               last_iteration;
  logic signed [13:0] x;
  logic signed [13:0] y;
  logic signed [11:0] angle;
  logic [1:0]         quadrant;
  logic               busy_clock;
  logic               busy;

  assign last_iteration = (iteration == 4'd9);
  assign busy           = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      iteration    <= 4'd0;
      angle_select <= 10'd1;
      tap_select   <= 3'd0;
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state      <= VECTOR_LOAD;
            tap_select <= strongest;
          end
        end
        VECTOR_LOAD: begin
          state        <= VECTOR_STEP;
          iteration    <= 4'd0;
          angle_select <= 10'd1;
        end
        VECTOR_STEP: begin
          iteration    <= iteration + 4'd1;
          angle_select <= {angle_select[8:0], 1'b0};
          if (last_iteration) begin
            state       <= ROTATE_LOAD;
            tap_select  <= 3'd0;
            phase_valid <= 1'b1;
          end
        end
        ROTATE_LOAD: begin
          state        <= ROTATE_STEP;
          iteration    <= 4'd0;
          angle_select <= 10'd1;
        end
        ROTATE_STEP: begin
          iteration    <= iteration + 4'd1;
          angle_select <= {angle_select[8:0], 1'b0};
          if (last_iteration) begin
            state <= ROTATE_OUT;
          end
        end
        default: begin
          if (tap_select == 3'd4) begin
            state <= IDLE;
          end else begin
            state      <= ROTATE_LOAD;
            tap_select <= tap_select + 3'd1;
          end
        end
      endcase
    end
  end

  // Output registers
  // The gain removal and limit take half the period, and the entry registers stand across the estimator's
  // memories from here, so each tap leaves through a register one cycle after ROTATE_OUT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      tap_valid <= (state == ROTATE_OUT);
      done      <= (state == ROTATE_OUT) && (tap_select == 3'd4);
    end
  end

  always_ff @(posedge busy_clock) begin
    if (state == ROTATE_OUT) begin
      tap_out_i <= gain_limit(x);
      tap_out_q <= gain_limit(y);
    end
  end

  // Quadrant steps of vectoring (by the signs) and of rotation by -phi (by phi bits 11:10)
  logic signed [13:0] in_x;
  logic signed [13:0] in_y;
  logic signed [13:0] load_x;
  logic signed [13:0] load_y;
  logic [1:0]         load_quadrant;

  assign in_x = 14'(signed'(tap_i));
  assign in_y = 14'(signed'(tap_q));

  always_comb begin
    if (state == VECTOR_LOAD) begin
      load_quadrant = {in_y[13], in_x[13] ^ in_y[13]};
    end else begin
      load_quadrant = phase[11:10];
    end
    case (load_quadrant)
      2'd0: begin
        load_x = in_x;
        load_y = in_y;
      end
      2'd1: begin
        load_x = in_y;
        load_y = -in_x;
      end
      2'd2: begin
        load_x = -in_x;
        load_y = -in_y;
      end
      default: begin
        load_x = -in_y;
        load_y = in_x;
      end
    endcase
  end

  // Micro-rotation i: clockwise when y >= 0 (vectoring) or the angle left is >= 0 (rotation)
  logic               vectoring;
  logic               clockwise;
  logic signed [13:0] shifted_x;
  logic signed [13:0] shifted_y;
  logic signed [11:0] step_angle;
  logic signed [11:0] angle_next;

  assign vectoring  = (state == VECTOR_STEP);
  assign clockwise  = vectoring ? !y[13] : !angle[11];
  assign shifted_x  = x >>> iteration;
  assign shifted_y  = y >>> iteration;

  // The angle table reads a one-hot copy of the iteration count, which keeps the count's own load on the shifters
  always_comb begin
    step_angle = '0;
    for (int i = 0; i < 10; i++) begin
      if (angle_select[i]) begin
        step_angle = step_angle | 12'(cordic_angle(i));
      end
    end
  end
  assign angle_next = (clockwise == vectoring) ? angle + step_angle : angle - step_angle;

  clock_gate u_busy_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (busy_clock)
  );

  always_ff @(posedge busy_clock) begin
    if (state == VECTOR_LOAD || state == ROTATE_LOAD) begin
      x <= load_x;
      y <= load_y;
      if (state == VECTOR_LOAD) begin
        angle    <= 12'd0;
        quadrant <= load_quadrant;
      end else begin
        angle <= {2'b00, phase[9:0]};
      end
    end else if (state == VECTOR_STEP || state == ROTATE_STEP) begin
      if (clockwise) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
      end
      angle <= angle_next;
    end
  end

  // phi = (1024 q + a) mod 4096
  always_ff @(posedge busy_clock) begin
    if (state == VECTOR_STEP && last_iteration) begin
      phase <= {quadrant, 10'd0} + angle_next;
    end
  end

endmodule

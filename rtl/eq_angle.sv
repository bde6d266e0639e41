// Angle accumulator of one sample reader

// Synthesis keeps this boundary, so the register and its 12-bit adder stay whole although the step and,
// for the estimator, the start are constants in the base. ECO B then only changes the step and start.
(* keep_hierarchy *)
module eq_angle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [11:0] start,
  input  logic [11:0] step,
  output logic [11:0] angle
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= 12'd0;
    end else if (load) begin
      angle <= start;
    end else begin
      angle <= angle + step;
    end
  end

endmodule

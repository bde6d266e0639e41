// Read register and reader selects of one sample-store bank

// Synthesis keeps this boundary, so that each select bit only meets its own bank's data and only the gated
// words leave the bank. A flat netlist merged the AND of one bank with the OR of another into one cell, which
// stretched the select nets between the north and south banks.
(* keep_hierarchy *)
module smp_bank_read (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             read_issued,
  input  logic [1:0]       reader_hit,
  input  logic [63:0]      dout,
  output logic [1:0][63:0] selected
);

  // Read register
  // It takes the macro output straight, with its clock gated on in the cycle after a read only, because the
  // read access leaves no time for a select in front of it.
  logic        read_clock;
  logic [63:0] data;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    data <= dout;
  end

  // Select per reader, decoded at issue
  logic [1:0] issued_select;
  logic [1:0] select;

  always_ff @(posedge clk) begin
    issued_select <= reader_hit;
    select        <= issued_select;
  end

  assign selected[0] = data & {64{select[0]}};
  assign selected[1] = data & {64{select[1]}};

endmodule

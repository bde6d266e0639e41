// Sample store
//
// Each cycle every bank serves at most one access: the ingress write first, then reader 0 and then reader 1.
// The accepted requests drive the macro pins in the same cycle, and the macro reads at the end of it. The data
// lands in the read register beside its bank one cycle later and in the reader's response register the cycle
// after that, so a response comes exactly three cycles after its request was taken. Each bank carries its own
// one-hot select bit per reader, which gates its read register onto an OR across the banks, so no select net
// has to reach every bank.
module smp_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             wr_valid,
  input  logic [3:0]       wr_bank,
  input  logic [7:0]       wr_addr,
  input  logic [63:0]      wr_data,

  input  logic [1:0]       rd_valid,
  input  logic [1:0][3:0]  rd_bank,
  input  logic [1:0][7:0]  rd_addr,
  output logic [1:0]       rd_ready,
  output logic [1:0]       rsp_valid,
  output logic [1:0][63:0] rsp_data,

  output logic [9:0]       bank_men,
  output logic [9:0]       bank_wen,
  output logic [9:0]       bank_ren,
  output logic [9:0][7:0]  bank_addr,
  output logic [9:0][63:0] bank_din,
  input  logic [9:0][63:0] bank_dout
);

  // Readers are held off during reset and in the first cycle after it
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Arbitration
  logic [1:0] take;

  assign rd_ready[0] = running && !(wr_valid && wr_bank == rd_bank[0]);
  assign rd_ready[1] = running && !(wr_valid && wr_bank == rd_bank[1])
                       && !(rd_valid[0] && rd_bank[0] == rd_bank[1]);
  assign take        = rd_valid & rd_ready;

  // Macro pins
  logic [9:0]      read_hit;
  logic [9:0][1:0] reader_hit;

  for (genvar bank = 0; bank < 10; bank++) begin : g_pins
    logic write_hit;
    logic reader0_hit;
    logic reader1_hit;

    assign write_hit      = wr_valid && wr_bank == 4'(bank);
    assign reader0_hit    = take[0] && rd_bank[0] == 4'(bank);
    assign reader1_hit    = take[1] && rd_bank[1] == 4'(bank);
    assign read_hit[bank] = reader0_hit || reader1_hit;
    assign reader_hit[bank] = {reader1_hit, reader0_hit};

    assign bank_men[bank]  = write_hit || reader0_hit || reader1_hit;
    assign bank_wen[bank]  = write_hit;
    assign bank_ren[bank]  = reader0_hit || reader1_hit;
    assign bank_din[bank]  = wr_data;
    assign bank_addr[bank] = write_hit ? wr_addr : (reader0_hit ? rd_addr[0] : rd_addr[1]);
  end

  // Bank read registers and selects
  logic [9:0]            read_issued;
  logic [9:0][1:0][63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_hit;
    end
  end

  for (genvar bank = 0; bank < 10; bank++) begin : g_read
    smp_bank_read u_read (
      .clk         (clk),
      .scan_en     (scan_en),
      .read_issued (read_issued[bank]),
      .reader_hit  (reader_hit[bank]),
      .dout        (bank_dout[bank]),
      .selected    (read_data[bank])
    );
  end

  // Response per reader
  logic [1:0] issued;
  logic [1:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= '0;
      pending   <= '0;
      rsp_valid <= '0;
    end else begin
      issued    <= take;
      pending   <= issued;
      rsp_valid <= pending;
    end
  end

  for (genvar reader = 0; reader < 2; reader++) begin : g_select
    logic        select_clock;
    logic [63:0] selected;
    logic [63:0] data;

    // Banks 0 to 5 merge in channel N and banks 6 to 9 in channel S, then meet at the reader
    logic [63:0] north;
    logic [63:0] south;

    always_comb begin
      north = '0;
      for (int bank = 0; bank < 6; bank++) begin
        north = north | read_data[bank][reader];
      end
      south = '0;
      for (int bank = 6; bank < 10; bank++) begin
        south = south | read_data[bank][reader];
      end
    end

    assign selected = north | south;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (pending[reader]),
      .scan_en (scan_en),
      .gclk    (select_clock)
    );

    always_ff @(posedge select_clock) begin
      data <= selected;
    end

    assign rsp_data[reader] = data;
  end

endmodule

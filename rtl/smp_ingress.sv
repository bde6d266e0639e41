// Sample ingress
//
// The sample port lands in a two-entry skid buffer, and the sample at its head is handled in one cycle.
// Its tag decides whether it opens or closes a block, starts or continues a burst, is written or is dropped.
// Samples are packed four to a word and written at the place that the burst number gives, so a lost or
// short burst never moves the bursts after it. A sample that may not be written yet stays at the head.
module smp_ingress
  import ulrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_iq,
  input  logic [7:0]  smp_tag,

  input  blk_cfg_t    cfg_live,
  input  logic [15:0] idle_limit,
  input  logic        open_allowed,
  input  logic [6:0]  store_free,

  output logic        wr_valid,
  output logic [3:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        blk_open,
  output blk_cfg_t    blk_cfg,
  output logic [1:0]  blk_id,
  output logic        blk_close,
  output logic [63:0] blk_erased,
  output logic        loading
);

  localparam logic [7:0] LAST_SAMPLE = 8'(BURST_SYMBOLS - 1);

  // Skid buffer, each sample with the block settings of the cycle in which it was taken
  logic [1:0][15:0] entry_iq;
  logic [1:0][7:0]  entry_tag;
  blk_cfg_t [1:0]   entry_cfg;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             push;
  logic             pop;

  assign push = smp_valid & smp_ready;

  // The entries load without looking at smp_valid, which keeps the port's late input off the enables.
  // The slot written is always empty while smp_ready is high.
  always_ff @(posedge clk) begin
    if (smp_ready && !write_slot) begin
      entry_iq[0]  <= smp_iq;
      entry_tag[0] <= smp_tag;
      entry_cfg[0] <= cfg_live;
    end
    if (smp_ready && write_slot) begin
      entry_iq[1]  <= smp_iq;
      entry_tag[1] <= smp_tag;
      entry_cfg[1] <= cfg_live;
    end
  end

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 2'd1;
    end else if (pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill       <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      fill       <= fill_next;
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      smp_ready  <= (fill_next != 2'd2);
    end
  end

  // Head of the buffer
  logic        head_valid;
  logic [15:0] head_iq;
  logic [7:0]  head_tag;
  logic [5:0]  head_burst;
  logic [1:0]  head_block;
  blk_cfg_t    head_cfg;

  assign head_valid = (fill != 2'd0);
  assign head_iq    = entry_iq[read_slot];
  assign head_tag   = entry_tag[read_slot];
  assign head_cfg   = entry_cfg[read_slot];
  assign head_burst = head_tag[5:0];
  assign head_block = head_tag[7:6];

  // Block and burst state
  logic        block_open;
  logic        opened_before;
  logic [7:0]  current_tag;
  logic        current_active;
  logic        current_discard;
  logic [7:0]  sample_count;
  logic [63:0] seen;
  logic [63:0] good;
  logic [15:0] idle_count;
  logic [6:0]  bursts;
  logic [5:0]  last_burst;

  assign bursts     = block_bursts(blk_cfg.rep_code);
  assign last_burst = 6'(bursts - 7'd1);

  // Decision for the head sample
  logic same_tag;
  logic released;
  logic idle_reached;
  logic take;
  logic start_burst;
  logic start_discard;
  logic open_now;
  logic close_now;
  logic erase_head;
  logic complete;

  assign same_tag     = current_active && (head_tag == current_tag);
  assign released     = ({1'b0, head_burst} < store_free);
  assign idle_reached = (idle_limit != 16'd0) && (idle_count >= idle_limit);
  assign complete     = take && !start_burst && (sample_count == LAST_SAMPLE);

  always_comb begin
    pop           = 1'b0;
    take          = 1'b0;
    start_burst   = 1'b0;
    start_discard = 1'b0;
    open_now      = 1'b0;
    close_now     = 1'b0;
    erase_head    = 1'b0;

    if (head_valid && !block_open) begin
      if (head_burst == 6'd0 && !(opened_before && head_block == blk_id)) begin
        if (open_allowed && released) begin
          pop         = 1'b1;
          take        = 1'b1;
          start_burst = 1'b1;
          open_now    = 1'b1;
        end
      end else begin
        pop = 1'b1;
      end
    end else if (head_valid && same_tag) begin
      if (current_discard) begin
        pop = 1'b1;
      end else if (sample_count == BURST_SYMBOLS[7:0]) begin
        pop        = 1'b1;
        erase_head = 1'b1;
      end else if (released) begin
        pop  = 1'b1;
        take = 1'b1;
      end
    end else if (head_valid) begin
      // New tag, which ends the current burst
      if (head_burst == 6'd0 && head_block != blk_id) begin
        close_now = 1'b1;
      end else if (current_active && !current_discard && current_tag[5:0] == last_burst) begin
        close_now = 1'b1;
      end else if (head_block != blk_id || head_burst > last_burst) begin
        pop           = 1'b1;
        start_discard = 1'b1;
      end else if (seen[head_burst]) begin
        pop           = 1'b1;
        start_discard = 1'b1;
        erase_head    = 1'b1;
      end else if (released) begin
        pop         = 1'b1;
        take        = 1'b1;
        start_burst = 1'b1;
      end
    end

    // The idle run closes the open block whether the buffer is empty or its head waits for the store
    if (block_open && idle_reached && !pop) begin
      close_now = 1'b1;
    end

    if (complete && head_burst == last_burst) begin
      close_now = 1'b1;
    end
  end

  // Block open and close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open    <= 1'b0;
      opened_before <= 1'b0;
      blk_id        <= 2'd0;
      blk_cfg       <= '0;
      blk_open      <= 1'b0;
      blk_close     <= 1'b0;
    end else begin
      blk_open  <= open_now;
      blk_close <= close_now;
      if (open_now) begin
        block_open    <= 1'b1;
        opened_before <= 1'b1;
        blk_id        <= head_block;
        blk_cfg       <= head_cfg;
      end else if (close_now) begin
        block_open <= 1'b0;
      end
    end
  end

  assign loading = block_open;

  // Burst tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag     <= 8'd0;
      current_active  <= 1'b0;
      current_discard <= 1'b0;
      sample_count    <= 8'd0;
    end else begin
      if (start_burst || start_discard) begin
        current_tag     <= head_tag;
        current_active  <= 1'b1;
        current_discard <= start_discard;
      end
      if (start_burst) begin
        sample_count <= 8'd1;
      end else if (take) begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  // Seen and complete bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      good <= '0;
    end else if (open_now) begin
      seen <= 64'd1;
      good <= '0;
    end else begin
      if (start_burst) begin
        seen[head_burst] <= 1'b1;
      end
      if (complete) begin
        good[head_burst] <= 1'b1;
      end else if (erase_head) begin
        good[head_burst] <= 1'b0;
      end
    end
  end

  for (genvar burst = 0; burst < 64; burst++) begin : g_erased
    assign blk_erased[burst] = !good[burst] || (7'(burst) >= bursts);
  end

  // Idle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else if (smp_valid) begin
      idle_count <= 16'd0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count <= idle_count + 16'd1;
    end
  end

  // Packing and placement
  logic [1:0]  sample_slot;
  logic [47:0] pack;
  logic [3:0]  bank_count;
  logic [7:0]  address_count;
  logic        word_done;

  assign sample_slot = start_burst ? 2'd0 : sample_count[1:0];
  assign word_done   = take && (sample_slot == 2'd3);

  always_ff @(posedge clk) begin
    if (take && sample_slot == 2'd0) begin
      pack[15:0] <= head_iq;
    end
    if (take && sample_slot == 2'd1) begin
      pack[31:16] <= head_iq;
    end
    if (take && sample_slot == 2'd2) begin
      pack[47:32] <= head_iq;
    end
  end

  // First word of the head sample's burst
  // Looked up among the 64 constants rather than computed, because the multiply by 37 and the division by 10
  // built a chain of about 25 gates behind the head select.
  logic [3:0] first_bank;
  logic [7:0] first_addr;

  always_comb begin
    first_bank = 4'd0;
    first_addr = 8'd0;
    for (int n = 0; n < 64; n++) begin
      if (head_burst == 6'(n)) begin
        first_bank = burst_first_bank(6'(n));
        first_addr = burst_first_addr(6'(n));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_count    <= 4'd0;
      address_count <= 8'd0;
    end else if (start_burst) begin
      bank_count    <= first_bank;
      address_count <= first_addr;
    end else if (word_done) begin
      if (bank_count == 4'd9) begin
        bank_count    <= 4'd0;
        address_count <= address_count + 8'd1;
      end else begin
        bank_count <= bank_count + 4'd1;
      end
    end
  end

  // Store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      wr_bank <= bank_count;
      wr_addr <= address_count;
      wr_data <= {head_iq, pack};
    end
  end

endmodule

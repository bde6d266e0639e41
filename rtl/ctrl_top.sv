// Block and pass control
//
// A closed block waits in the loading slot until the pass engine and the next
// combiner buffer are free, then takes the block slot and runs its passes. A
// pass clears its buffer, runs the estimator up to two bursts ahead of the equalizer
// over the bursts that are not erased, and hands the buffer to the decoder once
// the last soft value is combined. The decoder's answer either starts the next
// pass of the block or releases the block, and during a block's last pass the
// store is handed to the next block burst by burst.
module ctrl_top
  import ulrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        blk_open,
  input  blk_cfg_t    blk_cfg,
  input  logic [1:0]  blk_id,
  input  logic        blk_close,
  input  logic [63:0] blk_erased,
  input  logic        loading,
  output logic        open_allowed,
  output logic [6:0]  store_free,

  output logic        est_cmd_valid,
  input  logic        est_cmd_ready,
  output logic [5:0]  est_cmd_burst,
  output logic        est_cmd_first_pass,
  output logic [2:0]  est_cmd_tsc,
  input  logic        est_done,
  input  logic [5:0]  est_done_burst,

  output logic        eq_cmd_valid,
  input  logic        eq_cmd_ready,
  output logic [5:0]  eq_cmd_burst,
  input  logic        eq_burst_done,
  input  logic [5:0]  eq_done_burst,

  output logic        comb_pass_start,
  output logic        comb_buf_sel,
  input  logic        comb_ready,
  input  logic        comb_idle,
  input  logic [17:0] comb_energy_sum,

  output logic        dec_cmd_valid,
  input  logic        dec_cmd_ready,
  output blk_cfg_t    dec_cmd_cfg,
  output logic [1:0]  dec_cmd_pass,
  output logic        dec_cmd_buf,
  output logic [1:0]  dec_cmd_blk_id,
  output logic [6:0]  dec_cmd_erased_count,
  output logic [17:0] dec_cmd_energy_sum,
  input  logic        dec_done,
  input  logic        dec_crc_ok,
  input  logic        dec_reencoded,
  input  logic        blk_out_strobe,

  output logic [7:0]  status_flags
);

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_RUN,
    PASS_HANDOFF
  } pass_state_t;

  // Loading slot
  // The ingress holds blk_cfg and blk_id until the next open, and no block
  // opens while this slot is full, so only the erased flags are kept here.
  logic        load_open;
  logic        load_closed;
  logic [63:0] load_erased;

  // Block slot
  logic        block_valid;
  logic        block_continue;
  blk_cfg_t    block_cfg;
  logic [1:0]  block_id;
  logic [63:0] block_erased;
  logic [1:0]  block_pass;
  logic [6:0]  block_bursts_count;
  logic        last_pass;

  assign block_bursts_count = block_bursts(block_cfg.rep_code);
  assign last_pass = block_pass == pass_limit_eff(block_cfg.pass_limit);

  // Pass engine
  pass_state_t state;
  logic        pass_buf;
  logic        next_buf;
  logic [1:0]  buffer_busy;
  logic        start_repeat;
  logic        start_first;
  logic        pass_begin;

  // The next pass of a block always finds its buffer free, because every
  // older decode was done before this block's own decode.
  assign start_repeat = block_valid && block_continue;
  assign start_first = !block_valid && load_closed && !buffer_busy[next_buf];
  assign pass_begin = state == PASS_IDLE && (start_repeat || start_first);

  // Estimator scan
  logic [6:0] est_pointer;
  logic [6:0] erased_count;
  logic [1:0] est_lead;
  logic       est_ahead;
  logic       scan_active;
  logic       scan_erased;
  logic       est_skip;
  logic       est_issue;
  logic       est_take;

  assign scan_active = state == PASS_RUN && est_pointer < block_bursts_count;
  assign scan_erased = block_erased[est_pointer[5:0]];
  assign est_skip = scan_active && scan_erased;
  // The estimator may run two bursts ahead of the equalizer, because a
  // data-aided estimate takes about 550 cycles from command to entry while the
  // estimator takes a new burst every 310 cycles.
  assign est_ahead = est_lead != 2'd0;
  assign est_issue = scan_active && !scan_erased && est_lead != 2'd2;
  assign est_take = est_cmd_valid && est_cmd_ready;

  assign est_cmd_first_pass = block_pass == 2'd1;
  assign est_cmd_tsc = block_cfg.tsc;

  // Equalizer issue
  // The first equalizer command waits for the end of the buffer clear. In the
  // cycle of comb_pass_start, comb_ready still shows the previous pass.
  logic       eq_ready_valid;
  logic [5:0] eq_ready_burst;
  logic [1:0] ready_count;
  logic [5:0] ready_tail;
  logic [2:0] eq_outstanding;
  logic       buffer_cleared;
  logic       eq_load;
  logic       eq_take;
  logic       pass_done;

  assign buffer_cleared = comb_ready && !comb_pass_start;
  assign eq_ready_valid = ready_count != 2'd0;
  assign eq_load = state == PASS_RUN && eq_ready_valid && buffer_cleared && (!eq_cmd_valid || eq_take);
  assign eq_take = eq_cmd_valid && eq_cmd_ready;
  assign pass_done = state == PASS_RUN && est_pointer >= block_bursts_count && !est_ahead && !eq_ready_valid
                  && eq_outstanding == 3'd0 && buffer_cleared && comb_idle;

  // Decoder hand-off
  logic handoff;
  logic dec_take;
  logic dec_cmd_continues;
  logic decode_running;
  logic decode_buf;
  logic decode_continues;
  logic sending;

  assign handoff = state == PASS_HANDOFF && !dec_cmd_valid;
  assign dec_take = dec_cmd_valid && dec_cmd_ready;

  // Loading slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open <= 1'b0;
      load_closed <= 1'b0;
    end else begin
      if (blk_open) begin
        load_open <= 1'b1;
      end else if (blk_close && load_open) begin
        load_open <= 1'b0;
        load_closed <= 1'b1;
      end
      if (pass_begin && start_first) begin
        load_closed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_close && load_open) begin
      load_erased <= blk_erased;
    end
  end

  // Block slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_continue <= 1'b0;
      block_pass <= 2'd0;
    end else begin
      if (pass_begin) begin
        block_valid <= 1'b1;
        block_continue <= 1'b0;
        block_pass <= start_first ? 2'd1 : block_pass + 2'd1;
      end else if (handoff && last_pass) begin
        block_valid <= 1'b0;
      end else if (dec_done && decode_running && decode_continues) begin
        if (dec_reencoded) begin
          block_continue <= 1'b1;
        end else begin
          block_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cfg <= '0;
      block_id <= '0;
    end else if (pass_begin && start_first) begin
      block_cfg <= blk_cfg;
      block_id <= blk_id;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin && start_first) begin
      block_erased <= load_erased;
    end
  end

  // Pass engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      pass_buf <= 1'b0;
      next_buf <= 1'b0;
      comb_pass_start <= 1'b0;
      comb_buf_sel <= 1'b0;
    end else begin
      comb_pass_start <= pass_begin;
      case (state)
        PASS_IDLE: begin
          if (pass_begin) begin
            state <= PASS_RUN;
            pass_buf <= next_buf;
            next_buf <= !next_buf;
            comb_buf_sel <= next_buf;
          end
        end
        PASS_RUN: begin
          if (pass_done) begin
            state <= PASS_HANDOFF;
          end
        end
        default: begin
          if (handoff) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // Buffers in use
  // A buffer is taken at its pass start and given back when its decode is
  // done, so a pass never clears a buffer that the decoder still reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (pass_begin && next_buf == 1'(i)) begin
          buffer_busy[i] <= 1'b1;
        end else if (dec_done && decode_running && decode_buf == 1'(i)) begin
          buffer_busy[i] <= 1'b0;
        end
      end
    end
  end

  // Estimator commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pointer <= '0;
      erased_count <= '0;
      est_lead <= '0;
      est_cmd_valid <= 1'b0;
      est_cmd_burst <= '0;
    end else if (pass_begin) begin
      est_pointer <= '0;
      erased_count <= '0;
      est_lead <= '0;
    end else begin
      if (est_skip) begin
        est_pointer <= est_pointer + 7'd1;
        erased_count <= erased_count + 7'd1;
      end else if (est_issue) begin
        est_pointer <= est_pointer + 7'd1;
        est_cmd_burst <= est_pointer[5:0];
      end

      if (est_issue) begin
        est_cmd_valid <= 1'b1;
      end else if (est_take) begin
        est_cmd_valid <= 1'b0;
      end

      if (est_issue && !eq_take) begin
        est_lead <= est_lead + 2'd1;
      end else if (eq_take && !est_issue) begin
        est_lead <= est_lead - 2'd1;
      end
    end
  end

  // Equalizer commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      eq_ready_burst <= '0;
      ready_tail <= '0;
      eq_cmd_valid <= 1'b0;
      eq_cmd_burst <= '0;
      eq_outstanding <= '0;
    end else begin
      // Estimated bursts waiting for the equalizer, oldest first
      if (est_done && !eq_load) begin
        ready_count <= ready_count + 2'd1;
        if (ready_count == 2'd0) begin
          eq_ready_burst <= est_done_burst;
        end else begin
          ready_tail <= est_done_burst;
        end
      end else if (eq_load && !est_done) begin
        ready_count <= ready_count - 2'd1;
        eq_ready_burst <= ready_tail;
      end else if (eq_load && est_done) begin
        if (ready_count == 2'd1) begin
          eq_ready_burst <= est_done_burst;
        end else begin
          eq_ready_burst <= ready_tail;
          ready_tail <= est_done_burst;
        end
      end

      if (eq_load) begin
        eq_cmd_valid <= 1'b1;
        eq_cmd_burst <= eq_ready_burst;
      end else if (eq_take) begin
        eq_cmd_valid <= 1'b0;
      end

      if (eq_take && !eq_burst_done) begin
        eq_outstanding <= eq_outstanding + 3'd1;
      end else if (eq_burst_done && !eq_take) begin
        eq_outstanding <= eq_outstanding - 3'd1;
      end
    end
  end

  // Store release
  // Burst n of the next block may be written once bursts 0 to n of this block
  // are equalized or erased. The count steps over erased bursts one per cycle.
  logic [6:0] release_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (pass_begin) begin
      release_count <= '0;
    end else if (eq_burst_done) begin
      release_count <= {1'b0, eq_done_burst} + 7'd1;
    end else if (!release_count[6] && (release_count >= block_bursts_count || block_erased[release_count[5:0]])) begin
      release_count <= release_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_allowed <= 1'b0;
      store_free <= '0;
    end else begin
      open_allowed <= !blk_open && !load_open && !load_closed && (!block_valid || last_pass);
      if (!block_valid) begin
        store_free <= 7'd64;
      end else if (last_pass) begin
        store_free <= release_count;
      end else begin
        store_free <= '0;
      end
    end
  end

  // Decode command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_cmd_valid <= 1'b0;
    end else if (handoff) begin
      dec_cmd_valid <= 1'b1;
    end else if (dec_take) begin
      dec_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      dec_cmd_cfg <= block_cfg;
      dec_cmd_pass <= block_pass;
      dec_cmd_buf <= pass_buf;
      dec_cmd_blk_id <= block_id;
      dec_cmd_erased_count <= erased_count;
      dec_cmd_energy_sum <= comb_energy_sum;
      dec_cmd_continues <= !last_pass;
    end
  end

  // Decode in progress
  // A command may be taken in the cycle of the previous decode's dec_done, so
  // the done is applied to the old record before the new one is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_running <= 1'b0;
      decode_buf <= 1'b0;
      decode_continues <= 1'b0;
      sending <= 1'b0;
    end else begin
      if (dec_take) begin
        decode_running <= 1'b1;
        decode_buf <= dec_cmd_buf;
        decode_continues <= dec_cmd_continues;
      end else if (dec_done) begin
        decode_running <= 1'b0;
      end

      if (dec_done && decode_running && !dec_reencoded) begin
        sending <= 1'b1;
      end else if (blk_out_strobe) begin
        // Cleared at the edge at which the register file counts the block as sent
        sending <= 1'b0;
      end
    end
  end

  // Status
  logic pass_running;

  assign pass_running = state != PASS_IDLE;
  assign status_flags = {3'b000, sending, decode_running, pass_running && last_pass, pass_running, loading};

endmodule

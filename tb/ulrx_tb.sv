// Self-checking top-level testbench of the receiver slice
`timescale 1ns/1ps

module ulrx_tb;

  localparam int SCAN_CHAINS = ulrx_pkg::SCAN_CHAINS;

  localparam int STIM_WORDS = 65536;
  localparam int EXPECT_WORDS = 8192;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_POLLS = 16384;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real REG_RESET_NS = 40.0;

  localparam int REG_TIMEOUT = 250;
  localparam int ACK_RISE_CYCLES = 12;
  localparam int ACK_FALL_CYCLES = 6;
  localparam longint PROGRESS_LIMIT = 250000;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CAPABILITY = 8'h01;
  localparam logic [7:0] REG_BLOCK_CFG = 8'h02;
  localparam logic [7:0] REG_IDLE_LIMIT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_PASS_CYCLES = 8'h05;
  localparam logic [7:0] REG_ERASE_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_OFFSET_INCREMENT = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h554C_5201;
  localparam logic [31:0] BLOCK_CFG_RESET = 32'h0000_0300;
  localparam logic [31:0] IDLE_LIMIT_RESET = 32'd1024;
  localparam logic [31:0] BLOCK_CFG_FIELDS = 32'h0000_7373;
  localparam logic [31:0] IDLE_LIMIT_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] CAPABILITY_FIELDS = 32'h0000_031F;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  // stimulus kinds
  localparam logic [7:0] KIND_SAMPLE = 8'h00;
  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_IDLE = 8'h02;
  localparam logic [7:0] KIND_END = 8'hFF;
  localparam logic [35:0] EXPECT_END = 36'hF_FFFF_FFFF;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALLS, READY_HOLD_STATUS} ready_mode_t;
  typedef enum int {XFER_DONE, XFER_ACKED, XFER_ABORTED} xfer_end_t;

  // ports
  logic                   clk;
  logic                   rst_n;
  logic                   clk_reg;
  logic                   rst_reg_n;
  logic                   smp_valid;
  logic                   smp_ready;
  logic [15:0]            smp_iq;
  logic [7:0]             smp_tag;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [31:0]            dec_data;
  logic                   dec_last;
  logic                   reg_req;
  logic                   reg_ack;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ulrx_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_iq    (smp_iq),
    .smp_tag   (smp_tag),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 7.3;
  real reg_phase_ns = 2.713;
  real reg_stretch_ns = 0.0;
  bit failed = 1'b0;

  // time keeping
  longint cycle = 0;
  longint reg_cycle = 0;
  longint last_progress = 0;

  // case files
  logic [47:0] stim [STIM_WORDS];
  logic [35:0] expected [EXPECT_WORDS];
  longint accept_cycle [STIM_WORDS];
  realtime accept_ns [STIM_WORDS];
  int stim_count = 0;
  int expect_count = 0;

  // blocks of the stimulus, split where the block number in the tag changes
  int blocks_in = 0;
  int block_first_line [MAX_BLOCKS];
  int block_last_line [MAX_BLOCKS];
  logic [31:0] block_cfg [MAX_BLOCKS];

  // sample driver
  bit abort_stim = 1'b0;
  bit junk_inputs = 1'b1;
  int watch_line = -1;
  longint watch_offer_cycle = -1;
  bit garbage_on = 1'b0;
  bit settings_from_reset = 1'b0;

  // output checker
  bit monitor_on = 1'b0;
  bit check_content = 1'b0;
  bit loop_expected = 1'b0;
  int out_index = 0;
  int out_round = 0;
  int out_blocks = 0;
  longint first_word_cycle [MAX_BLOCKS];
  realtime status_word_ns [MAX_BLOCKS];
  bit hold_pending = 1'b0;
  logic [32:0] held_word = '0;
  bit core_quiet = 1'b0;

  // output back-pressure
  ready_mode_t ready_mode = READY_HIGH;
  longint stall_left = 0;
  int long_stall_index = -1;
  int long_stalls = 0;
  longint longest_stall = 0;
  longint stall_run = 0;
  bit release_status = 1'b0;

  // register master
  bit reg_busy = 1'b0;
  int reg_resets = 0;
  bit reg_ack_before = 1'b0;
  bit ack_blocked = 1'b0;
  int transfers = 0;
  int core_resets = 0;
  realtime last_release_ns = 0.0;

  // ------------------------------------------------------------------
  // Failure and small helpers

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, %0.3f ns, cycle %0d)", reason, test_name, $realtime, cycle);
      $finish;
    end
  endfunction

  // A time offset that lands on neither clock's edges: clk edges lie on a 50 ps grid and
  // clk_reg edges 13 ps off it, so every asynchronous event is placed 11 ps off the grid.
  function automatic real async_offset(input int low_steps, input int high_steps);
    return 0.05 * $urandom_range(low_steps, high_steps) + 0.011;
  endfunction

  function automatic int rep_bursts(input logic [31:0] cfg);
    int code;
    code = cfg[6:4];
    if (code > 4) code = 4;
    return 4 << code;
  endfunction

  function automatic logic [35:0] expected_word(input int index, input int round);
    logic [35:0] word;
    word = expected[index];
    if (word[32]) word[28:27] = word[28:27] + 2'(round);
    return word;
  endfunction

  function automatic bit block_start_word(input int index);
    return index == 0 || expected[index - 1][32];
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  // The register clock can be held low for a moment to move its phase against clk.
  task automatic run_clk_reg();
    clk_reg = 1'b0;
    #(reg_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0 + reg_stretch_ns);
      reg_stretch_ns = 0.0;
    end
  endtask

  task automatic shift_reg_phase();
    reg_stretch_ns = async_offset(1, 145) - 0.011;
    repeat (2) @(posedge clk_reg);
  endtask

  // ------------------------------------------------------------------
  // Port monitors

  always @(posedge clk) begin
    cycle++;
    if (monitor_on && !failed) check_core_ports();
  end

  function automatic void check_core_ports();
    logic [32:0] word;
    word = {dec_last, dec_data};
    if ($isunknown({smp_ready, dec_valid, dec_last}))
      fail("smp_ready, dec_valid or dec_last is unknown after reset");
    if (core_quiet && (smp_ready || dec_valid))
      fail($sformatf("smp_ready=%0b dec_valid=%0b while the core is in reset", smp_ready, dec_valid));
    if (!rst_n) begin
      hold_pending = 1'b0;
    end else if (hold_pending) begin
      if (!dec_valid)
        fail("dec_valid fell before dec_ready accepted the word");
      else if (word !== held_word)
        fail($sformatf("output word changed while waiting for dec_ready: last=%0b data=%08h, now last=%0b data=%08h",
                       held_word[32], held_word[31:0], word[32], word[31:0]));
    end
    if (dec_valid && dec_ready) take_word(word);
    hold_pending = dec_valid && !dec_ready && rst_n;
    held_word = word;
    if (dec_valid && !dec_ready) stall_run++;
    else stall_run = 0;
    if (stall_run > longest_stall) longest_stall = stall_run;
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no sample, output word or register transfer for %0d cycles", PROGRESS_LIMIT));
  endfunction

  function automatic void take_word(input logic [32:0] word);
    logic [35:0] want;
    last_progress = cycle;
    if (!check_content) return;
    if (out_index >= expect_count)
      fail($sformatf("output word %0d is beyond the %0d expected words: last=%0b data=%08h",
                     out_index, expect_count, word[32], word[31:0]));
    want = expected_word(out_index, out_round);
    if (word !== want[32:0])
      fail($sformatf("output word %0d (round %0d): expected last=%0b data=%08h, seen last=%0b data=%08h",
                     out_index, out_round, want[32], want[31:0], word[32], word[31:0]));
    if (block_start_word(out_index) && out_blocks < MAX_BLOCKS) first_word_cycle[out_blocks] = cycle;
    if (word[32] && out_blocks < MAX_BLOCKS) status_word_ns[out_blocks] = $realtime;
    if (word[32]) out_blocks++;
    out_index++;
    if (loop_expected && out_index == expect_count) begin
      out_index = 0;
      out_round++;
    end
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (monitor_on && !failed) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
      if (reg_ack && !reg_ack_before && !reg_req)
        fail("reg_ack rose while reg_req was low");
      if (reg_ack && !rst_reg_n)
        fail("reg_ack high while rst_reg_n is asserted");
      if (reg_ack && !reg_ack_before && ack_blocked)
        fail("reg_ack rose while the core was in reset");
    end
    reg_ack_before = reg_ack;
  end

  always @(negedge rst_n) core_resets++;

  always @(posedge rst_n or posedge rst_reg_n) last_release_ns = $realtime;

  // ------------------------------------------------------------------
  // Output back-pressure

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: begin
        dec_ready = 1'b1;
      end
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          dec_ready = 1'b0;
        end else if ($urandom_range(0, 15) == 0) begin
          stall_left = $urandom_range(1, 30);
          dec_ready = 1'b0;
        end else begin
          dec_ready = $urandom_range(0, 3) != 0;
        end
      end
      READY_HOLD_STATUS: begin
        dec_ready = !(dec_valid && dec_last) || release_status;
      end
      default: begin
        // Stall for thousands of cycles on the first, a middle and the status word of every block.
        if (stall_left == 0 && dec_valid && check_content && out_index != long_stall_index &&
            (block_start_word(out_index) || expected[out_index][32] ||
             (out_index >= 5 && block_start_word(out_index - 5)))) begin
          long_stall_index = out_index;
          long_stalls++;
          stall_left = $urandom_range(2500, 6000);
        end
        if (stall_left > 0) begin
          stall_left--;
          dec_ready = 1'b0;
        end else if ($urandom_range(0, 7) == 0) begin
          stall_left = $urandom_range(1, 200);
          dec_ready = 1'b0;
        end else begin
          dec_ready = $urandom_range(0, 2) != 0;
        end
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name);
    string stim_file;
    string expect_file;
    int handle;
    stim_file = {"tests/cases/", name, ".stim.hex"};
    expect_file = {"tests/cases/", name, ".expect.hex"};
    handle = $fopen(stim_file, "r");
    if (handle == 0) fail({"cannot open ", stim_file});
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) fail({"cannot open ", expect_file});
    $fclose(handle);

    for (int i = 0; i < STIM_WORDS; i++) stim[i] = {KIND_SAMPLE, 40'd0};
    for (int i = 0; i < EXPECT_WORDS; i++) expected[i] = 36'd0;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);

    stim_count = -1;
    for (int i = 0; i < STIM_WORDS && stim_count < 0; i++) begin
      if ($isunknown(stim[i])) fail($sformatf("%s line %0d is unreadable", stim_file, i + 1));
      if (stim[i][47:40] == KIND_END) stim_count = i;
    end
    if (stim_count < 0) fail({stim_file, " has no end marker"});
    expect_count = -1;
    for (int i = 0; i < EXPECT_WORDS && expect_count < 0; i++) begin
      if ($isunknown(expected[i])) fail($sformatf("%s line %0d is unreadable", expect_file, i + 1));
      if (expected[i] == EXPECT_END) expect_count = i;
    end
    if (expect_count < 0) fail({expect_file, " has no end marker"});
    if (expect_count == 0 || !expected[expect_count - 1][32])
      fail({expect_file, " does not end with a status word"});
    find_blocks();
    $display("case %s: %0d stimulus lines, %0d expected words, %0d blocks", name, stim_count, expect_count, blocks_in);
  endtask

  task automatic find_blocks();
    logic [31:0] cfg;
    logic [1:0] number;
    cfg = BLOCK_CFG_RESET;
    blocks_in = 0;
    for (int line = 0; line < stim_count; line++) begin
      case (stim[line][47:40])
        KIND_SAMPLE: begin
          if (blocks_in == 0 || stim[line][23:22] != number) begin
            if (blocks_in == MAX_BLOCKS) fail("too many blocks in the stimulus");
            block_first_line[blocks_in] = line;
            block_cfg[blocks_in] = cfg;
            number = stim[line][23:22];
            blocks_in++;
          end
          block_last_line[blocks_in - 1] = line;
        end
        KIND_WRITE: begin
          if (stim[line][39:32] == REG_BLOCK_CFG) cfg = stim[line][31:0];
        end
        KIND_IDLE: begin
        end
        default: fail($sformatf("stimulus line %0d has unknown kind %02h", line + 1, stim[line][47:40]));
      endcase
    end
  endtask

  // ------------------------------------------------------------------
  // Sample driver
  //
  // Inputs change just after the falling edge of clk and outputs are sampled at the rising edge.

  task automatic idle_cycles(input longint count);
    smp_valid = 1'b0;
    for (longint i = 0; i < count && !abort_stim; i++) begin
      if (junk_inputs) begin
        smp_iq = 16'($urandom);
        smp_tag = 8'($urandom);
      end
      @(negedge clk);
    end
  endtask

  task automatic offer_sample(input int line, input logic [7:0] tag, input logic [15:0] iq);
    bit taken;
    taken = 1'b0;
    smp_valid = 1'b1;
    smp_tag = tag;
    smp_iq = iq;
    if (line == watch_line && watch_offer_cycle < 0) watch_offer_cycle = cycle + 1;
    while (!taken && !abort_stim) begin
      @(posedge clk);
      taken = smp_ready;
      @(negedge clk);
    end
    if (taken) begin
      accept_cycle[line] = cycle;
      accept_ns[line] = $realtime;
      last_progress = cycle;
    end
  endtask

  // round moves every block number on, so that a repeated case opens new blocks
  task automatic play_stim(input int round);
    logic [47:0] word;
    for (int line = 0; line < STIM_WORDS; line++) accept_cycle[line] = -1;
    @(negedge clk);
    for (int line = 0; line < stim_count && !abort_stim; line++) begin
      word = stim[line];
      case (word[47:40])
        KIND_SAMPLE: begin
          idle_cycles(longint'(word[39:32]));
          if (!abort_stim) offer_sample(line, {word[23:22] + 2'(round), word[21:16]}, word[15:0]);
        end
        KIND_WRITE: begin
          if (settings_from_reset) begin
            if (!(word[39:32] == REG_BLOCK_CFG && word[31:0] == BLOCK_CFG_RESET) &&
                !(word[39:32] == REG_IDLE_LIMIT && word[31:0] == IDLE_LIMIT_RESET))
              fail($sformatf("stimulus line %0d writes %08h to register %02h, which is not its reset value",
                             line + 1, word[31:0], word[39:32]));
          end else begin
            smp_valid = 1'b0;
            reg_write_checked(word[39:32], word[31:0]);
            @(negedge clk);
          end
        end
        default: begin
          idle_cycles(longint'(word[31:0]));
        end
      endcase
    end
    if (!abort_stim) smp_valid = 1'b0;
  endtask

  // random traffic on every input but the register port
  task automatic drive_garbage();
    while (garbage_on) begin
      smp_valid = $urandom_range(0, 1);
      smp_iq = 16'($urandom);
      smp_tag = 8'($urandom);
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  task automatic drive_garbage_registers();
    while (garbage_on) begin
      reg_req = $urandom_range(0, 1);
      reg_write = $urandom_range(0, 1);
      reg_addr = 8'($urandom_range(0, 9));
      reg_wdata = $urandom;
      @(negedge clk_reg);
    end
  endtask

  // ------------------------------------------------------------------
  // Register master (four-phase, clk_reg domain)

  task automatic reg_lock();
    while (reg_busy) @(negedge clk_reg);
    reg_busy = 1'b1;
  endtask

  function automatic void reg_unlock();
    reg_busy = 1'b0;
  endfunction

  // The master shares rst_reg_n with the port: a register reset drops reg_req at once.
  function automatic void assert_reg_reset();
    reg_resets++;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
  endfunction

  // With align clear the request goes out at once, which the caller places off the clock edges.
  task automatic reg_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit align,
                              output logic [31:0] rdata, output xfer_end_t ending);
    int resets;
    int waited;
    int cores;
    bit bounded;
    resets = reg_resets;
    rdata = '0;
    ending = XFER_ABORTED;
    if (align) @(negedge clk_reg);
    if (reg_resets != resets) return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // handshake cycle bounds hold once both sides have been out of reset for a while
    cores = core_resets;
    bounded = rst_n && rst_reg_n && $realtime - last_release_ns > 10 * REG_PERIOD_NS;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_resets != resets) return;
      if (reg_ack) break;
      waited++;
      if (bounded && cores == core_resets && waited > ACK_RISE_CYCLES) begin
        fail($sformatf("reg_ack did not rise within %0d clk_reg cycles (%s of register %02h)", ACK_RISE_CYCLES,
                       write ? "write" : "read", addr));
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles (%s of register %02h)", REG_TIMEOUT, write ? "write" : "read", addr));
        return;
      end
    end
    rdata = reg_rdata;
    ending = XFER_ACKED;
    last_progress = cycle;
    transfers++;

    // release
    @(negedge clk_reg);
    if (reg_resets != resets) return;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_resets != resets) return;
      if (!reg_ack) break;
      waited++;
      if (bounded && cores == core_resets && waited > ACK_FALL_CYCLES) begin
        fail($sformatf("reg_ack did not fall within %0d clk_reg cycles after reg_req (register %02h)", ACK_FALL_CYCLES, addr));
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high %0d clk_reg cycles after reg_req fell (register %02h)", REG_TIMEOUT, addr));
        return;
      end
    end
    ending = XFER_DONE;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit align,
                            output logic [31:0] rdata);
    xfer_end_t ending;
    reg_lock();
    reg_transfer(write, addr, wdata, align, rdata, ending);
    reg_unlock();
    if (ending != XFER_DONE)
      fail($sformatf("%s of register %02h was cut short by a reset", write ? "write" : "read", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, 1'b1, data);
  endtask

  task automatic reg_write_checked(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, 1'b1, unused);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] seen;
    reg_read(addr, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, addr, seen, want, mask));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic power_up();
    rst_n = 1'b0;
    assert_reg_reset();
    #(200.0 + async_offset(0, 100));
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    last_progress = cycle;
  endtask

  // Within the minimum length the core reset has taken effect, and the core stays in reset
  // for at least the two clk_reg synchronizer stages after release.
  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_quiet = 1'b1;
    ack_blocked = 1'b1;
    #(length_ns - CORE_RESET_NS);
    rst_n = 1'b1;
    fork
      begin
        #(REG_PERIOD_NS);
        core_quiet = 1'b0;
        ack_blocked = 1'b0;
      end
    join_none
    last_progress = cycle;
  endtask

  task automatic pulse_both_resets(input real length_ns = CORE_RESET_NS);
    assert_reg_reset();
    rst_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    #(CORE_RESET_NS - REG_RESET_NS);
    core_quiet = 1'b1;
    ack_blocked = 1'b1;
    #(length_ns - CORE_RESET_NS);
    rst_n = 1'b1;
    fork
      begin
        #(REG_PERIOD_NS);
        core_quiet = 1'b0;
        ack_blocked = 1'b0;
      end
    join_none
    last_progress = cycle;
  endtask

  // The small case's first sample is offered from inside a core reset, alone or with the register
  // reset, and stays offered until smp_ready rises. Its settings are the reset values, so the case
  // is played without its register writes.
  task automatic offer_through_reset(input bit both);
    real length;
    longint released;
    longint ready;
    int limit;
    length = CORE_RESET_NS + async_offset(400, 2000) - 0.011;
    // The release passes the synchronizers that the assertion passed, within 40 ns and three clk
    // periods, and smp_ready may rise from the second cycle after it. One cycle more allows for
    // where the release falls within its cycle.
    limit = $rtoi($ceil(2.0 * REG_PERIOD_NS / period_ns)) + 3 + 3;
    settings_from_reset = 1'b1;
    fork
      begin
        wait (core_quiet);
        start_checker(1'b0);
        play_stim(0);
      end
      begin
        @(negedge clk);
        #(async_offset(2, 60));
        if (both) pulse_both_resets(length);
        else pulse_core_reset(length);
        released = cycle;
        @(posedge clk);
        while (!smp_ready) @(posedge clk);
        @(negedge clk);
        ready = cycle;
      end
    join
    settings_from_reset = 1'b0;
    wait_outputs(1);
    $display("%s: sample offered through a %0.1f ns reset, smp_ready rose %0d cycles after it, taken at cycle %0d",
             both ? "both resets" : "core reset", length, ready - released, accept_cycle[block_first_line[0]] - released);
    if (accept_cycle[block_first_line[0]] != ready)
      fail($sformatf("the sample offered through the reset was taken %0d cycles after it, not when smp_ready rose after %0d",
                     accept_cycle[block_first_line[0]] - released, ready - released));
    if (ready - released > limit)
      fail($sformatf("smp_ready rose %0d clk cycles after the reset, more than 40 ns and six cycles (%0d)",
                     ready - released, limit));
  endtask

  // ------------------------------------------------------------------
  // Case play and final checks

  task automatic start_checker(input bit looped);
    check_content = 1'b1;
    loop_expected = looped;
    out_index = 0;
    out_round = 0;
    out_blocks = 0;
  endtask

  task automatic wait_outputs(input int rounds);
    while (loop_expected ? out_round < rounds : out_index < expect_count) @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // STATUS counters after a case played from reset
  task automatic check_status_counts();
    logic [31:0] status;
    int sent;
    int passed;
    sent = 0;
    passed = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expected[i][32]) begin
        sent++;
        if (expected[i][31]) passed++;
      end
    end
    reg_read(REG_STATUS, status);
    if (status[7:1] != 7'd0)
      fail($sformatf("STATUS flags %02h after every block was sent, expected bits 7:1 clear", status[7:0]));
    if (status[15:8] != 8'(sent) || status[23:16] != 8'(passed))
      fail($sformatf("STATUS counts %0d blocks sent and %0d passed, expected %0d and %0d",
                     status[15:8], status[23:16], sent, passed));
    $display("STATUS %08h: %0d blocks sent, %0d with CRC passed", status, sent, passed);
  endtask

  task automatic play_case(input string name, input ready_mode_t readiness);
    load_case(name);
    ready_mode = readiness;
    power_up();
    start_checker(1'b0);
    play_stim(0);
    wait_outputs(1);
    settle(2000);
    check_status_counts();
    $display("%s: %0d words checked, %0d blocks", name, out_index, out_blocks);
  endtask

  // Sign-off allows twelve runs, so short cases share one, each from its own power-up.
  task automatic play_cases();
    string names;
    int first;
    if (!$value$plusargs("cases=%s", names)) begin
      fail("test cases needs +cases=NAME,NAME");
      return;
    end
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        play_case(names.substr(first, i - 1), READY_RANDOM);
        first = i + 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run 1: sustained workload, burst pass and lanes

  // The specification bounds the time from a block's last accepted sample to its first output word.
  // Every pass equalizes each burst that is not erased in 145 trellis steps of 16 / LANES cycles,
  // so the time is at least passes x bursts x (16 / LANES x 145). No burst pass takes longer than
  // the worst count N in PASS_CYCLES, and decoding, re-encoding and the first estimate add at most
  // 3,000 cycles at each of the three pass ends, so it is at most passes x bursts x N + 3 x 3,000.
  task automatic test_workload();
    logic [31:0] capability;
    logic [31:0] pass_cycles;
    int lanes;
    int worst;
    int limit;
    int word;
    string outside;
    play_case("workload", READY_HIGH);

    reg_read(REG_CAPABILITY, capability);
    reg_read(REG_PASS_CYCLES, pass_cycles);
    lanes = capability[4:0];
    worst = pass_cycles[15:0];
    $display("FIGURE burst_pass_cycles %0d", worst);
    $display("FIGURE lanes %0d", lanes);
    if (lanes != 4 && lanes != 8 && lanes != 16) begin
      fail($sformatf("CAPABILITY gives %0d lanes, expected 4, 8 or 16", lanes));
      return;
    end
    if (worst < 16 / lanes * 145)
      fail($sformatf("worst burst pass of %0d cycles is below 145 steps of %0d cycles", worst, 16 / lanes));
    if (pass_cycles[31:16] > pass_cycles[15:0])
      fail($sformatf("last burst pass %0d exceeds the worst %0d", pass_cycles[31:16], worst));

    limit = 20 + 2400 / lanes;
    $display("burst pass %0d cycles at %0d lanes, limit 20 + 2400 / %0d = %0d", worst, lanes, lanes, limit);

    if (out_blocks != blocks_in)
      fail($sformatf("%0d blocks sent for %0d blocks of samples", out_blocks, blocks_in));
    outside = "";
    word = 0;
    for (int block = 0; block < blocks_in; block++) begin
      longint latency;
      longint lower;
      longint upper;
      int passes;
      int bursts;
      while (!expected[word][32]) word++;
      passes = expected[word][30:29];
      bursts = rep_bursts(block_cfg[block]) - int'(expected[word][6:0]);
      lower = longint'(passes) * bursts * (16 / lanes) * 145;
      upper = longint'(passes) * bursts * worst + 3 * 3000;
      latency = first_word_cycle[block] - accept_cycle[block_last_line[block]];
      $display("block %0d: %0d passes over %0d bursts, %0d cycles from last sample to first word, bounds %0d to %0d",
               block, passes, bursts, latency, lower, upper);
      if ((latency < lower || latency > upper) && outside == "")
        outside = $sformatf("block %0d took %0d cycles from its last sample to its first word, outside %0d to %0d",
                            block, latency, lower, upper);
      word++;
    end
    if (outside != "") fail(outside);
    if (worst > limit)
      fail($sformatf("worst burst pass %0d cycles exceeds 20 + 2400 / %0d = %0d", worst, lanes, limit));
    find_busy_window();
  endtask

  // The busiest phase of the specification: block C loads while block B runs its only pass and block A,
  // the one before B, is still being decoded. C's third sample is taken once the store has taken C's
  // first sample, because the skid buffer holds two, and A's decode ends with its status word. Sign-off
  // takes the workload's power over this window.
  task automatic find_busy_window();
    int third_line;
    int samples;
    int found;
    found = -1;
    for (int block = 1; block + 1 < blocks_in && found < 0; block++) begin
      samples = 0;
      third_line = -1;
      for (int line = block_first_line[block + 1]; line <= block_last_line[block + 1] && third_line < 0; line++) begin
        if (stim[line][47:40] == KIND_SAMPLE) samples++;
        if (samples == 3) third_line = line;
      end
      if (third_line >= 0 && accept_cycle[third_line] >= 0 && accept_ns[third_line] < status_word_ns[block - 1])
        found = block;
    end
    if (found < 0) begin
      fail("the workload has no phase in which a block loads while the block two before it is decoded");
      return;
    end
    $display("busiest phase: block %0d loads from %0.1f ns, during the pass of block %0d, until block %0d's status word at %0.1f ns",
             found + 1, accept_ns[third_line], found, found - 1, status_word_ns[found - 1]);
    $display("FIGURE busy_from_ns %0d", $rtoi(accept_ns[third_line]));
    $display("FIGURE busy_to_ns %0d", $rtoi(status_word_ns[found - 1]));
  endtask

  // ------------------------------------------------------------------
  // Run 3: block B offered while block A still needs the store, then block C during B's only pass

  longint poll_issued [MAX_POLLS];
  longint poll_done [MAX_POLLS];
  logic [31:0] poll_value [MAX_POLLS];
  int polls = 0;
  bit stim_played = 1'b0;
  longint ready_rises [MAX_POLLS];
  int rises = 0;
  bit ready_before = 1'b0;

  // rises of smp_ready once B's first sample is in, until A has been sent
  always @(posedge clk) begin
    if (watch_line >= 0 && watch_offer_cycle >= 0 && out_blocks == 0 && smp_ready && !ready_before && rises < MAX_POLLS) begin
      ready_rises[rises] = cycle;
      rises++;
    end
    ready_before = smp_ready;
  end

  task automatic poll_status();
    logic [31:0] value;
    xfer_end_t ending;
    longint issued;
    wait (watch_offer_cycle >= 0);
    while ((out_blocks == 0 || !stim_played) && polls < MAX_POLLS) begin
      reg_lock();
      issued = cycle;
      reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b1, value, ending);
      reg_unlock();
      if (ending != XFER_DONE) fail("STATUS poll cut short");
      poll_issued[polls] = issued;
      poll_done[polls] = cycle;
      poll_value[polls] = value;
      polls++;
      // one clk_reg cycle free, or a register write of the stimulus never gets the port
      repeat (2) @(negedge clk_reg);
    end
  endtask

  // A STATUS read issued at cycle t is sampled at t or later, so a non-last pass seen there was
  // still running at t. The skid buffer may take two of B's samples before it fills.
  task automatic check_block_b(input longint c_taken);
    longint last_busy;
    int early;
    int busy_polls;
    last_busy = -1;
    busy_polls = 0;
    for (int i = 0; i < polls; i++) begin
      if (poll_issued[i] < c_taken && poll_value[i][1] && !poll_value[i][2]) begin
        busy_polls++;
        last_busy = poll_issued[i];
      end
    end
    if (busy_polls == 0)
      fail($sformatf("none of %0d STATUS polls saw a non-last pass of block A while block B was offered", polls));
    early = 0;
    for (int line = block_first_line[1]; line <= block_last_line[1]; line++) begin
      if (stim[line][47:40] == KIND_SAMPLE && accept_cycle[line] >= 0 && accept_cycle[line] < last_busy) early++;
    end
    $display("overlap: %0d STATUS polls, %0d in a non-last pass of A, the last at cycle %0d", polls, busy_polls, last_busy);
    $display("overlap: smp_ready rose %0d times from B's first sample to A's status word", rises);
    $display("overlap: B's first sample offered at cycle %0d, taken at cycle %0d; %0d samples of B taken during A's non-last passes",
             watch_offer_cycle, accept_cycle[watch_line], early);
    if (accept_cycle[watch_line] > watch_offer_cycle && accept_cycle[watch_line] < last_busy)
      fail("smp_ready rose for block B's first sample while a non-last pass of block A was running");
    if (early > 2)
      fail($sformatf("%0d samples of block B were taken while a non-last pass of block A was running", early));
    for (int i = 0; i < rises; i++) begin
      if (ready_rises[i] > accept_cycle[watch_line] && ready_rises[i] < last_busy)
        fail($sformatf("smp_ready rose at cycle %0d while block B waited for a non-last pass of block A", ready_rises[i]));
    end
  endtask

  // B's pass limit of 0 allows one pass, so the store is released burst by burst during it. Once
  // C's third sample is taken, C is open and B's pass has begun, and until C's last sample no pass
  // of C can run. A STATUS read completed in that window that shows a pass running therefore sees
  // B's, which must be marked as the last.
  task automatic check_block_c();
    longint third;
    longint closed;
    int window;
    int running;
    third = accept_cycle[block_first_line[2] + 2];
    closed = accept_cycle[block_last_line[2]];
    window = 0;
    running = 0;
    for (int i = 0; i < polls; i++) begin
      if (poll_issued[i] > third && poll_done[i] < closed) begin
        window++;
        if (!poll_value[i][0])
          fail($sformatf("STATUS %08h read while block C loads shows no block open", poll_value[i]));
        if (poll_value[i][1]) begin
          running++;
          if (!poll_value[i][2])
            fail($sformatf("STATUS %08h during block B's only pass (pass limit 0) does not mark it as the last",
                           poll_value[i]));
        end
      end
    end
    $display("overlap: C's third sample taken at cycle %0d, its last at %0d, B's first word at %0d", third, closed,
             first_word_cycle[1]);
    $display("overlap: %0d of %0d STATUS polls while C loaded saw B's pass", running, window);
    if (third >= first_word_cycle[1])
      fail($sformatf("block C's third sample was taken at cycle %0d, not before block B's first word at cycle %0d",
                     third, first_word_cycle[1]));
    if (running == 0)
      fail($sformatf("none of %0d STATUS polls while block C loaded saw block B's pass, so C waited for B's decode", window));
  endtask

  task automatic test_overlap();
    load_case("overlap");
    if (blocks_in != 3) fail($sformatf("the overlap case holds %0d blocks, not 3", blocks_in));
    if (block_cfg[1][9:8] != 2'd0) fail("block B of the overlap case does not have pass limit 0");
    watch_line = block_first_line[1];
    ready_mode = READY_HIGH;
    power_up();
    start_checker(1'b0);
    fork
      begin
        play_stim(0);
        stim_played = 1'b1;
      end
      poll_status();
    join
    wait_outputs(1);
    settle(2000);
    check_status_counts();
    check_block_b(accept_cycle[block_first_line[2]]);
    check_block_c();
    $display("overlap: %0d words checked", out_index);
  endtask

  // ------------------------------------------------------------------
  // Run 6: an idle run while samples wait for the store

  // The pause must start with the skid buffer full, or the case would not test the wait. The first
  // cycle of the pause is the rising edge after the one that took the sample before it, and
  // accept_cycle changes only at falling edges, so it is read here at rising edges without a race.
  task automatic watch_pause(input int line, input int limit, output int low_cycles, output int low_total);
    low_cycles = 0;
    low_total = 0;
    do @(posedge clk); while (accept_cycle[line - 1] < 0);
    for (int i = 0; i < int'(stim[line][31:0]); i++) begin
      if (i > 0) @(posedge clk);
      if (!smp_ready && i < limit) low_cycles++;
      if (!smp_ready) low_total++;
    end
  endtask

  task automatic test_idlewait();
    int pause_line;
    int limit;
    int low_cycles;
    int low_total;
    load_case("idlewait");

    // pause within a block, at least IDLE_LIMIT long
    pause_line = -1;
    limit = int'(IDLE_LIMIT_RESET);
    for (int line = 0; line < stim_count && pause_line < 0; line++) begin
      if (stim[line][47:40] == KIND_WRITE && stim[line][39:32] == REG_IDLE_LIMIT) limit = int'(stim[line][15:0]);
      if (line > 0 && stim[line][47:40] == KIND_IDLE && stim[line - 1][47:40] == KIND_SAMPLE && limit > 0 &&
          stim[line][31:0] >= 32'(limit)) begin
        for (int block = 0; block < blocks_in; block++) begin
          if (line > block_first_line[block] && line < block_last_line[block]) pause_line = line;
        end
      end
    end
    if (pause_line < 0) begin
      fail("the idlewait case has no pause of IDLE_LIMIT cycles or more within a block");
      return;
    end

    ready_mode = READY_RANDOM;
    power_up();
    start_checker(1'b0);
    fork
      play_stim(0);
      watch_pause(pause_line, limit, low_cycles, low_total);
    join
    wait_outputs(1);
    settle(2000);
    check_status_counts();
    $display("idlewait: a pause of %0d cycles at stimulus line %0d, smp_ready low in %0d of its first %0d and %0d in all",
             stim[pause_line][31:0], pause_line + 1, low_cycles, limit, low_total);
    if (low_cycles < limit)
      fail($sformatf("smp_ready was high in %0d of the first %0d cycles of the pause, so no sample waited through it",
                     limit - low_cycles, limit));
    $display("idlewait: %0d words checked, %0d blocks", out_index, out_blocks);
  endtask

  // ------------------------------------------------------------------
  // Run 7: STATUS read while the MAC takes a status word

  // Each round of the case sends one block, whose status word is held at the port until the bench
  // takes it at a chosen edge T. A STATUS read goes out against T at offsets that step by less than
  // a clk period, so that across the rounds the read is performed at every clk edge around T. The
  // next block's decode waits until the word is taken, so no other status word comes near T.
  localparam int SNAPSHOT_POINTS = 57;
  localparam real SNAPSHOT_FIRST_NS = -60.0;
  localparam real SNAPSHOT_STEP_NS = 1.85;

  int snapshot_before = 0;
  int snapshot_after = 0;
  int snapshot_straddled = 0;

  // The request goes out at a falling edge of clk_reg and is taken at the rising edge after it.
  // The status word is taken at the second rising edge of clk after the planned time, so T falls in
  // the clk period that ends offset_ns after the request edge.
  task automatic snapshot_point(input int point, input real offset_ns);
    logic [31:0] value;
    logic [7:0] sent;
    logic [7:0] passed;
    xfer_end_t ending;
    realtime request_ns;
    realtime ack_ns;
    realtime taken_ns;
    realtime edge_ns;
    do @(posedge clk); while (!(dec_valid && dec_last));

    reg_lock();
    @(negedge clk_reg);
    edge_ns = $realtime + 4.5 * REG_PERIOD_NS;
    fork
      begin
        repeat (4) @(negedge clk_reg);
        request_ns = $realtime;
        reg_transfer(1'b0, REG_STATUS, 32'd0, 1'b0, value, ending);
      end
      begin
        @(posedge reg_ack);
        ack_ns = $realtime;
      end
      begin
        #(edge_ns + offset_ns - 2.0 * period_ns - $realtime);
        @(posedge clk);
        #(1.0);
        release_status = 1'b1;
        @(posedge clk);
        taken_ns = $realtime;
        #(1.0);
        release_status = 1'b0;
      end
    join
    reg_unlock();
    if (ending != XFER_DONE) fail("STATUS read of the snapshot sweep was cut short");
    edge_ns = request_ns + REG_PERIOD_NS / 2.0;
    if (out_blocks != point + 1 || status_word_ns[point] != taken_ns)
      fail($sformatf("status word %0d was not taken at the chosen edge (%0.3f ns)", point + 1, taken_ns));

    // Blocks sent and bit 4 must come from one edge: point blocks sent with one being sent, or
    // point + 1 sent with none.
    sent = value[15:8];
    passed = value[23:16];
    if (sent == 8'(point) && value[4]) snapshot_before++;
    else if (sent == 8'(point + 1) && !value[4]) snapshot_after++;
    else
      fail($sformatf("STATUS %08h read while status word %0d was taken (request edge %0.2f ns from it): %0d blocks sent, bit 4 = %0b",
                     value, point + 1, edge_ns - taken_ns, sent, value[4]));
    if (passed != sent)
      fail($sformatf("STATUS %08h read while status word %0d was taken counts %0d blocks sent and %0d with CRC passed",
                     value, point + 1, sent, passed));
    if (edge_ns <= taken_ns && ack_ns > taken_ns) snapshot_straddled++;
  endtask

  task automatic test_snapshot();
    load_case("snapshot");
    if (blocks_in != 1) fail($sformatf("the snapshot case holds %0d blocks, not 1", blocks_in));
    ready_mode = READY_HOLD_STATUS;
    power_up();
    start_checker(1'b1);
    fork
      begin
        for (int round = 0; round < SNAPSHOT_POINTS; round++) play_stim(round);
      end
      begin
        for (int point = 0; point < SNAPSHOT_POINTS; point++)
          snapshot_point(point, SNAPSHOT_FIRST_NS + point * SNAPSHOT_STEP_NS);
      end
    join
    wait_outputs(SNAPSHOT_POINTS);
    settle(2000);
    reg_expect(REG_STATUS, {8'd0, 8'(SNAPSHOT_POINTS), 8'(SNAPSHOT_POINTS), 8'd0}, 32'h00FF_FF10, "STATUS after the sweep");
    $display("snapshot: %0d reads with T from %0.2f to %0.2f ns after the request edge, %0d in flight at T",
             SNAPSHOT_POINTS, SNAPSHOT_FIRST_NS, SNAPSHOT_FIRST_NS + (SNAPSHOT_POINTS - 1) * SNAPSHOT_STEP_NS,
             snapshot_straddled);
    $display("snapshot: %0d reads saw the word not yet counted, %0d saw it counted", snapshot_before, snapshot_after);
    if (snapshot_before == 0 || snapshot_after == 0 || snapshot_straddled == 0)
      fail("the sweep of STATUS reads did not reach both sides of a status word being taken");
  endtask

  // ------------------------------------------------------------------
  // Run 8: register map and an access right after each reset

  // write patterns, some with bits outside the fields
  logic [31:0] cfg_patterns [5] = '{32'hFFFF_FFFF, 32'h0000_1052, 32'h8C8C_E3A1, 32'h0000_6321, 32'h0000_0000};
  logic [31:0] idle_patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5C3, 32'h0000_0001, 32'h0000_FFFE};

  task automatic test_registers();
    logic [31:0] capability;
    logic [31:0] status;
    logic [31:0] pass_cycles;
    logic [31:0] seen;
    logic [31:0] cfg_value;
    logic [31:0] idle_value;
    logic [7:0] read_only [6];

    ready_mode = READY_RANDOM;
    rst_n = 1'b0;
    assert_reg_reset();
    #(CORE_RESET_NS + async_offset(0, 40));
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    reg_access(1'b0, REG_ID, 32'd0, 1'b0, seen);
    if (seen !== ID_VALUE) fail($sformatf("ID read right after power-up reset gives %08h", seen));

    // reset values
    reg_expect(REG_ID, ID_VALUE, ALL_BITS, "ID");
    reg_read(REG_CAPABILITY, capability);
    if (capability[4:0] != 5'd4 && capability[4:0] != 5'd8 && capability[4:0] != 5'd16)
      fail($sformatf("CAPABILITY %08h gives %0d lanes", capability, capability[4:0]));
    if (capability[9:8] != 2'd3)
      fail($sformatf("CAPABILITY %08h gives %0d passes, expected 3", capability, capability[9:8]));
    if ((capability & ~CAPABILITY_FIELDS) != 32'd0)
      fail($sformatf("CAPABILITY %08h has bits set outside its fields", capability));
    reg_expect(REG_BLOCK_CFG, BLOCK_CFG_RESET, ALL_BITS, "BLOCK_CFG reset value");
    reg_expect(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, ALL_BITS, "IDLE_LIMIT reset value");
    reg_expect(REG_STATUS, 32'd0, ALL_BITS, "STATUS after reset");
    reg_read(REG_PASS_CYCLES, pass_cycles);
    if (pass_cycles !== 32'd0) fail($sformatf("PASS_CYCLES after reset reads %08h", pass_cycles));
    reg_expect(REG_ERASE_THRESHOLD, 32'd0, ALL_BITS, "ERASE_THRESHOLD");
    reg_expect(REG_OFFSET_INCREMENT, 32'd0, ALL_BITS, "OFFSET_INCREMENT");
    for (int addr = 8; addr < 256; addr++) reg_expect(8'(addr), 32'd0, ALL_BITS, "unmapped index");

    // write and read back
    foreach (cfg_patterns[i]) begin
      reg_write_checked(REG_BLOCK_CFG, cfg_patterns[i]);
      reg_expect(REG_BLOCK_CFG, cfg_patterns[i] & BLOCK_CFG_FIELDS, ALL_BITS, "BLOCK_CFG read back");
    end
    foreach (idle_patterns[i]) begin
      reg_write_checked(REG_IDLE_LIMIT, idle_patterns[i]);
      reg_expect(REG_IDLE_LIMIT, idle_patterns[i] & IDLE_LIMIT_FIELDS, ALL_BITS, "IDLE_LIMIT read back");
    end
    cfg_value = 32'h0000_5142;
    idle_value = 32'h0000_3C5A;
    reg_write_checked(REG_BLOCK_CFG, cfg_value);
    reg_write_checked(REG_IDLE_LIMIT, idle_value);

    // read-only, reserved and unmapped writes
    reg_read(REG_STATUS, status);
    read_only = '{REG_ID, REG_CAPABILITY, REG_STATUS, REG_PASS_CYCLES, REG_ERASE_THRESHOLD, REG_OFFSET_INCREMENT};
    foreach (read_only[i]) begin
      reg_write_checked(read_only[i], ALL_BITS);
      reg_write_checked(read_only[i], 32'h5A5A_A5A5);
    end
    for (int addr = 8; addr < 256; addr++) reg_write_checked(8'(addr), ALL_BITS ^ 32'(addr));
    reg_expect(REG_ID, ID_VALUE, ALL_BITS, "ID after writes");
    reg_expect(REG_CAPABILITY, capability, ALL_BITS, "CAPABILITY after writes");
    reg_expect(REG_STATUS, status, ALL_BITS, "STATUS after writes");
    reg_expect(REG_PASS_CYCLES, pass_cycles, ALL_BITS, "PASS_CYCLES after writes");
    reg_expect(REG_ERASE_THRESHOLD, 32'd0, ALL_BITS, "ERASE_THRESHOLD after writes");
    reg_expect(REG_OFFSET_INCREMENT, 32'd0, ALL_BITS, "OFFSET_INCREMENT after writes");
    for (int addr = 8; addr < 256; addr++) reg_expect(8'(addr), 32'd0, ALL_BITS, "unmapped index after writes");
    reg_expect(REG_BLOCK_CFG, cfg_value, ALL_BITS, "BLOCK_CFG after other writes");
    reg_expect(REG_IDLE_LIMIT, idle_value, ALL_BITS, "IDLE_LIMIT after other writes");

    // core reset alone: read, then write, in the first clk_reg cycle after it
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    pulse_core_reset(CORE_RESET_NS);
    reg_access(1'b0, REG_BLOCK_CFG, 32'd0, 1'b0, seen);
    if (seen !== BLOCK_CFG_RESET) fail($sformatf("BLOCK_CFG read right after a core reset gives %08h", seen));
    reg_expect(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, ALL_BITS, "IDLE_LIMIT after a core reset");
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    pulse_core_reset(CORE_RESET_NS);
    reg_access(1'b1, REG_IDLE_LIMIT, idle_value, 1'b0, seen);
    reg_expect(REG_IDLE_LIMIT, idle_value, ALL_BITS, "IDLE_LIMIT written right after a core reset");

    // register reset alone: the register file keeps its values
    reg_write_checked(REG_BLOCK_CFG, cfg_value);
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    assert_reg_reset();
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reg_access(1'b0, REG_BLOCK_CFG, 32'd0, 1'b0, seen);
    if (seen !== cfg_value)
      fail($sformatf("BLOCK_CFG read right after a register reset gives %08h, expected %08h", seen, cfg_value));
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    assert_reg_reset();
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    reg_access(1'b1, REG_BLOCK_CFG, 32'h0000_2211, 1'b0, seen);
    reg_expect(REG_BLOCK_CFG, 32'h0000_2211, ALL_BITS, "BLOCK_CFG written right after a register reset");
    reg_expect(REG_IDLE_LIMIT, idle_value, ALL_BITS, "IDLE_LIMIT after a register reset");

    // both resets: read, then write
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    pulse_both_resets();
    reg_access(1'b0, REG_BLOCK_CFG, 32'd0, 1'b0, seen);
    if (seen !== BLOCK_CFG_RESET) fail($sformatf("BLOCK_CFG read right after both resets gives %08h", seen));
    reg_expect(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, ALL_BITS, "IDLE_LIMIT after both resets");
    shift_reg_phase();
    @(negedge clk_reg);
    #(async_offset(1, 150));
    pulse_both_resets();
    reg_access(1'b1, REG_BLOCK_CFG, cfg_value, 1'b0, seen);
    reg_expect(REG_BLOCK_CFG, cfg_value, ALL_BITS, "BLOCK_CFG written right after both resets");
    reg_expect(REG_ID, ID_VALUE, ALL_BITS, "ID after the resets");
    $display("registers: %0d transfers, capability %08h", transfers, capability);
  endtask

  // ------------------------------------------------------------------
  // Run 9: core reset alone in mid-traffic

  task automatic caught_read(input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== want)
      fail($sformatf("read of register %02h caught by a core reset gives %08h, expected %08h", addr, seen, want));
  endtask

  task automatic test_core_reset();
    logic [31:0] capability;
    longint start;
    longint span;
    longint loaded;
    longint sending;
    longint point;
    real length;
    int lead;
    load_case("small");
    ready_mode = READY_RANDOM;
    power_up();
    reg_read(REG_CAPABILITY, capability);

    // undisturbed play gives the times of loading, passes and output
    start_checker(1'b0);
    start = cycle;
    play_stim(0);
    wait_outputs(1);
    span = cycle - start;
    loaded = accept_cycle[block_last_line[blocks_in - 1]] - start;
    sending = first_word_cycle[0] - start;
    $display("core_reset: the small case loads until cycle %0d, sends from cycle %0d to %0d", loaded, sending, span);

    // one reset while loading, one while the block is sent, and a longer one during the pass
    for (int attempt = 0; attempt < 3; attempt++) begin
      case (attempt)
        0: point = $urandom_range(1, int'(loaded));
        1: point = $urandom_range(1, expect_count - 2);
        default: point = $urandom_range(int'(loaded), int'(sending));
      endcase
      length = attempt < 2 ? CORE_RESET_NS : CORE_RESET_NS + async_offset(200, 30000) - 0.011;
      lead = attempt == 1 ? 0 : $urandom_range(0, 4);
      shift_reg_phase();
      // a new block number, since the block closed last may not reopen without a reset
      start_checker(1'b0);
      out_round = attempt + 1;
      start = cycle;
      fork
        play_stim(attempt + 1);
        begin
          // the reset during output comes after a random number of the block's words
          if (attempt == 1) begin
            wait (out_index >= int'(point));
            repeat ($urandom_range(0, 3)) @(negedge clk);
          end else begin
            repeat (int'(point)) @(negedge clk);
          end
          // a read in flight when the reset comes
          fork
            caught_read(attempt == 1 ? REG_CAPABILITY : REG_ID, attempt == 1 ? capability : ID_VALUE);
          join_none
          repeat (lead) @(posedge clk_reg);
          @(negedge clk);
          #(async_offset(2, 60));
          abort_stim = 1'b1;
          $display("core_reset: %0.1f ns reset at cycle %0d of the case, %0d words out, dec_valid %0b",
                   length, cycle - start, out_index, dec_valid);
          pulse_core_reset(length);
          // The sample that the reset cut off stays offered through the reset and is withdrawn
          // before the core leaves it. Still offered then, it would open a block of its own.
          @(negedge clk);
          smp_valid = 1'b0;
        end
      join
      wait (!reg_busy);
      abort_stim = 1'b0;

      // replay from the first cycle after the reset
      start_checker(1'b0);
      play_stim(0);
      wait_outputs(1);
    end
    offer_through_reset(1'b0);
    settle(2000);
    $display("core_reset: 4 resets, %0d words checked after the last", out_index);
  endtask

  // ------------------------------------------------------------------
  // Run 10: register reset alone in every cycle of a transfer, with traffic running

  bit stop_traffic = 1'b0;
  bit traffic_done = 1'b0;
  int traffic_rounds = 0;

  task automatic run_traffic();
    while (!stop_traffic || traffic_rounds == 0) begin
      play_stim(traffic_rounds);
      traffic_rounds++;
    end
    traffic_done = 1'b1;
  endtask

  task automatic measure_transfer(output int length);
    logic [31:0] seen;
    longint start;
    reg_lock();
    @(negedge clk_reg);
    start = reg_cycle;
    locked_access(1'b0, REG_ID, 32'd0, 1'b0, seen);
    length = int'(reg_cycle - start);
    reg_unlock();
    if (seen !== ID_VALUE) fail($sformatf("ID reads %08h", seen));
  endtask

  task automatic locked_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit align,
                               output logic [31:0] rdata);
    xfer_end_t ending;
    reg_transfer(write, addr, wdata, align, rdata, ending);
    if (ending != XFER_DONE)
      fail($sformatf("%s of register %02h was cut short", write ? "write" : "read", addr));
  endtask

  task automatic locked_expect(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] seen;
    locked_access(1'b0, addr, 32'd0, 1'b1, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, seen, want));
  endtask

  // One transfer, with a reset asserted at offset_ns after its request goes out. The reset is
  // rst_reg_n alone or both resets at their minimum lengths. The master raises its next request
  // in the first clk_reg cycle after the reset ends.
  task automatic reset_in_transfer(input bit write, input bit both, input real offset_ns, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output xfer_end_t ending);
    fork
      reg_transfer(write, write ? REG_IDLE_LIMIT : REG_ID, wdata, 1'b1, rdata, ending);
      begin
        @(negedge clk_reg);
        #(offset_ns);
        if (both) pulse_both_resets();
        else begin
          assert_reg_reset();
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
        end
      end
    join
  endtask

  task automatic sweep_point_reg(input bit write, input int step, input real offset_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    logic [31:0] cfg;
    logic [31:0] seen;
    logic [31:0] rdata;
    xfer_end_t ending;
    old_value = 32'h0000_4000 + 32'(step * 8) + (write ? 32'd0 : 32'd4);
    new_value = old_value + 32'd1;
    later_value = old_value + 32'd2;
    shift_reg_phase();
    reg_lock();
    locked_access(1'b1, REG_IDLE_LIMIT, old_value, 1'b1, seen);
    locked_expect(REG_IDLE_LIMIT, old_value, ALL_BITS, "IDLE_LIMIT set-up");
    locked_access(1'b0, REG_BLOCK_CFG, 32'd0, 1'b1, cfg);

    reset_in_transfer(write, 1'b0, offset_ns, new_value, rdata, ending);

    // first access after the reset
    locked_access(1'b0, REG_IDLE_LIMIT, 32'd0, 1'b0, seen);
    if (write) begin
      if (ending != XFER_ABORTED && seen !== new_value)
        fail($sformatf("write acknowledged before a register reset (at %0.3f ns into the transfer) is lost: IDLE_LIMIT %08h",
                       offset_ns, seen));
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("write caught by a register reset at %0.3f ns leaves IDLE_LIMIT %08h, neither %08h nor %08h",
                       offset_ns, seen, old_value, new_value));
    end else begin
      if (ending != XFER_ABORTED && rdata !== ID_VALUE)
        fail($sformatf("read of ID acknowledged before a register reset at %0.3f ns returned %08h", offset_ns, rdata));
      if (seen !== old_value)
        fail($sformatf("first read after a register reset at %0.3f ns returned %08h, IDLE_LIMIT holds %08h",
                       offset_ns, seen, old_value));
    end

    // the master restarts what the reset cut short
    if (ending != XFER_DONE) begin
      locked_access(write, write ? REG_IDLE_LIMIT : REG_ID, new_value, 1'b1, seen);
      if (!write && seen !== ID_VALUE)
        fail($sformatf("restarted read of ID after a register reset returned %08h", seen));
    end
    if (write) locked_expect(REG_IDLE_LIMIT, new_value, ALL_BITS, "IDLE_LIMIT after a restarted write");
    locked_access(1'b1, REG_IDLE_LIMIT, later_value, 1'b1, seen);
    locked_expect(REG_IDLE_LIMIT, later_value, ALL_BITS, "IDLE_LIMIT written after a register reset");
    locked_expect(REG_BLOCK_CFG, cfg, ALL_BITS, "BLOCK_CFG across a register reset");
    reg_unlock();
  endtask

  task automatic test_register_reset();
    int length;
    int points;
    load_case("small");
    ready_mode = READY_RANDOM;
    power_up();
    start_checker(1'b1);
    fork
      run_traffic();
    join_none
    measure_transfer(length);
    $display("register_reset: an undisturbed transfer takes %0d clk_reg cycles", length);

    // both halves of every clk_reg cycle of a transfer
    points = 0;
    for (int step = 0; step <= 2 * length + 1; step++) begin
      real offset;
      offset = step * REG_PERIOD_NS / 2.0 + async_offset(10, 180);
      sweep_point_reg(1'b1, step, offset);
      sweep_point_reg(1'b0, step, offset);
      points += 2;
    end

    stop_traffic = 1'b1;
    wait (traffic_done);
    wait_outputs(traffic_rounds);
    settle(2000);
    $display("register_reset: %0d reset points, %0d rounds of the small case checked", points, traffic_rounds);
  endtask

  // ------------------------------------------------------------------
  // Run 11: both resets from a random start, and in every cycle of a transfer

  task automatic sweep_point_both(input bit write, input int step, input real offset_ns, input bit early_access);
    logic [31:0] seen;
    logic [31:0] rdata;
    xfer_end_t ending;
    shift_reg_phase();
    reg_lock();
    if (early_access) begin
      // next request goes out right as rst_reg_n ends, while the core is still in reset
      fork
        reg_transfer(write, write ? REG_IDLE_LIMIT : REG_ID, 32'h0000_7000 + 32'(step), 1'b1, rdata, ending);
        begin
          @(negedge clk_reg);
          #(offset_ns);
          assert_reg_reset();
          rst_n = 1'b0;
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
          fork
            begin
              #(CORE_RESET_NS - REG_RESET_NS);
              rst_n = 1'b1;
            end
          join_none
        end
      join
      locked_access(1'b0, REG_IDLE_LIMIT, 32'd0, 1'b0, seen);
    end else begin
      reset_in_transfer(write, 1'b1, offset_ns, 32'h0000_7000 + 32'(step), rdata, ending);
      locked_access(1'b0, REG_IDLE_LIMIT, 32'd0, 1'b0, seen);
    end
    if (seen !== IDLE_LIMIT_RESET)
      fail($sformatf("first read after both resets at %0.3f ns into a %s gives IDLE_LIMIT %08h",
                     offset_ns, write ? "write" : "read", seen));
    if (!write && ending != XFER_ABORTED && rdata !== ID_VALUE)
      fail($sformatf("read of ID acknowledged before both resets returned %08h", rdata));
    locked_expect(REG_BLOCK_CFG, BLOCK_CFG_RESET, ALL_BITS, "BLOCK_CFG after both resets");
    locked_expect(REG_ID, ID_VALUE, ALL_BITS, "ID after both resets");
    reg_unlock();
  endtask

  task automatic test_both_resets();
    int length;
    int points;
    logic [31:0] seen;
    load_case("small");
    ready_mode = READY_RANDOM;

    // random start: no reset yet, random inputs everywhere
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    garbage_on = 1'b1;
    fork
      drive_garbage();
      drive_garbage_registers();
    join_none
    repeat ($urandom_range(300, 1500)) @(negedge clk);
    #(async_offset(1, 60));
    garbage_on = 1'b0;
    pulse_both_resets();
    monitor_on = 1'b1;
    reg_access(1'b0, REG_ID, 32'd0, 1'b0, seen);
    if (seen !== ID_VALUE) fail($sformatf("ID read right after both resets from a random start gives %08h", seen));
    reg_expect(REG_BLOCK_CFG, BLOCK_CFG_RESET, ALL_BITS, "BLOCK_CFG after both resets from a random start");
    reg_expect(REG_IDLE_LIMIT, IDLE_LIMIT_RESET, ALL_BITS, "IDLE_LIMIT after both resets from a random start");
    measure_transfer(length);

    // both halves of every clk_reg cycle of a transfer, with random samples in the core
    check_content = 1'b0;
    garbage_on = 1'b1;
    fork
      drive_garbage();
    join_none
    points = 0;
    for (int step = 0; step <= 2 * length + 3; step++) begin
      real offset;
      offset = step * REG_PERIOD_NS / 2.0 + async_offset(10, 180);
      sweep_point_both(1'b1, step, offset, step % 2 == 1);
      sweep_point_both(1'b0, step, offset, step % 2 == 0);
      points += 2;
    end

    // last reset from the random traffic, with the small case offered through it
    repeat ($urandom_range(50, 500)) @(negedge clk);
    garbage_on = 1'b0;
    offer_through_reset(1'b1);
    settle(2000);
    $display("both_resets: %0d reset points, %0d words of the small case checked", points, out_index);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    longint watchdog_ns;

    // inputs before anything runs
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    smp_valid = 1'b0;
    smp_iq = '0;
    smp_tag = '0;
    dec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.3;

    case (test_name)
      "workload": watchdog_ns = 8_000_000;
      "overlap": watchdog_ns = 5_000_000;
      "registers": watchdog_ns = 1_000_000;
      default: watchdog_ns = 3_000_000;
    endcase
    fork
      run_clk();
      run_clk_reg();
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test still running after %0d ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": begin
        junk_inputs = 1'b0;
        test_workload();
      end
      "formats": play_case("formats", READY_RANDOM);
      "reps16": play_case("reps16", READY_RANDOM);
      "overlap": test_overlap();
      "faults": play_case("faults", READY_RANDOM);
      "idleclose": play_case("idleclose", READY_RANDOM);
      "cases": play_cases();
      "idlewait": test_idlewait();
      "snapshot": test_snapshot();
      "backpressure": begin
        play_case("backpressure", READY_STALLS);
        $display("backpressure: %0d long stalls, longest wait of a valid word %0d cycles", long_stalls, longest_stall);
        if (longest_stall < 2000) fail($sformatf("longest stall was only %0d cycles", longest_stall));
      end
      "registers": test_registers();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "both_resets": test_both_resets();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    if (!failed) begin
      $display("%0d clk cycles, %0d register transfers", cycle, transfers);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

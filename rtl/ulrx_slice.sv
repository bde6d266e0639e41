// EC-GSM-IoT uplink receiver slice: sample store, estimator, equalizer, combiner and decoder
module ulrx_slice
  import ulrx_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // samples from the front end
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_iq,
  input  logic [7:0]  smp_tag,

  // decoded blocks to the MAC
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Resets
  logic core_rst_n;
  logic reg_rst_n;
  logic reg_blocked;

  reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .scan_mode   (scan_mode),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .reg_blocked (reg_blocked)
  );

  // ------------------------------------------------------------------
  // Register port and register file
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  reg_bridge u_reg_bridge (
    .clk_reg     (clk_reg),
    .rst_n       (reg_rst_n),
    .blocked     (reg_blocked),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata)
  );

  blk_cfg_t    cfg_live;
  logic [15:0] idle_limit;
  logic [7:0]  status_flags;
  logic [15:0] pass_cycles_worst;
  logic [15:0] pass_cycles_last;
  logic        blk_out_strobe;
  logic        blk_out_crc_ok;

  reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .cfg_live          (cfg_live),
    .idle_limit        (idle_limit),
    .status_flags      (status_flags),
    .pass_cycles_worst (pass_cycles_worst),
    .pass_cycles_last  (pass_cycles_last),
    .blk_out_strobe    (blk_out_strobe),
    .blk_out_crc_ok    (blk_out_crc_ok)
  );

  // ------------------------------------------------------------------
  // Sample ingress
  logic        open_allowed;
  logic [6:0]  store_free;
  logic        wr_valid;
  logic [3:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        blk_open;
  blk_cfg_t    blk_cfg;
  logic [1:0]  blk_id;
  logic        blk_close;
  logic [63:0] blk_erased;
  logic        loading;

  smp_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_iq       (smp_iq),
    .smp_tag      (smp_tag),
    .cfg_live     (cfg_live),
    .idle_limit   (idle_limit),
    .open_allowed (open_allowed),
    .store_free   (store_free),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .blk_open     (blk_open),
    .blk_cfg      (blk_cfg),
    .blk_id       (blk_id),
    .blk_close    (blk_close),
    .blk_erased   (blk_erased),
    .loading      (loading)
  );

  // ------------------------------------------------------------------
  // Sample store: ten banks
  logic [1:0]        rd_valid;
  logic [1:0][3:0]   rd_bank;
  logic [1:0][7:0]   rd_addr;
  logic [1:0]        rd_ready;
  logic [1:0]        rsp_valid;
  logic [1:0][63:0]  rsp_data;
  logic [9:0]        bank_men;
  logic [9:0]        bank_wen;
  logic [9:0]        bank_ren;
  logic [9:0][7:0]   bank_addr;
  logic [9:0][63:0]  bank_din;
  logic [9:0][63:0]  bank_dout;

  smp_store u_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_ready  (rd_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .bank_men  (bank_men),
    .bank_wen  (bank_wen),
    .bank_ren  (bank_ren),
    .bank_addr (bank_addr),
    .bank_din  (bank_din),
    .bank_dout (bank_dout)
  );

  sram_256x64 u_bank0 (.clk(clk), .scan_en(scan_en), .men(bank_men[0]), .wen(bank_wen[0]), .ren(bank_ren[0]), .addr(bank_addr[0]), .din(bank_din[0]), .dout(bank_dout[0]));
  sram_256x64 u_bank1 (.clk(clk), .scan_en(scan_en), .men(bank_men[1]), .wen(bank_wen[1]), .ren(bank_ren[1]), .addr(bank_addr[1]), .din(bank_din[1]), .dout(bank_dout[1]));
  sram_256x64 u_bank2 (.clk(clk), .scan_en(scan_en), .men(bank_men[2]), .wen(bank_wen[2]), .ren(bank_ren[2]), .addr(bank_addr[2]), .din(bank_din[2]), .dout(bank_dout[2]));
  sram_256x64 u_bank3 (.clk(clk), .scan_en(scan_en), .men(bank_men[3]), .wen(bank_wen[3]), .ren(bank_ren[3]), .addr(bank_addr[3]), .din(bank_din[3]), .dout(bank_dout[3]));
  sram_256x64 u_bank4 (.clk(clk), .scan_en(scan_en), .men(bank_men[4]), .wen(bank_wen[4]), .ren(bank_ren[4]), .addr(bank_addr[4]), .din(bank_din[4]), .dout(bank_dout[4]));
  sram_256x64 u_bank5 (.clk(clk), .scan_en(scan_en), .men(bank_men[5]), .wen(bank_wen[5]), .ren(bank_ren[5]), .addr(bank_addr[5]), .din(bank_din[5]), .dout(bank_dout[5]));
  sram_256x64 u_bank6 (.clk(clk), .scan_en(scan_en), .men(bank_men[6]), .wen(bank_wen[6]), .ren(bank_ren[6]), .addr(bank_addr[6]), .din(bank_din[6]), .dout(bank_dout[6]));
  sram_256x64 u_bank7 (.clk(clk), .scan_en(scan_en), .men(bank_men[7]), .wen(bank_wen[7]), .ren(bank_ren[7]), .addr(bank_addr[7]), .din(bank_din[7]), .dout(bank_dout[7]));
  sram_256x64 u_bank8 (.clk(clk), .scan_en(scan_en), .men(bank_men[8]), .wen(bank_wen[8]), .ren(bank_ren[8]), .addr(bank_addr[8]), .din(bank_din[8]), .dout(bank_dout[8]));
  sram_256x64 u_bank9 (.clk(clk), .scan_en(scan_en), .men(bank_men[9]), .wen(bank_wen[9]), .ren(bank_ren[9]), .addr(bank_addr[9]), .din(bank_din[9]), .dout(bank_dout[9]));

  // ------------------------------------------------------------------
  // Channel estimator and channel-state memories
  logic        est_cmd_valid;
  logic        est_cmd_ready;
  logic [5:0]  est_cmd_burst;
  logic        est_cmd_first_pass;
  logic [2:0]  est_cmd_tsc;
  logic        est_done;
  logic [5:0]  est_done_burst;
  logic        est_fetch_valid;
  logic        est_fetch_ready;
  logic [5:0]  est_fetch_burst;
  logic [5:0]  est_fetch_word;
  logic [5:0]  est_fetch_words;
  logic        est_z_valid;
  logic        est_z_ready;
  logic [10:0] est_z_i;
  logic [10:0] est_z_q;
  logic [7:0]  est_z_symbol;
  logic [1:0]  known_burst;
  logic [6:0]  known_index;
  logic        known_bit;
  logic        chan_rd_en;
  logic [5:0]  chan_rd_addr;
  logic [127:0] chan_rd_data;
  logic        chan_men;
  logic        chan_wen;
  logic        chan_ren;
  logic [5:0]  chan_addr;
  logic [127:0] chan_din;
  logic [127:0] chan_dout;

  chest_top u_chest (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .est_cmd_valid      (est_cmd_valid),
    .est_cmd_ready      (est_cmd_ready),
    .est_cmd_burst      (est_cmd_burst),
    .est_cmd_first_pass (est_cmd_first_pass),
    .est_cmd_tsc        (est_cmd_tsc),
    .est_done           (est_done),
    .est_done_burst     (est_done_burst),
    .est_fetch_valid    (est_fetch_valid),
    .est_fetch_ready    (est_fetch_ready),
    .est_fetch_burst    (est_fetch_burst),
    .est_fetch_word     (est_fetch_word),
    .est_fetch_words    (est_fetch_words),
    .est_z_valid        (est_z_valid),
    .est_z_ready        (est_z_ready),
    .est_z_i            (est_z_i),
    .est_z_q            (est_z_q),
    .est_z_symbol       (est_z_symbol),
    .known_burst        (known_burst),
    .known_index        (known_index),
    .known_bit          (known_bit),
    .chan_rd_en         (chan_rd_en),
    .chan_rd_addr       (chan_rd_addr),
    .chan_rd_data       (chan_rd_data),
    .chan_men           (chan_men),
    .chan_wen           (chan_wen),
    .chan_ren           (chan_ren),
    .chan_addr          (chan_addr),
    .chan_din           (chan_din),
    .chan_dout          (chan_dout)
  );

  sram_64x64 u_chan0 (.clk(clk), .scan_en(scan_en), .men(chan_men), .wen(chan_wen), .ren(chan_ren), .addr(chan_addr), .din(chan_din[63:0]), .dout(chan_dout[63:0]));
  sram_64x64 u_chan1 (.clk(clk), .scan_en(scan_en), .men(chan_men), .wen(chan_wen), .ren(chan_ren), .addr(chan_addr), .din(chan_din[127:64]), .dout(chan_dout[127:64]));

  // ------------------------------------------------------------------
  // Equalizer
  logic        eq_cmd_valid;
  logic        eq_cmd_ready;
  logic [5:0]  eq_cmd_burst;
  logic        eq_burst_done;
  logic [5:0]  eq_done_burst;
  logic        soft_valid;
  logic [5:0]  soft_burst;
  logic [6:0]  soft_index;
  logic [5:0]  soft_value;
  logic        burst_start;
  logic [11:0] burst_energy;

  eq_top u_eq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .eq_cmd_valid      (eq_cmd_valid),
    .eq_cmd_ready      (eq_cmd_ready),
    .eq_cmd_burst      (eq_cmd_burst),
    .eq_burst_done     (eq_burst_done),
    .eq_done_burst     (eq_done_burst),
    .rd_valid          (rd_valid),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .rd_ready          (rd_ready),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .est_fetch_valid   (est_fetch_valid),
    .est_fetch_ready   (est_fetch_ready),
    .est_fetch_burst   (est_fetch_burst),
    .est_fetch_word    (est_fetch_word),
    .est_fetch_words   (est_fetch_words),
    .est_z_valid       (est_z_valid),
    .est_z_ready       (est_z_ready),
    .est_z_i           (est_z_i),
    .est_z_q           (est_z_q),
    .est_z_symbol      (est_z_symbol),
    .chan_rd_en        (chan_rd_en),
    .chan_rd_addr      (chan_rd_addr),
    .chan_rd_data      (chan_rd_data),
    .soft_valid        (soft_valid),
    .soft_burst        (soft_burst),
    .soft_index        (soft_index),
    .soft_value        (soft_value),
    .burst_start       (burst_start),
    .burst_energy      (burst_energy),
    .pass_cycles_worst (pass_cycles_worst),
    .pass_cycles_last  (pass_cycles_last)
  );

  // ------------------------------------------------------------------
  // Combiner and its two buffers
  logic        comb_pass_start;
  logic        comb_buf_sel;
  logic        comb_ready;
  logic        comb_idle;
  logic [17:0] comb_energy_sum;
  logic        comb_rd_en;
  logic        comb_rd_sel;
  logic [7:0]  comb_rd_addr;
  logic [31:0] comb_rd_data;
  logic [1:0]  soft_men;
  logic [1:0]  soft_wen;
  logic [1:0]  soft_ren;
  logic [1:0][7:0]  soft_addr;
  logic [1:0][31:0] soft_din;
  logic [1:0][31:0] soft_dout;

  comb_top u_comb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_start   (comb_pass_start),
    .buf_sel      (comb_buf_sel),
    .comb_ready   (comb_ready),
    .comb_idle    (comb_idle),
    .energy_sum   (comb_energy_sum),
    .soft_valid   (soft_valid),
    .soft_burst   (soft_burst),
    .soft_index   (soft_index),
    .soft_value   (soft_value),
    .burst_start  (burst_start),
    .burst_energy (burst_energy),
    .rd_en        (comb_rd_en),
    .rd_sel       (comb_rd_sel),
    .rd_addr      (comb_rd_addr),
    .rd_data      (comb_rd_data),
    .soft_men     (soft_men),
    .soft_wen     (soft_wen),
    .soft_ren     (soft_ren),
    .soft_addr    (soft_addr),
    .soft_din     (soft_din),
    .soft_dout    (soft_dout)
  );

  sram_256x32 u_soft0 (.clk(clk), .scan_en(scan_en), .men(soft_men[0]), .wen(soft_wen[0]), .ren(soft_ren[0]), .addr(soft_addr[0]), .din(soft_din[0]), .dout(soft_dout[0]));
  sram_256x32 u_soft1 (.clk(clk), .scan_en(scan_en), .men(soft_men[1]), .wen(soft_wen[1]), .ren(soft_ren[1]), .addr(soft_addr[1]), .din(soft_din[1]), .dout(soft_dout[1]));

  // ------------------------------------------------------------------
  // Decoder, survivor memory and output port
  logic        dec_cmd_valid;
  logic        dec_cmd_ready;
  blk_cfg_t    dec_cmd_cfg;
  logic [1:0]  dec_cmd_pass;
  logic        dec_cmd_buf;
  logic [1:0]  dec_cmd_blk_id;
  logic [6:0]  dec_cmd_erased_count;
  logic [17:0] dec_cmd_energy_sum;
  logic        dec_done;
  logic        dec_crc_ok;
  logic        dec_reencoded;
  logic        surv_men;
  logic        surv_wen;
  logic        surv_ren;
  logic [7:0]  surv_addr;
  logic [63:0] surv_din;
  logic [63:0] surv_dout;

  dec_top u_dec (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .dec_cmd_valid        (dec_cmd_valid),
    .dec_cmd_ready        (dec_cmd_ready),
    .dec_cmd_cfg          (dec_cmd_cfg),
    .dec_cmd_pass         (dec_cmd_pass),
    .dec_cmd_buf          (dec_cmd_buf),
    .dec_cmd_blk_id       (dec_cmd_blk_id),
    .dec_cmd_erased_count (dec_cmd_erased_count),
    .dec_cmd_energy_sum   (dec_cmd_energy_sum),
    .dec_done             (dec_done),
    .dec_crc_ok           (dec_crc_ok),
    .dec_reencoded        (dec_reencoded),
    .comb_rd_en           (comb_rd_en),
    .comb_rd_sel          (comb_rd_sel),
    .comb_rd_addr         (comb_rd_addr),
    .comb_rd_data         (comb_rd_data),
    .known_burst          (known_burst),
    .known_index          (known_index),
    .known_bit            (known_bit),
    .surv_men             (surv_men),
    .surv_wen             (surv_wen),
    .surv_ren             (surv_ren),
    .surv_addr            (surv_addr),
    .surv_din             (surv_din),
    .surv_dout            (surv_dout),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_data             (dec_data),
    .dec_last             (dec_last),
    .blk_out_strobe       (blk_out_strobe),
    .blk_out_crc_ok       (blk_out_crc_ok)
  );

  sram_256x64 u_surv (.clk(clk), .scan_en(scan_en), .men(surv_men), .wen(surv_wen), .ren(surv_ren), .addr(surv_addr), .din(surv_din), .dout(surv_dout));

  // ------------------------------------------------------------------
  // Block and pass control
  ctrl_top u_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .blk_open             (blk_open),
    .blk_cfg              (blk_cfg),
    .blk_id               (blk_id),
    .blk_close            (blk_close),
    .blk_erased           (blk_erased),
    .loading              (loading),
    .open_allowed         (open_allowed),
    .store_free           (store_free),
    .est_cmd_valid        (est_cmd_valid),
    .est_cmd_ready        (est_cmd_ready),
    .est_cmd_burst        (est_cmd_burst),
    .est_cmd_first_pass   (est_cmd_first_pass),
    .est_cmd_tsc          (est_cmd_tsc),
    .est_done             (est_done),
    .est_done_burst       (est_done_burst),
    .eq_cmd_valid         (eq_cmd_valid),
    .eq_cmd_ready         (eq_cmd_ready),
    .eq_cmd_burst         (eq_cmd_burst),
    .eq_burst_done        (eq_burst_done),
    .eq_done_burst        (eq_done_burst),
    .comb_pass_start      (comb_pass_start),
    .comb_buf_sel         (comb_buf_sel),
    .comb_ready           (comb_ready),
    .comb_idle            (comb_idle),
    .comb_energy_sum      (comb_energy_sum),
    .dec_cmd_valid        (dec_cmd_valid),
    .dec_cmd_ready        (dec_cmd_ready),
    .dec_cmd_cfg          (dec_cmd_cfg),
    .dec_cmd_pass         (dec_cmd_pass),
    .dec_cmd_buf          (dec_cmd_buf),
    .dec_cmd_blk_id       (dec_cmd_blk_id),
    .dec_cmd_erased_count (dec_cmd_erased_count),
    .dec_cmd_energy_sum   (dec_cmd_energy_sum),
    .dec_done             (dec_done),
    .dec_crc_ok           (dec_crc_ok),
    .dec_reencoded        (dec_reencoded),
    .blk_out_strobe       (blk_out_strobe),
    .status_flags         (status_flags)
  );

endmodule

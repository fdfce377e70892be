// Galatia-SYNC top level
module galatia_sync #(
  // Interpolator taps, sized by the first synthesis count
  parameter int TAPS = 2
) (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] fft_i,
  output logic [11:0] fft_q,
  output logic        fft_valid,
  output logic        fft_start,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [11:0] bin_index,
  input  logic        bin_valid,
  output logic [15:0] est_i,
  output logic [15:0] est_q,
  output logic [11:0] est_index,
  output logic        est_valid,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic smp_domain_clk;
  logic core_domain_clk;
  logic reg_domain_clk;
  logic smp_domain_rst_n;
  logic core_domain_rst_n;
  logic reg_domain_rst_n;
  logic smp_in_reset;
  logic core_in_reset;

  // Clock controllers and the register-port test mux
  occ u_occ_smp (
    .func_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_domain_clk)
  );

  occ u_occ_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_domain_clk)
  );

  clock_mux u_reg_clk_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (reg_domain_clk)
  );

  // Reset synchronizers
  reset_sync u_smp_reset (
    .clk       (smp_domain_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_domain_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_domain_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_domain_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_domain_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // In-reset flags
  reset_flag #(.HOLD(4)) u_smp_flag (
    .clk      (smp_domain_clk),
    .rst_n    (smp_domain_rst_n),
    .in_reset (smp_in_reset)
  );

  reset_flag #(.HOLD(8)) u_core_flag (
    .clk      (core_domain_clk),
    .rst_n    (core_domain_rst_n),
    .in_reset (core_in_reset)
  );

  // Sample ring
  logic        fe_overrun;
  logic [11:0] new_i;
  logic [11:0] new_q;
  logic        old_valid;
  logic [11:0] old_i;
  logic [11:0] old_q;

  sample_ring u_sample_ring (
    .clk        (smp_domain_clk),
    .rst_n      (smp_domain_rst_n),
    .fe_valid   (fe_valid),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_overrun (fe_overrun),
    .new_i      (new_i),
    .new_q      (new_q),
    .old_valid  (old_valid),
    .old_i      (old_i),
    .old_q      (old_q)
  );

  // Slot synchronizer
  logic        acquire;
  logic [31:0] threshold;
  logic        sync_valid;
  logic        sync_declare;
  logic [11:0] sync_i;
  logic [11:0] sync_q;
  logic        searching;
  logic        locked;
  logic        declared_toggle;
  logic [36:0] peak_metric;
  logic [15:0] theta;

  slot_sync u_slot_sync (
    .clk             (smp_domain_clk),
    .rst_n           (smp_domain_rst_n),
    .scan_en         (scan_en),
    .old_valid       (old_valid),
    .new_i           (new_i),
    .new_q           (new_q),
    .old_i           (old_i),
    .old_q           (old_q),
    .acquire         (acquire),
    .threshold       (threshold),
    .sync_valid      (sync_valid),
    .sync_declare    (sync_declare),
    .sync_i          (sync_i),
    .sync_q          (sync_q),
    .searching       (searching),
    .locked          (locked),
    .declared_toggle (declared_toggle),
    .peak_metric     (peak_metric),
    .theta           (theta)
  );

  // Frame timer
  logic       frame_valid;
  logic       mark;
  logic       first;
  logic [5:0] symbol;
  logic [1:0] seq;

  frame_timer u_frame_timer (
    .clk          (smp_domain_clk),
    .rst_n        (smp_domain_rst_n),
    .sync_valid   (sync_valid),
    .sync_declare (sync_declare),
    .frame_valid  (frame_valid),
    .mark         (mark),
    .first        (first),
    .symbol       (symbol),
    .seq          (seq)
  );

  // Derotator
  logic        cpe_toggle;
  logic [1:0]  cpe_seq;
  logic [15:0] cpe_d;
  logic        cpe_late;
  logic [31:0] offset_word;
  logic [15:0] trim;
  logic        smp_out_valid;
  logic [49:0] smp_out_word;

  derotator u_derotator (
    .clk           (smp_domain_clk),
    .rst_n         (smp_domain_rst_n),
    .frame_valid   (frame_valid),
    .mark          (mark),
    .first         (first),
    .symbol        (symbol),
    .seq           (seq),
    .sample_i      (sync_i),
    .sample_q      (sync_q),
    .theta         (theta),
    .cpe_toggle    (cpe_toggle),
    .cpe_seq       (cpe_seq),
    .cpe_d         (cpe_d),
    .core_in_reset (core_in_reset),
    .cpe_late      (cpe_late),
    .offset_word   (offset_word),
    .trim          (trim),
    .smp_out_valid (smp_out_valid),
    .smp_out_word  (smp_out_word)
  );

  // Sample-domain registers
  logic        smp_bus_req;
  logic        smp_bus_we;
  logic [5:0]  smp_bus_addr;
  logic [31:0] smp_bus_wdata;
  logic [31:0] smp_bus_rdata;
  logic        fifo_overflow;
  logic        smp_declared;
  logic        smp_error_any;

  smp_regs u_smp_regs (
    .clk            (smp_domain_clk),
    .rst_n          (smp_domain_rst_n),
    .bus_req        (smp_bus_req),
    .bus_we         (smp_bus_we),
    .bus_addr       (smp_bus_addr),
    .bus_wdata      (smp_bus_wdata),
    .bus_rdata      (smp_bus_rdata),
    .acquire        (acquire),
    .threshold      (threshold),
    .sync_searching (searching),
    .sync_locked    (locked),
    .sync_declared  (declared_toggle),
    .last_symbol    (symbol),
    .peak_metric    (peak_metric),
    .theta          (theta),
    .offset_word    (offset_word),
    .trim           (trim),
    .fe_overrun     (fe_overrun),
    .cpe_late       (cpe_late),
    .fifo_overflow  (fifo_overflow),
    .locked         (),
    .declared       (smp_declared),
    .error_any      (smp_error_any)
  );

  // Sample FIFO
  logic        win_valid;
  logic [49:0] win_word;

  sample_fifo u_sample_fifo (
    .smp_clk       (smp_domain_clk),
    .smp_rst_n     (smp_domain_rst_n),
    .smp_in_reset  (smp_in_reset),
    .push          (smp_out_valid),
    .push_word     (smp_out_word),
    .fifo_overflow (fifo_overflow),
    .core_clk      (core_domain_clk),
    .core_rst_n    (core_domain_rst_n),
    .core_in_reset (core_in_reset),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_valid     (fft_valid),
    .fft_start     (fft_start),
    .win_valid     (win_valid),
    .win_word      (win_word)
  );

  // Pilot estimator
  logic        tag_live;
  logic        tag_start;
  logic [11:0] tag_index;
  logic [1:0]  tag_epoch;
  logic        tag_partner;
  logic        tag_odd;
  logic        kill;
  logic [1:0]  kill_epoch;
  logic        own_valid;
  logic [1:0]  own_epoch;
  logic [31:0] own_value;
  logic        own_pop;
  logic        partner_valid;
  logic [1:0]  partner_epoch;
  logic [31:0] partner_value;
  logic        partner_pop;
  logic        status_partner;
  logic [5:0]  status_symbol;
  logic [15:0] status_completed;
  logic        error_bin_gap;
  logic        error_orphan_bins;
  logic        error_marker_overflow;

  pilot_estimator u_pilot_estimator (
    .clk                   (core_domain_clk),
    .rst_n                 (core_domain_rst_n),
    .scan_en               (scan_en),
    .bin_i                 (bin_i),
    .bin_q                 (bin_q),
    .bin_index             (bin_index),
    .bin_valid             (bin_valid),
    .win_valid             (win_valid),
    .win_word              (win_word),
    .cpe_toggle            (cpe_toggle),
    .cpe_seq               (cpe_seq),
    .cpe_d                 (cpe_d),
    .tag_live              (tag_live),
    .tag_start             (tag_start),
    .tag_index             (tag_index),
    .tag_epoch             (tag_epoch),
    .tag_partner           (tag_partner),
    .tag_odd               (tag_odd),
    .kill                  (kill),
    .kill_epoch            (kill_epoch),
    .own_valid             (own_valid),
    .own_epoch             (own_epoch),
    .own_value             (own_value),
    .own_pop               (own_pop),
    .partner_valid         (partner_valid),
    .partner_epoch         (partner_epoch),
    .partner_value         (partner_value),
    .partner_pop           (partner_pop),
    .status_partner        (status_partner),
    .status_symbol         (status_symbol),
    .status_completed      (status_completed),
    .error_bin_gap         (error_bin_gap),
    .error_orphan_bins     (error_orphan_bins),
    .error_marker_overflow (error_marker_overflow)
  );

  // Channel interpolator
  channel_interp #(.TAPS(TAPS)) u_channel_interp (
    .clk           (core_domain_clk),
    .rst_n         (core_domain_rst_n),
    .scan_en       (scan_en),
    .tag_live      (tag_live),
    .tag_start     (tag_start),
    .tag_index     (tag_index),
    .tag_epoch     (tag_epoch),
    .tag_partner   (tag_partner),
    .tag_odd       (tag_odd),
    .kill          (kill),
    .kill_epoch    (kill_epoch),
    .own_valid     (own_valid),
    .own_epoch     (own_epoch),
    .own_value     (own_value),
    .own_pop       (own_pop),
    .partner_valid (partner_valid),
    .partner_epoch (partner_epoch),
    .partner_value (partner_value),
    .partner_pop   (partner_pop),
    .est_i         (est_i),
    .est_q         (est_q),
    .est_index     (est_index),
    .est_valid     (est_valid)
  );

  // Core-domain registers
  logic        core_bus_req;
  logic        core_bus_we;
  logic [5:0]  core_bus_addr;
  logic [31:0] core_bus_wdata;
  logic [31:0] core_bus_rdata;
  logic        core_error_any;

  core_regs u_core_regs (
    .clk                   (core_domain_clk),
    .rst_n                 (core_domain_rst_n),
    .bus_req               (core_bus_req),
    .bus_we                (core_bus_we),
    .bus_addr              (core_bus_addr),
    .bus_wdata             (core_bus_wdata),
    .bus_rdata             (core_bus_rdata),
    .status_partner        (status_partner),
    .status_symbol         (status_symbol),
    .status_completed      (status_completed),
    .cpe_d                 (cpe_d),
    .error_bin_gap         (error_bin_gap),
    .error_orphan_bins     (error_orphan_bins),
    .error_marker_overflow (error_marker_overflow),
    .error_any             (core_error_any)
  );

  // Register port and the far ends of its bridges
  logic        smp_req;
  logic        smp_we;
  logic [5:0]  smp_addr;
  logic [31:0] smp_wdata;
  logic        smp_ack;
  logic [31:0] smp_rdata;
  logic        core_req;
  logic        core_we;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .clk           (reg_domain_clk),
    .rst_n         (reg_domain_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .smp_in_reset  (smp_in_reset),
    .core_in_reset (core_in_reset),
    .smp_declared  (smp_declared),
    .smp_error_any (smp_error_any),
    .core_error_any(core_error_any),
    .smp_req       (smp_req),
    .smp_we        (smp_we),
    .smp_addr      (smp_addr),
    .smp_wdata     (smp_wdata),
    .smp_ack       (smp_ack),
    .smp_rdata     (smp_rdata),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  reg_bridge u_smp_bridge (
    .clk       (smp_domain_clk),
    .rst_n     (smp_domain_rst_n),
    .req       (smp_req),
    .we        (smp_we),
    .addr      (smp_addr),
    .wdata     (smp_wdata),
    .ack       (smp_ack),
    .rdata     (smp_rdata),
    .bus_req   (smp_bus_req),
    .bus_we    (smp_bus_we),
    .bus_addr  (smp_bus_addr),
    .bus_wdata (smp_bus_wdata),
    .bus_rdata (smp_bus_rdata)
  );

  reg_bridge u_core_bridge (
    .clk       (core_domain_clk),
    .rst_n     (core_domain_rst_n),
    .req       (core_req),
    .we        (core_we),
    .addr      (core_addr),
    .wdata     (core_wdata),
    .ack       (core_ack),
    .rdata     (core_rdata),
    .bus_req   (core_bus_req),
    .bus_we    (core_bus_we),
    .bus_addr  (core_bus_addr),
    .bus_wdata (core_bus_wdata),
    .bus_rdata (core_bus_rdata)
  );

  // Hold the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule

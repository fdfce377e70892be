// Block under test with idle data inputs

// Collect the outputs
logic [11:0] fft_i;
logic [11:0] fft_q;
logic        fft_valid;
logic        fft_start;
logic [15:0] est_i;
logic [15:0] est_q;
logic [11:0] est_index;
logic        est_valid;
logic        reg_ack;
logic [31:0] reg_rdata;
logic        reg_irq;
logic [7:0]  scan_out;

// Take the clocks, resets and test pins from signals that the bench declares
galatia_sync dut (
  .smp_clk    (smp_clk),
  .smp_rst_n  (smp_rst_n),
  .fe_i       (12'd0),
  .fe_q       (12'd0),
  .fe_valid   (1'b0),
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .fft_i      (fft_i),
  .fft_q      (fft_q),
  .fft_valid  (fft_valid),
  .fft_start  (fft_start),
  .bin_i      (16'd0),
  .bin_q      (16'd0),
  .bin_index  (12'd0),
  .bin_valid  (1'b0),
  .est_i      (est_i),
  .est_q      (est_q),
  .est_index  (est_index),
  .est_valid  (est_valid),
  .reg_clk    (reg_clk),
  .reg_rst_n  (reg_rst_n),
  .reg_req    (1'b0),
  .reg_we     (1'b0),
  .reg_addr   (8'd0),
  .reg_wdata  (32'd0),
  .reg_ack    (reg_ack),
  .reg_rdata  (reg_rdata),
  .reg_irq    (reg_irq),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .scan_clk   (scan_clk),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);

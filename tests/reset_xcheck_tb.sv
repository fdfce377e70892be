`timescale 1ns / 1ps
// Four-state reset check
module reset_xcheck_tb;

  localparam real   SMP_PERIOD  = 25.0;
  localparam real   CORE_PERIOD = 11.111;
  localparam real   REG_PERIOD  = 37.037;
  localparam int    WINDOW      = 4096;
  localparam int    BIN_DELAY   = 64;
  localparam string CASE        = "tests/cases/sync";

  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_valid = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [11:0] fft_i;
  logic [11:0] fft_q;
  logic        fft_valid;
  logic        fft_start;
  logic [15:0] bin_i = '0;
  logic [15:0] bin_q = '0;
  logic [11:0] bin_index = '0;
  logic        bin_valid = 1'b0;
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic [11:0] est_index;
  logic        est_valid;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  galatia_sync dut (.*);

  // Silence the SRAM models
  defparam dut.u_sample_ring.u_bank0.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank1.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank2.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank3.u_sram.VERBOSE = 0;
  defparam dut.u_pilot_estimator.u_store0.u_sram.VERBOSE = 0;
  defparam dut.u_pilot_estimator.u_store1.u_sram.VERBOSE = 0;

  // Run the clocks
  // Each edge is scheduled at its own time, not a half period after the last one,
  // since two half periods each rounded to the 1 ps step would run core_clk at
  // 11.112 ns and reg_clk at 37.038 ns.
  realtime smp_edge  = 0.0;
  realtime core_edge = 0.0;
  realtime reg_edge  = 0.0;

  always begin
    smp_edge += SMP_PERIOD / 2.0;
    #(smp_edge - $realtime) smp_clk = ~smp_clk;
  end

  always begin
    core_edge += CORE_PERIOD / 2.0;
    #(core_edge - $realtime) core_clk = ~core_clk;
  end

  always begin
    reg_edge += REG_PERIOD / 2.0;
    #(reg_edge - $realtime) reg_clk = ~reg_clk;
  end

  int errors = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL at %.3f ns: %s", $realtime, message);
  endtask

  // Check the sample domain
  always @(negedge smp_clk) begin
    if (checking) begin
      if ($isunknown(dut.u_slot_sync.accum_re) || $isunknown(dut.u_slot_sync.accum_im))
        fail("accumulator A unknown");
      if ($isunknown(dut.u_slot_sync.peak_metric) || $isunknown(dut.u_slot_sync.peak_re) ||
          $isunknown(dut.u_slot_sync.peak_im))
        fail("peak unknown");
      if ($isunknown(dut.u_derotator.trim)) fail("trim unknown");
      if ($isunknown(dut.u_derotator.phi)) fail("phase accumulator unknown");
      if ($isunknown(dut.u_derotator.offset_word)) fail("offset word unknown");
      if ($isunknown(dut.u_derotator.smp_out_valid)) fail("derotator valid unknown");
      if (dut.u_derotator.smp_out_valid === 1'b1 && $isunknown(dut.u_derotator.smp_out_word))
        fail("derotated word unknown");
    end
  end

  // Check the core domain and its ports
  int fft_count = 0;
  int start_count = 0;
  int est_count = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(fft_valid) || $isunknown(fft_start)) fail("fft_valid or fft_start unknown");
      if (fft_valid === 1'b1 && ($isunknown(fft_i) || $isunknown(fft_q))) fail("fft sample unknown");
      if ($isunknown(est_valid)) fail("est_valid unknown");
      if (est_valid === 1'b1 && ($isunknown(est_i) || $isunknown(est_q) || $isunknown(est_index)))
        fail("estimate unknown");
      if ($isunknown(dut.u_pilot_estimator.cpe_toggle)) fail("loop update toggle unknown");
      if (fft_valid === 1'b1) fft_count++;
      if (fft_start === 1'b1) start_count++;
      if (est_valid === 1'b1) est_count++;
    end
  end

  // Check the register port
  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack) || $isunknown(reg_irq) || $isunknown(reg_rdata))
        fail("register port output unknown");
    end
  end

  // Offer the case's samples, one in four smp_clk cycles
  logic [23:0] samples [0:65535];
  int          sample_count;
  int          next_sample = 0;
  bit          feeding = 1'b0;

  always @(posedge smp_clk) begin
    #1.0;
    fe_valid = 1'b0;
    if (feeding && smp_rst_n && ($rtoi($realtime / SMP_PERIOD) % 4 == 0)) begin
      {fe_i, fe_q} = samples[next_sample % sample_count];
      fe_valid = 1'b1;
      next_sample++;
    end
  end

  // Send the bin_words of each complete window
  logic [31:0] bin_words [0:8*WINDOW-1];
  int          bin_blocks;
  int          window_fill = -1;
  int          bins_due = 0;
  int          block = 0;

  always @(posedge core_clk) begin
    if (fft_valid === 1'b1) begin
      if (fft_start === 1'b1) window_fill = 1;
      else if (window_fill > 0) window_fill++;
      if (window_fill == WINDOW) begin
        bins_due++;
        window_fill = -1;
      end
    end
  end

  initial begin
    forever begin
      wait (bins_due > 0);
      repeat (BIN_DELAY) @(posedge core_clk);
      for (int b = 0; b < WINDOW; b++) begin
        #1.0;
        {bin_i, bin_q} = bin_words[(block % bin_blocks) * WINDOW + b];
        bin_index = 12'(b);
        bin_valid = 1'b1;
        @(posedge core_clk);
      end
      #1.0;
      bin_valid = 1'b0;
      block++;
      bins_due--;
    end
  end

  // Access a register
  bit reg_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int cycles;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for 0x%02h", address));
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_busy = 1'b0;
  endtask

  // Read the registers of every domain in turn
  localparam logic [14*8-1:0] POLLED = {8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h41, 8'h42, 8'h43,
                                          8'h44, 8'h45, 8'h46, 8'h47, 8'h80, 8'h82};

  bit polling = 1'b0;

  initial begin
    forever begin
      wait (polling);
      for (int a = 0; a < 14; a++) begin
        if (polling && reg_rst_n) reg_access(1'b0, POLLED[(13 - a) * 8 +: 8], 32'h0);
      end
      #2000.0;
    end
  end

  // Report progress every 100 us
  initial begin
    forever begin
      #100000.0;
      $display("reset_xcheck: %.0f us, %0d samples offered, %0d left on fft, %0d markers, %0d estimates, %0d errors",
               $realtime / 1000.0, next_sample, fft_count, start_count, est_count, errors);
      $fflush();
    end
  end

  // Run traffic for a time and report
  task automatic run_for(input real time_ns, input string what);
    $display("reset_xcheck: %s, %.0f us", what, time_ns / 1000.0);
    $fflush();
    #(time_ns);
    $display("reset_xcheck: %.0f us done: %0d samples offered, %0d left on fft, %0d markers, %0d estimates, %0d errors",
             $realtime / 1000.0, next_sample, fft_count, start_count, est_count, errors);
  endtask

  initial begin
    int    fd;
    string name;
    int    value;
    int    samples_total;

    // Load the case
    fd = $fopen({CASE, "/params.txt"}, "r");
    if (fd == 0) begin
      $display("RESET XCHECK FAIL: cannot read %s/params.txt", CASE);
      $finish;
    end
    samples_total = 0;
    while ($fscanf(fd, "%s %d", name, value) == 2) begin
      if (name == "samples") samples_total = value;
      if (name == "bin_blocks") bin_blocks = value;
    end
    $fclose(fd);
    sample_count = samples_total;
    if (sample_count > 65536 || bin_blocks > 8 || bin_blocks == 0) begin
      $display("RESET XCHECK FAIL: the case does not fit the bench's tables");
      $finish;
    end
    $readmemh({CASE, "/fe.hex"}, samples);
    $readmemh({CASE, "/bins.hex"}, bin_words);
    $display("reset_xcheck: case %s, %0d samples, %0d bin blocks", CASE, sample_count, bin_blocks);

    // Power up with every reset applied and the memories unknown
    #100.0;
    checking = 1'b1;
    #(7.0 * SMP_PERIOD);
    smp_rst_n = 1'b1;
    #(5.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(3.7 * REG_PERIOD);
    reg_rst_n = 1'b1;
    wait (dut.reg_domain_rst_n === 1'b1);
    reg_access(1'b1, 8'h03, 32'hf);

    // Run the sync case and 4,000 more samples, about 2.3 ms in all. This is
    // one acquisition and three windows, not two slots: 500,000 samples would
    // take over an hour in Icarus.
    feeding = 1'b1;
    polling = 1'b1;
    run_for(real'(sample_count) * 4.0 * SMP_PERIOD + 400000.0, "power-up, the whole case");

    // Reset the sample domain alone in mid-traffic
    @(posedge smp_clk);
    #3.0;
    smp_rst_n = 1'b0;
    #10.0;
    smp_rst_n = 1'b1;
    run_for(200000.0, "after a 10 ns smp reset");

    // Reset the core domain alone, bin_words flowing
    @(posedge core_clk);
    #5.0;
    core_rst_n = 1'b0;
    #1000.0;
    core_rst_n = 1'b1;
    run_for(100000.0, "after a 1 us core reset");

    // Reset the register domain alone during an smp access
    polling = 1'b0;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h43;
    #(2.5 * REG_PERIOD);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #50.0;
    reg_rst_n = 1'b1;
    reg_busy = 1'b0;
    wait (dut.reg_domain_rst_n === 1'b1);
    reg_access(1'b0, 8'h44, 32'h0);
    polling = 1'b1;
    run_for(50000.0, "after a 50 ns reg reset");

    // Judge the run
    if (start_count == 0) fail("no window marker left on fft_start, so the run never acquired");
    if (est_count == 0) fail("no estimate left, so the estimate path was not exercised");
    if (errors == 0) begin
      $display("RESET XCHECK PASS: no unknown control output after reset, %0d samples, %0d estimates",
               next_sample, est_count);
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps
// OCC pulse bench
module occ_pulse_tb;

  localparam int REG_PHASES = 16;

  `include "occ_clocks.svh"

  // Block under test, with every domain held in reset
  `include "galatia_sync_dut.svh"

  wire core_out;
  wire smp_out;
  wire reg_out;

  // Silence the SRAM models
  defparam dut.u_sample_ring.u_bank0.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank1.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank2.u_sram.VERBOSE = 0;
  defparam dut.u_sample_ring.u_bank3.u_sram.VERBOSE = 0;
  defparam dut.u_pilot_estimator.u_store0.u_sram.VERBOSE = 0;
  defparam dut.u_pilot_estimator.u_store1.u_sram.VERBOSE = 0;

  // Watch the domain clocks at the controllers' outputs
  assign core_out = dut.u_occ_core.clk_out;
  assign smp_out  = dut.u_occ_smp.clk_out;
  assign reg_out  = dut.u_reg_clk_mux.clk_out;

  // Measure every phase of a clock output
  task automatic check_phase(input string name, input logic value, input realtime last,
                             input real minimum);
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s is %b", name, value));
    end else if ($realtime - last < minimum - TOLERANCE && value) begin
      fail($sformatf("%s low phase of %.3f ns, shorter than %.3f ns", name, $realtime - last, minimum));
    end else if ($realtime - last < minimum - TOLERANCE) begin
      fail($sformatf("%s high phase of %.3f ns, shorter than %.3f ns", name, $realtime - last, minimum));
    end
  endtask

  realtime core_out_edge = 0.0;
  realtime smp_out_edge  = 0.0;
  realtime reg_out_edge  = 0.0;

  always @(core_out) begin
    check_phase("core clk_out", core_out, core_out_edge, CORE_PERIOD / 2.0);
    core_out_edge = $realtime;
  end

  always @(smp_out) begin
    check_phase("smp clk_out", smp_out, smp_out_edge, SMP_PERIOD / 2.0);
    smp_out_edge = $realtime;
  end

  always @(reg_out) begin
    check_phase("reg clock", reg_out, reg_out_edge, REG_PERIOD / 2.0);
    reg_out_edge = $realtime;
  end

  // Check that the register domain follows scan_clk in test mode
  always @(reg_out or scan_clk) begin
    #0.001;
    if (test_mode && reg_out !== scan_clk) begin
      fail($sformatf("reg clock %b while scan_clk is %b", reg_out, scan_clk));
    end
  end

  // Record the rising edges of each controller
  int      core_rises;
  int      smp_rises;
  int      scan_rises;
  realtime core_rise [2];
  realtime smp_rise [2];

  always @(posedge core_out) begin
    if (core_rises < 2) begin
      core_rise[core_rises] = $realtime;
    end
    core_rises++;
  end

  always @(posedge smp_out) begin
    if (smp_rises < 2) begin
      smp_rise[smp_rises] = $realtime;
    end
    smp_rises++;
  end

  always @(posedge scan_clk) begin
    scan_rises++;
  end

  // Run one capture
  task automatic capture(input int func_index, input int reg_index);
    int scan_before;

    // Restart the functional clocks during shift
    // The reg_clk phases sit in the middle of their bins, since a phase on a bin
    // edge lands on either side of it by the 1 ps step. The core_clk and smp_clk
    // phases keep the edges, so that one capture drops scan_en with a clock edge,
    // and their odd phases fill every bin.
    restart_clocks(reg_index, real'(func_index) / FUNC_PHASES, (real'(reg_index) + 0.5) / REG_PHASES);

    // Drop scan_en and count the pulses
    core_rises = 0;
    smp_rises  = 0;
    capture_window(func_index, reg_index, 3.0 + 0.53 * (func_index % 8));
    check_pulse_pair("core", core_rises, core_rise[0], core_rise[1], CORE_PERIOD, func_index, reg_index);
    check_pulse_pair("smp", smp_rises, smp_rise[0], smp_rise[1], SMP_PERIOD, func_index, reg_index);

    // Raise scan_en and check that shift passes scan_clk
    scan_en     = 1'b1;
    core_rises  = 0;
    smp_rises   = 0;
    scan_before = scan_rises;
    repeat (3) @(negedge scan_clk);
    if (core_rises != scan_rises - scan_before || smp_rises != scan_rises - scan_before) begin
      fail($sformatf("shift: %0d scan_clk edges, %0d core and %0d smp",
                     scan_rises - scan_before, core_rises, smp_rises));
    end
    trials++;
  endtask

  initial begin

    // Check functional mode
    $display("occ_pulse: functional mode, 2 us");
    start_clocks(400.0, 0.0, 0.3, 0.6);
    #400.1;
    core_rises = 0;
    smp_rises  = 0;
    core_count = 0;
    smp_count  = 0;
    #2000.0;
    if (core_rises != core_count || smp_rises != smp_count) begin
      fail($sformatf("functional: core_clk %0d edges, out %0d, smp_clk %0d edges, out %0d",
                     core_count, core_rises, smp_count, smp_rises));
    end

    // Enter test mode with every clock low
    park_clocks();
    enter_test_mode();
    repeat (4) @(negedge scan_clk);

    // Sweep the capture over the clock phases
    $display("occ_pulse: %0d phases of core_clk and smp_clk by %0d phases of reg_clk", FUNC_PHASES, REG_PHASES);
    for (int r = 0; r < REG_PHASES; r++) begin
      for (int f = 0; f < FUNC_PHASES; f++) begin
        capture(f, r);
      end
      $display("occ_pulse: %0d captures, %0d errors", trials, errors);
      $fflush();
    end

    report_spacing("occ_pulse");
    check_bins("occ_pulse");
    if (errors == 0) begin
      $display("OCC PULSE PASS: %0d captures, two pulses each at the functional period", trials);
    end else begin
      $display("OCC PULSE FAIL: %0d errors in %0d captures", errors, trials);
    end
    $finish;
  end

endmodule

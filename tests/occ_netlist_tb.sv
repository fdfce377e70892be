`timescale 1ns / 1ps
// OCC pulse bench on the final netlist
module occ_netlist_tb;

  // Allow 10 ps between simulated and timer arrivals, since the SDF and the simulator
  // round every stage. Hold the functional phases to 45% to 55% of the period.
  localparam real MATCH      = 0.010;
  localparam real DUTY_LIMIT = 0.05;
  localparam int  REG_ROUNDS = 2;
  localparam int  WATCHES    = 5;
  localparam int  CORE_ROOT  = 0;
  localparam int  CORE_SINK  = 1;
  localparam int  SMP_ROOT   = 2;
  localparam int  SMP_SINK   = 3;
  localparam int  REG_ROOT   = 4;

  `include "occ_clocks.svh"

  // Final netlist with every domain held in reset
  `include "galatia_sync_dut.svh"

  wire core_root;
  wire core_sink;
  wire smp_root;
  wire smp_sink;
  wire reg_root;
  wire [WATCHES-1:0] watch;

  // Connect the watched pins chosen from the layout
  `include "occ_probes.svh"

  assign watch[CORE_ROOT] = core_root;
  assign watch[CORE_SINK] = core_sink;
  assign watch[SMP_ROOT]  = smp_root;
  assign watch[SMP_SINK]  = smp_sink;
  assign watch[REG_ROOT]  = reg_root;

  string names [WATCHES] = '{"core root", "core sink", "smp root", "smp sink", "reg root"};
  real   periods [WATCHES] = '{CORE_PERIOD, CORE_PERIOD, SMP_PERIOD, SMP_PERIOD, REG_PERIOD};
  real   arrivals [WATCHES] = '{CORE_ROOT_ARRIVAL, CORE_SINK_ARRIVAL, SMP_ROOT_ARRIVAL, SMP_SINK_ARRIVAL,
                                REG_ROOT_ARRIVAL};
  bit    pulsed [WATCHES] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  // Annotate the routed delays
  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("OCC NETLIST FAIL: no SDF file given (+sdf=FILE)");
      $finish;
    end
    $display("occ_netlist: annotating %s", sdf_file);
    $sdf_annotate(sdf_file, dut);
  end

  // Take the last rising edge at the port of a watched clock
  function automatic realtime port_rise(input int w);
    if (w == CORE_ROOT || w == CORE_SINK) begin
      return core_last_rise;
    end else if (w == SMP_ROOT || w == SMP_SINK) begin
      return smp_last_rise;
    end
    return reg_last_rise;
  endfunction

  // Phase limits learned in functional mode
  bit  learning = 1'b0;
  bit  in_window = 1'b0;
  real high_min [WATCHES];
  real high_max [WATCHES];
  real low_min [WATCHES];
  real low_max [WATCHES];

  // Edge records of each watched pin
  realtime insertion [WATCHES];
  realtime last_edge [WATCHES];
  int      edges [WATCHES];
  int      rises [WATCHES];
  realtime first_rise [WATCHES];
  realtime second_rise [WATCHES];

  for (genvar w = 0; w < WATCHES; w++) begin : watcher
    always @(watch[w]) begin
      realtime phase;
      phase = $realtime - last_edge[w];
      if (watch[w] !== 1'b0 && watch[w] !== 1'b1) begin
        fail($sformatf("%s is %b", names[w], watch[w]));
      end else if (learning) begin

        // Learn the functional phases after the first edges
        if (watch[w]) begin
          insertion[w] = $realtime - port_rise(w);
        end
        if (edges[w] >= 2 && watch[w]) begin
          low_min[w] = (phase < low_min[w]) ? phase : low_min[w];
          low_max[w] = (phase > low_max[w]) ? phase : low_max[w];
        end else if (edges[w] >= 2) begin
          high_min[w] = (phase < high_min[w]) ? phase : high_min[w];
          high_max[w] = (phase > high_max[w]) ? phase : high_max[w];
        end
      end else if (test_mode) begin

        // Allow no phase shorter than the functional one
        if (watch[w] && phase < low_min[w] - TOLERANCE) begin
          fail($sformatf("%s low phase of %.3f ns, functional %.3f ns", names[w], phase, low_min[w]));
        end else if (!watch[w] && phase < high_min[w] - TOLERANCE) begin
          fail($sformatf("%s high phase of %.3f ns, functional %.3f ns", names[w], phase, high_min[w]));
        end

        // Hold the capture pulses to the functional phases
        if (in_window && pulsed[w] && !watch[w] && rises[w] > 0 && phase > high_max[w] + TOLERANCE) begin
          fail($sformatf("%s pulse high for %.3f ns, functional %.3f ns", names[w], phase, high_max[w]));
        end
        if (in_window && pulsed[w] && watch[w] && rises[w] == 1 && phase > low_max[w] + TOLERANCE) begin
          fail($sformatf("%s low for %.3f ns between pulses, functional %.3f ns", names[w], phase, low_max[w]));
        end
      end
      if (watch[w] === 1'b1) begin
        if (rises[w] == 0) begin
          first_rise[w] = $realtime;
        end else if (rises[w] == 1) begin
          second_rise[w] = $realtime;
        end
        rises[w]++;
      end
      edges[w]++;
      last_edge[w] = $realtime;
    end
  end

  // Count scan_clk edges to match against shift
  int scan_rises;

  always @(posedge scan_clk) begin
    scan_rises++;
  end

  // Check that shift passes scan_clk alone
  // Each check waits for a falling edge of scan_clk, by which time its last rising
  // edge has crossed every tree.
  always @(negedge scan_clk) begin
    if (test_mode && scan_en && !in_window && !learning) begin
      for (int w = 0; w < WATCHES; w++) begin
        if (rises[w] != scan_rises) begin
          fail($sformatf("shift: %0d scan_clk rising edges, %0d at %s", scan_rises, rises[w], names[w]));
          rises[w] = scan_rises;
        end
      end
    end
  end

  // Clear the edge counts
  task automatic clear_counts();
    for (int w = 0; w < WATCHES; w++) begin
      rises[w] = 0;
    end
    scan_rises = 0;
  endtask

  // Run one capture
  task automatic capture(input int func_index, input int reg_index);
    real func_phase;
    real reg_phase;

    // Restart the functional clocks during shift
    func_phase = (real'(func_index) + 0.5) / FUNC_PHASES;
    reg_phase  = (real'((func_index * 7 + reg_index * 8) % BINS) + 0.5) / BINS;
    restart_clocks(reg_index, func_phase, reg_phase);

    // Drop scan_en and count the pulses
    in_window = 1'b1;
    clear_counts();
    capture_window(func_index, reg_index, 3.0 + 0.53 * (func_index % 8) + 2.3 * reg_index);
    for (int w = 0; w < WATCHES; w++) begin
      if (pulsed[w]) begin
        check_pulse_pair(names[w], rises[w], first_rise[w], second_rise[w], periods[w], func_index, reg_index);
      end
    end
    if (rises[REG_ROOT] != scan_rises) begin
      fail($sformatf("reg root: %0d rising edges for %0d of scan_clk in capture", rises[REG_ROOT], scan_rises));
    end

    // Raise scan_en and let shift run
    scan_en   = 1'b1;
    clear_counts();
    in_window = 1'b0;
    repeat (3) @(negedge scan_clk);
    trials++;
  endtask

  // Count the reg_clk edges at the port
  int reg_count;

  always @(posedge reg_clk) reg_count++;

  initial begin

    // Let the annotation run first
    #0.001;

    // Learn the functional phases
    $display("occ_netlist: functional mode, 2 us");
    for (int w = 0; w < WATCHES; w++) begin
      high_min[w] = 1.0e9;
      high_max[w] = 0.0;
      low_min[w]  = 1.0e9;
      low_max[w]  = 0.0;
      edges[w]    = 0;
    end
    clear_counts();
    core_count = 0;
    smp_count  = 0;
    reg_count  = 0;
    learning = 1'b1;
    start_clocks(400.0, 0.0, 0.3, 0.6);
    #2400.0;
    learning = 1'b0;
    park_clocks();
    #20.0;
    if (rises[CORE_ROOT] != core_count || rises[CORE_SINK] != core_count ||
        rises[SMP_ROOT] != smp_count || rises[SMP_SINK] != smp_count || rises[REG_ROOT] != reg_count) begin
      fail($sformatf("functional: core_clk %0d edges, %0d at root, %0d at sink; smp_clk %0d, %0d, %0d; reg_clk %0d, %0d",
                     core_count, rises[CORE_ROOT], rises[CORE_SINK], smp_count, rises[SMP_ROOT], rises[SMP_SINK],
                     reg_count, rises[REG_ROOT]));
    end

    // Compare the delays with the timer's arrivals
    for (int w = 0; w < WATCHES; w++) begin
      $display("occ_netlist: %-9s rising %.3f ns after the port, timer %.3f ns", names[w], insertion[w], arrivals[w]);
      if (insertion[w] > arrivals[w] + MATCH || insertion[w] < arrivals[w] - MATCH) begin
        fail($sformatf("%s: simulated delay %.3f ns against %.3f ns from the timer", names[w], insertion[w], arrivals[w]));
      end
    end

    for (int w = 0; w < WATCHES; w++) begin
      $display("occ_netlist: %-9s functional high %.3f to %.3f ns, low %.3f to %.3f ns (half period %.3f)",
               names[w], high_min[w], high_max[w], low_min[w], low_max[w], periods[w] / 2.0);
      if (high_min[w] < periods[w] * (0.5 - DUTY_LIMIT) || high_max[w] > periods[w] * (0.5 + DUTY_LIMIT) ||
          low_min[w] < periods[w] * (0.5 - DUTY_LIMIT) || low_max[w] > periods[w] * (0.5 + DUTY_LIMIT)) begin
        fail($sformatf("%s: functional duty cycle outside %.0f%% to %.0f%%", names[w],
                       100.0 * (0.5 - DUTY_LIMIT), 100.0 * (0.5 + DUTY_LIMIT)));
      end
    end

    // Enter test mode with every clock low
    enter_test_mode();
    clear_counts();
    repeat (4) @(negedge scan_clk);

    // Sweep the capture over the clock phases
    $display("occ_netlist: %0d phases of core_clk and smp_clk, %0d rounds over reg_clk", FUNC_PHASES, REG_ROUNDS);
    for (int r = 0; r < REG_ROUNDS; r++) begin
      for (int f = 0; f < FUNC_PHASES; f++) begin
        capture(f, r);
        if (trials % 4 == 0) begin
          $display("occ_netlist: %0d captures, %0d errors", trials, errors);
          $fflush();
        end
      end
    end

    report_spacing("occ_netlist");
    check_bins("occ_netlist");
    if (errors == 0) begin
      $display("OCC NETLIST PASS: %0d captures, two pulses each at the functional period and phases", trials);
    end else begin
      $display("OCC NETLIST FAIL: %0d errors in %0d captures", errors, trials);
    end
    $finish;
  end

endmodule

// OCC bench clocks and checks

localparam real CORE_PERIOD = 11.111;
localparam real SMP_PERIOD  = 25.0;
localparam real REG_PERIOD  = 37.037;
localparam real SCAN_PERIOD = 40.0;
localparam int  FUNC_PHASES = 32;
localparam int  BINS        = 16;

// Allow 5 ps on capture periods and phases, which take the functional clock's own
// arcs and differ from it only by the simulator's rounding.
localparam real TOLERANCE = 0.005;

logic scan_clk  = 1'b0;
logic core_clk  = 1'b0;
logic smp_clk   = 1'b0;
logic reg_clk   = 1'b0;
logic test_mode = 1'b0;
logic scan_en   = 1'b0;

// Hold every domain in reset with the scan inputs low
logic       smp_rst_n  = 1'b0;
logic       core_rst_n = 1'b0;
logic       reg_rst_n  = 1'b0;
logic [7:0] scan_in    = '0;

int errors = 0;
int trials = 0;

// Run scan_clk without a break
always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

// Run the functional clocks from a chosen first rising edge
bit      core_stop = 1'b1;
bit      smp_stop  = 1'b1;
bit      reg_stop  = 1'b1;
bit      core_running = 1'b0;
bit      smp_running  = 1'b0;
bit      reg_running  = 1'b0;
realtime core_first;
realtime smp_first;
realtime reg_first;
realtime core_edge;
realtime smp_edge;
realtime reg_edge;
event    restart;

// Each edge is scheduled at its own time, not a half period after the last one,
// since two half periods each rounded to the 1 ps step would run core_clk at
// 11.112 ns and reg_clk at 37.038 ns.

always begin
  @(restart);
  #(core_first - $realtime);
  core_running = 1'b1;
  core_edge = core_first;
  while (!core_stop) begin
    core_clk = 1'b1;
    core_edge += CORE_PERIOD / 2.0;
    #(core_edge - $realtime);
    core_clk = 1'b0;
    core_edge += CORE_PERIOD / 2.0;
    #(core_edge - $realtime);
  end
  core_running = 1'b0;
end

always begin
  @(restart);
  #(smp_first - $realtime);
  smp_running = 1'b1;
  smp_edge = smp_first;
  while (!smp_stop) begin
    smp_clk = 1'b1;
    smp_edge += SMP_PERIOD / 2.0;
    #(smp_edge - $realtime);
    smp_clk = 1'b0;
    smp_edge += SMP_PERIOD / 2.0;
    #(smp_edge - $realtime);
  end
  smp_running = 1'b0;
end

always begin
  @(restart);
  #(reg_first - $realtime);
  reg_running = 1'b1;
  reg_edge = reg_first;
  while (!reg_stop) begin
    reg_clk = 1'b1;
    reg_edge += REG_PERIOD / 2.0;
    #(reg_edge - $realtime);
    reg_clk = 1'b0;
    reg_edge += REG_PERIOD / 2.0;
    #(reg_edge - $realtime);
  end
  reg_running = 1'b0;
end

// Report a failure
task automatic fail(input string message);
  errors++;
  if (errors <= 20) begin
    $display("FAIL at %.3f ns: %s", $realtime, message);
  end
endtask

// Hold the tester's rule for scan_en
always @(scan_en) begin
  if (scan_clk !== 1'b0) begin
    fail("scan_en moved while scan_clk was high");
  end
end

// Take the last rising edge at each functional clock port
realtime core_last_rise;
realtime smp_last_rise;
realtime reg_last_rise;

always @(posedge core_clk) core_last_rise = $realtime;
always @(posedge smp_clk) smp_last_rise = $realtime;
always @(posedge reg_clk) reg_last_rise = $realtime;

// Count the functional edges at the ports
int core_count;
int smp_count;

always @(posedge core_clk) core_count++;
always @(posedge smp_clk) smp_count++;

// Park the functional clocks low
task automatic park_clocks();
  core_stop = 1'b1;
  smp_stop  = 1'b1;
  reg_stop  = 1'b1;
  wait (!core_running && !smp_running && !reg_running);
endtask

// Start the functional clocks at given phases of an edge time
task automatic start_clocks(input realtime edge_time, input real core_phase,
                            input real smp_phase, input real reg_phase);
  core_first = edge_time - core_phase * CORE_PERIOD - 4.0 * CORE_PERIOD;
  smp_first  = edge_time - smp_phase * SMP_PERIOD - 4.0 * SMP_PERIOD;
  reg_first  = edge_time - reg_phase * REG_PERIOD - 4.0 * REG_PERIOD;
  core_stop  = 1'b0;
  smp_stop   = 1'b0;
  reg_stop   = 1'b0;
  -> restart;
endtask

// Wait for a point in the low phase of scan_clk
task automatic scan_low_point(input real offset);
  @(negedge scan_clk);
  #(offset);
endtask

// Enter test mode in shift, moving each pin while scan_clk is low
task automatic enter_test_mode();
  scan_low_point(5.0);
  test_mode = 1'b1;
  scan_low_point(5.0);
  scan_en = 1'b1;
endtask

// Restart the functional clocks during shift, up to the scan_en fall
task automatic restart_clocks(input int reg_index, input real func_phase, input real reg_phase);
  realtime fall_time;
  park_clocks();
  @(negedge scan_clk);
  fall_time = $realtime + 8.0 * SCAN_PERIOD + 4.0 + 0.37 * (reg_index % 4);
  start_clocks(fall_time, func_phase, func_phase, reg_phase);
  #(fall_time - $realtime);
endtask

// Bin the functional phase at each scan_en edge
logic [BINS-1:0] core_fall_bin = '0;
logic [BINS-1:0] core_rise_bin = '0;
logic [BINS-1:0] smp_fall_bin  = '0;
logic [BINS-1:0] smp_rise_bin  = '0;
logic [BINS-1:0] reg_fall_bin  = '0;
logic [BINS-1:0] reg_rise_bin  = '0;

function automatic int phase_bin(input realtime last_rise, input real period);
  real phase;
  phase = ($realtime - last_rise) / period;
  phase = phase - $floor(phase);
  return int'($floor(phase * BINS)) % BINS;
endfunction

// Drop scan_en for a capture window and bin the phases at its fall and rise
task automatic capture_window(input int func_index, input int reg_index, input real rise_delay);
  core_fall_bin[phase_bin(core_last_rise, CORE_PERIOD)] = 1'b1;
  smp_fall_bin[phase_bin(smp_last_rise, SMP_PERIOD)]    = 1'b1;
  reg_fall_bin[phase_bin(reg_last_rise, REG_PERIOD)]    = 1'b1;
  scan_en = 1'b0;
  repeat (6 + (func_index + reg_index) % 3) @(negedge scan_clk);
  #(rise_delay);
  core_rise_bin[phase_bin(core_last_rise, CORE_PERIOD)] = 1'b1;
  smp_rise_bin[phase_bin(smp_last_rise, SMP_PERIOD)]    = 1'b1;
  reg_rise_bin[phase_bin(reg_last_rise, REG_PERIOD)]    = 1'b1;
endtask

// Pulse spacing seen on each functional clock
real core_spacing_min = 1.0e9;
real core_spacing_max = 0.0;
real smp_spacing_min  = 1.0e9;
real smp_spacing_max  = 0.0;

// Check two pulses one functional period apart
task automatic check_pulse_pair(input string name, input int rises, input realtime first,
                                input realtime second, input real period,
                                input int func_index, input int reg_index);
  if (rises != 2) begin
    fail($sformatf("%s: %0d rising edges in capture %0d/%0d", name, rises, func_index, reg_index));
  end else begin
    if (second - first > period + TOLERANCE || second - first < period - TOLERANCE) begin
      fail($sformatf("%s: pulses %.3f ns apart", name, second - first));
    end
    if (period == CORE_PERIOD) begin
      core_spacing_min = (second - first < core_spacing_min) ? second - first : core_spacing_min;
      core_spacing_max = (second - first > core_spacing_max) ? second - first : core_spacing_max;
    end else begin
      smp_spacing_min = (second - first < smp_spacing_min) ? second - first : smp_spacing_min;
      smp_spacing_max = (second - first > smp_spacing_max) ? second - first : smp_spacing_max;
    end
  end
endtask

// Report the pulse spacing against each period
task automatic report_spacing(input string bench);
  $display("%s: capture pulses %.3f to %.3f ns apart on core_clk (period %.3f ns), %.3f to %.3f ns on smp_clk (%.3f ns)",
           bench, core_spacing_min, core_spacing_max, CORE_PERIOD, smp_spacing_min, smp_spacing_max, SMP_PERIOD);
endtask

// Count covered bins
function automatic int covered(input logic [BINS-1:0] hits);
  return $countones(hits);
endfunction

// Report the bins hit and require every one at both edges
task automatic check_bins(input string bench);
  $display("%s: phase bins of %0d hit at the scan_en fall: core %0d, smp %0d, reg %0d",
           bench, BINS, covered(core_fall_bin), covered(smp_fall_bin), covered(reg_fall_bin));
  $display("%s: phase bins of %0d hit at the scan_en rise: core %0d, smp %0d, reg %0d",
           bench, BINS, covered(core_rise_bin), covered(smp_rise_bin), covered(reg_rise_bin));
  if (covered(core_fall_bin) < BINS || covered(smp_fall_bin) < BINS || covered(reg_fall_bin) < BINS ||
      covered(core_rise_bin) < BINS || covered(smp_rise_bin) < BINS || covered(reg_rise_bin) < BINS) begin
    fail("the sweep missed a phase bin");
  end
endtask

// Galatia-SYNC testbench
module galatia_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import galatia_sync_ref::*;

  // Register numbers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ERROR = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] IRQ_ENABLE = 8'h03;
  localparam logic [7:0] IRQ_STATUS = 8'h04;
  localparam logic [7:0] SCRATCH = 8'h05;
  localparam logic [7:0] CTRL = 8'h40;
  localparam logic [7:0] SYNC_THRESHOLD = 8'h41;
  localparam logic [7:0] SYNC_STATUS = 8'h42;
  localparam logic [7:0] PEAK_METRIC = 8'h43;
  localparam logic [7:0] CFO_ANGLE = 8'h44;
  localparam logic [7:0] OFFSET_WORD = 8'h45;
  localparam logic [7:0] PHASE_TRIM = 8'h46;
  localparam logic [7:0] SMP_ERROR = 8'h47;
  localparam logic [7:0] SMP_SCRATCH = 8'h48;
  localparam logic [7:0] CORE_STATUS = 8'h80;
  localparam logic [7:0] CPE = 8'h81;
  localparam logic [7:0] CORE_ERROR = 8'h82;
  localparam logic [7:0] CORE_SCRATCH = 8'h83;

  localparam logic [31:0] ID_VALUE = 32'h47530101;
  localparam logic [31:0] THRESHOLD_RESET = 32'h01000000;

  // Domains
  localparam int SMP = 0;
  localparam int CORE = 1;
  localparam int REG = 2;

  // Slot layout
  localparam int SLOT_SAMPLES = 250000;
  localparam int BODY_OFFSET = 537;
  localparam int SYMBOL_SAMPLES = 4632;
  localparam int WINDOW = 4096;
  localparam int USED_BINS = 3076;
  localparam int LATENCY = 29;
  localparam int BIN_DELAY = 64;
  localparam int OWN_TAPS = 2;

  // Ports
  logic        smp_clk;
  logic        smp_rst_n;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        fe_valid;
  logic        core_clk;
  logic        core_rst_n;
  logic [11:0] fft_i;
  logic [11:0] fft_q;
  logic        fft_valid;
  logic        fft_start;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [11:0] bin_index;
  logic        bin_valid;
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic [11:0] est_index;
  logic        est_valid;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  galatia_sync dut (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_valid   (fe_valid),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fft_i      (fft_i),
    .fft_q      (fft_q),
    .fft_valid  (fft_valid),
    .fft_start  (fft_start),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_index  (bin_index),
    .bin_valid  (bin_valid),
    .est_i      (est_i),
    .est_q      (est_q),
    .est_index  (est_index),
    .est_valid  (est_valid),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "workload";
  real core_period = 12.121;
  real smp_period = 25.0;
  real reg_period = 37.037;
  real scan_period = 40.0;
  int taps = 2;

  // Failure accounting
  int error_count = 0;
  int printed_count = 0;

  // Failures are printed by one process to keep the inlined callers small
  string failures[$];

  function automatic void fail(input string message);
    error_count++;
    failures.push_back(message);
  endfunction

  function automatic void print_failures();
    while (failures.size() > 0) begin
      printed_count++;
      if (printed_count <= 60) $display("[%0.3f ns] CHECK FAIL: %s", $realtime, failures[0]);
      if (printed_count == 60) $display("[%0.3f ns] further check failures are counted only", $realtime);
      void'(failures.pop_front());
    end
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint want);
    if (got != want) fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, want, got));
  endfunction

  // Clock generators
  bit core_run = 1'b1;
  bit smp_run = 1'b1;
  bit reg_run = 1'b1;
  bit scan_run = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk) core_clk = !core_clk;
      else @(posedge core_run);
    end
  end

  initial begin
    smp_clk = 1'b0;
    forever begin
      #(smp_period / 2.0);
      if (smp_run || smp_clk) smp_clk = !smp_clk;
      else @(posedge smp_run);
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(reg_period / 2.0);
      if (reg_run || reg_clk) reg_clk = !reg_clk;
      else @(posedge reg_run);
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(scan_period / 2.0);
      if (scan_run || scan_clk) scan_clk = !scan_clk;
      else @(posedge scan_run);
    end
  end

  // The register domain runs on scan_clk in test mode
  wire reg_domain_clk = test_mode ? scan_clk : reg_clk;

  // Cycle counters
  longint core_cycle = 0;
  longint smp_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge smp_clk) smp_cycle <= smp_cycle + 1;

  // Judging starts once every reset has acted
  bit judge = 1'b0;

  // Simple deterministic hash for generated data
  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int signed_value(input int unsigned h, input int amplitude);
    return int'(h % (2 * amplitude + 1)) - amplitude;
  endfunction

  // Domain reset tracking

  // Rising edges seen since each pin was released, saturating at 3
  int smp_edges = 0;
  int core_edges = 0;
  realtime core_release_time = -1.0e6;

  // Release a pin a quarter period after its own falling clock edge
  task automatic release_reset(input int domain);
    case (domain)
      SMP: begin
        @(negedge smp_clk);
        #(smp_period / 4.0);
        smp_rst_n = 1'b1;
      end
      CORE: begin
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
      end
      default: begin
        @(negedge reg_domain_clk);
        #(reg_period / 8.0);
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  // Wait until inputs driven now meet the first accepting edge
  task automatic wait_first_accepting(input int domain);
    case (domain)
      SMP: begin
        repeat (2) @(posedge smp_clk);
        @(negedge smp_clk);
      end
      CORE: begin
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
      end
      default: begin
        repeat (2) @(posedge reg_domain_clk);
        @(negedge reg_domain_clk);
      end
    endcase
  endtask

  // Register-port edges and reg_irq changes, for the interrupt latency checks
  realtime reg_edge = 0.0;
  realtime reg_edge_before = 0.0;
  bit irq_high = 1'b0;
  int irq_rises = 0;
  int irq_falls = 0;
  realtime irq_rise_log[$];
  realtime irq_fall_log[$];

  always @(posedge reg_domain_clk) begin
    reg_edge_before = reg_edge;
    reg_edge = $realtime;
  end

  // reg_irq comes from a flip-flop, so a change seen here took place at the last rising edge
  always @(negedge reg_domain_clk) begin
    if (reg_irq === 1'b1 && !irq_high) begin
      irq_rise_log.push_back(reg_edge);
      irq_rises++;
    end
    if (reg_irq !== 1'b1 && irq_high) begin
      irq_fall_log.push_back(reg_edge);
      irq_falls++;
    end
    irq_high = reg_irq === 1'b1;
  end

  function automatic realtime reg_clock_period();
    return reg_edge - reg_edge_before;
  endfunction

  // Register port

  bit reg_open = 1'b0;
  int reg_longest_far = 0;

  function automatic bit is_reg_domain(input logic [7:0] address);
    return address < 8'h40 || address >= 8'hc0;
  endfunction

  // Register engine: one process drives every access
  bit reg_lock = 1'b0;
  bit engine_write;
  logic [7:0] engine_address;
  logic [31:0] engine_data;
  logic [31:0] engine_result;
  int engine_cycles;
  event engine_start;
  event engine_done;

  // Timed accesses: the edge that samples the request, and a read that follows at once
  realtime engine_at = 0.0;
  bit engine_follow = 1'b0;
  logic [7:0] engine_follow_address;
  logic [31:0] engine_follow_result;
  realtime engine_sampled;
  realtime engine_ack_edge;

  initial begin
    forever begin
      @(engine_start);

      // Raise the request just before the edge asked for, or at the next falling edge
      // The next edge is formed by a sum, since Verilator takes $realtime as a whole number in a product.
      forever begin
        @(negedge reg_domain_clk);
        engine_sampled = $realtime + ($realtime - reg_edge);
        if (engine_sampled >= engine_at - 0.001) break;
      end
      if (engine_at > 0.0 && reg_edge >= engine_at - 0.001)
        fail($sformatf("access to 0x%02h meant for the edge at %0.3f ns could start only at %0.3f ns", engine_address,
                       engine_at, engine_sampled));
      reg_req = 1'b1;
      reg_we = engine_write;
      reg_addr = engine_address;
      reg_wdata = engine_data;
      reg_open = 1'b1;
      engine_cycles = 0;
      forever begin
        @(negedge reg_domain_clk);
        engine_cycles++;
        if (reg_ack === 1'b1 || engine_cycles > 300) break;
      end
      engine_result = reg_rdata;
      engine_ack_edge = reg_edge;
      access_checks(engine_write, engine_address, engine_cycles);

      // Lower the request in the acknowledge cycle and read in the next, the earliest start allowed
      if (engine_follow) begin
        reg_req = 1'b0;
        @(negedge reg_domain_clk);
        if (reg_ack !== 1'b0) fail($sformatf("reg_ack of 0x%02h longer than one cycle", engine_address));
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = engine_follow_address;
        reg_wdata = 32'h0;
        @(negedge reg_domain_clk);
        if (reg_ack !== 1'b1 || reg_edge < engine_ack_edge + 1.5 * reg_clock_period()
            || reg_edge > engine_ack_edge + 2.5 * reg_clock_period())
          fail($sformatf("read of 0x%02h not served at the second edge after the acknowledge of 0x%02h", engine_follow_address,
                         engine_address));
        engine_follow_result = reg_rdata;
      end

      // Lower the request in the cycle after the acknowledge
      @(negedge reg_domain_clk);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack of 0x%02h longer than one cycle", engine_address));
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 8'h0;
      reg_wdata = 32'h0;
      reg_open = 1'b0;
      ->engine_done;
    end
  end

  function automatic void access_checks(input bit write, input logic [7:0] address, input int cycles);
    if (cycles > 300)
      fail($sformatf("register %s of 0x%02h never acknowledged", write ? "write" : "read", address));
    else if (write && reg_rdata !== 32'h0)
      fail($sformatf("write of 0x%02h acknowledged with read data 0x%08h", address, reg_rdata));
  endfunction

  // Drive one access and wait for its acknowledge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles);
    while (reg_lock) @(negedge reg_domain_clk);
    reg_lock = 1'b1;
    engine_write = write;
    engine_address = address;
    engine_data = data;
    ->engine_start;
    @(engine_done);
    read_data = engine_result;
    cycles = engine_cycles;
    engine_at = 0.0;
    engine_follow = 1'b0;
    reg_lock = 1'b0;
  endtask

  // Normal completion time
  function automatic void normal_time(input logic [7:0] address, input int cycles);
    if (is_reg_domain(address)) begin
      if (cycles != 1) fail($sformatf("reg-domain access to 0x%02h took %0d cycles, not 1", address, cycles));
    end else begin
      if (cycles > reg_longest_far) reg_longest_far = cycles;
      if (cycles > 16) fail($sformatf("access to 0x%02h took %0d cycles (normal limit 16)", address, cycles));
    end
  endfunction

  task automatic reg_normal(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    reg_access(write, address, data, read_data, cycles);
    normal_time(address, cycles);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_normal(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_normal(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want, input string what);
    reg_expect_masked(address, 32'hffffffff, want, what);
  endtask

  task automatic reg_expect_masked(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                                   input string what);
    logic [31:0] got;
    reg_read(address, got);
    compare_masked(address, mask, want, got, what);
  endtask

  function automatic void compare_masked(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                                         input logic [31:0] got, input string what);
    if ((got & mask) !== (want & mask))
      fail($sformatf("%s (0x%02h): expected 0x%08h under mask 0x%08h, got 0x%08h", what, address, want, mask, got));
  endfunction

  // Access that must complete at once with an error
  task automatic reg_expect_refused(input bit write, input logic [7:0] address, input logic [31:0] error_bit,
                                    input string what);
    logic [31:0] got;
    int cycles;
    reg_access(write, address, 32'hdead0000 | address, got, cycles);
    if (cycles > 2) fail($sformatf("%s: refused access to 0x%02h took %0d cycles", what, address, cycles));
    if (got !== 32'h0) fail($sformatf("%s: refused access to 0x%02h returned 0x%08h", what, address, got));
    reg_expect_masked(ERROR, error_bit, error_bit, {what, ": ERROR bit after refused access"});
  endtask

  // Acknowledge only for an open access, and idle port outputs in reset
  always @(negedge reg_domain_clk) begin
    if (judge) begin
      if (reg_ack === 1'b1 && !reg_open) fail("reg_ack without an open access");
      if (reg_rst_n === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0))
        fail("register port outputs not idle during reg reset");
    end
  end

  // Drive one access whose request is sampled at the first reg_clk edge at or after a time
  task automatic reg_access_at(input bit write, input logic [7:0] address, input logic [31:0] data, input realtime at,
                               output logic [31:0] read_data, output realtime sampled);
    int cycles;
    while (reg_lock) @(negedge reg_domain_clk);
    engine_at = at;
    reg_access(write, address, data, read_data, cycles);
    sampled = engine_sampled;
    normal_time(address, cycles);
  endtask

  // A write, then a read sampled at the second edge after the write's acknowledge
  task automatic reg_write_then_read(input logic [7:0] write_address, input logic [31:0] data,
                                     input logic [7:0] read_address, output logic [31:0] read_data,
                                     output realtime ack_edge, output int write_cycles);
    logic [31:0] unused;
    while (reg_lock) @(negedge reg_domain_clk);
    engine_follow = 1'b1;
    engine_follow_address = read_address;
    reg_access(1'b1, write_address, data, unused, write_cycles);
    read_data = engine_follow_result;
    ack_edge = engine_ack_edge;
  endtask

  // Front-end samples and the sample-domain reference

  // Sources
  localparam int SOURCE_GENERATED = 0;
  localparam int SOURCE_FILE = 1;

  int fe_source = SOURCE_GENERATED;
  bit fe_run = 1'b0;
  int fe_spacing = 4;
  int fe_countdown = 0;
  int fe_next = 0;
  int smp_epoch = 0;
  bit fe_manual = 1'b0;
  int fe_pause_at = -1;

  // Generated signal: small noise with sync bursts
  int noise_amplitude = 60;
  int burst_amplitude = 2000;
  int burst_count = 0;
  int burst_end[8];
  int burst_extra = 400;

  // Full-scale samples: edge sweeps of each part, then random full-scale values
  int full_scale_first = -1;
  int full_scale_count = 0;

  // File vectors
  localparam int MAX_SAMPLES = 1 << 19;
  logic [23:0] file_fe[MAX_SAMPLES];
  logic [23:0] file_fft[MAX_SAMPLES];
  int file_samples = 0;
  bit file_start[int];

  function automatic void full_scale_sample(input int n, output int sample_i, output int sample_q);
    sample_i = 0;
    sample_q = 0;
    case (n / 32)
      0: sample_i = -2048 + n % 32;
      1: sample_i = 2047 - n % 32;
      2: sample_q = -2048 + n % 32;
      3: sample_q = 2047 - n % 32;
      default: begin
        sample_i = int'(mix(smp_epoch * 7 + 5, n * 2) % 4096) - 2048;
        sample_q = int'(mix(smp_epoch * 7 + 5, n * 2 + 1) % 4096) - 2048;
      end
    endcase
  endfunction

  function automatic void generated_sample(input int k, output int sample_i, output int sample_q);
    int period_k;
    period_k = k;
    if (k >= full_scale_first && k < full_scale_first + full_scale_count) begin
      full_scale_sample(k - full_scale_first, sample_i, sample_q);
      return;
    end
    for (int b = 0; b < burst_count; b++) begin
      if (k >= burst_end[b] - 2048 && k < burst_end[b] + burst_extra) begin
        period_k = burst_end[b] - 2048 + ((k - (burst_end[b] - 2048)) % 2048);
        sample_i = signed_value(mix(smp_epoch * 7 + 3, period_k * 2), burst_amplitude);
        sample_q = signed_value(mix(smp_epoch * 7 + 3, period_k * 2 + 1), burst_amplitude);
        return;
      end
    end
    sample_i = signed_value(mix(smp_epoch * 7 + 1, k * 2), noise_amplitude);
    sample_q = signed_value(mix(smp_epoch * 7 + 1, k * 2 + 1), noise_amplitude);
  endfunction

  function automatic void source_sample(input int k, output int sample_i, output int sample_q);
    if (fe_source == SOURCE_FILE) begin
      sample_i = int'($signed(file_fe[k][23:12]));
      sample_q = int'($signed(file_fe[k][11:0]));
    end else begin
      generated_sample(k, sample_i, sample_q);
    end
  endfunction

  // Drive a sample every fe_spacing cycles
  always @(negedge smp_clk) begin
    int sample_i;
    int sample_q;
    if (fe_manual) begin
    end else if (fe_run && fe_next != fe_pause_at && (fe_source == SOURCE_GENERATED || fe_next < file_samples)) begin
      if (fe_countdown > 0) fe_countdown--;
      if (fe_countdown == 0) begin
        source_sample(fe_next, sample_i, sample_q);
        fe_i = 12'(sample_i);
        fe_q = 12'(sample_q);
        fe_valid = 1'b1;
        fe_countdown = fe_spacing;
      end else begin
        fe_valid = 1'b0;
      end
    end else begin
      fe_valid = 1'b0;
    end
  end

  // Sample-domain reference state
  int ref_ring_i[2048];
  int ref_ring_q[2048];
  longint ref_a_re = 0;
  longint ref_a_im = 0;
  longint ref_m_max = 0;
  longint ref_peak_re = 0;
  longint ref_peak_im = 0;
  int ref_p = 0;
  int ref_since = 0;
  bit ref_searching = 1'b1;
  bit ref_locked = 1'b0;
  bit ref_timing = 1'b0;
  int ref_timing_p = 0;
  bit ref_first_pending = 1'b0;
  int ref_theta = 0;
  bit [31:0] ref_new_offset = 0;
  bit [31:0] ref_phi = 0;
  bit [31:0] ref_offset = 0;
  bit [15:0] ref_trim = 0;
  int ref_markers = 0;
  int ref_symbol = 0;
  longint ref_threshold = THRESHOLD_RESET;
  bit ref_acquire = 1'b0;
  int ref_declarations = 0;
  int ref_declared_k = -1;
  bit ref_marker_first = 1'b0;

  function automatic void reference_reset();
    ref_a_re = 0;
    ref_a_im = 0;
    ref_m_max = 0;
    ref_peak_re = 0;
    ref_peak_im = 0;
    ref_p = 0;
    ref_since = 0;
    ref_searching = 1'b1;
    ref_locked = 1'b0;
    ref_timing = 1'b0;
    ref_first_pending = 1'b0;
    ref_phi = 0;
    ref_offset = 0;
    ref_trim = 0;
    ref_markers = 0;
    ref_symbol = 0;
    ref_threshold = THRESHOLD_RESET;
    ref_acquire = 1'b0;
  endfunction

  // One accepted sample through synchronizer, frame timer and derotator
  function automatic void reference_step(input int k, input int x_i, input int x_q,
                                         output int y_i, output int y_q, output bit start);
    longint c_re;
    longint c_im;
    longint metric;
    longint out_x;
    longint out_y;
    int position;
    int angle;

    if (ref_acquire) begin
      ref_acquire = 1'b0;
      ref_searching = 1'b1;
      ref_locked = 1'b0;
      ref_m_max = 0;
      ref_since = 0;
    end

    c_re = 0;
    c_im = 0;
    if (k >= 2048) begin
      c_re = longint'(x_i) * ref_ring_i[k % 2048] + longint'(x_q) * ref_ring_q[k % 2048];
      c_im = longint'(x_q) * ref_ring_i[k % 2048] - longint'(x_i) * ref_ring_q[k % 2048];
    end
    ref_ring_i[k % 2048] = x_i;
    ref_ring_q[k % 2048] = x_q;
    ref_a_re = ref_a_re - (ref_a_re >>> 11) + c_re;
    ref_a_im = ref_a_im - (ref_a_im >>> 11) + c_im;
    metric = (ref_a_re < 0 ? -ref_a_re : ref_a_re) + (ref_a_im < 0 ? -ref_a_im : ref_a_im);

    if (ref_searching) begin
      if (metric > ref_m_max) begin
        ref_m_max = metric;
        ref_p = k;
        ref_peak_re = ref_a_re;
        ref_peak_im = ref_a_im;
        ref_since = 0;
      end else begin
        ref_since++;
      end
      if (ref_since == 256 && ref_m_max >= ref_threshold * 32) begin
        ref_searching = 1'b0;
        ref_locked = 1'b1;
        ref_timing = 1'b1;
        ref_timing_p = ref_p;
        ref_first_pending = 1'b1;
        ref_theta = vector_angle(ref_peak_re, ref_peak_im);
        ref_new_offset = -(32'(sign_extend(ref_theta, 16)) << 5);
        ref_declarations++;
        ref_declared_k = k;
      end
    end

    start = 1'b0;
    if (ref_timing && k > ref_timing_p) begin
      position = (k - ref_timing_p) % SLOT_SAMPLES;
      if (position >= BODY_OFFSET && (position - BODY_OFFSET) % SYMBOL_SAMPLES == 0
          && (position - BODY_OFFSET) / SYMBOL_SAMPLES <= 52) begin
        start = 1'b1;
        ref_symbol = (position - BODY_OFFSET) / SYMBOL_SAMPLES;
        ref_markers++;
        ref_marker_first = ref_first_pending;
        if (ref_first_pending) begin
          ref_first_pending = 1'b0;
          ref_phi = 0;
          ref_trim = 0;
          ref_offset = ref_new_offset;
        end
      end
    end

    angle = int'(ref_phi[31:16] + ref_trim);
    rotate(x_i, x_q, angle & 'hffff, 12, out_x, out_y);
    y_i = int'(out_x);
    y_q = int'(out_y);
    ref_phi = ref_phi + ref_offset;
  endfunction

  // Accepted samples and the expected FFT stream

  typedef struct {
    int k;
    int epoch;
    int sample_i;
    int sample_q;
    bit start;
    int symbol;
    bit first;
    bit droppable;
    realtime accepted;
  } fft_word_t;

  fft_word_t fft_expect[$];
  realtime accept_edge = -1.0;
  realtime overrun_edge = -1.0;
  longint last_accept_cycle = -100;
  int accepted_total = 0;
  int overrun_total = 0;
  bit drop_window = 1'b0;

  always @(posedge smp_clk) begin
    bit accepting;
    fft_word_t word;
    int x_i;
    int x_q;
    int y_i;
    int y_q;
    bit start;
    accepting = smp_rst_n === 1'b1 && smp_edges >= 2 && !test_mode;
    if (smp_rst_n === 1'b1 && smp_edges < 3) smp_edges++;
    if (fe_valid === 1'b1 && accepting) begin
      if (smp_cycle - last_accept_cycle >= 4) begin
        last_accept_cycle = smp_cycle;
        x_i = int'($signed(fe_i));
        x_q = int'($signed(fe_q));
        if (fe_source == SOURCE_FILE) begin
          y_i = int'($signed(file_fft[fe_next][23:12]));
          y_q = int'($signed(file_fft[fe_next][11:0]));
          start = file_start.exists(fe_next);
        end else begin
          reference_step(fe_next, x_i, x_q, y_i, y_q, start);
        end
        word.k = fe_next;
        word.epoch = smp_epoch;
        word.sample_i = y_i;
        word.sample_q = y_q;
        word.start = start;
        word.symbol = ref_symbol;
        word.first = ref_marker_first;
        // Samples accepted once the core flag has cleared must all leave
        word.droppable = drop_window || core_rst_n !== 1'b1
                         || $realtime < core_release_time + 12.0 * core_period + 4.0 * smp_period;
        word.accepted = $realtime;
        fft_expect.push_back(word);
        fe_next++;
        accepted_total++;
        accept_edge = $realtime;
      end else begin
        overrun_total++;
        overrun_edge = $realtime;
      end
    end
  end

  // An smp reset restarts the numbering and flushes what is queued
  always @(negedge smp_rst_n) begin
    smp_edges = 0;
    stale_limit = $realtime + 4.0 * core_period;
    if (judge) begin
      foreach (fft_expect[n]) fft_expect[n].droppable = 1'b1;
      smp_epoch++;
      fe_next = 0;
      last_accept_cycle = -100;
      reference_reset();
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_edges < 3) core_edges++;
  end

  // A core reset flushes the FIFO and the estimate pipeline
  always @(negedge core_rst_n) begin
    core_edges = 0;
    if (judge) begin
      foreach (fft_expect[n]) fft_expect[n].droppable = 1'b1;
      marker_queue.delete();
      est_expect.delete();
      symbol_open = 1'b0;
      stored_valid = 1'b0;
      current.expect_estimates = 1'b0;
    end
  end

  always @(posedge core_rst_n) core_release_time = $realtime;

  // FFT output monitor and windows

  bit fft_judge = 1'b0;
  int fft_seen = 0;
  int fft_dropped = 0;
  int fft_errors = 0;
  realtime fft_deadline = 3000.0;
  bit fft_deadline_off = 1'b0;
  realtime stale_limit = 0;
  int window_count = 0;
  int window_fill = WINDOW;
  int windows_complete = 0;
  int windows_cancelled = 0;
  int window_i[WINDOW];
  int window_q[WINDOW];
  int window_symbol[int];
  bit window_first[int];
  longint fft_latency_min = 1 << 30;
  longint fft_latency_max = 0;

  // Core edges that put a window's first and last sample on fft_*
  realtime core_edge = 0.0;
  realtime window_start_edge[int];
  realtime window_start_accepted[int];
  realtime window_complete_edge[int];

  always @(posedge core_clk) core_edge = $realtime;

  // Completed windows for the scheduler
  int complete_queue[$];
  longint complete_cycle[$];

  function automatic void fft_mismatch(input string message);
    fft_errors++;
    if (fft_errors <= 12) fail(message);
    else error_count++;
  endfunction

  function automatic void fft_monitor();
    fft_word_t word;
    realtime age;
    if (fft_judge) begin
      if (core_rst_n === 1'b0 && (fft_valid !== 1'b0 || fft_start !== 1'b0 || fft_i !== 12'h0 || fft_q !== 12'h0
                                  || est_valid !== 1'b0 || est_i !== 16'h0 || est_q !== 16'h0 || est_index !== 12'h0))
        fail("core outputs not idle during core reset");
      if (fft_start === 1'b1 && fft_valid !== 1'b1) fail("fft_start without fft_valid");

      if (fft_valid === 1'b1) begin
        fft_seen++;
        while (fft_expect.size() > 0 && fft_expect[0].droppable
               && !(fft_expect[0].sample_i == int'($signed(fft_i)) && fft_expect[0].sample_q == int'($signed(fft_q))
                    && fft_expect[0].start == fft_start)) begin
          void'(fft_expect.pop_front());
          fft_dropped++;
        end
        if (fft_expect.size() == 0) begin
          fft_mismatch($sformatf("fft sample 0x%03h 0x%03h (start %0d) with none expected", fft_i, fft_q, fft_start));
        end else begin
          word = fft_expect.pop_front();
          if ($realtime > stale_limit && word.epoch != smp_epoch)
            fft_mismatch($sformatf("stale sample k=%0d of an earlier smp epoch left after the reset", word.k));
          if (word.sample_i != int'($signed(fft_i)) || word.sample_q != int'($signed(fft_q)))
            fft_mismatch($sformatf("fft sample k=%0d: expected %0d %0d, got %0d %0d", word.k,
                                   word.sample_i, word.sample_q, $signed(fft_i), $signed(fft_q)));
          if (word.start != fft_start)
            fft_mismatch($sformatf("fft_start at k=%0d: expected %0d, got %0d", word.k, word.start, fft_start));
          if ($realtime - word.accepted < fft_latency_min) fft_latency_min = longint'($realtime - word.accepted);
          if ($realtime - word.accepted > fft_latency_max) fft_latency_max = longint'($realtime - word.accepted);
          window_sample(word, int'($signed(fft_i)), int'($signed(fft_q)), fft_start === 1'b1);
        end
      end

      // Every kept sample leaves within the deadline
      if (!fft_deadline_off && fft_expect.size() > 0 && !fft_expect[0].droppable && core_run && smp_run) begin
        age = $realtime - fft_expect[0].accepted;
        if (age > fft_deadline) begin
          fft_mismatch($sformatf("sample k=%0d not delivered %0.0f ns after acceptance", fft_expect[0].k, age));
          void'(fft_expect.pop_front());
        end
      end
    end
  endfunction

  function automatic void window_sample(input fft_word_t word, input int sample_i, input int sample_q, input bit start);
    if (start) begin
      if (window_fill < WINDOW) windows_cancelled++;
      window_fill = 0;
      window_symbol[window_count] = word.symbol;
      window_first[window_count] = word.first;
      window_start_edge[window_count] = core_edge;
      window_start_accepted[window_count] = word.accepted;
      window_count++;
    end
    if (window_fill < WINDOW) begin
      window_i[window_fill] = sample_i;
      window_q[window_fill] = sample_q;
      window_fill++;
      if (window_fill == WINDOW) begin
        window_complete_edge[window_count - 1] = core_edge;
        windows_complete++;
        complete_queue.push_back(window_count - 1);
        complete_cycle.push_back(core_cycle);
      end
    end
  endfunction

  // A core reset empties the window being collected
  always @(negedge core_rst_n) if (judge) window_fill = WINDOW;
  always @(negedge smp_rst_n) if (judge) window_fill = WINDOW;

  // fft_valid and fft_start change only at rising core_clk edges while the core runs
  // The process wakes on every change of either port, so a clear between edges is seen at its own time.
  bit edge_watch = 1'b0;
  int edge_misses = 0;
  logic watched_valid = 1'b0;
  logic watched_start = 1'b0;

  always @(fft_valid or fft_start) begin
    if (fft_valid !== watched_valid || fft_start !== watched_start) begin
      if (edge_watch && core_rst_n === 1'b1 && $realtime != core_edge) begin
        edge_misses++;
        fail($sformatf("fft_valid %0b fft_start %0b changed to %0b %0b at %0.3f ns, %0.3f ns after the last rising core_clk edge",
                       watched_valid, watched_start, fft_valid, fft_start, $realtime, $realtime - core_edge));
      end
      watched_valid = fft_valid;
      watched_start = fft_start;
    end
  end

  // Bins and estimates

  localparam int BINS_GENERATED = 0;
  localparam int BINS_FILE = 1;
  localparam int BINS_DFT = 2;
  localparam int SLOTS = 8;

  typedef struct {
    int window;
    longint due;
    int slot;
    int gap_at;
    int look_ahead;
    bit expect_estimates;
    int est_block;
    int symbol;
    bit own_grid;
    bit partner_grid;
    int partner_slot;
    bit cut;
    int idle_after;
  } symbol_t;

  symbol_t symbol_queue[$];
  int bin_slot_i[SLOTS][WINDOW];
  int bin_slot_q[SLOTS][WINDOW];
  int next_slot = 0;

  // Marker queue as the specification defines it
  int marker_queue[$];
  int marker_overflows = 0;
  int orphan_symbols = 0;

  // Partner store as the specification defines it, for generated bins
  bit stored_valid = 1'b0;
  int stored_symbol = 0;
  int stored_slot = 0;
  int own_grid_symbols = 0;

  // Generated bins with a partner are checked against the interpolation rule only when this is set
  bit partner_check = 1'b0;

  // Expected estimates
  typedef struct {
    longint due;
    int window;
    int index;
    int value_i;
    int value_q;
    bit check_values;
    bit optional;
  } estimate_t;

  estimate_t est_expect[$];
  longint bin_sent_cycle[WINDOW];
  longint est_latency_min = 1 << 30;
  longint est_latency_max = 0;
  int est_seen = 0;
  int est_errors = 0;
  int est_equal[int];
  int est_differ[int];
  int est_differ_first[int];
  int est_differ_last[int];

  // One checked estimate kept for a progress line
  int watch_window = -1;
  int watch_bin = -1;
  bit watch_seen = 1'b0;
  int watch_want_i;
  int watch_want_q;
  int watch_got_i;
  int watch_got_q;
  longint symbol_first_bin = 0;
  longint symbol_cycles_max = 0;
  longint symbol_cycles_min = 1 << 30;
  bit symbol_open = 1'b0;
  int symbols_sent = 0;
  longint window_bins_done[int];

  // Expected estimate values
  logic [31:0] file_bins[MAX_SAMPLES];
  logic [31:0] file_est[MAX_SAMPLES];

  // Sender state
  bit sending = 1'b0;
  bit gap_flag = 1'b0;
  realtime gap_edge = -1.0;
  symbol_t current;
  int current_bin = 0;
  bit bins_manual = 1'b0;

  function automatic bit used_bin(input int b);
    return (b >= 1 && b <= 1538) || (b >= 2558 && b <= 4095);
  endfunction

  function automatic void est_mismatch(input string message);
    est_errors++;
    if (est_errors <= 12) fail(message);
    else error_count++;
  endfunction

  function automatic void symbol_sender();
    int b;
    int reach;
    estimate_t entry;

    // End a cut symbol at its missing bin, so that the next may start in this cycle
    if (sending && current.cut && current_bin == current.gap_at) begin
      sending = 1'b0;
      symbols_sent++;
      if (current.window >= 0) window_bins_done[current.window] = core_cycle;
      if (symbol_queue.size() > 0) symbol_queue[0].due = core_cycle + current.idle_after;
    end

    if (sending) begin
      b = current_bin;
      if (current.gap_at >= 0 && b >= current.gap_at) b = b + 1;
      if (current.gap_at >= 0 && b == current.gap_at + 1) gap_flag = 1'b1;
      bin_valid = 1'b1;
      bin_index = 12'(b);
      bin_i = 16'(bin_slot_i[current.slot][b]);
      bin_q = 16'(bin_slot_q[current.slot][b]);
      bin_sent_cycle[b] = core_cycle;
      if (b == 0) symbol_first_bin = core_cycle;
      if (current.expect_estimates && used_bin(b)) begin
        entry.due = core_cycle + LATENCY;
        entry.window = current.window;
        entry.index = b;
        // Before a missing bin, estimates that need no later bin are still due
        entry.optional = current.gap_at >= 0 && b + current.look_ahead >= current.gap_at;
        entry.check_values = current.est_block >= 0 && !entry.optional;
        entry.value_i = 0;
        entry.value_q = 0;
        if (entry.check_values) begin
          entry.value_i = int'($signed(file_est[current.est_block * WINDOW + b][31:16]));
          entry.value_q = int'($signed(file_est[current.est_block * WINDOW + b][15:0]));
        end else if (current.own_grid && !entry.optional) begin
          own_grid_estimate(current.slot, b, current.symbol % 2 == 1, entry.value_i, entry.value_q);
          entry.check_values = 1'b1;
        end else if (current.partner_grid) begin
          // Before a missing bin, every estimate whose points all lie below it is due
          // Runs that set partner_check apply no loop update, so the trims are equal and the partner turns by 0.
          grid_estimate(current.slot, current.partner_slot, 1'b1, current.symbol % 2 == 1, b, taps, 0,
                        entry.value_i, entry.value_q, reach);
          entry.optional = current.gap_at >= 0 && reach >= current.gap_at;
          entry.check_values = !entry.optional;
        end
        if (current.gap_at < 0 || b < current.gap_at) est_expect.push_back(entry);
      end
      current_bin++;
      if (b >= WINDOW - 1) begin
        sending = 1'b0;
        symbols_sent++;
        if (current.symbol >= 0 && current.expect_estimates && current.gap_at < 0) begin
          stored_valid = 1'b1;
          stored_symbol = current.symbol;
          stored_slot = current.slot;
        end
        if (current.window >= 0) window_bins_done[current.window] = core_cycle;
      end
    end else if (!bins_manual) begin
      bin_valid = 1'b0;
      bin_index = 12'h0;
      bin_i = 16'h0;
      bin_q = 16'h0;
      if (symbol_queue.size() > 0 && symbol_queue[0].due <= core_cycle && core_rst_n === 1'b1) begin
        current = symbol_queue.pop_front();
        current_bin = 0;
        sending = 1'b1;
        start_symbol_bins();
      end
    end
  endfunction

  // Take a marker for the symbol and drive its first bin in this cycle
  function automatic void start_symbol_bins();
    int window;
    bit partner;
    if (marker_queue.size() > 0) begin
      window = marker_queue.pop_front();

      // Generated bins without a partner are checked against the own-grid interpolation
      if (bins_policy == BINS_GENERATED && window_symbol.exists(window)) begin
        current.symbol = window_symbol[window];
        partner = stored_valid && !window_first[window] && current.symbol != 0 && stored_symbol == current.symbol - 1;
        current.own_grid = !partner;
        current.partner_grid = partner && partner_check;
        current.partner_slot = stored_slot;
        if (current.own_grid) begin
          own_grid_symbols++;
          progress($sformatf("bins of window %0d (symbol %0d) without a partner: estimates checked against the own grid",
                             window, current.symbol));
        end
      end
    end else begin
      orphan_symbols++;
      current.expect_estimates = 1'b0;
    end
    bin_valid = 1'b1;
    bin_index = 12'h0;
    bin_i = 16'(bin_slot_i[current.slot][0]);
    bin_q = 16'(bin_slot_q[current.slot][0]);
    bin_sent_cycle[0] = core_cycle;
    symbol_first_bin = core_cycle;
    symbol_open = current.expect_estimates && current.gap_at < 0;
    current_bin = 1;
  endfunction

  // Estimate from the symbol's own scattered pilots, two taps
  function automatic void own_grid_estimate(input int slot, input int b, input bit odd, output int value_i,
                                            output int value_q);
    int reach;
    grid_estimate(slot, slot, 1'b0, odd, b, OWN_TAPS, 0, value_i, value_q, reach);
  endfunction

  // Grid value at subcarrier m: an own pilot, or the partner's turned by delta
  function automatic void grid_value(input int slot, input int partner_slot, input bit odd, input int m, input int delta,
                                     output longint value_i, output longint value_q);
    if (m % 8 == (odd ? 5 : 1)) begin
      value_i = bin_slot_i[slot][subcarrier_bin(m)];
      value_q = bin_slot_q[slot][subcarrier_bin(m)];
    end else begin
      rotate(bin_slot_i[partner_slot][subcarrier_bin(m)], bin_slot_q[partner_slot][subcarrier_bin(m)], delta & 'hffff,
             16, value_i, value_q);
    end
  endfunction

  // Estimate of bin b by the interpolation rule, and the highest bin that it reads
  function automatic void grid_estimate(input int slot, input int partner_slot, input bit partner, input bit odd,
                                        input int b, input int grid_taps, input int delta, output int value_i,
                                        output int value_q, output int reach);
    int m;
    int low;
    int high;
    int spacing;
    int residue;
    int g;
    int points[$];
    longint coefficient;
    longint point_i;
    longint point_q;
    longint sum_i;
    longint sum_q;

    m = b <= 1538 ? b + 1537 : b - 2558;
    low = m <= 1537 ? 0 : 1538;
    high = m <= 1537 ? 1537 : 3075;
    spacing = partner ? 4 : 8;
    residue = (partner || !odd) ? 1 : 5;
    reach = b;
    if (m % spacing == residue) begin
      grid_value(slot, partner_slot, odd, m, delta, point_i, point_q);
      value_i = int'(point_i);
      value_q = int'(point_q);
      return;
    end

    // Nearest points above, then below, within the half
    g = m + 1;
    while (g % spacing != residue) g++;
    while (g <= high && points.size() < grid_taps / 2) begin
      points.push_back(g);
      if (subcarrier_bin(g) > reach) reach = subcarrier_bin(g);
      g += spacing;
    end
    g = m - 1;
    while (g >= low && g % spacing != residue) g--;
    while (g >= low && points.size() < grid_taps) begin
      points.push_back(g);
      g -= spacing;
    end

    sum_i = 0;
    sum_q = 0;
    foreach (points[k]) begin
      coefficient = lagrange12(m, points, k);
      grid_value(slot, partner_slot, odd, points[k], delta, point_i, point_q);
      sum_i += coefficient * point_i;
      sum_q += coefficient * point_q;
    end
    value_i = int'(saturate((sum_i + 2048) >>> 12, 16));
    value_q = int'(saturate((sum_q + 2048) >>> 12, 16));
  endfunction

  // Count the estimates of a window that differ from their expected values
  function automatic void note_difference(input int window, input int b);
    if (!est_differ.exists(window)) begin
      est_differ[window] = 0;
      est_differ_first[window] = b;
    end
    est_differ[window]++;
    est_differ_last[window] = b;
  endfunction

  // Estimate checker
  function automatic void estimate_checker();
    longint latency;
    if (fft_judge) begin
      while (est_expect.size() > 0 && est_expect[0].due < core_cycle) begin
        if (!est_expect[0].optional)
          est_mismatch($sformatf("no estimate for bin %0d due in cycle %0d", est_expect[0].index, est_expect[0].due));
        void'(est_expect.pop_front());
      end
      if (est_valid === 1'b1) begin
        est_seen++;
        latency = core_cycle - bin_sent_cycle[est_index];
        if (latency < est_latency_min) est_latency_min = latency;
        if (latency > est_latency_max) est_latency_max = latency;
        if (est_expect.size() > 0 && est_expect[0].due == core_cycle) begin
          if (est_expect[0].index != int'(est_index)) begin
            est_mismatch($sformatf("estimate index %0d, expected %0d", est_index, est_expect[0].index));
          end else if (est_expect[0].check_values) begin
            if (est_expect[0].window == watch_window && est_expect[0].index == watch_bin) begin
              watch_seen = 1'b1;
              watch_want_i = est_expect[0].value_i;
              watch_want_q = est_expect[0].value_q;
              watch_got_i = int'($signed(est_i));
              watch_got_q = int'($signed(est_q));
            end
            if (est_expect[0].value_i != int'($signed(est_i)) || est_expect[0].value_q != int'($signed(est_q))) begin
              est_mismatch($sformatf("window %0d estimate for bin %0d: expected %0d %0d, got %0d %0d",
                                     est_expect[0].window, est_index, est_expect[0].value_i, est_expect[0].value_q,
                                     $signed(est_i), $signed(est_q)));
              note_difference(est_expect[0].window, est_expect[0].index);
            end else if (est_equal.exists(est_expect[0].window)) est_equal[est_expect[0].window]++;
            else est_equal[est_expect[0].window] = 1;
          end
          if (int'(est_index) == WINDOW - 1 && symbol_open) begin
            if (core_cycle - symbol_first_bin > symbol_cycles_max) symbol_cycles_max = core_cycle - symbol_first_bin;
            if (core_cycle - symbol_first_bin < symbol_cycles_min) symbol_cycles_min = core_cycle - symbol_first_bin;
            symbol_open = 1'b0;
          end
          void'(est_expect.pop_front());
        end else begin
          est_mismatch($sformatf("unexpected estimate for bin %0d, %0d cycles after that bin", est_index, latency));
        end
      end else if (est_expect.size() > 0 && est_expect[0].due == core_cycle) begin
        if (!est_expect[0].optional)
          est_mismatch($sformatf("no estimate for bin %0d in cycle %0d", est_expect[0].index, core_cycle));
        void'(est_expect.pop_front());
      end
    end
  endfunction

  // No estimate may leave while est_quiet is set
  bit est_quiet = 1'b0;

  always @(posedge est_valid)
    if (est_quiet) fail($sformatf("estimate for bin %0d with no bin sent since the core reset", est_index));

  // Case files
  string cases_root = "tests/cases";
  string case_dir = "";
  int case_param[string];
  int row_start[$];
  int row_symbol[$];
  int row_first[$];
  int row_seq[$];
  int row_trim[$];
  int row_offset[$];
  int row_complete[$];
  int row_bins[$];
  int row_est[$];
  int row_gap[$];
  int row_partner[$];
  longint row_s_re[$];
  longint row_s_im[$];
  int row_update[$];
  int row_d[$];
  int row_bin_block[$];
  int row_est_block[$];
  logic [31:0] file_pilot[MAX_SAMPLES / 4];
  logic [31:0] file_orphan[WINDOW];
  bit orphan_loaded = 1'b0;
  int dft_mismatches = 0;

  // Read a case folder
  task automatic load_case(input string name);
    int fd;
    int count;
    string key;
    int value;
    string header;
    int columns[13];
    longint sums[2];
    int bin_blocks;
    int est_blocks;
    int unturned;
    string needed[$];

    case_dir = {cases_root, "/", name};
    fd = $fopen({case_dir, "/params.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/params.txt"});
      return;
    end
    while ($fscanf(fd, "%s %d", key, value) == 2) case_param[key] = value;
    $fclose(fd);

    fd = $fopen({case_dir, "/windows.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/windows.txt"});
      return;
    end
    void'($fgets(header, fd));
    bin_blocks = 0;
    est_blocks = 0;
    while ($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", columns[0], columns[1], columns[2],
                   columns[3], columns[4], columns[5], columns[6], columns[7], columns[8], columns[9], columns[10],
                   columns[11], sums[0], sums[1], columns[12], value) == 16) begin
      row_start.push_back(columns[1]);
      row_symbol.push_back(columns[2]);
      row_first.push_back(columns[3]);
      row_seq.push_back(columns[4]);
      row_trim.push_back(columns[5]);
      row_offset.push_back(columns[6]);
      row_complete.push_back(columns[7]);
      row_bins.push_back(columns[8]);
      row_est.push_back(columns[9]);
      row_gap.push_back(columns[10]);
      row_partner.push_back(columns[11]);
      row_s_re.push_back(sums[0]);
      row_s_im.push_back(sums[1]);
      row_update.push_back(columns[12]);
      row_d.push_back(value);
      row_bin_block.push_back(bin_blocks);
      row_est_block.push_back(est_blocks);
      bin_blocks += columns[8];
      est_blocks += columns[9];
      file_start[columns[1]] = 1'b1;
    end
    $fclose(fd);

    needed = '{"fe.hex", "fft.hex"};
    if (bin_blocks > 0) needed.push_back(case_param["bins_source"] == 1 ? "pilot.hex" : "bins.hex");
    if (est_blocks > 0) needed.push_back($sformatf("est_taps%0d.hex", taps));
    if (case_param.exists("orphan_after")) needed.push_back("orphan.hex");
    file_samples = case_param["samples"];
    foreach (needed[n]) begin
      fd = $fopen({case_dir, "/", needed[n]}, "r");
      if (fd == 0) fail({"cannot open ", case_dir, "/", needed[n]});
      else $fclose(fd);
    end
    if (row_start.size() != case_param["windows"] || bin_blocks != case_param["bin_blocks"]
        || est_blocks != case_param["est_blocks"])
      fail($sformatf("case %s: windows.txt has %0d rows, %0d bin and %0d estimate blocks; params.txt says %0d, %0d, %0d",
                     name, row_start.size(), bin_blocks, est_blocks, case_param["windows"], case_param["bin_blocks"],
                     case_param["est_blocks"]));
    $readmemh({case_dir, "/fe.hex"}, file_fe, 0, file_samples - 1);
    $readmemh({case_dir, "/fft.hex"}, file_fft, 0, file_samples - 1);
    $readmemh({cases_root, "/twiddle.hex"}, twiddle);
    foreach (twiddle[k]) begin
      twiddle_re[k] = int'($signed(twiddle[k][31:16]));
      twiddle_im[k] = int'($signed(twiddle[k][15:0]));
    end

    // Check the quarter turn that the bench DFT folds on
    unturned = 0;
    for (int k = 0; k < WINDOW - 1024; k++)
      if (twiddle_re[k + 1024] != twiddle_im[k] || twiddle_im[k + 1024] != -twiddle_re[k]) unturned++;
    if (unturned > 0) fail($sformatf("%0d twiddles are not the one 1,024 entries earlier turned by -j", unturned));

    load_pilot_bins();
    if (case_param["bins_source"] == 1) begin
      bins_policy = BINS_DFT;
      if (bin_blocks > 0) $readmemh({case_dir, "/pilot.hex"}, file_pilot, 0, bin_blocks * pilot_list.size() - 1);
    end else begin
      bins_policy = BINS_FILE;
      if (bin_blocks > 0) $readmemh({case_dir, "/bins.hex"}, file_bins, 0, bin_blocks * WINDOW - 1);
    end
    if (est_blocks > 0) $readmemh($sformatf("%s/est_taps%0d.hex", case_dir, taps), file_est, 0, est_blocks * WINDOW - 1);
    if (case_param.exists("orphan_after")) begin
      $readmemh({case_dir, "/orphan.hex"}, file_orphan);
      orphan_loaded = 1'b1;
    end
    fe_source = SOURCE_FILE;
    progress($sformatf("case %s: %0d samples, %0d windows, %0d bin blocks, %0d estimate blocks, bins from %s",
                       name, file_samples, row_start.size(), bin_blocks, est_blocks,
                       bins_policy == BINS_DFT ? "the bench DFT" : "bins.hex"));
  endtask

  task automatic load_pilot_bins();
    logic [11:0] list[851];
    $readmemh({cases_root, "/pilot_bins.hex"}, list);
    pilot_list.delete();
    foreach (pilot_bin[b]) pilot_bin[b] = 1'b0;
    foreach (list[n]) begin
      pilot_list.push_back(int'(list[n]));
      pilot_bin[list[n]] = 1'b1;
    end
  endtask

  // Bin sources and the marker queue
  int bins_policy = BINS_GENERATED;
  bit bins_auto = 1'b1;
  int bins_extra_delay = 0;
  int bins_idle[int];
  int generated_gap[int];
  logic [31:0] twiddle[WINDOW];
  int twiddle_re[WINDOW];
  int twiddle_im[WINDOW];
  int fold_i[4][WINDOW / 4];
  int fold_q[4][WINDOW / 4];
  bit pilot_bin[WINDOW];
  int pilot_list[$];
  bit continual_bin[WINDOW];
  int pilot_amplitude[int];

  // Queue a window's marker when its last sample has left
  function automatic void window_scheduler();
    int window;
    longint done;
    while (complete_queue.size() > 0) begin
      window = complete_queue.pop_front();
      done = complete_cycle.pop_front();
      if (marker_queue.size() == 4) begin
        void'(marker_queue.pop_front());
        marker_overflows++;
      end
      marker_queue.push_back(window);
      if (bins_policy != BINS_GENERATED) begin
        if (window >= row_start.size()) begin
          fail($sformatf("window %0d completed beyond the case's %0d windows", window, row_start.size()));
        end else if (row_complete[window] != 1) begin
          fail($sformatf("window %0d completed, the model has it cancelled", window));
        end else if (row_bins[window] == 1 && bins_auto) begin
          schedule_window(window, done + BIN_DELAY + (bins_idle.exists(window) ? bins_idle[window] : bins_extra_delay),
                          row_gap[window] < WINDOW ? row_gap[window] : -1);
        end
      end else if (bins_auto) begin
        schedule_window(window, done + BIN_DELAY + bins_extra_delay,
                        generated_gap.exists(window) ? generated_gap[window] : -1);
      end
    end
  endfunction

  // Fill a slot with the bins for a window
  function automatic int fill_slot(input int window);
    int slot;
    int value_i;
    int value_q;
    int pilot;
    int block;
    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    pilot = 0;
    if (bins_policy == BINS_DFT) dft_fold(window_i, window_q, fold_i, fold_q);
    for (int b = 0; b < WINDOW; b++) begin
      if (bins_policy == BINS_FILE) begin
        block = row_bin_block[window];
        bin_slot_i[slot][b] = int'($signed(file_bins[block * WINDOW + b][31:16]));
        bin_slot_q[slot][b] = int'($signed(file_bins[block * WINDOW + b][15:0]));
      end else if (bins_policy == BINS_DFT) begin
        if (pilot_bin[b]) begin
          dft_bin(b, twiddle_re, twiddle_im, fold_i, fold_q, value_i, value_q);
          bin_slot_i[slot][b] = value_i;
          bin_slot_q[slot][b] = value_q;

          // Compare the bench FFT with the model's
          block = row_bin_block[window];
          if (file_pilot[block * pilot_list.size() + pilot] !== {16'(value_i), 16'(value_q)}) begin
            dft_mismatches++;
            if (dft_mismatches <= 5)
              fail($sformatf("bench DFT of window %0d bin %0d is %0d %0d, model file has 0x%08h", window, b,
                             value_i, value_q, file_pilot[block * pilot_list.size() + pilot]));
          end
          pilot++;
        end else begin
          bin_slot_i[slot][b] = 0;
          bin_slot_q[slot][b] = 0;
        end
      end else if (window < 0 && orphan_loaded) begin
        bin_slot_i[slot][b] = int'($signed(file_orphan[b][31:16]));
        bin_slot_q[slot][b] = int'($signed(file_orphan[b][15:0]));
      end else begin
        if (continual_bin[b]) begin
          bin_slot_i[slot][b] = pilot_amplitude.exists(window) ? pilot_amplitude[window] : 0;
          bin_slot_q[slot][b] = 0;
        end else begin
          bin_slot_i[slot][b] = signed_value(mix(window + 77, b * 2), 20000);
          bin_slot_q[slot][b] = signed_value(mix(window + 77, b * 2 + 1), 20000);
        end
      end
    end
    return slot;
  endfunction

  function automatic void schedule_window(input int window, input longint due, input int gap_at);
    symbol_t entry;
    entry.window = window;
    entry.due = due;
    entry.gap_at = gap_at;
    entry.slot = fill_slot(window);
    entry.expect_estimates = 1'b1;
    entry.est_block = -1;
    entry.look_ahead = 7;
    entry.symbol = -1;
    entry.own_grid = 1'b0;
    entry.partner_grid = 1'b0;
    entry.partner_slot = 0;
    entry.cut = 1'b0;
    entry.idle_after = 0;
    if (bins_policy != BINS_GENERATED && row_est[window] == 1) entry.est_block = row_est_block[window];
    if (bins_policy != BINS_GENERATED && row_partner[window] == 1) entry.look_ahead = taps * 2 - 1;
    symbol_queue.push_back(entry);
  endfunction

  // Symbol without a window, from the orphan file or generated
  function automatic void schedule_orphan(input longint due);
    symbol_t entry;
    int saved_policy;
    saved_policy = bins_policy;
    bins_policy = BINS_GENERATED;
    entry.window = -1;
    entry.due = due;
    entry.gap_at = -1;
    entry.look_ahead = 7;
    entry.slot = fill_slot(-1);
    entry.expect_estimates = 1'b1;
    entry.est_block = -1;
    entry.symbol = -1;
    entry.own_grid = 1'b0;
    entry.partner_grid = 1'b0;
    entry.partner_slot = 0;
    entry.cut = 1'b0;
    entry.idle_after = 0;
    bins_policy = saved_policy;
    symbol_queue.push_back(entry);
  endfunction

  // Pilot and continual-pilot bins
  function automatic int subcarrier_bin(input int m);
    return m <= 1537 ? m + 2558 : m - 1537;
  endfunction

  initial begin
    foreach (continual_bin[b]) continual_bin[b] = 1'b0;
    for (int j = 0; j <= 80; j++) continual_bin[subcarrier_bin(38 * j)] = 1'b1;
    continual_bin[subcarrier_bin(3075)] = 1'b1;
  end

  // Core edge that takes the bin after a missing one
  always @(posedge core_clk) begin
    if (gap_flag) begin
      gap_edge = $realtime;
      gap_flag = 1'b0;
    end
  end

  // Core-side bench work at each falling edge, in this order
  always @(negedge core_clk) begin
    print_failures();
    fft_monitor();
    window_scheduler();
    symbol_sender();
    estimate_checker();
  end

  // Run control

  realtime watchdog_ns = 5.0e6;

  initial begin
    #1;
    forever begin
      #(1000.0);
      print_failures();
      if ($realtime > watchdog_ns) begin
        $display("[%0.3f ns] CHECK FAIL: watchdog at %0.0f ns", $realtime, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_domain_clk);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(negedge smp_clk);
  endtask

  function automatic void progress(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Power-on reset of all three domains
  task automatic power_on_reset();
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #5;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    judge = 1'b1;
    fft_judge = 1'b1;
    #300;
    fork
      release_reset(SMP);
      release_reset(CORE);
      release_reset(REG);
    join
    wait_reg(12);
  endtask

  // Wait until the far domains take accesses again
  // A flag set by a short reset reaches STATUS a few cycles later, so the poll starts late.
  task automatic wait_flags_clear();
    logic [31:0] status;
    wait_reg(4);
    for (int n = 0; n < 40; n++) begin
      reg_read(STATUS, status);
      if (status[1:0] == 2'b00) return;
    end
    fail("STATUS in-reset flags did not clear");
  endtask

  task automatic finish_run();
    wait_core(200);
    print_failures();
    $display("summary: %0d samples accepted, %0d fft samples seen, %0d dropped at resets, %0d windows (%0d complete, %0d cancelled)",
             accepted_total, fft_seen, fft_dropped, window_count, windows_complete, windows_cancelled);
    $display("summary: %0d symbols of bins sent, %0d orphan, %0d estimates seen, %0d marker overflows",
             symbols_sent, orphan_symbols, est_seen, marker_overflows);
    if (own_grid_symbols > 0)
      $display("summary: %0d symbols without a partner checked against the own-grid interpolation", own_grid_symbols);
    if (est_seen > 0)
      $display("summary: estimate latency min %0d max %0d cycles, first bin to last estimate %0d to %0d cycles",
               est_latency_min, est_latency_max, symbol_cycles_min, symbol_cycles_max);
    if (reg_longest_far > 0) $display("summary: longest normal smp/core register access %0d reg cycles", reg_longest_far);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failed checks)", error_count);
    $finish;
  endtask

  initial begin
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fe_i = 12'h0;
    fe_q = 12'h0;
    fe_valid = 1'b0;
    bin_i = 16'h0;
    bin_q = 16'h0;
    bin_index = 12'h0;
    bin_valid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("taps=%d", taps));
    void'($value$plusargs("cases=%s", cases_root));
    $display("galatia_sync_tb: test %s, core_clk %0.3f ns, TAPS %0d", test_name, core_period, taps);
    case (test_name)
      "registers": run_registers();
      "resets": run_resets();
      "occ": run_occ();
      "overflow": run_overflow();
      "error_irq": run_error_irq();
      "repairs": run_repairs();
      default: run_model_case(test_name);
    endcase
    finish_run();
  end

  `include "galatia_sync_tests.sv"

endmodule

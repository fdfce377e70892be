// Galatia-SYNC bench runs

  // Shared steps

  // Start generated noise at 10 Msps
  task automatic start_noise();
    fe_source = SOURCE_GENERATED;
    fe_spacing = 4;
    fe_countdown = 1;
    fe_manual = 1'b0;
    fe_run = 1'b1;
  endtask

  // Place a sync burst so that its correlation peak follows soon
  task automatic place_burst(input int lead_samples);
    burst_end[burst_count] = fe_next + 2048 + lead_samples;
    burst_count++;
  endtask

  // Wait for the reference to declare, then check the synchronizer registers
  task automatic await_declaration(input int declarations_before, input string what);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + 1.0e6;
    while (ref_declarations == declarations_before && $realtime < limit) wait_ns(1000.0);
    if (ref_declarations == declarations_before) begin
      fail({what, ": the reference never declared a peak"});
      return;
    end
    progress($sformatf("%s: peak at k=%0d, declared at k=%0d, theta %0d", what, ref_p, ref_declared_k, ref_theta));
    wait_ns(2000.0);
    reg_expect_masked(SYNC_STATUS, 32'h3, 32'h1, {what, ": SYNC_STATUS locked, not searching"});
    reg_expect(CFO_ANGLE, 32'(sign_extend(ref_theta, 16)), {what, ": CFO_ANGLE"});
    reg_expect(PEAK_METRIC, 32'(ref_m_max >> 5), {what, ": PEAK_METRIC"});
  endtask

  // Wait for a number of complete windows
  task automatic await_windows(input int count, input real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (windows_complete < count && $realtime < limit) wait_ns(1000.0);
    if (windows_complete < count) fail($sformatf("window %0d did not complete", count - 1));
  endtask

  // Wait until no bins are queued or being sent and no estimate is due
  task automatic await_bins_done(input real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while ((sending || symbol_queue.size() > 0 || est_expect.size() > 0) && $realtime < limit) wait_core(64);
    if (sending || symbol_queue.size() > 0) fail("bins still pending");
  endtask

  // Clear a W1C register and check that it reads zero
  task automatic clear_w1c(input logic [7:0] address, input logic [31:0] bits, input string what);
    reg_write(address, bits);
    reg_expect_masked(address, bits, 32'h0, {what, " after W1C"});
  endtask

  // A W1C bit: set, survives a write of 0, cleared by a write of 1
  task automatic check_w1c(input logic [7:0] address, input logic [31:0] bit_mask, input string what);
    reg_expect_masked(address, bit_mask, bit_mask, {what, " set by hardware"});
    reg_write(address, 32'h0);
    reg_expect_masked(address, bit_mask, bit_mask, {what, " kept after writing 0"});
    reg_write(address, bit_mask);
    reg_expect_masked(address, bit_mask, 32'h0, {what, " cleared by writing 1"});
  endtask

  // STATUS with its error summaries as SMP_ERROR and CORE_ERROR read
  task automatic expect_status_summary(input logic [3:0] flags, input string what);
    logic [31:0] smp_error;
    logic [31:0] core_error;
    reg_read(SMP_ERROR, smp_error);
    reg_read(CORE_ERROR, core_error);
    reg_expect(STATUS, {26'd0, |core_error[2:0], |smp_error[2:0], flags}, what);
    progress($sformatf("%s: SMP_ERROR 0x%0h, CORE_ERROR 0x%0h", what, smp_error, core_error));
  endtask

  // A pending far error bit masked and unmasked on its own enable
  task automatic mask_check(input int domain, input string what);
    logic [31:0] irq_mask;
    irq_mask = 32'h1 << irq_bit(domain);
    reg_write(IRQ_ENABLE, 32'hc & ~irq_mask);
    wait_reg(1);
    expect_equal({what, ": reg_irq with the bit pending and its enable clear"}, reg_irq, 0);
    reg_expect_masked(IRQ_STATUS, irq_mask, irq_mask, {what, ": IRQ_STATUS bit kept while masked"});
    reg_expect_masked(STATUS, 32'h1 << status_bit(domain), 32'h1 << status_bit(domain), {what, ": STATUS bit while masked"});
    reg_write(IRQ_ENABLE, 32'hc);
    wait_reg(1);
    expect_equal({what, ": reg_irq with the enable set again"}, reg_irq, 1);
  endtask

  // Registers

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] got;
    int cycles;
    logic [7:0] unlisted[12] = '{8'h06, 8'h20, 8'h3f, 8'h49, 8'h60, 8'h7f, 8'h84, 8'ha0, 8'hbf, 8'hc0, 8'hd5, 8'hff};
    logic [31:0] patterns[5] = '{32'hffffffff, 32'h00000000, 32'ha5a5a5a5, 32'h5a5a5a5a, 32'h12345678};
    logic [7:0] read_only[9] = '{ID, STATUS, SYNC_STATUS, PEAK_METRIC, CFO_ANGLE, OFFSET_WORD, PHASE_TRIM,
                                 CORE_STATUS, CPE};
    logic [31:0] previous;
    int declarations;
    int overruns;

    watchdog_ns = 3.0e6;
    power_on_reset();
    start_noise();

    // Reset values
    progress("registers: reset values");
    wait_flags_clear();
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(ERROR, 32'h0, "ERROR reset value");
    reg_expect(STATUS, 32'h0, "STATUS reset value");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(SCRATCH, 32'h0, "SCRATCH reset value");
    reg_expect(CTRL, 32'h0, "CTRL reads 0");
    reg_expect(SYNC_THRESHOLD, THRESHOLD_RESET, "SYNC_THRESHOLD reset value");
    reg_expect(SYNC_STATUS, 32'h2, "SYNC_STATUS after reset (searching)");
    reg_expect(PEAK_METRIC, 32'h0, "PEAK_METRIC reset value");
    reg_expect(CFO_ANGLE, 32'h0, "CFO_ANGLE reset value");
    reg_expect(OFFSET_WORD, 32'h0, "OFFSET_WORD reset value");
    reg_expect(PHASE_TRIM, 32'h0, "PHASE_TRIM reset value");
    reg_expect(SMP_ERROR, 32'h0, "SMP_ERROR reset value");
    reg_expect(SMP_SCRATCH, 32'h0, "SMP_SCRATCH reset value");
    reg_expect(CORE_STATUS, 32'h0, "CORE_STATUS reset value");
    reg_expect(CPE, 32'h0, "CPE reset value");
    reg_expect(CORE_ERROR, 32'h0, "CORE_ERROR reset value");
    reg_expect(CORE_SCRATCH, 32'h0, "CORE_SCRATCH reset value");
    expect_equal("reg_irq after reset", reg_irq, 0);

    // Unlisted numbers
    progress("registers: unlisted numbers");
    foreach (unlisted[n]) begin
      reg_write(unlisted[n], 32'hffffffff);
      reg_expect(unlisted[n], 32'h0, $sformatf("unlisted register 0x%02h", unlisted[n]));
    end
    reg_expect(ERROR, 32'h0, "ERROR after unlisted accesses");

    // Read-write registers
    progress("registers: read-write");
    foreach (patterns[n]) begin
      reg_write(SCRATCH, patterns[n]);
      reg_write(SMP_SCRATCH, ~patterns[n]);
      reg_write(CORE_SCRATCH, patterns[n] ^ 32'h0f0f0f0f);
      reg_write(SYNC_THRESHOLD, patterns[n] ^ 32'h33333333);
      reg_expect(SCRATCH, patterns[n], "SCRATCH");
      reg_expect(SMP_SCRATCH, ~patterns[n], "SMP_SCRATCH");
      reg_expect(CORE_SCRATCH, patterns[n] ^ 32'h0f0f0f0f, "CORE_SCRATCH");
      reg_expect(SYNC_THRESHOLD, patterns[n] ^ 32'h33333333, "SYNC_THRESHOLD");
    end
    reg_write(SYNC_THRESHOLD, THRESHOLD_RESET);
    reg_write(IRQ_ENABLE, 32'hffffffff);
    reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE holds its four fields");
    reg_write(IRQ_ENABLE, 32'h1);
    reg_expect(IRQ_ENABLE, 32'h1, "IRQ_ENABLE acquired");
    reg_write(IRQ_ENABLE, 32'h2);
    reg_expect(IRQ_ENABLE, 32'h2, "IRQ_ENABLE error");
    reg_write(IRQ_ENABLE, 32'h0);

    // Read-only registers ignore writes
    progress("registers: read-only");
    foreach (read_only[n]) begin
      reg_read(read_only[n], previous);
      reg_write(read_only[n], ~previous);
      reg_expect(read_only[n], previous, $sformatf("read-only register 0x%02h after a write", read_only[n]));
    end
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, "CTRL after writing 0");
    reg_expect(ERROR, 32'h0, "ERROR after read-only writes");

    // ERROR.reset_access and IRQ_STATUS.error with reg_irq
    progress("registers: access to a domain in reset");
    reg_write(IRQ_ENABLE, 32'h2);
    smp_rst_n = 1'b0;
    wait_reg(4);
    reg_expect_masked(STATUS, 32'h1, 32'h1, "STATUS smp in reset");
    reg_expect_refused(1'b0, SMP_SCRATCH, 32'h1, "smp in reset");
    reg_expect_masked(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.error after reset_access");
    wait_reg(2);
    expect_equal("reg_irq with error enabled", reg_irq, 1);
    reg_expect_refused(1'b1, CTRL, 32'h1, "smp in reset, write");
    reg_expect(ID, ID_VALUE, "reg-domain read while smp in reset");
    reg_write(CORE_SCRATCH, 32'hc0de0001);
    reg_expect(CORE_SCRATCH, 32'hc0de0001, "core access while smp in reset");
    check_w1c(ERROR, 32'h1, "ERROR.reset_access");
    reg_expect_masked(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.error kept after ERROR cleared");
    check_w1c(IRQ_STATUS, 32'h2, "IRQ_STATUS.error");
    wait_reg(2);
    expect_equal("reg_irq after IRQ_STATUS cleared", reg_irq, 0);
    release_reset(SMP);
    start_noise();
    wait_flags_clear();
    reg_expect(SMP_SCRATCH, 32'h0, "SMP_SCRATCH after smp reset");

    // Each reset clears only its own registers
    progress("registers: domain resets clear their own registers");
    reg_write(SCRATCH, 32'h5c5c0001);
    reg_write(SMP_SCRATCH, 32'h5c5c0002);
    reg_write(CORE_SCRATCH, 32'h5c5c0003);
    reg_write(SYNC_THRESHOLD, 32'h00ff00ff);
    core_rst_n = 1'b0;
    wait_ns(200.0);
    release_reset(CORE);
    wait_flags_clear();
    reg_expect(CORE_SCRATCH, 32'h0, "CORE_SCRATCH after core reset");
    reg_expect(SMP_SCRATCH, 32'h5c5c0002, "SMP_SCRATCH kept over core reset");
    reg_expect(SYNC_THRESHOLD, 32'h00ff00ff, "SYNC_THRESHOLD kept over core reset");
    reg_expect(SCRATCH, 32'h5c5c0001, "SCRATCH kept over core reset");
    reg_expect_masked(ERROR, 32'h3, 32'h0, "ERROR after a quiet core reset");
    reg_write(CORE_SCRATCH, 32'h5c5c0003);
    smp_rst_n = 1'b0;
    wait_ns(200.0);
    release_reset(SMP);
    start_noise();
    wait_flags_clear();
    reg_expect(SMP_SCRATCH, 32'h0, "SMP_SCRATCH after smp reset");
    reg_expect(SYNC_THRESHOLD, THRESHOLD_RESET, "SYNC_THRESHOLD after smp reset");
    reg_expect(CORE_SCRATCH, 32'h5c5c0003, "CORE_SCRATCH kept over smp reset");
    reg_expect(SCRATCH, 32'h5c5c0001, "SCRATCH kept over smp reset");
    reg_write(SMP_SCRATCH, 32'h5c5c0002);
    reg_write(IRQ_ENABLE, 32'h3);
    reg_write(ERROR, 32'h7);
    reg_rst_n = 1'b0;
    wait_ns(200.0);
    release_reset(REG);
    wait_first_accepting(REG);
    reg_expect(SCRATCH, 32'h0, "SCRATCH after reg reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reg reset");
    reg_expect(SMP_SCRATCH, 32'h5c5c0002, "SMP_SCRATCH kept over reg reset");
    reg_expect(CORE_SCRATCH, 32'h5c5c0003, "CORE_SCRATCH kept over reg reset");

    // Stopped smp_clk, busy bridge and the late answer
    progress("registers: stopped smp_clk");
    stopped_clock_cases();

    // Late core writes after a time-out
    progress("registers: late core writes with core_clk stopped");
    late_core_writes();

    // Reg reset during a far access with the far clock stopped
    progress("registers: reg reset with a far clock stopped");
    reset_with_far_clock_stopped();

    // Long core reset during a core access
    progress("registers: 50 us core reset during a core access");
    long_core_reset();

    // Overrun of the front-end port
    progress("registers: SMP_ERROR.fe_overrun");
    reg_expect(SMP_ERROR, 32'h0, "SMP_ERROR before overrun");
    overruns = overrun_total;
    fe_manual = 1'b1;
    @(negedge smp_clk);
    fe_valid = 1'b0;
    wait_smp(8);
    for (int n = 0; n < 3; n++) begin
      int sample_i;
      int sample_q;
      source_sample(fe_next, sample_i, sample_q);
      fe_i = 12'(sample_i + n);
      fe_q = 12'(sample_q - n);
      fe_valid = 1'b1;
      @(negedge smp_clk);
    end
    fe_valid = 1'b0;
    fe_countdown = 4;
    fe_manual = 1'b0;
    wait_ns(1000.0);
    expect_equal("samples refused as overrun", overrun_total - overruns, 2);
    check_w1c(SMP_ERROR, 32'h1, "SMP_ERROR.fe_overrun");

    // FIFO overflow with core_clk stopped
    progress("registers: SMP_ERROR.fifo_overflow");
    drop_window = 1'b1;
    foreach (fft_expect[n]) fft_expect[n].droppable = 1'b1;
    core_run = 1'b0;
    wait_ns(3000.0);
    reg_expect_masked(SMP_ERROR, 32'h4, 32'h4, "SMP_ERROR.fifo_overflow with core_clk stopped");
    core_run = 1'b1;
    wait_ns(500.0);
    drop_window = 1'b0;
    check_w1c(SMP_ERROR, 32'h4, "SMP_ERROR.fifo_overflow");
    wait_ns(2000.0);
    reg_expect(SMP_ERROR, 32'h0, "SMP_ERROR after core_clk restarted");

    // Orphan bins before any lock
    progress("registers: CORE_ERROR.orphan_bins");
    schedule_orphan(core_cycle + 4);
    await_bins_done(100.0);
    check_w1c(CORE_ERROR, 32'h2, "CORE_ERROR.orphan_bins");

    // Acquisition sets IRQ_STATUS.acquired
    progress("registers: acquisition");
    reg_write(IRQ_STATUS, 32'h3);
    reg_write(IRQ_ENABLE, 32'h1);
    declarations = ref_declarations;
    place_burst(40);
    await_declaration(declarations, "registers");
    reg_expect_masked(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.acquired");
    expect_equal("reg_irq with acquired enabled", reg_irq, 1);
    reg_write(IRQ_ENABLE, 32'h2);
    wait_reg(2);
    expect_equal("reg_irq with acquired masked", reg_irq, 0);
    reg_write(IRQ_ENABLE, 32'h1);
    check_w1c(IRQ_STATUS, 32'h1, "IRQ_STATUS.acquired");
    wait_reg(2);
    expect_equal("reg_irq after acquired cleared", reg_irq, 0);
    reg_expect(OFFSET_WORD, 32'h0, "OFFSET_WORD before the first marker");

    // First window: marker fields and core status
    await_windows(1, 800.0);
    reg_expect(OFFSET_WORD, ref_new_offset, "OFFSET_WORD from symbol 0");
    reg_expect(PHASE_TRIM, 32'h0, "PHASE_TRIM at symbol 0");
    reg_expect_masked(SYNC_STATUS, 32'hfc, 32'h0, "SYNC_STATUS symbol of the last marker");
    await_bins_done(200.0);
    reg_expect(CORE_STATUS, 32'h00010000, "CORE_STATUS after symbol 0 (no partner, one completed)");
    reg_expect(CPE, 32'h0, "CPE without an update");

    // Search restart
    progress("registers: CTRL.acquire");
    reg_write(CTRL, 32'h1);
    ref_acquire = 1'b1;
    reg_expect_masked(SYNC_STATUS, 32'h2, 32'h2, "SYNC_STATUS searching after CTRL.acquire");
    reg_expect(CTRL, 32'h0, "CTRL reads 0 after acquire");
    reg_expect(ERROR, 32'h0, "ERROR at the end");
  endtask

  // Timed-out accesses to a stopped domain
  task automatic stopped_clock_cases();
    logic [31:0] got;
    logic [31:0] error_bits;
    logic [31:0] scratch;
    int cycles;
    scratch = 32'h600df00d;
    reg_write(SMP_SCRATCH, scratch);
    for (int variant = 0; variant < 12; variant++) begin
      reg_write(ERROR, 32'h7);
      fe_run = 1'b0;
      fft_deadline_off = 1'b1;
      wait_smp(4);
      smp_run = 1'b0;
      wait_reg(3);

      // Unanswered access times out
      if (variant % 2 == 0) begin
        reg_access(1'b0, SYNC_THRESHOLD, 32'h0, got, cycles);
        if (got !== 32'h0) fail($sformatf("timed-out read returned 0x%08h", got));
      end else begin
        reg_access(1'b1, SMP_SCRATCH, 32'hbad00000 | variant, got, cycles);
      end
      if (cycles < 62 || cycles > 66)
        fail($sformatf("timed-out access acknowledged after %0d cycles, expected 62 to 66", cycles));
      reg_expect_masked(ERROR, 32'h2, 32'h2, "ERROR.timeout");
      reg_expect_masked(STATUS, 32'h4, 32'h4, "STATUS smp bridge busy");

      // Busy bridge refuses at once, other domains work
      reg_expect_refused(1'b0, SMP_SCRATCH, 32'h4, "busy smp bridge");
      reg_expect(ID, ID_VALUE, "reg-domain read with smp_clk stopped");
      reg_write(CORE_SCRATCH, 32'hc0de0000 | variant);
      reg_expect(CORE_SCRATCH, 32'hc0de0000 | variant, "core access with smp_clk stopped");
      if (variant == 0) check_w1c(ERROR, 32'h2, "ERROR.timeout");
      if (variant == 0) check_w1c(ERROR, 32'h4, "ERROR.busy");
      reg_write(ERROR, 32'h7);

      // Restart and access at once; the late answer must not complete it
      @(negedge reg_clk);
      smp_run = 1'b1;
      wait_reg(variant);
      reg_access(1'b0, SMP_SCRATCH, 32'h0, got, cycles);
      reg_read(ERROR, error_bits);
      if (variant % 2 == 1 && got !== scratch && got !== (32'hbad00000 | variant) && got !== 32'h0)
        fail($sformatf("read after late answer returned 0x%08h", got));
      if (variant % 2 == 0 && got !== scratch && got !== 32'h0)
        fail($sformatf("read after late answer returned 0x%08h (stale data?)", got));
      if (got === 32'h0 && error_bits[2] !== 1'b1)
        fail("read after late answer returned 0 without ERROR.busy");
      if (got !== 32'h0 && error_bits != 32'h0)
        fail($sformatf("read after late answer completed with ERROR 0x%08h", error_bits));
      progress($sformatf("stopped smp_clk case %0d: access %0d reg cycles after restart returned 0x%08h, ERROR 0x%0h",
                         variant, variant, got, error_bits));

      // The bridge returns to idle
      for (int n = 0; n < 30; n++) begin
        reg_read(STATUS, got);
        if (got[2] == 1'b0) break;
      end
      if (got[2] !== 1'b0) fail("smp bridge stayed busy after smp_clk restarted");

      // The late write reaches SMP_SCRATCH with its own data, and a late read writes nothing
      reg_expect(SMP_SCRATCH, variant % 2 == 1 ? 32'hbad00000 | variant : scratch,
                 $sformatf("SMP_SCRATCH after the late answer of case %0d", variant));
      reg_write(SMP_SCRATCH, scratch);
      reg_expect(SMP_SCRATCH, scratch, "SMP_SCRATCH after restart");
      fft_deadline_off = 1'b0;
      start_noise();
      wait_ns(2000.0);
    end
    reg_write(ERROR, 32'h7);
  endtask

  // Timed-out core writes that the core domain finishes once its clock runs again
  // The bridge keeps the write's number and data over the accesses that follow, so
  // with no core reset the late write must reach CORE_SCRATCH with its own data.
  task automatic late_core_writes();
    logic [31:0] value;
    logic [31:0] got;
    logic [31:0] error_bits;
    int cycles;
    int late;

    // Drain the FIFO before core_clk stops
    fe_run = 1'b0;
    fft_deadline_off = 1'b1;
    wait_ns(1000.0);

    late = 0;
    for (int stop = 0; stop < 14; stop++) begin
      value = 32'h1a7e0000 | stop;
      await_bridge_idle(CORE);
      reg_write(CORE_SCRATCH, 32'h0);
      reg_write(ERROR, 32'h7);

      // Write CORE_SCRATCH and stop core_clk some core edges after the port samples it
      fork
        reg_access(1'b1, CORE_SCRATCH, value, got, cycles);
        begin
          @(posedge reg_req);
          @(posedge reg_clk);
          for (int n = 0; n < stop; n++) @(posedge core_clk);
          core_run = 1'b0;
        end
      join

      // Put other register numbers and data on the port while the write is held
      if (cycles >= 62) begin
        late++;
        reg_expect_masked(ERROR, 32'h2, 32'h2, $sformatf("ERROR.timeout, core_clk stopped %0d edges into the write", stop));
        reg_expect_refused(1'b1, CORE_ERROR, 32'h4, "core write while the late write is held");
        reg_expect_refused(1'b1, CORE_SCRATCH, 32'h4, "core write while the late write is held");
        reg_expect_refused(1'b0, CORE_STATUS, 32'h4, "core read while the late write is held");
        reg_write(SCRATCH, ~value);
      end

      // Restart core_clk and find where the write went
      @(negedge reg_clk);
      core_run = 1'b1;
      await_bridge_idle(CORE);
      reg_read(CORE_SCRATCH, got);
      reg_read(ERROR, error_bits);
      if (got !== value)
        fail($sformatf("CORE_SCRATCH read 0x%08h after a write of 0x%08h %s with core_clk stopped %0d edges into it",
                       got, value, cycles >= 62 ? "timed out" : "completed", stop));
      progress($sformatf("core_clk stopped %0d edges into a CORE_SCRATCH write: acknowledged after %0d cycles, then CORE_SCRATCH 0x%08h, ERROR 0x%0h",
                         stop, cycles, got, error_bits));
    end
    if (late < 4 || late == 14) fail($sformatf("%0d of 14 core writes timed out", late));

    // Resume the samples
    reg_write(ERROR, 32'h7);
    fft_deadline_off = 1'b0;
    start_noise();
    wait_ns(2000.0);
  endtask

  // Wait until a far bridge has returned to idle
  task automatic await_bridge_idle(input int domain);
    logic [31:0] status;
    string names[2] = '{"smp", "core"};
    for (int n = 0; n < 30; n++) begin
      reg_read(STATUS, status);
      if (status[2 + domain] == 1'b0) return;
    end
    fail($sformatf("%s bridge stayed busy", names[domain]));
  endtask

  // Reg resets that abandon a far read while the far clock is stopped
  // The next read of the scratch register may take the value or fail with
  // ERROR.timeout or ERROR.busy. It waits for the old handshake, so with the
  // far clock back after 20 cycles or less it must take the value.
  task automatic reset_with_far_clock_stopped();
    logic [7:0] unlisted[2] = '{8'h49, 8'h84};
    logic [7:0] scratch[2] = '{SMP_SCRATCH, CORE_SCRATCH};
    string names[2] = '{"smp", "core"};
    int delays[3] = '{2, 20, 60};
    logic [31:0] value;
    logic [31:0] got;
    logic [31:0] error_bits;
    int cycles;
    int returned;
    int refused;
    bit settled;
    bit acked;
    bit good;

    // Drain the FIFO before the clocks stop
    fe_run = 1'b0;
    fft_deadline_off = 1'b1;
    wait_ns(1000.0);

    for (int domain = SMP; domain <= CORE; domain++) begin
      foreach (delays[d]) begin
        returned = 0;
        refused = 0;
        for (int stop = 0; stop < 12; stop++) begin
          value = 32'h5ca70000 | (domain << 12) | (delays[d] << 4) | stop;

          // Write the scratch value and check that it was taken
          await_bridge_idle(domain);
          reg_write(ERROR, 32'h7);
          reg_write(scratch[domain], value);
          reg_expect(ERROR, 32'h0, $sformatf("ERROR after the %s scratch write", names[domain]));

          // Open a read of an unlisted number
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = unlisted[domain];
          reg_wdata = 32'h0;
          reg_open = 1'b1;
          settled = 1'b0;
          acked = 1'b0;

          // Stop the far clock after some far edges, following the port meanwhile
          fork
            begin
              @(posedge reg_clk);
              for (int n = 0; n < stop; n++) begin
                if (domain == SMP) @(posedge smp_clk);
                else @(posedge core_clk);
              end
              if (domain == SMP) smp_run = 1'b0;
              else core_run = 1'b0;
              wait_reg(3);
              settled = 1'b1;
            end
            while (!settled) begin
              @(negedge reg_clk);
              if (acked) begin
                reg_req = 1'b0;
                reg_addr = 8'h0;
                reg_open = 1'b0;
              end else if (reg_ack === 1'b1) begin
                acked = 1'b1;
                if (reg_rdata !== 32'h0)
                  fail($sformatf("unlisted register 0x%02h read 0x%08h", unlisted[domain], reg_rdata));
              end
            end
          join

          // Pulse the reg reset
          #2;
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          reg_addr = 8'h0;
          reg_open = 1'b0;
          wait_ns(100.0);
          release_reset(REG);
          wait_first_accepting(REG);

          // Read the scratch register and restart the far clock meanwhile
          fork
            reg_access(1'b0, scratch[domain], 32'h0, got, cycles);
            begin
              wait_reg(delays[d]);
              smp_run = 1'b1;
              core_run = 1'b1;
            end
          join
          reg_read(ERROR, error_bits);

          // Judge the answer
          if (got === value && error_bits == 32'h0) begin
            returned++;
            good = 1'b1;
          end else if (got === 32'h0 && error_bits[2:1] != 2'b00 && error_bits[0] == 1'b0 && delays[d] > 20) begin
            refused++;
            good = cycles <= 66;
          end else begin
            good = 1'b0;
          end
          if (!good)
            fail($sformatf("%s read after a reg reset, far clock stopped %0d edges into the abandoned read and restarted after %0d cycles: 0x%08h in %0d cycles, ERROR 0x%0h (scratch 0x%08h)",
                           names[domain], stop, delays[d], got, cycles, error_bits, value));
        end
        progress($sformatf("%s_clk stopped at 12 positions, restarted after %0d reg cycles: %0d reads took the value, %0d failed with an error",
                           names[domain], delays[d], returned, refused));
      end
    end

    // Resume the samples
    await_bridge_idle(SMP);
    await_bridge_idle(CORE);
    reg_write(ERROR, 32'h7);
    fft_deadline_off = 1'b0;
    start_noise();
    wait_ns(2000.0);
  endtask

  // Core reset held for 50 us across a core access
  task automatic long_core_reset();
    logic [31:0] got;
    logic [31:0] error_bits;
    int cycles;
    reg_write(CORE_SCRATCH, 32'hc0de0005);
    reg_write(ERROR, 32'h7);
    fork
      reg_access(1'b0, CORE_SCRATCH, 32'h0, got, cycles);
      begin
        wait_reg(2);
        core_rst_n = 1'b0;
      end
    join
    reg_read(ERROR, error_bits);
    if (got !== 32'h0 && got !== 32'hc0de0005) fail($sformatf("core read across the reset returned 0x%08h", got));
    if (got === 32'h0 && (error_bits & 32'h3) == 0) fail("core read across the reset returned 0 without an error bit");
    if (cycles > 68) fail($sformatf("core read across the reset took %0d cycles", cycles));
    progress($sformatf("core read across the reset: %0d cycles, 0x%08h, ERROR 0x%0h", cycles, got, error_bits));
    reg_write(ERROR, 32'h7);
    reg_expect_refused(1'b0, CORE_SCRATCH, 32'h1, "core in reset");
    reg_expect_masked(STATUS, 32'h2, 32'h2, "STATUS core in reset");
    wait_ns(25000.0);
    reg_expect_refused(1'b1, CORE_SCRATCH, 32'h1, "core in reset after 25 us");
    reg_write(SMP_SCRATCH, 32'h5a5a0001);
    reg_expect(SMP_SCRATCH, 32'h5a5a0001, "smp access during the core reset");
    wait_ns(25000.0);
    release_reset(CORE);
    wait_flags_clear();
    reg_expect(CORE_SCRATCH, 32'h0, "CORE_SCRATCH after the long core reset");
    reg_write(CORE_SCRATCH, 32'hc0de0006);
    reg_expect(CORE_SCRATCH, 32'hc0de0006, "CORE_SCRATCH after the long core reset");
    reg_write(ERROR, 32'h7);
  endtask

  // Resets

  realtime fe_to_fft_ns = 0;

  // Measure the delay from acceptance to the FFT port
  task automatic measure_fft_delay();
    int seen;
    seen = fft_seen;
    while (fft_seen <= seen + 4) wait_core(4);
    fe_to_fft_ns = fft_latency_max;
    progress($sformatf("samples reach fft_* %0d to %0d ns after acceptance", fft_latency_min, fft_latency_max));
  endtask

  // Place the next reset: words in the FIFO, then a phase of another clock
  task automatic position_reset(input int domain, input int phase, input int queued);
    realtime target;
    int seen;
    seen = fft_seen;
    while (fft_seen == seen) @(negedge core_clk);
    if (queued == 2) begin
      // Two words pile up while core_clk is held
      core_run = 1'b0;
      wait_ns(200.0);
      core_run = 1'b1;
      @(posedge core_clk);
    end else if (queued == 1) begin
      // The next word has been written and not yet read
      target = fft_expect[0].accepted + fe_to_fft_ns - 1.5 * core_period - 25.0;
      if (target > $realtime) wait_ns(target - $realtime);
    end else begin
      // The last word has just left and the next is not yet written
      wait_core(1);
    end
    case (domain)
      SMP: @(posedge core_clk);
      default: @(posedge smp_clk);
    endcase
    wait_ns(phase * (domain == SMP ? core_period : smp_period) / 8.0);
  endtask

  // One reset pulse in mid-traffic with the first-cycle transfer after it
  task automatic reset_pulse(input int domain, input real width, input int phase, input int queued, input bit first_cycle);
    logic [31:0] got;
    int cycles;
    int sample_i;
    int sample_q;
    int first_k;
    int seen;
    position_reset(domain, phase, queued);
    case (domain)
      SMP: smp_rst_n = 1'b0;
      CORE: core_rst_n = 1'b0;
      default: reg_rst_n = 1'b0;
    endcase
    wait_ns(width);

    // Keep the release clear of the domain's own rising edge
    case (domain)
      SMP: begin
        fe_run = 1'b0;
        fe_manual = 1'b1;
        @(negedge smp_clk);
        fe_valid = 1'b0;
        #(smp_period / 4.0);
        smp_rst_n = 1'b1;

        // A sample in the cycle before the first accepting edge is ignored
        @(posedge smp_clk);
        if (!first_cycle) begin
          @(negedge smp_clk);
          source_sample(0, sample_i, sample_q);
          fe_i = 12'(sample_i ^ 12'h5a5);
          fe_q = 12'(sample_q ^ 12'h0f0);
          fe_valid = 1'b1;
          @(posedge smp_clk);
        end else begin
          @(posedge smp_clk);
        end

        // The first accepting edge takes sample 0
        @(negedge smp_clk);
        source_sample(fe_next, sample_i, sample_q);
        fe_i = 12'(sample_i);
        fe_q = 12'(sample_q);
        fe_valid = 1'b1;
        @(posedge smp_clk);
        #1;
        if (fe_next != 1) fail($sformatf("bench did not take the first-cycle sample (fe_next %0d)", fe_next));
        fe_countdown = 4;
        @(negedge smp_clk);
        fe_valid = 1'b0;
        fe_countdown = 3;
        fe_manual = 1'b0;
        fe_run = 1'b1;
        seen = fft_seen;
        wait_ns(3000.0);
        if (fft_seen == seen) fail("no fft sample after the smp reset");
      end
      CORE: begin
        @(negedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        bins_manual = 1'b1;

        // Bin 0 at the last ignored edge, or at the first accepting edge
        @(posedge core_clk);
        if (!first_cycle) begin
          @(negedge core_clk);
          fill_single_bin();
          @(posedge core_clk);
          @(negedge core_clk);
          bin_valid = 1'b0;
        end else begin
          @(posedge core_clk);
          @(negedge core_clk);
          fill_single_bin();
          @(negedge core_clk);
          bin_valid = 1'b0;
        end
        bins_manual = 1'b0;
        wait_flags_clear();
        reg_expect_masked(CORE_ERROR, 32'h2, first_cycle ? 32'h2 : 32'h0,
                          first_cycle ? "bin 0 in the first cycle after core reset is taken"
                                      : "bin 0 before the first accepting edge is ignored");
        reg_write(CORE_ERROR, 32'h7);
      end
      default: begin
        @(negedge reg_clk);
        #(reg_period / 8.0);
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
        if (!first_cycle) begin
          // A request raised before the first accepting edge starts there
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = ID;
          reg_open = 1'b1;
          @(posedge reg_clk);
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) fail("reg_ack before the first accepting edge after reg reset");
          @(negedge reg_clk);
          if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
            fail($sformatf("request held over reg release: ack %0d data 0x%08h", reg_ack, reg_rdata));
          @(negedge reg_clk);
          reg_req = 1'b0;
          reg_addr = 8'h0;
          reg_open = 1'b0;
        end else begin
          // A request sampled at the first accepting edge completes in the next cycle
          @(posedge reg_clk);
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = ID;
          reg_open = 1'b1;
          @(negedge reg_clk);
          if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
            fail($sformatf("request in the first cycle after reg release: ack %0d data 0x%08h", reg_ack, reg_rdata));
          @(negedge reg_clk);
          reg_req = 1'b0;
          reg_addr = 8'h0;
          reg_open = 1'b0;
        end
        reg_expect(ERROR, 32'h0, "ERROR after reg reset");
      end
    endcase
  endtask

  // One bin 0 of an orphan symbol, driven in this cycle
  task automatic fill_single_bin();
    bin_valid = 1'b1;
    bin_index = 12'h0;
    bin_i = 16'h1234;
    bin_q = 16'h4321;
  endtask

  // An open smp access abandoned by a reg reset
  task automatic abandoned_access(input logic [7:0] address);
    logic [31:0] got;
    reg_write(SMP_SCRATCH, 32'h0a0a0a0a);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    reg_open = 1'b1;
    wait_reg(2);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 8'h0;
    reg_open = 1'b0;
    wait_ns(1000.0);
    release_reset(REG);
    wait_first_accepting(REG);
    wait_reg(20);
    reg_expect(SMP_SCRATCH, 32'h0a0a0a0a, "smp access after an abandoned one");
    expect_status_summary(4'h0, "STATUS after an abandoned access");
    reg_expect(ERROR, 32'h0, "ERROR after an abandoned access");
  endtask

  // A reg reset in the cycle of an acknowledge clears the port at once
  task automatic reset_during_ack();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ID;
    reg_open = 1'b1;
    for (int n = 0; n < 4 && reg_ack !== 1'b1; n++) @(negedge reg_clk);
    if (reg_ack !== 1'b1) fail("no acknowledge for the read of ID");
    #2;
    reg_rst_n = 1'b0;
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("reg reset in an acknowledge cycle left ack %0d data 0x%08h", reg_ack, reg_rdata));
    reg_req = 1'b0;
    reg_addr = 8'h0;
    reg_open = 1'b0;
    wait_ns(200.0);
    release_reset(REG);
    wait_first_accepting(REG);
    reg_expect(ID, ID_VALUE, "ID after a reg reset in an acknowledge cycle");
  endtask

  task automatic run_resets();
    real widths[2] = '{10.0, 1000.0};
    string names[3] = '{"smp", "core", "reg"};
    int declarations;
    int marker_k;
    realtime target;

    watchdog_ns = 4.0e6;
    power_on_reset();
    start_noise();
    wait_flags_clear();
    measure_fft_delay();

    // Each domain alone at eight phases of another clock
    for (int domain = 0; domain < 3; domain++) begin
      for (int w = 0; w < 2; w++) begin
        progress($sformatf("resets: %s reset, %0.0f ns pulses", names[domain], widths[w]));
        for (int phase = 0; phase < 8; phase++) begin
          reset_pulse(domain, widths[w], phase, phase % 3, phase % 2 == 0);
          progress($sformatf("%0s reset of %0.0f ns at phase %0d/8, %0d word%0s queued, transfer %0s the first accepting edge",
                             names[domain], widths[w], phase, phase % 3, phase % 3 == 1 ? "" : "s",
                             phase % 2 == 0 ? "at" : "one cycle before"));
        end
      end
    end

    progress("resets: open smp access abandoned by a reg reset");
    abandoned_access(SMP_SCRATCH);
    progress("resets: reg reset in an acknowledge cycle");
    reset_during_ack();

    // A marker just written when each reset hits
    // Symbol 0 aborts at a missing bin, so symbol 1 has no partner
    progress("resets: acquisition for the marker cases, bin 3000 of symbol 0 missing");
    generated_gap[0] = 3000;
    declarations = ref_declarations;
    place_burst(40);
    await_declaration(declarations, "resets");
    for (int domain = 2; domain >= 0; domain--) begin
      progress($sformatf("resets: %s reset with a marker just written", names[domain]));
      while (ref_markers == 0) wait_ns(1000.0);
      marker_k = ref_timing_p + BODY_OFFSET + SYMBOL_SAMPLES * (ref_symbol + 1);
      while (fe_next <= marker_k) @(posedge smp_clk);
      target = fft_expect[fft_expect.size() - 1].accepted + fe_to_fft_ns - 1.5 * core_period;
      wait_ns(target - $realtime);
      case (domain)
        SMP: smp_rst_n = 1'b0;
        CORE: core_rst_n = 1'b0;
        default: reg_rst_n = 1'b0;
      endcase
      wait_ns(10.0);
      release_reset(domain);
      wait_first_accepting(domain);
      if (domain == SMP) start_noise();
      wait_flags_clear();
      wait_ns(3000.0);
    end
    reg_expect(SYNC_STATUS, 32'h2, "SYNC_STATUS after the smp reset (searching, unlocked)");
  endtask

  // Occ

  // Read STATUS on scan_clk with the OCCs closed
  task automatic test_mode_status(output logic [31:0] status);
    scan_run = 1'b1;
    wait_reg(4);
    reg_read(STATUS, status);
    @(negedge scan_clk);
    scan_run = 1'b0;
    while (scan_clk != 1'b0) #1;
    #(scan_period);
  endtask

  // One capture: scan_en falls and rises while scan_clk is low
  task automatic capture();
    if (scan_clk !== 1'b0) fail("scan_en moved while scan_clk was high");
    scan_en = 1'b0;
    wait_ns(600.0);
  endtask

  // Run scan_clk for some cycles with scan_en low, then stop it low
  task automatic scan_cycles(input int cycles);
    if (scan_en !== 1'b0) fail("scan_clk run with scan_en high");
    scan_run = 1'b1;
    repeat (cycles) @(negedge scan_clk);
    scan_run = 1'b0;
  endtask

  // One capture with scan_clk stopped, leaving scan_en low
  task automatic stopped_capture();
    scan_en = 1'b1;
    wait_ns(200.0);
    capture();
  endtask

  // Access in test mode: scan_clk moves the register port, captures move the far domains
  task automatic test_mode_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output int cycles);
    bit done;
    done = 1'b0;
    fork
      begin
        reg_access(write, address, data, read_data, cycles);
        done = 1'b1;
      end
      while (!done) begin
        scan_cycles(4);
        if (!done) stopped_capture();
      end
    join
  endtask

  // A reg reset abandons a core access that one capture has carried into the core domain
  task automatic abandoned_in_test_mode(input bit write, input logic [31:0] value);
    string kind;
    logic [31:0] got;
    logic [31:0] error_bits;
    logic [31:0] scratch;
    int cycles;
    test_mode_access(1'b0, CORE_SCRATCH, 32'h0, scratch, cycles);

    // Two captures return the handshake to idle
    stopped_capture();
    stopped_capture();
    scan_cycles(3);

    // Read an unlisted core register, then reset the port before the core domain serves it
    // One capture gives the core domain two pulses, enough to take the request and not to answer it.
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 8'h84;
    reg_open = 1'b1;
    scan_cycles(3);
    stopped_capture();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 8'h0;
    reg_open = 1'b0;
    wait_ns(200.0);
    reg_rst_n = 1'b1;
    scan_cycles(2);

    // The next core access gets its own answer or an error, never the abandoned one's
    test_mode_access(write, CORE_SCRATCH, value, got, cycles);
    test_mode_access(1'b0, ERROR, 32'h0, error_bits, cycles);
    if (write) begin
      test_mode_access(1'b0, CORE_SCRATCH, 32'h0, got, cycles);
      if (error_bits == 32'h0 && got !== value)
        fail($sformatf("write after an abandoned core access: CORE_SCRATCH reads 0x%08h, expected 0x%08h", got, value));
    end else if (got !== scratch && !(got === 32'h0 && error_bits != 32'h0)) begin
      fail($sformatf("read after an abandoned core access returned 0x%08h (ERROR 0x%0h), CORE_SCRATCH holds 0x%08h", got,
                     error_bits, scratch));
    end
    kind = write ? "write" : "read";
    progress($sformatf("occ: core %s after an abandoned access: 0x%08h, ERROR 0x%0h", kind, got, error_bits));
    test_mode_access(1'b1, ERROR, 32'h7, got, cycles);
  endtask

  task automatic run_occ();
    logic [31:0] status;
    bit core_set[6];
    bit smp_set[6];
    logic [31:0] got;
    int cycles;

    watchdog_ns = 1.0e6;
    power_on_reset();
    start_noise();
    wait_flags_clear();
    reg_write(SCRATCH, 32'h0cc00001);

    // Enter test mode with the OCCs passing a stopped scan_clk
    progress("occ: enter test mode");
    fe_run = 1'b0;
    fft_judge = 1'b0;
    bins_auto = 1'b0;
    wait_ns(500.0);
    scan_run = 1'b0;
    wait_ns(100.0);
    scan_en = 1'b1;
    test_mode = 1'b1;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_ns(200.0);
    reg_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ns(200.0);

    // Count functional pulses through the in-reset flags
    for (int n = 0; n < 5; n++) begin
      capture();
      test_mode_status(status);
      core_set[n] = status[1];
      smp_set[n] = status[0];
      progress($sformatf("occ: after capture %0d (%0d pulses each if two per capture), STATUS 0x%0h",
                         n + 1, 2 * (n + 1), status));
      if (scan_clk !== 1'b0) fail("scan_en moved while scan_clk was high");
      scan_en = 1'b1;
      wait_ns(200.0);
    end
    if (!core_set[0] || !core_set[1] || !core_set[2]) fail("core in-reset flag cleared within six capture pulses");
    if (core_set[4]) fail("core in-reset flag still set after five captures");
    if (!smp_set[0]) fail("smp in-reset flag cleared after one capture");
    if (smp_set[2]) fail("smp in-reset flag still set after three captures");

    // Register accesses carried by captures
    progress("occ: core accesses carried by captures, one abandoned by a reg reset");
    capture();
    test_mode_access(1'b1, CORE_SCRATCH, 32'h0cc0c001, got, cycles);
    test_mode_access(1'b0, CORE_SCRATCH, 32'h0, got, cycles);
    if (got !== 32'h0cc0c001) fail($sformatf("CORE_SCRATCH written in test mode reads 0x%08h", got));
    abandoned_in_test_mode(1'b0, 32'h0);
    abandoned_in_test_mode(1'b1, 32'h0cc0c002);

    // Toggle scan_en with scan_clk still: the smp domain sees no edge
    // smp_clk is stopped, so that the smp controller passes no capture pulse and any edge could only come
    // through the scan path.
    progress("occ: scan_en toggled with smp_clk stopped");
    scan_en = 1'b1;
    smp_rst_n = 1'b0;
    wait_ns(200.0);
    smp_rst_n = 1'b1;
    wait_ns(200.0);
    smp_run = 1'b0;
    wait_ns(2.0 * smp_period);
    for (int n = 0; n < 4; n++) begin
      capture();
      scan_en = 1'b1;
      wait_ns(200.0);
    end
    capture();
    test_mode_status(status);
    if (status[0] !== 1'b1) fail("smp in-reset flag cleared with smp_clk stopped and scan_clk still");

    // Restart smp_clk: captures count again
    scan_en = 1'b1;
    wait_ns(100.0);
    smp_run = 1'b1;
    wait_ns(300.0);
    for (int n = 0; n < 3; n++) stopped_capture();
    test_mode_status(status);
    if (status[0] !== 1'b0) fail("smp in-reset flag still set after three captures with smp_clk running");
    scan_en = 1'b1;
    wait_ns(200.0);

    // Back to functional mode with reg_clk running throughout
    progress("occ: return to functional mode");
    scan_en = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b0;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fft_expect.delete();
    wait_ns(300.0);
    fft_judge = 1'b1;
    fork
      release_reset(SMP);
      release_reset(CORE);
      release_reset(REG);
    join
    wait_reg(12);
    start_noise();
    bins_auto = 1'b1;
    wait_flags_clear();
    reg_expect(ID, ID_VALUE, "ID after test mode");
    reg_expect(SCRATCH, 32'h0, "SCRATCH after test mode and reset");
    reg_write(SCRATCH, 32'h0cc00002);
    reg_expect(SCRATCH, 32'h0cc00002, "SCRATCH after test mode");
    reg_write(SMP_SCRATCH, 32'h0cc00003);
    reg_expect(SMP_SCRATCH, 32'h0cc00003, "SMP_SCRATCH after test mode");
    reg_write(CORE_SCRATCH, 32'h0cc00004);
    reg_expect(CORE_SCRATCH, 32'h0cc00004, "CORE_SCRATCH after test mode");

    // Full-scale samples through the derotator before any lock
    progress($sformatf("occ: 640 full-scale samples from k=%0d", fe_next + 8));
    full_scale_first = fe_next + 8;
    full_scale_count = 640;
    while (fe_next < full_scale_first + full_scale_count) wait_ns(1000.0);
    wait_ns(5000.0);
    reg_expect(ERROR, 32'h0, "ERROR after test mode");
    if (fft_seen < 20) fail("no fft traffic after test mode");
  endtask

  // Overflow

  // Common phase of two generated symbols, as the core measures it
  function automatic int generated_cpe(input int own, input int partner);
    longint sum_re;
    longint sum_im;
    longint own_i;
    longint old_i;
    longint old_x;
    longint old_y;
    longint sign;
    sum_re = 0;
    sum_im = 0;
    for (int j = 0; j <= 81; j++) begin
      sign = (j <= 80 && j % 2 == 1) ? -1 : 1;
      own_i = saturate(sign * pilot_amplitude[own], 16);
      old_i = saturate(sign * pilot_amplitude[partner], 16);
      rotate(old_i, 0, 0, 16, old_x, old_y);
      sum_re += own_i * old_x;
      sum_im += -own_i * old_y;
    end
    return int'(sign_extend(vector_angle(sum_re, sum_im), 16));
  endfunction

  // Five windows without bins, then a loop update that arrives too late
  task automatic run_overflow();
    int declarations;
    int d;
    int markers;
    int rises;
    int windows;
    realtime limit;
    watchdog_ns = 5.0e6;
    power_on_reset();
    start_noise();
    wait_flags_clear();
    reg_write(IRQ_ENABLE, 32'hc);

    progress("overflow: acquisition");
    declarations = ref_declarations;
    place_burst(40);
    await_declaration(declarations, "overflow");

    // Window 0 gets its bins, windows 1 to 5 wait
    await_windows(1, 800.0);
    bins_auto = 1'b0;
    await_bins_done(200.0);

    // The marker of window 5 overflows the queue when its last sample leaves
    expect_quiet(CORE, "marker_overflow");
    rises = irq_rises;
    limit = $realtime + 2.5e6;
    while (windows_complete < 6 && $realtime < limit) @(negedge core_clk);
    if (windows_complete < 6) fail("window 5 did not complete");
    else check_error_rise(CORE, window_complete_edge[5], window_complete_edge[5] + source_allowance(CORE), 1'b1, rises,
                          "marker_overflow");
    progress($sformatf("overflow: windows 1 to 5 complete without bins, %0d marker dropped by the bench model",
                       marker_overflows));
    expect_equal("bench marker overflows", marker_overflows, 1);
    mask_check(CORE, "marker_overflow");
    check_w1c(CORE_ERROR, 32'h4, "CORE_ERROR.marker_overflow");
    clear_error_irq(CORE, 1'b1, 1'b1, "marker_overflow handler");

    // Bins for the four queued markers; symbols 2 and 3 carry continual pilots
    pilot_amplitude[2] = 9000;
    pilot_amplitude[3] = 9000;
    d = generated_cpe(3, 2);
    for (int w = 2; w <= 5; w++) schedule_window(w, core_cycle + 64 + (w - 2) * 4200, -1);
    markers = ref_markers;
    await_bins_done(400.0);
    reg_expect(CORE_STATUS, {16'd5, 8'h0, 6'd5, 1'b0, 1'b1}, "CORE_STATUS after symbol 5");
    reg_expect(CPE, 32'(d), "CPE of the late update");
    progress($sformatf("overflow: symbol 3 sent d = %0d after the marker it targets", d));

    // The update is discarded at the next marker, whose sample leaves on fft_* after that
    expect_quiet(SMP, "cpe_late");
    reg_expect(SMP_ERROR, 32'h0, "SMP_ERROR before the late update is discarded");
    rises = irq_rises;
    windows = window_count;
    limit = $realtime + 1.0e6;
    while (window_count == windows && $realtime < limit) @(negedge core_clk);
    if (window_count == windows) begin
      fail("no marker after the late update");
    end else begin
      if (ref_markers != markers + 2) fail($sformatf("the late update met marker %0d, expected %0d", ref_markers, markers + 2));
      check_error_rise(SMP, window_start_accepted[windows], window_start_edge[windows], 1'b1, rises, "cpe_late");
    end
    mask_check(SMP, "cpe_late");
    check_w1c(SMP_ERROR, 32'h2, "SMP_ERROR.cpe_late");
    clear_error_irq(SMP, 1'b1, 1'b1, "cpe_late handler");
    reg_expect(PHASE_TRIM, 32'h0, "PHASE_TRIM after the discarded update");
    reg_expect(OFFSET_WORD, ref_new_offset, "OFFSET_WORD after the discarded update");
    reg_expect(CORE_ERROR, 32'h0, "CORE_ERROR at the end");
    reg_expect(ERROR, 32'h0, "ERROR at the end");
    core_reset_in_test_mode();
  endtask

  // Enter test mode while a symbol's bins stream, reset the core from its pin, and capture
  task automatic core_reset_in_test_mode();
    if (marker_queue.size() == 0) begin
      fail("no marker queued for the test-mode core reset");
      return;
    end
    progress($sformatf("overflow: test mode entered at bin 2000 of window %0d, then a core reset", marker_queue[0]));
    schedule_window(marker_queue[0], core_cycle + 4, -1);
    while (!(sending && current_bin >= 2000)) @(negedge core_clk);

    // Stop the core domain's clock just after an edge that took a bin of the live symbol
    @(posedge core_clk);
    #1;
    fe_run = 1'b0;
    fft_judge = 1'b0;
    scan_run = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    sending = 1'b0;
    core_rst_n = 1'b0;
    wait_ns(200.0);
    core_rst_n = 1'b1;
    wait_ns(200.0);

    // Capture sixteen times, 32 core pulses with no bin on the port
    est_quiet = 1'b1;
    for (int n = 0; n < 16; n++) begin
      capture();
      scan_en = 1'b1;
      wait_ns(200.0);
    end
    est_quiet = 1'b0;

    // Return to functional mode and reset every domain
    scan_en = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b0;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fft_expect.delete();
    wait_ns(300.0);
    fft_judge = 1'b1;
    fork
      release_reset(SMP);
      release_reset(CORE);
      release_reset(REG);
    join
    wait_reg(12);
    start_noise();
    wait_flags_clear();
    reg_expect(CORE_STATUS, 32'h0, "CORE_STATUS after the test-mode core reset");
    reg_expect(ERROR, 32'h0, "ERROR after test mode");
  endtask

  // Model cases

  int cpe_read[int];
  int partner_read[int];
  int offset_read[int];
  int trim_read[int];
  bit case_done = 1'b0;

  // Start the case's samples at 10 Msps
  task automatic start_file_stream();
    fe_source = SOURCE_FILE;
    fe_spacing = 4;
    fe_countdown = 1;
    fe_manual = 1'b0;
    fe_run = 1'b1;
  endtask

  // Marker fields through the smp registers, core results through the core registers
  task automatic case_window_checks();
    int next_start;
    int completed;
    int last_d;
    logic [31:0] got;
    completed = 0;
    last_d = 0;
    for (int w = 0; w < row_start.size(); w++) begin
      next_start = w + 1 < row_start.size() ? row_start[w + 1] : file_samples;
      while (fe_next <= row_start[w] + 20 && !case_done) wait_ns(500.0);
      if (case_done) return;
      if (fe_next + 40 < next_start) begin
        reg_read(OFFSET_WORD, got);
        offset_read[w] = int'(got);
        if (got !== 32'(row_offset[w]))
          fail($sformatf("OFFSET_WORD in window %0d: expected %0d, got %0d", w, row_offset[w], $signed(got)));
        reg_read(PHASE_TRIM, got);
        trim_read[w] = int'($signed(got[15:0]));
        if (got !== (row_trim[w] & 32'hffff))
          fail($sformatf("PHASE_TRIM in window %0d: expected %0d, got %0d", w, row_trim[w], $signed(got[15:0])));
        reg_expect_masked(SYNC_STATUS, 32'hfc, row_symbol[w] << 2, $sformatf("SYNC_STATUS symbol in window %0d", w));
      end
      progress($sformatf("window %0d: symbol %0d%0s at k=%0d, offset word %0d, trim %0d%0s%0s", w, row_symbol[w],
                         row_first[w] ? " (first)" : "", row_start[w], row_offset[w], row_trim[w],
                         row_bins[w] ? "" : ", no bins", row_gap[w] < WINDOW ? $sformatf(", bin %0d missing", row_gap[w]) : ""));
      if (row_bins[w] == 1) begin
        while (!window_bins_done.exists(w) && !case_done) wait_ns(500.0);
        if (case_done) return;
        wait_core(120);
        if (row_gap[w] >= WINDOW) completed++;
        if (row_update[w] == 1) last_d = row_d[w];
        if (row_gap[w] >= WINDOW) begin
          reg_read(CORE_STATUS, got);
          partner_read[w] = int'(got[0]);
          compare_masked(CORE_STATUS, 32'hffffffff, {16'(completed), 8'h0, 6'(row_symbol[w]), 1'b0, 1'(row_partner[w])},
                         got, $sformatf("CORE_STATUS after window %0d", w));
        end
        reg_read(CPE, got);
        cpe_read[w] = int'($signed(got));
        if (got !== 32'(last_d)) fail($sformatf("CPE after window %0d: expected %0d, got %0d", w, last_d, $signed(got)));
        progress($sformatf("window %0d: bins done, partner %0d, CPE %0d", w, row_partner[w], $signed(got)));
      end
    end
  endtask

  // Registers at each declaration
  task automatic case_declaration_checks();
    int declared_at;
    for (int n = 0; n < case_param["declarations"]; n++) begin
      declared_at = case_param[$sformatf("declare_%0d", n)];
      while (fe_next <= declared_at + 8 && !case_done) wait_ns(500.0);
      if (case_done) return;
      reg_expect(CFO_ANGLE, 32'(case_param[$sformatf("theta_%0d", n)]), $sformatf("CFO_ANGLE of declaration %0d", n));
      reg_expect(PEAK_METRIC, 32'(case_param[$sformatf("peak_metric_%0d", n)]),
                 $sformatf("PEAK_METRIC of declaration %0d", n));
      reg_expect_masked(SYNC_STATUS, 32'h3, 32'h1, $sformatf("SYNC_STATUS after declaration %0d", n));
      reg_expect_masked(IRQ_STATUS, 32'h1, 32'h1, $sformatf("IRQ_STATUS.acquired after declaration %0d", n));
      reg_write(IRQ_STATUS, 32'h1);
    end
  endtask

  // Orphan bins and the search restart that the case asks for
  task automatic case_actions();
    int orphan_after;
    if (case_param.exists("orphan_after")) begin
      orphan_after = case_param["orphan_after"];
      while (fe_next < orphan_after) wait_ns(500.0);
      progress("case: orphan symbol before the lock");
      schedule_orphan(core_cycle + 4);
    end
    if (case_param.exists("acquire_sample")) begin
      fe_pause_at = case_param["acquire_sample"];
      while (fe_next != fe_pause_at) wait_ns(200.0);
      wait_smp(8);
      progress($sformatf("case: CTRL.acquire at sample %0d with SYNC_THRESHOLD %0d", fe_pause_at,
                         case_param["acquire_threshold"]));
      reg_write(SYNC_THRESHOLD, case_param["acquire_threshold"]);
      reg_write(CTRL, 32'h1);
      reg_expect_masked(SYNC_STATUS, 32'h2, 32'h2, "SYNC_STATUS searching after CTRL.acquire");
      fe_pause_at = -1;
    end
  endtask

  task automatic run_case(input string name);
    realtime limit;
    load_case(name);
    if (error_count > 0) return;
    watchdog_ns = file_samples * 100.0 * 1.1 + 2.0e6;
    power_on_reset();
    wait_flags_clear();
    start_file_stream();
    fork
      case_window_checks();
      case_declaration_checks();
      case_actions();
    join_none

    // Run to the end of the samples and drain
    while (fe_next < file_samples) begin
      wait_ns(20000.0);
      if (fe_next % 50000 < 200) progress($sformatf("case %s: sample %0d", name, fe_next));
    end
    limit = $realtime + 100000.0;
    while ((fft_expect.size() > 0 || sending || symbol_queue.size() > 0 || est_expect.size() > 0) && $realtime < limit)
      wait_core(100);
    wait_core(200);
    case_done = 1'b1;
    wait_reg(4);

    // Totals against the model
    if (window_count != row_start.size()) fail($sformatf("%0d windows seen, the model has %0d", window_count, row_start.size()));
    expect_equal("DFT mismatches against the model", dft_mismatches, 0);
    reg_expect(SMP_ERROR, case_param["cpe_late"] > 0 ? 32'h2 : 32'h0, "SMP_ERROR at the end");
    reg_expect(CORE_ERROR, {29'h0, 1'(case_param["marker_overflow"] > 0), 1'(case_param["orphan_symbols"] > 0),
                            1'(case_param["bin_gaps"] > 0)}, "CORE_ERROR at the end");
    reg_expect(OFFSET_WORD, case_param["final_offset_word"], "final OFFSET_WORD");
    reg_expect(PHASE_TRIM, case_param["final_trim"] & 32'hffff, "final PHASE_TRIM");
    reg_expect_masked(CORE_STATUS, 32'hffff0000, case_param["symbols_completed"] << 16, "CORE_STATUS symbols completed");
    reg_expect(ERROR, 32'h0, "ERROR at the end");
  endtask

  // Throughput and latency figures of the workload
  function automatic void workload_figures();
    if (est_seen == 0) begin
      fail("no estimates in the workload");
      return;
    end
    if (est_latency_min != LATENCY || est_latency_max != LATENCY)
      fail($sformatf("estimate latency from %0d to %0d cycles, expected exactly %0d", est_latency_min, est_latency_max,
                     LATENCY));
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    $display("FIGURE estimate_latency_cycles %0d", est_latency_max);
  endfunction

  // Closed loop: common phase under 1 degree before the step and ten symbols after it
  function automatic void loop_checks(input string name);
    int step;
    int worst;
    int worst_window;
    int angle;
    int first_offset;
    step = case_param.exists("step_window") ? case_param["step_window"] : row_start.size();
    worst = 0;
    worst_window = -1;
    foreach (cpe_read[w]) begin
      if (row_partner[w] == 1 && ((w >= 10 && w < step) || w >= step + 10)) begin
        angle = cpe_read[w] < 0 ? -cpe_read[w] : cpe_read[w];
        if (angle > worst) begin
          worst = angle;
          worst_window = w;
        end
      end
    end
    progress($sformatf("loop %s: largest |CPE| outside the settling windows is %0d (%0.3f degrees) in window %0d",
                       name, worst, worst * 360.0 / 65536.0, worst_window));
    if (worst_window < 0) fail("no common phase reading");
    if (worst * 360.0 >= 65536.0) fail("common phase error not under 1 degree");

    // Constant common phase: no oscillation
    if (!case_param.exists("step_window")) begin
      foreach (cpe_read[w]) begin
        angle = cpe_read[w] < 0 ? -cpe_read[w] : cpe_read[w];
        if (angle * 720.0 >= 65536.0) fail($sformatf("CPE %0d in window %0d is not under 0.5 degrees", cpe_read[w], w));
      end
      first_offset = case_param["offset_word_0"];
      foreach (trim_read[w]) begin
        angle = trim_read[w] < 0 ? -trim_read[w] : trim_read[w];
        if (angle * 360.0 >= 65536.0) fail($sformatf("PHASE_TRIM %0d in window %0d is not under 1 degree", trim_read[w], w));
      end
      foreach (offset_read[w]) begin
        angle = offset_read[w] - first_offset;
        if (angle < 0) angle = -angle;
        if (angle >= 1288) fail($sformatf("OFFSET_WORD moved by %0d in window %0d", angle, w));
      end
      progress($sformatf("loop %s: %0d CPE, %0d trim and %0d offset readings checked", name, cpe_read.size(),
                         trim_read.size(), offset_read.size()));
    end
  endfunction

  // Estimates, partner flag and loop updates after the acquisition and across the beacon
  function automatic void beacon_checks();
    int beacon;
    int windows[9];
    int symbols[9] = '{0, 1, 2, 50, 51, 52, 0, 1, 2};
    int w;
    int equal;
    int previous_cpe;
    beacon = -1;
    foreach (row_symbol[n]) if (beacon < 0 && row_symbol[n] == 52) beacon = n;
    if (beacon < 2 || beacon + 3 >= row_start.size()) begin
      fail("the case has no windows from symbol 50 to symbol 2 of the next slot");
      return;
    end
    windows = '{0, 1, 2, beacon - 2, beacon - 1, beacon, beacon + 1, beacon + 2, beacon + 3};

    foreach (windows[n]) begin
      w = windows[n];
      equal = est_equal.exists(w) ? est_equal[w] : 0;
      if (row_symbol[w] != symbols[n])
        fail($sformatf("window %0d carries symbol %0d, expected %0d", w, row_symbol[w], symbols[n]));
      if (equal != USED_BINS)
        fail($sformatf("window %0d (symbol %0d): %0d of %0d estimates equal to the model", w, row_symbol[w], equal,
                       USED_BINS));

      // Expect no partner and no loop update at symbol 0
      if (!partner_read.exists(w) || !cpe_read.exists(w)) begin
        fail($sformatf("window %0d (symbol %0d): CORE_STATUS and CPE not read", w, row_symbol[w]));
        continue;
      end
      if (partner_read[w] != (symbols[n] != 0))
        fail($sformatf("window %0d (symbol %0d): partner flag %0d", w, symbols[n], partner_read[w]));
      if (symbols[n] == 0) begin
        previous_cpe = w > 0 && cpe_read.exists(w - 1) ? cpe_read[w - 1] : 0;
        if (row_update[w] != 0) fail($sformatf("window %0d (symbol 0): the model file has a loop update", w));
        if (cpe_read[w] != previous_cpe)
          fail($sformatf("window %0d (symbol 0) sent a loop update: CPE %0d after %0d", w, cpe_read[w], previous_cpe));
      end
      progress($sformatf("beacon: window %0d (symbol %0d) partner %0d, %0d of %0d estimates equal to the model", w,
                         row_symbol[w], partner_read[w], equal, USED_BINS));
    end
  endfunction

  // Markers

  // One model case, with the extra checks of its run
  task automatic run_model_case(input string name);
    if (name == "markers") begin
      // Idle cycles before the bins of windows 5 to 7
      bins_idle[5] = 136;
      bins_idle[6] = 0;
      bins_idle[7] = 70;
    end
    run_case(name);
    if (name == "workload") workload_figures();
    if (name == "loop") beacon_checks();
    if (name == "loop" || name == "loop_phase") loop_checks(name);
  endtask

  // Error interrupts

  // Edges that a far domain may take to register an error after the port edge that causes it
  localparam int SOURCE_EDGES = 2;

  function automatic int status_bit(input int domain);
    return domain == SMP ? 4 : 5;
  endfunction

  function automatic int irq_bit(input int domain);
    return domain == SMP ? 2 : 3;
  endfunction

  function automatic logic [7:0] source_register(input int domain);
    return domain == SMP ? SMP_ERROR : CORE_ERROR;
  endfunction

  function automatic realtime source_allowance(input int domain);
    return SOURCE_EDGES * (domain == SMP ? smp_period : core_period);
  endfunction

  // Interrupt jobs: one process runs them, to keep the inlined callers small
  localparam int JOB_PROVOKE = 0;
  localparam int JOB_RISE = 1;
  localparam int JOB_CLEAR_SOURCE = 2;
  localparam int JOB_CLEAR_BIT = 3;
  localparam int JOB_QUIET = 4;

  int job_kind;
  int job_domain;
  bit job_enabled;
  bit job_expect_low;
  bit job_expect_clear;
  realtime job_low;
  realtime job_high;
  int job_rises;
  string job_what;
  bit job_lock = 1'b0;
  event job_start;
  event job_done;

  // Worst latencies after the latest possible error edge, for the summary
  realtime worst_status_ns[2] = '{0.0, 0.0};
  realtime worst_irq_ns[2] = '{0.0, 0.0};
  int rise_checks = 0;

  initial begin
    forever begin
      @(job_start);
      if (job_kind == JOB_PROVOKE) begin
        job_rises = irq_rises;
        if (job_domain == SMP) provoke_overrun(job_low);
        else provoke_orphan(job_low);
        job_high = job_low + source_allowance(job_domain);
      end
      case (job_kind)
        JOB_PROVOKE, JOB_RISE: rise_job();
        JOB_CLEAR_SOURCE: clear_source_job();
        JOB_CLEAR_BIT: clear_bit_job();
        default: quiet_job();
      endcase
      ->job_done;
    end
  end

  task automatic run_job(input int kind, input int domain, input bit enabled, input bit expect_low, input bit expect_clear,
                         input realtime low, input realtime high, input int rises, input string what);
    while (job_lock) @(negedge reg_domain_clk);
    job_lock = 1'b1;
    job_kind = kind;
    job_domain = domain;
    job_enabled = enabled;
    job_expect_low = expect_low;
    job_expect_clear = expect_clear;
    job_low = low;
    job_high = high;
    job_rises = rises;
    job_what = what;
    ->job_start;
    @(job_done);
    job_lock = 1'b0;
  endtask

  // Check one far error against the latency bounds
  // The error bit sets at a far edge between job_low and job_high. With the
  // enable set, STATUS is read at the first reg_clk edge at or after three
  // periods past job_high, and reg_irq must have risen by four periods past it.
  // With the enable clear, IRQ_STATUS is read at four periods and reg_irq must
  // stay low.
  task automatic rise_job();
    logic [31:0] got;
    logic [31:0] status_mask;
    logic [31:0] irq_mask;
    realtime sampled;
    realtime period;
    realtime rise;
    status_mask = 32'h1 << status_bit(job_domain);
    irq_mask = 32'h1 << irq_bit(job_domain);
    period = reg_clock_period();
    rise_checks++;
    if (job_enabled) begin
      reg_access_at(1'b0, STATUS, 32'h0, job_high + 3.0 * period, got, sampled);
      if ((got & status_mask) == 0)
        fail($sformatf("%s: STATUS bit %0d not set in the read at the edge %0.3f ns after the latest error edge (bound three reg_clk cycles)",
                       job_what, status_bit(job_domain), sampled - job_high));
      if (sampled - job_high > worst_status_ns[job_domain]) worst_status_ns[job_domain] = sampled - job_high;

      // Let the monitor see the edge after the reg_irq bound
      while (reg_edge < job_high + 4.0 * period - 0.001) @(negedge reg_domain_clk);
      @(negedge reg_domain_clk);
      rise = -1.0;
      if (irq_rises == job_rises) begin
        fail($sformatf("%s: reg_irq did not rise", job_what));
      end else begin
        rise = irq_rise_log[job_rises];
        if (rise > job_high + 4.0 * period + 0.001)
          fail($sformatf("%s: reg_irq rose %0.3f ns after the latest error edge (bound four reg_clk cycles, %0.3f ns)", job_what,
                         rise - job_high, 4.0 * period));
        if (rise <= job_low) fail($sformatf("%s: reg_irq rose %0.3f ns before the error could be set", job_what, job_low - rise));
        if (rise - job_high > worst_irq_ns[job_domain]) worst_irq_ns[job_domain] = rise - job_high;
      end
      if (reg_irq !== 1'b1) fail($sformatf("%s: reg_irq not held high", job_what));
      reg_expect_masked(IRQ_STATUS, irq_mask, irq_mask, {job_what, ": IRQ_STATUS bit with the enable set"});
      progress($sformatf("%s: error edge from %0.3f to %0.3f ns, STATUS read set at +%0.3f ns, reg_irq rose at +%0.3f ns (%0.2f reg_clk cycles) after the latest edge",
                         job_what, job_low, job_high, sampled - job_high, rise - job_high, (rise - job_high) / period));
    end else begin
      reg_access_at(1'b0, IRQ_STATUS, 32'h0, job_high + 4.0 * period, got, sampled);
      if ((got & irq_mask) == 0)
        fail($sformatf("%s: IRQ_STATUS bit %0d not set in the read at the edge %0.3f ns after the latest error edge (bound four reg_clk cycles)",
                       job_what, irq_bit(job_domain), sampled - job_high));
      reg_expect_masked(STATUS, status_mask, status_mask, {job_what, ": STATUS bit with the enable clear"});
      wait_reg(2);
      if (irq_rises != job_rises || reg_irq !== 1'b0) fail($sformatf("%s: reg_irq rose with its enable clear", job_what));
      progress($sformatf("%s: error edge from %0.3f to %0.3f ns, IRQ_STATUS read set at +%0.3f ns with the enable clear, reg_irq low",
                         job_what, job_low, job_high, sampled - job_high));
    end
  endtask

  // First step of the handler: clear the source, then read STATUS in the next access
  task automatic clear_source_job();
    logic [31:0] status;
    realtime ack_edge;
    int cycles;
    reg_write_then_read(source_register(job_domain), 32'h7, STATUS, status, ack_edge, cycles);
    normal_time(source_register(job_domain), cycles);
    if (job_expect_clear && status[status_bit(job_domain)] !== 1'b0)
      fail($sformatf("%s: STATUS bit %0d still set in the access after the W1C write of 0x%02h (not fallen within one reg_clk cycle of reg_ack)",
                     job_what, status_bit(job_domain), source_register(job_domain)));
  endtask

  // Second step: clear the IRQ_STATUS bit, read STATUS again, and check reg_irq
  task automatic clear_bit_job();
    logic [31:0] status;
    realtime ack_edge;
    int cycles;
    int falls;
    int rises;
    bit was_high;
    falls = irq_falls;
    rises = irq_rises;
    was_high = reg_irq === 1'b1;
    reg_write_then_read(IRQ_STATUS, 32'h1 << irq_bit(job_domain), STATUS, status, ack_edge, cycles);
    if (cycles != 1) fail($sformatf("%s: IRQ_STATUS write took %0d cycles", job_what, cycles));
    if (job_expect_clear && status[status_bit(job_domain)] !== 1'b0)
      fail($sformatf("%s: STATUS bit %0d set after the handler", job_what, status_bit(job_domain)));
    if (job_expect_low) begin
      if (reg_irq !== 1'b0 || irq_rises != rises) fail($sformatf("%s: reg_irq high after the IRQ_STATUS bit was cleared", job_what));
      if (was_high && (irq_falls == falls || irq_fall_log[falls] > ack_edge + reg_clock_period() + 0.001))
        fail($sformatf("%s: reg_irq did not fall within one reg_clk cycle of reg_ack", job_what));
    end
    if (job_expect_clear)
      reg_expect_masked(IRQ_STATUS, 32'h1 << irq_bit(job_domain), 32'h0, {job_what, ": IRQ_STATUS bit after the handler"});
  endtask

  // A domain's STATUS and IRQ_STATUS bits clear before an error is provoked
  task automatic quiet_job();
    logic [31:0] status;
    logic [31:0] irq_status;
    reg_read(STATUS, status);
    reg_read(IRQ_STATUS, irq_status);
    if (status[status_bit(job_domain)] !== 1'b0 || irq_status[irq_bit(job_domain)] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%0h and IRQ_STATUS 0x%0h before the error", job_what, status, irq_status));
  endtask

  // Callers of the jobs
  task automatic error_event(input int domain, input bit enabled, input string what);
    run_job(JOB_PROVOKE, domain, enabled, 1'b0, 1'b0, 0.0, 0.0, 0, what);
  endtask

  task automatic check_error_rise(input int domain, input realtime low, input realtime high, input bit enabled,
                                  input int rises, input string what);
    run_job(JOB_RISE, domain, enabled, 1'b0, 1'b0, low, high, rises, what);
  endtask

  task automatic clear_error_source(input int domain, input bit expect_clear, input string what);
    run_job(JOB_CLEAR_SOURCE, domain, 1'b0, 1'b0, expect_clear, 0.0, 0.0, 0, what);
  endtask

  task automatic clear_error_irq(input int domain, input bit expect_low, input bit expect_clear, input string what);
    run_job(JOB_CLEAR_BIT, domain, 1'b0, expect_low, expect_clear, 0.0, 0.0, 0, what);
  endtask

  // The handler of the specification, for an error that is no longer active
  task automatic handle_error(input int domain, input bit expect_low, input string what);
    clear_error_source(domain, 1'b1, what);
    clear_error_irq(domain, expect_low, 1'b1, what);
  endtask

  task automatic expect_quiet(input int domain, input string what);
    run_job(JOB_QUIET, domain, 1'b0, 1'b0, 1'b0, 0.0, 0.0, 0, what);
  endtask

  // Two samples in consecutive smp_clk cycles: the second is an overrun
  task automatic provoke_overrun(output realtime cause);
    int sample_i;
    int sample_q;
    fe_manual = 1'b1;
    @(negedge smp_clk);
    fe_valid = 1'b0;
    wait_smp(4);
    source_sample(fe_next, sample_i, sample_q);
    fe_i = 12'(sample_i);
    fe_q = 12'(sample_q);
    fe_valid = 1'b1;
    @(negedge smp_clk);
    fe_i = 12'(sample_i + 7);
    fe_q = 12'(sample_q - 7);
    @(posedge smp_clk);
    cause = $realtime;
    @(negedge smp_clk);
    fe_valid = 1'b0;
    fe_countdown = 4;
    fe_manual = 1'b0;
    if (overrun_edge != cause) fail("the bench did not count the second sample as an overrun");
  endtask

  // Bin 0 of a symbol while no marker is queued: orphan bins
  task automatic provoke_orphan(output realtime cause);
    if (sending || marker_queue.size() > 0) fail("orphan bins provoked with a symbol or a marker pending");
    bins_manual = 1'b1;
    @(negedge core_clk);
    fill_single_bin();
    @(posedge core_clk);
    cause = $realtime;
    @(negedge core_clk);
    bin_valid = 1'b0;
    bin_index = 12'h0;
    bin_i = 16'h0;
    bin_q = 16'h0;
    bins_manual = 1'b0;
  endtask

  // Stop core_clk with the FIFO empty and let samples arrive: the ninth overflows
  // The sample reaches the FIFO no later than the shortest delay seen from
  // acceptance to fft_*, so that delay bounds the edge that sets the bit.
  task automatic provoke_fifo_overflow(output realtime error_low, output realtime error_high);
    int first;
    realtime limit;
    fe_run = 1'b0;
    limit = $realtime + 5000.0;
    while (fft_expect.size() > 0 && $realtime < limit) wait_core(4);
    if (fft_expect.size() > 0) fail("FIFO not drained before core_clk stopped");
    wait_smp(4);
    @(negedge core_clk);
    core_run = 1'b0;
    drop_window = 1'b1;
    fft_deadline_off = 1'b1;
    wait_smp(2);
    first = accepted_total;
    start_noise();
    while (accepted_total < first + 9) @(negedge smp_clk);
    error_low = accept_edge;
    error_high = accept_edge + fft_latency_min;
  endtask

  // Restart core_clk after a FIFO overflow and wait for the FIFO to drain
  task automatic restart_core_clock();
    core_run = 1'b1;
    wait_ns(500.0);
    drop_window = 1'b0;
    fft_deadline_off = 1'b0;
  endtask

  // A W1C write of IRQ_STATUS swept across the edge at which a rise sets the bit
  // reg_irq rises at the edge that sets the bit, which places each write before,
  // at or after it.
  task automatic w1c_meets_rise();
    realtime cause;
    realtime first_edge;
    realtime sampled;
    realtime set_edge;
    logic [31:0] got;
    int rises;
    int same_cycle;
    string relation;
    bit want;
    same_cycle = 0;
    reg_write(IRQ_ENABLE, 32'h4);
    for (int k = 1; k <= 6; k++) begin
      expect_quiet(SMP, "W1C sweep");
      rises = irq_rises;
      provoke_overrun(cause);
      first_edge = reg_edge > cause ? reg_edge : reg_edge + reg_clock_period();
      reg_access_at(1'b1, IRQ_STATUS, 32'h4, first_edge + k * reg_clock_period(), got, sampled);
      wait_reg(4);
      reg_read(IRQ_STATUS, got);
      if (irq_rises == rises) begin
        fail($sformatf("W1C sweep %0d: reg_irq never rose, so the rise did not set IRQ_STATUS", k));
      end else begin
        set_edge = irq_rise_log[rises];
        if (sampled < set_edge - 0.001) begin
          relation = "before";
          want = 1'b1;
        end else if (sampled < set_edge + 0.001) begin
          relation = "in the same cycle as";
          want = 1'b1;
          same_cycle++;
        end else begin
          relation = "after";
          want = 1'b0;
        end
        if (got[2] !== want || reg_irq !== want)
          fail($sformatf("W1C sweep %0d: write %s the rise, IRQ_STATUS 0x%0h and reg_irq %0d, expected bit 2 and reg_irq %0d", k,
                         relation, got, reg_irq, want));
        progress($sformatf("W1C sweep %0d: IRQ_STATUS write at %0.3f ns, %s the rise at %0.3f ns: bit 2 reads %0d", k, sampled,
                           relation, set_edge, got[2]));
      end
      handle_error(SMP, 1'b1, "W1C sweep");
    end
    if (same_cycle == 0) fail("W1C sweep: no write met a rise in the same cycle");
  endtask

  // A second error while the first is still set raises nothing
  task automatic second_error(input int domain, input string what);
    realtime cause;
    int rises;
    logic [31:0] got;
    logic [31:0] irq_mask;
    irq_mask = 32'h1 << irq_bit(domain);
    expect_quiet(domain, what);
    error_event(domain, 1'b1, {what, ", first error"});
    clear_error_irq(domain, 1'b1, 1'b0, {what, ", IRQ_STATUS cleared with the source set"});
    rises = irq_rises;
    if (domain == SMP) provoke_overrun(cause);
    else provoke_orphan(cause);
    wait_reg(8);
    reg_expect_masked(STATUS, 32'h1 << status_bit(domain), 32'h1 << status_bit(domain), {what, ": STATUS after the second error"});
    reg_expect_masked(IRQ_STATUS, irq_mask, 32'h0, {what, ": IRQ_STATUS after the second error"});
    if (irq_rises != rises || reg_irq !== 1'b0) fail($sformatf("%s: reg_irq rose for the second error", what));
    reg_read(source_register(domain), got);
    progress($sformatf("%s: second error while the first was set, 0x%02h reads 0x%0h, no new rise", what,
                       source_register(domain), got));
  endtask

  // First-cycle access after a reg reset
  task automatic first_cycle_read_after_reg_reset(input logic [7:0] address, output logic [31:0] got);
    wait_ns(5.0);
    reg_rst_n = 1'b0;
    wait_ns(200.0);
    @(negedge reg_clk);
    #(reg_period / 8.0);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    reg_open = 1'b1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b1) fail($sformatf("read of 0x%02h in the first cycle after reg release not acknowledged", address));
    got = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_addr = 8'h0;
    reg_open = 1'b0;
    reg_lock = 1'b0;
  endtask

  // Reg reset alone with both far errors set
  task automatic reg_reset_with_errors();
    logic [31:0] got;
    int rises;

    // Both errors set, the core bit pending
    reg_write(IRQ_ENABLE, 32'hc);
    expect_quiet(SMP, "reg reset setup");
    expect_quiet(CORE, "reg reset setup");
    error_event(SMP, 1'b1, "fe_overrun before the reg reset");
    reg_write(IRQ_STATUS, 32'h4);
    error_event(CORE, 1'b1, "orphan_bins before the reg reset");

    // reg_irq follows IRQ_STATUS and IRQ_ENABLE bit by bit
    reg_write(IRQ_ENABLE, 32'h4);
    wait_reg(1);
    expect_equal("reg_irq with only the core bit pending and only the smp bit enabled", reg_irq, 0);
    reg_write(IRQ_ENABLE, 32'h3);
    wait_reg(1);
    expect_equal("reg_irq with the core bit pending and bits 1 and 0 enabled", reg_irq, 0);
    reg_write(IRQ_ENABLE, 32'h8);
    wait_reg(1);
    expect_equal("reg_irq with the core bit pending and enabled", reg_irq, 1);

    // The first read after the release is STATUS
    first_cycle_read_after_reg_reset(STATUS, got);
    expect_equal("STATUS in the first cycle after a reg reset with both far errors set", got, 32'h30);
    rises = irq_rises;
    reg_expect(IRQ_STATUS, 32'hc, "IRQ_STATUS set by the far errors after the reg reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the reg reset");
    if (irq_rises != rises || reg_irq !== 1'b0) fail("reg_irq rose after the reg reset with IRQ_ENABLE cleared");

    // The first read after the release is IRQ_STATUS
    reg_write(IRQ_ENABLE, 32'hc);
    wait_reg(1);
    expect_equal("reg_irq with both bits pending and enabled", reg_irq, 1);
    first_cycle_read_after_reg_reset(IRQ_STATUS, got);
    if (got !== 32'h0 && got !== 32'hc)
      fail($sformatf("IRQ_STATUS in the first cycle after a reg reset with both far errors set: 0x%08h", got));
    progress($sformatf("reg reset: IRQ_STATUS reads 0x%0h in the first cycle after the release", got));
    rises = irq_rises;
    reg_expect(IRQ_STATUS, 32'hc, "IRQ_STATUS in the second access after the reg reset");
    reg_expect(STATUS, 32'h30, "STATUS in the third access after the reg reset");
    if (irq_rises != rises || reg_irq !== 1'b0) fail("reg_irq rose after the reg reset with IRQ_ENABLE cleared");

    // Handle both
    reg_write(IRQ_ENABLE, 32'hc);
    handle_error(SMP, 1'b0, "smp handler after the reg reset");
    handle_error(CORE, 1'b1, "core handler after the reg reset");

    // Both bits pending with their sources cleared: the reg reset clears them for good
    reg_write(IRQ_ENABLE, 32'h4);
    error_event(CORE, 1'b0, "orphan_bins before a reg reset, enable clear");
    error_event(SMP, 1'b1, "fe_overrun before a reg reset");
    clear_error_source(SMP, 1'b1, "smp source cleared before the reg reset");
    clear_error_source(CORE, 1'b1, "core source cleared before the reg reset");
    reg_expect(IRQ_STATUS, 32'hc, "IRQ_STATUS pending with both sources cleared");
    first_cycle_read_after_reg_reset(IRQ_STATUS, got);
    expect_equal("IRQ_STATUS in the first cycle after a reg reset with no far error", got, 32'h0);
    rises = irq_rises;
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a reg reset with no far error");
    reg_expect(STATUS, 32'h0, "STATUS after a reg reset with no far error");
    if (irq_rises != rises || reg_irq !== 1'b0) fail("reg_irq rose after a reg reset with no far error");
  endtask

  // Smp reset alone with both far errors set, and an overrun at the first accepting edge
  task automatic smp_reset_with_errors();
    realtime cause;
    int rises;
    int sample_i;
    int sample_q;

    // The smp error without its enable, the core error with it clear too
    reg_write(IRQ_ENABLE, 32'h8);
    expect_quiet(SMP, "smp reset setup");
    expect_quiet(CORE, "smp reset setup");
    error_event(SMP, 1'b0, "fe_overrun, enable clear");
    reg_write(IRQ_STATUS, 32'h4);
    reg_write(IRQ_ENABLE, 32'h4);
    error_event(CORE, 1'b0, "orphan_bins, enable clear");
    reg_expect(STATUS, 32'h30, "STATUS before the smp reset");
    reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS before the smp reset");

    // The reset clears SMP_ERROR, so STATUS bit 4 falls and nothing is set
    rises = irq_rises;
    smp_rst_n = 1'b0;
    wait_reg(6);
    reg_expect(STATUS, 32'h21, "STATUS during the smp reset");
    reg_expect(IRQ_STATUS, 32'h8, "IRQ_STATUS during the smp reset");
    wait_ns(1000.0);

    // Release, take a sample at the first accepting edge and overrun it in the next cycle
    fe_run = 1'b0;
    fe_manual = 1'b1;
    @(negedge smp_clk);
    fe_valid = 1'b0;
    #(smp_period / 4.0);
    smp_rst_n = 1'b1;
    repeat (2) @(posedge smp_clk);
    @(negedge smp_clk);
    source_sample(fe_next, sample_i, sample_q);
    fe_i = 12'(sample_i);
    fe_q = 12'(sample_q);
    fe_valid = 1'b1;
    @(posedge smp_clk);
    #1;
    if (fe_next != 1) fail($sformatf("bench did not take the first-cycle sample after the smp reset (fe_next %0d)", fe_next));
    @(negedge smp_clk);
    fe_i = 12'(sample_i + 7);
    @(posedge smp_clk);
    cause = $realtime;
    @(negedge smp_clk);
    fe_valid = 1'b0;
    fe_countdown = 3;
    fe_manual = 1'b0;
    fe_run = 1'b1;
    if (overrun_edge != cause) fail("the bench did not count the sample after the first accepting edge as an overrun");
    if (irq_rises != rises) fail("reg_irq rose during the smp reset");
    check_error_rise(SMP, cause, cause + source_allowance(SMP), 1'b1, rises, "fe_overrun at the edge after the smp reset");
    wait_flags_clear();
    reg_expect(SMP_ERROR, 32'h1, "SMP_ERROR after the smp reset and the overrun");
    reg_expect(IRQ_STATUS, 32'hc, "IRQ_STATUS after the smp reset and the overrun");
    handle_error(SMP, 1'b1, "smp handler after the smp reset");
    reg_write(IRQ_STATUS, 32'h8);
  endtask

  // Smp reset asserted with smp_clk stopped: the error register still clears
  task automatic smp_reset_with_clock_stopped();
    int rises;
    reg_write(IRQ_ENABLE, 32'h4);
    expect_quiet(SMP, "smp reset with smp_clk stopped");
    error_event(SMP, 1'b1, "fe_overrun before smp_clk stops");
    clear_error_irq(SMP, 1'b1, 1'b0, "fe_overrun before smp_clk stops");
    fe_run = 1'b0;
    wait_ns(2000.0);
    smp_run = 1'b0;
    wait_reg(4);
    rises = irq_rises;
    smp_rst_n = 1'b0;
    wait_reg(6);
    reg_expect(STATUS, 32'h01, "STATUS during an smp reset with smp_clk stopped");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS during an smp reset with smp_clk stopped");
    smp_run = 1'b1;
    wait_ns(200.0);
    release_reset(SMP);
    start_noise();
    wait_flags_clear();
    reg_expect(SMP_ERROR, 32'h0, "SMP_ERROR after an smp reset with smp_clk stopped");
    reg_expect(STATUS, 32'h0, "STATUS after an smp reset with smp_clk stopped");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after an smp reset with smp_clk stopped");
    if (irq_rises != rises) fail("reg_irq rose over an smp reset with smp_clk stopped");
  endtask

  // Core reset alone with both far errors set, and bin 0 at the first accepting edge
  task automatic core_reset_with_errors();
    realtime cause;
    int rises;
    reg_write(IRQ_ENABLE, 32'h4);
    expect_quiet(SMP, "core reset setup");
    reg_expect_masked(STATUS, 32'h20, 32'h20, "STATUS core error before the core reset");
    error_event(SMP, 1'b1, "fe_overrun, enable set");
    reg_write(IRQ_STATUS, 32'h4);
    reg_write(IRQ_ENABLE, 32'h8);
    reg_expect(STATUS, 32'h30, "STATUS before the core reset");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS before the core reset");

    // The reset clears CORE_ERROR, so STATUS bit 5 falls and nothing is set
    rises = irq_rises;
    core_rst_n = 1'b0;
    wait_reg(6);
    reg_expect(STATUS, 32'h12, "STATUS during the core reset");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS during the core reset");
    wait_ns(1000.0);

    // Release and send bin 0 at the first accepting edge: orphan bins
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    bins_manual = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    fill_single_bin();
    @(posedge core_clk);
    cause = $realtime;
    @(negedge core_clk);
    bin_valid = 1'b0;
    bins_manual = 1'b0;
    if (irq_rises != rises) fail("reg_irq rose during the core reset");
    check_error_rise(CORE, cause, cause + source_allowance(CORE), 1'b1, rises, "orphan_bins at the first edge after the core reset");
    wait_flags_clear();
    reg_expect_masked(CORE_ERROR, 32'h2, 32'h2, "CORE_ERROR.orphan_bins after the core reset");
    handle_error(CORE, 1'b1, "core handler after the core reset");
    handle_error(SMP, 1'b1, "smp handler after the core reset");
  endtask

  // FIFO overflow with core_clk stopped: an smp source that stays set
  task automatic stuck_fifo_overflow();
    realtime error_low;
    realtime error_high;
    int rises;
    logic [31:0] got;

    // Without the enable
    reg_write(IRQ_ENABLE, 32'h8);
    expect_quiet(SMP, "fifo_overflow setup");
    rises = irq_rises;
    provoke_fifo_overflow(error_low, error_high);
    check_error_rise(SMP, error_low, error_high, 1'b0, rises, "fifo_overflow, enable clear");
    restart_core_clock();
    reg_expect(SMP_ERROR, 32'h4, "SMP_ERROR after the FIFO overflow");
    reg_write(IRQ_ENABLE, 32'hc);
    wait_reg(1);
    expect_equal("reg_irq once the smp enable is set", reg_irq, 1);
    handle_error(SMP, 1'b1, "fifo_overflow handler");

    // With the enable, then the handler while the FIFO keeps overflowing
    expect_quiet(SMP, "fifo_overflow setup");
    rises = irq_rises;
    provoke_fifo_overflow(error_low, error_high);
    check_error_rise(SMP, error_low, error_high, 1'b1, rises, "fifo_overflow, enable set");
    clear_error_source(SMP, 1'b0, "stuck fifo_overflow");
    clear_error_irq(SMP, 1'b0, 1'b0, "stuck fifo_overflow");
    reg_expect_masked(STATUS, 32'h10, 32'h10, "STATUS bit 4 with the FIFO still overflowing");
    reg_write(IRQ_ENABLE, 32'h8);
    wait_reg(1);
    expect_equal("reg_irq with the stuck smp bit masked", reg_irq, 0);
    clear_error_irq(SMP, 1'b1, 1'b0, "stuck fifo_overflow, masked");
    rises = irq_rises;
    wait_ns(3000.0);
    reg_expect_masked(IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS bit 2 while the FIFO keeps overflowing");
    reg_expect_masked(STATUS, 32'h10, 32'h10, "STATUS bit 4 while the FIFO keeps overflowing");
    if (irq_rises != rises || reg_irq !== 1'b0) fail("reg_irq rose while the stuck smp bit was masked");
    progress("DR-22 case 2: fifo_overflow stays set with core_clk stopped, IRQ_STATUS bit 2 cleared and masked, reg_irq low");

    // The core interrupt works with the smp source still set
    restart_core_clock();
    reg_read(SMP_ERROR, got);
    if (got[2] !== 1'b1) fail($sformatf("SMP_ERROR 0x%0h lost fifo_overflow", got));
    reg_expect_masked(STATUS, 32'h30, 32'h10, "STATUS with the smp source set and the core quiet");
    error_event(CORE, 1'b1, "orphan_bins with the smp source set and masked");
    handle_error(CORE, 1'b1, "core handler with the smp source set");
    handle_error(SMP, 1'b1, "smp handler once core_clk runs");
    reg_write(IRQ_ENABLE, 32'hc);
  endtask

  // Bins with one missing: bin_gap
  task automatic bin_gap_event(input int window, input bit enabled, input string what);
    realtime limit;
    int rises;
    expect_quiet(CORE, what);
    reg_expect(CORE_ERROR, 32'h0, {what, ": CORE_ERROR before the gap"});
    gap_edge = -1.0;
    rises = irq_rises;
    limit = $realtime + 800000.0;
    while (gap_edge < 0.0 && $realtime < limit) @(negedge core_clk);
    if (gap_edge < 0.0) begin
      fail($sformatf("%s: the bins of window %0d never reached the missing bin", what, window));
      return;
    end
    check_error_rise(CORE, gap_edge, gap_edge + source_allowance(CORE), enabled, rises, what);
  endtask

  // The parts of the run are processes of their own, which keeps each compiled function small
  int error_irq_part = 0;
  int error_irq_declarations = 0;

  initial begin
    wait (error_irq_part == 1);
    error_irq_without_lock();
    error_irq_part = 2;
  end

  initial begin
    wait (error_irq_part == 3);
    error_irq_with_symbols();
    error_irq_part = 4;
  end

  // Cases that need no acquisition, run while the bench waits for one
  task automatic error_irq_without_lock();
    // Identity and the new fields
    progress("error_irq: identity and register fields");
    reg_expect(ID, ID_VALUE, "ID of release 1.1");
    reg_expect(STATUS, 32'h0, "STATUS reset value");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_write(IRQ_ENABLE, 32'hffffffff);
    reg_expect(IRQ_ENABLE, 32'hf, "IRQ_ENABLE holds its four fields");
    reg_write(IRQ_ENABLE, 32'h4);
    reg_expect(IRQ_ENABLE, 32'h4, "IRQ_ENABLE smp_error");
    reg_write(IRQ_ENABLE, 32'h8);
    reg_expect(IRQ_ENABLE, 32'h8, "IRQ_ENABLE core_error");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(IRQ_STATUS, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with nothing set");
    reg_write(STATUS, 32'hffffffff);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones to STATUS");

    // The smp resets come first, since they would lose the acquisition
    progress("error_irq: smp reset with smp_clk stopped and SMP_ERROR set");
    smp_reset_with_clock_stopped();
    progress("error_irq: smp reset alone with both errors set");
    smp_reset_with_errors();

    // Acquire meanwhile: bin_gap needs a window
    generated_gap[0] = 100;
    generated_gap[1] = 100;
    error_irq_declarations = ref_declarations;
    place_burst(40);

    progress("error_irq: core reset alone with both errors set");
    core_reset_with_errors();

    progress("error_irq: reg reset alone with both errors set");
    reg_reset_with_errors();

    progress("error_irq: fe_overrun and orphan_bins at several phases of reg_clk");
    reg_write(IRQ_ENABLE, 32'hc);
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge reg_clk);
      wait_ns(phase * reg_period / 4.0);
      expect_quiet(SMP, "phase sweep");
      error_event(SMP, 1'b1, $sformatf("fe_overrun, phase %0d/4", phase));
      handle_error(SMP, 1'b1, "fe_overrun handler");
      @(posedge reg_clk);
      wait_ns(phase * reg_period / 4.0);
      expect_quiet(CORE, "phase sweep");
      error_event(CORE, 1'b1, $sformatf("orphan_bins, phase %0d/4", phase));
      handle_error(CORE, 1'b1, "orphan_bins handler");
    end

    progress("error_irq: a W1C write of IRQ_STATUS and a rise in the same cycle");
    w1c_meets_rise();

    progress("error_irq: a second error while the first is set");
    reg_write(IRQ_ENABLE, 32'hc);
    second_error(SMP, "fe_overrun twice");
    second_error(CORE, "orphan_bins twice");

    // STATUS is read-only with both bits set
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h30, "STATUS after writing 0 with both errors set");
    reg_write(STATUS, 32'hffffffff);
    reg_expect(STATUS, 32'h30, "STATUS after writing ones with both errors set");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing STATUS");
    expect_equal("reg_irq after writing STATUS", reg_irq, 0);
    handle_error(SMP, 1'b1, "smp handler after the second error");
    handle_error(CORE, 1'b1, "core handler after the second error");

    progress("error_irq: FIFO overflow with core_clk stopped (DR-22 case 2)");
    stuck_fifo_overflow();

  endtask

  // bin_gap, DR-20 and DR-22 case 1, which need windows
  task automatic error_irq_with_symbols();
    int rises;
    logic [31:0] got;
    realtime ack_edge;
    int cycles;

    // The cases above must end before the first window
    if (ref_markers > 0) fail("the first window started before the cases without a lock had ended");
    reg_expect(ERROR, 32'h0, "ERROR before the acquisition");

    // bin_gap with the enable set, then cleared between symbols (DR-20)
    progress("error_irq: acquisition, then bin 100 of window 0 missing");
    await_declaration(error_irq_declarations, "error_irq");
    reg_write(IRQ_STATUS, 32'h1);
    reg_write(IRQ_ENABLE, 32'hc);
    bin_gap_event(0, 1'b1, "bin_gap in window 0, enable set");
    await_bins_done(200.0);
    wait_core(400);
    if (sending || symbol_queue.size() > 0) fail("DR-20: bins pending when CORE_ERROR is cleared");
    progress("error_irq: CORE_ERROR cleared between symbols (DR-20)");
    handle_error(CORE, 1'b1, "DR-20 handler between symbols");
    rises = irq_rises;
    for (int n = 0; n < 30; n++) begin
      reg_read(STATUS, got);
      if (got[5] !== 1'b0) begin
        fail($sformatf("DR-20: STATUS 0x%0h after CORE_ERROR was cleared between symbols", got));
        break;
      end
    end
    reg_expect_masked(IRQ_STATUS, 32'h8, 32'h0, "DR-20: IRQ_STATUS between symbols");
    if (irq_rises != rises || reg_irq !== 1'b0) fail("DR-20: reg_irq rose between symbols");

    // bin_gap without the enable, then core_clk stopped with it pending (DR-22 case 1)
    progress("error_irq: bin 100 of window 1 missing, core enable clear");
    reg_write(IRQ_ENABLE, 32'h4);
    bin_gap_event(1, 1'b0, "bin_gap in window 1, enable clear");
    reg_write(IRQ_ENABLE, 32'hc);
    wait_reg(1);
    expect_equal("reg_irq once the core enable is set", reg_irq, 1);
    await_bins_done(200.0);
    fe_run = 1'b0;
    wait_ns(2000.0);
    if (fft_expect.size() > 0) fail("samples pending when core_clk stops");
    progress("error_irq: core_clk stopped with bin_gap pending (DR-22 case 1)");
    fft_deadline_off = 1'b1;
    @(negedge core_clk);
    core_run = 1'b0;
    wait_reg(4);

    // The source write times out, the IRQ_STATUS bit still clears
    reg_write_then_read(CORE_ERROR, 32'h7, STATUS, got, ack_edge, cycles);
    if (cycles < 62 || cycles > 66) fail($sformatf("DR-22 case 1: CORE_ERROR write with core_clk stopped took %0d cycles", cycles));
    if (got[5] !== 1'b1 || got[3] !== 1'b1)
      fail($sformatf("DR-22 case 1: STATUS 0x%0h after the timed-out write, expected core error and core bridge busy", got));
    clear_error_irq(CORE, 1'b1, 1'b0, "DR-22 case 1");
    reg_write(IRQ_ENABLE, 32'h4);
    reg_expect_masked(IRQ_STATUS, 32'h8, 32'h0, "DR-22 case 1: IRQ_STATUS bit 3 with core_clk stopped");

    // The smp interrupt still works
    expect_quiet(SMP, "DR-22 case 1");
    error_event(SMP, 1'b1, "fe_overrun with core_clk stopped");
    handle_error(SMP, 1'b1, "smp handler with core_clk stopped");
    reg_expect_masked(STATUS, 32'h20, 32'h20, "DR-22 case 1: STATUS bit 5 with core_clk stopped");
    reg_expect_masked(IRQ_STATUS, 32'h8, 32'h0, "DR-22 case 1: IRQ_STATUS bit 3 with core_clk stopped");
    progress("DR-22 case 1: IRQ_STATUS bit 3 cleared and reg_irq low with core_clk stopped, the smp interrupt still raised");

    // A core reset with core_clk still stopped clears CORE_ERROR: STATUS bit 5 falls and nothing is set
    rises = irq_rises;
    core_rst_n = 1'b0;
    wait_reg(6);
    reg_expect_masked(STATUS, 32'h33, 32'h02, "DR-22 case 1: STATUS during a core reset with core_clk stopped");
    reg_expect_masked(IRQ_STATUS, 32'h8, 32'h0, "DR-22 case 1: IRQ_STATUS bit 3 during the core reset");
    core_run = 1'b1;
    wait_ns(200.0);
    release_reset(CORE);
    wait_flags_clear();
    reg_expect(CORE_ERROR, 32'h0, "DR-22 case 1: CORE_ERROR after the core reset");
    reg_expect(STATUS, 32'h0, "DR-22 case 1: STATUS after the core reset");
    if (irq_rises != rises) fail("DR-22 case 1: reg_irq rose over the core reset");
    reg_write(ERROR, 32'h7);
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
    fft_deadline_off = 1'b0;

  endtask

  task automatic run_error_irq();
    watchdog_ns = 2.0e6;
    power_on_reset();
    start_noise();
    wait_flags_clear();
    measure_fft_delay();

    error_irq_part = 1;
    wait (error_irq_part == 2);
    error_irq_part = 3;
    wait (error_irq_part == 4);

    progress($sformatf("error_irq: %0d latency checks; worst STATUS read at +%0.3f ns (smp) and +%0.3f ns (core), worst reg_irq rise at +%0.3f ns (smp) and +%0.3f ns (core) after the latest error edge",
                       rise_checks, worst_status_ns[SMP], worst_status_ns[CORE], worst_irq_ns[SMP], worst_irq_ns[CORE]));
  endtask

  // Repairs

  string repair_verdicts[$];

  // Start a case with its own budget of printed failures, and return the failure count
  function automatic int begin_case();
    print_failures();
    printed_count = 0;
    est_errors = 0;
    fft_errors = 0;
    return error_count;
  endfunction

  // Estimates of a window against their expected values
  function automatic string window_result(input int window);
    string result;
    result = $sformatf("window %0d (symbol %0d): %0d estimates equal", window, window_symbol[window],
                       est_equal.exists(window) ? est_equal[window] : 0);
    if (est_differ.exists(window))
      result = {result, $sformatf(", %0d differ (bins %0d to %0d)", est_differ[window], est_differ_first[window],
                                  est_differ_last[window])};
    return result;
  endfunction

  // Print a check's verdict from the failures counted since it began
  function automatic void repair_verdict(input string what, input int errors_before);
    string verdict;
    print_failures();
    verdict = error_count == errors_before ? "PASS" : $sformatf("FAIL (%0d failed checks)", error_count - errors_before);
    progress($sformatf("repairs: %s: %s", what, verdict));
    repair_verdicts.push_back({what, ": ", verdict});
  endfunction

  // Place a burst and wait for its declaration
  task automatic acquire(input string what);
    int declarations;
    declarations = ref_declarations;
    place_burst(40);
    await_declaration(declarations, what);
  endtask

  task automatic await_window_start(input int window, input real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (window_count <= window && $realtime < limit) wait_ns(1000.0);
    if (window_count <= window) fail($sformatf("window %0d did not start", window));
  endtask

  task automatic await_window_complete(input int window, input real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!window_complete_edge.exists(window) && $realtime < limit) wait_ns(1000.0);
    if (!window_complete_edge.exists(window)) fail($sformatf("window %0d did not complete", window));
  endtask

  // Wait until the bins of a window have been sent and their estimates judged
  task automatic await_window_bins(input int window, input real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!window_bins_done.exists(window) && $realtime < limit) wait_core(64);
    if (!window_bins_done.exists(window)) fail($sformatf("the bins of window %0d were not sent", window));
    await_bins_done(limit_us);
  endtask

  // Reset every domain and start the noise again, with no burst left from the last epoch
  task automatic restart_domains();
    while (sending) wait_core(16);
    symbol_queue.delete();
    burst_count = 0;
    power_on_reset();
    start_noise();
    wait_flags_clear();
  endtask

  // A reg reset after a declaration leaves IRQ_STATUS.acquired clear
  task automatic reg_reset_after_declaration(input int declaration);
    real widths[3] = '{20.0, 120.0, 220.0};
    logic [31:0] got;
    logic [31:0] seen;
    int rises;
    int errors;
    string what;
    what = $sformatf("reg reset after declaration %0d", declaration);
    errors = begin_case();
    reg_expect_masked(IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS.acquired before the reset"});
    clear_w1c(IRQ_STATUS, 32'h1, {what, ": IRQ_STATUS.acquired"});
    foreach (widths[n]) begin
      // Pulse the pin between reg_clk edges, the smp and core domains running on
      @(negedge reg_clk);
      #(reg_period / 8.0);
      reg_rst_n = 1'b0;
      wait_ns(widths[n]);
      reg_rst_n = 1'b1;
      wait_first_accepting(REG);

      // Read IRQ_STATUS for 20 cycles with the acquired interrupt enabled
      rises = irq_rises;
      reg_write(IRQ_ENABLE, 32'h1);
      seen = 32'h0;
      for (int k = 0; k < 4; k++) begin
        reg_read(IRQ_STATUS, got);
        seen |= got;
        wait_reg(4);
      end
      if (seen[0] !== 1'b0)
        fail($sformatf("%s of %0.0f ns: IRQ_STATUS read 0x%0h with no declaration since the reset", what, widths[n], seen));
      if (irq_rises != rises || reg_irq !== 1'b0)
        fail($sformatf("%s of %0.0f ns: reg_irq rose with IRQ_ENABLE.acquired set and no declaration", what, widths[n]));
      reg_write(IRQ_ENABLE, 32'h0);
      progress($sformatf("%s: %0.0f ns pulse, IRQ_STATUS reads 0x%0h after it, reg_irq rose %0d times", what, widths[n], seen,
                         irq_rises - rises));
    end
    repair_verdict($sformatf("IRQ_STATUS.acquired after reg resets, declaration %0d", declaration), errors);
  endtask

  // A core reset discards the loop update that waits in the sample domain
  // Symbols 0 and 1 carry continual pilots of opposite sign, so symbol 1 sends
  // d of about half a turn for the marker of symbol 3. The core reset comes in
  // window 2, and the reference, which applies no update, must still match at symbol 3.
  task automatic update_at_core_reset();
    int first;
    int d;
    int errors;
    int marker_k;
    int want_i;
    int want_q;
    bit found;
    realtime limit;
    realtime reset_at;

    first = window_count;
    pilot_amplitude[first] = 9000;
    pilot_amplitude[first + 1] = -9000;
    d = generated_cpe(first + 1, first);
    errors = begin_case();
    if (d == 0) fail("loop update case: symbol 1 would send d = 0");

    // Wait for the update of symbol 1
    await_window_bins(first + 1, 1200.0);
    reg_expect(CPE, 32'(d), "loop update case: CPE after symbol 1");
    progress($sformatf("loop update case: window %0d (symbol 1) sent d = %0d for the marker of window %0d", first + 1, d,
                       first + 3));

    // Pulse the core reset inside window 2
    await_window_start(first + 2, 600.0);
    wait_ns(20000.0);
    reset_at = $realtime;
    core_rst_n = 1'b0;
    wait_ns(50.0);
    release_reset(CORE);
    progress($sformatf("loop update case: core_rst_n low for %0.1f ns in window %0d", $realtime - reset_at, first + 2));
    wait_flags_clear();

    // Take the reference's marker sample of symbol 3
    marker_k = ref_timing_p + BODY_OFFSET + 3 * SYMBOL_SAMPLES;
    limit = $realtime + 600000.0;
    while (fe_next <= marker_k && $realtime < limit) @(posedge smp_clk);
    found = 1'b0;
    foreach (fft_expect[n]) begin
      if (fft_expect[n].k == marker_k && fft_expect[n].epoch == smp_epoch && fft_expect[n].start) begin
        want_i = fft_expect[n].sample_i;
        want_q = fft_expect[n].sample_q;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("loop update case: the reference has no marker at k=%0d", marker_k));
    end else begin
      // Compare it with the sample that leaves with fft_start
      while (!(fft_valid === 1'b1 && fft_start === 1'b1) && $realtime < limit) @(negedge core_clk);
      if (int'($signed(fft_i)) != want_i || int'($signed(fft_q)) != want_q)
        fail($sformatf("loop update case: the marker sample k=%0d left as (%0d, %0d), the reference without the update gives (%0d, %0d)",
                       marker_k, $signed(fft_i), $signed(fft_q), want_i, want_q));
      progress($sformatf("loop update case: marker of window %0d (symbol 3, k=%0d) left as (%0d, %0d), reference (%0d, %0d)",
                         first + 3, marker_k, $signed(fft_i), $signed(fft_q), want_i, want_q));
    end
    reg_expect(PHASE_TRIM, 32'h0, "loop update case: PHASE_TRIM after the marker of symbol 3");
    reg_expect(OFFSET_WORD, ref_new_offset, "loop update case: OFFSET_WORD after the marker of symbol 3");
    repair_verdict("loop update pending at a core reset", errors);
  endtask

  // Interpolator cases around aborted symbols
  localparam int ABORT_FOLLOWED = 0;
  localparam int ABORT_ALONE = 1;
  localparam int WHOLE_SYMBOL = 2;
  localparam int WHOLE_THEN_CUT = 3;

  typedef struct {
    int kind;
    bit odd;
    int gap;
    int idle;
  } interp_case_t;

  function automatic interp_case_t interp_case(input int kind, input bit odd, input int gap, input int idle);
    interp_case_t entry;
    entry.kind = kind;
    entry.odd = odd;
    entry.gap = gap;
    entry.idle = idle;
    return entry;
  endfunction

  function automatic string parity(input int symbol);
    return symbol % 2 == 1 ? "odd" : "even";
  endfunction

  // Send a window cut at a missing bin, then the next window from bin 0 after some idle cycles
  task automatic cut_and_follow(input int window, input int gap, input int idle);
    int errors;
    await_window_complete(window + 1, 1000.0);
    reg_write(CORE_ERROR, 32'h7);
    errors = begin_case();
    schedule_window(window, core_cycle + 4, gap);
    symbol_queue[$].cut = 1'b1;
    symbol_queue[$].idle_after = idle;
    schedule_window(window + 1, core_cycle + 4, -1);
    await_window_bins(window + 1, 200.0);
    reg_expect_masked(CORE_ERROR, 32'h1, 32'h1, $sformatf("CORE_ERROR.bin_gap after window %0d was cut", window));
    progress($sformatf("cut at bin %0d: %s", gap, window_result(window)));
    progress($sformatf("bin 0 %0d cycles after the missing bin: %s", idle, window_result(window + 1)));
    repair_verdict($sformatf("estimates around an abort at bin %0d and a new %s symbol from bin 0 after %0d idle cycles",
                             gap, parity(window_symbol[window + 1]), idle), errors);
  endtask

  // Send a window with a partner up to a missing bin, with no bin after it
  task automatic cut_alone(input int window, input int gap);
    int errors;
    string half;
    await_window_complete(window, 1000.0);
    reg_write(CORE_ERROR, 32'h7);
    errors = begin_case();
    half = gap <= 1538 ? "upper" : "lower";

    // Keep the estimate of the half's first grid point for the progress line
    watch_window = window;
    watch_bin = gap <= 1538 ? 4 : 2559;
    watch_seen = 1'b0;
    schedule_window(window, core_cycle + BIN_DELAY, gap);
    symbol_queue[$].cut = 1'b1;
    await_window_bins(window, 200.0);
    reg_expect_masked(CORE_ERROR, 32'h1, 32'h1, $sformatf("CORE_ERROR.bin_gap after bin %0d of window %0d", gap, window));
    if (!watch_seen)
      fail($sformatf("window %0d: the estimate of bin %0d was not compared", window, watch_bin));
    else
      progress($sformatf("bin %0d missing, bin %0d (m = %0d) the first grid point: expected %0d %0d, got %0d %0d; %s", gap,
                         watch_bin, watch_bin <= 1538 ? watch_bin + 1537 : watch_bin - 2558, watch_want_i, watch_want_q,
                         watch_got_i, watch_got_q, window_result(window)));
    watch_window = -1;
    repair_verdict($sformatf("estimates before a missing bin %0d at the start of the %s half of an %s symbol, TAPS %0d", gap,
                             half, parity(window_symbol[window]), taps), errors);
  endtask

  // Send a whole window, the next one from bin 0 in the cycle after its last bin up to a missing bin, then a third
  // The cut symbol stops while the whole symbol's last own points still wait on the queue, so the first grid
  // point of its upper half must wait for them rather than shift past them.
  task automatic whole_then_cut(input int window, input int gap, input int idle);
    int errors;
    await_window_complete(window + 2, 1600.0);
    reg_write(CORE_ERROR, 32'h7);
    errors = begin_case();

    // Keep the estimate of the cut symbol's first grid point for the progress line
    watch_window = window + 1;
    watch_bin = 4;
    watch_seen = 1'b0;
    schedule_window(window, core_cycle + 4, -1);
    schedule_window(window + 1, core_cycle + 4, gap);
    symbol_queue[$].cut = 1'b1;
    symbol_queue[$].idle_after = idle;
    schedule_window(window + 2, core_cycle + 4, -1);
    await_window_bins(window + 2, 200.0);
    reg_expect_masked(CORE_ERROR, 32'h1, 32'h1, $sformatf("CORE_ERROR.bin_gap after window %0d was cut", window + 1));
    progress($sformatf("whole symbol before the cut one: %s", window_result(window)));
    if (!watch_seen)
      fail($sformatf("window %0d: the estimate of bin 4 was not compared", window + 1));
    else
      progress($sformatf("bin 0 in the next cycle, bin %0d missing, bin 4 (m = 1541) the first grid point: expected %0d %0d, got %0d %0d; %s",
                         gap, watch_want_i, watch_want_q, watch_got_i, watch_got_q, window_result(window + 1)));
    progress($sformatf("bin 0 %0d cycles after the missing bin: %s", idle, window_result(window + 2)));
    watch_window = -1;
    repair_verdict($sformatf("estimates of an %s symbol that starts in the cycle after a whole one and stops at a missing bin %0d, and of the symbol after it",
                             parity(window_symbol[window + 1]), gap), errors);
  endtask

  // Send a whole window with its partner
  task automatic whole_with_partner(input int window);
    int errors;
    await_window_complete(window, 1000.0);
    errors = begin_case();
    schedule_window(window, core_cycle + BIN_DELAY, -1);
    await_window_bins(window, 200.0);
    progress($sformatf("whole symbol with its partner: %s of %0d", window_result(window), USED_BINS));
    if (!est_equal.exists(window) || est_equal[window] != USED_BINS) fail($sformatf("window %0d not checked in full", window));
    repair_verdict($sformatf("estimates of a whole %0s symbol with a partner", parity(window_symbol[window])), errors);
  endtask

  // Send a whole window that no case takes, so that the next window has a partner
  task automatic send_between(input int window);
    await_window_complete(window, 1000.0);
    schedule_window(window, core_cycle + BIN_DELAY, -1);
    await_window_bins(window, 200.0);
    progress($sformatf("whole symbol between the cases: %s", window_result(window)));
  endtask

  // Estimates of aborted symbols and of the symbols that follow them
  // Windows with a partner are checked against the interpolation rule at the bench's TAPS. Each case takes
  // the next window with a partner whose symbol has the parity that it needs, except the case that sends a
  // whole symbol first, which takes the window before a symbol of its parity.
  task automatic interpolation_after_aborts();
    interp_case_t cases[$];
    interp_case_t chosen;
    int first;
    int window;
    int symbol;
    int pick;
    int sent;
    int errors_all;
    bit partner;
    int upper_last[2];
    int lower_last[2];

    // An odd symbol that follows a whole one at once and stops after the first grid point of its upper half
    cases.push_back(interp_case(WHOLE_THEN_CUT, 1'b1, 8, 0));

    // Abort points across the upper half and one in the lower half, with bin 0 after each idle count
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b1, 900, 0));
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b1, 1, 1));
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b1, 1538, 5));
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b0, 1500, 11));
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b0, 300, 0));
    cases.push_back(interp_case(ABORT_FOLLOWED, 1'b0, 3000, 0));

    // Missing bins over the first three grid points of each half (bins 4 to 12 and 2559 to 2567)
    // At two taps the first grid point of a half is loaded alone, so one missing bin per half is enough there.
    // Fewer abort cases keep that run short, since sign-off repeats it for gate-level runs and mutants.
    upper_last = '{12, 12};
    lower_last = '{2567, 2567};
    if (taps > 2) begin
      cases.push_back(interp_case(ABORT_FOLLOWED, 1'b1, 300, 11));
      cases.push_back(interp_case(ABORT_FOLLOWED, 1'b0, 1, 5));
      cases.push_back(interp_case(ABORT_FOLLOWED, 1'b0, 1538, 1));
    end else begin
      upper_last = '{4, 5};
      lower_last = '{2560, 2559};
    end
    for (int odd = 1; odd >= 0; odd--) begin
      for (int gap = 5; gap <= upper_last[odd]; gap++) cases.push_back(interp_case(ABORT_ALONE, odd, gap, 0));
      for (int gap = 2560; gap <= lower_last[odd]; gap++) cases.push_back(interp_case(ABORT_ALONE, odd, gap, 0));
      cases.push_back(interp_case(WHOLE_SYMBOL, odd, -1, 0));
    end
    watchdog_ns = $realtime + real'(2 * cases.size() + 12) * SYMBOL_SAMPLES * 4.0 * smp_period;
    progress($sformatf("repairs: %0d interpolator cases, watchdog at %0.0f ns", cases.size(), watchdog_ns));

    errors_all = error_count;
    first = window_count;
    await_window_start(first, 200.0);
    if (window_symbol[first] != 0 || !window_first[first]) fail($sformatf("window %0d is not the first symbol 0", first));

    // Give each window to the first case that fits it, or send it whole
    window = first;
    sent = 0;
    while (cases.size() > 0 && sent < 200) begin
      await_window_start(window, 1000.0);
      symbol = window_symbol[window];
      partner = stored_valid && !window_first[window] && symbol != 0 && stored_symbol == symbol - 1;
      pick = -1;
      foreach (cases[n]) begin
        if (pick < 0 && cases[n].kind == WHOLE_THEN_CUT) begin
          if (cases[n].odd != symbol % 2 && symbol < 51) pick = n;
        end else if (pick < 0 && partner && cases[n].odd == symbol % 2 && (cases[n].kind != ABORT_FOLLOWED || symbol < 52)) begin
          pick = n;
        end
      end
      if (pick < 0) begin
        send_between(window);
        window++;
      end else begin
        chosen = cases[pick];
        cases.delete(pick);
        case (chosen.kind)
          ABORT_FOLLOWED: begin
            cut_and_follow(window, chosen.gap, chosen.idle);
            window += 2;
          end
          ABORT_ALONE: begin
            cut_alone(window, chosen.gap);
            window++;
          end
          WHOLE_THEN_CUT: begin
            whole_then_cut(window, chosen.gap, chosen.idle);
            window += 3;
          end
          default: begin
            whole_with_partner(window);
            window++;
          end
        endcase
      end
      sent++;
    end
    if (cases.size() > 0) fail($sformatf("%0d interpolator cases found no window", cases.size()));
    progress($sformatf("repairs: interpolator cases took windows %0d to %0d", first, window - 1));
    repair_verdict("interpolator around aborted symbols", errors_all);
  endtask

  // Assert smp_rst_n at a time after the rising core_clk edge of a cycle that carries a sample
  task automatic smp_reset_in_sample_cycle(input bit marker, input real after_edge, input real width, inout int hits);
    realtime limit;
    limit = $realtime + (marker ? 600000.0 : 20000.0);
    do begin
      @(posedge core_clk);
      #0.001;
    end while (!(fft_valid === 1'b1 && (!marker || fft_start === 1'b1)) && $realtime < limit);
    if (fft_valid !== 1'b1) begin
      fail($sformatf("no %s on fft_* for the smp reset", marker ? "marker" : "sample"));
      return;
    end
    wait_ns(after_edge - 0.001);
    if (fft_valid === 1'b1 && (!marker || fft_start === 1'b1)) hits++;
    smp_rst_n = 1'b0;
    wait_ns(width);
    release_reset(SMP);
    wait_first_accepting(SMP);
  endtask

  // smp resets between core_clk edges while samples leave: the FFT port changes only at edges
  task automatic smp_resets_between_core_edges();
    real leads[8] = '{0.01, 0.03, 0.05, 0.08, 0.1, 0.15, 0.2, 0.3};
    real after_edge;
    int errors;
    int misses;
    int marker_hits;
    int hits;
    errors = begin_case();
    misses = edge_misses;
    edge_watch = 1'b1;

    // Reset in the cycle of a marker, 50 ps before the next edge
    marker_hits = 0;
    smp_reset_in_sample_cycle(1'b1, core_period - 0.05, 20.0, marker_hits);
    progress($sformatf("smp reset 50 ps before the core_clk edge that ends a marker cycle: %0d port changes off the edges",
                       edge_misses - misses));
    wait_ns(2000.0);

    // Reset in sample cycles, just before the next edge and at random phases
    hits = 0;
    for (int n = 0; n < 16; n++) begin
      after_edge = n < 8 ? core_period - leads[n] : core_period * real'(1 + mix(n, 11) % 98) / 100.0;
      smp_reset_in_sample_cycle(1'b0, after_edge, 10.0 + 40.0 * (n % 3), hits);
      wait_ns(1500.0);
    end
    edge_watch = 1'b0;
    if (marker_hits != 1 || hits != 16)
      fail($sformatf("smp resets: %0d of 1 met fft_start high and %0d of 16 met fft_valid high", marker_hits, hits));
    progress($sformatf("%0d smp resets in cycles with fft_valid high: %0d changes of fft_valid or fft_start off the rising core_clk edges",
                       marker_hits + hits, edge_misses - misses));
    repair_verdict("FFT port outputs at smp resets between core_clk edges", errors);
  endtask

  task automatic run_repairs();
    watchdog_ns = 9.0e6;
    partner_check = 1'b1;
    power_on_reset();
    start_noise();
    wait_flags_clear();

    progress("repairs: reg resets after one and after two declarations");
    acquire("repairs declaration 1");
    reg_reset_after_declaration(1);
    reg_write(CTRL, 32'h1);
    ref_acquire = 1'b1;
    acquire("repairs declaration 2");
    reg_reset_after_declaration(2);

    progress("repairs: core reset with a loop update pending");
    update_at_core_reset();

    progress("repairs: interpolator around aborted symbols");
    restart_domains();
    bins_auto = 1'b0;
    acquire("repairs interpolation");
    interpolation_after_aborts();

    progress("repairs: smp resets between core_clk edges");
    smp_resets_between_core_edges();

    foreach (repair_verdicts[n]) $display("summary: %s", repair_verdicts[n]);
  endtask

// Register port
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        smp_in_reset,
  input  logic        core_in_reset,
  input  logic        smp_declared,
  input  logic        smp_error_any,
  input  logic        core_error_any,

  output logic        smp_req,
  output logic        smp_we,
  output logic [5:0]  smp_addr,
  output logic [31:0] smp_wdata,
  input  logic        smp_ack,
  input  logic [31:0] smp_rdata,

  output logic        core_req,
  output logic        core_we,
  output logic [5:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4753_0101;

  logic [1:0]  flag_sync;
  logic [1:0]  flag_seen;
  logic [1:0]  ack_sync;
  logic [1:0]  go;
  logic [1:0]  load;
  logic [1:0]  raise;
  logic [1:0]  loaded;
  logic [1:0]  far_req;
  logic [1:0]  returning;
  logic [1:0]  far_we;
  logic [5:0]  far_addr [2];
  logic [31:0] far_wdata [2];
  logic [31:0] far_rdata [2];
  logic [1:0]  stale;

  logic        declared_sync;
  logic        declared_last;
  logic        declared_seen;
  logic [1:0]  far_error_sync;
  logic [1:0]  far_error_last;

  logic        start;
  logic        start_far;
  logic        start_local;
  logic        start_target;
  logic        pending;
  logic        launched;
  logic        target;
  logic [5:0]  timer;
  logic        answer;
  logic        abandon;
  logic        time_out;
  logic        refuse;
  logic        complete;
  logic [31:0] complete_data;

  logic [2:0]  error;
  logic [2:0]  error_set;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_set;
  logic [3:0]  irq_status_next;
  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic        local_write;

  // Synchronize the far flags, answers and declarations
  // The flag and answer synchronizers are left out of the reg reset, because
  // the bridge handshakes below run through it. They hold true values at
  // release, since the release comes two reg_clk edges after the pin rises.
  sync_bit u_smp_flag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (smp_in_reset),
    .q     (flag_sync[0])
  );

  sync_bit u_core_flag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (flag_sync[1])
  );

  sync_bit u_smp_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (smp_ack),
    .q     (ack_sync[0])
  );

  sync_bit u_core_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync[1])
  );

  sync_bit u_declared_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (smp_declared),
    .q     (declared_sync)
  );

  // Delay the declaration toggle
  // The declaration synchronizer and these copies stay out of the reg reset,
  // because copies cleared by it would take the toggle's level after the
  // release and show a declaration that did not happen.
  always_ff @(posedge clk) begin
    declared_last <= declared_sync;
    declared_seen <= declared_last;
  end

  // Synchronize the far error summaries
  // Like the flag and answer synchronizers, these are left out of the reg
  // reset, so that STATUS shows the far value from the first access after a
  // reg reset.
  sync_bit u_smp_error_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (smp_error_any),
    .q     (far_error_sync[0])
  );

  sync_bit u_core_error_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_error_any),
    .q     (far_error_sync[1])
  );

  assign flag_seen = flag_sync;

  assign far_rdata[0] = smp_rdata;
  assign far_rdata[1] = core_rdata;

  // Decode a new access
  assign start        = reg_req & ~pending & ~reg_ack;
  assign start_far    = start & (reg_addr[7] ^ reg_addr[6]);
  assign start_local  = start & ~(reg_addr[7] ^ reg_addr[6]);
  assign start_target = reg_addr[7];

  // Finish a far access
  assign answer   = pending & launched & ~flag_seen[target] & far_req[target] & ack_sync[target];
  assign abandon  = pending & flag_seen[target];
  assign time_out = pending & ~flag_seen[target] & ~answer & (timer == 6'd62);
  assign refuse   = start_far & (flag_seen[start_target] | stale[start_target]);
  assign complete = start_local | refuse | answer | abandon | time_out;

  always_comb begin
    if (start_local) begin
      complete_data = reg_we ? 32'd0 : local_rdata;
    end else if (answer) begin
      complete_data = far_we[target] ? 32'd0 : far_rdata[target];
    end else begin
      complete_data = 32'd0;
    end
  end

  // Track the open far access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 1'b0;
      launched <= 1'b0;
      target   <= 1'b0;
      timer    <= '0;
    end else if (start_far & ~refuse) begin
      pending  <= 1'b1;
      launched <= 1'b0;
      target   <= start_target;
      timer    <= '0;
    end else if (pending) begin
      pending  <= ~(answer | abandon | time_out);
      launched <= launched | raise[target];
      timer    <= timer + 1'b1;
    end
  end

  // Drive the host port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= complete;
      reg_rdata <= complete_data;
    end
  end

  // Run the near end of each bridge
  // The handshake flops have no reset, so a reg reset abandons the access but
  // not its handshake. The request stays up until the far end answers or is
  // seen in reset, and the next one rises only after that answer has fallen,
  // so a far end stopped while holding a request never sees its fields change
  // and no access takes an answer to a request it did not raise. The fields
  // load one cycle before the request rises, so that a reset asserted at either
  // edge cannot raise a request over fields loaded in part.
  for (genvar b = 0; b < 2; b++) begin : g_bridge
    assign go[b]    = pending & (target == b) & ~flag_seen[b];
    assign load[b]  = go[b] & ~loaded[b] & ~far_req[b] & ~returning[b];
    assign raise[b] = go[b] & loaded[b] & ~far_req[b];

    always_ff @(posedge clk) begin
      loaded[b] <= load[b];
      if (far_req[b]) begin
        far_req[b]   <= ~(flag_seen[b] | ack_sync[b]);
        returning[b] <= flag_seen[b] | ack_sync[b];
      end else begin
        far_req[b]   <= raise[b];
        returning[b] <= returning[b] & ack_sync[b];
      end
    end

    // Mark the domain busy from a time-out to the end of the handshake
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale[b] <= 1'b0;
      end else if (time_out & (target == b)) begin
        stale[b] <= 1'b1;
      end else if (~far_req[b] & ~returning[b]) begin
        stale[b] <= 1'b0;
      end
    end

    // Hold the address and data from load to the end of the handshake
    always_ff @(posedge clk) begin
      if (load[b]) begin
        far_we[b]    <= reg_we;
        far_addr[b]  <= reg_addr[5:0];
        far_wdata[b] <= reg_wdata;
      end
    end
  end

  assign smp_req    = far_req[0];
  assign smp_we     = far_we[0];
  assign smp_addr   = far_addr[0];
  assign smp_wdata  = far_wdata[0];
  assign core_req   = far_req[1];
  assign core_we    = far_we[1];
  assign core_addr  = far_addr[1];
  assign core_wdata = far_wdata[1];

  // Read the reg-domain registers
  always_comb begin
    case (reg_addr)
      8'h00:   local_rdata = ID_VALUE;
      8'h01:   local_rdata = {29'd0, error};
      8'h02:   local_rdata = {26'd0, far_error_sync, stale, flag_sync};
      8'h03:   local_rdata = {28'd0, irq_enable};
      8'h04:   local_rdata = {28'd0, irq_status};
      8'h05:   local_rdata = scratch;
      default: local_rdata = 32'd0;
    endcase
  end

  assign local_write = start_local & reg_we;

  // Collect error and interrupt events
  assign error_set[0] = (refuse & flag_seen[start_target]) | abandon;
  assign error_set[1] = time_out;
  assign error_set[2] = refuse & ~flag_seen[start_target];

  // The smp reset clears the declaration toggle together with raising its
  // flag, and either may cross a cycle first. The change is taken one cycle
  // late so that the flag, set by then, hides a toggle cleared by the reset.
  assign irq_status_set[0] = (declared_last ^ declared_seen) & ~flag_sync[0];
  assign irq_status_set[1] = |error_set;

  // A far error summary rising against its one-cycle-delayed copy
  assign irq_status_set[3:2] = far_error_sync & ~far_error_last;

  // Write the reg-domain registers
  always_comb begin
    irq_enable_next = irq_enable;
    irq_status_next = irq_status | irq_status_set;
    if (local_write && reg_addr == 8'h03) begin
      irq_enable_next = reg_wdata[3:0];
    end
    if (local_write && reg_addr == 8'h04) begin
      irq_status_next = (irq_status & ~reg_wdata[3:0]) | irq_status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error       <= '0;
      irq_enable  <= '0;
      irq_status  <= '0;
      scratch     <= '0;
      far_error_last <= '0;
      reg_irq     <= 1'b0;
    end else begin
      if (local_write && reg_addr == 8'h01) begin
        error <= (error & ~reg_wdata[2:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      if (local_write && reg_addr == 8'h05) begin
        scratch <= reg_wdata;
      end
      irq_enable  <= irq_enable_next;
      irq_status  <= irq_status_next;
      far_error_last <= far_error_sync;
      reg_irq     <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule

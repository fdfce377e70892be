// Sample-domain registers
module smp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        acquire,
  output logic [31:0] threshold,
  input  logic        sync_searching,
  input  logic        sync_locked,
  input  logic        sync_declared,
  input  logic [5:0]  last_symbol,
  input  logic [36:0] peak_metric,
  input  logic [15:0] theta,
  input  logic [31:0] offset_word,
  input  logic [15:0] trim,
  input  logic        fe_overrun,
  input  logic        cpe_late,
  input  logic        fifo_overflow,
  output logic        locked,
  output logic        declared,
  output logic        error_any
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] SYNC_THRESHOLD = 6'h01;
  localparam logic [5:0] SYNC_STATUS = 6'h02;
  localparam logic [5:0] PEAK_METRIC = 6'h03;
  localparam logic [5:0] CFO_ANGLE = 6'h04;
  localparam logic [5:0] OFFSET_WORD = 6'h05;
  localparam logic [5:0] PHASE_TRIM = 6'h06;
  localparam logic [5:0] SMP_ERROR = 6'h07;
  localparam logic [5:0] SMP_SCRATCH = 6'h08;

  logic write;

  assign write = bus_req & bus_we;

  // Pulse acquire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire <= 1'b0;
    end else begin
      acquire <= write & (bus_addr == CTRL) & bus_wdata[0];
    end
  end

  // Write the RW registers
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 32'h0100_0000;
      scratch <= '0;
    end else if (write) begin
      if (bus_addr == SYNC_THRESHOLD) begin
        threshold <= bus_wdata;
      end
      if (bus_addr == SMP_SCRATCH) begin
        scratch <= bus_wdata;
      end
    end
  end

  // Set and clear the error bits, the hardware set winning
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  logic [2:0] error_next;

  assign error_set = {fifo_overflow, cpe_late, fe_overrun};
  assign error_clear = (write & (bus_addr == SMP_ERROR)) ? bus_wdata[2:0] : 3'b000;
  assign error_next = error_set | (error & ~error_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // Summarize the error bits for the register port's interrupt
  // A flop, not a gate, drives the crossing, so that the reg-domain
  // synchronizer never samples a glitch. It loads the OR of the next error
  // value and so follows the error bits at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_any <= 1'b0;
    end else begin
      error_any <= |error_next;
    end
  end

  // The summary holds the OR of the error bits after every edge, so that it
  // follows them at the same edge (design review DR-20)
  always @(posedge clk) begin
    if (rst_n) begin
      assert (error_any == |error) else $error("error_any differs from the OR of the error bits");
    end
  end

  // Read
  always_comb begin
    case (bus_addr)
      SYNC_THRESHOLD: bus_rdata = threshold;
      SYNC_STATUS:    bus_rdata = {24'd0, last_symbol, sync_searching, sync_locked};
      PEAK_METRIC:    bus_rdata = peak_metric[36:5];
      CFO_ANGLE:      bus_rdata = 32'(signed'(theta));
      OFFSET_WORD:    bus_rdata = offset_word;
      PHASE_TRIM:     bus_rdata = {16'd0, trim};
      SMP_ERROR:      bus_rdata = {29'd0, error};
      SMP_SCRATCH:    bus_rdata = scratch;
      default:        bus_rdata = '0;
    endcase
  end

  // Publish the lock state and the declaration toggle for the interrupt
  assign locked = sync_locked;
  assign declared = sync_declared;

endmodule

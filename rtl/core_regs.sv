// Core-domain registers
module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  input  logic        status_partner,
  input  logic [5:0]  status_symbol,
  input  logic [15:0] status_completed,
  input  logic [15:0] cpe_d,
  input  logic        error_bin_gap,
  input  logic        error_orphan_bins,
  input  logic        error_marker_overflow,
  output logic        error_any
);

  localparam logic [5:0] CORE_STATUS = 6'h00;
  localparam logic [5:0] CPE = 6'h01;
  localparam logic [5:0] CORE_ERROR = 6'h02;
  localparam logic [5:0] CORE_SCRATCH = 6'h03;

  logic write;

  assign write = bus_req & bus_we;

  // Write the scratch register
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write && (bus_addr == CORE_SCRATCH)) begin
      scratch <= bus_wdata;
    end
  end

  // Set and clear the error bits, the hardware set winning
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  logic [2:0] error_next;

  assign error_set = {error_marker_overflow, error_orphan_bins, error_bin_gap};
  assign error_clear = (write && (bus_addr == CORE_ERROR)) ? bus_wdata[2:0] : 3'b000;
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
      CORE_STATUS:  bus_rdata = {status_completed, 8'd0, status_symbol, 1'b0, status_partner};
      CPE:          bus_rdata = 32'(signed'(cpe_d));
      CORE_ERROR:   bus_rdata = {29'd0, error};
      CORE_SCRATCH: bus_rdata = scratch;
      default:      bus_rdata = '0;
    endcase
  end

endmodule

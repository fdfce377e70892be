// Pilot value queue
module pilot_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [1:0]                   push_epoch,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  input  logic                         kill,
  input  logic [1:0]                   kill_epoch,
  output logic                         head_valid,
  output logic                         head_alive,
  output logic [1:0]                   head_epoch,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int CW = $clog2(DEPTH + 1);

  // Keep the pointers one-hot, so that the head is an AND-OR of the entries and
  // no binary decode lies between a pointer and the pop decision that reads it.
  logic [WIDTH-1:0] data [DEPTH];
  logic [1:0]       epoch [DEPTH];
  logic [DEPTH-1:0] alive;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] write_select;
  logic             push_alive;
  logic             pop_now;
  logic             push_now;
  logic             not_full;

  // Read the head
  always_comb begin
    head_alive = 1'b0;
    head_epoch = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_alive = head_alive | (read_select[i] & alive[i]);
      head_epoch = head_epoch | ({2{read_select[i]}} & epoch[i]);
      head_data = head_data | ({WIDTH{read_select[i]}} & data[i]);
    end
  end

  // A full queue has a head, so pop alone decides whether it takes a push
  assign head_valid = (count != '0);
  assign not_full = (count != CW'(DEPTH));
  assign pop_now = pop & head_valid;
  assign push_now = push & (not_full | pop);
  assign push_alive = !(kill && (kill_epoch == push_epoch));

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (pop_now) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push_now) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (push_now && !pop_now) begin
        count <= count + 1'b1;
      end else if (pop_now && !push_now) begin
        count <= count - 1'b1;
      end
    end
  end

  // Mark the entries of an aborted symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_now && write_select[i]) begin
          alive[i] <= push_alive;
        end else if (kill && (epoch[i] == kill_epoch)) begin
          alive[i] <= 1'b0;
        end
      end
    end
  end

  // Store the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        epoch[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_now && write_select[i]) begin
          epoch[i] <= push_epoch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_now && write_select[i]) begin
        data[i] <= push_data;
      end
    end
  end

endmodule

// Derotator
module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_valid,
  input  logic               mark,
  input  logic               first,
  input  logic [5:0]         symbol,
  input  logic [1:0]         seq,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic [15:0]        theta,
  input  logic               cpe_toggle,
  input  logic [1:0]         cpe_seq,
  input  logic [15:0]        cpe_d,
  input  logic               core_in_reset,
  output logic               cpe_late,
  output logic [31:0]        offset_word,
  output logic [15:0]        trim,
  output logic               smp_out_valid,
  output logic [49:0]        smp_out_word
);

  // Synchronize the update toggle and the core reset flag
  logic toggle_sync;
  logic core_reset_sync;
  logic toggle_seen;
  logic toggle_change;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cpe_toggle),
    .q     (toggle_sync)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign toggle_change = toggle_sync ^ toggle_seen;

  // Capture the held update on a toggle change, with no logic ahead of the capture flops
  logic               update_valid;
  logic [1:0]         update_seq;
  logic signed [15:0] update_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= toggle_change & ~core_reset_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (toggle_change) begin
      update_seq <= cpe_seq;
      update_d <= cpe_d;
    end
  end

  // Hold one pending update per target marker, since the next symbol's update
  // normally arrives before the current one is due.
  logic [3:0]         pending;
  logic signed [15:0] pending_d [4];
  logic [1:0]         capture_target;
  logic               capture;
  logic               at_marker;
  logic               reload;
  logic [3:0]         due;
  logic [3:0]         kept;
  logic [3:0]         stale;
  logic               apply;
  logic signed [15:0] apply_d;

  assign capture_target = update_seq + 2'd2;
  assign capture = update_valid & (update_d != 16'd0);
  assign at_marker = frame_valid & mark;
  assign reload = at_marker & first;
  assign due = 4'b0001 << seq;
  assign kept = 4'b0001 << (seq + 2'd1);
  assign stale = ~(due | kept);
  assign apply = at_marker & ~first & |(pending & due);
  assign apply_d = pending_d[seq];

  // Discard every pending update at the first marker after a declaration. No marker comes
  // between a declaration and that marker, so this also discards what was pending at the declaration.
  // Discard them too while the core is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      cpe_late <= 1'b0;
    end else begin
      cpe_late <= at_marker & ~first & |(pending & stale);
      for (int t = 0; t < 4; t++) begin
        if (core_reset_sync) begin
          pending[t] <= 1'b0;
        end else if (capture & (capture_target == 2'(t))) begin
          pending[t] <= 1'b1;
        end else if (at_marker & (first | ~kept[t])) begin
          pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (capture & (capture_target == 2'(t))) begin
        pending_d[t] <= update_d;
      end
    end
  end

  // Form the phase and trim in force for this sample
  logic [31:0] phi;
  logic [15:0] phase_now;
  logic [15:0] trim_now;

  assign phase_now = reload ? 16'd0 : phi[31:16];

  always_comb begin
    trim_now = trim;
    if (reload) begin
      trim_now = '0;
    end else if (apply) begin
      trim_now = trim - apply_d;
    end
  end

  // Update the offset in the next cycle and advance the phase in the one after, so that
  // each cycle holds one adder. The next sample comes four cycles later at the earliest.
  logic               offset_valid;
  logic               offset_reload;
  logic               offset_apply;
  logic signed [17:0] offset_step;
  logic [31:0]        offset_acquired;
  logic               advance;

  assign offset_acquired = -(32'(signed'(theta)) <<< 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      offset_reload <= 1'b0;
      offset_apply <= 1'b0;
      advance <= 1'b0;
    end else begin
      offset_valid <= frame_valid;
      offset_reload <= reload;
      offset_apply <= apply;
      advance <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      offset_step <= 18'(((19'(apply_d) <<< 3) - 19'(apply_d)) >>> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= '0;
      offset_word <= '0;
      phi <= '0;
    end else begin
      if (frame_valid) begin
        trim <= trim_now;
      end
      if (offset_reload) begin
        offset_word <= offset_acquired;
      end else if (offset_apply) begin
        offset_word <= offset_word - 32'(offset_step);
      end
      if (reload) begin
        phi <= '0;
      end else if (advance) begin
        phi <= phi + offset_word;
      end
    end
  end

  // Register the rotation inputs
  logic               rotate_valid;
  logic signed [11:0] rotate_i;
  logic signed [11:0] rotate_q;
  logic [15:0]        rotate_angle;
  logic               rotate_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_mark <= 1'b0;
    end else begin
      rotate_valid <= frame_valid;
      rotate_mark <= at_marker;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      rotate_i <= sample_i;
      rotate_q <= sample_q;
      rotate_angle <= phase_now + trim_now;
    end
  end

  // Rotate
  logic               rotated_valid;
  logic signed [11:0] rotated_i;
  logic signed [11:0] rotated_q;

  cordic_rotate #(
    .W (12)
  ) u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_x      (rotate_i),
    .in_y      (rotate_q),
    .in_angle  (rotate_angle),
    .out_valid (rotated_valid),
    .out_x     (rotated_i),
    .out_y     (rotated_q)
  );

  // Hold the marker fields until the marker's sample leaves the rotation
  logic [3:0]  in_flight;
  logic        side_pending;
  logic [3:0]  side_ahead;
  logic        side_first;
  logic [5:0]  side_symbol;
  logic [1:0]  side_seq;
  logic [15:0] side_trim;
  logic [15:0] trim_out;
  logic        mark_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (rotate_valid & ~rotated_valid) begin
      in_flight <= in_flight + 4'd1;
    end else if (~rotate_valid & rotated_valid) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  assign mark_out = rotated_valid & side_pending & (side_ahead == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_pending <= 1'b0;
      side_ahead <= '0;
      side_first <= 1'b0;
      side_symbol <= '0;
      side_seq <= '0;
      side_trim <= '0;
      trim_out <= '0;
    end else begin
      if (at_marker) begin
        side_first <= first;
        side_symbol <= symbol;
        side_seq <= seq;
        side_trim <= trim_now;
      end
      if (rotate_valid & rotate_mark) begin
        side_pending <= 1'b1;
        side_ahead <= in_flight - 4'(rotated_valid);
      end else if (mark_out) begin
        side_pending <= 1'b0;
        trim_out <= side_trim;
      end else if (rotated_valid & side_pending) begin
        side_ahead <= side_ahead - 4'd1;
      end
    end
  end

  // Write the word for the sample FIFO
  assign smp_out_valid = rotated_valid;
  assign smp_out_word = {mark_out, mark_out & side_first, side_symbol, side_seq,
                         mark_out ? side_trim : trim_out, rotated_i, rotated_q};

endmodule

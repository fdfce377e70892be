// Pilot estimator
module pilot_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [15:0] bin_i,
  input  logic signed [15:0] bin_q,
  input  logic [11:0]        bin_index,
  input  logic               bin_valid,

  input  logic               win_valid,
  input  logic [49:0]        win_word,

  output logic               cpe_toggle,
  output logic [1:0]         cpe_seq,
  output logic [15:0]        cpe_d,

  output logic               tag_live,
  output logic               tag_start,
  output logic [11:0]        tag_index,
  output logic [1:0]         tag_epoch,
  output logic               tag_partner,
  output logic               tag_odd,
  output logic               kill,
  output logic [1:0]         kill_epoch,

  output logic               own_valid,
  output logic [1:0]         own_epoch,
  output logic [31:0]        own_value,
  input  logic               own_pop,
  output logic               partner_valid,
  output logic [1:0]         partner_epoch,
  output logic [31:0]        partner_value,
  input  logic               partner_pop,

  output logic               status_partner,
  output logic [5:0]         status_symbol,
  output logic [15:0]        status_completed,
  output logic               error_bin_gap,
  output logic               error_orphan_bins,
  output logic               error_marker_overflow
);

  // Size the queues
  localparam int OWN_DEPTH = 4;
  localparam int PARTNER_DEPTH = 4;
  localparam int CONTINUAL_DEPTH = 2;
  localparam int TAG_DEPTH = 8;
  localparam int CONTINUAL_PILOTS = 82;

  // The abort reaches the queues after the bins accepted before it have taken their
  // grid points and the partner reads in flight have left the rotator, 25 cycles
  // after the bin that caused it arrived on the pins.
  localparam int KILL_DELAY = 23;

  // Register the bin inputs
  logic               bin_valid_q;
  logic [11:0]        bin_index_q;
  logic signed [15:0] bin_i_q;
  logic signed [15:0] bin_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_q <= 1'b0;
      bin_index_q <= '0;
      bin_i_q <= '0;
      bin_q_q <= '0;
    end else begin
      bin_valid_q <= bin_valid;
      bin_index_q <= bin_index;
      bin_i_q <= bin_i;
      bin_q_q <= bin_q;
    end
  end

  // Decode the bins a stage later
  // Each bin is held for one more cycle with its index compares, so that the
  // symbol controls, whose loads spread over the unit, start from flops. The
  // interpolator's tag line is a stage shorter, so every estimate still leaves 29
  // cycles after its bin.
  logic               bin_valid_d;
  logic [11:0]        bin_index_d;
  logic signed [15:0] bin_i_d;
  logic signed [15:0] bin_q_d;
  logic               bin_zero_d;
  logic               bin_last_d;
  logic               bin_expected_d;
  logic               index_is_one;
  logic               index_is_following;
  logic               index_is_expected;
  logic               bin_start;
  logic               bin_next;
  logic [11:0]        expected_index;

  // Compare the index with each value that expected_index can take next
  assign index_is_one = (bin_index_q == 12'd1);
  assign index_is_following = (bin_index_q == expected_index + 12'd1);
  assign index_is_expected = (bin_index_q == expected_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_d <= 1'b0;
      bin_index_d <= '0;
      bin_i_d <= '0;
      bin_q_d <= '0;
      bin_zero_d <= 1'b0;
      bin_last_d <= 1'b0;
      bin_expected_d <= 1'b0;
    end else begin
      bin_valid_d <= bin_valid_q;
      bin_index_d <= bin_index_q;
      bin_i_d <= bin_i_q;
      bin_q_d <= bin_q_q;
      bin_zero_d <= (bin_index_q == 12'd0);
      bin_last_d <= (bin_index_q == 12'd4095);
      bin_expected_d <= bin_start ? index_is_one : (bin_next ? index_is_following : index_is_expected);
    end
  end

  // Follow the open window
  logic        window_open;
  logic [11:0] window_count;
  logic [24:0] window_marker;
  logic        window_done;
  logic        word_mark;

  assign word_mark = win_word[49];
  assign window_done = win_valid && !word_mark && window_open && (window_count == 12'd4095);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= '0;
      window_marker <= '0;
    end else if (win_valid) begin
      if (word_mark) begin
        window_open <= 1'b1;
        window_count <= 12'd1;
        window_marker <= win_word[48:24];
      end else if (window_open) begin
        window_count <= window_count + 12'd1;
        if (window_count == 12'd4095) begin
          window_open <= 1'b0;
        end
      end
    end
  end

  // Queue the markers of finished windows
  logic [24:0] marker_entry [4];
  logic [2:0]  marker_count;
  logic        marker_pop;
  logic        queue_ready;
  logic        head_first;
  logic [5:0]  head_symbol;
  logic [1:0]  head_seq;
  logic [15:0] head_trim;

  assign queue_ready = (marker_count != 3'd0);
  assign head_first = marker_entry[0][24];
  assign head_symbol = marker_entry[0][23:18];
  assign head_seq = marker_entry[0][17:16];
  assign head_trim = marker_entry[0][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
      error_marker_overflow <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        marker_entry[i] <= '0;
      end
    end else begin
      error_marker_overflow <= 1'b0;
      if (marker_pop) begin
        for (int i = 0; i < 3; i++) begin
          marker_entry[i] <= marker_entry[i+1];
        end
        if (window_done) begin
          marker_entry[2'(marker_count - 3'd1)] <= window_marker;
        end else begin
          marker_count <= marker_count - 3'd1;
        end
      end else if (window_done) begin
        if (marker_count == 3'd4) begin
          for (int i = 0; i < 3; i++) begin
            marker_entry[i] <= marker_entry[i+1];
          end
          marker_entry[3] <= window_marker;
          error_marker_overflow <= 1'b1;
        end else begin
          marker_entry[marker_count[1:0]] <= window_marker;
          marker_count <= marker_count + 3'd1;
        end
      end
    end
  end

  // Track the symbol on the bins
  logic        symbol_open;
  logic        symbol_live;
  logic [1:0]  epoch;
  logic        symbol_partner;
  logic        symbol_odd;
  logic [5:0]  symbol_number;
  logic [1:0]  symbol_seq;
  logic [15:0] symbol_trim;
  logic        stored_valid;
  logic [5:0]  stored_symbol;
  logic [15:0] stored_trim;
  logic        stored_select;
  logic        live_start;
  logic        live_start_q;
  logic        ready_next;
  logic        live_abort;
  logic        live_complete;
  logic        accept_live;
  logic        partner_found;

  assign bin_start = bin_valid_d && bin_zero_d;
  assign bin_next = bin_valid_d && symbol_open && bin_expected_d;
  assign live_start = live_start_q;
  assign live_abort = symbol_open && symbol_live && !bin_next;
  assign live_complete = bin_next && symbol_live && bin_last_d;
  assign accept_live = live_start || (bin_next && symbol_live);
  assign marker_pop = live_start;
  assign partner_found = (head_symbol != 6'd0) && !head_first && stored_valid
                         && (stored_symbol == head_symbol - 6'd1);

  // Register live_start from the bin ahead
  // live_start loads most of the unit, so it comes straight from a flop. The
  // marker queue holds a marker in the next cycle unless this cycle's start takes
  // its last one and no window finishes.
  assign ready_next = window_done || (marker_pop ? (marker_count > 3'd1) : queue_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_start_q <= 1'b0;
    end else begin
      live_start_q <= bin_valid_q && (bin_index_q == 12'd0) && ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_live <= 1'b0;
      expected_index <= '0;
      epoch <= '0;
      symbol_partner <= 1'b0;
      symbol_odd <= 1'b0;
      symbol_number <= '0;
      symbol_seq <= '0;
      symbol_trim <= '0;
    end else if (bin_start) begin
      symbol_open <= 1'b1;
      symbol_live <= queue_ready;
      expected_index <= 12'd1;
      if (queue_ready) begin
        epoch <= epoch + 2'd1;
        symbol_partner <= partner_found;
        symbol_odd <= head_symbol[0];
        symbol_number <= head_symbol;
        symbol_seq <= head_seq;
        symbol_trim <= head_trim;
      end
    end else if (bin_next) begin
      expected_index <= expected_index + 12'd1;
      if (bin_last_d) begin
        symbol_open <= 1'b0;
      end
    end else begin
      symbol_open <= 1'b0;
    end
  end

  // Keep the last complete symbol as the partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      stored_symbol <= '0;
      stored_trim <= '0;
      stored_select <= 1'b0;
    end else if (live_complete) begin
      stored_valid <= 1'b1;
      stored_symbol <= symbol_number;
      stored_trim <= symbol_trim;
      stored_select <= !stored_select;
    end
  end

  // Count the complete symbols a cycle after each completes
  // live_complete comes late in its cycle, so the counter takes a registered copy.
  logic completed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= 1'b0;
      status_completed <= '0;
    end else begin
      completed <= live_complete;
      if (completed) begin
        status_completed <= status_completed + 16'd1;
      end
    end
  end

  // Report the symbol state and errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_partner <= 1'b0;
      status_symbol <= '0;
      error_bin_gap <= 1'b0;
      error_orphan_bins <= 1'b0;
    end else begin
      if (live_start) begin
        status_partner <= partner_found;
        status_symbol <= head_symbol;
      end
      error_bin_gap <= live_abort;
      error_orphan_bins <= bin_start && !queue_ready;
    end
  end

  // Pass the bin tags on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_live <= 1'b0;
      tag_start <= 1'b0;
      tag_index <= '0;
      tag_epoch <= '0;
      tag_partner <= 1'b0;
      tag_odd <= 1'b0;
    end else begin
      tag_live <= accept_live;
      tag_start <= live_start;
      tag_index <= bin_index_d;
      tag_epoch <= live_start ? epoch + 2'd1 : epoch;
      tag_partner <= live_start ? partner_found : symbol_partner;
      tag_odd <= live_start ? head_symbol[0] : symbol_odd;
    end
  end

  // Delay the abort of a symbol
  logic       abort_line [KILL_DELAY];
  logic [1:0] abort_epoch_line [KILL_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < KILL_DELAY; s++) begin
        abort_line[s] <= 1'b0;
        abort_epoch_line[s] <= '0;
      end
    end else begin
      abort_line[0] <= live_abort;
      abort_epoch_line[0] <= epoch;
      for (int s = 1; s < KILL_DELAY; s++) begin
        abort_line[s] <= abort_line[s-1];
        abort_epoch_line[s] <= abort_epoch_line[s-1];
      end
    end
  end

  assign kill = abort_line[KILL_DELAY-1];
  assign kill_epoch = abort_epoch_line[KILL_DELAY-1];

  // Find the pilots of this symbol
  logic               own_valid_position;
  logic [11:0]        own_position;
  logic               own_continual;
  logic               own_negate;
  logic               pilot_hit;
  logic signed [15:0] pilot_i;
  logic signed [15:0] pilot_q;

  pilot_sequence u_own_sequence (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (live_start),
    .odd       (head_symbol[0]),
    .advance   (pilot_hit),
    .valid     (own_valid_position),
    .position  (own_position),
    .continual (own_continual),
    .negate    (own_negate)
  );

  assign pilot_hit = bin_next && symbol_live && own_valid_position && (bin_index_d == own_position);

  // Form the least-squares estimate, negated for a pilot value of -1
  function automatic logic signed [15:0] negate16(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      negate16 = 16'sd32767;
    end else begin
      negate16 = -value;
    end
  endfunction

  assign pilot_i = own_negate ? negate16(bin_i_d) : bin_i_d;
  assign pilot_q = own_negate ? negate16(bin_q_d) : bin_q_d;

  // Write the pilot to the free store
  logic        pilot_valid;
  logic        pilot_continual;
  logic [31:0] pilot_value;
  logic        store0_write;
  logic        store1_write;
  logic [8:0]  store_address;
  logic [8:0]  pilot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_count <= '0;
      pilot_valid <= 1'b0;
      pilot_continual <= 1'b0;
      pilot_value <= '0;
      store0_write <= 1'b0;
      store1_write <= 1'b0;
      store_address <= '0;
    end else begin
      pilot_valid <= pilot_hit;
      store0_write <= pilot_hit && stored_select;
      store1_write <= pilot_hit && !stored_select;
      if (live_start) begin
        pilot_count <= '0;
      end else if (pilot_hit) begin
        pilot_count <= pilot_count + 9'd1;
        pilot_continual <= own_continual;
        pilot_value <= {pilot_i, pilot_q};
        store_address <= pilot_count;
      end
    end
  end

  // Queue this symbol's scattered pilots for the grid
  logic own_drop;
  logic own_queue_valid;
  logic own_queue_alive;

  pilot_queue #(
    .DEPTH (OWN_DEPTH),
    .WIDTH (32)
  ) u_own_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (pilot_valid && !pilot_continual),
    .push_epoch (epoch),
    .push_data  (pilot_value),
    .pop        (own_pop || own_drop),
    .kill       (kill),
    .kill_epoch (kill_epoch),
    .head_valid (own_queue_valid),
    .head_alive (own_queue_alive),
    .head_epoch (own_epoch),
    .head_data  (own_value),
    .count      ()
  );

  assign own_valid = own_queue_valid && own_queue_alive;
  assign own_drop = own_queue_valid && !own_queue_alive;

  // Queue this symbol's continual pilots for the common phase
  logic        continual_push;
  logic        own_continual_valid;
  logic        own_continual_alive;
  logic [1:0]  own_continual_epoch;
  logic [31:0] own_continual_value;
  logic        own_continual_pop;

  assign continual_push = pilot_valid && pilot_continual && symbol_partner;

  pilot_queue #(
    .DEPTH (CONTINUAL_DEPTH),
    .WIDTH (32)
  ) u_own_continual_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (continual_push),
    .push_epoch (epoch),
    .push_data  (pilot_value),
    .pop        (own_continual_pop),
    .kill       (kill),
    .kill_epoch (kill_epoch),
    .head_valid (own_continual_valid),
    .head_alive (own_continual_alive),
    .head_epoch (own_continual_epoch),
    .head_data  (own_continual_value),
    .count      ()
  );

  // Read the partner's pilots in store order
  // The first read goes out with bin 0, so that the first grid points of a symbol are ready in time.
  logic        reader_active;
  logic [8:0]  read_address;
  logic        read_select;
  logic [15:0] delta;
  logic [15:0] read_delta;
  logic [1:0]  read_epoch;
  logic [1:0]  issue_epoch;
  logic        partner_position_valid;
  logic        partner_continual_next;
  logic        issue_continual;
  logic        read_issue;
  logic        first_issue;
  logic        start_issue;
  logic        next_issue;
  logic        scattered_credit;
  logic        continual_credit;
  logic [3:0]  inflight_scattered;
  logic [3:0]  inflight_continual;
  logic [2:0]  partner_count;
  logic [1:0]  partner_continual_count;

  pilot_sequence u_partner_sequence (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (live_start),
    .odd       (stored_symbol[0]),
    .advance   (read_issue),
    .valid     (partner_position_valid),
    .position  (),
    .continual (partner_continual_next),
    .negate    ()
  );

  assign scattered_credit = (4'(partner_count) + inflight_scattered < 4'(PARTNER_DEPTH));
  assign continual_credit = (4'(partner_continual_count) + inflight_continual < 4'(CONTINUAL_DEPTH));
  // Decide both kinds of issue from flops, so that live_start only chooses
  assign start_issue = partner_found && scattered_credit;
  assign next_issue = reader_active && partner_position_valid
                      && (partner_continual_next ? continual_credit : scattered_credit);
  assign first_issue = live_start && start_issue;
  assign issue_continual = !live_start && partner_continual_next;
  assign read_issue = live_start ? start_issue : next_issue;
  assign read_delta = live_start ? (head_trim - stored_trim) : delta;
  assign issue_epoch = live_start ? (epoch + 2'd1) : read_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      read_address <= '0;
      read_select <= 1'b0;
      delta <= '0;
      read_epoch <= '0;
    end else if (live_start) begin
      reader_active <= partner_found;
      read_address <= first_issue ? 9'd1 : 9'd0;
      read_select <= stored_select;
      delta <= read_delta;
      read_epoch <= issue_epoch;
    end else if (live_abort) begin
      reader_active <= 1'b0;
    end else if (read_issue) begin
      read_address <= read_address + 9'd1;
    end
  end

  // Drive the read port of the partner store
  logic        store0_read;
  logic        store1_read;
  logic        issue_select;
  logic [8:0]  store_read_address;
  logic [2:0]  read_valid_pipe;
  logic [15:0] read_delta_pipe [3];
  logic [2:0]  read_select_pipe;

  assign issue_select = live_start ? stored_select : read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store0_read <= 1'b0;
      store1_read <= 1'b0;
      store_read_address <= '0;
      read_valid_pipe <= '0;
      read_select_pipe <= '0;
    end else begin
      store0_read <= read_issue && !issue_select;
      store1_read <= read_issue && issue_select;
      if (read_issue) begin
        store_read_address <= live_start ? 9'd0 : read_address;
      end
      read_valid_pipe <= {read_valid_pipe[1:0], read_issue};
      read_select_pipe <= {read_select_pipe[1:0], issue_select};
    end
  end

  always_ff @(posedge clk) begin
    read_delta_pipe[0] <= read_delta;
    read_delta_pipe[1] <= read_delta_pipe[0];
    read_delta_pipe[2] <= read_delta_pipe[1];
  end

  // Capture the read data beside each macro
  logic [31:0] store0_data;
  logic [31:0] store1_data;
  logic [31:0] store0_captured;
  logic [31:0] store1_captured;

  sram_512x32 u_store0 (
    .clk    (clk),
    .en0    (store0_write),
    .we0    (1'b1),
    .addr0  (store_address),
    .wdata0 (pilot_value),
    .rdata0 (),
    .en1    (store0_read),
    .addr1  (store_read_address),
    .rdata1 (store0_data)
  );

  sram_512x32 u_store1 (
    .clk    (clk),
    .en0    (store1_write),
    .we0    (1'b1),
    .addr0  (store_address),
    .wdata0 (pilot_value),
    .rdata0 (),
    .en1    (store1_read),
    .addr1  (store_read_address),
    .rdata1 (store1_data)
  );

  always_ff @(posedge clk) begin
    store0_captured <= store0_data;
    store1_captured <= store1_data;
  end

  // Turn the partner's pilots to this symbol's trim
  logic               rotate_clock;
  logic               rotate_enable;
  logic [31:0]        rotate_input;
  logic               rotated_valid;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  assign rotate_input = read_select_pipe[2] ? store1_captured : store0_captured;
  assign rotate_enable = read_issue || (inflight_scattered != 4'd0) || (inflight_continual != 4'd0);

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_enable),
    .test_enable (scan_en),
    .gclk        (rotate_clock)
  );

  // Run two steps per stage. This halves the rotator's flops and latency, which
  // gives the first partner values of a symbol their margin.
  cordic_rotate #(
    .W               (16),
    .STEPS_PER_STAGE (2)
  ) u_rotate (
    .clk       (rotate_clock),
    .rst_n     (rst_n),
    .in_valid  (read_valid_pipe[2]),
    .in_x      (rotate_input[31:16]),
    .in_y      (rotate_input[15:0]),
    .in_angle  (read_delta_pipe[2]),
    .out_valid (rotated_valid),
    .out_x     (rotated_i),
    .out_y     (rotated_q)
  );

  // Remember the kind of each read until its rotation leaves
  logic       tag_head_continual;
  logic       tag_head_alive;
  logic       rotated_keep;
  logic [1:0] rotated_epoch;

  pilot_queue #(
    .DEPTH (TAG_DEPTH),
    .WIDTH (1)
  ) u_read_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (read_issue),
    .push_epoch (issue_epoch),
    .push_data  (issue_continual),
    .pop        (rotated_valid),
    .kill       (kill),
    .kill_epoch (kill_epoch),
    .head_valid (),
    .head_alive (tag_head_alive),
    .head_epoch (rotated_epoch),
    .head_data  (tag_head_continual),
    .count      ()
  );

  assign rotated_keep = rotated_valid && tag_head_alive;

  // Count the reads in flight, both sums formed before read_issue arrives
  logic [3:0] scattered_kept;
  logic [3:0] scattered_added;
  logic [3:0] continual_kept;
  logic [3:0] continual_added;

  assign scattered_kept = inflight_scattered - 4'(rotated_valid && !tag_head_continual);
  assign scattered_added = scattered_kept + 4'd1;
  assign continual_kept = inflight_continual - 4'(rotated_valid && tag_head_continual);
  assign continual_added = continual_kept + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_scattered <= '0;
      inflight_continual <= '0;
    end else begin
      inflight_scattered <= (read_issue && !issue_continual) ? scattered_added : scattered_kept;
      inflight_continual <= (read_issue && issue_continual) ? continual_added : continual_kept;
    end
  end

  // Queue the turned partner pilots
  logic partner_queue_valid;
  logic partner_queue_alive;
  logic partner_drop;

  pilot_queue #(
    .DEPTH (PARTNER_DEPTH),
    .WIDTH (32)
  ) u_partner_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rotated_keep && !tag_head_continual),
    .push_epoch (rotated_epoch),
    .push_data  ({rotated_i, rotated_q}),
    .pop        (partner_pop || partner_drop),
    .kill       (kill),
    .kill_epoch (kill_epoch),
    .head_valid (partner_queue_valid),
    .head_alive (partner_queue_alive),
    .head_epoch (partner_epoch),
    .head_data  (partner_value),
    .count      (partner_count)
  );

  assign partner_valid = partner_queue_valid && partner_queue_alive;
  assign partner_drop = partner_queue_valid && !partner_queue_alive;

  logic        partner_continual_valid;
  logic        partner_continual_alive;
  logic [1:0]  partner_continual_epoch;
  logic [31:0] partner_continual_value;
  logic        partner_continual_pop;

  pilot_queue #(
    .DEPTH (CONTINUAL_DEPTH),
    .WIDTH (32)
  ) u_partner_continual_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rotated_keep && tag_head_continual),
    .push_epoch (rotated_epoch),
    .push_data  ({rotated_i, rotated_q}),
    .pop        (partner_continual_pop),
    .kill       (kill),
    .kill_epoch (kill_epoch),
    .head_valid (partner_continual_valid),
    .head_alive (partner_continual_alive),
    .head_epoch (partner_continual_epoch),
    .head_data  (partner_continual_value),
    .count      (partner_continual_count)
  );

  // Pair the continual pilots of the two symbols
  logic        pair_ready;
  logic        pair_drop;
  logic        engine_busy;
  logic [2:0]  engine_step;
  logic [31:0] own_pair;
  logic [31:0] partner_pair;
  logic [1:0]  engine_epoch;
  logic [6:0]  pair_count;

  assign pair_ready = own_continual_valid && own_continual_alive
                      && partner_continual_valid && partner_continual_alive
                      && (own_continual_epoch == engine_epoch)
                      && (partner_continual_epoch == engine_epoch);
  assign pair_drop = !engine_busy && !pair_ready;
  assign own_continual_pop = (!engine_busy && pair_ready)
                             || (pair_drop && own_continual_valid
                                 && (!own_continual_alive || (own_continual_epoch != engine_epoch)));
  assign partner_continual_pop = (!engine_busy && pair_ready)
                                 || (pair_drop && partner_continual_valid
                                     && (!partner_continual_alive
                                         || (partner_continual_epoch != engine_epoch)));

  // Multiply one operand by one byte of the other, eight steps per pair
  // The operands of each step are selected and registered in the cycle before it,
  // from the queue heads for a pair's first step, so that the multiply starts
  // from flops.
  logic               pair_start;
  logic [2:0]         operand_step;
  logic [31:0]        operand_own;
  logic [31:0]        operand_partner;
  logic signed [15:0] step_x;
  logic signed [8:0]  step_digit;
  logic signed [15:0] step_x_q;
  logic signed [8:0]  step_digit_q;
  logic signed [24:0] step_product;
  logic signed [39:0] step_term;
  logic               step_valid;
  logic               step_imaginary;
  logic               step_subtract;
  logic               step_last;

  assign pair_start = !live_start && !engine_busy && pair_ready;
  assign operand_step = pair_start ? 3'd0 : engine_step + 3'd1;
  assign operand_own = pair_start ? own_continual_value : own_pair;
  assign operand_partner = pair_start ? partner_continual_value : partner_pair;

  always_comb begin
    case (operand_step[2:1])
      2'd0: begin
        step_x = signed'(operand_own[31:16]);
        step_digit = operand_step[0] ? 9'(signed'(operand_partner[31:24])) : {1'b0, operand_partner[23:16]};
      end
      2'd1: begin
        step_x = signed'(operand_own[15:0]);
        step_digit = operand_step[0] ? 9'(signed'(operand_partner[15:8])) : {1'b0, operand_partner[7:0]};
      end
      2'd2: begin
        step_x = signed'(operand_own[15:0]);
        step_digit = operand_step[0] ? 9'(signed'(operand_partner[31:24])) : {1'b0, operand_partner[23:16]};
      end
      default: begin
        step_x = signed'(operand_own[31:16]);
        step_digit = operand_step[0] ? 9'(signed'(operand_partner[15:8])) : {1'b0, operand_partner[7:0]};
      end
    endcase
  end

  // Multiply the registered operands
  assign step_product = 25'(step_x_q) * 25'(step_digit_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_step <= '0;
      engine_epoch <= '0;
      own_pair <= '0;
      partner_pair <= '0;
      step_x_q <= '0;
      step_digit_q <= '0;
      step_valid <= 1'b0;
      step_imaginary <= 1'b0;
      step_subtract <= 1'b0;
      step_last <= 1'b0;
      step_term <= '0;
    end else begin
      step_x_q <= step_x;
      step_digit_q <= step_digit;
      step_valid <= engine_busy;
      step_imaginary <= engine_step[2];
      step_subtract <= (engine_step[2:1] == 2'd3);
      step_last <= (engine_step == 3'd7);
      step_term <= engine_step[0] ? (40'(step_product) <<< 8) : 40'(step_product);
      if (live_start) begin
        engine_busy <= 1'b0;
        engine_step <= '0;
        engine_epoch <= epoch + 2'd1;
      end else if (engine_busy) begin
        engine_step <= engine_step + 3'd1;
        if (engine_step == 3'd7) begin
          engine_busy <= 1'b0;
        end
      end else if (pair_ready) begin
        engine_busy <= 1'b1;
        engine_step <= '0;
        own_pair <= own_continual_value;
        partner_pair <= partner_continual_value;
      end
    end
  end

  // Accumulate the common-phase sum, 40 bits with wrap
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [39:0] step_base;
  logic signed [39:0] step_total;

  assign step_base = step_imaginary ? sum_im : sum_re;
  assign step_total = step_subtract ? (step_base - step_term) : (step_base + step_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      pair_count <= '0;
    end else if (live_start) begin
      sum_re <= '0;
      sum_im <= '0;
      pair_count <= '0;
    end else if (step_valid) begin
      if (step_imaginary) begin
        sum_im <= step_total;
      end else begin
        sum_re <= step_total;
      end
      if (step_last) begin
        pair_count <= pair_count + 7'd1;
      end
    end
  end

  // Measure the phase change once the symbol completes with a partner
  logic        update_wait;
  logic [1:0]  update_seq;
  logic        sum_done;
  logic        vector_start;
  logic        vector_done;
  logic [15:0] vector_angle;
  logic        send_pending;

  // Flag the finished sum one cycle after its last step, with its zero test
  logic sum_settled;
  logic sum_zero;

  assign sum_done = (pair_count == 7'(CONTINUAL_PILOTS)) && !engine_busy && !step_valid;
  assign vector_start = update_wait && sum_settled && !sum_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_settled <= 1'b0;
      sum_zero <= 1'b1;
    end else begin
      sum_settled <= sum_done && !live_start;
      sum_zero <= (sum_re == '0) && (sum_im == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_wait <= 1'b0;
      update_seq <= '0;
    end else if (live_complete && symbol_partner) begin
      update_wait <= 1'b1;
      update_seq <= symbol_seq;
    end else if (update_wait && (sum_settled || live_start)) begin
      update_wait <= 1'b0;
    end
  end

  // Fold the sum into the right half plane a cycle ahead of the vector
  // The negation would otherwise lie on the vector's load path. The sum has held
  // since the cycle before vector_start, so the folded copy is current there. The
  // sum stays within 2^38, so its negation fits.
  logic               fold_left;
  logic signed [39:0] fold_re;
  logic signed [39:0] fold_im;

  always_ff @(posedge clk) begin
    fold_left <= sum_re[39];
    fold_re <= sum_re[39] ? -sum_re : sum_re;
    fold_im <= sum_re[39] ? -sum_im : sum_im;
  end

  cordic_vector #(
    .W    (40),
    .FOLD (1'b0)
  ) u_vector (
    .clk   (clk),
    .rst_n (rst_n),
    .start (vector_start),
    .in_x  (fold_re),
    .in_y  (fold_im),
    .busy  (),
    .done  (vector_done),
    .angle (vector_angle)
  );

  // Hold the update, then toggle
  // A folded sum lies half a turn from its angle.
  logic [1:0] vector_seq;
  logic       vector_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_seq <= '0;
      vector_left <= 1'b0;
      cpe_seq <= '0;
      cpe_d <= '0;
      cpe_toggle <= 1'b0;
      send_pending <= 1'b0;
    end else begin
      if (vector_start) begin
        vector_seq <= update_seq;
        vector_left <= fold_left;
      end
      send_pending <= vector_done;
      if (vector_done) begin
        cpe_seq <= vector_seq;
        cpe_d <= {vector_angle[15] ^ vector_left, vector_angle[14:0]};
      end
      if (send_pending) begin
        cpe_toggle <= !cpe_toggle;
      end
    end
  end

endmodule

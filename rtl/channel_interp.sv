// Channel interpolator
module channel_interp #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               tag_live,
  input  logic               tag_start,
  input  logic [11:0]        tag_index,
  input  logic [1:0]         tag_epoch,
  input  logic               tag_partner,
  input  logic               tag_odd,
  input  logic               kill,
  input  logic [1:0]         kill_epoch,

  input  logic               own_valid,
  input  logic [1:0]         own_epoch,
  input  logic [31:0]        own_value,
  output logic               own_pop,
  input  logic               partner_valid,
  input  logic [1:0]         partner_epoch,
  input  logic [31:0]        partner_value,
  output logic               partner_pop,

  output logic signed [15:0] est_i,
  output logic signed [15:0] est_q,
  output logic [11:0]        est_index,
  output logic               est_valid
);

  localparam int HALF_TAPS = TAPS / 2;
  localparam int KEY_LIMIT = 64;
  localparam int SET_BITS = TAPS * 16;

  // Stages count from the bin on the pins. Tags enter at stage 3, the window is
  // read at stage 25 and the estimate leaves at stage 29.
  localparam int KEY_STAGE = 21;
  localparam int WRITE_STAGE = 24;
  localparam int LAST_STAGE = 28;

  // A bin on the tags reads its bank 22 cycles later, and the bank may shift from then on
  localparam int HOLD_CYCLES = 21;

  // Describe the grids relative to the first subcarrier of a half
  // Mode 0 has a partner. Modes 1 and 2 use the own pilots of an even or odd symbol.
  function automatic int grid_spacing(input int mode);
    grid_spacing = (mode == 0) ? 4 : 8;
  endfunction

  function automatic int grid_taps(input int mode);
    grid_taps = (mode == 0) ? TAPS : 2;
  endfunction

  function automatic int grid_lookahead(input int mode);
    grid_lookahead = grid_spacing(mode) * (grid_taps(mode) / 2) - 1;
  endfunction

  function automatic int grid_first(input int mode, input int upper);
    case (mode)
      0: grid_first = (upper != 0) ? 3 : 1;
      1: grid_first = (upper != 0) ? 7 : 1;
      default: grid_first = (upper != 0) ? 3 : 5;
    endcase
  endfunction

  function automatic int grid_last(input int mode, input int upper);
    case (mode)
      0: grid_last = (upper != 0) ? 1535 : 1537;
      1: grid_last = (upper != 0) ? 1535 : 1537;
      default: grid_last = (upper != 0) ? 1531 : 1533;
    endcase
  endfunction

  // Name a window by its newest point's offset d and its point count
  function automatic logic [8:0] key_of(input int mode, input int upper, input int rel);
    int spacing;
    int first;
    int last;
    int x;
    int newest;
    int count;

    spacing = grid_spacing(mode);
    first = grid_first(mode, upper);
    last = grid_last(mode, upper);
    x = rel + grid_lookahead(mode);
    newest = x - ((x - first) % spacing);
    if (newest > last) begin
      newest = last;
    end
    count = (newest - first) / spacing + 1;
    if (count > grid_taps(mode)) begin
      count = grid_taps(mode);
    end
    key_of = {(mode == 0), 5'(newest - rel), 3'(count - 1)};
  endfunction

  // List every window that occurs; unused entries hold a key that never occurs
  // The windows repeat every 8 subcarriers away from the ends of a half, so the
  // first and last 64 positions of each half hold all of them.
  function automatic logic [KEY_LIMIT*9-1:0] key_list();
    logic [KEY_LIMIT*9-1:0] list;
    logic [8:0]             key;
    logic                   found;
    int                     size;
    int                     rel;

    list = '1;
    size = 0;
    for (int mode = 0; mode < 3; mode++) begin
      for (int upper = 0; upper < 2; upper++) begin
        for (int n = 0; n < 128; n++) begin
          rel = (n < 64) ? n : (1538 - 128 + n);
          key = key_of(mode, upper, rel);
          found = 1'b0;
          for (int i = 0; i < KEY_LIMIT; i++) begin
            if ((i < size) && (list[i*9+:9] == key)) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            list[size*9+:9] = key;
            size = size + 1;
          end
        end
      end
    end
    key_list = list;
  endfunction

  // Round N/D to 12 fractional bits, halves away from zero
  function automatic logic signed [15:0] round12(input longint numerator, input longint denominator);
    longint magnitude_n;
    longint magnitude_d;
    longint value;

    magnitude_n = (numerator < 0) ? -numerator : numerator;
    magnitude_d = (denominator < 0) ? -denominator : denominator;
    value = (2 * 4096 * magnitude_n + magnitude_d) / (2 * magnitude_d);
    if ((numerator < 0) != (denominator < 0)) begin
      value = -value;
    end
    round12 = 16'(value);
  endfunction

  // Form the Lagrange coefficients of one window, entry k at offset d - spacing * k
  function automatic logic [SET_BITS-1:0] coefficient_set(input logic [8:0] key);
    logic [SET_BITS-1:0] set;
    int                  spacing;
    int                  newest;
    int                  count;
    longint              numerator;
    longint              denominator;

    set = '0;
    spacing = key[8] ? 4 : 8;
    newest = int'(signed'(key[7:3]));
    count = int'(key[2:0]) + 1;
    for (int k = 0; k < TAPS; k++) begin
      if (k < count) begin
        numerator = 1;
        denominator = 1;
        for (int j = 0; j < TAPS; j++) begin
          if ((j < count) && (j != k)) begin
            numerator = numerator * (longint'(spacing * j) - longint'(newest));
            denominator = denominator * longint'(spacing * (j - k));
          end
        end
        set[k*16+:16] = round12(numerator, denominator);
      end
    end
    coefficient_set = set;
  endfunction

  function automatic logic [KEY_LIMIT*SET_BITS-1:0] coefficient_list(input logic [KEY_LIMIT*9-1:0] keys);
    logic [KEY_LIMIT*SET_BITS-1:0] list;

    list = '0;
    for (int i = 0; i < KEY_LIMIT; i++) begin
      if (keys[i*9+:9] != 9'h1ff) begin
        list[i*SET_BITS+:SET_BITS] = coefficient_set(keys[i*9+:9]);
      end
    end
    coefficient_list = list;
  endfunction

  localparam logic [KEY_LIMIT*9-1:0] KEY_LIST = key_list();
  localparam logic [KEY_LIMIT*SET_BITS-1:0] COEFFICIENT_LIST = coefficient_list(KEY_LIST);

  // Gate the clock between symbols
  logic interp_clock;
  logic interp_enable;

  clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (interp_enable),
    .test_enable (scan_en),
    .gclk        (interp_clock)
  );

  // Delay the bin tags
  logic       live_line [4:LAST_STAGE];
  logic       start_line [4:LAST_STAGE];
  logic [1:0] epoch_line [4:WRITE_STAGE];
  logic       partner_line [4:WRITE_STAGE];
  logic       odd_line [4:WRITE_STAGE];

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 4; s <= LAST_STAGE; s++) begin
        live_line[s] <= 1'b0;
        start_line[s] <= 1'b0;
      end
      for (int s = 4; s <= WRITE_STAGE; s++) begin
        epoch_line[s] <= '0;
        partner_line[s] <= 1'b0;
        odd_line[s] <= 1'b0;
      end
    end else begin
      live_line[4] <= tag_live;
      start_line[4] <= tag_start;
      epoch_line[4] <= tag_epoch;
      partner_line[4] <= tag_partner;
      odd_line[4] <= tag_odd;
      for (int s = 5; s <= LAST_STAGE; s++) begin
        live_line[s] <= live_line[s-1];
        start_line[s] <= start_line[s-1];
      end
      for (int s = 5; s <= WRITE_STAGE; s++) begin
        epoch_line[s] <= epoch_line[s-1];
        partner_line[s] <= partner_line[s-1];
        odd_line[s] <= odd_line[s-1];
      end
    end
  end

  // Give each half a grid bank
  // A half takes the bank that the half armed before it does not use, so that a
  // symbol that starts while an aborted symbol's bins are still in the pipeline
  // fills the other bank.
  logic       arm_upper;
  logic       arm_lower;
  logic       arm;
  logic       arm_bank;
  logic       upper_bank [4];
  logic [4:0] live_hold [2];
  logic [4:0] fill_hold [2];

  assign arm_upper = tag_start;
  assign arm_lower = tag_live && (tag_index == 12'd2557);
  assign arm = arm_upper || arm_lower;

  // Hold a new half's bank until the last bin of the bank's previous half has read it
  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      arm_bank <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        live_hold[h] <= '0;
        fill_hold[h] <= '0;
      end
      for (int e = 0; e < 4; e++) begin
        upper_bank[e] <= 1'b1;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (tag_live && !arm && (h[0] == arm_bank)) begin
          live_hold[h] <= 5'(HOLD_CYCLES);
        end else if (live_hold[h] != 5'd0) begin
          live_hold[h] <= live_hold[h] - 5'd1;
        end
        if (arm && (h[0] != arm_bank)) begin
          fill_hold[h] <= (live_hold[h] != 5'd0) ? live_hold[h] - 5'd1 : 5'd0;
        end else if (fill_hold[h] != 5'd0) begin
          fill_hold[h] <= fill_hold[h] - 5'd1;
        end
      end
      if (arm) begin
        arm_bank <= !arm_bank;
      end
      if (arm_upper) begin
        upper_bank[tag_epoch] <= !arm_bank;
      end
    end
  end

  // Count the bin index at the key stage
  logic [11:0] key_index;
  logic [11:0] key_index_q;

  assign key_index = start_line[KEY_STAGE] ? 12'd0 : key_index_q + 12'd1;

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      key_index_q <= '0;
    end else begin
      key_index_q <= key_index;
    end
  end

  // Locate the bin in its half
  logic [1:0]  mode_21;
  logic        upper_21;
  logic        used_21;
  logic [11:0] rel_21;
  logic [3:0]  lookahead_21;

  assign mode_21 = partner_line[KEY_STAGE] ? 2'd0 : (odd_line[KEY_STAGE] ? 2'd2 : 2'd1);
  assign upper_21 = (key_index <= 12'd1538);
  assign used_21 = upper_21 ? (key_index != 12'd0) : (key_index >= 12'd2558);
  assign rel_21 = upper_21 ? (key_index - 12'd1) : (key_index - 12'd2558);
  assign lookahead_21 = (mode_21 == 2'd0) ? 4'(grid_lookahead(0)) : 4'(grid_lookahead(1));

  logic [1:0]  mode_22;
  logic        upper_22;
  logic        used_22;
  logic [11:0] rel_22;
  logic [11:0] ahead_22;

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      mode_22 <= '0;
      upper_22 <= 1'b0;
      used_22 <= 1'b0;
      rel_22 <= '0;
      ahead_22 <= '0;
    end else begin
      mode_22 <= mode_21;
      upper_22 <= upper_21;
      used_22 <= used_21 && live_line[KEY_STAGE];
      rel_22 <= rel_21;
      ahead_22 <= rel_21 + 12'(lookahead_21);
    end
  end

  // Round the look-ahead point down to the grid
  logic [2:0] first_22;
  logic [2:0] phase_22;

  always_comb begin
    case (mode_22)
      2'd0: first_22 = upper_22 ? 3'd3 : 3'd1;
      2'd1: first_22 = upper_22 ? 3'd7 : 3'd1;
      default: first_22 = upper_22 ? 3'd3 : 3'd5;
    endcase
  end

  assign phase_22 = (mode_22 == 2'd0) ? {1'b0, 2'(ahead_22[1:0] - first_22[1:0])}
                                        : 3'(ahead_22[2:0] - first_22[2:0]);

  logic [1:0]  mode_23;
  logic        upper_23;
  logic        used_23;
  logic [11:0] rel_23;
  logic [11:0] floor_23;
  logic        on_grid_23;

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      mode_23 <= '0;
      upper_23 <= 1'b0;
      used_23 <= 1'b0;
      rel_23 <= '0;
      floor_23 <= '0;
      on_grid_23 <= 1'b0;
    end else begin
      mode_23 <= mode_22;
      upper_23 <= upper_22;
      used_23 <= used_22;
      rel_23 <= rel_22;
      floor_23 <= ahead_22 - 12'(phase_22);
      on_grid_23 <= (phase_22 == 3'd0);
    end
  end

  // Clip at the top of the half and count the points below
  logic [11:0] first_23;
  logic [11:0] last_23;
  logic        top_23;
  logic [11:0] newest_23;
  logic [11:0] span_23;
  logic [11:0] points_23;
  logic [2:0]  taps_23;
  logic [2:0]  count_23;
  logic [4:0]  offset_23;
  logic        write_23;

  always_comb begin
    case (mode_23)
      2'd0: begin
        first_23 = upper_23 ? 12'd3 : 12'd1;
        last_23 = upper_23 ? 12'd1535 : 12'd1537;
      end
      2'd1: begin
        first_23 = upper_23 ? 12'd7 : 12'd1;
        last_23 = upper_23 ? 12'd1535 : 12'd1537;
      end
      default: begin
        first_23 = upper_23 ? 12'd3 : 12'd5;
        last_23 = upper_23 ? 12'd1531 : 12'd1533;
      end
    endcase
  end

  assign top_23 = (floor_23 > last_23);
  assign newest_23 = top_23 ? last_23 : floor_23;
  assign span_23 = newest_23 - first_23;
  assign points_23 = ((mode_23 == 2'd0) ? (span_23 >> 2) : (span_23 >> 3)) + 12'd1;
  assign taps_23 = (mode_23 == 2'd0) ? 3'(grid_taps(0)) : 3'(grid_taps(1));
  assign count_23 = (points_23 >= 12'(taps_23)) ? taps_23 : points_23[2:0];
  assign offset_23 = 5'(newest_23 - rel_23);
  assign write_23 = used_23 && on_grid_23 && !top_23 && (rel_23 != 12'd0);

  // Find the bank and the source of the new point
  // With a partner, own and partner points alternate along the grid, so bit 2 of
  // the point's place in the half gives its source.
  logic bank_23;
  logic own_23;

  assign bank_23 = upper_23 ? upper_bank[epoch_line[WRITE_STAGE-1]] : !upper_bank[epoch_line[WRITE_STAGE-1]];
  assign own_23 = (mode_23 != 2'd0)
                  || (floor_23[2] == (upper_23 ? !odd_line[WRITE_STAGE-1] : odd_line[WRITE_STAGE-1]));

  logic [8:0]  key_24;
  logic        write_24;
  logic        bank_24;
  logic        own_24;
  logic        used_24;

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      key_24 <= '0;
      write_24 <= 1'b0;
      bank_24 <= 1'b0;
      own_24 <= 1'b0;
      used_24 <= 1'b0;
    end else begin
      key_24 <= {(mode_23 == 2'd0), offset_23, count_23 - 3'd1};
      write_24 <= write_23;
      bank_24 <= bank_23;
      own_24 <= own_23;
      used_24 <= used_23;
    end
  end

  // Look up the coefficients
  logic [SET_BITS-1:0] coefficient_next;
  logic [SET_BITS-1:0] coefficient_25;
  logic                bank_25;
  logic                used_25;

  always_comb begin
    coefficient_next = '0;
    for (int i = 0; i < KEY_LIMIT; i++) begin
      if (key_24 == KEY_LIST[i*9+:9]) begin
        coefficient_next = COEFFICIENT_LIST[i*SET_BITS+:SET_BITS];
      end
    end
  end

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_25 <= '0;
      bank_25 <= 1'b0;
      used_25 <= 1'b0;
    end else begin
      coefficient_25 <= coefficient_next;
      bank_25 <= bank_24;
      used_25 <= used_24;
    end
  end

  // Fill the grid banks
  // A burst loads the first points of a half, then each new grid point enters on its bin's schedule.
  logic [1:0]  burst_pending [2];
  logic [1:0]  burst_epoch [2];
  logic        burst_cut [2];
  logic        own_next [2];
  logic        bank_held [2];
  logic        burst_ready [2];
  logic        fill_own [2];
  logic        scheduled_write;
  logic        scheduled_own;
  logic        scheduled_ready;
  logic [1:0]  burst_take;
  logic [1:0]  burst_skip;
  logic [31:0] grid [2][TAPS];

  // A point that never came, after an aborted symbol, is shifted in without a pop
  assign scheduled_write = write_24;
  assign scheduled_own = own_24;
  assign scheduled_ready = scheduled_own ? (own_valid && (own_epoch == epoch_line[WRITE_STAGE]))
                                         : (partner_valid && (partner_epoch == epoch_line[WRITE_STAGE]));

  // Skip an own burst point whose bin never came
  // Once the symbol has stopped sending bins, its own points are all on the queue
  // behind those of the symbol before, so an own point is gone when the queue is
  // empty or its head belongs to a later symbol. The burst still shifts for it, so
  // that the earlier points reach their entries.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      bank_held[h] = (fill_hold[h] != 5'd0);
      burst_ready[h] = own_next[h] ? (own_valid && (own_epoch == burst_epoch[h]))
                                   : (partner_valid && (partner_epoch == burst_epoch[h]));
      fill_own[h] = ((burst_pending[h] != 2'd0) && !bank_held[h]) ? own_next[h] : scheduled_own;
      burst_skip[h] = burst_cut[h] && (burst_pending[h] != 2'd0) && !bank_held[h] && own_next[h]
                      && (!own_valid || ((own_epoch != burst_epoch[h]) && (own_epoch != burst_epoch[h] - 2'd1)));
    end
  end

  always_comb begin
    burst_take = '0;
    for (int h = 1; h >= 0; h--) begin
      if ((burst_pending[h] != 2'd0) && !bank_held[h] && (burst_take == 2'b00)
          && !(scheduled_write && (scheduled_own == own_next[h]))) begin
        burst_take[h] = burst_ready[h];
      end
    end
  end

  assign own_pop = (scheduled_write && scheduled_ready && scheduled_own)
                   || (burst_take[0] && own_next[0]) || (burst_take[1] && own_next[1]);
  assign partner_pop = (scheduled_write && scheduled_ready && !scheduled_own)
                       || (burst_take[0] && !own_next[0]) || (burst_take[1] && !own_next[1]);

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        burst_pending[h] <= '0;
        burst_epoch[h] <= '0;
        burst_cut[h] <= 1'b0;
        own_next[h] <= 1'b1;
        for (int k = 0; k < TAPS; k++) begin
          grid[h][k] <= '0;
        end
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (burst_take[h] || burst_skip[h] || (scheduled_write && (bank_24 == h[0]))) begin
          grid[h][0] <= fill_own[h] ? own_value : partner_value;
          for (int k = 1; k < TAPS; k++) begin
            grid[h][k] <= grid[h][k-1];
          end
        end
        if (burst_take[h] || burst_skip[h]) begin
          burst_pending[h] <= burst_pending[h] - 2'd1;
          own_next[h] <= !own_next[h];
        end

        // Mark a burst whose symbol has stopped sending bins
        if ((burst_pending[h] != 2'd0) && !(tag_live && !tag_start && (tag_epoch == burst_epoch[h]))) begin
          burst_cut[h] <= 1'b1;
        end
        if (kill && (kill_epoch == burst_epoch[h])) begin
          burst_pending[h] <= '0;
        end

        // Arm the next half's bank, at the symbol start or before the first lower bin
        if (arm && (h[0] != arm_bank)) begin
          burst_pending[h] <= tag_partner ? 2'(HALF_TAPS) : 2'd1;
          burst_epoch[h] <= tag_epoch;
          burst_cut[h] <= 1'b0;
          if (tag_partner) begin
            own_next[h] <= arm_upper ? tag_odd : !tag_odd;
          end else begin
            own_next[h] <= 1'b1;
          end
        end
      end
    end
  end

  // Multiply by bytes of the grid values
  logic signed [23:0] high_i [TAPS];
  logic signed [23:0] high_q [TAPS];
  logic signed [23:0] low_i [TAPS];
  logic signed [23:0] low_q [TAPS];
  logic               used_26;

  always_ff @(posedge interp_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      high_i[k] <= 24'(signed'(coefficient_25[k*16+:16])) * 24'(signed'(grid[bank_25][k][31:24]));
      high_q[k] <= 24'(signed'(coefficient_25[k*16+:16])) * 24'(signed'(grid[bank_25][k][15:8]));
      low_i[k] <= 24'(signed'(coefficient_25[k*16+:16])) * 24'(signed'({1'b0, grid[bank_25][k][23:16]}));
      low_q[k] <= 24'(signed'(coefficient_25[k*16+:16])) * 24'(signed'({1'b0, grid[bank_25][k][7:0]}));
    end
  end

  // Join the byte products
  logic signed [31:0] product_i [TAPS];
  logic signed [31:0] product_q [TAPS];
  logic               used_27;

  always_ff @(posedge interp_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      product_i[k] <= (32'(high_i[k]) <<< 8) + 32'(low_i[k]);
      product_q[k] <= (32'(high_q[k]) <<< 8) + 32'(low_q[k]);
    end
  end

  // Sum the taps with the rounding constant
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [34:0] total_i;
  logic signed [34:0] total_q;
  logic               used_28;

  always_comb begin
    total_i = 35'sd2048;
    total_q = 35'sd2048;
    for (int k = 0; k < TAPS; k++) begin
      total_i = total_i + 35'(product_i[k]);
      total_q = total_q + 35'(product_q[k]);
    end
  end

  always_ff @(posedge interp_clock) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      used_26 <= 1'b0;
      used_27 <= 1'b0;
      used_28 <= 1'b0;
    end else begin
      used_26 <= used_25;
      used_27 <= used_26;
      used_28 <= used_27;
    end
  end

  // Scale and saturate into the output flops
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;
  logic signed [15:0] clipped_i;
  logic signed [15:0] clipped_q;
  logic [11:0]        out_index;
  logic [11:0]        out_index_q;

  assign scaled_i = sum_i[34:12];
  assign scaled_q = sum_q[34:12];
  assign clipped_i = (scaled_i > 23'sd32767) ? 16'sd32767 : (scaled_i < -23'sd32768) ? -16'sd32768 : scaled_i[15:0];
  assign clipped_q = (scaled_q > 23'sd32767) ? 16'sd32767 : (scaled_q < -23'sd32768) ? -16'sd32768 : scaled_q[15:0];
  assign out_index = start_line[LAST_STAGE] ? 12'd0 : out_index_q + 12'd1;

  always_ff @(posedge interp_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_index_q <= '0;
      est_valid <= 1'b0;
      est_i <= '0;
      est_q <= '0;
      est_index <= '0;
    end else begin
      out_index_q <= out_index;
      est_valid <= used_28;
      if (used_28) begin
        est_i <= clipped_i;
        est_q <= clipped_q;
        est_index <= out_index;
      end
    end
  end

  // Keep the clock running while a symbol is in the pipeline or a grid is filling
  logic line_busy;

  always_comb begin
    line_busy = 1'b0;
    for (int s = 4; s <= LAST_STAGE; s++) begin
      line_busy = line_busy | live_line[s];
    end
  end

  assign interp_enable = tag_live || line_busy || est_valid
                         || (burst_pending[0] != 2'd0) || (burst_pending[1] != 2'd0);

endmodule

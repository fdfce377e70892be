// Sample FIFO, smp_clk to core_clk
module sample_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_in_reset,
  input  logic        push,
  input  logic [49:0] push_word,
  output logic        fifo_overflow,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  output logic [11:0] fft_i,
  output logic [11:0] fft_q,
  output logic        fft_valid,
  output logic        fft_start,
  output logic        win_valid,
  output logic [49:0] win_word
);

  logic [49:0] memory [8];

  logic       core_flag_write;
  logic       write_released;
  logic       write_clear;
  logic       write_block;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray;

  logic       smp_flag_read;
  logic [1:0] read_released;
  logic [4:0] read_hold;
  logic       read_clear;
  logic       read_block;
  logic [3:0] write_gray_sync;
  logic       empty;
  logic       read;
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] read_gray;
  logic [49:0] read_word;
  logic [49:0] word;

  // Synchronize the core flag and read pointer
  sync_bit #(.RESET_VALUE(1'b1)) u_core_flag_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_in_reset),
    .q     (core_flag_write)
  );

  for (genvar b = 0; b < 4; b++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  // Time the write-side clear
  // The write pointer feeds the core domain, so it is never cleared by the
  // reset itself. It clears from a flop that the reset holds low, three smp
  // cycles after release: at least 100 ns after the smp flag rose, so the
  // read half, which takes the flag through a synchronizer of the same depth,
  // is blocked a core cycle before the cleared pointer can reach it, and one
  // smp cycle before the flag falls, so the pointer has settled when reads
  // resume. A stopped smp_clk only lengthens both intervals.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_released <= 1'b0;
      write_clear    <= 1'b0;
    end else begin
      write_released <= 1'b1;
      write_clear    <= write_released & (smp_in_reset | core_flag_write);
    end
  end

  assign write_block = smp_in_reset | core_flag_write;

  // Check for a full FIFO
  assign full  = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write = push & ~write_block & ~full;

  // Advance the write pointer
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge smp_clk) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge smp_clk) begin
    if (write) begin
      memory[write_bin[2:0]] <= push_word;
    end
  end

  // Flag a word dropped on a full FIFO
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      fifo_overflow <= 1'b0;
    end else begin
      fifo_overflow <= push & ~write_block & full;
    end
  end

  // Synchronize the smp flag and write pointer
  sync_bit #(.RESET_VALUE(1'b1)) u_smp_flag_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (smp_in_reset),
    .q     (smp_flag_read)
  );

  for (genvar b = 0; b < 4; b++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  // Time the read-side clear and hold
  // The read pointer clears four core cycles after release, at least 60 ns
  // after the core flag rose and 48 ns before it falls, which brackets the
  // write half's synchronizer by more than an smp cycle on each side. Reads
  // stay blocked five cycles past the flag, since the write half may clear
  // its own pointer as late as 125 ns into a core reset and that value must
  // have settled here first.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_released <= '0;
      read_clear    <= 1'b0;
      read_hold     <= '1;
    end else begin
      read_released <= {read_released[0], 1'b1};
      read_clear    <= read_released[1] & (core_in_reset | smp_flag_read);
      read_hold     <= {read_hold[3:0], core_in_reset};
    end
  end

  assign read_block = core_in_reset | read_hold[4] | smp_flag_read;

  // Check for an empty FIFO
  assign empty = write_gray_sync == read_gray;
  assign read  = ~read_block & ~empty;

  // Advance the read pointer
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Load the output flops
  assign read_word = memory[read_bin[2:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= '0;
    end else if (read) begin
      word <= read_word;
    end
  end

  // Words queued before an smp reset can still leave at the first three core
  // edges after it, one at each, while the smp flag crosses. These flops stay
  // off the smp reset, because the core domain keeps running through it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fft_valid <= 1'b0;
      fft_start <= 1'b0;
    end else begin
      fft_valid <= read;
      fft_start <= read & read_word[49];
    end
  end

  assign fft_i     = word[23:12];
  assign fft_q     = word[11:0];
  assign win_valid = fft_valid;
  assign win_word  = word;

endmodule

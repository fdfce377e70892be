// Pilot positions in bin order
module pilot_sequence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        odd,
  input  logic        advance,
  output logic        valid,
  output logic [11:0] position,
  output logic        continual,
  output logic        negate
);

  // Bins of the subcarriers that bound the sequence
  localparam logic [12:0] CONTINUAL_FIRST = 13'd21;
  localparam logic [12:0] CONTINUAL_LAST_REGULAR = 13'd1503;
  localparam logic [12:0] CONTINUAL_TOP = 13'd1538;
  localparam logic [12:0] UPPER_END = 13'd1538;
  localparam logic [12:0] LOWER_FIRST = 13'd2558;
  localparam logic [12:0] LOWER_END = 13'd4095;
  localparam logic [12:0] PAST_END = 13'd8191;

  logic [12:0] scattered_bin;
  logic [12:0] continual_bin;
  logic        continual_odd;
  logic        lower;
  logic        odd_grid;

  // Step to the next pilot from the registered state
  logic [12:0] advanced_scattered;
  logic [12:0] advanced_continual;
  logic        advanced_odd;
  logic        advanced_lower;
  logic        advanced_valid;

  always_comb begin
    advanced_scattered = scattered_bin;
    advanced_continual = continual_bin;
    advanced_odd = continual_odd;
    advanced_lower = lower;
    advanced_valid = valid;
    if (continual) begin
      if (continual_bin == CONTINUAL_LAST_REGULAR) begin
        advanced_continual = CONTINUAL_TOP;
      end else if (continual_bin == CONTINUAL_TOP) begin
        advanced_continual = PAST_END;
      end else begin
        advanced_continual = continual_bin + 13'd38;
      end
      advanced_odd = !continual_odd;
    end else begin
      advanced_scattered = scattered_bin + 13'd8;
    end
    if (!lower && (advanced_scattered > UPPER_END) && (advanced_continual > UPPER_END)) begin
      advanced_scattered = odd_grid ? LOWER_FIRST + 13'd5 : LOWER_FIRST + 13'd1;
      advanced_continual = LOWER_FIRST;
      advanced_odd = 1'b0;
      advanced_lower = 1'b1;
    end else if (lower && (advanced_scattered > LOWER_END) && (advanced_continual > LOWER_END)) begin
      advanced_valid = 1'b0;
    end
  end

  // Order the held and the advanced pilots
  logic        held_continual;
  logic [11:0] held_position;
  logic        held_negate;
  logic        advanced_pick;
  logic [11:0] advanced_position;
  logic        advanced_negate;

  assign held_continual = (continual_bin < scattered_bin);
  assign held_position = held_continual ? continual_bin[11:0] : scattered_bin[11:0];
  assign held_negate = held_continual && continual_odd && (continual_bin != CONTINUAL_TOP);
  assign advanced_pick = (advanced_continual < advanced_scattered);
  assign advanced_position = advanced_pick ? advanced_continual[11:0] : advanced_scattered[11:0];
  assign advanced_negate = advanced_pick && advanced_odd && (advanced_continual != CONTINUAL_TOP);

  // Restart at the first scattered pilot
  // A step in the restart cycle skips the first pilot. The first continual pilot
  // (bin 21) lies above both scattered candidates, so a restart never gives one.
  logic [12:0] restart_scattered;
  logic        stepping;

  assign restart_scattered = (odd ? 13'd4 : 13'd8) + (advance ? 13'd8 : 13'd0);
  assign stepping = valid && advance;

  // Register the state and the next pilot
  // restart and advance come late in the cycle, so they only choose among the
  // candidates formed above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      lower <= 1'b0;
      odd_grid <= 1'b0;
      scattered_bin <= PAST_END;
      continual_bin <= PAST_END;
      continual_odd <= 1'b0;
      position <= '0;
      continual <= 1'b0;
      negate <= 1'b0;
    end else if (restart) begin
      odd_grid <= odd;
      valid <= 1'b1;
      lower <= 1'b0;
      scattered_bin <= restart_scattered;
      continual_bin <= CONTINUAL_FIRST;
      continual_odd <= 1'b1;
      position <= restart_scattered[11:0];
      continual <= 1'b0;
      negate <= 1'b0;
    end else if (stepping) begin
      valid <= advanced_valid;
      lower <= advanced_lower;
      scattered_bin <= advanced_scattered;
      continual_bin <= advanced_continual;
      continual_odd <= advanced_odd;
      position <= advanced_position;
      continual <= advanced_pick;
      negate <= advanced_negate;
    end else begin
      position <= held_position;
      continual <= held_continual;
      negate <= held_negate;
    end
  end

endmodule

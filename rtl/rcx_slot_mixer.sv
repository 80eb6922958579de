// ============================================================================
// rcx_slot_mixer.sv  Slot NCO and complex mixer
// ============================================================================

module rcx_slot_mixer
  import rcx_tables_pkg::*;
(
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,
  input  logic               scan_en,
  input  logic               frame_strobe,
  input  logic               frame_valid,
  input  logic               slot_enable,
  input  logic               slot_restart,
  input  logic        [15:0] slot_sample,
  input  logic        [3:0]  slot_channel,
  input  logic        [31:0] slot_freq,
  input  logic               advance,
  input  logic        [6:0]  step,
  output logic               out_valid,
  output logic        [3:0]  out_channel,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // ==========================================================================
  // Slot clock gate
  // ==========================================================================

  logic slot_clock;
  logic active;
  logic gate_enable;

  assign gate_enable = slot_enable | active | out_valid | ~rst_dsp_n;

  rcx_clock_gate u_clock_gate (
    .clock       (clk_dsp),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  // ==========================================================================
  // Frame capture and phase
  // ==========================================================================

  // advance is three cycles after the frame strobe
  logic [31:0] phase;
  logic [16:0] phase_low;
  logic [9:0]  index;

  always_ff @(posedge slot_clock) begin
    if (!rst_dsp_n) begin
      active <= 1'b0;
    end else if (frame_strobe) begin
      active <= frame_valid & slot_enable;
    end
  end

  // The frequency pin is loaded at the edge that raises the frame strobe
  // and holds for the whole frame, so it is read here without a copy. The
  // lower half of the next phase is registered a cycle ahead of advance,
  // and the upper half is added in the advance cycle with its carry, so no
  // 32-bit carry chain sits in front of the phase register.
  always_ff @(posedge slot_clock) begin
    phase_low <= 17'(phase[15:0]) + 17'(slot_freq[15:0]);
  end

  always_ff @(posedge slot_clock) begin
    if (!rst_dsp_n) begin
      phase <= '0;
    end else if (frame_strobe && frame_valid && slot_enable && slot_restart) begin
      phase <= '0;
    end else if (advance && active) begin
      phase <= {phase[31:16] + slot_freq[31:16] + 16'(phase_low[16]), phase_low[15:0]};
    end
  end

  always_ff @(posedge slot_clock) begin
    if (advance) begin
      index <= phase[31:22];
    end
  end

  // ==========================================================================
  // Table and operand
  // ==========================================================================

  // One sample per frame leaves time to share one multiplier over seven
  // steps. The sample and channel pins are read during the steps, which is
  // allowed because they hold for the whole frame.
  //
  // With A = T[r] and B = T[255 - r], quadrant 0 gives x = I B - Q A and
  // y = I A + Q B. Quadrant q turns (x, y) by q times 90 degrees, so the
  // sign of each pair is folded into the operand and x lands on Q' for odd q.

  // operand as Booth digits {neg, two, one}, negated digit by digit
  function automatic logic [11:0] booth_encode(input logic [7:0] value, input logic negate);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {value, 1'b0};
    for (int k = 0; k < 4; k++) begin
      digits[3*k]   = bits[2*k+1] ^ bits[2*k];
      digits[3*k+1] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      digits[3*k+2] = (bits[2*k+2] & ~(bits[2*k+1] & bits[2*k])) ^ (negate & (digits[3*k] | digits[3*k+1]));
    end
    return digits;
  endfunction

  logic        negate_x;
  logic        negate_y;
  logic [7:0]  table_address;
  logic [10:0] table_value;
  logic        use_q;
  logic        negate;
  logic [7:0]  operand_value;
  logic [11:0] operand;

  // quadrant signs
  assign negate_x      = index[9];
  assign negate_y      = index[9] ^ index[8];
  assign table_address = (step[1] || step[3]) ? ~index[7:0] : index[7:0];
  assign use_q         = step[0] | step[3];
  assign operand_value = use_q ? slot_sample[15:8] : slot_sample[7:0];

  // -Q, then I, then I and Q with the y sign
  always_comb begin
    if (step[0]) begin
      negate = ~negate_x;
    end else if (step[1]) begin
      negate = negate_x;
    end else begin
      negate = negate_y;
    end
  end

  always_ff @(posedge slot_clock) begin
    table_value <= SINE_QUARTER[table_address];
    operand     <= booth_encode(operand_value, negate);
  end

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================

  // A Booth row is kept with its sign bit inverted, which adds 2^12 to it,
  // and the constant word takes that back off. The negate bit of each digit
  // sits in the free low bits of the next row, and that of the last digit
  // in the constant word. The accumulator stays in carry-save form.
  localparam int TERMS = 7;

  typedef logic [19:0] word_t;

  // carry-save tree down to two words
  function automatic void reduce(input word_t operands [TERMS], output word_t sum, output word_t carry);
    word_t level [TERMS];
    word_t reduced [TERMS];
    word_t partial;
    word_t transfer;
    int    remaining;
    int    next;
    int    group;
    level     = operands;
    reduced   = operands;
    remaining = TERMS;
    while (remaining > 2) begin
      next  = 0;
      group = 0;
      // 4:2 compressors
      while (group + 3 < remaining) begin
        partial           = level[group] ^ level[group + 1] ^ level[group + 2] ^ level[group + 3];
        transfer          = ((level[group] & level[group + 1]) | (level[group] & level[group + 2]) | (level[group + 1] & level[group + 2])) << 1;
        reduced[next]     = partial ^ transfer;
        reduced[next + 1] = ((partial & transfer) | (~partial & level[group + 3])) << 1;
        next              = next + 2;
        group             = group + 4;
      end

      // three left over take a full adder, one or two pass through
      if (remaining - group == 3) begin
        reduced[next]     = level[group] ^ level[group + 1] ^ level[group + 2];
        reduced[next + 1] = ((level[group] & level[group + 1]) | (level[group] & level[group + 2]) | (level[group + 1] & level[group + 2])) << 1;
        next              = next + 2;
      end else begin
        for (int i = group; i < remaining; i++) begin
          reduced[next] = level[i];
          next          = next + 1;
        end
      end

      level     = reduced;
      remaining = next;
    end
    sum   = level[0];
    carry = level[1];
  endfunction

  word_t       terms [TERMS];
  logic [12:0] selected;
  logic [12:0] row;
  word_t       sum;
  word_t       carry;
  word_t       accumulator [2];
  word_t       total;

  // four rows, constant, accumulator
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      selected = ({13{operand[3*k+1]}} & {1'b0, table_value, 1'b0}) | ({13{operand[3*k]}} & {2'b00, table_value});
      row      = selected ^ {13{operand[3*k+2]}};
      terms[k] = 20'({~row[12], row[11:0]}) << (2 * k);
      if (k > 0) begin
        terms[k][2*k-2] = operand[3*k-1];
      end
    end
    terms[4]    = 20'(-20'h55000);
    terms[4][6] = operand[11];
    terms[5]    = (step[2] || step[4]) ? accumulator[0] : '0;
    terms[6]    = (step[2] || step[4]) ? accumulator[1] : '0;
    reduce(terms, sum, carry);
  end

  always_ff @(posedge slot_clock) begin
    accumulator <= '{sum, carry};
  end

  // x after step 3, y after step 5
  always_ff @(posedge slot_clock) begin
    if (step[3] || step[5]) begin
      total <= accumulator[0] + accumulator[1];
    end
  end

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  // round half to even by 6
  logic               round_up;
  logic signed [13:0] rounded;
  logic signed [13:0] held;

  assign round_up = total[5] & ((|total[4:0]) | total[6]);
  assign rounded  = total[19:6] + 14'(round_up);

  always_ff @(posedge slot_clock) begin
    if (step[4]) begin
      held <= rounded;
    end
  end

  always_ff @(posedge slot_clock) begin
    if (!rst_dsp_n) begin
      out_valid <= 1'b0;
    end else if (step[6]) begin
      out_valid <= active;
    end
  end

  // held for the frame, x on Q' for odd quadrants
  always_ff @(posedge slot_clock) begin
    if (step[6]) begin
      out_channel <= slot_channel;
      out_i       <= index[8] ? rounded : held;
      out_q       <= index[8] ? held : rounded;
    end
  end

endmodule

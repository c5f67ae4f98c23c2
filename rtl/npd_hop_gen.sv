// ============================================================================
// npd_hop_gen.sv
// NPRACH hopping: candidate and previous subcarrier per slot
// ============================================================================
module npd_hop_gen
  import npd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Window start
  input  logic       start,
  input  logic [8:0] cell_id,

  // Slot to map, answered one cycle later
  input  logic [6:0] group,
  input  logic [5:0] subcarrier,

  output logic [5:0] candidate,
  output logic [5:0] prev_subcarrier,
  output logic       product_en,
  output logic       hop6,
  output logic       minus,
  output logic       first
);

  // --------------------------------------------------------------------------
  // Gold sequence constants
  // --------------------------------------------------------------------------
  // 3GPP TS 36.211, section 7.2. The registers start at n = Nc = 1600, so
  // bit k of a register holds x(1600 + n + k) and c(n) = x1(1600 + n) ^
  // x2(1600 + n) is the XOR of the two bit-0 values.
  localparam int          GOLD_NC    = 1600;
  localparam logic [30:0] X1_TAPS    = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS    = 31'h0000_000F;
  localparam logic [30:0] X1_INITIAL = 31'h0000_0001;

  function automatic logic [30:0] lfsr_advance(input logic [30:0] state,
                                               input logic [30:0] taps,
                                               input int          steps);
    logic [30:0] value;
    value = state;
    for (int n = 0; n < steps; n++) begin
      value = {^(value & taps), value[30:1]};
    end
    return value;
  endfunction

  // Columns of the x2 jump: only the nine low bits of c_init can be set
  function automatic logic [8:0][30:0] x2_jump_columns();
    logic [8:0][30:0] columns;
    for (int b = 0; b < 9; b++) begin
      columns[b] = lfsr_advance(31'(1) << b, X2_TAPS, GOLD_NC);
    end
    return columns;
  endfunction

  localparam logic [30:0]      X1_START   = lfsr_advance(X1_INITIAL, X1_TAPS, GOLD_NC);
  localparam logic [8:0][30:0] X2_COLUMNS = x2_jump_columns();

  logic [30:0] x2_start;

  always_comb begin
    x2_start = '0;
    for (int b = 0; b < 9; b++) begin
      if (cell_id[b]) begin
        x2_start = x2_start ^ X2_COLUMNS[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hop offset generator
  // --------------------------------------------------------------------------
  // One bit of c(n) per cycle, ten cycles per f(t). The generator stays one
  // repetition ahead of the slots, so offset_next holds O_t of the next one.
  localparam int REP_W = $clog2(MAX_REPS) + 1;

  logic [30:0]      x1;
  logic [30:0]      x2;
  logic [REP_W-1:0] f_index;
  logic [3:0]       bit_phase;
  logic [3:0]       residue;
  logic [3:0]       weight;
  logic [3:0]       f_previous;
  logic [3:0]       offset_next;
  logic [3:0]       offset_current;
  logic [REP_W-1:0] repetition;
  logic             running;
  logic             gold_bit;
  logic [4:0]       residue_sum;
  logic [3:0]       residue_new;
  logic [4:0]       weight_double;
  logic [4:0]       f_sum;
  logic [3:0]       f_new;
  logic             advance;

  assign running  = (f_index <= repetition + REP_W'(1));
  assign gold_bit = x1[0] ^ x2[0];

  // Residue mod 11, weights 2^k mod 11
  always_comb begin
    residue_sum = {1'b0, residue} + (gold_bit ? {1'b0, weight} : 5'd0);
    if (residue_sum >= 5'd11) begin
      residue_new = 4'(residue_sum - 5'd11);
    end else begin
      residue_new = residue_sum[3:0];
    end

    weight_double = {weight, 1'b0};
    if (weight_double >= 5'd11) begin
      weight_double = weight_double - 5'd11;
    end
  end

  // f(t), which is also the offset O_t of repetition t
  always_comb begin
    f_sum = {1'b0, f_previous} + {1'b0, residue_new} + 5'd1;
    if (f_sum >= 5'd12) begin
      f_new = 4'(f_sum - 5'd12);
    end else begin
      f_new = f_sum[3:0];
    end
  end

  // A slot of the next repetition moves the current offset on
  assign advance = (group[6:2] != 5'd0) && (REP_W'(group[6:2]) == repetition + REP_W'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1             <= X1_START;
      x2             <= '0;
      f_index        <= '1;
      bit_phase      <= '0;
      residue        <= '0;
      weight         <= 4'd1;
      f_previous     <= '0;
      offset_next    <= '0;
      offset_current <= '0;
      repetition     <= '0;
    end else if (start) begin
      x1             <= X1_START;
      x2             <= x2_start;
      f_index        <= '0;
      bit_phase      <= '0;
      residue        <= '0;
      weight         <= 4'd1;
      f_previous     <= '0;
      offset_next    <= '0;
      offset_current <= '0;
      repetition     <= '0;
    end else begin
      if (running) begin
        x1 <= {^(x1 & X1_TAPS), x1[30:1]};
        x2 <= {^(x2 & X2_TAPS), x2[30:1]};

        // f(0) only seeds the recursion, O_0 is zero
        if (bit_phase == 4'd9) begin
          bit_phase  <= '0;
          f_index    <= f_index + REP_W'(1);
          f_previous <= f_new;
          if (f_index != '0) begin
            offset_next <= f_new;
          end
        end else begin
          bit_phase <= bit_phase + 4'd1;
        end

        // c(10t) belongs to no f(t)
        if (bit_phase == 4'd0) begin
          residue <= '0;
          weight  <= 4'd1;
        end else begin
          residue <= residue_new;
          weight  <= weight_double[3:0];
        end
      end

      if (advance) begin
        repetition     <= repetition + REP_W'(1);
        offset_current <= offset_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot mapping
  // --------------------------------------------------------------------------
  // 3GPP TS 36.211, section 10.1.6.1, inverted: the slot's subcarrier is
  // walked back to the start subcarrier of the candidate that occupies it.
  logic [1:0] set;
  logic [3:0] local_index;
  logic [3:0] local_xor;
  logic [3:0] local_plus6;
  logic [3:0] base;
  logic [3:0] previous_local;
  logic [3:0] offset;
  logic [3:0] start_local;
  logic [5:0] set_base;

  always_comb begin
    // Set of 12 and local index
    if (subcarrier >= 6'd36) begin
      set = 2'd3;
    end else if (subcarrier >= 6'd24) begin
      set = 2'd2;
    end else if (subcarrier >= 6'd12) begin
      set = 2'd1;
    end else begin
      set = 2'd0;
    end
    set_base    = {set, 3'b000} + {1'b0, set, 2'b00};
    local_index = 4'(subcarrier - set_base);

    // Hops of one repetition undone
    local_xor = local_index ^ 4'd1;
    if (local_index >= 4'd6) begin
      local_plus6 = local_index - 4'd6;
    end else begin
      local_plus6 = local_index + 4'd6;
    end

    case (group[1:0])
      2'd0:    base = local_index;
      2'd1:    base = local_xor;
      2'd2:    base = local_plus6 ^ 4'd1;
      default: base = local_plus6;
    endcase

    if (group[1:0] == 2'd2) begin
      previous_local = local_plus6;
    end else begin
      previous_local = local_xor;
    end

    // Offset of the slot's repetition
    if (group[6:2] == 5'd0) begin
      offset = '0;
    end else if (advance) begin
      offset = offset_next;
    end else begin
      offset = offset_current;
    end

    // Start subcarrier within the set
    if (base >= offset) begin
      start_local = base - offset;
    end else begin
      start_local = base + 4'd12 - offset;
    end
  end

  // Registered slot answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate       <= '0;
      prev_subcarrier <= '0;
      product_en      <= 1'b0;
      hop6            <= 1'b0;
      minus           <= 1'b0;
      first           <= 1'b0;
    end else begin
      candidate       <= set_base + {2'b0, start_local};
      prev_subcarrier <= set_base + {2'b0, previous_local};
      product_en      <= (group[1:0] != 2'd0);
      hop6            <= (group[1:0] == 2'd2);
      first           <= (group == 7'd1) || (group == 7'd2);

      // The hop into this subcarrier went down
      if (group[1:0] == 2'd2) begin
        minus <= (local_index < 4'd6);
      end else begin
        minus <= (group[1:0] != 2'd0) && !local_index[0];
      end
    end
  end

  // Repetition t + 1 needs its offset before its first slot is mapped
  always @(posedge clk) begin
    if (rst_n && !start && advance) begin
      assert (f_index > repetition + REP_W'(1));
    end
  end

endmodule

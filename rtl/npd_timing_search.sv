// ============================================================================
// npd_timing_search.sv
// Timing search, four strongest list and threshold compare
// ============================================================================
module npd_timing_search
  import npd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [2:0]                carrier,
  input  logic [THRESH_W-1:0]       threshold,

  output logic                      rd_en,
  output logic                      rd_lane,
  output logic [BANK_ADDR_W-1:0]    rd_addr,
  input  logic [BANK_DATA_W-1:0]    rd_data_h1,
  input  logic [BANK_DATA_W-1:0]    rd_data_h6,

  output logic                      res_valid,
  output logic [2:0]                res_count,
  output logic [2:0]                res_carrier,
  output logic [3:0][5:0]           res_candidate,
  output logic [3:0][3:0]           res_beam,
  output logic [3:0][5:0]           res_bin,
  output logic [3:0][METRIC_W-1:0]  res_metric,
  output logic [NOISE_W-1:0]        res_noise,
  input  logic                      res_taken,
  output logic                      busy
);

  localparam int LAST_CANDIDATE = SUBCARRIERS - 1;
  localparam int SUM_W          = ACC_W + TWIDDLE_W + 2;
  localparam int SCALED_W       = NOISE_W + THRESH_W;
  localparam int SCALE_SHIFT    = THRESH_FRAC + 8;
  localparam int TRIPLE_W       = METRIC_W + 2;

  // ==========================================================================
  // Twiddles V(m) = round(1024 exp(+j 2 pi m / 64))
  // ==========================================================================

  // round(1024 cos(2 pi n / 64)) for n = 0..16
  function automatic logic signed [TWIDDLE_W-1:0] quarter_wave(input logic [4:0] n);
    logic signed [TWIDDLE_W-1:0] value;
    case (n)
      5'd0:    value = 12'sd1024;
      5'd1:    value = 12'sd1019;
      5'd2:    value = 12'sd1004;
      5'd3:    value = 12'sd980;
      5'd4:    value = 12'sd946;
      5'd5:    value = 12'sd903;
      5'd6:    value = 12'sd851;
      5'd7:    value = 12'sd792;
      5'd8:    value = 12'sd724;
      5'd9:    value = 12'sd650;
      5'd10:   value = 12'sd569;
      5'd11:   value = 12'sd483;
      5'd12:   value = 12'sd392;
      5'd13:   value = 12'sd297;
      5'd14:   value = 12'sd200;
      5'd15:   value = 12'sd100;
      default: value = 12'sd0;
    endcase
    return value;
  endfunction

  // Rounding to nearest commutes with a quarter turn, so the table is
  // rotated by j^m[5:4] instead of being stored whole.
  function automatic logic [2*TWIDDLE_W-1:0] twiddle(input logic [5:0] m);
    logic signed [TWIDDLE_W-1:0] cosine;
    logic signed [TWIDDLE_W-1:0] sine;
    logic signed [TWIDDLE_W-1:0] real_part;
    logic signed [TWIDDLE_W-1:0] imag_part;
    cosine = quarter_wave({1'b0, m[3:0]});
    sine = quarter_wave(5'd16 - {1'b0, m[3:0]});
    case (m[5:4])
      2'd0: begin
        real_part = cosine;
        imag_part = sine;
      end
      2'd1: begin
        real_part = -sine;
        imag_part = cosine;
      end
      2'd2: begin
        real_part = -cosine;
        imag_part = -sine;
      end
      default: begin
        real_part = sine;
        imag_part = -cosine;
      end
    endcase
    return {imag_part, real_part};
  endfunction

  // round_half_away(value / 2^10) kept to 18 bits
  function automatic logic signed [XSEARCH_W-1:0] round_metric(input logic signed [SUM_W-1:0] value);
    logic signed [SUM_W-1:0] biased;
    biased = value + SUM_W'(1 << (METRIC_SHIFT - 1)) - SUM_W'(value[SUM_W-1]);
    return XSEARCH_W'(biased >>> METRIC_SHIFT);
  endfunction

  // ==========================================================================
  // Run control and clock gate
  // ==========================================================================

  logic                search_clk;
  logic                run;
  logic                launch;
  logic                finish;
  logic [THRESH_W-1:0] threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      launch <= 1'b0;
      res_carrier <= '0;
      threshold_q <= '0;
      res_valid <= 1'b0;
    end else begin
      launch <= start;
      if (start) begin
        run <= 1'b1;
        res_carrier <= carrier;
        threshold_q <= threshold;
      end else if (finish) begin
        run <= 1'b0;
      end
      if (finish) begin
        res_valid <= 1'b1;
      end else if (res_taken) begin
        res_valid <= 1'b0;
      end
    end
  end

  assign busy = run | res_valid;

  npd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // ==========================================================================
  // Bin sequence and accumulator reads
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_STREAM,
    PHASE_SCALE,
    PHASE_COMPARE
  } phase_t;

  phase_t     phase;
  logic [1:0] read_wait;
  logic       bin_valid;
  logic [5:0] bin_candidate;
  logic [3:0] bin_beam;
  logic [5:0] bin_index;
  logic       last_pair;
  logic [5:0] next_candidate;
  logic [3:0] next_beam;
  logic       read_next;

  assign last_pair = bin_candidate == 6'(LAST_CANDIDATE) && bin_beam == 4'd15;
  assign next_beam = bin_beam + 4'd1;
  assign next_candidate = bin_beam == 4'd15 ? bin_candidate + 6'd1 : bin_candidate;

  // The read for the next pair leaves two bins before its first bin, so its
  // data reaches the wrapper register exactly when bin 0 is issued. The first
  // read leaves at launch and read_wait covers its latency.
  assign read_next = bin_valid && bin_index == 6'd61 && !last_pair;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
      bin_valid <= 1'b0;
      bin_candidate <= '0;
      bin_beam <= '0;
      bin_index <= '0;
      rd_en <= 1'b0;
      rd_lane <= 1'b0;
      rd_addr <= '0;
    end else if (launch) begin
      read_wait <= 2'd2;
      bin_valid <= 1'b0;
      bin_candidate <= '0;
      bin_beam <= '0;
      bin_index <= '0;
      rd_en <= 1'b1;
      rd_lane <= 1'b0;
      rd_addr <= '0;
    end else begin
      if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
      if (read_wait == 2'd1) begin
        bin_valid <= 1'b1;
      end else if (bin_valid && last_pair && bin_index == 6'd63) begin
        bin_valid <= 1'b0;
      end
      if (bin_valid) begin
        bin_index <= bin_index + 6'd1;
        if (bin_index == 6'd63) begin
          bin_beam <= next_beam;
          bin_candidate <= next_candidate;
        end
      end
      rd_en <= read_next;
      if (read_next) begin
        rd_lane <= next_beam[3];
        rd_addr <= {next_candidate, next_beam[2:0]};
      end
    end
  end

  // ==========================================================================
  // Accumulator pair and twiddles
  // ==========================================================================

  logic [BANK_DATA_W-1:0]      accumulator_h1;
  logic [BANK_DATA_W-1:0]      accumulator_h6;
  logic signed [ACC_W-1:0]     a1_i;
  logic signed [ACC_W-1:0]     a1_q;
  logic signed [ACC_W-1:0]     a6_i;
  logic signed [ACC_W-1:0]     a6_q;
  logic [5:0]                  bin_times_six;
  logic signed [TWIDDLE_W-1:0] v1_i;
  logic signed [TWIDDLE_W-1:0] v1_q;
  logic signed [TWIDDLE_W-1:0] v6_i;
  logic signed [TWIDDLE_W-1:0] v6_q;
  logic [3:0]                  stage_valid;

  assign a1_i = accumulator_h1[ACC_W-1:0];
  assign a1_q = accumulator_h1[2*ACC_W-1:ACC_W];
  assign a6_i = accumulator_h6[ACC_W-1:0];
  assign a6_q = accumulator_h6[2*ACC_W-1:ACC_W];

  assign bin_times_six = {bin_index[4:0], 1'b0} + {bin_index[3:0], 2'b00};

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_h1 <= '0;
      accumulator_h6 <= '0;
      v1_i <= '0;
      v1_q <= '0;
      v6_i <= '0;
      v6_q <= '0;
    end else begin
      if (bin_valid && bin_index == 6'd0) begin
        accumulator_h1 <= rd_data_h1;
        accumulator_h6 <= rd_data_h6;
      end
      {v1_q, v1_i} <= twiddle(bin_index);
      {v6_q, v6_i} <= twiddle(bin_times_six);
    end
  end

  // ==========================================================================
  // Metric pipeline
  // ==========================================================================

  logic signed [SUM_W-1:0]     sum_i;
  logic signed [SUM_W-1:0]     sum_q;
  logic signed [XSEARCH_W-1:0] x_i;
  logic signed [XSEARCH_W-1:0] x_q;
  logic [METRIC_W-1:0]         metric;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      sum_i <= '0;
      sum_q <= '0;
      x_i <= '0;
      x_q <= '0;
      metric <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], bin_valid};

      // Both hop distances
      sum_i <= SUM_W'(a1_i * v1_i) - SUM_W'(a1_q * v1_q) + SUM_W'(a6_i * v6_i) - SUM_W'(a6_q * v6_q);
      sum_q <= SUM_W'(a1_i * v1_q) + SUM_W'(a1_q * v1_i) + SUM_W'(a6_i * v6_q) + SUM_W'(a6_q * v6_i);

      // Rounding
      x_i <= round_metric(sum_i);
      x_q <= round_metric(sum_q);

      // Squares and metric
      metric <= METRIC_W'(x_i * x_i) + METRIC_W'(x_q * x_q);
    end
  end

  // ==========================================================================
  // Noise sum
  // ==========================================================================

  // One component per cycle in bins 4 to 7 of every pair through one squarer.
  logic                    noise_load;
  logic                    noise_add;
  logic signed [ACC_W-1:0] noise_operand;
  logic [2*ACC_W-1:0]      noise_square;
  logic [NOISE_W-1:0]      noise;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_load <= 1'b0;
      noise_add <= 1'b0;
      noise_operand <= '0;
      noise_square <= '0;
      noise <= '0;
    end else begin
      noise_load <= bin_valid && bin_index[5:2] == 4'd1;
      noise_add <= noise_load;
      case (bin_index[1:0])
        2'd0:    noise_operand <= a1_i;
        2'd1:    noise_operand <= a1_q;
        2'd2:    noise_operand <= a6_i;
        default: noise_operand <= a6_q;
      endcase
      noise_square <= noise_operand * noise_operand;
      if (launch) begin
        noise <= '0;
      end else if (noise_add) begin
        noise <= noise + NOISE_W'(noise_square);
      end
    end
  end

  assign res_noise = noise;

  // ==========================================================================
  // Peak per candidate
  // ==========================================================================

  logic                peak_start;
  logic                peak_end;
  logic                peak_better;
  logic [5:0]          peak_candidate;
  logic [3:0]          peak_beam_index;
  logic [5:0]          peak_bin_index;
  logic [METRIC_W-1:0] peak;
  logic [3:0]          peak_beam;
  logic [5:0]          peak_bin;
  logic                candidate_valid;
  logic [5:0]          candidate_index;
  logic [METRIC_W-1:0] candidate_peak;
  logic [3:0]          candidate_beam;
  logic [5:0]          candidate_bin;

  assign peak_start = peak_beam_index == 4'd0 && peak_bin_index == 6'd0;
  assign peak_end = peak_beam_index == 4'd15 && peak_bin_index == 6'd63;
  assign peak_better = peak_start || metric > peak;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_candidate <= '0;
      peak_beam_index <= '0;
      peak_bin_index <= '0;
      peak <= '0;
      peak_beam <= '0;
      peak_bin <= '0;
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      candidate_peak <= '0;
      candidate_beam <= '0;
      candidate_bin <= '0;
    end else if (launch) begin
      peak_candidate <= '0;
      peak_beam_index <= '0;
      peak_bin_index <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= stage_valid[3] && peak_end;
      if (stage_valid[3]) begin
        peak_bin_index <= peak_bin_index + 6'd1;
        if (peak_bin_index == 6'd63) begin
          peak_beam_index <= peak_beam_index + 4'd1;
          if (peak_beam_index == 4'd15) begin
            peak_candidate <= peak_candidate + 6'd1;
          end
        end
        if (peak_better) begin
          peak <= metric;
          peak_beam <= peak_beam_index;
          peak_bin <= peak_bin_index;
        end
      end
      candidate_index <= peak_candidate;
      candidate_peak <= peak_better ? metric : peak;
      candidate_beam <= peak_better ? peak_beam_index : peak_beam;
      candidate_bin <= peak_better ? peak_bin_index : peak_bin;
    end
  end

  // ==========================================================================
  // Four strongest
  // ==========================================================================

  // Sorted by peak, descending. An entry whose peak is at least the new one
  // stays, so a tie goes to the earlier (lower) candidate. The new peak goes
  // in below the last entry that stays and the entries under it move down.
  logic [3:0] list_valid;
  logic [3:0] list_stays;
  logic [3:0] list_insert;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      list_stays[e] = list_valid[e] && res_metric[e] >= candidate_peak;
    end
    list_insert[0] = !list_stays[0];
    for (int e = 1; e < 4; e++) begin
      list_insert[e] = !list_stays[e] && list_stays[e-1];
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      res_candidate <= '0;
      res_beam <= '0;
      res_bin <= '0;
      res_metric <= '0;
    end else if (launch) begin
      list_valid <= '0;
    end else if (candidate_valid) begin
      for (int e = 0; e < 4; e++) begin
        if (list_insert[e]) begin
          list_valid[e] <= 1'b1;
          res_candidate[e] <= candidate_index;
          res_beam[e] <= candidate_beam;
          res_bin[e] <= candidate_bin;
          res_metric[e] <= candidate_peak;
        end
      end
      for (int e = 1; e < 4; e++) begin
        if (!list_stays[e] && !list_insert[e]) begin
          list_valid[e] <= list_valid[e-1];
          res_candidate[e] <= res_candidate[e-1];
          res_beam[e] <= res_beam[e-1];
          res_bin[e] <= res_bin[e-1];
          res_metric[e] <= res_metric[e-1];
        end
      end
    end
  end

  // ==========================================================================
  // Threshold compare
  // ==========================================================================

  // scaled = T x noise sum, shift and add from the top bit of T. Since
  // M 768 2^8 = 3 M 2^16 has no bits below 2^16, the compare against scaled
  // is exact on scaled >> 16.
  logic [SCALED_W-1:0] scaled;
  logic [3:0]          scale_bit;
  logic [1:0]          entry;
  logic [TRIPLE_W-1:0] triple;
  logic                entry_passes;

  assign triple = {res_metric[entry], 1'b0} + TRIPLE_W'(res_metric[entry]);
  assign entry_passes = list_valid[entry] && (SCALED_W-SCALE_SHIFT)'(triple) > scaled[SCALED_W-1:SCALE_SHIFT];
  assign finish = phase == PHASE_COMPARE && entry == 2'd3;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      scaled <= '0;
      scale_bit <= '0;
      entry <= '0;
      res_count <= '0;
    end else if (launch) begin
      phase <= PHASE_STREAM;
      res_count <= '0;
    end else begin
      case (phase)
        PHASE_STREAM: begin
          if (candidate_valid && candidate_index == 6'(LAST_CANDIDATE)) begin
            phase <= PHASE_SCALE;
            scaled <= '0;
            scale_bit <= 4'd15;
          end
        end
        PHASE_SCALE: begin
          scaled <= {scaled[SCALED_W-2:0], 1'b0} + (threshold_q[scale_bit] ? SCALED_W'(noise) : '0);
          scale_bit <= scale_bit - 4'd1;
          if (scale_bit == 4'd0) begin
            phase <= PHASE_COMPARE;
            entry <= 2'd0;
          end
        end
        PHASE_COMPARE: begin
          entry <= entry + 2'd1;
          if (entry_passes) begin
            res_count <= res_count + 3'd1;
          end
          if (entry == 2'd3) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A new search never overwrites a result that has not been reported.
  always_ff @(posedge clk) begin
    if (start) begin
      start_when_idle: assert (!run && (!res_valid || res_taken));
    end
  end

  // Passing entries form a prefix of the list.
  always_ff @(posedge search_clk) begin
    if (phase == PHASE_COMPARE && entry_passes) begin
      passes_in_order: assert (res_count == {1'b0, entry});
    end
  end

endmodule

// ============================================================================
// npd_report.sv
// Detection and summary words on the report port
// ============================================================================
module npd_report
  import npd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      res_valid,
  input  logic [2:0]                res_count,
  input  logic [2:0]                res_carrier,
  input  logic [3:0][5:0]           res_candidate,
  input  logic [3:0][3:0]           res_beam,
  input  logic [3:0][5:0]           res_bin,
  input  logic [3:0][METRIC_W-1:0]  res_metric,
  input  logic [NOISE_W-1:0]        res_noise,
  output logic                      res_taken,

  output logic [63:0]               report_data,
  output logic                      report_valid,
  input  logic                      report_ready,

  output logic                      done_toggle
);

  logic [2:0]  word_index;
  logic        summary_loaded;
  logic        register_free;
  logic        word_waiting;
  logic [63:0] next_word;

  // ==========================================================================
  // Word selection
  // ==========================================================================

  always_comb begin
    if (word_index == res_count) begin
      next_word = {1'b1, res_carrier, res_count, 15'd0, res_noise};
    end else begin
      next_word = {1'b0,
                   res_carrier,
                   res_candidate[word_index[1:0]],
                   res_beam[word_index[1:0]],
                   res_bin[word_index[1:0]],
                   8'd0,
                   res_metric[word_index[1:0]]};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign register_free = !report_valid || report_ready;
  assign word_waiting = res_valid && !summary_loaded;

  // Bit 63 marks the summary word, the last one of the result.
  assign res_taken = report_valid && report_ready && report_data[63];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_data <= '0;
      report_valid <= 1'b0;
      word_index <= '0;
      summary_loaded <= 1'b0;
      done_toggle <= 1'b0;
    end else if (res_taken) begin
      report_valid <= 1'b0;
      word_index <= '0;
      summary_loaded <= 1'b0;
      done_toggle <= ~done_toggle;
    end else if (register_free) begin
      report_valid <= word_waiting;
      if (word_waiting) begin
        report_data <= next_word;
        word_index <= word_index + 3'd1;
        summary_loaded <= word_index == res_count;
      end
    end
  end

endmodule

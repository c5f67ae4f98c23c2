// ============================================================================
// npd_replay_in.sv
// Replay stream port register and ready flop
// ============================================================================
module npd_replay_in
  import npd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Replay port
  input  logic [ANTENNAS*2*SAMPLE_W-1:0] replay_data,
  input  logic                           replay_sop,
  input  logic                           replay_valid,
  output logic                           replay_ready,

  // Sequencer side
  input  logic                           ready_next,
  output logic                           accept,
  output logic [ANTENNAS*2*SAMPLE_W-1:0] beat_data,
  output logic                           beat_sop
);

  assign accept = replay_valid && replay_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_ready <= 1'b0;
    end else begin
      replay_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_sop  <= 1'b0;
    end else if (accept) begin
      beat_data <= replay_data;
      beat_sop  <= replay_sop;
    end
  end

endmodule

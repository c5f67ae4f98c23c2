// ============================================================================
// npd_access_count.sv
// Clock edges and pin toggles of one SRAM port
// ============================================================================
`timescale 1ns/1ps

// Kept out of the activity dumps of the netlist runs
/* verilator tracing_off */

module npd_access_count #(
  parameter string PORT   = "A",
  parameter int    ADDR_W = 9,
  parameter int    DATA_W = 32
) (
  input logic              clk,
  input logic              men,
  input logic              wen,
  input logic              ren,
  input logic [ADDR_W-1:0] addr,
  input logic [DATA_W-1:0] din,
  input logic [DATA_W-1:0] bm,
  input logic              dly,
  input logic              bist_clk,
  input logic              bist_en,
  input logic              bist_men,
  input logic              bist_wen,
  input logic              bist_ren,
  input logic [ADDR_W-1:0] bist_addr,
  input logic [DATA_W-1:0] bist_din,
  input logic [DATA_W-1:0] bist_bm
);

  localparam int WIDE             = (ADDR_W > DATA_W) ? ADDR_W : DATA_W;
  localparam int GROUPS           = 14;
  localparam int FIRST_BIST_GROUP = 7;

  // ==========================================================================
  // Window
  // ==========================================================================
  // An event at time t counts when from < t <= to, as in the power
  // analysis's activity window. No upper bound while to is negative.
  real from_ns = 0.0;
  real to_ns   = -1.0;

  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  function automatic bit counting();
    return npd_access_pkg::window_open && $realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns);
  endfunction

  // ==========================================================================
  // Clock edges by state
  // ==========================================================================
  // The clock, enables and side are taken through the self-test multiplexer
  // as the macro model takes them. State index: {bist_en, men, wen, ren}.
  logic       clock_selected;
  logic [2:0] enables_selected;

  assign clock_selected   = bist_en ? bist_clk : clk;
  assign enables_selected = bist_en ? {bist_men, bist_wen, bist_ren} : {men, wen, ren};

  longint unsigned edges [16];
  longint unsigned phase_edges [npd_access_pkg::PHASES][16];

  initial begin
    for (int state = 0; state < 16; state++) begin
      edges[state] = 0;
      for (int phase = 0; phase < npd_access_pkg::PHASES; phase++)
        phase_edges[phase][state] = 0;
    end
  end

  always @(posedge clock_selected) begin
    if (counting()) begin
      edges[{bist_en, enables_selected}] += 1;
      phase_edges[npd_access_pkg::phase][{bist_en, enables_selected}] += 1;
    end
  end

  // ==========================================================================
  // Pin toggles
  // ==========================================================================
  // Pins are sampled at each rising edge of the functional clock pin, so a
  // toggle counts once a cycle and glitches do not count. Each toggle is
  // booked under the memory enable of its own side at that edge.
  logic [WIDE-1:0] pins [GROUPS];

  assign pins[0]  = WIDE'(addr);
  assign pins[1]  = WIDE'(din);
  assign pins[2]  = WIDE'(bm);
  assign pins[3]  = WIDE'(men);
  assign pins[4]  = WIDE'(wen);
  assign pins[5]  = WIDE'(ren);
  assign pins[6]  = WIDE'(dly);
  assign pins[7]  = WIDE'(bist_addr);
  assign pins[8]  = WIDE'(bist_din);
  assign pins[9]  = WIDE'(bist_bm);
  assign pins[10] = WIDE'(bist_men);
  assign pins[11] = WIDE'(bist_wen);
  assign pins[12] = WIDE'(bist_ren);
  assign pins[13] = WIDE'(bist_en);

  function automatic string group_name(int group);
    case (group)
      0:       return "ADDR";
      1:       return "DIN";
      2:       return "BM";
      3:       return "MEN";
      4:       return "WEN";
      5:       return "REN";
      6:       return "DLY";
      7:       return "BIST_ADDR";
      8:       return "BIST_DIN";
      9:       return "BIST_BM";
      10:      return "BIST_MEN";
      11:      return "BIST_WEN";
      12:      return "BIST_REN";
      default: return "BIST_EN";
    endcase
  endfunction

  logic [WIDE-1:0] last [GROUPS];
  bit              sampled = 1'b0;
  longint unsigned rises [GROUPS][2];
  longint unsigned falls [GROUPS][2];

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int enable = 0; enable < 2; enable++) begin
        rises[group][enable] = 0;
        falls[group][enable] = 0;
      end
    end
  end

  always @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      int enable;
      enable = (group < FIRST_BIST_GROUP) ? int'(men) : int'(bist_men);
      if (sampled && counting()) begin
        rises[group][enable] += longint'($countones(~last[group] & pins[group]));
        falls[group][enable] += longint'($countones(last[group] & ~pins[group]));
      end
      last[group] = pins[group];
    end
    sampled = 1'b1;
  end

  // ==========================================================================
  // Counts
  // ==========================================================================
  // The scope is taken here, since blocks inside the final block would add
  // their own names to it
  string scope;

  initial scope = $sformatf("%m");

  final begin
    string line;
    line = $sformatf("ACCESS_EDGES %s %s", scope, PORT);
    for (int state = 0; state < 16; state++)
      line = {line, $sformatf(" %0d", edges[state])};
    $display("%s", line);
    for (int group = 0; group < GROUPS; group++)
      $display("ACCESS_PINS %s %s %s %0d %0d %0d %0d", scope, PORT, group_name(group), rises[group][0],
               falls[group][0], rises[group][1], falls[group][1]);
    $display("ACCESS_WINDOW %s %s %0.3f %0.3f %0.3f", scope, PORT, from_ns, to_ns, $realtime);

    // Edges by phase, only under a harness that numbers the phases
    for (int phase = 0; phase < npd_access_pkg::phases && phase < npd_access_pkg::PHASES; phase++) begin
      line = $sformatf("ACCESS_PHASE %s %s %0d", scope, PORT, phase);
      for (int state = 0; state < 16; state++)
        line = {line, $sformatf(" %0d", phase_edges[phase][state])};
      $display("%s", line);
    end
  end

endmodule

// ============================================================================
// npd_lane_tb.sv
// Slot latency of one beam lane against its bound
// ============================================================================
module npd_lane_tb;
  import npd_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Port register, combiner, transform and corner-turn register
  localparam int UPSTREAM       = 7;
  localparam int LATENCY_LIMIT  = SLOT_CYCLES + 16;
  localparam int BEAMS_PER_LANE = BEAMS / LANES;
  localparam int REPS           = 2;
  localparam int GROUPS         = 4 * REPS;
  localparam int SLOTS          = GROUPS * SUBCARRIERS;

  // ==========================================================================
  // Lane, banks and wrappers
  // ==========================================================================

  logic                  clk        = 1'b0;
  logic                  rst_n      = 1'b0;
  logic                  arriving   = 1'b0;
  logic                  valid      = 1'b0;
  logic [2*BEAM_W-1:0]   beam       = '0;
  logic [3:0]            beam_index = '0;
  slot_ctx_t             ctx        = '0;

  // Inputs reach the lane 1 ns after the edge that drives them
  wire                   pin_rst_n;
  wire                   pin_arriving;
  wire                   pin_valid;
  wire [2*BEAM_W-1:0]    pin_beam;
  wire [3:0]             pin_beam_index;
  slot_ctx_t             pin_ctx;

  assign #1 pin_rst_n      = rst_n;
  assign #1 pin_arriving   = arriving;
  assign #1 pin_valid      = valid;
  assign #1 pin_beam       = beam;
  assign #1 pin_beam_index = beam_index;
  assign #1 pin_ctx        = ctx;

  logic                                bgbuf_valid;
  logic                                bgbuf_lane;
  logic                                bgbuf_parity;
  logic                                bgbuf_read;
  logic [BANK_ADDR_W-1:0]              bgbuf_write_addr;
  logic [BANK_ADDR_W-1:0]              bgbuf_read_addr;
  logic [BANK_DATA_W-1:0]              bgbuf_write_data;
  logic [1:0][1:0][BANK_DATA_W-1:0]    bgbuf_read_data;
  logic                                acc_read;
  logic                                acc_read_lane;
  logic                                acc_read_hop6;
  logic [BANK_ADDR_W-1:0]              acc_read_addr;
  logic [1:0][1:0][BANK_DATA_W-1:0]    acc_read_data;
  logic                                acc_write;
  logic                                acc_write_lane;
  logic                                acc_write_hop6;
  logic [BANK_ADDR_W-1:0]              acc_write_addr;
  logic [BANK_DATA_W-1:0]              acc_write_data;
  logic                                busy;

  npd_lane #(.LANE(0)) dut (
    .clk              (clk),
    .rst_n            (pin_rst_n),
    .scan_en          (1'b0),
    .arriving         (pin_arriving),
    .valid            (pin_valid),
    .beam             (pin_beam),
    .beam_index       (pin_beam_index),
    .ctx              (pin_ctx),
    .bgbuf_valid      (bgbuf_valid),
    .bgbuf_lane       (bgbuf_lane),
    .bgbuf_parity     (bgbuf_parity),
    .bgbuf_read       (bgbuf_read),
    .bgbuf_write_addr (bgbuf_write_addr),
    .bgbuf_read_addr  (bgbuf_read_addr),
    .bgbuf_write_data (bgbuf_write_data),
    .bgbuf_read_data  (bgbuf_read_data),
    .acc_read         (acc_read),
    .acc_read_lane    (acc_read_lane),
    .acc_read_hop6    (acc_read_hop6),
    .acc_read_addr    (acc_read_addr),
    .acc_read_data    (acc_read_data),
    .acc_write        (acc_write),
    .acc_write_lane   (acc_write_lane),
    .acc_write_hop6   (acc_write_hop6),
    .acc_write_addr   (acc_write_addr),
    .acc_write_data   (acc_write_data),
    .busy             (busy)
  );

  // Beam-group banks: the request writes parity bgbuf_parity and reads the other
  for (genvar p = 0; p < 2; p++) begin : parity
    for (genvar l = 0; l < 2; l++) begin : lane
      logic selected;
      logic write;
      assign selected = bgbuf_valid && bgbuf_lane == l;
      assign write    = bgbuf_parity == p;

      npd_sram_sp u_bank (
        .clk    (clk),
        .rst_n  (pin_rst_n),
        .enable (selected && (write || bgbuf_read)),
        .write  (selected && write),
        .addr   (write ? bgbuf_write_addr : bgbuf_read_addr),
        .wdata  (bgbuf_write_data),
        .rdata  (bgbuf_read_data[p][l])
      );
    end
  end

  // Accumulator banks by lane and hop distance
  for (genvar l = 0; l < 2; l++) begin : acc_lane
    for (genvar h = 0; h < 2; h++) begin : hop
      npd_sram_tp u_bank (
        .clk     (clk),
        .rst_n   (pin_rst_n),
        .rd_en   (acc_read && acc_read_lane == l && acc_read_hop6 == h),
        .rd_addr (acc_read_addr),
        .rdata   (acc_read_data[l][h]),
        .wr_en   (acc_write && acc_write_lane == l && acc_write_hop6 == h),
        .wr_addr (acc_write_addr),
        .wdata   (acc_write_data)
      );
    end
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real period_ns = 8.7;
  int  cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  int unsigned random_state = 32'h1F12_3BB5;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ==========================================================================
  // Slot context, as the hopping generator gives it
  // ==========================================================================

  // Any hop offsets serve, so O_t steps by 5 per repetition
  function automatic slot_ctx_t slot_ctx(input int group, input int subcarrier);
    slot_ctx_t value;
    int        r;
    int        local_index;
    int        set_index;
    int        base;
    int        previous;

    r           = group % 4;
    local_index = subcarrier % 12;
    set_index   = subcarrier / 12;
    case (r)
      0:       base = local_index;
      1:       base = local_index ^ 1;
      2:       base = ((local_index + 6) % 12) ^ 1;
      default: base = (local_index + 6) % 12;
    endcase
    if (r == 2)
      previous = (local_index + 6) % 12;
    else
      previous = local_index ^ 1;

    value                 = '0;
    value.carrier         = 3'd0;
    value.subcarrier      = 6'(subcarrier);
    value.prev_subcarrier = 6'(12 * set_index + previous);
    value.candidate       = 6'(12 * set_index + (base - 5 * (group / 4) % 12 + 24) % 12);
    value.parity          = 1'(group % 2);
    value.product_en      = r != 0;
    value.hop6            = r == 2;
    value.minus           = ((r == 1 || r == 3) && local_index % 2 == 0)
                            || (r == 2 && local_index < 6);
    value.first           = group == 1 || group == 2;
    value.last_slot       = group == GROUPS - 1 && subcarrier == SUBCARRIERS - 1;
    return value;
  endfunction

  // ==========================================================================
  // Latency monitor
  // ==========================================================================

  int slot_start     [SLOTS];
  int slot_candidate [SLOTS];
  bit slot_hop6      [SLOTS];
  bit slot_products  [SLOTS];
  int slot_writes    [SLOTS];
  int slot_last      [SLOTS];
  int slots_started  = 0;
  int errors         = 0;

  // Each write belongs to the latest slot of its candidate and hop distance
  always @(posedge clk) begin : write_monitor
    int owner;
    if (pin_rst_n && acc_write) begin
      owner = -1;
      for (int k = slots_started - 1; k >= 0 && k >= slots_started - 4; k--)
        if (owner < 0 && slot_products[k] && slot_candidate[k] == int'(acc_write_addr[8:3])
            && slot_hop6[k] == acc_write_hop6)
          owner = k;
      if (owner < 0) begin
        $display("BENCH FAIL write to candidate %0d hop %0d at cycle %0d belongs to no slot",
                 acc_write_addr[8:3], acc_write_hop6 ? 6 : 1, cycle);
        errors++;
      end else begin
        slot_writes[owner]++;
        slot_last[owner] = cycle;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The corner turn raises arriving in the cycle before each beam
  task automatic issue_slot(input int slot, input int group, input int subcarrier,
                            input bit next_adjacent);
    slot_ctx_t context_now;
    context_now = slot_ctx(group, subcarrier);
    slot_start[slot]     = cycle + 1;
    slot_candidate[slot] = int'(context_now.candidate);
    slot_hop6[slot]      = context_now.hop6;
    slot_products[slot]  = context_now.product_en;
    slot_writes[slot]    = 0;
    slot_last[slot]      = -1;
    slots_started        = slot + 1;
    for (int n = 0; n < SLOT_CYCLES; n++) begin
      valid      <= 1'b1;
      arriving   <= n < SLOT_CYCLES - 1 || next_adjacent;
      beam       <= 24'(random_word());
      beam_index <= 4'(n);
      ctx        <= context_now;
      @(posedge clk);
    end
  endtask

  int gap_before [SLOTS + 1];

  initial begin
    int worst;
    int worst_slot;
    int latency;

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // First repetition back to back, then random gaps between slots
    for (int k = 0; k <= SLOTS; k++) begin
      gap_before[k] = 0;
      if (k == 0 || k == SLOTS)
        gap_before[k] = 1;
      else if (k >= 4 * SUBCARRIERS && random_word() % 3 == 0)
        gap_before[k] = 1 + int'(random_word() % 12);
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (gap_before[k] > 0) begin
        valid    <= 1'b0;
        arriving <= 1'b0;
        repeat (gap_before[k] - 1) @(posedge clk);
        arriving <= 1'b1;
        @(posedge clk);
      end
      issue_slot(k, k / SUBCARRIERS, k % SUBCARRIERS, gap_before[k + 1] == 0);
    end
    valid    <= 1'b0;
    arriving <= 1'b0;
    repeat (64) @(posedge clk);

    // Final write of each slot against the bound
    worst      = 0;
    worst_slot = 0;
    for (int k = 0; k < SLOTS; k++) begin
      if (!slot_products[k])
        continue;
      if (slot_writes[k] != BEAMS_PER_LANE) begin
        $display("BENCH FAIL slot %0d: %0d accumulator writes, expected %0d", k, slot_writes[k],
                 BEAMS_PER_LANE);
        errors++;
        continue;
      end
      latency = slot_last[k] - slot_start[k] + UPSTREAM;
      if (latency > worst) begin
        worst      = latency;
        worst_slot = k;
      end
    end
    $display("FIGURE lane_latency %0d", worst);
    $display("slowest slot %0d: %0d cycles from its fifth beat to its final write", worst_slot,
             worst);
    $display("bound %0d cycles at LANES %0d", LATENCY_LIMIT, LANES);
    if (worst > LATENCY_LIMIT) begin
      $display("BENCH FAIL latency %0d cycles over the bound of %0d", worst, LATENCY_LIMIT);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule

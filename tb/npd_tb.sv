// ============================================================================
// npd_tb.sv
// Self-checking top-level testbench of the detector
// ============================================================================
module npd_tb;
  import npd_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_CMD    = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE    = 32'h4E50_4431;

  localparam int FRAME_ERR    = 0;
  localparam int CORE_RESET   = 1;
  localparam int BUSY         = 2;
  localparam int CMD_PENDING  = 3;

  localparam int SEARCH_BINS  = SUBCARRIERS * BEAMS * 64;
  localparam int SEARCH_LIMIT = 50000;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_BEATS    = 4 * MAX_REPS * SUBCARRIERS * SYMBOLS;
  localparam int MAX_WINDOWS  = 16;
  localparam int MAX_WORDS    = 5;
  localparam int IDLE_LIMIT   = 150000;
  localparam int CYCLE_LIMIT  = 4000000;

  localparam int GAP_NONE       = 0;
  localparam int GAP_RANDOM     = 1;
  localparam int GAP_SLOT_LATE  = 2;
  localparam int GAP_FIFTH_LATE = 3;
  localparam int GAP_MIXED      = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk_core       = 1'b0;
  logic         clk_cfg        = 1'b0;
  logic         rst_core_n     = 1'b0;
  logic         rst_cfg_n      = 1'b0;
  logic [319:0] replay_data    = '0;
  logic         replay_sop     = 1'b0;
  logic [2:0]   replay_carrier = '0;
  logic         replay_valid   = 1'b0;
  logic         replay_ready;
  logic [63:0]  report_data;
  logic         report_valid;
  logic         report_ready   = 1'b0;
  logic [11:0]  s_axi_awaddr   = '0;
  logic         s_axi_awvalid  = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata    = '0;
  logic [3:0]   s_axi_wstrb    = '0;
  logic         s_axi_wvalid   = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready   = 1'b0;
  logic [11:0]  s_axi_araddr   = '0;
  logic         s_axi_arvalid  = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready   = 1'b0;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  // Inputs reach the pins 1 ns after the testbench drives them at an edge, so
  // a clock that passes buffers or gates in the design never races with them
  wire          pin_rst_core_n;
  wire          pin_rst_cfg_n;
  wire [319:0]  pin_replay_data;
  wire          pin_replay_sop;
  wire [2:0]    pin_replay_carrier;
  wire          pin_replay_valid;
  wire          pin_report_ready;
  wire [11:0]   pin_s_axi_awaddr;
  wire          pin_s_axi_awvalid;
  wire [31:0]   pin_s_axi_wdata;
  wire [3:0]    pin_s_axi_wstrb;
  wire          pin_s_axi_wvalid;
  wire          pin_s_axi_bready;
  wire [11:0]   pin_s_axi_araddr;
  wire          pin_s_axi_arvalid;
  wire          pin_s_axi_rready;
  wire          pin_scan_en;
  wire          pin_scan_mode;
  wire [7:0]    pin_scan_in;

  assign #1 pin_rst_core_n      = rst_core_n;
  assign #1 pin_rst_cfg_n       = rst_cfg_n;
  assign #1 pin_replay_data     = replay_data;
  assign #1 pin_replay_sop      = replay_sop;
  assign #1 pin_replay_carrier  = replay_carrier;
  assign #1 pin_replay_valid    = replay_valid;
  assign #1 pin_report_ready    = report_ready;
  assign #1 pin_s_axi_awaddr    = s_axi_awaddr;
  assign #1 pin_s_axi_awvalid   = s_axi_awvalid;
  assign #1 pin_s_axi_wdata     = s_axi_wdata;
  assign #1 pin_s_axi_wstrb     = s_axi_wstrb;
  assign #1 pin_s_axi_wvalid    = s_axi_wvalid;
  assign #1 pin_s_axi_bready    = s_axi_bready;
  assign #1 pin_s_axi_araddr    = s_axi_araddr;
  assign #1 pin_s_axi_arvalid   = s_axi_arvalid;
  assign #1 pin_s_axi_rready    = s_axi_rready;
  assign #1 pin_scan_en         = scan_en;
  assign #1 pin_scan_mode       = scan_mode;
  assign #1 pin_scan_in         = scan_in;

  npd dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (pin_rst_core_n),
    .rst_cfg_n      (pin_rst_cfg_n),
    .replay_data    (pin_replay_data),
    .replay_sop     (pin_replay_sop),
    .replay_carrier (pin_replay_carrier),
    .replay_valid   (pin_replay_valid),
    .replay_ready   (replay_ready),
    .report_data    (report_data),
    .report_valid   (report_valid),
    .report_ready   (pin_report_ready),
    .s_axi_awaddr   (pin_s_axi_awaddr),
    .s_axi_awvalid  (pin_s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (pin_s_axi_wdata),
    .s_axi_wstrb    (pin_s_axi_wstrb),
    .s_axi_wvalid   (pin_s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (pin_s_axi_bready),
    .s_axi_araddr   (pin_s_axi_araddr),
    .s_axi_arvalid  (pin_s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (pin_s_axi_rready),
    .scan_en        (pin_scan_en),
    .scan_mode      (pin_scan_mode),
    .scan_in        (pin_scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks, cycle count, random numbers
  // ==========================================================================

  real period_ns = 8.7;
  int  cycle     = 0;

  // clk_cfg toggles on every rising edge of clk_core, so its rising edges line up
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Readers at an edge see the index of that edge
  always @(posedge clk_core) cycle <= cycle + 1;

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = $unsigned(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic logic [319:0] random_beat();
    logic [319:0] value;
    for (int part = 0; part < 10; part++)
      value[32*part +: 32] = random_word();
    return value;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int  errors      = 0;
  int  error_limit = 10;
  bit  monitors_on = 1'b0;
  string test_name = "workload";

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    errors++;
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Case sets
  // ==========================================================================

  string cases_root = "tests/cases";
  string set_name   = "";
  int    window_count = 0;
  int    window_carrier   [MAX_WINDOWS];
  int    window_cell      [MAX_WINDOWS];
  int    window_reps      [MAX_WINDOWS];
  int    window_threshold [MAX_WINDOWS];
  int    window_beats     [MAX_WINDOWS];
  int    window_words     [MAX_WINDOWS];

  logic [319:0] beat_memory [MAX_BEATS];
  logic [63:0]  word_memory [MAX_WORDS];
  int           loaded_window = -1;

  task automatic load_set(input string name);
    int    file;
    string line;
    int    fields;
    int    carrier;
    int    cell_id;
    int    reps;
    int    threshold;
    int    beats;
    int    words;

    file = $fopen({cases_root, "/", name, "/windows.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", cases_root, "/", name, "/windows.txt"});
      $finish;
    end
    set_name      = name;
    window_count  = 0;
    loaded_window = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%d %d %d %h %d %d", carrier, cell_id, reps, threshold, beats, words);
      if (fields != 6)
        continue;
      if (window_count >= MAX_WINDOWS || beats > MAX_BEATS || words > MAX_WORDS
          || beats != 4 * reps * SUBCARRIERS * SYMBOLS) begin
        fail($sformatf("bad line in %s/windows.txt: %s", name, line));
        $finish;
      end
      window_carrier[window_count]   = carrier;
      window_cell[window_count]      = cell_id;
      window_reps[window_count]      = reps;
      window_threshold[window_count] = threshold;
      window_beats[window_count]     = beats;
      window_words[window_count]     = words;
      window_count++;
    end
    $fclose(file);
    if (window_count == 0) begin
      fail({"no windows in ", name});
      $finish;
    end
  endtask

  task automatic load_window(input int w);
    int           file;
    int           count;
    logic [319:0] beat;
    logic [63:0]  word;
    string        path;

    if (loaded_window == w)
      return;
    path = $sformatf("%s/%s/w%02d.beats", cases_root, set_name, w);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    count = 0;
    while (count < window_beats[w] && $fscanf(file, "%h\n", beat) == 1) begin
      beat_memory[count] = beat;
      count++;
    end
    $fclose(file);
    if (count != window_beats[w]) begin
      fail($sformatf("%s holds %0d beats, windows.txt says %0d", path, count, window_beats[w]));
      $finish;
    end

    path = $sformatf("%s/%s/w%02d.words", cases_root, set_name, w);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    count = 0;
    while (count < window_words[w] && $fscanf(file, "%h\n", word) == 1) begin
      word_memory[count] = word;
      count++;
    end
    $fclose(file);
    if (count != window_words[w]) begin
      fail($sformatf("%s holds %0d words, windows.txt says %0d", path, count, window_words[w]));
      $finish;
    end
    loaded_window = w;
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // First and last edges at which each pin is sampled low
  int core_low_first = -1000;
  int core_low_last  = -1000;
  int cfg_low_first  = -1000;
  int cfg_low_last   = -1000;

  // Scoreboard and source state, used below
  bit window_abandoned    = 1'b0;
  int last_fifth_edge     = -1;
  int ready_block_from    = 0;
  int ready_block_until   = 0;
  bit ready_block_summary = 1'b0;
  int done_expected       = 0;

  task automatic pulse_core_reset();
    core_low_first = cycle + 1;
    core_low_last = cycle + RESET_CYCLES;
    rst_core_n <= 1'b0;
    window_abandoned    = 1'b1;
    last_fifth_edge     = -1;
    ready_block_until   = 0;
    ready_block_summary = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    discard_expected();
    ready_block_until   = 0;
    ready_block_summary = 1'b0;
  endtask

  task automatic pulse_cfg_reset();
    cfg_low_first = cycle + 1;
    cfg_low_last = cycle + RESET_CYCLES;
    rst_cfg_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_cfg_n <= 1'b1;
    done_expected = 0;
  endtask

  task automatic pulse_both_resets();
    core_low_first = cycle + 1;
    core_low_last = cycle + RESET_CYCLES;
    cfg_low_first  = core_low_first;
    cfg_low_last  = core_low_last;
    rst_core_n <= 1'b0;
    rst_cfg_n  <= 1'b0;
    window_abandoned    = 1'b1;
    last_fifth_edge     = -1;
    ready_block_until   = 0;
    ready_block_summary = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    discard_expected();
    ready_block_until   = 0;
    ready_block_summary = 1'b0;
    done_expected       = 0;
  endtask

  task automatic wait_edge(input int edge_index);
    while (cycle < edge_index)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Register model and AXI monitor
  // ==========================================================================

  logic        model_enable = 1'b0;
  logic [31:0] model_carrier_cfg [CARRIERS];
  logic [31:0] model_threshold   [CARRIERS];

  function automatic void model_defaults();
    model_enable = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      model_carrier_cfg[c] = 32'h0007_0000;
      model_threshold[c]   = 32'h0000_0800;
    end
  endfunction

  // STATUS is left to the tests, so it returns 0 there
  function automatic bit model_read(input logic [11:0] address, output logic [31:0] value);
    logic [9:0] word;
    word  = address[11:2];
    value = '0;
    if (word == 10'h003)
      return 1'b0;
    if (word == 10'h000)
      value = ID_VALUE;
    else if (word == 10'h001)
      value = {31'b0, model_enable};
    else if (word >= 10'h040 && word < 10'h050) begin
      if (word[0])
        value = model_threshold[word[3:1]];
      else
        value = model_carrier_cfg[word[3:1]];
    end
    return 1'b1;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    logic [9:0]  word;
    logic [31:0] mask;
    word = address[11:2];
    for (int b = 0; b < 4; b++)
      mask[8*b +: 8] = {8{strobe[b]}};
    if (word == 10'h001)
      model_enable = (model_enable & ~mask[0]) | (data[0] & mask[0]);
    else if (word >= 10'h040 && word < 10'h050) begin
      if (word[0])
        model_threshold[word[3:1]] = ((model_threshold[word[3:1]] & ~mask) | (data & mask))
                                     & 32'h0000_FFFF;
      else
        model_carrier_cfg[word[3:1]] = ((model_carrier_cfg[word[3:1]] & ~mask) | (data & mask))
                                       & 32'h001F_01FF;
    end
  endfunction

  int          cfg_low_run       = 0;
  int          cfg_high_run      = 1000;
  int          cfg_last_low_run  = 0;
  int          writes_pending    = 0;
  int          reads_pending     = 0;
  bit          bvalid_due        = 1'b0;
  bit          rvalid_due        = 1'b0;
  bit          b_held            = 1'b0;
  bit          r_held            = 1'b0;
  logic [31:0] r_held_data       = '0;
  logic [31:0] read_expect [$];
  bit          read_known  [$];
  int          last_write_edge   = -1;
  int          last_read_edge    = -1;
  int          last_cmd_edge     = -1;
  int          cmd_count         = 0;
  int          same_edge_count   = 0;
  int          axi_progress_edge = 0;

  bit trace_axi    = 1'b0;
  bit trace_replay = 1'b0;

  always @(posedge clk_cfg) begin : axi_monitor
    bit          low_now;
    bit          in_reset;
    bit          write_now;
    logic [31:0] value;
    bit          known;

    if (trace_axi)
      $display("[%0d] aw %b%b %03h w %b%b %08h/%h b %b%b ar %b%b %03h r %b%b %08h", cycle,
               pin_s_axi_awvalid, s_axi_awready, pin_s_axi_awaddr, pin_s_axi_wvalid, s_axi_wready,
               pin_s_axi_wdata, pin_s_axi_wstrb, s_axi_bvalid, pin_s_axi_bready, pin_s_axi_arvalid,
               s_axi_arready, pin_s_axi_araddr, s_axi_rvalid, pin_s_axi_rready, s_axi_rdata);
    low_now = !pin_rst_cfg_n;
    if (low_now) begin
      cfg_low_run++;
      cfg_high_run = 0;
    end else begin
      if (cfg_high_run == 0)
        cfg_last_low_run = cfg_low_run;
      cfg_low_run = 0;
      if (cfg_high_run < 1000)
        cfg_high_run++;
    end

    // Nothing is accepted or answered while the register file is in reset
    in_reset = cfg_low_run >= 3 || (!low_now && cfg_high_run <= 2 && cfg_last_low_run >= 3);
    if (monitors_on && in_reset)
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response high while the register file is in reset");

    if (!in_reset && monitors_on) begin

      // Responses
      if (bvalid_due && !s_axi_bvalid)
        fail("BVALID did not follow the write in the next cycle");
      if (rvalid_due && !s_axi_rvalid)
        fail("RVALID did not follow the read in the next cycle");
      bvalid_due = 1'b0;
      rvalid_due = 1'b0;
      if (b_held && !s_axi_bvalid)
        fail("BVALID dropped before BREADY");
      if (r_held && (!s_axi_rvalid || s_axi_rdata != r_held_data))
        fail("R channel changed before RREADY");
      if (s_axi_bvalid && writes_pending == 0)
        fail("BVALID without a write");
      if (s_axi_rvalid && reads_pending == 0)
        fail("RVALID without a read");
      if (s_axi_bvalid && s_axi_bresp != 2'b00)
        fail($sformatf("BRESP %0d", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != 2'b00)
        fail($sformatf("RRESP %0d", s_axi_rresp));
      if (s_axi_bvalid && pin_s_axi_bready && writes_pending > 0) begin
        writes_pending--;
        axi_progress_edge = cycle;
      end
      if (s_axi_rvalid && pin_s_axi_rready && reads_pending > 0) begin
        reads_pending--;
        axi_progress_edge = cycle;
        if (read_expect.size() > 0) begin
          if (read_known[0] && s_axi_rdata != read_expect[0])
            fail($sformatf("read data %08h, register holds %08h", s_axi_rdata, read_expect[0]));
          void'(read_expect.pop_front());
          void'(read_known.pop_front());
        end
      end
      b_held      = s_axi_bvalid && !pin_s_axi_bready;
      r_held      = s_axi_rvalid && !pin_s_axi_rready;
      r_held_data = s_axi_rdata;

      // Requests
      if (s_axi_awready != s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (s_axi_awready && !(pin_s_axi_awvalid && pin_s_axi_wvalid))
        fail("AWREADY high without both AWVALID and WVALID");
      write_now = pin_s_axi_awvalid && s_axi_awready && pin_s_axi_wvalid && s_axi_wready;
      if (write_now) begin
        if (writes_pending != 0)
          fail("write accepted while a B response is pending");
        writes_pending++;
        bvalid_due        = 1'b1;
        last_write_edge   = cycle;
        axi_progress_edge = cycle;
        if (pin_s_axi_awaddr[11:2] == ADDR_CMD[11:2] && pin_s_axi_wdata[0]
            && pin_s_axi_wstrb[0]) begin
          cmd_count++;
          last_cmd_edge = cycle;
          if (cycle >= core_low_first + 5 && cycle <= core_low_last + 2)
            fail("CMD write accepted while the core is in reset");
        end
      end
      if (pin_s_axi_arvalid && s_axi_arready) begin
        if (reads_pending != 0)
          fail("read accepted while an R response is pending");
        reads_pending++;
        rvalid_due        = 1'b1;
        last_read_edge    = cycle;
        axi_progress_edge = cycle;
        known = model_read(pin_s_axi_araddr, value);
        read_expect.push_back(value);
        read_known.push_back(known);
        if (write_now && pin_s_axi_araddr[11:2] == pin_s_axi_awaddr[11:2])
          same_edge_count++;
      end

      // The read above saw the register before this write
      if (write_now)
        model_write(pin_s_axi_awaddr, pin_s_axi_wdata, pin_s_axi_wstrb);
    end

    // The synchronizer asserts after the second low edge and wipes this edge's write too
    if (in_reset || cfg_low_run >= 2) begin
      model_defaults();
      writes_pending = 0;
      reads_pending  = 0;
      bvalid_due     = 1'b0;
      rvalid_due     = 1'b0;
      b_held         = 1'b0;
      r_held         = 1'b0;
      read_expect.delete();
      read_known.delete();
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  bit bready_hold = 1'b0;
  bit rready_hold = 1'b0;

  always @(posedge clk_cfg) begin
    s_axi_bready <= !bready_hold;
    s_axi_rready <= !rready_hold;
  end

  // Each channel has one driver process, woken by an event in the caller's
  // time step. A request starts at the current edge, which must be a clk_cfg
  // edge; the channels open after their own delays in clk_cfg cycles. Valids
  // stay up through a reset, so the request goes in at the first cycle after.
  logic [11:0] write_address  = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  int          write_aw_delay = 0;
  int          write_w_delay  = 0;
  bit          write_lost     = 1'b0;
  bit          write_align    = 1'b0;
  event        write_go;
  event        write_done;

  initial begin : write_driver
    bit aw_done;
    bit w_done;
    int step;
    forever begin
      @(write_go);
      if (write_align)
        @(posedge clk_cfg);
      aw_done    = 1'b0;
      w_done     = 1'b0;
      step       = 0;
      write_lost = 1'b0;
      forever begin
        if (!aw_done && step == write_aw_delay) begin
          s_axi_awaddr  <= write_address;
          s_axi_awvalid <= 1'b1;
        end
        if (!w_done && step == write_w_delay) begin
          s_axi_wdata  <= write_data;
          s_axi_wstrb  <= write_strobe;
          s_axi_wvalid <= 1'b1;
        end
        @(posedge clk_cfg);
        step++;
        if (pin_s_axi_awvalid && s_axi_awready)
          aw_done = 1'b1;
        if (pin_s_axi_wvalid && s_axi_wready)
          w_done = 1'b1;
        if (aw_done) begin
          s_axi_awvalid <= 1'b0;
          s_axi_awaddr  <= 12'(random_word());
        end
        if (w_done) begin
          s_axi_wvalid <= 1'b0;
          s_axi_wdata  <= random_word();
          s_axi_wstrb  <= 4'(random_word());
        end
        if (aw_done && w_done)
          break;
      end

      // Response, lost if the register-file reset pin is low meanwhile
      forever begin
        if (!pin_rst_cfg_n) begin
          write_lost = 1'b1;
          break;
        end
        @(posedge clk_cfg);
        if (s_axi_bvalid && pin_s_axi_bready)
          break;
      end
      if (write_lost && write_align)
        fail($sformatf("write to %03h lost", write_address));
      -> write_done;
    end
  end

  logic [11:0] read_address = '0;
  logic [31:0] read_data    = '0;
  bit          read_lost    = 1'b0;
  bit          read_align   = 1'b0;
  event        read_go;
  event        read_done;

  initial begin : read_driver
    forever begin
      @(read_go);
      if (read_align)
        @(posedge clk_cfg);
      read_lost = 1'b0;
      read_data = '0;
      s_axi_araddr  <= read_address;
      s_axi_arvalid <= 1'b1;
      do
        @(posedge clk_cfg);
      while (!s_axi_arready);
      s_axi_arvalid <= 1'b0;
      s_axi_araddr  <= 12'(random_word());

      forever begin
        if (!pin_rst_cfg_n) begin
          read_lost = 1'b1;
          break;
        end
        @(posedge clk_cfg);
        if (s_axi_rvalid && pin_s_axi_rready) begin
          read_data = s_axi_rdata;
          break;
        end
      end
      if (read_lost && read_align)
        fail($sformatf("read of %03h lost", read_address));
      -> read_done;
    end
  end

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                 output bit lost);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_aw_delay = aw_delay;
    write_w_delay  = w_delay;
    write_align    = 1'b0;
    -> write_go;
    @(write_done);
    lost = write_lost;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data,
                                output bit lost);
    read_address = address;
    read_align   = 1'b0;
    -> read_go;
    @(read_done);
    data = read_data;
    lost = read_lost;
  endtask

  // Plain accesses start at the next clk_cfg edge and must not be lost
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_aw_delay = 0;
    write_w_delay  = 0;
    write_align    = 1'b1;
    -> write_go;
    @(write_done);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_align   = 1'b1;
    -> read_go;
    @(read_done);
    data = read_data;
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDR_STATUS, status);
  endtask

  function automatic logic [11:0] cfg_address(input int carrier);
    return 12'h100 + 12'(8 * carrier);
  endfunction

  function automatic logic [11:0] threshold_address(input int carrier);
    return 12'h104 + 12'(8 * carrier);
  endfunction

  function automatic logic [31:0] cfg_value(input int w);
    return {11'b0, 5'(window_reps[w] - 1), 7'b0, 9'(window_cell[w])};
  endfunction

  // Writes the carrier's registers where they differ, then loads its beats
  task automatic prepare_window(input int w);
    int carrier;
    carrier = window_carrier[w];
    if (model_carrier_cfg[carrier] != cfg_value(w))
      axi_write(cfg_address(carrier), cfg_value(w));
    if (model_threshold[carrier] != 32'(window_threshold[w]))
      axi_write(threshold_address(carrier), 32'(window_threshold[w]));
    send_window(w, 0, 0);
  endtask

  task automatic set_enable(input bit enable);
    axi_write(ADDR_CTRL, {31'b0, enable});
  endtask

  // Cycles from the start of a write or read on an idle bus to its handshake
  task automatic write_latency(input logic [11:0] address, input logic [31:0] data,
                               output int latency);
    bit lost;
    int start;
    @(posedge clk_cfg);
    start = cycle;
    axi_write_timed(address, data, 4'hF, 0, 0, lost);
    latency = last_write_edge - start;
  endtask

  task automatic read_latency(output int latency);
    bit          lost;
    int          start;
    logic [31:0] data;
    @(posedge clk_cfg);
    start = cycle;
    axi_read_timed(ADDR_ID, data, lost);
    latency = last_read_edge - start;
  endtask

  // Starts window w with a register write whose handshake meets its replay_sop
  task automatic start_with_write(input int w, input logic [11:0] address,
                                  input logic [31:0] data, input int latency,
                                  input bit optional);
    bit lost;
    int base;
    @(posedge clk_cfg);
    base = cycle + 16;
    fork
      begin
        wait_edge(base - latency);
        axi_write_timed(address, data, 4'hF, 0, 0, lost);
      end
      begin
        wait_edge(base - 1);
        send_window(w, 0, 1, 1'b1, optional);
      end
    join
    if (window_first_edge != base || last_write_edge != base)
      fail($sformatf("write at %0d and start at %0d, both meant for %0d", last_write_edge,
                     window_first_edge, base));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != (value & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, value, mask));
  endtask

  task automatic clear_sticky();
    axi_write(ADDR_STATUS, 32'h3);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [63:0] expect_word     [$];
  int          expect_uid      [$];
  int          expect_index    [$];
  bit          expect_optional [$];
  string       uid_name        [int];
  int          uid_last_beat   [int];
  int          next_uid          = 0;
  int          search_max        = 0;
  bit          search_limit_check = 1'b0;
  int          summaries_seen    = 0;
  int          words_seen        = 0;
  int          report_progress_edge = 0;

  function automatic int mandatory_pending();
    int count;
    count = 0;
    foreach (expect_word[k])
      if (!expect_optional[k])
        count++;
    return count;
  endfunction

  function automatic int summaries_pending();
    int count;
    count = 0;
    foreach (expect_word[k])
      if (!expect_optional[k] && expect_word[k][63])
        count++;
    return count;
  endfunction

  function automatic void discard_expected();
    expect_word.delete();
    expect_uid.delete();
    expect_index.delete();
    expect_optional.delete();
  endfunction

  function automatic void pop_expected();
    void'(expect_word.pop_front());
    void'(expect_uid.pop_front());
    void'(expect_index.pop_front());
    void'(expect_optional.pop_front());
  endfunction

  // The window's words become due when its last beat goes in
  function automatic void push_expected(input int w, input bit optional);
    int uid;
    uid = next_uid;
    next_uid++;
    uid_name[uid]      = $sformatf("%s w%02d", set_name, w);
    uid_last_beat[uid] = cycle;
    ready_block_from = cycle + 1;
    if (summaries_pending() > 0)
      ready_block_summary = 1'b1;
    if (!optional && ready_block_until < cycle + SEARCH_BINS)
      ready_block_until = cycle + SEARCH_BINS;
    for (int k = 0; k < window_words[w]; k++) begin
      expect_word.push_back(word_memory[k]);
      expect_uid.push_back(uid);
      expect_index.push_back(k);
      expect_optional.push_back(optional);
    end
  endfunction

  function automatic void accept_word(input logic [63:0] word);
    int uid;
    int search;

    words_seen++;
    report_progress_edge = cycle;

    // An optional window that did not come out is dropped
    while (expect_word.size() > 0 && expect_index[0] == 0 && expect_optional[0]
           && expect_word[0] != word) begin
      uid = expect_uid[0];
      note({uid_name[uid], " gave no words, which its case allows"});
      while (expect_word.size() > 0 && expect_uid[0] == uid)
        pop_expected();
    end

    if (expect_word.size() == 0)
      fail($sformatf("unexpected report word %016h", word));
    else begin
      uid = expect_uid[0];
      if (word !== expect_word[0])
        fail($sformatf("%s word %0d: expected %016h, seen %016h", uid_name[uid],
                       expect_index[0], expect_word[0], word));
      if (expect_word[0][63]) begin
        search = cycle - uid_last_beat[uid];
        if (search > search_max)
          search_max = search;
        if (search_limit_check && search > SEARCH_LIMIT)
          fail($sformatf("%s summary word %0d cycles after the last beat", uid_name[uid], search));
      end
      pop_expected();
    end

    if (word[63]) begin
      summaries_seen++;
      done_expected++;
      if (ready_block_summary) begin
        ready_block_summary = 1'b0;
        if (ready_block_until < cycle + SEARCH_BINS)
          ready_block_until = cycle + SEARCH_BINS;
      end
    end
  endfunction

  task automatic wait_words(input int limit);
    int start;
    start = cycle;
    while (mandatory_pending() > 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%0d expected words missing, first %016h of %s", mandatory_pending(),
                       expect_word[0], uid_name[expect_uid[0]]));
        discard_expected();
      end
    end
  endtask

  // ==========================================================================
  // Report sink and core-side monitor
  // ==========================================================================

  int sink_percent   = 100;
  bit sink_hold      = 1'b0;
  bit sink_stalls    = 1'b0;
  int sink_stall_left = 0;
  bit sink_gated     = 1'b0;
  bit summary_hold   = 1'b0;
  int summary_release_edge = -1;

  always @(posedge clk_core) begin : report_sink
    if (sink_hold)
      report_ready <= 1'b0;
    else if (sink_gated) begin
      if (report_valid && pin_report_ready)
        report_ready <= 1'b0;
      else if (report_valid && report_data[63] && summary_hold)
        report_ready <= (cycle + 1 == summary_release_edge);
      else
        report_ready <= report_valid;
    end else if (sink_stall_left > 0) begin
      sink_stall_left--;
      report_ready <= 1'b0;
    end else if (sink_stalls && random_range(0, 999) == 0) begin
      sink_stall_left = random_range(50, 3000);
      report_ready <= 1'b0;
    end else
      report_ready <= (random_range(0, 99) < sink_percent);
  end

  int          core_low_run      = 0;
  int          core_high_run     = 1000;
  int          core_last_low_run = 0;
  bit          report_held       = 1'b0;
  bit          word_follows      = 1'b0;
  logic [63:0] report_held_word  = '0;
  bit          forbid_replay_ready = 1'b0;
  int          replay_progress_edge = 0;

  always @(posedge clk_core) begin : core_monitor
    bit low_now;
    bit in_reset;

    if (trace_replay)
      $display("[%0d] rst %b replay %b%b sop %b report %b%b %016h", cycle, pin_rst_core_n,
               pin_replay_valid, replay_ready, pin_replay_sop, report_valid, pin_report_ready,
               report_data);
    low_now = !pin_rst_core_n;
    if (low_now) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0)
        core_last_low_run = core_low_run;
      core_low_run = 0;
      if (core_high_run < 1000)
        core_high_run++;
    end
    in_reset = core_low_run >= 3 || (!low_now && core_high_run <= 2 && core_last_low_run >= 3);

    if (monitors_on) begin
      if (in_reset && replay_ready)
        fail("replay_ready high during core reset");
      if (in_reset && report_valid)
        fail("report_valid high during core reset");

      // A stalled word stays put
      if (report_held && !(low_now || core_high_run <= 3)) begin
        if (!report_valid)
          fail($sformatf("report_valid dropped before word %016h was taken", report_held_word));
        else if (report_data != report_held_word)
          fail($sformatf("report_data changed from %016h to %016h while stalled",
                         report_held_word, report_data));
      end
      report_held      = report_valid && !pin_report_ready;
      report_held_word = report_data;

      // With the sink always ready, the words of a window leave back to back
      if (word_follows && !report_valid)
        fail("gap between the report words of one window with the sink always ready");
      word_follows = report_valid && pin_report_ready && !report_data[63] && sink_percent == 100
                  && !sink_stalls && !sink_hold && !sink_gated && !low_now;

      if (report_valid && pin_report_ready)
        accept_word(report_data);

      // Reported once per window
      if (replay_ready && cycle >= ready_block_from && cycle < ready_block_until) begin
        fail($sformatf("replay_ready high %0d cycles after the last beat of a window, %0d %s",
                       cycle - ready_block_from + 1, ready_block_until - cycle,
                       "before its search can have finished"));
        ready_block_until = 0;
      end
      if (replay_ready && ready_block_summary && cycle >= ready_block_from) begin
        fail("replay_ready high while the previous summary word waits (search started early)");
        ready_block_summary = 1'b0;
      end
      if (replay_ready && forbid_replay_ready)
        fail("replay_ready high while idle with ENABLE low");
      if (pin_replay_valid && replay_ready)
        replay_progress_edge = cycle;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk_core) begin : watchdog
    int last;
    last = replay_progress_edge;
    if (report_progress_edge > last)
      last = report_progress_edge;
    if (axi_progress_edge > last)
      last = axi_progress_edge;
    if (monitors_on && cycle - last > IDLE_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
      $display("BENCH FAIL %s hangs", test_name);
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL %s ran past %0d cycles", test_name, CYCLE_LIMIT);
      $finish;
    end
  end

  // ==========================================================================
  // Replay source
  // ==========================================================================

  int source_gap_mode    = GAP_NONE;
  int source_gap_percent = 0;
  bit exact_pacing       = 1'b0;
  int window_first_edge  = 0;
  int window_last_edge   = 0;
  int beat_edge          = 0;

  function automatic int gap_before(input int b);
    int mode;
    mode = source_gap_mode;
    if (mode == GAP_MIXED)
      mode = random_range(GAP_RANDOM, GAP_FIFTH_LATE);
    case (mode)
      GAP_RANDOM:
        return (random_range(0, 99) < source_gap_percent) ? random_range(1, 6) : 0;
      GAP_SLOT_LATE:
        return (b % SYMBOLS == 0) ? random_range(0, SLOT_CYCLES + 2) : 0;
      GAP_FIFTH_LATE:
        return (b % SYMBOLS == SYMBOLS - 1) ? random_range(0, 2 * SLOT_CYCLES) : 0;
      default:
        return 0;
    endcase
  endfunction

  function automatic void note_beat(input int w, input int b, input bit expect_words,
                                    input bit optional);
    if (b == 0) begin
      window_abandoned  = 1'b0;
      window_first_edge = cycle;
    end

    // Fifth beats of consecutive slots
    if (b % SYMBOLS == SYMBOLS - 1 && !window_abandoned && !optional) begin
      if (last_fifth_edge >= 0 && cycle - last_fifth_edge < SLOT_CYCLES)
        fail($sformatf("fifth beat of slot %0d taken %0d cycles after the previous one",
                       b / SYMBOLS, cycle - last_fifth_edge));
      if (exact_pacing && b != SYMBOLS - 1 && cycle - last_fifth_edge != SLOT_CYCLES)
        fail($sformatf("slot %0d took %0d cycles with an always-valid source",
                       b / SYMBOLS, cycle - last_fifth_edge));
      last_fifth_edge = cycle;
    end

    if (b == window_beats[w] - 1) begin
      window_last_edge = cycle;
      if (expect_words && !window_abandoned)
        push_expected(w, optional);
    end
  endfunction

  // One driver process offers every beat. A request is either one beat with
  // a timeout (0: none) or beats [first, stop) of window w of the loaded set.
  localparam int SOURCE_BEAT   = 0;
  localparam int SOURCE_WINDOW = 1;

  int           source_kind     = SOURCE_BEAT;
  logic [319:0] offer_data      = '0;
  bit           offer_sop       = 1'b0;
  logic [2:0]   offer_carrier   = '0;
  int           offer_timeout   = 0;
  bit           offer_accepted  = 1'b0;
  int           source_window   = 0;
  int           source_first    = 0;
  int           source_stop     = 0;
  bit           source_expect   = 1'b0;
  bit           source_optional = 1'b0;
  bit           source_cancel   = 1'b0;
  event         source_go;
  event         source_done;

  initial begin : source_driver
    int waited;
    int gap;
    forever begin
      @(source_go);
      source_cancel = 1'b0;
      if (source_kind == SOURCE_WINDOW)
        load_window(source_window);
      for (int b = source_first; b < source_stop && !source_cancel; b++) begin
        if (source_kind == SOURCE_WINDOW) begin
          gap = gap_before(b);
          if (gap > 0) begin
            replay_valid <= 1'b0;
            repeat (gap) begin
              replay_data    <= random_beat();
              replay_sop     <= 1'(random_word());
              replay_carrier <= 3'(random_word());
              @(posedge clk_core);
            end
          end
          offer_data    = beat_memory[b];
          offer_sop     = b == 0;
          offer_carrier = 3'(window_carrier[source_window]);
          offer_timeout = 0;
        end

        // Valid stays up until taken, or until the timeout
        waited         = 0;
        offer_accepted = 1'b0;
        replay_data    <= offer_data;
        replay_sop     <= offer_sop;
        replay_carrier <= offer_sop ? offer_carrier : 3'(random_word());
        replay_valid   <= 1'b1;
        forever begin
          @(posedge clk_core);
          if (replay_ready) begin
            offer_accepted = 1'b1;
            break;
          end
          waited++;
          if ((offer_timeout > 0 && waited >= offer_timeout) || source_cancel)
            break;
        end
        beat_edge = cycle;
        replay_valid   <= 1'b0;
        replay_data    <= random_beat();
        replay_sop     <= 1'(random_word());
        replay_carrier <= 3'(random_word());
        if (source_kind == SOURCE_WINDOW && offer_accepted)
          note_beat(source_window, b, source_expect, source_optional);
      end
      -> source_done;
    end
  end

  task automatic offer_beat(input logic [319:0] data, input bit sop, input logic [2:0] carrier,
                            input int timeout, output bit accepted);
    source_kind   = SOURCE_BEAT;
    offer_data    = data;
    offer_sop     = sop;
    offer_carrier = carrier;
    offer_timeout = timeout;
    source_first  = 0;
    source_stop   = 1;
    -> source_go;
    @(source_done);
    accepted = offer_accepted;
  endtask

  // Beats [first, stop) of window w; an empty range only loads it
  task automatic send_window(input int w, input int first, input int stop,
                             input bit expect_words = 1'b1, input bit optional = 1'b0);
    source_kind     = SOURCE_WINDOW;
    source_window   = w;
    source_first    = first;
    source_stop     = stop;
    source_expect   = expect_words;
    source_optional = optional;
    -> source_go;
    @(source_done);
  endtask

  task automatic send_full(input int w);
    prepare_window(w);
    send_window(w, 0, window_beats[w]);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic power_on();
    model_defaults();
    rst_core_n <= 1'b0;
    rst_cfg_n  <= 1'b0;
    repeat (8) @(posedge clk_cfg);
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    repeat (3) @(posedge clk_cfg);
    monitors_on = 1'b1;
    repeat (2) @(posedge clk_cfg);
  endtask

  // Ready stays low with ENABLE low and no window open, even with a start offered
  task automatic check_idle_not_ready(input int cycles, input int w);
    bit accepted;
    forbid_replay_ready = 1'b1;
    offer_beat(beat_memory[0], 1'b1, 3'(window_carrier[w]), cycles, accepted);
    forbid_replay_ready = 1'b0;
    if (accepted)
      fail("start of window taken with ENABLE low");
  endtask

  task automatic finish_run(input bit check_done = 1'b1);
    logic [31:0] status;
    wait_words(120000);
    repeat (400) @(posedge clk_core);
    if (mandatory_pending() > 0)
      fail("words still missing at the end");
    if (check_done) begin
      read_status(status);
      if (status[15:8] != 8'(done_expected))
        fail($sformatf("DONE_COUNT %0d, %0d windows reported", status[15:8], done_expected));
      if (status[BUSY])
        fail("BUSY set with nothing in progress");
    end
    note($sformatf("%0d words checked, %0d summaries", words_seen, summaries_seen));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real slot_total;
    slot_total = 0.0;
    load_set("workload");
    prepare_window(0);
    set_enable(1'b1);
    search_limit_check = 1'b1;
    exact_pacing       = 1'b1;
    for (int w = 0; w < window_count; w++) begin
      prepare_window(w);
      send_window(w, 0, window_beats[w]);
      slot_total += real'(window_last_edge - window_first_edge)
                    / real'(window_beats[w] / SYMBOLS);
    end
    finish_run();
    $display("FIGURE slot_cycles %0.3f", slot_total / real'(window_count));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE search_cycles %0d", search_max);
  endtask

  // ==========================================================================
  // Test: stalls
  // ==========================================================================

  task automatic test_stalls();
    int last_beat;

    load_set("short");
    prepare_window(0);
    set_enable(1'b1);

    // Random gaps on both sides
    source_gap_mode    = GAP_RANDOM;
    source_gap_percent = 25;
    sink_percent       = 40;
    sink_stalls        = 1'b1;
    for (int w = 0; w < 3; w++)
      send_full(w);
    wait_words(200000);

    // Two one-repetition carriers behind a stalled report port
    sink_stalls        = 1'b0;
    sink_percent       = 100;
    source_gap_mode    = GAP_NONE;
    sink_hold          = 1'b1;
    send_full(3);
    send_full(4);
    last_beat = cycle;
    if (summaries_pending() != 2)
      fail("the stall does not span both windows");
    repeat (2000) @(posedge clk_core);
    expect_status(32'h0000_0004, 32'h0000_0004, "BUSY while words wait");
    if (!report_valid)
      fail("no word offered while the report port is stalled");
    fork
      begin
        repeat (3000) @(posedge clk_core);
        sink_hold = 1'b0;
      end
    join_none

    // The next start waits for the stall and the second search
    source_gap_mode = GAP_RANDOM;
    sink_percent    = 60;
    send_full(5);
    if (window_first_edge < last_beat + 5000 + SEARCH_BINS)
      fail("window after the stalled pair started before its search could finish");
    finish_run();
  endtask

  // ==========================================================================
  // Test: gaps
  // ==========================================================================

  task automatic test_gaps();
    load_set("short");
    prepare_window(0);
    set_enable(1'b1);
    source_gap_mode = GAP_SLOT_LATE;
    send_full(0);
    source_gap_mode = GAP_FIFTH_LATE;
    send_full(1);
    load_set("saturation");
    source_gap_mode    = GAP_MIXED;
    source_gap_percent = 30;
    send_full(1);
    finish_run();
  endtask

  // ==========================================================================
  // Test: reps
  // ==========================================================================

  bit perturb_busy = 1'b0;

  // Later writes must not reach the window that latched its configuration
  task automatic perturb_config(input int w);
    int carrier;
    perturb_busy = 1'b1;
    carrier = window_carrier[w];
    axi_write(cfg_address(carrier), cfg_value(w) ^ 32'h001F_01FF);
    axi_write(threshold_address(carrier), 32'(window_threshold[w]) ^ 32'h0000_FFFF);
    perturb_busy = 1'b0;
  endtask

  task automatic test_reps();
    int          latency;
    int          carrier;
    logic [11:0] address;
    logic [31:0] data;

    load_set("reps1");
    prepare_window(0);
    set_enable(1'b1);
    search_limit_check = 1'b1;
    for (int w = 0; w < window_count; w++) begin
      prepare_window(w);
      send_window(w, 0, 1);
      fork
        perturb_config(w);
      join_none
      send_window(w, 1, window_beats[w]);
      while (perturb_busy)
        @(posedge clk_core);
    end
    load_set("reps32");
    for (int w = 0; w < window_count; w++)
      send_full(w);
    wait_words(120000);

    // A write on the replay_sop edge of its carrier's window must not reach it
    load_set("reps1");
    write_latency(threshold_address(7), 32'h0000_0100, latency);
    for (int w = 1; w >= 0; w--) begin
      wait_words(120000);
      prepare_window(w);
      carrier = window_carrier[w];
      address = w == 0 ? cfg_address(carrier) : threshold_address(carrier);
      data    = w == 0 ? cfg_value(w) ^ 32'h001F_01FF : 32'(window_threshold[w]) ^ 32'h0000_FFFF;
      note($sformatf("%s w%02d starts on the edge of a write of %08h to %03h", set_name, w, data,
                     address));
      start_with_write(w, address, data, latency, 1'b0);
      send_window(w, 1, window_beats[w]);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Tests: saturation, threshold, ties
  // ==========================================================================

  task automatic run_set(input string name);
    load_set(name);
    prepare_window(0);
    if (!model_enable)
      set_enable(1'b1);
    for (int w = 0; w < window_count; w++)
      send_full(w);
  endtask

  task automatic test_saturation();
    search_limit_check = 1'b1;
    run_set("saturation");
    wait_words(120000);

    // Accumulators driven to both 16-bit limits over 32 repetitions
    run_set("accsat");
    finish_run();
  endtask

  task automatic test_threshold();
    search_limit_check = 1'b1;
    run_set("threshold");
    finish_run();
  endtask

  task automatic test_ties();
    search_limit_check = 1'b1;
    run_set("ties");
    wait_words(120000);

    // Peaks rising along the candidate order push list entries down
    run_set("rising");
    wait_words(120000);

    // BUSY while the summary word alone waits at the port
    sink_hold = 1'b1;
    run_set("quiet");
    while (!report_valid)
      @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    expect_status(32'h0000_FF04, {16'b0, 8'(done_expected), 8'h04},
                  "BUSY with only a summary word unsent");
    sink_hold = 1'b0;
    finish_run();
  endtask

  // ==========================================================================
  // Test: framing
  // ==========================================================================

  task automatic send_command();
    axi_write(ADDR_CMD, 32'h1);
  endtask

  task automatic test_framing();
    int cut;
    int latency;
    bit accepted;

    load_set("short");
    prepare_window(2);
    set_enable(1'b1);

    // Early starts: the last beat missing, then a cut in mid-slot
    note("window cut one beat short");
    send_window(2, 0, window_beats[2] - 1, 1'b0);
    expect_status(32'h1, 32'h0, "FRAME_ERR before the early start");
    prepare_window(5);
    cut = random_range(20, window_beats[5] - 20);
    if (cut % SYMBOLS == 0)
      cut++;
    note($sformatf("window cut after %0d beats", cut));
    send_window(5, 0, cut, 1'b0);
    repeat (20) @(posedge clk_core);
    expect_status(32'h1, 32'h1, "FRAME_ERR after the early start");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFE);
    expect_status(32'h1, 32'h1, "FRAME_ERR after writing 0 to it");
    axi_write(ADDR_STATUS, 32'h1);
    expect_status(32'h1, 32'h0, "FRAME_ERR after W1C");

    // Overlong window: beats past the count are dropped until the next start
    prepare_window(3);
    send_window(3, 0, window_beats[3]);
    note("beats past the end of the window");
    for (int extra = 0; extra < 7; extra++)
      offer_beat(random_beat(), 1'b0, 3'(window_carrier[3]), 0, accepted);
    repeat (20) @(posedge clk_core);
    expect_status(32'h1, 32'h1, "FRAME_ERR after beats past the count");
    clear_sticky();
    expect_status(32'h1, 32'h0, "FRAME_ERR after W1C");

    // Abort while a search runs: the search still reports
    prepare_window(4);
    send_window(4, 0, window_beats[4]);
    repeat (1000) @(posedge clk_core);
    note("abort during the search");
    send_command();

    // Core reset in mid-window: the rest of it is dropped, the next is exact
    prepare_window(1);
    cut = random_range(100, window_beats[1] - 100);
    note($sformatf("core reset at beat %0d", cut));
    send_window(1, 0, cut);
    fork
      pulse_core_reset();
    join_none
    send_window(1, cut, window_beats[1]);
    prepare_window(0);
    send_window(0, 0, window_beats[0]);
    expect_status(32'h3, 32'h2, "STATUS after the core reset and the dropped beats");
    clear_sticky();
    expect_status(32'h3, 32'h0, "STATUS after W1C");

    // Abort in mid-window: the rest of it is dropped without an error
    wait_words(120000);
    prepare_window(2);
    cut = random_range(100, window_beats[2] - 100);
    note($sformatf("abort at beat %0d", cut));
    send_window(2, 0, cut);
    send_command();
    window_abandoned = 1'b1;
    repeat (4) @(posedge clk_core);
    send_window(2, cut, window_beats[2]);
    repeat (20) @(posedge clk_core);
    expect_status(32'h1, 32'h0, "FRAME_ERR after the abort and its dropped beats");

    // Abort on the edge that takes replay_sop: the window may be kept or not
    write_latency(ADDR_CMD, 32'h1, latency);
    note("abort on the start edge");
    prepare_window(0);
    start_with_write(0, ADDR_CMD, 32'h1, latency, 1'b1);
    send_window(0, 1, window_beats[0], 1'b1, 1'b1);
    repeat (20) @(posedge clk_core);
    expect_status(32'h1, 32'h0, "FRAME_ERR after the abort on the start edge");

    // ENABLE cleared in mid-window: that window completes, the next waits
    prepare_window(3);
    send_window(3, 0, 200);
    set_enable(1'b0);
    send_window(3, 200, window_beats[3]);
    wait_words(120000);
    prepare_window(4);
    check_idle_not_ready(2000, 4);
    set_enable(1'b1);
    send_window(4, 0, window_beats[4]);
    finish_run();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  int cmd_latency = 0;
  int probe_window = 0;

  // Opens a window of the loaded set with a few beats
  task automatic open_window(input int w, input int beats);
    send_window(w, 0, beats, 1'b0);
  endtask

  // A start that must find the previous window still open (FRAME_ERR) or not
  task automatic probe_start(input int w, input int expected, input string what);
    logic [31:0] status;
    bit          accepted;
    offer_beat(beat_memory[0], 1'b1, 3'(window_carrier[w]), 200, accepted);
    if (!accepted)
      fail({what, ": start of window not taken"});
    note_beat(w, 0, 1'b0, 1'b0);
    repeat (16) @(posedge clk_core);
    read_status(status);
    if (expected >= 0 && status[FRAME_ERR] != expected[0])
      fail($sformatf("%s: FRAME_ERR %0d, expected %0d", what, status[FRAME_ERR], expected));
    axi_write(ADDR_STATUS, 32'h3);
    send_window(w, 1, 4, 1'b0);
  endtask

  function automatic string domain_name(input bit cfg_domain);
    if (cfg_domain)
      return "register-file";
    return "core";
  endfunction

  function automatic string outcome_name(input int window_open);
    if (window_open < 0)
      return "either";
    if (window_open == 0)
      return "aborted";
    return "kept";
  endfunction

  // Reset of one domain at an offset from a CMD write
  task automatic command_reset_case(input bit cfg_domain, input int offset);
    int          base;
    int          reset_at;
    bit          lost;
    bit          accepted;
    int          start_edge;
    int          second_low;
    int          expected;
    logic [31:0] data;
    string       what;

    what = $sformatf("%s reset at %0d from the CMD write", domain_name(cfg_domain), offset);
    start_edge = -1;
    @(posedge clk_cfg);
    base     = cycle + 24;
    reset_at = base + cmd_latency + offset;
    last_cmd_edge = -1;
    fork
      begin
        wait_edge(base);
        axi_write_timed(ADDR_CMD, 32'h1, 4'hF, 0, 0, lost);
      end
      begin
        wait_edge(reset_at);
        if (cfg_domain)
          pulse_cfg_reset();
        else
          pulse_core_reset();

        // A beat and a read in the first cycle after the reset
        fork
          begin
            if (cfg_domain)
              offer_beat(beat_memory[4], 1'b0, 3'(window_carrier[probe_window]), 40, accepted);
            else begin
              offer_beat(beat_memory[0], 1'b1, 3'(window_carrier[probe_window]), 60, accepted);
              if (!accepted)
                fail({what, ": start of window not taken after the core reset"});
              start_edge = beat_edge;
              note_beat(probe_window, 0, 1'b0, 1'b0);
            end
          end
          begin
            axi_read_timed(ADDR_ID, data, lost);
            if (lost || data != ID_VALUE)
              fail({what, ": ID read after the reset"});
          end
        join
      end
    join
    repeat (24) @(posedge clk_core);

    if (cfg_domain) begin
      // A command performed before the reset takes effect (the second low
      // clk_cfg edge) or after it ends is carried out, so the open window is
      // gone; one accepted on that second edge may be lost
      offer_beat(beat_memory[5], 1'b0, 3'(window_carrier[probe_window]), 40, accepted);
      second_low = cfg_low_first + ((cfg_low_first - last_cmd_edge) & 1) + 2;
      if (last_cmd_edge < 0)
        fail({what, ": CMD write never accepted"});
      else if (accepted && (last_cmd_edge < second_low || last_cmd_edge > cfg_low_last))
        fail($sformatf("%s: window still open after the command (write at %0d, pin low %0d to %0d)",
                       what, last_cmd_edge, cfg_low_first, cfg_low_last));
      note($sformatf("%s: CMD accepted at %0d from the pin fall, window %s", what,
                     last_cmd_edge - cfg_low_first, outcome_name(int'(accepted))));
      expect_status(32'h0000_FF00, 32'h0, {what, ": DONE_COUNT after the register-file reset"});
      prepare_window(probe_window);
      set_enable(1'b1);
      probe_start(probe_window, int'(accepted), what);
    end else begin
      // A start before the command's acceptance is aborted by it, exactly once
      if (last_cmd_edge < 0)
        fail({what, ": CMD write never accepted"});
      expected = -1;
      if (last_cmd_edge < core_low_first)
        expected = 1;
      else if (last_cmd_edge > core_low_last) begin
        if (start_edge <= last_cmd_edge)
          expected = 0;
        else if (start_edge > last_cmd_edge + 6)
          expected = 1;
      end
      note($sformatf("%s: CMD accepted at %0d from the pin fall, start at %0d, window %s", what,
                     last_cmd_edge - core_low_first, start_edge - core_low_first,
                     outcome_name(expected)));
      expect_status(32'h2, 32'h2, {what, ": CORE_RESET"});
      probe_start(probe_window, expected, {what, ": first start"});
    end
    probe_start(probe_window, 1, {what, ": second start"});
  endtask

  // Reset of one domain at an offset from a summary word's acceptance
  task automatic event_reset_case(input bit cfg_domain, input int offset, input int w);
    logic [31:0] status;
    int          done_before;
    int          accept_edge;
    int          summaries_before;
    string       what;

    what = $sformatf("%s reset at %0d from the summary word", domain_name(cfg_domain), offset);
    note(what);
    read_status(status);
    done_before = status[15:8];
    sink_gated   = 1'b1;
    summary_hold = 1'b1;
    send_full(w);
    while (!(report_valid && report_data[63] && !pin_report_ready && mandatory_pending() == 1))
      @(posedge clk_core);
    @(posedge clk_core);
    accept_edge = cycle + 24;
    summaries_before = summaries_seen;
    summary_release_edge = accept_edge;
    fork
      begin
        wait_edge(accept_edge + offset);
        if (cfg_domain)
          pulse_cfg_reset();
        else
          pulse_core_reset();
      end
    join_none
    wait_edge(accept_edge + offset + RESET_CYCLES + 2);
    wait_edge(accept_edge + 2);
    summary_hold = 1'b0;
    sink_gated   = 1'b0;
    summary_release_edge = -1;
    repeat (30) @(posedge clk_core);

    // The register file's copy of the core toggle can only reload on its first
    // edge after the reset, so an event that reaches it then may be lost
    read_status(status);
    if (cfg_domain) begin
      if (offset <= -16 && status[15:8] != 1)
        fail($sformatf("%s: DONE_COUNT %0d, expected 1", what, status[15:8]));
      if (offset >= -8 && status[15:8] != 0)
        fail($sformatf("%s: DONE_COUNT %0d, expected 0", what, status[15:8]));
      if (status[15:8] > 1)
        fail($sformatf("%s: DONE_COUNT %0d", what, status[15:8]));
    end else begin
      if (summaries_seen == summaries_before && status[15:8] != 8'(done_before))
        fail($sformatf("%s: summary lost but DONE_COUNT moved to %0d", what, status[15:8]));
      if (summaries_seen != summaries_before && offset >= 0
          && status[15:8] != 8'(done_before + 1))
        fail($sformatf("%s: DONE_COUNT %0d, expected %0d", what, status[15:8], done_before + 1));
      if (status[15:8] != 8'(done_before) && status[15:8] != 8'(done_before + 1))
        fail($sformatf("%s: DONE_COUNT %0d from %0d", what, status[15:8], done_before));
      clear_sticky();
    end
    done_expected = status[15:8];
    repeat (200) @(posedge clk_core);
    expect_status(32'h0000_FF00, {16'b0, 8'(done_expected), 8'b0}, {what, ": DONE_COUNT later"});
    if (cfg_domain) begin
      prepare_window(w);
      set_enable(1'b1);
    end
  endtask

  task automatic check_registers(input string what);
    logic [31:0] data;
    axi_read(ADDR_ID, data);
    axi_read(ADDR_CTRL, data);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_read(cfg_address(c), data);
      axi_read(threshold_address(c), data);
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    bit          lost;
    bit          accepted;
    int          cut;
    int          start;
    int          point;
    int          accumulation;
    int          w;
    int          cfg_offsets  [8] = '{-20, -16, -12, -10, -8, -4, 0, 2};
    int          core_offsets [7] = '{-3, -2, -1, 1, 2, 3, 4};

    load_set("short");
    probe_window = 0;
    for (int index = 0; index < window_count; index++)
      prepare_window(index);
    prepare_window(probe_window);
    set_enable(1'b1);

    // Latency of a CMD write from an idle bus
    @(posedge clk_cfg);
    start = cycle;
    axi_write_timed(ADDR_CMD, 32'h1, 4'hF, 0, 0, lost);
    cmd_latency = last_cmd_edge - start;
    note($sformatf("CMD write accepted %0d cycles after it is offered", cmd_latency));

    // Command transfers cut by a reset of either domain
    open_window(probe_window, 8);
    for (int offset = -12; offset <= 6; offset++)
      command_reset_case(1'b0, offset);
    for (int offset = -12; offset <= 6; offset++)
      command_reset_case(1'b1, offset);
    if (cmd_count % 2 == 0)
      send_command();
    repeat (20) @(posedge clk_core);
    clear_sticky();

    // Core reset alone in mid-window. One summary before it leaves the core's
    // done toggle at one, so a reset that reached DONE_COUNT would show.
    event_reset_case(1'b0, 0, 2);
    note("core reset alone in mid-window");
    prepare_window(1);
    cut = random_range(100, window_beats[1] - 100);
    send_window(1, 0, cut);
    clear_sticky();
    read_status(status);
    done_expected = status[15:8];
    fork
      begin
        pulse_core_reset();
        check_registers("after the core reset");
      end
    join_none
    send_window(1, cut, window_beats[1]);
    expect_status(32'h0000_FF03, {16'b0, 8'(done_expected), 8'h02},
                  "STATUS after the core reset alone");
    clear_sticky();
    send_full(0);

    // Register-file reset alone in mid-window: the window still reports. Both
    // toggles stand at one, so a reset that reached the other side would show.
    note("register-file reset alone in mid-window");
    if (cmd_count % 2 == 0)
      send_command();
    prepare_window(3);
    cut = random_range(100, window_beats[3] - 100);
    send_window(3, 0, cut);
    fork
      begin
        pulse_cfg_reset();
        axi_write_timed(threshold_address(7), 32'h0000_1234, 4'hF, 0, 0, lost);
        if (lost)
          fail("write in the first cycle after the register-file reset lost");
      end
      begin
        logic [31:0] data;
        wait_edge(cycle + RESET_CYCLES);
        axi_read_timed(ADDR_ID, data, lost);
        if (data != ID_VALUE)
          fail("ID read in the first cycle after the register-file reset");
      end
    join_none
    send_window(3, cut, window_beats[3]);
    wait_words(120000);
    repeat (50) @(posedge clk_core);
    check_registers("after the register-file reset");
    expect_status(32'h0000_FF0F, 32'h0000_0100, "STATUS after the register-file reset");
    done_expected = 1;
    check_idle_not_ready(3000, 4);
    prepare_window(4);
    set_enable(1'b1);
    foreach (cfg_offsets[k])
      event_reset_case(1'b1, cfg_offsets[k], k % window_count);
    foreach (core_offsets[k])
      event_reset_case(1'b0, core_offsets[k], k % window_count);

    // Both resets together at random points: accumulation, search, anywhere
    for (int round = 0; round < 3; round++) begin
      w = (round + 2) % window_count;
      prepare_window(w);
      if (!model_enable)
        set_enable(1'b1);
      accumulation = window_beats[w] * SLOT_CYCLES / SYMBOLS;
      case (round)
        0:       point = random_range(0, accumulation);
        1:       point = random_range(accumulation, accumulation + SEARCH_BINS);
        default: point = random_range(0, accumulation + SEARCH_BINS + 200);
      endcase
      note($sformatf("both resets %0d cycles after a window start", point));
      start = cycle;
      fork
        begin
          wait_edge(start + point);
          pulse_both_resets();
          source_cancel = 1'b1;
        end
      join_none
      send_window(w, 0, window_beats[w]);
      wait_edge(start + point + RESET_CYCLES + 4);
      repeat (40) @(posedge clk_core);
      check_registers("after both resets");
      expect_status(32'h0000_FFFF, 32'h0, "STATUS after both resets");
    end
    prepare_window(5);
    set_enable(1'b1);
    send_window(5, 0, window_beats[5]);
    finish_run();
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  function automatic bit mapped(input logic [11:0] address);
    return address[11:4] == 8'h00 || address[11:6] == 6'h04;
  endfunction

  task automatic axi_register_map();
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] unmapped [$];

    // Unmapped neighbours of every register, one address bit apart
    for (int base = 0; base < 12'h140; base += 4) begin
      if (!mapped(12'(base)))
        continue;
      for (int k = 2; k < 12; k++) begin
        address = 12'(base) ^ (12'h1 << k);
        if (!mapped(address) && !(address inside {unmapped}))
          unmapped.push_back(address);
      end
    end
    note($sformatf("%0d unmapped addresses next to the registers", unmapped.size()));

    // Reset values, STATUS too
    check_registers("reset values");
    axi_read(ADDR_CMD, data);
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after power-on");
    foreach (unmapped[k])
      axi_read(unmapped[k], data);

    // Read-write fields
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_write(cfg_address(c), 32'hFFFF_FFFF);
      axi_write(threshold_address(c), 32'hFFFF_FFFF);
    end
    check_registers("all ones");
    axi_write(ADDR_CTRL, 32'h0);
    for (int c = 0; c < CARRIERS; c++) begin
      axi_write(cfg_address(c), random_word());
      axi_write(threshold_address(c), random_word());
    end
    check_registers("random values");

    // Read-only and unmapped writes change nothing
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_CMD, 32'hFFFF_FFFE);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFC);
    foreach (unmapped[k])
      axi_write(unmapped[k], random_word());
    check_registers("after read-only and unmapped writes");
    axi_read(ADDR_CMD, data);
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after read-only writes");

    // Low address bits are ignored
    axi_write(threshold_address(2) | 12'h3, 32'h0000_5A5A);
    axi_read(threshold_address(2) | 12'h1, data);
    axi_read(ADDR_ID | 12'h2, data);

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(cfg_address(strobe % CARRIERS), random_word(), 4'(strobe));
      axi_write(threshold_address(strobe % CARRIERS), random_word(), 4'(strobe));
      axi_write(ADDR_CTRL, random_word(), 4'(strobe));
    end
    check_registers("after byte strobes");
  endtask

  task automatic axi_channel_order();
    bit          lost;
    logic [31:0] data;

    // AW before W and W before AW
    for (int delay = 1; delay <= 4; delay++) begin
      @(posedge clk_cfg);
      axi_write_timed(threshold_address(1), random_word(), 4'hF, 0, delay, lost);
      @(posedge clk_cfg);
      axi_write_timed(threshold_address(1), random_word(), 4'hF, delay, 0, lost);
      axi_read(threshold_address(1), data);
    end

    // B held: a second write, driven by hand, waits for it
    bready_hold = 1'b1;
    fork
      begin
        @(posedge clk_cfg);
        axi_write_timed(threshold_address(2), 32'h0000_1111, 4'hF, 0, 0, lost);
      end
      begin
        do
          @(posedge clk_cfg);
        while (!s_axi_bvalid);
        s_axi_awaddr  <= threshold_address(3);
        s_axi_awvalid <= 1'b1;
        s_axi_wdata   <= 32'h0000_2222;
        s_axi_wstrb   <= 4'hF;
        s_axi_wvalid  <= 1'b1;
        repeat (8) begin
          @(posedge clk_cfg);
          if (s_axi_awready)
            fail("second write accepted while the first B response is held");
        end
        bready_hold = 1'b0;
        do
          @(posedge clk_cfg);
        while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        do
          @(posedge clk_cfg);
        while (!(s_axi_bvalid && pin_s_axi_bready));
      end
    join
    check_registers("after held B responses");

    // R held: a second read, driven by hand, waits for it
    rready_hold = 1'b1;
    fork
      begin
        @(posedge clk_cfg);
        axi_read_timed(threshold_address(2), data, lost);
        if (data != 32'h0000_1111)
          fail("first read under a held R channel");
      end
      begin
        do
          @(posedge clk_cfg);
        while (!s_axi_rvalid);
        s_axi_araddr  <= threshold_address(3);
        s_axi_arvalid <= 1'b1;
        repeat (8) begin
          @(posedge clk_cfg);
          if (s_axi_arready)
            fail("second read accepted while the first R response is held");
        end
        rready_hold = 1'b0;
        do
          @(posedge clk_cfg);
        while (!s_axi_arready);
        s_axi_arvalid <= 1'b0;
        do
          @(posedge clk_cfg);
        while (!(s_axi_rvalid && pin_s_axi_rready));
        if (s_axi_rdata != 32'h0000_2222)
          fail("second read under a held R channel");
      end
    join
  endtask

  // A read and a write of one register with their starts swept across each other
  task automatic axi_same_cycle();
    bit          lost_write;
    bit          lost_read;
    logic [31:0] data;
    int          base;

    same_edge_count = 0;
    for (int offset = -6; offset <= 6; offset += 2) begin
      @(posedge clk_cfg);
      base = cycle + 8;
      fork
        begin
          wait_edge(base);
          axi_write_timed(threshold_address(5), random_word(), 4'hF, 0, 0, lost_write);
        end
        begin
          wait_edge(base + offset);
          axi_read_timed(threshold_address(5), data, lost_read);
        end
      join
    end
    if (same_edge_count == 0)
      fail("no read met a write of its register in the same cycle");
  endtask

  // W1C of FRAME_ERR swept across the event that sets it
  task automatic axi_event_collision(input int phase);
    int          first_read;
    int          offsets  [$];
    int          results  [$];
    int          base;
    int          start_at;
    int          event_edge;
    int          access_at;
    int          set_edge;
    bit          lost;
    bit          accepted;
    bit          collided;
    logic [31:0] data;
    int          read_cycles;
    int          write_cycles;

    read_latency(read_cycles);
    write_latency(ADDR_STATUS, 32'h1, write_cycles);

    // Reads at cfg edges around the event find the edge that sets the bit
    first_read = 1000;
    for (int k = -4; k <= 14; k += 2) begin
      axi_write(ADDR_STATUS, 32'h1);
      expect_status(32'h1, 32'h0, "FRAME_ERR before the event");
      @(posedge clk_cfg);
      base       = cycle + 30;
      event_edge = base + phase;
      access_at  = event_edge + k - read_cycles;
      fork
        begin
          wait_edge(event_edge - 1);
          offer_beat(beat_memory[0], 1'b1, 3'(window_carrier[0]), 0, accepted);
          note_beat(0, 0, 1'b0, 1'b0);
        end
        begin
          wait_edge(access_at);
          axi_read_timed(ADDR_STATUS, data, lost);
        end
      join
      if (beat_edge != event_edge)
        fail($sformatf("start taken at %0d, offered for %0d", beat_edge, event_edge));
      if (data[FRAME_ERR] && last_read_edge - event_edge < first_read)
        first_read = last_read_edge - event_edge;
      if (!data[FRAME_ERR] && last_read_edge - event_edge > first_read)
        fail("FRAME_ERR read as set, then clear, after one event");
      repeat (4) @(posedge clk_cfg);
    end
    if (first_read == 1000) begin
      fail("FRAME_ERR never set by an early start");
      return;
    end
    set_edge = first_read - 2;
    note($sformatf("FRAME_ERR set at the clk_cfg edge %0d cycles after the start", set_edge));

    // W1C before, with and after the setting edge
    collided = 1'b0;
    for (int k = set_edge - 4; k <= set_edge + 4; k += 2) begin
      axi_write(ADDR_STATUS, 32'h1);
      expect_status(32'h1, 32'h0, "FRAME_ERR before the event");
      @(posedge clk_cfg);
      base       = cycle + 30;
      event_edge = base + phase;
      access_at  = event_edge + k - write_cycles;
      fork
        begin
          wait_edge(event_edge - 1);
          offer_beat(beat_memory[0], 1'b1, 3'(window_carrier[0]), 0, accepted);
          note_beat(0, 0, 1'b0, 1'b0);
        end
        begin
          wait_edge(access_at);
          axi_write_timed(ADDR_STATUS, 32'h1, 4'hF, 0, 0, lost);
        end
      join
      repeat (8) @(posedge clk_cfg);
      read_status(data);
      if (last_write_edge - event_edge == set_edge)
        collided = 1'b1;
      if (data[FRAME_ERR] != (last_write_edge - event_edge <= set_edge))
        fail($sformatf("W1C %0d cycles after the start, setting edge at %0d: FRAME_ERR %0d",
                       last_write_edge - event_edge, set_edge, data[FRAME_ERR]));
    end
    if (!collided)
      fail("no W1C met the setting edge");
    axi_write(ADDR_STATUS, 32'h1);
  endtask

  // CORE_RESET stays set against W1C while the core is held in reset
  task automatic axi_core_reset_w1c();
    logic [31:0] data;
    bit          lost;
    int          base;
    int          hits;

    hits = 0;
    for (int offset = 0; offset <= 14; offset += 2) begin
      clear_sticky();
      @(posedge clk_cfg);
      base = cycle + 8;
      fork
        begin
          wait_edge(base);
          pulse_core_reset();
        end
        begin
          wait_edge(base + offset);
          axi_write_timed(ADDR_STATUS, 32'h2, 4'hF, 0, 0, lost);
        end
      join
      repeat (6) @(posedge clk_cfg);
      read_status(data);
      if (last_write_edge <= core_low_last && !data[CORE_RESET])
        fail($sformatf("W1C of CORE_RESET at %0d, reset from %0d to %0d, cleared it",
                       last_write_edge, core_low_first, core_low_last));
      if (last_write_edge >= core_low_last + 8 && data[CORE_RESET])
        fail("W1C after the core reset did not clear CORE_RESET");
      if (last_write_edge > core_low_first + 3 && last_write_edge <= core_low_last)
        hits++;
    end
    if (hits == 0)
      fail("no W1C of CORE_RESET landed inside a core reset");
    clear_sticky();
    expect_status(32'h3, 32'h0, "STATUS after W1C");
  endtask

  // CMD_PENDING read at each clk_cfg edge from a CMD write on
  task automatic axi_command_pending();
    int          read_cycles;
    int          write_cycles;
    int          base;
    int          seen;
    bit          lost_write;
    bit          lost_read;
    bit          dropped;
    logic [31:0] data;

    read_latency(read_cycles);
    write_latency(ADDR_CMD, 32'h1, write_cycles);
    dropped = 1'b0;
    for (int k = 0; k <= 10; k += 2) begin
      @(posedge clk_cfg);
      base = cycle + 16;
      fork
        begin
          wait_edge(base - write_cycles);
          axi_write_timed(ADDR_CMD, 32'h1, 4'hF, 0, 0, lost_write);
        end
        begin
          wait_edge(base + k - read_cycles);
          axi_read_timed(ADDR_STATUS, data, lost_read);
        end
      join
      seen = last_read_edge - last_cmd_edge;
      if (seen != k)
        fail($sformatf("STATUS read %0d cycles after the CMD write, meant for %0d", seen, k));
      if (k == 0 && data[CMD_PENDING])
        fail("CMD_PENDING set in a read on the edge of the CMD write");
      if (k > 0 && data[CMD_PENDING] && dropped)
        fail($sformatf("CMD_PENDING set again %0d cycles after the CMD write", k));
      if (k > 0 && !data[CMD_PENDING])
        dropped = 1'b1;
      repeat (8) @(posedge clk_cfg);
    end
    if (!dropped)
      fail("CMD_PENDING still set 10 cycles after the CMD write");
  endtask

  task automatic test_axi();
    logic [31:0] status;
    bit          accepted;

    axi_register_map();
    axi_channel_order();
    axi_same_cycle();

    // A window open for events
    load_set("short");
    prepare_window(0);
    set_enable(1'b1);
    expect_status(32'h0000_000F, 32'h0, "STATUS while idle");
    open_window(0, 3);
    repeat (10) @(posedge clk_core);
    expect_status(32'h0000_000C, 32'h4, "BUSY while a window is open");
    axi_event_collision(0);
    axi_event_collision(1);

    // An abort leaves the block idle
    axi_command_pending();
    send_command();
    window_abandoned = 1'b1;
    repeat (20) @(posedge clk_core);
    expect_status(32'h0000_000F, 32'h0, "STATUS after the abort");
    axi_core_reset_w1c();
    finish_run();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each test sits in its own process, which keeps the compiled code small
  event run_start;
  event run_end;

  initial begin : run
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace_axi    = $test$plusargs("trace_axi");
    trace_replay = $test$plusargs("trace_replay");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    if (!(test_name inside {"workload", "stalls", "gaps", "reps", "saturation", "threshold",
                            "ties", "framing", "resets", "axi"})) begin
      fail({"unknown test ", test_name});
      $finish;
    end
    model_defaults();
    power_on();
    note($sformatf("test %s, seed %0d, LANES %0d", test_name, seed, LANES));
    -> run_start;
    @(run_end);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      test_workload();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "stalls") begin
      test_stalls();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "gaps") begin
      test_gaps();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reps") begin
      test_reps();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "saturation") begin
      test_saturation();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "threshold") begin
      test_threshold();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ties") begin
      test_ties();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "framing") begin
      test_framing();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      test_resets();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "axi") begin
      test_axi();
      -> run_end;
    end
  end

endmodule

// Ephraim-TLD top-level testbench
`timescale 1ns/1ps

module ephraim_tld_tb;
  import tld_model_pkg::*;
  import tld_scene_pkg::*;

  typedef enum int {
    ReadyHigh,
    ReadyToggle,
    ReadyRandom,
    ReadyLow
  } ready_mode_t;

  typedef enum int {
    FaultNone,
    FaultSolInside,
    FaultShortLine,
    FaultLongLine
  } fault_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pix_valid;
  logic [29:0]  pix_data;
  logic         pix_stream;
  logic         pix_sol;
  logic         pix_eol;
  logic         pix_sof;
  logic         pix_eof;
  logic         lamp_valid;
  logic [127:0] lamp_data;
  logic         lamp_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ephraim_tld dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_stream (pix_stream),
    .pix_sol    (pix_sol),
    .pix_eol    (pix_eol),
    .pix_sof    (pix_sof),
    .pix_eof    (pix_eof),
    .lamp_valid (lamp_valid),
    .lamp_data  (lamp_data),
    .lamp_ready (lamp_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name;
  int          seed;
  real         period_ns;
  bit          verbose;
  int          errors;
  bit          finished;

  tld_model      model;
  tld_scoreboard board;

  longint      cycle;
  ready_mode_t ready_mode;
  int          valid_gap_percent;
  int          line_gap;
  int          accesses;
  longint      pixels_taken;
  real         valid_time_ns;
  real         last_edge_ns;
  bit          pixel_window;
  bit          monitor_on;
  int          reset_cycles;
  int          reset_grace;
  bit          reg_reset_active;
  longint      commit_ack_cycle;
  int          lines_driven;
  int          chain_count;
  longint      ready_high_cycles;
  int          records_seen [2];
  bit          random_timing;
  longint      eof_cycle [2];

  // frame numbers of the record groups of each stream, with the cycle of each group's first record
  int          group_frames [2][$];
  longint      group_cycles [2][$];

  // stumps of the two test cascades
  bit [63:0]   cascade_a [$];
  bit [63:0]   cascade_b [$];

  initial begin
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    pix_valid = 0;
    pix_data = '0;
    pix_stream = 0;
    pix_sol = 0;
    pix_eol = 0;
    pix_sof = 0;
    pix_eof = 0;
    lamp_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    errors = 0;
    finished = 0;
    cycle = 0;
    ready_mode = ReadyHigh;
    valid_gap_percent = 0;
    line_gap = 16;
    accesses = 0;
    pixels_taken = 0;
    valid_time_ns = 0.0;
    last_edge_ns = 0.0;
    pixel_window = 0;
    monitor_on = 0;
    reset_cycles = 0;
    reset_grace = 0;
    reg_reset_active = 0;
    ready_high_cycles = 0;
    random_timing = 0;
    commit_ack_cycle = -1000000;
    lines_driven = 0;
    chain_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.689;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  // core clock at the run's period
  initial begin
    int period_ps;
    int high_ps;
    #0.001;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1;
      #((period_ps - high_ps) / 1000.0) clk = 0;
    end
  end

  // register port timing
  // The host launches reg_req and the access fields 1.8 ns after a rising edge of reg_clk and
  // captures reg_ack and reg_rdata 1.8 ns before the next one, at the port's input and output
  // delays. A bench that drives or reads the port on the edge itself races the port flops, and
  // the four-state simulator and Verilator resolved that race a reg_clk cycle apart.
  localparam real RegisterPeriodNs = 4.0;
  localparam real PortDelayNs = 1.8;

  // register clock, 4 ns, with its own phase
  initial begin
    #(1.237 + (seed % 7) * 0.311);
    forever begin
      #(RegisterPeriodNs / 2.0) reg_clk = 1;
      #(RegisterPeriodNs / 2.0) reg_clk = 0;
    end
  end

  // report a failed check
  function automatic void fail(string text);
    errors++;
    $display("ERROR: [%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // acknowledgement latency as the host sees it
  int     ack_count = 0;
  int     ack_edges [int];
  longint ack_cycles_low = 0;
  longint ack_cycles_high = 0;
  int     access_edges_low = 0;
  int     access_edges_high = 0;
  int     requests_raised = 0;
  int     requests_first_cycle = 0;

  function automatic void note_latency(int edges, longint cycles, int access_edges);
    if (ack_count == 0 || cycles < ack_cycles_low) ack_cycles_low = cycles;
    if (ack_count == 0 || cycles > ack_cycles_high) ack_cycles_high = cycles;
    if (ack_count == 0 || access_edges < access_edges_low) access_edges_low = access_edges;
    if (ack_count == 0 || access_edges > access_edges_high) access_edges_high = access_edges;
    if (ack_edges.exists(edges)) ack_edges[edges]++;
    else ack_edges[edges] = 1;
    ack_count++;
  endfunction

  function automatic void show_latency();
    string counts;
    int low;
    int high;
    counts = "";
    low = 0;
    high = 0;
    foreach (ack_edges[edges]) begin
      if (counts == "") low = edges;
      high = edges;
      counts = {counts, $sformatf(" %0d (%0d)", edges, ack_edges[edges])};
    end
    $display("bench: reg_ack latency %0d to %0d reg_clk cycles, %0d to %0d clk cycles, over %0d accesses",
             low, high, ack_cycles_low, ack_cycles_high, ack_count);
    $display("bench: accesses by reg_ack latency in reg_clk cycles:%s", counts);
    $display("bench: access %0d to %0d reg_clk cycles from reg_req rising to reg_ack seen low",
             access_edges_low, access_edges_high);
    $display("bench: %0d of %0d requests raised in the first reg_clk cycle after reg_ack was seen low",
             requests_first_cycle, requests_raised);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    show_latency();
    if (requests_first_cycle == 0) fail("bench sequence: no request was raised in the first cycle after reg_ack fell");
    if (board != null) errors += board.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // stop early on many failures
  always @(posedge clk) begin
    if (!finished && errors + ((board != null) ? board.errors : 0) > 40) begin
      $display("bench: too many failures, stopping");
      finish_run();
    end
  end

  // watchdog
  initial begin
    real limit_ms;
    if (!$value$plusargs("watchdog_ms=%f", limit_ms)) limit_ms = 0.25;
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog: test %s did not end within %0.2f ms", test_name, limit_ms));
    finish_run();
  end

  // cycle count, model feed and throughput at the pixel pins
  always @(posedge clk) begin
    cycle++;
    if (pix_valid && pixel_window) begin
      pixels_taken++;
      valid_time_ns += $realtime - last_edge_ns;
    end
    last_edge_ns = $realtime;
    if (pix_valid && rst_n && model != null) begin
      if (pix_sof && cycle < commit_ack_cycle + 64) begin
        fail("bench sequence: a band commit came too close to a pix_sof");
      end
      model.pixel(cycle, pix_stream, pix_data, pix_sol, pix_eol, pix_sof, pix_eof);
      if (pix_eof) eof_cycle[pix_stream] = cycle;
    end
  end

  // lamp_ready patterns
  always @(posedge clk) begin
    case (ready_mode)
      ReadyHigh:   lamp_ready <= 1'b1;
      ReadyToggle: lamp_ready <= !lamp_ready;
      ReadyRandom: begin
        lamp_ready <= ($urandom % 100) < 55;
        random_timing = 1;
      end
      default:     lamp_ready <= 1'b0;
    endcase
  end

  // lamp record monitor
  bit           held;
  logic [127:0] held_data;

  // The core reset is asserted asynchronously, so lamp_valid is low from the second clk edge
  // after rst_n falls, which this edge samples once the reset has seen two edges.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (monitor_on && reset_cycles > 2 && lamp_valid !== 1'b0) begin
        fail($sformatf("lamp_valid is high after clk edge %0d of a core reset", reset_cycles - 1));
      end
      held = 0;
      ready_high_cycles = 0;
      reset_grace = 3;
    end else begin
      reset_cycles = 0;
      if (monitor_on) begin
        if (lamp_valid !== 1'b0 && lamp_valid !== 1'b1) begin
          fail("lamp_valid is unknown");
        end
        if (held && (lamp_valid !== 1'b1 || lamp_data !== held_data)) begin
          fail("lamp record changed or withdrew while lamp_ready was low");
        end
        if (lamp_valid === 1'b1 && lamp_ready) begin
          records_seen[lamp_data[127]]++;
          if (group_frames[lamp_data[127]].size() == 0 || group_frames[lamp_data[127]][$] != lamp_data[120:105]) begin
            group_frames[lamp_data[127]].push_back(lamp_data[120:105]);
            group_cycles[lamp_data[127]].push_back(cycle);
          end
          if (reset_grace == 0 && board != null) board.record(lamp_data, cycle, ready_high_cycles);
        end
        ready_high_cycles = lamp_ready ? ready_high_cycles + 1 : 0;
        held = (lamp_valid === 1'b1) && !lamp_ready;
        held_data = lamp_data;
      end
      if (reset_grace > 0) reset_grace--;
    end
  end

  // host capture and protocol checks
  logic        host_ack;
  logic [31:0] host_rdata;
  bit          sample_ack;
  bit          sample_req;
  bit          sample_we;
  bit [31:0]   sample_rdata;
  int          request_age;
  int          ack_low_captures = 0;

  always @(posedge reg_clk) begin
    #(RegisterPeriodNs - PortDelayNs);
    host_ack = reg_ack;
    host_rdata = reg_rdata;
    if (!reg_rst_n || reg_reset_active) begin
      sample_ack = 0;
      sample_req = 0;
      request_age = 0;
      ack_low_captures = 0;
    end else if (monitor_on) begin
      if (reg_ack === 1'b1 && !sample_ack && !sample_req) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b1 && !sample_ack && sample_req && request_age < 3) begin
        fail($sformatf("reg_ack rose %0d cycles after reg_req, too soon for the core to perform the access", request_age));
      end
      if (reg_ack === 1'b0 && sample_ack && sample_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && sample_ack && reg_req && sample_req && !sample_we && reg_rdata !== sample_rdata) begin
        fail("reg_rdata changed while reg_ack and reg_req were high");
      end

      // A host that saw reg_ack low at the last capture for the first time may raise reg_req
      // at the launch after it, which this capture is the first to see.
      if (reg_req && !sample_req) begin
        if (sample_ack) fail("reg_req rose before the host saw reg_ack low");
        requests_raised++;
        if (ack_low_captures == 1) requests_first_cycle++;
      end
      ack_low_captures = (reg_ack === 1'b0) ? ack_low_captures + 1 : 0;

      if (reg_req && !sample_req) request_age = 0;
      else if (reg_req) request_age++;
      sample_ack = (reg_ack === 1'b1);
      sample_req = reg_req;
      sample_we = reg_we;
      sample_rdata = reg_rdata;
    end
  end

  // wait for the host's next launch time
  task automatic host_launch();
    @(posedge reg_clk);
    #(PortDelayNs);
  endtask

  // launch time at which the last access saw reg_ack low
  realtime ack_seen_low_ns = -1.0;

  // register access as the host performs it
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                            input bit apply = 1, input bit abandon_on_reset = 0);
    int waited;
    int ack_waited;
    longint request_cycle;
    longint ack_cycles;
    read_data = '0;

    // raise the request, in the first cycle allowed after the last access
    if ($realtime != ack_seen_low_ns) host_launch();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;

    // wait for reg_ack
    waited = 0;
    do begin
      host_launch();
      waited++;
      if (abandon_on_reset && reg_reset_active) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 20000) begin
        fail($sformatf("register access to %04h got no reg_ack", address));
        reg_req = 1'b0;
        return;
      end
    end while (host_ack !== 1'b1);
    read_data = host_rdata;
    ack_waited = waited;
    ack_cycles = cycle - request_cycle;
    if (write && apply && model != null) begin
      if (address >= 16'h0100 && address < 16'h0200 && address[3:0] == 3 && data[31]) begin
        if (model.last_sof_cycle[0] >= request_cycle - 64 || model.last_sof_cycle[1] >= request_cycle - 64) begin
          fail("bench sequence: a band commit was performed around a pix_sof");
        end
        commit_ack_cycle = cycle;
      end
      model.reg_write(cycle, address, data, request_cycle);
    end

    // lower the request and wait for reg_ack to fall
    reg_req = 1'b0;
    waited = 0;
    do begin
      host_launch();
      waited++;
      if (waited > 1000) begin
        fail($sformatf("reg_ack stayed high after reg_req fell (address %04h)", address));
        return;
      end
    end while (host_ack === 1'b1);
    ack_seen_low_ns = $realtime;
    note_latency(ack_waited, ack_cycles, ack_waited + waited);
    accesses++;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // read a register and compare it with the model where the value is determined
  task automatic reg_check(bit [15:0] address, string name);
    bit [31:0] data;
    bit [31:0] expected;
    reg_read(address, data);
    if (model.reg_read(address, expected)) begin
      if (data !== expected) begin
        fail($sformatf("register %s (%04h) reads %08h, expected %08h", name, address, data, expected));
      end else if (verbose) begin
        $display("bench: register %s reads %08h", name, data);
      end
    end else begin
      $display("bench: register %s reads %08h (not predicted)", name, data);
    end
  endtask

  // field builders
  function automatic bit [31:0] chroma_box(int r_low, int r_high, int g_low, int g_high);
    return {g_high[7:0], g_low[7:0], r_high[7:0], r_low[7:0]};
  endfunction

  function automatic bit [31:0] size_limits(int min_width, int max_width, int min_height, int max_height);
    return {max_height[7:0], min_height[7:0], max_width[7:0], min_width[7:0]};
  endfunction

  function automatic bit [31:0] band_control(int floor, bit enable, bit erosion);
    return {1'b1, 21'b0, erosion, enable, floor[7:0]};
  endfunction

  function automatic bit [63:0] stump(int cell_index, int threshold, int weight_dark, int weight_other,
                                      bit stage_end, int stage_threshold);
    return {11'b0, stage_threshold[15:0], stage_end, weight_other[11:0], weight_dark[11:0],
            threshold[7:0], cell_index[3:0]};
  endfunction

  task automatic set_band(int chain, bit [31:0] strong_count, bit [31:0] weak_bits, bit [31:0] limits,
                          bit [31:0] control);
    bit [15:0] base;
    if (chain >= chain_count) return;
    base = 16'h0100 + 16'(16 * chain);
    reg_write(base + 0, strong_count);
    reg_write(base + 1, weak_bits);
    reg_write(base + 2, limits);
    reg_write(base + 3, control);
  endtask

  // standard bands: red, amber and green, with and without erosion
  task automatic set_bands(bit wide_limits = 1);
    bit [31:0] limits;
    limits = wide_limits ? size_limits(2, 255, 2, 255) : size_limits(3, 40, 3, 40);
    set_band(0, chroma_box(190, 255, 0, 45), chroma_box(150, 255, 0, 70), limits, band_control(30, 1, 0));
    set_band(1, chroma_box(190, 255, 0, 45), chroma_box(150, 255, 0, 70), limits, band_control(30, 1, 1));
    set_band(2, chroma_box(140, 175, 80, 110), chroma_box(125, 190, 70, 120), limits, band_control(30, 1, 0));
    set_band(3, chroma_box(0, 30, 120, 160), chroma_box(0, 50, 100, 180), limits, band_control(30, 1, 0));
    set_band(4, chroma_box(140, 175, 80, 110), chroma_box(125, 190, 70, 120), limits, band_control(30, 1, 1));
    set_band(5, chroma_box(0, 30, 120, 160), chroma_box(0, 50, 100, 180), limits, band_control(30, 1, 1));
    set_band(6, chroma_box(160, 255, 0, 70), chroma_box(150, 255, 0, 80), size_limits(6, 255, 6, 255),
             band_control(30, 1, 0));
  endtask

  task automatic load_cascade(bit [63:0] stumps [$], int length);
    reg_write(16'h0001, 32'h1);
    foreach (stumps[i]) begin
      reg_write(16'h1000 + 16'(2 * i), stumps[i][31:0]);
      reg_write(16'h1001 + 16'(2 * i), stumps[i][63:32]);
    end
    reg_write(16'h0013, length);
    reg_write(16'h0001, 32'h0);
  endtask

  task automatic configure(int cascade_length = -1, bit single_chain = 0);
    if (single_chain) begin
      set_band(0, chroma_box(190, 255, 0, 45), chroma_box(150, 255, 0, 70), size_limits(2, 255, 2, 255),
               band_control(30, 1, 0));
    end else begin
      set_bands();
    end
    reg_write(16'h0010, 32'h0000_0842);
    reg_write(16'h0012, 32'h15);
    if (cascade_length < 0) begin
      load_cascade(cascade_a, cascade_a.size());
    end else begin
      bit [63:0] none [$];
      load_cascade(none, cascade_length);
    end
  endtask

  // pixel pins
  // Pixels and the core reset release change 280 ps after the rising edge of clk, at the pixel
  // port's input delay. Driven on the edge itself, they reached the block's input flops one cycle
  // sooner in Verilator than in the four-state simulator.
  localparam real PixelDelayNs = 0.28;

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(PixelDelayNs);
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
      pix_eol <= 1'b0;
      pix_sof <= 1'b0;
      pix_eof <= 1'b0;
    end
  endtask

  task automatic drive_pixel(bit stream, bit [29:0] rgb, bit sol, bit eol, bit sof, bit eof);
    @(posedge clk);
    #(PixelDelayNs);
    pix_valid <= 1'b1;
    pix_data <= rgb;
    pix_stream <= stream;
    pix_sol <= sol;
    pix_eol <= eol;
    pix_sof <= sof;
    pix_eof <= eof;
  endtask

  task automatic drive_line(bit stream, tld_frame frame, int y, bit sof, bit eof,
                            fault_t fault = FaultNone, int gap = -1);
    int length;
    length = frame.line_length(y);
    if (valid_gap_percent > 0) random_timing = 1;
    if (fault == FaultShortLine) length = 40;
    if (fault == FaultLongLine) length = 3841;
    for (int x = 0; x < length; x++) begin
      bit [29:0] rgb;
      if (x > 0 && valid_gap_percent > 0 && ($urandom % 100) < valid_gap_percent) begin
        drive_idle(1 + $urandom % 3);
      end
      rgb = (x < frame.width) ? frame.pixel(x, y) : frame.background;
      drive_pixel(stream, rgb, x == 0 || (fault == FaultSolInside && x == 30), x == length - 1,
                  sof && x == 0, eof && x == length - 1);
    end
    lines_driven++;
    drive_idle((gap < 0) ? line_gap : gap);
  endtask

  // lines of both streams, alternating
  task automatic drive_frames(tld_frame main_frame, tld_frame tele_frame);
    int height;
    height = 0;
    if (main_frame != null) height = main_frame.height;
    if (tele_frame != null && tele_frame.height > height) height = tele_frame.height;
    for (int y = 0; y < height; y++) begin
      if (main_frame != null && y < main_frame.height) begin
        drive_line(0, main_frame, y, y == 0, y == main_frame.height - 1);
      end
      if (tele_frame != null && y < tele_frame.height) begin
        drive_line(1, tele_frame, y, y == 0, y == tele_frame.height - 1);
      end
    end
  endtask

  // resets
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    if (model != null) model.core_reset(cycle);
    if (board != null) board.reset();
  endtask

  // the release goes out after the next edge, together with whatever the caller drives there
  task automatic core_reset_release();
    @(posedge clk);
    #(PixelDelayNs);
    rst_n <= 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    @(negedge reg_clk);
    reg_reset_active = 1;
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
  endtask

  // the release goes out at the host's launch time, together with whatever the caller drives there
  task automatic reg_reset_release();
    host_launch();
    reg_rst_n = 1'b1;
    reg_reset_active = 0;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_reset_assert();
    repeat (cycles) @(negedge reg_clk);
    reg_reset_release();
  endtask

  // wait until every predicted record has arrived
  task automatic drain(int limit_cycles = 60000);
    int waited;
    ready_mode = ReadyHigh;
    drive_idle(1);
    waited = 0;
    do begin
      while (board.outstanding() != 0 && waited < limit_cycles) begin
        repeat (200) @(posedge clk);
        waited += 200;
      end
      repeat (800) @(posedge clk);
    end while (board.settle() && waited < limit_cycles);
    if (board.outstanding() != 0) begin
      fail($sformatf("%0d predicted records did not arrive", board.outstanding()));
    end
  endtask

  // wait out the entries left behind a held tracker
  // Entries that waited behind the tracker are still passed on after the last predicted record,
  // and a chain has no free label while two of its frames wait to be closed, so a frame driven
  // meanwhile loses its runs. The wait covers a slow candidate for every queue entry and a
  // frame update of 64 live lamps for every frame end.
  task automatic drain_backlog(int frame_ends);
    int cycles;
    drain();
    cycles = 2 * 64 * 200 + frame_ends * (64 + 10 * 64);
    $display("bench: waiting %0d cycles for the entries of %0d frame ends", cycles, frame_ends);
    repeat (cycles) @(posedge clk);
  endtask

  // read FRAME_DROPS once the frames that the bound left open are all driven, so that the model
  // knows how many of them were refused
  task automatic learn_frame_drops();
    bit [31:0] drops;
    if (model.streams[0].optional_open == 0 && model.streams[1].optional_open == 0) return;
    reg_read(16'h0008, drops);
    $display("bench: FRAME_DROPS reads %08h, with %0d (main) and %0d (tele) frames left open by the bound", drops,
             model.streams[0].optional_open, model.streams[1].optional_open);
    for (int s = 0; s < 2; s++) begin
      int low;
      int high;
      int value;
      value = s ? drops[31:16] : drops[15:0];
      model.frame_drops_range(s, low, high);
      if (!model.learn_frame_drops(s, value)) begin
        fail($sformatf("FRAME_DROPS of stream %0d reads %0d, outside %0d to %0d", s, value, low, high));
      end
    end
  endtask

  task automatic show_counter(bit [15:0] address, string name);
    bit [31:0] data;
    reg_read(address, data);
    $display("bench: %s reads %08h", name, data);
  endtask

  // UNVERIFIED, which the model can bound where a cascade load left verdicts free
  task automatic check_unverified();
    bit [31:0] data;
    int low;
    int high;
    if (!model.unverified_range(low, high) || low == high) begin
      reg_check(16'h0006, "UNVERIFIED");
      return;
    end
    reg_read(16'h0006, data);
    if (data[31:16] != 0 || data[15:0] < low || data[15:0] > high) begin
      fail($sformatf("register UNVERIFIED (0006) reads %08h, expected %0d to %0d", data, low, high));
    end else begin
      $display("bench: register UNVERIFIED reads %0d, within %0d to %0d", data[15:0], low, high);
    end
  endtask

  task automatic check_counters();
    reg_check(16'h0003, "MARK_ERRORS");
    reg_check(16'h0004, "CAND_DROPS");
    reg_check(16'h0005, "RUN_DROPS");
    check_unverified();
    reg_check(16'h0007, "TRACK_DROPS");
  endtask

  // start-up: both resets, the chain count and a first look at the registers
  task automatic start_up();
    bit [31:0] id;
    repeat (3) @(negedge reg_clk);
    repeat (10) @(negedge clk);
    monitor_on = 1;
    rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    reg_read(16'h0000, id);
    if (id[31:8] != 24'h7E1D00 || id[7:0] < 4 || id[7:0] > 10) begin
      fail($sformatf("ID reads %08h", id));
    end
    chain_count = (id[7:0] >= 1 && id[7:0] <= 10) ? id[7:0] : 8;
    $display("bench: test %s, seed %0d, period %0.3f ns, %0d chains", test_name, seed, period_ns, chain_count);
    model = new(chain_count);
    model.verbose = verbose;

    // a deliberately wrong model shows that the checks can fail
    if ($test$plusargs("corrupt_model")) begin
      $display("bench: the model's lamp means are off by one in this run");
      model.trackers[0].corrupt = 1;
      model.trackers[1].corrupt = 1;
    end
    board = new(model);
    reg_check(16'h0010, "TRACK_CONFIG");
    reg_check(16'h0011, "TRACK_THRESH");
    reg_check(16'h0001, "CONTROL");
    reg_check(16'h0013, "CASCADE_LENGTH");
    reg_check(16'h0103, "BAND_CONTROL 0");
  endtask

  // scenes
  function automatic tld_frame lamp_scene(int width, int height, int lamps [$], int start = 0);
    tld_frame frame;
    frame = new(width, height);
    for (int i = start; i + 3 < lamps.size(); i += 4) begin
      bit [29:0] colour;
      case (lamps[i + 3] % 4)
        0: colour = ColourRed;
        1: colour = ColourAmber;
        2: colour = ColourGreen;
        default: colour = ColourRed;
      endcase
      frame.lamp(lamps[i], lamps[i + 1], lamps[i + 2], colour, (lamps[i + 3] >= 4) ? 0 : 4);
    end
    return frame;
  endfunction

  function automatic tld_frame empty_scene(int width, int height);
    tld_frame frame;
    frame = new(width, height);
    return frame;
  endfunction

  // sustained workload at full line length
  task automatic test_workload();
    tld_frame main_frame;
    tld_frame tele_frame;
    int frames;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    configure();
    main_frame = new(3840, 5);
    tele_frame = new(3840, 5);
    for (int i = 0; i < 8; i++) begin
      main_frame.lamp(102 + 472 * i, 1, 4, (i % 3 == 0) ? ColourRed : (i % 3 == 1) ? ColourAmber : ColourGreen, 1);
      tele_frame.lamp(302 + 428 * i, 1, 4, (i % 3 == 1) ? ColourRed : (i % 3 == 2) ? ColourAmber : ColourGreen, 1);
    end
    main_frame.lamp(3835, 1, 4, ColourRed, 1);
    tele_frame.lamp(1, 1, 4, ColourGreen, 1);
    main_frame.decoy(2000, 1, 4, ColourRed);
    pixel_window = 1;
    for (int f = 0; f < frames; f++) drive_frames(main_frame, tele_frame);
    pixel_window = 0;
    drain();
    check_counters();
    $display("FIGURE gpixels_per_s %0.4f", (valid_time_ns > 0.0) ? pixels_taken / valid_time_ns : 0.0);
  endtask

  // a lamp in the last lines against a tall candidate in the other stream
  task automatic test_lastlines();
    tld_frame main_frame;
    tld_frame tele_frame;
    valid_gap_percent = 10;
    configure();
    main_frame = new(64, 24);
    main_frame.lamp(6, 3, 6, ColourRed, 3);
    main_frame.lamp(40, 19, 6, ColourRed, 3);
    main_frame.lamp(22, 21, 6, ColourAmber, 3);
    tele_frame = new(64, 24);
    tele_frame.lamp(6, 3, 6, ColourGreen, 3);
    tele_frame.add(ShapeRect, 27, 36, 0, 23, ColourHousing);
    tele_frame.add(ShapeRect, 30, 33, 2, 21, ColourAmber);
    fork
      begin
        for (int f = 0; f < 3; f++) drive_frames(main_frame, tele_frame);
      end
      begin
        // reload the cascade while the tall candidate waits for its rows
        wait (lines_driven >= 48 + 30);
        load_cascade(cascade_a, cascade_a.size());
        reg_check(16'h0013, "CASCADE_LENGTH");
      end
    join
    test_held_rows();
    drain();
    check_counters();
  endtask

  // lamps at the bottom of a frame, held by a cascade load past the next pix_sof
  // The frames hold 10 strip rows, so the next frame's rows take other slots than they would if
  // the slots restarted at pix_sof. The main lamp's rows are still held when the load ends and
  // the next frame has none of its light there. The tele lamp's frame is too old by then,
  // because two tele frames start during the load.
  task automatic test_held_rows();
    tld_frame bottom_main;
    tld_frame bottom_tele;
    tld_frame next_main;
    tld_frame next_tele;
    int base;
    bottom_main = new(64, 40);
    bottom_main.lamp(6, 3, 6, ColourRed, 3);
    bottom_main.lamp(28, 29, 6, ColourRed, 3);
    bottom_tele = new(64, 40);
    bottom_tele.lamp(44, 30, 6, ColourGreen, 3);
    next_main = new(64, 40);
    next_main.lamp(6, 3, 6, ColourRed, 3);
    next_tele = new(64, 8);
    base = lines_driven;
    fork
      begin
        drive_frames(bottom_main, bottom_tele);
        for (int y = 0; y < 40; y++) begin
          drive_line(0, next_main, y, y == 0, y == 39);
          if (y < 8) drive_line(1, next_tele, y, y == 0, y == 7);
          else if (y < 16) drive_line(1, next_tele, y - 8, y == 8, y == 15);
        end
      end
      begin
        wait (lines_driven >= base + 20);
        $display("bench: cascade load held over the next pix_sof from line %0d", lines_driven - base);
        reg_write(16'h0001, 32'h1);
        if (lines_driven >= base + 79) fail("bench sequence: the cascade load began after the bottom lamp's frame ended");
        wait (lines_driven >= base + 80 + 56);
        reg_write(16'h0001, 32'h0);
        $display("bench: cascade load ended after the next frames");
      end
    join
  endtask

  // one-pixel runs at the resolver's full rate
  task automatic test_runs();
    tld_frame main_frame;
    tld_frame tele_frame;
    configure(0);
    main_frame = new(255, 12);
    main_frame.background = ColourHousing;
    main_frame.add(ShapeStripes, 0, 254, 3, 3, ColourRed, 2, 1);
    main_frame.add(ShapeRect, 0, 254, 4, 4, ColourRed);
    main_frame.add(ShapeStripes, 0, 254, 8, 8, ColourAmber, 2, 1);
    main_frame.add(ShapeStripes, 1, 254, 9, 9, ColourAmber, 2, 1);
    main_frame.add(ShapeStripes, 0, 254, 10, 10, ColourAmber, 2, 1);
    tele_frame = new(255, 12);
    tele_frame.background = ColourHousing;
    tele_frame.add(ShapeStripes, 0, 254, 3, 3, ColourGreen, 2, 1);
    tele_frame.add(ShapeStripes, 1, 254, 4, 4, ColourGreen, 2, 1);
    tele_frame.add(ShapeStripes, 0, 254, 8, 8, ColourRed, 2, 1);
    tele_frame.add(ShapeRect, 0, 254, 9, 9, ColourRed);
    drive_frames(main_frame, tele_frame);
    drive_frames(tele_frame, main_frame);
    test_merged_arm();
    test_closing_race();
    drain();
    check_counters();
  endtask

  // a merged label of one stream while the other stream's lowest free label has its number
  // The amber U is wider than the band allows, so only the whole U may close, and no candidate
  // comes from its right arm, label 1 of chain 2. The tele bar holds label 0 of chain 2 for the
  // whole frame, so label 1 is the lowest that tele has free.
  task automatic test_merged_arm();
    tld_frame u_frame;
    tld_frame bar_frame;
    $display("bench: merged arm of a wide U against a tele bar");
    u_frame = new(320, 12);
    u_frame.add(ShapeRect, 10, 12, 1, 5, ColourAmber);
    u_frame.add(ShapeRect, 300, 302, 1, 5, ColourAmber);
    u_frame.add(ShapeRect, 10, 302, 6, 7, ColourAmber);
    u_frame.add(ShapeRect, 150, 154, 8, 10, ColourAmber);
    bar_frame = new(64, 12);
    bar_frame.add(ShapeRect, 40, 44, 0, 11, ColourAmber);
    drive_frames(u_frame, bar_frame);
  endtask

  // a root still being closed when the next line of its stream ends
  // Blob P takes labels 0 to 4 and 12 to 53 of chain 3, and blob R labels 5 to 11, where its
  // bar makes the leftmost arm, label 11, the root, which the closer reads last. Both end at
  // line 14, from which on the lines hold only one-pixel runs that keep the feature port busy,
  // so the closing of P runs over two line ends and that of R over the next.
  task automatic test_closing_race();
    tld_frame race_frame;
    $display("bench: closing of a root across a line end of its stream");
    race_frame = new(320, 24);
    race_frame.full_lines = 14;
    race_frame.short_width = 140;
    race_frame.add(ShapeRect, 0, 137, 10, 10, ColourGreen);
    for (int y = 11; y < 24; y++) race_frame.add(ShapeStripes, y % 2, 137, y, y, ColourGreen, 2, 1);
    for (int i = 0; i < 5; i++) race_frame.add(ShapeRect, 142 + 3 * i, 142 + 3 * i, 0, 12, ColourGreen);
    for (int i = 0; i < 42; i++) race_frame.add(ShapeRect, 160 + 2 * i, 160 + 2 * i, 8, 12, ColourGreen);
    race_frame.add(ShapeRect, 142, 243, 13, 13, ColourGreen);
    for (int i = 0; i < 7; i++) race_frame.add(ShapeRect, 310 - 4 * i, 311 - 4 * i, 1 + i, 12, ColourGreen);
    race_frame.add(ShapeRect, 286, 311, 13, 13, ColourGreen);
    for (int y = 0; y < race_frame.height; y++) drive_line(0, race_frame, y, y == 0, y == race_frame.height - 1);
    drive_idle(40);
  endtask

  // a run-table overflow to the left of a lamp
  task automatic test_overflow();
    tld_frame overflow_frame;
    tld_frame plain_frame;
    tld_frame tele_frame;
    configure();
    overflow_frame = new(320, 13);
    overflow_frame.lamp(306, 4, 6, ColourRed, 3);
    overflow_frame.add(ShapeRect, 0, 300, 3, 3, ColourRedHalo);
    overflow_frame.add(ShapeStripes, 0, 299, 4, 4, ColourRedHalo, 2, 1);
    plain_frame = new(320, 13);
    plain_frame.lamp(306, 4, 6, ColourRed, 3);
    tele_frame = new(320, 13);
    tele_frame.lamp(4, 2, 6, ColourRed, 3);
    tele_frame.add(ShapeRect, 16, 316, 3, 3, ColourRedHalo);
    tele_frame.add(ShapeStripes, 16, 315, 4, 4, ColourRedHalo, 2, 1);
    drive_frames(overflow_frame, tele_frame);
    drive_frames(plain_frame, tele_frame);
    drain();
    check_counters();
  endtask

  // each reset alone, in traffic and in an access
  task automatic test_resets();
    tld_frame main_frame;
    tld_frame tele_frame;
    bit [31:0] data;
    bit configured;
    configure();
    main_frame = new(64, 10);
    main_frame.lamp(4, 2, 6, ColourRed, 3);
    main_frame.lamp(40, 3, 6, ColourAmber, 3);
    tele_frame = new(64, 10);
    tele_frame.lamp(20, 2, 6, ColourRed, 3);
    drive_frames(main_frame, tele_frame);
    drive_frames(main_frame, tele_frame);

    // core reset in mid-traffic and in mid-access
    configured = 0;
    fork
      begin
        drive_frames(main_frame, tele_frame);
        wait (configured);
      end
      begin
        wait (lines_driven >= 40 + 3);
        fork
          begin
            reg_read(16'h0000, data);
            if (data[31:8] != 24'h7E1D00) fail($sformatf("ID read across a core reset gave %08h", data));
          end
          begin
            repeat (3) @(posedge reg_clk);
            core_reset_pulse(8);
          end
        join
        $display("bench: core reset in an access done, %0d accesses so far", accesses);
        reconfigure_after_core_reset();
        configured = 1;
      end
    join
    drive_frames(main_frame, tele_frame);

    // core reset with a frame and an access in the first cycle after it ends
    drive_idle(30);
    core_reset_assert();
    repeat (6) @(negedge clk);
    fork
      core_reset_release();
      begin
        int slip;
        if ($value$plusargs("sof_slip=%d", slip)) drive_idle(slip);
        drive_frames(main_frame, null);
      end
      begin
        @(posedge clk);
        reg_read(16'h0000, data);
        if (data[31:8] != 24'h7E1D00) fail($sformatf("ID read right after a core reset gave %08h", data));
      end
    join
    reconfigure_after_core_reset();
    drive_frames(main_frame, tele_frame);

    // register reset alone during a waiting access, after an odd and an even count
    for (int round = 0; round < 2; round++) begin
      int base;
      if ((accesses % 2) != round) reg_check(16'h0010, "TRACK_CONFIG");
      $display("bench: register reset round %0d after %0d accesses", round, accesses);
      base = lines_driven;
      fork
        begin
          drive_frames(main_frame, tele_frame);
          drive_frames(main_frame, tele_frame);
        end
        begin
          wait (lines_driven >= base + 4);
          reg_write(16'h0103, band_control(30, 1, 0));
          fork
            reg_access(1'b1, 16'h0102, size_limits(2, 255, 2, 255), data, 1'b0, 1'b1);
            begin
              repeat (8) @(posedge reg_clk);
              reg_reset_assert();
              repeat (5) @(negedge reg_clk);
              fork
                reg_reset_release();
                reg_check(16'h0000, "ID");
              join
            end
          join
          reg_check(16'h0102, "BAND_LIMITS 0");
        end
      join
    end

    // each reset while its domain's control output is high
    test_reset_held_record(main_frame, tele_frame);
    test_reset_held_ack();

    // register reset in mid-traffic with no access
    begin
      int base;
      base = lines_driven;
      fork
        drive_frames(main_frame, tele_frame);
        begin
          wait (lines_driven >= base + 8);
          reg_reset_pulse(4);
          reg_check(16'h0010, "TRACK_CONFIG");
        end
      join
    end
    drive_frames(main_frame, tele_frame);
    drain();
    check_counters();
  endtask

  // core reset while a record waits for lamp_ready
  // rst_n falls half a cycle after an edge, and the monitor requires lamp_valid low from the
  // second edge on.
  task automatic test_reset_held_record(tld_frame main_frame, tld_frame tele_frame);
    int waited;
    ready_mode = ReadyLow;
    model.stall_begin.push_back(cycle);
    model.stall_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    drive_frames(main_frame, tele_frame);
    waited = 0;
    while (lamp_valid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (lamp_valid !== 1'b1) begin
      fail("bench sequence: no lamp record was held when the core reset began");
    end
    repeat (20) @(posedge clk);
    $display("bench: core reset with a record held, lamp_valid %b", lamp_valid);
    core_reset_assert();
    repeat (3) @(posedge clk);
    ready_mode = ReadyHigh;
    repeat (5) @(negedge clk);
    core_reset_release();
    reconfigure_after_core_reset();
    drive_frames(main_frame, tele_frame);
  endtask

  // register reset while reg_ack is high and reg_req still held
  // reg_rst_n falls half a reg_clk cycle after an edge, and reg_ack must be low after the next edge.
  task automatic test_reset_held_ack();
    int waited;
    host_launch();
    reg_addr = 16'h0000;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      host_launch();
      waited++;
    end while (host_ack !== 1'b1 && waited < 2000);
    if (host_ack !== 1'b1) fail("bench sequence: the read before the register reset got no reg_ack");
    repeat (3) @(posedge reg_clk);
    $display("bench: register reset with reg_ack high");
    reg_reset_assert();
    @(posedge reg_clk);
    #0.1;
    if (reg_ack !== 1'b0) fail("reg_ack is high after the first reg_clk edge of a register reset");
    repeat (4) @(negedge reg_clk);
    reg_reset_release();
    reg_check(16'h0000, "ID");
  endtask

  task automatic reconfigure_after_core_reset();
    reg_check(16'h0010, "TRACK_CONFIG");
    reg_check(16'h0103, "BAND_CONTROL 0");
    reg_check(16'h0005, "RUN_DROPS");
    set_band(0, chroma_box(190, 255, 0, 45), chroma_box(150, 255, 0, 70), size_limits(2, 255, 2, 255),
             band_control(30, 1, 0));
    set_band(2, chroma_box(140, 175, 80, 110), chroma_box(125, 190, 70, 120), size_limits(2, 255, 2, 255),
             band_control(30, 1, 0));
    reg_write(16'h0010, 32'h0000_0842);
    reg_write(16'h0012, 32'h15);
    reg_write(16'h0001, 32'h1);
    reg_write(16'h0013, cascade_a.size());
    reg_write(16'h0001, 32'h0);
  endtask

  // lamp_ready patterns, a two-frame stall and a full candidate queue
  task automatic test_ready();
    tld_frame main_frame;
    tld_frame tele_frame;
    tld_frame busy_frame;
    tld_frame quiet_frame;
    configure();
    main_frame = new(64, 10);
    main_frame.lamp(4, 3, 6, ColourRed, 3);
    main_frame.lamp(24, 3, 6, ColourAmber, 3);
    main_frame.lamp(44, 3, 6, ColourGreen, 3);
    tele_frame = new(64, 10);
    tele_frame.lamp(10, 3, 6, ColourGreen, 3);
    tele_frame.lamp(30, 4, 6, ColourRed, 3);
    tele_frame.lamp(50, 3, 6, ColourAmber, 3);
    busy_frame = new(64, 10);
    for (int i = 0; i < 8; i++) busy_frame.lamp(1 + 8 * i, 4, 6, ColourRed, 0);
    quiet_frame = empty_scene(64, 1);

    ready_mode = ReadyHigh;
    drive_frames(main_frame, tele_frame);
    ready_mode = ReadyToggle;
    drive_frames(main_frame, tele_frame);
    ready_mode = ReadyRandom;
    drive_frames(main_frame, tele_frame);
    show_counter(16'h0006, "UNVERIFIED before the stall");

    // lamp_ready low for two whole frames
    ready_mode = ReadyLow;
    model.stall_begin.push_back(cycle);
    model.stall_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    for (int f = 0; f < 3; f++) drive_frames(main_frame, tele_frame);
    ready_mode = ReadyHigh;
    model.stall_end[model.stall_end.size() - 1] = cycle + 2000;
    drive_frames(main_frame, tele_frame);
    drain();
    show_counter(16'h0006, "UNVERIFIED after the two-frame stall");

    // a full candidate queue while the tracker is held
    ready_mode = ReadyLow;
    model.stall_begin.push_back(cycle);
    model.stall_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    for (int f = 0; f < 10; f++) drive_frames(busy_frame, busy_frame);
    ready_mode = ReadyHigh;
    model.stall_end[model.stall_end.size() - 1] = cycle + 2000;
    for (int f = 0; f < 9; f++) drive_frames(quiet_frame, quiet_frame);
    learn_frame_drops();
    drain_backlog(2 * 19);
    begin
      bit [31:0] drops;
      reg_read(16'h0004, drops);
      $display("bench: CAND_DROPS reads %08h after the held tracker", drops);
      if (drops[15:0] == 0 || drops[31:16] == 0) fail("a full candidate queue dropped nothing");
    end

    // free the busy lamps
    // Drive one quiet frame more than the unseen limit after the backlog, because the bound may
    // have refused any of the quiet frames above and the model stays loose until every lamp is freed.
    for (int f = 0; f <= model.track_config[15:8]; f++) drive_frames(quiet_frame, quiet_frame);
    drain();
    for (int s = 0; s < 2; s++) begin
      if (model.streams[s].stream_loose) fail($sformatf("stream %0d is still loose after the quiet frames", s));
    end

    // records keep coming and match again
    begin
      int matched_before;
      int predicted_before;
      matched_before = board.matched;
      predicted_before = model.record_count;
      drive_frames(main_frame, tele_frame);
      drain();
      $display("bench: the last frame pair matched %0d of %0d predicted records", board.matched - matched_before,
               model.record_count - predicted_before);
      if (model.record_count - predicted_before != 6 || board.matched - matched_before != 6) begin
        fail("the last frame pair did not match its 6 records");
      end
    end
  endtask

  // a frame of two lines with a strong red run of four pixels on line 0
  function automatic tld_frame run_frame(int x);
    tld_frame frame;
    frame = new(64, 2);
    frame.add(ShapeRect, x, x + 3, 0, 0, ColourStrongRed);
    return frame;
  endfunction

  // lines 0 and 1 of both streams, each stream in order, the streams merged at random
  task automatic drive_pair_mixed(tld_frame main_frame, tld_frame tele_frame);
    int next [2];
    next[0] = 0;
    next[1] = 0;
    while (next[0] < 2 || next[1] < 2) begin
      int s;
      s = (next[0] == 2) ? 1 : (next[1] == 2) ? 0 : $urandom % 2;
      drive_line(s[0], (s == 0) ? main_frame : tele_frame, next[s], next[s] == 0, next[s] == 1);
      next[s]++;
    end
  endtask

  // first record of each stream's newest frame, counted from its pix_eof
  task automatic frame_latency(int frame, output int latency [2]);
    for (int s = 0; s < 2; s++) begin
      int waited;
      waited = 0;
      while ((group_frames[s].size() == 0 || group_frames[s][$] != frame) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (group_frames[s].size() == 0 || group_frames[s][$] != frame) begin
        fail($sformatf("no record of stream %0d frame %0d within 5000 cycles", s, frame));
        latency[s] = -1;
      end else begin
        latency[s] = group_cycles[s][$] - eof_cycle[s];
      end
    end
  endtask

  // 120 frame ends behind a low lamp_ready, past the bound of 15 waiting frames per stream
  // Every frame is taken while fewer than 15 wait, so held frames 1 to 15 of each stream are.
  // The tracker can begin a few updates before the output stage is full of records, and the
  // bench allows four over both streams. Which frames are refused then depends on timing, and
  // the held verdicts leave the records loose, so the frame numbers, FRAME_DROPS and MARK_ERRORS
  // are what is checked.
  task automatic test_held_frames();
    localparam int HeldPairs = 32;
    localparam int HeldSingles = 28;
    localparam int RunAhead = 4;
    tld_frame block_frame;
    int first_latency [2];
    int last_latency [2];
    int taken [2];
    int held_frames;
    bit mixed;
    bit [31:0] drops;
    mixed = $test$plusargs("mixed_lines");
    held_frames = HeldPairs + HeldSingles;
    for (int s = 0; s < 2; s++) begin
      group_frames[s].delete();
      group_cycles[s].delete();
    end
    if (mixed) $display("bench: held frames, lines of the frame pairs in random order");
    else $display("bench: held frames");

    // set the bands: chain 0 red, 1 green, 2 amber, 3 and above a wide red
    for (int k = 0; k < chain_count; k++) begin
      bit [31:0] strong_box;
      bit [31:0] weak_box;
      int floor;
      case (k)
        0: begin
          strong_box = chroma_box(200, 255, 0, 40);
          weak_box = chroma_box(130, 255, 0, 70);
          floor = 40;
        end
        1: begin
          strong_box = chroma_box(0, 30, 120, 160);
          weak_box = chroma_box(0, 50, 100, 180);
          floor = 30;
        end
        2: begin
          strong_box = chroma_box(140, 175, 80, 110);
          weak_box = chroma_box(125, 190, 70, 120);
          floor = 30;
        end
        default: begin
          strong_box = chroma_box(140, 255, 0, 100);
          weak_box = chroma_box(110, 255, 0, 120);
          floor = 20;
        end
      endcase
      set_band(k, strong_box, weak_box, size_limits(1, 255, 1, 255), band_control(floor, 1, 0));
    end
    reg_write(16'h0010, 32'h0000_FA02);

    // give each stream a lamp
    ready_mode = ReadyHigh;
    block_frame = new(64, 3);
    block_frame.add(ShapeRect, 5, 8, 0, 1, ColourStrongRed);
    drive_frames(block_frame, block_frame);
    frame_latency(0, first_latency);
    drive_idle(3000);
    $display("bench: frame 0 records after %0d (main) and %0d (tele) cycles", first_latency[0], first_latency[1]);

    // hold the tracker over frame pairs, then over main alone and tele alone
    ready_mode = ReadyLow;
    model.stall_begin.push_back(cycle);
    model.stall_end.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    for (int step = 1; step <= HeldPairs + 2 * HeldSingles; step++) begin
      tld_frame main_frame;
      tld_frame tele_frame;
      int f;
      f = (step <= held_frames) ? step : step - HeldSingles;
      main_frame = (step <= held_frames) ? run_frame(5 + f % 20) : null;
      tele_frame = (step <= HeldPairs || step > held_frames) ? run_frame(30 + f % 20) : null;
      if (mixed && step <= HeldPairs) drive_pair_mixed(main_frame, tele_frame);
      else drive_frames(main_frame, tele_frame);
    end
    $display("bench: %0d frames of each stream driven behind a low lamp_ready", held_frames);

    // learn how many frames each stream refused, before any record of them leaves
    learn_frame_drops();

    // release the tracker and let it work off the held frames
    ready_mode = ReadyHigh;
    model.stall_end[model.stall_end.size() - 1] = cycle + 2000;
    drive_idle(40000);
    for (int s = 0; s < 2; s++) begin
      taken[s] = (group_frames[s].size() != 0) ? group_frames[s][$] + 1 : 0;
      $display("bench: stream %0d sent records of %0d frames, the last numbered %0d", s, group_frames[s].size(),
               taken[s] - 1);
    end

    // one more frame of each stream, whose records must come at once
    drive_frames(block_frame, block_frame);
    frame_latency(taken[0], last_latency);
    $display("bench: records of the frame after the hold after %0d (main) and %0d (tele) cycles",
             last_latency[0], last_latency[1]);
    drain();

    // check the frame numbers, the refused frames and the latency
    reg_read(16'h0008, drops);
    $display("bench: FRAME_DROPS reads %08h", drops);
    for (int s = 0; s < 2; s++) begin
      int value;
      int held_taken;
      value = s ? drops[31:16] : drops[15:0];
      for (int i = 0; i < group_frames[s].size(); i++) begin
        if (group_frames[s][i] != i) begin
          fail($sformatf("stream %0d: record group %0d is of frame %0d, expected frame %0d", s, i,
                         group_frames[s][i], i));
          break;
        end
      end
      if (group_frames[s].size() != taken[s] + 1) begin
        fail($sformatf("stream %0d: records of %0d frames, expected %0d", s, group_frames[s].size(), taken[s] + 1));
      end
      if (value + taken[s] + 1 != model.streams[s].offered) begin
        fail($sformatf("stream %0d: %0d frames taken and %0d refused, but %0d sent", s, taken[s] + 1, value,
                       model.streams[s].offered));
      end
      held_taken = taken[s] - 1;
      $display("bench: stream %0d took %0d and refused %0d of its %0d held frames", s, held_taken,
               held_frames - held_taken, held_frames);
      if (held_taken < ModelWaitLimit) fail($sformatf("stream %0d took only %0d held frames", s, held_taken));
      if (last_latency[s] < 0 || first_latency[s] < 0 || last_latency[s] > first_latency[s] + 100) begin
        fail($sformatf("stream %0d: the frame after the hold took %0d cycles to its first record, against %0d before",
                       s, last_latency[s], first_latency[s]));
      end
    end
    if (taken[0] + taken[1] - 2 > 2 * ModelWaitLimit + RunAhead) begin
      fail($sformatf("the streams took %0d held frames together, more than %0d", taken[0] + taken[1] - 2,
                     2 * ModelWaitLimit + RunAhead));
    end
    reg_check(16'h0008, "FRAME_DROPS");
    reg_check(16'h0003, "MARK_ERRORS");
  endtask

  // U, V and W shapes and a lamp cut by a visor
  task automatic test_shapes();
    tld_frame main_frame;
    tld_frame tele_frame;
    valid_gap_percent = 15;
    configure(0);
    main_frame = new(128, 24);
    main_frame.background = ColourHousing;
    // U
    main_frame.add(ShapeRect, 2, 4, 2, 16, ColourRed);
    main_frame.add(ShapeRect, 12, 14, 2, 16, ColourRed);
    main_frame.add(ShapeRect, 2, 14, 17, 18, ColourRed);
    // V
    for (int y = 2; y <= 16; y++) begin
      main_frame.add(ShapeRect, 20 + (y - 2) / 2, 21 + (y - 2) / 2, y, y, ColourAmber);
      main_frame.add(ShapeRect, 48 - (y - 2) / 2, 49 - (y - 2) / 2, y, y, ColourAmber);
    end
    // W
    for (int y = 2; y <= 14; y++) begin
      main_frame.add(ShapeRect, 54 + (y - 2) / 3, 55 + (y - 2) / 3, y, y, ColourGreen);
      main_frame.add(ShapeRect, 70 - (y - 2) / 3, 71 - (y - 2) / 3, y, y, ColourGreen);
      main_frame.add(ShapeRect, 70 + (y - 2) / 3, 71 + (y - 2) / 3, y, y, ColourGreen);
      main_frame.add(ShapeRect, 86 - (y - 2) / 3, 87 - (y - 2) / 3, y, y, ColourGreen);
    end
    // lamp cut by a visor into two horns
    main_frame.add(ShapeDisc, 94, 107, 4, 17, ColourRed);
    main_frame.add(ShapeRect, 97, 104, 2, 10, ColourHousing);
    // comb whose teeth join late
    main_frame.add(ShapeStripes, 110, 125, 2, 12, ColourRed, 4, 2);
    main_frame.add(ShapeRect, 110, 125, 13, 13, ColourRed);
    tele_frame = new(128, 24);
    tele_frame.background = ColourHousing;
    // inverted U, then a ring
    tele_frame.add(ShapeRect, 4, 22, 2, 3, ColourRed);
    tele_frame.add(ShapeRect, 4, 6, 4, 16, ColourRed);
    tele_frame.add(ShapeRect, 20, 22, 4, 16, ColourRed);
    tele_frame.add(ShapeDisc, 30, 49, 2, 21, ColourGreen);
    tele_frame.add(ShapeDisc, 35, 44, 7, 16, ColourHousing);
    // staircase joined at the bottom
    for (int i = 0; i < 6; i++) tele_frame.add(ShapeRect, 60 + 6 * i, 61 + 6 * i, 2 + 2 * i, 18, ColourAmber);
    tele_frame.add(ShapeRect, 60, 93, 19, 19, ColourAmber);
    drive_frames(main_frame, tele_frame);
    drain();
    check_counters();
    test_edges();
  endtask

  // colours on band bounds, runs near x = 0, 56 open labels, erosion after a frame, one stump
  // Chain 0 gets bounds and a luma floor that the edge colour meets exactly. The rectangle is
  // the box and one box height below it, and the single stump passes a candidate only if the
  // bottom right cell is dark. The lamp of one line in strip row 4 is bright there unless its
  // rectangle waits for row 5, the frame's last. The main frame ends with a green line, which
  // chain 3 must not see above the next frame's first line.
  task automatic test_edges();
    tld_frame edge_frame;
    tld_frame label_frame;
    tld_frame next_frame;
    valid_gap_percent = 0;

    // free the lamps of the shapes, which these boxes would join
    reg_write(16'h0010, 32'h0000_0042);
    drive_frames(empty_scene(64, 1), empty_scene(64, 1));
    drain();
    reg_write(16'h0010, 32'h0000_0842);

    set_band(0, chroma_box(190, 255, 30, 45), chroma_box(190, 255, 30, 70), size_limits(2, 255, 1, 255),
             band_control(76, 1, 0));
    set_band(3, chroma_box(0, 30, 120, 160), chroma_box(0, 50, 100, 180), size_limits(2, 255, 2, 255),
             band_control(30, 1, 1));
    reg_write(16'h0012, 32'h4);

    // a cascade of one stump
    begin
      bit [63:0] single [$];
      single.push_back(stump(15, 10, 1, -1, 0, 0));
      load_cascade(single, 1);
    end

    // main: runs left of a run that starts two pixels on, the edge lamp and a lamp of one line
    edge_frame = new(64, 24);
    edge_frame.add(ShapeRect, 0, 1, 2, 5, ColourDeepRed);
    edge_frame.add(ShapeRect, 3, 7, 6, 9, ColourDeepRed);
    edge_frame.add(ShapeRect, 8, 9, 12, 15, ColourDeepRed);
    edge_frame.add(ShapeRect, 11, 15, 16, 19, ColourDeepRed);
    edge_frame.lamp(24, 1, 4, ColourEdgeRed, 3);
    edge_frame.add(ShapeRect, 56, 58, 16, 16, ColourDeepRed);
    edge_frame.add(ShapeRect, 32, 50, 23, 23, ColourGreen);

    // tele: 54 specks and two squares that take labels 54 and 55 of chain 3
    label_frame = new(232, 6);
    for (int i = 0; i < 54; i++) label_frame.add(ShapeRect, 4 * i, 4 * i + 2, 0, 2, ColourGreen);
    label_frame.add(ShapeRect, 216, 219, 0, 3, ColourGreen);
    label_frame.add(ShapeRect, 221, 224, 0, 3, ColourGreen);

    next_frame = new(64, 16);
    next_frame.add(ShapeRect, 36, 47, 0, 5, ColourGreen);

    // hold the last lines back, to give the lamp of one line time to reach the verifier
    $display("bench: edge colours, runs at x = 0 and 56 labels");
    for (int y = 0; y < edge_frame.height; y++) begin
      drive_line(0, edge_frame, y, y == 0, y == edge_frame.height - 1, FaultNone, (y >= 19 && y <= 21) ? 300 : -1);
      if (y < label_frame.height) drive_line(1, label_frame, y, y == 0, y == label_frame.height - 1);
    end
    $display("bench: eroded frame after a frame that ended with a set line");
    drive_frames(next_frame, null);
    drain();
    check_counters();
  endtask

  // marks out of order, then normal frames with full detection
  task automatic test_marks();
    tld_frame leak_frame;
    tld_frame main_frame;
    tld_frame tele_frame;
    valid_gap_percent = 5;
    configure();
    leak_frame = new(64, 8);
    leak_frame.add(ShapeStripes, 0, 63, 1, 7, ColourRedHalo, 2, 1);
    leak_frame.lamp(40, 1, 6, ColourGreen, 1);
    main_frame = new(64, 12);
    main_frame.lamp(4, 3, 6, ColourRed, 3);
    main_frame.lamp(40, 3, 6, ColourAmber, 3);
    tele_frame = new(64, 12);
    tele_frame.lamp(20, 3, 6, ColourGreen, 3);
    drive_frames(main_frame, tele_frame);
    test_abandoned_labels(main_frame, tele_frame);
    test_abandoned_update();

    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 2; s++) begin
        // pix_sol inside a line
        for (int y = 0; y < 4; y++) drive_line(s, leak_frame, y, y == 0, 0, (y == 3) ? FaultSolInside : FaultNone);
        // a line shorter than 64 pixels
        for (int y = 0; y < 5; y++) drive_line(s, leak_frame, y, y == 0, 0, (y == 4) ? FaultShortLine : FaultNone);
        // a line longer than 3840 pixels
        if (round == 0 && s == 0) begin
          for (int y = 0; y < 4; y++) drive_line(s, leak_frame, y, y == 0, 0, (y == 3) ? FaultLongLine : FaultNone);
        end
        // a line that starts too soon after the last one
        for (int y = 0; y < 5; y++) drive_line(s, leak_frame, y, y == 0, 0, FaultNone, (y == 3) ? 9 : 16);
        // a new frame while the last one is open, which is no error
        for (int y = 0; y < 6; y++) drive_line(s, leak_frame, y, y == 0, 0);
        drive_idle(20);
      end
    end

    for (int f = 0; f < 2; f++) drive_frames(main_frame, tele_frame);
    drain();
    check_counters();
  endtask

  // a frame abandoned while its candidates wait for rows below the last complete one
  // The lamps close after line 9 and their rectangles reach strip row 5, but the short line 12
  // abandons the frame with rows 0 to 2 complete. The frame's update must follow without a
  // further pix_sof of the stream, as it does after pix_eof.
  task automatic test_abandoned_update();
    tld_frame tall_frame;
    int records_before;
    tall_frame = new(64, 40);
    tall_frame.lamp(4, 3, 6, ColourRed, 3);
    tall_frame.lamp(40, 3, 6, ColourAmber, 3);
    drain();
    drive_idle(1000);
    records_before = records_seen[0];
    for (int y = 0; y < 13; y++) begin
      drive_line(0, tall_frame, y, y == 0, 0, (y == 12) ? FaultShortLine : FaultNone);
    end
    drive_idle(2000);
    if (records_seen[0] == records_before) begin
      fail("no record of the abandoned main frame arrived within 2000 cycles");
    end else begin
      $display("bench: %0d records of the abandoned main frame arrived", records_seen[0] - records_before);
    end
  endtask

  // two frames in a row abandoned with a green lamp open
  // The frames have opposite frame tags, and each must discard its open labels. A label left
  // open would close in a later frame as a chain 3 candidate over the red lamp at x = 4 and
  // change that lamp's record. The short line 11 leaves strip rows 0 and 1 complete, so such a
  // candidate can still be judged. Main has had no loose frame yet, so its records are checked.
  task automatic test_abandoned_labels(tld_frame main_frame, tld_frame tele_frame);
    tld_frame open_frame;
    open_frame = new(64, 12);
    open_frame.lamp(4, 1, 10, ColourGreen, 1);
    for (int f = 0; f < 2; f++) begin
      for (int y = 0; y < 12; y++) drive_line(0, open_frame, y, y == 0, 0, (y == 11) ? FaultShortLine : FaultNone);
    end
    for (int f = 0; f < 2; f++) drive_frames(main_frame, tele_frame);
  endtask

  // short lines after full lines, with a closing backlog
  task automatic test_shortlines();
    tld_frame main_frame;
    tld_frame tele_frame;
    configure();
    main_frame = new(3840, 24);
    main_frame.full_lines = 2;
    main_frame.short_width = 64;
    for (int i = 0; i < 110; i++) main_frame.add(ShapeRect, 10 + 34 * i, 11 + 34 * i, 0, 1, ColourRedHalo);
    main_frame.lamp(20, 5, 6, ColourRed, 3);
    main_frame.lamp(40, 14, 6, ColourAmber, 3);
    main_frame.decoy(1000, 0, 2, ColourAmber);
    tele_frame = new(3840, 24);
    tele_frame.full_lines = 2;
    tele_frame.short_width = 64;
    for (int i = 0; i < 100; i++) tele_frame.add(ShapeRect, 40 + 37 * i, 41 + 37 * i, 1, 1, ColourRedHalo);
    tele_frame.decoy(1200, 0, 3, ColourRed);
    tele_frame.lamp(30, 6, 6, ColourGreen, 3);
    drive_frames(main_frame, tele_frame);
    drain();
    check_counters();
  endtask

  // cascade and band reload in mid-traffic
  task automatic test_reload();
    tld_frame main_frame;
    tld_frame tele_frame;
    valid_gap_percent = 10;
    configure();
    main_frame = new(64, 10);
    main_frame.lamp(4, 3, 6, ColourRed, 3);
    main_frame.lamp(24, 3, 8, ColourAmber, 3);
    main_frame.lamp(48, 3, 6, ColourGreen, 3);
    tele_frame = new(64, 10);
    tele_frame.lamp(10, 3, 6, ColourAmber, 3);
    tele_frame.lamp(40, 3, 6, ColourRed, 3);
    drive_frames(main_frame, tele_frame);
    fork
      begin
        for (int f = 0; f < 5; f++) drive_frames(main_frame, tele_frame);
      end
      begin
        // new cascade while candidates arrive
        wait (lines_driven >= 20 + 4);
        $display("bench: cascade load requested after line %0d, cycle %0d", lines_driven, cycle);
        reg_write(16'h0001, 32'h1);
        reg_check(16'h0001, "CONTROL");
        begin
          bit [31:0] status;
          reg_read(16'h0002, status);
          if (!status[0]) fail($sformatf("STATUS reads %08h during a cascade load", status));
        end
        foreach (cascade_b[i]) begin
          reg_write(16'h1000 + 16'(2 * i), cascade_b[i][31:0]);
          reg_write(16'h1001 + 16'(2 * i), cascade_b[i][63:32]);
        end
        reg_write(16'h1001 + 16'(2 * cascade_b.size()), 32'h0000_0123);
        reg_check(16'h1000 + 16'(2 * cascade_b.size()), "stump low word from the staging register");
        reg_check(16'h1001 + 16'(2 * cascade_b.size()), "stump high word");
        reg_check(16'h1002, "stump 1 low word");

        // Write the upper bank in this load too. The load then ends near the second tele pix_sof
        // after frame 0, so tele candidates still queued when it began may expire.
        test_stump_banks();
        reg_write(16'h0013, cascade_b.size());
        reg_write(16'h0001, 32'h0);
        $display("bench: cascade load cleared after line %0d, cycle %0d", lines_driven, cycle);
        reg_check(16'h1002, "stump word outside a load");
        reg_write(16'h1000, 32'hFFFF_FFFF);
        reg_write(16'h1001, 32'hFFFF_FFFF);
        reg_write(16'h0013, 32'h7);

        // new band for chain 2 and a first band for chain 7, in mid-frame
        wait (lines_driven % 20 == 3);
        set_band(2, chroma_box(140, 175, 80, 110), chroma_box(125, 190, 70, 120), size_limits(7, 255, 2, 255),
                 band_control(30, 1, 0));
        reg_check(16'h0123, "BAND_CONTROL 2");
        set_band(7, chroma_box(0, 30, 120, 160), chroma_box(0, 50, 100, 180), size_limits(2, 255, 2, 255),
                 band_control(30, 1, 0));
      end
    join
    test_band_sof(main_frame, tele_frame);
    drain();
    reg_check(16'h0123, "BAND_CONTROL 2");
    reg_check(16'h0013, "CASCADE_LENGTH");
    check_counters();
  endtask

  // stump 300 written before stump 44, which shares its word in the other bank
  task automatic test_stump_banks();
    reg_write(16'h1000 + 16'(2 * 300), 32'h5A0C_3F7B);
    reg_write(16'h1001 + 16'(2 * 300), 32'h0000_0A5C);
    reg_write(16'h1000 + 16'(2 * 44), 32'h0000_0001);
    reg_write(16'h1001 + 16'(2 * 44), 32'h0000_0002);
    reg_check(16'h1000 + 16'(2 * 300), "stump 300 low word");
    reg_check(16'h1001 + 16'(2 * 300), "stump 300 high word");
    reg_check(16'h1000 + 16'(2 * 44), "stump 44 low word");
  endtask

  // a pix_sof between two band writes, then a band write behind a pending commit
  // Chain 3 turns from green to amber. With its new strong box and its old weak box, a frame
  // would lose the green lamps and find the amber ones, as the whole new band does.
  task automatic test_band_sof(tld_frame main_frame, tld_frame tele_frame);
    int base;
    longint strong_done;
    longint commit_done;
    bit [31:0] unused;
    base = lines_driven;
    fork
      begin
        for (int f = 0; f < 4; f++) drive_frames(main_frame, tele_frame);
      end
      begin
        // strong box before the next frame starts, the rest after
        wait (lines_driven >= base + 17);
        reg_write(16'h0130, chroma_box(140, 175, 80, 110));
        strong_done = cycle;
        wait (lines_driven >= base + 22);
        if (model.last_sof_cycle[0] <= strong_done || model.last_sof_cycle[1] <= strong_done) begin
          fail("bench sequence: no pix_sof of both streams between the strong and weak band writes");
        end
        reg_write(16'h0131, chroma_box(125, 190, 70, 120));
        reg_write(16'h0132, size_limits(2, 255, 2, 255));
        reg_write(16'h0133, band_control(30, 1, 0));
        commit_done = cycle;
        reg_check(16'h0133, "BAND_CONTROL 3 with its commit pending");

        // a write that must wait until both streams took the band
        if (model.last_sof_cycle[0] > commit_done || model.last_sof_cycle[1] > commit_done) begin
          fail("bench sequence: a pix_sof came before the band write behind the commit");
        end
        reg_access(1'b1, 16'h0132, size_limits(7, 255, 2, 255), unused);
        if (model.last_sof_cycle[0] <= commit_done || model.last_sof_cycle[1] <= commit_done) begin
          fail($sformatf("a band write while a commit was pending completed at cycle %0d, before both streams took the band (pix_sof at %0d and %0d, commit at %0d)",
                         cycle, model.last_sof_cycle[0], model.last_sof_cycle[1], commit_done));
        end else begin
          $display("bench: band write behind the commit completed %0d cycles after the tele pix_sof",
                   cycle - model.last_sof_cycle[1]);
        end
        reg_check(16'h0133, "BAND_CONTROL 3 after both streams took the band");
        reg_check(16'h0132, "BAND_LIMITS 3 staged behind the commit");
      end
    join
  endtask

  // 64 lamps per stream and one more
  task automatic test_lamps64();
    tld_frame full_frame;
    tld_frame extra_frame;
    configure(0, 1);
    full_frame = new(128, 32);
    full_frame.background = ColourHousing;
    for (int i = 0; i < 64; i++) begin
      full_frame.add(ShapeDisc, 2 + 16 * (i % 8), 4 + 16 * (i % 8), 4 * (i / 8), 4 * (i / 8) + 2, ColourRed);
    end
    extra_frame = new(128, 32);
    extra_frame.background = ColourHousing;
    extra_frame.shapes = full_frame.shapes;
    extra_frame.add(ShapeRect, 8, 10, 0, 2, ColourRed);
    drive_frames(full_frame, full_frame);
    drive_frames(extra_frame, extra_frame);
    drain();
    check_counters();
    test_held_update();
  endtask

  // tracker thresholds written while lamp_ready holds a frame update of 64 lamps
  // Every lamp goes unseen, so its mean falls to 191, between the on threshold of 200 and the
  // off threshold. A frame update reads its settings once, so the off threshold raised to 255
  // during the update turns the lamps off only from the next frame on.
  task automatic test_held_update();
    int waited;
    reg_write(16'h0011, 32'hC040_40C8);
    ready_mode = ReadyLow;
    drive_frames(empty_scene(64, 1), null);
    waited = 0;
    while (lamp_valid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (lamp_valid !== 1'b1) fail("no lamp record was offered for the held frame update");
    repeat (200) @(posedge clk);

    // have the model end the frame before the write, as the block did
    void'(board.outstanding());
    $display("bench: off threshold raised while the frame update is held");
    reg_write(16'h0011, 32'hC040_FFC8);
    drain();
    reg_check(16'h0011, "TRACK_THRESH");
    check_counters();
  endtask

  // flashing amber, a one-frame PWM dropout and a real change
  task automatic test_flash();
    valid_gap_percent = 5;
    configure();
    for (int f = 0; f < 12; f++) begin
      tld_frame main_frame;
      tld_frame tele_frame;
      main_frame = new(64, 10);
      tele_frame = new(64, 10);
      if (f % 2 == 0) main_frame.lamp(4, 3, 6, ColourAmber, 3);
      else main_frame.add(ShapeRect, 1, 12, 0, 9, ColourHousing);
      if (f != 5) main_frame.lamp(24, 3, 6, ColourRed, 3);
      else main_frame.add(ShapeRect, 21, 32, 0, 9, ColourHousing);
      if (f < 3) main_frame.lamp(44, 3, 6, ColourGreen, 3);
      else main_frame.add(ShapeRect, 41, 52, 0, 9, ColourHousing);
      if (f != 3 && f != 9) tele_frame.lamp(4, 3, 6, ColourGreen, 3);
      else tele_frame.add(ShapeRect, 1, 12, 0, 9, ColourHousing);
      if (f % 3 != 1) tele_frame.lamp(24, 3, 6, ColourAmber, 3);
      else tele_frame.add(ShapeRect, 21, 32, 0, 9, ColourHousing);
      if (f >= 6) tele_frame.lamp(44, 3, 6, ColourRed, 3);
      drive_frames(main_frame, tele_frame);
    end
    drain();
    check_counters();
    test_freed_pace();
    test_tall_lamp();
  endtask

  // a lamp freed between two lamps that stay, with lamp_ready high
  // The three lamps close in row order, so they take three rising numbers of the main stream.
  // With the unseen limit at 0 the middle one is freed at the next frame end, which lengthens
  // the gap between the records of the other two by the cycles of a freed lamp.
  task automatic test_freed_pace();
    tld_frame three_frame;
    tld_frame two_frame;
    $display("bench: a lamp freed between two others");
    reg_write(16'h0010, 32'h0000_0042);
    three_frame = new(64, 26);
    three_frame.lamp(14, 2, 6, ColourRed, 3);
    three_frame.lamp(34, 10, 6, ColourRed, 3);
    three_frame.lamp(54, 18, 6, ColourRed, 3);
    two_frame = new(64, 26);
    two_frame.lamp(14, 2, 6, ColourRed, 3);
    two_frame.add(ShapeRect, 31, 42, 7, 18, ColourHousing);
    two_frame.lamp(54, 18, 6, ColourRed, 3);
    drive_frames(three_frame, null);
    drive_frames(two_frame, null);
    drain();
  endtask

  // a tracked lamp that grows taller than the strip holds, and such a lamp never tracked
  // The large lamp's rectangle spans 33 strip rows, so its candidates are always unverified. The
  // unseen limit is lowered to 0, so a lamp left unseen would be freed at once.
  task automatic test_tall_lamp();
    tld_frame small_frame;
    tld_frame large_frame;
    tld_frame blank_frame;
    valid_gap_percent = 0;
    reg_write(16'h0010, 32'h0000_0042);
    small_frame = new(64, 84);
    small_frame.lamp(22, 44, 20, ColourRed, 4);
    large_frame = new(64, 129);
    large_frame.lamp(10, 44, 44, ColourRed, 4);
    blank_frame = new(64, 4);
    drive_frames(small_frame, blank_frame);
    $display("bench: the main lamp grows beyond the strip, a tele lamp of that size appears");
    drive_frames(large_frame, large_frame);
    drive_frames(large_frame, blank_frame);
    drain();
    check_counters();
  endtask

  // test sequence
  initial begin
    cascade_a.push_back(stump(0, 10, 64, -64, 0, 0));
    cascade_a.push_back(stump(3, 10, 64, -64, 0, 0));
    cascade_a.push_back(stump(12, 10, 64, -64, 0, 0));
    cascade_a.push_back(stump(15, 10, 64, -64, 1, 0));
    cascade_a.push_back(stump(5, 12, -100, 100, 0, 0));
    cascade_a.push_back(stump(10, 12, -100, 100, 1, 0));
    cascade_b.push_back(stump(0, 10, 40, -80, 0, 0));
    cascade_b.push_back(stump(3, 10, 40, -80, 0, 0));
    cascade_b.push_back(stump(12, 10, 40, -80, 0, 0));
    cascade_b.push_back(stump(15, 10, 40, -80, 1, -100));
    cascade_b.push_back(stump(5, 12, -70, 90, 0, 0));
    cascade_b.push_back(stump(6, 12, -20, 30, 0, 0));
    cascade_b.push_back(stump(10, 12, -70, 90, 0, -50));
    #0.01;
    start_up();
    case (test_name)
      "workload":   test_workload();
      "lastlines":  test_lastlines();
      "runs":       test_runs();
      "overflow":   test_overflow();
      "resets":     test_resets();
      "ready":      test_ready();
      "held_frames": ;
      "shapes":     test_shapes();
      "marks":      test_marks();
      "shortlines": test_shortlines();
      "reload":     test_reload();
      "lamps64":    test_lamps64();
      "flash":      test_flash();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // The ready run goes on with frames held past the bound, after a core reset. The bench
    // may hold no more than twelve runs, so this case has no run of its own.
    if (test_name == "ready") begin
      $display("bench: %0d records received and %0d matched before the held frames", board.received, board.matched);
      $display("bench: core reset before the held frames");
      core_reset_pulse(8);
    end
    if (test_name == "ready" || test_name == "held_frames") test_held_frames();
    board.finish();
    $display("bench: %0d records received, %0d matched, %0d predicted; %0d candidates, %0d verified, %0d rejected",
             board.received, board.matched, model.record_count, model.candidate_count,
             model.verified_count, model.rejected_count);
    $display("bench: %0d record gaps checked for the frame update pace, %0d of them across freed lamps",
             board.paces_checked, board.paces_freed);
    $display("bench: %0d register accesses, %0d lines, %0d cycles", accesses, lines_driven, cycle);
    if (random_timing) $display("bench: random timing");
    else $display("bench: fixed timing");
    finish_run();
  end

endmodule

// Ephraim-TLD big blob testbench
`timescale 1ns/1ps

module ephraim_tld_big_blob_tb;
  import tld_model_pkg::*;
  import tld_scene_pkg::*;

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

  localparam real RegisterPeriodNs = 4.0;
  localparam real PortDelayNs = 1.8;
  localparam real PixelDelayNs = 0.28;

  // The blob holds exactly 2^21 strong pixels (546 full lines and 512 pixels of line 546), so
  // its label's strong sum sets bit 21. Its box exceeds the largest size limit, so it must never
  // become a candidate.
  localparam int BlobWidth = 3840;
  localparam int BlobLines = 546;
  localparam int BlobTail = 512;

  real           period_ns;
  int            errors = 0;
  bit            finished = 0;
  longint        cycle = 0;
  int            accesses = 0;
  int            lines_driven = 0;
  longint        records_seen = 0;
  tld_model      model;
  tld_scoreboard board;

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
    lamp_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.689;
  end

  // core clock
  initial begin
    int period_ps;
    #0.001;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 0;
    end
  end

  // register clock
  initial begin
    #1.237;
    forever begin
      #(RegisterPeriodNs / 2.0) reg_clk = 1;
      #(RegisterPeriodNs / 2.0) reg_clk = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR: [%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (board != null) errors += board.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(3.0e6);
    fail("watchdog: the run did not end within 3 ms");
    finish_run();
  end

  // cycle count and model feed
  always @(posedge clk) begin
    cycle++;
    if (pix_valid && rst_n && model != null) begin
      model.pixel(cycle, pix_stream, pix_data, pix_sol, pix_eol, pix_sof, pix_eof);
    end
  end

  // lamp records, with lamp_ready always high
  longint ready_high_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && board != null) begin
      if (lamp_valid !== 1'b0 && lamp_valid !== 1'b1) fail("lamp_valid is unknown");
      if (lamp_valid === 1'b1) begin
        records_seen++;
        board.record(lamp_data, cycle, ready_high_cycles);
      end
      ready_high_cycles++;
    end
  end

  // host capture, at the port's output delay
  logic        host_ack;
  logic [31:0] host_rdata;

  always @(posedge reg_clk) begin
    #(RegisterPeriodNs - PortDelayNs);
    host_ack = reg_ack;
    host_rdata = reg_rdata;
  end

  task automatic host_launch();
    @(posedge reg_clk);
    #(PortDelayNs);
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    longint request_cycle;
    int waited;
    host_launch();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    request_cycle = cycle;

    waited = 0;
    do begin
      host_launch();
      waited++;
    end while (host_ack !== 1'b1 && waited < 2000);
    if (host_ack !== 1'b1) fail($sformatf("register access to %04h got no reg_ack", address));
    read_data = host_rdata;
    if (write && model != null) model.reg_write(cycle, address, data, request_cycle);

    reg_req = 1'b0;
    waited = 0;
    do begin
      host_launch();
      waited++;
    end while (host_ack === 1'b1 && waited < 2000);
    if (host_ack === 1'b1) fail($sformatf("reg_ack stayed high after reg_req fell (address %04h)", address));
    accesses++;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(bit [15:0] address, string name);
    bit [31:0] data;
    bit [31:0] expected;
    reg_access(1'b0, address, '0, data);
    if (!model.reg_read(address, expected)) begin
      $display("bench: register %s reads %08h (not predicted)", name, data);
    end else if (data !== expected) begin
      fail($sformatf("register %s (%04h) reads %08h, expected %08h", name, address, data, expected));
    end else begin
      $display("bench: register %s reads %08h", name, data);
    end
  endtask

  // pixel pins, driven at the pixel port's input delay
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

  task automatic drive_line(bit stream, tld_frame frame, int y);
    for (int x = 0; x < frame.width; x++) begin
      @(posedge clk);
      #(PixelDelayNs);
      pix_valid <= 1'b1;
      pix_data <= frame.pixel(x, y);
      pix_stream <= stream;
      pix_sol <= (x == 0);
      pix_eol <= (x == frame.width - 1);
      pix_sof <= (x == 0 && y == 0);
      pix_eof <= (x == frame.width - 1 && y == frame.height - 1);
    end
    lines_driven++;
    drive_idle(16);
  endtask

  // lines of both streams, alternating
  task automatic drive_frames(tld_frame main_frame, tld_frame tele_frame);
    int height;
    height = (main_frame.height > tele_frame.height) ? main_frame.height : tele_frame.height;
    for (int y = 0; y < height; y++) begin
      if (y < main_frame.height) drive_line(0, main_frame, y);
      if (y < tele_frame.height) drive_line(1, tele_frame, y);
      if (y % 128 == 127) $display("bench: line %0d of the main frame, cycle %0d", y + 1, cycle);
    end
  endtask

  // wait until every predicted record has arrived
  task automatic drain();
    int waited;
    waited = 0;
    do begin
      while (board.outstanding() != 0 && waited < 60000) begin
        repeat (200) @(posedge clk);
        waited += 200;
      end
      repeat (800) @(posedge clk);
    end while (board.settle() && waited < 60000);
    if (board.outstanding() != 0) fail($sformatf("%0d predicted records did not arrive", board.outstanding()));
  endtask

  // test sequence
  initial begin
    bit [31:0] id;
    tld_frame blob_frame;
    tld_frame lamp_frame;
    tld_frame tele_frame;
    #0.01;

    // release both resets and find the chain count
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    reg_access(1'b0, 16'h0000, '0, id);
    if (id[31:8] != 24'h7E1D00) fail($sformatf("ID reads %08h", id));
    $display("bench: big blob, period %0.3f ns, %0d chains", period_ns, id[7:0]);
    model = new(id[7:0]);
    board = new(model);

    // red band on chain 0 alone, the widest size limits, no cascade
    reg_write(16'h0100, 32'h2D00_FFBE);
    reg_write(16'h0101, 32'h4600_FF96);
    reg_write(16'h0102, 32'hFF02_FF02);
    reg_write(16'h0103, 32'h8000_011E);
    reg_write(16'h0010, 32'h0000_0842);
    reg_write(16'h0012, 32'h0000_0015);
    drive_idle(200);

    // the blob on main, a lamp on tele during its first lines
    blob_frame = new(BlobWidth, BlobLines + 1);
    blob_frame.add(ShapeRect, 0, BlobWidth - 1, 0, BlobLines - 1, ColourRed);
    blob_frame.add(ShapeRect, 0, BlobTail - 1, BlobLines, BlobLines, ColourRed);
    tele_frame = new(64, 12);
    tele_frame.lamp(20, 3, 6, ColourRed, 3);
    $display("bench: blob of %0d strong pixels, box %0d by %0d", BlobWidth * BlobLines + BlobTail, BlobWidth,
             BlobLines + 1);
    drive_frames(blob_frame, tele_frame);

    // a lamp on each stream after the blob has closed
    lamp_frame = new(64, 12);
    lamp_frame.lamp(4, 3, 6, ColourRed, 3);
    drive_frames(lamp_frame, tele_frame);
    drain();

    reg_check(16'h0004, "CAND_DROPS");
    reg_check(16'h0005, "RUN_DROPS");
    reg_check(16'h0006, "UNVERIFIED");
    board.finish();
    $display("bench: %0d records received, %0d matched, %0d predicted; %0d candidates",
             board.received, board.matched, model.record_count, model.candidate_count);
    $display("bench: %0d register accesses, %0d lines, %0d cycles", accesses, lines_driven, cycle);
    finish_run();
  end

endmodule

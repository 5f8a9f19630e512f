// Four-state check after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real ClockPeriod = 0.689;
  localparam real RegisterPeriod = 4.0;
  localparam int LineLength = 64;
  localparam int FrameLines = 16;
  localparam int LineGap = 20;
  localparam int Frames = 2;
  localparam int SettleCycles = 4000;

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

  int unknown_count;
  int core_checks;
  int register_checks;
  int records;
  int accesses;
  bit core_watch;
  bit register_watch;

  ephraim_tld dut (.*);

  // Report the first few unknowns and count the rest
  task automatic unknown(string what);
    if (unknown_count < 10) begin
      $display("FAIL: %s unknown at %t", what, $realtime);
    end
    unknown_count++;
  endtask

  // Run the clocks
  initial begin
    clk = 1'b0;
    forever #(ClockPeriod / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(RegisterPeriod / 2) reg_clk = ~reg_clk;
  end

  // Watch the core outputs from the fourth clk edge of the reset on
  // lamp_valid must be low from the second clk edge after rst_n falls, so it is checked during the reset too.
  initial begin
    core_watch = 0;
    repeat (4) @(posedge clk);
    core_watch = 1;
  end

  initial begin
    register_watch = 0;
    repeat (4) @(posedge reg_clk);
    register_watch = 1;
  end

  always @(negedge clk) begin
    if (core_watch) begin
      core_checks++;
      if ($isunknown(lamp_valid)) begin
        unknown("lamp_valid");
      end else if (lamp_valid && $isunknown(lamp_data)) begin
        unknown("lamp_data with lamp_valid high");
      end
      if (lamp_valid === 1'b1 && lamp_ready === 1'b1 && !$isunknown(lamp_data)) begin
        $display("four-state: record stream %0d lamp %0d frame %0d box x %0d..%0d y %0d..%0d state %0d",
                 lamp_data[127], lamp_data[126:121], lamp_data[120:105], lamp_data[104:93], lamp_data[92:81],
                 lamp_data[80:69], lamp_data[68:57], lamp_data[46:45]);
        records++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_watch) begin
      register_checks++;
      if ($isunknown(reg_ack)) begin
        unknown("reg_ack");
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        unknown("reg_rdata with reg_ack high");
      end
    end
  end

  // Make one register access and return the read data
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) begin
        $display("FAIL: no reg_ack for address %04h", address);
        $fatal(1, "register access hung");
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack === 1'b1);
    accesses++;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // Drive one frame of stream 0 with a red square on a dark grey ground
  task automatic drive_frame();
    for (int y = 0; y < FrameLines; y++) begin
      for (int x = 0; x < LineLength; x++) begin
        @(posedge clk);
        pix_valid <= 1'b1;
        pix_stream <= 1'b0;
        pix_sol <= (x == 0);
        pix_eol <= (x == LineLength - 1);
        pix_sof <= (x == 0 && y == 0);
        pix_eof <= (x == LineLength - 1 && y == FrameLines - 1);
        if (x >= 20 && x < 28 && y >= 4 && y < 12) begin
          pix_data <= {10'd1000, 10'd100, 10'd100};
        end else begin
          pix_data <= {10'd50, 10'd50, 10'd50};
        end
      end
      repeat (LineGap) begin
        @(posedge clk);
        pix_valid <= 1'b0;
        pix_sol <= 1'b0;
        pix_eol <= 1'b0;
        pix_sof <= 1'b0;
        pix_eof <= 1'b0;
      end
    end
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] config_word;
    unknown_count = 0;
    core_checks = 0;
    register_checks = 0;
    records = 0;
    accesses = 0;
    $timeformat(-9, 1, " ns", 0);

    // Hold every input known and both resets asserted from an unknown start
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_stream = 1'b0;
    pix_sol = 1'b0;
    pix_eol = 1'b0;
    pix_sof = 1'b0;
    pix_eof = 1'b0;
    lamp_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Release both resets after eight register clock cycles
    repeat (8) @(negedge reg_clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("four-state: resets released at %t", $realtime);
    repeat (8) @(posedge reg_clk);

    // Configure chain 0 for red, the tracker, and an empty cascade
    reg_write(16'h0100, {8'd45, 8'd0, 8'd255, 8'd190});
    reg_write(16'h0101, {8'd70, 8'd0, 8'd255, 8'd150});
    reg_write(16'h0102, {8'd255, 8'd2, 8'd255, 8'd2});
    reg_write(16'h0103, {1'b1, 21'b0, 1'b0, 1'b1, 8'd30});
    reg_write(16'h0010, 32'h0000_0842);
    reg_write(16'h0012, 32'h0000_0015);
    reg_write(16'h0001, 32'h1);
    reg_write(16'h0013, 32'h0);
    reg_write(16'h0001, 32'h0);
    $display("four-state: %0d register writes done at %t", accesses, $realtime);

    // Send the frames and let the tracker run each frame end
    for (int frame = 0; frame < Frames; frame++) begin
      drive_frame();
      $display("four-state: frame %0d sent at %t", frame, $realtime);
      repeat (SettleCycles) @(posedge clk);
      if (records <= frame) begin
        $display("FAIL: no lamp record after frame %0d, so its frame end is not seen to run", frame);
        unknown_count++;
      end
    end

    // Read back a register and the ID
    reg_access(1'b0, 16'h0010, '0, config_word);
    reg_access(1'b0, 16'h0000, '0, id);
    $display("four-state: TRACK_CONFIG reads %h, ID reads %h", config_word, id);
    if (config_word !== 32'h0000_0842 || id[31:8] !== 24'h7E1D00) begin
      $display("FAIL: register read back wrong");
      unknown_count++;
    end

    $display("four-state: %0d core cycles and %0d register cycles checked, %0d records, %0d accesses",
             core_checks, register_checks, records, accesses);
    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS: no unknown control output after reset");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown or wrong values, or missing records", unknown_count);
    $fatal(1, "unknown control output");
  end

endmodule

// Register interface testbench with both clocks and resets
`timescale 1ps / 1ps

module tb_regif
  import tld_pkg::*;
;

  localparam int CHAINS = 8;
  localparam int CorePeriod = 689;
  localparam int RegPeriod = 4000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_pin_rst_n = 1'b0;
  logic reg_pin_rst_n = 1'b0;

  always #(CorePeriod / 2) clk = ~clk;

  initial begin
    #1234;
    forever #(RegPeriod / 2) reg_clk = ~reg_clk;
  end

  // resets as the top releases them
  logic core_sync_rst_n;
  logic reg_sync_rst_n;
  logic unit_rst_n;

  tld_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (core_pin_rst_n),
    .sync_rst_n  (core_sync_rst_n)
  );

  tld_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_pin_rst_n),
    .sync_rst_n  (reg_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    unit_rst_n <= core_sync_rst_n;
  end

  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              cfg_req;
  logic              cfg_we;
  logic [15:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              target_done;
  logic [31:0]       target_rdata;
  logic [1:0]        mark_error = '0;
  logic [1:0]        frame_drop = '0;
  logic [1:0]        frame_open = '0;
  logic [1:0]        cand_drop = '0;
  logic [CHAINS-1:0] run_drop = '0;
  logic              unverified = 1'b0;
  logic              track_drop = 1'b0;
  logic              load_active = 1'b0;

  tld_regif #(
    .CHAINS (CHAINS)
  ) dut (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_sync_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .target_done  (target_done),
    .target_rdata (target_rdata),
    .mark_error   (mark_error),
    .frame_drop   (frame_drop),
    .frame_open   (frame_open),
    .cand_drop    (cand_drop),
    .run_drop     (run_drop),
    .unverified   (unverified),
    .track_drop   (track_drop),
    .load_active  (load_active)
  );

  int errors = 0;

  // target model: the registers that other units own
  logic [31:0] target_value [logic [15:0]];
  int          performed [logic [15:0]];
  int          slow_delay = 3;
  logic        busy = 1'b0;
  int          countdown = 0;
  logic [15:0] pending_addr;
  logic        pending_we;
  logic [31:0] pending_wdata;

  function automatic bit target_owned(logic [15:0] address);
    if (address == AddrControl || address == AddrTrackConfig || address == AddrTrackThresh
        || address == AddrVerifyRect || address == AddrCascadeLength) begin
      return 1;
    end
    if (address[15:8] == 8'h01 && address[7:4] < CHAINS && address[3:2] == 2'b00) begin
      return 1;
    end
    return address[15:10] == 6'b000100;
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] address);
    if (address == AddrTrackConfig) return TrackConfigReset;
    if (address == AddrTrackThresh) return TrackThreshReset;
    return '0;
  endfunction

  // a core reset clears every target register but the stumps
  function automatic void clear_targets();
    logic [15:0] address;
    if (target_value.first(address)) begin
      do begin
        if (address[15:12] != 4'h1) begin
          target_value[address] = reset_value(address);
        end
      end while (target_value.next(address));
    end
  endfunction

  function automatic logic [31:0] value_of(logic [15:0] address);
    if (target_value.exists(address)) return target_value[address];
    return reset_value(address);
  endfunction

  always @(posedge clk) begin
    target_done  <= 1'b0;
    target_rdata <= '0;
    if (!unit_rst_n) begin
      busy <= 1'b0;
      clear_targets();
    end else begin
      if (cfg_req) begin
        if (busy) begin
          $display("FAIL: second request while one is open");
          errors++;
        end
        if (target_owned(cfg_addr)) begin
          busy          <= 1'b1;
          pending_addr  <= cfg_addr;
          pending_we    <= cfg_we;
          pending_wdata <= cfg_wdata;
          countdown     <= (cfg_addr == AddrControl) ? slow_delay : 1 + (cfg_addr[8] ? 2 : 0);
        end
      end
      if (busy) begin
        if (cfg_addr != pending_addr || cfg_we != pending_we || cfg_wdata != pending_wdata) begin
          $display("FAIL: access fields changed while open");
          errors++;
        end
        if (countdown > 1) begin
          countdown <= countdown - 1;
        end else begin
          busy        <= 1'b0;
          target_done <= 1'b1;
          if (pending_we) begin
            target_value[pending_addr] = pending_wdata;
          end else begin
            target_rdata <= value_of(pending_addr);
          end
          if (!performed.exists(pending_addr)) performed[pending_addr] = 0;
          performed[pending_addr] = performed[pending_addr] + 1;
        end
      end
    end
  end

  // counter model
  int mark_count [2];
  int drop_count [2];
  int cand_count [2];
  int run_count;
  int unverified_count;
  int track_count;

  function automatic int add_saturated(int count, int step);
    return (count + step > 65535) ? 65535 : count + step;
  endfunction

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      mark_count[0]    = 0;
      mark_count[1]    = 0;
      drop_count[0]    = 0;
      drop_count[1]    = 0;
      cand_count[0]    = 0;
      cand_count[1]    = 0;
      run_count        = 0;
      unverified_count = 0;
      track_count      = 0;
    end else begin
      mark_count[0]    = add_saturated(mark_count[0], int'(mark_error[0]));
      mark_count[1]    = add_saturated(mark_count[1], int'(mark_error[1]));
      drop_count[0]    = add_saturated(drop_count[0], int'(frame_drop[0]));
      drop_count[1]    = add_saturated(drop_count[1], int'(frame_drop[1]));
      cand_count[0]    = add_saturated(cand_count[0], int'(cand_drop[0]));
      cand_count[1]    = add_saturated(cand_count[1], int'(cand_drop[1]));
      run_count        = add_saturated(run_count, $countones(run_drop));
      unverified_count = add_saturated(unverified_count, int'(unverified));
      track_count      = add_saturated(track_count, int'(track_drop));
    end
  end

  function automatic logic [31:0] expected_of(logic [15:0] address);
    case (address)
      AddrId:         return {24'h7E1D00, 8'(CHAINS)};
      AddrStatus:     return {29'd0, frame_open, load_active};
      AddrMarkErrors: return {16'(mark_count[1]), 16'(mark_count[0])};
      AddrCandDrops:  return {16'(cand_count[1]), 16'(cand_count[0])};
      AddrRunDrops:   return {16'd0, 16'(run_count)};
      AddrUnverified: return {16'd0, 16'(unverified_count)};
      AddrTrackDrops: return {16'd0, 16'(track_count)};
      AddrFrameDrops: return {16'(drop_count[1]), 16'(drop_count[0])};
      default:        return target_owned(address) ? value_of(address) : 32'd0;
    endcase
  endfunction

  // port rules seen by the host
  logic        ack_before;
  logic [31:0] rdata_before;
  logic        req_before;
  int          acks = 0;

  always @(posedge reg_clk) begin
    if (reg_sync_rst_n && reg_ack === 1'bx) begin
      $display("FAIL: reg_ack unknown");
      errors++;
    end
    if (reg_ack && !ack_before) begin
      acks++;
      if (!req_before) begin
        $display("FAIL: reg_ack rose without a request");
        errors++;
      end
    end
    if (reg_ack && ack_before && reg_rdata !== rdata_before) begin
      $display("FAIL: reg_rdata changed while reg_ack was high");
      errors++;
    end
    if (!reg_ack && ack_before && req_before && reg_sync_rst_n) begin
      $display("FAIL: reg_ack fell while reg_req was high");
      errors++;
    end
    ack_before   <= reg_ack;
    rdata_before <= reg_rdata;
    req_before   <= reg_req;
  end

  // host side of the four-phase handshake
  task automatic start(bit write, logic [15:0] address, logic [31:0] data);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
  endtask

  task automatic finish(output logic [31:0] data, output bit acknowledged);
    int waited;
    waited = 0;
    acknowledged = 0;
    while (waited < 2000) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acknowledged = 1;
        break;
      end
      waited++;
    end
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    @(negedge reg_clk);
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    bit acknowledged;
    @(negedge reg_clk);
    start(write, address, data);
    finish(result, acknowledged);
    if (!acknowledged) begin
      $display("FAIL: no acknowledge for %h", address);
      errors++;
    end
  endtask

  task automatic write_check(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_check(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    access(1'b0, address, '0, data);
    expected = expected_of(address);
    if (data !== expected) begin
      $display("FAIL: read %h gave %h, expected %h", address, data, expected);
      errors++;
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    core_pin_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    core_pin_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_end();
    while (!unit_rst_n) @(posedge clk);
  endtask

  int count_before;
  logic [31:0] data;
  bit acknowledged;

  initial begin
    repeat (6) @(posedge reg_clk);
    core_pin_rst_n = 1'b1;
    reg_pin_rst_n  = 1'b1;
    repeat (4) @(posedge reg_clk);

    $display("regif: identity, status and unmapped addresses");
    read_check(AddrId);
    frame_open  = 2'b10;
    load_active = 1'b1;
    read_check(AddrStatus);
    frame_open  = 2'b01;
    load_active = 1'b0;
    read_check(AddrStatus);
    for (int i = 0; i < 9; i++) begin
      logic [15:0] address;
      address = (i == 0) ? 16'h0009 : (i == 1) ? 16'h000f : (i == 2) ? 16'h0014 : (i == 3) ? 16'h0104
              : (i == 4) ? 16'h0180 : (i == 5) ? 16'h01f0 : (i == 6) ? 16'h00ff : (i == 7) ? 16'h1400 : 16'hffff;
      write_check(address, 32'hdead_beef);
      read_check(address);
    end

    $display("regif: target registers");
    read_check(AddrTrackConfig);
    read_check(AddrTrackThresh);
    write_check(AddrTrackConfig, 32'h0000_1234);
    read_check(AddrTrackConfig);
    write_check(16'h0173, 32'h7777_0001);
    read_check(16'h0173);
    write_check(16'h1001, 32'h1357_2468);
    read_check(16'h1001);
    slow_delay = 150;
    write_check(AddrControl, 32'h1);
    read_check(AddrControl);
    slow_delay = 3;

    $display("regif: counters");
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      mark_error = 2'($urandom_range(0, 3));
      frame_drop = 2'($urandom_range(0, 3));
      cand_drop  = 2'($urandom_range(0, 3));
      run_drop   = CHAINS'($urandom);
      unverified = 1'($urandom_range(0, 1));
      track_drop = 1'($urandom_range(0, 1));
    end
    @(negedge clk);
    mark_error = '0;
    frame_drop = '0;
    cand_drop  = '0;
    run_drop   = '0;
    unverified = 1'b0;
    track_drop = 1'b0;
    repeat (4) @(posedge clk);
    for (int address = 3; address <= 8; address++) begin
      read_check(16'(address));
    end
    @(negedge clk);
    run_drop = '1;
    repeat (8300) @(negedge clk);
    run_drop = '0;
    repeat (4) @(posedge clk);
    read_check(AddrRunDrops);

    $display("regif: core reset while a slow write waits");
    slow_delay = 100;
    count_before = performed.exists(AddrControl) ? performed[AddrControl] : 0;
    @(negedge reg_clk);
    start(1'b1, AddrControl, 32'h0000_0001);
    repeat (40) @(posedge clk);
    core_reset(6);
    wait_core_reset_end();
    count_before = performed[AddrControl];
    finish(data, acknowledged);
    if (!acknowledged || performed[AddrControl] != count_before + 1) begin
      $display("FAIL: slow write not performed once after the core reset (%0d, %0d)",
               performed[AddrControl] - count_before, acknowledged);
      errors++;
    end
    slow_delay = 3;
    read_check(AddrControl);
    if (drop_count[0] != 0 || drop_count[1] != 0) begin
      $display("FAIL: frame drop model not cleared by the core reset");
      errors++;
    end
    read_check(AddrFrameDrops);

    $display("regif: core reset around the done of an access");
    for (int offset = 0; offset < 48; offset += 3) begin
      write_check(16'h0101, 32'h1111_0000 + offset);
      @(negedge reg_clk);
      start(1'b1, AddrTrackConfig, 32'h0000_0400 + offset);
      while (!cfg_req) @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(4);
      finish(data, acknowledged);
      if (!acknowledged) begin
        $display("FAIL: access lost at offset %0d", offset);
        errors++;
      end
      wait_core_reset_end();
      repeat (40) @(posedge clk);
      data = value_of(AddrTrackConfig);
      if (data != TrackConfigReset && data != 32'h0000_0400 + offset) begin
        $display("FAIL: TRACK_CONFIG %h after a reset at offset %0d", data, offset);
        errors++;
      end
      read_check(AddrTrackConfig);
      read_check(16'h0101);
    end

    $display("regif: reg_ack held high through a core reset");
    @(negedge reg_clk);
    start(1'b0, AddrId, '0);
    while (!reg_ack) @(posedge reg_clk);
    core_reset(20);
    for (int i = 0; i < 10; i++) begin
      @(posedge reg_clk);
      if (!reg_ack) begin
        $display("FAIL: reg_ack cleared by a core reset");
        errors++;
      end
    end
    @(negedge reg_clk);
    reg_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
    read_check(AddrId);

    $display("regif: access in the first cycle after a core reset");
    write_check(AddrVerifyRect, 32'h15);
    @(negedge clk);
    core_pin_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(posedge reg_clk);
    #1;
    core_pin_rst_n = 1'b1;
    @(negedge reg_clk);
    count_before = performed[AddrVerifyRect];
    start(1'b1, AddrVerifyRect, 32'h2a);
    finish(data, acknowledged);
    if (!acknowledged || performed[AddrVerifyRect] != count_before + 1) begin
      $display("FAIL: first access after a core reset not performed once");
      errors++;
    end
    read_check(AddrVerifyRect);

    $display("regif: core reset after an odd and an even number of accesses");
    for (int count = 3; count <= 4; count++) begin
      for (int i = 0; i < count; i++) begin
        write_check(16'h0110 + 16'(i), 32'h100 * count + i);
      end
      core_reset(5);
      wait_core_reset_end();
      for (int i = 0; i < count; i++) begin
        read_check(16'h0110 + 16'(i));
      end
      write_check(16'h0112, 32'hcafe_0000 + count);
      read_check(16'h0112);
      read_check(AddrId);
    end

    $display("regif: register reset while a slow read waits");
    write_check(16'h0121, 32'hbbbb_0001);
    slow_delay = 600;
    write_check(AddrControl, 32'haaaa_0001);
    count_before = performed[AddrControl];
    @(negedge reg_clk);
    start(1'b0, AddrControl, '0);
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_pin_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (2) @(posedge reg_clk);
    #1;
    if (reg_ack !== 1'b0) begin
      $display("FAIL: reg_ack not low in a register reset");
      errors++;
    end
    repeat (4) @(posedge reg_clk);
    #1;
    reg_pin_rst_n = 1'b1;
    @(negedge reg_clk);
    start(1'b0, 16'h0121, '0);
    finish(data, acknowledged);
    if (!acknowledged || data !== 32'hbbbb_0001) begin
      $display("FAIL: request after a register reset got %h", data);
      errors++;
    end
    if (performed[AddrControl] != count_before + 1) begin
      $display("FAIL: abandoned read performed %0d times", performed[AddrControl] - count_before);
      errors++;
    end
    slow_delay = 3;
    read_check(16'h0121);

    $display("regif: register reset right after an acknowledge");
    for (int offset = 0; offset < 6; offset++) begin
      write_check(16'h0131, 32'hcccc_0000 + offset);
      @(negedge reg_clk);
      start(1'b0, 16'h0131, '0);
      while (!reg_ack) @(posedge reg_clk);
      repeat (offset) @(posedge reg_clk);
      #1;
      reg_pin_rst_n = 1'b0;
      reg_req <= 1'b0;
      repeat (4) @(posedge reg_clk);
      #1;
      reg_pin_rst_n = 1'b1;
      @(negedge reg_clk);
      start(1'b0, AddrId, '0);
      finish(data, acknowledged);
      if (!acknowledged || data !== {24'h7E1D00, 8'(CHAINS)}) begin
        $display("FAIL: read after a register reset got %h", data);
        errors++;
      end
    end

    $display("regif: both resets during a slow write");
    slow_delay = 200;
    @(negedge reg_clk);
    start(1'b1, AddrControl, 32'h3);
    repeat (10) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_pin_rst_n  = 1'b0;
    core_pin_rst_n = 1'b0;
    reg_req <= 1'b0;
    repeat (5) @(posedge reg_clk);
    #1;
    reg_pin_rst_n  = 1'b1;
    core_pin_rst_n = 1'b1;
    slow_delay = 3;
    @(negedge reg_clk);
    start(1'b0, AddrTrackThresh, '0);
    finish(data, acknowledged);
    if (!acknowledged || data !== TrackThreshReset) begin
      $display("FAIL: read after both resets got %h", data);
      errors++;
    end
    read_check(AddrControl);

    $display("regif: random accesses");
    for (int i = 0; i < 300; i++) begin
      logic [15:0] address;
      case ($urandom_range(0, 5))
        0: address = 16'($urandom_range(0, 31));
        1: address = 16'h0100 + 16'($urandom_range(0, 255));
        2: address = 16'h1000 + 16'($urandom_range(0, 1100));
        3: address = AddrControl;
        4: address = AddrTrackConfig + 16'($urandom_range(0, 3));
        default: address = 16'($urandom);
      endcase
      slow_delay = $urandom_range(1, 40);
      if ($urandom_range(0, 1) == 0) begin
        write_check(address, $urandom);
      end else begin
        read_check(address);
      end
    end

    repeat (10) @(posedge reg_clk);
    $display("regif: %0d acknowledges", acks);
    if (errors == 0) begin
      $display("PASS: tb_regif");
    end else begin
      $display("FAIL: tb_regif, %0d errors", errors);
    end
    $finish;
  end

endmodule

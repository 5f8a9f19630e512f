// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MarkerBits = 8;
  localparam int CheckedBits = 72;
  localparam real Period = 5.0;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         lamp_valid;
  logic [127:0] lamp_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int length [Chains];
  int parity [Chains];
  int checked [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int shifts [Chains];
  int done_chains;
  int longest;

  ephraim_tld dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (1'b0),
    .pix_data   (30'd0),
    .pix_stream (1'b0),
    .pix_sol    (1'b0),
    .pix_eol    (1'b0),
    .pix_sof    (1'b0),
    .pix_eof    (1'b0),
    .lamp_valid (lamp_valid),
    .lamp_data  (lamp_data),
    .lamp_ready (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Give each chain a marker with its own index, then 0011 repeated
  // The marker makes a chain that is longer or shorter by a multiple of four, or one that
  // reaches another chain's output, show up as a mismatch.
  function automatic logic pattern_bit(int chain, int position);
    logic [MarkerBits-1:0] marker;
    marker = {4'b1101, chain[3:0]};
    if (position < MarkerBits) begin
      return marker[MarkerBits - 1 - position];
    end
    return ((position - MarkerBits) >> 1) & 1;
  endfunction

  // Shift one chain at the falling edge of its clock
  // After n rising edges the last flop holds the bit driven n - length cycles earlier,
  // inverted once per stage and once per inverter on the way.
  task automatic shift_chain(int chain);
    logic expected;
    logic observed;
    int position;
    position = shifts[chain];
    if (position >= length[chain] && checked[chain] < CheckedBits) begin
      expected = pattern_bit(chain, position - length[chain]) ^ parity[chain][0];
      observed = scan_out[chain];
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = checked[chain];
          $display("FAIL: chain %0d bit %0d after %0d shifts: scan_out %b, %b expected", chain,
                   checked[chain], position, observed, expected);
        end
        mismatches[chain]++;
      end
      checked[chain]++;
      if (checked[chain] == CheckedBits) begin
        done_chains++;
      end
    end
    scan_in[chain] = pattern_bit(chain, position);
    shifts[chain] = position + 1;
  endtask

  // Read the traced chains
  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("parity_%0d=%%d", chain), parity[chain])) begin
        $display("FAIL: no length or parity given for chain %0d", chain);
        $fatal(1, "missing plusargs");
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      shifts[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    done_chains = 0;

    // Stop a run that never completes
    #(Period * (longest + CheckedBits + 100));
    $display("SCAN FAIL: time-out after %0d shifts of chain 1", shifts[1]);
    $fatal(1, "time-out");
  end

  // Run both clocks, the register clock a quarter period behind
  // The offset makes a flop on the wrong clock in a chain change its length.
  initial begin
    clk = 1'b0;
    forever #(Period / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(Period / 4);
    forever #(Period / 2) reg_clk = ~reg_clk;
  end

  // Hold resets released and scan enable high throughout
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
  end

  always @(negedge reg_clk) begin
    shift_chain(0);
  end

  always @(negedge clk) begin
    for (int chain = 1; chain < Chains; chain++) begin
      shift_chain(chain);
    end
  end

  // Report each chain once every chain has shown its checked bits
  initial begin
    int failed;
    wait (done_chains == Chains);
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS: chain %0d length %0d parity %0d, %0d bits checked", chain, length[chain],
                 parity[chain], checked[chain]);
      end else begin
        $display("FAIL: chain %0d length %0d parity %0d, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], parity[chain], mismatches[chain], checked[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, longest %0d", Chains, longest);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    $fatal(1, "scan shift mismatch");
  end

endmodule

// Identity, status and event counters
module tld_regif_status
  import tld_pkg::*;
#(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       local_addr,
  output logic [31:0]       local_rdata,

  input  logic [1:0]        mark_error,
  input  logic [1:0]        frame_drop,
  input  logic [1:0]        frame_open,
  input  logic [1:0]        cand_drop,
  input  logic [CHAINS-1:0] run_drop,
  input  logic              unverified,
  input  logic              track_drop,
  input  logic              load_active
);

  localparam logic [23:0] IdValue = 24'h7E1D00;

  // register the event pulses
  logic [1:0]        mark_event;
  logic [1:0]        drop_event;
  logic [1:0]        cand_event;
  logic [CHAINS-1:0] run_event;
  logic              unverified_event;
  logic              track_event;
  logic [3:0]        run_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_event       <= '0;
      drop_event       <= '0;
      cand_event       <= '0;
      run_event        <= '0;
      unverified_event <= 1'b0;
      track_event      <= 1'b0;
    end else begin
      mark_event       <= mark_error;
      drop_event       <= frame_drop;
      cand_event       <= cand_drop;
      run_event        <= run_drop;
      unverified_event <= unverified;
      track_event      <= track_drop;
    end
  end

  // add up the run drops of all chains
  function automatic logic [3:0] count_events(logic [CHAINS-1:0] events);
    logic [3:0] total;
    total = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total = total + {3'd0, events[chain]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_sum <= '0;
    end else begin
      run_sum <= count_events(run_event);
    end
  end

  // saturating counters
  function automatic logic [15:0] saturate(logic [15:0] count, logic [3:0] step);
    logic [16:0] total;
    total = {1'b0, count} + {13'd0, step};
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  logic [15:0] mark_count [2];
  logic [15:0] drop_count [2];
  logic [15:0] cand_count [2];
  logic [15:0] run_count;
  logic [15:0] unverified_count;
  logic [15:0] track_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_count[0]    <= '0;
      mark_count[1]    <= '0;
      drop_count[0]    <= '0;
      drop_count[1]    <= '0;
      cand_count[0]    <= '0;
      cand_count[1]    <= '0;
      run_count        <= '0;
      unverified_count <= '0;
      track_count      <= '0;
    end else begin
      mark_count[0]    <= saturate(mark_count[0], {3'd0, mark_event[0]});
      mark_count[1]    <= saturate(mark_count[1], {3'd0, mark_event[1]});
      drop_count[0]    <= saturate(drop_count[0], {3'd0, drop_event[0]});
      drop_count[1]    <= saturate(drop_count[1], {3'd0, drop_event[1]});
      cand_count[0]    <= saturate(cand_count[0], {3'd0, cand_event[0]});
      cand_count[1]    <= saturate(cand_count[1], {3'd0, cand_event[1]});
      run_count        <= saturate(run_count, run_sum);
      unverified_count <= saturate(unverified_count, {3'd0, unverified_event});
      track_count      <= saturate(track_count, {3'd0, track_event});
    end
  end

  // read mux
  always_ff @(posedge clk) begin
    case (local_addr)
      AddrId:         local_rdata <= {IdValue, 8'(CHAINS)};
      AddrStatus:     local_rdata <= {29'd0, frame_open, load_active};
      AddrMarkErrors: local_rdata <= {mark_count[1], mark_count[0]};
      AddrCandDrops:  local_rdata <= {cand_count[1], cand_count[0]};
      AddrRunDrops:   local_rdata <= {16'd0, run_count};
      AddrUnverified: local_rdata <= {16'd0, unverified_count};
      AddrTrackDrops: local_rdata <= {16'd0, track_count};
      AddrFrameDrops: local_rdata <= {drop_count[1], drop_count[0]};
      default:        local_rdata <= '0;
    endcase
  end

endmodule

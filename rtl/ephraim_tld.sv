// Ephraim-TLD traffic-light state detector
module ephraim_tld
  import tld_pkg::*;
#(
  parameter int CHAINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  input  logic [29:0]  pix_data,
  input  logic         pix_stream,
  input  logic         pix_sol,
  input  logic         pix_eol,
  input  logic         pix_sof,
  input  logic         pix_eof,

  output logic         lamp_valid,
  output logic [127:0] lamp_data,
  input  logic         lamp_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // broadcast stages: chain k takes the pixel bus after BroadcastDepth[k] registers
  localparam int BroadcastStages = 5;

  function automatic int chain_depth(int index);
    return 1 + (index % (CHAINS / 2)) * (BroadcastStages - 1) / (CHAINS / 2);
  endfunction

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset release in each domain
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  tld_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  tld_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_sync_n)
  );

  // one registered copy of the core reset per unit, so that every unit leaves reset in the same cycle
  logic pix_rst_n;
  logic strip_rst_n;
  logic queue_rst_n;
  logic verifier_rst_n;
  logic tracker_rst_n;
  logic regif_rst_n;
  logic [CHAINS-1:0] chain_rst_n;

  always_ff @(posedge clk) begin
    pix_rst_n      <= core_rst_sync_n;
    strip_rst_n    <= core_rst_sync_n;
    queue_rst_n    <= core_rst_sync_n;
    verifier_rst_n <= core_rst_sync_n;
    tracker_rst_n  <= core_rst_sync_n;
    regif_rst_n    <= core_rst_sync_n;
    chain_rst_n    <= {CHAINS{core_rst_sync_n}};
  end

  // input checks and normalizer
  raw_pixel_t raw_pixel;
  pixel_t     norm_pixel;
  logic [1:0] update_begun;
  logic [1:0] mark_error;
  logic [1:0] frame_drop;
  logic [1:0] frame_open;

  tld_pix_in u_pix_in (
    .clk          (clk),
    .rst_n        (pix_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_stream   (pix_stream),
    .pix_sol      (pix_sol),
    .pix_eol      (pix_eol),
    .pix_sof      (pix_sof),
    .pix_eof      (pix_eof),
    .update_begun (update_begun),
    .pixel_out    (raw_pixel),
    .mark_error   (mark_error),
    .frame_drop   (frame_drop),
    .frame_open   (frame_open)
  );

  tld_normalizer u_normalizer (
    .clk       (clk),
    .rst_n     (pix_rst_n),
    .pixel_in  (raw_pixel),
    .pixel_out (norm_pixel)
  );

  // pixel broadcast along the band
  pixel_t broadcast [BroadcastStages+1];

  assign broadcast[0] = norm_pixel;

  for (genvar stage = 0; stage < BroadcastStages; stage++) begin : g_broadcast
    always_ff @(posedge clk) begin
      if (!pix_rst_n) begin
        broadcast[stage+1].valid <= 1'b0;
        broadcast[stage+1].sol   <= 1'b0;
        broadcast[stage+1].eol   <= 1'b0;
        broadcast[stage+1].sof   <= 1'b0;
        broadcast[stage+1].eof   <= 1'b0;
        broadcast[stage+1].abort <= 1'b0;
      end else begin
        broadcast[stage+1].valid <= broadcast[stage].valid;
        broadcast[stage+1].sol   <= broadcast[stage].sol;
        broadcast[stage+1].eol   <= broadcast[stage].eol;
        broadcast[stage+1].sof   <= broadcast[stage].sof;
        broadcast[stage+1].eof   <= broadcast[stage].eof;
        broadcast[stage+1].abort <= broadcast[stage].abort;
      end
    end

    always_ff @(posedge clk) begin
      broadcast[stage+1].stream   <= broadcast[stage].stream;
      broadcast[stage+1].x        <= broadcast[stage].x;
      broadcast[stage+1].y        <= broadcast[stage].y;
      broadcast[stage+1].luma     <= broadcast[stage].luma;
      broadcast[stage+1].chroma_r <= broadcast[stage].chroma_r;
      broadcast[stage+1].chroma_g <= broadcast[stage].chroma_g;
    end
  end

  // register bus from the register interface to every target
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;

  logic [CHAINS-1:0] chain_cfg_done;
  logic [31:0]       chain_cfg_rdata [CHAINS];
  logic              verifier_cfg_done;
  logic [31:0]       verifier_cfg_rdata;
  logic              tracker_cfg_done;
  logic [31:0]       tracker_cfg_rdata;

  // chain register bus, one stage out and one back
  logic        chain_cfg_req;
  logic        chain_cfg_we;
  logic [15:0] chain_cfg_addr;
  logic [31:0] chain_cfg_wdata;
  logic        chain_cfg_done_any;
  logic [31:0] chain_cfg_rdata_any;
  logic        chain_cfg_done_back;
  logic [31:0] chain_cfg_rdata_back;

  always_ff @(posedge clk) begin
    if (!regif_rst_n) begin
      chain_cfg_req       <= 1'b0;
      chain_cfg_done_back <= 1'b0;
    end else begin
      chain_cfg_req       <= cfg_req;
      chain_cfg_done_back <= chain_cfg_done_any;
    end
  end

  always_ff @(posedge clk) begin
    chain_cfg_we         <= cfg_we;
    chain_cfg_addr       <= cfg_addr;
    chain_cfg_wdata      <= cfg_wdata;
    chain_cfg_rdata_back <= chain_cfg_rdata_any;
  end

  always_comb begin
    chain_cfg_done_any  = |chain_cfg_done;
    chain_cfg_rdata_any = '0;
    for (int index = 0; index < CHAINS; index++) begin
      chain_cfg_rdata_any = chain_cfg_rdata_any | chain_cfg_rdata[index];
    end
  end

  // threshold chains
  blob_t             chain_blob [CHAINS];
  logic [CHAINS-1:0] chain_blob_valid;
  logic [CHAINS-1:0] chain_blob_ready;
  logic [CHAINS-1:0] chain_run_drop;

  for (genvar index = 0; index < CHAINS; index++) begin : g_chain
    tld_chain #(
      .ChainIndex (index)
    ) u_chain (
      .clk         (clk),
      .rst_n       (chain_rst_n[index]),
      .test_enable (scan_en),
      .pixel_in    (broadcast[chain_depth(index)]),
      .cfg_req     (chain_cfg_req),
      .cfg_we      (chain_cfg_we),
      .cfg_addr    (chain_cfg_addr),
      .cfg_wdata   (chain_cfg_wdata),
      .cfg_done    (chain_cfg_done[index]),
      .cfg_rdata   (chain_cfg_rdata[index]),
      .blob_out    (chain_blob[index]),
      .blob_valid  (chain_blob_valid[index]),
      .blob_ready  (chain_blob_ready[index]),
      .run_drop    (chain_run_drop[index])
    );
  end

  // luma strip
  strip_state_t strip_state [2];
  logic         strip_read_req;
  logic         strip_read_stream;
  logic [4:0]   strip_read_slot;
  logic [4:0]   strip_read_word;
  logic         strip_read_grant;
  logic [255:0] strip_read_data;

  tld_strip u_strip (
    .clk         (clk),
    .rst_n       (strip_rst_n),
    .pixel_in    (broadcast[BroadcastStages]),
    .read_req    (strip_read_req),
    .read_stream (strip_read_stream),
    .read_slot   (strip_read_slot),
    .read_word   (strip_read_word),
    .read_grant  (strip_read_grant),
    .read_data   (strip_read_data),
    .state       (strip_state)
  );

  // candidate queues
  cand_t      queue_head [2];
  logic [1:0] queue_head_valid;
  logic [1:0] queue_pop;
  logic [1:0] cand_drop;

  tld_cand_queues #(
    .CHAINS (CHAINS)
  ) u_cand_queues (
    .clk        (clk),
    .rst_n      (queue_rst_n),
    .blob_in    (chain_blob),
    .blob_valid (chain_blob_valid),
    .blob_ready (chain_blob_ready),
    .head       (queue_head),
    .head_valid (queue_head_valid),
    .pop        (queue_pop),
    .cand_drop  (cand_drop)
  );

  // verifier
  verdict_t verdict;
  logic     verdict_valid;
  logic     verdict_ready;
  logic     unverified;
  logic     load_active;

  tld_verifier u_verifier (
    .clk               (clk),
    .rst_n             (verifier_rst_n),
    .head              (queue_head),
    .head_valid        (queue_head_valid),
    .pop               (queue_pop),
    .strip_state       (strip_state),
    .strip_read_req    (strip_read_req),
    .strip_read_stream (strip_read_stream),
    .strip_read_slot   (strip_read_slot),
    .strip_read_word   (strip_read_word),
    .strip_read_grant  (strip_read_grant),
    .strip_read_data   (strip_read_data),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (verifier_cfg_done),
    .cfg_rdata         (verifier_cfg_rdata),
    .verdict_out       (verdict),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .unverified        (unverified),
    .load_active       (load_active)
  );

  // tracker and lamp output stage
  logic [127:0] record_data;
  logic         record_valid;
  logic         record_ready;
  logic         track_drop;

  tld_tracker u_tracker (
    .clk           (clk),
    .rst_n         (tracker_rst_n),
    .verdict_in    (verdict),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (tracker_cfg_done),
    .cfg_rdata     (tracker_cfg_rdata),
    .record_data   (record_data),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .track_drop    (track_drop)
  );

  // Carry each frame end that the tracker takes back to the pixel input, one register at
  // each end of the band, so that the input can bound the frames in flight
  logic [1:0] update_taken;

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      update_taken <= '0;
    end else begin
      update_taken[0] <= verdict_valid && verdict_ready && verdict.frame_end && !verdict.stream;
      update_taken[1] <= verdict_valid && verdict_ready && verdict.frame_end && verdict.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!pix_rst_n) begin
      update_begun <= '0;
    end else begin
      update_begun <= update_taken;
    end
  end

  tld_lamp_out u_lamp_out (
    .clk          (clk),
    .rst_n        (tracker_rst_n),
    .record_data  (record_data),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .lamp_valid   (lamp_valid),
    .lamp_data    (lamp_data),
    .lamp_ready   (lamp_ready)
  );

  // register interface
  tld_regif #(
    .CHAINS (CHAINS)
  ) u_regif (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (regif_rst_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .target_done      (chain_cfg_done_back | verifier_cfg_done | tracker_cfg_done),
    .target_rdata     (chain_cfg_rdata_back | verifier_cfg_rdata | tracker_cfg_rdata),
    .mark_error       (mark_error),
    .frame_drop       (frame_drop),
    .frame_open       (frame_open),
    .cand_drop        (cand_drop),
    .run_drop         (chain_run_drop),
    .unverified       (unverified),
    .track_drop       (track_drop),
    .load_active      (load_active)
  );

endmodule

// Register interface
module tld_regif
  import tld_pkg::*;
#(
  parameter int CHAINS = 8
) (
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  input  logic              clk,
  input  logic              rst_n,
  output logic              cfg_req,
  output logic              cfg_we,
  output logic [15:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic              target_done,
  input  logic [31:0]       target_rdata,

  input  logic [1:0]        mark_error,
  input  logic [1:0]        frame_drop,
  input  logic [1:0]        frame_open,
  input  logic [1:0]        cand_drop,
  input  logic [CHAINS-1:0] run_drop,
  input  logic              unverified,
  input  logic              track_drop,
  input  logic              load_active
);

  // crossing between the domains
  logic        request;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        done;
  logic [31:0] done_rdata;

  // core side registers
  logic [15:0] local_addr;
  logic [31:0] local_rdata;

  tld_regif_host u_host (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done       (done),
    .done_rdata (done_rdata)
  );

  tld_regif_core #(
    .CHAINS (CHAINS)
  ) u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .done         (done),
    .done_rdata   (done_rdata),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .target_done  (target_done),
    .target_rdata (target_rdata),
    .local_addr   (local_addr),
    .local_rdata  (local_rdata)
  );

  tld_regif_status #(
    .CHAINS (CHAINS)
  ) u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .local_addr  (local_addr),
    .local_rdata (local_rdata),
    .mark_error  (mark_error),
    .frame_drop  (frame_drop),
    .frame_open  (frame_open),
    .cand_drop   (cand_drop),
    .run_drop    (run_drop),
    .unverified  (unverified),
    .track_drop  (track_drop),
    .load_active (load_active)
  );

endmodule

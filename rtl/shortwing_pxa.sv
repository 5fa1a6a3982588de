// Shortwing-PXA top level. Four die lanes (ingress and pending queue) feed the request crossbar,
// which steers each die's requests to the eight ordering slices by tile, and the grant merge
// returns the slices' grants to the die ports. The register port, MBIST controller and TAP sit
// beside them, each domain behind its own reset synchronizer.
module shortwing_pxa
  import pxa_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Local raster link
  input  logic        lr_req_valid,
  input  logic [63:0] lr_req_data,
  output logic        lr_req_credit,
  output logic        lr_gnt_valid,
  output logic [31:0] lr_gnt_data,

  // Die-to-die links
  input  logic        dd0_req_valid,
  input  logic [63:0] dd0_req_data,
  output logic        dd0_req_credit,
  output logic        dd0_gnt_valid,
  output logic [31:0] dd0_gnt_data,

  input  logic        dd1_req_valid,
  input  logic [63:0] dd1_req_data,
  output logic        dd1_req_credit,
  output logic        dd1_gnt_valid,
  output logic [31:0] dd1_gnt_data,

  input  logic        dd2_req_valid,
  input  logic [63:0] dd2_req_data,
  output logic        dd2_req_credit,
  output logic        dd2_gnt_valid,
  output logic [31:0] dd2_gnt_data,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n
);

  // Reset synchronizers
  logic core_reset_n;
  logic reg_reset_n;

  pxa_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  pxa_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_reset_n)
  );

  // Die links, die 0 local raster, dies 1 to 3 the die-to-die lanes
  logic [DIES-1:0]        link_req_valid;
  logic [DIES-1:0][63:0]  link_req_data;
  logic [DIES-1:0]        link_req_credit;
  logic [DIES-1:0]        link_gnt_valid;
  logic [DIES-1:0][31:0]  link_gnt_data;

  assign link_req_valid = {dd2_req_valid, dd1_req_valid, dd0_req_valid, lr_req_valid};
  assign link_req_data = {dd2_req_data, dd1_req_data, dd0_req_data, lr_req_data};

  assign lr_req_credit = link_req_credit[0];
  assign dd0_req_credit = link_req_credit[1];
  assign dd1_req_credit = link_req_credit[2];
  assign dd2_req_credit = link_req_credit[3];

  assign lr_gnt_valid = link_gnt_valid[0];
  assign dd0_gnt_valid = link_gnt_valid[1];
  assign dd1_gnt_valid = link_gnt_valid[2];
  assign dd2_gnt_valid = link_gnt_valid[3];

  assign lr_gnt_data = link_gnt_data[0];
  assign dd0_gnt_data = link_gnt_data[1];
  assign dd1_gnt_data = link_gnt_data[2];
  assign dd2_gnt_data = link_gnt_data[3];

  // MBIST broadcast and status
  logic                  links_closed;
  logic                  mbist_active;
  logic                  mbist_ce;
  logic                  mbist_we;
  logic [7:0]            mbist_addr;
  logic                  mbist_data;
  logic                  mbist_check;
  logic                  mbist_expect;
  logic [DIES-1:0][1:0]  sram_fail;
  logic                  mbist_running;
  logic                  mbist_done;
  logic [7:0]            mbist_fail;

  // Lanes
  logic [DIES-1:0]               request_valid;
  logic [DIES-1:0][TILE_W-1:0]   request_tile;
  logic [DIES-1:0][SEQ_W-1:0]    request_first;
  logic [DIES-1:0][COUNT_W-1:0]  request_count;
  logic [DIES-1:0]               lane_active;
  logic [DIES-1:0]               dispatched;
  logic [DIES-1:0]               watermark_valid;
  logic [DIES-1:0][SEQ_W-1:0]    watermark;
  logic [DIES-1:0]               error_word;
  logic [DIES-1:0][4:0]          error_flag;
  logic [DIES-1:0]               head_valid;
  logic [DIES-1:0][TILE_W-1:0]   head_tile;
  logic [DIES-1:0][SEQ_W-1:0]    head_first;
  logic [DIES-1:0][COUNT_W-1:0]  head_count;
  logic [DIES-1:0][2:0]          head_slice;
  logic [DIES-1:0]               head_taken;
  logic [DIES-1:0]               queue_busy;

  for (genvar die = 0; die < DIES; die++) begin : g_lane
    pxa_link_ingress u_ingress (
      .core_clk           (core_clk),
      .core_rst_n         (core_reset_n),
      .scan_en            (scan_en),
      .links_closed       (links_closed),
      .req_valid          (link_req_valid[die]),
      .req_data           (link_req_data[die]),
      .req_credit         (link_req_credit[die]),
      .request_valid      (request_valid[die]),
      .request_tile       (request_tile[die]),
      .request_first      (request_first[die]),
      .request_count      (request_count[die]),
      .lane_active        (lane_active[die]),
      .request_dispatched (dispatched[die]),
      .watermark_valid    (watermark_valid[die]),
      .watermark          (watermark[die]),
      .error_word         (error_word[die]),
      .error_flag         (error_flag[die])
    );

    pxa_pending_queue u_queue (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .scan_en      (scan_en),
      .lane_active  (lane_active[die]),
      .push_valid   (request_valid[die]),
      .push_tile    (request_tile[die]),
      .push_first   (request_first[die]),
      .push_count   (request_count[die]),
      .head_valid   (head_valid[die]),
      .head_tile    (head_tile[die]),
      .head_first   (head_first[die]),
      .head_count   (head_count[die]),
      .head_slice   (head_slice[die]),
      .head_taken   (head_taken[die]),
      .busy         (queue_busy[die]),
      .mbist_active (mbist_active),
      .mbist_ce     (mbist_ce),
      .mbist_we     (mbist_we),
      .mbist_addr   (mbist_addr),
      .mbist_data   (mbist_data),
      .mbist_check  (mbist_check),
      .mbist_expect (mbist_expect),
      .mbist_fail   (sram_fail[die])
    );
  end

  // Slice ports
  logic [SLICES-1:0]                          slice_req_wake;
  logic [SLICES-1:0][DIES-1:0]                slice_req_valid;
  logic [SLICES-1:0][DIES-1:0][TILE_W-1:0]    slice_req_tile;
  logic [SLICES-1:0][DIES-1:0][SEQ_W-1:0]     slice_req_first;
  logic [SLICES-1:0][DIES-1:0][COUNT_W-1:0]   slice_req_count;
  logic [SLICES-1:0][DIES-1:0]                slice_req_credit;
  logic [SLICES-1:0][DIES-1:0]                slice_wm_valid;
  logic [SLICES-1:0][DIES-1:0][SEQ_W-1:0]     slice_wm_seq;
  logic [SLICES-1:0][DIES-1:0]                slice_gnt_valid;
  logic [SLICES-1:0][DIES-1:0][TILE_W-1:0]    slice_gnt_tile;
  logic [SLICES-1:0][DIES-1:0][COUNT_W-1:0]   slice_gnt_count;
  logic [SLICES-1:0][DIES-1:0][GNT_SEQ_W-1:0] slice_gnt_first;
  logic [SLICES-1:0][DIES-1:0][DIES-1:0]      slice_gnt_hold;
  logic [SLICES-1:0][DIES-1:0][ISSUE_W-1:0]   slice_gnt_issued;
  logic [SLICES-1:0][DIES-1:0]                slice_gnt_credit;

  // Request crossbar
  pxa_request_xbar u_request_xbar (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .links_closed    (links_closed),
    .head_valid      (head_valid),
    .head_tile       (head_tile),
    .head_first      (head_first),
    .head_count      (head_count),
    .head_slice      (head_slice),
    .queue_busy      (queue_busy),
    .head_taken      (head_taken),
    .dispatched      (dispatched),
    .watermark_valid (watermark_valid),
    .watermark       (watermark),
    .req_wake        (slice_req_wake),
    .req_valid       (slice_req_valid),
    .req_tile        (slice_req_tile),
    .req_first       (slice_req_first),
    .req_count       (slice_req_count),
    .req_credit      (slice_req_credit),
    .wm_valid        (slice_wm_valid),
    .wm_seq          (slice_wm_seq)
  );

  // Ordering slices, scan chains 4s to 4s+3 on slice s
  pxa_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (),
    .req_wake   (slice_req_wake[0]),
    .req_valid  (slice_req_valid[0]),
    .req_tile   (slice_req_tile[0]),
    .req_first  (slice_req_first[0]),
    .req_count  (slice_req_count[0]),
    .req_credit (slice_req_credit[0]),
    .wm_valid   (slice_wm_valid[0]),
    .wm_seq     (slice_wm_seq[0]),
    .gnt_valid  (slice_gnt_valid[0]),
    .gnt_tile   (slice_gnt_tile[0]),
    .gnt_count  (slice_gnt_count[0]),
    .gnt_first  (slice_gnt_first[0]),
    .gnt_hold   (slice_gnt_hold[0]),
    .gnt_issued (slice_gnt_issued[0]),
    .gnt_credit (slice_gnt_credit[0])
  );

  pxa_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (),
    .req_wake   (slice_req_wake[1]),
    .req_valid  (slice_req_valid[1]),
    .req_tile   (slice_req_tile[1]),
    .req_first  (slice_req_first[1]),
    .req_count  (slice_req_count[1]),
    .req_credit (slice_req_credit[1]),
    .wm_valid   (slice_wm_valid[1]),
    .wm_seq     (slice_wm_seq[1]),
    .gnt_valid  (slice_gnt_valid[1]),
    .gnt_tile   (slice_gnt_tile[1]),
    .gnt_count  (slice_gnt_count[1]),
    .gnt_first  (slice_gnt_first[1]),
    .gnt_hold   (slice_gnt_hold[1]),
    .gnt_issued (slice_gnt_issued[1]),
    .gnt_credit (slice_gnt_credit[1])
  );

  pxa_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (),
    .req_wake   (slice_req_wake[2]),
    .req_valid  (slice_req_valid[2]),
    .req_tile   (slice_req_tile[2]),
    .req_first  (slice_req_first[2]),
    .req_count  (slice_req_count[2]),
    .req_credit (slice_req_credit[2]),
    .wm_valid   (slice_wm_valid[2]),
    .wm_seq     (slice_wm_seq[2]),
    .gnt_valid  (slice_gnt_valid[2]),
    .gnt_tile   (slice_gnt_tile[2]),
    .gnt_count  (slice_gnt_count[2]),
    .gnt_first  (slice_gnt_first[2]),
    .gnt_hold   (slice_gnt_hold[2]),
    .gnt_issued (slice_gnt_issued[2]),
    .gnt_credit (slice_gnt_credit[2])
  );

  pxa_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (),
    .req_wake   (slice_req_wake[3]),
    .req_valid  (slice_req_valid[3]),
    .req_tile   (slice_req_tile[3]),
    .req_first  (slice_req_first[3]),
    .req_count  (slice_req_count[3]),
    .req_credit (slice_req_credit[3]),
    .wm_valid   (slice_wm_valid[3]),
    .wm_seq     (slice_wm_seq[3]),
    .gnt_valid  (slice_gnt_valid[3]),
    .gnt_tile   (slice_gnt_tile[3]),
    .gnt_count  (slice_gnt_count[3]),
    .gnt_first  (slice_gnt_first[3]),
    .gnt_hold   (slice_gnt_hold[3]),
    .gnt_issued (slice_gnt_issued[3]),
    .gnt_credit (slice_gnt_credit[3])
  );

  pxa_slice u_slice4 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (),
    .req_wake   (slice_req_wake[4]),
    .req_valid  (slice_req_valid[4]),
    .req_tile   (slice_req_tile[4]),
    .req_first  (slice_req_first[4]),
    .req_count  (slice_req_count[4]),
    .req_credit (slice_req_credit[4]),
    .wm_valid   (slice_wm_valid[4]),
    .wm_seq     (slice_wm_seq[4]),
    .gnt_valid  (slice_gnt_valid[4]),
    .gnt_tile   (slice_gnt_tile[4]),
    .gnt_count  (slice_gnt_count[4]),
    .gnt_first  (slice_gnt_first[4]),
    .gnt_hold   (slice_gnt_hold[4]),
    .gnt_issued (slice_gnt_issued[4]),
    .gnt_credit (slice_gnt_credit[4])
  );

  pxa_slice u_slice5 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (),
    .req_wake   (slice_req_wake[5]),
    .req_valid  (slice_req_valid[5]),
    .req_tile   (slice_req_tile[5]),
    .req_first  (slice_req_first[5]),
    .req_count  (slice_req_count[5]),
    .req_credit (slice_req_credit[5]),
    .wm_valid   (slice_wm_valid[5]),
    .wm_seq     (slice_wm_seq[5]),
    .gnt_valid  (slice_gnt_valid[5]),
    .gnt_tile   (slice_gnt_tile[5]),
    .gnt_count  (slice_gnt_count[5]),
    .gnt_first  (slice_gnt_first[5]),
    .gnt_hold   (slice_gnt_hold[5]),
    .gnt_issued (slice_gnt_issued[5]),
    .gnt_credit (slice_gnt_credit[5])
  );

  pxa_slice u_slice6 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (),
    .req_wake   (slice_req_wake[6]),
    .req_valid  (slice_req_valid[6]),
    .req_tile   (slice_req_tile[6]),
    .req_first  (slice_req_first[6]),
    .req_count  (slice_req_count[6]),
    .req_credit (slice_req_credit[6]),
    .wm_valid   (slice_wm_valid[6]),
    .wm_seq     (slice_wm_seq[6]),
    .gnt_valid  (slice_gnt_valid[6]),
    .gnt_tile   (slice_gnt_tile[6]),
    .gnt_count  (slice_gnt_count[6]),
    .gnt_first  (slice_gnt_first[6]),
    .gnt_hold   (slice_gnt_hold[6]),
    .gnt_issued (slice_gnt_issued[6]),
    .gnt_credit (slice_gnt_credit[6])
  );

  pxa_slice u_slice7 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (),
    .req_wake   (slice_req_wake[7]),
    .req_valid  (slice_req_valid[7]),
    .req_tile   (slice_req_tile[7]),
    .req_first  (slice_req_first[7]),
    .req_count  (slice_req_count[7]),
    .req_credit (slice_req_credit[7]),
    .wm_valid   (slice_wm_valid[7]),
    .wm_seq     (slice_wm_seq[7]),
    .gnt_valid  (slice_gnt_valid[7]),
    .gnt_tile   (slice_gnt_tile[7]),
    .gnt_count  (slice_gnt_count[7]),
    .gnt_first  (slice_gnt_first[7]),
    .gnt_hold   (slice_gnt_hold[7]),
    .gnt_issued (slice_gnt_issued[7]),
    .gnt_credit (slice_gnt_credit[7])
  );

  // Grant merge
  logic [DIES-1:0] grant_sent;

  pxa_grant_merge u_grant_merge (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .links_closed (links_closed),
    .gnt_valid    (slice_gnt_valid),
    .gnt_tile     (slice_gnt_tile),
    .gnt_count    (slice_gnt_count),
    .gnt_first    (slice_gnt_first),
    .gnt_hold     (slice_gnt_hold),
    .gnt_issued   (slice_gnt_issued),
    .gnt_credit   (slice_gnt_credit),
    .port_valid   (link_gnt_valid),
    .port_data    (link_gnt_data),
    .grant_sent   (grant_sent)
  );

  // Register port and status registers
  logic        access_request;
  logic        access_write;
  logic [7:2]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  pxa_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .core_reset_n   (core_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  pxa_csr u_csr (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .watermark_valid (watermark_valid),
    .watermark       (watermark),
    .error_word      (error_word),
    .error_flag      (error_flag),
    .grant_sent      (grant_sent),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .links_closed    (links_closed)
  );

  // MBIST and TAP, SRAM 2d+b being bank b of die d
  logic tap_mbist_start;
  logic tap_ready;

  pxa_mbist u_mbist (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .start        (tap_mbist_start),
    .tap_ready    (tap_ready),
    .mbist_active (mbist_active),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_fail   (sram_fail),
    .running      (mbist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .links_closed (links_closed)
  );

  pxa_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (tap_mbist_start),
    .tap_ready     (tap_ready),
    .mbist_running (mbist_running),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Chains are inserted in the layout
  assign scan_out = '0;

endmodule

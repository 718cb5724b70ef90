// Dedup byte-verify engine, top level.
module dve #(
  parameter LANES = 3,
  parameter TOP_CHAINS = 12,
  parameter LANE_CHAINS = 4              // must equal the lane's own default
) (
  // CLOCKS, RESETS AND TEST
  input                                   clk,
  input                                   rst_n,
  input                                   reg_clk,
  input                                   reg_rst_n,
  input                                   scan_en,
  input                                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [TOP_CHAINS+LANES*LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [TOP_CHAINS+LANES*LANE_CHAINS-1:0] scan_out,

  // NOTICES
  input                                   s_ntc_valid,
  output                                  s_ntc_ready,
  input  [7:0]                            s_ntc_tag,
  input  [255:0]                          s_ntc_fp,
  input                                   s_ntc_hit,
  input                                   s_ntc_lz4,
  input  [35:0]                           s_ntc_ref,
  input  [12:0]                           s_ntc_len,

  // CHUNKS
  input                                   s_chk_tvalid,
  output                                  s_chk_tready,
  input  [127:0]                          s_chk_tdata,
  input                                   s_chk_tlast,
  input  [7:0]                            s_chk_tid,

  // STORED COPIES
  input                                   s_cpy_tvalid,
  output                                  s_cpy_tready,
  input  [127:0]                          s_cpy_tdata,
  input  [15:0]                           s_cpy_tkeep,
  input                                   s_cpy_tlast,
  input  [7:0]                            s_cpy_tid,
  input  [13:0]                           s_cpy_tuser,

  // OUTPUT STREAM
  output                                  m_out_tvalid,
  input                                   m_out_tready,
  output [127:0]                          m_out_tdata,
  output                                  m_out_tlast,
  output [7:0]                            m_out_tid,
  output                                  m_out_tuser,

  // VERDICT RECORDS
  output                                  m_vrd_valid,
  input                                   m_vrd_ready,
  output [7:0]                            m_vrd_tag,
  output [1:0]                            m_vrd_kind,
  output [7:0]                            m_vrd_entry,
  output [35:0]                           m_vrd_ref,

  // COMMIT ACKNOWLEDGE
  input                                   s_ack_valid,
  output                                  s_ack_ready,
  input  [7:0]                            s_ack_tag,
  input  [7:0]                            s_ack_entry,
  input  [35:0]                           s_ack_ref,

  // REGISTER PORT
  input                                   reg_req,
  input                                   reg_we,
  input  [7:0]                            reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]                           reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output                                  reg_ack,
  output [31:0]                           reg_rdata
);

  wire test_en = scan_en | test_mode;

  // RESETS
  wire rst;
  wire reg_rst;

  dve_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  dve_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // INTERNAL CONNECTIONS
  wire              clearing;

  wire              route_valid;
  wire [7:0]        route_tag;
  wire [255:0]      route_fp;
  wire [5:0]        route_set;
  wire              route_hit;
  wire              route_lz4;
  wire [35:0]       route_ref;
  wire [12:0]       route_len;
  wire              route_behind;

  wire              chunk_valid;
  wire [7:0]        chunk_tag;
  wire              chunk_routed;
  wire              chunk_hit;
  wire              chunk_pass;
  wire [2:0]        chunk_lane;
  wire              chunk_start;

  wire              ack_valid;
  wire [7:0]        ack_tag;
  wire [7:0]        ack_entry;
  wire [35:0]       ack_ref;
  wire              ack_behind;

  wire              route_sure;
  wire              dec_route;
  wire              dec_pass;
  wire [2:0]        dec_lane;
  wire              dec_alloc;
  wire              dec_stage;
  wire              dec_unique;
  wire              dec_waiter;
  wire [7:0]        dec_entry;
  wire              dec_ack;
  wire              dec_stale;
  wire [LANES-1:0]  dec_release;
  wire              wait_lane;
  wire              wait_way;

  wire [LANES-1:0]   lane_free;
  wire [8*LANES-1:0] lane_tag;
  wire [8*LANES-1:0] lane_entry;
  wire [LANES-1:0]   lane_en_reg;
  wire [LANES-1:0]   lane_en;
  wire               unique_busy;

  wire              pass_valid;
  wire [127:0]      pass_data;
  wire              pass_last;
  wire [7:0]        pass_tid;
  wire              pass_credit;
  wire              pass_out_valid;
  wire [127:0]      pass_out_data;
  wire              pass_out_last;
  wire [7:0]        pass_out_tid;
  wire              pass_take;
  wire              pass_arriving;

  wire              rd_request;
  wire [2:0]        rd_request_lane;
  wire              rd_valid;
  wire [127:0]      rd_data;
  wire              rd_last;
  wire [7:0]        rd_tid;
  wire              rd_take;

  wire              ev_notice;
  wire              ev_hit;
  wire              ev_chunk_drain;
  wire              ev_copy_drain;
  wire              ev_ack;
  wire              ev_match;
  wire              ev_unique;
  wire              ev_mismatch;
  wire              ev_format;
  wire              ev_length;
  wire              ev_lz4;
  wire              ev_data;

  // LANE PINS
  wire [LANES-1:0]        lane_start_valid;
  wire                    lane_start_check;
  wire                    lane_start_lz4;
  wire [12:0]             lane_start_len;
  wire [LANES-1:0]        lane_chk_valid;
  wire [128*LANES-1:0]    lane_chk_data;
  wire [LANES-1:0]        lane_cpy_valid;
  wire [128*LANES-1:0]    lane_cpy_data;
  wire [16*LANES-1:0]     lane_cpy_keep;
  wire [LANES-1:0]        lane_cpy_last;
  wire [14*LANES-1:0]     lane_cpy_user;
  wire [LANES-1:0]        lane_vrd_valid;
  wire [LANES-1:0]        lane_vrd_match;
  wire [2*LANES-1:0]      lane_vrd_cause;
  wire [LANES-1:0]        lane_vrd_ready;
  wire [LANES-1:0]        lane_rd_credit;
  wire [LANES-1:0]        lane_rd_valid;
  wire [128*LANES-1:0]    lane_rd_data;
  wire [LANES-1:0]        lane_rd_last;
  wire [LANES-1:0]        lane_done;
  wire [LANES-1:0]        lane_finish;

  // NOTICE QUEUE
  dve_ntc_q u_ntc_q (
    .clk          (clk),
    .rst          (rst),
    .clearing     (clearing),
    .s_ntc_valid  (s_ntc_valid),
    .s_ntc_ready  (s_ntc_ready),
    .s_ntc_tag    (s_ntc_tag),
    .s_ntc_fp     (s_ntc_fp),
    .s_ntc_hit    (s_ntc_hit),
    .s_ntc_lz4    (s_ntc_lz4),
    .s_ntc_ref    (s_ntc_ref),
    .s_ntc_len    (s_ntc_len),
    .route_valid  (route_valid),
    .route_tag    (route_tag),
    .route_fp     (route_fp),
    .route_set    (route_set),
    .route_hit    (route_hit),
    .route_lz4    (route_lz4),
    .route_ref    (route_ref),
    .route_len    (route_len),
    .route_done   (dec_route),
    .route_pass   (dec_pass),
    .route_lane   (dec_lane),
    .ack_behind   (ack_behind),
    .route_behind (route_behind),
    .chunk_valid  (chunk_valid),
    .chunk_tag    (chunk_tag),
    .chunk_routed (chunk_routed),
    .chunk_hit    (chunk_hit),
    .chunk_pass   (chunk_pass),
    .chunk_lane   (chunk_lane),
    .chunk_start  (chunk_start),
    .ev_notice    (ev_notice),
    .ev_hit       (ev_hit)
  );

  // ACKNOWLEDGE INTAKE
  dve_ack_in u_ack_in (
    .clk         (clk),
    .rst         (rst),
    .clearing    (clearing),
    .s_ack_valid (s_ack_valid),
    .s_ack_ready (s_ack_ready),
    .s_ack_tag   (s_ack_tag),
    .s_ack_entry (s_ack_entry),
    .s_ack_ref   (s_ack_ref),
    .ack_valid   (ack_valid),
    .ack_tag     (ack_tag),
    .ack_entry   (ack_entry),
    .ack_ref     (ack_ref),
    .ack_done    (dec_ack),
    .ack_behind  (ack_behind),
    .ev_ack      (ev_ack)
  );

  // IN-FLIGHT TABLE
  dve_fpt #(
    .LANES (LANES)
  ) u_fpt (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .clearing    (clearing),
    .ntc_valid   (route_valid),
    .ntc_hold    (unique_busy),
    .ntc_tag     (route_tag),
    .ntc_fp      (route_fp),
    .ntc_set     (route_set),
    .ntc_hit     (route_hit),
    .ntc_behind  (route_behind),
    .ack_valid   (ack_valid),
    .ack_tag     (ack_tag),
    .ack_entry   (ack_entry),
    .ack_behind  (ack_behind),
    .lane_free   (lane_free),
    .lane_tag    (lane_tag),
    .lane_entry  (lane_entry),
    .route_sure  (route_sure),
    .dec_route   (dec_route),
    .dec_pass    (dec_pass),
    .dec_lane    (dec_lane),
    .dec_alloc   (dec_alloc),
    .dec_stage   (dec_stage),
    .dec_unique  (dec_unique),
    .dec_waiter  (dec_waiter),
    .dec_entry   (dec_entry),
    .dec_ack     (dec_ack),
    .dec_stale   (dec_stale),
    .dec_release (dec_release),
    .wait_lane   (wait_lane),
    .wait_way    (wait_way)
  );

  // LANE ENABLES
  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane_en
      dve_sync2 u_sync (
        .clk (clk),
        .rst (rst),
        .d   (lane_en_reg[k]),
        .q   (lane_en[k])
      );
    end
  endgenerate

  // STEERING
  dve_steer #(
    .LANES (LANES)
  ) u_steer (
    .clk            (clk),
    .rst            (rst),
    .clearing       (clearing),
    .s_chk_tvalid   (s_chk_tvalid),
    .s_chk_tready   (s_chk_tready),
    .s_chk_tdata    (s_chk_tdata),
    .s_chk_tlast    (s_chk_tlast),
    .s_chk_tid      (s_chk_tid),
    .s_cpy_tvalid   (s_cpy_tvalid),
    .s_cpy_tready   (s_cpy_tready),
    .s_cpy_tdata    (s_cpy_tdata),
    .s_cpy_tkeep    (s_cpy_tkeep),
    .s_cpy_tlast    (s_cpy_tlast),
    .s_cpy_tid      (s_cpy_tid),
    .s_cpy_tuser    (s_cpy_tuser),
    .chunk_valid    (chunk_valid),
    .chunk_tag      (chunk_tag),
    .chunk_routed   (chunk_routed),
    .chunk_hit      (chunk_hit),
    .chunk_pass     (chunk_pass),
    .chunk_lane     (chunk_lane),
    .chunk_start    (chunk_start),
    .pass_valid     (pass_valid),
    .pass_data      (pass_data),
    .pass_last      (pass_last),
    .pass_tid       (pass_tid),
    .pass_credit    (pass_credit),
    .route_sure     (route_sure),
    .dec_route      (dec_route),
    .dec_pass       (dec_pass),
    .dec_alloc      (dec_alloc),
    .dec_lane       (dec_lane),
    .dec_tag        (route_tag),
    .dec_check      (dec_stage),
    .dec_lz4        (route_lz4),
    .dec_len        (route_len),
    .lane_en        (lane_en),
    .lane_free      (lane_free),
    .lane_tag       (lane_tag),
    .lane_finish    (lane_finish),
    .start_valid    (lane_start_valid),
    .start_check    (lane_start_check),
    .start_lz4      (lane_start_lz4),
    .start_len      (lane_start_len),
    .chk_valid      (lane_chk_valid),
    .chk_data       (lane_chk_data),
    .cpy_valid      (lane_cpy_valid),
    .cpy_data       (lane_cpy_data),
    .cpy_keep       (lane_cpy_keep),
    .cpy_last       (lane_cpy_last),
    .cpy_user       (lane_cpy_user),
    .ev_chunk_drain (ev_chunk_drain),
    .ev_copy_drain  (ev_copy_drain)
  );

  // PASS-THROUGH
  dve_pass u_pass (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .in_valid  (pass_valid),
    .in_data   (pass_data),
    .in_last   (pass_last),
    .in_tid    (pass_tid),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data),
    .out_last  (pass_out_last),
    .out_tid   (pass_out_tid),
    .out_take  (pass_take),
    .arriving  (pass_arriving),
    .credit    (pass_credit)
  );

  // RECORDS
  dve_ord #(
    .LANES (LANES)
  ) u_ord (
    .clk             (clk),
    .rst             (rst),
    .dec_alloc       (dec_alloc),
    .dec_lane        (dec_lane),
    .dec_stage       (dec_stage),
    .dec_unique      (dec_unique),
    .dec_tag         (route_tag),
    .dec_entry       (dec_entry),
    .dec_ref         (route_ref),
    .dec_release     (dec_release),
    .ack_ref         (ack_ref),
    .unique_busy     (unique_busy),
    .lane_tag        (lane_tag),
    .lane_entry      (lane_entry),
    .lane_vrd_valid  (lane_vrd_valid),
    .lane_vrd_match  (lane_vrd_match),
    .lane_vrd_cause  (lane_vrd_cause),
    .lane_vrd_ready  (lane_vrd_ready),
    .lane_done       (lane_done),
    .lane_finish     (lane_finish),
    .rd_request      (rd_request),
    .rd_request_lane (rd_request_lane),
    .m_vrd_valid     (m_vrd_valid),
    .m_vrd_ready     (m_vrd_ready),
    .m_vrd_tag       (m_vrd_tag),
    .m_vrd_kind      (m_vrd_kind),
    .m_vrd_entry     (m_vrd_entry),
    .m_vrd_ref       (m_vrd_ref),
    .ev_match        (ev_match),
    .ev_unique       (ev_unique),
    .ev_mismatch     (ev_mismatch),
    .ev_format       (ev_format),
    .ev_length       (ev_length),
    .ev_lz4          (ev_lz4),
    .ev_data         (ev_data)
  );

  // READOUT CHAIN
  dve_rdchain #(
    .LANES (LANES)
  ) u_rdchain (
    .clk             (clk),
    .rst             (rst),
    .rd_request      (rd_request),
    .rd_request_lane (rd_request_lane),
    .lane_tag        (lane_tag),
    .lane_rd_valid   (lane_rd_valid),
    .lane_rd_data    (lane_rd_data),
    .lane_rd_last    (lane_rd_last),
    .lane_rd_credit  (lane_rd_credit),
    .fifo_valid      (rd_valid),
    .fifo_data       (rd_data),
    .fifo_last       (rd_last),
    .fifo_tid        (rd_tid),
    .fifo_pop        (rd_take)
  );

  // OUTPUT SELECT
  dve_omux u_omux (
    .clk           (clk),
    .rst           (rst),
    .pass_valid    (pass_out_valid),
    .pass_data     (pass_out_data),
    .pass_last     (pass_out_last),
    .pass_tid      (pass_out_tid),
    .pass_arriving (pass_arriving),
    .pass_take     (pass_take),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_tid        (rd_tid),
    .rd_take       (rd_take),
    .m_out_tvalid  (m_out_tvalid),
    .m_out_tready  (m_out_tready),
    .m_out_tdata   (m_out_tdata),
    .m_out_tlast   (m_out_tlast),
    .m_out_tid     (m_out_tid),
    .m_out_tuser   (m_out_tuser)
  );

  // COUNTERS
  wire [511:0] counts;
  wire [511:0] snapshot;
  wire         snap_start;
  wire         snap_busy;

  dve_cnt u_cnt (
    .clk     (clk),
    .rst     (rst),
    .test_en (test_en),
    .events  ({wait_way, wait_lane, dec_stale, ev_ack, ev_copy_drain, ev_chunk_drain,
               ev_data, ev_lz4, ev_length, ev_format, ev_mismatch, ev_unique, ev_match,
               dec_waiter, ev_hit, ev_notice}),
    .counts  (counts)
  );

  dve_cdc_snap u_cdc_snap (
    .clk      (clk),
    .rst      (rst),
    .counts   (counts),
    .reg_clk  (reg_clk),
    .reg_rst  (reg_rst),
    .start    (snap_start),
    .busy     (snap_busy),
    .snapshot (snapshot)
  );

  // REGISTER PORT
  dve_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .lane_en    (lane_en_reg),
    .snap_start (snap_start),
    .snap_busy  (snap_busy),
    .snapshot   (snapshot)
  );

  // LANES
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane
      reg lane_rst;                            // lane's copy of the main reset

      always @(posedge clk) begin
        if (rst)
          lane_rst <= 1'b1;
        else
          lane_rst <= 1'b0;
      end

      dve_lane u_lane (
        .clk         (clk),
        .rst_in      (lane_rst),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[TOP_CHAINS + k*LANE_CHAINS +: LANE_CHAINS]),
        .scan_out    (scan_out[TOP_CHAINS + k*LANE_CHAINS +: LANE_CHAINS]),
        .start_valid (lane_start_valid[k]),
        .start_check (lane_start_check),
        .start_lz4   (lane_start_lz4),
        .start_len   (lane_start_len),
        .chk_valid   (lane_chk_valid[k]),
        .chk_data    (lane_chk_data[k*128 +: 128]),
        .cpy_valid   (lane_cpy_valid[k]),
        .cpy_data    (lane_cpy_data[k*128 +: 128]),
        .cpy_keep    (lane_cpy_keep[k*16 +: 16]),
        .cpy_last    (lane_cpy_last[k]),
        .cpy_user    (lane_cpy_user[k*14 +: 14]),
        .vrd_valid   (lane_vrd_valid[k]),
        .vrd_match   (lane_vrd_match[k]),
        .vrd_cause   (lane_vrd_cause[k*2 +: 2]),
        .vrd_ready   (lane_vrd_ready[k]),
        .rd_credit   (lane_rd_credit[k]),
        .rd_valid    (lane_rd_valid[k]),
        .rd_data     (lane_rd_data[k*128 +: 128]),
        .rd_last     (lane_rd_last[k]),
        .done        (lane_done[k])
      );
    end
  endgenerate

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_CHAINS-1:0] = {TOP_CHAINS{1'b0}};

endmodule

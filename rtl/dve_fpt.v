// In-flight fingerprint table: four ways and the one operation pipeline that reads and writes them.
module dve_fpt #(
  parameter LANES = 3
) (
  input                clk,
  input                rst,
  input                test_en,
  output               clearing,

  // OLDEST UNROUTED NOTICE
  input                ntc_valid,
  input                ntc_hold,
  input  [7:0]         ntc_tag,
  input  [255:0]       ntc_fp,
  input  [5:0]         ntc_set,
  input                ntc_hit,
  input                ntc_behind,     // the intake's second acknowledge is not younger than this notice

  // OLDEST ACKNOWLEDGE
  input                ack_valid,
  input  [7:0]         ack_tag,
  input  [7:0]         ack_entry,
  input                ack_behind,     // a second acknowledge waits in the intake

  // LANES
  input  [LANES-1:0]   lane_free,
  input  [8*LANES-1:0] lane_tag,
  output [8*LANES-1:0] lane_entry,
  output               route_sure,     // the notice in L2 or L3 will be routed at L4

  // DECISION, REGISTERED AT L4
  output               dec_route,
  output               dec_pass,
  output [2:0]         dec_lane,
  output               dec_alloc,
  output               dec_stage,
  output               dec_unique,
  output               dec_waiter,
  output [7:0]         dec_entry,
  output               dec_ack,
  output               dec_stale,
  output [LANES-1:0]   dec_release,
  output               wait_lane,
  output               wait_way
);

  localparam [1:0] EMPTY     = 2'd0;
  localparam [1:0] OWNED     = 2'd1;
  localparam [1:0] OWNERLESS = 2'd2;

  // TABLE CLEAR
  reg       clear_q;
  reg [5:0] clear_index;

  always @(posedge clk) begin
    if (rst) begin
      clear_q <= 1'b1;
      clear_index <= 6'd0;
    end else if (clear_q) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63)
        clear_q <= 1'b0;
    end
  end

  assign clearing = clear_q;
  wire clear_write = clear_q & ~rst;

  // PIPELINE STAGE FLAGS
  reg       s1_valid;
  reg       s1_ack;
  reg       s2_valid;
  reg       s2_ack;
  reg       s3_valid;
  reg       s3_ack;
  reg       s4_valid;
  reg       s4_ack;
  reg [5:0] ack_set_q;                 // set of the acknowledge in flight

  // L4 write slot, loaded at the end of L3
  reg       s4_write;
  reg       s4_fp_write;
  reg [1:0] s4_way;
  reg [5:0] s4_set;
  reg [21:0] s4_meta;
  reg [255:0] op_fp;                   // follows the oldest notice until it issues, then holds

  wire l4_write = s4_valid & s4_write;

  reg ntc_busy;                        // a notice is in L1 to L4
  reg ack_busy;                        // an acknowledge is in L1 to L4

  // ISSUE AT L0
  // At most one notice and one acknowledge are in flight, and never two on one set, so an
  // operation always reads a set that no operation ahead of it will still write.
  // A notice is visible here at the earliest one cycle after its acceptance. Every
  // acknowledge accepted by then is either the oldest acknowledge, which issues ahead of
  // any notice, or waits behind it in the intake. A notice therefore does not issue while
  // the intake's second acknowledge was accepted in the same cycle as it or earlier
  // (ntc_behind), and it does not wait for one accepted later.
  wire [5:0] ack_set = ack_entry[7:2];
  wire slot_free = ~clear_q & ~l4_write;
  wire ack_first = ack_valid & ~ack_busy;
  wire ack_go = slot_free & ack_first & ~(ntc_busy & (op_fp[5:0] == ack_set));
  wire ntc_go = slot_free & ~ack_go & ~(ntc_behind & ack_behind) & ntc_valid & ~ntc_hold & ~ntc_busy &
                ~(ack_busy & (ack_set_q == ntc_set));
  wire read_go = ack_go | ntc_go;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_ack <= 1'b0;
      s2_valid <= 1'b0;
      s2_ack <= 1'b0;
      s3_valid <= 1'b0;
      s3_ack <= 1'b0;
      s4_valid <= 1'b0;
      s4_ack <= 1'b0;
      ack_set_q <= 6'd0;
      ntc_busy <= 1'b0;
      ack_busy <= 1'b0;
    end else begin
      ntc_busy <= ntc_go | (ntc_busy & ~(s4_valid & ~s4_ack));
      ack_busy <= ack_go | (ack_busy & ~(s4_valid & s4_ack));
      s1_valid <= read_go;
      s1_ack <= ack_go;
      s2_valid <= s1_valid;
      s2_ack <= s1_ack;
      s3_valid <= s2_valid;
      s3_ack <= s2_ack;
      s4_valid <= s3_valid;
      s4_ack <= s3_ack;
      if (ack_go)
        ack_set_q <= ack_set;
    end
  end

  // CLOCK GATE
  // The gate opens for any request waiting at L0, not only for one that
  // issues, because the issue decision comes too late in the cycle for the
  // gate's enable. Every register behind the gate is qualified by a stage
  // flag or holds while its operation is in flight.
  wire gclk;

  dve_icg u_icg (
    .clk     (clk),
    .en      (ack_valid | ntc_valid | s1_valid | s2_valid | s3_valid | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // WAYS
  // An acknowledge that is first in line but not issued leaves no notice to issue either, so
  // the address select need not wait for the issue decision.
  wire [5:0]  ram_addr = clear_q ? clear_index : l4_write ? s4_set : ack_first ? ack_set : ntc_set;
  wire [27:0] meta_wdata = clear_q ? 28'd0 : {6'd0, s4_meta};
  wire [3:0]  empty_l2;
  wire [63:0] diff_all;
  wire [87:0] meta_all;

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      wire write_here = l4_write & (s4_way == w);

      dve_fpt_way u_way (
        .clk          (clk),
        .gclk         (gclk),
        .rst          (rst),
        .addr         (ram_addr),
        .fp_ce        (ntc_go | (write_here & s4_fp_write)),
        .fp_we        (write_here & s4_fp_write),
        .fp_wdata     (op_fp),
        .meta_ce      (read_go | write_here | clear_write),
        .meta_we      (write_here | clear_write),
        .meta_wdata   (meta_wdata),
        .op_fp        (op_fp),
        .empty_l2     (empty_l2[w]),
        .diff         (diff_all[w*16 +: 16]),
        .meta         (meta_all[w*22 +: 22])
      );
    end
  endgenerate

  // META FIELDS AT L3
  // Meta word: [7:0] owner tag, [9:8] state, [17:10] writes not yet acknowledged,
  // [20:18] oldest waiter's lane, [21] waiter list not empty.
  wire [3:0] way_empty;
  wire [3:0] way_match;

  generate
    for (w = 0; w < 4; w = w + 1) begin : g_field
      assign way_empty[w] = meta_all[w*22 + 8 +: 2] == EMPTY;
      assign way_match[w] = ~way_empty[w] & ~|diff_all[w*16 +: 16];
    end
  endgenerate

  // LANE WAITER STATE
  reg [LANES-1:0]   waiting;
  reg [8*LANES-1:0] entry_q;

  // ROUTE KNOWN AT L2
  // A miss that finds a free way and a free lane at L2 is routed at L4 whether or not it is in
  // flight, because the L3 decision uses the lane flags sampled here. Steering takes the first
  // beat of its chunk on that promise, two cycles before the decision.
  wire            sure_l2 = s2_valid & ~s2_ack & ~ntc_hit & (|empty_l2) & (|lane_free);
  reg             sure_l3;
  reg [LANES-1:0] lane_free_l3;

  always @(posedge clk) begin
    if (rst) begin
      sure_l3 <= 1'b0;
      lane_free_l3 <= {LANES{1'b0}};
    end else begin
      sure_l3 <= sure_l2;
      lane_free_l3 <= lane_free;
    end
  end

  assign route_sure = sure_l2 | sure_l3;

  // NOTICE DECISION
  wire       in_flight = |way_match;
  wire [1:0] match_way = way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : way_match[3] ? 2'd3 : 2'd0;
  wire       has_way = |way_empty;
  wire [1:0] empty_way = way_empty[0] ? 2'd0 : way_empty[1] ? 2'd1 : way_empty[2] ? 2'd2 : 2'd3;
  wire       has_lane = |lane_free_l3;
  reg  [2:0] free_lane;
  integer    i;

  always @* begin
    free_lane = 3'd0;
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (lane_free_l3[i])
        free_lane = i[2:0];
    end
  end

  wire need_lane = in_flight | ntc_hit;
  wire no_way = ~in_flight & ~has_way;
  wire no_lane = need_lane & ~has_lane;
  wire ntc_ok = ~no_way & ~no_lane;
  wire [1:0] ntc_way = in_flight ? match_way : empty_way;

  wire [21:0] hit_meta = meta_all[match_way*22 +: 22];
  wire        hit_head_valid = hit_meta[21];
  wire [21:0] join_meta = {1'b1, hit_head_valid ? hit_meta[20:18] : free_lane, hit_meta[17:10] + 8'd1, hit_meta[9:0]};
  wire [21:0] first_meta = {1'b0, 3'd0, 8'd1, OWNED, ntc_tag};
  wire [21:0] ntc_meta = in_flight ? join_meta : first_meta;

  // TAGS SEEN SINCE RESET
  // An acknowledge owed from before rst_n names only {set, way}, and that entry may since have gone to a new
  // write. Its tag belongs to no notice taken since the reset, because a tag is not reused while its
  // acknowledge is owed, so an acknowledge whose tag is unseen is dropped as stale.
  reg [255:0] tag_seen;

  // ACKNOWLEDGE DECISION
  wire [1:0]  ack_way = ack_entry[1:0];
  wire [21:0] ack_meta = meta_all[ack_way*22 +: 22];
  wire [7:0]  ack_owner = ack_meta[7:0];
  wire [1:0]  ack_state = ack_meta[9:8];
  wire [7:0]  ack_count = ack_meta[17:10] - 8'd1;
  wire [2:0]  ack_head = ack_meta[20:18];
  wire        ack_head_valid = ack_meta[21];
  wire        ack_stale = (ack_state == EMPTY) | ~tag_seen[ack_tag];
  wire        owner_ack = ((ack_state == OWNED) & (ack_owner == ack_tag)) | (ack_state == OWNERLESS);
  wire        release_all = ~ack_stale & owner_ack & ack_head_valid;
  wire        retire = ~ack_stale & ~release_all & (ack_count == 8'd0);
  wire [7:0]  head_tag = lane_tag[ack_head*8 +: 8];

  reg [21:0] ack_meta_new;

  always @* begin
    if (release_all)
      ack_meta_new = {1'b0, 3'd0, ack_count, OWNED, head_tag};
    else if (retire)
      ack_meta_new = 22'd0;
    else if (owner_ack)
      ack_meta_new = {ack_head_valid, ack_head, ack_count, OWNERLESS, ack_owner};
    else
      ack_meta_new = {ack_head_valid, ack_head, ack_count, ack_state, ack_owner};
  end

  wire [LANES-1:0] ack_waiters;

  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_waiter
      assign ack_waiters[j] = waiting[j] & (entry_q[j*8 +: 8] == ack_entry);
    end
  endgenerate

  // DECISION AT L3, REGISTERED INTO L4
  // The rest of the engine acts on the registered decision, which keeps the way compare off
  // the paths into the queue, steering and record state.
  wire is_ntc = s3_valid & ~s3_ack;
  wire is_ack = s3_valid & s3_ack;

  always @(posedge clk) begin
    if (rst)
      tag_seen <= 256'd0;
    else if (is_ntc & ntc_ok)
      tag_seen[ntc_tag] <= 1'b1;
  end

  reg             route_q;
  reg             pass_q;
  reg [2:0]       lane_q;
  reg             alloc_q;
  reg             stage_q;
  reg             unique_q;
  reg             waiter_q;
  reg [7:0]       entry_out_q;
  reg             ack_q;
  reg             stale_q;
  reg [LANES-1:0] release_q;

  always @(posedge clk) begin
    if (rst) begin
      route_q <= 1'b0;
      pass_q <= 1'b0;
      lane_q <= 3'd0;
      alloc_q <= 1'b0;
      stage_q <= 1'b0;
      unique_q <= 1'b0;
      waiter_q <= 1'b0;
      entry_out_q <= 8'd0;
      ack_q <= 1'b0;
      stale_q <= 1'b0;
      release_q <= {LANES{1'b0}};
    end else begin
      route_q <= is_ntc & ntc_ok;
      pass_q <= ~need_lane;
      lane_q <= free_lane;
      alloc_q <= is_ntc & ntc_ok & need_lane;
      stage_q <= is_ntc & ntc_ok & ~in_flight & ntc_hit;
      unique_q <= is_ntc & ntc_ok & ~in_flight & ~ntc_hit;
      waiter_q <= is_ntc & ntc_ok & in_flight;
      entry_out_q <= is_ntc ? {op_fp[5:0], ntc_way} : ack_entry;
      ack_q <= is_ack;
      stale_q <= is_ack & ack_stale;
      release_q <= (is_ack & release_all) ? ack_waiters : {LANES{1'b0}};
    end
  end

  assign dec_route = route_q;
  assign dec_pass = pass_q;
  assign dec_lane = lane_q;
  assign dec_alloc = alloc_q;
  assign dec_stage = stage_q;
  assign dec_unique = unique_q;
  assign dec_waiter = waiter_q;
  assign dec_entry = entry_out_q;
  assign dec_ack = ack_q;
  assign dec_stale = stale_q;
  assign dec_release = release_q;

  // L4 WRITE SLOT
  always @(posedge gclk) begin
    if (~ntc_busy)
      op_fp <= ntc_fp;
  end

  always @(posedge gclk) begin
    if (rst) begin
      s4_write <= 1'b0;
      s4_fp_write <= 1'b0;
      s4_way <= 2'd0;
      s4_set <= 6'd0;
      s4_meta <= 22'd0;
    end else begin
      if (s3_valid) begin
        s4_write <= (is_ntc & ntc_ok) | (is_ack & ~ack_stale);
        s4_fp_write <= is_ntc & ntc_ok & ~in_flight;
        s4_way <= is_ntc ? ntc_way : ack_way;
        s4_set <= is_ntc ? op_fp[5:0] : ack_set_q;
        s4_meta <= is_ntc ? ntc_meta : ack_meta_new;
      end
    end
  end

  // WAITERS AND LANE ENTRIES
  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane
      always @(posedge clk) begin
        if (rst) begin
          waiting[j] <= 1'b0;
          entry_q[j*8 +: 8] <= 8'd0;
        end else begin
          if (dec_alloc & (dec_lane == j)) begin
            waiting[j] <= dec_waiter;
            entry_q[j*8 +: 8] <= dec_entry;
          end else if (dec_release[j]) begin
            waiting[j] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  assign lane_entry = entry_q;

  // WAIT REASON OF THE OLDEST NOTICE
  reg wait_lane_q;
  reg wait_way_q;

  always @(posedge clk) begin
    if (rst) begin
      wait_lane_q <= 1'b0;
      wait_way_q <= 1'b0;
    end else if (is_ntc) begin
      wait_lane_q <= ~ntc_ok & ~no_way;
      wait_way_q <= no_way;
    end
  end

  assign wait_lane = wait_lane_q;
  assign wait_way = wait_way_q;

endmodule

// Verdict records: STAGE and final records, final records of one entry kept in arrival order.
module dve_ord #(
  parameter LANES = 3
) (
  input                  clk,
  input                  rst,

  // TABLE DECISIONS
  input                  dec_alloc,
  input  [2:0]           dec_lane,
  input                  dec_stage,
  input                  dec_unique,
  input  [7:0]           dec_tag,
  input  [7:0]           dec_entry,
  input  [35:0]          dec_ref,
  input  [LANES-1:0]     dec_release,
  input  [35:0]          ack_ref,
  output                 unique_busy,

  // LANES
  input  [8*LANES-1:0]   lane_tag,
  input  [8*LANES-1:0]   lane_entry,
  input  [LANES-1:0]     lane_vrd_valid,
  input  [LANES-1:0]     lane_vrd_match,
  input  [2*LANES-1:0]   lane_vrd_cause,
  output [LANES-1:0]     lane_vrd_ready,
  input  [LANES-1:0]     lane_done,
  output [LANES-1:0]     lane_finish,      // one cycle, the lane can take a new write
  output                 rd_request,
  output [2:0]           rd_request_lane,

  // EAST PORT
  output                 m_vrd_valid,
  input                  m_vrd_ready,
  output [7:0]           m_vrd_tag,
  output [1:0]           m_vrd_kind,
  output [7:0]           m_vrd_entry,
  output [35:0]          m_vrd_ref,

  output                 ev_match,
  output                 ev_unique,
  output                 ev_mismatch,
  output                 ev_format,
  output                 ev_length,
  output                 ev_lz4,
  output                 ev_data
);

  localparam [1:0] STAGE    = 2'd0;
  localparam [1:0] MATCH    = 2'd1;
  localparam [1:0] UNIQUE   = 2'd2;
  localparam [1:0] MISMATCH = 2'd3;

  // LANE VERDICT REGISTERS
  reg [LANES-1:0]   vrd_valid_q;
  reg [LANES-1:0]   vrd_match_q;
  reg [2*LANES-1:0] vrd_cause_q;

  always @(posedge clk) begin
    if (rst) begin
      vrd_valid_q <= {LANES{1'b0}};
      vrd_match_q <= {LANES{1'b0}};
      vrd_cause_q <= {2*LANES{1'b0}};
    end else begin
      vrd_valid_q <= lane_vrd_valid;
      vrd_match_q <= lane_vrd_match;
      vrd_cause_q <= lane_vrd_cause;
    end
  end

  // PER-LANE RECORD STATE
  reg [LANES-1:0]       final_pending;   // final record not yet sent
  reg [LANES-1:0]       stage_pending;
  reg [36*LANES-1:0]    ref_q;
  reg [LANES*LANES-1:0] older;           // bit j*LANES+i: lane j's write is older than lane i's

  // UNIQUE RECORD
  reg       unique_valid;
  reg [7:0] unique_tag;
  reg [7:0] unique_entry;

  // ORDER
  wire [LANES-1:0] blocked;
  wire [LANES-1:0] final_ready;

  genvar k;
  genvar m;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_order
      wire [LANES-1:0] ahead;

      for (m = 0; m < LANES; m = m + 1) begin : g_pair
        assign ahead[m] = final_pending[m] & older[m*LANES + k] & (lane_entry[m*8 +: 8] == lane_entry[k*8 +: 8]);
      end

      assign blocked[k] = |ahead;
      assign final_ready[k] = vrd_valid_q[k] & final_pending[k] & ~blocked[k];
    end
  endgenerate

  // ARBITER
  reg [2:0] stage_lane;
  reg [2:0] final_lane;
  reg       final_match;
  reg [1:0] final_cause;
  integer   i;

  always @* begin
    stage_lane = 3'd0;
    final_lane = 3'd0;
    final_match = 1'b0;
    final_cause = 2'd0;
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (stage_pending[i])
        stage_lane = i[2:0];
      if (final_ready[i]) begin
        final_lane = i[2:0];
        final_match = vrd_match_q[i];
        final_cause = vrd_cause_q[i*2 +: 2];
      end
    end
  end

  // A record is granted whenever the port stage has room, which keeps m_vrd_ready out of the
  // arbiter and the record state.
  reg  [1:0] out_count;
  wire       room = out_count != 2'd2;
  wire pick_unique = unique_valid;
  wire pick_stage = ~unique_valid & |stage_pending;
  wire pick_final = ~unique_valid & ~|stage_pending & |final_ready;
  wire grant_unique = room & pick_unique;
  wire grant_stage = room & pick_stage;
  wire grant_final = room & pick_final;

  // RECORD SELECT
  reg [7:0]  next_tag;
  reg [1:0]  next_kind;
  reg [7:0]  next_entry;
  reg [35:0] next_ref;

  always @* begin
    if (pick_unique) begin
      next_tag = unique_tag;
      next_kind = UNIQUE;
      next_entry = unique_entry;
      next_ref = 36'd0;
    end else if (pick_stage) begin
      next_tag = lane_tag[stage_lane*8 +: 8];
      next_kind = STAGE;
      next_entry = lane_entry[stage_lane*8 +: 8];
      next_ref = ref_q[stage_lane*36 +: 36];
    end else begin
      next_tag = lane_tag[final_lane*8 +: 8];
      next_kind = final_match ? MATCH : MISMATCH;
      next_entry = lane_entry[final_lane*8 +: 8];
      next_ref = final_match ? ref_q[final_lane*36 +: 36] : 36'd0;
    end
  end

  // TWO-ENTRY PORT STAGE
  reg [53:0] slot0;                     // {tag, kind, entry, ref}
  reg [53:0] slot1;
  reg        write_sel;
  reg        read_sel;
  reg        out_valid;

  wire       push = grant_unique | grant_stage | grant_final;
  wire       pop = out_valid & m_vrd_ready;
  wire [1:0] out_count_next = out_count + {1'b0, push} - {1'b0, pop};
  wire [53:0] record = {next_tag, next_kind, next_entry, next_ref};

  always @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
      out_valid <= 1'b0;
      write_sel <= 1'b0;
      read_sel <= 1'b0;
      slot0 <= 54'd0;
      slot1 <= 54'd0;
    end else begin
      out_count <= out_count_next;
      out_valid <= out_count_next != 2'd0;
      if (push)
        write_sel <= ~write_sel;
      if (pop)
        read_sel <= ~read_sel;
      if (push & ~write_sel)
        slot0 <= record;
      if (push & write_sel)
        slot1 <= record;
    end
  end

  wire [53:0] head = read_sel ? slot1 : slot0;

  assign m_vrd_valid = out_valid;
  assign m_vrd_tag = head[53:46];
  assign m_vrd_kind = head[45:44];
  assign m_vrd_entry = head[43:36];
  assign m_vrd_ref = head[35:0];

  // STATE UPDATES
  reg [LANES-1:0] vrd_ready_q;
  reg [LANES-1:0] reading;              // a MISMATCH was sent and its readout runs
  reg [LANES-1:0] finish_q;
  reg             rd_request_q;
  reg [2:0]       rd_request_lane_q;

  always @(posedge clk) begin
    if (rst) begin
      unique_valid <= 1'b0;
      unique_tag <= 8'd0;
      unique_entry <= 8'd0;
      rd_request_q <= 1'b0;
      rd_request_lane_q <= 3'd0;
    end else begin
      if (dec_unique) begin
        unique_valid <= 1'b1;
        unique_tag <= dec_tag;
        unique_entry <= dec_entry;
      end else if (grant_unique) begin
        unique_valid <= 1'b0;
      end
      rd_request_q <= grant_final & ~final_match;
      rd_request_lane_q <= final_lane;
    end
  end

  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane
      wire take = dec_alloc & (dec_lane == k);

      always @(posedge clk) begin
        if (rst) begin
          final_pending[k] <= 1'b0;
          stage_pending[k] <= 1'b0;
          ref_q[k*36 +: 36] <= 36'd0;
          vrd_ready_q[k] <= 1'b0;
          reading[k] <= 1'b0;
          finish_q[k] <= 1'b0;
        end else begin
          vrd_ready_q[k] <= grant_final & (final_lane == k);
          finish_q[k] <= (grant_final & (final_lane == k) & final_match) | (lane_done[k] & reading[k]);
          if (grant_final & (final_lane == k) & ~final_match)
            reading[k] <= 1'b1;
          else if (lane_done[k])
            reading[k] <= 1'b0;
          if (take) begin
            final_pending[k] <= 1'b1;
            stage_pending[k] <= dec_stage;
            ref_q[k*36 +: 36] <= dec_ref;
          end else begin
            if (grant_final & (final_lane == k))
              final_pending[k] <= 1'b0;
            if (dec_release[k]) begin
              stage_pending[k] <= 1'b1;
              ref_q[k*36 +: 36] <= ack_ref;
            end else if (grant_stage & (stage_lane == k)) begin
              stage_pending[k] <= 1'b0;
            end
          end
        end
      end

      // A new write is younger than every write still waiting for its final record.
      for (m = 0; m < LANES; m = m + 1) begin : g_age
        always @(posedge clk) begin
          if (rst)
            older[m*LANES + k] <= 1'b0;
          else if (take)
            older[m*LANES + k] <= (m != k) & final_pending[m];
          else if (dec_alloc & (dec_lane == m))
            older[m*LANES + k] <= 1'b0;
        end
      end
    end
  endgenerate

  assign unique_busy = unique_valid;
  assign lane_vrd_ready = vrd_ready_q;
  assign lane_finish = finish_q;
  assign rd_request = rd_request_q;
  assign rd_request_lane = rd_request_lane_q;

  // EVENTS
  assign ev_match = grant_final & final_match;
  assign ev_unique = grant_unique;
  assign ev_mismatch = grant_final & ~final_match;
  assign ev_format = grant_final & ~final_match & (final_cause == 2'd3);
  assign ev_length = grant_final & ~final_match & (final_cause == 2'd2);
  assign ev_lz4 = grant_final & ~final_match & (final_cause == 2'd1);
  assign ev_data = grant_final & ~final_match & (final_cause == 2'd0);

endmodule

// LZ4 copy engine: literal runs and matches into a 32-byte output window, eight bytes a cycle.
module dve_lz4_copy (
  input              clk,
  input              rst,
  input              clear,          // a new write begins
  input              start,          // decode begins, base is valid
  input      [7:0]   base_line,      // line of the first input byte
  input              stop,           // parser found a malformed block
  input              fill_done,      // pending buffer holds the whole chunk

  input              op_valid,
  input              op_match,
  input              op_last,
  input      [15:0]  op_arg,
  input      [12:0]  op_len,
  input      [13:0]  op_end,
  output             op_pop,

  output reg [8:0]   keep_line,      // line of the oldest input byte still needed
  output     [13:0]  lit_addr,
  input      [63:0]  lit_bytes,
  input      [8:0]   loaded_line,

  output             wr_req,
  output     [7:0]   wr_line,
  output     [127:0] wr_data,
  input              wr_gnt,
  output reg [8:0]   written,        // output lines written to the history buffer
  output     [255:0] window_bytes,

  output             src_req,
  output             src_pend,       // 1: read the pending buffer, 0: the history buffer
  output     [7:0]   src_line,
  input              src_gnt,
  input      [127:0] hist_rdata,
  input      [127:0] pend_rdata,

  output reg         error,
  output reg         finished
);

  // SHORT OFFSETS
  // A match with offset d below 8 repeats its last d bytes. From the third
  // cycle of such a match each byte is copied from a fixed distance, the
  // smallest multiple of d that is at least 8. The table gives that distance
  // less d.
  function [2:0] short_extra;
    input [2:0] d;
    begin
      case (d)
        3'd1:    short_extra = 3'd7;
        3'd2:    short_extra = 3'd6;
        3'd3:    short_extra = 3'd6;
        3'd4:    short_extra = 3'd4;
        3'd5:    short_extra = 3'd5;
        3'd6:    short_extra = 3'd6;
        default: short_extra = 3'd7;
      endcase
    end
  endfunction

  // Residues x mod d, three bits for each x from 0 to 15.
  localparam [47:0] MOD3 = 48'h088442211088;
  localparam [47:0] MOD5 = 48'h11a223444688;
  localparam [47:0] MOD6 = 48'h688b1a22c688;
  localparam [47:0] MOD7 = 48'h2358d11ac688;

  function [2:0] mod_small;
    input [3:0] x;
    input [2:0] d;
    begin
      case (d)
        3'd2:    mod_small = {2'd0, x[0]};
        3'd3:    mod_small = MOD3[x*3 +: 3];
        3'd4:    mod_small = {1'b0, x[1:0]};
        3'd5:    mod_small = MOD5[x*3 +: 3];
        3'd6:    mod_small = MOD6[x*3 +: 3];
        3'd7:    mod_small = MOD7[x*3 +: 3];
        default: mod_small = 3'd0;
      endcase
    end
  endfunction

  integer lane;
  integer slot;
  integer start_lane;
  integer step_lane;
  integer prep_lane;
  integer index_lane;

  reg          running;
  reg  [12:0]  o;                     // next output byte
  reg  [13:0]  plan;                  // output byte where the next queued operation starts
  reg  [63:0]  group [0:3];           // output window, four groups of eight bytes
  reg          ops_done;
  reg  [1:0]   sb_next;               // source buffer for the next far match

  // PREPARED OPERATION, RUNS ITS FIRST CYCLE FROM HERE
  reg          pv;
  reg          p_match;
  reg          p_last;
  reg          p_far;
  reg          p_short;
  reg  [1:0]   p_sb;
  reg  [12:0]  p_len;
  reg  [13:0]  p_end;                 // literal source, or input address after the match header
  reg  [13:0]  p_x;                   // literal source less the output lane
  reg  [13:0]  p_s;                   // match source start
  reg  [2:0]   p_d;
  reg  [2:0]   p_r;
  reg  [4:0]   p_idx [0:7];
  reg  [8:0]   p_fetch;
  reg  [8:0]   p_fetch_last;

  // OPERATION IN EXECUTION
  reg          ev;
  reg          e_match;
  reg          e_last;
  reg          e_far;
  reg          e_short;
  reg  [1:0]   e_sb;
  reg  [12:0]  rem;
  reg  [13:0]  lp;
  reg  [13:0]  lx;
  reg  [4:0]   idx [0:7];
  reg  [1:0]   mcycle;
  reg  [4:0]   ey;
  reg  [2:0]   er;
  reg  [2:0]   ed;
  reg  [13:0]  sp;
  reg  [8:0]   e_fetch;
  reg  [8:0]   e_fetch_last;

  // SOURCE BUFFERS, TWO LINES EACH
  reg  [127:0] sb_data  [0:5];
  reg  [8:0]   sb_tag   [0:5];
  reg  [5:0]   sb_valid;
  reg          fetch_wait;
  reg  [2:0]   fetch_slot;
  reg  [8:0]   fetch_tag;
  reg          fetch_pend;

  wire active = running && !error && !stop && !finished;

  function here;
    input [1:0] valid;
    input [8:0] tag0;
    input [8:0] tag1;
    input [8:0] line;
    begin
      here = line[0] ? (valid[1] && (tag1 == line)) : (valid[0] && (tag0 == line));
    end
  endfunction

  // EXECUTING OPERATION, THIS CYCLE
  wire [2:0]  lane0 = o[2:0];
  wire [3:0]  room = 4'd8 - {1'b0, lane0};
  wire [3:0]  cnt_a = !ev ? 4'd0 : ((rem < {9'd0, room}) ? rem[3:0] : room);
  wire [12:0] rem_a = rem - {9'd0, cnt_a};

  // READINESS
  // A cycle reads the line of its first byte and, when its bytes cross the
  // line end, the next line. Only the byte offset is added to the count, so
  // the stall logic has no wide adder.
  wire [13:0] lit_next_a = lp + {10'd0, cnt_a};
  wire [8:0]  lp_after = lp[12:4] + 9'd1;
  wire        lit_cross_a = ({1'b0, lp[3:0]} + {1'b0, cnt_a}) > 5'd16;
  wire        lit_ready_a = lit_cross_a ? (lp_after < loaded_line) : (lp[12:4] < loaded_line);

  wire [8:0]  sp_after = sp[12:4] + 9'd1;
  wire [1:0]  sb_valid_a = sb_valid[{e_sb, 1'b0} +: 2];
  wire [8:0]  sb_tag_a0 = sb_tag[{e_sb, 1'b0}];
  wire [8:0]  sb_tag_a1 = sb_tag[{e_sb, 1'b1}];
  wire        src_cross_a = ({1'b0, sp[3:0]} + {1'b0, cnt_a}) > 5'd16;
  wire        far_ready_a = here(sb_valid_a, sb_tag_a0, sb_tag_a1, sp[12:4]) &&
                            (!src_cross_a || here(sb_valid_a, sb_tag_a0, sb_tag_a1, sp_after));

  // The line two ahead of the oldest unwritten line shares its window slots.
  wire        window_full = (o[12:4] >= written + 9'd2);

  wire        ready_a = e_match ? (!e_far || far_ready_a) : lit_ready_a;
  wire        go_a = ev && active && ready_a && !window_full;
  wire        end_a = go_a && (rem_a == 13'd0);

  // PREPARED OPERATION, IN THE LANES THE EXECUTING ONE LEAVES
  wire [3:0]  lane_b = {1'b0, lane0} + cnt_a;
  wire [3:0]  room_b = 4'd8 - lane_b;
  wire [3:0]  cnt_b = (p_len < {9'd0, room_b}) ? p_len[3:0] : room_b;
  wire [3:0]  lane_end_b = lane_b + cnt_b;
  wire [12:0] rem_b = p_len - {9'd0, cnt_b};

  wire [13:0] lit_next_b = p_end + {10'd0, cnt_b};
  wire [8:0]  p_after = p_end[12:4] + 9'd1;
  wire        lit_cross_b = ({1'b0, p_end[3:0]} + {1'b0, cnt_b}) > 5'd16;
  wire        lit_ready_b = (p_len == 13'd0) || (lit_cross_b ? (p_after < loaded_line) : (p_end[12:4] < loaded_line));

  wire [8:0]  ps_after = p_s[12:4] + 9'd1;
  wire [1:0]  sb_valid_b = sb_valid[{p_sb, 1'b0} +: 2];
  wire [8:0]  sb_tag_b0 = sb_tag[{p_sb, 1'b0}];
  wire [8:0]  sb_tag_b1 = sb_tag[{p_sb, 1'b1}];
  wire        src_cross_b = ({1'b0, p_s[3:0]} + {1'b0, cnt_b}) > 5'd16;
  wire        far_ready_b = here(sb_valid_b, sb_tag_b0, sb_tag_b1, p_s[12:4]) &&
                            (!src_cross_b || here(sb_valid_b, sb_tag_b0, sb_tag_b1, ps_after));

  // Only one literal run and one match share a cycle, and a short-offset
  // match never follows other bytes of its own cycle.
  wire        mix_ok = !ev || (e_match != p_match);
  wire        short_ok = !ev || !p_short;
  wire        ready_b = p_match ? (!p_far || far_ready_b) : lit_ready_b;
  wire        go_b = pv && active && (!ev || end_a) && mix_ok && short_ok && ready_b && !window_full &&
                     ((cnt_b != 4'd0) || (p_len == 13'd0));
  wire        end_b = go_b && (rem_b == 13'd0);

  wire        prep_take = op_valid && active && (!pv || go_b);

  assign op_pop = prep_take;
  assign lit_addr = (ev && !e_match) ? lx : p_x;

  // OUTPUT LANES
  wire         match_a = ev && e_match;
  wire         use_far = match_a ? e_far : p_far;
  wire [1:0]   use_sb = match_a ? e_sb : p_sb;
  wire [255:0] win_flat = {group[3], group[2], group[1], group[0]};
  wire [255:0] sb_flat = {sb_data[{use_sb, 1'b1}], sb_data[{use_sb, 1'b0}]};
  wire [255:0] src_flat = use_far ? sb_flat : win_flat;
  reg  [63:0]  lanes;
  reg  [7:0]   lane_on;
  reg          lane_match;
  reg  [4:0]   lane_idx;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_match = (lane < lane_b) ? e_match : p_match;
      lane_idx = match_a ? idx[lane] : p_idx[lane];
      if (lane_match)
        lanes[lane*8 +: 8] = src_flat[lane_idx*8 +: 8];
      else
        lanes[lane*8 +: 8] = lit_bytes[lane*8 +: 8];
      lane_on[lane] = (lane >= lane0) && ((go_a && (lane < lane_b)) || (go_b && (lane >= lane_b) && (lane < lane_end_b)));
    end
  end

  assign window_bytes = win_flat;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (lane_on[slot])
        group[o[4:3]][slot*8 +: 8] <= lanes[slot*8 +: 8];
    end
  end

  // OPERATION CHECKS
  wire [13:0] plan_next = plan + {1'b0, op_len};
  wire        lit_over = (plan_next > 14'd4096) || (op_last && (plan_next != 14'd4096));
  wire        lit_overtake = (op_len != 13'd0) && (plan >= op_arg[13:0] + 14'd65);
  wire        match_before = (op_arg > {2'd0, plan});
  wire        match_over = (plan_next > 14'd4096);
  wire        match_overtake = (plan_next >= op_end + 14'd65);
  wire        op_bad = op_match ? (match_before || match_over || match_overtake) : (lit_over || lit_overtake);

  // MATCH START INDICES
  wire [13:0] source = plan - op_arg[13:0];
  wire [13:0] source_last = plan_next - op_arg[13:0] - 14'd1;
  reg  [4:0]  first_idx [0:7];
  reg  [3:0]  rel;

  always @* begin
    for (start_lane = 0; start_lane < 8; start_lane = start_lane + 1) begin
      rel = start_lane[3:0] - {1'b0, plan[2:0]};
      if (op_arg < 16'd8)
        first_idx[start_lane] = source[4:0] + {2'd0, mod_small(rel, op_arg[2:0])};
      else
        first_idx[start_lane] = source[4:0] + {rel[3], rel};
    end
  end

  // NEXT-CYCLE INDICES
  reg  [4:0]  next_idx_a [0:7];
  reg  [4:0]  next_idx_b [0:7];
  reg  [3:0]  wrap;

  always @* begin
    for (step_lane = 0; step_lane < 8; step_lane = step_lane + 1) begin
      wrap = step_lane[3:0] + 4'd8 - {1'b0, er};
      if (e_short && (mcycle == 2'd0))
        next_idx_a[step_lane] = ey + {2'd0, mod_small(wrap, ed)};
      else if (e_short && (mcycle == 2'd1))
        next_idx_a[step_lane] = ey + 5'd16 + step_lane[4:0] - {2'd0, er} - {2'd0, short_extra(ed)};
      else
        next_idx_a[step_lane] = idx[step_lane] + 5'd8;

      wrap = step_lane[3:0] + 4'd8 - {1'b0, p_r};
      if (p_short)
        next_idx_b[step_lane] = p_s[4:0] + {2'd0, mod_small(wrap, p_d)};
      else
        next_idx_b[step_lane] = p_idx[step_lane] + 5'd8;
    end
  end

  // PIPELINE CONTROL
  // The new output pointer is the group base plus the last lane written,
  // so the stall decision only selects between precomputed values.
  wire [9:0]  group_after = o[12:3] + 10'd1;
  wire [3:0]  lane_stop = go_b ? lane_end_b : lane_b;
  wire [12:0] o_next = lane_stop[3] ? {group_after, 3'd0} : {o[12:3], lane_stop[2:0]};

  always @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      o <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_line <= 9'd0;
      pv <= 1'b0;
      ev <= 1'b0;
      sb_next <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      o <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_line <= {1'b0, base_line};
      pv <= 1'b0;
      ev <= 1'b0;
      sb_next <= 2'd0;
    end else if (active) begin
      // queue head into the prepared stage
      if (op_valid && (!pv || go_b) && op_bad)
        error <= 1'b1;
      if (prep_take && !op_bad) begin
        pv <= 1'b1;
        plan <= plan_next;
        if (op_match && (op_arg > 16'd32))
          sb_next <= (sb_next == 2'd2) ? 2'd0 : sb_next + 2'd1;
      end else if (go_b) begin
        pv <= 1'b0;
      end

      // output
      if (go_a || go_b)
        o <= o_next;
      if ((go_a && e_last && end_a) || (go_b && p_last && end_b))
        ops_done <= 1'b1;

      // executing operation
      if (go_b && !end_b) begin
        ev <= 1'b1;
        e_match <= p_match;
        e_last <= p_last;
        e_far <= p_far;
        e_short <= p_short;
        e_sb <= p_sb;
        rem <= rem_b;
        lp <= lit_next_b;
        lx <= p_x + 14'd8;
        mcycle <= 2'd1;
        ey <= p_s[4:0];
        er <= p_r;
        ed <= p_d;
        sp <= p_s + {10'd0, cnt_b};
      end else if (go_a) begin
        ev <= !end_a;
        rem <= rem_a;
        lp <= lit_next_a;
        lx <= lx + 14'd8;
        sp <= sp + {10'd0, cnt_a};
        if (mcycle != 2'd3)
          mcycle <= mcycle + 2'd1;
      end

      // input still needed
      if (go_b)
        keep_line <= p_match ? p_end[12:4] : lit_next_b[12:4];
      else if (go_a && !e_match)
        keep_line <= lit_next_a[12:4];

      // line writes
      if (wr_req && wr_gnt)
        written <= written + 9'd1;
      if (ops_done && (written == 9'd256))
        finished <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (prep_take) begin
      p_match <= op_match;
      p_last <= op_last;
      p_len <= op_len;
      p_end <= op_match ? op_end : op_arg[13:0];
      p_x <= op_arg[13:0] - {11'd0, plan[2:0]};
      p_s <= source;
      p_d <= op_arg[2:0];
      p_r <= plan[2:0];
      p_short <= (op_arg < 16'd8);
      p_far <= (op_arg > 16'd32);
      p_sb <= sb_next;
      for (prep_lane = 0; prep_lane < 8; prep_lane = prep_lane + 1)
        p_idx[prep_lane] <= first_idx[prep_lane];
    end
  end

  always @(posedge clk) begin
    for (index_lane = 0; index_lane < 8; index_lane = index_lane + 1) begin
      if (go_b && !end_b)
        idx[index_lane] <= next_idx_b[index_lane];
      else if (go_a && e_match)
        idx[index_lane] <= next_idx_a[index_lane];
    end
  end

  // LINE WRITES
  assign wr_req = active && ({1'b0, written} < {1'b0, o[12:4]}) && (written < loaded_line);
  assign wr_line = written[7:0];
  assign wr_data = written[0] ? {group[3], group[2]} : {group[1], group[0]};

  // SOURCE FETCH
  // Far matches take the three source buffers in turn, so the executing
  // match, the prepared one and the queue head each have their own. Lines
  // are fetched for the executing match first, then the prepared one, then
  // the queue head. A buffered line never goes stale: history lines are
  // read only once written, and pending lines never change.
  reg         q_started;
  reg  [8:0]  q_fetch;
  reg  [8:0]  q_fetch_last;
  reg  [8:0]  q_fetch_first;

  wire        q_far = op_valid && op_match && (op_arg > 16'd32);
  wire        need_e = ev && e_match && e_far && (e_fetch <= e_fetch_last);
  wire        need_p = pv && p_match && p_far && (p_fetch <= p_fetch_last);
  wire        need_q = q_far && q_started && (q_fetch <= q_fetch_last);
  wire [1:0]  target = need_e ? 2'd0 : (need_p ? 2'd1 : 2'd2);
  wire [8:0]  fetch_line = need_e ? e_fetch : (need_p ? p_fetch : q_fetch);
  wire [1:0]  fetch_sb = need_e ? e_sb : (need_p ? p_sb : sb_next);
  wire [8:0]  fetch_first = need_e ? sp[12:4] : (need_p ? p_s[12:4] : q_fetch_first);
  wire [2:0]  fetch_index = {fetch_sb, fetch_line[0]};
  wire        fetch_here = sb_valid[fetch_index] && (sb_tag[fetch_index] == fetch_line);
  // Lines are fetched in order, so the slot holds a line still to be read
  // exactly when the line two back is not below the first line needed.
  wire        slot_busy = (fetch_line >= fetch_first + 9'd2);
  wire        line_ready = fill_done || (fetch_line < written);
  wire        fetching = active && (need_e || need_p || need_q);
  wire        fetch_step = fetching && (fetch_here || (src_req && src_gnt));

  assign src_req = fetching && !fetch_here && !slot_busy && line_ready;
  assign src_pend = fill_done;
  assign src_line = fetch_line[7:0];

  // Only the line numbers of these addresses are used.
  wire unused_bits = ^{source_last[13], source_last[3:0], lit_next_a[13], lit_next_a[3:0],
                       lit_next_b[13], lit_next_b[3:0], p_end[13], p_end[3:0]};

  wire [8:0]  p_fetch_now = (fetch_step && (target == 2'd1)) ? p_fetch + 9'd1 : p_fetch;
  wire [8:0]  q_fetch_now = (fetch_step && (target == 2'd2)) ? q_fetch + 9'd1 : q_fetch;

  always @(posedge clk) begin
    if (rst || clear || start) begin
      sb_valid <= 6'd0;
      fetch_wait <= 1'b0;
      q_started <= 1'b0;
      e_fetch <= 9'd1;
      e_fetch_last <= 9'd0;
      p_fetch <= 9'd1;
      p_fetch_last <= 9'd0;
      q_fetch <= 9'd1;
      q_fetch_last <= 9'd0;
    end else begin
      if (prep_take) begin
        q_started <= 1'b0;
      end else if (active && q_far && !q_started) begin
        q_started <= 1'b1;
        q_fetch <= source[12:4];
        q_fetch_last <= source_last[12:4];
        q_fetch_first <= source[12:4];
      end else if (fetch_step && (target == 2'd2)) begin
        q_fetch <= q_fetch + 9'd1;
      end

      if (prep_take) begin
        p_fetch <= q_started ? q_fetch_now : source[12:4];
        p_fetch_last <= source_last[12:4];
      end else if (fetch_step && (target == 2'd1)) begin
        p_fetch <= p_fetch + 9'd1;
      end

      if (active && go_b && !end_b) begin
        e_fetch <= p_fetch_now;
        e_fetch_last <= p_fetch_last;
      end else if (fetch_step && (target == 2'd0)) begin
        e_fetch <= e_fetch + 9'd1;
      end

      fetch_wait <= src_req && src_gnt;
      if (src_req && src_gnt) begin
        fetch_slot <= fetch_index;
        fetch_tag <= fetch_line;
        fetch_pend <= fill_done;
        sb_valid[fetch_index] <= 1'b0;
      end
      if (fetch_wait) begin
        sb_tag[fetch_slot] <= fetch_tag;
        sb_valid[fetch_slot] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch_wait)
      sb_data[fetch_slot] <= fetch_pend ? pend_rdata : hist_rdata;
  end

endmodule

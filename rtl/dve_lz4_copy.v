// LZ4 copy engine: literal runs and matches into a 32-byte output window, eight bytes a cycle.
module dve_lz4_copy (
  input              clk,
  input              rst,
  input              clear,          // a new write begins
  input              start,          // decode begins, base is valid
  input      [12:0]  base,
  input              stop,           // parser found a malformed block
  input              fill_done,      // pending buffer holds the whole chunk

  input              op_valid,
  input              op_match,
  input              op_last,
  input      [15:0]  op_arg,
  input      [12:0]  op_len,
  input      [13:0]  op_end,
  output             op_pop,

  output reg [13:0]  keep_addr,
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

  function [2:0] mod_small;
    input [3:0] x;
    input [2:0] d;
    begin
      mod_small = x % {1'b0, d};
    end
  endfunction

  reg          running;
  reg  [12:0]  o;                     // next output byte
  reg  [13:0]  plan;                  // output byte where the next queued operation starts
  reg  [63:0]  group [0:3];           // output window, four groups of eight bytes
  reg          ops_done;

  // PREPARED OPERATION
  reg          pv;
  reg          p_match;
  reg          p_last;
  reg          p_far;
  reg          p_short;
  reg  [12:0]  p_len;
  reg  [13:0]  p_end;                 // literal source, or input address after the match header
  reg  [13:0]  p_x;                   // literal source less the output lane
  reg  [13:0]  p_s;                   // match source start
  reg  [2:0]   p_d;
  reg  [2:0]   p_r;

  // OPERATION IN EXECUTION
  reg          ev;
  reg          e_match;
  reg          e_last;
  reg          e_far;
  reg          e_short;
  reg  [12:0]  rem;
  reg  [13:0]  lp;
  reg  [13:0]  lx;
  reg  [4:0]   idx [0:7];
  reg  [1:0]   mcycle;
  reg  [4:0]   ey;
  reg  [2:0]   er;
  reg  [2:0]   ed;
  reg  [13:0]  sp;
  reg  [8:0]   fetch_line;
  reg  [8:0]   fetch_last;

  // SOURCE BUFFER
  reg  [127:0] sb_data [0:1];
  reg  [8:0]   sb_tag  [0:1];
  reg          sb_valid [0:1];
  reg          fetch_wait;
  reg          fetch_slot;
  reg  [8:0]   fetch_tag;
  reg          fetch_pend;

  wire active = running && !error && !stop && !finished;

  // CYCLE SIZE
  wire [2:0]  lane0 = o[2:0];
  wire [3:0]  room = 4'd8 - {1'b0, lane0};
  wire [3:0]  cnt = (rem < {9'd0, room}) ? rem[3:0] : room;
  wire [12:0] rem_left = rem - {9'd0, cnt};
  wire        last_cycle = (rem_left == 13'd0);

  // LITERAL AVAILABILITY
  wire [13:0] lit_top = lp + {10'd0, cnt} - 14'd1;
  wire        lit_ready = (cnt == 4'd0) || (lit_top[12:4] < loaded_line);

  // SOURCE AVAILABILITY
  wire [13:0] src_top = sp + {10'd0, cnt} - 14'd1;
  wire [8:0]  src_first = sp[12:4];
  wire [8:0]  src_second = src_top[12:4];
  wire        first_here = sb_valid[src_first[0]] && (sb_tag[src_first[0]] == src_first);
  wire        second_here = sb_valid[src_second[0]] && (sb_tag[src_second[0]] == src_second);
  wire        far_ready = !e_far || (first_here && second_here);

  // The line two ahead of the oldest unwritten line shares its window slots.
  wire        window_full = (o[12:4] >= written + 9'd2);

  wire        op_ready = e_match ? far_ready : lit_ready;
  wire        go = ev && active && op_ready && !window_full;
  wire        ex_finish = go && last_cycle;

  wire        exec_take = pv && active && (!ev || ex_finish);
  wire        prep_take = op_valid && active && (!pv || exec_take);

  assign op_pop = prep_take;
  assign lit_addr = lx;

  // OUTPUT LANES
  wire [255:0] win_flat = {group[3], group[2], group[1], group[0]};
  wire [255:0] src_flat = e_far ? {sb_data[1], sb_data[0]} : win_flat;
  reg  [63:0]  lanes;
  reg  [7:0]   lane_on;
  integer k;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      if (e_match)
        lanes[k*8 +: 8] = src_flat[idx[k]*8 +: 8];
      else
        lanes[k*8 +: 8] = lit_bytes[k*8 +: 8];
      lane_on[k] = (k >= lane0) && (k < lane0 + cnt);
    end
  end

  assign window_bytes = win_flat;

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (go && lane_on[k])
        group[o[4:3]][k*8 +: 8] <= lanes[k*8 +: 8];
    end
  end

  // OPERATION CHECKS
  wire [13:0] plan_next = plan + {1'b0, op_len};
  wire        lit_over = (plan_next > 14'd4096) || (op_last && (plan_next != 14'd4096));
  wire        lit_overtake = (op_len != 13'd0) && (plan >= op_arg[13:0] + 14'd65);
  wire        match_before = ({2'd0, op_arg} > {2'd0, plan});
  wire        match_over = (plan_next > 14'd4096);
  wire        match_overtake = (plan_next >= op_end + 14'd65);
  wire        op_bad = op_match ? (match_before || match_over || match_overtake) : (lit_over || lit_overtake);

  // MATCH START INDICES
  reg  [4:0]  start_idx [0:7];
  reg  [3:0]  lane_rel;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      lane_rel = k[3:0] - {1'b0, p_r};
      if (p_short)
        start_idx[k] = p_s[4:0] + {2'd0, mod_small(lane_rel, p_d)};
      else
        start_idx[k] = p_s[4:0] + {lane_rel[3], lane_rel};
    end
  end

  // NEXT-CYCLE INDICES
  reg  [4:0]  next_idx [0:7];
  reg  [3:0]  lane_wrap;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      lane_wrap = k[3:0] + 4'd8 - {1'b0, er};
      if (e_short && (mcycle == 2'd0))
        next_idx[k] = ey + {2'd0, mod_small(lane_wrap, ed)};
      else if (e_short && (mcycle == 2'd1))
        next_idx[k] = ey + 5'd16 + k[4:0] - {2'd0, er} - {2'd0, short_extra(ed)};
      else
        next_idx[k] = idx[k] + 5'd8;
    end
  end

  wire [13:0] p_src_last = p_s + {1'b0, p_len} - 14'd1;

  // PIPELINE CONTROL
  always @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      o <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_addr <= 14'd0;
      pv <= 1'b0;
      ev <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      o <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_addr <= {1'b0, base};
      pv <= 1'b0;
      ev <= 1'b0;
    end else if (active) begin
      // queue head into the prepared stage
      if (op_valid && (!pv || exec_take) && op_bad)
        error <= 1'b1;
      if (prep_take && !op_bad) begin
        pv <= 1'b1;
        plan <= plan_next;
      end else if (exec_take) begin
        pv <= 1'b0;
      end

      // execution
      if (go) begin
        o <= o + {9'd0, cnt};
        rem <= rem_left;
        if (!e_match) begin
          lp <= lp + {10'd0, cnt};
          lx <= lx + 14'd8;
          keep_addr <= lp + {10'd0, cnt};
        end else begin
          sp <= sp + {10'd0, cnt};
          if (mcycle != 2'd3)
            mcycle <= mcycle + 2'd1;
        end
        if (last_cycle && e_last)
          ops_done <= 1'b1;
      end

      if (exec_take) begin
        ev <= 1'b1;
      end else if (ex_finish) begin
        ev <= 1'b0;
      end

      if (exec_take) begin
        e_match <= p_match;
        e_last <= p_last;
        e_far <= p_far;
        e_short <= p_short;
        rem <= p_len;
        lp <= p_end;
        lx <= p_x;
        keep_addr <= p_end;
        mcycle <= 2'd0;
        ey <= p_s[4:0];
        er <= p_r;
        ed <= p_d;
        sp <= p_s;
      end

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
      p_s <= plan - op_arg[13:0];
      p_d <= op_arg[2:0];
      p_r <= plan[2:0];
      p_short <= (op_arg < 16'd8);
      p_far <= (op_arg > 16'd32);
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (active && exec_take)
        idx[k] <= start_idx[k];
      else if (active && go && e_match)
        idx[k] <= next_idx[k];
    end
  end

  // LINE WRITES
  assign wr_req = active && (written < {1'b0, o[12:4]}) && (written < loaded_line);
  assign wr_line = written[7:0];
  assign wr_data = written[0] ? {group[3], group[2]} : {group[1], group[0]};

  // SOURCE FETCH
  wire        fetching = ev && e_match && e_far && (fetch_line <= fetch_last);
  wire        fetch_here = sb_valid[fetch_line[0]] && (sb_tag[fetch_line[0]] == fetch_line);
  wire        slot_busy = sb_valid[fetch_line[0]] && (sb_tag[fetch_line[0]] >= src_first) && (sb_tag[fetch_line[0]] < fetch_line);
  wire        line_ready = fill_done || (fetch_line < written);

  assign src_req = active && fetching && !fetch_here && !fetch_wait && !slot_busy && line_ready;
  assign src_pend = fill_done;
  assign src_line = fetch_line[7:0];

  always @(posedge clk) begin
    if (rst || start) begin
      sb_valid[0] <= 1'b0;
      sb_valid[1] <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_line <= 9'd0;
      fetch_last <= 9'd0;
    end else begin
      if (active && exec_take) begin
        fetch_line <= p_s[12:4];
        fetch_last <= p_src_last[12:4];
      end else if (active && fetching && fetch_here) begin
        fetch_line <= fetch_line + 9'd1;
      end else if (src_req && src_gnt) begin
        fetch_line <= fetch_line + 9'd1;
      end

      if (src_req && src_gnt) begin
        fetch_wait <= 1'b1;
        fetch_slot <= fetch_line[0];
        fetch_tag <= fetch_line;
        fetch_pend <= fill_done;
        sb_valid[fetch_line[0]] <= 1'b0;
      end

      if (fetch_wait) begin
        fetch_wait <= 1'b0;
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

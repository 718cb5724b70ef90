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
  input      [13:0]  op_source,
  input      [8:0]   op_source_last,
  input              op_far,
  input              far0_valid,
  input      [13:0]  far0_source,
  input      [8:0]   far0_source_last,
  input              far1_valid,
  input      [13:0]  far1_source,
  input      [8:0]   far1_source_last,
  output             op_pop,

  output reg [8:0]   keep_line,      // line of the oldest input byte still needed
  output     [2:0]   lit_slot,       // window slot and byte of the first of eight literal bytes,
  output     [3:0]   lit_byte,       // which may be up to 7 below the input
  input      [63:0]  lit_bytes,
  input      [8:0]   loaded_line,

  output             wr_req,
  output     [7:0]   wr_line,
  output     [127:0] wr_data,
  input              wr_gnt,
  output reg [8:0]   written,        // output lines written to the history buffer
  output     [255:0] window_bytes,

  output             src_req,
  output             src_pend,       // 1: the pending buffer may serve the read
  output             src_hist,       // 1: the history buffer may serve the read
  output     [7:0]   src_line,
  input              src_gnt,
  input              src_from_pend,  // with src_gnt: the pending buffer serves it
  input      [127:0] hist_rdata,
  input      [127:0] pend_rdata,

  output reg         error,
  output reg         finished
);

  // SHORT OFFSETS
  // The functions here are automatic: each call has its own inputs and
  // variables, so a call in clocked logic and a call in combinational
  // logic share no storage.
  // A match with offset d below 8 repeats its last d bytes. From the third
  // cycle of such a match each byte is copied from a fixed distance, the
  // smallest multiple of d that is at least 8. The table gives that distance
  // less d.
  function automatic [2:0] short_extra;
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

  function automatic [2:0] mod_small;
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

  // INPUT WINDOW SLOTS
  // The parser keeps input line L in window slot L mod 5, and line -1 in
  // slot 4. Literal addresses carry their slot in a register.
  function automatic [2:0] slot_of;
    input [9:0] line;
    reg   [4:0] sum;
    reg   [2:0] rest;
    begin
      sum = {1'b0, line[7:4]} + {1'b0, line[3:0]} + {4'd0, line[8]};
      case (sum)
        5'd0, 5'd5, 5'd10, 5'd15, 5'd20, 5'd25, 5'd30: rest = 3'd0;
        5'd1, 5'd6, 5'd11, 5'd16, 5'd21, 5'd26, 5'd31: rest = 3'd1;
        5'd2, 5'd7, 5'd12, 5'd17, 5'd22, 5'd27:        rest = 3'd2;
        5'd3, 5'd8, 5'd13, 5'd18, 5'd23, 5'd28:        rest = 3'd3;
        default:                                       rest = 3'd4;
      endcase
      slot_of = line[9] ? 3'd4 : rest;
    end
  endfunction

  function automatic [2:0] slot_after;
    input [2:0] slot;
    begin
      slot_after = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
    end
  endfunction

  integer lane;
  integer slot;
  integer start_lane;
  integer step_lane;
  integer copy_lane;
  integer take_lane;
  integer index_lane;

  reg          running;
  reg  [12:0]  out_pos;               // next output byte
  reg  [13:0]  plan;                  // output byte where the next queued operation starts
  reg  [63:0]  group [0:3];           // output window, four groups of eight bytes
  reg          ops_done;
  reg  [1:0]   buffer_next;           // source buffer for the next far match

  // PREPARED OPERATION, RUNS ITS FIRST CYCLE FROM HERE
  // Its first cycle starts at lane plan[2:0], which is where the executing
  // operation ends, so the lanes, byte count and stop position of that cycle
  // are worked out when the operation is taken from the queue.
  reg          prep_valid;
  reg          prep_match;
  reg          prep_last;
  reg          prep_far;
  reg          prep_short;
  reg  [1:0]   prep_buffer;
  reg  [12:0]  prep_len;
  reg  [13:0]  prep_end;              // literal source, or input address after the match header
  reg  [13:0]  prep_lit_base;         // literal source less the output lane
  reg  [2:0]   prep_lit_slot;
  reg  [13:0]  prep_lit_next;         // literal source after the first cycle
  reg  [13:0]  prep_source;           // match source start
  reg  [13:0]  prep_source_next;      // match source after the first cycle
  reg  [2:0]   prep_offset;
  reg  [2:0]   prep_lane;
  reg  [39:0]  prep_index;            // five bits per byte lane
  reg  [8:0]   prep_fetch;
  reg  [8:0]   prep_fetch_last;
  reg  [7:0]   prep_mask;             // lanes written in the first cycle
  reg          prep_movable;          // the first cycle writes a byte, or the run is empty
  reg          prep_once;             // the whole operation fits its first cycle
  reg  [12:0]  prep_left;             // bytes left after the first cycle
  reg  [12:0]  prep_stop;             // output pointer after the first cycle
  reg  [12:0]  prep_finish;           // output pointer after the operation
  reg          prep_lit_cross;        // first cycle reads two input lines
  reg          prep_src_cross;        // first cycle reads two source lines
  reg          prep_tail;             // fewer than 8 bytes left after the first cycle
  reg          prep_final;            // at most 8 bytes left after the first cycle
  reg  [7:0]   prep_tail_mask;        // lanes of the second cycle

  // OPERATION IN EXECUTION
  // It always starts a cycle at lane 0, because its first cycle ran to the
  // end of a group.
  reg          exec_valid;
  reg          exec_match;
  reg          exec_last;
  reg          exec_far;
  reg          exec_short;
  reg  [1:0]   exec_buffer;
  reg  [12:0]  exec_left;
  reg  [12:0]  exec_finish;
  reg          exec_tail;             // fewer than 8 bytes left
  reg          exec_final;            // at most 8 bytes left
  reg  [7:0]   exec_mask;             // lanes of the next cycle
  reg  [13:0]  lit_pos;
  reg  [13:0]  lit_base;
  reg  [2:0]   lit_slot_exec;
  reg  [39:0]  exec_index;            // five bits per byte lane
  reg  [1:0]   match_cycle;
  reg  [4:0]   exec_source_low;
  reg  [2:0]   exec_lane;
  reg  [2:0]   exec_offset;
  reg  [13:0]  source_pos;
  reg  [8:0]   exec_fetch;
  reg  [8:0]   exec_fetch_last;

  // SOURCE BUFFERS, TWO LINES EACH
  reg  [127:0] buffer_data  [0:5];
  reg  [8:0]   buffer_tag   [0:5];
  reg  [5:0]   buffer_valid;
  reg          fetch_wait;
  reg  [2:0]   fetch_slot;
  reg          fetch_pend;

  wire active = running && !error && !stop && !finished;

  function automatic buffered;
    input [1:0] valid;
    input [8:0] tag0;
    input [8:0] tag1;
    input [8:0] line;
    begin
      buffered = line[0] ? (valid[1] && (tag1 == line)) : (valid[0] && (tag0 == line));
    end
  endfunction

  // EXECUTING OPERATION, THIS CYCLE
  wire [3:0]  count_exec = exec_tail ? {1'b0, exec_left[2:0]} : 4'd8;

  // READINESS
  // A cycle reads the line of its first byte and, when its bytes cross the
  // line end, the next line.
  wire [13:0] lit_next_exec = lit_pos + {10'd0, count_exec};
  wire [8:0]  lit_after = lit_pos[12:4] + 9'd1;
  wire        lit_cross_exec = ({1'b0, lit_pos[3:0]} + {1'b0, count_exec}) > 5'd16;
  wire        lit_ready_exec = lit_cross_exec ? (lit_after < loaded_line) : (lit_pos[12:4] < loaded_line);

  wire [8:0]  source_after = source_pos[12:4] + 9'd1;
  wire [1:0]  buffer_valid_exec = buffer_valid[{exec_buffer, 1'b0} +: 2];
  wire [8:0]  buffer_tag_exec0 = buffer_tag[{exec_buffer, 1'b0}];
  wire [8:0]  buffer_tag_exec1 = buffer_tag[{exec_buffer, 1'b1}];
  wire        src_cross_exec = ({1'b0, source_pos[3:0]} + {1'b0, count_exec}) > 5'd16;
  wire        far_ready_exec = buffered(buffer_valid_exec, buffer_tag_exec0, buffer_tag_exec1, source_pos[12:4]) &&
                            (!src_cross_exec || buffered(buffer_valid_exec, buffer_tag_exec0, buffer_tag_exec1, source_after));

  // The line two ahead of the oldest unwritten line shares its window slots.
  wire        window_full = (out_pos[12:4] >= written + 9'd2);

  wire        ready_exec = exec_match ? (!exec_far || far_ready_exec) : lit_ready_exec;
  wire        go_exec = exec_valid && active && ready_exec && !window_full;
  wire        end_exec = go_exec && exec_final;

  // PREPARED OPERATION, IN THE LANES THE EXECUTING ONE LEAVES
  wire [8:0]  prep_lit_after = prep_end[12:4] + 9'd1;
  wire        lit_ready_prep = (prep_len == 13'd0) || (prep_lit_cross ? (prep_lit_after < loaded_line) : (prep_end[12:4] < loaded_line));

  wire [8:0]  prep_source_after = prep_source[12:4] + 9'd1;
  wire [1:0]  buffer_valid_prep = buffer_valid[{prep_buffer, 1'b0} +: 2];
  wire [8:0]  buffer_tag_prep0 = buffer_tag[{prep_buffer, 1'b0}];
  wire [8:0]  buffer_tag_prep1 = buffer_tag[{prep_buffer, 1'b1}];
  wire        far_ready_prep = buffered(buffer_valid_prep, buffer_tag_prep0, buffer_tag_prep1, prep_source[12:4]) &&
                            (!prep_src_cross || buffered(buffer_valid_prep, buffer_tag_prep0, buffer_tag_prep1, prep_source_after));

  // Only one literal run and one match share a cycle, and a short-offset
  // match never follows other bytes of its own cycle.
  wire        mix_ok = !exec_valid || (exec_match != prep_match);
  wire        short_ok = !exec_valid || !prep_short;
  wire        ready_prep = prep_match ? (!prep_far || far_ready_prep) : lit_ready_prep;
  wire        after_exec = !exec_valid || (go_exec && exec_tail);
  wire        go_prep = prep_valid && active && after_exec && mix_ok && short_ok && ready_prep && !window_full && prep_movable;
  wire        end_prep = go_prep && prep_once;

  wire        prep_take = op_valid && active && (!prep_valid || go_prep);

  assign op_pop = prep_take;
  assign lit_byte = (exec_valid && !exec_match) ? lit_base[3:0] : prep_lit_base[3:0];
  assign lit_slot = (exec_valid && !exec_match) ? lit_slot_exec : prep_lit_slot;

  // OUTPUT LANES
  wire         match_exec = exec_valid && exec_match;
  wire         use_far = match_exec ? exec_far : prep_far;
  wire [1:0]   use_buffer = match_exec ? exec_buffer : prep_buffer;
  wire [255:0] window_flat = {group[3], group[2], group[1], group[0]};
  wire [127:0] fetch_data = fetch_pend ? pend_rdata : hist_rdata;
  wire         arrive_high = fetch_wait && (fetch_slot == {use_buffer, 1'b1});
  wire         arrive_low = fetch_wait && (fetch_slot == {use_buffer, 1'b0});
  wire [127:0] buffer_high = arrive_high ? fetch_data : buffer_data[{use_buffer, 1'b1}];
  wire [127:0] buffer_low = arrive_low ? fetch_data : buffer_data[{use_buffer, 1'b0}];
  wire [255:0] buffer_flat = {buffer_high, buffer_low};
  wire [255:0] source_flat = use_far ? buffer_flat : window_flat;
  wire [7:0]   lane_on = (go_exec ? exec_mask : 8'd0) | (go_prep ? prep_mask : 8'd0);
  reg  [63:0]  lanes;
  reg          lane_match;
  reg  [4:0]   lane_index;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      lane_match = (exec_valid && exec_mask[lane]) ? exec_match : prep_match;
      lane_index = match_exec ? exec_index[lane*5 +: 5] : prep_index[lane*5 +: 5];
      if (lane_match)
        lanes[lane*8 +: 8] = source_flat[lane_index*8 +: 8];
      else
        lanes[lane*8 +: 8] = lit_bytes[lane*8 +: 8];
    end
  end

  assign window_bytes = window_flat;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (lane_on[slot])
        group[out_pos[4:3]][slot*8 +: 8] <= lanes[slot*8 +: 8];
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

  // FIRST CYCLE OF THE QUEUE HEAD
  wire [3:0]  room_take = 4'd8 - {1'b0, plan[2:0]};
  wire [3:0]  count_take = (op_len < {9'd0, room_take}) ? op_len[3:0] : room_take;
  wire [3:0]  lane_end_take = {1'b0, plan[2:0]} + count_take;
  wire [13:0] stop_take = plan + {10'd0, count_take};
  wire [12:0] left_take = op_len - {9'd0, count_take};
  wire [13:0] lit_start_take = op_match ? op_end : op_arg[13:0];
  wire [13:0] lit_base_take = op_arg[13:0] - {11'd0, plan[2:0]};
  reg  [7:0]  mask_take;

  always @* begin
    for (take_lane = 0; take_lane < 8; take_lane = take_lane + 1)
      mask_take[take_lane] = (take_lane >= plan[2:0]) && (take_lane < lane_end_take);
  end

  // MATCH START INDICES
  wire [13:0] source = op_source;
  reg  [4:0]  first_index [0:7];
  reg  [3:0]  lane_offset;

  always @* begin
    for (start_lane = 0; start_lane < 8; start_lane = start_lane + 1) begin
      lane_offset = start_lane[3:0] - {1'b0, plan[2:0]};
      if (op_arg < 16'd8)
        first_index[start_lane] = source[4:0] + {2'd0, mod_small(lane_offset, op_arg[2:0])};
      else
        first_index[start_lane] = source[4:0] + {lane_offset[3], lane_offset};
    end
  end

  // NEXT-CYCLE INDICES
  reg  [4:0]  next_index_exec [0:7];
  reg  [4:0]  next_index_prep [0:7];
  reg  [3:0]  lane_wrap;

  always @* begin
    for (step_lane = 0; step_lane < 8; step_lane = step_lane + 1) begin
      lane_wrap = step_lane[3:0] + 4'd8 - {1'b0, exec_lane};
      if (exec_short && (match_cycle == 2'd0))
        next_index_exec[step_lane] = exec_source_low + {2'd0, mod_small(lane_wrap, exec_offset)};
      else if (exec_short && (match_cycle == 2'd1))
        next_index_exec[step_lane] = exec_source_low + 5'd16 + step_lane[4:0] - {2'd0, exec_lane} - {2'd0, short_extra(exec_offset)};
      else
        next_index_exec[step_lane] = exec_index[step_lane*5 +: 5] + 5'd8;

      lane_wrap = step_lane[3:0] + 4'd8 - {1'b0, prep_lane};
      if (prep_short)
        next_index_prep[step_lane] = prep_source[4:0] + {2'd0, mod_small(lane_wrap, prep_offset)};
      else
        next_index_prep[step_lane] = prep_index[step_lane*5 +: 5] + 5'd8;
    end
  end

  // PIPELINE CONTROL
  // Every output pointer the cycle can reach is held in a register, so the
  // stall decision only selects one.
  wire [12:0] group_after = {out_pos[12:3] + 10'd1, 3'd0};
  wire [12:0] out_pos_exec = exec_final ? exec_finish : group_after;
  wire [12:0] out_pos_next = go_prep ? prep_stop : out_pos_exec;

  always @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      out_pos <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_line <= 9'd0;
      prep_valid <= 1'b0;
      exec_valid <= 1'b0;
      buffer_next <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      error <= 1'b0;
      finished <= 1'b0;
      ops_done <= 1'b0;
      out_pos <= 13'd0;
      plan <= 14'd0;
      written <= 9'd0;
      keep_line <= {1'b0, base_line};
      prep_valid <= 1'b0;
      exec_valid <= 1'b0;
      buffer_next <= 2'd0;
    end else if (active) begin
      // queue head into the prepared stage
      if (op_valid && (!prep_valid || go_prep) && op_bad)
        error <= 1'b1;
      if (prep_take && !op_bad) begin
        prep_valid <= 1'b1;
        plan <= plan_next;
        if (op_far)
          buffer_next <= (buffer_next == 2'd2) ? 2'd0 : buffer_next + 2'd1;
      end else if (go_prep) begin
        prep_valid <= 1'b0;
      end

      // output
      if (go_exec || go_prep)
        out_pos <= out_pos_next;
      if ((go_exec && exec_last && end_exec) || (go_prep && prep_last && end_prep))
        ops_done <= 1'b1;

      // executing operation
      if (go_prep && !end_prep) begin
        exec_valid <= 1'b1;
        exec_match <= prep_match;
        exec_last <= prep_last;
        exec_far <= prep_far;
        exec_short <= prep_short;
        exec_buffer <= prep_buffer;
        exec_left <= prep_left;
        exec_finish <= prep_finish;
        exec_tail <= prep_tail;
        exec_final <= prep_final;
        exec_mask <= prep_tail_mask;
        lit_pos <= prep_lit_next;
        lit_base <= prep_lit_base + 14'd8;
        lit_slot_exec <= prep_lit_base[3] ? slot_after(prep_lit_slot) : prep_lit_slot;
        match_cycle <= 2'd1;
        exec_source_low <= prep_source[4:0];
        exec_lane <= prep_lane;
        exec_offset <= prep_offset;
        source_pos <= prep_source_next;
      end else if (go_exec) begin
        exec_valid <= !end_exec;
        exec_left <= exec_left - 13'd8;
        exec_tail <= (exec_left[12:4] == 9'd0);
        exec_final <= (exec_left[12:4] == 9'd0) || (exec_left == 13'd16);
        exec_mask <= (exec_left[12:4] == 9'd0) ? ((8'd1 << exec_left[2:0]) - 8'd1) : 8'hff;
        lit_pos <= lit_pos + 14'd8;
        lit_base <= lit_base + 14'd8;
        lit_slot_exec <= lit_base[3] ? slot_after(lit_slot_exec) : lit_slot_exec;
        source_pos <= source_pos + 14'd8;
        if (match_cycle != 2'd3)
          match_cycle <= match_cycle + 2'd1;
      end

      // input still needed
      if (go_prep)
        keep_line <= prep_match ? prep_end[12:4] : prep_lit_next[12:4];
      else if (go_exec && !exec_match)
        keep_line <= lit_next_exec[12:4];

      // line writes
      if (wr_req && wr_gnt)
        written <= written + 9'd1;
      if (ops_done && (written == 9'd256))
        finished <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (prep_take) begin
      prep_match <= op_match;
      prep_last <= op_last;
      prep_len <= op_len;
      prep_end <= lit_start_take;
      prep_lit_base <= lit_base_take;
      prep_lit_slot <= slot_of(lit_base_take[13:4]);
      prep_lit_next <= lit_start_take + {10'd0, count_take};
      prep_source <= source;
      prep_source_next <= source + {10'd0, count_take};
      prep_offset <= op_arg[2:0];
      prep_lane <= plan[2:0];
      prep_short <= (op_arg < 16'd8);
      prep_far <= op_far;
      prep_buffer <= buffer_next;
      prep_mask <= mask_take;
      prep_movable <= (count_take != 4'd0) || (op_len == 13'd0);
      prep_once <= (op_len == {9'd0, count_take});
      prep_left <= left_take;
      prep_tail <= (left_take[12:3] == 10'd0);
      prep_final <= (left_take[12:3] == 10'd0) || (left_take == 13'd8);
      prep_tail_mask <= (left_take[12:3] == 10'd0) ? ((8'd1 << left_take[2:0]) - 8'd1) : 8'hff;
      prep_stop <= stop_take[12:0];
      prep_finish <= plan_next[12:0];
      prep_lit_cross <= ({1'b0, lit_start_take[3:0]} + {1'b0, count_take}) > 5'd16;
      prep_src_cross <= ({1'b0, source[3:0]} + {1'b0, count_take}) > 5'd16;
      for (copy_lane = 0; copy_lane < 8; copy_lane = copy_lane + 1)
        prep_index[copy_lane*5 +: 5] <= first_index[copy_lane];
    end
  end

  always @(posedge clk) begin
    for (index_lane = 0; index_lane < 8; index_lane = index_lane + 1) begin
      if (go_prep && !end_prep)
        exec_index[index_lane*5 +: 5] <= next_index_prep[index_lane];
      else if (go_exec && exec_match)
        exec_index[index_lane*5 +: 5] <= next_index_exec[index_lane];
    end
  end

  // LINE WRITES
  assign wr_req = active && ({1'b0, written} < {1'b0, out_pos[12:4]}) && (written < loaded_line);
  assign wr_line = written[7:0];
  assign wr_data = written[0] ? {group[3], group[2]} : {group[1], group[0]};

  // SOURCE FETCH
  // Far matches take the three source buffers in turn, so the executing
  // match, the prepared one and the first far match in the queue each have
  // their own, and the second far match in the queue takes the next buffer
  // once neither the executing nor the prepared match holds it. Lines are
  // fetched for the executing match first, then the prepared one, then the
  // queue in order.
  // A buffered line never goes stale: history lines are read only once
  // written, and pending lines never change.
  reg         first_started;
  reg  [8:0]  first_fetch;
  reg         second_started;
  reg  [8:0]  second_fetch;

  // Each stream keeps a flag that its next line is not past its last, set
  // when it steps, so that choosing a stream needs no compare.
  reg         exec_more;
  reg         prep_more;
  reg         first_more;
  reg         second_more;

  // A queue stream starts from its own source line, so its first line can
  // be fetched in the cycle its match enters the queue.
  wire [8:0]  first_line = first_started ? first_fetch : far0_source[12:4];
  wire [8:0]  second_line = second_started ? second_fetch : far1_source[12:4];
  wire [1:0]  buffer_after = (buffer_next == 2'd2) ? 2'd0 : buffer_next + 2'd1;
  wire        second_free = !(exec_valid && exec_match && exec_far && (exec_buffer == buffer_after)) &&
                            !(prep_valid && prep_match && prep_far && (prep_buffer == buffer_after));

  wire        need_exec = exec_valid && exec_match && exec_far && exec_more;
  wire        need_prep = prep_valid && prep_match && prep_far && prep_more;
  wire        need_first = far0_valid && (!first_started || first_more);
  wire        need_second = far1_valid && second_free && (!second_started || second_more);

  wire        exec_more_after = (exec_fetch < exec_fetch_last);
  wire        prep_more_after = (prep_fetch < prep_fetch_last);
  wire        first_more_after = (first_line < far0_source_last);
  wire        second_more_after = (second_line < far1_source_last);
  wire [8:0]  fetch_line = need_exec ? exec_fetch : (need_prep ? prep_fetch : (need_first ? first_line : second_line));
  wire [1:0]  fetch_sb = need_exec ? exec_buffer : (need_prep ? prep_buffer : (need_first ? buffer_next : buffer_after));
  wire [2:0]  fetch_index = {fetch_sb, fetch_line[0]};
  wire        fetching = active && (need_exec || need_prep || need_first || need_second);

  // Each stream works out whether its line is present and whether it may be
  // read, so that the stream pointers do not wait on a tag compare behind
  // the choice of stream.
  wire [2:0]  exec_slot = {exec_buffer, exec_fetch[0]};
  wire [2:0]  prep_slot = {prep_buffer, prep_fetch[0]};
  wire [2:0]  first_slot = {buffer_next, first_line[0]};
  wire [2:0]  second_slot = {buffer_after, second_line[0]};
  wire        exec_here = buffer_valid[exec_slot] && (buffer_tag[exec_slot] == exec_fetch);
  wire        prep_here = buffer_valid[prep_slot] && (buffer_tag[prep_slot] == prep_fetch);
  wire        first_here = buffer_valid[first_slot] && (buffer_tag[first_slot] == first_line);
  wire        second_here = buffer_valid[second_slot] && (buffer_tag[second_slot] == second_line);

  // Lines are fetched in order, so a buffer slot still holds a line to be
  // read exactly when the line two back is not below the first line needed.
  wire        exec_open = (exec_fetch < source_pos[12:4] + 9'd2) && (fill_done || (exec_fetch < written));
  wire        prep_open = (prep_fetch < prep_source[12:4] + 9'd2) && (fill_done || (prep_fetch < written));
  wire        first_open = (first_line < far0_source[12:4] + 9'd2) && (fill_done || (first_line < written));
  wire        second_open = (second_line < far1_source[12:4] + 9'd2) && (fill_done || (second_line < written));

  wire        fetch_here = need_exec ? exec_here : (need_prep ? prep_here : (need_first ? first_here : second_here));
  wire        fetch_open = need_exec ? exec_open : (need_prep ? prep_open : (need_first ? first_open : second_open));

  // A line to fetch is first held in the request register, so the buffer
  // port decisions see no fetch logic. A new request may replace one that is
  // granted in the same cycle.
  reg         request;
  reg  [8:0]  request_line;
  reg  [2:0]  request_slot;
  reg         request_pend;
  reg         request_hist;

  wire        request_free = !request || src_gnt;
  wire        issue = fetching && !fetch_here && fetch_open && request_free;

  // The step of each stream is a flat term of its own flags.
  wire        exec_go = exec_here || (exec_open && request_free);
  wire        prep_go = prep_here || (prep_open && request_free);
  wire        first_go = first_here || (first_open && request_free);
  wire        second_go = second_here || (second_open && request_free);
  wire        step_exec = active && need_exec && exec_go;
  wire        step_prep = active && !need_exec && need_prep && prep_go;
  wire        step_first = active && !need_exec && !need_prep && need_first && first_go;
  wire        step_second = active && !need_exec && !need_prep && !need_first && need_second && second_go;

  assign src_req = request;
  assign src_pend = request_pend;
  assign src_hist = request_hist;
  assign src_line = request_line[7:0];

  // Only the line numbers of these addresses are used.
  wire unused_bits = ^{lit_next_exec[13], lit_next_exec[3:0],
                       prep_lit_next[13], prep_lit_next[3:0], prep_end[13], prep_end[3:0],
                       out_pos[2:0], prep_source[13], stop_take[13],
                       far0_source[13], far0_source[3:0], far1_source[13], far1_source[3:0]};

  wire [8:0]  prep_fetch_up = prep_fetch + 9'd1;
  wire [8:0]  first_line_up = first_line + 9'd1;
  wire [8:0]  second_line_up = second_line + 9'd1;
  wire [8:0]  exec_fetch_up = exec_fetch + 9'd1;

  wire [8:0]  prep_fetch_now = step_prep ? prep_fetch_up : prep_fetch;
  wire        prep_more_now = step_prep ? prep_more_after : prep_more;
  wire [8:0]  first_fetch_now = step_first ? first_line_up : first_line;
  wire        first_more_now = step_first ? first_more_after : (!first_started || first_more);
  wire        second_started_now = second_started || step_second;
  wire [8:0]  second_fetch_now = step_second ? second_line_up : second_fetch;
  wire        second_more_now = step_second ? second_more_after : second_more;

  always @(posedge clk) begin
    if (rst || clear || start) begin
      buffer_valid <= 6'd0;
      fetch_wait <= 1'b0;
      request <= 1'b0;
      first_started <= 1'b0;
      second_started <= 1'b0;
      exec_more <= 1'b0;
      prep_more <= 1'b0;
      first_more <= 1'b0;
      second_more <= 1'b0;
      exec_fetch <= 9'd1;
      exec_fetch_last <= 9'd0;
      prep_fetch <= 9'd1;
      prep_fetch_last <= 9'd0;
      first_fetch <= 9'd1;
      second_fetch <= 9'd1;
    end else begin
      // When the first far match leaves the queue, the second stream becomes
      // the first.
      if (prep_take && op_far) begin
        first_started <= second_started_now;
        first_fetch <= second_fetch_now;
        first_more <= second_more_now;
        second_started <= 1'b0;
      end else begin
        if (step_first) begin
          first_started <= 1'b1;
          first_fetch <= first_line_up;
          first_more <= first_more_after;
        end
        if (step_second) begin
          second_started <= 1'b1;
          second_fetch <= second_line_up;
          second_more <= second_more_after;
        end
      end

      if (prep_take) begin
        prep_fetch <= first_fetch_now;
        prep_fetch_last <= op_source_last;
        prep_more <= first_more_now;
      end else if (step_prep) begin
        prep_fetch <= prep_fetch_up;
        prep_more <= prep_more_after;
      end

      if (active && go_prep && !end_prep) begin
        exec_fetch <= prep_fetch_now;
        exec_fetch_last <= prep_fetch_last;
        exec_more <= prep_more_now;
      end else if (step_exec) begin
        exec_fetch <= exec_fetch_up;
        exec_more <= exec_more_after;
      end

      if (issue) begin
        request <= 1'b1;
        request_line <= fetch_line;
        request_slot <= fetch_index;
        request_pend <= fill_done;
        request_hist <= !fill_done || (fetch_line < written);
      end else if (src_gnt) begin
        request <= 1'b0;
      end

      // A line is marked present from the cycle its read data arrives, and
      // the lanes take it straight from the buffer port in that cycle.
      fetch_wait <= src_req && src_gnt;
      if (issue)
        buffer_valid[fetch_index] <= 1'b0;
      if (src_req && src_gnt) begin
        fetch_slot <= request_slot;
        fetch_pend <= src_from_pend;
        buffer_tag[request_slot] <= request_line;
        buffer_valid[request_slot] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch_wait)
      buffer_data[fetch_slot] <= fetch_data;
  end

endmodule

// LZ4 sequence parser over a five-line input window refilled from the history buffer.
module dve_lz4_parse (
  input              clk,
  input              rst,
  input              clear,          // a new write begins
  input              start,          // decode begins, base is valid
  input      [12:0]  base,           // history byte address of the first input byte
  input              stop,           // decode abandoned or finished

  output             refill_req,
  output     [7:0]   refill_line,
  input              refill_gnt,
  input      [127:0] hist_rdata,
  input              snoop_valid,    // the load writes a line of the copy
  input      [7:0]   snoop_line,
  input      [127:0] snoop_data,
  input      [8:0]   input_end,      // input lines below this one are in the history buffer

  input      [8:0]   keep_line,      // line of the oldest input byte the copy still needs
  input      [2:0]   lit_slot,       // window slot of the line of the first of eight literal bytes
  input      [3:0]   lit_byte,       // its byte in that line
  output     [63:0]  lit_bytes,
  output     [8:0]   loaded_line,    // input lines below this one have been read into the window

  output             op_valid,
  output             op_match,       // 0 literal run, 1 match
  output             op_last,        // literal run that ends the block
  output     [15:0]  op_arg,         // literal source address or match offset
  output     [12:0]  op_len,
  output     [13:0]  op_end,         // input address after the match header
  output     [13:0]  op_source,      // match source start
  output     [8:0]   op_source_last, // line of the last match source byte
  output             op_far,         // match with offset above 32
  output             far0_valid,     // first far match in the queue
  output     [13:0]  far0_source,
  output     [8:0]   far0_source_last,
  output             far1_valid,     // second far match in the queue
  output     [13:0]  far1_source,
  output     [8:0]   far1_source_last,
  input              op_pop,

  output reg         error
);

  // The functions here are automatic: each call has its own inputs and
  // variables, so a call in clocked logic and a call in combinational
  // logic share no storage.
  // LINE SLOT
  // Line L sits in window slot L mod 5. Since 16 = 1 mod 5, L mod 5 is the
  // sum of its two nibbles mod 5. Line -1 (a literal address below byte 0)
  // maps to slot 4, the slot before line 0.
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

  function automatic [127:0] slot_line;
    input [639:0] lines;
    input [2:0]   slot;
    begin
      case (slot)
        3'd0:    slot_line = lines[127:0];
        3'd1:    slot_line = lines[255:128];
        3'd2:    slot_line = lines[383:256];
        3'd3:    slot_line = lines[511:384];
        default: slot_line = lines[639:512];
      endcase
    end
  endfunction

  // RING POSITION
  // The window is a ring of 80 bytes, and input byte A sits at ring
  // position A mod 80, which is its slot times 16 plus its byte in the line.
  function automatic [79:0] ring_of;
    input [13:0] address;
    reg   [2:0]  slot;
    integer      ring_slot;
    integer      ring_byte;
    begin
      slot = slot_of(address[13:4]);
      for (ring_slot = 0; ring_slot < 5; ring_slot = ring_slot + 1)
        for (ring_byte = 0; ring_byte < 16; ring_byte = ring_byte + 1)
          ring_of[ring_slot*16 + ring_byte] = (slot == ring_slot[2:0]) && (address[3:0] == ring_byte[3:0]);
    end
  endfunction

  reg  [639:0] window;                // five lines, slot s in bits s*128 up
  reg  [8:0]   loaded;
  reg          refill_wait;
  reg  [2:0]   refill_slot;
  reg          running;

  // The states are one-hot, written out by hand. None set is idle or done.
  reg          in_token;
  reg          in_litext;
  reg          in_litend;
  reg          in_offset;
  reg          in_mext;
  reg  [13:0]  parse_pos;
  reg  [79:0]  parse_ring;            // ring position of parse_pos, one-hot
  reg  [79:0]  pick_ring;             // copy of parse_ring for the byte select
  reg  [12:0]  lit_len;
  reg  [13:0]  lit_stop;              // parse_pos plus lit_len, for runs of 15 or more
  reg  [3:0]   match_nibble;
  reg  [12:0]  match_len;
  reg  [15:0]  offset;

  // WINDOW REFILL
  wire [8:0] held_lines = loaded - keep_line;

  // While the copy is still loading, a line is taken from the load as it is
  // written when the window has room for it, and otherwise read back later.
  // A decode that starts as the first line is written takes that line at
  // once, and a decode that starts later meets no load.
  wire       window_room = running && !stop && !refill_wait && !loaded[8] && (held_lines < 9'd5);
  wire [8:0] snoop_at = start ? {1'b0, base[11:4]} : loaded;
  wire       snoop_take = snoop_valid && (start || (window_room && (snoop_line == loaded[7:0])));

  assign refill_req = window_room && (loaded < input_end);
  assign refill_line = loaded[7:0];
  assign loaded_line = loaded;

  // A refill granted as a new write begins is dropped, so that it cannot
  // meet a line taken from the load of that write.
  always @(posedge clk) begin
    if (rst || clear) begin
      loaded <= 9'd0;
      refill_wait <= 1'b0;
      refill_slot <= 3'd0;
    end else if (start) begin
      loaded <= {1'b0, base[11:4]} + {8'd0, snoop_take};
      refill_wait <= 1'b0;
    end else begin
      if (refill_req && refill_gnt) begin
        refill_wait <= 1'b1;
        refill_slot <= slot_of({1'b0, loaded});
      end
      if (refill_wait || snoop_take) begin
        refill_wait <= 1'b0;
        loaded <= loaded + 9'd1;
      end
    end
  end

  integer fill_slot;

  wire [2:0]   line_slot = refill_wait ? refill_slot : slot_of({1'b0, snoop_at});
  wire [127:0] line_data = refill_wait ? hist_rdata : snoop_data;

  always @(posedge clk) begin
    for (fill_slot = 0; fill_slot < 5; fill_slot = fill_slot + 1)
      if ((refill_wait || snoop_take) && (line_slot == fill_slot[2:0]))
        window[fill_slot*128 +: 128] <= line_data;
  end

  // LITERAL BYTES FOR THE COPY
  wire [255:0] lit_pair = {slot_line(window, slot_after(lit_slot)), slot_line(window, lit_slot)};

  assign lit_bytes = lit_pair[lit_byte*8 +: 64];

  // PARSE BYTES
  // Each ring bit picks its own byte, so the byte select is one level of
  // gates and an OR tree, with no decode of the position. The select has a
  // ring of its own to keep the pointer logic off its fanout.
  wire [639:0] window_ahead = {window[7:0], window[639:8]};
  reg  [7:0]   byte0;
  reg  [7:0]   byte1;
  integer      pick;

  always @* begin
    byte0 = 8'd0;
    byte1 = 8'd0;
    for (pick = 0; pick < 80; pick = pick + 1) begin
      byte0 = byte0 | (window[pick*8 +: 8] & {8{pick_ring[pick]}});
      byte1 = byte1 | (window_ahead[pick*8 +: 8] & {8{pick_ring[pick]}});
    end
  end

  wire [13:0]  parse_pos_next = parse_pos + 14'd1;
  wire [13:0]  parse_pos_skip = parse_pos + 14'd2;
  wire [79:0]  ring_next = {parse_ring[78:0], parse_ring[79]};
  wire [79:0]  ring_skip = {parse_ring[77:0], parse_ring[79:78]};
  wire         have0 = (parse_pos[12:4] < loaded);
  wire         have1 = (parse_pos_next[12:4] < loaded);
  wire         at_end = (parse_pos[13:12] != 2'd0);

  // TOKEN
  // A token of fewer than 15 literals moves the pointer past its literals in
  // the same cycle. The ring is rotated by the literal count, so the next
  // cycle reads the offset without an adder in its select.
  wire [3:0]   token_lit = byte0[7:4];
  wire [4:0]   token_nibbles = {1'b0, parse_pos_next[3:0]} + {1'b0, token_lit};
  wire [9:0]   token_line_up = parse_pos_next[13:4] + 10'd1;
  wire [13:0]  token_end = {token_nibbles[4] ? token_line_up : parse_pos_next[13:4], token_nibbles[3:0]};
  reg  [79:0]  token_ring;

  always @* begin
    token_ring = ring_next;
    if (token_lit[0])
      token_ring = {token_ring[78:0], token_ring[79]};
    if (token_lit[1])
      token_ring = {token_ring[77:0], token_ring[79:78]};
    if (token_lit[2])
      token_ring = {token_ring[75:0], token_ring[79:76]};
    if (token_lit[3])
      token_ring = {token_ring[71:0], token_ring[79:72]};
  end

  // The token is below byte 4096, so its literals end at byte 4096 only
  // when they start in the last line or at 4096 itself.
  wire         token_line_last = (parse_pos_next[12:4] == 9'd255);
  wire         token_last = parse_pos_next[12] ? (token_lit == 4'd0) : (token_line_last && (token_nibbles == 5'd16));
  wire         token_over = parse_pos_next[12] ? (token_lit != 4'd0) : (token_line_last && (token_nibbles > 5'd16));

  // LONG LITERAL RUNS AND LENGTHS
  // The end of a long literal run is summed as its length bytes are read,
  // so the jump past the run starts from a register. Once past 8191 the sum
  // is held, since the run is then too long in any case.
  wire [8:0]   stop_low = {1'b0, lit_stop[7:0]} + {1'b0, byte0} + 9'd1;
  wire [5:0]   stop_high_up = lit_stop[13:8] + 6'd1;
  wire [13:0]  stop_grow = lit_stop[13] ? lit_stop : {(stop_low[8] ? stop_high_up : lit_stop[13:8]), stop_low[7:0]};

  wire [13:0]  ext_end = lit_stop;
  wire         ext_last = (ext_end == 14'd4096);
  wire         ext_over = (ext_end > 14'd4096);

  // A length byte is added to the low eight bits only, and the carry picks
  // the upper bits or their increment, so the adder after the byte select
  // is eight bits long.
  wire [8:0]   lit_low = {1'b0, lit_len[7:0]} + {1'b0, byte0};
  wire [4:0]   lit_high_up = lit_len[12:8] + 5'd1;
  wire         lit_high_full = (lit_len[12:8] == 5'h1f);
  wire [12:0]  lit_grow = (lit_low[8] && lit_high_full) ? 13'h1fff :
                          {(lit_low[8] ? lit_high_up : lit_len[12:8]), lit_low[7:0]};
  wire [8:0]   match_low = {1'b0, match_len[7:0]} + {1'b0, byte0};
  wire [4:0]   match_high_up = match_len[12:8] + 5'd1;
  wire         match_high_full = (match_len[12:8] == 5'h1f);
  wire [12:0]  match_grow = (match_low[8] && match_high_full) ? 13'h1fff :
                            {(match_low[8] ? match_high_up : match_len[12:8]), match_low[7:0]};
  wire [15:0]  offset_now = {byte1, byte0};

  // OPERATION QUEUE
  // A new operation waits a cycle in the push register before it enters the
  // four-entry queue, so the queue write sees no byte decode. The parser may
  // push while the register moves on or the queue has room. The queue
  // shifts toward entry 0 as the copy engine takes its head, so the head is
  // read from registers without a select.
  localparam OP_BITS = 69;

  reg  [2:0]   count;
  reg  [OP_BITS-1:0] queue [0:3];    // match, last, far, offset or source, length, end, source, last source line
  reg  [13:0]  out_plan;              // output byte where the next operation to enter starts

  // FAR MATCH SOURCES
  // The far matches of the queue are also listed in order of their own, so
  // that the copy engine can fetch for the first two without searching.
  reg  [2:0]   far_count;
  reg  [22:0]  far_list [0:3];        // source, last source line

  reg          held;
  reg          held_match;
  reg          held_last;
  reg  [15:0]  held_arg;
  reg  [12:0]  held_len;
  reg  [13:0]  held_end;

  wire         enter = held && !count[2];
  wire         space = !held || enter;

  reg          push;
  reg          push_match;
  reg          push_last;
  reg  [15:0]  push_arg;
  reg  [12:0]  push_len;
  reg  [13:0]  push_end;

  assign op_valid = (count != 3'd0);
  assign {op_match, op_last, op_far, op_arg, op_len, op_end, op_source, op_source_last} = queue[0];

  assign far0_valid = (far_count != 3'd0);
  assign {far0_source, far0_source_last} = far_list[0];
  assign far1_valid = (far_count > 3'd1);
  assign {far1_source, far1_source_last} = far_list[1];

  // Match sources are worked out as operations enter the queue, so that the
  // copy engine can fetch far sources from the queue head without an adder.
  wire [13:0]  enter_source = out_plan - held_arg[13:0];
  wire [13:0]  enter_source_end = enter_source + {1'b0, held_len} - 14'd1;

  // Only the line number of the last source byte is used.
  wire unused_bits = ^{enter_source_end[13], enter_source_end[3:0]};

  // SEQUENCE STATE MACHINE
  reg          to_token;
  reg          to_litext;
  reg          to_litend;
  reg          to_offset;
  reg          to_mext;
  reg          step_one;
  reg          step_two;
  reg          step_token;
  reg          step_jump;
  reg          fail;

  always @* begin
    to_token = in_token;
    to_litext = in_litext;
    to_litend = in_litend;
    to_offset = in_offset;
    to_mext = in_mext;
    step_one = 1'b0;
    step_two = 1'b0;
    step_token = 1'b0;
    step_jump = 1'b0;
    fail = 1'b0;
    push = 1'b0;
    push_match = 1'b0;
    push_last = 1'b0;
    push_arg = {2'd0, parse_pos};
    push_len = lit_len;
    push_end = parse_pos;

    if (in_token) begin
      push_arg = {2'd0, parse_pos_next};
      push_len = {9'd0, token_lit};
      push_end = parse_pos_next;
      push_last = token_last;
      if (at_end) begin
        fail = 1'b1;
      end else if (have0) begin
        if (token_lit == 4'd15) begin
          step_one = 1'b1;
          to_token = 1'b0;
          to_litext = 1'b1;
        end else if (token_over) begin
          fail = 1'b1;
        end else if ((token_lit == 4'd0) && !token_last) begin
          step_one = 1'b1;
          to_token = 1'b0;
          to_offset = 1'b1;
        end else if (space) begin
          push = 1'b1;
          step_token = 1'b1;
          to_token = 1'b0;
          to_offset = !token_last;
        end
      end
    end

    if (in_litext) begin
      if (at_end) begin
        fail = 1'b1;
      end else if (have0) begin
        step_one = 1'b1;
        if (byte0 != 8'd255) begin
          to_litext = 1'b0;
          to_litend = 1'b1;
        end
      end
    end

    if (in_litend) begin
      push_last = ext_last;
      if (ext_over) begin
        fail = 1'b1;
      end else if (space) begin
        push = 1'b1;
        step_jump = 1'b1;
        to_litend = 1'b0;
        to_offset = !ext_last;
      end
    end

    if (in_offset) begin
      push_match = 1'b1;
      push_arg = offset_now;
      push_len = {9'd0, match_nibble} + 13'd4;
      push_end = parse_pos_skip;
      if (parse_pos >= 14'd4095) begin
        fail = 1'b1;
      end else if (have1) begin
        if (offset_now == 16'd0) begin
          fail = 1'b1;
        end else if (match_nibble == 4'd15) begin
          step_two = 1'b1;
          to_offset = 1'b0;
          to_mext = 1'b1;
        end else if (space) begin
          push = 1'b1;
          step_two = 1'b1;
          to_offset = 1'b0;
          to_token = 1'b1;
        end
      end
    end

    if (in_mext) begin
      push_match = 1'b1;
      push_arg = offset;
      push_len = match_grow;
      push_end = parse_pos_next;
      if (at_end) begin
        fail = 1'b1;
      end else if (have0) begin
        if (byte0 != 8'd255) begin
          if (space) begin
            push = 1'b1;
            step_one = 1'b1;
            to_mext = 1'b0;
            to_token = 1'b1;
          end
        end else begin
          step_one = 1'b1;
        end
      end
    end
  end

  // NEXT POINTER
  // The step flags are one-hot, so the pointer takes a flat select.
  wire         step_none = !(step_one || step_two || step_token || step_jump);
  wire [79:0]  ring_jump = ring_of(ext_end);

  wire [79:0]  parse_ring_new = ({80{step_one}} & ring_next) |
                                ({80{step_two}} & ring_skip) |
                                ({80{step_token}} & token_ring) |
                                ({80{step_jump}} & ring_jump) |
                                ({80{step_none}} & parse_ring);

  wire [13:0]  parse_pos_new = ({14{step_one}} & parse_pos_next) |
                               ({14{step_two}} & parse_pos_skip) |
                               ({14{step_token}} & token_end) |
                               ({14{step_jump}} & ext_end) |
                               ({14{step_none}} & parse_pos);

  always @(posedge clk) begin
    if (rst || clear) begin
      in_token <= 1'b0;
      in_litext <= 1'b0;
      in_litend <= 1'b0;
      in_offset <= 1'b0;
      in_mext <= 1'b0;
    end else if (start) begin
      in_token <= 1'b1;
      in_litext <= 1'b0;
      in_litend <= 1'b0;
      in_offset <= 1'b0;
      in_mext <= 1'b0;
    end else if (stop || fail) begin
      in_token <= 1'b0;
      in_litext <= 1'b0;
      in_litend <= 1'b0;
      in_offset <= 1'b0;
      in_mext <= 1'b0;
    end else begin
      in_token <= to_token;
      in_litext <= to_litext;
      in_litend <= to_litend;
      in_offset <= to_offset;
      in_mext <= to_mext;
    end
  end

  always @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      error <= 1'b0;
      parse_pos <= 14'd0;
      parse_ring <= 80'd1;
      lit_len <= 13'd0;
      lit_stop <= 14'd0;
      match_nibble <= 4'd0;
      match_len <= 13'd0;
      offset <= 16'd0;
    end else if (start) begin
      running <= 1'b1;
      error <= 1'b0;
      parse_pos <= {1'b0, base};
      parse_ring <= ring_of({1'b0, base});
      pick_ring <= ring_of({1'b0, base});
    end else if (stop) begin
      running <= 1'b0;
    end else begin
      parse_pos <= parse_pos_new;
      parse_ring <= parse_ring_new;
      pick_ring <= parse_ring_new;
      if (fail)
        error <= 1'b1;

      if (in_token && have0 && !at_end) begin
        match_nibble <= byte0[3:0];
        lit_len <= {9'd0, token_lit};
        lit_stop <= parse_pos_next + 14'd15;
      end
      if (in_litext && have0 && !at_end) begin
        lit_len <= lit_grow;
        lit_stop <= stop_grow;
      end
      if (in_offset && have1) begin
        offset <= offset_now;
        match_len <= 13'd19;
      end
      if (in_mext && have0 && !at_end && (byte0 == 8'd255))
        match_len <= match_grow;
    end
  end

  // QUEUE UPDATE
  // A push never meets a failure, because every state that can fail pushes
  // only when it does not.
  wire         pop = op_pop && op_valid;
  wire         held_far = held_match && (held_arg > 16'd32);
  wire         far_enter = enter && held_far;
  wire         far_leave = pop && op_far;

  always @(posedge clk) begin
    if (rst || start || stop) begin
      held <= 1'b0;
      count <= 3'd0;
      far_count <= 3'd0;
      out_plan <= 14'd0;
    end else begin
      if (enter)
        out_plan <= out_plan + {1'b0, held_len};
      if (push)
        held <= 1'b1;
      else if (enter)
        held <= 1'b0;
      case ({enter, pop})
        2'b10: count <= count + 3'd1;
        2'b01: count <= count - 3'd1;
        default: count <= count;
      endcase
      case ({far_enter, far_leave})
        2'b10: far_count <= far_count + 3'd1;
        2'b01: far_count <= far_count - 3'd1;
        default: far_count <= far_count;
      endcase
    end
  end

  // The holding register takes new data whenever it is free, and a cycle
  // without a push leaves it empty, so the write needs no decode result.
  always @(posedge clk) begin
    if (space) begin
      held_match <= push_match;
      held_last <= push_last;
      held_arg <= push_arg;
      held_len <= push_len;
      held_end <= push_end;
    end
  end

  // QUEUE SHIFT
  // An entering operation is written behind the last entry that stays. Both
  // places are decoded from the counts, and the pop only picks one, because
  // the pop is late in the cycle.
  wire [2:0]          count_less = count - 3'd1;
  wire [2:0]          far_count_less = far_count - 3'd1;
  wire [OP_BITS-1:0]  entering = {held_match, held_last, held_far, held_arg, held_len, held_end,
                                  enter_source, enter_source_end[12:4]};
  wire [OP_BITS-1:0]  queue_up [0:3];
  wire [22:0]         far_up [0:3];
  integer             entry;

  assign queue_up[0] = queue[1];
  assign queue_up[1] = queue[2];
  assign queue_up[2] = queue[3];
  assign queue_up[3] = queue[3];
  assign far_up[0] = far_list[1];
  assign far_up[1] = far_list[2];
  assign far_up[2] = far_list[3];
  assign far_up[3] = far_list[3];

  always @(posedge clk) begin
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (enter && (pop ? (count_less == entry[2:0]) : (count == entry[2:0])))
        queue[entry] <= entering;
      else if (pop)
        queue[entry] <= queue_up[entry];

      if (far_enter && (far_leave ? (far_count_less == entry[2:0]) : (far_count == entry[2:0])))
        far_list[entry] <= {enter_source, enter_source_end[12:4]};
      else if (far_leave)
        far_list[entry] <= far_up[entry];
    end
  end

endmodule

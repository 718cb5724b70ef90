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
  input              op_pop,

  output reg         error
);

  localparam S_IDLE   = 3'd0;
  localparam S_TOKEN  = 3'd1;
  localparam S_LITEXT = 3'd2;
  localparam S_LITEND = 3'd3;
  localparam S_OFFSET = 3'd4;
  localparam S_MEXT   = 3'd5;
  localparam S_DONE   = 3'd6;

  // LINE SLOT
  // Line L sits in window slot L mod 5. Since 16 = 1 mod 5, L mod 5 is the
  // sum of its two nibbles mod 5. Line -1 (a literal address below byte 0)
  // maps to slot 4, the slot before line 0.
  function [2:0] slot_of;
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

  function [2:0] slot_after;
    input [2:0] slot;
    begin
      slot_after = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
    end
  endfunction

  reg  [127:0] window [0:4];
  reg  [8:0]   loaded;
  reg          refill_wait;
  reg  [2:0]   refill_slot;
  reg          running;

  reg  [2:0]   state;
  reg  [13:0]  parse_pos;
  reg  [2:0]   parse_slot;            // window slot of the line of parse_pos
  reg  [15:0]  parse_byte;            // parse_pos[3:0], one-hot
  reg  [12:0]  lit_len;
  reg  [3:0]   match_nibble;
  reg  [12:0]  match_len;
  reg  [15:0]  offset;

  // WINDOW REFILL
  wire [8:0] held_lines = loaded - keep_line;

  assign refill_req = running && !stop && !refill_wait && !loaded[8] && (held_lines < 9'd5);
  assign refill_line = loaded[7:0];
  assign loaded_line = loaded;

  always @(posedge clk) begin
    if (rst) begin
      loaded <= 9'd0;
      refill_wait <= 1'b0;
      refill_slot <= 3'd0;
    end else if (start) begin
      loaded <= {1'b0, base[11:4]};
      refill_wait <= 1'b0;
    end else begin
      if (refill_req && refill_gnt) begin
        refill_wait <= 1'b1;
        refill_slot <= slot_of({1'b0, loaded});
      end
      if (refill_wait) begin
        refill_wait <= 1'b0;
        loaded <= loaded + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (refill_wait)
      window[refill_slot] <= hist_rdata;
  end

  // LITERAL BYTES FOR THE COPY
  wire [255:0] lit_pair = {window[slot_after(lit_slot)], window[lit_slot]};

  assign lit_bytes = lit_pair[lit_byte*8 +: 64];

  // PARSE BYTES
  // The byte select is one-hot, so that each select bit drives only the
  // two bytes it picks.
  wire [255:0] parse_pair = {window[slot_after(parse_slot)], window[parse_slot]};
  reg  [7:0]   byte0;
  reg  [7:0]   byte1;
  integer      pick;

  always @* begin
    byte0 = 8'd0;
    byte1 = 8'd0;
    for (pick = 0; pick < 16; pick = pick + 1) begin
      byte0 = byte0 | (parse_pair[pick*8 +: 8] & {8{parse_byte[pick]}});
      byte1 = byte1 | (parse_pair[pick*8 + 8 +: 8] & {8{parse_byte[pick]}});
    end
  end

  wire [13:0]  parse_pos_next = parse_pos + 14'd1;
  wire [13:0]  parse_pos_skip = parse_pos + 14'd2;
  wire         have0 = (parse_pos[12:4] < loaded);
  wire         have1 = (parse_pos_next[12:4] < loaded);
  wire         at_end = (parse_pos >= 14'd4096);

  // Slots of the pointer candidates, so that the byte select next cycle
  // starts from a register.
  wire [2:0]   slot_next = parse_byte[15] ? slot_after(parse_slot) : parse_slot;
  wire [2:0]   slot_skip = (parse_byte[15] || parse_byte[14]) ? slot_after(parse_slot) : parse_slot;
  wire [15:0]  byte_next = {parse_byte[14:0], parse_byte[15]};
  wire [15:0]  byte_skip = {parse_byte[13:0], parse_byte[15:14]};

  // TOKEN AND LENGTH DECODE
  // The literal length is added to the pointer a cycle after the token is
  // read, so that no cycle both extracts a byte and adds a length.
  wire [3:0]   token_lit = byte0[7:4];

  wire [13:0]  ext_end = parse_pos + {1'b0, lit_len};
  wire [2:0]   ext_slot = slot_of(ext_end[13:4]);
  wire [15:0]  ext_byte = 16'd1 << ext_end[3:0];
  wire         ext_last = (ext_end == 14'd4096);
  wire         ext_over = (ext_end > 14'd4096);

  wire [13:0]  lit_sum = {1'b0, lit_len} + {6'd0, byte0};
  wire [12:0]  lit_grow = lit_sum[13] ? 13'h1fff : lit_sum[12:0];
  wire [13:0]  match_sum = {1'b0, match_len} + {6'd0, byte0};
  wire [12:0]  match_grow = match_sum[13] ? 13'h1fff : match_sum[12:0];
  wire [15:0]  offset_now = {byte1, byte0};

  // OPERATION QUEUE
  // A new operation waits a cycle in the push register before it enters the
  // two-entry queue, so the queue write sees no byte decode. The parser may
  // push while the register moves on or the queue has room.
  reg  [1:0]   count;
  reg          head;
  reg          queue_match [0:1];
  reg          queue_last  [0:1];
  reg  [15:0]  queue_arg   [0:1];
  reg  [12:0]  queue_len   [0:1];
  reg  [13:0]  queue_end   [0:1];
  reg  [13:0]  queue_source [0:1];
  reg  [8:0]   queue_source_last [0:1];
  reg  [13:0]  out_plan;              // output byte where the next operation to enter starts

  reg          held;
  reg          held_match;
  reg          held_last;
  reg  [15:0]  held_arg;
  reg  [12:0]  held_len;
  reg  [13:0]  held_end;

  wire         enter = held && (count != 2'd2);
  wire         space = !held || enter;

  reg          push;
  reg          push_match;
  reg          push_last;
  reg  [15:0]  push_arg;
  reg  [12:0]  push_len;
  reg  [13:0]  push_end;

  assign op_valid = (count != 2'd0);
  assign op_match = queue_match[head];
  assign op_last = queue_last[head];
  assign op_arg = queue_arg[head];
  assign op_len = queue_len[head];
  assign op_end = queue_end[head];
  assign op_source = queue_source[head];
  assign op_source_last = queue_source_last[head];

  // Match sources are worked out as operations enter the queue, so that the
  // copy engine can fetch far sources from the queue head without an adder.
  wire [13:0]  enter_source = out_plan - held_arg[13:0];
  wire [13:0]  enter_source_end = enter_source + {1'b0, held_len} - 14'd1;

  // Only the line number of the last source byte is used.
  wire unused_bits = ^{enter_source_end[13], enter_source_end[3:0]};

  // SEQUENCE STATE MACHINE
  reg  [2:0]   state_next;
  reg  [13:0]  parse_pos_new;
  reg  [2:0]   parse_slot_new;
  reg  [15:0]  parse_byte_new;
  reg          fail;

  always @* begin
    state_next = state;
    parse_pos_new = parse_pos;
    parse_slot_new = parse_slot;
    parse_byte_new = parse_byte;
    fail = 1'b0;
    push = 1'b0;
    push_match = 1'b0;
    push_last = 1'b0;
    push_arg = {2'd0, parse_pos};
    push_len = lit_len;
    push_end = parse_pos;

    case (state)
      S_TOKEN: begin
        if (at_end) begin
          fail = 1'b1;
        end else if (have0) begin
          parse_pos_new = parse_pos_next;
          parse_slot_new = slot_next;
          parse_byte_new = byte_next;
          state_next = (token_lit == 4'd15) ? S_LITEXT : S_LITEND;
        end
      end

      S_LITEXT: begin
        if (at_end) begin
          fail = 1'b1;
        end else if (have0) begin
          parse_pos_new = parse_pos_next;
          parse_slot_new = slot_next;
          parse_byte_new = byte_next;
          if (byte0 != 8'd255)
            state_next = S_LITEND;
        end
      end

      S_LITEND: begin
        push_last = ext_last;
        if (ext_over) begin
          fail = 1'b1;
        end else if ((lit_len == 13'd0) && !ext_last) begin
          state_next = S_OFFSET;
        end else if (space) begin
          push = 1'b1;
          parse_pos_new = ext_end;
          parse_slot_new = ext_slot;
          parse_byte_new = ext_byte;
          state_next = ext_last ? S_DONE : S_OFFSET;
        end
      end

      S_OFFSET: begin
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
            parse_pos_new = parse_pos_skip;
            parse_slot_new = slot_skip;
            parse_byte_new = byte_skip;
            state_next = S_MEXT;
          end else if (space) begin
            push = 1'b1;
            parse_pos_new = parse_pos_skip;
            parse_slot_new = slot_skip;
            parse_byte_new = byte_skip;
            state_next = S_TOKEN;
          end
        end
      end

      S_MEXT: begin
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
              parse_pos_new = parse_pos_next;
              parse_slot_new = slot_next;
              parse_byte_new = byte_next;
              state_next = S_TOKEN;
            end
          end else begin
            parse_pos_new = parse_pos_next;
            parse_slot_new = slot_next;
            parse_byte_new = byte_next;
          end
        end
      end

      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst || clear) begin
      state <= S_IDLE;
      running <= 1'b0;
      error <= 1'b0;
      parse_pos <= 14'd0;
      parse_slot <= 3'd0;
      parse_byte <= 16'd1;
      lit_len <= 13'd0;
      match_nibble <= 4'd0;
      match_len <= 13'd0;
      offset <= 16'd0;
    end else if (start) begin
      state <= S_TOKEN;
      running <= 1'b1;
      error <= 1'b0;
      parse_pos <= {1'b0, base};
      parse_slot <= slot_of({2'd0, base[11:4]});
      parse_byte <= 16'd1 << base[3:0];
    end else if (stop) begin
      running <= 1'b0;
      state <= S_IDLE;
    end else begin
      state <= state_next;
      parse_pos <= parse_pos_new;
      parse_slot <= parse_slot_new;
      parse_byte <= parse_byte_new;
      if (fail) begin
        error <= 1'b1;
        state <= S_IDLE;
      end

      if ((state == S_TOKEN) && have0 && !at_end) begin
        match_nibble <= byte0[3:0];
        lit_len <= {9'd0, token_lit};
      end
      if ((state == S_LITEXT) && have0 && !at_end)
        lit_len <= lit_grow;
      if ((state == S_OFFSET) && have1) begin
        offset <= offset_now;
        match_len <= 13'd19;
      end
      if ((state == S_MEXT) && have0 && !at_end && (byte0 == 8'd255))
        match_len <= match_grow;
    end
  end

  // QUEUE UPDATE
  // A push never meets a failure, because every state that can fail pushes
  // only when it does not.
  always @(posedge clk) begin
    if (rst || start || stop) begin
      held <= 1'b0;
      count <= 2'd0;
      head <= 1'b0;
      out_plan <= 14'd0;
    end else begin
      if (enter)
        out_plan <= out_plan + {1'b0, held_len};
      if (push)
        held <= 1'b1;
      else if (enter)
        held <= 1'b0;
      if (op_pop && op_valid)
        head <= ~head;
      case ({enter, op_pop && op_valid})
        2'b10: count <= count + 2'd1;
        2'b01: count <= count - 2'd1;
        default: count <= count;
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

  wire tail = head ^ count[0];

  always @(posedge clk) begin
    if (enter) begin
      queue_match[tail] <= held_match;
      queue_last[tail] <= held_last;
      queue_arg[tail] <= held_arg;
      queue_len[tail] <= held_len;
      queue_end[tail] <= held_end;
      queue_source[tail] <= enter_source;
      queue_source_last[tail] <= enter_source_end[12:4];
    end
  end

endmodule

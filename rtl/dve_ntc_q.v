// Notice queue: keeps each accepted notice until its route is decided and its chunk has started.
module dve_ntc_q (
  input          clk,
  input          rst,
  input          clearing,

  // WEST PORT
  input          s_ntc_valid,
  output         s_ntc_ready,
  input  [7:0]   s_ntc_tag,
  input  [255:0] s_ntc_fp,
  input          s_ntc_hit,
  input          s_ntc_lz4,
  input  [35:0]  s_ntc_ref,
  input  [12:0]  s_ntc_len,

  // OLDEST UNROUTED NOTICE
  output         route_valid,
  output [7:0]   route_tag,
  output [255:0] route_fp,
  output [5:0]   route_set,
  output         route_hit,
  output         route_lz4,
  output [35:0]  route_ref,
  output [12:0]  route_len,
  input          route_done,
  input          route_pass,
  input  [2:0]   route_lane,
  input          ack_behind,     // the acknowledge intake holds a second acknowledge
  output         route_behind,   // that acknowledge was accepted no later than the oldest unrouted notice

  // OLDEST NOTICE WHOSE CHUNK HAS NOT STARTED
  output         chunk_valid,
  output [7:0]   chunk_tag,
  output         chunk_routed,
  output         chunk_hit,
  output         chunk_pass,
  output [2:0]   chunk_lane,
  input          chunk_start,

  output         ev_notice,
  output         ev_hit
);

  reg        ready_q;
  reg [2:0]  count;
  reg [1:0]  wr_ptr;
  reg [1:0]  rt_ptr;
  reg [1:0]  ck_ptr;

  wire accept = s_ntc_valid & s_ntc_ready;
  wire [2:0] count_next = count + {2'b00, accept} - {2'b00, chunk_start};

  // POINTERS AND READY
  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      count <= 3'd0;
      wr_ptr <= 2'd0;
      rt_ptr <= 2'd0;
      ck_ptr <= 2'd0;
    end else begin
      ready_q <= ~clearing & (count_next != 3'd4);
      count <= count_next;
      if (accept)
        wr_ptr <= wr_ptr + 2'd1;
      if (route_done)
        rt_ptr <= rt_ptr + 2'd1;
      if (chunk_start)
        ck_ptr <= ck_ptr + 2'd1;
    end
  end

  // The ready register falls one cycle late when the main reset arrives, so it is masked here.
  assign s_ntc_ready = ready_q & ~rst;

  // ENTRIES
  wire [3:0]     used_all;
  wire [3:0]     routed_all;
  wire [3:0]     behind_all;
  wire [3:0]     pass_all;
  wire [11:0]    lane_all;
  wire [31:0]    tag_all;
  wire [1023:0]  fp_all;
  wire [3:0]     hit_all;
  wire [3:0]     lz4_all;
  wire [143:0]   ref_all;
  wire [51:0]    len_all;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      reg         used;
      reg         routed;
      reg         behind;
      reg         pass;
      reg [2:0]   lane;
      reg [7:0]   tag;
      reg [255:0] fp;
      reg         hit;
      reg         lz4;
      reg [35:0]  ref_addr;
      reg [12:0]  len;

      wire load = accept & (wr_ptr == k);
      wire free = chunk_start & (ck_ptr == k);
      wire decide = route_done & (rt_ptr == k);

      // An entry that is not in use copies the port every cycle, so s_ntc_valid reaches only
      // the flags and pointers. Entries are used in ring order, so the one at the write pointer
      // is the one a notice is accepted into.
      wire copy = ~used;

      // Set when the notice is accepted, because an acknowledge that the intake's second
      // register holds then was accepted in the same cycle or earlier. Cleared in the first
      // cycle in which that register is empty: any acknowledge it holds later came after.
      wire behind_next = load | (behind & ack_behind);

      always @(posedge clk) begin
        if (rst) begin
          used <= 1'b0;
          routed <= 1'b0;
          behind <= 1'b0;
          pass <= 1'b0;
          lane <= 3'd0;
        end else begin
          behind <= behind_next;
          if (load)
            used <= 1'b1;
          else if (free)
            used <= 1'b0;
          if (free)
            routed <= 1'b0;
          else if (decide)
            routed <= 1'b1;
          if (decide) begin
            pass <= route_pass;
            lane <= route_lane;
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          tag <= 8'd0;
          hit <= 1'b0;
          lz4 <= 1'b0;
          len <= 13'd0;
        end else if (copy) begin
          tag <= s_ntc_tag;
          hit <= s_ntc_hit;
          lz4 <= s_ntc_lz4;
          len <= s_ntc_len;
        end
      end

      // The fingerprint and reference have no reset, because the used flag qualifies them.
      always @(posedge clk) begin
        if (copy) begin
          fp <= s_ntc_fp;
          ref_addr <= s_ntc_ref;
        end
      end

      assign used_all[k] = used;
      assign routed_all[k] = routed;
      assign behind_all[k] = behind;
      assign pass_all[k] = pass;
      assign lane_all[k*3 +: 3] = lane;
      assign tag_all[k*8 +: 8] = tag;
      assign fp_all[k*256 +: 256] = fp;
      assign hit_all[k] = hit;
      assign lz4_all[k] = lz4;
      assign ref_all[k*36 +: 36] = ref_addr;
      assign len_all[k*13 +: 13] = len;
    end
  endgenerate

  // VALID, SET, HIT AND ORDER BIT OF THE OLDEST UNROUTED NOTICE
  // Registers of their own keep the pointer's wide select out of the table issue path.
  wire [1:0] rt_next = rt_ptr + {1'b0, route_done};
  wire       load_next = accept & (wr_ptr == rt_next);
  reg        route_valid_q;
  reg  [5:0] route_set_q;
  reg        route_hit_q;
  reg        route_behind_q;

  always @(posedge clk) begin
    if (rst) begin
      route_valid_q <= 1'b0;
      route_set_q <= 6'd0;
      route_hit_q <= 1'b0;
      route_behind_q <= 1'b0;
    end else begin
      route_valid_q <= load_next | (used_all[rt_next] & ~routed_all[rt_next]);
      route_set_q <= load_next ? s_ntc_fp[5:0] : fp_all[rt_next*256 +: 6];
      route_hit_q <= load_next ? s_ntc_hit : hit_all[rt_next];
      route_behind_q <= load_next | (behind_all[rt_next] & ack_behind);
    end
  end

  assign route_valid = route_valid_q;
  assign route_set = route_set_q;
  assign route_hit = route_hit_q;
  assign route_behind = route_behind_q;

  // ROUTING SIDE
  assign route_tag = tag_all[rt_ptr*8 +: 8];
  assign route_fp = fp_all[rt_ptr*256 +: 256];
  assign route_lz4 = lz4_all[rt_ptr];
  assign route_ref = ref_all[rt_ptr*36 +: 36];
  assign route_len = len_all[rt_ptr*13 +: 13];

  // CHUNK SIDE
  // The fields of the notice that the next chunk meets are kept in registers of their own,
  // updated with the entry, so that the chunk's tag compare starts from a register.
  wire [1:0] ck_next = ck_ptr + {1'b0, chunk_start};
  wire       ck_load = accept & (wr_ptr == ck_next);
  wire       ck_decide = route_done & (rt_ptr == ck_next);
  reg        chunk_valid_q;
  reg [7:0]  chunk_tag_q;
  reg        chunk_routed_q;
  reg        chunk_hit_q;
  reg        chunk_pass_q;
  reg [2:0]  chunk_lane_q;

  always @(posedge clk) begin
    if (rst) begin
      chunk_valid_q <= 1'b0;
      chunk_tag_q <= 8'd0;
      chunk_routed_q <= 1'b0;
      chunk_hit_q <= 1'b0;
      chunk_pass_q <= 1'b0;
      chunk_lane_q <= 3'd0;
    end else begin
      chunk_valid_q <= ck_load | used_all[ck_next];
      chunk_tag_q <= ck_load ? s_ntc_tag : tag_all[ck_next*8 +: 8];
      chunk_routed_q <= ck_decide | (~ck_load & routed_all[ck_next]);
      chunk_hit_q <= ck_load ? s_ntc_hit : hit_all[ck_next];
      chunk_pass_q <= ck_decide ? route_pass : pass_all[ck_next];
      chunk_lane_q <= ck_decide ? route_lane : lane_all[ck_next*3 +: 3];
    end
  end

  assign chunk_valid = chunk_valid_q;
  assign chunk_tag = chunk_tag_q;
  assign chunk_routed = chunk_routed_q;
  assign chunk_hit = chunk_hit_q;
  assign chunk_pass = chunk_pass_q;
  assign chunk_lane = chunk_lane_q;

  assign ev_notice = accept;
  assign ev_hit = accept & s_ntc_hit;

endmodule

// Self-checking top-level testbench of the dedup byte-verify engine.
module dve_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND CODES
  localparam int MAX_WRITES = 2048;
  localparam int MAX_CHUNK_LINES = 131072;
  localparam int MAX_BLOBS = 2048;
  localparam int MAX_BLOB_LINES = 262144;
  localparam int STALL_CYCLES = 20000;
  localparam int PLAN_SIZE = 64;
  localparam int UNBOUNDED = 32'h7fffffff;
  localparam logic [127:0] UNLOADED = {4{32'hdeadbeef}};

  localparam int STAGE = 0;
  localparam int MATCH = 1;
  localparam int UNIQUE = 2;
  localparam int MISMATCH = 3;

  localparam int FIRST = 0;
  localparam int WAITER = 1;
  localparam int EITHER = 2;

  localparam int CAUSE_NONE = 7;         // vector cause codes: 0 DATA, 1 LZ4, 2 LENGTH, 3 FORMAT

  localparam int NOTICES = 0;
  localparam int HITS = 1;
  localparam int WAITERS = 2;
  localparam int MATCHES = 3;
  localparam int UNIQUES = 4;
  localparam int MISMATCHES = 5;
  localparam int CAUSE_FORMAT = 6;
  localparam int CAUSE_LENGTH = 7;
  localparam int CAUSE_LZ4 = 8;
  localparam int CAUSE_DATA = 9;
  localparam int CHUNK_DRAIN = 10;
  localparam int COPY_DRAIN = 11;
  localparam int ACKS = 12;
  localparam int ACK_STALE = 13;
  localparam int NO_LANE = 14;
  localparam int SET_FULL = 15;

  localparam logic [7:0] REG_CAP = 8'h00;
  localparam logic [7:0] REG_LANE_EN = 8'h04;
  localparam logic [7:0] REG_SNAP = 8'h08;
  localparam logic [7:0] REG_COUNTERS = 8'h40;

  // CLOCKS
  real  clk_period;
  logic clk;
  logic reg_clk;

  initial begin
    clk_period = 1.0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk = 1'b0;
    forever #(clk_period * 0.5 * 1ns) clk = ~clk;
  end

  // A period of 5.002 ns keeps the register clock from lining up with the main clock.
  initial begin
    reg_clk = 1'b0;
    #(1.3ns);
    forever #(2.501ns) reg_clk = ~reg_clk;
  end

  // DESIGN PORTS
  logic         rst_n;
  logic         reg_rst_n;

  logic         s_ntc_valid;
  wire          s_ntc_ready;
  logic [7:0]   s_ntc_tag;
  logic [255:0] s_ntc_fp;
  logic         s_ntc_hit;
  logic         s_ntc_lz4;
  logic [35:0]  s_ntc_ref;
  logic [12:0]  s_ntc_len;

  logic         s_chk_tvalid;
  wire          s_chk_tready;
  logic [127:0] s_chk_tdata;
  logic         s_chk_tlast;
  logic [7:0]   s_chk_tid;

  logic         s_cpy_tvalid;
  wire          s_cpy_tready;
  logic [127:0] s_cpy_tdata;
  logic [15:0]  s_cpy_tkeep;
  logic         s_cpy_tlast;
  logic [7:0]   s_cpy_tid;
  logic [13:0]  s_cpy_tuser;

  wire          m_out_tvalid;
  logic         m_out_tready;
  wire  [127:0] m_out_tdata;
  wire          m_out_tlast;
  wire  [7:0]   m_out_tid;
  wire          m_out_tuser;

  wire          m_vrd_valid;
  logic         m_vrd_ready;
  wire  [7:0]   m_vrd_tag;
  wire  [1:0]   m_vrd_kind;
  wire  [7:0]   m_vrd_entry;
  wire  [35:0]  m_vrd_ref;

  logic         s_ack_valid;
  wire          s_ack_ready;
  logic [7:0]   s_ack_tag;
  logic [7:0]   s_ack_entry;
  logic [35:0]  s_ack_ref;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  dve dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .s_ntc_valid  (s_ntc_valid),
    .s_ntc_ready  (s_ntc_ready),
    .s_ntc_tag    (s_ntc_tag),
    .s_ntc_fp     (s_ntc_fp),
    .s_ntc_hit    (s_ntc_hit),
    .s_ntc_lz4    (s_ntc_lz4),
    .s_ntc_ref    (s_ntc_ref),
    .s_ntc_len    (s_ntc_len),
    .s_chk_tvalid (s_chk_tvalid),
    .s_chk_tready (s_chk_tready),
    .s_chk_tdata  (s_chk_tdata),
    .s_chk_tlast  (s_chk_tlast),
    .s_chk_tid    (s_chk_tid),
    .s_cpy_tvalid (s_cpy_tvalid),
    .s_cpy_tready (s_cpy_tready),
    .s_cpy_tdata  (s_cpy_tdata),
    .s_cpy_tkeep  (s_cpy_tkeep),
    .s_cpy_tlast  (s_cpy_tlast),
    .s_cpy_tid    (s_cpy_tid),
    .s_cpy_tuser  (s_cpy_tuser),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tdata  (m_out_tdata),
    .m_out_tlast  (m_out_tlast),
    .m_out_tid    (m_out_tid),
    .m_out_tuser  (m_out_tuser),
    .m_vrd_valid  (m_vrd_valid),
    .m_vrd_ready  (m_vrd_ready),
    .m_vrd_tag    (m_vrd_tag),
    .m_vrd_kind   (m_vrd_kind),
    .m_vrd_entry  (m_vrd_entry),
    .m_vrd_ref    (m_vrd_ref),
    .s_ack_valid  (s_ack_valid),
    .s_ack_ready  (s_ack_ready),
    .s_ack_tag    (s_ack_tag),
    .s_ack_entry  (s_ack_entry),
    .s_ack_ref    (s_ack_ref),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // OUTPUT STREAM RULES
  logic judge;                           // outputs are judged: reset has acted and no reset is under way
  int   out_rule_errors;
  int   vrd_rule_errors;

  dve_tb_stream_check #(.NAME("m_out"), .WIDTH(138)) u_out_rule (
    .clk     (clk),
    .judge   (judge),
    .valid   (m_out_tvalid),
    .ready   (m_out_tready),
    .payload ({m_out_tdata, m_out_tlast, m_out_tid, m_out_tuser}),
    .errors  (out_rule_errors)
  );

  dve_tb_stream_check #(.NAME("m_vrd"), .WIDTH(54)) u_vrd_rule (
    .clk     (clk),
    .judge   (judge),
    .valid   (m_vrd_valid),
    .ready   (m_vrd_ready),
    .payload ({m_vrd_tag, m_vrd_kind, m_vrd_entry, m_vrd_ref}),
    .errors  (vrd_rule_errors)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  bit          out_backpressure;       // random low periods on m_out_tready
  bit          vrd_backpressure;       // random low periods on m_vrd_ready
  bit          long_stalls;            // m_vrd_ready also low for 2048 of every 4096 cycles
  bit          slow_acks;              // extra random acknowledge delay
  bit          jitter;                 // idle cycles inside chunks and copies, longer notice gaps
  bit          align_acks;             // offer an acknowledge together with a notice of its fingerprint
  bit          check_latency;          // pass-through latency is checked on every beat

  // VECTORS
  logic [95:0]  meta [0:0];
  logic [511:0] write_word [0:MAX_WRITES-1];
  logic [127:0] chunk_data [0:MAX_CHUNK_LINES-1];
  logic [127:0] blob_word [0:MAX_BLOBS-1];
  logic [127:0] blob_data [0:MAX_BLOB_LINES-1];
  int           file_writes;
  int           chunk_count;
  int           blob_count;

  logic [35:0]  blob_addr [0:MAX_BLOBS-1];
  logic         blob_lz4 [0:MAX_BLOBS-1];
  int           blob_len [0:MAX_BLOBS-1];
  int           blob_sent [0:MAX_BLOBS-1];
  int           blob_first [0:MAX_BLOBS-1];
  int           blob_chunk [0:MAX_BLOBS-1];  // -1: decodes to no chunk

  // WRITES, AS GIVEN
  int           write_count;
  logic [255:0] write_fp [0:MAX_WRITES-1];
  logic [7:0]   write_file_tag [0:MAX_WRITES-1];
  logic         write_hit [0:MAX_WRITES-1];
  logic         write_lz4 [0:MAX_WRITES-1];
  logic [35:0]  write_ref [0:MAX_WRITES-1];
  logic [12:0]  write_len [0:MAX_WRITES-1];
  int           write_chunk [0:MAX_WRITES-1];
  logic [35:0]  write_own_addr [0:MAX_WRITES-1];
  int           write_kind [0:MAX_WRITES-1];
  int           write_cause [0:MAX_WRITES-1];
  int           write_gap [0:MAX_WRITES-1];
  int           write_chunk_delay [0:MAX_WRITES-1];
  int           write_ack_delay [0:MAX_WRITES-1];
  int           write_copy_delay [0:MAX_WRITES-1];
  int           write_decode_cycles [0:MAX_WRITES-1];  // decode time at the specified rates, 0: unchecked
  int           write_class [0:MAX_WRITES-1];     // writes of one fingerprint share a class
  bit           write_unjudged [0:MAX_WRITES-1];  // the model's kind does not apply (after a main reset)

  // WRITES, AS SEEN
  logic [7:0]   write_tag [0:MAX_WRITES-1];
  bit           write_offered [0:MAX_WRITES-1];
  int           write_accept_cycle [0:MAX_WRITES-1];
  int           write_accept_order [0:MAX_WRITES-1];
  int           write_epoch [0:MAX_WRITES-1];
  bit           write_prior [0:MAX_WRITES-1];     // an earlier write of its fingerprint was unacknowledged
  bit           write_lost [0:MAX_WRITES-1];
  bit           write_staged [0:MAX_WRITES-1];
  logic [35:0]  write_stage_ref [0:MAX_WRITES-1];
  int           write_stage_cycle [0:MAX_WRITES-1];
  int           write_status [0:MAX_WRITES-1];
  int           write_blob [0:MAX_WRITES-1];
  int           write_entry [0:MAX_WRITES-1];
  int           write_final [0:MAX_WRITES-1];
  logic [35:0]  write_final_ref [0:MAX_WRITES-1];
  int           write_final_cycle [0:MAX_WRITES-1];
  int           write_chunk_beats [0:MAX_WRITES-1];
  int           write_chunk_waits [0:MAX_WRITES-1];  // cycles with a beat offered and s_chk_tready low
  int           write_copy_beats [0:MAX_WRITES-1];
  int           write_copy_start [0:MAX_WRITES-1];
  int           write_copy_end [0:MAX_WRITES-1];
  bit           write_copy_done [0:MAX_WRITES-1];
  int           write_out_beats [0:MAX_WRITES-1];
  logic         write_out_tuser [0:MAX_WRITES-1];
  bit           write_acked [0:MAX_WRITES-1];
  logic [35:0]  write_ack_ref [0:MAX_WRITES-1];
  bit           write_ack_queued [0:MAX_WRITES-1];
  int           write_ack_due [0:MAX_WRITES-1];   // -1 until the acknowledge may be scheduled
  bit           write_ack_hold [0:MAX_WRITES-1];
  bit           write_stale [0:MAX_WRITES-1];
  int           write_ack_cycle [0:MAX_WRITES-1];
  int           write_after [0:MAX_WRITES-1];     // -1, or a write whose acknowledge comes before any record of this one
  int           beat_accept_cycle [0:MAX_WRITES*256-1];

  // FINGERPRINT CLASSES
  int           class_count;
  logic [255:0] class_fp [0:MAX_WRITES-1];
  int           class_unacked [0:MAX_WRITES-1];
  int           set_classes [0:63];
  bit           set_full_possible;

  // TABLE ENTRIES SEEN IN RECORDS
  int           entry_class [0:255];
  int           entry_live [0:255];

  // TAGS
  int           tag_write [0:255];
  bit           tag_hold [0:255];

  // QUEUES
  int           order [0:MAX_WRITES-1];
  int           order_count;
  int           order_next;
  int           accepted [0:MAX_WRITES-1];
  int           accepted_count;
  int           chunk_next;
  int           stage_list [0:MAX_WRITES-1];
  int           stage_count;
  int           copy_next;
  int           ack_list [0:MAX_WRITES-1];
  int           ack_count;
  int           final_count;

  // SOURCES
  bit           traffic_on;
  bit           pause_notices;
  int           cycle;
  int           last_progress;
  int           max_cycles;

  bit           notice_active;
  int           notice_write;
  int           last_notice_accept;
  int           notice_extra;

  bit           chunk_active;
  bit           chunk_valid;
  bit           chunk_tail;
  int           chunk_write;
  int           chunk_beat;

  bit           copy_active;
  bit           copy_valid;
  int           copy_write;          // -1 for a copy that no lane may take
  int           copy_blob;
  int           copy_beat;
  int           copy_beats;
  logic [7:0]   copy_tag;
  bit           copy_tail;
  int           last_copy_end;
  int           inject_tag;          // -1, or the tag of a copy to send that no lane holds
  int           inject_write;        // the write whose tag it borrows, or -1
  int           injected_copies;

  bit           ack_active;
  int           ack_write;
  int           ack_class_now;

  bit           out_ready;
  bit           vrd_ready;

  // MAIN RESET
  int           rst_phase;           // 0 running, 1 asserted and not yet acted, 2 reset or table clear
  bit           reset_request;
  bit           rst_level;
  int           reset_assert_cycle;
  int           reset_release_cycle;
  int           reset_hold;
  int           epoch;
  int           stale_count;
  bit           hold_after_first;     // after a main reset, notices wait for the stale acknowledges
  bit           first_offered;
  int           chunk_tails;
  int           copy_tails;
  int           clear_cycles;
  int           first_notice_cycle;  // acceptance of the first notice after the last reset
  bit           copy_ready_seen;     // s_cpy_tready has risen since the last reset
  bit           hold_next_ack;       // keep the next final record's acknowledge back until a reset
  bit           stale_late;          // after a main reset, a stale acknowledge follows a new write to its entry
  int           late_write;          // that new write, -1 when none

  // PLANNED OFFERS
  // In a scripted run the scenario gives the clock edge at which each notice and acknowledge is to be accepted, and
  // the sources offer them from the edge before, in the order planned.
  bit           scripted;
  int           plan_ntc_write [0:PLAN_SIZE-1];
  int           plan_ntc_edge [0:PLAN_SIZE-1];
  int           plan_ntc_count;
  int           plan_ntc_next;
  int           plan_ack_write [0:PLAN_SIZE-1];
  int           plan_ack_edge [0:PLAN_SIZE-1];
  int           plan_ack_count;
  int           plan_ack_next;
  int           stored_next;         // the stored copy that the next stored miss takes
  string        case_now;            // the case under way, named in its failures

  // LANE ENABLE CHECK
  int           open_stages;           // writes with a STAGE record and no final record yet
  int           lane_limit;            // -1, or the enabled lane count once older writes are done
  int           lane_limit_order;
  int           lane_limit_pending;
  int           lane_limit_cycles;     // cycles in which the limit was checked

  // TALLIES
  int           tally_low [0:15];
  int           tally_high [0:15];
  int           no_lane_least;
  logic [31:0]  counter_value [0:15];
  string        counter_name [0:15];

  // FIGURES AND COVERAGE
  int           errors;
  int           max_errors;            // the run stops after this many failures (+max_errors=N)
  bit           finished;
  int           latency_checked;
  int           latency_worst;
  int           together_offered;
  int           together_accepted;
  int           lanes;
  logic [31:0]  lane_mask;

  // REGISTER PORT
  int           reg_cycle;
  logic         reg_expect;
  bit           reg_judge;

  // COMMON TASKS AND FUNCTIONS
  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s: %s (clk edge %0d)", test_name, message, cycle);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void count_exact(input int index);
    tally_low[index] = tally_low[index] + 1;
    tally_high[index] = tally_high[index] + 1;
  endfunction

  function automatic void count_maybe(input int index);
    tally_high[index] = tally_high[index] + 1;
  endfunction

  function automatic int at_least(input int value, input int floor);
    return (value < floor) ? floor : value;
  endfunction

  function automatic int find_blob(input logic [35:0] address);
    for (int b = 0; b < blob_count; b++)
      if (blob_addr[b] == address)
        return b;
    return -1;
  endfunction

  function automatic int class_of(input logic [255:0] fp);
    for (int c = 0; c < class_count; c++)
      if (class_fp[c] == fp)
        return c;
    class_fp[class_count] = fp;
    class_unacked[class_count] = 0;
    class_count = class_count + 1;
    return class_count - 1;
  endfunction

  function automatic logic [127:0] chunk_line(input int w, input int beat);
    return chunk_data[write_chunk[w] * 256 + beat];
  endfunction

  function automatic bit same_epoch_earlier(input int v, input int w);
    return v != w && write_class[v] == write_class[w] && write_epoch[v] == write_epoch[w]
           && write_accept_order[v] < write_accept_order[w] && !write_lost[v];
  endfunction

  // An earlier write of the same fingerprint whose acknowledge has not been accepted.
  function automatic bit earlier_unacked(input int w);
    int v;
    for (int i = 0; i < write_accept_order[w]; i++) begin
      v = accepted[i];
      if (same_epoch_earlier(v, w) && !write_acked[v] && !write_stale[v])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The address matches an acknowledge of an earlier write of the same fingerprint.
  function automatic bit released_by_ack(input int w, input logic [35:0] address);
    int v;
    for (int i = 0; i < accepted_count; i++) begin
      v = accepted[i];
      if (v != w && write_class[v] == write_class[w] && write_epoch[v] == write_epoch[w]
          && !write_lost[v] && write_acked[v] && write_ack_ref[v] == address)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit tag_free(input int tag);
    return tag_write[tag] < 0 && !tag_hold[tag];
  endfunction

  function automatic int pick_tag(input int w);
    if (tag_free(write_file_tag[w]))
      return write_file_tag[w];
    for (int t = 0; t < 256; t++)
      if (tag_free(t))
        return t;
    return -1;
  endfunction

  // WRITE TABLE
  function automatic void clear_write_state(input int w);
    write_tag[w] = 8'd0;
    write_offered[w] = 1'b0;
    write_accept_cycle[w] = -1;
    write_accept_order[w] = -1;
    write_epoch[w] = -1;
    write_prior[w] = 1'b0;
    write_lost[w] = 1'b0;
    write_staged[w] = 1'b0;
    write_stage_ref[w] = '0;
    write_stage_cycle[w] = -1;
    write_status[w] = FIRST;
    write_blob[w] = -1;
    write_entry[w] = -1;
    write_final[w] = 0;
    write_final_ref[w] = '0;
    write_final_cycle[w] = -1;
    write_chunk_beats[w] = 0;
    write_chunk_waits[w] = 0;
    write_copy_beats[w] = 0;
    write_copy_start[w] = -1;
    write_copy_end[w] = -1;
    write_copy_done[w] = 1'b0;
    write_out_beats[w] = 0;
    write_out_tuser[w] = 1'b0;
    write_acked[w] = 1'b0;
    write_ack_ref[w] = '0;
    write_ack_queued[w] = 1'b0;
    write_ack_due[w] = -1;
    write_ack_hold[w] = 1'b0;
    write_stale[w] = 1'b0;
    write_ack_cycle[w] = -1;
    write_after[w] = -1;
    write_unjudged[w] = 1'b0;
    for (int k = 0; k < 256; k++)
      beat_accept_cycle[w * 256 + k] = -1;
  endfunction

  function automatic int copy_write_entry(input int from);
    int w;
    w = write_count;
    write_count = write_count + 1;
    write_fp[w] = write_fp[from];
    write_file_tag[w] = write_file_tag[from];
    write_hit[w] = write_hit[from];
    write_lz4[w] = write_lz4[from];
    write_ref[w] = write_ref[from];
    write_len[w] = write_len[from];
    write_chunk[w] = write_chunk[from];
    write_own_addr[w] = write_own_addr[from];
    write_kind[w] = write_kind[from];
    write_cause[w] = write_cause[from];
    write_gap[w] = write_gap[from];
    write_chunk_delay[w] = write_chunk_delay[from];
    write_ack_delay[w] = write_ack_delay[from];
    write_copy_delay[w] = write_copy_delay[from];
    write_class[w] = write_class[from];
    clear_write_state(w);
    return w;
  endfunction

  // A fingerprint in the given set that no write has used.
  function automatic logic [255:0] fresh_fp(input int set);
    logic [255:0] fp;
    bit           used;
    do begin
      for (int i = 0; i < 8; i++)
        fp[i * 32 +: 32] = random_next();
      fp[5:0] = set[5:0];
      used = 1'b0;
      for (int c = 0; c < class_count; c++)
        if (class_fp[c] == fp)
          used = 1'b1;
    end while (used);
    return fp;
  endfunction

  // A miss of a new fingerprint, stored as new at an address that nothing else uses.
  function automatic int make_miss(input int set);
    int w;
    w = write_count;
    write_count = write_count + 1;
    write_fp[w] = fresh_fp(set);
    write_file_tag[w] = 8'd0;
    write_hit[w] = 1'b0;
    write_lz4[w] = 1'b0;
    write_ref[w] = '0;
    write_len[w] = '0;
    write_chunk[w] = w % chunk_count;
    write_own_addr[w] = 36'hf_f000_0000 + 36'(w);
    write_kind[w] = UNIQUE;
    write_cause[w] = CAUSE_NONE;
    write_gap[w] = 0;
    write_chunk_delay[w] = 4;
    write_ack_delay[w] = 8;
    write_copy_delay[w] = 0;
    write_class[w] = class_of(write_fp[w]);
    clear_write_state(w);
    return w;
  endfunction

  // A hit of a new fingerprint on a stored copy that decodes cleanly.
  function automatic int make_hit();
    int w;
    int b;
    b = -1;
    for (int i = 0; i < blob_count && b < 0; i++)
      if (blob_chunk[i] >= 0 && blob_sent[i] == blob_len[i] && (blob_lz4[i] || blob_len[i] == 4096))
        b = i;
    if (b < 0) begin
      fail("the vectors hold no stored copy that decodes cleanly");
      b = 0;
    end
    w = make_miss(random_below(64));
    write_hit[w] = 1'b1;
    write_lz4[w] = blob_lz4[b];
    write_ref[w] = blob_addr[b];
    write_len[w] = 13'(blob_len[b]);
    write_chunk[w] = (blob_chunk[b] >= 0) ? blob_chunk[b] : 0;
    write_kind[w] = MATCH;
    return w;
  endfunction

  // Place a write ahead of the remaining notices.
  function automatic void offer_next(input int w);
    for (int i = order_count; i > order_next; i--)
      order[i] = order[i - 1];
    order[order_next] = w;
    order_count = order_count + 1;
  endfunction

  // VECTOR FILES
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    int    needed;
    logic [511:0] word;
    int           own;
    folder = {"tests/cases/", test_name, "/"};

    foreach (meta[i])
      meta[i] = '0;
    for (int i = 0; i < MAX_CHUNK_LINES; i++)
      chunk_data[i] = UNLOADED;
    for (int i = 0; i < MAX_BLOB_LINES; i++)
      blob_data[i] = UNLOADED;

    if (!file_present({folder, "meta.hex"}) || !file_present({folder, "writes.hex"}) || !file_present({folder, "chunks.hex"})
        || !file_present({folder, "blobs.hex"}) || !file_present({folder, "blobdata.hex"})) begin
      fail({"vector files missing in ", folder});
      return;
    end

    $readmemh({folder, "meta.hex"}, meta);
    file_writes = int'(meta[0][95:64]);
    chunk_count = int'(meta[0][63:32]);
    blob_count = int'(meta[0][31:0]);
    if (file_writes < 0 || file_writes > MAX_WRITES / 2 || chunk_count < 1 || chunk_count * 256 > MAX_CHUNK_LINES
        || blob_count > MAX_BLOBS) begin
      fail($sformatf("meta.hex gives %0d writes, %0d chunks, %0d blobs, outside what the bench holds",
                     file_writes, chunk_count, blob_count));
      return;
    end

    if (file_writes > 0)
      $readmemh({folder, "writes.hex"}, write_word, 0, file_writes - 1);
    $readmemh({folder, "chunks.hex"}, chunk_data, 0, chunk_count * 256 - 1);
    if (blob_count > 0)
      $readmemh({folder, "blobs.hex"}, blob_word, 0, blob_count - 1);
    $readmemh({folder, "blobdata.hex"}, blob_data);

    if (chunk_data[chunk_count * 256 - 1] === UNLOADED)
      fail("chunks.hex is shorter than meta.hex says");

    // STORED COPIES
    for (int b = 0; b < blob_count; b++) begin
      blob_addr[b] = blob_word[b][127:92];
      blob_lz4[b] = blob_word[b][91];
      blob_len[b] = int'(blob_word[b][90:78]);
      blob_sent[b] = int'(blob_word[b][77:64]);
      blob_first[b] = int'(blob_word[b][63:48]);
      blob_chunk[b] = (blob_word[b][47:32] == 16'hffff) ? -1 : int'(blob_word[b][47:32]);
      needed = blob_first[b] + (blob_sent[b] + 15) / 16;
      if (blob_sent[b] < 1 || needed > MAX_BLOB_LINES || blob_chunk[b] >= chunk_count)
        fail($sformatf("blob %0d has fields the bench cannot use", b));
      else if (blob_data[needed - 1] === UNLOADED)
        fail($sformatf("blobdata.hex ends before blob %0d does", b));
    end

    // WRITES
    class_count = 0;
    for (int w = 0; w < file_writes; w++) begin
      word = write_word[w];
      write_fp[w] = word[511:256];
      write_file_tag[w] = word[255:248];
      write_hit[w] = word[247];
      write_lz4[w] = word[246];
      write_ref[w] = word[245:210];
      write_len[w] = word[209:197];
      write_chunk[w] = int'(word[196:181]);
      own = int'(word[180:165]);
      write_kind[w] = int'(word[164:163]);
      write_cause[w] = int'(word[162:160]);
      write_gap[w] = int'(word[159:144]);
      write_chunk_delay[w] = int'(word[143:128]);
      write_ack_delay[w] = int'(word[127:112]);
      write_copy_delay[w] = int'(word[111:96]);
      write_decode_cycles[w] = int'(word[95:80]);
      if (write_chunk[w] >= chunk_count)
        fail($sformatf("write %0d names chunk %0d of %0d", w, write_chunk[w], chunk_count));
      if (own < blob_count) begin
        write_own_addr[w] = blob_addr[own];
      end else begin
        fail($sformatf("write %0d names own blob %0d of %0d", w, own, blob_count));
        write_own_addr[w] = '0;
      end
      write_class[w] = class_of(write_fp[w]);
      clear_write_state(w);
    end
    write_count = file_writes;
    for (int w = 0; w < file_writes; w++)
      order[w] = w;
    order_count = file_writes;
  endtask

  // BENCH STATE AT TIME ZERO
  task automatic init_state();
    errors = 0;
    max_errors = 20;
    finished = 1'b0;
    cycle = 0;
    last_progress = 0;
    max_cycles = 400000;
    traffic_on = 1'b0;
    pause_notices = 1'b0;
    write_count = 0;
    file_writes = 0;
    chunk_count = 0;
    blob_count = 0;
    class_count = 0;
    order_count = 0;
    order_next = 0;
    accepted_count = 0;
    chunk_next = 0;
    stage_count = 0;
    copy_next = 0;
    ack_count = 0;
    final_count = 0;
    set_full_possible = 1'b0;
    for (int i = 0; i < 64; i++)
      set_classes[i] = 0;
    for (int i = 0; i < 256; i++) begin
      entry_class[i] = -1;
      entry_live[i] = 0;
      tag_write[i] = -1;
      tag_hold[i] = 1'b0;
    end

    notice_active = 1'b0;
    notice_write = -1;
    last_notice_accept = 0;
    notice_extra = 0;
    chunk_active = 1'b0;
    chunk_valid = 1'b0;
    chunk_tail = 1'b0;
    chunk_write = -1;
    chunk_beat = 0;
    copy_active = 1'b0;
    copy_valid = 1'b0;
    copy_write = -1;
    copy_blob = -1;
    copy_beat = 0;
    copy_beats = 0;
    copy_tag = 8'd0;
    copy_tail = 1'b0;
    last_copy_end = 0;
    inject_tag = -1;
    inject_write = -1;
    injected_copies = 0;
    ack_active = 1'b0;
    ack_write = -1;
    ack_class_now = -1;
    out_ready = 1'b0;
    vrd_ready = 1'b0;

    rst_phase = 1;
    reset_request = 1'b0;
    rst_level = 1'b0;
    reset_assert_cycle = 0;
    reset_release_cycle = -1;
    reset_hold = 20;
    epoch = 0;
    stale_count = 0;
    hold_after_first = 1'b0;
    first_offered = 1'b0;
    chunk_tails = 0;
    copy_tails = 0;
    clear_cycles = 0;
    first_notice_cycle = -1;
    copy_ready_seen = 1'b0;
    hold_next_ack = 1'b0;
    judge = 1'b0;
    scripted = 1'b0;
    plan_ntc_count = 0;
    plan_ntc_next = 0;
    plan_ack_count = 0;
    plan_ack_next = 0;
    stored_next = 0;
    case_now = "";

    open_stages = 0;
    lane_limit = -1;
    lane_limit_order = 0;
    lane_limit_pending = 0;
    lane_limit_cycles = 0;

    for (int i = 0; i < 16; i++) begin
      tally_low[i] = 0;
      tally_high[i] = 0;
      counter_value[i] = '0;
    end
    no_lane_least = 0;
    latency_checked = 0;
    latency_worst = 0;
    together_offered = 0;
    together_accepted = 0;
    lanes = 0;
    lane_mask = '0;
    reg_cycle = 0;
    reg_judge = 1'b0;

    counter_name[NOTICES] = "NOTICES";
    counter_name[HITS] = "HITS";
    counter_name[WAITERS] = "WAITERS";
    counter_name[MATCHES] = "MATCHES";
    counter_name[UNIQUES] = "UNIQUES";
    counter_name[MISMATCHES] = "MISMATCHES";
    counter_name[CAUSE_FORMAT] = "CAUSE_FORMAT";
    counter_name[CAUSE_LENGTH] = "CAUSE_LENGTH";
    counter_name[CAUSE_LZ4] = "CAUSE_LZ4";
    counter_name[CAUSE_DATA] = "CAUSE_DATA";
    counter_name[CHUNK_DRAIN] = "CHUNK_DRAIN";
    counter_name[COPY_DRAIN] = "COPY_DRAIN";
    counter_name[ACKS] = "ACKS";
    counter_name[ACK_STALE] = "ACK_STALE";
    counter_name[NO_LANE] = "NO_LANE";
    counter_name[SET_FULL] = "SET_FULL";
  endtask

  // ACKNOWLEDGE SCHEDULE
  function automatic void arm_ack(input int w);
    if (!write_ack_queued[w] || write_ack_due[w] >= 0 || write_ack_hold[w])
      return;
    write_ack_due[w] = write_final_cycle[w] + at_least(write_ack_delay[w], 1) - 1;
    if (write_ack_due[w] < cycle)
      write_ack_due[w] = cycle;
    if (slow_acks)
      write_ack_due[w] = write_ack_due[w] + random_below(300);
  endfunction

  // A tag is free again once its write is acknowledged and its chunk and copy have moved in full, so that beats of
  // the old write are never confused with a new write under the same tag.
  function automatic void release_tag(input int w);
    if (!write_acked[w])
      return;
    if (write_final[w] != MATCH && write_out_beats[w] < 256)
      return;
    if (write_staged[w] && write_blob[w] >= 0 && !write_copy_done[w])
      return;
    if (tag_write[write_tag[w]] == w)
      tag_write[write_tag[w]] = -1;
  endfunction

  function automatic void remove_ack(input int w);
    for (int i = 0; i < ack_count; i++)
      if (ack_list[i] == w) begin
        ack_list[i] = ack_list[ack_count - 1];
        ack_count = ack_count - 1;
        return;
      end
  endfunction

  // TRANSFERS
  task automatic take_output_beat();
    int w;
    int k;
    int accepted_at;
    w = tag_write[m_out_tid];
    if (w < 0 || write_lost[w] || write_stale[w]) begin
      fail($sformatf("m_out beat with tid %0d, which no write in flight holds", m_out_tid));
      return;
    end
    k = write_out_beats[w];
    if (k >= 256) begin
      fail($sformatf("m_out beat 257 for tag %0d", m_out_tid));
      return;
    end
    if (k == 0)
      write_out_tuser[w] = m_out_tuser;
    else if (m_out_tuser != write_out_tuser[w])
      fail($sformatf("m_out_tuser changed within the chunk of tag %0d", m_out_tid));
    if (write_final[w] == MATCH)
      fail($sformatf("m_out beat for tag %0d, which had a MATCH", m_out_tid));

    accepted_at = beat_accept_cycle[w * 256 + k];
    if (accepted_at < 0)
      fail($sformatf("m_out beat %0d of tag %0d left before the engine accepted it", k, m_out_tid));

    if (m_out_tuser == 1'b0) begin
      if (write_staged[w] || write_hit[w])
        fail($sformatf("pass-through beat for tag %0d, a write that holds a lane", m_out_tid));
      if (check_latency && accepted_at >= 0) begin
        latency_checked = latency_checked + 1;
        if (cycle - accepted_at > latency_worst)
          latency_worst = cycle - accepted_at;
        if (cycle - accepted_at > 4)
          fail($sformatf("pass-through beat %0d of tag %0d left %0d cycles after acceptance",
                         k, m_out_tid, cycle - accepted_at));
      end
    end else if (!write_staged[w]) begin
      fail($sformatf("mismatched-chunk beat for tag %0d, which had no STAGE record", m_out_tid));
    end

    if (m_out_tdata !== chunk_line(w, k))
      fail($sformatf("m_out beat %0d of tag %0d carries other data than the chunk", k, m_out_tid));
    if (m_out_tlast != (k == 255))
      fail($sformatf("m_out_tlast is %0d on beat %0d of tag %0d", m_out_tlast, k, m_out_tid));

    write_out_beats[w] = k + 1;
    if (k == 255)
      release_tag(w);
  endtask

  // Whether the write found its fingerprint in flight when it was routed.
  function automatic int routing_status(input int w, input logic [35:0] stage_ref);
    if (!write_hit[w] || stage_ref != write_ref[w])
      return WAITER;
    if (!write_prior[w])
      return FIRST;
    if (earlier_unacked(w))
      return WAITER;
    return EITHER;
  endfunction

  function automatic string status_name(input int w);
    if (write_status[w] == WAITER)
      return "released waiter";
    if (write_status[w] == FIRST)
      return "first write";
    return "first write or released waiter";
  endfunction

  // Counter index of a mismatch cause, for a first write when first is set.
  function automatic int mismatch_cause(input int w, input bit first);
    int b;
    b = write_blob[w];
    if (first && write_hit[w] && (blob_lz4[b] != write_lz4[w] || blob_len[b] != int'(write_len[w])))
      return CAUSE_FORMAT;
    if (blob_sent[b] != blob_len[b] || blob_len[b] == 0 || blob_len[b] > 4096 || (!blob_lz4[b] && blob_len[b] != 4096))
      return CAUSE_LENGTH;
    if (blob_lz4[b] && blob_chunk[b] < 0)
      return CAUSE_LZ4;
    return CAUSE_DATA;
  endfunction

  function automatic void take_stage(input int w, input logic [35:0] stage_ref);
    if (write_staged[w]) begin
      fail($sformatf("second STAGE record for tag %0d", write_tag[w]));
      return;
    end
    if (!((write_hit[w] && stage_ref == write_ref[w]) || released_by_ack(w, stage_ref)))
      fail($sformatf("STAGE for tag %0d names %h, neither its notice's reference nor an acknowledged address of its fingerprint",
                     write_tag[w], stage_ref));
    if (write_out_beats[w] > 0)
      fail($sformatf("STAGE for tag %0d, whose chunk passed through", write_tag[w]));
    write_staged[w] = 1'b1;
    write_stage_ref[w] = stage_ref;
    write_stage_cycle[w] = cycle;
    write_status[w] = routing_status(w, stage_ref);
    write_blob[w] = find_blob(stage_ref);
    if (write_blob[w] < 0)
      fail($sformatf("STAGE for tag %0d names %h, where no copy is stored", write_tag[w], stage_ref));
    else begin
      stage_list[stage_count] = w;
      stage_count = stage_count + 1;
    end
    open_stages = open_stages + 1;
    if (write_status[w] == WAITER)
      count_exact(WAITERS);
    else if (write_status[w] == EITHER)
      count_maybe(WAITERS);
  endfunction

  function automatic void take_final(input int w, input int kind, input logic [35:0] final_ref);
    int v;
    write_final[w] = kind;
    write_final_ref[w] = final_ref;
    write_final_cycle[w] = cycle;
    final_count = final_count + 1;
    if (lane_limit >= 0 && write_accept_order[w] < lane_limit_order)
      lane_limit_pending = lane_limit_pending - 1;
    if (hold_next_ack && kind == MATCH) begin
      write_ack_hold[w] = 1'b1;
      hold_next_ack = 1'b0;
    end

    // order within one fingerprint
    for (int i = 0; i < write_accept_order[w]; i++) begin
      v = accepted[i];
      if (same_epoch_earlier(v, w) && write_final[v] == 0)
        fail($sformatf("final record of tag %0d leaves ahead of tag %0d, an earlier write of its fingerprint",
                       write_tag[w], write_tag[v]));
    end

    if (kind == UNIQUE) begin
      if (write_staged[w] || write_hit[w])
        fail($sformatf("UNIQUE for tag %0d, a write that holds a lane", write_tag[w]));
      else if (earlier_unacked(w))
        fail($sformatf("UNIQUE for tag %0d while its fingerprint was in flight", write_tag[w]));
      if (final_ref != 0)
        fail($sformatf("UNIQUE for tag %0d carries reference %h", write_tag[w], final_ref));
      count_exact(UNIQUES);
    end else if (!write_staged[w]) begin
      fail($sformatf("final record %0d for tag %0d without a STAGE record", kind, write_tag[w]));
    end else begin
      open_stages = open_stages - 1;
      if (write_blob[w] >= 0)
        judge_verdict(w, kind, final_ref);
    end

    if (!write_unjudged[w] && write_kind[w] != 0 && write_kind[w] != kind)
      fail($sformatf("final record %0d for tag %0d (write %0d), the model expects %0d",
                     kind, write_tag[w], w, write_kind[w]));

    write_ack_queued[w] = 1'b1;
    ack_list[ack_count] = w;
    ack_count = ack_count + 1;
    arm_ack(w);
  endfunction

  // MATCH if and only if the copy sent decodes to exactly this write's chunk, with the format check of a first write.
  function automatic void judge_verdict(input int w, input int kind, input logic [35:0] final_ref);
    int b;
    bit decodes;
    bit format_differs;
    bit may_first;
    bit may_waiter;
    bit match_first;
    bit match_waiter;
    int cause_first;
    int cause_waiter;
    b = write_blob[w];
    decodes = blob_chunk[b] >= 0 && blob_sent[b] == blob_len[b] && blob_len[b] >= 1 && blob_len[b] <= 4096
              && (blob_lz4[b] || blob_len[b] == 4096) && blob_chunk[b] == write_chunk[w];
    format_differs = write_hit[w] && (blob_lz4[b] != write_lz4[w] || blob_len[b] != int'(write_len[w]));
    may_first = write_status[w] != WAITER;
    may_waiter = write_status[w] != FIRST;
    match_first = decodes && !format_differs;
    match_waiter = decodes;

    if (kind == MATCH) begin
      if (!((may_first && match_first) || (may_waiter && match_waiter)))
        fail($sformatf("MATCH for tag %0d (write %0d, %s), whose copy at %h does not decode to its chunk",
                       write_tag[w], w, status_name(w), write_stage_ref[w]));
      if (final_ref != write_stage_ref[w])
        fail($sformatf("MATCH for tag %0d carries %h, its STAGE named %h", write_tag[w], final_ref, write_stage_ref[w]));
      if (!write_copy_done[w])
        fail($sformatf("MATCH for tag %0d before its copy was sent in full", write_tag[w]));
      if (write_chunk_beats[w] < 256)
        fail($sformatf("MATCH for tag %0d before its chunk was accepted in full", write_tag[w]));
      count_exact(MATCHES);
      return;
    end

    if (!((may_first && !match_first) || (may_waiter && !match_waiter)))
      fail($sformatf("MISMATCH for tag %0d (write %0d, %s), whose copy at %h decodes to its chunk",
                     write_tag[w], w, status_name(w), write_stage_ref[w]));
    if (final_ref != 0)
      fail($sformatf("MISMATCH for tag %0d carries reference %h", write_tag[w], final_ref));
    if (write_copy_beats[w] == 0)
      fail($sformatf("MISMATCH for tag %0d before any beat of its copy", write_tag[w]));
    if (write_out_beats[w] > 0 && write_out_tuser[w] != 1'b1)
      fail($sformatf("MISMATCH for tag %0d, whose chunk left as passed through", write_tag[w]));
    count_exact(MISMATCHES);

    cause_first = (may_first && !match_first) ? mismatch_cause(w, 1'b1) : -1;
    cause_waiter = (may_waiter && !match_waiter) ? mismatch_cause(w, 1'b0) : -1;
    if (!write_unjudged[w] && write_cause[w] != CAUSE_NONE) begin
      if (9 - write_cause[w] != cause_first && 9 - write_cause[w] != cause_waiter)
        fail($sformatf("the model's cause %0d for write %0d differs from the bench's reading of its copy",
                       write_cause[w], w));
      count_exact(9 - write_cause[w]);
    end else if (cause_first < 0 && cause_waiter < 0) begin
      for (int i = CAUSE_FORMAT; i <= CAUSE_DATA; i++)
        count_maybe(i);
    end else if (cause_first < 0 || cause_waiter < 0 || cause_first == cause_waiter) begin
      count_exact((cause_first >= 0) ? cause_first : cause_waiter);
    end else begin
      count_maybe(cause_first);
      count_maybe(cause_waiter);
    end
  endfunction

  task automatic take_record();
    int w;
    int entry;
    w = tag_write[m_vrd_tag];
    entry = int'(m_vrd_entry);
    if (w < 0 || write_lost[w] || write_stale[w] || write_acked[w]) begin
      fail($sformatf("record of kind %0d with tag %0d, which no write in flight holds", m_vrd_kind, m_vrd_tag));
      return;
    end
    if (write_accept_cycle[w] < 0) begin
      fail($sformatf("record for tag %0d before its notice was accepted", m_vrd_tag));
      return;
    end
    if (write_final[w] != 0) begin
      fail($sformatf("record of kind %0d for tag %0d after its final record", m_vrd_kind, m_vrd_tag));
      return;
    end
    if (write_after[w] >= 0 && !write_acked[write_after[w]])
      fail($sformatf("%s%srecord of kind %0d for tag %0d (write %0d) before the acknowledge of tag %0d (write %0d), which it waits behind",
                     case_now, (case_now.len() > 0) ? ": " : "", m_vrd_kind, m_vrd_tag, w, write_tag[write_after[w]],
                     write_after[w]));

    // entry echo
    if (m_vrd_entry[7:2] != write_fp[w][5:0])
      fail($sformatf("entry %0d of tag %0d is not in set fp[5:0] = %0d", entry, m_vrd_tag, write_fp[w][5:0]));
    if (write_entry[w] < 0) begin
      if (entry_live[entry] > 0 && entry_class[entry] != write_class[w])
        fail($sformatf("entry %0d given to tag %0d while another fingerprint holds it", entry, m_vrd_tag));
      write_entry[w] = entry;
      entry_class[entry] = write_class[w];
      entry_live[entry] = entry_live[entry] + 1;
    end else if (write_entry[w] != entry) begin
      fail($sformatf("entry %0d of tag %0d differs from its STAGE record's %0d", entry, m_vrd_tag, write_entry[w]));
    end

    if (m_vrd_kind == 2'd0)
      take_stage(w, m_vrd_ref);
    else
      take_final(w, int'(m_vrd_kind), m_vrd_ref);
  endtask

  task automatic take_ack();
    int w;
    bit stale_ack;
    w = ack_write;
    stale_ack = write_stale[w];
    ack_active = 1'b0;
    remove_ack(w);
    write_ack_queued[w] = 1'b0;
    write_ack_cycle[w] = cycle;
    if (write_stale[w]) begin
      write_stale[w] = 1'b0;
      write_acked[w] = 1'b1;
      write_ack_ref[w] = s_ack_ref;
      stale_count = stale_count - 1;
      count_exact(ACK_STALE);
      count_maybe(ACKS);
    end else begin
      write_acked[w] = 1'b1;
      write_ack_ref[w] = s_ack_ref;
      count_exact(ACKS);
      class_unacked[write_class[w]] = class_unacked[write_class[w]] - 1;
      if (class_unacked[write_class[w]] == 0)
        set_classes[write_fp[w][5:0]] = set_classes[write_fp[w][5:0]] - 1;
      if (write_entry[w] >= 0)
        entry_live[write_entry[w]] = entry_live[write_entry[w]] - 1;
      ack_class_now = write_class[w];
    end
    if (stale_ack)
      tag_write[write_tag[w]] = -1;
    else
      release_tag(w);
  endtask

  task automatic take_notice();
    int w;
    int set;
    w = notice_write;
    notice_active = 1'b0;
    set = int'(write_fp[w][5:0]);
    write_accept_cycle[w] = cycle;
    write_accept_order[w] = accepted_count;
    write_epoch[w] = epoch;
    accepted[accepted_count] = w;
    accepted_count = accepted_count + 1;
    last_notice_accept = cycle;
    if (first_notice_cycle < 0)
      first_notice_cycle = cycle;
    notice_extra = (jitter && random_below(4) == 0) ? random_below(64) : 0;

    write_prior[w] = class_unacked[write_class[w]] > 0;
    if (class_unacked[write_class[w]] == 0) begin
      set_classes[set] = set_classes[set] + 1;
      if (set_classes[set] > 4)
        set_full_possible = 1'b1;
    end
    class_unacked[write_class[w]] = class_unacked[write_class[w]] + 1;

    count_exact(NOTICES);
    if (write_hit[w])
      count_exact(HITS);
    if (ack_class_now == write_class[w])
      together_accepted = together_accepted + 1;
  endtask

  task automatic take_chunk_beat();
    if (chunk_tail) begin
      if (chunk_beat == 255) begin
        count_exact(CHUNK_DRAIN);
        tag_hold[write_tag[chunk_write]] = 1'b0;
      end
    end else begin
      beat_accept_cycle[chunk_write * 256 + chunk_beat] = cycle;
      write_chunk_beats[chunk_write] = chunk_beat + 1;
    end
    chunk_beat = chunk_beat + 1;
    chunk_valid = 1'b0;
    if (chunk_beat == 256)
      chunk_active = 1'b0;
  endtask

  task automatic take_copy_beat();
    copy_beat = copy_beat + 1;
    copy_valid = 1'b0;
    if (copy_write >= 0 && !copy_tail) begin
      write_copy_beats[copy_write] = copy_beat;
      if (copy_beat == 1)
        write_copy_start[copy_write] = cycle;
    end
    if (copy_beat < copy_beats)
      return;

    copy_active = 1'b0;
    last_copy_end = cycle;
    if (copy_write < 0 || copy_tail) begin
      count_exact(COPY_DRAIN);
      tag_hold[copy_tag] = 1'b0;
      if (inject_write >= 0) begin
        write_ack_hold[inject_write] = 1'b0;
        arm_ack(inject_write);
        inject_write = -1;
      end
    end else begin
      write_copy_done[copy_write] = 1'b1;
      write_copy_end[copy_write] = cycle;
      // A lane that gave its MISMATCH early may leave the rest of its copy to be drained.
      if (write_final[copy_write] == MISMATCH)
        count_maybe(COPY_DRAIN);
      release_tag(copy_write);
    end
  endtask

  // MAIN RESET
  // Writes without a final record, or whose chunk has not left in full, are lost and sent again under new tags. Writes
  // whose final record arrived keep their acknowledge, which the cleared table must drop.
  task automatic assert_main_reset();
    int lost [0:MAX_WRITES-1];
    int lost_count;
    int rest [0:MAX_WRITES-1];
    int rest_count;
    int fresh;
    bit stale_set [0:63];
    int set;
    int w;
    bit complete;

    reset_assert_cycle = cycle;
    reset_release_cycle = -1;
    reset_hold = 12;
    rst_level = 1'b0;
    rst_phase = 1;
    judge = 1'b0;
    copy_ready_seen = 1'b0;
    first_notice_cycle = -1;
    epoch = epoch + 1;

    lost_count = 0;
    for (int i = 0; i < 64; i++)
      stale_set[i] = 1'b0;
    for (int i = 0; i < accepted_count; i++) begin
      w = accepted[i];
      if (write_epoch[w] != epoch - 1 || write_lost[w])
        continue;
      complete = write_final[w] != 0 && (write_final[w] == MATCH || write_out_beats[w] == 256);
      if (write_acked[w] && complete) begin
        if (tag_write[write_tag[w]] == w)
          tag_write[write_tag[w]] = -1;
      end else if (complete) begin
        if (!write_stale[w]) begin
          write_stale[w] = 1'b1;
          stale_count = stale_count + 1;
          if (!write_ack_queued[w]) begin
            write_ack_queued[w] = 1'b1;
            ack_list[ack_count] = w;
            ack_count = ack_count + 1;
          end
          if (write_entry[w] >= 0)
            stale_set[write_entry[w] >> 2] = 1'b1;
        end
      end else begin
        write_lost[w] = 1'b1;
        if (tag_write[write_tag[w]] == w)
          tag_write[write_tag[w]] = -1;
        remove_ack(w);
        lost[lost_count] = w;
        lost_count = lost_count + 1;
      end
    end
    if (notice_active) begin
      write_lost[notice_write] = 1'b1;
      tag_write[write_tag[notice_write]] = -1;
      lost[lost_count] = notice_write;
      lost_count = lost_count + 1;
    end
    notice_active = 1'b0;
    ack_active = 1'b0;

    // tails of a chunk and a copy that had started
    chunk_valid = 1'b0;
    if (chunk_active && chunk_beat > 0 && !chunk_tail) begin
      chunk_tail = 1'b1;
      chunk_tails = chunk_tails + 1;
      tag_hold[write_tag[chunk_write]] = 1'b1;
    end else if (!chunk_tail) begin
      chunk_active = 1'b0;
    end
    chunk_next = accepted_count;
    copy_valid = 1'b0;
    if (copy_active && copy_beat > 0 && copy_write >= 0 && !copy_tail) begin
      copy_tail = 1'b1;
      copy_tails = copy_tails + 1;
      tag_hold[copy_tag] = 1'b1;
    end else if (!copy_tail && copy_write >= 0) begin
      copy_active = 1'b0;
    end
    copy_next = stage_count;

    // the table and the counters start again
    for (int c = 0; c < class_count; c++)
      class_unacked[c] = 0;
    for (int i = 0; i < 64; i++)
      set_classes[i] = 0;
    for (int i = 0; i < 256; i++)
      entry_live[i] = 0;
    for (int i = 0; i < 16; i++) begin
      tally_low[i] = 0;
      tally_high[i] = 0;
    end
    open_stages = 0;

    // a scripted run offers only the writes that its scenario plans
    if (scripted) begin
      $display("NOTE %s: rst_n asserted at clk edge %0d, %0d writes lost, %0d stale acknowledges", test_name, cycle,
               lost_count, stale_count);
      return;
    end

    // a miss in a set that no stale acknowledge names goes first, then the lost writes, then the rest
    set = random_below(64);
    while (stale_set[set])
      set = (set + 1) % 64;
    late_write = -1;
    if (stale_late) begin
      // The new miss takes way 0 of a set where a stale acknowledge names way 0. Its stored copy is a
      // clean one, so that a second write of its fingerprint, released at its acknowledge, gives MATCH.
      set = -1;
      for (int i = 0; i < accepted_count && set < 0; i++)
        if (write_stale[accepted[i]] && write_entry[accepted[i]] >= 0 && write_entry[accepted[i]] % 4 == 0)
          set = write_entry[accepted[i]] >> 2;
      if (set < 0) begin
        fail("no stale acknowledge names way 0");
        set = 0;
      end
    end
    fresh = make_miss(set);
    write_unjudged[fresh] = 1'b1;
    if (stale_late) begin
      for (int b = 0; b < blob_count && late_write < 0; b++)
        if (blob_chunk[b] >= 0 && blob_sent[b] == blob_len[b] && (blob_lz4[b] || blob_len[b] == 4096)) begin
          write_chunk[fresh] = blob_chunk[b];
          write_own_addr[fresh] = blob_addr[b];
          late_write = fresh;
        end
      write_ack_delay[fresh] = 600;
    end
    rest_count = 0;
    for (int i = order_next; i < order_count; i++) begin
      rest[rest_count] = order[i];
      rest_count = rest_count + 1;
    end
    order_count = 0;
    order_next = 0;
    order[order_count] = fresh;
    order_count = order_count + 1;
    if (stale_late) begin
      w = copy_write_entry(fresh);
      write_kind[w] = MATCH;
      write_ack_delay[w] = 8;
      order[order_count] = w;
      order_count = order_count + 1;
    end
    for (int i = 0; i < lost_count; i++) begin
      w = copy_write_entry(lost[i]);
      write_gap[w] = 2;
      order[order_count] = w;
      order_count = order_count + 1;
    end
    for (int i = 0; i < rest_count; i++) begin
      order[order_count] = rest[i];
      order_count = order_count + 1;
    end
    for (int i = 0; i < order_count; i++)
      write_unjudged[order[i]] = 1'b1;
    hold_after_first = stale_count > 0;
    first_offered = 1'b0;
    $display("NOTE %s: rst_n asserted at clk edge %0d, %0d writes lost, %0d stale acknowledges, chunk tail %0d, copy tail %0d",
             test_name, cycle, lost_count, stale_count, chunk_tail, copy_tail);
  endtask

  // Readies low from the fifth edge after rst_n falls until at least 64 cycles after it rises, and both output valids low.
  task automatic watch_reset_window();
    bit any_ready;
    any_ready = s_ntc_ready || s_chk_tready || s_cpy_tready || s_ack_ready;
    if (rst_phase == 1 && cycle >= reset_assert_cycle + 5)
      rst_phase = 2;
    if (rst_phase != 2)
      return;
    if (m_out_tvalid || m_vrd_valid)
      fail("m_out_tvalid or m_vrd_valid high during reset or table clear");
    if (!any_ready)
      return;
    if (reset_release_cycle < 0) begin
      fail("a ready is high while rst_n is low");
    end else if (cycle <= reset_release_cycle + 64) begin
      fail($sformatf("a ready rose %0d cycles after rst_n, before the 64-cycle table clear could end",
                     cycle - reset_release_cycle));
      rst_phase = 0;
      judge = 1'b1;
    end else begin
      rst_phase = 0;
      judge = 1'b1;
      clear_cycles = cycle - reset_release_cycle;
    end
  endtask

  // SOURCES
  task automatic drive_planned_notice();
    int w;
    int tag;
    if (notice_active || !rst_level || plan_ntc_next >= plan_ntc_count || cycle < plan_ntc_edge[plan_ntc_next] - 1)
      return;
    w = plan_ntc_write[plan_ntc_next];
    plan_ntc_next = plan_ntc_next + 1;
    tag = pick_tag(w);
    if (tag < 0) begin
      fail($sformatf("no free tag for the notice of write %0d", w));
      return;
    end
    write_tag[w] = 8'(tag);
    write_offered[w] = 1'b1;
    tag_write[tag] = w;
    notice_active = 1'b1;
    notice_write = w;
  endtask

  function automatic bit notice_waits_for_ack(input int w);
    int v;
    for (int i = 0; i < ack_count; i++) begin
      v = ack_list[i];
      if (!write_stale[v] && !write_ack_hold[v] && write_class[v] == write_class[w] && write_ack_due[v] > cycle
          && write_ack_due[v] <= cycle + 64)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_notice();
    int w;
    int tag;
    if (scripted) begin
      drive_planned_notice();
      return;
    end
    if (notice_active || !rst_level || !traffic_on || pause_notices || order_next >= order_count)
      return;
    if (hold_after_first && first_offered && stale_count > 0)
      return;
    w = order[order_next];
    if (cycle < last_notice_accept + write_gap[w] + notice_extra)
      return;
    if (align_acks && notice_waits_for_ack(w))
      return;
    tag = pick_tag(w);
    if (tag < 0)
      return;
    write_tag[w] = 8'(tag);
    write_offered[w] = 1'b1;
    tag_write[tag] = w;
    order_next = order_next + 1;
    notice_active = 1'b1;
    notice_write = w;
    first_offered = 1'b1;
  endtask

  task automatic drive_ack();
    int best;
    int candidate;
    int v;
    if (ack_active || !rst_level)
      return;
    if (scripted) begin
      if (plan_ack_next < plan_ack_count && cycle >= plan_ack_edge[plan_ack_next] - 1) begin
        ack_active = 1'b1;
        ack_write = plan_ack_write[plan_ack_next];
        plan_ack_next = plan_ack_next + 1;
      end
      return;
    end
    best = -1;
    for (int i = 0; i < ack_count; i++) begin
      v = ack_list[i];
      if (write_stale[v]) begin
        if (rst_phase != 1 && !(late_write >= 0 && write_final[late_write] == 0))
          best = v;
      end else if (stale_count == 0 && write_ack_due[v] >= 0 && write_ack_due[v] <= cycle
               && (best < 0 || write_ack_due[v] < write_ack_due[best])) begin
        best = v;
      end
      if (best >= 0 && write_stale[best])
        break;
    end
    if (best < 0)
      return;

    // an acknowledge waits up to 64 cycles for a notice of its fingerprint, to meet it in the same cycle
    if (align_acks && !write_stale[best]) begin
      candidate = (order_next < order_count) ? order[order_next] : -1;
      if (notice_active && write_accept_cycle[notice_write] < 0 && write_class[notice_write] == write_class[best]) begin
        together_offered = together_offered + 1;
      end else if (candidate >= 0 && write_class[candidate] == write_class[best] && !pause_notices
                   && cycle <= write_ack_due[best] + 64
                   && last_notice_accept + write_gap[candidate] + notice_extra <= cycle + 64) begin
        return;
      end
    end

    ack_active = 1'b1;
    ack_write = best;
  endtask

  task automatic drive_chunk();
    int w;
    if (chunk_valid || !rst_level)
      return;
    if (!chunk_active) begin
      if (!traffic_on)
        return;
      while (chunk_next < accepted_count && write_lost[accepted[chunk_next]])
        chunk_next = chunk_next + 1;
      if (chunk_next >= accepted_count)
        return;
      w = accepted[chunk_next];
      if (cycle < write_accept_cycle[w] + at_least(write_chunk_delay[w], 4) - 1)
        return;
      chunk_active = 1'b1;
      chunk_tail = 1'b0;
      chunk_write = w;
      chunk_beat = 0;
      chunk_next = chunk_next + 1;
    end
    if (jitter && random_below(8) == 0)
      return;
    chunk_valid = 1'b1;
  endtask

  task automatic start_copy(input int w, input int b, input logic [7:0] tag);
    copy_active = 1'b1;
    copy_tail = 1'b0;
    copy_write = w;
    copy_blob = b;
    copy_beat = 0;
    copy_beats = (blob_sent[b] + 15) / 16;
    copy_tag = tag;
  endtask

  task automatic drive_copy();
    int w;
    if (copy_valid || !rst_level)
      return;
    if (!copy_active) begin
      if (inject_tag >= 0) begin
        start_copy(-1, 0, 8'(inject_tag));
        inject_tag = -1;
        injected_copies = injected_copies + 1;
      end else begin
        while (copy_next < stage_count && write_lost[stage_list[copy_next]])
          copy_next = copy_next + 1;
        if (copy_next >= stage_count)
          return;
        w = stage_list[copy_next];
        if (cycle < write_stage_cycle[w] + at_least(write_copy_delay[w], 1) - 1)
          return;
        start_copy(w, write_blob[w], write_tag[w]);
        copy_next = copy_next + 1;
      end
    end
    if (jitter && random_below(8) == 0)
      return;
    copy_valid = 1'b1;
  endtask

  task automatic drive_readies();
    if (!rst_level) begin
      out_ready = 1'b0;
      vrd_ready = 1'b0;
      return;
    end
    if (!out_backpressure)
      out_ready = 1'b1;
    else if (out_ready)
      out_ready = random_below(16) != 0;
    else
      out_ready = random_below(4) == 0;
    if (!vrd_backpressure)
      vrd_ready = 1'b1;
    else if (long_stalls && cycle % 4096 >= 2048)
      vrd_ready = 1'b0;
    else if (vrd_ready)
      vrd_ready = random_below(12) != 0;
    else
      vrd_ready = random_below(4) == 0;
  endtask

  // MAIN CLOCK PROCESS
  always @(posedge clk) begin
    bit beat_done;
    bit record_done;
    bit ack_done;
    bit notice_done;
    bit chunk_done;
    bit copy_done;
    int copy_keep;

    cycle = cycle + 1;

    // TRANSFERS
    beat_done = judge && m_out_tvalid && m_out_tready;
    record_done = judge && m_vrd_valid && m_vrd_ready;
    ack_done = s_ack_valid && s_ack_ready;
    notice_done = s_ntc_valid && s_ntc_ready;
    chunk_done = s_chk_tvalid && s_chk_tready;
    copy_done = s_cpy_tvalid && s_cpy_tready;
    ack_class_now = -1;
    if (beat_done)
      take_output_beat();
    if (record_done)
      take_record();
    if (ack_done)
      take_ack();
    if (notice_done)
      take_notice();
    if (chunk_done)
      take_chunk_beat();
    if (copy_done)
      take_copy_beat();
    if (beat_done || record_done || ack_done || notice_done || chunk_done || copy_done)
      last_progress = cycle;
    if (s_chk_tvalid && !s_chk_tready && chunk_valid && !chunk_tail)
      write_chunk_waits[chunk_write] = write_chunk_waits[chunk_write] + 1;

    // LANE ENABLE LIMIT
    if (lane_limit >= 0 && lane_limit_pending <= 0) begin
      lane_limit_cycles = lane_limit_cycles + 1;
      if (open_stages > lane_limit)
        fail($sformatf("%0d writes hold lanes while only %0d lanes are enabled", open_stages, lane_limit));
    end

    // RESET
    if (reset_request) begin
      reset_request = 1'b0;
      assert_main_reset();
    end else if (!rst_level && cycle >= reset_assert_cycle + reset_hold) begin
      rst_level = 1'b1;
      reset_release_cycle = cycle;
    end
    watch_reset_window();
    if (judge && s_cpy_tready)
      copy_ready_seen = 1'b1;
    if (judge && copy_ready_seen && !s_cpy_tready && cycle > last_copy_end + 2)
      fail("s_cpy_tready low outside reset and the 2 cycles after a copy's last beat");

    // SOURCES
    drive_notice();
    drive_ack();
    drive_chunk();
    drive_copy();
    drive_readies();

    rst_n <= rst_level;
    m_out_tready <= out_ready;
    m_vrd_ready <= vrd_ready;

    s_ntc_valid <= notice_active;
    if (notice_active) begin
      s_ntc_tag <= write_tag[notice_write];
      s_ntc_fp <= write_fp[notice_write];
      s_ntc_hit <= write_hit[notice_write];
      s_ntc_lz4 <= write_lz4[notice_write];
      s_ntc_ref <= write_ref[notice_write];
      s_ntc_len <= write_len[notice_write];
    end

    s_chk_tvalid <= chunk_valid;
    if (chunk_valid) begin
      s_chk_tdata <= chunk_line(chunk_write, chunk_beat);
      s_chk_tlast <= chunk_beat == 255;
      s_chk_tid <= write_tag[chunk_write];
    end

    s_cpy_tvalid <= copy_valid;
    if (copy_valid) begin
      copy_keep = blob_sent[copy_blob] - copy_beat * 16;
      s_cpy_tdata <= blob_data[blob_first[copy_blob] + copy_beat];
      s_cpy_tkeep <= (copy_keep >= 16) ? 16'hffff : 16'((1 << copy_keep) - 1);
      s_cpy_tlast <= copy_beat == copy_beats - 1;
      s_cpy_tid <= copy_tag;
      s_cpy_tuser <= {blob_lz4[copy_blob], 13'(blob_len[copy_blob])};
    end

    s_ack_valid <= ack_active;
    if (ack_active) begin
      s_ack_tag <= write_tag[ack_write];
      s_ack_entry <= 8'(write_entry[ack_write]);
      s_ack_ref <= (write_final[ack_write] == MATCH) ? write_final_ref[ack_write] : write_own_addr[ack_write];
    end

    // WATCHDOG
    if (!finished && traffic_on && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer on any port for %0d cycles", STALL_CYCLES));
      report_stall();
      finish_run();
    end
    if (!finished && cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      report_stall();
      finish_run();
    end
    if (!finished && errors + out_rule_errors + vrd_rule_errors >= max_errors)
      finish_run();
  end

  // REGISTER CLOCK PROCESS
  logic reg_ack_before;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_judge && reg_ack && !reg_expect)
      fail("reg_ack without an outstanding request");
    if (reg_judge && reg_ack && reg_ack_before)
      fail("reg_ack high for more than one cycle");
    reg_ack_before = reg_judge && reg_ack;
  end

  // REGISTER ACCESS
  // Register inputs change a little after the reg_clk edge, and reg_ack must rise 1 to 3 cycles after the cycle in
  // which reg_req is high.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data);
    int waited;
    if (!at_once) begin
      @(posedge reg_clk);
      #(0.1ns);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_expect = 1'b1;
    @(posedge reg_clk);
    if (reg_ack)
      fail($sformatf("reg_ack in the same cycle as its request to %h", address));
    #(0.1ns);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (!reg_ack && waited < 3);
    read_data = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within 3 cycles of a request to %h", address));
      read_data = '0;
    end
    #(0.1ns);
    reg_expect = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] read_data);
    reg_access(1'b0, address, '0, 1'b0, read_data);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // SNAP reads 0 within 16 reg_clk cycles of the write that starts it.
  task automatic take_snapshot();
    logic [31:0] value;
    int          started;
    int          asked;
    started = reg_cycle;
    reg_write(REG_SNAP, 32'h1);
    for (int poll = 0; poll < 12; poll++) begin
      asked = reg_cycle + 1;
      reg_read(REG_SNAP, value);
      if (value[0] == 1'b0)
        return;
      if (asked - started > 17) begin
        fail("SNAP still in progress 16 reg_clk cycles after it was written");
        return;
      end
    end
    fail("SNAP never completed");
  endtask

  // Icarus loses an output argument bound to an array element, so each value goes through a local.
  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < 16; i++) begin
      reg_read(REG_COUNTERS + 8'(4 * i), value);
      counter_value[i] = value;
    end
  endtask

  // Counters against the bench's tally, at a point where no traffic is moving.
  task automatic check_counters(input string when);
    int low;
    int high;
    string line;
    take_snapshot();
    read_counters();
    line = "";
    for (int i = 0; i < 16; i++)
      line = {line, $sformatf(" %s=%0d", counter_name[i], counter_value[i])};
    $display("NOTE %s: %s:%s", test_name, when, line);
    for (int i = 0; i < 16; i++) begin
      low = tally_low[i];
      high = tally_high[i];
      if (i == NO_LANE) begin
        low = no_lane_least;
        high = UNBOUNDED;
      end else if (i == SET_FULL) begin
        high = set_full_possible ? UNBOUNDED : 0;
      end
      if (counter_value[i] < 32'(low) || counter_value[i] > 32'(high))
        fail($sformatf("%s: counter %s reads %0d, the bench counted %0d to %0d", when, counter_name[i],
                       counter_value[i], low, high));
    end
  endtask

  // WAITING ON TRAFFIC
  function automatic bit traffic_quiet();
    int w;
    if (order_next < order_count && !pause_notices)
      return 1'b0;
    if (notice_active || chunk_active || copy_active || ack_active || inject_tag >= 0 || stale_count > 0)
      return 1'b0;
    if (ack_count > 0 || chunk_next < accepted_count || copy_next < stage_count)
      return 1'b0;
    for (int i = 0; i < accepted_count; i++) begin
      w = accepted[i];
      if (!write_lost[w] && (!write_acked[w] || (write_final[w] != MATCH && write_out_beats[w] < 256)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    do
      repeat (16) @(negedge clk);
    while (!traffic_quiet() && !finished);
    repeat (200) @(negedge clk);
    if (m_out_tvalid || m_vrd_valid)
      fail("an output is valid after every write was acknowledged");
  endtask

  task automatic wait_accepted(input int count);
    while (accepted_count < count && order_next < order_count && !finished)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Lane enables change 8 cycles after reg_ack at the latest. Writes accepted before then may still hold or take lanes
  // under the old enables, so the limit applies once all of them have their final records.
  task automatic set_lane_enable(input logic [31:0] mask);
    int count;
    @(negedge clk);
    lane_limit = -1;
    reg_write(REG_LANE_EN, mask);
    repeat (9) @(negedge clk);
    count = 0;
    for (int i = 0; i < lanes; i++)
      count = count + int'(mask[i]);
    if (mask == lane_mask)
      return;
    lane_limit_order = accepted_count;
    lane_limit_pending = 0;
    for (int i = 0; i < accepted_count; i++)
      if (!write_lost[accepted[i]] && write_final[accepted[i]] == 0)
        lane_limit_pending = lane_limit_pending + 1;
    lane_limit = count;
  endtask

  task automatic report_stall();
    int shown;
    int w;
    $display("NOTE %s: %0d of %0d notices offered, %0d accepted, %0d final records, %0d acknowledges pending",
             test_name, order_next, order_count, accepted_count, final_count, ack_count);
    shown = 0;
    for (int i = 0; i < accepted_count && shown < 8; i++) begin
      w = accepted[i];
      if (!write_lost[w] && !write_acked[w]) begin
        $display("NOTE %s: write %0d tag %0d hit %0d staged %0d final %0d chunk beats %0d copy beats %0d out beats %0d",
                 test_name, w, write_tag[w], write_hit[w], write_staged[w], write_final[w], write_chunk_beats[w],
                 write_copy_beats[w], write_out_beats[w]);
        shown = shown + 1;
      end
    end
  endtask

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + out_rule_errors + vrd_rule_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // RUN SCENARIOS
  task automatic scenario_plain();
    traffic_on = 1'b1;
    wait_quiet();
  endtask

  // Each stream of the workload is measured alone, as the mean interval between its chunks taken (first beat
  // accepted) from its ninth chunk to its last. The largest interval over the streams is the run's figure.
  task automatic scenario_workload();
    int    handle;
    string line;
    string name;
    int    first;
    int    count;
    int    streams;
    int    bytes_per_cycle;
    real   interval;
    real   worst;
    traffic_on = 1'b1;
    wait_quiet();
    bytes_per_cycle = (5 * lanes < 16) ? 5 * lanes : 16;
    handle = $fopen({"tests/cases/", test_name, "/streams.txt"}, "r");
    if (handle == 0) begin
      fail("streams.txt is missing");
      return;
    end

    // streams
    streams = 0;
    worst = 0.0;
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d %d", name, first, count) != 3)
        continue;
      streams = streams + 1;
      if (first < 0 || count < 40 || first + count > write_count) begin
        fail($sformatf("stream %s holds writes %0d to %0d, not 40 or more of the %0d", name, first, first + count - 1,
                       write_count));
        continue;
      end
      for (int w = first; w < first + count; w++)
        if (write_chunk_beats[w] != 256)
          fail($sformatf("stream %s: write %0d has %0d chunk beats accepted", name, w, write_chunk_beats[w]));
      interval = real'(beat_accept_cycle[(first + count - 1) * 256] - beat_accept_cycle[(first + 8) * 256])
                 / real'(count - 9);
      $display("NOTE %s: stream %s, %0d writes, %0.1f cycles per chunk, ratio %0.3f", test_name, name, count, interval,
               interval * real'(bytes_per_cycle) / 4096.0);
      if (interval > worst)
        worst = interval;
    end
    $fclose(handle);
    if (streams == 0) begin
      fail("streams.txt names no stream");
      return;
    end

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles_per_chunk %0.1f", worst);
    $display("FIGURE throughput_ratio %0.3f", worst * real'(bytes_per_cycle) / 4096.0);
  endtask

  task automatic scenario_misses();
    traffic_on = 1'b1;
    wait_quiet();
    if (latency_checked == 0)
      fail("no pass-through beat was checked for latency");
    $display("NOTE %s: %0d pass-through beats checked, worst latency %0d cycles", test_name, latency_checked, latency_worst);
  endtask

  task automatic scenario_waiters();
    traffic_on = 1'b1;
    wait_quiet();
    $display("NOTE %s: %0d acknowledges offered with a notice of their fingerprint, %0d accepted in the same cycle",
             test_name, together_offered, together_accepted);
    if (together_offered == 0)
      fail("no acknowledge met a notice of its fingerprint");
  endtask

  // A copy that no lane holds, once with the tag of a passed-through write and once with an unused tag.
  task automatic inject_copy(input bit borrow);
    int chosen;
    @(negedge clk);
    chosen = -1;
    for (int i = 0; i < ack_count && borrow && chosen < 0; i++)
      if (write_final[ack_list[i]] == UNIQUE && write_ack_due[ack_list[i]] > cycle + 4 && !write_stale[ack_list[i]])
        chosen = ack_list[i];
    if (chosen >= 0) begin
      write_ack_hold[chosen] = 1'b1;
      write_ack_due[chosen] = -1;
      inject_write = chosen;
      inject_tag = write_tag[chosen];
    end else begin
      for (int t = 255; t >= 0 && inject_tag < 0; t--)
        if (tag_free(t))
          inject_tag = t;
    end
    if (inject_tag >= 0)
      tag_hold[inject_tag] = 1'b1;
    else
      fail("no tag free for a copy that no lane holds");
  endtask

  task automatic scenario_copy_errors();
    traffic_on = 1'b1;
    wait_accepted(file_writes / 2);
    inject_copy(1'b1);
    wait_quiet();
    inject_copy(1'b0);
    wait_quiet();
    if (injected_copies != 2)
      fail($sformatf("%0d copies without a lane were sent, not 2", injected_copies));
  endtask

  task automatic scenario_reset_main();
    logic [31:0] kept;
    logic [31:0] value;
    int          waited;
    int          released;
    int          asked;
    kept = lane_mask & ~(32'h1 << (lanes - 1));
    set_lane_enable(kept);
    traffic_on = 1'b1;
    wait_accepted(file_writes / 3);

    // one acknowledge kept back, then a chunk and a copy both part way through
    @(negedge clk);
    hold_next_ack = 1'b1;
    waited = 0;
    while (!(chunk_active && !chunk_tail && chunk_beat >= 8 && chunk_beat < 200 && !hold_next_ack
             && copy_active && copy_write >= 0 && copy_beat >= 2 && copy_beat < copy_beats - 40) && waited < 100000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 100000)
      fail("no cycle with a chunk and a copy both in flight");

    // a snapshot under way when rst_n falls
    reg_write(REG_SNAP, 32'h1);
    @(negedge clk);
    reset_request = 1'b1;
    while ((reset_request || !rst_level) && !finished)
      @(negedge clk);
    released = reg_cycle;
    waited = 0;
    do begin
      asked = reg_cycle + 1;
      reg_read(REG_SNAP, value);
      waited = waited + 1;
    end while (value[0] && asked - released <= 16 && waited < 8);
    if (value[0])
      fail("SNAP still in progress 16 reg_clk cycles after rst_n rose");

    while (rst_phase != 0 && !finished)
      @(negedge clk);
    $display("NOTE %s: readies rose %0d cycles after rst_n, first notice accepted %0d cycles after rst_n", test_name,
             clear_cycles, first_notice_cycle - reset_release_cycle);
    wait_quiet();
    if (chunk_tails != 1 || copy_tails != 1)
      fail($sformatf("%0d chunk tails and %0d copy tails were drained, not one each", chunk_tails, copy_tails));
    if (tally_low[ACK_STALE] == 0)
      fail("no acknowledge was left over from before the reset");
    expect_reg(REG_LANE_EN, kept, "LANE_EN after rst_n");
    set_lane_enable(lane_mask);
  endtask

  task automatic scenario_reset_reg();
    logic [31:0] value;
    int          waited;
    int          released;
    int          asked;
    set_lane_enable(lane_mask & ~32'h1);
    traffic_on = 1'b1;
    wait_accepted(file_writes / 3);

    // snapshot under way when the reset comes
    reg_write(REG_SNAP, 32'h1);
    reg_judge = 1'b0;
    #(0.1ns);
    reg_rst_n = 1'b0;
    lane_limit = -1;
    repeat (5) @(posedge reg_clk);

    // a request during reset is ignored
    #(0.1ns);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_CAP;
    @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b0;
    repeat (4) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail("reg_ack for a request made during reg_rst_n");
    end
    repeat (3) @(posedge reg_clk);

    // a request sampled on the third reg_clk edge after the release is ignored
    #(0.1ns);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_LANE_EN;
    reg_wdata = 32'h0;
    @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b0;
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_ack)
        fail("reg_ack for a request sampled on the third reg_clk edge after reg_rst_n rose");
    end
    reg_judge = 1'b1;
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN after a write sampled on the third edge after reg_rst_n");
    reg_judge = 1'b0;

    // second reset, then a read sampled on the fifth edge after its release
    #(0.1ns);
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #(0.1ns);
    reg_rst_n = 1'b1;
    released = reg_cycle;
    repeat (4) @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_LANE_EN;
    reg_expect = 1'b1;
    @(posedge reg_clk);
    reg_judge = 1'b1;
    #(0.1ns);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (!reg_ack && waited < 3);
    if (!reg_ack)
      fail("no reg_ack for a request sampled on the fifth reg_clk edge after reg_rst_n rose");
    else if (reg_rdata !== lane_mask)
      fail($sformatf("LANE_EN reads %h after reg_rst_n, expected %h", reg_rdata, lane_mask));
    #(0.1ns);
    reg_expect = 1'b0;

    // the snapshot cut by the reset ends
    waited = 0;
    do begin
      asked = reg_cycle + 1;
      reg_read(REG_SNAP, value);
      waited = waited + 1;
    end while (value[0] && asked - released <= 16 && waited < 8);
    if (value[0])
      fail("SNAP still in progress 16 reg_clk cycles after reg_rst_n rose");
    wait_quiet();
  endtask

  task automatic scenario_registers();
    logic [31:0] value;
    logic [31:0] snapped;
    int          hit_write;
    int          behind_write;
    int          misses [0:1];
    int          acks;

    // map at rest
    expect_reg(8'h0c, 32'h0, "unlisted address");
    expect_reg(8'h3c, 32'h0, "unlisted address");
    expect_reg(8'h80, 32'h0, "unlisted address");
    expect_reg(8'hfc, 32'h0, "unlisted address");
    reg_write(8'h0c, 32'hffff_ffff);
    expect_reg(8'h0c, 32'h0, "unlisted address after a write");
    reg_write(REG_CAP, 32'hffff_ffff);
    expect_reg(REG_CAP, {8'h00, 8'd64, 8'd4, 8'(lanes)}, "CAP after a write");
    reg_write(REG_COUNTERS, 32'h1234_5678);
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN at reset");
    expect_reg(8'h01, 32'h0, "unaligned address");
    expect_reg(8'h42, 32'h0, "unaligned address");
    reg_write(8'h05, 32'h0);
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN after a write to an unaligned address");

    // a write requested while a read is unanswered is ignored
    @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_CAP;
    reg_expect = 1'b1;
    @(posedge reg_clk);
    #(0.1ns);
    reg_we = 1'b1;
    reg_addr = REG_LANE_EN;
    reg_wdata = 32'h0;
    @(posedge reg_clk);
    #(0.1ns);
    reg_req = 1'b0;
    acks = 0;
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acks = acks + 1;
        value = reg_rdata;
      end
    end
    #(0.1ns);
    reg_expect = 1'b0;
    if (acks != 1)
      fail($sformatf("%0d acknowledges for a read and a write requested while it was unanswered", acks));
    else if (value !== {8'h00, 8'd64, 8'd4, 8'(lanes)})
      fail($sformatf("CAP reads %h with a second request behind it", value));
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN after a write requested while a read was unanswered");

    // a request in the cycle after reg_ack
    reg_read(REG_CAP, value);
    reg_access(1'b0, REG_LANE_EN, '0, 1'b1, value);
    if (value !== lane_mask)
      fail($sformatf("LANE_EN read in the cycle after reg_ack gives %h", value));
    reg_write(REG_LANE_EN, 32'h0);
    expect_reg(REG_LANE_EN, 32'h0, "LANE_EN written 0");
    reg_write(REG_LANE_EN, 32'hffff_ffff);
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN written all ones");
    check_counters("counters at rest");

    // one lane, mid-traffic
    traffic_on = 1'b1;
    wait_accepted(file_writes / 4);
    set_lane_enable(32'h1);
    wait_accepted(file_writes / 2);

    // exact counters at a quiet point
    @(negedge clk);
    pause_notices = 1'b1;
    wait_quiet();
    check_counters("counters at the quiet point");
    snapped = counter_value[NOTICES];

    // no lanes enabled, so misses of new fingerprints pass and a hit waits, holding back the notice behind it
    set_lane_enable(32'h0);
    @(negedge clk);
    misses[0] = make_miss(random_below(64));
    misses[1] = make_miss(random_below(64));
    hit_write = make_hit();
    behind_write = make_miss(random_below(64));
    offer_next(behind_write);
    offer_next(hit_write);
    offer_next(misses[1]);
    offer_next(misses[0]);
    pause_notices = 1'b0;
    while (!(write_acked[misses[0]] && write_acked[misses[1]]) && !finished)
      @(negedge clk);
    wait_cycles(1500);
    if (write_staged[hit_write] || write_final[hit_write] != 0)
      fail("a hit took a lane while every lane was disabled");
    if (write_final[behind_write] != 0)
      fail("a notice behind a hit waiting for a lane was routed");
    take_snapshot();
    reg_read(REG_COUNTERS + 8'(4 * NO_LANE), value);
    if (value == 0)
      fail("NO_LANE did not count while a hit waited with every lane disabled");
    no_lane_least = int'(value);
    reg_read(REG_COUNTERS + 8'(4 * NOTICES), snapped);

    // lanes back
    set_lane_enable(lane_mask);
    while (!(write_acked[hit_write] && write_acked[behind_write]) && !finished)
      @(negedge clk);
    wait_accepted(accepted_count + 3);
    reg_read(REG_COUNTERS + 8'(4 * NOTICES), value);
    if (value != snapped)
      fail($sformatf("NOTICES reads %0d without a new snapshot, the last snapshot held %0d", value, snapped));
    wait_quiet();
    $display("NOTE %s: lane limit checked in %0d cycles", test_name, lane_limit_cycles);
    if (lane_limit_cycles == 0)
      fail("the limit of enabled lanes was never in force");
  endtask

  // ORDER OF ACKNOWLEDGES AND NOTICES
  // A notice sees every acknowledge accepted in the same cycle as it or earlier (Interface, Meeting on one resource),
  // also while a second acknowledge waits behind one that the table is still applying. In each case an acknowledge
  // on another set is accepted first, the acknowledge of the case d cycles later and a notice e cycles after that.
  // Each case is run at every d from 1 to 3 and e from 0 to 2 with d + e at most 3.
  function automatic void plan_notice(input int w, input int at);
    if (plan_ntc_next == plan_ntc_count) begin
      plan_ntc_count = 0;
      plan_ntc_next = 0;
    end
    if (plan_ntc_count == PLAN_SIZE) begin
      fail($sformatf("more than %0d notices planned", PLAN_SIZE));
      return;
    end
    plan_ntc_write[plan_ntc_count] = w;
    plan_ntc_edge[plan_ntc_count] = at;
    plan_ntc_count = plan_ntc_count + 1;
  endfunction

  function automatic void plan_ack(input int w, input int at);
    if (plan_ack_next == plan_ack_count) begin
      plan_ack_count = 0;
      plan_ack_next = 0;
    end
    if (plan_ack_count == PLAN_SIZE) begin
      fail($sformatf("more than %0d acknowledges planned", PLAN_SIZE));
      return;
    end
    plan_ack_write[plan_ack_count] = w;
    plan_ack_edge[plan_ack_count] = at;
    plan_ack_count = plan_ack_count + 1;
  endfunction

  // A miss whose own address holds a stored copy of its chunk, so that a write released against its acknowledge
  // gives MATCH.
  function automatic int make_stored_miss(input int set);
    int w;
    int b;
    int k;
    w = make_miss(set);
    b = -1;
    for (int i = 0; i < blob_count && b < 0; i++) begin
      k = (stored_next + i) % blob_count;
      if (blob_chunk[k] >= 0 && blob_sent[k] == blob_len[k] && (blob_lz4[k] || blob_len[k] == 4096))
        b = k;
    end
    if (b < 0) begin
      fail("the vectors hold no stored copy that decodes cleanly");
      return w;
    end
    stored_next = b + 1;
    write_chunk[w] = blob_chunk[b];
    write_own_addr[w] = blob_addr[b];
    return w;
  endfunction

  // A later miss of the fingerprint of write from, which waits behind it and is released with MATCH.
  function automatic int make_follower(input int from);
    int w;
    w = copy_write_entry(from);
    write_kind[w] = MATCH;
    write_after[w] = from;
    return w;
  endfunction

  task automatic wait_final(input int w, input int limit, input string what);
    int waited;
    waited = 0;
    while (write_final[w] == 0 && waited < limit && !finished) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (write_final[w] == 0)
      fail($sformatf("%s: write %0d (tag %0d) has no final record %0d cycles on", what, w, write_tag[w], limit));
  endtask

  // Waits until the chunk of a passed-through write has left, so that a reset finds the write complete.
  task automatic wait_passed(input int w, input string what);
    int waited;
    waited = 0;
    while (write_out_beats[w] < 256 && waited < 2000 && !finished) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (write_out_beats[w] < 256)
      fail($sformatf("%s: the chunk of write %0d (tag %0d) has not left 2000 cycles on", what, w, write_tag[w]));
  endtask

  // Waits until every accepted chunk and every copy asked for has been sent, so that the notice queue has room.
  task automatic wait_streams(input string what);
    int waited;
    waited = 0;
    while ((chunk_next < accepted_count || chunk_active || copy_next < stage_count || copy_active) && waited < 4000
           && !finished) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 4000)
      fail($sformatf("%s: chunks or copies still moving 4000 cycles on", what));
    wait_cycles(16);
  endtask

  task automatic expect_counter(input int index, input int expected, input string what);
    logic [31:0] value;
    take_snapshot();
    reg_read(REG_COUNTERS + 8'(4 * index), value);
    if (value != 32'(expected))
      fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name[index], value, expected));
  endtask

  task automatic wait_planned(input string what);
    int waited;
    waited = 0;
    while ((plan_ntc_next < plan_ntc_count || notice_active || plan_ack_next < plan_ack_count || ack_active)
           && waited < 1000 && !finished) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 1000)
      fail($sformatf("%s: the planned notices and acknowledges were not all accepted within 1000 cycles", what));
  endtask

  function automatic void expect_ack_at(input int w, input int at, input string what);
    if (write_ack_cycle[w] != at)
      fail($sformatf("%s: the acknowledge of tag %0d was accepted at clk edge %0d, the case needs edge %0d", what,
                     write_tag[w], write_ack_cycle[w], at));
  endfunction

  function automatic void expect_notice_at(input int w, input int at, input string what);
    if (write_accept_cycle[w] != at)
      fail($sformatf("%s: the notice of tag %0d was accepted at clk edge %0d, the case needs edge %0d", what,
                     write_tag[w], write_accept_cycle[w], at));
  endfunction

  // The released write's STAGE names the address that the acknowledge releasing it gave.
  function automatic void expect_released(input int w, input int owner, input string what);
    if (write_staged[w] && write_stage_ref[w] != write_ack_ref[owner])
      fail($sformatf("%s: STAGE for tag %0d names %h, the acknowledge of tag %0d gave %h", what, write_tag[w],
                     write_stage_ref[w], write_tag[owner], write_ack_ref[owner]));
  endfunction

  // The acknowledge of write w follows that of write other, on another set, by d cycles, and a notice follows it by
  // e cycles.
  task automatic meet_ack(input int other, input int w, input int d, input int notice, input int e, input string what);
    int t;
    wait_streams(what);
    t = cycle + 4;
    plan_ack(other, t);
    plan_ack(w, t + d);
    plan_notice(notice, t + d + e);
    wait_planned(what);
    expect_ack_at(other, t, what);
    expect_ack_at(w, t + d, what);
    expect_notice_at(notice, t + d + e, what);
    $display("NOTE %s: %s: acknowledges of tags %0d and %0d accepted at clk edges %0d and %0d, notice of tag %0d at %0d",
             test_name, what, write_tag[other], write_tag[w], write_ack_cycle[other], write_ack_cycle[w],
             write_tag[notice], write_accept_cycle[notice]);
  endtask

  task automatic reset_scripted();
    @(negedge clk);
    reset_request = 1'b1;
    while ((reset_request || !rst_level || rst_phase != 0) && !finished)
      @(negedge clk);
  endtask

  // Case 1. Writes A and B miss on one fingerprint: A passed through as owner, B waits in a lane. The acknowledge of
  // A follows that of write X, on another set, and notice C of the fingerprint follows it. C sees A's acknowledge, so
  // B owns the entry and C joins behind B, with no record until B's acknowledge.
  task automatic case_owner_ack(input int index, input int d, input int e);
    string what;
    int    x;
    int    a;
    int    b;
    int    c;
    int    t;
    what = $sformatf("case 1, d = %0d, e = %0d", d, e);
    case_now = what;
    x = make_miss(20 + index);
    a = make_stored_miss(40 + index);
    b = make_follower(a);
    c = make_follower(a);
    write_after[c] = b;
    t = cycle + 4;
    plan_notice(x, t);
    plan_notice(a, t + 1);
    plan_notice(b, t + 2);
    wait_final(x, 2000, what);
    wait_final(a, 2000, what);
    wait_cycles(64);
    meet_ack(x, a, d, c, e, what);
    wait_final(b, 2000, what);
    expect_released(b, a, what);
    wait_cycles(200);
    plan_ack(b, cycle + 4);
    wait_final(c, 2000, what);
    expect_released(c, b, what);
    plan_ack(c, cycle + 4);
    wait_quiet();
    check_counters(what);
  endtask

  // Case 2. Write W0 of fingerprint F passed through before rst_n, and its acknowledge is owed. After the reset W1 of
  // F takes the same entry. The owed acknowledge follows one of another set, and notice W3 of another fingerprint of
  // the set follows it under its tag. The owed acknowledge is dropped and counted in ACK_STALE (Interface, Resets),
  // and W4 of F joins W1 and waits for W1's acknowledge.
  task automatic case_stale_tag(input int index, input int d, input int e);
    string what;
    int    w0;
    int    w1;
    int    u;
    int    w3;
    int    w4;
    int    t;
    what = $sformatf("case 2, d = %0d, e = %0d", d, e);
    case_now = what;
    w0 = make_stored_miss(35);
    plan_notice(w0, cycle + 4);
    wait_final(w0, 2000, what);
    wait_passed(w0, what);
    reset_scripted();
    if (!write_stale[w0])
      fail($sformatf("%s: the acknowledge of write %0d is not owed after rst_n", what, w0));

    w1 = copy_write_entry(w0);
    u = make_miss(1);
    t = cycle + 4;
    plan_notice(w1, t);
    plan_notice(u, t + 1);
    wait_final(w1, 2000, what);
    wait_final(u, 2000, what);
    if (write_entry[w1] != write_entry[w0])
      fail($sformatf("%s: write %0d took entry %0d, the owed acknowledge names entry %0d", what, w1, write_entry[w1],
                     write_entry[w0]));

    w3 = make_miss(35);
    write_file_tag[w3] = write_tag[w0];
    meet_ack(u, w0, d, w3, e, what);
    if (write_tag[w3] != write_tag[w0])
      fail($sformatf("%s: the notice after the owed acknowledge carries tag %0d, not its tag %0d", what, write_tag[w3],
                     write_tag[w0]));
    wait_final(w3, 2000, what);
    wait_cycles(32);
    expect_counter(ACK_STALE, 1, {what, ", after the owed acknowledge"});

    w4 = make_follower(w1);
    plan_notice(w4, cycle + 4);
    wait_cycles(200);
    plan_ack(w1, cycle + 4);
    plan_ack(w3, cycle + 6);
    wait_final(w4, 2000, what);
    expect_released(w4, w1, what);
    plan_ack(w4, cycle + 4);
    wait_quiet();
    check_counters(what);
  endtask

  // Case 3. Released writes X1 and X2 of fingerprint X have their MATCH records before rst_n, so two acknowledges
  // naming their entry are owed. After the reset write 3 of fingerprint F takes the entry and write 4 of F waits
  // behind it. Each owed acknowledge follows one of another set and a notice under its tag follows it. Both are
  // dropped (ACK_STALE 2), and write 3's acknowledge releases write 4.
  task automatic case_stale_pair(input int index, input int d, input int e);
    string what;
    int    x0;
    int    x1;
    int    x2;
    int    w3;
    int    w4;
    int    u1;
    int    u2;
    int    n1;
    int    n2;
    int    t;
    what = $sformatf("case 3, d = %0d, e = %0d", d, e);
    case_now = what;
    x0 = make_stored_miss(30);
    x1 = make_follower(x0);
    x2 = make_follower(x0);
    t = cycle + 4;
    plan_notice(x0, t);
    plan_notice(x1, t + 1);
    plan_notice(x2, t + 2);
    wait_final(x0, 2000, what);
    wait_cycles(64);
    plan_ack(x0, cycle + 4);
    wait_final(x1, 2000, what);
    wait_final(x2, 2000, what);
    wait_passed(x0, what);
    reset_scripted();
    if (!write_stale[x1] || !write_stale[x2])
      fail($sformatf("%s: the acknowledges of writes %0d and %0d are not both owed after rst_n", what, x1, x2));

    w3 = make_stored_miss(30);
    w4 = make_follower(w3);
    u1 = make_miss(1);
    u2 = make_miss(2);
    t = cycle + 4;
    plan_notice(w3, t);
    plan_notice(w4, t + 1);
    plan_notice(u1, t + 2);
    plan_notice(u2, t + 3);
    wait_final(w3, 2000, what);
    wait_final(u1, 2000, what);
    wait_final(u2, 2000, what);
    wait_cycles(64);
    if (write_entry[w3] != write_entry[x1] || write_entry[w3] != write_entry[x2])
      fail($sformatf("%s: write %0d took entry %0d, the owed acknowledges name entries %0d and %0d", what, w3,
                     write_entry[w3], write_entry[x1], write_entry[x2]));

    n1 = make_miss(30);
    write_file_tag[n1] = write_tag[x1];
    meet_ack(u1, x1, d, n1, e, what);
    wait_final(n1, 2000, what);
    n2 = make_miss(30);
    write_file_tag[n2] = write_tag[x2];
    meet_ack(u2, x2, d, n2, e, what);
    wait_final(n2, 2000, what);
    if (write_tag[n1] != write_tag[x1] || write_tag[n2] != write_tag[x2])
      fail($sformatf("%s: the notices after the owed acknowledges carry tags %0d and %0d, not their tags %0d and %0d",
                     what, write_tag[n1], write_tag[n2], write_tag[x1], write_tag[x2]));
    wait_cycles(32);
    expect_counter(ACK_STALE, 2, {what, ", after both owed acknowledges"});

    plan_ack(w3, cycle + 4);
    wait_final(w4, 2000, what);
    plan_ack(n1, cycle + 4);
    plan_ack(n2, cycle + 6);
    if (write_final[w4] == 0) begin
      // write 4 would hold its lane for good, and a reset frees it for the next run of the case
      wait_planned(what);
      reset_scripted();
      return;
    end
    expect_released(w4, w3, what);
    plan_ack(w4, cycle + 8);
    wait_quiet();
    check_counters(what);
  endtask

  // Case 4. Sixty misses of fingerprints of their own, in sets 0 to 31 in turn, pass through while their acknowledges
  // are held back. The acknowledges are then offered back to back, so that the intake's skid register refills in the
  // cycle after it empties, and four misses of new fingerprints in sets 32 to 35 are accepted in consecutive cycles
  // while the burst goes on. A notice waits only for the acknowledges accepted in the same cycle as it or earlier
  // (Table pipeline), so neither its UNIQUE record nor its chunk may wait for the burst to end.
  //
  // The bounds follow section Table pipeline, where an operation takes 5 cycles from L0 to L4 and notices issue about
  // one every 5 cycles. Notice k of the group, counted from 0, waits at most for the two acknowledges that the intake
  // holds, 5 cycles each, and for the k notices ahead of it, then takes its own 5 cycles. One cycle brings it to L0
  // and one brings its record from L4 to m_vrd, so its UNIQUE record leaves within 5 * (3 + k) + 2 cycles of its
  // acceptance. A miss's route is known at L2, so its chunk waits only as long as its notice waits to issue, at most
  // 10 cycles.
  task automatic case_ack_burst();
    localparam int BURST = 60;
    localparam int GROUP = 4;
    localparam int CHUNK_WAIT = 10;
    string what;
    int    held [0:BURST-1];
    int    group [0:GROUP-1];
    int    t;
    int    first_ack;
    int    last_ack;
    int    took;
    int    bound;
    what = "case 4";
    case_now = what;

    // misses through, acknowledges held
    for (int i = 0; i < BURST; i++) begin
      held[i] = make_miss(i % 32);
      plan_notice(held[i], cycle + 4);
    end
    wait_final(held[BURST - 1], 20000, what);
    wait_streams(what);

    // the burst, with the notices part way through it
    t = cycle + 4;
    for (int i = 0; i < BURST; i++)
      plan_ack(held[i], t);
    for (int k = 0; k < GROUP; k++) begin
      group[k] = make_miss(32 + k);
      plan_notice(group[k], t + 26 + k);
    end
    wait_planned(what);
    for (int k = 0; k < GROUP; k++) begin
      expect_notice_at(group[k], t + 26 + k, what);
      wait_final(group[k], 2000, what);
    end
    wait_streams(what);

    first_ack = write_ack_cycle[held[0]];
    last_ack = write_ack_cycle[held[BURST - 1]];
    $display("NOTE %s: %s: %0d acknowledges accepted from clk edge %0d to %0d", test_name, what, BURST, first_ack,
             last_ack);
    for (int k = 0; k < GROUP; k++) begin
      took = write_final_cycle[group[k]] - write_accept_cycle[group[k]];
      bound = 5 * (3 + k) + 2;
      $display("NOTE %s: %s: notice of tag %0d accepted at clk edge %0d, UNIQUE at %0d (%0d cycles), s_chk_tready low for %0d cycles of its chunk",
               test_name, what, write_tag[group[k]], write_accept_cycle[group[k]], write_final_cycle[group[k]], took,
               write_chunk_waits[group[k]]);
      if (took > bound)
        fail($sformatf("%s: UNIQUE for tag %0d left %0d cycles after its notice, during a burst of acknowledges, bound %0d",
                       what, write_tag[group[k]], took, bound));
      if (write_chunk_waits[group[k]] > CHUNK_WAIT)
        fail($sformatf("%s: s_chk_tready was low for %0d cycles of the chunk of tag %0d, bound %0d", what,
                       write_chunk_waits[group[k]], write_tag[group[k]], CHUNK_WAIT));
    end

    // a shorter burst would end before a notice that waits for it breaks its bound
    bound = 5 * (3 + GROUP - 1) + 2;
    if (last_ack <= write_accept_cycle[group[GROUP - 1]] + bound)
      fail($sformatf("%s: the burst ended at clk edge %0d, before the last bound ran out", what, last_ack));

    for (int k = 0; k < GROUP; k++)
      plan_ack(group[k], cycle + 4);
    wait_quiet();
    check_counters(what);
  endtask

  // The cases of the order of acknowledges and notices follow the stale_ack run's own traffic, the first three at
  // every spacing that the plan's issue order could get wrong.
  task automatic scenario_ack_order();
    scripted = 1'b1;
    traffic_on = 1'b1;
    case_owner_ack(0, 1, 0);
    case_owner_ack(1, 2, 0);
    case_owner_ack(2, 3, 0);
    case_owner_ack(3, 1, 1);
    case_owner_ack(4, 2, 1);
    case_owner_ack(5, 1, 2);

    // A tag is given to a notice from the cycle after its acknowledge on (Specification, Protocol model check), so
    // the notice follows by 1 or 2 cycles.
    case_stale_tag(0, 2, 1);
    case_stale_tag(1, 1, 1);
    case_stale_tag(2, 1, 2);
    case_stale_pair(0, 2, 1);
    case_stale_pair(1, 1, 1);
    case_stale_pair(2, 1, 2);
    case_ack_burst();
  endtask

  // A write that the vectors give a decode time is alone in the engine. Its copy is loaded as it arrives and then
  // decodes in that many cycles. The compare reads back at most every line, one a cycle once both the decode and the
  // fill have ended. DECODE_SLACK covers the register stages between the copy port and the load, the parser's first
  // sequence, the last line write, the compare read and the record's path to m_vrd.
  task automatic check_decode_times();
    localparam int DECODE_SLACK = 16;
    int w;
    int load_end;
    int fill_end;
    int bound;
    int checked;
    int least;
    checked = 0;
    least = UNBOUNDED;
    for (int i = 0; i < accepted_count; i++) begin
      w = accepted[i];
      if (write_decode_cycles[w] == 0)
        continue;
      if (write_copy_end[w] < 0 || write_final_cycle[w] < 0 || write_chunk_beats[w] != 256) begin
        fail($sformatf("write %0d (tag %0d) has no whole copy, chunk or final record to time", w, write_tag[w]));
        continue;
      end
      load_end = write_copy_end[w] + 1;
      fill_end = beat_accept_cycle[w * 256 + 255] + 1;
      bound = ((load_end + write_decode_cycles[w] > fill_end) ? load_end + write_decode_cycles[w] : fill_end)
              + 256 + DECODE_SLACK;
      checked = checked + 1;
      if (bound - write_final_cycle[w] < least)
        least = bound - write_final_cycle[w];
      if (write_final_cycle[w] > bound)
        fail($sformatf("write %0d (tag %0d): final record %0d cycles after its copy began, %0d later than %0d decode cycles allow",
                       w, write_tag[w], write_final_cycle[w] - write_copy_start[w], write_final_cycle[w] - bound,
                       write_decode_cycles[w]));
    end
    if (checked > 0)
      $display("NOTE %s: %0d verdicts timed against the decode rate, least margin %0d cycles", test_name, checked, least);
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] cap;
    int w;

    init_state();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_expect = 1'b0;
    reg_ack_before = 1'b0;
    m_out_tready = 1'b0;
    m_vrd_ready = 1'b0;
    s_ntc_valid = 1'b0;
    s_ntc_tag = '0;
    s_ntc_fp = '0;
    s_ntc_hit = 1'b0;
    s_ntc_lz4 = 1'b0;
    s_ntc_ref = '0;
    s_ntc_len = '0;
    s_chk_tvalid = 1'b0;
    s_chk_tdata = '0;
    s_chk_tlast = 1'b0;
    s_chk_tid = '0;
    s_cpy_tvalid = 1'b0;
    s_cpy_tdata = '0;
    s_cpy_tkeep = '0;
    s_cpy_tlast = 1'b0;
    s_cpy_tid = '0;
    s_cpy_tuser = '0;
    s_ack_valid = 1'b0;
    s_ack_tag = '0;
    s_ack_entry = '0;
    s_ack_ref = '0;

    // run settings
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    max_errors = 20;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ test_name.len();
    if (random_state == 0)
      random_state = 1;
    out_backpressure = test_name == "mismatch" || test_name == "backpressure" || test_name == "random";
    vrd_backpressure = test_name == "backpressure" || test_name == "random";
    long_stalls = test_name == "backpressure";
    slow_acks = test_name == "backpressure" || test_name == "random";
    jitter = test_name == "random";
    align_acks = test_name == "waiters" || test_name == "random";
    stale_late = test_name == "stale_ack";
    late_write = -1;
    check_latency = !out_backpressure;
    if (test_name != "workload" && test_name != "misses" && test_name != "waiters" && test_name != "mismatch"
        && test_name != "raw" && test_name != "copy_errors" && test_name != "backpressure" && test_name != "reset_main"
        && test_name != "reset_reg" && test_name != "registers" && test_name != "random"
        && test_name != "stale_ack") begin
      fail({"unknown test ", test_name});
      finish_run();
    end

    load_vectors();
    if (errors > 0)
      finish_run();
    max_cycles = 100000 + 4000 * file_writes;

    // both resets, register reset released first
    repeat (10) @(posedge reg_clk);
    #(0.1ns);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_judge = 1'b1;
    while (rst_phase != 0 && !finished)
      @(negedge clk);

    // capability
    reg_read(REG_CAP, cap);
    lanes = int'(cap[7:0]);
    if (lanes < 3 || lanes > 5 || cap[15:8] != 8'd4 || cap[23:16] != 8'd64 || cap[31:24] != 8'd0)
      fail($sformatf("CAP reads %h: expected 3 to 5 lanes, 4 ways, 64 sets", cap));
    if (lanes < 1 || lanes > 32)
      lanes = 4;
    lane_mask = (lanes == 32) ? 32'hffff_ffff : ((32'h1 << lanes) - 1);
    expect_reg(REG_LANE_EN, lane_mask, "LANE_EN after reset");

    // Icarus matches a string case item wrongly, so the runs are chosen by if.
    if (test_name == "workload")
      scenario_workload();
    else if (test_name == "misses")
      scenario_misses();
    else if (test_name == "waiters")
      scenario_waiters();
    else if (test_name == "copy_errors")
      scenario_copy_errors();
    else if (test_name == "reset_main")
      scenario_reset_main();
    else if (test_name == "stale_ack") begin
      scenario_reset_main();
      scenario_ack_order();
    end
    else if (test_name == "reset_reg")
      scenario_reset_reg();
    else if (test_name == "registers")
      scenario_registers();
    else
      scenario_plain();
    check_decode_times();

    // every write accounted for
    for (int i = 0; i < accepted_count; i++) begin
      w = accepted[i];
      if (!write_lost[w] && (write_final[w] == 0 || !write_acked[w]))
        fail($sformatf("write %0d (tag %0d) has no final record or was not acknowledged", w, write_tag[w]));
      else if (!write_lost[w] && write_final[w] != MATCH && write_out_beats[w] != 256)
        fail($sformatf("write %0d (tag %0d) left %0d of its 256 beats on m_out", w, write_tag[w], write_out_beats[w]));
    end
    if (order_next < order_count)
      fail($sformatf("%0d notices were never offered", order_count - order_next));
    check_counters("counters at the end");
    finish_run();
  end

endmodule

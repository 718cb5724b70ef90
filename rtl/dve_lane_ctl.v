// Lane sequencing: fill and load, decode or raw compare, verdict and readout.
module dve_lane_ctl (
  input              clk,
  input              rst,
  input              start_valid,
  input              start_check,
  input              start_lz4,
  input      [12:0]  start_len,

  input              early_start,    // decode began with the first line of the copy
  input              load_done,
  input      [13:0]  load_user,
  input              load_length_bad,
  input              fill_done,
  input              dec_error,
  input              dec_finished,
  input              cmp_mismatch,
  input              cmp_complete,
  input              rd_finished,
  input              vrd_ready,

  output             start,          // one cycle, the lane takes a new write
  output reg         dec_start,
  output             decoding,
  output             raw_check,
  output             holding,
  output             readout,
  output             clock_on,       // enable of the gated lane clock

  output reg         vrd_valid,
  output reg         vrd_match,
  output reg [1:0]   vrd_cause,
  output reg         done
);

  localparam S_IDLE    = 2'd0;
  localparam S_RUN     = 2'd1;
  localparam S_VERDICT = 2'd2;
  localparam S_READOUT = 2'd3;

  localparam CAUSE_DATA   = 2'd0;
  localparam CAUSE_LZ4    = 2'd1;
  localparam CAUSE_LENGTH = 2'd2;
  localparam CAUSE_FORMAT = 2'd3;

  reg  [1:0]  state;
  reg         check;
  reg  [13:0] expected;
  reg         judged;
  reg         format_bad;
  reg         length_bad;
  reg         lz4;
  reg         vrd_valid_seen;
  reg         started;

  assign start = start_valid && (state == S_IDLE);
  assign decoding = judged && lz4 && !format_bad && !length_bad;
  assign raw_check = judged && !lz4 && !format_bad && !length_bad;
  assign holding = (state != S_IDLE);
  assign readout = (state == S_READOUT);
  assign clock_on = rst || start || (state != S_IDLE);

  // COPY JUDGEMENT
  wire format_now = check && (load_user != expected);
  wire settled = fill_done && judged &&
                 (format_bad || length_bad ||
                  (lz4 ? (dec_error || (dec_finished && cmp_complete)) : cmp_complete));

  always @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      check <= 1'b0;
      expected <= 14'd0;
      judged <= 1'b0;
      format_bad <= 1'b0;
      length_bad <= 1'b0;
      lz4 <= 1'b0;
      dec_start <= 1'b0;
      started <= 1'b0;
      vrd_valid <= 1'b0;
      vrd_valid_seen <= 1'b0;
      vrd_match <= 1'b0;
      vrd_cause <= 2'd0;
      done <= 1'b0;
    end else begin
      dec_start <= 1'b0;
      done <= 1'b0;
      vrd_valid_seen <= vrd_valid;

      case (state)
        S_IDLE: begin
          if (start_valid) begin
            state <= S_RUN;
            check <= start_check;
            expected <= {start_lz4, start_len};
            judged <= 1'b0;
            started <= 1'b0;
            format_bad <= 1'b0;
            length_bad <= 1'b0;
          end
        end

        S_RUN: begin
          if (early_start)
            started <= 1'b1;
          if (load_done && !judged) begin
            judged <= 1'b1;
            lz4 <= load_user[13];
            format_bad <= format_now;
            length_bad <= load_length_bad;
            dec_start <= load_user[13] && !format_now && !load_length_bad && !started && !early_start;
          end
          if (settled) begin
            state <= S_VERDICT;
            vrd_valid <= 1'b1;
            vrd_match <= !(format_bad || length_bad || (lz4 && dec_error) || cmp_mismatch);
            if (format_bad)
              vrd_cause <= CAUSE_FORMAT;
            else if (length_bad)
              vrd_cause <= CAUSE_LENGTH;
            else if (lz4 && dec_error)
              vrd_cause <= CAUSE_LZ4;
            else
              vrd_cause <= CAUSE_DATA;
          end
        end

        // The ready input is registered, so it shows the cycle before; the
        // verdict is taken when that cycle also had it valid.
        S_VERDICT: begin
          if (vrd_ready && vrd_valid_seen) begin
            vrd_valid <= 1'b0;
            if (vrd_match) begin
              state <= S_IDLE;
              done <= 1'b1;
            end else begin
              state <= S_READOUT;
            end
          end
        end

        default: begin
          if (rd_finished) begin
            state <= S_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule

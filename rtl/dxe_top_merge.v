// ============================================================
// dxe_top_merge.v    Fail record merge and log arbiter
// ============================================================

module dxe_top_merge (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_mode,
  input  wire [3:0]   fail_valid,
  input  wire [375:0] fail_record,
  input  wire         log_writable,
  input  wire         drop_clear,
  output wire         grant_valid,
  output reg  [127:0] grant_word,
  output wire         idle,
  output wire [63:0]  drop_count
);

  reg  [31:0]  cycle_count;
  reg  [1:0]   last_grant;
  reg  [63:0]  drop_total;

  wire [3:0]   occupied;
  wire [3:0]   overflow;
  wire [3:0]   pop;
  wire [503:0] head_words;
  wire [7:0]   request_twice;
  wire [2:0]   search_base;
  wire [2:0]   request_rotated;
  wire [1:0]   grant_offset;
  wire [1:0]   grant_channel;
  wire [3:0]   log_drop;

  // ----------------------------------------------------------
  // Cycle counter
  // ----------------------------------------------------------

  // Zero at the first edge after reset, which is the first edge that
  // takes records. A record's stamp is the value held before its edge.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // ----------------------------------------------------------
  // Channel buffers, written at edge N+4
  // ----------------------------------------------------------

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      dxe_top_merge_buffer u_buffer (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .push      (fail_valid[channel]),
        .push_word ({cycle_count, fail_record[94*channel +: 94]}),
        .pop       (pop[channel]),
        .occupied  (occupied[channel]),
        .head_word (head_words[126*channel +: 126]),
        .overflow  (overflow[channel])
      );
    end
  endgenerate

  assign idle = ~|occupied;

  // ----------------------------------------------------------
  // Round-robin arbiter
  // ----------------------------------------------------------

  // search starts at the channel after the last grant
  assign request_twice   = {occupied, occupied};
  assign search_base     = {1'b0, last_grant} + 3'd1;
  assign request_rotated = request_twice[search_base +: 3];

  assign grant_offset  = request_rotated[0] ? 2'd0 :
                         request_rotated[1] ? 2'd1 :
                         request_rotated[2] ? 2'd2 : 2'd3;
  assign grant_channel = last_grant + 2'd1 + grant_offset;
  assign grant_valid   = |occupied;

  assign pop[0] = grant_valid & (grant_channel == 2'd0);
  assign pop[1] = grant_valid & (grant_channel == 2'd1);
  assign pop[2] = grant_valid & (grant_channel == 2'd2);
  assign pop[3] = grant_valid & (grant_channel == 2'd3);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (grant_valid) begin
      last_grant <= grant_channel;
    end
  end

  // log word {channel, stamp, record}
  always @(*) begin
    case (grant_channel)
      2'd0:    grant_word = {2'd0, head_words[125:0]};
      2'd1:    grant_word = {2'd1, head_words[251:126]};
      2'd2:    grant_word = {2'd2, head_words[377:252]};
      default: grant_word = {2'd3, head_words[503:378]};
    endcase
  end

  // ----------------------------------------------------------
  // Drop counters
  // ----------------------------------------------------------

  // A channel can lose two records in one cycle: one that finds its
  // buffer full and one that the arbiter takes while the log is full.
  assign log_drop = pop & {4{~log_writable}};

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_drop
      wire [1:0]  increment = {1'b0, overflow[channel]} + {1'b0, log_drop[channel]};
      wire [16:0] sum       = {1'b0, drop_total[16*channel +: 16]} + {15'd0, increment};

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          drop_total[16*channel +: 16] <= 16'd0;
        end else if (drop_clear) begin
          drop_total[16*channel +: 16] <= 16'd0;
        end else if (sum[16]) begin
          drop_total[16*channel +: 16] <= 16'hffff;
        end else begin
          drop_total[16*channel +: 16] <= sum[15:0];
        end
      end
    end
  endgenerate

  assign drop_count = drop_total;

endmodule

// ============================================================
// dxe_top_tb.sv    Self-checking testbench of dxe_top
// ============================================================

`timescale 1ns/1ps

// ============================================================
// Stimulus and record bookkeeping
// ============================================================

package dxe_tb_pkg;

  import dxe_model_pkg::*;

  localparam int          STRICT       = 0;
  localparam int          LOSSY        = 1;
  localparam logic [15:0] UNIFORM_BEAT = 16'h1234;

  typedef struct {
    bit           used;
    int           cmd;
    int           stamp;
    int           bank;
    int           row;
    int           col;
    bit           bl32;
    logic [255:0] wdata;
    logic [31:0]  wmask;
  } slot_t;

  typedef struct {
    logic [255:0] data_xor;
    logic [31:0]  dbi_xor;
    int           nodata_beat;
  } inject_t;

  typedef struct {
    longint sample_edge;
    longint edge_min;
    longint edge_max;
  } window_t;

  // a record that a directed test names, judged on the drained word alone
  typedef struct {
    logic [93:0] mask;
    logic [93:0] value;
    bit          present;
    bit          seen;
    string       what;
  } required_t;

  // one step of a timing-rule case, in device clocks from its start
  typedef struct {
    int offset;
    int cmd;
    int bank;
    int col;
    bit bl32;
  } step_t;

  // settings are register writes, address in [20:16] and value in [15:0]
  class scenario;
    string name;
    step_t steps [$];
    int    rule;
    int    early;
    bit    met_too;
    bit    rotate;
    int    settings [$];
  endclass

  function automatic step_t at_step(int offset, int cmd, int bank = 0, int col = 0, bit bl32 = 0);
    step_t item;
    item.offset = offset;
    item.cmd    = cmd;
    item.bank   = bank;
    item.col    = col;
    item.bl32   = bl32;
    return item;
  endfunction

  function automatic scenario make_scenario(string name, step_t steps [$], int rule, int early, bit met_too,
                                            int settings [$]);
    scenario item = new;
    item.name     = name;
    item.steps    = steps;
    item.rule     = rule;
    item.early    = early;
    item.met_too  = met_too;
    item.rotate   = 1;
    item.settings = settings;
    return item;
  endfunction

  // Everything here is a class method, so that Verilator keeps it as one call
  // instead of copying it into every caller of the test process.
  class stimulus;

    string        run_name;
    longint       edge_count;
    longint       driven_edge;
    longint       base_edge;
    channel_model channel [4];
    bit [63:0]    prng;

    // pins of the next cycle
    slot_t        slot [4];
    bit           carry_next [4];
    bit           carry_now [4];
    logic [255:0] carry_wdata [4];
    logic [31:0]  carry_wmask [4];
    inject_t      injection [longint];
    bit           uniform [4];
    bit           idle_noise;

    // drained records
    int           drain_mode [4];
    int           lost [4];
    int           drained [4];
    window_t      windows [$];
    int           sof_demand [longint];
    required_t    required [longint];

    function new(string run_name, int seed);
      this.run_name = run_name;
      edge_count    = 0;
      driven_edge   = -1;
      base_edge     = 0;
      prng          = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
      idle_noise    = 0;
      for (int c = 0; c < 4; c++) begin
        slot[c].used            = 0;
        carry_next[c]           = 0;
        carry_now[c]            = 0;
        carry_wdata[c]          = '0;
        carry_wmask[c]          = '0;
        uniform[c]              = 0;
        drain_mode[c]           = STRICT;
        lost[c]                 = 0;
        drained[c]              = 0;
      end
      void'(random64());
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL %s: %s (edge %0d, %0t ps)", run_name, reason, edge_count, $time);
      $error("%s", reason);
      $finish;
    endfunction

    // ------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------

    function bit [63:0] random64();
      prng ^= prng << 13;
      prng ^= prng >> 7;
      prng ^= prng << 17;
      return prng;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function logic [255:0] random256();
      return {random64(), random64(), random64(), random64()};
    endfunction

    function logic [511:0] random512();
      return {random256(), random256()};
    endfunction

    function logic [511:0] uniform512();
      return {32{UNIFORM_BEAT}};
    endfunction

    // ------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------

    function longint next_edge();
      return edge_count + 1;
    endfunction

    function longint now_time();
      return 8 * next_edge();
    endfunction

    // commands are issued between a rising edge and the driver, 1 ns later
    function void issue(int c, int cmd, int bank, int row, int col, bit bl32, int stamp);
      if (driven_edge == edge_count) fail("a command was issued out of phase with core_clk");
      if (slot[c].used) fail($sformatf("two commands for channel %0d in one cycle", c));
      slot[c].used  = 1;
      slot[c].cmd   = cmd;
      slot[c].stamp = stamp;
      slot[c].bank  = bank;
      slot[c].row   = row;
      slot[c].col   = col;
      slot[c].bl32  = bl32;
      slot[c].wdata = '0;
      slot[c].wmask = '0;
    endfunction

    // a BL32 write takes its second half from the pins of the next cycle
    function void issue_write(int c, int cmd, int bank, int col, bit bl32, int stamp,
                              logic [511:0] data, logic [63:0] mask);
      issue(c, cmd, bank, 0, col, bl32, stamp);
      slot[c].wdata = data[255:0];
      slot[c].wmask = mask[31:0];
      if (bl32) begin
        carry_next[c]  = 1;
        carry_wdata[c] = data[511:256];
        carry_wmask[c] = mask[63:32];
      end
    endfunction

    // a packet in the cycle after a BL32 write on channel 0 would carry that write's data
    function longint cfg(int select, int addr, int data);
      logic [255:0] word = '0;
      if (carry_next[0]) fail("a CFG packet was issued under the second half of a BL32 write");
      word[15:0]  = data[15:0];
      word[20:16] = addr[4:0];
      word[27:24] = select[3:0];
      issue(0, CMD_CFG, 0, 0, 0, 0, 0);
      slot[0].wdata = word;
      return next_edge();
    endfunction

    // ------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------

    function longint inject_key(int c, longint issue_edge, int half);
      return (issue_edge << 3) | longint'(c << 1) | longint'(half);
    endfunction

    function void arm(int c, int half, logic [255:0] data_xor, logic [31:0] dbi_xor, int nodata_beat);
      inject_t hit;
      hit.data_xor    = data_xor;
      hit.dbi_xor     = dbi_xor;
      hit.nodata_beat = nodata_beat;
      injection[inject_key(c, next_edge(), half)] = hit;
    endfunction

    function void flip(int c, int half, int beat, int dq);
      logic [255:0] data_xor = '0;
      data_xor[16 * beat + dq] = 1;
      arm(c, half, data_xor, '0, -1);
    endfunction

    // the device: expected bursts with read DBI applied, then the injections
    function void build_frame(int c, longint f, output logic [255:0] data, output logic [31:0] dbi,
                              output bit valid);
      data  = random256();
      dbi   = random64();
      valid = 1;
      if (uniform[c]) begin
        data = {16{UNIFORM_BEAT}};
        dbi  = '0;
        return;
      end
      foreach (channel[c].queue[i]) begin
        burst_t  item = channel[c].queue[i];
        inject_t hit;
        bit      has  = injection.exists(inject_key(c, item.issue_edge, item.half));
        if (has) hit = injection[inject_key(c, item.issue_edge, item.half)];
        for (int beat = 0; beat < 16; beat++) begin
          longint position = item.first_beat + beat - 16 * f;
          if (position >= 0 && position < 16) begin
            logic [15:0] word = item.known ? item.data[16*beat +: 16] : 16'(random64());
            logic [1:0]  bits = 2'(random64());
            if (item.dbi_en)
              for (int j = 0; j < 2; j++) begin
                bits[j] = popcount8(word[8*j +: 8]) > 4;
                if (bits[j]) word[8*j +: 8] = ~word[8*j +: 8];
              end
            if (has) begin
              word ^= hit.data_xor[16*beat +: 16];
              bits ^= hit.dbi_xor[2*beat +: 2];
              if (hit.nodata_beat == beat) valid = 0;
            end
            data[16*position +: 16] = word;
            dbi[2*position +: 2]    = bits;
          end
        end
      end
    endfunction

    // pin values of channel c for the edge after the current one
    function void drive(int c, output bit valid, output logic [3:0] cmd, output logic [2:0] stamp,
                        output logic [2:0] bank, output logic [16:0] row, output logic [9:0] col,
                        output bit bl32, output logic [255:0] wdata, output logic [31:0] wmask,
                        output logic [255:0] fdata, output logic [31:0] fdbi, output bit fvalid);
      if (slot[c].used) begin
        valid = 1;
        cmd   = slot[c].cmd[3:0];
        stamp = slot[c].stamp[2:0];
        bank  = slot[c].bank[2:0];
        row   = slot[c].row[16:0];
        col   = slot[c].col[9:0];
        bl32  = slot[c].bl32;
        wdata = slot[c].wdata;
        wmask = slot[c].wmask;
      end else begin
        valid = 0;
        cmd   = idle_noise ? 4'(random64()) : 4'd0;
        stamp = idle_noise ? 3'(random64()) : 3'd0;
        bank  = idle_noise ? 3'(random64()) : 3'd0;
        row   = '0;
        col   = idle_noise ? 10'(random64()) : 10'd0;
        bl32  = 0;
        wdata = '0;
        wmask = '0;
      end
      if (carry_now[c]) begin
        wdata = carry_wdata[c];
        wmask = carry_wmask[c];
      end
      carry_now[c]  = carry_next[c];
      carry_next[c] = 0;
      slot[c].used  = 0;
      driven_edge   = edge_count;
      build_frame(c, edge_count + 1, fdata, fdbi, fvalid);
    endfunction

    // ------------------------------------------------------------
    // The model's verdicts against the test's intent
    // ------------------------------------------------------------

    function void expect_rule(int c, int rule, string what);
      if (rule == 0 && channel[c].last_illegal)
        fail($sformatf("%s on channel %0d: the model finds it illegal (rules %b)", what, c,
                       channel[c].last_rule_ok));
      if (rule != 0 && (!channel[c].last_illegal || !channel[c].last_rule_ok[rule]))
        fail($sformatf("%s on channel %0d: the model does not report rule %0d", what, c, rule));
    endfunction

    function void expect_all(int mask, int rule, string what);
      for (int c = 0; c < 4; c++)
        if (mask[c]) expect_rule(c, rule, what);
    endfunction

    function void expect_record(int c, logic [93:0] mask, logic [93:0] value, string what);
      record_t item;
      if (channel[c].formed == 0) fail($sformatf("%s: no record on channel %0d", what, c));
      item = channel[c].newest;
      if ((item.bits & mask) != (value & mask))
        fail($sformatf("%s on channel %0d: model record %h, meant %h under %h", what, c, item.bits,
                       value, mask));
    endfunction

    function longint arrival(int c, longint issue_edge, int stamp);
      return 16 * issue_edge + 2 * (stamp + channel[c].regs[REG_T_RL]) + channel[c].regs[REG_T_DQSCK];
    endfunction

    // sof_stop low at N+4, high at N+5 and low at N+6 for a failing burst
    function void demand_stop(int c, longint issue_edge, int stamp, int half);
      longint n = (arrival(c, issue_edge, stamp) + 16 * half + 15) / 16;
      sof_demand[n + 4] = 0;
      sof_demand[n + 5] = 1;
      sof_demand[n + 6] = 0;
    endfunction

    function logic [93:0] miscompare_fields(int bank, int row, int burst, int half, bit bl32,
                                            logic [15:0] beats, logic [15:0] dq, logic [1:0] dbi,
                                            bit nodata);
      logic [93:0] bits = '0;
      bits[EV_MISCOMPARE] = 1;
      bits[7:5]   = bank[2:0];
      bits[24:8]  = row[16:0];
      bits[30:25] = burst[5:0];
      bits[31]    = half[0];
      bits[32]    = bl32;
      bits[48:33] = beats;
      bits[64:49] = dq;
      bits[66:65] = dbi;
      bits[67]    = nodata;
      return bits;
    endfunction

    function logic [93:0] illegal_fields(int cmd, int bank, int rule, int stamp, int col);
      logic [93:0] bits = '0;
      bits[EV_ILLEGAL] = 1;
      bits[71:68]      = cmd[3:0];
      bits[74:72]      = bank[2:0];
      bits[79:75]      = rule[4:0];
      bits[82:80]      = stamp[2:0];
      bits[88:83]      = col[9:4];
      return bits;
    endfunction

    function logic [93:0] overdue_fields(int bank);
      logic [93:0] bits = '0;
      bits[EV_OVERDUE] = 1;
      bits[74:72]      = bank[2:0];
      return bits;
    endfunction

    // ------------------------------------------------------------
    // Records named by directed tests
    // ------------------------------------------------------------

    function longint required_key(int c, longint sample_edge);
      return (sample_edge << 2) | longint'(c);
    endfunction

    function void require_record(int c, longint sample_edge, logic [93:0] mask, logic [93:0] value,
                                 string what);
      required_t item;
      item.mask    = mask;
      item.value   = value;
      item.present = 1;
      item.seen    = 0;
      item.what    = what;
      required[required_key(c, sample_edge)] = item;
    endfunction

    function void forbid_record(int c, longint sample_edge, string what);
      required_t item;
      item.mask    = '0;
      item.value   = '0;
      item.present = 0;
      item.seen    = 0;
      item.what    = what;
      required[required_key(c, sample_edge)] = item;
    endfunction

    function void check_required(int c, longint sample_edge, logic [93:0] bits);
      longint key = required_key(c, sample_edge);
      if (!required.exists(key)) return;
      if (!required[key].present)
        fail($sformatf("%s: channel %0d gave record %h at edge %0d", required[key].what, c, bits, sample_edge));
      if ((bits & required[key].mask) != (required[key].value & required[key].mask))
        fail($sformatf("%s: channel %0d gave record %h at edge %0d, it must be %h under %h", required[key].what,
                       c, bits, sample_edge, required[key].value, required[key].mask));
      required[key].seen = 1;
    endfunction

    // once the log is empty, every named record must have been drained
    function void settle_required();
      foreach (required[key])
        if (required[key].present && !required[key].seen)
          fail($sformatf("%s: channel %0d gave no record at edge %0d", required[key].what, int'(key & 3),
                         key >>> 2));
      required.delete();
    endfunction

    // ------------------------------------------------------------
    // Compare cases, same on every channel with its own DQ line
    // ------------------------------------------------------------

    // kind: 0 clean, 1 flipped DQ, 2 wrong DBI bit over right data, 3 wrong DBI bit, 4 no data
    function void start_read_case(int col, bit bl32, int stamp, int kind, int beat, int half);
      for (int c = 0; c < 4; c++) begin
        int dq = (3 * c + 5) % 16;
        case (kind)
          1: flip(c, half, beat, dq);
          2: begin
            logic [255:0] data_xor = '0;
            logic [31:0]  dbi_xor  = '0;
            data_xor[16 * beat +: 8] = 8'hff;
            dbi_xor[2 * beat]        = 1;
            arm(c, half, data_xor, dbi_xor, -1);
          end
          3: begin
            logic [31:0] dbi_xor = '0;
            dbi_xor[2 * beat + 1] = 1;
            arm(c, half, '0, dbi_xor, -1);
          end
          4: arm(c, half, '0, '0, beat);
          default: ;
        endcase
        issue(c, CMD_RD, 1, 0, col, bl32, stamp);
      end
    endfunction

    function void judge_read_case(string what, int col, bit bl32, int kind, int beat, int half);
      for (int c = 0; c < 4; c++) begin
        int          dq    = (3 * c + 5) % 16;
        int          burst = bl32 ? ({col[9:5], 1'b0} | (col[4] ^ half)) : col[9:4];
        logic [93:0] mask  = '1;
        logic [93:0] value = '0;
        case (kind)
          1: value = miscompare_fields(1, 'h1abc0 + c, burst, half, bl32, 16'(1 << beat), 16'(1 << dq), 2'b00, 0);
          2: value = miscompare_fields(1, 'h1abc0 + c, burst, half, bl32, 16'(1 << beat), 16'h0000, 2'b01, 0);
          3: value = miscompare_fields(1, 'h1abc0 + c, burst, half, bl32, 16'(1 << beat), 16'hff00, 2'b10, 0);
          default: ;
        endcase
        if (kind == 4) begin
          mask = '0;
          mask[EV_MISCOMPARE] = 1;
          mask[67]            = 1;
          value = mask;
        end
        if (kind != 0) expect_record(c, mask, value, what);
      end
    endfunction

    function void read_all(int col, int stamp, int dq);
      for (int c = 0; c < 4; c++) begin
        if (dq >= 0) flip(c, 0, 4, dq);
        issue(c, CMD_RD, 0, 0, col, 0, stamp);
      end
    endfunction

    // ------------------------------------------------------------
    // Drained records
    // ------------------------------------------------------------

    function bit same_record(record_t item, logic [93:0] bits, longint sample_edge);
      logic [93:0] rule_mask = '0;
      rule_mask[79:75] = '1;
      if (sample_edge < item.edge_min || sample_edge > item.edge_max) return 0;
      if (item.bits[EV_ILLEGAL]) begin
        if ((item.bits & ~rule_mask) != (bits & ~rule_mask)) return 0;
        return item.rule_ok[bits[79:75]];
      end
      return item.bits == bits;
    endfunction

    // one word taken by the host, against the records of its channel in order
    function void take_word(logic [127:0] word);
      int          c           = word[127:126];
      longint      sample_edge = longint'(word[125:94]) + base_edge;
      logic [93:0] bits        = word[93:0];
      check_required(c, sample_edge, bits);
      forever begin
        record_t head;
        if (channel[c].expected.size() == 0)
          fail($sformatf("drained record %h of channel %0d, edge %0d, that the model never formed", bits, c,
                         sample_edge));
        head = channel[c].expected[0];
        if (same_record(head, bits, sample_edge)) begin
          void'(channel[c].expected.pop_front());
          drained[c]++;
          if (head.edge_min != head.edge_max && head.stop) begin
            window_t item;
            item.sample_edge = sample_edge;
            item.edge_min    = head.edge_min;
            item.edge_max    = head.edge_max;
            windows.push_back(item);
          end
          return;
        end
        if (head.optional) begin
          void'(channel[c].expected.pop_front());
        end else if (drain_mode[c] == LOSSY || head.dropped) begin
          void'(channel[c].expected.pop_front());
          lost[c]++;
        end else begin
          fail($sformatf("channel %0d drained %h at edge %0d, the model expects %h at edge %0d to %0d",
                         c, bits, sample_edge, head.bits, head.edge_min, head.edge_max));
        end
      end
    endfunction

    // what is left once the log is empty was lost
    function void settle_records(int mask = 15);
      for (int c = 0; c < 4; c++) begin
        if (!mask[c]) continue;
        while (channel[c].expected.size() > 0) begin
          record_t head = channel[c].expected.pop_front();
          if (head.optional) continue;
          if (drain_mode[c] == STRICT && !head.dropped)
            fail($sformatf("record %h of channel %0d for edge %0d was never drained", head.bits, c,
                           head.sample_edge));
          lost[c]++;
        end
      end
    endfunction

    // records already formed may or may not reach the host
    function void forget_waiting_records();
      for (int c = 0; c < 4; c++)
        foreach (channel[c].expected[i]) channel[c].expected[i].optional = 1;
    endfunction

    function void purge_optional();
      for (int c = 0; c < 4; c++) begin
        record_t keep [$];
        foreach (channel[c].expected[i])
          if (!channel[c].expected[i].optional) keep.push_back(channel[c].expected[i]);
        channel[c].expected = keep;
      end
    endfunction

    // ------------------------------------------------------------
    // Random traffic, one cycle of every channel
    // ------------------------------------------------------------

    function void random_cycle(int n);
      longint now = now_time();
      if (random_below(100) == 0 && n > 10 && !carry_next[0]) begin
        case (random_below(5))
          0:       void'(cfg(random_below(16), REG_DQ_MASK, random_below(3) == 0 ? random_below(65536) : 0));
          1:       void'(cfg(random_below(16), REG_CONTROL, random_below(2) == 0 ? 'h7 : 'h6));
          2:       void'(cfg(random_below(16), REG_T_CCD, random_below(3) * 4));
          3:       void'(cfg(random_below(16), REG_T_WTR, 10 + random_below(16)));
          default: void'(cfg(random_below(16), REG_T_RCD, 12 + random_below(8)));
        endcase
      end
      for (int c = 0; c < 4; c++) begin
        int     pick       = random_below(100);
        int     cmd;
        int     bank       = random_below(8);
        int     col;
        bit     bl32       = random_below(3) == 0;
        longint t;
        longint earliest;
        int     open_count = 0;
        int     open_list [8];
        if (slot[c].used) continue;
        for (int b = 0; b < 8; b++)
          if (channel[c].bank_open[b]) open_list[open_count++] = b;
        if (pick < 35)      cmd = CMD_RD;
        else if (pick < 50) cmd = CMD_WR;
        else if (pick < 56) cmd = CMD_MWR;
        else if (pick < 66) cmd = CMD_ACT;
        else if (pick < 74) cmd = CMD_PRE;
        else if (pick < 75) cmd = CMD_PREA;
        else if (pick < 78) cmd = CMD_REFPB;
        else if (pick < 79) cmd = CMD_REFAB;
        else if (pick < 81) cmd = 10 + random_below(6);
        else if (pick < 82 && !(c == 0 && carry_next[0])) cmd = CMD_CFG;
        else continue;
        if (open_count < 2 && cmd != CMD_ACT && random_below(4) != 0) cmd = CMD_ACT;
        if ((cmd == CMD_RD || cmd == CMD_WR || cmd == CMD_MWR || cmd == CMD_PRE) && open_count > 0 &&
            random_below(20) != 0)
          bank = open_list[random_below(open_count)];
        if (cmd == CMD_ACT && open_count == 8) cmd = CMD_PRE;
        col = random_below(8) << 4;
        if (cmd == CMD_RD)
          col |= (random_below(4) << 2) | (random_below(40) == 0 ? 1 : 0) | (bl32 ? random_below(2) << 4 : 0);
        if ((cmd == CMD_WR || cmd == CMD_MWR) && random_below(40) == 0) col |= 8;
        if (cmd == CMD_PREA || cmd == CMD_REFAB || cmd >= 9) begin
          bank = 0;
          col  = 0;
        end
        if (!(cmd == CMD_RD || cmd == CMD_WR || cmd == CMD_MWR)) bl32 = 0;
        if (cmd == CMD_ACT || cmd == CMD_PRE || cmd == CMD_REFPB) col = 0;

        // legal time if it falls in this cycle, otherwise sometimes early on purpose
        earliest = channel[c].earliest(cmd, bank);
        if (earliest <= now + 7)
          t = (earliest > now) ? earliest + random_below(int'(now + 8 - earliest)) : now + random_below(8);
        else if (random_below(16) == 0)
          t = now + random_below(8);
        else
          continue;


        if (cmd == CMD_WR || cmd == CMD_MWR) begin
          issue_write(c, cmd, bank, col, bl32, int'(t - now), random512(), random_below(2) ? random512() : '0);
        end else begin
          if (cmd == CMD_RD) begin
            int kind = random_below(40);
            if (kind == 0) flip(c, random_below(2), random_below(16), random_below(16));
            if (kind == 1) arm(c, random_below(2), '0, 32'(1 << random_below(32)), -1);
            if (kind == 2 && channel[c].regs[REG_DQ_MASK] != 16'hffff) arm(c, 0, '0, '0, random_below(16));
          end
          issue(c, cmd, bank, random_below(1 << 17), col, bl32, int'(t - now));
        end
      end
    endfunction

  endclass

endpackage

// ============================================================
// Testbench
// ============================================================

module dxe_top_tb;

  import dxe_model_pkg::*;
  import dxe_tb_pkg::*;

  localparam int EDGE_LIMIT = 1 << 18;

  // SRAMs with a stuck cell in the first BIST of +sram_faults, numbered as in BIST_STATUS
  localparam bit [19:0] SRAM_STUCK_SET = 20'h56969;

  localparam bit [3:0] IR_IDCODE      = 4'h1;
  localparam bit [3:0] IR_BIST_RUN    = 4'h2;
  localparam bit [3:0] IR_BIST_STATUS = 4'h3;
  localparam bit [3:0] IR_FMAP_SEL    = 4'h4;
  localparam bit [3:0] IR_FMAP_READ   = 4'h5;
  localparam bit [3:0] IR_STATUS      = 4'h6;
  localparam bit [3:0] IR_CLEAR       = 4'h7;
  localparam bit [3:0] IR_COMPARED    = 4'h8;
  localparam bit [3:0] IR_BYPASS      = 4'hf;

  // ------------------------------------------------------------
  // Run selection and clocks
  // ------------------------------------------------------------

  string        test_name;
  int           seed;
  real          period_ns;
  bit           started      = 0;
  bit           sram_faults  = $test$plusargs("sram_faults");

  logic         core_clk;
  logic         host_clk;
  logic         tck;
  logic         core_rst_n;
  logic         host_rst_n;
  logic         trst_n;

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 8.569;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stim     = new(test_name, seed);
    started  = 1;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // host_clk and tck start on phases of their own
  initial begin
    host_clk = 0;
    #3.3;
    forever #10.0 host_clk = ~host_clk;
  end

  initial begin
    tck = 0;
    #11.7;
    forever #20.0 tck = ~tck;
  end

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------

  logic         pat_valid [4];
  logic [3:0]   pat_cmd   [4];
  logic [2:0]   pat_stamp [4];
  logic [2:0]   pat_bank  [4];
  logic [16:0]  pat_row   [4];
  logic [9:0]   pat_col   [4];
  logic         pat_bl32  [4];
  logic [255:0] pat_wdata [4];
  logic [31:0]  pat_wmask [4];
  logic [255:0] frm_data  [4];
  logic [31:0]  frm_dbi   [4];
  logic         frm_valid [4];

  logic         drain_ready;
  wire          drain_valid;
  wire  [127:0] drain_data;
  wire          sof_stop;
  wire          tms;
  wire          tdi;
  wire          tdo;
  logic         scan_en;
  logic         scan_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;

  wire          model_drain_valid;
  wire  [127:0] model_drain_data;
  wire          model_sof_stop;
  wire          model_tdo;
  wire  [39:0]  model_scan_out;

  dxe_top dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .ch0_pat_valid (pat_valid[0]), .ch0_pat_cmd  (pat_cmd[0]),   .ch0_pat_stamp (pat_stamp[0]),
    .ch0_pat_bank  (pat_bank[0]),  .ch0_pat_row  (pat_row[0]),   .ch0_pat_col   (pat_col[0]),
    .ch0_pat_bl32  (pat_bl32[0]),  .ch0_pat_wdata(pat_wdata[0]), .ch0_pat_wmask (pat_wmask[0]),
    .ch0_frm_data  (frm_data[0]),  .ch0_frm_dbi  (frm_dbi[0]),   .ch0_frm_valid (frm_valid[0]),
    .ch1_pat_valid (pat_valid[1]), .ch1_pat_cmd  (pat_cmd[1]),   .ch1_pat_stamp (pat_stamp[1]),
    .ch1_pat_bank  (pat_bank[1]),  .ch1_pat_row  (pat_row[1]),   .ch1_pat_col   (pat_col[1]),
    .ch1_pat_bl32  (pat_bl32[1]),  .ch1_pat_wdata(pat_wdata[1]), .ch1_pat_wmask (pat_wmask[1]),
    .ch1_frm_data  (frm_data[1]),  .ch1_frm_dbi  (frm_dbi[1]),   .ch1_frm_valid (frm_valid[1]),
    .ch2_pat_valid (pat_valid[2]), .ch2_pat_cmd  (pat_cmd[2]),   .ch2_pat_stamp (pat_stamp[2]),
    .ch2_pat_bank  (pat_bank[2]),  .ch2_pat_row  (pat_row[2]),   .ch2_pat_col   (pat_col[2]),
    .ch2_pat_bl32  (pat_bl32[2]),  .ch2_pat_wdata(pat_wdata[2]), .ch2_pat_wmask (pat_wmask[2]),
    .ch2_frm_data  (frm_data[2]),  .ch2_frm_dbi  (frm_dbi[2]),   .ch2_frm_valid (frm_valid[2]),
    .ch3_pat_valid (pat_valid[3]), .ch3_pat_cmd  (pat_cmd[3]),   .ch3_pat_stamp (pat_stamp[3]),
    .ch3_pat_bank  (pat_bank[3]),  .ch3_pat_row  (pat_row[3]),   .ch3_pat_col   (pat_col[3]),
    .ch3_pat_bl32  (pat_bl32[3]),  .ch3_pat_wdata(pat_wdata[3]), .ch3_pat_wmask (pat_wmask[3]),
    .ch3_frm_data  (frm_data[3]),  .ch3_frm_dbi  (frm_dbi[3]),   .ch3_frm_valid (frm_valid[3]),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready),
    .sof_stop      (sof_stop),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the model sees the same ports
  dxe_model model (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .ch0_pat_valid (pat_valid[0]), .ch0_pat_cmd  (pat_cmd[0]),   .ch0_pat_stamp (pat_stamp[0]),
    .ch0_pat_bank  (pat_bank[0]),  .ch0_pat_row  (pat_row[0]),   .ch0_pat_col   (pat_col[0]),
    .ch0_pat_bl32  (pat_bl32[0]),  .ch0_pat_wdata(pat_wdata[0]), .ch0_pat_wmask (pat_wmask[0]),
    .ch0_frm_data  (frm_data[0]),  .ch0_frm_dbi  (frm_dbi[0]),   .ch0_frm_valid (frm_valid[0]),
    .ch1_pat_valid (pat_valid[1]), .ch1_pat_cmd  (pat_cmd[1]),   .ch1_pat_stamp (pat_stamp[1]),
    .ch1_pat_bank  (pat_bank[1]),  .ch1_pat_row  (pat_row[1]),   .ch1_pat_col   (pat_col[1]),
    .ch1_pat_bl32  (pat_bl32[1]),  .ch1_pat_wdata(pat_wdata[1]), .ch1_pat_wmask (pat_wmask[1]),
    .ch1_frm_data  (frm_data[1]),  .ch1_frm_dbi  (frm_dbi[1]),   .ch1_frm_valid (frm_valid[1]),
    .ch2_pat_valid (pat_valid[2]), .ch2_pat_cmd  (pat_cmd[2]),   .ch2_pat_stamp (pat_stamp[2]),
    .ch2_pat_bank  (pat_bank[2]),  .ch2_pat_row  (pat_row[2]),   .ch2_pat_col   (pat_col[2]),
    .ch2_pat_bl32  (pat_bl32[2]),  .ch2_pat_wdata(pat_wdata[2]), .ch2_pat_wmask (pat_wmask[2]),
    .ch2_frm_data  (frm_data[2]),  .ch2_frm_dbi  (frm_dbi[2]),   .ch2_frm_valid (frm_valid[2]),
    .ch3_pat_valid (pat_valid[3]), .ch3_pat_cmd  (pat_cmd[3]),   .ch3_pat_stamp (pat_stamp[3]),
    .ch3_pat_bank  (pat_bank[3]),  .ch3_pat_row  (pat_row[3]),   .ch3_pat_col   (pat_col[3]),
    .ch3_pat_bl32  (pat_bl32[3]),  .ch3_pat_wdata(pat_wdata[3]), .ch3_pat_wmask (pat_wmask[3]),
    .ch3_frm_data  (frm_data[3]),  .ch3_frm_dbi  (frm_dbi[3]),   .ch3_frm_valid (frm_valid[3]),
    .drain_valid   (model_drain_valid),
    .drain_data    (model_drain_data),
    .drain_ready   (drain_ready),
    .sof_stop      (model_sof_stop),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (model_tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  dxe_tb_tap tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ------------------------------------------------------------
  // Stimulus, pins and frames
  // ------------------------------------------------------------

  stimulus      stim;
  longint       edge_count;
  realtime      edge_time;
  realtime      edge_period;

  function automatic void fail(string reason);
    stim.fail(reason);
  endfunction

  function automatic int random_below(int limit);
    return stim.random_below(limit);
  endfunction

  function automatic bit [63:0] random64();
    return stim.random64();
  endfunction

  function automatic logic [511:0] random512();
    return stim.random512();
  endfunction

  always @(posedge core_clk) begin
    edge_count++;
    edge_period = $realtime - edge_time;
    edge_time   = $realtime;
    stim.edge_count = edge_count;
    stim.base_edge  = model.base_edge;
    #1;
    for (int c = 0; c < 4; c++) begin
      bit           valid;
      logic [3:0]   cmd;
      logic [2:0]   stamp;
      logic [2:0]   bank;
      logic [16:0]  row;
      logic [9:0]   col;
      bit           bl32;
      logic [255:0] wdata;
      logic [31:0]  wmask;
      logic [255:0] fdata;
      logic [31:0]  fdbi;
      bit           fvalid;
      stim.drive(c, valid, cmd, stamp, bank, row, col, bl32, wdata, wmask, fdata, fdbi, fvalid);
      pat_valid[c] = valid;
      pat_cmd[c]   = cmd;
      pat_stamp[c] = stamp;
      pat_bank[c]  = bank;
      pat_row[c]   = row;
      pat_col[c]   = col;
      pat_bl32[c]  = bl32;
      pat_wdata[c] = wdata;
      pat_wmask[c] = wmask;
      frm_data[c]  = fdata;
      frm_dbi[c]   = fdbi;
      frm_valid[c] = fvalid;
    end
  end

  // ------------------------------------------------------------
  // Cycle helpers
  // ------------------------------------------------------------

  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge core_clk);
      #0.5;
    end
  endtask

  // edge at which a command issued now is sampled
  function automatic longint next_edge();
    return edge_count + 1;
  endfunction

  function automatic longint now_time();
    return 8 * next_edge();
  endfunction

  task automatic wait_edge(input longint target);
    if (next_edge() > target) fail($sformatf("stimulus fell behind edge %0d", target));
    while (next_edge() < target) tick();
  endtask

  function automatic void issue(int c, int cmd, int bank, int row, int col, bit bl32, int stamp);
    stim.issue(c, cmd, bank, row, col, bl32, stamp);
  endfunction

  function automatic void issue_write(int c, int cmd, int bank, int col, bit bl32, int stamp,
                                      logic [511:0] data, logic [63:0] mask);
    stim.issue_write(c, cmd, bank, col, bl32, stamp, data, mask);
  endfunction

  function automatic void issue_read(int c, int bank, int col, bit bl32, int stamp);
    stim.issue(c, CMD_RD, bank, 0, col, bl32, stamp);
  endfunction

  function automatic void arm(int c, int half, logic [255:0] data_xor, logic [31:0] dbi_xor,
                              int nodata_beat);
    stim.arm(c, half, data_xor, dbi_xor, nodata_beat);
  endfunction

  function automatic void flip(int c, int half, int beat, int dq);
    stim.flip(c, half, beat, dq);
  endfunction

  task automatic issue_at(input int c, input longint t, input int cmd, input int bank, input int row,
                          input int col, input bit bl32);
    wait_edge(t >>> 3);
    issue(c, cmd, bank, row, col, bl32, int'(t & 7));
  endtask

  function automatic longint cfg(int select, int addr, int data);
    return stim.cfg(select, addr, data);
  endfunction

  function automatic void expect_rule(int c, int rule, string what);
    stim.expect_rule(c, rule, what);
  endfunction

  function automatic void expect_all(int mask, int rule, string what);
    stim.expect_all(mask, rule, what);
  endfunction

  function automatic void expect_record(int c, logic [93:0] mask, logic [93:0] value, string what);
    stim.expect_record(c, mask, value, what);
  endfunction

  // ------------------------------------------------------------
  // Stop-on-fail checker
  // ------------------------------------------------------------

  bit           sof_checking = 0;
  longint       sof_quiet_until;
  bit           sof_seen [EDGE_LIMIT];

  always @(negedge core_clk) begin
    automatic longint k = edge_count;
    if (sof_checking && k < EDGE_LIMIT) begin
      int expect_value;
      sof_seen[k] = sof_stop;
      if (!core_rst_n || k < model.base_edge) expect_value = 0;
      else if (k <= sof_quiet_until) expect_value = 2;
      else expect_value = model.sof_expected(k);
      if (sof_stop !== 1'b0 && sof_stop !== 1'b1) fail("sof_stop is unknown");
      if (expect_value != 2 && sof_stop != expect_value[0])
        fail($sformatf("sof_stop is %0b after edge %0d, the model gives %0d", sof_stop, k, expect_value));
      if (stim.sof_demand.exists(k)) begin
        if (sof_stop != stim.sof_demand[k][0])
          fail($sformatf("sof_stop is %0b after edge %0d, the test demands %0d", sof_stop, k,
                         stim.sof_demand[k]));
        stim.sof_demand.delete(k);
      end
    end
  end

  // ------------------------------------------------------------
  // Drain checker
  // ------------------------------------------------------------

  bit           drain_forbidden;
  longint       drain_allowed_edge;
  bit           hold_exempt;
  bit           hold_pending;
  logic [127:0] hold_data;
  int           ready_percent;
  longint       host_edges;

  always @(posedge host_clk) begin
    host_edges++;
    #1;
    drain_ready = (random_below(100) < ready_percent);
  end

  always @(negedge host_clk) begin
    if (sof_checking) begin
      if (drain_valid !== 1'b0 && drain_valid !== 1'b1) fail("drain_valid is unknown");
      if (!host_rst_n) begin
        if (drain_valid) fail("drain_valid is high in host reset");
        hold_pending = 0;
      end else begin
        if (hold_pending && !hold_exempt && (!drain_valid || drain_data !== hold_data))
          fail("drain_data changed before the host took it");
        if (drain_valid && (drain_forbidden || model.edge_count < drain_allowed_edge))
          fail("drain_valid is high while no record may be offered");
        if (drain_valid && drain_ready) stim.take_word(drain_data);
        hold_pending = drain_valid && !drain_ready;
        hold_data    = drain_data;
      end
    end
  end

  // ------------------------------------------------------------
  // TAP access
  // ------------------------------------------------------------

  function automatic int tap_width(bit [3:0] code);
    case (code)
      IR_IDCODE:      return 32;
      IR_BIST_STATUS: return 23;
      IR_FMAP_SEL:    return 6;
      IR_FMAP_READ:   return 17;
      IR_STATUS:      return 74;
      IR_COMPARED:    return 128;
      default:        return 1;
    endcase
  endfunction

  // One process runs every scan, so that the scan code is not copied into each caller.
  localparam int TAP_IR    = 0;
  localparam int TAP_DR    = 1;
  localparam int TAP_IDLE  = 2;
  localparam int TAP_RESET = 3;
  localparam int TAP_SCAN  = 4;
  localparam int TAP_PAUSE = 5;
  localparam int TAP_SKIP  = 6;
  localparam int TAP_PARK  = 7;
  localparam int TAP_FIRE  = 8;

  bit           tap_busy     = 0;
  int           tap_kind;
  int           tap_argument;
  bit [255:0]   tap_in;
  bit [255:0]   tap_out;

  always begin
    wait (tap_busy);
    case (tap_kind)
      TAP_IR: begin
        bit [3:0] captured;
        tap.scan_ir(tap_argument[3:0], captured);
        tap_out = {252'b0, captured};
      end
      TAP_DR:   tap.scan_dr(tap_argument, tap_in, tap_out);
      TAP_IDLE: tap.idle(tap_argument);
      TAP_SCAN: begin
        bit [3:0] captured;
        tap.scan_ir(tap_argument[3:0], captured);
        if (captured != 4'b0101) fail($sformatf("instruction register captured %b", captured));
        tap.idle(tap_argument[15:8]);
        tap.scan_dr(tap_width(tap_argument[3:0]) + tap_argument[23:16], tap_in, tap_out);
        tap.idle(2);
      end
      TAP_PAUSE: begin
        bit [3:0] captured;
        tap.scan_ir_paused(tap_argument[3:0], captured);
        if (captured != 4'b0101) fail($sformatf("instruction register captured %b across Pause-IR", captured));
        tap.idle(8);
        tap.scan_dr_paused(tap_width(tap_argument[3:0]), tap_argument[15:8], tap_in, tap_out);
        tap.idle(2);
      end
      TAP_SKIP: tap.skip_shift(tap_argument[0]);
      TAP_PARK: begin
        bit [3:0] captured;
        tap.scan_ir(tap_argument[3:0], captured);
        if (captured != 4'b0101) fail($sformatf("instruction register captured %b", captured));
        tap.idle(2);
        tap.scan_dr_to_pause(tap_width(tap_argument[3:0]), tap_in);
      end
      TAP_FIRE: begin
        tap.update_from_pause();
        tap.idle(2);
      end
      default:  tap.reset_logic();
    endcase
    if (tap.stray) fail("tdo was high outside the Shift states");
    tap_busy = 0;
  end

  // argument: the code in [3:0], idle cycles in [15:8] and extra scan bits in [23:16],
  // or a width or a cycle count
  task automatic tap_op(input int kind, input int argument, input bit [255:0] data_in,
                        output bit [255:0] data_out);
    tap_kind     = kind;
    tap_argument = argument;
    tap_in       = data_in;
    tap_busy     = 1;
    wait (!tap_busy);
    data_out = tap_out;
    tick();
  endtask

  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [255:0] value;
    tap_op(TAP_IR, code, '0, value);
    captured = value[3:0];
  endtask

  task automatic tap_dr(input int width, input bit [127:0] data_in, output bit [127:0] data_out);
    bit [255:0] value;
    tap_op(TAP_DR, width, 256'(data_in), value);
    data_out = value[127:0];
  endtask

  task automatic tap_idle(input int cycles);
    bit [255:0] unused;
    tap_op(TAP_IDLE, cycles, '0, unused);
  endtask

  // a read waits eight TCK in Run-Test/Idle after Update-IR
  task automatic tap_read(input bit [3:0] code, output bit [127:0] value);
    bit [255:0] scanned;
    tap_op(TAP_SCAN, (8 << 8) | code, '0, scanned);
    value = scanned[127:0];
  endtask

  task automatic tap_write(input bit [3:0] code, input bit [127:0] value);
    bit [255:0] unused;
    tap_op(TAP_SCAN, (2 << 8) | code, 256'(value), unused);
  endtask

  // eight bits shifted past a data register come out after exactly its width;
  // the register is left at 0, so a write register does nothing
  task automatic check_length(input bit [3:0] code);
    bit [255:0] scanned;
    tap_op(TAP_SCAN, (8 << 16) | (8 << 8) | code, 256'h5a, scanned);
    if (scanned[tap_width(code) +: 8] != 8'h5a)
      fail($sformatf("the data register of instruction %h is not %0d bits long", code, tap_width(code)));
    if (code == IR_FMAP_SEL) fmap_selected = 0;
  endtask

  // rescans: further data scans of COMPARED after the first, with no new instruction scan
  task automatic check_compared(input string what, input int rescans = 0);
    bit [127:0] value;
    tap_read(IR_COMPARED, value);
    for (int scan = 0; scan <= rescans; scan++) begin
      if (scan > 0) begin
        tap_idle(8);
        tap_dr(128, '0, value);
      end
      for (int c = 0; c < 4; c++)
        if (value[32*c +: 32] != model.channel[c].compared)
          fail($sformatf("%s: COMPARED of channel %0d reads %0d, the model counts %0d", what, c,
                         value[32*c +: 32], model.channel[c].compared));
    end
  endtask

  task automatic check_status(input string what, input int occupancy);
    bit [127:0] value;
    tap_read(IR_STATUS, value);
    for (int c = 0; c < 4; c++)
      if (value[16*c +: 16] != stim.lost[c])
        fail($sformatf("%s: drop counter of channel %0d reads %0d, %0d records were lost", what, c,
                       value[16*c +: 16], stim.lost[c]));
    if (occupancy >= 0 && value[73:64] != occupancy)
      fail($sformatf("%s: log occupancy reads %0d, expected %0d", what, value[73:64], occupancy));
  endtask

  int fmap_selected;

  task automatic check_fmap(input int line, input string what);
    bit [127:0] value;
    bit [255:0] scanned;
    tap_op(TAP_SCAN, (2 << 8) | IR_FMAP_SEL, 256'(line), scanned);
    value = scanned[127:0];
    if (fmap_selected >= 0 && value[5:0] != fmap_selected)
      fail($sformatf("FMAP_SEL captured %0d, line %0d was selected", value[5:0], fmap_selected));
    fmap_selected = line;
    tap_read(IR_FMAP_READ, value);
    if (value[15:0] != model.fmap_count[line] || value[16] != model.fmap_sticky[line])
      fail($sformatf("%s: fail map line %0d reads %0d/%0b, the model holds %0d/%0b", what, line,
                     value[15:0], value[16], model.fmap_count[line], model.fmap_sticky[line]));
  endtask

  // ------------------------------------------------------------
  // Reset, drain and end of run
  // ------------------------------------------------------------

  task automatic start_core();
    @(posedge core_clk);
    #2;
    core_rst_n = 1;
    tick();
  endtask

  // Each reset is applied twice. A register whose reset net starts low in a simulation
  // with random start values sees no falling edge from the first assertion, so it is
  // cleared only when the net rises after the first release and falls again.
  task automatic power_up();
    core_rst_n = 1;
    host_rst_n = 1;
    trst_n     = 1;
    tick(2);
    for (int pass = 0; pass < 2; pass++) begin
      core_rst_n = 0;
      host_rst_n = 0;
      trst_n     = 0;
      tick(6);
      if (pass == 0) begin
        core_rst_n = 1;
        host_rst_n = 1;
        trst_n     = 1;
        repeat (4) @(posedge tck);
        tick();
      end
    end
    trst_n = 1;
    @(posedge host_clk);
    #2;
    host_rst_n = 1;
    start_core();
    wait_edge(model.base_edge);
    begin
      bit [255:0] unused;
      tap_op(TAP_RESET, 0, '0, unused);
    end
  endtask

  task automatic settle(input int cycles = 40);
    tick(cycles);
  endtask

  // empty the log; what is still expected then was lost
  task automatic drain_all();
    int     quiet;
    longint limit;
    settle(40);
    ready_percent = 100;
    quiet = 0;
    limit = host_edges + 4000;
    while (quiet < 64) begin
      @(posedge host_clk);
      quiet = drain_valid ? 0 : quiet + 1;
      if (host_edges > limit) fail("the log did not drain");
    end
    tick();
    stim.settle_records();
  endtask

  task automatic finish_test();
    drain_all();
    stim.settle_required();
    check_status("end of run", 0);
    check_compared("end of run");
    foreach (stim.windows[i]) begin
      for (longint e = stim.windows[i].edge_min + 1; e <= stim.windows[i].edge_max + 1; e++) begin
        bit wanted = (e == stim.windows[i].sample_edge + 1) || model.sof_fixed[e];
        if (e < EDGE_LIMIT && sof_seen[e] != wanted)
          fail($sformatf("sof_stop after edge %0d is %0b around a record stamped %0d", e, sof_seen[e],
                         stim.windows[i].sample_edge));
      end
    end
    $display("run %s: %0d core edges, records drained %0d %0d %0d %0d, lost %0d %0d %0d %0d", test_name,
             edge_count, stim.drained[0], stim.drained[1], stim.drained[2], stim.drained[3], stim.lost[0], stim.lost[1], stim.lost[2], stim.lost[3]);
    $display("BENCH PASS");
    $finish;
  endtask



  // ------------------------------------------------------------
  // Traffic helpers
  // ------------------------------------------------------------


  // open one bank on the channels of a mask, one ACT every two cycles
  task automatic open_banks(input int mask, input int first_bank, input int count, input int row);
    for (int b = first_bank; b < first_bank + count; b++) begin
      for (int c = 0; c < 4; c++)
        if (mask[c]) begin
          longint t = model.channel[c].earliest(CMD_ACT, b);
          if (t > now_time()) fail("open_banks issued too early");
          issue(c, CMD_ACT, b, row + c, 0, 0, 0);
        end
      tick(2);
    end
    tick(3);
  endtask

  // fill bursts first..first+count-1 of a bank with BL16 writes
  task automatic fill_bursts(input int mask, input int bank, input int first, input int count);
    for (int n = first; n < first + count; n++) begin
      for (int c = 0; c < 4; c++)
        if (mask[c]) issue_write(c, CMD_WR, bank, n << 4, 0, 0, random512(), '0);
      tick();
    end
    tick(4);
  endtask

  // a CLEAR, so that the drop counters and the fail map start from 0
  task automatic clear_counts();
    tap_write(IR_CLEAR, 1);
    tap_idle(4);
    for (int c = 0; c < 4; c++) stim.lost[c] = 0;
  endtask

  // the model's record sampled at an edge, whatever became of it later
  function automatic void expect_model_record(int c, longint sample_edge, logic [93:0] bits, string what);
    foreach (model.channel[c].expected[i])
      if (model.channel[c].expected[i].sample_edge == sample_edge) begin
        if (model.channel[c].expected[i].bits != bits)
          fail($sformatf("%s: the model's record of channel %0d at edge %0d is %h, meant %h", what, c,
                         sample_edge, model.channel[c].expected[i].bits, bits));
        return;
      end
    fail($sformatf("%s: the model forms no record of channel %0d at edge %0d", what, c, sample_edge));
  endfunction

  function automatic void expect_drops(bit [127:0] status, int c, int count, string what);
    if (status[16*c +: 16] != count)
      fail($sformatf("%s: drop counter of channel %0d reads %0d, expected %0d", what, c, status[16*c +: 16],
                     count));
  endfunction

  // ------------------------------------------------------------
  // BIST started at a planned edge
  // ------------------------------------------------------------

  // BIST_RUN is shifted and left in Pause-DR. Its Update-DR then takes
  // effect on a rising tck that lies at least 1 ns from every core edge,
  // so the edge at which the channels are held is known in advance.
  realtime      tck_fall;
  realtime      fire_fall;

  always @(negedge tck) tck_fall = $realtime;

  task automatic park_bist();
    bit [255:0] unused;
    tap_op(TAP_PARK, IR_BIST_RUN, 256'(1), unused);
  endtask

  // first edge of the hold, for an update at least 'lead' core cycles from now
  function automatic longint plan_bist(int lead);
    realtime fall = tck_fall;
    while (fall < edge_time + lead * edge_period) fall += 40.0;
    forever begin
      realtime update   = fall + 100.0;
      longint  first    = edge_count + longint'($floor((update - edge_time) / edge_period)) + 1;
      realtime previous = edge_time + (first - 1 - edge_count) * edge_period;
      if (update - previous > 1.0 && previous + edge_period - update > 1.0) begin
        fire_fall = fall;
        $display("BIST planned to hold the channels from edge %0d", first + model.HOLD_DELAY);
        return first + model.HOLD_DELAY;
      end
      fall += 40.0;
    end
  endfunction

  task automatic fire_bist();
    bit [255:0] unused;
    #(fire_fall - $realtime - 5.0);
    tap_op(TAP_FIRE, 0, '0, unused);
  endtask

  // The drain stops two edges before the hold. The word on offer may then
  // be withdrawn, and none may be offered until the release.
  task automatic hold_drain(input longint hold);
    hold_exempt = 1;
    wait_edge(hold + 20);
    drain_forbidden = 1;
  endtask

  task automatic wait_bist(input longint hold);
    bit [127:0] value;
    wait_edge(hold + model.BIST_CYCLES - 4);
    drain_forbidden = 0;
    tap_read(IR_BIST_STATUS, value);
    if (value[22:0] != 23'b110) fail($sformatf("BIST status reads %b after a planned run", value[22:0]));
    hold_exempt = 0;
  endtask


  // each check's verdict on every channel of the mask

  // ============================================================
  // Run: workload and compared rate
  // ============================================================

  task automatic run_workload();
    int           window = 1000;
    bit [127:0]   previous;
    bit [127:0]   after;
    real          lowest = 1.0e9;

    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    open_banks(4'hf, 0, 8, 'h100);
    fill_bursts(4'hf, 0, 0, 64);
    fill_bursts(4'hf, 1, 0, 64);
    fill_bursts(4'hf, 2, 0, 64);

    // reads and writes back to back, with the turnaround gaps the timing needs; the
    // window between the two figures is the peak workload for power
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    for (int block = 0; block < 48; block++) begin
      for (int n = 0; n < 12; n++) begin
        for (int c = 0; c < 4; c++)
          issue_write(c, CMD_WR, random_below(8), random_below(64) << 4, 0, 0, random512(), '0);
        tick();
      end
      tick(3);
      for (int n = 0; n < 12; n++) begin
        for (int c = 0; c < 4; c++)
          issue_read(c, random_below(8), (random_below(64) << 4) | (random_below(4) << 2), 0, 0);
        tick();
      end
      tick(3);
    end
    $display("FIGURE peak_end_ns %0d", longint'($realtime));

    // back-to-back BL16 reads of written bursts, measured through COMPARED
    settle(20);
    tap_read(IR_COMPARED, previous);
    for (int n = 0; n < window; n++) begin
      for (int c = 0; c < 4; c++)
        issue_read(c, random_below(3), (random_below(64) << 4) | (random_below(4) << 2), 0, 0);
      tick();
    end
    settle(20);
    tap_read(IR_COMPARED, after);
    for (int c = 0; c < 4; c++) begin
      int  bursts = after[32*c +: 32] - previous[32*c +: 32];
      real rate   = bursts * 256.0 / (window * period_ns);
      $display("channel %0d: %0d bursts compared in %0d cycles, %.3f Gb/s", c, bursts, window, rate);
      if (rate < lowest) lowest = rate;
      if (bursts != window) fail($sformatf("channel %0d compared %0d of %0d bursts", c, bursts, window));
    end
    $display("FIGURE channel_gbps %.4f", lowest);
    check_compared("after the read window");
  endtask

  // ============================================================
  // Run: timing rules at their boundaries
  // ============================================================

  task automatic fresh_start();
    settle(34);
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick();
    settle(34);
  endtask

  scenario scenarios [$];

  function automatic void add(string name, step_t steps [$], int rule, int early = 1, bit met_too = 1);
    int none [$];
    scenarios.push_back(make_scenario(name, steps, rule, early, met_too, none));
  endfunction

  function automatic void add_set(string name, int settings [$], step_t steps [$], int rule, int early = 1,
                                  bit met_too = 1);
    scenarios.push_back(make_scenario(name, steps, rule, early, met_too, settings));
  endfunction

  function automatic int setting(int addr, int value);
    return (addr << 16) | value;
  endfunction

  // registers that scenarios change, written back to their reset values otherwise
  task automatic apply_settings(input int settings [$]);
    for (int addr = REG_T_RCD; addr <= REG_T_PBR2PBR; addr++) begin
      int want = REG_RESET[addr];
      foreach (settings[j])
        if ((settings[j] >> 16) == addr) want = settings[j] & 16'hffff;
      if (model.channel[0].regs[addr] != want) begin
        void'(cfg(4'hf, addr, want));
        tick();
      end
    end
  endtask

  // Steps before the last set the state up. The last is the probe, placed 'early' device
  // clocks before its offset (broken) and then, after a fresh start, at its offset (met).
  // A scenario shifts its banks by its index, so that every bank of every channel is probed.
  // The probe's record is also named, so the drained word is judged against the scenario.
  task automatic boundary(input scenario item, input int rotation);
    for (int variant = 0; variant < (item.met_too ? 2 : 1); variant++) begin
      int     stamp0 = -1;
      int     last   = item.steps.size() - 1;
      longint t0;
      longint probe;
      string  what   = $sformatf("%s %s", item.name, variant == 0 ? "broken" : "met");
      for (int stamp = 7; stamp >= 0 && stamp0 < 0; stamp--) begin
        bit clash = 0;
        for (int i = 0; i <= last; i++)
          for (int j = 0; j < i; j++) begin
            int offset = item.steps[i].offset - ((i == last && variant == 0) ? item.early : 0);
            if ((stamp + offset) / 8 == (stamp + item.steps[j].offset) / 8) clash = 1;
          end
        if (!clash) stamp0 = stamp;
      end
      if (stamp0 < 0) fail($sformatf("%s: the steps share a cycle", item.name));
      apply_settings(item.settings);
      fresh_start();
      t0 = now_time() + 8 + stamp0;
      for (int i = 0; i <= last; i++) begin
        longint t = t0 + item.steps[i].offset - ((i == last && variant == 0) ? item.early : 0);
        probe = t;
        wait_edge(t >>> 3);
        for (int c = 0; c < 4; c++) begin
          int bank = (item.steps[i].bank + c + (item.rotate ? rotation : 0)) % 8;
          if (item.steps[i].cmd == CMD_WR || item.steps[i].cmd == CMD_MWR)
            issue_write(c, item.steps[i].cmd, bank, item.steps[i].col, item.steps[i].bl32, int'(t & 7),
                        random512(), '0);
          else
            issue(c, item.steps[i].cmd, bank, 'h2000 + bank, item.steps[i].col, item.steps[i].bl32, int'(t & 7));
        end
        tick();
      end
      expect_all(4'hf, variant == 0 ? item.rule : 0, what);
      for (int c = 0; c < 4; c++) begin
        int bank = (item.steps[last].bank + c + (item.rotate ? rotation : 0)) % 8;
        if (variant == 0 && item.rule != 0)
          stim.require_record(c, (probe >>> 3) + 4, '1,
                              stim.illegal_fields(item.steps[last].cmd, bank, item.rule, int'(probe & 7),
                                                  item.steps[last].col), what);
        else
          stim.forbid_record(c, (probe >>> 3) + 4, what);
      end
    end
  endtask

  task automatic run_timing();
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();

    // activate rules
    add("ACT to ACT, t_rrd",       '{at_step(0, CMD_ACT, 0), at_step(10, CMD_ACT, 1)}, 7);
    add_set("fifth ACT, t_faw", '{setting(REG_T_RRD, 8)},
            '{at_step(0, CMD_ACT, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(38, CMD_ACT, 4)}, 8);
    add("PRE to ACT, t_rp",        '{at_step(0, CMD_ACT), at_step(40, CMD_PRE), at_step(57, CMD_ACT)}, 9);
    add("PREA to ACT, t_rpab",     '{at_step(0, CMD_ACT), at_step(40, CMD_PREA), at_step(60, CMD_ACT)}, 9);
    add("PRE to REFPB, t_rp",      '{at_step(0, CMD_ACT), at_step(40, CMD_PRE), at_step(57, CMD_REFPB)}, 9);
    add("PREA to REFAB, t_rpab",   '{at_step(0, CMD_ACT), at_step(40, CMD_PREA), at_step(60, CMD_REFAB)}, 9);
    add("ACT to RD, t_rcd",        '{at_step(0, CMD_ACT), at_step(17, CMD_RD)}, 10);
    add("ACT to WR, t_rcd",        '{at_step(0, CMD_ACT), at_step(17, CMD_WR)}, 10);
    add("ACT to MWR, t_rcd",       '{at_step(0, CMD_ACT), at_step(17, CMD_MWR)}, 10);
    add("ACT to PRE, t_ras",       '{at_step(0, CMD_ACT), at_step(40, CMD_PRE)}, 11);
    add("ACT to PREA, t_ras",      '{at_step(0, CMD_ACT), at_step(40, CMD_PREA)}, 11);

    // column rules with BL16
    add("RD to RD",                '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(25, CMD_RD, 0, 'h10)}, 12);
    add("WR to WR",                '{at_step(0, CMD_ACT), at_step(17, CMD_WR), at_step(25, CMD_WR, 0, 'h10)}, 12);
    add("RD to WR",                '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(43, CMD_WR)}, 13);
    add("WR to RD",                '{at_step(0, CMD_ACT), at_step(17, CMD_WR), at_step(46, CMD_RD)}, 14);
    add("RD to PRE",               '{at_step(0, CMD_ACT), at_step(40, CMD_RD), at_step(48, CMD_PRE)}, 15);
    add("WR to PRE",               '{at_step(0, CMD_ACT), at_step(40, CMD_WR), at_step(76, CMD_PRE)}, 16);
    add("MWR to PREA",             '{at_step(0, CMD_ACT), at_step(40, CMD_MWR), at_step(76, CMD_PREA)}, 16);

    // BL16 and BL32 on the fly
    add("RD16 RD16 RD32 RD16",     '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(25, CMD_RD, 0, 'h10),
                                          at_step(33, CMD_RD, 0, 'h20, 1), at_step(49, CMD_RD, 0, 'h40)}, 12);
    add("RD16 at 24 after RD32",   '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(25, CMD_RD, 0, 'h10),
                                          at_step(33, CMD_RD, 0, 'h20, 1), at_step(49, CMD_RD, 0, 'h40)}, 12, 8, 0);
    add("RD32 to WR",              '{at_step(0, CMD_ACT), at_step(17, CMD_RD, 0, 0, 1), at_step(51, CMD_WR)}, 13);
    add("WR32 to RD",              '{at_step(0, CMD_ACT), at_step(17, CMD_WR, 0, 0, 1), at_step(54, CMD_RD)}, 14);
    add("WR32 to WR",              '{at_step(0, CMD_ACT), at_step(17, CMD_WR, 0, 0, 1), at_step(33, CMD_WR, 0, 'h20)}, 12);
    add("RD32 to PRE",             '{at_step(0, CMD_ACT), at_step(40, CMD_RD, 0, 0, 1), at_step(56, CMD_PRE)}, 15);
    add("WR32 to PRE",             '{at_step(0, CMD_ACT), at_step(40, CMD_WR, 0, 0, 1), at_step(84, CMD_PRE)}, 16);
    add("column after RD32",       '{at_step(0, CMD_ACT), at_step(17, CMD_RD, 0, 0, 1), at_step(25, CMD_WR, 0, 'h40)}, 13, 1, 0);

    // refresh rules
    add("REFPB to ACT, t_rfcpb",   '{at_step(0, CMD_REFPB), at_step(131, CMD_ACT)}, 17);
    add("REFPB to REFPB, t_rfcpb", '{at_step(0, CMD_REFPB), at_step(131, CMD_REFPB)}, 17);
    add("REFAB to ACT, t_rfcab",   '{at_step(0, CMD_REFAB), at_step(262, CMD_ACT, 3)}, 18);
    add("REFAB to REFPB, t_rfcab", '{at_step(0, CMD_REFAB), at_step(262, CMD_REFPB, 5)}, 18);
    add("REFPB other bank",        '{at_step(0, CMD_REFPB), at_step(84, CMD_REFPB, 1)}, 19);

    // REFPB as a bank activation, against ACT and in the four-activate window
    add_set("ACT to REFPB, t_rrd", '{setting(REG_T_RRD, 11)},
            '{at_step(0, CMD_ACT, 6), at_step(11, CMD_REFPB, 0)}, 7, 3);
    add_set("REFPB to ACT, t_rrd", '{setting(REG_T_RRD, 11)},
            '{at_step(0, CMD_REFPB, 0), at_step(11, CMD_ACT, 6)}, 7, 3);
    add_set("fifth activation a REFPB, t_faw", '{setting(REG_T_RRD, 8)},
            '{at_step(0, CMD_ACT, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(38, CMD_REFPB, 4)}, 8);
    add_set("fifth activation after a REFPB", '{setting(REG_T_RRD, 8)},
            '{at_step(0, CMD_REFPB, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(38, CMD_ACT, 4)}, 8);
    add_set("five REFPBs, t_faw", '{setting(REG_T_PBR2PBR, 8)},
            '{at_step(0, CMD_REFPB, 0), at_step(8, CMD_REFPB, 1), at_step(16, CMD_REFPB, 2),
              at_step(24, CMD_REFPB, 3), at_step(38, CMD_REFPB, 4)}, 8);
    add_set("ACT after REFPB of its bank, t_faw", '{setting(REG_T_RRD, 8), setting(REG_T_RFCPB, 10)},
            '{at_step(0, CMD_ACT, 1), at_step(8, CMD_ACT, 2), at_step(16, CMD_ACT, 3), at_step(24, CMD_REFPB, 0),
              at_step(38, CMD_ACT, 0)}, 8);
    add_set("REFPB after ACT of its bank, t_faw",
            '{setting(REG_T_RRD, 8), setting(REG_T_RAS, 8), setting(REG_T_RP, 0)},
            '{at_step(0, CMD_ACT, 1), at_step(8, CMD_ACT, 2), at_step(16, CMD_ACT, 3), at_step(24, CMD_ACT, 0),
              at_step(32, CMD_PRE, 0), at_step(38, CMD_REFPB, 0)}, 8);

    // state rules, with the lowest code winning
    add("unsupported code",        '{at_step(0, 12)}, 1, 0, 0);
    add("code 15",                 '{at_step(0, 15)}, 1, 0, 0);
    add("ACT to an open bank",     '{at_step(0, CMD_ACT), at_step(60, CMD_ACT)}, 2, 0, 0);
    add("ACT open bank and t_rrd", '{at_step(0, CMD_ACT), at_step(8, CMD_ACT)}, 2, 0, 0);
    add("RD to a closed bank",     '{at_step(0, CMD_RD)}, 3, 0, 0);
    add("WR to a closed bank",     '{at_step(0, CMD_WR)}, 3, 0, 0);
    add("RD closed, bad column",   '{at_step(0, CMD_RD, 0, 'h12)}, 3, 0, 0);
    add("REFPB to an open bank",   '{at_step(0, CMD_ACT), at_step(40, CMD_REFPB)}, 4, 0, 0);
    add("REFAB with a bank open",  '{at_step(0, CMD_ACT, 3), at_step(40, CMD_REFAB)}, 5, 0, 0);
    add("RD with C[1:0] set",      '{at_step(0, CMD_ACT), at_step(17, CMD_RD, 0, 'h1e)}, 6, 0, 0);
    add("RD wrapped start",        '{at_step(0, CMD_ACT), at_step(17, CMD_RD, 0, 'h1c)}, 0, 0, 0);
    add("WR with C[3:0] set",      '{at_step(0, CMD_ACT), at_step(17, CMD_WR, 0, 'h18)}, 6, 0, 0);
    add("WR32 with C[4] set",      '{at_step(0, CMD_ACT), at_step(17, CMD_WR, 0, 'h30, 1)}, 6, 0, 0);
    add("PRE of a closed bank",    '{at_step(0, CMD_PRE), at_step(8, CMD_PRE)}, 0, 0, 0);

    // PREA acts on the banks it closes, the lowest early bank reports
    add("PREA of closed banks",    '{at_step(0, CMD_PREA), at_step(8, CMD_ACT)}, 0, 0, 0);
    add("PREA early for two banks", '{at_step(0, CMD_ACT, 0), at_step(10, CMD_ACT, 1), at_step(17, CMD_WR, 0),
                                     at_step(53, CMD_PREA)}, 16, 4);
    scenarios[$].rotate = 0;

    // every timing register away from its reset value
    add_set("t_rcd 12",       '{setting(REG_T_RCD, 12)},
            '{at_step(0, CMD_ACT), at_step(12, CMD_RD)}, 10);
    add_set("t_rp 20",        '{setting(REG_T_RP, 20)},
            '{at_step(0, CMD_ACT), at_step(40, CMD_PRE), at_step(60, CMD_ACT)}, 9);
    add_set("t_rpab 25",      '{setting(REG_T_RPAB, 25)},
            '{at_step(0, CMD_ACT), at_step(40, CMD_PREA), at_step(65, CMD_ACT)}, 9);
    add_set("t_ras 45",       '{setting(REG_T_RAS, 45)},
            '{at_step(0, CMD_ACT), at_step(45, CMD_PRE)}, 11);
    add_set("t_rrd 12",       '{setting(REG_T_RRD, 12)},
            '{at_step(0, CMD_ACT, 0), at_step(12, CMD_ACT, 1)}, 7);
    add_set("t_faw 45",       '{setting(REG_T_FAW, 45)},
            '{at_step(0, CMD_ACT, 0), at_step(10, CMD_ACT, 1), at_step(20, CMD_ACT, 2), at_step(30, CMD_ACT, 3),
              at_step(45, CMD_ACT, 4)}, 8);
    add_set("t_ccd 4, RD",    '{setting(REG_T_CCD, 4)},
            '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(29, CMD_RD, 0, 'h10)}, 12);
    add_set("t_ccd 4, WR",    '{setting(REG_T_CCD, 4)},
            '{at_step(0, CMD_ACT), at_step(17, CMD_WR), at_step(29, CMD_WR, 0, 'h10)}, 12);
    add_set("t_rtw 10",       '{setting(REG_T_RTW, 10)},
            '{at_step(0, CMD_ACT), at_step(17, CMD_RD), at_step(35, CMD_WR)}, 13);
    add_set("t_wtr 12",       '{setting(REG_T_WTR, 12)},
            '{at_step(0, CMD_ACT), at_step(17, CMD_WR), at_step(37, CMD_RD)}, 14);
    add_set("t_rtp 6",        '{setting(REG_T_RTP, 6)},
            '{at_step(0, CMD_ACT), at_step(40, CMD_RD), at_step(54, CMD_PRE)}, 15);
    add_set("t_wr 20",        '{setting(REG_T_WR, 20)},
            '{at_step(0, CMD_ACT), at_step(40, CMD_WR), at_step(68, CMD_PRE)}, 16);
    add_set("t_rfcab 200",    '{setting(REG_T_RFCAB, 200)},
            '{at_step(0, CMD_REFAB), at_step(200, CMD_ACT, 6)}, 18);
    add_set("t_rfcpb 100",    '{setting(REG_T_RFCPB, 100)},
            '{at_step(0, CMD_REFPB), at_step(100, CMD_ACT)}, 17);
    add_set("t_pbr2pbr 50",   '{setting(REG_T_PBR2PBR, 50)},
            '{at_step(0, CMD_REFPB, 7), at_step(50, CMD_REFPB, 0)}, 19);
    add_set("t_pbr2pbr over t_rfcpb", '{setting(REG_T_PBR2PBR, 140)},
            '{at_step(0, CMD_REFPB, 0), at_step(140, CMD_REFPB, 0)}, 19);

    // the rules between banks probed on every bank of every channel
    for (int bank = 0; bank < 8; bank++) begin
      add($sformatf("REFPB to bank %0d after bank %0d", bank, (bank + 7) % 8),
          '{at_step(0, CMD_REFPB, (bank + 7) % 8), at_step(84, CMD_REFPB, bank)}, 19);
      scenarios[$].rotate = 0;
      add($sformatf("ACT to bank %0d after bank %0d", bank, (bank + 5) % 8),
          '{at_step(0, CMD_ACT, (bank + 5) % 8), at_step(10, CMD_ACT, bank)}, 7);
      scenarios[$].rotate = 0;
    end

    // ties: the lower code within one command, the earlier command between commands
    add_set("t_rrd tied with t_faw", '{setting(REG_T_RRD, 8), setting(REG_T_FAW, 32)},
            '{at_step(0, CMD_ACT, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(32, CMD_ACT, 4)}, 7);
    add_set("t_rfcpb tied with t_pbr2pbr", '{setting(REG_T_PBR2PBR, 131)},
            '{at_step(0, CMD_REFPB, 0), at_step(131, CMD_REFPB, 0)}, 17);
    add_set("REFPB, t_rrd tied with t_faw", '{setting(REG_T_RRD, 8), setting(REG_T_FAW, 32)},
            '{at_step(0, CMD_ACT, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(32, CMD_REFPB, 4)}, 7);
    add_set("REFPB, t_faw tied with t_pbr2pbr", '{setting(REG_T_PBR2PBR, 8), setting(REG_T_FAW, 32)},
            '{at_step(0, CMD_REFPB, 0), at_step(8, CMD_REFPB, 1), at_step(16, CMD_REFPB, 2),
              at_step(24, CMD_REFPB, 3), at_step(32, CMD_REFPB, 4)}, 8);
    add_set("ACT, t_faw tied with t_rfcpb", '{setting(REG_T_RRD, 8), setting(REG_T_RFCPB, 14)},
            '{at_step(0, CMD_ACT, 1), at_step(8, CMD_ACT, 2), at_step(16, CMD_ACT, 3), at_step(24, CMD_REFPB, 0),
              at_step(38, CMD_ACT, 0)}, 8);
    add("t_wtr tied with a later t_rcd", '{at_step(0, CMD_ACT, 1), at_step(17, CMD_WR, 1), at_step(29, CMD_ACT, 0),
                                          at_step(46, CMD_RD, 0)}, 14);

    // a t_faw of 128 or more, so the window values use their upper bits
    add_set("t_faw 200",      '{setting(REG_T_RRD, 8), setting(REG_T_FAW, 200)},
            '{at_step(0, CMD_ACT, 0), at_step(8, CMD_ACT, 1), at_step(16, CMD_ACT, 2), at_step(24, CMD_ACT, 3),
              at_step(200, CMD_ACT, 4)}, 8);

    // PRE in the core cycle after the ACT of its bank, on every bank
    for (int bank = 0; bank < 8; bank++) begin
      add($sformatf("PRE to bank %0d in the next cycle", bank),
          '{at_step(0, CMD_ACT, bank), at_step(8, CMD_PRE, bank)}, 11, 0, 0);
      scenarios[$].rotate = 0;
    end

    foreach (scenarios[i]) boundary(scenarios[i], i);

    // RD at stamp 7 with t_rtw 1020 would hold WR off for 1,035 clocks from its cycle
    // start, and the entry stops at 1,031
    for (int variant = 0; variant < 2; variant++) begin
      longint start;
      apply_settings('{setting(REG_T_RTW, 1020)});
      fresh_start();
      for (int c = 0; c < 4; c++) issue(c, CMD_ACT, c, 'h2100, 0, 0, 0);
      tick(4);
      start = 8 * next_edge();
      for (int c = 0; c < 4; c++) issue(c, CMD_RD, c, 0, 0, 0, 7);
      tick();
      issue_at(0, start + 1031 - (variant == 0 ? 1 : 0), CMD_WR, 0, 0, 'h40, 0);
      for (int c = 1; c < 4; c++) issue(c, CMD_WR, c, 0, 'h40, 0, stim.slot[0].stamp);
      tick();
      expect_all(4'hf, variant == 0 ? 13 : 0, variant == 0 ? "WR before the shortened t_rtw" : "WR at the shortened t_rtw");
    end

    // each ACT keeps the t_faw in force when it was sampled: ACT 1 before a change of
    // t_faw from 38 to 60, ACTs 2 to 4 after it; the fifth may follow ACT 1 by 38 clocks,
    // the sixth must follow ACT 2 by 60
    for (int variant = 0; variant < 2; variant++) begin
      longint p;
      longint t0;
      apply_settings('{setting(REG_T_RRD, 8)});
      fresh_start();
      p = cfg(4'hf, REG_T_FAW, 60);
      tick(3);
      t0 = now_time();
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 4; c++) issue(c, CMD_ACT, (n + c) % 8, 'h2200 + n, 0, 0, 0);
        tick();
      end
      for (int c = 0; c < 4; c++) issue_at(c, t0 + 38 - (variant == 0 ? 1 : 0), CMD_ACT, (4 + c) % 8, 'h2204, 0, 0);
      tick();
      expect_all(4'hf, variant == 0 ? 8 : 0, "fifth ACT against the t_faw of the first");
      if (variant == 1) begin
        for (int c = 0; c < 4; c++) issue_at(c, t0 + 67, CMD_ACT, (5 + c) % 8, 'h2205, 0, 0);
        tick();
        expect_all(4'hf, 8, "sixth ACT against the t_faw of the second");
      end
    end
    apply_settings('{});
  endtask

  // ============================================================
  // Run: compare
  // ============================================================




  typedef struct {
    string what;
    int    col;
    bit    bl32;
    int    stamp;
    int    kind;
    int    beat;
    int    half;
  } read_case_t;

  task automatic read_cases(input read_case_t cases [$]);
    foreach (cases[i]) begin
      longint issued = next_edge();
      stim.start_read_case(cases[i].col, cases[i].bl32, cases[i].stamp, cases[i].kind, cases[i].beat, cases[i].half);
      tick();
      expect_all(4'hf, 0, cases[i].what);
      if (cases[i].kind != 0)
        for (int c = 0; c < 4; c++) stim.demand_stop(c, issued, cases[i].stamp, cases[i].half);
      tick(14);
      stim.judge_read_case(cases[i].what, cases[i].col, cases[i].bl32, cases[i].kind, cases[i].beat, cases[i].half);
    end
  endtask

  task automatic run_compare();
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    open_banks(4'hf, 1, 1, 'h1abc0);
    fill_bursts(4'hf, 1, 0, 16);
    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 1, 'h100 + (n << 5), 1, 0, random512(), '0);
      tick(2);
    end
    tick(4);

    // clean reads (aligned, straddling, wrapped starts, BL32 halves), then injected
    // miscompares, each with its N+5 assertion
    read_cases('{
      '{"BL16 aligned",           'h010, 0, 2, 0, 0, 0},
      '{"BL16 straddling",        'h014, 0, 0, 0, 0, 0},
      '{"BL16 start 2",           'h028, 0, 5, 0, 0, 0},
      '{"BL16 start 3",           'h03c, 0, 7, 0, 0, 0},
      '{"BL32 aligned",           'h100, 1, 1, 0, 0, 0},
      '{"BL32 upper half first",  'h114, 1, 3, 0, 0, 0},
      '{"BL32 upper, start 3",    'h15c, 1, 6, 0, 0, 0},
      '{"BL16 flipped bit",       'h020, 0, 2, 1, 3, 0},
      '{"BL16 straddling, first", 'h034, 0, 0, 1, 1, 0},
      '{"BL16 straddling, last",  'h048, 0, 0, 1, 15, 0},
      '{"BL32 second half",       'h140, 1, 4, 1, 15, 1},
      '{"BL32 upper half, first", 'h150, 1, 5, 1, 0, 0},
      '{"BL32 straddling second", 'h168, 1, 0, 1, 9, 1},
      '{"DBI bit only",           'h050, 0, 2, 2, 5, 0},
      '{"DBI bit and data",       'h060, 0, 1, 3, 9, 0},
      '{"no data, straddling",    'h070, 0, 0, 4, 0, 0},
      '{"no data, aligned",       'h080, 0, 2, 4, 7, 0},
      '{"no data, BL32",          'h120, 1, 2, 4, 3, 1}});

    // DQ mask, with a byte fully masked so its DBI bit is not checked
    void'(cfg(4'hf, REG_DQ_MASK, 16'h00ff));
    tick(6);
    for (int c = 0; c < 4; c++) begin
      logic [31:0] dbi_xor = '0;
      dbi_xor[2 * 4] = 1;
      arm(c, 0, '0, dbi_xor, -1);
      issue_read(c, 1, 'h090, 0, 2);
    end
    tick(14);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 6, 3);
      issue_read(c, 1, 'h0a0, 0, 2);
    end
    tick(14);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 6, 12);
      issue_read(c, 1, 'h0b0, 0, 2);
    end
    tick(14);
    for (int c = 0; c < 4; c++)
      expect_record(c, '1, stim.miscompare_fields(1, 'h1abc0 + c, 'h0b, 0, 0, 16'h0040, 16'h1000, 2'b00, 0),
                    "unmasked line");
    for (int c = 0; c < 4; c++) begin
      arm(c, 0, '0, '0, 0);
      issue_read(c, 1, 'h0c0, 0, 0);
    end
    tick(14);
    for (int c = 0; c < 4; c++)
      expect_record(c, '1, stim.miscompare_fields(1, 'h1abc0 + c, 'h0c, 0, 0, 16'h000f, 16'hff00, 2'b00, 1),
                    "no data under the mask");
    void'(cfg(4'hf, REG_DQ_MASK, 0));
    tick(6);

    // read DBI off: the DBI pins are not looked at
    void'(cfg(4'hf, REG_CONTROL, 'h6));
    tick(6);
    read_cases('{
      '{"DBI off, clean",       'h0d0, 0, 2, 0, 0, 0},
      '{"DBI off, flipped bit", 'h0e0, 0, 3, 1, 8, 0}});
    void'(cfg(4'hf, REG_CONTROL, 'h7));
    tick(6);

    // a burst that was never written is not compared
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 2, 2);
      issue_read(c, 1, 'h300, 0, 2);
    end
    tick(14);

    // two failing bursts in a row, one record each
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < 4; c++) begin
        flip(c, 0, n, c);
        issue_read(c, 1, 'h0f0, 0, 0);
      end
      tick();
    end
    tick(14);

    // a miscompare and an illegal command that reach the top in one cycle share a record
    begin
      longint issued = next_edge();
      for (int c = 0; c < 4; c++) begin
        flip(c, 0, 9, 15 - c);
        issue_read(c, 1, 'h0f0, 0, 2);
      end
      tick();
      wait_edge(issued + 3);
      for (int c = 0; c < 4; c++) issue(c, 11, 0, 0, 0, 0, 5);
      tick(12);
      for (int c = 0; c < 4; c++) begin
        logic [93:0] both = stim.miscompare_fields(1, 'h1abc0 + c, 'h0f, 0, 0, 16'h0200, 16'(1 << (15 - c)), 2'b00, 0);
        both[EV_ILLEGAL] = 1;
        both[71:68]      = 11;
        both[79:75]      = 1;
        both[82:80]      = 5;
        expect_record(c, '1, both, "miscompare and illegal command in one record");
      end
    end

    // every bank open at its own row, then a miscompare in each bank, so an ACT
    // that writes the row of another bank shows in mc_row
    for (int bank = 0; bank < 8; bank++)
      if (bank != 1) open_banks(4'hf, bank, 1, 'h4000 + 'h1111 * bank);
    for (int bank = 0; bank < 8; bank++) fill_bursts(4'hf, bank, 0, 1);
    for (int bank = 7; bank >= 0; bank--) begin
      for (int c = 0; c < 4; c++) begin
        flip(c, 0, bank, c + 4);
        issue_read(c, bank, 'h000, 0, 2);
      end
      tick(14);
      for (int c = 0; c < 4; c++) begin
        int row = (bank == 1) ? 'h1abc0 + c : 'h4000 + 'h1111 * bank + c;
        expect_record(c, 94'h1ffffe0, 94'(bank << 5) | 94'(row << 8),
                      $sformatf("open row of bank %0d", bank));
      end
    end
  endtask

  // ============================================================
  // Run: configuration
  // ============================================================


  // packet at P, reads at P+3 and P+4
  task automatic change_around(input string what, input int select, input int addr, input int data,
                               input int dq);
    longint p = cfg(select, addr, data);
    tick(3);
    stim.read_all('h010, 3, dq);
    tick();
    expect_all(4'hf, 0, $sformatf("%s, read at P+3", what));
    stim.read_all('h020, 3, dq);
    tick();
    expect_all(4'hf, 0, $sformatf("%s, read at P+4", what));
    if (next_edge() != p + 5) fail("configuration steps out of line");
    tick(16);
  endtask

  task automatic run_config();
    longint p;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));

    // a packet and traffic at once: an ACT at P+3 adds the old t_rcd, one at P+4 the new
    tick();
    p = cfg(4'hf, REG_T_RCD, 12);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 0, 'h3000 + c, 0, 0, 0);
    tick(2);
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 1, 'h3100 + c, 0, 0, 0);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_RD, 1, 0, 0, 0, 4);
    tick();
    expect_all(4'hf, 10, "ACT at P+3 keeps the old t_rcd");
    tick(10);
    p = cfg(4'hf, REG_T_RCD, 14);
    tick(4);
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 2, 'h3200 + c, 0, 0, 0);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_RD, 2, 0, 0, 0, 6);
    tick();
    expect_all(4'hf, 0, "ACT at P+4 takes the new t_rcd");
    if (next_edge() != p + 6) fail("configuration steps out of line");
    void'(cfg(4'hf, REG_T_RCD, 17));
    tick(20);
    fill_bursts(4'hf, 0, 0, 8);

    // DBI, mask and latency changes, each on channel 0 and one other channel
    change_around("DBI off on channels 0 and 2", 4'b0101, REG_CONTROL, 'h6, -1);
    void'(cfg(4'hf, REG_CONTROL, 'h7));
    tick(8);
    change_around("mask on channels 0 and 1", 4'b0011, REG_DQ_MASK, 'h00f0, 5);
    void'(cfg(4'hf, REG_DQ_MASK, 0));
    tick(8);
    change_around("t_rl on channels 0 and 3", 4'b1001, REG_T_RL, 26, -1);
    change_around("t_dqsck on channels 0 and 2", 4'b0101, REG_T_DQSCK, 5, -1);
    void'(cfg(4'hf, REG_T_RL, 22));
    tick();
    void'(cfg(4'hf, REG_T_DQSCK, 0));
    tick(20);

    // refused writes leave the register as it was, and their record is sampled at P+6
    void'(cfg(4'hf, REG_T_RL, 45));
    tick(10);
    expect_refused(4'hf, REG_T_RL, "t_rl beyond the queue");
    void'(cfg(4'b0110, REG_T_RL, 10));
    tick(10);
    expect_refused(4'b0110, REG_T_RL, "t_rl below the read path");
    stim.read_all('h030, 7, -1);
    tick(20);
    void'(cfg(4'hf, REG_T_DQSCK, 15));
    tick();
    void'(cfg(4'b1000, REG_T_RL, 40));
    tick(10);
    expect_refused(4'b1000, REG_T_RL, "t_rl with t_dqsck 15");
    stim.read_all('h040, 7, -1);
    tick(20);
    void'(cfg(4'hf, REG_T_DQSCK, 0));
    tick(20);

    // bits above the width, unknown addresses, CFG on another channel, an empty select
    void'(cfg(4'hf, REG_T_RL, 'h0040 + 24));
    tick();
    void'(cfg(4'hf, 'h13, 5));
    tick();
    void'(cfg(4'hf, 'h1f, 5));
    tick();
    void'(cfg(4'h0, REG_T_RL, 30));
    tick();
    begin
      logic [255:0] word = '0;
      word[15:0]  = 30;
      word[20:16] = REG_T_RL;
      word[27:24] = 4'hf;
      issue(2, CMD_CFG, 0, 0, 0, 0, 0);
      stim.slot[2].wdata = word;
    end
    tick(6);
    for (int c = 0; c < 4; c++)
      if (model.channel[c].regs[REG_T_RL] != 24) fail("t_rl is not 24 in the model");
    stim.read_all('h050, 5, -1);
    tick(20);
    void'(cfg(4'hf, REG_T_RL, 22));
    tick(20);

    // stop_en off on channel 1 only: a record and no stop
    void'(cfg(4'b0010, REG_CONTROL, 'h5));
    tick(8);
    stim.read_all('h060, 2, 9);
    tick(20);
    void'(cfg(4'hf, REG_CONTROL, 'h7));
    tick(8);

    // fixed burst lengths
    void'(cfg(4'b0100, REG_CONTROL, 'hb));
    tick(8);
    issue_read(2, 0, 'h000, 0, 0);
    tick();
    issue_read(2, 0, 'h040, 0, 0);
    tick();
    expect_rule(2, 12, "BL32 fixed, column in the next cycle");
    tick(4);
    void'(cfg(4'b0100, REG_CONTROL, 'h3));
    tick(8);
    issue_read(2, 0, 'h000, 1, 0);
    tick();
    issue_read(2, 0, 'h040, 1, 0);
    tick();
    expect_rule(2, 0, "BL16 fixed with pat_bl32 high");
    tick(4);
    void'(cfg(4'hf, REG_CONTROL, 'h7));
    tick(20);
  endtask

  // ============================================================
  // Run: arrival queue
  // ============================================================

  task automatic read_stream(input int mask, input int bank, input int count, input bit bl32, input int stamp);
    for (int n = 0; n < count; n++) begin
      for (int c = 0; c < 4; c++)
        if (mask[c]) issue_read(c, bank, (random_below(64) << 4) | (random_below(4) << 2), bl32, stamp);
      tick(bl32 ? 2 : 1);
    end
    settle(12);
    for (int c = 0; c < 4; c++)
      if (mask[c] && model.channel[c].busy_most > model.AQ_DEPTH)
        fail($sformatf("channel %0d: %0d queue entries would be busy on a covered pattern", c,
                       model.channel[c].busy_most));
  endtask

  function automatic void expect_refused(int mask, int addr, string what);
    for (int c = 0; c < 4; c++)
      if (mask[c]) expect_record(c, '1, 94'(1 << EV_CFG) | (94'(addr) << 89), what);
  endfunction

  task automatic run_queue();
    int         a_max   = model.channel[0].a_max;
    int         longest = (a_max - 14) / 2;
    bit [127:0] previous;
    bit [127:0] value;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    open_banks(4'hf, 0, 1, 'h500);
    fill_bursts(4'hf, 0, 0, 64);

    // LPDDR4X-1866 latency with the largest DQS delay, stamp 7
    void'(cfg(4'hf, REG_T_DQSCK, 7));
    tick(8);
    read_stream(4'hf, 0, 200, 0, 7);
    check_compared("1866 latency");

    // the longest covered arrival, BL16 and BL32 at the full data rate
    void'(cfg(4'hf, REG_T_DQSCK, 0));
    tick();
    void'(cfg(4'hf, REG_T_RL, longest));
    tick(8);
    for (int c = 0; c < 4; c++)
      if (model.channel[c].regs[REG_T_RL] != longest) fail("the longest covered latency was refused");
    read_stream(4'hf, 0, 200, 0, 7);
    read_stream(4'hf, 0, 100, 1, 7);
    check_compared("longest latency");

    // one beat beyond each end is refused
    void'(cfg(4'hf, REG_T_DQSCK, 1));
    tick(8);
    expect_refused(4'hf, REG_T_DQSCK, "one beat past A_MAX");
    void'(cfg(4'hf, REG_T_RL, 16));
    tick(8);
    expect_refused(4'hf, REG_T_RL, "one beat short of 33");
    void'(cfg(4'hf, REG_T_RL, 20));
    tick();
    void'(cfg(4'hf, REG_T_DQSCK, 1));
    tick();
    void'(cfg(4'hf, REG_T_RL, 16));
    tick(8);
    for (int c = 0; c < 4; c++)
      if (model.channel[c].regs[REG_T_RL] != 16) fail("the shortest covered latency was refused");
    read_stream(4'hf, 0, 100, 0, 0);
    check_compared("shortest latency");

    // A latency cut in mid-stream on channel 1 makes arrivals overlap. The bursts are
    // compared in read order, one per edge; every burst holds the same data, so each
    // compares clean at whatever edge it is taken, and none may be lost.
    void'(cfg(4'b0010, REG_T_RL, longest - 1));
    tick(8);
    open_banks(4'b0010, 2, 1, 'h600);
    for (int n = 0; n < 64; n++) begin
      issue_write(1, CMD_WR, 2, n << 4, 0, 0, stim.uniform512(), '0);
      tick();
    end
    settle(10);
    tap_read(IR_COMPARED, previous);
    stim.uniform[1] = 1;
    for (int n = 0; n < 60; n++) begin
      if (n == 20) void'(cfg(4'b0010, REG_T_RL, 16));
      issue_read(1, 2, random_below(64) << 4, 0, 7);
      tick();
    end
    settle(30);
    stim.uniform[1] = 0;
    tap_read(IR_COMPARED, value);
    $display("queue: 60 reads around a latency cut, %0d compared, at most %0d entries busy",
             value[63:32] - previous[63:32], model.channel[1].busy_most);
    if (value[63:32] - previous[63:32] != 60) fail("reads around the latency cut were not all compared");
    if (model.channel[1].busy_most > model.AQ_DEPTH) fail("the latency cut would fill the queue");

    // back to normal on every channel
    void'(cfg(4'hf, REG_T_RL, 22));
    tick(8);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 11, 7);
      issue_read(c, 0, 'h100, 0, 3);
    end
    tick();
    read_stream(4'hf, 0, 40, 0, 0);
  endtask

  // ============================================================
  // Run: fail log
  // ============================================================

  task automatic illegal_stream(input int mask, input int cycles, input int spacing = 1);
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < 4; c++)
        if (mask[c] && n % spacing == 0) issue(c, 15, n % 8, 0, (n % 64) << 4, 0, n % 8);
      tick();
    end
  endtask

  task automatic run_log();
    bit [127:0] value;
    int         dropped;
    int         kept;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();

    // fill the log past full with the drain stopped
    ready_percent = 0;
    stim.drain_mode[2] = LOSSY;
    illegal_stream(4'b0100, 600);
    settle(40);
    tap_read(IR_STATUS, value);
    dropped = value[47:32];
    if (value[73:64] != 512) fail($sformatf("a full log reads occupancy %0d", value[73:64]));
    ready_percent = 100;
    while (stim.drained[2] < 600 - dropped && model.channel[2].expected.size() > 0) begin
      @(posedge host_clk);
      if (stim.drained[2] > 0 && stim.lost[2] != 0) fail("the log did not keep the oldest records");
      if (host_edges > 100000) fail("the full log did not drain");
    end
    settle(40);
    kept = stim.drained[2];
    $display("log: %0d records kept, %0d dropped", kept, dropped);
    // words already read ahead by the drain side have left the log
    if (kept < 512 || kept > 516) fail($sformatf("a full log kept %0d records", kept));
    if (model.channel[2].expected.size() != dropped)
      fail($sformatf("%0d records are missing, the drop counter reads %0d",
                     model.channel[2].expected.size(), dropped));
    stim.lost[2] = dropped;
    model.channel[2].expected.delete();
    check_status("log drained", 0);

    // two channels failing every cycle, then four
    for (int c = 0; c < 4; c++) stim.drain_mode[c] = LOSSY;
    ready_percent = 100;
    illegal_stream(4'b1001, 300);
    settle(40);
    open_banks(4'b0011, 0, 1, 'h700);
    fill_bursts(4'b0011, 0, 0, 32);
    for (int n = 0; n < 300; n++) begin
      for (int c = 0; c < 2; c++) begin
        arm(c, 0, '0, '0, 15);
        issue_read(c, 0, (n % 32) << 4, 0, 2);
      end
      for (int c = 2; c < 4; c++) issue(c, 15, 0, 0, 0, 0, 0);
      tick();
    end
  endtask

  // ============================================================
  // Run: core reset alone
  // ============================================================

  // mixed traffic with records, until the caller stops it
  bit traffic_on = 0;

  task automatic background_traffic(input int mask);
    int n = 0;
    while (traffic_on) begin
      for (int c = 0; c < 4; c++)
        if (mask[c]) begin
          case ((n + 2 * c) % 8)
            0: issue(c, 14, 0, 0, 0, 0, 1);
            3: begin
              flip(c, 0, n % 16, c + 4);
              issue_read(c, 0, ((n / 8) % 16) << 4, 0, 2);
            end
            5: issue_read(c, 0, ((n / 8) % 16) << 4, 0, 2);
            default: ;
          endcase
        end
      n++;
      tick();
    end
  endtask

  task automatic core_reset_case(input int ready, input int cycles_before);
    longint reset_edge;
    longint r;
    int     drained_before;
    ready_percent = ready;
    traffic_on = 1;
    fork
      background_traffic(4'b1111);
      begin
        tick(cycles_before);
        @(posedge core_clk);
        #2;
        core_rst_n = 0;
        reset_edge = edge_count;
        hold_exempt = 1;
        stim.forget_waiting_records();
        traffic_on = 0;
      end
    join
    for (int c = 0; c < 4; c++) stim.lost[c] = 0;

    // pins keep moving while reset is low
    for (int n = 0; n < 6; n++) begin
      for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 0, 0, 0, 0, 0);
      tick();
    end
    // drain_valid falls within three host_clk cycles; a word taken before is an old record
    repeat (3) @(posedge host_clk);
    #1;
    fmap_selected = -1;
    stim.purge_optional();
    hold_exempt = 0;
    drain_allowed_edge = 1 << 40;
    ready_percent = 100;
    drained_before = stim.drained[2];

    @(posedge core_clk);
    #2;
    core_rst_n = 1;
    r = edge_count + 1;
    drain_allowed_edge = r + 8;
    tick();
    wait_edge(r + 3);
    issue(1, 13, 0, 0, 0, 0, 0);
    tick();
    if (next_edge() != r + 4) fail("reset release steps out of line");

    // first accepted cycle: a CFG packet, two ACTs and an illegal command
    void'(cfg(4'hf, REG_T_RCD, 10));
    issue(1, CMD_ACT, 0, 'h4100, 0, 0, 0);
    issue(2, 13, 2, 0, 'h050, 0, 3);
    issue(3, CMD_ACT, 0, 'h4300, 0, 0, 0);
    tick();
    expect_rule(2, 1, "illegal command at R+4");
    issue(0, CMD_ACT, 0, 'h4000, 0, 0, 0);
    issue(2, CMD_ACT, 0, 'h4200, 0, 0, 0);
    tick();
    wait_edge(r + 8);
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 1, 'h4400, 0, 0, 0);
    tick();
    wait_edge(r + 9);
    for (int c = 0; c < 4; c++) issue(c, CMD_RD, 1, 0, 'h000, 0, 2);
    tick();
    expect_all(4'hf, 0, "RD 10 device clocks after ACT, with t_rcd written at R+4");
    for (int c = 0; c < 4; c++) issue(c, CMD_RD, 0, 0, 'h000, 0, 2);
    tick();
    expect_all(4'hf, 0, "RD of the bank opened at R+4");
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick(40);
    if (stim.drained[2] != drained_before + 1) fail("the record formed right after reset was not drained");
  endtask

  task automatic run_core_reset();
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    open_banks(4'hf, 0, 1, 'h800);
    fill_bursts(4'hf, 0, 0, 16);
    core_reset_case(30, 150);
    check_status("after the first core reset", 0);
    check_fmap(4, "fail map after core reset");
    fill_bursts(4'hf, 0, 0, 16);

    // Three updates leave the snapshot toggles at 1 into the reset. Reads
    // after it must still return the core's values.
    check_compared("before the second core reset", 1);
    core_reset_case(100, 400);
    check_compared("after the second core reset");

    // bursts compared after the reset, read back through the TAP
    fill_bursts(4'hf, 0, 0, 4);
    begin
      bit [31:0] earlier [4];
      for (int c = 0; c < 4; c++) earlier[c] = model.channel[c].compared;
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 4; c++) issue_read(c, 0, n << 4, 0, 2);
        tick();
      end
      settle(20);
      for (int c = 0; c < 4; c++)
        if (model.channel[c].compared != earlier[c] + 4)
          fail($sformatf("channel %0d: the model compared %0d of the 4 reads after the reset", c,
                         model.channel[c].compared - earlier[c]));
    end
    check_compared("reads after the second core reset");
  endtask

  // ============================================================
  // Run: host reset alone
  // ============================================================

  task automatic run_host_reset();
    longint release_edge;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    open_banks(4'hf, 0, 1, 'ha00);
    fill_bursts(4'hf, 0, 0, 16);

    // records waiting, the host draining slowly
    ready_percent = 20;
    illegal_stream(4'b0110, 60, 2);
    tick(40);
    if (stim.drained[1] + stim.drained[2] == 0) fail("nothing was drained before the host reset");

    // host reset with clean reads going on, and one record inside the reset
    @(posedge host_clk);
    #2;
    host_rst_n = 0;
    for (int c = 0; c < 4; c++) model.channel[c].expected.delete();
    stim.drain_mode[3] = LOSSY;
    tick();
    for (int n = 0; n < 30; n++) begin
      for (int c = 0; c < 3; c++) issue_read(c, 0, (n % 16) << 4, 0, 1);
      if (n == 8) issue(3, 15, 0, 0, 0, 0, 0);
      tick();
    end
    @(posedge host_clk);
    #2;
    host_rst_n = 1;
    ready_percent = 100;
    drain_ready = 1;
    release_edge = edge_count;
    repeat (40) @(posedge host_clk);
    tick();
    stim.settle_records(4'b1000);

    // new records only
    stim.drain_mode[3] = STRICT;
    illegal_stream(4'b1011, 24, 3);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 5, 2);
      issue_read(c, 0, 'h020, 0, 2);
    end
    tick(30);
    drain_all();
    check_status("after the host reset", 0);

    // both resets overlapping, in either order; the log must work afterwards
    for (int order = 0; order < 2; order++) begin
      longint r;
      if (order == 0) begin
        @(posedge host_clk);
        #2;
        host_rst_n = 0;
        repeat (3) @(posedge host_clk);
      end
      @(posedge core_clk);
      #2;
      core_rst_n    = 0;
      fmap_selected = -1;
      for (int c = 0; c < 4; c++) stim.lost[c] = 0;
      if (order == 1) begin
        repeat (2) @(posedge host_clk);
        #2;
        host_rst_n = 0;
        repeat (4) @(posedge host_clk);
        #2;
        host_rst_n = 1;
      end
      tick(6);
      @(posedge core_clk);
      #2;
      core_rst_n = 1;
      r = edge_count + 1;
      drain_allowed_edge = r + 8;
      tick();
      wait_edge(r + 4);
      void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
      tick(4);
      if (order == 0) begin
        repeat (4) @(posedge host_clk);
        #2;
        host_rst_n = 1;
      end
      repeat (40) @(posedge host_clk);
      tick();
      illegal_stream(order == 0 ? 4'b0101 : 4'b1010, 24, 3);
      tick(30);
      drain_all();
      check_status(order == 0 ? "after a core reset inside a host reset" : "after a host reset inside a core reset", 0);
    end
  endtask

  // ============================================================
  // Run: TAP and BIST
  // ============================================================

  // BIST on SRAM models with stuck cells in the SRAMs of a mask; BIST_STATUS must
  // give exactly those fail bits
  task automatic bist_with_faults(input bit [19:0] mask, input string cells);
    bit [127:0] status;
    longint     start_edge;
    bit         busy_seen = 0;
    drain_forbidden = 1;
    tap_write(IR_BIST_RUN, 1);
    start_edge = edge_count;
    forever begin
      tick(400);
      tap_read(IR_BIST_STATUS, status);
      if (status[1:0] == 2'b01) busy_seen = 1;
      else if (status[1:0] == 2'b10) break;
      else fail($sformatf("BIST status reads %b", status[22:0]));
      if (edge_count - start_edge > 6400) fail("BIST did not end within 6,000 cycles");
    end
    if (!busy_seen) fail("BIST was never seen busy");
    if (status[22:0] != {mask, 3'b010})
      fail($sformatf("BIST with stuck cells %s reads status %b", cells, status[22:0]));
    drain_forbidden = 0;
  endtask

  task automatic run_tap_bist();
    bit [3:0]   codes [10] = '{IR_IDCODE, IR_BIST_RUN, IR_BIST_STATUS, IR_FMAP_SEL, IR_FMAP_READ, IR_STATUS,
                               IR_CLEAR, IR_COMPARED, IR_BYPASS, 4'ha};
    bit [127:0] value;
    bit [3:0]   captured;
    longint     start_edge;
    longint     done_edge;
    bit         busy_seen;
    bit         trst_done;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();

    // IDCODE after reset, BYPASS, an unlisted code, trst_n and the TMS reset
    tap_dr(32, '0, value);
    if (value[31:0] != 32'h1d4e0001) fail($sformatf("IDCODE after reset reads %h", value[31:0]));
    tap_ir(IR_BYPASS, captured);
    if (captured != 4'b0101) fail("instruction register capture");
    tap_dr(9, 9'h0a5, value);
    if (value[8:0] != 9'h14a) fail($sformatf("BYPASS shifted %h", value[8:0]));
    tap_ir(4'ha, captured);
    tap_dr(9, 9'h0c3, value);
    if (value[8:0] != 9'h186) fail($sformatf("an unlisted code shifted %h", value[8:0]));
    tap_ir(IR_BYPASS, captured);
    @(negedge tck);
    trst_n = 0;
    begin
      bit first = tdo;
      for (int n = 0; n < 8; n++) begin
        bit unused;
        tap.step(n % 3 == 0, n % 2, unused);
        if (tdo != first) fail("tdo moved while trst_n was low");
      end
    end
    // the release of trst_n is synchronized on tck, so Run-Test/Idle is reached a few clocks later
    trst_n = 1;
    tap_idle(5);
    tap_dr(32, '0, value);
    if (value[31:0] != 32'h1d4e0001) fail("IDCODE after trst_n");
    tap_ir(IR_BYPASS, captured);
    begin
      bit [255:0] unused;
      tap_op(TAP_RESET, 0, '0, unused);
    end
    tap_dr(32, '0, value);
    if (value[31:0] != 32'h1d4e0001) fail("IDCODE after the TMS reset");
    foreach (codes[i]) check_length(codes[i]);

    // Pause-IR and Pause-DR keep the shift; Capture straight to Exit1 shifts nothing, and an
    // instruction update with nothing shifted loads the captured 0101 (FMAP_READ)
    begin
      bit [255:0] scanned;
      tap_op(TAP_PAUSE, (13 << 8) | IR_IDCODE, '0, scanned);
      if (scanned[31:0] != 32'h1d4e0001) fail($sformatf("IDCODE across Pause-DR reads %h", scanned[31:0]));
      tap_op(TAP_SKIP, 0, '0, scanned);
      tap_op(TAP_SKIP, 1, '0, scanned);
      tap_idle(8);
      tap_dr(17, '0, value);
      if (value[16:0] != {model.fmap_sticky[0], model.fmap_count[0]})
        fail($sformatf("an empty instruction scan did not select FMAP_READ, the register reads %h", value[16:0]));
    end

    // With the SRAM models of tests/cases, the first BIST finds a cell stuck at 1 at
    // address 511 in half of the SRAMs and the second a cell stuck at 0 at address 0 in
    // the others. Each half has SRAMs in every channel and in the log, so every fail bit
    // sets once and clears at the next start (the second half at the BIST below).
    if (sram_faults) begin
      bist_with_faults(SRAM_STUCK_SET, "at address 511");
      bist_with_faults(~SRAM_STUCK_SET, "at address 0");
    end

    // fail map and CLEAR
    open_banks(4'hf, 0, 1, 'hb00);
    fill_bursts(4'hf, 0, 0, 16);
    // read n fails the lines l with (l + c) mod 4 <= n, so counts 1 to 4 land on every line
    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < 4; c++) begin
        logic [255:0] data_xor = '0;
        for (int line = 0; line < 16; line++)
          if ((line + c) % 4 <= n) data_xor[16 * ((line + n) % 16) + line] = 1;
        arm(c, 0, data_xor, '0, -1);
        issue_read(c, 0, n << 4, 0, 2);
      end
      tick(12);
    end
    settle(20);
    for (int line = 0; line < 64; line++) check_fmap(line, "fail map");
    if (model.fmap_count[16 + 3] != 4 || model.fmap_count[16 + 2] != 1)
      fail("the fail map model does not hold the counts the reads were meant to give");

    // one channel failing at a time beside clean reads on the other three, so
    // that no other channel's record shares the edge of a miscompare
    begin
      bit [15:0] earlier [4];
      for (int c = 0; c < 4; c++) earlier[c] = model.fmap_count[16 * c + 9];
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 4; c++) begin
          if (c == n) flip(c, 0, 6, 9);
          issue_read(c, 0, 'h050, 0, 2);
        end
        tick(12);
      end
      settle(20);
      for (int c = 0; c < 4; c++) begin
        if (model.fmap_count[16 * c + 9] != earlier[c] + 1)
          fail($sformatf("the fail map model did not count line %0d once more", 16 * c + 9));
        check_fmap(16 * c + 9, "fail map, one channel failing");
      end
    end

    // drops, then CLEAR
    for (int c = 0; c < 4; c++) stim.drain_mode[c] = LOSSY;
    ready_percent = 0;
    illegal_stream(4'b0011, 30);
    settle(20);
    drain_all();
    check_status("before CLEAR", 0);
    tap_write(IR_CLEAR, 1);
    tap_idle(4);
    for (int c = 0; c < 4; c++) stim.lost[c] = 0;
    check_status("after CLEAR", 0);
    for (int line = 0; line < 64; line += 9) check_fmap(line, "fail map after CLEAR");
    for (int c = 0; c < 4; c++) stim.drain_mode[c] = STRICT;

    // BIST started in mid-traffic with records waiting and the drain running
    ready_percent = 10;
    illegal_stream(4'b1111, 80, 4);
    settle(30);
    traffic_on = 1;
    fork
      begin
        int n = 0;
        while (traffic_on) begin
          for (int c = 0; c < 4; c++) begin
            if (n % 14 < 4) issue_write(c, CMD_WR, 0, (n % 16) << 4, 0, 0, random512(), '0);
            if (n % 14 >= 7 && n % 14 < 11) issue_read(c, 0, ((n + 5) % 16) << 4, 0, 0);
          end
          n++;
          tick();
        end
      end
      begin
        // the word on offer may be withdrawn when BIST takes the log
        hold_exempt = 1;
        tap_write(IR_BIST_RUN, 1);
        traffic_on = 0;
        start_edge = edge_count;
        stim.forget_waiting_records();
      end
    join
    busy_seen = 0;
    trst_done = 0;
    done_edge = 0;
    while (done_edge == 0) begin
      tap_read(IR_BIST_STATUS, value);
      if (value[1:0] == 2'b01) begin
        if (!busy_seen) begin
          // a packet while BIST holds the channels is ignored
          drain_forbidden = 1;
          void'(cfg(4'hf, REG_T_RCD, 12));
          tick();
        end
        busy_seen = 1;
      end else if (value[1:0] == 2'b10) begin
        done_edge = edge_count;
      end else begin
        fail($sformatf("BIST status reads %b", value[22:0]));
      end

      // trst_n resets the port only, and the run goes on
      if (busy_seen && done_edge == 0 && !trst_done && edge_count - start_edge > 1500) begin
        trst_done = 1;
        @(negedge tck);
        trst_n = 0;
        tap_idle(2);
        trst_n = 1;
        tap_idle(5);
        tap_dr(32, '0, value);
        if (value[31:0] != 32'h1d4e0001) fail("IDCODE after trst_n during BIST");
      end
      if (edge_count - start_edge > 6400) fail("BIST did not end within 6,000 cycles");
    end
    drain_forbidden = 0;
    if (!busy_seen) fail("BIST was never seen busy");
    if (value[22:0] != 23'b110) fail($sformatf("BIST status reads %b after the run", value[22:0]));
    $display("BIST done %0d core cycles after BIST_RUN", done_edge - start_edge);
    if (!model.bist_done) fail("the model's BIST has not finished");
    stim.purge_optional();
    hold_exempt = 0;

    // the log and shadow are empty; the compared counts move by the reads in flight only
    ready_percent = 100;
    check_status("after BIST", 0);
    tap_read(IR_COMPARED, value);
    for (int c = 0; c < 4; c++) begin
      int delta = value[32*c +: 32] - model.channel[c].compared;
      if (delta < 0 || delta > 8) fail($sformatf("channel %0d compared %0d bursts around BIST", c, delta));
      model.channel[c].compared = value[32*c +: 32];
    end
    for (int c = 0; c < 4; c++) issue_read(c, 0, 'h010, 0, 2);
    tick();
    for (int c = 0; c < 4; c++) issue_read(c, 0, 'h020, 0, 2);
    tick(20);

    // traffic resumes after PREA with no false fail, and t_rcd is still 17
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick(6);
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 1, 'hc10, 0, 0, 0);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_RD, 1, 0, 0, 0, 4);
    tick();
    expect_all(4'hf, 10, "RD 12 clocks after ACT, t_rcd written during BIST");
    tick(6);
    open_banks(4'hf, 0, 1, 'hc00);
    fill_bursts(4'hf, 0, 0, 16);
    read_stream(4'hf, 0, 60, 0, 2);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 1, 1);
      issue_read(c, 0, 'h030, 0, 2);
    end
    tick(20);
    reports_after_release();
  endtask

  // Channel 2 only: banks refreshed 300 cycles apart and ref_limit set so that they fall
  // overdue 1,500 to 3,600 cycles into BIST. The reports wait for the release at H+5192
  // and leave on consecutive edges from H+5191, sampled from H+5195, and all eight are
  // logged, since the log takes records again at the release. A REFAB at the release
  // leaves the seven reports that still wait.
  task automatic reports_after_release();
    longint     hold;
    longint     first_refresh;
    longint     released;
    bit [127:0] status;
    ready_percent = 100;
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick(6);
    drain_all();
    clear_counts();
    for (int b = 0; b < 8; b++) begin
      if (b == 0) first_refresh = next_edge();
      else wait_edge(first_refresh + 300 * b);
      issue(2, CMD_REFPB, b, 0, 0, 0, 0);
      tick();
      expect_rule(2, 0, "staggered REFPB before BIST");
    end
    park_bist();
    hold = plan_bist(40);
    void'(cfg(4'b0100, REG_REF_LIMIT, int'(hold + 1500 - first_refresh)));
    tick();
    released = hold + model.BIST_CYCLES;
    for (int b = 0; b < 8; b++) begin
      stim.require_record(2, released + 3 + b, '1, stim.overdue_fields(b),
                          $sformatf("bank %0d overdue during BIST", b));
      stim.sof_demand[released + 4 + b] = 1;
    end
    stim.sof_demand[released + 12] = 0;
    fork
      fire_bist();
      hold_drain(hold);
    join
    fork
      wait_bist(hold);
      begin
        wait_edge(released);
        issue(2, CMD_REFAB, 0, 0, 0, 0, 0);
        tick();
        expect_rule(2, 0, "REFAB at the release");
      end
    join
    drain_all();
    stim.settle_required();
    tap_read(IR_STATUS, status);
    for (int c = 0; c < 4; c++) expect_drops(status, c, 0, "reports that waited through BIST");
    check_status("after the reports that waited through BIST", 0);
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
  endtask

  // ============================================================
  // Run: shadow
  // ============================================================

  task automatic run_shadow();
    logic [511:0] data;
    logic [63:0]  mask;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    void'(cfg(4'hf, REG_T_WTR, 0));
    tick();
    open_banks(4'hf, 0, 4, 'hd00);

    // reads of unwritten bursts and of a burst only masked-written are not compared
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 3, 3);
      issue_read(c, 0, 'h000, 0, 2);
    end
    tick(4);
    for (int c = 0; c < 4; c++) issue_write(c, CMD_MWR, 0, 'h010, 0, 0, random512(), 64'h0000ffff_0000ffff);
    tick(4);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 0, 0);
      issue_read(c, 0, 'h010, 0, 2);
    end
    tick(14);

    // a full write, a masked write over it, then the read in the next legal cycle
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 0, 'h020, 0, 0, random512(), '0);
    tick(4);
    for (int c = 0; c < 4; c++) issue_write(c, CMD_MWR, 0, 'h020, 0, 0, random512(), {32'h0, 32'h5a5a_0ff0});
    tick();
    for (int c = 0; c < 4; c++) issue_read(c, 0, 'h024, 0, 0);
    tick();
    expect_all(4'hf, 0, "RD right after MWR with t_wtr 0");
    tick(14);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 9, 8 + c);
      issue_read(c, 0, 'h020, 0, 3);
    end
    tick(14);

    // BL32 write, its second half from the next cycle under another command, read two cycles on
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 1, 'h040, 1, 0, random512(), '0);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 5, 'hd55, 0, 0, 0);
    tick();
    for (int c = 0; c < 4; c++) begin
      flip(c, 1, 14, c);
      issue_read(c, 1, 'h058, 1, 0);
    end
    tick();
    expect_all(4'hf, 0, "BL32 read two cycles after a BL32 write");
    tick(16);
    for (int c = 0; c < 4; c++) issue_write(c, CMD_MWR, 1, 'h040, 1, 0, random512(), '0);
    tick(2);
    for (int c = 0; c < 4; c++) issue_write(c, CMD_MWR, 1, 'h040, 1, 0, random512(), random64());
    tick(4);
    for (int c = 0; c < 4; c++) issue_read(c, 1, 'h040, 1, 4);
    tick(16);

    // a write in the cycle after a read is illegal and leaves the shadow alone
    for (int c = 0; c < 4; c++) issue_read(c, 2, 'h000, 0, 0);
    tick();
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 0, 'h020, 0, 0, random512(), '0);
    tick();
    expect_all(4'hf, 13, "WR right after RD");
    tick(6);
    for (int c = 0; c < 4; c++) issue_read(c, 0, 'h020, 0, 1);
    tick(14);

    // ACT clears its own bank only
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 2, 'h030, 0, 0, random512(), '0);
    tick();
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 3, 'h030, 0, 0, random512(), '0);
    tick(6);
    for (int c = 0; c < 4; c++) issue(c, CMD_PRE, 2, 0, 0, 0, 0);
    tick(3);
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 2, 'hd00 + c, 0, 0, 0);
    tick(4);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 4, 4);
      issue_read(c, 2, 'h030, 0, 2);
    end
    tick();
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 4, 5);
      issue_read(c, 3, 'h030, 0, 2);
    end
    tick(14);
    for (int c = 0; c < 4; c++)
      expect_record(c, '1, stim.miscompare_fields(3, 'hd00 + c, 3, 0, 0, 16'h0010, 16'h0020, 2'b00, 0),
                    "read of the bank that kept its bursts");

    // an ACT in the cycle after a BL32 write to its bank leaves both halves unknown
    for (int c = 0; c < 4; c++) issue_write(c, CMD_WR, 2, 'h060, 1, 0, random512(), '0);
    tick();
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 2, 'hd22, 0, 0, 0);
    tick();
    expect_all(4'hf, 2, "ACT after a BL32 write to its bank");
    tick(4);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 2, 9);
      flip(c, 1, 2, 9);
      issue_read(c, 2, 'h060, 1, 2);
    end
    tick(16);

    // an ACT to an open bank is illegal and still clears it
    for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 3, 'hd33, 0, 0, 0);
    tick();
    expect_all(4'hf, 2, "ACT to an open bank");
    tick(4);
    for (int c = 0; c < 4; c++) begin
      flip(c, 0, 4, 6);
      issue_read(c, 3, 'h030, 0, 2);
    end
    tick(14);
    commands_at_hold();
  endtask

  // Commands and compares on the edges before the BIST hold take full effect and give
  // their records, which reach the top after the log has stopped and are dropped and
  // counted: an illegal ACT at H-2 (channel 0) and at H-1 (channel 1), and on every
  // channel a failing burst compared at H-1. A failing burst due at H and the ACTs
  // sampled at H are ignored.
  task automatic commands_at_hold();
    longint      hold;
    bit [127:0]  previous;
    bit [127:0]  value;
    logic [93:0] bits;
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick(6);
    open_banks(4'hf, 3, 1, 'h3300);
    fill_bursts(4'hf, 3, 0, 2);
    drain_all();
    clear_counts();
    tap_read(IR_COMPARED, previous);
    park_bist();
    hold = plan_bist(60);
    fork
      fire_bist();
      begin
        wait_edge(hold - 4);
        for (int c = 0; c < 4; c++) begin
          flip(c, 0, 2, c + 4);
          issue_read(c, 3, 'h000, 0, 0);
        end
        tick();
        for (int c = 0; c < 4; c++) begin
          flip(c, 0, 5, c + 8);
          issue_read(c, 3, 'h010, 0, 0);
        end
        tick();
        issue(0, CMD_ACT, 3, 'h3a00, 0, 0, 2);
        tick();
        expect_rule(0, 2, "ACT two edges before the hold");
        issue(1, CMD_ACT, 3, 'h3b01, 0, 0, 5);
        tick();
        expect_rule(1, 2, "ACT one edge before the hold");
        for (int c = 0; c < 4; c++) issue(c, CMD_ACT, 5, 'h3c00, 0, 0, 0);
        tick();
        wait_edge(hold + 4);
        bits = stim.illegal_fields(CMD_ACT, 3, 2, 2, 0);
        expect_model_record(0, hold + 2, bits, "ACT two edges before the hold");
        for (int c = 0; c < 4; c++) begin
          bits = stim.miscompare_fields(3, 'h3300 + c, 0, 0, 0, 16'h0004, 16'(1 << (c + 4)), 2'b00, 0);
          if (c == 1) bits |= stim.illegal_fields(CMD_ACT, 3, 2, 5, 0);
          expect_model_record(c, hold + 3, bits, "burst compared one edge before the hold");
        end
        stim.sof_demand[hold + 3] = 1;
        stim.sof_demand[hold + 4] = 1;
        stim.sof_demand[hold + 5] = 0;
        hold_drain(hold);
      end
    join
    wait_bist(hold);
    drain_all();
    tap_read(IR_STATUS, value);
    for (int c = 0; c < 4; c++) expect_drops(value, c, c == 0 ? 2 : 1, "records of the edges before the hold");
    check_status("after the commands at the hold", 0);
    tap_read(IR_COMPARED, value);
    for (int c = 0; c < 4; c++)
      if (value[32*c +: 32] - previous[32*c +: 32] != 1)
        fail($sformatf("channel %0d compared %0d bursts around the hold, one was due before it", c,
                       value[32*c +: 32] - previous[32*c +: 32]));
    check_compared("after the commands at the hold");
    for (int c = 0; c < 4; c++) begin
      check_fmap(16 * c + c + 4, "line of the burst compared before the hold");
      check_fmap(16 * c + c + 8, "line of the burst due at the hold");
      if (model.fmap_count[16 * c + c + 4] != 1 || model.fmap_count[16 * c + c + 8] != 0)
        fail("the model's fail map does not count the burst before the hold alone");
    end

    // after the release: bank 5 stayed closed, and bank 3 holds the row of the ACT at the hold
    for (int c = 0; c < 4; c++) begin
      stim.require_record(c, next_edge() + 4, '1, stim.illegal_fields(CMD_RD, 5, 3, 1, 'h020),
                          "RD of the bank whose ACT came at the hold");
      issue_read(c, 5, 'h020, 0, 1);
    end
    tick(5);
    for (int c = 0; c < 2; c++) issue_write(c, CMD_WR, 3, 'h040, 0, 0, random512(), '0);
    tick(6);
    for (int c = 0; c < 2; c++) begin
      longint n = (stim.arrival(c, next_edge(), 2) + 15) / 16;
      stim.require_record(c, n + 4, '1,
                          stim.miscompare_fields(3, c == 0 ? 'h3a00 : 'h3b01, 4, 0, 0, 16'h0002, 16'h0100, 2'b00, 0),
                          "read of the row opened before the hold");
      flip(c, 0, 1, 8);
      issue_read(c, 3, 'h040, 0, 2);
    end
    tick(14);
    drain_all();
    stim.settle_required();
  endtask

  // ============================================================
  // Run: refresh
  // ============================================================

  // a command at its earliest time on every channel, or one clock before it
  task automatic refresh_at(input int cmd, input int bank, input bit early, output bit placed_early);
    longint t = model.channel[0].earliest(cmd, bank);
    placed_early = 0;
    if (t < now_time() + 8) begin
      t = now_time() + 8;
    end else if (early) begin
      t = t - 1;
      placed_early = 1;
    end
    wait_edge(t >>> 3);
    for (int c = 0; c < 4; c++) issue(c, cmd, bank, 'he00 + bank, 0, 0, int'(t & 7));
    tick();
    if (placed_early)
      for (int c = 0; c < 4; c++)
        if (!model.channel[c].last_illegal) fail("a command one clock early was taken as legal");
    if (!placed_early) expect_all(4'hf, 0, "command at its earliest time");
  endtask

  task automatic run_refresh();
    longint base;
    longint finish_time;
    longint long_start;
    longint last_refab;
    int     formed_before [4];
    int     iteration;
    bit     early;
    bit     overdue_checked;
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();

    // refresh against bank state
    open_banks(4'hf, 2, 1, 'he00);
    for (int c = 0; c < 4; c++) issue(c, CMD_REFPB, 2, 0, 0, 0, 0);
    tick();
    expect_all(4'hf, 4, "REFPB to an open bank");
    tick(20);
    for (int c = 0; c < 4; c++) issue(c, CMD_REFAB, 0, 0, 0, 0, 0);
    tick();
    expect_all(4'hf, 5, "REFAB with a bank open");
    tick(40);
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick(40);

    // overdue report, one bank at a time, then once more after a refresh
    refresh_at(CMD_REFAB, 0, 0, early);
    base = edge_count;
    void'(cfg(4'hf, REG_REF_LIMIT, 150));
    tick();
    for (int c = 0; c < 4; c++) formed_before[c] = model.channel[c].formed;
    for (int b = 0; b < 8; b++) begin
      wait_edge(base + 40 + 12 * b);
      for (int c = 0; c < 4; c++) issue(c, CMD_REFPB, b, 0, 0, 0, 0);
      tick();
      expect_all(4'hf, 0, "staggered REFPB");
    end
    wait_edge(base + 40 + 84 + 150 + 200);
    for (int c = 0; c < 4; c++)
      if (model.channel[c].formed - formed_before[c] != 8)
        fail($sformatf("channel %0d: %0d overdue records, one per bank expected", c,
                       model.channel[c].formed - formed_before[c]));
    refresh_at(CMD_REFPB, 0, 0, early);
    tick(160);
    for (int c = 0; c < 4; c++)
      expect_record(c, '1, 94'(1 << EV_OVERDUE), "bank 0 overdue again after its refresh");
    refresh_at(CMD_REFAB, 0, 0, early);
    void'(cfg(4'hf, REG_REF_LIMIT, 3000));
    tick(60);

    // long run of refreshes and activates with boundaries met and broken, far past a
    // 17-bit time; bank 7 sees only REFAB, so it falls overdue once when they stop
    long_start  = now_time();
    finish_time = long_start + 150000;
    last_refab  = edge_count;
    iteration   = 0;
    overdue_checked = 0;
    while (now_time() < finish_time) begin
      int  bank     = iteration % 7;
      bit  try      = (iteration % 5 == 4);
      bit  quiet    = (next_edge() > last_refab + 2900 && next_edge() < last_refab + 3200);
      if (now_time() < long_start + 8 * 2700) begin
        refresh_at(CMD_REFAB, 0, try && now_time() < long_start + 8 * 2500, early);
        last_refab = edge_count;
      end else if (!overdue_checked && next_edge() > last_refab + 3100) begin
        overdue_checked = 1;
        for (int c = 0; c < 4; c++)
          expect_record(c, '1, 94'(1 << EV_OVERDUE) | (94'(7) << 72), "bank 7 overdue in the long run");
      end
      refresh_at(CMD_ACT, bank, try && !quiet, early);
      refresh_at(CMD_PRE, bank, 0, early);
      refresh_at(CMD_REFPB, bank, try && !quiet, early);
      refresh_at(CMD_REFPB, (bank + 1) % 7, 0, early);
      iteration++;
    end
    if (!overdue_checked) fail("the long run ended before bank 7 fell overdue");
    $display("refresh: %0d iterations over %0d device clocks", iteration, now_time() - long_start);
    overdue_at_hold();
  endtask

  // Channel 0 only: REFAB 70 edges before the hold with ref_limit 62, so banks 0 to 7 fall
  // due at H-8 to H-1. Bank 6 is taken at H-2, the last report before the hold, and its
  // record is sampled at H+2, where the log is already stopped, so it is dropped and
  // counted. Bank 7 waits and is logged after the release. Banks 2 to 5 are dropped too,
  // and banks 0 and 1 reach the log, which BIST empties.
  task automatic overdue_at_hold();
    longint     hold;
    bit [127:0] status;
    for (int c = 0; c < 4; c++) issue(c, CMD_PREA, 0, 0, 0, 0, 0);
    tick();
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick(40);
    drain_all();
    clear_counts();
    park_bist();
    hold = plan_bist(420);
    stim.require_record(0, hold + model.BIST_CYCLES + 3, '1, stim.overdue_fields(7),
                        "bank 7 overdue, waiting through BIST");
    fork
      fire_bist();
      begin
        // the reports that ref_limit 62 gives at once are drained long before BIST
        wait_edge(hold - 400);
        void'(cfg(4'b0001, REG_REF_LIMIT, 62));
        tick();
        wait_edge(hold - 70);
        issue(0, CMD_REFAB, 0, 0, 0, 0, 0);
        tick();
        expect_rule(0, 0, "REFAB 70 edges before the hold");
        wait_edge(hold + 3);
        expect_model_record(0, hold + 2, stim.overdue_fields(6), "bank 6 overdue, taken before the hold");
        stim.sof_demand[hold + 3] = 1;
        stim.sof_demand[hold + 4] = 0;
        hold_drain(hold);
      end
    join
    wait_bist(hold);
    drain_all();
    stim.settle_required();
    tap_read(IR_STATUS, status);
    expect_drops(status, 0, 5, "reports of banks 2 to 6 at the hold");
    for (int c = 1; c < 4; c++) expect_drops(status, c, 0, "reports at the hold");
    check_status("after the reports at the hold", 0);
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
  endtask

  // ============================================================
  // Run: random mixed traffic
  // ============================================================

  task automatic run_random();
    void'(cfg(4'hf, REG_REF_LIMIT, 16'hffff));
    tick();
    // several channels may fail in one cycle, so the log may drop and count
    for (int c = 0; c < 4; c++) stim.drain_mode[c] = LOSSY;
    ready_percent = 100;
    stim.idle_noise = 1;
    for (int n = 0; n < 3000; n++) begin
      stim.random_cycle(n);
      tick();
    end
    stim.idle_noise = 0;
  endtask

  // ------------------------------------------------------------
  // Main
  // ------------------------------------------------------------

  initial begin
    edge_count         = 0;
    edge_time          = 0;
    edge_period        = 0;
    tck_fall           = 0;
    host_edges         = 0;
    sof_checking       = 0;
    sof_quiet_until    = -1;
    drain_forbidden    = 0;
    drain_allowed_edge = 0;
    hold_exempt        = 0;
    hold_pending       = 0;
    hold_data          = '0;
    ready_percent      = 30;
    drain_ready        = 0;
    traffic_on         = 0;
    tap_busy           = 0;
    fmap_selected      = -1;
    core_rst_n         = 1;
    host_rst_n         = 1;
    trst_n             = 1;
    scan_en            = 0;
    scan_mode          = 0;
    scan_in            = '0;
    for (int c = 0; c < 4; c++) begin
      pat_valid[c] = 0;
      pat_cmd[c]   = 0;
      pat_stamp[c] = 0;
      pat_bank[c]  = 0;
      pat_row[c]   = 0;
      pat_col[c]   = 0;
      pat_bl32[c]  = 0;
      pat_wdata[c] = '0;
      pat_wmask[c] = '0;
      frm_data[c]  = '0;
      frm_dbi[c]   = '0;
      frm_valid[c] = 1;
    end
    for (int i = 0; i < EDGE_LIMIT; i++) sof_seen[i] = 0;
    wait (started);
    #0.2;
    for (int c = 0; c < 4; c++) stim.channel[c] = model.channel[c];

    power_up();
    sof_checking = 1;
    case (test_name)
      "workload":   run_workload();
      "timing_rules": run_timing();
      "compare":    run_compare();
      "config":     run_config();
      "queue":      run_queue();
      "log":        run_log();
      "reset_core": run_core_reset();
      "reset_host": run_host_reset();
      "tap_bist":   run_tap_bist();
      "shadow":     run_shadow();
      "refresh":    run_refresh();
      "random":     run_random();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
    finish_test();
  end

  // watchdog
  initial begin
    #5ms;
    fail("watchdog: the run did not finish");
  end

endmodule

// ============================================================
// dxe_model.sv    Reference model of the compare engine
// ============================================================

`timescale 1ns/1ps

package dxe_model_pkg;

  // ------------------------------------------------------------
  // Command codes
  // ------------------------------------------------------------

  localparam int CMD_NOP   = 0;
  localparam int CMD_ACT   = 1;
  localparam int CMD_RD    = 2;
  localparam int CMD_WR    = 3;
  localparam int CMD_MWR   = 4;
  localparam int CMD_PRE   = 5;
  localparam int CMD_PREA  = 6;
  localparam int CMD_REFPB = 7;
  localparam int CMD_REFAB = 8;
  localparam int CMD_CFG   = 9;

  // ------------------------------------------------------------
  // Channel registers
  // ------------------------------------------------------------

  localparam int REG_T_RCD     = 'h00;
  localparam int REG_T_RP      = 'h01;
  localparam int REG_T_RPAB    = 'h02;
  localparam int REG_T_RAS     = 'h03;
  localparam int REG_T_RRD     = 'h04;
  localparam int REG_T_FAW     = 'h05;
  localparam int REG_T_CCD     = 'h06;
  localparam int REG_T_RTW     = 'h07;
  localparam int REG_T_WTR     = 'h08;
  localparam int REG_T_RTP     = 'h09;
  localparam int REG_T_WR      = 'h0a;
  localparam int REG_T_RFCAB   = 'h0b;
  localparam int REG_T_RFCPB   = 'h0c;
  localparam int REG_T_PBR2PBR = 'h0d;
  localparam int REG_T_RL      = 'h0e;
  localparam int REG_T_DQSCK   = 'h0f;
  localparam int REG_REF_LIMIT = 'h10;
  localparam int REG_CONTROL   = 'h11;
  localparam int REG_DQ_MASK   = 'h12;
  localparam int REG_COUNT     = 19;

  localparam int unsigned REG_RESET [REG_COUNT] = '{
    17, 17, 20, 40, 10, 38, 0, 18, 21, 0, 28, 262, 131, 84, 22, 0, 4100, 'h7, 0};
  localparam int REG_WIDTH [REG_COUNT] = '{
    10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 6, 4, 16, 4, 16};

  // ------------------------------------------------------------
  // Timing table columns, one per checked command type
  // ------------------------------------------------------------

  localparam int COL_ACT   = 0;
  localparam int COL_RD    = 1;
  localparam int COL_WR    = 2;
  localparam int COL_PRE   = 3;
  localparam int COL_REFPB = 4;
  localparam int COL_REFAB = 5;

  localparam longint LONG_AGO = -(64'sd1 <<< 40);

  // ------------------------------------------------------------
  // Record fields
  // ------------------------------------------------------------

  localparam int EV_MISCOMPARE = 0;
  localparam int EV_ILLEGAL    = 1;
  localparam int EV_OVERFLOW   = 2;
  localparam int EV_CFG        = 3;
  localparam int EV_OVERDUE    = 4;

  // an expected burst in the arrival queue
  typedef struct {
    longint       issue_edge;
    int           half;
    bit           bl32;
    bit           known;
    logic [255:0] data;
    bit           dbi_en;
    logic [15:0]  dq_mask;
    longint       first_beat;
    int           bank;
    int           row;
    int           burst;
    logic [15:0]  fail_beats;
    logic [15:0]  fail_dq;
    logic [1:0]   fail_dbi;
    bit           nodata;
  } burst_t;

  // a channel record as the top samples it
  typedef struct {
    logic [93:0]  bits;
    int unsigned  rule_ok;
    longint       sample_edge;
    longint       edge_min;
    longint       edge_max;
    bit           stop;
    bit           optional;
    bit           logged;
    bit           dropped;
  } record_t;

  function automatic int popcount8(logic [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  // ============================================================
  // Channel model
  // ============================================================

  typedef struct {
    longint enter_edge;
    longint issue_edge;
    int     half;
    longint compare_edge;
  } hold_t;

  class channel_model;

    int           index;
    int           aq_depth;
    int           a_max;

    int unsigned  regs [REG_COUNT];
    longint       cfg_edge [$];
    int           cfg_addr [$];
    int unsigned  cfg_data [$];

    // timing table: per bank for ACT, RD, WR, PRE and REFPB, one entry for REFAB
    bit           bank_open [8];
    int           bank_row [8];
    longint       entry [8][5];
    int           entry_rule [8][5];
    longint       refab_entry;
    int           refab_rule;

    // end of the four-activate window of each of the last four activations
    // (ACT or REFPB), with the t_faw in force when each was sampled
    longint       act_window [$];

    // constraints of the command being processed
    longint       offer [8][6];
    int           offer_rule [8][6];
    bit           offered [8][6];
    longint       offer_limit;

    logic [255:0] shadow [512];
    bit [511:0]   valid;
    bit           second_pending;
    int           second_addr;
    bit           second_masked;

    burst_t       queue [$];
    logic [255:0] last_data;
    logic [31:0]  last_dbi;
    bit           last_valid;
    hold_t        holds [$];
    int           busy_most;

    longint       refresh_edge [8];
    bit           expired [8];
    bit           pending [8];
    bit [31:0]    compared;

    // records under construction, by the edge at which the top samples them
    record_t      drafts [longint];

    record_t      expected [$];
    record_t      to_merge [$];
    record_t      newest;
    int           formed;

    // verdict of the last command, read by directed tests
    bit           last_illegal;
    int unsigned  last_rule_ok;

    // core edges at which BIST holds the channel
    longint       hold_from;
    longint       hold_until;

    function new(int index, int aq_depth);
      this.index    = index;
      this.aq_depth = aq_depth;
      this.a_max    = 16 * (aq_depth + 3);
      for (int i = 0; i < 512; i++) shadow[i] = '0;
      formed = 0;
      reset(0);
    endfunction

    // ------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------

    function void reset(longint base_edge);
      for (int i = 0; i < REG_COUNT; i++) regs[i] = REG_RESET[i];
      cfg_edge.delete();
      cfg_addr.delete();
      cfg_data.delete();
      for (int b = 0; b < 8; b++) begin
        bank_open[b]    = 0;
        bank_row[b]     = 0;
        refresh_edge[b] = base_edge - 2;
        expired[b]      = 0;
        pending[b]      = 0;
        for (int c = 0; c < 5; c++) begin
          entry[b][c]      = LONG_AGO;
          entry_rule[b][c] = 0;
        end
      end
      refab_entry    = LONG_AGO;
      refab_rule     = 0;
      act_window.delete();
      valid          = '0;
      second_pending = 0;
      queue.delete();
      holds.delete();
      busy_most      = 0;
      last_data      = '0;
      last_dbi       = '0;
      last_valid     = 1;
      compared       = 0;
      drafts.delete();
      to_merge.delete();
      for (int i = 0; i < expected.size(); i++) expected[i].optional = 1;
      last_illegal   = 0;
      last_rule_ok   = 0;
      hold_from      = 0;
      hold_until     = 0;
    endfunction

    function bit held(longint k);
      return k >= hold_from && k < hold_until;
    endfunction

    function bit dbi_enabled();
      return regs[REG_CONTROL][0];
    endfunction

    function bit stop_enabled();
      return regs[REG_CONTROL][1];
    endfunction

    function bit burst32(bit pat_bl32);
      return regs[REG_CONTROL][3] || (regs[REG_CONTROL][2] && pat_bl32);
    endfunction

    // ------------------------------------------------------------
    // Events
    // ------------------------------------------------------------

    function void add_event(longint sample_edge, logic [93:0] bits, int unsigned rule_ok,
                            longint edge_min, longint edge_max);
      record_t item;
      if (drafts.exists(sample_edge)) begin
        item = drafts[sample_edge];
      end else begin
        item.bits        = '0;
        item.rule_ok     = 0;
        item.sample_edge = sample_edge;
        item.edge_min    = edge_min;
        item.edge_max    = edge_max;
        item.stop        = stop_enabled();
        item.optional    = 0;
        item.logged      = 0;
        item.dropped     = 0;
      end
      item.bits    |= bits;
      item.rule_ok |= rule_ok;
      if (edge_min < item.edge_min) item.edge_min = edge_min;
      if (edge_max > item.edge_max) item.edge_max = edge_max;
      drafts[sample_edge] = item;
    endfunction

    // a record is complete once no later step can add to it
    function void flush(longint k);
      longint sample_edge;
      while (drafts.first(sample_edge) && sample_edge <= k + 2) begin
        record_t item = drafts[sample_edge];
        drafts.delete(sample_edge);
        newest = item;
        formed++;
        expected.push_back(item);
        to_merge.push_back(item);
      end
    endfunction

    // the merge's fate of a record, written into its expected copy
    function void mark(longint sample_edge, bit dropped);
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].sample_edge == sample_edge) begin
          if (dropped) expected[i].dropped = 1;
          else expected[i].logged = 1;
          return;
        end
    endfunction

    // ------------------------------------------------------------
    // Configuration writes
    // ------------------------------------------------------------

    function void post_write(longint effect_edge, int addr, int unsigned data);
      cfg_edge.push_back(effect_edge);
      cfg_addr.push_back(addr);
      cfg_data.push_back(data);
    endfunction

    function bit latency_covered(int unsigned t_rl, int unsigned t_dqsck);
      return (2 * t_rl + t_dqsck >= 33) && (2 * (7 + t_rl) + t_dqsck <= a_max);
    endfunction

    // A write applies at P+4, and a refused one is sampled by the top at P+6.
    // The partition takes the write at P+3, and a refusal taken there while
    // BIST holds the channel gives no record.
    function void apply_writes(longint k);
      while (cfg_edge.size() > 0 && cfg_edge[0] <= k) begin
        int          addr = cfg_addr.pop_front();
        int unsigned data = cfg_data.pop_front();
        void'(cfg_edge.pop_front());
        if (addr < REG_COUNT) begin
          int unsigned value   = data & ((1 << REG_WIDTH[addr]) - 1);
          int unsigned t_rl    = (addr == REG_T_RL)    ? value : regs[REG_T_RL];
          int unsigned t_dqsck = (addr == REG_T_DQSCK) ? value : regs[REG_T_DQSCK];
          if ((addr == REG_T_RL || addr == REG_T_DQSCK) && !latency_covered(t_rl, t_dqsck)) begin
            logic [93:0] bits = '0;
            bits[EV_CFG] = 1;
            bits[93:89]  = addr[4:0];
            if (!held(k - 1)) add_event(k + 2, bits, 0, k + 2, k + 2);
          end else begin
            regs[addr] = value;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------
    // Timing table
    // ------------------------------------------------------------

    // column 5 stands for the channel-wide REFAB entry, whatever the bank
    function void propose(int bank, int column, longint value, int rule);
      if (column == 5) bank = 0;
      if (value > offer_limit) value = offer_limit;
      if (!offered[bank][column] || value > offer[bank][column] ||
          (value == offer[bank][column] && rule < offer_rule[bank][column])) begin
        offer[bank][column]      = value;
        offer_rule[bank][column] = rule;
        offered[bank][column]    = 1;
      end
    endfunction

    function void propose_all_banks(int column, longint value, int rule);
      for (int b = 0; b < 8; b++) propose(b, column, value, rule);
    endfunction

    // an entry takes a new constraint only when it ends strictly later
    function void commit();
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 5; c++)
          if (offered[b][c] && offer[b][c] > entry[b][c]) begin
            entry[b][c]      = offer[b][c];
            entry_rule[b][c] = offer_rule[b][c];
          end
      if (offered[0][5] && offer[0][5] > refab_entry) begin
        refab_entry = offer[0][5];
        refab_rule  = offer_rule[0][5];
      end
    endfunction

    // An ACT and a REFPB are both bank activations. Each holds the next
    // activation of another bank by t_rrd, except a REFPB after a REFPB, and
    // the fifth activation of every bank by the window of the first of four.
    function void activation(longint t, int bank, bit refresh);
      for (int b = 0; b < 8; b++)
        if (b != bank) begin
          propose(b, COL_ACT, t + regs[REG_T_RRD], 7);
          if (!refresh) propose(b, COL_REFPB, t + regs[REG_T_RRD], 7);
        end
      act_window.push_back(t + regs[REG_T_FAW]);
      if (act_window.size() > 4) void'(act_window.pop_front());
      if (act_window.size() == 4) begin
        propose_all_banks(COL_ACT, act_window[0], 8);
        propose_all_banks(COL_REFPB, act_window[0], 8);
      end
    endfunction

    // earliest legal time of a command, also used by stimulus generators
    function longint earliest(int cmd, int bank);
      longint value = LONG_AGO;
      case (cmd)
        CMD_ACT:          value = entry[bank][COL_ACT];
        CMD_RD:           value = entry[bank][COL_RD];
        CMD_WR, CMD_MWR:  value = entry[bank][COL_WR];
        CMD_PRE:          value = bank_open[bank] ? entry[bank][COL_PRE] : LONG_AGO;
        CMD_PREA:
          for (int b = 0; b < 8; b++)
            if (bank_open[b] && entry[b][COL_PRE] > value) value = entry[b][COL_PRE];
        CMD_REFPB:        value = entry[bank][COL_REFPB];
        CMD_REFAB:        value = refab_entry;
        default:          value = LONG_AGO;
      endcase
      return value;
    endfunction

    function bit any_open();
      for (int b = 0; b < 8; b++)
        if (bank_open[b]) return 1;
      return 0;
    endfunction

    // rule of the timing entry that a command at time t breaks, or 0
    function int timing_rule(int cmd, int bank, longint t);
      case (cmd)
        CMD_ACT:          return (t < entry[bank][COL_ACT]) ? entry_rule[bank][COL_ACT] : 0;
        CMD_RD:           return (t < entry[bank][COL_RD]) ? entry_rule[bank][COL_RD] : 0;
        CMD_WR, CMD_MWR:  return (t < entry[bank][COL_WR]) ? entry_rule[bank][COL_WR] : 0;
        CMD_PRE:          return (bank_open[bank] && t < entry[bank][COL_PRE]) ? entry_rule[bank][COL_PRE] : 0;
        CMD_PREA:
          for (int b = 0; b < 8; b++)
            if (bank_open[b] && t < entry[b][COL_PRE]) return entry_rule[b][COL_PRE];
        CMD_REFPB:        return (t < entry[bank][COL_REFPB]) ? entry_rule[bank][COL_REFPB] : 0;
        CMD_REFAB:        return (t < refab_entry) ? refab_rule : 0;
        default:          return 0;
      endcase
      return 0;
    endfunction

    // ------------------------------------------------------------
    // Shadow and arrival queue
    // ------------------------------------------------------------

    function void write_burst(int addr, logic [255:0] data, logic [31:0] mask, bit masked);
      if (!masked) begin
        shadow[addr] = data;
        valid[addr]  = 1;
      end else begin
        for (int j = 0; j < 32; j++)
          if (!mask[j]) shadow[addr][8*j +: 8] = data[8*j +: 8];
      end
    endfunction

    function void queue_read(longint k, int stamp, int bank, int col, bit bl32, int half);
      burst_t item;
      hold_t  hold;
      int     start = 4 * col[3:2];
      int     addr  = bl32 ? (bank * 64 + {col[9:5], col[4] ^ half[0]}) : (bank * 64 + col[9:4]);
      item.issue_edge = k;
      item.half       = half;
      item.bl32       = bl32;
      item.known      = valid[addr];
      for (int i = 0; i < 16; i++) item.data[16*i +: 16] = shadow[addr][16*((start + i) % 16) +: 16];
      item.dbi_en     = dbi_enabled();
      item.dq_mask    = regs[REG_DQ_MASK][15:0];
      item.first_beat = 16 * k + 2 * (stamp + regs[REG_T_RL]) + regs[REG_T_DQSCK] + 16 * half;
      item.bank       = bank;
      item.row        = bank_row[bank];
      item.burst      = addr % 64;
      item.fail_beats = '0;
      item.fail_dq    = '0;
      item.fail_dbi   = '0;
      item.nodata     = 0;
      queue.push_back(item);
      hold.enter_edge   = k + 5 + half;
      hold.issue_edge   = k;
      hold.half         = half;
      hold.compare_edge = -1;
      holds.push_back(hold);
    endfunction

    // ------------------------------------------------------------
    // Command
    // ------------------------------------------------------------

    function void command(longint k, int cmd, int stamp, int bank, int row, int col, bit pat_bl32,
                          logic [255:0] wdata, logic [31:0] wmask);
      longint       t     = 8 * k + stamp;
      bit           bl32  = burst32(pat_bl32);
      int           bt    = bl32 ? 16 : 8;
      int unsigned  state = 0;
      int           rule  = 0;
      bit           legal;
      int           addr;

      if (cmd == CMD_NOP || cmd == CMD_CFG) return;

      // state rules, then timing rules
      if (cmd >= 10) state |= 1 << 1;
      case (cmd)
        CMD_ACT:                  if (bank_open[bank]) state |= 1 << 2;
        CMD_RD, CMD_WR, CMD_MWR:  if (!bank_open[bank]) state |= 1 << 3;
        CMD_REFPB:                if (bank_open[bank]) state |= 1 << 4;
        CMD_REFAB:                if (any_open()) state |= 1 << 5;
        default: ;
      endcase
      if (cmd == CMD_RD && col[1:0] != 0) state |= 1 << 6;
      if ((cmd == CMD_WR || cmd == CMD_MWR) && (col[3:0] != 0 || (bl32 && col[4]))) state |= 1 << 6;
      if (state != 0) begin
        while (!state[rule]) rule++;
      end else begin
        rule = timing_rule(cmd, bank, t);
      end

      legal        = (rule == 0);
      last_illegal = !legal;
      last_rule_ok = legal ? 0 : (1 << rule);
      if (!legal) begin
        logic [93:0] bits = '0;
        bits[EV_ILLEGAL] = 1;
        bits[71:68]      = cmd[3:0];
        bits[74:72]      = bank[2:0];
        bits[79:75]      = rule[4:0];
        bits[82:80]      = stamp[2:0];
        bits[88:83]      = col[9:4];
        add_event(k + 4, bits, 1 << rule, k + 4, k + 4);
      end

      if (cmd >= 10) return;

      // table update, legal or not; entries reach at most 1,031 clocks past the cycle start
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 6; c++) offered[b][c] = 0;
      offer_limit = 8 * k + 1031;
      case (cmd)
        CMD_ACT: begin
          activation(t, bank, 0);
          propose(bank, COL_RD, t + regs[REG_T_RCD], 10);
          propose(bank, COL_WR, t + regs[REG_T_RCD], 10);
          propose(bank, COL_PRE, t + regs[REG_T_RAS], 11);
          bank_open[bank] = 1;
          bank_row[bank]  = row;
          valid[bank * 64 +: 64] = '0;
        end
        CMD_RD: begin
          propose_all_banks(COL_RD, t + bt + regs[REG_T_CCD], 12);
          propose_all_banks(COL_WR, t + bt + regs[REG_T_RTW], 13);
          propose(bank, COL_PRE, t + bt + regs[REG_T_RTP], 15);
        end
        CMD_WR, CMD_MWR: begin
          propose_all_banks(COL_WR, t + bt + regs[REG_T_CCD], 12);
          propose_all_banks(COL_RD, t + bt + regs[REG_T_WTR], 14);
          propose(bank, COL_PRE, t + bt + regs[REG_T_WR], 16);
        end
        CMD_PRE: begin
          if (bank_open[bank]) begin
            propose(bank, COL_ACT, t + regs[REG_T_RP], 9);
            propose(bank, COL_REFPB, t + regs[REG_T_RP], 9);
            propose(bank, 5, t + regs[REG_T_RP], 9);
            bank_open[bank] = 0;
          end
        end
        CMD_PREA: begin
          for (int b = 0; b < 8; b++)
            if (bank_open[b]) begin
              propose(b, COL_ACT, t + regs[REG_T_RPAB], 9);
              propose(b, COL_REFPB, t + regs[REG_T_RPAB], 9);
              propose(b, 5, t + regs[REG_T_RPAB], 9);
              bank_open[b] = 0;
            end
        end
        CMD_REFPB: begin
          activation(t, bank, 1);
          for (int c = 0; c < 6; c++) propose(bank, c, t + regs[REG_T_RFCPB], 17);
          propose_all_banks(COL_REFPB, t + regs[REG_T_PBR2PBR], 19);
          refresh_edge[bank] = k;
          expired[bank]      = 0;
        end
        CMD_REFAB: begin
          for (int c = 0; c < 6; c++) propose_all_banks(c, t + regs[REG_T_RFCAB], 18);
          for (int b = 0; b < 8; b++) begin
            refresh_edge[b] = k;
            expired[b]      = 0;
          end
        end
        default: ;
      endcase
      commit();

      if (!legal) return;

      // shadow and arrival queue
      case (cmd)
        CMD_WR, CMD_MWR: begin
          addr = bl32 ? (bank * 64 + {col[9:5], 1'b0}) : (bank * 64 + col[9:4]);
          write_burst(addr, wdata, wmask, cmd == CMD_MWR);
          if (bl32) begin
            second_pending = 1;
            second_addr    = addr + 1;
            second_masked  = (cmd == CMD_MWR);
          end
        end
        CMD_RD: begin
          queue_read(k, stamp, bank, col, bl32, 0);
          if (bl32) queue_read(k, stamp, bank, col, bl32, 1);
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------
    // Compare: one burst per edge in read order, from the frames
    // sampled at the edge before and at this edge
    // ------------------------------------------------------------

    function void compare(longint k, logic [255:0] fdata, logic [31:0] fdbi, bit fvalid);
      if (queue.size() > 0 && (queue[0].first_beat + 15) / 16 <= k) begin
        burst_t item = queue.pop_front();
        longint base = 16 * ((item.first_beat + 15) / 16 - 1);
        for (int beat = 0; beat < 16; beat++) begin
          longint      position  = item.first_beat + beat - base;
          bit          current   = (position >= 16);
          int          slot      = int'(position % 16);
          logic [15:0] expect16  = item.data[16*beat +: 16];
          logic [15:0] capture16 = current ? fdata[16*slot +: 16] : last_data[16*slot +: 16];
          logic [1:0]  dbi2      = current ? fdbi[2*slot +: 2] : last_dbi[2*slot +: 2];
          bit          present   = current ? fvalid : last_valid;
          logic [15:0] fails     = '0;
          logic [1:0]  dbi_bad   = '0;
          if (!present) begin
            fails       = ~item.dq_mask;
            item.nodata = 1;
          end else begin
            if (item.dbi_en) capture16 ^= {{8{dbi2[1]}}, {8{dbi2[0]}}};
            fails = (capture16 ^ expect16) & ~item.dq_mask;
            if (item.dbi_en)
              for (int j = 0; j < 2; j++)
                if (item.dq_mask[8*j +: 8] != 8'hff && dbi2[j] != (popcount8(expect16[8*j +: 8]) > 4))
                  dbi_bad[j] = 1;
          end
          if (fails != 0 || dbi_bad != 0) item.fail_beats[beat] = 1;
          item.fail_dq  |= fails;
          item.fail_dbi |= dbi_bad;
        end
        foreach (holds[i])
          if (holds[i].issue_edge == item.issue_edge && holds[i].half == item.half) holds[i].compare_edge = k;
        if (item.known) begin
          compared++;
          if (item.fail_beats != 0) begin
            logic [93:0] bits = '0;
            bits[EV_MISCOMPARE] = 1;
            bits[7:5]   = item.bank[2:0];
            bits[24:8]  = item.row[16:0];
            bits[30:25] = item.burst[5:0];
            bits[31]    = item.half[0];
            bits[32]    = item.bl32;
            bits[48:33] = item.fail_beats;
            bits[64:49] = item.fail_dq;
            bits[66:65] = item.fail_dbi;
            bits[67]    = item.nodata;
            add_event(k + 4, bits, 0, k + 4, k + 4);
          end
        end
      end
      last_data  = fdata;
      last_dbi   = fdbi;
      last_valid = fvalid;
    endfunction

    // an entry is busy from C+5 (C+6 for a second half) until two edges after
    // its compare, and a burst compared at C+3 never takes one
    function void count_busy(longint k);
      int busy = 0;
      int i    = 0;
      while (i < holds.size()) begin
        if (holds[i].compare_edge >= 0 &&
            (holds[i].compare_edge + 2 <= k || holds[i].compare_edge < holds[i].enter_edge)) holds.delete(i);
        else i++;
      end
      foreach (holds[j])
        if (holds[j].enter_edge <= k) busy++;
      if (busy > busy_most) busy_most = busy;
    endfunction

    // ------------------------------------------------------------
    // Refresh watch
    // ------------------------------------------------------------

    // A bank falls due once per refresh, ref_limit edges after it (0 counts
    // as 1), and stays pending until it is reported, also across a later
    // refresh. The report of edge k is sampled by the top at k+4.
    function void watch_refresh(longint k, bit waits);
      longint limit = (regs[REG_REF_LIMIT] == 0) ? 1 : regs[REG_REF_LIMIT];
      for (int b = 0; b < 8; b++)
        if (!expired[b] && k - refresh_edge[b] >= limit) begin
          expired[b] = 1;
          pending[b] = 1;
        end
      if (waits || (drafts.exists(k + 4) && drafts[k + 4].bits[EV_ILLEGAL])) return;
      for (int b = 0; b < 8; b++)
        if (pending[b]) begin
          logic [93:0] bits = '0;
          bits[EV_OVERDUE] = 1;
          bits[74:72]      = b[2:0];
          pending[b]       = 0;
          add_event(k + 4, bits, 0, k + 4, k + 4);
          break;
        end
    endfunction

    // ------------------------------------------------------------
    // One core edge
    // ------------------------------------------------------------

    function void step(longint k, bit pat_valid, int cmd, int stamp, int bank, int row, int col,
                       bit pat_bl32, logic [255:0] wdata, logic [31:0] wmask,
                       logic [255:0] fdata, logic [31:0] fdbi, bit fvalid);
      apply_writes(k);

      // BIST hold. Commands and frames are ignored, the queue is emptied and
      // every burst becomes unknown, while the timing model, bank state and
      // refresh counts are kept.
      if (held(k)) begin
        valid          = '0;
        second_pending = 0;
        queue.delete();
        holds.delete();
      end else begin
        if (second_pending) begin
          write_burst(second_addr, wdata, wmask, second_masked);
          second_pending = 0;
        end
        if (pat_valid) command(k, cmd, stamp, bank, row, col, pat_bl32, wdata, wmask);
        compare(k, fdata, fdbi, fvalid);
      end
      count_busy(k);

      // A report is taken one stage after the command of its cycle, so it
      // meets the hold one edge earlier. Events taken before the hold still
      // give their records.
      watch_refresh(k, held(k + 1));
      flush(k);
    endfunction

  endclass

endpackage

// ============================================================
// Port-level model
// ============================================================

module dxe_model #(
  parameter int AQ_DEPTH    = 3,
  parameter int BIST_CYCLES = 5192
) (
  input  wire         core_clk,
  input  wire         host_clk,
  input  wire         core_rst_n,
  input  wire         host_rst_n,

  input  wire         ch0_pat_valid,
  input  wire [3:0]   ch0_pat_cmd,
  input  wire [2:0]   ch0_pat_stamp,
  input  wire [2:0]   ch0_pat_bank,
  input  wire [16:0]  ch0_pat_row,
  input  wire [9:0]   ch0_pat_col,
  input  wire         ch0_pat_bl32,
  input  wire [255:0] ch0_pat_wdata,
  input  wire [31:0]  ch0_pat_wmask,
  input  wire [255:0] ch0_frm_data,
  input  wire [31:0]  ch0_frm_dbi,
  input  wire         ch0_frm_valid,

  input  wire         ch1_pat_valid,
  input  wire [3:0]   ch1_pat_cmd,
  input  wire [2:0]   ch1_pat_stamp,
  input  wire [2:0]   ch1_pat_bank,
  input  wire [16:0]  ch1_pat_row,
  input  wire [9:0]   ch1_pat_col,
  input  wire         ch1_pat_bl32,
  input  wire [255:0] ch1_pat_wdata,
  input  wire [31:0]  ch1_pat_wmask,
  input  wire [255:0] ch1_frm_data,
  input  wire [31:0]  ch1_frm_dbi,
  input  wire         ch1_frm_valid,

  input  wire         ch2_pat_valid,
  input  wire [3:0]   ch2_pat_cmd,
  input  wire [2:0]   ch2_pat_stamp,
  input  wire [2:0]   ch2_pat_bank,
  input  wire [16:0]  ch2_pat_row,
  input  wire [9:0]   ch2_pat_col,
  input  wire         ch2_pat_bl32,
  input  wire [255:0] ch2_pat_wdata,
  input  wire [31:0]  ch2_pat_wmask,
  input  wire [255:0] ch2_frm_data,
  input  wire [31:0]  ch2_frm_dbi,
  input  wire         ch2_frm_valid,

  input  wire         ch3_pat_valid,
  input  wire [3:0]   ch3_pat_cmd,
  input  wire [2:0]   ch3_pat_stamp,
  input  wire [2:0]   ch3_pat_bank,
  input  wire [16:0]  ch3_pat_row,
  input  wire [9:0]   ch3_pat_col,
  input  wire         ch3_pat_bl32,
  input  wire [255:0] ch3_pat_wdata,
  input  wire [31:0]  ch3_pat_wmask,
  input  wire [255:0] ch3_frm_data,
  input  wire [31:0]  ch3_frm_dbi,
  input  wire         ch3_frm_valid,

  output wire         drain_valid,
  output wire [127:0] drain_data,
  input  wire         drain_ready,

  output wire         sof_stop,

  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  import dxe_model_pkg::*;

  localparam int EDGE_LIMIT = 1 << 18;

  // The BIST_RUN request reaches the partitions' hold register at the fifth
  // core edge after the first one that follows Update-DR: two synchronizer
  // stages, the start pulse, the controller and the top register of the
  // BIST bus. The log write side and the packet decoder stop one edge
  // earlier, and BIST_STATUS shows busy one edge before that.
  localparam int HOLD_DELAY = 5;

  // ------------------------------------------------------------
  // Port bundles
  // ------------------------------------------------------------

  wire          pat_valid [4] = '{ch0_pat_valid, ch1_pat_valid, ch2_pat_valid, ch3_pat_valid};
  wire [3:0]    pat_cmd   [4] = '{ch0_pat_cmd,   ch1_pat_cmd,   ch2_pat_cmd,   ch3_pat_cmd};
  wire [2:0]    pat_stamp [4] = '{ch0_pat_stamp, ch1_pat_stamp, ch2_pat_stamp, ch3_pat_stamp};
  wire [2:0]    pat_bank  [4] = '{ch0_pat_bank,  ch1_pat_bank,  ch2_pat_bank,  ch3_pat_bank};
  wire [16:0]   pat_row   [4] = '{ch0_pat_row,   ch1_pat_row,   ch2_pat_row,   ch3_pat_row};
  wire [9:0]    pat_col   [4] = '{ch0_pat_col,   ch1_pat_col,   ch2_pat_col,   ch3_pat_col};
  wire          pat_bl32  [4] = '{ch0_pat_bl32,  ch1_pat_bl32,  ch2_pat_bl32,  ch3_pat_bl32};
  wire [255:0]  pat_wdata [4] = '{ch0_pat_wdata, ch1_pat_wdata, ch2_pat_wdata, ch3_pat_wdata};
  wire [31:0]   pat_wmask [4] = '{ch0_pat_wmask, ch1_pat_wmask, ch2_pat_wmask, ch3_pat_wmask};
  wire [255:0]  frm_data  [4] = '{ch0_frm_data,  ch1_frm_data,  ch2_frm_data,  ch3_frm_data};
  wire [31:0]   frm_dbi   [4] = '{ch0_frm_dbi,   ch1_frm_dbi,   ch2_frm_dbi,   ch3_frm_dbi};
  wire          frm_valid [4] = '{ch0_frm_valid, ch1_frm_valid, ch2_frm_valid, ch3_frm_valid};

  // ------------------------------------------------------------
  // Core domain state
  // ------------------------------------------------------------

  channel_model channel [4];

  longint       edge_count;
  longint       base_edge;
  bit           in_reset;

  // expected stop, per edge
  bit           sof_fixed  [EDGE_LIMIT];
  byte          sof_window [EDGE_LIMIT];

  // merge and log
  record_t      buffer [4][$];
  int           turn;
  logic [127:0] log_mem [512];
  int           write_pointer;
  int           read_pointer;
  bit [15:0]    drops [4];
  bit           sof_next;
  bit           sof_q;

  // fail map
  bit [15:0]    fmap_count [64];
  bit           fmap_sticky [64];

  // BIST, with hold_edge the first edge at which the channels are held
  bit           bist_started;
  longint       hold_edge;
  bit           bist_busy;
  bit           bist_done;
  bit           log_stopped;
  int           bist_start_seen;
  int           clear_seen;

  // TAP requests, toggled on tck
  int           bist_start_request;
  int           clear_request;
  bit [5:0]     fmap_select;

  initial begin
    for (int c = 0; c < 4; c++) channel[c] = new(c, AQ_DEPTH);
    edge_count      = 0;
    base_edge       = 1 << 30;
    in_reset        = 1;
    turn            = 0;
    write_pointer   = 0;
    read_pointer    = 0;
    sof_next        = 0;
    sof_q           = 0;
    bist_started    = 0;
    hold_edge       = 0;
    bist_busy       = 0;
    bist_done       = 0;
    log_stopped     = 0;
    bist_start_seen = 0;
    clear_seen      = 0;
    bist_start_request = 0;
    clear_request   = 0;
    fmap_select     = 0;
    for (int c = 0; c < 4; c++) drops[c] = 0;
    for (int i = 0; i < 64; i++) begin
      fmap_count[i]  = 0;
      fmap_sticky[i] = 0;
    end
    for (int i = 0; i < EDGE_LIMIT; i++) begin
      sof_fixed[i]  = 0;
      sof_window[i] = 0;
    end
  end

  function automatic void core_reset();
    for (int c = 0; c < 4; c++) begin
      channel[c].reset(base_edge);
      buffer[c].delete();
      drops[c] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      fmap_count[i]  = 0;
      fmap_sticky[i] = 0;
    end
    turn          = 0;
    write_pointer = 0;
    read_pointer  = 0;
    sof_next      = 0;
    sof_q         = 0;
    bist_started  = 0;
    bist_busy     = 0;
    bist_done     = 0;
    log_stopped   = 0;
  endfunction

  // expected stop of the edge k, 0, 1, or 2 for open
  function automatic int sof_expected(longint k);
    if (k < 0 || k >= EDGE_LIMIT) return 2;
    if (sof_window[k] != 0) return 2;
    return sof_fixed[k];
  endfunction

  function automatic void note_stop(record_t item);
    if (!item.stop) return;
    if (item.edge_min == item.edge_max) begin
      if (item.sample_edge + 1 < EDGE_LIMIT) sof_fixed[item.sample_edge + 1] = 1;
    end else begin
      for (longint e = item.edge_min + 1; e <= item.edge_max + 1; e++)
        if (e >= 0 && e < EDGE_LIMIT) sof_window[e]++;
    end
  endfunction

  function automatic bit log_blocked();
    return !host_rst_n || log_stopped;
  endfunction

  // the BIST run in edges, from hold_edge + offset
  function automatic bit bist_window(longint k, int offset);
    return bist_started && k >= hold_edge + offset && k < hold_edge + offset + BIST_CYCLES;
  endfunction

  // ------------------------------------------------------------
  // Core edge
  // ------------------------------------------------------------

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      in_reset = 1;
      core_reset();
      // stops of records that the reset cancels
      for (longint e = edge_count; e < edge_count + 8 && e < EDGE_LIMIT; e++) begin
        sof_fixed[e]  = 0;
        sof_window[e] = 0;
      end
    end else if (in_reset) begin
      in_reset  = 0;
      base_edge = edge_count + 4;
      core_reset();
    end

    if (!in_reset && edge_count >= base_edge) begin
      sof_q    = sof_next;
      sof_next = 0;

      // requests from the TAP
      if (clear_seen != clear_request) begin
        clear_seen = clear_request;
        for (int i = 0; i < 64; i++) begin
          fmap_count[i]  = 0;
          fmap_sticky[i] = 0;
        end
        for (int c = 0; c < 4; c++) drops[c] = 0;
      end
      if (bist_start_seen != bist_start_request) begin
        bist_start_seen = bist_start_request;
        if (!bist_busy && !(bist_started && edge_count < hold_edge)) begin
          bist_started = 1;
          hold_edge    = edge_count + HOLD_DELAY;
          for (int c = 0; c < 4; c++) begin
            channel[c].hold_from  = hold_edge;
            channel[c].hold_until = hold_edge + BIST_CYCLES;
          end
        end
      end
      bist_busy   = bist_window(edge_count, -2);
      log_stopped = bist_window(edge_count, -1);
      if (bist_busy) bist_done = 0;
      else if (bist_started && edge_count >= hold_edge - 2 + BIST_CYCLES) bist_done = 1;

      // records in the log that the host has not taken yet may be lost when BIST empties it
      if (bist_started && edge_count == hold_edge - 1)
        for (int c = 0; c < 4; c++)
          foreach (channel[c].expected[i])
            if (channel[c].expected[i].logged) channel[c].expected[i].optional = 1;

      // configuration packets from channel 0
      if (pat_valid[0] && pat_cmd[0] == CMD_CFG && !bist_window(edge_count, -1)) begin
        for (int c = 0; c < 4; c++)
          if (pat_wdata[0][24 + c])
            channel[c].post_write(edge_count + 4, pat_wdata[0][20:16], pat_wdata[0][15:0]);
      end

      for (int c = 0; c < 4; c++) begin
        automatic int previous = channel[c].expected.size();
        channel[c].step(edge_count, pat_valid[c], pat_cmd[c], pat_stamp[c], pat_bank[c], pat_row[c],
                        pat_col[c], pat_bl32[c], pat_wdata[c], pat_wmask[c],
                        frm_data[c], frm_dbi[c], frm_valid[c]);
        for (int i = previous; i < channel[c].expected.size(); i++) note_stop(channel[c].expected[i]);
      end

      // merge: one log write, then the records of this edge
      begin
        automatic int picked = -1;
        for (int n = 0; n < 4; n++) begin
          automatic int c = (turn + n) % 4;
          if (picked < 0 && buffer[c].size() > 0) picked = c;
        end
        if (picked >= 0) begin
          automatic record_t item = buffer[picked].pop_front();
          turn = (picked + 1) % 4;
          if (log_blocked() || write_pointer - read_pointer >= 512) begin
            if (drops[picked] != 16'hffff) drops[picked]++;
            channel[picked].mark(item.sample_edge, 1);
          end else begin
            log_mem[write_pointer % 512] = {picked[1:0], 32'(item.sample_edge - base_edge), item.bits};
            write_pointer++;
            channel[picked].mark(item.sample_edge, 0);
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        while (channel[c].to_merge.size() > 0 && channel[c].to_merge[0].sample_edge <= edge_count) begin
          automatic record_t item = channel[c].to_merge.pop_front();
          if (item.stop) sof_next = 1;
          if (item.bits[EV_MISCOMPARE])
            for (int dq = 0; dq < 16; dq++)
              if (item.bits[49 + dq]) begin
                fmap_sticky[16 * c + dq] = 1;
                if (fmap_count[16 * c + dq] != 16'hffff) fmap_count[16 * c + dq]++;
              end
          if (buffer[c].size() >= 2) begin
            if (drops[c] != 16'hffff) drops[c]++;
            channel[c].mark(item.sample_edge, 1);
          end else begin
            buffer[c].push_back(item);
          end
        end
      end
      if (log_blocked()) begin
        write_pointer = 0;
        read_pointer  = 0;
      end
    end
  end

  assign sof_stop = sof_q && core_rst_n;

  // ------------------------------------------------------------
  // Drain on host_clk
  // ------------------------------------------------------------

  bit           drain_valid_q;
  logic [127:0] drain_data_q;
  int           seen_pointer [2];

  initial begin
    drain_valid_q   = 0;
    drain_data_q    = '0;
    seen_pointer[0] = 0;
    seen_pointer[1] = 0;
  end

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      drain_valid_q   = 0;
      seen_pointer[0] = 0;
      seen_pointer[1] = 0;
    end else begin
      automatic bit ready_now = drain_ready;
      if (in_reset || log_stopped) begin
        drain_valid_q   = 0;
        seen_pointer[0] = 0;
        seen_pointer[1] = 0;
      end else begin
        if (drain_valid_q && ready_now) drain_valid_q = 0;
        if (!drain_valid_q && read_pointer < seen_pointer[1]) begin
          drain_data_q  = log_mem[read_pointer % 512];
          drain_valid_q = 1;
          read_pointer++;
        end
        seen_pointer[1] = seen_pointer[0];
        seen_pointer[0] = write_pointer;
      end
    end
  end

  assign drain_valid = drain_valid_q && host_rst_n;
  assign drain_data  = drain_data_q;

  // ------------------------------------------------------------
  // Test access port
  // ------------------------------------------------------------

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  int           tap_state;
  bit [3:0]     instruction;
  bit [3:0]     ir_shift;
  bit [127:0]   dr_shift;
  int           dr_width;
  bit [127:0]   copy;
  bit           tdo_q;

  function automatic int width_of(bit [3:0] code);
    case (code)
      4'h1:    return 32;
      4'h2:    return 1;
      4'h3:    return 23;
      4'h4:    return 6;
      4'h5:    return 17;
      4'h6:    return 74;
      4'h7:    return 1;
      4'h8:    return 128;
      default: return 1;
    endcase
  endfunction

  function automatic bit [127:0] read_value(bit [3:0] code);
    bit [127:0] value = '0;
    case (code)
      4'h1: value = 128'h1D4E0001;
      4'h3: begin
        value[0] = bist_busy;
        value[1] = bist_done;
        value[2] = bist_done;
      end
      4'h5: value = {111'b0, fmap_sticky[fmap_select], fmap_count[fmap_select]};
      4'h6: begin
        for (int c = 0; c < 4; c++) value[16*c +: 16] = drops[c];
        value[73:64] = 10'(write_pointer - read_pointer);
      end
      4'h8: for (int c = 0; c < 4; c++) value[32*c +: 32] = channel[c].compared;
      default: value = '0;
    endcase
    return value;
  endfunction

  initial begin
    tap_state   = TAP_RESET;
    instruction = 4'h1;
    ir_shift    = 0;
    dr_shift    = 0;
    dr_width    = 32;
    copy        = 0;
    tdo_q       = 0;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state   = TAP_RESET;
      instruction = 4'h1;
    end else begin
      case (tap_state)
        TAP_CAPTURE_DR: begin
          dr_width = width_of(instruction);
          if (instruction == 4'h1) dr_shift = 128'h1D4E0001;
          else if (instruction == 4'h4) dr_shift = {122'b0, fmap_select};
          else if (instruction == 4'h3 || instruction == 4'h5 || instruction == 4'h6 || instruction == 4'h8)
            dr_shift = copy;
          else dr_shift = '0;
        end
        TAP_SHIFT_DR: begin
          dr_shift = dr_shift >> 1;
          dr_shift[dr_width - 1] = tdi;
        end
        TAP_UPDATE_DR: begin
          case (instruction)
            // taken by the core edges after this one, as through the synchronizer
            4'h2: if (dr_shift[0]) bist_start_request <= bist_start_request + 1;
            4'h4: fmap_select = dr_shift[5:0];
            4'h7: if (dr_shift[0]) clear_request++;
            default: ;
          endcase
          copy = read_value(instruction);
        end
        TAP_CAPTURE_IR: ir_shift = 4'b0101;
        TAP_SHIFT_IR:   ir_shift = {tdi, ir_shift[3:1]};
        TAP_UPDATE_IR: begin
          instruction = ir_shift;
          copy        = read_value(instruction);
        end
        default: ;
      endcase
      case (tap_state)
        TAP_RESET:      tap_state = tms ? TAP_RESET     : TAP_IDLE;
        TAP_IDLE:       tap_state = tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  tap_state = tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_state = tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   tap_state = tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   tap_state = tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   tap_state = tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   tap_state = tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  tap_state = tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  tap_state = tms ? TAP_RESET     : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_state = tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   tap_state = tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   tap_state = tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   tap_state = tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   tap_state = tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        TAP_UPDATE_IR:  tap_state = tms ? TAP_SELECT_DR : TAP_IDLE;
        default:        tap_state = TAP_RESET;
      endcase
      if (tap_state == TAP_RESET) instruction = 4'h1;
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) tdo_q = 0;
    else if (tap_state == TAP_SHIFT_DR) tdo_q = dr_shift[0];
    else if (tap_state == TAP_SHIFT_IR) tdo_q = ir_shift[0];
    else tdo_q = 0;
  end

  assign tdo      = tdo_q;
  assign scan_out = '0;

endmodule

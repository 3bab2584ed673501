// Memory, directory and L1 reference model of the testbench
`timescale 1ns/1ps

package apurimac_l2_tb_pkg;

  localparam int CORES = 6;
  localparam int FABRIC = 6;
  localparam int BANKS = 4;
  localparam int LINES = 1024;
  localparam int HALVES = 16384;
  localparam int INIT_CYCLES = 2048;

  localparam int COPY_NONE = 0;
  localparam int COPY_FILLING = 1;
  localparam int COPY_VALID = 2;
  localparam int COPY_DROPPED = 3;

  longint cycle = 0;
  bit     finished = 0;

  // Run end

  function automatic void fail(string reason);
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    $finish;
  endfunction

  function automatic void pass();
    if (finished)
      return;
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic string joined(string text, string part);
    if (text == "")
      return part;
    return {text, "; ", part};
  endfunction

  // Address fields

  function automatic int half_bank(int half);
    return (half >> 4) & 3;
  endfunction

  function automatic int half_line(int half);
    return half >> 4;
  endfunction

  function automatic int word_address(int bank, int line_in_bank, int beat, int half);
    return (line_in_bank << 6) | (bank << 4) | (beat << 1) | half;
  endfunction

  // Hsiao (39,32) code

  function automatic logic [223:0] hsiao_columns();
    logic [223:0] columns = '0;
    int found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3 && found < 32) begin
        columns[found*7 +: 7] = value[6:0];
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [223:0] COLUMNS = hsiao_columns();

  function automatic logic [6:0] column(int bit_index);
    return COLUMNS[bit_index*7 +: 7];
  endfunction

  function automatic logic [6:0] check_bits(logic [31:0] data);
    logic [6:0] check = '0;
    for (int k = 0; k < 32; k++)
      if (data[k])
        check ^= COLUMNS[k*7 +: 7];
    return check;
  endfunction

  function automatic logic [38:0] encode(logic [31:0] data);
    return {check_bits(data), data};
  endfunction

  typedef struct packed {
    logic [31:0] data;
    logic        single;
    logic        double;
    logic [6:0]  syndrome;
  } decoded_t;

  function automatic decoded_t decode(logic [38:0] codeword);
    decoded_t result;
    result.syndrome = check_bits(codeword[31:0]) ^ codeword[38:32];
    result.data = codeword[31:0];
    result.single = 0;
    result.double = 0;
    if (result.syndrome != 0) begin
      if ($countones(result.syndrome) == 1) begin
        result.single = 1;
      end else begin
        result.double = 1;
        for (int k = 0; k < 32; k++) begin
          if (COLUMNS[k*7 +: 7] == result.syndrome) begin
            result.data[k] = ~result.data[k];
            result.single = 1;
            result.double = 0;
          end
        end
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] base, logic [31:0] data, logic [3:0] enables);
    logic [31:0] result = base;
    for (int b = 0; b < 4; b++)
      if (enables[b])
        result[b*8 +: 8] = data[b*8 +: 8];
    return result;
  endfunction

  function automatic logic [38:0] injection_mask(int first, bit first_enable, int second, bit second_enable);
    logic [38:0] mask = '0;
    if (first_enable && first < 39)
      mask[first] = ~mask[first];
    if (second_enable && second < 39)
      mask[second] = ~mask[second];
    return mask;
  endfunction

  // Store versions
  //
  // Every half keeps the chain of values that stores gave it, in the order in which
  // the bank looks them up. The bench only lets a second master store to a half once
  // the first master's stores there are acknowledged, unless the test knows the order.

  typedef struct {
    longint      seq;
    logic [38:0] codeword;
    int          master;
    longint      issue_cycle;
    longint      ack_cycle;
  } version_t;

  version_t history [HALVES][$];
  longint   next_seq;
  int       owner [HALVES];
  int       owner_count [HALVES];

  // ECC state of the control unit
  bit          inject_armed;
  int          inject_bank;
  int          inject_half;
  logic [38:0] inject_bits;
  int          corrected_count;
  int          uncorrectable_count;
  bit          log_valid;
  bit          log_uncorrectable;
  int          log_word;
  logic [6:0]  log_syndrome;

  // L1 copies
  int     copy_state [CORES][LINES];
  longint copy_fill_start [CORES][LINES];
  longint copy_drop_serial [CORES][LINES];
  bit     copy_drop_acked [CORES][LINES];
  longint copy_version [CORES][LINES][16];
  int     unacked [CORES][LINES];
  longint own_latest [CORES][HALVES];

  // Directory: a core may be listed for a line from its own access on, until an
  // invalidation reaches it with no access of its to that line still open
  bit     may_share [CORES][LINES];
  int     open_accesses [CORES][LINES];

  // Workload counters
  longint read_beats;
  longint words_written;

  // Check counters
  longint halves_checked;
  longint copies_checked;
  longint invalidations_seen;

  function automatic void clear_check_counters();
    read_beats = 0;
    words_written = 0;
    halves_checked = 0;
    copies_checked = 0;
    invalidations_seen = 0;
  endfunction

  function automatic void reference_reset();
    next_seq = 1;
    for (int h = 0; h < HALVES; h++) begin
      history[h].delete();
      history[h].push_back('{seq: 0, codeword: '0, master: -1, issue_cycle: 0, ack_cycle: 0});
      owner[h] = -1;
      owner_count[h] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      for (int l = 0; l < LINES; l++) begin
        copy_state[c][l] = COPY_NONE;
        copy_fill_start[c][l] = 0;
        copy_drop_serial[c][l] = -1;
        copy_drop_acked[c][l] = 1;
        unacked[c][l] = 0;
        may_share[c][l] = 0;
        open_accesses[c][l] = 0;
        for (int k = 0; k < 16; k++)
          copy_version[c][l][k] = 0;
      end
      for (int h = 0; h < HALVES; h++)
        own_latest[c][h] = -1;
    end
    inject_armed = 0;
    inject_bank = 0;
    inject_half = 0;
    inject_bits = '0;
    ecc_clear_counters();
    ecc_clear_log();
  endfunction

  function automatic void ecc_clear_counters();
    corrected_count = 0;
    uncorrectable_count = 0;
  endfunction

  function automatic void ecc_clear_log();
    log_valid = 0;
    log_uncorrectable = 0;
    log_word = 0;
    log_syndrome = '0;
  endfunction

  function automatic void ecc_event(int half, decoded_t seen);
    if (!seen.single && !seen.double)
      return;
    if (seen.single && corrected_count < 'hffff)
      corrected_count++;
    if (seen.double && uncorrectable_count < 'hffff)
      uncorrectable_count++;
    if (log_valid && log_uncorrectable)
      return;
    log_valid = 1;
    log_uncorrectable = seen.double;
    log_word = half;
    log_syndrome = seen.syndrome;
  endfunction

  function automatic void arm_injection(int bank, int half, logic [38:0] bits);
    inject_armed = 1;
    inject_bank = bank;
    inject_half = half;
    inject_bits = bits;
  endfunction

  // Reservations

  function automatic bit can_store(int master, int half);
    return owner_count[half] == 0 || owner[half] == master;
  endfunction

  function automatic void reserve(int master, int half);
    owner[half] = master;
    owner_count[half]++;
  endfunction

  function automatic void release_reservation(int half);
    if (owner_count[half] > 0)
      owner_count[half]--;
    if (owner_count[half] == 0)
      owner[half] = -1;
  endfunction

  // Store and acknowledge

  function automatic longint store_append(int master, int half, logic [31:0] data, logic [3:0] enables,
                                          bit partial, output bit found_uncorrectable);
    logic [38:0] codeword;
    decoded_t old;
    longint seq;
    found_uncorrectable = 0;
    if (enables == 0)
      return -1;
    if (!partial) begin
      codeword = encode(data);
    end else begin
      old = decode(history[half][$].codeword);
      ecc_event(half, old);
      codeword = encode(merge(old.data, data, enables));
      if (old.double) begin
        codeword[33:32] = ~codeword[33:32];
        found_uncorrectable = 1;
      end
    end
    if (inject_armed && inject_bank == half_bank(half) && inject_half == (half & 1)) begin
      codeword ^= inject_bits;
      inject_armed = 0;
    end
    seq = next_seq;
    next_seq++;
    history[half].push_back('{seq: seq, codeword: codeword, master: master, issue_cycle: cycle, ack_cycle: -1});
    return seq;
  endfunction

  function automatic void store_acknowledged(int half, longint seq);
    if (seq < 0)
      return;
    for (int i = history[half].size() - 1; i >= 0; i--) begin
      if (history[half][i].seq == seq) begin
        history[half][i].ack_cycle = cycle;
        return;
      end
    end
    fail($sformatf("bench: store %0d of word %04x is not in its history", seq, half));
  endfunction

  function automatic logic [38:0] current_codeword(int half);
    return history[half][$].codeword;
  endfunction

  function automatic logic [31:0] current_data(int half);
    decoded_t seen = decode(history[half][$].codeword);
    return seen.data;
  endfunction

  // Read checks
  //
  // A read may return any version from its floor (the newest one it must see) to the
  // newest one stored before its beat arrived.

  function automatic longint read_floor(int half, int master);
    for (int i = history[half].size() - 1; i >= 0; i--) begin
      if (history[half][i].ack_cycle >= 0)
        return history[half][i].seq;
      if (master < CORES && history[half][i].master == master)
        return history[half][i].seq;
    end
    return 0;
  endfunction

  function automatic longint latest_acknowledged(int half);
    for (int i = history[half].size() - 1; i >= 0; i--)
      if (history[half][i].ack_cycle >= 0)
        return history[half][i].seq;
    return 0;
  endfunction

  function automatic bit check_half(int half, longint floor, int reader, longint handshake, logic [31:0] data,
                                    string who, output bit can_clean, output bit can_bad, output longint version,
                                    output decoded_t seen);
    decoded_t candidate;
    bit found = 0;
    can_clean = 0;
    can_bad = 0;
    version = -1;
    seen = '0;
    for (int i = history[half].size() - 1; i >= 0; i--) begin
      if (history[half][i].seq < floor)
        break;
      if (history[half][i].issue_cycle >= cycle)
        continue;
      if (reader < CORES && history[half][i].master == reader && history[half][i].issue_cycle > handshake)
        continue;
      candidate = decode(history[half][i].codeword);
      if (candidate.data == data) begin
        if (!found) begin
          version = history[half][i].seq;
          seen = candidate;
        end
        found = 1;
        if (candidate.double)
          can_bad = 1;
        else
          can_clean = 1;
      end
    end
    halves_checked++;
    if (!found) begin
      candidate = decode(history[half][$].codeword);
      fail($sformatf("%s: word %04x (byte %04x) read %08x, expected %08x (or a version from store %0d on)",
                     who, half, half << 2, data, candidate.data, floor));
    end
    return found;
  endfunction

  // One returned 64-bit beat, giving the versions seen in its halves
  function automatic void check_beat(int beat_index, longint floor_low, longint floor_high, int reader,
                                     longint handshake, logic [63:0] data, bit error, string who,
                                     output longint version_low, output longint version_high);
    bit clean_low, bad_low, clean_high, bad_high;
    decoded_t seen_low, seen_high;
    void'(check_half(beat_index * 2, floor_low, reader, handshake, data[31:0], who, clean_low, bad_low, version_low,
                     seen_low));
    void'(check_half(beat_index * 2 + 1, floor_high, reader, handshake, data[63:32], who, clean_high, bad_high,
                     version_high, seen_high));
    if (finished)
      return;
    if (error && !(bad_low || bad_high))
      fail($sformatf("%s: beat %04x has an error flag, but neither half is uncorrectable", who, beat_index));
    if (!error && !(clean_low && clean_high))
      fail($sformatf("%s: beat %04x has an uncorrectable half, but no error flag", who, beat_index));
    ecc_event(beat_index * 2, seen_low);
    ecc_event(beat_index * 2 + 1, seen_high);
  endfunction

  // L1 copies
  //
  // A copy starts with its first beat and holds until an invalidation of its line.

  function automatic void l1_first_beat(int core, int line);
    if (unacked[core][line] > 0)
      fail($sformatf("core %0d: beats of line %03x while its invalidation of that line is unacknowledged",
                     core, line));
    copy_state[core][line] = COPY_FILLING;
    copy_fill_start[core][line] = cycle;
    copy_drop_serial[core][line] = -1;
    copy_drop_acked[core][line] = 1;
  endfunction

  // The core applies its own stores to arriving beats, which may be older.
  function automatic void l1_beat(int core, int line, int beat, longint version_low, longint version_high);
    int half = line * 16 + beat * 2;
    copy_version[core][line][beat*2] = version_low > own_latest[core][half] ? version_low : own_latest[core][half];
    copy_version[core][line][beat*2+1] = version_high > own_latest[core][half+1] ? version_high :
                                         own_latest[core][half+1];
  endfunction

  // Any store acknowledged before the last beat must be in the copy, because the
  // invalidation of a read that looked up first would have come after that beat.
  function automatic void l1_last_beat(int core, int line);
    longint newest;
    copy_state[core][line] = COPY_VALID;
    for (int k = 0; k < 16; k++) begin
      newest = latest_acknowledged(line * 16 + k);
      if (copy_version[core][line][k] < newest)
        fail($sformatf("core %0d: line read of %03x returned word %04x older than store %0d, acknowledged before it",
                       core, line, line * 16 + k, newest));
    end
  endfunction

  function automatic void directory_access(int core, int line);
    may_share[core][line] = 1;
    open_accesses[core][line]++;
  endfunction

  function automatic void directory_done(int core, int line);
    open_accesses[core][line]--;
  endfunction

  function automatic void l1_invalidate(int core, int line, longint serial);
    if (!may_share[core][line])
      fail($sformatf("core %0d: invalidation of line %03x, which the directory cannot list for it", core, line));
    if (open_accesses[core][line] == 0)
      may_share[core][line] = 0;
    if (copy_state[core][line] == COPY_FILLING)
      fail($sformatf("core %0d: invalidation of line %03x arrived inside a line read of it", core, line));
    if (copy_state[core][line] == COPY_VALID) begin
      copy_state[core][line] = COPY_DROPPED;
      copy_drop_serial[core][line] = serial;
      copy_drop_acked[core][line] = 0;
    end
    unacked[core][line]++;
    invalidations_seen++;
  endfunction

  function automatic void l1_acknowledge(int core, int line, longint serial);
    unacked[core][line]--;
    if (copy_state[core][line] == COPY_DROPPED && copy_drop_serial[core][line] == serial)
      copy_drop_acked[core][line] = 1;
  endfunction

  function automatic void l1_own_store(int core, int half, longint seq);
    if (seq < 0)
      return;
    own_latest[core][half] = seq;
    if (copy_state[core][half_line(half)] == COPY_VALID)
      copy_version[core][half_line(half)][half & 15] = seq;
  endfunction

  // When a writer sees its acknowledge, every other core that held the line from
  // before the store has dropped it and acknowledged the invalidation.
  function automatic void check_dropped(int writer, string who, int line, longint handshake);
    for (int c = 0; c < CORES; c++) begin
      if (c == writer || copy_fill_start[c][line] >= handshake || copy_state[c][line] == COPY_NONE)
        continue;
      copies_checked++;
      if (copy_state[c][line] == COPY_VALID || copy_state[c][line] == COPY_FILLING)
        fail($sformatf("%s acknowledged while core %0d still holds line %03x from before the store",
                       who, c, line));
      if (copy_state[c][line] == COPY_DROPPED && !copy_drop_acked[c][line])
        fail($sformatf("%s acknowledged before core %0d acknowledged its invalidation of line %03x",
                       who, c, line));
    end
  endfunction

  // Every copy that is still held at that point contains the store.
  function automatic void check_current(int writer, string who, int half, longint seq);
    int line = half_line(half);
    if (seq < 0)
      return;
    for (int c = 0; c < CORES; c++)
      if (c != writer && copy_state[c][line] == COPY_VALID && copy_version[c][line][half & 15] < seq)
        fail($sformatf("%s acknowledged while core %0d holds line %03x with word %04x older than the store",
                       who, c, line, half));
  endfunction

endpackage

// Core agents and the AXI master of the testbench, stepped once per clk edge
`timescale 1ns/1ps

package apurimac_l2_agents_pkg;

  import apurimac_l2_tb_pkg::*;

  typedef struct packed {
    logic        req_ready;
    logic        rsp_valid;
    logic [63:0] rsp_data;
    logic [3:0]  rsp_tag;
    logic        rsp_write;
    logic        rsp_last;
    logic        rsp_error;
    logic        inv_valid;
    logic [9:0]  inv_addr;
    logic [5:0]  inv_id;
  } core_outputs_t;

  typedef struct packed {
    logic        req_valid;
    logic        req_write;
    logic [13:0] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_be;
    logic [3:0]  req_tag;
    logic        inv_ready;
    logic        ack_valid;
    logic [5:0]  ack_id;
  } core_inputs_t;

  typedef struct {
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0]  enables;
    longint      earliest;
  } core_command_t;

  typedef struct {
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    logic [3:0]  enables;
    longint      handshake;
    longint      floors[16];
    longint      seq;
    bit          expect_error;
    int          beats;
  } core_request_t;

  typedef struct {
    logic [5:0] id;
    int         line;
    longint     serial;
    longint     due;
  } pending_ack_t;

  class core_agent;
    int            index;
    string         name;
    core_command_t commands[$];
    core_request_t requests[16];
    bit            tag_busy[16];
    longint        tag_freed[16];
    int            bank_order[4][$];
    int            outstanding;
    int            max_outstanding;
    int            next_tag;
    bit            presenting;
    int            present_tag;
    core_request_t present;

    bit            in_burst;
    int            burst_tag;

    // Invalidation behaviour
    int            inv_stall_percent;
    bit            inv_hold;
    bit            inv_waiting;
    logic [9:0]    inv_waiting_addr;
    logic [5:0]    inv_waiting_id;
    int            ack_delay_min;
    int            ack_delay_max;
    bit            ack_hold;
    pending_ack_t  acks[$];
    bit            ack_driven;
    bit            ack_same_cycle;
    pending_ack_t  ack_now;
    int            planned_delay;
    bit            id_unacked[64];
    longint        next_serial;

    // Records for tests
    longint        last_handshake;
    longint        first_handshake;
    int            max_latency;
    longint        reads_done;
    longint        stores_done;
    longint        error_beats;
    longint        error_acks;
    longint        invalidations;
    int            last_invalidation_line;
    longint        invalidated_at[int];
    longint        last_store_ack;
    longint        stalled_since;
    logic [63:0]   line_read_data[8];
    longint        handshakes[$];
    longint        read_started[int];
    longint        read_ended[int];

    function new(int index);
      this.index = index;
      name = $sformatf("core %0d", index);
      max_outstanding = 4;
      inv_stall_percent = 0;
      inv_hold = 0;
      ack_delay_min = 0;
      ack_delay_max = 0;
      ack_hold = 0;
      next_serial = 0;
      clear_records();
      reset();
    endfunction

    function void clear_records();
      last_handshake = -1;
      first_handshake = -1;
      max_latency = 0;
      reads_done = 0;
      stores_done = 0;
      error_beats = 0;
      error_acks = 0;
      invalidations = 0;
      last_invalidation_line = -1;
      invalidated_at.delete();
      last_store_ack = -1;
      for (int b = 0; b < 8; b++)
        line_read_data[b] = '0;
      handshakes.delete();
      read_started.delete();
      read_ended.delete();
    endfunction

    // The core is reset with the block, so every request is dropped.
    function void reset();
      commands.delete();
      for (int t = 0; t < 16; t++) begin
        tag_busy[t] = 0;
        tag_freed[t] = -1;
      end
      for (int b = 0; b < 4; b++)
        bank_order[b].delete();
      for (int i = 0; i < 64; i++)
        id_unacked[i] = 0;
      outstanding = 0;
      next_tag = 0;
      presenting = 0;
      present_tag = 0;
      in_burst = 0;
      burst_tag = 0;
      acks.delete();
      ack_driven = 0;
      ack_same_cycle = 0;
      planned_delay = 1;
      first_handshake = -1;
      stalled_since = -1;
      inv_waiting = 0;
    endfunction

    function void read(int address, longint earliest = 0);
      core_command_t command;
      command.write = 0;
      command.address = 14'(address);
      command.data = $urandom();
      command.enables = 4'($urandom());
      command.earliest = earliest;
      commands.push_back(command);
    endfunction

    function void store(int address, logic [31:0] data, logic [3:0] enables, longint earliest = 0);
      core_command_t command;
      command.write = 1;
      command.address = 14'(address);
      command.data = data;
      command.enables = enables;
      command.earliest = earliest;
      reserve(index, address);
      commands.push_back(command);
    endfunction

    function bit idle();
      return commands.size() == 0 && outstanding == 0 && !presenting && acks.size() == 0;
    endfunction

    function bit quiet();
      return commands.size() == 0 && outstanding == 0 && !presenting;
    endfunction

    // The tag that has been free longest is used next, so that a second response with
    // the tag of a finished request finds no open request behind it.
    function int free_tag();
      int chosen = -1;
      for (int i = 0; i < 16; i++) begin
        int t = (next_tag + i) % 16;
        if (!tag_busy[t] && (chosen < 0 || tag_freed[t] < tag_freed[chosen]))
          chosen = t;
      end
      return chosen;
    endfunction

    function string describe(int tag);
      core_request_t request = requests[tag];
      string kind = "line read";
      if (request.write)
        kind = "store";
      return $sformatf("%s of word %04x (tag %0d, taken in cycle %0d)", kind, request.address, tag,
                       request.handshake);
    endfunction

    function string open_requests();
      string text = "";
      for (int t = 0; t < 16; t++) begin
        if (!tag_busy[t])
          continue;
        if (requests[t].write)
          text = joined(text, {describe(t), " has no acknowledge"});
        else
          text = joined(text, $sformatf("%s has %0d of 8 beats", describe(t), requests[t].beats));
      end
      if (commands.size() > 0 || presenting)
        text = joined(text, $sformatf("%0d requests not yet taken", commands.size() + presenting));
      return text;
    endfunction

    // Drive, at the falling edge

    function core_inputs_t drive(core_outputs_t now);
      core_inputs_t inputs = '0;
      int tag;
      if (!presenting && commands.size() > 0 && outstanding < max_outstanding && commands[0].earliest <= cycle + 1) begin
        tag = free_tag();
        if (tag >= 0) begin
          core_command_t command = commands.pop_front();
          present.write = command.write;
          present.address = command.address;
          present.data = command.data;
          present.enables = command.enables;
          present.beats = 0;
          present.expect_error = 0;
          present.seq = 0;
          present_tag = tag;
          next_tag = (tag + 1) % 16;
          presenting = 1;
          stalled_since = cycle;
        end
      end
      if (presenting) begin
        inputs.req_valid = 1;
        inputs.req_write = present.write;
        inputs.req_addr = present.address;
        inputs.req_wdata = present.data;
        inputs.req_be = present.enables;
        inputs.req_tag = 4'(present_tag);
      end else begin
        inputs.req_addr = 14'($urandom());
        inputs.req_wdata = $urandom();
      end

      inputs.inv_ready = !inv_hold && ($urandom_range(99) >= inv_stall_percent);
      planned_delay = $urandom_range(ack_delay_max, ack_delay_min);

      ack_driven = 0;
      ack_same_cycle = 0;
      if (!ack_hold) begin
        if (acks.size() > 0 && acks[0].due <= cycle + 1) begin
          ack_now = acks.pop_front();
          ack_driven = 1;
        end else if (acks.size() == 0 && planned_delay == 0 && now.inv_valid && inputs.inv_ready) begin
          ack_now.id = now.inv_id;
          ack_now.line = int'(now.inv_addr);
          ack_driven = 1;
          ack_same_cycle = 1;
        end
      end
      inputs.ack_valid = ack_driven;
      inputs.ack_id = ack_driven ? ack_now.id : 6'($urandom());
      return inputs;
    endfunction

    // Sample, at the rising edge

    function void sample(core_outputs_t now, core_inputs_t driven);
      // An invalidation that was not taken stays offered, with its line and id, until it is
      if (inv_waiting && (!now.inv_valid || now.inv_addr != inv_waiting_addr || now.inv_id != inv_waiting_id))
        fail($sformatf("%s: invalidation of line %03x, id %02x, changed to valid %b, line %03x, id %02x before it was taken",
                       name, inv_waiting_addr, inv_waiting_id, now.inv_valid, now.inv_addr, now.inv_id));
      inv_waiting = now.inv_valid && !driven.inv_ready;
      inv_waiting_addr = now.inv_addr;
      inv_waiting_id = now.inv_id;
      if (driven.ack_valid && !ack_same_cycle)
        acknowledge_sent(ack_now);
      if (now.inv_valid && driven.inv_ready)
        take_invalidation(now);
      else if (ack_same_cycle)
        fail($sformatf("bench: %s acknowledged an invalidation that was not taken", name));
      take_response(now);
      if (driven.req_valid && now.req_ready)
        accept();
    endfunction

    function void acknowledge_sent(pending_ack_t ack);
      if (!id_unacked[ack.id])
        fail($sformatf("bench: %s acknowledged id %02x twice", name, ack.id));
      id_unacked[ack.id] = 0;
      l1_acknowledge(index, ack.line, ack.serial);
    endfunction

    function void take_invalidation(core_outputs_t now);
      pending_ack_t ack;
      int line = int'(now.inv_addr);
      if (now.inv_id[5:4] != now.inv_addr[1:0])
        fail($sformatf("%s: invalidation of line %03x carries id %02x of another bank", name, line, now.inv_id));
      if (id_unacked[now.inv_id])
        fail($sformatf("%s: invalidation id %02x sent again before its acknowledge", name, now.inv_id));
      id_unacked[now.inv_id] = 1;
      ack.id = now.inv_id;
      ack.line = line;
      ack.serial = next_serial;
      next_serial++;
      l1_invalidate(index, line, ack.serial);
      invalidations++;
      last_invalidation_line = line;
      invalidated_at[line] = cycle;
      if (ack_same_cycle) begin
        acknowledge_sent(ack);
      end else begin
        ack.due = cycle + (planned_delay < 1 ? 1 : planned_delay);
        acks.push_back(ack);
      end
    endfunction

    function void take_response(core_outputs_t now);
      int tag;
      int bank;
      if (in_burst) begin
        if (!now.rsp_valid)
          fail($sformatf("%s: line read with tag %0d stopped after %0d beats", name, burst_tag,
                         requests[burst_tag].beats));
        else if (now.rsp_write || now.rsp_tag != 4'(burst_tag))
          fail($sformatf("%s: response with tag %0d inside the line read of tag %0d", name, now.rsp_tag, burst_tag));
        else
          take_beat(now);
        return;
      end
      if (!now.rsp_valid)
        return;
      tag = int'(now.rsp_tag);
      if (!tag_busy[tag]) begin
        fail($sformatf("%s: response with tag %0d, which has no open request", name, tag));
        return;
      end
      if (requests[tag].write) begin
        take_store_ack(now, tag);
      end else begin
        bank = int'(requests[tag].address[5:4]);
        if (now.rsp_write)
          fail($sformatf("%s: store acknowledge for tag %0d, which is a line read", name, tag));
        if (bank_order[bank].size() == 0 || bank_order[bank][0] != tag)
          fail($sformatf("%s: beats of the %s came before those of the older %s", name, describe(tag),
                         describe(bank_order[bank][0])));
        in_burst = 1;
        burst_tag = tag;
        if (cycle - requests[tag].handshake > max_latency)
          max_latency = int'(cycle - requests[tag].handshake);
        take_beat(now);
      end
    endfunction

    function void take_store_ack(core_outputs_t now, int tag);
      core_request_t request = requests[tag];
      string who;
      if (!now.rsp_write || !now.rsp_last || now.rsp_data != '0)
        fail($sformatf("%s: acknowledge of store tag %0d has write %b, last %b, data %016x", name, tag,
                       now.rsp_write, now.rsp_last, now.rsp_data));
      if (now.rsp_error != request.expect_error)
        fail($sformatf("%s: acknowledge of store to %04x has rsp_error %b, expected %b", name, request.address,
                       now.rsp_error, request.expect_error));
      if (now.rsp_error)
        error_acks++;
      who = $sformatf("%s store to word %04x", name, request.address);
      store_acknowledged(int'(request.address), request.seq);
      check_dropped(index, who, int'(request.address[13:4]), request.handshake);
      check_current(index, who, int'(request.address), request.seq);
      release_reservation(int'(request.address));
      if (request.enables != 0)
        words_written++;
      stores_done++;
      last_store_ack = cycle;
      finish(tag);
    endfunction

    function void take_beat(core_outputs_t now);
      core_request_t request = requests[burst_tag];
      int line = int'(request.address[13:4]);
      int beat = (int'(request.address[3:1]) + request.beats) % 8;
      int beat_index = line * 8 + beat;
      longint version_low, version_high;
      if (now.rsp_last != (request.beats == 7))
        fail($sformatf("%s: rsp_last %b on beat %0d of the line read of %04x", name, now.rsp_last,
                       request.beats, request.address));
      if (request.beats == 0) begin
        l1_first_beat(index, line);
        read_started[int'(request.address)] = cycle;
      end
      check_beat(beat_index, request.floors[beat*2], request.floors[beat*2+1], index, request.handshake,
                 now.rsp_data, now.rsp_error, $sformatf("%s line read of %04x, beat %0d", name, request.address,
                 beat), version_low, version_high);
      l1_beat(index, line, beat, version_low, version_high);
      if (now.rsp_error)
        error_beats++;
      line_read_data[beat] = now.rsp_data;
      read_beats++;
      requests[burst_tag].beats++;
      if (requests[burst_tag].beats == 8) begin
        l1_last_beat(index, line);
        read_ended[int'(request.address)] = cycle;
        in_burst = 0;
        reads_done++;
        finish(burst_tag);
      end
    endfunction

    function void finish(int tag);
      int bank = int'(requests[tag].address[5:4]);
      directory_done(index, int'(requests[tag].address[13:4]));
      if (!requests[tag].write)
        void'(bank_order[bank].pop_front());
      tag_busy[tag] = 0;
      tag_freed[tag] = cycle;
      outstanding--;
    endfunction

    function void accept();
      int address = int'(present.address);
      bit found_uncorrectable;
      present.handshake = cycle;
      directory_access(index, address >> 4);
      if (present.write) begin
        present.seq = store_append(index, address, present.data, present.enables, present.enables != 4'hf,
                                   found_uncorrectable);
        present.expect_error = found_uncorrectable;
        l1_own_store(index, address, present.seq);
      end else begin
        for (int k = 0; k < 16; k++)
          present.floors[k] = read_floor((address & ~15) | k, index);
      end
      requests[present_tag] = present;
      tag_busy[present_tag] = 1;
      if (!present.write)
        bank_order[address[5:4]].push_back(present_tag);
      outstanding++;
      presenting = 0;
      stalled_since = -1;
      last_handshake = cycle;
      handshakes.push_back(cycle);
      if (handshakes.size() > 64)
        void'(handshakes.pop_front());
      if (first_handshake < 0)
        first_handshake = cycle;
    endfunction

  endclass

  // AXI4 master

  localparam logic [1:0] FIXED = 2'd0;
  localparam logic [1:0] INCR = 2'd1;
  localparam logic [1:0] WRAP = 2'd2;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [3:0]  bid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [3:0]  rid;
    logic [63:0] rdata;
    logic [1:0]  rresp;
    logic        rlast;
  } axi_outputs_t;

  typedef struct packed {
    logic        awvalid;
    logic [3:0]  awid;
    logic [15:0] awaddr;
    logic [7:0]  awlen;
    logic [2:0]  awsize;
    logic [1:0]  awburst;
    logic        wvalid;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic        wlast;
    logic        bready;
    logic        arvalid;
    logic [3:0]  arid;
    logic [15:0] araddr;
    logic [7:0]  arlen;
    logic [2:0]  arsize;
    logic [1:0]  arburst;
    logic        rready;
  } axi_inputs_t;

  function automatic bit burst_is_bad(logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    if (size > 3 || burst == 2'd3)
      return 1;
    if (burst == WRAP && !(length == 1 || length == 3 || length == 7 || length == 15))
      return 1;
    return 0;
  endfunction

  function automatic logic [15:0] beat_address(logic [15:0] start, logic [7:0] length, logic [2:0] size,
                                               logic [1:0] burst, int beat);
    int bytes = 1 << size;
    int aligned = (int'(start) / bytes) * bytes;
    int total = bytes * (int'(length) + 1);
    int lower = (int'(start) / total) * total;
    case (burst)
      FIXED: return start;
      INCR: return beat == 0 ? start : 16'(aligned + beat * bytes);
      default: return 16'(lower + (int'(start) - lower + beat * bytes) % total);
    endcase
  endfunction

  // Byte lanes of one beat, as the AXI4 rules give them
  function automatic logic [7:0] beat_lanes(logic [15:0] start, logic [7:0] length, logic [2:0] size,
                                            logic [1:0] burst, int beat);
    logic [15:0] address = beat_address(start, length, size, burst, beat);
    int bytes = 1 << size;
    int first = int'(address[2:0]);
    int last = ((first / bytes) * bytes) + bytes - 1;
    logic [7:0] lanes = '0;
    for (int b = first; b <= last; b++)
      lanes[b] = 1;
    return lanes;
  endfunction

  class axi_burst;
    bit          write;
    logic [3:0]  id;
    logic [15:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [63:0] data[$];
    logic [7:0]  strobes[$];
    int          wlast_error;
    longint      earliest;

    bit          bad;
    bit          address_done;
    longint      address_handshake;
    longint      beat_handshake[$];
    int          beats_sent;
    int          beats_taken;
    bit          expect_error;
    longint      floors[$];
    longint      first_data;
    int          written_halves[$];
    longint      written_seqs[$];
    int          written_lines[$];
    longint      written_times[$];
    int          returned;

    function new(bit write, logic [3:0] id, logic [15:0] address, logic [7:0] length, logic [2:0] size,
                 logic [1:0] burst);
      this.write = write;
      this.id = id;
      this.address = address;
      this.length = length;
      this.size = size;
      this.burst = burst;
      wlast_error = 0;
      earliest = 0;
      bad = burst_is_bad(length, size, burst);
      address_done = 0;
      address_handshake = -1;
      beats_sent = 0;
      beats_taken = 0;
      expect_error = 0;
      returned = 0;
      first_data = -1;
    endfunction

    function int beats();
      return int'(length) + 1;
    endfunction

    function logic [15:0] address_of(int beat);
      return beat_address(address, length, size, burst, beat);
    endfunction

    function logic [7:0] lanes_of(int beat);
      return bad ? 8'hff : beat_lanes(address, length, size, burst, beat);
    endfunction
  endclass

  class axi_master;
    axi_burst    read_queue[$];
    axi_burst    read_open[$];
    axi_burst    write_queue[$];
    axi_burst    data_queue[$];
    axi_burst    response_open[$];
    int          max_reads;
    int          max_writes;
    bit          data_before_address;
    int          data_gap_percent;
    int          rready_stall_percent;
    int          bready_stall_percent;
    bit          rready_hold;
    bit          bready_hold;

    bit          ar_presenting;
    axi_burst    ar_current;
    bit          aw_presenting;
    axi_burst    aw_current;
    int          writes_open;
    axi_inputs_t last_inputs;

    longint      reads_done;
    longint      writes_done;
    longint      last_b;
    longint      ar_blocked_since;

    function new();
      max_reads = 4;
      max_writes = 4;
      data_before_address = 0;
      data_gap_percent = 0;
      rready_stall_percent = 0;
      bready_stall_percent = 0;
      rready_hold = 0;
      bready_hold = 0;
      reads_done = 0;
      writes_done = 0;
      last_b = -1;
      reset();
    endfunction

    function void reset();
      read_queue.delete();
      write_queue.delete();
      read_open.delete();
      response_open.delete();
      data_queue.delete();
      ar_presenting = 0;
      aw_presenting = 0;
      writes_open = 0;
      last_inputs = '0;
      ar_blocked_since = -1;
    endfunction

    function void read(axi_burst burst);
      read_queue.push_back(burst);
    endfunction

    // Reserves every written half now, so that no core stores there before the B.
    function void write(axi_burst burst);
      if (!burst.bad)
        for (int n = 0; n < burst.beats(); n++)
          for (int h = 0; h < 2; h++)
            if (burst.strobes[n][h*4 +: 4] != 0)
              reserve(FABRIC, int'(burst.address_of(n) >> 2) & ~1 | h);
      write_queue.push_back(burst);
      data_queue.push_back(burst);
    endfunction

    function bit idle();
      return read_queue.size() == 0 && read_open.size() == 0 && write_queue.size() == 0 && data_queue.size() == 0 &&
             response_open.size() == 0 && !ar_presenting && !aw_presenting;
    endfunction

    function string open_transfers();
      string text = "";
      if (read_open.size() > 0)
        text = $sformatf("read id %0d of %04x has %0d of %0d R beats", read_open[0].id, read_open[0].address,
                         read_open[0].returned, read_open[0].beats());
      if (response_open.size() > 0)
        text = joined(text, $sformatf("write id %0d of %04x has no B", response_open[0].id, response_open[0].address));
      if (read_queue.size() > 0 || write_queue.size() > 0 || data_queue.size() > 0 || ar_presenting || aw_presenting)
        text = joined(text, "AR, AW or W not yet taken");
      return text;
    endfunction

    function axi_inputs_t drive();
      axi_inputs_t inputs = '0;
      axi_burst burst;
      if (!ar_presenting && read_queue.size() > 0 && read_open.size() < max_reads &&
          read_queue[0].earliest <= cycle + 1) begin
        ar_current = read_queue.pop_front();
        ar_presenting = 1;
      end
      if (ar_presenting) begin
        inputs.arvalid = 1;
        inputs.arid = ar_current.id;
        inputs.araddr = ar_current.address;
        inputs.arlen = ar_current.length;
        inputs.arsize = ar_current.size;
        inputs.arburst = ar_current.burst;
      end
      if (!aw_presenting && write_queue.size() > 0 && writes_open < max_writes &&
          write_queue[0].earliest <= cycle + 1) begin
        aw_current = write_queue.pop_front();
        aw_presenting = 1;
      end
      if (aw_presenting) begin
        inputs.awvalid = 1;
        inputs.awid = aw_current.id;
        inputs.awaddr = aw_current.address;
        inputs.awlen = aw_current.length;
        inputs.awsize = aw_current.size;
        inputs.awburst = aw_current.burst;
      end

      // W beats follow the AW order, and may lead their AW when allowed
      if (data_queue.size() > 0) begin
        burst = data_queue[0];
        if ((burst.address_done || (aw_presenting && aw_current == burst) || data_before_address) &&
            burst.earliest <= cycle + 1 && (last_inputs.wvalid || $urandom_range(99) >= data_gap_percent)) begin
          inputs.wvalid = 1;
          inputs.wdata = burst.data[burst.beats_sent];
          inputs.wstrb = burst.strobes[burst.beats_sent];
          inputs.wlast = burst.beats_sent == burst.beats() - 1;
          if (burst.wlast_error == 1 && burst.beats_sent == 0)
            inputs.wlast = 1;
          if (burst.wlast_error == 2 && burst.beats_sent == burst.beats() - 1)
            inputs.wlast = 0;
        end
      end

      inputs.rready = !rready_hold && ($urandom_range(99) >= rready_stall_percent);
      inputs.bready = !bready_hold && ($urandom_range(99) >= bready_stall_percent);
      last_inputs = inputs;
      return inputs;
    endfunction

    function void sample(axi_outputs_t now, axi_inputs_t driven);
      take_read_data(now, driven);
      take_write_response(now, driven);
      if (driven.wvalid && now.wready)
        take_write_data();
      if (driven.awvalid && now.awready)
        take_write_address();
      if (driven.arvalid && now.arready)
        take_read_address();
      if (driven.arvalid && !now.arready) begin
        if (ar_blocked_since < 0)
          ar_blocked_since = cycle;
      end else begin
        ar_blocked_since = -1;
      end
    endfunction

    function void take_read_address();
      axi_burst burst = ar_current;
      int beat_index;
      burst.address_done = 1;
      burst.address_handshake = cycle;
      if (!burst.bad) begin
        for (int n = 0; n < burst.beats(); n++) begin
          beat_index = int'(burst.address_of(n) >> 3);
          burst.floors.push_back(read_floor(beat_index * 2, FABRIC));
          burst.floors.push_back(read_floor(beat_index * 2 + 1, FABRIC));
        end
      end
      read_open.push_back(burst);
      ar_presenting = 0;
    endfunction

    function void take_read_data(axi_outputs_t now, axi_inputs_t driven);
      axi_burst burst;
      int n;
      int beat_index;
      longint version_low, version_high;
      string who;
      if (!(now.rvalid && driven.rready))
        return;
      if (read_open.size() == 0) begin
        fail($sformatf("fabric: R beat (id %0d) with no open read", now.rid));
        return;
      end
      burst = read_open[0];
      n = burst.returned;
      if (n == 0)
        burst.first_data = cycle;
      who = $sformatf("fabric read id %0d of %04x, beat %0d", burst.id, burst.address, n);
      if (now.rid != burst.id)
        fail($sformatf("%s: rid %0d", who, now.rid));
      if (now.rlast != (n == burst.beats() - 1))
        fail($sformatf("%s: rlast %b", who, now.rlast));
      if (burst.bad) begin
        if (now.rresp != SLVERR || now.rdata != '0)
          fail($sformatf("%s: rejected burst returned resp %0d data %016x", who, now.rresp, now.rdata));
      end else begin
        if (now.rresp != OKAY && now.rresp != SLVERR)
          fail($sformatf("%s: rresp %0d", who, now.rresp));
        beat_index = int'(burst.address_of(n) >> 3);
        check_beat(beat_index, burst.floors[n*2], burst.floors[n*2+1], FABRIC, burst.address_handshake, now.rdata,
                   now.rresp == SLVERR, who, version_low, version_high);
        read_beats++;
      end
      burst.returned++;
      if (burst.returned == burst.beats()) begin
        void'(read_open.pop_front());
        reads_done++;
      end
    endfunction

    function void take_write_address();
      axi_burst burst = aw_current;
      burst.address_done = 1;
      burst.address_handshake = cycle;
      for (int n = 0; n < burst.beats_taken; n++)
        write_beat(burst, n, cycle);
      response_open.push_back(burst);
      writes_open++;
      aw_presenting = 0;
    endfunction

    function void take_write_data();
      axi_burst burst = data_queue[0];
      int n = burst.beats_sent;
      burst.beat_handshake.push_back(cycle);
      burst.beats_sent++;
      burst.beats_taken++;
      if (burst.address_done)
        write_beat(burst, n, cycle);
      if (burst.beats_sent == burst.beats())
        void'(data_queue.pop_front());
    endfunction

    function void write_beat(axi_burst burst, int n, longint handshake);
      int beat_index = int'(burst.address_of(n) >> 3);
      logic [7:0] strobes = burst.strobes[n];
      bit found_uncorrectable;
      longint seq;
      if (burst.bad)
        return;
      burst.written_lines.push_back(beat_index >> 3);
      burst.written_times.push_back(handshake);
      for (int h = 0; h < 2; h++) begin
        logic [3:0] enables = strobes[h*4 +: 4];
        if (enables == 0)
          continue;
        seq = store_append(FABRIC, beat_index * 2 + h, burst.data[n][h*32 +: 32], enables, enables != 4'hf,
                           found_uncorrectable);
        if (found_uncorrectable)
          burst.expect_error = 1;
        burst.written_halves.push_back(beat_index * 2 + h);
        burst.written_seqs.push_back(seq);
      end
    endfunction

    function void take_write_response(axi_outputs_t now, axi_inputs_t driven);
      axi_burst burst;
      logic [1:0] expected;
      bit wlast_wrong;
      string who;
      if (!(now.bvalid && driven.bready))
        return;
      if (response_open.size() == 0) begin
        fail($sformatf("fabric: B (id %0d) with no open write", now.bid));
        return;
      end
      burst = response_open[0];
      who = $sformatf("fabric write id %0d of %04x", burst.id, burst.address);
      if (burst.beats_taken < burst.beats())
        fail($sformatf("%s: B after %0d of %0d W beats", who, burst.beats_taken, burst.beats()));
      if (now.bid != burst.id)
        fail($sformatf("%s: bid %0d", who, now.bid));
      wlast_wrong = burst.wlast_error == 2 || (burst.wlast_error == 1 && burst.beats() > 1);
      expected = (burst.bad || wlast_wrong || burst.expect_error) ? SLVERR : OKAY;
      if (now.bresp != expected)
        fail($sformatf("%s (length %0d, size %0d, burst %0d, wlast error %0d): bresp %0d, expected %0d", who,
                       burst.length, burst.size, burst.burst, burst.wlast_error, now.bresp, expected));
      for (int i = 0; i < burst.written_halves.size(); i++)
        store_acknowledged(burst.written_halves[i], burst.written_seqs[i]);
      for (int i = 0; i < burst.written_lines.size(); i++) begin
        check_dropped(FABRIC, who, burst.written_lines[i], burst.written_times[i]);
        if (burst.strobes[i] != 0)
          words_written++;
      end
      for (int i = 0; i < burst.written_halves.size(); i++) begin
        check_current(FABRIC, who, burst.written_halves[i], burst.written_seqs[i]);
        release_reservation(burst.written_halves[i]);
      end
      void'(response_open.pop_front());
      writes_open--;
      writes_done++;
      last_b = cycle;
    endfunction

  endclass

endpackage

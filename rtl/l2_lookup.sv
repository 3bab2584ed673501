// Lookup stage of one bank. The queue head reads its line's sharer vector and rewrites it, and a
// store that invalidates anyone takes a pending entry, all in one cycle. The head stalls and retries
// on a pending line, a busy macro port, a word whose store is not yet written, a missing response
// buffer, or a store with no entry or acknowledge slot to go to. We keep a reservation of the macro
// port for the next cycles, because a line read holds it for eight cycles and a store writes two
// cycles after its lookup.

module l2_lookup
  import l2_pkg::*;
#(
  parameter int ACK_SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 head_valid,
  input  bank_req_t            head,

  // Directory
  input  logic [5:0]           sharers,
  output logic                 directory_write,
  output logic                 directory_replace,
  output logic [5:0]           directory_set,

  // Pending table and acknowledge ring
  input  logic                 line_pending,
  input  logic                 entry_free,
  input  logic [3:0]           free_entry,
  input  logic                 slot_free,
  input  logic [3:0]           push_slot,
  input  logic [ACK_SLOTS-1:0] slot_valid,
  input  logic [ACK_SLOTS-1:0][2:0] slot_port,
  input  logic [ACK_SLOTS-1:0] slot_sent,
  output logic                 allocate_entry,
  output logic                 push_ack,
  output logic [5:0]           invalidate,
  output logic [1:0]           buffer_snapshot,
  output logic [ACK_SLOTS-1:0] slot_snapshot,
  output logic [ACK_SLOTS-1:0] queued_slots,
  output logic [ACK_SLOTS-1:0] slot_release,

  // Response buffers
  input  logic [1:0]           buffer_busy,
  input  logic [1:0][2:0]      buffer_port,
  input  logic [1:0]           buffer_done,
  output logic [1:0]           allocate_buffer,
  output logic                 buffer_wait_other,
  output logic [1:0]           buffer_release,

  // Array
  output logic                 issue,
  output logic                 go,
  output logic                 buffer,
  output logic [3:0]           entry,
  output logic                 entry_used
);

  // Head decode
  logic       read;
  logic       line_read;
  logic [5:0] own;
  logic [1:0] half_written;
  logic [1:0] half_partial;
  logic [7:0] need;

  assign read = ~head.write;
  assign line_read = read & ~head.single;
  assign own = 6'(1) << head.port;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    assign half_written[h] = |head.be[4*h +: 4];
    assign half_partial[h] = half_written[h] & ~(&head.be[4*h +: 4]);
  end

  // Macro port cycles needed from this one on. A line read takes eight, and a store writes in the
  // third and, if partial, reads in the first.
  always_comb begin
    if (line_read) begin
      need = 8'hFF;
    end else if (read) begin
      need = 8'h01;
    end else begin
      need = {5'b0, |half_written, 1'b0, |half_partial};
    end
  end

  // Fast stalls, all from registers and a short compare
  logic [6:0]  reserved;
  logic        previous_store;
  logic [10:0] previous_word;
  logic        port_conflict;
  logic        word_hazard;
  logic        no_buffer;
  logic        fast_stall;

  assign port_conflict = |(need[6:0] & reserved);
  assign word_hazard = previous_store & (previous_word == {head.line, head.beat});
  assign no_buffer = read & (&buffer_busy);
  assign fast_stall = ~head_valid | port_conflict | word_hazard | no_buffer | line_pending;

  // The macro read goes out before the late store stall is known, and is dropped if the store then waits
  assign issue = ~fast_stall & need[0];

  // Late stall through the directory read
  logic need_entry;

  assign invalidate = head.write ? sharers & ~own : 6'b0;
  assign need_entry = |invalidate;
  assign go = ~fast_stall & ~(head.write & (need_entry ? ~entry_free : ~slot_free));

  // Directory rewrite
  assign directory_write = go & (head.write | (head.port != 3'(FABRIC)));
  assign directory_replace = head.write;
  assign directory_set = own;

  // Pending entry or acknowledge slot
  assign allocate_entry = go & need_entry;
  assign push_ack = go & head.write & ~need_entry;
  assign entry = need_entry ? free_entry : push_slot;
  assign entry_used = need_entry;

  // Snapshots of older responses. A read waits for queued acknowledges of its own port. A store
  // with a pending entry waits for every queued one, since an older store to its line by another
  // port may be among them.
  // We leave out the pops that empty the buffers and the ring, because they come from the
  // response crossbar across the block. So a snapshot may hold an item that leaves in this cycle,
  // and its wait is cleared by a registered copy of the pop one cycle later.
  assign queued_slots = slot_valid;

  for (genvar s = 0; s < ACK_SLOTS; s++) begin : gen_slot
    assign slot_snapshot[s] = queued_slots[s] & (slot_port[s] == head.port);
  end

  assign buffer_snapshot = buffer_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_release <= 2'b00;
      slot_release <= '0;
    end else begin
      buffer_release <= buffer_done;
      slot_release <= slot_sent;
    end
  end

  // Response buffer
  assign buffer = buffer_busy[0];
  assign allocate_buffer[0] = go & read & ~buffer;
  assign allocate_buffer[1] = go & read & buffer;
  assign buffer_wait_other = buffer_snapshot[~buffer] & (buffer_port[~buffer] == head.port);

  // Port reservation and the store one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      previous_store <= 1'b0;
    end else begin
      reserved <= {1'b0, reserved[6:1]} | ({7{go}} & need[7:1]);
      previous_store <= go & head.write & (|half_written);
    end
  end

  always_ff @(posedge clk) begin
    previous_word <= {head.line, head.beat};
  end

endmodule

// One bank controller: queue, lookup with the directory and pending table, two SRAM macros with
// ECC, and two response buffers. An access leaves the queue head through the lookup stage, where
// the directory and pending table are read and rewritten in the same cycle and the macro read is
// issued, then the read word is registered in the array stage and corrected into a response buffer
// (or merged and written back, for a store) in the correct stage.

module l2_bank
  import l2_pkg::*;
#(
  parameter int BANK = 0,
  parameter int PENDING_ENTRIES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  output logic             init_done,

  input  logic             req_valid,
  output logic             req_ready,
  input  bank_req_t        req,

  output logic [1:0]       beat_valid,
  output read_beat_t [1:0] beat,
  input  logic [1:0]       beat_ready,

  output logic             ack_valid,
  output store_ack_t       ack,
  input  logic             ack_ready,

  output logic [5:0]       inv_valid,
  output logic [5:0][7:0]  inv_line,
  output logic [5:0][3:0]  inv_entry,
  input  logic [5:0]       inv_ready,

  input  logic [5:0]       inv_ack_valid,
  input  logic [5:0][3:0]  inv_ack_entry,

  output ecc_event_t       ecc_event,
  input  logic             inject_armed,
  input  logic             inject_half,
  input  logic [38:0]      inject_mask,
  input  logic             inject_setting,
  output logic             inject_done,
  output logic             inject_done_setting
);

  // Four slots cover a store every cycle from lookup to acknowledge
  localparam int ACK_SLOTS = 4;

  // Queue
  logic        queue_full;
  logic        head_valid;
  bank_req_t   head;
  logic [15:0] head_upper;
  logic [15:0] head_lower;
  logic        go;

  // The memory initialization ends in the channel, so the crossbar sees a copy registered here
  logic init_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_ready <= 1'b0;
    end else begin
      init_ready <= init_done;
    end
  end

  assign req_ready = init_ready & ~queue_full;

  l2_bank_queue queue (
    .clk        (clk),
    .rst        (rst),
    .push       (req_valid & req_ready),
    .req        (req),
    .full       (queue_full),
    .pop        (go),
    .head_valid (head_valid),
    .head       (head),
    .head_upper (head_upper),
    .head_lower (head_lower)
  );

  // Directory
  logic [5:0] sharers;
  logic       directory_write;
  logic       directory_replace;
  logic [5:0] directory_set;

  l2_directory directory (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .upper   (head_upper),
    .lower   (head_lower),
    .sharers (sharers),
    .write   (directory_write),
    .replace (directory_replace),
    .set     (directory_set)
  );

  // Lookup
  logic                        line_pending;
  logic                        entry_free;
  logic [3:0]                  free_entry;
  logic                        slot_free;
  logic [3:0]                  push_slot;
  logic [ACK_SLOTS-1:0]        slot_valid;
  logic [ACK_SLOTS-1:0][2:0]   slot_port;
  logic [ACK_SLOTS-1:0]        slot_sent;
  logic                        allocate_entry;
  logic                        push_ack;
  logic [5:0]                  invalidate;
  logic [1:0]                  buffer_snapshot;
  logic [ACK_SLOTS-1:0]        slot_snapshot;
  logic [ACK_SLOTS-1:0]        queued_slots;
  logic [ACK_SLOTS-1:0]        slot_release;
  logic [1:0]                  buffer_busy;
  logic [1:0][2:0]             buffer_port;
  logic [1:0]                  buffer_done;
  logic [1:0]                  allocate_buffer;
  logic                        buffer_wait_other;
  logic [1:0]                  buffer_release;
  logic                        issue;
  logic                        buffer;
  logic [3:0]                  entry;
  logic                        entry_used;

  l2_lookup #(
    .ACK_SLOTS (ACK_SLOTS)
  ) lookup (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head              (head),
    .sharers           (sharers),
    .directory_write   (directory_write),
    .directory_replace (directory_replace),
    .directory_set     (directory_set),
    .line_pending      (line_pending),
    .entry_free        (entry_free),
    .free_entry        (free_entry),
    .slot_free         (slot_free),
    .push_slot         (push_slot),
    .slot_valid        (slot_valid),
    .slot_port         (slot_port),
    .slot_sent         (slot_sent),
    .allocate_entry    (allocate_entry),
    .push_ack          (push_ack),
    .invalidate        (invalidate),
    .buffer_snapshot   (buffer_snapshot),
    .slot_snapshot     (slot_snapshot),
    .queued_slots      (queued_slots),
    .slot_release      (slot_release),
    .buffer_busy       (buffer_busy),
    .buffer_port       (buffer_port),
    .buffer_done       (buffer_done),
    .allocate_buffer   (allocate_buffer),
    .buffer_wait_other (buffer_wait_other),
    .buffer_release    (buffer_release),
    .issue             (issue),
    .go                (go),
    .buffer            (buffer),
    .entry             (entry),
    .entry_used        (entry_used)
  );

  // Array and correct stages
  logic [1:0]  buffer_write;
  logic [63:0] buffer_data;
  logic        buffer_error;
  logic        written;
  logic        written_error;
  logic [3:0]  written_entry;
  logic        written_entry_used;

  l2_array array (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .head               (head),
    .issue              (issue),
    .go                 (go),
    .buffer             (buffer),
    .entry              (entry),
    .entry_used         (entry_used),
    .buffer_write       (buffer_write),
    .buffer_data        (buffer_data),
    .buffer_error       (buffer_error),
    .written            (written),
    .written_error      (written_error),
    .written_entry      (written_entry),
    .written_entry_used (written_entry_used),
    .ecc_event          (ecc_event),
    .inject_armed       (inject_armed),
    .inject_half        (inject_half),
    .inject_mask        (inject_mask),
    .inject_setting     (inject_setting),
    .inject_done        (inject_done),
    .inject_done_setting (inject_done_setting)
  );

  // Pending table
  logic       entry_request;
  store_ack_t entry_ack;
  logic       entry_taken;

  l2_pending_table #(
    .PENDING_ENTRIES (PENDING_ENTRIES),
    .ACK_SLOTS       (ACK_SLOTS)
  ) pending (
    .clk              (clk),
    .rst              (rst),
    .lookup_line      (head.line),
    .line_pending     (line_pending),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .allocate         (allocate_entry),
    .allocate_cores   (invalidate),
    .allocate_port    (head.port),
    .allocate_tag     (head.tag),
    .allocate_buffers (buffer_snapshot),
    .allocate_slots   (queued_slots),
    .written          (written & written_entry_used),
    .written_entry    (written_entry),
    .written_error    (written_error),
    .buffer_port      (buffer_port),
    .buffer_done      (buffer_release),
    .slot_sent        (slot_release),
    .inv_valid        (inv_valid),
    .inv_line         (inv_line),
    .inv_entry        (inv_entry),
    .inv_ready        (inv_ready),
    .inv_ack_valid    (inv_ack_valid),
    .inv_ack_entry    (inv_ack_entry),
    .ack_request      (entry_request),
    .ack_candidate    (entry_ack),
    .ack_taken        (entry_taken)
  );

  // Store acknowledges
  l2_ack_queue #(
    .ACK_SLOTS (ACK_SLOTS)
  ) acknowledge (
    .clk           (clk),
    .rst           (rst),
    .push          (push_ack),
    .push_port     (head.port),
    .push_tag      (head.tag),
    .push_buffers  (buffer_snapshot),
    .slot_free     (slot_free),
    .push_slot     (push_slot),
    .slot_valid    (slot_valid),
    .slot_port     (slot_port),
    .written       (written & ~written_entry_used),
    .written_slot  (written_entry),
    .written_error (written_error),
    .buffer_port   (buffer_port),
    .buffer_done   (buffer_release),
    .entry_request (entry_request),
    .entry_ack     (entry_ack),
    .entry_taken   (entry_taken),
    .slot_sent     (slot_sent),
    .ack_valid     (ack_valid),
    .ack           (ack),
    .ack_ready     (ack_ready)
  );

  // Response buffer claims
  // The lookup stage claims a buffer and sees it free again through the registered done, all
  // beside it in the north strip. The buffer in the south strip takes the claim one cycle later
  // from the allocate registers, still a cycle ahead of its first beat, so no path runs from the
  // lookup decision across the macro band in one cycle.
  logic [1:0]           claimed;
  logic [1:0][2:0]      claimed_port;
  logic [1:0]           allocate_q;
  logic [2:0]           allocate_port_q;
  logic [3:0]           allocate_tag_q;
  logic                 allocate_single_q;
  logic [ACK_SLOTS:0]   allocate_wait_q;

  assign buffer_busy = claimed;
  assign buffer_port = claimed_port;

  for (genvar b = 0; b < 2; b++) begin : gen_claim
    always_ff @(posedge clk) begin
      if (rst) begin
        claimed[b] <= 1'b0;
      end else begin
        claimed[b] <= allocate_buffer[b] | (claimed[b] & ~buffer_release[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_buffer[b]) begin
        claimed_port[b] <= head.port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_q <= 2'b00;
    end else begin
      allocate_q <= allocate_buffer;
    end
  end

  // Releases in this cycle are applied here, and later ones in the buffer
  always_ff @(posedge clk) begin
    allocate_port_q <= head.port;
    allocate_tag_q <= head.tag;
    allocate_single_q <= head.single;
    allocate_wait_q <= {buffer_wait_other, slot_snapshot} & ~{buffer_release[~buffer], slot_release};
  end

  // Response buffers
  for (genvar b = 0; b < 2; b++) begin : gen_response
    l2_response_buffer #(
      .WAITS (ACK_SLOTS + 1)
    ) response (
      .clk             (clk),
      .rst             (rst),
      .allocate        (allocate_q[b]),
      .allocate_port   (allocate_port_q),
      .allocate_tag    (allocate_tag_q),
      .allocate_single (allocate_single_q),
      .allocate_wait   (allocate_wait_q),
      .release_wait    ({buffer_release[1 - b], slot_release}),
      .busy            (),
      .port            (),
      .done            (buffer_done[b]),
      .write           (buffer_write[b]),
      .write_data      (buffer_data),
      .write_error     (buffer_error),
      .beat_valid      (beat_valid[b]),
      .beat            (beat[b]),
      .beat_ready      (beat_ready[b])
    );
  end

endmodule

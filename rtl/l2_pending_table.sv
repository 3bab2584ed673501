// Pending-invalidation table of one bank. A store that finds other sharers in lookup loads an entry
// with its line, the cores to invalidate and their count, and every acknowledge takes one off that count.
// Each core has an output register, fed by the lowest entry that still owes it an invalidation and
// is not held back by read beats that were in the response buffers at the store's lookup. An entry
// blocks its line until its store acknowledge has left the bank.

module l2_pending_table
  import l2_pkg::*;
#(
  parameter int PENDING_ENTRIES = 8,
  parameter int ACK_SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Lookup
  input  logic [7:0]           lookup_line,
  output logic                 line_pending,
  output logic                 entry_free,
  output logic [3:0]           free_entry,
  input  logic                 allocate,
  input  logic [5:0]           allocate_cores,
  input  logic [2:0]           allocate_port,
  input  logic [3:0]           allocate_tag,
  input  logic [1:0]           allocate_buffers,
  input  logic [ACK_SLOTS-1:0] allocate_slots,

  // Write stage
  input  logic                 written,
  input  logic [3:0]           written_entry,
  input  logic                 written_error,

  // Response buffers and plain acknowledge slots that have gone, a cycle late
  input  logic [1:0][2:0]      buffer_port,
  input  logic [1:0]           buffer_done,
  input  logic [ACK_SLOTS-1:0] slot_sent,

  // Invalidations and their acknowledges
  output logic [5:0]           inv_valid,
  output logic [5:0][7:0]      inv_line,
  output logic [5:0][3:0]      inv_entry,
  input  logic [5:0]           inv_ready,
  input  logic [5:0]           inv_ack_valid,
  input  logic [5:0][3:0]      inv_ack_entry,

  // Store acknowledge candidate
  output logic                 ack_request,
  output store_ack_t           ack_candidate,
  input  logic                 ack_taken
);

  localparam int N = PENDING_ENTRIES;

  // The acknowledges come from the core ports across the block, so we register them on arrival
  logic [5:0]      ack_valid;
  logic [5:0][3:0] ack_entry_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= inv_ack_valid;
    end
  end

  // An identifier loads only with its own valid. Loaded every cycle, it would equal the other
  // banks' copies, and synthesis would merge the four into one register far from three of them.
  for (genvar k = 0; k < CORES; k++) begin : gen_ack
    always_ff @(posedge clk) begin
      if (inv_ack_valid[k]) begin
        ack_entry_id[k] <= inv_ack_entry[k];
      end
    end
  end

  logic [N-1:0]                valid;
  logic [N-1:0][7:0]           line;
  logic [N-1:0][2:0]           count;
  logic [N-1:0][5:0]           unsent;
  logic [N-1:0][1:0]           buffer_wait;
  logic [N-1:0][ACK_SLOTS-1:0] slot_wait;
  logic [N-1:0]                store_written;
  logic [N-1:0]                error;
  logic [N-1:0][2:0]           port;
  logic [N-1:0][3:0]           tag;

  // Line match and free entry
  logic [N-1:0] match;

  for (genvar e = 0; e < N; e++) begin : gen_match
    assign match[e] = valid[e] & (line[e] == lookup_line);
  end

  assign line_pending = |match;
  assign entry_free = ~(&valid);

  logic [N-1:0] free_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    free_entry = '0;
    for (int e = 0; e < N; e++) begin
      free_first[e] = ~valid[e] & ~seen;
      seen |= ~valid[e];
      free_entry |= 4'(e) & {4{free_first[e]}};
    end
  end

  // Holds from older read beats, per core and for the store's own port
  logic [N-1:0][5:0] held;
  logic [N-1:0]      own_held;

  for (genvar e = 0; e < N; e++) begin : gen_held
    for (genvar c = 0; c < CORES; c++) begin : gen_core
      assign held[e][c] = (buffer_wait[e][0] & (buffer_port[0] == 3'(c))) | (buffer_wait[e][1] & (buffer_port[1] == 3'(c)));
    end

    assign own_held[e] = (buffer_wait[e][0] & (buffer_port[0] == port[e])) | (buffer_wait[e][1] & (buffer_port[1] == port[e])) | (|slot_wait[e]);
  end

  // Invalidation output registers
  logic [CORES-1:0][N-1:0] candidate;
  logic [CORES-1:0]        load;
  logic [CORES-1:0][3:0]   pick;
  logic [CORES-1:0][7:0]   pick_line;
  logic [N-1:0][5:0]       sent;

  for (genvar c = 0; c < CORES; c++) begin : gen_inv
    logic [N-1:0] first;

    for (genvar e = 0; e < N; e++) begin : gen_candidate
      assign candidate[c][e] = valid[e] & unsent[e][c] & ~held[e][c];
      assign sent[e][c] = load[c] & first[e];
    end

    // Lowest candidate as a one-hot vector, then an AND-OR select, which keeps the depth logarithmic
    always_comb begin
      logic seen;
      seen = 1'b0;
      pick[c] = '0;
      pick_line[c] = '0;
      for (int e = 0; e < N; e++) begin
        first[e] = candidate[c][e] & ~seen;
        seen |= candidate[c][e];
        pick[c] |= 4'(e) & {4{first[e]}};
        pick_line[c] |= line[e] & {8{first[e]}};
      end
    end

    assign load[c] = ~inv_valid[c] | inv_ready[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        inv_valid[c] <= 1'b0;
      end else if (load[c]) begin
        inv_valid[c] <= |candidate[c];
      end
    end

    always_ff @(posedge clk) begin
      if (load[c]) begin
        inv_line[c] <= pick_line[c];
        inv_entry[c] <= pick[c];
      end
    end
  end

  // Store acknowledge candidate, lowest entry first. An entry stays ready until its acknowledge is
  // taken, so we register the ready flags to keep the output short.
  logic [N-1:0] ready;
  logic [N-1:0] ready_registered;
  logic [N-1:0] ack_first;

  for (genvar e = 0; e < N; e++) begin : gen_ready
    assign ready[e] = valid[e] & store_written[e] & (count[e] == 3'd0) & ~own_held[e];
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    ack_candidate = '0;
    for (int e = 0; e < N; e++) begin
      ack_first[e] = ready_registered[e] & ~seen;
      seen |= ready_registered[e];
      ack_candidate |= {port[e], tag[e], error[e]} & {8{ack_first[e]}};
    end
  end

  assign ack_request = |ready_registered;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_registered <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        ready_registered[e] <= ready[e] & ~(ack_taken & ack_first[e]);
      end
    end
  end

  // Entries
  for (genvar e = 0; e < N; e++) begin : gen_entry
    logic       allocate_here;
    logic [2:0] acknowledged;
    logic [2:0] core_count;

    assign allocate_here = allocate & free_first[e];

    always_comb begin
      acknowledged = '0;
      core_count = '0;
      for (int k = 0; k < CORES; k++) begin
        acknowledged += 3'(ack_valid[k] & (ack_entry_id[k] == 4'(e)));
        core_count += 3'(allocate_cores[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[e] <= 1'b0;
      end else if (allocate_here) begin
        valid[e] <= 1'b1;
      end else if (ack_taken & ack_first[e]) begin
        valid[e] <= 1'b0;
      end
    end

    // A free entry takes the lookup's fields in every cycle, so only its valid waits for the late
    // allocate decision
    always_ff @(posedge clk) begin
      if (~valid[e]) begin
        line[e] <= lookup_line;
        port[e] <= allocate_port;
        tag[e] <= allocate_tag;
        unsent[e] <= allocate_cores;
        count[e] <= core_count;
        buffer_wait[e] <= allocate_buffers & ~buffer_done;
        slot_wait[e] <= allocate_slots & ~slot_sent;
        store_written[e] <= 1'b0;
      end else begin
        unsent[e] <= unsent[e] & ~sent[e];
        count[e] <= count[e] - acknowledged;
        buffer_wait[e] <= buffer_wait[e] & ~buffer_done;
        slot_wait[e] <= slot_wait[e] & ~slot_sent;
        if (written & (written_entry == 4'(e))) begin
          store_written[e] <= 1'b1;
          error[e] <= written_error;
        end
      end
    end
  end

endmodule

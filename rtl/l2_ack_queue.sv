// Store acknowledges of one bank. Stores that needed no pending entry wait in a ring, in lookup
// order, and the ring head and the pending table's candidate take turns at the output. An
// acknowledge waits for read beats of its own port that were in the response buffers at its lookup.
// The ring depth must be a power of two.

module l2_ack_queue
  import l2_pkg::*;
#(
  parameter int ACK_SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  // Lookup
  input  logic                 push,
  input  logic [2:0]           push_port,
  input  logic [3:0]           push_tag,
  input  logic [1:0]           push_buffers,
  output logic                 slot_free,
  output logic [3:0]           push_slot,
  output logic [ACK_SLOTS-1:0] slot_valid,
  output logic [ACK_SLOTS-1:0][2:0] slot_port,

  // Write stage
  input  logic                 written,
  input  logic [3:0]           written_slot,
  input  logic                 written_error,

  // Response buffers
  input  logic [1:0][2:0]      buffer_port,
  input  logic [1:0]           buffer_done,

  // Pending table candidate
  input  logic                 entry_request,
  input  store_ack_t           entry_ack,
  output logic                 entry_taken,

  output logic [ACK_SLOTS-1:0] slot_sent,
  output logic                 ack_valid,
  output store_ack_t           ack,
  input  logic                 ack_ready
);

  localparam int INDEX = $clog2(ACK_SLOTS);

  logic [ACK_SLOTS-1:0][3:0] tag;
  logic [ACK_SLOTS-1:0]      error;
  logic [ACK_SLOTS-1:0]      store_written;
  logic [ACK_SLOTS-1:0][1:0] buffer_wait;
  logic [INDEX-1:0]          head;
  logic [INDEX-1:0]          tail;
  logic                      head_ready;
  logic [ACK_SLOTS-1:0]      slot_ready;
  logic [ACK_SLOTS-1:0]      slot_ready_registered;
  logic                      head_taken;
  logic                      prefer_entry;

  assign slot_free = ~(&slot_valid);
  assign push_slot = 4'(tail);

  // Ring
  for (genvar s = 0; s < ACK_SLOTS; s++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (push & (tail == INDEX'(s))) begin
        slot_valid[s] <= 1'b1;
      end else if (slot_sent[s]) begin
        slot_valid[s] <= 1'b0;
      end
    end

    // The free slot at the tail takes the lookup's fields in every cycle, so only its valid waits
    // for the late push decision
    always_ff @(posedge clk) begin
      if (~slot_valid[s] & (tail == INDEX'(s))) begin
        slot_port[s] <= push_port;
        tag[s] <= push_tag;
        buffer_wait[s] <= push_buffers & ~buffer_done;
        store_written[s] <= 1'b0;
      end else begin
        buffer_wait[s] <= buffer_wait[s] & ~buffer_done;
        if (written & (written_slot == 4'(s))) begin
          store_written[s] <= 1'b1;
          error[s] <= written_error;
        end
      end
    end

    assign slot_sent[s] = head_taken & (head == INDEX'(s));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + INDEX'(1);
      end
      if (head_taken) begin
        head <= head + INDEX'(1);
      end
    end
  end

  // A slot stays ready until it is sent, so the ready flags are registered to keep the output short
  for (genvar s = 0; s < ACK_SLOTS; s++) begin : gen_ready
    assign slot_ready[s] = slot_valid[s] & store_written[s] & ~(|(buffer_wait[s] & {buffer_port[1] == slot_port[s], buffer_port[0] == slot_port[s]}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready_registered <= '0;
    end else begin
      slot_ready_registered <= slot_ready & ~slot_sent;
    end
  end

  assign head_ready = slot_ready_registered[head];

  // Choice, alternating when both are ready
  logic use_entry;

  assign use_entry = entry_request & (prefer_entry | ~head_ready);
  assign ack_valid = head_ready | entry_request;
  assign ack.port = use_entry ? entry_ack.port : slot_port[head];
  assign ack.tag = use_entry ? entry_ack.tag : tag[head];
  assign ack.error = use_entry ? entry_ack.error : error[head];
  assign entry_taken = use_entry & ack_ready;
  assign head_taken = ~use_entry & head_ready & ack_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_entry <= 1'b0;
    end else if (ack_valid & ack_ready) begin
      prefer_entry <= head_taken;
    end
  end

endmodule

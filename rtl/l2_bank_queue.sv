// Four-entry bank queue whose head register is the lookup stage input

module l2_bank_queue
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  bank_req_t   req,
  output logic        full,

  input  logic        pop,
  output logic        head_valid,
  output bank_req_t   head,
  output logic [15:0] head_upper,
  output logic [15:0] head_lower
);

  // Head register and a three-entry ring behind it
  bank_req_t   ring [3];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  ring_count;
  logic        ring_empty;
  logic        head_free;
  logic        head_from_ring;
  logic        head_from_req;
  logic        ring_push;
  logic        ring_pop;
  bank_req_t   head_next;

  assign ring_empty = ring_count == 2'd0;
  assign head_free = ~head_valid | pop;
  assign head_from_ring = head_free & ~ring_empty;
  assign head_from_req = head_free & ring_empty & push;
  assign ring_push = push & ~head_from_req;
  assign ring_pop = head_from_ring;

  // Counted from registers only, so the crossbar sees no path from this cycle's lookup
  assign full = head_valid & (ring_count == 2'd3);

  // Ring
  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring[write_index] <= req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (ring_pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
    end
  end

  // Head with its line pre-decoded into two one-hot groups
  assign head_next = head_from_ring ? ring[read_index] : req;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_from_ring | head_from_req;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring | head_from_req) begin
      head <= head_next;
      head_upper <= 16'(1) << head_next.line[7:4];
      head_lower <= 16'(1) << head_next.line[3:0];
    end
  end

endmodule

// Request crossbar. Each of the seven ports (six cores, then the fabric) sends its requests into
// a three-entry queue of its own here, while it holds a credit, and each bank takes the oldest queue
// front that targets it. The queues sit in the north strip beside the bank queues, so the choice
// reads only local registers, and the credits go back to the ports as registered pulses. Age is
// one bit per pair of ports, set when a front is loaded, with ties going to the lower port number.
module l2_request_crossbar
  import l2_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [PORTS-1:0]            head_valid,
  input  logic [PORTS-1:0][BANKS-1:0] head_bank,
  input  bank_req_t [PORTS-1:0]       head,
  output logic [PORTS-1:0]            head_grant,

  output logic [BANKS-1:0]            bank_valid,
  output bank_req_t [BANKS-1:0]       bank_req,
  input  logic [BANKS-1:0]            bank_ready
);

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;
  localparam int WIDTH = $bits(bank_req_t);

  logic [PORTS-1:0]            front_valid;
  logic [PORTS-1:0][BANKS-1:0] front_bank;
  bank_req_t [PORTS-1:0]       front;
  logic [PORTS-1:0]            front_load;
  logic [PORTS-1:0]            taken;
  logic [PORTS-1:0]            freed;

  // Credits, kept at each port. A port may send while fewer than three of its requests are here
  // or on their way, because a credit comes back three cycles after its request was sent.
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    logic [1:0] used;

    assign head_grant[p] = head_valid[p] & (used != 2'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        used <= 2'd0;
      end else begin
        used <= used + 2'(head_grant[p]) - 2'(freed[p]);
      end
    end
  end

  // Port queues, a ring of three entries each. Entries never move. A granted request crosses from
  // the port in its grant cycle and lands in the entry at the write pointer, the choice sees the
  // entry at the read pointer, and a taken front only advances that pointer.
  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    bank_req_t        entry [3];
    logic [BANKS-1:0] entry_bank [3];
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       count;

    // The entry at the write pointer is free unless the ring is full, so it takes the port's
    // head in every such cycle. The grant, which crosses from the port late in the cycle, only
    // moves the pointer.
    always_ff @(posedge clk) begin
      if (count != 2'd3) begin
        entry[write_pointer] <= head[p];
        entry_bank[write_pointer] <= head_bank[p];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 2'd0;
        freed[p] <= 1'b0;
      end else begin
        if (head_grant[p]) begin
          write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        end
        if (taken[p]) begin
          read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        end
        count <= count + 2'(head_grant[p]) - 2'(taken[p]);
        freed[p] <= taken[p];
      end
    end

    assign front_valid[p] = count != 2'd0;
    assign front[p] = entry[read_pointer];
    assign front_bank[p] = entry_bank[read_pointer];

    // A new front shows in the next cycle when a request lands in an empty queue, or when the
    // front is taken and another request is behind it
    assign front_load[p] = (head_grant[p] & (count == 2'd0)) | (taken[p] & ((count >= 2'd2) | head_grant[p]));
  end

  // older[p][q] means front p was loaded before front q. One bit per pair p < q is stored.
  logic [PAIRS-1:0]                       older_stored;
  logic [PORTS-1:0][PORTS-1:0]            older;
  logic [BANKS-1:0][PORTS-1:0]            wants;
  logic [BANKS-1:0][PORTS-1:0][PORTS-1:0] unbeaten;
  logic [BANKS-1:0][PORTS-1:0]            wins;
  logic [PORTS-1:0][BANKS-1:0]            taken_by;
  logic [BANKS-1:0][PORTS-1:0][WIDTH-1:0] offers;

  for (genvar p = 0; p < PORTS; p++) begin : g_row
    for (genvar q = 0; q < PORTS; q++) begin : g_column
      if (p < q) begin : g_stored
        assign older[p][q] = older_stored[p * PORTS - p * (p + 1) / 2 + q - p - 1];
      end else if (p > q) begin : g_mirrored
        assign older[p][q] = ~older_stored[q * PORTS - q * (q + 1) / 2 + p - q - 1];
      end else begin : g_self
        assign older[p][q] = 1'b1;
      end
    end
  end

  // Oldest front per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign wants[b][p] = front_valid[p] & front_bank[p][b];
      for (genvar q = 0; q < PORTS; q++) begin : g_rival
        assign unbeaten[b][p][q] = ~wants[b][q] | older[p][q];
      end
      assign wins[b][p] = wants[b][p] & (&unbeaten[b][p]);
      assign taken_by[p][b] = wins[b][p] & bank_ready[b];
      assign offers[b][p] = {WIDTH{wins[b][p]}} & front[p];
    end

    // One-hot AND-OR mux into the bank
    logic [WIDTH-1:0] chosen;

    always_comb begin
      chosen = '0;
      for (int p = 0; p < PORTS; p++) begin
        chosen = chosen | offers[b][p];
      end
    end

    assign bank_valid[b] = |wants[b];
    assign bank_req[b] = chosen;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_taken
    assign taken[p] = |taken_by[p];
  end

  // Age update. A front loaded this cycle is younger than every front that
  // stays, and of two loaded together the lower port is older.
  for (genvar p = 0; p < PORTS; p++) begin : g_age_row
    for (genvar q = p + 1; q < PORTS; q++) begin : g_age_column
      localparam int PAIR = p * PORTS - p * (p + 1) / 2 + q - p - 1;

      always_ff @(posedge clk) begin
        if (rst) begin
          older_stored[PAIR] <= 1'b0;
        end else if (front_load[p] & front_load[q]) begin
          older_stored[PAIR] <= 1'b1;
        end else if (front_load[p]) begin
          older_stored[PAIR] <= 1'b0;
        end else if (front_load[q]) begin
          older_stored[PAIR] <= 1'b1;
        end
      end
    end
  end

endmodule

// Request crossbar. Each of the seven ports (six cores, then the fabric) offers one head request,
// and each bank takes the oldest head that targets it. Age is kept as one bit per pair of ports,
// set when a head is loaded, so the order is arrival at the crossbar with ties going to the lower
// port number. The bank's req_ready comes from its own registers, so the choice and the grant
// close no loop through the bank.
module l2_request_crossbar
  import l2_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [PORTS-1:0]            head_valid,
  input  logic [PORTS-1:0][BANKS-1:0] head_bank,
  input  bank_req_t [PORTS-1:0]       head,
  input  logic [PORTS-1:0]            head_load,
  output logic [PORTS-1:0]            head_grant,

  output logic [BANKS-1:0]            bank_valid,
  output bank_req_t [BANKS-1:0]       bank_req,
  input  logic [BANKS-1:0]            bank_ready
);

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;
  localparam int WIDTH = $bits(bank_req_t);

  // older[p][q] means head p arrived before head q. One bit per pair p < q is stored.
  logic [PAIRS-1:0]                       older_stored;
  logic [PORTS-1:0][PORTS-1:0]            older;
  logic [BANKS-1:0][PORTS-1:0]            wants;
  logic [BANKS-1:0][PORTS-1:0][PORTS-1:0] unbeaten;
  logic [BANKS-1:0][PORTS-1:0]            wins;
  logic [PORTS-1:0][BANKS-1:0]            granted_by;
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

  // Oldest head per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign wants[b][p] = head_valid[p] & head_bank[p][b];
      for (genvar q = 0; q < PORTS; q++) begin : g_rival
        assign unbeaten[b][p][q] = ~wants[b][q] | older[p][q];
      end
      assign wins[b][p] = wants[b][p] & (&unbeaten[b][p]);
      assign granted_by[p][b] = wins[b][p] & bank_ready[b];
      assign offers[b][p] = {WIDTH{wins[b][p]}} & head[p];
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

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    assign head_grant[p] = |granted_by[p];
  end

  // Age update. A head loaded this cycle is younger than every head that
  // stays, and of two loaded together the lower port is older.
  for (genvar p = 0; p < PORTS; p++) begin : g_age_row
    for (genvar q = p + 1; q < PORTS; q++) begin : g_age_column
      localparam int PAIR = p * PORTS - p * (p + 1) / 2 + q - p - 1;

      always_ff @(posedge clk) begin
        if (rst) begin
          older_stored[PAIR] <= 1'b0;
        end else if (head_load[p] & head_load[q]) begin
          older_stored[PAIR] <= 1'b1;
        end else if (head_load[p]) begin
          older_stored[PAIR] <= 1'b0;
        end else if (head_load[q]) begin
          older_stored[PAIR] <= 1'b1;
        end
      end
    end
  end

endmodule

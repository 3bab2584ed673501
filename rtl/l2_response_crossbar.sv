// Response and invalidation crossbar. For every core we pick a bank round robin, and within that
// bank the oldest of its two beat channels and the core's store acknowledge register, and a line
// read then holds the core's path for all eight beats. Invalidations get their own round robin per
// core. Each beat channel from a bank first meets a holding register that keeps the beat when no
// one takes it, so every ready back to a bank is a register and no path runs from one bank
// through a choice into another. The choice sits beside the response buffers in the south strip,
// so each core's pick goes through a stage register before it crosses to the port. Store
// acknowledges and invalidations are decided in the north strip beside the banks' tables and
// sent across on credit.
module l2_response_crossbar
  import l2_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rst_north,

  input  logic [BANKS-1:0][1:0]             beat_valid,
  input  read_beat_t [BANKS-1:0][1:0]       beat,
  output logic [BANKS-1:0][1:0]             beat_ready,
  input  logic [BANKS-1:0]                  store_ack_valid,
  input  store_ack_t [BANKS-1:0]            store_ack,
  output logic [BANKS-1:0]                  store_ack_ready,

  input  logic [BANKS-1:0][CORES-1:0]       inv_valid,
  input  logic [BANKS-1:0][CORES-1:0][7:0]  inv_line,
  input  logic [BANKS-1:0][CORES-1:0][3:0]  inv_entry,
  output logic [BANKS-1:0][CORES-1:0]       inv_ready,
  output logic [BANKS-1:0][CORES-1:0]       inv_ack_valid,
  output logic [BANKS-1:0][CORES-1:0][3:0]  inv_ack_entry,

  output logic [CORES-1:0]                  response_valid,
  output logic [CORES-1:0][63:0]            response_data,
  output logic [CORES-1:0][3:0]             response_tag,
  output logic [CORES-1:0]                  response_write,
  output logic [CORES-1:0]                  response_last,
  output logic [CORES-1:0]                  response_error,

  output logic [CORES-1:0]                  inv_push,
  output logic [CORES-1:0][9:0]             inv_push_addr,
  output logic [CORES-1:0][5:0]             inv_push_id,
  input  logic [CORES-1:0]                  inv_free,

  input  logic [CORES-1:0]                  core_ack_valid,
  input  logic [CORES-1:0][5:0]             core_ack_id,

  output logic                              fabric_beat_valid,
  output logic [2:0]                        fabric_beat_tag,
  output logic [63:0]                       fabric_beat_data,
  output logic                              fabric_beat_error,
  output logic [BANKS-1:0]                  fabric_ack_valid,
  output logic [BANKS-1:0][1:0]             fabric_ack_tag,
  output logic [BANKS-1:0]                  fabric_ack_error
);

  // Channels of one bank: 0 and 1 are the beat channels, 2 the store acknowledge
  localparam int CHANNELS = 3;
  localparam int ACK = 2;
  localparam int SOURCES = 2 * BANKS;

  logic [CORES-1:0][BANKS-1:0][CHANNELS-1:0] taken_by;
  logic [BANKS-1:0][CORES-1:0]               ack_capture;
  logic [BANKS-1:0][CORES-1:0]               ack_full;
  logic [CORES-1:0][BANKS-1:0]               ack_freed;
  logic [SOURCES-1:0]                        fabric_beat_offers;
  logic [SOURCES-1:0]                        fabric_beat_taken;
  logic [SOURCES-1:0][2:0]                   fabric_tag_terms;
  logic [SOURCES-1:0][63:0]                  fabric_data_terms;
  logic [SOURCES-1:0]                        fabric_error_terms;

  logic [BANKS-1:0][1:0]                     beat_front_valid;
  read_beat_t [BANKS-1:0][1:0]               beat_front;
  logic [BANKS-1:0][1:0]                     beat_offer_valid;
  read_beat_t [BANKS-1:0][1:0]               beat_offer;
  logic [BANKS-1:0][CORES-1:0]               inv_front_valid;
  logic [BANKS-1:0][CORES-1:0][7:0]          inv_front_line;
  logic [BANKS-1:0][CORES-1:0][3:0]          inv_front_entry;
  logic [BANKS-1:0][CORES-1:0]               inv_offer_valid;
  logic [BANKS-1:0][CORES-1:0][7:0]          inv_offer_line;
  logic [BANKS-1:0][CORES-1:0][3:0]          inv_offer_entry;
  logic [BANKS-1:0][CORES-1:0]               inv_taken;

  // Holding registers in front of the banks. An item waits here only when
  // its bank popped it and no one took it in the same cycle, and it goes out
  // ahead of whatever its bank shows next.
  for (genvar b = 0; b < BANKS; b++) begin : g_front
    for (genvar k = 0; k < 2; k++) begin : g_beat
      assign beat_offer_valid[b][k] = beat_front_valid[b][k] | beat_valid[b][k];
      assign beat_offer[b][k] = beat_front_valid[b][k] ? beat_front[b][k] : beat[b][k];
      assign beat_ready[b][k] = ~beat_front_valid[b][k];

      always_ff @(posedge clk) begin
        if (beat_ready[b][k] & beat_valid[b][k]) begin
          beat_front[b][k] <= beat[b][k];
        end
      end
    end

    // Store acknowledges, decided beside the bank. The bank keeps its own copy of which cores'
    // acknowledge registers are full, so a capture never waits for the response choice in the
    // south strip. The fabric takes every acknowledge at once.
    logic [CORES-1:0] ack_for_core;

    assign store_ack_ready[b] = ~(|(ack_full[b] & ack_for_core));

    for (genvar c = 0; c < CORES; c++) begin : g_ack_full
      assign ack_for_core[c] = store_ack[b].port == 3'(c);
      assign ack_capture[b][c] = store_ack_valid[b] & ack_for_core[c] & ~ack_full[b][c];

      always_ff @(posedge clk) begin
        if (rst_north) begin
          ack_full[b][c] <= 1'b0;
        end else begin
          ack_full[b][c] <= ack_capture[b][c] | (ack_full[b][c] & ~ack_freed[c][b]);
        end
      end
    end

    for (genvar c = 0; c < CORES; c++) begin : g_inv
      assign inv_offer_valid[b][c] = inv_front_valid[b][c] | inv_valid[b][c];
      assign inv_offer_line[b][c] = inv_front_valid[b][c] ? inv_front_line[b][c] : inv_line[b][c];
      assign inv_offer_entry[b][c] = inv_front_valid[b][c] ? inv_front_entry[b][c] : inv_entry[b][c];
      assign inv_ready[b][c] = ~inv_front_valid[b][c];

      always_ff @(posedge clk) begin
        if (inv_ready[b][c] & inv_valid[b][c]) begin
          inv_front_line[b][c] <= inv_line[b][c];
          inv_front_entry[b][c] <= inv_entry[b][c];
        end
      end

      always_ff @(posedge clk) begin
        if (rst_north) begin
          inv_front_valid[b][c] <= 1'b0;
        end else begin
          inv_front_valid[b][c] <= inv_offer_valid[b][c] & ~inv_taken[b][c];
        end
      end
    end
  end

  for (genvar c = 0; c < CORES; c++) begin : g_core

    logic [BANKS-1:0][CHANNELS-1:0] offered;
    logic [BANKS-1:0][CHANNELS-1:0] oldest;
    logic [BANKS-1:0][CHANNELS-1:0] selected;
    logic [BANKS-1:0][CHANNELS-1:0] taken;
    logic [BANKS-1:0][1:0]          presented;
    logic [BANKS-1:0][1:0]          finishing;
    logic [BANKS-1:0][1:0]          burst_before_ack;
    logic [BANKS-1:0][1:0]          burst_before_ack_now;
    logic [BANKS-1:0]               first_before_second;
    logic [BANKS-1:0]               first_before_second_now;
    logic [BANKS-1:0]               ack_held;
    logic [BANKS-1:0][3:0]          ack_held_tag;
    logic [BANKS-1:0]               ack_held_error;
    logic [BANKS-1:0]               ack_taken;
    logic [BANKS-1:0]               bank_offers;
    logic [BANKS-1:0]               bank_choice;

    logic [SOURCES-1:0][63:0]       data_terms;
    logic [SOURCES-1:0][3:0]        beat_tag_terms;
    logic [BANKS-1:0][3:0]          ack_tag_terms;
    logic [SOURCES-1:0]             beat_error_terms;
    logic [BANKS-1:0]               ack_error_terms;
    logic [SOURCES-1:0]             last_terms;
    logic [SOURCES-1:0]             start_terms;
    logic [63:0]                    data;
    logic [3:0]                     tag;
    logic                           locked;
    logic [2:0]                     lock_source;
    logic [2:0]                     start_source;
    logic                           lock_start;
    logic                           taken_last;


    for (genvar b = 0; b < BANKS; b++) begin : g_bank

      // What the bank offers to this core
      assign offered[b][0] = beat_offer_valid[b][0] & (beat_offer[b][0].port == 3'(c));
      assign offered[b][1] = beat_offer_valid[b][1] & (beat_offer[b][1].port == 3'(c));
      assign offered[b][ACK] = ack_held[b];

      // Two reads of one core must leave in lookup order, which is the order
      // their first beats show up in, so we keep arrival order and a tie goes
      // to channel 0. An acknowledge only needs fairness against the bursts.
      // The order terms come from registers alone, since a burst that shows
      // up now is younger than anything already presented.
      assign first_before_second_now[b] = presented[b][0] ? (~presented[b][1] | first_before_second[b]) : ~presented[b][1];
      assign burst_before_ack_now[b] = burst_before_ack[b] & presented[b];
      assign oldest[b][0] = offered[b][0] & (~offered[b][1] | first_before_second_now[b]) & (~ack_held[b] | burst_before_ack_now[b][0]);
      assign oldest[b][1] = offered[b][1] & (~offered[b][0] | ~first_before_second_now[b]) & (~ack_held[b] | burst_before_ack_now[b][1]);
      assign oldest[b][ACK] = ack_held[b] & (~offered[b][0] | ~burst_before_ack_now[b][0]) & (~offered[b][1] | ~burst_before_ack_now[b][1]);
      assign bank_offers[b] = |oldest[b];

      // A locked core takes the next beat of its burst and nothing else
      for (genvar k = 0; k < 2; k++) begin : g_beat
        assign selected[b][k] = locked ? (lock_source == 3'(2 * b + k)) : bank_choice[b] & oldest[b][k];
        assign finishing[b][k] = taken[b][k] & beat_offer[b][k].last;

        // The data mux goes by the choice alone, which is one-hot and has a
        // valid item behind it, so the bank's valid only reaches the pops
        // and rsp_valid.
        assign data_terms[2*b+k] = {64{selected[b][k]}} & beat_offer[b][k].data;
        assign beat_tag_terms[2*b+k] = {4{selected[b][k]}} & beat_offer[b][k].tag;
        assign beat_error_terms[2*b+k] = selected[b][k] & beat_offer[b][k].error;
        assign last_terms[2*b+k] = taken[b][k] & beat_offer[b][k].last;
        assign start_terms[2*b+k] = taken[b][k] & ~beat_offer[b][k].last;
      end

      assign selected[b][ACK] = ~locked & bank_choice[b] & oldest[b][ACK];
      assign ack_taken[b] = taken[b][ACK];
      assign ack_tag_terms[b] = {4{selected[b][ACK]}} & ack_held_tag[b];
      assign ack_error_terms[b] = selected[b][ACK] & ack_held_error[b];

      always_ff @(posedge clk) begin
        if (rst) begin
          presented[b] <= 2'b00;
          first_before_second[b] <= 1'b0;
          burst_before_ack[b] <= 2'b00;
        end else begin
          presented[b] <= offered[b][1:0] & ~finishing[b];
          first_before_second[b] <= first_before_second_now[b];
          burst_before_ack[b] <= ack_capture[b][c] ? 2'b11 : burst_before_ack_now[b];
        end
      end

      // Store acknowledge register, loaded across the band from the bank's decision. Its
      // release goes back as a registered pulse.
      always_ff @(posedge clk) begin
        if (rst) begin
          ack_held[b] <= 1'b0;
          ack_freed[c][b] <= 1'b0;
        end else begin
          if (ack_capture[b][c]) begin
            ack_held[b] <= 1'b1;
          end else if (ack_taken[b]) begin
            ack_held[b] <= 1'b0;
          end
          ack_freed[c][b] <= ack_taken[b];
        end
      end

      always_ff @(posedge clk) begin
        if (ack_capture[b][c]) begin
          ack_held_tag[b] <= store_ack[b].tag;
          ack_held_error[b] <= store_ack[b].error;
        end
      end
    end

    // Bank choice
    l2_round_robin #(
      .WIDTH (BANKS)
    ) u_bank_choice (
      .clk      (clk),
      .rst      (rst),
      .requests (bank_offers),
      .advance  (~locked),
      .grant    (bank_choice)
    );

    assign taken = selected & offered;
    assign taken_by[c] = taken;

    // Response to the core port
    always_comb begin
      data = 64'd0;
      tag = 4'd0;
      for (int source = 0; source < SOURCES; source++) begin
        data = data | data_terms[source];
        tag = tag | beat_tag_terms[source];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        tag = tag | ack_tag_terms[bank];
      end
    end

    always_comb begin
      start_source = 3'd0;
      for (int source = 0; source < SOURCES; source++) begin
        if (start_terms[source]) begin
          start_source = 3'(source);
        end
      end
    end

    assign taken_last = (|last_terms) | (|ack_taken);
    assign lock_start = ~locked & (|start_terms);

    // Stage register on the way to the core port. Its control bits are reset, because the port
    // passes them on to control outputs.
    always_ff @(posedge clk) begin
      if (rst) begin
        response_valid[c] <= 1'b0;
        response_write[c] <= 1'b0;
        response_last[c] <= 1'b0;
        response_error[c] <= 1'b0;
      end else begin
        response_valid[c] <= |taken;
        response_write[c] <= |ack_taken;
        response_last[c] <= taken_last;
        response_error[c] <= (|beat_error_terms) | (|ack_error_terms);
      end
    end

    always_ff @(posedge clk) begin
      response_data[c] <= data;
      response_tag[c] <= tag;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        locked <= 1'b0;
      end else if (lock_start) begin
        locked <= 1'b1;
      end else if (taken_last) begin
        locked <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lock_start) begin
        lock_source <= start_source;
      end
    end
  end

  // Invalidations to the core ports. The port's two-entry skid is filled on
  // credit, and each pop comes back as a registered pulse.
  for (genvar c = 0; c < CORES; c++) begin : g_inv_core
    logic [BANKS-1:0]      inv_offers;
    logic [BANKS-1:0]      inv_choice;
    logic [BANKS-1:0][9:0] inv_addr_terms;
    logic [BANKS-1:0][5:0] inv_id_terms;
    logic [9:0]            inv_addr;
    logic [5:0]            inv_id;
    logic [1:0]            inv_used;
    logic                  inv_room;
    logic                  inv_send;

    assign inv_room = ~inv_used[1];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign inv_offers[b] = inv_offer_valid[b][c];
      assign inv_taken[b][c] = inv_room & inv_choice[b];
      assign inv_addr_terms[b] = {10{inv_choice[b]}} & {inv_offer_line[b][c], 2'(b)};
      assign inv_id_terms[b] = {6{inv_choice[b]}} & {2'(b), inv_offer_entry[b][c]};
    end

    l2_round_robin #(
      .WIDTH (BANKS)
    ) u_inv_choice (
      .clk      (clk),
      .rst      (rst_north),
      .requests (inv_offers),
      .advance  (inv_room),
      .grant    (inv_choice)
    );

    always_comb begin
      inv_addr = 10'd0;
      inv_id = 6'd0;
      for (int bank = 0; bank < BANKS; bank++) begin
        inv_addr = inv_addr | inv_addr_terms[bank];
        inv_id = inv_id | inv_id_terms[bank];
      end
    end

    assign inv_send = inv_room & (|inv_offers);

    always_ff @(posedge clk) begin
      if (rst_north) begin
        inv_used <= 2'd0;
        inv_push[c] <= 1'b0;
      end else begin
        inv_used <= inv_used + 2'(inv_send) - 2'(inv_free[c]);
        inv_push[c] <= inv_send;
      end
    end

    always_ff @(posedge clk) begin
      inv_push_addr[c] <= inv_addr;
      inv_push_id[c] <= inv_id;
    end
  end

  // Fabric beats and acknowledges. The fabric port has room for every beat it
  // asked for and takes all four acknowledges in one cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_fabric
    for (genvar k = 0; k < 2; k++) begin : g_beat
      assign fabric_beat_offers[2*b+k] = beat_offer_valid[b][k] & (beat_offer[b][k].port == 3'(FABRIC));
      assign fabric_tag_terms[2*b+k] = {3{fabric_beat_taken[2*b+k]}} & beat_offer[b][k].tag[2:0];
      assign fabric_data_terms[2*b+k] = {64{fabric_beat_taken[2*b+k]}} & beat_offer[b][k].data;
      assign fabric_error_terms[2*b+k] = fabric_beat_taken[2*b+k] & beat_offer[b][k].error;
    end

    assign fabric_ack_valid[b] = store_ack_valid[b] & (store_ack[b].port == 3'(FABRIC));
    assign fabric_ack_tag[b] = store_ack[b].tag[1:0];
    assign fabric_ack_error[b] = store_ack[b].error;
  end

  l2_round_robin #(
    .WIDTH (SOURCES)
  ) u_fabric_beat_choice (
    .clk      (clk),
    .rst      (rst),
    .requests (fabric_beat_offers),
    .advance  (1'b1),
    .grant    (fabric_beat_taken)
  );

  // Stage register on the way to the fabric port in the west column
  logic [2:0]  fabric_tag;
  logic [63:0] fabric_data;

  always_comb begin
    fabric_tag = 3'd0;
    fabric_data = 64'd0;
    for (int source = 0; source < SOURCES; source++) begin
      fabric_tag = fabric_tag | fabric_tag_terms[source];
      fabric_data = fabric_data | fabric_data_terms[source];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_beat_valid <= 1'b0;
    end else begin
      fabric_beat_valid <= |fabric_beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    fabric_beat_tag <= fabric_tag;
    fabric_beat_data <= fabric_data;
    fabric_beat_error <= |fabric_error_terms;
  end

  // Holding registers fill with what was offered and not taken
  for (genvar b = 0; b < BANKS; b++) begin : g_hold
    logic [1:0][CORES-1:0] beat_takers;
    logic [1:0]            beat_gone;

    for (genvar c = 0; c < CORES; c++) begin : g_core
      assign beat_takers[0][c] = taken_by[c][b][0];
      assign beat_takers[1][c] = taken_by[c][b][1];
    end

    assign beat_gone[0] = fabric_beat_taken[2*b] | (|beat_takers[0]);
    assign beat_gone[1] = fabric_beat_taken[2*b+1] | (|beat_takers[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_front_valid[b] <= 2'b00;
      end else begin
        beat_front_valid[b] <= beat_offer_valid[b] & ~beat_gone;
      end
    end
  end

  // Acknowledges from the cores, registered once on the way to the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_ack
    for (genvar c = 0; c < CORES; c++) begin : g_core
      always_ff @(posedge clk) begin
        if (rst_north) begin
          inv_ack_valid[b][c] <= 1'b0;
        end else begin
          inv_ack_valid[b][c] <= core_ack_valid[c] & (core_ack_id[c][5:4] == 2'(b));
        end
      end

      always_ff @(posedge clk) begin
        inv_ack_entry[b][c] <= core_ack_id[c][3:0];
      end
    end
  end

endmodule

// Read half of the fabric port. Each AR burst is walked beat by beat, and every beat takes one of
// eight read slots before it is sent to its bank as a single-beat read tagged with the slot
// number. Beats come back from the banks in any order and are returned on R in slot order, so R
// follows AR order and a bank never waits on axi_rready. Unsupported bursts take their slots too
// and fill them at once with zero data and SLVERR.
module l2_fabric_read
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,

  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [3:0]  axi_arid,
  input  logic [15:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,

  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,

  output logic        issue_valid,
  output logic [12:0] issue_word,
  output logic [3:0]  issue_tag,
  input  logic        issue_taken,

  input  logic        beat_valid,
  input  logic [2:0]  beat_tag,
  input  logic [63:0] beat_data,
  input  logic        beat_error
);

  localparam int SLOTS = 8;

  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } axi_address_t;

  axi_address_t pin_address;
  axi_address_t main_address;
  axi_address_t spare_address;
  logic         main_valid;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         accept;
  logic         main_free;
  logic         address_take;
  logic         address_direct;
  logic         burst_free;
  axi_address_t take_address;

  logic         burst_active;
  logic [15:0]  burst_address;
  logic [7:0]   burst_remaining;
  logic [3:0]   burst_length;
  logic [1:0]   burst_size;
  logic [1:0]   burst_type;
  logic [3:0]   burst_id;
  logic         burst_error;
  logic [15:0]  next_address;
  logic         main_unsupported;
  logic         burst_last;
  logic         beat_step;

  logic [3:0]   slot_count;
  logic [2:0]   alloc_pointer;
  logic [2:0]   read_pointer;
  logic         room;
  logic         slot_pop;
  logic         beat_next;
  logic         bypass;
  logic         slot_take;
  logic [SLOTS-1:0]       slot_filled;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0][3:0]  slot_id;

  logic        r_pop;
  logic        r_main_free;
  logic        r_load;
  logic        r_spare_valid;
  logic [3:0]  r_spare_id;
  logic [63:0] r_spare_data;
  logic [1:0]  r_spare_resp;
  logic        r_spare_last;
  logic [3:0]  head_id;
  logic [63:0] head_data;
  logic [1:0]  head_resp;
  logic        head_last;

  // AR skid buffer
  assign pin_address.id = axi_arid;
  assign pin_address.addr = axi_araddr;
  assign pin_address.len = axi_arlen;
  assign pin_address.size = axi_arsize;
  assign pin_address.burst = axi_arburst;

  assign accept = axi_arvalid & axi_arready;
  assign main_free = ~main_valid | address_take;
  assign spare_valid_next = spare_valid ? ~main_free : accept & ~main_free;

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_address <= spare_valid ? spare_address : pin_address;
    end
    if (~spare_valid) begin
      spare_address <= pin_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | (accept & ~address_direct);
      end
      spare_valid <= spare_valid_next;
      axi_arready <= ports_open & ~spare_valid_next;
    end
  end

  // Burst walk
  // A burst starts from the skid's main register, or straight from the pins when the skid is empty
  assign take_address = main_valid ? main_address : pin_address;
  assign main_unsupported = (take_address.size > 3'd3) | (take_address.burst == 2'b11) | ((take_address.burst == 2'b10) & (take_address.len != 8'd1) & (take_address.len != 8'd3) & (take_address.len != 8'd7) & (take_address.len != 8'd15));

  assign room = ~slot_count[3];
  assign burst_last = burst_remaining == 8'd0;
  assign issue_valid = burst_active & room & ~burst_error;
  assign issue_word = burst_address[15:3];
  assign issue_tag = {1'b0, alloc_pointer};
  assign beat_step = burst_active & room & (burst_error | issue_taken);
  assign burst_free = ~burst_active | (beat_step & burst_last);
  assign address_take = main_valid & burst_free;
  assign address_direct = accept & ~main_valid & burst_free;

  l2_fabric_address u_address (
    .address      (burst_address),
    .length       (burst_length),
    .size         (burst_size),
    .burst        (burst_type),
    .next_address (next_address)
  );

  always_ff @(posedge clk) begin
    if (address_take | address_direct) begin
      burst_address <= take_address.addr;
      burst_remaining <= take_address.len;
      burst_length <= take_address.len[3:0];
      burst_size <= take_address.size[1:0];
      burst_type <= take_address.burst;
      burst_id <= take_address.id;
      burst_error <= main_unsupported;
    end else if (beat_step) begin
      burst_address <= next_address;
      burst_remaining <= burst_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
    end else if (address_take | address_direct) begin
      burst_active <= 1'b1;
    end else if (beat_step & burst_last) begin
      burst_active <= 1'b0;
    end
  end

  // Read slots
  // A beat for the slot at the read pointer goes straight to R when R is free, and skips its slot.
  assign slot_pop = slot_filled[read_pointer] & ~r_spare_valid;
  assign beat_next = beat_valid & (beat_tag == read_pointer);
  assign bypass = beat_next & ~r_spare_valid & r_main_free;
  assign slot_take = slot_pop | bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 4'd0;
      alloc_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      slot_count <= slot_count + 4'(beat_step) - 4'(slot_take);
      alloc_pointer <= alloc_pointer + 3'(beat_step);
      read_pointer <= read_pointer + 3'(slot_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        slot_filled[slot] <= 1'b0;
      end else if (beat_valid & (beat_tag == 3'(slot)) & ~bypass) begin
        slot_filled[slot] <= 1'b1;
      end else if (beat_step & burst_error & (alloc_pointer == 3'(slot))) begin
        slot_filled[slot] <= 1'b1;
      end else if (slot_pop & (read_pointer == 3'(slot))) begin
        slot_filled[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (beat_valid & (beat_tag == 3'(slot))) begin
        slot_data[slot] <= beat_data;
        slot_error[slot] <= beat_error;
      end else if (beat_step & burst_error & (alloc_pointer == 3'(slot))) begin
        slot_data[slot] <= 64'd0;
        slot_error[slot] <= 1'b1;
      end
      if (beat_step & (alloc_pointer == 3'(slot))) begin
        slot_id[slot] <= burst_id;
        slot_last[slot] <= burst_last;
      end
    end
  end

  // R skid buffer
  assign head_id = slot_id[read_pointer];
  // The selects leave out axi_rready, which reaches only the load enables
  assign head_data = beat_next ? beat_data : slot_data[read_pointer];
  assign head_resp = (beat_next ? beat_error : slot_error[read_pointer]) ? 2'b10 : 2'b00;
  assign head_last = slot_last[read_pointer];

  assign r_pop = axi_rvalid & axi_rready;
  assign r_main_free = ~axi_rvalid | r_pop;

  // The output loads only a real beat, since a slot that was never filled holds unknown bits
  assign r_load = r_main_free & (r_spare_valid | slot_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rresp <= 2'b00;
      axi_rlast <= 1'b0;
    end else if (r_load) begin
      axi_rresp <= r_spare_valid ? r_spare_resp : head_resp;
      axi_rlast <= r_spare_valid ? r_spare_last : head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      axi_rid <= r_spare_valid ? r_spare_id : head_id;
      axi_rdata <= r_spare_valid ? r_spare_data : head_data;
    end
    if (~r_spare_valid) begin
      r_spare_id <= head_id;
      r_spare_data <= head_data;
      r_spare_resp <= head_resp;
      r_spare_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
      r_spare_valid <= 1'b0;
    end else begin
      if (r_main_free) begin
        axi_rvalid <= r_spare_valid | slot_take;
      end
      r_spare_valid <= r_spare_valid ? ~r_main_free : slot_pop & ~r_main_free;
    end
  end

endmodule

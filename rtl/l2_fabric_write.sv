// Write half of the fabric port. Each AW burst gets one of four burst slots, which keep B in AW
// order. Its W beats are walked one by one and sent to their banks as 64-bit writes with be taken
// from wstrb, tagged with the burst slot. A slot counts the beats sent and not yet acknowledged,
// and B leaves the head slot once its last beat is sent and the count is back at zero.
module l2_fabric_write
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [3:0]  axi_awid,
  input  logic [15:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,

  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,

  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,

  output logic        issue_valid,
  output logic [12:0] issue_word,
  output logic [63:0] issue_data,
  output logic [7:0]  issue_strobe,
  output logic [3:0]  issue_tag,
  input  logic        issue_taken,

  input  logic [BANKS-1:0]      ack_valid,
  input  logic [BANKS-1:0][1:0] ack_tag,
  input  logic [BANKS-1:0]      ack_error
);

  localparam int SLOTS = 4;

  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } axi_address_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strobe;
    logic        last;
  } axi_data_t;

  axi_address_t pin_address;
  axi_address_t main_address;
  axi_address_t spare_address;
  logic         main_valid;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         address_accept;
  logic         main_free;
  logic         address_take;

  axi_data_t    pin_data;
  axi_data_t    main_data;
  axi_data_t    spare_data;
  logic         data_main_valid;
  logic         data_spare_valid;
  logic         data_spare_valid_next;
  logic         data_accept;
  logic         data_main_free;

  logic         burst_active;
  logic [15:0]  burst_address;
  logic [7:0]   burst_remaining;
  logic [3:0]   burst_length;
  logic [1:0]   burst_size;
  logic [1:0]   burst_type;
  logic         burst_unsupported;
  logic [1:0]   burst_slot;
  logic [15:0]  next_address;
  logic         main_unsupported;
  logic         burst_last;
  logic         needs_access;
  logic         beat_step;
  logic         last_mismatch;

  logic [1:0]              alloc_pointer;
  logic [1:0]              response_pointer;
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0][3:0]   slot_id;
  logic [SLOTS-1:0]        slot_sent;
  logic [SLOTS-1:0][8:0]   slot_outstanding;
  logic [SLOTS-1:0]        slot_error;
  logic                    response_push;
  logic [SLOTS-1:0][2:0]   slot_acks;
  logic [SLOTS-1:0]        slot_ack_error;

  logic       b_pop;
  logic       b_main_free;
  logic       b_load;
  logic       b_spare_valid;
  logic [3:0] b_spare_id;
  logic [1:0] b_spare_resp;
  logic [1:0] head_resp;

  // AW skid buffer
  assign pin_address.id = axi_awid;
  assign pin_address.addr = axi_awaddr;
  assign pin_address.len = axi_awlen;
  assign pin_address.size = axi_awsize;
  assign pin_address.burst = axi_awburst;

  assign address_accept = axi_awvalid & axi_awready;
  assign main_free = ~main_valid | address_take;
  assign spare_valid_next = spare_valid ? ~main_free : address_accept & ~main_free;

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
      axi_awready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | address_accept;
      end
      spare_valid <= spare_valid_next;
      axi_awready <= ports_open & ~spare_valid_next;
    end
  end

  // W skid buffer
  assign pin_data.data = axi_wdata;
  assign pin_data.strobe = axi_wstrb;
  assign pin_data.last = axi_wlast;

  assign data_accept = axi_wvalid & axi_wready;
  assign data_main_free = ~data_main_valid | beat_step;
  assign data_spare_valid_next = data_spare_valid ? ~data_main_free : data_accept & ~data_main_free;

  always_ff @(posedge clk) begin
    if (data_main_free) begin
      main_data <= data_spare_valid ? spare_data : pin_data;
    end
    if (~data_spare_valid) begin
      spare_data <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_main_valid <= 1'b0;
      data_spare_valid <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      if (data_main_free) begin
        data_main_valid <= data_spare_valid | data_accept;
      end
      data_spare_valid <= data_spare_valid_next;
      axi_wready <= ports_open & ~data_spare_valid_next;
    end
  end

  // Burst walk
  assign main_unsupported = (main_address.size > 3'd3) | (main_address.burst == 2'b11) | ((main_address.burst == 2'b10) & (main_address.len != 8'd1) & (main_address.len != 8'd3) & (main_address.len != 8'd7) & (main_address.len != 8'd15));

  // A beat of an unsupported burst is taken without a bank access. A beat
  // with no strobe still goes to its bank, since it invalidates the line.
  assign burst_last = burst_remaining == 8'd0;
  assign needs_access = ~burst_unsupported;
  assign issue_valid = burst_active & data_main_valid & needs_access;
  assign issue_word = burst_address[15:3];
  assign issue_data = main_data.data;
  assign issue_strobe = main_data.strobe;
  assign issue_tag = {2'b00, burst_slot};
  assign beat_step = burst_active & data_main_valid & (~needs_access | issue_taken);
  assign last_mismatch = main_data.last != burst_last;
  assign address_take = main_valid & ~slot_valid[alloc_pointer] & (~burst_active | (beat_step & burst_last));

  l2_fabric_address u_address (
    .address      (burst_address),
    .length       (burst_length),
    .size         (burst_size),
    .burst        (burst_type),
    .next_address (next_address)
  );

  always_ff @(posedge clk) begin
    if (address_take) begin
      burst_address <= main_address.addr;
      burst_remaining <= main_address.len;
      burst_length <= main_address.len[3:0];
      burst_size <= main_address.size[1:0];
      burst_type <= main_address.burst;
      burst_unsupported <= main_unsupported;
      burst_slot <= alloc_pointer;
    end else if (beat_step) begin
      burst_address <= next_address;
      burst_remaining <= burst_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_active <= 1'b0;
    end else if (address_take) begin
      burst_active <= 1'b1;
    end else if (beat_step & burst_last) begin
      burst_active <= 1'b0;
    end
  end

  // Burst slots
  assign response_push = slot_valid[response_pointer] & slot_sent[response_pointer] & (slot_outstanding[response_pointer] == 9'd0) & ~b_spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 2'd0;
      response_pointer <= 2'd0;
    end else begin
      alloc_pointer <= alloc_pointer + 2'(address_take);
      response_pointer <= response_pointer + 2'(response_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
      end else if (address_take & (alloc_pointer == 2'(slot))) begin
        slot_valid[slot] <= 1'b1;
      end else if (response_push & (response_pointer == 2'(slot))) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // Up to four acknowledges per cycle, one from each bank
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_acks[slot] = 3'd0;
      slot_ack_error[slot] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        slot_acks[slot] = slot_acks[slot] + 3'(ack_valid[bank] & (ack_tag[bank] == 2'(slot)));
        slot_ack_error[slot] = slot_ack_error[slot] | (ack_valid[bank] & ack_error[bank] & (ack_tag[bank] == 2'(slot)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (address_take & (alloc_pointer == 2'(slot))) begin
        slot_id[slot] <= main_address.id;
        slot_sent[slot] <= 1'b0;
        slot_outstanding[slot] <= 9'd0;
        slot_error[slot] <= main_unsupported;
      end else begin
        slot_outstanding[slot] <= slot_outstanding[slot] + 9'(issue_taken & (burst_slot == 2'(slot))) - 9'(slot_acks[slot]);
        if (beat_step & burst_last & (burst_slot == 2'(slot))) begin
          slot_sent[slot] <= 1'b1;
        end
        if (slot_ack_error[slot] | (beat_step & last_mismatch & (burst_slot == 2'(slot)))) begin
          slot_error[slot] <= 1'b1;
        end
      end
    end
  end

  // B skid buffer
  assign head_resp = slot_error[response_pointer] ? 2'b10 : 2'b00;

  assign b_pop = axi_bvalid & axi_bready;
  assign b_main_free = ~axi_bvalid | b_pop;

  assign b_load = b_main_free & (b_spare_valid | response_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= 2'b00;
    end else if (b_load) begin
      axi_bresp <= b_spare_valid ? b_spare_resp : head_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      axi_bid <= b_spare_valid ? b_spare_id : slot_id[response_pointer];
    end
    if (~b_spare_valid) begin
      b_spare_id <= slot_id[response_pointer];
      b_spare_resp <= head_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
      b_spare_valid <= 1'b0;
    end else begin
      if (b_main_free) begin
        axi_bvalid <= b_spare_valid | response_push;
      end
      b_spare_valid <= b_spare_valid ? ~b_main_free : response_push & ~b_main_free;
    end
  end

endmodule

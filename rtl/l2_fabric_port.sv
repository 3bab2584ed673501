// AXI4 slave port for the fabric. The read and write halves each offer one bank access at a
// time, and we alternate between them when both are waiting. An access goes to the crossbar in the
// cycle it is formed and waits in a one-entry skid when its bank slot is full.
module l2_fabric_port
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

  output logic        head_valid,
  output logic [3:0]  head_bank,
  output bank_req_t   head,
  input  logic        head_grant,

  input  logic        beat_valid,
  input  logic [2:0]  beat_tag,
  input  logic [63:0] beat_data,
  input  logic        beat_error,
  input  logic [BANKS-1:0]      ack_valid,
  input  logic [BANKS-1:0][1:0] ack_tag,
  input  logic [BANKS-1:0]      ack_error
);

  typedef struct packed {
    logic [3:0]  bank;
    logic        write;
    logic [7:0]  line;
    logic [2:0]  beat;
    logic [63:0] wdata;
    logic [7:0]  be;
    logic [3:0]  tag;
  } fabric_access_t;

  logic        read_valid;
  logic [12:0] read_word;
  logic [3:0]  read_tag;
  logic        read_taken;
  logic        write_valid;
  logic [12:0] write_word;
  logic [63:0] write_data;
  logic [7:0]  write_strobe;
  logic [3:0]  write_tag;
  logic        write_taken;

  logic           prefer_write;
  logic           choose_write;
  logic           push;
  logic [12:0]    push_word;
  fabric_access_t push_access;
  fabric_access_t head_access;
  fabric_access_t spare_access;
  logic           spare_valid;

  logic [BANKS-1:0]      ack_valid_q;
  logic [BANKS-1:0][1:0] ack_tag_q;
  logic [BANKS-1:0]      ack_error_q;

  l2_fabric_read u_read (
    .clk           (clk),
    .rst           (rst),
    .ports_open    (ports_open),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .issue_valid   (read_valid),
    .issue_word    (read_word),
    .issue_tag     (read_tag),
    .issue_taken   (read_taken),
    .beat_valid    (beat_valid),
    .beat_tag      (beat_tag),
    .beat_data     (beat_data),
    .beat_error    (beat_error)
  );

  l2_fabric_write u_write (
    .clk           (clk),
    .rst           (rst),
    .ports_open    (ports_open),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .issue_valid   (write_valid),
    .issue_word    (write_word),
    .issue_data    (write_data),
    .issue_strobe  (write_strobe),
    .issue_tag     (write_tag),
    .issue_taken   (write_taken),
    .ack_valid     (ack_valid_q),
    .ack_tag       (ack_tag_q),
    .ack_error     (ack_error_q)
  );

  // Acknowledges come from four banks at once and are registered on the way in
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
    end
    ack_tag_q <= ack_tag;
    ack_error_q <= ack_error;
  end

  // Read or write
  assign choose_write = write_valid & (~read_valid | prefer_write);
  assign push = ~spare_valid & (read_valid | write_valid);
  assign read_taken = push & ~choose_write;
  assign write_taken = push & choose_write;
  assign push_word = choose_write ? write_word : read_word;

  assign push_access.bank = 4'b0001 << push_word[4:3];
  assign push_access.write = choose_write;
  assign push_access.line = push_word[12:5];
  assign push_access.beat = push_word[2:0];
  assign push_access.wdata = write_data;
  assign push_access.be = write_strobe;
  assign push_access.tag = choose_write ? write_tag : read_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_write <= 1'b0;
    end else if (push) begin
      prefer_write <= ~choose_write;
    end
  end

  // Access skid. A new access goes straight to the crossbar and waits in the
  // spare only when its bank slot has no room. The grant comes from credit
  // registers in the crossbar, so it never reaches back to a bank.
  assign head_valid = spare_valid | push;
  assign head_access = spare_valid ? spare_access : push_access;

  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_access <= push_access;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= head_valid & ~head_grant;
    end
  end

  assign head_bank = head_access.bank;
  assign head.port = 3'(FABRIC);
  assign head.write = head_access.write;
  assign head.single = ~head_access.write;
  assign head.line = head_access.line;
  assign head.beat = head_access.beat;
  assign head.wdata = head_access.wdata;
  assign head.be = head_access.be;
  assign head.tag = head_access.tag;

endmodule

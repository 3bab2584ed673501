// One core port. Requests land in a two-entry skid buffer at the pins, and the skid's main
// register, with its bank decoded, is what the request crossbar sends to its port queue. Responses,
// invalidations and acknowledges are registered next to the pins as well, because the cores leave
// us only part of each cycle on these wires. The invalidation output is a two-entry skid that the
// crossbar fills on credit, and each pop goes back to it as a registered credit.
module l2_core_port
  import l2_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_be,
  input  logic [3:0]  req_tag,

  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic [3:0]  rsp_tag,
  output logic        rsp_write,
  output logic        rsp_last,
  output logic        rsp_error,

  output logic        inv_valid,
  input  logic        inv_ready,
  output logic [9:0]  inv_addr,
  output logic [5:0]  inv_id,

  input  logic        ack_valid,
  input  logic [5:0]  ack_id,

  output logic        head_valid,
  output logic [3:0]  head_bank,
  output bank_req_t   head,
  input  logic        head_grant,

  input  logic        response_valid,
  input  logic [63:0] response_data,
  input  logic [3:0]  response_tag,
  input  logic        response_write,
  input  logic        response_last,
  input  logic        response_error,

  input  logic        inv_push,
  input  logic [9:0]  inv_push_addr,
  input  logic [5:0]  inv_push_id,
  output logic        inv_free,

  output logic        ack_out_valid,
  output logic [5:0]  ack_out_id
);

  typedef struct packed {
    logic        write;
    logic [13:0] addr;
    logic [31:0] wdata;
    logic [3:0]  be;
    logic [3:0]  tag;
  } core_req_t;

  core_req_t pin_request;
  core_req_t main_request;
  core_req_t spare_request;
  logic      main_valid;
  logic      spare_valid;
  logic      spare_valid_next;
  logic      accept;
  logic      main_free;

  logic       inv_pop;
  logic       inv_main_free;
  logic       inv_spare_valid;
  logic [9:0] inv_spare_addr;
  logic [5:0] inv_spare_id;

  // Request skid buffer
  assign pin_request.write = req_write;
  assign pin_request.addr = req_addr;
  assign pin_request.wdata = req_wdata;
  assign pin_request.be = req_be;
  assign pin_request.tag = req_tag;

  assign accept = req_valid & req_ready;
  assign main_free = ~main_valid | head_grant;
  assign spare_valid_next = spare_valid ? ~main_free : accept & ~main_free;

  // The data registers load whenever their slot is free, valid or not, so
  // that req_valid only reaches the few valid flops.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_request <= spare_valid ? spare_request : pin_request;
    end
    if (~spare_valid) begin
      spare_request <= pin_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      req_ready <= ports_open & ~spare_valid_next;
    end
  end

  // Head and bank decode. The main register drives the crossbar directly,
  // because the crossbar's port queue is the next register.
  assign head_valid = main_valid;
  assign head_bank = 4'b0001 << main_request.addr[5:4];
  assign head.port = 3'(PORT);
  assign head.write = main_request.write;
  assign head.single = 1'b0;
  assign head.line = main_request.addr[13:6];
  assign head.beat = main_request.addr[3:1];
  assign head.wdata = {main_request.wdata, main_request.wdata};
  assign head.be = main_request.addr[0] ? {main_request.be, 4'b0000} : {4'b0000, main_request.be};
  assign head.tag = main_request.tag;

  // Response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= response_data;
    rsp_tag <= response_tag;
    rsp_write <= response_write;
    rsp_last <= response_last;
    rsp_error <= response_error;
  end

  // Invalidation skid buffer
  assign inv_pop = inv_valid & inv_ready;
  assign inv_main_free = ~inv_valid | inv_pop;

  always_ff @(posedge clk) begin
    if (inv_main_free) begin
      inv_addr <= inv_spare_valid ? inv_spare_addr : inv_push_addr;
      inv_id <= inv_spare_valid ? inv_spare_id : inv_push_id;
    end
    if (~inv_spare_valid) begin
      inv_spare_addr <= inv_push_addr;
      inv_spare_id <= inv_push_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_valid <= 1'b0;
      inv_spare_valid <= 1'b0;
    end else begin
      if (inv_main_free) begin
        inv_valid <= inv_spare_valid | inv_push;
      end
      inv_spare_valid <= inv_spare_valid ? ~inv_main_free : inv_push & ~inv_main_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_free <= 1'b0;
    end else begin
      inv_free <= inv_pop;
    end
  end

  // Acknowledge register
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_out_valid <= 1'b0;
    end else begin
      ack_out_valid <= ack_valid & ports_open;
    end
  end

  always_ff @(posedge clk) begin
    ack_out_id <= ack_id;
  end

endmodule

// Apurimac-L2, the shared 64 KB level-2 memory of the six-core cluster. Six core ports and the
// fabric port feed four banks through the request crossbar, and the response crossbar brings back
// read beats, store acknowledges and invalidations. The ports stay closed from a main reset until
// every bank has written its memory.
module apurimac_l2
  import l2_pkg::*;
#(
  parameter int PENDING_ENTRIES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched into the netlist after synthesis
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic        core0_req_valid,
  output logic        core0_req_ready,
  input  logic        core0_req_write,
  input  logic [13:0] core0_req_addr,
  input  logic [31:0] core0_req_wdata,
  input  logic [3:0]  core0_req_be,
  input  logic [3:0]  core0_req_tag,
  output logic        core0_rsp_valid,
  output logic [63:0] core0_rsp_data,
  output logic [3:0]  core0_rsp_tag,
  output logic        core0_rsp_write,
  output logic        core0_rsp_last,
  output logic        core0_rsp_error,
  output logic        core0_inv_valid,
  input  logic        core0_inv_ready,
  output logic [9:0]  core0_inv_addr,
  output logic [5:0]  core0_inv_id,
  input  logic        core0_ack_valid,
  input  logic [5:0]  core0_ack_id,
  input  logic        core1_req_valid,
  output logic        core1_req_ready,
  input  logic        core1_req_write,
  input  logic [13:0] core1_req_addr,
  input  logic [31:0] core1_req_wdata,
  input  logic [3:0]  core1_req_be,
  input  logic [3:0]  core1_req_tag,
  output logic        core1_rsp_valid,
  output logic [63:0] core1_rsp_data,
  output logic [3:0]  core1_rsp_tag,
  output logic        core1_rsp_write,
  output logic        core1_rsp_last,
  output logic        core1_rsp_error,
  output logic        core1_inv_valid,
  input  logic        core1_inv_ready,
  output logic [9:0]  core1_inv_addr,
  output logic [5:0]  core1_inv_id,
  input  logic        core1_ack_valid,
  input  logic [5:0]  core1_ack_id,
  input  logic        core2_req_valid,
  output logic        core2_req_ready,
  input  logic        core2_req_write,
  input  logic [13:0] core2_req_addr,
  input  logic [31:0] core2_req_wdata,
  input  logic [3:0]  core2_req_be,
  input  logic [3:0]  core2_req_tag,
  output logic        core2_rsp_valid,
  output logic [63:0] core2_rsp_data,
  output logic [3:0]  core2_rsp_tag,
  output logic        core2_rsp_write,
  output logic        core2_rsp_last,
  output logic        core2_rsp_error,
  output logic        core2_inv_valid,
  input  logic        core2_inv_ready,
  output logic [9:0]  core2_inv_addr,
  output logic [5:0]  core2_inv_id,
  input  logic        core2_ack_valid,
  input  logic [5:0]  core2_ack_id,
  input  logic        core3_req_valid,
  output logic        core3_req_ready,
  input  logic        core3_req_write,
  input  logic [13:0] core3_req_addr,
  input  logic [31:0] core3_req_wdata,
  input  logic [3:0]  core3_req_be,
  input  logic [3:0]  core3_req_tag,
  output logic        core3_rsp_valid,
  output logic [63:0] core3_rsp_data,
  output logic [3:0]  core3_rsp_tag,
  output logic        core3_rsp_write,
  output logic        core3_rsp_last,
  output logic        core3_rsp_error,
  output logic        core3_inv_valid,
  input  logic        core3_inv_ready,
  output logic [9:0]  core3_inv_addr,
  output logic [5:0]  core3_inv_id,
  input  logic        core3_ack_valid,
  input  logic [5:0]  core3_ack_id,
  input  logic        core4_req_valid,
  output logic        core4_req_ready,
  input  logic        core4_req_write,
  input  logic [13:0] core4_req_addr,
  input  logic [31:0] core4_req_wdata,
  input  logic [3:0]  core4_req_be,
  input  logic [3:0]  core4_req_tag,
  output logic        core4_rsp_valid,
  output logic [63:0] core4_rsp_data,
  output logic [3:0]  core4_rsp_tag,
  output logic        core4_rsp_write,
  output logic        core4_rsp_last,
  output logic        core4_rsp_error,
  output logic        core4_inv_valid,
  input  logic        core4_inv_ready,
  output logic [9:0]  core4_inv_addr,
  output logic [5:0]  core4_inv_id,
  input  logic        core4_ack_valid,
  input  logic [5:0]  core4_ack_id,
  input  logic        core5_req_valid,
  output logic        core5_req_ready,
  input  logic        core5_req_write,
  input  logic [13:0] core5_req_addr,
  input  logic [31:0] core5_req_wdata,
  input  logic [3:0]  core5_req_be,
  input  logic [3:0]  core5_req_tag,
  output logic        core5_rsp_valid,
  output logic [63:0] core5_rsp_data,
  output logic [3:0]  core5_rsp_tag,
  output logic        core5_rsp_write,
  output logic        core5_rsp_last,
  output logic        core5_rsp_error,
  output logic        core5_inv_valid,
  input  logic        core5_inv_ready,
  output logic [9:0]  core5_inv_addr,
  output logic [5:0]  core5_inv_id,
  input  logic        core5_ack_valid,
  input  logic [5:0]  core5_ack_id,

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

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int RESET_COPIES = 16;

  logic rst;
  logic prst;
  logic [PORTS:0] ports_open;
  logic [BANKS-1:0] init_done;

  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0][BANKS-1:0] head_bank;
  bank_req_t [PORTS-1:0]       head;
  logic [PORTS-1:0]            head_grant;
  logic [BANKS-1:0]            bank_valid;
  logic [BANKS-1:0]            bank_ready;
  bank_req_t [BANKS-1:0]       bank_req;

  logic [BANKS-1:0][1:0]             beat_valid;
  read_beat_t [BANKS-1:0][1:0]       beat;
  logic [BANKS-1:0][1:0]             beat_ready;
  logic [BANKS-1:0]                  store_ack_valid;
  store_ack_t [BANKS-1:0]            store_ack;
  logic [BANKS-1:0]                  store_ack_ready;
  logic [BANKS-1:0][CORES-1:0]       inv_valid;
  logic [BANKS-1:0][CORES-1:0][7:0]  inv_line;
  logic [BANKS-1:0][CORES-1:0][3:0]  inv_entry;
  logic [BANKS-1:0][CORES-1:0]       inv_ready;
  logic [BANKS-1:0][CORES-1:0]       inv_ack_valid;
  logic [BANKS-1:0][CORES-1:0][3:0]  inv_ack_entry;

  logic [CORES-1:0]       response_valid;
  logic [CORES-1:0][63:0] response_data;
  logic [CORES-1:0][3:0]  response_tag;
  logic [CORES-1:0]       response_write;
  logic [CORES-1:0]       response_last;
  logic [CORES-1:0]       response_error;
  logic [CORES-1:0]       inv_push;
  logic [CORES-1:0][9:0]  inv_push_addr;
  logic [CORES-1:0][5:0]  inv_push_id;
  logic [CORES-1:0]       inv_free;
  logic [CORES-1:0]       core_ack_valid;
  logic [CORES-1:0][5:0]  core_ack_id;

  logic        fabric_beat_valid;
  logic [2:0]  fabric_beat_tag;
  logic [63:0] fabric_beat_data;
  logic        fabric_beat_error;
  logic [BANKS-1:0]      fabric_ack_valid;
  logic [BANKS-1:0][1:0] fabric_ack_tag;
  logic [BANKS-1:0]      fabric_ack_error;

  ecc_event_t [BANKS-1:0] ecc_event;
  logic [BANKS-1:0]       inject_armed;
  logic                   inject_half;
  logic [38:0]            inject_mask;
  logic                   inject_setting;
  logic [BANKS-1:0]       inject_done;
  logic [BANKS-1:0]       inject_done_setting;

  // Resets
  l2_reset_sync u_sync_rst_n (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (rst)
  );

  l2_reset_sync u_sync_presetn (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .reset       (prst)
  );

  // Reset copies, one register for each unit and one for the port gate. Each is kept apart in
  // synthesis so that it can sit beside its unit, and all of them leave reset in the same cycle.
  logic [RESET_COPIES-1:0] unit_rst;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst[k] <= rst;
    end
  end

  // We keep every ready low and ignore acknowledges from the main reset until
  // all four banks have written their memory. Each port and the control unit get
  // a copy of their own, kept apart like the reset copies.
  for (genvar k = 0; k <= PORTS; k++) begin : g_open
    (* keep *)
    always_ff @(posedge clk) begin
      ports_open[k] <= ~unit_rst[RESET_COPIES-1] & (&init_done);
    end
  end

  assign scan_out = 9'd0;

  // Core ports

  l2_core_port #(
    .PORT (0)
  ) u_core0_port (
    .clk            (clk),
    .rst            (unit_rst[0]),
    .ports_open     (ports_open[0]),
    .req_valid      (core0_req_valid),
    .req_ready      (core0_req_ready),
    .req_write      (core0_req_write),
    .req_addr       (core0_req_addr),
    .req_wdata      (core0_req_wdata),
    .req_be         (core0_req_be),
    .req_tag        (core0_req_tag),
    .rsp_valid      (core0_rsp_valid),
    .rsp_data       (core0_rsp_data),
    .rsp_tag        (core0_rsp_tag),
    .rsp_write      (core0_rsp_write),
    .rsp_last       (core0_rsp_last),
    .rsp_error      (core0_rsp_error),
    .inv_valid      (core0_inv_valid),
    .inv_ready      (core0_inv_ready),
    .inv_addr       (core0_inv_addr),
    .inv_id         (core0_inv_id),
    .ack_valid      (core0_ack_valid),
    .ack_id         (core0_ack_id),
    .head_valid     (head_valid[0]),
    .head_bank      (head_bank[0]),
    .head           (head[0]),
    .head_grant     (head_grant[0]),
    .response_valid (response_valid[0]),
    .response_data  (response_data[0]),
    .response_tag   (response_tag[0]),
    .response_write (response_write[0]),
    .response_last  (response_last[0]),
    .response_error (response_error[0]),
    .inv_push       (inv_push[0]),
    .inv_push_addr  (inv_push_addr[0]),
    .inv_push_id    (inv_push_id[0]),
    .inv_free       (inv_free[0]),
    .ack_out_valid  (core_ack_valid[0]),
    .ack_out_id     (core_ack_id[0])
  );
  l2_core_port #(
    .PORT (1)
  ) u_core1_port (
    .clk            (clk),
    .rst            (unit_rst[1]),
    .ports_open     (ports_open[1]),
    .req_valid      (core1_req_valid),
    .req_ready      (core1_req_ready),
    .req_write      (core1_req_write),
    .req_addr       (core1_req_addr),
    .req_wdata      (core1_req_wdata),
    .req_be         (core1_req_be),
    .req_tag        (core1_req_tag),
    .rsp_valid      (core1_rsp_valid),
    .rsp_data       (core1_rsp_data),
    .rsp_tag        (core1_rsp_tag),
    .rsp_write      (core1_rsp_write),
    .rsp_last       (core1_rsp_last),
    .rsp_error      (core1_rsp_error),
    .inv_valid      (core1_inv_valid),
    .inv_ready      (core1_inv_ready),
    .inv_addr       (core1_inv_addr),
    .inv_id         (core1_inv_id),
    .ack_valid      (core1_ack_valid),
    .ack_id         (core1_ack_id),
    .head_valid     (head_valid[1]),
    .head_bank      (head_bank[1]),
    .head           (head[1]),
    .head_grant     (head_grant[1]),
    .response_valid (response_valid[1]),
    .response_data  (response_data[1]),
    .response_tag   (response_tag[1]),
    .response_write (response_write[1]),
    .response_last  (response_last[1]),
    .response_error (response_error[1]),
    .inv_push       (inv_push[1]),
    .inv_push_addr  (inv_push_addr[1]),
    .inv_push_id    (inv_push_id[1]),
    .inv_free       (inv_free[1]),
    .ack_out_valid  (core_ack_valid[1]),
    .ack_out_id     (core_ack_id[1])
  );
  l2_core_port #(
    .PORT (2)
  ) u_core2_port (
    .clk            (clk),
    .rst            (unit_rst[2]),
    .ports_open     (ports_open[2]),
    .req_valid      (core2_req_valid),
    .req_ready      (core2_req_ready),
    .req_write      (core2_req_write),
    .req_addr       (core2_req_addr),
    .req_wdata      (core2_req_wdata),
    .req_be         (core2_req_be),
    .req_tag        (core2_req_tag),
    .rsp_valid      (core2_rsp_valid),
    .rsp_data       (core2_rsp_data),
    .rsp_tag        (core2_rsp_tag),
    .rsp_write      (core2_rsp_write),
    .rsp_last       (core2_rsp_last),
    .rsp_error      (core2_rsp_error),
    .inv_valid      (core2_inv_valid),
    .inv_ready      (core2_inv_ready),
    .inv_addr       (core2_inv_addr),
    .inv_id         (core2_inv_id),
    .ack_valid      (core2_ack_valid),
    .ack_id         (core2_ack_id),
    .head_valid     (head_valid[2]),
    .head_bank      (head_bank[2]),
    .head           (head[2]),
    .head_grant     (head_grant[2]),
    .response_valid (response_valid[2]),
    .response_data  (response_data[2]),
    .response_tag   (response_tag[2]),
    .response_write (response_write[2]),
    .response_last  (response_last[2]),
    .response_error (response_error[2]),
    .inv_push       (inv_push[2]),
    .inv_push_addr  (inv_push_addr[2]),
    .inv_push_id    (inv_push_id[2]),
    .inv_free       (inv_free[2]),
    .ack_out_valid  (core_ack_valid[2]),
    .ack_out_id     (core_ack_id[2])
  );
  l2_core_port #(
    .PORT (3)
  ) u_core3_port (
    .clk            (clk),
    .rst            (unit_rst[3]),
    .ports_open     (ports_open[3]),
    .req_valid      (core3_req_valid),
    .req_ready      (core3_req_ready),
    .req_write      (core3_req_write),
    .req_addr       (core3_req_addr),
    .req_wdata      (core3_req_wdata),
    .req_be         (core3_req_be),
    .req_tag        (core3_req_tag),
    .rsp_valid      (core3_rsp_valid),
    .rsp_data       (core3_rsp_data),
    .rsp_tag        (core3_rsp_tag),
    .rsp_write      (core3_rsp_write),
    .rsp_last       (core3_rsp_last),
    .rsp_error      (core3_rsp_error),
    .inv_valid      (core3_inv_valid),
    .inv_ready      (core3_inv_ready),
    .inv_addr       (core3_inv_addr),
    .inv_id         (core3_inv_id),
    .ack_valid      (core3_ack_valid),
    .ack_id         (core3_ack_id),
    .head_valid     (head_valid[3]),
    .head_bank      (head_bank[3]),
    .head           (head[3]),
    .head_grant     (head_grant[3]),
    .response_valid (response_valid[3]),
    .response_data  (response_data[3]),
    .response_tag   (response_tag[3]),
    .response_write (response_write[3]),
    .response_last  (response_last[3]),
    .response_error (response_error[3]),
    .inv_push       (inv_push[3]),
    .inv_push_addr  (inv_push_addr[3]),
    .inv_push_id    (inv_push_id[3]),
    .inv_free       (inv_free[3]),
    .ack_out_valid  (core_ack_valid[3]),
    .ack_out_id     (core_ack_id[3])
  );
  l2_core_port #(
    .PORT (4)
  ) u_core4_port (
    .clk            (clk),
    .rst            (unit_rst[4]),
    .ports_open     (ports_open[4]),
    .req_valid      (core4_req_valid),
    .req_ready      (core4_req_ready),
    .req_write      (core4_req_write),
    .req_addr       (core4_req_addr),
    .req_wdata      (core4_req_wdata),
    .req_be         (core4_req_be),
    .req_tag        (core4_req_tag),
    .rsp_valid      (core4_rsp_valid),
    .rsp_data       (core4_rsp_data),
    .rsp_tag        (core4_rsp_tag),
    .rsp_write      (core4_rsp_write),
    .rsp_last       (core4_rsp_last),
    .rsp_error      (core4_rsp_error),
    .inv_valid      (core4_inv_valid),
    .inv_ready      (core4_inv_ready),
    .inv_addr       (core4_inv_addr),
    .inv_id         (core4_inv_id),
    .ack_valid      (core4_ack_valid),
    .ack_id         (core4_ack_id),
    .head_valid     (head_valid[4]),
    .head_bank      (head_bank[4]),
    .head           (head[4]),
    .head_grant     (head_grant[4]),
    .response_valid (response_valid[4]),
    .response_data  (response_data[4]),
    .response_tag   (response_tag[4]),
    .response_write (response_write[4]),
    .response_last  (response_last[4]),
    .response_error (response_error[4]),
    .inv_push       (inv_push[4]),
    .inv_push_addr  (inv_push_addr[4]),
    .inv_push_id    (inv_push_id[4]),
    .inv_free       (inv_free[4]),
    .ack_out_valid  (core_ack_valid[4]),
    .ack_out_id     (core_ack_id[4])
  );
  l2_core_port #(
    .PORT (5)
  ) u_core5_port (
    .clk            (clk),
    .rst            (unit_rst[5]),
    .ports_open     (ports_open[5]),
    .req_valid      (core5_req_valid),
    .req_ready      (core5_req_ready),
    .req_write      (core5_req_write),
    .req_addr       (core5_req_addr),
    .req_wdata      (core5_req_wdata),
    .req_be         (core5_req_be),
    .req_tag        (core5_req_tag),
    .rsp_valid      (core5_rsp_valid),
    .rsp_data       (core5_rsp_data),
    .rsp_tag        (core5_rsp_tag),
    .rsp_write      (core5_rsp_write),
    .rsp_last       (core5_rsp_last),
    .rsp_error      (core5_rsp_error),
    .inv_valid      (core5_inv_valid),
    .inv_ready      (core5_inv_ready),
    .inv_addr       (core5_inv_addr),
    .inv_id         (core5_inv_id),
    .ack_valid      (core5_ack_valid),
    .ack_id         (core5_ack_id),
    .head_valid     (head_valid[5]),
    .head_bank      (head_bank[5]),
    .head           (head[5]),
    .head_grant     (head_grant[5]),
    .response_valid (response_valid[5]),
    .response_data  (response_data[5]),
    .response_tag   (response_tag[5]),
    .response_write (response_write[5]),
    .response_last  (response_last[5]),
    .response_error (response_error[5]),
    .inv_push       (inv_push[5]),
    .inv_push_addr  (inv_push_addr[5]),
    .inv_push_id    (inv_push_id[5]),
    .inv_free       (inv_free[5]),
    .ack_out_valid  (core_ack_valid[5]),
    .ack_out_id     (core_ack_id[5])
  );

  // Fabric port
  l2_fabric_port u_fabric_port (
    .clk         (clk),
    .rst         (unit_rst[6]),
    .ports_open  (ports_open[6]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .head_valid  (head_valid[FABRIC]),
    .head_bank   (head_bank[FABRIC]),
    .head        (head[FABRIC]),
    .head_grant  (head_grant[FABRIC]),
    .beat_valid  (fabric_beat_valid),
    .beat_tag    (fabric_beat_tag),
    .beat_data   (fabric_beat_data),
    .beat_error  (fabric_beat_error),
    .ack_valid   (fabric_ack_valid),
    .ack_tag     (fabric_ack_tag),
    .ack_error   (fabric_ack_error)
  );

  // Crossbars
  l2_request_crossbar u_request_crossbar (
    .clk        (clk),
    .rst        (unit_rst[7]),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head       (head),
    .head_grant (head_grant),
    .bank_valid (bank_valid),
    .bank_req   (bank_req),
    .bank_ready (bank_ready)
  );

  l2_response_crossbar u_response_crossbar (
    .clk               (clk),
    .rst               (unit_rst[8]),
    .rst_north         (unit_rst[14]),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .beat_ready        (beat_ready),
    .store_ack_valid   (store_ack_valid),
    .store_ack         (store_ack),
    .store_ack_ready   (store_ack_ready),
    .inv_valid         (inv_valid),
    .inv_line          (inv_line),
    .inv_entry         (inv_entry),
    .inv_ready         (inv_ready),
    .inv_ack_valid     (inv_ack_valid),
    .inv_ack_entry     (inv_ack_entry),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_tag      (response_tag),
    .response_write    (response_write),
    .response_last     (response_last),
    .response_error    (response_error),
    .inv_push          (inv_push),
    .inv_push_addr     (inv_push_addr),
    .inv_push_id       (inv_push_id),
    .inv_free          (inv_free),
    .core_ack_valid    (core_ack_valid),
    .core_ack_id       (core_ack_id),
    .fabric_beat_valid (fabric_beat_valid),
    .fabric_beat_tag   (fabric_beat_tag),
    .fabric_beat_data  (fabric_beat_data),
    .fabric_beat_error (fabric_beat_error),
    .fabric_ack_valid  (fabric_ack_valid),
    .fabric_ack_tag    (fabric_ack_tag),
    .fabric_ack_error  (fabric_ack_error)
  );

  // Banks

  l2_bank #(
    .BANK            (0),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank0 (
    .clk           (clk),
    .rst           (unit_rst[9]),
    .scan_en       (scan_en),
    .init_done     (init_done[0]),
    .req_valid     (bank_valid[0]),
    .req_ready     (bank_ready[0]),
    .req           (bank_req[0]),
    .beat_valid    (beat_valid[0]),
    .beat          (beat[0]),
    .beat_ready    (beat_ready[0]),
    .ack_valid     (store_ack_valid[0]),
    .ack           (store_ack[0]),
    .ack_ready     (store_ack_ready[0]),
    .inv_valid     (inv_valid[0]),
    .inv_line      (inv_line[0]),
    .inv_entry     (inv_entry[0]),
    .inv_ready     (inv_ready[0]),
    .inv_ack_valid (inv_ack_valid[0]),
    .inv_ack_entry (inv_ack_entry[0]),
    .ecc_event     (ecc_event[0]),
    .inject_armed  (inject_armed[0]),
    .inject_half   (inject_half),
    .inject_mask   (inject_mask),
    .inject_setting (inject_setting),
    .inject_done   (inject_done[0]),
    .inject_done_setting (inject_done_setting[0])
  );
  l2_bank #(
    .BANK            (1),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank1 (
    .clk           (clk),
    .rst           (unit_rst[10]),
    .scan_en       (scan_en),
    .init_done     (init_done[1]),
    .req_valid     (bank_valid[1]),
    .req_ready     (bank_ready[1]),
    .req           (bank_req[1]),
    .beat_valid    (beat_valid[1]),
    .beat          (beat[1]),
    .beat_ready    (beat_ready[1]),
    .ack_valid     (store_ack_valid[1]),
    .ack           (store_ack[1]),
    .ack_ready     (store_ack_ready[1]),
    .inv_valid     (inv_valid[1]),
    .inv_line      (inv_line[1]),
    .inv_entry     (inv_entry[1]),
    .inv_ready     (inv_ready[1]),
    .inv_ack_valid (inv_ack_valid[1]),
    .inv_ack_entry (inv_ack_entry[1]),
    .ecc_event     (ecc_event[1]),
    .inject_armed  (inject_armed[1]),
    .inject_half   (inject_half),
    .inject_mask   (inject_mask),
    .inject_setting (inject_setting),
    .inject_done   (inject_done[1]),
    .inject_done_setting (inject_done_setting[1])
  );
  l2_bank #(
    .BANK            (2),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank2 (
    .clk           (clk),
    .rst           (unit_rst[11]),
    .scan_en       (scan_en),
    .init_done     (init_done[2]),
    .req_valid     (bank_valid[2]),
    .req_ready     (bank_ready[2]),
    .req           (bank_req[2]),
    .beat_valid    (beat_valid[2]),
    .beat          (beat[2]),
    .beat_ready    (beat_ready[2]),
    .ack_valid     (store_ack_valid[2]),
    .ack           (store_ack[2]),
    .ack_ready     (store_ack_ready[2]),
    .inv_valid     (inv_valid[2]),
    .inv_line      (inv_line[2]),
    .inv_entry     (inv_entry[2]),
    .inv_ready     (inv_ready[2]),
    .inv_ack_valid (inv_ack_valid[2]),
    .inv_ack_entry (inv_ack_entry[2]),
    .ecc_event     (ecc_event[2]),
    .inject_armed  (inject_armed[2]),
    .inject_half   (inject_half),
    .inject_mask   (inject_mask),
    .inject_setting (inject_setting),
    .inject_done   (inject_done[2]),
    .inject_done_setting (inject_done_setting[2])
  );
  l2_bank #(
    .BANK            (3),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank3 (
    .clk           (clk),
    .rst           (unit_rst[12]),
    .scan_en       (scan_en),
    .init_done     (init_done[3]),
    .req_valid     (bank_valid[3]),
    .req_ready     (bank_ready[3]),
    .req           (bank_req[3]),
    .beat_valid    (beat_valid[3]),
    .beat          (beat[3]),
    .beat_ready    (beat_ready[3]),
    .ack_valid     (store_ack_valid[3]),
    .ack           (store_ack[3]),
    .ack_ready     (store_ack_ready[3]),
    .inv_valid     (inv_valid[3]),
    .inv_line      (inv_line[3]),
    .inv_entry     (inv_entry[3]),
    .inv_ready     (inv_ready[3]),
    .inv_ack_valid (inv_ack_valid[3]),
    .inv_ack_entry (inv_ack_entry[3]),
    .ecc_event     (ecc_event[3]),
    .inject_armed  (inject_armed[3]),
    .inject_half   (inject_half),
    .inject_mask   (inject_mask),
    .inject_setting (inject_setting),
    .inject_done   (inject_done[3]),
    .inject_done_setting (inject_done_setting[3])
  );

  // Control
  l2_control u_control (
    .clk          (clk),
    .rst          (unit_rst[13]),
    .ports_open   (ports_open[7]),
    .pclk         (pclk),
    .prst         (prst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .ecc_event    (ecc_event),
    .inject_armed (inject_armed),
    .inject_half  (inject_half),
    .inject_mask  (inject_mask),
    .inject_setting (inject_setting),
    .inject_done  (inject_done),
    .inject_done_setting (inject_done_setting)
  );

endmodule

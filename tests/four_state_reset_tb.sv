// Four-state reset bench of apurimac_l2 for Icarus
`timescale 1ns/1ps

module four_state_reset_tb;

  reg clk = 0;
  reg pclk = 0;
  reg rst_n = 0;
  reg presetn = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // Inputs

  reg  [5:0]  req_valid = 0;
  reg  [5:0]  req_write = 0;
  reg  [13:0] req_addr [0:5];
  reg  [31:0] req_wdata [0:5];
  reg  [3:0]  req_tag [0:5];
  reg         axi_awvalid = 0;
  reg  [15:0] axi_awaddr = 0;
  reg         axi_wvalid = 0;
  reg  [63:0] axi_wdata = 0;
  reg         axi_arvalid = 0;
  reg  [15:0] axi_araddr = 0;
  reg         apb_psel = 0;
  reg         apb_penable = 0;
  reg  [11:0] apb_paddr = 0;

  // Outputs

  wire [5:0]  req_ready;
  wire [5:0]  rsp_valid;
  wire [5:0]  rsp_write;
  wire [5:0]  rsp_last;
  wire [5:0]  rsp_error;
  wire [5:0]  inv_valid;
  wire [63:0] rsp_data [0:5];
  wire [3:0]  rsp_tag [0:5];
  wire [9:0]  inv_addr [0:5];
  wire [5:0]  inv_id [0:5];
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [3:0]  axi_bid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [3:0]  axi_rid;
  wire [63:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [8:0]  scan_out;

  apurimac_l2 dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .scan_en(1'b0), .scan_in(9'b0), .scan_out(scan_out),
    .core0_req_valid(req_valid[0]), .core0_req_ready(req_ready[0]), .core0_req_write(req_write[0]),
    .core0_req_addr(req_addr[0]), .core0_req_wdata(req_wdata[0]), .core0_req_be(4'hf), .core0_req_tag(req_tag[0]),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_data(rsp_data[0]), .core0_rsp_tag(rsp_tag[0]),
    .core0_rsp_write(rsp_write[0]), .core0_rsp_last(rsp_last[0]), .core0_rsp_error(rsp_error[0]),
    .core0_inv_valid(inv_valid[0]), .core0_inv_ready(1'b1), .core0_inv_addr(inv_addr[0]), .core0_inv_id(inv_id[0]),
    .core0_ack_valid(1'b0), .core0_ack_id(6'b0),
    .core1_req_valid(req_valid[1]), .core1_req_ready(req_ready[1]), .core1_req_write(req_write[1]),
    .core1_req_addr(req_addr[1]), .core1_req_wdata(req_wdata[1]), .core1_req_be(4'hf), .core1_req_tag(req_tag[1]),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_data(rsp_data[1]), .core1_rsp_tag(rsp_tag[1]),
    .core1_rsp_write(rsp_write[1]), .core1_rsp_last(rsp_last[1]), .core1_rsp_error(rsp_error[1]),
    .core1_inv_valid(inv_valid[1]), .core1_inv_ready(1'b1), .core1_inv_addr(inv_addr[1]), .core1_inv_id(inv_id[1]),
    .core1_ack_valid(1'b0), .core1_ack_id(6'b0),
    .core2_req_valid(req_valid[2]), .core2_req_ready(req_ready[2]), .core2_req_write(req_write[2]),
    .core2_req_addr(req_addr[2]), .core2_req_wdata(req_wdata[2]), .core2_req_be(4'hf), .core2_req_tag(req_tag[2]),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_data(rsp_data[2]), .core2_rsp_tag(rsp_tag[2]),
    .core2_rsp_write(rsp_write[2]), .core2_rsp_last(rsp_last[2]), .core2_rsp_error(rsp_error[2]),
    .core2_inv_valid(inv_valid[2]), .core2_inv_ready(1'b1), .core2_inv_addr(inv_addr[2]), .core2_inv_id(inv_id[2]),
    .core2_ack_valid(1'b0), .core2_ack_id(6'b0),
    .core3_req_valid(req_valid[3]), .core3_req_ready(req_ready[3]), .core3_req_write(req_write[3]),
    .core3_req_addr(req_addr[3]), .core3_req_wdata(req_wdata[3]), .core3_req_be(4'hf), .core3_req_tag(req_tag[3]),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_data(rsp_data[3]), .core3_rsp_tag(rsp_tag[3]),
    .core3_rsp_write(rsp_write[3]), .core3_rsp_last(rsp_last[3]), .core3_rsp_error(rsp_error[3]),
    .core3_inv_valid(inv_valid[3]), .core3_inv_ready(1'b1), .core3_inv_addr(inv_addr[3]), .core3_inv_id(inv_id[3]),
    .core3_ack_valid(1'b0), .core3_ack_id(6'b0),
    .core4_req_valid(req_valid[4]), .core4_req_ready(req_ready[4]), .core4_req_write(req_write[4]),
    .core4_req_addr(req_addr[4]), .core4_req_wdata(req_wdata[4]), .core4_req_be(4'hf), .core4_req_tag(req_tag[4]),
    .core4_rsp_valid(rsp_valid[4]), .core4_rsp_data(rsp_data[4]), .core4_rsp_tag(rsp_tag[4]),
    .core4_rsp_write(rsp_write[4]), .core4_rsp_last(rsp_last[4]), .core4_rsp_error(rsp_error[4]),
    .core4_inv_valid(inv_valid[4]), .core4_inv_ready(1'b1), .core4_inv_addr(inv_addr[4]), .core4_inv_id(inv_id[4]),
    .core4_ack_valid(1'b0), .core4_ack_id(6'b0),
    .core5_req_valid(req_valid[5]), .core5_req_ready(req_ready[5]), .core5_req_write(req_write[5]),
    .core5_req_addr(req_addr[5]), .core5_req_wdata(req_wdata[5]), .core5_req_be(4'hf), .core5_req_tag(req_tag[5]),
    .core5_rsp_valid(rsp_valid[5]), .core5_rsp_data(rsp_data[5]), .core5_rsp_tag(rsp_tag[5]),
    .core5_rsp_write(rsp_write[5]), .core5_rsp_last(rsp_last[5]), .core5_rsp_error(rsp_error[5]),
    .core5_inv_valid(inv_valid[5]), .core5_inv_ready(1'b1), .core5_inv_addr(inv_addr[5]), .core5_inv_id(inv_id[5]),
    .core5_ack_valid(1'b0), .core5_ack_id(6'b0),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(4'h1), .axi_awaddr(axi_awaddr),
    .axi_awlen(8'd0), .axi_awsize(3'd3), .axi_awburst(2'd1),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(8'hff), .axi_wlast(1'b1),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bid(axi_bid), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(4'h2), .axi_araddr(axi_araddr),
    .axi_arlen(8'd0), .axi_arsize(3'd3), .axi_arburst(2'd1),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0), .apb_paddr(apb_paddr), .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // Unknown control outputs, sampled once the reset has acted

  integer reset_edges = 0;
  integer apb_reset_edges = 0;
  integer unknowns = 0;
  integer stores_done = 0;
  integer reads_done = 0;
  integer invalidations = 0;
  integer fabric_responses = 0;
  reg     ports_open = 0;
  reg     checking = 0;
  reg     apb_checking = 0;

  // The first few unknown samples are printed, and one line for each output when it
  // is first unknown after the run has gone past initialization.
  reg [8*16-1:0] late_seen [0:15];
  integer        late_names = 0;

  task automatic report_unknown(input [8*16-1:0] name, input integer port);
    integer i;
    reg     known;
    begin
      if (unknowns < 10)
        $display("unknown %0s of port %0d at %0.3f ns", name, port, $realtime);
      unknowns = unknowns + 1;
      known = 0;
      for (i = 0; i < late_names; i = i + 1)
        if (late_seen[i] == name)
          known = 1;
      if (!known && ports_open && late_names < 16) begin
        $display("unknown %0s of port %0d after initialization, at %0.3f ns", name, port, $realtime);
        late_seen[late_names] = name;
        late_names = late_names + 1;
      end
    end
  endtask

  // The pin reaches the core outputs through the two synchronizer stages, the unit's reset
  // copy and two register stages, so the outputs are checked from the sixth edge in reset on.
  always @(posedge clk) begin
    if (!rst_n)
      reset_edges = reset_edges + 1;
    if (reset_edges > 5)
      checking = 1;
    if (checking) begin
      if (^req_ready === 1'bx) report_unknown("req_ready", 0);
      if (^rsp_valid === 1'bx) report_unknown("rsp_valid", 0);
      if (^rsp_write === 1'bx) report_unknown("rsp_write", 0);
      if (^rsp_last === 1'bx) report_unknown("rsp_last", 0);
      if (^rsp_error === 1'bx) report_unknown("rsp_error", 0);
      if (^inv_valid === 1'bx) report_unknown("inv_valid", 0);
      if (axi_awready === 1'bx) report_unknown("axi_awready", 6);
      if (axi_wready === 1'bx) report_unknown("axi_wready", 6);
      if (axi_arready === 1'bx) report_unknown("axi_arready", 6);
      if (axi_bvalid === 1'bx) report_unknown("axi_bvalid", 6);
      if (axi_rvalid === 1'bx) report_unknown("axi_rvalid", 6);
      if (axi_rlast === 1'bx) report_unknown("axi_rlast", 6);
      if (^axi_bresp === 1'bx) report_unknown("axi_bresp", 6);
      if (^axi_rresp === 1'bx) report_unknown("axi_rresp", 6);
      if (inv_valid !== 6'b0)
        invalidations = invalidations + 1;
      if (axi_bvalid === 1'b1)
        fabric_responses = fabric_responses + 1;
      if (axi_rvalid === 1'b1)
        fabric_responses = fabric_responses + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn)
      apb_reset_edges = apb_reset_edges + 1;
    if (apb_reset_edges > 3)
      apb_checking = 1;
    if (apb_checking && ^{apb_pready, apb_pslverr} === 1'bx)
      report_unknown("apb_pready/err", 7);
  end

  // Traffic

  task automatic core_access(input integer core, input write, input [13:0] address);
    integer waited;
    begin
      @(negedge clk);
      req_valid[core] = 1;
      req_write[core] = write;
      req_addr[core] = address;
      req_wdata[core] = {18'h2_a5a5, address};
      req_tag[core] = address[3:0];
      waited = 0;
      @(posedge clk);
      while (req_ready[core] !== 1'b1 && waited < 400) begin
        @(posedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      req_valid[core] = 0;
      waited = 0;
      while (!(rsp_valid[core] === 1'b1 && rsp_last[core] === 1'b1) && waited < 400) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 400) begin
        $display("no response to the %0s of core %0d at %04x", write ? "store" : "read", core, address);
        unknowns = unknowns + 1;
      end else if (write) begin
        stores_done = stores_done + 1;
      end else begin
        reads_done = reads_done + 1;
      end
    end
  endtask

  // One store into each directory clock-gate group of 16 lines, spread over the cores
  task automatic core_stores(input integer core);
    integer group;
    reg [7:0] line;
    reg [1:0] bank;
    reg [2:0] beat;
    begin
      for (group = core; group < 64; group = group + 6) begin
        bank = group % 4;
        line = (group / 4) * 17;
        beat = group % 8;
        core_access(core, 1, {line, bank, beat, 1'b0});
      end
    end
  endtask

  integer core_index;

  initial begin
    for (core_index = 0; core_index < 6; core_index = core_index + 1) begin
      req_addr[core_index] = 0;
      req_wdata[core_index] = 0;
      req_tag[core_index] = 0;
    end

    repeat (6) @(posedge pclk);
    @(negedge clk) rst_n = 1;
    @(negedge pclk) presetn = 1;

    // Memory initialization
    begin : wait_for_ports
      integer waited;
      waited = 0;
      while (req_ready !== 6'h3f && waited < 2300) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (req_ready !== 6'h3f) begin
        $display("ports did not open after the reset (req_ready %b)", req_ready);
        unknowns = unknowns + 1;
      end
      ports_open = 1;
    end

    fork
      core_stores(0);
      core_stores(1);
      core_stores(2);
      core_stores(3);
      core_stores(4);
      core_stores(5);
    join
    fork
      core_access(0, 0, 14'h0000);
      core_access(1, 0, 14'h0013);
      core_access(2, 0, 14'h0025);
      core_access(3, 0, 14'h0037);
    join

    // Fabric write and read, and an APB read
    @(negedge clk);
    axi_awvalid = 1;
    axi_awaddr = 16'h0400;
    axi_wvalid = 1;
    axi_wdata = 64'h0123_4567_89ab_cdef;
    axi_arvalid = 1;
    axi_araddr = 16'h0800;
    fork
      begin
        @(posedge clk);
        while (axi_awready !== 1'b1)
          @(posedge clk);
        @(negedge clk) axi_awvalid = 0;
      end
      begin
        @(posedge clk);
        while (axi_wready !== 1'b1)
          @(posedge clk);
        @(negedge clk) axi_wvalid = 0;
      end
      begin
        @(posedge clk);
        while (axi_arready !== 1'b1)
          @(posedge clk);
        @(negedge clk) axi_arvalid = 0;
      end
      begin
        @(negedge pclk);
        apb_psel = 1;
        @(negedge pclk);
        apb_penable = 1;
        @(posedge pclk);
        while (apb_pready !== 1'b1)
          @(posedge pclk);
        @(negedge pclk);
        apb_psel = 0;
        apb_penable = 0;
      end
    join
    repeat (100) @(posedge clk);

    if (stores_done != 64 || reads_done != 4)
      $display("only %0d of 64 stores and %0d of 4 reads were answered", stores_done, reads_done);
    if (invalidations != 0)
      $display("invalidations were sent after the reset, though no line has a sharer");
    if (fabric_responses != 2)
      $display("the fabric write and read gave %0d B and R beats, not 2", fabric_responses);
    if (unknowns == 0 && stores_done == 64 && reads_done == 4 && invalidations == 0 && fabric_responses == 2)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown control outputs or missing responses", unknowns);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule

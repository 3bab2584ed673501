// APB3 master of the testbench
`timescale 1ns/1ps

module apurimac_l2_apb_master
  import apurimac_l2_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int MOST_CYCLES = 200;

  int  access_cycles;
  real end_time;
  int  reset_cycles;
  bit  reset_seen;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    access_cycles = 0;
    end_time = 0.0;
    reset_cycles = 0;
    reset_seen = 0;
  end

  // Reset behaviour of the slave

  always @(posedge pclk) begin
    if (!presetn) begin
      reset_cycles++;
      if (reset_cycles > 3) begin
        reset_seen = 1;
        if (pready !== 1'b0)
          fail($sformatf("apb_pready is %b during the APB reset", pready));
      end
    end else begin
      reset_cycles = 0;
    end
    if (reset_seen && ($isunknown(pready) || $isunknown(pslverr)))
      fail("apb_pready or apb_pslverr is unknown");
  end

  // One transfer. A transfer cut by the APB reset ends at once with dropped set,
  // because the master is reset with the slave.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit dropped);
    read_data = '0;
    error = 0;
    dropped = 0;
    access_cycles = 0;

    // setup
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom());
    @(posedge pclk);

    // access
    if (presetn) begin
      @(negedge pclk);
      penable = 1;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        access_cycles++;
        if (pready) begin
          read_data = prdata;
          error = pslverr;
          end_time = $realtime;
          break;
        end
        if (access_cycles > MOST_CYCLES)
          fail($sformatf("APB transfer to %03x got no pready in %0d cycles", address, MOST_CYCLES));
      end
    end
    dropped = !presetn;

    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'($urandom());
  endtask

endmodule

// Control unit: an APB3 slave on pclk in front of the ECC log, counters and error injection,
// which all live in the clk domain. Every transfer is carried across by a four-phase handshake,
// and the address, write data and read data are held in registers that do not change while the
// synchronized handshake qualifies them. The clk side answers each request either by serving it
// and raising acknowledge, or, while in reset and until it has seen the request low after a reset,
// by raising refuse and doing nothing. The APB side ends the transfer on either answer, with
// pslverr on a refusal, so pslverr and the action always agree.
module l2_control
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every transfer has wait states, so psel alone marks its start
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  ecc_event_t [BANKS-1:0] ecc_event,
  output logic [BANKS-1:0]       inject_armed,
  output logic                   inject_half,
  output logic [38:0]            inject_mask,
  output logic                   inject_setting,
  input  logic [BANKS-1:0]       inject_done,
  input  logic [BANKS-1:0]       inject_done_setting
);

  localparam logic [31:0] ID_VALUE = 32'h4C32_0100;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  // APB side
  apb_state_t  apb_state;
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] request_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        acknowledge_sync;
  logic        refuse_sync;
  logic        start;

  // clk side
  logic        request_sync;
  logic        acknowledge;
  logic        refuse;
  logic        held_by_reset;
  logic        serve;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] register_data;
  logic        register_known;
  logic        write_clear;
  logic        write_inject;

  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic        log_valid;
  logic        log_uncorrectable;
  logic [13:0] log_address;
  logic [6:0]  log_syndrome;

  logic [5:0]  inject_first;
  logic [5:0]  inject_second;
  logic        inject_first_enable;
  logic        inject_second_enable;
  logic [1:0]  inject_bank;
  logic        inject_arm;

  ecc_event_t [BANKS-1:0] event_q;
  logic [2*BANKS-1:0]     single_hits;
  logic [2*BANKS-1:0]     double_hits;
  logic [2*BANKS-1:0][13:0] source_address;
  logic [2*BANKS-1:0][6:0]  source_syndrome;
  logic [3:0]             single_count;
  logic [3:0]             double_count;
  logic [16:0]            corrected_sum;
  logic [16:0]            uncorrectable_sum;
  logic [15:0]            corrected_base;
  logic [15:0]            uncorrectable_base;
  logic                   clear_counters;
  logic                   clear_log;
  logic                   event_found;
  logic                   event_uncorrectable;
  logic [13:0]            event_address;
  logic [6:0]             event_syndrome;
  logic                   log_base_valid;
  logic                   log_base_uncorrectable;

  // APB transfer
  l2_sync u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  l2_sync u_sync_refuse (
    .clk      (pclk),
    .data_in  (refuse),
    .data_out (refuse_sync)
  );

  // A new transfer waits until both answers to the previous one have fallen,
  // which closes the four-phase handshake.
  assign start = apb_psel & ~acknowledge_sync & ~refuse_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (refuse_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            apb_state <= APB_DONE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= read_error;
            apb_prdata <= read_data;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if ((apb_state == APB_IDLE) & start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Handshake on the clk side
  l2_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign serve = request_sync & ~acknowledge & ~held_by_reset;

  // We refuse a request that is high in reset, and one still high after it,
  // because the APB side may have raised it before it could see the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_by_reset <= 1'b1;
      acknowledge <= 1'b0;
      refuse <= request_sync;
    end else begin
      if (~request_sync) begin
        held_by_reset <= 1'b0;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
      refuse <= request_sync & held_by_reset;
    end
  end

  // The read data is not reset, so that a main reset right after a served
  // read cannot change it while the APB side may still be taking it.
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= request_write ? 32'd0 : register_data;
      read_error <= ~register_known;
    end
  end

  // Register decode
  always_comb begin
    register_known = 1'b1;
    register_data = 32'd0;
    case (request_address)
      12'h000: register_data = ID_VALUE;
      12'h004: register_data = {30'd0, inject_arm, ports_open};
      12'h008: register_data = {16'd0, corrected};
      12'h00C: register_data = {16'd0, uncorrectable};
      12'h010: register_data = {log_valid, log_uncorrectable, 14'd0, log_address, 2'b00};
      12'h014: register_data = {25'd0, log_syndrome};
      12'h018: register_data = 32'd0;
      12'h01C: register_data = {inject_arm, 4'd0, inject_half, inject_bank, 6'd0, inject_second_enable, inject_first_enable, 2'd0, inject_second, 2'd0, inject_first};
      default: register_known = 1'b0;
    endcase
  end

  assign write_clear = serve & request_write & (request_address == 12'h018);
  assign write_inject = serve & request_write & (request_address == 12'h01C);

  // ECC events, registered once on the way in from the banks. Each half of
  // each bank is one event source, numbered 2 * bank + half.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst) begin
        event_q[bank].single <= 2'b00;
        event_q[bank].double <= 2'b00;
      end else begin
        event_q[bank].single <= ecc_event[bank].single;
        event_q[bank].double <= ecc_event[bank].double;
      end
      event_q[bank].word <= ecc_event[bank].word;
      event_q[bank].syndrome <= ecc_event[bank].syndrome;
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign single_hits[2*bank+half] = event_q[bank].single[half];
      assign double_hits[2*bank+half] = event_q[bank].double[half];
      assign source_address[2*bank+half] = {event_q[bank].word[10:3], 2'(bank), event_q[bank].word[2:0], 1'(half)};
      assign source_syndrome[2*bank+half] = event_q[bank].syndrome[half];
    end
  end

  // Counters
  always_comb begin
    single_count = 4'd0;
    double_count = 4'd0;
    for (int source = 0; source < 2 * BANKS; source++) begin
      single_count = single_count + 4'(single_hits[source]);
      double_count = double_count + 4'(double_hits[source]);
    end
  end

  // A clear and an event in the same cycle leave the event counted
  assign clear_counters = write_clear & request_wdata[0];
  assign clear_log = write_clear & request_wdata[1];
  assign corrected_base = clear_counters ? 16'd0 : corrected;
  assign uncorrectable_base = clear_counters ? 16'd0 : uncorrectable;
  assign corrected_sum = {1'b0, corrected_base} + {13'd0, single_count};
  assign uncorrectable_sum = {1'b0, uncorrectable_base} + {13'd0, double_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 16'd0;
      uncorrectable <= 16'd0;
    end else begin
      corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
    end
  end

  // Error log
  // Several events in one cycle are logged by priority: uncorrectable first,
  // then the lowest bank, then the low half.
  always_comb begin
    event_found = 1'b0;
    event_uncorrectable = 1'b0;
    event_address = 14'd0;
    event_syndrome = 7'd0;
    for (int source = 2 * BANKS - 1; source >= 0; source--) begin
      if (single_hits[source] & ~(|double_hits)) begin
        event_found = 1'b1;
        event_address = source_address[source];
        event_syndrome = source_syndrome[source];
      end
    end
    for (int source = 2 * BANKS - 1; source >= 0; source--) begin
      if (double_hits[source]) begin
        event_found = 1'b1;
        event_uncorrectable = 1'b1;
        event_address = source_address[source];
        event_syndrome = source_syndrome[source];
      end
    end
  end

  assign log_base_valid = log_valid & ~clear_log;
  assign log_base_uncorrectable = log_uncorrectable & ~clear_log;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_address <= 14'd0;
      log_syndrome <= 7'd0;
    end else if (event_found & ~(log_base_valid & log_base_uncorrectable)) begin
      log_valid <= 1'b1;
      log_uncorrectable <= event_uncorrectable;
      log_address <= event_address;
      log_syndrome <= event_syndrome;
    end else if (clear_log) begin
      log_valid <= 1'b0;
      log_uncorrectable <= 1'b0;
      log_address <= 14'd0;
      log_syndrome <= 7'd0;
    end
  end

  // Error injection
  // inject_setting changes with every INJECT write, and a bank's done pulse names the setting
  // that it used. A bank takes a new setting two cycles after the write, and its done pulse comes
  // a cycle after the store, so a store in the write's cycle or the next injects with the old
  // setting and its done pulse arrives after the write. Only a done pulse of the setting now
  // loaded clears ARM, and a new INJECT write wins over a done pulse in its own cycle. One bit
  // tells the settings apart because two INJECT writes are more than three cycles apart: after
  // serving one, acknowledge stays high until the request has crossed back low.
  logic [BANKS-1:0] inject_done_current;

  assign inject_done_current = inject_done & ~(inject_done_setting ^ {BANKS{inject_setting}});

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_setting <= 1'b0;
    end else if (write_inject) begin
      inject_setting <= ~inject_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_first <= 6'd0;
      inject_second <= 6'd0;
      inject_first_enable <= 1'b0;
      inject_second_enable <= 1'b0;
      inject_bank <= 2'd0;
      inject_half <= 1'b0;
      inject_arm <= 1'b0;
    end else if (write_inject) begin
      inject_first <= request_wdata[5:0];
      inject_second <= request_wdata[13:8];
      inject_first_enable <= request_wdata[16];
      inject_second_enable <= request_wdata[17];
      inject_bank <= request_wdata[25:24];
      inject_half <= request_wdata[26];
      inject_arm <= request_wdata[31];
    end else if (|inject_done_current) begin
      inject_arm <= 1'b0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      inject_armed[bank] = inject_arm & (inject_bank == 2'(bank));
    end
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      inject_mask[bit_index] = (inject_first_enable & (inject_first == 6'(bit_index))) | (inject_second_enable & (inject_second == 6'(bit_index)));
    end
  end

endmodule

// Array and correct stages of one bank: the two macros, the line read sequencer, the raw read
// registers, ECC correction into the response buffers and the read-merge-write of stores.
// Every store writes two cycles after its lookup, so the merge of a partial store meets the
// correction of its own read in the same cycle. After reset we write the zero codeword to all
// 2048 words of both macros before init_done rises.

module l2_array
  import l2_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  // Lookup stage
  input  bank_req_t   head,
  input  logic        issue,
  input  logic        go,
  input  logic        buffer,
  input  logic [3:0]  entry,
  input  logic        entry_used,

  // Response buffers
  output logic [1:0]  buffer_write,
  output logic [63:0] buffer_data,
  output logic        buffer_error,

  // Store writes
  output logic        written,
  output logic        written_error,
  output logic [3:0]  written_entry,
  output logic        written_entry_used,

  // ECC events and error injection
  output ecc_event_t  ecc_event,
  input  logic        inject_armed,
  input  logic        inject_half,
  input  logic [38:0] inject_mask,
  input  logic        inject_setting,
  output logic        inject_done,
  output logic        inject_done_setting
);

  // Head decode
  logic       head_line_read;
  logic [1:0] head_half_written;
  logic [1:0] head_half_partial;
  logic [1:0] head_read_halves;

  assign head_line_read = ~head.write & ~head.single;

  for (genvar h = 0; h < 2; h++) begin : gen_head_half
    assign head_half_written[h] = |head.be[4*h +: 4];
    assign head_half_partial[h] = head_half_written[h] & ~(&head.be[4*h +: 4]);
  end

  assign head_read_halves = head.write ? head_half_partial : 2'b11;

  // Memory initialization
  logic        init_active;
  logic [10:0] init_word;

  assign init_active = ~init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      init_word <= '0;
    end else if (init_active) begin
      init_word <= init_word + 11'd1;
      init_done <= &init_word;
    end
  end

  // Line read sequencer
  logic        sequence_active;
  logic [2:0]  sequence_remaining;
  logic [7:0]  sequence_line;
  logic [2:0]  sequence_beat;
  logic        sequence_buffer;
  logic        sequence_start;

  assign sequence_start = go & head_line_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_active <= 1'b0;
    end else if (sequence_start) begin
      sequence_active <= 1'b1;
    end else if (sequence_active & (sequence_remaining == 3'd1)) begin
      sequence_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      sequence_remaining <= 3'd7;
      sequence_line <= head.line;
      sequence_beat <= head.beat + 3'd1;
      sequence_buffer <= buffer;
    end else if (sequence_active) begin
      sequence_remaining <= sequence_remaining - 3'd1;
      sequence_beat <= sequence_beat + 3'd1;
    end
  end

  // Store pipeline, array stage then write stage
  logic       store_array_valid;
  bank_req_t  store_array;
  logic [3:0] store_array_entry;
  logic       store_array_entry_used;
  logic       store_write_valid;
  bank_req_t  store_write;
  logic [3:0] store_write_entry;
  logic       store_write_entry_used;
  logic [1:0] store_write_half_written;
  logic [1:0] store_write_half_partial;
  logic [1:0][6:0] store_written_check;
  logic [1:0][6:0] store_write_written_check;
  logic       write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_array_valid <= 1'b0;
      store_write_valid <= 1'b0;
    end else begin
      store_array_valid <= go & head.write;
      store_write_valid <= store_array_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_array <= head;
    store_array_entry <= entry;
    store_array_entry_used <= entry_used;
    store_write <= store_array;
    store_write_entry <= store_array_entry;
    store_write_entry_used <= store_array_entry_used;
    store_write_written_check <= store_written_check;
  end

  // Check bits of the written bytes alone, a cycle ahead of the merge
  for (genvar h = 0; h < 2; h++) begin : gen_written_check
    logic [31:0] written_bytes;

    for (genvar i = 0; i < 4; i++) begin : gen_byte
      assign written_bytes[8*i +: 8] = store_array.wdata[32*h + 8*i +: 8] & {8{store_array.be[4*h + i]}};
    end

    l2_ecc_encode encode (
      .data  (written_bytes),
      .check (store_written_check[h])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : gen_store_half
    assign store_write_half_written[h] = |store_write.be[4*h +: 4];
    assign store_write_half_partial[h] = store_write_half_written[h] & ~(&store_write.be[4*h +: 4]);
  end

  assign write_slot = store_write_valid & (|store_write_half_written);

  // Macro port
  logic [1:0]       enable;
  logic [1:0]       write_enable;
  logic [10:0]      address;
  logic [1:0][38:0] write_word;
  logic [1:0][38:0] macro_write_data;
  logic [1:0][38:0] read_word;

  always_comb begin
    if (init_active) begin
      enable = 2'b11;
      write_enable = 2'b11;
      address = init_word;
    end else if (write_slot) begin
      enable = store_write_half_written;
      write_enable = store_write_half_written;
      address = {store_write.line, store_write.beat};
    end else if (sequence_active) begin
      enable = 2'b11;
      write_enable = 2'b00;
      address = {sequence_line, sequence_beat};
    end else begin
      enable = {2{issue}} & head_read_halves;
      write_enable = 2'b00;
      address = {head.line, head.beat};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_macro
    assign macro_write_data[h] = init_active ? '0 : write_word[h];

    l2_sram sram (
      .clk        (clk),
      .enable     (enable[h]),
      .write      (write_enable[h]),
      .address    (address),
      .write_data (macro_write_data[h]),
      .read_data  (read_word[h])
    );
  end

  // Array stage
  logic        array_beat;
  logic [1:0]  array_check;
  logic        array_buffer;
  logic [10:0] array_word;
  logic        sequence_read;

  assign sequence_read = sequence_active & ~init_active & ~write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_beat <= 1'b0;
      array_check <= '0;
    end else begin
      array_beat <= sequence_read | (go & ~head.write);
      if (sequence_read | (go & ~head.write)) begin
        array_check <= 2'b11;
      end else begin
        array_check <= {2{go}} & head_half_partial;
      end
    end
  end

  always_ff @(posedge clk) begin
    array_buffer <= sequence_active ? sequence_buffer : buffer;
    array_word <= address;
  end

  // Raw read words, loaded only after a read that counts because the macro output holds nothing
  logic [1:0][38:0] raw;
  logic             correct_beat;
  logic [1:0]       correct_check;
  logic             correct_buffer;
  logic [10:0]      correct_word;

  for (genvar h = 0; h < 2; h++) begin : gen_raw
    always_ff @(posedge clk) begin
      if (array_check[h]) begin
        raw[h] <= read_word[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_beat <= 1'b0;
      correct_check <= '0;
    end else begin
      correct_beat <= array_beat;
      correct_check <= array_check;
    end
  end

  always_ff @(posedge clk) begin
    correct_buffer <= array_buffer;
    correct_word <= array_word;
  end

  // Correct stage
  logic [1:0][31:0] corrected;
  logic [1:0][31:0] flip;
  logic [1:0][6:0]  syndrome;
  logic [1:0]       correctable;
  logic [1:0]       uncorrectable;

  for (genvar h = 0; h < 2; h++) begin : gen_decode
    l2_ecc_decode decode (
      .codeword      (raw[h]),
      .data          (corrected[h]),
      .syndrome      (syndrome[h]),
      .flip          (flip[h]),
      .correctable   (correctable[h]),
      .uncorrectable (uncorrectable[h])
    );
  end

  assign buffer_write[0] = correct_beat & ~correct_buffer;
  assign buffer_write[1] = correct_beat & correct_buffer;
  assign buffer_data = corrected;
  assign buffer_error = |uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_event.single <= '0;
      ecc_event.double <= '0;
    end else begin
      ecc_event.single <= correct_check & correctable;
      ecc_event.double <= correct_check & uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (|correct_check) begin
      ecc_event.word <= correct_word;
      ecc_event.syndrome <= syndrome;
    end
  end

  // Injection request, registered here because it comes from the control unit at the west end
  logic        inject_armed_registered;
  logic        inject_half_registered;
  logic [38:0] inject_mask_registered;
  logic        inject_setting_registered;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed_registered <= 1'b0;
    end else begin
      inject_armed_registered <= inject_armed;
    end
  end

  // We load the copy only while our own bank is armed. Otherwise the four banks' copies are equal,
  // synthesis merges them into one register, and that register then feeds every bank across the core.
  always_ff @(posedge clk) begin
    if (inject_armed) begin
      inject_half_registered <= inject_half;
      inject_mask_registered <= inject_mask;
      inject_setting_registered <= inject_setting;
    end
  end

  // Merge and encode
  // The code is linear, so the merged word's check bits need not wait for the correction. They
  // are those of the raw bytes kept, of the written bytes (from the array stage) and, when the
  // corrected bit lies in a kept byte, of that bit alone, which is the syndrome.
  logic [1:0][31:0] merged;
  logic [1:0][31:0] kept;
  logic [1:0][6:0]  kept_check;
  logic [1:0]       kept_flip;
  logic [1:0][6:0]  merged_check;
  logic [1:0]       poisoned;
  logic             inject_spent;
  logic             inject_spent_setting;
  logic             inject_hit;

  // A setting that has injected once is spent; a setting loaded since is not
  assign inject_hit = inject_armed_registered & ~(inject_spent & (inject_spent_setting == inject_setting_registered)) &
                      write_slot & store_write_half_written[inject_half_registered];

  for (genvar h = 0; h < 2; h++) begin : gen_merge
    for (genvar i = 0; i < 4; i++) begin : gen_byte
      assign merged[h][8*i +: 8] = store_write.be[4*h + i] ? store_write.wdata[32*h + 8*i +: 8] : corrected[h][8*i +: 8];
      assign kept[h][8*i +: 8] = {8{~store_write.be[4*h + i]}};
    end

    l2_ecc_encode encode (
      .data  (raw[h][31:0] & kept[h]),
      .check (kept_check[h])
    );

    assign kept_flip[h] = |(flip[h] & kept[h]);
    assign merged_check[h] = kept_check[h] ^ store_write_written_check[h] ^ ({7{kept_flip[h]}} & syndrome[h]);

    // An uncorrectable word under a partial store goes back with check bits 0 and 1 inverted, so it still reads as bad
    assign poisoned[h] = store_write_half_partial[h] & uncorrectable[h];
    assign write_word[h] = {merged_check[h] ^ {5'b0, {2{poisoned[h]}}}, merged[h]} ^ ({39{inject_hit & (inject_half_registered == h)}} & inject_mask_registered);
  end

  // The control unit clears ARM a cycle or more after our registered pulse, so we ignore the
  // setting that injected until ARM falls or a new setting arrives. The done pulse carries the
  // setting it used, so that the control unit clears only that setting's ARM.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_spent <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_hit;
      if (inject_hit) begin
        inject_spent <= 1'b1;
      end else if (~inject_armed_registered) begin
        inject_spent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_hit) begin
      inject_spent_setting <= inject_setting_registered;
      inject_done_setting <= inject_setting_registered;
    end
  end

  // Store completion, registered here in the channel because the acknowledge queue and the
  // pending table wait for it in the north strip
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= store_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_error <= |poisoned;
    written_entry <= store_write_entry;
    written_entry_used <= store_write_entry_used;
  end

endmodule

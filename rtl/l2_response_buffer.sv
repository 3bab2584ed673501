// One line-sized response buffer, written one beat per cycle and drained cut-through

module l2_response_buffer
  import l2_pkg::*;
#(
  parameter int WAITS = 5
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             allocate,
  input  logic [2:0]       allocate_port,
  input  logic [3:0]       allocate_tag,
  input  logic             allocate_single,
  input  logic [WAITS-1:0] allocate_wait,
  input  logic [WAITS-1:0] release_wait,
  output logic             busy,
  output logic [2:0]       port,
  output logic             done,

  input  logic             write,
  input  logic [63:0]      write_data,
  input  logic             write_error,

  output logic             beat_valid,
  output read_beat_t       beat,
  input  logic             beat_ready
);

  logic [63:0]      data [BEATS];
  logic [7:0]       error;
  logic [3:0]       write_count;
  logic [3:0]       read_count;
  logic [3:0]       tag;
  logic             single;
  logic             last;
  logic             pop;
  logic [WAITS-1:0] wait_for;

  // Owner, set when the read is looked up
  always_ff @(posedge clk) begin
    if (allocate) begin
      port <= allocate_port;
      tag <= allocate_tag;
      single <= allocate_single;
    end
  end

  // Beats
  always_ff @(posedge clk) begin
    if (write) begin
      data[write_count[2:0]] <= write_data;
      error[write_count[2:0]] <= write_error;
    end
  end

  // Older responses of the same port go first, so the first beat waits until they have left. The
  // snapshot can name one that leaves in this very cycle, so the release applies to it as well.
  always_ff @(posedge clk) begin
    if (allocate) begin
      wait_for <= allocate_wait & ~release_wait;
    end else begin
      wait_for <= wait_for & ~release_wait;
    end
  end

  // Counts
  assign last = single | (read_count[2:0] == 3'd7);
  assign pop = beat_valid & beat_ready;
  assign done = pop & last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (allocate) begin
        busy <= 1'b1;
        write_count <= '0;
        read_count <= '0;
      end else begin
        if (write) begin
          write_count <= write_count + 4'd1;
        end
        if (pop) begin
          read_count <= read_count + 4'd1;
        end
        if (pop & last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Head beat
  assign beat_valid = busy & (read_count != write_count) & ~(|wait_for);
  assign beat.port = port;
  assign beat.data = data[read_count[2:0]];
  assign beat.tag = tag;
  assign beat.last = last;
  assign beat.error = error[read_count[2:0]];

endmodule

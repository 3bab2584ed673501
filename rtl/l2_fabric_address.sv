// Next beat address of an AXI4 burst
module l2_fabric_address (
  input  logic [15:0] address,
  input  logic [3:0]  length,
  input  logic [1:0]  size,
  input  logic [1:0]  burst,
  output logic [15:0] next_address
);

  logic [15:0] size_bytes;
  logic [15:0] aligned;
  logic [15:0] incremented;
  logic [15:0] wrap_mask;
  logic [15:0] wrapped;

  assign size_bytes = 16'd1 << size;
  assign aligned = address & ~(size_bytes - 16'd1);
  assign incremented = aligned + size_bytes;

  // A legal WRAP length is 2, 4, 8 or 16 beats, so length is all ones below
  // its top bit and the wrap mask needs no adder.
  assign wrap_mask = ({12'd0, length} << size) | (size_bytes - 16'd1);
  assign wrapped = (aligned & ~wrap_mask) | (incremented & wrap_mask);

  always_comb begin
    case (burst)
      2'b00: next_address = address;
      2'b10: next_address = wrapped;
      default: next_address = incremented;
    endcase
  end

endmodule

// Flow key hash

module flow_hash
  import borax_pkg::*;
  import flow_hash_pkg::*;
#(
  parameter int LOW_BIT  = 0,
  parameter int HIGH_BIT = HASH_BITS - 1
) (
  input  logic [KEY_BITS-1:0]         key,
  output logic [HIGH_BIT-LOW_BIT:0]   hash
);

  // Take the parity of each masked key
  for (genvar index = LOW_BIT; index <= HIGH_BIT; index++) begin : g_bit
    assign hash[index-LOW_BIT] = ^(key & HASH_MASK[index]);
  end

endmodule

// Core status registers

module status_registers
  import borax_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [PIPES-1:0]  lookup_accepted,
  input  logic [SHARDS-1:0] install_accepted,
  input  logic [6:0]        insert_level,
  input  logic              clear_peak,
  output logic [31:0]       install_count,
  output logic [31:0]       lookup_count,
  output logic [6:0]        insert_peak
);

  logic [31:0] install_count_q;
  logic [31:0] lookup_count_q;
  logic [2:0]  install_sum_q;
  logic [2:0]  lookup_sum_q;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Sum the handshakes of a cycle, then add the sum, to keep the wide
  // adders off the paths from the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_sum_q   <= '0;
      lookup_sum_q    <= '0;
      install_count_q <= '0;
      lookup_count_q  <= '0;
    end else begin
      install_sum_q   <= ones(install_accepted);
      lookup_sum_q    <= ones(lookup_accepted);
      install_count_q <= install_count_q + 32'(install_sum_q);
      lookup_count_q  <= lookup_count_q + 32'(lookup_sum_q);
    end
  end

  // Highest insert-queue level since the core reset
  logic [6:0] insert_peak_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_peak_q <= '0;
    end else if (clear_peak || (insert_level > insert_peak_q)) begin
      insert_peak_q <= insert_level;
    end
  end

  assign install_count = install_count_q;
  assign lookup_count  = lookup_count_q;
  assign insert_peak   = insert_peak_q;

endmodule

// Response FIFO

module borax_shard_response_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 82
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   first_valid,
  input  logic [WIDTH-1:0]       first_data,
  input  logic                   second_valid,
  input  logic [WIDTH-1:0]       second_data,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] used
);

  // A head register drives the port and a ring holds the other entries.
  // Every write goes into the ring, also when the head takes it directly,
  // so that the late pop reaches only the head and the ring pointers.
  localparam int RING        = DEPTH - 1;
  localparam int RING_BITS   = $clog2(RING);
  localparam int COUNT_BITS  = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]      ring [RING];
  logic [RING_BITS-1:0]  read_place;
  logic [RING_BITS-1:0]  write_place;
  logic [RING_BITS-1:0]  read_place_next;
  logic [RING_BITS-1:0]  write_place_next;
  logic [RING_BITS-1:0]  write_place_after;
  logic [COUNT_BITS-1:0] ring_count;
  logic                  ring_empty;
  logic                  head_open;
  logic                  head_load;
  logic [WIDTH-1:0]      head_next;
  logic [WIDTH-1:0]      oldest;
  logic [1:0]            writes;

  function automatic logic [RING_BITS-1:0] ring_step(input logic [RING_BITS-1:0] place);
    ring_step = (place == RING_BITS'(RING - 1)) ? '0 : place + 1'b1;
  endfunction

  assign ring_empty = ring_count == '0;
  assign writes     = {1'b0, first_valid} + {1'b0, second_valid};

  // Write the ring in arrival order
  assign write_place_after = ring_step(write_place);

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic take_first;
    logic take_second;

    assign take_first  = first_valid && write_place == RING_BITS'(i);
    assign take_second = second_valid && (first_valid ? write_place_after : write_place) == RING_BITS'(i);

    borax_shard_gated_register #(
      .WIDTH (WIDTH)
    ) u_ring (
      .clk     (clk),
      .enable  (take_first || take_second),
      .scan_en (scan_en),
      .d       (take_first ? first_data : second_data),
      .q       (ring[i])
    );
  end

  // Load the head from the oldest entry, which is a write of this cycle
  // when the ring is empty
  assign head_open = !head_valid || pop;
  assign head_load = head_open && (!ring_empty || first_valid || second_valid);

  always_comb begin
    oldest = '0;
    for (int i = 0; i < RING; i++) begin
      if (read_place == RING_BITS'(i)) begin
        oldest = ring[i];
      end
    end
  end

  assign head_next = !ring_empty ? oldest : first_valid ? first_data : second_data;

  // The head is a plain register with a load enable, because the pop
  // arrives late from the port and a clock gate enable would be due earlier
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_next;
    end
  end

  assign read_place_next  = head_load ? ring_step(read_place) : read_place;
  assign write_place_next = (writes == 2'd2) ? ring_step(write_place_after) :
                            (writes == 2'd1) ? write_place_after :
                                               write_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      read_place  <= '0;
      write_place <= '0;
      ring_count  <= '0;
    end else begin
      head_valid  <= !head_open || head_load;
      read_place  <= read_place_next;
      write_place <= write_place_next;
      ring_count  <= ring_count + {{(COUNT_BITS-2){1'b0}}, writes} - {{(COUNT_BITS-1){1'b0}}, head_load};
    end
  end

  assign used = ring_count + {{(COUNT_BITS-1){1'b0}}, head_valid};

endmodule

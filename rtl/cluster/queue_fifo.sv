// Queue with clock-gated entries

module queue_fifo #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 110
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // load clocks the free entry and may be a superset of push
  input  logic             load,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             room
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    room_q;
  logic [WIDTH-1:0]        entry [DEPTH];

  // Clock each entry only when it is written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (write_pointer_q == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign entry[index] = data_q;
  end

  // Select the head, with no read past the last entry
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer_q == POINTER_BITS'(index)) begin
        head_data = entry[index];
      end
    end
  end

  assign not_empty = (count_q != '0);
  assign room      = room_q;

  // Work out both outcomes first, so that a late push only selects
  logic [COUNT_BITS-1:0] count_hold;
  logic [COUNT_BITS-1:0] count_push;

  assign count_hold = pop ? count_q - 1'b1 : count_q;
  assign count_push = pop ? count_q : count_q + 1'b1;
  assign count_next = push ? count_push : count_hold;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      room_q          <= 1'b1;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      room_q  <= push ? (count_push != COUNT_BITS'(DEPTH)) : (count_hold != COUNT_BITS'(DEPTH));
    end
  end

  // Queue invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_q <= COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) int'(write_pointer_q) < DEPTH);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) int'(read_pointer_q) < DEPTH);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> load);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) room_q == (count_q != COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> room_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> not_empty);

endmodule

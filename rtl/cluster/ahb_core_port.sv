// AHB crossing, core side

module ahb_core_port (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  // handshake from the fabric side
  input  logic                  request,
  input  logic [12:0]           request_address,
  input  logic [1:0]            request_size,
  input  logic                  request_write,
  input  logic [31:0]           request_write_data,
  output logic                  acknowledge,
  output logic                  busy,
  output logic [31:0]           response_read_data,

  // selection table
  output logic                  table_enable,
  output logic                  table_write,
  output logic [8:0]            table_address,
  output logic [63:0]           table_write_data,
  input  logic [63:0]           table_read_data,

  // core registers
  input  logic [31:0]           install_count,
  input  logic [31:0]           lookup_count,
  input  logic [6:0]            insert_level,
  input  logic [6:0]            insert_peak,
  output logic                  clear_peak
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    TABLE_DATA,
    TABLE_WRITE,
    FINISH,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        dropped_q;
  logic        acknowledge_q;
  logic        busy_q;
  logic        seen_low_q;
  logic        capture;
  logic [12:0] address_q;
  logic [1:0]  size_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [63:0] merged_q;
  logic [31:0] read_data_q;
  logic        table_enable_q;
  logic        table_write_q;

  // No reset here, so that the request is seen low only when it was low
  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Take a request only after the sweep, and only one raised since the
  // core reset. A request that was up across the reset is the fabric
  // side's to end, with ERROR.
  assign capture = (state_q == IDLE) && request_sync && !acknowledge_q && core_ready && seen_low_q;

  // Byte lanes of the 64-bit word
  logic [3:0]  lanes;
  logic [7:0]  word_lanes;
  logic [63:0] merged;

  always_comb begin
    case (size_q)
      2'd0:    lanes = 4'b0001 << address_q[1:0];
      2'd1:    lanes = address_q[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    word_lanes = address_q[2] ? {lanes, 4'b0000} : {4'b0000, lanes};
    for (int lane = 0; lane < 8; lane++) begin
      merged[8*lane +: 8] = word_lanes[lane] ? write_data_q[8*(lane%4) +: 8] : table_read_data[8*lane +: 8];
    end
  end

  // Run the access from the local copy. Busy covers the access and the
  // return to zero, and falls with the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      dropped_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      busy_q        <= 1'b0;
      seen_low_q    <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          dropped_q <= 1'b0;
          if (capture) begin
            state_q <= START;
            busy_q  <= 1'b1;
          end
        end
        START: begin
          state_q <= address_q[12] ? FINISH : TABLE_DATA;
        end
        TABLE_DATA: begin
          state_q <= write_q ? TABLE_WRITE : FINISH;
        end
        TABLE_WRITE: begin
          state_q <= FINISH;
        end
        FINISH: begin
          if (dropped_q || !request_sync) begin
            state_q <= IDLE;
            busy_q  <= 1'b0;
          end else begin
            state_q       <= RELEASE;
            acknowledge_q <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q       <= IDLE;
            acknowledge_q <= 1'b0;
            busy_q        <= 1'b0;
          end
        end
      endcase

      // A fabric reset drops the request mid-access. The access still
      // completes, but is not acknowledged, so that a new request raised
      // after the reset is not taken as done.
      if ((state_q != IDLE) && (state_q != RELEASE) && !request_sync) begin
        dropped_q <= 1'b1;
      end
    end
  end

  // Flag the cycles that use the table, from flops, since the insert
  // engine waits on them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable_q <= 1'b0;
      table_write_q  <= 1'b0;
    end else begin
      table_enable_q <= (capture && !request_address[12])
                     || ((state_q == TABLE_DATA) && write_q);
      table_write_q  <= (state_q == TABLE_DATA) && write_q;
    end
  end

  // Capture the request when it is taken
  always_ff @(posedge clk) begin
    if (capture) begin
      address_q    <= request_address;
      size_q       <= request_size;
      write_q      <= request_write;
      write_data_q <= request_write_data;
    end
  end

  // Merge the write into the word read
  always_ff @(posedge clk) begin
    if (state_q == TABLE_DATA) begin
      merged_q <= merged;
    end
  end

  // Read data, held until the next read
  always_ff @(posedge clk) begin
    if ((state_q == START) && address_q[12]) begin
      case (address_q[3:2])
        2'd0:    read_data_q <= install_count;
        2'd1:    read_data_q <= lookup_count;
        2'd2:    read_data_q <= {25'd0, insert_level};
        default: read_data_q <= {25'd0, insert_peak};
      endcase
    end else if ((state_q == TABLE_DATA) && !write_q) begin
      read_data_q <= address_q[2] ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // A write to a core register clears INSERT_PEAK: the fabric side lets
  // no other register write through
  assign clear_peak = (state_q == START) && address_q[12] && write_q;

  assign acknowledge        = acknowledge_q;
  assign busy               = busy_q;
  assign response_read_data = read_data_q;

  assign table_enable     = table_enable_q;
  assign table_write      = table_write_q;
  assign table_address    = address_q[11:3];
  assign table_write_data = merged_q;

  // Handshake rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(acknowledge_q) |-> $past(request_sync && !dropped_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $fell(acknowledge_q) |-> $past(!request_sync));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) acknowledge_q |-> (state_q == RELEASE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) acknowledge_q |-> busy_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) busy_q == (state_q != IDLE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   $rose(busy_q) |-> $past(request_sync && core_ready && seen_low_q && !acknowledge_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $fell(busy_q) |-> $past(!request_sync || dropped_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state_q != IDLE) |-> core_ready);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   table_enable_q == (((state_q == START) && !address_q[12]) || (state_q == TABLE_WRITE)));

endmodule

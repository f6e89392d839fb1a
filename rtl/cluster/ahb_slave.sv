// AHB slave, fabric side

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // core domain state, asynchronous here
  input  logic        core_reset_n,
  input  logic        core_ready,

  // handshake to the core side
  output logic        request,
  output logic [12:0] request_address,
  output logic [1:0]  request_size,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] response_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4246_4302;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HANDSHAKE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [12:0] address_q;
  logic [1:0]  size_q;
  logic        write_q;
  logic [31:0] write_data_q;

  // These synchronizers have no reset. They carry levels that the core
  // domain owns, so they stay true through a fabric reset.
  logic acknowledge_sync;
  logic busy_sync;
  logic core_ready_sync;
  logic core_reset_sync_n;
  logic core_ok;
  logic core_idle;

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_bit u_busy_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (busy),
    .sync_out (busy_sync)
  );

  sync_bit u_core_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  sync_bit u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_reset_sync_n)
  );

  assign core_ok   = core_ready_sync && core_reset_sync_n;
  assign core_idle = !acknowledge_sync && !busy_sync;

  // Decode the address phase
  logic address_phase;
  logic size_legal;
  logic aligned;
  logic is_table;
  logic is_id;
  logic is_status;
  logic is_core_register;
  logic is_peak;
  logic is_register;
  logic transfer_error;
  logic core_access;
  logic raise;

  assign address_phase    = hsel && hready && htrans[1]
                         && ((state_q == IDLE) || (state_q == ERROR_SECOND));
  assign size_legal       = (hsize <= 3'd2);
  assign aligned          = (hsize == 3'd0)
                         || ((hsize == 3'd1) && !haddr[0])
                         || ((hsize == 3'd2) && (haddr[1:0] == 2'b00));
  assign is_table         = (haddr[15:12] == 4'h0);
  assign is_id            = (haddr == 16'h1000);
  assign is_status        = (haddr == 16'h1004);
  assign is_core_register = (haddr == 16'h1100) || (haddr == 16'h1104) || (haddr == 16'h1108) || (haddr == 16'h110c);
  assign is_peak          = (haddr == 16'h110c);
  assign is_register      = is_id || is_status || is_core_register;
  assign transfer_error   = !size_legal || !aligned || !(is_table || is_register)
                         || (is_register && ((hwrite && !is_peak) || (hsize != 3'd2)));
  assign core_access      = is_table || is_core_register;

  // Raise the request only while the core side is idle. After a fabric
  // reset it can still be running an access captured before the reset.
  assign raise = (state_q == DATA) && core_ok && core_idle;

  // Transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      request_q   <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
    end else begin
      case (state_q)
        DATA: begin
          if (!core_ok) begin
            state_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (raise) begin
            state_q   <= HANDSHAKE;
            request_q <= 1'b1;
          end
        end
        HANDSHAKE: begin
          if (acknowledge_sync) begin
            state_q     <= IDLE;
            request_q   <= 1'b0;
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              hrdata_q <= response_read_data;
            end
          end else if (!core_ok) begin
            state_q   <= ERROR_FIRST;
            request_q <= 1'b0;
            hresp_q   <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state_q     <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          state_q     <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (address_phase) begin
            if (transfer_error || (core_access && !core_ok)) begin
              state_q     <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (core_access) begin
              state_q     <= DATA;
              hreadyout_q <= 1'b0;
            end else begin
              hrdata_q <= is_id ? ID_VALUE : {31'd0, core_ok};
            end
          end
        end
      endcase
    end
  end

  // Source flops of the crossing have no reset and load only for an
  // access that will cross, never in reset
  always_ff @(posedge clk) begin
    if (rst_n && address_phase && !transfer_error && core_access && core_ok) begin
      address_q <= haddr[12:0];
      size_q    <= hsize[1:0];
      write_q   <= hwrite;
    end
  end

  // Take the write data as the request rises, since the master holds it
  // through the wait states
  always_ff @(posedge clk) begin
    if (rst_n && raise && write_q) begin
      write_data_q <= hwdata;
    end
  end

  assign hreadyout          = hreadyout_q;
  assign hresp              = hresp_q;
  assign hrdata             = hrdata_q;
  assign request            = request_q;
  assign request_address    = address_q;
  assign request_size       = size_q;
  assign request_write      = write_q;
  assign request_write_data = write_data_q;

  // Handshake rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(request_q) |-> $past(core_idle && core_ok));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_q |-> (state_q == HANDSHAKE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (request_q && $past(request_q)) |-> $stable({address_q, size_q, write_q, write_data_q}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ((state_q == HANDSHAKE) && acknowledge_sync) |=> (hreadyout_q && !hresp_q && !request_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state_q == ERROR_FIRST) |-> (!hreadyout_q && hresp_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state_q == ERROR_SECOND) |-> (hreadyout_q && hresp_q));

  // Slave in reset answers OKAY with no wait
  assert property (@(posedge clk) !rst_n |=> (hreadyout_q && !hresp_q && !request_q));

endmodule

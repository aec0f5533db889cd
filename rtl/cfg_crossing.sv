// Register access crossing between hclk and clk

module cfg_crossing (
  input  logic        scan_en,

  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        request_start,
  input  logic        request_write,
  input  logic        request_global,
  input  logic [3:0]  request_tile,
  input  logic [6:0]  request_offset,
  input  logic [31:0] request_wdata,
  output logic        response_done,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        compute_in_reset,

  // Compute side
  input  logic        clk,
  input  logic        reset_n,
  output logic        command_valid,
  output logic        command_write,
  output logic        command_global,
  output logic [3:0]  command_tile,
  output logic [6:0]  command_offset,
  output logic [31:0] command_wdata,
  input  logic        reply_valid,
  input  logic [31:0] reply_rdata
);

  localparam int unsigned PAYLOAD_WIDTH = 45;

  // Fabric side

  logic                     payload_clk;
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic                     pending;
  logic                     request;
  logic                     acknowledge;
  logic                     acknowledge_seen;
  logic                     compute_reset_n_seen;
  logic                     fabric_reset_n;
  logic                     fabric_reset_n_late;

  // Hold the payload steady while the request is pending
  // In a fabric reset the payload is loaded only from the third reset edge
  // on, because the compute side can still take a request raised before the
  // reset until it sees fabric_reset_n fall, up to three clk cycles later.
  clock_gate u_payload_gate (
    .clk(hclk),
    .enable(request_start | ~(hresetn | fabric_reset_n_late)),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {request_write, request_global, request_tile, request_offset, request_wdata};
  end

  // The acknowledge resets to high, so that after hresetn the fabric side
  // waits until the compute side has closed the handshake it abandoned.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_compute_reset_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .data_in(reset_n),
    .data_out(compute_reset_n_seen)
  );

  assign compute_in_reset = ~compute_reset_n_seen;

  // Send hresetn to the compute side from a register, not from the port
  always_ff @(posedge hclk) begin
    fabric_reset_n <= hresetn;
  end

  always_ff @(posedge hclk) begin
    fabric_reset_n_late <= fabric_reset_n;
  end

  // Run the four-phase request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (request_start) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else if (pending) begin
      if (compute_in_reset) begin
        pending <= 1'b0;
        request <= 1'b0;
      end else if (!request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        pending <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  assign response_error = pending & compute_in_reset;
  assign response_done = pending & request & acknowledge_seen & ~compute_in_reset;

  // Compute side

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BUSY,
    STATE_RETURN
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        fabric_reset_n_seen;
  logic        accept;
  logic        withdrawn;
  logic        abandoned;
  logic        command_clk;
  logic        reply_clk;
  logic        reply_capture;
  logic [31:0] reply_held;

  // The request resets to high, so that a request raised before a compute
  // reset is executed only if the compute side sees it fall and rise again.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(request),
    .data_out(request_seen)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_fabric_reset_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(fabric_reset_n),
    .data_out(fabric_reset_n_seen)
  );

  assign accept = (state == STATE_IDLE) & request_seen & fabric_reset_n_seen;
  assign withdrawn = ~request_seen | ~fabric_reset_n_seen;
  assign reply_capture = (state == STATE_BUSY) & reply_valid;

  // Take the payload once the request is seen
  clock_gate u_command_gate (
    .clk(clk),
    .enable(accept | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    {command_write, command_global, command_tile, command_offset, command_wdata} <= payload;
  end

  // Run the four-phase acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_RETURN;
      command_valid <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_valid <= accept;
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (accept) begin
            state <= STATE_BUSY;
          end
        end
        STATE_BUSY: begin
          if (withdrawn) begin
            abandoned <= 1'b1;
          end
          if (reply_valid) begin
            if (abandoned || withdrawn) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_RETURN;
              acknowledge <= 1'b1;
            end
          end
        end
        STATE_RETURN: begin
          if (withdrawn) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Hold the read data while the acknowledge is high
  // The reset stays out of this gate's enable, because the fabric side may
  // still take the data of an acknowledge that rose just before a compute
  // reset. The register holds data only, so it needs no reset.
  clock_gate u_reply_gate (
    .clk(clk),
    .enable(reply_capture),
    .scan_en(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_held <= reply_rdata;
  end

  assign response_rdata = reply_held;

endmodule

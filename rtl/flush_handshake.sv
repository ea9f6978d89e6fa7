module flush_handshake #(
  parameter int REQUEST_CYCLES = 16,
  parameter int CLEAN_CYCLES = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic hold_request,
  input  logic hold_acknowledge,

  input  logic far_request,
  input  logic far_acknowledge,

  output logic request,
  output logic acknowledge,
  output logic responding,
  output logic flushing,
  output logic active_next
);

  localparam int REQUEST_WIDTH = $clog2(REQUEST_CYCLES + 1);
  localparam int CLEAN_WIDTH = $clog2(CLEAN_CYCLES + 1);

  // own request
  // the request rises with reset and is held for at least REQUEST_CYCLES, so the
  // far side has seen it before an acknowledge left over from an earlier flush
  // can end it
  logic                     request_next;
  logic [REQUEST_WIDTH-1:0] request_timer;
  logic                     request_timed;

  assign request_timed = request_timer == REQUEST_WIDTH'(REQUEST_CYCLES - 1);

  always_comb begin
    request_next = request;
    if (request && request_timed && far_acknowledge && !hold_request) begin
      request_next = 1'b0;
    end
  end

  // response to the far request
  logic                   responding_next;
  logic                   acknowledge_next;
  logic [CLEAN_WIDTH-1:0] clean_timer;

  always_comb begin
    responding_next = responding;
    acknowledge_next = acknowledge;
    if (!far_request) begin
      responding_next = 1'b0;
      acknowledge_next = 1'b0;
    end else if (!responding) begin
      responding_next = 1'b1;
    end else if (clean_timer == CLEAN_WIDTH'(CLEAN_CYCLES - 1) && !hold_acknowledge) begin
      acknowledge_next = 1'b1;
    end
  end

  assign active_next = !request_next && !responding_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b1;
      request_timer <= '0;
      responding <= 1'b0;
      acknowledge <= 1'b0;
      clean_timer <= '0;
      flushing <= 1'b1;
    end else begin
      request <= request_next;
      if (request && !request_timed) begin
        request_timer <= request_timer + 1'b1;
      end
      responding <= responding_next;
      acknowledge <= acknowledge_next;
      if (responding && !acknowledge) begin
        if (clean_timer != CLEAN_WIDTH'(CLEAN_CYCLES - 1)) begin
          clean_timer <= clean_timer + 1'b1;
        end
      end else begin
        clean_timer <= '0;
      end
      flushing <= !active_next;
    end
  end

endmodule

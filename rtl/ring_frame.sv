module ring_frame (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [2:0]  stop_number,

  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  output logic        frame_held,
  output logic        frame_write,
  output logic [15:0] frame_address,
  output logic [63:0] frame_data,

  input  logic        answer,
  input  logic [1:0]  answer_status,
  input  logic        answer_replace,
  input  logic [63:0] answer_data
);

  localparam int FRAME_BYTES = 11;

  logic        in_run;
  logic        run_start;
  logic        for_this_stop;
  logic        idle;
  logic        taking;
  logic        taking_now;
  logic        forwarding;
  logic        forwarding_now;
  logic [3:0]  received;
  logic [3:0]  to_send;
  logic        sending;
  logic        frame_load;
  logic        frame_clk;
  logic [87:0] frame;

  // frame start and owner
  assign run_start = in_valid && !in_run;
  assign for_this_stop = in_data[2:0] == stop_number && !in_data[4];
  assign sending = to_send != 4'd0;
  assign idle = !frame_held && !sending && !taking;
  assign taking_now = run_start ? for_this_stop && idle : taking;
  assign forwarding_now = run_start ? !for_this_stop : forwarding;

  always_ff @(posedge clk) begin
    if (reset) begin
      // a run still under way when the domain leaves reset is the rest of a
      // lost frame, and is dropped up to the next gap (specification, Resets)
      in_run <= in_valid;
      taking <= 1'b0;
      forwarding <= 1'b0;
      received <= '0;
      frame_held <= 1'b0;
      to_send <= '0;
    end else begin
      in_run <= in_valid;
      forwarding <= in_valid && forwarding_now;

      // receive, a short frame is dropped at its gap
      if (in_valid && taking_now) begin
        received <= received + 4'd1;
        taking <= received != 4'(FRAME_BYTES - 1);
        frame_held <= received == 4'(FRAME_BYTES - 1);
      end else begin
        received <= '0;
        taking <= 1'b0;
        if (answer) begin
          frame_held <= 1'b0;
        end
      end

      // response
      if (answer && frame_held) begin
        to_send <= 4'(FRAME_BYTES);
      end else if (sending) begin
        to_send <= to_send - 4'd1;
      end
    end
  end

  // byte output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sending || (in_valid && forwarding_now);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= sending ? frame[7:0] : in_data;
  end

  // frame register
  // One register takes the request bytes in and shifts the response out, byte 0
  // first in both directions.
  assign frame_load = (in_valid && taking_now) || sending || (answer && frame_held);

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (answer && frame_held) begin
      frame[7:0] <= {1'b0, answer_status, 1'b1, frame[3:0]};
      if (answer_replace) begin
        frame[87:24] <= answer_data;
      end
    end else begin
      frame <= {in_data, frame[87:8]};
    end
  end

  assign frame_write = frame[3];
  assign frame_address = frame[23:8];
  assign frame_data = frame[87:24];

endmodule

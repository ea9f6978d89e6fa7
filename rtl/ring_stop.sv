module ring_stop (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [1:0]  lane_number,

  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,

  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [63:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [63:0] access_read_data,
  input  logic [1:0]  access_status,
  input  logic        core_busy
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        busy_seen;
  logic        frame_held;
  logic        frame_write;
  logic [15:0] frame_address;
  logic [63:0] frame_data;
  logic        answer;
  logic [1:0]  answer_status;
  logic        answer_replace;

  ring_frame u_frame (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .stop_number    ({1'b0, lane_number}),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .frame_held     (frame_held),
    .frame_write    (frame_write),
    .frame_address  (frame_address),
    .frame_data     (frame_data),
    .answer         (answer),
    .answer_status  (answer_status),
    .answer_replace (answer_replace),
    .answer_data    (access_read_data)
  );

  // core side, synchronized
  sync_bits #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({core_busy, access_acknowledge}),
    .q   ({busy_seen, acknowledge_seen})
  );

  // The frame register holds the request fields until the response is loaded,
  // which is after the core side has sampled them.
  assign access_write = frame_write;
  assign access_address = frame_address[11:0];
  assign access_write_data = frame_data;

  // access
  // A busy core is seen before the request and at any time during it. A core
  // reset that falls during the access also clears whatever the access wrote,
  // so a busy answer never leaves an effect behind.
  always_comb begin
    answer = 1'b0;
    answer_status = STATUS_DONE;
    answer_replace = 1'b0;
    case (state)
      IDLE: begin
        if (frame_held && busy_seen) begin
          answer = 1'b1;
          answer_status = STATUS_BUSY;
        end else if (frame_held && frame_address[15:12] != 4'h0) begin
          answer = 1'b1;
          answer_status = STATUS_BAD_ADDRESS;
        end
      end

      START: begin
        if (busy_seen) begin
          answer = 1'b1;
          answer_status = STATUS_BUSY;
        end
      end

      default: begin
        if (busy_seen) begin
          answer = 1'b1;
          answer_status = STATUS_BUSY;
        end else if (acknowledge_seen) begin
          answer = 1'b1;
          answer_status = access_status;
          answer_replace = !frame_write && access_status == STATUS_DONE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_held && !answer) begin
            state <= START;
          end
        end

        // the acknowledge of an earlier access must have fallen
        START: begin
          if (answer) begin
            state <= IDLE;
          end else if (!acknowledge_seen) begin
            access_request <= 1'b1;
            state <= REQUEST;
          end
        end

        default: begin
          if (answer) begin
            access_request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

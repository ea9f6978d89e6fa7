module block_stop #(
  parameter int STACK_DEPTH = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,

  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,

  input  logic [3:0] lanes_clearing
);

  localparam logic [2:0] STOP_NUMBER = 3'd4;
  localparam logic [31:0] BLOCK_ID = 32'h646F6364;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  logic        frame_held;
  logic        frame_write;
  logic [15:0] frame_address;
  logic [63:0] frame_data;
  logic [1:0]  answer_status;
  logic        answer_replace;
  logic [63:0] answer_data;

  logic [3:0]  clearing_seen;
  logic        core_busy;
  logic        scratch_load;
  logic        scratch_clk;
  logic [63:0] scratch;

  ring_frame u_frame (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .stop_number    (STOP_NUMBER),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .frame_held     (frame_held),
    .frame_write    (frame_write),
    .frame_address  (frame_address),
    .frame_data     (frame_data),
    .answer         (frame_held),
    .answer_status  (answer_status),
    .answer_replace (answer_replace),
    .answer_data    (answer_data)
  );

  // core reset and table clear
  sync_bits #(.WIDTH(4)) u_clearing_sync (
    .clk (clk),
    .d   (lanes_clearing),
    .q   (clearing_seen)
  );

  assign core_busy = |clearing_seen;

  // registers, answered in the cycle the frame is held
  always_comb begin
    answer_status = STATUS_DONE;
    answer_replace = !frame_write;
    answer_data = '0;
    case (frame_address)
      16'h0000: begin
        answer_data = {24'd0, 8'(STACK_DEPTH), BLOCK_ID};
      end
      16'h0001: begin
        answer_data = {63'd0, core_busy};
      end
      16'h0002: begin
        answer_data = scratch;
      end
      default: begin
        answer_status = STATUS_BAD_ADDRESS;
        answer_replace = 1'b0;
      end
    endcase
    if (frame_write && frame_address != 16'h0002) begin
      answer_status = STATUS_BAD_ADDRESS;
    end
  end

  assign scratch_load = reset || (frame_held && frame_write && frame_address == 16'h0002);

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_load),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset) begin
      scratch <= '0;
    end else begin
      scratch <= frame_data;
    end
  end

endmodule

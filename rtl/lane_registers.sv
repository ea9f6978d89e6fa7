module lane_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [63:0] access_write_data,
  output logic        access_acknowledge,
  output logic [63:0] access_read_data,
  output logic [1:0]  access_status,

  output logic        format_msgpack,
  input  logic        count_document,
  input  logic        count_error,
  input  logic        count_flush,
  input  logic [15:0] key_delay,
  output logic        key_delay_clear,

  output logic        table_request,
  output logic        table_write,
  output logic        table_bank,
  output logic [7:0]  table_index,
  output logic [63:0] table_write_data,
  input  logic        table_done,
  input  logic [63:0] table_read_data,
  input  logic        clearing
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        capture;
  logic        capture_clk;
  logic        held_write;
  logic [11:0] held_address;
  logic [63:0] held_write_data;

  logic        space_registers;
  logic        space_table;
  logic        register_known;
  logic        register_writable;
  logic [63:0] register_value;
  logic        answer_load;
  logic        answer_clk;
  logic [63:0] answer_data;

  logic [31:0] documents;
  logic [31:0] errors;
  logic [31:0] flushes;
  logic        documents_clk;
  logic        errors_clk;
  logic        flushes_clk;

  // request from the ring
  sync_bits #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // The ring holds the access fields while its request is high, so they are
  // sampled once, in the cycle that leaves idle.
  assign capture = state == IDLE && request_seen;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= access_write;
    held_address <= access_address;
    held_write_data <= access_write_data;
  end

  // address decode
  assign space_registers = held_address[11:8] == 4'h0;
  assign space_table = held_address[11:8] == 4'h1 || held_address[11:8] == 4'h2;
  assign register_known = space_registers && held_address[7:0] <= 8'h04;
  assign register_writable = held_address[7:0] == 8'h00 || held_address[7:0] == 8'h04;

  always_comb begin
    case (held_address[2:0])
      3'd0: register_value = {63'd0, format_msgpack};
      3'd1: register_value = {32'd0, documents};
      3'd2: register_value = {32'd0, errors};
      3'd3: register_value = {32'd0, flushes};
      default: register_value = {48'd0, key_delay};
    endcase
  end

  // table port
  assign table_request = state == DECODE && !clearing && space_table;
  assign table_write = held_write;
  assign table_bank = held_address[9];
  assign table_index = held_address[7:0];
  assign table_write_data = held_write_data;

  // key delay clear, same edge as a format write
  assign key_delay_clear = state == DECODE && !clearing && register_known && held_write
                           && held_address[7:0] == 8'h04;

  // handshake
  // access_status has no reset, as access_read_data: a core reset drops the
  // acknowledge while the ring stop's synchronized copy of it may still be
  // high, and leaves the answer as it was. The reset also leaves the state
  // waiting for the ring's request to fall, so an access that the reset met
  // is not taken again and the answer does not change before the ring stop
  // has sampled it. The ring stop answers that access from the held answer
  // if it saw the acknowledge, and busy if not.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ANSWER;
      access_acknowledge <= 1'b0;
      format_msgpack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (clearing) begin
            access_status <= STATUS_BUSY;
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end else if (space_table) begin
            state <= TABLE;
          end else if (!register_known || (held_write && !register_writable)) begin
            access_status <= STATUS_BAD_ADDRESS;
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end else begin
            if (held_write && held_address[7:0] == 8'h00) begin
              format_msgpack <= held_write_data[0];
            end
            access_status <= STATUS_DONE;
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        TABLE: begin
          if (table_done) begin
            access_status <= STATUS_DONE;
            access_acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        default: begin
          if (!request_seen) begin
            access_acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data, held for the ring, with no reset (see the handshake)
  assign answer_load = (state == DECODE && !clearing && register_known && !held_write)
                       || (state == TABLE && table_done && !held_write);
  assign answer_data = state == TABLE ? table_read_data : register_value;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    access_read_data <= answer_data;
  end

  // counters
  clock_gate u_documents_gate (
    .clk         (clk),
    .enable      (reset || count_document),
    .test_enable (test_enable),
    .gated_clk   (documents_clk)
  );

  clock_gate u_errors_gate (
    .clk         (clk),
    .enable      (reset || count_error),
    .test_enable (test_enable),
    .gated_clk   (errors_clk)
  );

  clock_gate u_flushes_gate (
    .clk         (clk),
    .enable      (reset || count_flush),
    .test_enable (test_enable),
    .gated_clk   (flushes_clk)
  );

  always_ff @(posedge documents_clk) begin
    if (reset) begin
      documents <= '0;
    end else begin
      documents <= documents + 32'd1;
    end
  end

  always_ff @(posedge errors_clk) begin
    if (reset) begin
      errors <= '0;
    end else begin
      errors <= errors + 32'd1;
    end
  end

  always_ff @(posedge flushes_clk) begin
    if (reset) begin
      flushes <= '0;
    end else begin
      flushes <= flushes + 32'd1;
    end
  end

endmodule

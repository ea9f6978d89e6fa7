module merge (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic [3:0]        record_valid,
  input  logic [3:0][191:0] record_data,
  input  logic [3:0][1:0]   record_units,
  output logic [3:0]        record_ready,

  output logic [255:0]      col_tdata,
  output logic [31:0]       col_tkeep,
  output logic              col_tlast,
  output logic              col_tvalid,
  input  logic              col_tready
);

  // Eight slots keep four units a beat on records of two and three units. A
  // stream of one-unit records is held to two units a beat by the two takes.
  localparam int SLOTS = 8;
  localparam int INCOMING = 6;

  logic [SLOTS-1:0][63:0]    slot_data;
  logic [SLOTS-1:0]          slot_last;
  logic [3:0]                slot_count;
  logic [SLOTS-1:0][63:0]    next_data;
  logic [SLOTS-1:0]          next_last;

  logic                      beat_valid;
  logic [2:0]                beat_units;
  logic [3:0]                beat_keep;
  logic                      beat_last;
  logic                      beat_shift;
  logic [3:0]                remaining;

  logic [1:0]                pointer;
  logic [1:0]                next_pointer;
  logic [3:0][1:0]           ahead;
  logic [3:0]                is_first;
  logic [3:0]                is_second;
  logic [3:0]                fits_alone;
  logic [15:0]               fits_pair;
  logic [3:0]                first_taken;
  logic [3:0]                second_taken;
  logic [1:0]                first_units;
  logic [1:0]                second_units;
  logic                      take_first;
  logic                      take_second;
  logic [3:0]                incoming_units;

  logic [2:0][63:0]          first_unit;
  logic [2:0][63:0]          second_unit;
  logic [INCOMING-1:0][63:0] incoming_data;
  logic [INCOMING-1:0]       incoming_last;

  logic                      output_load;
  logic                      output_clk;
  logic                      skid_valid;
  logic                      skid_load;
  logic                      skid_clk;
  logic [255:0]              skid_data;
  logic [3:0]                skid_keep;
  logic                      skid_last;
  logic [3:0]                column_keep;

  // beat at the head of the slots
  // The skid register takes a beat that meets a stalled output, so the slots
  // never wait on col_tready in the same cycle.
  assign beat_valid = !skid_valid && slot_count != 4'd0;
  assign beat_units = slot_count >= 4'd4 ? 3'd4 : slot_count[2:0];
  assign beat_shift = beat_valid && slot_count > 4'd4;

  always_comb begin
    if (!beat_valid) begin
      remaining = slot_count;
    end else if (slot_count > 4'd4) begin
      remaining = slot_count - 4'd4;
    end else begin
      remaining = 4'd0;
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      beat_keep[unit] = 3'(unit) < beat_units;
    end
    case (beat_units)
      3'd1: beat_last = slot_last[0];
      3'd2: beat_last = slot_last[1];
      3'd3: beat_last = slot_last[2];
      default: beat_last = slot_last[3];
    endcase
  end

  // round robin over lanes with a whole record
  // Every lane is ranked against the pointer and checked for room at once, so
  // record_ready leaves after a few gates and the record queues still pop in time.
  function automatic logic [1:0] distance(input logic [1:0] lane);
    return lane - pointer;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && distance(2'(other)) < distance(2'(lane)) && record_valid[other]) begin
          ahead[lane] = ahead[lane] + 2'd1;
        end
      end
      is_first[lane] = record_valid[lane] && ahead[lane] == 2'd0;
      is_second[lane] = record_valid[lane] && ahead[lane] == 2'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fits_alone[lane] = remaining + 4'(record_units[lane]) <= 4'(SLOTS);
      for (int other = 0; other < 4; other++) begin
        fits_pair[4 * lane + other] = remaining + 4'(record_units[lane]) + 4'(record_units[other]) <= 4'(SLOTS);
      end
    end
  end

  // A second record is taken only behind the first, so no lane passes another
  // out of turn.
  always_comb begin
    take_first = 1'b0;
    take_second = 1'b0;
    first_units = 2'd0;
    second_units = 2'd0;
    first_unit = '0;
    second_unit = '0;
    for (int lane = 0; lane < 4; lane++) begin
      first_taken[lane] = is_first[lane] && fits_alone[lane];
      second_taken[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && is_second[lane] && is_first[other] && fits_pair[4 * other + lane]) begin
          second_taken[lane] = 1'b1;
        end
      end
      take_first |= first_taken[lane];
      take_second |= second_taken[lane];
      first_units |= is_first[lane] ? record_units[lane] : 2'd0;
      second_units |= is_second[lane] ? record_units[lane] : 2'd0;
      first_unit |= {192{is_first[lane]}} & record_data[lane];
      second_unit |= {192{is_second[lane]}} & record_data[lane];
    end
  end

  assign record_ready = first_taken | second_taken;
  assign incoming_units = (take_first ? 4'(first_units) : 4'd0) + (take_second ? 4'(second_units) : 4'd0);

  always_comb begin
    next_pointer = pointer;
    for (int lane = 0; lane < 4; lane++) begin
      if (second_taken[lane] || (first_taken[lane] && !take_second)) begin
        next_pointer = 2'(lane + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 2'd0;
    end else begin
      pointer <= next_pointer;
    end
  end

  // incoming units, first record then second
  // Positions that nothing takes stay zero, so unused units of a beat are zero.
  always_comb begin
    for (int position = 0; position < INCOMING; position++) begin
      incoming_data[position] = '0;
      incoming_last[position] = 1'b0;
      for (int unit = 0; unit < 3; unit++) begin
        if (take_first && position == unit && 2'(unit) < first_units) begin
          incoming_data[position] |= first_unit[unit];
          incoming_last[position] |= 2'(unit + 1) == first_units;
        end
        if (take_second && position >= unit + 1 && position - unit <= 3 && 2'(position - unit) == first_units
            && 2'(unit) < second_units) begin
          incoming_data[position] |= second_unit[unit];
          incoming_last[position] |= 2'(unit + 1) == second_units;
        end
      end
    end
  end

  // slots, kept units move down by a beat and new ones join behind them
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_data[slot] = '0;
      next_last[slot] = 1'b0;
      if (4'(slot) < remaining) begin
        if (slot < SLOTS - 4 && beat_shift) begin
          next_data[slot] = slot_data[slot + 4];
          next_last[slot] = slot_last[slot + 4];
        end else begin
          next_data[slot] = slot_data[slot];
          next_last[slot] = slot_last[slot];
        end
      end
      for (int position = 0; position < INCOMING; position++) begin
        if (position <= slot && remaining == 4'(slot - position)) begin
          next_data[slot] |= incoming_data[position];
          next_last[slot] |= incoming_last[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= next_data;
    slot_last <= next_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else begin
      slot_count <= remaining + incoming_units;
    end
  end

  // output register and skid
  assign output_load = !col_tvalid || col_tready;
  assign skid_load = beat_valid && !output_load;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= slot_data[3:0];
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || beat_valid)),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    col_tdata <= skid_valid ? skid_data : slot_data[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      col_tvalid <= 1'b0;
      column_keep <= '0;
      col_tlast <= 1'b0;
    end else begin
      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_keep <= beat_keep;
        skid_last <= beat_last;
      end else if (output_load) begin
        skid_valid <= 1'b0;
      end

      if (output_load) begin
        col_tvalid <= skid_valid || beat_valid;
        column_keep <= skid_valid ? skid_keep : beat_keep;
        col_tlast <= skid_valid ? skid_last : beat_last;
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      col_tkeep[8 * unit +: 8] = {8{column_keep[unit]}};
    end
  end

  // The checks below start at the domain's first reset: before it the
  // registers hold their power-up values, which are random in simulation.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen && (record_valid & record_ready) != 4'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (record_valid[lane] && record_ready[lane]) begin
          assert (record_units[lane] != 2'd0)
          else $error("merge: lane %0d offers a record of no units", lane);
        end
      end
    end
  end

endmodule

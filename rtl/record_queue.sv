module record_queue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic [1:0]           lane_number,
  input  logic [2:0]           write_valid,
  input  logic [2:0][3:0]      write_kind,
  input  logic [2:0]           write_last,
  input  logic [2:0]           write_dropped,
  input  logic [2:0]           write_decided,
  input  logic [2:0]           write_pop,
  input  logic [2:0]           write_emit,
  input  logic [2:0][4:0]      write_count,
  input  logic [1:0][127:0]    write_value,
  output logic                 nearly_full,
  output logic                 has_room,
  input  logic                 result_valid,
  input  logic                 result_hit,
  input  logic [6:0]           result_column,
  output logic                 record_valid,
  output logic [191:0]         record_data,
  output logic [1:0]           record_units,
  input  logic                 record_ready
);

  localparam int DEPTH = 8;
  localparam int DECISIONS = DEPTH + 2;
  localparam int WIDTH = 14 + 128;

  // entry layout: value, count, emit, pop, decided, dropped, last, kind
  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       entries;

  // write ports in order, packed from the write pointer
  logic [1:0]       rank [3];
  logic [WIDTH-1:0] port_entry [3];
  logic [1:0]       written;

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = {1'b0, write_valid[0]};
    rank[2] = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
    written = rank[2] + {1'b0, write_valid[2]};
    for (int port = 0; port < 3; port++) begin
      port_entry[port] = {port < 2 ? write_value[port % 2] : 128'd0,
                          write_count[port], write_emit[port], write_pop[port],
                          write_decided[port], write_dropped[port], write_last[port],
                          write_kind[port]};
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [2:0]       hits;
    logic [WIDTH-1:0] data;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    always_comb begin
      data = '0;
      for (int port = 0; port < 3; port++) begin
        hits[port] = write_valid[port] && write_pointer + 3'(rank[port]) == 3'(slot);
        data = data | ({WIDTH{hits[port]}} & port_entry[port]);
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|hits),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data;
    end

    assign entry[slot] = stored;
  end

  // head of the queue
  logic [WIDTH-1:0] head;
  logic [3:0]       head_kind;
  logic             head_last;
  logic             head_dropped;
  logic             head_decided;
  logic             head_pop;
  logic             head_emit;
  logic [4:0]       head_count;
  logic [127:0]     head_value;

  assign head = entry[read_pointer];
  assign {head_value, head_count, head_emit, head_pop, head_decided, head_dropped, head_last, head_kind} = head;

  // column decisions in lookup order
  logic [7:0] decision [DECISIONS];
  logic [3:0] decision_write;
  logic [3:0] decision_read;
  logic [3:0] decisions;
  logic       current_hit;
  logic [6:0] current_column;
  logic       decision_hit;
  logic [6:0] decision_column;

  assign {decision_hit, decision_column} = decision[decision_read];

  // resolve the head
  logic       decision_ready;
  logic       hit;
  logic [6:0] column;
  logic       produce;
  logic       output_free;
  logic       retire;
  logic       load;
  logic       take_decision;

  assign decision_ready = !head_pop || decisions != 4'd0;
  assign hit = !head_decided || (head_pop ? decision_hit : current_hit);
  assign column = !head_decided ? 7'd0 : head_pop ? decision_column : current_column;
  assign produce = head_emit && hit;
  assign output_free = !record_valid || record_ready;
  assign retire = entries != 4'd0 && decision_ready && (!produce || output_free);
  assign load = retire && produce;
  assign take_decision = retire && head_pop;

  // queue pointers
  logic [3:0] entries_next;

  assign entries_next = entries + {2'd0, written} - {3'd0, retire};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      entries <= 4'd0;
      nearly_full <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, written};
      read_pointer <= read_pointer + {2'd0, retire};
      entries <= entries_next;
      nearly_full <= entries_next > 4'(DEPTH - 3);
    end
  end

  assign has_room = entries <= 4'(DEPTH - 2);

  // decision queue
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_write <= 4'd0;
      decision_read <= 4'd0;
      decisions <= 4'd0;
    end else begin
      if (result_valid) begin
        decision_write <= decision_write == 4'(DECISIONS - 1) ? 4'd0 : decision_write + 4'd1;
      end
      if (take_decision) begin
        decision_read <= decision_read == 4'(DECISIONS - 1) ? 4'd0 : decision_read + 4'd1;
      end
      decisions <= decisions + {3'd0, result_valid} - {3'd0, take_decision};
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      decision[decision_write] <= {result_hit, result_column};
    end
    if (take_decision) begin
      current_hit <= decision_hit;
      current_column <= decision_column;
    end
  end

  // output record
  logic [31:0] sequence_number;
  logic [31:0] record_sequence;
  logic        output_clk;

  assign record_sequence = head_kind == 4'd9 ? 32'd0 : sequence_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      sequence_number <= 32'd0;
    end else begin
      record_valid <= load || (record_valid && !record_ready);
      if (load && head_kind == 4'd9) begin
        sequence_number <= 32'd0;
      end else if (load && head_kind == 4'd8) begin
        sequence_number <= sequence_number + 32'd1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    record_data <= {head_value, record_sequence, 11'd0, head_count, lane_number,
                    head_dropped, head_last, head_kind, 1'b0, column};
    record_units <= head_count == 5'd0 ? 2'd1 : head_count <= 5'd8 ? 2'd2 : 2'd3;
  end

  // occupancy checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (entries + {2'd0, written} <= 4'(DEPTH))
      else $error("record queue overflow");
      assert (!result_valid || decisions < 4'(DECISIONS) || take_decision)
      else $error("decision queue overflow");
    end
  end

endmodule

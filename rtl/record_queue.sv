module record_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [1:0]   lane_number,
  input  logic         write_valid,
  input  logic [127:0] write_bytes,
  input  logic [63:0]  write_argument,
  input  logic         write_pop,
  input  logic         tail_emit,
  input  logic         tail_text,
  input  logic [3:0]   tail_first,
  input  logic [4:0]   tail_count,
  input  logic         item_emit,
  input  logic [2:0]   item_class,
  input  logic         item_last,
  input  logic [3:0]   item_first,
  input  logic [4:0]   item_count,
  input  logic         end_valid,
  input  logic         end_flush,
  input  logic         end_dropped,
  output logic         nearly_full,
  output logic         has_room,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [6:0]   result_column,
  output logic         record_valid,
  output logic [191:0] record_data,
  output logic [1:0]   record_units,
  input  logic         record_ready
);

  // Five entries keep one item a cycle while each waits four cycles for its
  // column decision, with the stall registered.
  localparam int DEPTH = 5;

  // One entry holds one window step: the tail of a string that ends there,
  // the item taken in the step and the end of the document. Segments are
  // kept as raw window bytes and aligned at the output.
  typedef struct packed {
    logic [127:0] bytes;
    logic [63:0]  argument;
    logic         pop;
    logic         tail_emit;
    logic         tail_text;
    logic [3:0]   tail_first;
    logic [4:0]   tail_count;
    logic         item_emit;
    logic [2:0]   item_class;
    logic         item_last;
    logic [3:0]   item_first;
    logic [4:0]   item_count;
    logic         end_valid;
    logic         end_flush;
    logic         end_dropped;
  } queue_entry;

  queue_entry incoming;
  queue_entry entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] entries;

  assign incoming.bytes = write_bytes;
  assign incoming.argument = write_argument;
  assign incoming.pop = write_pop;
  assign incoming.tail_emit = tail_emit;
  assign incoming.tail_text = tail_text;
  assign incoming.tail_first = tail_first;
  assign incoming.tail_count = tail_count;
  assign incoming.item_emit = item_emit;
  assign incoming.item_class = item_class;
  assign incoming.item_last = item_last;
  assign incoming.item_first = item_first;
  assign incoming.item_count = item_count;
  assign incoming.end_valid = end_valid;
  assign incoming.end_flush = end_flush;
  assign incoming.end_dropped = end_dropped;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic       entry_clk;
    queue_entry stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[slot] = stored;
  end

  // column decisions in lookup order
  logic [7:0] decision [DEPTH];
  logic [2:0] decision_write;
  logic [2:0] decision_read;
  logic [2:0] decisions;
  logic       decision_empty;
  logic       popped_ready;
  logic [7:0] popped;
  logic [7:0] current;

  // A result that meets an empty decision queue is used in the same cycle.
  assign decision_empty = decisions == 3'd0;
  assign popped_ready = !decision_empty || result_valid;
  assign popped = decision_empty ? {result_hit, result_column} : decision[decision_read];

  // parts of the head entry
  queue_entry head;
  logic [7:0] item_decision;
  logic       tail_done;
  logic       item_done;
  logic       tail_out;
  logic       item_out;
  logic       end_out;

  assign head = entry[read_pointer];
  assign item_decision = head.pop ? popped : current;
  assign tail_out = head.tail_emit && current[7] && !tail_done;
  assign item_out = head.item_emit && item_decision[7] && !item_done;
  assign end_out = head.end_valid;

  // retire
  logic ready;
  logic produce;
  logic more;
  logic output_free;
  logic load;
  logic retire;
  logic take_decision;
  logic bypass;

  assign ready = entries != 3'd0 && (!head.pop || popped_ready);
  assign produce = tail_out || item_out || end_out;
  assign more = tail_out ? item_out || end_out : item_out && end_out;
  assign output_free = !record_valid || record_ready;
  assign load = ready && produce && output_free;
  assign retire = ready && (!produce || (output_free && !more));
  assign take_decision = retire && head.pop;
  assign bypass = take_decision && decision_empty;

  always_ff @(posedge clk) begin
    if (reset || retire) begin
      tail_done <= 1'b0;
      item_done <= 1'b0;
    end else if (load) begin
      tail_done <= tail_done || tail_out;
      item_done <= item_done || (item_out && !tail_out);
    end
  end

  // queue pointers
  logic [2:0] entries_next;

  assign entries_next = entries + {2'd0, write_valid} - {2'd0, retire};
  // A lane-flushed record never fills the queue, because a full queue holds
  // the lane's second stage and with it the lookup of an entry ahead of the
  // record.
  assign has_room = entries < 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      entries <= 3'd0;
      nearly_full <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      entries <= entries_next;
      nearly_full <= entries_next == 3'(DEPTH);
    end
  end

  // decision queue
  logic decision_in;
  logic decision_out;

  assign decision_in = result_valid && !bypass;
  assign decision_out = take_decision && !decision_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_write <= 3'd0;
      decision_read <= 3'd0;
      decisions <= 3'd0;
      current <= 8'd0;
    end else begin
      if (decision_in) begin
        decision_write <= decision_write == 3'(DEPTH - 1) ? 3'd0 : decision_write + 3'd1;
      end
      if (decision_out) begin
        decision_read <= decision_read == 3'(DEPTH - 1) ? 3'd0 : decision_read + 3'd1;
      end
      decisions <= decisions + {2'd0, decision_in} - {2'd0, decision_out};
      if (take_decision) begin
        current <= popped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_in) begin
      decision[decision_write] <= {result_hit, result_column};
    end
  end

  // selected part
  logic         select_tail;
  logic         select_item;
  logic [3:0]   part_kind;
  logic         part_last;
  logic [6:0]   part_column;
  logic [3:0]   part_first;
  logic [4:0]   part_count;
  logic [127:0] segment;

  assign select_tail = tail_out;
  assign select_item = !tail_out && item_out;

  always_comb begin
    if (select_tail) begin
      part_kind = head.tail_text ? 4'd6 : 4'd5;
      part_last = 1'b1;
      part_column = current[6:0];
      part_first = head.tail_first;
      part_count = head.tail_count;
    end else if (select_item) begin
      part_kind = {1'b0, head.item_class} + 4'd1;
      part_last = head.item_last;
      part_column = item_decision[6:0];
      part_first = head.item_first;
      part_count = head.item_count;
    end else begin
      part_kind = head.end_flush ? 4'd9 : 4'd8;
      part_last = 1'b1;
      part_column = 7'd0;
      part_first = 4'd0;
      part_count = 5'd0;
    end
  end

  lane_decoder_segment u_segment (
    .bytes (head.bytes),
    .first (part_first),
    .count (part_count),
    .value (segment)
  );

  // output record
  logic         output_clk;
  logic [127:0] output_value;
  logic [3:0]   output_kind;
  logic         output_last;
  logic         output_dropped;
  logic [4:0]   output_count;
  logic [6:0]   output_column;
  logic [31:0]  sequence_number;
  logic         taken;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_value <= select_item && head.item_class < 3'd4 ? {64'd0, head.argument} : segment;
    output_kind <= part_kind;
    output_last <= part_last;
    output_dropped <= !select_tail && !select_item && head.end_dropped;
    output_count <= part_count;
    output_column <= part_column;
  end

  // The number advances a cycle after the merge takes an end record, so
  // record_ready only reaches two flops. In that cycle the record behind it
  // already shows the next number, kept ready in its own register.
  logic [31:0] sequence_next;
  logic        end_taken;
  logic        flush_taken;
  logic [31:0] record_sequence;

  assign taken = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      end_taken <= 1'b0;
      flush_taken <= 1'b0;
    end else begin
      record_valid <= load || (record_valid && !record_ready);
      end_taken <= taken && output_kind == 4'd8;
      flush_taken <= taken && output_kind == 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_taken) begin
      sequence_number <= 32'd0;
      sequence_next <= 32'd1;
    end else if (end_taken) begin
      sequence_number <= sequence_next;
      sequence_next <= sequence_next + 32'd1;
    end
  end

  assign record_sequence = output_kind == 4'd9 || flush_taken ? 32'd0 : end_taken ? sequence_next : sequence_number;
  assign record_data = {output_value, record_sequence, 11'd0, output_count,
                        lane_number, output_dropped, output_last, output_kind, 1'b0, output_column};
  assign record_units = output_count == 5'd0 ? 2'd1 : output_count <= 5'd8 ? 2'd2 : 2'd3;

  // occupancy checks
  // The checks below start at the domain's first reset: before it the
  // registers hold their power-up values, which are random in simulation.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(write_valid && entries == 3'(DEPTH)))
      else $error("record queue overflow");
      assert (!(decision_in && decisions == 3'(DEPTH)))
      else $error("decision queue overflow");
    end
  end

endmodule

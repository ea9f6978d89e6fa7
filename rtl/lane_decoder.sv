module lane_decoder #(
  parameter int STACK_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [1:0]   lane_number,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [4:0]   beat_count,
  input  logic         beat_bad,
  output logic         beat_ready,
  input  logic         flushing,
  output logic         flush_hold,
  output logic         lookup_valid,
  output logic [63:0]  lookup_id,
  input  logic         lookup_hold,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [6:0]   result_column,
  output logic         record_valid,
  output logic [191:0] record_data,
  output logic [1:0]   record_units,
  input  logic         record_ready,
  input  logic         format_msgpack,
  output logic         count_document,
  output logic         count_error,
  output logic         count_flush,
  output logic [15:0]  key_delay,
  input  logic         key_delay_clear
);

  localparam logic [3:0] CLASS_TAG = 4'd8;

  // lane stall
  // A flush and owed lane-flushed records hold the steps but not the second
  // stage, so the lookup of a step taken before the flush still starts, and
  // its queue entry, which the records follow, can leave.
  logic stall;
  logic steps_held;
  logic advance;
  logic nearly_full;
  logic has_room;
  logic [1:0] flushes_owed;
  logic       flushing_seen;

  assign stall = lookup_hold || nearly_full;
  assign steps_held = stall || flushing_seen || flushes_owed != 2'd0;
  assign advance = !stall;

  // window
  logic         skip_document;
  logic         step_valid;
  logic         step_head;
  logic [3:0]   step_class;
  logic [63:0]  step_argument;
  logic [3:0]   step_float_bytes;
  logic [127:0] step_bytes;
  logic [15:0]  step_item_mask;
  logic [15:0]  step_payload_mask;
  logic [5:0]   step_item_offset;
  logic         step_item_end;
  logic         step_document_start;
  logic         step_document_end;
  logic         step_error;
  logic [7:0]   step_head_age;
  logic [15:0]  step_tail_mask;
  logic         step_tail_end;
  logic [5:0]   step_tail_offset;
  logic [15:0]  step_tail_payload_mask;

  lane_window u_window (
    .clk                    (clk),
    .reset                  (reset),
    .stall                  (steps_held),
    .skip_document          (skip_document),
    .format_msgpack         (format_msgpack),
    .flushing               (flushing),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_last              (beat_last),
    .beat_count             (beat_count),
    .beat_bad               (beat_bad),
    .beat_ready             (beat_ready),
    .step_valid             (step_valid),
    .step_head              (step_head),
    .step_class             (step_class),
    .step_argument          (step_argument),
    .step_float_bytes       (step_float_bytes),
    .step_bytes             (step_bytes),
    .step_item_mask         (step_item_mask),
    .step_payload_mask      (step_payload_mask),
    .step_item_offset       (step_item_offset),
    .step_item_end          (step_item_end),
    .step_document_start    (step_document_start),
    .step_document_end      (step_document_end),
    .step_error             (step_error),
    .step_head_age          (step_head_age),
    .step_tail_mask         (step_tail_mask),
    .step_tail_end          (step_tail_end),
    .step_tail_offset       (step_tail_offset),
    .step_tail_payload_mask (step_tail_payload_mask)
  );

  // taken steps
  // The window shows a step for one cycle only, but keeps its fields while it
  // is stalled, so a step that meets a stall is remembered here and taken
  // once the stall ends.
  logic step_pending;
  logic take;
  logic skipping;
  logic active;
  logic document_end;

  assign take = (step_valid || step_pending) && !steps_held && !flushing;
  assign active = take && !skipping;
  assign document_end = take && step_document_end;

  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      step_pending <= 1'b0;
    end else begin
      step_pending <= (step_valid || step_pending) && steps_held;
    end
  end

  // item step
  logic                   head;
  logic                   head_counted;
  logic                   role_top;
  logic                   role_key;
  logic                   role_value;
  logic                   role_element;
  logic                   head_error;
  logic                   unfinished;
  logic                   push;
  logic [STACK_DEPTH-1:0] top_level;
  logic [STACK_DEPTH-1:0] push_level;
  logic [STACK_DEPTH-1:0] path_write;
  logic [63:0]            path_write_data;
  logic [STACK_DEPTH-1:0] read_level;
  logic [63:0]            path_read_data;

  assign head = active && step_head;
  assign head_counted = head && step_class != CLASS_TAG;

  item_stack #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_stack (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .clear           (flushing || document_end),
    .head_valid      (head_counted),
    .head_class      (step_class),
    .head_count      (step_argument[31:0]),
    .head_count_zero (step_argument[31:0] == 32'd0),
    .head_count_one  (step_argument[31:0] == 32'd1),
    .role_top        (role_top),
    .role_key        (role_key),
    .role_value      (role_value),
    .role_element    (role_element),
    .head_error      (head_error),
    .unfinished      (unfinished),
    .push            (push),
    .top_level       (top_level),
    .push_level      (push_level),
    .path_write      (path_write),
    .path_write_data (path_write_data),
    .path_read       (read_level),
    .path_read_data  (path_read_data)
  );

  // head roles
  logic head_string;
  logic head_good;
  logic head_key;
  logic head_record;
  logic own_lookup;

  assign head_string = step_class == 4'd4 || step_class == 4'd5;
  assign head_good = head_counted && !head_error;
  assign head_key = head_good && role_key;
  assign head_record = head_good && step_class < 4'd6 && !role_key;
  assign own_lookup = head_record && !role_value;

  // item in progress across steps
  logic       current_key;
  logic       current_record;
  logic [2:0] current_class;
  logic       current_first;

  // pieces of the step
  logic tail_piece;
  logic continuation;
  logic tail_key;
  logic continue_key;

  assign tail_piece = head && step_tail_end;
  assign continuation = active && !step_head;
  assign tail_key = tail_piece && current_key;
  assign continue_key = continuation && current_key;

  // key hash
  logic        hash_valid;
  logic [15:0] hash_mask;
  logic [5:0]  hash_offset;
  logic        child_valid;
  logic [63:0] child_next;
  logic [63:0] child;

  assign hash_valid = tail_key || head_key || continue_key;
  assign hash_mask = tail_key ? step_tail_mask : step_item_mask;
  assign hash_offset = tail_key ? step_tail_offset : step_item_offset;

  path_hash u_hash (
    .clk          (clk),
    .reset        (reset),
    .advance      (advance),
    .piece_valid  (hash_valid),
    .piece_first  (!tail_key && head_key),
    .piece_last   (tail_key || step_item_end),
    .piece_bytes  (step_bytes),
    .piece_mask   (hash_mask),
    .piece_offset (hash_offset),
    .parent_path  (path_read_data),
    .child_valid  (child_valid),
    .child_next   (child_next),
    .child        (child)
  );

  // queue entry of the step
  // Every lookup is owned by the entry of the step that starts it: a key in
  // the step where the key ends, any other scalar in its head step. Map values
  // use the key's decision, string segments the decision of their string.
  logic       tail_segment;
  logic       head_segment;
  logic       scalar_value;
  logic       continue_segment;
  logic       key_end;
  logic       entry_pop;
  logic       item_cut;
  logic       item_emit;
  logic [2:0] item_class;
  logic       item_last;
  logic       entry_valid;
  logic [3:0] tail_first;
  logic [4:0] tail_count;
  logic [3:0] item_first;
  logic [4:0] item_count;

  assign tail_segment = tail_piece && current_record && (step_tail_payload_mask != '0 || current_first);
  assign head_segment = head_record && head_string && (step_payload_mask != '0 || step_item_end);
  assign scalar_value = head_record && !head_string;
  assign continue_segment = continuation && current_record
                            && (step_payload_mask != '0 || (step_item_end && current_first));
  assign key_end = tail_key || ((head_key || continue_key) && step_item_end);
  assign entry_pop = key_end || own_lookup;
  // The item piece of a step in which the document ends inside that item
  // would be cut short, so it is never sent.
  assign item_cut = step_document_end && !step_item_end;
  assign item_emit = (head_segment || scalar_value || continue_segment) && !item_cut;
  assign item_class = continuation ? current_class : step_class[2:0];
  assign item_last = scalar_value || step_item_end;
  assign entry_valid = tail_segment || item_emit || entry_pop || document_end;

  value_format u_format (
    .tail_mask   (step_tail_payload_mask),
    .item_mask   (step_payload_mask),
    .item_scalar (scalar_value),
    .item_class  (step_class),
    .float_bytes (step_float_bytes),
    .tail_first  (tail_first),
    .tail_count  (tail_count),
    .item_first  (item_first),
    .item_count  (item_count)
  );

  always_ff @(posedge clk) begin
    if (reset || flushing || document_end) begin
      current_key <= 1'b0;
      current_record <= 1'b0;
    end else if (head) begin
      current_key <= head_key && !step_item_end;
      current_record <= head_record && head_string && !step_item_end;
    end else if (continuation && step_item_end) begin
      current_key <= 1'b0;
      current_record <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head) begin
      current_class <= step_class[2:0];
      current_first <= !head_segment;
    end else if (continue_segment) begin
      current_first <= 1'b0;
    end
  end

  // document errors
  logic dropped;

  assign dropped = step_error || skipping || head_error || unfinished;

  always_ff @(posedge clk) begin
    if (reset || flushing || document_end) begin
      skipping <= 1'b0;
    end else if (head_error) begin
      skipping <= 1'b1;
    end
  end

  // A skip found on the document's last step is not sent, because the window
  // would apply it to the next document.
  always_ff @(posedge clk) begin
    if (reset || flushing) begin
      skip_document <= 1'b0;
    end else begin
      skip_document <= head_error && !document_end;
    end
  end

  // second stage registers
  // A flush does not clear the lookups of this stage, because their entries
  // are already queued and wait for the decisions.
  logic [7:0] cycle;
  logic       stage_own_lookup;
  logic       stage_root;
  logic       stage_push;
  logic       stage_push_value;
  logic       stage_measure;
  logic [7:0] stage_age;
  logic [7:0] stage_stamp;
  logic [STACK_DEPTH-1:0] stage_push_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_own_lookup <= 1'b0;
      stage_push <= 1'b0;
      stage_measure <= 1'b0;
    end else if (advance) begin
      stage_own_lookup <= own_lookup;
      stage_push <= push;
      stage_measure <= head_key && step_item_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_root <= role_top;
      stage_push_value <= role_value;
      stage_age <= step_head_age;
      stage_stamp <= cycle;
      stage_push_level <= push_level;
      read_level <= top_level;
    end
  end

  // lookups and path IDs
  logic        stage_lookup;
  logic        generate_lookup;
  logic [63:0] generate_id;

  assign stage_lookup = advance && stage_own_lookup;
  assign generate_lookup = child_valid || stage_lookup;
  assign generate_id = child_valid ? child_next : stage_root ? 64'd0 : path_read_data;

  assign path_write = advance && stage_push ? stage_push_level : '0;
  assign path_write_data = stage_root ? 64'd0
                         : stage_push_value ? (child_valid ? child_next : child)
                         : path_read_data;

  // record queue
  logic flushed_write;
  logic write_valid;

  // One lane-flushed record is owed for each flush that has ended, and one is
  // written whenever the queue has room, during a later flush too. A flush
  // is not acknowledged while three are owed, so the count cannot overflow.
  logic flush_done;

  assign flush_done = flushing_seen && !flushing;
  assign flushed_write = flushes_owed != 2'd0 && has_room;
  assign write_valid = (take && entry_valid) || flushed_write;
  assign flush_hold = flushes_owed == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      flushing_seen <= 1'b1;
      flushes_owed <= 2'd0;
    end else begin
      flushing_seen <= flushing;
      flushes_owed <= flushes_owed + {1'b0, flush_done} - {1'b0, flushed_write};
    end
  end

  record_queue u_queue (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .lane_number    (lane_number),
    .write_valid    (write_valid),
    .write_bytes    (step_bytes),
    .write_argument (step_argument),
    .write_pop      (!flushed_write && entry_pop),
    .tail_emit      (!flushed_write && tail_segment),
    .tail_text      (current_class[0]),
    .tail_first     (tail_first),
    .tail_count     (tail_count),
    .item_emit      (!flushed_write && item_emit),
    .item_class     (item_class),
    .item_last      (item_last),
    .item_first     (item_first),
    .item_count     (item_count),
    .end_valid      (flushed_write || document_end),
    .end_flush      (flushed_write),
    .end_dropped    (!flushed_write && dropped),
    .nearly_full    (nearly_full),
    .has_room       (has_room),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_column  (result_column),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_units   (record_units),
    .record_ready   (record_ready)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      count_document <= 1'b0;
      count_error <= 1'b0;
      count_flush <= 1'b0;
    end else begin
      count_document <= document_end && !dropped;
      count_error <= document_end && dropped;
      count_flush <= flushed_write;
    end
  end

  // lookup request
  logic       request_measure;
  logic [7:0] request_stamp;
  logic [7:0] request_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (!lookup_hold) begin
      lookup_valid <= generate_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_hold && generate_lookup) begin
      lookup_id <= generate_id;
      request_measure <= child_valid && stage_measure;
      request_stamp <= stage_stamp;
      request_age <= stage_age;
    end
  end

  // key decision delay
  logic [1:0] flight_valid;
  logic [1:0] flight_measure;
  logic [7:0] flight_stamp [2];
  logic [7:0] flight_age [2];
  logic [7:0] run;
  logic [7:0] run_here;
  logic [7:0] delay;
  logic [8:0] total;
  logic       measured;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 8'd0;
      run <= 8'd0;
      flight_valid <= 2'd0;
      flight_measure <= 2'd0;
    end else begin
      cycle <= cycle + 8'd1;
      run <= run_here;
      flight_valid <= {flight_valid[0], lookup_valid && !lookup_hold};
      flight_measure <= {flight_measure[0], lookup_valid && !lookup_hold && request_measure};
    end
  end

  always_ff @(posedge clk) begin
    flight_stamp[0] <= request_stamp;
    flight_age[0] <= request_age;
    flight_stamp[1] <= flight_stamp[0];
    flight_age[1] <= flight_age[0];
  end

  // The head was the window's first valid head one cycle before its step was
  // taken, so the delay counts from the cycle before the stamp.
  assign run_here = steps_held ? 8'd0 : run + {7'd0, run != 8'd255};
  assign delay = cycle - flight_stamp[1] + 8'd1;
  assign total = {1'b0, flight_age[1]} + {1'b0, delay};
  assign measured = result_valid && flight_measure[1] && run_here > delay;

  always_ff @(posedge clk) begin
    if (reset || key_delay_clear) begin
      key_delay <= 16'd0;
    end else if (measured) begin
      if (delay > key_delay[7:0]) begin
        key_delay[7:0] <= delay;
      end
      if ((total[8] ? 8'd255 : total[7:0]) > key_delay[15:8]) begin
        key_delay[15:8] <= total[8] ? 8'd255 : total[7:0];
      end
    end
  end

  // checks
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
      assert (!measured || delay <= 8'd7)
      else $error("key decision %0d cycles after its head", delay);
      assert (result_valid == flight_valid[1])
      else $error("path table result out of step with the taken lookups");
      assert (!(child_valid && stage_lookup))
      else $error("two lookups in one cycle");
      assert (!(key_end && own_lookup))
      else $error("two lookups owned by one step");
    end
  end

endmodule

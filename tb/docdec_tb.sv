`timescale 1ns/1ps

module docdec_tb;

  localparam int LANES = 4;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_DOCS = 1024;
  localparam int MAX_UNITS = 32768;
  localparam int MAX_RING = 1024;
  localparam int INFO_WORDS = 14;

  // document flags and ring access timing, as tests/cases/generate.py writes them
  localparam int MEASURE = 1;
  localparam int SUSTAIN = 2;
  localparam int SLOW = 8;
  localparam int ALTERNATIVE = 16;
  localparam int LOOSE = 32;
  localparam int CUT = 64;
  localparam int PACED = 128;
  localparam int BEFORE = 0;
  localparam int AFTER = 1;
  localparam int DURING = 2;
  localparam int RACE = 3;

  // ring registers
  localparam int BLOCK_STOP = 4;
  localparam int FORMAT = 'h000;
  localparam int DOCS = 'h001;
  localparam int ERRORS = 'h002;
  localparam int FLUSHES = 'h003;
  localparam int KEY_DELAY = 'h004;
  localparam int BANK0 = 'h100;
  localparam int BANK1 = 'h200;
  localparam int BLOCK_ID = 'h000;
  localparam int BLOCK_STATUS = 'h001;
  localparam int BLOCK_SCRATCH = 'h002;
  localparam int DONE = 0;
  localparam int BUSY = 1;
  localparam int BAD_ADDRESS = 2;

  localparam int KIND_END = 8;
  localparam int KIND_FLUSHED = 9;

  // clocks
  real core_period = 1.25;
  real fab_period = 1.0;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.31;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.17;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #2.9;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // design ports
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [LANES-1:0][127:0] lane_tdata = '0;
  logic [LANES-1:0][15:0] lane_tkeep = '0;
  logic [LANES-1:0] lane_tlast = '0;
  logic [LANES-1:0] lane_tvalid = '0;
  logic [LANES-1:0] lane_tready;
  logic [255:0] col_tdata;
  logic [31:0] col_tkeep;
  logic col_tlast;
  logic col_tvalid;
  logic col_tready = 1'b1;
  logic [287:0] pass_in = '0;
  logic [287:0] pass_out;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  docdec dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .ring_rst_n(ring_rst_n),
    .lane0_tdata(lane_tdata[0]),
    .lane0_tkeep(lane_tkeep[0]),
    .lane0_tlast(lane_tlast[0]),
    .lane0_tvalid(lane_tvalid[0]),
    .lane0_tready(lane_tready[0]),
    .lane1_tdata(lane_tdata[1]),
    .lane1_tkeep(lane_tkeep[1]),
    .lane1_tlast(lane_tlast[1]),
    .lane1_tvalid(lane_tvalid[1]),
    .lane1_tready(lane_tready[1]),
    .lane2_tdata(lane_tdata[2]),
    .lane2_tkeep(lane_tkeep[2]),
    .lane2_tlast(lane_tlast[2]),
    .lane2_tvalid(lane_tvalid[2]),
    .lane2_tready(lane_tready[2]),
    .lane3_tdata(lane_tdata[3]),
    .lane3_tkeep(lane_tkeep[3]),
    .lane3_tlast(lane_tlast[3]),
    .lane3_tvalid(lane_tvalid[3]),
    .lane3_tready(lane_tready[3]),
    .col_tdata(col_tdata),
    .col_tkeep(col_tkeep),
    .col_tlast(col_tlast),
    .col_tvalid(col_tvalid),
    .col_tready(col_tready),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name = "workload";
  string case_name;
  string case_folder = "tests/cases";
  logic [147:0] beat_mem [MAX_BEATS];
  logic [159:0] doc_mem [MAX_DOCS];
  logic [63:0] unit_mem [MAX_UNITS];
  logic [127:0] ring_mem [MAX_RING];
  logic [31:0] info_mem [INFO_WORDS];
  int doc_count = 0;
  int ring_count = 0;
  int phase_count = 0;

  function automatic int doc_lane(int doc);
    return int'(doc_mem[doc][159:152]);
  endfunction

  function automatic int doc_phase(int doc);
    return int'(doc_mem[doc][151:144]);
  endfunction

  function automatic int doc_flags(int doc);
    return int'(doc_mem[doc][143:128]);
  endfunction

  function automatic int doc_outcomes(int doc);
    return int'(doc_mem[doc][139:136]);
  endfunction

  function automatic int doc_key_wait(int doc);
    return int'(doc_mem[doc][143:140]);
  endfunction

  function automatic bit doc_sent(int doc);
    return (doc_flags(doc) & ALTERNATIVE) == 0;
  endfunction

  function automatic int doc_first_beat(int doc);
    return int'(doc_mem[doc][127:96]);
  endfunction

  function automatic int doc_beats(int doc);
    return int'(doc_mem[doc][95:64]);
  endfunction

  function automatic int doc_first_unit(int doc);
    return int'(doc_mem[doc][63:32]);
  endfunction

  function automatic int doc_units(int doc);
    return int'(doc_mem[doc][31:0]);
  endfunction

  // failure
  int failures = 0;

  // +keep_going reports up to 20 failures before stopping, to diagnose a design
  bit keep_going = 1'b0;

  function automatic void fail(string message);
    if (failures == 0 || keep_going) $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    failures++;
    if (!keep_going || failures >= 20) $finish;
  endfunction

  int watchdog_ns;
  bit verbose = 1'b0;
  bit powered = 1'b0;

  // reset domains
  // An edge counts as in reset from the first edge with the pin low to the second edge
  // after it rises. The third edge is where the domain leaves reset, and checks allow
  // either outcome there.
  bit fab_in_reset = 1'b0;
  bit core_in_reset = 1'b0;
  bit ring_in_reset = 1'b0;
  bit fab_reset_edge = 0;
  bit core_reset_edge = 0;
  bit ring_reset_edge = 0;
  int fab_high_edges = 0;
  int core_high_edges = 0;
  int ring_high_edges = 0;
  int fab_edges_since_reset = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  realtime core_reset_end_time = 0;
  realtime fab_reset_end_time = 0;

  // pass-through
  logic [287:0] pass_applied;
  logic [287:0] pass_previous;
  logic [287:0] pass_expected;
  int pass_checks = 0;

  function automatic logic [287:0] random_pass();
    logic [287:0] value;
    for (int word = 0; word < 9; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // Outputs are sampled before the edge, so each check here judges what the previous
  // edge made. pass_out control bits are zero up to two edges after the last edge in
  // reset, may be either at the third, and follow pass_in from the fourth.
  always @(posedge fab_clk) begin
    fab_cycle++;
    if (fab_reset_edge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_tready[lane]) fail($sformatf("lane%0d_tready high while the fab domain is in reset", lane));
      end
    end
    if (fab_cycle > 8) begin
      if (pass_out[255:0] !== pass_expected[255:0]) begin
        fail($sformatf("pass_out data %h, expected %h", pass_out[255:0], pass_expected[255:0]));
      end
      if (fab_reset_edge || fab_edges_since_reset == 1) begin
        if (pass_out[287:256] != '0) fail($sformatf("pass_out control %h in a fab reset", pass_out[287:256]));
      end else if (fab_edges_since_reset == 2) begin
        if (pass_out[287:256] != '0 && pass_out[287:256] !== pass_expected[287:256]) begin
          fail($sformatf("pass_out control %h after a fab reset, expected %h or zero", pass_out[287:256],
                         pass_expected[287:256]));
        end
      end else if (pass_out[287:256] !== pass_expected[287:256]) begin
        fail($sformatf("pass_out control %h, expected %h", pass_out[287:256], pass_expected[287:256]));
      end
      pass_checks++;
    end
    pass_expected = pass_previous;
    pass_previous = pass_applied;
    pass_applied = random_pass();
    pass_in <= pass_applied;

    if (!fab_rst_n) begin
      fab_high_edges = 0;
      fab_in_reset = 1'b1;
      fab_reset_edge = 1'b1;
    end else if (fab_in_reset) begin
      fab_high_edges++;
      fab_reset_edge = fab_high_edges < 3;
      if (fab_high_edges == 3) begin
        fab_in_reset = 1'b0;
        fab_reset_end_time = $realtime;
      end
    end else begin
      fab_reset_edge = 1'b0;
    end
    fab_edges_since_reset = fab_reset_edge ? 0 : fab_edges_since_reset + 1;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_reset_edge && col_tvalid) fail("col_tvalid high while the core domain is in reset");
    if (!core_rst_n) begin
      core_high_edges = 0;
      core_in_reset = 1'b1;
      core_reset_edge = 1'b1;
    end else if (core_in_reset) begin
      core_high_edges++;
      core_reset_edge = core_high_edges < 3;
      if (core_high_edges == 3) begin
        core_in_reset = 1'b0;
        core_reset_end_time = $realtime;
      end
    end else begin
      core_reset_edge = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_edge && ring_out_valid) fail("ring_out_valid high while the ring domain is in reset");
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_in_reset = 1'b1;
      ring_reset_edge = 1'b1;
    end else if (ring_in_reset) begin
      ring_high_edges++;
      ring_reset_edge = ring_high_edges < 3;
      if (ring_high_edges == 3) begin
        ring_in_reset = 1'b0;
      end
    end else begin
      ring_reset_edge = 1'b0;
    end
  end

  // lane inputs
  int send_queue [LANES][$];
  bit hold [LANES] = '{default: 0};
  bit active [LANES] = '{default: 0};
  int current_doc [LANES] = '{default: 0};
  int current_beat [LANES] = '{default: 0};
  int gap_percent [LANES] = '{default: 0};
  longint bytes_in [LANES] = '{default: 0};
  longint beats_in [LANES] = '{default: 0};
  realtime last_accept [LANES] = '{default: 0};
  bit in_flush [LANES] = '{default: 0};
  bit saw_low [LANES] = '{default: 0};
  int flush_delay [LANES] = '{default: 0};
  int epoch [LANES] = '{default: 0};
  bit abandon [LANES] = '{default: 0};
  bit tready_seen_low [LANES] = '{default: 0};
  longint ends_in [LANES] = '{default: 0};

  // beats of the current document that may be offered, to pause a sender mid-document
  int beat_limit [LANES] = '{default: MAX_BEATS};

  // rate on a long run of 17-byte items
  int measure_state [LANES] = '{default: 0};
  int measure_beat [LANES] = '{default: 0};
  realtime measure_time [LANES] = '{default: 0};
  real measured_rate [LANES] = '{default: 0};
  bit measured [LANES] = '{default: 0};

  // expected documents of each lane, oldest first
  int expected_doc [LANES][$];
  int expected_epoch [LANES][$];
  int expected_choices [LANES][$];
  int cursor [LANES] = '{default: 0};

  // a table row rewritten under traffic: the outcome that lookups see once the last
  // write was answered, and whether a write is open
  int race_outcome [LANES] = '{default: 0};
  bit race_open [LANES] = '{default: 0};
  int race_settled_docs = 0;
  int race_open_docs = 0;

  function automatic logic [147:0] beat_of(int doc, int beat);
    return beat_mem[doc_first_beat(doc) + beat];
  endfunction

  always @(posedge fab_clk) begin
    bit pending;
    int outcomes;
    int choices;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_tready[lane]) tready_seen_low[lane] = 1'b1;

      // end of a flush as seen at the input
      if (in_flush[lane]) begin
        if (flush_delay[lane] > 0) begin
          flush_delay[lane]--;
        end else if (!lane_tready[lane]) begin
          saw_low[lane] = 1'b1;
        end else if (saw_low[lane]) begin
          in_flush[lane] = 1'b0;
          epoch[lane]++;
        end
      end

      // accepted beat
      if (lane_tvalid[lane] && lane_tready[lane]) begin
        bytes_in[lane] += $countones(lane_tkeep[lane]);
        beats_in[lane]++;
        last_accept[lane] = $realtime;
        if (current_beat[lane] == 0) begin
          outcomes = doc_outcomes(current_doc[lane]);
          choices = 0;
          if (outcomes > 0) begin
            if (race_open[lane]) begin
              choices = (1 << outcomes) - 1;
              race_open_docs++;
            end else begin
              choices = 1 << race_outcome[lane];
              race_settled_docs++;
            end
          end
          expected_doc[lane].push_back(current_doc[lane] + $clog2(choices & -choices));
          expected_epoch[lane].push_back(epoch[lane]);
          expected_choices[lane].push_back(choices);
          if (verbose) $display("%0.1f ns lane %0d takes document %0d after flush %0d", $realtime, lane,
                                current_doc[lane], epoch[lane]);
        end
        if ((doc_flags(current_doc[lane]) & MEASURE) != 0) begin
          if (measure_state[lane] == 1) begin
            measure_state[lane] = 2;
            measure_beat[lane] = current_beat[lane];
            measure_time[lane] = $realtime;
          end else if (measure_state[lane] == 2 && current_beat[lane] == doc_beats(current_doc[lane]) - 16) begin
            measured_rate[lane] = 16.0 * (current_beat[lane] - measure_beat[lane])
                                  / (($realtime - measure_time[lane]) / core_period);
            measured[lane] = 1'b1;
            measure_state[lane] = 3;
          end
        end
        current_beat[lane]++;
        if (lane_tlast[lane]) ends_in[lane]++;
        if (current_beat[lane] == doc_beats(current_doc[lane])) active[lane] = 1'b0;
      end else if (active[lane] && !lane_tready[lane] && current_beat[lane] > 0
                   && (doc_flags(current_doc[lane]) & MEASURE) != 0 && measure_state[lane] == 0) begin
        measure_state[lane] = 1;
      end

      // the DMA restarts at a document's first beat after a fab reset
      pending = lane_tvalid[lane] && !lane_tready[lane];
      if (abandon[lane]) begin
        abandon[lane] = 1'b0;
        pending = 1'b0;
        if (active[lane] && current_beat[lane] > 0) active[lane] = 1'b0;
      end

      // next beat
      if (!active[lane] && send_queue[lane].size() > 0 && !hold[lane]) begin
        current_doc[lane] = send_queue[lane].pop_front();
        current_beat[lane] = 0;
        active[lane] = 1'b1;
        measure_state[lane] = 0;
      end
      if (pending && active[lane]) begin
        // held until taken
      end else if (active[lane] && current_beat[lane] < beat_limit[lane] && $urandom_range(99) >= gap_percent[lane]) begin
        logic [147:0] beat;
        beat = beat_of(current_doc[lane], current_beat[lane]);
        lane_tdata[lane] <= beat[127:0];
        lane_tkeep[lane] <= beat[143:128];
        lane_tlast[lane] <= beat[144];
        lane_tvalid[lane] <= 1'b1;
      end else begin
        lane_tvalid[lane] <= 1'b0;
        lane_tdata[lane] <= '0;
        lane_tkeep[lane] <= '0;
        lane_tlast[lane] <= 1'b0;
      end
    end
  end

  // column output
  logic [63:0] record [3];
  int record_length = 0;
  int record_need = 0;
  int flush_expected [LANES] = '{default: 0};
  int flush_records [LANES] = '{default: 0};
  int doc_sequence [LANES] = '{default: 0};
  int complete_docs [LANES] = '{default: 0};
  int dropped_docs [LANES] = '{default: 0};
  int flush_count [LANES] = '{default: 0};
  longint records_checked = 0;
  longint units_out = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [255:0] previous_data;
  logic [31:0] previous_keep;
  logic previous_last;
  longint sustain_cycle [$];
  int sustain_doc = -1;
  longint paced_cycle [$];
  bit resync [LANES] = '{default: 0};
  bit core_flush_wait [LANES] = '{default: 0};

  // Runs that send every document once, in order and without a reset, compare the model's
  // sequence numbers. The others compare the bench's own count, since the model numbered
  // each document once.
  bit strict_sequence = 1'b0;

  function automatic logic [63:0] flush_header(int lane);
    return 64'(KIND_FLUSHED) << 8 | 64'd1 << 12 | 64'(lane) << 14;
  endfunction

  function automatic string units_text(logic [63:0] units [3], int count);
    string text = "";
    for (int index = 0; index < count; index++) text = {text, $sformatf(" %016h", units[index])};
    return text;
  endfunction

  // the column writer: value records wait with their document until its end record
  int open_records [LANES] = '{default: 0};
  longint committed_records = 0;
  longint discarded_records = 0;
  int cut_records [LANES] = '{default: 0};
  bit cut_closed [LANES] = '{default: 0};
  bit cut_ended [LANES] = '{default: 0};

  function automatic void discard_open(int lane);
    int doc = expected_doc[lane][0];
    discarded_records += open_records[lane];
    if ((doc_flags(doc) & CUT) != 0 && open_records[lane] > 0) cut_closed[lane] = 1'b1;
    open_records[lane] = 0;
  endfunction

  function automatic bit record_matches(int lane, int doc, int offset, logic [63:0] units [3], int count);
    logic [63:0] expected;
    if (offset >= doc_units(doc)) return 1'b0;
    expected = unit_mem[doc_first_unit(doc) + offset];
    if (!strict_sequence) expected[63:32] = doc_sequence[lane];
    if (units[0] != expected || count != 1 + (int'(expected[20:16]) + 7) / 8 || offset + count > doc_units(doc)) begin
      return 1'b0;
    end
    for (int index = 1; index < count; index++) begin
      if (units[index] != unit_mem[doc_first_unit(doc) + offset + index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_listing(int doc);
    while (!doc_sent(doc)) doc--;
    return doc;
  endfunction

  // keeps the outcomes of the lane's next document that agree with this record as well
  function automatic void narrow_outcomes(int lane, logic [63:0] units [3], int count);
    int first = first_listing(expected_doc[lane][0]);
    int kept = 0;
    for (int outcome = 0; outcome < doc_outcomes(first); outcome++) begin
      if ((expected_choices[lane][0] >> outcome & 1) == 0) continue;
      if (record_matches(lane, first + outcome, cursor[lane], units, count)) kept |= 1 << outcome;
    end
    if (kept != 0) begin
      expected_choices[lane][0] = kept;
      expected_doc[lane][0] = first + $clog2(kept & -kept);
    end
  endfunction

  // a table write opens on a lane: documents not yet ended there may see either entry
  function automatic void open_race(int lane);
    race_open[lane] = 1'b1;
    for (int index = 0; index < expected_doc[lane].size(); index++) begin
      int chosen = expected_doc[lane][index];
      int first = first_listing(chosen);
      int seen = index == 0 ? cursor[lane] : 0;
      if (expected_choices[lane][index] == 0) continue;
      for (int outcome = 0; outcome < doc_outcomes(first); outcome++) begin
        bit same = doc_units(first + outcome) >= seen;
        for (int unit = 0; unit < seen && same; unit++) begin
          same = unit_mem[doc_first_unit(first + outcome) + unit] == unit_mem[doc_first_unit(chosen) + unit];
        end
        if (same) expected_choices[lane][index] |= 1 << outcome;
      end
    end
  endfunction

  function automatic void check_record(logic [63:0] units [3], int count);
    int lane = int'(units[0][15:14]);
    int kind = int'(units[0][11:8]);
    int doc;
    int first;
    int offset;
    int expected_count;
    logic [63:0] expected [3];

    if (kind == KIND_FLUSHED) begin
      if (units[0] != flush_header(lane)) begin
        fail($sformatf("lane %0d flush record %016h, expected %016h", lane, units[0], flush_header(lane)));
      end
      if (flush_records[lane] >= flush_expected[lane]) begin
        fail($sformatf("lane %0d sent a lane-flushed record after no flush", lane));
      end
      flush_records[lane]++;
      flush_count[lane]++;
      core_flush_wait[lane] = 1'b0;
      if (verbose) $display("%0.1f ns lane %0d flush record %0d", $realtime, lane, flush_records[lane]);
      if (expected_doc[lane].size() > 0) discard_open(lane);
      while (expected_epoch[lane].size() > 0 && expected_epoch[lane][0] < flush_records[lane]) begin
        void'(expected_doc[lane].pop_front());
        void'(expected_epoch[lane].pop_front());
        void'(expected_choices[lane].pop_front());
        cursor[lane] = 0;
      end
      doc_sequence[lane] = 0;
      records_checked++;
      return;
    end

    if (core_flush_wait[lane]) begin
      fail($sformatf("lane %0d record%s survived a core reset", lane, units_text(units, count)));
    end
    if (resync[lane]) begin
      if (kind != KIND_END) return;
      resync[lane] = 1'b0;
      cursor[lane] = doc_units(expected_doc[lane][0]) - 1;
    end
    if (expected_doc[lane].size() == 0) begin
      fail($sformatf("lane %0d record%s with no document pending", lane, units_text(units, count)));
      return;
    end
    if (expected_epoch[lane][0] > flush_records[lane]) begin
      fail($sformatf("lane %0d record%s ahead of its lane-flushed record", lane, units_text(units, count)));
    end
    if (expected_choices[lane][0] != 0) narrow_outcomes(lane, units, count);
    doc = expected_doc[lane][0];
    first = doc_first_unit(doc);
    offset = cursor[lane];

    // A document taken before a flush was asked for may be closed by a dropped end record
    // instead of the lane-flushed one. It was not malformed, so ERRORS does not count it.
    if (kind == KIND_END && units[0][13] && expected_epoch[lane][0] < flush_expected[lane]
        && !record_matches(lane, doc, offset, units, count)) begin
      expected[0] = 64'(KIND_END) << 8 | 64'd3 << 12 | 64'(lane) << 14 | 64'(doc_sequence[lane]) << 32;
      if (count != 1 || units[0] != expected[0]) begin
        fail($sformatf("lane %0d document %0d closed by %016h, expected %016h", lane, doc, units[0], expected[0]));
      end
      discard_open(lane);
      void'(expected_doc[lane].pop_front());
      void'(expected_epoch[lane].pop_front());
      void'(expected_choices[lane].pop_front());
      cursor[lane] = 0;
      doc_sequence[lane]++;
      records_checked++;
      return;
    end

    // a dropped document is judged by its end record, after any prefix of its value records
    if ((doc_flags(doc) & LOOSE) != 0 && kind == KIND_END) offset = doc_units(doc) - 1;

    expected[0] = unit_mem[first + offset];
    if (!strict_sequence) expected[0][63:32] = doc_sequence[lane];
    expected_count = 1 + (int'(expected[0][20:16]) + 7) / 8;
    for (int index = 1; index < expected_count; index++) expected[index] = unit_mem[first + offset + index];
    if (offset + expected_count > doc_units(doc) || count != expected_count
        || units[0] != expected[0] || (count > 1 && units[1] != expected[1]) || (count > 2 && units[2] != expected[2])) begin
      fail($sformatf("lane %0d document %0d unit %0d: record%s, expected%s", lane, doc, offset,
                     units_text(units, count), units_text(expected, expected_count)));
      if (kind != KIND_END) begin
        resync[lane] = 1'b1;
        return;
      end
      cursor[lane] = doc_units(doc) - 1;
      count = 1;
    end
    if (doc == sustain_doc && kind != KIND_END) sustain_cycle.push_back(core_cycle);
    cursor[lane] = offset + count;
    records_checked++;
    if (kind != KIND_END) begin
      open_records[lane]++;
      if ((doc_flags(doc) & CUT) != 0) cut_records[lane]++;
    end else begin
      if (cursor[lane] != doc_units(doc)) fail($sformatf("lane %0d document %0d ended early", lane, doc));
      if (units[0][13]) discard_open(lane);
      else committed_records += open_records[lane];
      open_records[lane] = 0;
      if ((doc_flags(doc) & CUT) != 0) cut_ended[lane] = 1'b1;
      void'(expected_doc[lane].pop_front());
      void'(expected_epoch[lane].pop_front());
      void'(expected_choices[lane].pop_front());
      cursor[lane] = 0;
      doc_sequence[lane]++;
      if (units[0][13]) dropped_docs[lane]++;
      else complete_docs[lane]++;
      if ((doc_flags(doc) & PACED) != 0) paced_cycle.push_back(core_cycle);
      if (verbose) $display("%0.1f ns lane %0d document %0d ends", $realtime, lane, doc);
    end
  endfunction

  function automatic void take_unit(logic [63:0] unit);
    units_out++;
    if (record_length == 0) begin
      if (unit[7] || unit[31:21] != '0) fail($sformatf("record header %016h has reserved bits set", unit));
      if (unit[20:16] > 16) fail($sformatf("record header %016h counts more than 16 bytes", unit));
      record_need = 1 + (int'(unit[20:16]) + 7) / 8;
    end
    record[record_length] = unit;
    record_length++;
    if (record_length == record_need) begin
      check_record(record, record_length);
      record_length = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // a record cut by a core reset is lost, and the counters restart
      record_length = 0;
      previous_valid = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        complete_docs[lane] = 0;
        dropped_docs[lane] = 0;
        flush_count[lane] = 0;
        core_flush_wait[lane] = 1'b1;
      end
    end else if (powered && (failures == 0 || keep_going)) begin
      if (previous_valid && !previous_ready) begin
        if (!col_tvalid || col_tdata != previous_data || col_tkeep != previous_keep || col_tlast != previous_last) begin
          fail("column output beat changed while col_tready was low");
        end
      end
      if (col_tvalid) begin
        int units;
        units = 0;
        while (units < 4 && col_tkeep[8*units +: 8] == 8'hFF) units++;
        if (units == 0 || col_tkeep != 32'(64'hFFFFFFFF >> (32 - 8 * units))) begin
          fail($sformatf("col_tkeep %h is not whole units from unit 0", col_tkeep));
        end
        if (col_tready) begin
          for (int index = 0; index < units; index++) take_unit(col_tdata[64*index +: 64]);
          if (col_tlast != (record_length == 0)) begin
            fail($sformatf("col_tlast %0d on a beat that %s a record", col_tlast,
                           access_name(record_length == 0, "ends", "does not end")));
          end
        end
      end
      previous_valid = col_tvalid;
      previous_ready = col_tready;
      previous_data = col_tdata;
      previous_keep = col_tkeep;
      previous_last = col_tlast;
    end
  end

  // register ring
  byte ring_bytes [$];
  logic [87:0] ring_frames [$];
  bit ring_receiving = 1'b0;
  bit ring_cut_allowed = 1'b0;

  always @(posedge ring_clk) begin
    if (verbose && (ring_in_valid || ring_out_valid)) begin
      $display("%0.1f ns ring in %0d %h out %0d %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (ring_out_valid && !ring_reset_edge && powered) begin
      ring_bytes.push_back(ring_out_data);
      ring_receiving = 1'b1;
    end else if (ring_bytes.size() > 0) begin
      if (ring_bytes.size() == 11) begin
        logic [87:0] frame;
        for (int index = 0; index < 11; index++) frame[8*index +: 8] = ring_bytes[index];
        ring_frames.push_back(frame);
      end else if (!ring_cut_allowed) begin
        fail($sformatf("ring_out frame of %0d bytes", ring_bytes.size()));
      end
      ring_bytes.delete();
      ring_receiving = 1'b0;
    end
  end

  // a ternary of two string literals pads the shorter one, so these pick by if
  function automatic string access_name(bit choice, string yes, string no);
    if (choice) return yes;
    return no;
  endfunction

  function automatic string state_name(int state);
    if (state == 0) return "empty";
    if (state == 1) return "part full";
    return "full";
  endfunction

  function automatic logic [87:0] make_frame(int stop, bit write, int address, logic [63:0] data);
    return {data, 16'(address), 8'(stop | int'(write) << 3)};
  endfunction

  // Tasks drive on falling edges. A task woken in the time slot of a rising edge may see
  // that edge again under Verilator, so a drive made there can be lost. A caller woken
  // between edges sets ring_now to start the frame at the next rising edge.
  bit ring_now = 1'b0;

  task automatic ring_send(logic [87:0] frame, int count);
    for (int index = 0; index < count; index++) begin
      if (index == 0 && ring_now) begin
        ring_now = 1'b0;
        ring_in_valid = 1'b1;
        ring_in_data = frame[7:0];
        @(posedge ring_clk);
        continue;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // waits for the next frame on ring_out; its first byte must come within 64 cycles
  task automatic ring_receive(string what, output logic [87:0] frame);
    int waited = 0;
    while (!ring_receiving && ring_frames.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 64) fail($sformatf("no ring response to %s within 64 ring_clk cycles", what));
    end
    while (ring_frames.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) fail($sformatf("ring response to %s never ended", what));
    end
    frame = ring_frames.pop_front();
  endtask

  int ring_accesses = 0;

  task automatic ring_access(int stop, bit write, int address, logic [63:0] data, output int status,
                             output logic [63:0] read_data);
    logic [87:0] request;
    logic [87:0] response;
    string what;
    what = $sformatf("%s of stop %0d address %03h", access_name(write, "write", "read"), stop, address);
    if (ring_frames.size() != 0) fail($sformatf("ring frame %h came unasked", ring_frames[0]));
    request = make_frame(stop, write, address, data);
    ring_send(request, 11);
    ring_receive(what, response);
    ring_accesses++;
    if (response[4] != 1'b1 || response[7] != 1'b0 || response[3:0] != request[3:0] || response[23:8] != request[23:8]) begin
      fail($sformatf("ring response %h to %s", response, what));
    end
    status = int'(response[6:5]);
    if (status == 3) fail($sformatf("ring status 3 in response to %s", what));
    if (write && response[87:24] != data) fail($sformatf("ring response to %s changed the data to %h", what, response[87:24]));
    read_data = response[87:24];
  endtask

  task automatic ring_expect(int stop, bit write, int address, logic [63:0] data, int want,
                             output logic [63:0] read_data);
    int status;
    ring_access(stop, write, address, data, status, read_data);
    if (status != want) begin
      fail($sformatf("%s of stop %0d address %03h answered status %0d, expected %0d", access_name(write, "write", "read"),
                     stop, address, status, want));
    end
  endtask

  task automatic ring_write(int stop, int address, logic [63:0] data);
    logic [63:0] ignored;
    ring_expect(stop, 1'b1, address, data, DONE, ignored);
  endtask

  task automatic ring_read(int stop, int address, output logic [63:0] data);
    ring_expect(stop, 1'b0, address, 64'd0, DONE, data);
  endtask

  task automatic ring_check(int stop, int address, logic [63:0] want);
    logic [63:0] data;
    ring_read(stop, address, data);
    if (data != want) fail($sformatf("stop %0d address %03h reads %h, expected %h", stop, address, data, want));
  endtask

  task automatic wait_core_idle();
    logic [63:0] data;
    int polls = 0;
    do begin
      ring_read(BLOCK_STOP, BLOCK_STATUS, data);
      polls++;
      if (polls > 100) fail("STATUS bit 0 never cleared");
    end while (data[0]);
  endtask

  // the case's own ring accesses
  task automatic run_ring(int phase, int when);
    for (int index = 0; index < ring_count; index++) begin
      logic [127:0] entry;
      entry = ring_mem[index];
      if (int'(entry[127:120]) == phase && int'(entry[119:112]) == when) begin
        if (entry[96]) ring_write(int'(entry[111:104]), int'(entry[95:80]), entry[63:0]);
        else if (entry[97]) ring_check(int'(entry[111:104]), int'(entry[95:80]), entry[63:0]);
        else begin
          logic [63:0] ignored;
          ring_read(int'(entry[111:104]), int'(entry[95:80]), ignored);
        end
      end
    end
  endtask

  // every setup access up to a phase, as after a core reset
  task automatic reload(int phase);
    for (int earlier = 0; earlier <= phase; earlier++) run_ring(earlier, BEFORE);
  endtask

  // traffic
  task automatic queue_phase(int phase);
    for (int doc = 0; doc < doc_count; doc++) begin
      if (doc_phase(doc) == phase && doc_sent(doc)) send_queue[doc_lane(doc)].push_back(doc);
    end
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++) begin
      if (send_queue[lane].size() > 0 || active[lane] || expected_doc[lane].size() > 0) return 1'b1;
      if (flush_records[lane] != flush_expected[lane]) return 1'b1;
    end
    return record_length != 0;
  endfunction

  task automatic drain(longint limit_cycles);
    longint start = core_cycle;
    while (lanes_busy()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        for (int lane = 0; lane < LANES; lane++) begin
          $display("lane %0d: %0d to send, active %0d, %0d expected (first %0d, unit %0d), flushes %0d of %0d",
                   lane, send_queue[lane].size(), active[lane], expected_doc[lane].size(),
                   expected_doc[lane].size() > 0 ? expected_doc[lane][0] : -1, cursor[lane],
                   flush_records[lane], flush_expected[lane]);
        end
        fail($sformatf("records still missing after %0d core cycles", limit_cycles));
      end
    end
    repeat (64) @(posedge core_clk);
  endtask

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_check(lane, DOCS, 64'(complete_docs[lane]));
      ring_check(lane, ERRORS, 64'(dropped_docs[lane]));
      ring_check(lane, FLUSHES, 64'(flush_count[lane]));
    end
  endtask

  task automatic run_phase(int phase);
    $display("phase %0d at %0.1f ns", phase, $realtime);
    run_ring(phase, BEFORE);
    queue_phase(phase);
    run_ring(phase, DURING);
    drain(200000);
    run_ring(phase, AFTER);
  endtask

  // a fresh copy of every document of a phase whenever a lane runs short
  bit refilling = 1'b0;

  task automatic refill(int phase);
    int next [LANES];
    for (int lane = 0; lane < LANES; lane++) next[lane] = 0;
    while (refilling) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_queue[lane].size() < 2) begin
          for (int step = 0; step < doc_count; step++) begin
            int doc = (next[lane] + step) % doc_count;
            if (doc_lane(doc) == lane && doc_phase(doc) == phase && doc_sent(doc)) begin
              send_queue[lane].push_back(doc);
              next[lane] = doc + 1;
              break;
            end
          end
        end
      end
      @(posedge fab_clk);
    end
  endtask

  task automatic stop_refill();
    refilling = 1'b0;
    for (int lane = 0; lane < LANES; lane++) send_queue[lane].delete();
  endtask

  task automatic wait_fifos_full(longint limit_cycles);
    longint start = core_cycle;
    for (int lane = 0; lane < LANES; lane++) tready_seen_low[lane] = 1'b0;
    while (!(tready_seen_low[0] && tready_seen_low[1] && tready_seen_low[2] && tready_seen_low[3])) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail("a lane FIFO never filled under sustained input");
    end
  endtask

  function automatic longint total_bytes();
    longint sum = 0;
    for (int lane = 0; lane < LANES; lane++) sum += bytes_in[lane];
    return sum;
  endfunction

  // bytes accepted on the four lane inputs per core cycle, over a window in steady state
  task automatic measure_window(int cycles, output real rate);
    longint first_bytes;
    first_bytes = total_bytes();
    repeat (cycles) begin
      @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!active[lane] && send_queue[lane].size() == 0) fail($sformatf("lane %0d ran dry in the window", lane));
      end
    end
    rate = real'(total_bytes() - first_bytes) / cycles;
  endtask

  // resets
  // A fab reset that falls before the lane's last flush has ended at its input is part of
  // that flush.
  task automatic mark_flush(bit core);
    for (int lane = 0; lane < LANES; lane++) begin
      if (core || !in_flush[lane]) begin
        flush_expected[lane]++;
        saw_low[lane] = 1'b0;
        flush_delay[lane] = core ? 12 : 0;
      end
      in_flush[lane] = 1'b1;
      if (core) hold[lane] = 1'b1;
      else abandon[lane] = 1'b1;
    end
  endtask

  task automatic power_on();
    logic [63:0] id;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_expected[lane] = 1;
      in_flush[lane] = 1'b1;
      hold[lane] = 1'b0;
      gap_percent[lane] = 0;
    end
    // nothing is judged before the pins first fall, since flops start at any value
    #2.05;
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    powered = 1'b1;
    #40.3;
    fab_rst_n = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    #11.1;
    ring_rst_n = 1'b1;
    wait (!ring_in_reset);
    ring_read(BLOCK_STOP, BLOCK_ID, id);
    if (id[31:0] != 32'h646F6364) fail($sformatf("block ID %h", id));
    if (int'(id[39:32]) != int'(info_mem[0])) begin
      fail($sformatf("STACK_DEPTH is %0d but the cases were generated for %0d", id[39:32], info_mem[0]));
    end
    $display("block ID %h, STACK_DEPTH %0d", id[31:0], id[39:32]);
    wait_core_idle();
  endtask

  // The process that calls $finish runs on to its next wait under Verilator, so the verdict
  // is taken from the failure count alone and never reads BENCH PASS after a failure.
  task automatic finish();
    drain(20000);
    if (failures == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_queue[lane].size() != 0 || expected_doc[lane].size() != 0) fail($sformatf("lane %0d not drained", lane));
      end
      if (ring_frames.size() != 0) fail("ring frame came unasked");
      if (pass_checks < 100) fail("pass-through not checked");
      $display("%0d records and %0d units checked, %0d ring accesses, %0d pass-through cycles", records_checked,
               units_out, ring_accesses, pass_checks);
      $display("column writer: %0d value records committed, %0d discarded", committed_records, discarded_records);
    end
    if (failures > 0) $display("BENCH FAIL: %0d failures", failures);
    else $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic test_workload();
    real rate;
    real dense_rate;

    // a selection that fits the output bus
    run_ring(0, BEFORE);
    refilling = 1'b1;
    fork
      refill(0);
    join_none
    wait_fifos_full(4000);
    repeat (200) @(posedge core_clk);
    $display("FIGURE window_start_ns %0d", int'($realtime));
    measure_window(int'(info_mem[6]), rate);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    stop_refill();
    $display("FIGURE bytes_per_cycle %0.2f", rate);
    if (rate < 63.9) fail($sformatf("the lanes took %0.2f bytes a cycle on items of 16 bytes or more", rate));
    drain(20000);

    // a denser selection, limited by the output bus
    run_ring(1, BEFORE);
    refilling = 1'b1;
    fork
      refill(1);
    join_none
    wait_fifos_full(4000);
    repeat (200) @(posedge core_clk);
    measure_window(int'(info_mem[7]), dense_rate);
    stop_refill();
    $display("FIGURE dense_bytes_per_cycle %0.2f", dense_rate);
    drain(20000);
    check_counters();
  endtask

  task automatic test_plain();
    for (int phase = 0; phase < phase_count; phase++) run_phase(phase);
    check_counters();
  endtask

  task automatic test_mixes();
    run_phase(0);
    check_counters();
  endtask

  // the second phase of the mixes case alone, since it measures a rate; its documents
  // select nothing, so only the formats are set
  task automatic test_item17();
    for (int index = 0; index < ring_count; index++) begin
      if (ring_mem[index][127:112] == 16'h0000 && ring_mem[index][96] && ring_mem[index][95:80] == 16'(FORMAT)) begin
        ring_write(int'(ring_mem[index][111:104]), FORMAT, ring_mem[index][63:0]);
      end
    end
    run_phase(1);
    for (int lane = 1; lane <= 2; lane++) begin
      if (!measured[lane]) fail($sformatf("lane %0d: rate on 17-byte items not measured", lane));
      $display("FIGURE lane%0d_item17_bytes_per_cycle %0.2f", lane, measured_rate[lane]);
      if (measured_rate[lane] < 15.9) begin
        fail($sformatf("lane %0d retires %0.2f bytes a cycle on 17-byte items", lane, measured_rate[lane]));
      end
    end
    check_counters();
  endtask

  task automatic test_review();
    int head_delay = 0;
    int byte_delay = 0;
    longint span;

    // R1 and R2
    run_phase(0);

    // R3: key decision delay under both definitions
    run_phase(1);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] delay;
      int head;
      int first_byte;
      ring_read(lane, KEY_DELAY, delay);
      head = int'(delay[7:0]);
      first_byte = int'(delay[15:8]);
      $display("lane %0d KEY_DELAY %0d from the first valid head, %0d from the first byte (model wait %0d)", lane,
               head, first_byte, info_mem[8 + lane]);
      if (head == 0) fail($sformatf("lane %0d KEY_DELAY reads zero after keyed documents", lane));
      if (head > 7) fail($sformatf("lane %0d key decision %0d cycles after its head became first", lane, head));
      if (first_byte < head || first_byte > head + int'(info_mem[8 + lane])) begin
        fail($sformatf("lane %0d KEY_DELAY from the first byte %0d, expected %0d to %0d", lane, first_byte, head,
                       head + int'(info_mem[8 + lane])));
      end
      if (head > head_delay) head_delay = head;
      if (first_byte > byte_delay) byte_delay = first_byte;
    end
    $display("FIGURE key_delay_head %0d", head_delay);
    $display("FIGURE key_delay_byte %0d", byte_delay);

    // R4, R5, R8, R9 and R10
    run_phase(2);

    // R5: one item a cycle on a long array
    for (int doc = 0; doc < doc_count; doc++) if ((doc_flags(doc) & SUSTAIN) != 0) sustain_doc = doc;
    sustain_cycle.delete();
    run_phase(3);
    if (sustain_cycle.size() != 1000) fail($sformatf("sustained array gave %0d records", sustain_cycle.size()));
    span = sustain_cycle[900] - sustain_cycle[100];
    $display("FIGURE array_items_per_cycle %0.3f", 800.0 / span);
    if (span > 816) fail($sformatf("800 array items took %0d core cycles", span));
    check_counters();
  endtask

  task automatic test_stalls();
    int seed = 1;
    int checked = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_ring(0, BEFORE);
    for (int lane = 0; lane < LANES; lane++) gap_percent[lane] = $urandom_range(30);
    queue_phase(0);
    repeat (300) @(posedge core_clk);

    // a long stall: every lane that still has input must stop taking it
    begin
      realtime stall_start;
      @(negedge core_clk);
      col_tready = 1'b0;
      stall_start = $realtime;
      repeat (3000) @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (active[lane]) begin
          if (lane_tready[lane]) fail($sformatf("lane%0d_tready still high after a 3000-cycle stall", lane));
          if ($realtime - last_accept[lane] < 1000 * core_period) begin
            fail($sformatf("lane %0d still took input late in a 3000-cycle stall", lane));
          end
          checked++;
        end
      end
      if (checked == 0) fail("no lane had input left to stop in the stall");
      @(negedge core_clk);
      col_tready = 1'b1;
    end

    // random ready in stretches of differing density until everything has left
    while (lanes_busy()) begin
      int density = $urandom_range(100);
      int length = $urandom_range(50, 600);
      repeat (length) begin
        @(negedge core_clk);
        col_tready = $urandom_range(99) < density;
      end
    end
    @(negedge core_clk);
    col_tready = 1'b1;
    drain(20000);
    check_counters();
    held_input();
  endtask

  // Each lane is held by a blocker that fills its record queue, and documents of one size
  // then arrive at full rate. Input stops on the FIFO's 16 document ends or 128 beats, and
  // the lane itself holds a few beats past the blocker, a number that the ports cannot
  // separate from the FIFO's. That number is taken as equal in every phase and found from
  // the 20-beat documents, which only the beat limit stops. The 1-beat and 3-beat documents
  // must then leave 16 document ends in the FIFO, or 15 where tready fell a beat early.
  task automatic held_input();
    longint held_beats [3][LANES];
    longint held_ends [3][LANES];
    int sizes [3];
    for (int lane = 0; lane < LANES; lane++) gap_percent[lane] = 0;
    for (int phase = 1; phase + 1 < phase_count; phase += 2) begin
      longint first_beats [LANES];
      longint first_ends [LANES];
      int low [LANES];
      int waited = 0;
      @(negedge core_clk);
      col_tready = 1'b0;
      queue_phase(phase);
      repeat (400) @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (active[lane] || send_queue[lane].size() != 0) fail($sformatf("lane %0d blocker not taken", lane));
        first_beats[lane] = beats_in[lane];
        first_ends[lane] = ends_in[lane];
        low[lane] = 0;
      end
      queue_phase(phase + 1);
      while (low[0] < 200 || low[1] < 200 || low[2] < 200 || low[3] < 200) begin
        @(posedge fab_clk);
        for (int lane = 0; lane < LANES; lane++) low[lane] = lane_tready[lane] ? 0 : low[lane] + 1;
        waited++;
        if (waited > 4000) fail($sformatf("lane tready %b never fell with the lanes held", lane_tready));
      end
      sizes[phase / 2] = doc_beats(current_doc[0]);
      for (int lane = 0; lane < LANES; lane++) begin
        held_beats[phase / 2][lane] = beats_in[lane] - first_beats[lane];
        held_ends[phase / 2][lane] = ends_in[lane] - first_ends[lane];
        $display("lane %0d held: %0d beats and %0d document ends taken, documents of %0d beats", lane,
                 held_beats[phase / 2][lane], held_ends[phase / 2][lane], sizes[phase / 2]);
      end

      // nothing more is taken while the lanes stay held
      repeat (2000) @(posedge fab_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (beats_in[lane] - first_beats[lane] != held_beats[phase / 2][lane]) begin
          fail($sformatf("lane %0d took input again while held", lane));
        end
      end
      @(negedge core_clk);
      col_tready = 1'b1;
      drain(50000);
    end
    if (sizes[0] != 1 || sizes[1] != 3 || sizes[2] != 20) fail("held-lane documents of the wrong sizes");
    for (int lane = 0; lane < LANES; lane++) begin
      longint lane_beats = held_beats[2][lane] - 128;
      longint ends_one = held_ends[0][lane] - lane_beats;
      longint ends_three = held_ends[1][lane] - lane_beats / 3;
      if (held_ends[2][lane] > 16 || lane_beats < 0) fail($sformatf("lane %0d took %0d beats of 20-beat documents", lane,
                                                                held_beats[2][lane]));
      if (ends_one < 15 || ends_one > 16 || ends_three < 15 || ends_three > 16
          || held_beats[1][lane] - lane_beats > 128) begin
        fail($sformatf("lane %0d FIFO held %0d and %0d document ends of 1 and 3 beats, with %0d beats in the lane",
                       lane, ends_one, ends_three, lane_beats));
      end
    end
    check_counters();
  endtask

  task automatic test_ring();
    logic [63:0] data;
    logic [87:0] frame;
    logic [87:0] response;
    int status;

    ring_check(BLOCK_STOP, BLOCK_SCRATCH, 64'd0);
    ring_check(BLOCK_STOP, BLOCK_STATUS, 64'd0);

    // table accesses while every lane decodes
    run_ring(0, BEFORE);
    refilling = 1'b1;
    fork
      refill(0);
    join_none
    repeat (100) @(posedge core_clk);
    run_ring(0, DURING);
    stop_refill();
    drain(100000);
    run_ring(0, AFTER);

    // KEY_DELAY is cleared by a write
    for (int lane = 0; lane < LANES; lane++) begin
      ring_read(lane, KEY_DELAY, data);
      $display("lane %0d KEY_DELAY %h", lane, data[15:0]);
      if (data[7:0] == 0) fail($sformatf("lane %0d KEY_DELAY zero after keyed traffic", lane));
      if (data[15:8] < data[7:0]) fail($sformatf("lane %0d KEY_DELAY %h: byte delay below head delay", lane, data[15:0]));
      ring_write(lane, KEY_DELAY, 64'h5A5A);
      ring_check(lane, KEY_DELAY, 64'd0);
    end

    // scratch
    ring_write(BLOCK_STOP, BLOCK_SCRATCH, 64'hFEDC_BA98_7654_3210);
    ring_check(BLOCK_STOP, BLOCK_SCRATCH, 64'hFEDC_BA98_7654_3210);
    ring_write(BLOCK_STOP, BLOCK_SCRATCH, 64'h0123_4567_89AB_CDEF);
    ring_check(BLOCK_STOP, BLOCK_SCRATCH, 64'h0123_4567_89AB_CDEF);

    // bad addresses and writes to read-only registers
    for (int lane = 0; lane < LANES; lane++) begin
      ring_expect(lane, 1'b0, 'h005, 0, BAD_ADDRESS, data);
      ring_expect(lane, 1'b1, 'h0FF, 64'h1, BAD_ADDRESS, data);
      ring_expect(lane, 1'b0, 'h300, 0, BAD_ADDRESS, data);
      ring_expect(lane, 1'b1, 'hFFFF, 64'h1, BAD_ADDRESS, data);
      ring_expect(lane, 1'b1, DOCS, 64'hFFFF, BAD_ADDRESS, data);
      ring_expect(lane, 1'b1, ERRORS, 64'hFFFF, BAD_ADDRESS, data);
      ring_expect(lane, 1'b1, FLUSHES, 64'hFFFF, BAD_ADDRESS, data);
    end
    ring_expect(BLOCK_STOP, 1'b1, BLOCK_ID, 64'h1, BAD_ADDRESS, data);
    ring_expect(BLOCK_STOP, 1'b1, BLOCK_STATUS, 64'h1, BAD_ADDRESS, data);
    ring_expect(BLOCK_STOP, 1'b0, 'h003, 0, BAD_ADDRESS, data);
    ring_expect(BLOCK_STOP, 1'b0, 'h102, 0, BAD_ADDRESS, data);
    ring_read(BLOCK_STOP, BLOCK_ID, data);
    if (data[31:0] != 32'h646F6364) fail("block ID changed by a write");
    check_counters();

    // a frame for no stop passes through unchanged
    frame = make_frame(6, 1'b1, 'h001, 64'h1122_3344_5566_7788);
    ring_send(frame, 11);
    ring_receive("a frame for stop 6", response);
    if (response != frame) fail($sformatf("frame for stop 6 came out as %h", response));

    // short frames are discarded
    ring_send(make_frame(1, 1'b1, FORMAT, 64'h1), 5);
    ring_send(make_frame(BLOCK_STOP, 1'b1, BLOCK_SCRATCH, 64'h0), 7);
    repeat (80) @(posedge ring_clk);
    if (ring_frames.size() != 0 || ring_receiving) fail("a short ring frame was answered");
    ring_check(1, FORMAT, 64'd0);
    ring_check(BLOCK_STOP, BLOCK_SCRATCH, 64'h0123_4567_89AB_CDEF);

    // a format change between documents
    run_phase(1);
    check_counters();

    key_delay_clear();
    table_race();
  endtask

  // KEY_DELAY is written while keys are decided. Before each write, wide maps leave a
  // maximum that only they reach, and only one-beat documents run from then on. The value
  // read after the write must then come from those documents alone. This shows that a key
  // decided in the cycle of the write does not keep or raise the old maximum. It cannot show
  // a write that meets a key with a larger delay than any later one, since the cycle in which
  // the write lands is not seen at the ports.
  task automatic key_delay_clear();
    int small_wait = int'(info_mem[12]);
    int large_wait = int'(info_mem[13]);
    logic [63:0] data;
    run_ring(2, BEFORE);
    run_ring(3, BEFORE);
    for (int round = 0; round < 3; round++) begin
      queue_phase(3);
      drain(20000);
      for (int lane = 0; lane < LANES; lane++) begin
        ring_read(lane, KEY_DELAY, data);
        if (int'(data[15:8]) < large_wait || int'(data[15:8]) - int'(data[7:0]) <= small_wait) begin
          fail($sformatf("lane %0d KEY_DELAY %h after wide maps whose keys wait %0d cycles", lane, data[15:0],
                         large_wait));
        end
      end
      refilling = 1'b1;
      fork
        refill(2);
      join_none
      repeat (100) @(posedge core_clk);
      for (int lane = 0; lane < LANES; lane++) begin
        int head;
        int first_byte;
        ring_write(lane, KEY_DELAY, 64'(round));
        repeat (60) @(posedge core_clk);
        ring_read(lane, KEY_DELAY, data);
        head = int'(data[7:0]);
        first_byte = int'(data[15:8]);
        if (head == 0 || head > 7 || first_byte < head || first_byte > head + small_wait) begin
          fail($sformatf("lane %0d KEY_DELAY %h after a write under one-beat documents (keys wait at most %0d)",
                         lane, data, small_wait));
        end
      end
      stop_refill();
      drain(20000);
    end
    $display("KEY_DELAY written under traffic 12 times");
  endtask

  // A path-table row is rewritten while documents that look it up run on every lane. A
  // document taken after the write was answered must show the new entry, and one that was
  // in flight must show, lookup by lookup, the old entry or the new one.
  task automatic table_race();
    int writes = 0;
    run_ring(4, BEFORE);
    for (int lane = 0; lane < LANES; lane++) race_outcome[lane] = 0;
    race_settled_docs = 0;
    race_open_docs = 0;
    refilling = 1'b1;
    fork
      refill(4);
    join_none
    repeat (200) @(posedge core_clk);
    for (int index = 0; index < ring_count; index++) begin
      logic [127:0] entry = ring_mem[index];
      if (int'(entry[127:120]) == 4 && int'(entry[119:112]) == RACE) begin
        int lane = int'(entry[111:104]);
        if (verbose) $display("%0.1f ns lane %0d table write %h opens", $realtime, lane, entry[63:0]);
        open_race(lane);
        ring_write(lane, int'(entry[95:80]), entry[63:0]);
        race_open[lane] = 1'b0;
        race_outcome[lane] = int'(entry[100]);
        if (verbose) $display("%0.1f ns lane %0d table write answered", $realtime, lane);
        writes++;
        repeat ($urandom_range(40, 160)) @(posedge core_clk);
      end
    end
    stop_refill();
    drain(20000);
    run_ring(4, AFTER);
    check_counters();
    $display("%0d table writes under lookups: %0d documents judged after an answer, %0d while a write was open",
             writes, race_settled_docs, race_open_docs);
    if (writes != 24 || race_open_docs == 0 || race_settled_docs == 0) fail("table writes did not meet the traffic");
  endtask

  // the fab, core or ring reset pin low for a while, starting at a random phase
  task automatic pulse(int domain, real width);
    real period;
    case (domain)
      0: period = fab_period;
      1: period = core_period;
      default: period = ring_period;
    endcase
    #(period * $urandom_range(997) / 1000.0);
    reset_pin(domain, width);
  endtask

  task automatic reset_pin(int domain, real width);
    case (domain)
      0: begin
        mark_flush(1'b0);
        fab_rst_n = 1'b0;
        #(width);
        fab_rst_n = 1'b1;
      end
      1: begin
        mark_flush(1'b1);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
      default: begin
        ring_cut_allowed = 1'b1;
        ring_rst_n = 1'b0;
        #(width);
        ring_rst_n = 1'b1;
      end
    endcase
  endtask

  // the lane FIFOs in a chosen state: 0 empty, 1 part full, 2 full
  int next_doc [LANES] = '{default: 0};

  task automatic queue_docs(int lane, int count, bit slow);
    int added = 0;
    int guard = 0;
    while (added < count && guard < 4 * doc_count) begin
      int doc = next_doc[lane] % doc_count;
      next_doc[lane]++;
      guard++;
      if (doc_lane(doc) == lane && doc_phase(doc) == 0 && (!slow || (doc_flags(doc) & SLOW) != 0)) begin
        send_queue[lane].push_back(doc);
        added++;
      end
    end
  endtask

  task automatic fill_state(int state);
    case (state)
      0: begin
        for (int lane = 0; lane < LANES; lane++) queue_docs(lane, 2, 1'b0);
        drain(50000);
      end
      1: begin
        longint start = beats_in[0];
        int threshold = 12 + $urandom_range(30);
        for (int lane = 0; lane < LANES; lane++) queue_docs(lane, 6, 1'b0);
        while (beats_in[0] - start <= threshold) @(posedge fab_clk);
      end
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          queue_docs(lane, 6, 1'b1);
          tready_seen_low[lane] = 1'b0;
        end
        wait_fifos_full(20000);
        repeat (40) @(posedge core_clk);
      end
    endcase
  endtask

  task automatic test_fab_reset();
    real widths [6] = '{1.6, 2.4, 5.3, 13.7, 3.1, 40.2};
    run_ring(0, BEFORE);
    for (int scenario = 0; scenario < 6; scenario++) begin
      int state = scenario % 3;
      fill_state(state);

      // the next documents wait at the inputs for the first cycle of tready
      fork
        pulse(0, widths[scenario]);
        begin
          wait (fab_in_reset);
          for (int lane = 0; lane < LANES; lane++) queue_docs(lane, 2, 1'b0);
        end
      join
      wait_ready_after_fab_reset();
      for (int lane = 0; lane < LANES; lane++) queue_docs(lane, 3, 1'b0);
      drain(100000);
      check_counters();
      $display("fab reset %0d (FIFOs %s, %0.1f ns) passed", scenario, state_name(state),
               widths[scenario]);
    end
    cut_after_field(0);
  endtask

  // within 40 core_clk and 40 fab_clk cycles of the end of the reset
  task automatic wait_ready_after_fab_reset();
    realtime start;
    logic [LANES-1:0] seen = '0;
    wait (!fab_in_reset);
    start = fab_reset_end_time;
    while (seen != '1) begin
      @(posedge fab_clk);
      seen |= lane_tready;
      if ($realtime - start > 40 * core_period + 40 * fab_period) begin
        fail($sformatf("lane tready %b 40 core and 40 fab cycles after the fab reset", seen));
      end
    end
  endtask

  // A reset lands while every lane decodes a long document whose first field has already
  // left as a record. The column writer must then see that record discarded, by the lane's
  // dropped end record or its lane-flushed record, and never committed.
  task automatic cut_after_field(int domain);
    longint start;
    int cut_docs = 0;
    longint discarded_before = discarded_records;
    drain(20000);
    for (int doc = 0; doc < doc_count; doc++) begin
      if ((doc_flags(doc) & CUT) != 0) begin
        send_queue[doc_lane(doc)].push_back(doc);
        cut_docs++;
      end
    end
    if (cut_docs != LANES) fail($sformatf("case has %0d cut documents", cut_docs));
    for (int lane = 0; lane < LANES; lane++) begin
      cut_records[lane] = 0;
      cut_closed[lane] = 1'b0;
      cut_ended[lane] = 1'b0;
    end
    start = core_cycle;
    while (cut_records[0] == 0 || cut_records[1] == 0 || cut_records[2] == 0 || cut_records[3] == 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) fail("no record of a cut document left before the reset");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (cut_ended[lane]) fail($sformatf("lane %0d cut document ended before the reset", lane));
      hold[lane] = 1'b1;
    end
    if (domain == 0) begin
      pulse(0, 4.4);
      wait_ready_after_fab_reset();
    end else begin
      fork
        pulse(1, 5.1);
        watch_clear();
      join
      wait_core_idle();
      reload(0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hold[lane] = 1'b0;
      queue_docs(lane, 2, 1'b0);
    end
    drain(100000);
    for (int lane = 0; lane < LANES; lane++) begin
      if (cut_ended[lane]) fail($sformatf("lane %0d committed the document that a reset cut", lane));
      if (!cut_closed[lane]) fail($sformatf("lane %0d records of the cut document were never discarded", lane));
    end
    check_counters();
    $display("%s reset after a selected field: %0d records discarded, %0d committed in all",
             access_name(domain == 0, "fab", "core"), discarded_records - discarded_before, committed_records);
  endtask

  // tready stays low through the table clear
  task automatic watch_clear();
    realtime clear_end;
    wait (core_in_reset);
    wait (!core_in_reset);
    clear_end = core_reset_end_time + 250 * core_period;
    repeat (3) @(posedge fab_clk);
    while ($realtime < clear_end) begin
      @(posedge fab_clk);
      if (lane_tready != 4'h0) fail($sformatf("lane tready %b during the table clear", lane_tready));
    end
  endtask

  // col_tready toggled from the first core cycle after the reset
  task automatic toggle_ready();
    wait (core_in_reset);
    wait (!core_in_reset);
    repeat (8) begin
      @(negedge core_clk);
      col_tready = ~col_tready;
    end
    @(negedge core_clk);
    col_tready = 1'b1;
  endtask

  task automatic test_core_reset();
    real widths [6] = '{2.2, 6.9, 800.0, 3.3, 18.6, 1.9};
    logic [63:0] data;
    logic [63:0] entry;
    int interrupted;
    reload(0);
    for (int scenario = 0; scenario < 6; scenario++) begin
      int state = scenario % 3;
      fill_state(state);

      // no lane may be between the request and the acceptance of a first beat, because
      // that document would be taken after the clear and decoded with empty tables
      for (int lane = 0; lane < LANES; lane++) hold[lane] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        while (active[lane] && current_beat[lane] == 0) @(posedge fab_clk);
      end

      entry = 64'h8000_0000_0000_0000 | 64'(scenario) << 56 | 64'h00AB_CDEF_0123_4567 + 64'(scenario);
      interrupted = 0;
      for (int lane = 0; lane < LANES; lane++) interrupted += int'(active[lane]);
      if (state == 2 && interrupted == 0) fail("no lane was inside a document at the core reset");
      fork
        pulse(1, widths[scenario]);
        watch_clear();
        toggle_ready();
        begin
          // lane stops answer busy in the reset, and the block stop answers
          wait (core_in_reset);
          if (widths[scenario] > 100) begin
            ring_expect(0, 1'b0, DOCS, 0, BUSY, data);
            ring_read(BLOCK_STOP, BLOCK_STATUS, data);
            if (!data[0]) fail("STATUS bit 0 clear during a core reset");
          end

          // a table write from the first ring_clk edge after the reset meets the clear
          wait (!core_in_reset);
          ring_now = 1'b1;
          ring_expect(1, 1'b1, BANK1 + 'h3C, entry, BUSY, data);
        end
      join
      wait_core_idle();
      ring_check(1, BANK1 + 'h3C, 64'd0);
      ring_write(1, BANK1 + 'h3C, entry);
      ring_check(1, BANK1 + 'h3C, entry);
      ring_write(1, BANK1 + 'h3C, 64'd0);
      for (int lane = 0; lane < LANES; lane++) ring_check(lane, FORMAT, 64'd0);

      reload(0);
      for (int lane = 0; lane < LANES; lane++) hold[lane] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) queue_docs(lane, 3, 1'b0);
      drain(100000);
      check_counters();
      $display("core reset %0d (FIFOs %s, %0.1f ns, %0d documents finished after it) passed", scenario,
               state_name(state), widths[scenario], interrupted);
    end

    // a core reset that falls while a lane stop makes its access: either answer may come,
    // but one must, and the clear leaves the row empty
    for (int attempt = 0; attempt < 3; attempt++) begin
      int status;
      for (int lane = 0; lane < LANES; lane++) hold[lane] = 1'b1;
      fork
        ring_access(2, 1'b1, BANK0 + 'h11, 64'h8123_4567_89AB_CDEF, status, data);
        begin
          repeat (11) @(posedge ring_clk);
          #(4.0 * attempt + $urandom_range(3000) / 1000.0);
          pulse(1, 3.7);
        end
        watch_clear();
      join
      if (status != DONE && status != BUSY) fail($sformatf("status %0d for a write that a core reset met", status));
      wait_core_idle();
      ring_check(2, BANK0 + 'h11, 64'd0);
      reload(0);
      for (int lane = 0; lane < LANES; lane++) hold[lane] = 1'b0;
      drain(20000);
      check_counters();
      $display("core reset in a ring access %0d answered %0d", attempt, status);
    end
    cut_after_field(1);
  endtask

  task automatic test_ring_reset();
    logic [63:0] data;
    real widths [4] = '{16.0, 23.7, 61.0, 12.4};
    run_ring(0, BEFORE);
    refilling = 1'b1;
    fork
      refill(0);
    join_none
    for (int scenario = 0; scenario < 4; scenario++) begin
      logic [63:0] entry;
      entry = 64'h8000_0000_0000_0000 | 64'h0055_0000_0000_0000 + scenario;
      ring_write(BLOCK_STOP, BLOCK_SCRATCH, 64'hABCD_0000 + scenario);
      @(posedge ring_clk);
      case (scenario)
        // in the request
        0: begin
          fork
            ring_send(make_frame(3, 1'b1, BANK0 + 'h11, entry), 11);
            begin
              repeat (5) @(posedge ring_clk);
              pulse(2, widths[scenario]);
            end
          join
        end
        // while the lane's core handshake runs
        1, 3: begin
          ring_send(make_frame(scenario - 1, 1'b1, BANK0 + 'h11, entry), 11);
          repeat (scenario == 1 ? 1 : 3) @(posedge ring_clk);
          pulse(2, widths[scenario]);
        end
        // in the response
        default: begin
          ring_send(make_frame(0, 1'b0, DOCS, 0), 11);
          wait (ring_receiving);
          repeat (3) @(posedge ring_clk);
          pulse(2, widths[scenario]);
        end
      endcase
      wait (!ring_in_reset);
      ring_frames.delete();
      ring_cut_allowed = 1'b0;

      // a frame from the first ring_clk edge after the ring domain leaves reset
      ring_check(BLOCK_STOP, BLOCK_SCRATCH, 64'd0);
      ring_write(scenario == 0 ? 3 : scenario - 1, BANK0 + 'h11, entry);
      ring_check(scenario == 0 ? 3 : scenario - 1, BANK0 + 'h11, entry);
      ring_write(scenario == 0 ? 3 : scenario - 1, BANK0 + 'h11, 64'd0);
      $display("ring reset %0d (%0.1f ns) passed", scenario, widths[scenario]);
    end
    stop_refill();
    drain(100000);
    check_counters();
  endtask

  // limits run
  typedef int doc_list [$];

  function automatic doc_list listing(int phase);
    doc_list docs;
    for (int doc = 0; doc < doc_count; doc++) begin
      if (doc_phase(doc) == phase && doc_sent(doc)) docs.push_back(doc);
    end
    return docs;
  endfunction

  // +part=NAME runs one part alone
  task automatic test_limits();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    if (part inside {"all", "key_delay"}) key_delay_waits();
    if (part inside {"all", "rate"}) document_rate();
    if (part inside {"all", "answers"}) reset_answers();
    if (part inside {"all", "flushes"}) owed_flushes();
    if (part inside {"all", "key_delay_top"}) key_delay_top();
    if (part inside {"all", "held_beats"}) held_beats();
    if (!(part inside {"all", "key_delay", "rate", "flushes", "answers", "key_delay_top", "held_beats"})) begin
      fail({"unknown part ", part});
    end
  endtask

  // Maps whose last key waits 1 to 15 cycles in the window, one at a time with KEY_DELAY
  // cleared. Nothing holds the lane, so every key is decided at the same latency and the
  // field from the first byte exceeds the field from the first valid head by the wait.
  task automatic key_delay_waits();
    doc_list docs = listing(0);
    run_ring(0, BEFORE);
    foreach (docs[index]) begin
      int window_wait = doc_key_wait(docs[index]);
      logic [63:0] delay;
      logic [15:0] expected;
      ring_write(0, KEY_DELAY, 64'd0);
      send_queue[0].push_back(docs[index]);
      drain(2000);
      ring_read(0, KEY_DELAY, delay);
      expected = {delay[7:0] + 8'(window_wait), delay[7:0]};
      $display("lane 0 KEY_DELAY %04h after a map with a window wait of %0d", delay[15:0], window_wait);
      if (delay[7:0] == 0 || delay[7:0] > 7 || delay != 64'(expected)) begin
        fail($sformatf("lane 0 KEY_DELAY %0h after a map with a window wait of %0d, expected %04h", delay, window_wait,
                       expected));
      end
    end
    check_counters();
  endtask

  // One-beat documents back to back on lane 0, offered at 1.25 a core cycle with nothing
  // selected. A lane retires one item a cycle, so documents of one item end one a cycle
  // and documents of two items one every two cycles.
  task automatic document_rate();
    for (int items = 1; items <= 2; items++) begin
      doc_list docs = listing(items);
      longint span;
      real cycles;
      paced_cycle.delete();
      for (int index = 0; index < 600; index++) send_queue[0].push_back(docs[index % docs.size()]);
      drain(5000);
      if (paced_cycle.size() != 600) fail($sformatf("%0d end records for 600 documents", paced_cycle.size()));
      span = paced_cycle[599] - paced_cycle[100];
      cycles = real'(span) / 499.0;
      if (items == 1) begin
        $display("FIGURE one_item_documents_per_cycle %0.3f", 1.0 / cycles);
        if (span > 504) fail($sformatf("one-item documents ended at %0.3f a core cycle, expected at least 0.99",
                                       1.0 / cycles));
      end else begin
        $display("FIGURE two_item_cycles_per_document %0.3f", cycles);
        if (span < 996 || span > 1000) fail($sformatf("two-item documents took %0.3f core cycles each, expected 2.00",
                                                      cycles));
      end
      if (span < 499 * items) fail($sformatf("%0d-item documents ended faster than one item a cycle", items));
    end
    check_counters();
  endtask

  // col_tready low and 40-item arrays on lane 0 until its record queue and FIFO are full
  task automatic stall_lane(int doc);
    @(negedge core_clk);
    col_tready = 1'b0;
    hold[0] = 1'b0;
    repeat (20) send_queue[0].push_back(doc);
    repeat (400) @(posedge core_clk);
    if (lane_tready[0]) fail("lane0_tready high with the record queue full");
  endtask

  // a fab reset of 3 cycles, at which the input of lane 0 drops the documents it has not begun
  task automatic restart_lane();
    @(negedge fab_clk);
    fork
      reset_pin(0, 3.0 * fab_period);
      begin
        hold[0] = 1'b1;
        send_queue[0].delete();
        if (active[0] && current_beat[0] == 0) active[0] = 1'b0;
      end
    join
  endtask

  task automatic send_one(int doc);
    longint ends = ends_in[0];
    int waited = 0;
    send_queue[0].push_back(doc);
    hold[0] = 1'b0;
    while (ends_in[0] == ends) begin
      @(posedge fab_clk);
      waited++;
      if (waited > 100) fail("lane 0 did not take a document with tready high");
    end
    hold[0] = 1'b1;
  endtask

  // Lane 0 owes three lane-flushed records, so the flush that a new reset asks for must not
  // end. The idle lanes flush as usual.
  task automatic held_flush(int cycles);
    wait (!fab_in_reset);
    repeat (cycles) begin
      @(posedge core_clk);
      if (lane_tready[0]) fail("lane0_tready rose while the lane owed three lane-flushed records");
    end
    if (lane_tready[3:1] != 3'b111) fail($sformatf("lane tready %b after a fab reset", lane_tready));
  endtask

  task automatic owed_flushes();
    doc_list docs = listing(3);
    int counted [2];
    int waited = 0;
    run_ring(3, BEFORE);

    // two flushes while the record queue is full, a document after each
    stall_lane(docs[0]);
    counted[0] = flush_records[0];
    restart_lane();
    wait_ready_after_fab_reset();
    send_one(docs[1]);
    repeat (50) @(posedge core_clk);
    restart_lane();
    wait_ready_after_fab_reset();
    send_one(docs[2]);
    repeat (50) @(posedge core_clk);
    @(negedge core_clk);
    col_tready = 1'b1;
    drain(20000);
    counted[0] = flush_records[0] - counted[0];
    check_counters();
    $display("lane 0: %0d lane-flushed records for two flushes in a stall", counted[0]);
    if (counted[0] != 2) fail("lane 0 lane-flushed records do not match its flushes");

    // Five resets. The third flush leaves three records owed, the fourth flush waits until the
    // record queue takes one of them, and the fifth reset falls within it.
    stall_lane(docs[0]);
    counted[1] = flush_records[0];
    restart_lane();
    wait_ready_after_fab_reset();
    send_one(docs[3]);
    repeat (50) @(posedge core_clk);
    restart_lane();
    wait_ready_after_fab_reset();
    repeat (50) @(posedge core_clk);
    restart_lane();
    wait_ready_after_fab_reset();
    send_one(docs[4]);
    repeat (50) @(posedge core_clk);
    restart_lane();
    held_flush(300);
    restart_lane();
    held_flush(100);
    @(negedge core_clk);
    col_tready = 1'b1;
    while (!lane_tready[0]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) fail("lane0_tready still low 2000 core cycles after the record queue was released");
    end

    // the lane decodes as before
    hold[0] = 1'b0;
    send_queue[0].push_back(docs[5]);
    send_queue[0].push_back(docs[0]);
    send_queue[0].push_back(docs[6]);
    waited = 0;
    while (lanes_busy()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("lane 0 stopped after five fab resets: %0d of 4 lane-flushed records, %0d documents taken and not ended",
                       flush_records[0] - counted[1], expected_doc[0].size()));
      end
    end
    drain(1000);
    counted[1] = flush_records[0] - counted[1];
    check_counters();
    $display("lane 0: %0d lane-flushed records for five fab resets, the last two in one flush", counted[1]);
    if (counted[1] != 4) fail("lane 0 lane-flushed records do not match its flushes");
  endtask

  // Ring accesses that a core reset meets near their answer. The reset pin falls in 2 ns
  // steps from 43 ns before the lane stop sends its response to 3 ns after, for 50 ns and
  // for 1.3 ns, just over one core_clk period. An unknown address or a read-only
  // register is never answered done, and a table read that is done carries the row.
  task automatic reset_answers();
    int stops [4] = '{0, 2, 3, 1};
    bit writes [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
    int addresses [4] = '{'h005, ERRORS, FLUSHES, BANK0 + 'h21};
    int answers [3] = '{default: 0};
    int steps = 48;
    int forbidden = 0;
    int table_done = 0;
    for (int kind = 0; kind < 4; kind++) begin
      logic [63:0] data;
      int status;
      realtime start;
      realtime response;
      real send_time;

      // the answer's timing without a reset
      fork
        ring_access(stops[kind], writes[kind], addresses[kind], 64'd0, status, data);
        begin
          wait (ring_in_valid);
          start = $realtime;
          wait (ring_out_valid);
          response = $realtime;
        end
      join
      send_time = response - start - (stops[kind] + 1) * ring_period;

      for (int step = 0; step < steps; step++) begin
        real fall = send_time - 43.0 + 2.0 * (step / 2);
        real width = step % 2 == 0 ? 50.0 : 1.3;
        logic [63:0] entry = 64'h8000_0000_0000_0000 | 64'(step) << 48 | 64'(kind) << 40 | 64'h5A_C3E1_0F77;
        if (kind == 3) ring_write(stops[kind], addresses[kind], entry);
        fork
          ring_access(stops[kind], writes[kind], addresses[kind], writes[kind] ? entry : 64'd0, status, data);
          begin
            wait (ring_in_valid);
            #(fall);
            reset_pin(1, width);
          end
        join
        answers[status]++;
        if (verbose) $display("stop %0d address %03h, %0.1f ns core reset %0.1f ns before the response: status %0d",
                              stops[kind], addresses[kind], width, send_time - fall, status);
        if (kind == 3 && status == DONE) begin
          table_done++;
          if (data != entry) fail($sformatf("table read answered done with %h under a core reset, expected %h", data,
                                            entry));
        end else if (kind == 3 && status == BAD_ADDRESS) begin
          fail("table read answered bad address under a core reset");
        end else if (status == DONE) begin
          forbidden++;
          $display("%s of stop %0d address %03h answered %0d with a %0.1f ns core reset %0.1f ns before the response",
                   access_name(writes[kind], "write", "read"), stops[kind], addresses[kind], status, width,
                   send_time - fall);
        end

        // the next access once the clear has ended and the lane-flushed records have left
        wait (!core_in_reset);
        while ($realtime < core_reset_end_time + 256 * core_period) @(posedge core_clk);
        wait_core_idle();
        while (lanes_busy()) @(posedge core_clk);
      end
    end
    for (int lane = 0; lane < LANES; lane++) hold[lane] = 1'b0;
    check_counters();
    $display("core resets near the answer: %0d accesses, %0d busy, %0d bad address, %0d done (%0d table reads with the row)",
             answers[DONE] + answers[BUSY] + answers[BAD_ADDRESS], answers[BUSY], answers[BAD_ADDRESS], answers[DONE],
             table_done);
    if (forbidden > 0) begin
      fail($sformatf("%0d of %0d accesses to unknown or read-only registers answered done under a core reset",
                     forbidden, 3 * steps));
    end
  endtask

  // A key behind twelve selected elements, first with nothing held. A fed lane decides a key
  // 5 cycles after its head becomes the first valid head, so bits 15:8 read the window wait
  // plus 5. Then a stalled column output holds the lane for 1000 cycles while the key waits.
  // Lane 1's blocker fills the merge first, so lane 0 stops on its own queue well before the
  // key, and the key's head becomes the first valid head only after the release. Bits 15:8
  // leave out the held cycles and again read the window wait plus bits 7:0.
  task automatic key_delay_top();
    doc_list docs = listing(4);
    int window_wait = doc_key_wait(docs[1]);
    logic [63:0] delay;
    logic [15:0] expected;
    longint ends;
    longint first_beats;
    int waited = 0;
    run_ring(4, BEFORE);

    // unheld
    ring_write(0, KEY_DELAY, 64'd0);
    send_queue[0].push_back(docs[1]);
    drain(2000);
    ring_read(0, KEY_DELAY, delay);
    $display("lane 0 KEY_DELAY %04h after a key with a window wait of %0d", delay[15:0], window_wait);
    if (delay != 64'({8'(5 + window_wait), 8'd5})) begin
      fail($sformatf("lane 0 KEY_DELAY %0h after a key with a window wait of %0d, expected %04h", delay, window_wait,
                     {8'(5 + window_wait), 8'd5}));
    end

    // held for 1000 core cycles
    ring_write(0, KEY_DELAY, 64'd0);
    @(negedge core_clk);
    col_tready = 1'b0;
    send_queue[1].push_back(docs[0]);
    repeat (100) @(posedge core_clk);
    ends = ends_in[0];
    send_queue[0].push_back(docs[1]);
    while (ends_in[0] == ends) @(posedge core_clk);
    repeat (1000) @(posedge core_clk);
    @(negedge core_clk);
    col_tready = 1'b1;
    drain(2000);
    ring_read(0, KEY_DELAY, delay);
    $display("lane 0 KEY_DELAY %04h after a key held 1000 cycles in the window", delay[15:0]);
    expected = {delay[7:0] + 8'(window_wait), delay[7:0]};
    if (delay[7:0] == 0 || delay[7:0] > 7 || delay != 64'(expected)) begin
      fail($sformatf("lane 0 KEY_DELAY %0h after a key held 1000 cycles in the window, expected %04h", delay, expected));
    end

    // Input wait. Two beats give the window the key and the 24 bytes that it loads, but not
    // the 16 bytes after them that it needs to step. Nothing holds the lane, so the key ages
    // through the pause and bits 15:8 stop at 255.
    ring_write(0, KEY_DELAY, 64'd0);
    first_beats = beats_in[0];
    beat_limit[0] = 2;
    send_queue[0].push_back(docs[2]);
    while (beats_in[0] - first_beats < 2) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) fail("lane 0 did not take the first two beats with tready high");
    end
    repeat (300) @(posedge core_clk);
    ring_read(0, KEY_DELAY, delay);
    $display("lane 0 KEY_DELAY %04h with the window waiting for input", delay[15:0]);
    if (delay != 0) fail($sformatf("lane 0 KEY_DELAY %0h before the window could step, expected 0", delay));
    repeat (300) @(posedge core_clk);
    if (beats_in[0] - first_beats != 2 || !lane_tready[0] || !col_tready) fail("lane 0 input wait not as set up");
    beat_limit[0] = MAX_BEATS;
    drain(2000);
    ring_read(0, KEY_DELAY, delay);
    $display("lane 0 KEY_DELAY %04h after a key waited for input in the window", delay[15:0]);
    if (delay[15:8] != 8'hFF || delay[7:0] == 0 || delay[7:0] > 7 || delay[63:16] != 0) begin
      fail($sformatf("lane 0 KEY_DELAY %0h after a key waited for input in the window, expected ff01 to ff07", delay));
    end
    check_counters();
  endtask

  // Beats of a document that lane 0 takes before its tready falls, read on falling edges
  // where both are settled. tready must then stay low for 2000 cycles.
  task automatic held_count(int doc, string holder, string figure, int expected);
    longint first_beats = beats_in[0];
    longint taken = -1;
    int low = 0;
    int waited = 0;
    send_queue[0].push_back(doc);
    while (low < 2000) begin
      @(negedge fab_clk);
      waited++;
      if (waited > 4000) fail("lane0_tready never fell with the lane held");
      if (taken < 0 && !lane_tready[0]) taken = beats_in[0] - first_beats;
      if (taken >= 0) begin
        if (lane_tready[0]) fail("lane0_tready rose again while the lane was held");
        low++;
      end
    end
    $display("lane 0 held by %s: %0d beats of a %0d-beat document taken", holder, taken, doc_beats(doc));
    $display("FIGURE %s %0d", figure, taken);
    if (taken != expected) fail($sformatf("lane 0 took %0d beats of a long document held by %s, expected %0d", taken,
                                          holder, expected));
    @(negedge core_clk);
    col_tready = 1'b1;
    drain(20000);
  endtask

  // Lane 0 is held by a full record queue in two ways while a document of 160 beats is
  // offered at full rate: by the document's own first records, and by a one-beat blocker
  // ahead of it.
  task automatic held_beats();
    doc_list docs = listing(5);
    run_ring(5, BEFORE);

    // held by its own records
    @(negedge core_clk);
    col_tready = 1'b0;
    held_count(docs[2], "the records of its document", "held_lane_beats_own", 136);

    // held by a blocker
    @(negedge core_clk);
    col_tready = 1'b0;
    send_queue[0].push_back(docs[0]);
    repeat (400) @(posedge core_clk);
    if (active[0] || send_queue[0].size() != 0) fail("lane 0 blocker not taken");
    held_count(docs[1], "a blocker", "held_lane_beats", 134);
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    strict_sequence = test_name inside {"mixes", "errors", "stalls", "review"};
    case (test_name)
      "fab_reset", "core_reset", "ring_reset": case_name = "resets";
      "item17": case_name = "mixes";
      default: case_name = test_name;
    endcase
    $readmemh({case_folder, "/", case_name, "/info.hex"}, info_mem);
    $readmemh({case_folder, "/", case_name, "/beats.hex"}, beat_mem);
    $readmemh({case_folder, "/", case_name, "/docs.hex"}, doc_mem);
    $readmemh({case_folder, "/", case_name, "/units.hex"}, unit_mem);
    $readmemh({case_folder, "/", case_name, "/ring.hex"}, ring_mem);
    phase_count = int'(info_mem[1]);
    doc_count = int'(info_mem[2]);
    ring_count = int'(info_mem[5]);
    if (info_mem[0] == 0 || doc_count == 0 || doc_count > MAX_DOCS || info_mem[3] > MAX_BEATS
        || info_mem[4] > MAX_UNITS || ring_count > MAX_RING) begin
      fail($sformatf("case %s is missing or too large", case_name));
    end
    $display("test %s, case %s: %0d documents, %0d beats, %0d units, %0d ring accesses", test_name, case_name,
             doc_count, info_mem[3], info_mem[4], ring_count);

    case (test_name)
      "workload", "errors", "stalls": watchdog_ns = 120000;
      "core_reset", "limits": watchdog_ns = 400000;
      "ring_reset": watchdog_ns = 80000;
      default: watchdog_ns = 250000;
    endcase
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "mixes": test_mixes();
      "item17": test_item17();
      "errors": test_plain();
      "fab_reset": test_fab_reset();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "stalls": test_stalls();
      "review": test_review();
      "limits": test_limits();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule

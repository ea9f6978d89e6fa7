`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int RESET_RING_CYCLES = 6;
  localparam int IDLE_CORE_CYCLES = 2400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0]   lane_tready;
  logic [255:0] col_tdata;
  logic [31:0]  col_tkeep;
  logic         col_tlast;
  logic         col_tvalid;
  logic [287:0] pass_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  // clocks, with phases that never line up exactly
  always #625 core_clk = ~core_clk;

  initial begin
    #130;
    forever #500 fab_clk = ~fab_clk;
  end

  initial begin
    #370;
    forever #5000 ring_clk = ~ring_clk;
  end

  // idle inputs
  docdec u_dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .ring_rst_n     (ring_rst_n),
    .lane0_tdata    (128'd0),
    .lane0_tkeep    (16'd0),
    .lane0_tlast    (1'b0),
    .lane0_tvalid   (1'b0),
    .lane0_tready   (lane_tready[0]),
    .lane1_tdata    (128'd0),
    .lane1_tkeep    (16'd0),
    .lane1_tlast    (1'b0),
    .lane1_tvalid   (1'b0),
    .lane1_tready   (lane_tready[1]),
    .lane2_tdata    (128'd0),
    .lane2_tkeep    (16'd0),
    .lane2_tlast    (1'b0),
    .lane2_tvalid   (1'b0),
    .lane2_tready   (lane_tready[2]),
    .lane3_tdata    (128'd0),
    .lane3_tkeep    (16'd0),
    .lane3_tlast    (1'b0),
    .lane3_tvalid   (1'b0),
    .lane3_tready   (lane_tready[3]),
    .col_tdata      (col_tdata),
    .col_tkeep      (col_tkeep),
    .col_tlast      (col_tlast),
    .col_tvalid     (col_tvalid),
    .col_tready     (1'b1),
    .pass_in        (288'd0),
    .pass_out       (pass_out),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // sampling window
  logic checking = 1'b0;
  int   samples [6];
  int   unknown [6];
  time  first_unknown [6];
  string names [6] = '{"lane_tready[3:0]", "pass_out[287:256]", "col_tvalid", "col_tlast", "col_tkeep",
                       "ring_out_valid"};

  task automatic sample(int index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge fab_clk) begin
    if (checking) begin
      sample(0, !$isunknown(lane_tready));
      sample(1, !$isunknown(pass_out[287:256]));
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      sample(2, !$isunknown(col_tvalid));
      sample(3, !$isunknown(col_tlast));
      sample(4, !$isunknown(col_tkeep));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample(5, !$isunknown(ring_out_valid));
    end
  end

  // resets asserted together, released apart, then idle
  initial begin
    int failures;
    for (int index = 0; index < 6; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #210 ring_rst_n = 1'b1;
    #1370 fab_rst_n = 1'b1;
    #2290 core_rst_n = 1'b1;
    $display("resets released at %0t ps", $time);
    checking = 1'b1;
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < 6; index++) begin
      if (samples[index] == 0) begin
        $display("FAIL  %-18s never sampled", names[index]);
        failures++;
      end else if (unknown[index] != 0) begin
        $display("FAIL  %-18s X or Z in %0d of %0d samples, first at %0t ps", names[index], unknown[index],
                 samples[index], first_unknown[index]);
        failures++;
      end else begin
        $display("PASS  %-18s known in all %0d samples", names[index], samples[index]);
      end
    end
    $display("reset_xcheck finished at %0t ps with %0d failures", $time, failures);
    $finish;
  end

endmodule

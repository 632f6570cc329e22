// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state reset check of the control outputs
// ----------------------------------------------------------------------------
// The check is only as strict as four-state RTL simulation. An unknown
// condition in an if or case statement takes the else or default branch, so
// an X that a gate netlist would spread can vanish here. The check covers
// desc_ready, hdr_valid and scan_out in every cycle, the enables of the clock
// gates, and hdr_data of the words transferred. It does not cover registers
// that never reach these, the scan_out of the stitched netlist (tied to 0 in
// the RTL), a reset that arrives while traffic is flowing, or the table
// contents beyond the rows that the lookups read.

`timescale 1ns/1ps

module xcheck_tb;

  import xcheck_pkg::*;

  // The synchronizer's second stage takes the reset at the second edge, and
  // desc_ready and hdr_valid must be 0 from the cycle after it.
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_START  = 2;
  localparam int READY_LIMIT  = 300;
  localparam int IDLE_CYCLES  = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int WAIT_LIMIT   = 2000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [191:0] desc_data;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [511:0] hdr_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vxr dut (.*);

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int  cycle;
  int  unknown_outputs;
  int  descriptors;
  int  words;
  int  unknown_words;
  bit  random_ready;
  bit  hold_ready_low;

  always @(posedge clk) begin
    cycle++;
    if (checking && hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      words++;
      if ((^hdr_data) === 1'bx) begin
        unknown_words++;
        if (unknown_words <= 10) $display("cycle %0d  hdr_data %h", cycle, hdr_data);
      end
    end
  end

  // Unknowns are found by reduction XOR, because Icarus 13's $isunknown of a
  // concatenation can return 1 for known values.
  always @(negedge clk) begin
    if (checking && (^{desc_ready, hdr_valid, scan_out}) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 10) begin
        $display("cycle %0d  desc_ready %b  hdr_valid %b  scan_out %h", cycle, desc_ready, hdr_valid, scan_out);
      end
    end
  end

  // Output ready
  always @(negedge clk) begin
    if (hold_ready_low)    hdr_ready = 1'b0;
    else if (random_ready) hdr_ready = $urandom_range(1);
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  localparam logic [47:0] SOURCE_MAC = 48'h02_00_00_00_0A_01;

  function automatic logic [191:0] data_descriptor(logic [23:0] vni, logic [9:0] slot, logic [47:0] destination);
    return {1'b0, 15'h0, vni, slot, destination, SOURCE_MAC, 32'(descriptors), 14'd128};
  endfunction

  function automatic logic [191:0] config_packet(logic [1:0] opcode, logic [2:0] table_code, logic [9:0] row,
                                                 logic [1:0] index, logic [127:0] wdata);
    return {1'b1, opcode, table_code, row, index, 16'(descriptors), 30'h0, wdata};
  endfunction

  task automatic send(logic [191:0] descriptor);
    int waited = 0;
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data  = descriptor;
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) finish($sformatf("desc_ready low for %0d cycles at cycle %0d", WAIT_LIMIT, cycle));
    end while (desc_ready !== 1'b1);
    descriptors++;
  endtask

  // The data lines are X whenever desc_valid is 0.
  task automatic idle(int cycles);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data  = 'x;
    repeat (cycles) @(posedge clk);
  endtask

  // Unknown values are reported first, also when the run stops early.
  task automatic finish(string problem);
    $display("xcheck: %0d cycles, %0d descriptors, %0d output words", cycle, descriptors, words);
    $display("xcheck: %0d cycles with an unknown control output, %0d unknown clock enables, %0d words with unknown data",
             unknown_outputs, unknown_enables, unknown_words);
    if (unknown_outputs != 0 || unknown_enables != 0 || unknown_words != 0) begin
      $display("FAIL xcheck: unknown values after reset");
      $fatal(1);
    end
    if (problem != "") begin
      $display("FAIL xcheck: %s", problem);
      $fatal(1);
    end
    $display("PASS xcheck");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [23:0]  VNI        = 24'h000001;
  localparam logic [47:0]  KNOWN_DA   = 48'h02_00_00_00_00_02;
  localparam logic [127:0] KNOWN_ROW  = 128'h22A000001020000000002;
  localparam logic [63:0]  CONTEXT    = {1'b1, VNI, 4'h0, 1'b1, 1'b1, 9'd0, 8'd4, 8'h2A, 8'h11};

  initial begin
    int waited;

    // Reset, with every other input unknown
    rst_n      = 1'b0;
    desc_valid = 1'bx;
    desc_data  = 'x;
    hdr_ready  = 1'bx;
    scan_en    = 1'bx;
    scan_in    = 'x;
    repeat (CHECK_START) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_START) @(posedge clk);

    @(negedge clk);
    rst_n        = 1'b1;
    desc_valid   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    random_ready = 1'b1;

    // Table clear
    waited = 0;
    while (desc_ready !== 1'b1) begin
      @(posedge clk);
      if (++waited > READY_LIMIT) finish($sformatf("desc_ready not 1 within %0d cycles of reset release", READY_LIMIT));
    end
    $display("desc_ready rose %0d cycles after rst_n", waited);

    idle(IDLE_CYCLES);

    // Configuration
    send(config_packet(2'd1, 3'd2, 10'd1, 2'd0, {64'h0, CONTEXT}));
    send(config_packet(2'd1, 3'd3, 10'd0, 2'd0, {64'h0, 64'h0807_0605_0403_2A11}));
    send(config_packet(2'd1, 3'd4, 10'd0, 2'd0, {4{32'hC0DE_0001}}));
    send(config_packet(2'd1, 3'd4, 10'd0, 2'd1, {4{32'hC0DE_0002}}));
    send(config_packet(2'd1, 3'd4, 10'd0, 2'd2, {4{32'hC0DE_0003}}));
    send(config_packet(2'd1, 3'd4, 10'h2A, 2'd3, {4{32'hC0DE_0004}}));
    send(config_packet(2'd1, 3'd0, 10'h2F6, 2'd0, KNOWN_ROW));
    idle(20);
    send(config_packet(2'd0, 3'd0, 10'h2F6, 2'd0, '0));
    send(config_packet(2'd0, 3'd5, 10'd0, 2'd0, '0));
    idle(20);

    // Lookups: hit, miss, broadcast, invalid context, VNI mismatch
    send(data_descriptor(VNI, 10'd1, KNOWN_DA));
    send(data_descriptor(VNI, 10'd1, 48'h02_00_00_00_00_03));
    send(data_descriptor(VNI, 10'd1, 48'hFF_FF_FF_FF_FF_FF));
    send(data_descriptor(VNI, 10'd2, KNOWN_DA));
    send(data_descriptor(24'h000002, 10'd1, KNOWN_DA));
    idle(40);

    // Back-to-back lookups into a stalled output, then released
    fork
      begin
        hold_ready_low = 1'b1;
        repeat (80) @(posedge clk);
        hold_ready_low = 1'b0;
      end
    join_none
    for (int i = 0; i < 60; i++) begin
      send(data_descriptor(VNI, 10'd1, (i % 3 == 0) ? KNOWN_DA : 48'h02_00_00_00_10_00 + i));
    end
    idle(DRAIN_CYCLES);

    if (words < descriptors) finish($sformatf("only %0d output words for %0d descriptors", words, descriptors));
    finish("");
  end

endmodule

// ----------------------------------------------------------------------------
// egress.sv  Output register and skid buffer of the east link
// ----------------------------------------------------------------------------

module egress (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           word_valid,
  input  logic [511:0]   word,
  output logic           egress_stall,

  output logic           hdr_valid,
  input  logic           hdr_ready,
  output logic [511:0]   hdr_data
);

  // --------------------------------------------------------------------------
  // Output register and skid control
  // --------------------------------------------------------------------------

  logic           output_valid;
  logic [1:0]     skid_count;
  logic           skid_read;
  logic           skid_write;
  logic           push;
  logic           take;
  logic           from_skid;
  logic           to_skid;
  logic           output_load;

  // Word from the encapsulation
  assign push = word_valid & ~egress_stall;

  // Only these few gates see the raw hdr_ready, which arrives late in the
  // cycle. The data select of the output register is a register.
  assign take        = ~output_valid | hdr_ready;
  assign from_skid   = take & (skid_count != 2'd0);
  assign to_skid     = push & ~(take & (skid_count == 2'd0));
  assign output_load = take & ((skid_count != 2'd0) | push);

  // The stall is set when the output register and the skid buffer could
  // all be full at the next edge with no transfer. It uses no hdr_ready
  // term, so a word always reaches hdr_valid even when the receiver waits
  // for it before raising hdr_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_count   <= 2'd0;
      skid_read    <= 1'b0;
      skid_write   <= 1'b0;
      egress_stall <= 1'b0;
    end else begin
      output_valid <= ~take | (skid_count != 2'd0) | push;
      skid_count   <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
      skid_read    <= skid_read ^ from_skid;
      skid_write   <= skid_write ^ to_skid;
      egress_stall <= (skid_count == 2'd2) | ((skid_count == 2'd1) & push);
    end
  end

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  logic [511:0]   skid [2];

  for (genvar slot = 0; slot < 2; slot++) begin : gen_skid
    logic           skid_clk;
    logic [511:0]   skid_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (to_skid & (skid_write == 1'(slot))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= word;
    end

    assign skid[slot] = skid_data;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic           output_clk;

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Oldest skid entry first
  always_ff @(posedge output_clk) begin
    hdr_data <= (skid_count != 2'd0) ? skid[skid_read] : word;
  end

  // The output register clears one edge after reset rises, so hdr_valid is
  // gated to be 0 in the first cycle of reset as well.
  assign hdr_valid = output_valid & ~rst;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .checks_on (checks_on)
  );

  no_skid_overflow : assert property (@(posedge clk) disable iff (!checks_on)
    !(to_skid && skid_count == 2'd2));

  held_word_stable : assert property (@(posedge clk) disable iff (!checks_on)
    !$past(hdr_valid && !hdr_ready) || (hdr_valid && hdr_data == $past(hdr_data)));

endmodule

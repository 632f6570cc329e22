// ----------------------------------------------------------------------------
// check_enable.sv  When the design's own checks may fire
// ----------------------------------------------------------------------------
// A scan shift loads every register through the chains, so the state is
// arbitrary from the first shift cycle until the next synchronized reset.
// The checks are off in reset, in shift, and from a shift until the next
// reset. Only the checks read checks_on, so synthesis removes this module
// and the netlist does not have it.

module check_enable (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic checks_on
);

  logic shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_on = ~rst & ~scan_en & ~shifted;

endmodule

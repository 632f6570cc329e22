// ----------------------------------------------------------------------------
// repl_queue.sv  Replicate queue with bypass to the replicator
// ----------------------------------------------------------------------------

module repl_queue
  import vxr_pkg::*;
#(
  parameter int REPL_DEPTH = 8
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           result_valid,
  input  result_t        result,
  output logic           queue_stall,
  output logic           queue_stall_next,

  input  logic           replicator_free,
  output logic           queue_valid,
  output result_t        queue_result
);

  localparam int POINTER_BITS = $clog2(REPL_DEPTH);
  localparam int COUNT_BITS   = $clog2(REPL_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_SLOT  = POINTER_BITS'(REPL_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT = COUNT_BITS'(REPL_DEPTH);
  localparam logic [COUNT_BITS-1:0]   NEAR_FULL  = COUNT_BITS'(REPL_DEPTH - 1);

  // --------------------------------------------------------------------------
  // Push, pop and bypass
  // --------------------------------------------------------------------------

  logic [COUNT_BITS-1:0]    count;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic                     empty;
  logic                     push;
  logic                     pop;

  // Queue state
  assign empty = (count == '0);
  assign pop   = ~empty & replicator_free;

  // An empty queue never stalls, so the bypass needs no stall term.
  assign push  = result_valid & ~queue_stall & ~(empty & replicator_free);

  assign queue_valid  = ~empty | result_valid;

  // --------------------------------------------------------------------------
  // Pointers, count and stall
  // --------------------------------------------------------------------------

  // The stall is raised whenever a push in this cycle could fill the queue,
  // so its next state needs no term from the front's late result.
  assign queue_stall_next = (count == FULL_COUNT) | ((count == NEAR_FULL) & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_stall   <= 1'b0;
    end else begin
      count       <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      queue_stall <= queue_stall_next;
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  result_t        entry [REPL_DEPTH];

  for (genvar slot = 0; slot < REPL_DEPTH; slot++) begin : gen_entry
    logic       entry_clk;
    result_t    entry_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_BITS'(slot))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= result;
    end

    assign entry[slot] = entry_data;
  end

  // Head or bypass
  assign queue_result = empty ? result : entry[read_pointer];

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

  no_push_when_full : assert property (@(posedge clk) disable iff (!checks_on)
    !(push && count == FULL_COUNT));

  no_stall_when_empty : assert property (@(posedge clk) disable iff (!checks_on)
    !(queue_stall && empty));

endmodule

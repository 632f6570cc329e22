// ----------------------------------------------------------------------------
// context_table.sv  VNI context banks, read and configuration access
// ----------------------------------------------------------------------------

module context_table (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           queue_stall,
  input  logic           clear_active,
  input  logic [7:0]     clear_row,

  input  logic           issue,
  input  logic           issue_write,
  input  logic [9:0]     issue_row,
  input  logic [63:0]    config_wdata,
  input  logic           stage3_valid,
  input  logic           stage4_valid,
  input  logic           stage5_valid,
  input  logic [23:0]    stage4_vni,

  output logic           context_valid,
  output logic           vni_match,
  output logic           multicast_enable,
  output logic           unknown_enable,
  output logic [8:0]     base,
  output logic [7:0]     count,
  output logic [7:0]     ep1,
  output logic [7:0]     ep0,
  output logic [63:0]    read_row
);

  // --------------------------------------------------------------------------
  // Issue register, cycle 2
  // --------------------------------------------------------------------------

  logic [3:0]   issue_enable;
  logic         issue_writing;
  logic [7:0]   issue_address;
  logic         issue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_enable  <= '0;
      issue_writing <= 1'b0;
    end else if (!queue_stall) begin
      issue_enable  <= issue ? (4'b0001 << issue_row[9:8]) : 4'b0000;
      issue_writing <= issue & issue_write;
    end
  end

  clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (issue & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_address <= issue_row[7:0];
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  logic [3:0]    bank_enable;
  logic          bank_write;
  logic [7:0]    bank_address;
  logic [63:0]   bank_write_data;
  logic [3:0]    sampled_enable;
  logic [7:0]    sampled_address;

  // A held read is repeated from the sampled row, never a held write, which
  // has already taken place at the edge that sampled it.
  always_comb begin
    if (clear_active) begin
      bank_enable  = 4'b1111;
      bank_write   = 1'b1;
      bank_address = clear_row;
    end else if (queue_stall) begin
      bank_enable  = sampled_enable;
      bank_write   = 1'b0;
      bank_address = sampled_address;
    end else begin
      bank_enable  = issue_enable;
      bank_write   = issue_writing;
      bank_address = issue_address;
    end
  end

  assign bank_write_data = clear_active ? '0 : config_wdata;

  always_ff @(posedge clk) begin
    sampled_enable  <= bank_enable;
    sampled_address <= bank_address;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [63:0]   read_data0;
  logic [63:0]   read_data1;
  logic [63:0]   read_data2;
  logic [63:0]   read_data3;

  sram_256x64 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data0)
  );

  sram_256x64 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data1)
  );

  sram_256x64 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data2)
  );

  sram_256x64 u_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data3)
  );

  // --------------------------------------------------------------------------
  // Read merge, cycle 3
  // --------------------------------------------------------------------------

  logic          stored_clk;

  clock_gate u_gate_stored (
    .clk       (clk),
    .enable    (stage3_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  // A configuration packet travels alone, so the row read for it is still
  // here when its reply is formed in cycle 6.
  always_ff @(posedge stored_clk) begin
    read_row <= ({64{sampled_enable[0]}} & read_data0)
              | ({64{sampled_enable[1]}} & read_data1)
              | ({64{sampled_enable[2]}} & read_data2)
              | ({64{sampled_enable[3]}} & read_data3);
  end

  // --------------------------------------------------------------------------
  // VNI compare, cycle 4
  // --------------------------------------------------------------------------

  logic          compare_clk;
  logic          stage5_row_valid;
  logic          stage5_vni_match;
  logic          stage5_multicast;
  logic          stage5_unknown;
  logic [8:0]    stage5_base;
  logic [7:0]    stage5_count;
  logic [7:0]    stage5_ep1;
  logic [7:0]    stage5_ep0;

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (stage4_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    stage5_row_valid  <= read_row[63];
    stage5_vni_match  <= (read_row[62:39] == stage4_vni);
    stage5_multicast  <= read_row[34];
    stage5_unknown    <= read_row[33];
    stage5_base       <= read_row[32:24];
    stage5_count      <= read_row[23:16];
    stage5_ep1        <= read_row[15:8];
    stage5_ep0        <= read_row[7:0];
  end

  // --------------------------------------------------------------------------
  // Context fields, cycle 5
  // --------------------------------------------------------------------------

  logic          field_clk;

  clock_gate u_gate_field (
    .clk       (clk),
    .enable    (stage5_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    context_valid    <= stage5_row_valid;
    vni_match        <= stage5_vni_match;
    multicast_enable <= stage5_multicast;
    unknown_enable   <= stage5_unknown;
    base             <= stage5_base;
    count            <= stage5_count;
    ep1              <= stage5_ep1;
    ep0              <= stage5_ep0;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic checks_on;

  check_enable u_check_enable (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .checks_on (checks_on)
  );

  always @(posedge clk) begin
    if (checks_on) begin
      assert (!stage3_valid || (sampled_enable & (sampled_enable - 4'd1)) == 4'd0);
    end
  end

endmodule

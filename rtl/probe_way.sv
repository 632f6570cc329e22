// ----------------------------------------------------------------------------
// probe_way.sv  One cuckoo way: bank read, SEC-DED, slot compares
// ----------------------------------------------------------------------------

module probe_way (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           queue_stall,
  input  logic           clear_active,
  input  logic [7:0]     clear_row,

  input  logic           issue,
  input  logic           issue_config,
  input  logic [9:0]     bucket,
  input  logic           stage3_valid,
  input  logic           stage4_valid,
  input  logic           stage5_valid,
  input  logic           stage3_config,
  input  logic           stage6_config,
  input  logic [71:0]    stage4_key,

  input  logic           update,
  input  logic           config_diagnostic,
  input  logic [9:0]     config_row,
  input  logic           config_slot,
  input  logic [127:0]   config_wdata,

  output logic [1:0]     slot_match,
  output logic [1:0]     slot_drop,
  output logic [15:0]    slot_endpoint,
  output logic [1:0]     slot_corrected,
  output logic [1:0]     slot_uncorrectable,
  output logic [127:0]   read_entry
);

  // --------------------------------------------------------------------------
  // SEC-DED constants
  // --------------------------------------------------------------------------

  localparam int DATA_BITS = 120;

  typedef logic [DATA_BITS*7-1:0] position_table_t;
  typedef logic [7*DATA_BITS-1:0] check_table_t;

  function automatic position_table_t data_positions();
    position_table_t table_value;
    int              bit_index;
    table_value = '0;
    bit_index   = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_value[bit_index*7 +: 7] = 7'(position);
        bit_index++;
      end
    end
    return table_value;
  endfunction

  // Codeword position of each data bit
  localparam position_table_t POSITION = data_positions();

  function automatic check_table_t check_masks();
    check_table_t table_value;
    for (int j = 0; j < 7; j++) begin
      for (int k = 0; k < DATA_BITS; k++) begin
        table_value[j*DATA_BITS+k] = POSITION[k*7+j];
      end
    end
    return table_value;
  endfunction

  // Data bits covered by each check bit
  localparam check_table_t CHECK_MASK = check_masks();

  // --------------------------------------------------------------------------
  // Issue register, cycle 2
  // --------------------------------------------------------------------------

  logic [9:0]   issue_row;
  logic [3:0]   issue_enable;
  logic [7:0]   issue_address;
  logic         issue_clk;

  assign issue_row = issue_config ? config_row : bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_enable <= '0;
    end else if (!queue_stall) begin
      issue_enable <= issue ? (4'b0001 << issue_row[9:8]) : 4'b0000;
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

  logic           write_now;
  logic [3:0]     bank_enable;
  logic           bank_write;
  logic [7:0]     bank_address;
  logic [255:0]   bank_write_data;
  logic [255:0]   write_bucket;
  logic [3:0]     sampled_enable;
  logic [7:0]     sampled_address;

  assign write_now = stage6_config & update & ~queue_stall;

  // While the stall is high the banks re-read the row they sampled at the
  // last edge, so the oldest read not yet captured stays at the outputs.
  always_comb begin
    if (clear_active) begin
      bank_enable  = 4'b1111;
      bank_write   = 1'b1;
      bank_address = clear_row;
    end else if (write_now) begin
      bank_enable  = 4'b0001 << config_row[9:8];
      bank_write   = 1'b1;
      bank_address = config_row[7:0];
    end else if (queue_stall) begin
      bank_enable  = sampled_enable;
      bank_write   = 1'b0;
      bank_address = sampled_address;
    end else begin
      bank_enable  = issue_enable;
      bank_write   = 1'b0;
      bank_address = issue_address;
    end
  end

  assign bank_write_data = clear_active ? '0 : write_bucket;

  always_ff @(posedge clk) begin
    sampled_enable  <= bank_enable;
    sampled_address <= bank_address;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [255:0]   read_data0;
  logic [255:0]   read_data1;
  logic [255:0]   read_data2;
  logic [255:0]   read_data3;

  sram_256x256 u_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data0)
  );

  sram_256x256 u_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data1)
  );

  sram_256x256 u_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data2)
  );

  sram_256x256 u_bank3 (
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

  logic [255:0]   merged;
  logic [127:0]   new_entry;
  logic [1:0]     replace;
  logic [255:0]   bucket_next;
  logic [255:0]   stored;
  logic           stored_clk;

  assign merged = ({256{sampled_enable[0]}} & read_data0)
                | ({256{sampled_enable[1]}} & read_data1)
                | ({256{sampled_enable[2]}} & read_data2)
                | ({256{sampled_enable[3]}} & read_data3);

  // A slot being written is loaded with the new contents in place of the
  // stored entry, so the syndrome trees of cycle 4 compute its check bits.
  assign new_entry = config_diagnostic ? config_wdata : {8'h00, config_wdata[119:0]};

  assign replace[0] = stage3_config & update & ~config_slot;
  assign replace[1] = stage3_config & update & config_slot;

  assign bucket_next[127:0]   = replace[0] ? new_entry : merged[127:0];
  assign bucket_next[255:128] = replace[1] ? new_entry : merged[255:128];

  clock_gate u_gate_stored (
    .clk       (clk),
    .enable    (stage3_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  // A configuration packet travels alone, so this register still holds its
  // bucket in cycles 5 and 6 for the read reply and the write-back.
  always_ff @(posedge stored_clk) begin
    stored <= bucket_next;
  end

  assign read_entry = config_slot ? stored[255:128] : stored[127:0];

  // --------------------------------------------------------------------------
  // Syndromes and raw compares, cycle 4
  // --------------------------------------------------------------------------

  logic [1:0][6:0]    syndrome_next;
  logic [1:0]         parity_next;
  logic [1:0][71:0]   mismatch_next;
  logic [1:0][6:0]    syndrome;
  logic [1:0]         parity;
  logic [1:0][71:0]   mismatch;
  logic [1:0][9:0]    fields;
  logic               check_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_check
    always_comb begin
      for (int j = 0; j < 7; j++) begin
        syndrome_next[slot][j] = stored[128*slot+120+j]
                               ^ (^(stored[128*slot +: DATA_BITS] & CHECK_MASK[j*DATA_BITS +: DATA_BITS]));
      end
    end

    assign parity_next[slot]   = ^stored[128*slot +: 128];
    assign mismatch_next[slot] = stored[128*slot +: 72] ^ stage4_key;
  end

  clock_gate u_gate_check (
    .clk       (clk),
    .enable    (stage4_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    syndrome  <= syndrome_next;
    parity    <= parity_next;
    mismatch  <= mismatch_next;
    fields[0] <= stored[81:72];
    fields[1] <= stored[209:200];
  end

  // --------------------------------------------------------------------------
  // Correction and slot results, cycle 5
  // --------------------------------------------------------------------------

  logic [1:0][DATA_BITS-1:0]  flip;
  logic [1:0]                 data_error;
  logic [1:0]                 uncorrectable;
  logic [1:0][9:0]            fields_corrected;
  logic [1:0]                 match_next;
  logic                       result_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_correct
    always_comb begin
      for (int k = 0; k < DATA_BITS; k++) begin
        flip[slot][k] = parity[slot] & (syndrome[slot] == POSITION[k*7 +: 7]);
      end
    end

    assign data_error[slot]       = |flip[slot];
    assign uncorrectable[slot]    = ~parity[slot] & (|syndrome[slot]);
    assign fields_corrected[slot] = fields[slot] ^ flip[slot][81:72];
    assign match_next[slot]       = ~uncorrectable[slot]
                                  & fields_corrected[slot][9]
                                  & ~(|(mismatch[slot] ^ flip[slot][71:0]));
  end

  clock_gate u_gate_result (
    .clk       (clk),
    .enable    (stage5_valid & ~queue_stall),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    slot_match         <= match_next;
    slot_drop          <= {fields_corrected[1][8], fields_corrected[0][8]};
    slot_endpoint      <= {fields_corrected[1][7:0], fields_corrected[0][7:0]};
    slot_corrected     <= parity;
    slot_uncorrectable <= uncorrectable;
  end

  // --------------------------------------------------------------------------
  // Bucket write-back, cycle 6
  // --------------------------------------------------------------------------

  // Check bits are linear in the data, so a slot is re-encoded from its
  // syndrome instead of through a second encoder. After a data-bit correction
  // the stored check bits 6:0 are already right, and after any other outcome
  // the syndrome is added back. The slot that receives a cuckoo write has a
  // zeroed check field and no correction, so the same sum gives its check
  // bits.
  logic [1:0]         keep_raw;
  logic [1:0]         other;
  logic [1:0][6:0]    check_low;
  logic [1:0]         check_high;
  logic [1:0][119:0]  data_out;

  for (genvar slot = 0; slot < 2; slot++) begin : g_write
    assign other[slot]      = (config_slot != 1'(slot));
    assign keep_raw[slot]   = other[slot] ? uncorrectable[slot] : config_diagnostic;
    assign data_out[slot]   = stored[128*slot +: DATA_BITS] ^ ({DATA_BITS{other[slot]}} & flip[slot]);
    assign check_low[slot]  = stored[128*slot+120 +: 7]
                            ^ ((other[slot] & data_error[slot]) ? 7'h00 : syndrome[slot]);
    assign check_high[slot] = parity[slot]
                            ^ (^stored[128*slot+120 +: 8])
                            ^ (other[slot] & data_error[slot])
                            ^ (^check_low[slot]);
    assign write_bucket[128*slot +: 128] = keep_raw[slot] ? stored[128*slot +: 128]
                                                          : {check_high[slot], check_low[slot], data_out[slot]};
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
      assert (!(write_now && issue_enable != 4'b0000));
      assert (!(stage3_config && update && (stage4_valid || stage5_valid)));
      assert (!stage3_valid || (sampled_enable & (sampled_enable - 4'd1)) == 4'd0);
    end
  end

endmodule

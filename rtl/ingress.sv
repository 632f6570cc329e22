// ----------------------------------------------------------------------------
// ingress.sv  Input register, admission, table clear and descriptor pipeline
// ----------------------------------------------------------------------------

module ingress
  import vxr_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [191:0]   desc_data,

  input  logic           queue_stall,
  input  logic           queue_stall_next,

  output logic           clear_active,
  output logic [7:0]     clear_row,

  output logic [71:0]    lookup_key,
  output logic [119:0]   source_message,
  input  logic [13:0]    source_hash,

  output logic           issue_config,
  output logic [1:0]     way_issue,
  output logic           context_issue,
  output logic           context_write,
  output logic [9:0]     context_row,

  output logic           stage3_valid,
  output logic           stage4_valid,
  output logic           stage5_valid,
  output logic           stage6_valid,
  output logic           stage3_config,
  output logic           stage6_config,
  output logic [71:0]    stage4_key,
  output logic [31:0]    stage6_handle,
  output logic [13:0]    stage6_length,
  output logic [23:0]    stage6_vni,
  output logic [13:0]    stage6_source_hash,
  output logic           stage6_multicast,

  output logic [1:0]     config_opcode,
  output logic [2:0]     config_table,
  output logic [9:0]     config_row,
  output logic [1:0]     config_index,
  output logic [15:0]    config_tag,
  output logic [127:0]   config_wdata,
  output logic [3:0]     config_status,
  output logic           config_diagnostic,
  output logic [1:0]     way_update
);

  // --------------------------------------------------------------------------
  // Input register, cycle 1
  // --------------------------------------------------------------------------

  logic           transfer;
  logic           admit;
  logic           stage1_valid;
  logic [191:0]   stage1_data;
  logic           input_clk;

  assign transfer = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= transfer | (stage1_valid & ~(admit & ~queue_stall));
    end
  end

  clock_gate u_gate_input (
    .clk       (clk),
    .enable    (transfer),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // Loaded only by a transfer, so a configuration packet stays here until
  // its result is queued and its fields serve every later stage.
  always_ff @(posedge input_clk) begin
    stage1_data <= desc_data;
  end

  // --------------------------------------------------------------------------
  // Field split
  // --------------------------------------------------------------------------

  logic [23:0]    vni;
  logic [47:0]    destination;
  logic [47:0]    source;
  logic [31:0]    handle;
  logic [13:0]    length;

  assign issue_config = stage1_data[191];
  assign vni          = stage1_data[175:152];
  assign destination  = stage1_data[141:94];
  assign source       = stage1_data[93:46];
  assign handle       = stage1_data[45:14];
  assign length       = stage1_data[13:0];

  assign lookup_key     = {vni, destination};
  assign source_message = {vni, destination, source};

  assign config_opcode = stage1_data[190:189];
  assign config_table  = stage1_data[188:186];
  assign config_row    = stage1_data[185:176];
  assign config_index  = stage1_data[175:174];
  assign config_tag    = stage1_data[173:158];
  assign config_wdata  = stage1_data[127:0];

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------

  logic   cuckoo_table;
  logic   staging_write;
  logic   config_ok;

  assign cuckoo_table  = (config_table == TABLE_WAY0) | (config_table == TABLE_WAY1);
  assign staging_write = (config_table == TABLE_RECORD) & (config_opcode == OP_WRITE)
                       & (config_index != 2'd3);

  // Staging writes of record quarters 0 to 2 ignore the row field, so they
  // never report a bad address.
  always_comb begin
    if (config_table[2:1] == 2'b11) begin
      config_status = STATUS_BAD_TABLE;
    end else if ((config_opcode == 2'd3) | ((config_opcode == OP_DIAG) & ~cuckoo_table)) begin
      config_status = STATUS_BAD_OPCODE;
    end else if (((config_table == TABLE_LIST) & config_row[9])
               | ((config_table == TABLE_RECORD) & (config_row[9:8] != 2'b00) & ~staging_write)) begin
      config_status = STATUS_BAD_ADDRESS;
    end else begin
      config_status = STATUS_OK;
    end
  end

  assign config_ok         = (config_status == STATUS_OK);
  assign config_diagnostic = (config_opcode == OP_DIAG);

  assign way_update[0] = config_ok & (config_table == TABLE_WAY0) & (config_opcode != OP_READ);
  assign way_update[1] = config_ok & (config_table == TABLE_WAY1) & (config_opcode != OP_READ);

  // --------------------------------------------------------------------------
  // Admission and issue
  // --------------------------------------------------------------------------

  logic [6:2]   stage_valid;
  logic [6:2]   stage_config;
  logic         pipeline_empty;

  assign pipeline_empty = (stage_valid == 5'b00000);
  assign admit          = stage1_valid & (~issue_config | pipeline_empty);

  assign way_issue[0]  = admit & (~issue_config | (config_ok & (config_table == TABLE_WAY0)));
  assign way_issue[1]  = admit & (~issue_config | (config_ok & (config_table == TABLE_WAY1)));
  assign context_issue = admit & (~issue_config | (config_ok & (config_table == TABLE_CONTEXT)));
  assign context_write = issue_config & (config_opcode == OP_WRITE);
  assign context_row   = issue_config ? config_row : stage1_data[151:142];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= '0;
      stage_config <= '0;
    end else if (!queue_stall) begin
      stage_valid  <= {stage_valid[5:2], admit};
      stage_config <= {stage_config[5:2], admit & issue_config};
    end
  end

  assign stage3_valid  = stage_valid[3];
  assign stage4_valid  = stage_valid[4];
  assign stage5_valid  = stage_valid[5];
  assign stage6_valid  = stage_valid[6];
  assign stage3_config = stage_config[3];
  assign stage6_config = stage_config[6];

  // --------------------------------------------------------------------------
  // Ready and table clear
  // --------------------------------------------------------------------------

  logic   clear_last;
  logic   config_pending;
  logic   config_queued;
  logic   desc_ready_q;

  assign clear_last     = clear_active & (clear_row == 8'hFF);
  assign config_pending = (stage1_valid & issue_config) | (stage_config != 5'b00000);
  assign config_queued  = stage_config[6] & ~queue_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row    <= 8'h00;
      desc_ready_q      <= 1'b0;
    end else begin
      clear_active <= clear_active & ~clear_last;
      clear_row    <= clear_row + {7'h00, clear_active};
      desc_ready_q      <= ~(clear_active & ~clear_last)
                    & ~queue_stall_next
                    & ~(transfer & desc_data[191])
                    & ~(config_pending & ~config_queued);
    end
  end

  // The ready register clears one edge after the synchronized reset rises,
  // so desc_ready is gated to be 0 in the first cycle of reset as well. Both
  // terms are registers, so the port has no path from an input.
  assign desc_ready = desc_ready_q & ~rst;

  // --------------------------------------------------------------------------
  // Descriptor pipeline, cycles 2 to 6
  // --------------------------------------------------------------------------

  logic           load2;
  logic           load3;
  logic           load4;
  logic           load5;
  logic           load6;
  logic           stage2_clk;
  logic           stage3_clk;
  logic           stage4_clk;
  logic           stage5_clk;
  logic           stage6_clk;

  assign load2 = admit & ~issue_config & ~queue_stall;
  assign load3 = stage_valid[2] & ~stage_config[2] & ~queue_stall;
  assign load4 = stage_valid[3] & ~stage_config[3] & ~queue_stall;
  assign load5 = stage_valid[4] & ~stage_config[4] & ~queue_stall;
  assign load6 = stage_valid[5] & ~stage_config[5] & ~queue_stall;

  clock_gate u_gate_stage2 (.clk(clk), .enable(load2), .rst(rst), .scan_en(scan_en), .gated_clk(stage2_clk));
  clock_gate u_gate_stage3 (.clk(clk), .enable(load3), .rst(rst), .scan_en(scan_en), .gated_clk(stage3_clk));
  clock_gate u_gate_stage4 (.clk(clk), .enable(load4), .rst(rst), .scan_en(scan_en), .gated_clk(stage4_clk));
  clock_gate u_gate_stage5 (.clk(clk), .enable(load5), .rst(rst), .scan_en(scan_en), .gated_clk(stage5_clk));
  clock_gate u_gate_stage6 (.clk(clk), .enable(load6), .rst(rst), .scan_en(scan_en), .gated_clk(stage6_clk));

  logic [71:0]    stage2_key;
  logic [31:0]    stage2_handle;
  logic [13:0]    stage2_length;
  logic [13:0]    stage2_source_hash;
  logic [71:0]    stage3_key;
  logic [31:0]    stage3_handle;
  logic [13:0]    stage3_length;
  logic [13:0]    stage3_source_hash;
  logic [31:0]    stage4_handle;
  logic [13:0]    stage4_length;
  logic [13:0]    stage4_source_hash;
  logic [23:0]    stage5_vni;
  logic           stage5_multicast;
  logic [31:0]    stage5_handle;
  logic [13:0]    stage5_length;
  logic [13:0]    stage5_source_hash;

  always_ff @(posedge stage2_clk) begin
    stage2_key         <= lookup_key;
    stage2_handle      <= handle;
    stage2_length      <= length;
    stage2_source_hash <= source_hash;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_key         <= stage2_key;
    stage3_handle      <= stage2_handle;
    stage3_length      <= stage2_length;
    stage3_source_hash <= stage2_source_hash;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_key         <= stage3_key;
    stage4_handle      <= stage3_handle;
    stage4_length      <= stage3_length;
    stage4_source_hash <= stage3_source_hash;
  end

  // Bit 40 of the destination is the individual/group bit.
  always_ff @(posedge stage5_clk) begin
    stage5_vni         <= stage4_key[71:48];
    stage5_multicast   <= stage4_key[40];
    stage5_handle      <= stage4_handle;
    stage5_length      <= stage4_length;
    stage5_source_hash <= stage4_source_hash;
  end

  always_ff @(posedge stage6_clk) begin
    stage6_vni         <= stage5_vni;
    stage6_multicast   <= stage5_multicast;
    stage6_handle      <= stage5_handle;
    stage6_length      <= stage5_length;
    stage6_source_hash <= stage5_source_hash;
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
      assert (!(transfer && stage1_valid && !(admit && !queue_stall)));
      assert (!(desc_ready && queue_stall));
      assert (!(stage_config != 5'b00000 && (stage_valid & ~stage_config) != 5'b00000));
    end
  end

endmodule

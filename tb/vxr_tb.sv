// ----------------------------------------------------------------------------
// vxr_tb.sv  Self-checking top-level testbench of Divider-VXR
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module vxr_tb;

  import vxr_model_pkg::*;
  import vxr_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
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

  vxr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam int  WATCHDOG_CYCLES = 3000;
  localparam int  RUN_LIMIT       = 60000;
  localparam int  LATENCY_DATA    = 12;
  localparam int  LATENCY_LIMIT   = 14;
  localparam int  CLEAR_CYCLES    = 256;
  localparam int  READY_LIMIT     = 260;
  localparam int  CONFIG_BEHIND_DATA = 6;
  localparam int  SHIFT_CYCLES    = 100;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_THIRD} ready_mode_e;

  real         period_ns;
  string       test_name;
  int          seed;
  vxr_random   random;
  vxr_random   ready_random;
  vxr_model    model;
  bit          clock_enable;

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  typedef struct {
    logic [511:0] word;
    int           id;
    int           copy;
  } expected_t;

  expected_t    expected [$];
  logic [191:0] accepted_desc [$];
  longint       accept_edge [$];
  longint       first_out_edge [$];
  longint       last_out_edge [$];
  result_t      results [$];
  logic [191:0] stream [$];

  longint       edge_count;
  longint       desc_fire_edge;
  longint       config_fire_edge;
  longint       hdr_fire_edge;
  int           last_id;
  int           words_out;
  int           input_wait;
  int           output_wait;
  int           desc_ready_low_busy;
  bit           checks_on;
  bit           reset_low;
  bit           reset_window;
  longint       reset_fall_edge;
  longint       reset_rise_edge;
  longint       ready_rise_edge;
  int           resets_done;
  int           lost_transfers;
  bit           scan_window;
  int           shifts_done;
  bit           hold_pending;
  logic [511:0] held_data;

  ready_mode_e  ready_mode;
  int           ready_percent;
  longint       ready_origin;
  bit           ready_low_edges [longint];
  longint       ready_low_until;

  int           outcome_count [string];
  int           tag_counter;
  int           handle_counter;

  // Software view of the tables
  typedef struct {
    int          slot;
    logic [23:0] vni;
    logic [63:0] row;
  } domain_t;

  typedef struct {
    int          domain;
    logic [23:0] vni;
    logic [47:0] da;
    int          way;
    int          bucket;
    int          index;
    logic [7:0]  endpoint;
    bit          drop;
  } entry_t;

  domain_t      domains [$];
  entry_t       entries [$];
  bit           occupied [int];
  int           record_endpoints [$];

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    $display("BENCH FAIL: %s", message);
    $display("  test %s seed %0d, cycle %0d, time %0t", test_name, seed, edge_count, $time);
    $fatal(1, "stopped after the first failure");
  endfunction

  function automatic string word_fields(logic [511:0] word);
    return $sformatf("kind %0d first %0d last %0d handle %h length %0d endpoint %0d status %0d reason %0d",
                     word[511:510], word[509], word[508], word[507:476], word[475:462],
                     word[461:454], word[131:128], word[2:0]);
  endfunction

  function automatic void report_mismatch(expected_t entry, logic [511:0] actual);
    logic [511:0] difference;
    string        bytes;
    difference = entry.word ^ actual;
    bytes = "";
    for (int i = 0; i < 64; i++)
      if (difference[511 - 8 * i -: 8] != 0) bytes = {bytes, $sformatf(" %0d", i)};
    $display("  descriptor %0d (%s), copy %0d, accepted at cycle %0d",
             entry.id, outcome_name(results[entry.id]), entry.copy, accept_edge[entry.id]);
    $display("  descriptor data  %h", accepted_desc[entry.id]);
    $display("  expected %h", entry.word);
    $display("  actual   %h", actual);
    $display("  expected %s", word_fields(entry.word));
    $display("  actual   %s", word_fields(actual));
    $display("  differing word bytes (byte 0 = bits 511:504):%s", bytes);
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  task automatic clock_loop();
    while (clock_enable) begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output ready
  // --------------------------------------------------------------------------

  // Driven a tenth of a period after the falling edge, after the test thread
  task automatic ready_loop();
    logic ready;
    forever begin
      @(negedge clk);
      #(period_ns * 0.1);
      case (ready_mode)
        READY_HIGH:   ready = 1'b1;
        READY_LOW:    ready = 1'b0;
        READY_RANDOM: ready = ready_random.chance(ready_percent);
        READY_THIRD:  ready = (edge_count + 1 - ready_origin) % 3 == 2;
        default:      ready = !hdr_ready;
      endcase
      if (ready_low_edges.exists(edge_count + 1) || edge_count + 1 <= ready_low_until) ready = 1'b0;
      hdr_ready = ready;
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor and scoreboard
  // --------------------------------------------------------------------------

  // Sampled a tenth of a period before each rising edge
  task automatic monitor_loop();
    forever begin
      @(negedge clk);
      #(period_ns * 0.4);
      sample();
    end
  endtask

  function automatic void accept_descriptor();
    int id;
    id = accepted_desc.size();
    model.process(desc_data);
    accepted_desc.push_back(desc_data);
    accept_edge.push_back(edge_count);
    first_out_edge.push_back(-1);
    last_out_edge.push_back(-1);
    results.push_back(model.last);
    foreach (model.words[i]) expected.push_back('{word: model.words[i], id: id, copy: i});
    if (outcome_count.exists(outcome_name(model.last)))
      outcome_count[outcome_name(model.last)]++;
    else
      outcome_count[outcome_name(model.last)] = 1;
    desc_fire_edge = edge_count;
    last_id        = id;
    if (desc_data[191]) config_fire_edge = edge_count;
  endfunction

  function automatic void sample();
    bit settling;
    bit in_reset;
    longint since_rise;

    edge_count++;
    if (edge_count > RUN_LIMIT) fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));

    // Reset tracking
    if (rst_n !== 1'b1 && !reset_low) begin
      reset_low       = 1;
      reset_window    = 1;
      scan_window     = 0;
      reset_fall_edge = edge_count;
      hold_pending    = 0;
      expected.delete();
      model.reset();
    end else if (rst_n === 1'b1 && reset_low) begin
      reset_low       = 0;
      reset_rise_edge = edge_count;
    end

    // The synchronizer's second stage takes the fall at the second edge, so
    // the block is in reset from the cycle after it on. Transfers at the
    // first two edges are taken before the reset and lost without output.
    settling = reset_window && edge_count < reset_fall_edge + 2;
    if (!settling) checks_on = 1;
    if (!checks_on) return;

    // Scan shift
    if (scan_en === 1'b1 && !scan_window) begin
      scan_window  = 1;
      hold_pending = 0;
      shifts_done++;
      expected.delete();
      $display("shift %0d: scan_en rose for edge %0d, hdr_valid %b", shifts_done, edge_count, hdr_valid);
    end

    // Output levels
    if (!scan_window && $isunknown({hdr_valid, desc_ready, scan_out}))
      fail($sformatf("unknown value on a control output: hdr_valid %b desc_ready %b scan_out %b",
                     hdr_valid, desc_ready, scan_out));
    if (scan_en !== 1'b1 && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h with scan_en at 0", scan_out));

    // A shift leaves the state arbitrary, so the outputs mean nothing until
    // the next reset.
    if (scan_window) return;

    // Reset and table clear
    if (reset_window) begin
      in_reset = reset_low || edge_count <= reset_rise_edge + 1;
      if (!settling && in_reset && (hdr_valid || desc_ready))
        fail($sformatf("hdr_valid %b desc_ready %b while reset is asserted, in the cycle after edge %0d of the reset",
                       hdr_valid, desc_ready, edge_count - reset_fall_edge));
      if (!reset_low) begin
        since_rise = edge_count - reset_rise_edge;
        if (desc_ready) begin
          if (since_rise < CLEAR_CYCLES)
            fail($sformatf("desc_ready rose %0d cycles after rst_n, before a %0d-cycle table clear",
                           since_rise, CLEAR_CYCLES));
          reset_window    = 0;
          ready_rise_edge = edge_count;
          resets_done++;
          $display("reset %0d: desc_ready rose %0d cycles after rst_n", resets_done, since_rise);
        end else if (since_rise > READY_LIMIT) begin
          fail($sformatf("desc_ready still 0 %0d cycles after rst_n rose", since_rise));
        end
      end
    end

    // Output link
    if (hold_pending && !reset_window) begin
      if (hdr_valid !== 1'b1) fail("hdr_valid fell before its transfer");
      if (hdr_data !== held_data)
        fail($sformatf("hdr_data changed before its transfer\n  was %h\n  now %h", held_data, hdr_data));
    end
    if (!settling && hdr_valid === 1'b1) begin
      if (expected.size() == 0) begin
        $display("  word %h", hdr_data);
        $display("  word %s", word_fields(hdr_data));
        fail("output word with no descriptor left to cause it");
      end
      if (hdr_ready === 1'b1) begin
        expected_t entry;
        entry = expected.pop_front();
        if (hdr_data !== entry.word) begin
          report_mismatch(entry, hdr_data);
          fail($sformatf("output word %0d differs from the model", words_out));
        end
        if (first_out_edge[entry.id] < 0) first_out_edge[entry.id] = edge_count;
        last_out_edge[entry.id] = edge_count;
        hdr_fire_edge = edge_count;
        words_out++;
      end
    end
    hold_pending = !reset_window && hdr_valid === 1'b1 && hdr_ready !== 1'b1;
    held_data    = hdr_data;

    // Input link
    if (!reset_window && config_fire_edge == edge_count - 1 && desc_ready === 1'b1)
      fail("desc_ready 1 in the cycle after a configuration packet was accepted");
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      if (settling) begin
        lost_transfers++;
        desc_fire_edge = edge_count;
      end else begin
        if (reset_window)
          fail($sformatf("descriptor accepted during reset, at edge %0d of the reset",
                         edge_count - reset_fall_edge + 1));
        accept_descriptor();
      end
    end
    if (!reset_window && desc_ready !== 1'b1 && expected.size() != 0) desc_ready_low_busy++;

    // Progress watchdog
    input_wait  = (desc_valid === 1'b1 && desc_ready !== 1'b1) ? input_wait + 1 : 0;
    output_wait = (expected.size() != 0 && hdr_fire_edge != edge_count) ? output_wait + 1 : 0;
    if (input_wait > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: descriptor waiting %0d cycles for desc_ready", input_wait));
    if (output_wait > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: %0d words outstanding, none sent for %0d cycles",
                     expected.size(), output_wait));
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Offer one descriptor and hold it until its transfer
  task automatic send(logic [191:0] desc);
    desc_data  = desc;
    desc_valid = 1'b1;
    do @(negedge clk); while (desc_fire_edge != edge_count);
    desc_valid = 1'b0;
  endtask

  task automatic send_all(logic [191:0] descs [$]);
    foreach (descs[i]) send(descs[i]);
  endtask

  // Wait for every expected word and the given number of idle cycles after it
  task automatic quiesce(int idle = 4);
    desc_valid = 1'b0;
    do tick(); while (expected.size() != 0 || hdr_valid === 1'b1 || desc_ready !== 1'b1);
    tick(idle);
  endtask

  task automatic set_ready(ready_mode_e mode, int percent = 50);
    ready_mode    = mode;
    ready_percent = percent;
  endtask

  function automatic void forget_tables();
    domains.delete();
    entries.delete();
    occupied.delete();
    record_endpoints.delete();
  endfunction

  task automatic apply_reset(int low_cycles, bit offer, logic [191:0] desc);
    set_ready(READY_LOW);
    rst_n      = 1'b0;
    desc_valid = 1'b0;
    tick(low_cycles);
    rst_n = 1'b1;
    if (offer) begin
      send(desc);
    end else begin
      do tick(); while (reset_window);
    end
    forget_tables();
  endtask

  function automatic void expect_result(int id, outcome_e outcome, int value = -1);
    result_t r;
    r = results[id];
    if (r.outcome != outcome ||
        (value >= 0 && outcome == OUT_DROP && r.reason != value) ||
        (value >= 0 && outcome == OUT_FLOOD && r.copies != value) ||
        (value >= 0 && outcome == OUT_REPLY && r.status != value))
      fail($sformatf("stimulus check: descriptor %0d gave %s in the model, %0d/%0d intended",
                     id, outcome_name(r), outcome, value));
  endfunction

  // --------------------------------------------------------------------------
  // Table loading
  // --------------------------------------------------------------------------

  function automatic int location(int way, int bucket, int index);
    return way * 2048 + bucket * 2 + index;
  endfunction

  function automatic logic [15:0] next_tag();
    tag_counter++;
    return 16'(tag_counter * 40503);
  endfunction

  function automatic logic [31:0] next_handle();
    logic [63:0] value;
    handle_counter++;
    value = random.next();
    return {value[15:0], 16'(handle_counter)};
  endfunction

  task automatic config_op(int opcode, int table_code, int row, int index, logic [127:0] wdata);
    logic [63:0] reserved;
    reserved = random.next();
    send(config_desc(opcode, table_code, row, index, next_tag(), wdata, reserved[29:0]));
  endtask

  function automatic logic [191:0] config_op_desc(int opcode, int table_code, int row, int index,
                                                  logic [127:0] wdata);
    logic [63:0] reserved;
    reserved = random.next();
    return config_desc(opcode, table_code, row, index, next_tag(), wdata, reserved[29:0]);
  endfunction

  task automatic write_record(int endpoint, logic [511:0] record);
    for (int q = 0; q < 3; q++) config_op(OP_WRITE, TABLE_RECORD, random.range(0, 255), q, record[128 * q +: 128]);
    config_op(OP_WRITE, TABLE_RECORD, endpoint, 3, record[511:384]);
  endtask

  task automatic load_records(int endpoints [$]);
    foreach (endpoints[i]) begin
      if (random.chance(60)) write_record(endpoints[i], realistic_record(random, 8'(endpoints[i])));
      else                   write_record(endpoints[i], random_record(random));
      record_endpoints.push_back(endpoints[i]);
    end
  endtask

  function automatic logic [7:0] pick_endpoint();
    if (record_endpoints.size() != 0 && random.chance(85))
      return 8'(record_endpoints[random.range(0, record_endpoints.size() - 1)]);
    return 8'(random.range(0, 255));
  endfunction

  // Context row plus the list words that its flood reaches
  task automatic put_domain(int slot, logic [63:0] row, logic [7:0] listed [$],
                            output int domain);
    int base;
    int count;
    int words;
    base  = int'(row[32:24]);
    count = int'(row[23:16]);
    words = count > 2 ? (count - 2 + 7) / 8 : 0;
    for (int w = 0; w < words; w++) begin
      logic [63:0] list_word;
      for (int b = 0; b < 8; b++)
        list_word[8 * b +: 8] = 8 * w + b < listed.size() ? listed[8 * w + b] : pick_endpoint();
      config_op(OP_WRITE, TABLE_LIST, (base + w) % 512, 0, {64'h0, list_word});
    end
    config_op(OP_WRITE, TABLE_CONTEXT, slot, 0, {64'h0, row});
    domains.push_back('{slot: slot, vni: row[62:39], row: row});
    domain = domains.size() - 1;
  endtask

  task automatic add_domain(int slot, logic [23:0] vni, bit multi_enable, bit unknown_enable,
                            int base, int count, output int domain);
    logic [7:0] listed [$];
    put_domain(slot, context_data(vni, multi_enable, unknown_enable, base, count,
                                  pick_endpoint(), pick_endpoint()), listed, domain);
  endtask

  function automatic logic [23:0] fresh_vni();
    logic [63:0] value;
    value = random.next();
    return value[23:0];
  endfunction

  function automatic int fresh_slot();
    int slot;
    bit used;
    do begin
      slot = random.range(0, 1023);
      used = 0;
      foreach (domains[i]) if (domains[i].slot == slot) used = 1;
    end while (used);
    return slot;
  endfunction

  // Free slot in either bucket of a key, in random order; entry is -1 if all four are taken
  function automatic void claim_entry(int domain, logic [47:0] da, logic [7:0] endpoint,
                                      bit drop, output int entry, input int want_way = -1,
                                      input int want_index = -1);
    logic [71:0] key;
    int          way;
    int          bucket;
    int          index;
    int          start;
    key   = {domains[domain].vni, da};
    entry = -1;
    start = random.range(0, 3);
    for (int i = 0; i < 4 && entry < 0; i++) begin
      way    = ((start + i) % 4) / 2;
      index  = (start + i) % 2;
      bucket = way == 0 ? int'(hash_h0(key)) : int'(hash_h1(key));
      if ((want_way < 0 || want_way == way) && (want_index < 0 || want_index == index) &&
          !occupied.exists(location(way, bucket, index))) begin
        occupied[location(way, bucket, index)] = 1;
        entries.push_back('{domain: domain, vni: domains[domain].vni, da: da, way: way,
                            bucket: bucket, index: index, endpoint: endpoint, drop: drop});
        entry = entries.size() - 1;
      end
    end
  endfunction

  function automatic logic [119:0] entry_payload(int entry);
    return entry_data(entries[entry].vni, entries[entry].da, entries[entry].endpoint,
                      entries[entry].drop);
  endfunction

  // Normal write, with junk in the ignored check-bit field and index bit 175
  function automatic logic [191:0] entry_write_desc(int entry);
    logic [63:0] junk;
    junk = random.next();
    return config_op_desc(OP_WRITE, entries[entry].way, entries[entry].bucket,
                          {junk[0], 1'(entries[entry].index)},
                          {junk[15:8], entry_payload(entry)});
  endfunction

  function automatic logic [191:0] entry_read_desc(int entry, int other = 0);
    return config_op_desc(OP_READ, entries[entry].way, entries[entry].bucket,
                          entries[entry].index ^ other, '0);
  endfunction

  task automatic add_entry(int domain, logic [47:0] da, logic [7:0] endpoint, bit drop,
                           output int entry, input int want_way = -1, input int want_index = -1);
    claim_entry(domain, da, endpoint, drop, entry, want_way, want_index);
    if (entry >= 0) send(entry_write_desc(entry));
  endtask

  // Diagnostic write of an entry's codeword with the given bits inverted
  task automatic plant(int entry, logic [127:0] flips);
    config_op(OP_DIAG, entries[entry].way, entries[entry].bucket, entries[entry].index,
              secded_encode(entry_payload(entry)) ^ flips);
  endtask

  // Unicast address whose key falls in the given bucket of a way
  function automatic logic [47:0] da_for_bucket(logic [23:0] vni, int way, int bucket);
    logic [47:0] da;
    do da = unicast_mac(random);
    while ((way == 0 ? int'(hash_h0({vni, da})) : int'(hash_h1({vni, da}))) != bucket);
    return da;
  endfunction

  task automatic add_entries(int count, int drop_percent = 0);
    int entry;
    repeat (count) begin
      add_entry(random.range(0, domains.size() - 1), unicast_mac(random), pick_endpoint(),
                random.chance(drop_percent), entry);
    end
  endtask

  task automatic remove_entry(int entry);
    config_op(OP_WRITE, entries[entry].way, entries[entry].bucket, entries[entry].index, '0);
    occupied.delete(location(entries[entry].way, entries[entry].bucket, entries[entry].index));
    entries.delete(entry);
  endtask

  // --------------------------------------------------------------------------
  // Descriptor makers
  // --------------------------------------------------------------------------

  function automatic int pick_length();
    case (random.range(0, 9))
      0:       return 0;
      1:       return 16383;
      2:       return random.range(0, 63);
      default: return random.range(46, 9000);
    endcase
  endfunction

  function automatic logic [191:0] make_data(int domain, logic [47:0] da, int length = -1);
    logic [63:0] reserved;
    reserved = random.next();
    return data_desc(domains[domain].vni, domains[domain].slot, da, unicast_mac(random),
                     next_handle(), length < 0 ? pick_length() : length, reserved[14:0]);
  endfunction

  function automatic logic [191:0] make_hit(bit forward_only = 1);
    int entry;
    int tries;
    tries = 0;
    do begin
      entry = random.range(0, entries.size() - 1);
      tries++;
    end while (forward_only && entries[entry].drop && tries < 64);
    return make_data(entries[entry].domain, entries[entry].da);
  endfunction

  function automatic logic [191:0] make_entry_hit(int entry, int length = -1);
    return make_data(entries[entry].domain, entries[entry].da, length);
  endfunction

  function automatic logic [191:0] make_miss(int domain);
    return make_data(domain, unicast_mac(random));
  endfunction

  function automatic logic [191:0] make_multicast(int domain);
    return make_data(domain, random.chance(20) ? 48'hFFFF_FFFF_FFFF : multicast_mac(random));
  endfunction

  function automatic int domain_with_count(int low, int high);
    int found [$];
    foreach (domains[i])
      if (domains[i].row[23:16] >= low && domains[i].row[23:16] <= high) found.push_back(i);
    if (found.size() == 0) return -1;
    return found[random.range(0, found.size() - 1)];
  endfunction

  function automatic logic [191:0] make_flood(int low = 1, int high = 255);
    int domain;
    domain = domain_with_count(low, high);
    if (domain < 0) domain = random.range(0, domains.size() - 1);
    return random.chance(50) ? make_multicast(domain) : make_miss(domain);
  endfunction

  // Random mix of traffic, weights in percent: hit, flood, drop kind, configuration read
  function automatic logic [191:0] make_mixed(int hit_pct, int flood_pct, int drop_pct);
    int choice;
    choice = random.range(0, 99);
    if (choice < hit_pct) return make_hit();
    choice -= hit_pct;
    if (choice < flood_pct) return make_flood();
    choice -= flood_pct;
    if (choice < drop_pct) begin
      case (random.range(0, 2))
        0:       return make_hit(0);
        1:       return data_desc(fresh_vni(), random.range(0, 1023), unicast_mac(random),
                                  unicast_mac(random), next_handle(), pick_length());
        default: return data_desc(fresh_vni(), domains[random.range(0, domains.size() - 1)].slot,
                                  unicast_mac(random), unicast_mac(random), next_handle(),
                                  pick_length());
      endcase
    end
    return config_op_desc(OP_READ, random.range(0, 5), random.range(0, 255), random.range(0, 3),
                          random.bits128());
  endfunction

  // Context, list and record tables plus cuckoo entries for a run
  task automatic standard_setup(int record_count, int counts [$], int entry_count,
                                int drop_percent = 0);
    int endpoints [$];
    int domain;
    endpoints = '{0, 255};
    while (endpoints.size() < record_count) endpoints.push_back(random.range(1, 254));
    load_records(endpoints);
    foreach (counts[i]) begin
      int slot;
      slot = i == 0 ? 0 : i == 1 ? 1023 : fresh_slot();
      add_domain(slot, fresh_vni(), 1, 1, random.range(0, 511), counts[i], domain);
    end
    add_entries(entry_count, drop_percent);
  endtask

  // Unicast hits whose buckets mostly change bank from one lookup to the next
  function automatic void push_bank_stream(int count);
    int previous;
    int entry;
    int tries;
    previous = random.range(0, entries.size() - 1);
    for (int i = 0; i < count; i++) begin
      tries = 0;
      case (random.range(0, 9))
        0: entry = previous;
        1, 2: begin
          do begin
            entry = random.range(0, entries.size() - 1);
            tries++;
          end while (tries < 50 && (entries[entry].drop || entry == previous ||
                     hash_h0({entries[entry].vni, entries[entry].da}) >> 8 !=
                     hash_h0({entries[previous].vni, entries[previous].da}) >> 8));
        end
        default: begin
          do begin
            entry = random.range(0, entries.size() - 1);
            tries++;
          end while (tries < 50 && (entries[entry].drop ||
                     hash_h0({entries[entry].vni, entries[entry].da}) >> 8 ==
                     hash_h0({entries[previous].vni, entries[previous].da}) >> 8));
        end
      endcase
      stream.push_back(make_entry_hit(entry));
      previous = entry;
    end
  endfunction

  // One-cycle stalls of hdr_ready with 1 to max_gap ready cycles between them
  function automatic void schedule_pulses(longint start, int length, int max_gap);
    longint at;
    at = start;
    while (at < start + length) begin
      ready_low_edges[at] = 1;
      at += 1 + random.range(1, max_gap);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int  first;
    int  domain;
    int  entry;
    real rate;

    standard_setup(12, '{3, 4, 10, 2}, 48, 5);
    quiesce();

    // Lookup rate over a stream of unicast hits
    stream.delete();
    repeat (256) stream.push_back(make_hit());
    send_all(stream);
    first = last_id - 255;
    for (int id = first; id <= last_id; id++) expect_result(id, OUT_FORWARD);
    rate = 100.0 * 256.0 / real'(accept_edge[last_id] - accept_edge[first] + 1);
    $display("FIGURE lookup_rate_pct %0.1f", rate);
    quiesce();

    // Copy rate while floods are pending
    domain = domain_with_count(10, 10);
    stream.delete();
    repeat (16) stream.push_back(make_multicast(domain));
    send_all(stream);
    first = last_id - 15;
    quiesce();
    for (int id = first; id <= last_id; id++) expect_result(id, OUT_FLOOD, 10);
    rate = 100.0 * 160.0 / real'(last_out_edge[last_id] - first_out_edge[first] + 1);
    $display("FIGURE copy_rate_pct %0.1f", rate);

    // Steady mix for activity
    set_ready(READY_RANDOM, 92);
    for (int i = 0; i < 1200; i++) begin
      if (random.chance(3)) tick(random.range(1, 3));
      if (random.chance(2))
        add_entry(random.range(0, domains.size() - 1), unicast_mac(random), pick_endpoint(), 0,
                  entry);
      else
        send(make_mixed(72, 20, 5));
    end
    set_ready(READY_HIGH);
  endtask

  // --------------------------------------------------------------------------
  // Test: latency
  // --------------------------------------------------------------------------

  int latency_worst;

  task automatic measure(string name, logic [191:0] desc, outcome_e outcome, int value = -1);
    int id;
    int latency;
    quiesce(4);
    send(desc);
    id = last_id;
    quiesce(0);
    expect_result(id, outcome, value);
    latency = int'(first_out_edge[id] - accept_edge[id]);
    $display("latency %3d  %-34s %s", latency, name, outcome_name(results[id]));
    if (outcome != OUT_REPLY && latency != LATENCY_DATA)
      fail($sformatf("data descriptor '%s' gave its first word after %0d cycles, not %0d",
                     name, latency, LATENCY_DATA));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("descriptor '%s' gave its first word after %0d cycles, over %0d",
                     name, latency, LATENCY_LIMIT));
    if (latency > latency_worst) latency_worst = latency;
  endtask

  task automatic run_latency();
    int d_main;
    int d_off;
    int d_empty;
    int d_one;
    int d_two;
    int d_ten;
    int e_forward;
    int e_way1;
    int e_drop;
    int e_corrected;
    int e_broken;
    int row;
    int index;

    load_records('{0, 255, 9, 77});
    add_domain(0, fresh_vni(), 1, 1, 100, 3, d_main);
    add_domain(1023, fresh_vni(), 0, 0, 0, 4, d_off);
    add_domain(fresh_slot(), fresh_vni(), 1, 1, 0, 0, d_empty);
    add_domain(fresh_slot(), fresh_vni(), 1, 1, 0, 1, d_one);
    add_domain(fresh_slot(), fresh_vni(), 1, 1, 0, 2, d_two);
    add_domain(fresh_slot(), fresh_vni(), 1, 1, 510, 10, d_ten);
    add_entry(d_main, unicast_mac(random), 8'd9, 0, e_forward, 0, 0);
    add_entry(d_main, unicast_mac(random), 8'd255, 0, e_way1, 1, 1);
    add_entry(d_main, unicast_mac(random), 8'd77, 1, e_drop);
    add_entry(d_main, unicast_mac(random), 8'd0, 0, e_corrected);
    add_entry(d_main, unicast_mac(random), 8'd0, 0, e_broken);
    plant(e_corrected, 128'h1 << 30);
    plant(e_broken, (128'h1 << 30) | (128'h1 << 90));
    latency_worst = 0;

    // Data descriptors
    measure("forward, way 0 slot 0", make_entry_hit(e_forward), OUT_FORWARD);
    measure("forward, way 1 slot 1", make_entry_hit(e_way1), OUT_FORWARD);
    measure("forward, corrected entry", make_entry_hit(e_corrected), OUT_FORWARD);
    measure("entry with drop action", make_entry_hit(e_drop), OUT_DROP, 3);
    measure("uncorrectable entry, flood", make_entry_hit(e_broken), OUT_FLOOD, 3);
    measure("unknown unicast, flood of 1", make_miss(d_one), OUT_FLOOD, 1);
    measure("multicast, flood of 2", make_multicast(d_two), OUT_FLOOD, 2);
    measure("unknown unicast, flood of 3", make_miss(d_main), OUT_FLOOD, 3);
    measure("multicast, flood of 10", make_multicast(d_ten), OUT_FLOOD, 10);
    measure("broadcast", make_data(d_main, 48'hFFFF_FFFF_FFFF), OUT_FLOOD, 3);
    measure("invalid context", data_desc(fresh_vni(), fresh_slot(), unicast_mac(random),
            unicast_mac(random), next_handle(), 64), OUT_DROP, 1);
    measure("context VNI differs", data_desc(domains[d_main].vni ^ 24'h1, 0,
            unicast_mac(random), unicast_mac(random), next_handle(), 64), OUT_DROP, 2);
    measure("multicast, flood disabled", make_multicast(d_off), OUT_DROP, 4);
    measure("unknown unicast, flood disabled", make_miss(d_off), OUT_DROP, 4);
    measure("multicast, empty list", make_multicast(d_empty), OUT_DROP, 5);
    measure("unknown unicast, empty list", make_miss(d_empty), OUT_DROP, 5);

    // Every table and opcode
    for (int table_code = 0; table_code < 8; table_code++) begin
      for (int opcode = 0; opcode < 4; opcode++) begin
        int status;
        row    = table_code == TABLE_CONTEXT ? fresh_slot() : random.range(0, 255);
        index  = table_code == TABLE_RECORD && opcode == OP_WRITE ? 3 : random.range(0, 3);
        status = table_code >= 6 ? STATUS_BAD_TABLE :
                 opcode == 3 || (opcode == OP_DIAG && table_code > 1) ? STATUS_BAD_OPCODE :
                 STATUS_OK;
        measure($sformatf("table %0d opcode %0d", table_code, opcode),
                config_op_desc(opcode, table_code, row, index, random.bits128()), OUT_REPLY,
                status);
      end
    end
    measure("record quarter 1 write", config_op_desc(OP_WRITE, TABLE_RECORD, 3, 1,
            random.bits128()), OUT_REPLY, STATUS_OK);
    measure("list row 600 read", config_op_desc(OP_READ, TABLE_LIST, 600, 0, '0), OUT_REPLY,
            STATUS_BAD_ADDRESS);
    measure("list row 512 write", config_op_desc(OP_WRITE, TABLE_LIST, 512, 0,
            random.bits128()), OUT_REPLY, STATUS_BAD_ADDRESS);
    measure("record row 256 read", config_op_desc(OP_READ, TABLE_RECORD, 256, 2, '0), OUT_REPLY,
            STATUS_BAD_ADDRESS);
    measure("record row 900 quarter 3 write", config_op_desc(OP_WRITE, TABLE_RECORD, 900, 3,
            random.bits128()), OUT_REPLY, STATUS_BAD_ADDRESS);

    // A configuration packet right behind a data descriptor waits at the
    // input until the lookup pipeline is empty.
    for (int table_code = 0; table_code < 6; table_code++) begin
      int first;
      int gap;
      quiesce(4);
      send(make_entry_hit(e_forward));
      first = last_id;
      send(config_op_desc(OP_READ, table_code, random.range(0, 255), 0, '0));
      quiesce(0);
      gap = int'(first_out_edge[last_id] - first_out_edge[first]);
      $display("configuration behind data, table %0d: reply %0d cycles after the data word",
               table_code, gap);
      if (gap < CONFIG_BEHIND_DATA)
        fail($sformatf("configuration reply only %0d cycles after the data word ahead, under %0d",
                       gap, CONFIG_BEHIND_DATA));
    end

    $display("FIGURE latency_cycles %0d", latency_worst);
  endtask

  // --------------------------------------------------------------------------
  // Test: backpressure
  // --------------------------------------------------------------------------

  task automatic check_gapless(int first, int count, int words, string what);
    longint span;
    span = last_out_edge[last_id] - first_out_edge[first] + 1;
    if (accept_edge[last_id] - accept_edge[first] + 1 != count && words == count)
      fail($sformatf("%s: %0d descriptors took %0d cycles to accept with hdr_ready high",
                     what, count, accept_edge[last_id] - accept_edge[first] + 1));
    if (span != words)
      fail($sformatf("%s: %0d words took %0d cycles with hdr_ready high", what, words, span));
  endtask

  task automatic run_backpressure();
    int     first;
    int     words;
    int     domain;
    int     busy_before;
    longint due;

    standard_setup(8, '{3, 4, 10, 3}, 40);
    quiesce();

    // Random and toggling hdr_ready under mixed traffic
    set_ready(READY_RANDOM, 50);
    repeat (250) send(make_mixed(60, 40, 0));
    set_ready(READY_TOGGLE);
    repeat (200) send(make_mixed(60, 40, 0));
    set_ready(READY_RANDOM, 25);
    repeat (80) send(make_mixed(50, 50, 0));
    set_ready(READY_HIGH);
    quiesce();

    // Egress stalled until the replicate queue fills, then one-cycle stalls
    busy_before     = desc_ready_low_busy;
    ready_low_until = edge_count + 60;
    schedule_pulses(edge_count + 61, 500, 6);
    repeat (40) send(make_flood(3, 10));
    stream.delete();
    push_bank_stream(200);
    send_all(stream);
    quiesce();
    $display("desc_ready low for %0d cycles with words outstanding", desc_ready_low_busy - busy_before);

    ready_low_until = edge_count + 40;
    set_ready(READY_TOGGLE);
    repeat (30) send(make_flood(3, 4));
    stream.delete();
    push_bank_stream(100);
    send_all(stream);
    set_ready(READY_HIGH);
    quiesce();

    // Three words due in consecutive cycles, hdr_ready low for one of them
    for (int low = 0; low < 3; low++) begin
      for (int variant = 0; variant < 3; variant++) begin
        quiesce(4);
        due = edge_count + 1 + LATENCY_DATA;
        ready_low_edges[due + low] = 1;
        stream.delete();
        case (variant)
          0: push_bank_stream(3);
          1: stream.push_back(make_multicast(domain_with_count(3, 3)));
          default: push_bank_stream(12);
        endcase
        send_all(stream);
        if (accept_edge[last_id - stream.size() + 1] + LATENCY_DATA != due)
          $display("note: stall case %0d/%0d accepted later than planned", low, variant);
      end
    end
    quiesce();

    // Full rate with hdr_ready high
    stream.delete();
    push_bank_stream(100);
    send_all(stream);
    first = last_id - 99;
    quiesce();
    check_gapless(first, 100, 100, "unicast stream");

    domain = domain_with_count(10, 10);
    stream.delete();
    repeat (8) stream.push_back(make_multicast(domain));
    send_all(stream);
    first = last_id - 7;
    quiesce();
    check_gapless(first, 8, 80, "floods of 10");

    stream.delete();
    repeat (12) stream.push_back(make_multicast(domain_with_count(3, 4)));
    send_all(stream);
    first = last_id - 11;
    quiesce();
    words = 0;
    for (int id = first; id <= last_id; id++) words += results[id].copies;
    check_gapless(first, 12, words, "floods of 3 and 4");
  endtask

  // --------------------------------------------------------------------------
  // Test: configuration
  // --------------------------------------------------------------------------

  // Configuration packet followed by a data descriptor, both in the stream
  function automatic void push_pair(logic [191:0] packet);
    stream.push_back(packet);
    stream.push_back(make_mixed(55, 30, 15));
  endfunction

  task automatic run_configuration();
    int           d_main;
    int           d_new;
    int           slot;
    int           entry;
    int           moved;
    int           endpoint;
    int           first;
    logic [23:0]  vni;
    logic [63:0]  row;
    logic [511:0] record;
    int           bad_rows [3];

    bad_rows = '{512, 700, 1023};
    standard_setup(6, '{3, 5}, 20);
    d_main = 0;
    quiesce();

    // Context and list: data before and after each write
    slot = fresh_slot();
    vni  = fresh_vni();
    row  = context_data(vni, 1, 1, 40, 3, 8'd0, 8'd255);
    stream.delete();
    stream.push_back(data_desc(vni, slot, unicast_mac(random), unicast_mac(random), next_handle(), 100));
    push_pair(config_op_desc(OP_READ, TABLE_CONTEXT, slot, 0, '0));
    push_pair(config_op_desc(OP_WRITE, TABLE_LIST, 40, 0, random.bits128()));
    stream.push_back(config_op_desc(OP_WRITE, TABLE_CONTEXT, slot, 0, {random.next(), row}));
    stream.push_back(data_desc(vni, slot, unicast_mac(random), unicast_mac(random), next_handle(), 100));
    push_pair(config_op_desc(OP_READ, TABLE_CONTEXT, slot, 0, '0));
    push_pair(config_op_desc(OP_READ, TABLE_LIST, 40, 0, '0));
    stream.push_back(config_op_desc(OP_WRITE, TABLE_LIST, 40, 0, random.bits128()));
    stream.push_back(data_desc(vni, slot, multicast_mac(random), unicast_mac(random), next_handle(), 0));
    push_pair(config_op_desc(OP_READ, TABLE_LIST, 40, 0, '0));
    send_all(stream);
    first = last_id - stream.size() + 1;
    expect_result(first, OUT_DROP, 1);
    expect_result(first + 6, OUT_FLOOD, 3);
    expect_result(first + 12, OUT_FLOOD, 3);
    domains.push_back('{slot: slot, vni: vni, row: row});
    d_new = domains.size() - 1;

    // Cuckoo ways: write, raw read, diagnostic write of the other slot, lookups between
    for (int way = 0; way < 2; way++) begin
      logic [47:0] da;
      int          bucket;
      do begin
        da     = unicast_mac(random);
        bucket = way == 0 ? int'(hash_h0({vni, da})) : int'(hash_h1({vni, da}));
      end while (occupied.exists(location(way, bucket, 0)) ||
                 occupied.exists(location(way, bucket, 1)));
      claim_entry(d_new, da, 8'(record_endpoints[1]), 0, entry, way, 0);
      stream.delete();
      stream.push_back(make_entry_hit(entry));
      stream.push_back(entry_write_desc(entry));
      stream.push_back(make_entry_hit(entry));
      push_pair(entry_read_desc(entry));
      push_pair(entry_read_desc(entry, 1));
      push_pair(config_op_desc(OP_DIAG, way, entries[entry].bucket, 1 - entries[entry].index,
                secded_encode(entry_data(vni, unicast_mac(random), 8'(random.range(0, 255)), 0))));
      push_pair(entry_read_desc(entry, 1));
      push_pair(entry_read_desc(entry));
      stream.push_back(make_entry_hit(entry));
      send_all(stream);
      first = last_id - stream.size() + 1;
      expect_result(first, OUT_FLOOD, 3);
      expect_result(first + 2, OUT_FORWARD);
      expect_result(last_id, OUT_FORWARD);
      occupied[location(way, entries[entry].bucket, 1 - entries[entry].index)] = 1;
    end

    // Records: quarters, read back, a bad quarter 3 write keeps the staging
    endpoint = 8'(record_endpoints[2]);
    record   = random_record(random);
    stream.delete();
    for (int q = 0; q < 3; q++)
      push_pair(config_op_desc(OP_WRITE, TABLE_RECORD, random.range(0, 255), q, record[128 * q +: 128]));
    push_pair(config_op_desc(OP_WRITE, TABLE_RECORD, 300, 3, random.bits128()));
    push_pair(config_op_desc(OP_WRITE, TABLE_RECORD, endpoint, 3, record[511:384]));
    for (int q = 0; q < 4; q++) push_pair(config_op_desc(OP_READ, TABLE_RECORD, endpoint, q, '0));
    push_pair(config_op_desc(OP_WRITE, TABLE_RECORD, 255, 3, random.bits128()));
    for (int q = 0; q < 4; q++) push_pair(config_op_desc(OP_READ, TABLE_RECORD, 255, q, '0));
    send_all(stream);

    // Error counters seen through the status table
    add_entry(d_main, unicast_mac(random), pick_endpoint(), 0, entry);
    stream.delete();
    stream.push_back(config_op_desc(OP_DIAG, entries[entry].way, entries[entry].bucket,
                     entries[entry].index, secded_encode(entry_payload(entry)) ^ (128'h1 << 77)));
    repeat (3) stream.push_back(make_entry_hit(entry));
    push_pair(config_op_desc(OP_READ, TABLE_STATUS, 0, 0, '0));
    push_pair(config_op_desc(OP_READ, TABLE_STATUS, 1023, 3, '0));
    stream.push_back(config_op_desc(OP_WRITE, TABLE_STATUS, 0, 0, random.bits128()));
    stream.push_back(config_op_desc(OP_READ, TABLE_STATUS, 0, 0, '0));
    stream.push_back(make_entry_hit(entry));
    push_pair(config_op_desc(OP_READ, TABLE_STATUS, 0, 0, '0));
    send_all(stream);

    // Status codes and their precedence
    stream.delete();
    for (int table_code = 6; table_code < 8; table_code++)
      for (int opcode = 0; opcode < 4; opcode++)
        push_pair(config_op_desc(opcode, table_code, random.range(0, 1023), random.range(0, 3),
                                 random.bits128()));
    for (int table_code = 0; table_code < 6; table_code++) begin
      push_pair(config_op_desc(3, table_code, random.range(0, 1023), random.range(0, 3),
                               random.bits128()));
      if (table_code > 1)
        push_pair(config_op_desc(OP_DIAG, table_code, random.range(0, 1023), random.range(0, 3),
                                 random.bits128()));
    end
    foreach (bad_rows[i]) begin
      push_pair(config_op_desc(OP_READ, TABLE_LIST, bad_rows[i], 0, '0));
      push_pair(config_op_desc(OP_WRITE, TABLE_LIST, bad_rows[i], 0, random.bits128()));
    end
    push_pair(config_op_desc(OP_READ, TABLE_RECORD, 256, 0, '0));
    push_pair(config_op_desc(OP_READ, TABLE_RECORD, 1023, 3, '0));
    push_pair(config_op_desc(OP_WRITE, TABLE_RECORD, 511, 3, random.bits128()));
    push_pair(config_op_desc(3, TABLE_LIST, 600, 0, '0));
    push_pair(config_op_desc(OP_DIAG, TABLE_RECORD, 300, 3, '0));
    push_pair(config_op_desc(OP_READ, TABLE_LIST, 511, 0, '0));
    push_pair(config_op_desc(OP_READ, TABLE_RECORD, 255, 3, '0));
    // Packets back to back
    repeat (6) stream.push_back(config_op_desc(OP_READ, random.range(0, 5), random.range(0, 255),
                                               random.range(0, 3), '0));
    send_all(stream);

    // Cuckoo relocation: other bucket first, then removal, lookups throughout
    for (int i = 0, done = 0; i < entries.size() && done < 4; i++) begin
      int          way;
      int          bucket;
      int          index;
      logic [71:0] key;
      if (entries[i].drop) continue;
      key    = {entries[i].vni, entries[i].da};
      way    = 1 - entries[i].way;
      bucket = way == 0 ? int'(hash_h0(key)) : int'(hash_h1(key));
      index  = occupied.exists(location(way, bucket, 0)) ? 1 : 0;
      if (occupied.exists(location(way, bucket, index))) continue;
      moved = i;
      stream.delete();
      repeat (2) stream.push_back(make_entry_hit(moved));
      stream.push_back(config_op_desc(OP_WRITE, way, bucket, index, {8'h0, entry_payload(moved)}));
      repeat (2) stream.push_back(make_entry_hit(moved));
      stream.push_back(config_op_desc(OP_WRITE, entries[moved].way, entries[moved].bucket,
                                      entries[moved].index, '0));
      repeat (2) stream.push_back(make_entry_hit(moved));
      send_all(stream);
      for (int id = last_id - 7; id <= last_id; id++)
        if (results[id].outcome != OUT_REPLY) expect_result(id, OUT_FORWARD);
      occupied.delete(location(entries[moved].way, entries[moved].bucket, entries[moved].index));
      occupied[location(way, bucket, index)] = 1;
      entries[moved].way    = way;
      entries[moved].bucket = bucket;
      entries[moved].index  = index;
      done++;
    end

    // Cuckoo chain: a new key takes the slot that a relocated key leaves
    for (int i = 0; i < entries.size(); i++) begin
      int          way;
      int          bucket;
      int          index;
      int          newcomer;
      logic [71:0] key;
      if (entries[i].drop || entries[i].domain != d_main) continue;
      key    = {entries[i].vni, entries[i].da};
      way    = 1 - entries[i].way;
      bucket = way == 0 ? int'(hash_h0(key)) : int'(hash_h1(key));
      index  = occupied.exists(location(way, bucket, 0)) ? 1 : 0;
      if (occupied.exists(location(way, bucket, index))) continue;
      moved = i;
      entries.push_back('{domain: d_main, vni: entries[moved].vni,
                          da: da_for_bucket(entries[moved].vni, entries[moved].way, entries[moved].bucket),
                          way: entries[moved].way, bucket: entries[moved].bucket,
                          index: entries[moved].index, endpoint: pick_endpoint(), drop: 0});
      newcomer = entries.size() - 1;
      stream.delete();
      stream.push_back(make_entry_hit(newcomer));
      stream.push_back(config_op_desc(OP_WRITE, way, bucket, index, {8'h0, entry_payload(moved)}));
      stream.push_back(make_entry_hit(moved));
      stream.push_back(entry_write_desc(newcomer));
      stream.push_back(make_entry_hit(moved));
      stream.push_back(make_entry_hit(newcomer));
      stream.push_back(make_entry_hit(moved));
      send_all(stream);
      first = last_id - 6;
      expect_result(first, OUT_FLOOD);
      expect_result(first + 2, OUT_FORWARD);
      expect_result(first + 4, OUT_FORWARD);
      expect_result(first + 5, OUT_FORWARD);
      expect_result(first + 6, OUT_FORWARD);
      occupied[location(way, bucket, index)] = 1;
      entries[moved].way    = way;
      entries[moved].bucket = bucket;
      entries[moved].index  = index;
      break;
    end

    // Record quarters with lookups of the endpoint between them
    for (int i = 0; i < entries.size(); i++) begin
      if (entries[i].drop) continue;
      entry  = i;
      record = random_record(random);
      stream.delete();
      stream.push_back(make_entry_hit(entry));
      for (int q = 0; q < 3; q++) begin
        stream.push_back(config_op_desc(OP_WRITE, TABLE_RECORD, random.range(0, 255), q,
                                        record[128 * q +: 128]));
        stream.push_back(make_entry_hit(entry));
      end
      stream.push_back(config_op_desc(OP_WRITE, TABLE_RECORD, entries[entry].endpoint, 3,
                                      record[511:384]));
      repeat (2) stream.push_back(make_entry_hit(entry));
      send_all(stream);
      for (int id = last_id - 9; id <= last_id; id++)
        if (results[id].outcome != OUT_REPLY) expect_result(id, OUT_FORWARD);
      break;
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: ecc
  // --------------------------------------------------------------------------

  task automatic status_check_and_clear();
    config_op(OP_READ, TABLE_STATUS, 0, 0, '0);
    config_op(OP_WRITE, TABLE_STATUS, 0, 0, random.bits128());
    config_op(OP_READ, TABLE_STATUS, 0, 0, '0);
    if (model.corrected_count != 0 || model.uncorrectable_count != 0)
      fail("stimulus check: error counters not cleared in the model");
  endtask

  task automatic hits(int entry, int count, outcome_e outcome, int value = -1);
    repeat (count) begin
      send(make_entry_hit(entry));
      expect_result(last_id, outcome, value);
    end
  endtask

  // Entries in both slots of one way-0 bucket, whose other slots are all free
  task automatic bucket_pair(int domain, output int first, output int second);
    logic [47:0] da;
    int          bucket;
    do begin
      da     = unicast_mac(random);
      bucket = int'(hash_h0({domains[domain].vni, da}));
    end while (occupied.exists(location(0, bucket, 0)) || occupied.exists(location(0, bucket, 1)));
    claim_entry(domain, da, pick_endpoint(), 0, first, 0, 0);
    claim_entry(domain, da_for_bucket(domains[domain].vni, 0, bucket), pick_endpoint(), 0,
                second, 0, 1);
  endtask

  task automatic run_ecc();
    int           d_main;
    int           e [8];
    int           first;
    int           second;
    logic [127:0] planted;
    logic [119:0] invalid;

    standard_setup(6, '{3}, 0);
    d_main = 0;
    for (int i = 0; i < 8; i++)
      do add_entry(d_main, unicast_mac(random), pick_endpoint(), 0, e[i], i % 2, (i / 2) % 2);
      while (e[i] < 0);
    quiesce();

    // Single-bit errors: key bit, check bit, overall parity, valid bit, reserved bit
    plant(e[0], 128'h1 << 5);
    plant(e[1], 128'h1 << 122);
    plant(e[2], 128'h1 << 127);
    plant(e[3], 128'h1 << 81);
    plant(e[4], 128'h1 << 100);
    for (int i = 0; i < 5; i++) hits(e[i], 2, OUT_FORWARD);
    if (model.corrected_count < 10) fail("stimulus check: single-bit errors not counted in the model");
    status_check_and_clear();

    // Invalid entry with a single-bit error: counted, never matched
    invalid = entry_payload(e[5]);
    invalid[81] = 1'b0;
    config_op(OP_DIAG, entries[e[5]].way, entries[e[5]].bucket, entries[e[5]].index,
              secded_encode(invalid) ^ (128'h1 << 40));
    hits(e[5], 2, OUT_FLOOD, 3);

    // Double-bit errors: data bits, two check bits
    plant(e[6], (128'h1 << 5) | (128'h1 << 60));
    plant(e[7], (128'h1 << 120) | (128'h1 << 127));
    hits(e[6], 2, OUT_FLOOD, 3);
    hits(e[7], 1, OUT_FLOOD, 3);
    if (model.uncorrectable_count < 3) fail("stimulus check: double-bit errors not counted in the model");
    status_check_and_clear();

    // Double-bit error in slot 0 stays visible after a write to slot 1
    bucket_pair(d_main, first, second);
    planted = secded_encode(entry_payload(first)) ^ (128'h1 << 17) ^ (128'h1 << 90);
    config_op(OP_DIAG, 0, entries[first].bucket, 0, planted);
    send(entry_write_desc(second));
    send(entry_read_desc(first));
    if (model.cuckoo[0][entries[first].bucket][0] != planted)
      fail("stimulus check: model did not keep the uncorrectable slot bit for bit");
    hits(first, 2, OUT_FLOOD, 3);
    hits(second, 2, OUT_FORWARD);
    send(entry_read_desc(first));
    status_check_and_clear();

    // Single-bit error in slot 0 is rewritten clean by a write to slot 1
    bucket_pair(d_main, first, second);
    config_op(OP_DIAG, 0, entries[first].bucket, 0,
              secded_encode(entry_payload(first)) ^ (128'h1 << 64));
    hits(first, 1, OUT_FORWARD);
    send(entry_write_desc(second));
    send(entry_read_desc(first));
    if (model.cuckoo[0][entries[first].bucket][0] != secded_encode(entry_payload(first)))
      fail("stimulus check: model did not rewrite the corrected slot");
    hits(first, 2, OUT_FORWARD);
    hits(second, 1, OUT_FORWARD);
    status_check_and_clear();

    // Diagnostic write to slot 1 while slot 0 holds an error
    bucket_pair(d_main, first, second);
    config_op(OP_DIAG, 0, entries[first].bucket, 0,
              secded_encode(entry_payload(first)) ^ (128'h1 << 126));
    config_op(OP_DIAG, 0, entries[first].bucket, 1,
              secded_encode(entry_payload(second)) ^ (128'h1 << 3) ^ (128'h1 << 4));
    send(entry_read_desc(first));
    send(entry_read_desc(second));
    hits(first, 1, OUT_FORWARD);
    hits(second, 1, OUT_FLOOD, 3);

    // Triple-bit error, miscorrected as the syndrome table says
    plant(e[0], (128'h1 << 3) | (128'h1 << 40) | (128'h1 << 99));
    hits(e[0], 2, OUT_FLOOD, 3);
    plant(e[1], (128'h1 << 10) | (128'h1 << 11) | (128'h1 << 12));
    send(make_entry_hit(e[1]));

    // Repaired entries, raw reads of every planted slot
    plant(e[6], '0);
    hits(e[6], 1, OUT_FORWARD);
    for (int i = 0; i < 8; i++) send(entry_read_desc(e[i]));
    status_check_and_clear();
  endtask

  // --------------------------------------------------------------------------
  // Test: sweep
  // --------------------------------------------------------------------------

  // Macro rows that tell every address bit apart: all zeros, all ones, and
  // one bit set or clear.
  function automatic void sweep_rows(ref int rows [$]);
    rows = '{0, 255};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rows.push_back(1 << bit_index);
      rows.push_back(255 ^ (1 << bit_index));
    end
  endfunction

  // Two entries in both slots of one bucket of the given way
  task automatic way_pair(int domain, int way, output int first, output int second);
    logic [47:0] da;
    logic [71:0] key;
    int          bucket;
    do begin
      da     = unicast_mac(random);
      key    = {domains[domain].vni, da};
      bucket = way == 0 ? int'(hash_h0(key)) : int'(hash_h1(key));
    end while (occupied.exists(location(way, bucket, 0)) || occupied.exists(location(way, bucket, 1)));
    claim_entry(domain, da, pick_endpoint(), 0, first, way, 0);
    claim_entry(domain, da_for_bucket(domains[domain].vni, way, bucket), pick_endpoint(), 0,
                second, way, 1);
    send(entry_write_desc(first));
    send(entry_write_desc(second));
  endtask

  task automatic run_sweep();
    int           rows [$];
    int           d_main;
    int           pair [2][2];
    int           target;
    int           other;

    // Address walk: distinct data to every walk row of every macro first,
    // then every row read back, so that two rows sharing a macro row show.
    sweep_rows(rows);
    for (int bank = 0; bank < 4; bank++) begin
      foreach (rows[i]) begin
        config_op(OP_DIAG, TABLE_WAY0, bank * 256 + rows[i], random.range(0, 1), random.bits128());
        config_op(OP_DIAG, TABLE_WAY1, bank * 256 + rows[i], random.range(0, 1), random.bits128());
        config_op(OP_WRITE, TABLE_CONTEXT, bank * 256 + rows[i], 0, random.bits128());
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      foreach (rows[i]) config_op(OP_WRITE, TABLE_LIST, bank * 256 + rows[i], 0, random.bits128());
    end
    foreach (rows[i]) write_record(rows[i], random_record(random));
    for (int bank = 0; bank < 4; bank++) begin
      foreach (rows[i]) begin
        for (int index = 0; index < 2; index++) begin
          config_op(OP_READ, TABLE_WAY0, bank * 256 + rows[i], index, '0);
          config_op(OP_READ, TABLE_WAY1, bank * 256 + rows[i], index, '0);
        end
        config_op(OP_READ, TABLE_CONTEXT, bank * 256 + rows[i], 0, '0);
        config_op(OP_READ, TABLE_RECORD, rows[i], bank, '0);
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      foreach (rows[i]) config_op(OP_READ, TABLE_LIST, bank * 256 + rows[i], 0, '0);
    end
    quiesce();

    // Fresh tables for the error sweeps
    apply_reset(4, 0, '0);
    set_ready(READY_HIGH);
    standard_setup(6, '{3}, 0);
    d_main = 0;
    for (int way = 0; way < 2; way++) way_pair(d_main, way, pair[way][0], pair[way][1]);
    quiesce();

    // Every single-bit error in every slot of both ways is corrected on lookup
    for (int way = 0; way < 2; way++) begin
      for (int index = 0; index < 2; index++) begin
        target = pair[way][index];
        for (int position = 0; position < 128; position++) begin
          plant(target, 128'h1 << position);
          hits(target, 1, OUT_FORWARD);
        end
        plant(target, '0);
      end
    end
    status_check_and_clear();

    // A corrected neighbour is rewritten clean by a write to the other slot
    for (int way = 0; way < 2; way++) begin
      for (int index = 0; index < 2; index++) begin
        target = pair[way][index];
        other  = pair[way][1 - index];
        for (int position = 0; position < 128; position++) begin
          plant(other, 128'h1 << position);
          send(entry_write_desc(target));
          send(entry_read_desc(other));
        end
        hits(other, 1, OUT_FORWARD);
      end
    end
    status_check_and_clear();

    // A context write right behind a lookup of its row, with the queue full
    // and stalling: the lookup must see the old row, the next one the new.
    apply_reset(4, 0, '0);
    set_ready(READY_HIGH);
    standard_setup(6, '{10, 3}, 0);
    quiesce();
    set_ready(READY_RANDOM, 40);
    for (int round = 0; round < 60; round++) begin
      logic [63:0] row;
      row        = domains[1].row;
      row[23:16] = row[23:16] == 8'd3 ? 8'd5 : 8'd3;
      stream.delete();
      repeat (random.range(1, 4)) stream.push_back(make_miss(0));
      stream.push_back(make_miss(1));
      stream.push_back(config_op_desc(OP_WRITE, TABLE_CONTEXT, domains[1].slot, 0, {64'h0, row}));
      stream.push_back(make_miss(1));
      send_all(stream);
      domains[1].row = row;
    end
    quiesce();
  endtask

  // --------------------------------------------------------------------------
  // Test: multicast
  // --------------------------------------------------------------------------

  task automatic run_multicast();
    int          d_four;
    int          d_no_multi;
    int          d_no_unknown;
    int          d_empty;
    int          d_one;
    int          d_wrap;
    int          d_ten;
    int          d_big;
    int          entry;
    logic [47:0] group;
    logic [7:0]  listed [$];

    load_records('{0, 255, 1, 2, 3, 4, 200});

    // Four endpoints, multicast entries with the drop and forward actions
    listed = '{8'd3, 8'd4};
    put_domain(0, context_data(fresh_vni(), 1, 1, 7, 4, 8'd1, 8'd2), listed, d_four);
    group = multicast_mac(random);
    add_entry(d_four, group, 8'd200, 1, entry);
    send(make_data(d_four, group));
    expect_result(last_id, OUT_FLOOD, 4);
    group = multicast_mac(random);
    add_entry(d_four, group, 8'd200, 0, entry);
    send(make_data(d_four, group));
    expect_result(last_id, OUT_FLOOD, 4);
    add_entry(d_four, 48'hFFFF_FFFF_FFFF, 8'd200, 1, entry);
    send(make_data(d_four, 48'hFFFF_FFFF_FFFF, 16383));
    expect_result(last_id, OUT_FLOOD, 4);
    add_entry(d_four, unicast_mac(random), 8'd0, 0, entry);
    hits(entry, 1, OUT_FORWARD);
    send(make_entry_hit(entry, 0));
    send(make_entry_hit(entry, 16383));
    add_entry(d_four, unicast_mac(random), 8'd255, 0, entry);
    send(make_entry_hit(entry, 0));
    send(make_entry_hit(entry, 16383));
    add_entry(d_four, unicast_mac(random), 8'd3, 1, entry);
    hits(entry, 1, OUT_DROP, 3);
    send(make_miss(d_four));
    expect_result(last_id, OUT_FLOOD, 4);

    // Flood disable bits
    listed = '{8'd255};
    put_domain(1023, context_data(fresh_vni(), 0, 1, 20, 3, 8'd255, 8'd0), listed, d_no_multi);
    send(make_data(d_no_multi, multicast_mac(random)));
    expect_result(last_id, OUT_DROP, 4);
    send(make_data(d_no_multi, 48'hFFFF_FFFF_FFFF));
    expect_result(last_id, OUT_DROP, 4);
    send(make_data(d_no_multi, unicast_mac(random), 0));
    expect_result(last_id, OUT_FLOOD, 3);
    add_entry(d_no_multi, unicast_mac(random), 8'd4, 0, entry);
    hits(entry, 1, OUT_FORWARD);

    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 0, 0, 2, 8'd255, 8'd1), listed, d_no_unknown);
    send(make_multicast(d_no_unknown));
    expect_result(last_id, OUT_FLOOD, 2);
    send(make_miss(d_no_unknown));
    expect_result(last_id, OUT_DROP, 4);
    add_entry(d_no_unknown, unicast_mac(random), 8'd2, 0, entry);
    hits(entry, 1, OUT_FORWARD);
    add_entry(d_no_unknown, unicast_mac(random), 8'd2, 1, entry);
    hits(entry, 1, OUT_DROP, 3);

    // Empty list
    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 1, 0, 0, 8'd1, 8'd2), listed, d_empty);
    send(make_multicast(d_empty));
    expect_result(last_id, OUT_DROP, 5);
    send(make_miss(d_empty));
    expect_result(last_id, OUT_DROP, 5);
    group = multicast_mac(random);
    add_entry(d_empty, group, 8'd1, 0, entry);
    send(make_data(d_empty, group));
    expect_result(last_id, OUT_DROP, 5);
    add_entry(d_empty, unicast_mac(random), 8'd1, 0, entry);
    hits(entry, 1, OUT_FORWARD);

    // Context row checks
    send(data_desc(domains[d_four].vni + 24'h1, 0, unicast_mac(random), unicast_mac(random),
                   next_handle(), 64));
    expect_result(last_id, OUT_DROP, 2);
    config_op(OP_WRITE, TABLE_CONTEXT, domains[d_empty].slot, 0,
              {64'h0, context_data(domains[d_empty].vni, 1, 1, 0, 3, 8'd1, 8'd2, 0)});
    send(make_multicast(d_empty));
    expect_result(last_id, OUT_DROP, 1);
    send(make_entry_hit(entry));
    expect_result(last_id, OUT_DROP, 1);

    // Flood sizes, list wrap from word 511 to word 0
    listed.delete();
    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 1, 0, 1, 8'd255, 8'd1), listed, d_one);
    send(make_multicast(d_one));
    expect_result(last_id, OUT_FLOOD, 1);
    send(make_miss(d_one));
    expect_result(last_id, OUT_FLOOD, 1);
    listed = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd0, 8'd200, 8'd255, 8'd3, 8'd4, 8'd255};
    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 1, 511, 12, 8'd0, 8'd1), listed, d_wrap);
    send(make_multicast(d_wrap));
    expect_result(last_id, OUT_FLOOD, 12);
    listed.delete();
    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 1, 300, 10, 8'd2, 8'd3), listed, d_ten);
    send(make_data(d_ten, multicast_mac(random), 16383));
    expect_result(last_id, OUT_FLOOD, 10);
    send(make_miss(d_ten));
    expect_result(last_id, OUT_FLOOD, 10);
    put_domain(fresh_slot(), context_data(fresh_vni(), 1, 1, 490, 255, 8'd255, 8'd0), listed, d_big);
    send(make_data(d_big, 48'hFFFF_FFFF_FFFF, 0));
    expect_result(last_id, OUT_FLOOD, 255);
    send(make_data(d_four, multicast_mac(random), 0));
    expect_result(last_id, OUT_FLOOD, 4);
  endtask

  // --------------------------------------------------------------------------
  // Test: reset
  // --------------------------------------------------------------------------

  // Traffic offered back to back until the given cycle, left held for a reset
  task automatic present_until(longint stop_edge);
    desc_data  = make_mixed(50, 50, 0);
    desc_valid = 1'b1;
    while (edge_count < stop_edge) begin
      @(negedge clk);
      if (desc_fire_edge == edge_count) desc_data = make_mixed(50, 50, 0);
    end
  endtask

  // Reset entered from idle, a context write offered just after the edge at
  // which the synchronized reset is asserted and held until it is taken
  task automatic reset_with_offer(int row_index, output int domain);
    logic [63:0]  row;
    logic [191:0] packet;
    longint       fall;
    int           id;

    quiesce();
    if (desc_ready !== 1'b1 || hdr_ready !== 1'b1 || hdr_valid !== 1'b0)
      fail("stimulus check: block not idle before the reset");
    row    = context_data(fresh_vni(), 1, 0, 0, 3, 8'd0, 8'd255);
    packet = config_op_desc(OP_WRITE, TABLE_CONTEXT, row_index, 0, {random.next(), row});
    id     = accepted_desc.size();

    fall  = edge_count + 1;
    rst_n = 1'b0;
    tick(2);
    desc_data  = packet;
    desc_valid = 1'b1;
    tick(4);
    rst_n = 1'b1;
    while (accepted_desc.size() == id) tick();
    desc_valid = 1'b0;

    if (reset_fall_edge != fall) fail("stimulus check: rst_n fall not seen at the planned edge");
    if (accept_edge[id] != ready_rise_edge)
      fail($sformatf("packet offered in reset taken at cycle %0d, desc_ready rose at cycle %0d",
                     accept_edge[id], ready_rise_edge));
    expect_result(id, OUT_REPLY, STATUS_OK);
    quiesce();
    if (first_out_edge[id] < 0) fail("no reply to the packet offered in reset");
    $display("packet offered in reset: taken %0d cycles after rst_n fell, reply %0d cycles later",
             accept_edge[id] - fall + 1, first_out_edge[id] - accept_edge[id]);

    // Read back through the scoreboard
    config_op(OP_READ, TABLE_CONTEXT, row_index, 0, '0);
    if (model.words[0][63:0] !== row) fail("stimulus check: context write missing from the model");
    quiesce();
    domains.push_back('{slot: row_index, vni: row[62:39], row: row});
    domain = domains.size() - 1;
  endtask

  // Reset entered while unicast drops stream in at one a cycle, the
  // descriptor on offer then held until the clear is done
  task automatic reset_while_flowing(int domain);
    longint fall;
    int     lost;
    int     id;

    set_ready(READY_HIGH);
    quiesce();
    desc_data  = make_miss(domain);
    desc_valid = 1'b1;
    repeat (24) begin
      tick();
      if (desc_fire_edge == edge_count) desc_data = make_miss(domain);
    end
    if (accept_edge[last_id] != edge_count || accept_edge[last_id - 15] != edge_count - 15)
      fail("stimulus check: descriptors not flowing at one a cycle before the reset");

    lost  = lost_transfers;
    id    = accepted_desc.size();
    fall  = edge_count + 1;
    rst_n = 1'b0;
    repeat (5) begin
      tick();
      if (desc_fire_edge == edge_count) desc_data = make_miss(domain);
    end
    rst_n = 1'b1;
    while (accepted_desc.size() == id) tick();
    desc_valid = 1'b0;

    if (reset_fall_edge != fall) fail("stimulus check: rst_n fall not seen at the planned edge");
    if (lost_transfers - lost != 2)
      fail($sformatf("%0d descriptors taken in the two cycles before the reset, 2 expected",
                     lost_transfers - lost));
    if (accept_edge[id] != ready_rise_edge)
      fail($sformatf("descriptor held through reset taken at cycle %0d, desc_ready rose at cycle %0d",
                     accept_edge[id], ready_rise_edge));
    expect_result(id, OUT_DROP, 1);
    quiesce();
    forget_tables();
  endtask

  task automatic run_reset();
    domain_t old_domains [$];
    entry_t  old_entries [$];
    int      old_records [$];
    int      domain;
    int      id;
    int      lost;

    // Reset entry
    reset_with_offer(77, domain);
    reset_while_flowing(domain);

    standard_setup(6, '{3, 5, 10}, 24);
    for (int q = 0; q < 3; q++)
      config_op(OP_WRITE, TABLE_RECORD, random.range(0, 255), q, random.bits128());
    quiesce();
    old_domains = domains;
    old_entries = entries;
    old_records = record_endpoints;

    // Reset with floods and unicast in flight and hdr_ready low
    set_ready(READY_LOW);
    present_until(edge_count + 30);
    lost = expected.size();
    apply_reset(5, 1, data_desc(old_entries[0].vni, old_domains[old_entries[0].domain].slot,
                                old_entries[0].da, unicast_mac(random), next_handle(), 60));
    $display("reset with %0d words outstanding", lost);
    if (lost < 10) fail("stimulus check: too little traffic in flight at the reset");
    expect_result(last_id, OUT_DROP, 1);
    set_ready(READY_HIGH);

    // Every lookup drops with reason 1 and every table reads zero
    foreach (old_entries[i]) begin
      if (i >= 8) break;
      send(data_desc(old_entries[i].vni, old_domains[old_entries[i].domain].slot,
                     old_entries[i].da, unicast_mac(random), next_handle(), 100));
      expect_result(last_id, OUT_DROP, 1);
      config_op(OP_READ, old_entries[i].way, old_entries[i].bucket, old_entries[i].index, '0);
    end
    foreach (old_domains[i]) begin
      send(data_desc(old_domains[i].vni, old_domains[i].slot, 48'hFFFF_FFFF_FFFF,
                     unicast_mac(random), next_handle(), 100));
      expect_result(last_id, OUT_DROP, 1);
      config_op(OP_READ, TABLE_CONTEXT, old_domains[i].slot, 0, '0);
      config_op(OP_READ, TABLE_LIST, int'(old_domains[i].row[32:24]), 0, '0);
    end
    foreach (old_records[i]) config_op(OP_READ, TABLE_RECORD, old_records[i], i % 4, '0);
    config_op(OP_READ, TABLE_STATUS, 0, 0, '0);

    // Staging registers cleared by the reset
    config_op(OP_WRITE, TABLE_RECORD, 77, 3, random.bits128());
    for (int q = 0; q < 4; q++) config_op(OP_READ, TABLE_RECORD, 77, q, '0);

    // Descriptor offered in the first cycle after a reply
    load_records('{0, 255, 5});
    add_domain(fresh_slot(), fresh_vni(), 1, 1, 0, 1, domain);
    for (int variant = 0; variant < 2; variant++) begin
      quiesce();
      if (variant == 1) ready_low_until = edge_count + 20;
      config_op(OP_WRITE, TABLE_CONTEXT, domains[domain].slot, 0,
                {64'h0, context_data(domains[domain].vni, 1, 1, 0, 2 + variant, 8'd5, 8'd255)});
      id = last_id;
      while (first_out_edge[id] < 0) tick();
      send(make_miss(domain));
      expect_result(last_id, OUT_FLOOD, 2 + variant);
    end
    config_op(OP_WRITE, TABLE_CONTEXT, domains[domain].slot, 0, {64'h0, domains[domain].row});

    // Normal traffic after reload
    standard_setup(4, '{3, 4}, 16);
    set_ready(READY_RANDOM, 70);
    repeat (150) send(make_mixed(60, 30, 10));
    set_ready(READY_HIGH);
    quiesce();

    // Reset while a configuration packet waits for its reply
    set_ready(READY_LOW);
    send(config_op_desc(OP_READ, TABLE_STATUS, 0, 0, '0));
    desc_data  = make_hit();
    desc_valid = 1'b1;
    tick(2);
    apply_reset(4, 1, make_mixed(0, 0, 0));
    set_ready(READY_HIGH);
    standard_setup(3, '{2, 3}, 8);
    repeat (100) send(make_mixed(60, 30, 10));
  endtask

  // --------------------------------------------------------------------------
  // Test: scan
  // --------------------------------------------------------------------------

  // Every clock gate is open in shift, so a word held at the output changes
  // under hdr_valid. scan_en falls two cycles before the reset pulse, so the
  // state is still arbitrary for a while with scan_en at 0.
  task automatic scan_shift(int cycles);
    desc_valid   = 1'b0;
    ready_origin = edge_count + 1;
    set_ready(READY_THIRD);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 16'(random.next());
      tick();
    end
    scan_en = 1'b0;
    scan_in = '0;
    tick(2);
    apply_reset(2, 0, '0);
    set_ready(READY_HIGH);
  endtask

  task automatic run_scan();
    standard_setup(6, '{3, 4}, 16);
    quiesce();

    // Reply words held at the output
    set_ready(READY_LOW);
    repeat (4) config_op(OP_READ, TABLE_STATUS, 0, 0, '0);
    tick(8);
    if (hdr_valid !== 1'b1) fail("stimulus check: no reply word held before the shift");
    scan_shift(SHIFT_CYCLES);

    standard_setup(8, '{3, 10, 2, 0}, 32, 5);
    set_ready(READY_RANDOM, 80);
    repeat (300) send(make_mixed(60, 30, 10));
    set_ready(READY_HIGH);
    quiesce();

    // Shift entered with floods in flight
    set_ready(READY_RANDOM, 30);
    present_until(edge_count + 20);
    scan_shift(SHIFT_CYCLES / 2);

    standard_setup(6, '{3, 5}, 24);
    set_ready(READY_TOGGLE);
    repeat (200) send(make_mixed(50, 40, 10));
    set_ready(READY_HIGH);
    $display("scan: %0d shifts, each followed by a reset", shifts_done);
  endtask

  // --------------------------------------------------------------------------
  // Test: random
  // --------------------------------------------------------------------------

  task automatic random_ready();
    case (random.range(0, 4))
      0:       set_ready(READY_HIGH);
      1:       set_ready(READY_RANDOM, random.range(30, 95));
      2:       set_ready(READY_TOGGLE);
      3:       begin
                 set_ready(READY_HIGH);
                 ready_low_until = edge_count + random.range(10, 60);
               end
      default: begin
                 set_ready(READY_HIGH);
                 schedule_pulses(edge_count + 1, 150, 4);
               end
    endcase
  endtask

  task automatic random_setup();
    int counts [$];
    int sizes [10];
    sizes = '{0, 1, 2, 3, 3, 4, 5, 8, 10, 17};
    repeat (random.range(3, 6)) counts.push_back(sizes[random.range(0, 9)]);
    standard_setup(random.range(6, 12), counts, random.range(30, 50), 10);
  endtask

  task automatic run_random();
    int           operations;
    int           reset_at;
    int           choice;
    int           entry;
    int           domain;
    int           quarter;
    int           endpoint;
    logic [511:0] record;
    logic [63:0]  row;

    random_setup();
    operations = 1500;
    reset_at   = random.range(500, 1000);
    quarter    = 0;
    endpoint   = pick_endpoint();
    record     = random_record(random);

    for (int operation = 0; operation < operations; operation++) begin
      if (operation % 150 == 0) random_ready();

      if (operation == reset_at) begin
        set_ready(READY_LOW);
        present_until(edge_count + random.range(3, 30));
        apply_reset(random.range(4, 8), 1, random.chance(50) ? make_mixed(40, 40, 20) :
                    config_op_desc(OP_READ, random.range(0, 7), random.range(0, 1023), 0, '0));
        set_ready(READY_HIGH);
        random_setup();
        quarter = 0;
        continue;
      end

      choice = random.range(0, 99);
      if (choice < 50) begin
        send(make_hit(0));
      end else if (choice < 58) begin
        send(make_miss(random.range(0, domains.size() - 1)));
      end else if (choice < 66) begin
        send(make_multicast(random.range(0, domains.size() - 1)));
      end else if (choice < 70) begin
        send(make_mixed(0, 0, 100));
      end else if (choice < 74) begin
        config_op(OP_READ, random.range(0, 7), random.range(0, 1023), random.range(0, 3), '0);
      end else if (choice < 77) begin
        add_entry(random.range(0, domains.size() - 1),
                  random.chance(10) ? multicast_mac(random) : unicast_mac(random),
                  pick_endpoint(), random.chance(10), entry);
      end else if (choice < 79) begin
        if (entries.size() > 8) remove_entry(random.range(0, entries.size() - 1));
      end else if (choice < 81) begin
        // Relocation to the other way, with a lookup between the two writes
        int          way;
        int          bucket;
        int          index;
        logic [71:0] key;
        entry  = random.range(0, entries.size() - 1);
        key    = {entries[entry].vni, entries[entry].da};
        way    = 1 - entries[entry].way;
        bucket = way == 0 ? int'(hash_h0(key)) : int'(hash_h1(key));
        index  = random.range(0, 1);
        if (!occupied.exists(location(way, bucket, index))) begin
          send(config_op_desc(OP_WRITE, way, bucket, index, {8'h0, entry_payload(entry)}));
          send(make_entry_hit(entry));
          send(config_op_desc(OP_WRITE, entries[entry].way, entries[entry].bucket,
                              entries[entry].index, '0));
          send(make_entry_hit(entry));
          occupied.delete(location(entries[entry].way, entries[entry].bucket, entries[entry].index));
          occupied[location(way, bucket, index)] = 1;
          entries[entry].way    = way;
          entries[entry].bucket = bucket;
          entries[entry].index  = index;
        end
      end else if (choice < 83) begin
        // One quarter of a record update that runs across other traffic
        config_op(OP_WRITE, TABLE_RECORD, quarter == 3 ? endpoint : random.range(0, 255), quarter,
                  record[128 * quarter +: 128]);
        quarter = (quarter + 1) % 4;
        if (quarter == 0) begin
          endpoint = pick_endpoint();
          record   = random.chance(50) ? random_record(random) : realistic_record(random, 8'(endpoint));
        end
      end else if (choice < 85) begin
        domain = random.range(0, domains.size() - 1);
        row    = domains[domain].row;
        row[34]    = random.chance(85);
        row[33]    = random.chance(85);
        row[23:16] = 8'(random.range(0, 20));
        row[63]    = random.chance(95);
        if (random.chance(5)) row[62:39] = fresh_vni();
        config_op(OP_WRITE, TABLE_CONTEXT, domains[domain].slot, 0, {random.next(), row});
        domains[domain].row = row;
      end else if (choice < 87) begin
        config_op(OP_WRITE, TABLE_LIST, random.range(0, 511), 0, random.bits128());
      end else if (choice < 89) begin
        logic [127:0] flips;
        entry = random.range(0, entries.size() - 1);
        flips = '0;
        repeat (random.range(0, 3)) flips[random.range(0, 127)] = 1'b1;
        plant(entry, flips);
      end else if (choice < 91) begin
        config_op(random.chance(70) ? OP_READ : OP_WRITE, TABLE_STATUS, random.range(0, 1023),
                  random.range(0, 3), random.bits128());
      end else if (choice < 93) begin
        case (random.range(0, 5))
          0: config_op(random.range(0, 3), random.range(6, 7), random.range(0, 1023), 0, random.bits128());
          1: config_op(3, random.range(0, 5), random.range(0, 1023), 0, random.bits128());
          2: config_op(OP_DIAG, random.range(2, 5), random.range(0, 1023), 0, random.bits128());
          3: config_op(random.range(0, 1), TABLE_LIST, random.range(512, 1023), 0, random.bits128());
          4: config_op(OP_READ, TABLE_RECORD, random.range(256, 1023), random.range(0, 3), '0);
          default: config_op(OP_WRITE, TABLE_RECORD, random.range(256, 1023), 3, random.bits128());
        endcase
      end else begin
        tick(random.range(1, 5));
      end
    end
    set_ready(READY_HIGH);
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  task automatic finish_run();
    set_ready(READY_HIGH);
    quiesce(40);
    $display("summary: %0d descriptors, %0d words, %0d resets, %0d cycles",
             accepted_desc.size(), words_out, resets_done, edge_count);
    foreach (outcome_count[name]) $display("summary: %6d %s", outcome_count[name], name);
    clock_enable = 0;
    #(period_ns * 2.0);
    $display("BENCH PASS");
  endtask

  initial begin
    clk                 = 1'b0;
    rst_n               = 1'b0;
    desc_valid          = 1'b0;
    desc_data           = '0;
    hdr_ready           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    edge_count          = 0;
    desc_fire_edge      = -1;
    config_fire_edge    = -1;
    hdr_fire_edge       = -1;
    last_id             = -1;
    words_out           = 0;
    input_wait          = 0;
    output_wait         = 0;
    desc_ready_low_busy = 0;
    checks_on           = 0;
    reset_low           = 0;
    reset_window        = 0;
    reset_fall_edge     = 0;
    reset_rise_edge     = 0;
    ready_rise_edge     = 0;
    resets_done         = 0;
    lost_transfers      = 0;
    scan_window         = 0;
    shifts_done         = 0;
    hold_pending        = 0;
    held_data           = '0;
    ready_mode          = READY_LOW;
    ready_percent       = 50;
    ready_origin        = 0;
    ready_low_until     = 0;
    tag_counter         = 0;
    handle_counter      = 0;
    latency_worst       = 0;
    test_name           = "";
    seed                = 1;

    if (!$value$plusargs("period_ns=%f", period_ns)) fail("no +period_ns given");
    if (period_ns <= 0.0) fail("+period_ns must be positive");
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    if (self_check() != 0) fail("model self-check against the specification examples");
    model        = new();
    random       = new(seed);
    ready_random = new(seed + 7919);

    clock_enable = 1;
    fork
      clock_loop();
      monitor_loop();
      ready_loop();
    join_none

    // Power-on reset
    tick(6);
    rst_n = 1'b1;
    do tick(); while (reset_window);
    set_ready(READY_HIGH);

    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "backpressure":  run_backpressure();
      "configuration": run_configuration();
      "ecc":           run_ecc();
      "multicast":     run_multicast();
      "reset":         run_reset();
      "scan":          run_scan();
      "random":        run_random();
      "sweep":         run_sweep();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

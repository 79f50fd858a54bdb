`timescale 1ns/1ps

module vlu_bank_tb;
  import vlu_pkg::STORE_ENTRIES;

  localparam int LINE_BYTES = 32;
  localparam int READ_EDGES = 2;        // from the edge that samples a load to the edge that loads rd_data
  localparam int RESET_EDGES = 4;
  localparam int RANDOM_EDGES = 6000;
  localparam int WATCHDOG_EDGES = 20000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] ROW_A = 8'h5A;
  localparam logic [7:0] ROW_B = 8'hA5;
  localparam logic [7:0] ROW_C = 8'h00;
  localparam logic [7:0] ROW_D = 8'hFF;

  // PORTS OF THE BANK
  logic clk = 0;
  logic rst_n = 0;
  logic load_valid = 0;
  logic [7:0] load_row = 0;
  logic [4:0] load_rotate = 0;
  logic fill_valid = 0;
  logic [7:0] fill_row = 0;
  logic [255:0] fill_data = 0;
  logic commit_valid = 0;
  logic store_valid = 0;
  logic [7:0] store_row = 0;
  logic [255:0] store_data = 0;
  logic [31:0] store_be = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  logic [255:0] rd_data;
  logic rd_valid;
  logic [3:0] scan_out;

  vlu_bank dut (.*);

  // CLOCK
  real period_ns = 1.176;
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // RANDOM SOURCE
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random_line();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Fill bytes have bit 7 clear and store bytes have it set, so a forwarded byte never equals the array byte under it.
  function automatic logic [255:0] fill_line();
    return random_line() & {LINE_BYTES{8'h7F}};
  endfunction

  function automatic logic [255:0] store_line();
    return random_line() | {LINE_BYTES{8'h80}};
  endfunction

  function automatic logic [31:0] random_enables();
    logic [31:0] enables;
    int first;
    case (below(8))
      0: return '1;
      1: return '0;
      2, 3: return 32'(1) << below(LINE_BYTES);
      4: begin
        enables = '0;
        first = below(LINE_BYTES);
        for (int j = first; j < first + 1 + below(8) && j < LINE_BYTES; j++)
          enables[j] = 1;
        return enables;
      end
      default: return 32'(next_random());
    endcase
  endfunction

  // REFERENCE OF THE BANK
  typedef struct {
    logic [7:0]   row;
    logic [255:0] data;
    logic [31:0]  enables;
  } store_entry;

  typedef struct {
    longint       load_edge;
    logic [255:0] data;
    logic [31:0]  known;                 // lanes whose bytes have a defined value
  } expected_read;

  typedef struct {
    longint      last_edge;              // the edge that ends the write cycle
    logic [7:0]  row;
    logic [31:0] enables;
  } array_write;

  typedef struct {
    bit load;
    logic [7:0] load_row;
    logic [4:0] rotation;
    bit store;
    logic [7:0] store_row;
    logic [255:0] store_data;
    logic [31:0] store_be;
    bit fill;
    logic [7:0] fill_row;
    logic [255:0] fill_data;
    bit commit;
    bit drain;
    bit reset;                           // rst_n low at this edge
  } edge_plan;

  class bank_reference;
    logic [255:0] array_data [256];
    logic [31:0] array_known [256];
    store_entry entries [$];               // oldest first
    expected_read expected [longint];      // by the edge that loads rd_data
    array_write writes [$];
    longint last_commit = -8;
    longint stores_entered = 0;
    longint forwards_entering = 0;
    longint loads_dropped = 0;

    function new();
      foreach (array_known[r])
        array_known[r] = '0;
    endfunction

    function logic [255:0] merge(logic [255:0] line, store_entry entry);
      for (int j = 0; j < LINE_BYTES; j++)
        if (entry.enables[j])
          line[8*j +: 8] = entry.data[8*j +: 8];
      return line;
    endfunction

    function logic [255:0] rotate(logic [255:0] line, int amount);
      logic [255:0] lanes;
      for (int j = 0; j < LINE_BYTES; j++)
        lanes[8*j +: 8] = line[8*((j + amount) % LINE_BYTES) +: 8];
      return lanes;
    endfunction

    function logic [31:0] rotate_enables(logic [31:0] enables, int amount);
      logic [31:0] lanes;
      for (int j = 0; j < LINE_BYTES; j++)
        lanes[j] = enables[(j + amount) % LINE_BYTES];
      return lanes;
    endfunction

    // An entry being committed stays taken up to its write cycle.
    function int occupancy(longint at);
      return entries.size() + ((last_commit >= at - 1) ? 1 : 0);
    endfunction

    function void record_write(longint last_edge, logic [7:0] row, logic [31:0] enables);
      array_write write;
      write.last_edge = last_edge;
      write.row = row;
      write.enables = enables;
      writes.push_back(write);
      while (writes.size() > 4)
        void'(writes.pop_front());
    endfunction

    // Called for each edge that samples rst_n low, after the commands of that edge.
    // The next cycle is in reset, so reads whose A or R cycle it is give no result, and a write in it may be lost.
    function void reset(longint at);
      if (expected.exists(at + 1)) begin
        expected.delete(at + 1);
        loads_dropped++;
      end
      if (expected.exists(at + 2)) begin
        expected.delete(at + 2);
        loads_dropped++;
      end
      foreach (writes[k])
        if (writes[k].last_edge > at)
          array_known[writes[k].row] &= ~writes[k].enables;
      writes.delete();
      entries.delete();
      last_commit = -8;
    endfunction

    // Returns the top's guarantee that the edge breaks, or an empty string.
    function string apply(longint at, edge_plan inputs);
      logic [255:0] line;
      logic [31:0] known;
      store_entry entering;
      expected_read read;

      if ((inputs.load || inputs.fill || inputs.commit) && at == last_commit + 1)
        return "command in the write cycle of a commit";
      if (inputs.commit && entries.size() == 0)
        return "commit with an empty buffer";
      if (inputs.fill && (entries.size() != 0 || inputs.store))
        return "fill with stores buffered or entering";

      if (inputs.commit) begin
        array_data[entries[0].row] = merge(array_data[entries[0].row], entries[0]);
        array_known[entries[0].row] |= entries[0].enables;
        record_write(at + 2, entries[0].row, entries[0].enables);
        void'(entries.pop_front());
        last_commit = at;
      end

      if (inputs.fill) begin
        array_data[inputs.fill_row] = inputs.fill_data;
        array_known[inputs.fill_row] = '1;
        record_write(at + 1, inputs.fill_row, '1);
      end

      if (inputs.store && occupancy(at) >= STORE_ENTRIES)
        return "store without a free entry";
      entering.row = inputs.store_row;
      entering.data = inputs.store_data;
      entering.enables = inputs.store_be;

      if (inputs.load) begin
        line = array_data[inputs.load_row];
        known = array_known[inputs.load_row];
        foreach (entries[e])
          if (entries[e].row == inputs.load_row) begin
            line = merge(line, entries[e]);
            known |= entries[e].enables;
          end
        if (inputs.store && inputs.store_row == inputs.load_row) begin
          line = merge(line, entering);
          known |= entering.enables;
          forwards_entering++;
        end
        read.load_edge = at;
        read.data = rotate(line, int'(inputs.rotation));
        read.known = rotate_enables(known, int'(inputs.rotation));
        expected[at + READ_EDGES] = read;
      end

      if (inputs.store) begin
        entries.push_back(entering);
        stores_entered++;
      end
      return "";
    endfunction
  endclass

  bank_reference reference = new();
  edge_plan plan [$];
  edge_plan building;
  bit reset_registered = 1;              // the bank's copy of rst_n, low in the cycle now sampled
  longint judge_from = NEVER;
  longint loads_checked = 0;
  longint commands_in_reset = 0;
  string test_name = "directed";
  int seed = 1;

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL %s at edge %0d: %s", test_name, edge_count, message);
    $error("%s", message);
    $finish;
  endfunction

  // EDGE PLAN
  // Directed cases are written as a list of edges and played by one loop, which keeps the simulated code small.
  function automatic void clear_building();
    building.load = 0;
    building.store = 0;
    building.fill = 0;
    building.commit = 0;
    building.drain = 0;
    building.reset = 0;
  endfunction

  function automatic void load(logic [7:0] row, int amount);
    building.load = 1;
    building.load_row = row;
    building.rotation = 5'(amount);
  endfunction

  function automatic void store(logic [7:0] row, logic [255:0] data, logic [31:0] enables);
    building.store = 1;
    building.store_row = row;
    building.store_data = data;
    building.store_be = enables;
  endfunction

  function automatic void fill(logic [7:0] row, logic [255:0] data);
    building.fill = 1;
    building.fill_row = row;
    building.fill_data = data;
  endfunction

  function automatic void commit();
    building.commit = 1;
  endfunction

  function automatic void hold_reset();
    building.reset = 1;
  endfunction

  function automatic void next();
    plan.push_back(building);
    clear_building();
  endfunction

  function automatic void quiet(int edges);
    repeat (edges) next();
  endfunction

  function automatic void drain();
    building.drain = 1;
    next();
  endfunction

  // INPUTS OF ONE EDGE
  // Payloads carry other banks' broadcasts while their valid is low.
  task automatic idle_inputs();
    rst_n = 1;
    load_valid = 0;
    fill_valid = 0;
    commit_valid = 0;
    store_valid = 0;
    load_row = 8'(next_random());
    load_rotate = 5'(next_random());
    fill_row = 8'(next_random());
    fill_data = random_line();
    store_row = 8'(next_random());
    store_data = random_line();
    store_be = 32'(next_random());
  endtask

  function automatic edge_plan sampled_inputs();
    edge_plan inputs;
    inputs.load = load_valid;
    inputs.load_row = load_row;
    inputs.rotation = load_rotate;
    inputs.store = store_valid;
    inputs.store_row = store_row;
    inputs.store_data = store_data;
    inputs.store_be = store_be;
    inputs.fill = fill_valid;
    inputs.fill_row = fill_row;
    inputs.fill_data = fill_data;
    inputs.commit = commit_valid;
    inputs.drain = 0;
    inputs.reset = !rst_n;
    return inputs;
  endfunction

  // OUTPUT CHECK
  function automatic void judge();
    expected_read read;
    logic [255:0] known_bits;

    if (edge_count < judge_from)
      return;
    if (reference.expected.exists(edge_count)) begin
      read = reference.expected[edge_count];
      for (int j = 0; j < LINE_BYTES; j++)
        known_bits[8*j +: 8] = {8{read.known[j]}};
      if (rd_valid !== 1'b1)
        fail($sformatf("rd_valid low for the load of edge %0d", read.load_edge));
      if ((rd_data & known_bits) !== (read.data & known_bits))
        fail($sformatf("rd_data of the load of edge %0d, lanes %h defined\n  expected %h\n  got      %h",
                       read.load_edge, read.known, read.data & known_bits, rd_data & known_bits));
      reference.expected.delete(edge_count);
      loads_checked++;
    end
    else if (rd_valid !== 1'b0) begin
      fail("rd_valid high without a load");
    end
  endfunction

  // ONE EDGE
  // Inputs change only while clk is low, so that the clock gates' latches see stable enables.
  // The bank registers rst_n once more, so it drops the commands of each edge that follows an edge with rst_n low.
  task automatic step();
    string broken;
    edge_plan inputs;
    longint at;

    at = edge_count + 1;
    inputs = sampled_inputs();
    if (int'(inputs.load) + int'(inputs.fill) + int'(inputs.commit) > 1)
      fail("case error: more than one of load, fill and commit");
    if (reset_registered) begin
      if (inputs.load || inputs.fill || inputs.commit || inputs.store)
        commands_in_reset++;
    end
    else begin
      broken = reference.apply(at, inputs);
      if (broken != "")
        fail({"case error: ", broken});
    end
    if (inputs.reset) begin
      reference.reset(at);
      if (judge_from == NEVER)
        judge_from = at + 1;
    end
    reset_registered = inputs.reset;

    @(posedge clk);
    @(negedge clk);
    judge();
    idle_inputs();
  endtask

  task automatic idle(int edges);
    repeat (edges) step();
  endtask

  task automatic drive(edge_plan edge_inputs);
    if (edge_inputs.load) begin
      load_valid = 1;
      load_row = edge_inputs.load_row;
      load_rotate = edge_inputs.rotation;
    end
    if (edge_inputs.store) begin
      store_valid = 1;
      store_row = edge_inputs.store_row;
      store_data = edge_inputs.store_data;
      store_be = edge_inputs.store_be;
    end
    if (edge_inputs.fill) begin
      fill_valid = 1;
      fill_row = edge_inputs.fill_row;
      fill_data = edge_inputs.fill_data;
    end
    commit_valid = edge_inputs.commit;
    rst_n = !edge_inputs.reset;
    step();
  endtask

  task automatic play();
    edge_plan commit_only;

    clear_building();
    commit_only = building;
    commit_only.commit = 1;
    foreach (plan[k]) begin
      if (plan[k].drain) begin
        while (reference.entries.size() > 0) begin
          if (edge_count + 1 == reference.last_commit + 1)
            step();
          drive(commit_only);
        end
        step();
      end
      else begin
        drive(plan[k]);
      end
    end
    plan.delete();
  endtask

  // DIRECTED CASES
  function automatic void plan_directed();
    int rotations[] = '{0, 1, 5, 16, 31};
    logic [255:0] older_line;

    // array reads and rotation, from the first edge after the reset
    fill(ROW_A, fill_line());
    next();
    fill(ROW_B, fill_line());
    next();
    fill(ROW_C, fill_line());
    next();
    fill(ROW_D, fill_line());
    next();
    foreach (rotations[k]) begin
      load(ROW_A, rotations[k]);
      next();
    end
    load(ROW_B, 0);
    next();
    load(ROW_C, 17);
    next();
    load(ROW_D, 31);
    next();
    fill(ROW_A, fill_line());
    next();
    load(ROW_A, 9);
    next();
    fill(ROW_B, fill_line());
    next();
    fill(ROW_B, fill_line());
    next();
    load(ROW_B, 0);
    next();
    quiet(3);

    // forwarding from buffered entries
    store(ROW_A, store_line(), 32'h0000_FF0F);
    next();
    load(ROW_A, 0);
    next();
    load(ROW_A, 13);
    next();
    store(ROW_A, store_line(), 32'h00FF_FFF0);
    next();
    load(ROW_A, 4);
    next();
    store(ROW_A ^ 8'h01, store_line(), '1);
    next();
    load(ROW_A, 0);
    next();
    store(ROW_B, store_line(), '0);
    next();
    load(ROW_B, 2);
    next();

    // commit, with loads just before it and just after its write
    load(ROW_A, 30);
    next();
    commit();
    next();
    next();
    load(ROW_A, 30);
    next();
    drain();
    load(ROW_A, 0);
    next();
    load(ROW_B, 2);
    next();

    // store entering in the A cycle of a load to its row, buffer empty
    store(ROW_A, store_line(), '1);
    load(ROW_A, 0);
    next();
    drain();
    store(ROW_A, store_line(), 32'h0000_0400);
    load(ROW_A, 3);
    next();
    drain();
    store(ROW_B, store_line(), 32'h0000_0400);
    load(ROW_B, 10);
    next();
    drain();
    store(ROW_A, store_line(), 32'hFFFF_FBFF);
    load(ROW_A, 10);
    next();
    drain();
    store(ROW_C, store_line(), 32'h0000_07F8);
    load(ROW_C, 0);
    next();
    drain();
    store(ROW_D, store_line(), 32'h8000_0401);
    load(ROW_D, 22);
    next();
    drain();

    // entering store over buffered entries of the same row
    older_line = {LINE_BYTES{8'hA5}};
    store(ROW_A, older_line, 32'h0000_0C00);
    next();
    store(ROW_A, {LINE_BYTES{8'hC3}}, 32'h0000_0400);
    load(ROW_A, 0);
    next();
    load(ROW_A, 1);
    next();
    store(ROW_A, {LINE_BYTES{8'h96}}, 32'h0000_0800);
    load(ROW_A, 7);
    next();
    store(ROW_B, store_line(), random_enables());
    load(ROW_B, 21);
    next();
    drain();
    load(ROW_A, 0);
    next();

    // entering store that must not forward
    store(ROW_A ^ 8'h40, store_line(), '1);
    load(ROW_A, 0);
    next();
    store(ROW_C, store_line(), '0);
    load(ROW_C, 6);
    next();
    load(ROW_A, 1);
    next();
    drain();

    // entering store in the last free entry, then in a reused low entry
    for (int e = 0; e < STORE_ENTRIES - 1; e++) begin
      store(ROW_C, store_line(), random_enables());
      next();
    end
    store(ROW_C, store_line(), 32'hF0F0_0F0F);
    load(ROW_C, 11);
    next();
    commit();
    next();
    next();
    store(ROW_C, store_line(), 32'h0FFF_FFF0);
    load(ROW_C, 27);
    next();
    load(ROW_C, 2);
    next();
    drain();
    load(ROW_C, 0);
    next();

    // stores at the commit edge and in its write cycle
    store(ROW_D, store_line(), 32'h0000_FFFF);
    next();
    store(ROW_D, store_line(), 32'hFFFF_0000);
    next();
    commit();
    store(ROW_D, store_line(), 32'h00FF_FF00);
    next();
    store(ROW_D, store_line(), 32'h0000_0400);
    next();
    load(ROW_D, 7);
    next();
    drain();
    load(ROW_D, 7);
    next();
    quiet(3);

    // reset in mid-traffic
    // The load two edges before the reset still leaves. Commands while the bank's copy of rst_n is low are dropped,
    // including those of the first edge that samples rst_n high.
    fill(ROW_B, fill_line());
    next();
    fill(ROW_C, fill_line());
    next();
    store(ROW_B, store_line(), '1);
    next();
    store(ROW_C, store_line(), 32'h0000_0400);
    load(ROW_B, 0);
    next();
    commit();
    next();
    store(ROW_B, store_line(), 32'h0000_FFFF);
    next();
    load(ROW_C, 3);
    next();
    load(ROW_B, 5);
    next();
    hold_reset();
    store(ROW_C, store_line(), '1);
    load(ROW_C, 7);
    next();
    for (int k = 1; k < RESET_EDGES; k++) begin
      hold_reset();
      store(ROW_B, store_line(), '1);
      if (k % 2 == 1)
        load(ROW_B, k);
      else
        fill(ROW_C, fill_line());
      next();
    end
    store(ROW_B, store_line(), 32'h0000_0400);
    load(ROW_B, 0);
    next();

    // first edge after the reset: entering store, then rows whose buffered stores were lost
    store(ROW_A, store_line(), 32'h8000_0401);
    load(ROW_A, 1);
    next();
    load(ROW_B, 0);
    next();
    load(ROW_C, 0);
    next();
    drain();
    load(ROW_A, 1);
    next();
    fill(ROW_D, fill_line());
    next();

    // reset in the write cycle of a commit, then a fill of that row
    store(ROW_D, store_line(), 32'h0000_0FF0);
    next();
    store(ROW_A, store_line(), 32'h0000_0400);
    next();
    commit();
    next();
    for (int k = 0; k < RESET_EDGES + 1; k++) begin
      hold_reset();
      next();
    end
    next();
    load(ROW_D, 0);
    next();
    load(ROW_A, 0);
    next();
    fill(ROW_D, fill_line());
    next();
    load(ROW_D, 4);
    next();
  endfunction

  // RANDOM MIX
  // Rows differ from a base row in one bit each, so that most loads meet a buffered or entering store.
  // Two resets fall in mid-traffic, and the mix goes on through them.
  task automatic run_random(int edges);
    logic [7:0] rows[9];
    int commit_percent = 30;
    int store_percent = 40;
    int load_percent = 70;
    int commit_rates[] = '{5, 30, 60};
    int store_rates[] = '{15, 40, 80};
    int load_rates[] = '{40, 70, 95};
    int reset_left = 0;

    rows[0] = 8'(next_random());
    for (int b = 0; b < 8; b++)
      rows[b + 1] = rows[0] ^ (8'(1) << b);
    foreach (rows[k]) begin
      fill(rows[k], fill_line());
      next();
    end
    play();

    for (int n = 0; n < edges; n++) begin
      longint at;

      if (n % 200 == 0) begin
        commit_percent = commit_rates[below(3)];
        store_percent = store_rates[below(3)];
        load_percent = load_rates[below(3)];
      end
      if (n == edges / 3 || n == 2 * edges / 3)
        reset_left = RESET_EDGES + below(3);

      at = edge_count + 1;
      clear_building();

      // commands the bank drops
      if (reset_registered) begin
        if (chance(50))
          store(rows[below(9)], store_line(), random_enables());
        if (chance(50))
          load(rows[below(9)], below(LINE_BYTES));
        else if (chance(30))
          fill(rows[below(9)], fill_line());
      end

      // commands within the top's guarantees
      else begin
        if (reference.occupancy(at) < STORE_ENTRIES && chance(store_percent))
          store(rows[below(9)], store_line(), random_enables());
        if (at != reference.last_commit + 1) begin
          if (reference.entries.size() > 0 && chance(commit_percent))
            commit();
          else if (reference.entries.size() == 0 && !building.store && chance(5))
            fill(rows[below(9)], fill_line());
          else if (chance(load_percent))
            load((building.store && chance(50)) ? building.store_row : rows[below(9)], below(LINE_BYTES));
        end
      end

      if (reset_left > 0) begin
        hold_reset();
        reset_left--;
      end
      drive(building);
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_EDGES) @(posedge clk);
    fail($sformatf("watchdog after %0d edges", WATCHDOG_EDGES));
  end

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    idle_inputs();

    // reset from power-up, and the first edge that samples rst_n high, which the bank drops
    clear_building();
    hold_reset();
    repeat (RESET_EDGES)
      drive(building);
    clear_building();
    idle(1);

    case (test_name)
      "directed": begin
        plan_directed();
        play();
      end
      "random": run_random(RANDOM_EDGES);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(READ_EDGES + 1);

    if (reference.expected.size() != 0)
      fail($sformatf("%0d loads without rd_valid", reference.expected.size()));
    $display("loads checked %0d, dropped by reset %0d, stores %0d, forwarded as they entered %0d, commands in reset %0d, edges %0d",
             loads_checked, reference.loads_dropped, reference.stores_entered, reference.forwards_entering,
             commands_in_reset, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Crossbar testbench

`timescale 1ns/1ps

module xbar_tb;

  import xbar_model::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_IN_ENABLE = 12'h004;
  localparam bit [11:0] ADDR_OUT_ENABLE = 12'h008;
  localparam bit [11:0] ADDR_CREDIT_CLEAR = 12'h00C;
  localparam bit [11:0] ADDR_LIMIT = 12'h010;
  localparam bit [11:0] ADDR_IN_CELLS = 12'h040;
  localparam bit [11:0] ADDR_OUT_CELLS = 12'h060;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h080;

  localparam int RULE_OKAY = 0;
  localparam int RULE_ERROR = 1;
  localparam int RULE_EITHER = 2;

  // Clocks
  real clk_period;
  real hclk_period;
  real hclk_offset;
  logic clk;
  logic hclk;
  bit clocks_run;

  // Design ports
  logic rst_n;
  logic [7:0] in_valid;
  logic [7:0] in_sop;
  logic [7:0] in_eop;
  logic [63:0] in_dest;
  logic [511:0] in_data;
  logic [7:0] in_credit;
  logic [7:0] out_valid;
  logic [7:0] out_sop;
  logic [7:0] out_eop;
  logic [511:0] out_data;
  logic [7:0] out_credit;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [58:0] scan_in;
  logic [58:0] scan_out;
  logic [3:0] test_phase;

  xbar dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_dest       (in_dest),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_phase    (test_phase)
  );

  // Bench state
  crossbar_model model;
  random_source rng;
  random_source junk;
  ingress_sender senders [PORTS];
  beat_t driven [PORTS];
  string test_name;
  int seed;
  bit verbose;
  int edge_count;
  int rise_count;
  realtime rise_time;
  int core_high_edges;
  int core_low_edges;
  bit reset_seen = 0;
  bit [7:0] untouched;
  bit junk_in_reset;
  realtime falls[$];
  realtime rises[$];
  event tick;
  event htick;

  // Test clock state
  int divider;
  bit phase_watch;
  realtime test_clk_edge;
  int phase_pulses [4];

  // AHB master state
  ahb_transfer ahb_queue[$];
  ahb_transfer data_phase;
  ahb_transfer held;
  bit data_phase_here;
  bit owner_next;
  bit other_ready;
  bit error_first;
  int hreset_request;
  int hreset_length;
  int hreset_low_edges;
  int hclk_edges_since_rise;
  bit ahb_junk;
  bit ahb_verbose;
  bit release_armed;
  ahb_transfer first_after_rise;

  // Workload window
  bit watch_first;
  int watch_base;
  realtime first_complete;

  assign ahb_hready = data_phase_here ? ahb_hreadyout : other_ready;

  // Start
  initial begin
    string text;
    clk_period = 0.64;
    hclk_period = 2.5;

    // Offset hclk by 0.373 ns so that its rising edges never meet a clk edge
    hclk_offset = 0.373;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.64;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "unicast";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    errors = 0;
    cycle = 0;
    quiet = !verbose;
    edge_count = 0;
    rise_count = 0;
    rise_time = 0;
    core_high_edges = 0;
    core_low_edges = 0;
    untouched = 8'hFF;
    junk_in_reset = 0;
    ahb_junk = 0;
    ahb_verbose = verbose;
    watch_first = 0;
    first_complete = 0;
    divider = PHASE_UNKNOWN;
    phase_watch = 0;
    test_clk_edge = 0;
    phase_pulses = '{0, 0, 0, 0};
    model = new(seed * 7919 + 13);
    rng = new(seed * 104729 + test_name.len() * 31 + test_name.getc(0));
    junk = new(seed + 5);
    for (int k = 0; k < PORTS; k++) begin
      senders[k] = new();
      driven[k] = '0;
    end

    // Ports at rest
    clk = 0;
    hclk = 0;
    clocks_run = 1;
    rst_n = 0;
    hresetn = 0;
    in_valid = '0;
    in_sop = '0;
    in_eop = '0;
    in_dest = '0;
    in_data = '0;
    out_credit = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // AHB master at rest, in reset
    data_phase = null;
    held = null;
    data_phase_here = 0;
    owner_next = 0;
    other_ready = 1;
    error_first = 0;
    hreset_request = 0;
    hreset_length = 8;
    hreset_low_edges = 0;
    hclk_edges_since_rise = 0;
    release_armed = 0;
    first_after_rise = null;

    // Random start: the bench drives noise while a reset is asserted
    if (test_name == "reset_min") begin
      junk_in_reset = 1;
      ahb_junk = 1;
      junk = new($urandom());
    end
    $display("[0] %s: started, seed %0d, clk %.3f ns, hclk %.3f ns", test_name, seed, clk_period, hclk_period);

    // Clocks and the cycle processes
    fork
      // Stop both clocks low on their own grids while clocks_run is low
      forever begin
        #(clk_period / 2);
        if (clk || clocks_run)
          clk = ~clk;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = clocks_run;
          #(hclk_period / 2);
          hclk = 0;
          #(hclk_period / 2);
        end
      end
      forever begin
        @(posedge clk);
        rise_count++;
        rise_time = $realtime;
      end
      forever begin
        @(negedge clk);
        core_cycle();
        -> tick;
      end
      forever begin
        @(posedge hclk);
        hclk_edges_since_rise++;
        data_phase_here <= owner_next;
      end
      forever begin
        @(negedge hclk);
        ahb_cycle();
        -> htick;
      end
      forever begin
        @(test_phase);
        if (phase_watch && $realtime != test_clk_edge)
          fail($sformatf("test_phase changed to %b at %.3f ns, away from any test_clk edge", test_phase, $realtime));
      end
    join_none

    // Run
    initial_reset();
    case (test_name)
      "unicast": run_unicast();
      "broadcast": run_broadcast();
      "workload": run_workload();
      "random": run_random();
      "malformed": run_malformed();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_min": run_reset_min();
      "egress_credit": run_egress_credit();
      "disable": run_disable();
      "test_clocks": run_test_clocks();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog: the run did not finish in 100 us");
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  function automatic int edges_by(realtime moment);
    if (moment < rise_time)
      return rise_count;
    return rise_count + int'($floor((moment - rise_time) / clk_period));
  endfunction

  // Core clock cycle: check the outputs after the edge, then drive the next inputs

  task automatic core_cycle();
    edge_count++;
    cycle = edge_count;
    if (!rst_n) begin
      if (core_high_edges > 0 || !reset_seen) begin
        core_low_edges = 0;
        model_core_reset(model, edge_count);
        for (int i = 0; i < PORTS; i++)
          senders[i].abandon();
      end
      reset_seen = 1;
      core_high_edges = 0;
      core_low_edges++;
    end else if (reset_seen) begin
      core_high_edges++;
    end

    if (reset_seen)
      check_outputs();
    if (errors >= 30)
      abort_run();

    for (int i = 0; i < PORTS; i++)
      drive_ingress(i);
    for (int j = 0; j < PORTS; j++)
      drive_egress_credit(j);
  endtask

  task automatic check_outputs();
    if (!test_mode && test_phase !== 4'b0000)
      fail($sformatf("test_phase is %b with test_mode low", test_phase));
    if (!test_clk && test_phase !== 4'b0000)
      fail($sformatf("test_phase is %b while test_clk is low", test_phase));
    if (!scan_en && test_phase !== 4'b0000)
      fail($sformatf("test_phase is %b with scan_en low", test_phase));

    // The retimed reset acts from the fourth low edge
    if (!rst_n) begin
      untouched = 8'hFF;
      if (core_low_edges >= 4 && {in_credit, out_valid, out_sop, out_eop} !== 32'd0)
        fail($sformatf("in_credit %b, out_valid %b, out_sop %b, out_eop %b during core reset", in_credit, out_valid,
                       out_sop, out_eop));
      return;
    end
    untouched &= ~out_valid;
    if (((out_sop | out_eop) & untouched) != 0)
      fail($sformatf("out_sop %b or out_eop %b before any cell since the core reset", out_sop, out_eop));
    if ($isunknown(in_credit) || $isunknown(out_valid))
      fail($sformatf("unknown in_credit %b or out_valid %b", in_credit, out_valid));
    for (int i = 0; i < PORTS; i++)
      model_in_credit(model, i, in_credit[i] === 1'b1, edge_count);
    for (int i = 0; i < PORTS; i++) begin
      if (core_high_edges >= 3 && driven[i].valid) begin
        model_beat(model, i, driven[i], edge_count);
        if (watch_first && i == 0 && model.ingress[0].queued > watch_base) begin
          first_complete = $realtime - clk_period / 2;
          watch_first = 0;
        end
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      bit credit = out_credit[j] && core_high_edges >= 4;
      if (out_valid[j] && $isunknown({out_sop[j], out_eop[j], out_data[64*j +: 64]}))
        fail($sformatf("output %0d: unknown beat", j));
      if (!out_valid[j] && {out_sop[j], out_eop[j]} !== 2'b00)
        fail($sformatf("output %0d: out_sop %b, out_eop %b with out_valid low", j, out_sop[j], out_eop[j]));
      model_egress_cycle(model, j, out_valid[j], out_sop[j], out_eop[j], out_data[64*j +: 64], credit, edge_count);
    end
  endtask

  function automatic beat_t junk_beat();
    beat_t value;
    value.valid = 0;
    value.sop = junk.chance(50);
    value.eop = junk.chance(50);
    value.dest = junk.next();
    value.data = junk.word();
    return value;
  endfunction

  task automatic drive_ingress(int i);
    bit accepting = rst_n && core_high_edges + 1 >= 3;
    beat_t value = junk_beat();
    if (accepting && senders[i].items.size() > 0) begin
      send_item item = senders[i].items[0];
      beat_t next = item.beats[senders[i].position];
      bit blocked = next.valid && next.sop && !item.ignore_credits && model.ingress[i].outstanding >= QUEUE_CELLS;
      if (!blocked) begin
        value = next;
        senders[i].position++;
        if (senders[i].position >= item.beats.size()) begin
          void'(senders[i].items.pop_front());
          senders[i].position = 0;
        end
      end
    end else if (!accepting && junk_in_reset) begin
      value.valid = junk.chance(60);
    end
    driven[i] = value;
    in_valid[i] = value.valid;
    in_sop[i] = value.sop;
    in_eop[i] = value.eop;
    in_dest[8*i +: 8] = value.dest;
    in_data[64*i +: 64] = value.data;
  endtask

  task automatic drive_egress_credit(int j);
    egress_link link = model.egress[j];
    bit value = 0;
    if (link.pounce_armed && link.pounce_edge == NEVER && link.starts.size() > link.pounce_base)
      link.pounce_edge = link.starts[link.pounce_base] + BEATS + link.pounce_offset;
    if (rst_n && core_high_edges + 1 >= 4) begin
      if (link.pounce_armed && link.pounce_edge == edge_count + 1) begin
        value = 1;
        link.pounce_armed = 0;
        if (link.held > 0)
          link.held--;
        else
          link.early++;
      end else if (link.extra > 0) begin
        value = 1;
        link.extra--;
      end else if (link.returns.size() > 0 && link.returns[0] <= edge_count + 1) begin
        value = 1;
        void'(link.returns.pop_front());
      end
    end else if (junk_in_reset) begin
      value = junk.chance(40);
    end
    if (value)
      link.sent_credits++;
    out_credit[j] = value;
  endtask

  task automatic abort_run();
    $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
    $finish;
  endtask

  // AHB-Lite master, one hclk cycle: response of the data phase, then the next address phase

  task automatic ahb_cycle();
    realtime coming_time = $realtime + hclk_period / 2;
    int coming_edge = edges_by(coming_time);
    bit ready_out = ahb_hreadyout;
    bit response = ahb_hresp;
    bit [31:0] rdata = ahb_hrdata;
    bit ready;
    bit active;
    bit ours;

    // Reset: requested, held, released
    if (hresetn && hreset_request > 0) begin
      hreset_length = hreset_request;
      hreset_request = 0;
      hresetn = 0;
      hreset_low_edges = 0;
      if (data_phase != null)
        ahb_abort(data_phase, coming_edge);
      if (held != null)
        ahb_abort(held, coming_edge);
      data_phase = null;
      held = null;
      owner_next = 0;
      other_ready = 1;
      error_first = 0;
      drive_address(null);
      return;
    end
    if (!hresetn) begin
      hreset_low_edges++;
      if (hreset_low_edges >= 2 && (ready_out !== 1'b1 || response !== 1'b0))
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b during hresetn", ready_out, response));
      if (hreset_low_edges < hreset_length) begin
        drive_address(null);
        return;
      end
      hresetn = 1;
    end

    // Data phase
    active = data_phase != null;
    ours = 0;
    if (active)
      ours = data_phase.select;
    ahb_hwdata = junk.next();
    if (active)
      if (data_phase.write)
        ahb_hwdata = data_phase.wdata;
    other_ready = 1;
    if (active && !ours)
      other_ready = data_phase.waits >= data_phase.other_waits;
    ready = data_phase_here ? ready_out : other_ready;
    if (ours) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown ahb_hreadyout or ahb_hresp");
      check_response_protocol(ready_out, response);
    end
    if (active) begin
      if (ready) begin
        ahb_complete(data_phase, response, rdata, coming_edge, coming_time);
      end else begin
        data_phase.waits++;
        if (data_phase.waits == 400)
          fail($sformatf("AHB %s waited 400 cycles", data_phase.name()));
      end
    end

    // Address phase
    if (held == null && ahb_queue.size() > 0) begin
      if (ahb_queue[0].not_before == 0 || rst_n && hclk_edges_since_rise + 1 >= ahb_queue[0].not_before) begin
        held = ahb_queue.pop_front();
      end else if (!rst_n && release_armed && ahb_queue[0].not_before == 1) begin
        held = ahb_queue.pop_front();
        release_armed = 0;
        first_after_rise = held;
      end
    end
    drive_address(held);
    if (ready) begin
      data_phase = held;
      held = null;
      if (data_phase != null) begin
        data_phase.started = 1;
        data_phase.start_time = coming_time;
        data_phase.start_edge = coming_edge;
        data_phase.edges_since_rise = hclk_edges_since_rise + 1;
        if (data_phase == first_after_rise)
          data_phase.edges_since_rise = 1;
        if (data_phase.select)
          model_access_begin(model, data_phase, coming_edge);
      end
      error_first = 0;
      owner_next = 0;
      if (data_phase != null)
        owner_next = data_phase.select;
    end
  endtask

  task automatic drive_address(ahb_transfer item);
    if (item == null) begin
      ahb_hsel = (ahb_junk && !hresetn) ? junk.chance(50) : 1'b0;
      ahb_htrans = (ahb_junk && !hresetn) ? 2'(junk.next()) : 2'b00;
      ahb_haddr = junk.next();
      ahb_hwrite = junk.chance(50);
      ahb_hsize = (ahb_junk && !hresetn) ? 3'(junk.next()) : 3'd2;
      ahb_hburst = junk.next();
      ahb_hprot = junk.next();
      if (!hresetn)
        ahb_hwdata = junk.next();
      return;
    end
    ahb_hsel = item.select;
    ahb_haddr = item.address;
    ahb_htrans = item.trans;
    ahb_hwrite = item.write;
    ahb_hsize = item.size;
    ahb_hburst = item.burst;
    ahb_hprot = item.prot;
  endtask

  // An ERROR takes two cycles, the first with ahb_hreadyout low
  task automatic check_response_protocol(bit ready_out, bit response);
    if (response && !ready_out) begin
      if (error_first)
        fail("ahb_hresp ERROR held low-ready for more than one cycle");
      error_first = 1;
    end else if (response && ready_out) begin
      if (!error_first)
        fail("ERROR response without its first cycle");
      error_first = 0;
    end else begin
      if (error_first)
        fail("ERROR response cut short after its first cycle");
      error_first = 0;
    end
  endtask

  function automatic int hclk_edges_between(realtime first, realtime last);
    int low = int'($floor((first - hclk_offset) / hclk_period + 1.0e-6)) + 1;
    int high = int'($ceil((last - hclk_offset) / hclk_period - 1.0e-6)) - 1;
    return high >= low ? high - low + 1 : 0;
  endfunction

  // Responses allowed around a core reset. The AHB side may take four hclk edges to see rst_n fall, as it may to
  // see it rise, so an access ending earlier than that may still be served.
  function automatic int core_rule(ahb_transfer item);
    realtime fall = -1.0;
    realtime rise = 1.0e12;
    foreach (falls[k])
      if (falls[k] <= item.end_time)
        fall = falls[k];
    foreach (rises[k])
      if (rises[k] > fall && rises[k] < rise)
        rise = rises[k];
    if (fall >= 0.0) begin
      realtime low_until = rise < item.end_time ? rise : item.end_time;
      if (low_until >= item.start_time) begin
        if (hclk_edges_between(fall, low_until) >= 4)
          return RULE_ERROR;
        return RULE_EITHER;
      end
    end
    if (item.edges_since_rise < 4)
      return RULE_EITHER;
    return RULE_OKAY;
  endfunction

  task automatic ahb_complete(ahb_transfer item, bit response, bit [31:0] rdata, int clock_edge, realtime moment);
    int rule;
    bit served;
    item.done = 1;
    item.response = response;
    item.rdata = rdata;
    item.end_edge = clock_edge;
    item.end_time = moment;
    if (!item.select)
      return;
    if (item.trans[1] == 1'b0) begin
      if (response || item.waits != 0)
        fail($sformatf("%s: IDLE or BUSY got %0d wait cycles and hresp %0d", item.name(), item.waits, response));
      return;
    end
    rule = core_rule(item);
    if (item.kind == REG_BAD)
      rule = RULE_ERROR;
    item.expect_okay = rule == RULE_OKAY;
    item.expect_error = rule == RULE_ERROR;
    if (rule == RULE_ERROR && !response)
      fail($sformatf("%s: OKAY, expected ERROR (address phase %.3f ns, response %.3f ns, rst_n fell at %.3f ns)",
                     item.name(), item.start_time, item.end_time, falls.size() > 0 ? falls[$] : -1.0));
    if (rule == RULE_OKAY && response)
      fail($sformatf("%s: ERROR, expected OKAY", item.name()));
    served = !response && item.kind != REG_BAD;
    if (ahb_verbose)
      $display("  cycle %0d: %s -> %s 0x%08h after %0d waits", edge_count, item.name(), response ? "ERROR" : "OKAY", rdata,
               item.waits);
    if (item.write)
      model_write_end(model, item, served, 0, clock_edge);
    else if (served && (rule == RULE_OKAY || item.kind == REG_ID))
      model_check_read(model, item);
  endtask

  task automatic ahb_abort(ahb_transfer item, int clock_edge);
    item.aborted = 1;
    item.done = 1;
    if (item.started && item.select && item.write && item.trans[1])
      model_write_end(model, item, 0, 1, clock_edge);
  endtask

  // Helpers for the tests

  task automatic note(string text);
    $display("[%0d] %s: %s", edge_count, test_name, text);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic ahb_post(ahb_transfer item);
    ahb_queue.push_back(item);
  endtask

  task automatic ahb_wait(ahb_transfer item);
    while (!item.done)
      @(htick);
    @(tick);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    ahb_transfer item = new(address, 1, data);
    ahb_post(item);
    ahb_wait(item);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    ahb_transfer item = new(address, 0, 0);
    ahb_post(item);
    ahb_wait(item);
    data = item.rdata;
  endtask

  task automatic reg_check(bit [11:0] address);
    bit [31:0] data;
    reg_read(address, data);
  endtask

  function automatic beat_t idle_beat();
    return junk_beat();
  endfunction

  // A well-formed cell, optionally with idle cycles before it and between its beats
  function automatic send_item cell_item(int i, bit [7:0] dest, int idle_before = 0, int gaps = 0);
    send_item item = new();
    bit [63:0] head = rng.word();
    head[63:61] = i;
    head[60:48] = senders[i].tag;
    senders[i].tag++;
    repeat (idle_before)
      item.beats.push_back(idle_beat());
    for (int b = 0; b < BEATS; b++) begin
      beat_t value;
      value.valid = 1;
      value.sop = b == 0;
      value.eop = b == BEATS - 1;
      value.dest = b == 0 ? dest : 8'(rng.next());
      value.data = b == 0 ? head : rng.word();
      item.beats.push_back(value);
      if (b < BEATS - 1 && gaps > 0 && rng.chance(25))
        repeat (rng.range(1, gaps))
          item.beats.push_back(idle_beat());
    end
    return item;
  endfunction

  // The beats of a cell from first to last, to be cut or changed by a test
  function automatic send_item part_item(send_item whole, int first, int last);
    send_item item = new();
    for (int b = first; b <= last; b++)
      item.beats.push_back(whole.beats[b]);
    return item;
  endfunction

  task automatic send(int i, send_item item);
    senders[i].items.push_back(item);
  endtask

  task automatic send_cells(int i, bit [7:0] dest, int count, int idle_before = 0, int gaps = 0);
    for (int c = 0; c < count; c++)
      send(i, cell_item(i, dest, idle_before, gaps));
  endtask

  function automatic bit senders_idle();
    for (int i = 0; i < PORTS; i++)
      if (!senders[i].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_senders(int timeout = 20000);
    int waited = 0;
    while (!senders_idle() && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (!senders_idle())
      fail("ingress neighbors could not send their cells");
  endtask

  task automatic set_neighbor(int j, neighbor_t mode, int low = 1, int high = 1);
    model.egress[j].mode = mode;
    model.egress[j].delay_low = low;
    model.egress[j].delay_high = high;
  endtask

  task automatic set_neighbors(neighbor_t mode, int low = 1, int high = 1);
    for (int j = 0; j < PORTS; j++)
      set_neighbor(j, mode, low, high);
  endtask

  // Held credits go back one per cycle
  task automatic release_held(int j, int count = -1);
    egress_link link = model.egress[j];
    int last = link.returns.size() > 0 ? link.returns[$] : edge_count;
    if (count < 0 || count > link.held)
      count = link.held;
    if (last < edge_count)
      last = edge_count;
    for (int k = 1; k <= count; k++)
      link.returns.push_back(last + k);
    link.held -= count;
  endtask

  task automatic restart_neighbor(int j);
    model.egress[j].held = 0;
    model.egress[j].returns.delete();
  endtask

  task automatic wait_started(int j, int count, string what, int timeout = 600);
    int waited = 0;
    while (model.egress[j].started < count && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (model.egress[j].started < count)
      fail($sformatf("%s: output %0d started %0d cells, expected %0d", what, j, model.egress[j].started, count));
  endtask

  task automatic expect_started(int j, int count, string what);
    if (model.egress[j].started != count)
      fail($sformatf("%s: output %0d started %0d cells, expected %0d", what, j, model.egress[j].started, count));
  endtask

  // Quiet design: every cell sent, every credit back, nothing left that must leave
  task automatic drain(string label, int timeout = 8000);
    int idle = 0;
    int waited = 0;
    bit busy;
    forever begin
      @(tick);
      waited++;
      busy = !senders_idle() || out_valid != 0;
      for (int k = 0; k < PORTS; k++)
        if (model.ingress[k].outstanding != 0 || model.egress[k].beat != 0)
          busy = 1;
      idle = busy ? 0 : idle + 1;
      if (idle >= 48 && model_must_pending(model) == 0)
        break;
      if (waited >= timeout) begin
        fail($sformatf("%s: the design did not drain in %0d cycles", label, timeout));
        for (int k = 0; k < PORTS; k++)
          if (model.ingress[k].outstanding != 0)
            fail($sformatf("input %0d still has %0d credits out", k, model.ingress[k].outstanding));
        model_report_pending(model);
        break;
      end
    end
    note($sformatf("%s: drained after %0d cycles", label, waited));
  endtask

  task automatic check_counters(string label);
    ahb_transfer reads[$];
    for (int k = 0; k < PORTS; k++) begin
      ahb_transfer item = new(ADDR_IN_CELLS + 12'(4 * k), 0, 0);
      ahb_post(item);
      reads.push_back(item);
    end
    for (int k = 0; k < PORTS; k++) begin
      ahb_transfer item = new(ADDR_OUT_CELLS + 12'(4 * k), 0, 0);
      ahb_post(item);
      reads.push_back(item);
    end
    foreach (reads[k])
      ahb_wait(reads[k]);
    note($sformatf("%s: counters read", label));
  endtask

  function automatic real cycles_per_cell(int j, int base, int first, int count);
    egress_link link = model.egress[j];
    if (link.starts.size() < base + first + count + 1)
      return -1.0;
    return real'(link.starts[base + first + count] - link.starts[base + first]) / count;
  endfunction

  // Slowest output of a phase, where too few cells fail
  function automatic real worst_rate(int base [PORTS], bit [7:0] outputs, int first, int count, string label);
    real worst = 0.0;
    for (int j = 0; j < PORTS; j++) begin
      real rate;
      if (!outputs[j])
        continue;
      rate = cycles_per_cell(j, base[j], first, count);
      if (rate < 0.0)
        fail($sformatf("%s: output %0d sent too few cells to measure", label, j));
      else if (rate > worst)
        worst = rate;
    end
    return worst;
  endfunction

  task automatic mark_starts(output int base [PORTS]);
    for (int j = 0; j < PORTS; j++)
      base[j] = model.egress[j].starts.size();
  endtask

  task automatic core_reset_begin();
    rst_n = 0;
    hclk_edges_since_rise = 0;
    falls.push_back($realtime);
    model.regs.reset(edge_count);
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    rises.push_back($realtime);
    hclk_edges_since_rise = 0;
    model.regs.reset(edge_count);
  endtask

  // Release rst_n between an hclk falling edge and the next rising edge, which is then edge 1 after the rise
  task automatic core_reset_end_aligned(bit armed);
    release_armed = armed;
    @(htick);
    @(tick);
    core_reset_end();
    if (release_armed)
      fail("no access was ready for the first hclk edge after rst_n rose");
    release_armed = 0;
  endtask

  // rst_n low for exactly this many clk edges
  task automatic core_reset(int length);
    core_reset_begin();
    repeat (length) @(tick);
    core_reset_end();
  endtask

  task automatic ahb_reset_begin(int length);
    hreset_request = length;
    while (hresetn)
      @(htick);
  endtask

  task automatic ahb_reset_end();
    while (!hresetn)
      @(htick);
    @(tick);
  endtask

  task automatic initial_reset();
    hreset_length = 8;
    repeat (24) @(tick);
    core_reset_end();
    while (!hresetn)
      @(htick);
    @(tick);
    wait_cycles(8);
    note("out of reset");
  endtask

  task automatic finish_test();
    drain("end");
    check_counters("end");
    for (int i = 0; i < PORTS; i++)
      note($sformatf("input %0d: %0d cells started, %0d queued, %0d dropped, %0d beats ignored", i,
                     model.ingress[i].sops, model.ingress[i].queued, model.ingress[i].dropped, model.ingress[i].ignored));
    for (int j = 0; j < PORTS; j++)
      note($sformatf("output %0d: %0d cells sent", j, model.egress[j].started));
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      note("passed");
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Full-permutation unicast

  // One permutation phase and its slowest output
  task automatic unicast_phase(int permutation [PORTS], int cells, int warm, int measured, string label, output real rate);
    int base [PORTS];
    mark_starts(base);
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'd1 << permutation[i], cells);
    drain(label);
    rate = worst_rate(base, 8'hFF, warm, measured, label);
    note($sformatf("%s: %.3f cycles per cell on the slowest output", label, rate));
    if (rate > 8.0)
      fail($sformatf("%s runs at %.3f cycles per cell, more than 8", label, rate));
  endtask

  // Wait until every output has started count cells after base
  task automatic wait_starts(int base [PORTS], int count);
    bit done;
    do begin
      @(posedge clk);
      done = 1;
      for (int j = 0; j < PORTS; j++)
        if (model.egress[j].starts.size() < base[j] + count)
          done = 0;
    end while (!done);
  endtask

  // Print the window of sustained permutation unicast, in which all eight row buses stream, for a power run
  task automatic unicast_window(int warm, int measured);
    int base [PORTS];
    mark_starts(base);
    wait_starts(base, warm);
    $display("FIGURE unicast_power_from_ns %.3f", $realtime);
    wait_starts(base, warm + measured);
    $display("FIGURE unicast_power_to_ns %.3f", $realtime);
  endtask

  task automatic run_unicast();
    int permutation [PORTS];
    real rate;
    real worst = 0.0;
    set_neighbors(PROMPT, 2, 2);

    // Long phases for the figure
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < PORTS; i++)
        permutation[i] = p == 0 ? i : PORTS - 1 - i;
      if (p == 0)
        fork
          unicast_phase(permutation, 84, 16, 64, $sformatf("permutation %0d, 84 cells", p), rate);
          unicast_window(16, 64);
        join
      else
        unicast_phase(permutation, 84, 16, 64, $sformatf("permutation %0d, 84 cells", p), rate);
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE unicast_cycles_per_cell %.3f", worst);

    // Every input and output pair once
    for (int shift = 1; shift < PORTS; shift++) begin
      for (int i = 0; i < PORTS; i++)
        permutation[i] = (i + shift) % PORTS;
      unicast_phase(permutation, 28, 4, 20, $sformatf("shift %0d, 28 cells", shift), rate);
    end

    note("saturated hot spots: round robin over the inputs that hold cells");
    hot_spot('{0: 8'hFF, default: 8'h00}, 10);
    hot_spot('{5: 8'hFF, default: 8'h00}, 6);
    hot_spot('{0: 8'h42, 3: 8'h81, default: 8'h00}, 8);
    hot_spot('{0: 8'h2C, 6: 8'h11, default: 8'h00}, 8);
  endtask

  // Inputs named in sources[j] unicast to output j with equal counts, which keeps each of their crosspoint buffers
  // holding a cell after the first round. Every cell after that round must come from the next input in the ring.
  task automatic hot_spot(bit [7:0] sources [PORTS], int cells);
    int base [PORTS];
    string label;
    mark_starts(base);
    for (int j = 0; j < PORTS; j++)
      for (int c = 0; c < cells; c++)
        for (int i = 0; i < PORTS; i++)
          if (sources[j][i])
            send(i, cell_item(i, 8'd1 << j));
    drain("hot spot");
    for (int j = 0; j < PORTS; j++) begin
      egress_link link = model.egress[j];
      int ring = $countones(sources[j]);
      int first = base[j] + ring;
      int wrong = 0;
      if (ring == 0)
        continue;
      label = $sformatf("output %0d fed by inputs %b", j, sources[j]);
      if (link.sources.size() != base[j] + ring * cells) begin
        fail($sformatf("%s: %0d cells sent, expected %0d", label, link.sources.size() - base[j], ring * cells));
        continue;
      end
      for (int k = first; k < link.sources.size(); k++) begin
        int previous = link.sources[k - 1];
        int expected = next_in_ring(previous, sources[j]);
        if (link.sources[k] != expected) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: cell %0d came from input %0d after input %0d, expected input %0d", label, k - base[j],
                           link.sources[k], previous, expected));
        end
      end

      // Each window of eight cells holds every input of a full hot spot once
      if (ring == PORTS) begin
        for (int k = first; k + PORTS <= link.sources.size(); k++) begin
          bit [7:0] seen = 0;
          for (int m = k; m < k + PORTS; m++)
            seen[link.sources[m]] = 1;
          if (seen != 8'hFF) begin
            fail($sformatf("%s: cells %0d to %0d came from inputs %b only", label, k - base[j], k - base[j] + 7, seen));
            break;
          end
        end
      end
      note($sformatf("%s: %0d cells, %0d out of round-robin order", label, ring * cells, wrong));
    end
  endtask

  // One input broadcasting

  task automatic broadcast_phase(int source, int cells, int warm, int measured, output real rate);
    int base [PORTS];
    mark_starts(base);
    send_cells(source, 8'hFF, cells);
    drain($sformatf("broadcast from input %0d", source));
    rate = worst_rate(base, 8'hFF, warm, measured, "broadcast");
    note($sformatf("input %0d broadcasts %0d cells: %.3f cycles per cell on the slowest output", source, cells, rate));
    if (rate > 8.0)
      fail($sformatf("broadcast from input %0d runs at %.3f cycles per cell, more than 8", source, rate));
  endtask

  task automatic run_broadcast();
    real rate;
    set_neighbors(PROMPT, 2, 2);
    broadcast_phase(0, 84, 16, 64, rate);
    $display("FIGURE broadcast_cycles_per_cell %.3f", rate);
    for (int source = 1; source < PORTS; source++)
      broadcast_phase(source, 24, 4, 16, rate);
  endtask

  // Power workload: every input broadcasting back to back

  task automatic run_workload();
    int base [PORTS];
    real rate;
    realtime window_end;
    realtime last_start;
    set_neighbors(PROMPT, 2, 2);
    mark_starts(base);
    watch_base = model.ingress[0].queued;
    watch_first = 1;
    note("all inputs broadcast 12 cells each");
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'hFF, 12);
    drain("workload");
    window_end = first_complete + 24 * clk_period;
    rate = worst_rate(base, 8'hFF, 16, 64, "workload");
    last_start = 0;
    for (int j = 0; j < PORTS; j++)
      if (model.egress[j].starts.size() > 0 && model.egress[j].starts[$] * clk_period > last_start)
        last_start = (model.egress[j].starts[$] - 0.5) * clk_period;
    note($sformatf("opening burst from %.3f ns to %.3f ns", first_complete, window_end));
    $display("FIGURE power_from_ns %.3f", first_complete);
    $display("FIGURE power_to_ns %.3f", window_end);
    $display("FIGURE workload_from_ns %.3f", window_end);
    $display("FIGURE workload_to_ns %.3f", last_start + 8 * clk_period);
    $display("FIGURE workload_cycles_per_cell %.3f", rate);
    if (first_complete == 0)
      fail("the first cells of the workload were never complete");
  endtask

  // Random multicast with enable and limit changes

  function automatic bit [7:0] random_dest();
    int pick = rng.below(100);
    if (pick < 45)
      return 8'd1 << rng.below(PORTS);
    if (pick < 85) begin
      bit [7:0] dest = rng.next();
      return dest == 0 ? 8'h81 : dest;
    end
    return 8'hFF;
  endfunction

  // Draws one at a time, so that every simulator makes the same cells
  function automatic send_item random_cell(int i, int back_to_back, int idle_most, int gap_percent);
    bit [7:0] dest;
    int idle;
    int gaps;
    dest = random_dest();
    idle = 0;
    if (!rng.chance(back_to_back))
      idle = rng.range(1, idle_most);
    gaps = 0;
    if (rng.chance(gap_percent))
      gaps = 3;
    return cell_item(i, dest, idle, gaps);
  endfunction

  function automatic bit [7:0] random_enables(int percent);
    bit [7:0] value = 0;
    for (int k = 0; k < PORTS; k++)
      value[k] = rng.chance(percent);
    return value;
  endfunction

  task automatic run_random();
    int actions = 0;
    for (int j = 0; j < PORTS; j++) begin
      int low = rng.range(0, 4);
      set_neighbor(j, RANDOM, low, low + rng.range(2, 30));
    end
    for (int i = 0; i < PORTS; i++)
      for (int c = 0; c < 70; c++)
        send(i, random_cell(i, 40, 16, 20));
    note("random multicast traffic on every input");
    while (!senders_idle() && actions < 60) begin
      int pick = rng.below(9);
      int port = rng.below(PORTS);
      bit [31:0] data;
      wait_cycles(rng.range(30, 120));
      actions++;
      case (pick)
        0: begin
          data = random_enables(85);
          note($sformatf("IN_ENABLE = 0x%02h", data[7:0]));
          reg_write(ADDR_IN_ENABLE, data);
        end
        1: begin
          data = random_enables(85);
          note($sformatf("OUT_ENABLE = 0x%02h", data[7:0]));
          reg_write(ADDR_OUT_ENABLE, data);
        end
        2: begin
          data = 0;
          if (!rng.chance(15))
            data = rng.range(1, 15);
          note($sformatf("OUT_CREDIT_LIMIT[%0d] = %0d", port, data));
          reg_write(ADDR_LIMIT + 12'(4 * port), data | (rng.next() & 32'hFFFF_FFF0));
        end
        3: begin
          int low = rng.range(0, 6);
          note($sformatf("egress neighbor %0d returns credits after %0d to %0d cycles", port, low, low + 20));
          set_neighbor(port, RANDOM, low, low + 20);
          release_held(port);
        end
        4: begin
          note($sformatf("egress neighbor %0d holds its credits", port));
          set_neighbor(port, HOLD);
        end
        5: begin
          bit [11:0] address = rng.chance(50) ? ADDR_IN_CELLS + 12'(4 * port) : ADDR_OUT_CELLS + 12'(4 * port);
          reg_check(address);
          reg_check(ADDR_LIMIT + 12'(4 * port));
          reg_check(rng.chance(50) ? ADDR_IN_ENABLE : ADDR_OUT_ENABLE);
        end
        6: begin
          data = rng.next() & 32'h0000_FFFF;
          note($sformatf("COUNTER_CLEAR = 0x%04h", data));
          reg_write(ADDR_COUNTER_CLEAR, data);
        end
        7: begin
          bit [31:0] enables;
          note($sformatf("egress neighbor %0d restarts", port));
          reg_read(ADDR_OUT_ENABLE, enables);
          reg_write(ADDR_OUT_ENABLE, enables & ~(32'd1 << port));
          restart_neighbor(port);
          reg_write(ADDR_CREDIT_CLEAR, 32'd1 << port);
          reg_write(ADDR_OUT_ENABLE, enables | (32'd1 << port));
        end
        default: begin
          note("all ports enabled, limits back to 8");
          reg_write(ADDR_IN_ENABLE, 32'hFF);
          reg_write(ADDR_OUT_ENABLE, 32'hFF);
          for (int j = 0; j < PORTS; j++)
            if (model.regs.limit[j].at(edge_count) == 16'd1)
              reg_write(ADDR_LIMIT + 12'(4 * j), 8);
        end
      endcase
    end
    note("restore every port");
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    for (int j = 0; j < PORTS; j++) begin
      reg_write(ADDR_LIMIT + 12'(4 * j), 8);
      set_neighbor(j, RANDOM, 1, 12);
      release_held(j);
    end
    wait_senders();
    drain("random");
  endtask

  // Every row of the table of arriving cells

  task automatic malformed_round(int i);
    send_item whole;
    send_item item;
    int length;

    // Good cell, then empty bitmap
    send(i, cell_item(i, random_dest()));
    send(i, cell_item(i, 8'h00));
    send(i, cell_item(i, random_dest()));

    // Early eop
    length = rng.range(1, 7);
    whole = cell_item(i, random_dest());
    item = part_item(whole, 0, length - 1);
    item.beats[length - 1].eop = 1;
    send(i, item);
    send(i, cell_item(i, random_dest()));

    // No eop at beat 7, then two stray beats
    whole = cell_item(i, random_dest());
    whole.beats[BEATS - 1].eop = 0;
    send(i, whole);
    whole = cell_item(i, random_dest());
    item = part_item(whole, 1, 2);
    send(i, item);
    send(i, cell_item(i, random_dest()));

    // New sop while a cell is open
    length = rng.range(1, 7);
    whole = cell_item(i, random_dest());
    item = part_item(whole, 0, length - 1);
    send(i, item);
    send(i, cell_item(i, random_dest()));

    // Beats without sop while no cell is open
    whole = cell_item(i, random_dest());
    send(i, part_item(whole, 3, 5));

    // One-beat cell with an empty bitmap
    whole = cell_item(i, 8'h00);
    item = part_item(whole, 0, 0);
    item.beats[0].eop = 1;
    send(i, item);
    send(i, cell_item(i, random_dest(), 0, 2));

    // Open cell dropped and a one-beat cell dropped on the same beat
    whole = cell_item(i, random_dest());
    send(i, part_item(whole, 0, 6));
    whole = cell_item(i, random_dest());
    item = part_item(whole, 0, 0);
    item.beats[0].eop = 1;
    send(i, item);
    send(i, cell_item(i, random_dest()));
  endtask

  task automatic run_malformed();
    send_item whole [PORTS];
    send_item item;
    set_neighbors(PROMPT, 1, 1);

    note("malformed cells between good ones at full rate on every input");
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < PORTS; i++)
        malformed_round(i);
    wait_senders();
    drain("malformed rounds");

    note("single-beat drops, one a cycle, on every input");
    for (int i = 0; i < PORTS; i++) begin
      for (int c = 0; c < 12; c++) begin
        item = part_item(cell_item(i, random_dest()), 0, 0);
        item.beats[0].eop = 1;
        send(i, item);
      end
      send(i, part_item(cell_item(i, random_dest()), 0, 4));
      item = part_item(cell_item(i, random_dest()), 0, 0);
      item.beats[0].eop = 1;
      send(i, item);
      for (int c = 0; c < 4; c++)
        send(i, cell_item(i, 8'h00));
    end
    drain("single-beat drops");

    note("every input disabled at beat 0 and enabled during the cell");
    reg_write(ADDR_IN_ENABLE, 32'h00);
    for (int i = 0; i < PORTS; i++) begin
      whole[i] = cell_item(i, 8'd1 << ((i + 2) % PORTS));
      send(i, part_item(whole[i], 0, 2));
    end
    wait_senders();
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    for (int i = 0; i < PORTS; i++) begin
      send(i, part_item(whole[i], 3, BEATS - 1));
      send_cells(i, 8'd1 << ((i + 2) % PORTS), 3);
    end
    drain("disabled at beat 0");

    note("every input overruns its credits while its output is stopped");
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 0);
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'd1 << i, 18);
    wait_senders();
    wait_cycles(80);
    for (int i = 0; i < PORTS; i++) begin
      if (model.ingress[i].outstanding != QUEUE_CELLS)
        fail($sformatf("input %0d has %0d credits out, expected %0d with its queue full", i,
                       model.ingress[i].outstanding, QUEUE_CELLS));
      model.ingress[i].frozen = model.ingress[i].outstanding;
      item = cell_item(i, 8'd1 << i);
      item.ignore_credits = 1;
      send(i, item);
    end
    wait_senders();
    wait_cycles(24);
    for (int i = 0; i < PORTS; i++) begin
      item = cell_item(i, 8'h00);
      item.ignore_credits = 1;
      send(i, item);
    end
    wait_senders();
    wait_cycles(24);
    for (int i = 0; i < PORTS; i++)
      model.ingress[i].frozen = 0;
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 8);
    drain("overrun");

    note("malformed cells on every input with random credit delays");
    set_neighbors(RANDOM, 0, 12);
    for (int i = 0; i < PORTS; i++)
      malformed_round(i);
    wait_senders();
  endtask

  // Register map

  task automatic run_ahb();
    ahb_transfer batch[$];
    ahb_transfer item;
    bit [31:0] data;
    set_neighbors(PROMPT, 1, 1);

    note("reset values");
    ahb_verbose = 1;
    for (int a = 0; a <= 12'h080; a += 4) begin
      item = new(12'(a), 0, 0);
      ahb_post(item);
      batch.push_back(item);
    end
    foreach (batch[k])
      ahb_wait(batch[k]);
    batch.delete();
    ahb_verbose = verbose;

    note("read and write registers");
    for (int k = 0; k < 4; k++) begin
      bit [31:0] pattern [4] = '{32'hFFFF_FF5A, 32'h0000_00A5, 32'h1234_5600, 32'hFFFF_FFFF};
      reg_write(ADDR_IN_ENABLE, pattern[k]);
      reg_check(ADDR_IN_ENABLE);
      reg_write(ADDR_OUT_ENABLE, ~pattern[k]);
      reg_check(ADDR_OUT_ENABLE);
    end
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 32'hABCD_EF00 | ((5 * j + 3) % 16));
    for (int j = 0; j < PORTS; j++)
      reg_check(ADDR_LIMIT + 12'(4 * j));
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 15 - ((5 * j + 3) % 16));
    for (int j = 0; j < PORTS; j++)
      reg_check(ADDR_LIMIT + 12'(4 * j));
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 8);

    note("read-only and write-only registers");
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_IN_CELLS + 8, 32'h55);
    reg_write(ADDR_OUT_CELLS + 12, 32'h77);
    reg_check(ADDR_IN_CELLS + 8);
    reg_check(ADDR_OUT_CELLS + 12);
    reg_check(ADDR_CREDIT_CLEAR);
    reg_check(ADDR_COUNTER_CLEAR);

    note("unmapped, unaligned and wrong-size accesses");
    begin
      bit [11:0] unmapped [8] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h084, 12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[k]) begin
        reg_check(unmapped[k]);
        reg_write(unmapped[k], 32'h0);
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      item = new(ADDR_IN_ENABLE, 1, 32'h0);
      item.size = size;
      ahb_post(item);
      ahb_wait(item);
      item = new(ADDR_LIMIT, 1, 32'h1);
      item.size = size;
      ahb_post(item);
      ahb_wait(item);
      item = new(ADDR_ID, 0, 0);
      item.size = size;
      ahb_post(item);
      ahb_wait(item);
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_OUT_ENABLE + 12'(offset), 32'h0);
      reg_write(ADDR_LIMIT + 12'(4 + offset), 32'h0);
      reg_write(ADDR_COUNTER_CLEAR + 12'(offset), 32'hFFFF);
      reg_check(ADDR_ID + 12'(offset));
    end
    reg_check(ADDR_IN_ENABLE);
    reg_check(ADDR_OUT_ENABLE);
    reg_check(ADDR_LIMIT);
    reg_check(ADDR_LIMIT + 4);

    note("IDLE, BUSY and unselected transfers");
    for (int trans = 0; trans < 2; trans++) begin
      item = new(ADDR_IN_ENABLE, 1, 32'h0);
      item.trans = trans;
      ahb_post(item);
      ahb_wait(item);
    end
    item = new(ADDR_OUT_ENABLE, 1, 32'h0);
    item.select = 0;
    item.other_waits = 3;
    ahb_post(item);
    item = new(ADDR_IN_ENABLE, 1, 32'h0);
    item.select = 0;
    ahb_post(item);
    item = new(ADDR_OUT_ENABLE, 0, 0);
    ahb_post(item);
    ahb_wait(item);
    reg_check(ADDR_IN_ENABLE);

    note("back-to-back accesses and a burst");
    for (int k = 0; k < 3; k++) begin
      item = new(ADDR_IN_ENABLE, 1, 32'h0F << k);
      ahb_post(item);
      batch.push_back(item);
      item = new(ADDR_IN_ENABLE, 0, 0);
      ahb_post(item);
      batch.push_back(item);
      item = new(ADDR_OUT_ENABLE, 1, 32'hF0 >> k);
      ahb_post(item);
      batch.push_back(item);
      item = new(ADDR_LIMIT + 12'(4 * k), 1, 3 + k);
      ahb_post(item);
      batch.push_back(item);
      item = new(ADDR_LIMIT + 12'(4 * k), 0, 0);
      ahb_post(item);
      batch.push_back(item);
      item = new(ADDR_OUT_ENABLE, 0, 0);
      ahb_post(item);
      batch.push_back(item);
    end
    for (int k = 0; k < 4; k++) begin
      item = new(ADDR_LIMIT + 12'(16 + 4 * k), 1, 12 - k);
      item.trans = k == 0 ? 2'b10 : 2'b11;
      item.burst = 3'b011;
      ahb_post(item);
      batch.push_back(item);
    end
    for (int k = 0; k < 4; k++) begin
      item = new(ADDR_LIMIT + 12'(16 + 4 * k), 0, 0);
      item.trans = k == 0 ? 2'b10 : 2'b11;
      item.burst = 3'b001;
      item.prot = 4'(k);
      ahb_post(item);
      batch.push_back(item);
    end
    foreach (batch[k])
      ahb_wait(batch[k]);
    batch.delete();
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), 8);

    note("cell counters");
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'd1 << ((i + 3) % PORTS), i + 1);
    send(2, cell_item(2, 8'h00));
    drain("counter traffic");
    check_counters("after traffic");

    note("COUNTER_CLEAR of single counters");
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_4112);
    check_counters("after a partial clear");
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'hFF >> i, 2);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(20);
      reg_check(ADDR_IN_CELLS + 12'(4 * k));
      reg_check(ADDR_OUT_CELLS + 12'(4 * k));
    end
    drain("more traffic");
    check_counters("after more traffic");
    reg_write(ADDR_COUNTER_CLEAR, 32'h0000_FFFF);
    check_counters("after a full clear");
    reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_0000);
    send_cells(5, 8'h21, 3);
    drain("last traffic");
  endtask

  // Core reset and AHB reset alone in mid-traffic

  task automatic start_traffic(int count);
    for (int i = 0; i < PORTS; i++)
      for (int c = 0; c < count; c++)
        send(i, random_cell(i, 50, 6, 0));
  endtask

  task automatic clear_senders();
    for (int i = 0; i < PORTS; i++) begin
      senders[i].items.delete();
      senders[i].position = 0;
    end
  endtask

  task automatic run_reset_core();
    ahb_transfer item;
    ahb_transfer during [2];
    ahb_transfer new_set [4];
    int sops;
    set_neighbors(PROMPT, 2, 2);
    set_neighbor(2, HOLD);
    set_neighbor(5, HOLD);

    note("traffic, then rst_n alone with an access in progress");
    start_traffic(12);
    wait_cycles(160);
    item = new(ADDR_ID, 0, 0);
    ahb_post(item);
    while (!item.started)
      @(htick);
    @(tick);
    clear_senders();
    core_reset_begin();
    wait_cycles(8);
    during[0] = new(ADDR_IN_ENABLE, 1, 32'h0F);
    during[1] = new(ADDR_LIMIT + 8, 0, 0);
    ahb_post(during[0]);
    ahb_post(during[1]);
    ahb_wait(item);
    if (!item.response)
      fail("the access in progress when rst_n fell did not end with ERROR");
    ahb_wait(during[0]);
    ahb_wait(during[1]);
    if (!during[0].response || !during[1].response)
      fail("an access during core reset did not end with ERROR");
    while (core_low_edges < 24)
      @(tick);

    note("a cell on the first accepting edge and accesses just after the reset");
    set_neighbor(2, PROMPT, 2, 2);
    set_neighbor(5, PROMPT, 2, 2);
    send(3, cell_item(3, 8'h24));
    new_set[0] = new(ADDR_LIMIT + 4, 1, 3);
    new_set[0].not_before = 1;
    new_set[1] = new(ADDR_LIMIT + 4, 0, 0);
    new_set[2] = new(ADDR_LIMIT + 8, 1, 5);
    new_set[2].not_before = 4;
    new_set[3] = new(ADDR_LIMIT + 8, 0, 0);
    foreach (new_set[k])
      ahb_post(new_set[k]);
    sops = model.ingress[3].sops;
    core_reset_end_aligned(1);
    while (core_high_edges < 3)
      @(tick);
    if (model.ingress[3].sops != sops + 1)
      fail("the cell sent on the first accepting edge after rst_n was not taken");
    foreach (new_set[k])
      ahb_wait(new_set[k]);
    if (new_set[2].response || new_set[3].response)
      fail("an access four hclk edges after rst_n rose was not served");
    reg_check(ADDR_IN_ENABLE);
    drain("after core reset");
    reg_write(ADDR_LIMIT + 4, 8);
    reg_write(ADDR_LIMIT + 8, 8);
    start_traffic(6);
    drain("traffic after core reset");
    check_counters("after core reset");

    note("traffic, then hresetn alone during a write");
    set_neighbor(6, HOLD);
    start_traffic(12);
    wait_cycles(100);
    item = new(ADDR_LIMIT + 28, 1, 5);
    ahb_post(item);
    while (!item.started)
      @(htick);
    @(htick);
    ahb_reset_begin(6);
    new_set[0] = new(ADDR_LIMIT + 28, 1, 6);
    new_set[1] = new(ADDR_LIMIT + 28, 0, 0);
    ahb_post(new_set[0]);
    ahb_post(new_set[1]);
    ahb_reset_end();
    ahb_wait(new_set[0]);
    ahb_wait(new_set[1]);
    if (!new_set[0].started || new_set[0].start_time > new_set[1].start_time)
      fail("the accesses after hresetn were not taken in order");
    if (new_set[0].response || new_set[1].response || new_set[1].rdata[3:0] != 6)
      fail("the write and read in the first cycle after hresetn were not served");
    set_neighbor(6, PROMPT, 2, 2);
    release_held(6);
    wait_senders();
    drain("after hresetn");
    check_counters("after hresetn");
    reg_check(ADDR_IN_ENABLE);
    reg_check(ADDR_OUT_ENABLE);
  endtask

  // Minimum-length resets

  task automatic cell_through(int source, int target, string label);
    int old_set = model.egress[target].started;
    send(source, cell_item(source, 8'd1 << target));
    wait_started(target, old_set + 1, label, 200);
  endtask

  task automatic access_served(string label);
    ahb_transfer first = new(ADDR_OUT_ENABLE, 1, 32'hFF);
    ahb_transfer second = new(ADDR_OUT_ENABLE, 0, 0);
    ahb_post(first);
    ahb_post(second);
    ahb_wait(first);
    ahb_wait(second);
    if (first.response || second.response)
      fail({label, ": the access after the reset was not served"});
  endtask

  task automatic run_reset_min();
    ahb_transfer item;
    int length;
    int hlength;
    set_neighbors(PROMPT, 1, 3);

    note("rst_n alone, 16 cycles");
    start_traffic(4);
    wait_cycles(40);
    clear_senders();
    core_reset(16);
    cell_through(2, 6, "rst_n alone");
    access_served("rst_n alone");

    note("hresetn alone, 4 hclk cycles");
    start_traffic(4);
    ahb_reset_begin(4);
    item = new(ADDR_LIMIT + 12, 1, 7);
    ahb_post(item);
    item = new(ADDR_LIMIT + 12, 0, 0);
    ahb_post(item);
    ahb_reset_end();
    ahb_wait(item);
    if (item.response || item.rdata[3:0] != 7)
      fail("hresetn alone: the first accesses were not served");
    drain("hresetn alone");

    note("both resets together");
    start_traffic(3);
    wait_cycles(30);
    clear_senders();
    hreset_request = 4;
    core_reset(16);
    ahb_reset_end();
    cell_through(7, 0, "both resets");
    access_served("both resets");

    // Length of one access in each clock
    item = new(ADDR_OUT_ENABLE, 0, 0);
    ahb_post(item);
    ahb_wait(item);
    length = item.end_edge - item.start_edge;
    hlength = int'((item.end_time - item.start_time) / hclk_period);
    note($sformatf("an access takes %0d clk and %0d hclk cycles", length, hlength));

    for (int k = 0; k <= length + 2; k++) begin
      if (k % 2)
        item = new(ADDR_ID, 0, 0);
      else
        item = new(ADDR_OUT_ENABLE, 1, 32'h7F);
      ahb_post(item);
      while (!item.started)
        @(htick);
      @(tick);
      while (edge_count < item.start_edge + k)
        @(tick);
      core_reset(16);
      ahb_wait(item);
      cell_through(k % PORTS, (k + 3) % PORTS, $sformatf("rst_n at clk cycle %0d of an access", k));
      access_served($sformatf("rst_n at clk cycle %0d of an access", k));
    end
    note("rst_n swept across an access");

    for (int k = 0; k <= hlength + 1; k++) begin
      item = new(ADDR_OUT_ENABLE, 1, 32'hBF);
      ahb_post(item);
      while (!item.started)
        @(htick);
      repeat (k)
        @(htick);
      ahb_reset_begin(4);
      ahb_reset_end();
      if (!item.done)
        ahb_wait(item);
      access_served($sformatf("hresetn at hclk cycle %0d of an access", k));
      cell_through((k + 5) % PORTS, k % PORTS, $sformatf("hresetn at hclk cycle %0d of an access", k));
    end
    note("hresetn swept across an access");

    for (int k = 1; k <= 5; k++) begin
      ahb_transfer late = new(ADDR_OUT_ENABLE, 1, 32'hFF);
      late.not_before = k;
      item = new(ADDR_ID, 0, 0);
      core_reset_begin();
      repeat (16)
        @(tick);
      ahb_post(late);
      ahb_post(item);
      core_reset_end_aligned(k == 1);
      ahb_wait(item);
      if (late.edges_since_rise != k)
        fail($sformatf("access meant for hclk edge %0d after rst_n rose came at edge %0d", k, late.edges_since_rise));
      cell_through(k, 7 - k, "after the window");
    end
    note("accesses swept across the hclk edges after rst_n rose");
    junk_in_reset = 0;
    ahb_junk = 0;
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
  endtask

  // Egress credit count, on every output at once: output j is fed by input j + 1

  task automatic set_limits(int value);
    for (int j = 0; j < PORTS; j++)
      reg_write(ADDR_LIMIT + 12'(4 * j), value);
  endtask

  task automatic feed_outputs(int count);
    for (int j = 0; j < PORTS; j++)
      send_cells((j + 1) % PORTS, 8'd1 << j, count);
  endtask

  task automatic wait_all_started(int base [PORTS], int count, string what);
    for (int j = 0; j < PORTS; j++)
      wait_started(j, base[j] + count, what);
  endtask

  task automatic expect_all_started(int base [PORTS], int count, string what);
    for (int j = 0; j < PORTS; j++)
      expect_started(j, base[j] + count, what);
  endtask

  task automatic release_all(int count = -1);
    for (int j = 0; j < PORTS; j++)
      release_held(j, count);
  endtask

  task automatic run_egress_credit();
    int base [PORTS];
    set_neighbors(PROMPT, 1, 1);

    note("limits raised and lowered with cells outstanding");
    set_neighbors(HOLD);
    mark_starts(base);
    feed_outputs(12);
    wait_all_started(base, 8, "limit 8");
    wait_cycles(60);
    expect_all_started(base, 8, "limit 8");
    set_limits(10);
    wait_all_started(base, 10, "limit raised to 10");
    wait_cycles(40);
    set_limits(4);
    release_all(5);
    wait_cycles(60);
    expect_all_started(base, 10, "limit lowered to 4 with 5 outstanding");
    release_all(2);
    wait_all_started(base, 11, "limit 4 with 3 outstanding");
    wait_cycles(40);
    expect_all_started(base, 11, "limit 4 reached again");
    set_limits(8);
    wait_all_started(base, 12, "limit back to 8");
    set_neighbors(PROMPT, 1, 1);
    release_all();
    drain("limit changes");

    note("limit 0");
    set_limits(0);
    mark_starts(base);
    feed_outputs(3);
    wait_cycles(100);
    expect_all_started(base, 0, "limit 0");
    set_limits(8);
    drain("limit 0");

    note("neighbors that return no credits");
    set_neighbors(HOLD);
    set_limits(15);
    mark_starts(base);
    feed_outputs(18);
    wait_all_started(base, 15, "limit 15");
    wait_cycles(80);
    expect_all_started(base, 15, "no credits back");

    // Other outputs still hold 15 cells, so a clear that reaches them shows
    note("one output at a time: disabled, neighbor restarted, OUT_CREDIT_CLEAR, enabled");
    for (int j = 0; j < PORTS; j++) begin
      bit [31:0] others = 32'hFF & ~(32'd1 << j);
      reg_write(ADDR_OUT_ENABLE, others);
      send_cells((j + 2) % PORTS, 8'd1 << j, 1);
      wait_cycles(30);
      restart_neighbor(j);
      set_neighbor(j, PROMPT, 1, 1);
      reg_write(ADDR_CREDIT_CLEAR, 32'd1 << j);
      reg_write(ADDR_OUT_ENABLE, 32'hFF);
      send_cells((j + 1) % PORTS, 8'd1 << j, 4);
    end
    drain("after the restarts");

    note("outputs disabled and enabled while their neighbors hold cells");
    set_neighbors(HOLD);
    set_limits(6);
    mark_starts(base);
    feed_outputs(8);
    wait_all_started(base, 6, "limit 6");
    wait_cycles(30);
    reg_write(ADDR_OUT_ENABLE, 32'h00);
    wait_cycles(30);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    feed_outputs(4);
    wait_cycles(60);
    expect_all_started(base, 6, "count kept through disable and enable");
    release_all(2);
    wait_cycles(80);
    for (int j = 0; j < PORTS; j++)
      if (model.egress[j].started > base[j] + 8)
        fail($sformatf("output %0d sent more cells than the credits returned", j));
    set_neighbors(PROMPT, 1, 1);
    release_all();
    set_limits(8);
    drain("count kept");

    note("extra credits are ignored");
    for (int j = 0; j < PORTS; j++)
      model.egress[j].extra = 3;
    wait_cycles(10);
    set_neighbors(HOLD);
    set_limits(2);
    mark_starts(base);
    feed_outputs(4);
    wait_all_started(base, 2, "limit 2 after extra credits");
    wait_cycles(80);
    expect_all_started(base, 2, "limit 2 after extra credits");

    note("OUT_CREDIT_CLEAR with cells held and waiting");
    reg_write(ADDR_CREDIT_CLEAR, 32'hFF);
    for (int j = 0; j < PORTS; j++)
      restart_neighbor(j);
    wait_all_started(base, 4, "after the clear");
    set_neighbors(RANDOM, 0, 6);
    release_all();
    set_limits(8);
    drain("clear");

    // Return the first cell's credit from 6 cycles before to 1 cycle after the second start. Across the rounds every
    // output tries each of these alignments, so one of them meets the start in the same cycle behind the port registers.
    note("one credit near the second start at limit 2: exactly three cells, then the output waits");
    set_limits(2);
    for (int round = 0; round < 8; round++) begin
      int together [PORTS];
      set_neighbors(HOLD);
      mark_starts(base);
      for (int j = 0; j < PORTS; j++) begin
        egress_link link = model.egress[j];
        link.pounce_offset = (j + round) % PORTS - 6;
        link.pounce_base = base[j];
        link.pounce_edge = NEVER;
        link.pounce_armed = 1;
        together[j] = link.together;
      end
      feed_outputs(4);
      wait_all_started(base, 3, "limit 2 with one credit back");
      wait_cycles(60);
      expect_all_started(base, 3, $sformatf("limit 2 with one credit back (round %0d)", round));
      for (int j = 0; j < PORTS; j++) begin
        if (model.egress[j].pounce_armed)
          fail($sformatf("bench: output %0d never returned its credit in round %0d", j, round));
        together[j] = model.egress[j].together - together[j];
      end
      note($sformatf("round %0d: starts with a credit in the same cycle on outputs 0 to 7: %p", round, together));
      set_neighbors(PROMPT, 1, 1);
      release_all();
      drain($sformatf("credit at a start, round %0d", round));
    end
    set_limits(8);
    drain("credit at a start");

    note("random limits with random credit delays on every output");
    set_neighbors(RANDOM, 0, 16);
    for (int i = 0; i < PORTS; i++)
      for (int c = 0; c < 6; c++)
        send(i, random_cell(i, 100, 1, 0));
    for (int k = 0; k < 10; k++) begin
      int port = rng.below(PORTS);
      int value = rng.range(1, 15);
      wait_cycles(40);
      reg_write(ADDR_LIMIT + 12'(4 * port), value);
    end
    set_limits(8);
    wait_senders();
  endtask

  // Port disables

  task automatic run_disable();
    send_item whole [PORTS];
    int base [PORTS];
    real rate;
    set_neighbors(PROMPT, 1, 1);

    note("every input disabled at beat 4 of a cell");
    for (int i = 0; i < PORTS; i++) begin
      whole[i] = cell_item(i, 8'd1 << ((i + 5) % PORTS));
      send(i, part_item(whole[i], 0, 3));
    end
    wait_senders();
    reg_write(ADDR_IN_ENABLE, 32'h00);
    for (int i = 0; i < PORTS; i++) begin
      send(i, part_item(whole[i], 4, BEATS - 1));
      send_cells(i, 8'd1 << ((i + 5) % PORTS), 15);
    end
    wait_senders();
    drain("inputs disabled");
    note("inputs enabled again at full rate");
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    mark_starts(base);
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'd1 << ((i + 5) % PORTS), 24);
    drain("inputs enabled");
    rate = worst_rate(base, 8'hFF, 4, 16, "inputs enabled again");
    if (rate > 8.0)
      fail($sformatf("inputs run at %.3f cycles per cell after they were enabled again", rate));

    note("input 5 disabled in the middle of multicast cells");
    set_neighbor(6, HOLD);
    reg_write(ADDR_LIMIT + 24, 1);
    send_cells(5, 8'hFF, 6);
    wait_cycles(120);
    reg_write(ADDR_IN_ENABLE, 32'hDF);
    send_cells(5, 8'hFF, 4);
    wait_senders();
    reg_write(ADDR_IN_ENABLE, 32'hFF);
    send_cells(5, 8'hFF, 4);
    wait_cycles(60);
    set_neighbor(6, PROMPT, 1, 1);
    release_held(6);
    reg_write(ADDR_LIMIT + 24, 8);
    drain("input 5 enabled again");

    // Stop output j with cells issued and waiting, then disable it while j + 1 stays enabled
    for (int round = 0; round < 2; round++) begin
      bit [7:0] stopped = round == 0 ? 8'h55 : 8'hAA;
      note($sformatf("outputs 0x%02h disabled with cells issued to them and waiting", stopped));
      for (int j = 0; j < PORTS; j++) begin
        if (!stopped[j])
          continue;
        set_neighbor(j, HOLD);
        reg_write(ADDR_LIMIT + 12'(4 * j), 2);
        send_cells((j + 1) % PORTS, (8'd1 << j) | (8'd1 << ((j + 1) % PORTS)), 5);
        send_cells((j + 2) % PORTS, 8'd1 << j, 5);
      end
      wait_cycles(150);
      reg_write(ADDR_OUT_ENABLE, ~stopped);
      for (int j = 0; j < PORTS; j++)
        if (stopped[j])
          send_cells((j + 1) % PORTS, (8'd1 << j) | (8'd1 << ((j + 1) % PORTS)), 3);
      wait_senders();
      drain("outputs disabled");

      note("outputs enabled again, one flow per output at a time");
      for (int j = 0; j < PORTS; j++) begin
        if (!stopped[j])
          continue;
        set_neighbor(j, PROMPT, 1, 1);
        release_held(j);
      end
      wait_cycles(20);
      reg_write(ADDR_OUT_ENABLE, 32'hFF);
      for (int j = 0; j < PORTS; j++)
        if (stopped[j])
          reg_write(ADDR_LIMIT + 12'(4 * j), 8);
      for (int distance = 1; distance <= 2; distance++) begin
        mark_starts(base);
        for (int j = 0; j < PORTS; j++)
          if (stopped[j])
            send_cells((j + distance) % PORTS, 8'd1 << j, 20);
        drain($sformatf("flows from input j + %0d", distance));
        rate = worst_rate(base, stopped, 2, 16, "outputs enabled again");
        note($sformatf("flows from input j + %0d: %.3f cycles per cell", distance, rate));
        if (rate > 8.0)
          fail($sformatf("flows into the outputs enabled again run at %.3f cycles per cell, so a crosspoint credit was lost",
                         rate));
      end
    end

    discard_timing();

    note("output 0 disabled while it streams");
    send_cells(4, 8'h01, 10);
    send_cells(6, 8'h03, 10);
    wait_cycles(50);
    reg_write(ADDR_OUT_ENABLE, 32'hFE);
    wait_cycles(60);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    wait_senders();
  endtask

  // Output 0 is stopped by its limit with both slots of every crosspoint buffer full, disabled, and enabled again
  // soon after. Every buffered cell takes the egress link for 8 cycles, sent or discarded, so the link needs at least
  // 8 cycles for each cell sent and each buffered cell lost from the start of the disable.
  task automatic discard_timing();
    ahb_transfer disable_write;
    cell_record buffered[$];
    int base [PORTS];
    int sent;
    int lost;
    int span;
    int sent_from;
    note("output 0 disabled with 16 buffered cells and enabled again");
    set_neighbor(0, HOLD);
    reg_write(ADDR_LIMIT, 2);
    mark_starts(base);
    sent_from = edge_count;
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'h01, 4);
    wait_started(0, base[0] + 2, "limit 2");
    wait_cycles(300);
    expect_started(0, base[0] + 2, "limit 2 before the disable");
    for (int i = 0; i < PORTS; i++) begin
      flow lane = flow_of(model, i, 0);
      int taken = 0;
      foreach (lane.entries[k])
        if (taken < 2 && lane.entries[k].item.sop_edge > sent_from) begin
          buffered.push_back(lane.entries[k].item);
          taken++;
        end
    end
    if (buffered.size() != 2 * PORTS)
      fail($sformatf("bench: %0d cells waiting for output 0 at the crosspoints, expected %0d", buffered.size(), 2 * PORTS));
    disable_write = new(ADDR_OUT_ENABLE, 1, 32'hFE);
    ahb_post(disable_write);
    ahb_wait(disable_write);
    wait_cycles(4);
    reg_write(ADDR_OUT_ENABLE, 32'hFF);
    set_neighbor(0, PROMPT, 1, 1);
    release_held(0);
    reg_write(ADDR_LIMIT, 8);
    for (int i = 0; i < PORTS; i++)
      send_cells(i, 8'h01, 1);
    drain("output 0 enabled again");
    sent = 0;
    foreach (model.egress[0].starts[k])
      if (model.egress[0].starts[k] > disable_write.start_edge)
        sent++;
    lost = 0;
    foreach (buffered[k])
      if (!buffered[k].left[0])
        lost++;
    span = model.egress[0].starts[$] + BEATS - disable_write.start_edge;
    note($sformatf("output 0: %0d cells sent and %0d discarded in %0d cycles from the disable", sent, lost, span));
    if (span < BEATS * (sent + lost))
      fail($sformatf("output 0 sent %0d cells and discarded %0d in %0d cycles, so a discard took less than 8 cycles",
                     sent, lost, span));
  endtask

  // Test clock and the forwarded shift phases

  // The tester raises test_mode only on a cleared divider
  task automatic set_test_mode(bit value);
    if (value && !test_mode && divider != PHASE_NONE)
      fail("bench: test_mode raised before a test_clk cycle with test_mode low cleared the divider");
    test_mode = value;
  endtask

  // The tester changes scan_en only while test_clk, clk and hclk are stopped low
  task automatic set_scan_en(bit value);
    if (clocks_run || clk || hclk || test_clk)
      fail("bench: scan_en changed while a clock runs");
    scan_en = value;
  endtask

  // Stop clk and hclk low on a quiet design
  task automatic stop_clocks();
    if (!senders_idle() || ahb_queue.size() > 0 || held != null || data_phase != null)
      fail("bench: clocks stopped with cells to send or an AHB access open");
    @(tick);
    clocks_run = 0;
    #(hclk_period);
  endtask

  // Run one 1.25 ns cycle of test_clk, judged in the middle of each half, with test_mode changed in the low half.
  // Only a shift passes the phases to test_phase, so with scan_en low every phase is expected low.
  task automatic test_clk_cycle(int mode_after = -1);
    bit shifting = test_mode && scan_en;
    bit [3:0] expected = phase_pulse(divider, shifting);
    bit known = phase_known(divider, shifting);
    test_clk = 1;
    test_clk_edge = $realtime;
    #(0.312);
    if (known && test_phase !== expected)
      fail($sformatf("test_phase is %b at %.3f ns in a high pulse of test_clk (test_mode %b, scan_en %b), expected %b",
                     test_phase, $realtime, test_mode, scan_en, expected));
    for (int k = 0; k < 4; k++)
      if (test_phase[k] === 1'b1)
        phase_pulses[k]++;
    #(0.313);
    test_clk = 0;
    test_clk_edge = $realtime;
    divider = divider_fall(divider, test_mode);
    #(0.312);
    if (test_phase !== 4'b0000)
      fail($sformatf("test_phase is %b at %.3f ns while test_clk is low", test_phase, $realtime));
    if (mode_after >= 0)
      set_test_mode(mode_after);
    #(0.313);
  endtask

  // Count cycles from 0, with test_mode falling or rising in the low half of the cycle named
  task automatic run_test_clk(int count, string label, int fall_after = -1, int rise_after = -1);
    int earlier [4] = phase_pulses;

    // Start 162 ps after a clk edge, so that no test_clk edge meets a clk or hclk edge, or half a test_clk cycle
    // after the last change of scan_en or test_mode while the clocks are stopped
    if (clocks_run) begin
      @(tick);
      #(0.162);
    end else begin
      #(0.625);
    end
    for (int k = 0; k < count; k++)
      test_clk_cycle(k == fall_after ? 0 : k == rise_after ? 1 : -1);
    note($sformatf("%s: %0d test_clk cycles, pulses on phases 0 to 3: %0d %0d %0d %0d", label, count,
                   phase_pulses[0] - earlier[0], phase_pulses[1] - earlier[1], phase_pulses[2] - earlier[2],
                   phase_pulses[3] - earlier[3]));
  endtask

  // Leave shift with both resets, because a shift overwrites every register
  task automatic leave_shift();
    set_scan_en(0);
    core_reset_begin();
    clocks_run = 1;
    ahb_reset_begin(4);
    repeat (16) @(tick);
    core_reset_end();
    ahb_reset_end();
    wait_cycles(8);
    note("clocks running again after both resets");
  endtask

  task automatic run_test_clocks();
    set_neighbors(PROMPT, 2, 2);
    phase_watch = 1;

    note("test_clk runs with test_mode low");
    run_test_clk(12, "test_mode low");

    note("test_mode rises with test_clk stopped low, then test_clk runs in capture");
    wait_cycles(4);
    set_test_mode(1);
    wait_cycles(4);
    run_test_clk(17, "start and four cycles of the ring in capture");

    note("capture on clk with test_clk stopped");
    cell_through(2, 5, "capture");
    cell_through(7, 0, "capture");
    reg_write(ADDR_LIMIT + 12, 6);
    reg_check(ADDR_LIMIT + 12);
    reg_check(ADDR_ID);
    reg_write(ADDR_LIMIT + 12, 8);

    note("capture on clk while test_clk runs");
    fork
      run_test_clk(16, "four cycles of the ring beside traffic");
      begin
        send_cells(0, 8'hFF, 4);
        send_cells(5, 8'h22, 4);
        wait_senders();
      end
    join
    drain("capture while test_clk runs");
    check_counters("capture while test_clk runs");

    note("clk and hclk stopped, scan_en raised, then four shifts");
    stop_clocks();
    set_scan_en(1);
    run_test_clk(16, "four shifts");
    leave_shift();

    note("capture on clk after the shift");
    cell_through(3, 6, "capture after the shift");
    cell_through(6, 1, "capture after the shift");
    reg_write(ADDR_LIMIT + 4, 5);
    reg_check(ADDR_LIMIT + 4);
    reg_write(ADDR_LIMIT + 4, 8);

    note("test_mode falls after phase 3, then test_clk runs");
    wait_cycles(4);
    set_test_mode(0);
    wait_cycles(4);
    run_test_clk(8, "test_mode low again");

    // Phase 1 leaves the divider at phase 2, so a divider that missed the clear pulses phase 2 first
    note("shift with clk and hclk stopped: test_mode falls after phase 1, one test_clk cycle with test_mode low, then it rises");
    stop_clocks();
    set_test_mode(1);
    set_scan_en(1);
    run_test_clk(13, "start, half a shift, clearing cycle, start and two shifts", 2, 3);
    if (divider != 0)
      fail($sformatf("bench: the divider model stopped at phase %0d, not after phase 3", divider));
    set_test_mode(0);
    run_test_clk(4, "test_mode low at the end, scan_en high");
    leave_shift();
  endtask

endmodule

// Crossbar reference model

package xbar_model;

  localparam int PORTS = 8;
  localparam int BEATS = 8;
  localparam int QUEUE_CELLS = 16;
  localparam int DROP_CREDIT_CYCLES = 4;
  localparam int NEVER = 32'h3fff_ffff;

  // Counters may trail the ports by a few pipeline stages
  localparam int IN_COUNT_LAG = 8;
  localparam int OUT_COUNT_LAG = 8;
  localparam int OUT_COUNT_LEAD = 3;

  // Register map
  localparam bit [31:0] ID_VALUE = 32'h5842_4152;
  typedef enum int {
    REG_BAD, REG_ID, REG_IN_ENABLE, REG_OUT_ENABLE, REG_CREDIT_CLEAR,
    REG_LIMIT, REG_IN_CELLS, REG_OUT_CELLS, REG_COUNTER_CLEAR
  } register_t;

  typedef enum int {MUST, MAY, BARRED} need_t;
  typedef enum int {OPEN, QUEUED, DROPPED, EITHER} fate_t;
  typedef enum int {PROMPT, RANDOM, HOLD} neighbor_t;

  typedef struct packed {
    bit valid;
    bit sop;
    bit eop;
    bit [7:0] dest;
    bit [63:0] data;
  } beat_t;

  int cycle;
  int errors;
  bit quiet;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit [63:0] below(int limit);
    if (limit <= 0)
      return 64'd0;
    if (limit >= 64)
      return '1;
    return (64'd1 << limit) - 64'd1;
  endfunction

  function automatic int highest(bit [63:0] mask);
    for (int k = 63; k >= 0; k--)
      if (mask[k])
        return k;
    return -1;
  endfunction

  function automatic int lowest(bit [63:0] mask);
    for (int k = 0; k < 64; k++)
      if (mask[k])
        return k;
    return -1;
  endfunction

  // Random numbers that do not depend on the simulator
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0)
        state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] word();
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction
  endclass

  // One register field with the window of a write in flight
  class field;
    bit [15:0] old_set;
    bit [15:0] new_set;
    int start_edge;
    int end_edge;
    bit active;
    int changes;
    int reset_value;

    function new(int value);
      reset_value = value;
      changes = 0;
      reset();
    endfunction

    function void reset();
      old_set = 16'd1 << reset_value;
      new_set = old_set;
      active = 0;
      start_edge = NEVER;
      end_edge = NEVER;
      changes++;
    endfunction

    function bit [15:0] at(int clock_edge);
      if (!active || clock_edge <= start_edge)
        return old_set;
      if (clock_edge > end_edge)
        return new_set;
      return old_set | new_set;
    endfunction

    function void begin_write(int value, int clock_edge);
      if (active)
        old_set = (end_edge == NEVER) ? (old_set | new_set) : new_set;
      new_set = 16'd1 << value;
      if (old_set != new_set)
        changes++;
      start_edge = clock_edge;
      end_edge = NEVER;
      active = 1;
    endfunction

    // An ERROR leaves the old value, an abort leaves both
    function void end_write(bit served, int clock_edge);
      if (!served)
        new_set = old_set;
      end_edge = clock_edge;
    endfunction
  endclass

  // A cell counter with the port events that it counts
  class counter;
    int edges[$];
    bit sure[$];
    int low_clear;
    int high_clear;
    int saved_low;
    int lag;
    int lead;

    function new(int lag, int lead);
      this.lag = lag;
      this.lead = lead;
      reset(0);
    endfunction

    function void reset(int clock_edge);
      edges.delete();
      sure.delete();
      low_clear = clock_edge;
      high_clear = clock_edge;
      saved_low = clock_edge;
    endfunction

    function void add(int clock_edge, bit is_sure);
      edges.push_back(clock_edge);
      sure.push_back(is_sure);
    endfunction

    function void clear_begin(int clock_edge);
      saved_low = low_clear;
      low_clear = NEVER;
    endfunction

    function void clear_end(bit served, int start_edge, int end_edge);
      if (served) begin
        low_clear = end_edge;
        high_clear = start_edge;
      end else begin
        low_clear = saved_low;
      end
    endfunction

    function void clear_abort(int clock_edge);
      low_clear = clock_edge;
    endfunction

    // Values that a read served between two edges may return
    function void bounds(int read_start, int read_end, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (edges[k]) begin
        if (sure[k] && edges[k] - lead > low_clear && edges[k] + lag <= read_start)
          low++;
        if (edges[k] + lag > high_clear && edges[k] - lead <= read_end)
          high++;
      end
    endfunction
  endclass

  class cell_record;
    int source;
    int serial;
    bit [7:0] dest;
    bit [63:0] data [BEATS];
    fate_t fate;
    bit doubt;
    bit doomed;
    int beats;
    int sop_edge;
    int decide_edge;
    bit [15:0] out_at_sop [PORTS];
    int out_changes [PORTS];
    bit [7:0] required;
    bit [7:0] left;
    int last_exit;

    function string name();
      return $sformatf("cell %0d.%0d", source, serial);
    endfunction
  endclass

  class expectation;
    cell_record item;
    need_t need;

    function new(cell_record item, need_t need);
      this.item = item;
      this.need = need;
    endfunction
  endclass

  class flow;
    expectation entries[$];
  endclass

  // Credit state of one ingress neighbor and the framing of its link
  class ingress_link;
    int index;
    int outstanding;
    int earned;
    int received;
    int deadlines[$];
    int banked;
    int last_due;
    bit open;
    cell_record current;
    int serial;
    int frozen;
    int sops;
    int queued;
    int dropped;
    int ignored;

    function new(int index);
      this.index = index;
      serial = 0;
      frozen = 0;
      sops = 0;
      queued = 0;
      dropped = 0;
      ignored = 0;
      restart();
    endfunction

    function void restart();
      outstanding = 0;
      earned = 0;
      received = 0;
      deadlines.delete();
      banked = 0;
      last_due = 0;
      open = 0;
      current = null;
    endfunction
  endclass

  // Egress neighbor and the monitor of its link
  class egress_link;
    int index;
    bit [63:0] count;
    bit [63:0] uncleared;
    bit clearing;
    int beat;
    cell_record current;
    bit [63:0] expected [BEATS];
    bit checking;
    neighbor_t mode;
    int delay_low;
    int delay_high;
    int returns[$];
    int held;
    int extra;
    bit credit;
    int starts[$];
    int sources[$];
    int started;
    int sent_credits;
    int together;
    int early;
    int pounce_offset;
    int pounce_base;
    int pounce_edge;
    bit pounce_armed;

    function new(int index);
      this.index = index;
      mode = PROMPT;
      delay_low = 1;
      delay_high = 1;
      starts.delete();
      sources.delete();
      started = 0;
      sent_credits = 0;
      together = 0;
      restart();
    endfunction

    function void restart();
      count = 64'd1;
      uncleared = 64'd0;
      clearing = 0;
      beat = 0;
      current = null;
      checking = 0;
      returns.delete();
      held = 0;
      extra = 0;
      credit = 0;
      early = 0;
      pounce_armed = 0;
      pounce_edge = NEVER;
    endfunction

    function int low_count();
      return lowest(count | uncleared);
    endfunction

    function int high_count();
      return highest(count | uncleared);
    endfunction
  endclass

  // Beats waiting to go out on one ingress link
  class send_item;
    beat_t beats[$];
    bit ignore_credits;

    function new();
      ignore_credits = 0;
    endfunction
  endclass

  class ingress_sender;
    send_item items[$];
    int position;
    int tag;

    function new();
      position = 0;
      tag = 0;
    endfunction

    function bit idle();
      return items.size() == 0;
    endfunction

    // A reset ends the cell in progress
    function void abandon();
      if (items.size() > 0 && position > 0)
        void'(items.pop_front());
      position = 0;
    endfunction
  endclass

  class ahb_transfer;
    bit [11:0] address;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit [31:0] wdata;
    bit [2:0] burst;
    bit [3:0] prot;
    int other_waits;
    int not_before;
    // Results
    register_t kind;
    int index;
    bit started;
    bit done;
    bit aborted;
    bit response;
    bit [31:0] rdata;
    int waits;
    int start_edge;
    int end_edge;
    int edges_since_rise;
    realtime start_time;
    realtime end_time;
    bit expect_okay;
    bit expect_error;

    function new(bit [11:0] address, bit write, bit [31:0] wdata);
      this.address = address;
      this.write = write;
      this.wdata = wdata;
      size = 3'd2;
      trans = 2'b10;
      select = 1;
      burst = 3'd0;
      prot = 4'b0011;
      other_waits = 0;
      not_before = 0;
      started = 0;
      done = 0;
      aborted = 0;
      waits = 0;
    endfunction

    function string name();
      string text;
      text = $sformatf("%s 0x%03h", write ? "write" : "read", address);
      if (write)
        text = {text, $sformatf(" = 0x%08h", wdata)};
      if (size != 2)
        text = {text, $sformatf(" size %0d", size)};
      if (trans != 2'b10)
        text = {text, $sformatf(" htrans %0d", trans)};
      return text;
    endfunction
  endclass

  class register_model;
    field in_enable [PORTS];
    field out_enable [PORTS];
    field limit [PORTS];
    counter in_cells [PORTS];
    counter out_cells [PORTS];

    function new();
      for (int k = 0; k < PORTS; k++) begin
        in_enable[k] = new(1);
        out_enable[k] = new(1);
        limit[k] = new(8);
        in_cells[k] = new(IN_COUNT_LAG, 0);
        out_cells[k] = new(OUT_COUNT_LAG, OUT_COUNT_LEAD);
      end
    endfunction

    function void reset(int clock_edge);
      for (int k = 0; k < PORTS; k++) begin
        in_enable[k].reset();
        out_enable[k].reset();
        limit[k].reset();
        in_cells[k].reset(clock_edge);
        out_cells[k].reset(clock_edge);
      end
    endfunction

    function register_t decode(bit [11:0] address, bit [2:0] size, output int index);
      index = 0;
      if (size != 3'd2 || address[1:0] != 2'b00)
        return REG_BAD;
      if (address == 12'h000)
        return REG_ID;
      if (address == 12'h004)
        return REG_IN_ENABLE;
      if (address == 12'h008)
        return REG_OUT_ENABLE;
      if (address == 12'h00C)
        return REG_CREDIT_CLEAR;
      if (address == 12'h080)
        return REG_COUNTER_CLEAR;
      if (address >= 12'h010 && address <= 12'h02C) begin
        index = (address - 12'h010) >> 2;
        return REG_LIMIT;
      end
      if (address >= 12'h040 && address <= 12'h05C) begin
        index = (address - 12'h040) >> 2;
        return REG_IN_CELLS;
      end
      if (address >= 12'h060 && address <= 12'h07C) begin
        index = (address - 12'h060) >> 2;
        return REG_OUT_CELLS;
      end
      return REG_BAD;
    endfunction
  endclass

  // The model's steps are package functions rather than methods. Verilator 5.046 drops a local variable that a
  // method sets in a branch just before it calls another method.
  class crossbar_model;
    ingress_link ingress [PORTS];
    egress_link egress [PORTS];
    flow flows [PORTS*PORTS];
    register_model regs;
    int delivered;
    random_source rng;

    function new(int seed);
      rng = new(seed);
      regs = new();
      for (int k = 0; k < PORTS; k++) begin
        ingress[k] = new(k);
        egress[k] = new(k);
      end
      for (int k = 0; k < PORTS * PORTS; k++)
        flows[k] = new();
      delivered = 0;
    endfunction
  endclass

  function automatic flow flow_of(crossbar_model model, int source, int output_port);
    return model.flows[source * PORTS + output_port];
  endfunction

  // Core reset: every link restarts and cells in the design are lost
  function automatic void model_core_reset(crossbar_model model, int clock_edge);
    for (int k = 0; k < PORTS; k++) begin
      model.ingress[k].restart();
      model.egress[k].restart();
    end
    for (int k = 0; k < PORTS * PORTS; k++)
      model.flows[k].entries.delete();
    model.regs.reset(clock_edge);
  endfunction

  // Ingress credits

  // Credits go back one per cycle, and any owed credit without a deadline of its own may go first, so each such
  // credit moves the deadline by a cycle
  function automatic void owe_credit(crossbar_model model, ingress_link port, int clock_edge, bit counted);
    int slack;
    int due;
    slack = port.earned - port.received - port.deadlines.size() - port.frozen - (counted ? 1 : 0);
    if (slack < 0)
      slack = 0;
    due = clock_edge + DROP_CREDIT_CYCLES;
    if (due <= port.last_due)
      due = port.last_due + 1;
    port.last_due = due;
    due += slack;
    if (port.deadlines.size() > 0 && due < port.deadlines[$])
      due = port.deadlines[$];
    if (port.banked > 0)
      port.banked--;
    else
      port.deadlines.push_back(due);
  endfunction

  function automatic void model_in_credit(crossbar_model model, int i, bit credit, int clock_edge);
    ingress_link port = model.ingress[i];
    if (credit) begin
      port.received++;
      port.outstanding--;
      if (port.received > port.earned) begin
        fail($sformatf("in_credit[%0d] returned a credit that no cell has earned (%0d received, %0d earned)",
                       i, port.received, port.earned));
        port.received--;
        port.outstanding++;
      end else if (port.deadlines.size() > 0) begin
        void'(port.deadlines.pop_front());
      end else begin
        port.banked++;
      end
    end
    while (port.deadlines.size() > 0 && port.deadlines[0] <= clock_edge) begin
      fail($sformatf("in_credit[%0d]: a credit due by cycle %0d has not come back", i, port.deadlines[0]));
      void'(port.deadlines.pop_front());
    end
  endfunction

  function automatic void drop_cell(crossbar_model model, cell_record item, int clock_edge, string reason);
    ingress_link port = model.ingress[item.source];
    item.fate = DROPPED;
    port.dropped++;
    if (!quiet)
      $display("  cycle %0d: input %0d drops %s (%s)", clock_edge, item.source, item.name(), reason);
    if (!item.doubt)
      port.earned++;
    owe_credit(model, port, clock_edge, 1);
  endfunction

  function automatic void queue_cell(crossbar_model model, cell_record item, int clock_edge);
    ingress_link port = model.ingress[item.source];
    item.fate = item.doubt ? EITHER : QUEUED;
    item.decide_edge = clock_edge;
    port.queued++;
    if (!item.doubt)
      port.earned++;
    model.regs.in_cells[item.source].add(clock_edge, !item.doubt);
    for (int j = 0; j < PORTS; j++) begin
      need_t need;
      bit [15:0] now;
      if (!item.dest[j])
        continue;
      now = model.regs.out_enable[j].at(clock_edge);
      if (item.doubt || item.out_changes[j] != model.regs.out_enable[j].changes)
        need = MAY;
      else if (item.out_at_sop[j] == 16'b10 && now == 16'b10)
        need = MUST;
      else if (item.out_at_sop[j] == 16'b01 && now == 16'b01)
        need = BARRED;
      else
        need = MAY;
      if (need == MUST)
        item.required[j] = 1;
      begin
        expectation entry = new(item, need);
        flow lane = flow_of(model, item.source, j);
        lane.entries.push_back(entry);
      end
    end
  endfunction

  // One beat accepted by ingress i
  function automatic void model_beat(crossbar_model model, int i, beat_t value, int clock_edge);
    ingress_link port = model.ingress[i];
    cell_record item;
    if (value.sop) begin
      bit [15:0] enable;
      bit slot;
      if (port.open && !port.current.doomed)
        drop_cell(model, port.current, clock_edge, "new sop while open");
      slot = port.outstanding < QUEUE_CELLS;
      port.outstanding++;
      port.sops++;
      item = new();
      item.source = i;
      item.serial = port.serial++;
      item.dest = value.dest;
      item.data[0] = value.data;
      item.beats = 1;
      item.sop_edge = clock_edge;
      item.fate = OPEN;
      item.required = 0;
      item.left = 0;
      for (int j = 0; j < PORTS; j++) begin
        item.out_at_sop[j] = model.regs.out_enable[j].at(clock_edge);
        item.out_changes[j] = model.regs.out_enable[j].changes;
      end
      enable = model.regs.in_enable[i].at(clock_edge);
      item.doubt = enable == 16'b11;
      item.doomed = 0;
      port.open = 1;
      port.current = item;
      if (item.doubt)
        port.earned++;
      if (enable == 16'b01) begin
        item.doomed = 1;
        drop_cell(model, item, clock_edge, "input disabled");
      end else if (value.dest == 8'd0) begin
        item.doomed = 1;
        drop_cell(model, item, clock_edge, "empty bitmap");
      end else if (!slot) begin
        item.doomed = 1;
        drop_cell(model, item, clock_edge, "no free slot");
      end
      if (value.eop) begin
        if (!item.doomed)
          drop_cell(model, item, clock_edge, "eop at beat 0");
        item.doomed = 1;
        port.open = 0;
      end
    end else if (port.open) begin
      item = port.current;
      item.data[item.beats] = value.data;
      item.beats++;
      if (item.beats == BEATS || value.eop) begin
        port.open = 0;
        if (!item.doomed) begin
          if (item.beats < BEATS)
            drop_cell(model, item, clock_edge, $sformatf("eop at beat %0d", item.beats - 1));
          else if (!value.eop)
            drop_cell(model, item, clock_edge, "no eop at beat 7");
          else
            queue_cell(model, item, clock_edge);
        end
      end
    end else begin
      port.ignored++;
    end
  endfunction

  // Output enable writes change what each waiting cell may do
  function automatic void out_enable_begin(crossbar_model model, int j, bit value, int clock_edge);
    model.regs.out_enable[j].begin_write(value, clock_edge);
    for (int i = 0; i < PORTS; i++) begin
      flow lane = flow_of(model, i, j);
      foreach (lane.entries[k]) begin
        if (value == 0 && lane.entries[k].need == MUST) begin
          lane.entries[k].need = MAY;
          lane.entries[k].item.required[j] = 0;
        end
        if (value == 1 && lane.entries[k].need == BARRED)
          lane.entries[k].need = MAY;
      end
    end
  endfunction

  function automatic bit [15:0] model_limits_near(crossbar_model model, int j, int clock_edge);
    return model.regs.limit[j].at(clock_edge) | model.regs.limit[j].at(clock_edge - 3);
  endfunction

  function automatic void start_cell(crossbar_model model, int j, bit [63:0] data, int clock_edge);
    egress_link link = model.egress[j];
    int source = data[63:61];
    flow lane = flow_of(model, source, j);
    int found = -1;
    bit [15:0] enable;
    link.started++;
    link.starts.push_back(clock_edge);
    link.sources.push_back(source);
    model.regs.out_cells[j].add(clock_edge, 1);
    enable = model.regs.out_enable[j].at(clock_edge) | model.regs.out_enable[j].at(clock_edge - 3);
    if (enable == 16'b01)
      fail($sformatf("output %0d started a cell while disabled", j));
    foreach (lane.entries[k]) begin
      if (lane.entries[k].item.data[0] == data) begin
        found = k;
        break;
      end
    end
    link.current = null;
    link.checking = 1;
    link.expected[0] = data;
    if (found < 0) begin
      fail($sformatf("output %0d started an unexpected cell (first beat 0x%016h)", j, data));
      link.checking = 0;
      return;
    end
    begin
      cell_record target = lane.entries[found].item;
      for (int k = 0; k < found; k++) begin
        expectation skipped = lane.entries.pop_front();
        if (skipped.need == MUST)
          fail($sformatf("output %0d sent %s ahead of %s from the same input", j, target.name(), skipped.item.name()));
      end
    end
    begin
      expectation entry = lane.entries.pop_front();
      if (entry.need == BARRED)
        fail($sformatf("output %0d sent %s, which arrived while the output was disabled", j, entry.item.name()));
      link.current = entry.item;
      for (int b = 0; b < BEATS; b++)
        link.expected[b] = entry.item.data[b];
    end
  endfunction

  function automatic void finish_cell(crossbar_model model, int j, int clock_edge);
    egress_link link = model.egress[j];
    cell_record item = link.current;
    model.delivered++;
    if (item == null)
      return;
    item.left[j] = 1;
    item.last_exit = clock_edge;
    if (item.fate == QUEUED && item.required == item.dest && item.left == item.dest)
      owe_credit(model, model.ingress[item.source], clock_edge, 1);
  endfunction

  // One cycle of egress link j as seen after the clock edge
  function automatic void model_egress_cycle(crossbar_model model, int j, bit valid, bit sop, bit eop, bit [63:0] data, bit credit, int clock_edge);
    egress_link link = model.egress[j];
    bit start = 0;
    if (link.beat == 0) begin
      if (valid) begin
        if (!sop)
          fail($sformatf("output %0d: out_valid without out_sop outside a cell", j));
        if (eop)
          fail($sformatf("output %0d: out_eop on the first beat", j));
        start = 1;
        start_cell(model, j, data, clock_edge);
        link.beat = 1;
      end
    end else begin
      if (!valid) begin
        fail($sformatf("output %0d: cell stalled at beat %0d", j, link.beat));
        link.beat = 0;
      end else begin
        if (sop)
          fail($sformatf("output %0d: out_sop at beat %0d", j, link.beat));
        if (eop != (link.beat == BEATS - 1))
          fail($sformatf("output %0d: out_eop %0d at beat %0d", j, eop, link.beat));
        if (link.checking && data != link.expected[link.beat])
          fail($sformatf("output %0d: %s beat %0d is 0x%016h, expected 0x%016h", j, link.current.name(), link.beat,
                         data, link.expected[link.beat]));
        link.beat++;
        if (link.beat == BEATS) begin
          link.beat = 0;
          finish_cell(model, j, clock_edge);
          schedule_credit(model, j, clock_edge);
        end
      end
    end
    count_cycle(model, j, start, credit, clock_edge);
  endfunction

  function automatic bit [63:0] count_step(crossbar_model model, bit [63:0] mask, bit start, bit credit);
    if (start && credit)
      return mask;
    if (start)
      return mask << 1;
    if (credit)
      return (mask >> 1) | (mask & 64'd1);
    return mask;
  endfunction

  // Outstanding count of output j, kept as the set of values it can hold
  function automatic void count_cycle(crossbar_model model, int j, bit start, bit credit, int clock_edge);
    egress_link link = model.egress[j];
    if (start && credit)
      link.together++;
    if (start) begin
      bit [63:0] allowed = below(highest({48'd0, model_limits_near(model, j, clock_edge)}));
      bit [63:0] done = link.count & allowed;
      bit [63:0] pending = link.uncleared & allowed;
      if (done == 0 && pending == 0) begin
        fail($sformatf("output %0d started a cell with %0d outstanding against a limit of %0d", j,
                       link.low_count(), highest({48'd0, model_limits_near(model, j, clock_edge)})));
      end else begin
        link.count = done;
        link.uncleared = pending;
      end
    end
    if (link.clearing) begin
      bit [63:0] cleared = link.uncleared != 0 ? (64'd1 << start) : 64'd0;
      link.count = count_step(model, link.count, start, credit) | cleared;
      link.uncleared = count_step(model, link.uncleared, start, credit);
    end else begin
      link.count = count_step(model, link.count, start, credit);
    end
  endfunction

  function automatic void schedule_credit(crossbar_model model, int j, int clock_edge);
    egress_link link = model.egress[j];
    case (link.mode)
      PROMPT: link.returns.push_back(clock_edge + link.delay_low);
      RANDOM: begin
        int due = clock_edge + model.rng.range(link.delay_low, link.delay_high);
        int place = link.returns.size();
        while (place > 0 && link.returns[place - 1] > due)
          place--;
        link.returns.insert(place, due);
      end
      HOLD:
        if (link.early > 0)
          link.early--;
        else
          link.held++;
    endcase
  endfunction

  function automatic void credit_clear_begin(crossbar_model model, int j);
    egress_link link = model.egress[j];
    link.uncleared = link.count;
    link.count = 64'd0;
    link.clearing = 1;
  endfunction

  function automatic void credit_clear_end(crossbar_model model, int j, bit served, bit aborted);
    egress_link link = model.egress[j];
    if (!link.clearing)
      return;
    if (aborted)
      link.count = link.count | link.uncleared;
    else if (!served)
      link.count = link.uncleared;
    if (link.count == 0)
      link.count = 64'd1;
    link.uncleared = 0;
    link.clearing = 0;
  endfunction

  // Register accesses

  function automatic void model_access_begin(crossbar_model model, ahb_transfer item, int clock_edge);
    int index;
    item.kind = model.regs.decode(item.address, item.size, index);
    item.index = index;
    item.start_edge = clock_edge;
    if (!item.select || item.trans[1] == 0 || !item.write)
      return;
    case (item.kind)
      REG_IN_ENABLE:
        for (int k = 0; k < PORTS; k++)
          model.regs.in_enable[k].begin_write(item.wdata[k], clock_edge);
      REG_OUT_ENABLE:
        for (int k = 0; k < PORTS; k++)
          out_enable_begin(model, k, item.wdata[k], clock_edge);
      REG_LIMIT:
        model.regs.limit[index].begin_write(item.wdata[3:0], clock_edge);
      REG_CREDIT_CLEAR:
        for (int k = 0; k < PORTS; k++)
          if (item.wdata[k])
            credit_clear_begin(model, k);
      REG_COUNTER_CLEAR:
        for (int k = 0; k < PORTS; k++) begin
          if (item.wdata[k])
            model.regs.in_cells[k].clear_begin(clock_edge);
          if (item.wdata[8 + k])
            model.regs.out_cells[k].clear_begin(clock_edge);
        end
      default: ;
    endcase
  endfunction

  // An aborted write leaves its window open until the next write of the field
  function automatic void model_write_end(crossbar_model model, ahb_transfer item, bit served, bit aborted, int clock_edge);
    case (item.kind)
      REG_IN_ENABLE:
        for (int k = 0; k < PORTS; k++)
          if (!aborted)
            model.regs.in_enable[k].end_write(served, clock_edge);
      REG_OUT_ENABLE:
        for (int k = 0; k < PORTS; k++)
          if (!aborted)
            model.regs.out_enable[k].end_write(served, clock_edge);
      REG_LIMIT:
        if (!aborted)
          model.regs.limit[item.index].end_write(served, clock_edge);
      REG_CREDIT_CLEAR:
        for (int k = 0; k < PORTS; k++)
          if (item.wdata[k])
            credit_clear_end(model, k, served, aborted);
      REG_COUNTER_CLEAR:
        for (int k = 0; k < PORTS; k++) begin
          if (item.wdata[k] && aborted)
            model.regs.in_cells[k].clear_abort(clock_edge);
          else if (item.wdata[k])
            model.regs.in_cells[k].clear_end(served, item.start_edge, clock_edge);
          if (item.wdata[8 + k] && aborted)
            model.regs.out_cells[k].clear_abort(clock_edge);
          else if (item.wdata[8 + k])
            model.regs.out_cells[k].clear_end(served, item.start_edge, clock_edge);
        end
      default: ;
    endcase
  endfunction

  function automatic void check_field(crossbar_model model, string name, field value, int read_start, int read_end, int data);
    bit [15:0] allowed = value.at(read_start + 1) | value.at(read_end);
    if (!allowed[data])
      fail($sformatf("%s reads %0d, expected one of %b", name, data, allowed));
  endfunction

  function automatic void model_check_read(crossbar_model model, ahb_transfer item);
    longint low;
    longint high;
    bit [31:0] data = item.rdata;
    case (item.kind)
      REG_ID:
        if (data != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", data));
      REG_IN_ENABLE, REG_OUT_ENABLE: begin
        if (data[31:8] != 0)
          fail($sformatf("%s reads 0x%08h, bits 31..8 must be 0", item.name(), data));
        for (int k = 0; k < PORTS; k++)
          check_field(model, $sformatf("%s bit %0d", item.kind == REG_IN_ENABLE ? "IN_ENABLE" : "OUT_ENABLE", k),
                      item.kind == REG_IN_ENABLE ? model.regs.in_enable[k] : model.regs.out_enable[k],
                      item.start_edge, item.end_edge, data[k]);
      end
      REG_LIMIT: begin
        if (data[31:4] != 0)
          fail($sformatf("%s reads 0x%08h, bits 31..4 must be 0", item.name(), data));
        check_field(model, $sformatf("OUT_CREDIT_LIMIT[%0d]", item.index), model.regs.limit[item.index],
                    item.start_edge, item.end_edge, data[3:0]);
      end
      REG_CREDIT_CLEAR, REG_COUNTER_CLEAR:
        if (data != 0)
          fail($sformatf("%s reads 0x%08h, expected 0", item.name(), data));
      REG_IN_CELLS, REG_OUT_CELLS: begin
        counter value = item.kind == REG_IN_CELLS ? model.regs.in_cells[item.index] : model.regs.out_cells[item.index];
        value.bounds(item.start_edge, item.end_edge, low, high);
        if (data < low || data > high)
          fail($sformatf("%s[%0d] reads %0d, expected %0d..%0d", item.kind == REG_IN_CELLS ? "IN_CELLS" : "OUT_CELLS",
                         item.index, data, low, high));
      end
      default: ;
    endcase
  endfunction

  // Waiting cells that must still leave
  function automatic int model_must_pending(crossbar_model model);
    int total = 0;
    foreach (model.flows[k])
      foreach (model.flows[k].entries[e])
        if (model.flows[k].entries[e].need == MUST)
          total++;
    return total;
  endfunction

  function automatic void model_report_pending(crossbar_model model);
    int shown = 0;
    foreach (model.flows[k])
      foreach (model.flows[k].entries[e])
        if (model.flows[k].entries[e].need == MUST) begin
          if (shown < 8)
            fail($sformatf("%s never left on output %0d", model.flows[k].entries[e].item.name(), k % PORTS));
          shown++;
        end
  endfunction

  // Divider state is the phase of the next high pulse of test_clk, PHASE_NONE while cleared, and PHASE_UNKNOWN
  // from power-up until a falling edge of test_clk with test_mode low clears it
  localparam int PHASE_NONE = -1;
  localparam int PHASE_UNKNOWN = -2;

  function automatic int divider_fall(int state, bit mode);
    if (!mode)
      return PHASE_NONE;
    if (state == PHASE_NONE)
      return 0;
    if (state == PHASE_UNKNOWN)
      return PHASE_UNKNOWN;
    return (state + 1) % 4;
  endfunction

  // The phases reach test_phase only while shifting, with test_mode and scan_en both high
  function automatic bit phase_known(int state, bit shifting);
    return !shifting || state != PHASE_UNKNOWN;
  endfunction

  function automatic bit [3:0] phase_pulse(int state, bit shifting);
    if (!shifting || state < 0)
      return 4'b0000;
    return 4'b0001 << state;
  endfunction

  // Next input after previous, in ring order, among those waiting
  function automatic int next_in_ring(int previous, bit [7:0] waiting);
    for (int step = 1; step <= PORTS; step++)
      if (waiting[(previous + step) % PORTS])
        return (previous + step) % PORTS;
    return -1;
  endfunction

endpackage

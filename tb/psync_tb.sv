`timescale 1ns / 1ps

module psync_tb;

  import psync_pkg::*;

  localparam int STIMULUS_WORDS = 70000;
  localparam int EVENT_WORDS = 12;
  localparam int EVENT_LIMIT = 8192;
  localparam int CORRECTION_WORDS = 6;
  localparam int CORRECTION_LIMIT = 4096;
  localparam int ERROR_LIMIT = 60;

  // event operations, as written by model/gen_cases.py
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESET = 3;
  localparam int OP_CORR_READY = 4;
  localparam int OP_DIV_SYNC = 5;
  localparam int OP_SLOTS = 6;
  localparam int OP_FIGURE = 7;
  localparam int OP_CHAOS = 8;
  localparam int OP_CALM = 9;
  localparam int OP_COLLIDE_PARTITION = 10;
  localparam int OP_COLLIDE_COMBINER = 11;
  localparam int OP_END = 12;
  localparam int OP_READ_DROPS = 14;
  localparam int OP_SWEEP_DUMP = 15;
  localparam int OP_WAITS = 16;
  localparam int OP_MEAS_READY = 17;
  localparam int OP_WRITTEN = 18;
  localparam int OP_IDS = 19;

  localparam int FLAG_RESET_DURING = 1;
  localparam int FLAG_SPLIT = 2;

  // register latency classes
  localparam int LATENCY_TOP = 1;
  localparam int LATENCY_PARTITION = 2;
  localparam int LATENCY_PARTITION_HISTORY = 3;
  localparam int LATENCY_SLOT = 4;
  localparam int LATENCY_COMBINER_HISTORY = 5;
  localparam int LATENCY_COMBINER_HELD = 6;
  localparam int LATENCY_PARTITION_HELD = 7;
  localparam int LATENCY_PARTITION_MEETING = 8;

  localparam int TIMED = 1;
  localparam int DROPPABLE = 2;
  localparam int MUST_DROP = 4;
  localparam int OPTIONAL = 8;
  localparam int FREQ_FREE = 16;

  localparam logic [11:0] REG_CONTROL = 12'h001;
  localparam logic [11:0] REG_W0_RE = 12'h005;
  localparam logic [11:0] REG_CORR_DROPS = 12'h009;
  localparam logic [11:0] REG_HISTORY_INDEX = 12'h00A;
  localparam logic [11:0] REG_HISTORY_DATA = 12'h00B;

  // sizes by CORRELATORS from the interface specification's table, so that no check follows the package
  localparam int SIZE_SLAVES = CORRELATORS == 5 ? 10 : CORRELATORS == 4 ? 8 : 6;
  localparam int SIZE_NETWORK = CORRELATORS == 5 ? 40 : CORRELATORS == 4 ? 32 : 24;
  localparam logic [31:0] SIZE_ID = CORRELATORS == 5 ? 32'h5053_0405 : CORRELATORS == 4 ? 32'h5053_0404 :
                                    32'h5053_0403;
  localparam int SIZE_SLOTS_STEP = CORRELATORS == 5 ? 5 : CORRELATORS == 4 ? 4 : 3;
  localparam int SIZE_BLOCK = CORRELATORS == 5 ? 16 : 8;
  localparam int SIZE_PARTITION_INDEX_LAST = CORRELATORS == 5 ? 1023 : 511;
  localparam int SIZE_TOP_INDEX_LAST = CORRELATORS == 5 ? 2047 : 1023;
  localparam int SIZE_RECORDS = CORRELATORS == 5 ? 320 : CORRELATORS == 4 ? 256 : 192;
  localparam int SIZE_ENTRIES = CORRELATORS == 5 ? 320 : CORRELATORS == 4 ? 256 : 192;

  localparam logic [31:0] ID_VALUE = SIZE_ID;

  // history indices {slave, dump[4:0], word} and {id, epoch[2:0], word[1:0]}, and the slave block spacing
  localparam int PARTITION_INDEX_BITS = $clog2(SIZE_PARTITION_INDEX_LAST + 1);
  localparam int TOP_INDEX_BITS = $clog2(SIZE_TOP_INDEX_LAST + 1);
  localparam int PARTITION_WORDS = 2 ** PARTITION_INDEX_BITS;
  localparam int TOP_WORDS = 2 ** TOP_INDEX_BITS;
  localparam int SLAVE_BLOCK = SIZE_BLOCK;
  localparam logic [11:0] SLAVE_STATUS_FIRST = 12'h410 + 12'(2 * SLAVE_BLOCK);

  // ports
  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_loop_n = 1'b0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic mod_chip = 1'b0;
  logic mod_epoch = 1'b0;
  logic [2:0] mod_phase = '0;
  logic corr_valid;
  logic corr_ready = 1'b1;
  logic [5:0] corr_slave;
  logic [23:0] corr_code;
  logic [15:0] corr_carrier;
  logic [23:0] corr_freq;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic clk_loop_out;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  psync dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_loop_n(rst_loop_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .mod_chip(mod_chip),
    .mod_epoch(mod_epoch),
    .mod_phase(mod_phase),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_slave(corr_slave),
    .corr_code(corr_code),
    .corr_carrier(corr_carrier),
    .corr_freq(corr_freq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_loop_out(clk_loop_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name;
  string case_folder;
  int seed;
  bit verbose;
  real period_ns;
  logic [31:0] params [0:7];
  logic [31:0] stimulus [0:STIMULUS_WORDS-1];
  logic [31:0] events [0:EVENT_LIMIT*EVENT_WORDS-1];
  logic [31:0] corrections [0:CORRECTION_LIMIT*CORRECTION_WORDS-1];
  int period;
  int stream_offset;
  int run_length;
  int event_count;
  int correction_count;

  // clocks and the divider as the specification gives it
  int core_edges = 0;
  int loop_edges = 0;
  int smp_edges = 0;
  int smp_index = -2;
  logic [1:0] phase_model = 2'd0;
  logic sync_capture_model = 1'b0;
  logic sync_previous_model = 1'b0;
  int since_e0 = 100;
  bit synced = 1'b0;
  bit stream_on = 1'b0;
  realtime smp_edge_time = 0;
  bit loop_due = 1'b0;
  bit loop_reset_seen = 1'b0;
  logic request_seen = 1'b0;
  int move_begin = -100;
  int move_end = -100;
  int moves = 0;
  bit drive_due = 1'b0;

  // SLOTS_SERVED as the testbench counts it
  localparam int SMP_SETTLE = 40;
  longint served_count = 0;
  longint served_before [0:15];
  int core_high = 0;
  int core_release = -1;
  int smp_reset_last = 0;
  int request_edge = 0;

  // register port state
  int latency_seen [0:15];
  logic [TOP_INDEX_BITS-1:0] top_index = '0;
  logic [PARTITION_INDEX_BITS-1:0] partition_index [0:PARTITIONS-1];
  logic [31:0] combiner_last [0:TOP_WORDS-1];
  bit combiner_known [0:TOP_WORDS-1];
  logic [31:0] partition_last [0:PARTITIONS*PARTITION_WORDS-1];
  bit partition_known [0:PARTITIONS*PARTITION_WORDS-1];
  bit combiner_checked [0:TOP_WORDS-1];
  bit partition_checked [0:PARTITIONS*PARTITION_WORDS-1];
  bit ids_seen [0:63];
  bit stamp_known [0:1023];
  logic [16:0] stamp_base [0:1023];
  int meeting_waits [0:PARTITIONS-1];
  int meeting_reads [0:PARTITIONS-1];

  // expected corrections
  logic [5:0] expect_slave [0:CORRECTION_LIMIT-1];
  int expect_flags [0:CORRECTION_LIMIT-1];
  int expect_sample [0:CORRECTION_LIMIT-1];
  int strobe_core [0:CORRECTION_LIMIT-1];
  int strobe_loop [0:CORRECTION_LIMIT-1];
  int next_of [0:CORRECTION_LIMIT-1];
  int head [0:63];
  int timed_cursor = 0;
  int received = 0;
  int dropped = 0;
  int drops_counted = 0;
  int drops_uncertain = 0;
  int skipped_optional = 0;
  int latency_max = 0;
  bit lenient = 1'b0;
  int lenient_received = 0;
  int ready_mode = 1;

  // results
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH CHECK FAILED at %0t ns, core cycle %0d, sample %0d: %s", $time, core_edges, smp_index,
               message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  task automatic finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH SUMMARY %s: %0d checks, %0d failed (%s)", test_name, checks, errors, reason);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask


  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5193;
    // a case named track_* drives the partition alone, and psync's clock stays still
    if (alone_case())
      alone_clocks();
    else
      forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) begin
    logic [1:0] last_phase;
    last_phase = phase_model;
    core_edges++;
    sync_previous_model = sync_capture_model;
    sync_capture_model = div_sync;
    if (sync_capture_model && !sync_previous_model)
      since_e0 = 0;
    else if (since_e0 < 100)
      since_e0++;
    if (since_e0 >= 1 && since_e0 <= 3)
      phase_model = (phase_model == 2'd0) ? 2'd0 : phase_model - 2'd1;
    else
      phase_model = phase_model - 2'd1;
    if (since_e0 == 0 && phase_model != 2'd3 && synced) begin
      move_begin = core_edges + 1;
      move_end = core_edges + 17;
      moves++;
    end
    if (since_e0 == 4)
      synced = 1'b1;
    if (phase_model[1] && !last_phase[1]) begin
      loop_edges++;
      loop_due = 1'b1;
      loop_reset_seen = loop_reset_on();
      request_seen = reg_req;
      served_before[loop_edges % 16] = served_count;
    end
    served_edge();
    if (phase_model[0] && !last_phase[0]) begin
      smp_edges++;
      smp_edge_time = $realtime;
      if (stream_on)
        smp_index++;
      sample_edge();
    end
    strobe_track();
  end

  // outputs are sampled and inputs driven at the falling clk_core edge, which adds no time step to the simulation
  always @(negedge clk_core) begin
    if (synced) begin
      if (clk_loop_out !== phase_model[1])
        fail($sformatf("clk_loop_out is %b, the divider gives %b", clk_loop_out, phase_model[1]));
      if (scan_out !== 20'd0)
        fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
    if (drive_due) begin
      drive_due = 1'b0;
      drive_sample(smp_index + 1);
    end
    if (loop_due) begin
      loop_due = 1'b0;
      correction_monitor();
    end
  end

  // SLOTS_SERVED as the interface gives it, where samples are known to be valid: CORRELATORS on every clk_core edge
  // from the third after the rst_core_n pin rises (two for its synchronizer), and the count before each clk_loop
  // edge. The clk_smp domain must have left reset well before that release for the count to be exact.
  function automatic void served_edge();
    if (!rst_smp_n || core_edges <= move_end + 8)
      smp_reset_last = core_edges;
    if (!rst_core_n) begin
      served_count = 0;
      core_high = 0;
      return;
    end
    if (core_high == 0)
      core_release = core_edges;
    if (core_high >= 2)
      served_count += SIZE_SLOTS_STEP;
    core_high++;
  endfunction

  // samples
  function automatic void sample_edge();
    if (!synced)
      return;
    if (!stream_on) begin
      stream_on = 1'b1;
      smp_index = -1;
    end
    drive_due = 1'b1;
  endfunction

  task automatic drive_sample(int index);
    logic [31:0] word;
    word = stimulus[(index + stream_offset) % period];
    mod_epoch = word[28];
    mod_phase = word[27:25];
    mod_chip = word[24];
    fe_i = word[23:12];
    fe_q = word[11:0];
  endtask

  // reset pins and the internal reset of a phase move

  function automatic bit loop_reset_on();
    return !rst_loop_n || (core_edges >= move_begin && core_edges <= move_end);
  endfunction

  task automatic pulse_resets(logic [2:0] mask, int length);
    @(posedge clk_core);
    #1;
    if (mask[0])
      rst_core_n = 1'b0;
    if (mask[1])
      rst_smp_n = 1'b0;
    if (mask[2]) begin
      rst_loop_n = 1'b0;
      loop_reset_taken();
    end
    repeat (length) @(posedge clk_core);
    #1;
    if (mask[0])
      rst_core_n = 1'b1;
    if (mask[1])
      rst_smp_n = 1'b1;
    if (mask[2])
      rst_loop_n = 1'b1;
  endtask

  // a planned reset is asserted 1 ns after the clk_smp edge that captures its sample, as the model assumes
  task automatic planned_reset(int start, logic [2:0] mask, int length);
    wait_sample(start);
    if (smp_index != start || $realtime != smp_edge_time)
      fail($sformatf("reset %0d planned 1 ns after the edge of sample %0d comes at sample %0d, %0.1f ns after its edge",
                     mask, start, smp_index, $realtime - smp_edge_time));
    #1;
    if (mask[0])
      rst_core_n = 1'b0;
    if (mask[1])
      rst_smp_n = 1'b0;
    if (mask[2]) begin
      rst_loop_n = 1'b0;
      loop_reset_taken();
    end
    repeat (length) @(posedge clk_core);
    #1;
    if (mask[0])
      rst_core_n = 1'b1;
    if (mask[1])
      rst_smp_n = 1'b1;
    if (mask[2])
      rst_loop_n = 1'b1;
  endtask

  // register port, driven from the forwarded clock

  function automatic void loop_reset_taken();
    top_index = '0;
    for (int p = 0; p < PARTITIONS; p++)
      partition_index[p] = '0;
    drops_counted = 0;
    drops_uncertain = 0;
  endfunction

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int latency);
    int edges;
    @(posedge clk_loop_out);
    @(negedge clk_core);
    request_edge = loop_edges;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    forever begin
      @(posedge clk_loop_out);
      @(negedge clk_core);
      edges++;
      if (reg_ack === 1'b1)
        break;
      if (edges > 4000) begin
        fail($sformatf("no reg_ack for address %h", addr));
        break;
      end
    end
    rdata = reg_rdata;
    latency = edges - 1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(posedge clk_loop_out);
    @(negedge clk_core);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high one clk_loop edge after reg_req fell, address %h", addr));
    history_effects(write, addr, wdata, rdata);
  endtask

  function automatic void history_effects(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata);
    int p;
    if (addr == REG_HISTORY_INDEX && write)
      top_index = wdata[TOP_INDEX_BITS-1:0];
    if (addr == REG_HISTORY_DATA && !write) begin
      combiner_last[top_index] = rdata;
      combiner_known[top_index] = 1'b1;
      top_index = top_index + 1'b1;
    end
    if (addr[11:8] >= 4'd4 && addr[11:8] <= 4'd7) begin
      p = addr[11:8] - 4;
      if (addr[7:0] == 8'h01 && write)
        partition_index[p] = wdata[PARTITION_INDEX_BITS-1:0];
      if (addr[7:0] == 8'h02 && !write) begin
        if (verbose)
          $display("BENCH NOTE partition %0d history word %0d is %h at sample %0d", p, partition_index[p], rdata,
                   smp_index);
        partition_last[PARTITION_WORDS * p + int'(partition_index[p])] = rdata;
        partition_known[PARTITION_WORDS * p + int'(partition_index[p])] = 1'b1;
        partition_index[p] = partition_index[p] + 1'b1;
      end
    end
  endfunction

  function automatic int latency_subclass(int cls, logic [11:0] addr);
    if (cls == LATENCY_COMBINER_HISTORY && top_index[1:0] != 2'd0)
      return LATENCY_COMBINER_HELD;
    if ((cls == LATENCY_PARTITION_HISTORY || cls == LATENCY_PARTITION_MEETING) && addr[11:8] >= 4'd4 &&
        addr[11:8] <= 4'd7 && partition_index[addr[11:8] - 4][0])
      return LATENCY_PARTITION_HELD;
    return cls;
  endfunction

  // partition registers take their base from the first access. The interface gives the rest (2 edges for a top
  // register, 3 for a combiner word 0 read, 2 more than the base for a partition history read and 1 more when
  // that read meets the track_loop read).
  localparam int COMBINER_FETCH = 3;
  int partition_base = -1;

  function automatic void check_latency(int cls, int latency, logic [11:0] addr);
    int expected;
    int extra;
    int p;
    if (cls == 0)
      return;
    if (latency > latency_seen[cls])
      latency_seen[cls] = latency;
    if (cls == LATENCY_SLOT) begin
      if (latency < 2)
        fail($sformatf("slot table word %h acknowledged after %0d edges", addr, latency));
      else
        pass_check();
      return;
    end
    extra = (cls == LATENCY_PARTITION_HISTORY || cls == LATENCY_PARTITION_MEETING) ? 2 : 0;
    if (cls == LATENCY_TOP || cls == LATENCY_COMBINER_HELD)
      expected = 2;
    else if (cls == LATENCY_COMBINER_HISTORY)
      expected = COMBINER_FETCH;
    else begin
      if (partition_base < 0) begin
        partition_base = latency - extra;
        $display("BENCH NOTE partition registers take %0d clk_loop edges (address %h, class %0d)", partition_base,
                 addr, cls);
      end
      expected = partition_base + extra;
    end
    if (cls == LATENCY_PARTITION_MEETING) begin
      p = addr[11:8] - 4;
      meeting_reads[p]++;
      if (latency == expected + 1)
        meeting_waits[p]++;
      if (verbose)
        $display("BENCH NOTE partition %0d history read at sample %0d acknowledged after %0d edges", p, smp_index,
                 latency);
      if (latency != expected && latency != expected + 1)
        fail($sformatf("history read of %h next to a track_loop read acknowledged after %0d edges, expected %0d or %0d",
                       addr, latency, expected, expected + 1));
      else
        pass_check();
      return;
    end
    if (latency != expected)
      fail($sformatf("address %h (class %0d) acknowledged after %0d clk_loop edges, expected %0d", addr, cls, latency,
                     expected));
    else
      pass_check();
  endfunction

  // a combiner history read waits up to three clk_loop cycles for each take that meets it (take, write, and the
  // edge a write waits while the correction register is full), at most one take for each slave ID; the case
  // gives the takes for a read that it times against known takes
  localparam int COMBINER_TAKE_CYCLES = 3;
  int combiner_wait_max = 0;

  function automatic int combiner_bound(int takes);
    return COMBINER_FETCH + COMBINER_TAKE_CYCLES * takes;
  endfunction

  function automatic void check_history_wait(logic [11:0] addr, int latency, int takes);
    int base;
    base = -1;
    if (addr == REG_HISTORY_DATA) begin
      if (latency > combiner_wait_max)
        combiner_wait_max = latency;
      if (verbose)
        $display("BENCH NOTE combiner history read at sample %0d acknowledged after %0d edges", smp_index, latency);
      if (latency > combiner_bound(takes))
        fail($sformatf("combiner history read waited %0d clk_loop edges; with %0d combiner takes meeting it the bound is %0d",
                       latency, takes, combiner_bound(takes)));
      else
        pass_check();
      return;
    end
    if (addr[11:8] >= 4'd4 && addr[11:8] <= 4'd7 && addr[7:0] == 8'h02 && partition_base >= 0)
      base = partition_base + 2;
    if (base >= 0 && latency > base + 2)
      fail($sformatf("history read of %h waited %0d clk_loop edges, uncontended reads take %0d", addr, latency,
                     base));
  endfunction

  // the combiner takes that a read may meet, as the case gives them in the reset word of a read without a reset
  function automatic int takes_of(int e);
    if (events[EVENT_WORDS * e + 2][0] || events[EVENT_WORDS * e + 10] == 0)
      return SIZE_NETWORK;
    return events[EVENT_WORDS * e + 10];
  endfunction

  // every sweep of reads across the track_loop reads of a partition must meet one of them
  task automatic do_waits(int e);
    logic [3:0] partitions;
    partitions = events[EVENT_WORDS * e + 4][3:0];
    for (int p = 0; p < PARTITIONS; p++) begin
      if (partitions[p]) begin
        $display("BENCH NOTE partition %0d: %0d of %0d history reads in the sweep waited for track_loop", p,
                 meeting_waits[p], meeting_reads[p]);
        if (meeting_waits[p] == 0)
          fail($sformatf("no history read of partition %0d met a track_loop read in %0d reads across its dumps", p,
                         meeting_reads[p]));
        else
          pass_check();
      end
      meeting_waits[p] = 0;
      meeting_reads[p] = 0;
    end
  endtask

  // the model places the resets that the bench times only roughly, so the stamps after such a reset are held to
  // the offset of the first one read. Stamps after every other reset are compared exactly.
  function automatic bit stamp_match(logic [31:0] actual, logic [31:0] expected, logic [31:0] aux);
    int lsb;
    int era;
    logic [16:0] difference;
    if (!aux[16])
      return 1'b1;
    lsb = aux[12:8];
    era = aux[31:22];
    difference = 17'((actual >> lsb) - (expected >> lsb));
    if (!stamp_known[era]) begin
      stamp_known[era] = 1'b1;
      stamp_base[era] = difference;
      return 1'b1;
    end
    return difference == stamp_base[era];
  endfunction

  function automatic void check_read(logic [11:0] addr, logic [31:0] actual, logic [31:0] expected,
                                     logic [31:0] mask, logic [31:0] aux);
    if (((actual ^ expected) & mask) != 0 || !stamp_match(actual, expected, aux))
      fail($sformatf("read of %h gives %h, expected %h (mask %h)", addr, actual, expected, mask));
    else
      pass_check();
  endfunction

  // corrections

  function automatic void strobe_track();
    int i;
    int parity;
    while (timed_cursor < correction_count && expect_sample[timed_cursor] + 4 < smp_index)
      timed_cursor++;
    i = timed_cursor;
    while (i < correction_count && expect_sample[i] + 4 == smp_index) begin
      parity = expect_slave[i][0];
      if (strobe_core[i] < 0)
        strobe_core[i] = core_edges + 1 + parity;
      i++;
    end
    for (int j = timed_cursor > 8 ? timed_cursor - 8 : 0; j < i; j++)
      if (strobe_core[j] == core_edges)
        strobe_loop[j] = loop_edges;
  endfunction

  function automatic logic [23:0] expected_freq(int i);
    return corrections[CORRECTION_WORDS * i + 3][23:0];
  endfunction

  function automatic bit word_matches(int i, logic [5:0] slave, logic [23:0] code, logic [15:0] carrier,
                                      logic [23:0] freq);
    if (slave != expect_slave[i])
      return 1'b0;
    if (code != corrections[CORRECTION_WORDS * i + 1][23:0])
      return 1'b0;
    if (carrier != corrections[CORRECTION_WORDS * i + 2][15:0])
      return 1'b0;
    // after a reset that may cut a transfer, the previous history entry of the slave is not known
    if (expect_flags[i] & FREQ_FREE)
      return 1'b1;
    return freq == expected_freq(i);
  endfunction

  // an optional correction that may also have been dropped leaves CORR_DROPS open by one
  function automatic void skip_entry(int i);
    if ((expect_flags[i] & OPTIONAL) && (expect_flags[i] & DROPPABLE))
      drops_uncertain++;
    else if (expect_flags[i] & OPTIONAL)
      skipped_optional++;
    else begin
      dropped++;
      drops_counted++;
    end
  endfunction

  function automatic void take_correction(logic [5:0] slave, logic [23:0] code, logic [15:0] carrier,
                                          logic [23:0] freq);
    int i;
    received++;
    ids_seen[slave] = 1'b1;
    if (verbose)
      $display("BENCH NOTE correction %0d of slave %0d at sample %0d: %h %h %h", received, slave, smp_index, code,
               carrier, freq);
    if (lenient) begin
      lenient_received++;
      return;
    end
    i = head[slave];
    while (i >= 0) begin
      if (word_matches(i, slave, code, carrier, freq) && !(expect_flags[i] & MUST_DROP)) begin
        head[slave] = next_of[i];
        pass_check();
        return;
      end
      if (expect_flags[i] & (DROPPABLE | MUST_DROP | OPTIONAL)) begin
        skip_entry(i);
        i = next_of[i];
        head[slave] = i;
        continue;
      end
      fail($sformatf("correction of slave %0d is {code %h, carrier %h, freq %h}, expected {%h, %h, %h} (dump at sample %0d)",
                     slave, code, carrier, freq, corrections[CORRECTION_WORDS * i + 1][23:0],
                     corrections[CORRECTION_WORDS * i + 2][15:0], expected_freq(i), expect_sample[i]));
      head[slave] = next_of[i];
      return;
    end
    fail($sformatf("unexpected correction of slave %0d {code %h, carrier %h, freq %h}", slave, code, carrier, freq));
  endfunction

  function automatic void check_rise(logic [5:0] slave);
    int i;
    int latency;
    if (lenient)
      return;
    i = head[slave];
    while (i >= 0 && (expect_flags[i] & (OPTIONAL | DROPPABLE | MUST_DROP)) && !(expect_flags[i] & TIMED))
      i = next_of[i];
    if (i < 0 || !(expect_flags[i] & TIMED) || strobe_loop[i] < 0)
      return;
    if (!word_matches(i, slave, corr_code, corr_carrier, corr_freq))
      return;
    latency = loop_edges - strobe_loop[i];
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 14 || latency < 1)
      fail($sformatf("corr_valid of slave %0d rose %0d clk_loop edges after its dump strobe, limit 14", slave,
                     latency));
    else
      pass_check();
  endfunction

  // correction port monitor, one step per clk_loop edge
  logic valid_before = 1'b0;
  logic ready_before = 1'b1;
  logic [5:0] slave_before;
  logic [23:0] code_before;
  logic [15:0] carrier_before;
  logic [23:0] freq_before;

  function automatic void correction_monitor();
    if (!finished && synced) begin
      if ($isunknown({corr_valid, reg_ack, clk_loop_out}) && rst_loop_n)
        fail("control output unknown");
      if (reg_ack === 1'b1 && request_seen !== 1'b1)
        fail("reg_ack high without a request");
      if (loop_reset_seen) begin
        if (corr_valid !== 1'b0)
          fail("corr_valid high while the clk_loop domain is in reset");
        if (reg_ack !== 1'b0)
          fail("reg_ack high while the clk_loop domain is in reset");
        valid_before = 1'b0;
      end else begin
        if (valid_before && ready_before)
          take_correction(slave_before, code_before, carrier_before, freq_before);
        // a reset asserted since the edge has already cleared the port
        if (loop_reset_on())
          valid_before = 1'b0;
        else begin
          if (valid_before && !ready_before) begin
            if (corr_valid !== 1'b1)
              fail("corr_valid fell before the word was taken");
            else if ({corr_slave, corr_code, corr_carrier, corr_freq} !==
                     {slave_before, code_before, carrier_before, freq_before})
              fail("correction word changed while it waited for corr_ready");
            else
              pass_check();
          end
          if (corr_valid === 1'b1 && (!valid_before || ready_before))
            check_rise(corr_slave);
          valid_before = corr_valid;
        end
      end
      slave_before = corr_slave;
      code_before = corr_code;
      carrier_before = corr_carrier;
      freq_before = corr_freq;
    end
    case (ready_mode)
      0: corr_ready = 1'b0;
      1: corr_ready = 1'b1;
      default: corr_ready = $urandom_range(0, 1);
    endcase
    ready_before = corr_ready;
  endfunction

  // timed actions
  int slots_first_value [0:PARTITIONS-1];
  int slots_first_edge [0:PARTITIONS-1];
  longint slots_total = 0;
  longint slots_cycles = 0;
  int collisions_old = 0;
  int collisions_new = 0;

  task automatic wait_sample(int k);
    wait (smp_index >= k);
  endtask

  // offsets from a dump strobe are signed, in clk_loop edges or in clk_core edges from the strobe itself. The
  // strobe comes 1 (even slave) or 2 (odd slave) clk_core edges after the partition captures the sample.
  task automatic wait_timing(int start, logic [31:0] timing);
    int offset;
    int edges;
    int samples;
    offset = int'($signed(timing[7:0]));
    if (timing[18]) begin
      edges = 1 + timing[8] + offset;
      samples = edges >= 0 ? edges / 2 : -((1 - edges) / 2);
      wait_sample(start + 4 + samples);
      repeat (edges - 2 * samples) @(posedge clk_core);
      // leave the edge, so that the access takes the next clk_loop edge whatever the race order
      @(negedge clk_core);
    end else if (timing[17] && offset < 0) begin
      wait_sample(start + 4 + 2 * offset);
    end else if (timing[17]) begin
      wait_sample(start + 4);
      repeat (1 + timing[8]) @(posedge clk_core);
      repeat (offset) @(posedge clk_loop_out);
    end else if (timing[16]) begin
      wait_sample(start);
      repeat (timing[7:0]) @(posedge clk_loop_out);
    end else
      wait_sample(start);
  endtask

  task automatic do_access(int e, bit write);
    logic [31:0] rdata;
    int latency;
    int cls;
    int index;
    logic [11:0] addr;
    logic [31:0] reset_field;
    addr = events[EVENT_WORDS * e + 3][11:0];
    cls = latency_subclass(events[EVENT_WORDS * e + 11][3:0], addr);
    reset_field = events[EVENT_WORDS * e + 10];
    index = history_index(addr);
    if (events[EVENT_WORDS * e + 2][0]) begin
      fork
        access(write, addr, events[EVENT_WORDS * e + 4], rdata, latency);
        begin
          @(posedge clk_loop_out);
          #1;
          repeat (reset_field[15:8]) @(posedge clk_core);
          pulse_resets(reset_field[2:0], reset_field[31:16]);
        end
      join
      cls = 0;
    end else
      access(write, addr, events[EVENT_WORDS * e + 4], rdata, latency);
    check_latency(cls, latency, addr);
    if (cls == 0 && !write)
      check_history_wait(addr, latency, takes_of(e));
    if (!write && events[EVENT_WORDS * e + 7] != 0) begin
      if (latency <= events[EVENT_WORDS * e + 7])
        fail($sformatf("read of %h acknowledged after %0d clk_loop edges, the takes that meet it hold it off for more than %0d",
                       addr, latency, events[EVENT_WORDS * e + 7]));
      else
        pass_check();
    end
    if (!write) begin
      check_read(addr, rdata, events[EVENT_WORDS * e + 5], events[EVENT_WORDS * e + 6], events[EVENT_WORDS * e + 11]);
      if (!events[EVENT_WORDS * e + 2][0])
        mark_checked(addr, index, rdata, events[EVENT_WORDS * e + 5], events[EVENT_WORDS * e + 6],
                     events[EVENT_WORDS * e + 11]);
    end
  endtask

  // history words compared in full, by index: -1 for other addresses, partitions after the combiner
  function automatic int history_index(logic [11:0] addr);
    if (addr == REG_HISTORY_DATA)
      return int'(top_index);
    if (addr[11:8] >= 4'd4 && addr[11:8] <= 4'd7 && addr[7:0] == 8'h02)
      return TOP_WORDS + PARTITION_WORDS * (addr[11:8] - 4) + int'(partition_index[addr[11:8] - 4]);
    return -1;
  endfunction

  function automatic void mark_checked(logic [11:0] addr, int index, logic [31:0] actual, logic [31:0] expected,
                                       logic [31:0] mask, logic [31:0] aux);
    if (index < 0 || mask != 32'hFFFF_FFFF || aux[16] || actual != expected)
      return;
    if (index < TOP_WORDS)
      combiner_checked[index] = 1'b1;
    else
      partition_checked[index - TOP_WORDS] = 1'b1;
  endfunction

  // every word of the written entries or records was compared with the model
  function automatic void check_written(logic [11:0] addr);
    int count;
    int expected;
    count = 0;
    if (addr == REG_HISTORY_DATA) begin
      expected = 4 * SIZE_ENTRIES;
      for (int i = 0; i < expected; i++)
        count += combiner_checked[i];
    end else begin
      expected = 2 * SIZE_RECORDS;
      for (int i = 0; i < expected; i++)
        count += partition_checked[PARTITION_WORDS * (addr[11:8] - 4) + i];
    end
    $display("BENCH NOTE %0d of the %0d written history words behind %h compared", count, expected, addr);
    if (count != expected)
      fail($sformatf("%0d of the %0d words of index 0 to %0d behind %h compared with written contents", count,
                     expected, expected - 1, addr));
    else
      pass_check();
  endfunction

  // network slave IDs, or slaves of a partition alone, taken at the port
  function automatic void check_ids(int count);
    int missing;
    int beyond;
    missing = 0;
    beyond = 0;
    for (int i = 0; i < 64; i++) begin
      if (i < count && !ids_seen[i])
        missing++;
      if (i >= count && ids_seen[i])
        beyond++;
    end
    if (missing != 0 || beyond != 0)
      fail($sformatf("%0d of IDs 0 to %0d never taken at the port, %0d IDs from %0d up taken", missing, count - 1,
                     beyond, count));
    else
      pass_check();
  endfunction

  task automatic do_slots(int e);
    logic [31:0] rdata;
    int latency;
    int p;
    int edge_count;
    int delta;
    int cycles;
    int lost;
    p = events[EVENT_WORDS * e + 3];
    // count from a clk_loop edge, so that both reads sample the counter at the same phase
    @(posedge clk_loop_out);
    edge_count = smp_edges;
    access(1'b0, 12'h400 + 12'(p * 256), 32'd0, rdata, latency);
    check_latency(LATENCY_PARTITION, latency, 12'h400 + 12'(p * 256));
    // reg_req is first seen on clk_loop edge S = request_edge + 1, and the partition returns its count from
    // before edge S+2
    if (events[EVENT_WORDS * e + 4] == 2) begin
      if (core_release < 0 || smp_reset_last + SMP_SETTLE > core_release)
        fail($sformatf("SLOTS_SERVED of partition %0d read as exact, but the clk_smp domain was in reset %0d clk_core edges before rst_core_n was released",
                       p, core_release - smp_reset_last));
      else if (rdata !== 32'(served_before[(request_edge + 3) % 16]))
        fail($sformatf("SLOTS_SERVED of partition %0d is %0d on clk_loop edge %0d, the count before that edge is %0d",
                       p, rdata, request_edge + 3, served_before[(request_edge + 3) % 16]));
      else
        pass_check();
      return;
    end
    if (events[EVENT_WORDS * e + 4] == 0) begin
      slots_first_value[p] = rdata;
      slots_first_edge[p] = edge_count;
      return;
    end
    delta = rdata - slots_first_value[p];
    cycles = edge_count - slots_first_edge[p];
    lost = events[EVENT_WORDS * e + 10];
    if (lost == 0) begin
      slots_total += delta;
      slots_cycles += cycles;
    end
    if (delta != 2 * SIZE_SLOTS_STEP * (cycles - lost))
      fail($sformatf("SLOTS_SERVED of partition %0d rose by %0d in %0d clk_smp cycles with %0d lost, expected %0d", p,
                     delta, cycles, lost, 2 * SIZE_SLOTS_STEP * (cycles - lost)));
    else
      pass_check();
  endtask

  task automatic do_figure();
    real percent;
    percent = 100.0 * real'(slots_total) / (real'(SIZE_SLAVES) * real'(slots_cycles));
    $display("FIGURE slave_update_pct %0.2f", percent);
    $display("FIGURE correction_latency_loop_edges %0d", latency_max);
    if (percent < 100.0)
      fail($sformatf("slave_update_pct %0.2f is below 100", percent));
  endtask

  // with FLAG_RESET_DURING, rst_core_n falls lead clk_core cycles before div_sync rises and is held for the length
  // in the reset word, and the task returns 40 cycles after its release
  task automatic do_div_sync(int e);
    int target;
    int hold;
    int moves_before;
    bit core_held;
    int lead;
    int length;
    target = events[EVENT_WORDS * e + 4];
    hold = events[EVENT_WORDS * e + 3];
    core_held = events[EVENT_WORDS * e + 2][0];
    lead = core_held ? int'(events[EVENT_WORDS * e + 10][15:8]) : 0;
    length = events[EVENT_WORDS * e + 10][31:16];
    moves_before = moves;
    forever begin
      @(posedge clk_core);
      #1;
      if (2'(phase_model - 2'd1 - 2'(lead)) == 2'(target))
        break;
    end
    if (core_held) begin
      if (length < lead + hold)
        fail($sformatf("rst_core_n held %0d cycles ends before div_sync falls", length));
      rst_core_n = 1'b0;
      repeat (lead) @(posedge clk_core);
      #1;
    end
    div_sync = 1'b1;
    repeat (hold) @(posedge clk_core);
    #1;
    div_sync = 1'b0;
    if (core_held) begin
      repeat (length - lead - hold) @(posedge clk_core);
      #1;
      rst_core_n = 1'b1;
      repeat (40) @(posedge clk_core);
    end else
      repeat (24) @(posedge clk_core);
    if ((target == 3) != (moves == moves_before))
      fail($sformatf("divider model: a div_sync edge in phase %0d moved %0d times", target, moves - moves_before));
    if (moves != moves_before) begin
      loop_reset_taken();
      $display("BENCH NOTE div_sync in phase %0d moved the dividers at core cycle %0d", target, move_begin);
    end
  endtask

  task automatic chaos(int span);
    int order [0:3];
    int when [0:3];
    logic [31:0] rdata;
    int latency;
    int start;
    lenient = 1'b1;
    start = smp_index;
    order = '{1, 2, 4, 7};
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 4; i++)
      when[i] = start + $urandom_range(0, span / 4 - 40) + i * (span / 4);
    for (int i = 0; i < 4; i++) begin
      wait_sample(when[i]);
      repeat ($urandom_range(0, 7)) @(posedge clk_core);
      $display("BENCH NOTE reset mask %0d at sample %0d", order[i], smp_index);
      pulse_resets(order[i][2:0], 16);
      access(1'b0, 12'h000, 32'd0, rdata, latency);
      // a request raised in the first cycle after the pin rises waits for the two synchronizer stages
      if (order[i][2] && latency > 4)
        fail($sformatf("first access after rst_loop_n acknowledged after %0d edges", latency));
      else if (!order[i][2])
        check_latency(LATENCY_TOP, latency, 12'h000);
      check_read(12'h000, rdata, ID_VALUE, 32'hFFFF_FFFF, 32'd0);
      if (order[i][2]) begin
        access(1'b0, REG_CONTROL, 32'd0, rdata, latency);
        check_read(REG_CONTROL, rdata, 32'd0, 32'hFFFF_FFFF, 32'd0);
      end
      if (order[i][1]) begin
        access(1'b0, REG_W0_RE, 32'd0, rdata, latency);
        check_read(REG_W0_RE, rdata, 32'd0, 32'hFFFF_FFFF, 32'd0);
      end
      if (order[i][0]) begin
        access(1'b0, SLAVE_STATUS_FIRST, 32'd0, rdata, latency);
        check_read(SLAVE_STATUS_FIRST, rdata, 32'd0, 32'h0000_001F, 32'd0);
      end
    end
  endtask

  task automatic do_collide_partition(int e);
    logic [31:0] rdata;
    logic [31:0] word0;
    logic [31:0] word1;
    int latency;
    int p;
    int index;
    bit split;
    bit old_match;
    bit new_match;
    logic [31:0] old0;
    logic [31:0] old1;
    bit waited;
    logic [11:0] base;
    p = events[EVENT_WORDS * e + 3];
    index = int'(events[EVENT_WORDS * e + 4][PARTITION_INDEX_BITS-2:0]) << 1;
    split = events[EVENT_WORDS * e + 2][1];
    base = 12'h400 + 12'(p * 256);
    if (!partition_known[PARTITION_WORDS * p + index] || !partition_known[PARTITION_WORDS * p + index + 1]) begin
      fail($sformatf("no earlier read of partition %0d record %0d", p, index >> 1));
      return;
    end
    old0 = partition_last[PARTITION_WORDS * p + index];
    old1 = partition_last[PARTITION_WORDS * p + index + 1];
    access(1'b1, base + 12'h001, 32'(index), rdata, latency);
    if (split)
      access(1'b0, base + 12'h002, 32'd0, word0, latency);
    wait_timing(events[EVENT_WORDS * e], events[EVENT_WORDS * e + 9]);
    if (!split) begin
      access(1'b0, base + 12'h002, 32'd0, word0, latency);
      waited = partition_base >= 0 && latency > partition_base + 2;
    end
    access(1'b0, base + 12'h002, 32'd0, word1, latency);
    if (verbose)
      $display("BENCH NOTE partition %0d record %0d around the dump at sample %0d (held %0d): %h_%h, old %h_%h, new %h_%h",
               p, index >> 1, events[EVENT_WORDS * e], waited, word1, word0, old1, old0, events[EVENT_WORDS * e + 6], events[EVENT_WORDS * e + 5]);
    old_match = word0 == old0 && word1 == old1;
    new_match = word0 == events[EVENT_WORDS * e + 5] && word1 == events[EVENT_WORDS * e + 6];
    // a read held for port A or track_loop comes after the write of this record
    if (waited && !new_match)
      fail($sformatf("partition %0d record %0d read was held but returns %h_%h, not the new record %h_%h", p,
                     index >> 1, word1, word0, events[EVENT_WORDS * e + 6], events[EVENT_WORDS * e + 5]));
    else if (old_match) begin
      collisions_old++;
      pass_check();
    end else if (new_match && !split) begin
      collisions_new++;
      pass_check();
    end else
      fail($sformatf("partition %0d record %0d read around its dump gives %h_%h, old %h_%h, new %h_%h%s", p,
                     index >> 1, word1, word0, old1, old0,
                     events[EVENT_WORDS * e + 6], events[EVENT_WORDS * e + 5], split ? " (split read)" : ""));
  endtask

  task automatic do_collide_combiner(int e);
    logic [31:0] rdata;
    logic [31:0] words [0:3];
    logic [31:0] old_words [0:3];
    int latency;
    int index;
    bit split;
    bit old_match;
    bit new_match;
    logic [31:0] aux;
    index = int'(events[EVENT_WORDS * e + 4][TOP_INDEX_BITS-1:0]);
    split = events[EVENT_WORDS * e + 2][1];
    aux = events[EVENT_WORDS * e + 11];
    for (int w = 0; w < 4; w++)
      if (!combiner_known[index + w]) begin
        fail($sformatf("no earlier read of combiner entry %h", index >> 2));
        return;
      end
    for (int w = 0; w < 4; w++)
      old_words[w] = combiner_last[index + w];
    access(1'b1, REG_HISTORY_INDEX, 32'(index), rdata, latency);
    if (split)
      access(1'b0, REG_HISTORY_DATA, 32'd0, words[0], latency);
    wait_timing(events[EVENT_WORDS * e], events[EVENT_WORDS * e + 9]);
    for (int w = split ? 1 : 0; w < 4; w++) begin
      access(1'b0, REG_HISTORY_DATA, 32'd0, words[w], latency);
      if (w == 0)
        check_history_wait(REG_HISTORY_DATA, latency, takes_of(e));
    end
    old_match = 1'b1;
    new_match = !split;
    for (int w = 0; w < 4; w++) begin
      if (words[w] != old_words[w])
        old_match = 1'b0;
      if ((w == 1 || w == 3) && aux[16]) begin
        logic [31:0] field_aux;
        field_aux = {aux[31:13], (w == 1) ? 5'd12 : 5'd15, aux[7:0]};
        if (((words[w] ^ events[EVENT_WORDS * e + 5 + w]) & ~(32'h1FFFF << field_aux[12:8])) != 0 ||
            !stamp_match(words[w], events[EVENT_WORDS * e + 5 + w], field_aux))
          new_match = 1'b0;
      end else if (words[w] != events[EVENT_WORDS * e + 5 + w])
        new_match = 1'b0;
    end
    if (old_match) begin
      collisions_old++;
      pass_check();
    end else if (new_match) begin
      collisions_new++;
      pass_check();
    end else
      fail($sformatf("combiner entry %h read around a combiner access gives %h_%h_%h_%h, old %h_%h_%h_%h%s",
                     index >> 2, words[3], words[2], words[1], words[0], old_words[3], old_words[2], old_words[1],
                     old_words[0],
                     split ? " (split read)" : ""));
  endtask

  task automatic do_sweep_dump(int e);
    logic [31:0] reset_field;
    reset_field = events[EVENT_WORDS * e + 10];
    wait_sample(events[EVENT_WORDS * e] + 4);
    repeat (1 + events[EVENT_WORDS * e + 9][8]) @(posedge clk_core);
    repeat (reset_field[15:8]) @(posedge clk_core);
    #1;
    if (reset_field[0])
      rst_core_n = 1'b0;
    if (reset_field[2]) begin
      rst_loop_n = 1'b0;
      loop_reset_taken();
    end
    repeat (reset_field[31:16]) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_loop_n = 1'b1;
  endtask

  task automatic do_read_drops();
    logic [31:0] rdata;
    int latency;
    for (int slave = 0; slave < 64; slave++)
      while (head[slave] >= 0 && (expect_flags[head[slave]] & (DROPPABLE | MUST_DROP | OPTIONAL)) &&
             expect_sample[head[slave]] < smp_index - 200) begin
        skip_entry(head[slave]);
        head[slave] = next_of[head[slave]];
      end
    access(1'b0, REG_CORR_DROPS, 32'd0, rdata, latency);
    check_latency(LATENCY_TOP, latency, REG_CORR_DROPS);
    if (rdata < drops_counted || rdata > drops_counted + drops_uncertain)
      fail($sformatf("CORR_DROPS is %0d, %0d corrections were not delivered and %0d more may have been dropped",
                     rdata, drops_counted, drops_uncertain));
    else
      pass_check();
    $display("BENCH NOTE CORR_DROPS %0d at sample %0d", rdata, smp_index);
  endtask

  task automatic finish_checks();
    int missing;
    missing = 0;
    for (int slave = 0; slave < 64; slave++) begin
      int i;
      i = head[slave];
      while (i >= 0) begin
        if (!(expect_flags[i] & (OPTIONAL | DROPPABLE | MUST_DROP))) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("correction of slave %0d for the dump at sample %0d never came", slave,
                           expect_sample[i]));
        end
        i = next_of[i];
      end
    end
    $display("BENCH NOTE %0d corrections received (%0d unchecked during random resets), %0d dropped, %0d optional ones absent, %0d more absent or dropped, %0d missing",
             received, lenient_received, dropped, skipped_optional, drops_uncertain, missing);
    $display("BENCH NOTE history reads around writes: %0d returned the old contents, %0d the new", collisions_old,
             collisions_new);
    for (int c = 1; c < 9; c++)
      if (latency_seen[c] > 0)
        $display("BENCH NOTE register latency class %0d: up to %0d clk_loop edges", c, latency_seen[c]);
    if (combiner_wait_max > 0)
      $display("BENCH NOTE combiner history reads next to combiner takes: up to %0d clk_loop edges", combiner_wait_max);
    if (latency_max > 0)
      $display("BENCH NOTE longest correction latency %0d clk_loop edges after the dump strobe", latency_max);
  endtask

  task automatic run_events();
    for (int e = 0; e < event_count; e++) begin
      int op;
      int start;
      int deadline;
      op = events[EVENT_WORDS * e + 2][31:24];
      start = events[EVENT_WORDS * e];
      deadline = events[EVENT_WORDS * e + 1];
      if (op != OP_COLLIDE_PARTITION && op != OP_COLLIDE_COMBINER && op != OP_SWEEP_DUMP && op != OP_RESET)
        wait_timing(start, events[EVENT_WORDS * e + 9]);
      else
        wait_sample(start - 30);
      case (op)
        OP_WRITE: do_access(e, 1'b1);
        OP_READ: do_access(e, 1'b0);
        OP_RESET: planned_reset(start, events[EVENT_WORDS * e + 10][2:0], events[EVENT_WORDS * e + 10][31:16]);
        OP_CORR_READY: ready_mode = events[EVENT_WORDS * e + 4];
        OP_DIV_SYNC: do_div_sync(e);
        OP_SLOTS: do_slots(e);
        OP_FIGURE: do_figure();
        OP_CHAOS: chaos(events[EVENT_WORDS * e + 4]);
        OP_CALM: lenient = 1'b0;
        OP_COLLIDE_PARTITION: do_collide_partition(e);
        OP_COLLIDE_COMBINER: do_collide_combiner(e);
        OP_READ_DROPS: do_read_drops();
        OP_SWEEP_DUMP: do_sweep_dump(e);
        OP_WAITS: do_waits(e);
        OP_WRITTEN: check_written(events[EVENT_WORDS * e + 3][11:0]);
        OP_IDS: check_ids(SIZE_NETWORK);
        OP_END: begin
          finish_checks();
          finish_run("end of case");
          return;
        end
        default: fail($sformatf("unknown event operation %0d", op));
      endcase
      if (smp_index > deadline)
        fail($sformatf("event %0d (operation %0d) planned for sample %0d ended at %0d, after its deadline %0d", e,
                       op, start, smp_index, deadline));
    end
    finish_checks();
    finish_run("events exhausted");
  endtask

  // start-up and case loading
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    // the cases of another CORRELATORS value lie in a folder of their own
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_folder = {case_folder, "/", test_name, "/"};
    for (int i = 0; i < 8; i++)
      params[i] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "params.hex"}, params);
    if (params[0] == 32'hFFFF_FFFF || params[0] == 0 || params[0] > STIMULUS_WORDS) begin
      $display("BENCH CHECK FAILED: no case data for test %s in %s", test_name, case_folder);
      errors++;
      finish_run("no case data");
    end
    if (params[7] != CORRELATORS) begin
      $display("BENCH CHECK FAILED: case %s was generated for CORRELATORS = %0d, psync_pkg has %0d", test_name,
               params[7], CORRELATORS);
      errors++;
      finish_run("case data of another size");
    end
    period = params[0];
    stream_offset = params[1];
    run_length = params[2];
    event_count = params[3];
    correction_count = params[4];
    $readmemh({case_folder, "stimulus.hex"}, stimulus, 0, period - 1);
    $readmemh({case_folder, "events.hex"}, events, 0, EVENT_WORDS * event_count - 1);
    if (correction_count > 0)
      $readmemh({case_folder, "corrections.hex"}, corrections, 0, CORRECTION_WORDS * correction_count - 1);
    for (int c = 0; c < 16; c++) begin
      latency_seen[c] = 0;
    end
    if (SLAVES != SIZE_SLAVES || NETWORK_SLAVES != SIZE_NETWORK)
      fail($sformatf("psync_pkg gives %0d slaves per partition and %0d in the network at CORRELATORS = %0d, the interface %0d and %0d",
                     SLAVES, NETWORK_SLAVES, CORRELATORS, SIZE_SLAVES, SIZE_NETWORK));
    for (int i = 0; i < TOP_WORDS; i++) begin
      combiner_known[i] = 1'b0;
      combiner_checked[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++)
      ids_seen[i] = 1'b0;
    for (int i = 0; i < 1024; i++)
      stamp_known[i] = 1'b0;
    for (int i = 0; i < PARTITIONS * PARTITION_WORDS; i++) begin
      partition_known[i] = 1'b0;
      partition_checked[i] = 1'b0;
    end
    for (int p = 0; p < PARTITIONS; p++)
      partition_index[p] = '0;
    for (int s = 0; s < 64; s++) begin
      head[s] = -1;
    end
    for (int i = correction_count - 1; i >= 0; i--) begin
      expect_slave[i] = corrections[CORRECTION_WORDS * i][5:0];
      expect_flags[i] = corrections[CORRECTION_WORDS * i][31:16];
      expect_sample[i] = corrections[CORRECTION_WORDS * i + 4];
      strobe_core[i] = -1;
      strobe_loop[i] = -1;
      next_of[i] = head[expect_slave[i]];
      head[expect_slave[i]] = i;
    end
    $display("BENCH NOTE test %s: %0d samples, %0d actions, %0d corrections expected, clk_core %0.4f ns", test_name,
             run_length, event_count, correction_count, period_ns);

    if (alone_case()) begin
      alone_start();
      alone_events();
    end else begin
      // clocks running, div_sync pulsed, then the resets released
      repeat (5) @(posedge clk_core);
      #1;
      div_sync = 1'b1;
      @(posedge clk_core);
      #1;
      div_sync = 1'b0;
      wait (synced);
      repeat (16) @(posedge clk_core);
      #1;
      rst_core_n = 1'b1;
      rst_smp_n = 1'b1;
      rst_loop_n = 1'b1;
      run_events();
    end
  end

  // psync_track alone, driven at its own ports by the cases named track_*. Its three clocks rise together from
  // one process, clk_smp every second and clk_loop every fourth clk_core edge, as psync_clkgen gives them. Sample
  // n of a case is driven after the n-th clk_smp edge from the release of the resets, so it has the stamp n + 1.
  logic a_clk_core = 1'b0;
  logic a_clk_smp = 1'b0;
  logic a_clk_loop = 1'b0;
  logic a_rst_core_n = 1'b0;
  logic a_rst_smp_n = 1'b0;
  logic a_rst_loop_n = 1'b0;
  logic [3:0] a_res_i = '0;
  logic [3:0] a_res_q = '0;
  logic a_res_valid = 1'b0;
  logic [SLAVES-1:0] a_res_window = '0;
  logic a_res_epoch = 1'b0;
  logic [2:0] a_res_mphase = '0;
  logic a_cfg_req = 1'b0;
  logic a_cfg_write = 1'b0;
  logic [7:0] a_cfg_addr = '0;
  logic [31:0] a_cfg_wdata = '0;
  logic a_cfg_ack;
  logic [31:0] a_cfg_rdata;
  logic a_meas_valid;
  logic a_meas_ready = 1'b1;
  logic [3:0] a_meas_slave;
  logic [23:0] a_meas_code;
  logic [15:0] a_meas_carrier;
  logic [23:0] a_meas_freq;
  logic [19:0] a_meas_mref;
  logic [3:0] a_scan_out;

  psync_track alone (
    .clk_core(a_clk_core),
    .clk_smp(a_clk_smp),
    .clk_loop(a_clk_loop),
    .rst_core_n(a_rst_core_n),
    .rst_smp_n(a_rst_smp_n),
    .rst_loop_n(a_rst_loop_n),
    .res_i(a_res_i),
    .res_q(a_res_q),
    .res_valid(a_res_valid),
    .res_window(a_res_window),
    .res_epoch(a_res_epoch),
    .res_mphase(a_res_mphase),
    .cfg_req(a_cfg_req),
    .cfg_write(a_cfg_write),
    .cfg_addr(a_cfg_addr),
    .cfg_wdata(a_cfg_wdata),
    .cfg_ack(a_cfg_ack),
    .cfg_rdata(a_cfg_rdata),
    .meas_valid(a_meas_valid),
    .meas_ready(a_meas_ready),
    .meas_slave(a_meas_slave),
    .meas_code(a_meas_code),
    .meas_carrier(a_meas_carrier),
    .meas_freq(a_meas_freq),
    .meas_mref(a_meas_mref),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(a_scan_out)
  );

  bit a_stream = 1'b0;
  bit a_ready_level = 1'b1;
  int a_taken = 0;
  logic a_valid_before = 1'b0;
  logic a_ready_before = 1'b1;
  logic [3:0] a_slave_before;
  logic [83:0] a_word_before;

  // expected SLOTS_SERVED, which adds CORRELATORS on every clk_core edge that finds a valid sample captured and is
  // cleared by rst_core_n. a_served_loop holds the count before the latest clk_loop edge.
  bit a_captured = 1'b0;
  longint a_served = 0;
  longint a_served_loop = 0;
  longint a_served_accept = 0;

  function automatic bit alone_case();
    string name;
    if (!$value$plusargs("test=%s", name))
      return 1'b0;
    return name.len() > 6 && name.substr(0, 5) == "track_";
  endfunction

  task automatic alone_clocks();
    logic [1:0] phase;
    logic [1:0] last;
    bit smp_rose;
    bit loop_rose;
    phase = 2'd0;
    forever begin
      #(period_ns / 2.0);
      last = phase;
      phase = phase - 2'd1;
      a_clk_core = 1'b1;
      a_clk_smp = phase[0];
      a_clk_loop = phase[1];
      core_edges++;
      smp_rose = phase[0] && !last[0];
      loop_rose = phase[1] && !last[1];
      if (loop_rose)
        loop_edges++;
      if (smp_rose)
        smp_edge_time = $realtime;

      // slots served
      if (!a_rst_smp_n)
        a_captured = 1'b0;
      if (loop_rose)
        a_served_loop = a_served;
      if (!a_rst_core_n)
        a_served = 0;
      else if (a_captured)
        a_served += SIZE_SLOTS_STEP;
      if (smp_rose)
        a_captured = a_rst_smp_n && a_res_valid;
      #(period_ns / 2.0);
      a_clk_core = 1'b0;
      // outputs sampled and inputs driven at the falling edge
      if (smp_rose && a_stream) begin
        smp_index++;
        alone_drive(smp_index);
      end
      if (loop_rose)
        alone_monitor();
    end
  endtask

  task automatic alone_drive(int index);
    logic [31:0] word;
    word = index < run_length ? stimulus[index % period] : 32'd0;
    a_res_valid = index < run_length;
    a_res_epoch = word[28];
    a_res_mphase = word[27:25];
    a_res_window = word[8 +: SLAVES];
    a_res_i = word[7:4];
    a_res_q = word[3:0];
  endtask

  // one step per clk_loop edge: the word taken at the edge, and a waiting word held unchanged
  function automatic void alone_monitor();
    if (finished)
      return;
    if (!a_rst_loop_n) begin
      if (a_meas_valid !== 1'b0)
        fail("meas_valid high while rst_loop_n is low");
      a_valid_before = 1'b0;
    end else begin
      if ($isunknown({a_meas_valid, a_cfg_ack}) && a_stream)
        fail("partition control output unknown");
      if (a_valid_before && a_ready_before)
        alone_take(a_slave_before, a_word_before);
      else if (a_valid_before) begin
        if (a_meas_valid !== 1'b1)
          fail("meas_valid fell before the word was taken");
        else if ({a_meas_slave, a_meas_code, a_meas_carrier, a_meas_freq, a_meas_mref} !==
                 {a_slave_before, a_word_before})
          fail("measurement word changed while it waited for meas_ready");
        else
          pass_check();
      end
      a_valid_before = a_meas_valid;
    end
    a_slave_before = a_meas_slave;
    a_word_before = {a_meas_code, a_meas_carrier, a_meas_freq, a_meas_mref};
    a_meas_ready = a_ready_level;
    a_ready_before = a_meas_ready;
  endfunction

  function automatic logic [83:0] alone_expected(int n);
    int i;
    i = CORRECTION_WORDS * n;
    return {corrections[i + 1][23:0], corrections[i + 2][15:0], corrections[i + 3][23:0], corrections[i + 5][19:0]};
  endfunction

  function automatic void alone_take(logic [3:0] slave, logic [83:0] word);
    int i;
    logic [83:0] expected;
    i = CORRECTION_WORDS * a_taken;
    if (verbose)
      $display("BENCH NOTE measurement %0d of slave %0d at sample %0d: %h", a_taken, slave, smp_index, word);
    ids_seen[slave] = 1'b1;
    if (a_taken >= correction_count) begin
      fail($sformatf("unexpected measurement of slave %0d: %h", slave, word));
      return;
    end
    expected = alone_expected(a_taken);
    // the case marks measurements that may not come, after a stop that may fall before the dump, and the word
    // skips them only when it is the one after them
    if (slave != corrections[i][3:0] || word != expected) begin
      int j;
      j = a_taken;
      while (j + 1 < correction_count && corrections[CORRECTION_WORDS * j][17] &&
             !(slave == corrections[CORRECTION_WORDS * (j + 1)][3:0] && word == alone_expected(j + 1)))
        j++;
      if (j + 1 < correction_count && corrections[CORRECTION_WORDS * j][17]) begin
        for (int k = a_taken; k <= j; k++)
          $display("BENCH NOTE measurement %0d of slave %0d did not come", k, corrections[CORRECTION_WORDS * k][3:0]);
        a_taken = j + 1;
        i = CORRECTION_WORDS * a_taken;
        expected = alone_expected(a_taken);
      end
    end
    // the case marks a measurement that may trade places with the next one
    if ((slave != corrections[i][3:0] || word != expected) && corrections[i][16] && a_taken + 1 < correction_count &&
        slave == corrections[i + CORRECTION_WORDS][3:0] && word == alone_expected(a_taken + 1)) begin
      for (int w = 0; w < CORRECTION_WORDS; w++) begin
        logic [31:0] swap;
        swap = corrections[i + w];
        corrections[i + w] = corrections[i + CORRECTION_WORDS + w];
        corrections[i + CORRECTION_WORDS + w] = swap;
      end
      expected = alone_expected(a_taken);
      $display("BENCH NOTE measurements %0d and %0d came in the other order", a_taken, a_taken + 1);
    end
    if (slave != corrections[i][3:0] || word != expected)
      fail($sformatf("measurement %0d is slave %0d {code, carrier, freq, mref} %h, expected slave %0d %h (dump at sample %0d)",
                     a_taken, slave, word, corrections[i][3:0], expected, corrections[i + 4]));
    else
      pass_check();
    a_taken++;
  endfunction

  task automatic alone_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int edges);
    @(posedge a_clk_loop);
    @(negedge a_clk_core);
    a_cfg_req = 1'b1;
    a_cfg_write = write;
    a_cfg_addr = addr;
    a_cfg_wdata = wdata;
    edges = 0;
    forever begin
      @(posedge a_clk_loop);
      @(negedge a_clk_core);
      edges++;
      if (a_cfg_ack === 1'b1)
        break;
      if (edges > 4000) begin
        fail($sformatf("no cfg_ack for address %h", addr));
        break;
      end
    end
    rdata = a_cfg_rdata;
    a_served_accept = a_served_loop;
    a_cfg_req = 1'b0;
    a_cfg_write = 1'b0;
    @(posedge a_clk_loop);
    @(negedge a_clk_core);
    if (a_cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack still high one clk_loop edge after cfg_req fell, address %h", addr));
  endtask

  task automatic alone_start();
    repeat (20) @(posedge a_clk_core);
    @(posedge a_clk_smp);
    #1;
    a_rst_core_n = 1'b1;
    a_rst_smp_n = 1'b1;
    a_rst_loop_n = 1'b1;
    smp_index = -1;
    a_stream = 1'b1;
  endtask

  task automatic alone_events();
    logic [31:0] rdata;
    int edges;
    int expected;
    int index;
    logic [PARTITION_INDEX_BITS-1:0] alone_index;
    alone_index = '0;
    for (int e = 0; e < event_count; e++) begin
      int op;
      logic [31:0] reset_field;
      logic [7:0] addr;
      op = events[EVENT_WORDS * e + 2][31:24];
      addr = events[EVENT_WORDS * e + 3][7:0];
      wait_sample(events[EVENT_WORDS * e]);
      case (op)
        OP_WRITE, OP_READ: begin
          index = TOP_WORDS + int'(alone_index);
          alone_access(op == OP_WRITE, addr, events[EVENT_WORDS * e + 4], rdata, edges);
          // the partition raises cfg_ack on the clk_loop edge that first samples cfg_req, and a word 0 history read
          // two edges later, after the SRAM read
          expected = events[EVENT_WORDS * e + 11][3:0] == LATENCY_PARTITION_HISTORY ? 3 : 1;
          if (edges != expected)
            fail($sformatf("partition address %h acknowledged after %0d clk_loop edges, expected %0d", addr, edges,
                           expected));
          else
            pass_check();
          if (op == OP_READ) begin
            check_read(events[EVENT_WORDS * e + 3][11:0], rdata, events[EVENT_WORDS * e + 5],
                       events[EVENT_WORDS * e + 6], 32'd0);
            if (addr == 8'h02)
              mark_checked(events[EVENT_WORDS * e + 3][11:0], index, rdata, events[EVENT_WORDS * e + 5],
                           events[EVENT_WORDS * e + 6], 32'd0);
          end
          if (op == OP_WRITE && addr == 8'h01)
            alone_index = events[EVENT_WORDS * e + 4][PARTITION_INDEX_BITS-1:0];
          if (op == OP_READ && addr == 8'h02)
            alone_index = alone_index + 1'b1;
        end
        OP_WRITTEN: check_written(events[EVENT_WORDS * e + 3][11:0]);
        OP_IDS: check_ids(SIZE_SLAVES);
        OP_MEAS_READY: a_ready_level = events[EVENT_WORDS * e + 4][0];
        OP_SLOTS: begin
          alone_access(1'b0, 8'h00, 32'd0, rdata, edges);
          if (edges != 1)
            fail($sformatf("SLOTS_SERVED acknowledged after %0d clk_loop edges, expected 1", edges));
          else if (rdata !== 32'(a_served_accept))
            fail($sformatf("SLOTS_SERVED is %h at sample %0d, expected %h", rdata, smp_index,
                           32'(a_served_accept)));
          else
            pass_check();
        end
        OP_RESET: begin
          reset_field = events[EVENT_WORDS * e + 10];
          // the model counts the lost samples from this one, so it must be exact
          if (smp_index != events[EVENT_WORDS * e])
            fail($sformatf("reset %0d planned 1 ns after sample %0d is driven comes at sample %0d",
                           reset_field[2:0], events[EVENT_WORDS * e], smp_index));
          #1;
          // bits 15:8 move the assertion and the release by whole clk_core cycles
          if (reset_field[15:8] != 0) begin
            repeat (reset_field[15:8]) @(posedge a_clk_core);
            #1;
          end
          if (reset_field[0])
            a_rst_core_n = 1'b0;
          if (reset_field[1])
            a_rst_smp_n = 1'b0;
          if (reset_field[2]) begin
            a_rst_loop_n = 1'b0;
            alone_index = '0;
          end
          repeat (reset_field[31:16]) @(posedge a_clk_core);
          #1;
          a_rst_core_n = 1'b1;
          a_rst_smp_n = 1'b1;
          a_rst_loop_n = 1'b1;
          // the model takes an even count of edges to release just after a clk_smp edge, an odd one a cycle later
          if (($realtime - smp_edge_time < period_ns / 2.0) != ((reset_field[15:8] + reset_field[31:16]) % 2 == 0))
            fail($sformatf("reset %0d planned at sample %0d is released %0.1f ns after the clk_smp edge",
                           reset_field[2:0], events[EVENT_WORDS * e], $realtime - smp_edge_time));
          else
            pass_check();
        end
        OP_END: begin
          while (a_taken < correction_count && corrections[CORRECTION_WORDS * a_taken][17])
            a_taken++;
          if (a_taken != correction_count)
            fail($sformatf("%0d of %0d measurements taken", a_taken, correction_count));
          else
            pass_check();
          $display("BENCH NOTE %0d measurements taken at the partition's port", a_taken);
          finish_run("end of case");
          return;
        end
        default: fail($sformatf("operation %0d is not for a partition alone", op));
      endcase
      if (smp_index > events[EVENT_WORDS * e + 1])
        fail($sformatf("event %0d (operation %0d) planned for sample %0d ended at %0d, after its deadline %0d", e,
                       op, events[EVENT_WORDS * e], smp_index, events[EVENT_WORDS * e + 1]));
    end
    finish_run("events exhausted");
  endtask

  // watchdog
  initial begin
    real limit;
    #1;
    wait (run_length > 0);
    limit = (real'(run_length) + 20000.0) * 2.0 * period_ns;
    #(limit);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    finish_checks();
    finish_run("watchdog");
  end

endmodule

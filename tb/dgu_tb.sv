module dgu_tb;

  import dgu_model::*;

  localparam int LATENCY_LIMIT = 13;

  // nine stages behind IN plus three groups ahead, for the ten-stage pipeline.
  // That holds while a dense beat fits in two groups, and below eight lanes
  // only the 13-cycle limit applies.
  localparam int DENSE_LATENCY = (2 * LANES >= ROWS_PER_BEAT) ? 12 : LATENCY_LIMIT;
  localparam int REG_TIMEOUT = 400;
  localparam int CHUNK_END_CYCLES = (LANES >= 8) ? 0 : 1;
  localparam longint PAIR_ROWS = 4096;

  localparam logic [5:0] ROW_COUNT = 6'h00;
  localparam logic [5:0] START = 6'h01;
  localparam logic [5:0] MIRROR_MAP = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] ROWS = 6'h08;
  localparam logic [5:0] VALUES = 6'h09;
  localparam logic [5:0] RETRIES = 6'h0A;
  localparam logic [5:0] STALLS = 6'h0B;
  localparam logic [5:0] CHUNKS = 6'h0C;
  localparam logic [5:0] LOADS = 6'h0D;

  localparam int BUSY = 0;
  localparam int PENDING = 1;
  localparam int MAP_LOST = 2;
  localparam int WIDTH_ERROR = 3;
  localparam int START_REFUSED = 8;
  localparam int CORE_RESET = 9;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_WAITER = 3;
  localparam int SINK_HOLD = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sel_valid = 1'b0;
  logic [15:0] sel_bits = '0;
  wire sel_ready;
  logic col_valid = 1'b0;
  logic [255:0] col_data = '0;
  logic [3:0] col_width = '0;
  wire col_ready;
  wire val_valid;
  wire [511:0] val_data;
  wire [3:0] val_count;
  wire val_last;
  logic val_ready = 1'b0;
  logic dict_valid = 1'b0;
  logic [10:0] dict_code = '0;
  logic [63:0] dict_value = '0;
  wire dict_ready;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dgu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sel_valid(sel_valid),
    .sel_bits(sel_bits),
    .sel_ready(sel_ready),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_width(col_width),
    .col_ready(col_ready),
    .val_valid(val_valid),
    .val_data(val_data),
    .val_count(val_count),
    .val_last(val_last),
    .val_ready(val_ready),
    .dict_valid(dict_valid),
    .dict_code(dict_code),
    .dict_value(dict_value),
    .dict_ready(dict_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 1.0;
  real reg_phase_ns = 3.37;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 200000;
  bit started = 1'b0;

  reference model;
  int errors = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  event core_tick;
  event reg_tick;

  // sources
  typedef struct packed {
    logic [15:0] bits;
    logic [31:0] index;
  } sel_item_t;

  typedef struct packed {
    logic [3:0] width;
    logic [255:0] data;
  } col_item_t;

  typedef struct packed {
    logic [10:0] code;
    logic [63:0] value;
  } dict_item_t;

  sel_item_t sel_queue[$];
  sel_item_t held_sel[$];
  bit hold_bitmap = 1'b0;
  col_item_t col_queue[$];
  dict_item_t dict_queue[$];
  int sel_gap = 0;
  int col_gap = 0;
  int dict_gap = 0;
  bit sel_taken = 1'b0;
  bit col_taken = 1'b0;
  bit dict_taken = 1'b0;
  longint sel_accept_cycle[int];
  int next_sel_index = 0;
  int next_sel_pending = 0;
  longint loads_accepted = 0;

  typedef struct packed {
    logic [10:0] code;
    logic [31:0] version;
    logic [63:0] cycle;
  } load_record_t;

  load_record_t recent_loads[$];
  int version_cap[int];

  // chunks
  beat_t expected_beats[$];
  int next_chunk = 0;
  int chunk_first_index[int];
  longint chunk_rows[int];
  int chunk_retries[int];
  bit chunk_latency[int];
  bit chunk_ordered[int];
  longint chunk_first_present[int];
  longint chunk_last_present[int];
  int chunk_worst_latency[int];
  int chunk_full_beats[int];
  longint chunk_first_full[int];
  longint chunk_last_full[int];

  // east port
  int sink_mode = SINK_READY;
  int sink_percent = 100;
  bit east_held = 1'b0;
  logic [511:0] held_data = '0;
  logic [3:0] held_count = '0;
  logic held_last = 1'b0;
  bit seen_valid = 1'b0;
  bit east_quiet = 1'b0;
  longint values_accepted = 0;
  longint beats_accepted = 0;
  longint chunks_accepted = 0;
  longint stall_cycles = 0;
  longint rows_completed = 0;
  longint retries_expected = 0;
  bit retries_exact = 1'b1;
  bit default_ordered = 1'b1;
  longint last_progress = 0;
  int worst_latency = 0;
  longint present_cycles[$];

  // core reset tracking
  longint rst_fall_cycle = -1;
  longint rst_rise_cycle = -1;

  // register port
  bit reg_abort = 1'b0;
  int reg_gap = 2;
  bit reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  longint reg_rst_fall = -1;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s seed %0d: %0d cycles, %0d beats, %0d values, %0d chunks, %0d loads, %0d errors",
             test_name, seed, cycle, beats_accepted, values_accepted, chunks_accepted,
             loads_accepted, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    reg_phase_ns = 3.37 + 0.613 * (phase_seed % 7);
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #5.0;
    end
  end

  // core cycle

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.25);
      if (started) begin
        east_step();
        sel_step();
        col_step();
        dict_step();
        reset_checks();
        if (cycle > max_cycles) begin
          fail("watchdog: run too long");
          finish_run();
        end
        if (expected_beats.size() > 0 && sink_mode != SINK_HOLD && cycle - last_progress > 5000) begin
          fail($sformatf("watchdog: no beat for 5000 cycles, %0d beats due, %0d bitmap beats and %0d words queued, sel %b/%b col %b/%b val %b/%b sink %0d",
                         expected_beats.size(), sel_queue.size(), col_queue.size(), sel_valid,
                         sel_ready, col_valid, col_ready, val_valid, val_ready, sink_mode));
          finish_run();
        end
      end
      ->core_tick;
    end
  end

  // register cycle

  initial begin
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      #2.5;
      if (started) begin
        reg_monitor();
      end
      ->reg_tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(reg_tick);
  endtask

  // east port: check every beat, then choose val_ready

  function automatic void record_latency(int chunk, int global_index, string what);
    int latency;
    if (!sel_accept_cycle.exists(global_index)) begin
      fail($sformatf("chunk %0d %s left before its bitmap beat was accepted", chunk, what));
      return;
    end
    latency = int'(cycle - sel_accept_cycle[global_index]);
    if (latency > chunk_worst_latency[chunk]) begin
      chunk_worst_latency[chunk] = latency;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("chunk %0d %s: latency %0d, limit %0d", chunk, what, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void check_beat(beat_t beat);
    logic [63:0] value;
    int code;
    int global_index;
    if (val_count != beat.count || val_last != beat.last) begin
      fail($sformatf("chunk %0d beat: expected count %0d last %0d, seen count %0d last %0d",
                     beat.chunk, beat.count, beat.last, val_count, val_last));
    end
    for (int i = 0; i < BEAT_VALUES; i++) begin
      value = val_data[64*i +: 64];
      if (i < beat.count) begin
        code = int'(beat.codes[CODE_BITS*i +: CODE_BITS]);
        if (model.match_value(code, value, chunk_ordered[int'(beat.chunk)]) < 0) begin
          fail($sformatf("chunk %0d slot %0d code %0d: expected %h, seen %h",
                         beat.chunk, i, code, model.value_of(code), value));
        end
      end else if (value !== 64'h0) begin
        fail($sformatf("chunk %0d slot %0d above count %0d: seen %h", beat.chunk, i,
                       val_count, value));
      end
    end
    if (!chunk_first_present.exists(int'(beat.chunk))) begin
      chunk_first_present[int'(beat.chunk)] = cycle;
    end
    chunk_last_present[int'(beat.chunk)] = cycle;
    present_cycles.push_back(cycle);
    if (beat.count == BEAT_VALUES) begin
      if (!chunk_full_beats.exists(int'(beat.chunk))) begin
        chunk_full_beats[int'(beat.chunk)] = 0;
        chunk_first_full[int'(beat.chunk)] = cycle;
      end
      chunk_full_beats[int'(beat.chunk)]++;
      chunk_last_full[int'(beat.chunk)] = cycle;
    end
    if (chunk_latency[int'(beat.chunk)] && $signed(beat.source_beat) >= 0) begin
      global_index = chunk_first_index[int'(beat.chunk)] + int'(beat.source_beat);
      record_latency(int'(beat.chunk), global_index,
                     $sformatf("beat from bitmap beat %0d", beat.source_beat));
    end
  endfunction

  task automatic east_step();
    bit ready;
    beat_t beat;
    // checked at every edge, through a core reset too, since the rule holds in
    // the cycle in which the reset withdraws val_valid
    if (!val_valid) begin
      if (val_data !== '0 || val_count !== 4'd0 || val_last !== 1'b0) begin
        fail($sformatf("val_ outputs not zero while val_valid is low: count %0d last %0d",
                       val_count, val_last));
      end
    end
    if (val_valid !== 1'b0 && val_valid !== 1'b1) begin
      fail("val_valid is unknown");
    end
    if (east_held && !east_quiet) begin
      if (val_valid !== 1'b1 || val_data !== held_data || val_count !== held_count ||
          val_last !== held_last) begin
        fail("val_ outputs changed while val_valid was high and val_ready low");
      end
    end
    if (val_valid === 1'b1 && !east_held && !east_quiet) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected beat: count %0d last %0d", val_count, val_last));
      end else begin
        check_beat(expected_beats[0]);
      end
    end

    case (sink_mode)
      SINK_READY: ready = 1'b1;
      SINK_RANDOM: ready = ($urandom_range(99, 0) < sink_percent);
      SINK_TOGGLE: ready = !val_ready;
      SINK_WAITER: ready = seen_valid && !val_ready;
      default: ready = 1'b0;
    endcase
    seen_valid = (val_valid === 1'b1);

    if (val_valid === 1'b1 && ready) begin
      last_progress = cycle;
      beats_accepted++;
      values_accepted += val_count;
      if (val_last) begin
        chunks_accepted++;
      end
      if (!east_quiet && expected_beats.size() > 0) begin
        beat = expected_beats.pop_front();
        if (beat.last) begin
          rows_completed += chunk_rows[int'(beat.chunk)];
          retries_expected += chunk_retries[int'(beat.chunk)];
        end
      end
    end
    if (val_valid === 1'b1 && !ready) begin
      stall_cycles++;
    end
    if (expected_beats.size() == 0 || sink_mode == SINK_HOLD) begin
      last_progress = cycle;
    end
    east_held = (val_valid === 1'b1) && !ready;
    held_data = val_data;
    held_count = val_count;
    held_last = val_last;
    val_ready = ready;
  endtask

  // sources: a beat stays on the port until accepted

  task automatic sel_step();
    sel_item_t item;
    if (sel_taken) begin
      sel_taken = 1'b0;
      sel_valid = 1'b0;
    end
    if (!sel_valid && sel_queue.size() > 0 && $urandom_range(99, 0) >= sel_gap) begin
      item = sel_queue.pop_front();
      sel_bits = item.bits;
      sel_valid = 1'b1;
      sel_accept_cycle.delete(int'(item.index));
      next_sel_pending = int'(item.index);
    end
    if (sel_valid && sel_ready === 1'b1) begin
      sel_taken = 1'b1;
      sel_accept_cycle[next_sel_pending] = cycle + 1;
    end
  endtask

  task automatic col_step();
    col_item_t item;
    if (col_taken) begin
      col_taken = 1'b0;
      col_valid = 1'b0;
    end
    if (!col_valid && col_queue.size() > 0 && $urandom_range(99, 0) >= col_gap) begin
      item = col_queue.pop_front();
      col_data = item.data;
      col_width = item.width;
      col_valid = 1'b1;
    end
    if (col_valid && col_ready === 1'b1) begin
      col_taken = 1'b1;
    end
  endtask

  task automatic dict_step();
    dict_item_t item;
    if (dict_taken) begin
      dict_taken = 1'b0;
      dict_valid = 1'b0;
    end
    if (!dict_valid && dict_queue.size() > 0 && $urandom_range(99, 0) >= dict_gap) begin
      item = dict_queue.pop_front();
      dict_code = item.code;
      dict_value = item.value;
      dict_valid = 1'b1;
    end
    if (dict_valid && dict_ready === 1'b1) begin
      dict_taken = 1'b1;
      model.load(int'(dict_code), dict_value);
      loads_accepted++;
      if (rst_n === 1'b1 && cycle > rst_rise_cycle) begin
        version_cap.delete(int'(dict_code));
      end
      recent_loads.push_back({dict_code, 32'(model.history[int'(dict_code)].size() - 1), 64'(cycle + 1)});
      if (recent_loads.size() > 64) begin
        void'(recent_loads.pop_front());
      end
    end
  endtask

  // sources drop what they hold, as on their own reset
  task automatic flush_sources();
    sel_queue.delete();
    col_queue.delete();
    sel_valid = 1'b0;
    col_valid = 1'b0;
    sel_taken = 1'b0;
    col_taken = 1'b0;
  endtask

  // no transfer while the core is in reset
  task automatic reset_checks();
    if (rst_n === 1'b0 && rst_fall_cycle >= 0 && cycle >= rst_fall_cycle + 4) begin
      if (sel_ready !== 1'b0 || col_ready !== 1'b0 || dict_ready !== 1'b0 || val_valid !== 1'b0) begin
        fail($sformatf("core in reset: sel_ready %b col_ready %b dict_ready %b val_valid %b",
                       sel_ready, col_ready, dict_ready, val_valid));
      end
    end
    if (rst_n === 1'b1 && rst_rise_cycle >= 0 && cycle <= rst_rise_cycle + 5) begin
      if (dict_ready !== 1'b0) begin
        fail("dict_ready high before the mirror map can have been re-sent");
      end
    end
  endtask

  // register port: four-phase rules

  task automatic reg_monitor();
    if (reg_rst_n === 1'b0 && reg_rst_fall >= 0 && reg_cycle >= reg_rst_fall + 4) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high during reg_rst_n");
      end
    end else if (reg_rst_n === 1'b1) begin
      if (reg_ack === 1'b1 && !reg_ack_seen && reg_req !== 1'b1) begin
        fail("reg_ack raised without a request");
      end
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req === 1'b1) begin
        fail("reg_ack dropped while reg_req was high");
      end
      if (reg_ack === 1'b1 && reg_ack_seen && !reg_write && reg_rdata !== reg_rdata_seen) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_rst_n === 1'b1) begin
      fail("reg_ack is unknown");
    end
    reg_ack_seen = (reg_ack === 1'b1);
    reg_rdata_seen = reg_rdata;
  endtask

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    repeat ($urandom_range(reg_gap, 0)) @(reg_tick);
    @(reg_tick);
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(reg_tick);
      waited++;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(reg_tick);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT && !reg_abort);
    if (reg_ack === 1'b1) begin
      acked = 1'b1;
      rdata = reg_rdata;
      repeat ($urandom_range(1, 0)) @(reg_tick);
    end
    reg_req = 1'b0;
    reg_write = $urandom_range(1, 0);
    reg_addr = $urandom_range(63, 0);
    reg_wdata = $urandom();
    if (!acked) begin
      return;
    end
    waited = 0;
    while (reg_ack === 1'b1 && waited < REG_TIMEOUT) begin
      @(reg_tick);
      waited++;
    end
    if (reg_ack === 1'b1) begin
      fail($sformatf("reg_ack stuck high after address %h", address));
    end
  endtask

  task automatic reg_wr(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, address, data, rdata, acked);
    if (!acked && !reg_abort) begin
      fail($sformatf("register write %h not acknowledged", address));
    end
  endtask

  task automatic reg_rd(input logic [5:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked && !reg_abort) begin
      fail($sformatf("register read %h not acknowledged", address));
    end
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_rd(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h expected %h (mask %h), seen %h", what, address, value,
                     mask, data));
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int tries);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_rd(STATUS, data);
      if (data[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d did not reach %0d", bit_index, value));
  endtask

  task automatic write_map(input logic [7:0] value);
    reg_wr(MIRROR_MAP, {24'h0, value});
    model.set_map(value);
  endtask

  // point a mirror at a bank with its entry disabled, reload that bank, then
  // enable it, so that the mirror never serves a stale word.
  task automatic set_mirror(input int m, input int bank, input bit enable);
    logic [7:0] map;
    map = model.map;
    map[4*m +: 4] = {1'b0, 3'(bank)};
    write_map(map);
    if (enable) begin
      for (int a = 0; a < 256; a++) begin
        load(a * BANKS + bank, {$urandom(), $urandom()});
      end
      wait_loads();
      map[4*m+3] = 1'b1;
      write_map(map);
    end
    if (!model.mirror_consistent(m)) begin
      fail($sformatf("bench: mirror %0d left inconsistent", m));
    end
  endtask

  // dictionary

  task automatic load(input int code, input logic [63:0] value);
    dict_item_t item;
    item.code = 11'(code);
    item.value = value;
    dict_queue.push_back(item);
  endtask

  task automatic wait_loads();
    int waited;
    waited = 0;
    while ((dict_queue.size() > 0 || dict_valid) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 20000) begin
      fail("dictionary loads not accepted");
    end
    wait_cycles(8);
  endtask

  task automatic load_all();
    for (int c = 0; c < CODES; c++) begin
      load(c, {$urandom(), $urandom()});
    end
    wait_loads();
  endtask

  // chunk construction

  function automatic logic [15:0] random_bits(int percent);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = ($urandom_range(99, 0) < percent);
    end
    return bits;
  endfunction

  // a beat with the given number of survivors at random rows
  function automatic logic [15:0] counted_bits(int survivors);
    logic [15:0] bits;
    int picked;
    int i;
    bits = '0;
    picked = 0;
    while (picked < survivors) begin
      i = $urandom_range(15, 0);
      if (!bits[i]) begin
        bits[i] = 1'b1;
        picked++;
      end
    end
    return bits;
  endfunction

  // a random beat with LANES or 2 x LANES survivors
  function automatic logic [15:0] aligned_bits();
    int target;
    target = LANES;
    if ($urandom_range(2, 0) == 0) begin
      if (2 * LANES == ROWS_PER_BEAT) begin
        return 16'hFFFF;
      end
      target = 2 * LANES;
    end
    return counted_bits(target);
  endfunction

  // code of survivor number s for each pattern
  function automatic int pattern_code(int pattern, int s, int width, int bank);
    int group;
    int lane;
    group = s / LANES;
    lane = s % LANES;
    case (pattern)
      1: return (lane % BANKS) | ($urandom_range(255, 0) << 3);
      2: return bank | (((group * 8 + lane) % 256) << 3);
      3: return bank | ((group % 256) << 3);
      4: return bank | ((((group * 4) + lane / 2) % 256) << 3);
      5: return ($urandom_range(1, 0) ? bank : (bank + 1) % BANKS) | ($urandom_range(3, 0) << 3);
      6: return (lane < 4) ? (bank | ($urandom_range(255, 0) << 3)) : ((lane % BANKS) | ($urandom_range(255, 0) << 3));
      7: return s % CODES;
      8: return (s % BANKS) | ($urandom_range(255, 0) << 3);
      default: return $urandom_range((1 << width) - 1, 0);
    endcase
  endfunction

  task automatic pack_words(input longint rows, input int width, const ref int codes[$],
                            output logic [255:0] words[$]);
    longint total;
    longint position;
    logic [255:0] word;
    total = reference::words_needed(rows, width);
    words.delete();
    for (longint k = 0; k < total; k++) begin
      for (int i = 0; i < 8; i++) begin
        word[32*i +: 32] = $urandom();
      end
      words.push_back(word);
    end
    for (longint r = 0; r < rows; r++) begin
      for (int b = 0; b < width; b++) begin
        position = r * width + b;
        words[position / 256][position % 256] = codes[r][b];
      end
    end
  endtask

  // survivors take pattern codes, other rows and ignored bits are random
  task automatic make_chunk(input longint rows, input int width, input int pattern, input int bank,
                            const ref logic [15:0] shape[$], output logic [15:0] bitmap[$],
                            output logic [255:0] words[$]);
    int codes[$];
    int survivor;
    longint beats;
    logic [15:0] bits;
    beats = reference::beats_needed(rows);
    bitmap.delete();
    codes.delete();
    survivor = 0;
    for (longint k = 0; k < beats; k++) begin
      bits = shape[k % shape.size()];
      bitmap.push_back(bits);
    end
    for (longint r = 0; r < rows; r++) begin
      if (bitmap[r / 16][r % 16]) begin
        codes.push_back(pattern_code(pattern, survivor, width, bank) & ((1 << width) - 1));
        survivor++;
      end else begin
        codes.push_back($urandom_range((1 << width) - 1, 0));
      end
    end
    pack_words(rows, width, codes, words);
  endtask

  // queue a chunk without starting it
  task automatic submit(input longint rows, const ref logic [15:0] bitmap[$],
                        const ref logic [255:0] words[$], const ref logic [3:0] widths[$],
                        input bit latency, input bit ordered, output int chunk);
    beat_t beats[$];
    int codes[$];
    int sources[$];
    sel_item_t sel_item;
    col_item_t col_item;
    chunk = next_chunk;
    next_chunk++;
    model.build_chunk(chunk, rows, bitmap, words, widths, beats, codes, sources);
    chunk_first_index[chunk] = next_sel_index;
    chunk_rows[chunk] = rows;
    chunk_retries[chunk] = model.chunk_retries(codes, sources, reference::beats_needed(rows));
    chunk_latency[chunk] = latency;
    chunk_ordered[chunk] = ordered;
    chunk_worst_latency[chunk] = 0;
    foreach (beats[i]) begin
      expected_beats.push_back(beats[i]);
    end
    for (longint k = 0; k < reference::beats_needed(rows); k++) begin
      sel_item.bits = bitmap[k];
      sel_item.index = next_sel_index;
      next_sel_index++;
      if (hold_bitmap) begin
        held_sel.push_back(sel_item);
      end else begin
        sel_queue.push_back(sel_item);
      end
    end
    foreach (words[k]) begin
      col_item.width = widths[k];
      col_item.data = words[k];
      col_queue.push_back(col_item);
    end
  endtask

  function automatic void apply_caps();
    foreach (version_cap[c]) begin
      if (model.floor[c] > version_cap[c]) begin
        model.floor[c] = version_cap[c];
      end
    end
  endfunction

  // a host writes START only once the previous start has been taken.
  task automatic start(input longint rows);
    wait_status(PENDING, 1'b0, 400);
    reg_wr(ROW_COUNT, 32'(rows));
    model.start_chunk();
    apply_caps();
    reg_wr(START, 32'h1);
  endtask

  function automatic void uniform_widths(int count, int width, ref logic [3:0] widths[$]);
    widths.delete();
    for (int i = 0; i < count; i++) begin
      widths.push_back(4'(width));
    end
  endfunction

  // a complete chunk: build, queue, start
  task automatic run_chunk(input longint rows, input int width, input int pattern, input int bank,
                           const ref logic [15:0] shape[$], input bit latency, output int chunk);
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    make_chunk(rows, width, pattern, bank, shape, bitmap, words);
    uniform_widths(words.size(), width, widths);
    hold_bitmap = latency;
    submit(rows, bitmap, words, widths, latency, default_ordered, chunk);
    hold_bitmap = 1'b0;
    start(rows);
    if (latency) begin
      release_bitmap();
    end
  endtask

  // latency runs from bitmap acceptance, so a measured chunk gets its bitmap
  // only once the core has taken its descriptor.
  task automatic release_bitmap();
    wait_status(PENDING, 1'b0, 40);
    while (held_sel.size() > 0) begin
      sel_queue.push_back(held_sel.pop_front());
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected_beats.size() > 0 || sel_queue.size() > 0 || col_queue.size() > 0) &&
           waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("chunks not finished after %0d cycles: %0d beats outstanding", limit,
                     expected_beats.size()));
    end
    // BUSY reaches the register side through a synchronizer
    wait_reg_cycles(4);
  endtask

  // counters

  task automatic check_counters(input string what);
    logic [31:0] data;
    reg_rd(ROWS, data);
    if (data !== 32'(rows_completed)) begin
      fail($sformatf("%s: ROWS expected %0d, seen %0d", what, rows_completed, data));
    end
    reg_rd(VALUES, data);
    if (data !== 32'(values_accepted)) begin
      fail($sformatf("%s: VALUES expected %0d, seen %0d", what, values_accepted, data));
    end
    reg_rd(RETRIES, data);
    if (retries_exact && data !== 32'(retries_expected)) begin
      fail($sformatf("%s: RETRIES expected %0d, seen %0d", what, retries_expected, data));
    end
    reg_rd(STALLS, data);
    if (data !== 32'(stall_cycles)) begin
      fail($sformatf("%s: STALLS expected %0d, seen %0d", what, stall_cycles, data));
    end
    reg_rd(CHUNKS, data);
    if (data !== 32'(chunks_accepted)) begin
      fail($sformatf("%s: CHUNKS expected %0d, seen %0d", what, chunks_accepted, data));
    end
    reg_rd(LOADS, data);
    if (data !== 32'(loads_accepted)) begin
      fail($sformatf("%s: LOADS expected %0d, seen %0d", what, loads_accepted, data));
    end
  endtask

  function automatic void clear_counts();
    values_accepted = 0;
    beats_accepted = 0;
    chunks_accepted = 0;
    stall_cycles = 0;
    rows_completed = 0;
    retries_expected = 0;
    loads_accepted = 0;
  endfunction

  // bring-up

  // outputs are judged only once each reset has had its edges. reg_rst_n is held for five
  // reg_clk cycles, since a reset must last at least four cycles of its domain's clock.
  task automatic power_on();
    east_quiet = 1'b1;
    rst_fall_cycle = 0;
    reg_rst_fall = 0;
    #(period_ns * 3.3);
    started = 1'b1;
    wait_reg_cycles(5);
    #(period_ns * 0.41);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.63);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    east_quiet = 1'b0;
    wait_reg_cycles(6);
    wait_status(MAP_LOST, 1'b0, 40);
    clear_counts();
    load_all();
  endtask

  // tests

  // a chunk whose beats alternate between two survivor counts. The values are
  // counted between its first and its last full beat, less the allowance for
  // the short group that can precede a final beat below eight lanes.
  task automatic alternating_chunk(input int first, input int second, input longint rows,
                                   input int width, output real ratio);
    logic [15:0] shape[$];
    int chunk;
    longint values;
    longint cycles;
    for (longint k = 0; k < rows / ROWS_PER_BEAT; k++) begin
      shape.push_back(counted_bits(k % 2 ? second : first));
    end
    run_chunk(rows, width, 8, 0, shape, 1'b1, chunk);
    wait_idle(20000);
    values = BEAT_VALUES * (chunk_full_beats[chunk] - 1);
    cycles = chunk_last_full[chunk] - chunk_first_full[chunk];
    ratio = real'(values) / real'(LANES * (cycles - CHUNK_END_CYCLES));
    if (ratio < 1.0 && first >= LANES && second >= LANES) begin
      fail($sformatf("survivors a beat %0d and %0d: %0d values in %0d cycles, %0d allowed, %.4f values per lane and cycle",
                     first, second, values, cycles, CHUNK_END_CYCLES, ratio));
    end
  endtask

  task automatic test_workload();
    logic [15:0] shape[$];
    logic [15:0] patterns[3];
    int survivors[3];
    int chunk;
    longint values_start;
    longint cycle_start;
    real ratio;
    real worst_ratio;
    int window;
    patterns[0] = 16'h01FF;
    patterns[1] = 16'h0FFF;
    patterns[2] = 16'hFFFF;
    survivors[0] = 9;
    survivors[1] = 12;
    survivors[2] = 16;
    worst_ratio = 8.0;
    window = 300;

    // sustained conflict-free stream at 9, 12 and 16 survivors a beat
    for (int p = 0; p < 3; p++) begin
      shape = {patterns[p]};
      run_chunk(8192, 11, 1, 0, shape, 1'b1, chunk);
      while (!chunk_first_present.exists(chunk)) begin
        wait_cycles(1);
      end
      wait_cycles(40);
      values_start = values_accepted;
      cycle_start = cycle;
      wait_cycles(window);
      ratio = real'(values_accepted - values_start) / real'(LANES * (cycle - cycle_start));
      if (expected_beats.size() == 0) begin
        fail("workload chunk ended inside its measuring window");
      end
      $display("survivors a beat %0d: %0d values in %0d cycles, %.3f values per lane and cycle",
               survivors[p], values_accepted - values_start, cycle - cycle_start, ratio);
      if (ratio < worst_ratio) begin
        worst_ratio = ratio;
      end
      wait_idle(20000);
      $display("survivors a beat %0d: worst latency %0d", survivors[p], chunk_worst_latency[chunk]);
    end

    // one survivor, then two full beats
    shape = {16'h0020, 16'hFFFF, 16'hFFFF};
    run_chunk(48, 11, 1, 0, shape, 1'b1, chunk);
    wait_idle(2000);
    $display("48-row chunk: worst latency %0d", chunk_worst_latency[chunk]);

    // a full beat then empty beats
    shape = {16'h00FF};
    for (int k = 1; k < 128; k++) begin
      shape.push_back(16'h0000);
    end
    run_chunk(2048, 11, 1, 0, shape, 1'b1, chunk);
    wait_idle(4000);
    $display("2048-row chunk, first beat 00FF: worst latency %0d", chunk_worst_latency[chunk]);

    // sparse beats
    shape = {16'h0001};
    run_chunk(512, 11, 1, 0, shape, 1'b1, chunk);
    wait_idle(4000);
    $display("sparse 0001: worst latency %0d", chunk_worst_latency[chunk]);
    shape = {16'h0101};
    run_chunk(512, 11, 1, 0, shape, 1'b1, chunk);
    wait_idle(4000);
    $display("sparse 0101: worst latency %0d", chunk_worst_latency[chunk]);

    check_counters("workload");
    $display("FIGURE conflict_free_values_per_lane_cycle %.3f", worst_ratio);
    $display("FIGURE conflict_free_latency_cycles %0d", worst_latency);
    if (worst_ratio < 1.0) begin
      fail($sformatf("conflict-free throughput %.3f values per lane and cycle, goal 1.0",
                     worst_ratio));
    end
  endtask

  // throughput of beats whose survivor counts alternate
  task automatic test_throughput();
    real ratio;
    real worst_ratio;
    real pair_ratio;
    int pair_first;
    int pair_second;
    worst_ratio = 8.0;

    // beats of 6 and 11 survivors in turn, then every pair of counts from LANES
    // to 16. Beats below LANES survivors fall outside the throughput goal.
    alternating_chunk(6, 11, 9600, 4, ratio);
    if (LANES <= 6) begin
      $display("survivors a beat 6 and 11: %.4f values per lane and cycle", ratio);
      if (ratio < worst_ratio) begin
        worst_ratio = ratio;
      end
    end else begin
      $display("survivors a beat 6 and 11: %.4f values per lane and cycle, not judged with beats below LANES",
               ratio);
    end
    pair_ratio = 8.0;
    for (int first = LANES; first <= ROWS_PER_BEAT; first++) begin
      for (int second = first; second <= ROWS_PER_BEAT; second++) begin
        alternating_chunk(first, second, PAIR_ROWS, 4, ratio);
        if (ratio < pair_ratio) begin
          pair_ratio = ratio;
          pair_first = first;
          pair_second = second;
        end
      end
    end
    $display("survivors a beat alternating over every pair from %0d to 16: worst %.4f values per lane and cycle, at %0d and %0d",
             LANES, pair_ratio, pair_first, pair_second);
    if (pair_ratio < worst_ratio) begin
      worst_ratio = pair_ratio;
    end

    check_counters("throughput");
    $display("FIGURE conflict_free_values_per_lane_cycle %.3f", worst_ratio);
    if (worst_ratio < 1.0) begin
      fail($sformatf("conflict-free throughput %.3f values per lane and cycle, goal 1.0",
                     worst_ratio));
    end
  endtask

  // moves the last count words of the column source, in order, to the end of held
  task automatic withhold_words(input int count, ref col_item_t held[$]);
    col_item_t taken[$];
    repeat (count) begin
      taken.push_front(col_queue.pop_back());
    end
    foreach (taken[i]) begin
      held.push_back(taken[i]);
    end
  endtask

  // STATUS is read without pause until every chunk has ended. WIDTH_ERROR is
  // sticky, so once a read shows it every later read must show it too, until
  // a write of 1 clears it.
  task automatic expect_width_error(input string what);
    logic [31:0] data;
    bit seen;
    bit fell;
    int reads;
    int ones;
    seen = 1'b0;
    ones = 0;
    fell = 1'b0;
    reads = 0;
    reg_gap = 0;
    while (expected_beats.size() > 0 && reads < 1000) begin
      reg_rd(STATUS, data);
      reads++;
      if (data[WIDTH_ERROR] === 1'b1) begin
        seen = 1'b1;
        ones++;
      end else if (seen && !fell) begin
        fail($sformatf("%s: WIDTH_ERROR fell at STATUS read %0d without a write of 1", what, reads));
        fell = 1'b1;
      end
    end
    wait_reg_cycles(4);
    for (int i = 0; i < 3; i++) begin
      reg_rd(STATUS, data);
      if (data[WIDTH_ERROR] !== 1'b1) begin
        fail($sformatf("%s: WIDTH_ERROR reads 0 after the chunks ended, and read 1 in %0d of %0d reads while they ran",
                       what, ones, reads));
        break;
      end
    end
    reg_gap = 2;
    reg_wr(STATUS, 32'h8);
    expect_reg(STATUS, 32'h8, 32'h0, $sformatf("%s: WIDTH_ERROR after writing 1", what));
  endtask

  task automatic test_widths();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    int chunk;
    int first_chunk;
    longint rows;
    int gap_two;
    int gap_one;
    int spacing;
    int waited;
    col_item_t late_words[$];

    retries_exact = 1'b0;
    sel_gap = 20;
    col_gap = 20;
    sink_mode = SINK_RANDOM;
    sink_percent = 75;
    for (int width = 1; width <= 11; width++) begin
      for (int density = 0; density < 3; density++) begin
        shape.delete();
        for (int k = 0; k < 8; k++) begin
          shape.push_back(random_bits(density == 0 ? 4 : (density == 1 ? 50 : 95)));
        end
        rows = $urandom_range(700, 1);
        run_chunk(rows, width, 0, 0, shape, 1'b0, chunk);
      end
      wait_idle(20000);
    end

    // survivors only in the first word and column words arriving slowly, so
    // the last group must drop a word that has not arrived yet
    sel_gap = 0;
    col_gap = 95;
    for (int k = 0; k < 4; k++) begin
      shape = {16'h000F, 16'h0000, 16'h0000};
      run_chunk(24 + 8 * k, 11, 0, 0, shape, 1'b0, chunk);
      wait_idle(4000);
    end
    sel_gap = 20;
    col_gap = 20;

    // a bad last word that arrives after the core has taken the descriptor of
    // the chunk behind it
    sel_gap = 0;
    col_gap = 0;
    sink_mode = SINK_READY;
    for (int round = 0; round < 2; round++) begin
      rows = 16 * $urandom_range(12, 4);
      shape = {random_bits(60)};
      make_chunk(rows, 11, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      widths[words.size() - 1] = 4'd3;
      submit(rows, bitmap, words, widths, 1'b0, 1'b1, first_chunk);
      late_words.delete();
      withhold_words(1, late_words);
      start(rows);
      make_chunk(64, 4, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 4, widths);
      hold_bitmap = 1'b1;
      submit(64, bitmap, words, widths, 1'b0, 1'b1, chunk);
      hold_bitmap = 1'b0;
      withhold_words(words.size(), late_words);
      start(64);
      wait_status(PENDING, 1'b0, 40);
      while (late_words.size() > 0) begin
        col_queue.push_back(late_words.pop_front());
      end
      while (held_sel.size() > 0) begin
        sel_queue.push_back(held_sel.pop_front());
      end
      expect_width_error($sformatf("%0d-row chunk with a last word of width 3 after the next take", rows));
    end

    // a bad word shortly before the take of the pending chunk, with every
    // beat and word of both chunks offered at full rate
    for (int bad = 7; bad <= 9; bad++) begin
      shape = {16'hFFFF};
      make_chunk(256, 11, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      widths[bad] = 4'd3;
      hold_bitmap = 1'b1;
      submit(256, bitmap, words, widths, 1'b0, 1'b1, first_chunk);
      late_words.delete();
      withhold_words(words.size(), late_words);
      make_chunk(64, 11, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      submit(64, bitmap, words, widths, 1'b0, 1'b1, chunk);
      hold_bitmap = 1'b0;
      withhold_words(words.size(), late_words);
      start(256);
      start(64);
      while (late_words.size() > 0) begin
        col_queue.push_back(late_words.pop_front());
      end
      while (held_sel.size() > 0) begin
        sel_queue.push_back(held_sel.pop_front());
      end
      expect_width_error($sformatf("256-row chunk with word %0d of width 3 before the next take", bad));
    end

    // the later words of a chunk arrive only after its last group has fired,
    // and the next chunk starts while the drop of those words still waits
    sel_gap = 0;
    col_gap = 0;
    for (int k = 0; k < 2; k++) begin
      rows = (k == 0) ? 24 : 48;
      shape = {16'h000F, 16'h0000, 16'h0000};
      make_chunk(rows, 11, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      submit(rows, bitmap, words, widths, 1'b0, 1'b1, first_chunk);
      late_words.delete();
      while (col_queue.size() > 1) begin
        late_words.push_front(col_queue.pop_back());
      end
      start(rows);
      waited = 0;
      while (!chunk_first_present.exists(first_chunk) && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      $display("%0d-row chunk, codes in its first word: %s ahead of its other words", rows,
               chunk_first_present.exists(first_chunk) ? "beat" : "no beat");
      shape = {random_bits(60)};
      make_chunk(100, 7, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 7, widths);
      submit(100, bitmap, words, widths, 1'b0, 1'b1, chunk);
      while (col_queue.size() > 0) begin
        late_words.push_back(col_queue.pop_front());
      end
      start(100);
      wait_cycles(40);
      while (late_words.size() > 0) begin
        col_queue.push_back(late_words.pop_front());
      end
      wait_idle(4000);
      expect_reg(STATUS, 32'h8, 32'h0, "WIDTH_ERROR after late words of another width");
    end
    sel_gap = 20;
    col_gap = 20;

    // short and single-row chunks
    for (int k = 0; k < 6; k++) begin
      shape = {random_bits(60)};
      run_chunk($urandom_range(17, 1), $urandom_range(11, 1), 0, 0, shape, 1'b0, chunk);
    end
    wait_idle(4000);

    // back-to-back 32-row chunks at w = 11; the second chunk's first group
    // needs two stream words, or one at w = 8. Its survivors are four rows
    // apart, or five at six lanes, so that the group ends in rows 23 to 31.
    spacing = (LANES > 6) ? 4 : 5;
    sel_gap = 0;
    col_gap = 0;
    sink_mode = SINK_READY;
    for (int round = 0; round < 2; round++) begin
      for (int pair = 0; pair < 3; pair++) begin
        shape = {16'hFFFF};
        make_chunk(32, 11, 1, 0, shape, bitmap, words);
        uniform_widths(words.size(), 11, widths);
        reg_wr(ROW_COUNT, 32);
        model.start_chunk();
        reg_wr(START, 32'h1);
        reg_wr(ROW_COUNT, 32);
        reg_wr(START, 32'h1);
        submit(32, bitmap, words, widths, 1'b1, 1'b1, first_chunk);
        shape = {16'h0000, 16'h0000};
        for (int r = 0; r < 32; r += spacing) begin
          shape[r / 16][r % 16] = 1'b1;
        end
        make_chunk(32, round == 0 ? 11 : 8, 1, 0, shape, bitmap, words);
        uniform_widths(words.size(), round == 0 ? 11 : 8, widths);
        submit(32, bitmap, words, widths, 1'b1, 1'b1, chunk);
        wait_idle(2000);
        if (round == 0) begin
          gap_two = int'(chunk_first_present[chunk] - chunk_last_present[first_chunk]);
        end else begin
          gap_one = int'(chunk_first_present[chunk] - chunk_last_present[first_chunk]);
        end
      end
    end
    $display("chunk start gap: %0d cycles when the first group needs two words, %0d with one",
             gap_two, gap_one);
    if (gap_two > gap_one) begin
      fail($sformatf("chunk start costs a bubble: gap %0d cycles against %0d", gap_two, gap_one));
    end
    check_counters("widths");
  endtask

  task automatic test_conflicts();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    logic [7:0] maps[4];
    int chunk;
    int pattern;
    int rows;
    int density;

    sink_mode = SINK_READY;
    for (int config_index = 0; config_index < 4; config_index++) begin
      case (config_index)
        0: write_map(8'h00);
        1: set_mirror(0, 3, 1'b1);
        2: set_mirror(1, 3, 1'b1);
        default: set_mirror(1, 5, 1'b1);
      endcase
      $display("mirror map %h", model.map);

      // eight addresses in one bank
      shape = {16'hFFFF};
      run_chunk(128, 11, 2, 3, shape, 1'b0, chunk);
      // one address for the whole group, pairs, two banks, half the group in one bank
      for (pattern = 3; pattern <= 6; pattern++) begin
        shape = {aligned_bits(), aligned_bits(), aligned_bits(), aligned_bits()};
        run_chunk(16 * $urandom_range(12, 2), 11, pattern, config_index == 3 ? 5 : 3, shape,
                  1'b0, chunk);
      end
      // random codes with whole groups inside a beat
      shape = {aligned_bits(), aligned_bits(), aligned_bits(), aligned_bits(), aligned_bits()};
      run_chunk(320, 11, 0, 0, shape, 1'b0, chunk);
      wait_idle(20000);
      check_counters($sformatf("mirror map %h", model.map));
    end

    // two- and three-beat chunks whose beats wait in the skid before the
    // start, so every group sees the head beat and the beat behind it and
    // RETRIES is exact whatever the beat densities. Below eight lanes the
    // third beat need not wait in the idle skid, so only values are compared.
    retries_exact = (2 * LANES >= ROWS_PER_BEAT);
    for (int k = 0; k < 48; k++) begin
      rows = $urandom_range(48, 17);
      density = $urandom_range(70, 15);
      shape = {random_bits(density), random_bits(density), random_bits(density)};
      if (rows > 32) begin
        // a third beat enters the idle skid only behind a light head
        while ($countones(shape[0]) > LANES) begin
          shape[0][$urandom_range(15, 0)] = 1'b0;
        end
      end
      make_chunk(rows, 11, k % 2 ? 5 : 4, k % 3 ? 5 : 3, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      submit(rows, bitmap, words, widths, 1'b0, 1'b1, chunk);
      wait_cycles(12);
      start(rows);
      wait_idle(2000);
    end
    check_counters("short chunks from a full skid");

    // the same under random gaps and back-pressure, values only
    retries_exact = 1'b0;
    sel_gap = 30;
    col_gap = 30;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    for (int k = 0; k < 6; k++) begin
      shape = {random_bits(70), random_bits(30)};
      run_chunk($urandom_range(300, 20), 11, 2 + k % 5, 5, shape, 1'b0, chunk);
    end
    wait_idle(20000);
    check_counters("conflicts under back-pressure");
  endtask

  task automatic test_backpressure();
    logic [15:0] shape[$];
    int chunk;
    int modes[5];
    modes[0] = SINK_TOGGLE;
    modes[1] = SINK_RANDOM;
    modes[2] = SINK_WAITER;
    modes[3] = SINK_RANDOM;
    modes[4] = SINK_TOGGLE;
    retries_exact = 1'b0;

    for (int m = 0; m < 5; m++) begin
      sink_mode = modes[m];
      sink_percent = (m == 1) ? 50 : 15;
      sel_gap = (m == 4) ? 0 : 25;
      col_gap = (m == 4) ? 0 : 25;
      for (int k = 0; k < 3; k++) begin
        shape = {random_bits(80), random_bits(50), 16'hFFFF};
        run_chunk($urandom_range(400, 50), $urandom_range(11, 1), 0, 0, shape, 1'b0, chunk);
      end
      wait_idle(20000);
      check_counters($sformatf("sink mode %0d", modes[m]));
    end

    // long east stalls in mid-chunk
    sel_gap = 10;
    col_gap = 10;
    sink_mode = SINK_READY;
    shape = {16'hFFFF, random_bits(50)};
    run_chunk(1600, 11, 0, 0, shape, 1'b0, chunk);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(40);
      sink_mode = SINK_HOLD;
      wait_cycles(300);
      expect_reg(STATUS, 32'h1, 32'h1, "BUSY during a stall");
      sink_mode = SINK_READY;
    end
    wait_idle(20000);
    check_counters("long stalls");
  endtask

  task automatic test_dictionary();
    logic [15:0] shape[$];
    int chunk;
    int bank;
    int other;
    logic [7:0] map;

    // loads interleaved with lookups of the same codes
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    dict_gap = 50;
    for (int k = 0; k < 3; k++) begin
      shape = {random_bits(70), random_bits(90)};
      run_chunk(1200, 11, 0, 0, shape, 1'b0, chunk);
      for (int i = 0; i < 600; i++) begin
        load($urandom_range(2047, 0), {$urandom(), $urandom()});
      end
      wait_idle(20000);
      wait_loads();
    end
    dict_gap = 0;
    retries_exact = 1'b0;

    // re-bank a mirror while its lookups wait under an east stall
    bank = 2;
    other = 6;
    set_mirror(0, bank, 1'b1);
    sink_mode = SINK_READY;
    shape = {16'hFFFF};
    run_chunk(1024, 11, 2, bank, shape, 1'b0, chunk);
    while (!chunk_first_present.exists(chunk)) begin
      wait_cycles(1);
    end
    wait_cycles($urandom_range(6, 1));
    sink_mode = SINK_HOLD;
    wait_cycles(30);
    set_mirror(0, other, 1'b1);
    wait_cycles(20);
    sink_mode = SINK_READY;
    wait_idle(20000);

    // map updates that meet load reservations: mirror 0 swings between the
    // looked-up bank and an idle one while that bank is reloaded
    set_mirror(0, bank, 1'b1);
    set_mirror(1, 7, 1'b0);
    shape = {16'hFFFF};
    default_ordered = 1'b0;
    run_chunk(2048, 11, 2, bank, shape, 1'b0, chunk);
    default_ordered = 1'b1;
    for (int i = 0; i < 1200; i++) begin
      load(($urandom_range(255, 0) << 3) | bank, {$urandom(), $urandom()});
    end
    map = model.map;
    for (int k = 0; k < 12; k++) begin
      map[3:0] = (k % 2) ? {1'b1, 3'(bank)} : {1'b1, 3'(other)};
      write_map(map);
    end
    wait_idle(20000);
    wait_loads();
    set_mirror(0, bank, 1'b1);

    // every code after all of that
    sink_mode = SINK_READY;
    shape = {16'hFFFF};
    run_chunk(CODES, 11, 7, 0, shape, 1'b0, chunk);
    wait_idle(20000);
    check_counters("dictionary");
  endtask

  task automatic test_registers();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    logic [31:0] data;
    int chunk;

    retries_exact = 1'b0;

    // plain register access
    reg_wr(ROW_COUNT, 32'hA5C3_0F17);
    expect_reg(ROW_COUNT, 32'hFFFF_FFFF, 32'hA5C3_0F17, "ROW_COUNT");
    expect_reg(START, 32'hFFFF_FFFF, 32'h0, "START reads 0");
    set_mirror(1, 4, 1'b0);
    expect_reg(MIRROR_MAP, 32'hFF, {24'h0, model.map}, "MIRROR_MAP");
    expect_reg(STATUS, 32'h70F, 32'h0, "STATUS idle");
    for (int a = 4; a < 64; a++) begin
      if (a < 8 || a > 13) begin
        reg_wr(6'(a), $urandom());
        expect_reg(6'(a), 32'hFFFF_FFFF, 32'h0, "unused address");
      end
    end
    for (int a = 8; a <= 13; a++) begin
      reg_wr(6'(a), 32'hFFFF_FFFF);
    end
    check_counters("after writes to read-only counters");

    // zero-row chunk
    shape = {16'hFFFF};
    bitmap.delete();
    words.delete();
    widths.delete();
    submit(0, bitmap, words, widths, 1'b0, 1'b1, chunk);
    start(0);
    wait_idle(2000);

    // a first word of width 0 and of width 13 runs as width 11
    for (int k = 0; k < 2; k++) begin
      shape = {random_bits(60)};
      make_chunk(300, 11, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), k == 0 ? 0 : 13, widths);
      submit(300, bitmap, words, widths, 1'b0, 1'b1, chunk);
      start(300);
      wait_idle(4000);
      expect_reg(STATUS, 32'h8, 32'h8, "WIDTH_ERROR after a bad first width");
      reg_wr(STATUS, 32'h8);
      expect_reg(STATUS, 32'h8, 32'h0, "WIDTH_ERROR after writing 1");
    end

    // a later word of another width, then good chunks before and after a clear
    make_chunk(300, 7, 0, 0, shape, bitmap, words);
    uniform_widths(words.size(), 7, widths);
    widths[3] = 4'd6;
    submit(300, bitmap, words, widths, 1'b0, 1'b1, chunk);
    start(300);
    wait_idle(4000);
    expect_reg(STATUS, 32'h8, 32'h8, "WIDTH_ERROR after a width change");
    run_chunk(100, 5, 0, 0, shape, 1'b0, chunk);
    wait_idle(4000);
    expect_reg(STATUS, 32'h8, 32'h8, "WIDTH_ERROR kept through the next chunk");
    reg_wr(STATUS, 32'h8);
    expect_reg(STATUS, 32'h8, 32'h0, "WIDTH_ERROR after writing 1");
    run_chunk(100, 5, 0, 0, shape, 1'b0, chunk);
    wait_idle(4000);
    expect_reg(STATUS, 32'h8, 32'h0, "WIDTH_ERROR after a good chunk");

    // a start during a stalled chunk, then a start while one is pending
    sink_mode = SINK_HOLD;
    shape = {16'hFFFF};
    run_chunk(400, 9, 0, 0, shape, 1'b0, chunk);
    wait_cycles(60);
    run_chunk(200, 9, 0, 0, shape, 1'b0, chunk);
    expect_reg(STATUS, 32'h3, 32'h3, "BUSY and PENDING during a stall");
    reg_wr(ROW_COUNT, 32'd5000);
    reg_wr(START, 32'h1);
    expect_reg(STATUS, 32'h103, 32'h103, "START_REFUSED");
    expect_reg(ROW_COUNT, 32'hFFFF_FFFF, 32'd5000, "ROW_COUNT during a stall");
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_idle(20000);
    expect_reg(STATUS, 32'h103, 32'h100, "START_REFUSED sticky once idle");
    reg_wr(STATUS, 32'h100);
    expect_reg(STATUS, 32'h70F, 32'h0, "STATUS after clearing");

    // next chunk's beats waiting before its start
    sink_mode = SINK_READY;
    shape = {random_bits(50)};
    make_chunk(90, 10, 0, 0, shape, bitmap, words);
    uniform_widths(words.size(), 10, widths);
    submit(90, bitmap, words, widths, 1'b0, 1'b1, chunk);
    wait_cycles(50);
    start(90);
    wait_idle(4000);

    // counters
    check_counters("registers");
  endtask

  // core reset

  task automatic core_reset_assert();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    east_quiet = 1'b1;
    wait_cycles(2);
    flush_sources();
  endtask

  // loads accepted within ten cycles of the reset may have been dropped, so
  // their codes may still return the value before them.
  task automatic core_reset_release(input bit hold_load);
    foreach (recent_loads[i]) begin
      if (recent_loads[i].cycle >= rst_fall_cycle - 10) begin
        if (!version_cap.exists(int'(recent_loads[i].code))) begin
          version_cap[int'(recent_loads[i].code)] = int'(recent_loads[i].version) - 1;
        end
      end
    end
    if (!hold_load) begin
      dict_valid = 1'b0;
      dict_taken = 1'b0;
      dict_queue.delete();
    end
    expected_beats.delete();
    #(period_ns * 0.29);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    clear_counts();
    east_held = 1'b0;
    seen_valid = 1'b0;
    east_quiet = 1'b0;
  endtask

  // every code once, then the bank through its mirror
  task automatic dictionary_check(input int bank);
    logic [15:0] shape[$];
    int chunk;
    shape = {16'hFFFF};
    run_chunk(CODES, 11, 7, 0, shape, 1'b0, chunk);
    run_chunk(512, 11, 2, bank, shape, 1'b0, chunk);
    wait_idle(20000);
  endtask

  // a start and a core reset race. Whichever wins, the start either runs
  // whole or not at all, and a later chunk lines up with its own beats.
  task automatic start_race(input int offset);
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    logic [31:0] data;
    int chunk;
    bit runs;
    reg_wr(ROW_COUNT, 32'd64);
    fork
      begin
        if (offset > 0) begin
          wait_cycles(offset);
        end
        model.start_chunk();
        apply_caps();
        reg_wr(START, 32'h1);
      end
      begin
        if (offset < 0) begin
          wait_cycles(-offset);
        end
        core_reset_assert();
        wait_cycles(100);
        core_reset_release(1'b1);
      end
    join
    wait_status(MAP_LOST, 1'b0, 40);
    wait_status(PENDING, 1'b0, 40);
    wait_cycles(40);
    reg_rd(STATUS, data);
    runs = data[BUSY];
    $display("start %0d cycles from the core reset: %s, CORE_RESET %0d", offset,
             runs ? "runs" : "dropped", data[CORE_RESET]);
    if (runs) begin
      shape = {random_bits(50)};
      make_chunk(64, 9, 0, 0, shape, bitmap, words);
      uniform_widths(words.size(), 9, widths);
      submit(64, bitmap, words, widths, 1'b0, 1'b1, chunk);
      wait_idle(4000);
    end
    reg_wr(STATUS, 32'h700);
    shape = {random_bits(50)};
    run_chunk(40, 10, 0, 0, shape, 1'b0, chunk);
    wait_idle(4000);
    reg_rd(STATUS, data);
    if ((data & 32'h303) !== 32'h0) begin
      fail($sformatf("STATUS after a start %0d cycles from a core reset: expected 0 (mask 303), seen %h",
                     offset, data));
      for (int i = 0; i < 3; i++) begin
        wait_cycles(200);
        reg_rd(STATUS, data);
        $display("  STATUS %0d cycles later: %h", 200 * (i + 1), data);
      end
    end
  endtask

  // a mirror-map write and a core reset race. The write is acknowledged
  // either way, and the register side must re-send the map so that MAP_LOST
  // falls and loads are taken again.
  task automatic map_race(input int offset);
    logic [31:0] data;
    logic [7:0] map;
    map = model.map;
    fork
      write_map(map);
      begin
        while (reg_req !== 1'b1) begin
          wait_cycles(1);
        end
        wait_cycles(offset);
        core_reset_assert();
        wait_cycles(12);
        core_reset_release(1'b1);
      end
    join
    wait_status(MAP_LOST, 1'b0, 40);
    reg_rd(STATUS, data);
    $display("core reset %0d cycles into a map write: CORE_RESET %0d", offset, data[CORE_RESET]);
    reg_wr(STATUS, 32'h700);
    expect_reg(MIRROR_MAP, 32'hFF, {24'h0, map}, "MIRROR_MAP after a map write raced a core reset");
    load(($urandom_range(255, 0) << 3) | 3, {$urandom(), $urandom()});
    wait_loads();
  endtask

  task automatic test_core_reset();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    logic [31:0] data;
    logic [7:0] map;
    int chunk;
    int hot;
    int waited;

    hot = 3;
    set_mirror(0, hot, 1'b1);
    retries_exact = 1'b0;

    // mid-traffic with loads to the hot bank
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    shape = {random_bits(60), 16'hFFFF};
    run_chunk(3000, 11, 0, 0, shape, 1'b0, chunk);
    for (int i = 0; i < 600; i++) begin
      load(($urandom_range(255, 0) << 3) | hot, {$urandom(), $urandom()});
    end
    wait_cycles(150 + $urandom_range(20, 0));
    if (!dict_valid) begin
      fail("bench: no load in flight at the core reset");
    end
    core_reset_assert();

    // register side during the reset
    wait_cycles(30);
    reg_rd(VALUES, data);
    if (data !== 32'h0) begin
      fail($sformatf("VALUES read during the core reset: expected 0, seen %0d", data));
    end
    expect_reg(STATUS, 32'h200, 32'h200, "CORE_RESET after a counter read in reset");
    reg_wr(STATUS, 32'h200);
    expect_reg(STATUS, 32'h200, 32'h0, "CORE_RESET cleared");
    reg_wr(ROW_COUNT, 32'd200);
    map = model.map;
    while (cycle < rst_fall_cycle + 200) begin
      wait_cycles(1);
    end

    // beats and the start in the first cycles after release
    shape = {random_bits(70)};
    make_chunk(200, 11, 0, 0, shape, bitmap, words);
    uniform_widths(words.size(), 11, widths);
    core_reset_release(1'b1);
    submit(200, bitmap, words, widths, 1'b0, 1'b1, chunk);
    model.start_chunk();
    apply_caps();
    reg_gap = 0;
    reg_wr(START, 32'h1);
    reg_gap = 2;
    wait_status(MAP_LOST, 1'b0, 40);
    expect_reg(MIRROR_MAP, 32'hFF, {24'h0, map}, "MIRROR_MAP kept through the core reset");
    wait_idle(20000);
    wait_loads();
    dictionary_check(hot);
    check_counters("after the core reset");

    // short pulse with a load waiting on the hot bank
    for (int i = 0; i < 40; i++) begin
      load(($urandom_range(255, 0) << 3) | hot, {$urandom(), $urandom()});
    end
    wait_cycles(12);
    core_reset_assert();
    wait_cycles(2);
    core_reset_release(1'b1);
    wait_status(MAP_LOST, 1'b0, 40);
    wait_loads();
    retries_exact = 1'b1;
    dictionary_check(hot);
    check_counters("after a short core reset");
    retries_exact = 1'b0;

    // WIDTH_ERROR from a finished chunk, kept through the core reset below
    shape = {random_bits(60)};
    make_chunk(160, 9, 0, 0, shape, bitmap, words);
    uniform_widths(words.size(), 9, widths);
    widths[2] = 4'd12;
    submit(160, bitmap, words, widths, 1'b0, 1'b1, chunk);
    start(160);
    wait_idle(4000);
    expect_reg(STATUS, 32'h8, 32'h8, "WIDTH_ERROR before a core reset");

    // core reset on a full beat held by the result writer, so that the reset
    // withdraws val_valid while the output register is not loading
    sink_mode = SINK_HOLD;
    shape = {random_bits(90), random_bits(90)};
    run_chunk($urandom_range(300, 200), 11, 0, 0, shape, 1'b0, chunk);
    waited = 0;
    while (val_valid !== 1'b1 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(3);
    if (val_valid !== 1'b1 || val_count !== 4'd8) begin
      fail($sformatf("bench: no full beat held at the core reset, val_valid %b count %0d",
                     val_valid, val_count));
    end
    core_reset_assert();
    wait_cycles(6);
    core_reset_release(1'b0);
    sink_mode = SINK_READY;
    wait_status(MAP_LOST, 1'b0, 40);
    expect_reg(STATUS, 32'hB, 32'h8, "STATUS after a core reset on a held beat");
    reg_wr(STATUS, 32'h8);
    expect_reg(STATUS, 32'h8, 32'h0, "WIDTH_ERROR after writing 1");
    dictionary_check(hot);
    check_counters("after a core reset on a held beat");

    // starts racing a core reset
    start_race(-25);
    start_race(-3);
    start_race(2);
    start_race(40);
    start_race(104);
    check_counters("after the start races");

    // mirror-map writes racing a core reset
    for (int offset = 6; offset <= 42; offset += 6) begin
      map_race(offset);
    end
    dictionary_check(hot);
    check_counters("after the map races");
  endtask

  // register reset

  task automatic register_reset_assert();
    @(reg_tick);
    #1.3;
    reg_rst_n = 1'b0;
    reg_rst_fall = reg_cycle;
    reg_abort = 1'b1;
  endtask

  task automatic register_reset_release();
    #2.1;
    reg_rst_n = 1'b1;
    model.set_map(8'h00);
    reg_abort = 1'b0;
  endtask

  task automatic test_register_reset();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    logic [31:0] data;
    int chunk;
    int waited;
    bit runs;

    set_mirror(0, 5, 1'b1);
    retries_exact = 1'b0;

    // mid-traffic with a counter read in flight
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    shape = {random_bits(60)};
    make_chunk(96, 11, 0, 0, shape, bitmap, words);
    uniform_widths(words.size(), 11, widths);
    widths[1] = 4'd3;
    submit(96, bitmap, words, widths, 1'b0, 1'b1, chunk);
    start(96);
    wait_idle(4000);
    shape = {random_bits(70), 16'hFFFF};
    run_chunk(2000, 11, 2, 5, shape, 1'b0, chunk);
    expect_reg(STATUS, 32'h8, 32'h8, "WIDTH_ERROR before reg_rst_n");
    wait_cycles(100);
    fork
      reg_rd(VALUES, data);
      begin
        wait_reg_cycles(2);
        register_reset_assert();
      end
    join
    wait_reg_cycles(6);
    register_reset_release();

    // first access after release
    reg_gap = 0;
    reg_rd(STATUS, data);
    reg_gap = 2;
    expect_reg(MIRROR_MAP, 32'hFF, 32'h0, "MIRROR_MAP after reg_rst_n");
    expect_reg(ROW_COUNT, 32'hFFFF_FFFF, 32'h0, "ROW_COUNT after reg_rst_n");
    expect_reg(STATUS, 32'h30E, 32'h0, "STATUS after reg_rst_n");
    wait_idle(20000);
    check_counters("after reg_rst_n");

    // a request held high through the reset is not taken again
    @(reg_tick);
    reg_write = 1'b0;
    reg_addr = STATUS;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(reg_tick);
      waited++;
    end
    register_reset_assert();
    wait_reg_cycles(5);
    register_reset_release();
    for (int i = 0; i < 12; i++) begin
      @(reg_tick);
      if (reg_ack !== 1'b0) begin
        fail("request held through reg_rst_n was taken again");
      end
    end
    reg_req = 1'b0;
    expect_reg(STATUS, 32'h302, 32'h0, "STATUS after a held request");

    // a pending start of 1000 rows at reg_rst_n
    for (int round = 0; round < 2; round++) begin
      sink_mode = SINK_HOLD;
      shape = {16'hFFFF};
      run_chunk(800, 11, 1, 0, shape, 1'b0, chunk);
      wait_cycles(60);
      reg_wr(ROW_COUNT, 32'd1000);
      model.start_chunk();
      reg_wr(START, 32'h1);
      if (round == 1) begin
        expect_reg(STATUS, 32'h3, 32'h3, "PENDING before reg_rst_n");
      end
      register_reset_assert();
      wait_reg_cycles(5);
      register_reset_release();
      sink_mode = SINK_READY;
      wait_idle(20000);
      wait_cycles(80);
      reg_rd(STATUS, data);
      runs = data[BUSY];
      $display("pending 1000-row start at reg_rst_n, round %0d: %s", round,
               runs ? "runs" : "dropped");
      if (runs) begin
        shape = {random_bits(50)};
        make_chunk(1000, 11, 0, 0, shape, bitmap, words);
        uniform_widths(words.size(), 11, widths);
        submit(1000, bitmap, words, widths, 1'b0, 1'b1, chunk);
        wait_idle(20000);
      end
      shape = {random_bits(50)};
      run_chunk(77, 6, 0, 0, shape, 1'b0, chunk);
      wait_idle(4000);
    end
    check_counters("after the pending start");
  endtask

  // each pair gives the two bitmap beats of a 32-row chunk, and every chunk
  // must show the latency of the first
  task automatic same_latency(const ref logic [31:0] pairs[$], input string what);
    logic [15:0] shape[$];
    int chunk;
    int reference_latency;
    reference_latency = -1;
    foreach (pairs[i]) begin
      shape = {pairs[i][31:16], pairs[i][15:0]};
      run_chunk(32, 11, 1, 0, shape, 1'b1, chunk);
      wait_idle(2000);
      if (reference_latency < 0) begin
        reference_latency = chunk_worst_latency[chunk];
      end else if (chunk_worst_latency[chunk] != reference_latency) begin
        fail($sformatf("beats %h %h: latency %0d, %0d for beats %h %h", shape[0], shape[1],
                       chunk_worst_latency[chunk], reference_latency, pairs[0][31:16],
                       pairs[0][15:0]));
      end
    end
    $display("%s: latency %0d", what, reference_latency);
  endtask

  // dense chunks back to back. The host writes each START as soon as PENDING
  // reads 0 and offers the chunk's bitmap beats from the acknowledge of that
  // START, with every column word sent ahead. A chunk of 256 to 384 rows runs
  // for fewer cycles than a PENDING read and a START write take, so the last
  // held beats of each chunk are offered only after the next START has been
  // acknowledged. That START then waits as the pending descriptor, and the
  // next chunk's beats queue right behind the last dense beats of the chunk.
  task automatic dense_chain(input int count, input int held);
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    longint rows[$];
    int chunks[$];
    longint start_acked[$];
    int chunk;
    int beats;
    int final_index;
    int behind;
    int worst;

    shape = {16'hFFFF};
    hold_bitmap = 1'b1;
    for (int c = 0; c < count; c++) begin
      rows.push_back(16 * $urandom_range(24, 16));
      make_chunk(rows[c], 11, 8, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      submit(rows[c], bitmap, words, widths, 1'b1, 1'b1, chunk);
      chunks.push_back(chunk);
    end
    hold_bitmap = 1'b0;

    reg_gap = 0;
    reg_wr(ROW_COUNT, 32'(rows[0]));
    for (int c = 0; c < count; c++) begin
      if (c > 0) begin
        wait_status(PENDING, 1'b0, 400);
      end
      model.start_chunk();
      apply_caps();
      reg_wr(START, 32'h1);
      start_acked.push_back(cycle);
      beats = int'(reference::beats_needed(rows[c])) - held;
      if (c > 0) begin
        beats += held;
      end
      if (c == count - 1) begin
        beats += held;
      end
      for (int k = 0; k < beats; k++) begin
        sel_queue.push_back(held_sel.pop_front());
      end
      if (c + 1 < count) begin
        reg_wr(ROW_COUNT, 32'(rows[c + 1]));
      end
    end
    reg_gap = 2;
    wait_idle(8000);

    // a start acknowledged before the final bitmap beat of the chunk ahead was
    // accepted waited as the pending descriptor
    behind = 0;
    worst = 0;
    for (int c = 0; c < count; c++) begin
      if (c > 0) begin
        final_index = chunk_first_index[chunks[c - 1]] + int'(reference::beats_needed(rows[c - 1])) - 1;
        if (start_acked[c] < sel_accept_cycle[final_index]) begin
          behind++;
        end
      end
      if (chunk_worst_latency[chunks[c]] > worst) begin
        worst = chunk_worst_latency[chunks[c]];
      end
    end
    $display("%0d dense chunks, %0d beats held for the next start, %0d starts pending behind a running chunk: worst latency %0d",
             count, held, behind, worst);
    if (held > 0 && behind != count - 1) begin
      fail($sformatf("bench: %0d of %0d starts pending behind a running chunk", behind, count - 1));
    end
  endtask

  // latency with gaps in the bitmap stream
  task automatic test_latency();
    logic [15:0] shape[$];
    logic [15:0] bitmap[$];
    logic [255:0] words[$];
    logic [3:0] widths[$];
    int chunk;
    int first_chunk;
    logic [31:0] pairs[$];
    logic [31:0] short_pairs[$];
    pairs = {32'h0FFF_000F, 32'h47FF_000F, 32'h87FF_000F, 32'h0FFF_0017, 32'h0FFF_0027,
             32'h47FF_0017, 32'h4FFF_0007, 32'h0FFF_0B01};
    short_pairs = {32'h01FF_003F, 32'h01FF_FC00, 32'h01FF_F800, 32'h03FF_F800, 32'h0FFF_0B00,
                   32'h07FF_0C01, 32'h01FF_7E00};
    sink_mode = SINK_READY;
    col_gap = 0;
    for (int k = 0; k < 3; k++) begin
      sel_gap = 40 * k;
      shape = {16'h00FF};
      for (int i = 1; i < 128; i++) begin
        shape.push_back(16'h0000);
      end
      run_chunk(2048, 11, 1, 0, shape, 1'b1, chunk);
      wait_idle(4000);
      $display("first beat 00FF, bitmap gaps %0d%%: worst latency %0d", sel_gap,
               chunk_worst_latency[chunk]);
      shape = {16'h0001};
      run_chunk(16 * 40, 11, 1, 0, shape, 1'b1, chunk);
      wait_idle(4000);
      $display("beats 0001, bitmap gaps %0d%%: worst latency %0d", sel_gap,
               chunk_worst_latency[chunk]);
      shape = {16'h0101};
      run_chunk(16 * 40, 11, 1, 0, shape, 1'b1, chunk);
      wait_idle(4000);
      $display("beats 0101, bitmap gaps %0d%%: worst latency %0d", sel_gap,
               chunk_worst_latency[chunk]);
      shape = {16'h0020, 16'hFFFF, 16'hFFFF};
      run_chunk(48, 11, 1, 0, shape, 1'b1, chunk);
      wait_idle(4000);
      $display("48-row chunk, bitmap gaps %0d%%: worst latency %0d", sel_gap,
               chunk_worst_latency[chunk]);
      for (int i = 0; i < 4; i++) begin
        shape = {random_bits(10), random_bits(90), random_bits(40)};
        run_chunk($urandom_range(400, 1), $urandom_range(11, 3), 1, 0, shape, 1'b1, chunk);
      end
      wait_idle(8000);
    end

    // a final group that takes the rest of a dense head and the whole final
    // beat issues at once, whichever rows of the two beats hold the survivors
    sel_gap = 0;
    same_latency(pairs, "head and final beat in one group");

    // the same with fewer than eight values in that group, so the last beat
    // does not queue behind a full one and shows any extra group
    same_latency(short_pairs, "head and final beat in one short group");

    // dense chunk boundary with the next start pending. Each dense beat may
    // wait only for the two groups of the beat before it.
    sel_gap = 0;
    for (int k = 0; k < 2; k++) begin
      shape = {16'hFFFF};
      run_chunk(4096, 11, 1, 0, shape, 1'b1, first_chunk);
      make_chunk(160, 11, 1, 0, shape, bitmap, words);
      uniform_widths(words.size(), 11, widths);
      submit(160, bitmap, words, widths, 1'b1, 1'b1, chunk);
      start(160);
      wait_idle(8000);
      $display("dense chunk boundary: worst latency %0d before it, %0d after it",
               chunk_worst_latency[first_chunk], chunk_worst_latency[chunk]);
      if (chunk_worst_latency[first_chunk] > DENSE_LATENCY ||
          chunk_worst_latency[chunk] > DENSE_LATENCY) begin
        fail($sformatf("dense beats across a chunk boundary: latency %0d and %0d, worst case %0d",
                       chunk_worst_latency[first_chunk], chunk_worst_latency[chunk],
                       DENSE_LATENCY));
      end
    end

    dense_chain(12, 0);
    dense_chain(12, 4);

    $display("worst latency over the run: %0d cycles", worst_latency);
    check_counters("latency");
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    power_on();
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "widths": test_widths();
      "conflicts": test_conflicts();
      "backpressure": test_backpressure();
      "dictionary": test_dictionary();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

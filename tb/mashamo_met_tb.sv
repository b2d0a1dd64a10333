// Mashamo-MET top-level testbench

module mashamo_met_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_STATUS = 'h002;
  localparam int REG_FLAGS = 'h003;
  localparam int REG_IRQ_EN = 'h004;
  localparam int REG_CH_ENABLE = 'h005;
  localparam int REG_EPOCH = 'h006;
  localparam int REG_MARK_SPACING = 'h007;
  localparam int REG_MARK_TIMEOUT = 'h008;
  localparam int REG_MEM_RDATA = 'h009;
  localparam int REG_XBAR_LATENCY = 'h010;
  localparam int REG_EPOCH_LATENCY_MIN = 'h011;
  localparam int REG_EPOCH_LATENCY_MAX = 'h012;
  localparam int REG_FIT_CYCLES = 'h013;
  localparam int REG_MONITOR_CLEAR = 'h014;

  localparam logic [31:0] CHIP_ID = 32'h4D455431;

  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_CORE_RST = 32'h2;
  localparam logic [31:0] CTRL_SMP_RST = 32'h4;
  localparam logic [31:0] CTRL_FIT_EN = 32'h8;

  localparam logic [31:0] STATUS_MEM_BUSY = 32'h1;
  localparam logic [31:0] STATUS_EST_BUSY = 32'h2;
  localparam logic [31:0] STATUS_DUMP_BUSY = 32'h4;
  localparam logic [31:0] STATUS_REC_BUSY = 32'h8;

  localparam logic [31:0] FLAG_OVERFLOW = 32'h01;
  localparam logic [31:0] FLAG_UNDERFLOW = 32'h02;
  localparam logic [31:0] FLAG_MARK_EARLY = 32'h04;
  localparam logic [31:0] FLAG_MARK_MISSING = 32'h08;
  localparam logic [31:0] FLAG_RECORD_DONE = 32'h10;
  localparam logic [31:0] FLAG_MEM_LATE = 32'h20;
  localparam logic [31:0] FLAG_MEM_OVERRUN = 32'h40;

  localparam logic [7:0] HDR_FIRST = 8'h01;
  localparam logic [7:0] HDR_EARLY = 8'h02;
  localparam logic [7:0] HDR_MISSING = 8'h04;
  localparam logic [7:0] HDR_OVERFLOW = 8'h08;
  localparam logic [7:0] HDR_UNDERFLOW = 8'h10;
  localparam logic [7:0] HDR_FIT_LATE = 8'h20;

  // First record byte against the smp_clk edge that takes the mark, in core periods
  localparam real LATENCY_PIN_MIN = 24004.0;
  real LATENCY_PIN_MAX = 24011.0;
  localparam int RECORD_DELAY = 24000;
  localparam int HOST_WAIT_MAX = 16650;
  localparam int EST_BUSY_MAX = 16550;
  // Planned budgets: the plan's 4,762 cycles, the score dividers' tail of at most 200 cycles a fit and
  // the other ray's 33 cycles in each of 12 ray steps; the largest held to the limit
  localparam int FIT_BUDGET_LARGEST = 5500;
  localparam int FIT_BUDGET_PLANNED = 5358;
  localparam int FIT_LIMIT = 5500;

  // Exact fit length: fixed part, each ray step, and each searched candidate
  localparam int FIT_FIXED = 152;
  localparam int FIT_RAY_STEP = 229;
  localparam int FIT_CANDIDATE = 6;

  // Window clamps
  localparam int LARGEST_W1_LOS = 96;
  localparam int LARGEST_W1_REFL = 96;

  // Short epochs in samples: a record ends well before the next mark
  localparam int SHORT_EPOCH = 8200;
  localparam int SHORT_SPACING = 20000;
  localparam int LONG_TIMEOUT = 1048575;

  // Pins
  logic [11:0] smp_data = 12'h000;
  logic        clk_smp = 1'b0;
  logic        smp_mark = 1'b0;
  logic [7:0]  rec_data;
  logic        rec_parity;
  logic        rec_valid;
  logic        clk_rec;
  logic        rec_epoch_irq;
  logic        clk_spi = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  mashamo_met dut (
    .smp_data(smp_data),
    .clk_smp(clk_smp),
    .smp_mark(smp_mark),
    .rec_data(rec_data),
    .rec_parity(rec_parity),
    .rec_valid(rec_valid),
    .clk_rec(clk_rec),
    .rec_epoch_irq(rec_epoch_irq),
    .clk_spi(clk_spi),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // ---------------------------------------------------------------------------
  // Run settings, messages and the random source
  // ---------------------------------------------------------------------------

  string test_name = "";
  string test_list [$];
  int unsigned seed = 1;
  real period_ns = 7.405;
  real ppm = 0.0;
  real core_period = 7.405;
  real smp_period = 22.215;
  real smp_phase = 0.0;
  real watchdog_ns = 20.0e6;
  int num_sat = 0;
  int errors = 0;
  logic [63:0] rng = 64'h9E3779B97F4A7C15;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string what);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    errors++;
  endfunction

  always @(errors) begin
    if (errors >= 12) begin
      $display("Stopping after %0d failures", errors);
      finish_run();
    end
  end

  function automatic void note(string what);
    $display("[%10.3f us] %s", $realtime / 1000.0, what);
  endfunction

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic logic [11:0] hash12(int index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1 ^ 32'(seed) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[23:12];
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic smp_stop = 1'b0;

  // Schedule every edge from time zero so that rounding never accumulates
  task automatic run_core_clock();
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  endtask

  // A stopped sample clock skips its rising edges and keeps its phase
  task automatic run_smp_clock();
    longint edges;
    edges = 0;
    forever begin
      #(smp_phase + real'(edges) * smp_period / 2.0 - $realtime);
      if (edges % 2 == 0) begin
        if (!smp_stop) clk_smp = 1'b1;
      end else begin
        clk_smp = 1'b0;
      end
      edges++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample source and time marks
  // ---------------------------------------------------------------------------

  // Sources: 0 zeros, 1 pseudo-random, 2 case file, 3 constant
  int smp_source = 0;
  logic [11:0] smp_const = 12'h000;
  int smp_sampled = -1;
  real smp_last_edge = 0.0;
  logic [11:0] samples_mem [0:262143];
  int file_base = 0;
  int file_count = 0;

  int sched_start [0:8191];
  int sched_len [0:8191];
  int sched_count = 0;
  int sched_first = 0;
  logic mark_previous = 1'b0;
  event sample_taken;
  real mark_time_of [int];
  real mark_edges [$];

  function automatic logic [11:0] sample_value(int index);
    case (smp_source)
      1: return hash12(index);
      2: begin
        if (index >= file_base && index - file_base < file_count) return samples_mem[index - file_base];
        return 12'h000;
      end
      3: return smp_const;
      default: return 12'h000;
    endcase
  endfunction

  function automatic logic mark_value(int index);
    while (sched_first < sched_count && sched_start[sched_first] + sched_len[sched_first] <= index) begin
      sched_first++;
    end
    for (int k = sched_first; k < sched_count; k++) begin
      if (index >= sched_start[k] && index < sched_start[k] + sched_len[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drive each sample 2 ns after the edge that takes the previous one
  always @(posedge clk_smp) begin
    smp_sampled++;
    smp_last_edge = $realtime;
    if (smp_mark && !mark_previous) begin
      mark_time_of[smp_sampled] = $realtime;
      mark_edges.push_back($realtime);
    end
    mark_previous = smp_mark;
    -> sample_taken;
    #2.0;
    smp_data = sample_value(smp_sampled + 1);
    smp_mark = mark_value(smp_sampled + 1);
  end

  function automatic void schedule_mark(int index, int length);
    if (index <= smp_sampled + 1) begin
      fail($sformatf("test sequence: mark at sample %0d scheduled after it was driven", index));
      return;
    end
    if (sched_count > 0 && index < sched_start[sched_count - 1]) begin
      fail("test sequence: marks must be scheduled in order");
      return;
    end
    if (sched_count >= 8192) begin
      fail("test sequence: mark table full");
      return;
    end
    sched_start[sched_count] = index;
    sched_len[sched_count] = length;
    sched_count++;
  endfunction

  function automatic real edge_time(int index);
    return smp_last_edge + real'(index - smp_sampled) * smp_period;
  endfunction

  // Waits use shared events: each distinct wait condition would be one more
  // trigger that the simulator evaluates in every time step
  task automatic wait_sample(int index);
    while (smp_sampled < index) @(sample_taken);
  endtask

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Record bus monitor and pin rules
  // ---------------------------------------------------------------------------

  logic pin_checks = 1'b0;
  logic change_pending = 1'b0;
  real change_first = 0.0;
  real change_last = 0.0;
  real rec_fall_time = 0.0;
  real valid_rise_time = 0.0;
  logic in_record = 1'b0;
  logic [7:0] rx_bytes [0:262143];
  int rx_offset [0:4095];
  int rx_length [0:4095];
  real rx_time [0:4095];
  real rx_last_time [0:4095];
  int rx_count = 0;
  int rx_taken = 0;
  int rx_fill = 0;
  int irq_rises = 0;
  real irq_rise_time = 0.0;

  always @(rec_data or rec_parity or rec_valid) begin
    if (pin_checks) begin
      if (!change_pending) change_first = $realtime;
      change_last = $realtime;
      change_pending = 1'b1;
    end
  end

  always @(negedge clk_rec) rec_fall_time = $realtime;

  always @(posedge rec_valid) valid_rise_time = $realtime;

  always @(posedge rec_epoch_irq) begin
    if (pin_checks) begin
      irq_rises++;
      irq_rise_time = $realtime;
    end
  end

  // Every change of the record bus lies on a falling edge of clk_rec
  always @(posedge clk_rec) begin
    if (pin_checks && change_pending) begin
      if (change_first != rec_fall_time || change_last != rec_fall_time) begin
        fail($sformatf("record bus changed at %0.3f ns, not on the clk_rec falling edge at %0.3f ns",
                       (change_first != rec_fall_time) ? change_first : change_last, rec_fall_time));
      end
    end
    change_pending = 1'b0;
    if (pin_checks) begin
      if (rec_parity !== ^rec_data) begin
        fail($sformatf("rec_parity %b against data 0x%02x", rec_parity, rec_data));
      end
      if (rec_valid === 1'b1) begin
        if (!in_record) begin
          in_record = 1'b1;
          if (rx_count >= 4096) begin
            fail("record store full");
          end else begin
            rx_offset[rx_count] = rx_fill;
            rx_length[rx_count] = 0;
            rx_time[rx_count] = valid_rise_time;
          end
        end
        if (rx_count < 4096 && rx_fill < 262144) begin
          rx_bytes[rx_fill] = rec_data;
          rx_fill++;
          rx_length[rx_count]++;
          rx_last_time[rx_count] = rec_fall_time;
        end
      end else begin
        if (rec_data !== 8'h00 || rec_parity !== 1'b0 || rec_valid !== 1'b0) begin
          fail($sformatf("record bus not idle between records (valid %b data 0x%02x parity %b)",
                         rec_valid, rec_data, rec_parity));
        end
        if (in_record) begin
          in_record = 1'b0;
          check_record_timing(rx_count);
          rx_count++;
        end
      end
    end
  end

  // Every record follows a mark by the pin latency window
  function automatic void check_record_timing(int index);
    real delta;
    logic found;
    found = 1'b0;
    for (int k = mark_edges.size() - 1; k >= 0 && !found; k--) begin
      delta = (rx_time[index] - mark_edges[k]) / core_period;
      if (delta >= LATENCY_PIN_MIN - 0.001 && delta <= LATENCY_PIN_MAX + 0.001) found = 1'b1;
      if (delta > LATENCY_PIN_MAX + 10.0) break;
    end
    if (!found) begin
      fail($sformatf("record %0d starts at %0.3f ns with no smp_mark edge %0.0f to %0.0f core periods before it",
                     index, rx_time[index], LATENCY_PIN_MIN, LATENCY_PIN_MAX));
    end
    note($sformatf("record %0d received, %0d bytes, epoch %0d", index, rx_length[index],
                   (rx_length[index] >= 4) ? {rx_bytes[rx_offset[index] + 3], rx_bytes[rx_offset[index] + 2]} : 0));
  endfunction

  // Outputs are judged only once a reset has acted, and never in test mode,
  // where the layout netlist puts the scan chain ends on rec_data
  always @(negedge rst_n) begin
    pin_checks = 1'b0;
    in_record = 1'b0;
  end

  always @(posedge rst_n) begin
    #20.0;
    if (rst_n && !test_mode) begin
      change_pending = 1'b0;
      pin_checks = 1'b1;
    end
  end

  // spi_miso is 0 outside read data
  always @(posedge clk_core) begin
    if (pin_checks && spi_cs_n && spi_miso !== 1'b0) fail("spi_miso not 0 while spi_cs_n is high");
  end

  // ---------------------------------------------------------------------------
  // SPI host, mode 0 at 10 MHz
  // ---------------------------------------------------------------------------

  localparam real SPI_HALF = 50.0;
  logic [7:0] spi_tx [0:4095];
  logic [7:0] spi_rx [0:4095];
  real spi_cs_rise = -1000.0;
  real spi_gap = 100.0;
  real spi_ready = 0.0;
  logic [31:0] burst [0:4095];

  function automatic real frame_length(int bits);
    return SPI_HALF + real'(bits - 1) * 2.0 * SPI_HALF;
  endfunction

  // Frames, the record model and the record checks each run in one server
  // process, and the tasks that tests call only hand over a request. Called
  // directly, their bodies would be copied into every call site of the C++ model.
  int spi_request = 0;
  event spi_go;
  event spi_done;
  int spi_served = 0;
  int spi_bytes = 0;
  real spi_start = -1.0;

  task automatic spi_frame(int bytes, real start);
    spi_bytes = bytes;
    spi_start = start;
    spi_request++;
    -> spi_go;
    while (spi_served != spi_request) @(spi_done);
  endtask

  initial begin : spi_server
    forever begin
      while (spi_request == spi_served) @(spi_go);
      spi_frame_run(spi_bytes, spi_start);
      spi_served++;
      -> spi_done;
    end
  end

  // Run one frame from a given start, or as soon as allowed when start is negative
  task automatic spi_frame_run(int bytes, real start);
    logic bit_in;
    logic is_read;
    real earliest;
    earliest = spi_cs_rise + spi_gap;
    if (spi_ready > earliest) earliest = spi_ready;
    if (start < 0.0) begin
      start = (earliest > $realtime) ? earliest : $realtime;
    end else if (start < $realtime || start < spi_cs_rise + 50.0) begin
      fail($sformatf("test sequence: SPI frame due at %0.3f ns cannot start in time", start));
      start = (earliest > $realtime) ? earliest : $realtime;
    end
    wait_until(start);
    is_read = (spi_tx[0] == 8'h03 || spi_tx[0] == 8'h13);
    spi_cs_n = 1'b0;
    for (int i = 0; i < bytes * 8; i++) begin
      spi_mosi = spi_tx[i / 8][7 - i % 8];
      #(SPI_HALF);
      clk_spi = 1'b1;
      bit_in = spi_miso;
      spi_rx[i / 8][7 - i % 8] = bit_in;
      if (pin_checks && bit_in !== 1'b0 && !(is_read && i >= 32 && i < 64)) begin
        fail($sformatf("spi_miso is %b outside read data (command 0x%02x, bit %0d)", bit_in, spi_tx[0], i));
      end
      #(SPI_HALF);
      clk_spi = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  function automatic void set_header(logic [7:0] command, int address);
    spi_tx[0] = command;
    spi_tx[1] = address[15:8];
    spi_tx[2] = address[7:0];
  endfunction

  function automatic void set_word(int index, logic [31:0] data);
    spi_tx[index] = data[31:24];
    spi_tx[index + 1] = data[23:16];
    spi_tx[index + 2] = data[15:8];
    spi_tx[index + 3] = data[7:0];
  endfunction

  function automatic logic [31:0] rx_word(int index);
    return {spi_rx[index], spi_rx[index + 1], spi_rx[index + 2], spi_rx[index + 3]};
  endfunction

  // Register and memory accesses, served by one process
  localparam int HOST_REG_WRITE = 0;
  localparam int HOST_REG_READ = 1;
  localparam int HOST_REG_BURST = 2;
  localparam int HOST_MEM_WRITE = 3;
  localparam int HOST_MEM_READ = 4;
  localparam int HOST_MEM_BURST = 5;
  localparam int HOST_REG_EXPECT = 6;
  localparam int HOST_MEM_EXPECT = 7;

  int host_request = 0;
  event host_go;
  event host_done;
  int host_served = 0;
  int host_op = 0;
  int host_address = 0;
  logic [31:0] host_data = 32'h0;
  logic [31:0] host_mask = 32'h0;
  real host_time = -1.0;
  string host_what = "";
  logic [31:0] host_result = 32'h0;

  task automatic host_call(int op, int address, logic [31:0] data, logic [31:0] mask, real at_time, string what,
                           output logic [31:0] result);
    host_op = op;
    host_address = address;
    host_data = data;
    host_mask = mask;
    host_time = at_time;
    host_what = what;
    host_request++;
    -> host_go;
    while (host_served != host_request) @(host_done);
    result = host_result;
  endtask

  initial begin : host_server
    forever begin
      while (host_request == host_served) @(host_go);
      host_run();
      host_served++;
      -> host_done;
    end
  end

  // A timed write ends with its last data bit at host_time; a timed read has
  // its last address bit there
  task automatic host_run();
    logic [7:0] command;
    int bytes;
    real start;
    case (host_op)
      HOST_REG_WRITE, HOST_REG_BURST: command = 8'h02;
      HOST_REG_READ, HOST_REG_EXPECT: command = 8'h03;
      HOST_MEM_WRITE, HOST_MEM_BURST: command = 8'h12;
      default: command = 8'h13;
    endcase
    set_header(command, host_address);
    if (host_op == HOST_REG_BURST || host_op == HOST_MEM_BURST) begin
      for (int i = 0; i < int'(host_data); i++) set_word(3 + 4 * i, burst[i]);
      bytes = 3 + 4 * int'(host_data);
    end else if (command == 8'h02 || command == 8'h12) begin
      set_word(3, host_data);
      bytes = 7;
    end else begin
      for (int i = 3; i < 8; i++) spi_tx[i] = 8'h00;
      bytes = 8;
    end
    start = -1.0;
    if (host_time >= 0.0) start = host_time - frame_length((bytes == 7) ? 56 : 24);
    spi_frame_run(bytes, start);
    host_result = rx_word(4);
    if ((host_op == HOST_REG_EXPECT || host_op == HOST_MEM_EXPECT)
        && (host_result & host_mask) !== (host_data & host_mask)) begin
      fail($sformatf("%s: %s 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", host_what,
                     (host_op == HOST_REG_EXPECT) ? "register" : "memory", host_address, host_result, host_data,
                     host_mask));
    end
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] unused;
    host_call(HOST_REG_WRITE, address, data, 32'h0, -1.0, "", unused);
  endtask

  // Time the frame so that its last data bit is taken at last_bit
  task automatic reg_write_at(int address, logic [31:0] data, real last_bit);
    logic [31:0] unused;
    host_call(HOST_REG_WRITE, address, data, 32'h0, last_bit, "", unused);
  endtask

  task automatic reg_write_burst(int address, int words);
    logic [31:0] unused;
    host_call(HOST_REG_BURST, address, 32'(words), 32'h0, -1.0, "", unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    host_call(HOST_REG_READ, address, 32'h0, 32'h0, -1.0, "", data);
  endtask

  task automatic mem_write(int address, logic [31:0] data);
    logic [31:0] unused;
    host_call(HOST_MEM_WRITE, address, data, 32'h0, -1.0, "", unused);
  endtask

  task automatic mem_write_at(int address, logic [31:0] data, real last_bit);
    logic [31:0] unused;
    host_call(HOST_MEM_WRITE, address, data, 32'h0, last_bit, "", unused);
  endtask

  task automatic mem_read(int address, output logic [31:0] data);
    host_call(HOST_MEM_READ, address, 32'h0, 32'h0, -1.0, "", data);
  endtask

  // Time the frame so that its last address bit is taken at last_address_bit
  task automatic mem_read_at(int address, real last_address_bit, output logic [31:0] data);
    host_call(HOST_MEM_READ, address, 32'h0, 32'h0, last_address_bit, "", data);
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] unused;
    host_call(HOST_REG_EXPECT, address, expected, mask, -1.0, what, unused);
  endtask

  task automatic mem_expect(int address, logic [31:0] expected, string what);
    logic [31:0] unused;
    host_call(HOST_MEM_EXPECT, address, expected, 32'hFFFFFFFF, -1.0, what, unused);
  endtask

  function automatic logic [31:0] ref_word(logic [15:0] data);
    return {{16{data[15]}}, data};
  endfunction

  // Poll CTRL until_time the reset bits clear
  task automatic wait_ctrl_clear(logic [31:0] bits, string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_CTRL, value);
      tries++;
    end while ((value & bits) != 0 && tries < 20);
    if ((value & bits) != 0) fail($sformatf("%s: CTRL bits 0x%0x still set", what, value & bits));
  endtask

  // ---------------------------------------------------------------------------
  // Expected records: channel settings, phases and the fit outcome when no
  // candidate can score (every reference read outside the table or a zero shape)
  // ---------------------------------------------------------------------------

  logic [31:0] cfg_car_rate [0:2][0:2];
  logic [31:0] cfg_code_rate [0:2][0:2];
  logic [31:0] cfg_frac_start [0:2][0:2];
  logic [13:0] cfg_count_start [0:2][0:2];
  logic [13:0] cfg_code_len [0:2][0:2];
  logic [1:0] cfg_sign_mode [0:2][0:2];
  logic [7:0] cfg_offset [0:2][0:2][0:7];
  logic [7:0] cfg_los_start [0:2];
  logic [7:0] cfg_w1_los [0:2];
  logic [7:0] cfg_refl_start [0:2];
  logic [7:0] cfg_w1_refl [0:2];
  logic [7:0] cfg_wn [0:2];
  logic [1:0] cfg_refl_count [0:2];
  logic cfg_zero_shape [0:2];
  logic [2:0] cfg_enable = 3'b000;

  logic [31:0] act_car_rate [0:2][0:2];
  logic [31:0] act_code_rate [0:2][0:2];
  logic [31:0] act_frac_start [0:2][0:2];
  logic [13:0] act_count_start [0:2][0:2];
  logic [13:0] act_code_len [0:2][0:2];
  logic [1:0] act_sign_mode [0:2][0:2];
  logic [7:0] act_los_start [0:2];
  logic [7:0] act_wn [0:2];
  logic [7:0] act_refl_start [0:2];
  logic [1:0] act_refl_count [0:2];
  logic act_zero_shape [0:2];
  logic [2:0] act_enable = 3'b000;

  int chip_count [0:2][0:2];
  logic [31:0] chip_frac [0:2][0:2];
  longint carrier [0:2][0:2];
  int channel_mark [0:2];

  // Loop bounds in variables keep the record model from being unrolled at each call
  int channels_max = 3;
  int bands_max = 3;
  int taps_max = 8;
  int zeros_max = 12;

  int model_epoch = -1;
  int settings_epoch = 0;
  logic model_pending = 1'b0;
  logic model_first = 1'b1;
  logic model_restart = 1'b1;
  logic [7:0] model_flags = 8'h00;
  logic [7:0] model_flags_free = 8'h00;
  logic model_skip_blocks = 1'b0;
  int model_lost = 0;
  logic [31:0] ctrl_fit = 32'h0;

  logic [7:0] exp_bytes [0:262143];
  int exp_offset [0:4095];
  int exp_length [0:4095];
  int exp_mark [0:4095];
  logic [7:0] exp_flags_free [0:4095];
  logic exp_skip_blocks [0:4095];
  int exp_count = 0;
  int exp_checked = 0;
  int exp_fill = 0;

  function automatic logic [2:0] sat_mask();
    return 3'((1 << num_sat) - 1);
  endfunction

  function automatic int band_scale(int band);
    return (band == 2) ? 10 : 1;
  endfunction

  function automatic int window_used(logic [7:0] value, int largest);
    int w;
    w = int'(value) & ~3;
    if (w < 4) w = 4;
    if (w > largest) w = largest;
    return w;
  endfunction

  // Cycles of one channel's fit as FIT_CYCLES counts them. A skipped
  // reflection takes no cycles, so REFL_COUNT sets the number of ray steps.
  function automatic int fit_cycles_of(logic [31:0] win_los, logic [31:0] win_refl, logic [31:0] win_track);
    int reflections;
    int line_of_sight;
    int reflection;
    int track;
    reflections = (win_track[9:8] == 2'd3) ? 2 : int'(win_track[9:8]);
    line_of_sight = window_used(win_los[23:16], LARGEST_W1_LOS);
    reflection = window_used(win_refl[23:16], LARGEST_W1_REFL);
    track = window_used(win_track[7:0], 16);
    return FIT_FIXED + 4 * (1 + reflections) * FIT_RAY_STEP
           + FIT_CANDIDATE * (line_of_sight + 3 * track + reflections * (reflection + 3 * track));
  endfunction

  // Longest fit among the channels that fit, from their set-up windows
  function automatic int fit_cycles_longest(logic [2:0] channels);
    int longest;
    int cycles;
    longest = 0;
    for (int channel = 0; channel < num_sat; channel++) begin
      if (channels[channel]) begin
        cycles = fit_cycles_of({8'b0, cfg_w1_los[channel], 16'b0}, {8'b0, cfg_w1_refl[channel], 16'b0},
                               {22'b0, cfg_refl_count[channel], cfg_wn[channel]});
        if (cycles > longest) longest = cycles;
      end
    end
    return longest;
  endfunction

  // Delays of a fit in which every score is 0, so that each search ends on its lowest candidate.
  // The line of sight falls by WN/2 in iteration 2 and, with the low edge's shift, by WN in
  // iterations 3 and 4.
  function automatic int los_result(int channel);
    int wn;
    wn = window_used(act_wn[channel], 16);
    return int'(signed'(act_los_start[channel])) - 5 * (wn / 2);
  endfunction

  // The centre move m equals the line of sight's fall, which cancels the window's offset of
  // -WN/2 + s in every tracking iteration, so a reflection keeps its first result.
  function automatic int refl_result(int channel, int ray);
    int count;
    count = (act_refl_count[channel] == 2'd3) ? 2 : int'(act_refl_count[channel]);
    if (ray > count) return 0;
    return (act_refl_start[channel] < 8'd1) ? 1 : int'(act_refl_start[channel]);
  endfunction

  function automatic logic [31:0] code_field(int channel, int band, int count, logic [31:0] fraction);
    logic [15:0] prompt;
    logic [31:0] value;
    prompt = 16'(count - 2);
    value = {prompt, fraction[31:16]};
    return value - 32'(1024 * band_scale(band) * los_result(channel));
  endfunction

  // Advance a channel's phases over the samples of one epoch
  function automatic void advance_channel(int channel, int samples);
    longint unsigned total;
    longint chips;
    for (int band = 0; band < bands_max; band++) begin
      total = longint'(chip_frac[channel][band]) + longint'(samples) * longint'(act_code_rate[channel][band]);
      chips = longint'(total >> 32);
      chip_frac[channel][band] = total[31:0];
      chip_count[channel][band] = int'((longint'(chip_count[channel][band]) + chips)
                                       % (longint'(act_code_len[channel][band]) + 1));
      carrier[channel][band] = carrier[channel][band]
                               + longint'(samples) * longint'(signed'(act_car_rate[channel][band]));
    end
  endfunction

  function automatic void start_channel(int channel, int mark);
    for (int band = 0; band < bands_max; band++) begin
      chip_count[channel][band] = int'(act_count_start[channel][band]);
      chip_frac[channel][band] = act_frac_start[channel][band];
      carrier[channel][band] = 0;
    end
    channel_mark[channel] = mark;
  endfunction

  function automatic void put_expected(logic [7:0] value);
    exp_bytes[exp_fill] = value;
    exp_fill++;
  endfunction

  function automatic void put_expected16(int value);
    put_expected(8'(value));
    put_expected(8'(value >> 8));
  endfunction

  function automatic void put_expected32(logic [31:0] value);
    put_expected(value[7:0]);
    put_expected(value[15:8]);
    put_expected(value[23:16]);
    put_expected(value[31:24]);
  endfunction

  function automatic void build_record(int mark, logic [2:0] ending);
    logic [7:0] signs;
    logic [31:0] carrier_value;
    exp_offset[exp_count] = exp_fill;
    exp_mark[exp_count] = mark;
    exp_flags_free[exp_count] = model_flags_free;
    exp_skip_blocks[exp_count] = model_skip_blocks;
    put_expected(8'hA5);
    put_expected(model_flags | (model_first ? HDR_FIRST : 8'h00));
    put_expected16(model_epoch);
    put_expected16(settings_epoch);
    put_expected({5'b0, ending});
    put_expected(8'(num_sat));
    for (int channel = 0; channel < channels_max; channel++) begin
      if (ending[channel]) begin
        signs = 8'h00;
        for (int band = 0; band < bands_max; band++) begin
          if (act_sign_mode[channel][band] == 2'd1) signs[band] = 1'b1;
        end
        put_expected(8'(channel));
        put_expected(signs);
        for (int band = 0; band < bands_max; band++) begin
          put_expected32(code_field(channel, band, chip_count[channel][band], chip_frac[channel][band]));
          carrier_value = 32'(carrier[channel][band] >>> 16);
          put_expected32(carrier_value);
          put_expected16(los_result(channel));
          for (int i = 0; i < zeros_max; i++) put_expected(8'h00);
        end
        put_expected16(refl_result(channel, 1));
        put_expected16(refl_result(channel, 2));
      end
    end
    exp_length[exp_count] = exp_fill - exp_offset[exp_count];
    exp_count++;
    model_first = 1'b0;
  endfunction

  function automatic void copy_settings();
    for (int channel = 0; channel < channels_max; channel++) begin
      for (int band = 0; band < bands_max; band++) begin
        act_car_rate[channel][band] = cfg_car_rate[channel][band];
        act_code_rate[channel][band] = cfg_code_rate[channel][band];
        act_frac_start[channel][band] = cfg_frac_start[channel][band];
        act_count_start[channel][band] = cfg_count_start[channel][band];
        act_code_len[channel][band] = cfg_code_len[channel][band];
        act_sign_mode[channel][band] = cfg_sign_mode[channel][band];
      end
      act_los_start[channel] = cfg_los_start[channel];
      act_wn[channel] = cfg_wn[channel];
      act_refl_start[channel] = cfg_refl_start[channel];
      act_refl_count[channel] = cfg_refl_count[channel];
      act_zero_shape[channel] = cfg_zero_shape[channel];
    end
    act_enable = cfg_enable & sat_mask();
  endfunction

  int model_request = 0;
  event model_go;
  event model_done;
  int model_served = 0;
  int model_arg_mark = 0;
  logic model_arg_commit = 1'b0;

  task automatic model_mark(int mark, logic commit_lands);
    model_arg_mark = mark;
    model_arg_commit = commit_lands;
    model_request++;
    -> model_go;
    while (model_served != model_request) @(model_done);
  endtask

  initial begin : model_server
    forever begin
      while (model_request == model_served) @(model_go);
      model_mark_run(model_arg_mark, model_arg_commit);
      model_served++;
      -> model_done;
    end
  end

  // An accepted mark at sample index mark ends one epoch and starts the next
  function automatic void model_mark_run(int mark, logic commit_lands);
    logic [2:0] ending;
    ending = act_enable;
    if (model_restart) begin
      model_epoch = 0;
    end else begin
      for (int channel = 0; channel < channels_max; channel++) begin
        if (ending[channel]) advance_channel(channel, mark - channel_mark[channel] - model_lost);
      end
      build_record(mark, ending);
      model_epoch++;
    end
    if (model_pending && commit_lands) begin
      copy_settings();
      settings_epoch = model_epoch;
      model_pending = 1'b0;
    end
    for (int channel = 0; channel < channels_max; channel++) begin
      if (act_enable[channel] && (!ending[channel] || model_restart)) start_channel(channel, mark);
      else channel_mark[channel] = mark;
    end
    model_restart = 1'b0;
    model_flags = 8'h00;
    model_flags_free = 8'h00;
    model_skip_blocks = 1'b0;
    model_lost = 0;
  endfunction

  function automatic void model_commit();
    model_pending = 1'b1;
  endfunction

  // rst_n clears every setting; the core reset keeps registers and pending settings
  function automatic void model_reset_all();
    for (int channel = 0; channel < channels_max; channel++) begin
      for (int band = 0; band < bands_max; band++) begin
        cfg_car_rate[channel][band] = 0;
        cfg_code_rate[channel][band] = 0;
        cfg_frac_start[channel][band] = 0;
        cfg_count_start[channel][band] = 0;
        cfg_code_len[channel][band] = 0;
        cfg_sign_mode[channel][band] = 0;
        for (int tap = 0; tap < taps_max; tap++) cfg_offset[channel][band][tap] = 0;
      end
      cfg_los_start[channel] = 0;
      cfg_w1_los[channel] = 0;
      cfg_refl_start[channel] = 0;
      cfg_w1_refl[channel] = 0;
      cfg_wn[channel] = 0;
      cfg_refl_count[channel] = 0;
      cfg_zero_shape[channel] = 0;
    end
    cfg_enable = 3'b000;
    copy_settings();
    settings_epoch = 0;
    model_pending = 1'b0;
    model_first = 1'b1;
    model_restart = 1'b1;
    model_flags = 8'h00;
    model_flags_free = 8'h00;
    model_lost = 0;
    ctrl_fit = 32'h0;
  endfunction

  function automatic void model_reset_core();
    model_first = 1'b1;
    model_restart = 1'b1;
    model_flags = 8'h00;
    model_flags_free = 8'h00;
    model_lost = 0;
  endfunction

  // Drop the record of an epoch whose mark has passed but whose record was aborted
  function automatic void model_drop_last();
    if (exp_count > exp_checked) begin
      exp_count--;
      exp_fill = exp_offset[exp_count];
    end else begin
      fail("test sequence: no queued record to drop");
    end
  endfunction

  // Samples lost in the running epoch: find them from the code phase of the first block
  function automatic int find_lost(int mark, int record, int low, int high);
    int channel;
    int offset;
    logic [31:0] got;
    longint unsigned total;
    longint chips;
    int count;
    logic [31:0] fraction;
    channel = -1;
    for (int c = 2; c >= 0; c--) if (act_enable[c]) channel = c;
    if (channel < 0 || rx_length[record] < 80) return -1;
    offset = rx_offset[record] + 8 + 2;
    got = {rx_bytes[offset + 3], rx_bytes[offset + 2], rx_bytes[offset + 1], rx_bytes[offset]};
    for (int lost = low; lost <= high; lost++) begin
      total = longint'(chip_frac[channel][0])
              + longint'(mark - channel_mark[channel] - lost) * longint'(act_code_rate[channel][0]);
      chips = longint'(total >> 32);
      fraction = total[31:0];
      count = int'((longint'(chip_count[channel][0]) + chips) % (longint'(act_code_len[channel][0]) + 1));
      if (code_field(channel, 0, count, fraction) == got) return lost;
    end
    return -1;
  endfunction

  // Wait for the next received record, up to a deadline
  task automatic wait_record(real deadline, output int index);
    while (rx_taken >= rx_count && $realtime < deadline) @(posedge clk_core);
    if (rx_taken < rx_count) begin
      index = rx_taken;
      rx_taken++;
    end else begin
      index = -1;
    end
  endtask

  function automatic real record_deadline(int mark, int bytes);
    return edge_time(mark) + (LATENCY_PIN_MAX + 2.0 * real'(bytes) + 8.0) * core_period;
  endfunction

  function automatic void compare_record(int expected, int received);
    int e;
    int r;
    int length;
    real delta;
    int shown;
    e = exp_offset[expected];
    r = rx_offset[received];
    length = exp_length[expected];
    if (rx_length[received] != length) begin
      fail($sformatf("record of epoch %0d has %0d bytes, expected %0d", {exp_bytes[e + 3], exp_bytes[e + 2]},
                     rx_length[received], length));
      if (rx_length[received] < length) length = rx_length[received];
    end
    if (exp_skip_blocks[expected] && length > 8) length = 8;
    shown = 0;
    for (int i = 0; i < length; i++) begin
      logic [7:0] free;
      free = (i == 1) ? exp_flags_free[expected] : 8'h00;
      if (((rx_bytes[r + i] ^ exp_bytes[e + i]) & ~free) != 8'h00) begin
        if (shown < 6) begin
          fail($sformatf("record of epoch %0d byte %0d is 0x%02x, expected 0x%02x",
                         {exp_bytes[e + 3], exp_bytes[e + 2]}, i, rx_bytes[r + i], exp_bytes[e + i]));
        end
        shown++;
      end
    end
    if (mark_time_of.exists(exp_mark[expected])) begin
      delta = (rx_time[received] - mark_time_of[exp_mark[expected]]) / core_period;
      if (delta < LATENCY_PIN_MIN - 0.001 || delta > LATENCY_PIN_MAX + 0.001) begin
        fail($sformatf("record of epoch %0d starts %0.2f core periods after its mark", {exp_bytes[e + 3], exp_bytes[e + 2]},
                       delta));
      end
    end else begin
      fail($sformatf("no smp_mark edge was seen at sample %0d", exp_mark[expected]));
    end
  endfunction

  int check_request = 0;
  event check_go;
  event check_done;
  int check_served = 0;

  task automatic check_records();
    check_request++;
    -> check_go;
    while (check_served != check_request) @(check_done);
  endtask

  initial begin : check_server
    forever begin
      while (check_request == check_served) @(check_go);
      check_records_run();
      check_served++;
      -> check_done;
    end
  end

  // Check every queued record that is due
  task automatic check_records_run();
    int index;
    while (exp_checked < exp_count) begin
      wait_sample(exp_mark[exp_checked]);
      wait_record(record_deadline(exp_mark[exp_checked], exp_length[exp_checked]), index);
      if (index < 0) begin
        fail($sformatf("no record for epoch %0d after the mark at sample %0d",
                       {exp_bytes[exp_offset[exp_checked] + 3], exp_bytes[exp_offset[exp_checked] + 2]},
                       exp_mark[exp_checked]));
      end else begin
        compare_record(exp_checked, index);
      end
      exp_checked++;
    end
  endtask

  // No record may arrive that was not expected
  task automatic expect_no_record(real until_time, string what);
    while ($realtime < until_time && rx_taken >= rx_count) @(posedge clk_core);
    if (rx_taken < rx_count) begin
      fail($sformatf("%s: unexpected record %0d at %0.3f ns", what, rx_taken, rx_time[rx_taken]));
      rx_taken = rx_count;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Chip set-up
  // ---------------------------------------------------------------------------

  logic [31:0] status_word = 32'h0;

  task automatic pulse_reset(real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    spi_ready = $realtime + 50.0;
    model_reset_all();
  endtask

  task automatic boot();
    logic [31:0] value;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    spi_ready = $realtime + 50.0;
    model_reset_all();
    wait_core(4);
    reg_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads 0x%08x", value));
    reg_read(REG_STATUS, status_word);
    num_sat = int'(status_word[5:4]);
    if (num_sat < 1 || num_sat > 3) begin
      fail($sformatf("STATUS.NUM_SAT reads %0d", num_sat));
      finish_run();
    end
    note($sformatf("chip identified, NUM_SAT %0d", num_sat));

    // Expect every register at its reset value, whatever the state before rst_n
    check_reset_values("after power-up");
  endtask

  // Settings under which no candidate can score: every tap offset at 127 and
  // every searched delay negative, so that each reference index lies above 256
  function automatic void choose_quiet(int channel);
    for (int band = 0; band < 3; band++) begin
      cfg_car_rate[channel][band] = rand32();
      cfg_code_rate[channel][band] = (band == 2) ? 32'h3A000000 + (rand32() & 32'h00FFFFFF)
                                                 : 32'h05D00000 + (rand32() & 32'h000FFFFF);
      cfg_frac_start[channel][band] = rand32();
      cfg_code_len[channel][band] = (band == 0) ? 14'd1022 : 14'd10229;
      cfg_count_start[channel][band] = 14'(rand32() % (32'(cfg_code_len[channel][band]) + 1));
      cfg_sign_mode[channel][band] = 2'((channel + band) % 2);
      for (int tap = 0; tap < 8; tap++) cfg_offset[channel][band][tap] = 8'd127;
    end
    cfg_los_start[channel] = 8'(-128 + rand_range(0, 20));
    cfg_w1_los[channel] = 8'(4 * rand_range(1, 6));
    cfg_refl_start[channel] = 8'(rand_range(1, 40));
    cfg_w1_refl[channel] = 8'(4 * rand_range(1, 4));
    cfg_wn[channel] = (channel == 1) ? 8'd8 : ((channel == 2) ? 8'd255 : 8'd16);
    cfg_refl_count[channel] = 2'(2 - channel % 3);
    cfg_zero_shape[channel] = 1'b0;
  endfunction

  // Keep the quiet property: the highest delay any step can search. With every score 0 the line
  // of sight only falls and a reflection's window follows it, so each tracking search reaches
  // highest in iteration 2, where ray 0 searches up to LOS_START + WN/2 - 1 and a reflection up
  // to LOS_START + REFL_START + WN/2 - 1.
  function automatic void check_quiet(int channel);
    int highest;
    int w1;
    int wn;
    int w1r;
    int los;
    int refl;
    if (cfg_zero_shape[channel]) return;
    w1 = window_used(cfg_w1_los[channel], LARGEST_W1_LOS);
    wn = window_used(cfg_wn[channel], 16);
    w1r = window_used(cfg_w1_refl[channel], LARGEST_W1_REFL);
    los = int'(signed'(cfg_los_start[channel]));
    refl = (cfg_refl_start[channel] < 8'd1) ? 1 : int'(cfg_refl_start[channel]);
    highest = los + w1 - 1;
    if (los + wn / 2 - 1 > highest) highest = los + wn / 2 - 1;
    if (los + refl + w1r - 1 > highest) highest = los + refl + w1r - 1;
    if (los + refl + wn / 2 - 1 > highest) highest = los + refl + wn / 2 - 1;
    for (int band = 0; band < 3; band++) begin
      for (int tap = 0; tap < 8; tap++) begin
        if (128 + int'(signed'(cfg_offset[channel][band][tap])) - band_scale(band) * highest <= 256) begin
          fail($sformatf("test sequence: channel %0d settings can read the reference table", channel));
          return;
        end
      end
    end
  endfunction

  function automatic int channel_base(int band, int channel);
    return 'h100 * (band + 1) + 'h20 * channel;
  endfunction

  function automatic int code_width(int band);
    return (band == 0) ? 10 : (band == 1) ? 27 : 13;
  endfunction

  task automatic write_channel(int channel);
    for (int band = 0; band < 3; band++) begin
      burst[0] = {25'b0, 3'd2, 2'b0, cfg_sign_mode[channel][band]};
      burst[1] = cfg_car_rate[channel][band];
      burst[2] = cfg_code_rate[channel][band];
      burst[3] = {cfg_offset[channel][band][3], cfg_offset[channel][band][2], cfg_offset[channel][band][1],
                  cfg_offset[channel][band][0]};
      burst[4] = {cfg_offset[channel][band][7], cfg_offset[channel][band][6], cfg_offset[channel][band][5],
                  cfg_offset[channel][band][4]};
      burst[5] = 32'h1;
      burst[6] = 32'h3;
      burst[7] = 32'h5;
      burst[8] = 32'h9;
      burst[9] = {2'b0, cfg_code_len[channel][band], 2'b0, cfg_code_len[channel][band]};
      burst[10] = 32'h1;
      burst[11] = 32'h3;
      burst[12] = {18'b0, cfg_count_start[channel][band]};
      burst[13] = cfg_frac_start[channel][band];
      reg_write_burst(channel_base(band, channel), 14);
    end
    write_windows(channel);
  endtask

  task automatic write_windows(int channel);
    check_quiet(channel);
    burst[0] = {8'b0, cfg_w1_los[channel], 8'b0, cfg_los_start[channel]};
    burst[1] = {8'b0, cfg_w1_refl[channel], 8'b0, cfg_refl_start[channel]};
    burst[2] = {22'b0, cfg_refl_count[channel], cfg_wn[channel]};
    reg_write_burst('h400 + 'h10 * channel, 3);
  endtask

  task automatic commit();
    reg_write(REG_CTRL, CTRL_COMMIT | ctrl_fit);
    model_commit();
  endtask

  // Program quiet channels, short epochs and commit
  task automatic setup_quiet(logic [2:0] mask, logic fit, int spacing, int timeout);
    for (int channel = 0; channel < num_sat; channel++) begin
      choose_quiet(channel);
      write_channel(channel);
    end
    cfg_enable = mask & sat_mask();
    reg_write(REG_CH_ENABLE, {29'b0, mask});
    burst[0] = 32'(spacing);
    burst[1] = 32'(timeout);
    reg_write_burst(REG_MARK_SPACING, 2);
    ctrl_fit = fit ? CTRL_FIT_EN : 32'h0;
    commit();
  endtask

  // Regular marks
  int last_mark = 0;

  // Keep a timed frame possible before the mark: move it on by whole frames of eight samples
  function automatic int mark_after(int samples, int length);
    last_mark = last_mark + samples;
    while (last_mark < smp_sampled + 400) last_mark = last_mark + 8;
    schedule_mark(last_mark, length);
    return last_mark;
  endfunction

  function automatic int mark_soon(int samples, int length);
    last_mark = smp_sampled + samples;
    schedule_mark(last_mark, length);
    return last_mark;
  endfunction

  // Present a mark, wait for it and let the model take it
  task automatic regular_mark(int samples);
    int mark;
    mark = mark_after(samples, 4);
    wait_sample(mark + 4);
    model_mark(mark, 1'b1);
  endtask

  task automatic read_flags(output logic [31:0] value);
    reg_read(REG_FLAGS, value);
  endtask

  task automatic clear_flags();
    reg_write(REG_FLAGS, 32'h7F);
  endtask

  // ---------------------------------------------------------------------------
  // Shared steps of the tests
  // ---------------------------------------------------------------------------

  // Compare what arrived with what was expected, for records already received
  task automatic settle_records_after_reset();
    while (exp_checked < exp_count) begin
      if (rx_taken < rx_count) begin
        compare_record(exp_checked, rx_taken);
        rx_taken++;
        exp_checked++;
      end else begin
        exp_count = exp_checked;
        exp_fill = exp_offset[exp_checked];
      end
    end
  endtask

  task automatic check_reset_values(string what);
    reg_expect(REG_ID, CHIP_ID, 32'hFFFFFFFF, what);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, what);
    reg_expect(REG_STATUS, {26'b0, 2'(num_sat), 4'b0}, 32'hFFFFFFFF, what);
    reg_expect(REG_FLAGS, 32'h0, 32'hFFFFFFFF, what);
    reg_expect(REG_IRQ_EN, 32'h0, 32'hFFFFFFFF, what);
    reg_expect(REG_CH_ENABLE, 32'h0, 32'hFFFFFFFF, what);
    reg_expect(REG_EPOCH, 32'h0000FFFF, 32'hFFFFFFFF, what);
    reg_expect(REG_MARK_SPACING, 32'd134000, 32'hFFFFFFFF, what);
    reg_expect(REG_MARK_TIMEOUT, 32'd136000, 32'hFFFFFFFF, what);
    reg_expect(REG_XBAR_LATENCY, 32'h0, 32'hFFFF0000, what);
    reg_expect(REG_EPOCH_LATENCY_MAX, 32'h0, 32'hFF000000, what);
    reg_expect(REG_FIT_CYCLES, 32'h0, 32'hFFFF0000, what);
    reg_expect(channel_base(0, 0) + 1, 32'h0, 32'hFFFFFFFF, what);
    reg_expect('h400, 32'h0, 32'hFFFFFFFF, what);
  endtask

  function automatic void choose_all_quiet();
    for (int channel = 0; channel < num_sat; channel++) choose_quiet(channel);
  endfunction

  task automatic program_channels(logic [2:0] mask, logic fit, int spacing, int timeout);
    for (int channel = 0; channel < num_sat; channel++) write_channel(channel);
    cfg_enable = mask & sat_mask();
    reg_write(REG_CH_ENABLE, {29'b0, mask});
    burst[0] = 32'(spacing);
    burst[1] = 32'(timeout);
    reg_write_burst(REG_MARK_SPACING, 2);
    ctrl_fit = fit ? CTRL_FIT_EN : 32'h0;
    commit();
  endtask

  // First mark after a reset, placed a few samples ahead
  task automatic first_mark();
    last_mark = smp_sampled + 40;
    schedule_mark(last_mark, 4);
    wait_sample(last_mark + 4);
    model_mark(last_mark, 1'b1);
  endtask

  task automatic expect_monitor_count(int address, int msb, int lsb, int expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (int'((value >> lsb) & ((32'h1 << (msb - lsb + 1)) - 1)) != expected) begin
      fail($sformatf("%s: register 0x%03x bits %0d:%0d read %0d, expected %0d", what, address, msb, lsb,
                     (value >> lsb) & ((32'h1 << (msb - lsb + 1)) - 1), expected));
    end
  endtask

  int reads_measured = 0;

  // Host reads with the estimator idle are the only crossbar reads, so each is measured at most once
  task automatic expect_host_reads_measured(int reads, int least, string what);
    logic [31:0] value;
    reg_read(REG_XBAR_LATENCY, value);
    reads_measured = int'(value[31:16]);
    note($sformatf("%s: %0d of %0d reads measured, latency %0d to %0d", what, value[31:16], reads, value[7:0],
                   value[15:8]));
    if (int'(value[31:16]) > reads) fail($sformatf("%s: %0d reads measured after %0d reads", what, value[31:16], reads));
    if (int'(value[31:16]) < least) begin
      fail($sformatf("%s: %0d reads measured, expected at least %0d", what, value[31:16], least));
    end
    if (value[31:16] != 16'd0 && (value[7:0] != 8'd5 || value[15:8] != 8'd5)) begin
      fail($sformatf("%s: crossbar latency %0d to %0d, expected 5", what, value[7:0], value[15:8]));
    end
  endtask

  // Post a memory read in a frame that ends with its address
  task automatic post_read(int address, real start);
    set_header(8'h13, address);
    spi_frame(3, start);
  endtask

  // Read banks 0 to 2 as the first crossbar accesses after a reset, and count those measured
  task automatic read_first_banks(string what, output int measured);
    for (int bank = 0; bank < 3; bank++) post_read(bank * 256 + 5, -1.0);
    expect_host_reads_measured(3, 0, what);
    measured = reads_measured;
  endtask

  // Assert rst_n in each core cycle of a read of bank 3, which is done within 12 cycles of its
  // last address bit. The caller has just read banks 0 to 2, which leaves the probe on bank 3
  // when it starts on bank 0.
  task automatic sweep_reset_over_read(int expected);
    real start;
    real pulse_at;
    int measured;
    for (int step = 0; step < 13; step++) begin
      start = spi_cs_rise + spi_gap;
      if (spi_ready > start) start = spi_ready;
      if ($realtime + 10.0 > start) start = $realtime + 10.0;
      pulse_at = start + frame_length(24) + real'(step) * core_period;
      fork
        begin
          wait_until(pulse_at);
          pulse_reset(100.0);
        end
      join_none
      post_read(3 * 256 + 5, start);
      wait_until(pulse_at + 101.0);
      read_first_banks($sformatf("banks 0 to 2 after rst_n in cycle %0d of a read", step), measured);
      if (measured != expected) begin
        fail($sformatf("banks 0 to 2 after rst_n in cycle %0d of a read: %0d reads measured, expected %0d", step,
                       measured, expected));
      end
    end
  endtask

  task automatic expect_epoch_latency(string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_EPOCH_LATENCY_MIN, low);
    reg_read(REG_EPOCH_LATENCY_MAX, high);
    if (low[19:0] != 20'(RECORD_DELAY) || high[19:0] != 20'(RECORD_DELAY)) begin
      fail($sformatf("%s: epoch latency %0d to %0d cycles, expected %0d", what, low[19:0], high[19:0], RECORD_DELAY));
    end
  endtask

  // Decide from the record bus whether a mark presented as a reset ends was
  // taken, then check the first record after the reset
  task automatic resolve_mark_after_reset(int maybe, logic sample_reset, int max_lost);
    int next;
    int lost;
    next = mark_after(10000, 4);
    if (sample_reset) begin
      // The mark either ends the running epoch or is discarded with the samples before it
      wait_sample(maybe + 4);
      wait_until(record_deadline(maybe, 8 + 72 * num_sat));
      if (rx_taken < rx_count) begin
        note("the mark presented as the sample reset ends was taken");
        lost = find_lost(maybe, rx_taken, 0, max_lost);
        if (lost < 0) fail("no count of lost samples explains the first record after the sample reset");
        model_lost = (lost < 0) ? 0 : lost;
        model_mark(maybe, 1'b1);
        check_records();
        wait_sample(next + 4);
        model_mark(next, 1'b1);
      end else begin
        note("the mark presented as the sample reset ends was discarded");
        wait_sample(next + 4);
        wait_until(record_deadline(next, 8 + 72 * num_sat));
        lost = (rx_taken < rx_count) ? find_lost(next, rx_taken, 0, max_lost) : 0;
        if (lost < 0) fail("no count of lost samples explains the first record after the sample reset");
        model_lost = (lost < 0) ? 0 : lost;
        model_mark(next, 1'b1);
      end
    end else begin
      // The mark either starts epoch 0 or is discarded, and the next one starts it
      wait_sample(next + 4);
      wait_until(record_deadline(next, 8 + 72 * num_sat));
      if (rx_taken < rx_count) begin
        note("the mark presented as the reset ends was taken");
        model_mark(maybe, 1'b1);
        model_mark(next, 1'b1);
      end else begin
        note("the mark presented as the reset ends was discarded");
        model_mark(next, 1'b1);
        next = mark_after(10000, 4);
        wait_sample(next + 4);
        model_mark(next, 1'b1);
      end
    end
    check_records();
  endtask

  // ---------------------------------------------------------------------------
  // Case replay: set-up, reference load, samples and the model's record bytes
  // ---------------------------------------------------------------------------

  string case_dir = "tests/cases/workload/";
  logic [31:0] counts [0:15];
  logic [47:0] case_lines [0:4095];
  logic [47:0] setup_lines [0:4095];
  logic [47:0] ref_lines [0:4095];
  logic [47:0] update_lines [0:4095];
  logic [7:0] expected_bytes [0:4095];
  logic [31:0] case_written [int];
  logic [31:0] case_updated [int];
  logic [31:0] case_ctrl = 32'h0;
  int case_epochs = 0;
  int case_update_epoch = 0;
  int case_update_count = 0;
  int case_expected_total = 0;
  int case_marks [0:8];
  int case_record [0:7];

  function automatic logic case_file(string name);
    int fd;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s%s cannot be read", case_dir, name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Write register or memory lines, merging consecutive addresses into bursts
  task automatic write_lines(int count, logic [7:0] command);
    int i;
    int n;
    int start;
    i = 0;
    while (i < count) begin
      start = int'(case_lines[i][47:32]);
      n = 0;
      while (i + n < count && n < 1000 && int'(case_lines[i + n][47:32]) == start + n) begin
        burst[n] = case_lines[i + n][31:0];
        n++;
      end
      set_header(command, start);
      for (int k = 0; k < n; k++) set_word(3 + 4 * k, burst[k]);
      spi_frame(3 + 4 * n, -1.0);
      i = i + n;
    end
  endtask

  // Bits that a register read returns of what was written; 0 where nothing is checked
  function automatic logic [31:0] readback_mask(int address, logic [31:0] written);
    int band;
    int channel;
    int offset;
    int width;
    case (address)
      REG_IRQ_EN: return 32'h7F;
      REG_CH_ENABLE: return {29'b0, sat_mask()};
      REG_MARK_SPACING, REG_MARK_TIMEOUT: return 32'hFFFFF;
      default: ;
    endcase
    if (address >= 'h100 && address < 'h400) begin
      band = address / 'h100 - 1;
      channel = (address / 'h20) % 8;
      offset = address % 'h20;
      width = (band == 0) ? 10 : ((band == 1) ? 27 : 13);
      if (channel >= num_sat) return 32'h0;
      case (offset)
        0: return 32'h73;
        1, 2, 3, 4, 13: return 32'hFFFFFFFF;
        5, 6, 7, 8, 10, 11: return 32'((64'h1 << width) - 1);
        9, 12: return 32'h3FFF3FFF;
        default: return 32'h0;
      endcase
    end
    if (address >= 'h400 && address < 'h430) begin
      channel = (address / 'h10) % 16;
      offset = address % 'h10;
      if (channel >= num_sat) return 32'h0;
      case (offset)
        0, 1: return 32'h00FF00FF;
        2: return (written[9:8] == 2'd3) ? 32'h0FF : 32'h3FF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  // Play a case of the given length and collect its records in case_record
  task automatic replay_case(string folder, int epochs, int period);
    int samples_total;
    int setup_count;
    int ref_count;
    int update_count;
    int position;
    int length;
    int index;
    logic duplicate;
    logic [47:0] ordered [$];

    // Load the case files
    case_dir = folder;
    if (!case_file("counts.mem") || !case_file("setup.mem") || !case_file("ref.mem") || !case_file("samples.mem")
        || !case_file($sformatf("expected_%0d.mem", num_sat))) begin
      finish_run();
    end
    for (int i = 0; i < 16; i++) counts[i] = 32'hFFFFFFFF;
    $readmemh({case_dir, "counts.mem"}, counts);
    samples_total = int'(counts[0]);
    setup_count = int'(counts[3]);
    ref_count = int'(counts[4]);
    update_count = int'(counts[5]);
    case_epochs = epochs;
    case_expected_total = int'(counts[5 + num_sat]);
    case_update_epoch = int'(counts[9]);
    case_update_count = update_count;
    if (counts[1] != 32'(period) || counts[2] != 32'(epochs) || samples_total != epochs * period + 1
        || setup_count < 1 || setup_count > 4096 || ref_count > 4096 || update_count > 4096
        || case_expected_total > 4096 || case_update_epoch < 0 || case_update_epoch >= epochs) begin
      fail($sformatf("counts.mem does not describe %0d epochs of %0d samples", epochs, period));
      finish_run();
    end
    $readmemh({case_dir, "setup.mem"}, setup_lines);
    $readmemh({case_dir, "ref.mem"}, ref_lines);
    if (update_count > 0) begin
      if (!case_file("update.mem")) finish_run();
      $readmemh({case_dir, "update.mem"}, update_lines);
    end
    $readmemh({case_dir, "samples.mem"}, samples_mem);
    $readmemh({case_dir, $sformatf("expected_%0d.mem", num_sat)}, expected_bytes);
    file_count = samples_total;
    note($sformatf("case %s: %0d samples, %0d set-up writes, %0d reference words, %0d update writes in epoch %0d",
                   case_dir, samples_total, setup_count, ref_count, update_count, case_update_epoch));

    // Set up and load the reference banks. Shadow registers and memory words are
    // written in address order, so that bursts cut the SPI time; the global
    // registers keep their order and come last
    duplicate = 1'b0;
    case_written.delete();
    for (int i = 0; i < setup_count; i++) begin
      if (case_written.exists(int'(setup_lines[i][47:32]))) duplicate = 1'b1;
      case_written[int'(setup_lines[i][47:32])] = setup_lines[i][31:0];
    end
    ordered.delete();
    for (int i = 0; i < setup_count; i++) begin
      if (setup_lines[i][47:32] >= 16'h100) ordered.push_back(setup_lines[i]);
    end
    if (!duplicate) ordered.sort();
    for (int i = 0; i < setup_count; i++) begin
      if (setup_lines[i][47:32] < 16'h100) ordered.push_back(setup_lines[i]);
    end
    if (duplicate) begin
      ordered.delete();
      for (int i = 0; i < setup_count; i++) ordered.push_back(setup_lines[i]);
    end
    for (int i = 0; i < setup_count; i++) case_lines[i] = ordered[i];
    write_lines(setup_count, 8'h02);
    case_updated = case_written;
    note("set-up written");
    ordered.delete();
    for (int i = 0; i < ref_count; i++) ordered.push_back(ref_lines[i]);
    ordered.sort();
    for (int i = 0; i < ref_count; i++) case_lines[i] = ordered[i];
    write_lines(ref_count, 8'h12);
    note("reference banks loaded");

    // Read back the set-up and part of the reference banks
    // Read back one shadow register in eight and every global one, to save SPI time
    position = 0;
    foreach (case_written[address]) begin
      if (readback_mask(address, case_written[address]) != 0 && (address < 'h100 || position % 8 == 0)) begin
        reg_expect(address, case_written[address], readback_mask(address, case_written[address]), "set-up read-back");
      end
      position++;
    end
    case_ctrl = case_written.exists(REG_CTRL) ? case_written[REG_CTRL] : 32'h0;
    reg_expect(REG_CTRL, CTRL_COMMIT | (case_ctrl & CTRL_FIT_EN), 32'hF, "CTRL after the set-up commit");
    for (int i = 0; i < ref_count; i = i + 64) begin
      mem_expect(int'(ref_lines[i][47:32]), ref_word(ref_lines[i][15:0]), "reference read-back");
    end
    if (ref_count > 0) begin
      mem_expect(int'(ref_lines[ref_count - 1][47:32]), ref_word(ref_lines[ref_count - 1][15:0]), "reference read-back");
    end
    reg_expect(REG_FLAGS, 32'h0, 32'h7F, "FLAGS before the first mark");
    reg_write(REG_MONITOR_CLEAR, 32'h1);

    // Play the samples with a mark every period
    file_base = smp_sampled + 40;
    smp_source = 2;
    for (int k = 0; k <= epochs; k++) begin
      case_marks[k] = file_base + k * period;
      schedule_mark(case_marks[k], 4);
    end
    for (int k = 0; k <= epochs; k++) begin
      wait_sample(case_marks[k]);
      note($sformatf("mark %0d", k));
      if (k == case_update_epoch && update_count > 0) begin
        wait_sample(case_marks[k] + 1000);
        for (int i = 0; i < update_count; i++) case_lines[i] = update_lines[i];
        write_lines(update_count, 8'h02);
        for (int i = 0; i < update_count; i++) begin
          if (int'(update_lines[i][47:32]) == REG_CTRL) case_ctrl = update_lines[i][31:0];
          case_updated[int'(update_lines[i][47:32])] = update_lines[i][31:0];
        end
        reg_expect(REG_CTRL, CTRL_COMMIT, CTRL_COMMIT, "CTRL after the update commit");
        if (smp_sampled > case_marks[k + 1] - 1000) begin
          fail("test sequence: the update was not written well inside its epoch");
        end
        note("update written");
      end
    end

    // Take each record at its pin latency
    position = 0;
    for (int r = 0; r < epochs; r++) begin
      real delta;
      case_record[r] = -1;
      if (position + 8 > case_expected_total) begin
        fail($sformatf("expected record file is shorter than %0d records", epochs));
        break;
      end
      length = 8 + 72 * $countones(expected_bytes[position + 6]);
      wait_record(record_deadline(case_marks[r + 1], length), index);
      if (index < 0) begin
        fail($sformatf("no record for epoch %0d", r));
      end else begin
        case_record[r] = index;
        delta = (rx_time[index] - mark_time_of[case_marks[r + 1]]) / core_period;
        if (delta < LATENCY_PIN_MIN - 0.001 || delta > LATENCY_PIN_MAX + 0.001) begin
          fail($sformatf("record of epoch %0d starts %0.2f core periods after its mark", r, delta));
        end
        note($sformatf("record of epoch %0d: %0d bytes, first byte %0.2f core periods after the mark", r,
                       rx_length[index], delta));
      end
      position = position + length;
    end
  endtask

  // Compare the case's records byte for byte; returns the number that match
  function automatic int compare_case_records();
    int position;
    int length;
    int index;
    int matched;
    int bad;
    position = 0;
    matched = 0;
    for (int r = 0; r < case_epochs && position + 8 <= case_expected_total; r++) begin
      length = 8 + 72 * $countones(expected_bytes[position + 6]);
      index = case_record[r];
      if (index >= 0) begin
        bad = 0;
        if (rx_length[index] != length) begin
          fail($sformatf("record of epoch %0d has %0d bytes, expected %0d", r, rx_length[index], length));
        end
        for (int i = 0; i < length && i < rx_length[index]; i++) begin
          if (rx_bytes[rx_offset[index] + i] !== expected_bytes[position + i]) begin
            if (bad < 6) begin
              fail($sformatf("record of epoch %0d byte %0d is 0x%02x, expected 0x%02x", r, i,
                             rx_bytes[rx_offset[index] + i], expected_bytes[position + i]));
            end
            bad++;
          end
        end
        if (bad == 0 && rx_length[index] == length) matched++;
        note($sformatf("record of epoch %0d: %0d bytes, %0d differ from the model", r, length, bad));
      end
      position = position + length;
    end
    if (position != case_expected_total) begin
      fail($sformatf("expected records hold %0d bytes, counts.mem says %0d", position, case_expected_total));
    end
    return matched;
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload from the case files
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int matched;
    int fits;
    int longest;
    int base;
    int position;
    logic [31:0] windows [0:2];
    logic [31:0] fit_cycles;
    logic [31:0] latency_min;
    logic [31:0] latency_max;
    logic [31:0] xbar;

    boot();
    replay_case("tests/cases/workload/", 3, 45012);
    matched = compare_case_records();

    // Read the monitors and report the figures
    reg_read(REG_FIT_CYCLES, fit_cycles);
    reg_read(REG_EPOCH_LATENCY_MIN, latency_min);
    reg_read(REG_EPOCH_LATENCY_MAX, latency_max);
    reg_read(REG_XBAR_LATENCY, xbar);
    $display("FIGURE fit_cycles %0d", fit_cycles[15:0]);
    $display("FIGURE epoch_latency_min %0d", latency_min[19:0]);
    $display("FIGURE epoch_latency_max %0d", latency_max[19:0]);
    $display("FIGURE xbar_latency_min %0d", xbar[7:0]);
    $display("FIGURE xbar_latency_max %0d", xbar[15:8]);
    $display("FIGURE epochs %0d", matched);
    if (latency_min[19:0] != 20'(RECORD_DELAY) || latency_max[19:0] != 20'(RECORD_DELAY)) begin
      fail($sformatf("epoch latency %0d to %0d cycles, expected exactly %0d", latency_min[19:0], latency_max[19:0],
                     RECORD_DELAY));
    end
    if (latency_max[31:24] != 8'd3) fail($sformatf("%0d records measured, expected 3", latency_max[31:24]));
    if (xbar[7:0] != 8'd5 || xbar[15:8] != 8'd5 || xbar[31:16] == 16'd0) begin
      fail($sformatf("crossbar latency %0d to %0d over %0d reads, expected 5 for every read", xbar[7:0], xbar[15:8],
                     xbar[31:16]));
    end
    // Fits after the update commit use its windows
    fits = 0;
    longest = 0;
    position = 0;
    for (int r = 0; r < 3 && position + 8 <= case_expected_total; r++) begin
      fits = fits + $countones(expected_bytes[position + 6]);
      for (int channel = 0; channel < 3; channel++) begin
        if (expected_bytes[position + 6][channel]) begin
          base = 'h400 + 'h10 * channel;
          for (int i = 0; i < 3; i++) begin
            if (r > case_update_epoch) windows[i] = case_updated.exists(base + i) ? case_updated[base + i] : 32'h0;
            else windows[i] = case_written.exists(base + i) ? case_written[base + i] : 32'h0;
          end
          if (fit_cycles_of(windows[0], windows[1], windows[2]) > longest) begin
            longest = fit_cycles_of(windows[0], windows[1], windows[2]);
          end
        end
      end
      position = position + 8 + 72 * $countones(expected_bytes[position + 6]);
    end
    if ((case_ctrl & CTRL_FIT_EN) == 0) fits = 0;
    if (int'(fit_cycles[31:16]) != fits) fail($sformatf("%0d fits measured, expected %0d", fit_cycles[31:16], fits));
    if (fits > 0 && (fit_cycles[15:0] == 16'd0 || fit_cycles[15:0] > 16'(FIT_BUDGET_LARGEST))) begin
      fail($sformatf("longest fit %0d cycles, beyond the budget of %0d", fit_cycles[15:0], FIT_BUDGET_LARGEST));
    end
    if (fits > 0 && int'(fit_cycles[15:0]) != longest) begin
      fail($sformatf("longest fit %0d cycles, expected exactly %0d from the windows", fit_cycles[15:0], longest));
    end
    reg_expect(REG_FLAGS, FLAG_RECORD_DONE, 32'h6F, "FLAGS after the workload");
    reg_expect(REG_STATUS, 32'h0, STATUS_MEM_BUSY | STATUS_EST_BUSY, "STATUS after the workload");
    if (counts[5] > 0) begin
      reg_expect(REG_EPOCH, 32'(case_update_epoch + 1) << 16, 32'hFFFF0000, "settings epoch after the update");
    end
    expect_no_record($realtime + 1000.0, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // Line of sight between taps, against the model and against the true delays,
  // then taps on the table's tail with a saturated amplitude
  // ---------------------------------------------------------------------------

  logic [31:0] truth [0:63];

  task automatic test_los(string folder, int epochs, string title);
    string band_name [3] = '{"L1", "L2", "L5"};
    int truth_words;
    int checked_epochs;
    int block;
    int delay;
    int true_delay;
    int code_error;
    int step;
    int missing;
    int pinned;
    logic [31:0] code;
    logic [31:0] win_los;
    logic [31:0] win_track;
    logic [15:0] magnitude;
    logic [15:0] phase;

    boot();
    case_dir = folder;
    if (!case_file("truth.mem")) return;
    replay_case(case_dir, epochs, 9000);

    // Check the epochs fitted before the update, or every epoch of a case without one
    checked_epochs = (case_update_count > 0) ? case_update_epoch + 1 : case_epochs;
    truth_words = 3 + 3 * checked_epochs;

    // Fill with a word that no delay or code can take, so that a short file is caught
    for (int i = 0; i < 64; i++) truth[i] = 32'h80000000;
    $readmemh({case_dir, "truth.mem"}, truth);
    missing = 0;
    for (int i = 0; i < truth_words; i++) begin
      if (truth[i] == 32'h80000000) missing++;
    end
    if (missing > 0) begin
      fail($sformatf("truth.mem lacks %0d of its %0d words", missing, truth_words));
      return;
    end

    // Hold each band's delay and corrected code to the true ones, within a grid step
    for (int r = 0; r < checked_epochs; r++) begin
      if (case_record[r] < 0 || rx_length[case_record[r]] < 80) continue;
      block = rx_offset[case_record[r]] + 8;
      for (int band = 0; band < 3; band++) begin
        step = 1024 * band_scale(band);
        delay = int'($signed({rx_bytes[block + 11 + 22 * band], rx_bytes[block + 10 + 22 * band]}));
        code = {rx_bytes[block + 5 + 22 * band], rx_bytes[block + 4 + 22 * band], rx_bytes[block + 3 + 22 * band],
                rx_bytes[block + 2 + 22 * band]};
        true_delay = int'($signed(truth[band]));
        code_error = int'($signed(code - truth[3 + 3 * r + band]));
        note($sformatf("record of epoch %0d, %s: line-of-sight delay %0d (true %0.2f), corrected code %0.2f off",
                       r, band_name[band], delay, real'(true_delay) / 1024.0, real'(code_error) / real'(step)));
        if (delay * 1024 - true_delay > 1024 || delay * 1024 - true_delay < -1024 || code_error > step
            || code_error < -step) begin
          fail($sformatf("record of epoch %0d, %s: delay %0d against a true %0.2f, corrected code %0.2f steps off",
                         r, band_name[band], delay, real'(true_delay) / 1024.0, real'(code_error) / real'(step)));
        end
      end
    end

    // After the update every candidate lies below the energy floor and scores 0, so each band
    // keeps the lowest candidate of its last window, LOS_START less 5 WN/2 once the last two
    // windows have moved down past their low edge. The saturated L1 amplitudes there show only
    // in the record bytes, which are compared below
    win_los = case_updated.exists('h400) ? case_updated['h400] : 32'h0;
    win_track = case_updated.exists('h402) ? case_updated['h402] : 32'h0;
    pinned = int'($signed(win_los[7:0])) - 5 * (window_used(win_track[7:0], 16) / 2);
    for (int r = checked_epochs; r < case_epochs; r++) begin
      if (case_record[r] < 0 || rx_length[case_record[r]] < 80) continue;
      block = rx_offset[case_record[r]] + 8;
      for (int band = 0; band < 3; band++) begin
        delay = int'($signed({rx_bytes[block + 11 + 22 * band], rx_bytes[block + 10 + 22 * band]}));
        magnitude = {rx_bytes[block + 13 + 22 * band], rx_bytes[block + 12 + 22 * band]};
        phase = {rx_bytes[block + 15 + 22 * band], rx_bytes[block + 14 + 22 * band]};
        note($sformatf("record of epoch %0d, %s: line-of-sight delay %0d, magnitude %0d, phase %0.1f degrees", r,
                       band_name[band], delay, magnitude, real'(phase) * 360.0 / 65536.0));
        if (delay != pinned) begin
          fail($sformatf("record of epoch %0d, %s: delay %0d, expected %0d with every score 0", r, band_name[band],
                         delay, pinned));
        end
      end
    end

    void'(compare_case_records());
    expect_no_record($realtime + 1000.0, title);
  endtask

  // ---------------------------------------------------------------------------
  // One clean reflection a signal, against the model and the true delays
  // ---------------------------------------------------------------------------

  // Largest misses in grid steps
  localparam int REFL_LOS_BOUND = 2;
  localparam int REFL_EXCESS_BOUND = 3;

  logic [31:0] refl_checked [0:15];

  task automatic test_refl(string folder, string title);
    string band_name [3] = '{"L1", "L2", "L5"};
    string state;
    int epochs;
    int block;
    int delay;
    int true_delay;
    int error;
    int missing;
    int checked;

    boot();
    case_dir = folder;
    if (!case_file("counts.mem") || !case_file("truth.mem") || !case_file("checked.mem")) return;

    // Take the number of signals from the records per run
    for (int i = 0; i < 16; i++) counts[i] = 32'hFFFFFFFF;
    $readmemh({case_dir, "counts.mem"}, counts);
    epochs = int'(counts[2]);
    if (epochs < 1 || epochs > $size(case_record)) begin
      fail($sformatf("counts.mem gives %0d records per run, expected 1 to %0d", epochs, $size(case_record)));
      return;
    end

    // Fill with a word that no delay or flag can take, so that a short file is caught
    for (int i = 0; i < 64; i++) truth[i] = 32'h80000000;
    for (int i = 0; i < 16; i++) refl_checked[i] = 32'h80000000;
    $readmemh({case_dir, "truth.mem"}, truth);
    $readmemh({case_dir, "checked.mem"}, refl_checked);
    missing = 0;
    for (int i = 0; i < 4 * epochs; i++) begin
      if (truth[i] == 32'h80000000) missing++;
    end
    if (missing > 0) begin
      fail($sformatf("truth.mem lacks %0d of its %0d words", missing, 4 * epochs));
      return;
    end
    missing = 0;
    checked = 0;
    for (int s = 0; s < epochs; s++) begin
      if (refl_checked[s] == 32'h80000000) begin
        missing++;
      end else if (refl_checked[s] !== 32'h0 && refl_checked[s] !== 32'h1) begin
        fail($sformatf("checked.mem flag %0d is %0h, expected 0 or 1", s, refl_checked[s]));
        return;
      end
      if (refl_checked[s] == 32'h1) checked++;
    end
    if (missing > 0) begin
      fail($sformatf("checked.mem lacks %0d of its %0d flags", missing, epochs));
      return;
    end
    if (checked == 0) begin
      fail("checked.mem checks no signal");
      return;
    end
    note($sformatf("%0d of %0d signals checked against the true delays", checked, epochs));
    replay_case(case_dir, epochs, 9000);

    // Hold the L1 and L2 line of sight and the excess delay of checked signals to the truth
    for (int r = 0; r < case_epochs; r++) begin
      if (case_record[r] < 0 || rx_length[case_record[r]] < 80) continue;
      block = rx_offset[case_record[r]] + 8;
      state = (refl_checked[r] == 32'h1) ? "" : ", not checked";
      for (int band = 0; band < 3; band++) begin
        delay = int'($signed({rx_bytes[block + 11 + 22 * band], rx_bytes[block + 10 + 22 * band]}));
        true_delay = int'($signed(truth[4 * r + band]));
        error = delay * 1024 - true_delay;
        note($sformatf("signal %0d, %s: line-of-sight delay %0d (true %0.2f)%s", r, band_name[band], delay,
                       real'(true_delay) / 1024.0, state));
        if (refl_checked[r] == 32'h1 && band < 2
            && (error > 1024 * REFL_LOS_BOUND || error < -1024 * REFL_LOS_BOUND)) begin
          fail($sformatf("signal %0d, %s: line-of-sight delay %0d against a true %0.2f", r, band_name[band], delay,
                         real'(true_delay) / 1024.0));
        end
      end
      delay = int'($signed({rx_bytes[block + 69], rx_bytes[block + 68]}));
      true_delay = int'($signed(truth[4 * r + 3]));
      error = delay * 1024 - true_delay;
      note($sformatf("signal %0d: excess delay %0d (true %0.2f)%s", r, delay, real'(true_delay) / 1024.0, state));
      if (refl_checked[r] == 32'h1 && (error > 1024 * REFL_EXCESS_BOUND || error < -1024 * REFL_EXCESS_BOUND)) begin
        fail($sformatf("signal %0d: excess delay %0d against a true %0.2f", r, delay, real'(true_delay) / 1024.0));
      end
    end

    void'(compare_case_records());
    expect_no_record($realtime + 1000.0, title);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic, at its minimum length, and all together
  // ---------------------------------------------------------------------------

  task automatic test_resets();
    int maybe;
    int mark;
    int index;
    real last_bit;
    real pulse_at;
    logic [31:0] value;

    boot();
    choose_all_quiet();
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
    mem_write(32'h00A, 32'h00001234);
    smp_source = 1;
    first_mark();
    regular_mark(10000);
    regular_mark(10000);
    check_records();
    expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 2, "records measured before the core reset");

    // Core datapath reset between a mark and its record: the record is not sent,
    // and a mark arrives as the reset ends
    note("core datapath reset in mid-traffic");
    regular_mark(10000);
    model_drop_last();
    maybe = smp_sampled + 300;
    schedule_mark(maybe, 4);
    last_mark = maybe;
    last_bit = edge_time(maybe) - 12.0 * core_period;
    reg_write_at(REG_CTRL, CTRL_CORE_RST | CTRL_COMMIT | ctrl_fit, last_bit);
    model_commit();
    model_reset_core();
    reg_expect(REG_CTRL, 32'h0, CTRL_CORE_RST, "CTRL.CORE_RST after the core reset");
    reg_expect(channel_base(0, 0) + 1, cfg_car_rate[0][0], 32'hFFFFFFFF, "shadow register across the core reset");
    mem_expect(32'h00A, 32'h00001234, "host read after the core reset");
    resolve_mark_after_reset(maybe, 1'b0, 0);
    expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 3, "records measured after the aborted one");
    expect_epoch_latency("after the core reset");

    // Sample domain reset after a record, with a mark right after it
    note("sample domain reset in mid-traffic");
    maybe = smp_sampled + 400;
    schedule_mark(maybe, 4);
    last_mark = maybe;
    last_bit = edge_time(maybe) - 25.0 * core_period;
    reg_write_at(REG_CTRL, CTRL_SMP_RST | ctrl_fit, last_bit);
    model_first = 1'b1;
    model_flags_free = HDR_UNDERFLOW;
    reg_expect(REG_CTRL, 32'h0, CTRL_SMP_RST, "CTRL.SMP_RST after the sample reset");
    resolve_mark_after_reset(maybe, 1'b1, 12000);
    regular_mark(10000);
    check_records();

    // Sample domain reset with clk_smp stopped: the bit reads 1 until_time acknowledged
    note("sample domain reset with the sample clock stopped");
    wait_sample(last_mark + 8600);
    smp_stop = 1'b1;
    #(200.0);
    reg_write(REG_CTRL, CTRL_SMP_RST | ctrl_fit);
    reg_expect(REG_CTRL, CTRL_SMP_RST, CTRL_SMP_RST | CTRL_CORE_RST, "CTRL while clk_smp is stopped");
    #(1000.0);
    reg_expect(REG_CTRL, CTRL_SMP_RST, CTRL_SMP_RST, "CTRL while clk_smp is still stopped");
    smp_stop = 1'b0;
    #(500.0);
    reg_expect(REG_CTRL, 32'h0, CTRL_SMP_RST, "CTRL after clk_smp resumes");
    model_first = 1'b1;
    model_flags = HDR_UNDERFLOW;
    mark = mark_after(1500, 4);
    wait_sample(mark + 4);
    wait_until(record_deadline(mark, 8 + 72 * num_sat));
    model_lost = (rx_taken < rx_count) ? find_lost(mark, rx_taken, 0, 3000) : 0;
    if (model_lost < 0) begin
      fail("no count of lost samples explains the record after the stopped-clock reset");
      model_lost = 0;
    end
    model_mark(mark, 1'b1);
    check_records();
    reg_write(REG_FLAGS, FLAG_UNDERFLOW);

    // rst_n alone at its minimum length, during a record and an SPI frame
    note("rst_n during a record and an SPI frame");
    regular_mark(10000);
    wait (rec_valid === 1'b1);
    wait_core(40);
    model_drop_last();
    exp_checked = exp_count;
    pulse_at = $realtime + 500.0;
    fork
      begin
        wait_until(pulse_at);
        pulse_reset(100.0);
      end
    join_none
    reg_write(REG_IRQ_EN, 32'h7F);
    wait_until(pulse_at + 101.0);
    rx_taken = rx_count;
    check_reset_values("after rst_n");

    // A frame 50 ns after rst_n ends, and a mark in the first sample cycle after it
    note("accesses right after rst_n");
    maybe = smp_sampled + 40;
    schedule_mark(maybe, 4);
    last_mark = maybe;
    wait_until(edge_time(maybe) - 100.0 - smp_period / 2.0);
    spi_gap = 50.0;
    pulse_reset(100.0);
    reg_write(REG_MARK_SPACING, 32'(SHORT_SPACING));
    spi_gap = 100.0;
    reg_expect(REG_MARK_SPACING, 32'(SHORT_SPACING), 32'hFFFFFFFF, "register written right after rst_n");
    resolve_mark_after_reset(maybe, 1'b0, 0);
    choose_all_quiet();
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
    regular_mark(10000);
    regular_mark(10000);
    check_records();

    // Core datapath reset during a fit: the estimator, the formatter and the
    // epoch counter clear, the settings epoch stays, and the record is not sent
    note("core datapath reset during a fit");
    regular_mark(SHORT_EPOCH);
    model_drop_last();
    wait_sample(last_mark + 100);
    reg_write(REG_CTRL, CTRL_CORE_RST | ctrl_fit);
    model_reset_core();
    wait_ctrl_clear(CTRL_CORE_RST, "core datapath reset during a fit");
    reg_expect(REG_STATUS, 32'h0, STATUS_EST_BUSY | STATUS_DUMP_BUSY | STATUS_REC_BUSY,
               "STATUS after a core datapath reset during a fit");
    reg_expect(REG_EPOCH, {16'(settings_epoch), 16'hFFFF}, 32'hFFFFFFFF, "EPOCH after a core datapath reset");

    // Both reset bits in one write
    note("core and sample resets together");
    reg_write(REG_CTRL, CTRL_CORE_RST | CTRL_SMP_RST | CTRL_COMMIT | ctrl_fit);
    model_commit();
    model_reset_core();
    wait_ctrl_clear(CTRL_CORE_RST | CTRL_SMP_RST, "core and sample resets together");
    first_mark();
    regular_mark(SHORT_EPOCH);
    check_records();

    // All resets together from a random state
    for (int round = 0; round < 2; round++) begin
      int delay;
      delay = rand_range(0, 9000);
      note($sformatf("all resets together, %0d samples after a mark", delay));
      regular_mark(10000);
      wait_sample(last_mark + delay);
      set_header(8'h02, REG_CTRL);
      set_word(3, CTRL_CORE_RST | CTRL_SMP_RST | ctrl_fit);
      fork
        begin
          spi_frame(7, -1.0);
        end
      join_none
      wait (spi_cs_n === 1'b0);
      pulse_at = $realtime + frame_length(56) + real'(rand_range(0, 12)) * core_period;
      wait_until(pulse_at);
      settle_records_after_reset();
      pulse_reset(100.0);
      wait (spi_cs_n === 1'b1);
      rx_taken = rx_count;
      check_reset_values("after all resets together");
      choose_all_quiet();
      program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
      first_mark();
      regular_mark(SHORT_EPOCH);
      check_records();
    end
    expect_no_record($realtime + 2000.0, "resets");
  endtask

  // ---------------------------------------------------------------------------
  // Reset edges swept across the transfer of a marked sample between clocks
  // ---------------------------------------------------------------------------

  // After a reset the first fresh mark must be accepted, and a second one early
  task automatic probe_fresh_marks(string what);
    int mark;
    logic [31:0] value;
    mark = smp_sampled + 40;
    schedule_mark(mark, 2);
    wait_sample(mark + 30);
    reg_read(REG_FLAGS, value);
    if (value & FLAG_MARK_EARLY) fail($sformatf("%s: the first fresh mark was early, so an old mark was replayed", what));
    mark = smp_sampled + 10;
    schedule_mark(mark, 2);
    wait_sample(mark + 30);
    reg_read(REG_FLAGS, value);
    if (!(value & FLAG_MARK_EARLY)) fail($sformatf("%s: the first fresh mark was not accepted", what));
  endtask

  task automatic test_reset_sweep();
    int mark;
    int steps;
    real write_edge;
    int index;
    int epoch_new;
    logic found_new;
    logic found_next;

    boot();
    smp_source = 1;

    // rst_n asserted at each half core cycle from just before the FIFO write of a marked sample
    for (int step = 0; step < 28; step++) begin
      mark = smp_sampled + 20;
      schedule_mark(mark, 2);
      write_edge = edge_time(mark) + smp_period;
      wait_until(write_edge + real'(step - 6) * core_period / 2.0);
      pulse_reset(100.0);
      wait_core(4);
      probe_fresh_marks($sformatf("rst_n at step %0d", step));
    end
    note("rst_n sweep done");

    // Core reset landing at each core cycle around the transfer
    reg_write(REG_MARK_SPACING, 32'd1000000);
    for (int step = 0; step < 25; step++) begin
      mark = smp_sampled + 300;
      schedule_mark(mark, 2);
      write_edge = edge_time(mark) + smp_period;
      reg_write_at(REG_CTRL, CTRL_CORE_RST, write_edge + real'(step - 22) * core_period);
      wait_sample(mark + 20);
      wait_ctrl_clear(CTRL_CORE_RST, "core reset sweep");
      clear_flags();
      probe_fresh_marks($sformatf("core reset at step %0d", step));
    end
    note("core reset sweep done");

    // Sample reset landing around the transfer: every record must follow a
    // presented mark, and the epoch after the reset is flagged
    reg_write(REG_CTRL, CTRL_CORE_RST);
    wait_ctrl_clear(CTRL_CORE_RST, "core reset before the sample reset sweep");
    reg_write(REG_MARK_SPACING, 32'(SHORT_SPACING));
    model_reset_core();
    first_mark();
    regular_mark(SHORT_EPOCH);
    check_records();
    for (int step = 0; step < 6; step++) begin
      int old_mark;
      int new_mark;
      int next_mark;
      real delta;
      old_mark = mark_after(SHORT_EPOCH, 4);
      new_mark = mark_after(SHORT_EPOCH, 4);
      next_mark = mark_after(SHORT_EPOCH, 4);
      write_edge = edge_time(old_mark) + smp_period;
      reg_write_at(REG_CTRL, CTRL_SMP_RST, write_edge + real'(3 * step - 14) * core_period);
      wait_sample(next_mark + 4);
      wait_until(record_deadline(next_mark, 8));
      found_new = 1'b0;
      found_next = 1'b0;
      epoch_new = -1;
      while (rx_taken < rx_count) begin
        index = rx_taken;
        rx_taken++;
        if (rx_length[index] != 8 || rx_bytes[rx_offset[index]] != 8'hA5) begin
          fail($sformatf("sample reset step %0d: malformed record of %0d bytes", step, rx_length[index]));
          continue;
        end
        delta = (rx_time[index] - mark_time_of[new_mark]) / core_period;
        if (delta >= LATENCY_PIN_MIN - 0.001 && delta <= LATENCY_PIN_MAX + 0.001) begin
          found_new = 1'b1;
          epoch_new = int'({rx_bytes[rx_offset[index] + 3], rx_bytes[rx_offset[index] + 2]});
          if (!(rx_bytes[rx_offset[index] + 1] & HDR_FIRST)) begin
            fail($sformatf("sample reset step %0d: the epoch after the reset is not flagged", step));
          end
          continue;
        end
        delta = (rx_time[index] - mark_time_of[next_mark]) / core_period;
        if (delta >= LATENCY_PIN_MIN - 0.001 && delta <= LATENCY_PIN_MAX + 0.001) begin
          found_next = 1'b1;
          if (rx_bytes[rx_offset[index] + 1] != 8'h00) begin
            fail($sformatf("sample reset step %0d: flags 0x%02x in the second epoch after the reset", step,
                           rx_bytes[rx_offset[index] + 1]));
          end
          if (epoch_new >= 0 && int'({rx_bytes[rx_offset[index] + 3], rx_bytes[rx_offset[index] + 2]}) != epoch_new + 1) begin
            fail($sformatf("sample reset step %0d: epoch numbers do not follow each other", step));
          end
          continue;
        end
        delta = (rx_time[index] - mark_time_of[old_mark]) / core_period;
        if (!(delta >= LATENCY_PIN_MIN - 0.001 && delta <= LATENCY_PIN_MAX + 0.001)) begin
          fail($sformatf("sample reset step %0d: record at %0.3f ns follows none of the step's marks", step,
                         rx_time[index]));
        end
      end
      if (!found_new || !found_next) begin
        fail($sformatf("sample reset step %0d: records after the reset missing (%0b %0b)", step, found_new, found_next));
      end
    end
    note("sample reset sweep done");
  endtask

  // ---------------------------------------------------------------------------
  // SPI framing, rst_n in a frame, register map and flag collisions
  // ---------------------------------------------------------------------------

  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    real start;
    real pulse_at;
    int mark;
    int rises;
    localparam int WORD = 32'h10A;

    boot();

    // A frame 50 ns after rst_n ends
    pulse_reset(100.0);
    spi_cs_rise = -1000.0;
    reg_write(REG_MARK_SPACING, 32'h12345);
    reg_expect(REG_MARK_SPACING, 32'h12345, 32'hFFFFFFFF, "frame right after rst_n");
    pulse_reset(100.0);
    check_reset_values("after rst_n");

    // Register map: unused bits, read-only registers and empty addresses
    note("register map");
    reg_write(REG_IRQ_EN, 32'hFFFFFFFF);
    reg_expect(REG_IRQ_EN, 32'h7F, 32'hFFFFFFFF, "IRQ_EN unused bits");
    reg_write(REG_CH_ENABLE, 32'hFFFFFFFF);
    reg_expect(REG_CH_ENABLE, {29'b0, sat_mask()}, 32'hFFFFFFFF, "CH_ENABLE above NUM_SAT");
    reg_write(REG_MARK_TIMEOUT, 32'hFFFFFFFF);
    reg_expect(REG_MARK_TIMEOUT, 32'hFFFFF, 32'hFFFFFFFF, "MARK_TIMEOUT unused bits");
    reg_write(channel_base(0, 0), 32'hFFFFFFFF);
    reg_expect(channel_base(0, 0), 32'h73, 32'hFFFFFFFF, "CH_CTRL unused bits");
    reg_write(channel_base(1, 0) + 5, 32'hFFFFFFFF);
    reg_expect(channel_base(1, 0) + 5, 32'h07FFFFFF, 32'hFFFFFFFF, "L2 A_INIT width");

    // Read back every code register at its width, once with bit 0 clear
    for (int band = 0; band < 3; band++) begin
      for (int channel = 0; channel < num_sat; channel++) begin
        for (int offset = 5; offset <= 8; offset++) begin
          data = (32'h1 << code_width(band)) - 32'h1;
          reg_write(channel_base(band, channel) + offset, 32'hFFFFFFFE);
          reg_expect(channel_base(band, channel) + offset, data & 32'hFFFFFFFE, 32'hFFFFFFFF,
                     $sformatf("band %0d channel %0d code register %0d with bit 0 clear", band, channel, offset));
          reg_write(channel_base(band, channel) + offset, 32'h1);
          reg_expect(channel_base(band, channel) + offset, 32'h1, 32'hFFFFFFFF,
                     $sformatf("band %0d channel %0d code register %0d with bit 0 set", band, channel, offset));
        end
      end
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, CHIP_ID, 32'hFFFFFFFF, "ID after a write");
    reg_write(REG_EPOCH, 32'hFFFFFFFF);
    reg_expect(REG_EPOCH, 32'h0000FFFF, 32'hFFFFFFFF, "EPOCH after a write");
    reg_expect('h00A, 32'h0, 32'hFFFFFFFF, "empty address");
    reg_expect('h015, 32'h0, 32'hFFFFFFFF, "empty address");
    reg_expect('h0FF, 32'h0, 32'hFFFFFFFF, "empty address");
    reg_expect('h50F, 32'h0, 32'hFFFFFFFF, "empty address");

    // Burst write with address increment, trailing read bits, cut words, unknown command
    burst[0] = 32'd40000;
    burst[1] = 32'd50000;
    reg_write_burst(REG_MARK_SPACING, 2);
    reg_expect(REG_MARK_SPACING, 32'd40000, 32'hFFFFFFFF, "first word of a burst");
    reg_expect(REG_MARK_TIMEOUT, 32'd50000, 32'hFFFFFFFF, "second word of a burst");
    set_header(8'h03, REG_ID);
    for (int i = 3; i < 10; i++) spi_tx[i] = 8'h00;
    spi_frame(10, -1.0);
    if (rx_word(4) !== CHIP_ID || spi_rx[8] !== 8'h00 || spi_rx[9] !== 8'h00) fail("read frame longer than one word");
    set_header(8'h02, REG_IRQ_EN);
    set_word(3, 32'h0000007F);
    spi_frame(5, -1.0);
    reg_expect(REG_IRQ_EN, 32'h7F, 32'hFFFFFFFF, "IRQ_EN after a cut word");
    set_header(8'h02, REG_MARK_SPACING);
    set_word(3, 32'd60000);
    set_word(7, 32'd70000);
    spi_frame(9, -1.0);
    reg_expect(REG_MARK_SPACING, 32'd60000, 32'hFFFFFFFF, "whole word before a cut word");
    reg_expect(REG_MARK_TIMEOUT, 32'd50000, 32'hFFFFFFFF, "cut second word");
    set_header(8'h55, 32'h0204);
    set_word(3, 32'h00000000);
    spi_tx[7] = 8'h02;
    spi_tx[8] = 8'h00;
    spi_tx[9] = 8'h04;
    set_word(10, 32'h0);
    spi_frame(14, -1.0);
    reg_expect(REG_IRQ_EN, 32'h7F, 32'hFFFFFFFF, "unknown command");
    reg_expect('h400, 32'h0, 32'hFFFFFFFF, "unknown command");

    // Frames at the shortest gap
    spi_gap = 50.0;
    for (int i = 0; i < 3; i++) begin
      reg_write(REG_IRQ_EN, 32'(i + 1));
      reg_expect(REG_IRQ_EN, 32'(i + 1), 32'hFFFFFFFF, "frames 50 ns apart");
    end
    spi_gap = 100.0;
    reg_write(REG_IRQ_EN, 32'h0);

    // rst_n at each bit of a memory write frame changes nothing
    note("rst_n at each bit of a write frame");
    mem_write(WORD, 32'h00005A5A);
    for (int k = 0; k < 56; k++) begin
      set_header(8'h12, WORD);
      set_word(3, 32'h02000412 ^ 32'(k));
      start = spi_cs_rise + spi_gap;
      if (spi_ready > start) start = spi_ready;
      if ($realtime + 10.0 > start) start = $realtime + 10.0;
      pulse_at = start + SPI_HALF + real'(k) * 2.0 * SPI_HALF - 20.0;
      fork
        begin
          wait_until(pulse_at);
          pulse_reset(100.0);
        end
      join_none
      spi_frame(7, start);
      wait_until(pulse_at + 101.0);
      mem_read(WORD, value);
      if (value !== 32'h00005A5A) fail($sformatf("memory write cut by rst_n at bit %0d changed the word to 0x%08x",
                                                 k, value));
      if (k % 8 == 7) begin
        reg_expect(REG_IRQ_EN, 32'h0, 32'hFFFFFFFF, "IRQ_EN after a cut frame");
      end
    end

    // rst_n at each half cycle after the last bit of a memory write: old or new word
    note("rst_n across the transfer of a memory write");
    previous = 32'h00005A5A;
    for (int k = 0; k < 32; k++) begin
      data = {16'h0000, 16'(16'h1100 + k)};
      start = spi_cs_rise + spi_gap;
      if (spi_ready > start) start = spi_ready;
      if ($realtime + 10.0 > start) start = $realtime + 10.0;
      pulse_at = start + frame_length(56) + real'(k) * core_period / 2.0;
      fork
        begin
          wait_until(pulse_at);
          pulse_reset(100.0);
        end
      join_none
      set_header(8'h12, WORD);
      set_word(3, data);
      spi_frame(7, start);
      wait_until(pulse_at + 101.0);
      mem_read(WORD, value);
      if (value !== previous && value !== data) begin
        fail($sformatf("memory write cut by rst_n %0d half cycles after its last bit left 0x%08x", k, value));
      end
      previous = value;
    end

    // A flag set in the same cycle as its clear stays set: sweep the clear across an early mark
    note("FLAGS clear against a set");
    reg_write(REG_MARK_SPACING, 32'd1000000);
    reg_write(REG_IRQ_EN, FLAG_MARK_EARLY);
    smp_source = 1;
    mark = smp_sampled + 20;
    schedule_mark(mark, 2);
    wait_sample(mark + 20);
    clear_flags();
    for (int step = 0; step < 24; step++) begin
      mark = smp_sampled + 300;
      schedule_mark(mark, 2);
      rises = irq_rises;
      reg_write_at(REG_FLAGS, FLAG_MARK_EARLY, edge_time(mark) + smp_period + real'(step - 14) * core_period);
      wait_sample(mark + 20);
      reg_read(REG_FLAGS, value);
      if (irq_rises == rises && !(value & FLAG_MARK_EARLY)) begin
        fail($sformatf("MARK_EARLY lost to a clear landing with it (step %0d)", step));
      end
      if (((value & FLAG_MARK_EARLY) != 0) !== (rec_epoch_irq === 1'b1)) begin
        fail($sformatf("rec_epoch_irq %b against FLAGS 0x%02x with IRQ_EN on MARK_EARLY", rec_epoch_irq, value));
      end
      clear_flags();
      wait_core(12);
      if (rec_epoch_irq !== 1'b0) fail("rec_epoch_irq stays high after FLAGS is cleared");
    end
    reg_write(REG_FLAGS, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Core clock off its nominal rate
  // ---------------------------------------------------------------------------

  task automatic test_ppm();
    logic [31:0] value;
    int seen_overflow;
    int index;

    boot();
    smp_source = 1;
    if (ppm >= 0.0) begin
      // A fast core loses no sample: the phases in every record are exact
      choose_all_quiet();
      program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
      first_mark();
      for (int k = 0; k < 3; k++) regular_mark(SHORT_EPOCH);
      check_records();
      reg_expect(REG_FLAGS, FLAG_RECORD_DONE, 32'h6F, "FLAGS with a fast core");
      expect_epoch_latency("fast core");
      expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 3, "records measured with a fast core");
    end else begin
      // A slow core overflows the FIFO, which is flagged
      reg_write(REG_MARK_SPACING, 32'(SHORT_SPACING));
      reg_write(REG_MARK_TIMEOUT, 32'(LONG_TIMEOUT));
      first_mark();
      seen_overflow = -1;
      for (int k = 0; k < 40 && seen_overflow < 0; k++) begin
        model_flags_free = HDR_OVERFLOW;
        regular_mark(SHORT_EPOCH);
        reg_read(REG_FLAGS, value);
        if (value & FLAG_UNDERFLOW) fail("FIFO underflow flagged with a slow core");
        if (value & FLAG_OVERFLOW) seen_overflow = k;
      end
      if (seen_overflow < 0) begin
        fail("no FIFO overflow flagged within 40 epochs");
      end else begin
        note($sformatf("FIFO overflow flagged in epoch %0d", seen_overflow));
        model_flags_free = HDR_OVERFLOW;
        regular_mark(SHORT_EPOCH);
        check_records();
        index = 0;
        for (int r = 0; r < rx_count; r++) begin
          if (rx_bytes[rx_offset[r] + 1] & HDR_OVERFLOW) index++;
        end
        if (index == 0) fail("no record carries the FIFO overflow flag");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host memory requests against the estimator and the dump
  // ---------------------------------------------------------------------------

  logic [31:0] mem_rdata_last = 32'h0;

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] in_frame;
    logic [31:0] data;
    int words [0:13];
    logic [31:0] bank_words [0:7];
    int address;
    int mark;
    int kind;
    int fit_length;
    int offsets [0:6];
    real post;
    real mark_edge;
    logic done;
    int power_up_measured;
    int reset_measured;
    logic [31:0] fit_before;
    logic [31:0] slot_words [72];
    logic [31:0] residual_words [24];
    int slot_count;
    int slot_changed;
    int residual_changed;
    logic slot_data;
    logic residual_data;

    boot();
    smp_source = 1;

    // Read every bank in turn as the first crossbar accesses after power-up.
    // The probe's bank after a reset is not given, but once a read is measured
    // the probe moves on to the bank that is read next.
    note("first crossbar reads after power-up");
    read_first_banks("banks 0 to 2 after power-up", power_up_measured);
    for (int bank = 3; bank < 8; bank++) post_read(bank * 256 + 5, -1.0);
    expect_host_reads_measured(8, (power_up_measured > 0) ? power_up_measured + 5 : 1, "every bank after power-up");

    // Repeat the first reads after rst_n, which must leave the probe as power-up does
    pulse_reset(100.0);
    read_first_banks("banks 0 to 2 after rst_n", reset_measured);
    if (reset_measured != power_up_measured) begin
      fail($sformatf("banks 0 to 2 after rst_n: %0d reads measured, expected %0d as after power-up", reset_measured,
                     power_up_measured));
    end

    // Assert rst_n across the crossbar transfer of a read
    note("rst_n across the transfer of a read");
    sweep_reset_over_read(reset_measured);

    // Reference banks at the grid edges of every band, read at 10 MHz
    note("reference bank addresses");
    words = '{0, 1, 63, 64, 65, 66, 128, 129, 130, 131, 193, 194, 195, 255};
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 14; i++) begin
        data = {hash12(bank * 300 + i), 4'h0, hash12(bank * 300 + i + 7), 4'(i)};
        mem_write(bank * 256 + words[i], data);
      end
    end
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 14; i++) begin
        data = {hash12(bank * 300 + i), 4'h0, hash12(bank * 300 + i + 7), 4'(i)};
        mem_expect(bank * 256 + words[i], ref_word(data[15:0]), "reference word read in its own frame");
      end
    end
    expect_host_reads_measured(4 * 14, 0, "reference reads");
    reg_expect(REG_MEM_RDATA, ref_word(data[15:0]), 32'hFFFFFFFF, "MEM_RDATA after a read");
    reg_expect(REG_FLAGS, 32'h0, FLAG_MEM_LATE | FLAG_MEM_OVERRUN, "FLAGS after idle memory reads");

    // Shape and residual banks discard writes. The latency probe takes the
    // banks round-robin, so two passes over all eight measure at least eight reads
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    for (int bank = 0; bank < 8; bank++) begin
      mem_read(bank * 256 + 5, bank_words[bank]);
      if (bank >= 4) mem_write(bank * 256 + 5, ~bank_words[bank]);
    end
    for (int bank = 0; bank < 8; bank++) begin
      mem_expect(bank * 256 + 5, bank_words[bank], (bank >= 4) ? "write to a bank that discards writes"
                                                                 : "reference word read twice");
    end
    expect_host_reads_measured(2 * 8, 8, "reads of every bank in turn");

    // Quiet channels with longer searches
    choose_all_quiet();
    for (int channel = 0; channel < num_sat; channel++) begin
      cfg_los_start[channel] = 8'(-128 + rand_range(0, 8));
      cfg_w1_los[channel] = 8'd64;
      cfg_w1_refl[channel] = 8'd32;
      cfg_refl_start[channel] = 8'(rand_range(1, 20));
      cfg_wn[channel] = 8'd16;
      cfg_refl_count[channel] = 2'd2;
    end
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
    fit_length = 130 + (6 * 64 + 186) + 2 * (6 * 32 + 186) + 9 * (6 * 16 + 186);
    first_mark();
    regular_mark(SHORT_EPOCH);
    check_records();
    mem_read(32'h000, mem_rdata_last);

    // One request in each phase of a fit: load, residual, search, normalize,
    // model write, and the next channel's fit
    // Offsets from the start of the fit: load, residual, search, normalize and
    // model write of the first ray step, a later search, then the next channel
    // or the last iterations; each leaves time to read STATUS while still busy
    offsets = '{20, 160, 420, 605, 650, 1500, (num_sat >= 2) ? fit_length + 100 : 2500};
    for (int p = 0; p < 7; p++) begin
      kind = p % 4;
      reg_write(REG_FLAGS, FLAG_MEM_LATE | FLAG_MEM_OVERRUN);
      mark = mark_after(SHORT_EPOCH, 4);
      mark_edge = edge_time(mark);
      post = mark_edge + real'(12 + 3 + 8 * num_sat + offsets[p]) * core_period;
      address = (kind == 0) ? 256 + 64 : ((kind == 1) ? 3 * 256 + 129 : ((kind == 2) ? 4 * 256 + 32 * (p % 8) + 3
                                                                                       : 7 * 256 + 40));
      data = {16'h0000, 16'h8000 | 16'(p)};

      // Window write and commit during the first search: the fit in progress keeps its windows
      if (p == 3) begin
        cfg_los_start[0] = 8'(-120);
        check_quiet(0);
        reg_write_at('h400, {8'b0, cfg_w1_los[0], 8'b0, cfg_los_start[0]},
                     mark_edge + real'(12 + 3 + 8 * num_sat + 300) * core_period);
        model_mark(mark, 1'b1);
        commit();
        mem_read(address, in_frame);
      end else if (kind == 0) begin
        mem_write_at(address, data, post);
        model_mark(mark, 1'b1);
      end else begin
        mem_read_at(address, post, in_frame);
        model_mark(mark, 1'b1);
      end
      reg_read(REG_STATUS, status);
      if ((status & (STATUS_MEM_BUSY | STATUS_EST_BUSY)) != (STATUS_MEM_BUSY | STATUS_EST_BUSY)) begin
        fail($sformatf("request %0d during a fit: STATUS 0x%02x, expected MEM_BUSY and EST_BUSY", p, status));
      end
      if (kind != 0) begin
        if (in_frame !== mem_rdata_last) begin
          fail($sformatf("read %0d during a fit returned 0x%08x in its frame, expected the previous MEM_RDATA 0x%08x",
                         p, in_frame, mem_rdata_last));
        end
        reg_expect(REG_FLAGS, FLAG_MEM_LATE, FLAG_MEM_LATE, "MEM_LATE after a read during a fit");
      end

      // A second request while the first waits is discarded
      if (p == 2) begin
        mem_write(2 * 256 + 1, 32'h00007777);
        reg_expect(REG_FLAGS, FLAG_MEM_OVERRUN, FLAG_MEM_OVERRUN, "MEM_OVERRUN after a second request");
      end

      // Wait until_time the request is done: never while the estimator is busy
      done = 1'b0;
      while (!done) begin
        reg_read(REG_STATUS, status);
        if (!(status & STATUS_MEM_BUSY)) begin
          done = 1'b1;
          if (status & STATUS_EST_BUSY) fail($sformatf("request %0d done while the estimator is busy", p));
        end else if ($realtime > mark_edge + real'(HOST_WAIT_MAX + 1200) * core_period) begin
          fail($sformatf("request %0d still waiting %0d cycles after the mark", p, HOST_WAIT_MAX + 1200));
          done = 1'b1;
        end
      end
      if (kind == 0) begin
        mem_read(address, mem_rdata_last);
        if (mem_rdata_last !== ref_word(data[15:0])) begin
          fail($sformatf("reference word written during a fit reads 0x%08x", mem_rdata_last));
        end
      end else begin
        reg_read(REG_MEM_RDATA, value);
        mem_read(address, mem_rdata_last);
        if (value !== mem_rdata_last) begin
          fail($sformatf("read %0d during a fit left MEM_RDATA 0x%08x, the word reads 0x%08x", p, value,
                         mem_rdata_last));
        end
      end
      if (p == 2) begin
        data = {hash12(2 * 300 + 1), 4'h0, hash12(2 * 300 + 1 + 7), 4'd1};
        mem_read(2 * 256 + 1, mem_rdata_last);
        if (mem_rdata_last !== ref_word(data[15:0])) begin
          fail($sformatf("the discarded request changed its word to 0x%08x", mem_rdata_last));
        end
      end
      check_records();
    end

    // A shape read posted at the mark waits for the dump and returns the new word
    note("shape read against the dump");
    ctrl_fit = 32'h0;
    reg_write(REG_CTRL, 32'h0);
    address = 4 * 256 + 32 * (model_epoch % 8) + 2;
    mem_read(address, value);
    reg_write(REG_FLAGS, FLAG_MEM_LATE);
    mark = mark_after(SHORT_EPOCH, 4);
    model_skip_blocks = 1'b1;
    model_flags_free = HDR_FIT_LATE;
    mem_read_at(address, edge_time(mark) + 11.0 * core_period, in_frame);
    model_mark(mark, 1'b1);
    reg_expect(REG_FLAGS, 32'h0, FLAG_MEM_LATE, "MEM_LATE after a shape read with the estimator idle");
    mem_read(address, value);
    if (in_frame !== value) fail($sformatf("shape read at the dump returned 0x%08x, the new word is 0x%08x", in_frame,
                                           value));
    ctrl_fit = CTRL_FIT_EN;
    reg_write(REG_CTRL, CTRL_FIT_EN);
    regular_mark(SHORT_EPOCH);
    check_records();

    // The first mark after a core datapath reset ends no epoch and must start no dump, fit or record.
    // Slot 7, where a dump of epoch 0xFFFF would go, still holds the shapes of epoch 7 here.
    note("first mark after a core datapath reset");
    reg_write(REG_CTRL, CTRL_CORE_RST | ctrl_fit);
    model_reset_core();
    wait_ctrl_clear(CTRL_CORE_RST, "core datapath reset before its first mark");
    reg_read(REG_FIT_CYCLES, fit_before);
    address = 3 * 256 + 129;
    mem_read(address, data);
    slot_count = 24 * num_sat;
    slot_data = 1'b0;
    residual_data = 1'b0;
    for (int word = 0; word < slot_count; word++) begin
      mem_read(slot_address(word), slot_words[word]);
      if (slot_words[word] != 32'h0) slot_data = 1'b1;
    end
    for (int word = 0; word < 24; word++) begin
      mem_read(7 * 256 + word, residual_words[word]);
      if (residual_words[word] != 32'h0) residual_data = 1'b1;
    end
    if (!slot_data || !residual_data) begin
      fail("test sequence: the shape slot or the residual bank holds no data to compare");
    end

    // Post a read where the dump and fit would start. MEM_RDATA must hold another word, because a late
    // read returns its previous contents.
    if (residual_words[23] === data) fail("test sequence: MEM_RDATA already holds the word read at the mark");
    reg_write(REG_FLAGS, FLAG_MEM_LATE | FLAG_MEM_OVERRUN);
    mark = mark_soon(400, 4);
    mem_read_at(address, edge_time(mark) + real'(12 + 3 + 8 * num_sat + 20) * core_period, in_frame);
    wait_sample(mark + 4);
    model_mark(mark, 1'b1);
    reg_read(REG_STATUS, status);
    if (status & (STATUS_EST_BUSY | STATUS_MEM_BUSY)) begin
      fail($sformatf("first mark after a core datapath reset: STATUS 0x%02x, expected EST_BUSY and MEM_BUSY low",
                     status));
    end
    if (in_frame !== data) begin
      fail($sformatf("first mark after a core datapath reset: read posted after the mark returned 0x%08x %s 0x%08x",
                     in_frame, "in its frame, expected", data));
    end
    read_flags(flags);
    if (flags & FLAG_MEM_LATE) begin
      fail($sformatf("first mark after a core datapath reset: FLAGS 0x%02x with MEM_LATE", flags));
    end

    // Compare the banks and FIT_CYCLES once any fit has ended
    while ((status & (STATUS_EST_BUSY | STATUS_MEM_BUSY))
           && $realtime < edge_time(mark) + real'(HOST_WAIT_MAX) * core_period) begin
      reg_read(REG_STATUS, status);
    end
    slot_changed = 0;
    for (int word = 0; word < slot_count; word++) begin
      mem_read(slot_address(word), value);
      if (value !== slot_words[word]) begin
        if (slot_changed < 2) begin
          fail($sformatf("first mark after a core datapath reset: shape word 0x%03x of slot 7 reads 0x%08x, was 0x%08x",
                         slot_address(word), value, slot_words[word]));
        end
        slot_changed++;
      end
    end
    residual_changed = 0;
    for (int word = 0; word < 24; word++) begin
      mem_read(7 * 256 + word, value);
      if (value !== residual_words[word]) begin
        if (residual_changed < 2) begin
          fail($sformatf("first mark after a core datapath reset: residual word %0d reads 0x%08x, was 0x%08x", word,
                         value, residual_words[word]));
        end
        residual_changed++;
      end
    end
    if (slot_changed + residual_changed > 0) begin
      note($sformatf("%0d of %0d shape words and %0d of 24 residual words changed at the first mark after the reset",
                     slot_changed, slot_count, residual_changed));
    end
    reg_read(REG_FIT_CYCLES, value);
    if (value !== fit_before) begin
      fail($sformatf("first mark after a core datapath reset: FIT_CYCLES 0x%08x, was 0x%08x", value, fit_before));
    end
    expect_no_record(record_deadline(mark, 8 + 72 * num_sat), "first mark after a core datapath reset");
  endtask

  // Shape word of the epoch 0xFFFF slot: band, then channel, then tap
  function automatic int slot_address(int word);
    int band;
    int channel;
    band = word / (8 * num_sat);
    channel = (word / 8) % num_sat;
    return (4 + band) * 256 + 32 * 7 + 8 * channel + word % 8;
  endfunction

  // ---------------------------------------------------------------------------
  // Commit against the mark, shadow writes, record interrupt, aborted latency
  // ---------------------------------------------------------------------------

  // Returns 1 when the commit became active at this mark
  task automatic commit_probe(int step, output logic applied);
    int mark;
    logic [31:0] ctrl;
    logic [31:0] epoch;
    int previous;
    mark = mark_after(SHORT_EPOCH, 4);
    previous = settings_epoch;
    reg_write_at(REG_CTRL, CTRL_COMMIT | ctrl_fit, edge_time(mark) + smp_period + real'(step) * core_period);
    model_commit();
    wait_sample(mark + 100);
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_EPOCH, epoch);
    applied = !ctrl[0];
    model_mark(mark, applied);
    if (int'(epoch[31:16]) != settings_epoch) begin
      fail($sformatf("commit at step %0d: EPOCH settings field %0d, expected %0d", step, epoch[31:16], settings_epoch));
    end
    if (!applied) begin
      regular_mark(SHORT_EPOCH);
      reg_expect(REG_CTRL, 32'h0, CTRL_COMMIT, "commit one mark later");
    end
    check_records();
    note($sformatf("commit with its last bit %0d core cycles after the marked sample is written: %s", step,
                   applied ? "active at this mark" : "active at the next mark"));
  endtask

  task automatic test_settings();
    logic applied;
    int rises;
    int record;
    real delta;
    int low;
    int high;
    int middle;
    int mark;
    logic [31:0] value;
    logic [31:0] count;

    boot();
    smp_source = 1;
    reg_write(REG_MARK_SPACING, 32'(SHORT_SPACING));
    reg_write(REG_MARK_TIMEOUT, 32'(LONG_TIMEOUT));
    first_mark();

    // Commit moved across the mark one core cycle at a time: well before is
    // active at this mark, well after at the next, with one step between
    low = -16;
    high = 12;
    commit_probe(low, applied);
    if (!applied) fail("a commit well before the mark was not active at it");
    commit_probe(high, applied);
    if (applied) fail("a commit well after the mark was active at it");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      commit_probe(middle, applied);
      if (applied) low = middle;
      else high = middle;
    end
    commit_probe(low, applied);
    if (!applied) fail($sformatf("commit at step %0d changed outcome on a second try", low));
    commit_probe(high, applied);
    if (applied) fail($sformatf("commit at step %0d changed outcome on a second try", high));

    // Settings reach the records of the epoch they became active in
    note("committed settings in the records");
    choose_all_quiet();
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
    regular_mark(SHORT_EPOCH);
    regular_mark(SHORT_EPOCH);

    // A shadow write while a commit is pending goes with that commit
    cfg_los_start[0] = 8'(-124);
    write_windows(0);
    commit();
    cfg_los_start[0] = 8'(-110);
    cfg_wn[0] = 8'd4;
    write_windows(0);
    regular_mark(SHORT_EPOCH);
    regular_mark(SHORT_EPOCH);
    check_records();

    // RECORD_DONE raises the interrupt until_time cleared; writing 0 clears nothing
    note("record interrupt");
    reg_write(REG_IRQ_EN, FLAG_RECORD_DONE);
    clear_flags();
    if (rec_epoch_irq !== 1'b0) fail("rec_epoch_irq high with FLAGS clear");
    rises = irq_rises;
    record = rx_count;
    regular_mark(SHORT_EPOCH);
    check_records();
    wait_core(20);
    if (rec_epoch_irq !== 1'b1) fail("rec_epoch_irq low after a record with RECORD_DONE enabled");

    // Expect one rise, at the clk_rec falling edge that ends the record's last byte
    if (rx_count != record + 1 || irq_rises != rises + 1) begin
      fail($sformatf("%0d records and %0d rec_epoch_irq rises in an epoch with RECORD_DONE enabled, expected 1 and 1",
                     rx_count - record, irq_rises - rises));
    end else begin
      delta = (irq_rise_time - rx_last_time[record]) / core_period;
      note($sformatf("rec_epoch_irq rose %0.2f core periods after the record's last byte went out", delta));
      if (delta < 1.999 || delta > 2.001) begin
        fail($sformatf("rec_epoch_irq rose %0.2f core periods after the record's last byte went out, expected 2",
                       delta));
      end
    end
    reg_write(REG_FLAGS, 32'h0);
    reg_expect(REG_FLAGS, FLAG_RECORD_DONE, FLAG_RECORD_DONE, "FLAGS after writing 0");

    // Write ones to other addresses, which must leave FLAGS alone
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_write('h00A, 32'hFFFFFFFF);
    reg_write(REG_IRQ_EN, FLAG_RECORD_DONE);
    reg_expect(REG_FLAGS, FLAG_RECORD_DONE, FLAG_RECORD_DONE, "FLAGS after writes to other registers");
    if (rec_epoch_irq !== 1'b1) fail("rec_epoch_irq low after writes to other registers");
    reg_write(REG_FLAGS, FLAG_RECORD_DONE);
    wait_core(12);
    if (rec_epoch_irq !== 1'b0) fail("rec_epoch_irq high after RECORD_DONE is cleared");
    reg_write(REG_IRQ_EN, 32'h0);

    // A core reset between a mark and its record aborts that measurement
    note("latency measurement aborted by a core reset");
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    regular_mark(SHORT_EPOCH);
    check_records();
    expect_epoch_latency("before the aborted measurement");
    expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 1, "records measured before the core reset");
    mark = mark_after(SHORT_EPOCH, 4);
    wait_sample(mark + 3000);
    model_mark(mark, 1'b1);
    model_drop_last();
    reg_write(REG_CTRL, CTRL_CORE_RST | CTRL_COMMIT | ctrl_fit);
    model_commit();
    model_reset_core();
    expect_no_record(edge_time(mark) + (LATENCY_PIN_MAX + 500.0) * core_period, "core reset before the record");
    expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 1, "records measured after the aborted one");
    expect_epoch_latency("after the aborted measurement");
    first_mark();
    regular_mark(SHORT_EPOCH);
    check_records();
    expect_monitor_count(REG_EPOCH_LATENCY_MAX, 31, 24, 2, "records measured after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Early, bouncing, held and missing marks
  // ---------------------------------------------------------------------------

  task automatic test_marks();
    logic [31:0] value;
    logic [31:0] epoch_before;
    int mark;
    int index;

    boot();
    smp_source = 1;
    choose_all_quiet();
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, 30000);
    first_mark();
    regular_mark(SHORT_EPOCH);

    // A one-sample glitch inside the epoch is early and its sample is processed
    note("glitch mark");
    schedule_mark(last_mark + 500, 1);
    wait_sample(last_mark + 520);
    model_flags = model_flags | HDR_EARLY;
    reg_expect(REG_FLAGS, FLAG_MARK_EARLY, FLAG_MARK_EARLY | FLAG_MARK_MISSING, "FLAGS after a glitch mark");
    clear_flags();
    regular_mark(SHORT_EPOCH);

    // A bouncing mark gives one boundary, and its second edge is early
    note("bouncing mark");
    mark = last_mark + SHORT_EPOCH;
    last_mark = mark;
    schedule_mark(mark, 2);
    schedule_mark(mark + 3, 2);
    wait_sample(mark + 30);
    model_mark(mark, 1'b1);
    model_flags = HDR_EARLY;
    reg_expect(REG_FLAGS, FLAG_MARK_EARLY, FLAG_MARK_EARLY, "FLAGS after a bouncing mark");
    clear_flags();

    // A mark held high for 3,000 samples is one boundary
    note("held mark");
    mark = mark_after(SHORT_EPOCH, 3000);
    wait_sample(mark + 3100);
    model_mark(mark, 1'b1);
    reg_expect(REG_FLAGS, 32'h0, FLAG_MARK_EARLY | FLAG_MARK_MISSING, "FLAGS after a held mark");
    reg_read(REG_EPOCH, epoch_before);

    // A missing mark is flagged once MARK_TIMEOUT has passed
    note("missing mark");
    mark = mark_after(SHORT_EPOCH + 12000, 4);
    wait_sample(mark - SHORT_EPOCH - 12000 + 10500);
    reg_expect(REG_FLAGS, FLAG_MARK_MISSING, FLAG_MARK_MISSING | FLAG_MARK_EARLY, "FLAGS after a missing mark");
    model_flags = model_flags | HDR_MISSING;
    reg_write(REG_MARK_TIMEOUT, 32'd400000);
    wait_sample(mark + 4);
    model_mark(mark, 1'b1);
    clear_flags();
    reg_read(REG_EPOCH, value);
    if (value[15:0] != epoch_before[15:0] + 16'd1) fail("the late mark did not count as one epoch");

    // A limit written below the age already passed flags the epoch at once, and only once
    note("mark timeout lowered below the mark age");
    reg_write(REG_IRQ_EN, FLAG_MARK_MISSING);
    reg_write_at(REG_MARK_TIMEOUT, 32'd5000, edge_time(mark) + 20000.0 * core_period);
    wait_core(200);
    read_flags(value);
    if (!(value & FLAG_MARK_MISSING)) begin
      fail($sformatf("MARK_TIMEOUT lowered to 5000 at a mark age of 20000 cycles: FLAGS 0x%02x without MARK_MISSING",
                     value));
    end
    if (rec_epoch_irq !== 1'b1) begin
      fail("MARK_TIMEOUT lowered below the mark age: rec_epoch_irq low with MARK_MISSING enabled");
    end
    reg_write(REG_FLAGS, FLAG_MARK_MISSING);
    wait_core(2000);
    read_flags(value);
    if (value & FLAG_MARK_MISSING) fail("MARK_MISSING set again in the epoch after it was cleared");
    reg_write(REG_IRQ_EN, 32'h0);

    // A zero limit turns the watchdog off. Header bit 2 of the ending epoch is left out of the record
    // comparison and checked here with its own message.
    reg_write(REG_MARK_TIMEOUT, 32'h0);
    reg_write(REG_FLAGS, FLAG_MARK_MISSING);
    mark = mark_after(15000, 4);
    wait_sample(mark + 4);
    model_flags_free = HDR_MISSING;
    model_mark(mark, 1'b1);
    check_records();
    index = rx_taken - 1;
    if (index >= 0 && {rx_bytes[rx_offset[index] + 3], rx_bytes[rx_offset[index] + 2]} == 16'(model_epoch - 1)
        && !(rx_bytes[rx_offset[index] + 1] & HDR_MISSING)) begin
      fail($sformatf("MARK_TIMEOUT lowered below the mark age: record of epoch %0d has header flags 0x%02x %s",
                     model_epoch - 1, rx_bytes[rx_offset[index] + 1], "without bit 2"));
    end
    read_flags(value);
    if (value & FLAG_MARK_MISSING) fail("MARK_TIMEOUT 0 set MARK_MISSING");
    regular_mark(SHORT_EPOCH);
    check_records();
    reg_expect(REG_FLAGS, FLAG_RECORD_DONE, 32'h0F | FLAG_RECORD_DONE, "FLAGS after the mark cases");
  endtask

  // ---------------------------------------------------------------------------
  // Fit corner cases: zero shapes, out-of-table reads, clamped windows, budgets
  // ---------------------------------------------------------------------------

  task automatic check_fit_cycles(int expected, int fits, int budget, string what);
    logic [31:0] value;
    reg_read(REG_FIT_CYCLES, value);
    note($sformatf("%s: longest fit %0d cycles over %0d fits, expected %0d", what, value[15:0], value[31:16], expected));
    if (value[15:0] == 16'd0 || value[15:0] > 16'(budget)) begin
      fail($sformatf("%s: fit of %0d cycles, budget %0d", what, value[15:0], budget));
    end
    if (int'(value[15:0]) != expected) begin
      fail($sformatf("%s: longest fit %0d cycles, expected exactly %0d from the windows", what, value[15:0], expected));
    end
    if (int'(value[31:16]) != fits) fail($sformatf("%s: %0d fits measured, expected %0d", what, value[31:16], fits));
  endtask

  task automatic test_fit();
    int expected;
    int big;
    int mark;
    int previous;

    boot();

    // Constant samples against a carrier of 1/8 cycle per sample and a halted
    // code sum to zero over an epoch of 8,200 samples, so channel 0's shapes are zero
    smp_source = 3;
    smp_const = 12'h000;
    choose_all_quiet();
    for (int band = 0; band < 3; band++) begin
      cfg_car_rate[0][band] = 32'h20000000;
      cfg_code_rate[0][band] = 32'h0;
      cfg_sign_mode[0][band] = 2'd2;
      cfg_offset[0][band][0] = 8'h80;
      cfg_offset[0][band][1] = 8'hC0;
      cfg_offset[0][band][2] = 8'hFF;
      cfg_offset[0][band][3] = 8'h00;
      cfg_offset[0][band][4] = 8'h01;
      cfg_offset[0][band][5] = 8'h40;
      cfg_offset[0][band][6] = 8'h7E;
      cfg_offset[0][band][7] = 8'h7F;
    end
    cfg_zero_shape[0] = 1'b1;
    cfg_los_start[0] = 8'hF8;
    cfg_w1_los[0] = 8'd18;
    cfg_refl_start[0] = 8'd2;
    cfg_w1_refl[0] = 8'd11;
    cfg_wn[0] = 8'd9;
    cfg_refl_count[0] = 2'd1;

    // Planned windows on channel 1, and the smallest clamps on channel 2
    if (num_sat >= 2) begin
      cfg_los_start[1] = 8'h80;
      cfg_w1_los[1] = 8'd64;
      cfg_refl_start[1] = 8'd1;
      cfg_w1_refl[1] = 8'd96;
      cfg_wn[1] = 8'd16;
      cfg_refl_count[1] = 2'd2;
    end
    if (num_sat >= 3) begin
      cfg_los_start[2] = 8'(-100);
      cfg_w1_los[2] = 8'd1;
      cfg_refl_start[2] = 8'd30;
      cfg_w1_refl[2] = 8'd2;
      cfg_wn[2] = 8'd2;
      cfg_refl_count[2] = 2'd3;
    end
    program_channels(sat_mask(), 1'b1, SHORT_SPACING, LONG_TIMEOUT);
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    first_mark();
    expected = fit_cycles_longest(sat_mask());

    // Give channel 0 no reflection for the second epoch
    cfg_w1_los[0] = 8'd21;
    cfg_w1_refl[0] = 8'd30;
    cfg_wn[0] = 8'd6;
    cfg_refl_count[0] = 2'd0;
    write_windows(0);
    commit();

    // Read each epoch's fits once the estimator must be idle
    regular_mark(SHORT_EPOCH);
    wait_sample(last_mark + EST_BUSY_MAX / 3 + 100);
    check_fit_cycles(expected, num_sat, FIT_BUDGET_PLANNED, "first epoch of fits");
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    expected = fit_cycles_longest(sat_mask());
    regular_mark(SHORT_EPOCH);
    check_records();
    check_fit_cycles(expected, num_sat, FIT_BUDGET_PLANNED, "second epoch of fits");

    // The largest windows, written above their clamps
    note("largest windows");
    big = (num_sat >= 2) ? 1 : 0;
    cfg_zero_shape[big] = 1'b0;
    for (int band = 0; band < 3; band++) begin
      cfg_car_rate[big][band] = rand32();
      cfg_code_rate[big][band] = 32'h05D00000 + (rand32() & 32'h000FFFFF);
      cfg_sign_mode[big][band] = 2'(band % 2);
      for (int tap = 0; tap < 8; tap++) cfg_offset[big][band][tap] = 8'd127;
    end
    cfg_los_start[big] = 8'h80;
    cfg_w1_los[big] = 8'd255;
    cfg_refl_start[big] = 8'd1;
    cfg_w1_refl[big] = 8'd255;
    cfg_wn[big] = 8'd255;
    cfg_refl_count[big] = 2'd3;
    write_channel(big);
    commit();
    regular_mark(SHORT_EPOCH);
    previous = last_mark;
    mark = mark_after(SHORT_EPOCH, 4);
    wait_sample(previous + 6500);
    reg_write(REG_MONITOR_CLEAR, 32'h1);
    wait_sample(mark + 4);
    model_mark(mark, 1'b1);
    check_records();
    check_fit_cycles(fit_cycles_longest(sat_mask()), num_sat, FIT_BUDGET_LARGEST, "largest windows");
  endtask

  // ---------------------------------------------------------------------------
  // Test mode with scan_en low: every flop captures on clk_core
  // ---------------------------------------------------------------------------

  // Two words of reference bank 2 and the word after them
  localparam int TEST_WORD = 2 * 256 + 64;

  task automatic test_test_mode();
    logic [31:0] original [0:2];
    logic [31:0] written [0:1];
    logic [31:0] value;
    logic rec_last;
    int bits;

    boot();

    // Give the words known contents in functional mode
    for (int i = 0; i < 3; i++) begin
      value = rand32();
      original[i] = {16'h0000, value[15:0]};
      mem_write(TEST_WORD + i, original[i]);
    end
    for (int i = 0; i < 2; i++) written[i] = {16'h0000, ~original[i][15:0]};

    // Enter test mode under rst_n
    note("entering test mode");
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(100.0);

    // With spi_cs_n high the SPI logic runs from rst_n on clk_core, one bit a
    // cycle. Shift in a two-word memory write and cut the third word with rst_n.
    set_header(8'h12, TEST_WORD);
    set_word(3, written[0]);
    set_word(7, written[1]);
    bits = 88;
    @(negedge clk_core);
    spi_mosi = spi_tx[0][7];
    #(1.0);
    rst_n = 1'b1;
    rec_last = clk_rec;
    for (int i = 0; i < bits + 24; i++) begin
      @(posedge clk_core);
      if (spi_miso !== 1'b0) fail($sformatf("test mode: spi_miso is %b at bit %0d of a write frame", spi_miso, i));
      if (rec_valid !== 1'b0 || rec_epoch_irq !== 1'b0) begin
        fail($sformatf("test mode: rec_valid %b and rec_epoch_irq %b with no mark and no flag enabled", rec_valid,
                       rec_epoch_irq));
      end
      @(negedge clk_core);
      if (clk_rec !== !rec_last) fail($sformatf("test mode: clk_rec is %b after core edge %0d", clk_rec, i));
      rec_last = clk_rec;
      spi_mosi = (i + 1 < bits) ? spi_tx[(i + 1) / 8][7 - (i + 1) % 8] : 1'b0;
    end
    note("test-mode frame shifted");

    // Leave test mode under rst_n and read the words in functional mode
    rst_n = 1'b0;
    #(50.0);
    test_mode = 1'b0;
    pulse_reset(100.0);
    wait_core(4);
    check_reset_values("after test mode");
    mem_expect(TEST_WORD, ref_word(written[0][15:0]), "first word written in test mode");
    mem_expect(TEST_WORD + 1, ref_word(written[1][15:0]), "second word written in test mode");
    mem_expect(TEST_WORD + 2, ref_word(original[2][15:0]), "word cut by rst_n in test mode");
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // Give rst_n and the SPI frame reset a falling edge at power-up, so that a random start state is cleared
  initial begin
    #1ns;
    rst_n = 1'b0;
    #1ns;
    spi_cs_n = 1'b1;
  end

  initial begin
    logic [63:0] seed_mix;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.405;
    seed_mix = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    rng = (seed_mix == 0) ? 64'h1 : seed_mix;
    void'(rand32());

    // The sample clock is exactly three nominal core periods; +ppm moves clk_core alone
    core_period = period_ns / (1.0 + ppm * 1.0e-6);

    // A slow core lets the FIFO back up, which delays the pop by up to eight
    // words of three cycles; the pin window holds only for locked clocks
    if (ppm < 0.0) LATENCY_PIN_MAX = 24011.0 + 24.0;
    smp_period = 3.0 * period_ns;
    smp_phase = real'(rand32() % 32'd100000) / 100000.0 * smp_period;

    // Keep sample edges clear of core edges by at least 50 ps
    for (int k = 0; k < 8; k++) begin
      real r;
      r = smp_phase - core_period / 2.0 * real'($rtoi(smp_phase / (core_period / 2.0)));
      if (r > 0.05 && r < core_period / 2.0 - 0.05) break;
      smp_phase = smp_phase + 0.1;
    end
    note($sformatf("test %s, seed %0d, clk_core %0.6f ns (%0.1f ppm), clk_smp %0.3f ns, phase %0.3f ns",
                   test_name, seed, core_period, ppm, smp_period, smp_phase));

    fork
      run_core_clock();
      run_smp_clock();
    join_none

    // Run each test of the comma-separated list from its own boot, under one watchdog. The sign-off
    // bench takes at most twelve runs, so several tests share one.
    test_list.delete();
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    watchdog_ns = 0.0;
    foreach (test_list[i]) watchdog_ns += test_watchdog(test_list[i]);
    fork watchdog(); join_none
    foreach (test_list[i]) run_test(test_list[i]);
    finish_run();
  end

  function automatic real test_watchdog(string name);
    case (name)
      "workload": return 12.0e6;
      "resets": return 7.0e6;
      "reset_sweep": return 6.0e6;
      "spi": return 4.0e6;
      "ppm": return 8.0e6;
      "host": return 6.0e6;
      "settings": return 6.0e6;
      "marks": return 4.0e6;
      "fit": return 4.0e6;
      "test_mode": return 1.0e6;
      "los": return 6.0e6;
      "los_wide": return 4.0e6;
      "refl": return 6.0e6;
      "refl_l5": return 6.0e6;
      "refl_pull": return 6.0e6;
      default: return 1.0e3;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "spi": test_spi();
      "ppm": test_ppm();
      "host": test_host();
      "settings": test_settings();
      "marks": test_marks();
      "fit": test_fit();
      "test_mode": test_test_mode();
      "los": test_los("tests/cases/los_between_taps/", 4, "line of sight between taps");
      "los_wide": test_los("tests/cases/los_wide_window/", 2, "line of sight late in the widest first window");
      "refl": test_refl("tests/cases/refl_one/", "one clean reflection");
      "refl_l5": test_refl("tests/cases/refl_l5_between/", "L5 line of sight between grid steps");
      "refl_pull": test_refl("tests/cases/refl_pull/", "reflection that pulls the first line-of-sight search");
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  endtask

endmodule

`timescale 1ns/1ps

module hebe_tb;

  // REGISTER MAP

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0004;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0014;
  localparam logic [15:0] LANE_ERROR_ADDRESS = 16'h0018;
  localparam logic [15:0] MU_SHIFT_ADDRESS = 16'h001C;
  localparam logic [15:0] P_SHIFT_ADDRESS = 16'h0020;
  localparam logic [15:0] EPS_ADDRESS = 16'h0024;
  localparam logic [15:0] ITERATIONS_ADDRESS = 16'h0028;
  localparam logic [15:0] CAPTURE_TIME_ADDRESS = 16'h002C;
  localparam logic [15:0] TIME_ADDRESS = 16'h0030;
  localparam logic [15:0] LAST_CYCLES_ADDRESS = 16'h0034;
  localparam logic [15:0] TAP_ADDRESS = 16'h0040;
  localparam logic [15:0] MATRIX_ADDRESS = 16'h1000;
  localparam logic [15:0] ESTIMATES_ADDRESS = 16'h2000;
  localparam logic [15:0] BANK_ADDRESS = 16'h4000;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] CLEAR_TAPS = 32'h4;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] LOCKED = 32'h100;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] ABANDONED = 32'h2;
  localparam logic [31:0] LANE = 32'h4;
  localparam int MARKER_ERROR = 0;
  localparam int CODE_ERROR = 1;
  localparam int OVERFLOW_ERROR = 2;
  localparam int LINK_ERROR = 3;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;

  localparam int FRAME_WORDS = 25;
  localparam int PHASE_PROCESS = 3;
  localparam longint LOCK_MARGIN_PS = 600000;  // synchronizers and one register read

  // CLOCKS AND RESETS

  real    period_ns = 12.195;
  longint core_period_ps = 12195;
  longint core_edge_ps = 0;                     // time of the latest core_clk rising edge
  longint core_release_ps = 0;                  // first core_clk edge after core_rst_n rises

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0;
  logic [3:0]  lane_clk;
  logic [19:0] lane_data [4];
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bus_clk;                         // the clock that the AXI slave runs on

  assign bus_clk = test_mode ? scan_clk : axi_clk;

  // $realtime is copied to a variable first because Verilator scales it wrongly inside a
  // wider expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The AXI clock is toggled on core_clk rising edges so that both come from one timebase.
  initial begin
    longint high_ps;
    bit axi_phase;

    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = longint'(period_ns * 1000.0);
    high_ps = core_period_ps / 2;
    axi_phase = 1'b0;
    #5.0;
    forever begin
      core_clk = 1'b1;
      axi_phase = !axi_phase;
      axi_clk = axi_phase;
      core_edge_ps = now_ps();
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - high_ps) / 1000.0);
    end
  end

  // scan_clk runs at its shift rate, which the root multiplexers ignore while test_mode is 0.
  initial begin
    #7.0;
    forever #25.0 scan_clk = !scan_clk;
  end

  // DESIGN

  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         irq;
  logic [127:0] tap_weight;
  logic         tap_load;
  logic [7:0]   scan_out;

  hebe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .tap_weight  (tap_weight),
    .tap_load    (tap_load),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  lane_transmitter transmitter (
    .scan_clk  (scan_clk),
    .lane_clk  (lane_clk),
    .lane_data (lane_data)
  );

  axi_lite_master axi (
    .axi_clk     (bus_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // RESULT

  int errors = 0;

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", now_ps() / 1.0e6, message);
    if (errors >= 8)
      finish_bench();
  endtask

  task automatic note(input string message);
    $display("%10.3f us  %s", now_ps() / 1.0e6, message);
  endtask

  // RANDOM NUMBERS

  // A private generator keeps the run repeatable when the simulator reseeds $urandom.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // CASE FILES

  logic [31:0] matrix [512];
  logic [31:0] settings [3];
  logic [63:0] increments_p4 [256];
  logic [63:0] increments_p3 [256];
  logic [63:0] increments [256];
  logic [31:0] settings_low [3];
  logic [63:0] increments_low_p4 [256];
  logic [63:0] increments_low_p3 [256];
  logic [63:0] increments_low [256];
  logic [31:0] power_low_p4 [2048];
  logic [31:0] power_low_p3 [2048];
  logic [31:0] power_low [2048];
  logic [9:0]  invalid_symbols [12];
  int          taps_per_branch = 0;

  task automatic load_cases();
    for (int index = 0; index < 512; index++)
      matrix[index] = 32'hDEAD_BEEF;
    for (int index = 0; index < 3; index++)
      settings[index] = 32'hDEAD_BEEF;
    for (int index = 0; index < 3; index++)
      settings_low[index] = 32'hDEAD_BEEF;
    for (int index = 0; index < 256; index++) begin
      increments_p4[index] = 64'hDEAD_BEEF_DEAD_BEEF;
      increments_p3[index] = 64'hDEAD_BEEF_DEAD_BEEF;
      increments_low_p4[index] = 64'hDEAD_BEEF_DEAD_BEEF;
      increments_low_p3[index] = 64'hDEAD_BEEF_DEAD_BEEF;
    end
    for (int index = 0; index < 2048; index++) begin
      power_low_p4[index] = 32'hDEAD_BEEF;
      power_low_p3[index] = 32'hDEAD_BEEF;
    end
    for (int index = 0; index < 12; index++)
      invalid_symbols[index] = 10'h2AA;
    $readmemh("tests/cases/matrix.hex", matrix);
    $readmemh("tests/cases/settings.hex", settings);
    $readmemh("tests/cases/expected_dw_p4.hex", increments_p4);
    $readmemh("tests/cases/expected_dw_p3.hex", increments_p3);
    $readmemh("tests/cases/settings_low.hex", settings_low);
    $readmemh("tests/cases/expected_dw_low_p4.hex", increments_low_p4);
    $readmemh("tests/cases/expected_dw_low_p3.hex", increments_low_p3);
    $readmemh("tests/cases/expected_power_low_p4.hex", power_low_p4);
    $readmemh("tests/cases/expected_power_low_p3.hex", power_low_p3);
    $readmemh("tests/cases/invalid_symbols.hex", invalid_symbols);
    if (matrix[511] === 32'hDEAD_BEEF || settings[2] === 32'hDEAD_BEEF ||
        increments_p4[255] === 64'hDEAD_BEEF_DEAD_BEEF || increments_p3[255] === 64'hDEAD_BEEF_DEAD_BEEF ||
        settings_low[2] === 32'hDEAD_BEEF || increments_low_p4[255] === 64'hDEAD_BEEF_DEAD_BEEF ||
        increments_low_p3[255] === 64'hDEAD_BEEF_DEAD_BEEF || power_low_p4[2047] === 32'hDEAD_BEEF ||
        power_low_p3[2047] === 32'hDEAD_BEEF || invalid_symbols[11] === 10'h2AA ||
        !transmitter.table_loaded) begin
      fail("a case file in tests/cases is missing or short");
      finish_bench();
    end
  endtask

  // TAP MODEL

  longint weight_i [8];
  longint weight_q [8];
  int     iterations_expected = 0;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic logic [7:0] tap_code(input longint weight);
    return 8'(saturate((weight + 64) >>> 7, 8));
  endfunction

  function automatic void clear_weights();
    for (int tap = 0; tap < 8; tap++) begin
      weight_i[tap] = 0;
      weight_q[tap] = 0;
    end
  endfunction

  function automatic logic [127:0] accumulate(input int rotation);
    logic [127:0] codes;
    logic [63:0] increment;
    for (int tap = 0; tap < 8; tap++) begin
      increment = increments[8 * rotation + tap];
      weight_i[tap] = saturate(weight_i[tap] + longint'($signed(increment[31:0])), 24);
      weight_q[tap] = saturate(weight_q[tap] + longint'($signed(increment[63:32])), 24);
      codes[16 * tap +: 16] = {tap_code(weight_q[tap]), tap_code(weight_i[tap])};
    end
    return codes;
  endfunction

  // MONITORS

  bit           monitors_on = 1'b0;
  int           load_count = 0;
  longint       load_ps = 0;
  logic [127:0] load_weight = '0;
  logic         previous_load = 1'b0;
  logic [127:0] previous_weight = '0;
  bit           previous_in_reset = 1'b1;

  // tap_weight and tap_load are sampled mid-cycle and belong to the next rising edge.
  always @(negedge core_clk) begin
    if (monitors_on && core_rst_n && !previous_in_reset) begin
      if (tap_load) begin
        if (previous_load)
          fail("tap_load high for two cycles");
        load_count++;
        load_ps = core_edge_ps + core_period_ps;
        load_weight = tap_weight;
      end else if (tap_weight !== previous_weight) begin
        fail($sformatf("tap_weight changed without tap_load: %h", tap_weight));
      end
    end
    previous_in_reset = !core_rst_n;
    previous_load = tap_load;
    previous_weight = tap_weight;
  end

  int          reset_cycles = 0;
  logic        previous_bvalid = 1'b0;
  logic [1:0]  previous_bresp = '0;
  logic        previous_rvalid = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0]  previous_rresp = '0;
  logic        previous_axi_rst_n = 1'b0;

  // The slave may take two AXI cycles to see an asynchronous reset of the other domain.
  always @(posedge bus_clk) begin
    #0.5;
    if (monitors_on) begin
      if ((!axi_rst_n || !core_rst_n) && reset_cycles >= 2 && (axi_awready || axi_arready))
        fail("axi_awready or axi_arready high during a reset");
      if (previous_axi_rst_n && axi_rst_n) begin
        if (previous_bvalid && !axi_bready && !(axi_bvalid && axi_bresp == previous_bresp))
          fail("write response changed before it was taken");
        if (previous_rvalid && !axi_rready &&
            !(axi_rvalid && axi_rresp == previous_rresp && axi_rdata == previous_rdata))
          fail("read response changed before it was taken");
      end
    end
    reset_cycles = (!axi_rst_n || !core_rst_n) ? reset_cycles + 1 : 0;
    previous_axi_rst_n = axi_rst_n;
    previous_bvalid = axi_bvalid;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rdata = axi_rdata;
    previous_rresp = axi_rresp;
  end

  // core reset pulses
  bit          pulse_watch_on = 1'b0;
  int          core_falls = 0;
  longint      core_fall_ps = 0;                // latest fall of core_rst_n
  longint      core_fall_times [$];             // every fall, in order
  longint      core_rise_ps = 0;
  longint      pulse_phase_ps = 0;              // fall after the AXI edge before it
  longint      pulse_width_ps = 0;
  logic [31:0] eps_expected = '0;               // EPS as the slave must return it
  int          ready_reported_falls = 0;
  int          write_taken_falls = 0;
  int          write_answered_falls = 0;
  int          write_taken_when = 0;
  longint      write_taken_ps = 0;
  logic [15:0] write_taken_address = '0;
  logic [31:0] write_taken_data = '0;
  int          read_taken_falls = 0;
  int          read_answered_falls = 0;
  int          read_taken_when = 0;
  longint      read_taken_ps = 0;
  logic [31:0] read_taken_eps = '0;
  int          matrix_reads_taken = 0;

  localparam int TAKEN_RUNNING = 0;
  localparam int TAKEN_IN_RESET = 1;
  localparam int TAKEN_AFTER_RELEASE = 2;       // within four core cycles of the release
  localparam int CAUGHT_ANSWERED = 3;           // fall more than a core cycle after the core's answer
  localparam int CAUGHT_UNANSWERED = 4;         // fall before the core's answer
  localparam int CAUGHT_EITHER = 5;             // fall within the cycle after the answer
  localparam int READY_LATE = 6;

  // Only the first error of each kind is listed, so that one fault seen on every pulse does not
  // hide the others behind the error limit. The rest are counted.
  bit pulse_error_listed [7] = '{default: 1'b0};
  int pulse_errors_unlisted = 0;

  task automatic pulse_error(input int kind, input string message);
    if (pulse_error_listed[kind]) begin
      pulse_errors_unlisted++;
    end else begin
      pulse_error_listed[kind] = 1'b1;
      fail(message);
    end
  endtask

  function automatic string pulse_text();
    return $sformatf("fall %0.3f ns after an AXI edge, %0.3f ns low", pulse_phase_ps / 1000.0,
                     pulse_width_ps / 1000.0);
  endfunction

  function automatic int taken_when(input longint edge_ps);
    if (!core_rst_n)
      return TAKEN_IN_RESET;
    if (edge_ps < core_rise_ps + 4 * core_period_ps)
      return TAKEN_AFTER_RELEASE;
    return TAKEN_RUNNING;
  endfunction

  function automatic bit in_matrix(input logic [15:0] address);
    return address >= MATRIX_ADDRESS && address < MATRIX_ADDRESS + 16'h0800;
  endfunction

  // Samples 50 ps before each AXI edge, which gives the values that the edge takes. The pulses
  // keep every core_rst_n edge 150 ps or more from a core_clk edge.
  always @(posedge axi_clk) begin
    longint edge_ps;
    #((2 * core_period_ps - 50) / 1000.0);
    edge_ps = now_ps() + 50;
    if (pulse_watch_on) begin
      if (!core_rst_n && edge_ps > core_fall_ps + 3 * core_period_ps && (axi_awready || axi_arready) &&
          ready_reported_falls != core_falls) begin
        ready_reported_falls = core_falls;
        pulse_error(READY_LATE, $sformatf("axi_awready %0b axi_arready %0b %0.2f core cycles into a core reset (%s)",
                                          axi_awready, axi_arready,
                                          real'(edge_ps - core_fall_ps) / core_period_ps, pulse_text()));
      end

      if (axi_awvalid && axi_awready) begin
        write_taken_falls = core_falls;
        write_taken_when = taken_when(edge_ps);
        write_taken_ps = edge_ps;
        write_taken_address = axi_awaddr;
        write_taken_data = axi_wdata;
      end
      if (axi_arvalid && axi_arready) begin
        read_taken_falls = core_falls;
        read_taken_when = taken_when(edge_ps);
        read_taken_ps = edge_ps;
        read_taken_eps = eps_expected;
        if (in_matrix(axi_araddr))
          matrix_reads_taken++;
      end

      // A write caught by a fall leaves EPS at its reset value either way.
      if (axi_bvalid && axi_bready) begin
        write_answered_falls = core_falls;
        if (core_falls == write_taken_falls && axi_bresp == 2'(OKAY) && write_taken_address == EPS_ADDRESS)
          eps_expected = write_taken_data;
      end
      if (axi_rvalid && axi_rready)
        read_answered_falls = core_falls;
    end
  end

  // REGISTER ACCESS

  // Every single transfer goes through one server process. Verilator inlines tasks at each
  // call site, and the bench has hundreds of accesses.
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic [31:0] request_result = '0;
  int          request_response = 0;

  initial begin
    forever begin
      wait (request_pending);
      if (request_write)
        axi.write(request_address, request_data, request_strobe, request_response);
      else
        axi.read(request_address, request_result, request_response);
      request_pending = 1'b0;
    end
  end

  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] result, output int response);
    request_write = is_write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
    response = request_response;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    int response;
    access(1'b0, address, '0, '0, data, response);
    if (response != OKAY)
      fail($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    int response;
    logic [31:0] unused;
    access(1'b1, address, data, 4'hF, unused, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%04h answered %0d", address, response));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, expected, mask));
  endtask

  task automatic expect_response(input int response, input int expected, input string what);
    if (response != expected)
      fail($sformatf("%s answered %0d, expected %0d", what, response, expected));
  endtask

  task automatic pause_us(input real duration_us);
    #(duration_us * 1000.0);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                             input string what);
    logic [31:0] status;
    longint limit_ps;
    limit_ps = now_ps() + longint'(timeout_us * 1.0e6);
    read_word(STATUS_ADDRESS, status);
    while ((status & mask) != value) begin
      if (now_ps() > limit_ps) begin
        fail($sformatf("timed out waiting for %s (STATUS 0x%08h)", what, status));
        return;
      end
      pause_us(0.3);
      read_word(STATUS_ADDRESS, status);
    end
  endtask

  task automatic wait_locked();
    wait_status(LOCKED, LOCKED, 40.0, "deskew lock");
  endtask

  // Every lane must have word lock two lane frames after its reset is released. The margin
  // covers the reset synchronizer, the STATUS synchronizer and the read itself.
  longint largest_lock_ps = 0;

  task automatic expect_word_lock(input longint release_ps);
    logic [31:0] status;
    longint limit_ps;
    status = '0;
    limit_ps = release_ps + 2 * FRAME_WORDS * transmitter.period_ps + LOCK_MARGIN_PS;
    forever begin
      if (now_ps() > limit_ps) begin
        fail($sformatf("word lock not reached %0.3f us after the lane reset (STATUS 0x%08h)",
                       (now_ps() - release_ps) / 1.0e6, status));
        return;
      end
      read_word(STATUS_ADDRESS, status);
      if (status[7:4] == 4'hF) begin
        if (now_ps() - release_ps > largest_lock_ps)
          largest_lock_ps = now_ps() - release_ps;
        return;
      end
    end
  endtask

  task automatic wait_idle(input real timeout_us);
    wait_status(BUSY, 0, timeout_us, "idle");
  endtask

  task automatic wait_phase_at_least(input int phase, input real timeout_us);
    logic [31:0] status;
    longint limit_ps;
    limit_ps = now_ps() + longint'(timeout_us * 1.0e6);
    read_word(STATUS_ADDRESS, status);
    while (int'(status[3:1]) < phase) begin
      if (now_ps() > limit_ps) begin
        fail($sformatf("timed out waiting for phase %0d (STATUS 0x%08h)", phase, status));
        return;
      end
      pause_us(0.5);
      read_word(STATUS_ADDRESS, status);
    end
  endtask

  task automatic clear_flags();
    write_word(LANE_ERROR_ADDRESS, 32'hFFFF);
    write_word(IRQ_STATUS_ADDRESS, 32'h7);
  endtask

  function automatic logic [31:0] lane_bit(input int lane, input int error);
    return 32'h1 << (4 * lane + error);
  endfunction

  // LANE TIMING

  function automatic longint marker_arrival(input longint frame);
    longint latest;
    longint arrival;
    latest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      arrival = transmitter.arrival(lane, FRAME_WORDS * frame);
      if (arrival < 0)
        return -1;
      if (arrival > latest)
        latest = arrival;
    end
    return latest;
  endfunction

  function automatic longint last_sample_arrival(input longint frame);
    longint latest;
    longint arrival;
    latest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      arrival = transmitter.arrival(lane, FRAME_WORDS * (frame + 31) + FRAME_WORDS - 1);
      if (arrival < 0)
        return -1;
      if (arrival > latest)
        latest = arrival;
    end
    return latest;
  endfunction

  function automatic longint newest_word();
    longint newest;
    newest = transmitter.last_arrived(0);
    for (int lane = 1; lane < 4; lane++)
      if (transmitter.last_arrived(lane) < newest)
        newest = transmitter.last_arrived(lane);
    return newest;
  endfunction

  // Waits until the next marker has reached every lane, plus a delay.
  task automatic wait_after_marker(input longint delay_ps);
    longint frame;
    frame = newest_word() / FRAME_WORDS + 1;
    while (marker_arrival(frame) < 0)
      pause_us(0.01);
    if (marker_arrival(frame) + delay_ps > now_ps())
      #((marker_arrival(frame) + delay_ps - now_ps()) / 1000.0);
  endtask

  function automatic longint core_time_ps(input logic [31:0] cycles);
    return core_release_ps + longint'(cycles) * core_period_ps;
  endfunction

  // The capture starts at the last frame whose marker reached every lane before the first
  // snapshot write. The lane latency is well under one frame (800 ns).
  function automatic longint capture_frame(input longint capture_ps);
    longint frame;
    longint arrival;
    frame = newest_word() / FRAME_WORDS;
    for (int count = 0; count < 160 && frame >= 0; count++) begin
      arrival = marker_arrival(frame);
      if (arrival >= 0 && arrival < capture_ps)
        return frame;
      frame--;
    end
    return -1;
  endfunction

  // Sets each lane's arrival to words * period + phase behind the earliest lane, measured on
  // one word index at the pins. The bit offset changes first because its fill bits delay the lane.
  task automatic arrange_lanes(input int words [4], input longint phase_ps [4], input int offsets [4]);
    longint period_ps;
    longint word;
    longint arrival [4];
    longint target [4];
    longint stall [4];
    longint base_ps;
    longint largest_ps;

    period_ps = transmitter.period_ps;
    for (int lane = 0; lane < 4; lane++)
      transmitter.set_offset(lane, offsets[lane]);
    #(12.0 * period_ps / 1000.0);

    word = newest_word() - 1;
    base_ps = 0;
    for (int lane = 0; lane < 4; lane++) begin
      arrival[lane] = transmitter.arrival(lane, word);
      target[lane] = words[lane] * period_ps + phase_ps[lane];
      if (arrival[lane] - target[lane] > base_ps)
        base_ps = arrival[lane] - target[lane];
    end
    largest_ps = 0;
    for (int lane = 0; lane < 4; lane++) begin
      stall[lane] = target[lane] - arrival[lane] + base_ps;
      if (stall[lane] > largest_ps)
        largest_ps = stall[lane];
      transmitter.delay(lane, stall[lane]);
    end
    #((largest_ps + 12 * period_ps) / 1000.0);

    word = newest_word() - 1;
    for (int lane = 1; lane < 4; lane++) begin
      longint measured;
      measured = transmitter.arrival(lane, word) - transmitter.arrival(0, word);
      if (measured - (target[lane] - target[0]) > 2 || measured - (target[lane] - target[0]) < -2)
        fail($sformatf("lane %0d arrives %0d ps after lane 0, expected %0d ps", lane, measured,
                       target[lane] - target[0]));
    end
  endtask

  int     skew_words [4];
  longint skew_phase_ps [4];
  int     skew_offsets [4];

  task automatic random_arrangement(input int largest_words);
    for (int lane = 0; lane < 4; lane++) begin
      skew_words[lane] = random_below(largest_words + 1);
      skew_phase_ps[lane] = random_below(32000);
      skew_offsets[lane] = random_below(20);
    end
  endtask

  function automatic string arrangement_text();
    return $sformatf("words %0d %0d %0d %0d, phase ns %0.3f %0.3f %0.3f %0.3f, offset %0d %0d %0d %0d",
                     skew_words[0], skew_words[1], skew_words[2], skew_words[3],
                     skew_phase_ps[0] / 1000.0, skew_phase_ps[1] / 1000.0,
                     skew_phase_ps[2] / 1000.0, skew_phase_ps[3] / 1000.0,
                     skew_offsets[0], skew_offsets[1], skew_offsets[2], skew_offsets[3]);
  endfunction

  // RESETS

  // Releases core_rst_n away from a clock edge so that the cycle counter starts at a known edge.
  task automatic release_core_reset();
    @(posedge core_clk);
    #(1.0 + random_below(9000) / 1000.0);
    core_rst_n = 1'b1;
    core_release_ps = core_edge_ps + core_period_ps;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    clear_weights();
    iterations_expected = 0;
  endtask

  task automatic pulse_lane_reset(input int lane, input real hold_ns);
    lane_rst_n[lane] = 1'b0;
    #(hold_ns);
    lane_rst_n[lane] = 1'b1;
    expect_word_lock(now_ps());
  endtask

  // Lanes are released before the core, so that no lane reset is pending when the core starts.
  task automatic power_on(input int largest_words);
    random_arrangement(largest_words);
    power_on_arranged();
  endtask

  longint lanes_released_ps = 0;

  task automatic power_on_arranged();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = 4'b0;
    clear_weights();
    #1.0;
    load_cases();
    arrange_lanes(skew_words, skew_phase_ps, skew_offsets);
    note($sformatf("lanes: %s", arrangement_text()));
    for (int lane = 0; lane < 4; lane++) begin
      #(random_below(40000) / 1000.0);
      lane_rst_n[lane] = 1'b1;
    end
    lanes_released_ps = now_ps();
    #(random_below(30000) / 1000.0);
    axi_rst_n = 1'b1;
    #100.0;
    release_core_reset();
    monitors_on = 1'b1;
  endtask

  task automatic read_configuration();
    logic [31:0] config_word;
    expect_word(ID_ADDRESS, 32'h4845_4245, 32'hFFFF_FFFF, "ID");
    read_word(CONFIG_ADDRESS, config_word);
    taps_per_branch = int'(config_word[3:0]);
    if (config_word[15:8] != 8 || config_word[23:16] != 64)
      fail($sformatf("CONFIG 0x%08h: expected 8 taps and 64 subbands", config_word));
    if (taps_per_branch == 4) begin
      increments = increments_p4;
      increments_low = increments_low_p4;
      power_low = power_low_p4;
    end else if (taps_per_branch == 3) begin
      increments = increments_p3;
      increments_low = increments_low_p3;
      power_low = power_low_p3;
    end else begin
      fail($sformatf("CONFIG gives TAPS_PER_BRANCH %0d", taps_per_branch));
      finish_bench();
    end
    note($sformatf("TAPS_PER_BRANCH %0d", taps_per_branch));
  endtask

  task automatic write_settings();
    write_word(MU_SHIFT_ADDRESS, settings[0]);
    write_word(P_SHIFT_ADDRESS, settings[1]);
    write_word(EPS_ADDRESS, settings[2]);
  endtask

  task automatic load_matrix();
    for (int index = 0; index < 512; index++)
      write_word(MATRIX_ADDRESS + 16'(4 * index), matrix[index]);
  endtask

  task automatic setup(input int largest_words, input bit with_matrix);
    power_on(largest_words);
    expect_word_lock(lanes_released_ps);
    read_configuration();
    write_settings();
    if (with_matrix)
      load_matrix();
    wait_locked();
    clear_flags();
  endtask

  // SNAPSHOT

  function automatic logic [15:0] snapshot_address(input int stream, input int sample);
    int frame;
    int bank;
    int word;
    frame = sample / 64;
    bank = (frame + 2 * stream) % 4;
    word = 256 * stream + 64 * (frame / 4) + sample % 64;
    return BANK_ADDRESS + 16'(bank * 16'h0800 + 4 * word);
  endfunction

  function automatic logic [31:0] expected_snapshot(input longint frame, input int stream, input int sample);
    int entry;
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    entry = (32 * int'(frame % 32) + sample) % 1024;
    in_phase = transmitter.component(2 * stream, entry);
    quadrature = transmitter.component(2 * stream + 1, entry);
    return {{4{quadrature[11]}}, quadrature, {4{in_phase[11]}}, in_phase};
  endfunction

  task automatic check_snapshot_sample(input longint frame, input int stream, input int sample);
    logic [31:0] data;
    logic [31:0] expected;
    read_word(snapshot_address(stream, sample), data);
    expected = expected_snapshot(frame, stream, sample);
    if (data !== expected)
      fail($sformatf("snapshot stream %0d sample %0d reads 0x%08h, expected 0x%08h (capture at frame %0d)",
                     stream, sample, data, expected, frame % 32));
  endtask

  task automatic check_snapshot(input longint frame, input int first, input int count, input int stride);
    int sample;
    for (int index = 0; index < count; index++) begin
      sample = first + index * stride + (stride > 1 ? index % stride : 0);
      if (sample < 1024) begin
        check_snapshot_sample(frame, 0, sample);
        check_snapshot_sample(frame, 1, sample);
      end
    end
  endtask

  // ITERATIONS

  int     largest_iteration_cycles = -1;
  logic [31:0] known_capture_time = '0;

  task automatic wait_capture(output longint frame, input real timeout_us, input real poll_us);
    logic [31:0] capture_time;
    longint limit_ps;
    frame = -1;
    limit_ps = now_ps() + longint'(timeout_us * 1.0e6);
    read_word(CAPTURE_TIME_ADDRESS, capture_time);
    while (capture_time == known_capture_time) begin
      if (now_ps() > limit_ps) begin
        fail("timed out waiting for a capture to start");
        return;
      end
      pause_us(poll_us);
      read_word(CAPTURE_TIME_ADDRESS, capture_time);
    end
    known_capture_time = capture_time;
    frame = capture_frame(core_time_ps(capture_time));
    if (frame < 0)
      fail($sformatf("no lane marker precedes CAPTURE_TIME %0d", capture_time));
  endtask

  task automatic wait_tap_load(input int loads_before, input real timeout_us);
    longint limit_ps;
    limit_ps = now_ps() + longint'(timeout_us * 1.0e6);
    while (load_count == loads_before) begin
      if (now_ps() > limit_ps) begin
        fail("timed out waiting for tap_load");
        return;
      end
      @(posedge core_clk);
    end
    if (load_count != loads_before + 1)
      fail($sformatf("%0d tap loads where one was expected", load_count - loads_before));
  endtask

  task automatic expect_iteration(input longint frame, input int loads_before);
    logic [127:0] expected;
    logic [31:0] data;
    longint last_ps;
    int cycles;

    wait_tap_load(loads_before, 150.0);
    if (frame < 0)
      return;
    expected = accumulate(int'(frame % 32));
    iterations_expected++;
    if (load_weight !== expected)
      fail($sformatf("tap_weight %h, expected %h (rotation %0d)", load_weight, expected, frame % 32));

    last_ps = last_sample_arrival(frame);
    if (last_ps < 0) begin
      fail("no arrival record for the last captured sample");
    end else begin
      cycles = int'((load_ps - last_ps + core_period_ps - 1) / core_period_ps);
      if (cycles > largest_iteration_cycles)
        largest_iteration_cycles = cycles;
      note($sformatf("iteration %0d at rotation %0d: %0d cycles from the last sample to tap_load",
                     iterations_expected, frame % 32, cycles));
      read_word(LAST_CYCLES_ADDRESS, data);
      if (int'(data) >= cycles || cycles - int'(data) > 300)
        fail($sformatf("LAST_CYCLES %0d against %0d cycles from the lane pins", data, cycles));
    end

    for (int tap = 0; tap < 8; tap++)
      expect_word(TAP_ADDRESS + 16'(4 * tap), {16'h0, expected[16 * tap +: 16]}, 32'hFFFF_FFFF, "TAP");
    expect_word(ITERATIONS_ADDRESS, iterations_expected, 32'hFFFF_FFFF, "ITERATIONS");
    expect_word(IRQ_STATUS_ADDRESS, DONE, DONE, "IRQ_STATUS.DONE");
    write_word(IRQ_STATUS_ADDRESS, DONE);
  endtask

  task automatic run_iteration(output longint frame);
    int loads;
    loads = load_count;
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    expect_iteration(frame, loads);
  endtask

  task automatic print_iteration_figure();
    if (largest_iteration_cycles < 0)
      fail("no iteration was timed");
    else
      $display("FIGURE iteration_cycles %0d", largest_iteration_cycles);
  endtask

  // WORKLOAD

  task automatic run_workload();
    longint frame;
    int loads;

    setup(2, 1'b1);
    write_word(IRQ_ENABLE_ADDRESS, DONE);
    loads = load_count;
    write_word(CTRL_ADDRESS, RUN | START);

    for (int iteration = 0; iteration < 3; iteration++) begin
      wait_capture(frame, 40.0, 1.0);
      if (iteration == 2)
        write_word(CTRL_ADDRESS, 0);
      wait_tap_load(loads, 150.0);
      pause_us(0.2);
      if (!irq)
        fail("irq low with DONE set and enabled");
      expect_iteration(frame, loads);
      loads = load_count;
      pause_us(0.2);
      if (irq)
        fail("irq high after DONE was cleared");
    end

    pause_us(3.0);
    wait_idle(5.0);
    pause_us(2.0);
    expect_word(STATUS_ADDRESS, 0, BUSY, "STATUS.BUSY after RUN was cleared");
    expect_word(ITERATIONS_ADDRESS, 3, 32'hFFFF_FFFF, "ITERATIONS");
    expect_word(IRQ_STATUS_ADDRESS, 0, 32'h7, "IRQ_STATUS");
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR");
    check_snapshot(frame, 0, 8, 128);
    print_iteration_figure();
  endtask

  // LATENCY

  task automatic run_latency();
    longint frame;
    longint capture_ps;
    real latency_ns [20];
    real lane_latency_ns [4];
    real lane_spread_ns;
    real smallest_ns;
    real largest_ns;
    int lane;
    longint release_ps;

    power_on(4);
    expect_word_lock(lanes_released_ps);
    read_configuration();

    for (int round = 0; round < 20; round++) begin
      if (round > 0) begin
        #(random_below(20000) / 1000.0);
        assert_core_reset();
        lane_rst_n = 4'b0;
        random_arrangement(4);
        arrange_lanes(skew_words, skew_phase_ps, skew_offsets);
        for (int index = 0; index < 4; index++) begin
          #(random_below(30000) / 1000.0);
          lane_rst_n[random_below(4)] = 1'b1;
        end
        lane_rst_n = 4'hF;
        release_ps = now_ps();
        #(random_below(30000) / 1000.0);
        release_core_reset();
        expect_word_lock(release_ps);
      end
      known_capture_time = 0;

      write_word(CTRL_ADDRESS, START);
      wait_capture(frame, 40.0, 0.2);
      capture_ps = core_time_ps(known_capture_time);
      latency_ns[round] = (capture_ps - marker_arrival(frame)) / 1000.0;
      note($sformatf("round %2d: %s, latency %0.3f ns", round, arrangement_text(), latency_ns[round]));

      // Each lane counts from its own marker, so the lanes differ by their skew.
      for (int index = 0; index < 4; index++)
        lane_latency_ns[index] = (capture_ps - transmitter.arrival(index, FRAME_WORDS * frame)) / 1000.0;
      lane_spread_ns = lane_latency_ns.max()[0] - lane_latency_ns.min()[0];
      $display("LATENCY round %0d lanes %0.3f %0.3f %0.3f %0.3f spread %0.3f", round, lane_latency_ns[0],
               lane_latency_ns[1], lane_latency_ns[2], lane_latency_ns[3], lane_spread_ns);

      // Abandon the capture once the first frame of both streams is in the banks.
      while (now_ps() < capture_ps + 2400000)
        pause_us(0.2);
      lane = random_below(4);
      pulse_lane_reset(lane, 100.0);
      wait_idle(10.0);
      expect_word(IRQ_STATUS_ADDRESS, ABANDONED, ABANDONED, "IRQ_STATUS.ABANDONED");
      for (int sample = 0; sample < 64; sample += 9) begin
        check_snapshot_sample(frame, 0, sample);
        check_snapshot_sample(frame, 1, sample);
      end
      check_snapshot_sample(frame, 0, 63);
      check_snapshot_sample(frame, 1, 63);
    end

    smallest_ns = latency_ns[0];
    largest_ns = latency_ns[0];
    for (int round = 1; round < 20; round++) begin
      if (latency_ns[round] < smallest_ns)
        smallest_ns = latency_ns[round];
      if (latency_ns[round] > largest_ns)
        largest_ns = latency_ns[round];
    end
    note($sformatf("latency from %0.3f to %0.3f ns", smallest_ns, largest_ns));
    note($sformatf("word lock at most %0.3f us after a lane reset", largest_lock_ps / 1.0e6));
    $display("FIGURE latency_spread_ns %0.3f", largest_ns - smallest_ns);
  endtask

  task automatic watch_lock(input real duration_us, output bit dropped, output bit locked);
    logic [31:0] status;
    longint limit_ps;
    dropped = 1'b0;
    locked = 1'b0;
    limit_ps = now_ps() + longint'(duration_us * 1.0e6);
    while (now_ps() < limit_ps) begin
      read_word(STATUS_ADDRESS, status);
      if (status[8])
        locked = 1'b1;
      else
        dropped = 1'b1;
      pause_us(0.15);
    end
  endtask

  // SKEW

  task automatic run_skew4();
    longint frame;
    int loads;
    int late;
    bit dropped;
    bit locked;

    transmitter.set_period(32016);
    random_arrangement(4);
    late = random_below(4);
    skew_words[late] = 4;
    skew_words[(late + 1) % 4] = 0;
    power_on_arranged();
    expect_word_lock(lanes_released_ps);
    read_configuration();
    write_settings();
    load_matrix();
    wait_locked();
    clear_flags();

    loads = load_count;
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    expect_iteration(frame, loads);
    wait_idle(5.0);
    check_snapshot(frame, 0, 256, 4);
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR");
    expect_word(IRQ_STATUS_ADDRESS, 0, ABANDONED | LANE, "IRQ_STATUS");

    // A lane reset empties the late lane, so it comes back 8 words late without an overflow.
    // Windows opened by either side then expire, which marks every lane.
    note($sformatf("lane %0d reset and moved to 8 words of skew", late));
    transmitter.delay(late, 4 * transmitter.period_ps);
    pulse_lane_reset(late, 150.0);
    watch_lock(6.0, dropped, locked);
    if (locked)
      fail("deskew locked at 8 words of skew");
    expect_word(LANE_ERROR_ADDRESS, 32'h1111 | lane_bit(late, LINK_ERROR), 32'hFFFF,
                "LANE_ERROR at 8 words of skew");

    for (int lane = 0; lane < 4; lane++)
      if (lane != late)
        transmitter.delay(lane, 4 * transmitter.period_ps);
    pause_us(1.0);
    wait_locked();
    clear_flags();
    pause_us(4.0);
    expect_word(STATUS_ADDRESS, LOCKED, LOCKED, "STATUS after the skew was reduced to 4 words");
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR after re-lock");
    print_iteration_figure();
  endtask

  // The lanes lock at 4 words of skew, then the last lane slips 5 more words behind, which
  // leaves the first lane more than 8 words ahead of the reads.
  task automatic run_skew5();
    logic [31:0] data;
    longint period_ps;

    random_arrangement(0);
    skew_words = '{0, 1, 2, 4};
    skew_phase_ps = '{0, 4000, 8000, 24000};
    power_on_arranged();
    expect_word_lock(lanes_released_ps);
    read_configuration();
    wait_locked();
    clear_flags();
    pause_us(4.0);
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR at 4 words of skew");

    period_ps = transmitter.period_ps;
    transmitter.delay(3, 5 * period_ps);
    pause_us(4.0);
    read_word(LANE_ERROR_ADDRESS, data);
    note($sformatf("LANE_ERROR 0x%04h after the slip", data[15:0]));
    if (!data[4 * 0 + OVERFLOW_ERROR])
      fail("no OVERFLOW on lane 0 at 9 words of skew");
    if (data[4 * 3 + OVERFLOW_ERROR])
      fail("OVERFLOW on the late lane");
    if (!data[4 * 3 + MARKER_ERROR])
      fail("no MARKER on the late lane at 9 words of skew");
    expect_word(IRQ_STATUS_ADDRESS, LANE, LANE, "IRQ_STATUS.LANE");
    expect_word(STATUS_ADDRESS, 0, LOCKED, "STATUS locked at 9 words of skew");

    for (int lane = 0; lane < 3; lane++)
      transmitter.delay(lane, 5 * period_ps);
    pause_us(1.0);
    wait_locked();
    clear_flags();
    pause_us(6.0);
    expect_word(STATUS_ADDRESS, LOCKED, LOCKED, "STATUS locked after the skew was reduced");
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR after re-lock");
  endtask

  // RESETS ALONE

  task automatic check_cleared_core();
    if (tap_weight !== '0)
      fail("tap_weight not cleared by the core reset");
    expect_word(STATUS_ADDRESS, 0, BUSY, "STATUS.BUSY after a core reset");
    expect_word(ITERATIONS_ADDRESS, 0, 32'hFFFF_FFFF, "ITERATIONS after a core reset");
    expect_word(CAPTURE_TIME_ADDRESS, 0, 32'hFFFF_FFFF, "CAPTURE_TIME after a core reset");
    expect_word(MU_SHIFT_ADDRESS, 8, 32'hFFFF_FFFF, "MU_SHIFT after a core reset");
    for (int tap = 0; tap < 8; tap++)
      expect_word(TAP_ADDRESS + 16'(4 * tap), 0, 32'hFFFF_FFFF, "TAP after a core reset");
    known_capture_time = 0;
  endtask

  // Asserts core_rst_n while a transfer is presented, holds it and releases it. A negative
  // delay puts the edge 0.2 ns before the core_clk edge that follows the request by
  // -delay_ps cycles, where the request bits are sampled.
  task automatic core_reset_near_transfer(input bit is_write, input int delay_ps);
    wait (is_write ? axi_awvalid : axi_arvalid);
    if (delay_ps < 0) begin
      repeat (-delay_ps) @(posedge core_clk);
      #((core_period_ps - 200) / 1000.0);
    end else begin
      #(delay_ps / 1000.0);
    end
    assert_core_reset();
    #(300.0 + random_below(300000) / 1000.0);
    release_core_reset();
  endtask

  // A write caught by the core reset is answered SLVERR and does nothing. One answered
  // before the reset is OKAY and done, so the outcome must match the memory afterwards.
  task automatic core_reset_with_write(input logic [15:0] address, input logic [31:0] data, input int delay_ps,
                                       input bit memory);
    int response;
    logic [31:0] unused;
    logic [31:0] after;
    fork
      access(1'b1, address, data, 4'hF, unused, response);
      core_reset_near_transfer(1'b1, delay_ps);
    join
    note($sformatf("write across the core reset answered %0d", response));
    if (response != OKAY && response != SLVERR)
      fail($sformatf("write across a core reset answered %0d", response));
    access(1'b0, ID_ADDRESS, '0, '0, after, response);
    expect_response(response, OKAY, "read after a core reset");
    if (memory) begin
      read_word(address, after);
      if ((after == data) != (response == OKAY))
        fail($sformatf("write across a core reset answered %0d but the word reads 0x%08h", response, after));
    end
  endtask

  task automatic core_reset_with_read(input logic [15:0] address, input int delay_ps);
    int response;
    logic [31:0] data;
    fork
      access(1'b0, address, '0, '0, data, response);
      core_reset_near_transfer(1'b0, delay_ps);
    join
    note($sformatf("read across the core reset answered %0d", response));
    if (response != OKAY && response != SLVERR)
      fail($sformatf("read across a core reset answered %0d", response));
    if (response == OKAY && address == ID_ADDRESS && data != 32'h4845_4245)
      fail($sformatf("ID read across a core reset returns 0x%08h", data));
  endtask

  // A response that the slave already presents was given before the reset, so it must be
  // kept until the master takes it.
  task automatic pending_response_across_core_reset(input bit is_write);
    int status;
    int response;
    logic [31:0] data;
    if (is_write) begin
      axi.write_request(16'h0124, 32'h1, 4'hF, status);
      axi.wait_write_response_pending(status);
    end else begin
      axi.read_request(16'h0100, status);
      axi.wait_read_response_pending(status);
    end
    expect_response(status, OKAY, "pending DECERR response");
    axi.step();
    assert_core_reset();
    #(300.0 + random_below(200000) / 1000.0);
    release_core_reset();
    pause_us(0.3);
    if (is_write) begin
      axi.write_response(response);
      expect_response(response, DECERR, "write response held across a core reset");
    end else begin
      axi.read_response(data, response);
      expect_response(response, DECERR, "read response held across a core reset");
      if (data != 0)
        fail($sformatf("rdata 0x%08h of a DECERR read held across a core reset", data));
    end
  endtask

  // CORE RESET PULSES

  localparam longint EDGE_CLEARANCE_PS = 150;

  // The RTL has no metastability, so a core_rst_n edge next to a core_clk edge would be decided
  // by event order. Such a time is moved 150 ps past the clock edge.
  function automatic longint clear_of_edges(input longint time_ps, input longint edge_ps);
    longint phase;
    phase = (time_ps - edge_ps) % core_period_ps;
    if (phase < EDGE_CLEARANCE_PS)
      return time_ps + EDGE_CLEARANCE_PS - phase;
    if (phase > core_period_ps - EDGE_CLEARANCE_PS)
      return time_ps + core_period_ps - phase + EDGE_CLEARANCE_PS;
    return time_ps;
  endfunction

  function automatic longint last_axi_edge_ps();
    return axi_clk ? core_edge_ps : core_edge_ps - core_period_ps;
  endfunction

  // A fall within a given time after a new request appears lands before, at and after the
  // handshake.
  task automatic fall_after_request(input int window_ps, output longint fall_ps);
    wait (!axi_awvalid && !axi_arvalid);
    wait (axi_awvalid || axi_arvalid);
    fall_ps = clear_of_edges(now_ps() + random_below(window_ps), last_axi_edge_ps());
  endtask

  // The monitor counts a matrix read 50 ps before its handshake edge. Cycles 0 and 1 after the
  // handshake come before the core's answer, and cycle 2 is the one in which either answer
  // can be given.
  task automatic fall_after_matrix_read(input int cycle, output longint fall_ps);
    int count;
    count = matrix_reads_taken;
    wait (matrix_reads_taken != count);
    fall_ps = read_taken_ps + cycle * core_period_ps + EDGE_CLEARANCE_PS +
              random_below(int'(core_period_ps - 2 * EDGE_CLEARANCE_PS) + 1);
  endtask

  function automatic longint short_pulse_ps();
    return 1000 + random_below(4 * int'(core_period_ps) - 1300);
  endfunction

  function automatic longint long_pulse_ps();
    return 8 * core_period_ps + random_below(8 * int'(core_period_ps));
  endfunction

  task automatic core_reset_pulse(input longint fall_ps, input longint width_ps);
    longint edge_ps;
    longint rise_ps;

    edge_ps = last_axi_edge_ps();
    rise_ps = clear_of_edges(fall_ps + width_ps, edge_ps);
    #((fall_ps - now_ps()) / 1000.0);

    pulse_phase_ps = (fall_ps - edge_ps) % (2 * core_period_ps);
    pulse_width_ps = rise_ps - fall_ps;
    core_fall_ps = fall_ps;
    core_fall_times.push_back(fall_ps);
    core_falls++;
    eps_expected = 32'h100;
    assert_core_reset();
    #((rise_ps - fall_ps) / 1000.0);
    core_rst_n = 1'b1;
    core_rise_ps = rise_ps;
    core_release_ps = edge_ps + ((rise_ps - edge_ps) / core_period_ps + 1) * core_period_ps;
  endtask

  int  pulse_transfers = 0;
  int  pulse_matrix_reads = 0;
  int  pulse_class_count [6] = '{default: 0};
  int  pulse_class_slverr [6] = '{default: 0};
  bit  pulses_finished = 1'b0;

  // The core answers a write one core cycle before its handshake, a register read at the
  // handshake and a memory read two core cycles after it.
  function automatic int caught_class(input bit is_write, input bit is_memory, input longint taken_ps,
                                      input longint fall_ps);
    longint answer_ps;
    if (is_write)
      answer_ps = taken_ps - core_period_ps;
    else if (is_memory)
      answer_ps = taken_ps + 2 * core_period_ps;
    else
      answer_ps = taken_ps;
    if (fall_ps >= answer_ps + core_period_ps + EDGE_CLEARANCE_PS)
      return CAUGHT_ANSWERED;
    if (fall_ps <= answer_ps - EDGE_CLEARANCE_PS)
      return CAUGHT_UNANSWERED;
    return CAUGHT_EITHER;
  endfunction

  // A transfer is caught when a fall of core_rst_n comes between its handshake and its answer.
  // Any other transfer must be answered normally.
  task automatic transfer_across_pulses(input bit is_write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic [31:0] expected;
    int response;
    int taken_falls;
    int kind;
    longint taken_ps;
    longint fall_ps;
    bit normal;
    bit refused;
    bit wrong;
    string what;
    string expected_text;

    access(is_write, address, data, 4'hF, result, response);
    taken_falls = is_write ? write_taken_falls : read_taken_falls;
    kind = is_write ? write_taken_when : read_taken_when;
    taken_ps = is_write ? write_taken_ps : read_taken_ps;
    fall_ps = core_fall_ps;
    if (is_write ? write_answered_falls != taken_falls : read_answered_falls != taken_falls) begin
      fall_ps = core_fall_times[taken_falls];
      kind = caught_class(is_write, in_matrix(address), taken_ps, fall_ps);
    end

    if (address == ID_ADDRESS)
      expected = 32'h4845_4245;
    else if (in_matrix(address))
      expected = matrix[(address - MATRIX_ADDRESS) >> 2];
    else
      expected = read_taken_eps;
    normal = response == OKAY && (is_write || result == expected);
    refused = response == SLVERR && (is_write || result == 0);

    pulse_transfers++;
    if (in_matrix(address))
      pulse_matrix_reads++;
    pulse_class_count[kind]++;
    if (response == SLVERR)
      pulse_class_slverr[kind]++;

    if (kind == CAUGHT_UNANSWERED)
      wrong = !refused;
    else if (kind == CAUGHT_EITHER)
      wrong = !normal && !refused;
    else
      wrong = !normal;
    if (!wrong)
      return;

    what = is_write ? "write" : "read";
    if (kind >= CAUGHT_ANSWERED)
      what = $sformatf("%s of 0x%04h taken %0.3f ns before core_rst_n fell (%s), caught", what, address,
                       (fall_ps - taken_ps) / 1000.0, pulse_text());
    else
      what = $sformatf("%s of 0x%04h taken %0.3f ns after core_rst_n fell (%s)", what, address,
                       (taken_ps - fall_ps) / 1000.0, pulse_text());
    if (kind == CAUGHT_UNANSWERED)
      expected_text = "SLVERR and 0";
    else if (is_write)
      expected_text = "OKAY";
    else
      expected_text = $sformatf("OKAY and 0x%08h", expected);
    pulse_error(kind, $sformatf("%s answered %0d with 0x%08h, expected %s", what, response, result, expected_text));
  endtask

  // A write is always followed by a read of EPS, so that every write is read back.
  task automatic transfers_until_pulses_end();
    int choice;
    bit is_write;
    logic [15:0] address;
    is_write = 1'b0;
    while (!pulses_finished || is_write) begin
      choice = is_write ? 2 : random_below(4);
      is_write = choice == 1;
      case (choice)
        0: address = ID_ADDRESS;
        3: address = MATRIX_ADDRESS + 16'(4 * random_below(512));
        default: address = EPS_ADDRESS;
      endcase
      transfer_across_pulses(is_write, address, random_word());
    end
  endtask

  // Short pulses of 1 ns to four core cycles and resets of 8 to 16 core cycles fall at random
  // after a request. Every third pulse falls in one of the four core cycles after a matrix read
  // handshake, taking them in turn.
  task automatic core_reset_pulses(input int rounds);
    longint fall_ps;

    for (int round = 0; round < rounds; round++) begin
      fall_after_request(6 * int'(core_period_ps), fall_ps);
      core_reset_pulse(fall_ps, short_pulse_ps());
      fall_after_request(4 * int'(core_period_ps), fall_ps);
      core_reset_pulse(fall_ps, long_pulse_ps());
      fall_after_matrix_read(round % 4, fall_ps);
      core_reset_pulse(fall_ps, random_below(2) == 0 ? short_pulse_ps() : long_pulse_ps());
    end
    pulses_finished = 1'b1;
  endtask

  task automatic core_reset_pulses_with_transfers(input int rounds);
    longint start_ps;

    start_ps = now_ps();
    eps_expected = settings[2];
    pulses_finished = 1'b0;
    pulse_watch_on = 1'b1;
    fork
      core_reset_pulses(rounds);
      transfers_until_pulses_end();
    join
    pulse_watch_on = 1'b0;
    note($sformatf("%0d pulses in %0.3f us, %0d transfers (%0d matrix reads): %0d while running, %0d taken in reset, %0d after a release",
                   3 * rounds, (now_ps() - start_ps) / 1.0e6, pulse_transfers, pulse_matrix_reads,
                   pulse_class_count[TAKEN_RUNNING], pulse_class_count[TAKEN_IN_RESET],
                   pulse_class_count[TAKEN_AFTER_RELEASE]));
    note($sformatf("caught: %0d with the fall before the core's answer (%0d SLVERR), %0d in the cycle after it (%0d SLVERR), %0d later (%0d SLVERR)",
                   pulse_class_count[CAUGHT_UNANSWERED], pulse_class_slverr[CAUGHT_UNANSWERED],
                   pulse_class_count[CAUGHT_EITHER], pulse_class_slverr[CAUGHT_EITHER],
                   pulse_class_count[CAUGHT_ANSWERED], pulse_class_slverr[CAUGHT_ANSWERED]));
    if (pulse_errors_unlisted > 0)
      fail($sformatf("%0d more errors of the kinds above across core_rst_n pulses", pulse_errors_unlisted));
    if (pulse_class_slverr[CAUGHT_UNANSWERED] == 0)
      fail("no transfer caught before the core's answer was answered SLVERR, so that case went unchecked");
  endtask

  task automatic run_reset_core();
    longint frame;

    setup(3, 1'b1);
    run_iteration(frame);

    note("core reset while idle, as a matrix write is taken");
    core_reset_with_write(MATRIX_ADDRESS + 16'h0014, ~matrix[5], -1 - random_below(4), 1'b1);
    check_cleared_core();
    write_settings();
    write_word(MATRIX_ADDRESS + 16'h0014, matrix[5]);

    note("core reset during capture, read in flight");
    wait_locked();
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    pause_us(2.0 + random_below(15));
    core_reset_with_read(ID_ADDRESS, random_below(75000));
    check_cleared_core();
    write_settings();

    note("core reset during processing, register write in flight");
    wait_locked();
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    wait_phase_at_least(PHASE_PROCESS, 40.0);
    pause_us(random_below(30));
    core_reset_with_write(EPS_ADDRESS, 32'h1234, random_below(75000), 1'b0);
    check_cleared_core();
    write_settings();

    note("core reset with a DECERR response pending on each channel");
    pending_response_across_core_reset(1'b1);
    pending_response_across_core_reset(1'b0);
    check_cleared_core();
    write_settings();

    note("core reset pulses through back-to-back transfers");
    core_reset_pulses_with_transfers(16);
    check_cleared_core();
    write_settings();

    wait_locked();
    clear_flags();
    run_iteration(frame);
    print_iteration_figure();
  endtask

  task automatic axi_reset(input real hold_ns);
    axi_rst_n = 1'b0;
    axi.cancel();
    #(hold_ns);
    @(posedge axi_clk);
    #(random_below(20000) / 1000.0);
    axi_rst_n = 1'b1;
    axi.step();
    if (axi_bvalid || axi_rvalid)
      fail("a response survived the AXI reset");
  endtask

  task automatic run_reset_axi();
    longint frame;
    int loads;
    int status;

    setup(3, 1'b1);

    note("AXI reset during capture, write response pending");
    write_word(IRQ_ENABLE_ADDRESS, 0);
    loads = load_count;
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    pause_us(random_below(10));
    axi.write_request(IRQ_ENABLE_ADDRESS, 32'h6, 4'hF, status);
    axi.wait_write_response_pending(status);
    expect_response(status, OKAY, "pending write response");
    axi_reset(200.0 + random_below(400));
    expect_word(IRQ_ENABLE_ADDRESS, 32'h6, 32'h7, "IRQ_ENABLE written before the AXI reset");
    expect_word(MU_SHIFT_ADDRESS, settings[0], 32'h1F, "MU_SHIFT across an AXI reset");
    expect_word(EPS_ADDRESS, settings[2], 32'hFFFF_FFFF, "EPS across an AXI reset");

    note("AXI reset during processing, read response pending");
    wait_phase_at_least(PHASE_PROCESS, 40.0);
    pause_us(random_below(20));
    axi.read_request(ITERATIONS_ADDRESS, status);
    axi.wait_read_response_pending(status);
    expect_response(status, OKAY, "pending read response");
    axi_reset(200.0 + random_below(400));
    write_word(IRQ_ENABLE_ADDRESS, 0);
    expect_iteration(frame, loads);

    wait_locked();
    clear_flags();
    run_iteration(frame);
    print_iteration_figure();
  endtask

  task automatic run_reset_lane();
    longint frame;
    logic [31:0] capture_time;
    int loads;
    int order [4];
    int lane;
    int status;
    int response;
    logic [31:0] data;
    longint release_ps;

    setup(3, 1'b1);
    for (int index = 0; index < 4; index++)
      order[index] = index;
    for (int index = 3; index > 0; index--) begin
      int other;
      int swap;
      other = random_below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    for (int index = 0; index < 4; index++) begin
      lane = order[index];
      note($sformatf("lane %0d reset during capture, read in flight", lane));
      write_word(CTRL_ADDRESS, START);
      wait_capture(frame, 40.0, 1.0);
      pause_us(random_below(20));
      axi.read_request(STATUS_ADDRESS, status);
      lane_rst_n[lane] = 1'b0;
      axi.read_response(data, response);
      expect_response(response, OKAY, "read across a lane reset");
      #(200.0 + random_below(400000) / 1000.0);
      lane_rst_n[lane] = 1'b1;
      release_ps = now_ps();
      expect_word(LANE_ERROR_ADDRESS, lane_bit(lane, LINK_ERROR), 32'hFFFF, "LANE_ERROR after a lane reset");
      expect_word_lock(release_ps);
      wait_idle(10.0);
      expect_word(IRQ_STATUS_ADDRESS, ABANDONED | LANE, 32'h7, "IRQ_STATUS after a lane reset in capture");
      wait_locked();
      clear_flags();
    end

    lane = random_below(4);
    note($sformatf("lane %0d reset during processing", lane));
    loads = load_count;
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    wait_phase_at_least(PHASE_PROCESS, 40.0);
    pause_us(random_below(20));
    pulse_lane_reset(lane, 200.0 + random_below(400000) / 1000.0);
    expect_iteration(frame, loads);
    expect_word(IRQ_STATUS_ADDRESS, LANE, ABANDONED | LANE, "IRQ_STATUS after a lane reset in processing");
    expect_word(LANE_ERROR_ADDRESS, lane_bit(lane, LINK_ERROR), lane_bit(lane, LINK_ERROR), "LANE_ERROR.LINK");

    wait_locked();
    clear_flags();
    run_iteration(frame);
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR");

    // START goes in just after a marker has been read, so the capture still waits for its
    // first marker when lock drops, about 500 ns before the next one.
    lane = random_below(4);
    note($sformatf("lane %0d reset while the capture waits for its first marker", lane));
    wait_idle(5.0);
    clear_flags();
    read_word(CAPTURE_TIME_ADDRESS, capture_time);
    wait_after_marker(300000);
    write_word(CTRL_ADDRESS, START);
    #50.0;
    lane_rst_n[lane] = 1'b0;
    pause_us(0.2);
    read_word(CAPTURE_TIME_ADDRESS, data);
    if (data != capture_time)
      fail("the capture wrote its first sample before the lane reset, so the wait for a marker went untested");
    capture_time = data;
    lane_rst_n[lane] = 1'b1;
    release_ps = now_ps();
    expect_word_lock(release_ps);
    wait_locked();
    pause_us(2.0);
    expect_word(STATUS_ADDRESS, 0, BUSY, "STATUS.BUSY after a capture abandoned before its first marker");
    expect_word(IRQ_STATUS_ADDRESS, ABANDONED | LANE, 32'h7, "IRQ_STATUS after a capture abandoned before its first marker");
    read_word(CAPTURE_TIME_ADDRESS, data);
    if (data != capture_time)
      fail($sformatf("CAPTURE_TIME moved from %0d to %0d after re-lock without a START", capture_time, data));
    print_iteration_figure();
  endtask

  // CODE ERRORS

  // Sends one invalid symbol on all four lanes, in the low or high half of a payload word.
  // Each lane must flag CODE and nothing else, and keep deskew lock.
  task automatic inject_symbol(input logic [9:0] symbol, input bit high);
    logic [31:0] data;
    string half;
    half = high ? "high" : "low";
    for (int lane = 0; lane < 4; lane++)
      transmitter.replace(lane, transmitter.next_word[lane] + 2 + lane, symbol, high);
    for (int lane = 0; lane < 4; lane++) begin
      while (transmitter.replaced_word[lane] < 0 ||
             transmitter.last_arrived(lane) < transmitter.replaced_word[lane])
        pause_us(0.1);
    end
    pause_us(0.5);

    read_word(LANE_ERROR_ADDRESS, data);
    if (data[15:0] !== 16'h2222)
      fail($sformatf("LANE_ERROR 0x%04h after symbol 0x%03h in the %s half, expected CODE on every lane",
                     data[15:0], symbol, half));
    read_word(STATUS_ADDRESS, data);
    if (data[8:4] !== 5'h1F)
      fail($sformatf("STATUS 0x%08h after symbol 0x%03h: lock lost on a payload code error", data, symbol));
    write_word(LANE_ERROR_ADDRESS, 32'hFFFF);
  endtask

  // Cuts a run of 16 words with code errors by a lane reset, once every buffer entry holds
  // one of them. The run ends before the release, so no CODE may follow the re-lock.
  task automatic reset_during_code_errors(input int lane);
    longint first;
    longint release_ps;
    logic [31:0] data;

    first = transmitter.next_word[lane] + 2;
    transmitter.corrupt_run(lane, first, 16);
    while (transmitter.last_arrived(lane) < first + 12)
      pause_us(0.02);
    lane_rst_n[lane] = 1'b0;
    pause_us(0.1);
    read_word(LANE_ERROR_ADDRESS, data);
    if (!data[4 * lane + CODE_ERROR])
      fail($sformatf("LANE_ERROR 0x%04h lacks CODE of lane %0d during a run of code errors", data[15:0], lane));
    clear_flags();
    while (transmitter.last_arrived(lane) < first + 16)
      pause_us(0.02);
    lane_rst_n[lane] = 1'b1;
    release_ps = now_ps();
    expect_word_lock(release_ps);
    wait_locked();

    read_word(LANE_ERROR_ADDRESS, data);
    if ((data & 32'hEEEE) != 0)
      fail($sformatf("LANE_ERROR 0x%04h after lane %0d re-locked from a reset cut into code errors", data[15:0], lane));
    clear_flags();
  endtask

  task automatic run_marker_error();
    longint frame;
    longint word;
    int lane;
    bit dropped;
    bit locked;
    logic [31:0] data;

    setup(3, 1'b1);

    lane = random_below(4);
    note($sformatf("code error in a payload word of lane %0d", lane));
    word = transmitter.next_word[lane] + 30 + random_below(20);
    if (word % FRAME_WORDS == 0)
      word++;
    transmitter.corrupt(lane, word);
    watch_lock(3.0, dropped, locked);
    if (dropped)
      fail("deskew lock dropped on a payload code error");
    expect_word(LANE_ERROR_ADDRESS, lane_bit(lane, CODE_ERROR), 32'hFFFF, "LANE_ERROR after a payload code error");
    expect_word(IRQ_STATUS_ADDRESS, LANE, 32'h7, "IRQ_STATUS after a payload code error");
    clear_flags();

    note("invalid symbols in payload words of every lane");
    for (int index = 0; index < 24; index++)
      inject_symbol(invalid_symbols[index / 2], index % 2);

    lane = random_below(4);
    note($sformatf("code error in a marker word of lane %0d during capture", lane));
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    word = FRAME_WORDS * (frame + 3 + random_below(20));
    transmitter.corrupt(lane, word);
    while (transmitter.last_arrived(lane) < word - 2)
      pause_us(0.2);
    watch_lock(2.0, dropped, locked);
    if (!dropped)
      fail("deskew lock held through a marker code error");
    wait_idle(10.0);
    expect_word(IRQ_STATUS_ADDRESS, ABANDONED | LANE, 32'h7, "IRQ_STATUS after a marker code error");
    read_word(LANE_ERROR_ADDRESS, data);
    if (!data[4 * lane + CODE_ERROR])
      fail($sformatf("LANE_ERROR 0x%04h lacks CODE of lane %0d", data[15:0], lane));
    wait_locked();
    clear_flags();

    note("iteration after re-lock");
    run_iteration(frame);
    wait_idle(5.0);
    check_snapshot(frame, 0, 16, 64);
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR");

    note("lane resets during runs of code errors");
    for (lane = 0; lane < 4; lane++)
      reset_during_code_errors(lane);
    print_iteration_figure();
  endtask

  // AXI

  task automatic expect_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int expected, input string what);
    int response;
    logic [31:0] read_data;
    access(is_write, address, data, strobe, read_data, response);
    if (!is_write && expected != OKAY && read_data != 0)
      fail($sformatf("%s: rdata 0x%08h with an error response", what, read_data));
    expect_response(response, expected, what);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    int write_status;
    int read_status;
    longint frame;
    longint elapsed_ps;
    int loads;

    power_on(2);

    // The flags are read before the lanes lock, because the first deskew search may set MARKER.
    note("reset values");
    expect_word(IRQ_STATUS_ADDRESS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF_FFFF, "LANE_ERROR");
    expect_word_lock(lanes_released_ps);
    expect_word(ID_ADDRESS, 32'h4845_4245, 32'hFFFF_FFFF, "ID");
    read_configuration();
    expect_word(CTRL_ADDRESS, 0, 32'hFFFF_FFFF, "CTRL");
    expect_word(STATUS_ADDRESS, 0, 32'hF, "STATUS");
    expect_word(IRQ_ENABLE_ADDRESS, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_word(MU_SHIFT_ADDRESS, 8, 32'hFFFF_FFFF, "MU_SHIFT");
    expect_word(P_SHIFT_ADDRESS, 2, 32'hFFFF_FFFF, "P_SHIFT");
    expect_word(EPS_ADDRESS, 32'h100, 32'hFFFF_FFFF, "EPS");
    expect_word(ITERATIONS_ADDRESS, 0, 32'hFFFF_FFFF, "ITERATIONS");
    expect_word(CAPTURE_TIME_ADDRESS, 0, 32'hFFFF_FFFF, "CAPTURE_TIME");
    expect_word(LAST_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "LAST_CYCLES");
    for (int tap = 0; tap < 8; tap++)
      expect_word(TAP_ADDRESS + 16'(4 * tap), 0, 32'hFFFF_FFFF, "TAP");
    expect_word(16'h0038, 0, 32'hFFFF_FFFF, "unused register 0x38");
    expect_word(16'h0060, 0, 32'hFFFF_FFFF, "unused register 0x60");
    expect_word(16'h00FC, 0, 32'hFFFF_FFFF, "unused register 0xFC");
    if (irq)
      fail("irq high after reset");

    note("TIME counts core cycles");
    read_word(TIME_ADDRESS, value);
    elapsed_ps = now_ps();
    pause_us(2.0);
    read_word(TIME_ADDRESS, data);
    elapsed_ps = now_ps() - elapsed_ps;
    if (int'(data - value) - int'(elapsed_ps / core_period_ps) > 2 ||
        int'(data - value) - int'(elapsed_ps / core_period_ps) < -2)
      fail($sformatf("TIME advanced %0d in %0d ps", data - value, elapsed_ps));

    note("read-write fields and strobes");
    write_word(MU_SHIFT_ADDRESS, 32'hFFFF_FFFF);
    expect_word(MU_SHIFT_ADDRESS, 32'h1F, 32'hFFFF_FFFF, "MU_SHIFT field");
    write_word(P_SHIFT_ADDRESS, 32'hFFFF_FFFF);
    expect_word(P_SHIFT_ADDRESS, 32'h7, 32'hFFFF_FFFF, "P_SHIFT field");
    write_word(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    expect_word(IRQ_ENABLE_ADDRESS, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE field");
    write_word(EPS_ADDRESS, 32'h1122_3344);
    access(1'b1, EPS_ADDRESS, 32'hAABB_CCDD, 4'b0101, data, write_status);
    expect_response(write_status, OKAY, "EPS strobed write");
    expect_word(EPS_ADDRESS, 32'h11BB_33DD, 32'hFFFF_FFFF, "EPS after a strobed write");
    access(1'b1, EPS_ADDRESS + 16'h0002, 32'h5566_7788, 4'b1000, data, write_status);
    expect_word(EPS_ADDRESS, 32'h55BB_33DD, 32'hFFFF_FFFF, "EPS written at an unaligned address");
    write_settings();
    write_word(IRQ_ENABLE_ADDRESS, 0);

    note("read-only registers");
    write_word(ID_ADDRESS, 32'h0);
    write_word(CONFIG_ADDRESS, 32'h0);
    write_word(ITERATIONS_ADDRESS, 32'h55);
    write_word(CAPTURE_TIME_ADDRESS, 32'h55);
    write_word(LAST_CYCLES_ADDRESS, 32'h55);
    write_word(TAP_ADDRESS, 32'h55);
    expect_word(ID_ADDRESS, 32'h4845_4245, 32'hFFFF_FFFF, "ID after a write");
    read_word(CONFIG_ADDRESS, data);
    if (int'(data[3:0]) != taps_per_branch)
      fail("CONFIG changed by a write");
    expect_word(ITERATIONS_ADDRESS, 0, 32'hFFFF_FFFF, "ITERATIONS after a write");
    expect_word(CAPTURE_TIME_ADDRESS, 0, 32'hFFFF_FFFF, "CAPTURE_TIME after a write");
    expect_word(LAST_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "LAST_CYCLES after a write");
    expect_word(TAP_ADDRESS, 0, 32'hFFFF_FFFF, "TAP0 after a write");

    note("matrix load, strobes and read-back");
    load_matrix();
    for (int index = 0; index < 512; index += 37)
      expect_word(MATRIX_ADDRESS + 16'(4 * index), matrix[index], 32'hFFFF_FFFF, "matrix read-back");
    expect_word(MATRIX_ADDRESS + 16'h07FC, matrix[511], 32'hFFFF_FFFF, "last matrix word");
    access(1'b1, MATRIX_ADDRESS + 16'h0008, 32'hA5A5_5A5A, 4'b0110, data, write_status);
    expect_response(write_status, OKAY, "strobed matrix write");
    expect_word(MATRIX_ADDRESS + 16'h0008, {matrix[2][31:24], 16'hA55A, matrix[2][7:0]}, 32'hFFFF_FFFF,
                "matrix word after a strobed write");
    access(1'b1, MATRIX_ADDRESS + 16'h0009, matrix[2], 4'hF, data, write_status);
    expect_word(MATRIX_ADDRESS + 16'h0008, matrix[2], 32'hFFFF_FFFF, "matrix word at an unaligned address");

    note("read-only memories and unmapped addresses");
    read_word(ESTIMATES_ADDRESS + 16'h0010, value);
    expect_access(1'b1, ESTIMATES_ADDRESS + 16'h0010, ~value, 4'hF, SLVERR, "write to estimates");
    expect_word(ESTIMATES_ADDRESS + 16'h0010, value, 32'hFFFF_FFFF, "estimates after a write");
    for (int bank = 0; bank < 4; bank++) begin
      read_word(BANK_ADDRESS + 16'(bank * 16'h0800 + 16'h0100), value);
      expect_access(1'b1, BANK_ADDRESS + 16'(bank * 16'h0800 + 16'h0100), ~value, 4'hF, SLVERR, "write to a bank");
      expect_word(BANK_ADDRESS + 16'(bank * 16'h0800 + 16'h0100), value, 32'hFFFF_FFFF, "bank after a write");
    end
    expect_access(1'b0, 16'h0100, 0, 0, DECERR, "read of 0x0100");
    expect_access(1'b1, 16'h0124, 32'h1, 4'hF, DECERR, "write to 0x0124");
    expect_word(EPS_ADDRESS, settings[2], 32'hFFFF_FFFF, "EPS after a write to 0x0124");
    expect_access(1'b1, 16'h1800, ~matrix[0], 4'hF, DECERR, "write to 0x1800");
    expect_word(MATRIX_ADDRESS, matrix[0], 32'hFFFF_FFFF, "matrix word 0 after a write to 0x1800");
    expect_access(1'b0, 16'h1800, 0, 0, DECERR, "read of 0x1800");
    expect_access(1'b0, 16'h2400, 0, 0, DECERR, "read of 0x2400");
    expect_access(1'b0, 16'h3000, 0, 0, DECERR, "read of 0x3000");
    expect_access(1'b0, 16'h6000, 0, 0, DECERR, "read of 0x6000");
    expect_access(1'b0, 16'hFFFC, 0, 0, DECERR, "read of 0xFFFC");
    expect_access(1'b1, 16'h8000, 32'h1, 4'hF, DECERR, "write to 0x8000");

    note("write and read in the same cycle");
    axi.write_and_read(EPS_ADDRESS, 32'h0BAD_CAFE, EPS_ADDRESS, write_status, data, read_status);
    expect_response(write_status, OKAY, "write beside a read");
    expect_response(read_status, OKAY, "read beside a write");
    if (data != 32'h0BAD_CAFE)
      fail($sformatf("read beside a write returns 0x%08h, not the written value", data));
    axi.write_and_read(MATRIX_ADDRESS + 16'h0004, ~matrix[1], MATRIX_ADDRESS + 16'h0004, write_status, data,
                       read_status);
    if (data != ~matrix[1])
      fail("matrix read beside a write returns the old value");
    write_word(MATRIX_ADDRESS + 16'h0004, matrix[1]);
    write_settings();

    note("lane error flags and the interrupt");
    wait_locked();
    clear_flags();
    write_word(IRQ_ENABLE_ADDRESS, LANE);
    pulse_lane_reset(2, 150.0);
    wait_locked();

    // The search after the reset can set MARKER on lanes whose marker passed before the
    // window opened. Those bits are cleared so that only LINK is left.
    write_word(LANE_ERROR_ADDRESS, 32'h1111);
    expect_word(LANE_ERROR_ADDRESS, lane_bit(2, LINK_ERROR), 32'hFFFF, "LANE_ERROR after a lane 2 reset");
    expect_word(IRQ_STATUS_ADDRESS, LANE, 32'h7, "IRQ_STATUS.LANE");
    if (!irq)
      fail("irq low with LANE set and enabled");
    write_word(LANE_ERROR_ADDRESS, 32'h0);
    expect_word(LANE_ERROR_ADDRESS, lane_bit(2, LINK_ERROR), 32'hFFFF, "LANE_ERROR after writing zero");
    write_word(LANE_ERROR_ADDRESS, lane_bit(2, LINK_ERROR));
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR after W1C");
    expect_word(IRQ_STATUS_ADDRESS, LANE, 32'h7, "IRQ_STATUS.LANE after LANE_ERROR was cleared");
    write_word(IRQ_STATUS_ADDRESS, DONE | ABANDONED);
    expect_word(IRQ_STATUS_ADDRESS, LANE, 32'h7, "IRQ_STATUS after clearing other bits");
    write_word(IRQ_STATUS_ADDRESS, LANE);
    expect_word(IRQ_STATUS_ADDRESS, 0, 32'h7, "IRQ_STATUS after W1C");
    axi.step();
    if (irq)
      fail("irq high after IRQ_STATUS was cleared");
    write_word(IRQ_ENABLE_ADDRESS, 0);
    wait_locked();

    note("first iteration");
    run_iteration(frame);

    note("collisions while busy");
    loads = load_count;
    write_word(CTRL_ADDRESS, START);
    wait_capture(frame, 40.0, 1.0);
    write_word(CTRL_ADDRESS, START | CLEAR_TAPS);
    write_word(CTRL_ADDRESS, CLEAR_TAPS);
    expect_word(CTRL_ADDRESS, 0, 32'h6, "CTRL START and CLEAR_TAPS read back");
    expect_access(1'b1, MATRIX_ADDRESS + 16'h0010, ~matrix[4], 4'hF, SLVERR, "matrix write while busy");
    expect_access(1'b0, MATRIX_ADDRESS + 16'h0010, 0, 0, SLVERR, "matrix read while busy");
    expect_access(1'b0, ESTIMATES_ADDRESS, 0, 0, SLVERR, "estimates read while busy");
    for (int bank = 0; bank < 4; bank++)
      expect_access(1'b0, BANK_ADDRESS + 16'(bank * 16'h0800), 0, 0, SLVERR, "bank read while busy");
    wait_phase_at_least(PHASE_PROCESS, 40.0);
    write_word(MU_SHIFT_ADDRESS, settings[0] ^ 32'h3);
    write_word(P_SHIFT_ADDRESS, settings[1] ^ 32'h1);
    write_word(EPS_ADDRESS, settings[2] + 32'h1000);
    expect_word(MU_SHIFT_ADDRESS, settings[0] ^ 32'h3, 32'h1F, "MU_SHIFT written while busy");
    expect_iteration(frame, loads);
    write_settings();
    pause_us(3.0);
    expect_word(STATUS_ADDRESS, 0, BUSY, "STATUS.BUSY after START while busy");
    expect_word(MATRIX_ADDRESS + 16'h0010, matrix[4], 32'hFFFF_FFFF, "matrix word after a write while busy");

    note("CLEAR_TAPS with START");
    clear_weights();
    loads = load_count;
    write_word(CTRL_ADDRESS, START | CLEAR_TAPS);
    wait_capture(frame, 40.0, 1.0);
    expect_iteration(frame, loads);

    // P_SHIFT 0 leaves P_b equal to the power of the last reference output, so the
    // estimates memory shows it exactly.
    note("low power floor: EPS 1, P_SHIFT 0");
    wait_idle(5.0);
    write_word(MU_SHIFT_ADDRESS, settings_low[0]);
    write_word(P_SHIFT_ADDRESS, settings_low[1]);
    write_word(EPS_ADDRESS, settings_low[2]);
    write_word(CTRL_ADDRESS, CLEAR_TAPS);
    clear_weights();
    increments = increments_low;
    run_iteration(frame);
    wait_idle(5.0);
    for (int bin = 0; bin < 64; bin++)
      expect_word(ESTIMATES_ADDRESS + 16'(4 * bin), power_low[64 * (frame % 32) + bin], 32'hFFFF_FFFF,
                  $sformatf("P_b of bin %0d at rotation %0d", bin, frame % 32));
    print_iteration_figure();
  endtask

  // TEST MODE

  // Presents a read, asserts one reset in the same scan_clk cycle and expects both address
  // ready outputs low from the next edge on. The reset bypass must leave no synchronizer delay.
  task automatic reset_in_test_mode(input bit core);
    logic [31:0] data;
    int response;
    @(posedge scan_clk);
    #1.0;
    axi.present_read(ID_ADDRESS);
    #20.0;
    if (core)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(posedge scan_clk);
      #1.0;
      if (axi_arready || axi_awready)
        fail($sformatf("address ready high %0d cycles into a %s reset in test mode", cycle + 1,
                       core ? "core" : "AXI"));
    end
    axi.cancel();
    #20.0;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    if (core)
      clear_weights();

    access(1'b0, ID_ADDRESS, '0, '0, data, response);
    expect_response(response, OKAY, "first read after a reset in test mode");
    if (data !== 32'h4845_4245)
      fail($sformatf("ID reads 0x%08h after a reset in test mode", data));
  endtask

  // Every clock domain runs on scan_clk, so the lanes send one group per scan_clk edge and
  // the AXI side shares the core clock.
  task automatic run_test_mode();
    longint release_ps;

    test_mode = 1'b1;
    scan_en = 1'b0;
    transmitter.follow_scan_clock = 1'b1;
    transmitter.set_period(50000);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    lane_rst_n = 4'b0;
    #1.0;
    load_cases();
    for (int lane = 0; lane < 4; lane++)
      transmitter.set_offset(lane, random_below(20));
    #500.0;
    for (int lane = 0; lane < 4; lane++) begin
      #(random_below(60000) / 1000.0);
      lane_rst_n[lane] = 1'b1;
    end
    release_ps = now_ps();
    #(random_below(50000) / 1000.0);
    axi_rst_n = 1'b1;
    #(random_below(50000) / 1000.0);
    core_rst_n = 1'b1;

    read_configuration();
    expect_word_lock(release_ps);
    wait_locked();

    note("registers over AXI on scan_clk");
    write_word(MU_SHIFT_ADDRESS, 32'h15);
    write_word(EPS_ADDRESS, 32'hC0DE_0042);
    write_word(IRQ_ENABLE_ADDRESS, 32'h5);
    expect_word(MU_SHIFT_ADDRESS, 32'h15, 32'hFFFF_FFFF, "MU_SHIFT in test mode");
    expect_word(EPS_ADDRESS, 32'hC0DE_0042, 32'hFFFF_FFFF, "EPS in test mode");
    expect_word(IRQ_ENABLE_ADDRESS, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE in test mode");
    write_word(MATRIX_ADDRESS + 16'h0020, 32'h1357_9BDF);
    expect_word(MATRIX_ADDRESS + 16'h0020, 32'h1357_9BDF, 32'hFFFF_FFFF, "matrix word in test mode");

    note("AXI reset in test mode");
    reset_in_test_mode(1'b0);
    expect_word(EPS_ADDRESS, 32'hC0DE_0042, 32'hFFFF_FFFF, "EPS across an AXI reset in test mode");

    note("core reset in test mode");
    reset_in_test_mode(1'b1);
    expect_word(EPS_ADDRESS, 32'h100, 32'hFFFF_FFFF, "EPS after a core reset in test mode");
    expect_word(LANE_ERROR_ADDRESS, 0, 32'hFFFF, "LANE_ERROR after a core reset in test mode");
    wait_locked();
    expect_word(STATUS_ADDRESS, 32'h1F0, 32'h1FF, "STATUS locked and idle in test mode");
  endtask

  // MAIN

  string  test_name = "";
  int     seed = 1;
  real    watchdog_us = 1500.0;

  initial begin
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_bench();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h1;
    clear_weights();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_bench();
    end
    note($sformatf("test %s, seed %0d, core_clk period %0d ps", test_name, seed, core_period_ps));

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "skew4": run_skew4();
      "skew5": run_skew5();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_lane": run_reset_lane();
      "marker_error": run_marker_error();
      "axi": run_axi();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

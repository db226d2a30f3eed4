module acq_tb;

  // CONSTANTS
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  localparam logic [31:0] ID_VALUE       = 32'h4641_4351;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] CONFIG_FIELDS  = 32'h0000_0F01;
  localparam logic [31:0] ENGINE_READY   = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY    = 32'h0000_0002;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam logic [63:0] ERROR_RESULT = 64'hC000_0000_0000_0000;

  localparam int SNAPSHOT     = 2048;
  localparam int RESULT_LIMIT = 2048;
  localparam int ERROR_LIMIT  = 20;

  // A copy crosses two synchronizer flops on hclk and two on clk_acq, so a
  // cm_req_ready that rises sooner after rst_acq_n cannot have waited for it.
  localparam int COPY_MIN_CYCLES = 4;

  typedef enum {SAMPLES_EVERY, SAMPLES_RATE, SAMPLES_RANDOM} sample_mode_t;
  typedef enum {READY_HIGH, READY_LOW, READY_LIMIT, READY_TOGGLE, READY_RANDOM, READY_PULSE} ready_mode_t;

  // CLOCKS, RESETS AND PORTS
  real period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;

  logic        clk_acq;
  logic        hclk;
  logic        rst_acq_n;
  logic        hresetn;

  logic        smp_valid;
  logic [3:0]  smp_data;
  logic        cm_req_valid;
  logic        cm_req_ready;
  logic [31:0] cm_req_data;
  logic        cm_res_valid;
  logic        cm_res_ready;
  logic [63:0] cm_res_data;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic [7:0]  scan_out;

  acq dut (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .cm_req_valid (cm_req_valid),
    .cm_req_ready (cm_req_ready),
    .cm_req_data  (cm_req_data),
    .cm_res_valid (cm_res_valid),
    .cm_res_ready (cm_res_ready),
    .cm_res_data  (cm_res_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // TEST CASES
  class search_case;
    string       name;
    logic [3:0]  samples [SNAPSHOT];
    logic [31:0] request;
    logic [31:0] config_value;
    logic [63:0] results [$];
  endclass

  logic [4:0]  sample_file [SNAPSHOT];
  logic [31:0] setup_file [2];
  logic [31:0] count_file [1];
  logic [63:0] result_file [RESULT_LIMIT];

  // RUN STATE
  string       test_name;
  int          seed;
  int unsigned random_state;
  int          errors;
  bit          checking;
  longint      cycle;
  longint      cycle_limit;
  event        tick;

  sample_mode_t sample_mode;
  int           rate_phase;
  int           sample_gap;
  ready_mode_t  ready_mode;
  int           ready_limit;
  int           ready_pulse;
  int           ready_gap;
  int           ready_stall;

  logic [31:0] offer_request;
  logic [63:0] offer_results [$];
  logic [3:0]  offer_samples [SNAPSHOT];
  bit          offer_captures;

  logic [63:0] expected [$];
  longint      result_cycle [$];
  int          accepted;
  int          searches_done;
  int          results_taken;
  int          outstanding;
  longint      accept_cycle;
  longint      capture_end_cycle;
  longint      last_result_cycle;

  bit          capture_active;
  int          delivered;
  logic [3:0]  capture_samples [SNAPSHOT];

  bit          held_valid;
  logic [63:0] held_data;
  bit          after_accept;
  bit          after_last;
  bit          engine_in_reset;
  longint      release_cycle;
  longint      first_ready_cycle;
  bit          ready_seen;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic search_case load_case(string name);
    search_case loaded = new;
    int count;
    string folder = {"tests/cases/", name, "/"};

    foreach (sample_file[n]) sample_file[n] = 5'h10;
    setup_file[0] = 32'hFFFF_FFFF;
    setup_file[1] = 32'hFFFF_FFFF;
    count_file[0] = 32'd0;
    foreach (result_file[k]) result_file[k] = 64'd0;
    $readmemh({folder, "samples.hex"}, sample_file);
    $readmemh({folder, "setup.hex"}, setup_file);
    $readmemh({folder, "count.hex"}, count_file);
    $readmemh({folder, "results.hex"}, result_file);

    loaded.name = name;
    loaded.request = setup_file[0];
    loaded.config_value = setup_file[1];
    count = int'(count_file[0]);
    if (count < 1 || count > RESULT_LIMIT || setup_file[1] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s is missing or malformed (count %0d)", name, count));
      count = 0;
    end
    foreach (sample_file[n]) begin
      if (sample_file[n][4]) begin
        fail($sformatf("case %s has no sample %0d", name, n));
        break;
      end
      loaded.samples[n] = sample_file[n][3:0];
    end
    for (int k = 0; k < count; k++) begin
      if (result_file[k][63] != (k == count - 1))
        fail($sformatf("case %s: result %0d has the wrong last bit", name, k));
      loaded.results.push_back(result_file[k]);
    end
    return loaded;
  endfunction

  // CLOCK DOMAIN MONITOR
  // Everything is judged a quarter period before the rising edge. Inputs
  // change on the falling edge and outputs just after the rising one, so the
  // values seen here are those that the coming edge takes.
  always begin
    @(negedge clk_acq);
    #(period_ns / 4.0);
    cycle++;
    if (checking)
      check_cycle();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    ->tick;
  end

  function automatic void check_cycle();
    logic [63:0] want;

    // engine reset
    if (!rst_acq_n) begin
      if (cm_req_ready !== 1'b0)
        fail("cm_req_ready is not low while rst_acq_n is low");
      if (cm_res_valid !== 1'b0)
        fail("cm_res_valid is not low while rst_acq_n is low");
      expected.delete();
      outstanding = 0;
      capture_active = 1'b0;
      held_valid = 1'b0;
      after_accept = 1'b0;
      after_last = 1'b0;
      engine_in_reset = 1'b1;
      return;
    end
    if (engine_in_reset) begin
      engine_in_reset = 1'b0;
      release_cycle = cycle;
      ready_seen = 1'b0;
    end

    // unknowns
    if ($isunknown({cm_req_ready, cm_res_valid}))
      fail($sformatf("unknown handshake output: cm_req_ready %b cm_res_valid %b", cm_req_ready, cm_res_valid));
    if (cm_res_valid === 1'b1 && $isunknown(cm_res_data))
      fail($sformatf("unknown bits in cm_res_data %h", cm_res_data));

    // request port
    if (cm_req_ready && !ready_seen) begin
      ready_seen = 1'b1;
      first_ready_cycle = cycle;
      if (cycle - release_cycle < COPY_MIN_CYCLES)
        fail($sformatf("cm_req_ready rose %0d cycles after rst_acq_n, before a configuration copy can arrive",
                       cycle - release_cycle));
    end
    if (after_accept && cm_req_ready)
      fail("cm_req_ready still high in the cycle after a request was taken");
    if (after_last && !cm_req_ready)
      fail("cm_req_ready not high in the cycle after the last result was taken");
    if (cm_req_ready && outstanding != 0)
      fail("cm_req_ready high while a search is outstanding");
    after_accept = 1'b0;
    after_last = 1'b0;

    // result port
    if (held_valid) begin
      if (!cm_res_valid)
        fail($sformatf("cm_res_valid fell before result %h was taken", held_data));
      else if (cm_res_data !== held_data)
        fail($sformatf("cm_res_data changed from %h to %h before it was taken", held_data, cm_res_data));
    end
    if (cm_res_valid && expected.size() == 0)
      fail($sformatf("result %h offered with no result outstanding", cm_res_data));
    if (cm_res_valid && cm_res_ready && expected.size() != 0) begin
      want = expected.pop_front();
      if (cm_res_data !== want)
        fail($sformatf("result %0d: expected %h, got %h", results_taken, want, cm_res_data));
      result_cycle.push_back(cycle);
      results_taken++;
      if (want[63]) begin
        outstanding--;
        searches_done++;
        after_last = 1'b1;
        last_result_cycle = cycle;
      end
    end
    held_valid = cm_res_valid && !cm_res_ready;
    held_data = cm_res_data;

    // sample port
    if (smp_valid && capture_active) begin
      delivered++;
      if (delivered == SNAPSHOT) begin
        capture_active = 1'b0;
        capture_end_cycle = cycle;
      end
    end

    // request taken
    if (cm_req_valid && cm_req_ready) begin
      if (cm_req_data !== offer_request)
        fail("bench error: request data differs from the offer");
      accepted++;
      outstanding++;
      after_accept = 1'b1;
      accept_cycle = cycle;
      foreach (offer_results[k]) expected.push_back(offer_results[k]);
      if (offer_captures) begin
        capture_active = 1'b1;
        delivered = 0;
        capture_samples = offer_samples;
      end
    end
  endfunction

  // BUS MONITOR
  always begin
    @(negedge hclk);
    #(hclk_period_ns / 4.0);
    if (checking && hresetn) begin
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout is %b", hreadyout));
      if (hresp !== 1'b0)
        fail($sformatf("hresp is %b", hresp));
    end
  end

  // SAMPLE AND RESULT DRIVERS
  always begin
    @(negedge clk_acq);
    drive_samples();
    drive_result_ready();
  end

  function automatic void drive_samples();
    bit valid = 1'b0;

    case (sample_mode)
      SAMPLES_EVERY: valid = 1'b1;
      SAMPLES_RATE: begin
        rate_phase += 2048;
        if (rate_phase >= 106000) begin
          rate_phase -= 106000;
          valid = 1'b1;
        end
      end
      SAMPLES_RANDOM: begin
        if (sample_gap == 0) begin
          valid = 1'b1;
          sample_gap = int'(random_word() % 8);
        end else begin
          sample_gap--;
        end
      end
      default: valid = 1'b0;
    endcase
    smp_valid = valid;
    if (valid && capture_active)
      smp_data = capture_samples[delivered];
    else
      smp_data = 4'(random_word());
  endfunction

  function automatic void drive_result_ready();
    case (ready_mode)
      READY_HIGH: cm_res_ready = 1'b1;
      READY_LOW: cm_res_ready = 1'b0;
      READY_LIMIT: cm_res_ready = results_taken < ready_limit;
      READY_TOGGLE: cm_res_ready = !cm_res_ready;
      READY_RANDOM: begin
        if (ready_stall > 0) begin
          cm_res_ready = 1'b0;
          ready_stall--;
        end else if (random_word() % 4096 == 0) begin
          cm_res_ready = 1'b0;
          ready_stall = 500 + int'(random_word() % 4000);
        end else begin
          cm_res_ready = random_word() % 3 != 0;
        end
      end
      READY_PULSE: begin
        if (ready_pulse > 0) begin
          cm_res_ready = 1'b1;
          ready_pulse--;
        end else if (ready_gap > 0) begin
          cm_res_ready = 1'b0;
          ready_gap--;
        end else if (cm_res_valid) begin
          cm_res_ready = 1'b1;
          ready_pulse = 1;
          ready_gap = 37;
        end else begin
          cm_res_ready = 1'b0;
        end
      end
      default: cm_res_ready = 1'b0;
    endcase
  endfunction

  // REQUEST TASKS
  task automatic offer_case(search_case entry);
    offer_request = entry.request;
    offer_results = entry.results;
    offer_samples = entry.samples;
    offer_captures = entry.results.size() != 1 || entry.results[0] != ERROR_RESULT;
  endtask

  task automatic offer_error(logic [31:0] request);
    offer_request = request;
    offer_results.delete();
    offer_results.push_back(ERROR_RESULT);
    offer_captures = 1'b0;
  endtask

  task automatic wait_accept(int count);
    while (accepted < count)
      @(tick);
  endtask

  task automatic wait_searches(int count);
    while (searches_done < count)
      @(tick);
  endtask

  task automatic wait_results(int count);
    while (results_taken < count)
      @(tick);
  endtask

  task automatic wait_request_ready();
    while (cm_req_ready !== 1'b1)
      @(tick);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Offers the request prepared by offer_case or offer_error and drops it
  // once it is taken.
  task automatic send_request();
    int count_start = accepted;

    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    wait_accept(count_start + 1);
    @(negedge clk_acq);
    cm_req_valid = 1'b0;
    cm_req_data = random_word();
  endtask

  task automatic run_search(search_case entry);
    int count_start = searches_done;

    write_config(entry.config_value);
    offer_case(entry);
    send_request();
    wait_searches(count_start + 1);
  endtask

  // AHB MASTER
  task automatic ahb_address(logic select, logic [1:0] trans, logic write, logic [11:0] addr, logic [2:0] size);
    hsel = select;
    htrans = trans;
    hwrite = write;
    haddr = addr;
    hsize = size;
  endtask

  task automatic ahb_idle();
    logic [31:0] noise = random_word();

    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = noise[0];
    haddr = noise[15:4];
    hsize = SIZE_WORD;
  endtask

  task automatic ahb_sample(output logic [31:0] data);
    #(hclk_period_ns / 4.0);
    data = hrdata;
    if ($isunknown(data))
      fail($sformatf("unknown bits in hrdata %h", data));
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = SIZE_WORD);
    @(negedge hclk);
    ahb_address(1'b1, TRANS_NONSEQ, 1'b1, addr, size);
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    @(negedge hclk);
    hwdata = random_word();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, addr, SIZE_WORD);
    @(negedge hclk);
    ahb_idle();
    hwdata = random_word();
    ahb_sample(data);
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    ahb_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %03h: expected %h, got %h (mask %h)", addr, want, data, mask));
  endtask

  task automatic write_config(logic [31:0] value);
    ahb_write(ADDR_CONFIG, value);
    ahb_check(ADDR_CONFIG, value & CONFIG_FIELDS);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int attempts);
    logic [31:0] data;

    for (int k = 0; k < attempts; k++) begin
      ahb_read(ADDR_STATUS, data);
      if ((data & mask) == want)
        return;
    end
    fail($sformatf("STATUS did not reach %h under mask %h, last read %h", want, mask, data));
  endtask

  // RESETS
  task automatic start_up();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk_acq);
    #(period_ns * 0.37);
    rst_acq_n = 1'b1;
    wait_request_ready();
    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY, 8);
    ahb_check(ADDR_CONFIG, CONFIG_DEFAULT);
  endtask

  task automatic assert_engine_reset();
    @(negedge clk_acq);
    #(period_ns * 0.13);
    rst_acq_n = 1'b0;
  endtask

  task automatic release_engine_reset();
    @(negedge clk_acq);
    #(period_ns * 0.37);
    rst_acq_n = 1'b1;
  endtask

  task automatic assert_bus_reset();
    @(negedge hclk);
    #(hclk_period_ns * 0.3);
    hresetn = 1'b0;
  endtask

  // Releases hresetn in step with hclk with an address phase already on the
  // bus, so that the first edge after the release takes a transfer.
  task automatic release_bus_reset(logic write, logic [31:0] value);
    logic [31:0] data;

    @(negedge hclk);
    hresetn = 1'b1;
    ahb_address(1'b1, TRANS_NONSEQ, write, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    if (write) begin
      hwdata = value;
      ahb_address(1'b1, TRANS_NONSEQ, 1'b0, ADDR_CONFIG, SIZE_WORD);
      @(negedge hclk);
    end
    ahb_idle();
    hwdata = random_word();
    ahb_sample(data);
    if (data !== (value & CONFIG_FIELDS))
      fail($sformatf("CONFIG read in the first cycles after hresetn: expected %h, got %h",
                     value & CONFIG_FIELDS, data));
  endtask

  // Holds the bus in reset with a write to CONFIG on it, which must be lost.
  task automatic bus_reset_pulse(logic write, logic [31:0] value);
    assert_bus_reset();
    @(negedge hclk);
    ahb_address(1'b1, TRANS_NONSEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    hwdata = 32'hFFFF_FFFF;
    @(negedge hclk);
    release_bus_reset(write, write ? value : CONFIG_DEFAULT);
  endtask

  // Asserts rst_acq_n with the given case already offered, so that it is
  // taken in the first cycle that cm_req_ready allows, and checks that
  // STATUS.ENGINE_READY reads 0 and then 1.
  task automatic engine_reset_with_offer(search_case entry);
    int accepted_start = accepted;

    assert_engine_reset();
    @(negedge clk_acq);
    offer_case(entry);
    cm_req_valid = 1'b1;
    cm_req_data = entry.request;
    wait_cycles(40);
    ahb_check(ADDR_STATUS, 32'd0, ENGINE_READY | STATUS_BUSY);
    release_engine_reset();
    wait_accept(accepted_start + 1);
    if (accept_cycle != first_ready_cycle)
      fail("request not taken in the first cycle of cm_req_ready");
    @(negedge clk_acq);
    cm_req_valid = 1'b0;
    wait_status(ENGINE_READY, ENGINE_READY, 8);
  endtask

  // TESTS
  task automatic test_workload();
    search_case workload_case = load_case("workload");
    int first;
    int prn_count;
    longint capture;

    sample_mode = SAMPLES_RATE;
    ready_mode = READY_HIGH;
    start_up();
    write_config(workload_case.config_value);
    wait_cycles(500);

    first = results_taken;
    offer_case(workload_case);
    send_request();
    wait_searches(1);

    prn_count = int'(workload_case.request[13:8]);
    capture = capture_end_cycle - accept_cycle;
    $display("FIGURE capture_cycles %0d", capture);
    $display("FIGURE prn_cycles %0d", (last_result_cycle - capture_end_cycle) / prn_count);
    $display("FIGURE pair_cycles %0d", result_cycle[first + 2] - result_cycle[first]);
    $display("FIGURE cycles %0d", last_result_cycle - accept_cycle);
  endtask

  task automatic test_engine_reset();
    search_case centre_case = load_case("centre");
    search_case small_case = load_case("small");
    search_case tiny_case = load_case("tiny");
    int first;
    int done;

    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;
    start_up();

    // reset during the capture, then during the first transforms
    offer_case(tiny_case);
    send_request();
    wait_cycles(1000);
    engine_reset_with_offer(tiny_case);
    while (capture_active)
      @(tick);
    wait_cycles(6000);

    // odd number of writes, reset while the search runs and a result waits
    // The writes wait until the copy pulled by the request has surely been
    // made, because a write at the same time may or may not be in it.
    first = results_taken;
    ready_mode = READY_LIMIT;
    ready_limit = first + 1;
    engine_reset_with_offer(small_case);
    wait_cycles(1000);
    ahb_write(ADDR_CONFIG, 32'h0000_0501);
    ahb_write(ADDR_CONFIG, 32'h0000_0200);
    ahb_write(ADDR_CONFIG, centre_case.config_value);
    wait_results(first + 1);
    while (!cm_res_valid)
      @(tick);
    wait_cycles(5);
    ready_mode = READY_HIGH;
    done = searches_done;
    engine_reset_with_offer(centre_case);
    wait_searches(done + 1);

    // even number of writes, reset while the last result waits
    write_config(tiny_case.config_value);
    ready_mode = READY_LOW;
    offer_case(tiny_case);
    send_request();
    wait_cycles(1000);
    ahb_write(ADDR_CONFIG, 32'h0000_0301);
    ahb_write(ADDR_CONFIG, centre_case.config_value);
    while (!cm_res_valid)
      @(tick);
    wait_cycles(5);
    ready_mode = READY_HIGH;
    engine_reset_with_offer(centre_case);
    wait_searches(done + 2);
  endtask

  task automatic test_bus_reset();
    search_case centre_case = load_case("centre");
    search_case tiny_case = load_case("tiny");
    int first;
    int done;

    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;

    // engine out of reset while the bus is held: no copy, no request taken
    repeat (4) @(negedge hclk);
    release_engine_reset();
    for (int k = 0; k < 300; k++) begin
      @(tick);
      if (cm_req_ready)
        fail("cm_req_ready high while hresetn holds back the configuration copy");
    end
    release_bus_reset(1'b0, CONFIG_DEFAULT);
    wait_request_ready();
    wait_status(ENGINE_READY | STATUS_BUSY, ENGINE_READY, 8);

    // a running search keeps its copy across two bus resets
    first = results_taken;
    write_config(centre_case.config_value);
    offer_case(centre_case);
    send_request();
    wait_cycles(1000);
    bus_reset_pulse(1'b1, 32'h0000_0501);
    wait_results(first + 1);
    bus_reset_pulse(1'b0, 32'd0);
    wait_searches(1);

    // a search taken while hresetn is low waits for a copy of the defaults
    // The bus stays in reset for longer than the whole search would take.
    write_config(32'h0000_0200);
    assert_bus_reset();
    done = searches_done;
    first = results_taken;
    offer_case(tiny_case);
    send_request();
    for (int k = 0; k < 40000; k++) begin
      @(tick);
      if (cm_res_valid)
        fail("result offered before the search had its configuration copy");
    end
    if (results_taken != first)
      fail("search went on without its configuration copy");
    release_bus_reset(1'b0, CONFIG_DEFAULT);
    wait_searches(done + 1);

    // a search taken just before hresetn is asserted
    write_config(32'h0000_0200);
    offer_case(tiny_case);
    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    wait_accept(accepted + 1);
    // Half a clk_acq cycle is too short for the request to pass the two-flop
    // synchronizer on hclk, so the copy can only follow the reset.
    @(negedge clk_acq);
    hresetn = 1'b0;
    cm_req_valid = 1'b0;
    repeat (2) @(negedge hclk);
    release_bus_reset(1'b0, CONFIG_DEFAULT);
    wait_searches(done + 2);
  endtask

  task automatic test_handshake();
    search_case small_case = load_case("small");
    int count_start;
    int first;

    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_TOGGLE;
    start_up();
    write_config(small_case.config_value);

    // back to back: the second request waits for the last result of the first
    offer_case(small_case);
    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    wait_accept(1);
    @(negedge clk_acq);
    offer_case(small_case);
    cm_req_data = offer_request;
    wait_accept(2);
    if (accept_cycle != last_result_cycle + 1)
      fail($sformatf("second request taken in cycle %0d, last result of the first in %0d",
                     accept_cycle, last_result_cycle));
    @(negedge clk_acq);
    cm_req_valid = 1'b0;

    // long stall, then two-cycle ready pulses
    ready_mode = READY_LOW;
    first = results_taken;
    wait_cycles(60000);
    if (!cm_res_valid)
      fail("no result waiting after a long stall");
    if (results_taken != first)
      fail("result taken while cm_res_ready was low");
    ahb_check(ADDR_STATUS, ENGINE_READY | STATUS_BUSY, ENGINE_READY | STATUS_BUSY);
    ready_gap = 0;
    ready_pulse = 0;
    ready_mode = READY_PULSE;
    wait_searches(2);
    ready_mode = READY_HIGH;
    wait_cycles(50);
    ahb_check(ADDR_STATUS, ENGINE_READY, ENGINE_READY | STATUS_BUSY);
  endtask

  task automatic test_malformed();
    search_case tiny_case = load_case("tiny");
    search_case malformed_case = load_case("malformed");
    logic [31:0] requests [7] = '{
      32'h0000_0100,   // first_prn 0
      32'h0000_0121,   // first_prn 33
      32'h0000_0001,   // prn_count 0
      32'h0000_041E,   // PRNs 30 to 33
      32'h0007_0101,   // half_width 7
      32'h0000_2101,   // prn_count 33
      32'h0000_013F    // first_prn 63
    };
    int count_start;

    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;
    start_up();

    // the case's own request, then a chain held back to back
    run_search(malformed_case);
    @(negedge clk_acq);
    offer_error(requests[0]);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    foreach (requests[k]) begin
      wait_accept(k + 2);
      @(negedge clk_acq);
      if (k + 1 < $size(requests)) begin
        offer_error(requests[k + 1]);
        cm_req_data = offer_request;
      end else begin
        cm_req_valid = 1'b0;
      end
    end
    wait_searches(1 + $size(requests));

    // an error request waits for a running search, reserved bits are ignored
    write_config(tiny_case.config_value);
    offer_case(tiny_case);
    offer_request = tiny_case.request | 32'hFFF8_C0C0;
    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    count_start = accepted;
    wait_accept(count_start + 1);
    @(negedge clk_acq);
    offer_error(32'h0007_0103);
    cm_req_data = offer_request;
    ready_mode = READY_LIMIT;
    ready_limit = results_taken + 1;
    wait_accept(count_start + 2);
    @(negedge clk_acq);
    cm_req_valid = 1'b0;

    // a request waits while the error result is held
    while (!cm_res_valid)
      @(tick);
    offer_case(tiny_case);
    @(negedge clk_acq);
    cm_req_valid = 1'b1;
    cm_req_data = offer_request;
    wait_cycles(200);
    if (accepted != count_start + 2)
      fail("request taken while the error result was held");
    ready_mode = READY_HIGH;
    wait_accept(count_start + 3);
    @(negedge clk_acq);
    cm_req_valid = 1'b0;
    wait_searches(4 + $size(requests));
  endtask

  task automatic test_registers();
    search_case tiny_case = load_case("tiny");
    logic [11:0] unmapped [7] = '{12'h00C, 12'h010, 12'h0FC, 12'h404, 12'h408, 12'h800, 12'hFFC};
    logic [31:0] data;

    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;
    start_up();

    // reset values
    ahb_check(ADDR_ID, ID_VALUE);
    ahb_check(ADDR_CONFIG, CONFIG_DEFAULT);
    ahb_check(ADDR_STATUS, ENGINE_READY);

    // sizes and byte lanes
    write_config(32'hFFFF_FFFF);
    write_config(32'h0000_0000);
    ahb_write(ADDR_CONFIG + 12'd1, 32'hFFFF_07FF, SIZE_BYTE);
    ahb_check(ADDR_CONFIG, 32'h0000_0700);
    ahb_write(ADDR_CONFIG, 32'hFFFF_FF01, SIZE_BYTE);
    ahb_check(ADDR_CONFIG, 32'h0000_0701);
    ahb_write(ADDR_CONFIG + 12'd2, 32'hFFFF_FFFF, SIZE_BYTE);
    ahb_write(ADDR_CONFIG + 12'd3, 32'hFFFF_FFFF, SIZE_BYTE);
    ahb_check(ADDR_CONFIG, 32'h0000_0701);
    ahb_write(ADDR_CONFIG, 32'hFFFF_0C00, SIZE_HALF);
    ahb_check(ADDR_CONFIG, 32'h0000_0C00);
    ahb_write(ADDR_CONFIG + 12'd2, 32'h0000_FFFF, SIZE_HALF);
    ahb_check(ADDR_CONFIG, 32'h0000_0C00);
    ahb_write(ADDR_CONFIG + 12'd1, 32'h0000_0000, SIZE_BYTE);
    ahb_check(ADDR_CONFIG, 32'h0000_0000);
    ahb_write(ADDR_CONFIG + 12'd2, 32'hFFFF_0F01, SIZE_HALF);
    ahb_check(ADDR_CONFIG, 32'h0000_0000);
    ahb_write(ADDR_CONFIG, 32'h0000_0301, SIZE_HALF);
    ahb_check(ADDR_CONFIG, 32'h0000_0301);

    // read-only and unmapped addresses
    ahb_write(ADDR_ID, 32'h0000_0000);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_check(unmapped[k], 32'd0);
    end
    ahb_check(ADDR_ID, ID_VALUE);
    ahb_check(ADDR_STATUS, ENGINE_READY);
    ahb_check(ADDR_CONFIG, 32'h0000_0301);

    // transfers that must be ignored: IDLE, BUSY, no hsel, hready low
    for (int k = 0; k < 4; k++) begin
      @(negedge hclk);
      case (k)
        0: ahb_address(1'b1, TRANS_IDLE, 1'b1, ADDR_CONFIG, SIZE_WORD);
        1: ahb_address(1'b1, TRANS_BUSY, 1'b1, ADDR_CONFIG, SIZE_WORD);
        2: ahb_address(1'b0, TRANS_NONSEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
        default: begin
          ahb_address(1'b1, TRANS_NONSEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
          hready = 1'b0;
        end
      endcase
      @(negedge hclk);
      ahb_idle();
      hready = 1'b1;
      hwdata = 32'h0000_0C00;
      @(negedge hclk);
      ahb_check(ADDR_CONFIG, 32'h0000_0301);
    end

    // pipelined transfers: SEQ write, write then read, read then write
    @(negedge hclk);
    ahb_address(1'b1, TRANS_NONSEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    hwdata = 32'h0000_0500;
    ahb_address(1'b1, TRANS_SEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    hwdata = 32'h0000_0601;
    ahb_address(1'b1, TRANS_NONSEQ, 1'b0, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    hwdata = random_word();
    ahb_address(1'b1, TRANS_NONSEQ, 1'b1, ADDR_CONFIG, SIZE_WORD);
    ahb_sample(data);
    if (data !== 32'h0000_0601)
      fail($sformatf("read after a pipelined write: expected 00000601, got %h", data));
    @(negedge hclk);
    hwdata = 32'h0000_0400;
    ahb_address(1'b1, TRANS_SEQ, 1'b0, ADDR_CONFIG, SIZE_WORD);
    @(negedge hclk);
    ahb_idle();
    hwdata = random_word();
    ahb_sample(data);
    if (data !== 32'h0000_0400)
      fail($sformatf("read after a pipelined write: expected 00000400, got %h", data));

    // BUSY during a search, and CONFIG writes that the search must not see
    write_config(tiny_case.config_value);
    ahb_check(ADDR_STATUS, ENGINE_READY);
    offer_case(tiny_case);
    send_request();
    wait_cycles(1000);
    ahb_check(ADDR_STATUS, ENGINE_READY | STATUS_BUSY);
    write_config(32'h0000_0300);
    ahb_check(ADDR_STATUS, ENGINE_READY | STATUS_BUSY);
    wait_searches(1);
    repeat (5) @(negedge hclk);
    ahb_check(ADDR_STATUS, ENGINE_READY);
  endtask

  task automatic test_arith();
    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;
    start_up();
    run_search(load_case("strong"));
    sample_mode = SAMPLES_RANDOM;
    run_search(load_case("centre"));
  endtask

  task automatic test_peak();
    sample_mode = SAMPLES_EVERY;
    ready_mode = READY_HIGH;
    start_up();
    run_search(load_case("delay"));
    run_search(load_case("tie"));

    // main lobe in the upper half, second below it
    run_search(load_case("lobe"));

    // PRN 10 to 32 at one Doppler
    run_search(load_case("sweep"));
  endtask

  task automatic test_small();
    sample_mode = SAMPLES_RANDOM;
    ready_mode = READY_RANDOM;
    start_up();
    wait_cycles(int'(random_word() % 300));
    run_search(load_case("small"));
  endtask

  // MAIN
  initial begin
    period_ns = 9.43;
    hclk_period_ns = 20.0;
    hclk_phase_ns = 3.1;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;

    errors = 0;
    checking = 1'b0;
    cycle = 0;
    cycle_limit = 200000;
    sample_mode = SAMPLES_EVERY;
    rate_phase = 0;
    sample_gap = 0;
    ready_mode = READY_HIGH;
    ready_limit = 0;
    ready_pulse = 0;
    ready_gap = 0;
    ready_stall = 0;
    offer_request = 32'd0;
    offer_captures = 1'b0;
    foreach (offer_samples[n]) offer_samples[n] = 4'd0;
    foreach (capture_samples[n]) capture_samples[n] = 4'd0;
    accepted = 0;
    searches_done = 0;
    results_taken = 0;
    outstanding = 0;
    accept_cycle = 0;
    capture_end_cycle = 0;
    last_result_cycle = 0;
    capture_active = 1'b0;
    delivered = 0;
    held_valid = 1'b0;
    held_data = 64'd0;
    after_accept = 1'b0;
    after_last = 1'b0;
    engine_in_reset = 1'b1;
    release_cycle = 0;
    first_ready_cycle = 0;
    ready_seen = 1'b0;

    clk_acq = 1'b0;
    hclk = 1'b0;
    rst_acq_n = 1'b1;
    hresetn = 1'b1;
    smp_valid = 1'b0;
    smp_data = 4'd0;
    cm_req_valid = 1'b0;
    cm_req_data = 32'd0;
    cm_res_ready = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = 32'd0;
    hready = 1'b1;

    // Both resets fall after time 0, so that every asynchronous clear sees an edge.
    #1;
    rst_acq_n = 1'b0;
    hresetn = 1'b0;

    fork
      forever #(period_ns / 2.0) clk_acq = !clk_acq;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = !hclk;
      end
    join_none

    // Outputs are judged only once both resets have acted.
    repeat (2) @(negedge clk_acq);
    checking = 1'b1;

    case (test_name)
      "workload": begin
        cycle_limit = 1000000;
        test_workload();
      end
      "engine_reset": begin
        cycle_limit = 400000;
        test_engine_reset();
      end
      "bus_reset": begin
        cycle_limit = 350000;
        test_bus_reset();
      end
      "handshake": begin
        cycle_limit = 250000;
        test_handshake();
      end
      "malformed": begin
        cycle_limit = 150000;
        test_malformed();
      end
      "registers": begin
        cycle_limit = 100000;
        test_registers();
      end
      "arith": begin
        cycle_limit = 250000;
        test_arith();
      end
      "peak": begin
        cycle_limit = 900000;
        test_peak();
      end
      "small": begin
        cycle_limit = 200000;
        test_small();
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (expected.size() != 0)
      fail($sformatf("%0d results never arrived", expected.size()));
    $display("%s: %0d requests taken, %0d results compared in %0d cycles", test_name, accepted, results_taken, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

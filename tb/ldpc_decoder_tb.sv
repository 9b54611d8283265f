module ldpc_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SPECIFICATION FIGURES
  localparam int LLR_BEATS        = 256;
  localparam int DEC_BEATS        = 64;
  localparam int CODEWORD_BITS    = 4096;
  localparam int LOAD_CYCLES      = 256;
  localparam int LAYER_READS      = 128;
  localparam int ITERATION_CYCLES = 300;
  localparam int MIN_THROUGHPUT   = 3500;
  // A decode ends at most 87 cycles of command delay and 9 cycles of verdict
  // after its last read. Another 16 cover the load start, the decision read
  // and the port registers.
  localparam int DRAIN_CYCLES     = 112;
  localparam int LOAD_LATENCY     = 12;
  localparam int RESET_CYCLES     = 8;
  // A reset reaches the synchronous resets through two flops behind its
  // synchronizer, so the ports are checked from the third edge after assertion
  // until the second edge after release.
  localparam int RESET_ACTS       = 3;
  localparam int RESET_LINGERS    = 2;
  localparam int PHASE_SETTLE     = 8;
  // Synchronizer, two flops and the port register after a core reset ends
  localparam int RELEASE_LATENCY  = 8;

  // REGISTER MAP
  localparam logic [7:0]  ID_ADDRESS          = 8'h00;
  localparam logic [7:0]  CONFIG_ADDRESS      = 8'h04;
  localparam logic [7:0]  IRQ_STATUS_ADDRESS  = 8'h08;
  localparam logic [7:0]  IRQ_ENABLE_ADDRESS  = 8'h0C;
  localparam logic [7:0]  LAST_STATUS_ADDRESS = 8'h10;
  localparam logic [7:0]  DONE_COUNT_ADDRESS  = 8'h14;
  localparam logic [7:0]  FAIL_COUNT_ADDRESS  = 8'h18;
  localparam logic [31:0] ID_VALUE            = 32'h4C44_5043;
  localparam logic [31:0] CONFIG_RESET        = 32'h0000_0808;

  // CLOCK
  real          period_ns;
  logic         clk;
  logic         sample;       // rises three quarters into each cycle, when the bench samples
  longint       cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    sample = 1'b0;
    #(period_ns / 2);
    forever begin
      clk = 1'b1;
      #(period_ns / 4);
      sample = 1'b0;
      #(period_ns / 4);
      clk = 1'b0;
      #(period_ns / 4);
      sample = 1'b1;
      #(period_ns / 4);
    end
  end

  initial
    cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         rst_n;
  logic         axi_rst_n;
  logic [7:0]   scan_out;
  logic         llr_valid;
  logic         llr_ready;
  logic         llr_first;
  logic [315:0] llr_data;
  logic         dec_valid;
  logic         dec_ready;
  logic         dec_first;
  logic         dec_last;
  logic [5:0]   dec_status;
  logic [63:0]  dec_data;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         axi_phase;

  ldpc_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_first     (llr_first),
    .llr_data      (llr_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_status    (dec_status),
    .dec_data      (dec_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .axi_phase     (axi_phase)
  );

  // BENCH TASKS
  case_library u_cases ();

  llr_driver u_llr (
    .clk       (clk),
    .sample    (sample),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .llr_ready (llr_ready),
    .llr_valid (llr_valid),
    .llr_first (llr_first),
    .llr_data  (llr_data)
  );

  decision_monitor u_monitor (
    .clk        (clk),
    .sample     (sample),
    .cycle      (cycle),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .dec_data   (dec_data)
  );

  axi_master u_axi (
    .clk           (clk),
    .sample        (sample),
    .cycle         (cycle),
    .axi_phase     (axi_phase),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq)
  );

  // BENCH STATE
  string        test;
  int unsigned  seed;
  int unsigned  random_state;
  int           errors;
  longint       watchdog_cycles;

  longint       core_fall_cycle;
  longint       core_rise_cycle;
  longint       axi_fall_edge;
  longint       axi_rise_edge;
  longint       axi_edges;
  logic         phase_sampled;
  logic         last_phase;
  int           both_low_cycles;
  logic         phase_settling;
  int           settle_cycles;
  int           settle_longest;
  logic         core_started;
  logic         axi_started;
  logic         ready_awaited;
  longint       ready_delay_longest;

  // Register contents the bench can predict
  logic [31:0]  expected_config;
  logic [31:0]  expected_enable;
  logic [31:0]  expected_last_status;
  logic [1:0]   expected_irq_status;
  int           expected_done;
  int           expected_fail;
  int           codeword_cursor;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    errors = 0;
    watchdog_cycles = 100000;
    core_fall_cycle = 0;
    core_rise_cycle = -1;
    axi_fall_edge = 0;
    axi_rise_edge = -1;
    axi_edges = 0;
    phase_sampled = 1'b0;
    last_phase = 1'b0;
    both_low_cycles = 0;
    phase_settling = 1'b1;
    settle_cycles = 0;
    settle_longest = 0;
    core_started = 1'b0;
    axi_started = 1'b0;
    ready_awaited = 1'b0;
    ready_delay_longest = 0;
    expected_config = CONFIG_RESET;
    expected_enable = '0;
    expected_last_status = '0;
    expected_irq_status = '0;
    expected_done = 0;
    expected_fail = 0;
    codeword_cursor = 0;
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // The bench acts a quarter cycle after each clk edge: its tasks drive on the
  // falling edge and sample three quarters into the cycle.
  task automatic step();
    @(negedge sample);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count)
      step();
  endtask

  // WATCHDOG
  // A run also ends early once it has failed ten times or cannot go on.
  logic abandoned;

  initial
    abandoned = 1'b0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, run %s did not finish", cycle, test);
      errors++;
      abandoned = 1'b1;
    end
    if (abandoned || errors >= 10)
      finish_run();
  end

  // RESETS
  task automatic core_reset_start();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    u_llr.clear();
    u_monitor.enter_reset();
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_started = 1'b1;
    ready_awaited = 1'b1;
    u_monitor.leave_reset();
  endtask

  task automatic axi_reset_start();
    axi_rst_n = 1'b0;
    axi_fall_edge = axi_edges;
    u_axi.enter_reset();
    expected_config = CONFIG_RESET;
    expected_enable = '0;
    expected_last_status = '0;
    expected_irq_status = '0;
    expected_done = 0;
    expected_fail = 0;
  endtask

  task automatic axi_reset_end();
    axi_rst_n = 1'b1;
    axi_rise_edge = axi_edges;
    axi_started = 1'b1;
    u_axi.leave_reset();
  endtask

  // Asserts the chosen resets a fraction of a cycle from now, holds them for
  // length cycles and releases them, the core skew cycles after the AXI side
  // (or before it when skew is negative).
  task automatic pulse_resets(bit core, bit axi, int length, real offset, int skew = 0);
    #(offset * period_ns);
    if (core)
      core_reset_start();
    if (axi)
      axi_reset_start();
    #(length * period_ns);
    if (core && axi && skew > 0) begin
      axi_reset_end();
      #(skew * period_ns);
      core_reset_end();
    end else if (core && axi && skew < 0) begin
      core_reset_end();
      #(-skew * period_ns);
      axi_reset_end();
    end else begin
      if (core)
        core_reset_end();
      if (axi)
        axi_reset_end();
    end
  endtask

  // PORT CHECKS
  always @(posedge clk)
    if (phase_sampled)
      axi_edges <= axi_edges + 1;

  always @(posedge sample) begin
    logic core_held;
    logic axi_held;
    logic both_low;

    phase_sampled = axi_phase;

    core_held = cycle - core_fall_cycle >= RESET_ACTS
                && (!rst_n || (core_rise_cycle > core_fall_cycle && cycle - core_rise_cycle < RESET_LINGERS));
    if (core_held && (llr_ready || dec_valid))
      fail($sformatf("core in reset but llr_ready %0b dec_valid %0b", llr_ready, dec_valid));

    // After a core reset the staging buffer is empty, so llr_ready must rise
    if (ready_awaited && rst_n) begin
      if (llr_ready) begin
        ready_awaited = 1'b0;
        if (cycle - core_rise_cycle > ready_delay_longest)
          ready_delay_longest = cycle - core_rise_cycle;
      end else if (cycle - core_rise_cycle > RELEASE_LATENCY) begin
        fail($sformatf("llr_ready still low %0d cycles after a core reset", cycle - core_rise_cycle));
        ready_awaited = 1'b0;
      end
    end

    axi_held = axi_edges - axi_fall_edge >= RESET_ACTS
               && (!axi_rst_n || (axi_rise_edge >= axi_fall_edge && axi_edges - axi_rise_edge < RESET_LINGERS));
    if (axi_held && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq))
      fail("AXI domain in reset but a ready, valid or irq is high");

    // axi_clk runs at the clk rate while both resets are asserted and divides
    // by two otherwise. The AXI domain stays quiet until it divides again.
    both_low = !rst_n && !axi_rst_n;
    if (both_low) begin
      both_low_cycles++;
      phase_settling = 1'b1;
      settle_cycles = 0;
      if (both_low_cycles > 4 && !axi_phase)
        fail("axi_phase low while both resets are asserted");
    end else begin
      both_low_cycles = 0;
      if (phase_settling) begin
        settle_cycles++;
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI port active before axi_clk divides again");
        if (!axi_phase) begin
          phase_settling = 1'b0;
          if (settle_cycles > settle_longest)
            settle_longest = settle_cycles;
        end else if (settle_cycles > PHASE_SETTLE) begin
          fail("axi_clk does not divide again after the resets");
          phase_settling = 1'b0;
        end
      end else if (axi_phase == last_phase) begin
        fail($sformatf("axi_phase %0b twice in a row with a reset alone or none", axi_phase));
      end
    end
    last_phase = axi_phase;

    // No unknown output once each domain has been through its reset
    if (core_started && rst_n) begin
      if ($isunknown({llr_ready, dec_valid, axi_phase}))
        fail("unknown core control output");
      if (dec_valid && $isunknown({dec_first, dec_last, dec_status, dec_data}))
        fail("unknown decision beat");
    end
    if (axi_started && axi_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("unknown AXI control output");
      if (s_axi_bvalid && $isunknown(s_axi_bresp))
        fail("unknown s_axi_bresp");
      if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail("unknown read data");
    end
  end

  // CODEWORDS
  function automatic void expect_decisions(int id);
    u_monitor.expect_codeword(id, u_cases.status(id));
    for (int beat = 0; beat < DEC_BEATS; beat++)
      u_monitor.expect_beat(u_cases.decision_beat(id, beat));
  endfunction

  function automatic logic [315:0] random_beat();
    logic [319:0] data;
    for (int word = 0; word < 10; word++)
      data[word * 32 +: 32] = next_random();
    return data[315:0];
  endfunction

  function automatic void account_codeword(int id);
    expected_done = (expected_done + 1) % 65536;
    if (!u_cases.converged(id))
      expected_fail = (expected_fail + 1) % 65536;
    expected_last_status = {23'b0, u_cases.converged(id), 3'b0, 5'(u_cases.iterations(id))};
    expected_irq_status |= {!u_cases.converged(id), 1'b1};
  endfunction

  // LLR traffic is queued as requests and expanded into beats by one
  // process, in the same time step.
  typedef enum int {SEND_WHOLE, SEND_PARTIAL, SEND_STRAY, SEND_BEAT} send_kind_t;

  typedef struct {
    send_kind_t kind;
    int         id;
    int         count;       // beats, or the beat number of SEND_BEAT
    int         gap;         // idle cycles ahead of beat gap_beat
    int         gap_beat;
  } send_request_t;

  send_request_t send_queue [$];
  event          send_posted;

  always @(send_posted) begin
    send_request_t request;
    while (send_queue.size() != 0) begin
      request = send_queue.pop_front();
      case (request.kind)
        SEND_WHOLE: begin
          for (int beat = 0; beat < LLR_BEATS; beat++)
            u_llr.push(u_cases.llr_beat(request.id, beat), beat == 0, beat == LLR_BEATS - 1,
                       beat == request.gap_beat ? request.gap : 0);
          expect_decisions(request.id);
          account_codeword(request.id);
        end
        SEND_PARTIAL:
          for (int beat = 0; beat < request.count; beat++)
            u_llr.push(u_cases.llr_beat(request.id, beat), beat == 0, 1'b0, beat == 0 ? request.gap : 0);
        SEND_STRAY:
          for (int beat = 0; beat < request.count; beat++)
            u_llr.push(random_beat(), 1'b0, 1'b0, beat == 0 ? request.gap : 0);
        default:
          u_llr.push(u_cases.llr_beat(request.id, request.count), request.count == 0, 1'b0, request.gap);
      endcase
    end
  end

  task automatic post_send(send_kind_t kind, int id, int count, int gap, int gap_beat);
    send_queue.push_back('{kind: kind, id: id, count: count, gap: gap, gap_beat: gap_beat});
    ->send_posted;
    wait (send_queue.size() == 0);
  endtask

  task automatic send_codeword(int id, int gap = 0, int gap_beat = 0);
    post_send(SEND_WHOLE, id, LLR_BEATS, gap, gap_beat);
  endtask

  // The first beats of a codeword that is cut short and never decoded
  task automatic send_partial(int id, int beats, int gap = 0);
    if (beats > 0)
      post_send(SEND_PARTIAL, id, beats, gap, 0);
  endtask

  task automatic send_stray(int count, int gap = 0);
    post_send(SEND_STRAY, 0, count, gap, 0);
  endtask

  // Beat number beat of a codeword alone, with llr_first on beat 0
  task automatic send_beat(int id, int beat);
    post_send(SEND_BEAT, id, beat, 0, 0);
  endtask

  task automatic wait_llr_sent(longint limit = 20000);
    longint start;
    start = cycle;
    while (!u_llr.idle()) begin
      if (cycle - start > limit) begin
        fail("LLR beats not taken");
        abandoned = 1'b1;
      end
      step();
    end
  endtask

  task automatic wait_decisions(longint limit = 40000);
    longint start;
    start = cycle;
    while (u_monitor.pending() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d codewords not returned", u_monitor.pending()));
        abandoned = 1'b1;
      end
      step();
    end
  endtask

  // Streams a codeword from an idle decoder, starting in a cycle of the given
  // axi_clk phase. Returns the AXI edges and clk cycles at the start.
  task automatic send_aligned(int id, bit phase, output longint start_edge, output longint start_cycle);
    while (!(u_llr.idle() && llr_ready && axi_phase == phase))
      step();
    start_edge = u_axi.edge_count;
    start_cycle = cycle;
    send_codeword(id);
  endtask

  // CYCLE COUNTS
  function automatic void clear_records();
    u_llr.complete_cycle.delete();
    u_llr.ready_return.delete();
    u_monitor.first_cycle.delete();
    u_monitor.received_id.delete();
  endfunction

  // Checks the load and decode time of every codeword since the last clear
  // against the specification and returns the mean codeword period.
  task automatic check_cycle_counts(string label, output real period);
    int     count;
    longint start;
    longint decode;
    longint load;
    longint bound;
    longint longest;
    int     id;
    bit     idle;

    count = u_monitor.received_id.size();
    if (u_llr.complete_cycle.size() < count || u_monitor.first_cycle.size() < count)
      fail($sformatf("%s: cycle records missing", label));
    longest = 0;
    for (int k = 0; k < count && k < u_llr.complete_cycle.size() && k < u_monitor.first_cycle.size(); k++) begin
      id = u_monitor.received_id[k];
      start = u_llr.complete_cycle[k];
      idle = 1'b1;
      if (k > 0 && u_monitor.first_cycle[k - 1] > start) begin
        start = u_monitor.first_cycle[k - 1];
        idle = 1'b0;
      end
      decode = u_monitor.first_cycle[k] - start;
      bound = LOAD_CYCLES + ITERATION_CYCLES * u_cases.iterations(id) + DRAIN_CYCLES;
      if (decode > bound)
        fail($sformatf("%s codeword %0d: %0d cycles from load to decision, limit %0d for %0d iterations",
                       label, id, decode, bound, u_cases.iterations(id)));
      if (idle && decode < LOAD_CYCLES + LAYER_READS * u_cases.layers(id))
        fail($sformatf("%s codeword %0d: %0d cycles from load to decision is too short for %0d layers",
                       label, id, decode, u_cases.layers(id)));
      if (decode > longest)
        longest = decode;
      if (k < u_llr.ready_return.size()) begin
        load = u_llr.ready_return[k] - u_llr.complete_cycle[k];
        if (load < LOAD_CYCLES)
          fail($sformatf("%s codeword %0d: llr_ready back %0d cycles after the last beat, before the load ends",
                         label, id, load));
        if (u_llr.ready_return[k] - start > LOAD_CYCLES + LOAD_LATENCY)
          fail($sformatf("%s codeword %0d: llr_ready back %0d cycles after the load could start",
                         label, id, u_llr.ready_return[k] - start));
      end
    end
    period = 0.0;
    if (count > 2)
      period = real'(u_monitor.first_cycle[count - 1] - u_monitor.first_cycle[1]) / real'(count - 2);
    $display("%s: %0d codewords, longest load to decision %0d cycles", label, count, longest);
  endtask

  // REGISTER ACCESS AND CASE LOADING
  // These run in one process, so each call site stays small.
  typedef enum int {SERVICE_READ, SERVICE_WRITE, SERVICE_CHECK, SERVICE_LOAD} service_kind_t;

  typedef struct {
    service_kind_t kind;
    logic [7:0]    address;
    logic [31:0]   data;
    logic [3:0]    strobe;
    string         name;
  } service_request_t;

  service_request_t service_queue [$];
  int               services_posted;
  int               services_done;
  logic [31:0]      service_data;
  int               service_first;
  int               service_count;

  initial begin
    services_posted = 0;
    services_done = 0;
  end

  always begin
    service_request_t request;
    wait (service_queue.size() != 0);
    request = service_queue.pop_front();
    case (request.kind)
      SERVICE_READ:
        u_axi.read(request.address, service_data);
      SERVICE_WRITE: begin
        u_axi.write(request.address, request.data, request.strobe);
        shadow_write(request.address, request.data, request.strobe);
      end
      SERVICE_CHECK:
        compare_registers(request.name);
      default:
        u_cases.load(request.name, service_first, service_count);
    endcase
    services_done++;
  end

  task automatic service(service_kind_t kind, logic [7:0] address, logic [31:0] data, logic [3:0] strobe, string name);
    int ticket;
    ticket = services_posted++;
    service_queue.push_back('{kind: kind, address: address, data: data, strobe: strobe, name: name});
    wait (services_done > ticket);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    service(SERVICE_READ, address, '0, '0, "");
    data = service_data;
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] expected, string what);
    service(SERVICE_READ, address, '0, '0, "");
    if (service_data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, service_data, expected));
  endtask

  function automatic void shadow_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      CONFIG_ADDRESS: begin
        if (strobe[0])
          expected_config[4:0] = data[4:0];
        if (strobe[1])
          expected_config[15:8] = data[15:8];
      end
      IRQ_ENABLE_ADDRESS:
        if (strobe[0])
          expected_enable[1:0] = data[1:0];
      IRQ_STATUS_ADDRESS:
        if (strobe[0])
          expected_irq_status &= ~data[1:0];
      default: ;
    endcase
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    service(SERVICE_WRITE, address, data, strobe, "");
  endtask

  // Every register against the bench's expectation, and irq against them
  task automatic compare_registers(string what);
    logic [7:0]  address [7];
    logic [31:0] expected [7];
    logic [31:0] data;
    address = '{ID_ADDRESS, CONFIG_ADDRESS, IRQ_STATUS_ADDRESS, IRQ_ENABLE_ADDRESS,
                LAST_STATUS_ADDRESS, DONE_COUNT_ADDRESS, FAIL_COUNT_ADDRESS};
    expected = '{ID_VALUE, expected_config, {30'b0, expected_irq_status}, expected_enable,
                 expected_last_status, expected_done, expected_fail};
    for (int k = 0; k < 7; k++) begin
      u_axi.read(address[k], data);
      if (data !== expected[k])
        fail($sformatf("%s: register %h reads %h, expected %h", what, address[k], data, expected[k]));
    end
    if (irq !== |(expected_irq_status & expected_enable[1:0]))
      fail($sformatf("%s: irq %0b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, expected_irq_status, expected_enable[1:0]));
  endtask

  task automatic check_registers(string what);
    service(SERVICE_CHECK, '0, '0, '0, what);
  endtask

  task automatic load_case(string name, output int first, output int count);
    service(SERVICE_LOAD, '0, '0, '0, name);
    first = service_first;
    count = service_count;
    if (count == 0) begin
      fail($sformatf("case %s could not be loaded", name));
      abandoned = 1'b1;
      step();
    end
  endtask

  // The CONFIG value every codeword of a range needs, or a failure when they differ
  function automatic logic [31:0] common_config(int first, int count);
    for (int k = first + 1; k < first + count; k++)
      if (u_cases.config_value(k) != u_cases.config_value(first))
        return 32'hFFFF_FFFF;
    return u_cases.config_value(first);
  endfunction

  // START
  task automatic power_up(int axi_lead = 0);
    core_reset_start();
    axi_reset_start();
    wait_cycles(RESET_CYCLES + 2);
    if (axi_lead > 0) begin
      axi_reset_end();
      wait_cycles(axi_lead);
      core_reset_end();
    end else begin
      core_reset_end();
      axi_reset_end();
    end
  endtask

  // RUN: SMOKE
  task automatic run_smoke();
    int  first;
    int  count;
    real period;

    watchdog_cycles = 20000;
    load_case("smoke", first, count);
    if (common_config(first, count) != CONFIG_RESET)
      fail("smoke case is not at the reset CONFIG");
    power_up();
    read_check(ID_ADDRESS, ID_VALUE, "smoke");
    read_check(CONFIG_ADDRESS, CONFIG_RESET, "smoke");
    clear_records();
    for (int k = first; k < first + count; k++)
      send_codeword(k);
    wait_decisions();
    check_cycle_counts("smoke", period);
    check_registers("smoke after decoding");
  endtask

  // RUN: WORKLOAD
  // Codewords that run all six layers of three iterations, sent back to back;
  // the throughput figure and the activity for power come from this run.
  task automatic run_workload();
    int          first;
    int          count;
    real         period;
    int          throughput;
    logic [31:0] settings;

    watchdog_cycles = 40000;
    load_case("workload", first, count);
    settings = common_config(first, count);
    if (settings == 32'hFFFF_FFFF)
      fail("workload codewords need different CONFIG values");
    for (int k = first; k < first + count; k++)
      if (u_cases.iterations(k) != 3 || u_cases.layers(k) != 6)
        fail($sformatf("workload codeword %0d takes %0d iterations in %0d layers, not 3 in 6",
                       k - first, u_cases.iterations(k), u_cases.layers(k)));
    power_up();
    if (settings != CONFIG_RESET)
      write_register(CONFIG_ADDRESS, settings);
    clear_records();
    for (int k = first; k < first + count; k++)
      send_codeword(k);
    wait_decisions();
    check_cycle_counts("workload", period);
    if (period <= 0.0) begin
      fail("no codeword period measured");
    end else begin
      throughput = int'($floor(real'(CODEWORD_BITS) * 1000.0 / (period * period_ns)));
      $display("workload: codeword period %0.1f cycles", period);
      $display("FIGURE throughput_mbps %0d", throughput);
      if (throughput < MIN_THROUGHPUT)
        fail($sformatf("throughput %0d Mb/s below %0d Mb/s", throughput, MIN_THROUGHPUT));
    end
    check_registers("workload after decoding");
  endtask

  // RUN: LABELS, LAYERS, LIMIT, CONFIG
  // Each codeword is decoded alone under its own CONFIG, then the registers
  // are checked. With overlap set, a second pass writes each CONFIG while the
  // codeword before it decodes, once that one has been loaded.
  task automatic run_case(string name, bit overlap);
    int  first;
    int  count;
    int  taken;
    real period;

    watchdog_cycles = 60000;
    load_case(name, first, count);
    power_up();
    write_register(IRQ_ENABLE_ADDRESS, 32'h3);
    for (int k = first; k < first + count; k++) begin
      write_register(CONFIG_ADDRESS, u_cases.config_value(k));
      read_check(CONFIG_ADDRESS, u_cases.config_value(k), name);
      clear_records();
      send_codeword(k);
      wait_decisions();
      check_cycle_counts($sformatf("%s codeword %0d", name, k - first), period);
      check_registers($sformatf("%s after codeword %0d", name, k - first));
      if (k % 2 == 1)
        write_register(IRQ_STATUS_ADDRESS, 32'h3);
    end

    if (overlap) begin
      clear_records();
      for (int k = first; k < first + count && k < first + 4; k++) begin
        if (k > first) begin
          taken = k - first;
          while (u_llr.ready_return.size() < taken)
            step();
        end
        write_register(CONFIG_ADDRESS, u_cases.config_value(k));
        send_codeword(k);
      end
      wait_decisions();
      check_cycle_counts($sformatf("%s overlapped", name), period);
      check_registers($sformatf("%s after the overlapped pass", name));
    end
  endtask

  // RUN: CORE RESET
  // A core reset with beat b of the LLR port in flight, for every b. Beats
  // 192 to 255 are paired with beats 0 to 63 of the decision port, so each
  // of those resets also lands on a codeword being read out.
  // A clean codeword is decoded after every 32nd of the unpaired resets, which
  // keeps the run inside the bench's time; +clean_every=1 decodes one after
  // each (make reset_depth, outside sign-off's bench).
  localparam int PAIRED_FROM = LLR_BEATS - DEC_BEATS;

  task automatic run_core_reset();
    int          resets_first;
    int          resets_count;
    int          layers_first;
    int          layers_count;
    int          clean;
    int          cut;
    int          pairing;
    int          clean_every;

    clean_every = 32;
    void'($value$plusargs("clean_every=%d", clean_every));
    if (clean_every < 1) begin
      fail($sformatf("clean_every=%0d: give 1 or more", clean_every));
      return;
    end
    // About 87,000 cycles at the default; each further clean codeword takes
    // under 4,000
    watchdog_cycles = clean_every >= 32 ? 200000 : 200000 + 4000 * (PAIRED_FROM / clean_every);
    load_case("resets", resets_first, resets_count);
    load_case("layers", layers_first, layers_count);

    // The clean codeword that decodes fastest at the reset CONFIG
    clean = -1;
    for (int k = resets_first; k < layers_first + layers_count; k++)
      if (u_cases.config_value(k) == CONFIG_RESET && (clean < 0 || u_cases.layers(k) < u_cases.layers(clean)))
        clean = k;
    if (clean < 0) begin
      fail("no codeword at the reset CONFIG for the core resets");
      return;
    end
    cut = resets_first;
    power_up();
    write_register(IRQ_ENABLE_ADDRESS, 32'h1);

    for (int position = 0; position < LLR_BEATS; position++) begin
      pairing = position - PAIRED_FROM;

      // Stray beats after the reset, then the clean codeword, which is read
      // out in part when the reset lands on the decision port as well
      if (position % 2 == 0)
        send_stray(1 + position % 3);
      if (pairing >= 0) begin
        u_monitor.hold(u_monitor.codewords_received, pairing);
        send_codeword(clean);
      end else if (position % clean_every == clean_every - 1) begin
        send_codeword(clean);
        wait_decisions();
      end
      if (position % 2 == 1)
        send_stray(1 + position % 3);

      // Line up LLR beat and decision beat, then reset
      send_partial(cut, position);
      wait_llr_sent();
      if (pairing >= 0) begin
        while (!u_monitor.held)
          step();
        if (pairing % 2 == 1)
          u_monitor.release_hold();
      end
      send_beat(cut, position);
      pulse_resets(1'b1, 1'b0, RESET_CYCLES + (position % 7 == 0 ? position % 5 : 0), 0.1 + 0.12 * (position % 5));
    end
    send_codeword(clean);
    wait_decisions();
    $display("core_reset: llr_ready high at most %0d cycles after release", ready_delay_longest);

    // Registers keep their values through core resets
    check_registers("core_reset");
  endtask

  // RUN: AXI
  task automatic run_axi();
    int           resets_first;
    int           resets_count;
    int           limit_first;
    int           limit_count;
    int           ticket;
    int           read_ticket;
    logic [31:0]  data;
    logic [31:0]  previous;
    longint       start_edge;
    longint       start_cycle;
    longint       post_edge;
    longint       write_latency;
    longint       event_offset [2];
    int           coincident;
    int           cleared_after;
    logic [7:0]   unmapped [9];
    logic [7:0]   read_only [4];

    watchdog_cycles = 60000;
    load_case("resets", resets_first, resets_count);
    load_case("limit", limit_first, limit_count);
    power_up();

    // Reset values and unmapped addresses
    check_registers("axi reset values");
    unmapped = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h44, 8'h48, 8'h84, 8'hC4, 8'hFC};
    foreach (unmapped[i])
      read_check(unmapped[i], 32'h0, "unmapped read");
    foreach (unmapped[i])
      write_register(unmapped[i], 32'hFFFF_FFFF);
    check_registers("after unmapped writes");

    // Read-write fields and byte strobes
    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF);
    read_check(CONFIG_ADDRESS, 32'h0000_FF1F, "CONFIG all ones");
    write_register(CONFIG_ADDRESS, 32'hA5A5_A5A5);
    read_check(CONFIG_ADDRESS, 32'h0000_A505, "CONFIG pattern");
    write_register(CONFIG_ADDRESS, 32'h0);
    read_check(CONFIG_ADDRESS, 32'h0, "CONFIG zero");
    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF, 4'b0001);
    read_check(CONFIG_ADDRESS, 32'h0000_001F, "CONFIG byte 0");
    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF, 4'b0010);
    read_check(CONFIG_ADDRESS, 32'h0000_FF1F, "CONFIG byte 1");
    write_register(CONFIG_ADDRESS, 32'h0, 4'b1100);
    write_register(CONFIG_ADDRESS, 32'h0, 4'b0000);
    read_check(CONFIG_ADDRESS, 32'h0000_FF1F, "CONFIG upper bytes and no strobe");
    write_register(CONFIG_ADDRESS, 32'h0, 4'b0010);
    read_check(CONFIG_ADDRESS, 32'h0000_001F, "CONFIG byte 1 cleared");
    write_register(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    read_check(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE all ones");
    write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'b1110);
    read_check(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE upper bytes");
    write_register(IRQ_ENABLE_ADDRESS, 32'h2);
    read_check(IRQ_ENABLE_ADDRESS, 32'h2, "IRQ_ENABLE bit 1");
    write_register(IRQ_ENABLE_ADDRESS, 32'h0);
    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    read_only = '{ID_ADDRESS, LAST_STATUS_ADDRESS, DONE_COUNT_ADDRESS, FAIL_COUNT_ADDRESS};
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");
    $display("axi: register map checked");

    // Address before data, data before address
    for (int order = 0; order < 6; order++) begin
      int address_delay;
      int data_delay;
      address_delay = order < 3 ? 0 : order - 2;
      data_delay = order < 3 ? order * 2 : 0;
      data = 32'h0000_0100 * (order + 1) + order;
      u_axi.wait_write(u_axi.post_write(CONFIG_ADDRESS, data, 4'hF, address_delay, data_delay));
      shadow_write(CONFIG_ADDRESS, data, 4'hF);
      read_check(CONFIG_ADDRESS, expected_config, "write with address and data apart");
    end

    // Back-to-back transfers, with slow and random response ready
    for (int pattern = 0; pattern < 3; pattern++) begin
      int written [$];
      int read_back [$];
      logic [31:0] values [$];
      written.delete();
      read_back.delete();
      values.delete();
      u_axi.set_response_pattern(pattern == 1 ? 3 : 0, pattern == 2 ? 50 : 0);
      for (int k = 0; k < 6; k++) begin
        data = 32'h0000_0001 * (pattern * 8 + k) + 32'h0000_0300 * k;
        values.push_back(data);
        written.push_back(u_axi.post_write(CONFIG_ADDRESS, data, 4'hF, 0, 0));
        read_back.push_back(u_axi.post_read(CONFIG_ADDRESS, 0));
        read_back.push_back(u_axi.post_read(ID_ADDRESS, 0));
      end
      while (!u_axi.idle())
        step();
      for (int k = 0; k < read_back.size(); k += 2) begin
        logic [31:0] expected;
        expected = expected_config;
        for (int w = 0; w < written.size(); w++)
          if (u_axi.write_edge[written[w]] < u_axi.read_edge[read_back[k]])
            expected = values[w] & 32'h0000_FF1F;
        if (u_axi.read_result[read_back[k]] !== expected)
          fail($sformatf("back-to-back read %0d of CONFIG gave %h, expected %h", k / 2, u_axi.read_result[read_back[k]], expected));
        if (u_axi.read_result[read_back[k + 1]] !== ID_VALUE)
          fail("back-to-back read of ID");
      end
      shadow_write(CONFIG_ADDRESS, values[values.size() - 1], 4'hF);
      u_axi.set_response_pattern(0, 0);
    end

    // A read in the cycle of a write to the same register sees the old value
    coincident = 0;
    for (int offset = 0; offset < 4; offset++) begin
      previous = expected_config;
      data = 32'h0000_0A00 + offset;
      ticket = u_axi.post_write(CONFIG_ADDRESS, data, 4'hF, 0, 0);
      read_ticket = u_axi.post_read(CONFIG_ADDRESS, offset);
      while (!u_axi.idle())
        step();
      shadow_write(CONFIG_ADDRESS, data, 4'hF);
      if (u_axi.read_edge[read_ticket] == u_axi.write_edge[ticket])
        coincident++;
      if (u_axi.read_result[read_ticket] !== (u_axi.read_edge[read_ticket] <= u_axi.write_edge[ticket] ? previous : expected_config))
        fail($sformatf("read taken at edge %0d beside a write at edge %0d gave %h", u_axi.read_edge[read_ticket],
                       u_axi.write_edge[ticket], u_axi.read_result[read_ticket]));
    end
    if (coincident == 0)
      fail("no read could be taken in the cycle of a write");
    $display("axi: transfer order checked, %0d reads in the cycle of a write", coincident);
    write_register(CONFIG_ADDRESS, CONFIG_RESET);

    // Write latency from a request made in a cycle that ends with an axi_clk edge
    while (!axi_phase)
      step();
    post_edge = u_axi.edge_count;
    ticket = u_axi.post_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, 0, 0);
    u_axi.wait_write(ticket);
    shadow_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF);
    write_latency = u_axi.write_edge[ticket] - post_edge;
    $display("axi: write taken %0d axi_clk edges after the request", write_latency);

    // DONE event in both axi_clk phases, each counted once, and irq after it
    for (int phase = 0; phase < 2; phase++) begin
      send_aligned(resets_first, phase[0], start_edge, start_cycle);
      wait_decisions();
      event_offset[phase] = find_irq_rise(start_edge) - 2 - start_edge;
      if (event_offset[phase] < 0)
        fail($sformatf("no irq after the codeword started in axi phase %0d", phase));
      check_registers($sformatf("after a codeword started in axi phase %0d", phase));
      while (!axi_phase)
        step();
      post_edge = u_axi.edge_count;
      ticket = u_axi.post_write(IRQ_STATUS_ADDRESS, 32'h1, 4'hF, 0, 0);
      u_axi.wait_write(ticket);
      shadow_write(IRQ_STATUS_ADDRESS, 32'h1, 4'hF);
      wait_cycles(6);
      if (!u_axi.irq_at(u_axi.write_edge[ticket] + 1) || u_axi.irq_at(u_axi.write_edge[ticket] + 2))
        fail("irq does not fall one axi_clk cycle after DONE is cleared");
    end
    $display("axi: DONE set %0d and %0d axi_clk edges after the start in the two phases", event_offset[0], event_offset[1]);

    // FAIL, counters and irq masking
    write_register(CONFIG_ADDRESS, u_cases.config_value(limit_first));
    send_codeword(limit_first);
    wait_decisions();
    check_registers("after a codeword that does not converge");
    for (int enable = 0; enable < 4; enable++) begin
      while (!axi_phase)
        step();
      ticket = u_axi.post_write(IRQ_ENABLE_ADDRESS, enable, 4'hF, 0, 0);
      u_axi.wait_write(ticket);
      wait_cycles(6);
      if (u_axi.irq_at(u_axi.write_edge[ticket] + 1) !== |(expected_irq_status & expected_enable[1:0])
          || u_axi.irq_at(u_axi.write_edge[ticket] + 2) !== |(expected_irq_status & enable[1:0]))
        fail($sformatf("irq does not follow IRQ_ENABLE %0d one axi_clk cycle after the write", enable));
      shadow_write(IRQ_ENABLE_ADDRESS, enable, 4'hF);
    end
    write_register(IRQ_STATUS_ADDRESS, 32'h2);
    check_registers("after clearing FAIL");
    write_register(IRQ_STATUS_ADDRESS, 32'h3, 4'h0);
    check_registers("after a clear with no strobe");
    write_register(IRQ_STATUS_ADDRESS, 32'h1);
    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1);

    // A clear of DONE in the edge before, at and after the one that sets it
    coincident = 0;
    cleared_after = 0;
    for (int attempt = 0; attempt < 6 && (coincident == 0 || cleared_after == 0 || attempt < 3); attempt++) begin
      longint target;
      longint set_edge;
      longint written_edge;
      int     delta;
      delta = attempt < 3 ? attempt - 1 : (coincident == 0 ? 0 : 1);
      send_aligned(resets_first, 1'b0, start_edge, start_cycle);
      target = start_edge + event_offset[0] + delta;
      while (u_axi.edge_count < target - write_latency || !axi_phase)
        step();
      if (u_axi.edge_count != target - write_latency)
        fail("could not place the clear of DONE");
      ticket = u_axi.post_write(IRQ_STATUS_ADDRESS, 32'h1, 4'hF, 0, 0);
      u_axi.wait_write(ticket);
      wait_decisions();
      wait_cycles(8);
      written_edge = u_axi.write_edge[ticket];
      set_edge = find_irq_rise(start_edge) - 2;
      if (set_edge < start_edge) begin
        fail("DONE cleared in the cycle it was set, or never set");
        continue;
      end
      if (written_edge == set_edge)
        coincident++;
      if (written_edge == set_edge + 1)
        cleared_after++;
      expected_irq_status = written_edge <= set_edge ? 2'b01 : 2'b00;
      if (written_edge > set_edge && (!u_axi.irq_at(written_edge + 1) || u_axi.irq_at(written_edge + 2)))
        fail("irq does not fall one axi_clk cycle after the clear");
      check_registers($sformatf("clear at edge %0d, DONE set at edge %0d", written_edge, set_edge));
      write_register(IRQ_STATUS_ADDRESS, 32'h1);
    end
    if (coincident == 0 || cleared_after == 0)
      fail("the clear of DONE could not be placed at and after the edge that sets it");
    $display("axi: clear of DONE at the setting edge %0d times, one edge after it %0d times", coincident, cleared_after);

    // A write and a read complete while the core is in reset, with axi_clk running
    core_reset_start();
    wait_cycles(2);
    ticket = u_axi.post_write(IRQ_ENABLE_ADDRESS, 32'h2, 4'hF, 0, 0);
    read_ticket = u_axi.post_read(CONFIG_ADDRESS, 1);
    for (int k = 0; k < 36 && !u_axi.idle(); k++)
      step();
    if (!u_axi.idle())
      fail("AXI write and read did not complete during a core reset");
    shadow_write(IRQ_ENABLE_ADDRESS, 32'h2, 4'hF);
    u_axi.wait_read(read_ticket, data);
    if (data !== expected_config)
      fail("CONFIG read during a core reset");
    wait_cycles(RESET_CYCLES);
    core_reset_end();
    check_registers("after the core reset");
    send_codeword(resets_first + (1 % resets_count));
    wait_decisions();
    check_registers("after a codeword that follows the core reset");
  endtask

  // First edge after the given one with irq high, or -1
  function automatic longint find_irq_rise(longint after);
    for (longint edge_number = after + 1; edge_number <= u_axi.edge_count; edge_number++)
      if (u_axi.irq_at(edge_number))
        return edge_number;
    return -1;
  endfunction

  // RUN: RESETS
  task automatic run_resets();
    int          resets_first;
    int          resets_count;
    int          config_first;
    int          config_count;
    int          tuned;
    int          plain;
    int          ticket;
    logic [31:0] data;
    longint      start_edge;
    longint      start_cycle;
    longint      offset_cycles;
    longint      event_edge;
    logic [31:0] kept_config;
    logic [31:0] kept_enable;

    watchdog_cycles = 120000;
    load_case("resets", resets_first, resets_count);
    load_case("config", config_first, config_count);
    if (common_config(resets_first, resets_count) != CONFIG_RESET)
      fail("resets codewords are not at the reset CONFIG");
    plain = -1;
    for (int k = resets_first; k < resets_first + resets_count; k++)
      if (u_cases.config_value(k) == CONFIG_RESET && (plain < 0 || u_cases.layers(k) < u_cases.layers(plain)))
        plain = k;
    if (plain < 0) begin
      fail("no resets codeword at the reset CONFIG");
      return;
    end
    tuned = -1;
    for (int k = config_first; k < config_first + config_count; k++)
      if (u_cases.config_value(k) != CONFIG_RESET && (tuned < 0 || u_cases.layers(k) < u_cases.layers(tuned)))
        tuned = k;
    if (tuned < 0) begin
      fail("no config codeword away from the reset CONFIG");
      return;
    end

    // Power-up with the AXI side released first: a write completes while the core is held
    core_reset_start();
    axi_reset_start();
    wait_cycles(RESET_CYCLES + 2);
    axi_reset_end();
    ticket = u_axi.post_write(CONFIG_ADDRESS, u_cases.config_value(tuned), 4'hF, 0, 0);
    for (int k = 0; k < 40 && !u_axi.idle(); k++)
      step();
    if (!u_axi.idle())
      fail("AXI write did not complete with the core held in reset");
    shadow_write(CONFIG_ADDRESS, u_cases.config_value(tuned), 4'hF);
    write_register(IRQ_ENABLE_ADDRESS, 32'h3);
    core_reset_end();
    send_codeword(tuned);
    wait_decisions();
    check_registers("power-up with the AXI side first");

    // AXI reset alone while a codeword decodes with its own CONFIG, with a read and a write in progress
    send_codeword(tuned);
    wait_llr_sent();
    wait_cycles(LOAD_CYCLES + 60);
    u_axi.set_response_pattern(30, 0);
    void'(u_axi.post_read(CONFIG_ADDRESS, 0));
    void'(u_axi.post_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, 0, 12));
    wait_cycles(6);
    pulse_resets(1'b0, 1'b1, RESET_CYCLES, 0.37);
    u_axi.set_response_pattern(0, 0);
    ticket = u_axi.post_read(CONFIG_ADDRESS, 0);
    u_axi.wait_read(ticket, data);
    if (data !== CONFIG_RESET)
      fail($sformatf("first read after an AXI reset gave %h", data));
    check_registers("right after an AXI reset alone");
    account_codeword(tuned);
    wait_decisions();
    check_registers("after the codeword that decoded through an AXI reset");
    send_codeword(plain);
    wait_decisions();
    check_registers("after a codeword at the reset CONFIG");

    // A codeword that ends during an AXI reset is not counted
    send_codeword(plain);
    wait_llr_sent();
    wait_cycles(LOAD_CYCLES + 40);
    axi_reset_start();
    wait_decisions();
    wait_cycles(10);
    axi_reset_end();
    check_registers("after a codeword that ended during an AXI reset");

    // Core reset alone in the middle of a load and of a decode
    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1);
    for (int where = 0; where < 2; where++) begin
      int          saved_done;
      int          saved_fail;
      logic [31:0] saved_last;
      logic [1:0]  saved_irq;
      saved_done = expected_done;
      saved_fail = expected_fail;
      saved_last = expected_last_status;
      saved_irq = expected_irq_status;
      send_codeword(plain);
      wait_llr_sent();
      if (where == 1)
        send_codeword(resets_first + (1 % resets_count));
      wait_cycles(where == 0 ? 100 : LOAD_CYCLES + 150);
      pulse_resets(1'b1, 1'b0, RESET_CYCLES, 0.21 + 0.4 * where);
      expected_done = saved_done;
      expected_fail = saved_fail;
      expected_last_status = saved_last;
      expected_irq_status = saved_irq;
      check_registers("right after a core reset alone");
      send_codeword(plain);
      wait_decisions();
      check_registers("after a core reset alone");
    end

    // Both resets at their minimum length, released together and in each order
    for (int order = -1; order <= 1; order++) begin
      send_codeword(plain);
      void'(u_axi.post_read(ID_ADDRESS, 0));
      wait_llr_sent();
      wait_cycles(LOAD_CYCLES + 100 + 37 * order);
      pulse_resets(1'b1, 1'b1, RESET_CYCLES, 0.5 + 0.3 * order, 3 * order);
      ticket = u_axi.post_read(DONE_COUNT_ADDRESS, 0);
      send_codeword(plain);
      u_axi.wait_read(ticket, data);
      if (data !== 32'h0)
        fail("DONE_COUNT after both resets");
      wait_decisions();
      check_registers($sformatf("after both resets, release order %0d", order));
    end
    $display("resets: axi_clk divides again %0d cycles after release", settle_longest);

    // Resets from a random state, at a random time and in random traffic
    for (int round = 0; round < 6; round++)
      random_reset_round(resets_first, resets_count, round % 3);

    // AXI reset in each cycle around the hand-over of a DONE event
    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    write_register(IRQ_ENABLE_ADDRESS, 32'h1);
    write_register(IRQ_STATUS_ADDRESS, 32'h3);
    wait_cycles(4);
    send_aligned(plain, 1'b0, start_edge, start_cycle);
    wait_decisions();
    event_edge = find_irq_rise(start_edge) - 2;
    if (event_edge < start_edge) begin
      fail("no irq for the DONE event");
      return;
    end
    offset_cycles = u_axi.clock_edge_of(event_edge) - start_cycle;
    for (int delta = -8; delta <= 1; delta++) begin
      send_aligned(plain, 1'b0, start_edge, start_cycle);
      send_codeword(resets_first + (1 % resets_count));
      while (cycle < start_cycle + offset_cycles - 1 + delta)
        step();
      pulse_resets(1'b0, 1'b1, RESET_CYCLES, 0.15 + 0.05 * (delta + 8));
      account_codeword(resets_first + (1 % resets_count));
      wait_decisions();
      check_registers($sformatf("AXI reset %0d cycles from the DONE event", delta));
      write_register(IRQ_ENABLE_ADDRESS, 32'h1);
    end
  endtask

  // Random traffic on every port, then one or both resets at a random time
  task automatic random_reset_round(int first, int count, int kind);
    int          length;
    longint      start;
    longint      when;
    logic [31:0] data;
    int          ticket;

    write_register(CONFIG_ADDRESS, CONFIG_RESET);
    u_llr.offer_random(random_range(0, 40));
    u_monitor.ready_random(random_range(0, 60));
    for (int k = 0; k < 2; k++) begin
      if (random_range(0, 2) == 0)
        send_stray(random_range(1, 4));
      if (random_range(0, 3) == 0)
        send_partial(first + random_range(0, count - 1), random_range(1, 255));
      send_codeword(first + random_range(0, count - 1));
    end
    start = cycle;
    when = random_range(20, 1500);
    while (cycle < start + when) begin
      if (u_axi.idle() && random_range(0, 7) == 0) begin
        case (random_range(0, 3))
          0: void'(u_axi.post_read(8'(4 * random_range(0, 7)), random_range(0, 2)));
          1: void'(u_axi.post_write(IRQ_ENABLE_ADDRESS, next_random(), 4'hF, random_range(0, 2), random_range(0, 2)));
          2: void'(u_axi.post_write(IRQ_STATUS_ADDRESS, next_random(), 4'hF, random_range(0, 2), random_range(0, 2)));
          default: void'(u_axi.post_write(CONFIG_ADDRESS, CONFIG_RESET, 4'hF, random_range(0, 2), 0));
        endcase
      end
      step();
    end

    length = random_range(RESET_CYCLES, RESET_CYCLES + 6);
    pulse_resets(kind != 1, kind != 0, length, real'(random_range(5, 95)) / 100.0, kind == 2 ? random_range(-2, 2) : 0);

    // First-cycle accesses on both ports, then a clean codeword
    ticket = u_axi.post_read(ID_ADDRESS, 0);
    u_llr.offer_always();
    u_monitor.ready_always(0);
    if (kind != 1)
      send_stray(1);
    send_codeword(first + random_range(0, count - 1));
    u_axi.wait_read(ticket, data);
    if (data !== ID_VALUE)
      fail("ID read right after a reset");
    wait_decisions(80000);
    read_check(CONFIG_ADDRESS, CONFIG_RESET, "after a random reset");
    if (kind != 0)
      read_check(IRQ_ENABLE_ADDRESS, 32'h0, "after a random AXI reset");
    $display("resets: random round with reset %0d (core, AXI, both) of %0d cycles after %0d cycles", kind, length, when);
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int first;
    int count;
    int layers_first;
    int layers_count;

    watchdog_cycles = 80000;
    load_case("resets", first, count);
    load_case("layers", layers_first, layers_count);
    count += layers_count;
    if (common_config(first, count) != CONFIG_RESET)
      fail("backpressure codewords are not at the reset CONFIG");
    power_up();
    codeword_cursor = 0;

    // Random gaps and random stalls
    u_llr.offer_random(30);
    u_monitor.ready_random(50);
    for (int k = 0; k < 3; k++)
      send_codeword(next_codeword(first, count));
    wait_decisions();

    // dec_ready high one cycle in two, in both phases, then in three and in five
    u_llr.offer_always();
    for (int pattern = 0; pattern < 4; pattern++) begin
      u_monitor.ready_periodic(pattern < 2 ? 2 : 2 * pattern - 1, pattern % 2);
      send_codeword(next_codeword(first, count));
      wait_decisions();
    end

    // dec_ready low for one to three cycles after each beat
    for (int pause = 1; pause <= 3; pause++) begin
      u_monitor.ready_always(pause);
      send_codeword(next_codeword(first, count));
    end
    wait_decisions();

    // llr_valid one cycle in two, three and four, then a long gap
    u_monitor.ready_always(0);
    for (int period_cycles = 2; period_cycles <= 4; period_cycles++) begin
      u_llr.offer_periodic(period_cycles, period_cycles - 1);
      send_codeword(next_codeword(first, count));
    end
    u_llr.offer_always();
    send_codeword(next_codeword(first, count), 600, 128);
    wait_decisions();

    // Framing: restarts at the first, middle and last beat, stray beats between codewords
    send_partial(next_codeword(first, count), 1);
    send_codeword(next_codeword(first, count));
    send_stray(3);
    send_partial(next_codeword(first, count), 100);
    send_codeword(next_codeword(first, count));
    send_partial(next_codeword(first, count), LLR_BEATS - 1);
    send_codeword(next_codeword(first, count));
    send_stray(2, 20);
    wait_decisions();

    // A long stall on the decision port while codewords queue behind it
    u_monitor.hold(u_monitor.codewords_received, 30);
    for (int k = 0; k < 3; k++)
      send_codeword(next_codeword(first, count));
    while (!u_monitor.held)
      step();
    wait_cycles(1500);
    if (llr_ready)
      fail("llr_ready high with a stalled decision port and a full staging buffer");
    u_monitor.release_hold();
    wait_decisions();

    // Long random stalls on both ports
    u_llr.offer_random(70);
    u_monitor.ready_random(85);
    send_codeword(next_codeword(first, count));
    send_codeword(next_codeword(first, count));
    wait_decisions();
    check_registers("backpressure");
  endtask

  // Codewords in turn from a range

  function automatic int next_codeword(int first, int count);
    int current;
    current = first + codeword_cursor % count;
    codeword_cursor++;
    return current;
  endfunction

  // FINISH
  task automatic finish_run();
    int total;
    total = errors + u_cases.errors + u_llr.errors + u_monitor.errors + u_axi.errors;
    if (total == 0) begin
      $display("run %s: %0d cycles, %0d codewords, %0d beats in, %0d beats out",
               test, cycle, u_monitor.codewords_received, u_llr.beats_taken, u_monitor.beats_received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d errors", test, total);
    end
    $finish;
  endtask

  // RUNS
  initial begin
    test = "smoke";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    step();
    case (test)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "labels":       run_case("labels", 1'b0);
      "layers":       run_case("layers", 1'b0);
      "limit":        run_case("limit", 1'b0);
      "config":       run_case("config", 1'b1);
      "core_reset":   run_core_reset();
      "axi":          run_axi();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      default:        fail($sformatf("unknown run %s", test));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

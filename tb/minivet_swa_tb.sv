// ----------------------------------------------------------------------------
// minivet_swa_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module minivet_swa_tb;

  // ---------------------------------------------------------------------------
  // Register map and link encodings
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] REG_MODE        = 12'h020;
  localparam logic [11:0] REG_SCORE_SCALE = 12'h024;
  localparam logic [11:0] REG_OUT_SCALE   = 12'h028;
  localparam logic [11:0] REG_BIAS        = 12'h400;

  localparam logic [31:0] MASK_MODE       = 32'h001F_1F01;
  localparam logic [31:0] MASK_SCALE      = 32'h001F_FFFF;
  localparam logic [31:0] MASK_IRQ        = 32'h0000_0007;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  localparam logic [1:0]  KIND_Q          = 2'd0;
  localparam logic [1:0]  KIND_K          = 2'd1;
  localparam logic [1:0]  KIND_V          = 2'd2;
  localparam logic [1:0]  KIND_INVALID    = 2'd3;

  localparam int          BEATS_PER_JOB   = 192;
  localparam int          RESULTS_PER_JOB = 64;

  localparam int          INPUT_LINES     = 4096;
  localparam int          EXPECT_LINES    = 2048;
  localparam int          CONFIG_LINES    = 64;
  localparam int          QUEUE_DEPTH     = 2048;

  localparam int          BUS_TIMEOUT     = 400;
  localparam int          MESSAGE_LIMIT   = 40;

  // Case file line: {3'b0, tlast, tuser[19:0], tdata[255:0]}
  typedef logic [279:0] line_t;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  real          period_ns;
  logic         clk_core;
  logic         rst_n = 1'b0;
  wire          clk_ctrl_out;

  logic         tok_tvalid = 1'b0;
  wire          tok_tready;
  logic [255:0] tok_tdata  = '0;
  logic         tok_tlast  = 1'b0;
  logic [19:0]  tok_tuser  = '0;

  wire          res_tvalid;
  logic         res_tready = 1'b1;
  wire  [255:0] res_tdata;
  wire          res_tlast;
  wire  [19:0]  res_tuser;

  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr  = '0;
  logic         axil_wvalid  = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  wire          axil_bvalid;
  logic         axil_bready  = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr  = '0;
  wire          axil_rvalid;
  logic         axil_rready  = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          irq;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  wire  [15:0]  scan_out;

  minivet_swa dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .clk_ctrl_out      (clk_ctrl_out),
    .s_axis_tok_tvalid (tok_tvalid),
    .s_axis_tok_tready (tok_tready),
    .s_axis_tok_tdata  (tok_tdata),
    .s_axis_tok_tlast  (tok_tlast),
    .s_axis_tok_tuser  (tok_tuser),
    .m_axis_res_tvalid (res_tvalid),
    .m_axis_res_tready (res_tready),
    .m_axis_res_tdata  (res_tdata),
    .m_axis_res_tlast  (res_tlast),
    .m_axis_res_tuser  (res_tuser),
    .s_axil_awvalid    (axil_awvalid),
    .s_axil_awready    (axil_awready),
    .s_axil_awaddr     (axil_awaddr),
    .s_axil_wvalid     (axil_wvalid),
    .s_axil_wready     (axil_wready),
    .s_axil_wdata      (axil_wdata),
    .s_axil_wstrb      (axil_wstrb),
    .s_axil_bvalid     (axil_bvalid),
    .s_axil_bready     (axil_bready),
    .s_axil_bresp      (axil_bresp),
    .s_axil_arvalid    (axil_arvalid),
    .s_axil_arready    (axil_arready),
    .s_axil_araddr     (axil_araddr),
    .s_axil_rvalid     (axil_rvalid),
    .s_axil_rready     (axil_rready),
    .s_axil_rdata      (axil_rdata),
    .s_axil_rresp      (axil_rresp),
    .irq               (irq),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  // Start values are given where variables are declared. Verilator can carry a
  // value that the main process assigned across its waits, and would then miss
  // the updates that the monitors make in between.
  string        test_name;
  int           error_count     = 0;
  int           results_checked = 0;
  longint       watchdog_cycles = 200000;
  logic [31:0]  random_state;
  int           array_cols      = 6;

  // Case files
  line_t        input_mem   [INPUT_LINES];
  line_t        expect_mem  [EXPECT_LINES];
  logic [43:0]  config_mem  [CONFIG_LINES];
  logic [43:0]  config2_mem [CONFIG_LINES];
  logic [31:0]  bias_mem    [256];
  logic [31:0]  counts_mem  [3];
  int           case_jobs;
  string        case_name;

  // Loop bounds are variables, so that Verilator does not unroll the loops
  // and copy the access code into every iteration.
  int           config_lines = CONFIG_LINES;
  int           job_results  = RESULTS_PER_JOB;

  // Monitors judge nothing before reset has acted, and nothing during scan shift.
  bit           checks_enabled = 0;

  // ---------------------------------------------------------------------------
  // Messages and verdict
  // ---------------------------------------------------------------------------

  longint       cycle = 0;

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR %0t, core cycle %0d: %s", $realtime, cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("ERROR further messages suppressed");
  endtask

  task automatic note(input string what);
    $display("core cycle %0d: %s", cycle, what);
  endtask

  task automatic finish_run();
    $display("run test=%s: %0d result beats checked, %0d errors", test_name, results_checked,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own xorshift generator, so that a seed gives the same run in every simulator.
  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit random_chance(input int per_mille);
    return random_range(0, 999) < per_mille;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, sampling and drive times
  // ---------------------------------------------------------------------------

  // Inputs are driven a quarter period after a rising edge, and outputs are
  // sampled at the falling edge before the next one. Verilator runs a
  // nonblocking assignment of an initial block as a blocking one, so sampling
  // and driving at the rising edge itself would race with the design.
  real          drive_delay;

  logic         seen_tok_tready;
  logic         seen_res_tvalid;
  line_t        seen_res_beat;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;
  logic         seen_irq;

  // At a rising edge, reset_now is rst_n as the design samples it there and
  // bit 0 of reset_history is rst_n at the edge before.
  logic         reset_now     = 1'b0;
  logic [3:0]   reset_history = 4'b0000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    drive_delay = period_ns / 4.0;
    clk_core    = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The cycle count moves at the falling edge, so that at a rising edge it
  // reads as that edge's index in every process.
  always @(negedge clk_core) begin
    cycle           = cycle + 1;
    reset_history   = {reset_history[2:0], reset_now};
    reset_now       = rst_n;
    seen_tok_tready = tok_tready;
    seen_res_tvalid = res_tvalid;
    seen_res_beat   = {3'b000, res_tlast, res_tuser, res_tdata};
    seen_awready    = axil_awready;
    seen_wready     = axil_wready;
    seen_bvalid     = axil_bvalid;
    seen_bresp      = axil_bresp;
    seen_arready    = axil_arready;
    seen_rvalid     = axil_rvalid;
    seen_rdata      = axil_rdata;
    seen_rresp      = axil_rresp;
    seen_irq        = irq;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic next_ctrl_cycle();
    @(posedge clk_ctrl_out);
    #(drive_delay);
  endtask

  // ---------------------------------------------------------------------------
  // Control clock phase
  // ---------------------------------------------------------------------------

  // Every clk_ctrl_out edge must fall on a clk_core edge. A quarter period after
  // each core edge the forwarded clock is high exactly when it passed that edge,
  // and this is checked against the phase that the last reset fixed.
  int           ctrl_rises      = 0;
  int           ctrl_rises_seen = 0;
  bit           ctrl_pulse_previous;
  bit           phase_known     = 0;
  longint       phase_origin;
  logic [2:0]   scan_history    = 3'b000;

  always @(posedge clk_ctrl_out)
    ctrl_rises = ctrl_rises + 1;

  always @(posedge clk_core) begin : phase_monitor
    longint     edge_index;
    logic [3:0] history;
    logic       reset_edge;
    logic       scan_edge;
    bit         pulse;
    int         rises;

    edge_index = cycle;
    history    = reset_history;
    reset_edge = reset_now;
    scan_edge  = test_mode & scan_en;
    #(period_ns / 4.0);
    pulse = (clk_ctrl_out === 1'b1);
    rises = ctrl_rises - ctrl_rises_seen;
    ctrl_rises_seen = ctrl_rises;

    if (edge_index > 4) begin
      if (rises != (pulse ? 1 : 0))
        fail($sformatf("clk_ctrl_out rose %0d times around core edge %0d, pulse %0d", rises,
                       edge_index, pulse));

      if (scan_edge && scan_history[0] && scan_history[1]) begin
        if (!pulse)
          fail($sformatf("clk_ctrl_out missed core edge %0d in scan shift", edge_index));
      end else if (reset_edge && !history[0]) begin
        if (!pulse)
          fail("clk_ctrl_out does not rise at E0");
        phase_known  = 1;
        phase_origin = edge_index;
      end else if (!history[0] && !history[1] && !scan_history[0]) begin
        // The phase register still holds scan data at the first edge after shift
        if (!pulse)
          fail($sformatf("clk_ctrl_out missed core edge %0d in reset", edge_index));
      end else if (phase_known && reset_edge && !scan_edge) begin
        if (pulse != ((edge_index - phase_origin) % 2 == 1))
          fail($sformatf("clk_ctrl_out phase wrong at E0+%0d: pulse %0d",
                         edge_index - phase_origin, pulse));
      end else if (reset_edge && (&history[2:0]) && !scan_edge && scan_history == 3'b000) begin
        if (pulse == ctrl_pulse_previous)
          fail($sformatf("clk_ctrl_out does not alternate at core edge %0d", edge_index));
      end
      if (!reset_edge || scan_edge)
        phase_known = 0;
    end
    ctrl_pulse_previous = pulse;
    scan_history        = {scan_history[1:0], scan_edge};
  end

  // ---------------------------------------------------------------------------
  // Token link monitor
  // ---------------------------------------------------------------------------

  longint tokens_accepted = 0;

  always @(posedge clk_core) begin
    if (checks_enabled && !reset_history[0] && !reset_history[1]) begin
      if (seen_tok_tready !== 1'b0)
        fail("s_axis_tok_tready not low while the core domain is in reset");
    end else if (checks_enabled && $isunknown(seen_tok_tready)) begin
      fail("s_axis_tok_tready unknown");
    end
    if (tok_tvalid && seen_tok_tready === 1'b1)
      tokens_accepted = tokens_accepted + 1;
  end

  // ---------------------------------------------------------------------------
  // Expected results
  // ---------------------------------------------------------------------------

  int     expect_label [QUEUE_DEPTH];
  int     queue_head  = 0;
  int     queue_tail  = 0;
  longint tlast_edges [64];
  int     tlast_count = 0;

  function automatic int queue_size();
    return queue_tail - queue_head;
  endfunction

  function automatic line_t closing_beat();
    line_t beat;
    beat          = '0;
    beat[276]     = 1'b1;
    beat[257:256] = 2'd1;
    return beat;
  endfunction

  function automatic string describe(input line_t beat);
    return $sformatf("tlast %0d status %0d head %0d y %0d x %0d", beat[276], beat[257:256],
                     beat[259:258], beat[267:260], beat[275:268]);
  endfunction

  function automatic string label_text(input int label);
    if (label < 0)
      return "the closing beat";
    return $sformatf("result %0d of case job %0d", label % RESULTS_PER_JOB,
                     label / RESULTS_PER_JOB);
  endfunction

  // A label is a line of the case's expected file, or -1 for a closing beat.
  function automatic line_t expected_beat(input int label);
    return label < 0 ? closing_beat() : expect_mem[label];
  endfunction

  task automatic push_expected(input int label);
    expect_label[queue_tail % QUEUE_DEPTH] = label;
    queue_tail = queue_tail + 1;
  endtask

  task automatic flush_expected();
    queue_head = queue_tail;
  endtask

  task automatic check_result(input line_t seen);
    line_t expected;
    int    label;
    int    channel;

    results_checked = results_checked + 1;
    if (seen[276]) begin
      if (tlast_count < 64)
        tlast_edges[tlast_count] = cycle;
      tlast_count = tlast_count + 1;
    end
    if (queue_size() == 0) begin
      fail($sformatf("unexpected result beat: %s", describe(seen)));
    end else begin
      label      = expect_label[queue_head % QUEUE_DEPTH];
      expected   = expected_beat(label);
      queue_head = queue_head + 1;
      if (seen !== expected) begin
        channel = 0;
        while (channel < 31 && seen[8*channel +: 8] === expected[8*channel +: 8])
          channel = channel + 1;
        fail($sformatf("%s: expected %s, seen %s, first differing channel %0d: expected %0d, seen %0d",
                       label_text(label), describe(expected), describe(seen), channel,
                       $signed(expected[8*channel +: 8]), $signed(seen[8*channel +: 8])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result link: monitor and ready driver
  // ---------------------------------------------------------------------------

  // One block checks the edge and then chooses the next tready, so that a hold
  // at a queue level never races with the beat taken at the same edge. It drives
  // before the test threads do, so that their hold wins in the same cycle.
  int     ready_percent      = 100;
  int     stall_per_mille    = 0;
  int     stall_min;
  int     stall_max;
  int     stall_left         = 0;
  int     ready_hold_level   = -1;
  bit     ready_manual       = 0;
  bit     ready_manual_value = 1;
  line_t  result_held;
  bit     result_waiting     = 0;

  always @(posedge clk_core) begin : result_link
    bit reset_recent;
    bit next_ready;

    reset_recent = !(reset_now && (&reset_history[2:0]));
    if (checks_enabled) begin
      if (!reset_history[0] && !reset_history[1]) begin
        if (seen_res_tvalid !== 1'b0)
          fail("m_axis_res_tvalid not low while the core domain is in reset");
      end else if ($isunknown(seen_res_tvalid)) begin
        fail("m_axis_res_tvalid unknown");
      end else begin
        if (result_waiting && !reset_recent) begin
          if (!seen_res_tvalid)
            fail("m_axis_res_tvalid dropped before its beat was accepted");
          else if (seen_res_beat !== result_held)
            fail($sformatf("result beat changed while waiting: was %s, now %s",
                           describe(result_held), describe(seen_res_beat)));
        end
        if (seen_res_tvalid && res_tready)
          check_result(seen_res_beat);
      end
    end
    result_waiting = checks_enabled && seen_res_tvalid === 1'b1 && !res_tready;
    result_held    = seen_res_beat;

    // Next tready
    if (ready_manual) begin
      next_ready = ready_manual_value;
    end else if (ready_hold_level >= 0 && queue_size() <= ready_hold_level) begin
      next_ready = 0;
    end else if (stall_left > 0) begin
      next_ready = 0;
      stall_left = stall_left - 1;
    end else if (stall_per_mille > 0 && random_chance(stall_per_mille)) begin
      next_ready = 0;
      stall_left = random_range(stall_min, stall_max);
    end else begin
      next_ready = (ready_percent >= 100) || (random_range(0, 99) < ready_percent);
    end
    #(drive_delay / 2.0);
    res_tready = next_ready;
  end

  task automatic hold_results();
    ready_manual       = 1;
    ready_manual_value = 0;
    res_tready         = 1'b0;
  endtask

  task automatic release_results();
    ready_manual       = 1;
    ready_manual_value = 1;
    res_tready         = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register bus monitor
  // ---------------------------------------------------------------------------

  int          writes_open           = 0;
  int          reads_open            = 0;
  int          write_addresses_taken = 0;
  bit          write_response_waiting;
  bit          read_response_waiting;
  logic [1:0]  held_bresp;
  logic [33:0] held_read;

  always @(posedge clk_ctrl_out) begin : bus_monitor
    if (!checks_enabled || !reset_history[0] || !reset_history[1]) begin
      if (checks_enabled && !reset_history[0] && !reset_history[1]
          && (seen_bvalid !== 1'b0 || seen_rvalid !== 1'b0))
        fail("register bus response valid while the control domain is in reset");
      writes_open            = 0;
      reads_open             = 0;
      write_response_waiting = 0;
      read_response_waiting  = 0;
    end else begin
      if ($isunknown({seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid,
                      seen_irq}))
        fail("register bus handshake or irq unknown");

      // Responses held until taken
      if (write_response_waiting && (!seen_bvalid || seen_bresp !== held_bresp))
        fail("s_axil_bvalid or bresp changed before the response was taken");
      if (read_response_waiting && (!seen_rvalid || {seen_rresp, seen_rdata} !== held_read))
        fail("s_axil_rvalid, rresp or rdata changed before the response was taken");

      // Responses only to taken requests, a cycle later at the earliest
      if (seen_bvalid && writes_open == 0)
        fail("write response without an open write");
      if (seen_rvalid && reads_open == 0)
        fail("read response without an open read");
      if (axil_awvalid && axil_wvalid && seen_awready !== seen_wready)
        fail("awready and wready not raised together");

      if (seen_bvalid && axil_bready && writes_open > 0)
        writes_open = writes_open - 1;
      if (seen_rvalid && axil_rready && reads_open > 0)
        reads_open = reads_open - 1;
      if (axil_awvalid && seen_awready) begin
        writes_open           = writes_open + 1;
        write_addresses_taken = write_addresses_taken + 1;
      end
      if (axil_arvalid && seen_arready)
        reads_open = reads_open + 1;

      write_response_waiting = seen_bvalid && !axil_bready;
      read_response_waiting  = seen_rvalid && !axil_rready;
      held_bresp             = seen_bresp;
      held_read              = {seen_rresp, seen_rdata};
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus master
  // ---------------------------------------------------------------------------

  // One process runs every access, so that the protocol code exists once;
  // test threads post a request and wait until it has been served. A held
  // access ends once its response is offered and leaves it waiting for ready.
  localparam int BUS_WRITE      = 0;
  localparam int BUS_READ       = 1;
  localparam int BUS_WRITE_READ = 2;
  localparam int BUS_READ_HELD  = 3;
  localparam int BUS_WRITE_HELD = 4;

  bit          bus_locked         = 0;
  int          bus_requests       = 0;
  int          bus_served         = 0;
  int          bus_kind;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  logic [3:0]  bus_strobe;
  logic [1:0]  bus_write_response;
  logic [31:0] bus_read_data;
  logic [1:0]  bus_read_response;
  longint      bus_write_edge     = 0;
  longint      bus_read_edge      = 0;
  int          response_delay_max = 1;

  // An abort ends the access in progress without its response, and applies
  // to that access alone.
  bit          bus_abort          = 0;

  initial begin : bus_master
    bit write_wanted;
    bit read_wanted;
    bit together;
    bit held;
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_done;
    bit read_done;
    bit take_address;
    bit take_data;
    bit take_read_address;
    bit take_write_response;
    bit take_read_response;
    int delay_left;
    int waited;

    forever begin
      wait (bus_requests != bus_served);
      write_wanted      = bus_kind != BUS_READ && bus_kind != BUS_READ_HELD;
      read_wanted       = bus_kind != BUS_WRITE && bus_kind != BUS_WRITE_HELD;
      together          = bus_kind == BUS_WRITE_READ;
      held              = bus_kind == BUS_READ_HELD || bus_kind == BUS_WRITE_HELD;
      address_done      = !write_wanted;
      data_done         = !write_wanted;
      write_done        = !write_wanted;
      read_address_done = !read_wanted;
      read_done         = !read_wanted;
      delay_left        = together ? 0 : random_range(0, response_delay_max);
      waited            = 0;
      bus_write_response = 2'bxx;
      bus_read_response  = 2'bxx;
      bus_read_data      = 'x;
      if (write_wanted) begin
        axil_awaddr  = bus_address;
        axil_awvalid = 1'b1;
        axil_wdata   = bus_data;
        axil_wstrb   = bus_strobe;
        axil_wvalid  = 1'b1;
      end
      if (read_wanted) begin
        axil_araddr  = bus_address;
        axil_arvalid = 1'b1;
      end
      axil_bready = together;
      axil_rready = together;

      while (!(write_done && read_done) && waited < BUS_TIMEOUT && !bus_abort) begin
        @(posedge clk_ctrl_out);
        waited              = waited + 1;
        take_address        = axil_awvalid && seen_awready === 1'b1;
        take_data           = axil_wvalid && seen_wready === 1'b1;
        take_read_address   = axil_arvalid && seen_arready === 1'b1;
        take_write_response = (axil_bready || held) && address_done && data_done && !write_done
                              && seen_bvalid === 1'b1;
        take_read_response  = (axil_rready || held) && read_address_done && !read_done
                              && seen_rvalid === 1'b1;
        if (take_address)
          bus_write_edge = cycle;
        if (take_read_address)
          bus_read_edge = cycle;
        if (take_write_response)
          bus_write_response = seen_bresp;
        if (take_read_response) begin
          bus_read_data     = seen_rdata;
          bus_read_response = seen_rresp;
        end
        #(drive_delay);
        if (take_address) begin
          address_done = 1;
          axil_awvalid = 1'b0;
        end
        if (take_data) begin
          data_done   = 1;
          axil_wvalid = 1'b0;
        end
        if (take_read_address) begin
          read_address_done = 1;
          axil_arvalid      = 1'b0;
        end
        if (take_write_response) begin
          write_done  = 1;
          axil_bready = 1'b0;
        end
        if (take_read_response) begin
          read_done   = 1;
          axil_rready = 1'b0;
        end

        // Readies after the address phase and a random delay
        if (address_done && data_done && !write_done && !axil_bready && !held) begin
          if (delay_left > 0)
            delay_left = delay_left - 1;
          else
            axil_bready = 1'b1;
        end
        if (read_address_done && !read_done && !axil_rready && !held) begin
          if (delay_left > 0)
            delay_left = delay_left - 1;
          else
            axil_rready = 1'b1;
        end
      end

      if (!(write_done && read_done) && !bus_abort)
        fail($sformatf("register access of kind %0d to 0x%03h not completed", bus_kind,
                       bus_address));
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_arvalid = 1'b0;
      axil_bready  = 1'b0;
      axil_rready  = 1'b0;
      bus_abort    = 0;
      bus_served   = bus_served + 1;
    end
  end

  task automatic bus_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    while (bus_locked)
      next_ctrl_cycle();
    bus_locked   = 1'b1;
    bus_kind     = kind;
    bus_address  = address;
    bus_data     = data;
    bus_strobe   = strobe;
    bus_requests = bus_requests + 1;
    wait (bus_served == bus_requests);
    bus_locked   = 1'b0;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bus_access(BUS_WRITE, address, data, strobe);
    response = bus_write_response;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bus_access(BUS_READ, address, 32'h0, 4'h0);
    data     = bus_read_data;
    response = bus_read_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bus_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  task automatic bus_write_checked(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input logic [1:0] expected,
                                   input string what);
    logic [1:0] response;
    bus_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("%s: write of 0x%08h with strobes %b to 0x%03h answered %0d, expected %0d",
                     what, data, strobe, address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bus_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                     expected));
  endtask

  task automatic expect_field(input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  task automatic expect_response(input logic [11:0] address, input logic [1:0] expected,
                                 input logic [31:0] expected_data, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bus_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("%s: read of 0x%03h gives 0x%08h response %0d, expected 0x%08h response %0d",
                     what, address, data, response, expected_data, expected));
  endtask

  // Polls until the masked value appears, within a number of core cycles.
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input int timeout_cycles,
                               input string what);
    logic [31:0] data;
    longint      start;
    start = cycle;
    read_register(address, data);
    while ((data & mask) !== (expected & mask) && cycle - start < timeout_cycles) begin
      repeat (8) next_cycle();
      read_register(address, data);
    end
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h still 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                     what, address, data, timeout_cycles, expected, mask));
  endtask

  task automatic expect_irq(input bit expected, input string what);
    repeat (3) next_ctrl_cycle();
    if (seen_irq !== expected)
      fail($sformatf("%s: irq is %b, expected %0d", what, seen_irq, expected));
  endtask

  task automatic clear_irq_status();
    write_register(REG_IRQ_STATUS, 32'h7);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  task automatic load_case(input string name, input bit with_second_set);
    string folder;
    folder    = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < CONFIG_LINES; i++) begin
      config_mem[i]  = '1;
      config2_mem[i] = '1;
    end
    for (int i = 0; i < 3; i++)
      counts_mem[i] = '0;
    $readmemh({folder, "/counts.hex"}, counts_mem);
    $readmemh({folder, "/input.hex"}, input_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/bias.hex"}, bias_mem);
    if (with_second_set)
      $readmemh({folder, "/config2.hex"}, config2_mem);
    case_jobs = int'(counts_mem[2]);
    if (case_jobs < 1 || counts_mem[0] != BEATS_PER_JOB * case_jobs
        || counts_mem[1] != RESULTS_PER_JOB * case_jobs
        || counts_mem[0] > INPUT_LINES || counts_mem[1] > EXPECT_LINES) begin
      fail($sformatf("case %s: counts %0d %0d %0d do not describe whole jobs", name,
                     counts_mem[0], counts_mem[1], counts_mem[2]));
      case_jobs = 0;
    end else if ($isunknown(input_mem[BEATS_PER_JOB * case_jobs - 1])
                 || $isunknown(expect_mem[RESULTS_PER_JOB * case_jobs - 1])) begin
      fail($sformatf("case %s: input or expected file shorter than its counts", name));
    end
  endtask

  // Register value that a configuration file leaves in the pending set.
  function automatic logic [31:0] config_value(input bit second, input logic [11:0] address,
                                               input logic [31:0] reset_value);
    logic [43:0] entry;
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < CONFIG_LINES; i++) begin
      entry = second ? config2_mem[i] : config_mem[i];
      if (entry[43:32] == address)
        value = entry[31:0];
    end
    return value;
  endfunction

  task automatic apply_config(input bit second, input bit with_commit);
    logic [43:0] entry;
    bit          done;
    done = 0;
    for (int i = 0; i < config_lines && !done; i++) begin
      entry = second ? config2_mem[i] : config_mem[i];
      if ($isunknown(entry) || entry == '1) begin
        fail($sformatf("case %s: configuration ends without a commit", case_name));
        done = 1;
      end else if (entry[43:32] == REG_CTRL && entry[31:0] == 32'h2) begin
        if (with_commit)
          write_register(REG_CTRL, 32'h2);
        done = 1;
      end else begin
        write_register(entry[43:32], entry[31:0]);
      end
    end
  endtask

  task automatic reset_parameters();
    write_register(REG_MODE, 32'h0);
    write_register(REG_SCORE_SCALE, 32'h1);
    write_register(REG_OUT_SCALE, 32'h1);
  endtask

  task automatic write_bias_table();
    for (int i = 0; i < 256; i++)
      write_register(REG_BIAS + 12'(4 * i), bias_mem[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Job geometry
  // ---------------------------------------------------------------------------

  // Array cycles of a job under the first parameter set of the case.
  function automatic int job_cycles(input int job);
    line_t       first;
    logic [31:0] mode;
    int          map_h;
    int          map_w;
    int          y;
    int          x;
    int          shift_y;
    int          shift_x;
    int          region;
    bit          split_y;
    bit          split_x;

    first   = input_mem[BEATS_PER_JOB * job];
    mode    = config_value(0, REG_MODE, 32'h0);
    map_h   = int'(mode[12:8]) + 1;
    map_w   = int'(mode[20:16]) + 1;
    y       = int'(first[267:260]);
    x       = int'(first[275:268]);
    shift_y = (mode[0] && map_h >= 2) ? 4 : 0;
    shift_x = (mode[0] && map_w >= 2) ? 4 : 0;
    split_y = shift_y == 4 && ((y - shift_y + 8 * map_h) % (8 * map_h)) / 8 == map_h - 1;
    split_x = shift_x == 4 && ((x - shift_x + 8 * map_w) % (8 * map_w)) / 8 == map_w - 1;
    region  = (split_y ? 4 : 8) * (split_x ? 4 : 8);
    return 8 * (32 * ((region + array_cols - 1) / array_cols)
                + region * ((32 + array_cols - 1) / array_cols));
  endfunction

  // Twice the required cycles per window, and margin for loading and draining.
  function automatic int job_budget();
    return 2 * 38400 / array_cols + 3000;
  endfunction

  // ---------------------------------------------------------------------------
  // Token link driver
  // ---------------------------------------------------------------------------

  // Test threads queue beats; one process offers them, with random gaps before
  // a beat: gap_per_mille of beats wait 1 to gap_max cycles, and long_per_mille
  // of them wait up to long_max cycles. An abort empties the queue.
  localparam int BEAT_QUEUE = 2048;

  line_t  beat_queue [BEAT_QUEUE];
  int     beats_pushed   = 0;
  int     beats_sent     = 0;
  longint last_beat_edge = 0;
  bit     input_abort    = 0;
  int     gap_per_mille  = 0;
  int     gap_max        = 1;
  int     long_per_mille = 0;
  int     long_max       = 2;

  initial begin : token_driver
    line_t beat;
    bit    done;

    forever begin
      wait (beats_pushed != beats_sent);
      if (long_per_mille > 0 && random_chance(long_per_mille))
        repeat (random_range(gap_max + 1, long_max)) next_cycle();
      else if (gap_per_mille > 0 && random_chance(gap_per_mille))
        repeat (random_range(1, gap_max)) next_cycle();
      beat       = beat_queue[beats_sent % BEAT_QUEUE];
      tok_tdata  = beat[255:0];
      tok_tuser  = beat[275:256];
      tok_tlast  = beat[276];
      tok_tvalid = 1'b1;
      done       = 0;
      while (!done) begin
        @(posedge clk_core);
        done = input_abort || seen_tok_tready === 1'b1;
        if (done)
          last_beat_edge = cycle;
        #(drive_delay);
      end
      tok_tvalid = 1'b0;
      beats_sent = input_abort ? beats_pushed : beats_sent + 1;
    end
  end

  task automatic push_beat(input line_t beat);
    beat_queue[beats_pushed % BEAT_QUEUE] = beat;
    beats_pushed = beats_pushed + 1;
  endtask

  task automatic wait_input_idle();
    wait (beats_sent == beats_pushed);
  endtask

  task automatic idle_input(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic send_job(input int job);
    for (int n = 0; n < BEATS_PER_JOB; n++)
      push_beat(input_mem[BEATS_PER_JOB * job + n]);
  endtask

  task automatic expect_job(input int job);
    for (int n = 0; n < job_results; n++)
      push_expected(RESULTS_PER_JOB * job + n);
  endtask

  line_t  scratch [BEATS_PER_JOB];

  task automatic load_scratch(input int job);
    for (int n = 0; n < BEATS_PER_JOB; n++)
      scratch[n] = input_mem[BEATS_PER_JOB * job + n];
  endtask

  task automatic send_scratch(input int first, input int last);
    for (int n = first; n <= last; n++)
      push_beat(scratch[n]);
  endtask

  // One beat that fails the framing check and carries tlast.
  function automatic line_t framing_error_beat();
    line_t beat;
    beat          = '0;
    beat[257:256] = KIND_INVALID;
    beat[276]     = 1'b1;
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic wait_results(input int timeout_cycles, input string what);
    longint start;
    start = cycle;
    while (queue_size() > 0 && cycle - start < timeout_cycles)
      next_cycle();
    if (queue_size() > 0) begin
      fail($sformatf("%s: %0d result beats missing after %0d cycles", what, queue_size(),
                     timeout_cycles));
      flush_expected();
    end
  endtask

  task automatic power_on_reset(input int cycles);
    rst_n = 1'b0;
    repeat (3) next_cycle();
    checks_enabled = 1;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
    repeat (5) next_cycle();
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_register(REG_ID, id);
    if (id[31:8] !== 24'h5357_01)
      fail($sformatf("ID reads 0x%08h", id));
    array_cols = int'(id[7:0]);
    if (array_cols < 4 || array_cols > 8) begin
      fail($sformatf("ID gives %0d array columns", array_cols));
      array_cols = 6;
    end
  endtask

  task automatic start_case(input string name, input bit with_second_set);
    load_case(name, with_second_set);
    power_on_reset(8);
    read_id();
    apply_config(0, 1);
    write_bias_table();
  endtask

  task automatic end_of_run();
    release_results();
    repeat (200) next_cycle();
    expect_field(REG_STATUS, 32'h3, 32'h0, "idle at the end of the run");
    if (queue_size() != 0)
      fail($sformatf("%0d result beats never arrived", queue_size()));
  endtask

  // Run workload: unmasked jobs back to back, no gaps, no back-pressure
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int first;
    int last;
    int cycles_per_window;
    int limit;

    start_case("workload", 0);
    for (int job = 0; job < case_jobs; job++)
      expect_job(job);
    for (int job = 0; job < case_jobs; job++)
      send_job(job);
    wait_results(case_jobs * job_budget(), "workload");

    first = 2;
    last  = case_jobs - 2;
    if (tlast_count != case_jobs || last <= first) begin
      fail($sformatf("workload: %0d packets for %0d jobs, too few for a steady state",
                     tlast_count, case_jobs));
    end else begin
      cycles_per_window = int'((tlast_edges[last] - tlast_edges[first]
                                + (last - first) / 2) / (last - first));
      limit = 6400 * 6 / array_cols;
      $display("FIGURE cycles_per_window %0d", cycles_per_window);
      $display("FIGURE array_cols %0d", array_cols);
      for (int job = 1; job < case_jobs; job++)
        $display("workload: job %0d ends %0d cycles after job %0d", job,
                 tlast_edges[job] - tlast_edges[job - 1], job - 1);
      if (cycles_per_window > limit)
        fail($sformatf("%0d cycles per window exceeds the requirement of %0d at %0d columns",
                       cycles_per_window, limit, array_cols));
    end
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run shifted: all window kinds with input gaps and output back-pressure
  // ---------------------------------------------------------------------------

  task automatic run_shifted();
    start_case("shifted", 0);
    ready_percent   = 60;
    stall_per_mille = 2;
    stall_min       = 50;
    stall_max       = 900;
    gap_per_mille   = 80;
    gap_max         = 12;
    long_per_mille  = 3;
    long_max        = 400;
    for (int job = 0; job < case_jobs; job++)
      expect_job(job);
    for (int job = 0; job < case_jobs; job++) begin
      if (random_chance(300)) begin
        wait_input_idle();
        idle_input(random_range(1, job_cycles(job)));
      end
      send_job(job);
    end
    wait_results(2 * case_jobs * job_budget(), "shifted");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run single: a lone job, a job after idle, then a stream with gaps
  // ---------------------------------------------------------------------------

  task automatic run_single();
    int between;
    int job;

    start_case("basic", 0);

    // Lone job, completed without further input
    expect_job(0);
    send_job(0);
    wait_results(job_budget(), "lone job");
    repeat (50) next_cycle();
    expect_field(REG_STATUS, 32'h1, 32'h0, "busy after the lone job");
    expect_field(REG_IRQ_STATUS, 32'h2, 32'h2, "JOB_DONE after the lone job");

    // First job after idle
    idle_input(600);
    expect_job(1);
    send_job(1);
    wait_results(job_budget(), "job after idle");

    // Stream with gaps between and inside jobs
    gap_per_mille  = 60;
    gap_max        = 16;
    long_per_mille = 4;
    long_max       = 700;
    for (int i = 0; i <= case_jobs; i++) begin
      job = (i + 2) % case_jobs;
      case (random_range(0, 2))
        0:       between = 0;
        1:       between = random_range(1, 60);
        default: between = random_range(job_cycles(job) / 3, job_cycles(job));
      endcase
      wait_input_idle();
      idle_input(between);
      expect_job(job);
      send_job(job);
    end
    wait_results(6 * job_budget(), "stream with gaps");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run stream: distinct jobs back to back under output back-pressure
  // ---------------------------------------------------------------------------

  task automatic run_stream();
    start_case("basic", 0);
    ready_percent   = 50;
    stall_per_mille = 2;
    stall_min       = 200;
    stall_max       = 2500;
    for (int i = 0; i < 2 * case_jobs; i++)
      expect_job(i % case_jobs);
    for (int i = 0; i < 2 * case_jobs; i++)
      send_job(i % case_jobs);
    wait_results(10 * job_budget(), "stream");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run framing: framing errors, each followed by a correct job
  // ---------------------------------------------------------------------------

  int cheap_jobs [8];
  int cheap_count;
  int cheap_next = 0;

  // Correct jobs cycle through the cheaper half of the case.
  task automatic choose_cheap_jobs();
    int cost [8];
    int limit;
    cheap_count = 0;
    for (int job = 0; job < case_jobs && job < 8; job++)
      cost[job] = job_cycles(job);
    limit = 0;
    for (int job = 0; job < case_jobs && job < 8; job++)
      if (cost[job] > limit)
        limit = cost[job];
    for (int job = 0; job < case_jobs && job < 8; job++)
      if (cost[job] < limit) begin
        cheap_jobs[cheap_count] = job;
        cheap_count = cheap_count + 1;
      end
    if (cheap_count == 0) begin
      cheap_jobs[0] = 0;
      cheap_count   = 1;
    end
  endtask

  function automatic int next_cheap_job();
    int job;
    job        = cheap_jobs[cheap_next % cheap_count];
    cheap_next = cheap_next + 1;
    return job;
  endfunction

  task automatic send_correct_job();
    int job;
    job = next_cheap_job();
    expect_job(job);
    send_job(job);
  endtask

  // Waits for the framing error event, then checks DROPPING and irq and clears it.
  task automatic check_frame_error(input bit dropping, input string what);
    poll_register(REG_IRQ_STATUS, 32'h1, 32'h1, 4 * job_budget(), {what, ": FRAME_ERROR"});
    expect_field(REG_STATUS, 32'h2, dropping ? 32'h2 : 32'h0, {what, ": STATUS.DROPPING"});
    expect_irq(1, {what, ": irq on FRAME_ERROR"});
    bus_write_checked(REG_IRQ_STATUS, 32'h1, 4'h1, RESP_OKAY, what);
    expect_field(REG_IRQ_STATUS, 32'h1, 32'h0, {what, ": FRAME_ERROR cleared"});
    expect_irq(0, {what, ": irq after clearing"});
  endtask

  task automatic expect_not_dropping(input string what);
    poll_register(REG_STATUS, 32'h2, 32'h0, 2000, {what, ": DROPPING ends at tlast"});
  endtask

  // An error on a beat without tlast: the job's remaining beats are dropped.
  task automatic framing_drop_case(input int error_beat, input string what);
    note(what);
    send_scratch(0, error_beat);
    wait_input_idle();
    check_frame_error(1, what);
    send_scratch(error_beat + 1, BEATS_PER_JOB - 1);
    wait_input_idle();
    expect_not_dropping(what);
    send_correct_job();
  endtask

  task automatic run_framing();
    logic [31:0] mode;
    int          map_h;
    int          map_w;

    start_case("shifted", 0);
    choose_cheap_jobs();
    mode  = config_value(0, REG_MODE, 32'h0);
    map_h = int'(mode[12:8]) + 1;
    map_w = int'(mode[20:16]) + 1;
    write_register(REG_IRQ_ENABLE, 32'h1);
    send_correct_job();

    // Early tlast, directly followed by a correct job
    note("early tlast");
    load_scratch(next_cheap_job());
    scratch[99][276] = 1'b1;
    send_scratch(0, 99);
    send_correct_job();
    check_frame_error(0, "early tlast");

    // Wrong kind on a tlast beat, directly followed by a correct job
    note("K kind on the tlast beat");
    load_scratch(next_cheap_job());
    scratch[191][257:256] = KIND_K;
    send_scratch(0, 191);
    send_correct_job();
    check_frame_error(0, "K kind on the tlast beat");

    // Late tlast: beat 191 without tlast, then one more beat with it
    note("late tlast");
    load_scratch(next_cheap_job());
    scratch[191][276] = 1'b0;
    send_scratch(0, 191);
    wait_input_idle();
    check_frame_error(1, "late tlast");
    scratch[191][276] = 1'b1;
    send_scratch(191, 191);
    wait_input_idle();
    expect_not_dropping("late tlast");
    send_correct_job();

    // Missing tlast: the next job is dropped up to its own tlast
    note("missing tlast");
    load_scratch(next_cheap_job());
    scratch[191][276] = 1'b0;
    send_scratch(0, 191);
    wait_input_idle();
    check_frame_error(1, "missing tlast");
    send_job(next_cheap_job());
    wait_input_idle();
    expect_not_dropping("missing tlast");
    send_correct_job();

    // Beat 0 of kind K
    load_scratch(next_cheap_job());
    scratch[0][257:256] = KIND_K;
    framing_drop_case(0, "beat 0 of kind K");

    // Q kind among the K beats
    load_scratch(next_cheap_job());
    scratch[70][257:256] = KIND_Q;
    framing_drop_case(70, "Q kind among K beats");

    // Kind code 3 among the V beats
    load_scratch(next_cheap_job());
    scratch[150][257:256] = KIND_INVALID;
    framing_drop_case(150, "kind 3 among V beats");

    // Wrong slot: beats 10 and 11 swap their coordinates
    load_scratch(next_cheap_job());
    {scratch[10][275:260], scratch[11][275:260]} = {scratch[11][275:260], scratch[10][275:260]};
    framing_drop_case(10, "wrong slot");

    // Wrong head
    load_scratch(next_cheap_job());
    scratch[130][259:258] = scratch[130][259:258] ^ 2'd1;
    framing_drop_case(130, "wrong head");

    // Wrong window: same slot, next window column
    load_scratch(next_cheap_job());
    scratch[40][275:268] = 8'((int'(scratch[40][275:268]) + 8) % (8 * map_w));
    framing_drop_case(40, "wrong window");

    // Row outside the map
    load_scratch(next_cheap_job());
    scratch[5][267:260] = 8'(8 * map_h);
    framing_drop_case(5, "row outside the map");

    // Column outside the map
    load_scratch(next_cheap_job());
    scratch[100][275:268] = 8'(8 * map_w + 3);
    framing_drop_case(100, "column outside the map");

    wait_results(24 * job_budget(), "framing");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run registers: reset values, access rules, interrupts, bias window
  // ---------------------------------------------------------------------------

  // Addresses that hold no register, and readback patterns
  logic [11:0] unmapped_addresses [10] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030,
                                           12'h100, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};
  logic [31:0] readback_patterns  [4]  = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                                           32'h0000_0000};
  int          unmapped_count = 10;
  int          pattern_count  = 4;
  int          sweep_first    = -16;
  int          sweep_last     = 24;

  // A write and a read offered in the same cycle: the write is served first.
  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data);
    bus_access(BUS_WRITE_READ, address, data, 4'hF);
    if (bus_write_response !== RESP_OKAY || bus_read_response !== RESP_OKAY)
      fail("write and read offered together: not both answered OKAY");
    else if (bus_read_edge < bus_write_edge)
      fail($sformatf("write and read offered together: read taken at cycle %0d, before the write at %0d",
                     bus_read_edge, bus_write_edge));
    else if (bus_read_data !== data)
      fail($sformatf("write and read offered together: read gives 0x%08h, written 0x%08h",
                     bus_read_data, data));
  endtask

  // The event and its clearing write are swept across each other. A bit that
  // ends clear must have been seen on irq, or the event was lost to the write.
  task automatic event_against_clear();
    logic [1:0]  response;
    logic [31:0] data;
    bit          irq_seen;
    bit          ended_set;
    bit          ended_clear;

    write_register(REG_IRQ_ENABLE, 32'h1);
    clear_irq_status();
    ended_set   = 0;
    ended_clear = 0;
    for (int offset = sweep_first; offset <= sweep_last; offset++) begin
      repeat (4) next_ctrl_cycle();
      if (seen_irq !== 1'b0)
        fail("irq still high before the next event");
      irq_seen = 0;
      fork
        begin
          if (offset < 0)
            repeat (-offset) next_cycle();
          bus_write(REG_IRQ_STATUS, 32'h1, 4'h1, response);
        end
        begin
          if (offset > 0)
            repeat (offset) next_cycle();
          push_beat(framing_error_beat());
          wait_input_idle();
        end
        begin
          repeat (40) begin
            next_ctrl_cycle();
            if (seen_irq === 1'b1)
              irq_seen = 1;
          end
        end
      join
      read_register(REG_IRQ_STATUS, data);
      if (data[0]) begin
        ended_set = 1;
        clear_irq_status();
      end else begin
        ended_clear = 1;
        if (!irq_seen)
          fail($sformatf("framing error at offset %0d lost against the clearing write", offset));
      end
    end
    if (!(ended_set && ended_clear))
      fail("event and clearing write sweep did not cross");
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_registers();
    longint      first_token;
    logic [31:0] score_scale;
    logic [31:0] out_scale;
    logic [31:0] mode;
    logic [31:0] data;
    logic [1:0]  response;

    load_case("basic", 0);
    power_on_reset(8);
    response_delay_max = 3;

    // Reset values
    read_id();
    expect_register(REG_CTRL,        32'h0, "CTRL reset value");
    expect_register(REG_STATUS,      32'h0, "STATUS reset value");
    expect_register(REG_IRQ_ENABLE,  32'h0, "IRQ_ENABLE reset value");
    expect_register(REG_IRQ_STATUS,  32'h0, "IRQ_STATUS reset value");
    expect_register(REG_MODE,        32'h0, "MODE reset value");
    expect_register(REG_SCORE_SCALE, 32'h1, "SCORE_SCALE reset value");
    expect_register(REG_OUT_SCALE,   32'h1, "OUT_SCALE reset value");
    if (seen_irq !== 1'b0)
      fail("irq high after reset");

    // Unmapped addresses
    for (int i = 0; i < unmapped_count; i++) begin
      bus_write_checked(unmapped_addresses[i], 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "unmapped write");
      expect_response(unmapped_addresses[i], RESP_OKAY, 32'h0, "unmapped read");
    end

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    read_id();
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");

    // Readback of the implemented bits
    for (int i = 0; i < pattern_count; i++) begin
      logic [31:0] pattern;
      pattern = readback_patterns[i];
      write_register(REG_MODE, pattern);
      write_register(REG_SCORE_SCALE, pattern);
      write_register(REG_OUT_SCALE, pattern);
      write_register(REG_IRQ_ENABLE, pattern);
      expect_register(REG_MODE, pattern & MASK_MODE, "MODE readback");
      expect_register(REG_SCORE_SCALE, pattern & MASK_SCALE, "SCORE_SCALE readback");
      expect_register(REG_OUT_SCALE, pattern & MASK_SCALE, "OUT_SCALE readback");
      expect_register(REG_IRQ_ENABLE, pattern & MASK_IRQ, "IRQ_ENABLE readback");
    end

    // Write strobes
    write_register(REG_SCORE_SCALE, 32'h0);
    bus_write_checked(REG_SCORE_SCALE, 32'hFFFF_FFFF, 4'b0001, RESP_OKAY, "strobe 0001");
    expect_register(REG_SCORE_SCALE, 32'h0000_00FF, "strobe 0001");
    bus_write_checked(REG_SCORE_SCALE, 32'hFFFF_FFFF, 4'b0010, RESP_OKAY, "strobe 0010");
    expect_register(REG_SCORE_SCALE, 32'h0000_FFFF, "strobe 0010");
    bus_write_checked(REG_SCORE_SCALE, 32'hFFFF_FFFF, 4'b0100, RESP_OKAY, "strobe 0100");
    expect_register(REG_SCORE_SCALE, 32'h001F_FFFF, "strobe 0100");
    bus_write_checked(REG_SCORE_SCALE, 32'h0, 4'b1000, RESP_OKAY, "strobe 1000");
    bus_write_checked(REG_SCORE_SCALE, 32'h0, 4'b0000, RESP_OKAY, "strobe 0000");
    expect_register(REG_SCORE_SCALE, 32'h001F_FFFF, "strobes 1000 and 0000");
    bus_write_checked(REG_SCORE_SCALE, 32'h1234_5678, 4'b0101, RESP_OKAY, "strobe 0101");
    expect_register(REG_SCORE_SCALE, 32'h0014_FF78, "strobe 0101");
    write_register(REG_MODE, 32'h0);
    bus_write_checked(REG_MODE, 32'h0102_0304, 4'b0010, RESP_OKAY, "MODE strobe 0010");
    expect_register(REG_MODE, 32'h0000_0300, "MODE strobe 0010");
    bus_write_checked(REG_MODE, 32'h0107_0304, 4'b1101, RESP_OKAY, "MODE strobe 1101");
    expect_register(REG_MODE, 32'h0007_0300, "MODE strobe 1101");
    bus_write_checked(REG_OUT_SCALE, 32'h00AB_CDEF, 4'b0011, RESP_OKAY, "OUT_SCALE strobe 0011");
    expect_register(REG_OUT_SCALE, 32'h0000_CDEF, "OUT_SCALE strobe 0011");

    // CTRL: COMMIT reads 0, a zero write does nothing
    write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL after a zero write");
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h0, "CTRL after COMMIT");

    // IRQ_STATUS: set by an event, cleared by one, strobes respected
    write_register(REG_IRQ_ENABLE, 32'h0);
    push_beat(framing_error_beat());
    poll_register(REG_IRQ_STATUS, 32'h7, 32'h1, 200, "FRAME_ERROR from a bad beat");
    expect_irq(0, "irq with FRAME_ERROR disabled");
    write_register(REG_IRQ_ENABLE, 32'h6);
    expect_irq(0, "irq with other causes enabled");
    write_register(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1, "irq with FRAME_ERROR enabled");
    write_register(REG_IRQ_STATUS, 32'h0);
    bus_write_checked(REG_IRQ_STATUS, 32'h7, 4'b0000, RESP_OKAY, "W1C without strobes");
    bus_write_checked(REG_IRQ_STATUS, 32'h1, 4'b1110, RESP_OKAY, "W1C without byte 0");
    write_register(REG_IRQ_STATUS, 32'h6);
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writes that do not clear it");
    expect_irq(1, "irq still set");
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    expect_irq(0, "irq after W1C");

    // Event in the same cycle as the clearing write
    event_against_clear();

    // Bias window while idle
    write_bias_table();
    for (int i = 0; i < 256; i++)
      expect_register(REG_BIAS + 12'(4 * i), bias_mem[i], "bias readback");
    bus_write_checked(REG_BIAS + 12'h14, 32'hDEAD_BEEF, 4'b0111, RESP_SLVERR, "bias strobe 0111");
    bus_write_checked(REG_BIAS + 12'h14, 32'hDEAD_BEEF, 4'b0001, RESP_SLVERR, "bias strobe 0001");
    bus_write_checked(REG_BIAS + 12'h14, 32'hDEAD_BEEF, 4'b0000, RESP_SLVERR, "bias strobe 0000");
    expect_register(REG_BIAS + 12'h14, bias_mem[5], "bias word after partial strobes");

    // A job with register traffic: writes land in the pending set only
    reset_parameters();
    apply_config(0, 1);
    score_scale = config_value(0, REG_SCORE_SCALE, 32'h1);
    out_scale   = config_value(0, REG_OUT_SCALE, 32'h1);
    mode        = config_value(0, REG_MODE, 32'h0);
    write_register(REG_IRQ_ENABLE, 32'h2);
    clear_irq_status();
    expect_job(0);
    first_token = tokens_accepted;
    send_job(0);
    while (tokens_accepted == first_token)
      next_cycle();
    repeat (6) next_cycle();
    expect_field(REG_STATUS, 32'h1, 32'h1, "BUSY while loading");
    write_register(REG_MODE, mode ^ 32'h0001_0101);
    write_register(REG_SCORE_SCALE, score_scale ^ 32'h0003_00FF);
    write_register(REG_OUT_SCALE, out_scale ^ 32'h0005_1234);
    expect_register(REG_MODE, (mode ^ 32'h0001_0101) & MASK_MODE, "pending MODE");
    expect_register(REG_SCORE_SCALE, (score_scale ^ 32'h0003_00FF) & MASK_SCALE,
                    "pending SCORE_SCALE");
    expect_register(REG_OUT_SCALE, (out_scale ^ 32'h0005_1234) & MASK_SCALE,
                    "pending OUT_SCALE");
    expect_response(REG_BIAS + 12'h20, RESP_SLVERR, 32'h0, "bias read while busy");
    bus_write_checked(REG_BIAS + 12'h20, 32'h7F80_7F80, 4'hF, RESP_SLVERR,
                      "bias write while busy");
    write_and_read_together(REG_OUT_SCALE, out_scale ^ 32'h0002_0F0F);
    expect_field(REG_STATUS, 32'h1, 32'h1, "BUSY while computing");
    wait_results(job_budget(), "job with register writes");
    expect_irq(1, "irq on JOB_DONE");
    clear_irq_status();
    expect_irq(0, "irq after clearing JOB_DONE");

    // The next job still runs on the committed set, and its last beat is held
    ready_hold_level = 1;
    expect_job(1);
    send_job(1);
    while (queue_size() > 1)
      next_cycle();
    repeat (20) next_cycle();
    while (seen_res_tvalid !== 1'b1)
      next_cycle();
    expect_field(REG_STATUS, 32'h1, 32'h1, "BUSY while the last result waits");
    expect_field(REG_IRQ_STATUS, 32'h2, 32'h0, "JOB_DONE before the last result is taken");
    ready_hold_level = -1;
    wait_results(1000, "last result");
    repeat (10) next_cycle();
    expect_field(REG_STATUS, 32'h1, 32'h0, "BUSY after the last result");
    expect_field(REG_IRQ_STATUS, 32'h2, 32'h2, "JOB_DONE after the last result");
    expect_irq(1, "irq on JOB_DONE");
    clear_irq_status();
    expect_register(REG_BIAS + 12'h20, bias_mem[8], "bias word after a write while busy");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run params: a parameter set committed during a job applies to the next
  // ---------------------------------------------------------------------------

  task automatic run_params();
    bit     second_committed;
    longint first_token;

    start_case("params", 1);
    if (case_jobs != 2)
      fail($sformatf("params: %0d jobs, expected 2", case_jobs));

    // Second set written and committed during job 0
    expect_job(0);
    expect_job(1);
    second_committed = 0;
    first_token      = tokens_accepted;
    fork
      begin
        send_job(0);
        while (!second_committed)
          next_cycle();
        send_job(1);
      end
      begin
        while (tokens_accepted == first_token)
          next_cycle();
        repeat (4) next_cycle();
        apply_config(1, 1);
        second_committed = 1;
      end
    join
    wait_results(3 * job_budget(), "params, set committed during job 0");

    // Pending writes without a commit leave the active set alone
    reset_parameters();
    apply_config(0, 0);
    expect_register(REG_MODE, config_value(0, REG_MODE, 32'h0) & MASK_MODE, "pending MODE");
    expect_register(REG_SCORE_SCALE, config_value(0, REG_SCORE_SCALE, 32'h1) & MASK_SCALE,
                    "pending SCORE_SCALE");
    expect_register(REG_OUT_SCALE, config_value(0, REG_OUT_SCALE, 32'h1) & MASK_SCALE,
                    "pending OUT_SCALE");
    expect_job(1);
    send_job(1);
    wait_results(2 * job_budget(), "params, second set still active");

    // The commit moves the whole pending set
    write_register(REG_CTRL, 32'h2);
    expect_job(0);
    send_job(0);
    wait_results(2 * job_budget(), "params, first set committed again");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run resets: rst_n, engine reset, accesses right after each, scan shift
  // ---------------------------------------------------------------------------

  // Releases rst_n and makes an access on every interface from E0 on. The
  // parameters are back at their reset values, so the token access is a beat
  // that fails the framing check, and the framing error shows that it was taken.
  task automatic first_accesses_after_reset(input string what);
    longint release_edge;

    release_results();
    next_cycle();
    rst_n = 1'b1;
    @(posedge clk_core);
    release_edge = cycle;
    #(drive_delay);
    push_beat(framing_error_beat());
    bus_access(BUS_READ, REG_SCORE_SCALE, 32'h0, 4'h0);
    wait_input_idle();
    $display("%s: first token beat taken at E0+%0d, first register read at E0+%0d", what,
             last_beat_edge - release_edge, bus_read_edge - release_edge);
    if (last_beat_edge > release_edge + 5)
      fail($sformatf("%s: first token beat taken at E0+%0d", what, last_beat_edge - release_edge));
    if (bus_read_edge != release_edge + 5)
      fail($sformatf("%s: first register read taken at E0+%0d, expected E0+5", what,
                     bus_read_edge - release_edge));
    if (bus_read_data !== 32'h1 || bus_read_response !== RESP_OKAY)
      fail($sformatf("%s: first read gives 0x%08h response %0d", what, bus_read_data,
                     bus_read_response));
    poll_register(REG_IRQ_STATUS, 32'h7, 32'h1, 200, {what, ": framing error from the first beat"});
    clear_irq_status();
  endtask

  // Writes ENGINE_RESET and watches the token link go low for it. When job is
  // not negative, its beat 0 is offered during the reset, so that it is taken in
  // the first cycle after, and the result link is released in that cycle too.
  task automatic engine_reset(input string what, input int job);
    int     writes_before;
    int     beats_before;
    longint low_edge;
    bit     low_seen;

    writes_before = write_addresses_taken;
    beats_before  = beats_sent;
    low_seen      = 0;
    low_edge      = 0;
    fork
      write_register(REG_CTRL, 32'h1);
      begin
        while (write_addresses_taken == writes_before)
          next_cycle();
        for (int i = 0; i < 8 && !low_seen; i++) begin
          next_cycle();
          if (seen_tok_tready === 1'b0) begin
            low_seen = 1;
            low_edge = cycle;
          end
        end
        if (!low_seen) begin
          fail($sformatf("%s: s_axis_tok_tready not low during the engine reset", what));
        end else if (job >= 0) begin
          send_job(job);
          wait (beats_sent != beats_before);
          release_results();
          $display("%s: tready low at core cycle %0d, beat 0 of the next job taken %0d cycles later",
                   what, low_edge, last_beat_edge - low_edge);
          if (last_beat_edge - low_edge > 12)
            fail($sformatf("%s: beat 0 waited %0d cycles after tready fell", what,
                           last_beat_edge - low_edge));
        end
      end
    join
  endtask

  task automatic run_resets();
    line_t held;

    load_case("basic", 0);
    rst_n = 1'b0;
    repeat (3) next_cycle();
    checks_enabled = 1;
    repeat (6) next_cycle();

    // Power-on reset, then accesses right after it
    first_accesses_after_reset("power-on reset");
    read_id();
    apply_config(0, 1);
    write_bias_table();

    // rst_n with the input, the output and the register bus busy
    note("rst_n in mid-traffic");
    ready_manual  = 0;
    ready_percent = 30;
    for (int job = 0; job < 3; job++)
      expect_job(job);
    send_job(0);
    send_job(1);
    send_job(2);
    while (queue_size() > 3 * RESULTS_PER_JOB - 8)
      next_cycle();
    hold_results();
    repeat (2) next_cycle();
    while (seen_res_tvalid !== 1'b1)
      next_cycle();
    bus_access(BUS_READ_HELD, REG_STATUS, 32'h0, 4'h0);
    $display("rst_n in mid-traffic: token tvalid %0d, result tvalid %0d, read response waiting",
             tok_tvalid, seen_res_tvalid);
    input_abort = 1;
    rst_n       = 1'b0;
    flush_expected();
    wait_input_idle();
    repeat (2) next_cycle();
    input_abort = 0;
    repeat (4) next_cycle();
    if (seen_rvalid !== 1'b0)
      fail("rst_n during a read: the response is still offered");
    first_accesses_after_reset("rst_n in mid-traffic");
    expect_register(REG_MODE, 32'h0, "MODE after rst_n");
    expect_register(REG_OUT_SCALE, 32'h1, "OUT_SCALE after rst_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_n");
    apply_config(0, 1);
    write_bias_table();
    expect_job(0);
    send_job(0);
    wait_results(2 * job_budget(), "job after rst_n");

    // Engine reset while one job loads and another is computing
    note("engine reset on the input side");
    send_job(1);
    load_scratch(2);
    send_scratch(0, 99);
    wait_input_idle();
    repeat (100) next_cycle();
    expect_job(2);
    engine_reset("engine reset on the input side", 2);
    poll_register(REG_CTRL, 32'h1, 32'h0, 200, "ENGINE_RESET reads 0 after the reset");
    expect_register(REG_SCORE_SCALE, config_value(0, REG_SCORE_SCALE, 32'h1) & MASK_SCALE,
                    "SCORE_SCALE kept through the engine reset");
    wait_results(2 * job_budget(), "job after the engine reset on the input side");
    expect_field(REG_IRQ_STATUS, 32'h4, 32'h0, "no ABORTED without an open packet");

    // Engine reset with a result beat waiting inside a packet
    note("engine reset with a result waiting");
    clear_irq_status();
    write_register(REG_IRQ_ENABLE, 32'h4);
    ready_manual     = 0;
    ready_percent    = 100;
    ready_hold_level = RESULTS_PER_JOB - 10;
    expect_job(0);
    send_job(0);
    while (queue_size() > RESULTS_PER_JOB - 10)
      next_cycle();
    repeat (8) next_cycle();
    while (seen_res_tvalid !== 1'b1)
      next_cycle();
    hold_results();
    ready_hold_level = -1;
    held = seen_res_beat;
    if (held !== expected_beat(expect_label[queue_head % QUEUE_DEPTH]))
      fail($sformatf("engine reset with a result waiting: waiting beat %s is not the next result",
                     describe(held)));
    queue_tail = queue_head + 1;
    push_expected(-1);
    expect_job(1);
    engine_reset("engine reset with a result waiting", 1);
    while (queue_size() > RESULTS_PER_JOB)
      next_cycle();
    repeat (10) next_cycle();
    expect_field(REG_IRQ_STATUS, 32'h6, 32'h4, "ABORTED and no JOB_DONE after the closing beat");
    expect_irq(1, "irq on ABORTED");
    clear_irq_status();
    expect_irq(0, "irq after clearing ABORTED");
    write_register(REG_IRQ_ENABLE, 32'h0);
    wait_results(2 * job_budget(), "job after the engine reset with a result waiting");

    // rst_n while the closing beat of an engine reset is still owed
    note("rst_n with a closing beat owed");
    ready_manual     = 0;
    ready_hold_level = RESULTS_PER_JOB - 10;
    expect_job(2);
    send_job(2);
    while (queue_size() > RESULTS_PER_JOB - 10)
      next_cycle();
    repeat (8) next_cycle();
    while (seen_res_tvalid !== 1'b1)
      next_cycle();
    hold_results();
    ready_hold_level = -1;
    engine_reset("engine reset before rst_n", -1);
    repeat (20) next_cycle();
    rst_n = 1'b0;
    flush_expected();
    repeat (6) next_cycle();
    first_accesses_after_reset("rst_n with a closing beat owed");
    repeat (100) next_cycle();

    // Scan shift, then rst_n
    note("scan shift, then rst_n");
    next_cycle();
    checks_enabled = 0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int i = 0; i < 48; i++) begin
      scan_in = 16'(random_word());
      next_cycle();
    end
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    repeat (3) next_cycle();
    checks_enabled = 1;
    repeat (5) next_cycle();
    first_accesses_after_reset("rst_n after scan shift");
    read_id();
    apply_config(0, 1);
    write_bias_table();
    expect_job(2);
    send_job(2);
    wait_results(2 * job_budget(), "job after scan shift and rst_n");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run short_resets: short and long rst_n pulses on both clk_ctrl phases
  // ---------------------------------------------------------------------------

  localparam int PULSE_EDGES   = 32;
  localparam int PULSE_OUTPUTS = 11;

  // Edges are counted from the first at which rst_n is sampled low, as edge 1.
  // pulse_ctrl[k] tells whether clk_ctrl_out rose at edge k, and pulse_outputs[k]
  // holds the outputs as a neighbour samples them at edge k.
  logic [PULSE_OUTPUTS-1:0] pulse_outputs [PULSE_EDGES];
  bit                       pulse_ctrl    [PULSE_EDGES];

  function automatic string pulse_output_name(input int i);
    case (i)
      0:       return "s_axis_tok_tready";
      1:       return "m_axis_res_tvalid";
      2:       return "s_axil_awready";
      3:       return "s_axil_wready";
      4:       return "s_axil_bvalid";
      5:       return "s_axil_arready";
      6:       return "s_axil_rvalid";
      7:       return "irq";
      8:       return "s_axil_rdata";
      9:       return "s_axil_bresp";
      default: return "s_axil_rresp";
    endcase
  endfunction

  // First edge from which an output is low, and the last edge after E0 up to
  // which it must stay low. The first read after E0 is sampled with arready at
  // E0+4 and rvalid and rdata at E0+6.
  function automatic int pulse_low_first(input int i);
    case (i)
      0, 1:     return 2;
      default:  return 3;
    endcase
  endfunction

  function automatic int pulse_low_until(input int i);
    case (i)
      0:        return 1;
      5:        return 3;
      6, 8:     return 5;
      default:  return 12;
    endcase
  endfunction

  task automatic sample_pulse_edges();
    for (int k = 0; k < PULSE_EDGES - 1; k++) begin
      if (k > 0) begin
        @(posedge clk_core);
        #(period_ns / 8.0);
      end
      pulse_ctrl[k]        = clk_ctrl_out === 1'b1;
      pulse_outputs[k + 1] = {axil_rresp != 2'b00, axil_bresp != 2'b00, axil_rdata != 32'h0, irq,
                              axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready,
                              res_tvalid, tok_tready};
    end
  endtask

  function automatic string relative_edge(input string base, input int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // First edge from which an output stays low up to the last edge given.
  function automatic string low_from(input int i, input int last);
    int first;
    first = last + 1;
    while (first > 1 && pulse_outputs[first - 1][i] === 1'b0)
      first = first - 1;
    if (first == 1)
      return "before";
    if (first > last)
      return "never";
    return $sformatf("%0d", first);
  endfunction

  // Pulls rst_n low for length edges from the next edge and releases it through
  // the common first accesses. An access still in progress is aborted.
  task automatic short_pulse(input int length, input bit ctrl_phase, input string what);
    int    e0;
    int    first_high;
    bit    failed;
    string line;

    fork
      sample_pulse_edges();
      begin
        rst_n = 1'b0;
        if (bus_requests != bus_served)
          bus_abort = 1;
        repeat (length - 1) next_cycle();
        first_accesses_after_reset(what);
      end

      // A result beat can still be taken at edge 1
      begin
        next_cycle();
        flush_expected();
      end
    join
    e0 = length + 1;

    // Phase of the first low edge
    if (pulse_ctrl[1] != ctrl_phase)
      fail($sformatf("%s: edge 1 is%s a clk_ctrl edge", what, ctrl_phase ? " not" : ""));

    // clk_ctrl_out at every edge from edge 2 to E0+1, then at E0+3
    failed = 0;
    for (int k = 2; k <= e0 + 1 && !failed; k++)
      if (!pulse_ctrl[k]) begin
        fail($sformatf("%s: clk_ctrl_out does not rise at edge %0d (%s)", what, k,
                       relative_edge("E0", k - e0)));
        failed = 1;
      end
    if (pulse_ctrl[e0 + 2] || !pulse_ctrl[e0 + 3])
      fail($sformatf("%s: clk_ctrl_out at E0+2 and E0+3 is %0d %0d, expected 0 1", what,
                     pulse_ctrl[e0 + 2], pulse_ctrl[e0 + 3]));

    // Outputs low in reset
    for (int i = 0; i < PULSE_OUTPUTS; i++) begin
      failed = 0;
      if (pulse_low_first(i) > 0)
        for (int k = pulse_low_first(i); k <= e0 + pulse_low_until(i) && !failed; k++)
          if (pulse_outputs[k][i] !== 1'b0) begin
            fail($sformatf("%s: %s is %b at edge %0d (%s), expected low from edge %0d to E0+%0d",
                           what, pulse_output_name(i), pulse_outputs[k][i], k,
                           relative_edge("E0", k - e0), pulse_low_first(i), pulse_low_until(i)));
            failed = 1;
          end
    end

    // Token ready high again at E0+2 and not dropped by an engine reset
    first_high = -1;
    for (int k = e0; k < PULSE_EDGES && first_high < 0; k++)
      if (pulse_outputs[k][0] === 1'b1)
        first_high = k;
    if (first_high < 0 || first_high > e0 + 2) begin
      fail($sformatf("%s: s_axis_tok_tready first high at %s, expected E0+2", what,
                     relative_edge("E0", first_high < 0 ? PULSE_EDGES - e0 : first_high - e0)));
    end else begin
      failed = 0;
      for (int k = first_high; k < PULSE_EDGES && !failed; k++)
        if (pulse_outputs[k][0] !== 1'b1) begin
          fail($sformatf("%s: s_axis_tok_tready low again at %s", what,
                         relative_edge("E0", k - e0)));
          failed = 1;
        end
    end

    // Measured edges
    line = $sformatf("%s: E0 is edge %0d, clk_ctrl_out rises at edges", what, e0);
    for (int k = 1; k <= e0 + 3; k++)
      if (pulse_ctrl[k])
        line = {line, $sformatf(" %0d", k)};
    line = {line, ", low from edge:"};
    for (int i = 0; i < PULSE_OUTPUTS; i++)
      line = {line, $sformatf(" %s %s", pulse_output_name(i),
                              low_from(i, i == 0 ? e0 + 1 : e0 + 3))};
    if (first_high >= 0)
      line = {line, $sformatf(", s_axis_tok_tready high again at %s",
                              relative_edge("E0", first_high - e0))};
    $display("%s", line);
  endtask

  // Offers a held register access at a clk_ctrl edge and pulls rst_n low so
  // that the first low edge comes offset edges after the edge at which the
  // access is taken. At offsets -2 and -1 the ready is high at the pulse.
  task automatic reset_during_access(input int kind, input logic [11:0] address,
                                     input logic [31:0] data, input int offset,
                                     input int length, input string what);
    longint start;

    next_ctrl_cycle();
    start = cycle;
    fork
      bus_access(kind, address, data, 4'hF);
      begin
        repeat (2) next_cycle();
        if ((kind == BUS_READ_HELD ? axil_arready : axil_awready) !== 1'b1)
          fail($sformatf("%s: ready not raised at core cycle %0d", what, start + 2));
      end
      begin
        repeat (3 + offset) next_cycle();
        short_pulse(length, offset % 2 == 0, what);
      end
    join
  endtask

  // Parameters, interrupt state and optionally a waiting result beat, all
  // away from their reset values.
  task automatic leave_reset_values(input bit result_waiting);
    if (result_waiting) begin
      hold_results();
      send_correct_job();
      repeat (2) next_cycle();
      while (seen_res_tvalid !== 1'b1)
        next_cycle();
    end
    write_register(REG_MODE, 32'h0013_1F01);
    write_register(REG_SCORE_SCALE, 32'h001A_BCDE);
    write_register(REG_OUT_SCALE, 32'h000F_1234);
    write_register(REG_CTRL, 32'h2);
    write_register(REG_IRQ_ENABLE, 32'h7);
    push_beat(framing_error_beat());
    wait_input_idle();
    poll_register(REG_IRQ_STATUS, 32'h3, 32'h3, 200, "FRAME_ERROR and JOB_DONE before rst_n");
    expect_irq(1, "irq before rst_n");
  endtask

  // Register and active parameter values after rst_n, then a job. A Q beat at
  // row 12 and column 12 starts a job under the values written before the
  // pulse, and is outside the map under the reset values.
  task automatic check_after_pulse(input string what);
    line_t beat;

    expect_register(REG_CTRL, 32'h0, {what, ": CTRL after rst_n"});
    expect_register(REG_STATUS, 32'h0, {what, ": STATUS after rst_n"});
    expect_register(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after rst_n"});
    expect_register(REG_MODE, 32'h0, {what, ": MODE after rst_n"});
    expect_register(REG_OUT_SCALE, 32'h1, {what, ": OUT_SCALE after rst_n"});
    if (seen_irq !== 1'b0)
      fail($sformatf("%s: irq high after rst_n", what));

    // Active set
    write_register(REG_IRQ_ENABLE, 32'h1);
    beat          = '0;
    beat[275:268] = 8'd12;
    beat[267:260] = 8'd12;
    push_beat(beat);
    wait_input_idle();
    check_frame_error(1, {what, ": active MODE after rst_n"});
    push_beat(framing_error_beat());
    wait_input_idle();
    expect_not_dropping(what);
    clear_irq_status();

    apply_config(0, 1);
    send_correct_job();
    wait_results(job_budget(), {what, ": job after rst_n"});
  endtask

  function automatic string pulse_name(input int length, input int offset, input string access);
    string phase;
    string timing;
    if (offset >= 0)
      timing = $sformatf("taken %0d edges before", offset);
    else
      timing = $sformatf("ready raised %0d edges before", offset + 2);
    if (offset % 2 == 0)
      phase = "a clk_ctrl edge";
    else
      phase = "between clk_ctrl edges";
    return $sformatf("rst_n low %0d edges from %s, %s %s edge 1", length, phase, access, timing);
  endfunction

  task automatic run_short_resets();
    int    lengths [4]      = '{1, 2, 3, 12};
    int    read_offsets [4] = '{-2, -1, 4, 5};
    string what;

    start_case("shifted", 0);
    choose_cheap_jobs();
    send_correct_job();
    wait_results(job_budget(), "job before the pulses");

    foreach (lengths[n]) begin
      // Write response waiting
      for (int offset = 4; offset <= 5; offset++) begin
        what = pulse_name(lengths[n], offset, "MODE write with its response waiting,");
        leave_reset_values(0);
        reset_during_access(BUS_WRITE_HELD, REG_MODE, 32'h0001_0A01, offset, lengths[n], what);
        check_after_pulse(what);
      end

      // Read in flight or its response waiting, with a result beat waiting
      foreach (read_offsets[i]) begin
        what = pulse_name(lengths[n], read_offsets[i], "result waiting, read");
        leave_reset_values(1);
        reset_during_access(BUS_READ_HELD, REG_OUT_SCALE, 32'h0, read_offsets[i], lengths[n], what);
        check_after_pulse(what);
      end

      // Bias SLVERR waiting while busy
      for (int offset = 4; offset <= 5; offset++) begin
        what = pulse_name(lengths[n], offset, "result waiting, bias write with its SLVERR waiting,");
        leave_reset_values(1);
        reset_during_access(BUS_WRITE_HELD, REG_BIAS + 12'h20, 32'h7F80_7F80, offset, lengths[n],
                            what);
        check_after_pulse(what);

        what = pulse_name(lengths[n], offset, "result waiting, bias read with its SLVERR waiting,");
        leave_reset_values(1);
        reset_during_access(BUS_READ_HELD, REG_BIAS + 12'h20, 32'h0, offset, lengths[n], what);
        check_after_pulse(what);
      end

      // ENGINE_RESET with its ready high at the pulse, or taken up to 6 edges before
      for (int offset = -2; offset <= 6; offset++) begin
        what = pulse_name(lengths[n], offset, "ENGINE_RESET write");
        leave_reset_values(0);
        reset_during_access(BUS_WRITE_HELD, REG_CTRL, 32'h1, offset, lengths[n], what);
        check_after_pulse(what);
      end
    end
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run scan_exit: scan shift with rst_n low, then rst_n and a job
  // ---------------------------------------------------------------------------

  localparam int SCAN_PATTERNS = 8;
  localparam int SCAN_CYCLES   = 200;

  // The RTL has no scan chains, so random token data is offered during shift,
  // which the input registers take while their gates are open, and the reset
  // registers stay set. The scan-exit check binds a model to this event that
  // loads the registers with data as a shift leaves them.
  event scan_exit_event;

  task automatic scan_shift_in_reset(input int low_edges, input string what);
    checks_enabled = 0;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    for (int i = 0; i < SCAN_CYCLES; i++) begin
      scan_in = 16'(random_word());
      for (int w = 0; w < 8; w++)
        tok_tdata[32*w +: 32] = random_word();
      tok_tuser = 20'(random_word());
      tok_tlast = random_word() % 2 == 0;
      next_cycle();
    end
    -> scan_exit_event;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    tok_tdata = '0;
    tok_tuser = '0;
    tok_tlast = 1'b0;
    repeat (2) next_cycle();
    checks_enabled = 1;
    repeat (low_edges - 3) next_cycle();
    first_accesses_after_reset(what);
  endtask

  task automatic run_scan_exit();
    string what;

    start_case("shifted", 0);
    choose_cheap_jobs();
    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      what = $sformatf("scan pattern %0d", pattern);

      // rst_n while a job computes
      if (pattern % 3 == 2) begin
        send_correct_job();
        wait_input_idle();
        repeat (random_range(50, 1500)) next_cycle();
        what = {what, " after rst_n in mid-job"};
      end else if (pattern > 0) begin
        what = {what, " after a job"};
      end
      note(what);

      // A result beat can still be taken at the first low edge
      rst_n = 1'b0;
      next_cycle();
      flush_expected();
      repeat (random_range(0, 3)) next_cycle();
      scan_shift_in_reset(random_range(3, 6), what);
      read_id();
      apply_config(0, 1);
      write_bias_table();
      send_correct_job();
      wait_results(job_budget(), {what, ": job after scan shift and rst_n"});
    end
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run numerics: directed rounding and saturation cases
  // ---------------------------------------------------------------------------

  // The last job runs on the second set, committed once the job before it has
  // given its beat 0.
  task automatic run_numerics();
    longint first_token;

    start_case("numerics", 1);
    for (int job = 0; job < case_jobs; job++)
      expect_job(job);
    first_token = tokens_accepted;
    for (int job = 0; job < case_jobs - 1; job++)
      send_job(job);
    while (tokens_accepted - first_token <= BEATS_PER_JOB * (case_jobs - 2))
      next_cycle();
    apply_config(1, 1);
    send_job(case_jobs - 1);
    wait_results(2 * case_jobs * job_budget(), "numerics");
    end_of_run();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    int seed;

    $timeformat(-9, 3, " ns", 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ 32'(seed);

    if (test_name == "workload") begin
      watchdog_cycles = 150000;
      run_workload();
    end else if (test_name == "shifted") begin
      watchdog_cycles = 150000;
      run_shifted();
    end else if (test_name == "single") begin
      watchdog_cycles = 150000;
      run_single();
    end else if (test_name == "stream") begin
      watchdog_cycles = 200000;
      run_stream();
    end else if (test_name == "framing") begin
      watchdog_cycles = 200000;
      run_framing();
    end else if (test_name == "registers") begin
      watchdog_cycles = 150000;
      run_registers();
    end else if (test_name == "params") begin
      watchdog_cycles = 150000;
      run_params();
    end else if (test_name == "resets") begin
      watchdog_cycles = 200000;
      run_resets();
    end else if (test_name == "numerics") begin
      watchdog_cycles = 150000;
      run_numerics();
    end else if (test_name == "short_resets") begin
      watchdog_cycles = 600000;
      run_short_resets();
    end else if (test_name == "scan_exit") begin
      watchdog_cycles = 150000;
      run_scan_exit();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule

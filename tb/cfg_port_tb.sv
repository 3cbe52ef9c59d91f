// Register port testbench
`timescale 1ns/1ps

module cfg_port_tb #(
  parameter int LANES = 36
);

  localparam int ERROR_LIMIT = 300;
  localparam int ACK_TIMEOUT = 200;
  localparam real CFG_HALF_PERIOD_NS = 5.0;
  localparam real CFG_PERIOD_NS = 2.0 * CFG_HALF_PERIOD_NS;

  // Output delay of the master, which samples cfg_ack on the rising edge of cfg_clk like a register
  localparam real DRIVE_DELAY_NS = 1.0;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MASK_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_JET_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_EVENT_COUNT = 8'h04;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h05;
  localparam logic [7:0] ADDR_BROKEN_COUNT = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h474A4603;
  localparam logic [31:0] CONTROL_RESET = 32'h00000007;
  localparam logic [31:0] THRESHOLD_RESET = 32'h00000014;

  // Clocks and resets
  real core_period_ns = 0.7127;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Device ports
  logic tower_start = 1'b0;
  logic tower_valid = 1'b0;
  logic [359:0] tower_et = '0;
  wire jet_valid;
  wire jet_start;
  wire [103:0] jet_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  gambrel_jf #(.LANES(LANES)) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tower_start(tower_start),
    .tower_valid(tower_valid),
    .tower_et(tower_et),
    .jet_valid(jet_valid),
    .jet_start(jet_start),
    .jet_data(jet_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "held_request";
  string step_name = "";
  int errors = 0;
  int cfg_cycle = 0;
  bit finished = 1'b0;
  bit reported [string];

  // Generate core_clk from the absolute edge time so rounding never accumulates
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Generate cfg_clk from its first rising edge until it is stopped, then hold it low
  bit cfg_clk_run = 1'b0;
  bit cfg_clk_running = 1'b0;
  real cfg_first_rise_ns = 0.0;

  initial forever begin
    wait (cfg_clk_run);
    if (cfg_first_rise_ns > $realtime)
      #(cfg_first_rise_ns - $realtime);
    cfg_clk_running = 1'b1;
    while (cfg_clk_run) begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PERIOD_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_PERIOD_NS);
    end
    cfg_clk_running = 1'b0;
  end

  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // Report and finish
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns, cfg cycle %0d: %s%s", $realtime, cfg_cycle, choose(step_name == "", "", {step_name, ": "}),
             message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // Report a fault of a monitor once per step, since it would repeat on every cycle
  task automatic fail_once(input string key, input string message);
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      fail(message);
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f ns, cfg cycle %0d: %s", $realtime, cfg_cycle, message);
  endtask

  function automatic string cycles_text(input int count);
    return $sformatf("%0d cycle%s", count, choose(count == 1, "", "s"));
  endfunction

  task automatic begin_step(input string name);
    step_name = name;
    reported.delete();
    note(name);
  endtask

  // Register model

  logic [31:0] model [0:6];

  function automatic string register_name(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_MASK_THRESHOLD: return "MASK_THRESHOLD";
      ADDR_JET_THRESHOLD: return "JET_THRESHOLD";
      ADDR_EVENT_COUNT: return "EVENT_COUNT";
      ADDR_DROP_COUNT: return "DROP_COUNT";
      ADDR_BROKEN_COUNT: return "BROKEN_COUNT";
      default: return $sformatf("address %02h", addr);
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [7:0] addr);
    case (addr)
      ADDR_CONTROL: return 32'h00000007;
      ADDR_MASK_THRESHOLD, ADDR_JET_THRESHOLD: return 32'h000003FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] expected_value(input logic [7:0] addr);
    return addr <= ADDR_BROKEN_COUNT ? model[addr] : 32'h0;
  endfunction

  // Set the model to the values of a core reset, which clears the counters too
  task automatic model_reset();
    model[ADDR_ID] = ID_VALUE;
    model[ADDR_CONTROL] = CONTROL_RESET;
    model[ADDR_MASK_THRESHOLD] = THRESHOLD_RESET;
    model[ADDR_JET_THRESHOLD] = THRESHOLD_RESET;
    model[ADDR_EVENT_COUNT] = 32'h0;
    model[ADDR_DROP_COUNT] = 32'h0;
    model[ADDR_BROKEN_COUNT] = 32'h0;
  endtask

  task automatic model_write(input logic [7:0] addr, input logic [31:0] data);
    if (writable_bits(addr) != 0)
      model[addr] = data & writable_bits(addr);
  endtask

  // Handshake monitor
  // Every rise of cfg_ack must come while cfg_req is high and answer the one request that is
  // outstanding. A configuration reset may lower cfg_ack, but the request it answered stays answered.
  bit handshake_check = 1'b0;
  int requests = 0;
  int answered = 0;
  int stray_acknowledges = 0;
  int edges_since_cfg_reset = 100;
  logic req_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  task automatic handshake_restart();
    requests = 0;
    answered = 0;
    req_before = cfg_req;
    ack_before = 1'b0;
  endtask

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1)
      edges_since_cfg_reset = 0;
    else if (edges_since_cfg_reset < 100)
      edges_since_cfg_reset++;
    if (handshake_check && !finished) begin
      if ($isunknown(cfg_ack)) begin
        fail_once("ack unknown", "cfg_ack unknown");
      end else begin
        if (cfg_req && !req_before)
          requests++;
        if (cfg_ack && !ack_before) begin
          if (!cfg_req) begin
            stray_acknowledges++;
            fail("cfg_ack rose while cfg_req was low, answering no request");
          end else if (requests - answered != 1) begin
            fail($sformatf("cfg_ack rose with %0d requests outstanding, where it must answer exactly one",
                           requests - answered));
            answered = requests;
          end else begin
            answered++;
          end
        end
        if (!cfg_ack && ack_before && cfg_req && edges_since_cfg_reset > 3)
          fail("cfg_ack fell while cfg_req was high, with no configuration reset");
        if (cfg_ack && ack_before && cfg_rdata !== rdata_before)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", rdata_before, cfg_rdata));
      end
    end
    req_before = cfg_req;
    ack_before = cfg_ack;
    rdata_before = cfg_rdata;
  end

  // Jet outputs stay low with no rows, from the end of the first core reset on
  bit jet_check = 1'b0;

  always @(negedge core_clk)
    if (jet_check && !finished) begin
      if (jet_valid !== 1'b0 || jet_start !== 1'b0)
        fail_once("jet control", $sformatf("jet_valid %b, jet_start %b after the core reset with no rows, expected 0",
                                           jet_valid, jet_start));
      if (jet_data !== '0)
        fail_once("jet data", $sformatf("jet_data %h with jet_valid low, expected zero", jet_data));
    end

  // Configuration reset

  bit cfg_reset_active = 1'b0;
  int cfg_resets = 0;

  // Pulse cfg_rst_n low for hold whole cycles from now. The bridge's reset acts on the third rising
  // edge, so cfg_ack must be low from that edge until the release.
  task automatic cfg_reset_pulse(input int hold);
    real fall_ns;
    if (cfg_reset_active)
      fail("bench error: configuration resets overlap");
    cfg_reset_active = 1'b1;
    cfg_resets++;
    fall_ns = $realtime;
    cfg_rst_n = 1'b0;
    for (int e = 1; e <= hold; e++) begin
      @(posedge cfg_clk);
      #(DRIVE_DELAY_NS / 2.0);
      if (e >= 3 && cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack %b on rising edge %0d of a configuration reset, expected 0", cfg_ack, e));
    end
    if ($realtime < fall_ns + hold * CFG_PERIOD_NS)
      #(fall_ns + hold * CFG_PERIOD_NS - $realtime);
    cfg_rst_n = 1'b1;
    cfg_reset_active = 1'b0;
  endtask

  // Register master

  logic ack_seen;
  logic [31:0] rdata_seen;
  int accesses = 0;

  // Step the master by one cfg_clk cycle
  task automatic tick();
    @(posedge cfg_clk);
    ack_seen = cfg_ack;
    rdata_seen = cfg_rdata;
    #(DRIVE_DELAY_NS);
  endtask

  // Make one access and check its acknowledge and data against the model. With hold, the master
  // keeps cfg_req high that many cycles after it samples cfg_ack high. With reset_at_ack, a
  // configuration reset of three cycles falls just after that sample, and with drive_next the
  // master drives the fields of an access that it does not request during the hold.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int hold = 0, input bit reset_at_ack = 1'b0,
                        input bit drive_next = 1'b0, input bit next_write = 1'b0,
                        input logic [7:0] next_addr = '0, input logic [31:0] next_wdata = '0);
    int waited;
    int raised;
    string what;
    what = $sformatf("%s of %s", choose(write, "write", "read"), register_name(addr));
    rdata = 'x;

    // Wait for cfg_ack low
    waited = 0;
    do begin
      tick();
      waited++;
    end while (ack_seen !== 1'b0 && waited < ACK_TIMEOUT);
    if (ack_seen !== 1'b0)
      fail($sformatf("cfg_ack stays %b before the %s", ack_seen, what));

    // Raise the request
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    raised = cfg_cycle;
    accesses++;

    // Wait for the acknowledge
    waited = 0;
    do begin
      tick();
      waited++;
    end while (ack_seen !== 1'b1 && waited < ACK_TIMEOUT);
    if (ack_seen !== 1'b1) begin
      fail($sformatf("no acknowledge for the %s raised at cfg cycle %0d", what, raised));
    end else begin
      rdata = rdata_seen;
      if (write) begin
        if (rdata !== 32'h0)
          fail($sformatf("%s raised at cfg cycle %0d returned %h, expected zero", what, raised, rdata));
        model_write(addr, wdata);
      end else if (rdata !== expected_value(addr)) begin
        fail($sformatf("%s raised at cfg cycle %0d returned %h at cycle %0d, expected %h", what, raised, rdata,
                       cfg_cycle, expected_value(addr)));

        // Take a known wrong value into the model, so that one fault is reported once
        if (writable_bits(addr) != 0 && !$isunknown(rdata))
          model[addr] = rdata;
      end
    end

    // Hold the request
    if (reset_at_ack)
      fork
        cfg_reset_pulse(3);
      join_none
    if (drive_next) begin
      cfg_write = next_write;
      cfg_addr = next_addr;
      cfg_wdata = next_wdata;
    end
    repeat (hold)
      tick();
    cfg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      tick();
      waited++;
    end while (ack_seen !== 1'b0 && waited < ACK_TIMEOUT);
    if (ack_seen !== 1'b0)
      fail($sformatf("cfg_ack stays %b after the %s raised at cfg cycle %0d fell", ack_seen, what, raised));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] addr);
    logic [31:0] ignored;
    access(1'b0, addr, '0, ignored);
  endtask

  // Read every register back, so that no register changes without a requested write
  task automatic check_registers();
    for (int a = ADDR_ID; a <= ADDR_BROKEN_COUNT; a++)
      read_register(8'(a));
  endtask

  // Power-up

  // Schedules: cfg_clk's first rising edge after power-up, the rising cfg_clk edges before
  // cfg_rst_n rises and the core_clk cycles before core_rst_n rises. The core leaves its reset
  // before the bridge's reset acts on the third cfg_clk edge, except in the last two, which
  // release cfg_rst_n first.
  localparam int SCHEDULES = 8;
  real first_rise_ns [SCHEDULES] = '{9.2, 2.6, 6.4, 0.9, 4.4, 8.1, 3.3, 7.7};
  int cfg_release_edges [SCHEDULES] = '{3, 4, 5, 3, 5, 4, 3, 4};
  int core_release_cycles [SCHEDULES] = '{6, 9, 12, 3, 12, 8, 48, 64};

  // Held writes deposited in the bridge at power-up
  localparam int PATTERNS = 8;
  logic [7:0] deposit_addr [PATTERNS] = '{ADDR_CONTROL, ADDR_CONTROL, ADDR_MASK_THRESHOLD, ADDR_JET_THRESHOLD,
                                          ADDR_CONTROL, ADDR_JET_THRESHOLD, ADDR_MASK_THRESHOLD, ADDR_CONTROL};
  logic [31:0] deposit_wdata [PATTERNS] = '{32'h00000000, 32'h00000001, 32'h00000296, 32'h00000000,
                                            32'h00000003, 32'hFFFFFFFF, 32'h00000000, 32'hFFFFFFF8};

  // The simulator takes an unknown condition as false, so an unknown held request never reaches the
  // core in four states. The unknown_data form deposits a known request with unknown data instead.
  string deposit = "known";
  int power_ups = 0;

  // Power the device up by one schedule. A later power-up holds both resets low and stops cfg_clk
  // first, so the bridge's reset synchronizer still holds its released state, as at a power-up that
  // finds it high.
  task automatic power_up(input int schedule, input int pattern, input string held_request);
    real start_ns;
    handshake_check = 1'b0;
    if (power_ups > 0) begin
      cfg_req = 1'b0;
      cfg_clk_run = 1'b0;
      wait (!cfg_clk_running);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (8) @(posedge core_clk);
      #(core_period_ns * 0.3);
    end
    power_ups++;
    start_ns = $realtime;
    model_reset();

    // Give the bridge's held request a bad power-up value
    if (held_request != "off") begin
      dut.u_cfg_bridge.request = 1'b1;
      dut.u_cfg_bridge.request_write = 1'b1;
      dut.u_cfg_bridge.request_addr = deposit_addr[pattern];
      dut.u_cfg_bridge.request_wdata = held_request == "unknown_data" ? 'x : deposit_wdata[pattern];
    end
    begin_step($sformatf("power-up %0d, schedule %0d", power_ups, schedule));
    note($sformatf("cfg_clk's first edge at %0.1f ns, cfg_rst_n after %0d edges, core_rst_n after %0d cycles, %s",
                   first_rise_ns[schedule], cfg_release_edges[schedule], core_release_cycles[schedule],
                   choose(held_request == "off", "nothing deposited",
                          $sformatf("held write of %s %h deposited", register_name(deposit_addr[pattern]),
                                    dut.u_cfg_bridge.request_wdata))));

    // Start cfg_clk and release the resets
    cfg_first_rise_ns = start_ns + first_rise_ns[schedule];
    cfg_clk_run = 1'b1;
    fork
      begin
        repeat (core_release_cycles[schedule])
          @(posedge core_clk);
        #(core_period_ns * 0.2);
        core_rst_n = 1'b1;
        repeat (3)
          @(posedge core_clk);
        #(core_period_ns * 0.1);
        note($sformatf("core reset ended %0.2f ns after power-up", $realtime - start_ns));
        jet_check = 1'b1;
      end
      begin
        #(first_rise_ns[schedule] / 2.0);
        for (int e = 1; e <= cfg_release_edges[schedule]; e++) begin
          @(posedge cfg_clk);
          #(DRIVE_DELAY_NS);
          if (e == 3) begin
            note($sformatf("configuration reset acted %0.2f ns after power-up", $realtime - DRIVE_DELAY_NS - start_ns));
            if (cfg_ack !== 1'b0)
              fail($sformatf("cfg_ack %b from the configuration reset's third edge, expected 0", cfg_ack));
            handshake_restart();
            handshake_check = 1'b1;
          end
        end
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // Read every register after a power-up, then show that a write takes effect
  task automatic check_power_up(input int pattern);
    check_registers();
    write_register(ADDR_JET_THRESHOLD, 32'h100 + pattern);
    read_register(ADDR_JET_THRESHOLD);
  endtask

  // Core reset

  task automatic core_reset_begin();
    @(negedge core_clk);
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    repeat (3)
      @(posedge core_clk);
    model_reset();
  endtask

  // Release the core reset after cycles, failing if cfg_ack rises before
  task automatic core_reset_hold_and_end(input int cycles);
    bit early;
    early = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (cfg_ack !== 1'b0)
        early = 1'b1;
    end
    if (early)
      fail("request raised during a core reset acknowledged before the reset ended");
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_held_request();
    logic [31:0] value;
    power_up(SCHEDULES - 2, 0, "off");
    begin_step("reset values");
    check_registers();

    // Requests held past their acknowledge through a configuration reset
    for (int hold = 1; hold <= 16; hold++) begin
      begin_step($sformatf("hold %0d, held read of JET_THRESHOLD with no reset", hold));
      access(1'b0, ADDR_JET_THRESHOLD, '0, value, hold);

      begin_step($sformatf("hold %0d, read of MASK_THRESHOLD after a held read of CONTROL", hold));
      write_register(ADDR_MASK_THRESHOLD, 32'h054);
      access(1'b0, ADDR_CONTROL, '0, value, hold, 1'b1);
      read_register(ADDR_MASK_THRESHOLD);

      begin_step($sformatf("hold %0d, write of JET_THRESHOLD after a held read of CONTROL", hold));
      access(1'b0, ADDR_CONTROL, '0, value, hold, 1'b1);
      write_register(ADDR_JET_THRESHOLD, 32'h066);
      read_register(ADDR_JET_THRESHOLD);
      write_register(ADDR_JET_THRESHOLD, THRESHOLD_RESET);

      begin_step($sformatf("hold %0d, held read of ID with a write of CONTROL driven during the hold", hold));
      access(1'b0, ADDR_ID, '0, value, hold, 1'b1, 1'b1, 1'b1, ADDR_CONTROL, 32'h00000000);
      read_register(ADDR_CONTROL);

      begin_step($sformatf("hold %0d, write of MASK_THRESHOLD after a held write of it", hold));
      access(1'b1, ADDR_MASK_THRESHOLD, 32'h2A5, value, hold, 1'b1);
      write_register(ADDR_MASK_THRESHOLD, 32'h054);
      read_register(ADDR_MASK_THRESHOLD);

      begin_step($sformatf("hold %0d, registers read back", hold));
      check_registers();
    end

    // Requests cut by a configuration reset before or near their acknowledge
    for (int offset = 0; offset < 5; offset++)
      for (int late = 0; late < 2; late++)
        for (int write = 0; write < 2; write++) begin
          begin_step($sformatf("%s cut by a configuration reset %s%s after the request",
                               choose(write, "write of JET_THRESHOLD", "read of MASK_THRESHOLD"), cycles_text(offset),
                               choose(late, " and a half", "")));
          write_register(ADDR_MASK_THRESHOLD, 32'h0C0 + 8 * offset + 2 * late + write);
          fork
            access(write[0], write ? ADDR_JET_THRESHOLD : ADDR_MASK_THRESHOLD, 32'h1C0 + 8 * offset + 2 * late,
                   value);
            begin
              wait (cfg_req === 1'b1);
              #(offset * CFG_PERIOD_NS + (late ? CFG_HALF_PERIOD_NS : 0.0));
              cfg_reset_pulse(3);
            end
          join
          check_registers();
        end

    // Requests raised during a configuration reset
    for (int lead = 0; lead < 4; lead++)
      for (int write = 0; write < 2; write++) begin
        begin_step($sformatf("%s raised %s into a configuration reset of five cycles",
                             choose(write, "write of JET_THRESHOLD", "read of MASK_THRESHOLD"), cycles_text(lead + 1)));
        tick();
        fork
          cfg_reset_pulse(5);
          begin
            repeat (lead)
              tick();
            access(write[0], write ? ADDR_JET_THRESHOLD : ADDR_MASK_THRESHOLD, 32'h2C0 + 2 * lead, value);
          end
        join
        check_registers();
      end
  endtask

  task automatic test_power_up();
    int first;
    logic [31:0] value;
    first = 0;
    void'($value$plusargs("first=%d", first));
    if (first < 0 || first >= SCHEDULES) begin
      fail($sformatf("schedule %0d does not exist", first));
      finish_run();
    end
    if (deposit != "off" && deposit != "known" && deposit != "unknown_data") begin
      fail($sformatf("deposit %s does not exist", deposit));
      finish_run();
    end
    note(choose(deposit == "off", "no deposit, the bridge's registers power up as the simulator starts them",
                $sformatf("held write of %s data deposited in the bridge at each power-up",
                          choose(deposit == "known", "known", "unknown"))));

    // Every schedule with every deposited request, the chosen schedule first
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int step = 0; step < SCHEDULES; step++) begin
        power_up((first + step) % SCHEDULES, pattern, deposit);
        check_power_up(pattern);
      end

    // Core reset alone with a read and then a write raised during it
    begin_step("read of MASK_THRESHOLD raised during a core reset");
    write_register(ADDR_MASK_THRESHOLD, 32'h155);
    write_register(ADDR_JET_THRESHOLD, 32'h2AA);
    core_reset_begin();
    fork
      access(1'b0, ADDR_MASK_THRESHOLD, '0, value);
      core_reset_hold_and_end(200);
    join
    check_registers();

    begin_step("write of JET_THRESHOLD raised during a core reset");
    write_register(ADDR_CONTROL, 32'h2);
    core_reset_begin();
    fork
      access(1'b1, ADDR_JET_THRESHOLD, 32'h2AA, value);
      core_reset_hold_and_end(200);
    join
    check_registers();
  endtask

  // Run control

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY %s: %0d accesses, %0d requests and %0d acknowledges seen since the last power-up, %0d stray acknowledges",
             test_name, accesses, requests, answered, stray_acknowledges);
    $display("SUMMARY %s: %0d configuration resets, %0d power-ups, %0d errors", test_name, cfg_resets, power_ups,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("power_up_deposit=%s", deposit));
    $display("run %s, %0d lanes, core clock period %0.4f ns, cfg_clk period %0.1f ns", test_name, LANES,
             core_period_ns, CFG_PERIOD_NS);
    case (test_name)
      "held_request": test_held_request();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

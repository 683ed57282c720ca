// Tricot-WUS top-level testbench

`timescale 1ns / 1ps

module wus_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY  = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG      = 12'h010;
  localparam logic [11:0] ADDR_FREQ        = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] ADDR_DECISION    = 12'h020;
  localparam logic [11:0] ADDR_BEST_ENERGY = 12'h024;
  localparam logic [11:0] ADDR_NOISE       = 12'h028;
  localparam logic [11:0] ADDR_ROOT        = 12'h040;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h080;
  localparam logic [11:0] ADDR_ENERGY      = 12'h100;

  // Register fields and reset values
  localparam logic [31:0] MASK_CONFIG     = 32'h01FF_0F01;
  localparam logic [31:0] MASK_FREQ       = 32'h03FF_03FF;
  localparam logic [31:0] MASK_IRQ        = 32'h0000_0007;
  localparam logic [31:0] MASK_ROOT       = 32'h0000_00FF;
  localparam logic [31:0] MASK_THRESHOLD  = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE        = 32'h5755_0100;
  localparam logic [31:0] CONFIG_RESET    = 32'h0000_0F01;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_FFFF;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;
  localparam logic [31:0] STATUS_ALIGNED    = 32'h4;

  localparam logic [31:0] IRQ_DECISION     = 32'h1;
  localparam logic [31:0] IRQ_WINDOW_END   = 32'h2;
  localparam logic [31:0] IRQ_STREAM_ERROR = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] CONTINUE = 2'd0;
  localparam logic [1:0] DETECTED = 2'd1;
  localparam logic [1:0] ABSENT   = 2'd2;
  localparam logic [1:0] ERROR    = 2'd3;

  // Domain reset timing at the ports, in edges of the domain's clock
  localparam int RESET_ASSERT_EDGES  = 2;
  localparam int RESET_RELEASE_EDGES = 4;

  localparam int SYMBOLS   = 11;
  localparam int RE_DEPTH  = 8192;
  localparam int DEC_DEPTH = 64;

  // RE source pacing
  localparam int SOURCE_STEADY = 0;
  localparam int SOURCE_PACED  = 1;

  // AXI response ready behaviour
  localparam int READY_HIGH   = 0;
  localparam int READY_SLOW   = 1;
  localparam int READY_RANDOM = 2;

  // AXI write channel order
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  // Plans for a read that meets a write
  localparam int MEET_TOGETHER    = 0;
  localparam int MEET_AW_EARLY    = 1;
  localparam int MEET_W_EARLY     = 2;
  localparam int MEET_READ_AFTER  = 3;
  localparam int MEET_READ_BEFORE = 4;

  // Reset domains
  localparam int CORE = 1;
  localparam int AXI  = 2;

  // Actions taken after a decision
  localparam int HOOK_NONE             = 0;
  localparam int HOOK_STOP             = 1;
  localparam int HOOK_START_WHILE_BUSY = 2;
  localparam int HOOK_CORE_RESET       = 3;
  localparam int HOOK_AXI_RESET        = 4;
  localparam int HOOK_AXI_RESET_SPAN   = 5;
  localparam int HOOK_BOTH_RESET       = 6;

  // Ports
  logic        clk_core;
  logic        clk_axi;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        re_valid;
  logic        re_ready;
  logic [31:0] re_data;
  logic        re_symbol_last;
  logic        re_subframe_last;
  logic        dec_valid;
  logic [1:0]  dec_status;
  logic [2:0]  dec_group;
  logic [1:0]  dec_offset;
  logic        irq;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  wus_top dut (.*);

  // Run state
  string       test_name;
  string       run_scope;
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         drive_ns;
  longint      core_cycle;
  longint      watchdog_cycles;
  bit          failed;
  bit          monitors_on;
  logic [31:0] random_state;
  int          lanes;
  int          slots;

  // Summary counters
  int     cases_played;
  int     decisions_checked;
  int     energies_checked;
  int     registers_checked;
  int     resets_applied;
  int     axi_reads;
  int     axi_writes;
  int     latency_checked;
  int     meetings_checked;
  int     adjacent_planned;
  int     adjacent_checked;
  longint outside_ready_checked;
  longint decision_cycles_max;
  longint symbol_cycles_max;

  // Case under test
  string       case_name;
  logic [32:0] case_cfg [32];
  logic [34:0] case_re [RE_DEPTH];
  logic [32:0] case_dec [DEC_DEPTH * 3];
  logic [32:0] case_energy [32];
  int          case_start_at;
  int          case_re_count;
  int          case_dec_count;
  int          case_last;
  int          case_planted;
  int          case_open_at;
  int          case_res_per_symbol;

  // Expected decisions, which a hook may edit
  logic [31:0] expected_decision [DEC_DEPTH];
  logic [31:0] expected_best [DEC_DEPTH];
  logic [31:0] expected_noise [DEC_DEPTH];
  int          expected_count;
  bit          check_energy;

  // RE source
  int     source_policy;
  int     gap_left;
  int     next_index;
  bit     source_stop;
  bit     source_running;
  bit     final_seen;
  bit     abandon_case;
  bit     ended_subframe;
  longint last_accept_cycle;
  longint symbol_last_cycle [$];
  longint subframe_last_cycle [$];
  int     hold_before;
  int     hold_cycles;
  bit     error_after_hold;
  longint error_gap;
  bit     trailing_subframe;

  // Decisions seen at the ports
  longint     decision_cycle_queue [$];
  logic [6:0] decision_port_queue [$];
  logic [6:0] decision_held;
  bit         decision_holds;

  // Case server requests
  int    case_request_count;
  int    case_done_count;
  string case_request_name;
  int    case_request_policy;
  bit    case_request_prepare;
  bit    case_request_window;
  bit    case_request_started;

  // Hooks
  int hook_kind;
  int hook_after;
  int irq_lost_decision;
  int overtaken_decision;
  bit irq_checks;

  // AXI master
  bit          axi_busy;
  int          axi_request_count;
  int          axi_done_count;
  bit          axi_request_write;
  logic [11:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0]  axi_request_strobe;
  logic [31:0] axi_result_data;
  logic [1:0]  axi_result_resp;
  int          ready_policy;
  int          write_order;
  bit          rotate_policies;
  longint      last_ar_cycle;
  longint      last_write_accept_cycle;
  longint      last_b_cycle;
  logic [31:0] irq_enable_shadow;
  longint      irq_quiet_from;

  // AXI channel monitor
  longint      ar_count;
  longint      r_count;
  longint      aw_count;
  longint      w_count;
  longint      b_count;
  bit          held_rvalid;
  bit          held_bvalid;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  logic [1:0]  held_bresp;

  // Reset windows
  bit     axi_reset_zone;
  bit     core_reset_in_force;
  bit     axi_reset_in_force;
  longint core_release_cycle;
  longint core_reset_first_edge;
  longint core_reset_last_edge;

  // Window as seen at the ports
  bit     window_opened;
  bit     window_untracked;
  longint window_closed_cycle;

  // Reporting

  function automatic void progress(input string text);
    if (!failed) $display("[%0s] %0s", test_name, text);
  endfunction

  function automatic void print_summary();
    $display("SUMMARY %0s (%0s): %0d cases, %0d decisions, %0d energies, %0d register checks, %0d resets, %0d decision latencies, %0d re_ready cycles outside a window, %0d AXI reads, %0d AXI writes, %0d R beats, %0d B beats",
             test_name, run_scope, cases_played, decisions_checked, energies_checked, registers_checked, resets_applied,
             latency_checked, outside_ready_checked, axi_reads, axi_writes, r_count, b_count);
  endfunction

  function automatic void fail(input string text);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %0s: %0s (case %0s, core cycle %0d, time %0t)", test_name, text, case_name, core_cycle, $time);
    print_summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Random numbers from a fixed seed, so that every simulator sees the same traffic

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int bound);
    logic [31:0] value;
    value = random_word() % bound;
    return int'(value);
  endfunction

  // Clocks

  task automatic run_clocks();
    clk_core = 1'b0;
    clk_axi  = 1'b0;
    forever begin
      #(low_ns);
      core_cycle = core_cycle + 1;
      clk_core = 1'b1;
      clk_axi  = core_cycle[0];
      #(high_ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Move to the drive point after the next AXI edge
  task automatic axi_drive_point();
    @(posedge clk_axi);
    #(drive_ns);
  endtask

  task automatic core_drive_point();
    @(posedge clk_core);
    #(drive_ns);
  endtask

  // Monitors

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (dec_valid) begin
        decision_cycle_queue.push_back(core_cycle);
        decision_port_queue.push_back({dec_status, dec_group, dec_offset});
        decision_held = {dec_status, dec_group, dec_offset};
        decision_holds = 1;
      end else if (decision_holds && {dec_status, dec_group, dec_offset} !== decision_held) begin
        fail($sformatf("dec_status, dec_group and dec_offset changed from %0d, %0d, %0d to %0d, %0d, %0d between decisions",
                       decision_held[6:5], decision_held[4:2], decision_held[1:0], dec_status, dec_group, dec_offset));
      end
      if (irq && irq_enable_shadow == 0 && core_cycle >= irq_quiet_from)
        fail("irq high while IRQ_ENABLE is 0");

      // Hold re_ready high outside an open window. The edge that shows the closing dec_valid still shows
      // the ready flip-flop loaded before the decision, so the window closes only after it.
      if (!window_opened && !window_untracked
          && !(core_cycle >= core_reset_first_edge && core_cycle <= core_reset_last_edge)) begin
        outside_ready_checked++;
        if (!re_ready) fail($sformatf("re_ready low outside an open window (last closed at core cycle %0d)", window_closed_cycle));
      end
      if (dec_valid && dec_status != CONTINUE) begin
        window_opened = 0;
        window_closed_cycle = core_cycle;
      end

      if (core_cycle > watchdog_cycles)
        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    end
  end

  always @(posedge clk_axi) begin
    if (monitors_on) begin
      if (!axi_reset_zone) begin
        if (held_rvalid && !axi_rvalid)
          fail("axi_rvalid fell before its handshake");
        if (held_rvalid && (axi_rdata !== held_rdata || axi_rresp !== held_rresp))
          fail($sformatf("R beat changed while waiting: %h/%0d became %h/%0d", held_rdata, held_rresp, axi_rdata, axi_rresp));
        if (held_bvalid && !axi_bvalid)
          fail("axi_bvalid fell before its handshake");
        if (held_bvalid && axi_bresp !== held_bresp)
          fail($sformatf("B response changed while waiting: %0d became %0d", held_bresp, axi_bresp));
        if (axi_rvalid && r_count >= ar_count)
          fail("R beat with no read outstanding");
        if (axi_bvalid && (b_count >= aw_count || b_count >= w_count))
          fail("B beat with no write outstanding");
      end
      if (axi_arvalid && axi_arready) ar_count++;
      if (axi_rvalid && axi_rready) r_count++;
      if (axi_awvalid && axi_awready) aw_count++;
      if (axi_wvalid && axi_wready) w_count++;
      if (axi_bvalid && axi_bready) b_count++;
      if (!axi_reset_zone && (ar_count > r_count + 1 || aw_count > b_count + 1 || w_count > b_count + 1))
        fail("a second transfer was accepted while one was outstanding");
      held_rvalid = axi_rvalid && !axi_rready;
      held_rdata  = axi_rdata;
      held_rresp  = axi_rresp;
      held_bvalid = axi_bvalid && !axi_bready;
      held_bresp  = axi_bresp;
    end
  end

  // Drop the responses that an AXI reset takes away
  function automatic void forget_outstanding();
    ar_count = r_count;
    aw_count = b_count;
    w_count  = b_count;
    held_rvalid = 0;
    held_bvalid = 0;
  endfunction

  // AXI master

  function automatic logic response_ready(input int waited);
    case (ready_policy)
      READY_HIGH: return 1'b1;
      READY_SLOW: return waited >= 12;
      default:    return random_word() >> 31;
    endcase
  endfunction

  function automatic void choose_policies();
    ready_policy = random_below(3);
    write_order  = random_below(3);
  endfunction

  function automatic void idle_axi();
    axi_awvalid = 1'b0;
    axi_awaddr  = random_word();
    axi_awprot  = random_word();
    axi_wvalid  = 1'b0;
    axi_wdata   = random_word();
    axi_wstrb   = random_word();
    axi_arvalid = 1'b0;
    axi_araddr  = random_word();
    axi_arprot  = random_word();
    axi_bready  = ready_policy == READY_HIGH;
    axi_rready  = ready_policy == READY_HIGH;
  endfunction

  // Take the ports for a transfer driven by hand
  task automatic axi_acquire();
    axi_claim();
    if (rotate_policies) choose_policies();
    axi_drive_point();
    idle_axi();
  endtask

  task automatic axi_release();
    idle_axi();
    axi_busy = 0;
  endtask

  // Serve one read; the server process alone runs this
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    int cycles;

    // Address phase
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    cycles = 0;
    forever begin
      @(posedge clk_axi);
      if (axi_arready) break;
      cycles++;
      if (cycles > 100) fail($sformatf("read of 0x%03h: axi_arready never came", address));
    end
    last_ar_cycle = core_cycle;
    #(drive_ns);
    axi_arvalid = 1'b0;
    axi_araddr  = random_word();

    // Data phase
    waited = 0;
    cycles = 0;
    forever begin
      axi_rready = response_ready(waited);
      @(posedge clk_axi);
      if (axi_rvalid && axi_rready) break;
      if (axi_rvalid) waited++;
      cycles++;
      if (cycles > 200) fail($sformatf("read of 0x%03h: no R beat", address));
      #(drive_ns);
    end
    data = axi_rdata;
    resp = axi_rresp;
    #(drive_ns);
    axi_reads++;
  endtask

  // Follow IRQ_ENABLE for the irq monitor. irq may follow a new enable from the write's acceptance on,
  // before its response, and may fall until a few cycles after the response of a write of 0.
  function automatic void track_irq_enable(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                           input bit at_response);
    if (address[11:2] != ADDR_IRQ_ENABLE[11:2] || !strobe[0]) return;
    if (!at_response && (data & MASK_IRQ) != 0) irq_enable_shadow = data & MASK_IRQ;
    if (at_response) begin
      irq_enable_shadow = data & MASK_IRQ;
      if (irq_enable_shadow == 0) irq_quiet_from = core_cycle + 4;
    end
  endfunction

  // Serve one write; the server process alone runs this
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp);
    int aw_at;
    int w_at;
    int cycle;
    int waited;
    bit aw_done;
    bit w_done;

    // Address and data, in the chosen order
    aw_at = 0;
    w_at  = 0;
    if (write_order == ORDER_AW_FIRST) w_at = 1 + random_below(3);
    if (write_order == ORDER_W_FIRST) aw_at = 1 + random_below(3);
    aw_done = 0;
    w_done  = 0;
    cycle   = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle >= aw_at) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
      end
      if (!w_done && cycle >= w_at) begin
        axi_wvalid = 1'b1;
        axi_wdata  = data;
        axi_wstrb  = strobe;
      end
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready) aw_done = 1;
      if (axi_wvalid && axi_wready) w_done = 1;
      if (aw_done && w_done) begin
        last_write_accept_cycle = core_cycle;
        track_irq_enable(address, data, strobe, 0);
      end
      #(drive_ns);
      if (aw_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = random_word();
      end
      if (w_done) begin
        axi_wvalid = 1'b0;
        axi_wdata  = random_word();
      end
      cycle++;
      if (cycle > 100) fail($sformatf("write of 0x%03h: address or data never accepted", address));
    end

    // Response
    waited = 0;
    cycle  = 0;
    forever begin
      axi_bready = response_ready(waited);
      @(posedge clk_axi);
      if (axi_bvalid && axi_bready) break;
      if (axi_bvalid) waited++;
      cycle++;
      if (cycle > 200) fail($sformatf("write of 0x%03h: no B response", address));
      #(drive_ns);
    end
    resp = axi_bresp;
    last_b_cycle = core_cycle;
    track_irq_enable(address, data, strobe, 1);
    #(drive_ns);
    axi_writes++;
  endtask

  // Run the transfers that the wrappers below post, so that their code exists once
  task automatic serve_axi();
    logic [31:0] data;
    logic [1:0] resp;
    forever begin
      wait (axi_request_count != axi_done_count);
      if (rotate_policies) choose_policies();
      axi_drive_point();
      idle_axi();
      if (axi_request_write) serve_write(axi_request_address, axi_request_data, axi_request_strobe, resp);
      else serve_read(axi_request_address, data, resp);
      idle_axi();
      axi_result_data = data;
      axi_result_resp = resp;
      axi_done_count = axi_request_count;
    end
  endtask

  task automatic axi_claim();
    while (axi_busy) @(posedge clk_axi);
    axi_busy = 1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_claim();
    axi_request_write = 0;
    axi_request_address = address;
    axi_request_count++;
    wait (axi_done_count == axi_request_count);
    data = axi_result_data;
    resp = axi_result_resp;
    axi_busy = 0;
  endtask

  task automatic axi_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] resp);
    axi_claim();
    axi_request_write = 1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_count++;
    wait (axi_done_count == axi_request_count);
    resp = axi_result_resp;
    axi_busy = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write_strobe(address, data, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, resp));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== OKAY) fail($sformatf("read of 0x%03h answered %0d", address, resp));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    registers_checked++;
    if (data !== value) fail($sformatf("%0s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_read_response(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_resp,
                                      input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    registers_checked++;
    if (resp !== expected_resp || data !== value)
      fail($sformatf("%0s: 0x%03h reads 0x%08h with response %0d, expected 0x%08h with %0d",
                     what, address, data, resp, value, expected_resp));
  endtask

  // Check irq on the fourth core edge after the last B response, then for a while longer
  task automatic expect_irq_after_write(input logic level, input string what);
    wait_until_cycle(last_b_cycle + 4);
    repeat (12) begin
      if (irq !== level) fail($sformatf("%0s: irq is %b three core cycles after the B response, expected %b", what, irq, level));
      @(posedge clk_core);
    end
  endtask

  // Case files

  task automatic load_case(input string name);
    string path;
    int handle;
    case_name = name;

    // Mark every word unread
    for (int i = 0; i < 32; i++) case_cfg[i] = {1'b1, 32'h0};
    for (int i = 0; i < 32; i++) case_energy[i] = {1'b1, 32'h0};
    for (int i = 0; i < DEC_DEPTH * 3; i++) case_dec[i] = {1'b1, 32'h0};
    for (int i = 0; i < RE_DEPTH; i++) case_re[i] = {1'b1, 34'h0};

    // Read the four files
    path = {"tests/cases/", name, ".cfg.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
    $readmemh(path, case_cfg);
    path = {"tests/cases/", name, ".re.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
    $readmemh(path, case_re);
    path = {"tests/cases/", name, ".dec.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
    $readmemh(path, case_dec);
    path = {"tests/cases/", name, ".energy.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    $fclose(handle);
    $readmemh(path, case_energy);

    // Check the files against their own counts
    for (int i = 0; i < 32; i++) begin
      if (case_cfg[i][32]) fail($sformatf("case file %0s.cfg.hex: word %0d missing", name, i));
      if (case_energy[i][32]) fail($sformatf("case file %0s.energy.hex: word %0d missing", name, i));
    end
    case_start_at  = case_cfg[26][31:0];
    case_re_count  = case_cfg[27][31:0];
    case_dec_count = case_cfg[28][31:0];
    case_last      = case_cfg[29][31:0];
    case_planted   = case_cfg[30][31:0];
    case_open_at   = case_cfg[31][31:0];
    case_res_per_symbol = case_cfg[0][0] ? 24 : 12;
    if (case_re_count < 1 || case_re_count >= RE_DEPTH)
      fail($sformatf("case file %0s.cfg.hex: %0d REs", name, case_re_count));
    if (case_re[case_re_count - 1][34] || !case_re[case_re_count][34])
      fail($sformatf("case file %0s.re.hex: does not hold %0d REs", name, case_re_count));
    if (case_dec_count < 1 || case_dec_count >= DEC_DEPTH)
      fail($sformatf("case file %0s.cfg.hex: %0d decisions", name, case_dec_count));
    if (case_dec[case_dec_count * 3 - 1][32] || !case_dec[case_dec_count * 3][32])
      fail($sformatf("case file %0s.dec.hex: does not hold %0d decisions", name, case_dec_count));
    if (case_start_at < 1 || case_open_at < case_start_at || case_last >= case_re_count || case_open_at >= case_re_count)
      fail($sformatf("case file %0s.cfg.hex: START_AT %0d, OPEN_AT %0d, LAST %0d", name, case_start_at, case_open_at, case_last));
    if (!case_re[case_open_at - 1][33])
      fail($sformatf("case file %0s: RE %0d before OPEN_AT does not end a subframe", name, case_open_at - 1));

    // Take the expected decisions
    expected_count = case_dec_count;
    for (int i = 0; i < case_dec_count; i++) begin
      expected_decision[i] = case_dec[3 * i][31:0];
      expected_best[i]     = case_dec[3 * i + 1][31:0];
      expected_noise[i]    = case_dec[3 * i + 2][31:0];
    end
    if (expected_decision[expected_count - 1][1:0] == CONTINUE)
      fail($sformatf("case file %0s.dec.hex: the last decision leaves the window open", name));
    check_energy = 1;
  endtask

  // RE source

  function automatic void idle_re();
    re_valid         = 1'b0;
    re_data          = random_word();
    re_symbol_last   = random_word() >> 31;
    re_subframe_last = random_word() >> 31;
  endfunction

  function automatic bit source_offers();
    if (source_policy == SOURCE_STEADY) return 1;
    if (gap_left > 0) begin
      gap_left--;
      return 0;
    end
    if (random_below(80) == 0) begin
      gap_left = 1 + random_below(600);
      return 0;
    end
    return random_below(8) < 5;
  endfunction

  function automatic void accept_re(input int index);
    logic [34:0] word;
    word = case_re[index];
    last_accept_cycle = core_cycle;
    ended_subframe = word[33];
    if (index >= case_open_at) begin
      if (word[32]) symbol_last_cycle.push_back(core_cycle);
      if (word[33]) subframe_last_cycle.push_back(core_cycle);
    end
    next_index = index + 1;
  endfunction

  // Offer the case's REs up to index last; past it, only until the final decision is seen and a subframe ends
  task automatic offer_stream(input int last, input bit to_final);
    forever begin
      if (next_index >= case_re_count || source_stop) break;
      if (next_index > last && (!to_final || (final_seen && ended_subframe))) break;
      if (next_index == hold_before) begin
        hold_before = -1;
        offer_after_hold();
        continue;
      end
      if (source_offers()) begin
        re_valid         = 1'b1;
        re_data          = case_re[next_index][31:0];
        re_symbol_last   = case_re[next_index][32];
        re_subframe_last = case_re[next_index][33];
        if (next_index == case_open_at) window_opened = 1;
      end else begin
        idle_re();
      end
      @(posedge clk_core);
      if (re_valid && re_ready) accept_re(next_index);
      #(drive_ns);
    end
    idle_re();
  endtask

  // Hold the source back, offer the next RE, then break the framing in the very next cycle.
  // The RE after the hold ends a subframe, so the error record follows its subframe's record.
  task automatic offer_after_hold();
    longint accepted_at;
    longint error_at;
    idle_re();
    repeat (hold_cycles) @(posedge clk_core);
    #(drive_ns);
    offer_single(case_re[next_index][31:0], case_re[next_index][32], case_re[next_index][33], accepted_at);
    accept_re(next_index);
    if (!error_after_hold) return;
    offer_single(random_word(), 1'b1, 1'b0, error_at);
    error_gap = error_at - accepted_at;
    if (error_gap != 1)
      fail($sformatf("RE after a subframe's last RE accepted %0d cycles later with a symbol bank free", error_gap));
  endtask

  // Offer one subframe of framed filler REs without a gap; no window is open, so the intake discards them
  task automatic offer_trailing_subframe();
    int size;
    size = case_res_per_symbol;
    for (int m = 0; m < size * SYMBOLS; m++) begin
      re_valid         = 1'b1;
      re_data          = random_word();
      re_symbol_last   = m % size == size - 1;
      re_subframe_last = m == size * SYMBOLS - 1;
      forever begin
        @(posedge clk_core);
        if (re_ready) break;
      end
      last_accept_cycle = core_cycle;
      #(drive_ns);
    end
    idle_re();
  endtask

  // Offer one RE that is not from a case, and return once it is accepted
  task automatic offer_single(input logic [31:0] data, input logic symbol_last, input logic subframe_last,
                              output longint accepted_at);
    int cycles;
    re_valid         = 1'b1;
    re_data          = data;
    re_symbol_last   = symbol_last;
    re_subframe_last = subframe_last;
    cycles = 0;
    forever begin
      @(posedge clk_core);
      if (re_ready) break;
      cycles++;
      if (cycles > 2000) fail("an RE outside any window was never accepted");
    end
    accepted_at = core_cycle;
    #(drive_ns);
    idle_re();
  endtask

  // Align the intake, then break the framing with a symbol end at k = 0
  task automatic make_framing_error(output longint error_at);
    longint accepted_at;
    core_drive_point();
    offer_single(random_word(), 1'b1, 1'b1, accepted_at);
    offer_single(random_word(), 1'b1, 1'b0, error_at);
  endtask

  // Case playback

  task automatic setup_case();
    write_register(ADDR_CONFIG, case_cfg[0][31:0]);
    write_register(ADDR_FREQ, case_cfg[1][31:0]);
    for (int g = 0; g < 8; g++) write_register(ADDR_ROOT + 12'(4 * g), case_cfg[2 + g][31:0]);
    for (int i = 0; i < 16; i++) write_register(ADDR_THRESHOLD + 12'(4 * i), case_cfg[10 + i][31:0]);
  endtask

  // Load and configure a case and offer its REs before START_AT
  task automatic prepare_case(input string name, input int policy);
    load_case(name);
    setup_case();
    source_policy = policy;
    gap_left = 0;
    next_index = 0;
    source_stop = 0;
    final_seen = 0;
    abandon_case = 0;
    ended_subframe = 0;
    symbol_last_cycle.delete();
    subframe_last_cycle.delete();
    core_drive_point();
    offer_stream(case_start_at - 1, 0);
  endtask

  // Write START and wait for STATUS.BUSY
  task automatic start_window();
    logic [31:0] status;
    longint accepted_at;
    write_register(ADDR_IRQ_STATUS, MASK_IRQ);
    write_register(ADDR_CTRL, CTRL_START);
    accepted_at = last_write_accept_cycle;
    for (int tries = 0; ; tries++) begin
      read_register(ADDR_STATUS, status);
      if (status & STATUS_BUSY) break;
      if (last_ar_cycle >= accepted_at + 6)
        fail($sformatf("STATUS.BUSY still 0 in a read %0d core cycles after the START write", last_ar_cycle - accepted_at));
    end
    if (!(status & STATUS_ALIGNED))
      fail($sformatf("STATUS.ALIGNED is 0 at START after the preamble (STATUS 0x%08h)", status));
  endtask

  task automatic await_decision(input int index, output longint at, output logic [6:0] ports);
    longint since;
    since = core_cycle;
    while (decision_cycle_queue.size() == 0) begin
      @(posedge clk_core);
      if (!source_running && core_cycle > since + 20000 && core_cycle > last_accept_cycle + 20000)
        fail($sformatf("decision %0d never came", index));
    end
    at = decision_cycle_queue.pop_front();
    ports = decision_port_queue.pop_front();
  endtask

  // Read the decision registers once IRQ_STATUS shows the decision
  task automatic read_decision(input int index);
    logic [31:0] word;
    logic [31:0] want;
    logic [31:0] flags;
    word = expected_decision[index];
    want = IRQ_DECISION;
    if (word[1:0] != CONTINUE) want |= IRQ_WINDOW_END;
    if (word[1:0] == ERROR) want |= IRQ_STREAM_ERROR;
    flags = 0;
    for (int tries = 0; (flags & want) != want; tries++) begin
      if (tries > 40) fail($sformatf("decision %0d: IRQ_STATUS reads 0x%08h, expected bits 0x%08h", index, flags, want));
      read_register(ADDR_IRQ_STATUS, flags);
    end
    if (word[1:0] == CONTINUE && (flags & IRQ_WINDOW_END))
      fail($sformatf("decision %0d: IRQ_STATUS.WINDOW_END set by a continue decision", index));
    if (irq_checks) check_irq_level(flags, $sformatf("decision %0d", index));
    check_decision_registers(index);
    if (irq_checks && index == expected_count - 1) check_enable_masking(want);
    write_register(ADDR_IRQ_STATUS, want);
    if (irq_checks) expect_irq_after_write(|(flags & ~want & irq_enable_shadow), $sformatf("decision %0d flags cleared", index));
  endtask

  task automatic check_decision_registers(input int index);
    logic [31:0] data;
    read_register(ADDR_DECISION, data);
    if (data !== expected_decision[index])
      fail($sformatf("decision %0d: DECISION reads 0x%08h, expected 0x%08h", index, data, expected_decision[index]));
    read_register(ADDR_BEST_ENERGY, data);
    if (data !== expected_best[index])
      fail($sformatf("decision %0d: BEST_ENERGY reads 0x%08h, expected 0x%08h", index, data, expected_best[index]));
    read_register(ADDR_NOISE, data);
    if (data !== expected_noise[index])
      fail($sformatf("decision %0d: NOISE reads 0x%08h, expected 0x%08h", index, data, expected_noise[index]));
    registers_checked += 3;
  endtask

  // irq follows a hardware-set flag within a few cycles; the interface gives no bound, so allow eight
  task automatic check_irq_level(input logic [31:0] flags, input string what);
    logic level;
    level = |(flags & irq_enable_shadow);
    for (int i = 0; irq !== level; i++) begin
      if (i >= 8) fail($sformatf("%0s: irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", what, irq, flags, irq_enable_shadow));
      @(posedge clk_core);
    end
  endtask

  // Walk IRQ_ENABLE over the flags of the final decision
  task automatic check_enable_masking(input logic [31:0] flags);
    logic [31:0] saved;
    logic [31:0] masks [6] = '{32'h0, 32'h1, 32'h2, 32'h4, 32'h3, 32'h7};
    saved = irq_enable_shadow;
    foreach (masks[i]) begin
      write_register(ADDR_IRQ_ENABLE, masks[i]);
      expect_irq_after_write(|(flags & masks[i]), $sformatf("IRQ_ENABLE 0x%0h with IRQ_STATUS 0x%0h", masks[i], flags));
    end
    write_register(ADDR_IRQ_ENABLE, saved);
    expect_irq_after_write(|(flags & saved), "IRQ_ENABLE restored");
  endtask

  task automatic check_decisions();
    longint at;
    logic [6:0] ports;
    logic [31:0] word;
    longint latency;
    int count;
    for (int i = 0; i < expected_count; i++) begin
      await_decision(i, at, ports);
      word = expected_decision[i];

      // Compare the ports
      if (ports !== {word[1:0], word[6:4], word[9:8]})
        fail($sformatf("decision %0d: dec_status %0d, dec_group %0d, dec_offset %0d; expected %0d, %0d, %0d",
                       i, ports[6:5], ports[4:2], ports[1:0], word[1:0], word[6:4], word[9:8]));
      if (i == expected_count - 1) final_seen = 1;

      // Measure the latency from the subframe's last RE
      count = word[20:16];
      if (word[1:0] != ERROR) begin
        if (count < 1 || count > subframe_last_cycle.size())
          fail($sformatf("decision %0d at c = %0d came before the subframe's last RE was accepted", i, count));
        latency = at - 1 - subframe_last_cycle[count - 1];
        if (latency > decision_cycles_max) decision_cycles_max = latency;
        if (latency > slots * case_res_per_symbol + 128)
          fail($sformatf("decision %0d: dec_valid %0d cycles after the subframe's last RE, limit %0d",
                         i, latency, slots * case_res_per_symbol + 128));
        latency_checked++;
      end

      // Compare the registers. An overtaken decision's registers already hold the next one.
      if (i == irq_lost_decision) read_lost_decision(i);
      else if (i != overtaken_decision) read_decision(i);
      decisions_checked++;

      if (i == hook_after) run_hook(i);
      if (abandon_case) break;
    end
  endtask

  // A decision made during an AXI reset keeps its registers and loses its flags
  task automatic read_lost_decision(input int index);
    logic [31:0] flags;
    read_register(ADDR_IRQ_STATUS, flags);
    if (flags & (IRQ_DECISION | IRQ_WINDOW_END))
      fail($sformatf("decision %0d during the AXI reset left IRQ_STATUS 0x%08h", index, flags));
    check_decision_registers(index);
  endtask

  task automatic check_energies();
    logic [31:0] data;
    for (int h = 0; h < 32; h++) begin
      read_register(ADDR_ENERGY + 12'(4 * h), data);
      if (data !== case_energy[h][31:0])
        fail($sformatf("ENERGY[%0d] reads 0x%08h, expected 0x%08h", h, data, case_energy[h][31:0]));
      energies_checked++;
    end
  endtask

  // Play the window, then check that it closed and stays quiet
  task automatic play_window(input bit skip_start);
    logic [31:0] status;
    if (!skip_start) start_window();
    fork
      begin
        source_running = 1;
        offer_stream(case_last, 1);
        if (trailing_subframe && !abandon_case) offer_trailing_subframe();
        source_running = 0;
      end
      check_decisions();
    join
    if (abandon_case) return;
    if (check_energy) check_energies();
    wait_until_cycle(last_accept_cycle + slots * case_res_per_symbol + 160);
    if (decision_cycle_queue.size() != 0)
      fail($sformatf("a decision came after the window closed (status %0d)", decision_port_queue[0][6:5]));
    read_register(ADDR_STATUS, status);
    if (status & STATUS_BUSY) fail("STATUS.BUSY still 1 after the closing decision");
    cases_played++;
    progress($sformatf("case %0s: %0d decisions match%0s, REs 0 to %0d offered", case_name, expected_count,
                       check_energy ? " with energies" : "", next_index - 1));
  endtask

  // Run the case steps that the wrappers below post, so that their code exists once
  task automatic serve_cases();
    forever begin
      wait (case_request_count != case_done_count);
      if (case_request_prepare) prepare_case(case_request_name, case_request_policy);
      if (case_request_window) play_window(case_request_started);
      case_done_count = case_request_count;
    end
  endtask

  task automatic case_request(input string name, input int policy, input bit prepare, input bit window, input bit started);
    case_request_name = name;
    case_request_policy = policy;
    case_request_prepare = prepare;
    case_request_window = window;
    case_request_started = started;
    case_request_count++;
    wait (case_done_count == case_request_count);
  endtask

  task automatic play_case(input string name, input int policy);
    case_request(name, policy, 1, 1, 0);
  endtask

  task automatic begin_case(input string name, input int policy);
    case_request(name, policy, 1, 0, 0);
  endtask

  task automatic run_window(input bit started);
    case_request(case_name, source_policy, 0, 1, started);
  endtask

  function automatic void clear_hooks();
    hook_kind = HOOK_NONE;
    hook_after = -1;
    irq_lost_decision = -1;
    overtaken_decision = -1;
  endfunction

  function automatic void flush_decisions();
    decision_cycle_queue.delete();
    decision_port_queue.delete();
  endfunction

  // Resets

  // Follow one core reset: outputs quiet from two edges after the port falls, an RE taken in the first cycle after
  task automatic watch_core_reset();
    int after_fall;
    int after_rise;
    after_fall = 0;
    after_rise = 0;

    // The interface leaves the decision fields open after a core reset
    decision_holds = 0;
    while (after_rise <= RESET_RELEASE_EDGES) begin
      @(posedge clk_core);
      after_fall++;
      if (rst_core_n) after_rise++;

      // Mark the edges of the domain reset, which the re_ready check skips
      if (after_fall == 1) begin
        core_reset_first_edge = core_cycle + RESET_ASSERT_EDGES;
        core_reset_last_edge = watchdog_cycles;
      end
      if (after_rise == 1) core_reset_last_edge = core_cycle + RESET_RELEASE_EDGES - 1;

      // Close any window at the core reset
      if (after_fall == RESET_ASSERT_EDGES + 1) begin
        window_opened = 0;
        window_untracked = 0;
      end

      if (after_fall == RESET_ASSERT_EDGES) core_reset_in_force = 1;
      if (after_fall > RESET_ASSERT_EDGES && after_rise <= RESET_RELEASE_EDGES) begin
        if (re_ready)
          fail($sformatf("re_ready high at core edge %0d after rst_core_n fell and %0d after it rose", after_fall, after_rise));
        if (dec_valid) fail("dec_valid high while the core reset is asserted");
      end
      if (after_rise == RESET_RELEASE_EDGES) begin
        core_reset_in_force = 0;
        core_release_cycle = core_cycle;
      end
      if (after_rise == RESET_RELEASE_EDGES + 1 && re_valid && !re_ready)
        fail("re_ready low in the first cycle after the core reset");
    end
  endtask

  // Follow one AXI reset: every ready and valid low, irq low, requests taken in the first cycle after
  task automatic watch_axi_reset();
    int after_fall;
    int after_rise;
    after_fall = 0;
    after_rise = 0;
    axi_reset_zone = 1;
    while (after_rise <= RESET_RELEASE_EDGES) begin
      @(posedge clk_axi);
      after_fall++;
      if (rst_axi_n) after_rise++;
      if (after_fall == RESET_ASSERT_EDGES) axi_reset_in_force = 1;
      if (after_fall == RESET_ASSERT_EDGES + 1) begin
        forget_outstanding();
        irq_enable_shadow = 0;
        irq_quiet_from = core_cycle;
      end
      if (after_fall > RESET_ASSERT_EDGES && after_rise <= RESET_RELEASE_EDGES) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail($sformatf("AXI outputs at AXI edge %0d after rst_axi_n fell and %0d after it rose: awready %b wready %b arready %b bvalid %b rvalid %b",
                         after_fall, after_rise, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        if (irq) fail("irq high while the AXI reset is asserted");
      end
      if (after_rise == RESET_RELEASE_EDGES) begin
        forget_outstanding();
        axi_reset_in_force = 0;
        axi_reset_zone = 0;
      end
      if (after_rise == RESET_RELEASE_EDGES + 1) begin
        if (axi_arvalid && !axi_arready) fail("axi_arready low in the first cycle after the AXI reset");
        if (axi_awvalid && !axi_awready) fail("axi_awready low in the first cycle after the AXI reset");
        if (axi_wvalid && !axi_wready) fail("axi_wready low in the first cycle after the AXI reset");
      end
    end
  endtask

  // Pull the chosen reset ports low at a time after a core edge, for low_time
  task automatic pulse_reset(input int domains, input longint at_edge, input real delay, input real low_time);
    if (core_cycle > at_edge) fail($sformatf("reset planned at core edge %0d, already at %0d", at_edge, core_cycle));
    wait_until_cycle(at_edge);
    #(delay);
    if (domains & CORE) rst_core_n = 1'b0;
    if (domains & AXI) rst_axi_n = 1'b0;
    resets_applied++;
    fork
      begin
        #(low_time);
        if (domains & CORE) rst_core_n = 1'b1;
        if (domains & AXI) rst_axi_n = 1'b1;
      end
      if (domains & CORE) watch_core_reset();
      if (domains & AXI) watch_axi_reset();
    join
    #(drive_ns);
  endtask

  // Hold rst_axi_n low from an AXI edge until the next decision has left, and 200 core cycles more
  task automatic axi_reset_across_decision();
    wait_until_cycle(next_axi_edge(2));
    #(0.2 * period_ns);
    rst_axi_n = 1'b0;
    resets_applied++;
    fork
      begin
        wait (decision_cycle_queue.size() != 0);
        wait_core(200);
        #(0.3 * period_ns);
        rst_axi_n = 1'b1;
      end
      watch_axi_reset();
    join
    #(drive_ns);
  endtask

  // Next AXI edge that is also a core edge, at least ahead core edges from now
  function automatic longint next_axi_edge(input int ahead);
    longint edge_number;
    edge_number = core_cycle + ahead;
    if (!edge_number[0]) edge_number++;
    return edge_number;
  endfunction

  // Read DECISION in the first AXI cycle after the core reset ends
  task automatic probe_after_core_reset();
    longint wanted;
    wait (core_release_cycle != 0);
    wanted = core_release_cycle[0] ? core_release_cycle + 2 : core_release_cycle + 1;
    #(drive_ns);
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_DECISION;
    axi_rready  = 1'b1;
    @(posedge clk_axi);
    if (!axi_arready || core_cycle != wanted)
      fail($sformatf("read in the first AXI cycle after the core reset not accepted (arready %b at core edge %0d, release at %0d)",
                     axi_arready, core_cycle, core_release_cycle));
    #(drive_ns);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(posedge clk_axi);
    if (axi_rresp !== OKAY || axi_rdata !== 0)
      fail($sformatf("DECISION read right after the core reset gives 0x%08h with response %0d, expected 0 with OKAY",
                     axi_rdata, axi_rresp));
    registers_checked++;
    #(drive_ns);
    axi_reads++;
  endtask

  // Core reset with an AXI read right after it; parity 1 starts at an AXI edge, 0 between.
  // Without own_re the running case source keeps offering its REs through the reset.
  task automatic core_reset_held(input int ahead, input int parity, input real delay, input int length, input bit own_re);
    longint at_edge;
    axi_acquire();
    at_edge = core_cycle + ahead;
    if (parity >= 0 && at_edge[0] != parity[0]) at_edge++;
    axi_rready = 1'b0;
    if (own_re) begin
      re_valid         = 1'b1;
      re_data          = random_word();
      re_symbol_last   = 1'b0;
      re_subframe_last = 1'b0;
    end
    core_release_cycle = 0;
    fork
      pulse_reset(CORE, at_edge, delay, length * period_ns);
      probe_after_core_reset();
    join
    if (own_re) idle_re();
    axi_release();
    flush_decisions();
  endtask

  task automatic check_core_cleared(input string what);
    logic [31:0] status;
    expect_register(ADDR_DECISION, 0, {what, ": DECISION after the core reset"});
    expect_register(ADDR_BEST_ENERGY, 0, {what, ": BEST_ENERGY after the core reset"});
    expect_register(ADDR_NOISE, 0, {what, ": NOISE after the core reset"});
    for (int h = 0; h < 32; h++) expect_register(ADDR_ENERGY + 12'(4 * h), 0, {what, ": ENERGY after the core reset"});
    read_register(ADDR_STATUS, status);
    if (status & (STATUS_BUSY | STATUS_CORE_RESET))
      fail($sformatf("%0s: STATUS 0x%08h after the core reset", what, status));
  endtask

  task automatic check_register_defaults(input string what, input bit skip_freq);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CONFIG, CONFIG_RESET, what);
    if (!skip_freq) expect_register(ADDR_FREQ, 0, what);
    expect_register(ADDR_IRQ_STATUS, 0, what);
    expect_register(ADDR_IRQ_ENABLE, 0, what);
    for (int g = 0; g < 8; g++) expect_register(ADDR_ROOT + 12'(4 * g), 3 + 16 * g, what);
    for (int i = 0; i < 16; i++) expect_register(ADDR_THRESHOLD + 12'(4 * i), THRESHOLD_RESET, what);
  endtask

  // Leave a read and a write waiting for their responses, then hold a new read and write through an AXI reset
  task automatic axi_reset_held(input int domains, input real fraction, input logic [31:0] new_freq);
    axi_acquire();

    // Responses left waiting
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_ID;
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_FREQ;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_0155;
    axi_wstrb   = 4'hF;
    axi_rready  = 1'b0;
    axi_bready  = 1'b0;
    while (axi_arvalid || axi_awvalid || axi_wvalid) begin
      bit ar_taken;
      bit aw_taken;
      bit w_taken;
      @(posedge clk_axi);
      ar_taken = axi_arvalid && axi_arready;
      aw_taken = axi_awvalid && axi_awready;
      w_taken  = axi_wvalid && axi_wready;
      #(drive_ns);
      if (ar_taken) axi_arvalid = 1'b0;
      if (aw_taken) axi_awvalid = 1'b0;
      if (w_taken) axi_wvalid = 1'b0;
    end
    while (!(axi_rvalid && axi_bvalid)) axi_drive_point();

    // Requests held through the reset
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_CAPABILITY;
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_FREQ;
    axi_wvalid  = 1'b1;
    axi_wdata   = new_freq;
    axi_wstrb   = 4'hF;
    if (domains & CORE) begin
      re_valid         = 1'b1;
      re_data          = random_word();
      re_symbol_last   = 1'b0;
      re_subframe_last = 1'b0;
    end
    pulse_reset(domains, next_axi_edge(2), fraction * 2.0 * period_ns, 8.0 * period_ns);
    if (domains & CORE) idle_re();

    // The held requests were taken at the first edge after the reset, so only their responses come
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_rready  = 1'b1;
    axi_bready  = 1'b1;
    while (!axi_rvalid) @(posedge clk_axi);
    if (axi_rresp !== OKAY || axi_rdata !== {16'h0, 8'(32 / lanes), 8'(lanes)})
      fail($sformatf("read held through the AXI reset gives 0x%08h with response %0d, expected CAPABILITY",
                     axi_rdata, axi_rresp));
    while (!axi_bvalid) @(posedge clk_axi);
    if (axi_bresp !== OKAY) fail("write held through the AXI reset answered with an error");
    #(drive_ns);
    axi_reads++;
    axi_writes++;
    axi_release();
    flush_decisions();
    expect_register(ADDR_FREQ, new_freq, "FREQ written in the first cycle after the AXI reset");
  endtask

  // Random traffic before a reset

  task automatic random_traffic(input int cycles);
    longint finish;

    // Pause the re_ready check until the core reset that follows, since random START and STOP open windows
    // that no case file describes
    window_untracked = 1;
    finish = core_cycle + cycles;
    fork
      random_stream(finish);
      random_registers(finish);
    join
  endtask

  task automatic random_stream(input longint finish);
    int size;
    int position;
    logic [31:0] data;
    size = 12 + 12 * random_below(2);
    position = 0;
    core_drive_point();
    while (core_cycle < finish) begin
      if (random_below(4) != 0) begin
        data = random_word();
        if (random_below(8) == 0) data = {data[31] ? 16'h8000 : 16'h7FFF, data[15] ? 16'h8000 : 16'h7FFF};
        re_valid         = 1'b1;
        re_data          = data;
        re_symbol_last   = position % size == size - 1;
        re_subframe_last = position == size * SYMBOLS - 1;
        if (random_below(500) == 0) re_symbol_last = !re_symbol_last;
      end else begin
        idle_re();
      end
      @(posedge clk_core);
      if (re_valid && re_ready) begin
        position = position == size * SYMBOLS - 1 ? 0 : position + 1;
        if (position == 0 && random_below(4) == 0) size = 36 - size;
      end
      #(drive_ns);
    end
    idle_re();
  endtask

  task automatic random_registers(input longint finish);
    logic [31:0] data;
    logic [1:0] resp;
    int choice;
    while (core_cycle < finish) begin
      choice = random_below(10);
      case (choice)
        0: axi_write_strobe(ADDR_CONFIG, random_word() & 32'h0001_0301, 4'hF, resp);
        1: axi_write_strobe(ADDR_FREQ, random_word(), 4'hF, resp);
        2: axi_write_strobe(ADDR_ROOT + 12'(4 * random_below(8)), random_word(), 4'hF, resp);
        3: axi_write_strobe(ADDR_THRESHOLD + 12'(4 * random_below(16)), random_word() & 32'h00FF_3FFF, 4'hF, resp);
        4: axi_write_strobe(ADDR_CTRL, CTRL_START, 4'hF, resp);
        5: axi_write_strobe(ADDR_CTRL, random_below(6) == 0 ? CTRL_STOP : CTRL_START, 4'hF, resp);
        6: axi_write_strobe(ADDR_IRQ_STATUS, random_word(), 4'hF, resp);
        default: axi_read(12'(4 * random_below(96)), data, resp);
      endcase
      repeat (random_below(40)) @(posedge clk_axi);
    end
  endtask

  // Hooks run after a decision

  task automatic run_hook(input int index);
    logic [31:0] data;
    case (hook_kind)
      HOOK_STOP: begin
        write_register(ADDR_CTRL, CTRL_STOP);
        expected_count = index + 2;
        expected_decision[index + 1] = {expected_decision[index + 1][31:2], ABSENT};
        check_energy = 0;
        progress($sformatf("STOP written after decision %0d, expecting absent at the next one", index));
      end
      HOOK_START_WHILE_BUSY: begin
        data = case_cfg[0][31:0] ^ 32'h0155_0000;
        data[11:8] = 4'd0;
        write_register(ADDR_CONFIG, data);
        write_register(ADDR_FREQ, 32'h0123_0321);
        write_register(ADDR_THRESHOLD + 12'd4, 32'h0000_0000);
        write_register(ADDR_CTRL, CTRL_START);
        expect_register(ADDR_CONFIG, data, "CONFIG written during a window");
        progress($sformatf("new CONFIG, FREQ, THRESHOLD[1] and START written during the window after decision %0d", index));
      end
      HOOK_CORE_RESET: begin
        progress($sformatf("core reset inside the window after decision %0d, the source still offering", index));
        if (source_policy != SOURCE_STEADY) fail("the core reset inside a window needs the steady source");
        core_reset_held(100 + random_below(200), -1, 0.5 * period_ns, 4, 0);
        source_stop = 1;
        wait (!source_running);
        abandon_case = 1;
      end
      HOOK_BOTH_RESET: begin
        source_stop = 1;
        wait (!source_running);
        progress($sformatf("both resets inside the window after decision %0d", index));
        wait_core(100 + random_below(200));
        axi_reset_held(CORE | AXI, 0.45, 32'h0000_0077);
        abandon_case = 1;
      end
      HOOK_AXI_RESET: begin
        progress($sformatf("AXI reset of minimum length inside the window after decision %0d", index));
        wait_core(200 + random_below(200));
        axi_acquire();
        pulse_reset(AXI, next_axi_edge(2), 0.45 * 2.0 * period_ns, 8.0 * period_ns);
        axi_release();
        check_register_defaults("registers after an AXI reset inside a window", 0);
        if (irq) fail("irq high after the AXI reset");
        hook_after = index + 1;
        hook_kind = HOOK_AXI_RESET_SPAN;
      end
      HOOK_AXI_RESET_SPAN: begin
        progress($sformatf("AXI reset held across decision %0d", index + 1));
        axi_acquire();
        wait_core(100);
        axi_reset_across_decision();
        axi_release();
        irq_lost_decision = index + 1;
      end
      default: ;
    endcase
  endtask

  // Runs

  task automatic run_workload();
    longint interval;
    longint lowest;
    int steady;
    int window_symbols;
    progress("case ltem_workload from an always-valid source, a filler subframe right behind it");
    trailing_subframe = 1;
    play_case("ltem_workload", SOURCE_STEADY);
    trailing_subframe = 0;

    // Measure the steady-state symbol interval inside the window
    window_symbols = SYMBOLS * expected_decision[expected_count - 1][20:16];
    if (symbol_last_cycle.size() < window_symbols) fail("fewer window symbols accepted than the window holds");
    lowest = 0;
    steady = 0;
    for (int s = 3; s < window_symbols; s++) begin
      interval = symbol_last_cycle[s] - symbol_last_cycle[s - 1];
      if (interval > symbol_cycles_max) symbol_cycles_max = interval;
      if (lowest == 0 || interval < lowest) lowest = interval;
      steady++;
    end
    progress($sformatf("%0d steady-state symbol intervals, %0d to %0d core cycles", steady, lowest, symbol_cycles_max));
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    $display("FIGURE decision_cycles %0d", decision_cycles_max);
    $display("FIGURE lanes %0d", lanes);
    if (symbol_cycles_max != slots * 24 || lowest != slots * 24)
      fail($sformatf("symbol intervals %0d to %0d core cycles, expected exactly SLOTS x N = %0d", lowest, symbol_cycles_max, slots * 24));
    if (decision_cycles_max > slots * 24 + 128)
      fail($sformatf("decision_cycles %0d over SLOTS x N + 128 = %0d", decision_cycles_max, slots * 24 + 128));
  endtask

  task automatic run_paced();
    progress("case ltem_paced from a random source with gaps and dropped valids");
    play_case("ltem_paced", SOURCE_PACED);
    progress($sformatf("largest decision latency %0d core cycles", decision_cycles_max));
  endtask

  task automatic run_nbiot();
    play_case("nbiot", SOURCE_STEADY);
    progress("late START: the window must wait for the next subframe boundary");
    play_case("late_start", SOURCE_PACED);
    progress($sformatf("window of late_start opened at RE %0d, after START at RE %0d", case_open_at, case_start_at));
  endtask

  task automatic run_groups();
    string name;
    logic [31:0] word;
    for (int g = 0; g < 8; g++) begin
      for (int o = 0; o < 4; o++) begin
        name = $sformatf("group_%02d_%02d", g, o);
        play_case(name, (4 * g + o) % 5 == 4 ? SOURCE_PACED : SOURCE_STEADY);
        word = expected_decision[expected_count - 1];
        if (word[1:0] != DETECTED || word[6:4] != g || word[9:8] != o || case_planted != 4 * g + o)
          fail($sformatf("case file %0s does not expect a detection of group %0d offset %0d", name, g, o));
      end
    end
  endtask

  // Replay a case with THRESHOLD[0] one step from the edge of its first decision, on the side given,
  // and expect the outcome that the exact 48-bit comparison gives with that decision's E_max and W
  task automatic play_threshold_edge(input string name, input bit absence, input int side);
    longint scaled;
    longint noise;
    longint level;
    logic [31:0] entry;
    logic [1:0] status;
    int count;
    int duration;
    begin_case(name, SOURCE_STEADY);
    scaled = longint'(expected_best[0]) << 16;
    noise = expected_noise[0];
    if (noise == 0) fail($sformatf("case %0s: NOISE 0 at the first decision, no threshold edge", name));

    // Detection needs E_max 2^16 > T_det W, absence E_max 2^16 < T_abs W
    level = absence ? scaled / noise + side : (scaled - 1) / noise + side;
    if (level < 0 || level > 16'hFFFF) fail($sformatf("case %0s: threshold edge %0d out of range", name, level));
    entry = case_cfg[10][31:0];
    if (absence) entry[31:16] = 16'(level);
    else entry[15:0] = 16'(level);
    write_register(ADDR_THRESHOLD, entry);

    // Decide the first subframe by the rules
    count = expected_decision[0][20:16];
    duration = case_cfg[0][11:8] + 1;
    if (count != 1) fail($sformatf("case %0s: first decision at c = %0d", name, count));
    if (scaled > longint'(entry[15:0]) * noise) status = DETECTED;
    else if (count == duration || scaled < longint'(entry[31:16]) * noise) status = ABSENT;
    else status = CONTINUE;
    if (status != expected_decision[0][1:0]) begin
      if (status == CONTINUE) fail($sformatf("case %0s: threshold edge leaves the window open", name));
      expected_decision[0][1:0] = status;
      expected_count = 1;
      for (int h = 0; h < 32; h++) case_energy[h] = 0;
    end
    progress($sformatf("case %0s with %0s 0x%04h, %0s the edge for E_max 0x%08h and W 0x%08h: %0s at c = 1",
                       name, absence ? "T_abs" : "T_det", level, side == 0 ? "at" : "one past", expected_best[0], noise,
                       status == DETECTED ? "detected" : (status == ABSENT ? "absent" : "continue")));
    run_window(0);
  endtask

  task automatic run_absence();
    play_case("absence_early", SOURCE_STEADY);
    play_case("duration_1", SOURCE_STEADY);
    clear_hooks();
    hook_kind = HOOK_START_WHILE_BUSY;
    hook_after = 0;
    play_case("duration_3", SOURCE_PACED);
    clear_hooks();
    play_case("detect_count_1", SOURCE_STEADY);

    progress("STOP inside a window whose thresholds never trigger");
    hook_kind = HOOK_STOP;
    hook_after = 0;
    play_case("duration_3", SOURCE_STEADY);
    clear_hooks();

    // STOP and START with STOP while idle change nothing
    progress("STOP, and START with STOP in one write, while idle");
    write_register(ADDR_CTRL, CTRL_STOP);
    write_register(ADDR_CTRL, CTRL_START | CTRL_STOP);
    wait_until_cycle(last_write_accept_cycle + 6);
    expect_register(ADDR_STATUS, STATUS_ALIGNED, "STATUS after START with STOP while idle");

    // STOP cancels a pending window without a decision
    progress("STOP, and START with STOP, on a pending window");
    begin_case("duration_1", SOURCE_STEADY);
    start_window();
    write_register(ADDR_CTRL, CTRL_STOP);
    wait_until_cycle(last_write_accept_cycle + 6);
    expect_register(ADDR_STATUS, STATUS_ALIGNED, "STATUS after STOP on a pending window");
    start_window();
    write_register(ADDR_CTRL, CTRL_START | CTRL_STOP);
    wait_until_cycle(last_write_accept_cycle + 6);
    expect_register(ADDR_STATUS, STATUS_ALIGNED, "STATUS after START with STOP on a pending window");
    wait_core(500);
    if (decision_cycle_queue.size() != 0) fail("a cancelled window gave a decision");
    play_case("duration_1", SOURCE_STEADY);

    // Thresholds at the edge of the exact comparison, on both sides
    progress("thresholds one step either side of the comparison's edge");
    play_threshold_edge("duration_1", 0, 0);
    play_threshold_edge("duration_1", 0, 1);
    play_threshold_edge("absence_early", 1, 0);
    play_threshold_edge("absence_early", 1, 1);
  endtask

  task automatic run_saturation();
    play_case("saturation", SOURCE_STEADY);
    progress("the same saturation on an even hypothesis");
    play_case("saturation_even", SOURCE_STEADY);
  endtask

  task automatic run_errors();
    logic [31:0] status;
    play_case("stream_error_symbol", SOURCE_STEADY);
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_ALIGNED)) fail("intake not aligned again after the good subframe behind the error");
    play_case("stream_error_subframe", SOURCE_PACED);
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_ALIGNED)) fail("intake not aligned again after the good subframes behind the error");
    progress("framing error on the RE right after the first subframe's last RE, with the lanes idle");
    play_error_after_subframe("nbiot");
    read_register(ADDR_STATUS, status);
    if (!(status & STATUS_ALIGNED)) fail("intake not aligned again after the subframes behind the error");

    progress("good case after the errors");
    play_case("detect_count_1", SOURCE_STEADY);
  endtask

  // Hold back the window's first subframe end until the lanes are idle, then break the framing at once,
  // so that the error record arrives while the previous subframe's record is still waiting
  task automatic play_error_after_subframe(input string name);
    int count;
    begin_case(name, SOURCE_STEADY);
    if (expected_count < 2 || expected_decision[0][1:0] != CONTINUE)
      fail($sformatf("case %0s does not continue at its first decision", name));
    count = expected_decision[0][20:16] + 1;
    expected_count = 2;
    expected_decision[1] = {11'd0, 5'(count), 14'd0, ERROR};
    expected_best[1] = 0;
    expected_noise[1] = 0;
    for (int h = 0; h < 32; h++) case_energy[h] = 0;
    hold_before = case_open_at + SYMBOLS * case_res_per_symbol - 1;
    hold_cycles = 2 * slots * case_res_per_symbol;
    error_after_hold = 1;
    error_gap = 0;
    overtaken_decision = 0;
    run_window(0);
    error_after_hold = 0;
    hold_before = -1;
    overtaken_decision = -1;
    if (error_gap != 1) fail("the framing error after the subframe's end was never offered");
    progress($sformatf("error RE taken %0d cycle after the subframe's last RE, error decision at c = %0d", error_gap, count));
  endtask

  task automatic run_irq();
    longint error_at;
    logic [31:0] flags;
    irq_checks = 1;

    // Stream error flag
    progress("STREAM_ERROR flag, enable, level and write-1-to-clear");
    make_framing_error(error_at);
    flags = 0;
    for (int tries = 0; !(flags & IRQ_STREAM_ERROR); tries++) begin
      if (tries > 20) fail("IRQ_STATUS.STREAM_ERROR never set by a framing error");
      read_register(ADDR_IRQ_STATUS, flags);
    end
    if (flags != IRQ_STREAM_ERROR) fail($sformatf("IRQ_STATUS 0x%08h after a framing error outside a window", flags));
    write_register(ADDR_IRQ_ENABLE, IRQ_DECISION | IRQ_WINDOW_END);
    expect_irq_after_write(0, "IRQ_ENABLE without STREAM_ERROR");
    write_register(ADDR_IRQ_ENABLE, IRQ_STREAM_ERROR);
    expect_irq_after_write(1, "IRQ_ENABLE with STREAM_ERROR");
    wait_core(200);
    if (!irq) fail("irq did not stay high");
    write_register(ADDR_IRQ_STATUS, IRQ_DECISION | IRQ_WINDOW_END);
    expect_irq_after_write(1, "IRQ_STATUS written with other bits");
    begin
      logic [1:0] resp;
      axi_write_strobe(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, 4'b1110, resp);
      if (resp !== OKAY) fail("IRQ_STATUS write without byte 0 answered with an error");
    end
    expect_irq_after_write(1, "IRQ_STATUS written with byte 0 disabled");
    expect_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, "IRQ_STATUS after writes that clear nothing");
    write_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR);
    expect_irq_after_write(0, "IRQ_STATUS.STREAM_ERROR cleared");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after write-1-to-clear");

    // Decision and window-end flags through whole windows
    progress("DECISION and WINDOW_END flags with WINDOW_END enabled");
    write_register(ADDR_IRQ_ENABLE, IRQ_WINDOW_END);
    play_case("duration_3", SOURCE_STEADY);
    progress("DECISION and WINDOW_END flags with DECISION enabled");
    write_register(ADDR_IRQ_ENABLE, IRQ_DECISION);
    play_case("detect_count_1", SOURCE_STEADY);

    // Clear against set
    progress("software clear against hardware set of STREAM_ERROR");
    sweep_clear_against_set();
    irq_checks = 0;
  endtask

  // Sweep a write-1-to-clear of STREAM_ERROR across the framing error that sets it
  task automatic sweep_clear_against_set();
    longint re_at;
    longint write_at;
    longint planned;
    longint target;
    longint accepted_at;
    logic [31:0] flags;
    bit irq_seen;
    bit kept;
    bit kept_seen;
    bit cleared_seen;
    kept_seen = 0;
    cleared_seen = 0;

    // Leave the intake not aligned, so that each step's first RE aligns it without an error
    make_framing_error(re_at);
    write_register(ADDR_IRQ_ENABLE, IRQ_STREAM_ERROR);
    for (int offset = -6; offset <= 16; offset++) begin
      write_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR);
      expect_irq_after_write(0, "STREAM_ERROR cleared before a sweep step");
      core_drive_point();
      offer_single(random_word(), 1'b1, 1'b1, accepted_at);

      // Plan the error RE at core edge planned and the write at the AXI edge target
      planned = core_cycle + 24;
      if ((planned + offset) % 2 == 0) planned++;
      target = planned + offset;
      axi_acquire();
      irq_seen = 0;
      fork
        begin
          wait_until_cycle(planned - 1);
          #(drive_ns);
          offer_single(random_word(), 1'b1, 1'b0, re_at);
        end
        begin
          wait_until_cycle(target - 2);
          #(drive_ns);
          axi_awvalid = 1'b1;
          axi_awaddr  = ADDR_IRQ_STATUS;
          axi_wvalid  = 1'b1;
          axi_wdata   = IRQ_STREAM_ERROR;
          axi_wstrb   = 4'h1;
          axi_bready  = 1'b1;
          while (axi_awvalid || axi_wvalid) begin
            bit aw_taken;
            bit w_taken;
            @(posedge clk_axi);
            aw_taken = axi_awvalid && axi_awready;
            w_taken = axi_wvalid && axi_wready;
            if (aw_taken || w_taken) write_at = core_cycle;
            #(drive_ns);
            if (aw_taken) axi_awvalid = 1'b0;
            if (w_taken) axi_wvalid = 1'b0;
          end
          while (!axi_bvalid) @(posedge clk_axi);
          #(drive_ns);
          axi_writes++;
        end
        begin
          wait_until_cycle(planned - 8);
          repeat (120) begin
            @(posedge clk_core);
            if (irq) irq_seen = 1;
          end
        end
      join
      axi_release();
      read_register(ADDR_IRQ_STATUS, flags);
      kept = flags[2];
      if (kept) kept_seen = 1;
      else if (irq_seen) cleared_seen = 1;
      else fail($sformatf("write-1-to-clear %0d core cycles after the framing error lost the flag without irq ever rising",
                          write_at - re_at));
      progress($sformatf("clear %0d core cycles after the error RE: flag %0s%0s", write_at - re_at,
                         kept ? "kept" : "cleared", !kept ? " after irq rose" : ""));
    end
    if (!kept_seen || !cleared_seen) fail("the sweep did not cross the cycle in which the flag is set");
    write_register(ADDR_IRQ_STATUS, MASK_IRQ);
    write_register(ADDR_IRQ_ENABLE, 0);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] byte_mask;
    logic [31:0] masks [27];
    logic [11:0] addresses [27];
    logic [31:0] shadow [27];
    logic [1:0] resp;
    int mapped;
    int unmapped;

    // Reset values
    progress("reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    read_register(ADDR_CAPABILITY, data);
    if (data !== {16'h0, 8'(32 / lanes), 8'(lanes)}) fail($sformatf("CAPABILITY reads 0x%08h", data));
    expect_register(ADDR_CTRL, 0, "CTRL reads 0");
    expect_register(ADDR_STATUS, 0, "STATUS after reset");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after reset");
    expect_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
    expect_register(ADDR_DECISION, 0, "DECISION after reset");
    expect_register(ADDR_BEST_ENERGY, 0, "BEST_ENERGY after reset");
    expect_register(ADDR_NOISE, 0, "NOISE after reset");
    check_register_defaults("reset values", 0);
    for (int h = 0; h < 32; h++) expect_register(ADDR_ENERGY + 12'(4 * h), 0, "ENERGY after reset");

    // List the read-write registers
    addresses[0] = ADDR_CONFIG;
    masks[0] = MASK_CONFIG;
    shadow[0] = CONFIG_RESET;
    addresses[1] = ADDR_FREQ;
    masks[1] = MASK_FREQ;
    shadow[1] = 0;
    addresses[2] = ADDR_IRQ_ENABLE;
    masks[2] = MASK_IRQ;
    shadow[2] = 0;
    for (int g = 0; g < 8; g++) begin
      addresses[3 + g] = ADDR_ROOT + 12'(4 * g);
      masks[3 + g] = MASK_ROOT;
      shadow[3 + g] = 3 + 16 * g;
    end
    for (int i = 0; i < 16; i++) begin
      addresses[11 + i] = ADDR_THRESHOLD + 12'(4 * i);
      masks[11 + i] = MASK_THRESHOLD;
      shadow[11 + i] = THRESHOLD_RESET;
    end

    // Every strobe pattern on every read-write register, with rotating ready and order
    progress("read-write registers with every WSTRB pattern, ready held high, held low and random, AW and W in every order");
    rotate_policies = 1;
    for (int r = 0; r < 27; r++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = random_word();
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        axi_write_strobe(addresses[r] | 12'(random_below(4)), value, 4'(strobe), resp);
        if (resp !== OKAY) fail($sformatf("write to 0x%03h answered %0d", addresses[r], resp));
        shadow[r] = (shadow[r] & ~byte_mask) | (value & byte_mask & masks[r]);
        axi_read(addresses[r] | 12'(random_below(4)), data, resp);
        registers_checked++;
        if (resp !== OKAY || data !== shadow[r])
          fail($sformatf("0x%03h after writing 0x%08h with WSTRB %b reads 0x%08h (response %0d), expected 0x%08h",
                         addresses[r], value, 4'(strobe), data, resp, shadow[r]));
      end
    end
    write_register(ADDR_IRQ_ENABLE, 0);
    shadow[2] = 0;

    // Read-only registers
    progress("read-only registers ignore writes and answer OKAY");
    for (int a = 0; a < 12'h180; a += 4) begin
      if (a == ADDR_ID || a == ADDR_CAPABILITY || a == ADDR_STATUS || a == ADDR_DECISION || a == ADDR_BEST_ENERGY ||
          a == ADDR_NOISE || a >= ADDR_ENERGY) begin
        read_register(12'(a), expected);
        axi_write_strobe(12'(a), ~expected, 4'hF, resp);
        if (resp !== OKAY) fail($sformatf("write to read-only 0x%03h answered %0d", a, resp));
        expect_register(12'(a), expected, "read-only register after a write");
      end
    end

    // CTRL needs its byte enabled
    progress("CTRL.START with byte 0 disabled");
    axi_write_strobe(ADDR_CTRL, CTRL_START, 4'b1110, resp);
    if (resp !== OKAY) fail("CTRL write answered with an error");
    wait_until_cycle(last_write_accept_cycle + 6);
    expect_register(ADDR_STATUS, 0, "STATUS after START with byte 0 disabled");

    // Unmapped addresses
    progress("unmapped addresses answer SLVERR and read 0");
    unmapped = 0;
    for (int a = 0; a < 4096; a += 4) begin
      mapped = a <= 12'h028 || (a >= 12'h040 && a < 12'h060) || (a >= 12'h080 && a < 12'h0C0) || (a >= 12'h100 && a < 12'h180);
      if (!mapped) begin
        axi_read(12'(a + random_below(4)), data, resp);
        registers_checked++;
        if (resp !== SLVERR || data !== 0) fail($sformatf("read of unmapped 0x%03h gives 0x%08h with response %0d", a, data, resp));
        axi_write_strobe(12'(a), random_word(), 4'(random_word()), resp);
        if (resp !== SLVERR) fail($sformatf("write to unmapped 0x%03h answered %0d", a, resp));
        unmapped++;
      end
    end
    progress($sformatf("%0d unmapped words read and written; read-write registers unchanged:", unmapped));
    for (int r = 0; r < 27; r++) expect_register(addresses[r], shadow[r], "read-write register after the unmapped writes");
    expect_register(ADDR_STATUS, 0, "STATUS after the unmapped writes");

    // Back-to-back reads with ready held high
    progress("back-to-back reads and writes with ready held high");
    rotate_policies = 0;
    ready_policy = READY_HIGH;
    write_order = ORDER_TOGETHER;
    for (int i = 0; i < 40; i++) begin
      write_register(ADDR_ROOT + 12'(4 * (i % 8)), i);
      expect_register(ADDR_ROOT + 12'(4 * (i % 8)), i, "ROOT written back to back");
    end
    rotate_policies = 1;

    check_meetings();
    if (ar_count != r_count || aw_count != b_count || w_count != b_count)
      fail($sformatf("beats unbalanced: %0d AR, %0d R, %0d AW, %0d W, %0d B", ar_count, r_count, aw_count, w_count, b_count));
    progress($sformatf("%0d AR and R beats, %0d AW, W and B beats, one each per transfer", ar_count, b_count));
  endtask

  // Drive one read and one write to a plan and check the read's data and both responses. AR is accepted at
  // the edge that completes the write (AW and W together, or one of them offered an edge early), or at the
  // AXI edge after or before it.
  task automatic meet(input int plan, input logic [11:0] read_address, input logic [11:0] write_address,
                      input logic [31:0] write_data, input logic [3:0] strobe, input logic [31:0] expected_data,
                      input logic [1:0] expected_rresp, input logic [1:0] expected_bresp, input string what);
    longint ar_at;
    longint aw_at;
    longint w_at;
    longint write_at;
    longint planned_gap;
    logic [31:0] data;
    logic [1:0] rresp;
    logic [1:0] bresp;
    bit offer_read;
    bit offer_address;
    bit offer_data;
    bit r_done;
    bit b_done;
    int cycle;
    string relation;
    axi_acquire();
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    ar_at = 0;
    aw_at = 0;
    w_at = 0;
    write_at = 0;
    r_done = 0;
    b_done = 0;
    cycle = 0;
    while (ar_at == 0 || write_at == 0 || !r_done || !b_done) begin

      // Offer each request when the plan lets it
      offer_read = plan == MEET_READ_AFTER ? write_at != 0 : (plan == MEET_AW_EARLY || plan == MEET_W_EARLY ? cycle >= 1 : 1);
      offer_address = plan == MEET_READ_BEFORE ? ar_at != 0 : (plan == MEET_W_EARLY ? cycle >= 1 : 1);
      offer_data = plan == MEET_READ_BEFORE ? ar_at != 0 : (plan == MEET_AW_EARLY ? cycle >= 1 : 1);
      if (ar_at == 0 && offer_read) begin
        axi_arvalid = 1'b1;
        axi_araddr  = read_address;
      end
      if (aw_at == 0 && offer_address) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = write_address;
      end
      if (w_at == 0 && offer_data) begin
        axi_wvalid = 1'b1;
        axi_wdata  = write_data;
        axi_wstrb  = strobe;
      end

      // Record the handshakes of this edge
      @(posedge clk_axi);
      if (axi_arvalid && axi_arready) ar_at = core_cycle;
      if (axi_awvalid && axi_awready) aw_at = core_cycle;
      if (axi_wvalid && axi_wready) w_at = core_cycle;
      if (axi_rvalid && !r_done) begin
        data = axi_rdata;
        rresp = axi_rresp;
        r_done = 1;
      end
      if (axi_bvalid && !b_done) begin
        bresp = axi_bresp;
        b_done = 1;
        last_b_cycle = core_cycle;
        track_irq_enable(write_address, write_data, strobe, 1);
      end
      if (write_at == 0 && aw_at != 0 && w_at != 0) begin
        write_at = core_cycle;
        last_write_accept_cycle = write_at;
        track_irq_enable(write_address, write_data, strobe, 0);
      end

      // Withdraw what was taken
      #(drive_ns);
      if (ar_at != 0 && axi_arvalid) begin
        axi_arvalid = 1'b0;
        axi_araddr  = random_word();
      end
      if (aw_at != 0 && axi_awvalid) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = random_word();
      end
      if (w_at != 0 && axi_wvalid) begin
        axi_wvalid = 1'b0;
        axi_wdata  = random_word();
      end
      cycle++;
      if (cycle > 100) fail($sformatf("%0s: read of 0x%03h or write of 0x%03h never completed", what, read_address, write_address));
    end
    axi_release();
    axi_reads++;
    axi_writes++;
    registers_checked++;

    // Compare the edges with the plan. A read planned one AXI cycle after or before the write may come later
    // where the slave holds a ready low, which the interface allows, so only the order is required there.
    planned_gap = plan == MEET_READ_AFTER ? 2 : (plan == MEET_READ_BEFORE ? -2 : 0);
    relation = planned_gap == 0 ? "at the edge of" : (planned_gap > 0 ? "one AXI cycle after" : "one AXI cycle before");
    if (planned_gap == 0 ? ar_at != write_at : (planned_gap > 0 ? ar_at - write_at < 2 : write_at - ar_at < 2))
      fail($sformatf("%0s: AR accepted at core edge %0d and the write at %0d, planned %0s the write", what, ar_at, write_at, relation));
    if (planned_gap == 0) meetings_checked++;
    else adjacent_planned++;
    if (planned_gap != 0 && ar_at - write_at == planned_gap) adjacent_checked++;
    else if (planned_gap != 0) relation = planned_gap > 0 ? "after" : "before";

    // Compare the read and the responses
    if (data !== expected_data || rresp !== expected_rresp)
      fail($sformatf("%0s: read of 0x%03h %0s a write of 0x%08h (WSTRB %b) to 0x%03h gives 0x%08h with response %0d, expected 0x%08h with %0d",
                     what, read_address, relation, write_data, strobe, write_address, data, rresp, expected_data, expected_rresp));
    if (bresp !== expected_bresp)
      fail($sformatf("%0s: write to 0x%03h %0s answered %0d, expected %0d", what, write_address, relation, bresp, expected_bresp));
  endtask

  // Align the intake, break its framing, and wait for IRQ_STATUS.STREAM_ERROR
  task automatic set_stream_error();
    longint error_at;
    logic [31:0] flags;
    make_framing_error(error_at);
    flags = 0;
    for (int tries = 0; !(flags & IRQ_STREAM_ERROR); tries++) begin
      if (tries > 20) fail("IRQ_STATUS.STREAM_ERROR never set by a framing error");
      read_register(ADDR_IRQ_STATUS, flags);
    end
    if (flags != IRQ_STREAM_ERROR) fail($sformatf("IRQ_STATUS 0x%08h after a framing error outside a window", flags));
  endtask

  // Let a command reach the core, then read STATUS
  task automatic expect_status_after_command(input logic [31:0] status, input string what);
    wait_until_cycle(last_write_accept_cycle + 6);
    expect_register(ADDR_STATUS, status, what);
  endtask

  // A read and a write that meet on every register class, and a read one AXI cycle after or before a write
  task automatic check_meetings();
    logic [11:0] core_addresses [35];
    logic [31:0] core_values [35];
    logic [11:0] addresses [27];
    logic [31:0] masks [27];
    logic [31:0] stored [27];
    logic [11:0] unmapped [5] = '{12'h02C, 12'h03C, 12'h060, 12'h0C0, 12'hFFC};
    logic [31:0] new_value;
    logic [31:0] byte_mask;
    logic [31:0] status;
    logic [31:0] capability;
    logic [31:0] data;
    logic [11:0] other;
    logic [3:0] strobe;
    int nonzero;

    // Core values of a decided window
    progress("reads meeting writes: core values after case absence_early, whose energies hold a whole pair");
    play_case("absence_early", SOURCE_STEADY);
    rotate_policies = 0;
    ready_policy = READY_HIGH;
    write_order = ORDER_TOGETHER;
    core_addresses[0] = ADDR_DECISION;
    core_values[0] = expected_decision[expected_count - 1];
    core_addresses[1] = ADDR_BEST_ENERGY;
    core_values[1] = expected_best[expected_count - 1];
    core_addresses[2] = ADDR_NOISE;
    core_values[2] = expected_noise[expected_count - 1];
    for (int h = 0; h < 32; h++) begin
      core_addresses[3 + h] = ADDR_ENERGY + 12'(4 * h);
      core_values[3 + h] = case_energy[h][31:0];
    end
    nonzero = 0;
    foreach (core_values[k]) if (core_values[k] != 0) nonzero++;
    if (nonzero < 30) fail($sformatf("only %0d of the 35 core values are nonzero, too few to tell a read from a write", nonzero));

    // Read-only core values
    progress("DECISION, BEST_ENERGY, NOISE and ENERGY[0] to ENERGY[31]: each read meets a write to itself and one to THRESHOLD");
    for (int k = 0; k < 35; k++) begin
      other = ADDR_THRESHOLD + 12'(4 * (k % 16));
      new_value = random_word();
      meet(k % 3, core_addresses[k], core_addresses[k], ~core_values[k], 4'hF, core_values[k], OKAY, OKAY,
           "core value read with a write to itself");
      meet((k + 1) % 3, core_addresses[k], other, new_value, 4'hF, core_values[k], OKAY, OKAY,
           "core value read with a THRESHOLD write");
      expect_register(other, new_value, "THRESHOLD written at the edge of a core value read");
      meet(MEET_READ_AFTER, core_addresses[k], core_addresses[k], ~core_values[k], 4'hF, core_values[k], OKAY, OKAY,
           "core value read right after a write to itself");
      meet(MEET_READ_BEFORE, core_addresses[k], core_addresses[k], ~core_values[k], 4'hF, core_values[k], OKAY, OKAY,
           "core value read right before a write to itself");
      expect_register(core_addresses[k], core_values[k], "core value after writes that met reads");
    end

    // Read-write registers of the AXI domain
    progress("CONFIG, FREQ, IRQ_ENABLE, ROOT and THRESHOLD: each read meets a write to itself in three orders, with WSTRB, and one cycle apart");
    write_register(ADDR_IRQ_STATUS, MASK_IRQ);
    addresses[0] = ADDR_CONFIG;
    masks[0] = MASK_CONFIG;
    addresses[1] = ADDR_FREQ;
    masks[1] = MASK_FREQ;
    addresses[2] = ADDR_IRQ_ENABLE;
    masks[2] = MASK_IRQ;
    for (int g = 0; g < 8; g++) begin
      addresses[3 + g] = ADDR_ROOT + 12'(4 * g);
      masks[3 + g] = MASK_ROOT;
    end
    for (int i = 0; i < 16; i++) begin
      addresses[11 + i] = ADDR_THRESHOLD + 12'(4 * i);
      masks[11 + i] = MASK_THRESHOLD;
    end
    for (int r = 0; r < 27; r++) begin
      read_register(addresses[r], stored[r]);

      // Same edge, in each order
      for (int plan = MEET_TOGETHER; plan <= MEET_W_EARLY; plan++) begin
        new_value = random_word();
        meet(plan, addresses[r], addresses[r], new_value, 4'hF, stored[r], OKAY, OKAY, "read-write register read with a write to itself");
        stored[r] = new_value & masks[r];
        expect_register(addresses[r], stored[r], "read-write register written at the edge of a read");
      end

      // Same edge, some bytes only
      new_value = random_word();
      strobe = 4'(1 + random_below(14));
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      meet(MEET_TOGETHER, addresses[r], addresses[r], new_value, strobe, stored[r], OKAY, OKAY,
           "read-write register read with a write of some bytes");
      stored[r] = (stored[r] & ~byte_mask) | (new_value & byte_mask & masks[r]);
      expect_register(addresses[r], stored[r], "read-write register after a write of some bytes at the edge of a read");

      // One cycle apart
      new_value = random_word();
      meet(MEET_READ_AFTER, addresses[r], addresses[r], new_value, 4'hF, new_value & masks[r], OKAY, OKAY,
           "read-write register read right after a write");
      stored[r] = new_value & masks[r];
      new_value = random_word();
      meet(MEET_READ_BEFORE, addresses[r], addresses[r], new_value, 4'hF, stored[r], OKAY, OKAY,
           "read-write register read right before a write");
      stored[r] = new_value & masks[r];
      expect_register(addresses[r], stored[r], "read-write register after a write right after a read");
    end
    write_register(ADDR_IRQ_ENABLE, 0);
    stored[2] = 0;

    // Write-one-to-clear
    progress("IRQ_STATUS: reads meet writes of 0, of a flag with its byte disabled, and write-one-to-clear");
    set_stream_error();
    meet(MEET_TOGETHER, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, 0, 4'hF, IRQ_STREAM_ERROR, OKAY, OKAY, "IRQ_STATUS read with a write of 0");
    expect_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, "IRQ_STATUS after a write of 0");
    meet(MEET_W_EARLY, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, 4'b1110, IRQ_STREAM_ERROR, OKAY, OKAY,
         "IRQ_STATUS read with a clear whose byte is disabled");
    expect_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, "IRQ_STATUS after a clear whose byte is disabled");
    meet(MEET_TOGETHER, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, MASK_IRQ, 4'hF, IRQ_STREAM_ERROR, OKAY, OKAY,
         "IRQ_STATUS read with write-one-to-clear");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS cleared at the edge of a read");
    set_stream_error();
    meet(MEET_AW_EARLY, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, 4'h1, IRQ_STREAM_ERROR, OKAY, OKAY,
         "IRQ_STATUS read with write-one-to-clear, AW early");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS cleared at the edge of a read, AW early");
    set_stream_error();
    meet(MEET_READ_AFTER, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, 4'hF, 0, OKAY, OKAY,
         "IRQ_STATUS read right after write-one-to-clear");
    set_stream_error();
    meet(MEET_READ_BEFORE, ADDR_IRQ_STATUS, ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, 4'hF, IRQ_STREAM_ERROR, OKAY, OKAY,
         "IRQ_STATUS read right before write-one-to-clear");
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS cleared right after a read");

    // Read-only registers of the AXI domain
    progress("ID, CAPABILITY and STATUS: each read meets a write to itself");
    capability = {16'h0, 8'(32 / lanes), 8'(lanes)};
    read_register(ADDR_STATUS, status);
    for (int plan = MEET_TOGETHER; plan <= MEET_READ_BEFORE; plan++) begin
      meet(plan, ADDR_ID, ADDR_ID, ~ID_VALUE, 4'hF, ID_VALUE, OKAY, OKAY, "ID read with a write to itself");
      meet(plan, ADDR_CAPABILITY, ADDR_CAPABILITY, ~capability, 4'hF, capability, OKAY, OKAY, "CAPABILITY read with a write to itself");
      meet(plan, ADDR_STATUS, ADDR_STATUS, ~status, 4'hF, status, OKAY, OKAY, "STATUS read with a write to itself");
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after writes that met reads");
    expect_register(ADDR_CAPABILITY, capability, "CAPABILITY after writes that met reads");
    expect_register(ADDR_STATUS, status, "STATUS after writes that met reads");

    // Commands, against the registers that they change and the core values that they leave
    progress("CTRL: START and STOP meet reads of CTRL, STATUS, DECISION and ENERGY, the window left pending");
    if (status & (STATUS_BUSY | STATUS_CORE_RESET)) fail($sformatf("STATUS 0x%08h before the commands", status));
    meet(MEET_TOGETHER, ADDR_CTRL, ADDR_CTRL, CTRL_START, 4'hF, 0, OKAY, OKAY, "CTRL read with START");
    expect_status_after_command(status | STATUS_BUSY, "STATUS after START at the edge of a CTRL read");
    meet(MEET_W_EARLY, ADDR_STATUS, ADDR_CTRL, CTRL_STOP, 4'hF, status | STATUS_BUSY, OKAY, OKAY, "STATUS read with STOP");
    expect_status_after_command(status, "STATUS after STOP at the edge of a STATUS read");
    meet(MEET_AW_EARLY, ADDR_STATUS, ADDR_CTRL, CTRL_START, 4'hF, status, OKAY, OKAY, "STATUS read with START");
    expect_status_after_command(status | STATUS_BUSY, "STATUS after START at the edge of a STATUS read");
    meet(MEET_TOGETHER, core_addresses[20], ADDR_CTRL, CTRL_STOP, 4'hF, core_values[20], OKAY, OKAY, "ENERGY[17] read with STOP");
    expect_status_after_command(status, "STATUS after STOP at the edge of an ENERGY read");
    meet(MEET_TOGETHER, ADDR_DECISION, ADDR_CTRL, CTRL_START, 4'hF, core_values[0], OKAY, OKAY, "DECISION read with START");
    expect_status_after_command(status | STATUS_BUSY, "STATUS after START at the edge of a DECISION read");
    meet(MEET_READ_BEFORE, ADDR_STATUS, ADDR_CTRL, CTRL_STOP, 4'hF, status | STATUS_BUSY, OKAY, OKAY, "STATUS read right before STOP");
    expect_status_after_command(status, "STATUS after STOP right after a STATUS read");
    meet(MEET_READ_BEFORE, ADDR_STATUS, ADDR_CTRL, CTRL_START, 4'hF, status, OKAY, OKAY, "STATUS read right before START");
    expect_status_after_command(status | STATUS_BUSY, "STATUS after START right after a STATUS read");
    meet(MEET_TOGETHER, ADDR_CTRL, ADDR_CTRL, CTRL_STOP, 4'b1110, 0, OKAY, OKAY, "CTRL read with STOP whose byte is disabled");
    expect_status_after_command(status | STATUS_BUSY, "STATUS after STOP whose byte is disabled");
    meet(MEET_W_EARLY, ADDR_CTRL, ADDR_CTRL, CTRL_STOP, 4'hF, 0, OKAY, OKAY, "CTRL read with STOP");
    expect_status_after_command(status, "STATUS after STOP at the edge of a CTRL read");
    wait_core(200);
    if (decision_cycle_queue.size() != 0) fail("a pending window cancelled by STOP gave a decision");

    // Unmapped addresses
    progress("unmapped addresses: reads and writes meet there and at mapped registers");
    for (int u = 0; u < 5; u++) begin
      meet(u % 3, unmapped[u], unmapped[u], random_word(), 4'hF, 0, SLVERR, SLVERR, "unmapped read with an unmapped write");
      new_value = random_word();
      meet(MEET_TOGETHER, unmapped[u], ADDR_FREQ, new_value, 4'hF, 0, SLVERR, OKAY, "unmapped read with a FREQ write");
      stored[1] = new_value & MASK_FREQ;
      meet(MEET_TOGETHER, ADDR_FREQ, unmapped[u], random_word(), 4'hF, stored[1], OKAY, SLVERR, "FREQ read with an unmapped write");
      meet(MEET_TOGETHER, core_addresses[3 + 7 * u], unmapped[u], random_word(), 4'hF, core_values[3 + 7 * u], OKAY, SLVERR,
           "ENERGY read with an unmapped write");
      meet(MEET_READ_AFTER, unmapped[u], unmapped[u], random_word(), 4'hF, 0, SLVERR, SLVERR, "unmapped read right after an unmapped write");
      meet(MEET_READ_BEFORE, unmapped[u], unmapped[u], random_word(), 4'hF, 0, SLVERR, SLVERR, "unmapped read right before an unmapped write");
      expect_register(ADDR_FREQ, stored[1], "FREQ after unmapped writes");
    end

    // Every register as left
    progress("read-back of every core value and read-write register");
    for (int k = 0; k < 35; k++) expect_register(core_addresses[k], core_values[k], "core value at the end of the meetings");
    for (int r = 0; r < 27; r++) expect_register(addresses[r], stored[r], "read-write register at the end of the meetings");
    rotate_policies = 1;
    progress($sformatf("%0d reads accepted at the edge of a write, and %0d of %0d planned one AXI cycle from a write accepted so, each as expected",
                       meetings_checked, adjacent_checked, adjacent_planned));
    if (adjacent_checked == 0) fail("no read was accepted one AXI cycle from a write");
  endtask

  task automatic run_reset_core();
    longint error_at;
    logic [31:0] status;
    logic [31:0] config_value;
    logic [1:0] resp;
    string name;

    // Inside a window
    progress("core reset of minimum length inside a window");
    clear_hooks();
    hook_kind = HOOK_CORE_RESET;
    hook_after = 1;
    play_case("nbiot", SOURCE_STEADY);
    clear_hooks();
    expect_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a core reset alone, with no decision or framing error");
    check_core_cleared("inside a window");
    read_register(ADDR_STATUS, status);
    if (status & STATUS_ALIGNED) fail("intake aligned after the core reset");
    wait_core(3000);
    if (decision_cycle_queue.size() != 0) fail("decision after the core reset cleared the window");

    // AXI side during a long core reset
    progress("AXI accesses during a long core reset");
    make_framing_error(error_at);
    write_register(ADDR_IRQ_ENABLE, IRQ_DECISION);
    config_value = 32'h0155_0A00;
    write_register(ADDR_CONFIG, config_value);
    write_register(ADDR_FREQ, 32'h02AA_0155);
    fork
      pulse_reset(CORE, core_cycle + 4, 0.3 * period_ns, 1200 * period_ns);
      begin
        wait (core_reset_in_force);
        ready_policy = READY_HIGH;
        rotate_policies = 0;
        expect_read_response(ADDR_DECISION, 0, SLVERR, "DECISION during the core reset");
        expect_read_response(ADDR_BEST_ENERGY, 0, SLVERR, "BEST_ENERGY during the core reset");
        expect_read_response(ADDR_NOISE, 0, SLVERR, "NOISE during the core reset");
        for (int h = 0; h < 32; h++) expect_read_response(ADDR_ENERGY + 12'(4 * h), 0, SLVERR, "ENERGY during the core reset");
        read_register(ADDR_STATUS, status);
        if (!(status & STATUS_CORE_RESET) || (status & STATUS_BUSY))
          fail($sformatf("STATUS 0x%08h during the core reset", status));
        expect_register(ADDR_ID, ID_VALUE, "ID during the core reset");
        expect_register(ADDR_CONFIG, config_value, "CONFIG during the core reset");
        expect_register(ADDR_FREQ, 32'h02AA_0155, "FREQ during the core reset");
        expect_register(ADDR_IRQ_STATUS, IRQ_STREAM_ERROR, "IRQ_STATUS during the core reset");
        expect_register(ADDR_IRQ_ENABLE, IRQ_DECISION, "IRQ_ENABLE during the core reset");
        for (int g = 0; g < 8; g++) expect_register(ADDR_ROOT + 12'(4 * g), case_cfg[2 + g][31:0], "ROOT during the core reset");
        for (int i = 0; i < 16; i++)
          expect_register(ADDR_THRESHOLD + 12'(4 * i), case_cfg[10 + i][31:0], "THRESHOLD during the core reset");
        axi_write_strobe(ADDR_CTRL, CTRL_START, 4'hF, resp);
        if (resp !== OKAY) fail("START during the core reset answered with an error");
        config_value = 32'h0002_0300;
        write_register(ADDR_CONFIG, config_value);
        expect_register(ADDR_CONFIG, config_value, "CONFIG written during the core reset");
        if (!core_reset_in_force) fail("the long core reset ended before its reads");
        rotate_policies = 1;
      end
    join
    wait_core(8);
    read_register(ADDR_STATUS, status);
    if (status & (STATUS_BUSY | STATUS_CORE_RESET)) fail($sformatf("STATUS 0x%08h after START during the core reset", status));
    write_register(ADDR_IRQ_STATUS, MASK_IRQ);
    write_register(ADDR_IRQ_ENABLE, 0);

    // Phases between edges, with re_valid held
    for (int parity = 0; parity < 2; parity++) begin
      for (int p = 0; p < 3; p++) begin
        real fraction;
        fraction = p == 0 ? 0.1 : (p == 1 ? 0.5 : 0.9);
        progress($sformatf("core reset of minimum length at %0d%% of the period after an %0s edge, re_valid held",
                           $rtoi(fraction * 100.0), parity ? "AXI" : "in-between"));
        core_reset_held(4, parity, fraction * period_ns, 4, 1);
        check_core_cleared("phase");
      end
    end

    // Random start
    progress("core reset after random traffic");
    random_traffic(6000);
    core_reset_held(2, -1, 0.01 * random_below(100) * period_ns, 4, 1);
    check_core_cleared("random start");
    play_case("group_03_01", SOURCE_STEADY);

    // Each cycle of the START transfer
    for (int k = 0; k < 6; k++) begin
      name = $sformatf("group_%02d_%02d", (5 + k) % 8, k % 4);
      progress($sformatf("core reset %0d core cycles after the START write is accepted", k));
      begin_case(name, SOURCE_STEADY);
      write_register(ADDR_IRQ_STATUS, MASK_IRQ);
      last_write_accept_cycle = 0;
      fork
        begin
          logic [1:0] start_resp;
          axi_write_strobe(ADDR_CTRL, CTRL_START, 4'hF, start_resp);
        end
        begin
          wait (last_write_accept_cycle != 0);
          pulse_reset(CORE, last_write_accept_cycle + k, 0.3 * period_ns, 4.0 * period_ns);
        end
      join
      flush_decisions();
      repeat (3) begin
        wait_core(10);
        read_register(ADDR_STATUS, status);
        if (status & STATUS_BUSY) fail($sformatf("window pending after a core reset during the START transfer (k = %0d)", k));
      end
      play_case(name, SOURCE_STEADY);
    end
  endtask

  task automatic run_reset_axi();
    longint error_at;
    logic [31:0] data;
    longint planned;
    logic [31:0] status;
    bit accepted;
    bit aw_taken;
    bit w_taken;
    string name;

    // Held requests, pending responses and irq at each phase
    for (int p = 0; p < 3; p++) begin
      real fraction;
      fraction = p == 0 ? 0.1 : (p == 1 ? 0.45 : 0.9);
      progress($sformatf("AXI reset of minimum length at %0d%% of the AXI period, requests held, responses waiting, irq high",
                         $rtoi(fraction * 100.0)));
      make_framing_error(error_at);
      write_register(ADDR_IRQ_ENABLE, IRQ_STREAM_ERROR);
      wait_core(40);
      if (!irq) fail("irq low with STREAM_ERROR set and enabled");
      write_register(ADDR_CONFIG, 32'h0033_0201);
      axi_reset_held(AXI, fraction, 32'h0100_0000 + p);
      check_register_defaults("registers after the AXI reset", 1);
      if (irq) fail("irq high after the AXI reset");
    end

    // Inside a window
    progress("AXI resets inside an NB-IoT window: the window goes on with its copied configuration");
    clear_hooks();
    hook_kind = HOOK_AXI_RESET;
    hook_after = 0;
    play_case("nbiot", SOURCE_STEADY);
    clear_hooks();

    // Each cycle of the START transfer
    for (int k = -4; k <= 6; k++) begin
      name = $sformatf("group_%02d_%02d", (k + 4) % 8, (k + 8) % 4);
      progress($sformatf("AXI reset falling %0d core cycles from the START write's planned acceptance", k));
      begin_case(name, SOURCE_STEADY);
      write_register(ADDR_IRQ_STATUS, MASK_IRQ);
      axi_acquire();
      planned = next_axi_edge(12);
      aw_taken = 0;
      w_taken = 0;
      fork
        begin
          wait_until_cycle(planned - 2);
          #(drive_ns);
          axi_awvalid = 1'b1;
          axi_awaddr  = ADDR_CTRL;
          axi_wvalid  = 1'b1;
          axi_wdata   = CTRL_START;
          axi_wstrb   = 4'hF;
          axi_bready  = 1'b1;
          while ((axi_awvalid || axi_wvalid) && !axi_reset_in_force) begin
            @(posedge clk_axi);
            if (axi_awvalid && axi_awready) aw_taken = 1;
            if (axi_wvalid && axi_wready) w_taken = 1;
            #(drive_ns);
            if (aw_taken) axi_awvalid = 1'b0;
            if (w_taken) axi_wvalid = 1'b0;
          end
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        pulse_reset(AXI, planned + k, 0.3 * period_ns, 8.0 * period_ns);
      join
      axi_release();
      accepted = aw_taken && w_taken;
      wait_core(10);
      read_register(ADDR_STATUS, status);
      if ((status & STATUS_BUSY) && !accepted) fail($sformatf("START fired though its write was never accepted (k = %0d)", k));
      if (status & STATUS_BUSY) begin
        progress("START taken before the reset; the window runs with its copied configuration");
        run_window(1);
      end else begin
        progress($sformatf("START %0s; case played again from its start", accepted ? "lost" : "never accepted"));
        play_case(name, SOURCE_STEADY);
      end
      read_register(ADDR_STATUS, status);
      if (status & STATUS_BUSY) fail("START fired a second time");
    end

    // No phantom command from either toggle state
    progress("AXI resets after odd and even counts of START and STOP");
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_CTRL, CTRL_START);
      wait_core(8);
      if (i % 2 == 0) begin
        write_register(ADDR_CTRL, CTRL_STOP);
        wait_core(8);
      end
      read_register(ADDR_STATUS, status);
      if (status[0] != (i % 2)) fail($sformatf("STATUS 0x%08h before the AXI reset", status));
      axi_acquire();
      pulse_reset(AXI, next_axi_edge(2), 0.5 * period_ns, 8.0 * period_ns);
      axi_release();
      repeat (3) begin
        wait_core(10);
        read_register(ADDR_STATUS, data);
        if (data[0] != status[0])
          fail($sformatf("STATUS.BUSY went from %0d to %0d across an AXI reset", status[0], data[0]));
      end
      if (status & STATUS_BUSY) write_register(ADDR_CTRL, CTRL_STOP);
      wait_core(20);
      read_register(ADDR_STATUS, status);
      if (status & STATUS_BUSY) fail("window still pending after STOP");
    end
  endtask

  task automatic run_reset_both();
    // Inside a window
    progress("both resets of minimum length inside a window");
    clear_hooks();
    hook_kind = HOOK_BOTH_RESET;
    hook_after = 1;
    play_case("nbiot", SOURCE_STEADY);
    clear_hooks();
    check_register_defaults("after both resets", 1);
    check_core_cleared("after both resets");

    // Phases between edges with every request held
    for (int p = 0; p < 3; p++) begin
      real fraction;
      fraction = p == 0 ? 0.1 : (p == 1 ? 0.45 : 0.9);
      progress($sformatf("both resets of minimum length at %0d%% of the AXI period, RE and AXI requests held",
                         $rtoi(fraction * 100.0)));
      axi_reset_held(CORE | AXI, fraction, 32'h0200_0000 + p);
      check_register_defaults("after both resets", 1);
      check_core_cleared("after both resets");
    end

    // Random start
    progress("both resets after random traffic");
    random_traffic(6000);
    axi_reset_held(CORE | AXI, 0.01 * random_below(100), 32'h0000_0300);
    check_register_defaults("after both resets", 1);
    check_core_cleared("after both resets");

    progress("full case after the resets");
    play_case("nbiot", SOURCE_STEADY);
  endtask

  // Main

  initial begin
    int period_ps;
    int high_ps;
    logic [31:0] capability;
    logic [31:0] seed;

    // Bench state
    failed = 0;
    monitors_on = 0;
    core_cycle = 0;
    watchdog_cycles = 400_000;
    cases_played = 0;
    decisions_checked = 0;
    energies_checked = 0;
    registers_checked = 0;
    resets_applied = 0;
    axi_reads = 0;
    axi_writes = 0;
    latency_checked = 0;
    meetings_checked = 0;
    adjacent_planned = 0;
    adjacent_checked = 0;
    outside_ready_checked = 0;
    decision_cycles_max = 0;
    symbol_cycles_max = 0;
    ar_count = 0;
    r_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    held_rvalid = 0;
    held_bvalid = 0;
    held_rdata = 0;
    held_rresp = 0;
    held_bresp = 0;
    decision_held = 0;
    decision_holds = 0;
    axi_busy = 0;
    ready_policy = READY_HIGH;
    write_order = ORDER_TOGETHER;
    rotate_policies = 1;
    irq_enable_shadow = 0;
    irq_quiet_from = 0;
    axi_reset_zone = 0;
    core_reset_in_force = 0;
    axi_reset_in_force = 0;
    core_release_cycle = 0;
    source_policy = SOURCE_STEADY;
    source_running = 0;
    source_stop = 0;
    final_seen = 0;
    abandon_case = 0;
    ended_subframe = 0;
    gap_left = 0;
    next_index = 0;
    last_accept_cycle = 0;
    hold_before = -1;
    hold_cycles = 0;
    error_after_hold = 0;
    error_gap = 0;
    trailing_subframe = 0;
    core_reset_first_edge = -1;
    core_reset_last_edge = -1;
    window_opened = 0;
    window_untracked = 0;
    window_closed_cycle = 0;
    last_ar_cycle = 0;
    last_write_accept_cycle = 0;
    last_b_cycle = 0;
    irq_checks = 0;
    check_energy = 1;
    expected_count = 0;
    case_name = "none";
    run_scope = "none";
    lanes = 2;
    slots = 16;
    clear_hooks();

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
      $display("[%0s] no +period_ns given, using %0.5f ns", test_name, period_ns);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h2545_F491;
    random_state = seed == 0 ? 32'h2545_F491 : seed;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    drive_ns = period_ps / 5 / 1000.0;
    $display("[%0s] clk_core %0d ps, clk_axi %0d ps, inputs driven %0d ps after each edge", test_name, period_ps,
             2 * period_ps, period_ps / 5);

    // Ports at rest, both resets asserted
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;
    idle_re();
    idle_axi();
    axi_request_count = 0;
    axi_done_count = 0;
    case_request_count = 0;
    case_done_count = 0;
    fork
      run_clocks();
      serve_axi();
      serve_cases();
    join_none

    // Release the resets and let the synchronizers settle
    wait_core(20);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_core(12);
    monitors_on = 1;

    // Lane count
    read_register(ADDR_CAPABILITY, capability);
    lanes = capability[7:0];
    slots = capability[15:8];
    if (!(lanes == 2 || lanes == 4) || slots * lanes != 32)
      fail($sformatf("CAPABILITY reads 0x%08h: LANES %0d, SLOTS %0d", capability, lanes, slots));
    $display("[%0s] %0d lanes, %0d slots per lane", test_name, lanes, slots);

    case (test_name)
      "workload":   run_scope = "sustained LTE-M window, throughput and decision latency";
      "paced":      run_scope = "LTE-M window from a paced source";
      "nbiot":      run_scope = "NB-IoT window and a START inside a subframe";
      "groups":     run_scope = "every group and start offset";
      "absence":    run_scope = "absence, durations 1 and 3, detection at c = 1, STOP and START while busy";
      "saturation": run_scope = "saturated sums and energies";
      "errors":     run_scope = "framing errors in a window and realignment";
      "axi":        run_scope = "register map, strobes, responses and AXI handshakes";
      "irq":        run_scope = "interrupt flags, enables, level and clearing";
      "reset_core": run_scope = "core reset alone";
      "reset_axi":  run_scope = "AXI reset alone";
      "reset_both": run_scope = "both resets together";
      default:      run_scope = "none";
    endcase
    case (test_name)
      "workload":   run_workload();
      "paced":      run_paced();
      "nbiot":      run_nbiot();
      "groups":     run_groups();
      "absence":    run_absence();
      "saturation": run_saturation();
      "errors":     run_errors();
      "axi":        run_axi();
      "irq":        run_irq();
      "reset_core": run_reset_core();
      "reset_axi":  run_reset_axi();
      "reset_both": run_reset_both();
      default:      fail({"unknown test ", test_name});
    endcase

    // Final state
    wait_core(20);
    if (decision_cycle_queue.size() != 0) fail("decision left unchecked at the end of the run");
    if (window_untracked) fail("re_ready check still paused after random traffic at the end of the run");
    if (ar_count != r_count || aw_count != b_count || w_count != b_count)
      fail($sformatf("AXI beats unbalanced at the end: %0d AR, %0d R, %0d AW, %0d W, %0d B", ar_count, r_count, aw_count, w_count, b_count));
    if (!failed) begin
      print_summary();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// Self-checking top-level testbench of heron_orx
module heron_orx_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Clock periods in ps
  localparam longint CORE_PERIOD = 888;
  localparam longint CFG_PERIOD = 1776;
  localparam longint TX_PERIOD = 1018;
  localparam longint ORX_PERIOD = 4072;
  localparam longint SHIFT_PERIOD = 10000;

  // A frame shift of this many ps repeats the phase of every clock.
  localparam longint FULL_REPEAT = 903984;

  localparam longint RESET_MIN = 10 * ORX_PERIOD;
  localparam longint TRIGGER_LEAD = 600000;
  localparam int OBSERVED = 2048;
  localparam int TRANSMITTED = 8192;

  // The reset synchronizers sample the pin for assertion as well as release, so a domain's logic
  // may still run on the first three edges after its pin falls.
  localparam int RESET_EDGES = 3;

  // The vectors are made for the top's default tap count
  localparam int TAPS = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_ORX_OFFSET = 12'h018;
  localparam logic [11:0] ADDR_DELAY_INIT = 12'h01C;
  localparam logic [11:0] ADDR_GAIN_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_USED_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h028;
  localparam logic [11:0] ADDR_DELAY = 12'h030;
  localparam logic [11:0] ADDR_GAIN_I = 12'h034;
  localparam logic [11:0] ADDR_GAIN_Q = 12'h038;
  localparam logic [11:0] ADDR_USED_COUNT = 12'h03C;
  localparam logic [11:0] ADDR_TRIGGER_LAG = 12'h040;
  localparam logic [11:0] ADDR_CAPTURE_CYCLES = 12'h044;
  localparam logic [11:0] ADDR_ALIGN_CYCLES = 12'h048;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h04C;
  localparam logic [11:0] ADDR_TAP_PHASE = 12'h050;
  localparam logic [11:0] ADDR_TAP_DATA0 = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h48524F01;
  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_TAP_WRITE = 32'h2;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int TAP_PENDING = 1;
  localparam int START_PENDING = 10;

  // How results are judged
  typedef enum int {CHECK_FULL, CHECK_PARTIAL, CHECK_ABORTED} check_kind_t;
  typedef enum int {STREAM_NONE, STREAM_FULL, STREAM_OBSERVED, STREAM_LENGTH} stream_kind_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALLS} ready_kind_t;

  // Ports
  logic tx_clk;
  logic tx_rst_n;
  logic [31:0] tx_data;
  logic tx_trigger;
  logic orx_clk;
  logic orx_rst_n;
  logic [31:0] orx_data;
  logic core_clk;
  logic core_rst_n;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic shift_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1:0] occ_core_pulses;
  logic [1:0] occ_tx_pulses;

  heron_orx dut (.*);

  // Run state
  string test_name = "workload";
  int seed = 1;
  bit finished = 0;
  bit monitors_on = 0;

  // Case data
  string case_name = "";
  string case_taps = "";
  string loaded_taps = "";
  logic [31:0] case_config [13];
  logic [31:0] case_expect [32];
  logic [31:0] tx_samples [$];
  logic [31:0] obs_samples [$];
  logic [63:0] stream_beats [$];
  logic [255:0] tap_words [64];
  longint tx_t0 = 0;
  longint orx_t0 = 0;
  longint core_t0 = 0;
  longint trigger_index = 0;

  // Clock phases, each the time of one rising edge
  longint core_phase = 0;
  longint cfg_phase = 0;
  longint tx_phase = 0;
  longint orx_phase = 0;
  bit clocks_on = 0;
  longint cfg_cycle = 0;

  // Stream frame
  bit frame_on = 0;
  bit trigger_on = 0;
  longint tx_frame = 0;
  longint orx_frame = 0;
  longint trigger_time = 0;
  longint extra_triggers [$];
  logic [31:0] filler = 32'h1234_5678;
  bit orx_silent = 0;

  // AXI4-Lite master state
  longint write_accept_cycle = 0;
  longint write_accept_time = 0;
  longint read_accept_cycle = 0;
  bit axi_ready_random = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit cfg_held_valid = 0;
  logic [1:0] cfg_held_kind = 0;
  logic [31:0] cfg_held_data = 0;

  // Stream monitor state
  stream_kind_t stream_kind = STREAM_NONE;
  ready_kind_t ready_kind = READY_HIGH;
  int beat_count = 0;
  longint last_beat_time = 0;
  longint ready_low_cycles = 0;
  int stall_left = 0;
  bit opening_stall = 0;
  bit held_valid = 0;
  logic [63:0] held_data = 0;
  logic held_last = 0;

  // Reset bookkeeping
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  // Interrupt monitor
  longint irq_rise_cycle = 0;
  longint irq_fall_cycle = 0;
  int irq_rises = 0;
  bit irq_seen_high = 0;

  // Register polling during an alignment
  logic [31:0] delay_seen [$];
  logic [31:0] gain_i_seen [$];
  logic [31:0] gain_q_seen [$];

  // Reads of the results run, one entry per round
  longint round_time [$];
  logic [31:0] round_used [$];
  logic [31:0] round_gain_i [$];
  logic [31:0] round_gain_q [$];
  logic [31:0] round_delay [$];
  logic [31:0] used_before = 0;
  logic [31:0] delay_before = 0;
  bit packet_closed = 0;

  // Last alignment
  longint start_time = 0;
  longint start_cycle = 0;
  logic [31:0] old_delay = 0;
  logic [31:0] old_gain_i = 0;
  logic [31:0] old_gain_q = 0;
  logic [31:0] tap_staged [8];

  // Reporting

  int misses = 0;
  string first_miss = "";

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (at %0d ps, case %s)", test_name, message, $time, case_name);
      $finish;
    end
  endtask

  // A miss leaves the block in a known state, so the run goes on and fails at its end. This keeps
  // the other checks of the run visible while a packet length is still wrong.
  task automatic miss(input string message);
    if (misses == 0)
      first_miss = $sformatf("%s, at %0d ps in case %s", message, $time, case_name);
    misses++;
    $display("MISS %s: %s (at %0d ps, case %s)", test_name, message, $time, case_name);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
  endtask

  task automatic note(input string message);
    $display("note %0d ns: %s", $time / 1000, message);
  endtask

  // Clocks and input streams

  function automatic longint edge_at_or_after(input longint phase, input longint period, input longint time_ps);
    longint count;

    count = (time_ps - phase) / period;
    if (phase + count * period < time_ps)
      count++;
    return phase + count * period;
  endfunction

  function automatic void present_tx(input longint edge_time);
    longint offset;
    longint line;
    logic [31:0] value;
    logic trigger;

    filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
    value = filler;
    trigger = 0;
    if (frame_on) begin
      offset = edge_time - tx_frame;
      if (offset >= 0 && offset % TX_PERIOD == 0) begin
        line = offset / TX_PERIOD;
        if (line < longint'(tx_samples.size())) begin
          value = tx_samples[line];
          trigger = trigger_on && line == trigger_index;
        end
      end
    end
    foreach (extra_triggers[i])
      if (extra_triggers[i] == edge_time)
        trigger = 1;
    tx_data = value;
    tx_trigger = trigger;
  endfunction

  function automatic void present_orx(input longint edge_time);
    longint offset;
    longint line;
    logic [31:0] value;

    value = ~filler;
    if (orx_silent)
      value = 0;
    else if (frame_on) begin
      offset = edge_time - orx_frame;
      if (offset >= 0 && offset % ORX_PERIOD == 0) begin
        line = offset / ORX_PERIOD;
        if (line < longint'(obs_samples.size()))
          value = obs_samples[line];
      end
    end
    orx_data = value;
  endfunction

  // Each clock rises on its own phase grid and stretches its low time when the grid moves.
  initial begin : core_clock
    longint next;

    core_clk = 0;
    wait (clocks_on);
    next = edge_at_or_after(core_phase, CORE_PERIOD, $time);
    forever begin
      #(next - $time);
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      next = edge_at_or_after(core_phase, CORE_PERIOD, $time + CORE_PERIOD / 2);
    end
  end

  initial begin : cfg_clock
    longint next;

    cfg_clk = 0;
    wait (clocks_on);
    next = edge_at_or_after(cfg_phase, CFG_PERIOD, $time);
    forever begin
      #(next - $time);
      cfg_clk = 1;
      cfg_cycle++;
      #(CFG_PERIOD / 2);
      cfg_clk = 0;
      next = edge_at_or_after(cfg_phase, CFG_PERIOD, $time + CFG_PERIOD / 2);
    end
  end

  initial begin : tx_clock
    longint next;

    tx_clk = 0;
    tx_data = 0;
    tx_trigger = 0;
    wait (clocks_on);
    next = edge_at_or_after(tx_phase, TX_PERIOD, $time);
    forever begin
      present_tx(next);
      #(next - $time);
      tx_clk = 1;
      #(TX_PERIOD / 2);
      tx_clk = 0;
      next = edge_at_or_after(tx_phase, TX_PERIOD, $time + TX_PERIOD / 2);
    end
  end

  initial begin : orx_clock
    longint next;

    orx_clk = 0;
    orx_data = 0;
    wait (clocks_on);
    next = edge_at_or_after(orx_phase, ORX_PERIOD, $time);
    forever begin
      present_orx(next);
      #(next - $time);
      orx_clk = 1;
      #(ORX_PERIOD / 2);
      orx_clk = 0;
      next = edge_at_or_after(orx_phase, ORX_PERIOD, $time + ORX_PERIOD / 2);
    end
  end

  initial begin : shift_clock
    shift_clk = 0;
    forever begin
      #(SHIFT_PERIOD / 2);
      shift_clk = ~shift_clk;
    end
  end

  // AXI4-Lite master

  always @(negedge cfg_clk) begin
    s_axil_bready <= axi_ready_random ? ($urandom_range(3) != 0) : 1'b1;
    s_axil_rready <= axi_ready_random ? ($urandom_range(3) != 0) : 1'b1;
  end

  // Write and read requests are served by one process each, so that the many call sites stay
  // small once Verilator inlines them.
  logic [11:0] write_address = 0;
  logic [31:0] write_data = 0;
  logic [3:0] write_strobe = 0;
  int write_address_delay = 0;
  int write_data_delay = 0;
  bit write_hold = 0;
  bit write_aborted = 0;
  int write_requests = 0;
  int write_served = 0;
  logic [11:0] read_address = 0;
  logic [31:0] read_data = 0;
  bit read_hold = 0;
  bit read_aborted = 0;
  int read_requests = 0;
  int read_served = 0;
  event write_asked;
  event write_answered;
  event read_asked;
  event read_answered;

  initial begin : write_channel
    bit address_done;
    bit data_done;
    int cycles;

    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    forever begin
      while (write_requests == write_served)
        @(write_asked);
      address_done = 0;
      data_done = 0;
      write_aborted = 0;
      cycles = 0;
      forever begin
        @(negedge cfg_clk);
        if (!cfg_rst_n && !write_hold) begin
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
          write_aborted = 1;
          break;
        end
        if (address_done)
          s_axil_awvalid = 0;
        else if (cycles >= write_address_delay) begin
          s_axil_awaddr = write_address;
          s_axil_awvalid = 1;
        end
        if (data_done)
          s_axil_wvalid = 0;
        else if (cycles >= write_data_delay) begin
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strobe;
          s_axil_wvalid = 1;
        end
        if (address_done && data_done)
          break;
        @(posedge cfg_clk);
        if (s_axil_awvalid && s_axil_awready && cfg_rst_n)
          address_done = 1;
        if (s_axil_wvalid && s_axil_wready && cfg_rst_n)
          data_done = 1;
        if (address_done && data_done) begin
          write_accept_cycle = cfg_cycle;
          write_accept_time = $time;
        end
        cycles++;
        if (cycles > 2000)
          fail($sformatf("write to 0x%03h not accepted", write_address));
      end

      cycles = 0;
      while (!write_aborted) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n && !write_hold)
          write_aborted = 1;
        else if (s_axil_bvalid && s_axil_bready)
          break;
        cycles++;
        if (cycles > 2000)
          fail($sformatf("no write response from 0x%03h", write_address));
      end
      write_served++;
      -> write_answered;
    end
  end

  initial begin : read_channel
    int cycles;

    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    forever begin
      while (read_requests == read_served)
        @(read_asked);
      read_aborted = 0;
      read_data = 0;
      cycles = 0;
      @(negedge cfg_clk);
      s_axil_araddr = read_address;
      s_axil_arvalid = 1;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n && !read_hold) begin
          read_aborted = 1;
          break;
        end
        if (s_axil_arvalid && s_axil_arready && cfg_rst_n)
          break;
        cycles++;
        if (cycles > 2000)
          fail($sformatf("read of 0x%03h not accepted", read_address));
      end
      read_accept_cycle = cfg_cycle;
      @(negedge cfg_clk);
      s_axil_arvalid = 0;

      cycles = 0;
      while (!read_aborted) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n && !read_hold)
          read_aborted = 1;
        else if (s_axil_rvalid && s_axil_rready) begin
          read_data = s_axil_rdata;
          break;
        end
        cycles++;
        if (cycles > 2000)
          fail($sformatf("no read data from 0x%03h", read_address));
      end
      read_served++;
      -> read_answered;
    end
  end

  // Protocol and reset checks of the slave
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (monitors_on && !finished) begin
      if (cfg_reset_edges > RESET_EDGES) begin
        if (s_axil_awvalid && s_axil_awready)
          fail("write address accepted in cfg reset");
        if (s_axil_wvalid && s_axil_wready)
          fail("write data accepted in cfg reset");
        if (s_axil_arvalid && s_axil_arready)
          fail("read address accepted in cfg reset");
        if (s_axil_bvalid || s_axil_rvalid)
          fail("response valid in cfg reset");
        writes_open = 0;
        reads_open = 0;
        cfg_held_valid = 0;
      end else if (cfg_reset_edges == 0) begin
        if (s_axil_bvalid && s_axil_bresp != 0)
          fail("write response not OKAY");
        if (s_axil_rvalid && s_axil_rresp != 0)
          fail("read response not OKAY");
        if (cfg_held_valid) begin
          if (cfg_held_kind[0] && !s_axil_bvalid)
            fail("write response withdrawn before it was taken");
          if (cfg_held_kind[1] && (!s_axil_rvalid || s_axil_rdata !== cfg_held_data))
            fail("read data changed before it was taken");
        end
        if (s_axil_awvalid && s_axil_awready)
          writes_open++;
        if (s_axil_arvalid && s_axil_arready)
          reads_open++;
        if (s_axil_bvalid && s_axil_bready) begin
          if (writes_open == 0)
            fail("write response without a write");
          writes_open--;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (reads_open == 0)
            fail("read data without a read");
          reads_open--;
        end
        cfg_held_kind = {s_axil_rvalid && !s_axil_rready, s_axil_bvalid && !s_axil_bready};
        cfg_held_valid = cfg_held_kind != 0;
        cfg_held_data = s_axil_rdata;
      end
    end
  end

  // Interrupt edges, seen at cfg edges
  always @(posedge cfg_clk) begin
    if (monitors_on && cfg_rst_n) begin
      if (irq && !irq_seen_high) begin
        irq_rise_cycle = cfg_cycle;
        irq_rises++;
      end
      if (!irq && irq_seen_high)
        irq_fall_cycle = cfg_cycle;
    end
    irq_seen_high = irq;
  end

  // Stream sink

  always @(negedge core_clk) begin
    logic ready;
    int chance;

    if (opening_stall && m_axis_tvalid) begin
      opening_stall = 0;
      stall_left = 2500;
    end
    case (ready_kind)
      READY_HIGH:
        ready = 1;
      READY_RANDOM:
        ready = $urandom_range(3) != 0;
      default: begin
        ready = stall_left == 0;
        if (stall_left > 0)
          stall_left--;
        else begin
          chance = $urandom_range(999);
          if (chance < 2)
            stall_left = $urandom_range(1500, 200);
          else if (chance < 52)
            stall_left = $urandom_range(12, 1);
        end
      end
    endcase
    m_axis_tready = ready;
    if (!ready)
      ready_low_cycles++;
  end

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [63:0] want;

    if (stream_kind == STREAM_NONE)
      fail($sformatf("unexpected stream beat 0x%016h", data));

    // random data, where only the length and tlast are known
    if (stream_kind == STREAM_LENGTH) begin
      if (packet_closed)
        fail($sformatf("stream beat %0d after tlast", beat_count));
      packet_closed = last;
    end else begin
      if (beat_count >= int'(stream_beats.size()))
        fail($sformatf("stream beat %0d after the last of %0d", beat_count, stream_beats.size()));
      want = stream_beats[beat_count];
      if (stream_kind == STREAM_FULL && data !== want)
        fail($sformatf("stream beat %0d is 0x%016h, expected 0x%016h", beat_count, data, want));
      if (stream_kind == STREAM_OBSERVED && data[31:0] !== want[31:0])
        fail($sformatf("observed half of stream beat %0d is 0x%08h, expected 0x%08h", beat_count, data[31:0],
                       want[31:0]));
      if (last !== (beat_count == int'(stream_beats.size()) - 1))
        fail($sformatf("tlast is %0d at stream beat %0d of %0d", last, beat_count, stream_beats.size()));
    end
    beat_count++;
    last_beat_time = $time;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (monitors_on && !finished) begin
      if (core_reset_edges > RESET_EDGES && m_axis_tvalid)
        fail("tvalid in core reset");
      if (held_valid && core_reset_edges == 0
          && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail("stream beat changed while stalled");
      if (core_reset_edges <= RESET_EDGES && m_axis_tvalid && m_axis_tready)
        take_beat(m_axis_tdata, m_axis_tlast);
    end
    held_valid = core_rst_n && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
  end

  // Watchdog, at about twice the usual simulated time of each run
  initial begin : watchdog
    longint limit;
    string name;

    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload":
        limit = 120;
      "stalls", "idle_capture", "cfg_phase", "edges":
        limit = 150;
      "errors":
        limit = 340;
      "phases", "gain_phase":
        limit = 250;
      "resets_alone":
        limit = 600;
      "requests", "trigger":
        limit = 400;
      default:
        limit = 500;
    endcase
    #(limit * 1000000);
    fail("watchdog expired");
  end

  // Programme steps. Class tasks are compiled once each, where module tasks would be inlined at
  // every call.

  class Bench;

    // Vector files

    static function automatic int hex_digit(input byte character);
      if (character >= "0" && character <= "9")
        return character - "0";
      if (character >= "a" && character <= "f")
        return character - "a" + 10;
      if (character >= "A" && character <= "F")
        return character - "A" + 10;
      return -1;
    endfunction

    // Every line must hold one hex number of at most bits/4 digits and nothing else.
    static task automatic read_hex(input string path, input int bits, ref logic [255:0] values [$]);
      int file;
      int status;
      int digits;
      int digit;
      int line_number;
      string line;
      logic [255:0] value;

      values.delete();
      file = $fopen(path, "r");
      if (file == 0)
        fail($sformatf("cannot open %s", path));
      line_number = 0;
      while (!$feof(file)) begin
        line = "";
        status = $fgets(line, file);
        if (status == 0)
          break;
        line_number++;
        value = '0;
        digits = 0;
        for (int i = 0; i < line.len(); i++) begin
          if (line[i] == "\n" || line[i] == "\r")
            continue;
          digit = hex_digit(line[i]);
          if (digit < 0 || digits == bits / 4)
            fail($sformatf("%s line %0d is not a %0d-bit hex value", path, line_number, bits));
          value = (value << 4) | 256'(digit);
          digits++;
        end
        if (digits == 0)
          fail($sformatf("%s line %0d is empty", path, line_number));
        values.push_back(value);
      end
      $fclose(file);
    endtask

    static function automatic bit file_exists(input string path);
      int file;

      file = $fopen(path, "r");
      if (file == 0)
        return 0;
      $fclose(file);
      return 1;
    endfunction

    static function automatic bit case_exists(input string name);
      return file_exists({"tests/cases/", name, "/config.hex"});
    endfunction

    // A case may bring its own tap table, taps.hex in its folder, which line 12 of config.hex then
    // names with a value other than 0.
    static task automatic load_case(input string name);
      logic [255:0] values [$];
      string folder;

      case_name = name;
      folder = {"tests/cases/", name, "/"};

      read_hex({folder, "config.hex"}, 32, values);
      if (values.size() != 12 && values.size() != 13)
        fail($sformatf("config.hex has %0d lines, expected 12 or 13", values.size()));
      case_config[12] = 0;
      foreach (values[i])
        case_config[i] = values[i][31:0];
      case_taps = $sformatf("tests/cases/taps_t%0d.hex", TAPS);
      if (case_config[12] != 0)
        case_taps = {folder, "taps.hex"};
      else if (file_exists({folder, "taps.hex"}))
        fail("the case holds taps.hex, but line 12 of its config.hex does not name it");

      read_hex({folder, "expect.hex"}, 32, values);
      if (values.size() != 32)
        fail($sformatf("expect.hex has %0d lines, expected 32", values.size()));
      foreach (case_expect[i])
        case_expect[i] = values[i][31:0];

      read_hex({folder, "tx.hex"}, 32, values);
      if (values.size() != int'(case_config[10]))
        fail($sformatf("tx.hex has %0d lines, config says %0d", values.size(), case_config[10]));
      tx_samples.delete();
      foreach (values[i])
        tx_samples.push_back(values[i][31:0]);

      read_hex({folder, "obs.hex"}, 32, values);
      if (values.size() != int'(case_config[11]))
        fail($sformatf("obs.hex has %0d lines, config says %0d", values.size(), case_config[11]));
      obs_samples.delete();
      foreach (values[i])
        obs_samples.push_back(values[i][31:0]);

      read_hex({folder, "stream.hex"}, 64, values);
      if (values.size() != int'(case_expect[7]))
        fail($sformatf("stream.hex has %0d lines, expect.hex says %0d", values.size(), case_expect[7]));
      if (values.size() > OBSERVED)
        fail($sformatf("stream.hex has %0d lines, more than the observation", values.size()));
      stream_beats.delete();
      foreach (values[i])
        stream_beats.push_back(values[i][63:0]);

      tx_t0 = longint'(case_config[0]);
      orx_t0 = longint'(case_config[1]);
      core_t0 = longint'(case_config[2]);
      trigger_index = longint'(case_config[3]);
      if (trigger_index + 8192 + 64 > longint'(case_config[10]))
        fail("tx.hex ends before the capture does");
    endtask

    static task automatic load_taps();
      logic [255:0] values [$];

      read_hex(case_taps, 256, values);
      if (values.size() != 64)
        fail($sformatf("%s has %0d lines, expected 64", case_taps, values.size()));
      foreach (tap_words[i])
        tap_words[i] = values[i];
    endtask

    // Move the case's frame so that its trigger lands at or after the given time. Whole orx periods
    // keep the tx to orx phase of the case.
    static task automatic place_frame(input longint earliest_trigger, input longint step = ORX_PERIOD);
      longint nominal;
      longint shift;

      nominal = tx_t0 + trigger_index * TX_PERIOD;
      shift = earliest_trigger - nominal;
      if (shift % step != 0)
        shift = shift - shift % step + (shift > 0 ? step : 0);
      tx_frame = tx_t0 + shift;
      orx_frame = orx_t0 + shift;
      tx_phase = tx_frame;
      orx_phase = orx_frame;
      trigger_time = nominal + shift;
      extra_triggers.delete();
      trigger_on = 1;
      frame_on = 1;
    endtask

    // A transfer that a cfg reset cuts off returns with aborted set, unless hold is set, in which
    // case the request waits through the reset.
    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit aborted,
                                    input logic [3:0] strobe = 4'hF, input int address_delay = 0,
                                    input int data_delay = 0, input bit hold = 0);
      while (write_served != write_requests)
        @(write_answered);
      write_address = address;
      write_data = data;
      write_strobe = strobe;
      write_address_delay = address_delay;
      write_data_delay = data_delay;
      write_hold = hold;
      write_requests++;
      -> write_asked;
      while (write_served != write_requests)
        @(write_answered);
      aborted = write_aborted;
    endtask

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit aborted,
                                   input bit hold = 0);
      while (read_served != read_requests)
        @(read_answered);
      read_address = address;
      read_hold = hold;
      read_requests++;
      -> read_asked;
      while (read_served != read_requests)
        @(read_answered);
      data = read_data;
      aborted = read_aborted;
    endtask

    // Plain accesses where no reset is expected
    static task automatic write_register(input logic [11:0] address, input logic [31:0] data);
      bit aborted;

      axi_write(address, data, aborted);
      if (aborted)
        fail($sformatf("write to 0x%03h cut off by a reset", address));
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      bit aborted;

      axi_read(address, data, aborted);
      if (aborted)
        fail($sformatf("read of 0x%03h cut off by a reset", address));
    endtask

    static task automatic check_register(input logic [11:0] address, input logic [31:0] want, input string name);
      logic [31:0] value;

      read_register(address, value);
      expect_value(name, value, want);
    endtask

    // Resets

    static task automatic assert_resets(input bit core, input bit tx, input bit orx, input bit cfg);
      if (core)
        core_rst_n = 0;
      if (tx)
        tx_rst_n = 0;
      if (orx)
        orx_rst_n = 0;
      if (cfg)
        cfg_rst_n = 0;
    endtask

    static task automatic release_resets();
      core_rst_n = 1;
      tx_rst_n = 1;
      orx_rst_n = 1;
      cfg_rst_n = 1;
    endtask

    // An access in the first cycle after each release: a trigger on tx, an ID read on cfg.
    // Neither domain is armed, so the trigger must be ignored.
    static task automatic reset_pulse(input bit core, input bit tx, input bit orx, input bit cfg, input longint length,
                                      input bit access = 1);
      logic [31:0] value;
      bit aborted;

      assert_resets(core, tx, orx, cfg);
      #(length);
      release_resets();
      if (access && tx)
        extra_triggers.push_back(edge_at_or_after(tx_phase, TX_PERIOD, $time + TX_PERIOD / 2));
      if (access && cfg) begin
        axi_read(ADDR_ID, value, aborted);
        expect_value("ID in the first access after cfg reset", value, ID_VALUE);
      end
    endtask

    // Programming

    // Load the tap table. The block must fall idle after every write.
    static task automatic write_taps();
      logic [31:0] word;

      for (int phase = 0; phase < 64; phase++) begin
        for (int k = 0; k < 8; k++) begin
          word = tap_words[phase][32 * k +: 32];
          if (word !== tap_staged[k]) begin
            write_register(ADDR_TAP_DATA0 + 12'(4 * k), word);
            tap_staged[k] = word;
          end
        end
        write_register(ADDR_TAP_PHASE, phase);
        write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
        wait_idle();
      end
      loaded_taps = case_taps;
    endtask

    // Poll STATUS until the block has nothing running or pending.
    static task automatic wait_idle(input int limit = 400);
      logic [31:0] status;

      for (int i = 0; i < limit; i++) begin
        read_register(ADDR_STATUS, status);
        if (!status[TAP_PENDING] && !status[BUSY] && !status[START_PENDING])
          return;
      end
      fail($sformatf("block not idle, STATUS 0x%08h", status));
    endtask

    static task automatic reset_staging();
      foreach (tap_staged[k])
        tap_staged[k] = 0;
    endtask

    // Configuration registers from config.hex, read back through their field masks
    static task automatic program_case(input int iterations = -1);
      logic [31:0] config_value;

      config_value = case_config[6];
      if (iterations >= 0)
        config_value = {config_value[31:4], 4'(iterations)};
      write_register(ADDR_CONFIG, config_value);
      write_register(ADDR_ORX_OFFSET, case_config[4]);
      write_register(ADDR_DELAY_INIT, case_config[5]);
      write_register(ADDR_GAIN_THRESHOLD, case_config[7]);
      write_register(ADDR_USED_FLOOR, case_config[8]);
      write_register(ADDR_PIVOT_FLOOR, case_config[9]);
      write_register(ADDR_IRQ_ENABLE, 32'h3);
      check_register(ADDR_CONFIG, config_value & 32'h10F, "CONFIG");
      check_register(ADDR_ORX_OFFSET, case_config[4] & 32'hFFF, "ORX_OFFSET");
      check_register(ADDR_DELAY_INIT, case_config[5], "DELAY_INIT");
      check_register(ADDR_GAIN_THRESHOLD, case_config[7] & 32'h3FFFF, "GAIN_THRESHOLD");
      check_register(ADDR_USED_FLOOR, case_config[8] & 32'hFFF, "USED_FLOOR");
      check_register(ADDR_PIVOT_FLOOR, case_config[9], "PIVOT_FLOOR");
      check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    endtask

    // Register values after a cfg reset
    static task automatic check_reset_values();
      check_register(ADDR_ID, ID_VALUE, "ID");
      check_register(ADDR_COMMAND, 0, "COMMAND");
      check_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after reset");
      check_register(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
      check_register(ADDR_CONFIG, 32'h8, "CONFIG after reset");
      check_register(ADDR_ORX_OFFSET, 16, "ORX_OFFSET after reset");
      check_register(ADDR_DELAY_INIT, 0, "DELAY_INIT after reset");
      check_register(ADDR_GAIN_THRESHOLD, 64, "GAIN_THRESHOLD after reset");
      check_register(ADDR_USED_FLOOR, 1024, "USED_FLOOR after reset");
      check_register(ADDR_PIVOT_FLOOR, 1, "PIVOT_FLOOR after reset");
      check_register(ADDR_TAP_PHASE, 0, "TAP_PHASE after reset");
      for (int k = 0; k < 8; k++)
        check_register(ADDR_TAP_DATA0 + 12'(4 * k), 0, $sformatf("TAP_DATA%0d after reset", k));
    endtask

    // Results of a block that has not finished any alignment since reset
    static task automatic check_cleared_results();
      check_register(ADDR_STATUS, 0, "STATUS after reset");
      check_register(ADDR_DELAY, 0, "DELAY after reset");
      check_register(ADDR_GAIN_I, 0, "GAIN_I after reset");
      check_register(ADDR_GAIN_Q, 0, "GAIN_Q after reset");
      check_register(ADDR_USED_COUNT, 0, "USED_COUNT after reset");
      check_register(ADDR_TRIGGER_LAG, 0, "TRIGGER_LAG after reset");
      check_register(ADDR_CAPTURE_CYCLES, 0, "CAPTURE_CYCLES after reset");
      check_register(ADDR_ALIGN_CYCLES, 0, "ALIGN_CYCLES after reset");
      check_register(ADDR_PASS_CYCLES, 0, "PASS_CYCLES after reset");
    endtask

    // One alignment

    static task automatic remember_results();
      read_register(ADDR_DELAY, old_delay);
      read_register(ADDR_GAIN_I, old_gain_i);
      read_register(ADDR_GAIN_Q, old_gain_q);
    endtask

    static function automatic bit error_case();
      return case_expect[6][1];
    endfunction

    // Place the frame, then write START in time for its trigger. The first alignment of a run
    // keeps the case's own frame when there is time.
    static task automatic start_alignment(input check_kind_t kind, input longint lead = TRIGGER_LEAD,
                                          input bit own_frame = 0);
      longint nominal;

      beat_count = 0;
      ready_low_cycles = 0;
      delay_seen.delete();
      gain_i_seen.delete();
      gain_q_seen.delete();
      if (kind == CHECK_FULL)
        stream_kind = case_expect[7] == 0 ? STREAM_NONE : STREAM_FULL;
      else if (kind == CHECK_PARTIAL) begin
        check_partial_packet();
        stream_kind = STREAM_OBSERVED;
      end else
        stream_kind = STREAM_NONE;

      nominal = tx_t0 + trigger_index * TX_PERIOD;
      if (own_frame && $time + lead <= nominal)
        place_frame(nominal);
      else begin
        if (own_frame)
          note("taps and registers took too long for the case's own frame, the frame is moved");
        place_frame($time + lead);
      end
      start_time = $time;
      write_register(ADDR_COMMAND, COMMAND_START);
      start_cycle = write_accept_cycle;
      if ($time > trigger_time - 200000)
        fail("START accepted too close to the trigger");
    endtask

    // Time to allow for one alignment of the loaded case
    static function automatic longint alignment_budget(input int passes);
      return trigger_time - $time + 8800000 + longint'(passes + 1) * 3900000 + 2000000
             + ready_low_cycles * CORE_PERIOD;
    endfunction

    static function automatic int configured_passes();
      int passes;

      passes = int'(case_config[6][3:0]);
      return passes == 0 || passes > 8 ? 8 : passes;
    endfunction

    static task automatic wait_for_irq(input int passes, input bit poll = 0);
      longint deadline;
      logic [31:0] value;
      bit aborted;

      deadline = $time + alignment_budget(passes);
      while (!irq) begin
        if (poll) begin
          axi_read(ADDR_DELAY, value, aborted);
          if (!aborted && (delay_seen.size() == 0 || delay_seen[$] !== value))
            delay_seen.push_back(value);
          axi_read(ADDR_GAIN_I, value, aborted);
          if (!aborted && (gain_i_seen.size() == 0 || gain_i_seen[$] !== value))
            gain_i_seen.push_back(value);
          axi_read(ADDR_GAIN_Q, value, aborted);
          if (!aborted && (gain_q_seen.size() == 0 || gain_q_seen[$] !== value))
            gain_q_seen.push_back(value);
        end else
          @(posedge cfg_clk);
        if ($time > deadline + ready_low_cycles * CORE_PERIOD)
          fail("no interrupt at the end of the alignment");
      end
      if (beat_count != (stream_kind == STREAM_NONE ? 0 : int'(stream_beats.size())))
        fail($sformatf("interrupt after %0d stream beats", beat_count));
    endtask

    // The values that DELAY and the gains went through must end with the per-pass results of
    // the model, each seen once. At most two older values may come before them.
    static task automatic check_sequence(input string name, ref logic [31:0] seen [$], input int first,
                                         input int passes);
      logic [31:0] want [$];
      int extra;

      for (int pass = 0; pass < passes; pass++)
        if (want.size() == 0 || want[$] !== case_expect[first + pass])
          want.push_back(case_expect[first + pass]);
      extra = seen.size() - want.size();
      if (extra < 0 || extra > 2)
        fail($sformatf("%s took %0d values during the alignment, the model %0d", name, seen.size(), want.size()));
      foreach (want[i])
        if (seen[extra + i] !== want[i])
          fail($sformatf("%s took 0x%08h as its value %0d during the alignment, the model 0x%08h", name,
                         seen[extra + i], i, want[i]));
    endtask

    // STATUS as expect.hex gives it, with BUSY, TAP_PENDING and START_PENDING at 0
    static task automatic check_status(input logic [31:0] want, input logic [31:0] mask);
      logic [31:0] status;

      // A class task in Verilator 5.046 loses its local updates when it leaves a suspending loop with
      // break or continue, so loops in the class end on their condition.
      read_register(ADDR_STATUS, status);
      for (int i = 0; i < 64 && (status[BUSY] || status[TAP_PENDING] || status[START_PENDING]); i++)
        read_register(ADDR_STATUS, status);
      if (status[BUSY] || status[TAP_PENDING] || status[START_PENDING])
        fail($sformatf("STATUS 0x%08h still busy after the interrupt", status));
      if (status[31:11] != 0)
        fail($sformatf("STATUS 0x%08h has unused bits set", status));
      if ((status & mask) !== (want & mask))
        fail($sformatf("STATUS is 0x%08h, expected 0x%08h (mask 0x%08h)", status, want, mask));
    endtask

    static task automatic clear_irq(input logic [31:0] bits);
      write_register(ADDR_IRQ_STATUS, bits);
      check_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
      repeat (4)
        @(posedge cfg_clk);
      if (irq)
        fail("irq still high after IRQ_STATUS was cleared");
    endtask

    // An alignment that ended without a solve keeps the old delay and gain, or shows the zero
    // gain that START loads.
    static task automatic check_kept_results();
      logic [31:0] delay;
      logic [31:0] gain_i;
      logic [31:0] gain_q;

      read_register(ADDR_DELAY, delay);
      read_register(ADDR_GAIN_I, gain_i);
      read_register(ADDR_GAIN_Q, gain_q);
      if (!(delay === old_delay && gain_i === old_gain_i && gain_q === old_gain_q) && !(gain_i === 0 && gain_q === 0))
        fail($sformatf("DELAY 0x%08h and gain 0x%08h 0x%08h after an aborted alignment, before 0x%08h 0x%08h 0x%08h",
                       delay, gain_i, gain_q, old_delay, old_gain_i, old_gain_q));
    endtask

    // Results after the interrupt. A partial check runs fewer passes than the case and knows only
    // the per-pass results, the lag and the observed half of the stream.
    static task automatic check_results(input check_kind_t kind, input int passes = 0);
      logic [31:0] value;
      logic [31:0] irq_bits;

      if (kind == CHECK_FULL) begin
        check_register(ADDR_TRIGGER_LAG, case_expect[0], "TRIGGER_LAG");
        check_register(ADDR_DELAY, case_expect[1], "DELAY");
        check_register(ADDR_GAIN_I, case_expect[2], "GAIN_I");
        check_register(ADDR_GAIN_Q, case_expect[3], "GAIN_Q");
        check_register(ADDR_USED_COUNT, case_expect[4], "USED_COUNT");
        check_status(case_expect[5], 32'hFFFFFFFF);
        irq_bits = case_expect[6];
        if (case_expect[7] != 0)
          check_packet(case_expect[1]);
      end else if (kind == CHECK_PARTIAL) begin
        check_register(ADDR_TRIGGER_LAG, case_expect[0], "TRIGGER_LAG");
        check_register(ADDR_DELAY, case_expect[8 + passes - 1], $sformatf("DELAY after %0d passes", passes));
        check_register(ADDR_GAIN_I, case_expect[16 + passes - 1], $sformatf("GAIN_I after %0d passes", passes));
        check_register(ADDR_GAIN_Q, case_expect[24 + passes - 1], $sformatf("GAIN_Q after %0d passes", passes));
        check_register(ADDR_USED_COUNT,
                       inside_count(passes == 1 ? start_delay(case_expect[0]) : case_expect[8 + passes - 2]),
                       $sformatf("USED_COUNT after %0d passes", passes));
        check_status({24'h0, 4'(passes), 4'h0}, 32'hFFFFFFFB);
        irq_bits = 1;
        check_packet(case_expect[8 + passes - 1]);
      end else begin
        check_kept_results();
        check_status(32'h308, 32'hFFFFFF0B);
        irq_bits = 2;
      end
      read_register(ADDR_IRQ_STATUS, value);
      expect_value("IRQ_STATUS", value, irq_bits);
      if (!irq)
        fail("irq low with IRQ_STATUS set and enabled");
      clear_irq(value);
      stream_kind = STREAM_NONE;
    endtask

    static task automatic begin_alignment(input check_kind_t kind = CHECK_FULL, input int passes = 0,
                                          input longint lead = TRIGGER_LEAD, input bit own_frame = 0);
      remember_results();
      program_case(kind == CHECK_PARTIAL ? passes : -1);
      start_alignment(kind, lead, own_frame);
    endtask

    static task automatic finish_alignment(input check_kind_t kind = CHECK_FULL, input int passes = 0,
                                           input bit poll = 0);
      wait_for_irq(kind == CHECK_PARTIAL ? passes : configured_passes(), poll);
      check_results(kind, passes);
      if (poll) begin
        check_sequence("DELAY", delay_seen, 8, int'(case_expect[5][7:4]));
        check_sequence("GAIN_I", gain_i_seen, 16, int'(case_expect[5][7:4]));
        check_sequence("GAIN_Q", gain_q_seen, 24, int'(case_expect[5][7:4]));
      end
    endtask

    // A whole alignment of the loaded case
    static task automatic align(input check_kind_t kind = CHECK_FULL, input int passes = 0, input bit poll = 0,
                                input bit own_frame = 0);
      begin_alignment(kind, passes, TRIGGER_LEAD, own_frame);
      finish_alignment(kind, passes, poll);
    endtask

    // Power-on

    static task automatic power_on(input string first_case, input bit odd_cfg = 0,
                                   input longint reset_length = 100000);
      test_mode = 0;
      scan_en = 0;
      scan_in = 0;
      occ_core_pulses = 0;
      occ_tx_pulses = 0;
      m_axis_tready = 1;
      assert_resets(1, 1, 1, 1);
      load_case(first_case);
      load_taps();
      reset_staging();
      core_phase = core_t0;
      cfg_phase = core_t0 + (odd_cfg ? CORE_PERIOD : 0);
      place_frame(tx_t0 + trigger_index * TX_PERIOD);
      clocks_on = 1;
      #(reset_length);
      release_resets();
      repeat (4)
        @(posedge cfg_clk);
      monitors_on = 1;
      check_reset_values();
      check_cleared_results();
    endtask

    // Workload and stalls

    static task automatic test_workload(input bit stalls);
      logic [31:0] align_cycles;
      logic [31:0] pass_cycles;
      logic [31:0] capture_cycles;
      longint capture_end;
      longint outside;
      longint low;
      longint high;

      power_on("workload");
      write_taps();
      if (stalls) begin
        ready_kind = READY_STALLS;
        opening_stall = 1;
      end
      align(CHECK_FULL, 0, 1, 1);

      read_register(ADDR_ALIGN_CYCLES, align_cycles);
      read_register(ADDR_PASS_CYCLES, pass_cycles);
      read_register(ADDR_CAPTURE_CYCLES, capture_cycles);
      if (!stalls) begin
        $display("FIGURE align_cycles %0d", align_cycles);
        $display("FIGURE pass_cycles %0d", pass_cycles);
        $display("FIGURE capture_cycles %0d", capture_cycles);
      end else
        note($sformatf("align_cycles %0d with %0d stalled cycles", align_cycles, ready_low_cycles));

      // ALIGN_CYCLES must lie within 64 core cycles of the time from the end of the capture, as seen
      // at the ports, to the last beat. CAPTURE_CYCLES starts between START and the trigger.
      capture_end = capture_end_time();
      outside = (last_beat_time - capture_end) / CORE_PERIOD;
      note($sformatf("ALIGN_CYCLES %0d, from the ports %0d", align_cycles, outside));
      if (longint'(align_cycles) > outside + 64 || longint'(align_cycles) < outside - 64)
        fail($sformatf("ALIGN_CYCLES %0d against %0d measured at the ports", align_cycles, outside));
      if (pass_cycles < 4096 || pass_cycles > align_cycles)
        fail($sformatf("PASS_CYCLES %0d out of range", pass_cycles));
      if (!stalls && (align_cycles > 38000 || pass_cycles > 4200))
        fail($sformatf("ALIGN_CYCLES %0d or PASS_CYCLES %0d over the required 38,000 and 4,200", align_cycles,
                       pass_cycles));
      low = (capture_end - trigger_time) / CORE_PERIOD - 64;
      high = (capture_end - start_time) / CORE_PERIOD + 64;
      if (longint'(capture_cycles) < low || longint'(capture_cycles) > high)
        fail($sformatf("CAPTURE_CYCLES %0d outside %0d to %0d", capture_cycles, low, high));
    endtask

    // Helpers for the runs

    static task automatic wait_until(input longint time_ps);
      if (time_ps > $time)
        #(time_ps - $time);
    endtask

    static task automatic wait_cfg_cycles(input int count);
      repeat (count)
        @(posedge cfg_clk);
    endtask

    // Wait for the whole stream of an alignment whose events are not reported
    static task automatic wait_beats(input longint budget);
      longint deadline;

      deadline = $time + budget;
      while (beat_count != int'(stream_beats.size())) begin
        @(posedge cfg_clk);
        if ($time > deadline)
          fail($sformatf("stream stopped after %0d beats", beat_count));
      end
    endtask

    // The later of tx sample 8191 and observation sample 2047 at the ports. The observation starts
    // ORX_OFFSET plus two to three orx cycles after the trigger.
    static function automatic longint capture_end_time();
      longint tx_end;
      longint orx_end;

      tx_end = trigger_time + 8191 * TX_PERIOD;
      orx_end = trigger_time + (longint'(case_config[4]) + 2050) * ORX_PERIOD;
      return tx_end > orx_end ? tx_end : orx_end;
    endfunction

    // Tap phase that the final delay of the loaded case uses
    static function automatic int final_phase();
      logic [31:0] phase;

      phase = (case_expect[1] + 32'd512) >> 10;
      return int'(phase[5:0]);
    endfunction

    // Tap phase of the first fit pass of the loaded case
    static function automatic int start_phase();
      logic [31:0] start;

      start = case_config[5] + ((case_expect[0] - 32'd3) << 16);
      start = (start + 32'd512) >> 10;
      return int'(start[5:0]);
    endfunction

    // Delay of the first fit pass for a measured lag
    static function automatic logic [31:0] start_delay(input logic [31:0] lag);
      longint delay;

      delay = longint'($signed(case_config[5])) + (longint'(lag) - 3) * 65536;
      if (delay > 268435456)
        delay = 268435456;
      if (delay < -268435456)
        delay = -268435456;
      return delay[31:0];
    endfunction

    static function automatic longint tap_phase(input logic [31:0] delay);
      return (longint'($signed(delay)) + 512) >>> 10;
    endfunction

    // The observation samples whose taps all lie inside the transmit buffer at a delay. They are
    // the used samples of a fit pass and the beats of an output pass, and they form one run.
    static function automatic void inside_run(input logic [31:0] delay, output int first, output int count);
      longint whole;
      longint base;

      whole = tap_phase(delay) >>> 6;
      first = -1;
      count = 0;
      for (int n = 0; n < OBSERVED; n++) begin
        base = 4 * longint'(n) + whole - (TAPS / 2 - 1);
        if (base >= 0 && base + TAPS - 1 < TRANSMITTED) begin
          if (first < 0)
            first = n;
          count++;
        end
      end
    endfunction

    static function automatic int inside_count(input logic [31:0] delay);
      int first;
      int count;

      inside_run(delay, first, count);
      return count;
    endfunction

    // The packet that an output pass at this delay sends
    static task automatic check_packet(input logic [31:0] delay);
      int first;
      int count;

      inside_run(delay, first, count);
      if (beat_count != count)
        miss($sformatf("packet of %0d beats at DELAY 0x%08h, where %0d samples (%0d to %0d) have their taps inside",
                       beat_count, delay, count, first, first + count - 1));
    endtask

    // A partial check compares the observed half of each beat with stream.hex, which holds the
    // packet at the final delay. The delay after the first pass must give the same run of samples.
    static task automatic check_partial_packet();
      int first;
      int count;
      int final_first;
      int final_count;

      inside_run(case_expect[8], first, count);
      inside_run(case_expect[1], final_first, final_count);
      if (first != final_first || count != final_count)
        fail($sformatf("the packet after one pass would hold samples %0d to %0d, not those of stream.hex", first,
                       first + count - 1));
    endtask

    static task automatic stage_tap_word(input int phase);
      for (int k = 0; k < 8; k++) begin
        write_register(ADDR_TAP_DATA0 + 12'(4 * k), tap_words[phase][32 * k +: 32]);
        tap_staged[k] = tap_words[phase][32 * k +: 32];
      end
      write_register(ADDR_TAP_PHASE, phase);
    endtask

    // A core reset ends the alignment. Beats taken on the first three edges after the assertion
    // are still checked as usual, and any later beat fails.
    static task automatic core_reset(input longint length);
      longint asserted;

      asserted = $time;
      core_rst_n = 0;
      repeat (RESET_EDGES + 1)
        @(posedge core_clk);
      stream_kind = STREAM_NONE;
      wait_until(asserted + length);
      core_rst_n = 1;
    endtask

    // After a core reset the block must fall idle. It may report the aborted capture (code 3) or
    // nothing at all.
    static task automatic check_core_abort();
      logic [31:0] value;
      logic [31:0] status;

      wait_idle();
      read_register(ADDR_IRQ_STATUS, value);
      if (value == 2) begin
        read_register(ADDR_STATUS, status);
        if (status[9:8] != 3 || !status[3])
          fail($sformatf("STATUS 0x%08h with an error event after a core reset", status));
        clear_irq(value);
      end else if (value != 0)
        fail($sformatf("IRQ_STATUS 0x%08h after a core reset", value));
    endtask

    // A core reset away from any solve. The registers live in cfg, so USED_COUNT keeps the count
    // of the last solve before the reset.
    static task automatic core_abort(input longint length);
      logic [31:0] used;

      read_register(ADDR_USED_COUNT, used);
      core_reset(length);
      check_core_abort();
      check_register(ADDR_USED_COUNT, used, "USED_COUNT after a core reset");
    endtask

    // Wait until the block is idle without an event, or raises irq. Returns 1 on irq.
    static task automatic wait_irq_or_idle(input longint deadline, output bit raised);
      logic [31:0] status;

      raised = 0;
      forever begin
        if (irq) begin
          raised = 1;
          return;
        end
        read_register(ADDR_STATUS, status);
        if (!status[BUSY] && !status[TAP_PENDING] && !status[START_PENDING] && !irq)
          return;
        if ($time > deadline)
          fail("alignment neither ended nor raised irq");
      end
    endtask

    // Resets alone in mid-traffic

    // One fit pass and the output pass, with one reset of a given domain at a given time. tx and orx
    // resets after the capture must change nothing.
    static task automatic pass_with_reset(input int which, input longint after_capture);
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(capture_end_time() + after_capture);
      reset_by_number(which, 50000);
      finish_alignment(CHECK_PARTIAL, 1);
    endtask

    // A core reset 25 ps ahead of a core edge in the middle of the output pass. Every beat taken
    // until tvalid falls is compared in full, so a beat that mixes old and cleared fields fails.
    static task automatic core_reset_in_packet();
      logic [31:0] used;

      begin_alignment(CHECK_FULL);
      wait (beat_count >= 1000);
      read_register(ADDR_USED_COUNT, used);
      @(posedge core_clk);
      #(CORE_PERIOD - 25);
      core_reset(RESET_MIN);
      check_core_abort();
      check_register(ADDR_USED_COUNT, used, "USED_COUNT after a core reset");
    endtask

    // A tx or orx reset in mid-capture, at a given time after an orx edge. Observation samples are
    // written at orx edges, so the offset decides what is in flight in either FIFO and in the
    // packer. The next capture must hold only its own samples, so its first pass gives the case's
    // DELAY, gain and used count.
    static task automatic abort_and_recapture(input int which, input longint offset);
      longint orx_edge;

      begin_alignment(CHECK_ABORTED);
      orx_edge = edge_at_or_after(orx_phase, ORX_PERIOD, trigger_time + 1500000);
      wait_until(orx_edge + offset);
      reset_pulse(0, which == 1, which == 2, 0, RESET_MIN, 0);
      finish_alignment(CHECK_ABORTED);
      align(CHECK_PARTIAL, 1);
    endtask

    static task automatic test_resets_alone();
      logic [31:0] value;
      bit aborted;
      int rises;

      power_on("converge");
      write_taps();

      // tx during the capture, orx during the fit pass
      begin_alignment(CHECK_ABORTED);
      wait_until(trigger_time + 4000000);
      reset_pulse(0, 1, 0, 0, 50000);
      finish_alignment(CHECK_ABORTED);
      pass_with_reset(2, 1500000);

      // orx during the capture, tx during the output pass
      begin_alignment(CHECK_ABORTED);
      wait_until(trigger_time + 2000000);
      reset_pulse(0, 0, 1, 0, 50000);
      finish_alignment(CHECK_ABORTED);
      pass_with_reset(1, 5000000);

      // core during the fit pass, then during the output pass
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(capture_end_time() + 2000000);
      core_abort(50000);
      begin_alignment(CHECK_PARTIAL, 1);
      wait (beat_count >= 700);
      core_abort(50000);
      core_reset_in_packet();

      // cfg during a register read in the middle of the alignment. The alignment runs on and
      // streams, its events are dropped, and a read held through the reset completes after it.
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(capture_end_time() + 2000000);
      rises = irq_rises;
      fork
        axi_read(ADDR_DELAY, value, aborted);
        begin
          @(posedge cfg_clk);
          #(200);
          cfg_rst_n = 0;
        end
      join
      if (!aborted)
        fail("read finished across a cfg reset");
      fork
        begin
          axi_read(ADDR_ID, value, aborted, 1);
          expect_value("ID read held through cfg reset", value, ID_VALUE);
        end
        begin
          #(50000);
          cfg_rst_n = 1;
        end
      join
      reset_staging();
      wait_beats(alignment_budget(1));
      wait_idle();
      check_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after an alignment across a cfg reset");
      if (irq || irq_rises != rises)
        fail("irq raised by an alignment whose cfg side was reset");
      check_reset_values();

      // tx resets at four quarters of the orx cycle and orx resets between them. An orx period holds
      // exactly four tx samples, so the orx resets fall at each place of a sample in its packed word.
      for (int step = 0; step < 4; step++) begin
        abort_and_recapture(1, longint'(step) * ORX_PERIOD / 4);
        abort_and_recapture(2, longint'(step) * ORX_PERIOD / 4 + ORX_PERIOD / 8);
      end

      align();
    endtask

    // Resets at their minimum length

    static task automatic reset_by_number(input int which, input longint length);
      case (which)
        0:
          core_reset(length);
        1:
          reset_pulse(0, 1, 0, 0, length, 0);
        2:
          reset_pulse(0, 0, 1, 0, length, 0);
        default:
          reset_pulse(0, 0, 0, 1, length, 0);
      endcase
    endtask

    // One reset at a random time of a random stage of a one-pass alignment, and its outcome
    static task automatic random_reset(input int which);
      bit in_capture;
      longint when;
      int rises;
      string names [4] = '{"core", "tx", "orx", "cfg"};

      in_capture = $urandom_range(1);
      begin_alignment(in_capture && (which == 1 || which == 2) ? CHECK_ABORTED : CHECK_PARTIAL, 1);
      if (in_capture)
        when = trigger_time + 200000 + longint'($urandom_range(7900000));
      else
        when = capture_end_time() + 300000 + longint'($urandom_range(6500000));
      note($sformatf("%s reset at %0d ns, %s", names[which], when / 1000, in_capture ? "capture" : "passes"));
      wait_until(when);
      rises = irq_rises;
      reset_by_number(which, RESET_MIN);
      case (which)
        0:
          check_core_abort();
        1, 2:
          finish_alignment(in_capture ? CHECK_ABORTED : CHECK_PARTIAL, 1);
        default: begin
          reset_staging();
          wait_beats(alignment_budget(1));
          wait_idle();
          check_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after an alignment across a cfg reset");
          if (irq_rises != rises)
            fail("irq raised by an alignment whose cfg side was reset");
          check_reset_values();
        end
      endcase
    endtask

    // Write a command and assert one reset for its minimum length a given number of core cycles
    // after the edge that takes the write. The write is taken at the cfg edge after the next
    // falling edge when the slave is ready, which is checked.
    static task automatic command_with_reset(input logic [31:0] command, input int which, input int offset);
      longint accept;

      accept = edge_at_or_after(cfg_phase + CFG_PERIOD / 2, CFG_PERIOD, $time + 1) + CFG_PERIOD / 2;
      fork
        write_register(ADDR_COMMAND, command);
        begin
          wait_until(accept + longint'(offset) * CORE_PERIOD + 100);
          if (which == 0) begin
            core_rst_n = 0;
            #(RESET_MIN);
            core_rst_n = 1;
          end else
            reset_by_number(which, RESET_MIN);
        end
      join
      if (write_accept_time != accept)
        fail("command not taken in its first cycle");
    endtask

    // Sweep one reset over consecutive core cycles from START, which covers the arm handshake
    // between core, orx and tx. Each point either aborts with code 3, or goes idle without an event
    // (core only), or completes one fit pass correctly.
    static task automatic reset_sweep(input int which, input int first, input int count);
      bit raised;
      logic [31:0] value;
      int done_count;
      int abort_count;
      int idle_count;
      string names [4] = '{"core", "tx", "orx", "cfg"};

      done_count = 0;
      abort_count = 0;
      idle_count = 0;
      for (int offset = first; offset < first + count; offset++) begin
        program_case(1);
        beat_count = 0;
        ready_low_cycles = 0;
        stream_kind = STREAM_OBSERVED;
        place_frame($time + TRIGGER_LEAD);
        start_time = $time;
        command_with_reset(COMMAND_START, which, offset);
        #(100000);
        wait_irq_or_idle($time + alignment_budget(1), raised);
        if (raised)
          read_register(ADDR_IRQ_STATUS, value);
        if (!raised) begin
          if (which != 0)
            fail($sformatf("%s reset %0d cycles after START left the block idle without an event", names[which],
                           offset));
          if (beat_count != 0)
            fail("stream beats from an alignment that a core reset ended");
          idle_count++;
        end else if (value == 2) begin
          check_status(32'h308, 32'hFFFFFF0B);
          if (beat_count != 0)
            fail("stream beats from an aborted capture");
          clear_irq(value);
          abort_count++;
        end else begin
          finish_alignment(CHECK_PARTIAL, 1);
          done_count++;
        end
      end
      note($sformatf("%s reset sweep: %0d aborted, %0d idle, %0d completed", names[which], abort_count, idle_count,
                     done_count));
    endtask

    static task automatic test_resets_min();
      int order [4] = '{0, 1, 2, 3};

      power_on("converge");
      write_taps();

      // alone, from a random state
      order.shuffle();
      foreach (order[i])
        random_reset(order[i]);

      // all four together in the middle of an alignment
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(trigger_time + longint'($urandom_range(14000000)));
      assert_resets(1, 1, 1, 1);
      repeat (RESET_EDGES + 1)
        @(posedge core_clk);
      stream_kind = STREAM_NONE;
      #(RESET_MIN - (RESET_EDGES + 1) * CORE_PERIOD);
      release_resets();
      reset_staging();
      repeat (4)
        @(posedge cfg_clk);
      check_reset_values();
      wait_idle();

      // each cycle of the arm handshake
      reset_sweep(1, -1, 32);
      reset_sweep(2, -1, 32);
      reset_sweep(0, -1, 8);

      // a core reset in each cycle after TAP_WRITE, which stays pending and must land
      for (int offset = -1; offset < 8; offset++) begin
        stage_tap_word(final_phase());
        command_with_reset(COMMAND_TAP_WRITE, 0, offset);
        wait_idle();
      end
      align();
    endtask

    // Long idle with both root gates closed, then a capture

    static task automatic test_idle_capture();
      longint paused;

      power_on("converge");
      write_taps();
      #(3000000);
      align();

      // The OCC pins must not matter while test_mode is 0. scan_en stays 0, since on the netlist it
      // selects the scan input of every flop.
      occ_core_pulses = 2;
      occ_tx_pulses = 1;
      #(2000000);
      begin_alignment(CHECK_PARTIAL, 1, 3000000);
      finish_alignment(CHECK_PARTIAL, 1);

      // test mode for 1.5 us in the fit pass, with two capture pulses for core
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(capture_end_time() + 1000000);
      occ_window(1500000, 2, paused);
      finish_alignment(CHECK_PARTIAL, 1);
      check_align_cycles(paused);
    endtask

    // Test mode

    // True when a clock is low at time_ps and stays low for at least margin_ps either side
    static function automatic bit clock_quiet(input longint phase, input longint period, input longint time_ps,
                                              input longint margin_ps);
      longint offset;

      offset = (time_ps - phase) % period;
      if (offset < 0)
        offset += period;
      return offset >= period / 2 + margin_ps && offset <= period - margin_ps;
    endfunction

    // test_mode switches the cfg and orx roots between their own clock and shift_clk, so it changes
    // only while all three are low. Then no root sees an extra rising edge.
    static task automatic wait_test_switch();
      longint when;

      when = $time + 10;
      while (!(clock_quiet(SHIFT_PERIOD / 2, SHIFT_PERIOD, when, 100) && clock_quiet(cfg_phase, CFG_PERIOD, when, 100)
               && clock_quiet(orx_phase, ORX_PERIOD, when, 100)))
        when += 10;
      wait_until(when);
      if (shift_clk || cfg_clk || orx_clk)
        fail("a clock is high where the bench expects all three low");
    endtask

    // A capture window of a given length with no shift. scan_en is raised for 1.9 ns right after a
    // falling edge of shift_clk, which loads the OCC counters without a single shift edge, so even on
    // the scan netlist no flop takes its scan input. Core then gets exactly the programmed pulses
    // and stands still for the rest of the window. Returns the core cycles it lost.
    static task automatic occ_window(input longint length, input logic [1:0] pulses, output longint paused);
      longint window_start;
      longint shift_fall;

      occ_core_pulses = 0;
      occ_tx_pulses = 0;
      repeat (4)
        @(posedge core_clk);
      wait_test_switch();
      test_mode = 1;
      window_start = $time;

      occ_core_pulses = pulses;
      shift_fall = edge_at_or_after(0, SHIFT_PERIOD, $time + 2000);
      wait_until(shift_fall + 100);
      scan_en = 1;
      #(1900);
      scan_en = 0;

      wait_until(window_start + length);
      wait_test_switch();
      test_mode = 0;
      paused = ($time - window_start) / CORE_PERIOD - longint'(pulses == 3 ? 2 : pulses);
      note($sformatf("test mode for %0d ps with %0d core pulses", $time - window_start, pulses));
    endtask

    // ALIGN_CYCLES counts the core cycles from the first read to the last beat. Measured at the ports
    // from the end of the capture, it must agree to within 64 cycles once the cycles that core was
    // held in test mode are taken off.
    static task automatic check_align_cycles(input longint paused);
      logic [31:0] align_cycles;
      longint outside;

      read_register(ADDR_ALIGN_CYCLES, align_cycles);
      outside = (last_beat_time - capture_end_time()) / CORE_PERIOD - paused;
      note($sformatf("ALIGN_CYCLES %0d, from the ports %0d with %0d cycles held", align_cycles, outside, paused));
      if (longint'(align_cycles) > outside + 64 || longint'(align_cycles) < outside - 64)
        fail($sformatf("ALIGN_CYCLES %0d against %0d measured at the ports", align_cycles, outside));
    endtask

    // Trigger around arming, lone tx and orx resets, second triggers

    // START a given time before the trigger, with one fit pass that the used floor refuses, so
    // the check ends after the capture and one pass. A trigger before tx is armed must be ignored,
    // and a second frame after the first one supplies the capture.
    static task automatic trigger_probe(input longint offset, output bit used, output longint actual);
      longint start_edge;
      longint second;
      logic [31:0] value;
      logic [31:0] start;

      program_case(1);
      write_register(ADDR_USED_FLOOR, 32'hFFF);
      beat_count = 0;
      ready_low_cycles = 0;
      stream_kind = STREAM_NONE;
      place_frame($time + 1000000 + offset);
      start_edge = edge_at_or_after(cfg_phase, CFG_PERIOD, trigger_time - offset);
      wait_until(start_edge - CFG_PERIOD);
      start_time = $time;
      write_register(ADDR_COMMAND, COMMAND_START);
      actual = trigger_time - write_accept_time;

      second = trigger_time + 8600000;
      wait_until(second - 100000);
      place_frame(second);
      wait_for_irq(1);
      used = $time < second + 8000000;
      note($sformatf("START %0d ps before the trigger: %s", actual, used ? "captured" : "ignored"));

      // a used count under the floor keeps the starting delay
      start = case_config[5] + ((case_expect[0] - 32'd3) << 16);
      check_register(ADDR_TRIGGER_LAG, case_expect[0], "TRIGGER_LAG");
      check_register(ADDR_DELAY, start, "DELAY after a refused first pass");
      check_status(32'h118, 32'hFFFFFFFB);
      read_register(ADDR_IRQ_STATUS, value);
      expect_value("IRQ_STATUS", value, 2);
      clear_irq(value);
    endtask

    static task automatic test_trigger();
      bit used;
      longint actual;
      longint low;
      longint high;
      longint middle;
      int rises;

      power_on("converge");
      write_taps();

      // find where a trigger starts to count, to two tx cycles, then probe each tx cycle around it
      low = 0;
      high = 64;
      repeat (5) begin
        middle = (low + high) / 2;
        trigger_probe(middle * TX_PERIOD, used, actual);
        if (used)
          high = middle;
        else
          low = middle;
      end
      for (longint k = high - 3; k <= high + 2; k++)
        if (k != middle)
          trigger_probe(k * TX_PERIOD, used, actual);

      // second triggers during and right after the capture are ignored
      begin_alignment(CHECK_PARTIAL, 1);
      extra_triggers.push_back(trigger_time + 1000 * TX_PERIOD);
      extra_triggers.push_back(trigger_time + 8191 * TX_PERIOD);
      extra_triggers.push_back(trigger_time + 8300 * TX_PERIOD);
      finish_alignment(CHECK_PARTIAL, 1);

      // a trigger with nothing armed starts nothing
      rises = irq_rises;
      extra_triggers.push_back(edge_at_or_after(tx_phase, TX_PERIOD, $time + 100000));
      #(1000000);
      wait_idle(4);
      if (irq_rises != rises)
        fail("irq after a trigger with nothing armed");

      // tx and orx resets alone between captures, then a late trigger that a false start would spoil
      reset_pulse(0, 1, 0, 0, RESET_MIN);
      #(500000);
      reset_pulse(0, 0, 1, 0, RESET_MIN);
      #(500000);
      reset_pulse(0, 1, 0, 0, RESET_MIN);
      begin_alignment(CHECK_PARTIAL, 1, 2500000);
      finish_alignment(CHECK_PARTIAL, 1);

      // resets right after the trigger, before orx has started
      begin_alignment(CHECK_ABORTED);
      wait_until(trigger_time + 2 * TX_PERIOD);
      reset_pulse(0, 0, 1, 0, RESET_MIN);
      finish_alignment(CHECK_ABORTED);
      begin_alignment(CHECK_ABORTED);
      wait_until(trigger_time + 3 * TX_PERIOD);
      reset_pulse(0, 1, 0, 0, RESET_MIN);
      finish_alignment(CHECK_ABORTED);
    endtask

    // Cases run one after the other

    // The starting delay, corrected by the measured lag, must lie within one sample of the result.
    static task automatic check_start_delay();
      logic [31:0] lag;
      longint start;
      longint result;

      read_register(ADDR_TRIGGER_LAG, lag);
      start = longint'($signed(case_config[5])) + (longint'(lag) - 3) * 65536;
      result = longint'($signed(case_expect[1]));
      if (start - result > 65536 || result - start > 65536)
        fail($sformatf("starting delay %0d is more than a sample from the result %0d", start, result));
    endtask

    static task automatic test_cases(input string names [$], input bit start_check,
                                     input ready_kind_t ready = READY_HIGH);
      power_on(names[0]);
      write_taps();
      ready_kind = ready;
      foreach (names[i]) begin
        load_case(names[i]);
        load_case_taps();
        align(CHECK_FULL, 0, 1, i == 0);
        if (start_check)
          check_start_delay();
      end
    endtask

    static task automatic load_case_taps();
      if (case_taps != loaded_taps) begin
        load_taps();
        write_taps();
      end
    endtask

    // Fit passes must stop at the first solve that meets either rule: the phase kept, or the new
    // phase one step from that of the pass and equal to the phase of the pass before, so that the
    // next pass would repeat it. Both gain steps must be under the threshold either way. Polling
    // has shown the block's DELAY and gain after every pass equal to the case's, so we can apply
    // the rules to the case's values.
    static task automatic check_alternation();
      logic [31:0] used_delay;
      longint used_gain_i;
      longint used_gain_q;
      longint new_gain_i;
      longint new_gain_q;
      longint used_phase;
      longint new_phase;
      longint earlier_phase;
      longint threshold;
      bit steady;
      bit kept;
      bit flipped;
      bit by_flip;
      int passes;
      int stop;
      string phases;

      if (case_config[6][8])
        fail("the case runs with FORCE_ALL");
      threshold = longint'(case_config[7] & 32'h3FFFF);
      passes = int'(case_expect[5][7:4]);
      used_delay = start_delay(case_expect[0]);
      used_gain_i = 0;
      used_gain_q = 0;
      earlier_phase = 0;
      stop = 0;
      by_flip = 0;
      phases = $sformatf("%0d", tap_phase(used_delay));
      for (int pass = 1; pass <= passes; pass++) begin
        used_phase = tap_phase(used_delay);
        new_phase = tap_phase(case_expect[8 + pass - 1]);
        new_gain_i = longint'($signed(case_expect[16 + pass - 1]));
        new_gain_q = longint'($signed(case_expect[24 + pass - 1]));
        steady = new_gain_i - used_gain_i < threshold && used_gain_i - new_gain_i < threshold
                && new_gain_q - used_gain_q < threshold && used_gain_q - new_gain_q < threshold;
        kept = steady && new_phase == used_phase;
        flipped = steady && pass > 1 && (new_phase == used_phase + 1 || new_phase == used_phase - 1)
                  && new_phase == earlier_phase;
        if (stop == 0 && (kept || flipped)) begin
          stop = pass;
          by_flip = !kept;
        end
        phases = {phases, $sformatf(" %0d", new_phase)};
        earlier_phase = used_phase;
        used_delay = case_expect[8 + pass - 1];
        used_gain_i = new_gain_i;
        used_gain_q = new_gain_q;
      end
      note($sformatf("tap phases %s in %0d passes", phases, passes));
      if (stop == 0)
        fail($sformatf("none of the %0d passes meets a convergence rule", passes));
      if (stop != passes)
        fail($sformatf("fit passes went on after pass %0d, which met a convergence rule", stop));
      if (!by_flip)
        fail($sformatf("pass %0d keeps its phase, so the case does not test the alternation", stop));
      if (!case_expect[5][2])
        fail("the case does not report convergence");
    endtask

    // The phase cases, then a capture in which the phase alternates between two neighbours
    static task automatic test_phases();
      test_cases('{"phase_0", "phase_1", "phase_2"}, 1);
      if (!case_exists("phase_flip"))
        fail("tests/cases/phase_flip is missing, so convergence on an alternating phase is not tested");
      load_case("phase_flip");
      load_case_taps();
      align(CHECK_FULL, 0, 1);
      check_alternation();
    endtask

    // Commands at both cfg phases

    static task automatic test_cfg_phase();
      logic [31:0] status;
      int rises;

      power_on("converge", 1);
      write_taps();

      // TAP_WRITE twice, then START at once
      stage_tap_word(final_phase());
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      program_case(1);
      stage_tap_word(final_phase());
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      start_alignment(CHECK_PARTIAL);
      read_register(ADDR_STATUS, status);
      if (!status[BUSY] && !status[START_PENDING])
        note("START not yet visible in STATUS two cycles after it was written");
      finish_alignment(CHECK_PARTIAL, 1);
      wait_idle();

      // move cfg to the other core edge under reset, then the same again
      assert_resets(1, 0, 0, 1);
      cfg_phase = core_phase;
      #(RESET_MIN);
      release_resets();
      reset_staging();
      repeat (4)
        @(posedge cfg_clk);
      check_reset_values();
      write_taps();
      rises = irq_rises;
      program_case(1);
      start_alignment(CHECK_PARTIAL);
      write_register(ADDR_COMMAND, COMMAND_START);
      write_register(ADDR_COMMAND, COMMAND_START);
      finish_alignment(CHECK_PARTIAL, 1);
      if (irq_rises != rises + 1)
        fail("START while busy raised a second alignment");
      wait_idle();
      stage_tap_word(0);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      wait_idle();
      align();
    endtask

    // Refused solves

    // The chain's feedback is missing, so every observation sample is 0 and the first solve is
    // refused with code 2. That must end the alignment with no packet at all. The outcome needs no
    // model: the delay and gain that START loaded, the used count of the starting delay, the error
    // bits and one irq.
    static task automatic silent_feedback();
      logic [31:0] lag;
      logic [31:0] start;
      logic [31:0] value;
      int rises;

      load_case("converge");
      program_case();
      rises = irq_rises;
      orx_silent = 1;
      start_alignment(CHECK_ABORTED);
      wait_for_irq(configured_passes());

      read_register(ADDR_TRIGGER_LAG, lag);
      expect_value("TRIGGER_LAG", lag, case_expect[0]);
      start = start_delay(lag);
      check_register(ADDR_DELAY, start, "DELAY after a refused first pass");
      check_register(ADDR_GAIN_I, 0, "GAIN_I after a refused first pass");
      check_register(ADDR_GAIN_Q, 0, "GAIN_Q after a refused first pass");
      check_register(ADDR_USED_COUNT, inside_count(start), "USED_COUNT of the refused pass");
      check_status(32'h218, 32'hFFFFFFFF);
      read_register(ADDR_IRQ_STATUS, value);
      expect_value("IRQ_STATUS after a refused solve", value, 2);
      if (!irq)
        fail("irq low after a refused solve");

      // no beat for as long as an output pass takes
      wait_until($time + 2 * OBSERVED * CORE_PERIOD);
      if (irq_rises != rises + 1)
        fail($sformatf("irq rose %0d times in an alignment with a refused solve", irq_rises - rises));
      clear_irq(value);
      orx_silent = 0;
    endtask

    static task automatic test_errors();
      power_on("zero_obs");
      write_taps();
      align();
      load_case("off_buffer");
      align();
      load_case("converge");
      align(CHECK_PARTIAL, 1);
      load_case("zero_obs");
      align();

      // another chain without feedback after a good alignment, then a good one again
      load_case("converge");
      align(CHECK_PARTIAL, 1);
      silent_feedback();
      align(CHECK_PARTIAL, 1);
    endtask

    // Results during alignments on random data

    // The frame is off, so tx and orx carry random samples, and tx_trigger rises 90 ns after the
    // START response, when tx is armed. Polling starts 20 cfg cycles after the response.
    static task automatic start_random(input logic [31:0] config_value, input logic [31:0] delay_init,
                                       input bit stream);
      write_register(ADDR_CONFIG, config_value);
      write_register(ADDR_USED_FLOOR, 0);
      write_register(ADDR_DELAY_INIT, delay_init);
      write_register(ADDR_IRQ_ENABLE, 32'h3);
      read_register(ADDR_USED_COUNT, used_before);
      read_register(ADDR_DELAY, delay_before);

      frame_on = 0;
      extra_triggers.delete();
      beat_count = 0;
      packet_closed = 0;
      stream_kind = stream ? STREAM_LENGTH : STREAM_NONE;
      round_time.delete();
      round_used.delete();
      round_gain_i.delete();
      round_gain_q.delete();
      round_delay.delete();

      start_time = $time;
      write_register(ADDR_COMMAND, COMMAND_START);
      start_cycle = write_accept_cycle;
      trigger_time = edge_at_or_after(tx_phase, TX_PERIOD, $time + 90000);
      extra_triggers.push_back(trigger_time);
      wait_cfg_cycles(20);
    endtask

    // Read USED_COUNT, GAIN_I, GAIN_Q and then DELAY in rounds until irq. A tx (1) or orx (2)
    // reset can be placed in the capture.
    static task automatic poll_rounds(input int reset_which = 0, input longint reset_time = 0);
      logic [31:0] value;
      longint deadline;
      bit pending;

      pending = reset_which != 0;
      deadline = trigger_time + 40000000;
      while (!irq) begin
        if (pending && $time >= reset_time) begin
          reset_by_number(reset_which, RESET_MIN);
          pending = 0;
        end
        round_time.push_back($time);
        read_register(ADDR_USED_COUNT, value);
        round_used.push_back(value);
        read_register(ADDR_GAIN_I, value);
        round_gain_i.push_back(value);
        read_register(ADDR_GAIN_Q, value);
        round_gain_q.push_back(value);
        read_register(ADDR_DELAY, value);
        round_delay.push_back(value);
        if ($time > deadline)
          fail("no interrupt at the end of the alignment");
      end
    endtask

    // The outcome after irq, then every round against the register rules. DELAY is read last in a
    // round, so while it still shows the old or the starting delay no solve of this alignment had
    // been reported when the other three were read. USED_COUNT must then keep its value from
    // before START and both gains must read 0. After solve k it must hold the used count of pass
    // k, which the fold rule gives from the delay that pass used. Rule breaks are misses, so that
    // every alignment of the run reports.
    static task automatic check_random(input bit aborted);
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] lag;
      logic [31:0] delay_init;
      logic [31:0] start;
      logic [31:0] shown;
      logic [31:0] pass_delay;
      logic [31:0] used;
      logic [31:0] gain_i;
      logic [31:0] gain_q;
      logic [31:0] delay;
      logic [31:0] counts [$];
      int passes;
      int stage;
      int previous;
      bit allowed;
      bit start_seen;
      bit used_missed;
      bit gain_missed;

      if (aborted)
        check_status(32'h308, 32'hFFFFFF0B);
      else
        check_status(32'h0, 32'hFFFFFF0B);
      read_register(ADDR_IRQ_STATUS, value);
      expect_value("IRQ_STATUS", value, aborted ? 2 : 1);
      clear_irq(value);
      stream_kind = STREAM_NONE;

      read_register(ADDR_STATUS, status);
      passes = int'(status[7:4]);
      read_register(ADDR_TRIGGER_LAG, lag);
      read_register(ADDR_DELAY_INIT, delay_init);
      read_register(ADDR_DELAY, delay);
      read_register(ADDR_GAIN_I, gain_i);
      read_register(ADDR_GAIN_Q, gain_q);
      read_register(ADDR_USED_COUNT, used);
      start = delay_init + ((lag - 32'd3) << 16);
      if (aborted)
        note($sformatf("aborted, USED_COUNT %0d, gain %0d %0d, %0d rounds", used, $signed(gain_i), $signed(gain_q),
                       round_used.size()));
      else
        note($sformatf("%0d passes from delay 0x%08h to 0x%08h, USED_COUNT %0d, gain %0d %0d, %0d rounds", passes,
                       start, delay, used, $signed(gain_i), $signed(gain_q), round_used.size()));
      if (round_used.size() < 20)
        fail($sformatf("only %0d rounds of reads during the alignment", round_used.size()));

      counts.push_back(used_before);
      pass_delay = start;
      shown = delay_before;
      stage = 0;
      start_seen = 0;
      used_missed = 0;
      gain_missed = 0;
      foreach (round_delay[k]) begin
        previous = stage;
        if (round_delay[k] !== shown) begin
          shown = round_delay[k];
          if (stage == 0 && shown === start)
            start_seen = 1;
          else begin
            counts.push_back(32'(inside_count(pass_delay)));
            pass_delay = shown;
            stage++;
          end
        end

        allowed = 0;
        for (int j = previous; j <= stage; j++)
          if (round_used[k] === counts[j])
            allowed = 1;
        if (!used_missed && (round_used[k] > OBSERVED || !allowed)) begin
          used_missed = 1;
          if (stage == 0)
            miss($sformatf("USED_COUNT read %0d at %0d ns with DELAY at 0x%08h, before the first solve, not %0d",
                           round_used[k], round_time[k] / 1000, round_delay[k], used_before));
          else
            miss($sformatf("USED_COUNT read %0d at %0d ns after solve %0d, where pass %0d used %0d samples",
                           round_used[k], round_time[k] / 1000, stage, stage, counts[stage]));
        end
        if (!gain_missed && stage == 0 && (round_gain_i[k] !== 0 || round_gain_q[k] !== 0)) begin
          gain_missed = 1;
          miss($sformatf("GAIN_I %0d and GAIN_Q %0d at %0d ns with DELAY at 0x%08h, before the first solve, not 0",
                         $signed(round_gain_i[k]), $signed(round_gain_q[k]), round_time[k] / 1000, round_delay[k]));
        end
      end

      // The rounds must have followed every solve and, after a capture, the starting delay.
      if (stage != passes || shown !== delay)
        fail($sformatf("DELAY showed %0d solves ending at 0x%08h, STATUS %0d passes ending at 0x%08h", stage, shown,
                       passes, delay));
      if (!aborted && !start_seen)
        fail("no round saw the starting delay in DELAY");

      if (used !== counts[stage])
        miss($sformatf("USED_COUNT is %0d at the end, expected %0d", used, counts[stage]));
      if (aborted && (gain_i !== 0 || gain_q !== 0))
        miss($sformatf("GAIN_I %0d and GAIN_Q %0d after an aborted capture, cleared at START", $signed(gain_i),
                       $signed(gain_q)));
      if (!aborted) begin
        check_packet(delay);
        if (!packet_closed)
          fail("the packet ended without tlast");
      end
    endtask

    static task automatic check_nonzero_gain();
      logic [31:0] gain_i;
      logic [31:0] gain_q;

      read_register(ADDR_GAIN_I, gain_i);
      read_register(ADDR_GAIN_Q, gain_q);
      if (gain_i === 0 && gain_q === 0)
        fail("the alignment before a START with a gain check ended with a zero gain");
    endtask

    static task automatic test_results();
      power_on("converge", 0, RESET_MIN);
      frame_on = 0;
      case_name = "random";
      write_taps();

      // two passes from power-up
      start_random(2, 0, 1);
      poll_rounds();
      check_random(0);

      // one pass after a nonzero gain. A DELAY_INIT of -72 samples puts the starting delay within a
      // few samples of 0, where 2,047 or 2,048 samples are used.
      check_nonzero_gain();
      start_random(1, 32'hFFB8_0000, 1);
      poll_rounds();
      check_random(0);

      // cfg reset while idle right after a solve, then two passes that use fewer samples
      reset_pulse(0, 0, 0, 1, RESET_MIN);
      reset_staging();
      check_reset_values();
      check_cleared_results();
      start_random(2, 0, 1);
      poll_rounds();
      check_random(0);

      // an orx reset aborts the capture after a nonzero gain
      check_nonzero_gain();
      start_random(1, 0, 0);
      poll_rounds(2, trigger_time + 2000000);
      check_random(1);

      // all four resets, then a tx reset in the capture
      reset_pulse(1, 1, 1, 1, RESET_MIN);
      reset_staging();
      check_reset_values();
      check_cleared_results();
      start_random(1, 0, 0);
      poll_rounds(1, trigger_time + 2000000);
      check_random(1);
    endtask

    // Where requests meet

    // Write all ones and zeros, and read each register back through its field
    static task automatic check_fields();
      logic [11:0] address [$] = '{ADDR_IRQ_ENABLE, ADDR_CONFIG, ADDR_ORX_OFFSET, ADDR_DELAY_INIT,
                                   ADDR_GAIN_THRESHOLD, ADDR_USED_FLOOR, ADDR_PIVOT_FLOOR, ADDR_TAP_PHASE,
                                   12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C};
      logic [31:0] mask [$] = '{32'h3, 32'h10F, 32'hFFF, 32'hFFFFFFFF, 32'h3FFFF, 32'hFFF, 32'hFFFFFFFF, 32'h3F,
                                32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                32'hFFFFFFFF, 32'hFFFFFFFF};
      logic [11:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_DELAY, ADDR_GAIN_I, ADDR_GAIN_Q, ADDR_USED_COUNT,
                                     ADDR_TRIGGER_LAG, ADDR_CAPTURE_CYCLES, ADDR_ALIGN_CYCLES, ADDR_PASS_CYCLES};
      logic [11:0] unused [$] = '{12'h02C, 12'h054, 12'h058, 12'h05C, 12'h080, 12'h400, 12'hFFC};
      logic [31:0] previous [$];
      logic [31:0] value;
      bit aborted;

      foreach (address[i]) begin
        write_register(address[i], 32'hFFFFFFFF);
        check_register(address[i], mask[i], $sformatf("register 0x%03h after writing ones", address[i]));
        write_register(address[i], 32'h5A5AA5A5);
        check_register(address[i], mask[i] & 32'h5A5AA5A5, $sformatf("register 0x%03h after a pattern", address[i]));
        write_register(address[i], 0);
        check_register(address[i], 0, $sformatf("register 0x%03h after writing zeros", address[i]));
      end
      foreach (read_only[i]) begin
        read_register(read_only[i], value);
        previous.push_back(value);
        write_register(read_only[i], 32'hFFFFFFFF);
        check_register(read_only[i], previous[i], $sformatf("read-only register 0x%03h after a write", read_only[i]));
      end
      foreach (unused[i]) begin
        write_register(unused[i], 32'hFFFFFFFF);
        check_register(unused[i], 0, $sformatf("unused address 0x%03h", unused[i]));
      end
      check_register(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");

      // byte strobes
      write_register(ADDR_DELAY_INIT, 32'h11223344);
      axi_write(ADDR_DELAY_INIT, 32'hAABBCCDD, aborted, 4'b0101);
      check_register(ADDR_DELAY_INIT, 32'h11BB33DD, "DELAY_INIT after a write with strobes 0101");
      write_register(ADDR_DELAY_INIT, 0);
    endtask

    // Read and write of one register presented together: both are taken and the read returns the
    // old value.
    static task automatic read_with_write(input logic [11:0] address, input logic [31:0] old_value,
                                          input logic [31:0] new_value);
      logic [31:0] value;
      bit read_aborted;
      bit write_aborted;

      write_register(address, old_value);
      fork
        axi_write(address, new_value, write_aborted);
        axi_read(address, value, read_aborted);
      join
      if (read_accept_cycle != write_accept_cycle)
        fail($sformatf("read and write of 0x%03h presented together were taken in cycles %0d and %0d", address,
                       read_accept_cycle, write_accept_cycle));
      expect_value($sformatf("read of 0x%03h together with a write", address), value, old_value);
      check_register(address, new_value, $sformatf("0x%03h after the write", address));
    endtask

    static task automatic test_axi_meets();
      logic [31:0] value;
      bit aborted;

      read_with_write(ADDR_DELAY_INIT, 32'h01234567, 32'hFEDCBA98);
      read_with_write(ADDR_ORX_OFFSET, 32'h00000123, 32'h00000ABC);
      read_with_write(ADDR_TAP_DATA0 + 12'h00C, 32'hCAFEF00D, 32'h12345678);

      // address and data on different cycles, in both orders
      axi_write(ADDR_DELAY_INIT, 32'h0BADBEEF, aborted, 4'hF, 0, 3);
      check_register(ADDR_DELAY_INIT, 32'h0BADBEEF, "DELAY_INIT written address first");
      axi_write(ADDR_DELAY_INIT, 32'h600DF00D, aborted, 4'hF, 4, 0);
      check_register(ADDR_DELAY_INIT, 32'h600DF00D, "DELAY_INIT written data first");

      // responses held back by the master
      axi_ready_random = 1;
      for (int i = 0; i < 24; i++) begin
        value = $urandom();
        write_register(ADDR_TAP_DATA0 + 12'(4 * (i % 8)), value);
        check_register(ADDR_TAP_DATA0 + 12'(4 * (i % 8)), value, "TAP_DATA with random ready");
      end
      axi_ready_random = 0;
      for (int k = 0; k < 8; k++)
        write_register(ADDR_TAP_DATA0 + 12'(4 * k), 0);
      reset_staging();
    endtask

    // Commands while busy and while a tap write is pending. The first fit pass of phase_1 uses a
    // tap phase that converge never uses, so that word is spoiled before converge runs and must be
    // repaired by the write that waits for the end of it.
    static task automatic test_command_meets();
      logic [31:0] status;
      logic [31:0] value;
      int rises;
      int phase;

      load_case("phase_1");
      phase = start_phase();
      load_case("converge");
      if (phase == start_phase() || phase == int'(((case_expect[8] + 32'd512) >> 10) & 63))
        fail("phase_1 and converge share the tap phase of the test");
      for (int k = 0; k < 8; k++)
        write_register(ADDR_TAP_DATA0 + 12'(4 * k), 0);
      reset_staging();
      write_register(ADDR_TAP_PHASE, phase);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      wait_idle();

      rises = irq_rises;
      begin_alignment(CHECK_PARTIAL, 1);
      wait_until(trigger_time + 1000000);
      write_register(ADDR_COMMAND, COMMAND_START);
      stage_tap_word(phase);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      read_register(ADDR_STATUS, status);
      if (!status[BUSY] || !status[TAP_PENDING])
        fail($sformatf("STATUS 0x%08h after TAP_WRITE while busy", status));

      // staging is frozen while the write is pending
      for (int k = 0; k < 8; k++)
        write_register(ADDR_TAP_DATA0 + 12'(4 * k), 32'hDEAD0000 + k);
      write_register(ADDR_TAP_PHASE, phase ^ 1);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      for (int k = 0; k < 8; k++)
        check_register(ADDR_TAP_DATA0 + 12'(4 * k), tap_staged[k], $sformatf("TAP_DATA%0d written while pending", k));
      check_register(ADDR_TAP_PHASE, phase, "TAP_PHASE written while pending");

      wait_until(capture_end_time() + 2000000);
      write_register(ADDR_COMMAND, COMMAND_START);
      read_register(ADDR_STATUS, status);
      if (!status[TAP_PENDING])
        fail("TAP_PENDING dropped during the alignment");
      finish_alignment(CHECK_PARTIAL, 1);
      if (irq_rises != rises + 1)
        fail("START while busy raised a second alignment");
      load_case("phase_1");
      align(CHECK_PARTIAL, 1);

      // START right behind TAP_WRITE waits for the write
      stage_tap_word(phase);
      program_case(1);
      write_register(ADDR_COMMAND, COMMAND_TAP_WRITE);
      start_alignment(CHECK_PARTIAL);
      finish_alignment(CHECK_PARTIAL, 1);
    endtask

    // IRQ_STATUS write-1 in the cycle that an event sets the bit: the event must win. We measure how
    // long a clearing write takes to reach irq, find the cycle of the event from one run, and then
    // repeat the same run with the write placed around it. The repeats keep every clock phase.
    static task automatic test_irq_race();
      longint start_offset;
      longint start_edge;
      longint rise_after_start;
      longint clear_latency;
      longint target;
      longint distance;
      logic [31:0] value;
      bit hit;
      int shifts [4] = '{-2, -1, 0, 1};

      load_case("off_buffer");
      program_case();
      remember_results();
      beat_count = 0;
      stream_kind = STREAM_NONE;
      place_frame($time + 2000000, FULL_REPEAT);
      start_edge = edge_at_or_after(cfg_phase, CFG_PERIOD, trigger_time - TRIGGER_LEAD);
      start_offset = trigger_time - start_edge;
      wait_until(start_edge - CFG_PERIOD);
      write_register(ADDR_COMMAND, COMMAND_START);
      if (write_accept_time != start_edge)
        fail("START not taken in the first cycle");
      start_cycle = write_accept_cycle;
      wait_for_irq(1);
      wait (irq_rise_cycle > start_cycle);
      rise_after_start = irq_rise_cycle - start_cycle;
      write_register(ADDR_IRQ_STATUS, 32'h2);
      wait (irq_fall_cycle > write_accept_cycle);
      clear_latency = irq_fall_cycle - write_accept_cycle;
      note($sformatf("error event seen on irq %0d cycles after START, clear seen after %0d", rise_after_start,
                     clear_latency));

      hit = 0;
      foreach (shifts[i]) begin
        remember_results();
        beat_count = 0;
        place_frame($time + 2000000, FULL_REPEAT);
        start_edge = trigger_time - start_offset;
        wait_until(start_edge - CFG_PERIOD);
        write_register(ADDR_COMMAND, COMMAND_START);
        if (write_accept_time != start_edge)
          fail("START not taken in the first cycle");
        start_cycle = write_accept_cycle;
        target = start_cycle + rise_after_start - clear_latency + shifts[i];
        if (cfg_cycle >= target - 1)
          fail("clear planned before START");
        wait (cfg_cycle == target - 1);
        write_register(ADDR_IRQ_STATUS, 32'h2);
        wait (irq_rise_cycle > start_cycle);
        wait_cfg_cycles(8);
        distance = write_accept_cycle + clear_latency - irq_rise_cycle;
        read_register(ADDR_IRQ_STATUS, value);
        note($sformatf("clear %0d cycles from the event: IRQ_STATUS %0d", distance, value));
        if (distance <= 0 && value != 2)
          fail($sformatf("IRQ_STATUS.ERROR lost to a clear %0d cycles from the event", distance));
        if (distance > 0 && value != 0)
          fail($sformatf("IRQ_STATUS.ERROR kept after a clear %0d cycles after the event", distance));
        if (distance == 0)
          hit = 1;
        check_status(case_expect[5], 32'hFFFFFFFF);
        if (value != 0)
          clear_irq(value);
      end
      if (!hit)
        fail("no clear landed in the cycle of the event");
    endtask

    static task automatic test_requests();
      power_on("converge");
      check_fields();
      test_axi_meets();
      write_taps();
      align();
      test_command_meets();
      test_irq_race();
    endtask
  endclass

  // Programme
  initial begin : programme
    core_rst_n = 0;
    tx_rst_n = 0;
    orx_rst_n = 0;
    cfg_rst_n = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":
        Bench::test_workload(0);
      "stalls":
        Bench::test_workload(1);
      "resets_alone":
        Bench::test_resets_alone();
      "resets_min":
        Bench::test_resets_min();
      "idle_capture":
        Bench::test_idle_capture();
      "trigger":
        Bench::test_trigger();
      "phases":
        Bench::test_phases();
      "edges":
        Bench::test_cases('{"edge_low", "edge_high", "low_level"}, 1);
      "cfg_phase":
        Bench::test_cfg_phase();
      "gain_phase":
        Bench::test_cases('{"far_gain", "half_phase", "far_gain", "gain_clamp"}, 0, READY_RANDOM);
      "errors": begin
        Bench::test_results();
        Bench::test_errors();
      end
      "requests":
        Bench::test_requests();
      default:
        fail("unknown test");
    endcase
    if (misses != 0)
      fail($sformatf("%0d misses, the first: %s", misses, first_miss));
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

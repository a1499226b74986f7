`timescale 1ns/1ps

module pn_tracker_tb;

  // REGISTER MAP
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CONTROL = 14'h0001;
  localparam logic [13:0] REG_TONE_COUNT = 14'h0002;
  localparam logic [13:0] REG_DECIMATION = 14'h0003;
  localparam logic [13:0] REG_LOCK_THRESHOLD = 14'h0004;
  localparam logic [13:0] REG_LOCK_COUNT = 14'h0005;
  localparam logic [13:0] REG_STATUS = 14'h0006;
  localparam logic [13:0] REG_UPDATE_COUNT = 14'h0008;
  localparam logic [13:0] REG_PAIR_COUNT = 14'h0009;
  localparam logic [13:0] REG_PAIR_DROP_COUNT = 14'h000A;
  localparam logic [13:0] REG_SEQUENCE_ERRORS = 14'h000B;
  localparam logic [13:0] REG_FRAME_COUNT = 14'h000C;
  localparam logic [13:0] REG_PAIR_MONITOR = 14'h000D;
  localparam logic [13:0] REG_PAIR_MONITOR_TONE = 14'h000E;
  localparam logic [13:0] REG_TONE_ENABLE = 14'h0010;
  localparam logic [13:0] REG_LOCK_STATUS = 14'h0014;
  localparam logic [13:0] REG_LOCK_CHANGE = 14'h0018;
  localparam logic [13:0] REG_GAIN = 14'h0080;
  localparam logic [13:0] REG_ACC = 14'h0800;

  localparam logic [31:0] ID_VALUE = 32'h504E5401;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] CORR_HOLD = 32'h4;
  localparam logic [31:0] CORR_CLEAR = 32'h8;

  localparam logic [31:0] SEQ_ERROR = 32'h01;
  localparam logic [31:0] PAIR_DROP = 32'h02;
  localparam logic [31:0] SATURATED = 32'h04;
  localparam logic [31:0] CLEAR_BUSY = 32'h08;
  localparam logic [31:0] RUNNING = 32'h10;
  localparam logic [31:0] RESYNC = 32'h20;

  localparam int CORDIC_STAGES = 12;
  localparam int SWEEP_CYCLES = 512;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 16;

  // CLOCKS
  real core_period = 8.33;
  real reg_period = 20.0;
  real reg_stretch = 0.0;                     // added once to the next low phase of clk_reg
  realtime last_core_edge = 0.0;
  realtime last_reg_edge = 0.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  realtime last_core_rise = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
      last_core_edge = $realtime;
    end
  end

  // The odd start offset keeps the two clocks from sharing edges
  initial begin
    #3.7;
    forever begin
      clk_reg = 1'b1;
      last_reg_edge = $realtime;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      last_reg_edge = $realtime;
      #(reg_period / 2.0 + reg_stretch);
      reg_stretch = 0.0;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_core) last_core_rise = $realtime;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // DEVICE UNDER TEST
  logic        side_done = 1'b0;  // second branch of a two-way step finished
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [15:0] chan_a_i = '0;
  logic [15:0] chan_a_q = '0;
  logic [15:0] chan_b_i = '0;
  logic [15:0] chan_b_q = '0;
  logic [6:0]  chan_tone = '0;
  logic        chan_frame = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq_lock;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pn_tracker dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .chan_a_i   (chan_a_i),
    .chan_a_q   (chan_a_q),
    .chan_b_i   (chan_b_i),
    .chan_b_q   (chan_b_q),
    .chan_tone  (chan_tone),
    .chan_frame (chan_frame),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .irq_lock   (irq_lock),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKING
  string test_name = "";
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic string register_name(logic [13:0] address);
    /*verilator no_inline_task*/
    if (address >= REG_ACC && address < REG_ACC + 14'd2048) begin
      return $sformatf("ACC tone %0d lag %0d", (address - REG_ACC) / 16, int'((address - REG_ACC) % 16) - 8);
    end
    if (address >= REG_GAIN && address < REG_GAIN + 14'd128) begin
      return $sformatf("GAIN%0d", address - REG_GAIN);
    end
    case (address)
      REG_ID:                return "ID";
      REG_CONTROL:           return "CONTROL";
      REG_TONE_COUNT:        return "TONE_COUNT";
      REG_DECIMATION:        return "DECIMATION";
      REG_LOCK_THRESHOLD:    return "LOCK_THRESHOLD";
      REG_LOCK_COUNT:        return "LOCK_COUNT";
      REG_STATUS:            return "STATUS";
      REG_UPDATE_COUNT:      return "UPDATE_COUNT";
      REG_PAIR_COUNT:        return "PAIR_COUNT";
      REG_PAIR_DROP_COUNT:   return "PAIR_DROP_COUNT";
      REG_SEQUENCE_ERRORS:   return "SEQUENCE_ERRORS";
      REG_FRAME_COUNT:       return "FRAME_COUNT";
      REG_PAIR_MONITOR:      return "PAIR_MONITOR";
      REG_PAIR_MONITOR_TONE: return "PAIR_MONITOR_TONE";
      default: ;
    endcase
    if (address >= REG_TONE_ENABLE && address < REG_TONE_ENABLE + 14'd4) begin
      return $sformatf("TONE_ENABLE%0d", address - REG_TONE_ENABLE);
    end
    if (address >= REG_LOCK_STATUS && address < REG_LOCK_STATUS + 14'd4) begin
      return $sformatf("LOCK_STATUS%0d", address - REG_LOCK_STATUS);
    end
    if (address >= REG_LOCK_CHANGE && address < REG_LOCK_CHANGE + 14'd4) begin
      return $sformatf("LOCK_CHANGE%0d", address - REG_LOCK_CHANGE);
    end
    return $sformatf("address 0x%04x", address);
  endfunction

  function automatic void check_value(string what, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, actual, expected));
    end
  endfunction

  function automatic void check_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    $display("NOTE %s: %0d checks, %0d register transfers, %0d failures, %0d of them on the port protocol",
             test_name, checks, transfers, errors, protocol_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // REGISTER PORT MONITOR
  typedef enum int {PORT_IDLE, PORT_WAITING, PORT_ACKNOWLEDGED} port_state_t;

  bit          monitor_enable = 1'b0;
  int          protocol_errors = 0;
  int          transfers = 0;
  port_state_t port_state = PORT_IDLE;
  logic        previous_ack = 1'b0;
  logic        request_write = 1'b0;
  logic [13:0] request_address = '0;
  logic [31:0] request_wdata = '0;

  function automatic void protocol_error(string message);
    protocol_errors++;
    fail({"register port: ", message});
  endfunction

  // Sampled in the middle of the cycle, away from both the port flops and the host driver
  always @(negedge clk_reg) begin
    if (!monitor_enable) begin
      port_state = PORT_IDLE;
      previous_ack = 1'b0;
    end else if (rst_reg_n !== 1'b1) begin
      if (reg_ack !== 1'b0) begin
        protocol_error("reg_ack high while rst_reg_n is low");
      end
      if (reg_rdata !== 32'h0) begin
        protocol_error($sformatf("reg_rdata 0x%08x while rst_reg_n is low", reg_rdata));
      end
      port_state = PORT_IDLE;
      previous_ack = 1'b0;
    end else begin
      if (reg_ack === 1'b1 && previous_ack === 1'b1) begin
        protocol_error("reg_ack high for more than one cycle");
      end
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
        protocol_error($sformatf("reg_rdata 0x%08x outside the reg_ack cycle", reg_rdata));
      end
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        protocol_error("reg_ack unknown");
      end

      case (port_state)
        PORT_IDLE: begin
          if (reg_ack === 1'b1) begin
            protocol_error("reg_ack without a request");
          end else if (reg_req === 1'b1) begin
            request_write = reg_write;
            request_address = reg_addr;
            request_wdata = reg_wdata;
            port_state = PORT_WAITING;
          end
        end

        PORT_WAITING: begin
          if (reg_req !== 1'b1 || reg_write !== request_write || reg_addr !== request_address ||
              (request_write && reg_wdata !== request_wdata)) begin
            protocol_error("host changed or dropped a request before reg_ack");
          end
          if (reg_ack === 1'b1) begin
            transfers++;
            if (request_write && reg_rdata !== 32'h0) begin
              protocol_error($sformatf("reg_rdata 0x%08x in the reg_ack cycle of a write", reg_rdata));
            end
            port_state = PORT_ACKNOWLEDGED;
          end
        end

        // A request held or presented in the cycle after reg_ack is a new transfer
        PORT_ACKNOWLEDGED: begin
          if (reg_req === 1'b1) begin
            request_write = reg_write;
            request_address = reg_addr;
            request_wdata = reg_wdata;
            port_state = PORT_WAITING;
          end else begin
            port_state = PORT_IDLE;
          end
        end

        default: port_state = PORT_IDLE;
      endcase

      previous_ack = reg_ack;
    end
  end

  // WATCHDOG
  real watchdog_us = 2000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("ERROR %0.1f ns: watchdog, %s still running after %0.0f us", $realtime, test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER PORT HOST
  bit host_abort = 1'b0;                      // set while rst_reg_n is low, the host gives up its request
  longint request_core_cycle = 0;
  realtime ack_time = 0.0;

  // One process drives the port. Verilator inlines every task call, and a transfer loop at each
  // call site made the bench take minutes to compile.
  int          host_requests = 0;
  int          host_completions = 0;
  bit          host_write = 1'b0;
  logic [13:0] host_address = '0;
  logic [31:0] host_data = '0;
  bit          host_keep = 1'b0;
  logic [31:0] host_rdata = '0;
  bit          host_acked = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (host_requests != host_completions);
      host_acked = 1'b0;
      host_rdata = '0;
      if (rst_reg_n !== 1'b1) begin
        wait (rst_reg_n === 1'b1);
      end
      if (reg_req !== 1'b1) begin
        @(posedge clk_reg);
        #1;
      end
      reg_req = 1'b1;
      reg_write = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      request_core_cycle = core_cycle;

      waited = 0;
      while (!host_acked && !host_abort) begin
        @(negedge clk_reg);
        if (host_abort) begin
          break;
        end
        if (reg_ack === 1'b1) begin
          host_acked = 1'b1;
          host_rdata = reg_rdata;
          ack_time = $realtime;
        end else begin
          waited++;
          if (waited == 5000) begin
            if (host_write) begin
              fail($sformatf("no reg_ack for a write to %s", register_name(host_address)));
            end else begin
              fail($sformatf("no reg_ack for a read of %s", register_name(host_address)));
            end
            break;
          end
        end
      end

      @(posedge clk_reg);
      #1;
      if (!host_keep || !host_acked || host_abort) begin
        reg_req = 1'b0;
      end
      host_completions++;
    end
  end

  // A transfer cut by rst_reg_n returns with acked clear. A read drives data on reg_wdata as well.
  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            input bit keep, output logic [31:0] rdata, output bit acked);
    host_write = write;
    host_address = address;
    host_data = data;
    host_keep = keep;
    host_requests++;
    wait (host_completions == host_requests);
    rdata = host_rdata;
    acked = host_acked;
  endtask

  task automatic reg_write_word(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, address, data, 1'b0, rdata, acked);
  endtask

  task automatic reg_read_word(input logic [13:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, $urandom(), 1'b0, data, acked);
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read_word(address, data);
    check_value(register_name(address), data, expected);
  endtask

  // Back-to-back reads, each request presented in the cycle after the previous reg_ack
  task automatic reg_read_block(input logic [13:0] addresses[$], output logic [31:0] values[$]);
    logic [31:0] data;
    bit acked;
    values = {};
    foreach (addresses[i]) begin
      reg_access(1'b0, addresses[i], $urandom(), i < addresses.size() - 1, data, acked);
      values.push_back(data);
    end
  endtask

  function automatic logic [13:0] acc_address(int tone, int lag);
    return REG_ACC + 14'(16 * tone + lag + 8);
  endfunction

  // CHANNELIZER DRIVER
  localparam int STIMULUS_PLAN = 0;
  localparam int STIMULUS_CONSTANT = 1;
  localparam int STIMULUS_SAMPLES = 2;

  logic [15:0] sine_table [0:1023];
  bit          drive_enable = 1'b0;
  int          stimulus_mode = STIMULUS_PLAN;
  int          frame_length = 128;
  logic [31:0] noise_state = 32'h1;
  int          noise_shift = 0;
  logic [15:0] phase_b = '0;
  logic [15:0] constant_angle_a [0:127];
  logic [15:0] constant_angle_b [0:127];
  logic [15:0] sample_a [0:127][0:1];        // I and Q of each tone, for STIMULUS_SAMPLES
  logic [15:0] sample_b [0:127][0:1];
  int          toggle_tone = -1;              // alternates between angle 0 and toggle_angle by frame
  logic [15:0] toggle_angle = 16'h1000;

  int length_frames [$];
  int length_values [$];
  int error_frames [$];
  int error_tones [$];
  int reset_frames [$];

  int     next_frame = 0;
  int     next_tone = 0;
  int     driven_frame = -1;
  int     driven_tone = 0;
  longint frame_cycle [int];                  // core cycle in which tone 0 of a frame is driven

  function automatic logic [15:0] sine(logic [15:0] angle);
    return sine_table[angle[15:6]];
  endfunction

  function automatic logic [15:0] cosine(logic [15:0] angle);
    return sine_table[10'(angle[15:6] + 10'd256)];
  endfunction

  function automatic logic [15:0] scaled(logic [15:0] value, int shift);
    return 16'($signed(value) >>> shift);
  endfunction

  function automatic void drive_sample();
    int tone;
    int frame;
    int step;
    int shift;
    logic signed [15:0] noise_a;
    logic signed [15:0] noise_b;
    logic [15:0] theta;
    logic [15:0] angle_a;
    logic [15:0] angle_b;

    tone = next_tone;
    frame = next_frame;
    if (tone == 0) begin
      foreach (length_frames[i]) begin
        if (length_frames[i] == frame) begin
          frame_length = length_values[i];
        end
      end
      // Scenario core reset, low from tone 0 of frame F - 1 to tone 0 of frame F
      foreach (reset_frames[i]) begin
        if (reset_frames[i] - 1 == frame) begin
          rst_core_n = 1'b0;
        end
        if (reset_frames[i] == frame) begin
          rst_core_n = 1'b1;
        end
      end
      frame_cycle[frame] = core_cycle;
    end

    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;

    if (stimulus_mode == STIMULUS_PLAN) begin
      noise_a = {{8{noise_state[7]}}, noise_state[7:0]};
      noise_b = {{8{noise_state[15]}}, noise_state[15:8]};
      noise_a = noise_a >>> noise_shift;
      noise_b = noise_b >>> noise_shift;
      step = ((tone % 16) - 8) * 61;
      theta = 16'(tone * 40503 + frame * step);
      angle_a = theta + noise_a;
      angle_b = theta + 16'h4000 + phase_b + noise_b;
      shift = tone % 3;
    end else if (stimulus_mode == STIMULUS_CONSTANT) begin
      angle_a = constant_angle_a[tone];
      angle_b = constant_angle_b[tone];
      if (tone == toggle_tone) begin
        angle_a = (frame % 2 == 1) ? toggle_angle : 16'h0000;
        angle_b = angle_a;
      end
      shift = 0;
    end

    if (stimulus_mode == STIMULUS_SAMPLES) begin
      chan_a_i = sample_a[tone][0];
      chan_a_q = sample_a[tone][1];
      chan_b_i = sample_b[tone][0];
      chan_b_q = sample_b[tone][1];
    end else begin
      chan_a_i = scaled(cosine(angle_a), shift);
      chan_a_q = scaled(sine(angle_a), shift);
      chan_b_i = scaled(cosine(angle_b), shift);
      chan_b_q = scaled(sine(angle_b), shift);
    end
    chan_tone = 7'(tone);
    foreach (error_frames[i]) begin
      if (error_frames[i] == frame && error_tones[i] == tone) begin
        chan_tone = 7'(tone + 1);
      end
    end
    chan_frame = (tone == 0);

    driven_frame = frame;
    driven_tone = tone;
    next_tone = tone + 1;
    if (next_tone >= frame_length) begin
      next_tone = 0;
      next_frame = frame + 1;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #1;
      if (drive_enable) begin
        drive_sample();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) begin
      @(negedge clk_core);
    end
  endtask

  // Returns once tone 0 of the frame is on the pins
  task automatic wait_frame(input int frame);
    wait (driven_frame >= frame);
  endtask

  task automatic wait_frames(input int count);
    wait_frame(driven_frame + count);
  endtask

  // Issued once frame - 1 has started, acknowledged before frame starts, so it applies at frame
  task automatic write_for_frame(input int frame, input logic [13:0] address, input logic [31:0] data);
    wait_frame(frame - 1);
    reg_write_word(address, data);
    if (driven_frame >= frame) begin
      fail($sformatf("write of 0x%08x to %s for frame %0d acknowledged after that frame started",
                     data, register_name(address), frame));
    end
  endtask

  // ALIGNED TRANSFERS
  // A transfer whose request rises at the same phase of clk_core takes the same number of core
  // cycles to land, so one read of UPDATE_COUNT tells the landing cycle of every later transfer.
  localparam real ISSUE_PHASE = 2.0;          // request edge of clk_reg after the core edge, ns
  localparam int STATE_READ_CYCLE = CORDIC_STAGES - 1;

  longint landing_offset = -1;                // landing cycle minus the issue cycle
  realtime landing_latency = 0.0;             // request edge to reg_ack of the measuring read

  // The request rises at the clk_reg edge ISSUE_PHASE after the core edge that starts issue_cycle.
  // clk_reg is stretched once to put its edge there.
  task automatic aligned_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                                input longint issue_cycle, output logic [31:0] rdata, output bit acked,
                                output realtime latency);
    realtime issue_time;

    rdata = '0;
    acked = 1'b0;
    latency = 0.0;
    repeat (4) @(posedge clk_reg);
    forever begin
      @(posedge clk_reg);
      #0.01;
      issue_time = last_core_rise + real'(issue_cycle - core_cycle) * core_period + ISSUE_PHASE;
      if (issue_time < last_reg_edge + reg_period) begin
        fail($sformatf("transfer to %s cannot be issued in cycle %0d, it is already cycle %0d",
                       register_name(address), issue_cycle, core_cycle));
        return;
      end
      if (issue_time < last_reg_edge + 2.0 * reg_period) begin
        reg_stretch = issue_time - last_reg_edge - reg_period;
        break;
      end
    end
    reg_access(write, address, data, 1'b0, rdata, acked);
    latency = ack_time - issue_time;
    if (request_core_cycle != issue_cycle) begin
      fail($sformatf("transfer to %s issued in cycle %0d, not %0d", register_name(address),
                     request_core_cycle, issue_cycle));
    end
  endtask

  // Needs every tone of tone_count updated in every frame from first_frame on, with UPDATE_COUNT at
  // first_count before it. A read lands one cycle after the last write-back that it counts, which
  // comes C - 2 + L cycles after that sample's cycle 0.
  task automatic measure_landing(input int first_frame, input logic [31:0] first_count, input int tone_count);
    logic [31:0] updates;
    bit acked;
    realtime latency;
    longint issue;
    longint landing;

    issue = core_cycle + 20;
    aligned_access(1'b0, REG_UPDATE_COUNT, $urandom(), issue, updates, acked, latency);
    landing = frame_cycle[first_frame] + longint'(updates - first_count) + 1 + STATE_READ_CYCLE +
              ((tone_count % 2 == 0) ? 7 : 8);
    if (!acked || updates == first_count || landing - issue < 2 || landing - issue > 30) begin
      fail($sformatf("UPDATE_COUNT 0x%08x read from cycle %0d gives no landing cycle", updates, issue));
    end else if (landing_offset >= 0 && landing - issue != landing_offset) begin
      fail($sformatf("transfer issued in cycle %0d landed %0d cycles later, earlier ones %0d", issue,
                     landing - issue, landing_offset));
    end else begin
      landing_offset = landing - issue;
      landing_latency = latency;
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic int cordic_step(int k);
    return $rtoi($floor($atan(2.0 ** (-k)) * 65536.0 / (2.0 * 3.141592653589793) + 0.5));
  endfunction

  function automatic logic [15:0] cordic_angle(logic [15:0] in_i, logic [15:0] in_q);
    /*verilator no_inline_task*/
    int x;
    int y;
    int z;
    int next_x;
    if (in_i == 16'h0 && in_q == 16'h0) begin
      return 16'h0;
    end
    if ($signed(in_i) < 0) begin
      x = -4 * int'($signed(in_i));
      y = -4 * int'($signed(in_q));
      z = 32'h8000;
    end else begin
      x = 4 * int'($signed(in_i));
      y = 4 * int'($signed(in_q));
      z = 0;
    end
    for (int k = 0; k < CORDIC_STAGES; k++) begin
      if (y < 0) begin
        next_x = x - (y >>> k);
        y = y + (x >>> k);
        z = z - cordic_step(k);
      end else begin
        next_x = x + (y >>> k);
        y = y - (x >>> k);
        z = z + cordic_step(k);
      end
      x = next_x;
    end
    return z[15:0];
  endfunction

  // Directed CORDIC samples, one I Q pair of hex words a line
  localparam int CORDIC_SAMPLES = 64;

  logic [15:0] cordic_samples [0:CORDIC_SAMPLES-1][0:1];

  task automatic load_cordic_samples(input string path, output bit ok);
    int file;
    int count;
    string line;
    string words[$];
    logic [31:0] fields[$];

    ok = 1'b1;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 1'b0;
      return;
    end
    while ($fgets(line, file) != 0) begin
      split_words(line, words);
      if (words.size() == 0 || (words[0].len() >= 2 && words[0].substr(0, 1) == "//")) begin
        continue;
      end
      words.push_front("");
      if (count >= CORDIC_SAMPLES || !parse_fields(words, "hh", fields) || fields[0] > 32'hFFFF ||
          fields[1] > 32'hFFFF) begin
        fail($sformatf("%s line not understood: %s", path, line));
        ok = 1'b0;
      end else begin
        cordic_samples[count][0] = 16'(fields[0]);
        cordic_samples[count][1] = 16'(fields[1]);
        count++;
      end
    end
    $fclose(file);
    if (count != CORDIC_SAMPLES) begin
      fail($sformatf("%s holds %0d samples, not %0d", path, count, CORDIC_SAMPLES));
      ok = 1'b0;
    end
  endtask

  function automatic longint angle_error(logic [15:0] angle);
    logic [15:0] measured;
    measured = cordic_angle(cosine(angle), sine(angle));
    return longint'($signed(measured));
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  // Decimated value of a constant-stimulus tone at D = 16 with both gains at zero
  function automatic longint constant_value(int tone, bit channel_b, int dump_shift);
    longint sum;
    if (tone == toggle_tone) begin
      sum = 8 * angle_error(16'h0000) + 8 * angle_error(toggle_angle);
    end else begin
      sum = 16 * angle_error(channel_b ? constant_angle_b[tone] : constant_angle_a[tone]);
    end
    return longint'($signed(saturate16(sum >>> dump_shift)));
  endfunction

  function automatic longint constant_product(int tone, int dump_shift);
    return constant_value(tone, 1'b0, dump_shift) * constant_value(tone, 1'b1, dump_shift);
  endfunction

  // Products in lag l after P pairs that follow a clear token
  function automatic longint lag_products(int pairs, int lag);
    int count;
    count = pairs - 8 - (lag > 0 ? lag : 0);
    return count > 0 ? count : 0;
  endfunction

  // Dumps of a tone at D = 16 over frames f = first to last
  function automatic int dump_count(int tone, int first, int last);
    int count;
    count = 0;
    for (int f = first; f <= last; f++) begin
      if ((f + tone) % 16 == 15) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic set_constant_angles();
    logic [15:0] magnitude_a;
    logic [15:0] magnitude_b;
    for (int tone = 0; tone < 128; tone++) begin
      magnitude_a = 16'h0800 + 16'(64 * (tone % 32));
      magnitude_b = 16'h0800 + 16'(64 * ((tone * 7 + 3) % 32));
      constant_angle_a[tone] = (tone % 2 == 1) ? -magnitude_a : magnitude_a;
      constant_angle_b[tone] = ((tone / 2) % 2 == 1) ? -magnitude_b : magnitude_b;
    end
  endtask

  // RESETS
  // Moves an event off a clock edge so that its order against the edge is defined
  task automatic step_off_edges();
    if ($realtime - last_core_edge < 0.02 || $realtime - last_reg_edge < 0.02) begin
      #0.05;
    end
  endtask

  task automatic apply_resets(input bit core, input bit host);
    real core_hold;
    real host_hold;

    step_off_edges();
    if (host) begin
      host_abort = 1'b1;
      reg_req = 1'b0;
      rst_reg_n = 1'b0;
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    // Release in time order, because a fork with join here breaks Verilator's split output
    core_hold = CORE_RESET_CYCLES * core_period + 0.05;
    host_hold = REG_RESET_CYCLES * reg_period + 0.05;
    if (core && host) begin
      if (core_hold <= host_hold) begin
        #(core_hold);
        rst_core_n = 1'b1;
        #(host_hold - core_hold);
        rst_reg_n = 1'b1;
        host_abort = 1'b0;
      end else begin
        #(host_hold);
        rst_reg_n = 1'b1;
        host_abort = 1'b0;
        #(core_hold - host_hold);
        rst_core_n = 1'b1;
      end
    end else if (core) begin
      #(core_hold);
      rst_core_n = 1'b1;
    end else if (host) begin
      #(host_hold);
      rst_reg_n = 1'b1;
      host_abort = 1'b0;
    end
  endtask

  task automatic shift_reg_phase();
    reg_stretch = real'($urandom_range(100, 19900)) / 1000.0;
  endtask

  // COMMON SEQUENCES
  task automatic check_reset_values(input bit sweeping);
    logic [13:0] addresses[$];
    logic [31:0] expected[$];
    logic [31:0] values[$];

    if (sweeping) begin
      reg_expect(REG_STATUS, CLEAR_BUSY);
    end
    addresses = {REG_ID, REG_CONTROL, REG_TONE_COUNT, REG_DECIMATION, REG_LOCK_THRESHOLD, REG_LOCK_COUNT,
                 REG_UPDATE_COUNT, REG_PAIR_COUNT, REG_PAIR_DROP_COUNT, REG_SEQUENCE_ERRORS, REG_FRAME_COUNT,
                 REG_PAIR_MONITOR, REG_PAIR_MONITOR_TONE};
    expected = {ID_VALUE, 32'h0, 32'd128, 32'h0404, 32'h0200, 32'd64,
                32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int w = 0; w < 4; w++) begin
      addresses.push_back(REG_TONE_ENABLE + 14'(w));
      addresses.push_back(REG_LOCK_STATUS + 14'(w));
      addresses.push_back(REG_LOCK_CHANGE + 14'(w));
      expected.push_back(32'h0);
      expected.push_back(32'h0);
      expected.push_back(32'h0);
    end
    reg_read_block(addresses, values);
    foreach (addresses[i]) begin
      check_value({register_name(addresses[i]), " after reset"}, values[i], expected[i]);
    end
    check_true(irq_lock === 1'b0, "irq_lock high after reset");
  endtask

  task automatic wait_sweep_done();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read_word(REG_STATUS, status);
      if ((status & CLEAR_BUSY) == 0) begin
        return;
      end
    end
    fail("STATUS.CLEAR_BUSY still set after 200 polls");
  endtask

  // Engine stopped, FIFO and correlator drained
  task automatic wait_engine_idle();
    logic [31:0] status;
    logic [31:0] first_pairs;
    logic [31:0] first_updates;
    logic [31:0] pairs;
    logic [31:0] updates;
    int poll;

    for (poll = 0; poll < 200; poll++) begin
      reg_read_word(REG_STATUS, status);
      if ((status & (RUNNING | CLEAR_BUSY)) == 0) begin
        break;
      end
    end
    if (poll == 200) begin
      fail($sformatf("engine still busy after 200 polls, STATUS 0x%08x", status));
      return;
    end
    for (poll = 0; poll < 20; poll++) begin
      reg_read_word(REG_PAIR_COUNT, first_pairs);
      reg_read_word(REG_UPDATE_COUNT, first_updates);
      wait_cycles(400);
      reg_read_word(REG_PAIR_COUNT, pairs);
      reg_read_word(REG_UPDATE_COUNT, updates);
      if (pairs == first_pairs && updates == first_updates) begin
        return;
      end
    end
    fail("PAIR_COUNT or UPDATE_COUNT still moving after the engine stopped");
  endtask

  // LOCK_CHANGE reads and write-one-to-clear with no lock update running. Each word gets its own
  // pattern, so that a clear landing in the wrong word shows.
  task automatic check_lock_clear(input logic [31:0] status [0:3], input logic [31:0] change [0:3]);
    logic [31:0] pattern [0:3];
    logic [31:0] data;
    bit acked;

    pattern = '{32'h0F3C_5AA5, 32'hA50F_3C5A, 32'h5AA5_0F3C, 32'h3C5A_A50F};
    for (int w = 0; w < 4; w++) begin
      reg_access(1'b0, REG_LOCK_CHANGE + 14'(w), 32'hFFFF_FFFF, 1'b0, data, acked);
      check_value($sformatf("LOCK_CHANGE%0d read with all ones on reg_wdata", w), data, change[w]);
      reg_expect(REG_LOCK_CHANGE + 14'(w), change[w]);
    end
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_LOCK_CHANGE + 14'(w), pattern[w]);
    end
    for (int w = 0; w < 4; w++) begin
      reg_read_word(REG_LOCK_CHANGE + 14'(w), data);
      check_value($sformatf("LOCK_CHANGE%0d after writing 0x%08x", w, pattern[w]), data, change[w] & ~pattern[w]);
      reg_read_word(REG_LOCK_STATUS + 14'(w), data);
      check_value($sformatf("LOCK_STATUS%0d after LOCK_CHANGE writes", w), data, status[w]);
    end
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_LOCK_CHANGE + 14'(w), 32'hFFFF_FFFF);
      reg_read_word(REG_LOCK_CHANGE + 14'(w), data);
      check_value($sformatf("LOCK_CHANGE%0d after writing all ones", w), data, 32'h0);
    end
  endtask

  // SCENARIO PLAYER
  localparam int EVENT_WRITE = 0;
  localparam int EVENT_END = 1;
  localparam int EVENT_MONITOR = 2;
  localparam int EVENT_FIGURE = 3;
  localparam int EVENT_READ = 4;
  localparam int EVENT_GAIN = 5;

  int          scenario_seed;
  int          scenario_noise;
  int          scenario_phase_b;
  int          scenario_tones;
  int          scenario_end;
  logic [13:0] setup_addresses [$];
  logic [31:0] setup_values [$];
  int          event_issue [$];
  int          event_kind [$];
  int          event_frame [$];
  logic [13:0] event_address [$];
  logic [31:0] event_value [$];
  int          event_detail [$];              // landing cycle of a gain line
  logic [13:0] expected_addresses [$];
  logic [31:0] expected_values [$];
  int          monitor_frames [$];
  logic [31:0] monitor_values [$];
  logic [31:0] monitor_tones [$];

  // Splits a line into words, nothing for a blank or # line
  function automatic void split_words(string line, ref string words[$]);
    int first;
    bit blank;
    words = {};
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      blank = (i == line.len()) || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
      if (!blank && first < 0) begin
        if (words.size() == 0 && line[i] == "#") begin
          return;
        end
        first = i;
      end else if (blank && first >= 0) begin
        words.push_back(line.substr(first, i - 1));
        first = -1;
      end
    end
  endfunction

  function automatic bit parse_number(string word, bit hex, output logic [31:0] value);
    int digit;
    value = '0;
    if (word.len() == 0 || word.len() > (hex ? 8 : 9)) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] >= "0" && word[i] <= "9") begin
        digit = word[i] - "0";
      end else if (hex && word[i] >= "a" && word[i] <= "f") begin
        digit = word[i] - "a" + 10;
      end else if (hex && word[i] >= "A" && word[i] <= "F") begin
        digit = word[i] - "A" + 10;
      end else begin
        return 1'b0;
      end
      value = hex ? {value[27:0], 4'(digit)} : value * 10 + 32'(digit);
    end
    return 1'b1;
  endfunction

  // Parses the words after the keyword, one format letter (h or d) per word
  function automatic bit parse_fields(string words[$], string format, ref logic [31:0] fields[$]);
    logic [31:0] value;
    fields = {};
    if (words.size() != format.len() + 1) begin
      return 1'b0;
    end
    for (int i = 0; i < format.len(); i++) begin
      if (!parse_number(words[i + 1], format[i] == "h", value)) begin
        return 1'b0;
      end
      fields.push_back(value);
    end
    return 1'b1;
  endfunction

  function automatic void add_event(int issue, int kind, int frame, logic [13:0] address, logic [31:0] value,
                                    int detail = 0);
    event_issue.push_back(issue);
    event_kind.push_back(kind);
    event_frame.push_back(frame);
    event_address.push_back(address);
    event_value.push_back(value);
    event_detail.push_back(detail);
  endfunction

  task automatic parse_scenario(input string path, output bit ok);
    int file;
    int number;
    string line;
    string words[$];
    logic [31:0] fields[$];
    bit line_ok;

    ok = 1'b1;
    scenario_seed = 0;
    scenario_noise = 0;
    scenario_phase_b = 0;
    scenario_tones = 128;
    scenario_end = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 1'b0;
      return;
    end

    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      line_ok = 1'b0;
      case (words[0])
        "seed": begin
          line_ok = parse_fields(words, "h", fields);
          if (line_ok) scenario_seed = fields[0];
        end
        "noise": begin
          line_ok = parse_fields(words, "d", fields) && fields[0] <= 7;
          if (line_ok) scenario_noise = fields[0];
        end
        "phase_b": begin
          line_ok = parse_fields(words, "h", fields) && fields[0] <= 32'hFFFF;
          if (line_ok) scenario_phase_b = fields[0];
        end
        "tones": begin
          line_ok = parse_fields(words, "d", fields) && fields[0] >= 32 && fields[0] <= 128;
          if (line_ok) scenario_tones = fields[0];
        end
        "setup": begin
          line_ok = parse_fields(words, "hh", fields) && fields[0] <= 32'h3FFF;
          if (line_ok) begin
            setup_addresses.push_back(14'(fields[0]));
            setup_values.push_back(fields[1]);
          end
        end
        "write": begin
          line_ok = parse_fields(words, "dhh", fields) && fields[0] >= 1 && fields[1] <= 32'h3FFF;
          if (line_ok) add_event(fields[0] - 1, EVENT_WRITE, fields[0], 14'(fields[1]), fields[2]);
        end
        "gain": begin
          line_ok = parse_fields(words, "dddh", fields) && fields[0] >= 4 && fields[1] < 128 && fields[2] <= 31;
          if (line_ok) begin
            add_event(fields[0], EVENT_GAIN, fields[0], REG_GAIN + 14'(fields[1]), fields[3], fields[2]);
          end
        end
        "read": begin
          line_ok = parse_fields(words, "dhh", fields) && fields[0] >= 1 && fields[1] <= 32'h3FFF;
          if (line_ok) add_event(fields[0] - 1, EVENT_READ, fields[0], 14'(fields[1]), fields[2]);
        end
        "length": begin
          line_ok = parse_fields(words, "dd", fields) && fields[1] >= 32 && fields[1] <= 128;
          if (line_ok) begin
            length_frames.push_back(fields[0]);
            length_values.push_back(fields[1]);
          end
        end
        "error": begin
          line_ok = parse_fields(words, "dd", fields) && fields[1] < 128;
          if (line_ok) begin
            error_frames.push_back(fields[0]);
            error_tones.push_back(fields[1]);
          end
        end
        "reset": begin
          line_ok = parse_fields(words, "d", fields) && fields[0] >= 1;
          if (line_ok) reset_frames.push_back(fields[0]);
        end
        "monitor": begin
          line_ok = parse_fields(words, "d", fields);
          if (line_ok) add_event(fields[0] + 2, EVENT_MONITOR, fields[0], 14'h0, 32'h0);
        end
        "end": begin
          line_ok = parse_fields(words, "d", fields) && fields[0] >= 1;
          if (line_ok) scenario_end = fields[0];
        end
        default: line_ok = 1'b0;
      endcase
      if (!line_ok) begin
        fail($sformatf("%s line %0d not understood: %s", path, number, line));
        ok = 1'b0;
      end
    end
    $fclose(file);

    if (scenario_end < 1) begin
      fail($sformatf("%s has no end line", path));
      ok = 1'b0;
    end
  endtask

  task automatic parse_expected(input string path, output bit ok);
    int file;
    int number;
    string line;
    string words[$];
    logic [31:0] fields[$];

    ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 1'b0;
      return;
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      words.push_front("");
      if (!parse_fields(words, "hh", fields) || fields[0] > 32'h3FFF) begin
        fail($sformatf("%s line %0d not understood: %s", path, number, line));
        ok = 1'b0;
      end else begin
        expected_addresses.push_back(14'(fields[0]));
        expected_values.push_back(fields[1]);
      end
    end
    $fclose(file);
    if (expected_addresses.size() == 0) begin
      fail($sformatf("%s holds no expected values", path));
      ok = 1'b0;
    end
  endtask

  task automatic parse_monitor(input string path, output bit ok);
    int file;
    int number;
    string line;
    string words[$];
    logic [31:0] fields[$];

    ok = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      ok = 1'b0;
      return;
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      split_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      words.push_front("");
      if (!parse_fields(words, "dhh", fields)) begin
        fail($sformatf("%s line %0d not understood: %s", path, number, line));
        ok = 1'b0;
      end else begin
        monitor_frames.push_back(fields[0]);
        monitor_values.push_back(fields[1]);
        monitor_tones.push_back(fields[2]);
      end
    end
    $fclose(file);
  endtask

  // Events sorted by issue frame, writes ahead of reads, then file order
  function automatic void sort_events(ref int order[$]);
    int key;
    int j;
    order = {};
    foreach (event_issue[i]) begin
      order.push_back(i);
    end
    for (int i = 1; i < order.size(); i++) begin
      key = order[i];
      j = i - 1;
      while (j >= 0 && (event_issue[order[j]] > event_issue[key] ||
                        (event_issue[order[j]] == event_issue[key] && event_kind[order[j]] > event_kind[key]))) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = key;
    end
  endfunction

  // GAIN write landing in the given cycle of the tone's sample in a frame, counted like the
  // specification's pipeline table. Every frame is scenario_tones long from frame 0 on. A TONE_COUNT
  // write in setup is a resync at frame 0, so updates then start with frame 1.
  task automatic place_gain_write(input int frame, input int tone, input int cycle, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    realtime latency;
    longint landing;
    int first_frame;

    first_frame = 0;
    foreach (setup_addresses[i]) begin
      if (setup_addresses[i] == REG_TONE_COUNT) begin
        first_frame = 1;
      end
    end
    measure_landing(first_frame, 32'h0, scenario_tones);
    if (landing_offset < 0) begin
      return;
    end
    landing = frame_cycle[0] + longint'(frame) * scenario_tones + tone + 1 + cycle;
    aligned_access(1'b1, REG_GAIN + 14'(tone), data, landing - landing_offset, rdata, acked, latency);
    check_true(acked, $sformatf("GAIN%0d write for frame %0d not acknowledged", tone, frame));
    check_true(latency > landing_latency - 0.5 && latency < landing_latency + 0.5,
               $sformatf("GAIN%0d write acknowledged %0.2f ns after its request, the measuring read %0.2f ns",
                         tone, latency, landing_latency));
    check_true(driven_frame < frame + 2, $sformatf("GAIN%0d write for frame %0d acknowledged in frame %0d",
                                                  tone, frame, driven_frame));
    $display("NOTE %s: GAIN%0d lands in cycle %0d of its sample in frame %0d, %0d cycles after its request",
             test_name, tone, cycle, frame, landing_offset);
  endtask

  task automatic play_scenario();
    string base;
    bit scenario_ok;
    bit expected_ok;
    bit monitor_ok;
    int order[$];
    int index;
    int reset_index;
    int enabled_tones;
    int monitors_done;
    int mismatches;
    int figure_reads;
    int monitor_lines;
    logic [31:0] control;
    logic [31:0] enable_words [0:3];
    logic [31:0] data;
    logic [31:0] tone;
    logic [31:0] values[$];
    logic [31:0] lock_status [0:3];
    logic [31:0] lock_change [0:3];
    logic [7:0] lock_found;
    bit acked;
    longint figure_cycle [0:3];
    logic [31:0] figure_count [0:3];
    real tone_update_cycles;
    real pair_cycles;

    base = {"tests/cases/", test_name};
    parse_scenario({base, ".scn"}, scenario_ok);
    parse_expected({base, ".exp"}, expected_ok);
    parse_monitor({base, ".mon"}, monitor_ok);
    if (!scenario_ok || !expected_ok || !monitor_ok) begin
      finish_run();
    end
    monitor_lines = 0;
    foreach (event_kind[i]) begin
      if (event_kind[i] == EVENT_MONITOR) begin
        monitor_lines++;
      end
    end
    check_true(monitor_frames.size() == monitor_lines,
               $sformatf("%s.mon has %0d lines for %0d monitor lines", test_name, monitor_frames.size(),
                         monitor_lines));

    add_event(scenario_end - 1, EVENT_END, scenario_end, REG_CONTROL, 32'h0);

    // A gain line is issued from the last frame that starts 96 cycles or more before its own
    foreach (event_kind[i]) begin
      if (event_kind[i] == EVENT_GAIN) begin
        event_issue[i] = event_frame[i] - (96 + scenario_tones - 1) / scenario_tones;
      end
    end
    if (test_name == "workload") begin
      add_event(32, EVENT_FIGURE, 32, 14'h0, 32'h0);
      add_event(scenario_end - 8, EVENT_FIGURE, scenario_end - 8, 14'h0, 32'h0);
    end
    sort_events(order);

    // Setup before the first frame
    wait_sweep_done();
    control = 32'h0;
    enable_words = '{default: 32'h0};
    foreach (setup_addresses[i]) begin
      reg_write_word(setup_addresses[i], setup_values[i]);
      if (setup_addresses[i] == REG_CONTROL) begin
        control = setup_values[i] & ~CORR_CLEAR;
      end
      if (setup_addresses[i] >= REG_TONE_ENABLE && setup_addresses[i] < REG_TONE_ENABLE + 14'd4) begin
        enable_words[setup_addresses[i] - REG_TONE_ENABLE] = setup_values[i];
      end
    end
    enabled_tones = $countones(enable_words[0]) + $countones(enable_words[1]) +
                    $countones(enable_words[2]) + $countones(enable_words[3]);

    stimulus_mode = STIMULUS_PLAN;
    noise_state = scenario_seed;
    noise_shift = scenario_noise;
    phase_b = 16'(scenario_phase_b);
    frame_length = scenario_tones;
    drive_enable = 1'b1;

    reset_index = 0;
    monitors_done = 0;
    figure_reads = 0;
    foreach (order[i]) begin
      index = order[i];
      wait_frame(event_issue[index]);

      // CONTROL is back at 0 after a scenario reset
      while (reset_index < reset_frames.size() && reset_frames[reset_index] <= event_issue[index]) begin
        control = 32'h0;
        reset_index++;
      end

      case (event_kind[index])
        EVENT_WRITE, EVENT_END: begin
          if (event_kind[index] == EVENT_END) begin
            event_value[index] = control & ~RUN;
          end
          reg_write_word(event_address[index], event_value[index]);
          if (event_address[index] == REG_CONTROL) begin
            control = event_value[index] & ~CORR_CLEAR;
          end
          if (driven_frame >= event_frame[index]) begin
            fail($sformatf("write of 0x%08x to %s for frame %0d acknowledged in frame %0d",
                           event_value[index], register_name(event_address[index]),
                           event_frame[index], driven_frame));
          end
        end

        EVENT_MONITOR: begin
          reg_read_word(REG_PAIR_MONITOR, data);
          reg_read_word(REG_PAIR_MONITOR_TONE, tone);
          if (driven_frame >= event_frame[index] + 5) begin
            fail($sformatf("monitor reads for frame %0d acknowledged in frame %0d", event_frame[index],
                           driven_frame));
          end
          monitors_done++;
          begin
            int found;
            found = -1;
            foreach (monitor_frames[j]) begin
              if (monitor_frames[j] == event_frame[index]) begin
                found = j;
              end
            end
            if (found < 0) begin
              fail($sformatf("%s.mon has no line for frame %0d", test_name, event_frame[index]));
            end else begin
              check_value($sformatf("PAIR_MONITOR at frame %0d", event_frame[index]), data,
                          monitor_values[found]);
              check_value($sformatf("PAIR_MONITOR_TONE at frame %0d", event_frame[index]), tone,
                          monitor_tones[found]);
            end
          end
        end

        // All ones on the bus, which a read must not write anywhere
        EVENT_READ: begin
          reg_access(1'b0, event_address[index], 32'hFFFF_FFFF, 1'b0, data, acked);
          check_value($sformatf("%s read for frame %0d", register_name(event_address[index]), event_frame[index]),
                      data, event_value[index]);
          if (driven_frame >= event_frame[index]) begin
            fail($sformatf("read of %s for frame %0d acknowledged in frame %0d", register_name(event_address[index]),
                           event_frame[index], driven_frame));
          end
        end

        EVENT_GAIN: begin
          place_gain_write(event_frame[index], int'(event_address[index] - REG_GAIN), event_detail[index],
                           event_value[index]);
        end

        EVENT_FIGURE: begin
          reg_read_word(REG_UPDATE_COUNT, figure_count[2 * figure_reads]);
          figure_cycle[2 * figure_reads] = request_core_cycle;
          reg_read_word(REG_PAIR_COUNT, figure_count[2 * figure_reads + 1]);
          figure_cycle[2 * figure_reads + 1] = request_core_cycle;
          figure_reads++;
        end

        default: fail("unknown scenario event");
      endcase
    end

    wait_engine_idle();

    mismatches = 0;
    reg_read_block(expected_addresses, values);
    foreach (expected_addresses[i]) begin
      checks++;
      if (values[i] !== expected_values[i]) begin
        mismatches++;
        fail($sformatf("%s.exp: %s read 0x%08x, expected 0x%08x", test_name,
                       register_name(expected_addresses[i]), values[i], expected_values[i]));
      end
    end
    $display("NOTE %s: %0d of %0d expected registers match, %0d monitor reads", test_name,
             expected_addresses.size() - mismatches, expected_addresses.size(), monitors_done);

    // Lock words once more, now that no update can change them
    lock_found = 8'h00;
    foreach (expected_addresses[i]) begin
      for (int w = 0; w < 4; w++) begin
        if (expected_addresses[i] == REG_LOCK_STATUS + 14'(w)) begin
          lock_status[w] = expected_values[i];
          lock_found[w] = 1'b1;
        end
        if (expected_addresses[i] == REG_LOCK_CHANGE + 14'(w)) begin
          lock_change[w] = expected_values[i];
          lock_found[4 + w] = 1'b1;
        end
      end
    end
    if (lock_found != 8'hFF) begin
      fail($sformatf("%s.exp lacks some LOCK_STATUS or LOCK_CHANGE word", test_name));
    end else begin
      check_lock_clear(lock_status, lock_change);
    end

    if (test_name == "workload") begin
      if (figure_reads != 2 || enabled_tones == 0 || figure_count[2] == figure_count[0] ||
          figure_count[3] == figure_count[1]) begin
        fail("workload throughput reads incomplete or counters not moving");
      end else begin
        tone_update_cycles = real'(enabled_tones) * real'(figure_cycle[2] - figure_cycle[0]) /
                             real'(figure_count[2] - figure_count[0]);
        pair_cycles = real'(figure_cycle[3] - figure_cycle[1]) / real'(figure_count[3] - figure_count[1]);
        $display("NOTE workload: %0d updates in %0d cycles, %0d pairs in %0d cycles",
                 figure_count[2] - figure_count[0], figure_cycle[2] - figure_cycle[0],
                 figure_count[3] - figure_count[1], figure_cycle[3] - figure_cycle[1]);
        $display("FIGURE tone_update_cycles %0d", $rtoi(tone_update_cycles + 0.5));
        $display("FIGURE pair_cycles %0d", $rtoi(pair_cycles + 0.5));
      end
    end
  endtask

  // IDLE RUN
  task automatic test_idle();
    logic [13:0] unlisted[$];
    logic [31:0] first_frames;
    logic [31:0] frames;
    longint first_cycle;
    int irq_high;

    check_reset_values(1'b1);
    wait_sweep_done();
    reg_expect(REG_STATUS, 32'h0);

    // Read-write registers
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE | CORR_HOLD);
    reg_expect(REG_CONTROL, RUN | IRQ_ENABLE | CORR_HOLD);
    reg_write_word(REG_CONTROL, IRQ_ENABLE);
    reg_expect(REG_CONTROL, IRQ_ENABLE);
    reg_write_word(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0);

    reg_write_word(REG_TONE_COUNT, 32'd32);
    reg_expect(REG_TONE_COUNT, 32'd32);
    reg_write_word(REG_TONE_COUNT, 32'd31);
    reg_expect(REG_TONE_COUNT, 32'd32);
    reg_write_word(REG_TONE_COUNT, 32'd129);
    reg_expect(REG_TONE_COUNT, 32'd32);
    reg_write_word(REG_TONE_COUNT, 32'd97);
    reg_expect(REG_TONE_COUNT, 32'd97);
    reg_write_word(REG_TONE_COUNT, 32'd0);
    reg_expect(REG_TONE_COUNT, 32'd97);
    reg_write_word(REG_TONE_COUNT, 32'd128);
    reg_expect(REG_TONE_COUNT, 32'd128);

    reg_write_word(REG_DECIMATION, 32'h0C0C);
    reg_expect(REG_DECIMATION, 32'h0C0C);
    reg_write_word(REG_DECIMATION, 32'h0004);
    reg_expect(REG_DECIMATION, 32'h0004);
    reg_write_word(REG_DECIMATION, 32'h0403);
    reg_expect(REG_DECIMATION, 32'h0004);
    reg_write_word(REG_DECIMATION, 32'h040D);
    reg_expect(REG_DECIMATION, 32'h0004);
    reg_write_word(REG_DECIMATION, 32'h0D04);
    reg_expect(REG_DECIMATION, 32'h0004);
    reg_write_word(REG_DECIMATION, 32'h0907);
    reg_expect(REG_DECIMATION, 32'h0907);
    reg_write_word(REG_DECIMATION, 32'h0404);
    reg_expect(REG_DECIMATION, 32'h0404);

    reg_write_word(REG_LOCK_THRESHOLD, 32'hFFFF);
    reg_expect(REG_LOCK_THRESHOLD, 32'hFFFF);
    reg_write_word(REG_LOCK_THRESHOLD, 32'h5A3C);
    reg_expect(REG_LOCK_THRESHOLD, 32'h5A3C);
    reg_write_word(REG_LOCK_THRESHOLD, 32'h0200);
    reg_write_word(REG_LOCK_COUNT, 32'hFF);
    reg_expect(REG_LOCK_COUNT, 32'hFF);
    reg_write_word(REG_LOCK_COUNT, 32'h00);
    reg_expect(REG_LOCK_COUNT, 32'h00);
    reg_write_word(REG_LOCK_COUNT, 32'd64);
    reg_expect(REG_LOCK_COUNT, 32'd64);

    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_TONE_ENABLE + 14'(w), 32'hA5C3_0F01 << w);
    end
    for (int w = 0; w < 4; w++) begin
      reg_expect(REG_TONE_ENABLE + 14'(w), 32'hA5C3_0F01 << w);
    end
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_TONE_ENABLE + 14'(w), 32'h0);
      reg_expect(REG_TONE_ENABLE + 14'(w), 32'h0);
    end

    // Read-only, write-one-to-clear and write-only registers
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write_word(REG_STATUS, 32'hFFFF_FFF7);
    reg_expect(REG_STATUS, 32'h0);
    for (logic [13:0] address = REG_UPDATE_COUNT; address <= REG_PAIR_MONITOR_TONE; address++) begin
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0);
    end
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_LOCK_STATUS + 14'(w), 32'hFFFF_FFFF);
      reg_expect(REG_LOCK_STATUS + 14'(w), 32'h0);
      reg_write_word(REG_LOCK_CHANGE + 14'(w), 32'hFFFF_FFFF);
      reg_expect(REG_LOCK_CHANGE + 14'(w), 32'h0);
    end
    reg_write_word(REG_GAIN, 32'h1234_5678);
    reg_expect(REG_GAIN, 32'h0);
    reg_write_word(REG_GAIN + 14'd127, 32'h8765_4321);
    reg_expect(REG_GAIN + 14'd127, 32'h0);
    reg_write_word(REG_GAIN, 32'h0);
    reg_write_word(REG_GAIN + 14'd127, 32'h0);
    reg_write_word(acc_address(0, -8), 32'h5555_5555);
    reg_expect(acc_address(0, -8), 32'h0);
    reg_expect(acc_address(127, 7), 32'h0);
    reg_expect(acc_address(64, 0), 32'h0);

    // Unlisted addresses read 0 and ignore writes
    unlisted = {14'h0007, 14'h000F, 14'h001C, 14'h001F, 14'h0020, 14'h0040, 14'h007F, 14'h0100,
                14'h0400, 14'h07FF, 14'h1000, 14'h1001, 14'h2000, 14'h3801, 14'h3FFF};
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hFFFF_FFF7);
      reg_expect(unlisted[i], 32'h0);
    end
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(REG_TONE_COUNT, 32'd128);
    reg_expect(REG_DECIMATION, 32'h0404);
    reg_expect(REG_LOCK_THRESHOLD, 32'h0200);
    reg_expect(REG_LOCK_COUNT, 32'd64);
    reg_expect(REG_TONE_ENABLE, 32'h0);
    reg_expect(REG_STATUS, 32'h0);

    // Running with every tone disabled
    noise_state = 32'h1D872B41;
    noise_shift = 2;
    frame_length = 128;
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE);
    drive_enable = 1'b1;
    wait_frames(2);

    reg_read_word(REG_FRAME_COUNT, first_frames);
    first_cycle = request_core_cycle;
    irq_high = 0;
    for (int poll = 0; poll < 12; poll++) begin
      reg_expect(REG_STATUS, RUNNING);
      reg_expect(REG_UPDATE_COUNT, 32'h0);
      reg_expect(REG_PAIR_COUNT, 32'h0);
      reg_expect(REG_PAIR_DROP_COUNT, 32'h0);
      reg_expect(REG_SEQUENCE_ERRORS, 32'h0);
      reg_expect(REG_PAIR_MONITOR, 32'h0);
      reg_expect(REG_LOCK_STATUS + 14'(poll % 4), 32'h0);
      reg_expect(REG_LOCK_CHANGE + 14'(poll % 4), 32'h0);
      if (irq_lock !== 1'b0) begin
        irq_high++;
      end
      wait_cycles(300);
    end
    reg_read_word(REG_FRAME_COUNT, frames);
    check_true(int'(frames - first_frames) >= (request_core_cycle - first_cycle) / 128 - 1 &&
               int'(frames - first_frames) <= (request_core_cycle - first_cycle) / 128 + 1,
               $sformatf("FRAME_COUNT advanced by %0d in %0d cycles of 128-tone frames",
                         frames - first_frames, request_core_cycle - first_cycle));
    check_true(irq_high == 0, "irq_lock high with every tone disabled");

    // Stopped
    write_for_frame(driven_frame + 2, REG_CONTROL, IRQ_ENABLE);
    wait_frames(2);
    reg_expect(REG_STATUS, 32'h0);
    reg_read_word(REG_FRAME_COUNT, first_frames);
    wait_frames(6);
    reg_expect(REG_FRAME_COUNT, first_frames);
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_expect(REG_SEQUENCE_ERRORS, 32'h0);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(acc_address(5, 3), 32'h0);
  endtask

  // RESETS RUN
  task automatic start_reset_traffic();
    for (int tone = 0; tone < 128; tone += 8) begin
      reg_write_word(REG_GAIN + 14'(tone), {16'h0000, 16'h4000});
    end
    reg_write_word(REG_LOCK_COUNT, 32'd8);
    reg_write_word(REG_LOCK_THRESHOLD, 32'h0300);
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_TONE_ENABLE + 14'(w), 32'hFFFF_FFFF);
    end
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] updates;
    logic [31:0] status;
    logic [31:0] known;
    logic [31:0] written;
    logic [31:0] control;
    logic [31:0] lock_count;
    logic [31:0] rdata;
    bit acked;
    bit early;
    bit core;
    bit host;
    bit write;
    longint request_reg_cycle;
    realtime release_time;
    int early_cuts [0:2];
    int first_frame;
    int cut_writes [0:1];
    longint issue;
    realtime latency;

    // After the power-up reset
    check_reset_values(1'b1);
    wait_sweep_done();
    reg_expect(REG_STATUS, 32'h0);

    // Traffic with locks, pairs, drops and a sequence error
    set_constant_angles();
    stimulus_mode = STIMULUS_CONSTANT;
    frame_length = 128;
    noise_state = 32'h7F4A7C15;
    start_reset_traffic();
    drive_enable = 1'b1;
    wait_frames(40);
    error_frames.push_back(driven_frame + 2);
    error_tones.push_back(7);
    wait_frames(6);
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE | CORR_CLEAR);
    wait_frames(12);

    reg_read_word(REG_STATUS, status);
    check_true((status & (SEQ_ERROR | PAIR_DROP | RUNNING)) == (SEQ_ERROR | PAIR_DROP | RUNNING),
               $sformatf("STATUS 0x%08x before the core reset lacks SEQ_ERROR, PAIR_DROP or RUNNING", status));
    reg_expect(REG_SEQUENCE_ERRORS, 32'd1);
    for (int i = 0; i < 7; i++) begin
      logic [13:0] address;
      address = (i == 0) ? REG_UPDATE_COUNT : (i == 1) ? REG_PAIR_COUNT : (i == 2) ? REG_PAIR_DROP_COUNT :
                (i == 3) ? REG_FRAME_COUNT : (i == 4) ? REG_PAIR_MONITOR : (i == 5) ? REG_LOCK_STATUS :
                REG_LOCK_CHANGE;
      reg_read_word(address, data);
      check_true(data != 0, $sformatf("%s still 0 before the core reset", register_name(address)));
    end
    check_true(irq_lock === 1'b1, "irq_lock low before the core reset with lock changes pending");

    // Core reset alone with a read waiting
    side_done = 1'b0;
    fork
      begin
        wait (reg_req === 1'b1);
        #0.5;
        rst_core_n = 1'b0;
        #(40 * core_period);
        rst_core_n = 1'b1;
        release_time = $realtime;
        side_done = 1'b1;
      end
    join_none
    reg_read_word(REG_LOCK_THRESHOLD, data);
    wait (side_done);
    check_value("LOCK_THRESHOLD read across a core reset", data, 32'h0200);
    check_true(ack_time > release_time, "reg_ack came while rst_core_n was low");
    check_reset_values(1'b1);
    wait_frames(3);
    reg_expect(REG_SEQUENCE_ERRORS, 32'h0);

    // Accesses in the first cycle after a core reset ends
    apply_resets(1'b1, 1'b0);
    reg_expect(REG_ID, ID_VALUE);
    apply_resets(1'b1, 1'b0);
    reg_write_word(REG_LOCK_COUNT, 32'h5A);
    reg_expect(REG_LOCK_COUNT, 32'h5A);
    reg_expect(REG_STATUS, CLEAR_BUSY);
    wait_sweep_done();
    reg_expect(acc_address(12, 0), 32'h0);

    // Host reset alone with a write in flight
    start_reset_traffic();
    wait_frames(20);
    reg_read_word(REG_UPDATE_COUNT, updates);
    side_done = 1'b0;
    fork
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        @(posedge clk_reg);
        #3.0;
        apply_resets(1'b0, 1'b1);
        side_done = 1'b1;
      end
    join_none
    reg_access(1'b1, REG_LOCK_THRESHOLD, 32'h1357, 1'b0, rdata, acked);
    wait (side_done);
    check_true(!acked, "write acknowledged although rst_reg_n cut it");
    reg_read_word(REG_LOCK_THRESHOLD, data);
    check_true(data == 32'h0300 || data == 32'h1357,
               $sformatf("LOCK_THRESHOLD 0x%08x after a write cut by rst_reg_n", data));
    reg_expect(REG_CONTROL, RUN | IRQ_ENABLE);
    reg_expect(REG_LOCK_COUNT, 32'd8);
    reg_read_word(REG_UPDATE_COUNT, data);
    check_true(data > updates, "UPDATE_COUNT stopped across a host reset");
    apply_resets(1'b0, 1'b1);
    reg_expect(REG_ID, ID_VALUE);

    // Minimum-length resets in every cycle of a transfer
    early_cuts = '{default: 0};
    for (int kind = 0; kind < 3; kind++) begin
      core = (kind != 1);
      host = (kind != 0);
      for (int offset = 0; offset < 28; offset++) begin
        for (int access = 0; access < 2; access++) begin
          write = (access == 0);

          // Random start state
          shift_reg_phase();
          control = $urandom_range(0, 7);
          lock_count = $urandom_range(0, 255);
          known = 32'h0400 + $urandom_range(0, 16'hFB00);
          do begin
            written = $urandom_range(0, 16'hFFFF);
          end while (written == known || written == 32'h0200);
          reg_write_word(REG_CONTROL, control);
          reg_write_word(REG_TONE_ENABLE + 14'($urandom_range(0, 3)), $urandom());
          reg_write_word(REG_LOCK_COUNT, lock_count);
          reg_write_word(REG_LOCK_THRESHOLD, known);
          wait_cycles($urandom_range(0, 40));

          // Transfer cut by the resets
          early = 1'b0;
          side_done = 1'b0;
          fork
            begin
              wait (reg_req === 1'b1);
              request_reg_cycle = reg_cycle;
              #(offset * core_period + real'($urandom_range(100, 8000)) / 1000.0);
              early = (reg_cycle == request_reg_cycle);
              apply_resets(core, host);
              side_done = 1'b1;
            end
          join_none
          reg_access(write, REG_LOCK_THRESHOLD, written, 1'b0, rdata, acked);
          wait (side_done);

          // Outcome, read in the first cycle after the resets end
          reg_read_word(REG_LOCK_THRESHOLD, data);
          if (write) begin
            if (core && !host && early) begin
              check_value($sformatf("LOCK_THRESHOLD written before a core reset at offset %0d", offset),
                          data, written);
            end else if (core && !host) begin
              check_true(data == written || data == 32'h0200,
                         $sformatf("LOCK_THRESHOLD 0x%08x after a write cut by a core reset at offset %0d",
                                   data, offset));
            end else if (!core) begin
              check_true(data == written || data == known,
                         $sformatf("LOCK_THRESHOLD 0x%08x after a write cut by a host reset at offset %0d",
                                   data, offset));
            end else begin
              check_value($sformatf("LOCK_THRESHOLD after both resets at offset %0d", offset), data, 32'h0200);
            end
          end else begin
            if (core && !host) begin
              check_true(acked, $sformatf("read across a core reset at offset %0d not acknowledged", offset));
              if (early) begin
                check_value($sformatf("LOCK_THRESHOLD read across a core reset at offset %0d", offset),
                            rdata, 32'h0200);
              end else begin
                check_true(rdata == known || rdata == 32'h0200,
                           $sformatf("LOCK_THRESHOLD read 0x%08x across a core reset at offset %0d",
                                     rdata, offset));
              end
            end else if (acked) begin
              check_value($sformatf("LOCK_THRESHOLD read before a host reset at offset %0d", offset),
                          rdata, known);
            end
            check_value($sformatf("LOCK_THRESHOLD after a read cut at offset %0d", offset), data,
                        core ? 32'h0200 : known);
          end

          if (core) begin
            reg_expect(REG_CONTROL, 32'h0);
            reg_expect(REG_LOCK_COUNT, 32'd64);
          end else begin
            reg_expect(REG_CONTROL, control);
            reg_expect(REG_LOCK_COUNT, lock_count);
          end
          if (early) begin
            early_cuts[kind]++;
          end
        end
      end
    end
    $display("NOTE resets: %0d, %0d and %0d transfers cut before the first clk_reg edge (core, host, both)",
             early_cuts[0], early_cuts[1], early_cuts[2]);
    check_true(early_cuts[0] > 0 && early_cuts[1] > 0 && early_cuts[2] > 0,
               "no reset landed before the first clk_reg edge of a transfer");


    // Both resets together, then every register
    apply_resets(1'b1, 1'b1);
    check_reset_values(1'b1);

    // Host resets from three cycles before to two cycles after the cycle in which the core performs
    // a transfer. From that cycle on a write must take effect. Before it, the core may not have
    // taken the request yet, and either outcome is allowed.
    wait_sweep_done();
    for (int w = 0; w < 4; w++) begin
      reg_write_word(REG_TONE_ENABLE + 14'(w), 32'hFFFF_FFFF);
    end
    first_frame = driven_frame + 2;
    write_for_frame(first_frame, REG_CONTROL, RUN);
    wait_frame(first_frame + 1);
    measure_landing(first_frame, 32'h0, frame_length);
    cut_writes = '{default: 0};
    for (int place = -3; place <= 2; place++) begin
      for (int access = 0; access < 4; access++) begin
        write = (access < 2);
        known = 32'h0400 + $urandom_range(0, 16'hFB00);
        do begin
          written = $urandom_range(0, 16'hFFFF);
        end while (written == known);
        reg_write_word(REG_LOCK_THRESHOLD, known);

        issue = core_cycle + 20;
        side_done = 1'b0;
        fork
          begin
            wait (reg_req === 1'b1);
            #(last_core_rise - $realtime +
              (real'(landing_offset + place) + 0.25 + 0.5 * (access % 2)) * core_period);
            apply_resets(1'b0, 1'b1);
            side_done = 1'b1;
          end
        join_none
        aligned_access(write, REG_LOCK_THRESHOLD, written, issue, rdata, acked, latency);
        wait (side_done);

        check_true(!acked, $sformatf("transfer acknowledged although rst_reg_n cut it %0d cycles from its landing",
                                     place));
        reg_read_word(REG_LOCK_THRESHOLD, data);
        if (write && place >= 0) begin
          check_value($sformatf("LOCK_THRESHOLD written, host reset %0d cycles after the landing", place), data,
                      written);
        end else if (write) begin
          check_true(data == written || data == known,
                     $sformatf("LOCK_THRESHOLD 0x%08x after a write cut %0d cycles before its landing", data,
                               -place));
          cut_writes[data == written ? 1 : 0]++;
        end else begin
          check_value($sformatf("LOCK_THRESHOLD after a read cut %0d cycles from its landing", place), data,
                      known);
        end
      end
    end
    $display("NOTE resets: of %0d writes cut by a host reset before their landing cycle, %0d took effect",
             cut_writes[0] + cut_writes[1], cut_writes[1]);
  endtask

  // RACES RUN
  bit     irq_tracking = 1'b0;
  int     irq_rises = 0;
  int     irq_falls = 0;
  int     irq_rise_phase = -1;
  int     irq_fall_phase = -1;
  logic   irq_previous = 1'b0;

  // Phase within the 32-tone frame, taken from the tone on the pins
  always @(negedge clk_core) begin
    if (irq_tracking) begin
      if (irq_lock === 1'b1 && irq_previous === 1'b0) begin
        irq_rises++;
        if (irq_rise_phase < 0) begin
          irq_rise_phase = driven_tone;
        end else if (driven_tone != irq_rise_phase) begin
          fail($sformatf("irq_lock rose at frame position %0d, earlier rises at %0d", driven_tone,
                         irq_rise_phase));
        end
      end
      if (irq_lock === 1'b0 && irq_previous === 1'b1) begin
        irq_falls++;
        irq_fall_phase = driven_tone;
        if (driven_tone == irq_rise_phase) begin
          fail("LOCK_CHANGE cleared in the cycle where the same tone changed again");
        end
      end
    end
    irq_previous = irq_lock;
  end

  int run_start_frame = 0;
  int run_start_f = 0;

  function automatic int frame_index(int frame);
    return run_start_f + frame - run_start_frame;
  endfunction

  task automatic start_running(input int frame, input logic [31:0] control);
    logic [31:0] f;
    reg_read_word(REG_FRAME_COUNT, f);
    write_for_frame(frame, REG_CONTROL, control);
    run_start_frame = frame;
    run_start_f = int'(f);
  endtask

  task automatic stop_running(input int frame, input logic [31:0] control);
    write_for_frame(frame, REG_CONTROL, control);
    wait_engine_idle();
    reg_expect(REG_FRAME_COUNT, 32'(frame_index(frame)));
  endtask

  task automatic read_lags(input int tone, output longint values [0:15]);
    logic [13:0] addresses[$];
    logic [31:0] data[$];
    for (int lag = -8; lag < 8; lag++) begin
      addresses.push_back(acc_address(tone, lag));
    end
    reg_read_block(addresses, data);
    for (int i = 0; i < 16; i++) begin
      values[i] = longint'($signed(data[i]));
    end
  endtask

  task automatic test_races();
    localparam int TONES = 32;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint previous_cycle;
    longint clear_cycle;
    longint product;
    longint values [0:15];
    longint after_clear [0:15][0:15];
    longint expected;
    int phase;
    int hits;
    int frame;
    int tone;
    int lag;
    int multiple;
    int last_multiple [0:31][0:15];
    int restarted;
    int pairs;
    int stop_frame;
    int first_f;
    int last_f;
    int rails;
    logic [13:0] counter;
    int per_frame;

    // 32 tones, D = 16, constant angles, tone 10 toggling its lock every frame
    set_constant_angles();
    toggle_tone = 10;
    toggle_angle = 16'h1000;
    stimulus_mode = STIMULUS_CONSTANT;
    frame_length = TONES;
    noise_state = 32'h3C6EF372;
    wait_sweep_done();
    reg_write_word(REG_TONE_COUNT, 32'(TONES));
    reg_write_word(REG_LOCK_COUNT, 32'd1);
    reg_write_word(REG_TONE_ENABLE, 32'hFFFF_FFFF);
    drive_enable = 1'b1;
    start_running(3, RUN | IRQ_ENABLE);
    wait_frame(48);

    // Counters read while they count
    for (int i = 0; i < 3; i++) begin
      counter = (i == 0) ? REG_UPDATE_COUNT : (i == 1) ? REG_FRAME_COUNT : REG_PAIR_COUNT;
      per_frame = (i == 0) ? 32 : (i == 1) ? 1 : 2;
      reg_read_word(counter, previous);
      previous_cycle = request_core_cycle;
      for (int poll = 0; poll < 6; poll++) begin
        wait_cycles($urandom_range(0, 60));
        reg_read_word(counter, data);
        expected = (request_core_cycle - previous_cycle) * per_frame / TONES;
        check_true(longint'(data - previous) >= expected - 2 - per_frame / 2 &&
                   longint'(data - previous) <= expected + 2 + per_frame / 2,
                   $sformatf("%s moved by %0d in %0d cycles, expected about %0d", register_name(counter),
                             data - previous, request_core_cycle - previous_cycle, expected));
        previous = data;
        previous_cycle = request_core_cycle;
      end
    end

    // LOCK_CHANGE write-one-to-clear against a new change of the same tone
    reg_expect(REG_LOCK_CHANGE, 32'h1 << toggle_tone);
    reg_expect(REG_LOCK_CHANGE + 14'd1, 32'h0);
    reg_write_word(REG_LOCK_CHANGE, ~(32'h1 << toggle_tone));
    reg_expect(REG_LOCK_CHANGE, 32'h1 << toggle_tone);
    irq_tracking = 1'b1;
    hits = 0;
    phase = 0;
    for (int attempt = 0; attempt < 160; attempt++) begin
      int falls_before;
      // A sweep of the frame first, then aimed at the change cycle from the last miss
      if (attempt < 96) begin
        phase = (attempt * 5) % TONES;
      end else if (irq_rise_phase >= 0 && irq_fall_phase >= 0) begin
        phase = (phase + irq_rise_phase - irq_fall_phase + 2 * TONES + int'($urandom_range(0, 2)) - 1) % TONES;
      end
      for (int wait_count = 0; irq_lock !== 1'b1; wait_count++) begin
        @(negedge clk_core);
        if (wait_count == 200) begin
          fail("irq_lock stays low although tone 10 changes lock every frame");
          break;
        end
      end
      wait_frames(1);
      while (driven_tone != phase) begin
        @(negedge clk_core);
      end
      falls_before = irq_falls;
      reg_write_word(REG_LOCK_CHANGE, 32'h1 << toggle_tone);
      repeat (3) @(negedge clk_core);
      if (irq_falls == falls_before) begin
        hits++;
      end else if (irq_falls > falls_before + 1) begin
        fail("irq_lock fell twice after one LOCK_CHANGE clear");
      end
    end
    irq_tracking = 1'b0;
    $display("NOTE races: 160 LOCK_CHANGE clears, %0d met a new change of the tone, irq_lock rose %0d times",
             hits, irq_rises);
    check_true(irq_rises > 0 && hits > 0, "no LOCK_CHANGE clear landed in the cycle of a new change");
    reg_write_word(REG_CONTROL, RUN);
    wait_cycles(3);
    check_true(irq_lock === 1'b0, "irq_lock high with IRQ_ENABLE clear");
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE);

    // PAIR_MONITOR holds the pair of one of the tones
    for (int poll = 0; poll < 8; poll++) begin
      bit matched;
      reg_read_word(REG_PAIR_MONITOR, data);
      matched = 1'b0;
      for (int t = 0; t < TONES; t++) begin
        if (data == {16'(constant_value(t, 1'b1, 4)), 16'(constant_value(t, 1'b0, 4))}) begin
          matched = 1'b1;
        end
      end
      check_true(matched, $sformatf("PAIR_MONITOR 0x%08x is no tone's pair", data));
    end

    // Accumulator reads against the update of the same tone
    foreach (last_multiple[t, l]) begin
      last_multiple[t][l] = -1;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      frame = driven_frame + 1;
      tone = (15 - frame_index(frame) % 16 + 16) % 16 + 16;
      lag = (attempt * 5) % 16 - 8;
      wait_frame(frame);
      wait_until_cycle(frame_cycle[frame] + tone + 13 + attempt % 16);
      reg_read_word(acc_address(tone, lag), data);
      product = constant_product(tone, 4);
      checks++;
      if (longint'($signed(data)) % product != 0 || longint'($signed(data)) / product < 0) begin
        fail($sformatf("ACC tone %0d lag %0d read 0x%08x, not a whole number of products %0d", tone, lag,
                       data, product));
      end else begin
        multiple = int'(longint'($signed(data)) / product);
        if (multiple < last_multiple[tone][lag + 8]) begin
          fail($sformatf("ACC tone %0d lag %0d went back from %0d to %0d products", tone, lag,
                         last_multiple[tone][lag + 8], multiple));
        end
        last_multiple[tone][lag + 8] = multiple;
      end
    end

    // Clear sweep against arriving pairs at half load
    write_for_frame(driven_frame + 2, REG_TONE_ENABLE, 32'h0000_FFFF);
    wait_frames(4);
    reg_read_word(REG_PAIR_DROP_COUNT, drops_before);
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE | CORR_CLEAR);
    clear_cycle = request_core_cycle;
    reg_expect(REG_CONTROL, RUN | IRQ_ENABLE);
    reg_read_word(REG_STATUS, status);
    check_true((status & CLEAR_BUSY) != 0, "STATUS.CLEAR_BUSY clear during a sweep");
    reg_expect(acc_address(3, 0), 32'h0);
    wait_until_cycle(clear_cycle + 380);
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE | CORR_CLEAR);
    do begin
      reg_read_word(REG_STATUS, status);
    end while ((status & CLEAR_BUSY) != 0 && request_core_cycle < clear_cycle + 2000);
    check_true(request_core_cycle - clear_cycle >= SWEEP_CYCLES - 32 &&
               request_core_cycle - clear_cycle <= SWEEP_CYCLES + 108,
               $sformatf("clear sweep with a second CORR_CLEAR took about %0d cycles",
                         request_core_cycle - clear_cycle));
    wait_frames(16 * 16);
    stop_frame = driven_frame + 2;
    stop_running(stop_frame, IRQ_ENABLE);
    reg_read_word(REG_PAIR_DROP_COUNT, drops_after);
    reg_read_word(REG_STATUS, status);
    check_true(drops_after > drops_before, "no pair dropped during a clear sweep at half load");
    check_true((status & PAIR_DROP) != 0, $sformatf("STATUS 0x%08x without PAIR_DROP after drops", status));

    restarted = 0;
    for (int t = 0; t < 16; t++) begin
      product = constant_product(t, 4);
      read_lags(t, values);
      after_clear[t] = values;
      if (values[0] == values[15]) begin
        for (int i = 0; i < 16; i++) begin
          check_true(values[i] == values[0] && values[0] % product == 0 && values[0] / product >= 1,
                     $sformatf("tone %0d lag %0d holds %0d after a sweep, not one count of products %0d",
                               t, i - 8, values[i], product));
        end
      end else begin
        restarted++;
        pairs = int'(values[0] / product) + 8;
        for (int i = 0; i < 16; i++) begin
          check_value($sformatf("ACC tone %0d lag %0d after a sweep and a dropped pair", t, i - 8),
                      32'(values[i]), 32'(lag_products(pairs, i - 8) * product));
        end
      end
    end
    check_true(restarted == int'(drops_after - drops_before),
               $sformatf("%0d tones restarted their lags for %0d dropped pairs", restarted,
                         drops_after - drops_before));
    for (int t = 16; t < 32; t += 15) begin
      read_lags(t, values);
      for (int i = 0; i < 16; i++) begin
        check_value($sformatf("ACC tone %0d lag %0d after a sweep with the tone disabled", t, i - 8),
                    32'(values[i]), 32'h0);
      end
    end

    // Saturation, DUMP_SHIFT 0 and every value at full scale
    reg_expect(REG_STATUS, PAIR_DROP);
    reg_write_word(REG_DECIMATION, 32'h0004);
    start_running(driven_frame + 3, RUN | IRQ_ENABLE);
    first_f = run_start_f;
    wait_frame(run_start_frame + 24 * 16);
    stop_frame = driven_frame + 2;
    stop_running(stop_frame, IRQ_ENABLE);
    last_f = frame_index(stop_frame) - 1;
    reg_read_word(REG_STATUS, status);
    check_true((status & SATURATED) != 0, $sformatf("STATUS 0x%08x without SATURATED", status));
    rails = 0;
    for (int t = 0; t < 16; t++) begin
      product = constant_product(t, 0);
      pairs = dump_count(t, first_f, last_f) - 1;
      read_lags(t, values);
      for (int i = 0; i < 16; i++) begin
        expected = after_clear[t][i];
        for (int n = 0; n < lag_products(pairs, i - 8); n++) begin
          expected = saturate32(expected + product);
        end
        check_value($sformatf("ACC tone %0d lag %0d after saturation", t, i - 8), 32'(values[i]),
                    32'(expected));
        if (expected == 64'sd2147483647 || expected == -64'sd2147483648) begin
          rails++;
        end
      end
    end
    $display("NOTE races: %0d of 256 lags at the 32-bit limits", rails);
    reg_write_word(REG_STATUS, SATURATED);
    reg_expect(REG_STATUS, PAIR_DROP);
    reg_write_word(REG_STATUS, PAIR_DROP | CLEAR_BUSY | RUNNING | RESYNC);
    reg_expect(REG_STATUS, 32'h0);

    // GAIN writes while the loop reads the gains
    reg_write_word(REG_DECIMATION, 32'h0404);
    start_running(driven_frame + 3, RUN | IRQ_ENABLE);
    wait_frames(2);
    reg_read_word(REG_UPDATE_COUNT, previous);
    previous_cycle = request_core_cycle;
    for (int i = 0; i < 24; i++) begin
      wait_cycles($urandom_range(0, 40));
      reg_write_word(REG_GAIN + 14'd5, (i % 2 == 0) ? {16'h0100, 16'h4000} : {16'h0080, 16'h3000});
    end
    wait_frames(40);
    reg_read_word(REG_LOCK_STATUS, data);
    check_true(data[5] == 1'b1, $sformatf("tone 5 not locked after its gains were written, LOCK_STATUS0 0x%08x",
                                          data));
    reg_read_word(REG_UPDATE_COUNT, data);
    expected = (request_core_cycle - previous_cycle) * 16 / TONES;
    check_true(longint'(data - previous) >= expected - 24 && longint'(data - previous) <= expected + 24,
               $sformatf("UPDATE_COUNT moved by %0d in %0d cycles while gains were written", data - previous,
                         request_core_cycle - previous_cycle));
    stop_running(driven_frame + 2, 32'h0);
  endtask

  // Each directed sample on each channel, with zero gains, D = 16 and DUMP_SHIFT 4, so that every
  // dumped value is the sample's angle and lags -8 to 0 hold a * b after nine pairs.
  task automatic check_cordic_samples(input int tone_count);
    bit ok;
    int first;
    int second;
    int pairs;
    int first_f;
    int last_f;
    int stop_frame;
    longint angle_a;
    longint angle_b;
    longint values [0:15];

    load_cordic_samples("tests/cases/cordic_samples.hex", ok);
    if (!ok) begin
      return;
    end
    for (int page = 0; page < 2; page++) begin
      for (int t = 0; t < tone_count; t++) begin
        first = page == 0 ? t : t + tone_count;
        second = page == 0 ? t + tone_count : t;
        sample_a[t] = cordic_samples[first];
        sample_b[t] = cordic_samples[second];
      end
      stimulus_mode = STIMULUS_SAMPLES;

      // Re-enabling every tone restarts it with a clear token
      write_for_frame(driven_frame + 2, REG_TONE_ENABLE, 32'h0);
      write_for_frame(driven_frame + 2, REG_TONE_ENABLE, 32'hFFFF_FFFF);
      reg_write_word(REG_CONTROL, CORR_CLEAR);
      wait_sweep_done();
      start_running(driven_frame + 2, RUN);
      first_f = run_start_f;
      stop_frame = run_start_frame + 10 * 16;
      stop_running(stop_frame, 32'h0);
      last_f = frame_index(stop_frame) - 1;

      for (int t = 0; t < tone_count; t++) begin
        angle_a = longint'($signed(cordic_angle(sample_a[t][0], sample_a[t][1])));
        angle_b = longint'($signed(cordic_angle(sample_b[t][0], sample_b[t][1])));
        pairs = dump_count(t, first_f, last_f) - 1;
        check_true(pairs == 9, $sformatf("tone %0d has %0d pairs in the CORDIC check, not 9", t, pairs));
        read_lags(t, values);
        for (int l = 0; l < 16; l++) begin
          check_value($sformatf("ACC tone %0d lag %0d for samples (%0d, %0d) and (%0d, %0d)", t, l - 8,
                                $signed(sample_a[t][0]), $signed(sample_a[t][1]), $signed(sample_b[t][0]),
                                $signed(sample_b[t][1])),
                      32'(values[l]), 32'(lag_products(pairs, l - 8) * angle_a * angle_b));
        end
      end
    end
  endtask

  // STOP RUN
  task automatic test_stop();
    localparam int TONES = 32;
    int tones [0:2];
    int frames;
    int pairs;
    int total_pairs;
    longint product;
    longint values [0:15];
    logic [31:0] data;
    logic [31:0] status;

    // Accumulator reads and a clear with RUN clear right after reset
    reg_read_word(REG_STATUS, status);
    check_value("STATUS right after reset", status, CLEAR_BUSY);
    reg_expect(acc_address(3, 0), 32'h0);
    wait_sweep_done();
    reg_expect(acc_address(3, 0), 32'h0);
    reg_expect(acc_address(0, -8), 32'h0);
    reg_expect(acc_address(127, 7), 32'h0);
    reg_write_word(REG_CONTROL, CORR_CLEAR);
    reg_read_word(REG_STATUS, status);
    check_value("STATUS after CORR_CLEAR with RUN clear", status, CLEAR_BUSY);
    reg_expect(REG_CONTROL, 32'h0);
    reg_expect(acc_address(64, 1), 32'h0);
    wait_sweep_done();
    reg_expect(acc_address(64, 1), 32'h0);

    // RUN cleared while the last pair of tone 31 is in the correlator
    tones = '{3, 17, 31};
    set_constant_angles();
    stimulus_mode = STIMULUS_CONSTANT;
    frame_length = TONES;
    noise_state = 32'hBB67AE85;
    reg_write_word(REG_TONE_COUNT, 32'(TONES));
    reg_write_word(REG_TONE_ENABLE, (32'h1 << 3) | (32'h1 << 17) | (32'h1 << 31));
    drive_enable = 1'b1;
    start_running(4, RUN);

    // Tone 31 dumps at f = 0 mod 16, so frame f = 384 is its last and its pair lands after the stop
    frames = 16 * 24 + 1;
    stop_running(run_start_frame + frames, 32'h0);
    reg_expect(REG_UPDATE_COUNT, 32'(3 * frames));
    reg_expect(REG_SEQUENCE_ERRORS, 32'h0);
    reg_expect(REG_PAIR_MONITOR_TONE, 32'd31);
    reg_expect(REG_PAIR_MONITOR, {16'(constant_value(31, 1'b1, 4)), 16'(constant_value(31, 1'b0, 4))});
    total_pairs = 0;
    foreach (tones[i]) begin
      pairs = dump_count(tones[i], 0, frames - 1) - 1;
      total_pairs += pairs;
      product = constant_product(tones[i], 4);
      read_lags(tones[i], values);
      for (int l = 0; l < 16; l++) begin
        check_value($sformatf("ACC tone %0d lag %0d after the stop", tones[i], l - 8), 32'(values[l]),
                    32'(lag_products(pairs, l - 8) * product));
      end
    end
    reg_expect(REG_PAIR_COUNT, 32'(total_pairs));

    // Restart more than 1,000 cycles later, histories continue
    wait_frames(40);
    reg_expect(REG_STATUS, 32'h0);
    start_running(driven_frame + 2, RUN);
    frames = frames + 64;
    stop_running(run_start_frame + 64, 32'h0);
    reg_expect(REG_SEQUENCE_ERRORS, 32'h0);
    reg_expect(REG_UPDATE_COUNT, 32'(3 * frames));
    reg_read_word(REG_STATUS, status);
    check_value("STATUS after the restart", status, 32'h0);
    foreach (tones[i]) begin
      pairs = dump_count(tones[i], 0, frames - 1) - 1;
      product = constant_product(tones[i], 4);
      read_lags(tones[i], values);
      for (int l = 0; l < 16; l++) begin
        check_value($sformatf("ACC tone %0d lag %0d after the restart", tones[i], l - 8), 32'(values[l]),
                    32'(lag_products(pairs, l - 8) * product));
      end
    end

    // Directed CORDIC samples through both channels
    check_cordic_samples(TONES);
  endtask

  // TEST MODE RUN
  // Shift mode as the specification has it, with scan_en and test_mode high and both clocks at
  // 25 MHz. The register port has no function there, so its monitor is off until the block is
  // back in func and reset.
  task automatic test_test_mode();
    localparam int TONES = 32;
    localparam real SHIFT_PERIOD = 40.0;
    real func_core_period;
    real func_reg_period;
    int tones [0:1];
    int frames;
    int pairs;
    longint product;
    longint values [0:15];

    // Lock changes pending, so that irq_lock is high. Every error is below the threshold.
    tones = '{7, 20};
    check_reset_values(1'b1);
    wait_sweep_done();
    set_constant_angles();
    stimulus_mode = STIMULUS_CONSTANT;
    frame_length = TONES;
    noise_state = 32'h3F84D5B5;
    reg_write_word(REG_TONE_COUNT, 32'(TONES));
    reg_write_word(REG_LOCK_THRESHOLD, 32'hFFFF);
    reg_write_word(REG_LOCK_COUNT, 32'd1);
    reg_write_word(REG_TONE_ENABLE, (32'h1 << tones[0]) | (32'h1 << tones[1]));
    reg_write_word(REG_CONTROL, RUN | IRQ_ENABLE);
    drive_enable = 1'b1;
    wait_frames(8);
    write_for_frame(driven_frame + 2, REG_CONTROL, IRQ_ENABLE);
    wait_engine_idle();
    check_true(irq_lock === 1'b1, "irq_lock low before shift mode although lock changes are pending");

    // The channelizer stops after the last tone of a frame and resumes with tone 0
    wait (driven_tone == TONES - 1);
    drive_enable = 1'b0;

    // Into shift mode
    func_core_period = core_period;
    func_reg_period = reg_period;
    monitor_enable = 1'b0;
    core_period = SHIFT_PERIOD;
    reg_period = SHIFT_PERIOD;
    repeat (2) @(posedge clk_reg);
    @(negedge clk_core);
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (20) @(posedge clk_core);

    // Both resets through the bypass. The outputs and the last flip-flop of every stitched chain
    // have a reset, so they are all low while the resets are held, irq_lock included.
    @(negedge clk_core);
    step_off_edges();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    for (int cycle = 0; cycle < CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      check_true(reg_ack === 1'b0 && reg_rdata === 32'h0 && irq_lock === 1'b0 && scan_out === 8'h00,
                 $sformatf("reg_ack %b, reg_rdata 0x%08x, irq_lock %b, scan_out 0x%02x with both resets low %s",
                           reg_ack, reg_rdata, irq_lock, scan_out, "in shift mode"));
    end
    step_off_edges();
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // Back to func with a reset of both domains
    @(negedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_period = func_core_period;
    reg_period = func_reg_period;
    repeat (4) @(posedge clk_reg);
    apply_resets(1'b1, 1'b1);
    monitor_enable = 1'b1;
    check_reset_values(1'b1);
    wait_sweep_done();
    reg_expect(REG_STATUS, 32'h0);

    // Two tones at D = 16 with zero gains, as in the stop run
    reg_write_word(REG_TONE_COUNT, 32'(TONES));
    reg_write_word(REG_TONE_ENABLE, (32'h1 << tones[0]) | (32'h1 << tones[1]));
    drive_enable = 1'b1;
    start_running(driven_frame + 4, RUN);
    frames = 16 * 12;
    stop_running(run_start_frame + frames, 32'h0);
    reg_expect(REG_UPDATE_COUNT, 32'(2 * frames));
    reg_expect(REG_SEQUENCE_ERRORS, 32'h0);
    foreach (tones[i]) begin
      pairs = dump_count(tones[i], 0, frames - 1) - 1;
      product = constant_product(tones[i], 4);
      read_lags(tones[i], values);
      for (int l = 0; l < 16; l++) begin
        check_value($sformatf("ACC tone %0d lag %0d after test mode", tones[i], l - 8), 32'(values[l]),
                    32'(lag_products(pairs, l - 8) * product));
      end
    end
  endtask

  // MAIN
  localparam int TEST_SCENARIO = 1;
  localparam int TEST_IDLE = 2;
  localparam int TEST_RESETS = 3;
  localparam int TEST_RACES = 4;
  localparam int TEST_STOP = 5;
  localparam int TEST_TEST_MODE = 6;

  int selected_test = 0;

  initial begin : main
    bit table_ok;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "d4096":    watchdog_us = 4000.0;
      "gains":    watchdog_us = 2000.0;
      "workload", "n32", "changes", "overflow", "odd": watchdog_us = 1500.0;
      default:    watchdog_us = 1000.0;
    endcase

    $readmemh("tests/cases/sine_table.hex", sine_table);
    table_ok = sine_table[0] == 16'h0000 && sine_table[128] == 16'h5A82 && sine_table[256] == 16'h7FFF &&
               sine_table[768] == 16'h8001 && sine_table[1023] == 16'hFF37;

    // Power-up reset with both clocks running. The resets fall after time 0, so that every
    // asynchronous reset sees an edge whatever state the flip-flops start in.
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    monitor_enable = 1'b1;
    repeat (20) @(posedge clk_reg);
    #3.1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #2.2;
    rst_core_n = 1'b1;
    $display("NOTE %s: clk_core %0.3f ns, clk_reg %0.1f ns", test_name, core_period, reg_period);

    if (!table_ok) begin
      fail("tests/cases/sine_table.hex missing or wrong");
      finish_run();
    end
    reg_expect(REG_ID, ID_VALUE);

    case (test_name)
      "workload", "n32", "odd", "d4096", "changes", "overflow", "gains": selected_test = TEST_SCENARIO;
      "idle":    selected_test = TEST_IDLE;
      "resets":  selected_test = TEST_RESETS;
      "races":   selected_test = TEST_RACES;
      "stop":    selected_test = TEST_STOP;
      "test_mode": selected_test = TEST_TEST_MODE;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end

  // Each run has its own process for the same reason as the port process
  initial begin
    wait (selected_test == TEST_SCENARIO);
    play_scenario();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_IDLE);
    test_idle();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_RESETS);
    test_resets();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_RACES);
    test_races();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_STOP);
    test_stop();
    finish_run();
  end

  initial begin
    wait (selected_test == TEST_TEST_MODE);
    test_test_mode();
    finish_run();
  end

endmodule

// Configuration, status and counter registers of the core, answering the register bridge.
module control_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         access_valid,
    input  logic         access_write,
    input  logic [13:0]  access_address,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,

    output logic         run,
    output logic [7:0]   tone_count_shadow,
    output logic         tone_count_written,
    output logic [3:0]   log2_d_shadow,
    output logic [3:0]   dump_shift_shadow,
    output logic         decimation_written,
    output logic [127:0] tone_enable_shadow,
    input  logic         running,
    input  logic         resync,
    input  logic [11:0]  frame_count,

    output logic         gain_write_enable,
    output logic [6:0]   gain_write_tone,
    output logic [31:0]  gain_write_data,

    output logic [15:0]  lock_threshold,
    output logic [7:0]   lock_count,
    input  logic         update,
    input  logic         lock_write,
    input  logic [6:0]   lock_tone,
    input  logic         lock_value,

    output logic         hold,
    output logic         clear_pending,
    input  logic         clear_taken,
    input  logic         sweep_busy,
    input  logic         pair_popped,
    input  logic [6:0]   popped_tone,
    input  logic [15:0]  popped_a,
    input  logic [15:0]  popped_b,
    input  logic         saturated,
    output logic         acc_read_pending,
    output logic [10:0]  acc_read_address,
    input  logic         acc_read_done,
    input  logic [31:0]  acc_read_data,

    input  logic         seq_error,
    input  logic         drop,

    output logic         irq
);

  // REGISTER MAP
  localparam logic [13:0] ADDRESS_ID                = 14'h0000;
  localparam logic [13:0] ADDRESS_CONTROL           = 14'h0001;
  localparam logic [13:0] ADDRESS_TONE_COUNT        = 14'h0002;
  localparam logic [13:0] ADDRESS_DECIMATION        = 14'h0003;
  localparam logic [13:0] ADDRESS_LOCK_THRESHOLD    = 14'h0004;
  localparam logic [13:0] ADDRESS_LOCK_COUNT        = 14'h0005;
  localparam logic [13:0] ADDRESS_STATUS            = 14'h0006;
  localparam logic [13:0] ADDRESS_UPDATE_COUNT      = 14'h0008;
  localparam logic [13:0] ADDRESS_PAIR_COUNT        = 14'h0009;
  localparam logic [13:0] ADDRESS_PAIR_DROP_COUNT   = 14'h000A;
  localparam logic [13:0] ADDRESS_SEQUENCE_ERRORS   = 14'h000B;
  localparam logic [13:0] ADDRESS_FRAME_COUNT       = 14'h000C;
  localparam logic [13:0] ADDRESS_PAIR_MONITOR      = 14'h000D;
  localparam logic [13:0] ADDRESS_PAIR_MONITOR_TONE = 14'h000E;
  localparam logic [11:0] GROUP_TONE_ENABLE         = 12'h004;   // 0x0010 to 0x0013
  localparam logic [11:0] GROUP_LOCK_STATUS         = 12'h005;   // 0x0014 to 0x0017
  localparam logic [11:0] GROUP_LOCK_CHANGE         = 12'h006;   // 0x0018 to 0x001B
  localparam logic [6:0]  GROUP_GAIN                = 7'h01;     // 0x0080 to 0x00FF
  localparam logic [2:0]  GROUP_ACC                 = 3'h1;      // 0x0800 to 0x0FFF

  localparam logic [31:0] ID_VALUE = 32'h504E_5401;

  // RESET VALUES
  localparam logic [7:0]  TONE_COUNT_RESET     = 8'd128;
  localparam logic [3:0]  LOG2_D_RESET         = 4'd4;
  localparam logic [3:0]  DUMP_SHIFT_RESET     = 4'd4;
  localparam logic [15:0] LOCK_THRESHOLD_RESET = 16'h0200;
  localparam logic [7:0]  LOCK_COUNT_RESET     = 8'd64;

  // DECODE
  logic [1:0] word_index;
  logic       select_tone_enable;
  logic       select_lock_status;
  logic       select_lock_change;
  logic       select_gain;
  logic       select_acc;
  logic       write_access;
  logic       write_control;
  logic       write_tone_count;
  logic       write_decimation;
  logic       write_lock_threshold;
  logic       write_lock_count;
  logic       write_status;
  logic       write_tone_enable;
  logic       write_lock_change;
  logic       write_gain;
  logic       read_acc;

  assign word_index         = access_address[1:0];
  assign select_tone_enable = access_address[13:2] == GROUP_TONE_ENABLE;
  assign select_lock_status = access_address[13:2] == GROUP_LOCK_STATUS;
  assign select_lock_change = access_address[13:2] == GROUP_LOCK_CHANGE;
  assign select_gain        = access_address[13:7] == GROUP_GAIN;
  assign select_acc         = access_address[13:11] == GROUP_ACC;

  assign write_access         = access_valid && access_write;
  assign write_control        = write_access && access_address == ADDRESS_CONTROL;
  assign write_tone_count     = write_access && access_address == ADDRESS_TONE_COUNT;
  assign write_decimation     = write_access && access_address == ADDRESS_DECIMATION;
  assign write_lock_threshold = write_access && access_address == ADDRESS_LOCK_THRESHOLD;
  assign write_lock_count     = write_access && access_address == ADDRESS_LOCK_COUNT;
  assign write_status         = write_access && access_address == ADDRESS_STATUS;
  assign write_tone_enable    = write_access && select_tone_enable;
  assign write_lock_change    = write_access && select_lock_change;
  assign write_gain           = write_access && select_gain;
  assign read_acc             = access_valid && !access_write && select_acc;

  // RANGE CHECKS
  logic [7:0] written_tone_count;
  logic [3:0] written_log2_d;
  logic [3:0] written_dump_shift;
  logic       tone_count_legal;
  logic       decimation_legal;

  assign written_tone_count = access_wdata[7:0];
  assign written_log2_d     = access_wdata[3:0];
  assign written_dump_shift = access_wdata[11:8];
  assign tone_count_legal   = written_tone_count >= 8'd32 && written_tone_count <= 8'd128;
  assign decimation_legal   = written_log2_d >= 4'd4 && written_log2_d <= 4'd12
                              && written_dump_shift <= 4'd12;

  // CONFIGURATION
  logic irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run                <= 1'b0;
      irq_enable         <= 1'b0;
      hold               <= 1'b0;
      tone_count_shadow  <= TONE_COUNT_RESET;
      tone_count_written <= 1'b0;
      log2_d_shadow      <= LOG2_D_RESET;
      dump_shift_shadow  <= DUMP_SHIFT_RESET;
      decimation_written <= 1'b0;
      lock_threshold     <= LOCK_THRESHOLD_RESET;
      lock_count         <= LOCK_COUNT_RESET;
    end else begin
      if (write_control) begin
        run        <= access_wdata[0];
        irq_enable <= access_wdata[1];
        hold       <= access_wdata[2];
      end

      tone_count_written <= write_tone_count && tone_count_legal;
      if (write_tone_count && tone_count_legal) begin
        tone_count_shadow <= written_tone_count;
      end

      decimation_written <= write_decimation && decimation_legal;
      if (write_decimation && decimation_legal) begin
        log2_d_shadow     <= written_log2_d;
        dump_shift_shadow <= written_dump_shift;
      end

      if (write_lock_threshold) begin
        lock_threshold <= access_wdata[15:0];
      end

      if (write_lock_count) begin
        lock_count <= access_wdata[7:0];
      end
    end
  end

  // TONE ENABLE SHADOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_enable_shadow <= '0;
    end else if (write_tone_enable) begin
      for (int word = 0; word < 4; word++) begin
        if (word_index == 2'(word)) begin
          tone_enable_shadow[32 * word +: 32] <= access_wdata;
        end
      end
    end
  end

  // CLEAR SWEEP REQUEST
  // CORR_CLEAR is dropped while a sweep runs or starts, because that sweep already clears
  // everything the host asked for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_taken) begin
      clear_pending <= 1'b0;
    end else if (write_control && access_wdata[3] && !sweep_busy) begin
      clear_pending <= 1'b1;
    end
  end

  // STATUS
  logic seq_error_flag;
  logic pair_drop_flag;
  logic saturated_flag;
  logic clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_error_flag <= 1'b0;
      pair_drop_flag <= 1'b0;
      saturated_flag <= 1'b0;
    end else begin
      seq_error_flag <= seq_error || (seq_error_flag && !(write_status && access_wdata[0]));
      pair_drop_flag <= drop || (pair_drop_flag && !(write_status && access_wdata[1]));
      saturated_flag <= saturated || (saturated_flag && !(write_status && access_wdata[2]));
    end
  end

  assign clear_busy = clear_pending || sweep_busy;

  // COUNTERS
  logic [31:0] update_count;
  logic [31:0] pair_count;
  logic [31:0] pair_drop_count;
  logic [31:0] sequence_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count    <= '0;
      pair_count      <= '0;
      pair_drop_count <= '0;
      sequence_errors <= '0;
    end else begin
      if (update) begin
        update_count <= update_count + 32'd1;
      end
      if (pair_popped) begin
        pair_count <= pair_count + 32'd1;
      end
      if (drop) begin
        pair_drop_count <= pair_drop_count + 32'd1;
      end
      if (seq_error) begin
        sequence_errors <= sequence_errors + 32'd1;
      end
    end
  end

  // PAIR MONITOR
  logic [31:0] pair_monitor;
  logic [6:0]  pair_monitor_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_monitor      <= '0;
      pair_monitor_tone <= '0;
    end else if (pair_popped) begin
      pair_monitor      <= {popped_b, popped_a};
      pair_monitor_tone <= popped_tone;
    end
  end

  // LOCK STATUS AND CHANGE
  // The loop engine's lock outputs are registered here first, because the engine sits far
  // from these vectors. Each 32-bit word loads only when its own tone or its W1C comes, so
  // that the words stay clock gated while the loop is idle.
  logic         lock_event;
  logic [6:0]   lock_event_tone;
  logic         lock_event_value;
  logic [127:0] lock_status;
  logic [127:0] lock_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_event       <= 1'b0;
      lock_event_tone  <= '0;
      lock_event_value <= 1'b0;
    end else begin
      lock_event <= lock_write;
      if (lock_write) begin
        lock_event_tone  <= lock_tone;
        lock_event_value <= lock_value;
      end
    end
  end

  // The loop's change is applied after the host's W1C, so a change in the same cycle wins
  for (genvar word = 0; word < 4; word++) begin : g_lock_word
    logic        event_here;
    logic        clear_here;
    logic [31:0] status_word;
    logic [31:0] status_next;
    logic [31:0] change_next;

    assign event_here = lock_event && lock_event_tone[6:5] == 2'(word);
    assign clear_here = write_lock_change && word_index == 2'(word);
    assign status_word = lock_status[32 * word +: 32];

    always_comb begin
      status_next = status_word;
      change_next = lock_change[32 * word +: 32];
      if (clear_here) begin
        change_next = change_next & ~access_wdata;
      end
      if (event_here) begin
        status_next[lock_event_tone[4:0]] = lock_event_value;
        if (status_word[lock_event_tone[4:0]] != lock_event_value) begin
          change_next[lock_event_tone[4:0]] = 1'b1;
        end
      end
    end

    // Synthesis turned the status word's load into one enable per bit, which no gate serves,
    // so the word has a gate of its own.
    logic status_clk;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (event_here),
        .test_enable (test_enable),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_status[32 * word +: 32] <= '0;
      end else begin
        lock_status[32 * word +: 32] <= status_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_change[32 * word +: 32] <= '0;
      end else if (event_here || clear_here) begin
        lock_change[32 * word +: 32] <= change_next;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && (|lock_change);
    end
  end

  // GAIN WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_write_enable <= 1'b0;
      gain_write_tone   <= '0;
      gain_write_data   <= '0;
    end else begin
      gain_write_enable <= write_gain;
      if (write_gain) begin
        gain_write_tone <= access_address[6:0];
        gain_write_data <= access_wdata;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID:                read_value = ID_VALUE;
      ADDRESS_CONTROL:           read_value = {29'd0, hold, irq_enable, run};
      ADDRESS_TONE_COUNT:        read_value = {24'd0, tone_count_shadow};
      ADDRESS_DECIMATION:        read_value = {20'd0, dump_shift_shadow, 4'd0, log2_d_shadow};
      ADDRESS_LOCK_THRESHOLD:    read_value = {16'd0, lock_threshold};
      ADDRESS_LOCK_COUNT:        read_value = {24'd0, lock_count};
      ADDRESS_STATUS:            read_value = {26'd0, resync, running, clear_busy,
                                               saturated_flag, pair_drop_flag, seq_error_flag};
      ADDRESS_UPDATE_COUNT:      read_value = update_count;
      ADDRESS_PAIR_COUNT:        read_value = pair_count;
      ADDRESS_PAIR_DROP_COUNT:   read_value = pair_drop_count;
      ADDRESS_SEQUENCE_ERRORS:   read_value = sequence_errors;
      ADDRESS_FRAME_COUNT:       read_value = {20'd0, frame_count};
      ADDRESS_PAIR_MONITOR:      read_value = pair_monitor;
      ADDRESS_PAIR_MONITOR_TONE: read_value = {25'd0, pair_monitor_tone};
      default:                   read_value = '0;
    endcase
    // Word selects use constant slices, since a variable slice start turns into a negative
    // shift in Yosys's output that Verilator reads as zero.
    for (int word = 0; word < 4; word++) begin
      if (word_index == 2'(word)) begin
        if (select_tone_enable) begin
          read_value = tone_enable_shadow[32 * word +: 32];
        end
        if (select_lock_status) begin
          read_value = lock_status[32 * word +: 32];
        end
        if (select_lock_change) begin
          read_value = lock_change[32 * word +: 32];
        end
      end
    end
  end

  // ACCESS ANSWER
  // Accumulator reads wait for the correlator's free port cycle, every other access is
  // answered in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done      <= 1'b0;
      access_rdata     <= '0;
      acc_read_pending <= 1'b0;
      acc_read_address <= '0;
    end else begin
      access_done <= (access_valid && !read_acc) || (acc_read_pending && acc_read_done);

      if (access_valid) begin
        access_rdata <= read_value;
      end else if (acc_read_pending && acc_read_done) begin
        access_rdata <= acc_read_data;
      end

      if (read_acc) begin
        acc_read_pending <= 1'b1;
        acc_read_address <= access_address[10:0];
      end else if (acc_read_done) begin
        acc_read_pending <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  // The reset branch stays empty because Slang accepts a block sensitive to rst_n only in
  // the usual asynchronous reset form.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!acc_read_done || acc_read_pending)
      else $fatal(1, "control_registers: acc_read_done without a read");
      assert (!access_valid || !acc_read_pending)
      else $fatal(1, "control_registers: access during an accumulator read");
    end
  end

endmodule

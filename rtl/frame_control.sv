// Frame sequencing, per-tone flags and front and loop gate enables of the tracking engine.
module frame_control #(
    parameter int CORDIC_STAGES = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic [6:0]   slot,
    input  logic         frame_start,
    input  logic         seq_error,

    input  logic         run,
    input  logic [7:0]   tone_count_shadow,
    input  logic         tone_count_written,
    input  logic [3:0]   log2_d_shadow,
    input  logic [3:0]   dump_shift_shadow,
    input  logic         decimation_written,
    input  logic [127:0] tone_enable_shadow,

    input  logic         drop,
    input  logic [6:0]   drop_tone,

    output logic [7:0]   tone_count,

    output logic         process,
    output logic [6:0]   tone,
    output logic         tone_valid,
    output logic         tone_restart,
    output logic         dump,
    output logic         read_bank,
    output logic [3:0]   dump_shift,
    output logic         odd,

    output logic [11:0]  frame_count,
    output logic         running,
    output logic         resync,

    output logic         front_enable,
    output logic         loop_enable
);

  localparam int DRAIN_CYCLES = CORDIC_STAGES + 12;
  localparam int DRAIN_WIDTH  = $clog2(DRAIN_CYCLES + 1);

  // STATE

  logic         run_delay1;
  logic         run_delay2;
  logic         tone_count_pending;
  logic         decimation_pending;
  logic [3:0]   log2_d;
  logic [3:0]   dump_shift_active;
  logic [127:0] enable_active;
  logic [127:0] valid;
  logic [127:0] restart;
  logic         active;
  logic [3:0]   resync_wait;                  // cycles until F' - E > L holds
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic         gate_enable;
  logic         gate_enable_previous;

  // FRAME START DECISIONS

  logic tone_count_apply;
  logic decimation_apply;
  logic resync_ready;
  logic start;
  logic resync_done;
  logic frame_complete;
  logic gate_ready;

  assign tone_count_apply = frame_start && tone_count_pending;
  assign decimation_apply = frame_start && decimation_pending;
  assign resync_ready     = resync && resync_wait == 4'd0;

  // RUN is used two cycles late, so that a start always finds the front gate opened
  // by the RUN term of its enable. A write that lands three cycles ahead of a frame
  // start still applies there.
  assign start = run_delay2 && !tone_count_apply && (!resync || resync_ready) && !seq_error;

  assign resync_done    = frame_start && resync_ready && !tone_count_apply && !seq_error;
  assign frame_complete = frame_start && active && !seq_error;

  // The front gate passed the edge that loaded this frame start and passes the next one
  assign gate_ready = gate_enable_previous && gate_enable;

  // ENABLE VECTOR

  // A start without an open gate can only follow an enable write that landed in
  // the last two cycles, from all tones off. That write is held back one frame.
  logic [127:0] enable_next;
  logic [127:0] newly_enabled;

  assign enable_next   = (gate_ready || !start) ? tone_enable_shadow : '0;
  assign newly_enabled = enable_next & ~enable_active;

  // CYCLE 0 VIEW OF THE FRAME

  logic        active_now;
  logic        any_enable_now;
  logic [11:0] frame_now;
  logic [3:0]  log2_d_now;
  logic [11:0] dump_mask;
  logic [11:0] dump_phase;
  logic        tone_enabled;

  assign active_now     = frame_start ? start : active && !seq_error;
  assign any_enable_now = frame_start ? |enable_next : |enable_active;
  assign frame_now      = frame_complete ? frame_count + 12'd1 : frame_count;
  assign log2_d_now     = decimation_apply ? log2_d_shadow : log2_d;
  assign dump_shift     = decimation_apply ? dump_shift_shadow : dump_shift_active;

  assign dump_mask  = (12'd1 << log2_d_now) - 12'd1;
  assign dump_phase = frame_now + {5'd0, slot};

  // Slot is 0 at a frame start, so only the flags of tone 0 need the frame start view
  assign tone_enabled = frame_start ? enable_next[0] : enable_active[slot];
  assign tone_valid   = frame_start ? valid[0] && !resync_done && !newly_enabled[0] : valid[slot];
  assign tone_restart = frame_start ? restart[0] || decimation_apply : restart[slot];

  assign process   = active_now && tone_enabled;
  assign tone      = slot;
  assign odd       = tone_count_apply ? tone_count_shadow[0] : tone_count[0];
  assign read_bank = slot[0] ^ (odd && frame_now[0]);
  assign dump      = process && (dump_phase & dump_mask) == dump_mask;

  // CONFIGURATION

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay1         <= 1'b0;
      run_delay2         <= 1'b0;
      tone_count_pending <= 1'b0;
      decimation_pending <= 1'b0;
      tone_count         <= 8'd128;
      log2_d             <= 4'd4;
      dump_shift_active  <= 4'd4;
    end else begin
      run_delay1 <= run;
      run_delay2 <= run_delay1;

      if (tone_count_written) tone_count_pending <= 1'b1;
      else if (frame_start) tone_count_pending <= 1'b0;

      if (decimation_written) decimation_pending <= 1'b1;
      else if (frame_start) decimation_pending <= 1'b0;

      if (tone_count_apply) tone_count <= tone_count_shadow;

      if (decimation_apply) begin
        log2_d            <= log2_d_shadow;
        dump_shift_active <= dump_shift_shadow;
      end

    end
  end

  // Synthesis gave the enable vector no load enable of its own, so it was clocked in every
  // idle cycle. Its own gate opens at frame starts only.
  logic enable_clk;

  clock_gate u_enable_gate (
      .clk         (clk),
      .enable      (frame_start),
      .test_enable (test_enable),
      .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_active <= '0;
    end else begin
      enable_active <= enable_next;
    end
  end

  // PER-TONE FLAGS
  // A tone's processed bit is decoded from the slot and its own enable, which equals
  // process for that tone without the 128-way multiplexer. Each 32-bit word loads only
  // in a cycle that can change it, so that the words stay clock gated while idle.
  logic [127:0] enable_now;
  logic [127:0] processed;
  logic [127:0] dropped;
  logic [127:0] valid_clear;

  assign enable_now  = frame_start ? enable_next : enable_active;
  assign dropped     = drop ? 128'd1 << drop_tone : '0;
  assign valid_clear = frame_start ? newly_enabled | {128{resync_done}} : '0;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      processed[index] = active_now && enable_now[index] && slot == 7'(index);
    end
  end

  // A drop that meets the processing of its own tone leaves the flag set
  for (genvar word = 0; word < 4; word++) begin : g_flag_word
    logic slot_here;
    logic valid_load;
    logic restart_load;

    assign slot_here    = active_now && slot[6:5] == 2'(word);
    assign valid_load   = frame_start || slot_here;
    assign restart_load = decimation_apply || slot_here || (drop && drop_tone[6:5] == 2'(word));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[32 * word +: 32]   <= '0;
        restart[32 * word +: 32] <= '0;
      end else begin
        if (valid_load) begin
          valid[32 * word +: 32] <= (valid[32 * word +: 32] & ~valid_clear[32 * word +: 32])
                                    | processed[32 * word +: 32];
        end
        if (restart_load) begin
          restart[32 * word +: 32] <= ((restart[32 * word +: 32] | {32{decimation_apply}})
                                       & ~processed[32 * word +: 32]) | dropped[32 * word +: 32];
        end
      end
    end
  end

  // ENGINE STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      resync      <= 1'b0;
      resync_wait <= '0;
      frame_count <= '0;
    end else begin
      if (seq_error) active <= 1'b0;
      else if (frame_start) active <= start;

      if (seq_error || tone_count_apply) begin
        resync      <= 1'b1;
        resync_wait <= tone_count[0] ? 4'd8 : 4'd7;
      end else begin
        if (resync_done) resync <= 1'b0;
        if (resync_wait != 4'd0) resync_wait <= resync_wait - 4'd1;
      end

      if (frame_complete) frame_count <= frame_count + 12'd1;
    end
  end

  assign running = active;

  // GATE ENABLES

  logic processing;
  logic draining;
  logic gate_condition;

  assign processing = active_now && any_enable_now;
  assign draining   = drain_count != '0;

  assign gate_condition = ((run || run_delay1) && |tone_enable_shadow) || processing || draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count          <= '0;
      gate_enable          <= 1'b0;
      gate_enable_previous <= 1'b0;
    end else begin
      if (processing) drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
      else if (draining) drain_count <= drain_count - 1'b1;

      gate_enable          <= gate_condition;
      gate_enable_previous <= gate_enable;
    end
  end

  assign front_enable = gate_enable;
  assign loop_enable  = gate_enable;

endmodule

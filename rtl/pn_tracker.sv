// Top level of the multitone phase-noise tracking engine.
module pn_tracker #(
    parameter int CORDIC_STAGES = 12
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [15:0] chan_a_i,
    input  logic [15:0] chan_a_q,
    input  logic [15:0] chan_b_i,
    input  logic [15:0] chan_b_q,
    input  logic [6:0]  chan_tone,
    input  logic        chan_frame,

    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [13:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        irq_lock,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,  // read once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

  // Lane 1 writes its last accumulator word at the 21st edge after a pop, so 32 cycles
  // of busy time leave margin for the registers behind it.
  localparam int CORR_BUSY_CYCLES = 32;

  // RESETS

  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_reset_core (
      .clk         (clk_core),
      .reset_n_in  (rst_core_n),
      .test_mode   (test_mode),
      .reset_n_out (core_reset_n)
  );

  reset_sync u_reset_reg (
      .clk         (clk_reg),
      .reset_n_in  (rst_reg_n),
      .test_mode   (test_mode),
      .reset_n_out (reg_reset_n)
  );

  // ROOT CLOCK GATES

  logic clk_front;
  logic clk_loop;
  logic clk_corr;
  logic front_enable;
  logic loop_enable;
  logic corr_enable;

  clock_gate u_gate_front (
      .clk         (clk_core),
      .enable      (front_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_front)
  );

  clock_gate u_gate_loop (
      .clk         (clk_core),
      .enable      (loop_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_loop)
  );

  clock_gate u_gate_corr (
      .clk         (clk_core),
      .enable      (corr_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_corr)
  );

  // CHANNELIZER INPUT

  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;
  logic [6:0]  slot;
  logic        frame_start;
  logic        seq_error;
  logic [7:0]  tone_count;

  chan_input u_chan_input (
      .clk         (clk_core),
      .clk_front   (clk_front),
      .rst_n       (core_reset_n),
      .chan_a_i    (chan_a_i),
      .chan_a_q    (chan_a_q),
      .chan_b_i    (chan_b_i),
      .chan_b_q    (chan_b_q),
      .chan_tone   (chan_tone),
      .chan_frame  (chan_frame),
      .tone_count  (tone_count),
      .a_i         (a_i),
      .a_q         (a_q),
      .b_i         (b_i),
      .b_q         (b_q),
      .slot        (slot),
      .frame_start (frame_start),
      .seq_error   (seq_error)
  );

  // PHASE DETECTORS

  logic [15:0] angle_a;
  logic [15:0] angle_b;

  cordic_vectoring #(
      .STAGES (CORDIC_STAGES)
  ) u_cordic_a (
      .clk   (clk_front),
      .rst_n (core_reset_n),
      .in_i  (a_i),
      .in_q  (a_q),
      .angle (angle_a)
  );

  cordic_vectoring #(
      .STAGES (CORDIC_STAGES)
  ) u_cordic_b (
      .clk   (clk_front),
      .rst_n (core_reset_n),
      .in_i  (b_i),
      .in_q  (b_q),
      .angle (angle_b)
  );

  // FRAME CONTROL

  logic         run;
  logic [7:0]   tone_count_shadow;
  logic         tone_count_written;
  logic [3:0]   log2_d_shadow;
  logic [3:0]   dump_shift_shadow;
  logic         decimation_written;
  logic [127:0] tone_enable_shadow;
  logic         drop;
  logic [6:0]   drop_tone;
  logic         process;
  logic [6:0]   tone;
  logic         tone_valid;
  logic         tone_restart;
  logic         dump;
  logic         read_bank;
  logic [3:0]   dump_shift;
  logic         odd;
  logic [11:0]  frame_count;
  logic         running;
  logic         resync;

  frame_control #(
      .CORDIC_STAGES (CORDIC_STAGES)
  ) u_frame_control (
      .clk                (clk_core),
      .rst_n              (core_reset_n),
      .test_enable        (scan_en),
      .slot               (slot),
      .frame_start        (frame_start),
      .seq_error          (seq_error),
      .run                (run),
      .tone_count_shadow  (tone_count_shadow),
      .tone_count_written (tone_count_written),
      .log2_d_shadow      (log2_d_shadow),
      .dump_shift_shadow  (dump_shift_shadow),
      .decimation_written (decimation_written),
      .tone_enable_shadow (tone_enable_shadow),
      .drop               (drop),
      .drop_tone          (drop_tone),
      .tone_count         (tone_count),
      .process            (process),
      .tone               (tone),
      .tone_valid         (tone_valid),
      .tone_restart       (tone_restart),
      .dump               (dump),
      .read_bank          (read_bank),
      .dump_shift         (dump_shift),
      .odd                (odd),
      .frame_count        (frame_count),
      .running            (running),
      .resync             (resync),
      .front_enable       (front_enable),
      .loop_enable        (loop_enable)
  );

  // LOOP ENGINE AND GAINS

  logic [6:0]  gain_tone;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [15:0] lock_threshold;
  logic [7:0]  lock_count;
  logic        push_valid;
  logic        push_clear;
  logic [6:0]  push_tone;
  logic [15:0] push_a;
  logic [15:0] push_b;
  logic        update;
  logic        lock_write;
  logic [6:0]  lock_tone;
  logic        lock_value;
  logic        gain_write_enable;
  logic [6:0]  gain_write_tone;
  logic [31:0] gain_write_data;

  loop_engine #(
      .CORDIC_STAGES (CORDIC_STAGES)
  ) u_loop_engine (
      .clk            (clk_loop),
      .rst_n          (core_reset_n),
      .process        (process),
      .tone           (tone),
      .tone_valid     (tone_valid),
      .tone_restart   (tone_restart),
      .dump           (dump),
      .read_bank      (read_bank),
      .dump_shift     (dump_shift),
      .odd            (odd),
      .angle_a        (angle_a),
      .angle_b        (angle_b),
      .gain_tone      (gain_tone),
      .kp             (kp),
      .ki             (ki),
      .lock_threshold (lock_threshold),
      .lock_count     (lock_count),
      .push_valid     (push_valid),
      .push_clear     (push_clear),
      .push_tone      (push_tone),
      .push_a         (push_a),
      .push_b         (push_b),
      .update         (update),
      .lock_write     (lock_write),
      .lock_tone      (lock_tone),
      .lock_value     (lock_value)
  );

  gain_table u_gain_table (
      .clk          (clk_core),
      .clk_loop     (clk_loop),
      .rst_n        (core_reset_n),
      .write_enable (gain_write_enable),
      .write_tone   (gain_write_tone),
      .write_data   (gain_write_data),
      .read_tone    (gain_tone),
      .kp           (kp),
      .ki           (ki)
  );

  // PAIR FIFO AND CORRELATOR

  logic        not_empty;
  logic        entry_clear;
  logic [6:0]  entry_tone;
  logic [15:0] entry_a;
  logic [15:0] entry_b;
  logic        pop;
  logic        hold;
  logic        clear_pending;
  logic        clear_taken;
  logic        sweep_busy;
  logic        acc_read_pending;
  logic [10:0] acc_read_address;
  logic        acc_read_done;
  logic [31:0] acc_read_data;
  logic        pair_popped;
  logic [6:0]  popped_tone;
  logic [15:0] popped_a;
  logic [15:0] popped_b;
  logic        saturated;

  pair_fifo u_pair_fifo (
      .clk_write   (clk_loop),
      .clk_read    (clk_corr),
      .rst_n       (core_reset_n),
      .push_valid  (push_valid),
      .push_clear  (push_clear),
      .push_tone   (push_tone),
      .push_a      (push_a),
      .push_b      (push_b),
      .drop        (drop),
      .drop_tone   (drop_tone),
      .not_empty   (not_empty),
      .entry_clear (entry_clear),
      .entry_tone  (entry_tone),
      .entry_a     (entry_a),
      .entry_b     (entry_b),
      .pop         (pop)
  );

  correlator u_correlator (
      .clk              (clk_corr),
      .rst_n            (core_reset_n),
      .not_empty        (not_empty),
      .entry_clear      (entry_clear),
      .entry_tone       (entry_tone),
      .entry_a          (entry_a),
      .entry_b          (entry_b),
      .pop              (pop),
      .hold             (hold),
      .clear_pending    (clear_pending),
      .clear_taken      (clear_taken),
      .sweep_busy       (sweep_busy),
      .acc_read_pending (acc_read_pending),
      .acc_read_address (acc_read_address),
      .acc_read_done    (acc_read_done),
      .acc_read_data    (acc_read_data),
      .pair_popped      (pair_popped),
      .popped_tone      (popped_tone),
      .popped_a         (popped_a),
      .popped_b         (popped_b),
      .saturated        (saturated)
  );

  // CORRELATOR GATE ENABLE

  // The enable register resets open, so that the edge that writes the first sweep
  // word passes in the first cycle after reset.
  logic [5:0] corr_busy;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      corr_busy   <= '0;
      corr_enable <= 1'b1;
    end else begin
      if (pop) corr_busy <= 6'(CORR_BUSY_CYCLES);
      else if (corr_busy != '0) corr_busy <= corr_busy - 6'd1;

      corr_enable <= not_empty || corr_busy != '0 || clear_pending || sweep_busy
                     || acc_read_pending;
    end
  end

  // REGISTER PORT

  logic        req;
  logic        hold_write;
  logic [13:0] hold_address;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq;

  host_port u_host_port (
      .clk          (clk_reg),
      .rst_n        (reg_reset_n),
      .reg_req      (reg_req),
      .reg_write    (reg_write),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .req          (req),
      .hold_write   (hold_write),
      .hold_address (hold_address),
      .hold_wdata   (hold_wdata),
      .ack          (ack),
      .rdata        (rdata)
  );

  register_bridge u_register_bridge (
      .clk            (clk_core),
      .rst_n          (core_reset_n),
      .req            (req),
      .hold_write     (hold_write),
      .hold_address   (hold_address),
      .hold_wdata     (hold_wdata),
      .ack            (ack),
      .rdata          (rdata),
      .access_valid   (access_valid),
      .access_write   (access_write),
      .access_address (access_address),
      .access_wdata   (access_wdata),
      .access_done    (access_done),
      .access_rdata   (access_rdata)
  );

  control_registers u_control_registers (
      .clk                (clk_core),
      .rst_n              (core_reset_n),
      .test_enable        (scan_en),
      .access_valid       (access_valid),
      .access_write       (access_write),
      .access_address     (access_address),
      .access_wdata       (access_wdata),
      .access_done        (access_done),
      .access_rdata       (access_rdata),
      .run                (run),
      .tone_count_shadow  (tone_count_shadow),
      .tone_count_written (tone_count_written),
      .log2_d_shadow      (log2_d_shadow),
      .dump_shift_shadow  (dump_shift_shadow),
      .decimation_written (decimation_written),
      .tone_enable_shadow (tone_enable_shadow),
      .running            (running),
      .resync             (resync),
      .frame_count        (frame_count),
      .gain_write_enable  (gain_write_enable),
      .gain_write_tone    (gain_write_tone),
      .gain_write_data    (gain_write_data),
      .lock_threshold     (lock_threshold),
      .lock_count         (lock_count),
      .update             (update),
      .lock_write         (lock_write),
      .lock_tone          (lock_tone),
      .lock_value         (lock_value),
      .hold               (hold),
      .clear_pending      (clear_pending),
      .clear_taken        (clear_taken),
      .sweep_busy         (sweep_busy),
      .pair_popped        (pair_popped),
      .popped_tone        (popped_tone),
      .popped_a           (popped_a),
      .popped_b           (popped_b),
      .saturated          (saturated),
      .acc_read_pending   (acc_read_pending),
      .acc_read_address   (acc_read_address),
      .acc_read_done      (acc_read_done),
      .acc_read_data      (acc_read_data),
      .seq_error          (seq_error),
      .drop               (drop),
      .irq                (irq)
  );

  // OUTPUTS

  // irq is a register of control_registers
  assign irq_lock = irq;
  assign scan_out = '0;

endmodule

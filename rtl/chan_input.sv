// Channelizer input registers with the slot counter and the sequence check.
module chan_input (
    input  logic        clk,
    input  logic        clk_front,
    input  logic        rst_n,

    input  logic [15:0] chan_a_i,
    input  logic [15:0] chan_a_q,
    input  logic [15:0] chan_b_i,
    input  logic [15:0] chan_b_q,
    input  logic [6:0]  chan_tone,
    input  logic        chan_frame,
    input  logic [7:0]  tone_count,

    output logic [15:0] a_i,
    output logic [15:0] a_q,
    output logic [15:0] b_i,
    output logic [15:0] b_q,
    output logic [6:0]  slot,
    output logic        frame_start,
    output logic        seq_error
);

  // SAMPLE REGISTERS

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
    end else begin
      a_i <= chan_a_i;
      a_q <= chan_a_q;
      b_i <= chan_b_i;
      b_q <= chan_b_q;
    end
  end

  // TONE AND FRAME REGISTERS

  logic [6:0] tone_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_reg    <= '0;
      frame_start <= 1'b0;
    end else begin
      tone_reg    <= chan_tone;
      frame_start <= chan_frame;
    end
  end

  // SLOT COUNTER
  // The slot leaves its own register, loaded with the frame start's zero one cycle early,
  // because it fans out to most of the core and the counter's feedback must stay short.
  logic [6:0] expected_slot;  // slot of the sample in cycle 0 if no frame start
  logic [6:0] slot_register;
  logic [6:0] next_slot;
  logic       aligned;
  logic       last_slot;

  assign slot      = slot_register;
  assign last_slot = {1'b0, slot_register} == tone_count - 8'd1;
  assign next_slot = last_slot ? 7'd0 : slot_register + 7'd1;

  // SEQUENCE CHECK

  // A frame start is checked against the slot that was expected, so that one in
  // the wrong slot is an error and still aligns the counter.
  assign seq_error = aligned
                     && (tone_reg != expected_slot || frame_start != (expected_slot == 7'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_slot <= '0;
      slot_register <= '0;
      aligned       <= 1'b0;
    end else begin
      expected_slot <= next_slot;
      slot_register <= chan_frame ? 7'd0 : next_slot;
      if (frame_start) aligned <= 1'b1;
      else if (seq_error) aligned <= 1'b0;
    end
  end

endmodule

// Sixteen-lag cross-correlator of decimated A/B pairs, in two lanes over four memories.
module correlator (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        not_empty,
    input  logic        entry_clear,
    input  logic [6:0]  entry_tone,
    input  logic [15:0] entry_a,
    input  logic [15:0] entry_b,
    output logic        pop,

    input  logic        hold,
    input  logic        clear_pending,
    output logic        clear_taken,
    output logic        sweep_busy,

    input  logic        acc_read_pending,
    input  logic [10:0] acc_read_address,
    output logic        acc_read_done,
    output logic [31:0] acc_read_data,

    output logic        pair_popped,
    output logic [6:0]  popped_tone,
    output logic [15:0] popped_a,
    output logic [15:0] popped_b,
    output logic        saturated
);

  // LANE STATE
  logic [1:0][3:0]  step;                 // 0 while the lane is idle
  logic [1:0]       start;
  logic [1:0][6:0]  lane_tone;
  logic [1:0]       lane_clear;
  logic [1:0]       lane_accumulate;
  logic [15:0]      pair_a;
  logic [15:0]      pair_b;
  logic [15:0]      link_b;               // b[n-8] handed to lane 1
  logic             sweep_done;
  logic             sweep_start;

  // MEMORY PORTS
  logic [1:0]       hist_enable;
  logic [1:0]       hist_write;
  logic [1:0][8:0]  hist_address;
  logic [1:0][63:0] hist_write_data;
  logic [1:0][63:0] hist_read_word;
  logic [1:0][63:0] hist_capture;

  logic [1:0]       acc_enable_n;
  logic [1:0]       acc_write_n;
  logic [1:0][8:0]  acc_address;
  logic [1:0][63:0] acc_write_data;
  logic [1:0][63:0] acc_read_word;
  logic [1:0][63:0] acc_capture;

  // LANE ARITHMETIC
  logic [1:0][15:0] a_operand;            // a[n-8]
  logic [1:0][63:0] window;               // b samples, next operand in bits 15:0
  logic [1:0][15:0] carry;
  logic [1:0][15:0] insert;
  logic [1:0][31:0] product;
  logic [1:0][31:0] previous;
  logic [1:0][32:0] sum_low;              // overflow flag above the saturated sum
  logic [1:0][32:0] sum_high;

  // HOST READS
  logic             host_lane;
  logic             host_request;
  logic             host_zero;
  logic [1:0]       host_issue;
  logic [2:0]       host_stage;
  logic [63:0]      host_word;

  // POP AND MONITOR
  // The monitor pulse is registered and comes one cycle after the pop, because pop can rise
  // while clk_corr is still gated off and then takes nothing.
  assign pop      = not_empty && step[0] == 4'd0 && sweep_done && !clear_pending;
  assign start[0] = pop;
  assign start[1] = step[0] == 4'd5;

  assign popped_tone = lane_tone[0];
  assign popped_a    = pair_a;
  assign popped_b    = pair_b;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= '0;
      lane_tone       <= '0;
      lane_clear      <= '0;
      lane_accumulate <= '0;
      pair_a          <= '0;
      pair_b          <= '0;
      pair_popped     <= 1'b0;
    end else begin
      pair_popped <= pop && !entry_clear;

      for (int lane = 0; lane < 2; lane++) begin
        if (start[lane] || step[lane] != 4'd0) begin
          step[lane] <= step[lane] + 4'd1;
        end
      end

      if (pop) begin
        lane_tone[0]       <= entry_tone;
        lane_clear[0]      <= entry_clear;
        lane_accumulate[0] <= !entry_clear && !hold;
        pair_a             <= entry_a;
        pair_b             <= entry_b;
      end

      if (start[1]) begin
        lane_tone[1]       <= lane_tone[0];
        lane_clear[1]      <= lane_clear[0];
        lane_accumulate[1] <= lane_accumulate[0];
      end
    end
  end

  // SCHEDULE
  // Both lanes run this table, lane 1 five cycles behind lane 0. A row sets up the port
  // operation of the next step. The a words exist in lane 0 only (hist_0 words 0 and 1).
  // The b words are hist_0 words 2 and 3 in lane 0 and hist_1 words 0 and 1 in lane 1.
  //
  //   step  hist port           acc port     lane registers
  //   0     read a word 0       -            (lane 0, at the pop)
  //   1     read a word 1       -
  //   2     read b word 0       -
  //   3     write a word 0      -            carry (lane 0)
  //   4     write a word 1      -            a_operand (lane 0)
  //   5     write b word 0      read 0       carry, window
  //   6     read b word 1       -
  //   7     -                   read 1
  //   8     -                   write 0      add word 0
  //   9     write b word 1      read 2       window, hand-over to lane 1 (lane 0)
  //   10    -                   write 1      add word 1
  //   11    -                   read 3
  //   12    -                   write 2      add word 2
  //   14    -                   write 3      add word 3
  logic [1:0]      hist_read_next;
  logic [1:0]      hist_write_next;
  logic [1:0][1:0] hist_word_next;
  logic [1:0][6:0] hist_tone_next;
  logic [1:0]      acc_read_next;
  logic [1:0]      acc_write_next;
  logic [1:0][1:0] acc_word_next;
  logic [1:0]      window_load;
  logic [1:0]      carry_load;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      hist_read_next[lane]  = 1'b0;
      hist_write_next[lane] = 1'b0;
      hist_word_next[lane]  = 2'd0;
      acc_read_next[lane]   = 1'b0;
      acc_write_next[lane]  = 1'b0;
      acc_word_next[lane]   = 2'd0;
      window_load[lane]     = 1'b0;
      carry_load[lane]      = 1'b0;

      case (step[lane])
        4'd0: begin
          hist_read_next[lane] = lane == 0 && start[0];
          hist_word_next[lane] = 2'd0;
        end
        4'd1: begin
          hist_read_next[lane] = lane == 0;
          hist_word_next[lane] = 2'd1;
        end
        4'd2: begin
          hist_read_next[lane] = 1'b1;
          hist_word_next[lane] = {lane == 0, 1'b0};
        end
        4'd3: begin
          hist_write_next[lane] = lane == 0;
          hist_word_next[lane]  = 2'd0;
          carry_load[lane]      = lane == 0;
        end
        4'd4: begin
          hist_write_next[lane] = lane == 0;
          hist_word_next[lane]  = 2'd1;
        end
        4'd5: begin
          hist_write_next[lane] = 1'b1;
          hist_word_next[lane]  = {lane == 0, 1'b0};
          carry_load[lane]      = 1'b1;
          window_load[lane]     = 1'b1;
          acc_read_next[lane]   = 1'b1;
          acc_word_next[lane]   = 2'd0;
        end
        4'd6: begin
          hist_read_next[lane] = 1'b1;
          hist_word_next[lane] = {lane == 0, 1'b1};
        end
        4'd7: begin
          acc_read_next[lane] = 1'b1;
          acc_word_next[lane] = 2'd1;
        end
        4'd8: begin
          acc_write_next[lane] = 1'b1;
          acc_word_next[lane]  = 2'd0;
        end
        4'd9: begin
          hist_write_next[lane] = 1'b1;
          hist_word_next[lane]  = {lane == 0, 1'b1};
          window_load[lane]     = 1'b1;
          acc_read_next[lane]   = 1'b1;
          acc_word_next[lane]   = 2'd2;
        end
        4'd10: begin
          acc_write_next[lane] = 1'b1;
          acc_word_next[lane]  = 2'd1;
        end
        4'd11: begin
          acc_read_next[lane] = 1'b1;
          acc_word_next[lane] = 2'd3;
        end
        4'd12: begin
          acc_write_next[lane] = 1'b1;
          acc_word_next[lane]  = 2'd2;
        end
        4'd14: begin
          acc_write_next[lane] = 1'b1;
          acc_word_next[lane]  = 2'd3;
        end
        default: begin
        end
      endcase

      acc_read_next[lane]  = acc_read_next[lane] && lane_accumulate[lane];
      acc_write_next[lane] = acc_write_next[lane] && lane_accumulate[lane];

      // The first read of lane 0 is set up in the pop cycle, before lane_tone is loaded.
      hist_tone_next[lane] = lane == 0 && step[0] == 4'd0 ? entry_tone : lane_tone[lane];

      case (step[lane])
        4'd3:    insert[lane] = pair_a;
        4'd5:    insert[lane] = lane == 0 ? pair_b : link_b;
        default: insert[lane] = carry[lane];
      endcase
    end
  end

  // HISTORY PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable     <= '0;
      hist_write      <= '0;
      hist_address    <= '0;
      hist_write_data <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        hist_enable[lane] <= hist_read_next[lane] || hist_write_next[lane];
        hist_write[lane]  <= hist_write_next[lane];
        if (hist_read_next[lane] || hist_write_next[lane]) begin
          hist_address[lane] <= {hist_tone_next[lane], hist_word_next[lane]};
        end
        if (hist_write_next[lane]) begin
          hist_write_data[lane] <= lane_clear[lane] ? 64'd0
                                                    : {hist_capture[lane][47:0], insert[lane]};
        end
      end
    end
  end

  // CAPTURE
  // Loaded in every cycle with no enable, because the 512x64 access leaves no room for
  // logic before these registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_capture <= '0;
      acc_capture  <= '0;
    end else begin
      hist_capture <= hist_read_word;
      acc_capture  <= acc_read_word;
    end
  end

  // OPERANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_operand <= '0;
      window    <= '0;
      carry     <= '0;
      link_b    <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (window_load[lane]) begin
          window[lane] <= {hist_capture[lane][47:0], insert[lane]};
        end else begin
          window[lane] <= {16'd0, window[lane][63:16]};
        end
        if (carry_load[lane]) begin
          carry[lane] <= hist_capture[lane][63:48];
        end
      end

      if (step[0] == 4'd4) begin
        a_operand[0] <= hist_capture[0][63:48];
      end

      if (step[0] == 4'd9) begin
        a_operand[1] <= a_operand[0];
        link_b       <= hist_capture[0][63:48];
      end
    end
  end

  // MULTIPLY
  // The low lag's product waits one cycle in previous, so that both lags of a word are
  // added in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product  <= '0;
      previous <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        product[lane]  <= 32'($signed(a_operand[lane]) * $signed(window[lane][15:0]));
        previous[lane] <= product[lane];
      end
    end
  end

  // SATURATING ADD
  // The upper half is added for both carries and selected by the lower half's carry, because
  // a plain 33-bit sum and the saturation mux behind it missed the clock after routing (r07).
  function automatic logic [32:0] saturating_sum(input logic [31:0] total,
                                                 input logic [31:0] term);
    logic [16:0] low;
    logic [16:0] high_zero;
    logic [16:0] high_one;
    logic [32:0] wide;
    low       = {1'b0, total[15:0]} + {1'b0, term[15:0]};
    high_zero = {total[31], total[31:16]} + {term[31], term[31:16]};
    high_one  = {total[31], total[31:16]} + {term[31], term[31:16]} + 17'd1;
    wide      = {low[16] ? high_one : high_zero, low[15:0]};
    if (wide[32] != wide[31]) begin
      return {1'b1, wide[32], {31{!wide[32]}}};
    end
    return {1'b0, wide[31:0]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_low[lane]  = saturating_sum(acc_capture[lane][31:0], previous[lane]);
      sum_high[lane] = saturating_sum(acc_capture[lane][63:32], product[lane]);
    end
  end

  // The flag is one cycle behind the write, because it only feeds a sticky status bit
  logic [1:0] lane_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_overflow <= '0;
      saturated     <= 1'b0;
    end else begin
      lane_overflow <= acc_write_next & {sum_high[1][32] || sum_low[1][32],
                                         sum_high[0][32] || sum_low[0][32]};
      saturated     <= |lane_overflow;
    end
  end

  // ACCUMULATOR PORTS AND SWEEP
  // The enables are stored active low so that their reset value already writes word 0 of
  // the sweep in the first cycle after reset.
  assign sweep_start = clear_pending && sweep_done && !clear_taken && step == '0 &&
                       host_stage == 3'd0;
  assign sweep_busy  = !sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done     <= 1'b0;
      acc_enable_n   <= '0;
      acc_write_n    <= '0;
      acc_address    <= '0;
      acc_write_data <= '0;
    end else if (!sweep_done) begin
      if (acc_address[0] == 9'd511) begin
        sweep_done   <= 1'b1;
        acc_enable_n <= '1;
        acc_write_n  <= '1;
      end else begin
        acc_address[0] <= acc_address[0] + 9'd1;
        acc_address[1] <= acc_address[1] + 9'd1;
      end
    end else if (sweep_start) begin
      sweep_done     <= 1'b0;
      acc_enable_n   <= '0;
      acc_write_n    <= '0;
      acc_address    <= '0;
      acc_write_data <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        acc_enable_n[lane] <= !(acc_read_next[lane] || acc_write_next[lane] || host_issue[lane]);
        acc_write_n[lane]  <= !acc_write_next[lane];
        if (acc_read_next[lane] || acc_write_next[lane]) begin
          acc_address[lane] <= {lane_tone[lane], acc_word_next[lane]};
        end else if (host_issue[lane]) begin
          acc_address[lane] <= {acc_read_address[10:4], acc_read_address[2:1]};
        end
        if (acc_write_next[lane]) begin
          acc_write_data[lane] <= {sum_high[lane][31:0], sum_low[lane][31:0]};
        end
      end
    end
  end

  // A clear request that arrives during a sweep is taken without starting another one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_taken <= 1'b0;
    end else begin
      clear_taken <= sweep_start || (clear_pending && !sweep_done && !clear_taken);
    end
  end

  // HOST READ
  // A host read takes the accumulator port of its lane in any step that the table leaves
  // free. While a sweep runs or a clear waits, the answer is 0 and no memory is read.
  assign host_lane    = acc_read_address[3];
  assign host_request = acc_read_pending && !acc_read_done && host_stage == 3'd0;
  assign host_zero    = host_request && (!sweep_done || clear_pending);
  assign host_word    = acc_capture[host_lane];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      host_issue[lane] = host_request && !host_zero && host_lane == 1'(lane) &&
                         !acc_read_next[lane] && !acc_write_next[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage    <= '0;
      acc_read_done <= 1'b0;
      acc_read_data <= '0;
    end else begin
      host_stage    <= {host_stage[1:0], |host_issue};
      acc_read_done <= host_stage[2] || host_zero;
      if (host_zero) begin
        acc_read_data <= '0;
      end else if (host_stage[2]) begin
        acc_read_data <= acc_read_address[0] ? host_word[63:32] : host_word[31:0];
      end
    end
  end

  // MEMORIES
  corr_ram acc_0 (
      .clk(clk), .enable(!acc_enable_n[0]), .write_enable(!acc_write_n[0]),
      .address(acc_address[0]), .write_data(acc_write_data[0]), .read_data(acc_read_word[0])
  );

  corr_ram hist_0 (
      .clk(clk), .enable(hist_enable[0]), .write_enable(hist_write[0]),
      .address(hist_address[0]), .write_data(hist_write_data[0]), .read_data(hist_read_word[0])
  );

  corr_ram acc_1 (
      .clk(clk), .enable(!acc_enable_n[1]), .write_enable(!acc_write_n[1]),
      .address(acc_address[1]), .write_data(acc_write_data[1]), .read_data(acc_read_word[1])
  );

  corr_ram hist_1 (
      .clk(clk), .enable(hist_enable[1]), .write_enable(hist_write[1]),
      .address(hist_address[1]), .write_data(hist_write_data[1]), .read_data(hist_read_word[1])
  );

endmodule

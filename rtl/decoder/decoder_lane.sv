// ============================================================================
// decoder_lane.sv : substream parser and run-length decoder
// ============================================================================

module decoder_lane #(
  parameter int LANE   = 0,
  parameter int LANES  = 8,
  parameter int ROUNDS = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // Ring position and generator control
  input  logic             round,
  input  logic             phase,
  input  logic             step,
  input  logic             last_position,
  input  logic             advance,

  // Bit feed of the two contexts
  input  logic [1:0]       chunk_valid,
  input  logic [1:0][31:0] chunk_data,
  input  logic [1:0][4:0]  chunk_skip,
  input  logic [1:0]       chunk_first,
  input  logic [1:0][1:0]  chunk_mode,
  input  logic [1:0]       chunk_final,
  output logic [1:0]       chunk_take,
  output logic [1:0]       terminal,

  // Coefficient codes
  output logic [1:0]       ready,
  output logic [1:0]       deep,
  output logic             coef_nonzero,
  output logic [14:0]      coef_code,
  output logic             coef_dc
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] FEED_NORMAL = 2'd0;
  localparam logic [1:0] FEED_ZERO   = 2'd2;

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_RUN    = 2'd1;
  localparam logic [1:0] MODE_LEVEL  = 2'd2;
  localparam logic [1:0] MODE_DC     = 2'd3;

  localparam int EVENT_BITS = 26;

  localparam int NEAR_0   = 0;
  localparam int NEAR_177 = 1;
  localparam int NEAR_189 = 2;
  localparam int NEAR_190 = 3;
  localparam int NEAR_191 = 4;

  localparam logic [2:0] STEP_1   = 3'd0;
  localparam logic [2:0] STEP_2   = 3'd1;
  localparam logic [2:0] STEP_3   = 3'd2;
  localparam logic [2:0] STEP_8   = 3'd3;
  localparam logic [2:0] STEP_RUN = 3'd4;
  localparam int DEPTH      = 8;
  localparam int DEPTH_BITS = 3;

  localparam logic [1:0] EXISTS = {(LANE + LANES < 8), 1'b1};

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [3:0] leading_zeros(input logic [14:0] window);
    logic [3:0] zeros;
    zeros = 4'd14;
    for (int i = 0; i < 15; i++) begin
      if (window[i]) begin
        zeros = 4'(14 - i);
      end
    end
    return zeros;
  endfunction

  // The code value sits below the leading zeros, so a plain shift leaves it
  // in the low bits with the zeros above it.
  function automatic logic [14:0] code_value(input logic [29:0] field, input logic [3:0] zeros);
    return 15'(field >> (5'd29 - {zeros, 1'b0}));
  endfunction

  // A token shift is held as the prefix select and the leading zero count
  function automatic logic [95:0] drop(input logic [95:0] window, input logic [5:0] shift);
    logic [95:0] prefixed;
    case (shift[5:4])
      2'd0:    prefixed = window << 1;
      2'd1:    prefixed = window << 2;
      default: prefixed = window << 4;
    endcase
    return prefixed << {shift[3:0], 1'b0};
  endfunction

  function automatic logic [6:0] length(input logic [5:0] shift);
    logic [6:0] prefix_length;
    case (shift[5:4])
      2'd0:    prefix_length = 7'd1;
      2'd1:    prefix_length = 7'd2;
      default: prefix_length = 7'd4;
    endcase
    return prefix_length + {2'b00, shift[3:0], 1'b0};
  endfunction

  // ==========================================================================
  // Parse state ring
  // ==========================================================================

  // With two contexts, slot 1 of the ring holds the buffer and its count
  // before the token is shifted out, and the shift is made on the way to
  // slot 0. Each context then has two cycles for its parse step.
  logic [1:0][95:0] bits_q;
  logic [1:0][6:0]  count_q;
  logic             parsed_q;
  logic [5:0]       shift_q;
  logic [1:0][1:0]  mode_q;
  logic [1:0][7:0]  pos_q;
  logic [1:0][7:0]  end_code_q;
  logic [1:0][2:0]  end_zeros_q;
  logic [1:0][4:0]  near_q;
  // Code value of a pending run, one more than the run
  logic [1:0][7:0]  run_q;
  logic [1:0]       staged_q;
  logic [1:0][31:0] stage_data_q;
  logic [1:0][5:0]  stage_width_q;
  logic [1:0]       stage_first_q;
  logic [1:0][1:0]  stage_mode_q;
  logic [1:0]       stage_final_q;
  logic [1:0]       tail_q;
  logic             finished_q;

  logic [95:0]      bits_next;
  logic [6:0]       count_next;
  logic             parsed_next;
  logic [5:0]       shift_next;
  logic [1:0]       mode_next;
  logic [7:0]       pos_next;
  logic [7:0]       end_code_next;
  logic [2:0]       end_zeros_next;
  logic [4:0]       near_next;
  logic [7:0]       run_next;
  logic             staged_next;
  logic [31:0]      stage_data_next;
  logic [5:0]       stage_width_next;
  logic             stage_first_next;
  logic [1:0]       stage_mode_next;
  logic             stage_final_next;
  logic             tail_next;

  logic             head;
  logic [95:0]      bits;
  logic [6:0]       count;
  logic [1:0]       mode;
  logic [7:0]       pos;
  logic [7:0]       end_code;
  logic [2:0]       end_zeros;
  logic [4:0]       near;
  logic [7:0]       run;
  logic             staged;
  logic [31:0]      stage_data;
  logic [5:0]       stage_width;
  logic             stage_first;
  logic [1:0]       stage_mode;
  logic             stage_final;
  logic             tail;

  assign head  = round & (ROUNDS == 2);
  assign bits  = bits_q[0];
  assign count = count_q[0];
  assign mode  = mode_q[0];
  assign pos   = pos_q[0];

  assign end_code  = end_code_q[0];
  assign end_zeros = end_zeros_q[0];
  assign near      = near_q[0];
  assign run   = run_q[0];

  assign staged      = staged_q[0];
  assign stage_data  = stage_data_q[0];
  assign stage_width = stage_width_q[0];
  assign stage_first = stage_first_q[0];
  assign stage_mode  = stage_mode_q[0];
  assign stage_final = stage_final_q[0];
  assign tail        = tail_q[0];

  // A finished context whose stage already holds the first chunk of its next
  // substream starts that substream on the way to slot 0 and takes the second
  // chunk in the same cycle, so its next two parse steps read the new
  // substream. Starting from idle would cost up to three steps at every
  // substream end, which a substream with a level in every position cannot
  // spare.
  logic        launch;
  logic        ring_take;
  logic        head_launch;
  logic [95:0] launch_bits;
  logic [6:0]  launch_count;
  logic [1:0]  launch_mode;
  logic        launch_final;

  if (ROUNDS == 2) begin : g_launch_ring
    assign launch       = finished_q & staged_q[1] & stage_first_q[1] & (stage_mode_q[1] != FEED_ZERO);
    assign ring_take    = launch & chunk_valid[!head];
    assign head_launch  = 1'b0;
    assign launch_bits  = {stage_data_q[1], 64'b0};
    assign launch_count = {1'b0, stage_width_q[1]};
    assign launch_mode  = (stage_mode_q[1] == FEED_NORMAL) ? MODE_RUN : MODE_DC;
    assign launch_final = stage_final_q[1];
  end else begin : g_launch_head
    assign launch       = finish & staged & stage_first & (stage_mode != FEED_ZERO);
    assign ring_take    = 1'b0;
    assign head_launch  = launch;
    assign launch_bits  = {stage_data, 64'b0};
    assign launch_count = {1'b0, stage_width};
    assign launch_mode  = (stage_mode == FEED_NORMAL) ? MODE_RUN : MODE_DC;
    assign launch_final = stage_final;
  end

  always_ff @(posedge clk) begin
    if (ROUNDS == 1) begin
      bits_q[0] <= launch ? launch_bits : parsed_next ? drop(bits_next, shift_next) : bits_next;
      pos_q[0] <= pos_next;
      end_code_q[0] <= end_code_next;
      end_zeros_q[0] <= end_zeros_next;
      near_q[0] <= near_next;
      run_q[0] <= run_next;
      stage_data_q[0] <= stage_data_next;
      stage_width_q[0] <= stage_width_next;
      stage_first_q[0] <= stage_first_next;
      stage_mode_q[0] <= stage_mode_next;
      stage_final_q[0] <= stage_final_next;
      if (launch) begin
        pos_q[0]       <= 8'd0;
        end_code_q[0]  <= 8'd193;
        end_zeros_q[0] <= 3'd7;
        near_q[0]      <= 5'd1 << NEAR_0;
      end
    end else begin
      bits_q[1] <= bits_next;
      pos_q[1] <= pos_next;
      end_code_q[1] <= end_code_next;
      end_zeros_q[1] <= end_zeros_next;
      near_q[1] <= near_next;
      run_q[1] <= run_next;
      stage_data_q[1] <= stage_data_next;
      stage_width_q[1] <= stage_width_next;
      stage_first_q[1] <= stage_first_next;
      stage_mode_q[1] <= stage_mode_next;
      stage_final_q[1] <= stage_final_next;
      bits_q[0] <= launch ? launch_bits : parsed_q ? drop(bits_q[1], shift_q) : bits_q[1];
      pos_q[0] <= launch ? 8'd0 : pos_q[1];
      end_code_q[0] <= launch ? 8'd193 : end_code_q[1];
      end_zeros_q[0] <= launch ? 3'd7 : end_zeros_q[1];
      near_q[0] <= launch ? 5'd1 << NEAR_0 : near_q[1];
      run_q[0] <= run_q[1];
      stage_data_q[0] <= ring_take ? chunk_data[!head] : stage_data_q[1];
      stage_width_q[0] <= ring_take ? 6'd32 - {1'b0, chunk_skip[!head]} : stage_width_q[1];
      stage_first_q[0] <= ring_take ? chunk_first[!head] : stage_first_q[1];
      stage_mode_q[0] <= ring_take ? chunk_mode[!head] : stage_mode_q[1];
      stage_final_q[0] <= ring_take ? chunk_final[!head] : stage_final_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q   <= '0;
      count_q  <= '0;
      staged_q <= '0;
      tail_q   <= '0;
    end else if (ROUNDS == 1) begin
      mode_q[0]   <= mode_next;
      count_q[0]  <= count_next - (parsed_next ? length(shift_next) : 7'd0);
      staged_q[0] <= staged_next;
      tail_q[0]   <= tail_next;
      if (launch) begin
        mode_q[0]   <= launch_mode;
        count_q[0]  <= launch_count;
        staged_q[0] <= take;
        tail_q[0]   <= launch_final;
      end
    end else begin
      mode_q[1]   <= mode_next;
      mode_q[0]   <= launch ? launch_mode : mode_q[1];
      count_q[1]  <= count_next;
      count_q[0]  <= launch ? launch_count : count_q[1] - (parsed_q ? length(shift_q) : 7'd0);
      staged_q[1] <= staged_next;
      staged_q[0] <= launch ? ring_take : staged_q[1];
      tail_q[1]   <= tail_next;
      tail_q[0]   <= launch ? launch_final : tail_q[1];
    end
  end

  if (ROUNDS == 2) begin : g_shift
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parsed_q   <= 1'b0;
        finished_q <= 1'b0;
      end else begin
        parsed_q   <= parsed_next;
        finished_q <= finish;
      end
    end

    always_ff @(posedge clk) begin
      shift_q <= shift_next;
    end
  end else begin : g_no_shift
    assign parsed_q   = 1'b0;
    assign shift_q    = 6'd0;
    assign finished_q = 1'b0;
  end

  // ==========================================================================
  // Event queues
  // ==========================================================================

  logic [1:0][DEPTH-1:0][EVENT_BITS-1:0] queue_q;
  logic [1:0][DEPTH_BITS-1:0]            write_q;
  logic [1:0][DEPTH_BITS-1:0]            read_q;
  logic [1:0][DEPTH_BITS:0]              used_q;

  logic                                  push;
  logic [EVENT_BITS-1:0]                 push_event;
  logic [1:0]                            pop;
  logic                                  room;

  assign room = used_q[head] != (DEPTH_BITS + 1)'(DEPTH);

  // ==========================================================================
  // Head context inputs
  // ==========================================================================

  logic        feed_valid;
  logic [31:0] feed_data;
  logic [4:0]  feed_skip;
  logic        feed_first;
  logic [1:0]  feed_mode;
  logic        feed_final;

  assign feed_valid = chunk_valid[head];
  assign feed_data  = chunk_data[head];
  assign feed_skip  = chunk_skip[head];
  assign feed_first = chunk_first[head];
  assign feed_mode  = chunk_mode[head];
  assign feed_final = chunk_final[head];

  // ==========================================================================
  // Chunk insertion
  // ==========================================================================

  logic        idle;
  logic        start;
  logic        start_zero;
  logic        insert;
  logic        pad;
  logic [95:0] insert_bits;
  logic [95:0] merged;

  assign idle       = mode == MODE_IDLE;
  assign start      = idle & staged & stage_first & (stage_mode != FEED_ZERO);
  assign start_zero = idle & staged & stage_first & (stage_mode == FEED_ZERO) & room;
  assign insert     = !idle & staged & !stage_first & (count <= 7'd64);

  // After the last chunk of a substream the lane counts in zero chunks of its
  // own, since the bits below the count are zero. The feed is then free to
  // hand over the first chunk of the next substream, which waits in the stage.
  assign pad = tail & !idle & !(staged & !stage_first) & (count <= 7'd64);

  // A held chunk is already shifted past the bits of the previous substream,
  // and the buffer is empty at a start, so every chunk goes in at the count.
  // Bits below the count are always zero, except after a finish, when only
  // a start or a launch can follow.
  assign insert_bits = {stage_data, 64'b0} >> count;
  assign merged      = (start ? 96'd0 : bits) | ((start | insert) ? insert_bits : 96'd0);

  // ==========================================================================
  // Token decode
  // ==========================================================================

  logic        parse;
  logic [3:0]  zeros_a;
  logic [3:0]  zeros_b;
  logic [3:0]  zeros_c;
  logic [14:0] value_a;
  logic [14:0] value_b;
  logic [14:0] value_c;
  logic [7:0]  end_field;
  logic        short_run;
  logic [7:0]  short_length;
  logic        short_end;
  logic        long_end;

  assign parse = !idle & (count >= 7'd32) & room;

  assign zeros_a = leading_zeros(bits[95:81]);
  assign zeros_b = leading_zeros(bits[94:80]);
  assign zeros_c = leading_zeros(bits[92:78]);
  assign value_a = code_value(bits[95:66], zeros_a);
  assign value_b = code_value(bits[94:65], zeros_b);
  assign value_c = code_value(bits[92:63], zeros_c);

  // Runs of 1 and 2 ("010", "011") are decoded with their level in one
  // cycle, so only runs of 3 or more take a second cycle for the level.
  assign short_run    = bits[95:94] == 2'b01;
  assign short_length = bits[93] ? 8'd2 : 8'd1;
  assign short_end    = short_run & (bits[93] ? near[NEAR_190] : near[NEAR_191]);

  // A long run ends the substream when its code reaches the code of the
  // remaining positions, held with its leading zero count beside pos. The
  // test compares zero counts and the code field at the held count, so it
  // does not wait for the run value.
  assign end_field = 8'({bits[95:80]} >> (5'd15 - {1'b0, end_zeros, 1'b0}));
  assign long_end  = (zeros_a > {1'b0, end_zeros})
                   | ((zeros_a == {1'b0, end_zeros}) & (end_field >= end_code));

  // ==========================================================================
  // Token selection
  // ==========================================================================

  logic [1:0]  prefix;
  logic [3:0]  zeros;
  logic        emit_value;
  logic        emit_end;
  logic        to_level;
  logic [7:0]  event_run;
  logic [2:0]  event_step;
  logic [14:0] event_code;
  logic        event_last;
  logic        event_dc;

  always_comb begin
    prefix     = 2'd0;
    zeros      = zeros_a;
    emit_value = 1'b0;
    emit_end   = 1'b0;
    to_level   = 1'b0;
    event_run  = 8'd0;
    event_step = STEP_1;
    event_code = value_a;
    event_last = 1'b0;
    event_dc   = 1'b0;

    case (mode)
      MODE_DC: begin
        prefix     = 2'd1;
        zeros      = 4'd5;
        emit_value = 1'b1;
        event_run  = near[NEAR_0] ? 8'd0 : 8'd7;
        event_step = near[NEAR_0] ? STEP_1 : STEP_8;
        event_code = {3'b000, bits[95:84]};
        event_last = near[NEAR_177];
        event_dc   = 1'b1;
      end
      MODE_LEVEL: begin
        emit_value = 1'b1;
        event_run  = run - 8'd1;
        event_step = STEP_RUN;
        event_last = (pos + run) == 8'd192;
      end
      MODE_RUN: begin
        if (bits[95]) begin
          prefix     = 2'd1;
          zeros      = zeros_b;
          emit_value = 1'b1;
          event_code = value_b;
          event_last = near[NEAR_191];
        end else if (short_run && !short_end) begin
          prefix     = 2'd2;
          zeros      = zeros_c;
          emit_value = 1'b1;
          event_run  = short_length;
          event_step = bits[93] ? STEP_3 : STEP_2;
          event_code = value_c;
          event_last = bits[93] ? near[NEAR_189] : near[NEAR_190];
        end else if (short_run || long_end) begin
          emit_end   = 1'b1;
        end else begin
          to_level   = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Count after insertion
  // ==========================================================================

  logic [6:0] grown;

  assign grown = count + (insert ? {1'b0, stage_width} : pad ? 7'd32 : 7'd0);

  // ==========================================================================
  // Next state of the head context
  // ==========================================================================

  logic finish;

  assign finish = parse & (emit_end | (emit_value & event_last));

  always_comb begin
    bits_next   = merged;
    count_next  = count;
    parsed_next = 1'b0;
    shift_next  = {prefix, zeros};
    mode_next   = mode;
    pos_next       = pos;
    end_code_next  = end_code;
    end_zeros_next = end_zeros;
    near_next      = near;
    run_next   = run;
    tail_next  = tail | (insert & stage_final);

    if (start) begin
      tail_next  = stage_final;
      count_next = {1'b0, stage_width};
      mode_next  = (stage_mode == FEED_NORMAL) ? MODE_RUN : MODE_DC;
      pos_next       = 8'd0;
      end_code_next  = 8'd193;
      end_zeros_next = 3'd7;
      near_next      = 5'd1 << NEAR_0;
    end else begin
      count_next = grown;
      if (parse) begin
        parsed_next = 1'b1;
        if (emit_value) begin
          pos_next       = step_pos[event_step];
          end_code_next  = step_code[event_step];
          end_zeros_next = step_zeros[event_step];
          near_next      = step_near[event_step];
        end
        if (to_level) begin
          mode_next = MODE_LEVEL;
          run_next  = value_a[7:0];
        end else if (mode == MODE_LEVEL) begin
          mode_next = MODE_RUN;
        end
      end
      if (finish) begin
        count_next  = 7'd0;
        parsed_next = 1'b0;
        mode_next   = MODE_IDLE;
        tail_next   = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Position flags
  // ==========================================================================

  // Every position step a token can make is worked out ahead, and the token
  // only selects one, which keeps the flags off the decode path.
  logic [4:0][7:0] step_pos;
  logic [4:0][7:0] step_code;
  logic [4:0][2:0] step_zeros;
  logic [4:0][4:0] step_near;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      logic [7:0] size;
      case (c)
        0:       size = 8'd1;
        1:       size = 8'd2;
        2:       size = 8'd3;
        3:       size = 8'd8;
        default: size = run;
      endcase
      step_pos[c]  = pos + size;
      step_code[c] = end_code - size;
      step_zeros[c] = 3'd0;
      for (int i = 1; i < 8; i++) begin
        if (step_code[c][i]) begin
          step_zeros[c] = 3'(i);
        end
      end
      step_near[c][NEAR_0]   = step_pos[c] == 8'd0;
      step_near[c][NEAR_177] = step_pos[c] == 8'd177;
      step_near[c][NEAR_189] = step_pos[c] == 8'd189;
      step_near[c][NEAR_190] = step_pos[c] == 8'd190;
      step_near[c][NEAR_191] = step_pos[c] == 8'd191;
    end
  end

  // ==========================================================================
  // Event push and feed handshake
  // ==========================================================================

  assign push       = (parse & (emit_value | emit_end)) | start_zero;
  assign push_event = {event_run, event_code, emit_value & !start_zero, event_last | emit_end | start_zero, event_dc};

  // A chunk is held one cycle in the ring before it is inserted, which keeps
  // the feed's chunk select out of the insertion path. Held chunks of a
  // finished substream are dropped, also one taken in the finishing cycle.
  logic take;

  assign take = feed_valid & (!staged | start | insert | head_launch) & !start_zero;

  always_comb begin
    staged_next      = staged & !(start | start_zero | insert) & !(finish & !stage_first);
    stage_data_next  = stage_data;
    stage_width_next = stage_width;
    stage_first_next = stage_first;
    stage_mode_next  = stage_mode;
    stage_final_next = stage_final;
    if (take) begin
      staged_next      = !(finish & !feed_first);
      stage_data_next  = feed_data;
      stage_width_next = 6'd32 - {1'b0, feed_skip};
      stage_first_next = feed_first;
      stage_mode_next  = feed_mode;
      stage_final_next = feed_final;
    end
  end

  always_comb begin
    chunk_take = 2'b00;
    terminal   = 2'b00;
    chunk_take[!head] = ring_take;
    chunk_take[head]  = take;
    terminal[head]   = finish | start_zero;
  end

  // ==========================================================================
  // Generators
  // ==========================================================================

  logic [1:0]       pad_q;
  logic [1:0][7:0]  zeros_done_q;

  logic [EVENT_BITS-1:0] current;
  logic [7:0]       current_run;
  logic [14:0]      current_code;
  logic             current_value;
  logic             current_last;
  logic             current_dc;
  logic             behind;
  logic             emit_code;

  assign current = queue_q[phase][read_q[phase]];
  assign current_run   = current[25:18];
  assign current_code  = current[17:3];
  assign current_value = current[2];
  assign current_last  = current[1];
  assign current_dc    = current[0];
  assign behind        = zeros_done_q[phase] < current_run;
  assign emit_code     = !pad_q[phase] & !behind & current_value;

  // A slice that does not follow straight on from the last one starts only
  // when every queue is well ahead, so that a parser that is still filling
  // its buffer cannot leave a gap inside the slice.
  logic [1:0][DEPTH_BITS:0] lasts_q;

  for (genvar r = 0; r < 2; r++) begin : g_ready
    assign ready[r] = EXISTS[r] ? (pad_q[r] | (used_q[r] != '0)) : 1'b1;
    assign deep[r]  = EXISTS[r] ? (pad_q[r] | (lasts_q[r] != '0) | (used_q[r] >= (DEPTH_BITS + 1)'(DEPTH - 2))) : 1'b1;
  end

  always_comb begin
    pop = 2'b00;
    pop[phase] = step & !pad_q[phase] & !behind;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_q        <= '0;
      zeros_done_q <= '0;
    end else if (step) begin
      if (last_position) begin
        pad_q[phase]        <= 1'b0;
        zeros_done_q[phase] <= 8'd0;
      end else if (pad_q[phase]) begin
        pad_q[phase] <= 1'b1;
      end else if (behind) begin
        zeros_done_q[phase] <= zeros_done_q[phase] + 8'd1;
      end else begin
        zeros_done_q[phase] <= 8'd0;
        pad_q[phase]        <= !current_value | current_last;
      end
    end
  end

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[head][write_q[head]] <= push_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q  <= '0;
      used_q  <= '0;
      lasts_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic pushed;
        pushed = push & (head == 1'(r));
        if (pushed) begin
          write_q[r] <= write_q[r] + 1'b1;
        end
        if (pop[r]) begin
          read_q[r] <= read_q[r] + 1'b1;
        end
        used_q[r]  <= used_q[r] + (DEPTH_BITS + 1)'(pushed) - (DEPTH_BITS + 1)'(pop[r]);
        lasts_q[r] <= lasts_q[r] + (DEPTH_BITS + 1)'(pushed && push_event[1])
                    - (DEPTH_BITS + 1)'(pop[r] && current_last);
      end
    end
  end

  // ==========================================================================
  // Coefficient register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (advance) begin
      coef_nonzero <= step & emit_code;
      coef_code    <= current_code;
      coef_dc      <= current_dc;
    end
  end

endmodule

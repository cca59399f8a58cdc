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
  output logic [1:0]       chunk_take,
  output logic [1:0]       terminal,

  // Coefficient codes
  output logic [1:0]       ready,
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
  localparam int DEPTH      = 4;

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

  // ==========================================================================
  // Parse state ring
  // ==========================================================================

  logic [1:0][95:0] bits_q;
  logic [1:0][6:0]  count_q;
  logic [1:0][1:0]  mode_q;
  logic [1:0][7:0]  pos_q;
  logic [1:0][7:0]  run_q;

  logic [95:0]      bits_next;
  logic [6:0]       count_next;
  logic [1:0]       mode_next;
  logic [7:0]       pos_next;
  logic [7:0]       run_next;

  logic             head;
  logic [95:0]      bits;
  logic [6:0]       count;
  logic [1:0]       mode;
  logic [7:0]       pos;
  logic [7:0]       run;

  assign head  = round & (ROUNDS == 2);
  assign bits  = bits_q[0];
  assign count = count_q[0];
  assign mode  = mode_q[0];
  assign pos   = pos_q[0];
  assign run   = run_q[0];

  always_ff @(posedge clk) begin
    if (ROUNDS == 1) begin
      bits_q[0] <= bits_next;
      count_q[0] <= count_next;
      pos_q[0] <= pos_next;
      run_q[0] <= run_next;
    end else begin
      bits_q[1] <= bits_next;
      count_q[1] <= count_next;
      pos_q[1] <= pos_next;
      run_q[1] <= run_next;
      bits_q[0] <= bits_q[1];
      count_q[0] <= count_q[1];
      pos_q[0] <= pos_q[1];
      run_q[0] <= run_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= '0;
    end else if (ROUNDS == 1) begin
      mode_q[0] <= mode_next;
    end else begin
      mode_q[1] <= mode_next;
      mode_q[0] <= mode_q[1];
    end
  end

  // ==========================================================================
  // Event queues
  // ==========================================================================

  logic [1:0][DEPTH-1:0][EVENT_BITS-1:0] queue_q;
  logic [1:0][1:0]                       write_q;
  logic [1:0][1:0]                       read_q;
  logic [1:0][2:0]                       used_q;

  logic                                  push;
  logic [EVENT_BITS-1:0]                 push_event;
  logic [1:0]                            pop;
  logic                                  room;

  assign room = used_q[head] != 3'(DEPTH);

  // ==========================================================================
  // Head context inputs
  // ==========================================================================

  logic        feed_valid;
  logic [31:0] feed_data;
  logic [4:0]  feed_skip;
  logic        feed_first;
  logic [1:0]  feed_mode;

  assign feed_valid = chunk_valid[head];
  assign feed_data  = chunk_data[head];
  assign feed_skip  = chunk_skip[head];
  assign feed_first = chunk_first[head];
  assign feed_mode  = chunk_mode[head];

  // ==========================================================================
  // Chunk insertion
  // ==========================================================================

  logic        idle;
  logic        start;
  logic        start_zero;
  logic        insert;
  logic [6:0]  insert_at;
  logic [95:0] insert_bits;
  logic [95:0] keep;
  logic [95:0] merged;

  assign idle       = mode == MODE_IDLE;
  assign start      = idle & feed_valid & feed_first & (feed_mode != FEED_ZERO);
  assign start_zero = idle & feed_valid & feed_first & (feed_mode == FEED_ZERO) & room;
  assign insert     = !idle & feed_valid & !feed_first & (count <= 7'd64);

  // A first chunk lands above the buffer top by its skip, which drops the
  // bits of the previous substream in that chunk.
  assign insert_at   = start ? 7'd32 - {2'b00, feed_skip} : 7'd32 + count;
  assign insert_bits = 96'({feed_data, 96'b0} >> insert_at);
  assign keep        = ~({96{1'b1}} >> count);

  always_comb begin
    if (start) begin
      merged = insert_bits;
    end else if (insert) begin
      merged = (bits & keep) | insert_bits;
    end else begin
      merged = bits;
    end
  end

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
  logic [8:0]  remaining;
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
  assign short_end    = short_run & (bits[93] ? (pos == 8'd190) : (pos == 8'd191));
  assign remaining    = 9'd193 - {1'b0, pos};
  assign long_end     = {1'b0, value_a} >= {7'b0, remaining};

  // ==========================================================================
  // Token selection
  // ==========================================================================

  logic [1:0]  prefix;
  logic [3:0]  zeros;
  logic        emit_value;
  logic        emit_end;
  logic        to_level;
  logic [7:0]  event_run;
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
    event_code = value_a;
    event_last = 1'b0;
    event_dc   = 1'b0;

    case (mode)
      MODE_DC: begin
        prefix     = 2'd1;
        zeros      = 4'd5;
        emit_value = 1'b1;
        event_run  = (pos == 8'd0) ? 8'd0 : 8'd7;
        event_code = {3'b000, bits[95:84]};
        event_last = pos == 8'd177;
        event_dc   = 1'b1;
      end
      MODE_LEVEL: begin
        emit_value = 1'b1;
        event_run  = run;
        event_last = (pos + run) == 8'd191;
      end
      MODE_RUN: begin
        if (bits[95]) begin
          prefix     = 2'd1;
          zeros      = zeros_b;
          emit_value = 1'b1;
          event_code = value_b;
          event_last = pos == 8'd191;
        end else if (short_run && !short_end) begin
          prefix     = 2'd2;
          zeros      = zeros_c;
          emit_value = 1'b1;
          event_run  = short_length;
          event_code = value_c;
          event_last = bits[93] ? (pos == 8'd189) : (pos == 8'd190);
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
  // Buffer shift
  // ==========================================================================

  logic [95:0] prefixed;
  logic [95:0] shifted;
  logic [5:0]  length;

  always_comb begin
    case (prefix)
      2'd0:    prefixed = merged << 1;
      2'd1:    prefixed = merged << 2;
      default: prefixed = merged << 4;
    endcase
  end

  assign shifted = prefixed << {zeros, 1'b0};

  always_comb begin
    case (prefix)
      2'd0:    length = {1'b0, zeros, 1'b0} + 6'd1;
      2'd1:    length = {1'b0, zeros, 1'b0} + 6'd2;
      default: length = {1'b0, zeros, 1'b0} + 6'd4;
    endcase
  end

  // ==========================================================================
  // Next state of the head context
  // ==========================================================================

  logic finish;

  assign finish = parse & (emit_end | (emit_value & event_last));

  always_comb begin
    bits_next  = merged;
    count_next = count;
    mode_next  = mode;
    pos_next   = pos;
    run_next   = run;

    if (start) begin
      count_next = 7'd32 - {2'b00, feed_skip};
      mode_next  = (feed_mode == FEED_NORMAL) ? MODE_RUN : MODE_DC;
      pos_next   = 8'd0;
    end else begin
      if (insert) begin
        count_next = count + 7'd32;
      end
      if (parse) begin
        bits_next  = shifted;
        count_next = count + (insert ? 7'd32 : 7'd0) - {1'b0, length};
        if (emit_value) begin
          pos_next = pos + event_run + 8'd1;
        end
        if (to_level) begin
          mode_next = MODE_LEVEL;
          run_next  = value_a[7:0] - 8'd1;
        end else if (mode == MODE_LEVEL) begin
          mode_next = MODE_RUN;
        end
      end
      if (finish) begin
        count_next = 7'd0;
        mode_next  = MODE_IDLE;
      end
    end
  end

  // ==========================================================================
  // Event push and feed handshake
  // ==========================================================================

  assign push       = (parse & (emit_value | emit_end)) | start_zero;
  assign push_event = {event_run, event_code, emit_value & !start_zero, event_last | emit_end | start_zero, event_dc};

  always_comb begin
    chunk_take = 2'b00;
    terminal   = 2'b00;
    chunk_take[head] = start | insert;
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

  for (genvar r = 0; r < 2; r++) begin : g_ready
    assign ready[r] = EXISTS[r] ? (pad_q[r] | (used_q[r] != 3'd0)) : 1'b1;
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
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic pushed;
        pushed = push & (head == 1'(r));
        if (pushed) begin
          write_q[r] <= write_q[r] + 2'd1;
        end
        if (pop[r]) begin
          read_q[r] <= read_q[r] + 2'd1;
        end
        used_q[r] <= used_q[r] + {2'b00, pushed} - {2'b00, pop[r]};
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

// ============================================================================
// decoder_scan.sv : output frame walk, windows and row start rule
// ============================================================================

module decoder_scan (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration, registered at the pins
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_width,
  input  logic [8:0]  cfg_height,
  input  logic        cfg_store_ready,
  input  logic [3:0]  cfg_win_enable,
  input  logic [7:0]  cfg_win_input,
  input  logic [23:0] cfg_win_x0,
  input  logic [23:0] cfg_win_x1,
  input  logic [23:0] cfg_win_sx,
  input  logic [35:0] cfg_win_y0,
  input  logic [35:0] cfg_win_y1,
  input  logic [35:0] cfg_in_index,
  input  logic [31:0] cfg_in_tag,
  input  logic [3:0]  cfg_in_done,
  input  logic [3:0]  cfg_in_lost,
  input  logic [23:0] cfg_tolerance,

  // Slice jobs
  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_fetch,
  output logic        job_sof,
  output logic [1:0]  job_input,
  output logic [1:0]  job_bank,
  output logic [6:0]  job_slot,
  output logic [7:0]  job_tag,
  output logic [2:0]  job_row,

  // Last beat of a slice taken at vout
  input  logic        slice_sent,

  // Inputs found two or more rows ahead at a row start
  output logic [2:0]  overwritten
);

  localparam logic [1:0] SCAN_IDLE   = 2'd0;
  localparam logic [1:0] SCAN_SETTLE = 2'd1;
  localparam logic [1:0] SCAN_WAIT   = 2'd2;
  localparam logic [1:0] SCAN_SLICES = 2'd3;

  // One slice per staging slot of the fetch
  localparam logic [2:0] SLICES_AHEAD = 3'd4;

  // ==========================================================================
  // Frame shadows
  // ==========================================================================

  logic [1:0]       state_q;
  logic [6:0]       width_q;
  logic [8:0]       height_q;
  logic [3:0]       enable_q;
  logic [3:0][1:0]  input_q;
  logic [3:0][5:0]  x0_q;
  logic [3:0][5:0]  x1_q;
  logic [3:0][5:0]  sx_q;
  logic [3:0][8:0]  y0_q;
  logic [3:0][8:0]  y1_q;
  logic [2:0]       unsent_q;
  logic             between_frames;
  logic             frame_start;

  // A frame starts only once every slice of the frame before has left at
  // vout, so that its shadows hold what was written before its first beat.
  // The enable is taken only in that interval as well.
  assign between_frames = (state_q == SCAN_IDLE) & (unsent_q == 3'd0);
  assign frame_start    = between_frames & cfg_store_ready & cfg_enable;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_q  <= (cfg_width == 7'd0) ? 7'd1 : ((cfg_width > 7'd64) ? 7'd64 : cfg_width);
      input_q  <= cfg_win_input;
      x0_q     <= cfg_win_x0;
      x1_q     <= cfg_win_x1;
      sx_q     <= cfg_win_sx;
      y0_q     <= cfg_win_y0;
      y1_q     <= cfg_win_y1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 4'd0;
    end else if (frame_start) begin
      enable_q <= cfg_win_enable;
    end
  end

  // Input frames
  logic [8:0]      frame_height;
  logic [8:0]      input_height_q;
  logic [3:0][8:0] in_height;
  logic [3:0][8:0] in_height_q;
  logic [3:0]      height_moved_q;
  logic            height_change;

  assign frame_height = (cfg_height == 9'd0) ? 9'd1 : cfg_height;

  always_ff @(posedge clk) begin
    input_height_q <= frame_height;
  end

  // FRAME changes only between input frames, so while an input's index is 0
  // it holds the height of that input's frame. The lacking test and the
  // distance of an input at or past the row take each input's own height,
  // since an input that has not yet begun a frame after a FRAME write still
  // counts rows of the old one.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || cfg_in_lost[i] || !cfg_in_done[i] || cfg_in_index[9 * i +: 9] == 9'd0) begin
        in_height[i] = input_height_q;
      end else begin
        in_height[i] = in_height_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    in_height_q <= in_height;
  end

  // Height of the input frame before the present one, taken as the index
  // returns to 0. A row that this frame lacked cannot have been written
  // there, so an input behind such a row is never taken as having wrapped
  // past it.
  logic [3:0]      index_zero_q;
  logic [3:0][8:0] earlier_height;
  logic [3:0][8:0] earlier_height_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || cfg_in_lost[i] || !cfg_in_done[i]) begin
        earlier_height[i] = input_height_q;
      end else if (cfg_in_index[9 * i +: 9] == 9'd0 && !index_zero_q[i]) begin
        earlier_height[i] = in_height_q[i];
      end else begin
        earlier_height[i] = earlier_height_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      index_zero_q[i] <= cfg_in_index[9 * i +: 9] == 9'd0;
    end
    earlier_height_q <= earlier_height;
  end

  // Output frame heights
  assign height_change = frame_height != height_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      height_q       <= 9'd1;
      height_moved_q <= 4'd0;
    end else if (frame_start) begin
      height_q       <= frame_height;
      height_moved_q <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (cfg_in_done[i] && cfg_in_index[9 * i +: 9] == 9'd0 && height_change) begin
          height_moved_q[i] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic [5:0] x_q;
  logic [8:0] y_q;
  logic [2:0] row_q;
  logic       slice_out;
  logic       row_end;
  logic       frame_end;
  logic       row_start;

  logic       judged_q;
  logic       settled_q;

  assign slice_out = (state_q == SCAN_SLICES) & judged_q & (!job_valid | job_ready)
                   & (unsent_q != SLICES_AHEAD);
  assign row_end   = slice_out & ({1'b0, x_q} == width_q - 7'd1);
  assign frame_end = row_end & (y_q == height_q - 9'd1);

  // Slices issued and not yet sent. The bound keeps each row start close to
  // the output, so a held output does not leave rows judged long before they
  // go out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_q <= 3'd0;
    end else begin
      unsent_q <= unsent_q + 3'(slice_out) - 3'(slice_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SCAN_IDLE;
      x_q     <= 6'd0;
      y_q     <= 9'd0;
      row_q   <= 3'd0;
      judged_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      judged_q <= (state_q == SCAN_SLICES) & !slice_out;
      case (state_q)
        SCAN_IDLE: begin
          if (frame_start) begin
            state_q <= SCAN_SETTLE;
            y_q     <= 9'd0;
          end
        end
        SCAN_SETTLE: begin
          settled_q <= 1'b1;
          if (settled_q) begin
            state_q   <= SCAN_WAIT;
            settled_q <= 1'b0;
          end
        end
        SCAN_WAIT: begin
          if (row_start) begin
            state_q <= SCAN_SLICES;
            x_q     <= 6'd0;
            row_q   <= row_q + 3'd1;
          end
        end
        default: begin
          if (frame_end) begin
            state_q <= SCAN_IDLE;
          end else if (row_end) begin
            state_q <= SCAN_SETTLE;
            y_q     <= y_q + 9'd1;
          end else if (slice_out) begin
            x_q <= x_q + 6'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Input progress against the row
  // ==========================================================================

  logic [3:0]      row_hit_q;
  logic [3:0]      seen_used_q;
  logic [3:0]      seen_live_q;
  logic [3:0]      seen_row_q;
  logic [3:0]      seen_done_q;
  logic [3:0]      seen_lacking_q;
  logic [3:0][8:0] seen_distance_q;
  logic [3:0][7:0] seen_tag_q;
  logic [3:0]      seen_fresh_q;
  logic [3:0]      seen_far_q;
  logic [3:0][7:0] seen_refused_q;
  logic [3:0]      lacking_q;
  logic [3:0]      lead_full_q;
  logic [3:0]      lacked_q;
  logic [3:0]      used_q;
  logic [3:0]      pace_q;
  logic [3:0]      done_q;
  logic [3:0]      ahead_q;
  logic [3:0][7:0] use_tag_q;
  logic [3:0][7:0] last_tag_q;
  logic [3:0]      last_valid_q;

  // Distance of each input's last completed row ahead of the output row. A
  // row past the height of an input's frame is never completed there, so
  // that input is not waited for.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      row_hit_q[w] <= enable_q[w] & (y_q >= y0_q[w]) & (y_q <= y1_q[w]);
    end
    for (int i = 0; i < 4; i++) begin
      logic [9:0] difference;
      logic       in_row;
      in_row = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (enable_q[w] && input_q[w] == 2'(i) && y_q >= y0_q[w] && y_q <= y1_q[w]) begin
          in_row = 1'b1;
        end
      end
      difference            = {1'b0, cfg_in_index[9 * i +: 9]} - {1'b0, y_q};

      // Row Y of the input frame before has a tag step of 1 - H from row
      // Y - 1, which lies in the newer half for H of 130 to 255 and 386 to
      // 511 and is refused apart. At H = 256 that is the step of row Y
      // itself, so 0, which is always refused, is kept in its place. An input
      // behind a row that its frame before lacked gets a distance that no
      // class takes, so the row waits.
      if (!difference[9]) begin
        seen_distance_q[i] <= difference[8:0];
        seen_fresh_q[i]    <= y_q >= earlier_height[i];
        seen_far_q[i]      <= difference + 10'd2 <= {1'b0, in_height_q[i]};
        seen_refused_q[i]  <= (in_height_q[i][7:0] == 8'd0) ? 8'd0 : 8'd1 - in_height_q[i][7:0];
      end else if (y_q < earlier_height[i]) begin
        seen_distance_q[i] <= 9'(difference + {1'b0, earlier_height[i]});
        seen_fresh_q[i]    <= 1'b0;
        seen_far_q[i]      <= {1'b0, cfg_in_index[9 * i +: 9]} + 10'd2 <= {1'b0, y_q};
        seen_refused_q[i]  <= (earlier_height[i][7:0] == 8'd0) ? 8'd0 : 8'd1 - earlier_height[i][7:0];
      end else begin
        seen_distance_q[i] <= 9'h1FF;
        seen_fresh_q[i]    <= 1'b0;
        seen_far_q[i]      <= 1'b0;
        seen_refused_q[i]  <= 8'd0;
      end
      seen_lacking_q[i]    <= difference[9] & (y_q >= in_height_q[i]);
      seen_used_q[i]       <= in_row & !cfg_in_lost[i];
      seen_live_q[i]       <= !cfg_in_lost[i];
      seen_row_q[i]        <= in_row;
      seen_done_q[i]       <= cfg_in_done[i];
      seen_tag_q[i]        <= cfg_in_tag[8 * i +: 8];
    end
  end

  // The row's own tag must be newer than the last one taken from that input.
  // The index alone cannot tell row Y of this frame from row Y of the last
  // one, which the output reaches first when rows without inputs start at
  // once or an input stops. Without a last tag an input two or more rows
  // away may as well be behind, so it is waited for and never counted as
  // overwritten.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] row_tag;
      logic [7:0] step;
      logic       newer;
      row_tag = seen_tag_q[i] - seen_distance_q[i][7:0];
      step    = row_tag - last_tag_q[i];
      newer   = !last_valid_q[i] | seen_fresh_q[i] | ((step != 8'd0) & !step[7] & (step != seen_refused_q[i]));
      used_q[i]    <= seen_used_q[i];
      pace_q[i]    <= ((seen_row_q != 4'd0) ? seen_used_q[i] : seen_live_q[i]) & !seen_lacking_q[i];
      done_q[i]    <= seen_done_q[i] & !seen_lacking_q[i] & newer & (seen_distance_q[i] <= 9'd1);
      ahead_q[i]   <= seen_done_q[i] & !seen_lacking_q[i] & last_valid_q[i] & newer & (seen_distance_q[i] >= 9'd2)
                    & seen_far_q[i];
      use_tag_q[i] <= row_tag;
      lacking_q[i] <= seen_done_q[i] & seen_live_q[i] & seen_lacking_q[i];
      lead_full_q[i] <= last_tag_q[i] + 8'd1 - seen_tag_q[i] == 8'h80;
    end
  end

  // ==========================================================================
  // Row start
  // ==========================================================================

  logic [23:0]     timer_q;
  logic [3:0]      live_q;
  logic [3:0][7:0] tag_q;
  logic            any_done;
  logic            all_done;

  // A row without windows still waits for the live inputs, which keeps the
  // output frame in step with them. Only the inputs of its windows are
  // fetched or counted as overwritten.
  assign any_done  = |(pace_q & (done_q | ahead_q));
  assign all_done  = &(~pace_q | done_q | ahead_q);
  assign row_start = (state_q == SCAN_WAIT) & (all_done | (any_done & (timer_q >= cfg_tolerance)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q     <= 24'd0;
      overwritten <= 3'd0;
    end else begin
      overwritten <= 3'd0;
      if (state_q != SCAN_WAIT || row_start || !any_done) begin
        timer_q <= 24'd0;
      end else if (timer_q != 24'hFFFFFF) begin
        timer_q <= timer_q + 24'd1;
      end
      if (row_start) begin
        overwritten <= 3'(used_q[0] & ahead_q[0]) + 3'(used_q[1] & ahead_q[1])
                     + 3'(used_q[2] & ahead_q[2]) + 3'(used_q[3] & ahead_q[3]);
      end
    end
  end

  // Late, overwritten and lost inputs show grey for the whole row
  always_ff @(posedge clk) begin
    if (row_start) begin
      live_q <= used_q & done_q;
      tag_q  <= use_tag_q;
    end
  end

  // Last tag taken from each input. A row that takes nothing from the input,
  // because it is not waited for, is late or lacks the row, adds one to it,
  // so that it keeps pace with the output and never falls half the tag range
  // behind. Rows that the input's present frame lacks go out at the
  // decoder's pace, so their steps can take the last tag past the input's
  // newest tag. They stop at 127 rows past it, where the tag range would
  // turn it into a tag behind the input.
  // The last tag keeps step with an input only while the output frames and
  // the input's frames have one height. At a frame start that changes the
  // height, or after the input began a frame of another height than the open
  // output frame, or after lacked rows, a last tag that lies in the input's
  // present frame or past its newest tag moves to that frame's last row, so
  // row 0 waits for the input's next frame.
  logic [3:0] height_step;
  logic [3:0] frame_taken;
  logic [3:0] past_input;
  logic [3:0][7:0] frame_first_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] offset;
      logic [7:0] lead;
      frame_first_tag[i] = cfg_in_tag[8 * i +: 8] - cfg_in_index[9 * i +: 8];
      offset             = last_tag_q[i] - frame_first_tag[i];
      lead               = last_tag_q[i] - cfg_in_tag[8 * i +: 8];
      height_step[i]     = frame_start & (height_change | height_moved_q[i] | lacked_q[i]);
      frame_taken[i]     = {1'b0, offset} < in_height[i];
      past_input[i]      = (lead != 8'd0) & !lead[7];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (row_start) begin
        if (pace_q[i] && (done_q[i] || ahead_q[i])) begin
          last_tag_q[i] <= use_tag_q[i];
        end else if (!(lacking_q[i] && lead_full_q[i])) begin
          last_tag_q[i] <= last_tag_q[i] + 8'd1;
        end
      end else if (height_step[i] && (frame_taken[i] || past_input[i])) begin
        last_tag_q[i] <= frame_first_tag[i] + in_height[i][7:0] - 8'd1;
      end
    end
  end

  // Lacked rows since the last row taken from each input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lacked_q <= 4'd0;
    end else if (frame_start) begin
      lacked_q <= 4'd0;
    end else if (row_start) begin
      lacked_q <= (lacked_q | lacking_q) & ~(pace_q & (done_q | ahead_q));
    end
  end

  // A lost input may come back with a new frame phase, and a disabled
  // output loses step with every input, so both start again from the index.
  // A scan whose last slices are still waiting at vout keeps its tags
  // whatever the enable, as a frame start would not yet take it. At H = 256
  // the refused step is lost, so a change of height there starts again from
  // the index as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (cfg_in_lost[i] || (between_frames && !cfg_enable)) begin
          last_valid_q[i] <= 1'b0;
        end else if (height_step[i] && in_height[i][7:0] == 8'd0) begin
          last_valid_q[i] <= 1'b0;
        end else if (row_start && pace_q[i] && (done_q[i] || ahead_q[i])) begin
          last_valid_q[i] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Window of each slice
  // ==========================================================================

  // A slice takes two cycles, the window compares in the first and the
  // priority pick in the second.
  logic [3:0]      hit_q;
  logic [3:0][6:0] source_q;
  logic            hit;
  logic [1:0]      window;
  logic [6:0]      source;
  logic [1:0]      source_input;
  logic [7:0]      source_tag;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      hit_q[w]    <= row_hit_q[w] & (x_q >= x0_q[w]) & (x_q <= x1_q[w]);
      source_q[w] <= {1'b0, sx_q[w]} + {1'b0, x_q} - {1'b0, x0_q[w]};
    end
  end

  always_comb begin
    hit    = 1'b0;
    window = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_q[w]) begin
        hit    = 1'b1;
        window = 2'(w);
      end
    end
    source       = source_q[window];
    source_input = input_q[window];
    source_tag   = tag_q[source_input];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (slice_out) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_out) begin
      job_fetch <= hit & (source < width_q) & live_q[source_input];
      job_sof   <= (x_q == 6'd0) & (y_q == 9'd0);
      job_input <= source_input;
      job_bank  <= source[1:0];
      job_slot  <= {source_input, source_tag[0], source[5:2]};
      job_tag   <= source_tag;
      job_row   <= row_q;
    end
  end

endmodule

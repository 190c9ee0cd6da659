// Lane deskew

module lane_deskew #(
  parameter int EB_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,
  input  logic         link_training,
  input  logic [7:0]   head_valid,
  input  logic [127:0] head_word,
  output logic [7:0]   pop,
  output logic         frame_valid,
  output logic [127:0] frame_data,
  output logic         aligned,
  output logic         skew_error,
  output logic [4:0]   skew
);

  localparam logic [7:0] SKEW_LIMIT = 8'(EB_DEPTH - 8);

  typedef enum logic [2:0] {
    FLUSH,
    FIND,
    MEASURE,
    CATCH_UP,
    ALIGNED
  } search_state_t;

  search_state_t state;
  logic          search_aligned;

  // Decode lane words

  logic [7:0]       lane_training;
  logic [7:0][7:0]  lane_count;
  logic [7:0]       lane_found;

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign lane_training[k] = (head_word[16*k+9 +: 7] == llr_pkg::TRAINING_MARK);
    assign lane_count[k]    = head_word[16*k +: 8];
  end

  // Take a lane as training on its second marked word in a row, with the
  // count one past the first. Read data matches the mark in one word of 128,
  // and the word before the first training word must not end the flush.
  logic [7:0]      last_marked;
  logic [7:0][7:0] next_count;
  logic [7:0]      lane_confirmed;

  for (genvar k = 0; k < 8; k++) begin : g_confirm
    assign lane_confirmed[k] = lane_training[k] && last_marked[k] && (lane_count[k] == next_count[k]);
  end

  assign lane_found = head_valid & lane_confirmed;

  // Hold the measurement

  logic [7:0]             flushed;
  logic [7:0]             recent_training;
  logic signed [7:0]      count_offset [8];
  logic signed [7:0]      offset_newest;
  logic signed [7:0]      offset_oldest;
  logic [2:0]             measure_lane;
  logic [1:0]             measure_step;
  logic [7:0]             measured_skew;
  logic [7:0][7:0]        words_behind;
  logic [7:0][7:0]        words_behind_next;
  logic [7:0]             lane_behind;
  logic                   misaligned;
  logic                   search_again;

  // Lane stages. From the measurement on, each lane moves its head word
  // into a stage register of its own as soon as the stage is free, and a
  // frame leaves when all eight stages are full. The all-full decision is a
  // register, so no lane read waits for an AND across the lanes.

  logic             stepped;
  logic [7:0]       stage_valid;
  logic [7:0]       stage_next;
  logic [7:0][15:0] stage_word;
  logic             stage_full;
  logic [7:0]       stage_leave;

  assign stepped = (state == MEASURE) || (state == CATCH_UP) || (state == ALIGNED);

  // Empty the stages together, or one lane at a time while catching up
  always_comb begin
    case (state)
      MEASURE:  stage_leave = {8{stage_full}};
      CATCH_UP: stage_leave = stage_valid & lane_behind;
      ALIGNED:  stage_leave = {8{stage_full}};
      default:  stage_leave = '0;
    endcase
  end

  // Choose lane reads
  always_comb begin
    case (state)
      FLUSH:   pop = head_valid;
      FIND:    pop = head_valid & ~lane_confirmed;
      default: pop = head_valid & (~stage_valid | stage_leave) & {8{stepped}};
    endcase
  end

  assign stage_next = (pop | (stage_valid & ~stage_leave)) & {8{stepped}};

  always_ff @(posedge clk) begin
    if (reset || search_again) begin
      stage_valid <= '0;
      stage_full  <= 1'b0;
    end else begin
      stage_valid <= stage_next;
      stage_full  <= &stage_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pop[k]) begin
        stage_word[k] <= head_word[16*k +: 16];
        next_count[k] <= lane_count[k] + 8'd1;
      end
    end
  end

  // Remember whether each lane's last word read was marked
  always_ff @(posedge clk) begin
    if (reset || search_again) begin
      last_marked <= '0;
    end else begin
      last_marked <= (last_marked & ~pop) | (lane_training & pop);
    end
  end

  // Step through the search

  assign search_again = restart || (misaligned && link_training);

  always_ff @(posedge clk) begin
    if (reset || search_again) begin
      state           <= FLUSH;
      flushed         <= '0;
      recent_training <= '0;
      search_aligned  <= 1'b0;
      skew_error      <= 1'b0;
      measure_lane    <= '0;
      measure_step    <= '0;
    end else begin
      skew_error <= 1'b0;
      case (state)
        // Drain every lane until all run nearly empty on training words, so
        // that the first counts compared reflect the lanes' arrival times.
        FLUSH: begin
          flushed         <= flushed | ~head_valid;
          recent_training <= (recent_training & ~head_valid) | lane_found;
          if ((&flushed) && (&recent_training)) begin
            state <= FIND;
          end
        end

        FIND: begin
          if (&lane_found) begin
            state        <= MEASURE;
            measure_lane <= 3'd1;
            measure_step <= 2'd0;
          end
        end

        // Counts move in step while the offsets are compared, so the
        // buffers do not fill during the measurement.
        MEASURE: begin
          if (measure_step == 2'd0) begin
            if (measure_lane == 3'd7) begin
              measure_step <= 2'd1;
            end else begin
              measure_lane <= measure_lane + 3'd1;
            end
          end else if (measure_step == 2'd1) begin
            measure_step <= 2'd2;
          end else begin
            measure_step <= 2'd0;
            if (measured_skew > SKEW_LIMIT) begin
              state           <= FLUSH;
              flushed         <= '0;
              recent_training <= '0;
              skew_error      <= 1'b1;
            end else begin
              state <= CATCH_UP;
            end
          end
        end

        CATCH_UP: begin
          if (words_behind == '0) begin
            state          <= ALIGNED;
            search_aligned <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Measure count offsets from lane 0
  always_ff @(posedge clk) begin
    if (state == FIND) begin
      for (int k = 0; k < 8; k++) begin
        count_offset[k] <= signed'(lane_count[k] - lane_count[0]);
      end
      offset_newest <= '0;
      offset_oldest <= '0;
    end else if (state == MEASURE && measure_step == 2'd0) begin
      if (count_offset[measure_lane] > offset_newest) begin
        offset_newest <= count_offset[measure_lane];
      end
      if (count_offset[measure_lane] < offset_oldest) begin
        offset_oldest <= count_offset[measure_lane];
      end
    end
  end

  // Derive skew and reads per lane. Each word that leaves a stage while
  // catching up counts.
  always_comb begin
    words_behind_next = words_behind;
    for (int k = 0; k < 8; k++) begin
      if (state == MEASURE && measure_step == 2'd1) begin
        words_behind_next[k] = unsigned'(offset_newest - count_offset[k]);
      end else if (state == CATCH_UP && stage_leave[k]) begin
        words_behind_next[k] = words_behind[k] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEASURE && measure_step == 2'd1) begin
      measured_skew <= unsigned'(offset_newest - offset_oldest);
    end
    words_behind <= words_behind_next;
    for (int k = 0; k < 8; k++) begin
      lane_behind[k] <= (words_behind_next[k] != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skew <= '0;
    end else if (state == MEASURE && measure_step == 2'd2) begin
      skew <= (measured_skew > 8'd31) ? 5'd31 : measured_skew[4:0];
    end
  end

  // Drop aligned in the cycle that the search restarts, so that the first
  // training word after an entry into training never carries a stale lock
  // flag and the tracker never leaves training on the old alignment.
  assign aligned = search_aligned && !restart;

  // Send aligned frames from the stages
  assign frame_valid = stage_full && (state == ALIGNED);
  assign frame_data  = stage_word;

  // Check that a training word on lane 7 shows one count on every lane
  logic [7:0] lane_mismatch;

  for (genvar k = 0; k < 8; k++) begin : g_check
    assign lane_mismatch[k] = (frame_data[16*k+9 +: 7] != llr_pkg::TRAINING_MARK)
                           || (frame_data[16*k +: 8] != frame_data[7:0]);
  end

  always_ff @(posedge clk) begin
    if (reset || search_again) begin
      misaligned <= 1'b0;
    end else begin
      misaligned <= frame_valid
                 && (frame_data[121 +: 7] == llr_pkg::TRAINING_MARK)
                 && (lane_mismatch != 8'd0);
    end
  end

endmodule

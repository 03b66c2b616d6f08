// Iteration sequencer and clock-gate control.
module sequencer (
  input  logic       clock,
  input  logic       reset_n,

  input  logic       start_request,
  input  logic       clear_taps_request,
  input  logic       run,
  output logic [2:0] phase,
  output logic       busy,
  output logic       iteration_done,
  output logic       iteration_abandoned,

  input  logic       deskew_locked,
  output logic       capture_start,
  input  logic       capture_done,
  input  logic       capture_abandoned,

  output logic       channelizer_clock_enable,
  output logic       channelizer_start,
  input  logic       channelizer_done,
  output logic       bin_update_clock_enable,
  output logic       bin_update_start,
  input  logic       bin_update_done,
  output logic       fit_clock_enable,
  output logic       fit_start,
  output logic       fit_clear_taps,
  input  logic       tap_load,
  input  logic       fit_done
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] LOCK    = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] PROCESS = 3'd3;
  localparam logic [2:0] FIT     = 3'd4;
  localparam logic [2:0] LOAD    = 3'd5;

  // A gate opens with the enable register and passes its first edge one
  // cycle later, so three cycles of wake-up leave one spare.
  localparam logic [2:0] WAKE_CYCLES = 3'd3;
  localparam logic [2:0] CLEAR_CYCLES = 3'd5;

  logic       start_pending;
  logic       clearing;
  logic [2:0] wake_count;
  logic       fit_armed;
  logic [1:0] channelizer_tail;
  logic [1:0] bin_update_tail;
  logic [1:0] fit_tail;

  assign busy = phase != IDLE;

  // PHASES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      start_pending <= 1'b0;
      clearing <= 1'b0;
      wake_count <= '0;
      fit_armed <= 1'b0;
      capture_start <= 1'b0;
      channelizer_start <= 1'b0;
      bin_update_start <= 1'b0;
      fit_start <= 1'b0;
      fit_clear_taps <= 1'b0;
      iteration_done <= 1'b0;
      iteration_abandoned <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      channelizer_start <= 1'b0;
      bin_update_start <= 1'b0;
      fit_start <= 1'b0;
      fit_clear_taps <= 1'b0;
      iteration_done <= 1'b0;
      iteration_abandoned <= 1'b0;
      if (wake_count != '0) begin
        wake_count <= wake_count + 3'd1;
      end

      case (phase)
        // Taps are cleared before a start that arrives with or during the clear.
        IDLE: begin
          if (start_request) begin
            start_pending <= 1'b1;
          end
          if (clearing) begin
            if (wake_count == WAKE_CYCLES) begin
              fit_clear_taps <= 1'b1;
            end
            if (wake_count == CLEAR_CYCLES) begin
              clearing <= 1'b0;
              wake_count <= '0;
            end
          end else if (clear_taps_request) begin
            clearing <= 1'b1;
            wake_count <= 3'd1;
          end else if (start_pending || start_request || run) begin
            start_pending <= 1'b0;
            phase <= LOCK;
          end
        end

        LOCK: begin
          if (deskew_locked) begin
            capture_start <= 1'b1;
            phase <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (capture_done) begin
            wake_count <= 3'd1;
            phase <= PROCESS;
          end else if (capture_abandoned) begin
            iteration_abandoned <= 1'b1;
            phase <= run ? LOCK : IDLE;
          end
        end

        PROCESS: begin
          if (wake_count == WAKE_CYCLES) begin
            channelizer_start <= 1'b1;
            bin_update_start <= 1'b1;
            wake_count <= '0;
          end
          if (channelizer_done) begin
            fit_armed <= 1'b1;
          end
          if (bin_update_done) begin
            phase <= FIT;
          end
        end

        // The fit gate has been open since the channelizer finished.
        FIT: begin
          if (fit_armed) begin
            fit_start <= 1'b1;
            fit_armed <= 1'b0;
          end
          if (tap_load) begin
            phase <= LOAD;
          end
        end

        LOAD: begin
          if (fit_done) begin
            iteration_done <= 1'b1;
            phase <= run ? LOCK : IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // CLOCK GATES
  // Each gate stays open for two cycles after its unit reports done.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channelizer_clock_enable <= 1'b0;
      bin_update_clock_enable <= 1'b0;
      fit_clock_enable <= 1'b0;
      channelizer_tail <= '0;
      bin_update_tail <= '0;
      fit_tail <= '0;
    end else begin
      channelizer_tail <= {channelizer_tail[0], channelizer_done};
      bin_update_tail <= {bin_update_tail[0], bin_update_done};
      fit_tail <= {fit_tail[0], fit_done || clearing && wake_count == CLEAR_CYCLES};

      if (phase == CAPTURE && capture_done) begin
        channelizer_clock_enable <= 1'b1;
      end else if (channelizer_tail[1]) begin
        channelizer_clock_enable <= 1'b0;
      end

      if (phase == CAPTURE && capture_done) begin
        bin_update_clock_enable <= 1'b1;
      end else if (bin_update_tail[1]) begin
        bin_update_clock_enable <= 1'b0;
      end

      if (phase == PROCESS && channelizer_done || phase == IDLE && !clearing && clear_taps_request) begin
        fit_clock_enable <= 1'b1;
      end else if (fit_tail[1]) begin
        fit_clock_enable <= 1'b0;
      end
    end
  end

endmodule

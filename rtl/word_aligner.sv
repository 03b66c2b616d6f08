// Bit-slip word aligner that locks to the comma of the lane marker.
module word_aligner (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [19:0] lane_data,
  output logic [19:0] word,          // first symbol in [9:0]
  output logic        word_valid,
  output logic        word_lock
);

  localparam int FRAME_WORDS = 25;

  typedef enum logic [1:0] {
    HUNT  = 2'b00,
    CHECK = 2'b01,
    LOCK  = 2'b10
  } state_t;

  state_t      state;
  logic [4:0]  offset;               // word start in the window, minus 1
  logic [4:0]  position;             // word index in the lane frame
  logic        missed;
  logic [19:0] group;
  logic [19:0] previous_group;
  logic [39:0] window;

  // INPUT WINDOW
  always_ff @(posedge clock) begin
    group <= lane_data;
    previous_group <= group;
  end

  assign window = {group, previous_group};

  // COMMA SEARCH
  // Offsets run from 1 to 20 rather than 0 to 19. A word at offset 0 is
  // already complete in the previous group and would reach the buffer one
  // lane cycle later than at any other offset, which breaks equal latency.
  logic [19:0] comma;                // bit o - 1 for offset o
  logic        comma_found;
  logic [4:0]  comma_offset;         // offset - 1
  logic        comma_in_place;
  logic [4:0]  next_position;

  always_comb begin
    for (int o = 1; o <= 20; o++) begin
      comma[o - 1] = window[o +: 7] == 7'b1111100 || window[o +: 7] == 7'b0000011;
    end
  end

  always_comb begin
    comma_offset = '0;
    for (int o = 19; o >= 0; o--) begin
      if (comma[o]) begin
        comma_offset = 5'(o);
      end
    end
  end

  assign comma_found = |comma;
  assign comma_in_place = comma[offset];
  assign next_position = (position == 5'(FRAME_WORDS - 1)) ? '0 : position + 5'd1;

  // ALIGNMENT STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= HUNT;
      offset <= '0;
      position <= '0;
      missed <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      case (state)
        HUNT: begin
          if (comma_found) begin
            offset <= comma_offset;
            position <= 5'd1;
            state <= CHECK;
          end
        end
        CHECK: begin
          position <= next_position;
          if (position == '0) begin
            if (comma_in_place) begin
              state <= LOCK;
              missed <= 1'b0;
              word_valid <= 1'b1;
            end else begin
              state <= HUNT;
            end
          end
        end
        LOCK: begin
          position <= next_position;
          word_valid <= 1'b1;
          if (position == '0) begin
            if (comma_in_place) begin
              missed <= 1'b0;
            end else if (missed) begin
              state <= HUNT;
              word_valid <= 1'b0;
            end else begin
              missed <= 1'b1;
            end
          end
        end
        default: state <= HUNT;
      endcase
    end
  end

  assign word_lock = state[1];

  // ALIGNED WORD
  always_ff @(posedge clock) begin
    word <= window[{1'b0, offset} + 6'd1 +: 20];
  end

endmodule

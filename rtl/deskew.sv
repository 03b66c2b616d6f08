// Deskew of the four lanes onto a common marker, then lockstep reads.
module deskew (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       word_lock,
  input  logic [3:0]       lane_in_reset,
  input  logic [3:0]       overflow,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_marker,
  input  logic [3:0][17:0] head_word,
  output logic [3:0]       read_enable,
  output logic             deskew_locked,
  output logic [15:0]      lane_error_event,
  output logic             word_valid,
  output logic             word_marker,
  output logic [3:0][15:0] word_data
);

  localparam int FRAME_WORDS = 25;
  localparam int WINDOW_CYCLES = 16;

  typedef enum logic [1:0] {
    DISARMED = 2'b00,
    SEARCH   = 2'b01,
    LOCKED   = 2'b10
  } state_t;

  state_t     state;
  logic       window_open;
  logic [3:0] window_count;
  logic [4:0] position;              // word index in the lane frame
  logic [3:0] was_in_reset;
  logic [3:0] had_word_lock;

  // READ ENABLES
  // The release is a single-cycle path. The registered marker flags of the
  // four lanes meet in one AND and fan back out to the read pointers.
  logic all_marker;
  logic all_valid;
  logic timeout;

  assign all_marker = &head_marker;
  assign all_valid = &head_valid;
  assign timeout = window_open && window_count == 4'(WINDOW_CYCLES - 1) && !all_marker;

  always_comb begin
    case (state)
      DISARMED: read_enable = head_valid;
      SEARCH:   read_enable = (head_valid & ~head_marker) | {4{all_marker}} | ({4{timeout}} & head_marker);
      LOCKED:   read_enable = {4{all_valid}};
      default:  read_enable = '0;
    endcase
  end

  // WORD CHECKS
  logic       release_read;
  logic       lockstep_read;
  logic       marker_expected;
  logic       arm_ready;
  logic [3:0] link_event;
  logic [3:0] overflow_event;
  logic [3:0] code_event;
  logic [3:0] marker_event;
  logic [3:0] marker_code_event;
  logic       fault;

  assign release_read = state == SEARCH && all_marker;
  assign lockstep_read = state == LOCKED && all_valid;
  assign marker_expected = position == '0;
  assign arm_ready = &word_lock && !(|lane_in_reset);

  for (genvar k = 0; k < 4; k++) begin : g_check
    assign link_event[k] = (lane_in_reset[k] && !was_in_reset[k]) || (!word_lock[k] && had_word_lock[k]);
    assign overflow_event[k] = overflow[k] && !lane_in_reset[k];
    assign code_event[k] = read_enable[k] && head_word[k][17];
    assign marker_event[k] = lockstep_read && (marker_expected ? !head_word[k][16] && !head_word[k][17] : head_word[k][16])
                             || state == SEARCH && timeout && !head_marker[k];
    assign marker_code_event[k] = lockstep_read && marker_expected && head_word[k][17];
    assign word_data[k] = head_word[k][15:0];
  end

  assign fault = |{link_event, overflow_event, marker_event, marker_code_event} || !arm_ready;

  // LOCKSTEP WORDS
  assign word_valid = (release_read || lockstep_read) && !fault;
  assign word_marker = release_read || marker_expected;

  // DESKEW STATE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= DISARMED;
      window_open <= 1'b0;
      window_count <= '0;
      position <= '0;
    end else begin
      case (state)
        DISARMED: begin
          window_open <= 1'b0;
          if (arm_ready) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (fault) begin
            state <= DISARMED;
            window_open <= 1'b0;
          end else if (all_marker) begin
            state <= LOCKED;
            window_open <= 1'b0;
            position <= 5'd1;
          end else if (timeout) begin
            window_open <= 1'b0;
          end else if (window_open) begin
            window_count <= window_count + 4'd1;
          end else if (|head_marker) begin
            window_open <= 1'b1;
            window_count <= 4'd1;
          end
        end
        LOCKED: begin
          if (fault) begin
            state <= DISARMED;
          end else if (lockstep_read) begin
            position <= (position == 5'(FRAME_WORDS - 1)) ? '0 : position + 5'd1;
          end
        end
        default: state <= DISARMED;
      endcase
    end
  end

  assign deskew_locked = state[1];

  // LANE ERRORS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      was_in_reset <= '1;
      had_word_lock <= '0;
      lane_error_event <= '0;
    end else begin
      was_in_reset <= lane_in_reset;
      had_word_lock <= word_lock;
      lane_error_event <= {link_event[3], overflow_event[3], code_event[3], marker_event[3],
                           link_event[2], overflow_event[2], code_event[2], marker_event[2],
                           link_event[1], overflow_event[1], code_event[1], marker_event[1],
                           link_event[0], overflow_event[0], code_event[0], marker_event[0]};
    end
  end

endmodule

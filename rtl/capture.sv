// Snapshot capture of 1,024 samples per stream into the four banks.
module capture (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  capture_start,
  input  logic                  deskew_locked,
  input  logic                  marker,
  input  logic [1:0]            sample_count,
  input  logic [1:0][1:0][11:0] reference_sample,
  input  logic [1:0][1:0][11:0] residual_sample,
  output logic [3:0]            bank_write_request,
  output logic [3:0][8:0]       bank_write_address,
  output logic [3:0][31:0]      bank_write_data,
  output logic                  capture_first_write,
  output logic                  capture_done,
  output logic                  capture_abandoned
);

  localparam int SAMPLES = 1024;

  typedef enum logic [1:0] {
    IDLE   = 2'b00,
    ARMED  = 2'b01,
    ACTIVE = 2'b10
  } state_t;

  state_t      state;
  logic        start_pending;
  logic [10:0] push_count;
  logic [9:0]  write_index;            // sample index of the write at the queue head

  // SAMPLE QUEUE
  // Up to two sample pairs arrive in one cycle and one pair leaves per cycle,
  // so four entries cover the bursts that follow a release.
  logic [3:0][47:0] queue;             // {residual Q, residual I, reference Q, reference I}
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [2:0]       queue_level;
  logic             push_first;
  logic             push_second;
  logic [1:0]       push_total;
  logic             write_enable;
  logic             last_write;
  logic             abandon;

  assign queue_level = queue_write - queue_read;
  assign push_first = state == ACTIVE && sample_count != 2'd0 && push_count < 11'(SAMPLES);
  assign push_second = state == ACTIVE && sample_count == 2'd2 && push_count < 11'(SAMPLES - 1);
  assign push_total = 2'(push_first) + 2'(push_second);

  assign last_write = write_index == 10'(SAMPLES - 1);
  assign write_enable = state == ACTIVE && queue_level != '0 && (deskew_locked || last_write);
  assign abandon = state != IDLE && !deskew_locked && !(write_enable && last_write);

  always_ff @(posedge clock) begin
    if (push_first) begin
      queue[queue_write[1:0]] <= {residual_sample[0], reference_sample[0]};
    end
    if (push_second) begin
      queue[queue_write[1:0] + 2'd1] <= {residual_sample[1], reference_sample[1]};
    end
  end

  // CAPTURE STATE
  // The marker input lags its lockstep read by one cycle, so the start is
  // delayed by one cycle to skip a marker read together with capture_start.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      push_count <= '0;
      write_index <= '0;
      queue_write <= '0;
      queue_read <= '0;
      start_pending <= 1'b0;
      capture_done <= 1'b0;
      capture_abandoned <= 1'b0;
    end else begin
      start_pending <= capture_start && state == IDLE;
      capture_done <= write_enable && last_write;
      capture_abandoned <= abandon;
      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (abandon) begin
            state <= IDLE;
          end else if (marker) begin
            state <= ACTIVE;
            push_count <= '0;
            write_index <= '0;
            queue_write <= '0;
            queue_read <= '0;
          end
        end
        ACTIVE: begin
          if (abandon || (write_enable && last_write)) begin
            state <= IDLE;
          end
          push_count <= push_count + 11'(push_total);
          queue_write <= queue_write + 3'(push_total);
          if (write_enable) begin
            queue_read <= queue_read + 3'd1;
            write_index <= write_index + 10'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // BANK WRITES
  // Stream s of frame f goes to bank (f + 2s) mod 4 at address 256s + 64(f div 4) + n.
  logic [3:0]  frame;
  logic [5:0]  sample_in_frame;
  logic [47:0] head;
  logic [31:0] reference_word;
  logic [31:0] residual_word;

  assign frame = write_index[9:6];
  assign sample_in_frame = write_index[5:0];
  assign head = queue[queue_read[1:0]];

  assign reference_word = {{4{head[23]}}, head[23:12], {4{head[11]}}, head[11:0]};
  assign residual_word = {{4{head[47]}}, head[47:36], {4{head[35]}}, head[35:24]};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic is_reference;

    assign is_reference = frame[1:0] == 2'(b);
    assign bank_write_request[b] = write_enable && frame[0] == b[0];
    assign bank_write_address[b] = {!is_reference, frame[3:2], sample_in_frame};
    assign bank_write_data[b] = is_reference ? reference_word : residual_word;
  end

  assign capture_first_write = write_enable && write_index == '0;

endmodule

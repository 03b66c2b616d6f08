// Register file and AXI memory access on the core side of the 2:1 interface.
module regs #(
  parameter int TAPS_PER_BRANCH = 4
) (
  input  logic                clock,                 // core_clk
  input  logic                reset_n,               // core reset after its reset synchronizer
  input  logic                test_mode,

  input  logic                axi_request,
  input  logic                axi_write,
  input  logic [15:2]         axi_address,
  input  logic [31:0]         axi_write_data,
  input  logic [3:0]          axi_strobe,
  output logic                core_ready,
  output logic                core_in_reset,
  output logic                core_busy,
  output logic                core_acknowledge,
  output logic [1:0]          core_response,
  output logic [31:0]         core_read_data,
  output logic                core_interrupt,

  output logic                start_request,
  output logic                clear_taps_request,
  output logic                run,
  input  logic                busy,
  input  logic [2:0]          phase,
  input  logic                iteration_done,
  input  logic                iteration_abandoned,
  output logic [4:0]          mu_shift,
  output logic [2:0]          p_shift,
  output logic [31:0]         eps,

  input  logic [3:0]          word_lock,
  input  logic [3:0]          buffer_high,
  input  logic                deskew_locked,
  input  logic [15:0]         lane_error_event,
  input  logic                capture_first_write,
  input  logic                capture_done,
  input  logic [127:0]        tap_weight,
  input  logic                tap_load,

  output logic [3:0]          bank_request,          // requester 1 of each bank port 0, read only
  output logic [8:0]          bank_address,
  input  logic [3:0][31:0]    bank_read_data,
  output logic                matrix_request,        // matrix port 0
  output logic                matrix_write,
  output logic [3:0]          matrix_mask,
  output logic [8:0]          matrix_address,
  output logic [31:0]         matrix_write_data,
  input  logic [31:0]         matrix_read_data,
  output logic                estimates_request,     // estimates port 1
  output logic [7:0]          estimates_address,
  input  logic [31:0]         estimates_read_data
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] IDENTIFIER = 32'h4845_4245;
  localparam logic [31:0] CONFIGURATION = {8'd0, 8'd64, 8'd8, 4'd0, 4'(TAPS_PER_BRANCH)};

  localparam int MATRIX = 4;
  localparam int ESTIMATES = 5;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER_READ,
    MEMORY_REQUEST,
    MEMORY_WAIT,
    MEMORY_READ,
    DONE
  } state_t;

  state_t      state;
  logic        core_synchronized_n;
  logic        core_reset_first_n;
  logic        core_running;

  logic        register_region;
  logic        matrix_region;
  logic        estimates_region;
  logic        bank_region;
  logic [5:0]  memory_select;
  logic        accept;
  logic        register_write;
  logic [5:0]  read_index;             // register word, held from the accepted read
  logic [5:0]  read_select;            // memory, held from the accepted read
  logic [31:0] register_read_data;
  logic [31:0] memory_read_data;
  logic [5:0]  memory_request;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] lane_error;
  logic [31:0] iterations;
  logic [31:0] capture_time;
  logic [31:0] time_counter;
  logic [31:0] last_cycles;
  logic [31:0] snapshot_end_time;

  // SYNCHRONOUS RESET
  // Every register here is seen by the AXI domain or feeds one that is, so
  // the core reset is applied on a clock edge, two cycles after it asserts.
  // The AXI slave is told one cycle earlier, from the first stage: its ready
  // outputs are registered for a whole AXI cycle, and they must be low from
  // three core cycles after core_rst_n falls. The first stage has a full core
  // cycle to settle before an AXI register samples it.
  sync_2ff #(.WIDTH(1)) reset_synchronizer (
    .clock      (clock),
    .reset_n    (1'b1),
    .data_in    (reset_n),
    .data_out   (core_synchronized_n),
    .data_first (core_reset_first_n)
  );

  assign core_running = test_mode ? reset_n : core_synchronized_n;
  assign core_ready = test_mode ? reset_n : core_synchronized_n && core_reset_first_n;
  // In test mode the reset port reaches every register at once, so a core
  // reset that the AXI side sees at an edge fell after that edge's handshake.
  assign core_in_reset = !test_mode && !core_synchronized_n;

  // ADDRESS DECODE
  assign register_region = axi_address[15:8] == 8'h00;
  assign matrix_region = axi_address[15:11] == 5'b00010;
  assign estimates_region = axi_address[15:10] == 6'b001000;
  assign bank_region = axi_address[15:13] == 3'b010;

  always_comb begin
    memory_select = '0;
    memory_select[{1'b0, axi_address[12:11]}] = bank_region;
    memory_select[MATRIX] = matrix_region;
    memory_select[ESTIMATES] = estimates_region;
  end

  assign accept = state == IDLE && axi_request && core_running;
  assign register_write = accept && register_region && axi_write;

  // TRANSFER STATE
  always_ff @(posedge clock) begin
    if (!core_running) begin
      state <= IDLE;
      memory_request <= '0;
      core_response <= OKAY;
      core_read_data <= '0;
    end else begin
      memory_request <= '0;
      case (state)
        IDLE: begin
          if (accept) begin
            read_select <= memory_select;
            if (register_region) begin
              core_response <= OKAY;
              core_read_data <= '0;
              read_index <= axi_address[7:2];
              state <= axi_write ? DONE : REGISTER_READ;
            end else if (memory_select == '0) begin
              core_response <= DECERR;
              core_read_data <= '0;
              state <= DONE;
            end else if (busy || axi_write && !matrix_region) begin
              core_response <= SLVERR;
              core_read_data <= '0;
              state <= DONE;
            end else begin
              core_response <= OKAY;
              memory_request <= memory_select;
              if (axi_write) begin
                state <= DONE;
              end else begin
                state <= MEMORY_REQUEST;
              end
            end
          end
        end

        // The read multiplexer spans the whole strip, so it starts from a core register
        // rather than from the AXI address, which arrives one cycle earlier from axi_clk.
        REGISTER_READ: begin
          core_read_data <= register_read_data;
          state <= DONE;
        end

        MEMORY_REQUEST: state <= MEMORY_WAIT;

        MEMORY_WAIT: state <= MEMORY_READ;

        MEMORY_READ: begin
          core_read_data <= memory_read_data;
          state <= DONE;
        end

        DONE: begin
          if (!axi_request) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign core_busy = state != IDLE;
  assign core_acknowledge = state == DONE;

  // MEMORY PORTS
  // The address, data and mask come straight from the AXI request registers,
  // which hold still until the response has been taken.
  assign bank_request = memory_request[3:0];
  assign bank_address = axi_address[10:2];
  assign matrix_request = memory_request[MATRIX];
  assign matrix_write = axi_write;
  assign matrix_mask = axi_strobe;
  assign matrix_address = axi_address[10:2];
  assign matrix_write_data = axi_write_data;
  assign estimates_request = memory_request[ESTIMATES];
  assign estimates_address = axi_address[9:2];

  // The macros' read data come from the whole strip, so the multiplexer is selected by a core
  // register rather than by a decode of the AXI address.
  always_comb begin
    memory_read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      memory_read_data |= bank_read_data[bank] & {32{read_select[bank]}};
    end
    memory_read_data |= matrix_read_data & {32{read_select[MATRIX]}};
    memory_read_data |= estimates_read_data & {32{read_select[ESTIMATES]}};
  end

  // REGISTER READ
  always_comb begin
    register_read_data = '0;
    case (read_index)
      6'h00: register_read_data = IDENTIFIER;
      6'h01: register_read_data = CONFIGURATION;
      6'h02: register_read_data = {31'd0, run};
      6'h03: register_read_data = {16'd0, buffer_high, 3'd0, deskew_locked, word_lock, phase, busy};
      6'h04: register_read_data = {29'd0, irq_status};
      6'h05: register_read_data = {29'd0, irq_enable};
      6'h06: register_read_data = {16'd0, lane_error};
      6'h07: register_read_data = {27'd0, mu_shift};
      6'h08: register_read_data = {29'd0, p_shift};
      6'h09: register_read_data = eps;
      6'h0A: register_read_data = iterations;
      6'h0B: register_read_data = capture_time;
      6'h0C: register_read_data = time_counter;
      6'h0D: register_read_data = last_cycles;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: begin
        register_read_data = {16'd0, tap_weight[16 * read_index[2:0] +: 16]};
      end
      default: register_read_data = '0;
    endcase
  end

  // CONTROL
  always_ff @(posedge clock) begin
    if (!core_running) begin
      run <= 1'b0;
      start_request <= 1'b0;
      clear_taps_request <= 1'b0;
      irq_enable <= '0;
      mu_shift <= 5'd8;
      p_shift <= 3'd2;
      eps <= 32'h100;
    end else begin
      start_request <= 1'b0;
      clear_taps_request <= 1'b0;
      if (register_write) begin
        case (axi_address[7:2])
          6'h02: begin
            if (axi_strobe[0]) begin
              run <= axi_write_data[0];
              start_request <= axi_write_data[1];
              clear_taps_request <= axi_write_data[2];
            end
          end
          6'h05: begin
            if (axi_strobe[0]) begin
              irq_enable <= axi_write_data[2:0];
            end
          end
          6'h07: begin
            if (axi_strobe[0]) begin
              mu_shift <= axi_write_data[4:0];
            end
          end
          6'h08: begin
            if (axi_strobe[0]) begin
              p_shift <= axi_write_data[2:0];
            end
          end
          6'h09: begin
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
              if (axi_strobe[byte_index]) begin
                eps[8 * byte_index +: 8] <= axi_write_data[8 * byte_index +: 8];
              end
            end
          end
          default: ;
        endcase
      end
    end
  end

  // STATUS AND ERRORS
  // A new event wins over a write-one-to-clear of the same bit.
  logic [2:0]  irq_clear;
  logic [2:0]  irq_event;
  logic [15:0] lane_error_clear;

  always_comb begin
    irq_clear = '0;
    lane_error_clear = '0;
    if (register_write && axi_address[7:2] == 6'h04 && axi_strobe[0]) begin
      irq_clear = axi_write_data[2:0];
    end
    if (register_write && axi_address[7:2] == 6'h06) begin
      for (int byte_index = 0; byte_index < 2; byte_index++) begin
        if (axi_strobe[byte_index]) begin
          lane_error_clear[8 * byte_index +: 8] = axi_write_data[8 * byte_index +: 8];
        end
      end
    end
  end

  assign irq_event = {|lane_error_event, iteration_abandoned, iteration_done};

  always_ff @(posedge clock) begin
    if (!core_running) begin
      irq_status <= '0;
      lane_error <= '0;
      core_interrupt <= 1'b0;
    end else begin
      irq_status <= irq_status & ~irq_clear | irq_event;
      lane_error <= lane_error & ~lane_error_clear | lane_error_event;
      core_interrupt <= |(irq_status & irq_enable);
    end
  end

  // COUNTERS AND TIMESTAMPS
  // capture_done follows the last snapshot write by one cycle, which the
  // added one in LAST_CYCLES accounts for.
  always_ff @(posedge clock) begin
    if (!core_running) begin
      time_counter <= '0;
      iterations <= '0;
      capture_time <= '0;
      snapshot_end_time <= '0;
      last_cycles <= '0;
    end else begin
      time_counter <= time_counter + 32'd1;
      if (iteration_done) begin
        iterations <= iterations + 32'd1;
      end
      if (capture_first_write) begin
        capture_time <= time_counter;
      end
      if (capture_done) begin
        snapshot_end_time <= time_counter;
      end
      if (tap_load) begin
        last_cycles <= time_counter - snapshot_end_time + 32'd1;
      end
    end
  end

endmodule

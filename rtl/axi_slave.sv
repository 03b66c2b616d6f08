// AXI4-Lite slave that hands one transfer at a time to the register file.
module axi_slave (
  input  logic        clock,                 // axi_clk
  input  logic        reset_n,               // AXI reset after its reset synchronizer
  input  logic        test_mode,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  output logic        request,
  output logic        write,
  output logic [15:2] address,
  output logic [31:0] write_data,
  output logic [3:0]  strobe,
  input  logic        core_ready,            // low from the first core edge that sees a core reset
  input  logic        core_in_reset,         // the core's registers are held in reset
  input  logic        core_busy,
  input  logic        core_acknowledge,
  input  logic [1:0]  core_response,
  input  logic [31:0] core_read_data,
  input  logic        core_interrupt
);

  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    READ_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   axi_synchronized_n;
  logic   axi_running;
  logic   accept;
  logic   waiting;
  logic   handshake;
  logic   taken;
  logic   retry;
  logic   caught;
  logic   answer;
  logic   normal;

  // SYNCHRONOUS RESET
  // The registers that the core samples must never see an asynchronous reset
  // edge, so this domain also takes a reset that asserts on a clock edge.
  sync_2ff #(.WIDTH(1)) reset_synchronizer (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (reset_n),
    .data_out (axi_synchronized_n)
  );

  assign axi_running = test_mode ? reset_n : axi_synchronized_n;

  assign accept = axi_running && core_ready && !core_busy;

  // CORE RESET
  // A ready output raised at one AXI edge completes its handshake at the next,
  // so the slave tells, when it first sees the core reset, whether the reset
  // fell before or after the handshake. core_ready is low from the first core
  // edge after core_rst_n falls and core_in_reset from the second, so:
  //   - a handshake at this edge, or at the last one with the core already
  //     held, came after the fall: the transfer is kept and served once the
  //     core runs again (retry), and is answered normally;
  //   - an earlier handshake came before the fall: the transfer is caught by
  //     the reset and answered SLVERR, unless the core had already answered a
  //     handshake of the last edge, whose answer is then given.
  // The core's answer is never taken at the handshake edge itself, since a
  // reset that fell in the core cycle before it is seen one AXI edge later.
  assign waiting = state == WRITE_WAIT || state == READ_WAIT;
  assign handshake = axi_awready || axi_arready;
  assign caught = !core_ready && !retry && !handshake && !(taken && core_in_reset);
  assign answer = waiting && (core_ready ? core_acknowledge && !handshake : caught);
  assign normal = core_ready || taken && core_acknowledge;

  // REQUEST TO THE CORE
  always_ff @(posedge clock) begin
    if (!axi_running) begin
      request <= 1'b0;
    end else if (state == IDLE && accept && (axi_awvalid && axi_wvalid || axi_arvalid)) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (state == IDLE && accept) begin
      if (axi_awvalid && axi_wvalid) begin
        write <= 1'b1;
        address <= axi_awaddr[15:2];
        write_data <= axi_wdata;
        strobe <= axi_wstrb;
      end else if (axi_arvalid) begin
        write <= 1'b0;
        address <= axi_araddr[15:2];
      end
    end
  end

  // HANDSHAKE AND RESPONSE
  // The ready outputs are high for exactly one cycle, in which the master
  // still holds its valid, so the request can be raised together with them.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp <= '0;
      axi_rdata <= '0;
      taken <= 1'b0;
      retry <= 1'b0;
    end else if (!axi_running) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp <= '0;
      axi_rdata <= '0;
      taken <= 1'b0;
      retry <= 1'b0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      taken <= handshake;
      if (waiting) begin
        retry <= !core_ready && !caught;
      end
      case (state)
        IDLE: begin
          if (accept && axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= WRITE_WAIT;
          end else if (accept && axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= READ_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (answer) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= normal ? core_response : SLVERR;
            state <= WRITE_RESPONSE;
          end
        end

        READ_WAIT: begin
          if (answer) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= normal ? core_response : SLVERR;
            axi_rdata <= normal ? core_read_data : '0;
            state <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // INTERRUPT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else if (!axi_running) begin
      irq <= 1'b0;
    end else begin
      irq <= core_interrupt;
    end
  end

endmodule

// 512x32 SRAM with a shared read-write port and a read port, both read through registers.
module sram_512x32 #(
  parameter int REQUESTERS = 1
) (
  input  logic                        clock,
  input  logic [REQUESTERS-1:0]       port0_request,
  input  logic [REQUESTERS-1:0]       port0_write,
  input  logic [REQUESTERS-1:0][3:0]  port0_mask,
  input  logic [REQUESTERS-1:0][8:0]  port0_address,
  input  logic [REQUESTERS-1:0][31:0] port0_write_data,
  output logic [31:0]                 port0_read_data,
  input  logic                        port1_request,
  input  logic [8:0]                  port1_address,
  output logic [31:0]                 port1_read_data
);

  logic        select_write;
  logic [3:0]  select_mask;
  logic [8:0]  select_address;
  logic [31:0] select_write_data;
  logic [31:0] macro_read_data0;
  logic [31:0] macro_read_data1;
  logic        port0_read_pending;
  logic        port1_read_pending;

  // REQUESTER SELECT
  // Requester 0 is the default, because the macro ignores its inputs while
  // the chip select is high.
  always_comb begin
    select_write = port0_write[0];
    select_mask = port0_mask[0];
    select_address = port0_address[0];
    select_write_data = port0_write_data[0];
    for (int requester = 1; requester < REQUESTERS; requester++) begin
      if (port0_request[requester]) begin
        select_write = port0_write[requester];
        select_mask = port0_mask[requester];
        select_address = port0_address[requester];
        select_write_data = port0_write_data[requester];
      end
    end
  end

  always_ff @(posedge clock) begin
    assert ($countones(port0_request) <= 1);
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clock),
    .csb0   (~|port0_request),
    .web0   (~select_write),
    .wmask0 (select_mask),
    .addr0  (select_address),
    .din0   (select_write_data),
    .dout0  (macro_read_data0),
    .clk1   (clock),
    .csb1   (~port1_request),
    .addr1  (port1_address),
    .dout1  (macro_read_data1)
  );

  // READ REGISTERS
  // The macro drives dout only in the cycle after its read and is unknown
  // otherwise, so each read register loads in that cycle alone. Data requested
  // in cycle t is held in the register from cycle t+2 on.
  always_ff @(posedge clock) begin
    port0_read_pending <= |(port0_request & ~port0_write);
    port1_read_pending <= port1_request;
  end

  always_ff @(posedge clock) begin
    if (port0_read_pending) begin
      port0_read_data <= macro_read_data0;
    end
    if (port1_read_pending) begin
      port1_read_data <= macro_read_data1;
    end
  end

endmodule

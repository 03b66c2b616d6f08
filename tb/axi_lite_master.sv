`timescale 1ns/1ps

module axi_lite_master #(
  parameter int TIMEOUT_CYCLES = 4000
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic [15:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [15:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int DROPPED = 4;                   // the transfer was cut by axi_rst_n
  localparam int TIMED_OUT = 5;

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  // Inputs change 1 ns after a rising edge. The outputs seen then are the ones the next
  // edge samples, because the slave changes them only on axi_clk edges.
  task automatic step();
    @(posedge axi_clk);
    #1.0;
  endtask

  task automatic cancel();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // ADDRESS PHASES

  task automatic present_read(input logic [15:0] address);
    axi_araddr = address;
    axi_arvalid = 1'b1;
  endtask

  task automatic write_request(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output int status);
    bit address_open;
    bit data_open;
    bit address_taken;
    bit data_taken;
    int cycles;

    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;
    status = 0;
    cycles = 0;
    while (address_open || data_open) begin
      if (!axi_rst_n) begin
        cancel();
        status = DROPPED;
        return;
      end
      if (cycles == TIMEOUT_CYCLES) begin
        cancel();
        status = TIMED_OUT;
        return;
      end
      address_taken = address_open && axi_awready;
      data_taken = data_open && axi_wready;
      step();
      cycles++;
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_open = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_open = 1'b0;
      end
    end
  endtask

  task automatic read_request(input logic [15:0] address, output int status);
    bit taken;
    int cycles;

    axi_araddr = address;
    axi_arvalid = 1'b1;
    status = 0;
    cycles = 0;
    taken = 1'b0;
    while (!taken) begin
      if (!axi_rst_n) begin
        cancel();
        status = DROPPED;
        return;
      end
      if (cycles == TIMEOUT_CYCLES) begin
        cancel();
        status = TIMED_OUT;
        return;
      end
      taken = axi_arready;
      step();
      cycles++;
    end
    axi_arvalid = 1'b0;
  endtask

  // RESPONSE PHASES

  // Waits for bvalid with bready low, leaving the response pending in the slave.
  task automatic wait_write_response_pending(output int status);
    int cycles;
    axi_bready = 1'b0;
    status = 0;
    for (cycles = 0; !axi_bvalid; cycles++) begin
      if (!axi_rst_n) begin
        status = DROPPED;
        return;
      end
      if (cycles == TIMEOUT_CYCLES) begin
        status = TIMED_OUT;
        return;
      end
      step();
    end
  endtask

  task automatic wait_read_response_pending(output int status);
    int cycles;
    axi_rready = 1'b0;
    status = 0;
    for (cycles = 0; !axi_rvalid; cycles++) begin
      if (!axi_rst_n) begin
        status = DROPPED;
        return;
      end
      if (cycles == TIMEOUT_CYCLES) begin
        status = TIMED_OUT;
        return;
      end
      step();
    end
  endtask

  task automatic write_response(output int response);
    int cycles;
    axi_bready = 1'b1;
    for (cycles = 0; !axi_bvalid; cycles++) begin
      if (!axi_rst_n || cycles == TIMEOUT_CYCLES) begin
        response = axi_rst_n ? TIMED_OUT : DROPPED;
        axi_bready = 1'b0;
        return;
      end
      step();
    end
    response = int'(axi_bresp);
    step();
    axi_bready = 1'b0;
  endtask

  task automatic read_response(output logic [31:0] data, output int response);
    int cycles;
    axi_rready = 1'b1;
    data = '0;
    for (cycles = 0; !axi_rvalid; cycles++) begin
      if (!axi_rst_n || cycles == TIMEOUT_CYCLES) begin
        response = axi_rst_n ? TIMED_OUT : DROPPED;
        axi_rready = 1'b0;
        return;
      end
      step();
    end
    data = axi_rdata;
    response = int'(axi_rresp);
    step();
    axi_rready = 1'b0;
  endtask

  // WHOLE TRANSFERS

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output int response);
    write_request(address, data, strobe, response);
    if (response == 0)
      write_response(response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    data = '0;
    read_request(address, response);
    if (response == 0)
      read_response(data, response);
  endtask

  // Presents a write and a read in the same cycle. Both responses are taken as they come,
  // because the slave holds the second transfer until the first is answered.
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                                input logic [15:0] read_address, output int write_status,
                                output logic [31:0] read_data, output int read_status);
    bit address_open;
    bit data_open;
    bit read_open;
    bit write_answered;
    bit read_answered;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    int cycles;

    axi_awaddr = write_address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_araddr = read_address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;
    read_open = 1'b1;
    write_answered = 1'b0;
    read_answered = 1'b0;
    read_data = '0;
    write_status = TIMED_OUT;
    read_status = TIMED_OUT;
    for (cycles = 0; !(write_answered && read_answered); cycles++) begin
      if (!axi_rst_n || cycles == TIMEOUT_CYCLES) begin
        cancel();
        if (!axi_rst_n) begin
          write_status = DROPPED;
          read_status = DROPPED;
        end
        return;
      end
      address_taken = address_open && axi_awready;
      data_taken = data_open && axi_wready;
      read_taken = read_open && axi_arready;
      if (!write_answered && axi_bvalid) begin
        write_status = int'(axi_bresp);
        write_answered = 1'b1;
      end
      if (!read_answered && axi_rvalid) begin
        read_data = axi_rdata;
        read_status = int'(axi_rresp);
        read_answered = 1'b1;
      end
      step();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        address_open = 1'b0;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_open = 1'b0;
      end
      if (read_taken) begin
        axi_arvalid = 1'b0;
        read_open = 1'b0;
      end
      if (write_answered)
        axi_bready = 1'b0;
      if (read_answered)
        axi_rready = 1'b0;
    end
  endtask

endmodule

// Polyphase filter over the snapshot banks, one complex output sample every two cycles.
module polyphase #(
  parameter int TAPS_PER_BRANCH = 4
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                read,              // fetch one sample, presented to the banks next cycle
  input  logic [3:0]          frame,
  input  logic                stream,
  input  logic [5:0]          position,
  output logic [3:0]          bank_read_request,
  output logic [3:0][8:0]     bank_read_address,
  input  logic [3:0][31:0]    bank_read_data,
  output logic signed [17:0]  sample             // 2 v, real part then imaginary part
);

  import hebe_coeff_pkg::prototype;

  localparam int TAPS = TAPS_PER_BRANCH;
  localparam int READ_LATENCY = 2;              // request to data in the SRAM wrapper's read register

  logic [1:0]                          rotation;
  logic [READ_LATENCY:0]               fetch;
  logic [READ_LATENCY:0][5:0]          fetch_position;
  logic [READ_LATENCY-1:0][1:0]        fetch_rotation;
  logic [TAPS-1:0][1:0]                tap_bank;          // bank that each tap reads, at the return
  logic                                returned;
  logic [TAPS-1:0][11:0]               component;
  logic [TAPS-1:0][5:0][2:0]           component_digits;
  logic [TAPS-1:0][5:0][2:0]           data;
  logic [TAPS-1:0][15:0]               coefficient;
  logic signed [17:0]                  filtered;

  // BANK READS
  // Tap p reads frame + p, which is in bank (frame + p + 2 stream) mod 4.
  assign rotation = frame[1:0] + {stream, 1'b0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_request <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_request[bank] <= read && (int'(2'(bank - rotation)) < TAPS);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_address[bank] <= {stream, 2'((frame + 4'(2'(bank - rotation))) >> 2), position};
    end
  end

  // READ PIPELINE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch <= '0;
    end else begin
      fetch <= {fetch[READ_LATENCY-1:0], read};
    end
  end

  always_ff @(posedge clock) begin
    if (read) begin
      fetch_position[0] <= position;
      fetch_rotation[0] <= rotation;
    end
    for (int step = 1; step <= READ_LATENCY; step++) begin
      fetch_position[step] <= fetch_position[step-1];
    end
    for (int step = 1; step < READ_LATENCY; step++) begin
      fetch_rotation[step] <= fetch_rotation[step-1];
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_bank[tap] <= fetch_rotation[READ_LATENCY-1] + 2'(tap);
    end
  end

  // OPERANDS
  // Read data stays in the wrapper register for two cycles: the real part is
  // taken in the first and the imaginary part in the second. Both halves of a
  // bank word are sign-extended, so their low 12 bits carry the sample.
  assign returned = fetch[READ_LATENCY];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (returned) begin
        component[tap] = bank_read_data[tap_bank[tap]][11:0];
      end else begin
        component[tap] = bank_read_data[tap_bank[tap]][27:16];
      end
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : recode
    booth_encoder #(
      .WIDTH (12)
    ) encoder (
      .value  (component[tap]),
      .digits (component_digits[tap])
    );
  end

  always_ff @(posedge clock) begin
    data <= component_digits;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (returned) begin
        coefficient[tap] <= prototype(TAPS, 64 * tap + int'(fetch_position[READ_LATENCY]));
      end
    end
  end

  // PRODUCTS
  multiply_add #(
    .TERMS              (TAPS),
    .DIGITS             (6),
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (30),
    .SHIFT              (12),
    .ROUNDING           (2048),
    .REGISTERED_ROWS    (4)
  ) products (
    .clock        (clock),
    .multiplier   (data),
    .multiplicand (coefficient),
    .result       (filtered)
  );

  // SATURATION
  always_ff @(posedge clock) begin
    if (filtered > 18'sd32767) begin
      sample <= 18'sd65534;
    end else if (filtered < -18'sd32768) begin
      sample <= -18'sd65536;
    end else begin
      sample <= {filtered[16:0], 1'b0};
    end
  end

endmodule

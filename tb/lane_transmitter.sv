`timescale 1ns/1ps

module lane_transmitter #(
  parameter string SAMPLE_FILE = "tests/cases/samples.hex",
  parameter int    HISTORY = 4096              // words of arrival record per lane
) (
  input  logic        scan_clk,
  output logic [3:0]  lane_clk,
  output logic [19:0] lane_data [4]
);

  localparam int FRAME_WORDS = 25;
  localparam int FRAME_SAMPLES = 32;
  localparam int PERIOD_FRAMES = 32;
  localparam logic [7:0] MARKER_HIGH = 8'hB5;   // D21.5

  // SAMPLE TABLE

  logic [47:0] sample_table [1024];
  logic        table_loaded = 1'b0;

  initial begin
    for (int index = 0; index < 1024; index++)
      sample_table[index] = 48'hDEAD_BEEF_0BAD;
    $readmemh(SAMPLE_FILE, sample_table);
    table_loaded = sample_table[1023] !== 48'hDEAD_BEEF_0BAD || sample_table[0] !== 48'hDEAD_BEEF_0BAD;
  end

  // 8B/10B TABLES

  // Codes are written a first (a b c d e i, f g h j) for a running disparity of -1.
  localparam logic [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [3:0] CODE_4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };

  function automatic int ones(input logic [9:0] code, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      count += int'(code[bit_index]);
    return count;
  endfunction

  // Returns the symbol with a in bit 0, so that bit 0 goes first on the line.
  function automatic logic [9:0] line_order(input logic [5:0] code_6b, input logic [3:0] code_4b);
    logic [9:0] symbol;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      symbol[bit_index] = code_6b[5 - bit_index];
    for (int bit_index = 0; bit_index < 4; bit_index++)
      symbol[6 + bit_index] = code_4b[3 - bit_index];
    return symbol;
  endfunction

  function automatic logic [9:0] encode_data(input logic [7:0] value, inout logic positive);
    logic [4:0] low;
    logic [2:0] high;
    logic [5:0] code_6b;
    logic [3:0] code_4b;
    bit alternate;

    low = value[4:0];
    high = value[7:5];

    code_6b = CODE_6B[low];
    if (positive && (ones({4'b0, code_6b}, 6) != 3 || low == 7))
      code_6b = ~code_6b;
    if (ones({4'b0, code_6b}, 6) != 3)
      positive = !positive;

    alternate = high == 7 && ((!positive && (low == 17 || low == 18 || low == 20)) ||
                              (positive && (low == 11 || low == 13 || low == 14)));
    code_4b = alternate ? 4'b0111 : CODE_4B[high];
    if (positive && (ones({6'b0, code_4b}, 4) != 2 || high == 3))
      code_4b = ~code_4b;
    if (ones({6'b0, code_4b}, 4) != 2)
      positive = !positive;

    return line_order(code_6b, code_4b);
  endfunction

  function automatic logic [9:0] encode_comma(inout logic positive);
    logic [9:0] symbol;
    symbol = positive ? line_order(6'b110000, 4'b0101) : line_order(6'b001111, 4'b1010);
    positive = !positive;
    return symbol;
  endfunction

  // Both codes lie outside either column. The choice depends on the last three bits sent,
  // to avoid forming a comma pattern across the symbol boundary.
  function automatic logic [9:0] invalid_symbol(input logic [2:0] previous);
    if (previous == 3'b001)
      return line_order(6'b000011, 4'b1010);
    return line_order(6'b111100, 4'b1010);
  endfunction

  // Looks for a comma in every 7-bit window that starts inside bits 6 to 15 of the line
  // sequence, which hold the replaced symbol. Bit 0 is the oldest.
  function automatic bit holds_comma(input logic [35:0] sequence_bits);
    logic [6:0] window;
    for (int start = 0; start < 16; start++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++)
        window[6 - bit_index] = sequence_bits[start + bit_index];
      if (window == 7'b0011111 || window == 7'b1100000)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // WORD CONTENT

  function automatic logic [11:0] component(input int lane, input int index);
    logic [47:0] entry;
    entry = sample_table[index % 1024];
    return entry[12 * lane +: 12];
  endfunction

  function automatic logic [15:0] payload_word(input int lane, input longint word);
    longint frame;
    int position;
    int group;
    int base;
    logic [47:0] packed_samples;

    frame = word / FRAME_WORDS;
    position = int'(word % FRAME_WORDS);
    group = (position - 1) / 3;
    base = FRAME_SAMPLES * int'(frame % PERIOD_FRAMES) + 4 * group;
    packed_samples = {component(lane, base + 3), component(lane, base + 2),
                      component(lane, base + 1), component(lane, base)};
    return packed_samples[16 * ((position - 1) % 3) +: 16];
  endfunction

  // LANE STATE

  longint     period_ps = 32000;
  longint     pending_delay_ps [4] = '{default: 0};
  int         target_offset [4] = '{default: 0};
  longint     next_word [4] = '{default: 0};
  logic       positive [4] = '{default: 1'b0};
  longint     corrupt_word [4] = '{default: -1};
  longint     corrupt_last [4] = '{default: -1};
  logic [5:0] last_bits [4] = '{default: 6'b0};
  bit         follow_scan_clock = 1'b0;         // one group per scan_clk edge, for test mode

  longint     replace_word [4] = '{default: -1};
  logic [9:0] replace_symbol [4];
  bit         replace_high [4] = '{default: 1'b0};
  longint     replaced_word [4] = '{default: -1};

  logic [79:0] queue_bits [4] = '{default: '0};
  int          queue_length [4] = '{default: 0};
  longint      queue_word [4][4];
  int          queue_word_end [4][4];
  int          queue_words [4] = '{default: 0};
  longint      completed_word [4] = '{default: -1};
  longint      arrived_word [4] = '{default: -1};

  longint arrival_ps [4][HISTORY];
  longint arrival_word [4][HISTORY];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        arrival_ps[lane][slot] = -1;
        arrival_word[lane][slot] = -1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        queue_word[lane][slot] = -1;
        queue_word_end[lane][slot] = 0;
      end
    end
  end

  // CONTROL

  task automatic delay(input int lane, input longint delay_ps);
    pending_delay_ps[lane] += delay_ps;
  endtask

  task automatic set_offset(input int lane, input int offset);
    target_offset[lane] = offset;
  endtask

  task automatic set_period(input longint new_period_ps);
    period_ps = new_period_ps;
  endtask

  task automatic corrupt(input int lane, input longint word);
    corrupt_run(lane, word, 1);
  endtask

  task automatic corrupt_run(input int lane, input longint first, input int count);
    corrupt_last[lane] = first + count - 1;
    corrupt_word[lane] = first;
  endtask

  // Puts a given symbol in the low or high half of the first payload word from `word` on
  // where it forms no comma with the bits around it.
  task automatic replace(input int lane, input longint word, input logic [9:0] symbol, input bit high);
    replace_symbol[lane] = symbol;
    replace_high[lane] = high;
    replaced_word[lane] = -1;
    replace_word[lane] = word;
  endtask

  function automatic longint arrival(input int lane, input longint word);
    int slot;
    if (word < 0)
      return -1;
    slot = int'(word % HISTORY);
    return arrival_word[lane][slot] == word ? arrival_ps[lane][slot] : -1;
  endfunction

  function automatic longint last_arrived(input int lane);
    return arrived_word[lane];
  endfunction

  // BIT QUEUE

  task automatic append_bits(input int lane, input logic [19:0] bits, input int count);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      queue_bits[lane][queue_length[lane]] = bits[bit_index];
      queue_length[lane]++;
      last_bits[lane] = {last_bits[lane][4:0], bits[bit_index]};
    end
  endtask

  task automatic append_word(input int lane);
    longint word;
    logic [9:0] low_symbol;
    logic [9:0] high_symbol;
    logic [15:0] value;
    bit marker;

    word = next_word[lane];
    marker = word % FRAME_WORDS == 0;
    if (marker) begin
      low_symbol = encode_comma(positive[lane]);
      high_symbol = encode_data(MARKER_HIGH, positive[lane]);
    end else begin
      value = payload_word(lane, word);
      low_symbol = encode_data(value[7:0], positive[lane]);
      high_symbol = encode_data(value[15:8], positive[lane]);
    end

    if (replace_word[lane] >= 0 && word >= replace_word[lane] && !marker) begin
      logic [9:0] next_symbol;
      logic [15:0] next_value;
      logic next_positive;
      logic [35:0] around;
      next_positive = positive[lane];
      next_value = payload_word(lane, word + 1);
      if ((word + 1) % FRAME_WORDS == 0)
        next_symbol = encode_comma(next_positive);
      else
        next_symbol = encode_data(next_value[7:0], next_positive);
      if (replace_high[lane])
        around = {next_symbol[9:0], replace_symbol[lane], low_symbol[9:4]};
      else
        around = {high_symbol[9:0], replace_symbol[lane], last_bits[lane][0], last_bits[lane][1],
                  last_bits[lane][2], last_bits[lane][3], last_bits[lane][4], last_bits[lane][5]};
      if (!holds_comma(around)) begin
        if (replace_high[lane])
          high_symbol = replace_symbol[lane];
        else
          low_symbol = replace_symbol[lane];
        replaced_word[lane] = word;
        replace_word[lane] = -1;
      end
    end

    if (corrupt_word[lane] >= 0 && word >= corrupt_word[lane] && word <= corrupt_last[lane]) begin
      if (marker) begin
        high_symbol = invalid_symbol({low_symbol[7], low_symbol[8], low_symbol[9]});
      end else begin
        low_symbol = invalid_symbol(last_bits[lane][2:0]);
      end
      if (word == corrupt_last[lane])
        corrupt_word[lane] = -1;
    end

    queue_word[lane][queue_words[lane]] = word;
    queue_word_end[lane][queue_words[lane]] = queue_length[lane] + 19;
    queue_words[lane]++;
    append_bits(lane, {high_symbol, low_symbol}, 20);
    next_word[lane]++;
  endtask

  // Fills the queue to the target offset with a 1010 pattern, which holds no comma.
  task automatic fill_to_offset(input int lane);
    int count;
    if (queue_length[lane] == target_offset[lane])
      return;
    if (queue_length[lane] < target_offset[lane])
      count = target_offset[lane] - queue_length[lane];
    else
      count = 20 - queue_length[lane] + target_offset[lane];
    append_bits(lane, 20'hAAAAA, count);
  endtask

  task automatic next_group(input int lane, output logic [19:0] group);
    if (queue_length[lane] < 20) begin
      fill_to_offset(lane);
      if (queue_length[lane] < 20)
        append_word(lane);
    end

    group = queue_bits[lane][19:0];
    queue_bits[lane] = queue_bits[lane] >> 20;
    queue_length[lane] -= 20;

    completed_word[lane] = -1;
    for (int slot = 0; slot < queue_words[lane]; slot++)
      queue_word_end[lane][slot] -= 20;
    while (queue_words[lane] > 0 && queue_word_end[lane][0] < 0) begin
      completed_word[lane] = queue_word[lane][0];
      for (int slot = 0; slot < 3; slot++) begin
        queue_word[lane][slot] = queue_word[lane][slot + 1];
        queue_word_end[lane][slot] = queue_word_end[lane][slot + 1];
      end
      queue_words[lane]--;
    end
  endtask

  // LANE CLOCKS

  // A word arrives at the edge that samples the group holding its last bit, one edge after
  // the group is driven. Data changes a few ns after the edge, inside the PHY's output window.
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      logic [19:0] group;
      longint sent_word;
      longint now_ps;
      realtime now;
      longint high_ps;
      longint stall_ps;

      lane_clk[lane] = 1'b0;
      lane_data[lane] = '0;
      sent_word = -1;
      wait (table_loaded);
      #(1.0 + lane);

      forever begin
        if (follow_scan_clock)
          @(posedge scan_clk);
        lane_clk[lane] = 1'b1;
        now = $realtime;
        now_ps = longint'(now * 1000.0);
        if (sent_word >= 0) begin
          arrival_ps[lane][sent_word % HISTORY] = now_ps;
          arrival_word[lane][sent_word % HISTORY] = sent_word;
          arrived_word[lane] = sent_word;
        end

        next_group(lane, group);
        sent_word = completed_word[lane];

        high_ps = period_ps / 2;
        #(2.0 + 0.5 * lane);
        lane_data[lane] = group;
        #((high_ps - 2000 - 500 * lane) / 1000.0);
        lane_clk[lane] = 1'b0;
        if (!follow_scan_clock) begin
          stall_ps = pending_delay_ps[lane];
          pending_delay_ps[lane] -= stall_ps;
          #((period_ps - high_ps + stall_ps) / 1000.0);
        end
      end
    end
  end

endmodule

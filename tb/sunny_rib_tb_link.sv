`timescale 1ns/1ps

module sunny_rib_tb_link (
  input  bit          core_clk,
  input  bit          core_held,
  input  bit          core_checked,
  input  bit          reset_seen,
  input  int unsigned cycle,
  input  bit          rx_clk,
  input  longint      rx_period_fs,
  output bit [127:0]  rx_data,
  output bit          rx_valid,
  output bit          rx_marker,
  input  logic [71:0] fft_data
);

  localparam int LINE_CAP = 1 << 18;
  localparam int WORD_CAP = 1 << 19;

  // CASE DATA
  bit [131:0]  line [LINE_CAP];      // {sentinel, 1'b0, valid, marker, data}
  bit [99:0]   expected [WORD_CAP];  // {sentinel, rxline, epoch, word}
  int          line_count;
  int          word_count;
  int          partition;
  realtime     start_ns;
  bit          running;

  // LINK AND OUTPUT STATE
  realtime     line_time [LINE_CAP];
  int unsigned line_period [LINE_CAP];
  int          arrival [WORD_CAP];
  int          next_line;
  int          next_word;
  realtime     launch_ns;
  int          matched;
  int unsigned first_cycle;
  int unsigned last_cycle;
  real         delay_min;
  real         delay_max;

  task automatic load(input string dir, input int index, input int lines, input int words,
                      input realtime origin, output bit ok);
    string rx_path;
    string fft_path;
    partition = index;
    start_ns = origin;
    next_line = 0;
    next_word = 0;
    matched = 0;
    line_count = lines;
    word_count = words;
    rx_path = $sformatf("%s/rx%0d.hex", dir, index);
    fft_path = $sformatf("%s/fft%0d.hex", dir, index);
    ok = 1'b1;

    if (lines > LINE_CAP || words > WORD_CAP) begin
      sunny_rib_tb.fail($sformatf("rx%0d or fft%0d longer than the bench holds", index, index));
      ok = 1'b0;
      return;
    end
    if (!sunny_rib_tb.file_exists(rx_path) || !sunny_rib_tb.file_exists(fft_path)) begin
      ok = 1'b0;
      return;
    end

    // rx lines
    if (lines > 0) begin
      line[lines - 1][131] = 1'b1;
      if (lines < LINE_CAP)
        line[lines][131] = 1'b1;
      $readmemh(rx_path, line, 0, lines - 1);
      if (line[lines - 1][131] || (lines < LINE_CAP && !line[lines][131])) begin
        sunny_rib_tb.fail($sformatf("%s does not hold %0d lines", rx_path, lines));
        ok = 1'b0;
      end
    end

    // FFT words
    if (words > 0) begin
      expected[words - 1][99] = 1'b1;
      if (words < WORD_CAP)
        expected[words][99] = 1'b1;
      $readmemh(fft_path, expected, 0, words - 1);
      if (expected[words - 1][99] || (words < WORD_CAP && !expected[words][99])) begin
        sunny_rib_tb.fail($sformatf("%s does not hold %0d lines", fft_path, words));
        ok = 1'b0;
      end
    end
    for (int i = 0; i < words; i++)
      arrival[i] = -1;

    delay_min = 1.0e9;
    delay_max = 0.0;
    running = ok;
  endtask

  function automatic bit finished();
    return next_word >= word_count;
  endfunction

  function automatic int arrival_cycle(input int index);
    return (index >= 0 && index < word_count) ? arrival[index] : -1;
  endfunction

  function automatic real samples_per_cycle();
    return (matched == 0) ? 0.0 : 2.0 * real'(matched) / real'(last_cycle - first_cycle + 1);
  endfunction

  // RECEIVE LINK
  always @(posedge rx_clk) begin
    if (running && $realtime > start_ns) begin
      if (next_line < line_count) begin
        rx_valid <= line[next_line][129];
        rx_marker <= line[next_line][128];
        rx_data <= line[next_line][127:0];
        line_time[next_line] = $realtime;
        line_period[next_line] = 32'(rx_period_fs);
        next_line++;
      end else begin
        rx_valid <= 1'b0;
        rx_marker <= 1'b0;
        rx_data <= '0;
      end
    end
  end

  // FFT WORDS
  task automatic take(input bit [71:0] word);
    bit [99:0] want;
    int        source;
    int        later;
    real       delay;
    want = expected[next_word];

    // a reset may cut the words of an epoch anywhere, so a mismatch moves on to the next epoch
    if (want[71:0] != word && reset_seen) begin
      later = next_word;
      while (later < word_count && expected[later][75:72] == want[75:72])
        later++;
      if (later < word_count) begin
        next_word = later;
        want = expected[next_word];
      end
    end

    if (want[71:0] != word) begin
      sunny_rib_tb.fail($sformatf("fft%0d word %0d: expected %018h got %018h",
                                  partition, next_word, want[71:0], word));
    end else begin
      source = int'(want[95:76]);
      if (source >= next_line) begin
        sunny_rib_tb.fail($sformatf("fft%0d word %0d names rx line %0d, not yet sent",
                                    partition, next_word, source));
      end else begin
        delay = (launch_ns - line_time[source]) * 1.0e6 / (4.0 * real'(line_period[source]));
        if (delay < delay_min)
          delay_min = delay;
        if (delay > delay_max)
          delay_max = delay;
      end
      arrival[next_word] = int'(cycle);
      if (matched == 0)
        first_cycle = cycle;
      last_cycle = cycle;
      matched++;
    end
    next_word++;
  endtask

  always @(posedge core_clk) begin
    if (core_checked) begin
      if (!fft_data[71]) begin
        if (fft_data != '0)
          sunny_rib_tb.fail($sformatf("fft%0d word %018h has bits set with valid low",
                                      partition, fft_data));
      end else begin
        if (core_held)
          sunny_rib_tb.fail($sformatf("fft%0d valid during core reset at %0.3f ns", partition, $realtime));
        if (next_word < word_count)
          take(fft_data);
      end
    end

    // the word seen at the next edge was launched by this one
    launch_ns = $realtime;
  end

endmodule

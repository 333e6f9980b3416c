// Expander test at three source windows against the reference model's words
`timescale 1ns/1ps
module expander_tb;

  localparam int WINDOWS      = 3;
  localparam int CASES        = 4;
  localparam int PHASES       = 4;
  localparam int MAX_INPUT    = 4096;
  localparam int MAX_OUTPUT   = 4096;
  localparam int DRAIN_CYCLES = 400;

  // CLOCK AND RESET
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst_n = 1'b0;

  // LINE SIDE
  logic         rate_sel = 1'b0;
  logic [19:0]  committed_map = '1;
  logic         map_apply = 1'b0;
  logic [127:0] line_data = '0;
  logic         line_valid = 1'b0;
  logic         line_start = 1'b0;
  logic [3:0]   line_offset = '0;
  logic [7:0]   line_mfas = '0;
  logic         line_in_frame = 1'b0;
  logic         line_mf_lock = 1'b0;

  // BUFFER WRITE SIDE, ONE ROW PER WINDOW
  logic [127:0] wr_data [WINDOWS];
  logic         wr_valid [WINDOWS];
  logic         wr_fs [WINDOWS];
  logic         wr_mfs [WINDOWS];
  logic         wr_lock [WINDOWS];
  logic [7:0]   wr_mfas [WINDOWS];
  logic         fifo_overflow [WINDOWS];
  logic         window_overflow [WINDOWS];

  frm_expander #(.SRC_WINDOW(32)) u_window32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rate_sel        (rate_sel),
    .committed_map   (committed_map),
    .map_apply       (map_apply),
    .line_data       (line_data),
    .line_valid      (line_valid),
    .line_start      (line_start),
    .line_offset     (line_offset),
    .line_mfas       (line_mfas),
    .line_in_frame   (line_in_frame),
    .line_mf_lock    (line_mf_lock),
    .wr_data         (wr_data[0]),
    .wr_valid        (wr_valid[0]),
    .wr_fs           (wr_fs[0]),
    .wr_mfs          (wr_mfs[0]),
    .wr_lock         (wr_lock[0]),
    .wr_mfas         (wr_mfas[0]),
    .fifo_overflow   (fifo_overflow[0]),
    .window_overflow (window_overflow[0])
  );

  frm_expander #(.SRC_WINDOW(48)) u_window48 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rate_sel        (rate_sel),
    .committed_map   (committed_map),
    .map_apply       (map_apply),
    .line_data       (line_data),
    .line_valid      (line_valid),
    .line_start      (line_start),
    .line_offset     (line_offset),
    .line_mfas       (line_mfas),
    .line_in_frame   (line_in_frame),
    .line_mf_lock    (line_mf_lock),
    .wr_data         (wr_data[1]),
    .wr_valid        (wr_valid[1]),
    .wr_fs           (wr_fs[1]),
    .wr_mfs          (wr_mfs[1]),
    .wr_lock         (wr_lock[1]),
    .wr_mfas         (wr_mfas[1]),
    .fifo_overflow   (fifo_overflow[1]),
    .window_overflow (window_overflow[1])
  );

  frm_expander #(.SRC_WINDOW(64)) u_window64 (
    .clk             (clk),
    .rst_n           (rst_n),
    .rate_sel        (rate_sel),
    .committed_map   (committed_map),
    .map_apply       (map_apply),
    .line_data       (line_data),
    .line_valid      (line_valid),
    .line_start      (line_start),
    .line_offset     (line_offset),
    .line_mfas       (line_mfas),
    .line_in_frame   (line_in_frame),
    .line_mf_lock    (line_mf_lock),
    .wr_data         (wr_data[2]),
    .wr_valid        (wr_valid[2]),
    .wr_fs           (wr_fs[2]),
    .wr_mfs          (wr_mfs[2]),
    .wr_lock         (wr_lock[2]),
    .wr_mfas         (wr_mfas[2]),
    .fifo_overflow   (fifo_overflow[2]),
    .window_overflow (window_overflow[2])
  );

  // CASE DATA
  logic [143:0] stimulus [MAX_INPUT + 1];
  logic [139:0] expected [MAX_OUTPUT];
  string        case_names [CASES] = '{"expander600_o15", "expander600_o6", "expander800_o9", "expander600_apply"};
  string        case_dir = "tests/cases";

  int input_words;
  int output_words;
  int required_words;
  int errors = 0;
  int checked = 0;
  int runs = 0;
  int corrupt_word = -1;

  // SCOREBOARD
  int     received [WINDOWS];
  longint first_cycle [WINDOWS];
  longint last_cycle [WINDOWS];
  longint cycle = 0;
  bit     checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_check
    always @(posedge clk) begin
      if (checking && rst_n) begin
        if (fifo_overflow[w] || window_overflow[w]) begin
          $display("ERROR window %0d: overflow pulse (fifo %0b window %0b) at cycle %0d", 32 + 16 * w,
                   fifo_overflow[w], window_overflow[w], cycle);
          errors++;
        end
        if (wr_valid[w]) begin
          check_word(w, received[w], {wr_mfas[w], 1'b0, wr_lock[w], wr_mfs[w], wr_fs[w], wr_data[w]});
          if (received[w] == 0) begin
            first_cycle[w] = cycle;
          end
          if (received[w] == required_words - 1) begin
            last_cycle[w] = cycle;
          end
          received[w]++;
        end
      end
    end
  end

  task automatic check_word(input int w, input int index, input logic [139:0] seen);
    logic [139:0] want;
    if (index >= output_words) begin
      if (index == output_words) begin
        $display("ERROR window %0d: word %0d beyond the %0d expected", 32 + 16 * w, index, output_words);
        errors++;
      end
      return;
    end
    want = expected[index];
    if (index == corrupt_word) begin
      want[7:0] = ~want[7:0];
    end
    checked++;
    if (seen !== want) begin
      if (errors < 20) begin
        $display("ERROR window %0d word %0d (frame %0d word %0d): seen %h expected %h", 32 + 16 * w, index,
                 index / 956, index % 956, seen, want);
      end
      errors++;
    end
  endtask

  // STIMULUS
  task automatic run_case(input string name, input int phase);
    logic [143:0] settings;
    logic [19:0]  new_map;
    int           next;
    int           idle;
    longint       span [WINDOWS];

    $readmemh({case_dir, "/", name, "_in.hex"}, stimulus);
    $readmemh({case_dir, "/", name, "_out.hex"}, expected);
    settings = stimulus[0];
    committed_map = settings[19:0];
    rate_sel = settings[20];
    input_words = int'(settings[47:32]);
    output_words = int'(settings[79:64]);
    required_words = int'(settings[95:80]) * 956;
    new_map = settings[115:96];
    if (input_words == 0 || input_words > MAX_INPUT || output_words == 0 || output_words > MAX_OUTPUT) begin
      $display("ERROR %s: settings word %h unusable", name, settings);
      errors++;
      return;
    end

    rst_n = 1'b0;
    line_valid = 1'b0;
    line_start = 1'b0;
    line_in_frame = 1'b0;
    line_mf_lock = 1'b0;
    repeat (8) @(posedge clk);
    for (int w = 0; w < WINDOWS; w++) begin
      received[w] = 0;
      first_cycle[w] = -1;
      last_cycle[w] = -1;
    end
    checking = 1'b1;
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // The line gives 3 valid words in every 4 cycles, idle at cycle (3 - phase) mod 4.
    next = 1;
    idle = 0;
    while (next <= input_words) begin
      if (((idle + phase) % 4) != 3) begin
        {line_offset, line_mfas, line_mf_lock, line_in_frame, line_start, line_data} <= {stimulus[next][143:132], stimulus[next][130:0]};
        line_valid <= 1'b1;
        if (stimulus[next][131]) begin
          committed_map <= new_map;
          map_apply <= 1'b1;
        end else begin
          map_apply <= 1'b0;
        end
        next++;
      end else begin
        line_valid <= 1'b0;
        line_start <= 1'b0;
        line_data <= '0;
        map_apply <= 1'b0;
      end
      idle++;
      @(posedge clk);
    end
    line_valid <= 1'b0;
    line_start <= 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    checking = 1'b0;

    for (int w = 0; w < WINDOWS; w++) begin
      span[w] = last_cycle[w] - first_cycle[w];
      if (received[w] < required_words || last_cycle[w] < 0) begin
        $display("ERROR %s phase %0d window %0d: %0d words written, %0d required", name, phase, 32 + 16 * w,
                 received[w], required_words);
        errors++;
      end
    end
    $display("%s phase %0d: words %0d/%0d/%0d, span of %0d words %0d/%0d/%0d cycles (windows 32/48/64)", name,
             phase, received[0], received[1], received[2], required_words, span[0], span[1], span[2]);
    if (span[0] != span[1] || span[0] != span[2]) begin
      $display("ERROR %s phase %0d: throughput differs between windows", name, phase);
      errors++;
    end
    runs++;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("corrupt_word=%d", corrupt_word));
    for (int c = 0; c < CASES; c++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_case(case_names[c], phase);
      end
    end
    $display("expander_tb: %0d runs, %0d words checked, %0d errors", runs, checked, errors);
    if (errors != 0 || runs != CASES * PHASES) begin
      $display("EXPANDER FAIL");
      $fatal(1, "expander_tb failed");
    end
    $display("EXPANDER PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $display("EXPANDER FAIL: watchdog");
    $fatal(1, "expander_tb watchdog");
  end

endmodule

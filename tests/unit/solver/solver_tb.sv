// Solver replay of reference-model vectors
module solver_tb;

  parameter int MIN_CASES = 2000;
  parameter int DELAY_BUDGET = 60;
  parameter int DONE_BUDGET = 130;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               solve_start = 1'b0;
  logic               first_solve;
  logic signed [47:0] sums [0:8];
  logic [11:0]        used_count;
  logic signed [31:0] delay_used;
  logic signed [17:0] gain_used_i;
  logic signed [17:0] gain_used_q;
  logic [17:0]        gain_threshold;
  logic [11:0]        used_floor;
  logic [31:0]        pivot_floor;
  logic               delay_valid;
  logic signed [31:0] delay_new;
  logic               phase_settled;
  logic               solve_done;
  logic signed [17:0] gain_new_i;
  logic signed [17:0] gain_new_q;
  logic               converged;
  logic               solve_error;
  logic [1:0]         error_code;

  solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .solve_start(solve_start),
    .first_solve(first_solve),
    .sum_rr(sums[0]),
    .sum_pp(sums[1]),
    .sum_rp_re(sums[2]),
    .sum_rp_im(sums[3]),
    .sum_ry_re(sums[4]),
    .sum_ry_im(sums[5]),
    .sum_py_re(sums[6]),
    .sum_py_im(sums[7]),
    .sum_yy(sums[8]),
    .used_count(used_count),
    .delay_used(delay_used),
    .gain_used_i(gain_used_i),
    .gain_used_q(gain_used_q),
    .gain_threshold(gain_threshold),
    .used_floor(used_floor),
    .pivot_floor(pivot_floor),
    .delay_valid(delay_valid),
    .delay_new(delay_new),
    .phase_settled(phase_settled),
    .solve_done(solve_done),
    .gain_new_i(gain_new_i),
    .gain_new_q(gain_new_q),
    .converged(converged),
    .solve_error(solve_error),
    .error_code(error_code)
  );

  always #1 clk = ~clk;

  // Vector fields in file order
  localparam int FIELDS = 25;

  logic [63:0] field [0:FIELDS-1];
  int          cases = 0;
  int          errors = 0;
  int          accepted = 0;
  int          refused = 0;
  int          worst_delay = 0;
  int          worst_done = 0;

  function automatic int tokens(input string text);
    int  total;
    logic in_token;
    total = 0;
    in_token = 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == " " || text[index] == "\t" || text[index] == "\n" || text[index] == "\r") begin
        in_token = 1'b0;
      end else if (!in_token) begin
        in_token = 1'b1;
        total++;
      end
    end
    return total;
  endfunction

  task automatic scramble_inputs();
    for (int index = 0; index < 9; index++) begin
      sums[index] = 48'({$urandom, $urandom});
    end
    used_count = 12'($urandom);
    delay_used = 32'($urandom);
    gain_used_i = 18'($urandom);
    gain_used_q = 18'($urandom);
    gain_threshold = 18'($urandom);
    used_floor = 12'($urandom);
    pivot_floor = $urandom;
    first_solve = 1'($urandom);
  endtask

  task automatic report(input string what, input longint got, input longint want);
    if (errors < 20) begin
      $display("ERROR case %0d: %s is %0d, expected %0d", cases, what, got, want);
    end
    errors++;
  endtask

  task automatic run_case();
    int cycles;
    int delay_pulses;
    int delay_cycle;
    logic signed [31:0] delay_at_valid;
    logic               settled_at_valid;

    for (int index = 0; index < 9; index++) begin
      sums[index] = 48'(field[index]);
    end
    used_count = 12'(field[9]);
    delay_used = 32'(field[10]);
    gain_used_i = 18'(field[11]);
    gain_used_q = 18'(field[12]);
    gain_threshold = 18'(field[13]);
    used_floor = 12'(field[14]);
    pivot_floor = 32'(field[15]);
    first_solve = field[16][0];
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    scramble_inputs();

    // Results arrive while a new start is ignored now and then
    cycles = 1;
    delay_pulses = 0;
    delay_cycle = 0;
    delay_at_valid = '0;
    settled_at_valid = 1'b0;
    while (!solve_done && cycles < 2 * DONE_BUDGET) begin
      solve_start = ($urandom_range(15) == 0);
      @(negedge clk);
      solve_start = 1'b0;
      cycles++;
      if (delay_valid) begin
        delay_pulses++;
        delay_cycle = cycles;
        delay_at_valid = delay_new;
        settled_at_valid = phase_settled;
      end
    end

    if (!solve_done) begin
      report("solve_done after cycles", cycles, DONE_BUDGET);
      return;
    end
    if (cycles > DONE_BUDGET) report("solve_done latency", cycles, DONE_BUDGET);
    if (cycles > worst_done) worst_done = cycles;

    if (delay_pulses != int'(field[17])) report("delay_valid pulses", delay_pulses, field[17]);
    if (delay_pulses == 1) begin
      if (delay_cycle > DELAY_BUDGET) report("delay_valid latency", delay_cycle, DELAY_BUDGET);
      if (delay_cycle >= cycles) report("delay_valid before solve_done at cycle", delay_cycle, cycles);
      if (delay_cycle > worst_delay) worst_delay = delay_cycle;
      if (delay_at_valid !== 32'(field[18])) report("delay_new at delay_valid", delay_at_valid, $signed(32'(field[18])));
      if (settled_at_valid !== field[24][0]) report("phase_settled at delay_valid", settled_at_valid, field[24]);
    end

    if (delay_new !== 32'(field[18])) report("delay_new", delay_new, $signed(32'(field[18])));
    if (gain_new_i !== 18'(field[19])) report("gain_new_i", gain_new_i, $signed(18'(field[19])));
    if (gain_new_q !== 18'(field[20])) report("gain_new_q", gain_new_q, $signed(18'(field[20])));
    if (converged !== field[21][0]) report("converged", converged, field[21]);
    if (solve_error !== field[22][0]) report("solve_error", solve_error, field[22]);
    if (error_code !== 2'(field[23])) report("error_code", error_code, field[23]);

    if (field[22][0]) begin
      refused++;
    end else begin
      accepted++;
    end

    // Outputs hold after the pulse
    @(negedge clk);
    if (solve_done || delay_valid) report("pulse longer than one cycle", 1, 0);
    if (delay_new !== 32'(field[18])) report("delay_new hold", delay_new, $signed(32'(field[18])));
    repeat ($urandom_range(3)) @(negedge clk);
  endtask

  initial begin
    string path;
    string line;
    int    descriptor;
    int    count;

    scramble_inputs();
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors= file given");
      $fatal(1);
    end
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    if ($fgets(line, descriptor) == 0 || line.len() == 0 || line[0] != "#") begin
      $display("FAIL %s has no header line", path);
      $fatal(1);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fgets(line, descriptor) != 0) begin
      if (line == "\n" || line.len() == 0) begin
        $display("FAIL blank line after case %0d", cases);
        $fatal(1);
      end
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                      field[8], field[9], field[10], field[11], field[12], field[13], field[14],
                      field[15], field[16], field[17], field[18], field[19], field[20], field[21],
                      field[22], field[23], field[24]);
      if (count != FIELDS || tokens(line) != FIELDS) begin
        $display("FAIL line %0d of %s has %0d fields, not %0d", cases + 2, path, tokens(line), FIELDS);
        $fatal(1);
      end
      cases++;
      run_case();
    end
    $fclose(descriptor);

    if (errors != 0 || cases < MIN_CASES) begin
      $display("FAIL solver: %0d errors in %0d cases (at least %0d needed)", errors, cases, MIN_CASES);
      $fatal(1);
    end
    $display("PASS solver: %0d cases, %0d accepted, %0d refused, delay_valid at most %0d cycles, solve_done at most %0d cycles",
             cases, accepted, refused, worst_delay, worst_done);
    $finish;
  end

endmodule

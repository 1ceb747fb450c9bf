// Datapath unit testbench
module datapath_tb;

    parameter int TAPS = 6;

    localparam int WORDS = 2048;
    localparam int SAMPLES = 2048;
    localparam longint PASS_LIMIT = 4120;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = !clk;

    // device under test
    logic         tx_wr_en = 1'b0;
    logic [10:0]  tx_wr_word = '0;
    logic [127:0] tx_wr_data = '0;
    logic         obs_wr_en = 1'b0;
    logic [10:0]  obs_wr_index = '0;
    logic [31:0]  obs_wr_data = '0;
    logic         tap_wr_en = 1'b0;
    logic [5:0]   tap_wr_phase = '0;
    logic [255:0] tap_wr_data = '0;
    logic         pass_start = 1'b0;
    logic         pass_output = 1'b0;
    logic [19:0]  pass_phase = '0;
    logic         pass_first_read;
    logic         fit_done;
    logic         output_done;
    logic [47:0]  sums [9];
    logic [11:0]  used_count;
    logic [17:0]  out_gain_i = '0;
    logic [17:0]  out_gain_q = '0;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic         m_axis_tready = 1'b0;

    datapath #(
        .TAPS (TAPS)
    ) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .tx_wr_en        (tx_wr_en),
        .tx_wr_word      (tx_wr_word),
        .tx_wr_data      (tx_wr_data),
        .obs_wr_en       (obs_wr_en),
        .obs_wr_index    (obs_wr_index),
        .obs_wr_data     (obs_wr_data),
        .tap_wr_en       (tap_wr_en),
        .tap_wr_phase    (tap_wr_phase),
        .tap_wr_data     (tap_wr_data),
        .pass_start      (pass_start),
        .pass_output     (pass_output),
        .pass_phase      (pass_phase),
        .pass_first_read (pass_first_read),
        .fit_done        (fit_done),
        .output_done     (output_done),
        .sum_rr          (sums[0]),
        .sum_pp          (sums[1]),
        .sum_rp_re       (sums[2]),
        .sum_rp_im       (sums[3]),
        .sum_ry_re       (sums[4]),
        .sum_ry_im       (sums[5]),
        .sum_py_re       (sums[6]),
        .sum_py_im       (sums[7]),
        .sum_yy          (sums[8]),
        .used_count      (used_count),
        .out_gain_i      (out_gain_i),
        .out_gain_q      (out_gain_q),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tready   (m_axis_tready)
    );

    // vector files, and an optional limit on the passes of each kind
    string folder;
    int    pass_limit = 1000;
    int    errors = 0;

    function automatic int open_vectors(input string name);
        int file;
        file = $fopen({folder, "/", name}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/%s", folder, name);
        end
        return file;
    endfunction

    function automatic logic [255:0] next_value(input int file, input string name);
        logic [255:0] value;
        if ($fscanf(file, "%h\n", value) != 1) begin
            $fatal(1, "%s ends early or has an unreadable line", name);
        end
        return value;
    endfunction

    // monitors
    longint cycle = 0;
    int     first_reads = 0;
    longint first_read_cycle = 0;
    longint done_cycle = 0;
    int     fit_dones = 0;
    int     output_dones = 0;
    int     stray_beats = 0;
    logic   collecting = 1'b0;

    int unknown_controls = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && (^{m_axis_tvalid, m_axis_tlast, pass_first_read, fit_done, output_done}) === 1'bx) begin
            if (unknown_controls < 5) begin
                $display("ERROR cycle %0d: tvalid %b tlast %b first read %b fit done %b output done %b", cycle,
                         m_axis_tvalid, m_axis_tlast, pass_first_read, fit_done, output_done);
            end
            unknown_controls <= unknown_controls + 1;
        end
        if (pass_first_read) begin
            first_reads <= first_reads + 1;
            first_read_cycle <= cycle;
        end
        if (fit_done) begin
            fit_dones <= fit_dones + 1;
            done_cycle <= cycle;
        end
        if (output_done) begin
            output_dones <= output_dones + 1;
            done_cycle <= cycle;
        end
        if (m_axis_tvalid && !collecting) begin
            stray_beats <= stray_beats + 1;
        end
    end

    // stream checker
    logic [63:0] expected_beats [SAMPLES];
    int          expected_count = SAMPLES;
    int          beat_count = 0;
    longint      beat_cycle [SAMPLES];
    logic        stalled = 1'b0;
    logic [63:0] stalled_data;
    logic        stalled_last;

    always @(posedge clk) begin
        if (collecting) begin
            if (stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)) begin
                $display("ERROR beat %0d changed while stalled", beat_count);
                errors++;
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (beat_count >= expected_count) begin
                    $display("ERROR extra beat %h", m_axis_tdata);
                    errors++;
                end else begin
                    if (m_axis_tdata !== expected_beats[beat_count]) begin
                        $display("ERROR beat %0d got %h expected %h", beat_count, m_axis_tdata, expected_beats[beat_count]);
                        errors++;
                    end
                    if (m_axis_tlast !== (beat_count == expected_count - 1)) begin
                        $display("ERROR beat %0d tlast %b", beat_count, m_axis_tlast);
                        errors++;
                    end
                    beat_cycle[beat_count] = cycle;
                end
                beat_count++;
            end
            stalled = m_axis_tvalid && !m_axis_tready;
            stalled_data = m_axis_tdata;
            stalled_last = m_axis_tlast;
        end
    end

    // tready patterns: 0 always high, 1 random, 2 random with one long stall
    int ready_mode = 0;
    int stall_left = 0;

    always @(negedge clk) begin
        if (ready_mode == 2 && beat_count == 700 && stall_left == 0 && m_axis_tready) begin
            stall_left <= 1500;
        end else if (stall_left > 0) begin
            stall_left <= stall_left - 1;
        end
        case (ready_mode)
            0: m_axis_tready <= 1'b1;
            1: m_axis_tready <= ($urandom_range(99) < 45);
            default: m_axis_tready <= stall_left == 0 && ($urandom_range(99) < 80);
        endcase
    end

    // The kit models of the two buffer macros OR each write into the old
    // word, and four-state simulators start them unknown, so we clear them
    // before the single fill.
    task automatic clear_buffers();
        for (int word = 0; word < 256; word++) begin
            u_dut.u_tx_buffer.u_bank0.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank1.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank2.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank3.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank4.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank5.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank6.u_ram.mem[word] = '0;
            u_dut.u_tx_buffer.u_bank7.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank0.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank1.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank2.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank3.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank4.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank5.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank6.u_ram.mem[word] = '0;
            u_dut.u_obs_buffer.u_bank7.u_ram.mem[word] = '0;
        end
    endtask

    task automatic step(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic start_pass(input logic [19:0] phase, input logic output_pass);
        pass_phase = phase;
        pass_output = output_pass;
        pass_start = 1'b1;
        step(1);
        pass_start = 1'b0;
    endtask

    // fills
    task automatic load_memories();
        int           file;
        logic [127:0] words [WORDS];
        logic [31:0]  observed [SAMPLES];
        logic [255:0] word;
        int           index;

        file = open_vectors("taps.hex");
        for (int phase = 0; phase < 64; phase++) begin
            word = next_value(file, "taps.hex");
            // Phase 5 is written twice. The first word must leave no trace.
            if (phase == 5) begin
                tap_wr_en = 1'b1;
                tap_wr_phase = 6'(phase);
                tap_wr_data = '1;
                step(1);
            end
            tap_wr_en = 1'b1;
            tap_wr_phase = 6'(phase);
            tap_wr_data = word;
            step(1);
            tap_wr_en = 1'b0;
            step(phase % 3);
        end
        $fclose(file);

        file = open_vectors("tx.hex");
        for (int word = 0; word < WORDS; word++) begin
            words[word] = 128'(next_value(file, "tx.hex"));
        end
        $fclose(file);
        file = open_vectors("obs.hex");
        for (int sample = 0; sample < SAMPLES; sample++) begin
            observed[sample] = 32'(next_value(file, "obs.hex"));
        end
        $fclose(file);

        // scrambled order, both buffers in the same cycles
        for (int count = 0; count < WORDS; count++) begin
            index = (count * 1237) % WORDS;
            tx_wr_en = 1'b1;
            tx_wr_word = 11'(index);
            tx_wr_data = words[index];
            obs_wr_en = 1'b1;
            obs_wr_index = 11'(WORDS - 1 - index);
            obs_wr_data = observed[WORDS - 1 - index];
            step(1);
        end
        tx_wr_en = 1'b0;
        obs_wr_en = 1'b0;
        step(3);
    endtask

    // fit passes
    task automatic run_fit_passes();
        int           file;
        int           passes;
        logic [19:0]  phase;
        logic [47:0]  expected [9];
        logic [11:0]  expected_used;
        longint       start_cycle;
        longint       length;

        file = open_vectors("fit.hex");
        passes = int'(next_value(file, "fit.hex"));
        if (passes < 1) begin
            $fatal(1, "fit.hex lists no pass");
        end
        for (int pass = 0; pass < passes && pass < pass_limit; pass++) begin
            phase = 20'(next_value(file, "fit.hex"));
            for (int index = 0; index < 9; index++) begin
                expected[index] = 48'(next_value(file, "fit.hex"));
            end
            expected_used = 12'(next_value(file, "fit.hex"));

            first_reads = 0;
            fit_dones = 0;
            start_cycle = cycle;
            start_pass(phase, 1'b0);
            while (fit_dones == 0) begin
                step(1);
                if (cycle - start_cycle > 2 * PASS_LIMIT) begin
                    $fatal(1, "fit pass at phase %0d never finished", $signed(phase));
                end
            end
            length = done_cycle - first_read_cycle;

            // sums must hold after the pass
            step(5);
            if (first_reads != 1 || fit_dones != 1) begin
                $display("ERROR phase %0d: %0d first reads, %0d done pulses", $signed(phase), first_reads, fit_dones);
                errors++;
            end
            if (first_read_cycle != start_cycle + 1) begin
                $display("ERROR phase %0d: first read %0d cycles after start", $signed(phase), first_read_cycle - start_cycle);
                errors++;
            end
            if (length > PASS_LIMIT) begin
                $display("ERROR phase %0d: pass took %0d cycles", $signed(phase), length);
                errors++;
            end
            for (int index = 0; index < 9; index++) begin
                if (sums[index] !== expected[index]) begin
                    $display("ERROR phase %0d sum %0d got %h expected %h", $signed(phase), index, sums[index], expected[index]);
                    errors++;
                end
            end
            if (used_count !== expected_used) begin
                $display("ERROR phase %0d used %0d expected %0d", $signed(phase), used_count, expected_used);
                errors++;
            end
            $display("fit phase %8d  used %4d  first read to done %0d cycles", $signed(phase), used_count, length);
        end
        $fclose(file);
    endtask

    // output passes
    task automatic run_output_passes();
        int           file;
        int           passes;
        logic [19:0]  phase;
        logic [47:0]  held [9];
        logic [11:0]  held_used;
        longint       start_cycle;
        longint       length;
        int           widest;

        for (int index = 0; index < 9; index++) begin
            held[index] = sums[index];
        end
        held_used = used_count;

        file = open_vectors("output.hex");
        passes = int'(next_value(file, "output.hex"));
        if (passes < 1) begin
            $fatal(1, "output.hex lists no pass");
        end
        for (int pass = 0; pass < passes && pass < pass_limit; pass++) begin
            phase = 20'(next_value(file, "output.hex"));
            out_gain_i = 18'(next_value(file, "output.hex"));
            out_gain_q = 18'(next_value(file, "output.hex"));
            ready_mode = int'(next_value(file, "output.hex"));
            expected_count = int'(next_value(file, "output.hex"));
            if (expected_count < 1 || expected_count > SAMPLES) begin
                $fatal(1, "output.hex gives %0d beats for phase %0d", expected_count, $signed(phase));
            end
            for (int beat = 0; beat < expected_count; beat++) begin
                expected_beats[beat] = 64'(next_value(file, "output.hex"));
            end

            beat_count = 0;
            first_reads = 0;
            output_dones = 0;
            collecting = 1'b1;
            start_cycle = cycle;
            start_pass(phase, 1'b1);
            while (output_dones == 0) begin
                step(1);
                if (cycle - start_cycle > 20 * PASS_LIMIT) begin
                    $fatal(1, "output pass at phase %0d never finished", $signed(phase));
                end
            end
            length = done_cycle - first_read_cycle;
            step(20);
            collecting = 1'b0;

            if (beat_count != expected_count || output_dones != 1 || first_reads != 1) begin
                $display("ERROR output phase %0d: %0d beats, %0d done pulses, %0d first reads", $signed(phase), beat_count, output_dones, first_reads);
                errors++;
            end
            widest = 0;
            for (int beat = 1; beat < expected_count; beat++) begin
                if (int'(beat_cycle[beat] - beat_cycle[beat - 1]) > widest) begin
                    widest = int'(beat_cycle[beat] - beat_cycle[beat - 1]);
                end
            end
            if (ready_mode == 0 && (widest != 2 || length > PASS_LIMIT)) begin
                $display("ERROR output phase %0d: beats up to %0d cycles apart, pass %0d cycles", $signed(phase), widest, length);
                errors++;
            end
            $display("output phase %8d  tready mode %0d  %4d beats, first read to done %0d cycles, widest beat gap %0d", $signed(phase), ready_mode, beat_count, length, widest);
        end
        $fclose(file);

        for (int index = 0; index < 9; index++) begin
            if (sums[index] !== held[index]) begin
                $display("ERROR sum %0d changed in an output pass", index);
                errors++;
            end
        end
        if (used_count !== held_used) begin
            $display("ERROR used count changed in an output pass");
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER");
        end
        if ($value$plusargs("passes=%d", pass_limit) && pass_limit < 1) begin
            $fatal(1, "+passes must be at least 1");
        end
        clear_buffers();
        step(4);
        rst_n = 1'b1;
        step(2);

        load_memories();
        run_fit_passes();
        run_output_passes();

        if (unknown_controls != 0) begin
            $display("ERROR %0d cycles with an unknown control output", unknown_controls);
            errors++;
        end
        if (stray_beats != 0) begin
            $display("ERROR %0d cycles of tvalid outside output passes", stray_beats);
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL with %0d errors", errors);
        end
        $display("PASS TAPS=%0d", TAPS);
        $finish;
    end

endmodule

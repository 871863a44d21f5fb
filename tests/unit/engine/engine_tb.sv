`timescale 1ns/1ps

module engine_tb;

    localparam int CASES        = 8;
    localparam int CLAMPS       = 54;
    localparam int ENTRIES      = 136;
    localparam int WORDS        = 16;
    localparam int LOAD_STATE   = 4;
    localparam int ROTATE_STATE = 5;

    logic clk = 1'b0;
    // the reset falls at 1 ns, so that the engine's asynchronous reset
    // acts while its gated clock is stopped
    logic rst_n = 1'b1;
    initial #1 rst_n = 1'b0;
    always #3.472 clk = ~clk;

    logic               run_restart = 1'b0;
    logic               run_enable = 1'b0;
    logic [11:0]        run_length = 12'd120;
    logic [1:0]         run_interferers = 2'd0;
    logic [2:0]         run_sweep_limit = 3'd6;
    logic               copy_wanted;
    logic [1:0]         copy_want_channel;
    logic               copy_start = 1'b0;
    logic               copy_read;
    logic [7:0]         copy_address;
    logic               copy_data_valid = 1'b0;
    logic [63:0]        copy_data = '0;
    logic               copy_done;
    logic               vector_request;
    logic [1:0]         vector_channel;
    logic               vector_grant = 1'b0;
    logic               vector_valid;
    logic [3:0]         vector_address;
    logic [63:0]        vector_data;
    logic               vector_done;
    logic               proj_mac_valid = 1'b0;
    logic               proj_mac_grant;
    logic signed [15:0] proj_mac_a_i = '0;
    logic signed [15:0] proj_mac_a_q = '0;
    logic signed [15:0] proj_mac_b_i = '0;
    logic signed [15:0] proj_mac_b_q = '0;
    logic               proj_mac_conj_b = 1'b0;
    logic               proj_mac_first = 1'b0;
    logic               proj_mac_last = 1'b0;
    logic               proj_mac_result_valid;
    logic signed [39:0] proj_mac_result_i;
    logic signed [39:0] proj_mac_result_q;
    logic [2:0]         stat_sweeps_run;

    jacobi_engine dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (1'b0),
        .run_restart           (run_restart),
        .run_enable            (run_enable),
        .run_length            (run_length),
        .run_interferers       (run_interferers),
        .run_sweep_limit       (run_sweep_limit),
        .copy_wanted           (copy_wanted),
        .copy_want_channel     (copy_want_channel),
        .copy_start            (copy_start),
        .copy_read             (copy_read),
        .copy_address          (copy_address),
        .copy_data_valid       (copy_data_valid),
        .copy_data             (copy_data),
        .copy_done             (copy_done),
        .vector_request        (vector_request),
        .vector_channel        (vector_channel),
        .vector_grant          (vector_grant),
        .vector_valid          (vector_valid),
        .vector_address        (vector_address),
        .vector_data           (vector_data),
        .vector_done           (vector_done),
        .proj_mac_valid        (proj_mac_valid),
        .proj_mac_grant        (proj_mac_grant),
        .proj_mac_a_i          (proj_mac_a_i),
        .proj_mac_a_q          (proj_mac_a_q),
        .proj_mac_b_i          (proj_mac_b_i),
        .proj_mac_b_q          (proj_mac_b_q),
        .proj_mac_conj_b       (proj_mac_conj_b),
        .proj_mac_first        (proj_mac_first),
        .proj_mac_last         (proj_mac_last),
        .proj_mac_result_valid (proj_mac_result_valid),
        .proj_mac_result_i     (proj_mac_result_i),
        .proj_mac_result_q     (proj_mac_result_q),
        .stat_sweeps_run       (stat_sweeps_run)
    );

    logic [63:0] raw [CASES * ENTRIES];
    logic [63:0] expected [CASES * WORDS];
    logic [23:0] settings [CASES];
    logic [19:0] clamps [CLAMPS];

    int  errors = 0;
    longint cycle = 0;
    int  copy_latency = 2;
    int  bound = 100;
    int  current_case = 0;
    bit  holding = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endtask

    // sequencer side of the copy port, fixed latency
    logic [63:0] return_data [64];
    logic        return_valid [64];

    always @(negedge clk) begin
        copy_data_valid = return_valid[cycle % 64];
        copy_data       = return_data[cycle % 64];
        return_valid[cycle % 64] = 1'b0;
        if (copy_read) begin
            if (!holding)
                fail("copy_read outside the hold");
            if (copy_address >= ENTRIES)
                fail($sformatf("copy_address %0d", copy_address));
            return_valid[(cycle + copy_latency) % 64] = 1'b1;
            return_data[(cycle + copy_latency) % 64] = raw[current_case * ENTRIES + int'(copy_address)];
        end
        if (copy_done) begin
            if (!holding)
                fail("copy_done outside the hold");
            holding = 1'b0;
        end
    end

    // vector capture
    logic [63:0] captured [WORDS];
    int          captured_count = 0;
    logic [1:0]  captured_channel;
    bit          vectors_done = 1'b0;

    always @(negedge clk) begin
        if (vector_valid) begin
            if (int'(vector_address) != captured_count)
                fail($sformatf("vector word %0d at position %0d", vector_address, captured_count));
            captured[vector_address] = vector_data;
            captured_count++;
        end
        if (vector_done) begin
            if (captured_count != WORDS)
                fail($sformatf("vector_done after %0d words", captured_count));
            captured_channel = vector_channel;
            vectors_done = 1'b1;
        end
    end

    // rotation timing at the u_eig pins
    longint pivot_read_cycle = -1;
    longint previous_pivot_cycle = -1;
    bit     waiting_write = 1'b0;
    int     worst_bound = 0;
    int     rotation_cycles = 0;
    longint rotation_count = 0;

    longint sweep_start_cycle = -1;
    int     sweep_cycles = 0;

    always @(posedge clk) begin
        if (dut.state == LOAD_STATE) begin
            previous_pivot_cycle = -1;
            sweep_start_cycle = -1;
        end
        if (dut.state != ROTATE_STATE)
            waiting_write = 1'b0;
        if (dut.state == ROTATE_STATE && dut.step == 9'd1 && dut.pivot_p == 4'd0 && dut.pivot_q == 4'd1) begin
            if (sweep_start_cycle >= 0 && sweep_cycles == 0)
                sweep_cycles = int'(cycle - sweep_start_cycle);
            else if (sweep_start_cycle >= 0 && int'(cycle - sweep_start_cycle) != sweep_cycles)
                fail($sformatf("sweep of %0d cycles", cycle - sweep_start_cycle));
            sweep_start_cycle = cycle;
        end
        if (dut.state == ROTATE_STATE && dut.step == 9'd1) begin
            if (!dut.u_eig.enable || dut.u_eig.write)
                fail("no pivot read at the start of a rotation");
            if (previous_pivot_cycle >= 0 && rotation_cycles == 0)
                rotation_cycles = int'(cycle - previous_pivot_cycle);
            else if (previous_pivot_cycle >= 0 && int'(cycle - previous_pivot_cycle) != rotation_cycles)
                fail($sformatf("rotation of %0d cycles", cycle - previous_pivot_cycle));
            previous_pivot_cycle = cycle;
            pivot_read_cycle = cycle;
            waiting_write = 1'b1;
            rotation_count++;
        end else if (waiting_write && dut.u_eig.enable && dut.u_eig.write) begin
            waiting_write = 1'b0;
            if (cycle - pivot_read_cycle > bound)
                fail($sformatf("first rotated write %0d cycles after the pivot read", cycle - pivot_read_cycle));
            if (int'(cycle - pivot_read_cycle) > worst_bound)
                worst_bound = int'(cycle - pivot_read_cycle);
        end
    end

    // projection port traffic, checked against exact sums
    longint sum_i = 0;
    longint sum_q = 0;
    longint due_i [$];
    longint due_q [$];
    longint due_cycle [$];
    bit     traffic = 1'b0;
    int     sums_checked = 0;
    int     grants = 0;
    int     length_left = 0;

    always @(posedge clk) begin
        if (proj_mac_valid && proj_mac_grant) begin
            longint b_q;
            grants++;
            b_q = proj_mac_conj_b ? -longint'(proj_mac_b_q) : longint'(proj_mac_b_q);
            if (proj_mac_first) begin
                sum_i = 0;
                sum_q = 0;
            end
            sum_i += longint'(proj_mac_a_i) * longint'(proj_mac_b_i) - longint'(proj_mac_a_q) * b_q;
            sum_q += longint'(proj_mac_a_i) * b_q + longint'(proj_mac_a_q) * longint'(proj_mac_b_i);
            if (proj_mac_last) begin
                due_i.push_back(sum_i);
                due_q.push_back(sum_q);
                due_cycle.push_back(cycle + 4);
            end
        end
        if (proj_mac_valid && dut.eng_claim && proj_mac_grant)
            fail("projection granted while the engine claims the multiplier");
        if (dut.eng_claim && (dut.state == 0 || dut.state == 1 || dut.state == 7))
            fail("multiplier claimed while the engine waits");
        if (proj_mac_result_valid) begin
            if (due_cycle.size() == 0) begin
                fail("unexpected projection result");
            end else begin
                if (due_cycle[0] != cycle)
                    fail($sformatf("projection result at %0d, due at %0d", cycle, due_cycle[0]));
                if (longint'(proj_mac_result_i) != due_i[0] || longint'(proj_mac_result_q) != due_q[0])
                    fail("projection sum differs");
                void'(due_i.pop_front());
                void'(due_q.pop_front());
                void'(due_cycle.pop_front());
                sums_checked++;
            end
        end
    end

    bit proj_mac_taken = 1'b0;

    always @(posedge clk)
        proj_mac_taken <= proj_mac_valid && proj_mac_grant;

    always @(negedge clk) begin
        if (proj_mac_valid && proj_mac_taken)
            proj_mac_valid = 1'b0;
        if (!proj_mac_valid && traffic && ($urandom % 4 != 0)) begin
            proj_mac_first = (length_left == 0);
            if (length_left == 0)
                length_left = 1 + $urandom % 8;
            length_left--;
            proj_mac_last   = (length_left == 0);
            proj_mac_a_i    = 16'($urandom);
            proj_mac_a_q    = 16'($urandom);
            proj_mac_b_i    = 16'($urandom);
            proj_mac_b_q    = 16'($urandom);
            proj_mac_conj_b = 1'($urandom);
            proj_mac_valid  = 1'b1;
        end
    end

    // decomposition length from the pins, without the wait for vector_grant
    longint copy_start_cycle = 0;
    longint request_cycle = 0;
    longint grant_cycle = 0;
    longint done_cycle = 0;
    logic   request_seen = 1'b0;

    always @(posedge clk) begin
        if (copy_start)
            copy_start_cycle <= cycle;
        if (vector_request && !request_seen)
            request_cycle <= cycle;
        request_seen <= vector_request;
        if (vector_grant)
            grant_cycle <= cycle;
        if (vector_done)
            done_cycle <= cycle;
    end

    // gated clock activity while idle
    int engine_edges = 0;
    always @(posedge dut.engine_clk)
        engine_edges++;

    task automatic restart(input logic enable, input logic [1:0] interferers, input logic [2:0] limit, input logic [11:0] length);
        @(negedge clk);
        run_restart     = 1'b1;
        run_enable      = enable;
        run_interferers = interferers;
        run_sweep_limit = limit;
        run_length      = length;
        holding         = 1'b0;
        for (int slot = 0; slot < 64; slot++)
            return_valid[slot] = 1'b0;
        @(negedge clk);
        run_restart = 1'b0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic copy(input int index, input logic [1:0] channel, output longint started);
        int guard;
        guard = 0;
        while (!copy_wanted && guard < 100) begin
            @(negedge clk);
            guard++;
        end
        if (!copy_wanted)
            fail("copy_wanted did not rise");
        if (copy_want_channel != channel)
            fail($sformatf("copy_want_channel %0d, expected %0d", copy_want_channel, channel));
        wait_cycles(5 + $urandom % 20);
        current_case = index;
        holding      = 1'b1;
        copy_start   = 1'b1;
        started      = cycle;
        @(negedge clk);
        copy_start = 1'b0;
    endtask

    task automatic collect(input int index, input logic [1:0] channel, input longint started, output longint finished);
        int guard;
        int waited;
        guard = 0;
        while (!vector_request && guard < 300000) begin
            @(negedge clk);
            guard++;
        end
        if (!vector_request) begin
            fail("vector_request did not rise");
            return;
        end
        if (holding)
            fail("raw area still held at vector_request");
        if (vector_channel != channel)
            fail($sformatf("vector_channel %0d, expected %0d", vector_channel, channel));
        waited = $urandom % 30;
        wait_cycles(waited);
        captured_count = 0;
        vectors_done   = 1'b0;
        vector_grant   = 1'b1;
        @(negedge clk);
        vector_grant = 1'b0;
        guard = 0;
        while (!vectors_done && guard < 100) begin
            @(negedge clk);
            guard++;
        end
        wait_cycles(2);
        finished = (done_cycle - copy_start_cycle) - (grant_cycle - request_cycle);
        if (!vectors_done)
            fail("no vector_done");
        for (int word = 0; word < WORDS; word++)
            if (captured[word] !== expected[index * WORDS + word])
                fail($sformatf("case %0d word %0d: %016x, model %016x", index, word, captured[word], expected[index * WORDS + word]));
        if (captured_channel != channel)
            fail("vector_done with the wrong channel");
    endtask

    task automatic run_case(input int index, input logic [1:0] channel, input bit restart_first);
        logic [23:0] setting;
        longint started;
        longint finished;
        setting = settings[index];
        if (restart_first)
            restart(1'b1, setting[21:20], setting[18:16], setting[11:0]);
        wait_cycles(2);
        if (stat_sweeps_run != setting[14:12])
            fail($sformatf("case %0d: stat_sweeps_run %0d, expected %0d", index, stat_sweeps_run, setting[14:12]));
        copy(index, channel, started);
        collect(index, channel, started, finished);
        $display("case %0d channel %0d: %0d sweeps, %0d cycles from copy_start to vector_done, grant wait excluded", index, channel, setting[14:12], finished);
        if (setting[14:12] == 3'd6 && channel == 2'd0)
            $display("FIGURE decomposition_cycles_6 %0d", finished);
    endtask

    initial begin
        longint started;
        longint stop_at;
        int     edges_before;
        string  folder;
        if (!$value$plusargs("copy_latency=%d", copy_latency))
            copy_latency = 2;
        if (!$value$plusargs("bound=%d", bound))
            bound = 100;
        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/unit/engine/cases";
        $readmemh({folder, "/raw.hex"}, raw);
        $readmemh({folder, "/vectors.hex"}, expected);
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/clamp.hex"}, clamps);
        for (int slot = 0; slot < 64; slot++)
            return_valid[slot] = 1'b0;
        wait_cycles(5);
        rst_n = 1'b1;
        wait_cycles(5);

        // the sweep count is 1 after a core reset and is set by starts alone:
        // a stop or a resend with ENABLE = 0 leaves it as it is
        if (stat_sweeps_run != 3'd1)
            fail($sformatf("stat_sweeps_run %0d after reset, expected 1", stat_sweeps_run));
        restart(1'b0, 2'd0, 3'd6, 12'd120);
        wait_cycles(1);
        if (stat_sweeps_run != 3'd1)
            fail($sformatf("stat_sweeps_run %0d after a resend with ENABLE 0 (N 120), expected 1", stat_sweeps_run));
        restart(1'b1, 2'd0, 3'd6, 12'd30);
        wait_cycles(1);
        if (stat_sweeps_run != 3'd2)
            fail($sformatf("stat_sweeps_run %0d after a start at N 30, expected 2", stat_sweeps_run));
        restart(1'b0, 2'd0, 3'd6, 12'd120);
        wait_cycles(1);
        if (stat_sweeps_run != 3'd2)
            fail($sformatf("stat_sweeps_run %0d after a stop with N 120, expected 2", stat_sweeps_run));
        restart(1'b0, 2'd2, 3'd6, 12'd30);
        rst_n = 1'b0;
        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(2);
        restart(1'b0, 2'd0, 3'd6, 12'd30);
        wait_cycles(1);
        if (stat_sweeps_run != 3'd1)
            fail($sformatf("stat_sweeps_run %0d after a core reset and a resend with ENABLE 0 (N 30), expected 1", stat_sweeps_run));

        // sweep clamp at every start
        for (int index = 0; index < CLAMPS; index++) begin
            restart(1'b1, 2'd0, clamps[index][18:16], clamps[index][11:0]);
            wait_cycles(1);
            if (stat_sweeps_run != clamps[index][14:12])
                fail($sformatf("N %0d limit %0d: stat_sweeps_run %0d, expected %0d",
                               clamps[index][11:0], clamps[index][18:16], stat_sweeps_run, clamps[index][14:12]));
        end

        // no interferers: idle, no copy, clock stopped
        restart(1'b1, 2'd0, 3'd6, 12'd120);
        edges_before = engine_edges;
        wait_cycles(500);
        if (copy_wanted)
            fail("copy_wanted with no interferers");
        if (engine_edges != edges_before)
            fail($sformatf("engine clock ran %0d edges while idle", engine_edges - edges_before));

        // waiting for a dump with the clock stopped, then a stop in mid-decomposition
        traffic = 1'b1;
        restart(1'b1, 2'd2, 3'd6, 12'd120);
        wait_cycles(10);
        edges_before = engine_edges;
        wait_cycles(200);
        if (engine_edges != edges_before)
            fail("engine clock ran while waiting for a dump");
        copy(0, 2'd0, started);
        stop_at = 3000 + $urandom % 20000;
        wait_cycles(int'(stop_at));
        restart(1'b1, 2'd2, 3'd6, 12'd120);
        wait_cycles(300);
        if (vector_request)
            fail("vector_request after a stop");

        // stops at random points of the first rotations
        for (int trial = 0; trial < 24; trial++) begin
            copy(0, 2'd0, started);
            wait_cycles(400 + $urandom % 1500);
            restart(1'b1, 2'd2, 3'd1, 12'd120);
            wait_cycles(1 + $urandom % 4);
        end

        // a stop while copying, while offering the vectors and while writing them
        copy(0, 2'd0, started);
        wait_cycles(200);
        restart(1'b1, 2'd2, 3'd1, 12'd120);
        wait_cycles(20);
        if (!copy_wanted || copy_want_channel != 2'd0)
            fail("no new copy wanted after a stop during the copy");
        copy(0, 2'd0, started);
        while (!vector_request)
            @(negedge clk);
        wait_cycles(10);
        restart(1'b1, 2'd2, 3'd1, 12'd120);
        if (vector_request)
            fail("vector_request held after a stop");
        copy(0, 2'd0, started);
        while (!vector_request)
            @(negedge clk);
        captured_count = 0;
        vectors_done   = 1'b0;
        vector_grant   = 1'b1;
        @(negedge clk);
        vector_grant = 1'b0;
        wait_cycles(8);
        restart(1'b1, 2'd2, 3'd6, 12'd120);
        wait_cycles(30);
        if (vectors_done || captured_count > 7)
            fail($sformatf("vector write went on after a stop, %0d words", captured_count));

        // full decompositions, then the next channel without a restart
        run_case(0, 2'd0, 1'b0);
        run_case(0, 2'd1, 1'b0);
        for (int index = 1; index < CASES; index++)
            run_case(index, 2'd0, 1'b1);

        traffic = 1'b0;
        wait_cycles(50);
        if (due_cycle.size() != 0)
            fail("projection sums outstanding");
        $display("FIGURE pivot_to_write_cycles %0d", worst_bound);
        $display("FIGURE rotation_cycles %0d", rotation_cycles);
        $display("FIGURE sweep_cycles %0d", sweep_cycles);
        $display("projection sums checked %0d, products granted %0d, rotations %0d", sums_checked, grants, rotation_count);
        if (sums_checked < 100)
            fail("too few projection sums");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #40ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

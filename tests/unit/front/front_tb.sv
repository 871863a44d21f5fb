`timescale 1ns/1ps

module front_tb;

    parameter int LANES = 8;
    localparam int FRAME = (136 + LANES - 1) / LANES + 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // running configuration
    logic        run_restart = 1'b0;
    logic        run_enable = 1'b0;
    logic [11:0] run_length = 12'd1;

    // snapshot port
    logic         snap_valid = 1'b0;
    logic         snap_ready;
    logic [255:0] snap_data = '0;
    logic [1:0]   snap_chan = '0;
    logic         snap_frame = 1'b0;

    // dump port
    logic        dump_request;
    logic [1:0]  dump_channel;
    logic        dump_grant = 1'b0;
    logic        dump_valid;
    logic [7:0]  dump_index;
    logic [31:0] dump_i;
    logic [31:0] dump_q;
    logic        frame_error;

    // units wired as in the top level
    logic         offer_valid;
    logic [1:0]   offer_chan;
    logic [3:0]   offer_index;
    logic [255:0] stage_data;
    logic         take;
    logic [3:0]   channel_hold;
    logic [3:0]   channel_first;
    logic [3:0]   channel_last;
    logic         block_start;
    logic [1:0]   block_chan;
    logic         read_valid;
    logic [1:0]   read_chan;
    logic [4:0]   read_group;
    logic         read_start;
    logic         read_end;
    logic         read_first_block;
    logic         read_last_block;
    logic [255:0] read_data;
    logic                 op_valid;
    logic [1:0]           op_chan;
    logic [4:0]           op_group;
    logic                 op_start;
    logic                 op_end;
    logic                 op_first_block;
    logic                 op_last_block;
    logic [LANES*16-1:0]  op_x_i;
    logic [LANES*16-1:0]  op_x_j;
    logic [LANES-1:0]     lane_sum_valid;
    logic [LANES*32-1:0]  lane_sum_i;
    logic [LANES*32-1:0]  lane_sum_q;

    snap_stage u_snap_stage (
        .clk              (clk),
        .rst_n            (rst_n),
        .run_restart      (run_restart),
        .run_enable       (run_enable),
        .snap_valid       (snap_valid),
        .snap_ready       (snap_ready),
        .snap_data        (snap_data),
        .snap_chan        (snap_chan),
        .snap_frame       (snap_frame),
        .offer_valid      (offer_valid),
        .offer_chan       (offer_chan),
        .offer_index      (offer_index),
        .stage_data       (stage_data),
        .take             (take),
        .stat_frame_error (frame_error)
    );

    corner_turn #(.LANES(LANES)) u_corner_turn (
        .clk              (clk),
        .rst_n            (rst_n),
        .run_restart      (run_restart),
        .offer_valid      (offer_valid),
        .offer_chan       (offer_chan),
        .offer_index      (offer_index),
        .stage_data       (stage_data),
        .take             (take),
        .channel_hold     (channel_hold),
        .channel_first    (channel_first),
        .channel_last     (channel_last),
        .block_start      (block_start),
        .block_chan       (block_chan),
        .read_valid       (read_valid),
        .read_chan        (read_chan),
        .read_group       (read_group),
        .read_start       (read_start),
        .read_end         (read_end),
        .read_first_block (read_first_block),
        .read_last_block  (read_last_block),
        .read_data        (read_data)
    );

    operand_xbar #(.LANES(LANES)) u_operand_xbar (
        .clk              (clk),
        .rst_n            (rst_n),
        .run_restart      (run_restart),
        .read_valid       (read_valid),
        .read_chan        (read_chan),
        .read_group       (read_group),
        .read_start       (read_start),
        .read_end         (read_end),
        .read_first_block (read_first_block),
        .read_last_block  (read_last_block),
        .read_data        (read_data),
        .op_valid         (op_valid),
        .op_chan          (op_chan),
        .op_group         (op_group),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_first_block   (op_first_block),
        .op_last_block    (op_last_block),
        .op_x_i           (op_x_i),
        .op_x_j           (op_x_j)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        corr_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (1'b0),
            .op_valid  (op_valid),
            .op_start  (op_start),
            .op_end    (op_end),
            .x_i       (op_x_i[16*lane +: 16]),
            .x_j       (op_x_j[16*lane +: 16]),
            .sum_valid (lane_sum_valid[lane]),
            .sum_i     (lane_sum_i[32*lane +: 32]),
            .sum_q     (lane_sum_q[32*lane +: 32])
        );
    end

    cov_bank #(.LANES(LANES)) u_cov_bank (
        .clk            (clk),
        .rst_n          (rst_n),
        .run_restart    (run_restart),
        .run_length     (run_length),
        .block_start    (block_start),
        .block_chan     (block_chan),
        .channel_hold   (channel_hold),
        .channel_first  (channel_first),
        .channel_last   (channel_last),
        .op_valid       (op_valid),
        .op_chan        (op_chan),
        .op_group       (op_group),
        .op_end         (op_end),
        .op_first_block (op_first_block),
        .op_last_block  (op_last_block),
        .sum_valid      (lane_sum_valid[0]),
        .sum_i          (lane_sum_i),
        .sum_q          (lane_sum_q),
        .dump_request   (dump_request),
        .dump_channel   (dump_channel),
        .dump_grant     (dump_grant),
        .dump_valid     (dump_valid),
        .dump_index     (dump_index),
        .dump_i         (dump_i),
        .dump_q         (dump_q)
    );

    // entry index to element pair
    int pair_i [136];
    int pair_j [136];

    initial begin
        int index;
        index = 0;
        for (int i = 0; i < 16; i++)
            for (int j = i; j < 16; j++) begin
                pair_i[index] = i;
                pair_j[index] = j;
                index++;
            end
    end

    // reference model, updated on every accepted snapshot
    typedef struct {
        int          chan;
        int          entry_i [136];
        int          entry_q [136];
    } dump_t;

    dump_t expected [$];
    int    model_enable = 0;
    int    model_aligned = 0;
    int    model_count [4];
    int    model_blocks [4];
    int    model_length [4];
    int    model_i [4][136];
    int    model_q [4][136];
    int    accepted = 0;
    int    integrations = 0;

    function automatic int element_re(logic [255:0] data, int e);
        return int'($signed(data[16*e +: 8]));
    endfunction

    function automatic int element_im(logic [255:0] data, int e);
        return int'($signed(data[16*e + 8 +: 8]));
    endfunction

    task automatic model_restart(int enable, int length);
        model_enable = enable;
        model_aligned = 0;
        for (int c = 0; c < 4; c++) begin
            model_count[c] = 0;
            model_blocks[c] = 0;
            model_length[c] = length - c * (length / 4);
            for (int k = 0; k < 136; k++) begin
                model_i[c][k] = 0;
                model_q[c][k] = 0;
            end
        end
    endtask

    task automatic model_take(int chan, int frame, logic [255:0] data);
        dump_t finished;
        if (model_enable == 0)
            return;
        if (model_aligned == 0) begin
            if (chan != 0 || frame == 0)
                return;
            model_aligned = 1;
        end
        for (int k = 0; k < 136; k++) begin
            int ii = pair_i[k];
            int jj = pair_j[k];
            model_i[chan][k] += element_re(data, ii) * element_re(data, jj) + element_im(data, ii) * element_im(data, jj);
            model_q[chan][k] += element_im(data, ii) * element_re(data, jj) - element_re(data, ii) * element_im(data, jj);
        end
        model_count[chan]++;
        if (model_count[chan] % 16 != 0)
            return;
        model_blocks[chan]++;
        if (model_blocks[chan] != model_length[chan])
            return;
        finished.chan = chan;
        for (int k = 0; k < 136; k++) begin
            finished.entry_i[k] = model_i[chan][k];
            finished.entry_q[k] = model_q[chan][k];
            model_i[chan][k] = 0;
            model_q[chan][k] = 0;
        end
        expected.push_back(finished);
        model_blocks[chan] = 0;
        model_length[chan] = int'(run_length);
        integrations++;
    endtask

    // snapshot source, channels in turn, markers on the first snapshot of every block
    int traffic = 0;
    int next_chan = 0;
    int source_count [4];
    int misplace_marker = 0;
    // 0: markers on the first snapshot of every block; 1: channel 0 with a
    // marker on every snapshot; 2: no markers
    int marker_mode = 0;

    logic snap_taken = 1'b0;
    int last_chan = 0;
    int last_frame = 0;

    always @(negedge clk)
        if (!snap_valid || snap_taken) begin
            if (traffic != 0 && marker_mode == 1) begin
                snap_valid <= 1'b1;
                snap_chan <= 2'd0;
                snap_frame <= 1'b1;
                for (int w = 0; w < 8; w++)
                    snap_data[32*w +: 32] <= $urandom;
                source_count[0]++;
            end else if (traffic != 0) begin
                snap_valid <= 1'b1;
                snap_chan <= 2'(next_chan);
                snap_frame <= (source_count[next_chan] % 16 == 0) && marker_mode == 0;
                if (misplace_marker != 0 && next_chan == 2 && source_count[2] % 16 != 0) begin
                    snap_frame <= 1'b1;
                    misplace_marker = 0;
                end
                for (int w = 0; w < 8; w++)
                    snap_data[32*w +: 32] <= $urandom;
                source_count[next_chan]++;
                next_chan = (next_chan + 1) % 4;
            end else begin
                snap_valid <= 1'b0;
            end
        end

    always @(posedge clk) begin
        snap_taken <= snap_valid && snap_ready;
        if (run_restart)
            model_restart(int'(run_enable), int'(run_length));
        if (snap_valid && snap_ready) begin
            accepted++;
            last_chan = int'(snap_chan);
            last_frame = int'(snap_frame);
            model_take(int'(snap_chan), int'(snap_frame), snap_data);
        end
    end

    // dump receiver with programmable hold-off of the grant
    int grant_allowed = 1;
    int receiving = 0;
    int granted = 0;
    int received = 0;
    int errors = 0;
    int next_index = 0;
    int cycle = 0;
    int pass_start = 0;
    int longest_pass = 0;

    always @(posedge clk)
        cycle++;

    always @(negedge clk) begin
        dump_grant <= 1'b0;
        if (dump_request && grant_allowed != 0 && receiving == 0 && !dump_grant) begin
            if (expected.size() == 0 || expected[0].chan != int'(dump_channel)) begin
                $display("front_tb: unexpected request for channel %0d", dump_channel);
                errors++;
            end
            dump_grant <= 1'b1;
            pass_start = cycle;
            receiving = 1;
            granted++;
            next_index = 0;
        end
    end

    // the request stays low from the cycle after a grant to the last entry
    logic pass_running = 1'b0;

    always @(posedge clk) begin
        if (rst_n && pass_running && dump_request) begin
            $display("front_tb: request during a pass");
            errors++;
        end
        if (dump_grant)
            pass_running <= 1'b1;
        else if (dump_valid && dump_index == 8'd135)
            pass_running <= 1'b0;
    end

    always @(posedge clk)
        if (rst_n && dump_valid) begin
            if (receiving == 0 || expected.size() == 0) begin
                $display("front_tb: entry outside a pass");
                errors++;
            end else begin
                if (int'(dump_index) != next_index) begin
                    $display("front_tb: index %0d where %0d was due", dump_index, next_index);
                    errors++;
                end
                if (dump_i != 32'(expected[0].entry_i[next_index]) || dump_q != 32'(expected[0].entry_q[next_index])) begin
                    if (errors < 10)
                        $display("front_tb: channel %0d entry %0d is (%0d, %0d), model (%0d, %0d)", expected[0].chan,
                                 next_index, $signed(dump_i), $signed(dump_q),
                                 expected[0].entry_i[next_index], expected[0].entry_q[next_index]);
                    errors++;
                end
                next_index++;
                if (next_index == 136) begin
                    if (cycle - pass_start > longest_pass)
                        longest_pass = cycle - pass_start;
                    void'(expected.pop_front());
                    receiving = 0;
                    received++;
                end
            end
        end

    // commands
    task automatic command(int enable, int length);
        @(negedge clk);
        run_restart <= 1'b1;
        run_enable <= enable[0];
        run_length <= 12'(length);
        @(negedge clk);
        run_restart <= 1'b0;
        // a pass already granted runs on, every other integration is dropped
        while (expected.size() > receiving)
            void'(expected.pop_back());
    endtask

    task automatic drain(int limit);
        int waited;
        waited = 0;
        while ((expected.size() != 0 || receiving != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() != 0) begin
            $display("front_tb: %0d dumps still due after %0d cycles", expected.size(), limit);
            errors++;
        end
    endtask

    task automatic wait_integrations(int count);
        int target;
        target = integrations + count;
        while (integrations < target)
            @(posedge clk);
    endtask

    // a restart with a channel-0 marker transferred before it and none after
    // it: the new run must not align, so no dump may follow. The marker is
    // either held in the staging register behind a full corner turn (held
    // output) or taken a few cycles before the restart (output free).
    task automatic restart_after_marker(int held, int delay);
        int granted_before;
        if (held != 0) begin
            grant_allowed = 0;
            marker_mode = 1;
            repeat (20000) @(posedge clk);
            if (snap_ready || last_chan != 0 || last_frame != 1) begin
                $display("front_tb: no channel-0 marker held in the staging register (ready %0d, channel %0d, marker %0d)",
                         snap_ready, last_chan, last_frame);
                errors++;
            end
            // the offer that was not taken is withdrawn
            @(negedge clk);
            marker_mode = 2;
            snap_valid <= 1'b0;
        end else begin
            @(posedge clk);
            while (!(snap_valid && snap_ready && snap_chan == 2'd0 && snap_frame))
                @(posedge clk);
            marker_mode = 2;
            repeat (delay) @(posedge clk);
        end
        command(1, 1);
        granted_before = granted;
        repeat (200) @(posedge clk);
        grant_allowed = 1;
        repeat (2000) @(posedge clk);
        if (granted != granted_before) begin
            $display("front_tb: %0d dumps after a restart with no channel-0 marker after it (held %0d, delay %0d)",
                     granted - granted_before, held, delay);
            errors++;
        end
        marker_mode = 0;
    endtask

    task automatic wait_marker_gap;
        while (source_count[0] % 16 < 3 || source_count[0] % 16 > 12)
            @(posedge clk);
    endtask

    // throughput over a window of accepted snapshots
    task automatic measure(int cycles, string label);
        int start;
        start = accepted;
        for (int t = 0; t < cycles; t++)
            @(posedge clk);
        $display("front_tb: %s %0.2f cycles per snapshot over %0d cycles", label,
                 real'(cycles) / real'(accepted - start), cycles);
        if (real'(cycles) / real'(accepted - start) > real'(FRAME) + 0.01) begin
            $display("front_tb: %s misses one snapshot in %0d cycles", label, FRAME);
            errors++;
        end
    endtask

    initial begin
        int seed;
        int held_start;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        // shortened first integrations and exact sums
        traffic = 1;
        wait_marker_gap();
        command(1, 5);
        wait_integrations(12);
        measure(20000, "length 5");
        if (frame_error) begin
            $display("front_tb: frame error without a misplaced marker");
            errors++;
        end

        // one block per integration
        wait_marker_gap();
        command(1, 1);
        repeat (3000) @(posedge clk);
        measure(30000, "length 1");

        // back-pressure from the dump side
        wait_marker_gap();
        command(1, 2);
        repeat (5000) @(posedge clk);
        grant_allowed = 0;
        held_start = accepted;
        repeat (30000) @(posedge clk);
        if (accepted - held_start > 16 * 4 * 8) begin
            $display("front_tb: %0d snapshots taken while every dump was held", accepted - held_start);
            errors++;
        end
        if (snap_ready) begin
            $display("front_tb: snap_ready high while every dump was held");
            errors++;
        end
        grant_allowed = 1;
        repeat (20000) @(posedge clk);

        // stop in mid-integration, then start again
        wait_marker_gap();
        command(1, 6);
        repeat (40000) @(posedge clk);
        wait_marker_gap();
        command(0, 6);
        repeat (3000) @(posedge clk);
        if (receiving != 0 || expected.size() != 0 || dump_request) begin
            $display("front_tb: dump activity after a stop");
            errors++;
        end
        wait_marker_gap();
        command(1, 3);
        wait_integrations(12);

        // restart while a granted pass runs
        while (!(dump_request && source_count[0] % 16 >= 3 && source_count[0] % 16 <= 10))
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (receiving == 0) begin
            $display("front_tb: no pass running at the restart");
            errors++;
        end
        command(1, 4);
        wait_integrations(8);

        // a restart discards the snapshot in the staging register, so it
        // never aligns on a marker transferred before it
        wait_marker_gap();
        command(1, 1);
        wait_integrations(8);
        restart_after_marker(1, 0);
        for (int delay = 0; delay < 24; delay++) begin
            wait_marker_gap();
            command(1, 1);
            wait_integrations(4);
            restart_after_marker(0, delay);
        end
        wait_marker_gap();
        command(1, 4);
        wait_integrations(8);

        // misplaced marker, kept through a stop and cleared by a start
        misplace_marker = 1;
        repeat (200) @(posedge clk);
        if (!frame_error) begin
            $display("front_tb: misplaced marker not flagged");
            errors++;
        end
        command(0, 4);
        repeat (20) @(posedge clk);
        if (!frame_error) begin
            $display("front_tb: frame error cleared by a stop");
            errors++;
        end
        wait_marker_gap();
        command(1, 4);
        repeat (2) @(posedge clk);
        if (frame_error) begin
            $display("front_tb: frame error not cleared by a start");
            errors++;
        end

        traffic = 0;
        drain(20000);

        $display("front_tb: %0d integrations, %0d dumps checked, %0d granted, longest pass %0d cycles",
                 integrations, received, granted, longest_pass);
        if (errors != 0 || received == 0)
            $fatal(1, "FRONT FAIL (%0d errors)", errors);
        $display("FRONT PASS");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FRONT FAIL (watchdog)");
    end

endmodule

module scan_shift_tb;
    `include "chains.svh"

    localparam int FLUSH = LONGEST + 16;
    localparam int PATTERN = LONGEST + 64;
    localparam int STEPS = 2 * FLUSH + PATTERN + LONGEST + 40;
    localparam int WINDOW = 64;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // functional inputs get fresh noise every cycle, so that any path from
    // them into a chain shows up as wrong bits
    logic snap_valid;
    logic [255:0] snap_data;
    logic [1:0] snap_chan;
    logic snap_frame;
    logic cov_ready;
    logic hsel;
    logic [5:0] haddr;
    logic [1:0] htrans;
    logic hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    logic hready;

    callington_cov dut (
        .core_clk(clock),
        .hclk(clock),
        .core_rst_n(1'b1),
        .hresetn(1'b1),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .snap_valid(snap_valid),
        .snap_ready(),
        .snap_data(snap_data),
        .snap_chan(snap_chan),
        .snap_frame(snap_frame),
        .cov_valid(),
        .cov_ready(cov_ready),
        .cov_i(),
        .cov_q(),
        .cov_chan(),
        .cov_index(),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hreadyout(),
        .hresp(),
        .hrdata()
    );

    // 25 MHz shift clock on both domains
    always #20 clock = ~clock;

    bit sent [CHAINS][STEPS];
    bit seen [CHAINS][STEPS + 1];
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] lfsr_step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // stimulus: zeros, ones, then a different pseudo-random pattern per chain
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
        end
        for (int step = 0; step < STEPS; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (step < FLUSH) begin
                    sent[chain][step] = 1'b0;
                end else if (step < 2 * FLUSH) begin
                    sent[chain][step] = 1'b1;
                end else begin
                    lfsr[chain] = lfsr_step(lfsr[chain]);
                    sent[chain][step] = lfsr[chain][0];
                end
            end
        end
    end

    initial begin
        @(negedge clock);
        for (int step = 0; step <= STEPS; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][step] = scan_out[chain];
            end
            if (step < STEPS) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_in[chain] = sent[chain][step];
                end
            end
            snap_valid = 1'($urandom);
            snap_data = {8{$urandom}};
            snap_chan = 2'($urandom);
            snap_frame = 1'($urandom);
            cov_ready = 1'($urandom);
            hsel = 1'($urandom);
            haddr = 6'($urandom);
            htrans = 2'($urandom);
            hwrite = 1'($urandom);
            hsize = 3'($urandom);
            hwdata = $urandom;
            hready = 1'($urandom);
            @(negedge clock);
        end
        report();
        $finish;
    end

    // bits sampled at step m left the scan input at step m - delay
    function automatic int errors(int chain, int delay, int first, int last);
        int count = 0;
        for (int step = first; step < last; step++) begin
            if (step - delay >= 0 && step - delay < STEPS) begin
                count += int'(seen[chain][step] != (sent[chain][step - delay] ^ INVERTED[chain]));
            end
        end
        return count;
    endfunction

    function automatic int measured_delay(int chain);
        for (int delay = 1; delay <= LONGEST + 32; delay++) begin
            if (errors(chain, delay, 2 * FLUSH + delay, 2 * FLUSH + PATTERN + delay) == 0) begin
                return delay;
            end
        end
        return -1;
    endfunction

    task automatic report();
        int failures = 0;
        if (UNCHAINED != 0) begin
            $display("scan shift: %0d scan flops are in no traced chain", UNCHAINED);
            failures++;
        end
        $display("chain  traced  measured  zeros  ones  pattern  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length = TRACED_LENGTH[chain];
            int delay = measured_delay(chain);
            int zero_errors = -1;
            int one_errors = -1;
            int pattern_errors = -1;
            bit pass;
            if (length > 0) begin
                zero_errors = errors(chain, length, length, FLUSH + length);
                one_errors = errors(chain, length, FLUSH + length, 2 * FLUSH + length);
                pattern_errors = errors(chain, length, 2 * FLUSH + length, STEPS + 1);
            end
            pass = length > 0 && delay == length && zero_errors == 0 && one_errors == 0 && pattern_errors == 0;
            failures += int'(!pass);
            $display("%5d  %6d  %8d  %5d  %4d  %7d  %s", chain, length, delay,
                     zero_errors, one_errors, pattern_errors, pass ? "PASS" : "FAIL");
        end
        if (failures != 0) begin
            $display("scan shift: FAIL");
            $fatal(1, "scan shift: %0d failures", failures);
        end
        $display("scan shift: PASS, %0d steps of shift", STEPS);
    endtask
endmodule

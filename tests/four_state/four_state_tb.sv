`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD = 7.23379;
    localparam real HCLK_PERIOD = 20.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  IDLE_CYCLES = 300;
    localparam int  TRAFFIC_CYCLES = 2500;
    localparam int  MAX_ERRORS = 20;

    logic         core_clk;
    logic         hclk;
    logic         core_rst_n;
    logic         hresetn;
    logic         snap_valid;
    logic         snap_ready;
    logic [255:0] snap_data;
    logic [1:0]   snap_chan;
    logic         snap_frame;
    logic         cov_valid;
    logic         cov_ready;
    logic [31:0]  cov_i;
    logic [31:0]  cov_q;
    logic [1:0]   cov_chan;
    logic [7:0]   cov_index;
    logic         hsel;
    logic [5:0]   haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         scan_en;
    logic         scan_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    callington_cov dut (.*);

    assign hready = hreadyout;

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        hclk = 1'b0;
        #3.3;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // checks
    int  errors;
    int  core_checks;
    int  hclk_checks;
    int  data_checks;
    bit  checking;
    bit  read_pending;

    // icarus gives $isunknown of a concatenation as 1, so every check goes through this
    function automatic bit unknown(logic [127:0] value);
        return $isunknown(value);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR %0t: %s", $time, message);
    endfunction

    // outputs are sampled on the falling edge of their own clock
    always @(negedge core_clk)
        if (checking) begin
            core_checks++;
            if (unknown(snap_ready))
                fail($sformatf("snap_ready is %b", snap_ready));
            if (unknown(cov_valid))
                fail($sformatf("cov_valid is %b", cov_valid));
            if (unknown(scan_out))
                fail($sformatf("scan_out is %b", scan_out));
            if (cov_valid === 1'b1) begin
                data_checks++;
                if (unknown({cov_i, cov_q, cov_chan, cov_index}))
                    fail($sformatf("cov_valid is high with channel %b index %b i %h q %h",
                                   cov_chan, cov_index, cov_i, cov_q));
            end
        end

    always @(negedge hclk)
        if (checking) begin
            hclk_checks++;
            if (unknown(hreadyout))
                fail($sformatf("hreadyout is %b", hreadyout));
            if (unknown(hresp))
                fail($sformatf("hresp is %b", hresp));
            if (read_pending && hreadyout === 1'b1 && unknown(hrdata))
                fail($sformatf("hrdata is %h in a read data phase", hrdata));
        end

    // ahb-lite master, one transfer at a time
    task automatic ahb_transfer(logic [5:0] address, logic write, logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        do @(posedge hclk); while (hreadyout !== 1'b1);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        read_pending = !write;
        do @(posedge hclk); while (hreadyout !== 1'b1);
        #1;
        read_pending = 1'b0;
    endtask

    // snapshots in channel order, the first of channel 0 marked
    int snapshot_count;

    always @(posedge core_clk)
        if (snap_valid && snap_ready) begin
            snapshot_count++;
            snap_chan <= snap_chan + 2'd1;
            snap_frame <= 1'b0;
            snap_data <= {8{32'(snapshot_count) * 32'h9E37_79B9}};
        end

    initial begin
        errors = 0;
        core_checks = 0;
        hclk_checks = 0;
        data_checks = 0;
        checking = 1'b0;
        read_pending = 1'b0;
        snapshot_count = 0;

        // every input known from time zero, both resets high
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        snap_valid = 1'b0;
        snap_data = '0;
        snap_chan = 2'd0;
        snap_frame = 1'b0;
        cov_ready = 1'b1;
        hsel = 1'b0;
        haddr = 6'h00;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hwdata = 32'h0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'h00;

        // both resets asserted away from any clock edge, so the power-up state is what they clear
        #50.1;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge hclk);
        checking = 1'b1;

        // ahb-lite releases hresetn just after an hclk edge, the core reset has no
        // such rule; +core_first releases the core reset first and hresetn
        // three hclk cycles later
        if ($test$plusargs("core_first")) begin
            $display("INFO core_rst_n released first");
            #(CORE_PERIOD * 0.3);
            core_rst_n = 1'b1;
            repeat (3) @(posedge hclk);
            #1;
            hresetn = 1'b1;
        end else begin
            $display("INFO hresetn released first");
            #1;
            hresetn = 1'b1;
            #(CORE_PERIOD * 2.3);
            core_rst_n = 1'b1;
        end
        repeat (IDLE_CYCLES) @(posedge hclk);

        // register reads, then a start at N = 1 with k = 0 and snapshot traffic
        ahb_transfer(6'h00, 1'b0, 32'h0);
        ahb_transfer(6'h04, 1'b0, 32'h0);
        ahb_transfer(6'h08, 1'b0, 32'h0);
        ahb_transfer(6'h0C, 1'b0, 32'h0);
        ahb_transfer(6'h04, 1'b1, 32'h0100_0001);
        ahb_transfer(6'h00, 1'b1, 32'h0000_0001);
        repeat (20) @(posedge hclk);
        ahb_transfer(6'h08, 1'b0, 32'h0);
        @(posedge core_clk);
        #1;
        snap_frame = 1'b1;
        snap_valid = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge core_clk);
        ahb_transfer(6'h08, 1'b0, 32'h0);
        checking = 1'b0;

        $display("INFO %0d core_clk and %0d hclk samples, %0d snapshots taken, %0d valid entries checked",
                 core_checks, hclk_checks, snapshot_count, data_checks);
        if (data_checks == 0)
            fail("no covariance entry was sent, so the data outputs were never checked");
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
            $finish;
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown samples", errors);
            $fatal(1);
        end
    end

    initial begin
        #200000;
        $display("FOUR-STATE FAIL: time limit");
        $fatal(1);
    end

endmodule

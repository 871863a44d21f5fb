module snap_stage (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         run_restart,
    input  logic         run_enable,

    input  logic         snap_valid,
    output logic         snap_ready,
    input  logic [255:0] snap_data,
    input  logic [1:0]   snap_chan,
    input  logic         snap_frame,

    output logic         offer_valid,
    output logic [1:0]   offer_chan,
    output logic [3:0]   offer_index,
    output logic [255:0] stage_data,
    input  logic         take,

    output logic         stat_frame_error
);

    logic       stage_valid;
    logic [1:0] stage_chan;
    logic       stage_frame;
    logic       aligned;
    logic [3:0] snapshot_count [4];

    // staging register at the pins
    logic accept;
    logic align_start;
    logic eligible;
    logic discard;
    logic drain;
    logic stage_hold;

    assign accept = snap_valid & snap_ready;
    assign align_start = (stage_chan == 2'd0) & stage_frame;
    assign eligible = run_enable & (aligned | align_start);
    assign discard = stage_valid & (run_restart | ~eligible);
    assign drain = take | discard;
    assign stage_hold = stage_valid & ~drain;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_valid <= 1'b0;
            snap_ready <= 1'b0;
        end else begin
            stage_valid <= accept | stage_hold;
            snap_ready <= ~(accept | stage_hold);
        end

    // the stage loads on snap_ready alone and keeps snap_valid out of the
    // enable of 259 flops, because the input arrives 2.8 ns into the cycle
    always_ff @(posedge clk)
        if (snap_ready) begin
            stage_data <= snap_data;
            stage_chan <= snap_chan;
            stage_frame <= snap_frame;
        end

    // offer to the corner turn
    assign offer_valid = stage_valid & ~run_restart & eligible;
    assign offer_chan = stage_chan;
    assign offer_index = aligned ? snapshot_count[stage_chan] : 4'd0;

    // alignment and block position
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            aligned <= 1'b0;
            for (int chan = 0; chan < 4; chan++)
                snapshot_count[chan] <= 4'd0;
        end else if (run_restart) begin
            aligned <= 1'b0;
            for (int chan = 0; chan < 4; chan++)
                snapshot_count[chan] <= 4'd0;
        end else if (take) begin
            aligned <= 1'b1;
            snapshot_count[stage_chan] <= offer_index + 4'd1;
        end

    // frame marker check
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            stat_frame_error <= 1'b0;
        else if (run_restart & run_enable)
            stat_frame_error <= 1'b0;
        else if (take & stage_frame & (offer_index != 4'd0))
            stat_frame_error <= 1'b1;

endmodule

// u_cmac sits inside this module on its own clock gate, and its projection
// port is brought out as proj_mac_*, so the projection can use it while the
// rest of the engine is gated off.
// copy_data_valid must follow each copy_read after one fixed latency of at most
// 8 cycles. The 16 words of a vector write come on consecutive cycles from the
// fourth cycle after vector_grant, and vector_done comes in the cycle after the
// last word.
module jacobi_engine (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // running configuration
    input  logic               run_restart,
    input  logic               run_enable,
    input  logic [11:0]        run_length,
    input  logic [1:0]         run_interferers,
    input  logic [2:0]         run_sweep_limit,

    // raw matrix copy from the projection sequencer
    output logic               copy_wanted,
    output logic [1:0]         copy_want_channel,
    input  logic               copy_start,
    output logic               copy_read,
    output logic [7:0]         copy_address,
    input  logic               copy_data_valid,
    input  logic [63:0]        copy_data,
    output logic               copy_done,

    // interferer vectors to the projection sequencer
    output logic               vector_request,
    output logic [1:0]         vector_channel,
    input  logic               vector_grant,
    output logic               vector_valid,
    output logic [3:0]         vector_address,
    output logic [63:0]        vector_data,
    output logic               vector_done,

    // multiply-accumulate, projection port
    input  logic               proj_mac_valid,
    output logic               proj_mac_grant,
    input  logic signed [15:0] proj_mac_a_i,
    input  logic signed [15:0] proj_mac_a_q,
    input  logic signed [15:0] proj_mac_b_i,
    input  logic signed [15:0] proj_mac_b_q,
    input  logic               proj_mac_conj_b,
    input  logic               proj_mac_first,
    input  logic               proj_mac_last,
    output logic               proj_mac_result_valid,
    output logic signed [39:0] proj_mac_result_i,
    output logic signed [39:0] proj_mac_result_q,

    output logic [2:0]         stat_sweeps_run
);

    localparam logic [3:0] IDLE   = 4'd0;
    localparam logic [3:0] WANT   = 4'd1;
    localparam logic [3:0] TRACE  = 4'd2;
    localparam logic [3:0] SCALE  = 4'd3;
    localparam logic [3:0] LOAD   = 4'd4;
    localparam logic [3:0] ROTATE = 4'd5;
    localparam logic [3:0] SELECT = 4'd6;
    localparam logic [3:0] OFFER  = 4'd7;
    localparam logic [3:0] WRITE  = 4'd8;

    localparam logic [8:0] ROTATION_LAST = 9'd206;
    localparam logic [8:0] UPDATE_START  = 9'd58;
    localparam logic [8:0] CLAIM_FIRST   = 9'd73;
    localparam logic [8:0] CLAIM_LAST    = 9'd201;

    // smallest N at which 2 to 6 sweeps finish within two integrations
    localparam logic [11:0] FIT_2 = 12'd22;
    localparam logic [11:0] FIT_3 = 12'd33;
    localparam logic [11:0] FIT_4 = 12'd44;
    localparam logic [11:0] FIT_5 = 12'd55;
    localparam logic [11:0] FIT_6 = 12'd65;

    localparam logic signed [15:0] ONE = 16'sd32767;

    logic               engine_clk;
    logic               mac_clk;
    logic               engine_clock_enable;
    logic               mac_clock_enable;
    logic               mac_busy;

    logic [3:0]         state;
    logic [3:0]         state_next;
    logic               load_done;
    logic               rotation_done;
    logic               sweep_done;
    logic               in_load;
    logic               in_rotate;
    logic [8:0]         step;
    logic [1:0]         channel;
    logic [2:0]         sweeps;
    logic [2:0]         sweep;
    logic [3:0]         pivot_p;
    logic [3:0]         pivot_q;

    logic [2:0]         limit;
    logic [2:0]         fitting;

    logic               sram_enable;
    logic               sram_write;
    logic [7:0]         sram_address;
    logic [63:0]        sram_wdata;
    logic               sram_mask_high;
    logic               sram_mask_low;
    logic [63:0]        sram_rdata;

    logic               copy_word_valid;
    logic [63:0]        copy_word;
    logic [17:0]        trace_low;
    logic [17:0]        trace_high;
    logic               trace_carry;
    logic [17:0]        diagonal_low;
    logic [17:0]        diagonal_high;
    logic [35:0]        trace;
    logic [5:0]         trace_length;
    logic [5:0]         length;
    logic [7:0]         read_count;
    logic [7:0]         return_count;
    logic [3:0]         return_row;
    logic [3:0]         return_column;
    logic               shifted_valid;
    logic signed [16:0] shifted_i;
    logic signed [16:0] shifted_q;
    logic [3:0]         shifted_row;
    logic [3:0]         shifted_column;
    logic               scaled_fresh;
    logic               mirror_pending;
    logic signed [15:0] scaled_i;
    logic signed [15:0] scaled_q;
    logic [3:0]         scaled_row;
    logic [3:0]         scaled_column;

    logic signed [15:0] pivot_pp;
    logic signed [15:0] pivot_qq;
    logic signed [15:0] pivot_pq_i;
    logic signed [15:0] pivot_pq_q;
    logic               cordic_start;
    logic signed [16:0] cosine;
    logic signed [15:0] sine_i;
    logic signed [15:0] sine_q;
    logic signed [16:0] minus_sine_i;
    logic signed [15:0] diagonal_p;
    logic signed [15:0] diagonal_q;

    logic [3:0]         slot;
    logic               slots_held;
    logic [3:0]         slot_following;
    logic [15:0]        slot_hot;
    logic               take_rdata;
    logic               take_p_low;
    logic               take_q_low;
    logic               take_q_high;
    logic               take_p_high;
    logic               take_cosine;
    logic               take_sine;
    logic               take_minus_sine;
    logic [31:0]        update_a;
    logic signed [16:0] update_b_i;
    logic signed [16:0] update_b_q;
    logic [3:0]         group;
    logic               group_active;
    logic [2:0]         row_pair;
    logic [2:0]         next_row_pair;
    logic [2:0]         previous_row_pair;
    logic [3:0]         row_even;
    logic [3:0]         row_odd;
    logic [63:0]        word_p;
    logic [63:0]        word_q;

    logic               update_claim;
    logic               scale_claim;
    logic signed [15:0] scale_a_i;
    logic signed [15:0] scale_a_q;
    logic signed [16:0] scale_b_i;
    logic signed [16:0] scale_b_q;
    logic               eng_claim;
    logic               eng_valid;
    logic signed [15:0] eng_a_i;
    logic signed [15:0] eng_a_q;
    logic signed [16:0] eng_b_i;
    logic signed [16:0] eng_b_q;
    logic               eng_first;
    logic               eng_last;
    logic               eng_result_valid;
    logic signed [39:0] eng_result_i;
    logic signed [39:0] eng_result_q;
    logic [1:0]         result_index;
    logic [31:0]        element [4];
    logic [15:0]        minus_imag [4];
    logic [31:0]        mirrored [4];
    logic [63:0]        rotated_word;
    logic signed [15:0] minus_scaled_q;

    logic signed [15:0] best_value;
    logic signed [15:0] second_value;
    logic [3:0]         best_index;
    logic [3:0]         second_index;
    logic [3:0]         arriving_index;
    logic               select_first;
    logic               select_compare;
    logic [3:0]         candidate_index;
    logic signed [15:0] candidate_value;

    // clock gates
    assign engine_clock_enable = (state != IDLE && state != WANT && state != OFFER)
                               | run_restart | copy_start | vector_grant;
    assign mac_clock_enable    = eng_valid | proj_mac_valid | mac_busy;

    clock_gate u_engine_gate (
        .clk       (clk),
        .enable    (engine_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (engine_clk)
    );

    clock_gate u_mac_gate (
        .clk       (clk),
        .enable    (mac_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (mac_clk)
    );

    // sweep clamp
    assign limit = (run_sweep_limit == 3'd0) ? 3'd1 : (run_sweep_limit == 3'd7) ? 3'd6 : run_sweep_limit;

    always_comb
        if (run_length >= FIT_6)
            fitting = 3'd6;
        else if (run_length >= FIT_5)
            fitting = 3'd5;
        else if (run_length >= FIT_4)
            fitting = 3'd4;
        else if (run_length >= FIT_3)
            fitting = 3'd3;
        else if (run_length >= FIT_2)
            fitting = 3'd2;
        else
            fitting = 3'd1;

    // control
    assign load_done     = return_count == 8'd136 && !copy_word_valid && !shifted_valid && !scaled_fresh && !mirror_pending;
    assign rotation_done = step == ROTATION_LAST;
    assign sweep_done    = rotation_done && pivot_p == 4'd14 && pivot_q == 4'd15;

    always_comb
        if (run_restart)
            state_next = (run_enable && run_interferers != 2'd0) ? WANT : IDLE;
        else
            case (state)
                WANT:    state_next = copy_start ? TRACE : WANT;
                TRACE:   state_next = (step == 9'd127) ? SCALE : TRACE;
                SCALE:   state_next = LOAD;
                LOAD:    state_next = load_done ? ROTATE : LOAD;
                ROTATE:  state_next = (sweep_done && sweep + 3'd1 == sweeps) ? SELECT : ROTATE;
                SELECT:  state_next = (step == 9'd19) ? OFFER : SELECT;
                OFFER:   state_next = vector_grant ? WRITE : OFFER;
                WRITE:   state_next = (step == 9'd19) ? WANT : WRITE;
                default: state_next = state;
            endcase

    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            state   <= IDLE;
            step    <= 9'd0;
            channel <= 2'd0;
            sweeps  <= 3'd1;
            sweep   <= 3'd0;
            pivot_p <= 4'd0;
            pivot_q <= 4'd1;
        end else if (run_restart) begin
            state   <= state_next;
            step    <= 9'd0;
            channel <= 2'd0;
            if (run_enable)
                sweeps <= (limit < fitting) ? limit : fitting;
        end else begin
            state <= state_next;
            step  <= step + 9'd1;
            case (state)
                WANT:
                    if (copy_start)
                        step <= 9'd0;
                SCALE:
                    step <= 9'd0;
                LOAD:
                    if (load_done) begin
                        step    <= 9'd0;
                        sweep   <= 3'd0;
                        pivot_p <= 4'd0;
                        pivot_q <= 4'd1;
                    end
                ROTATE:
                    if (rotation_done) begin
                        step <= 9'd0;
                        if (pivot_q != 4'd15) begin
                            pivot_q <= pivot_q + 4'd1;
                        end else if (pivot_p != 4'd14) begin
                            pivot_p <= pivot_p + 4'd1;
                            pivot_q <= pivot_p + 4'd2;
                        end else begin
                            pivot_p <= 4'd0;
                            pivot_q <= 4'd1;
                            sweep   <= sweep + 3'd1;
                        end
                    end
                OFFER:
                    if (vector_grant)
                        step <= 9'd0;
                WRITE:
                    if (step == 9'd19)
                        channel <= channel + 2'd1;
                default: ;
            endcase
        end

    // state decodes for the u_eig write data, registered a cycle early
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            in_load   <= 1'b0;
            in_rotate <= 1'b0;
        end else begin
            in_load   <= state_next == LOAD;
            in_rotate <= state_next == ROTATE;
        end

    assign stat_sweeps_run = sweeps;
    assign copy_wanted     = (state == WANT);
    assign copy_want_channel = channel;
    assign vector_request  = (state == OFFER);
    assign vector_channel  = channel;

    // copy: trace of the diagonal, then every entry scaled by it
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            copy_read       <= 1'b0;
            copy_address    <= 8'd0;
            copy_done       <= 1'b0;
            read_count      <= 8'd0;
            return_count    <= 8'd0;
            return_row      <= 4'd0;
            return_column   <= 4'd0;
            copy_word_valid <= 1'b0;
            shifted_valid   <= 1'b0;
            scaled_fresh    <= 1'b0;
            mirror_pending  <= 1'b0;
        end else begin
            copy_read       <= 1'b0;
            copy_done       <= 1'b0;
            copy_word_valid <= copy_data_valid && (state == TRACE || state == LOAD) && !run_restart;
            shifted_valid   <= 1'b0;
            scaled_fresh    <= shifted_valid;
            mirror_pending  <= scaled_fresh && (scaled_row != scaled_column);
            if (run_restart) begin
                scaled_fresh   <= 1'b0;
                mirror_pending <= 1'b0;
            end else if (state == TRACE) begin
                if (step < 9'd32 && !step[0]) begin
                    copy_read    <= 1'b1;
                    copy_address <= diagonal_index(step[4:1]);
                end
            end else if (state == SCALE) begin
                read_count    <= 8'd0;
                return_count  <= 8'd0;
                return_row    <= 4'd0;
                return_column <= 4'd0;
            end else if (state == LOAD) begin
                if (read_count != 8'd136 && !step[0]) begin
                    copy_read    <= 1'b1;
                    copy_address <= read_count;
                    read_count   <= read_count + 8'd1;
                end
                if (copy_word_valid) begin
                    shifted_valid <= 1'b1;
                    return_count  <= return_count + 8'd1;
                    copy_done     <= (return_count == 8'd135);
                    if (return_column == 4'd15) begin
                        return_row    <= return_row + 4'd1;
                        return_column <= return_row + 4'd1;
                    end else begin
                        return_column <= return_column + 4'd1;
                    end
                end
            end
        end

    // The trace is summed in two halves, the carry of the low half entering
    // the high half a cycle later, because a 36-bit sum does not fit the cycle.
    // The last carry is in long before the scale step.
    assign diagonal_low  = copy_word_valid ? copy_word[49:32] : 18'd0;
    assign diagonal_high = copy_word_valid ? 18'(signed'(copy_word[63:50])) : 18'd0;

    always_ff @(posedge engine_clk)
        if (state == WANT) begin
            trace_low   <= 18'd0;
            trace_carry <= 1'b0;
            trace_high  <= 18'd0;
        end else if (state == TRACE) begin
            {trace_carry, trace_low} <= 19'(trace_low) + 19'(diagonal_low);
            trace_high               <= trace_high + diagonal_high + 18'(trace_carry);
        end

    assign trace = {trace_high, trace_low};

    always_comb begin
        trace_length = 6'd0;
        for (int bit_index = 0; bit_index < 36; bit_index++)
            if (trace[bit_index])
                trace_length = 6'(bit_index + 1);
    end

    always_ff @(posedge engine_clk)
        if (state == SCALE)
            length <= trace_length;

    always_ff @(posedge engine_clk) begin
        if (copy_data_valid)
            copy_word <= copy_data;
        if (copy_word_valid) begin
            shifted_i      <= 17'(signed'({copy_word[63:32], 16'd0}) >>> length);
            shifted_q      <= 17'(signed'({copy_word[31:0], 16'd0}) >>> length);
            shifted_row    <= return_row;
            shifted_column <= return_column;
        end
        if (shifted_valid) begin
            scaled_i      <= saturate_scaled(shifted_i);
            scaled_q      <= (shifted_row == shifted_column) ? 16'sd0 : saturate_scaled(shifted_q);
            scaled_row    <= shifted_row;
            scaled_column <= shifted_column;
        end
    end

    // pivot reads, a_pq first so that the cordic starts from a register
    always_ff @(posedge engine_clk) begin
        if (state == ROTATE && step == 9'd3) begin
            pivot_pq_i <= half_real(sram_rdata, pivot_p[0]);
            pivot_pq_q <= half_imag(sram_rdata, pivot_p[0]);
        end
        if (state == ROTATE && step == 9'd4)
            pivot_pp <= half_real(sram_rdata, pivot_p[0]);
        if (state == ROTATE && step == 9'd5)
            pivot_qq <= half_real(sram_rdata, pivot_q[0]);
    end

    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n)
            cordic_start <= 1'b0;
        else
            cordic_start <= state == ROTATE && step == 9'd4 && !run_restart;

    cordic u_cordic (
        .clk                (engine_clk),
        .rst_n              (rst_n),
        .start              (cordic_start),
        .abort              (run_restart),
        .pivot_pp           (pivot_pp),
        .pivot_qq           (pivot_qq),
        .pivot_pq_i         (pivot_pq_i),
        .pivot_pq_q         (pivot_pq_q),
        .scale_claim        (scale_claim),
        .scale_a_i          (scale_a_i),
        .scale_a_q          (scale_a_q),
        .scale_b_i          (scale_b_i),
        .scale_b_q          (scale_b_q),
        .scale_result_valid (eng_result_valid),
        .scale_result       (eng_result_i),
        .cosine             (cosine),
        .sine_i             (sine_i),
        .sine_q             (sine_q),
        .diagonal_p         (diagonal_p),
        .diagonal_q         (diagonal_q)
    );

    // update schedule: 16-cycle periods, an A group then a V group of the same rows
    assign slots_held     = run_restart || state != ROTATE || step < UPDATE_START;
    assign slot_following = slots_held ? 4'd0 : slot + 4'd1;

    // row pairs of this and the previous group, counted beside the group so
    // that the u_eig addresses need no subtraction
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            slot              <= 4'd0;
            group             <= 4'd0;
            row_pair          <= 3'd7;
            previous_row_pair <= 3'd6;
            update_claim      <= 1'b0;
        end else if (slots_held) begin
            slot              <= 4'd0;
            group             <= 4'd0;
            row_pair          <= 3'd7;
            previous_row_pair <= 3'd6;
            update_claim      <= 1'b0;
        end else begin
            slot <= slot_following;
            if (slot == 4'd15) begin
                group             <= group + 4'd1;
                row_pair          <= row_pair + 3'd1;
                previous_row_pair <= previous_row_pair + 3'd1;
            end
            if (step == CLAIM_FIRST)
                update_claim <= 1'b1;
            if (step == CLAIM_LAST)
                update_claim <= 1'b0;
        end

    assign group_active      = (group != 4'd0) && (group != 4'd9);
    assign next_row_pair     = 3'(group);
    assign row_even          = {row_pair, 1'b0};
    assign row_odd           = {row_pair, 1'b1};

    always_ff @(posedge engine_clk) begin
        if (update_claim && slot[2:0] == 3'd0)
            word_p <= sram_rdata;
        if (update_claim && slot[2:0] == 3'd1)
            word_q <= sram_rdata;
    end

    // products: c x_p + s x_q, then c x_q - conj(s) x_p, for each row of the pair
    always_ff @(posedge engine_clk)
        minus_sine_i <= -17'(sine_i);

    assign eng_claim = update_claim | scale_claim;
    assign eng_valid = eng_claim;
    assign eng_first = scale_claim | ~slot[0];
    assign eng_last  = scale_claim | slot[0];

    // The operand and write-data selects are one-hot flops decoded from the
    // slot of the next cycle, because the slot counter itself sits far from
    // the multiplier inputs and the u_eig write-data register.
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            slot_hot        <= 16'd0;
            take_rdata      <= 1'b0;
            take_p_low      <= 1'b0;
            take_q_low      <= 1'b0;
            take_q_high     <= 1'b0;
            take_p_high     <= 1'b0;
            take_cosine     <= 1'b0;
            take_sine       <= 1'b0;
            take_minus_sine <= 1'b0;
        end else begin
            slot_hot        <= (state_next == ROTATE) ? 16'd1 << slot_following : 16'd0;
            take_rdata      <= slot_following[2:0] == 3'd0 || slot_following[2:0] == 3'd1;
            take_p_low      <= slot_following[2:0] == 3'd2 || slot_following[2:0] == 3'd7;
            take_q_low      <= slot_following[2:0] == 3'd3 || slot_following[2:0] == 3'd6;
            take_q_high     <= slot_following[2:0] == 3'd4;
            take_p_high     <= slot_following[2:0] == 3'd5;
            take_cosine     <= !slot_following[0];
            take_sine       <= slot_following[0] && !slot_following[2];
            take_minus_sine <= slot_following[0] && slot_following[2];
        end

    assign update_a   = {32{take_rdata}} & sram_rdata[63:32]
                      | {32{take_p_low}} & word_p[31:0]
                      | {32{take_q_low}} & word_q[31:0]
                      | {32{take_q_high}} & word_q[63:32]
                      | {32{take_p_high}} & word_p[63:32];
    assign update_b_i = {17{take_cosine}} & cosine
                      | {17{take_sine}} & 17'(sine_i)
                      | {17{take_minus_sine}} & minus_sine_i;
    assign update_b_q = {17{take_sine | take_minus_sine}} & 17'(sine_q);

    assign {eng_a_i, eng_a_q} = scale_claim ? {scale_a_i, scale_a_q} : update_a;
    assign eng_b_i            = scale_claim ? scale_b_i : update_b_i;
    assign eng_b_q            = scale_claim ? scale_b_q : update_b_q;

    cmac u_cmac (
        .clk                   (mac_clk),
        .rst_n                 (rst_n),
        .eng_claim             (eng_claim),
        .eng_valid             (eng_valid),
        .eng_a_i               (eng_a_i),
        .eng_a_q               (eng_a_q),
        .eng_b_i               (eng_b_i),
        .eng_b_q               (eng_b_q),
        .eng_first             (eng_first),
        .eng_last              (eng_last),
        .eng_result_valid      (eng_result_valid),
        .eng_result_i          (eng_result_i),
        .eng_result_q          (eng_result_q),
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
        .busy                  (mac_busy)
    );

    // rounded results in arrival order: x'_even,p  x'_odd,p  x'_even,q  x'_odd,q
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n)
            result_index <= 2'd0;
        else if (state != ROTATE || step < CLAIM_FIRST)
            result_index <= 2'd0;
        else if (eng_result_valid)
            result_index <= result_index + 2'd1;

    always_ff @(posedge engine_clk)
        if (eng_result_valid && step >= CLAIM_FIRST)
            element[result_index] <= {round_element(eng_result_i), round_element(eng_result_q)};

    // selection of the two largest diagonal entries, the lower index on a tie,
    // each entry registered before it is compared
    assign arriving_index = 4'(step - 9'd3);

    always_ff @(posedge engine_clk)
        if (state == SELECT) begin
            candidate_index <= arriving_index;
            candidate_value <= half_real(sram_rdata, arriving_index[0]);
        end

    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            select_first   <= 1'b0;
            select_compare <= 1'b0;
        end else begin
            select_first   <= state == SELECT && step == 9'd3 && !run_restart;
            select_compare <= state == SELECT && step >= 9'd4 && step < 9'd19 && !run_restart;
        end

    always_ff @(posedge engine_clk)
        if (select_first) begin
            best_value   <= candidate_value;
            best_index   <= 4'd0;
            second_value <= -16'sd32768;
            second_index <= 4'd1;
        end else if (select_compare) begin
            if (candidate_value > best_value) begin
                best_value   <= candidate_value;
                best_index   <= candidate_index;
                second_value <= best_value;
                second_index <= best_index;
            end else if (candidate_value > second_value) begin
                second_value <= candidate_value;
                second_index <= candidate_index;
            end
        end

    // vector output
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            vector_valid   <= 1'b0;
            vector_address <= 4'd0;
            vector_done    <= 1'b0;
        end else begin
            vector_valid <= 1'b0;
            vector_done  <= 1'b0;
            if (state == WRITE && !run_restart) begin
                vector_valid   <= (step >= 9'd2 && step < 9'd18);
                vector_address <= 4'(step - 9'd2);
                vector_done    <= (step == 9'd18);
            end
        end

    assign vector_data = sram_rdata;

    // u_eig port, every input from a register
    always_ff @(posedge engine_clk or negedge rst_n)
        if (!rst_n) begin
            sram_enable    <= 1'b0;
            sram_write     <= 1'b0;
            sram_mask_high <= 1'b0;
            sram_mask_low  <= 1'b0;
        end else begin
            sram_enable    <= 1'b0;
            sram_write     <= 1'b0;
            sram_mask_high <= 1'b1;
            sram_mask_low  <= 1'b1;
            if (!run_restart)
                case (state)
                    TRACE:
                        if (step < 9'd128) begin
                            sram_enable <= 1'b1;
                            sram_write  <= 1'b1;
                        end
                    LOAD:
                        if (scaled_fresh) begin
                            sram_enable    <= 1'b1;
                            sram_write     <= 1'b1;
                            sram_mask_high <= ~scaled_row[0];
                            sram_mask_low  <= scaled_row[0];
                        end else if (mirror_pending) begin
                            sram_enable    <= 1'b1;
                            sram_write     <= 1'b1;
                            sram_mask_high <= ~scaled_column[0];
                            sram_mask_low  <= scaled_column[0];
                        end
                    ROTATE:
                        if (step < 9'd3) begin
                            sram_enable <= 1'b1;
                        end else if (group_active || group == 4'd9 || (group == 4'd0 && slot >= 4'd13)) begin
                            case (slot)
                                4'd5, 4'd6:
                                    sram_enable <= group_active;
                                4'd13, 4'd14:
                                    sram_enable <= (group != 4'd8 && group != 4'd9);
                                4'd0, 4'd4: begin
                                    sram_enable <= (group >= 4'd2);
                                    sram_write  <= 1'b1;
                                end
                                4'd8, 4'd12: begin
                                    sram_enable <= group_active;
                                    sram_write  <= 1'b1;
                                end
                                4'd7, 4'd9: begin
                                    sram_enable    <= group_active && !is_pivot(slot == 4'd7 ? row_even : row_odd);
                                    sram_write     <= 1'b1;
                                    sram_mask_high <= ~pivot_p[0];
                                    sram_mask_low  <= pivot_p[0];
                                end
                                4'd11, 4'd15: begin
                                    sram_enable    <= group_active && !is_pivot(slot == 4'd11 ? row_even : row_odd);
                                    sram_write     <= 1'b1;
                                    sram_mask_high <= ~pivot_q[0];
                                    sram_mask_low  <= pivot_q[0];
                                end
                                default: ;
                            endcase
                        end
                    SELECT:
                        sram_enable <= (step < 9'd16);
                    WRITE:
                        sram_enable <= (step < 9'd16);
                    default: ;
                endcase
        end

    always_ff @(posedge engine_clk)
        case (state)
            TRACE:
                sram_address <= {1'b1, step[6:0]};
            LOAD:
                if (scaled_fresh)
                    sram_address <= {1'b0, scaled_column, scaled_row[3:1]};
                else
                    sram_address <= {1'b0, scaled_row, scaled_column[3:1]};
            ROTATE:
                if (step == 9'd0)
                    sram_address <= {1'b0, pivot_q, pivot_p[3:1]};
                else if (step == 9'd1)
                    sram_address <= {1'b0, pivot_p, pivot_p[3:1]};
                else if (step == 9'd2)
                    sram_address <= {1'b0, pivot_q, pivot_q[3:1]};
                else
                    case (slot)
                        4'd13:
                            sram_address <= {1'b0, pivot_p, next_row_pair};
                        4'd14:
                            sram_address <= {1'b0, pivot_q, next_row_pair};
                        4'd5:
                            sram_address <= {1'b1, pivot_p, row_pair};
                        4'd6:
                            sram_address <= {1'b1, pivot_q, row_pair};
                        4'd7:
                            sram_address <= {1'b0, row_even, pivot_p[3:1]};
                        4'd8:
                            sram_address <= {1'b0, pivot_p, row_pair};
                        4'd9:
                            sram_address <= {1'b0, row_odd, pivot_p[3:1]};
                        4'd11:
                            sram_address <= {1'b0, row_even, pivot_q[3:1]};
                        4'd12:
                            sram_address <= {1'b0, pivot_q, row_pair};
                        4'd15:
                            sram_address <= {1'b0, row_odd, pivot_q[3:1]};
                        4'd0:
                            sram_address <= {1'b1, pivot_p, previous_row_pair};
                        4'd4:
                            sram_address <= {1'b1, pivot_q, previous_row_pair};
                        default: ;
                    endcase
            SELECT:
                sram_address <= {1'b0, step[3:0], step[3:1]};
            WRITE:
                sram_address <= {1'b1, step[3] ? second_index : best_index, step[2:0]};
            default: ;
        endcase

    // Write data are picked by registered state and slot decodes, and are only
    // meaningful in the cycles that write. Mirror words take their negated
    // imaginary parts from registers, so no negation sits in front of
    // sram_wdata.
    always_ff @(posedge engine_clk) begin
        minus_scaled_q <= -scaled_q;
        for (int index = 0; index < 4; index++)
            minus_imag[index] <= -element[index][15:0];
    end

    always_comb
        for (int index = 0; index < 4; index++)
            mirrored[index] = {element[index][31:16], minus_imag[index]};

    assign rotated_word = {64{slot_hot[7]}} & {mirrored[0], mirrored[0]}
                        | {64{slot_hot[8]}} & {column_p_entry(row_even, element[0]), column_p_entry(row_odd, element[1])}
                        | {64{slot_hot[9]}} & {mirrored[1], mirrored[1]}
                        | {64{slot_hot[11]}} & {mirrored[2], mirrored[2]}
                        | {64{slot_hot[12]}} & {column_q_entry(row_even, element[2]), column_q_entry(row_odd, element[3])}
                        | {64{slot_hot[15]}} & {mirrored[3], mirrored[3]}
                        | {64{slot_hot[0]}} & {element[0], element[1]}
                        | {64{slot_hot[4]}} & {element[2], element[3]};

    always_ff @(posedge engine_clk)
        if (in_rotate)
            sram_wdata <= rotated_word;
        else if (in_load && scaled_fresh)
            sram_wdata <= {scaled_i, scaled_q, scaled_i, scaled_q};
        else if (in_load)
            sram_wdata <= {scaled_i, minus_scaled_q, scaled_i, minus_scaled_q};
        else
            sram_wdata <= {(step[6:3] == {step[2:0], 1'b0}) ? ONE : 16'sd0, 16'sd0,
                           (step[6:3] == {step[2:0], 1'b1}) ? ONE : 16'sd0, 16'sd0};

    sram_256x64 u_eig (
        .clk   (engine_clk),
        .enable(sram_enable),
        .write (sram_write),
        .addr  (sram_address),
        .wdata (sram_wdata),
        .wmask ({{32{sram_mask_high}}, {32{sram_mask_low}}}),
        .rdata (sram_rdata)
    );

    function automatic logic [7:0] diagonal_index(input logic [3:0] row);
        case (row)
            4'd0:    return 8'd0;
            4'd1:    return 8'd16;
            4'd2:    return 8'd31;
            4'd3:    return 8'd45;
            4'd4:    return 8'd58;
            4'd5:    return 8'd70;
            4'd6:    return 8'd81;
            4'd7:    return 8'd91;
            4'd8:    return 8'd100;
            4'd9:    return 8'd108;
            4'd10:   return 8'd115;
            4'd11:   return 8'd121;
            4'd12:   return 8'd126;
            4'd13:   return 8'd130;
            4'd14:   return 8'd133;
            default: return 8'd135;
        endcase
    endfunction

    function automatic logic signed [15:0] half_real(input logic [63:0] word, input logic low);
        return low ? word[31:16] : word[63:48];
    endfunction

    function automatic logic signed [15:0] half_imag(input logic [63:0] word, input logic low);
        return low ? word[15:0] : word[47:32];
    endfunction

    function automatic logic signed [15:0] saturate_scaled(input logic signed [16:0] value);
        logic signed [16:0] rounded;
        rounded = 17'((18'(value) + 18'sd1) >>> 1);
        if (rounded > 17'sd32767)
            return 16'sd32767;
        if (rounded < -17'sd32767)
            return -16'sd32767;
        return 16'(rounded);
    endfunction

    // the sum already holds the rounding half
    function automatic logic signed [15:0] round_element(input logic signed [39:0] value);
        logic signed [24:0] rounded;
        rounded = value[39:15];
        if (rounded > 25'sd32767)
            return 16'sd32767;
        if (rounded < -25'sd32767)
            return -16'sd32767;
        return 16'(rounded);
    endfunction

    function automatic logic is_pivot(input logic [3:0] row);
        return row == pivot_p || row == pivot_q;
    endfunction

    function automatic logic [31:0] column_p_entry(input logic [3:0] row, input logic [31:0] entry);
        if (row == pivot_p)
            return {diagonal_p, 16'd0};
        if (row == pivot_q)
            return 32'd0;
        return entry;
    endfunction

    function automatic logic [31:0] column_q_entry(input logic [3:0] row, input logic [31:0] entry);
        if (row == pivot_q)
            return {diagonal_q, 16'd0};
        if (row == pivot_p)
            return 32'd0;
        return entry;
    endfunction

endmodule

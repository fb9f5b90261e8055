`timescale 1ns/1ps

module lane_tb;

    localparam KIND_IDLE   = 3'd0;
    localparam KIND_SR     = 3'd1;
    localparam KIND_SRL    = 3'd2;
    localparam KIND_SSB    = 3'd3;
    localparam KIND_VIDEO  = 3'd4;
    localparam KIND_ISLAND = 3'd5;
    localparam KIND_GAP    = 3'd6;
    localparam KIND_PARITY = 3'd7;

    // input driven in cycle n is at phy_char after the fifth rising edge
    localparam LATENCY = 5;
    localparam DEPTH = 8192;

    integer seed;
    integer errors;
    integer cycle;

    // CLOCK AND DEVICES
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.75 clk = !clk;

    reg  [2:0]  kind;
    reg  [63:0] chars;
    reg  [15:0] patterns;
    reg  [15:0] patterns_next;
    wire [17:0] phy [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            frl_lane #(
                .LANE(lane)
            ) u_lane (
                .clk      (clk),
                .rst_n    (rst_n),
                .lane_char(chars[16*lane +: 16]),
                .lane_kind(kind),
                .pattern  (patterns[4*lane +: 4]),
                .phy_char (phy[lane])
            );
        end
    endgenerate

    // GOLDEN COMPUTATION
    // The scrambler is stepped one bit at a time as written in the character format.
    function [15:0] step_bits;
        input [15:0] state;
        integer i;
        reg [15:0] s;
        begin
            s = state;
            for (i = 0; i < 16; i = i + 1) begin
                s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
            end
            step_bits = s;
        end
    endfunction

    // GF(2^8) product with alpha^power, by repeated doubling.
    function [7:0] times_alpha;
        input [7:0] a;
        input integer power;
        integer i;
        reg [7:0] r;
        begin
            r = a;
            for (i = 0; i < power; i = i + 1) begin
                r = {r[6:0], 1'b0} ^ (r[7] ? 8'h1D : 8'h00);
            end
            times_alpha = r;
        end
    endfunction

    reg  [15:0] golden_scrambler [0:3];
    reg  [3:0]  golden_pattern_last [0:3];
    reg         golden_idle_last [0:3];
    reg  [17:0] expected_lane [0:3][0:DEPTH-1];
    reg  [3:0]  patterns_at [0:3][0:DEPTH-1];
    reg  [2:0]  expected_kind [0:DEPTH-1];

    task golden;
        input integer n;
        integer k;
        reg [15:0] seed_word;
        reg [15:0] w;
        reg [3:0]  pat;
        reg        restart;
        reg [17:0] value;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                seed_word = 16'hFFFF - k;
                pat = patterns[4*k +: 4];
                value = 18'd0;
                case (kind)
                    KIND_SR: begin
                        value = {2'b00, 16'hE4B1};
                        golden_scrambler[k] = seed_word;
                    end
                    KIND_SRL: begin
                        value = {2'b00, 16'h1B4E};
                        golden_scrambler[k] = seed_word;
                    end
                    KIND_SSB: value = {2'b00, 16'h8D72};
                    KIND_VIDEO: begin
                        value = {2'b01, chars[16*k +: 16] ^ golden_scrambler[k]};
                        golden_scrambler[k] = step_bits(golden_scrambler[k]);
                    end
                    KIND_ISLAND: begin
                        value = {2'b10, chars[16*k +: 16] ^ golden_scrambler[k]};
                        golden_scrambler[k] = step_bits(golden_scrambler[k]);
                    end
                    KIND_GAP: begin
                        value = {2'b00, 16'h728D};
                        golden_scrambler[k] = step_bits(golden_scrambler[k]);
                    end
                    KIND_PARITY: value = 18'd0;
                    default: begin
                        restart = !golden_idle_last[k] || pat != golden_pattern_last[k];
                        w = restart ? seed_word : golden_scrambler[k];
                        golden_scrambler[k] = step_bits(w);
                        case (pat)
                            4'd1: value = 18'h3FFFF;
                            4'd2: value = 18'h00000;
                            4'd3: value = 18'h2AAAA;
                            4'd4: value = 18'h3FE00;
                            4'd5: value = {2'b01, w};
                            4'd6: value = {2'b01, w ^ 16'hFFFF};
                            4'd7: value = {2'b01, w ^ 16'h5555};
                            4'd8: value = {2'b01, w ^ 16'hAAAA};
                            default: value = {2'b00, 16'h728D};
                        endcase
                    end
                endcase
                golden_idle_last[k] = kind == KIND_IDLE;
                golden_pattern_last[k] = pat;
                if (pat == 4'hF) begin
                    value = 18'd0;
                end
                expected_lane[k][n] = value;
            end
            expected_kind[n] = kind;
        end
    endtask

    // OUTPUT CHECK
    // Every data and parity symbol as sent enters the syndromes at alpha^0 to alpha^3; a block of
    // 251 data and 4 parity characters must leave all of them zero.
    reg     [7:0] syndrome_high [0:3][0:3];
    reg     [7:0] syndrome_low [0:3][0:3];
    integer block_symbols [0:3];
    integer blocks_checked;
    integer checked;

    task syndrome_clear;
        input integer k;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1) begin
                syndrome_high[k][j] = 8'd0;
                syndrome_low[k][j] = 8'd0;
            end
            block_symbols[k] = 0;
        end
    endtask

    task syndrome_add;
        input integer k;
        input [15:0] symbol;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1) begin
                syndrome_high[k][j] = times_alpha(syndrome_high[k][j], j) ^ symbol[15:8];
                syndrome_low[k][j] = times_alpha(syndrome_low[k][j], j) ^ symbol[7:0];
            end
            block_symbols[k] = block_symbols[k] + 1;
        end
    endtask

    integer k;
    integer j;
    integer n;
    reg     [2:0] out_kind;
    reg     [17:0] want;

    always @(posedge clk) begin
        #0.1;
        n = cycle - LATENCY;
        if (rst_n && n >= 0) begin
            out_kind = expected_kind[n % DEPTH];
            for (k = 0; k < 4; k = k + 1) begin
                want = expected_lane[k][n % DEPTH];
                if (patterns_at[k][n % DEPTH] == 4'hF) begin
                    if (phy[k] !== 18'd0) begin
                        errors = errors + 1;
                        if (errors < 10) $display("ERROR cycle %0d lane %0d: off lane drives %h", n, k, phy[k]);
                    end
                end else if (out_kind == KIND_PARITY) begin
                    if (phy[k][17:16] !== 2'b11) begin
                        errors = errors + 1;
                        if (errors < 10) $display("ERROR cycle %0d lane %0d: parity type %b", n, k, phy[k][17:16]);
                    end
                    syndrome_add(k, phy[k][15:0]);
                    if (block_symbols[k] == 255) begin
                        for (j = 0; j < 4; j = j + 1) begin
                            if (syndrome_high[k][j] !== 8'd0 || syndrome_low[k][j] !== 8'd0) begin
                                errors = errors + 1;
                                if (errors < 10) $display("ERROR cycle %0d lane %0d: syndrome %0d is %h %h", n, k, j, syndrome_high[k][j], syndrome_low[k][j]);
                            end
                        end
                        if (k == 0) blocks_checked = blocks_checked + 1;
                        syndrome_clear(k);
                    end
                end else begin
                    if (phy[k] !== want) begin
                        errors = errors + 1;
                        if (errors < 10) $display("ERROR cycle %0d lane %0d kind %0d pattern %0d: got %h want %h", n, k, out_kind, patterns_at[k][n % DEPTH], phy[k], want);
                    end
                    checked = checked + 1;
                    if (out_kind == KIND_VIDEO || out_kind == KIND_ISLAND || out_kind == KIND_GAP) begin
                        syndrome_add(k, phy[k][15:0]);
                    end else begin
                        syndrome_clear(k);
                    end
                end
            end
        end
    end

    // STIMULUS
    task drive;
        input [2:0] next_kind;
        integer i;
        begin
            @(negedge clk);
            kind = next_kind;
            patterns = patterns_next;
            for (i = 0; i < 4; i = i + 1) begin
                chars[16*i +: 16] = $random(seed);
                patterns_at[i][cycle % DEPTH] = patterns[4*i +: 4];
            end
            golden(cycle % DEPTH);
            cycle = cycle + 1;
        end
    endtask

    task super_block;
        input [2:0] start;
        integer b;
        integer i;
        reg [2:0] data_kind;
        begin
            drive(start);
            for (b = 0; b < 4; b = b + 1) begin
                for (i = 0; i < 251; i = i + 1) begin
                    case ({$random(seed)} % 3)
                        0: data_kind = KIND_VIDEO;
                        1: data_kind = KIND_ISLAND;
                        default: data_kind = KIND_GAP;
                    endcase
                    drive(data_kind);
                end
                for (i = 0; i < 4; i = i + 1) begin
                    drive(KIND_PARITY);
                end
            end
        end
    endtask

    integer p;
    integer r;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        errors = 0;
        cycle = 0;
        checked = 0;
        blocks_checked = 0;
        kind = KIND_IDLE;
        chars = 64'd0;
        patterns = 16'd0;
        patterns_next = 16'd0;
        for (k = 0; k < 4; k = k + 1) begin
            golden_scrambler[k] = 16'hFFFF - k;
            golden_pattern_last[k] = 4'hF;
            golden_idle_last[k] = 1'b0;
            syndrome_clear(k);
        end

        // reset
        repeat (4) @(negedge clk);
        if (phy[0] !== 18'd0 || phy[3] !== 18'd0) begin
            errors = errors + 1;
            $display("ERROR output not zero in reset");
        end
        rst_n = 1'b1;

        // framing with all lanes on
        super_block(KIND_SR);
        super_block(KIND_SSB);

        // training patterns, each lane its own
        for (p = 0; p < 40; p = p + 1) begin
            patterns_next = {$random(seed)} % 16'hFFFF;
            for (k = 0; k < 4; k = k + 1) begin
                if (patterns_next[4*k +: 4] > 4'd8) patterns_next[4*k +: 4] = patterns_next[4*k +: 4] - 4'd8;
            end
            repeat (1 + {$random(seed)} % 12) drive(KIND_IDLE);
        end

        // same pattern across a data run restarts from the seed
        patterns_next = 16'h5555;
        repeat (5) drive(KIND_IDLE);
        super_block(KIND_SRL);
        repeat (5) drive(KIND_IDLE);

        // lane 3 off, then on again
        patterns_next = 16'hF876;
        repeat (10) drive(KIND_IDLE);
        super_block(KIND_SR);
        patterns_next = 16'h0000;
        repeat (10) drive(KIND_IDLE);
        super_block(KIND_SR);
        patterns_next = 16'hFFFF;
        repeat (20) drive(KIND_IDLE);

        repeat (LATENCY + 2) drive(KIND_IDLE);

        $display("FIGURE lane_characters_checked %0d", checked);
        $display("FIGURE lane_blocks_checked %0d", blocks_checked);
        if (blocks_checked != 20) begin
            errors = errors + 1;
            $display("ERROR %0d blocks checked, 20 expected", blocks_checked);
        end
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule

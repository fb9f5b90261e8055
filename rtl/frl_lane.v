// One link lane from the scheduler's character to the PHY output register.
module frl_lane #(
    parameter LANE = 0
) (
    input             clk,
    input             rst_n,
    input      [15:0] lane_char,
    input      [2:0]  lane_kind,
    input      [3:0]  pattern,
    output reg [17:0] phy_char
);

    // CHARACTER KINDS
    localparam KIND_IDLE   = 3'd0;
    localparam KIND_SR     = 3'd1;
    localparam KIND_SRL    = 3'd2;
    localparam KIND_SSB    = 3'd3;
    localparam KIND_VIDEO  = 3'd4;
    localparam KIND_ISLAND = 3'd5;
    localparam KIND_GAP    = 3'd6;
    localparam KIND_PARITY = 3'd7;

    // CONTROL CODES
    localparam [15:0] CODE_SR  = 16'hE4B1;
    localparam [15:0] CODE_SRL = 16'h1B4E;
    localparam [15:0] CODE_SSB = 16'h8D72;
    localparam [15:0] CODE_GAP = 16'h728D;

    // The link registers send pattern code 15, which training never uses, for a lane that is off.
    localparam [3:0] PATTERN_OFF = 4'hF;

    localparam [15:0] SEED = 16'hFFFF - LANE;

    // Sixteen scrambler steps as one XOR network.
    function [15:0] scramble_step;
        input [15:0] state;
        integer i;
        reg [15:0] next;
        begin
            next = state;
            for (i = 0; i < 16; i = i + 1) begin
                next = {next[14:0], next[15] ^ next[4] ^ next[3] ^ next[2]};
            end
            scramble_step = next;
        end
    endfunction

    localparam [15:0] SEED_STEPPED = scramble_step(SEED);

    // Product in GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1. Every use has a constant factor.
    function [7:0] gf_multiply;
        input [7:0] a;
        input [7:0] b;
        integer i;
        reg [7:0] product;
        reg [7:0] term;
        begin
            product = 8'd0;
            term = a;
            for (i = 0; i < 8; i = i + 1) begin
                if (b[i]) begin
                    product = product ^ term;
                end
                term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
            end
            gf_multiply = product;
        end
    endfunction

    // One RS(255,251) encoder step, remainder held as {r3, r2, r1, r0}.
    function [31:0] parity_step;
        input [31:0] remainder;
        input [7:0]  symbol;
        reg   [7:0]  feedback;
        begin
            feedback = symbol ^ remainder[31:24];
            parity_step[31:24] = remainder[23:16] ^ gf_multiply(feedback, 8'd15);
            parity_step[23:16] = remainder[15:8] ^ gf_multiply(feedback, 8'd54);
            parity_step[15:8]  = remainder[7:0] ^ gf_multiply(feedback, 8'd120);
            parity_step[7:0]   = gf_multiply(feedback, 8'd64);
        end
    endfunction

    // INPUT REGISTER (CYCLE 3)
    reg [15:0] input_char;
    reg [2:0]  input_kind;
    reg [3:0]  input_pattern;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_kind <= KIND_IDLE;
            input_pattern <= PATTERN_OFF;
        end else begin
            input_kind <= lane_kind;
            input_pattern <= pattern;
        end
    end

    always @(posedge clk) begin
        input_char <= lane_char;
    end

    // SCRAMBLER (CYCLE 4)
    reg  [15:0] scrambler;
    reg  [3:0]  pattern_last;
    reg         idle_last;
    reg  [15:0] scramble_char;
    reg  [1:0]  scramble_tag;
    reg  [2:0]  scramble_kind;
    reg         scramble_off;

    wire input_idle = input_kind == KIND_IDLE;
    wire input_data = input_kind == KIND_VIDEO || input_kind == KIND_ISLAND || input_kind == KIND_GAP;
    wire input_start = input_kind == KIND_SR || input_kind == KIND_SRL;

    // The pattern generator restarts from the seed when the pattern changes or training patterns begin
    wire pattern_restart = input_idle && (!idle_last || input_pattern != pattern_last);

    wire [15:0] word = pattern_restart ? SEED : scrambler;

    always @(posedge clk) begin
        if (!rst_n) begin
            scrambler <= SEED;
            pattern_last <= PATTERN_OFF;
            idle_last <= 1'b0;
        end else begin
            pattern_last <= input_pattern;
            idle_last <= input_idle;
            if (input_start) begin
                scrambler <= SEED;
            end else if (pattern_restart) begin
                scrambler <= SEED_STEPPED;
            end else if (input_data || input_idle) begin
                scrambler <= scramble_step(scrambler);
            end
        end
    end

    // training pattern
    reg [15:0] pattern_char;
    reg [1:0]  pattern_tag;

    always @(*) begin
        case (input_pattern)
            4'd1: begin
                pattern_tag = 2'b11;
                pattern_char = 16'hFFFF;
            end
            4'd2: begin
                pattern_tag = 2'b00;
                pattern_char = 16'h0000;
            end
            4'd3: begin
                pattern_tag = 2'b10;
                pattern_char = 16'hAAAA;
            end
            4'd4: begin
                pattern_tag = 2'b11;
                pattern_char = 16'hFE00;
            end
            4'd5: begin
                pattern_tag = 2'b01;
                pattern_char = word;
            end
            4'd6: begin
                pattern_tag = 2'b01;
                pattern_char = ~word;
            end
            4'd7: begin
                pattern_tag = 2'b01;
                pattern_char = word ^ 16'h5555;
            end
            4'd8: begin
                pattern_tag = 2'b01;
                pattern_char = word ^ 16'hAAAA;
            end
            default: begin
                pattern_tag = 2'b00;
                pattern_char = CODE_GAP;
            end
        endcase
    end

    // character and type
    reg [15:0] scramble_next;
    reg [1:0]  tag_next;

    always @(*) begin
        case (input_kind)
            KIND_SR: begin
                tag_next = 2'b00;
                scramble_next = CODE_SR;
            end
            KIND_SRL: begin
                tag_next = 2'b00;
                scramble_next = CODE_SRL;
            end
            KIND_SSB: begin
                tag_next = 2'b00;
                scramble_next = CODE_SSB;
            end
            KIND_VIDEO: begin
                tag_next = 2'b01;
                scramble_next = input_char ^ scrambler;
            end
            KIND_ISLAND: begin
                tag_next = 2'b10;
                scramble_next = input_char ^ scrambler;
            end
            KIND_GAP: begin
                tag_next = 2'b00;
                scramble_next = CODE_GAP;
            end
            KIND_PARITY: begin
                tag_next = 2'b11;
                scramble_next = 16'h0000;
            end
            default: begin
                tag_next = pattern_tag;
                scramble_next = pattern_char;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            scramble_kind <= KIND_IDLE;
            scramble_off <= 1'b1;
        end else begin
            scramble_kind <= input_kind;
            scramble_off <= input_pattern == PATTERN_OFF;
        end
    end

    always @(posedge clk) begin
        scramble_char <= scramble_next;
        scramble_tag <= tag_next;
    end

    // REED-SOLOMON PARITY (CYCLE 5)
    reg [31:0] parity_high;
    reg [31:0] parity_low;
    reg [15:0] parity_char;
    reg [1:0]  parity_tag;
    reg        parity_off;

    wire scramble_data = scramble_kind == KIND_VIDEO || scramble_kind == KIND_ISLAND || scramble_kind == KIND_GAP;
    wire scramble_parity = scramble_kind == KIND_PARITY;

    // Sending a parity character shifts the remainder up, so it is zero again after the fourth one.
    always @(posedge clk) begin
        if (!rst_n) begin
            parity_high <= 32'd0;
            parity_low <= 32'd0;
        end else if (scramble_data) begin
            parity_high <= parity_step(parity_high, scramble_char[15:8]);
            parity_low <= parity_step(parity_low, scramble_char[7:0]);
        end else if (scramble_parity) begin
            parity_high <= {parity_high[23:0], 8'd0};
            parity_low <= {parity_low[23:0], 8'd0};
        end else begin
            parity_high <= 32'd0;
            parity_low <= 32'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            parity_off <= 1'b1;
        end else begin
            parity_off <= scramble_off;
        end
    end

    always @(posedge clk) begin
        parity_tag <= scramble_tag;
        if (scramble_parity) begin
            parity_char <= {parity_high[31:24], parity_low[31:24]};
        end else begin
            parity_char <= scramble_char;
        end
    end

    // 16B18B ENCODE (CYCLE 6)
    reg [17:0] encode_char;

    always @(posedge clk) begin
        if (!rst_n || parity_off) begin
            encode_char <= 18'd0;
        end else begin
            encode_char <= {parity_tag, parity_char};
        end
    end

    // OUTPUT REGISTER (CYCLE 7)
    always @(posedge clk) begin
        if (!rst_n) begin
            phy_char <= 18'd0;
        end else begin
            phy_char <= encode_char;
        end
    end

endmodule

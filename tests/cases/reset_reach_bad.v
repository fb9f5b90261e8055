// Bad case for reset_reach.py: a synchronized reset gates a ready output and a flag it does not reset.
module reset_reach_bad (
    input  clk,
    input  rst_n,
    input  count_rst_n,
    input  valid,
    input  last,
    output ready,
    output pending
);

    // RESET SYNCHRONIZERS
    reg [1:0] sync;
    reg [1:0] count_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sync <= 2'b00;
        else
            sync <= {sync[0], 1'b1};
    end

    always @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n)
            count_sync <= 2'b00;
        else
            count_sync <= {count_sync[0], 1'b1};
    end

    wire local_rst_n = sync[1];
    wire count_local_rst_n = count_sync[1];

    // HANDSHAKE
    reg open;

    assign ready = open && local_rst_n;

    wire accept = valid && ready;

    always @(posedge clk) begin
        if (!local_rst_n)
            open <= 1'b1;
        else if (accept && last)
            open <= 1'b0;
    end

    // The flag is reset by the other reset only, so the gated accept reaches it.
    reg mid_packet;

    always @(posedge clk) begin
        if (!count_local_rst_n)
            mid_packet <= 1'b0;
        else if (accept)
            mid_packet <= !last;
    end

    assign pending = mid_packet;

endmodule

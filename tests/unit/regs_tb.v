`timescale 1ns/1ps

module regs_tb;

    // CLOCK AND DEVICE
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.84175 clk = !clk;

    reg  [7:0]  awaddr = 8'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         wvalid = 1'b0;
    reg         bready = 1'b0;
    reg  [7:0]  araddr = 8'd0;
    reg         arvalid = 1'b0;
    reg         rready = 1'b0;
    reg  [31:0] link_status = 32'h0000_0A5C;
    reg  [31:0] lane_status = 32'h0F55_1234;
    reg  [4:0]  events = 5'd0;
    reg  [15:0] pixels_dropped = 16'd11;
    reg  [15:0] lines_adjusted = 16'd22;
    reg  [15:0] packets = 16'd33;
    reg  [15:0] packets_malformed = 16'd44;

    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    wire        irq;
    wire        link_en;
    wire [12:0] h_active;
    wire [1:0]  fmt;
    wire [7:0]  sr_period;
    wire [15:0] train_timeout;
    wire        video_clear;
    wire        island_clear;

    frl_regs u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axi_awaddr     (awaddr),
        .s_axi_awvalid    (awvalid),
        .s_axi_awready    (awready),
        .s_axi_wdata      (wdata),
        .s_axi_wstrb      (wstrb),
        .s_axi_wvalid     (wvalid),
        .s_axi_wready     (wready),
        .s_axi_bresp      (bresp),
        .s_axi_bvalid     (bvalid),
        .s_axi_bready     (bready),
        .s_axi_araddr     (araddr),
        .s_axi_arvalid    (arvalid),
        .s_axi_arready    (arready),
        .s_axi_rdata      (rdata),
        .s_axi_rresp      (rresp),
        .s_axi_rvalid     (rvalid),
        .s_axi_rready     (rready),
        .irq              (irq),
        .link_en          (link_en),
        .h_active         (h_active),
        .fmt              (fmt),
        .sr_period        (sr_period),
        .train_timeout    (train_timeout),
        .link_status      (link_status),
        .lane_status      (lane_status),
        .event_link_down  (events[0]),
        .event_rate_step  (events[1]),
        .event_link_up    (events[2]),
        .drop_event       (events[3]),
        .error_event      (events[4]),
        .pixels_dropped   (pixels_dropped),
        .lines_adjusted   (lines_adjusted),
        .packets          (packets),
        .packets_malformed(packets_malformed),
        .video_clear      (video_clear),
        .island_clear     (island_clear)
    );

    integer errors = 0;
    integer checks = 0;

    task check;
        input [31:0] got;
        input [31:0] want;
        input [8*48-1:0] what;
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns %0s: got %h want %h", $realtime, what, got, want);
            end
        end
    endtask

    // AXI MASTER
    // Inputs change after the falling edge; handshakes are sampled just before the rising edge.
    reg [31:0] read_data;
    reg [1:0]  read_resp;
    reg [1:0]  write_resp;

    task write_word;
        input [7:0]  address;
        input [31:0] data;
        input [3:0]  strobe;
        begin
            @(negedge clk);
            awaddr = address;
            wdata = data;
            wstrb = strobe;
            awvalid = 1'b1;
            wvalid = 1'b1;
            bready = 1'b1;
            #0.8;
            while (!(awready && wready)) begin
                @(negedge clk);
                #0.8;
            end
            @(negedge clk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            check(bvalid, 1'b1, "bvalid in the cycle after the write");
            write_resp = bresp;
            @(negedge clk);
            bready = 1'b0;
        end
    endtask

    task read_word;
        input [7:0] address;
        begin
            @(negedge clk);
            araddr = address;
            arvalid = 1'b1;
            rready = 1'b1;
            #0.8;
            while (!arready) begin
                @(negedge clk);
                #0.8;
            end
            @(negedge clk);
            arvalid = 1'b0;
            check(rvalid, 1'b1, "rvalid in the cycle after the read");
            read_data = rdata;
            read_resp = rresp;
            @(negedge clk);
            rready = 1'b0;
        end
    endtask

    // COUNTER CLEARS
    integer video_clears = 0;
    integer island_clears = 0;

    always @(posedge clk) begin
        if (video_clear) video_clears = video_clears + 1;
        if (island_clear) island_clears = island_clears + 1;
    end

    initial begin
        // READIES IN RESET
        repeat (3) @(negedge clk);
        check({awready, wready, arready, irq, bvalid, rvalid}, 6'd0, "ports quiet in reset");

        // first cycle after release: a write and a read are offered at once
        awaddr = 8'h04;
        wdata = 32'h1;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        araddr = 8'h04;
        arvalid = 1'b1;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        #0.01;
        check({awready, wready, arready}, 3'b111, "readies in the first cycle after reset");
        @(posedge clk);
        #0.1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        check({bvalid, rvalid}, 2'b11, "responses after the first cycle");
        check(rdata, 32'h0, "read beside a write returns the old value");
        check(link_en, 1'b1, "write in the first cycle");
        check({awready, wready, arready}, 3'b000, "readies low while responses pend");
        bready = 1'b1;
        rready = 1'b1;
        @(posedge clk);
        #0.1;
        bready = 1'b0;
        rready = 1'b0;
        check({awready, wready, arready}, 3'b111, "readies back after responses");

        // DEFAULTS AND FIELDS
        read_word(8'h00);
        check(read_data, 32'h46524C31, "ID");
        read_word(8'h03);
        check(read_data, 32'h46524C31, "address bits 1:0 ignored");
        read_word(8'h08);
        check(read_data, {14'd0, 2'd1, 3'd0, 13'd3840}, "VIDEO default");
        read_word(8'h0C);
        check(read_data, {16'd1024, 8'd0, 8'd16}, "LINK default");
        check(train_timeout, 16'd1024, "train_timeout output");
        read_word(8'h10);
        check(read_data, link_status, "STATUS");
        read_word(8'h14);
        check(read_data, lane_status, "LANES");
        read_word(8'h20);
        check(read_data, {16'd22, 16'd11}, "VIDEO_COUNT");
        read_word(8'h24);
        check(read_data, {16'd44, 16'd33}, "ISLAND_COUNT");
        check(read_resp, 2'd0, "OKAY on a known address");

        // unknown addresses
        read_word(8'h28);
        check(read_resp, 2'd2, "SLVERR on a read of 0x28");
        check(read_data, 32'h0, "zero on a read of 0x28");
        read_word(8'hFC);
        check(read_resp, 2'd2, "SLVERR on a read of 0xFC");
        write_word(8'h28, 32'hFFFF_FFFF, 4'hF);
        check(write_resp, 2'd2, "SLVERR on a write of 0x28");
        write_word(8'h00, 32'h0, 4'hF);
        check(write_resp, 2'd0, "OKAY on a write to ID");
        read_word(8'h00);
        check(read_data, 32'h46524C31, "ID unchanged by a write");

        // byte strobes
        write_word(8'h08, 32'h0003_1FFF, 4'b0001);
        read_word(8'h08);
        check(read_data, {14'd0, 2'd1, 3'd0, 13'h0FFF}, "VIDEO byte 0 only");
        write_word(8'h08, 32'h0003_0000, 4'b0110);
        read_word(8'h08);
        check(read_data, {14'd0, 2'd3, 3'd0, 13'h00FF}, "VIDEO bytes 1 and 2");
        check(fmt, 2'd2, "FORMAT 3 taken as 2");
        write_word(8'h08, 32'h0, 4'b0011);
        check(h_active, 13'd1, "H_ACTIVE 0 taken as 1");
        write_word(8'h0C, 32'h0000_0000, 4'b1111);
        check(sr_period, 8'd1, "SR_PERIOD 0 taken as 1");
        check(train_timeout, 16'd0, "TRAIN_TIMEOUT 0 passed on");
        write_word(8'h0C, 32'hABCD_0020, 4'b1001);
        read_word(8'h0C);
        check(read_data, {16'hAB00, 8'd0, 8'h20}, "LINK bytes 0 and 3");

        // READ AND WRITE OF ONE REGISTER IN ONE CYCLE
        write_word(8'h1C, 32'h0000_0005, 4'hF);
        @(negedge clk);
        awaddr = 8'h1C;
        wdata = 32'h0000_001A;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        araddr = 8'h1C;
        arvalid = 1'b1;
        #0.8;
        check({awready, wready, arready}, 3'b111, "write and read offered together");
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        check(rdata, 32'h5, "read in the write's cycle returns the old value");
        bready = 1'b1;
        rready = 1'b1;
        @(negedge clk);
        bready = 1'b0;
        rready = 1'b0;
        read_word(8'h1C);
        check(read_data, 32'h1A, "write in the read's cycle took effect");

        // ADDRESS AND DATA IN DIFFERENT CYCLES
        @(negedge clk);
        awaddr = 8'h04;
        awvalid = 1'b1;
        bready = 1'b1;
        @(negedge clk);
        awvalid = 1'b0;
        awaddr = 8'h1C;
        check({awready, wready}, 2'b01, "address held, data awaited");
        @(negedge clk);
        wdata = 32'h0;
        wstrb = 4'hF;
        wvalid = 1'b1;
        @(negedge clk);
        wvalid = 1'b0;
        check({bvalid, link_en}, 2'b10, "write done when the data came");
        @(negedge clk);
        bready = 1'b0;
        @(negedge clk);
        wdata = 32'h1;
        wvalid = 1'b1;
        bready = 1'b1;
        @(negedge clk);
        wvalid = 1'b0;
        wdata = 32'h0;
        wstrb = 4'h0;
        check({awready, wready}, 2'b10, "data held, address awaited");
        @(negedge clk);
        awaddr = 8'h04;
        awvalid = 1'b1;
        @(negedge clk);
        awvalid = 1'b0;
        check({bvalid, link_en}, 2'b11, "write done when the address came");
        @(negedge clk);
        bready = 1'b0;

        // RESPONSE BACK-PRESSURE
        @(negedge clk);
        awaddr = 8'h1C;
        wdata = 32'h1F;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        repeat (3) begin
            @(negedge clk);
            check({bvalid, awready, wready}, 3'b100, "bvalid held without bready");
        end
        bready = 1'b1;
        @(negedge clk);
        bready = 1'b0;
        check({bvalid, awready, wready}, 3'b011, "bvalid taken");

        // INTERRUPT
        write_word(8'h18, 32'h1F, 4'hF);
        @(negedge clk);
        check(irq, 1'b0, "irq low with status clear");
        events = 5'b00100;
        @(negedge clk);
        events = 5'b0;
        @(negedge clk);
        check(irq, 1'b1, "irq after LINK_UP");
        read_word(8'h18);
        check(read_data, 32'h4, "IRQ_STATUS LINK_UP");

        // vclk events last two vclk cycles, one aclk cycle
        events = 5'b01000;
        @(negedge clk);
        events = 5'b0;
        read_word(8'h18);
        check(read_data, 32'hC, "IRQ_STATUS VIDEO_DROP");

        // clear of a bit in the cycle of its event: the event wins
        @(negedge clk);
        awaddr = 8'h18;
        wdata = 32'h1F;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        bready = 1'b1;
        events = 5'b00100;
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        events = 5'b0;
        @(negedge clk);
        bready = 1'b0;
        read_word(8'h18);
        check(read_data, 32'h4, "event wins over the clear");
        write_word(8'h18, 32'h4, 4'hF);
        read_word(8'h18);
        check(read_data, 32'h0, "W1C clears");
        @(negedge clk);
        check(irq, 1'b0, "irq low after the clear");

        // every event bit
        events = 5'b11111;
        @(negedge clk);
        events = 5'b0;
        read_word(8'h18);
        check(read_data, 32'h1F, "all five events");
        write_word(8'h1C, 32'h0, 4'hF);
        @(negedge clk);
        @(negedge clk);
        check(irq, 1'b0, "irq low with nothing enabled");

        // COUNTER CLEARS
        write_word(8'h20, 32'h0, 4'h0);
        write_word(8'h24, 32'h0, 4'hF);
        write_word(8'h24, 32'h0, 4'hF);
        @(negedge clk);
        check(video_clears, 1, "one video clear pulse");
        check(island_clears, 2, "two island clear pulses");

        // RESET IN MID-TRAFFIC
        write_word(8'h1C, 32'h1, 4'hF);
        events = 5'b00001;
        @(negedge clk);
        events = 5'b0;
        @(negedge clk);
        awaddr = 8'h04;
        wdata = 32'h1;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        araddr = 8'h00;
        arvalid = 1'b1;
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        check({bvalid, rvalid, irq}, 3'b111, "responses and irq pending before the reset");
        #0.3;
        rst_n = 1'b0;
        #0.01;
        check({awready, wready, arready, bvalid, rvalid, irq}, 6'd0, "ports low at once in reset");
        repeat (3) @(negedge clk);
        check(link_en, 1'b0, "LINK_EN default after reset");
        rst_n = 1'b1;
        read_word(8'h18);
        check(read_data, 32'h0, "IRQ_STATUS default after reset");
        read_word(8'h1C);
        check(read_data, 32'h0, "IRQ_ENABLE default after reset");

        $display("FIGURE regs_checks %0d", checks);
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule

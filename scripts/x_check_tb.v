`timescale 1ps/1ps

module x_check_tb;

    // TIMES
    localparam VCLK_HALF = 421;
    localparam HI_HALF = 750;
    localparam LO_HALF = 1500;
    localparam SCAN_HALF = 5000;
    localparam RESET_TIME = 16 * 2 * LO_HALF;
    localparam SETTLE_TIME = 300000;
    localparam IDLE_TIME = 500000;
    localparam TRAIN_TIME = 1000000;
    localparam SAMPLE_STEP = 100;

    // CLOCKS
    // aclk is vclk divided by 2 with rising edges aligned. Both are set in one block so that their
    // registers see each other's old values at a shared edge.
    reg vclk = 1'b0;
    reg aclk = 1'b0;
    reg lclk_hi = 1'b0;
    reg lclk_lo = 1'b0;
    reg scan_clk = 1'b0;

    initial begin
        #137;
        forever begin
            vclk = 1'b1;
            aclk = !aclk;
            #(VCLK_HALF);
            vclk = 1'b0;
            #(VCLK_HALF);
        end
    end

    initial begin
        #311;
        forever #(HI_HALF) lclk_hi = !lclk_hi;
    end

    initial begin
        #1229;
        forever #(LO_HALF) lclk_lo = !lclk_lo;
    end

    initial begin
        #2003;
        forever #(SCAN_HALF) scan_clk = !scan_clk;
    end

    // INPUTS
    reg         vclk_rst_n = 1'b0;
    reg         aclk_rst_n = 1'b0;
    reg         lclk_rst_n = 1'b0;
    reg  [7:0]  awaddr = 8'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg         wvalid = 1'b0;
    reg  [7:0]  araddr = 8'd0;
    reg         arvalid = 1'b0;

    // OUTPUTS
    wire        isl_ready;
    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;
    wire        irq;
    wire [7:0]  scan_out;
    wire [17:0] lane0;
    wire [17:0] lane1;
    wire [17:0] lane2;
    wire [17:0] lane3;
    wire [3:0]  lane_en;
    wire [7:0]  ffe;
    wire [2:0]  rate;

    frl_tx u_dut (
        .vclk         (vclk),
        .aclk         (aclk),
        .vclk_rst_n   (vclk_rst_n),
        .aclk_rst_n   (aclk_rst_n),
        .lclk_hi      (lclk_hi),
        .lclk_lo      (lclk_lo),
        .lclk_rst_n   (lclk_rst_n),
        .vid_data     (36'd0),
        .vid_valid    (1'b0),
        .vid_de       (1'b0),
        .vid_hsync    (1'b0),
        .vid_vsync    (1'b0),
        .isl_data     (64'd0),
        .isl_valid    (1'b0),
        .isl_last     (1'b0),
        .isl_ready    (isl_ready),
        .s_axi_awaddr (awaddr),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata  (wdata),
        .s_axi_wstrb  (4'hF),
        .s_axi_wvalid (wvalid),
        .s_axi_wready (wready),
        .s_axi_bresp  (bresp),
        .s_axi_bvalid (bvalid),
        .s_axi_bready (1'b1),
        .s_axi_araddr (araddr),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_rdata  (rdata),
        .s_axi_rresp  (rresp),
        .s_axi_rvalid (rvalid),
        .s_axi_rready (1'b1),
        .scdc_status  (16'd0),
        .scdc_valid   (1'b0),
        .irq          (irq),
        .scan_clk     (scan_clk),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .phy_lane0    (lane0),
        .phy_lane1    (lane1),
        .phy_lane2    (lane2),
        .phy_lane3    (lane3),
        .phy_lane_en  (lane_en),
        .phy_ffe      (ffe),
        .phy_rate     (rate),
        .phy_ready    (1'b1)
    );

    // CHECKS
    // s_axi_rdata is left out while s_axi_rvalid is low, where its value is free.
    localparam PORTS = 19;
    reg         checking = 1'b0;
    integer     unknown_samples = 0;
    integer     samples = 0;
    integer     first_unknown [0:PORTS-1];
    reg [PORTS-1:0] unknown;
    integer     lclk_edges = 0;
    integer     errors = 0;
    integer     i;

    initial begin
        for (i = 0; i < PORTS; i = i + 1) first_unknown[i] = -1;
    end

    function [127:0] port_name;
        input integer index;
        begin
            case (index)
                0: port_name = "isl_ready";
                1: port_name = "s_axi_awready";
                2: port_name = "s_axi_wready";
                3: port_name = "s_axi_bresp";
                4: port_name = "s_axi_bvalid";
                5: port_name = "s_axi_arready";
                6: port_name = "s_axi_rresp";
                7: port_name = "s_axi_rvalid";
                8: port_name = "s_axi_rdata";
                9: port_name = "irq";
                10: port_name = "scan_out";
                11: port_name = "phy_lane0";
                12: port_name = "phy_lane1";
                13: port_name = "phy_lane2";
                14: port_name = "phy_lane3";
                15: port_name = "phy_lane_en";
                16: port_name = "phy_ffe";
                17: port_name = "phy_rate";
                default: port_name = "lclk";
            endcase
        end
    endfunction

    always @(posedge `LCLK_PATH) begin
        if (checking) lclk_edges = lclk_edges + 1;
    end

    always #(SAMPLE_STEP) begin
        if (checking) begin
            unknown[0] = ^isl_ready === 1'bx;
            unknown[1] = ^awready === 1'bx;
            unknown[2] = ^wready === 1'bx;
            unknown[3] = ^bresp === 1'bx;
            unknown[4] = ^bvalid === 1'bx;
            unknown[5] = ^arready === 1'bx;
            unknown[6] = ^rresp === 1'bx;
            unknown[7] = ^rvalid === 1'bx;
            unknown[8] = rvalid === 1'b1 && ^rdata === 1'bx;
            unknown[9] = ^irq === 1'bx;
            unknown[10] = ^scan_out === 1'bx;
            unknown[11] = ^lane0 === 1'bx;
            unknown[12] = ^lane1 === 1'bx;
            unknown[13] = ^lane2 === 1'bx;
            unknown[14] = ^lane3 === 1'bx;
            unknown[15] = ^lane_en === 1'bx;
            unknown[16] = ^ffe === 1'bx;
            unknown[17] = ^rate === 1'bx;
            unknown[18] = ^`LCLK_PATH === 1'bx;
            samples = samples + 1;
            if (unknown != 0) unknown_samples = unknown_samples + 1;
            for (i = 0; i < PORTS; i = i + 1) begin
                if (unknown[i] && first_unknown[i] < 0) begin
                    first_unknown[i] = $time;
                    errors = errors + 1;
                    $display("ERROR %0d ps: %0s is unknown", $time, port_name(i));
                end
            end
        end
    end

    // AXI ACCESSES
    reg [31:0] read_value;

    task axi_read;
        input [7:0] address;
        begin
            @(negedge aclk);
            araddr = address;
            arvalid = 1'b1;
            @(posedge aclk);
            while (arready !== 1'b1) @(posedge aclk);
            @(negedge aclk);
            arvalid = 1'b0;
            while (rvalid !== 1'b1) @(negedge aclk);
            read_value = rdata;
        end
    endtask

    task axi_write;
        input [7:0]  address;
        input [31:0] value;
        begin
            @(negedge aclk);
            awaddr = address;
            wdata = value;
            awvalid = 1'b1;
            wvalid = 1'b1;
            @(posedge aclk);
            while (awready !== 1'b1 || wready !== 1'b1) @(posedge aclk);
            @(negedge aclk);
            awvalid = 1'b0;
            wvalid = 1'b0;
            while (bvalid !== 1'b1) @(negedge aclk);
        end
    endtask

    // SEQUENCE
    // All three resets are held for 16 lclk_lo cycles with every clock running, and released together
    // between clock edges. The link is then started, so the lanes leave reset values and send training
    // characters.
    integer idle_edges;

    initial begin
        #(RESET_TIME + 53);
        vclk_rst_n = 1'b1;
        aclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        #(SETTLE_TIME);
        checking = 1'b1;

        #(IDLE_TIME);
        idle_edges = lclk_edges;
        axi_read(8'h00);
        if (read_value !== 32'h46524C31) begin
            errors = errors + 1;
            $display("ERROR ID reads %h", read_value);
        end
        axi_write(8'h04, 32'd1);
        #(TRAIN_TIME);

        $display("FIGURE x_samples %0d", samples);
        $display("FIGURE x_unknown_samples %0d", unknown_samples);
        $display("FIGURE x_lclk_edges_idle %0d", idle_edges);
        $display("FIGURE x_lclk_edges %0d", lclk_edges);
        $display("FIGURE x_phy_rate %0d", rate);
        $display("FIGURE x_phy_lane_en %b", lane_en);
        if (idle_edges < IDLE_TIME / (4 * LO_HALF) || lclk_edges - idle_edges < TRAIN_TIME / (4 * LO_HALF)) begin
            errors = errors + 1;
            $display("ERROR lclk does not run: %0d edges before the start and %0d after", idle_edges,
                lclk_edges - idle_edges);
        end
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL %0d errors", errors);
        $finish;
    end

endmodule

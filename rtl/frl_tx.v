// FRL transmit link layer for one HDMI 2.1 output port.
module frl_tx #(
    parameter PACK_WIDTH = 256
) (
    // CLOCKS AND RESETS
    input         vclk,
    input         aclk,
    input         vclk_rst_n,
    input         aclk_rst_n,
    input         lclk_hi,
    input         lclk_lo,
    input         lclk_rst_n,

    // VIDEO
    input  [35:0] vid_data,
    input         vid_valid,
    input         vid_de,
    input         vid_hsync,
    input         vid_vsync,

    // ISLAND PACKETS
    input  [63:0] isl_data,
    input         isl_valid,
    input         isl_last,
    output        isl_ready,

    // AXI4-LITE
    input  [7:0]  s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [7:0]  s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    // SCDC AND INTERRUPT
    input  [15:0] scdc_status,
    input         scdc_valid,
    output        irq,

    // TEST
    input         scan_clk,
    input         scan_en,
    input         test_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,

    // PHY
    output [17:0] phy_lane0,
    output [17:0] phy_lane1,
    output [17:0] phy_lane2,
    output [17:0] phy_lane3,
    output [3:0]  phy_lane_en,
    output [7:0]  phy_ffe,
    output [2:0]  phy_rate,
    input         phy_ready
);

    // CLOCKS
    wire vclk_int;
    wire aclk_int;
    wire lclk;
    wire on_hi;
    wire on_lo;
    wire sel_hi;

    frl_clock_mux u_vclk_mux (
        .clk      (vclk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (vclk_int)
    );

    frl_clock_mux u_aclk_mux (
        .clk      (aclk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (aclk_int)
    );

    frl_clock_switch u_clock_switch (
        .clk_hi   (lclk_hi),
        .clk_lo   (lclk_lo),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .sel_hi   (sel_hi),
        .clk      (lclk),
        .on_hi    (on_hi),
        .on_lo    (on_lo)
    );

    // RESETS
    wire v_rst_n;
    wire vf_rst_n;
    wire a_rst_n;
    wire al_rst_n;
    wire l_rst_n;
    wire lf_rst_n;
    wire on_lo_l;
    wire fifo_arst_n;

    assign fifo_arst_n = vclk_rst_n & lclk_rst_n;

    frl_reset_sync u_vclk_reset (
        .clk      (vclk_int),
        .arst_n   (vclk_rst_n),
        .hold     (1'b0),
        .test_mode(test_mode),
        .rst_n    (v_rst_n)
    );

    frl_reset_sync u_vclk_fifo_reset (
        .clk      (vclk_int),
        .arst_n   (fifo_arst_n),
        .hold     (1'b0),
        .test_mode(test_mode),
        .rst_n    (vf_rst_n)
    );

    frl_reset_sync u_aclk_reset (
        .clk      (aclk_int),
        .arst_n   (aclk_rst_n),
        .hold     (1'b0),
        .test_mode(test_mode),
        .rst_n    (a_rst_n)
    );

    frl_reset_sync u_aclk_link_reset (
        .clk      (aclk_int),
        .arst_n   (lclk_rst_n),
        .hold     (1'b0),
        .test_mode(test_mode),
        .rst_n    (al_rst_n)
    );

    // lclk leaves reset only once it runs from lclk_lo, so phy_rate can take 4x12
    frl_sync u_on_lo_sync (
        .clk(lclk),
        .d  (on_lo),
        .q  (on_lo_l)
    );

    frl_reset_sync u_lclk_reset (
        .clk      (lclk),
        .arst_n   (lclk_rst_n),
        .hold     (~on_lo_l),
        .test_mode(test_mode),
        .rst_n    (l_rst_n)
    );

    // After a vclk reset alone the read side leaves reset on whatever source lclk runs from,
    // and after an lclk reset it follows the link's own release.
    frl_reset_sync u_lclk_fifo_reset (
        .clk      (lclk),
        .arst_n   (fifo_arst_n),
        .hold     (~l_rst_n),
        .test_mode(test_mode),
        .rst_n    (lf_rst_n)
    );

    // REGISTERS
    wire        link_en;
    wire [12:0] cfg_h_active;
    wire [1:0]  cfg_fmt;
    wire [7:0]  cfg_sr_period;
    wire [15:0] cfg_train_timeout;
    wire        video_clear;
    wire        island_clear;
    wire [15:0] pixels_dropped;
    wire [15:0] lines_adjusted;
    wire [15:0] packets;
    wire [15:0] packets_malformed;
    wire        drop_event;
    wire        error_event;
    wire [31:0] link_status;
    wire [31:0] lane_status;
    wire        event_link_down;
    wire        event_rate_step;
    wire        event_link_up;

    frl_regs u_regs (
        .clk              (aclk_int),
        .rst_n            (a_rst_n),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .irq              (irq),
        .link_en          (link_en),
        .h_active         (cfg_h_active),
        .fmt              (cfg_fmt),
        .sr_period        (cfg_sr_period),
        .train_timeout    (cfg_train_timeout),
        .link_status      (link_status),
        .lane_status      (lane_status),
        .event_link_down  (event_link_down),
        .event_rate_step  (event_rate_step),
        .event_link_up    (event_link_up),
        .drop_event       (drop_event),
        .error_event      (error_event),
        .pixels_dropped   (pixels_dropped),
        .lines_adjusted   (lines_adjusted),
        .packets          (packets),
        .packets_malformed(packets_malformed),
        .video_clear      (video_clear),
        .island_clear     (island_clear)
    );

    // TRAINING AND LINK CONTROL
    wire        ctrl_req;
    wire        ctrl_ack;
    wire        ctrl_run;
    wire        ctrl_lanes4;
    wire [3:0]  ctrl_lane_en;
    wire [15:0] ctrl_pattern;
    wire [7:0]  ctrl_ffe;
    wire [2:0]  ctrl_rate;
    wire [7:0]  ctrl_sr_period;
    wire        sched_stopped;

    frl_training u_training (
        .clk          (aclk_int),
        .rst_n        (a_rst_n),
        .link_rst_n   (al_rst_n),
        .link_en      (link_en),
        .sr_period    (cfg_sr_period),
        .train_timeout(cfg_train_timeout),
        .scdc_status  (scdc_status),
        .scdc_valid   (scdc_valid),
        .phy_ready    (phy_ready),
        .on_hi        (on_hi),
        .on_lo        (on_lo),
        .sel_hi       (sel_hi),
        .ctrl_req     (ctrl_req),
        .ctrl_ack     (ctrl_ack),
        .ctrl_run     (ctrl_run),
        .ctrl_lanes4  (ctrl_lanes4),
        .ctrl_lane_en (ctrl_lane_en),
        .ctrl_pattern (ctrl_pattern),
        .ctrl_ffe     (ctrl_ffe),
        .ctrl_rate    (ctrl_rate),
        .ctrl_sr_period(ctrl_sr_period),
        .stopped      (sched_stopped),
        .link_status  (link_status),
        .lane_status  (lane_status),
        .event_link_down(event_link_down),
        .event_rate_step(event_rate_step),
        .event_link_up(event_link_up)
    );

    wire        run;
    wire        lanes4;
    wire [3:0]  lane_on;
    wire [15:0] lane_pattern;
    wire [7:0]  sr_period;
    wire        stopped;

    frl_link_regs u_link_regs (
        .clk        (lclk),
        .rst_n      (l_rst_n),
        .on_lo      (on_lo_l),
        .ctrl_req   (ctrl_req),
        .ctrl_ack   (ctrl_ack),
        .ctrl_run   (ctrl_run),
        .ctrl_lanes4(ctrl_lanes4),
        .ctrl_lane_en(ctrl_lane_en),
        .ctrl_pattern(ctrl_pattern),
        .ctrl_ffe   (ctrl_ffe),
        .ctrl_rate  (ctrl_rate),
        .ctrl_sr_period(ctrl_sr_period),
        .sched_stopped(stopped),
        .stopped    (sched_stopped),
        .run        (run),
        .lanes4     (lanes4),
        .lane_on    (lane_on),
        .pattern    (lane_pattern),
        .sr_period  (sr_period),
        .phy_rate   (phy_rate),
        .phy_ffe    (phy_ffe),
        .phy_lane_en(phy_lane_en)
    );

    // VIDEO PATH
    wire                  wr_valid;
    wire [PACK_WIDTH-1:0] wr_data;
    wire                  wr_space;
    wire [15:0]           rd_en;
    wire [111:0]          rd_addr;
    wire [1023:0]         rd_slice;
    wire [10:0]           rd_words;
    wire [10:0]           wr_words;

    frl_packer #(
        .PACK_WIDTH(PACK_WIDTH)
    ) u_packer (
        .clk           (vclk_int),
        .rst_n         (v_rst_n),
        .line_rst_n    (vf_rst_n),
        .test_mode     (test_mode),
        .vid_data      (vid_data),
        .vid_valid     (vid_valid),
        .vid_de        (vid_de),
        .vid_hsync     (vid_hsync),
        .vid_vsync     (vid_vsync),
        .cfg_h_active  (cfg_h_active),
        .cfg_fmt       (cfg_fmt),
        .count_clear   (video_clear),
        .wr_space      (wr_space),
        .wr_valid      (wr_valid),
        .wr_data       (wr_data),
        .pixels_dropped(pixels_dropped),
        .lines_adjusted(lines_adjusted),
        .drop_event    (drop_event)
    );

    frl_video_fifo #(
        .PACK_WIDTH(PACK_WIDTH)
    ) u_video_fifo (
        .wclk     (vclk_int),
        .wrst_n   (vf_rst_n),
        .wr_valid (wr_valid),
        .wr_data  (wr_data),
        .wr_space (wr_space),
        .rclk     (lclk),
        .rrst_n   (lf_rst_n),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_slice (rd_slice),
        .rd_words (rd_words),
        .wr_words (wr_words),
        .test_mode(test_mode)
    );

    // ISLAND PATH
    wire         pkt_valid;
    wire [287:0] pkt_data;
    wire         pkt_take;

    frl_island_fifo u_island_fifo (
        .wclk             (vclk_int),
        .wrst_n           (vf_rst_n),
        .vrst_n           (v_rst_n),
        .isl_data         (isl_data),
        .isl_valid        (isl_valid),
        .isl_last         (isl_last),
        .isl_ready        (isl_ready),
        .count_clear      (island_clear),
        .packets          (packets),
        .malformed        (packets_malformed),
        .error_event      (error_event),
        .rclk             (lclk),
        .rrst_n           (lf_rst_n),
        .pkt_valid        (pkt_valid),
        .pkt_data         (pkt_data),
        .pkt_take         (pkt_take),
        .test_mode        (test_mode)
    );

    // SCHEDULER
    wire [63:0] lane_char;
    wire [11:0] lane_kind;

    frl_scheduler #(
        .PACK_WIDTH(PACK_WIDTH)
    ) u_scheduler (
        .clk      (lclk),
        .rst_n    (l_rst_n),
        .flush_n  (lf_rst_n),
        .run      (run),
        .lanes4   (lanes4),
        .sr_period(sr_period),
        .wr_words (wr_words),
        .rd_en    (rd_en),
        .rd_addr  (rd_addr),
        .rd_slice (rd_slice),
        .rd_words (rd_words),
        .pkt_valid(pkt_valid),
        .pkt_data (pkt_data),
        .pkt_take (pkt_take),
        .stopped  (stopped),
        .lane_char(lane_char),
        .lane_kind(lane_kind)
    );

    // LANES
    wire [17:0] phy_char [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire lane_clk;

            frl_clock_gate u_lane_gate (
                .clk      (lclk),
                .enable   (lane_on[lane]),
                .test_mode(test_mode),
                .gclk     (lane_clk)
            );

            frl_lane #(
                .LANE(lane)
            ) u_lane (
                .clk      (lane_clk),
                .rst_n    (l_rst_n),
                .lane_char(lane_char[16*lane +: 16]),
                .lane_kind(lane_kind[3*lane +: 3]),
                .pattern  (lane_pattern[4*lane +: 4]),
                .phy_char (phy_char[lane])
            );
        end
    endgenerate

    assign phy_lane0 = phy_char[0];
    assign phy_lane1 = phy_char[1];
    assign phy_lane2 = phy_char[2];
    assign phy_lane3 = phy_char[3];

    // SCAN
    // Chains are stitched after placement; until then the outputs are tied low.
    assign scan_out = 8'b0;

endmodule

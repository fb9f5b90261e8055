// AXI4-Lite register slave and interrupt on aclk.
module frl_regs (
    input             clk,
    input             rst_n,
    // Address bits 1:0 are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [7:0]  s_axi_awaddr,
    input             s_axi_awvalid,
    output            s_axi_awready,
    input      [31:0] s_axi_wdata,
    input      [3:0]  s_axi_wstrb,
    input             s_axi_wvalid,
    output            s_axi_wready,
    output reg [1:0]  s_axi_bresp,
    output            s_axi_bvalid,
    input             s_axi_bready,
    input      [7:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input             s_axi_arvalid,
    output            s_axi_arready,
    output reg [31:0] s_axi_rdata,
    output reg [1:0]  s_axi_rresp,
    output            s_axi_rvalid,
    input             s_axi_rready,
    output            irq,
    output            link_en,
    output     [12:0] h_active,
    output     [1:0]  fmt,
    output     [7:0]  sr_period,
    output     [15:0] train_timeout,
    input      [31:0] link_status,
    input      [31:0] lane_status,
    input             event_link_down,
    input             event_rate_step,
    input             event_link_up,
    input             drop_event,
    input             error_event,
    input      [15:0] pixels_dropped,
    input      [15:0] lines_adjusted,
    input      [15:0] packets,
    input      [15:0] packets_malformed,
    output reg        video_clear,
    output reg        island_clear
);

    // REGISTER MAP (word index)
    localparam [5:0] ADDR_ID           = 6'h00;
    localparam [5:0] ADDR_CTRL         = 6'h01;
    localparam [5:0] ADDR_VIDEO        = 6'h02;
    localparam [5:0] ADDR_LINK         = 6'h03;
    localparam [5:0] ADDR_STATUS       = 6'h04;
    localparam [5:0] ADDR_LANES        = 6'h05;
    localparam [5:0] ADDR_IRQ_STATUS   = 6'h06;
    localparam [5:0] ADDR_IRQ_ENABLE   = 6'h07;
    localparam [5:0] ADDR_VIDEO_COUNT  = 6'h08;
    localparam [5:0] ADDR_ISLAND_COUNT = 6'h09;

    localparam [31:0] ID_VALUE = 32'h46524C31;

    localparam [1:0] RESP_OKAY   = 2'd0;
    localparam [1:0] RESP_SLVERR = 2'd2;

    // WRITE CHANNELS
    // Both readies are high together while idle. A beat that arrives alone is held, so a master
    // that sends address and data in different cycles is served too.
    reg        write_open;
    reg        address_held;
    reg        data_held;
    reg [5:0]  address_index;
    reg [31:0] data_word;
    reg [3:0]  data_strobe;
    reg        response_valid;

    assign s_axi_awready = write_open && !address_held && rst_n;
    assign s_axi_wready = write_open && !data_held && rst_n;
    assign s_axi_bvalid = response_valid && rst_n;

    wire address_take = s_axi_awvalid && s_axi_awready;
    wire data_take = s_axi_wvalid && s_axi_wready;
    wire write = (address_take || address_held) && (data_take || data_held);

    wire [5:0]  write_index = address_held ? address_index : s_axi_awaddr[7:2];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] write_data = data_held ? data_word : s_axi_wdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  write_strobe = data_held ? data_strobe : s_axi_wstrb;
    wire        write_known = write_index <= ADDR_ISLAND_COUNT;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_open <= 1'b1;
            address_held <= 1'b0;
            data_held <= 1'b0;
            response_valid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
        end else if (write) begin
            write_open <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
            response_valid <= 1'b1;
            s_axi_bresp <= write_known ? RESP_OKAY : RESP_SLVERR;
        end else begin
            if (address_take) begin
                address_held <= 1'b1;
            end
            if (data_take) begin
                data_held <= 1'b1;
            end
            if (response_valid && s_axi_bready) begin
                response_valid <= 1'b0;
                write_open <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (address_take) begin
            address_index <= s_axi_awaddr[7:2];
        end
        if (data_take) begin
            data_word <= s_axi_wdata;
            data_strobe <= s_axi_wstrb;
        end
    end

    wire write_ctrl = write && write_index == ADDR_CTRL;
    wire write_video = write && write_index == ADDR_VIDEO;
    wire write_link = write && write_index == ADDR_LINK;
    wire write_irq_status = write && write_index == ADDR_IRQ_STATUS;
    wire write_irq_enable = write && write_index == ADDR_IRQ_ENABLE;

    // CONFIGURATION
    reg        link_enable;
    reg [12:0] h_active_field;
    reg [1:0]  format_field;
    reg [7:0]  sr_period_field;
    reg [15:0] timeout_field;
    reg [4:0]  irq_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_enable <= 1'b0;
            h_active_field <= 13'd3840;
            format_field <= 2'd1;
            sr_period_field <= 8'd16;
            timeout_field <= 16'd1024;
            irq_enable <= 5'd0;
        end else begin
            if (write_ctrl && write_strobe[0]) begin
                link_enable <= write_data[0];
            end
            if (write_video && write_strobe[0]) begin
                h_active_field[7:0] <= write_data[7:0];
            end
            if (write_video && write_strobe[1]) begin
                h_active_field[12:8] <= write_data[12:8];
            end
            if (write_video && write_strobe[2]) begin
                format_field <= write_data[17:16];
            end
            if (write_link && write_strobe[0]) begin
                sr_period_field <= write_data[7:0];
            end
            if (write_link && write_strobe[2]) begin
                timeout_field[7:0] <= write_data[23:16];
            end
            if (write_link && write_strobe[3]) begin
                timeout_field[15:8] <= write_data[31:24];
            end
            if (write_irq_enable && write_strobe[0]) begin
                irq_enable <= write_data[4:0];
            end
        end
    end

    // Fields read back as written, and the units get the value that a reserved code is taken as.
    assign link_en = link_enable;
    assign h_active = h_active_field == 13'd0 ? 13'd1 : h_active_field;
    assign fmt = format_field == 2'd3 ? 2'd2 : format_field;
    assign sr_period = sr_period_field == 8'd0 ? 8'd1 : sr_period_field;
    assign train_timeout = timeout_field;

    // INTERRUPT
    // drop_event and error_event are vclk pulses two vclk cycles long, so exactly one aclk edge sees each.
    reg [4:0] irq_status;
    reg       irq_line;

    wire [4:0] irq_events = {error_event, drop_event, event_link_up, event_rate_step, event_link_down};
    wire [4:0] irq_clear = write_irq_status && write_strobe[0] ? write_data[4:0] : 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_line <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_line <= |(irq_status & irq_enable);
        end
    end

    assign irq = irq_line && rst_n;

    // COUNTER CLEARS
    always @(posedge clk) begin
        if (!rst_n) begin
            video_clear <= 1'b0;
            island_clear <= 1'b0;
        end else begin
            video_clear <= write && write_index == ADDR_VIDEO_COUNT;
            island_clear <= write && write_index == ADDR_ISLAND_COUNT;
        end
    end

    // READ CHANNEL
    reg read_open;
    reg read_valid;

    assign s_axi_arready = read_open && rst_n;
    assign s_axi_rvalid = read_valid && rst_n;

    wire       read_take = s_axi_arvalid && s_axi_arready;
    wire [5:0] read_index = s_axi_araddr[7:2];

    // vclk counters are read directly, because aclk is vclk divided by 2 and timed with it.
    reg [31:0] read_value;

    always @(*) begin
        case (read_index)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CTRL:         read_value = {31'd0, link_enable};
            ADDR_VIDEO:        read_value = {14'd0, format_field, 3'd0, h_active_field};
            ADDR_LINK:         read_value = {timeout_field, 8'd0, sr_period_field};
            ADDR_STATUS:       read_value = link_status;
            ADDR_LANES:        read_value = lane_status;
            ADDR_IRQ_STATUS:   read_value = {27'd0, irq_status};
            ADDR_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
            ADDR_VIDEO_COUNT:  read_value = {lines_adjusted, pixels_dropped};
            ADDR_ISLAND_COUNT: read_value = {packets_malformed, packets};
            default:           read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_open <= 1'b1;
            read_valid <= 1'b0;
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESP_OKAY;
        end else if (read_take) begin
            read_open <= 1'b0;
            read_valid <= 1'b1;
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_index <= ADDR_ISLAND_COUNT ? RESP_OKAY : RESP_SLVERR;
        end else if (read_valid && s_axi_rready) begin
            read_open <= 1'b1;
            read_valid <= 1'b0;
        end
    end

endmodule

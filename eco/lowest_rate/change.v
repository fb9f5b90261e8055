// LOWEST_RATE as logic at the base's registers, for the metal-only ECO.
//
// Each input is a base net: a register's QN or its D pin (the base's next-state logic), or a port.
// Each output is the new net of a register's D pin, or the D of a spare flop that becomes a new
// register. Every register is a QN-only flop, so a register's value is the inverse of its QN.
module lowest_rate_change (
    // AXI write and read channels
    (* base = "port:s_axi_awvalid" *)                 input        awvalid,
    (* base = "port:s_axi_awready" *)                 input        awready,
    (* base = "port:s_axi_awaddr[7:2]" *)             input  [5:0] awaddr,
    (* base = "port:s_axi_wvalid" *)                  input        wvalid,
    (* base = "port:s_axi_wready" *)                  input        wready,
    (* base = "port:s_axi_wstrb[0]" *)                input        wstrb0,
    (* base = "port:s_axi_wdata[6:4]" *)              input  [2:0] wdata,
    (* base = "port:s_axi_arvalid" *)                 input        arvalid,
    (* base = "port:s_axi_arready" *)                 input        arready,
    (* base = "port:s_axi_araddr[7:2]" *)             input  [5:0] araddr,

    // register block
    (* base = "u_aclk_reset.second_stage/QN" *)       input        reset_qn,
    (* base = "u_regs.address_held/QN" *)             input        address_held_qn,
    (* base = "u_regs.address_index[5:0]/QN" *)       input  [5:0] address_index_qn,
    (* base = "u_regs.data_held/QN" *)                input        data_held_qn,
    (* base = "u_regs.data_strobe[0]/QN" *)           input        data_strobe0_qn,
    (* base = "u_regs.data_word[6:4]/QN" *)           input  [2:0] data_word_qn,
    (* base = "u_regs.s_axi_rdata[6:4]/D" *)          input  [2:0] rdata_next,
    (* base = "new:u_regs.lowest_rate_field[2:0]/QN" *) input [2:0] field_qn,

    // training controller
    (* base = "u_training.state[2:0]/QN" *)           input  [2:0] state_qn,
    (* base = "u_training.state[2:0]/D" *)            input  [2:0] state_next,
    (* base = "u_training.rate[2:0]/QN" *)            input  [2:0] rate_qn,
    (* base = "u_training.link_down/D" *)             input        link_down_next,
    (* base = "u_training.event_link_down/D" *)       input        event_link_down_next,

    (* drives = "new:u_regs.lowest_rate_field[2:0]/D" *) output [2:0] field_d,
    (* drives = "u_regs.s_axi_rdata[6:4]/D" *)        output [2:0] rdata_d,
    (* drives = "u_training.state[2:0]/D" *)          output [2:0] state_d,
    (* drives = "u_training.link_down/D" *)           output       link_down_d,
    (* drives = "u_training.event_link_down/D" *)     output       event_link_down_d
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] PARK  = 3'd1;
    localparam [2:0] DOWN  = 3'd6;

    // CTRL WRITE
    wire       rst_n = ~reset_qn;
    wire       address_held = ~address_held_qn;
    wire       data_held = ~data_held_qn;
    wire       address_take = awvalid & awready;
    wire       data_take = wvalid & wready;
    wire       write = (address_take | address_held) & (data_take | data_held);
    wire [5:0] write_index = address_held ? ~address_index_qn : awaddr;
    wire       write_strobe0 = data_held ? ~data_strobe0_qn : wstrb0;
    wire [2:0] write_data = data_held ? ~data_word_qn : wdata;
    wire       write_field = write && write_index == 6'd1 && write_strobe0;

    wire [2:0] field = ~field_qn;
    assign field_d = !rst_n ? 3'd5 : write_field ? write_data : field;

    // CTRL READ-BACK
    // The base returns 0 in bits 6:4 of CTRL, so the field is ORed into the read data.
    wire read_ctrl = arvalid && arready && araddr == 6'd1;
    assign rdata_d = rdata_next | (read_ctrl ? field : 3'd0);

    // STEP AND START
    // A step from TRAIN or RUN shows as a next state of PARK, which the base takes below 3x3;
    // from IDLE, a start shows as PARK or SELECT. The base's next state already holds every reset.
    wire [2:0] lowest = field[2] && field[1] ? 3'd5 : field;
    wire [2:0] state = ~state_qn;
    wire [2:0] rate = ~rate_qn;
    wire       training = state == 3'd4 || state == 3'd5;
    wire       step_down = training && state_next == PARK && rate >= lowest;
    wire       start_over = state == IDLE && state_next[0] && !state_next[2] && rate > lowest;

    assign state_d = step_down ? DOWN : start_over ? PARK : state_next;
    assign link_down_d = link_down_next | step_down | start_over;
    assign event_link_down_d = event_link_down_next | step_down;

endmodule

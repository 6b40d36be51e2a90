// ============================================================================
// age_ahb_port.v : AHB-Lite register port on the fabric clock
// ============================================================================
module age_ahb_port (
    input  wire        clk_fab,
    input  wire        ahb_hresetn,
    input  wire        fab_link_rst_n,

    // AHB-Lite subordinate
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // Handshake to the link domain
    output reg         req_toggle,
    output reg  [3:0]  req_index,
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire        link_ready,
    input  wire        link_busy,
    input  wire [31:0] link_rdata
);

    localparam [2:0] ST_IDLE  = 3'd0;
    localparam [2:0] ST_ISSUE = 3'd1;
    localparam [2:0] ST_WAIT  = 3'd2;
    localparam [2:0] ST_ERR1  = 3'd3;
    localparam [2:0] ST_ERR2  = 3'd4;

    localparam [31:0] ID_VALUE = 32'h41474531;

    // Either reset clears the handshake
    wire hs_rst_n = ahb_hresetn & fab_link_rst_n;

    // Acknowledge and ready crossings
    wire ack_sync;
    wire ready_sync;
    wire busy_sync;
    reg  ack_seen;

    age_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk   (clk_fab),
        .rst_n (hs_rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    age_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_ready (
        .clk   (clk_fab),
        .rst_n (hs_rst_n),
        .d     (link_ready),
        .q     (ready_sync)
    );

    age_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_busy (
        .clk   (clk_fab),
        .rst_n (ahb_hresetn),
        .d     (link_busy),
        .q     (busy_sync)
    );

    // The acknowledge takes one stage more than the link reset, so a link
    // reset that clears the toggle is always seen first and never completes
    // an access.
    always @(posedge clk_fab) begin
        if (!hs_rst_n) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
        end
    end

    // Address phase decode
    wire       accept      = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire       size_ok     = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
    wire [3:0] word        = ahb_haddr[5:2];
    wire       upper_zero  = (ahb_haddr[11:6] == 6'd0);
    wire       fab_reg     = upper_zero & (word == 4'd0 || word == 4'd1);
    wire       link_reg    = upper_zero & (word >= 4'd4) & (word <= 4'd11);
    wire       link_usable = ready_sync & fab_link_rst_n;

    reg [2:0] state;

    // Operation cut by a link reset
    // The link reset clears STATUS, so the cut is kept here. The raw reset
    // reaches this clock two stages after its assertion, ahead of the busy
    // flag that the reset clears, so the last busy value seen while the link
    // was usable tells whether an operation was running. The cut is taken
    // when the link stops being usable, so a write of 1 clears it in reset
    // as well. A read in the write's data phase already sees the clear.
    reg  busy_last;
    reg  usable_last;
    reg  op_cut;
    reg  status_write;
    wire clear_cut = status_write & ahb_hwdata[1];

    always @(posedge clk_fab) begin
        if (!ahb_hresetn) begin
            busy_last    <= 1'b0;
            usable_last  <= 1'b0;
            op_cut       <= 1'b0;
            status_write <= 1'b0;
        end else begin
            status_write <= accept & fab_reg & size_ok & ahb_hwrite & (word == 4'd1) & ahb_hreadyout;
            usable_last  <= link_usable;

            if (link_usable) begin
                busy_last <= busy_sync;
            end

            if (busy_last & usable_last & !link_usable) begin
                op_cut <= 1'b1;
            end else if (clear_cut) begin
                op_cut <= 1'b0;
            end
        end
    end

    // The request's fields are left out of the reset. The link side may
    // still take a request for some cycles after this side's reset, and
    // they then hold until a new access, which waits for LINK_READY.
    always @(posedge clk_fab) begin
        if (!ahb_hresetn) begin
            state      <= ST_IDLE;
            req_toggle <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else begin
            case (state)
                ST_IDLE, ST_ERR2: begin
                    state <= ST_IDLE;
                    if (accept) begin
                        if (!size_ok || !(fab_reg || link_reg)) begin
                            state <= ST_ERR1;
                        end else if (fab_reg) begin
                            if (word == 4'd0) begin
                                ahb_hrdata <= ID_VALUE;
                            end else begin
                                ahb_hrdata <= {30'd0, op_cut & ~clear_cut, link_usable};
                            end
                        end else if (!link_usable) begin
                            state <= ST_ERR1;
                        end else begin
                            state     <= ST_ISSUE;
                            req_index <= word;
                            req_write <= ahb_hwrite;
                        end
                    end
                end

                // Write data is valid in the first data phase cycle
                ST_ISSUE: begin
                    if (!link_usable) begin
                        state <= ST_ERR1;
                    end else begin
                        state      <= ST_WAIT;
                        req_wdata  <= ahb_hwdata;
                        req_toggle <= ~req_toggle;
                    end
                end

                ST_WAIT: begin
                    if (!link_usable) begin
                        state <= ST_ERR1;
                    end else if (ack_seen == req_toggle) begin
                        state      <= ST_IDLE;
                        ahb_hrdata <= link_rdata;
                    end
                end

                default: begin
                    state <= ST_ERR2;
                end
            endcase

            // Toggle held at 0 while the link domain is in reset
            if (!fab_link_rst_n) begin
                req_toggle <= 1'b0;
            end
        end
    end

    assign ahb_hreadyout = (state == ST_IDLE) | (state == ST_ERR2);
    assign ahb_hresp     = (state == ST_ERR1) | (state == ST_ERR2);

endmodule

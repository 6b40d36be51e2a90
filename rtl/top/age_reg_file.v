// ============================================================================
// age_reg_file.v : link-domain registers and handshake receiver
// ============================================================================
module age_reg_file (
    input  wire        clk_link,
    input  wire        rst_n,
    input  wire        ahb_rst_n,

    // Handshake from the fabric domain
    input  wire        req_toggle,
    input  wire [3:0]  req_index,
    input  wire        req_write,
    input  wire [31:0] req_wdata,
    output reg         ack_toggle,
    output reg         link_ready,
    output reg  [31:0] rdata,

    // Operation status
    input  wire        busy,
    input  wire        done,
    input  wire        aborted,
    input  wire [7:0]  link_errors,
    input  wire [1:0]  port_errors,
    input  wire [15:0] released,
    input  wire [15:0] sent,

    // Control and operation registers
    output reg         start,
    output reg         abort,
    output reg         rx_enable,
    output reg  [15:0] blocks,
    output reg  [7:0]  fwd_mask,
    output reg  [1:0]  period_log2,
    output reg         send_enable,
    output reg  [7:0]  port_map,
    output reg  [15:0] remote_count,
    output reg  [4:0]  remote_gap,
    output reg         first_port,
    output reg         alternate
);

    localparam [3:0] REG_CTRL     = 4'h4;
    localparam [3:0] REG_STATUS   = 4'h5;
    localparam [3:0] REG_BLOCKS   = 4'h6;
    localparam [3:0] REG_FWD_MASK = 4'h7;
    localparam [3:0] REG_SEND     = 4'h8;
    localparam [3:0] REG_REMOTE   = 4'h9;
    localparam [3:0] REG_RELEASED = 4'hA;
    localparam [3:0] REG_SENT     = 4'hB;

    // Either reset clears the handshake
    wire hs_rst_n = rst_n & ahb_rst_n;

    // Request crossing
    wire req_sync;
    reg  req_seen;

    age_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sync_req (
        .clk   (clk_link),
        .rst_n (hs_rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    // The request takes one stage more than the fabric reset, so a fabric
    // reset that clears the toggle is always seen first and never looks like
    // a new request.
    always @(posedge clk_link) begin
        if (!hs_rst_n) begin
            req_seen <= 1'b0;
        end else begin
            req_seen <= req_sync;
        end
    end

    wire request = link_ready & (req_seen != ack_toggle);
    wire wr      = request & req_write;

    // Handshake state
    always @(posedge clk_link) begin
        if (!hs_rst_n) begin
            ack_toggle <= 1'b0;
            link_ready <= 1'b0;
        end else begin
            if (!req_seen) begin
                link_ready <= 1'b1;
            end
            if (request) begin
                ack_toggle <= req_seen;
            end
        end
    end

    // Read data, held until the next request. It is left out of the reset,
    // because the fabric side may still take it for some cycles after a
    // link reset.
    always @(posedge clk_link) begin
        if (request) begin
            case (req_index)
                REG_STATUS:   rdata <= {14'd0, port_errors, link_errors, 5'd0, aborted, done, busy};
                REG_CTRL:     rdata <= {29'd0, rx_enable, 2'b00};
                REG_BLOCKS:   rdata <= {16'd0, blocks};
                REG_FWD_MASK: rdata <= {24'd0, fwd_mask};
                REG_SEND:     rdata <= {16'd0, port_map, 3'd0, send_enable, 2'd0, period_log2};
                REG_REMOTE:   rdata <= {6'd0, alternate, first_port, 3'd0, remote_gap, remote_count};
                REG_RELEASED: rdata <= {16'd0, released};
                REG_SENT:     rdata <= {16'd0, sent};
                default:      rdata <= 32'd0;
            endcase
        end
    end

    // Control pulses
    always @(posedge clk_link) begin
        if (!rst_n) begin
            start <= 1'b0;
            abort <= 1'b0;
        end else begin
            start <= wr & (req_index == REG_CTRL) & req_wdata[0];
            abort <= wr & (req_index == REG_CTRL) & req_wdata[1];
        end
    end

    // Read-write registers
    always @(posedge clk_link) begin
        if (!rst_n) begin
            rx_enable    <= 1'b0;
            blocks       <= 16'd0;
            fwd_mask     <= 8'd0;
            period_log2  <= 2'd0;
            send_enable  <= 1'b0;
            port_map     <= 8'd0;
            remote_count <= 16'd0;
            remote_gap   <= 5'd0;
            first_port   <= 1'b0;
            alternate    <= 1'b0;
        end else if (wr) begin
            case (req_index)
                REG_CTRL: begin
                    rx_enable <= req_wdata[2];
                end
                REG_BLOCKS: begin
                    blocks <= req_wdata[15:0];
                end
                REG_FWD_MASK: begin
                    fwd_mask <= req_wdata[7:0];
                end
                REG_SEND: begin
                    period_log2 <= req_wdata[1:0];
                    send_enable <= req_wdata[4];
                    port_map    <= req_wdata[15:8];
                end
                REG_REMOTE: begin
                    remote_count <= req_wdata[15:0];
                    remote_gap   <= req_wdata[20:16];
                    first_port   <= req_wdata[24];
                    alternate    <= req_wdata[25];
                end
                default: begin
                end
            endcase
        end
    end

endmodule

// ============================================================================
// age_xb_read_port.v : crossbar read request and return owner, one slice
// ============================================================================
module age_xb_read_port #(
    parameter SLICE = 0,
    parameter DELAY = 1
) (
    input  wire        clk_link,
    input  wire        rst_n,

    // Read issue of both ports
    input  wire [1:0]  rd_valid,
    input  wire [5:0]  rd_slice,
    input  wire [7:0]  rd_seg,
    input  wire [9:0]  rd_beat,

    // Slice read port
    output wire        xb_rd_req,
    output wire [3:0]  xb_rd_seg,
    output wire [4:0]  xb_rd_beat,
    input  wire        xb_rd_valid,

    // Return routing into the egress chains
    output wire [1:0]  select,
    output wire        last
);

    localparam RETURN = 5;

    // Port merge, never both ports on one slice
    wire       hit0 = rd_valid[0] & (rd_slice[2:0] == SLICE);
    wire       hit1 = rd_valid[1] & (rd_slice[5:3] == SLICE);
    wire [3:0] seg  = ({4{hit0}} & rd_seg[3:0]) | ({4{hit1}} & rd_seg[7:4]);
    wire [4:0] beat = ({5{hit0}} & rd_beat[4:0]) | ({5{hit1}} & rd_beat[9:5]);

    // Row delay, so every row returns to the port on the same cycle
    reg [DELAY-1:0] req_pipe;
    reg [DELAY-1:0] port_pipe;
    reg [3:0]       seg_pipe  [0:DELAY-1];
    reg [4:0]       beat_pipe [0:DELAY-1];

    integer i;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            req_pipe <= {DELAY{1'b0}};
        end else begin
            req_pipe[0] <= hit0 | hit1;
            for (i = 1; i < DELAY; i = i + 1) begin
                req_pipe[i] <= req_pipe[i - 1];
            end
        end
        port_pipe[0] <= hit1;
        seg_pipe[0]  <= seg;
        beat_pipe[0] <= beat;
        for (i = 1; i < DELAY; i = i + 1) begin
            port_pipe[i] <= port_pipe[i - 1];
            seg_pipe[i]  <= seg_pipe[i - 1];
            beat_pipe[i] <= beat_pipe[i - 1];
        end
    end

    assign xb_rd_req  = req_pipe[DELAY-1];
    assign xb_rd_seg  = seg_pipe[DELAY-1];
    assign xb_rd_beat = beat_pipe[DELAY-1];

    // Owner of the data returning five cycles later
    reg [RETURN-1:0] own_valid;
    reg [RETURN-1:0] own_port;
    reg [RETURN-1:0] own_last;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            own_valid <= {RETURN{1'b0}};
        end else begin
            own_valid <= {own_valid[RETURN-2:0], xb_rd_req};
        end
        own_port <= {own_port[RETURN-2:0], port_pipe[DELAY-1]};
        own_last <= {own_last[RETURN-2:0], (xb_rd_beat == 5'd31)};
    end

    assign select[0] = own_valid[RETURN-1] & xb_rd_valid & ~own_port[RETURN-1];
    assign select[1] = own_valid[RETURN-1] & xb_rd_valid & own_port[RETURN-1];
    assign last      = own_last[RETURN-1];

endmodule

// ============================================================================
// age_xb_write.v : phase-2 write stream into a reserved segment
// ============================================================================
module age_xb_write (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush,
    input  wire [1:0] drop,

    input  wire       write_valid,
    input  wire       write_last,
    input  wire       write_port,

    output wire       push,
    output wire [3:0] segment,
    output wire [4:0] beat,
    output wire       shard_end,
    output wire [1:0] start
);

    // A write position for each port, so that a drop of one port's segment
    // leaves a shard of the other port in the same slice in place
    reg  [4:0] position_port0;
    reg  [4:0] position_port1;

    wire       accepted = write_valid && !flush;
    wire [4:0] position = write_port ? position_port1 : position_port0;
    wire [4:0] advanced = write_last ? 5'd0 : position + 5'd1;

    always @(posedge clk) begin
        if (!rst_n || flush || drop[0]) begin
            position_port0 <= 5'd0;
        end else if (accepted && !write_port) begin
            position_port0 <= advanced;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush || drop[1]) begin
            position_port1 <= 5'd0;
        end else if (accepted && write_port) begin
            position_port1 <= advanced;
        end
    end

    assign push      = accepted;
    assign segment   = {3'b111, write_port};
    assign beat      = position;
    assign shard_end = write_last;
    assign start     = (accepted && (position == 5'd0)) ? (2'b01 << write_port) : 2'b00;

endmodule

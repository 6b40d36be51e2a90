// ============================================================================
// age_xb_write.v : phase-2 write stream into a reserved segment
// ============================================================================
module age_xb_write (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush,

    input  wire       write_valid,
    input  wire       write_last,
    input  wire       write_port,

    output wire       push,
    output wire [3:0] segment,
    output wire [4:0] beat,
    output wire       shard_end,
    output wire [1:0] start
);

    reg [4:0] position;

    wire accepted = write_valid && !flush;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            position <= 5'd0;
        end else if (accepted) begin
            if (write_last) begin
                position <= 5'd0;
            end else begin
                position <= position + 1'b1;
            end
        end
    end

    assign push      = accepted;
    assign segment   = {3'b111, write_port};
    assign beat      = position;
    assign shard_end = write_last;
    assign start     = (accepted && (position == 5'd0)) ? (2'b01 << write_port) : 2'b00;

endmodule

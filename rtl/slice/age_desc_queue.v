// ============================================================================
// age_desc_queue.v : FIFO for descriptors, reports and beats
// ============================================================================
module age_desc_queue #(
    parameter WIDTH = 15,
    parameter DEPTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             not_empty,
    output wire [WIDTH-1:0] head_data,
    output reg  [4:0]       count
);

    localparam POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam [POINTER_BITS-1:0] LAST_ENTRY = DEPTH[POINTER_BITS-1:0] - 1'b1;

    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS-1:0] write_pointer;
    wire [WIDTH*DEPTH-1:0]  storage;

    // Pointers and occupancy
    wire [4:0] count_up   = count + 5'd1;
    wire [4:0] count_down = count - 5'd1;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= 5'd0;
        end else begin
            if (push) begin
                if (write_pointer == LAST_ENTRY) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    write_pointer <= write_pointer + 1'b1;
                end
            end
            if (pop) begin
                if (read_pointer == LAST_ENTRY) begin
                    read_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    read_pointer <= read_pointer + 1'b1;
                end
            end
            if (push && !pop) begin
                count <= count_up;
            end else if (pop && !push) begin
                count <= count_down;
            end
        end
    end

    // Storage entries
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire             entry_clk;
            reg  [WIDTH-1:0] value;

            age_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= push_data;
            end

            assign storage[index*WIDTH +: WIDTH] = value;
        end
    endgenerate

    // Head select, defined for every pointer value
    reg     [WIDTH-1:0] head_select;
    integer             position;

    always @(*) begin
        head_select = storage[0 +: WIDTH];
        for (position = 1; position < DEPTH; position = position + 1) begin
            if ({{(32-POINTER_BITS){1'b0}}, read_pointer} == position) begin
                head_select = storage[position*WIDTH +: WIDTH];
            end
        end
    end

    assign not_empty = (count != 5'd0);
    assign head_data = head_select;

endmodule

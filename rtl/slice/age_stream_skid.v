// ============================================================================
// age_stream_skid.v : bank skid buffer issuing up to two entries
// ============================================================================
module age_stream_skid #(
    parameter WIDTH = 16,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop_first,
    input  wire             pop_second,
    output wire             first_valid,
    output wire [WIDTH-1:0] first_data,
    output wire             second_valid,
    output wire [WIDTH-1:0] second_data,
    output reg  [3:0]       count,
    output wire [3:0]       count_next
);

    reg  [DEPTH-1:0]           occupied;
    wire [DEPTH-1:0]           occupied_shifted;
    wire [DEPTH-1:0]           occupied_next;
    wire [WIDTH*(DEPTH+2)-1:0] extended;
    wire                       shifting;

    // pop_second is only ever set with pop_first
    assign occupied_shifted = pop_second ? (occupied >> 2) :
                              pop_first  ? (occupied >> 1) :
                                           occupied;
    assign occupied_next    = occupied_shifted | (push ? {occupied_shifted[DEPTH-2:0], 1'b1} : {DEPTH{1'b0}});
    assign shifting         = pop_first;

    // Occupancy, kept as a thermometer and as a count
    wire [3:0] count_up    = count + 4'd1;
    wire [3:0] count_down1 = count - 4'd1;
    wire [3:0] count_down2 = count - 4'd2;
    assign count_next = pop_second ? (push ? count_down1 : count_down2) :
                        pop_first  ? (push ? count       : count_down1) :
                                     (push ? count_up    : count);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            occupied <= {DEPTH{1'b0}};
            count    <= 4'd0;
        end else begin
            occupied <= occupied_next;
            count    <= count_next;
        end
    end

    // Entries shift towards the head by the number issued
    assign extended[WIDTH*(DEPTH+2)-1:WIDTH*DEPTH] = {push_data, push_data};

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire             entry_clk;
            wire             load_push;
            wire [WIDTH-1:0] next_data;
            reg  [WIDTH-1:0] value;

            assign next_data = !occupied_shifted[index] ? push_data :
                               pop_second               ? extended[(index+2)*WIDTH +: WIDTH] :
                                                          extended[(index+1)*WIDTH +: WIDTH];

            if (index == 0) begin : head
                assign load_push = push && !occupied_shifted[0];
            end else begin : tail
                assign load_push = push && !occupied_shifted[index] && occupied_shifted[index-1];
            end

            age_clock_gate u_gate (
                .clk         (clk),
                .enable      (shifting || load_push),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= next_data;
            end

            assign extended[index*WIDTH +: WIDTH] = value;
        end
    endgenerate

    assign first_valid  = occupied[0];
    assign first_data   = extended[0 +: WIDTH];
    assign second_valid = occupied[1];
    assign second_data  = extended[WIDTH +: WIDTH];

endmodule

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
    input  wire [1:0]       pop_count,
    output wire             first_valid,
    output wire [WIDTH-1:0] first_data,
    output wire             second_valid,
    output wire [WIDTH-1:0] second_data,
    output reg  [3:0]       count
);

    reg  [DEPTH-1:0]           occupied;
    wire [DEPTH-1:0]           occupied_shifted;
    wire [DEPTH-1:0]           occupied_next;
    wire [WIDTH*(DEPTH+2)-1:0] extended;
    wire                       shifting;

    assign occupied_shifted = pop_count[1] ? (occupied >> 2) :
                              pop_count[0] ? (occupied >> 1) :
                                             occupied;
    assign occupied_next    = occupied_shifted | (push ? {occupied_shifted[DEPTH-2:0], 1'b1} : {DEPTH{1'b0}});
    assign shifting         = (pop_count != 2'd0);

    // Occupancy, kept as a thermometer and as a count
    wire [3:0] count_up    = count + 4'd1;
    wire [3:0] count_down1 = count - 4'd1;
    wire [3:0] count_down2 = count - 4'd2;
    wire [3:0] count_next  = pop_count[1] ? (push ? count_down1 : count_down2) :
                             pop_count[0] ? (push ? count       : count_down1) :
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
            wire             keep_shifted;
            wire             load_push;
            wire [WIDTH-1:0] shifted_data;
            wire [WIDTH-1:0] next_data;
            reg  [WIDTH-1:0] value;

            assign keep_shifted = occupied_shifted[index];
            assign shifted_data = pop_count[1] ? extended[(index+2)*WIDTH +: WIDTH] :
                                                 extended[(index+1)*WIDTH +: WIDTH];
            assign next_data    = keep_shifted ? shifted_data : push_data;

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

// ============================================================================
// age_so_port.v : scale-out port credits, framing and receive buffer
// ============================================================================
module age_so_port (
    input  wire         clk_link,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         flush,

    // Port pins, the send beat itself comes from the egress chain
    input  wire         so_tx_credit,
    input  wire         so_rx_valid,
    input  wire         so_rx_last,
    input  wire [255:0] so_rx_data,
    output reg          so_rx_credit,
    output reg          so_up,
    input  wire         so_peer_up,

    // Send side
    output wire         send_enable,
    output wire         credit_ok,
    input  wire         credit_take,

    // Receive side towards the writer
    output wire         head_valid,
    output wire         head_last,
    output wire [2:0]   head_slice,
    output wire [255:0] head_data,
    input  wire         pop,
    output wire         rx_drop,

    // Events for the sequencer
    output reg          rx_error,
    output reg          peer_down
);

    // Link state
    reg peer_up_q;
    reg peer_up_last;
    reg alive;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            so_up        <= 1'b0;
            peer_up_q    <= 1'b0;
            peer_up_last <= 1'b0;
            peer_down    <= 1'b0;
            alive        <= 1'b0;
        end else begin
            so_up        <= 1'b1;
            peer_up_q    <= so_peer_up;
            peer_up_last <= peer_up_q;
            peer_down    <= so_up & peer_up_last & ~peer_up_q;
            alive        <= so_up & peer_up_q;
        end
    end

    assign send_enable = alive;

    // Receive input register. The receive pins meet only these plain
    // flip-flops, which the tree clocks near the mean arrival; all below
    // works on them as it once did on the pins, one cycle later. Written
    // straight from the pins, the buffer entries behind their clock gates
    // were clocked up to 108 ps after the mean at FF, and the pins drove
    // the gates' enables; the hold cells that this took left the receive
    // paths up to 126 ps short at SS (top global route after run 014).
    reg         rx_valid_p;
    reg         rx_last_p;
    reg [255:0] rx_data_p;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            rx_valid_p <= 1'b0;
        end else begin
            rx_valid_p <= so_rx_valid;
        end
        rx_last_p <= so_rx_last;
        rx_data_p <= so_rx_data;
    end

    // After an abort, or a framing error on this port, the port takes no
    // beat until its peer goes down. The beats of the aborted operation that
    // it holds, and those still on the way, are dropped; written into the
    // slices after the flush, they would be taken for the next operation's.
    // The abort stops the port in the flush's first cycle only, so a fall of
    // peer_up during the flush still ends the stop.
    reg  stopped;
    reg  flush_last;
    wire error;
    wire stop_now = (flush & ~flush_last) | error;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            flush_last <= 1'b0;
        end else begin
            flush_last <= flush;
        end
    end

    always @(posedge clk_link) begin
        if (!rst_n || !alive) begin
            stopped <= 1'b0;
        end else if (stop_now) begin
            stopped <= 1'b1;
        end
    end

    // Send credits, cleared while either end is down. The credit pin is
    // counted at its first edge to keep the credit loop short, so the clear
    // follows the peer_up pin in the same cycle. A clear from the registered
    // alive flag would drop credits that the peer grants in the two cycles
    // after its up rises.
    reg  [7:0] credit_count;

    wire ends_up = so_up & so_peer_up;

    wire [7:0] credit_up   = credit_count + 8'd1;
    wire [7:0] credit_down = credit_count - 8'd1;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            credit_count <= 8'd0;
        end else if (!ends_up) begin
            credit_count <= 8'd0;
        end else if (so_tx_credit && !credit_take) begin
            credit_count <= credit_up;
        end else if (credit_take && !so_tx_credit) begin
            credit_count <= credit_down;
        end
    end

    assign credit_ok = alive & (credit_count != 8'd0);

    // Framing and credit check, one cycle behind the input register
    reg        rx_valid_q;
    reg        rx_last_q;
    reg        written;
    reg  [3:0] outstanding;
    reg  [3:0] occupancy;
    reg  [4:0] beat_count;
    reg        at_last;
    reg        no_credit;
    reg  [2:0] shard_index;

    wire       beat      = rx_valid_q & alive & ~stopped;
    wire       misframed = at_last != rx_last_q;
    assign     error     = beat & (no_credit | misframed);
    wire       consumed  = beat & ~no_credit;
    wire [3:0] remaining = outstanding - {3'd0, consumed};
    wire [4:0] held      = {1'b0, remaining} + {1'b0, occupancy} + {4'd0, written};
    wire       grant     = alive & ~stopped & ~stop_now & (held < 5'd8);

    wire [2:0] shard_next   = shard_index + {2'd0, beat & rx_last_q};

    // Flags for the next beat are registered with the counts. A credit
    // granted in this cycle is not yet at the pin, so the next beat may not
    // use it.
    wire [3:0] outstanding_next = remaining + {3'd0, grant};
    wire [4:0] count_next       = ~beat ? beat_count :
                                  (rx_last_q | error) ? 5'd0 : beat_count + 5'd1;

    // A beat is written straight from the input register and checked a
    // cycle later. A bad beat empties the buffer before the writer can take
    // it, and the beat behind it is not written.
    assign rx_drop = error | ~alive | stopped;

    wire write = rx_valid_p & alive & ~stopped & ~error;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            rx_valid_q   <= 1'b0;
            so_rx_credit <= 1'b0;
            rx_error     <= 1'b0;
            outstanding  <= 4'd0;
            no_credit    <= 1'b1;
            beat_count   <= 5'd0;
            at_last      <= 1'b0;
            shard_index  <= 3'd0;
        end else begin
            rx_valid_q   <= rx_valid_p;
            so_rx_credit <= grant;
            rx_error     <= error;
            if (!alive) begin
                outstanding <= 4'd0;
                no_credit   <= 1'b1;
                beat_count  <= 5'd0;
                at_last     <= 1'b0;
                shard_index <= 3'd0;
            end else begin
                outstanding <= outstanding_next;
                no_credit   <= (remaining == 4'd0);
                beat_count  <= count_next;
                at_last     <= (count_next == 5'd31);
                shard_index <= shard_next;
            end
        end
        rx_last_q <= rx_last_p;
    end

    // Receive buffer, 8 beats. A beat is counted a cycle after it is written,
    // so the input register reaches only the write pointer and the entry enables, and
    // the written flag covers it in between.
    reg  [2:0] write_ptr;
    reg  [7:0] read_select;

    wire [2:0] write_index = rx_drop ? 3'd0 : write_ptr;
    wire       filled      = (occupancy != 4'd0) | written;
    wire       do_pop      = pop & filled;

    always @(posedge clk_link) begin
        if (!rst_n) begin
            write_ptr   <= 3'd0;
            read_select <= 8'd1;
            occupancy   <= 4'd0;
            written     <= 1'b0;
        end else if (rx_drop) begin
            write_ptr   <= {2'd0, write};
            read_select <= 8'd1;
            occupancy   <= 4'd0;
            written     <= write;
        end else begin
            if (write) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (do_pop) begin
                read_select <= {read_select[6:0], read_select[7]};
            end
            occupancy <= occupancy + {3'd0, written} - {3'd0, do_pop};
            written   <= write;
        end
    end

    wire [2079:0] entries;

    integer i;

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg [259:0] value;

            age_clock_gate u_gate (
                .clk         (clk_link),
                .enable      (write & (write_index == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {shard_next, rx_last_p, rx_data_p};
            end

            assign entries[e * 260 +: 260] = value;
        end
    endgenerate

    // Head of the buffer, picked by a one-hot copy of the read pointer
    reg [259:0] head;

    always @(*) begin
        head = 260'd0;
        for (i = 0; i < 8; i = i + 1) begin
            head = head | ({260{read_select[i]}} & entries[i * 260 +: 260]);
        end
    end

    assign head_valid = filled;
    assign head_slice = head[259:257];
    assign head_last  = head[256];
    assign head_data  = head[255:0];

endmodule

// ============================================================================
// age_top.v : Limavady-AGE top level, slices and spine units
// ============================================================================
module age_top (
    // Scale-up link 0
    input  wire            link0_rx_valid,
    output wire            link0_rx_ready,
    input  wire            link0_rx_last,
    input  wire [255:0]    link0_rx_data,
    output wire            link0_tx_valid,
    input  wire            link0_tx_ready,
    output wire            link0_tx_last,
    output wire [255:0]    link0_tx_data,

    // Scale-up link 1
    input  wire            link1_rx_valid,
    output wire            link1_rx_ready,
    input  wire            link1_rx_last,
    input  wire [255:0]    link1_rx_data,
    output wire            link1_tx_valid,
    input  wire            link1_tx_ready,
    output wire            link1_tx_last,
    output wire [255:0]    link1_tx_data,

    // Scale-up link 2
    input  wire            link2_rx_valid,
    output wire            link2_rx_ready,
    input  wire            link2_rx_last,
    input  wire [255:0]    link2_rx_data,
    output wire            link2_tx_valid,
    input  wire            link2_tx_ready,
    output wire            link2_tx_last,
    output wire [255:0]    link2_tx_data,

    // Scale-up link 3
    input  wire            link3_rx_valid,
    output wire            link3_rx_ready,
    input  wire            link3_rx_last,
    input  wire [255:0]    link3_rx_data,
    output wire            link3_tx_valid,
    input  wire            link3_tx_ready,
    output wire            link3_tx_last,
    output wire [255:0]    link3_tx_data,

    // Scale-up link 4
    input  wire            link4_rx_valid,
    output wire            link4_rx_ready,
    input  wire            link4_rx_last,
    input  wire [255:0]    link4_rx_data,
    output wire            link4_tx_valid,
    input  wire            link4_tx_ready,
    output wire            link4_tx_last,
    output wire [255:0]    link4_tx_data,

    // Scale-up link 5
    input  wire            link5_rx_valid,
    output wire            link5_rx_ready,
    input  wire            link5_rx_last,
    input  wire [255:0]    link5_rx_data,
    output wire            link5_tx_valid,
    input  wire            link5_tx_ready,
    output wire            link5_tx_last,
    output wire [255:0]    link5_tx_data,

    // Scale-up link 6
    input  wire            link6_rx_valid,
    output wire            link6_rx_ready,
    input  wire            link6_rx_last,
    input  wire [255:0]    link6_rx_data,
    output wire            link6_tx_valid,
    input  wire            link6_tx_ready,
    output wire            link6_tx_last,
    output wire [255:0]    link6_tx_data,

    // Scale-up link 7
    input  wire            link7_rx_valid,
    output wire            link7_rx_ready,
    input  wire            link7_rx_last,
    input  wire [255:0]    link7_rx_data,
    output wire            link7_tx_valid,
    input  wire            link7_tx_ready,
    output wire            link7_tx_last,
    output wire [255:0]    link7_tx_data,

    // Scale-out port 0
    output wire            so0_tx_valid,
    output wire            so0_tx_last,
    output wire [255:0]    so0_tx_data,
    input  wire            so0_tx_credit,
    input  wire            so0_rx_valid,
    input  wire            so0_rx_last,
    input  wire [255:0]    so0_rx_data,
    output wire            so0_rx_credit,
    output wire            so0_up,
    input  wire            so0_peer_up,

    // Scale-out port 1
    output wire            so1_tx_valid,
    output wire            so1_tx_last,
    output wire [255:0]    so1_tx_data,
    input  wire            so1_tx_credit,
    input  wire            so1_rx_valid,
    input  wire            so1_rx_last,
    input  wire [255:0]    so1_rx_data,
    output wire            so1_rx_credit,
    output wire            so1_up,
    input  wire            so1_peer_up,

    // Pass-through
    input  wire [511:0]    ft_in,
    output wire [511:0]    ft_out,

    // Register port
    input  wire            ahb_hresetn,
    input  wire            ahb_hsel,
    input  wire [11:0]     ahb_haddr,
    input  wire [1:0]      ahb_htrans,
    input  wire            ahb_hwrite,
    input  wire [2:0]      ahb_hsize,
    input  wire [31:0]     ahb_hwdata,
    input  wire            ahb_hready,
    output wire [31:0]     ahb_hrdata,
    output wire            ahb_hreadyout,
    output wire            ahb_hresp,

    // Clocks, resets and test
    input  wire            clk_link,
    input  wire            clk_ft,
    input  wire            clk_fab,
    input  wire            rst_link_n,
    input  wire            scan_en,
    input  wire [25:0]     scan_in,
    output wire [25:0]     scan_out
);

    genvar j;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire       link_rst_n;
    wire       link_ahb_rst_n;
    wire       fab_link_rst_n;
    wire [3:0] row_rst_n;

    age_reset_ctrl u_reset (
        .clk_link       (clk_link),
        .clk_fab        (clk_fab),
        .rst_link_n     (rst_link_n),
        .ahb_hresetn    (ahb_hresetn),
        .link_rst_n     (link_rst_n),
        .link_ahb_rst_n (link_ahb_rst_n),
        .fab_link_rst_n (fab_link_rst_n),
        .row_rst_n      (row_rst_n)
    );

    // ------------------------------------------------------------------------
    // Pass-through, upper bank at two thirds and lower at one third of height
    // ------------------------------------------------------------------------
    wire [511:0] ft_middle;

    age_passthrough u_ft_upper (
        .clk_ft   (clk_ft),
        .data_in  (ft_in),
        .data_out (ft_middle)
    );

    age_passthrough #(
        .INVERT (1)
    ) u_ft_lower (
        .clk_ft   (clk_ft),
        .data_in  (ft_middle),
        .data_out (ft_out)
    );

    // ------------------------------------------------------------------------
    // Register port and link-domain registers
    // ------------------------------------------------------------------------
    wire        req_toggle;
    wire [3:0]  req_index;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack_toggle;
    wire        link_ready;
    wire        busy;
    wire [31:0] link_rdata;

    age_ahb_port u_ahb (
        .clk_fab        (clk_fab),
        .ahb_hresetn    (ahb_hresetn),
        .fab_link_rst_n (fab_link_rst_n),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .req_toggle     (req_toggle),
        .req_index      (req_index),
        .req_write      (req_write),
        .req_wdata      (req_wdata),
        .ack_toggle     (ack_toggle),
        .link_ready     (link_ready),
        .link_busy      (busy),
        .link_rdata     (link_rdata)
    );

    wire        op_start;
    wire        op_abort;
    wire        rx_enable;
    wire [15:0] blocks;
    wire [7:0]  fwd_mask;
    wire [1:0]  period_log2;
    wire        send_enable;
    wire [7:0]  port_map;
    wire [15:0] remote_count;
    wire [4:0]  remote_gap;
    wire        first_port;
    wire        alternate;
    wire        done;
    wire        aborted;
    wire [7:0]  link_errors;
    wire [1:0]  port_errors;
    wire [15:0] released_count;
    wire [15:0] sent_count;

    age_reg_file u_regs (
        .clk_link     (clk_link),
        .rst_n        (link_rst_n),
        .ahb_rst_n    (link_ahb_rst_n),
        .req_toggle   (req_toggle),
        .req_index    (req_index),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack_toggle   (ack_toggle),
        .link_ready   (link_ready),
        .rdata        (link_rdata),
        .busy         (busy),
        .done         (done),
        .aborted      (aborted),
        .link_errors  (link_errors),
        .port_errors  (port_errors),
        .released     (released_count),
        .sent         (sent_count),
        .start        (op_start),
        .abort        (op_abort),
        .rx_enable    (rx_enable),
        .blocks       (blocks),
        .fwd_mask     (fwd_mask),
        .period_log2  (period_log2),
        .send_enable  (send_enable),
        .port_map     (port_map),
        .remote_count (remote_count),
        .remote_gap   (remote_gap),
        .first_port   (first_port),
        .alternate    (alternate)
    );

    // ------------------------------------------------------------------------
    // Slice buses, slice j at bit j of each group
    // ------------------------------------------------------------------------
    wire [7:0]    xb_rd_req;
    wire [31:0]   xb_rd_seg;
    wire [39:0]   xb_rd_beat;
    wire [7:0]    xb_rd_valid;
    wire [2047:0] xb_rd_data;
    wire [7:0]    xb_wr_valid;
    wire [7:0]    xb_wr_last;
    wire [7:0]    xb_wr_port;
    wire [2047:0] xb_wr_data;
    wire [15:0]   xb_wr_free;
    wire [7:0]    dq_intra_valid;
    wire [7:0]    dq_intra_ready;
    wire [111:0]  dq_intra_desc;
    wire [7:0]    dq_inter_valid;
    wire [7:0]    dq_inter_ready;
    wire [47:0]   dq_inter_desc;
    wire [7:0]    sb_stage_valid;
    wire [39:0]   sb_stage_tag;
    wire [23:0]   sb_stage_shard;
    wire [31:0]   sb_stage_seg;
    wire [7:0]    sb_fwd_valid;
    wire [7:0]    sb_fwd_remote;
    wire [7:0]    sb_error;
    wire [3:0]    cfg_flush_row;
    wire [3:0]    cfg_rx_enable_row;

    // ------------------------------------------------------------------------
    // Sequencer and scoreboard
    // ------------------------------------------------------------------------
    wire        op_clear;
    wire        op_flush;
    wire [7:0]  alloc_valid;
    wire [15:0] alloc_index;
    wire [7:0]  alloc_send;
    wire [7:0]  alloc_port;
    wire [31:0] entry_valid;
    wire        entries_empty;
    wire        sends_drained;
    wire [1:0]  port_error;
    wire [1:0]  peer_down;

    age_phase_seq u_seq (
        .clk_link          (clk_link),
        .rst_n             (link_rst_n),
        .start             (op_start),
        .abort             (op_abort),
        .rx_enable         (rx_enable),
        .blocks            (blocks),
        .fwd_mask          (fwd_mask),
        .period_log2       (period_log2),
        .send_enable       (send_enable),
        .port_map          (port_map),
        .remote_count      (remote_count),
        .remote_gap        (remote_gap),
        .first_port        (first_port),
        .alternate         (alternate),
        .dq_intra_valid    (dq_intra_valid),
        .dq_intra_ready    (dq_intra_ready),
        .dq_intra_desc     (dq_intra_desc),
        .dq_inter_valid    (dq_inter_valid),
        .dq_inter_ready    (dq_inter_ready),
        .dq_inter_desc     (dq_inter_desc),
        .alloc_valid       (alloc_valid),
        .alloc_index       (alloc_index),
        .alloc_send        (alloc_send),
        .alloc_port        (alloc_port),
        .entry_valid       (entry_valid),
        .entries_empty     (entries_empty),
        .sends_drained     (sends_drained),
        .sb_fwd_valid      (sb_fwd_valid),
        .sb_fwd_remote     (sb_fwd_remote),
        .sb_error          (sb_error),
        .port_error        (port_error),
        .peer_down         (peer_down),
        .cfg_flush_row     (cfg_flush_row),
        .cfg_rx_enable_row (cfg_rx_enable_row),
        .clear             (op_clear),
        .flush             (op_flush),
        .busy              (busy),
        .done              (done),
        .aborted           (aborted),
        .link_errors       (link_errors),
        .port_errors       (port_errors)
    );

    wire        release_valid;
    wire [4:0]  release_tag;
    wire        release_send;
    wire        release_port;
    wire [1:0]  sent_valid;
    wire [9:0]  sent_tag;
    wire [4:0]  lookup_tag;
    wire [31:0] lookup_segs;

    age_scoreboard u_scoreboard (
        .clk_link       (clk_link),
        .rst_n          (link_rst_n),
        .clear          (op_clear),
        .flush          (op_flush),
        .scan_en        (scan_en),
        .alloc_valid    (alloc_valid),
        .alloc_index    (alloc_index),
        .alloc_send     (alloc_send),
        .alloc_port     (alloc_port),
        .stage_valid    (sb_stage_valid),
        .stage_tag      (sb_stage_tag),
        .stage_seg      (sb_stage_seg),
        .sent_valid     (sent_valid),
        .sent_tag       (sent_tag),
        .lookup_tag     (lookup_tag),
        .lookup_segs    (lookup_segs),
        .entry_valid    (entry_valid),
        .empty          (entries_empty),
        .release_valid  (release_valid),
        .release_tag    (release_tag),
        .release_send   (release_send),
        .release_port   (release_port),
        .released_count (released_count)
    );

    // ------------------------------------------------------------------------
    // Crossbar send path
    // ------------------------------------------------------------------------
    wire [1:0] credit_ok;
    wire [1:0] credit_take;
    wire [1:0] rd_valid;
    wire [5:0] rd_slice;
    wire [7:0] rd_seg;
    wire [9:0] rd_beat;

    age_xb_scheduler u_scheduler (
        .clk_link      (clk_link),
        .rst_n         (link_rst_n),
        .clear         (op_clear),
        .flush         (op_flush),
        .release_valid (release_valid),
        .release_tag   (release_tag),
        .release_send  (release_send),
        .release_port  (release_port),
        .lookup_tag    (lookup_tag),
        .lookup_segs   (lookup_segs),
        .credit_ok     (credit_ok),
        .credit_take   (credit_take),
        .rd_valid      (rd_valid),
        .rd_slice      (rd_slice),
        .rd_seg        (rd_seg),
        .rd_beat       (rd_beat),
        .sent_valid    (sent_valid),
        .sent_tag      (sent_tag),
        .sent_count    (sent_count),
        .drained       (sends_drained)
    );

    // Read requests, delayed by row so that every row meets the port together
    wire [7:0] return_select0;
    wire [7:0] return_select1;
    wire [7:0] return_last;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_read
            age_xb_read_port #(
                .SLICE (j),
                .DELAY (j % 4 / 2 + 1)
            ) u_read (
                .clk_link    (clk_link),
                .rst_n       (link_rst_n),
                .rd_valid    (rd_valid),
                .rd_slice    (rd_slice),
                .rd_seg      (rd_seg),
                .rd_beat     (rd_beat),
                .xb_rd_req   (xb_rd_req[j]),
                .xb_rd_seg   (xb_rd_seg[j * 4 +: 4]),
                .xb_rd_beat  (xb_rd_beat[j * 5 +: 5]),
                .xb_rd_valid (xb_rd_valid[j]),
                .select      ({return_select1[j], return_select0[j]}),
                .last        (return_last[j])
            );
        end
    endgenerate

    wire [1:0] port_alive;

    age_xb_egress_chain u_egress0 (
        .clk_link    (clk_link),
        .rst_n       (link_rst_n),
        .send_enable (port_alive[0]),
        .select      (return_select0),
        .last        (return_last),
        .data        (xb_rd_data),
        .out_valid   (so0_tx_valid),
        .out_last    (so0_tx_last),
        .out_data    (so0_tx_data)
    );

    age_xb_egress_chain u_egress1 (
        .clk_link    (clk_link),
        .rst_n       (link_rst_n),
        .send_enable (port_alive[1]),
        .select      (return_select1),
        .last        (return_last),
        .data        (xb_rd_data),
        .out_valid   (so1_tx_valid),
        .out_last    (so1_tx_last),
        .out_data    (so1_tx_data)
    );

    // ------------------------------------------------------------------------
    // Scale-out ports
    // ------------------------------------------------------------------------
    wire [1:0]   head_valid;
    wire [1:0]   head_last;
    wire [5:0]   head_slice;
    wire [511:0] head_data;
    wire [1:0]   head_pop;
    wire [1:0]   rx_drop;

    age_so_port u_port0 (
        .clk_link     (clk_link),
        .rst_n        (link_rst_n),
        .scan_en      (scan_en),
        .flush        (op_flush),
        .so_tx_credit (so0_tx_credit),
        .so_rx_valid  (so0_rx_valid),
        .so_rx_last   (so0_rx_last),
        .so_rx_data   (so0_rx_data),
        .so_rx_credit (so0_rx_credit),
        .so_up        (so0_up),
        .so_peer_up   (so0_peer_up),
        .send_enable  (port_alive[0]),
        .credit_ok    (credit_ok[0]),
        .credit_take  (credit_take[0]),
        .head_valid   (head_valid[0]),
        .head_last    (head_last[0]),
        .head_slice   (head_slice[2:0]),
        .head_data    (head_data[255:0]),
        .pop          (head_pop[0]),
        .rx_drop      (rx_drop[0]),
        .rx_error     (port_error[0]),
        .peer_down    (peer_down[0])
    );

    age_so_port u_port1 (
        .clk_link     (clk_link),
        .rst_n        (link_rst_n),
        .scan_en      (scan_en),
        .flush        (op_flush),
        .so_tx_credit (so1_tx_credit),
        .so_rx_valid  (so1_rx_valid),
        .so_rx_last   (so1_rx_last),
        .so_rx_data   (so1_rx_data),
        .so_rx_credit (so1_rx_credit),
        .so_up        (so1_up),
        .so_peer_up   (so1_peer_up),
        .send_enable  (port_alive[1]),
        .credit_ok    (credit_ok[1]),
        .credit_take  (credit_take[1]),
        .head_valid   (head_valid[1]),
        .head_last    (head_last[1]),
        .head_slice   (head_slice[5:3]),
        .head_data    (head_data[511:256]),
        .pop          (head_pop[1]),
        .rx_drop      (rx_drop[1]),
        .rx_error     (port_error[1]),
        .peer_down    (peer_down[1])
    );

    // ------------------------------------------------------------------------
    // Crossbar receive path
    // ------------------------------------------------------------------------
    wire [1:0]   write_valid;
    wire [1:0]   write_last;
    wire [5:0]   write_slice;
    wire [511:0] write_data;
    wire [15:0]  write_drop;

    age_xb_writer u_writer (
        .clk_link   (clk_link),
        .rst_n      (link_rst_n),
        .flush      (op_flush),
        .head_valid (head_valid),
        .head_last  (head_last),
        .head_slice (head_slice),
        .head_data  (head_data),
        .rx_drop    (rx_drop),
        .pop        (head_pop),
        .xb_wr_free (xb_wr_free),
        .out_valid  (write_valid),
        .out_last   (write_last),
        .out_slice  (write_slice),
        .out_data   (write_data),
        .out_drop   (write_drop)
    );

    // Chain taps, index 0 for the north stage and 1 for the south stage
    wire [1:0]   tap0_valid;
    wire [1:0]   tap0_last;
    wire [5:0]   tap0_slice;
    wire [511:0] tap0_data;
    wire [15:0]  tap0_drop;
    wire [1:0]   tap1_valid;
    wire [1:0]   tap1_last;
    wire [5:0]   tap1_slice;
    wire [511:0] tap1_data;
    wire [15:0]  tap1_drop;

    age_xb_ingress_chain u_ingress0 (
        .clk_link    (clk_link),
        .rst_n       (link_rst_n),
        .scan_en     (scan_en),
        .in_valid    (write_valid[0]),
        .in_last     (write_last[0]),
        .in_slice    (write_slice[2:0]),
        .in_data     (write_data[255:0]),
        .in_drop     (write_drop[7:0]),
        .south_valid (tap0_valid[1]),
        .south_last  (tap0_last[1]),
        .south_slice (tap0_slice[5:3]),
        .south_data  (tap0_data[511:256]),
        .south_drop  (tap0_drop[15:8]),
        .north_valid (tap0_valid[0]),
        .north_last  (tap0_last[0]),
        .north_slice (tap0_slice[2:0]),
        .north_data  (tap0_data[255:0]),
        .north_drop  (tap0_drop[7:0])
    );

    age_xb_ingress_chain u_ingress1 (
        .clk_link    (clk_link),
        .rst_n       (link_rst_n),
        .scan_en     (scan_en),
        .in_valid    (write_valid[1]),
        .in_last     (write_last[1]),
        .in_slice    (write_slice[5:3]),
        .in_data     (write_data[511:256]),
        .in_drop     (write_drop[15:8]),
        .south_valid (tap1_valid[1]),
        .south_last  (tap1_last[1]),
        .south_slice (tap1_slice[5:3]),
        .south_data  (tap1_data[511:256]),
        .south_drop  (tap1_drop[15:8]),
        .north_valid (tap1_valid[0]),
        .north_last  (tap1_last[0]),
        .north_slice (tap1_slice[2:0]),
        .north_data  (tap1_data[255:0]),
        .north_drop  (tap1_drop[7:0])
    );

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_write
            localparam STAGE = j % 4 / 2;

            age_xb_write_mux #(
                .SLICE (j)
            ) u_write_mux (
                .valid0      (tap0_valid[STAGE]),
                .last0       (tap0_last[STAGE]),
                .slice0      (tap0_slice[STAGE * 3 +: 3]),
                .data0       (tap0_data[STAGE * 256 +: 256]),
                .valid1      (tap1_valid[STAGE]),
                .last1       (tap1_last[STAGE]),
                .slice1      (tap1_slice[STAGE * 3 +: 3]),
                .data1       (tap1_data[STAGE * 256 +: 256]),
                .xb_wr_valid (xb_wr_valid[j]),
                .xb_wr_last  (xb_wr_last[j]),
                .xb_wr_port  (xb_wr_port[j]),
                .xb_wr_data  (xb_wr_data[j * 256 +: 256])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    // Slice 0, link 0, row 0 west
    age_slice u_slice0 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[0]),
        .link_rx_valid  (link0_rx_valid),
        .link_rx_ready  (link0_rx_ready),
        .link_rx_last   (link0_rx_last),
        .link_rx_data   (link0_rx_data),
        .link_tx_valid  (link0_tx_valid),
        .link_tx_ready  (link0_tx_ready),
        .link_tx_last   (link0_tx_last),
        .link_tx_data   (link0_tx_data),
        .xb_rd_req      (xb_rd_req[0]),
        .xb_rd_seg      (xb_rd_seg[3:0]),
        .xb_rd_beat     (xb_rd_beat[4:0]),
        .xb_rd_valid    (xb_rd_valid[0]),
        .xb_rd_data     (xb_rd_data[255:0]),
        .xb_wr_valid    (xb_wr_valid[0]),
        .xb_wr_last     (xb_wr_last[0]),
        .xb_wr_port     (xb_wr_port[0]),
        .xb_wr_data     (xb_wr_data[255:0]),
        .xb_wr_free     (xb_wr_free[1:0]),
        .dq_intra_valid (dq_intra_valid[0]),
        .dq_intra_ready (dq_intra_ready[0]),
        .dq_intra_desc  (dq_intra_desc[13:0]),
        .dq_inter_valid (dq_inter_valid[0]),
        .dq_inter_ready (dq_inter_ready[0]),
        .dq_inter_desc  (dq_inter_desc[5:0]),
        .sb_stage_valid (sb_stage_valid[0]),
        .sb_stage_tag   (sb_stage_tag[4:0]),
        .sb_stage_shard (sb_stage_shard[2:0]),
        .sb_stage_seg   (sb_stage_seg[3:0]),
        .sb_fwd_valid   (sb_fwd_valid[0]),
        .sb_fwd_remote  (sb_fwd_remote[0]),
        .sb_error       (sb_error[0]),
        .cfg_rx_enable  (cfg_rx_enable_row[0]),
        .cfg_flush      (cfg_flush_row[0]),
        .cfg_drop       ({tap1_drop[0], tap0_drop[0]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0])
    );

    // Slice 1, link 1, row 1 west
    age_slice u_slice1 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[1]),
        .link_rx_valid  (link1_rx_valid),
        .link_rx_ready  (link1_rx_ready),
        .link_rx_last   (link1_rx_last),
        .link_rx_data   (link1_rx_data),
        .link_tx_valid  (link1_tx_valid),
        .link_tx_ready  (link1_tx_ready),
        .link_tx_last   (link1_tx_last),
        .link_tx_data   (link1_tx_data),
        .xb_rd_req      (xb_rd_req[1]),
        .xb_rd_seg      (xb_rd_seg[7:4]),
        .xb_rd_beat     (xb_rd_beat[9:5]),
        .xb_rd_valid    (xb_rd_valid[1]),
        .xb_rd_data     (xb_rd_data[511:256]),
        .xb_wr_valid    (xb_wr_valid[1]),
        .xb_wr_last     (xb_wr_last[1]),
        .xb_wr_port     (xb_wr_port[1]),
        .xb_wr_data     (xb_wr_data[511:256]),
        .xb_wr_free     (xb_wr_free[3:2]),
        .dq_intra_valid (dq_intra_valid[1]),
        .dq_intra_ready (dq_intra_ready[1]),
        .dq_intra_desc  (dq_intra_desc[27:14]),
        .dq_inter_valid (dq_inter_valid[1]),
        .dq_inter_ready (dq_inter_ready[1]),
        .dq_inter_desc  (dq_inter_desc[11:6]),
        .sb_stage_valid (sb_stage_valid[1]),
        .sb_stage_tag   (sb_stage_tag[9:5]),
        .sb_stage_shard (sb_stage_shard[5:3]),
        .sb_stage_seg   (sb_stage_seg[7:4]),
        .sb_fwd_valid   (sb_fwd_valid[1]),
        .sb_fwd_remote  (sb_fwd_remote[1]),
        .sb_error       (sb_error[1]),
        .cfg_rx_enable  (cfg_rx_enable_row[1]),
        .cfg_flush      (cfg_flush_row[1]),
        .cfg_drop       ({tap1_drop[1], tap0_drop[1]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2])
    );

    // Slice 2, link 2, row 2 west
    age_slice u_slice2 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[2]),
        .link_rx_valid  (link2_rx_valid),
        .link_rx_ready  (link2_rx_ready),
        .link_rx_last   (link2_rx_last),
        .link_rx_data   (link2_rx_data),
        .link_tx_valid  (link2_tx_valid),
        .link_tx_ready  (link2_tx_ready),
        .link_tx_last   (link2_tx_last),
        .link_tx_data   (link2_tx_data),
        .xb_rd_req      (xb_rd_req[2]),
        .xb_rd_seg      (xb_rd_seg[11:8]),
        .xb_rd_beat     (xb_rd_beat[14:10]),
        .xb_rd_valid    (xb_rd_valid[2]),
        .xb_rd_data     (xb_rd_data[767:512]),
        .xb_wr_valid    (xb_wr_valid[2]),
        .xb_wr_last     (xb_wr_last[2]),
        .xb_wr_port     (xb_wr_port[2]),
        .xb_wr_data     (xb_wr_data[767:512]),
        .xb_wr_free     (xb_wr_free[5:4]),
        .dq_intra_valid (dq_intra_valid[2]),
        .dq_intra_ready (dq_intra_ready[2]),
        .dq_intra_desc  (dq_intra_desc[41:28]),
        .dq_inter_valid (dq_inter_valid[2]),
        .dq_inter_ready (dq_inter_ready[2]),
        .dq_inter_desc  (dq_inter_desc[17:12]),
        .sb_stage_valid (sb_stage_valid[2]),
        .sb_stage_tag   (sb_stage_tag[14:10]),
        .sb_stage_shard (sb_stage_shard[8:6]),
        .sb_stage_seg   (sb_stage_seg[11:8]),
        .sb_fwd_valid   (sb_fwd_valid[2]),
        .sb_fwd_remote  (sb_fwd_remote[2]),
        .sb_error       (sb_error[2]),
        .cfg_rx_enable  (cfg_rx_enable_row[2]),
        .cfg_flush      (cfg_flush_row[2]),
        .cfg_drop       ({tap1_drop[10], tap0_drop[10]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4])
    );

    // Slice 3, link 3, row 3 west
    age_slice u_slice3 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[3]),
        .link_rx_valid  (link3_rx_valid),
        .link_rx_ready  (link3_rx_ready),
        .link_rx_last   (link3_rx_last),
        .link_rx_data   (link3_rx_data),
        .link_tx_valid  (link3_tx_valid),
        .link_tx_ready  (link3_tx_ready),
        .link_tx_last   (link3_tx_last),
        .link_tx_data   (link3_tx_data),
        .xb_rd_req      (xb_rd_req[3]),
        .xb_rd_seg      (xb_rd_seg[15:12]),
        .xb_rd_beat     (xb_rd_beat[19:15]),
        .xb_rd_valid    (xb_rd_valid[3]),
        .xb_rd_data     (xb_rd_data[1023:768]),
        .xb_wr_valid    (xb_wr_valid[3]),
        .xb_wr_last     (xb_wr_last[3]),
        .xb_wr_port     (xb_wr_port[3]),
        .xb_wr_data     (xb_wr_data[1023:768]),
        .xb_wr_free     (xb_wr_free[7:6]),
        .dq_intra_valid (dq_intra_valid[3]),
        .dq_intra_ready (dq_intra_ready[3]),
        .dq_intra_desc  (dq_intra_desc[55:42]),
        .dq_inter_valid (dq_inter_valid[3]),
        .dq_inter_ready (dq_inter_ready[3]),
        .dq_inter_desc  (dq_inter_desc[23:18]),
        .sb_stage_valid (sb_stage_valid[3]),
        .sb_stage_tag   (sb_stage_tag[19:15]),
        .sb_stage_shard (sb_stage_shard[11:9]),
        .sb_stage_seg   (sb_stage_seg[15:12]),
        .sb_fwd_valid   (sb_fwd_valid[3]),
        .sb_fwd_remote  (sb_fwd_remote[3]),
        .sb_error       (sb_error[3]),
        .cfg_rx_enable  (cfg_rx_enable_row[3]),
        .cfg_flush      (cfg_flush_row[3]),
        .cfg_drop       ({tap1_drop[11], tap0_drop[11]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6])
    );

    // Slice 4, link 4, row 0 east
    age_slice u_slice4 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[0]),
        .link_rx_valid  (link4_rx_valid),
        .link_rx_ready  (link4_rx_ready),
        .link_rx_last   (link4_rx_last),
        .link_rx_data   (link4_rx_data),
        .link_tx_valid  (link4_tx_valid),
        .link_tx_ready  (link4_tx_ready),
        .link_tx_last   (link4_tx_last),
        .link_tx_data   (link4_tx_data),
        .xb_rd_req      (xb_rd_req[4]),
        .xb_rd_seg      (xb_rd_seg[19:16]),
        .xb_rd_beat     (xb_rd_beat[24:20]),
        .xb_rd_valid    (xb_rd_valid[4]),
        .xb_rd_data     (xb_rd_data[1279:1024]),
        .xb_wr_valid    (xb_wr_valid[4]),
        .xb_wr_last     (xb_wr_last[4]),
        .xb_wr_port     (xb_wr_port[4]),
        .xb_wr_data     (xb_wr_data[1279:1024]),
        .xb_wr_free     (xb_wr_free[9:8]),
        .dq_intra_valid (dq_intra_valid[4]),
        .dq_intra_ready (dq_intra_ready[4]),
        .dq_intra_desc  (dq_intra_desc[69:56]),
        .dq_inter_valid (dq_inter_valid[4]),
        .dq_inter_ready (dq_inter_ready[4]),
        .dq_inter_desc  (dq_inter_desc[29:24]),
        .sb_stage_valid (sb_stage_valid[4]),
        .sb_stage_tag   (sb_stage_tag[24:20]),
        .sb_stage_shard (sb_stage_shard[14:12]),
        .sb_stage_seg   (sb_stage_seg[19:16]),
        .sb_fwd_valid   (sb_fwd_valid[4]),
        .sb_fwd_remote  (sb_fwd_remote[4]),
        .sb_error       (sb_error[4]),
        .cfg_rx_enable  (cfg_rx_enable_row[0]),
        .cfg_flush      (cfg_flush_row[0]),
        .cfg_drop       ({tap1_drop[4], tap0_drop[4]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:8]),
        .scan_out       (scan_out[9:8])
    );

    // Slice 5, link 5, row 1 east
    age_slice u_slice5 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[1]),
        .link_rx_valid  (link5_rx_valid),
        .link_rx_ready  (link5_rx_ready),
        .link_rx_last   (link5_rx_last),
        .link_rx_data   (link5_rx_data),
        .link_tx_valid  (link5_tx_valid),
        .link_tx_ready  (link5_tx_ready),
        .link_tx_last   (link5_tx_last),
        .link_tx_data   (link5_tx_data),
        .xb_rd_req      (xb_rd_req[5]),
        .xb_rd_seg      (xb_rd_seg[23:20]),
        .xb_rd_beat     (xb_rd_beat[29:25]),
        .xb_rd_valid    (xb_rd_valid[5]),
        .xb_rd_data     (xb_rd_data[1535:1280]),
        .xb_wr_valid    (xb_wr_valid[5]),
        .xb_wr_last     (xb_wr_last[5]),
        .xb_wr_port     (xb_wr_port[5]),
        .xb_wr_data     (xb_wr_data[1535:1280]),
        .xb_wr_free     (xb_wr_free[11:10]),
        .dq_intra_valid (dq_intra_valid[5]),
        .dq_intra_ready (dq_intra_ready[5]),
        .dq_intra_desc  (dq_intra_desc[83:70]),
        .dq_inter_valid (dq_inter_valid[5]),
        .dq_inter_ready (dq_inter_ready[5]),
        .dq_inter_desc  (dq_inter_desc[35:30]),
        .sb_stage_valid (sb_stage_valid[5]),
        .sb_stage_tag   (sb_stage_tag[29:25]),
        .sb_stage_shard (sb_stage_shard[17:15]),
        .sb_stage_seg   (sb_stage_seg[23:20]),
        .sb_fwd_valid   (sb_fwd_valid[5]),
        .sb_fwd_remote  (sb_fwd_remote[5]),
        .sb_error       (sb_error[5]),
        .cfg_rx_enable  (cfg_rx_enable_row[1]),
        .cfg_flush      (cfg_flush_row[1]),
        .cfg_drop       ({tap1_drop[5], tap0_drop[5]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:10]),
        .scan_out       (scan_out[11:10])
    );

    // Slice 6, link 6, row 2 east
    age_slice u_slice6 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[2]),
        .link_rx_valid  (link6_rx_valid),
        .link_rx_ready  (link6_rx_ready),
        .link_rx_last   (link6_rx_last),
        .link_rx_data   (link6_rx_data),
        .link_tx_valid  (link6_tx_valid),
        .link_tx_ready  (link6_tx_ready),
        .link_tx_last   (link6_tx_last),
        .link_tx_data   (link6_tx_data),
        .xb_rd_req      (xb_rd_req[6]),
        .xb_rd_seg      (xb_rd_seg[27:24]),
        .xb_rd_beat     (xb_rd_beat[34:30]),
        .xb_rd_valid    (xb_rd_valid[6]),
        .xb_rd_data     (xb_rd_data[1791:1536]),
        .xb_wr_valid    (xb_wr_valid[6]),
        .xb_wr_last     (xb_wr_last[6]),
        .xb_wr_port     (xb_wr_port[6]),
        .xb_wr_data     (xb_wr_data[1791:1536]),
        .xb_wr_free     (xb_wr_free[13:12]),
        .dq_intra_valid (dq_intra_valid[6]),
        .dq_intra_ready (dq_intra_ready[6]),
        .dq_intra_desc  (dq_intra_desc[97:84]),
        .dq_inter_valid (dq_inter_valid[6]),
        .dq_inter_ready (dq_inter_ready[6]),
        .dq_inter_desc  (dq_inter_desc[41:36]),
        .sb_stage_valid (sb_stage_valid[6]),
        .sb_stage_tag   (sb_stage_tag[34:30]),
        .sb_stage_shard (sb_stage_shard[20:18]),
        .sb_stage_seg   (sb_stage_seg[27:24]),
        .sb_fwd_valid   (sb_fwd_valid[6]),
        .sb_fwd_remote  (sb_fwd_remote[6]),
        .sb_error       (sb_error[6]),
        .cfg_rx_enable  (cfg_rx_enable_row[2]),
        .cfg_flush      (cfg_flush_row[2]),
        .cfg_drop       ({tap1_drop[14], tap0_drop[14]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13:12]),
        .scan_out       (scan_out[13:12])
    );

    // Slice 7, link 7, row 3 east
    age_slice u_slice7 (
        .clk_link       (clk_link),
        .rst_n          (row_rst_n[3]),
        .link_rx_valid  (link7_rx_valid),
        .link_rx_ready  (link7_rx_ready),
        .link_rx_last   (link7_rx_last),
        .link_rx_data   (link7_rx_data),
        .link_tx_valid  (link7_tx_valid),
        .link_tx_ready  (link7_tx_ready),
        .link_tx_last   (link7_tx_last),
        .link_tx_data   (link7_tx_data),
        .xb_rd_req      (xb_rd_req[7]),
        .xb_rd_seg      (xb_rd_seg[31:28]),
        .xb_rd_beat     (xb_rd_beat[39:35]),
        .xb_rd_valid    (xb_rd_valid[7]),
        .xb_rd_data     (xb_rd_data[2047:1792]),
        .xb_wr_valid    (xb_wr_valid[7]),
        .xb_wr_last     (xb_wr_last[7]),
        .xb_wr_port     (xb_wr_port[7]),
        .xb_wr_data     (xb_wr_data[2047:1792]),
        .xb_wr_free     (xb_wr_free[15:14]),
        .dq_intra_valid (dq_intra_valid[7]),
        .dq_intra_ready (dq_intra_ready[7]),
        .dq_intra_desc  (dq_intra_desc[111:98]),
        .dq_inter_valid (dq_inter_valid[7]),
        .dq_inter_ready (dq_inter_ready[7]),
        .dq_inter_desc  (dq_inter_desc[47:42]),
        .sb_stage_valid (sb_stage_valid[7]),
        .sb_stage_tag   (sb_stage_tag[39:35]),
        .sb_stage_shard (sb_stage_shard[23:21]),
        .sb_stage_seg   (sb_stage_seg[31:28]),
        .sb_fwd_valid   (sb_fwd_valid[7]),
        .sb_fwd_remote  (sb_fwd_remote[7]),
        .sb_error       (sb_error[7]),
        .cfg_rx_enable  (cfg_rx_enable_row[3]),
        .cfg_flush      (cfg_flush_row[3]),
        .cfg_drop       ({tap1_drop[15], tap0_drop[15]}),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:14]),
        .scan_out       (scan_out[15:14])
    );

    // Top chains are stitched after placement
    assign scan_out[25:16] = 10'd0;

endmodule

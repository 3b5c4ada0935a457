// Reachability of a stale lane part under a valid x8 beat, for the framer.
module framer_part_check #(
    parameter CONDITION = 0   // 0: the x8 case, 1 and 2: reachable sanity cases
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        rx_pointers_valid,
    input  wire        rx_quiet,
    input  wire        rx_locked,
    input  wire [1:0]  rx_link_width,
    input  wire        rx_link_68b,
    input  wire [55:0] write_pointer_gray,
    output wire        bad
);

    // RESET IN THE FIRST CYCLE
    reg  started = 1'b0;
    wire any_reset = reset | ~started;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // LINK CONTROL, LANE READ AND FRAMER
    wire       read_enable;
    wire       word_available;
    wire       link_valid;
    wire [1:0] link_width;
    wire       link_68b;
    wire       stream_restart;
    wire       stream_flush;
    wire       lane_rdata_valid;
    wire [1:0] lane_rdata_part;
    wire [3:0] lane_rdata_stamp;
    wire [1:0] stream_width;

    core_link_control u_core_link_control (
        .clk               (clk),
        .reset             (any_reset),
        .rx_pointers_valid (rx_pointers_valid),
        .rx_quiet          (rx_quiet),
        .rx_locked         (rx_locked),
        .rx_link_width     (rx_link_width),
        .rx_link_68b       (rx_link_68b),
        .core_run          (),
        .word_available    (word_available),
        .read_enable       (read_enable),
        .link_valid        (link_valid),
        .link_width        (link_width),
        .link_68b          (link_68b),
        .stream_restart    (stream_restart),
        .stream_flush      (stream_flush)
    );

    lane_read u_lane_read (
        .clk                 (clk),
        .reset               (any_reset),
        .write_pointer_gray  (write_pointer_gray),
        .stream_restart      (stream_restart),
        .read_enable         (read_enable),
        .link_width          (link_width),
        .word_available      (word_available),
        .buffer_read_enable  (),
        .buffer_read_address (),
        .lane_rdata_valid    (lane_rdata_valid),
        .lane_rdata_part     (lane_rdata_part),
        .lane_rdata_stamp    (lane_rdata_stamp)
    );

    flit_framer u_framer (
        .clk              (clk),
        .reset            (any_reset),
        .lane_rdata_valid (lane_rdata_valid),
        .lane_rdata_part  (lane_rdata_part),
        .lane_rdata_stamp (lane_rdata_stamp),
        .link_width       (link_width),
        .link_68b         (link_68b),
        .link_valid       (link_valid),
        .stream_restart   (stream_restart),
        .stream_flush     (stream_flush),
        .stream_width     (stream_width),
        .stream_68b       (),
        .select_restart   (),
        .beat_done        (),
        .capture          (),
        .beat_valid       (),
        .beat_first       (),
        .beat_last        (),
        .beat_index       (),
        .beat_68b         (),
        .beat_stamp       (),
        .flit_cut         ()
    );

    // CONDITIONS
    // The framer takes the x8 arm of its last-part select for any width but
    // x4 and x2, the reserved code included.
    wire x8_arm = (stream_width != 2'b01) & (stream_width != 2'b10);
    wire stale_part = lane_rdata_part != 2'd0;

    assign bad = started & ((CONDITION == 0) ? (lane_rdata_valid & x8_arm & stale_part) :
                            (CONDITION == 1) ? (lane_rdata_valid & stale_part) :
                                               (x8_arm & stale_part));

endmodule

module crumhorn_mshr (
    // bank 0
    input  wire          b0_req_valid,
    output wire          b0_req_ready,
    input  wire [39:0]   b0_req_addr,
    input  wire [6:0]    b0_req_tag,
    input  wire [1:0]    b0_req_size,
    input  wire          b0_req_type,
    input  wire [63:0]   b0_req_data,
    input  wire [7:0]    b0_req_mask,
    output wire          b0_req_resp_valid,
    output wire          b0_req_replay,
    output wire          b0_ld_valid,
    output wire [6:0]    b0_ld_tag,
    output wire [63:0]   b0_ld_data,
    output wire          b0_fill_valid,
    output wire [33:0]   b0_fill_addr,
    output wire [1:0]    b0_fill_beat,
    output wire [127:0]  b0_fill_data,
    output wire          b0_fill_dirty,

    // bank 1
    input  wire          b1_req_valid,
    output wire          b1_req_ready,
    input  wire [39:0]   b1_req_addr,
    input  wire [6:0]    b1_req_tag,
    input  wire [1:0]    b1_req_size,
    input  wire          b1_req_type,
    input  wire [63:0]   b1_req_data,
    input  wire [7:0]    b1_req_mask,
    output wire          b1_req_resp_valid,
    output wire          b1_req_replay,
    output wire          b1_ld_valid,
    output wire [6:0]    b1_ld_tag,
    output wire [63:0]   b1_ld_data,
    output wire          b1_fill_valid,
    output wire [33:0]   b1_fill_addr,
    output wire [1:0]    b1_fill_beat,
    output wire [127:0]  b1_fill_data,
    output wire          b1_fill_dirty,

    // bank 2
    input  wire          b2_req_valid,
    output wire          b2_req_ready,
    input  wire [39:0]   b2_req_addr,
    input  wire [6:0]    b2_req_tag,
    input  wire [1:0]    b2_req_size,
    input  wire          b2_req_type,
    input  wire [63:0]   b2_req_data,
    input  wire [7:0]    b2_req_mask,
    output wire          b2_req_resp_valid,
    output wire          b2_req_replay,
    output wire          b2_ld_valid,
    output wire [6:0]    b2_ld_tag,
    output wire [63:0]   b2_ld_data,
    output wire          b2_fill_valid,
    output wire [33:0]   b2_fill_addr,
    output wire [1:0]    b2_fill_beat,
    output wire [127:0]  b2_fill_data,
    output wire          b2_fill_dirty,

    // bank 3
    input  wire          b3_req_valid,
    output wire          b3_req_ready,
    input  wire [39:0]   b3_req_addr,
    input  wire [6:0]    b3_req_tag,
    input  wire [1:0]    b3_req_size,
    input  wire          b3_req_type,
    input  wire [63:0]   b3_req_data,
    input  wire [7:0]    b3_req_mask,
    output wire          b3_req_resp_valid,
    output wire          b3_req_replay,
    output wire          b3_ld_valid,
    output wire [6:0]    b3_ld_tag,
    output wire [63:0]   b3_ld_data,
    output wire          b3_fill_valid,
    output wire [33:0]   b3_fill_addr,
    output wire [1:0]    b3_fill_beat,
    output wire [127:0]  b3_fill_data,
    output wire          b3_fill_dirty,

    // bank 4
    input  wire          b4_req_valid,
    output wire          b4_req_ready,
    input  wire [39:0]   b4_req_addr,
    input  wire [6:0]    b4_req_tag,
    input  wire [1:0]    b4_req_size,
    input  wire          b4_req_type,
    input  wire [63:0]   b4_req_data,
    input  wire [7:0]    b4_req_mask,
    output wire          b4_req_resp_valid,
    output wire          b4_req_replay,
    output wire          b4_ld_valid,
    output wire [6:0]    b4_ld_tag,
    output wire [63:0]   b4_ld_data,
    output wire          b4_fill_valid,
    output wire [33:0]   b4_fill_addr,
    output wire [1:0]    b4_fill_beat,
    output wire [127:0]  b4_fill_data,
    output wire          b4_fill_dirty,

    // bank 5
    input  wire          b5_req_valid,
    output wire          b5_req_ready,
    input  wire [39:0]   b5_req_addr,
    input  wire [6:0]    b5_req_tag,
    input  wire [1:0]    b5_req_size,
    input  wire          b5_req_type,
    input  wire [63:0]   b5_req_data,
    input  wire [7:0]    b5_req_mask,
    output wire          b5_req_resp_valid,
    output wire          b5_req_replay,
    output wire          b5_ld_valid,
    output wire [6:0]    b5_ld_tag,
    output wire [63:0]   b5_ld_data,
    output wire          b5_fill_valid,
    output wire [33:0]   b5_fill_addr,
    output wire [1:0]    b5_fill_beat,
    output wire [127:0]  b5_fill_data,
    output wire          b5_fill_dirty,

    // bank 6
    input  wire          b6_req_valid,
    output wire          b6_req_ready,
    input  wire [39:0]   b6_req_addr,
    input  wire [6:0]    b6_req_tag,
    input  wire [1:0]    b6_req_size,
    input  wire          b6_req_type,
    input  wire [63:0]   b6_req_data,
    input  wire [7:0]    b6_req_mask,
    output wire          b6_req_resp_valid,
    output wire          b6_req_replay,
    output wire          b6_ld_valid,
    output wire [6:0]    b6_ld_tag,
    output wire [63:0]   b6_ld_data,
    output wire          b6_fill_valid,
    output wire [33:0]   b6_fill_addr,
    output wire [1:0]    b6_fill_beat,
    output wire [127:0]  b6_fill_data,
    output wire          b6_fill_dirty,

    // bank 7
    input  wire          b7_req_valid,
    output wire          b7_req_ready,
    input  wire [39:0]   b7_req_addr,
    input  wire [6:0]    b7_req_tag,
    input  wire [1:0]    b7_req_size,
    input  wire          b7_req_type,
    input  wire [63:0]   b7_req_data,
    input  wire [7:0]    b7_req_mask,
    output wire          b7_req_resp_valid,
    output wire          b7_req_replay,
    output wire          b7_ld_valid,
    output wire [6:0]    b7_ld_tag,
    output wire [63:0]   b7_ld_data,
    output wire          b7_fill_valid,
    output wire [33:0]   b7_fill_addr,
    output wire [1:0]    b7_fill_beat,
    output wire [127:0]  b7_fill_data,
    output wire          b7_fill_dirty,

    // L2 request channel
    output wire          l2_req_valid,
    input  wire          l2_req_ready,
    output wire          l2_req_type,
    output wire [6:0]    l2_req_id,
    output wire [33:0]   l2_req_addr,

    // L2 response channel
    input  wire          l2_rsp_valid,
    input  wire          l2_rsp_type,
    input  wire [6:0]    l2_rsp_id,
    input  wire [1:0]    l2_rsp_beat,
    input  wire [127:0]  l2_rsp_data,

    // clock, reset and test
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    // chains 32 to 35 belong to the top and are stitched by the flow
    // verilator lint_off UNUSEDSIGNAL
    input  wire [35:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [35:0]   scan_out
);

    // reset
    wire          partition_reset_n;
    wire          reset_n;
    wire          quiet;

    // shared file channels, bank k in slice k
    wire [7:0]    sh_req_valid;
    wire [7:0]    sh_req_ready;
    wire [15:0]   sh_req_op;
    wire [7:0]    sh_req_store;
    wire [271:0]  sh_req_addr;
    wire [31:0]   sh_req_line;
    wire [23:0]   sh_req_sub_valid;
    wire [359:0]  sh_req_sub;
    wire [7:0]    sh_rsp_valid;
    wire          sh_rsp_op;
    wire [1:0]    sh_rsp_result;
    wire [3:0]    sh_rsp_line;
    wire [33:0]   sh_rsp_addr;
    wire [3:0]    sh_rsp_sub_valid;
    wire [59:0]   sh_rsp_sub;
    wire [7:0]    sh_rsv_req;
    wire [7:0]    sh_rsv_grant;

    // granted message
    wire          message_valid;
    wire [2:0]    message_bank;
    wire [1:0]    message_op;
    wire          message_store;
    wire [33:0]   message_addr;
    wire [3:0]    message_line;
    wire [2:0]    message_sub_valid;
    wire [44:0]   message_sub;
    wire          file_live;

    // L2 reads and fill beats
    wire [7:0]    l2rd_valid;
    wire [7:0]    l2rd_ready;
    wire [271:0]  l2rd_addr;
    wire [31:0]   l2rd_line;
    wire          issue_valid;
    wire [6:0]    issue_id;
    wire          reads_queued;
    wire          reads_outstanding;
    wire [7:0]    east_fill_valid;
    wire [3:0]    east_fill_line;
    wire [1:0]    east_fill_beat;
    wire [127:0]  east_fill_data;
    wire [7:0]    l2fill_valid;
    wire [15:0]   l2fill_line;
    wire [7:0]    l2fill_beat;
    wire [511:0]  l2fill_data;
    wire [15:0]   dropped_beats;

    // configuration
    wire          packet_valid;
    wire          packet_write;
    wire [7:0]    packet_index;
    wire          packet_write_bit;
    wire          answer_valid;
    wire [6:0]    answer_index;
    wire [31:0]   answer_value;
    wire          answer_taken;

    // memory test
    wire          bist_start;
    wire          bist_mode;
    wire          bist_wr;
    wire          bist_rd;
    wire [5:0]    bist_addr;
    wire [1:0]    bist_bg;
    wire [7:0]    bist_inv;
    wire [7:0]    bist_wmask;
    wire          bist_clear;
    wire [7:0]    bist_idle;
    wire [15:0]   bist_fail;
    wire          bist_done;
    wire [15:0]   bist_fail_flags;
    wire [23:0]   bist_cycles;

    mshr_reset_pipeline u_reset_pipeline (
        .clk               (clk),
        .rst_n             (rst_n),
        .partition_reset_n (partition_reset_n),
        .reset_n           (reset_n),
        .quiet             (quiet)
    );

    // partitions
    mshr_bank u_bank0 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b0_req_valid),
        .req_ready        (b0_req_ready),
        .req_addr         (b0_req_addr),
        .req_tag          (b0_req_tag),
        .req_size         (b0_req_size),
        .req_type         (b0_req_type),
        .req_data         (b0_req_data),
        .req_mask         (b0_req_mask),
        .req_resp_valid   (b0_req_resp_valid),
        .req_replay       (b0_req_replay),
        .ld_valid         (b0_ld_valid),
        .ld_tag           (b0_ld_tag),
        .ld_data          (b0_ld_data),
        .fill_valid       (b0_fill_valid),
        .fill_addr        (b0_fill_addr),
        .fill_beat        (b0_fill_beat),
        .fill_data        (b0_fill_data),
        .fill_dirty       (b0_fill_dirty),
        .sh_req_valid     (sh_req_valid[0]),
        .sh_req_ready     (sh_req_ready[0]),
        .sh_req_op        (sh_req_op[0*2 +: 2]),
        .sh_req_store     (sh_req_store[0]),
        .sh_req_addr      (sh_req_addr[0*34 +: 34]),
        .sh_req_line      (sh_req_line[0*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[0*3 +: 3]),
        .sh_req_sub       (sh_req_sub[0*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[0]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[0]),
        .sh_rsv_grant     (sh_rsv_grant[0]),
        .l2rd_valid       (l2rd_valid[0]),
        .l2rd_ready       (l2rd_ready[0]),
        .l2rd_addr        (l2rd_addr[0*34 +: 34]),
        .l2rd_line        (l2rd_line[0*4 +: 4]),
        .l2fill_valid     (l2fill_valid[0]),
        .l2fill_line      (l2fill_line[3:0]),
        .l2fill_beat      (l2fill_beat[1:0]),
        .l2fill_data      (l2fill_data[127:0]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[0]),
        .bist_fail        (bist_fail[0*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    mshr_bank u_bank1 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b1_req_valid),
        .req_ready        (b1_req_ready),
        .req_addr         (b1_req_addr),
        .req_tag          (b1_req_tag),
        .req_size         (b1_req_size),
        .req_type         (b1_req_type),
        .req_data         (b1_req_data),
        .req_mask         (b1_req_mask),
        .req_resp_valid   (b1_req_resp_valid),
        .req_replay       (b1_req_replay),
        .ld_valid         (b1_ld_valid),
        .ld_tag           (b1_ld_tag),
        .ld_data          (b1_ld_data),
        .fill_valid       (b1_fill_valid),
        .fill_addr        (b1_fill_addr),
        .fill_beat        (b1_fill_beat),
        .fill_data        (b1_fill_data),
        .fill_dirty       (b1_fill_dirty),
        .sh_req_valid     (sh_req_valid[1]),
        .sh_req_ready     (sh_req_ready[1]),
        .sh_req_op        (sh_req_op[1*2 +: 2]),
        .sh_req_store     (sh_req_store[1]),
        .sh_req_addr      (sh_req_addr[1*34 +: 34]),
        .sh_req_line      (sh_req_line[1*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[1*3 +: 3]),
        .sh_req_sub       (sh_req_sub[1*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[1]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[1]),
        .sh_rsv_grant     (sh_rsv_grant[1]),
        .l2rd_valid       (l2rd_valid[1]),
        .l2rd_ready       (l2rd_ready[1]),
        .l2rd_addr        (l2rd_addr[1*34 +: 34]),
        .l2rd_line        (l2rd_line[1*4 +: 4]),
        .l2fill_valid     (l2fill_valid[1]),
        .l2fill_line      (l2fill_line[3:0]),
        .l2fill_beat      (l2fill_beat[1:0]),
        .l2fill_data      (l2fill_data[127:0]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[1]),
        .bist_fail        (bist_fail[1*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    mshr_bank u_bank2 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b2_req_valid),
        .req_ready        (b2_req_ready),
        .req_addr         (b2_req_addr),
        .req_tag          (b2_req_tag),
        .req_size         (b2_req_size),
        .req_type         (b2_req_type),
        .req_data         (b2_req_data),
        .req_mask         (b2_req_mask),
        .req_resp_valid   (b2_req_resp_valid),
        .req_replay       (b2_req_replay),
        .ld_valid         (b2_ld_valid),
        .ld_tag           (b2_ld_tag),
        .ld_data          (b2_ld_data),
        .fill_valid       (b2_fill_valid),
        .fill_addr        (b2_fill_addr),
        .fill_beat        (b2_fill_beat),
        .fill_data        (b2_fill_data),
        .fill_dirty       (b2_fill_dirty),
        .sh_req_valid     (sh_req_valid[2]),
        .sh_req_ready     (sh_req_ready[2]),
        .sh_req_op        (sh_req_op[2*2 +: 2]),
        .sh_req_store     (sh_req_store[2]),
        .sh_req_addr      (sh_req_addr[2*34 +: 34]),
        .sh_req_line      (sh_req_line[2*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[2*3 +: 3]),
        .sh_req_sub       (sh_req_sub[2*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[2]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[2]),
        .sh_rsv_grant     (sh_rsv_grant[2]),
        .l2rd_valid       (l2rd_valid[2]),
        .l2rd_ready       (l2rd_ready[2]),
        .l2rd_addr        (l2rd_addr[2*34 +: 34]),
        .l2rd_line        (l2rd_line[2*4 +: 4]),
        .l2fill_valid     (l2fill_valid[2]),
        .l2fill_line      (l2fill_line[7:4]),
        .l2fill_beat      (l2fill_beat[3:2]),
        .l2fill_data      (l2fill_data[255:128]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[2]),
        .bist_fail        (bist_fail[2*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    mshr_bank u_bank3 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b3_req_valid),
        .req_ready        (b3_req_ready),
        .req_addr         (b3_req_addr),
        .req_tag          (b3_req_tag),
        .req_size         (b3_req_size),
        .req_type         (b3_req_type),
        .req_data         (b3_req_data),
        .req_mask         (b3_req_mask),
        .req_resp_valid   (b3_req_resp_valid),
        .req_replay       (b3_req_replay),
        .ld_valid         (b3_ld_valid),
        .ld_tag           (b3_ld_tag),
        .ld_data          (b3_ld_data),
        .fill_valid       (b3_fill_valid),
        .fill_addr        (b3_fill_addr),
        .fill_beat        (b3_fill_beat),
        .fill_data        (b3_fill_data),
        .fill_dirty       (b3_fill_dirty),
        .sh_req_valid     (sh_req_valid[3]),
        .sh_req_ready     (sh_req_ready[3]),
        .sh_req_op        (sh_req_op[3*2 +: 2]),
        .sh_req_store     (sh_req_store[3]),
        .sh_req_addr      (sh_req_addr[3*34 +: 34]),
        .sh_req_line      (sh_req_line[3*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[3*3 +: 3]),
        .sh_req_sub       (sh_req_sub[3*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[3]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[3]),
        .sh_rsv_grant     (sh_rsv_grant[3]),
        .l2rd_valid       (l2rd_valid[3]),
        .l2rd_ready       (l2rd_ready[3]),
        .l2rd_addr        (l2rd_addr[3*34 +: 34]),
        .l2rd_line        (l2rd_line[3*4 +: 4]),
        .l2fill_valid     (l2fill_valid[3]),
        .l2fill_line      (l2fill_line[7:4]),
        .l2fill_beat      (l2fill_beat[3:2]),
        .l2fill_data      (l2fill_data[255:128]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[3]),
        .bist_fail        (bist_fail[3*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    mshr_bank u_bank4 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b4_req_valid),
        .req_ready        (b4_req_ready),
        .req_addr         (b4_req_addr),
        .req_tag          (b4_req_tag),
        .req_size         (b4_req_size),
        .req_type         (b4_req_type),
        .req_data         (b4_req_data),
        .req_mask         (b4_req_mask),
        .req_resp_valid   (b4_req_resp_valid),
        .req_replay       (b4_req_replay),
        .ld_valid         (b4_ld_valid),
        .ld_tag           (b4_ld_tag),
        .ld_data          (b4_ld_data),
        .fill_valid       (b4_fill_valid),
        .fill_addr        (b4_fill_addr),
        .fill_beat        (b4_fill_beat),
        .fill_data        (b4_fill_data),
        .fill_dirty       (b4_fill_dirty),
        .sh_req_valid     (sh_req_valid[4]),
        .sh_req_ready     (sh_req_ready[4]),
        .sh_req_op        (sh_req_op[4*2 +: 2]),
        .sh_req_store     (sh_req_store[4]),
        .sh_req_addr      (sh_req_addr[4*34 +: 34]),
        .sh_req_line      (sh_req_line[4*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[4*3 +: 3]),
        .sh_req_sub       (sh_req_sub[4*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[4]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[4]),
        .sh_rsv_grant     (sh_rsv_grant[4]),
        .l2rd_valid       (l2rd_valid[4]),
        .l2rd_ready       (l2rd_ready[4]),
        .l2rd_addr        (l2rd_addr[4*34 +: 34]),
        .l2rd_line        (l2rd_line[4*4 +: 4]),
        .l2fill_valid     (l2fill_valid[4]),
        .l2fill_line      (l2fill_line[11:8]),
        .l2fill_beat      (l2fill_beat[5:4]),
        .l2fill_data      (l2fill_data[383:256]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[4]),
        .bist_fail        (bist_fail[4*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16])
    );

    mshr_bank u_bank5 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b5_req_valid),
        .req_ready        (b5_req_ready),
        .req_addr         (b5_req_addr),
        .req_tag          (b5_req_tag),
        .req_size         (b5_req_size),
        .req_type         (b5_req_type),
        .req_data         (b5_req_data),
        .req_mask         (b5_req_mask),
        .req_resp_valid   (b5_req_resp_valid),
        .req_replay       (b5_req_replay),
        .ld_valid         (b5_ld_valid),
        .ld_tag           (b5_ld_tag),
        .ld_data          (b5_ld_data),
        .fill_valid       (b5_fill_valid),
        .fill_addr        (b5_fill_addr),
        .fill_beat        (b5_fill_beat),
        .fill_data        (b5_fill_data),
        .fill_dirty       (b5_fill_dirty),
        .sh_req_valid     (sh_req_valid[5]),
        .sh_req_ready     (sh_req_ready[5]),
        .sh_req_op        (sh_req_op[5*2 +: 2]),
        .sh_req_store     (sh_req_store[5]),
        .sh_req_addr      (sh_req_addr[5*34 +: 34]),
        .sh_req_line      (sh_req_line[5*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[5*3 +: 3]),
        .sh_req_sub       (sh_req_sub[5*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[5]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[5]),
        .sh_rsv_grant     (sh_rsv_grant[5]),
        .l2rd_valid       (l2rd_valid[5]),
        .l2rd_ready       (l2rd_ready[5]),
        .l2rd_addr        (l2rd_addr[5*34 +: 34]),
        .l2rd_line        (l2rd_line[5*4 +: 4]),
        .l2fill_valid     (l2fill_valid[5]),
        .l2fill_line      (l2fill_line[11:8]),
        .l2fill_beat      (l2fill_beat[5:4]),
        .l2fill_data      (l2fill_data[383:256]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[5]),
        .bist_fail        (bist_fail[5*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[23:20]),
        .scan_out         (scan_out[23:20])
    );

    mshr_bank u_bank6 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b6_req_valid),
        .req_ready        (b6_req_ready),
        .req_addr         (b6_req_addr),
        .req_tag          (b6_req_tag),
        .req_size         (b6_req_size),
        .req_type         (b6_req_type),
        .req_data         (b6_req_data),
        .req_mask         (b6_req_mask),
        .req_resp_valid   (b6_req_resp_valid),
        .req_replay       (b6_req_replay),
        .ld_valid         (b6_ld_valid),
        .ld_tag           (b6_ld_tag),
        .ld_data          (b6_ld_data),
        .fill_valid       (b6_fill_valid),
        .fill_addr        (b6_fill_addr),
        .fill_beat        (b6_fill_beat),
        .fill_data        (b6_fill_data),
        .fill_dirty       (b6_fill_dirty),
        .sh_req_valid     (sh_req_valid[6]),
        .sh_req_ready     (sh_req_ready[6]),
        .sh_req_op        (sh_req_op[6*2 +: 2]),
        .sh_req_store     (sh_req_store[6]),
        .sh_req_addr      (sh_req_addr[6*34 +: 34]),
        .sh_req_line      (sh_req_line[6*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[6*3 +: 3]),
        .sh_req_sub       (sh_req_sub[6*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[6]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[6]),
        .sh_rsv_grant     (sh_rsv_grant[6]),
        .l2rd_valid       (l2rd_valid[6]),
        .l2rd_ready       (l2rd_ready[6]),
        .l2rd_addr        (l2rd_addr[6*34 +: 34]),
        .l2rd_line        (l2rd_line[6*4 +: 4]),
        .l2fill_valid     (l2fill_valid[6]),
        .l2fill_line      (l2fill_line[15:12]),
        .l2fill_beat      (l2fill_beat[7:6]),
        .l2fill_data      (l2fill_data[511:384]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[6]),
        .bist_fail        (bist_fail[6*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[27:24]),
        .scan_out         (scan_out[27:24])
    );

    mshr_bank u_bank7 (
        .clk              (clk),
        .rst_n            (partition_reset_n),
        .req_valid        (b7_req_valid),
        .req_ready        (b7_req_ready),
        .req_addr         (b7_req_addr),
        .req_tag          (b7_req_tag),
        .req_size         (b7_req_size),
        .req_type         (b7_req_type),
        .req_data         (b7_req_data),
        .req_mask         (b7_req_mask),
        .req_resp_valid   (b7_req_resp_valid),
        .req_replay       (b7_req_replay),
        .ld_valid         (b7_ld_valid),
        .ld_tag           (b7_ld_tag),
        .ld_data          (b7_ld_data),
        .fill_valid       (b7_fill_valid),
        .fill_addr        (b7_fill_addr),
        .fill_beat        (b7_fill_beat),
        .fill_data        (b7_fill_data),
        .fill_dirty       (b7_fill_dirty),
        .sh_req_valid     (sh_req_valid[7]),
        .sh_req_ready     (sh_req_ready[7]),
        .sh_req_op        (sh_req_op[7*2 +: 2]),
        .sh_req_store     (sh_req_store[7]),
        .sh_req_addr      (sh_req_addr[7*34 +: 34]),
        .sh_req_line      (sh_req_line[7*4 +: 4]),
        .sh_req_sub_valid (sh_req_sub_valid[7*3 +: 3]),
        .sh_req_sub       (sh_req_sub[7*45 +: 45]),
        .sh_rsp_valid     (sh_rsp_valid[7]),
        .sh_rsp_op        (sh_rsp_op),
        .sh_rsp_result    (sh_rsp_result),
        .sh_rsp_line      (sh_rsp_line),
        .sh_rsp_addr      (sh_rsp_addr),
        .sh_rsp_sub_valid (sh_rsp_sub_valid),
        .sh_rsp_sub       (sh_rsp_sub),
        .sh_rsv_req       (sh_rsv_req[7]),
        .sh_rsv_grant     (sh_rsv_grant[7]),
        .l2rd_valid       (l2rd_valid[7]),
        .l2rd_ready       (l2rd_ready[7]),
        .l2rd_addr        (l2rd_addr[7*34 +: 34]),
        .l2rd_line        (l2rd_line[7*4 +: 4]),
        .l2fill_valid     (l2fill_valid[7]),
        .l2fill_line      (l2fill_line[15:12]),
        .l2fill_beat      (l2fill_beat[7:6]),
        .l2fill_data      (l2fill_data[511:384]),
        .bist_mode        (bist_mode),
        .bist_wr          (bist_wr),
        .bist_rd          (bist_rd),
        .bist_addr        (bist_addr),
        .bist_bg          (bist_bg),
        .bist_inv         (bist_inv),
        .bist_wmask       (bist_wmask),
        .bist_clear       (bist_clear),
        .bist_idle        (bist_idle[7]),
        .bist_fail        (bist_fail[7*2 +: 2]),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[31:28]),
        .scan_out         (scan_out[31:28])
    );

    assign scan_out[35:32] = 4'd0;

    // shared file
    mshr_bank_arbiter u_bank_arbiter (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .sh_req_valid      (sh_req_valid),
        .sh_req_ready      (sh_req_ready),
        .sh_req_op         (sh_req_op),
        .sh_req_store      (sh_req_store),
        .sh_req_addr       (sh_req_addr),
        .sh_req_line       (sh_req_line),
        .sh_req_sub_valid  (sh_req_sub_valid),
        .sh_req_sub        (sh_req_sub),
        .message_valid     (message_valid),
        .message_bank      (message_bank),
        .message_op        (message_op),
        .message_store     (message_store),
        .message_addr      (message_addr),
        .message_line      (message_line),
        .message_sub_valid (message_sub_valid),
        .message_sub       (message_sub)
    );

    mshr_shared_file u_shared_file (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .message_valid     (message_valid),
        .message_bank      (message_bank),
        .message_op        (message_op),
        .message_store     (message_store),
        .message_addr      (message_addr),
        .message_line      (message_line),
        .message_sub_valid (message_sub_valid),
        .message_sub       (message_sub),
        .sh_rsp_valid      (sh_rsp_valid),
        .sh_rsp_op         (sh_rsp_op),
        .sh_rsp_result     (sh_rsp_result),
        .sh_rsp_line       (sh_rsp_line),
        .sh_rsp_addr       (sh_rsp_addr),
        .sh_rsp_sub_valid  (sh_rsp_sub_valid),
        .sh_rsp_sub        (sh_rsp_sub),
        .sh_rsv_req        (sh_rsv_req),
        .sh_rsv_grant      (sh_rsv_grant),
        .live              (file_live)
    );

    // L2 channels at the east end
    mshr_l2_request u_l2_request (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .l2rd_valid        (l2rd_valid),
        .l2rd_ready        (l2rd_ready),
        .l2rd_addr         (l2rd_addr),
        .l2rd_line         (l2rd_line),
        .answer_valid      (answer_valid),
        .answer_index      (answer_index),
        .answer_value      (answer_value),
        .answer_taken      (answer_taken),
        .l2_req_valid      (l2_req_valid),
        .l2_req_ready      (l2_req_ready),
        .l2_req_type       (l2_req_type),
        .l2_req_id         (l2_req_id),
        .l2_req_addr       (l2_req_addr),
        .issue_valid       (issue_valid),
        .issue_id          (issue_id),
        .reads_queued      (reads_queued)
    );

    mshr_l2_response u_l2_response (
        .clk               (clk),
        .reset_n           (reset_n),
        .quiet             (quiet),
        .l2_rsp_valid      (l2_rsp_valid),
        .l2_rsp_type       (l2_rsp_type),
        .l2_rsp_id         (l2_rsp_id),
        .l2_rsp_beat       (l2_rsp_beat),
        .l2_rsp_data       (l2_rsp_data),
        .issue_valid       (issue_valid),
        .issue_id          (issue_id),
        .packet_valid      (packet_valid),
        .packet_write      (packet_write),
        .packet_index      (packet_index),
        .packet_write_bit  (packet_write_bit),
        .fill_valid        (east_fill_valid),
        .fill_line         (east_fill_line),
        .fill_beat         (east_fill_beat),
        .fill_data         (east_fill_data),
        .dropped_beats     (dropped_beats),
        .reads_outstanding (reads_outstanding)
    );

    // fill beats cross the die in two cycles
    // The second stage stands over each pair of partitions, so that the 128-bit bus crosses the die from the east
    // end in one cycle and reaches every partition's pins within its port budget. Each pair's stage loads only on
    // its own banks' beats, which also keeps synthesis from merging the four copies.
    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : gen_fill_pair
            // verilator lint_off UNUSEDSIGNAL
            wire [7:0] pair_valid;
            // verilator lint_on UNUSEDSIGNAL

            mshr_fill_retime u_fill_retime (
                .clk               (clk),
                .reset_n           (reset_n),
                .scan_en           (scan_en),
                .in_valid          (east_fill_valid & (8'b11 << (2 * pair))),
                .in_line           (east_fill_line),
                .in_beat           (east_fill_beat),
                .in_data           (east_fill_data),
                .out_valid         (pair_valid),
                .out_line          (l2fill_line[pair*4 +: 4]),
                .out_beat          (l2fill_beat[pair*2 +: 2]),
                .out_data          (l2fill_data[pair*128 +: 128])
            );

            assign l2fill_valid[pair*2 +: 2] = pair_valid[pair*2 +: 2];
        end
    endgenerate

    // configuration and memory test
    mshr_config u_config (
        .clk               (clk),
        .reset_n           (reset_n),
        .packet_valid      (packet_valid),
        .packet_write      (packet_write),
        .packet_index      (packet_index),
        .packet_write_bit  (packet_write_bit),
        .bist_running      (bist_mode),
        .bist_done         (bist_done),
        .bist_cycles       (bist_cycles),
        .bist_fail         (bist_fail_flags),
        .dropped_beats     (dropped_beats),
        .bist_start        (bist_start),
        .answer_valid      (answer_valid),
        .answer_index      (answer_index),
        .answer_value      (answer_value),
        .answer_taken      (answer_taken)
    );

    mshr_bist_controller u_bist_controller (
        .clk               (clk),
        .reset_n           (reset_n),
        .start             (bist_start),
        .bank_idle         (bist_idle),
        .file_live         (file_live),
        .reads_queued      (reads_queued),
        .reads_outstanding (reads_outstanding),
        .bank_fail         (bist_fail),
        .bist_mode         (bist_mode),
        .bist_wr           (bist_wr),
        .bist_rd           (bist_rd),
        .bist_addr         (bist_addr),
        .bist_bg           (bist_bg),
        .bist_inv          (bist_inv),
        .bist_wmask        (bist_wmask),
        .bist_clear        (bist_clear),
        .done              (bist_done),
        .fail              (bist_fail_flags),
        .cycles            (bist_cycles)
    );

endmodule

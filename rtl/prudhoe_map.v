// =============================================================================
// prudhoe_map.v : packet to fgOTN sub-slot mapper
// =============================================================================

module prudhoe_map #(
  parameter CLIENTS = 192
) (
  // clocks
  input  wire         clk_a,
  input  wire         clk_b,
  input  wire         pkt_clk,
  input  wire         odu_clk,
  input  wire         hclk,
  input  wire         scan_clk,
  // resets
  input  wire         core_rst_n,
  input  wire         pkt_rst_n,
  input  wire         odu_rst_n,
  // packet switch
  input  wire         ing_valid,
  input  wire [127:0] ing_data,
  input  wire         ing_sop,
  input  wire         ing_eop,
  input  wire [3:0]   ing_empty,
  input  wire [7:0]   ing_client,
  input  wire [13:0]  ing_length,
  output wire         ing_ready,
  output wire         ing_credit_valid,
  output wire [7:0]   ing_credit_client,
  output wire         ing_credit_init,
  // ODU framer
  output wire         egr_valid,
  output wire [127:0] egr_data,
  output wire [1:0]   egr_kind,
  output wire         egr_mfs,
  input  wire         egr_ready,
  // register port
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire [15:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire         ahb_irq,
  // test
  input  wire         test_mode,
  input  wire         test_se,
  input  wire [7:0]   test_si,
  output wire [7:0]   test_so
);

  // ---------------------------------------------------------------------------
  // Scan clock selects
  // ---------------------------------------------------------------------------

  wire pkt_clk_int;
  wire odu_clk_int;
  wire hclk_int;

  clk_test_mux u_pkt_clk_mux (
    .clk       (pkt_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pkt_clk_int)
  );

  clk_test_mux u_odu_clk_mux (
    .clk       (odu_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (odu_clk_int)
  );

  clk_test_mux u_hclk_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_int)
  );


  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  wire core_clk;
  wire clock_select;
  wire mux_active_a;
  wire mux_active_b;
  wire core_reset_n;
  wire pkt_reset_n;
  wire core_reset_pkt_n;
  wire odu_reset_n;
  wire pkt_rst;
  wire core_reset_pkt;
  wire odu_rst;
  wire core_rst;
  wire client_clear;
  wire clear_start;
  wire clear_busy;
  wire fifo_flush;
  wire link_up;
  wire clear_request;

  core_clk_mux u_core_clk_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .sel       (clock_select),
    .clk_out   (core_clk),
    .active_a  (mux_active_a),
    .active_b  (mux_active_b)
  );

  rst_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  rst_sync u_rst_sync_pkt (
    .clk       (pkt_clk_int),
    .rst_in_n  (pkt_rst_n),
    .rst_out_n (pkt_reset_n)
  );

  // The packet side sees a core reset on its own clock as well, so the link
  // stops within a cycle instead of after a crossing.
  rst_sync u_rst_sync_core_pkt (
    .clk       (pkt_clk_int),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_pkt_n)
  );

  rst_sync u_rst_sync_odu (
    .clk       (odu_clk_int),
    .rst_in_n  (odu_rst_n),
    .rst_out_n (odu_reset_n)
  );

  assign pkt_rst = ~pkt_reset_n;
  assign core_reset_pkt = ~core_reset_pkt_n;
  assign odu_rst = ~odu_reset_n;

  // Scan ports are connected by scan insertion
  assign test_so = 8'd0;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  wire         ing_wr_en;
  wire [155:0] ing_wr_data;
  wire         ing_wr_room;
  wire         ing_rd_valid;
  wire [155:0] ing_rd_data;
  wire         ing_rd_pop;
  wire         ing_rd_flushing;
  wire         cred_rd_valid;
  wire [7:0]   cred_rd_client;
  wire         cred_rd_pop;
  wire         cred_wr_flushing;
  wire [15:0]  drop_count_gray;
  wire         drop_hold;

  ing_link #(
    .CLIENTS (CLIENTS)
  ) u_ing_link (
    .clk               (pkt_clk_int),
    .rst               (pkt_rst),
    .core_reset        (core_reset_pkt),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_empty         (ing_empty),
    .ing_client        (ing_client),
    .ing_length        (ing_length),
    .ing_ready         (ing_ready),
    .ing_credit_valid  (ing_credit_valid),
    .ing_credit_client (ing_credit_client),
    .ing_credit_init   (ing_credit_init),
    .fifo_wr_en        (ing_wr_en),
    .fifo_wr_data      (ing_wr_data),
    .fifo_wr_room      (ing_wr_room),
    .cred_valid        (cred_rd_valid),
    .cred_client       (cred_rd_client),
    .cred_pop          (cred_rd_pop),
    .link_up           (link_up),
    .clear_request     (clear_request),
    .drop_count_gray   (drop_count_gray),
    .drop_hold         (drop_hold)
  );

  ing_fifo u_ing_fifo (
    .wr_clk        (pkt_clk_int),
    .wr_rst        (pkt_rst),
    .wr_en         (ing_wr_en),
    .wr_data       (ing_wr_data),
    .wr_room       (ing_wr_room),
    .rd_clk        (core_clk),
    .rd_rst        (fifo_flush),
    .rd_valid      (ing_rd_valid),
    .rd_data       (ing_rd_data),
    .rd_pop        (ing_rd_pop),
    .rd_flushing   (ing_rd_flushing)
  );

  // ---------------------------------------------------------------------------
  // Encapsulation and scheduling
  // ---------------------------------------------------------------------------

  wire         blk_valid;
  wire [7:0]   blk_client;
  wire [127:0] blk_data;
  wire         blk_ready;
  wire         ret_valid;
  wire [7:0]   ret_client;
  wire [1:0]   ret_count;
  wire         ret_ready;
  wire [255:0] tail_pending;
  wire [1:0]   busy_valid;
  wire [7:0]   busy_client0;
  wire [7:0]   busy_client1;
  wire         close_ready;
  wire         close_req;
  wire [7:0]   close_client;
  wire [127:0] close_data;
  wire         cred_wr_en;
  wire [7:0]   cred_wr_client;
  wire         cred_full;
  wire         egr_fifo_wr_en;
  wire [127:0] egr_fifo_wr_data;
  wire [1:0]   egr_fifo_wr_kind;
  wire         egr_fifo_wr_mfs;
  wire [6:0]   egr_fifo_wr_level;
  wire         cfg_enable;
  wire [12:0]  cfg_cal_length;
  wire         swap_req;
  wire         swap_pending;
  wire         swap_toggle;
  wire         cal_active;
  wire         cal_win_req;
  wire         cal_win_write;
  wire [12:0]  cal_win_entry;
  wire [8:0]   cal_win_wdata;
  wire         cal_win_ack;
  wire [8:0]   cal_win_rdata;
  wire         jt_win_req;
  wire         jt_win_write;
  wire [7:0]   jt_win_addr;
  wire [12:0]  jt_win_wdata;
  wire         jt_win_ack;
  wire [12:0]  jt_win_rdata;
  wire         perf_held;
  wire         perf_block;
  wire         sched_issue;
  wire         sched_steal_req;
  wire [7:0]   sched_s1_client;
  wire         sched_s2_valid;
  wire         sched_s2_oh;
  wire [3:0]   sched_s2_slot;
  wire         sched_s2_mfs;
  wire         sched_s2_pos_ok;
  wire [2:0]   sched_s3_fill_base;
  wire         sched_s3_close_ok;
  wire         sched_s3_room_idle;
  wire         sched_s3_room_read;
  wire         sched_s3_valid;
  wire         sched_s3_oh;
  wire         sched_s3_mfs;
  wire         sched_s3_take;
  wire         sched_s3_close;
  wire         sched_s4_oh;
  wire [127:0] sched_s4_oh_word;
  wire [127:0] sched_s6_data;

  gfp_encap #(
    .CLIENTS (CLIENTS)
  ) u_gfp_encap (
    .clk          (core_clk),
    .rst          (core_rst),
    .fifo_valid   (ing_rd_valid),
    .fifo_data    (ing_rd_data),
    .fifo_pop     (ing_rd_pop),
    .blk_valid    (blk_valid),
    .blk_client   (blk_client),
    .blk_data     (blk_data),
    .blk_ready    (blk_ready),
    .ret_valid    (ret_valid),
    .ret_client   (ret_client),
    .ret_count    (ret_count),
    .ret_ready    (ret_ready),
    .tail_pending (tail_pending),
    .busy_valid   (busy_valid),
    .busy_client0 (busy_client0),
    .busy_client1 (busy_client1),
    .close_ready  (close_ready),
    .close_req    (close_req),
    .close_client (close_client),
    .close_data   (close_data),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy)
  );

  cal_sched #(
    .CLIENTS (CLIENTS)
  ) u_cal_sched (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_enable     (cfg_enable),
    .cfg_cal_length (cfg_cal_length),
    .swap_req       (swap_req),
    .swap_pending   (swap_pending),
    .swap_toggle    (swap_toggle),
    .cal_active     (cal_active),
    .cal_win_req    (cal_win_req),
    .cal_win_write  (cal_win_write),
    .cal_win_entry  (cal_win_entry),
    .cal_win_wdata  (cal_win_wdata),
    .cal_win_ack    (cal_win_ack),
    .cal_win_rdata  (cal_win_rdata),
    .wr_level       (egr_fifo_wr_level),
    .blk_written    (egr_fifo_wr_en),
    .steal_req      (sched_steal_req),
    .issue          (sched_issue),
    .perf_held      (perf_held),
    .s1_client      (sched_s1_client),
    .s2_valid       (sched_s2_valid),
    .s2_oh          (sched_s2_oh),
    .s2_slot        (sched_s2_slot),
    .s2_mfs         (sched_s2_mfs),
    .s2_pos_ok      (sched_s2_pos_ok)
  );

  just_eng #(
    .CLIENTS (CLIENTS)
  ) u_just_eng (
    .clk          (core_clk),
    .rst          (core_rst),
    .client_clear (client_clear),
    .jt_win_req   (jt_win_req),
    .jt_win_write (jt_win_write),
    .jt_win_addr  (jt_win_addr),
    .jt_win_wdata (jt_win_wdata),
    .jt_win_ack   (jt_win_ack),
    .jt_win_rdata (jt_win_rdata),
    .steal_req    (sched_steal_req),
    .s1_client    (sched_s1_client),
    .s2_valid     (sched_s2_valid),
    .s2_oh        (sched_s2_oh),
    .s2_slot      (sched_s2_slot),
    .s2_mfs       (sched_s2_mfs),
    .s2_pos_ok    (sched_s2_pos_ok),
    .s3_fill_base (sched_s3_fill_base),
    .s3_close_ok  (sched_s3_close_ok),
    .s3_room_idle (sched_s3_room_idle),
    .s3_room_read (sched_s3_room_read),
    .s3_valid     (sched_s3_valid),
    .s3_oh        (sched_s3_oh),
    .s3_mfs       (sched_s3_mfs),
    .s3_take      (sched_s3_take),
    .s3_close     (sched_s3_close),
    .s4_oh        (sched_s4_oh),
    .s4_oh_word   (sched_s4_oh_word)
  );

  client_buf #(
    .CLIENTS (CLIENTS)
  ) u_client_buf (
    .clk            (core_clk),
    .rst            (core_rst),
    .client_clear   (client_clear),
    .blk_valid      (blk_valid),
    .blk_client     (blk_client),
    .blk_data       (blk_data),
    .blk_ready      (blk_ready),
    .ret_valid      (ret_valid),
    .ret_client     (ret_client),
    .ret_count      (ret_count),
    .ret_ready      (ret_ready),
    .cred_wr_en     (cred_wr_en),
    .cred_wr_client (cred_wr_client),
    .cred_full      (cred_full),
    .tail_pending   (tail_pending),
    .busy_valid     (busy_valid),
    .busy_client0   (busy_client0),
    .busy_client1   (busy_client1),
    .close_ready    (close_ready),
    .close_req      (close_req),
    .close_client   (close_client),
    .s1_client      (sched_s1_client),
    .s3_fill_base   (sched_s3_fill_base),
    .s3_close_ok    (sched_s3_close_ok),
    .s3_room_idle   (sched_s3_room_idle),
    .s3_room_read   (sched_s3_room_read),
    .s3_take        (sched_s3_take),
    .s3_close       (sched_s3_close),
    .s4_oh          (sched_s4_oh),
    .s4_oh_word     (sched_s4_oh_word),
    .s6_data        (sched_s6_data)
  );

  egr_asm u_egr_asm (
    .clk        (core_clk),
    .rst        (core_rst),
    .issue      (sched_issue),
    .s3_valid   (sched_s3_valid),
    .s3_oh      (sched_s3_oh),
    .s3_mfs     (sched_s3_mfs),
    .s3_take    (sched_s3_take),
    .s3_close   (sched_s3_close),
    .s6_data    (sched_s6_data),
    .close_data (close_data),
    .wr_en      (egr_fifo_wr_en),
    .wr_data    (egr_fifo_wr_data),
    .wr_kind    (egr_fifo_wr_kind),
    .wr_mfs     (egr_fifo_wr_mfs),
    .perf_block (perf_block)
  );

  // ---------------------------------------------------------------------------
  // Credit crossing
  // ---------------------------------------------------------------------------

  cred_fifo u_cred_fifo (
    .wr_clk         (core_clk),
    .wr_rst         (fifo_flush),
    .cred_wr_en     (cred_wr_en),
    .cred_wr_client (cred_wr_client),
    .cred_full      (cred_full),
    .wr_flushing    (cred_wr_flushing),
    .rd_clk         (pkt_clk_int),
    .rd_rst         (pkt_rst),
    .rd_valid       (cred_rd_valid),
    .rd_client      (cred_rd_client),
    .rd_pop         (cred_rd_pop)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  wire         egr_rd_valid;
  wire [127:0] egr_rd_data;
  wire [1:0]   egr_rd_kind;
  wire         egr_rd_mfs;
  wire         egr_rd_pop;
  wire         egr_rd_flushing;
  wire         egr_link_rst;

  egr_fifo u_egr_fifo (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (egr_fifo_wr_en),
    .wr_data     (egr_fifo_wr_data),
    .wr_kind     (egr_fifo_wr_kind),
    .wr_mfs      (egr_fifo_wr_mfs),
    .wr_level    (egr_fifo_wr_level),
    .rd_clk      (odu_clk_int),
    .rd_rst      (odu_rst),
    .rd_valid    (egr_rd_valid),
    .rd_data     (egr_rd_data),
    .rd_kind     (egr_rd_kind),
    .rd_mfs      (egr_rd_mfs),
    .rd_pop      (egr_rd_pop),
    .rd_flushing (egr_rd_flushing)
  );

  // Blocks held at the port are dropped with the FIFO contents
  assign egr_link_rst = odu_rst | egr_rd_flushing;

  egr_link u_egr_link (
    .clk       (odu_clk_int),
    .rst       (egr_link_rst),
    .rd_valid  (egr_rd_valid),
    .rd_data   (egr_rd_data),
    .rd_kind   (egr_rd_kind),
    .rd_mfs    (egr_rd_mfs),
    .rd_pop    (egr_rd_pop),
    .egr_valid (egr_valid),
    .egr_data  (egr_data),
    .egr_kind  (egr_kind),
    .egr_mfs   (egr_mfs),
    .egr_ready (egr_ready)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  wire        host_req;
  wire        host_write;
  wire [15:2] host_addr;
  wire [31:0] host_wdata;
  wire        host_ack;
  wire [31:0] host_rdata;

  core_ctrl u_core_ctrl (
    .clk              (core_clk),
    .core_reset_n     (core_reset_n),
    .core_rst         (core_rst),
    .client_clear     (client_clear),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .fifo_flush       (fifo_flush),
    .ing_rd_flushing  (ing_rd_flushing),
    .cred_wr_flushing (cred_wr_flushing),
    .clear_request    (clear_request),
    .link_up          (link_up),
    .clock_select     (clock_select),
    .cfg_enable       (cfg_enable),
    .cfg_cal_length   (cfg_cal_length),
    .swap_req         (swap_req),
    .swap_pending     (swap_pending),
    .cal_active       (cal_active),
    .perf_held        (perf_held),
    .perf_block       (perf_block),
    .host_req         (host_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_rdata       (host_rdata),
    .cal_win_req      (cal_win_req),
    .cal_win_write    (cal_win_write),
    .cal_win_entry    (cal_win_entry),
    .cal_win_wdata    (cal_win_wdata),
    .cal_win_ack      (cal_win_ack),
    .cal_win_rdata    (cal_win_rdata),
    .jt_win_req       (jt_win_req),
    .jt_win_write     (jt_win_write),
    .jt_win_addr      (jt_win_addr),
    .jt_win_wdata     (jt_win_wdata),
    .jt_win_ack       (jt_win_ack),
    .jt_win_rdata     (jt_win_rdata)
  );

  ahb_regs u_ahb_regs (
    .hclk            (hclk_int),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .core_rst        (core_rst),
    .link_up         (link_up),
    .clock_select    (clock_select),
    .active_a        (mux_active_a),
    .active_b        (mux_active_b),
    .pkt_ready       (ing_ready),
    .swap_toggle     (swap_toggle),
    .drop_count_gray (drop_count_gray),
    .drop_hold       (drop_hold)
  );

endmodule

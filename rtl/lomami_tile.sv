// Lomami-SGS tile. The south port registers feed the distributor, which deals
// off-diagonal blocks to the four lanes and diagonal blocks to the sweep. The
// crossbar joins the lanes and requester 4 (the sweep, or the vector port while
// idle) to the four banks held in the lanes. The register port crosses from
// mgmt_clk into the core's register file.
module lomami_tile (
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 mgmt_clk,
  input  logic                                 mgmt_rst_n,

  input  logic                                 mtx_valid,
  output logic                                 mtx_ready,
  input  logic [511:0]                         mtx_data,
  input  logic [63:0]                          mtx_desc,

  input  logic                                 vld_valid,
  output logic                                 vld_ready,
  input  logic [127:0]                         vld_data,
  output logic                                 vst_valid,
  input  logic                                 vst_ready,
  output logic [127:0]                         vst_data,

  input  logic                                 reg_req,
  output logic                                 reg_ack,
  input  logic                                 reg_write,
  input  logic [11:0]                          reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic [31:0]                          reg_rdata,

  input  logic                                 scan_en,
  input  logic [lomami_pkg::TILE_CHAINS-1:0]   scan_in,
  output logic [lomami_pkg::TILE_CHAINS-1:0]   scan_out
);

  localparam int LANE_CHAINS = lomami_pkg::LANE_CHAINS;
  localparam int SWEEP_CHAIN_BASE = lomami_pkg::LANES * LANE_CHAINS;
  localparam int TOP_CHAIN_BASE = SWEEP_CHAIN_BASE + lomami_pkg::SWEEP_CHAINS;

  // resets
  logic                core_sync_n;
  logic                core_run;
  logic [3:0]          lane_rst_n;
  logic                sweep_rst_n;

  // register port
  logic                req_level;
  logic                hold_write;
  logic [11:0]         hold_addr;
  logic [31:0]         hold_wdata;
  logic                ack_level;
  logic [31:0]         core_rdata;
  logic                ctrl_enable;
  logic [9:0]          vec_base;
  logic [10:0]         vec_count;
  logic                vec_start;
  logic                vec_store;
  logic                vec_target_b;
  logic                cfg_interval_clear;

  // stream
  logic                beat_valid;
  logic                beat_ready;
  logic [536:0]        beat_data;
  logic                taken_offdiag;
  logic                taken_diag;
  logic                diag_done;
  logic                at_boundary;
  logic                solver_idle;

  // vector port
  logic                vec_pending;
  logic                vec_running;
  logic                stream_stall;
  logic                vld_open;
  logic                vld_take;
  logic                word_valid;
  logic                word_ready;
  logic [127:0]        word_data;
  logic                store_push;
  logic                vst_take;

  // lanes
  logic [3:0]          lane_blk_valid;
  logic [3:0]          lane_blk_ready;
  logic [3:0][127:0]   lane_blk_data;
  logic [3:0][9:0]     lane_blk_row;
  logic [3:0][9:0]     lane_blk_col;
  logic [3:0][1:0]     lane_blk_pos;
  logic [3:0]          lane_blk_close;
  logic [3:0]          lane_sts_idle;
  logic [3:0]          lane_ps_valid;
  logic [3:0]          lane_ps_ready;
  logic [3:0][9:0]     lane_ps_row;
  logic [3:0][127:0]   lane_ps_data;

  // sweep
  logic                sweep_blk_valid;
  logic                sweep_blk_ready;
  logic [127:0]        sweep_blk_data;
  logic [9:0]          sweep_blk_row;
  logic [1:0]          sweep_blk_pos;
  logic [1:0]          sweep_blk_kind;
  logic                sweep_blk_no_sum;
  logic                rr_valid;
  logic                rr_ready;
  logic [9:0]          rr_row;
  logic [3:0]          rr_mask;
  logic                sweep_rq_valid;
  logic [1:0]          sweep_rq_bank;
  logic [7:0]          sweep_rq_addr;
  logic                sweep_rq_sel;
  logic                sweep_rq_write;
  logic [127:0]        sweep_rq_wdata;
  logic                sts_diag_done;
  logic                sts_idle;
  logic [8:0]          sts_stack_depth;
  logic                sts_err_overflow;
  logic                sts_err_underflow;
  logic                sts_err_reserved;
  logic                sts_err_leftover;
  logic [7:0]          sts_row_interval;

  // crossbar
  logic [4:0]          rq_valid;
  logic [4:0]          rq_ready;
  logic [4:0][1:0]     rq_bank;
  logic [4:0][7:0]     rq_addr;
  logic                rq4_sel;
  logic                rq4_write;
  logic [127:0]        rq4_wdata;
  logic [3:0]          rs_valid;
  logic [4:0][127:0]   rs_data;
  logic                rs4_sweep_valid;
  logic                rs4_vector_valid;
  logic                rs4_write;
  logic [3:0]          bk_valid;
  logic [3:0]          bk_write;
  logic [3:0]          bk_sel;
  logic [3:0][7:0]     bk_addr;
  logic [127:0]        bk_wdata;
  logic [3:0]          bk_rvalid;
  logic [3:0][127:0]   bk_rdata;
  logic [4:0]          mon_valid;
  logic [4:0][1:0]     mon_bank;
  logic [4:0][7:0]     mon_latency;
  logic                xbar_empty;

  // Chains of the top's own logic are stitched after synthesis.
  assign scan_out[lomami_pkg::TILE_CHAINS-1:TOP_CHAIN_BASE] = '0;

  tile_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_sync_n (core_sync_n),
    .core_run    (core_run),
    .lane_rst_n  (lane_rst_n),
    .sweep_rst_n (sweep_rst_n)
  );

  tile_mgmt u_mgmt (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .core_run   (core_run),
    .req_level  (req_level),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack_level  (ack_level),
    .core_rdata (core_rdata)
  );

  tile_registers u_registers (
    .core_clk           (core_clk),
    .core_sync_n        (core_sync_n),
    .rst_n              (core_run),
    .scan_en            (scan_en),
    .req_level          (req_level),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .ack_level          (ack_level),
    .read_data          (core_rdata),
    .ctrl_enable        (ctrl_enable),
    .vec_base           (vec_base),
    .vec_count          (vec_count),
    .vec_start          (vec_start),
    .vec_store          (vec_store),
    .vec_target_b       (vec_target_b),
    .cfg_interval_clear (cfg_interval_clear),
    .solver_idle        (solver_idle),
    .at_boundary        (at_boundary),
    .vec_pending        (vec_pending),
    .vec_running        (vec_running),
    .taken_offdiag      (taken_offdiag),
    .taken_diag         (taken_diag),
    .lanes_busy         (~&lane_sts_idle),
    .sts_stack_depth    (sts_stack_depth),
    .sts_err_overflow   (sts_err_overflow),
    .sts_err_underflow  (sts_err_underflow),
    .sts_err_reserved   (sts_err_reserved),
    .sts_err_leftover   (sts_err_leftover),
    .sts_row_interval   (sts_row_interval),
    .mon_valid          (mon_valid),
    .mon_bank           (mon_bank),
    .mon_latency        (mon_latency)
  );

  tile_south u_south (
    .core_clk      (core_clk),
    .core_sync_n   (core_sync_n),
    .core_run      (core_run),
    .scan_en       (scan_en),
    .mtx_valid     (mtx_valid),
    .mtx_ready     (mtx_ready),
    .mtx_data      (mtx_data),
    .mtx_desc      (mtx_desc),
    .vld_valid     (vld_valid),
    .vld_ready     (vld_ready),
    .vld_data      (vld_data),
    .vst_valid     (vst_valid),
    .vst_ready     (vst_ready),
    .vst_data      (vst_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .ctrl_enable   (ctrl_enable),
    .vector_stall  (stream_stall),
    .diag_done     (diag_done),
    .taken_offdiag (taken_offdiag),
    .taken_diag    (taken_diag),
    .vld_open      (vld_open),
    .vld_take      (vld_take),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .store_push    (store_push),
    .store_data    (rs_data[4]),
    .vst_take      (vst_take)
  );

  tile_distributor u_distributor (
    .core_clk            (core_clk),
    .rst_n               (core_run),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .vector_hold         (vec_pending | vec_running),
    .xbar_empty          (xbar_empty),
    .at_boundary         (at_boundary),
    .solver_idle         (solver_idle),
    .diag_done           (diag_done),
    .lane_blk_valid      (lane_blk_valid),
    .lane_blk_ready      (lane_blk_ready),
    .lane_blk_data       (lane_blk_data),
    .lane_blk_row        (lane_blk_row),
    .lane_blk_col        (lane_blk_col),
    .lane_blk_pos        (lane_blk_pos),
    .lane_blk_close      (lane_blk_close),
    .lane_sts_idle       (lane_sts_idle),
    .sweep_blk_valid     (sweep_blk_valid),
    .sweep_blk_ready     (sweep_blk_ready),
    .sweep_blk_data      (sweep_blk_data),
    .sweep_blk_row       (sweep_blk_row),
    .sweep_blk_pos       (sweep_blk_pos),
    .sweep_blk_kind      (sweep_blk_kind),
    .sweep_blk_no_sum    (sweep_blk_no_sum),
    .rr_valid            (rr_valid),
    .rr_ready            (rr_ready),
    .rr_row              (rr_row),
    .rr_mask             (rr_mask),
    .sweep_sts_diag_done (sts_diag_done),
    .sweep_sts_idle      (sts_idle)
  );

  tile_vector u_vector (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .start            (vec_start),
    .start_store      (vec_store),
    .start_target_b   (vec_target_b),
    .start_base       (vec_base),
    .start_count      (vec_count),
    .solver_idle      (solver_idle),
    .at_boundary      (at_boundary),
    .pending          (vec_pending),
    .running          (vec_running),
    .stream_stall     (stream_stall),
    .vld_open         (vld_open),
    .vld_take         (vld_take),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .store_push       (store_push),
    .vst_take         (vst_take),
    .sweep_rq_valid   (sweep_rq_valid),
    .sweep_rq_bank    (sweep_rq_bank),
    .sweep_rq_addr    (sweep_rq_addr),
    .sweep_rq_sel     (sweep_rq_sel),
    .sweep_rq_write   (sweep_rq_write),
    .sweep_rq_wdata   (sweep_rq_wdata),
    .rq4_valid        (rq_valid[4]),
    .rq4_ready        (rq_ready[4]),
    .rq4_bank         (rq_bank[4]),
    .rq4_addr         (rq_addr[4]),
    .rq4_sel          (rq4_sel),
    .rq4_write        (rq4_write),
    .rq4_wdata        (rq4_wdata),
    .rs4_vector_valid (rs4_vector_valid),
    .rs4_write        (rs4_write)
  );

  tile_crossbar u_crossbar (
    .core_clk         (core_clk),
    .rst_n            (core_run),
    .scan_en          (scan_en),
    .vector_mode      (vec_running),
    .rq_valid         (rq_valid),
    .rq_ready         (rq_ready),
    .rq_bank          (rq_bank),
    .rq_addr          (rq_addr),
    .rq4_sel          (rq4_sel),
    .rq4_write        (rq4_write),
    .rq4_wdata        (rq4_wdata),
    .rs_valid         (rs_valid),
    .rs_data          (rs_data),
    .rs4_sweep_valid  (rs4_sweep_valid),
    .rs4_vector_valid (rs4_vector_valid),
    .rs4_write        (rs4_write),
    .bk_valid         (bk_valid),
    .bk_write         (bk_write),
    .bk_sel           (bk_sel),
    .bk_addr          (bk_addr),
    .bk_wdata         (bk_wdata),
    .bk_rvalid        (bk_rvalid),
    .bk_rdata         (bk_rdata),
    .mon_valid        (mon_valid),
    .mon_bank         (mon_bank),
    .mon_latency      (mon_latency),
    .empty            (xbar_empty)
  );

  // lane partitions
  lomami_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .blk_valid  (lane_blk_valid[0]),
    .blk_ready  (lane_blk_ready[0]),
    .blk_data   (lane_blk_data[0]),
    .blk_row    (lane_blk_row[0]),
    .blk_col    (lane_blk_col[0]),
    .blk_pos    (lane_blk_pos[0]),
    .blk_close  (lane_blk_close[0]),
    .rq_valid   (rq_valid[0]),
    .rq_ready   (rq_ready[0]),
    .rq_bank    (rq_bank[0]),
    .rq_addr    (rq_addr[0]),
    .rs_valid   (rs_valid[0]),
    .rs_data    (rs_data[0]),
    .bk_valid   (bk_valid[0]),
    .bk_write   (bk_write[0]),
    .bk_sel     (bk_sel[0]),
    .bk_addr    (bk_addr[0]),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid[0]),
    .bk_rdata   (bk_rdata[0]),
    .ps_valid   (lane_ps_valid[0]),
    .ps_ready   (lane_ps_ready[0]),
    .ps_row     (lane_ps_row[0]),
    .ps_data    (lane_ps_data[0]),
    .sts_idle   (lane_sts_idle[0])
  );

  lomami_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .blk_valid  (lane_blk_valid[1]),
    .blk_ready  (lane_blk_ready[1]),
    .blk_data   (lane_blk_data[1]),
    .blk_row    (lane_blk_row[1]),
    .blk_col    (lane_blk_col[1]),
    .blk_pos    (lane_blk_pos[1]),
    .blk_close  (lane_blk_close[1]),
    .rq_valid   (rq_valid[1]),
    .rq_ready   (rq_ready[1]),
    .rq_bank    (rq_bank[1]),
    .rq_addr    (rq_addr[1]),
    .rs_valid   (rs_valid[1]),
    .rs_data    (rs_data[1]),
    .bk_valid   (bk_valid[1]),
    .bk_write   (bk_write[1]),
    .bk_sel     (bk_sel[1]),
    .bk_addr    (bk_addr[1]),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid[1]),
    .bk_rdata   (bk_rdata[1]),
    .ps_valid   (lane_ps_valid[1]),
    .ps_ready   (lane_ps_ready[1]),
    .ps_row     (lane_ps_row[1]),
    .ps_data    (lane_ps_data[1]),
    .sts_idle   (lane_sts_idle[1])
  );

  lomami_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .blk_valid  (lane_blk_valid[2]),
    .blk_ready  (lane_blk_ready[2]),
    .blk_data   (lane_blk_data[2]),
    .blk_row    (lane_blk_row[2]),
    .blk_col    (lane_blk_col[2]),
    .blk_pos    (lane_blk_pos[2]),
    .blk_close  (lane_blk_close[2]),
    .rq_valid   (rq_valid[2]),
    .rq_ready   (rq_ready[2]),
    .rq_bank    (rq_bank[2]),
    .rq_addr    (rq_addr[2]),
    .rs_valid   (rs_valid[2]),
    .rs_data    (rs_data[2]),
    .bk_valid   (bk_valid[2]),
    .bk_write   (bk_write[2]),
    .bk_sel     (bk_sel[2]),
    .bk_addr    (bk_addr[2]),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid[2]),
    .bk_rdata   (bk_rdata[2]),
    .ps_valid   (lane_ps_valid[2]),
    .ps_ready   (lane_ps_ready[2]),
    .ps_row     (lane_ps_row[2]),
    .ps_data    (lane_ps_data[2]),
    .sts_idle   (lane_sts_idle[2])
  );

  lomami_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out   (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .blk_valid  (lane_blk_valid[3]),
    .blk_ready  (lane_blk_ready[3]),
    .blk_data   (lane_blk_data[3]),
    .blk_row    (lane_blk_row[3]),
    .blk_col    (lane_blk_col[3]),
    .blk_pos    (lane_blk_pos[3]),
    .blk_close  (lane_blk_close[3]),
    .rq_valid   (rq_valid[3]),
    .rq_ready   (rq_ready[3]),
    .rq_bank    (rq_bank[3]),
    .rq_addr    (rq_addr[3]),
    .rs_valid   (rs_valid[3]),
    .rs_data    (rs_data[3]),
    .bk_valid   (bk_valid[3]),
    .bk_write   (bk_write[3]),
    .bk_sel     (bk_sel[3]),
    .bk_addr    (bk_addr[3]),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid[3]),
    .bk_rdata   (bk_rdata[3]),
    .ps_valid   (lane_ps_valid[3]),
    .ps_ready   (lane_ps_ready[3]),
    .ps_row     (lane_ps_row[3]),
    .ps_data    (lane_ps_data[3]),
    .sts_idle   (lane_sts_idle[3])
  );

  // sweep partition
  lomami_sweep u_sweep (
    .core_clk           (core_clk),
    .core_rst_n         (sweep_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[SWEEP_CHAIN_BASE +: lomami_pkg::SWEEP_CHAINS]),
    .scan_out           (scan_out[SWEEP_CHAIN_BASE +: lomami_pkg::SWEEP_CHAINS]),
    .blk_valid          (sweep_blk_valid),
    .blk_ready          (sweep_blk_ready),
    .blk_data           (sweep_blk_data),
    .blk_row            (sweep_blk_row),
    .blk_pos            (sweep_blk_pos),
    .blk_kind           (sweep_blk_kind),
    .blk_no_sum         (sweep_blk_no_sum),
    .rr_valid           (rr_valid),
    .rr_ready           (rr_ready),
    .rr_row             (rr_row),
    .rr_mask            (rr_mask),
    .ps0_valid          (lane_ps_valid[0]),
    .ps0_ready          (lane_ps_ready[0]),
    .ps0_row            (lane_ps_row[0]),
    .ps0_data           (lane_ps_data[0]),
    .ps1_valid          (lane_ps_valid[1]),
    .ps1_ready          (lane_ps_ready[1]),
    .ps1_row            (lane_ps_row[1]),
    .ps1_data           (lane_ps_data[1]),
    .ps2_valid          (lane_ps_valid[2]),
    .ps2_ready          (lane_ps_ready[2]),
    .ps2_row            (lane_ps_row[2]),
    .ps2_data           (lane_ps_data[2]),
    .ps3_valid          (lane_ps_valid[3]),
    .ps3_ready          (lane_ps_ready[3]),
    .ps3_row            (lane_ps_row[3]),
    .ps3_data           (lane_ps_data[3]),
    .rq_valid           (sweep_rq_valid),
    .rq_ready           (rq_ready[4]),
    .rq_bank            (sweep_rq_bank),
    .rq_addr            (sweep_rq_addr),
    .rq_sel             (sweep_rq_sel),
    .rq_write           (sweep_rq_write),
    .rq_wdata           (sweep_rq_wdata),
    .rs_valid           (rs4_sweep_valid),
    .rs_data            (rs_data[4]),
    .sts_diag_done      (sts_diag_done),
    .sts_idle           (sts_idle),
    .sts_stack_depth    (sts_stack_depth),
    .sts_err_overflow   (sts_err_overflow),
    .sts_err_underflow  (sts_err_underflow),
    .sts_err_reserved   (sts_err_reserved),
    .sts_err_leftover   (sts_err_leftover),
    .sts_row_interval   (sts_row_interval),
    .cfg_interval_clear (cfg_interval_clear)
  );

endmodule

// South port registers. The matrix and load ports land in two-entry buffers
// with registered readies, and the store port leaves from the head of a
// four-word queue. The three handshake outputs are also gated by the core
// reset at the pins, so they fall as soon as core_rst_n falls.
module tile_south (
  input  logic         core_clk,
  input  logic         core_sync_n,
  input  logic         core_run,
  input  logic         scan_en,

  // matrix stream pins
  input  logic         mtx_valid,
  output logic         mtx_ready,
  input  logic [511:0] mtx_data,
  input  logic [63:0]  mtx_desc,

  // vector pins
  input  logic         vld_valid,
  output logic         vld_ready,
  input  logic [127:0] vld_data,
  output logic         vst_valid,
  input  logic         vst_ready,
  output logic [127:0] vst_data,

  // stream to the distributor
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [536:0] beat_data,

  // controls
  input  logic         ctrl_enable,
  input  logic         vector_stall,
  input  logic         diag_done,
  output logic         taken_offdiag,
  output logic         taken_diag,

  // vector unit
  input  logic         vld_open,
  output logic         vld_take,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  input  logic         store_push,
  input  logic [127:0] store_data,
  output logic         vst_take
);

  localparam int STORE_DEPTH = 4;

  logic         rst_n;
  logic         pin_gate;
  logic         mtx_room;
  logic         mtx_allow;
  logic         mtx_take;
  logic [1:0]   mtx_kind;
  logic         segment_mark;
  logic         segment_wait;
  logic         segment_wait_next;
  logic         segment_release;
  logic         taken_any;
  logic [1:0]   taken_kind;
  logic [9:0]   diag_in_flight;
  logic         vld_room;

  logic [STORE_DEPTH-1:0]        store_valid;
  logic [STORE_DEPTH-1:0][127:0] store_word;
  logic [STORE_DEPTH-1:0]        store_load;
  logic [STORE_DEPTH-1:0]        store_valid_next;

  assign rst_n = core_run;

  // Both the asynchronously asserted synchronizer output and the stretch
  // register gate the pins, because a flop with a synchronous reset would
  // still offer a transfer at the first edge after core_rst_n falls.
  assign pin_gate = core_sync_n & core_run;

  // matrix stream
  assign mtx_kind = mtx_desc[lomami_pkg::DESC_KIND +: 2];
  assign mtx_take = mtx_valid & mtx_room & mtx_allow;
  assign mtx_ready = mtx_room & mtx_allow & pin_gate;

  tile_skid #(
    .WIDTH (537)
  ) u_mtx_skid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mtx_valid & mtx_allow),
    .in_ready  (mtx_room),
    .in_data   ({mtx_kind,
                 mtx_desc[lomami_pkg::DESC_ROW_END],
                 mtx_desc[lomami_pkg::DESC_PASS_END],
                 mtx_desc[lomami_pkg::DESC_NO_SUM],
                 mtx_desc[lomami_pkg::DESC_ROW +: 10],
                 mtx_desc[lomami_pkg::DESC_COL +: 10],
                 mtx_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  // Segment end wait. We drop the ready in the cycle after a seg_end or
  // pass_end beat is taken, so the next segment's first off-diagonal block is
  // not taken until its diagonal blocks can no longer hold it up.
  assign segment_mark = mtx_desc[lomami_pkg::DESC_PASS_END]
                        | (mtx_desc[lomami_pkg::DESC_SEG_END] & (mtx_kind != lomami_pkg::KIND_OFFDIAG));
  assign segment_release = (diag_in_flight == '0) & ~(taken_any & (taken_kind != lomami_pkg::KIND_OFFDIAG));
  assign segment_wait_next = (segment_wait & ~segment_release) | (mtx_take & segment_mark);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      segment_wait <= 1'b0;
      mtx_allow <= 1'b1;
      taken_any <= 1'b0;
      taken_kind <= 2'd0;
      diag_in_flight <= '0;
    end else begin
      segment_wait <= segment_wait_next;
      mtx_allow <= ctrl_enable & ~vector_stall & ~segment_wait_next;
      taken_any <= mtx_take;
      taken_kind <= mtx_kind;
      if (taken_any & (taken_kind != lomami_pkg::KIND_OFFDIAG) & ~diag_done) begin
        diag_in_flight <= diag_in_flight + 1'b1;
      end else if (~(taken_any & (taken_kind != lomami_pkg::KIND_OFFDIAG)) & diag_done) begin
        diag_in_flight <= diag_in_flight - 1'b1;
      end
    end
  end

  assign taken_offdiag = taken_any & (taken_kind == lomami_pkg::KIND_OFFDIAG);
  assign taken_diag = taken_any & ((taken_kind == lomami_pkg::KIND_FORWARD) | (taken_kind == lomami_pkg::KIND_BACKWARD));

  // vector load
  assign vld_take = vld_valid & vld_room & vld_open;
  assign vld_ready = vld_room & vld_open & pin_gate;

  tile_skid #(
    .WIDTH (128)
  ) u_vld_skid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (vld_valid & vld_open),
    .in_ready  (vld_room),
    .in_data   (vld_data),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word_data)
  );

  // Vector store queue. Words shift toward entry 0, which drives the pins. The
  // vector unit never has more reads out than free entries.
  assign vst_take = store_valid[0] & vst_ready;
  assign vst_valid = store_valid[0] & pin_gate;
  assign vst_data = store_word[0];

  always_comb begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (vst_take) begin
        if (i < STORE_DEPTH - 1) begin
          store_load[i] = store_valid[i+1] | (store_push & store_valid[i] & ~store_valid[i+1]);
          store_valid_next[i] = store_valid[i+1] | (store_push & store_valid[i]);
        end else begin
          store_load[i] = store_push & store_valid[i];
          store_valid_next[i] = store_push & store_valid[i];
        end
      end else begin
        if (i == 0) begin
          store_load[i] = store_push & ~store_valid[i];
        end else begin
          store_load[i] = store_push & ~store_valid[i] & store_valid[i-1];
        end
        store_valid_next[i] = store_valid[i] | store_load[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= store_valid_next;
    end
  end

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : gen_store_entry
    logic         entry_clk;
    logic         shift_in;
    logic [127:0] entry;

    if (i < STORE_DEPTH - 1) begin : gen_shift
      assign shift_in = vst_take & store_valid[i+1];
    end else begin : gen_last
      assign shift_in = 1'b0;
    end

    clock_gate u_entry_gate (
      .clk_in      (core_clk),
      .enable      (store_load[i]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= shift_in ? store_word[(i+1) % STORE_DEPTH] : store_data;
    end

    assign store_word[i] = entry;
  end

endmodule

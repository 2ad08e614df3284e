// Propagator top with the four partitions, their feed and collection, the ring and the root clock gates.
module prp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         veh_valid,
  output logic         veh_ready,
  input  logic [127:0] veh_data,

  input  logic         eph_valid,
  output logic         eph_ready,
  input  logic [63:0]  eph_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [5:0]   res_chan,
  output logic [1:0]   res_elem,
  output logic         res_rate_valid,
  output logic         res_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         ring_shift,
  input  logic         ring_update,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,               // bits 19:16 are read by the stitched netlist only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic port_rst_n;                           // stream ports, east column
  logic ring_sync_rst_n;
  logic [3:0] part_rst_n;                     // registered copy for each partition

  prp_reset_sync u_core_reset (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (core_rst_n)
  );

  // The stream ports take the reset from a synchronizer of their own beside
  // them, since core_rst_n from the west column reached res_valid 16.2 ps
  // late (so-top-10). It may release one cycle apart from core_rst_n, while
  // the merge's entries and the top's clock-on flag are still low.
  prp_reset_sync u_port_reset (
    .clk   (clk),
    .arst_n(rst_n),
    .rst_n (port_rst_n)
  );

  prp_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .arst_n(ring_rst_n),
    .rst_n (ring_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_rst_n}};
  end

  // ROOT CLOCK GATES
  logic [3:0] part_gate_enable;
  logic       top_gate_enable;
  logic [3:0] part_clock_on;
  logic       top_clock_on;
  logic [3:0] part_clk;
  logic       top_clk;

  prp_clock_gate u_gate_part0 (
    .clk        (clk),
    .enable     (part_gate_enable[0]),
    .test_enable(scan_mode),
    .gated_clk  (part_clk[0])
  );

  prp_clock_gate u_gate_part1 (
    .clk        (clk),
    .enable     (part_gate_enable[1]),
    .test_enable(scan_mode),
    .gated_clk  (part_clk[1])
  );

  prp_clock_gate u_gate_part2 (
    .clk        (clk),
    .enable     (part_gate_enable[2]),
    .test_enable(scan_mode),
    .gated_clk  (part_clk[2])
  );

  prp_clock_gate u_gate_part3 (
    .clk        (clk),
    .enable     (part_gate_enable[3]),
    .test_enable(scan_mode),
    .gated_clk  (part_clk[3])
  );

  prp_clock_gate u_gate_top (
    .clk        (clk),
    .enable     (top_gate_enable),
    .test_enable(scan_mode),
    .gated_clk  (top_clk)
  );

  // REGISTER RING
  logic        ring_req;
  logic        ring_write;
  logic [5:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  prp_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .core_rst_n (core_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .ring_req   (ring_req),
    .ring_write (ring_write),
    .ring_addr  (ring_addr),
    .ring_wdata (ring_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // CORE REGISTERS
  logic        run;
  logic [1:0]  element_count_m1;
  logic        flush;
  logic [63:0] first_epoch;
  logic [31:0] interval;
  logic [31:0] code_scale;
  logic [31:0] carrier_scale;
  logic [31:0] rate_recip;
  logic [63:0] enable;
  logic        bist_start;
  logic        pass_active;
  logic        veh_empty;
  logic        veh_full;
  logic        bist_running;
  logic        bist_done;
  logic [18:0] bist_fail;
  logic [31:0] pass_count;

  prp_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_rst_n      (ring_sync_rst_n),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .run             (run),
    .element_count_m1(element_count_m1),
    .flush           (flush),
    .first_epoch     (first_epoch),
    .interval        (interval),
    .code_scale      (code_scale),
    .carrier_scale   (carrier_scale),
    .rate_recip      (rate_recip),
    .enable          (enable),
    .bist_start      (bist_start),
    .pass_active     (pass_active),
    .veh_empty       (veh_empty),
    .veh_full        (veh_full),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .pass_count      (pass_count)
  );

  // PARTITION BUSES
  logic [3:0]   down_valid;
  logic [11:0]  down_op;
  logic [39:0]  down_addr;
  logic [255:0] down_data;
  logic [3:0]   down_wr_credit;
  logic [3:0]   down_atm_credit;
  logic [3:0]   up_valid;
  logic [127:0] up_data;
  logic [15:0]  up_chan;
  logic [7:0]   up_elem;
  logic [3:0]   up_rate_valid;
  logic [3:0]   up_last;
  logic [3:0]   up_credit;
  logic [3:0]   up_busy;
  logic [7:0]   up_bank_busy;
  logic [7:0]   up_bank_busy_ahead;
  logic [3:0]   part_bist_done;
  logic [15:0]  part_bist_fail;
  logic [15:0]  part_scan_out;

  // TOP UNIT SIGNALS
  logic        bist_go;
  logic        top_bist_done;
  logic        top_bist_active;
  logic        top_bist_ce;
  logic        top_bist_we;
  logic [7:0]  top_bist_addr;
  logic        top_bist_background;
  logic        top_bist_check;
  logic        traj_bist_fail;
  logic        iono_bist_fail;
  logic        tropo_bist_fail;

  logic        veh_accept_ready;
  logic        eph_accept_ready;
  logic        traj_busy;
  logic        eph_busy;
  logic        atm_busy;
  logic        down_busy;
  logic        merge_busy;
  logic [3:0]  down_pending;
  logic        atm_room;
  logic        merge_room;

  logic        pos_req;
  logic [63:0] pos_epoch;
  logic [1:0]  pos_elem;
  logic        pos_cancel;
  logic        pos_commit;
  logic        pos_pending;
  logic        pos_valid;
  logic [39:0] pos_x;
  logic [39:0] pos_y;
  logic [39:0] pos_z;

  logic        hdr_valid;
  logic        hdr_ready;
  logic [2:0]  hdr_field;
  logic [63:0] hdr_data;
  logic [63:0] hdr_enable;

  logic        pass_fix;
  logic [63:0] pass_epoch;
  logic [63:0] pass_enable;
  logic        pass_push;
  logic [3:0]  pass_parts;

  // PASS SEQUENCER
  prp_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run             (run),
    .element_count_m1(element_count_m1),
    .flush           (flush),
    .first_epoch     (first_epoch),
    .interval        (interval),
    .code_scale      (code_scale),
    .carrier_scale   (carrier_scale),
    .rate_recip      (rate_recip),
    .enable          (enable),
    .bist_start      (bist_start),
    .part_rst_n      (part_rst_n),
    .up_bank_busy    (up_bank_busy),
    .up_bank_busy_ahead(up_bank_busy_ahead),
    .up_busy         (up_busy),
    .up_valid        (up_valid),
    .up_credit       (up_credit),
    .bist_engine_done({part_bist_done, top_bist_done}),
    .veh_valid       (veh_valid),
    .veh_accept_ready(veh_accept_ready),
    .eph_valid       (eph_valid),
    .traj_busy       (traj_busy),
    .eph_busy        (eph_busy),
    .atm_busy        (atm_busy),
    .down_busy       (down_busy),
    .merge_busy      (merge_busy),
    .down_pending    (down_pending),
    .atm_room        (atm_room),
    .merge_room      (merge_room),
    .pos_req         (pos_req),
    .pos_epoch       (pos_epoch),
    .pos_elem        (pos_elem),
    .pos_cancel      (pos_cancel),
    .pos_commit      (pos_commit),
    .pos_pending     (pos_pending),
    .pos_valid       (pos_valid),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .pos_z           (pos_z),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_field       (hdr_field),
    .hdr_data        (hdr_data),
    .hdr_enable      (hdr_enable),
    .pass_fix        (pass_fix),
    .pass_epoch      (pass_epoch),
    .pass_enable     (pass_enable),
    .pass_push       (pass_push),
    .pass_parts      (pass_parts),
    .part_gate_enable(part_gate_enable),
    .top_gate_enable (top_gate_enable),
    .part_clock_on   (part_clock_on),
    .top_clock_on    (top_clock_on),
    .bist_go         (bist_go),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .pass_active     (pass_active),
    .pass_count      (pass_count)
  );

  // STREAM READIES
  // Each ready also needs the top clock on and the core out of reset. The
  // reset term acts at once, because the synchronizer asserts asynchronously.
  logic res_valid_raw;

  assign veh_ready = veh_accept_ready && top_clock_on && port_rst_n;
  assign eph_ready = eph_accept_ready && top_clock_on && port_rst_n;
  assign res_valid = res_valid_raw && port_rst_n;

  // TRAJECTORY INTERPOLATOR
  prp_traj u_traj (
    .clk             (top_clk),
    .rst_n           (core_rst_n),
    .veh_valid       (veh_valid && top_clock_on),
    .veh_data        (veh_data),
    .veh_accept_ready(veh_accept_ready),
    .run             (run),
    .flush           (flush),
    .pos_req         (pos_req),
    .pos_epoch       (pos_epoch),
    .pos_elem        (pos_elem),
    .pos_cancel      (pos_cancel),
    .pos_commit      (pos_commit),
    .pos_pending     (pos_pending),
    .pos_valid       (pos_valid),
    .pos_x           (pos_x),
    .pos_y           (pos_y),
    .pos_z           (pos_z),
    .veh_empty       (veh_empty),
    .veh_full        (veh_full),
    .busy            (traj_busy),
    .bist_active     (top_bist_active),
    .bist_ce         (top_bist_ce),
    .bist_we         (top_bist_we),
    .bist_addr       (top_bist_addr),
    .bist_background (top_bist_background),
    .bist_check      (top_bist_check),
    .bist_fail       (traj_bist_fail)
  );

  // EPHEMERIS LOADER
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_part;
  logic [2:0]   wr_op;
  logic [9:0]   wr_addr;
  logic [63:0]  wr_data;
  logic         commit_valid;
  logic         commit_table;
  logic [5:0]   commit_sat;
  logic [127:0] commit_coef;
  logic         commit_ready;
  logic         epoch_valid;
  logic [39:0]  epoch_value;
  logic         epoch_ready;

  prp_eph u_eph (
    .clk             (top_clk),
    .rst_n           (core_rst_n),
    .eph_valid       (eph_valid && top_clock_on),
    .eph_data        (eph_data),
    .eph_accept_ready(eph_accept_ready),
    .wr_valid        (wr_valid),
    .wr_part         (wr_part),
    .wr_op           (wr_op),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .commit_valid    (commit_valid),
    .commit_table    (commit_table),
    .commit_sat      (commit_sat),
    .commit_coef     (commit_coef),
    .commit_ready    (commit_ready),
    .epoch_valid     (epoch_valid),
    .epoch_value     (epoch_value),
    .epoch_ready     (epoch_ready),
    .busy            (eph_busy)
  );

  // ATMOSPHERE EVALUATOR
  logic        atm_valid;
  logic        atm_ready;
  logic [1:0]  atm_part;
  logic [3:0]  atm_chan;
  logic        atm_changed;
  logic [31:0] atm_iono;
  logic [31:0] atm_tropo;

  prp_atm u_atm (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .commit_valid   (commit_valid),
    .commit_table   (commit_table),
    .commit_sat     (commit_sat),
    .commit_coef    (commit_coef),
    .commit_ready   (commit_ready),
    .epoch_valid    (epoch_valid),
    .epoch_value    (epoch_value),
    .epoch_ready    (epoch_ready),
    .pass_fix       (pass_fix),
    .pass_epoch     (pass_epoch),
    .pass_enable    (pass_enable),
    .pass_room      (atm_room),
    .atm_valid      (atm_valid),
    .atm_part       (atm_part),
    .atm_chan       (atm_chan),
    .atm_changed    (atm_changed),
    .atm_iono       (atm_iono),
    .atm_tropo      (atm_tropo),
    .atm_ready      (atm_ready),
    .busy           (atm_busy),
    .bist_active    (top_bist_active),
    .bist_ce        (top_bist_ce),
    .bist_we        (top_bist_we),
    .bist_addr      (top_bist_addr),
    .bist_background(top_bist_background),
    .bist_check     (top_bist_check),
    .bist_fail_iono (iono_bist_fail),
    .bist_fail_tropo(tropo_bist_fail)
  );

  // DOWN BUS
  prp_down u_down (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_field      (hdr_field),
    .hdr_data       (hdr_data),
    .hdr_enable     (hdr_enable),
    .atm_valid      (atm_valid),
    .atm_ready      (atm_ready),
    .atm_part       (atm_part),
    .atm_chan       (atm_chan),
    .atm_changed    (atm_changed),
    .atm_iono       (atm_iono),
    .atm_tropo      (atm_tropo),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_part        (wr_part),
    .wr_op          (wr_op),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .down_wr_credit (down_wr_credit),
    .down_atm_credit(down_atm_credit),
    .part_clock_on  (part_clock_on),
    .down_valid     (down_valid),
    .down_op        (down_op),
    .down_addr      (down_addr),
    .down_data      (down_data),
    .pending        (down_pending),
    .busy           (down_busy)
  );

  // MERGE
  prp_merge u_merge (
    .clk           (top_clk),
    .rst_n         (core_rst_n),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_chan       (up_chan),
    .up_elem       (up_elem),
    .up_rate_valid (up_rate_valid),
    .up_last       (up_last),
    .up_credit     (up_credit),
    .pass_push     (pass_push),
    .pass_parts    (pass_parts),
    .pass_room     (merge_room),
    .res_valid     (res_valid_raw),
    .res_data      (res_data),
    .res_chan      (res_chan),
    .res_elem      (res_elem),
    .res_rate_valid(res_rate_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .busy          (merge_busy)
  );

  // TOP MBIST
  prp_mbist u_mbist (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .start          (bist_go),
    .done           (top_bist_done),
    .bist_active    (top_bist_active),
    .bist_ce        (top_bist_ce),
    .bist_we        (top_bist_we),
    .bist_addr      (top_bist_addr),
    .bist_background(top_bist_background),
    .bist_check     (top_bist_check)
  );

  assign bist_fail = {part_bist_fail, tropo_bist_fail, iono_bist_fail, traj_bist_fail};

  // PARTITIONS
  prp_part u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (part_rst_n[0]),
    .down_valid     (down_valid[0]),
    .down_op        (down_op[2:0]),
    .down_addr      (down_addr[9:0]),
    .down_data      (down_data[63:0]),
    .down_wr_credit (down_wr_credit[0]),
    .down_atm_credit(down_atm_credit[0]),
    .up_valid       (up_valid[0]),
    .up_data        (up_data[31:0]),
    .up_chan        (up_chan[3:0]),
    .up_elem        (up_elem[1:0]),
    .up_rate_valid  (up_rate_valid[0]),
    .up_last        (up_last[0]),
    .up_credit      (up_credit[0]),
    .up_busy        (up_busy[0]),
    .up_bank_busy   (up_bank_busy[1:0]),
    .up_bank_busy_ahead(up_bank_busy_ahead[1:0]),
    .bist_start     (bist_go),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[3:0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (part_scan_out[3:0])
  );

  prp_part u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (part_rst_n[1]),
    .down_valid     (down_valid[1]),
    .down_op        (down_op[5:3]),
    .down_addr      (down_addr[19:10]),
    .down_data      (down_data[127:64]),
    .down_wr_credit (down_wr_credit[1]),
    .down_atm_credit(down_atm_credit[1]),
    .up_valid       (up_valid[1]),
    .up_data        (up_data[63:32]),
    .up_chan        (up_chan[7:4]),
    .up_elem        (up_elem[3:2]),
    .up_rate_valid  (up_rate_valid[1]),
    .up_last        (up_last[1]),
    .up_credit      (up_credit[1]),
    .up_busy        (up_busy[1]),
    .up_bank_busy   (up_bank_busy[3:2]),
    .up_bank_busy_ahead(up_bank_busy_ahead[3:2]),
    .bist_start     (bist_go),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[7:4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (part_scan_out[7:4])
  );

  prp_part u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (part_rst_n[2]),
    .down_valid     (down_valid[2]),
    .down_op        (down_op[8:6]),
    .down_addr      (down_addr[29:20]),
    .down_data      (down_data[191:128]),
    .down_wr_credit (down_wr_credit[2]),
    .down_atm_credit(down_atm_credit[2]),
    .up_valid       (up_valid[2]),
    .up_data        (up_data[95:64]),
    .up_chan        (up_chan[11:8]),
    .up_elem        (up_elem[5:4]),
    .up_rate_valid  (up_rate_valid[2]),
    .up_last        (up_last[2]),
    .up_credit      (up_credit[2]),
    .up_busy        (up_busy[2]),
    .up_bank_busy   (up_bank_busy[5:4]),
    .up_bank_busy_ahead(up_bank_busy_ahead[5:4]),
    .bist_start     (bist_go),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[11:8]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (part_scan_out[11:8])
  );

  prp_part u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (part_rst_n[3]),
    .down_valid     (down_valid[3]),
    .down_op        (down_op[11:9]),
    .down_addr      (down_addr[39:30]),
    .down_data      (down_data[255:192]),
    .down_wr_credit (down_wr_credit[3]),
    .down_atm_credit(down_atm_credit[3]),
    .up_valid       (up_valid[3]),
    .up_data        (up_data[127:96]),
    .up_chan        (up_chan[15:12]),
    .up_elem        (up_elem[7:6]),
    .up_rate_valid  (up_rate_valid[3]),
    .up_last        (up_last[3]),
    .up_credit      (up_credit[3]),
    .up_busy        (up_busy[3]),
    .up_bank_busy   (up_bank_busy[7:6]),
    .up_bank_busy_ahead(up_bank_busy_ahead[7:6]),
    .bist_start     (bist_go),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[15:12]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (part_scan_out[15:12])
  );

  // SCAN OUTPUTS
  // The top's own chains are stitched after placement, so they read 0 here.
  assign scan_out = scan_mode ? {4'd0, part_scan_out} : 20'd0;

endmodule

// Occlusion classifier of the frame-rate converter, top level.
module occ
  import occ_pkg::*;
#(
  parameter int REACH = OCC_REACH
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // VECTOR INGEST
  input  logic [47:0]  ingest_data,
  input  logic         ingest_valid,
  output logic         ingest_ready,

  // INTERPOLATOR
  input  logic         req_strobe,
  output logic         res_valid,
  output logic [47:0]  res_data,

  // FABRIC FEEDTHROUGH
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic [135:0] fab_in,
  output logic [135:0] fab_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int SLOT_BITS = $clog2(2*REACH+1);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic fab_rst_n;

  occ_rstsync u_rstsync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  occ_rstsync u_rstsync_fab (
    .clk         (clk_fab),
    .rst_async_n (rst_fab_n),
    .test_mode   (test_mode),
    .rst_n       (fab_rst_n)
  );

  // FABRIC FEEDTHROUGH
  occ_fab u_fab (
    .clk_fab (clk_fab),
    .rst_n   (fab_rst_n),
    .fab_in  (fab_in),
    .fab_out (fab_out)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // INGEST
  logic                  started;
  logic                  cfg_error;
  logic                  release_valid;
  logic [1:0]            release_frame;
  logic                  raster_error;
  logic [1:0]            bank_valid;
  logic [1:0][1:0]       bank_frame;
  logic [1:0][7:0]       bank_alpha;
  logic [1:0][3:0]       bank_thr_agree;
  logic [1:0][3:0]       bank_thr_sep;
  logic [3:0][7:0]       size_width;
  logic [3:0][7:0]       size_height;
  logic [2:0][5:0]       slot_busy;
  logic [2:0][5:0]       slot_complete;
  logic [2:0][5:0][1:0]  slot_frame;
  logic [2:0][5:0][7:0]  slot_row;
  logic [2:0][5:0]       slot_release;
  logic [2:0][2:0]       read_enable;           // per field (previous, current, next) and macro
  logic [2:0][2:0]       read_enable_next;
  logic [2:0][7:0]       read_address;
  logic [2:0][2:0][47:0] read_data;
  logic [2:0][2:0]       write_enable;
  logic [7:0]            write_address;
  logic [47:0]           write_data;

  occ_ingest u_ingest (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .ingest_data      (ingest_data),
    .ingest_valid     (ingest_valid),
    .ingest_ready     (ingest_ready),
    .release_valid    (release_valid),
    .release_frame    (release_frame),
    .raster_error     (raster_error),
    .started          (started),
    .cfg_error        (cfg_error),
    .bank_valid       (bank_valid),
    .bank_frame       (bank_frame),
    .bank_alpha       (bank_alpha),
    .bank_thr_agree   (bank_thr_agree),
    .bank_thr_sep     (bank_thr_sep),
    .size_width       (size_width),
    .size_height      (size_height),
    .slot_busy        (slot_busy),
    .slot_complete    (slot_complete),
    .slot_frame       (slot_frame),
    .slot_row         (slot_row),
    .slot_release     (slot_release),
    .read_enable      (read_enable),
    .read_enable_next (read_enable_next),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // FIELD BUFFERS
  occ_fbuf u_fbuf_prev_0 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[0][0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][0]),
    .write_enable  (write_enable[0][0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_prev_1 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[0][1]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][1]),
    .write_enable  (write_enable[0][1]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_prev_2 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[0][2]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0][2]),
    .write_enable  (write_enable[0][2]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_cur_0 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[1][0]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][0]),
    .write_enable  (write_enable[1][0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_cur_1 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[1][1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][1]),
    .write_enable  (write_enable[1][1]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_cur_2 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[1][2]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1][2]),
    .write_enable  (write_enable[1][2]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_next_0 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[2][0]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][0]),
    .write_enable  (write_enable[2][0]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_next_1 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[2][1]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][1]),
    .write_enable  (write_enable[2][1]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  occ_fbuf u_fbuf_next_2 (
    .clk_core      (clk_core),
    .read_enable   (read_enable[2][2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2][2]),
    .write_enable  (write_enable[2][2]),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // SEQUENCER
  logic                  iss_valid;
  logic [2:0]            iss_pair;
  ctx_t                  iss_ctx;
  logic                  fin_valid;
  kind_t                 fin_kind;
  logic                  fin_frame_start;
  logic [IDX_BITS-1:0]   cand_target;
  logic                  cand_idle;
  logic [IDX_BITS-1:0]   proj_target;
  logic                  proj_idle;

  occ_seq u_seq (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .req_strobe      (req_strobe),
    .started         (started),
    .cfg_error       (cfg_error),
    .bank_valid      (bank_valid),
    .bank_frame      (bank_frame),
    .bank_alpha      (bank_alpha),
    .bank_thr_agree  (bank_thr_agree),
    .bank_thr_sep    (bank_thr_sep),
    .size_width      (size_width),
    .size_height     (size_height),
    .release_valid   (release_valid),
    .release_frame   (release_frame),
    .raster_error    (raster_error),
    .iss_valid       (iss_valid),
    .iss_pair        (iss_pair),
    .iss_ctx         (iss_ctx),
    .fin_valid       (fin_valid),
    .fin_kind        (fin_kind),
    .fin_frame_start (fin_frame_start),
    .cand_target     (cand_target),
    .cand_idle       (cand_idle),
    .proj_target     (proj_target),
    .proj_idle       (proj_idle)
  );

  // WINDOW LOADERS
  logic                                        prev_advance;
  logic [ROWS-1:0][MOTION_BITS-1:0]            prev_stage_vec;
  logic [ROWS-1:0]                             prev_stage_valid;
  logic [IDX_BITS-1:0]                         prev_centre;
  logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0] prev_win_vec;
  logic [2*REACH:0][ROWS-1:0]                  prev_win_valid;

  logic                                        cand_advance;
  logic [ROWS-1:0][VEC_BITS-1:0]               cand_stage_vec;
  logic [ROWS-1:0]                             cand_stage_valid;
  logic [IDX_BITS-1:0]                         cand_centre;
  logic [4:0][ROWS-1:0]                        cand_win_valid;

  logic                                        next_advance;
  logic [ROWS-1:0][MOTION_BITS-1:0]            next_stage_vec;
  logic [ROWS-1:0]                             next_stage_valid;
  logic [IDX_BITS-1:0]                         next_centre;
  logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0] next_win_vec;
  logic [2*REACH:0][ROWS-1:0]                  next_win_valid;

  occ_loader #(
    .LEAD (REACH + 1),
    .BITS (MOTION_BITS)
  ) u_loader_prev (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .target           (proj_target),
    .idle             (proj_idle),
    .size_width       (size_width),
    .size_height      (size_height),
    .slot_busy        (slot_busy[0]),
    .slot_complete    (slot_complete[0]),
    .slot_frame       (slot_frame[0]),
    .slot_row         (slot_row[0]),
    .slot_release     (slot_release[0]),
    .read_enable      (read_enable[0]),
    .read_enable_next (read_enable_next[0]),
    .read_address     (read_address[0]),
    .read_data        (read_data[0]),
    .window_valid     (prev_win_valid[2*REACH:REACH]),
    .advance          (prev_advance),
    .stage_vec        (prev_stage_vec),
    .stage_valid      (prev_stage_valid),
    .centre_index     (prev_centre)
  );

  occ_loader #(
    .LEAD (CAND_LEAD),
    .BITS (VEC_BITS)
  ) u_loader_cur (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .target           (cand_target),
    .idle             (cand_idle),
    .size_width       (size_width),
    .size_height      (size_height),
    .slot_busy        (slot_busy[1]),
    .slot_complete    (slot_complete[1]),
    .slot_frame       (slot_frame[1]),
    .slot_row         (slot_row[1]),
    .slot_release     (slot_release[1]),
    .read_enable      (read_enable[1]),
    .read_enable_next (read_enable_next[1]),
    .read_address     (read_address[1]),
    .read_data        (read_data[1]),
    .window_valid     (cand_win_valid[4:2]),
    .advance          (cand_advance),
    .stage_vec        (cand_stage_vec),
    .stage_valid      (cand_stage_valid),
    .centre_index     (cand_centre)
  );

  occ_loader #(
    .LEAD (REACH + 1),
    .BITS (MOTION_BITS)
  ) u_loader_next (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .target           (proj_target),
    .idle             (proj_idle),
    .size_width       (size_width),
    .size_height      (size_height),
    .slot_busy        (slot_busy[2]),
    .slot_complete    (slot_complete[2]),
    .slot_frame       (slot_frame[2]),
    .slot_row         (slot_row[2]),
    .slot_release     (slot_release[2]),
    .read_enable      (read_enable[2]),
    .read_enable_next (read_enable_next[2]),
    .read_address     (read_address[2]),
    .read_data        (read_data[2]),
    .window_valid     (next_win_valid[2*REACH:REACH]),
    .advance          (next_advance),
    .stage_vec        (next_stage_vec),
    .stage_valid      (next_stage_valid),
    .centre_index     (next_centre)
  );

  // WINDOWS
  occ_window #(
    .REACH (REACH)
  ) u_window_prev (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (prev_advance),
    .stage_vec   (prev_stage_vec),
    .stage_valid (prev_stage_valid),
    .win_vec     (prev_win_vec),
    .win_valid   (prev_win_valid)
  );

  occ_window #(
    .REACH (REACH)
  ) u_window_next (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (next_advance),
    .stage_vec   (next_stage_vec),
    .stage_valid (next_stage_valid),
    .win_vec     (next_win_vec),
    .win_valid   (next_win_valid)
  );

  // CANDIDATES, STAGE I
  logic                           pair_valid;
  logic                           pair_first;
  ctx_t                           pair_ctx;
  logic [1:0][VEC_BITS-1:0]       pair_cand;

  occ_candwin u_candwin (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .advance      (cand_advance),
    .stage_vec    (cand_stage_vec),
    .stage_valid  (cand_stage_valid),
    .centre_index (cand_centre),
    .win_valid    (cand_win_valid),
    .iss_valid    (iss_valid),
    .iss_pair     (iss_pair),
    .iss_ctx      (iss_ctx),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_ctx     (pair_ctx),
    .pair_cand    (pair_cand)
  );

  // ADDRESS GENERATION, STAGES A1 AND A2
  logic                           read_valid;
  logic                           read_first;
  logic                           read_underrun;
  logic [IDX_BITS-1:0]            read_centre;
  logic [3:0]                     read_thr_agree;
  logic [3:0]                     read_thr_sep;
  logic [1:0][VEC_BITS-1:0]       read_cand;
  logic [1:0][SLOT_BITS-1:0]      read_col_prev;
  logic [1:0][2:0]                read_row_prev;
  logic [1:0][SLOT_BITS-1:0]      read_col_next;
  logic [1:0][2:0]                read_row_next;

  occ_addrgen #(
    .REACH (REACH)
  ) u_addrgen (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_ctx       (pair_ctx),
    .pair_cand      (pair_cand),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_underrun  (read_underrun),
    .read_centre    (read_centre),
    .read_thr_agree (read_thr_agree),
    .read_thr_sep   (read_thr_sep),
    .read_cand      (read_cand),
    .read_col_prev  (read_col_prev),
    .read_row_prev  (read_row_prev),
    .read_col_next  (read_col_next),
    .read_row_next  (read_row_next)
  );

  // GATHER PORTS, STAGES G1 AND G2
  logic [1:0][MOTION_BITS-1:0]    gather_prev_vec;
  logic [1:0]                     gather_prev_underrun;
  logic [1:0][MOTION_BITS-1:0]    gather_next_vec;
  logic [1:0]                     gather_next_underrun;

  occ_gather #(
    .REACH (REACH)
  ) u_gather_prev_0 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .win_vec        (prev_win_vec),
    .win_valid      (prev_win_valid),
    .centre_index   (prev_centre),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_centre    (read_centre),
    .read_col       (read_col_prev[0]),
    .read_row       (read_row_prev[0]),
    .entry_vec      (gather_prev_vec[0]),
    .entry_underrun (gather_prev_underrun[0])
  );

  occ_gather #(
    .REACH (REACH)
  ) u_gather_prev_1 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .win_vec        (prev_win_vec),
    .win_valid      (prev_win_valid),
    .centre_index   (prev_centre),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_centre    (read_centre),
    .read_col       (read_col_prev[1]),
    .read_row       (read_row_prev[1]),
    .entry_vec      (gather_prev_vec[1]),
    .entry_underrun (gather_prev_underrun[1])
  );

  occ_gather #(
    .REACH (REACH)
  ) u_gather_next_0 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .win_vec        (next_win_vec),
    .win_valid      (next_win_valid),
    .centre_index   (next_centre),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_centre    (read_centre),
    .read_col       (read_col_next[0]),
    .read_row       (read_row_next[0]),
    .entry_vec      (gather_next_vec[0]),
    .entry_underrun (gather_next_underrun[0])
  );

  occ_gather #(
    .REACH (REACH)
  ) u_gather_next_1 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .win_vec        (next_win_vec),
    .win_valid      (next_win_valid),
    .centre_index   (next_centre),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_centre    (read_centre),
    .read_col       (read_col_next[1]),
    .read_row       (read_row_next[1]),
    .entry_vec      (gather_next_vec[1]),
    .entry_underrun (gather_next_underrun[1])
  );

  // TESTER, STAGE T
  logic                           test_valid;
  logic                           test_first;
  logic                           test_underrun;
  logic [3:0]                     test_thr_sep;
  logic [1:0][VEC_BITS-1:0]       test_cand;
  logic [1:0][10:0]               test_dist_prev;
  logic [1:0][10:0]               test_dist_next;
  logic [1:0]                     test_agree_prev;
  logic [1:0]                     test_agree_next;

  occ_tester u_tester (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_underrun   (read_underrun),
    .read_thr_agree  (read_thr_agree),
    .read_thr_sep    (read_thr_sep),
    .read_cand       (read_cand),
    .prev_vec        (gather_prev_vec),
    .prev_underrun   (gather_prev_underrun),
    .next_vec        (gather_next_vec),
    .next_underrun   (gather_next_underrun),
    .test_valid      (test_valid),
    .test_first      (test_first),
    .test_underrun   (test_underrun),
    .test_thr_sep    (test_thr_sep),
    .test_cand       (test_cand),
    .test_dist_prev  (test_dist_prev),
    .test_dist_next  (test_dist_next),
    .test_agree_prev (test_agree_prev),
    .test_agree_next (test_agree_next)
  );

  // DECISION AND RESULT, STAGES D AND F
  occ_decide u_decide (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .test_valid      (test_valid),
    .test_first      (test_first),
    .test_underrun   (test_underrun),
    .test_thr_sep    (test_thr_sep),
    .test_cand       (test_cand),
    .test_dist_prev  (test_dist_prev),
    .test_dist_next  (test_dist_next),
    .test_agree_prev (test_agree_prev),
    .test_agree_next (test_agree_next),
    .fin_valid       (fin_valid),
    .fin_kind        (fin_kind),
    .fin_frame_start (fin_frame_start),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

endmodule

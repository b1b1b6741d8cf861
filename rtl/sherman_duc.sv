module sherman_duc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [255:0] bb_i,
  input  logic [255:0] bb_q,
  input  logic [15:0]  bb_valid,
  output logic         slot_phase,
  output logic [447:0] dac_data,
  input  logic         sync,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  logic             chain_rst_n;
  logic             landing_launch;
  logic             sync_enable;
  logic             compute_in_reset;
  logic             chain_busy;

  logic             fifo_push;
  logic [37:0]      fifo_entry;
  logic             fifo_blocked;
  logic [3:0]       fifo_used;
  logic             fifo_pending;
  logic             fifo_pop;
  logic             fifo_valid;
  logic [37:0]      fifo_read_entry;

  logic             bank_clear;
  logic             bank_write;
  logic [5:0]       bank_write_index;
  logic [31:0]      bank_write_value;
  logic [5:0]       bank_read_index;
  logic [31:0]      bank_read_value;

  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_hop;
  logic [3:0][3:0]  head_addr;
  logic [3:0][31:0] head_data;
  logic [3:0]       head_sync;
  logic [3:0][1:0]  head_sync_wait;
  logic [3:0]       head_rst_n;

  logic [32:0]      tile_bb [16];
  logic [32:0]      tile_ft_in [16];
  logic [32:0]      tile_ft_out [16];
  logic [27:0]      tile_dac [16];
  logic [3:0]       tile_scan_in [16];
  logic [3:0]       tile_scan_out [16];
  logic [42:0]      chain_head [4];
  logic [42:0]      chain_in [16];
  logic [42:0]      chain_out [16];

  // reset, sync and slot phase
  duc_reset_control u_reset_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_rst_n     (chain_rst_n),
    .landing_launch  (landing_launch),
    .sync_enable     (sync_enable),
    .compute_in_reset(compute_in_reset),
    .slot_phase      (slot_phase)
  );

  // register interface
  duc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .compute_in_reset(compute_in_reset),
    .chain_busy      (chain_busy),
    .fifo_blocked    (fifo_blocked),
    .fifo_used       (fifo_used),
    .fifo_pending    (fifo_pending),
    .fifo_push       (fifo_push),
    .fifo_entry      (fifo_entry),
    .bank_clear      (bank_clear),
    .bank_write      (bank_write),
    .bank_write_index(bank_write_index),
    .bank_write_value(bank_write_value),
    .bank_read_index (bank_read_index),
    .bank_read_value (bank_read_value)
  );

  duc_register_bank u_register_bank (
    .hclk       (hclk),
    .clear      (bank_clear),
    .write      (bank_write),
    .write_index(bank_write_index),
    .write_value(bank_write_value),
    .read_index (bank_read_index),
    .read_value (bank_read_value)
  );

  duc_config_fifo u_config_fifo (
    .hclk             (hclk),
    .clk              (clk),
    .rst_n            (rst_n),
    .hresetn          (hresetn),
    .push             (fifo_push),
    .push_entry       (fifo_entry),
    .write_blocked    (fifo_blocked),
    .write_used       (fifo_used),
    .write_pending    (fifo_pending),
    .pop              (fifo_pop),
    .read_valid       (fifo_valid),
    .read_entry       (fifo_read_entry)
  );

  duc_chain_master u_chain_master (
    .clk           (clk),
    .chain_rst_n   (chain_rst_n),
    .landing_launch(landing_launch),
    .sync_enable   (sync_enable),
    .sync          (sync),
    .fifo_valid    (fifo_valid),
    .fifo_entry    (fifo_read_entry),
    .fifo_pop      (fifo_pop),
    .chain_busy    (chain_busy),
    .head_valid    (head_valid),
    .head_hop      (head_hop),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .head_sync     (head_sync),
    .head_sync_wait(head_sync_wait),
    .head_rst_n    (head_rst_n)
  );

  // column wiring
  // the north tile carries the south channel's baseband through, and the
  // south tile carries the north channel's dac data back out
  // A sample is packed {valid, Q, I} because the tile places ft_out[b] under
  // the b-th pin of bb_i, bb_q, bb_valid; another order would bend every hop.
  for (genvar k = 0; k < 8; k++) begin : g_column
    assign tile_bb[k] = {bb_valid[k], bb_q[16 * k +: 16], bb_i[16 * k +: 16]};
    assign tile_ft_in[k] = {bb_valid[k + 8], bb_q[16 * (k + 8) +: 16], bb_i[16 * (k + 8) +: 16]};
    assign tile_bb[k + 8] = tile_ft_out[k];
    assign tile_ft_in[k + 8] = {5'd0, tile_dac[k]};
    assign dac_data[28 * (k + 8) +: 28] = tile_dac[k + 8];
    assign dac_data[28 * k +: 28] = tile_ft_out[k + 8][27:0];
    assign tile_scan_in[k] = scan_in[4 * k +: 4];
    assign tile_scan_in[k + 8] = tile_scan_out[k];
    assign scan_out[4 * k +: 4] = tile_scan_out[k + 8];
  end

  assign scan_out[33:32] = 2'd0;

  // configuration chains
  for (genvar x = 0; x < 4; x++) begin : g_head
    assign chain_head[x] = {head_valid[x], head_hop[x], head_addr[x], head_data[x], head_sync[x], head_sync_wait[x], head_rst_n[x]};
  end

  assign chain_in[3] = chain_head[0];
  assign chain_in[2] = chain_out[3];
  assign chain_in[1] = chain_out[2];
  assign chain_in[0] = chain_out[1];

  assign chain_in[4] = chain_head[1];
  assign chain_in[5] = chain_out[4];
  assign chain_in[6] = chain_out[5];
  assign chain_in[7] = chain_out[6];

  assign chain_in[11] = chain_head[2];
  assign chain_in[10] = chain_out[11];
  assign chain_in[9] = chain_out[10];
  assign chain_in[8] = chain_out[9];

  assign chain_in[12] = chain_head[3];
  assign chain_in[13] = chain_out[12];
  assign chain_in[14] = chain_out[13];
  assign chain_in[15] = chain_out[14];

  // tiles
  duc_tile u_tile_0 (
    .clk               (clk),
    .bb_i              (tile_bb[0][15:0]),
    .bb_q              (tile_bb[0][31:16]),
    .bb_valid          (tile_bb[0][32]),
    .ft_in             (tile_ft_in[0]),
    .ft_out            (tile_ft_out[0]),
    .dac_data          (tile_dac[0]),
    .cfg_in_valid      (chain_in[0][42]),
    .cfg_in_hop        (chain_in[0][41:40]),
    .cfg_in_addr       (chain_in[0][39:36]),
    .cfg_in_data       (chain_in[0][35:4]),
    .cfg_in_sync       (chain_in[0][3]),
    .cfg_in_sync_wait  (chain_in[0][2:1]),
    .cfg_in_rst_n      (chain_in[0][0]),
    .cfg_out_valid     (chain_out[0][42]),
    .cfg_out_hop       (chain_out[0][41:40]),
    .cfg_out_addr      (chain_out[0][39:36]),
    .cfg_out_data      (chain_out[0][35:4]),
    .cfg_out_sync      (chain_out[0][3]),
    .cfg_out_sync_wait (chain_out[0][2:1]),
    .cfg_out_rst_n     (chain_out[0][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[0]),
    .scan_out          (tile_scan_out[0])
  );

  duc_tile u_tile_1 (
    .clk               (clk),
    .bb_i              (tile_bb[1][15:0]),
    .bb_q              (tile_bb[1][31:16]),
    .bb_valid          (tile_bb[1][32]),
    .ft_in             (tile_ft_in[1]),
    .ft_out            (tile_ft_out[1]),
    .dac_data          (tile_dac[1]),
    .cfg_in_valid      (chain_in[1][42]),
    .cfg_in_hop        (chain_in[1][41:40]),
    .cfg_in_addr       (chain_in[1][39:36]),
    .cfg_in_data       (chain_in[1][35:4]),
    .cfg_in_sync       (chain_in[1][3]),
    .cfg_in_sync_wait  (chain_in[1][2:1]),
    .cfg_in_rst_n      (chain_in[1][0]),
    .cfg_out_valid     (chain_out[1][42]),
    .cfg_out_hop       (chain_out[1][41:40]),
    .cfg_out_addr      (chain_out[1][39:36]),
    .cfg_out_data      (chain_out[1][35:4]),
    .cfg_out_sync      (chain_out[1][3]),
    .cfg_out_sync_wait (chain_out[1][2:1]),
    .cfg_out_rst_n     (chain_out[1][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[1]),
    .scan_out          (tile_scan_out[1])
  );

  duc_tile u_tile_2 (
    .clk               (clk),
    .bb_i              (tile_bb[2][15:0]),
    .bb_q              (tile_bb[2][31:16]),
    .bb_valid          (tile_bb[2][32]),
    .ft_in             (tile_ft_in[2]),
    .ft_out            (tile_ft_out[2]),
    .dac_data          (tile_dac[2]),
    .cfg_in_valid      (chain_in[2][42]),
    .cfg_in_hop        (chain_in[2][41:40]),
    .cfg_in_addr       (chain_in[2][39:36]),
    .cfg_in_data       (chain_in[2][35:4]),
    .cfg_in_sync       (chain_in[2][3]),
    .cfg_in_sync_wait  (chain_in[2][2:1]),
    .cfg_in_rst_n      (chain_in[2][0]),
    .cfg_out_valid     (chain_out[2][42]),
    .cfg_out_hop       (chain_out[2][41:40]),
    .cfg_out_addr      (chain_out[2][39:36]),
    .cfg_out_data      (chain_out[2][35:4]),
    .cfg_out_sync      (chain_out[2][3]),
    .cfg_out_sync_wait (chain_out[2][2:1]),
    .cfg_out_rst_n     (chain_out[2][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[2]),
    .scan_out          (tile_scan_out[2])
  );

  duc_tile u_tile_3 (
    .clk               (clk),
    .bb_i              (tile_bb[3][15:0]),
    .bb_q              (tile_bb[3][31:16]),
    .bb_valid          (tile_bb[3][32]),
    .ft_in             (tile_ft_in[3]),
    .ft_out            (tile_ft_out[3]),
    .dac_data          (tile_dac[3]),
    .cfg_in_valid      (chain_in[3][42]),
    .cfg_in_hop        (chain_in[3][41:40]),
    .cfg_in_addr       (chain_in[3][39:36]),
    .cfg_in_data       (chain_in[3][35:4]),
    .cfg_in_sync       (chain_in[3][3]),
    .cfg_in_sync_wait  (chain_in[3][2:1]),
    .cfg_in_rst_n      (chain_in[3][0]),
    .cfg_out_valid     (chain_out[3][42]),
    .cfg_out_hop       (chain_out[3][41:40]),
    .cfg_out_addr      (chain_out[3][39:36]),
    .cfg_out_data      (chain_out[3][35:4]),
    .cfg_out_sync      (chain_out[3][3]),
    .cfg_out_sync_wait (chain_out[3][2:1]),
    .cfg_out_rst_n     (chain_out[3][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[3]),
    .scan_out          (tile_scan_out[3])
  );

  duc_tile u_tile_4 (
    .clk               (clk),
    .bb_i              (tile_bb[4][15:0]),
    .bb_q              (tile_bb[4][31:16]),
    .bb_valid          (tile_bb[4][32]),
    .ft_in             (tile_ft_in[4]),
    .ft_out            (tile_ft_out[4]),
    .dac_data          (tile_dac[4]),
    .cfg_in_valid      (chain_in[4][42]),
    .cfg_in_hop        (chain_in[4][41:40]),
    .cfg_in_addr       (chain_in[4][39:36]),
    .cfg_in_data       (chain_in[4][35:4]),
    .cfg_in_sync       (chain_in[4][3]),
    .cfg_in_sync_wait  (chain_in[4][2:1]),
    .cfg_in_rst_n      (chain_in[4][0]),
    .cfg_out_valid     (chain_out[4][42]),
    .cfg_out_hop       (chain_out[4][41:40]),
    .cfg_out_addr      (chain_out[4][39:36]),
    .cfg_out_data      (chain_out[4][35:4]),
    .cfg_out_sync      (chain_out[4][3]),
    .cfg_out_sync_wait (chain_out[4][2:1]),
    .cfg_out_rst_n     (chain_out[4][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[4]),
    .scan_out          (tile_scan_out[4])
  );

  duc_tile u_tile_5 (
    .clk               (clk),
    .bb_i              (tile_bb[5][15:0]),
    .bb_q              (tile_bb[5][31:16]),
    .bb_valid          (tile_bb[5][32]),
    .ft_in             (tile_ft_in[5]),
    .ft_out            (tile_ft_out[5]),
    .dac_data          (tile_dac[5]),
    .cfg_in_valid      (chain_in[5][42]),
    .cfg_in_hop        (chain_in[5][41:40]),
    .cfg_in_addr       (chain_in[5][39:36]),
    .cfg_in_data       (chain_in[5][35:4]),
    .cfg_in_sync       (chain_in[5][3]),
    .cfg_in_sync_wait  (chain_in[5][2:1]),
    .cfg_in_rst_n      (chain_in[5][0]),
    .cfg_out_valid     (chain_out[5][42]),
    .cfg_out_hop       (chain_out[5][41:40]),
    .cfg_out_addr      (chain_out[5][39:36]),
    .cfg_out_data      (chain_out[5][35:4]),
    .cfg_out_sync      (chain_out[5][3]),
    .cfg_out_sync_wait (chain_out[5][2:1]),
    .cfg_out_rst_n     (chain_out[5][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[5]),
    .scan_out          (tile_scan_out[5])
  );

  duc_tile u_tile_6 (
    .clk               (clk),
    .bb_i              (tile_bb[6][15:0]),
    .bb_q              (tile_bb[6][31:16]),
    .bb_valid          (tile_bb[6][32]),
    .ft_in             (tile_ft_in[6]),
    .ft_out            (tile_ft_out[6]),
    .dac_data          (tile_dac[6]),
    .cfg_in_valid      (chain_in[6][42]),
    .cfg_in_hop        (chain_in[6][41:40]),
    .cfg_in_addr       (chain_in[6][39:36]),
    .cfg_in_data       (chain_in[6][35:4]),
    .cfg_in_sync       (chain_in[6][3]),
    .cfg_in_sync_wait  (chain_in[6][2:1]),
    .cfg_in_rst_n      (chain_in[6][0]),
    .cfg_out_valid     (chain_out[6][42]),
    .cfg_out_hop       (chain_out[6][41:40]),
    .cfg_out_addr      (chain_out[6][39:36]),
    .cfg_out_data      (chain_out[6][35:4]),
    .cfg_out_sync      (chain_out[6][3]),
    .cfg_out_sync_wait (chain_out[6][2:1]),
    .cfg_out_rst_n     (chain_out[6][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[6]),
    .scan_out          (tile_scan_out[6])
  );

  duc_tile u_tile_7 (
    .clk               (clk),
    .bb_i              (tile_bb[7][15:0]),
    .bb_q              (tile_bb[7][31:16]),
    .bb_valid          (tile_bb[7][32]),
    .ft_in             (tile_ft_in[7]),
    .ft_out            (tile_ft_out[7]),
    .dac_data          (tile_dac[7]),
    .cfg_in_valid      (chain_in[7][42]),
    .cfg_in_hop        (chain_in[7][41:40]),
    .cfg_in_addr       (chain_in[7][39:36]),
    .cfg_in_data       (chain_in[7][35:4]),
    .cfg_in_sync       (chain_in[7][3]),
    .cfg_in_sync_wait  (chain_in[7][2:1]),
    .cfg_in_rst_n      (chain_in[7][0]),
    .cfg_out_valid     (chain_out[7][42]),
    .cfg_out_hop       (chain_out[7][41:40]),
    .cfg_out_addr      (chain_out[7][39:36]),
    .cfg_out_data      (chain_out[7][35:4]),
    .cfg_out_sync      (chain_out[7][3]),
    .cfg_out_sync_wait (chain_out[7][2:1]),
    .cfg_out_rst_n     (chain_out[7][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[7]),
    .scan_out          (tile_scan_out[7])
  );

  duc_tile u_tile_8 (
    .clk               (clk),
    .bb_i              (tile_bb[8][15:0]),
    .bb_q              (tile_bb[8][31:16]),
    .bb_valid          (tile_bb[8][32]),
    .ft_in             (tile_ft_in[8]),
    .ft_out            (tile_ft_out[8]),
    .dac_data          (tile_dac[8]),
    .cfg_in_valid      (chain_in[8][42]),
    .cfg_in_hop        (chain_in[8][41:40]),
    .cfg_in_addr       (chain_in[8][39:36]),
    .cfg_in_data       (chain_in[8][35:4]),
    .cfg_in_sync       (chain_in[8][3]),
    .cfg_in_sync_wait  (chain_in[8][2:1]),
    .cfg_in_rst_n      (chain_in[8][0]),
    .cfg_out_valid     (chain_out[8][42]),
    .cfg_out_hop       (chain_out[8][41:40]),
    .cfg_out_addr      (chain_out[8][39:36]),
    .cfg_out_data      (chain_out[8][35:4]),
    .cfg_out_sync      (chain_out[8][3]),
    .cfg_out_sync_wait (chain_out[8][2:1]),
    .cfg_out_rst_n     (chain_out[8][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[8]),
    .scan_out          (tile_scan_out[8])
  );

  duc_tile u_tile_9 (
    .clk               (clk),
    .bb_i              (tile_bb[9][15:0]),
    .bb_q              (tile_bb[9][31:16]),
    .bb_valid          (tile_bb[9][32]),
    .ft_in             (tile_ft_in[9]),
    .ft_out            (tile_ft_out[9]),
    .dac_data          (tile_dac[9]),
    .cfg_in_valid      (chain_in[9][42]),
    .cfg_in_hop        (chain_in[9][41:40]),
    .cfg_in_addr       (chain_in[9][39:36]),
    .cfg_in_data       (chain_in[9][35:4]),
    .cfg_in_sync       (chain_in[9][3]),
    .cfg_in_sync_wait  (chain_in[9][2:1]),
    .cfg_in_rst_n      (chain_in[9][0]),
    .cfg_out_valid     (chain_out[9][42]),
    .cfg_out_hop       (chain_out[9][41:40]),
    .cfg_out_addr      (chain_out[9][39:36]),
    .cfg_out_data      (chain_out[9][35:4]),
    .cfg_out_sync      (chain_out[9][3]),
    .cfg_out_sync_wait (chain_out[9][2:1]),
    .cfg_out_rst_n     (chain_out[9][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[9]),
    .scan_out          (tile_scan_out[9])
  );

  duc_tile u_tile_10 (
    .clk               (clk),
    .bb_i              (tile_bb[10][15:0]),
    .bb_q              (tile_bb[10][31:16]),
    .bb_valid          (tile_bb[10][32]),
    .ft_in             (tile_ft_in[10]),
    .ft_out            (tile_ft_out[10]),
    .dac_data          (tile_dac[10]),
    .cfg_in_valid      (chain_in[10][42]),
    .cfg_in_hop        (chain_in[10][41:40]),
    .cfg_in_addr       (chain_in[10][39:36]),
    .cfg_in_data       (chain_in[10][35:4]),
    .cfg_in_sync       (chain_in[10][3]),
    .cfg_in_sync_wait  (chain_in[10][2:1]),
    .cfg_in_rst_n      (chain_in[10][0]),
    .cfg_out_valid     (chain_out[10][42]),
    .cfg_out_hop       (chain_out[10][41:40]),
    .cfg_out_addr      (chain_out[10][39:36]),
    .cfg_out_data      (chain_out[10][35:4]),
    .cfg_out_sync      (chain_out[10][3]),
    .cfg_out_sync_wait (chain_out[10][2:1]),
    .cfg_out_rst_n     (chain_out[10][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[10]),
    .scan_out          (tile_scan_out[10])
  );

  duc_tile u_tile_11 (
    .clk               (clk),
    .bb_i              (tile_bb[11][15:0]),
    .bb_q              (tile_bb[11][31:16]),
    .bb_valid          (tile_bb[11][32]),
    .ft_in             (tile_ft_in[11]),
    .ft_out            (tile_ft_out[11]),
    .dac_data          (tile_dac[11]),
    .cfg_in_valid      (chain_in[11][42]),
    .cfg_in_hop        (chain_in[11][41:40]),
    .cfg_in_addr       (chain_in[11][39:36]),
    .cfg_in_data       (chain_in[11][35:4]),
    .cfg_in_sync       (chain_in[11][3]),
    .cfg_in_sync_wait  (chain_in[11][2:1]),
    .cfg_in_rst_n      (chain_in[11][0]),
    .cfg_out_valid     (chain_out[11][42]),
    .cfg_out_hop       (chain_out[11][41:40]),
    .cfg_out_addr      (chain_out[11][39:36]),
    .cfg_out_data      (chain_out[11][35:4]),
    .cfg_out_sync      (chain_out[11][3]),
    .cfg_out_sync_wait (chain_out[11][2:1]),
    .cfg_out_rst_n     (chain_out[11][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[11]),
    .scan_out          (tile_scan_out[11])
  );

  duc_tile u_tile_12 (
    .clk               (clk),
    .bb_i              (tile_bb[12][15:0]),
    .bb_q              (tile_bb[12][31:16]),
    .bb_valid          (tile_bb[12][32]),
    .ft_in             (tile_ft_in[12]),
    .ft_out            (tile_ft_out[12]),
    .dac_data          (tile_dac[12]),
    .cfg_in_valid      (chain_in[12][42]),
    .cfg_in_hop        (chain_in[12][41:40]),
    .cfg_in_addr       (chain_in[12][39:36]),
    .cfg_in_data       (chain_in[12][35:4]),
    .cfg_in_sync       (chain_in[12][3]),
    .cfg_in_sync_wait  (chain_in[12][2:1]),
    .cfg_in_rst_n      (chain_in[12][0]),
    .cfg_out_valid     (chain_out[12][42]),
    .cfg_out_hop       (chain_out[12][41:40]),
    .cfg_out_addr      (chain_out[12][39:36]),
    .cfg_out_data      (chain_out[12][35:4]),
    .cfg_out_sync      (chain_out[12][3]),
    .cfg_out_sync_wait (chain_out[12][2:1]),
    .cfg_out_rst_n     (chain_out[12][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[12]),
    .scan_out          (tile_scan_out[12])
  );

  duc_tile u_tile_13 (
    .clk               (clk),
    .bb_i              (tile_bb[13][15:0]),
    .bb_q              (tile_bb[13][31:16]),
    .bb_valid          (tile_bb[13][32]),
    .ft_in             (tile_ft_in[13]),
    .ft_out            (tile_ft_out[13]),
    .dac_data          (tile_dac[13]),
    .cfg_in_valid      (chain_in[13][42]),
    .cfg_in_hop        (chain_in[13][41:40]),
    .cfg_in_addr       (chain_in[13][39:36]),
    .cfg_in_data       (chain_in[13][35:4]),
    .cfg_in_sync       (chain_in[13][3]),
    .cfg_in_sync_wait  (chain_in[13][2:1]),
    .cfg_in_rst_n      (chain_in[13][0]),
    .cfg_out_valid     (chain_out[13][42]),
    .cfg_out_hop       (chain_out[13][41:40]),
    .cfg_out_addr      (chain_out[13][39:36]),
    .cfg_out_data      (chain_out[13][35:4]),
    .cfg_out_sync      (chain_out[13][3]),
    .cfg_out_sync_wait (chain_out[13][2:1]),
    .cfg_out_rst_n     (chain_out[13][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[13]),
    .scan_out          (tile_scan_out[13])
  );

  duc_tile u_tile_14 (
    .clk               (clk),
    .bb_i              (tile_bb[14][15:0]),
    .bb_q              (tile_bb[14][31:16]),
    .bb_valid          (tile_bb[14][32]),
    .ft_in             (tile_ft_in[14]),
    .ft_out            (tile_ft_out[14]),
    .dac_data          (tile_dac[14]),
    .cfg_in_valid      (chain_in[14][42]),
    .cfg_in_hop        (chain_in[14][41:40]),
    .cfg_in_addr       (chain_in[14][39:36]),
    .cfg_in_data       (chain_in[14][35:4]),
    .cfg_in_sync       (chain_in[14][3]),
    .cfg_in_sync_wait  (chain_in[14][2:1]),
    .cfg_in_rst_n      (chain_in[14][0]),
    .cfg_out_valid     (chain_out[14][42]),
    .cfg_out_hop       (chain_out[14][41:40]),
    .cfg_out_addr      (chain_out[14][39:36]),
    .cfg_out_data      (chain_out[14][35:4]),
    .cfg_out_sync      (chain_out[14][3]),
    .cfg_out_sync_wait (chain_out[14][2:1]),
    .cfg_out_rst_n     (chain_out[14][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[14]),
    .scan_out          (tile_scan_out[14])
  );

  duc_tile u_tile_15 (
    .clk               (clk),
    .bb_i              (tile_bb[15][15:0]),
    .bb_q              (tile_bb[15][31:16]),
    .bb_valid          (tile_bb[15][32]),
    .ft_in             (tile_ft_in[15]),
    .ft_out            (tile_ft_out[15]),
    .dac_data          (tile_dac[15]),
    .cfg_in_valid      (chain_in[15][42]),
    .cfg_in_hop        (chain_in[15][41:40]),
    .cfg_in_addr       (chain_in[15][39:36]),
    .cfg_in_data       (chain_in[15][35:4]),
    .cfg_in_sync       (chain_in[15][3]),
    .cfg_in_sync_wait  (chain_in[15][2:1]),
    .cfg_in_rst_n      (chain_in[15][0]),
    .cfg_out_valid     (chain_out[15][42]),
    .cfg_out_hop       (chain_out[15][41:40]),
    .cfg_out_addr      (chain_out[15][39:36]),
    .cfg_out_data      (chain_out[15][35:4]),
    .cfg_out_sync      (chain_out[15][3]),
    .cfg_out_sync_wait (chain_out[15][2:1]),
    .cfg_out_rst_n     (chain_out[15][0]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan_in[15]),
    .scan_out          (tile_scan_out[15])
  );

endmodule

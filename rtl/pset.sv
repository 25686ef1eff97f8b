// Gypsum-PSET top: strip pin registers, crossing framing and unit wiring.
// Every strip and calorimeter input is registered before any logic. A crossing
// starts at the registered cycle whose bx_start is high; its X map arrives in
// that cycle and its Y map in the next.
module pset
  import pset_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         strip_valid,
  input  logic         strip_plane,
  input  logic [255:0] strip_hits,
  input  logic         bx_start,

  input  logic         calo0_valid,
  input  logic [8:0]   calo0_position,
  input  logic [7:0]   calo0_energy,
  input  logic         calo1_valid,
  input  logic [8:0]   calo1_position,
  input  logic [7:0]   calo1_energy,

  output logic         cand0_valid,
  output logic [31:0]  cand0_word,
  output logic         cand1_valid,
  output logic [31:0]  cand1_word,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_n;

  // Core reset
  pset_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  // Strip pin registers
  logic         strip_valid_q;
  logic         strip_plane_q;
  logic [255:0] strip_hits_q;
  logic         bx_start_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strip_valid_q <= 1'b0;
      strip_plane_q <= 1'b0;
      strip_hits_q <= '0;
      bx_start_q <= 1'b0;
    end else begin
      strip_valid_q <= strip_valid;
      strip_plane_q <= strip_plane;
      strip_hits_q <= strip_hits;
      bx_start_q <= bx_start;
    end
  end

  // Crossing framing
  logic framed_q;
  logic bx_start_d1;
  logic framing_error;
  logic plane_error;
  logic strip_accept;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      framed_q <= 1'b0;
      bx_start_d1 <= 1'b0;
    end else begin
      bx_start_d1 <= bx_start_q;
      if (bx_start_q)
        framed_q <= 1'b1;
    end
  end

  assign framing_error = framed_q && (bx_start_q == bx_start_d1);
  assign plane_error = strip_valid_q && (strip_plane_q == bx_start_q);
  assign strip_accept = strip_valid_q && (strip_plane_q != bx_start_q);

  // Mask and cluster finders
  logic         mask_write;
  logic [3:0]   mask_word;
  logic [31:0]  mask_write_data;
  logic [31:0]  mask_read_data;
  logic [255:0] strip_mask;
  logic [255:0] hits_kept;
  logic [63:0]  finder_words;
  logic [1:0]   finder_first;

  pset_mask u_mask (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_enable(scan_enable),
    .write      (mask_write),
    .word       (mask_word),
    .write_data (mask_write_data),
    .read_data  (mask_read_data),
    .plane      (!bx_start_q),
    .strip_mask (strip_mask)
  );

  assign hits_kept = strip_hits_q & ~strip_mask & {256{strip_accept}};

  pset_cluster_finder u_finder_row0 (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .hits (hits_kept[127:0]),
    .words(finder_words[31:0])
  );

  pset_cluster_finder u_finder_row1 (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .hits (hits_kept[255:128]),
    .words(finder_words[63:32])
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      finder_first <= 2'b00;
    else
      finder_first <= {finder_first[0], bx_start_q};
  end

  // Delay line
  logic [7:0]   latency;
  logic [127:0] list;
  logic         list_load;

  pset_delay_line u_delay_line (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .crossing_start  (bx_start_q),
    .words_first     (finder_first[1]),
    .words_next_first(finder_first[0]),
    .words           (finder_words),
    .latency         (latency),
    .list            (list),
    .list_load       (list_load)
  );

  // Configuration
  logic [1:0]              lane_enable;
  logic [WEIGHT_BITS-1:0]  weight_x;
  logic [WEIGHT_BITS-1:0]  weight_y;
  logic [PENALTY_BITS-1:0] penalty;
  logic [1:0]              table_access;
  logic                    table_write;
  logic                    table_select;
  logic [8:0]              table_address;
  logic [31:0]             table_write_data;
  logic [31:0]             table_read_data [2];
  logic                    core_request;
  logic [15:2]             core_address;
  logic                    core_write;
  logic [31:0]             core_write_data;
  logic                    core_done;
  logic [31:0]             core_read_data;

  pset_config u_config (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .crossing_start  (bx_start_q),
    .previous_start  (bx_start_d1),
    .request         (core_request),
    .address         (core_address),
    .write           (core_write),
    .write_data      (core_write_data),
    .done            (core_done),
    .read_data       (core_read_data),
    .framing_error   (framing_error),
    .plane_error     (plane_error),
    .lane_enable     (lane_enable),
    .latency         (latency),
    .weight_x        (weight_x),
    .weight_y        (weight_y),
    .penalty         (penalty),
    .mask_write      (mask_write),
    .mask_word       (mask_word),
    .mask_write_data (mask_write_data),
    .mask_read_data  (mask_read_data),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data0(table_read_data[0]),
    .table_read_data1(table_read_data[1])
  );

  // Road lanes
  pset_lane u_lane0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .lane_enable     (lane_enable[0]),
    .calo_valid      (calo0_valid),
    .calo_position   (calo0_position),
    .calo_energy     (calo0_energy),
    .weight_x        (weight_x),
    .weight_y        (weight_y),
    .penalty         (penalty),
    .list            (list),
    .list_load       (list_load),
    .table_access    (table_access[0]),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data[0]),
    .cand_valid      (cand0_valid),
    .cand_word       (cand0_word)
  );

  pset_lane u_lane1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .lane_enable     (lane_enable[1]),
    .calo_valid      (calo1_valid),
    .calo_position   (calo1_position),
    .calo_energy     (calo1_energy),
    .weight_x        (weight_x),
    .weight_y        (weight_y),
    .penalty         (penalty),
    .list            (list),
    .list_load       (list_load),
    .table_access    (table_access[1]),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data[1]),
    .cand_valid      (cand1_valid),
    .cand_word       (cand1_word)
  );

  // AHB-Lite slave and the crossing into the core domain
  logic        fabric_start;
  logic [15:2] fabric_address;
  logic        fabric_write;
  logic [31:0] fabric_write_data;
  logic        fabric_ready;
  logic        fabric_done;
  logic        fabric_error;
  logic        fabric_core_down;
  logic [31:0] fabric_read_data;

  pset_ahb_slave u_ahb_slave (
    .clk              (clk_fabric),
    .rst_n            (rst_fabric_n),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hresp            (ahb_hresp),
    .hrdata           (ahb_hrdata),
    .start            (fabric_start),
    .start_address    (fabric_address),
    .start_write      (fabric_write),
    .start_write_data (fabric_write_data),
    .ready            (fabric_ready),
    .done             (fabric_done),
    .error            (fabric_error),
    .core_down        (fabric_core_down),
    .read_data        (fabric_read_data)
  );

  pset_cdc_handshake u_cdc (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .fabric_start      (fabric_start),
    .fabric_address    (fabric_address),
    .fabric_write      (fabric_write),
    .fabric_write_data (fabric_write_data),
    .fabric_ready      (fabric_ready),
    .fabric_done       (fabric_done),
    .fabric_error      (fabric_error),
    .fabric_core_down  (fabric_core_down),
    .fabric_read_data  (fabric_read_data),
    .core_request      (core_request),
    .core_address      (core_address),
    .core_write        (core_write),
    .core_write_data   (core_write_data),
    .core_done         (core_done),
    .core_read_data    (core_read_data)
  );

  // Scan chains are stitched by the flow; the ports stay tied until then.
  assign scan_out = '0;

endmodule

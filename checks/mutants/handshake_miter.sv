// Register path from the AHB pins to the configuration outputs, in two copies
// that differ only in the clock-crossing handshake

module register_path #(
  parameter bit MUTANT = 1'b0
) (
  input          clk_fabric,
  input          clk_core,
  input          rst_fabric_n,
  input          rst_core_n,
  input          test_mode,
  input          scan_enable,
  input          hsel,
  input  [15:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [31:0]  hwdata,
  input          hready,
  input          crossing_start,
  input          previous_start,
  input          framing_error,
  input          plane_error,
  input  [31:0]  mask_read_data,
  input  [31:0]  table_read_data0,
  input  [31:0]  table_read_data1,
  output [141:0] outputs
);

  wire core_rst_n;

  pset_reset_sync u_reset_sync (.clk(clk_core), .rst_n(rst_core_n), .test_mode, .rst_sync_n(core_rst_n));

  // AHB slave
  wire        hreadyout, hresp;
  wire [31:0] hrdata;
  wire        start, start_write, ready, done, error, core_down;
  wire [15:2] start_address;
  wire [31:0] start_write_data, read_data;

  pset_ahb_slave u_ahb_slave (
    .clk(clk_fabric), .rst_n(rst_fabric_n), .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready,
    .hreadyout, .hresp, .hrdata, .start, .start_address, .start_write, .start_write_data,
    .ready, .done, .error, .core_down, .read_data
  );

  // Handshake
  wire        core_request, core_write, core_done;
  wire [15:2] core_address;
  wire [31:0] core_write_data, core_read_data;

  if (MUTANT) begin : g_mutant
    pset_cdc_handshake_mutant u_cdc (
      .clk_fabric, .rst_fabric_n, .clk_core, .rst_core_n(core_rst_n),
      .fabric_start(start), .fabric_address(start_address), .fabric_write(start_write),
      .fabric_write_data(start_write_data), .fabric_ready(ready), .fabric_done(done),
      .fabric_error(error), .fabric_core_down(core_down), .fabric_read_data(read_data),
      .core_request, .core_address, .core_write, .core_write_data, .core_done, .core_read_data
    );
  end else begin : g_reference
    pset_cdc_handshake u_cdc (
      .clk_fabric, .rst_fabric_n, .clk_core, .rst_core_n(core_rst_n),
      .fabric_start(start), .fabric_address(start_address), .fabric_write(start_write),
      .fabric_write_data(start_write_data), .fabric_ready(ready), .fabric_done(done),
      .fabric_error(error), .fabric_core_down(core_down), .fabric_read_data(read_data),
      .core_request, .core_address, .core_write, .core_write_data, .core_done, .core_read_data
    );
  end

  // Configuration block
  wire [1:0]  lane_enable;
  wire [7:0]  latency;
  wire [3:0]  weight_x, weight_y;
  wire [7:0]  penalty;
  wire        mask_write;
  wire [3:0]  mask_word;
  wire [31:0] mask_write_data;
  wire [1:0]  table_access;
  wire        table_write, table_select;
  wire [8:0]  table_address;
  wire [31:0] table_write_data;

  pset_config u_config (
    .clk(clk_core), .rst_n(core_rst_n), .scan_enable, .crossing_start, .previous_start,
    .request(core_request), .address(core_address), .write(core_write), .write_data(core_write_data),
    .done(core_done), .read_data(core_read_data), .framing_error, .plane_error,
    .lane_enable, .latency, .weight_x, .weight_y, .penalty,
    .mask_write, .mask_word, .mask_write_data, .mask_read_data,
    .table_access, .table_write, .table_select, .table_address, .table_write_data,
    .table_read_data0, .table_read_data1
  );

  assign outputs = {hreadyout, hresp, hrdata, lane_enable, latency, weight_x, weight_y, penalty,
                    mask_write, mask_word, mask_write_data,
                    table_access, table_write, table_select, table_address, table_write_data};

endmodule

module handshake_miter (
  input         clk_fabric,
  input         clk_core,
  input         rst_fabric_n,
  input         rst_core_n,
  input         test_mode,
  input         scan_enable,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input  [31:0] hwdata,
  input         hready,
  input         crossing_start,
  input         previous_start,
  input         framing_error,
  input         plane_error,
  input  [31:0] mask_read_data,
  input  [31:0] table_read_data0,
  input  [31:0] table_read_data1
);

  wire [141:0] outputs_reference, outputs_mutant;

  register_path #(.MUTANT(1'b0)) u_reference (.*, .outputs(outputs_reference));
  register_path #(.MUTANT(1'b1)) u_mutant (.*, .outputs(outputs_mutant));

  // Start in both resets
  reg [1:0] steps = 2'd0;

  always @($global_clock) if (steps != 2'd3) steps <= steps + 2'd1;

  always @* if (steps != 2'd3) assume (!rst_core_n && !rst_fabric_n);

  // A rising clk_core edge in every clk_fabric period, which the specified
  // clocks meet. Both edges may fall on the same solver step.
`ifdef CORE_EDGE_PER_FABRIC_PERIOD
  reg last_core = 1'b0;
  reg last_fabric = 1'b0;
  reg core_edge_seen = 1'b0;
  wire core_rise = clk_core && !last_core;
  wire fabric_rise = clk_fabric && !last_fabric;

  always @($global_clock) begin
    last_core <= clk_core;
    last_fabric <= clk_fabric;
    if (fabric_rise)
      core_edge_seen <= 1'b0;
    else if (core_rise)
      core_edge_seen <= 1'b1;
  end

  always @* if (steps == 2'd3 && fabric_rise) assume (core_edge_seen || core_rise);
`endif

  // Every output of the path
  always @* if (steps == 2'd3) assert (outputs_reference == outputs_mutant);

endmodule

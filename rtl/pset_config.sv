// Configuration registers and the access port to the lane tables. A register
// or mask write waits for an edge that ends a cycle without crossing_start,
// which is the edge that registers the first cycle of a crossing, so a new
// value never applies to part of a crossing. A table access drives port 0 of
// the selected tables for one cycle and, for a read, takes the word the lane
// has captured one edge after the SRAM sampled it.
//
// A write also goes ahead at the end of a cycle with crossing_start that
// follows another one. Framing is already broken there, and with bx_start
// stuck high no other edge would come, so the wait is one cycle at most.
module pset_config
  import pset_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic                    crossing_start,
  input  logic                    previous_start,

  input  logic                    request,
  input  logic [15:2]             address,
  input  logic                    write,
  input  logic [31:0]             write_data,
  output logic                    done,
  output logic [31:0]             read_data,

  input  logic                    framing_error,
  input  logic                    plane_error,

  output logic [1:0]              lane_enable,
  output logic [7:0]              latency,
  output logic [WEIGHT_BITS-1:0]  weight_x,
  output logic [WEIGHT_BITS-1:0]  weight_y,
  output logic [PENALTY_BITS-1:0] penalty,

  output logic                    mask_write,
  output logic [3:0]              mask_word,
  output logic [31:0]             mask_write_data,
  input  logic [31:0]             mask_read_data,

  output logic [1:0]              table_access,
  output logic                    table_write,
  output logic                    table_select,
  output logic [8:0]              table_address,
  output logic [31:0]             table_write_data,
  input  logic [31:0]             table_read_data0,
  input  logic [31:0]             table_read_data1
);

  logic        register_window;
  logic        mask_window;
  logic        table_window;
  logic        register_access;
  logic        register_pending;
  logic        register_open;
  logic        register_write;
  logic        register_done;
  logic        table_load;
  logic [1:0]  table_lanes;
  logic        table_write_done;
  logic        table_read_wait;
  logic        table_read_done;
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [7:0]  weights;
  logic [31:0] register_read_data;
  logic        control_write;
  logic        latency_write;
  logic        weights_write;
  logic        penalty_write;
  logic        control_clk;
  logic        latency_clk;
  logic        weights_clk;
  logic        penalty_clk;
  logic        table_port_clk;

  // Address decode
  assign register_window = address[15:6] == ADDR_ID[15:6];
  assign mask_window = address[15:6] == ADDR_MASK[15:6];
  assign table_window = !register_window && !mask_window;

  // Register and mask access, done in the request cycle when it can be
  assign register_access = (request && !table_window) || register_pending;
  assign register_open = !crossing_start || previous_start;
  assign register_write = register_access && write && register_open;
  assign register_done = register_access && (!write || register_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      register_pending <= 1'b0;
    else
      register_pending <= register_access && !register_done;
  end

  assign mask_write = register_write && mask_window;
  assign mask_word = address[5:2];
  assign mask_write_data = write_data;

  // Configuration registers
  assign control_write = register_write && register_window && (address[5:2] == ADDR_CONTROL[5:2]);
  assign latency_write = register_write && register_window && (address[5:2] == ADDR_LATENCY[5:2]);
  assign weights_write = register_write && register_window && (address[5:2] == ADDR_WEIGHTS[5:2]);
  assign penalty_write = register_write && register_window && (address[5:2] == ADDR_PENALTY[5:2]);

  pset_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_write),
    .test_enable(scan_enable),
    .gated_clk  (control_clk)
  );

  pset_clock_gate u_latency_gate (
    .clk        (clk),
    .enable     (latency_write),
    .test_enable(scan_enable),
    .gated_clk  (latency_clk)
  );

  pset_clock_gate u_weights_gate (
    .clk        (clk),
    .enable     (weights_write),
    .test_enable(scan_enable),
    .gated_clk  (weights_clk)
  );

  pset_clock_gate u_penalty_gate (
    .clk        (clk),
    .enable     (penalty_write),
    .test_enable(scan_enable),
    .gated_clk  (penalty_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      lane_enable <= CONTROL_RESET;
    else
      lane_enable <= write_data[1:0];
  end

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n)
      latency <= LATENCY_RESET;
    else
      latency <= write_data[7:0];
  end

  always_ff @(posedge weights_clk or negedge rst_n) begin
    if (!rst_n)
      weights <= WEIGHTS_RESET;
    else
      weights <= write_data[7:0];
  end

  always_ff @(posedge penalty_clk or negedge rst_n) begin
    if (!rst_n)
      penalty <= PENALTY_RESET;
    else
      penalty <= write_data[PENALTY_BITS-1:0];
  end

  assign weight_x = weights[WEIGHT_BITS-1:0];
  assign weight_y = weights[2*WEIGHT_BITS-1:WEIGHT_BITS];

  // Status, a new event wins over a clear
  assign status_clear = (register_write && register_window && (address[5:2] == ADDR_STATUS[5:2]))
                      ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= 2'b00;
    else
      status <= (status & ~status_clear) | {plane_error, framing_error};
  end

  // Table port
  assign table_load = request && table_window;
  assign table_lanes = {address[14] || address[12], address[14] || !address[12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      table_access <= 2'b00;
    else
      table_access <= table_load ? table_lanes : 2'b00;
  end

  pset_clock_gate u_table_port_gate (
    .clk        (clk),
    .enable     (table_load || (table_access != 2'b00)),
    .test_enable(scan_enable),
    .gated_clk  (table_port_clk)
  );

  always_ff @(posedge table_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
    end else if (table_load) begin
      table_write <= write;
      table_select <= address[11];
      table_address <= address[10:2];
      table_write_data <= write_data;
    end else begin
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
    end
  end

  // Table completion, a write after the sampling edge and a read after the
  // lane has captured the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_done <= 1'b0;
      table_read_wait <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      table_write_done <= (table_access != 2'b00) && table_write;
      table_read_wait <= (table_access != 2'b00) && !table_write;
      table_read_done <= table_read_wait;
    end
  end

  assign done = register_done || table_write_done || table_read_done;

  // Read data
  always_comb begin
    case (address[5:2])
      ADDR_ID[5:2]:      register_read_data = ID_VALUE;
      ADDR_CONTROL[5:2]: register_read_data = 32'(lane_enable);
      ADDR_LATENCY[5:2]: register_read_data = 32'(latency);
      ADDR_WEIGHTS[5:2]: register_read_data = 32'(weights);
      ADDR_PENALTY[5:2]: register_read_data = 32'(penalty);
      ADDR_STATUS[5:2]:  register_read_data = 32'(status);
      default:           register_read_data = '0;
    endcase
  end

  always_comb begin
    if (table_window)
      read_data = address[12] ? table_read_data1 : table_read_data0;
    else if (mask_window)
      read_data = mask_read_data;
    else
      read_data = register_read_data;
  end

endmodule

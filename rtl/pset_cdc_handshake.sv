// Carries one register or table access from clk_fabric into clk_core and its
// result back, with a four-phase request and acknowledge. The address and data
// registers are held while the request is up and are read by the other side
// only when the synchronized request or acknowledge says they are stable.
// A core reset sets a flag on the fabric side, which ends a pending access
// with an error and keeps new accesses out until the core is running again.
module pset_cdc_handshake (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        fabric_start,
  input  logic [15:2] fabric_address,
  input  logic        fabric_write,
  input  logic [31:0] fabric_write_data,
  output logic        fabric_ready,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic        fabric_core_down,
  output logic [31:0] fabric_read_data,

  output logic        core_request,
  output logic [15:2] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  logic        request_q;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        core_down_flag;
  logic        core_down_sync;
  logic        core_down_core_sync;
  logic        seen_low;
  logic        pending;
  logic        abandoned;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;

  // Settling after a fabric reset
  // The reset can be shorter than a cycle, and the core can still take the
  // old request and hold its acknowledge high until four core cycles after
  // the reset falls. No new request starts before the fifth fabric edge after
  // the release, so a stale acknowledge is gone before the synchronizer
  // samples for the next transfer.
  logic [4:0] settle_q;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n)
      settle_q <= '0;
    else
      settle_q <= {settle_q[3:0], 1'b1};
  end

  // Fabric side status
  assign fabric_core_down = core_down_sync;
  assign fabric_ready = settle_q[4] && !request_q && !acknowledge_sync && !core_down_sync;
  assign fabric_done = request_q && acknowledge_sync && !core_down_sync;
  assign fabric_error = request_q && core_down_sync;
  assign fabric_read_data = held_read_data;

  // Fabric request
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n)
      request_q <= 1'b0;
    else if (fabric_start)
      request_q <= 1'b1;
    else if (fabric_done || fabric_error)
      request_q <= 1'b0;
  end

  // Held access, no reset
  always_ff @(posedge clk_fabric) begin
    if (fabric_start) begin
      held_address <= fabric_address;
      held_write <= fabric_write;
      held_write_data <= fabric_write_data;
    end
  end

  // The acknowledge synchronizer resets to busy. The held registers are
  // reloaded only after the settling window, and by then the core has
  // dropped or finished any access it had taken (see abandoned below).
  pset_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (acknowledge_q),
    .q    (acknowledge_sync)
  );

  // The flag is set with the core reset and cleared only after the pending
  // access has ended and the acknowledge is low. While the core is still in
  // reset the asynchronous set holds it. The fabric reset clears it as data,
  // which gives it a value at power-up without a core reset. That reset can
  // assert at any time and last less than a cycle, so the flag can sample it
  // metastable. The flag's fabric synchronizer is in reset from the same
  // assertion and samples the flag one edge later at the soonest, which
  // leaves it a whole cycle to settle. A pulse that spans no clk_fabric edge
  // leaves the flag as it was.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_fabric or negedge rst_core_n) begin
    if (!rst_core_n)
      core_down_flag <= 1'b1;
    else if (!rst_fabric_n || (core_down_sync && !request_q && !acknowledge_sync))
      core_down_flag <= 1'b0;
  end
  /* verilator lint_on SYNCASYNCNET */

  pset_sync #(.RESET_VALUE(1'b0)) u_core_down_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (core_down_flag),
    .q    (core_down_sync)
  );

  // The request synchronizer resets to 1, so the reset value itself never
  // counts as the low level that seen_low waits for. A request left up from
  // before a core reset is then ignored until the fabric has dropped it.
  pset_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (request_q),
    .q    (request_sync)
  );

  // The core also waits until the fabric has cleared the flag. A request
  // raised after a short core reset but before the fabric saw the flag ends
  // with ERROR, so it must not be performed, and seen_low alone would let it
  // through. The fabric drops the request one cycle before it clears the
  // flag, which is longer than a core cycle, so a stale request is never
  // seen here together with the cleared flag.
  pset_sync #(.RESET_VALUE(1'b1)) u_core_down_core_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (core_down_flag),
    .q    (core_down_core_sync)
  );

  // Core access
  assign core_request = request_sync && seen_low && !core_down_core_sync && !acknowledge_q && !pending;
  assign core_address = held_address;
  assign core_write_data = held_write_data;

  // An access whose request falls before it is done was abandoned by a
  // fabric reset. It is never acknowledged, because the next request may
  // already be up by the time it finishes, and a register write still
  // waiting for its edge is turned into a read, so it finishes at once
  // instead of using the held registers after they are reloaded.
  assign core_write = held_write && request_sync && !abandoned;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen_low <= 1'b0;
      pending <= 1'b0;
      abandoned <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_sync)
        seen_low <= 1'b1;

      pending <= (pending || core_request) && !core_done;
      abandoned <= pending && !core_done && (abandoned || !request_sync);

      if (core_done && request_sync && !abandoned)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  // Held result, no reset
  always_ff @(posedge clk_core) begin
    if (core_done)
      held_read_data <= core_read_data;
  end

endmodule

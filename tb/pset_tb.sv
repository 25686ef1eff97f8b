// Self-checking testbench of pset, one scenario per +test run
module pset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pset_pkg::*;
  import pset_model_pkg::*;

  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_OFFSET = 3.001;
  localparam real DRIVE_DELAY = 1.0;
  localparam int ERROR_LIMIT = 5;
  localparam int WAIT_LIMIT = 200;
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // Ports
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         strip_valid;
  logic         strip_plane;
  logic [255:0] strip_hits;
  logic         bx_start;
  logic         calo0_valid;
  logic [8:0]   calo0_position;
  logic [7:0]   calo0_energy;
  logic         calo1_valid;
  logic [8:0]   calo1_position;
  logic [7:0]   calo1_energy;
  logic         cand0_valid;
  logic [31:0]  cand0_word;
  logic         cand1_valid;
  logic [31:0]  cand1_word;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_enable;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pset dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .strip_valid   (strip_valid),
    .strip_plane   (strip_plane),
    .strip_hits    (strip_hits),
    .bx_start      (bx_start),
    .calo0_valid   (calo0_valid),
    .calo0_position(calo0_position),
    .calo0_energy  (calo0_energy),
    .calo1_valid   (calo1_valid),
    .calo1_position(calo1_position),
    .calo1_energy  (calo1_energy),
    .cand0_valid   (cand0_valid),
    .cand0_word    (cand0_word),
    .cand1_valid   (cand1_valid),
    .cand1_word    (cand1_word),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control and verdict

  string test_name;
  int seed;
  int error_count = 0;
  int max_latency = 0;
  bit verdict_given = 0;
  pset_model model = new(CLUSTERS_KEPT);

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run(string reason);
    if (verdict_given) return;
    verdict_given = 1;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (reason != "") fail(reason);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("pset_tb: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    wait (error_count >= ERROR_LIMIT);
    finish_run("");
  end

  // Random numbers from the +seed value, so every simulator draws the same stimulus
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int n);
    return int'(random_word() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random_map();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = random_word();
    return value;
  endfunction

  // Clocks

  real core_period = 12.475;
  real core_high;
  real core_low;
  real core_first_rise;
  real fabric_first_rise;
  real last_core_rise = -1.0;
  real last_fabric_rise = -1.0;

  // The first rising edges can be moved with +core_rise_ns and +fabric_rise_ns. The runs that
  // replay a case at given clock phases pick their own, and the phases then recur every 9980 ns
  // (800 core and 499 fabric cycles).
  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.475;
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    case (run_name())
      "short_fabric_reset": core_first_rise = 2.025;
      "short_core_reset": core_first_rise = 4.0;
      default: core_first_rise = core_low;
    endcase
    void'($value$plusargs("core_rise_ns=%f", core_first_rise));
    #(core_first_rise);
    forever begin
      clk_core = 1;
      #(core_high) clk_core = 0;
      #(core_low);
    end
  end

  initial begin
    clk_fabric = 0;
    case (run_name())
      "short_fabric_reset": fabric_first_rise = 20.0;
      "short_core_reset": fabric_first_rise = 19.0;
      default: fabric_first_rise = FABRIC_OFFSET;
    endcase
    void'($value$plusargs("fabric_rise_ns=%f", fabric_first_rise));
    #(fabric_first_rise);
    forever begin
      clk_fabric = 1;
      #(FABRIC_PERIOD / 2.0) clk_fabric = 0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) last_core_rise = $realtime;
  always @(posedge clk_fabric) last_fabric_rise = $realtime;

  // First time origin at least lead ns ahead with a core rising edge at origin + core_at and a
  // fabric rising edge at origin + fabric_at, or -1 when the clocks never give that
  function automatic real clock_origin(real core_at, real fabric_at, real lead);
    longint core_step;
    longint core_base;
    longint fabric_step;
    longint fabric_base;
    longint earliest;
    longint origin;
    core_step = longint'(core_period * 1000.0);
    fabric_step = longint'(FABRIC_PERIOD * 1000.0);
    core_base = longint'(last_core_rise * 1000.0);
    fabric_base = longint'(last_fabric_rise * 1000.0);
    earliest = longint'(($realtime + lead) * 1000.0);
    for (int k = 1; k < 4 * 499; k++) begin
      origin = fabric_base + k * fabric_step - longint'(fabric_at * 1000.0);
      if (origin >= earliest && (origin + longint'(core_at * 1000.0) - core_base) % core_step == 0)
        return origin / 1000.0;
    end
    return -1.0;
  endfunction

  task automatic wait_until(real moment, string what);
    if (moment < $realtime) fail($sformatf("%s at %0.3f ns came too late to schedule", what, moment));
    else #(moment - $realtime);
  endtask

  function automatic bit near(real a, real b);
    return a - b < 0.0005 && b - a < 0.0005;
  endfunction

  // Core domain reset as seen from the pins: the domain is in reset from the fall of
  // rst_core_n to the second rising edge after its rise

  int core_edges = 0;
  int fresh_crossings = 0;
  bit core_in_reset = 1;
  bit core_judged = 0;
  int rise_edges = 0;
  real reset_fall [$];
  real reset_exit [$];

  always @(negedge rst_core_n) begin
    core_in_reset = 1;
    rise_edges = 0;
    reset_fall.push_back($realtime);
    reset_exit.push_back(-1.0);
    fresh_crossings = 0;
    model.core_reset(core_edges);
  end

  // Pin values at every core edge, fed to the model
  bit calo_seen [2][64];
  logic [7:0] calo_seen_energy [2][64];

  always @(posedge clk_core) begin
    bit active;
    core_edges++;
    active = 0;
    if (!rst_core_n) begin
      rise_edges = 0;
      core_judged = 1;
    end else if (core_in_reset && reset_fall.size() > 0) begin
      rise_edges++;
      if (rise_edges == 2) begin
        core_in_reset = 0;
        reset_exit[reset_exit.size() - 1] = $realtime;
        if (bx_start || strip_valid || calo0_valid || calo1_valid)
          fail("bench drove traffic at the edge that releases the core reset");
      end
    end else if (!core_in_reset) begin
      active = 1;
    end
    calo_seen[0][core_edges % 64] = active && calo0_valid;
    calo_seen[1][core_edges % 64] = active && calo1_valid;
    calo_seen_energy[0][core_edges % 64] = calo0_energy;
    calo_seen_energy[1][core_edges % 64] = calo1_energy;
    model.register_edge(core_edges, active, bx_start, strip_valid, strip_plane, strip_hits,
                        calo0_valid, calo0_position, calo0_energy, calo1_valid, calo1_position, calo1_energy);
  end

  function automatic bit core_reset_overlaps(real from, real to);
    foreach (reset_fall[i]) begin
      if (reset_fall[i] <= to && (reset_exit[i] < 0 || reset_exit[i] >= from)) return 1;
    end
    return 0;
  endfunction

  function automatic bit core_reset_covers(real from, real to);
    foreach (reset_fall[i]) begin
      if (reset_fall[i] <= from && (reset_exit[i] < 0 || reset_exit[i] >= to)) return 1;
    end
    return 0;
  endfunction

  function automatic real core_reset_fell_within(real from, real to);
    foreach (reset_fall[i]) begin
      if (reset_fall[i] > from && reset_fall[i] <= to) return reset_fall[i];
    end
    return -1.0;
  endfunction

  // Candidate outputs, sampled in the middle of each core cycle

  int candidate_count [2] = '{0, 0};

  function automatic void check_lane(int lane, bit valid, logic [31:0] word);
    string note;
    int latency;
    if (!valid && word != '0) fail($sformatf("cand%0d_word is %08h while cand%0d_valid is low", lane, word, lane));
    if (core_in_reset) begin
      if (valid) fail($sformatf("cand%0d_valid high during core reset", lane));
      return;
    end
    note = model.check_candidate(lane, core_edges, valid, word);
    if (valid) begin
      latency = 9;
      if (note != "") begin
        latency = 0;
        for (int d = 1; d < 40; d++) begin
          if (latency == 0 && core_edges > d && calo_seen[lane][(core_edges - d) % 64]
              && calo_seen_energy[lane][(core_edges - d) % 64] == word[30:23])
            latency = d;
        end
      end
      if (latency > max_latency) max_latency = latency;
      candidate_count[lane]++;
    end
    if (note != "") fail(note);
  endfunction

  always @(negedge clk_core) begin
    if (core_judged) begin
      if ($isunknown({cand0_valid, cand0_word, cand1_valid, cand1_word})) fail("candidate output is X");
      check_lane(0, cand0_valid, cand0_word);
      check_lane(1, cand1_valid, cand1_word);
    end
  end

  // Strip and calorimeter stimulus, one crossing at a time

  class crossing_plan;
    bit x_valid;
    bit y_valid;
    bit x_plane;
    bit y_plane;
    logic [255:0] x_hits;
    logic [255:0] y_hits;
    // Calorimeter fields by 2 * lane + cycle
    bit calo_valid [4];
    logic [8:0] calo_position [4];
    logic [7:0] calo_energy [4];
    bit gap_after;
    bit single_cycle;
    // A cycle of no crossing, with bx_start low and the fields of the first cycle
    bit no_start;

    function new();
      x_valid = 1;
      y_valid = 1;
      x_plane = 0;
      y_plane = 1;
      x_hits = '0;
      y_hits = '0;
      for (int i = 0; i < 4; i++) begin
        calo_valid[i] = 0;
        calo_position[i] = '0;
        calo_energy[i] = '0;
      end
      gap_after = 0;
      single_cycle = 0;
      no_start = 0;
    endfunction
  endclass

  bit traffic_on = 0;
  bit bx_stuck;
  int calo_percent;
  int single_percent;
  bit single_alternate;
  bit avoid_tags;
  int electron_percent;
  int busy_percent;
  int row_runs_percent;
  bit correlate;
  // Calorimeter clusters are planned this many crossings ahead, with electrons placed in the
  // strip maps that they will pair with
  int pairing_latency;
  int generated = 0;
  bit fixed_maps;
  logic [255:0] fixed_x;
  logic [255:0] fixed_y;
  int lane_positions [2][$];
  crossing_plan directed [$];
  crossing_plan planned [int];
  crossing_plan current;
  int generator_phase = 0;
  logic [31:0] road_image [2][512];
  logic [31:0] position_image [2][512];

  function automatic logic [255:0] with_run(logic [255:0] hits, int row, int address, int length);
    for (int i = 0; i < length; i++) begin
      if (address + i >= 0 && address + i < 128) hits[128 * row + address + i] = 1;
    end
    return hits;
  endfunction

  function automatic logic [127:0] noise_row();
    logic [255:0] hits;
    int runs;
    int length;
    hits = '0;
    if (chance(busy_percent)) runs = 5 + below(5);
    else if (chance(row_runs_percent)) runs = 1 + below(2) + (chance(15) ? 1 : 0);
    else runs = 0;
    for (int r = 0; r < runs; r++) begin
      length = chance(65) ? 1 : chance(70) ? 2 : 3 + below(4);
      hits = with_run(hits, 0, below(128), length);
    end
    return hits[127:0];
  endfunction

  // Entry 0 has full windows, so the first crossings after a core reset show whether their
  // lists read as empty
  function automatic void fill_calo(crossing_plan p);
    for (int i = 0; i < 4; i++) begin
      p.calo_valid[i] = chance(calo_percent);
      p.calo_position[i] = 9'(lane_positions[i / 2][below(lane_positions[i / 2].size())]);
      if (fresh_crossings < 2 * pairing_latency && lane_positions[i / 2][0] == 0 && chance(50)) p.calo_position[i] = '0;
      p.calo_energy[i] = 8'(below(256));
    end
  endfunction

  // A cluster where the position table expects it, so that scores are often small
  function automatic logic [255:0] with_electron(logic [255:0] hits, logic [10:0] expected);
    int centre;
    int coordinate;
    centre = int'(expected) / 4 + below(3) - 1;
    if (centre < 0) centre = 0;
    if (centre > 511) centre = 511;
    coordinate = centre / 2;
    return with_run(hits, coordinate / 128, coordinate % 128, (centre % 2 == 1) ? 2 : 1);
  endfunction

  function automatic crossing_plan random_plan();
    crossing_plan p;
    crossing_plan future;
    int g;
    int lane;
    int position;
    p = new;
    g = generated++;
    if (planned.exists(g)) begin
      for (int i = 0; i < 4; i++) begin
        p.calo_valid[i] = planned[g].calo_valid[i];
        p.calo_position[i] = planned[g].calo_position[i];
        p.calo_energy[i] = planned[g].calo_energy[i];
      end
      planned.delete(g);
    end else begin
      fill_calo(p);
    end
    p.x_hits = fixed_maps ? fixed_x : {noise_row(), noise_row()};
    p.y_hits = fixed_maps ? fixed_y : {noise_row(), noise_row()};
    if (single_alternate) p.single_cycle = (g % 2 == 0);
    else if (single_percent > 0) p.single_cycle = chance(single_percent);
    if (avoid_tags) for (int i = 0; i < 4; i++) if (p.calo_energy[i][7:4] == TAG_HIGH) p.calo_energy[i] ^= 8'h80;
    if (correlate) begin
      future = new;
      fill_calo(future);
      planned[g + pairing_latency] = future;
      for (int i = 0; i < 4; i++) begin
        if (future.calo_valid[i] && chance(electron_percent)) begin
          lane = i / 2;
          position = int'(future.calo_position[i]);
          p.x_hits = with_electron(p.x_hits, position_image[lane][position][10:0]);
          p.y_hits = with_electron(p.y_hits, position_image[lane][position][26:16]);
        end
      end
    end
    return p;
  endfunction

  task automatic drive_idle();
    bx_start = 0;
    strip_valid = 0;
    strip_plane = random_word() % 2;
    strip_hits = random_map();
    calo0_valid = 0;
    calo1_valid = 0;
    calo0_position = 9'(random_word());
    calo1_position = 9'(random_word());
    calo0_energy = 8'(random_word());
    calo1_energy = 8'(random_word());
  endtask

  task automatic drive_cycle(crossing_plan p, int cycle);
    bx_start = (cycle == 0) && !p.no_start;
    strip_valid = cycle ? p.y_valid : p.x_valid;
    strip_plane = cycle ? p.y_plane : p.x_plane;
    strip_hits = strip_valid ? (cycle ? p.y_hits : p.x_hits) : random_map();
    calo0_valid = p.calo_valid[cycle];
    calo1_valid = p.calo_valid[2 + cycle];
    calo0_position = calo0_valid ? p.calo_position[cycle] : 9'(random_word());
    calo1_position = calo1_valid ? p.calo_position[2 + cycle] : 9'(random_word());
    calo0_energy = calo0_valid ? p.calo_energy[cycle] : 8'(random_word());
    calo1_energy = calo1_valid ? p.calo_energy[2 + cycle] : 8'(random_word());
  endtask

  initial begin
    drive_idle();
    scan_enable = 0;
    test_mode = 0;
    scan_in = '0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (core_in_reset && rst_core_n) begin
        // The edges that release the core reset carry no traffic
        drive_idle();
        generator_phase = 0;
      end else if (generator_phase == 1) begin
        drive_cycle(current, 1);
        generator_phase = current.gap_after ? 2 : 0;
      end else if (generator_phase == 2) begin
        drive_idle();
        generator_phase = 0;
      end else if (traffic_on) begin
        current = (directed.size() > 0) ? directed.pop_front() : random_plan();
        if (!current.no_start) fresh_crossings++;
        drive_cycle(current, 0);
        generator_phase = (current.single_cycle || current.no_start || bx_stuck) ? 0 : 1;
      end else begin
        drive_idle();
      end
    end
  end

  task automatic run_crossings(int count);
    repeat (2 * count) @(posedge clk_core);
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    repeat (24) @(posedge clk_core);
  endtask

  // AHB-Lite master: transfers are queued by the test and run back to back

  class ahb_transfer;
    bit select;
    logic [15:0] address;
    bit write;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [3:0] protection;
    logic [31:0] data;
    bit fault;
    bit accepted;
    bit done;
    int response;
    logic [31:0] read_data;
    int accept_edge;
    int accept_fabric;
    real accept_time;
    int done_edge;
    real done_time;
    int done_fabric;
    int write_id;

    function new(bit write_in, logic [15:0] address_in, logic [31:0] data_in);
      select = 1;
      address = address_in;
      write = write_in;
      size = 3'd2;
      trans = 2'b10;
      burst = 3'd0;
      protection = 4'd3;
      data = data_in;
      fault = 0;
      accepted = 0;
      done = 0;
      response = -1;
      read_data = '0;
      write_id = -1;
    endfunction
  endclass

  ahb_transfer bus_queue [$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  ahb_transfer aborted [$];
  bit data_ours = 1;
  bit other_ready = 1;
  int other_waits = 0;
  int fabric_edges = 0;
  int fabric_reset_cycles = 0;
  int fabric_release_edge = -1;
  bit fabric_judged = 0;

  // Fabric reset pulses placed by a test at any time. The engine releases a pulse that ends at
  // its drive point itself, so that the next transfer goes out in the same cycle.
  bit fabric_pulses = 0;
  bit pulse_seen = 0;
  real pulse_release = -1.0;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  function automatic void begin_transfer(ahb_transfer t);
    t.accepted = 1;
    t.accept_edge = core_edges;
    t.accept_fabric = fabric_edges;
    t.accept_time = $realtime;
    t.fault = address_fault(t.address, t.write, t.size) || value_fault(t.address, t.write, t.data);
    if (t.select && t.write && !t.fault) t.write_id = model.open_write(t.address, t.data, core_edges);
  endfunction

  function automatic void end_transfer(ahb_transfer t, int response, logic [31:0] read_data);
    string note;
    write_end_t how;
    logic [31:0] value;
    logic [31:0] care;
    logic [31:0] alternative;
    bit has_alternative;
    t.response = response;
    t.read_data = read_data;
    t.done_edge = core_edges;
    t.done_time = $realtime;
    t.done_fabric = fabric_edges;
    t.done = 1;
    if (t.write_id >= 0 && response != RESP_RESET) begin
      if (response == RESP_OKAY) how = END_OKAY;
      else if (core_reset_fell_within(t.accept_time, $realtime) > 0) how = END_CORE_RESET;
      else how = END_ERROR;
      note = model.close_write(t.write_id, how, core_edges);
      if (note != "") fail(note);
    end
    if (t.select && !t.write && response == RESP_OKAY) begin
      model.read_expect(t.address, t.accept_edge + 1, core_edges, value, care, has_alternative, alternative);
      if (((read_data ^ value) & care) != 0 && !(has_alternative && ((read_data ^ alternative) & care) == 0))
        fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)%s", t.address, read_data, value, care,
                       has_alternative ? $sformatf(" or %08h", alternative) : ""));
      else if (has_alternative)
        model.commit_read(t.address, read_data, care);
    end
  endfunction

  // A fabric reset ends the transfer in its data phase and puts the one in
  // its address phase back at the head of the queue
  function automatic void drop_transfers();
    if (data_phase != null) begin
      end_transfer(data_phase, RESP_RESET, '0);
      aborted.push_back(data_phase);
      data_phase = null;
    end
    if (address_phase != null) begin
      bus_queue.push_front(address_phase);
      address_phase = null;
    end
  endfunction

  function automatic void close_aborted();
    string note;
    foreach (aborted[i]) begin
      if (aborted[i].write_id >= 0) begin
        note = model.close_write(aborted[i].write_id, END_FABRIC_RESET, core_edges);
        if (note != "") fail(note);
      end
    end
    aborted.delete();
  endfunction

  task automatic drive_bus_idle();
    ahb_hsel = chance(50);
    ahb_haddr = 16'(random_word());
    ahb_htrans = 2'b00;
    ahb_hwrite = random_word() % 2;
    ahb_hsize = 3'(random_word());
    ahb_hburst = 3'(random_word());
    ahb_hprot = 4'(random_word());
  endtask

  initial begin : bus_engine
    bit sampled_ready;
    bit sampled_response;
    bit sampled_hready;
    bit sampled_reset;
    bit next_ours;
    logic [31:0] sampled_data;
    rst_fabric_n = 1;
    drive_bus_idle();
    ahb_hwdata = random_word();
    address_phase = null;
    data_phase = null;
    #0.5;
    rst_fabric_n = 0;
    fabric_reset_cycles = 3;
    forever begin
      @(negedge clk_fabric);
      sampled_ready = ahb_hreadyout;
      sampled_response = ahb_hresp;
      sampled_data = ahb_hrdata;
      sampled_hready = ahb_hready;
      sampled_reset = !rst_fabric_n;
      @(posedge clk_fabric);
      fabric_edges++;
      next_ours = data_ours;
      if (sampled_reset) begin
        fabric_judged = 1;
        drop_transfers();
        next_ours = 1;
      end else if (sampled_hready) begin
        if (data_phase != null)
          end_transfer(data_phase, (data_ours && sampled_response) ? RESP_ERROR : RESP_OKAY, data_ours ? sampled_data : '0);
        data_phase = null;
        next_ours = ahb_hsel;
        if (address_phase != null) begin
          if (address_phase.trans[1]) begin
            data_phase = address_phase;
            begin_transfer(data_phase);
            if (!data_phase.select) other_waits = below(3);
          end else begin
            address_phase.done = 1;
          end
          address_phase = null;
        end
      end

      #(DRIVE_DELAY);
      data_ours = next_ours;
      if (!data_ours && data_phase != null) begin
        other_ready = (other_waits == 0);
        if (other_waits > 0) other_waits--;
      end else begin
        other_ready = 1;
      end

      if (fabric_reset_cycles > 0) begin
        rst_fabric_n = 0;
        fabric_reset_cycles--;
        drive_bus_idle();
        ahb_hwdata = random_word();
        continue;
      end
      if (fabric_pulses) begin
        if (!rst_fabric_n && $realtime >= pulse_release) rst_fabric_n = 1;
        if (!rst_fabric_n) begin
          drive_bus_idle();
          ahb_hwdata = random_word();
          continue;
        end
        if (pulse_seen) begin
          pulse_seen = 0;
          fabric_release_edge = fabric_edges;
          close_aborted();
        end
      end else if (!rst_fabric_n) begin
        // Released in step with clk_fabric; the next transfer goes out in this same cycle
        rst_fabric_n = 1;
        fabric_release_edge = fabric_edges;
        close_aborted();
      end

      if (address_phase == null && bus_queue.size() > 0) address_phase = bus_queue.pop_front();
      if (address_phase != null) begin
        ahb_hsel = address_phase.select;
        ahb_haddr = address_phase.address;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
        ahb_hburst = address_phase.burst;
        ahb_hprot = address_phase.protection;
      end else begin
        drive_bus_idle();
      end
      ahb_hwdata = (data_phase != null && data_phase.write) ? data_phase.data : random_word();
    end
  end

  // AHB-Lite protocol monitor, independent of the master

  bit monitor_active = 0;
  int monitor_cycle = 0;
  bit monitor_write;
  logic [15:0] monitor_address;
  logic [2:0] monitor_size;
  bit monitor_address_fault;
  bit monitor_value_fault;
  real monitor_start;
  bit previous_error_cycle = 0;

  always @(negedge clk_fabric) begin
    bit ready;
    bit response;
    bit reset_near;
    real fell;
    if (!rst_fabric_n) begin
      monitor_active = 0;
      previous_error_cycle = 0;
      if (fabric_judged && ahb_hrdata != '0) fail("ahb_hrdata not zero during fabric reset");
    end else if (fabric_judged) begin
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) fail("AHB output is X");
      if (previous_error_cycle && !(ready && response)) fail("ERROR response without its second cycle");
      if (ready && response && !previous_error_cycle) fail("second ERROR cycle without the first");
      if (!monitor_active) begin
        if (!ready || response) fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", ready, response));
        if (ahb_hrdata != '0) fail($sformatf("ahb_hrdata %08h outside a read", ahb_hrdata));
      end else begin
        monitor_cycle++;
        if (monitor_cycle == 1) monitor_value_fault = value_fault(monitor_address, monitor_write, ahb_hwdata);
        reset_near = core_reset_overlaps(monitor_start - 10.0 * FABRIC_PERIOD, $realtime + FABRIC_PERIOD / 2.0);
        if (!(ready && !response && !monitor_write) && ahb_hrdata != '0)
          fail($sformatf("ahb_hrdata %08h outside the completing cycle of a read (address %04h)", ahb_hrdata, monitor_address));
        if (monitor_address_fault) begin
          if (monitor_cycle == 1 && !(!ready && response))
            fail($sformatf("address or size fault at %04h (size %0d, write %0d) without ERROR in the first cycle",
                           monitor_address, monitor_size, monitor_write));
        end else if (monitor_value_fault && !reset_near) begin
          if ((monitor_cycle == 1 && (ready || response)) || (monitor_cycle == 2 && !(!ready && response)))
            fail("latency value fault without ERROR after exactly one wait state");
        end else if (!ready && response && !reset_near && !monitor_value_fault) begin
          fail($sformatf("unexpected ERROR for %s of %04h", monitor_write ? "write" : "read", monitor_address));
        end
        if (ready && !response) begin
          fell = core_reset_fell_within(monitor_start, $realtime - 6.0 * FABRIC_PERIOD);
          if (monitor_address_fault || monitor_value_fault)
            fail($sformatf("faulty transfer to %04h completed with OKAY", monitor_address));
          else if (monitor_cycle == 1)
            fail("OKAY in the first data-phase cycle");
          else if (core_reset_covers(monitor_start, $realtime))
            fail($sformatf("OKAY for %04h while the core domain was in reset", monitor_address));
          else if (fell > 0)
            fail($sformatf("transfer to %04h waiting on the core at the core reset of %0.3f ns completed with OKAY",
                           monitor_address, fell));
        end
        if (monitor_cycle > WAIT_LIMIT) begin
          fail($sformatf("transfer to %04h not completed after %0d cycles", monitor_address, WAIT_LIMIT));
          monitor_active = 0;
        end
      end
      previous_error_cycle = !ready && response;

      // The edge ahead ends the data phase and takes the next address phase when hready is high
      if (ahb_hready) begin
        if (monitor_active && ready) monitor_active = 0;
        if (ahb_hsel && ahb_htrans[1]) begin
          monitor_active = 1;
          monitor_cycle = 0;
          monitor_write = ahb_hwrite;
          monitor_address = ahb_haddr;
          monitor_size = ahb_hsize;
          monitor_address_fault = address_fault(ahb_haddr, ahb_hwrite, ahb_hsize);
          monitor_value_fault = 0;
          monitor_start = $realtime + FABRIC_PERIOD / 2.0;
        end
      end
    end
  end

  // A test's pulse can fall between clock edges. The master then ends its transfers at once and
  // drives IDLE, as it must while HRESETn is low.
  always @(negedge rst_fabric_n) begin
    if (fabric_pulses) begin
      pulse_seen = 1;
      ahb_htrans = 2'b00;
      drop_transfers();
      monitor_active = 0;
      previous_error_cycle = 0;
    end
  end

  // Bus tasks for the tests

  function automatic ahb_transfer queue_write(logic [15:0] address, logic [31:0] data);
    ahb_transfer t;
    t = new(1, address, data);
    t.burst = 3'(random_word());
    bus_queue.push_back(t);
    return t;
  endfunction

  function automatic ahb_transfer queue_read(logic [15:0] address);
    ahb_transfer t;
    t = new(0, address, random_word());
    t.burst = 3'(random_word());
    bus_queue.push_back(t);
    return t;
  endfunction

  task automatic wait_done(ahb_transfer t);
    while (!t.done) @(negedge clk_fabric);
  endtask

  task automatic wait_bus_idle();
    while (bus_queue.size() > 0 || address_phase != null || data_phase != null) @(negedge clk_fabric);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, int expected = RESP_OKAY);
    ahb_transfer t;
    t = queue_write(address, data);
    wait_done(t);
    if (t.response != expected)
      fail($sformatf("write of %08h to %04h ended with response %0d, expected %0d", data, address, t.response, expected));
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
    ahb_transfer t;
    t = queue_read(address);
    wait_done(t);
    data = t.read_data;
    if (t.response != expected)
      fail($sformatf("read of %04h ended with response %0d, expected %0d", address, t.response, expected));
  endtask

  task automatic fabric_idle(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // Table images and loading

  function automatic logic [31:0] random_road(int centre_x, int centre_y);
    logic [7:0] window [4];
    int centre;
    int half;
    for (int plane = 0; plane < 2; plane++) begin
      centre = (plane == 0) ? centre_x : centre_y;
      half = (chance(50)) ? below(6) : (chance(60) ? below(24) : below(96));
      window[2 * plane] = 8'((centre - half < 0) ? 0 : centre - half);
      window[2 * plane + 1] = 8'((centre + half > 255) ? 255 : centre + half);
      case (below(20))
        0, 1, 2: begin window[2 * plane] = 8'd0; window[2 * plane + 1] = 8'd255; end
        3: window[2 * plane + 1] = 8'd127;
        4: window[2 * plane + 1] = 8'd255;
        5: begin window[2 * plane] = 8'(centre + 5); window[2 * plane + 1] = 8'(centre); end
        default: ;
      endcase
    end
    return {window[3], window[2], window[1], window[0]};
  endfunction

  function automatic void random_entry(int lane, int entry);
    int centre_x;
    int centre_y;
    int expected_x;
    int expected_y;
    centre_x = below(512);
    centre_y = below(512);
    expected_x = 4 * centre_x + below(13) - 6;
    expected_y = 4 * centre_y + below(13) - 6;
    if (expected_x < 0) expected_x = 0;
    if (expected_y < 0) expected_y = 0;
    if (expected_x > 2047) expected_x = 2047;
    if (expected_y > 2047) expected_y = 2047;
    road_image[lane][entry] = random_road(centre_x / 2, centre_y / 2);
    position_image[lane][entry] = {5'(random_word()), 11'(expected_y), 5'(random_word()), 11'(expected_x)};
  endfunction

  // Writes entries through the broadcast windows, then gives some of lane 1's their own values
  task automatic load_tables(int entries[$], int own_percent);
    ahb_transfer last;
    foreach (entries[i]) begin
      random_entry(0, entries[i]);
      if (entries[i] == 0) road_image[0][0] = 32'hFF00_FF00;
      road_image[1][entries[i]] = road_image[0][entries[i]];
      position_image[1][entries[i]] = position_image[0][entries[i]];
      last = queue_write(ADDR_ROAD_BOTH + 16'(4 * entries[i]), road_image[0][entries[i]]);
      last = queue_write(ADDR_POSITION_BOTH + 16'(4 * entries[i]), position_image[0][entries[i]]);
    end
    foreach (entries[i]) begin
      if (chance(own_percent) && entries[i] != 0) begin
        random_entry(1, entries[i]);
        last = queue_write(ADDR_ROAD1 + 16'(4 * entries[i]), road_image[1][entries[i]]);
        last = queue_write(ADDR_POSITION1 + 16'(4 * entries[i]), position_image[1][entries[i]]);
      end
      if (chance(own_percent / 2) && entries[i] != 0) begin
        random_entry(0, entries[i]);
        last = queue_write(ADDR_ROAD0 + 16'(4 * entries[i]), road_image[0][entries[i]]);
        last = queue_write(ADDR_POSITION0 + 16'(4 * entries[i]), position_image[0][entries[i]]);
      end
    end
    wait_bus_idle();
    lane_positions[0] = entries;
    lane_positions[1] = entries;
  endtask

  task automatic write_entry(int lane, int entry, logic [31:0] road, logic [31:0] position);
    ahb_transfer t;
    road_image[lane][entry] = road;
    position_image[lane][entry] = position;
    t = queue_write(((lane == 0) ? ADDR_ROAD0 : ADDR_ROAD1) + 16'(4 * entry), road);
    t = queue_write(((lane == 0) ? ADDR_POSITION0 : ADDR_POSITION1) + 16'(4 * entry), position);
    wait_bus_idle();
  endtask

  task automatic configure(logic [1:0] control, int latency, logic [7:0] weights, logic [7:0] penalty);
    write_word(ADDR_LATENCY, latency);
    write_word(ADDR_WEIGHTS, {24'(random_word()), weights});
    write_word(ADDR_PENALTY, {24'(random_word()), penalty});
    write_word(ADDR_CONTROL, {30'(random_word()), control});
    pairing_latency = latency;
  endtask

  // Register values after reset, read back over AHB
  logic [31:0] id_value = '0;

  task automatic check_reset_values(bit with_mask);
    logic [31:0] value;
    read_word(ADDR_ID, id_value);
    if (id_value[31:8] != 24'h5053_01) fail($sformatf("ID reads %08h", id_value));
    if (int'(id_value[7:0]) != CLUSTERS_KEPT)
      fail($sformatf("ID gives %0d kept clusters, the package %0d", id_value[7:0], CLUSTERS_KEPT));
    read_word(ADDR_CONTROL, value);
    read_word(ADDR_LATENCY, value);
    read_word(ADDR_WEIGHTS, value);
    read_word(ADDR_PENALTY, value);
    read_word(ADDR_STATUS, value);
    if (with_mask) for (int i = 0; i < 16; i++) read_word(ADDR_MASK + 16'(4 * i), value);
  endtask

  task automatic core_reset_pulse(real offset, real duration);
    @(posedge clk_core);
    #(offset);
    rst_core_n = 0;
    #(duration);
    rst_core_n = 1;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset) @(posedge clk_core);
  endtask

  // The core reset pin is high for a few cycles first, so that the reset synchronizer's output
  // falls and every asynchronous reset acts, whatever state the flops start in
  task automatic start_up();
    rst_core_n = 1;
    repeat (3) @(posedge clk_core);
    #(2.3);
    rst_core_n = 0;
    #(44.3);
    rst_core_n = 1;
    wait_core_ready();
    while (fabric_release_edge < 0) @(negedge clk_fabric);
    fabric_idle(12);
    check_reset_values(1);
  endtask

  // Background reads while traffic runs
  bit background_on = 0;

  task automatic background_reads(int table_entries);
    logic [31:0] value;
    logic [15:0] address;
    while (background_on) begin
      case (below(4))
        0: address = ADDR_CONTROL + 16'(4 * below(5));
        1: address = ADDR_MASK + 16'(4 * below(16));
        2: address = ADDR_ROAD0 + 16'(4 * below(table_entries)) + 16'(16'h800 * below(4));
        default: address = ADDR_ID;
      endcase
      read_word(address, value);
      fabric_idle(below(12));
    end
  endtask

  // Scenarios

  task automatic test_workload();
    int entries [$];
    int start_count;
    int start_edge;
    int count;
    int kept_read;
    int cycles;
    real per_crossing;
    real per_cycle;
    for (int i = 0; i < 512; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int i = 0; i < 6; i++) write_word(ADDR_MASK + 16'(4 * below(16)), 32'(1) << below(32));
    configure(2'b11, 6, 8'(1 + below(255)), 8'(below(40)));
    calo_percent = 100;
    correlate = 1;
    traffic_on = 1;
    background_on = 1;
    fork
      background_reads(512);
    join_none
    run_crossings(60);
    start_count = candidate_count[0] + candidate_count[1];
    start_edge = core_edges;
    run_crossings(1200);
    count = candidate_count[0] + candidate_count[1] - start_count;
    cycles = core_edges - start_edge;
    background_on = 0;
    stop_traffic();
    wait_bus_idle();
    kept_read = id_value[7:0];
    per_crossing = 2.0 * count / cycles;
    per_cycle = (1.0 * count * kept_read * kept_read) / cycles;
    $display("workload: %0d candidates in %0d core cycles, %0d model checks", count, cycles, model.candidates_checked);
    $display("FIGURE calo_per_crossing %0.3f", per_crossing);
    $display("FIGURE pair_scores_per_cycle %0.2f", per_cycle);
  endtask

  function automatic logic [127:0] row_of(int kind);
    logic [255:0] hits;
    hits = '0;
    case (kind)
      // Example row of the specification
      0: begin
        hits = with_run(hits, 0, 1, 3); hits = with_run(hits, 0, 6, 1); hits = with_run(hits, 0, 9, 2);
        hits = with_run(hits, 0, 40, 1); hits = with_run(hits, 0, 120, 1); hits = with_run(hits, 0, 124, 2);
      end
      1: ;
      // Four, five, six and nine clusters
      2: for (int i = 0; i < 4; i++) hits = with_run(hits, 0, 10 + 25 * i, 1 + i % 2);
      3: for (int i = 0; i < 5; i++) hits = with_run(hits, 0, 3 + 24 * i, 1 + (i + 1) % 2);
      4: for (int i = 0; i < 6; i++) hits = with_run(hits, 0, 5 + 20 * i, 1);
      5: for (int i = 0; i < 9; i++) hits = with_run(hits, 0, 2 + 14 * i, 1 + i % 2);
      // Row ends
      6: begin hits = with_run(hits, 0, 0, 1); hits = with_run(hits, 0, 127, 1); end
      7: begin hits = with_run(hits, 0, 0, 2); hits = with_run(hits, 0, 126, 2); end
      8: begin hits = with_run(hits, 0, 64, 1); hits = with_run(hits, 0, 126, 2); end
      // Long runs next to short ones
      9: begin hits = with_run(hits, 0, 0, 3); hits = with_run(hits, 0, 20, 4); hits = with_run(hits, 0, 30, 1); hits = with_run(hits, 0, 60, 10); hits = with_run(hits, 0, 125, 3); end
      10: hits[127:0] = '1;
      11: begin hits = with_run(hits, 0, 50, 3); hits = with_run(hits, 0, 70, 2); hits = with_run(hits, 0, 90, 3); end
      // Ties around the expected centres of entry 5
      12: begin hits = with_run(hits, 0, 18, 1); hits = with_run(hits, 0, 22, 1); end
      13: begin hits = with_run(hits, 0, 40, 1); hits = with_run(hits, 0, 44, 1); end
      default: hits[127:0] = noise_row();
    endcase
    return hits[127:0];
  endfunction

  task automatic test_clusters();
    int entries [$];
    int kinds [$];
    crossing_plan plans [$];
    crossing_plan p;
    int count;
    int latency;
    latency = 4;
    for (int i = 0; i < 64; i++) entries.push_back(i);
    load_tables(entries, 30);

    // Directed entries: full windows, windows ending at 127 and 255 with expected centres on the
    // values that empty slots would decode to, one-strip windows, an empty window and ties
    for (int lane = 0; lane < 2; lane++) begin
      write_entry(lane, 0, 32'hFF00_FF00, {5'(random_word()), 11'(below(2048)), 5'(random_word()), 11'(below(2048))});
      write_entry(lane, 1, 32'hFF80_7F00, {5'd0, 11'd2044, 5'd0, 11'd1020});
      write_entry(lane, 2, 32'h7F00_FF80, {5'd0, 11'd1020, 5'd0, 11'd2044});
      write_entry(lane, 3, 32'hFFFF_7F7F, {5'd0, 11'd2044, 5'd0, 11'd1020});
      write_entry(lane, 4, 32'h0510_050A, {5'd0, 11'd100, 5'd0, 11'd100});
      write_entry(lane, 5, 32'hFF00_FF00, {5'd0, 11'd336, 5'd0, 11'd160});
      write_entry(lane, 6, 32'hFF80_FF80, {5'd0, 11'd1024, 5'd0, 11'd1024});
      write_entry(lane, 7, 32'h7F00_7F00, {5'd31, 11'd0, 5'd31, 11'd0});
    end

    // Masked strips: X 51, X 255, X 90 and 92, Y 200 and Y 71
    write_word(ADDR_MASK + 16'h04, 32'h0008_0000);
    write_word(ADDR_MASK + 16'h08, 32'h1400_0000);
    write_word(ADDR_MASK + 16'h1C, 32'h8000_0000);
    write_word(ADDR_MASK + 16'h38, 32'h0000_0100);
    write_word(ADDR_MASK + 16'h28, 32'h0000_0080);
    configure(2'b11, latency, 8'h21, 8'd3);

    kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};
    count = 0;
    for (int a = 0; a < kinds.size(); a++) begin
      for (int b = 0; b < 4; b++) begin
        p = new;
        p.x_hits = {row_of(kinds[(a + b) % kinds.size()]), row_of(kinds[a])};
        p.y_hits = {row_of(kinds[(a + 2 * b + 1) % kinds.size()]), row_of(kinds[(a + b + 3) % kinds.size()])};
        if (b == 3) begin
          // Clusters near the masked strips
          p.x_hits = with_run(p.x_hits, 0, 50, 3);
          p.x_hits = with_run(p.x_hits, 0, 90, 3);
          p.y_hits = with_run(p.y_hits, 1, 72, 1);
          p.y_hits = with_run(p.y_hits, 0, 70, 3);
        end
        plans.push_back(p);
        count++;
      end
    end
    for (int i = 0; i < 24; i++) begin
      p = new;
      p.x_hits = {row_of(12), row_of(12)};
      p.y_hits = {row_of(13), row_of(13)};
      plans.push_back(p);
    end
    for (int i = 0; i < latency + 2; i++) begin
      p = new;
      plans.push_back(p);
    end

    // Four calorimeter clusters read every list through the directed entries
    for (int i = 0; i < plans.size(); i++) begin
      for (int c = 0; c < 4; c++) begin
        plans[i].calo_valid[c] = (i >= latency);
        plans[i].calo_position[c] = 9'((i < plans.size() - latency - 2 - 24) ? ((i + c) % 8) : (c % 2 == 0 ? 5 : (i + c) % 8));
        plans[i].calo_energy[c] = 8'(random_word());
      end
    end
    foreach (plans[i]) directed.push_back(plans[i]);
    calo_percent = 100;
    correlate = 1;
    pairing_latency = latency;
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);

    // Crowded rows and random windows over all table entries
    busy_percent = 40;
    run_crossings(300);
    for (int w = 0; w < 8; w++) write_word(ADDR_WEIGHTS, 8'(random_word()));
    busy_percent = 10;
    electron_percent = 90;
    run_crossings(200);

    correlate = 0;
    score_probe(8'h01, 8'd0, '{0, 1, 30, 31, 32, 33, 63, 69, 135, 259, 513, 1033, 1055, 2047});
    score_probe(8'h1F, 8'd0, '{2048, 2053, 4098, 8209, 16385, 30750, 32748});
    score_probe(8'hFF, 8'd7, '{32767, 32782, 32857, 49160, 61357});
    score_probe(8'h00, 8'd19, '{19, 19});
    stop_traffic();
  endtask

  // Scores across the saturation limit and at every high bit, with one X cluster at strip 0 and
  // a two-strip Y cluster at strips 0 and 1, so that the score follows the expected centres
  task automatic score_probe(logic [7:0] weights, logic [7:0] penalty, int targets[$]);
    int entries [$];
    int dx;
    int dy;
    int weight_x;
    int weight_y;
    int width_term;
    ahb_transfer t;
    traffic_on = 0;
    repeat (3) @(posedge clk_core);
    write_word(ADDR_WEIGHTS, weights);
    write_word(ADDR_PENALTY, penalty);
    weight_x = weights[3:0];
    weight_y = weights[7:4];
    width_term = penalty;
    foreach (targets[i]) begin
      // Split the target over the two distances, the larger share on X
      if (weight_x == 0) begin
        dx = below(2048);
        dy = below(2044);
      end else if (weight_y == 0) begin
        dx = targets[i] / weight_x;
        dy = 0;
      end else if (weight_x == weight_y) begin
        dx = (targets[i] - width_term) / weight_x;
        dy = 0;
        if (dx > 2047) begin
          dy = dx - 2047;
          dx = 2047;
        end
      end else begin
        dx = targets[i] / weight_x;
        if (dx > 2047) dx = 2047;
        dy = targets[i] - weight_x * dx;
      end
      entries.push_back(256 + i);
      road_image[0][256 + i] = 32'hFF00_FF00;
      position_image[0][256 + i] = {5'(random_word()), 11'(4 + dy), 5'(random_word()), 11'(dx)};
      t = queue_write(ADDR_ROAD_BOTH + 16'(4 * (256 + i)), road_image[0][256 + i]);
      t = queue_write(ADDR_POSITION_BOTH + 16'(4 * (256 + i)), position_image[0][256 + i]);
    end
    wait_bus_idle();
    fixed_x = with_run('0, 0, 0, 1);
    fixed_y = with_run('0, 0, 0, 2);
    fixed_maps = 1;
    lane_positions[0] = entries;
    lane_positions[1] = entries;
    traffic_on = 1;
    run_crossings(2 * targets.size() + 8);
    fixed_maps = 0;
  endtask

  // Writes a random setting under traffic
  task automatic random_setting_write(output ahb_transfer t);
    case (below(5))
      0: t = queue_write(ADDR_WEIGHTS, chance(70) ? {random_word() & 32'hFFFF_FF33} : random_word());
      1: t = queue_write(ADDR_PENALTY, chance(70) ? below(12) : random_word());
      2: t = queue_write(ADDR_CONTROL, chance(60) ? 3 : below(4));
      default: t = queue_write(ADDR_MASK + 16'(4 * below(16)), chance(30) ? 0 : chance(50) ? random_word() | random_word()
                                                                                        : random_word() & random_word());
    endcase
  endtask

  task automatic test_config();
    int entries [$];
    ahb_transfer t;
    logic [31:0] value;
    int first_write;
    for (int i = 0; i < 48; i++) entries.push_back(i);
    load_tables(entries, 40);
    configure(2'b11, 5, 8'h11, 8'd0);
    first_write = model.writes.size();
    calo_percent = 100;
    correlate = 1;
    electron_percent = 90;
    traffic_on = 1;
    run_crossings(20);
    for (int i = 0; i < 60; i++) begin
      random_setting_write(t);
      if (chance(30)) random_setting_write(t);
      wait_done(t);
      if (chance(25)) read_word(chance(50) ? ADDR_WEIGHTS : ADDR_MASK + 16'(4 * below(16)), value);
      fabric_idle(below(20));
    end
    wait_bus_idle();
    run_crossings(20);

    // With bx_start paused a write is performed at once and applies from the next crossing
    for (int i = 0; i < 8; i++) begin
      traffic_on = 0;
      repeat (3) @(posedge clk_core);
      random_setting_write(t);
      wait_done(t);
      traffic_on = 1;
      run_crossings(6 + below(6));
    end
    stop_traffic();
    $display("config: %0d of %0d setting writes not pinned to one edge, %0d checks with pending writes",
             model.unresolved_writes(WRITE_REGISTER, first_write - 1), model.writes.size() - first_write,
             model.ambiguous_checks);
  endtask

  task automatic test_core_reset();
    int entries [$];
    ahb_transfer t;
    ahb_transfer u;
    logic [31:0] value;
    int tries;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 4, 8'h23, 8'd5);
    calo_percent = 90;
    traffic_on = 1;
    run_crossings(40);

    // Long reset in mid-traffic with transfers during it
    fork
      core_reset_pulse(3.3, 601.7);
    join_none
    #(40.0);
    read_word(ADDR_CONTROL, value, RESP_ERROR);
    write_word(ADDR_PENALTY, 32'h77, RESP_ERROR);
    write_word(ADDR_ROAD0 + 16'(4 * 3), 32'h1234_5678, RESP_ERROR);
    read_word(ADDR_ROAD1, value, RESP_ERROR);
    wait_core_ready();
    fabric_idle(12);
    check_reset_values(1);
    for (int i = 0; i < 8; i++) read_word(ADDR_ROAD0 + 16'(16'h800 * (i % 4)) + 16'(4 * i), value);
    run_crossings(10);

    // Lanes on with every other setting at its reset value
    write_word(ADDR_CONTROL, 3);
    run_crossings(30);
    configure(2'b11, 3, 8'h12, 8'd2);
    run_crossings(30);

    // Pulses shorter than a core cycle while a register write waits on the core, swept over the
    // phases of both clocks; the write ends with ERROR and is not performed after the reset
    for (int i = 0; i < 16; i++) begin
      logic [15:0] target;
      logic [31:0] reset_value;
      case (i % 3)
        0: begin target = ADDR_WEIGHTS; reset_value = 32'h11; end
        1: begin target = ADDR_PENALTY; reset_value = 32'h0; end
        default: begin target = ADDR_LATENCY; reset_value = 32'h3; end
      endcase
      t = queue_write(target, 32'h5A + i);
      while (!t.accepted) @(negedge clk_fabric);
      @(posedge clk_fabric);
      #(0.5 + 1.6 * i);
      rst_core_n = 0;
      #(1.0 + 2.5 * (i % 4));
      rst_core_n = 1;
      wait_done(t);
      if (t.response != RESP_ERROR) fail($sformatf("write to %04h pending at a core reset did not end with ERROR", target));
      wait_core_ready();
      tries = 0;
      do begin
        u = queue_read(target);
        wait_done(u);
        tries++;
      end while (u.response == RESP_ERROR && tries < 20);
      if (u.response != RESP_OKAY) fail("no OKAY read after the core left reset");
      else if (u.read_data != reset_value)
        fail($sformatf("%04h reads %08h after a core reset, expected the reset value", target, u.read_data));
      fabric_idle(20);
      read_word(target, value);
    end

    // Pulses in the fabric cycle before the address phase of a register write, swept over that
    // cycle. The slave takes the transfer before it sees the core reset and hands it over only
    // after the core has left reset, so the transfer ends with ERROR and must change nothing.
    for (int i = 0; i < 16; i++) begin
      logic [15:0] target;
      logic [31:0] reset_value;
      case (i % 3)
        0: begin target = ADDR_PENALTY; reset_value = 32'h0; end
        1: begin target = ADDR_LATENCY; reset_value = 32'h3; end
        default: begin target = ADDR_WEIGHTS; reset_value = 32'h11; end
      endcase
      @(negedge clk_fabric);
      t = queue_write(target, 32'hA0 + i);
      @(posedge clk_fabric);
      #(0.3 + 1.2 * i);
      rst_core_n = 0;
      #(0.4 + 0.9 * (i % 3));
      rst_core_n = 1;
      wait_done(t);
      if (t.response != RESP_ERROR) fail($sformatf("write to %04h taken during a core reset did not end with ERROR", target));
      wait_core_ready();
      tries = 0;
      do begin
        u = queue_read(target);
        wait_done(u);
        tries++;
      end while (u.response == RESP_ERROR && tries < 20);
      if (u.response != RESP_OKAY) fail("no OKAY read after the core left reset");
      else if (u.read_data != reset_value)
        fail($sformatf("%04h reads %08h after a write that ended with ERROR, expected the reset value", target, u.read_data));
      fabric_idle(20);
    end
    check_reset_values(0);

    // Same for a table write; the entry may hold either value afterwards
    configure(2'b11, 3, 8'h31, 8'd1);
    run_crossings(20);
    t = queue_write(ADDR_POSITION_BOTH + 16'(4 * 7), 32'h0123_0456);
    while (!t.accepted) @(negedge clk_fabric);
    #(7.0);
    core_reset_pulse(2.0, 5.5);
    wait_done(t);
    if (t.response != RESP_ERROR) fail("table write pending at a core reset did not end with ERROR");
    wait_core_ready();
    tries = 0;
    do begin
      u = queue_read(ADDR_POSITION0 + 16'(4 * 7));
      wait_done(u);
      tries++;
    end while (u.response == RESP_ERROR && tries < 20);
    read_word(ADDR_POSITION1 + 16'(4 * 7), value);
    write_entry(0, 7, road_image[0][7], position_image[0][7]);
    write_entry(1, 7, road_image[1][7], position_image[1][7]);

    // Pulse with the bus idle, then the fabric side keeps working
    configure(2'b01, 5, 8'h44, 8'd0);
    run_crossings(20);
    core_reset_pulse(5.0, 4.0);
    wait_core_ready();
    fabric_idle(12);
    read_word(ADDR_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL reads %08h after a core reset", value));
    configure(2'b10, 3, 8'h52, 8'd9);
    run_crossings(40);

    // In test mode the pin drives the core reset directly; the bench keeps the margins of the
    // synchronizer around the release, so either release edge passes
    stop_traffic();
    test_mode = 1;
    core_reset_pulse(4.0, 25.0);
    wait_core_ready();
    fabric_idle(12);
    test_mode = 0;
    check_reset_values(0);
    configure(2'b11, 3, 8'h21, 8'd3);
    traffic_on = 1;
    run_crossings(20);
    stop_traffic();
    for (int i = 0; i < 8; i++) read_word(ADDR_POSITION1 + 16'(4 * i), value);
  endtask

  task automatic fabric_reset_during(ahb_transfer t, int wait_cycles, int reset_cycles);
    while (!t.accepted) @(negedge clk_fabric);
    fabric_idle(wait_cycles);
    fabric_reset_cycles = reset_cycles;
  endtask

  task automatic test_fabric_reset();
    int entries [$];
    crossing_plan p;
    ahb_transfer t;
    ahb_transfer after;
    logic [31:0] value;
    logic [31:0] control_value;
    int release_edge;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 5, 8'h11, 8'd4);
    calo_percent = 100;
    traffic_on = 1;
    run_crossings(30);

    for (int round = 0; round < 6; round++) begin
      // A write to a register or a table entry cut by the reset, then a write in the first cycle after it
      case (round % 3)
        0: t = queue_write(ADDR_WEIGHTS, 32'h0000_0053 + 32'(round));
        1: t = queue_write(ADDR_ROAD1 + 16'(4 * (20 + round)), random_word());
        default: t = queue_read(ADDR_MASK + 16'(4 * round));
      endcase
      fabric_reset_during(t, round % 2, 2 + round % 2);
      while (rst_fabric_n) @(negedge clk_fabric);
      release_edge = fabric_release_edge;
      case (round % 3)
        0: after = queue_write(ADDR_WEIGHTS, 32'h0000_0035 + 32'(round));
        1: after = queue_write(ADDR_PENALTY, 32'(round));
        default: after = queue_read(ADDR_PENALTY);
      endcase
      wait_done(after);
      if (t.response != RESP_RESET) fail("transfer was not cut by the fabric reset");
      if (after.accept_fabric != fabric_release_edge + 1)
        fail($sformatf("transfer after the fabric reset taken at edge %0d, expected %0d", after.accept_fabric, fabric_release_edge + 1));
      if (after.response != RESP_OKAY) fail("first transfer after the fabric reset did not complete with OKAY");
      if (round % 3 == 0) begin
        read_word(ADDR_WEIGHTS, value);
        if (value != 32'h35 + round) fail($sformatf("WEIGHTS reads %08h after the reset and a new write", value));
      end
      // Nothing else changed
      for (int i = 0; i < 6; i++) read_word(ADDR_ID + 16'(4 * i), value);
      for (int i = 0; i < 16; i++) read_word(ADDR_MASK + 16'(4 * i), value);
      for (int i = 0; i < 32; i += 3) read_word(ADDR_ROAD0 + 16'(16'h800 * (i % 4)) + 16'(4 * i), value);
      read_word(ADDR_ROAD1 + 16'(4 * (20 + round)), value);
      run_crossings(10 + below(10));
    end

    // A register write during a run of crossing starts is cut by a fabric reset that ends before
    // the run does, so it is performed once at most. The run and the crossings that pair with it
    // carry no calorimeter clusters, since the short_crossing run checks those lists.
    read_word(ADDR_CONTROL, control_value);
    for (int i = 0; i < 40 + pairing_latency + 2; i++) begin
      p = random_plan();
      p.single_cycle = (i < 40);
      for (int c = 0; c < 4; c++) p.calo_valid[c] = 0;
      directed.push_back(p);
    end
    while (directed.size() > 36 + pairing_latency + 2) @(posedge clk_core);
    t = queue_write(ADDR_CONTROL, ~control_value);
    while (!t.accepted) @(negedge clk_fabric);
    fabric_idle(4);
    fabric_reset_cycles = 4;
    while (rst_fabric_n) @(negedge clk_fabric);
    while (!rst_fabric_n) @(negedge clk_fabric);
    if (directed.size() <= pairing_latency + 2) fail("run of crossing starts ended before the fabric reset did");
    while (directed.size() > 0) @(posedge clk_core);
    run_crossings(10);
    read_word(ADDR_CONTROL, value);
    if (value != control_value && value != (~control_value & 32'h3))
      fail($sformatf("CONTROL reads %08h after a write cut by a fabric reset, neither the old %08h nor the written value",
                     value, control_value));
    write_word(ADDR_CONTROL, 3);
    run_crossings(10);

    // Both resets at once, in either order; transfers while the core is in reset end with ERROR
    for (int order = 0; order < 2; order++) begin
      if (order == 0) begin
        fabric_reset_cycles = 8;
        while (rst_fabric_n) @(negedge clk_fabric);
        fork
          core_reset_pulse(1.7, 400.3);
        join_none
        while (!rst_fabric_n) @(negedge clk_fabric);
      end else begin
        fork
          core_reset_pulse(1.7, 400.3);
        join_none
        fabric_idle(3);
        fabric_reset_cycles = 3;
        while (rst_fabric_n) @(negedge clk_fabric);
        while (!rst_fabric_n) @(negedge clk_fabric);
      end
      read_word(ADDR_CONTROL, value, RESP_ERROR);
      write_word(ADDR_WEIGHTS, 32'h66, RESP_ERROR);
      wait_core_ready();
      fabric_idle(12);
      check_reset_values(0);
      configure(2'b11, 5, 8'h11, 8'd4);
      run_crossings(10);
    end

    // Reset while the bus is idle and a read in the first cycle after it
    fabric_reset_cycles = 2;
    while (rst_fabric_n) @(negedge clk_fabric);
    after = queue_read(ADDR_LATENCY);
    wait_done(after);
    if (after.accept_fabric != fabric_release_edge + 1 || after.response != RESP_OKAY)
      fail("read in the first cycle after the fabric reset was not served");
    for (int i = 20; i < 26; i++) write_entry(1, i, road_image[0][i], position_image[0][i]);
    run_crossings(30);
    stop_traffic();
  endtask

  // Table words for the bypass test, chosen around the fixed clusters so that every write
  // changes the candidates
  int fixed_centres [2][$];

  function automatic logic [31:0] near_road();
    logic [7:0] low [2];
    int high [2];
    if (chance(40)) return 32'hFF00_FF00;
    for (int plane = 0; plane < 2; plane++) begin
      low[plane] = 8'(fixed_centres[plane][below(fixed_centres[plane].size())] / 2 - below(3));
      high[plane] = int'(low[plane]) + 20 + below(200);
      if (high[plane] > 255) high[plane] = 255;
    end
    return {8'(high[1]), low[1], 8'(high[0]), low[0]};
  endfunction

  function automatic logic [31:0] near_position();
    int expected [2];
    for (int plane = 0; plane < 2; plane++) begin
      expected[plane] = 4 * fixed_centres[plane][below(fixed_centres[plane].size())] + below(9) - 4;
      if (expected[plane] < 0) expected[plane] = 0;
    end
    return {5'(random_word()), 11'(expected[1]), 5'(random_word()), 11'(expected[0])};
  endfunction

  task automatic test_bypass();
    int entries [$];
    ahb_transfer t;
    int first_write;
    int pinned;
    int entry;
    int target;
    logic [31:0] value;
    entry = 5;
    for (int i = 0; i < 8; i++) entries.push_back(i);
    load_tables(entries, 0);
    configure(2'b11, 4, 8'h11, 8'd2);

    // The same clusters in every crossing
    fixed_x = '0;
    fixed_y = '0;
    foreach (fixed_centres[plane]) fixed_centres[plane].delete();
    for (int i = 0; i < 7; i++) begin
      int centre;
      centre = 20 + 70 * i + below(30);
      fixed_x = with_run(fixed_x, centre / 256, (centre / 2) % 128, 1 + centre % 2);
      fixed_centres[0].push_back(centre);
      centre = 10 + 70 * i + below(30);
      fixed_y = with_run(fixed_y, centre / 256, (centre / 2) % 128, 1 + centre % 2);
      fixed_centres[1].push_back(centre);
    end
    fixed_maps = 1;

    // Lane 0 reads the entry every cycle, lane 1 mixes it with its neighbour
    lane_positions[0] = '{entry};
    lane_positions[1] = '{entry, entry, entry, entry ^ 1};
    calo_percent = 100;
    correlate = 0;
    traffic_on = 1;
    run_crossings(12);
    first_write = model.writes.size();
    for (int i = 0; i < 64; i++) begin
      lane_positions[1] = (i < 40) ? '{entry} : '{entry, entry, entry, entry ^ 1};
      target = below(16);
      case (target)
        0, 1: t = queue_write(ADDR_ROAD0 + 16'(4 * entry), near_road());
        2, 3: t = queue_write(ADDR_POSITION0 + 16'(4 * entry), near_position());
        4, 5: t = queue_write(ADDR_ROAD1 + 16'(4 * entry), near_road());
        6, 7: t = queue_write(ADDR_POSITION1 + 16'(4 * entry), near_position());
        8, 9: t = queue_write(ADDR_ROAD_BOTH + 16'(4 * entry), near_road());
        10, 11: t = queue_write(ADDR_POSITION_BOTH + 16'(4 * entry), near_position());
        12, 13: t = queue_write(ADDR_POSITION1 + 16'(4 * entry), near_position());
        14: t = queue_write(ADDR_ROAD1 + 16'(4 * (entry ^ 1)), near_road());
        default: t = queue_write(ADDR_POSITION_BOTH + 16'(4 * (entry ^ 1)), near_position());
      endcase
      if (chance(30)) t = queue_write(ADDR_POSITION_BOTH + 16'(4 * entry), near_position());
      wait_done(t);
      if (chance(20)) read_word(ADDR_ROAD0 + 16'(16'h800 * below(4)) + 16'(4 * entry), value);
      fabric_idle(below(6));
    end
    wait_bus_idle();
    run_crossings(8);
    stop_traffic();
    $display("bypass: %0d of %0d table writes not pinned to one edge", model.unresolved_writes(WRITE_TABLE, first_write - 1),
             model.writes.size() - first_write);
    // A write pinned to one edge was seen new by a read in its own cycle and old by the read before
    pinned = model.writes.size() - first_write - model.unresolved_writes(WRITE_TABLE, first_write - 1);
    if (pinned < 12 || 3 * pinned < model.writes.size() - first_write)
      fail($sformatf("bypass stimulus pinned only %0d table writes to their edge", pinned));
  endtask

  task automatic test_latency();
    int entries [$];
    logic [31:0] value;
    for (int i = 0; i < 64; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 3, 8'h11, 8'd2);
    calo_percent = 100;
    correlate = 1;
    traffic_on = 1;
    run_crossings(30);

    // New L under traffic, each from its own crossing
    for (int i = 0; i < 6; i++) begin
      int latency;
      latency = (i % 2 == 0) ? 3 + below(12) : 3;
      write_word(ADDR_LATENCY, latency);
      pairing_latency = latency;
      run_crossings(12 + below(20));
    end
    write_word(ADDR_LATENCY, 255);
    pairing_latency = 255;
    run_crossings(300);
    write_word(ADDR_LATENCY, 7);
    pairing_latency = 7;
    run_crossings(20);

    // After a core reset the delay line holds old lists, which must read as empty
    traffic_on = 0;
    run_crossings(4);
    core_reset_pulse(4.1, 30.3);
    wait_core_ready();
    fabric_idle(12);
    configure(2'b11, 3, 8'h11, 8'd2);
    traffic_on = 1;
    run_crossings(10);
    write_word(ADDR_LATENCY, 100);
    pairing_latency = 100;
    run_crossings(110);
    write_word(ADDR_LATENCY, 3);
    run_crossings(10);
    stop_traffic();

    // L at 255 from the first crossing after a core reset
    core_reset_pulse(2.7, 20.3);
    wait_core_ready();
    fabric_idle(12);
    configure(2'b11, 255, 8'h11, 8'd2);
    traffic_on = 1;
    run_crossings(270);
    stop_traffic();
    read_word(ADDR_LATENCY, value);
  endtask

  task automatic test_ahb();
    int entries [$];
    ahb_transfer t;
    ahb_transfer batch [$];
    logic [31:0] value;
    logic [15:0] unmapped [$];
    crossing_plan p;

    // Idle and busy transfers, unselected transfers and another slave's wait states
    for (int i = 0; i < 12; i++) begin
      t = queue_write(ADDR_CONTROL, 3);
      t.trans = (i % 2) ? 2'b01 : 2'b00;
      t = queue_write(ADDR_PENALTY, 32'hAB);
      t.select = 0;
      t = queue_read(ADDR_LATENCY);
      t.select = (i % 3 != 0);
    end
    wait_bus_idle();
    read_word(ADDR_CONTROL, value);
    read_word(ADDR_PENALTY, value);

    // Each table window, written and read back, with burst traffic
    for (int i = 0; i < 16; i++) begin
      random_entry(0, i);
      random_entry(1, i);
      t = queue_write(ADDR_ROAD0 + 16'(4 * i), road_image[0][i]);
      t = queue_write(ADDR_POSITION0 + 16'(4 * i), position_image[0][i]);
      t.trans = 2'b11;
      t = queue_write(ADDR_ROAD1 + 16'(4 * i), road_image[1][i]);
      t = queue_write(ADDR_POSITION1 + 16'(4 * i), position_image[1][i]);
      t.trans = 2'b11;
    end
    for (int i = 0; i < 16; i++) begin
      t = queue_read(ADDR_ROAD0 + 16'(4 * i));
      t = queue_read(ADDR_POSITION0 + 16'(4 * i));
      t.trans = 2'b11;
      if (i % 4 == 0) begin
        t = queue_read(ADDR_ROAD1 + 16'(4 * i));
        t.trans = 2'b01;
      end
      t = queue_read(ADDR_ROAD1 + 16'(4 * i));
      t.trans = 2'b11;
      t = queue_read(ADDR_POSITION1 + 16'(4 * i));
    end
    wait_bus_idle();
    for (int i = 16; i < 24; i++) begin
      random_entry(0, i);
      road_image[1][i] = road_image[0][i];
      position_image[1][i] = position_image[0][i];
      t = queue_write(ADDR_ROAD_BOTH + 16'(4 * i), road_image[0][i]);
      t = queue_write(ADDR_POSITION_BOTH + 16'(4 * i), position_image[0][i]);
      t = queue_read(ADDR_ROAD1 + 16'(4 * i));
      t = queue_read(ADDR_POSITION0 + 16'(4 * i));
    end
    t = queue_write(ADDR_ROAD_BOTH + 16'h7FC, 32'h0102_0304);
    t = queue_read(ADDR_ROAD0 + 16'h7FC);
    t = queue_read(ADDR_ROAD1 + 16'h7FC);
    wait_bus_idle();

    // Registers: writable bits, unused bits and the ID
    write_word(ADDR_CONTROL, 32'hFFFF_FFFC);
    read_word(ADDR_CONTROL, value);
    write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    write_word(ADDR_WEIGHTS, 32'hFFFF_FF5A);
    write_word(ADDR_PENALTY, 32'h1234_56C3);
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++) begin
      t = queue_write(ADDR_MASK + 16'(4 * i), random_word());
      t.trans = (i == 0) ? 2'b10 : 2'b11;
    end
    for (int i = 0; i < 16; i++) t = queue_read(ADDR_MASK + 16'(4 * i));
    for (int i = 0; i < 6; i++) t = queue_read(ADDR_ID + 16'(4 * i));
    wait_bus_idle();
    write_word(ADDR_ID, 32'h0, RESP_ERROR);
    read_word(ADDR_ID, value);

    // Faults: each ends with ERROR and changes nothing
    write_word(ADDR_LATENCY, 9);
    unmapped = '{16'h0018, 16'h001C, 16'h003C, 16'h0080, 16'h00FC, 16'h1000, 16'h1FFC, 16'h5000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      t = queue_write(unmapped[i], random_word());
      t = queue_read(unmapped[i]);
    end
    t = queue_read(ADDR_ROAD_BOTH + 16'h10);
    t = queue_read(ADDR_POSITION_BOTH + 16'h7FC);
    t = queue_write(ADDR_LATENCY, 2);
    t = queue_write(ADDR_LATENCY, 0);
    t = queue_write(ADDR_LATENCY, 256);
    t = queue_write(ADDR_LATENCY, 32'h0100_0009);
    t = queue_write(ADDR_LATENCY, 32'hFFFF_FFFF);
    t = queue_write(ADDR_CONTROL + 16'h1, 32'h0);
    t = queue_write(ADDR_ROAD0 + 16'h2, 32'h0);
    t = queue_read(ADDR_WEIGHTS + 16'h3);
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      t = queue_write(ADDR_WEIGHTS, 32'h77);
      t.size = 3'(s);
      t = queue_read(ADDR_ROAD1 + 16'h8);
      t.size = 3'(s);
      t = queue_write(ADDR_ROAD1 + 16'h8, 32'h0);
      t.size = 3'(s);
    end
    t = queue_write(ADDR_ROAD_BOTH + 16'h8, 32'hFEDC_BA98);
    t = queue_read(ADDR_ROAD0 + 16'h8);
    wait_bus_idle();
    read_word(ADDR_LATENCY, value);
    if (value != 9) fail($sformatf("LATENCY reads %0d after faulty writes", value));
    read_word(ADDR_WEIGHTS, value);
    read_word(ADDR_ROAD1 + 16'h8, value);
    write_word(ADDR_LATENCY, 3);
    write_word(ADDR_LATENCY, 255);
    write_word(ADDR_LATENCY, 2, RESP_ERROR);
    read_word(ADDR_LATENCY, value);

    // Status: a map in the wrong cycle sets PLANE, a missing crossing start sets FRAMING
    for (int i = 0; i < 24; i++) entries.push_back(i);
    lane_positions[0] = entries;
    lane_positions[1] = entries;
    configure(2'b11, 3, 8'h11, 8'd1);
    correlate = 0;
    traffic_on = 1;
    run_crossings(20);
    read_word(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %08h under regular traffic", value));
    p = random_plan();
    p.x_plane = 1;
    directed.push_back(p);
    run_crossings(30);
    read_word(ADDR_STATUS, value);
    if (value != 2) fail($sformatf("STATUS reads %08h after a map in the wrong cycle", value));
    write_word(ADDR_STATUS, 32'h1);
    read_word(ADDR_STATUS, value);
    write_word(ADDR_STATUS, 32'h2);
    read_word(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %08h after clearing", value));
    p = random_plan();
    p.gap_after = 1;
    directed.push_back(p);
    p = random_plan();
    p.y_valid = 0;
    directed.push_back(p);
    run_crossings(30);
    read_word(ADDR_STATUS, value);
    if (value != 1) fail($sformatf("STATUS reads %08h after a missing crossing start", value));
    write_word(ADDR_STATUS, 32'h3);
    read_word(ADDR_STATUS, value);
    p = random_plan();
    p.y_plane = 0;
    directed.push_back(p);
    run_crossings(30);
    write_word(ADDR_STATUS, 32'h2);
    read_word(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %08h after clearing", value));

    // Transfers back to back while traffic runs
    for (int i = 0; i < 40; i++) begin
      case (below(4))
        0: t = queue_write(ADDR_PENALTY, random_word());
        1: t = queue_read(ADDR_PENALTY);
        2: t = queue_read(ADDR_ROAD0 + 16'(16'h800 * below(4)) + 16'(4 * below(24)));
        default: t = queue_write(16'h0020, 0);
      endcase
    end
    wait_bus_idle();
    stop_traffic();
  endtask

  // Short fabric reset against a register write whose request the core has sampled. PENALTY
  // values stay below 80h and WEIGHTS values above, and every step ends with a read of a MASK
  // word, so that read data held from an earlier access never equals the right answer.

  localparam int FOLLOW_READ_WEIGHTS = 0;
  localparam int FOLLOW_READ_PENALTY = 1;
  localparam int FOLLOW_WRITE_PENALTY = 2;
  localparam int FOLLOW_WRITE_WEIGHTS = 3;

  logic [7:0] penalty_now;
  logic [7:0] weights_now;
  int fabric_steps = 0;
  int writes_kept = 0;

  function automatic string follower_name(int follower);
    case (follower)
      FOLLOW_READ_WEIGHTS: return "read of WEIGHTS";
      FOLLOW_READ_PENALTY: return "read of PENALTY";
      FOLLOW_WRITE_PENALTY: return "write of PENALTY";
      default: return "write of WEIGHTS";
    endcase
  endfunction

  // The write's request rises at request_at (the next free edge when negative), the reset falls
  // offset ns later and is released 1 ns after the edges-th fabric edge that it covers (0.5 ns
  // after its fall when edges is 0)
  task automatic fabric_reset_step(real request_at, real offset, int edges, int follower);
    ahb_transfer cut;
    ahb_transfer next;
    logic [7:0] old_penalty;
    logic [7:0] new_penalty;
    logic [7:0] next_value;
    logic [31:0] value;
    logic [31:0] first_value;
    real request_edge;
    real fall;
    real release_at;
    string where;

    wait_bus_idle();
    if (request_at >= 0.0) wait_until(request_at - 2.0 * FABRIC_PERIOD - 0.5, "write of the case");
    else fabric_idle(2);
    @(posedge clk_fabric);
    request_edge = $realtime + 2.0 * FABRIC_PERIOD;
    fall = request_edge + offset;
    if (edges == 0) release_at = fall + 0.5;
    else release_at = request_edge + FABRIC_PERIOD * ($floor(offset / FABRIC_PERIOD) + edges) + DRIVE_DELAY;
    where = $sformatf("reset %0.3f to %0.3f ns after the request edge", offset, release_at - request_edge);

    old_penalty = penalty_now;
    new_penalty = 8'((old_penalty + 8'h25 + 8'(below(8))) & 8'h7F);
    if (new_penalty == old_penalty) new_penalty ^= 8'h01;
    cut = queue_write(ADDR_PENALTY, {24'(random_word()), new_penalty});

    pulse_release = release_at;
    wait_until(fall, "fabric reset fall");
    rst_fabric_n = 0;
    fabric_steps++;
    case (follower)
      FOLLOW_READ_WEIGHTS: next = queue_read(ADDR_WEIGHTS);
      FOLLOW_READ_PENALTY: next = queue_read(ADDR_PENALTY);
      FOLLOW_WRITE_PENALTY: begin
        next_value = 8'((new_penalty + 8'h31) & 8'h7F);
        if (next_value == old_penalty) next_value ^= 8'h02;
        next = queue_write(ADDR_PENALTY, {24'(random_word()), next_value});
      end
      default: begin
        next_value = 8'(weights_now + 8'h0B) | 8'h80;
        next = queue_write(ADDR_WEIGHTS, {24'(random_word()), next_value});
      end
    endcase
    wait_until(release_at, "fabric reset release");
    rst_fabric_n = 1;
    wait_done(next);

    if (request_at >= 0.0) begin
      if (!near(cut.accept_time, request_edge - FABRIC_PERIOD) || !near(next.accept_time, request_edge + 2.0 * FABRIC_PERIOD))
        fail($sformatf("case timing not met: write taken at %0.3f ns and %s at %0.3f ns, request edge %0.3f ns",
                       cut.accept_time, follower_name(follower), next.accept_time, request_edge));
    end
    if (cut.response != RESP_RESET)
      fail($sformatf("write of PENALTY ended with response %0d before the fabric reset (%s)", cut.response, where));

    // The transfer after the reset
    if (next.response != RESP_OKAY) begin
      fail($sformatf("%s after a fabric reset (%s) ended with response %0d", follower_name(follower), where, next.response));
    end else begin
      case (follower)
        FOLLOW_READ_WEIGHTS:
          if (next.read_data != 32'(weights_now))
            fail($sformatf("read of WEIGHTS after a fabric reset (%s) returned %08h, expected %08h (PENALTY was %02h, written %02h)",
                           where, next.read_data, weights_now, old_penalty, new_penalty));
        FOLLOW_READ_PENALTY:
          if (next.read_data != 32'(old_penalty) && next.read_data != 32'(new_penalty))
            fail($sformatf("read of PENALTY after a fabric reset (%s) returned %08h, neither the old %02h nor the cut write's %02h",
                           where, next.read_data, old_penalty, new_penalty));
        default: ;
      endcase
    end
    first_value = next.read_data;

    // Later reads: the cut write took effect once at most, and before the next transfer's access
    fabric_idle(3);
    read_word(ADDR_PENALTY, value);
    case (follower)
      FOLLOW_WRITE_PENALTY:
        if (value != 32'(next_value))
          fail($sformatf("PENALTY reads %08h after a fabric reset (%s) and a new write of %02h (cut write %02h)",
                         value, where, next_value, new_penalty));
      FOLLOW_READ_PENALTY:
        if (next.response == RESP_OKAY && value != first_value)
          fail($sformatf("PENALTY reads %08h after a fabric reset (%s), but the first read after the reset returned %08h",
                         value, where, first_value));
      default:
        if (value != 32'(old_penalty) && value != 32'(new_penalty))
          fail($sformatf("PENALTY reads %08h after a fabric reset (%s), neither the old %02h nor the cut write's %02h",
                         value, where, old_penalty, new_penalty));
    endcase
    if (value == 32'(new_penalty)) writes_kept++;
    if (request_at >= 0.0)
      $display("short_fabric_reset: case %s returned %08h, PENALTY %02h before and %02h after the cut write of %02h",
               follower_name(follower), first_value, old_penalty, value[7:0], new_penalty);
    penalty_now = value[7:0];
    if (follower == FOLLOW_WRITE_WEIGHTS) begin
      read_word(ADDR_WEIGHTS, value);
      if (value != 32'(next_value))
        fail($sformatf("WEIGHTS reads %08h after a fabric reset (%s) and a new write of %02h", value, where, next_value));
      weights_now = value[7:0];
    end
    read_word(ADDR_MASK + 16'(4 * below(16)), value);
  endtask

  task automatic test_short_fabric_reset();
    int entries [$];
    int sweep_edges [4] = '{1, 0, 2, 4};
    real origin;
    logic [31:0] value;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int i = 0; i < 16; i++) write_word(ADDR_MASK + 16'(4 * i), 32'h5A00_0100 | 32'(random_word() & 32'h00FF_F000));
    penalty_now = 8'h2C;
    weights_now = 8'h9A;
    write_word(ADDR_PENALTY, penalty_now);
    write_word(ADDR_WEIGHTS, weights_now);
    read_word(ADDR_MASK + 16'h0C, value);
    fabric_pulses = 1;

    // The case: fabric edges at 0, 20 and 40 ns, the core samples the request at 14.5 ns, reset
    // from 15 to 21 ns and a read at 40 ns, of another register and then of PENALTY itself.
    // In the last two rounds a crossing starts at the 14.5 ns edge, so the core performs the
    // write one edge later, at 39.45 ns, just before the fabric edge at 40 ns.
    calo_percent = 0;
    correlate = 0;
    for (int round = 0; round < 4; round++) begin
      origin = clock_origin(14.5, 0.0, 2000.0);
      if (origin < 0.0) begin
        fail("the clock phases never put a core edge 14.5 ns after a fabric edge");
        break;
      end
      if (round >= 2) begin
        wait_until(origin + 14.5 - 81.0 * core_period + 0.5, "crossings of the case");
        traffic_on = 1;
      end
      fork
        begin
          automatic real sample = origin + 14.5;
          automatic bit crossings = (round >= 2);
          wait_until(sample - 0.1, "crossing start of the case");
          if (crossings && bx_start !== 1'b1) fail($sformatf("no crossing starts at the core edge at %0.3f ns", sample));
          wait_until(sample + 0.1, "core edge of the case");
          if (!near(last_core_rise, sample)) fail($sformatf("no core edge at %0.3f ns, the last one was at %0.3f ns", sample, last_core_rise));
        end
      join_none
      fabric_reset_step(origin, 15.0, 1, (round % 2) ? FOLLOW_READ_PENALTY : FOLLOW_READ_WEIGHTS);
      traffic_on = 0;
    end

    // Sweep over two fabric cycles after the request, with releases 1 ns after the first, second
    // or fourth edge that the reset covers, and pulses that cover no edge. Crossings run without
    // calorimeter clusters meanwhile, so a register write also waits for its crossing edge.
    traffic_on = 1;
    foreach (sweep_edges[e]) begin
      for (int step = 0; step < 80; step++) begin
        real offset;
        offset = 0.25 + 0.5 * step;
        if (sweep_edges[e] == 0 && offset - FABRIC_PERIOD * $floor(offset / FABRIC_PERIOD) > 8.5) continue;
        fabric_reset_step(-1.0, offset, sweep_edges[e], (step % 2) ? FOLLOW_READ_PENALTY : FOLLOW_READ_WEIGHTS);
        fabric_reset_step(-1.0, offset, sweep_edges[e], (step % 2) ? FOLLOW_WRITE_WEIGHTS : FOLLOW_WRITE_PENALTY);
      end
    end
    fabric_pulses = 0;
    stop_traffic();
    $display("short_fabric_reset: %0d reset steps, %0d cut writes taken", fabric_steps, writes_kept);

    // A cut write that a later write covers stays open in the model for good, and every open
    // write multiplies the timings that a candidate check tries. A core reset closes them all
    // before the candidates are checked.
    core_reset_pulse(2.0, 30.0);
    wait_core_ready();
    fabric_idle(12);
    configure(2'b11, 4, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 1;
    traffic_on = 1;
    run_crossings(30);
    stop_traffic();
  endtask

  // Missing strip maps 256 crossings after crossings with clusters in the same delay-line entry.
  // Entry 40 of both lanes has full windows and expects the old clusters, so a list left over
  // from 256 crossings before would give a found candidate with score 0.

  localparam int MAP_ENTRY = 40;
  localparam logic [3:0] TAG_HIGH = 4'hF;

  logic [31:0] tagged_word [2][16];
  int tagged_count [2][16];

  // Candidates of the directed clusters, found by their energy F0h to FFh
  always @(negedge clk_core) begin
    if (core_judged && !core_in_reset) begin
      if (cand0_valid && cand0_word[30:27] == TAG_HIGH) begin
        tagged_word[0][cand0_word[26:23]] = cand0_word;
        tagged_count[0][cand0_word[26:23]]++;
      end
      if (cand1_valid && cand1_word[30:27] == TAG_HIGH) begin
        tagged_word[1][cand1_word[26:23]] = cand1_word;
        tagged_count[1][cand1_word[26:23]]++;
      end
    end
  end

  function automatic void tag_clusters(crossing_plan p, int tag);
    for (int i = 0; i < 4; i++) begin
      p.calo_valid[i] = 1;
      p.calo_position[i] = 9'(MAP_ENTRY);
      p.calo_energy[i] = {TAG_HIGH, 4'(tag + i % 2)};
    end
  endfunction

  // Crossing n + part carries clusters in both planes. Crossing n + 256 + part misses both
  // maps (part 0), the Y map (part 1) or the X map (part 2).
  task automatic missing_map_pass(int latency);
    crossing_plan plans [$];
    crossing_plan p;
    logic [255:0] old_x;
    logic [255:0] old_y;
    int base;
    int first;
    int last;
    string missing;

    traffic_on = 0;
    repeat (8) @(posedge clk_core);
    write_word(ADDR_LATENCY, latency);
    pairing_latency = latency;
    base = model.crossing_count;
    first = base + 8;
    last = first + 256 + 2 + latency + 3;

    old_x = with_run(with_run('0, 0, 40, 1), 1, 10, 2);
    old_y = with_run(with_run('0, 0, 70, 1), 1, 100, 1);
    for (int c = base + 1; c <= last; c++) begin
      p = random_plan();
      for (int i = 0; i < 4; i++) if (p.calo_energy[i][7:4] == TAG_HIGH) p.calo_energy[i] ^= 8'h80;
      if (c >= first && c <= first + 2) begin
        p.x_hits = old_x;
        p.y_hits = old_y;
      end
      if (c >= first + latency && c <= first + 2 + latency) tag_clusters(p, 2 * (c - first - latency));
      if (c == first + 256) begin
        p.x_valid = 0;
        p.y_valid = 0;
      end
      if (c == first + 257) begin
        p.x_hits = with_run('0, 0, 45, 1);
        p.y_valid = 0;
      end
      if (c == first + 258) begin
        p.x_valid = 0;
        p.y_hits = with_run('0, 0, 72, 1);
      end
      if (c >= first + 256 + latency && c <= first + 258 + latency) tag_clusters(p, 8 + 2 * (c - first - 256 - latency));
      plans.push_back(p);
    end

    foreach (tagged_count[lane, tag]) tagged_count[lane][tag] = 0;
    foreach (plans[i]) directed.push_back(plans[i]);
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);
    traffic_on = 0;
    repeat (24) @(posedge clk_core);

    if (model.crossings[first].x_hits != old_x || model.crossings[first + 256].start_edge <= model.crossings[first].start_edge)
      fail($sformatf("bench lost count of the crossings: crossing %0d is not the one with the old clusters", first));
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 3; part++) begin
        for (int cycle = 0; cycle < 2; cycle++) begin
          int tag;
          // Old clusters paired as the stimulus intends
          tag = 2 * part + cycle;
          if (tagged_count[lane][tag] != 1)
            fail($sformatf("lane %0d gave %0d candidates for the cluster of crossing %0d, expected 1", lane, tagged_count[lane][tag],
                           first + part + latency));
          else if (!tagged_word[lane][tag][31])
            fail($sformatf("lane %0d found no pair for crossing %0d, whose clusters the stimulus relies on: %s", lane,
                           first + part, describe_word(tagged_word[lane][tag])));
          // The same entry 256 crossings later, with maps missing
          tag = 8 + 2 * part + cycle;
          missing = (part == 0) ? "both maps" : (part == 1) ? "the Y map" : "the X map";
          if (tagged_count[lane][tag] != 1)
            fail($sformatf("lane %0d gave %0d candidates for the cluster of crossing %0d, expected 1", lane, tagged_count[lane][tag],
                           first + 256 + part + latency));
          else if (tagged_word[lane][tag][31:23] != {1'b0, TAG_HIGH, 4'(tag)} || tagged_word[lane][tag][22:0] != {9'd0, 9'd0, 5'd31})
            fail($sformatf("lane %0d paired crossing %0d, which had %s missing, with clusters (L %0d): %s", lane,
                           first + 256 + part, missing, latency, describe_word(tagged_word[lane][tag])));
        end
      end
    end
  endtask

  task automatic test_missing_map();
    int entries [$];
    for (int i = 0; i < 16; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int lane = 0; lane < 2; lane++) write_entry(lane, MAP_ENTRY, 32'hFF00_FF00, {5'd0, 11'd560, 5'd0, 11'd320});
    configure(2'b11, 5, 8'h11, 8'd4);
    calo_percent = 100;
    correlate = 0;
    missing_map_pass(5);
    missing_map_pass(3);
    missing_map_pass(131);
  endtask

  // Core resets of several kinds under traffic. Afterwards the lanes stay silent for clusters
  // at any table entry until CONTROL is written, even while other registers are written, and
  // the tables are reloaded with new contents before the lanes are enabled.
  task automatic test_core_reset_tables();
    int entries [$];
    int everywhere [$];
    int counted [2];
    int tries;
    logic [1:0] control;
    logic [31:0] value;
    ahb_transfer t;
    ahb_transfer u;
    for (int i = 0; i < 24; i++) entries.push_back(i);
    for (int i = 0; i < 512; i++) everywhere.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 4, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 1;
    traffic_on = 1;
    run_crossings(20);

    for (int round = 0; round < 4; round++) begin
      case (round)
        // Long reset under traffic
        0: core_reset_pulse(3.3, 350.0);
        // Pulse shorter than a core cycle
        1: core_reset_pulse(1.1, 2.7);
        // Pulse while a CONTROL write waits on the core; the write is undone whatever its response
        2: begin
          t = queue_write(ADDR_CONTROL, 32'h3);
          while (!t.accepted) @(negedge clk_fabric);
          fabric_idle(2);
          core_reset_pulse(0.7, 6.1);
          wait_done(t);
        end
        // Reset with traffic paused and the bus idle
        default: begin
          stop_traffic();
          core_reset_pulse(8.2, 40.0);
          traffic_on = 1;
        end
      endcase
      wait_core_ready();

      tries = 0;
      do begin
        u = queue_read(ADDR_CONTROL);
        wait_done(u);
        tries++;
      end while (u.response == RESP_ERROR && tries < 20);
      if (u.response != RESP_OKAY) fail("no OKAY read of CONTROL after a core reset");
      else if (u.read_data[1:0] != 2'b00) fail($sformatf("CONTROL reads %08h after a core reset, expected the lanes disabled", u.read_data));

      // Clusters at every entry, old lists and new settings, with the lanes still disabled
      correlate = 0;
      lane_positions[0] = everywhere;
      lane_positions[1] = everywhere;
      counted = candidate_count;
      run_crossings(20);
      write_word(ADDR_LATENCY, 3 + below(5));
      write_word(ADDR_WEIGHTS, 8'(random_word()));
      write_word(ADDR_PENALTY, 8'(random_word()));
      write_word(ADDR_MASK + 16'(4 * below(16)), 32'(1) << below(32));
      write_word(ADDR_STATUS, 32'h3);
      run_crossings(20);
      for (int lane = 0; lane < 2; lane++) begin
        if (candidate_count[lane] != counted[lane])
          fail($sformatf("lane %0d gave %0d candidates after core reset %0d, before CONTROL was written", lane,
                         candidate_count[lane] - counted[lane], round));
      end

      // New table contents, then the lanes
      load_tables(entries, 30);
      read_word(ADDR_LATENCY, value);
      pairing_latency = int'(value[7:0]);
      run_crossings(pairing_latency + 3);
      correlate = 1;
      control = (round == 1) ? 2'b01 : (round == 2) ? 2'b10 : 2'b11;
      counted = candidate_count;
      write_word(ADDR_CONTROL, {30'(random_word()), control});
      run_crossings(30);
      for (int lane = 0; lane < 2; lane++) begin
        if (control[lane] && candidate_count[lane] == counted[lane])
          fail($sformatf("lane %0d gave no candidate after its tables were reloaded and it was enabled", lane));
        if (!control[lane] && candidate_count[lane] != counted[lane])
          fail($sformatf("lane %0d gave candidates while CONTROL left it disabled", lane));
      end
      if (round == 1) write_word(ADDR_CONTROL, 32'h3);
    end
    stop_traffic();
  endtask

  // Short core reset against a register write. The rule for the register afterwards depends on
  // how the transfer ended and on whether the reset fell before the address phase, since a core
  // reset undoes a register write that the core finished before it.

  int core_steps = 0;
  int core_steps_okay = 0;

  function automatic logic [31:0] reset_value_of(logic [15:0] address);
    return setting_value(reset_settings(), address);
  endfunction

  function automatic logic [31:0] written_value_of(logic [15:0] address, logic [31:0] data);
    return setting_value(apply_write(reset_settings(), address, data), address);
  endfunction

  // The write's address phase is sampled at address_at (the next free edge when negative), and
  // rst_core_n falls offset ns from there for width ns
  task automatic core_reset_step(real address_at, real offset, real width, logic [15:0] target, logic [31:0] data);
    ahb_transfer t;
    ahb_transfer u;
    logic [31:0] expected;
    logic [31:0] value;
    real address_edge;
    real fall;
    int lead;
    int tries;
    string where;

    wait_bus_idle();
    lead = (offset < -FABRIC_PERIOD) ? int'($ceil((-offset - FABRIC_PERIOD) / FABRIC_PERIOD)) : 0;
    if (address_at >= 0.0) wait_until(address_at - (2 + lead) * FABRIC_PERIOD - 0.5, "write of the case");
    else fabric_idle(2);
    @(posedge clk_fabric);
    address_edge = $realtime + (2 + lead) * FABRIC_PERIOD;
    fall = address_edge + offset;
    where = $sformatf("rst_core_n low from %0.3f to %0.3f ns after the address phase", offset, offset + width);
    fork
      begin
        automatic real low_at = fall;
        automatic real high_at = fall + width;
        wait_until(low_at, "core reset fall");
        rst_core_n = 0;
        wait_until(high_at, "core reset release");
        rst_core_n = 1;
      end
    join_none
    repeat (1 + lead) @(posedge clk_fabric);
    t = queue_write(target, data);
    wait_done(t);
    while (!rst_core_n || $realtime < fall + width) @(negedge clk_fabric);
    wait_core_ready();
    core_steps++;

    if (address_at >= 0.0 && !near(t.accept_time, address_edge))
      fail($sformatf("case timing not met: address phase sampled at %0.3f ns, expected %0.3f ns", t.accept_time, address_edge));
    if (t.response == RESP_OKAY) core_steps_okay++;
    if (address_at >= 0.0) $display("short_core_reset: the case's write ended with %s", t.response == RESP_OKAY ? "OKAY" : "ERROR");
    if (t.response == RESP_OKAY && fall < address_edge) expected = written_value_of(target, data);
    else expected = reset_value_of(target);

    // Read back once the fabric has seen the core leave reset, and again a little later
    for (int pass = 0; pass < 2; pass++) begin
      tries = 0;
      do begin
        u = queue_read(target);
        wait_done(u);
        tries++;
      end while (u.response == RESP_ERROR && tries < 20);
      value = u.read_data;
      if (u.response != RESP_OKAY)
        fail($sformatf("no OKAY read of %04h after a core reset (%s)", target, where));
      else if (value != expected)
        fail($sformatf("write of %08h to %04h ended with %s and %s, but the register reads %08h, expected %08h",
                       data, target, t.response == RESP_OKAY ? "OKAY" : "ERROR", where, value, expected));
      fabric_idle(6);
    end
  endtask

  task automatic test_short_core_reset();
    int entries [$];
    real widths [5] = '{1.0, 2.0, 4.5, 12.5, 30.0};
    logic [15:0] targets [5] = '{ADDR_CONTROL, ADDR_WEIGHTS, ADDR_PENALTY, ADDR_LATENCY, ADDR_MASK + 16'h14};
    logic [31:0] data [5] = '{32'h0000_0003, 32'h0000_00C5, 32'h0000_006E, 32'h0000_00B7, 32'h8421_F00D};
    real origin;
    int pick;

    // The case: rst_core_n low from 0 to 2 ns, core edges at 4 ns and every 12.475 ns, fabric
    // edges at 19 ns and every 20 ns, the write's address phase at 19 ns
    write_word(ADDR_CONTROL, 32'h2);
    origin = clock_origin(4.0, 19.0, 200.0);
    if (origin < 0.0) begin
      fail("the clock phases never put a fabric edge 15 ns after a core edge");
    end else begin
      fork
        begin
          automatic real edge_at = origin + 4.0;
          wait_until(edge_at + 0.1, "core edge of the case");
          if (!near(last_core_rise, edge_at)) fail($sformatf("no core edge at %0.3f ns, the last one was at %0.3f ns", edge_at, last_core_rise));
        end
      join_none
      core_reset_step(origin + 19.0, -19.0, 2.0, ADDR_CONTROL, 32'hFFFF_FFF1);
    end

    // Sweep the reset over two fabric cycles around the address phase in 0.5 ns steps, then in
    // coarser steps back to where the fabric has seen the core running again before the
    // address phase, and on over the access itself. The odd picosecond keeps every edge of the
    // pulse off the clock edges.
    pick = 0;
    foreach (widths[w]) begin
      for (int step = 0; step < 80; step++) begin
        core_reset_step(-1.0, -30.0 + 0.5 * step + 0.013, widths[w], targets[pick], data[pick] ^ 32'(step & 1));
        pick = (pick + 1) % 5;
      end
      for (int step = 0; step < 26; step++) begin
        core_reset_step(-1.0, -157.5 + 5.0 * step + 0.013, widths[w], targets[pick], data[pick]);
        pick = (pick + 1) % 5;
      end
      for (int step = 0; step < 24; step++) begin
        core_reset_step(-1.0, 10.0 + 3.5 * step + 0.013, widths[w], targets[pick], data[pick]);
        pick = (pick + 1) % 5;
      end
    end

    // Traffic afterwards, with candidates checked against the model
    for (int i = 0; i < 16; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 5, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 1;
    traffic_on = 1;
    run_crossings(30);
    stop_traffic();
    $display("short_core_reset: %0d reset steps, %0d writes ended with OKAY", core_steps, core_steps_okay);
  endtask

  // Crossings of one cycle. The directed clusters carry tagged energies (see tag_clusters) and
  // every other cluster keeps its energy below F0h.

  function automatic crossing_plan untagged_plan();
    crossing_plan p;
    p = random_plan();
    for (int i = 0; i < 4; i++) if (p.calo_energy[i][7:4] == TAG_HIGH) p.calo_energy[i] ^= 8'h80;
    return p;
  endfunction

  function automatic void drop_first_cycle_clusters(crossing_plan p);
    p.calo_valid[0] = 0;
    p.calo_valid[2] = 0;
  endfunction

  // Both clusters of the tagged crossing, on both lanes, must give the candidate of the list of
  // crossing paired
  task automatic check_tagged(int tag, int crossing, int paired, bit found, logic [22:0] fields, string about);
    logic [31:0] expected;
    for (int lane = 0; lane < 2; lane++) begin
      for (int cycle = 0; cycle < 2; cycle++) begin
        expected = {found, TAG_HIGH, 4'(tag + cycle), fields};
        if (tagged_count[lane][tag + cycle] != 1)
          fail($sformatf("lane %0d gave %0d candidates for the cluster of crossing %0d, expected 1", lane,
                         tagged_count[lane][tag + cycle], crossing));
        else if (tagged_word[lane][tag + cycle] != expected)
          fail($sformatf("lane %0d paired crossing %0d with the list of crossing %0d (%s): expected %s, got %s", lane, crossing,
                         paired, about, describe_word(expected), describe_word(tagged_word[lane][tag + cycle])));
      end
    end
  endtask

  function automatic bit starts_at(int crossing, int edge_at);
    return model.crossings.exists(crossing) && model.crossings[crossing].start_edge == edge_at;
  endfunction

  // Crossing j has no second cycle, since j + 1 starts in the next cycle with its own X map.
  // Crossing j + 3 pairs with j's list at L = 3, whose Y rows must be empty even though
  // j + 1's X clusters (131 and 209) sit next to j's own (130 and 208) in the window.
  task automatic test_short_crossing();
    int entries [$];
    crossing_plan p;
    logic [255:0] x_short;
    logic [255:0] x_next;
    logic [31:0] value;
    int j;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int lane = 0; lane < 2; lane++) write_entry(lane, MAP_ENTRY, 32'hFF80_FF80, 32'h0);
    configure(2'b11, 3, 8'h11, 8'd0);
    calo_percent = 100;
    correlate = 1;
    foreach (tagged_count[lane, tag]) tagged_count[lane][tag] = 0;

    x_short = with_run(with_run(with_run({128'd0, noise_row()}, 1, 2, 1), 1, 80, 1), 1, 40, 2);
    x_next = with_run(with_run({128'd0, noise_row()}, 1, 3, 1), 1, 81, 1);
    j = model.crossing_count + 300;
    for (int i = 0; i < 307; i++) begin
      p = untagged_plan();
      if (i == 299) begin
        p.x_hits = x_short;
        p.single_cycle = 1;
      end
      if (i == 300) begin
        p.x_hits = x_next;
        drop_first_cycle_clusters(p);
      end
      if (i == 302) tag_clusters(p, 0);
      directed.push_back(p);
    end
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);
    stop_traffic();

    if (!model.crossings.exists(j) || model.crossings[j].x_hits != x_short || !starts_at(j + 1, model.crossings[j].start_edge + 1)
        || !starts_at(j + 3, model.crossings[j].start_edge + 5))
      fail($sformatf("bench lost count of the crossings: crossing %0d is not the one of one cycle", j));
    check_tagged(0, j + 3, j, 0, {9'd0, 9'd0, 5'd31}, "no second cycle, so no Y clusters");
    read_word(ADDR_STATUS, value);
    if (!value[0]) fail($sformatf("STATUS reads %08h after a crossing of one cycle, FRAMING clear", value));
  endtask

  // Three crossing starts in a row at L = 3. The list of crossing j is read for crossing j + 3
  // in the second cycle of j + 2, four edges after j's start, which is where a Y write of j
  // in its own second cycle would fall. Every cycle carries calorimeter clusters except the
  // first cycle of j + 2, which comes right after a crossing of one cycle and is left out so that
  // the run judges the read of entry j alone.
  task automatic test_triple_start();
    int entries [$];
    crossing_plan p;
    logic [255:0] x_first;
    int j;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int lane = 0; lane < 2; lane++) write_entry(lane, MAP_ENTRY, 32'hFF00_FF00, {5'd0, 11'd600, 5'd0, 11'd200});
    configure(2'b11, 3, 8'h11, 8'd2);
    calo_percent = 100;
    correlate = 1;
    foreach (tagged_count[lane, tag]) tagged_count[lane][tag] = 0;

    // Crossing j - 256 wrote the same entry, so the word that the Y rows held before is known
    x_first = with_run(with_run('0, 0, 25, 1), 1, 40, 2);
    j = model.crossing_count + 261;
    for (int i = 0; i < 270; i++) begin
      p = untagged_plan();
      if (i == 260) begin
        p.x_hits = x_first;
        p.single_cycle = 1;
      end
      if (i == 261) p.single_cycle = 1;
      if (i == 262) drop_first_cycle_clusters(p);
      if (i == 263) tag_clusters(p, 0);
      directed.push_back(p);
    end
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);
    stop_traffic();

    if (!model.crossings.exists(j) || model.crossings[j].x_hits != x_first || !starts_at(j + 2, model.crossings[j].start_edge + 2)
        || !starts_at(j + 3, model.crossings[j].start_edge + 4) || !model.crossings.exists(j - 256))
      fail($sformatf("bench lost count of the crossings: crossing %0d is not the first of three starts", j));
    check_tagged(0, j + 3, j, 0, {9'd0, 9'd0, 5'd31}, "X clusters and no second cycle");
  endtask

  // A bx_start stuck high (a link fault) must not hold register writes or the bus. Each
  // transfer runs alone on the bus, so its time is the slave's own.

  localparam int REGISTER_BOUND = 8;
  localparam int TABLE_BOUND = 10;
  localparam int HANG_LIMIT = 150;

  int regular_from = -1;
  int longest [2][2];

  task automatic stuck_begin();
    if (bx_stuck) return;
    bx_stuck = 1;
    run_crossings(3);
  endtask

  // Back to regular framing. The last crossings of one cycle and the crossings that pair with
  // their lists carry no calorimeter clusters.
  task automatic stuck_end();
    int percent;
    if (!bx_stuck) return;
    percent = calo_percent;
    calo_percent = 0;
    repeat (4) @(posedge clk_core);
    bx_stuck = 0;
    regular_from = fabric_edges;
    run_crossings(pairing_latency + 2);
    calo_percent = percent;
  endtask

  // Cycles are counted from the address phase to the last data-phase cycle, both included. A
  // transfer still waiting after HANG_LIMIT cycles fails, and regular framing is restored to
  // free the bus.
  task automatic timed_transfer(ahb_transfer t, int bound, string what);
    int waited;
    int cycles;
    waited = 0;
    while (!t.accepted && waited < HANG_LIMIT) begin
      @(negedge clk_fabric);
      waited++;
    end
    if (!t.accepted) finish_run($sformatf("%s was not taken on the bus", what));
    while (!t.done && fabric_edges - t.accept_fabric < HANG_LIMIT) @(negedge clk_fabric);
    if (!t.done) begin
      stuck_end();
      while (!t.done && fabric_edges - regular_from < HANG_LIMIT) @(negedge clk_fabric);
      if (!t.done) finish_run($sformatf("%s under a stuck bx_start never completed, even after bx_start fell", what));
      fail($sformatf("%s under a stuck bx_start still waited %0d clk_fabric cycles after its address phase (bound %0d), and completed %0d cycles after bx_start fell",
                     what, HANG_LIMIT, bound, t.done_fabric - regular_from));
    end else if (t.response != RESP_OKAY) begin
      fail($sformatf("%s%s ended with response %0d", what, bx_stuck ? " under a stuck bx_start" : "", t.response));
    end else begin
      cycles = t.done_fabric - t.accept_fabric + 1;
      if (cycles > longest[bx_stuck][bound == TABLE_BOUND]) longest[bx_stuck][bound == TABLE_BOUND] = cycles;
      if (cycles > bound)
        fail($sformatf("%s%s took %0d clk_fabric cycles, bound %0d", what, bx_stuck ? " under a stuck bx_start" : "", cycles, bound));
    end
  endtask

  task automatic timed_write(logic [15:0] address, logic [31:0] data, int bound);
    ahb_transfer t;
    wait_bus_idle();
    fabric_idle(2);
    t = queue_write(address, data);
    timed_transfer(t, bound, $sformatf("write of %08h to %04h", data, address));
  endtask

  task automatic timed_read(logic [15:0] address, int bound, output logic [31:0] value);
    ahb_transfer t;
    wait_bus_idle();
    fabric_idle(2);
    t = queue_read(address);
    timed_transfer(t, bound, $sformatf("read of %04h", address));
    value = t.read_data;
  endtask

  task automatic test_stuck_start();
    int entries [$];
    logic [15:0] targets [7] = '{ADDR_CONTROL, ADDR_STATUS, ADDR_WEIGHTS, ADDR_PENALTY, ADDR_MASK + 16'h0C, ADDR_LATENCY, ADDR_CONTROL};
    logic [31:0] data [7] = '{32'h0, 32'h1, 32'h0000_005A, 32'h0000_0017, 32'h0001_0000, 32'h3, 32'h3};
    logic [15:0] reads [7] = '{ADDR_ID, ADDR_CONTROL, ADDR_LATENCY, ADDR_WEIGHTS, ADDR_PENALTY, ADDR_STATUS, ADDR_MASK + 16'h0C};
    logic [31:0] value;
    int latency;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 4, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 1;
    electron_percent = 90;
    traffic_on = 1;
    run_crossings(20);

    // Regular framing: each setting applies to both clusters of a crossing alike, which the
    // model checks, and completes within its bound
    for (int i = 0; i < 30; i++) begin
      case (i % 3)
        0: timed_write(ADDR_WEIGHTS, {24'(random_word()), 8'(random_word()) | 8'h11}, REGISTER_BOUND);
        1: timed_write(ADDR_PENALTY, below(16), REGISTER_BOUND);
        default: begin
          latency = 3 + below(5);
          timed_write(ADDR_LATENCY, latency, REGISTER_BOUND);
          pairing_latency = latency;
        end
      endcase
      run_crossings(2 + below(4));
    end
    timed_write(ADDR_LATENCY, 3, REGISTER_BOUND);
    pairing_latency = 3;
    road_image[1][301] = 32'hE040_A020;
    timed_write(ADDR_ROAD1 + 16'(4 * 301), road_image[1][301], TABLE_BOUND);
    timed_read(ADDR_ROAD1 + 16'(4 * 301), TABLE_BOUND, value);
    timed_write(ADDR_STATUS, 32'h3, REGISTER_BOUND);
    timed_read(ADDR_STATUS, REGISTER_BOUND, value);
    if (value != 0) fail($sformatf("STATUS reads %08h under regular framing", value));

    // bx_start stuck high, which sets FRAMING, then the writes that software would make
    correlate = 0;
    calo_percent = 60;
    run_crossings(6);
    stuck_begin();
    timed_read(ADDR_STATUS, REGISTER_BOUND, value);
    if (!value[0]) fail($sformatf("STATUS reads %08h under a stuck bx_start, FRAMING clear", value));
    foreach (targets[i]) begin
      stuck_begin();
      timed_write(targets[i], data[i], REGISTER_BOUND);
      if (targets[i] != ADDR_STATUS) begin
        timed_read(targets[i], REGISTER_BOUND, value);
        if (value != written_value_of(targets[i], data[i]))
          fail($sformatf("%04h reads %08h after a write of %08h under a stuck bx_start", targets[i], value, data[i]));
      end
    end

    // Reads and table accesses alike
    stuck_begin();
    foreach (reads[i]) timed_read(reads[i], REGISTER_BOUND, value);
    road_image[1][300] = 32'h7F30_6010;
    timed_write(ADDR_ROAD1 + 16'(4 * 300), road_image[1][300], TABLE_BOUND);
    timed_read(ADDR_ROAD1 + 16'(4 * 300), TABLE_BOUND, value);
    if (value != road_image[1][300]) fail($sformatf("ROAD1 entry 300 reads %08h under a stuck bx_start, written %08h", value, road_image[1][300]));
    timed_read(ADDR_POSITION0 + 16'(4 * 7), TABLE_BOUND, value);
    stuck_end();

    // Regular framing again, with a clean STATUS
    calo_percent = 100;
    run_crossings(20);
    timed_write(ADDR_STATUS, 32'h3, REGISTER_BOUND);
    timed_read(ADDR_STATUS, REGISTER_BOUND, value);
    if (value != 0) fail($sformatf("STATUS reads %08h after bx_start returned to regular framing", value));
    run_crossings(10);
    stop_traffic();
    $display("stuck_start: longest register and table accesses %0d and %0d cycles under regular framing, %0d and %0d under a stuck bx_start",
             longest[0][0], longest[0][1], longest[1][0], longest[1][1]);
  endtask

  // One tagged cluster on each lane gives one candidate, whose word is checked in full or, for
  // a free pair, on its energy alone
  task automatic check_tag(int tag, bit free, bit found, logic [22:0] fields, string about);
    logic [31:0] expected;
    expected = {found, TAG_HIGH, 4'(tag), fields};
    for (int lane = 0; lane < 2; lane++) begin
      if (tagged_count[lane][tag] != 1)
        fail($sformatf("lane %0d gave %0d candidates for the cluster %s, expected 1", lane, tagged_count[lane][tag], about));
      else if (free ? tagged_word[lane][tag][30:23] != expected[30:23] : tagged_word[lane][tag] != expected)
        fail($sformatf("lane %0d, cluster %s: expected %s%s, got %s", lane, about, free ? "the energy of " : "",
                       describe_word(expected), describe_word(tagged_word[lane][tag])));
    end
  endtask

  // Lists of one X and one Y cluster. At entry 40, with expected centres 403 and 1202, weights
  // of 1 and a penalty of 2, they score 5, 13 and 25.
  function automatic void set_pair_list(crossing_plan p, int which);
    case (which)
      0: begin p.x_hits = with_run('0, 0, 50, 1); p.y_hits = with_run('0, 1, 22, 1); end
      1: begin p.x_hits = with_run('0, 0, 51, 1); p.y_hits = with_run('0, 1, 21, 2); end
      default: begin p.x_hits = with_run('0, 0, 52, 2); p.y_hits = with_run('0, 1, 23, 1); end
    endcase
  endfunction

  function automatic logic [22:0] pair_list_fields(int which);
    case (which)
      0: return {9'd100, 9'd300, 5'd5};
      1: return {9'd102, 9'd299, 5'd13};
      default: return {9'd105, 9'd302, 5'd25};
    endcase
  endfunction

  // Clusters in the only cycle of a crossing of one cycle and in the first cycle of the crossing
  // after it, at L = 3. The own cluster of crossing j pairs with the list of j - 3 exactly, the
  // first cycle of j + 1 has a free pair, and its second cycle pairs with the list of j - 2. The
  // second pass has two crossings of one cycle, so both clusters after the first start have free
  // pairs. Random framing with crossings of one cycle follows.
  task automatic test_free_pair();
    int entries [$];
    crossing_plan plans [$];
    crossing_plan p;
    logic [255:0] first_x;
    int base;
    int j;
    int k;
    int first_free;
    for (int i = 0; i < 32; i++) entries.push_back(i);
    load_tables(entries, 30);
    for (int lane = 0; lane < 2; lane++) write_entry(lane, MAP_ENTRY, 32'hFF00_FF00, {5'd0, 11'd1202, 5'd0, 11'd403});
    configure(2'b11, 3, 8'h11, 8'd2);
    calo_percent = 100;
    correlate = 1;
    avoid_tags = 1;
    foreach (tagged_count[lane, tag]) tagged_count[lane][tag] = 0;
    first_free = model.free_pairs_checked;

    base = model.crossing_count;
    j = base + 13;
    k = base + 24;
    for (int i = 0; i < 32; i++) begin
      p = untagged_plan();
      case (i)
        9, 20: set_pair_list(p, 0);
        10, 21: set_pair_list(p, 1);
        11, 22: set_pair_list(p, 2);
        12: begin p.single_cycle = 1; tag_clusters(p, 0); end
        13: tag_clusters(p, 1);
        23: begin p.single_cycle = 1; tag_clusters(p, 4); end
        24: begin p.single_cycle = 1; tag_clusters(p, 5); end
        25: tag_clusters(p, 6);
        default: ;
      endcase
      if (i == 9) first_x = p.x_hits;
      plans.push_back(p);
    end
    foreach (plans[i]) directed.push_back(plans[i]);
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);

    single_percent = 35;
    run_crossings(150);
    single_percent = 0;
    run_crossings(8);
    stop_traffic();

    if (!model.crossings.exists(k + 2) || model.crossings[j - 3].x_hits != first_x || model.crossings[k - 3].x_hits != first_x
        || !starts_at(j + 1, model.crossings[j].start_edge + 1) || !starts_at(j + 2, model.crossings[j].start_edge + 3)
        || !starts_at(k + 1, model.crossings[k].start_edge + 1) || !starts_at(k + 2, model.crossings[k].start_edge + 2))
      fail($sformatf("bench lost count of the crossings: crossing %0d is not the first one of one cycle", j));
    check_tag(0, 0, 1, pair_list_fields(0), "of a crossing of one cycle");
    check_tag(1, 1, 1, pair_list_fields(0), "in the first cycle after a crossing of one cycle");
    check_tag(2, 0, 1, pair_list_fields(1), "in the second cycle after a crossing of one cycle");
    check_tag(4, 0, 1, pair_list_fields(0), "of the first of two crossings of one cycle");
    check_tag(5, 1, 1, pair_list_fields(0), "of the second of two crossings of one cycle");
    check_tag(6, 1, 1, pair_list_fields(1), "in the first cycle after two crossings of one cycle");
    check_tag(7, 0, 1, pair_list_fields(2), "in the second cycle after two crossings of one cycle");
    if (model.free_pairs_checked - first_free < 40)
      fail($sformatf("only %0d candidates with a free pair were checked", model.free_pairs_checked - first_free));
  endtask

  // Register writes under crossings of one and two cycles in turn, so bx_start is high in two
  // cycles in a row every third cycle. A write that waits over the second of them goes ahead in
  // the second cycle of the longer crossing. The model pins a CONTROL write there when the two
  // cycles of that crossing see different enables, and a LATENCY write when that cycle and the
  // next crossing pair under different L. The windows have full width and the maps are busy, so
  // lists under different L seldom give the same candidate. Every other crossing has no Y plane,
  // so L alternates between 3 and an even value, and one of the two lists has Y clusters.
  task automatic test_double_start_write();
    int entries [$];
    crossing_plan p;
    ahb_transfer t;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] control;
    int latency;
    int first_write;
    int late_control;
    int late_latency;
    for (int i = 0; i < 8; i++) entries.push_back(i);
    load_tables(entries, 0);
    for (int i = 0; i < 8; i++) begin
      road_image[0][i] = 32'hFF00_FF00;
      road_image[1][i] = 32'hFF00_FF00;
      t = queue_write(ADDR_ROAD_BOTH + 16'(4 * i), road_image[0][i]);
    end
    wait_bus_idle();
    control = 2'b11;
    latency = 3;
    configure(control, latency, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 0;
    row_runs_percent = 90;
    busy_percent = 15;

    // PLANE set under regular framing, to be cleared under the faults
    p = random_plan();
    p.x_plane = 1;
    directed.push_back(p);
    traffic_on = 1;
    run_crossings(12);
    single_alternate = 1;
    run_crossings(6);
    first_write = model.writes.size();

    for (int i = 0; i < 60; i++) begin
      case (i % 5)
        0: begin
          control = (control != 2'b11) ? 2'b11 : chance(50) ? 2'b01 : 2'b10;
          data = {30'(random_word()), control};
        end
        1: begin
          latency = (latency == 3) ? (chance(50) ? 4 : 6) : 3;
          data = latency;
        end
        2: data = {24'(random_word()), 8'(random_word()) | 8'h11};
        3: data = below(16);
        default: data = chance(50) ? random_word() & random_word() : 32'h0;
      endcase
      case (i % 5)
        0: t = queue_write(ADDR_CONTROL, data);
        1: t = queue_write(ADDR_LATENCY, data);
        2: t = queue_write(ADDR_WEIGHTS, data);
        3: t = queue_write(ADDR_PENALTY, data);
        default: t = queue_write(ADDR_MASK + 16'(4 * below(16)), data);
      endcase
      wait_done(t);
      if (t.response != RESP_OKAY) fail($sformatf("write of %08h to %04h ended with response %0d", t.data, t.address, t.response));
      read_word(t.address, value);
      if (value != written_value_of(t.address, t.data))
        fail($sformatf("%04h reads %08h after a write of %08h under crossings of one cycle", t.address, value, t.data));

      // STATUS clears: PLANE stays clear, and FRAMING is set again by the next fault
      if (i % 20 == 4) begin
        write_word(ADDR_STATUS, (i == 4) ? 32'h2 : 32'h3);
        fabric_idle(2);
        read_word(ADDR_STATUS, value);
        if (value != 32'h1) fail($sformatf("STATUS reads %08h after a clear under crossings of one cycle, expected FRAMING alone", value));
      end
      fabric_idle(below(6));
    end
    single_alternate = 0;
    run_crossings(8);
    stop_traffic();

    late_control = model.late_writes(TARGET_CONTROL, first_write - 1);
    late_latency = model.late_writes(TARGET_LATENCY, first_write - 1);
    $display("double_start_write: %0d CONTROL and %0d LATENCY writes pinned to a second cycle after two bx_start cycles",
             late_control, late_latency);
    if (late_control < 3 || late_latency < 3)
      fail($sformatf("only %0d CONTROL and %0d LATENCY writes were seen to land in a second cycle after two bx_start cycles",
                     late_control, late_latency));
  endtask

  // Calorimeter clusters in cycles of no crossing: before the first bx_start after the core
  // reset, and in pauses in bx_start, one of them while CONTROL changes. Each gives one
  // candidate with its energy and a free pair while its lane is enabled. Strip maps before the
  // first bx_start are not stored, and only an X map sets PLANE.
  function automatic crossing_plan pause_plan(int tag);
    crossing_plan p;
    p = new;
    p.no_start = 1;
    p.x_valid = 0;
    for (int i = 0; i < 4; i++) begin
      p.calo_valid[i] = 1;
      p.calo_position[i] = 9'(lane_positions[i / 2][below(lane_positions[i / 2].size())]);
      p.calo_energy[i] = (tag >= 0) ? {TAG_HIGH, 4'(tag)} : 8'(below(240));
    end
    return p;
  endfunction

  task automatic test_no_crossing();
    int entries [$];
    crossing_plan p;
    logic [31:0] value;
    for (int i = 0; i < 16; i++) entries.push_back(i);
    load_tables(entries, 30);
    configure(2'b11, 4, 8'h21, 8'd3);
    calo_percent = 100;
    correlate = 1;
    avoid_tags = 1;
    foreach (tagged_count[lane, tag]) tagged_count[lane][tag] = 0;

    // Before the first bx_start: clusters with a Y map, then with an X map
    for (int i = 0; i < 4; i++) begin
      p = pause_plan(i);
      if (i == 1) begin
        p.x_valid = 1;
        p.x_plane = 1;
        p.x_hits = random_map();
      end
      directed.push_back(p);
    end
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);
    traffic_on = 0;
    repeat (12) @(posedge clk_core);
    read_word(ADDR_STATUS, value);
    if (value != 0) fail($sformatf("STATUS reads %08h after a Y map before the first bx_start", value));
    p = pause_plan(4);
    p.x_valid = 1;
    p.x_plane = 0;
    p.x_hits = random_map();
    directed.push_back(p);
    traffic_on = 1;
    while (directed.size() > 0) @(posedge clk_core);
    traffic_on = 0;
    repeat (12) @(posedge clk_core);
    read_word(ADDR_STATUS, value);
    if (value != 32'h2) fail($sformatf("STATUS reads %08h after an X map before the first bx_start, expected PLANE alone", value));
    for (int tag = 0; tag < 5; tag++) check_tag(tag, 1, 0, {9'd0, 9'd0, 5'd31}, $sformatf("%0d before the first bx_start", tag));

    // Regular crossings, then a pause of six cycles with clusters
    traffic_on = 1;
    run_crossings(20);
    for (int i = 0; i < 6; i++) directed.push_back(pause_plan(5 + i));
    while (directed.size() > 0) @(posedge clk_core);
    run_crossings(12);
    for (int tag = 5; tag < 11; tag++) check_tag(tag, 1, 0, {9'd0, 9'd0, 5'd31}, $sformatf("%0d in a pause in bx_start", tag));

    // A long pause in which lane 1 is disabled and enabled again
    for (int i = 0; i < 80; i++) directed.push_back(pause_plan(-1));
    repeat (10) @(posedge clk_core);
    write_word(ADDR_CONTROL, 32'h1);
    fabric_idle(4);
    write_word(ADDR_CONTROL, 32'h3);
    while (directed.size() > 0) @(posedge clk_core);
    run_crossings(20);
    stop_traffic();
  endtask

  // Stimulus settings that a scenario starts from
  function automatic void stimulus_defaults();
    bx_stuck = 0;
    calo_percent = 100;
    single_percent = 0;
    single_alternate = 0;
    avoid_tags = 0;
    electron_percent = 70;
    busy_percent = 8;
    row_runs_percent = 55;
    correlate = 1;
    pairing_latency = 3;
    fixed_maps = 0;
    directed.delete();
    planned.delete();
  endfunction

  // Scenarios that share a run each start from a core reset
  task automatic restart_scenario();
    stop_traffic();
    wait_bus_idle();
    core_reset_pulse(2.3, 44.3);
    wait_core_ready();
    fabric_idle(12);
    stimulus_defaults();
    check_reset_values(1);
  endtask

  // Watchdog and test selection

  initial begin
    #(3_000_000.0);
    finish_run("watchdog: the test did not finish in 3 ms of simulated time");
  end

  // A run can name several scenarios, separated by commas. The scenarios that pick their own
  // clock phases must run alone.
  initial begin
    string problems;
    string scenarios [$];
    int from;
    stimulus_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        scenarios.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    $display("pset_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    problems = self_test(CLUSTERS_KEPT);
    if (problems != "") fail({"model self-test failed:", problems});
    start_up();
    foreach (scenarios[i]) begin
      if (i > 0) restart_scenario();
      $display("pset_tb: scenario %s", scenarios[i]);
      case (scenarios[i])
        "workload": test_workload();
        "clusters": test_clusters();
        "config": test_config();
        "core_reset": test_core_reset();
        "fabric_reset": test_fabric_reset();
        "bypass": test_bypass();
        "latency": test_latency();
        "ahb": test_ahb();
        "short_fabric_reset": test_short_fabric_reset();
        "missing_map": test_missing_map();
        "core_reset_tables": test_core_reset_tables();
        "short_core_reset": test_short_core_reset();
        "short_crossing": test_short_crossing();
        "triple_start": test_triple_start();
        "stuck_start": test_stuck_start();
        "free_pair": test_free_pair();
        "double_start_write": test_double_start_write();
        "no_crossing": test_no_crossing();
        default: fail({"unknown test ", scenarios[i]});
      endcase
    end
    wait_bus_idle();
    repeat (30) @(posedge clk_core);
    if (model.candidates_checked == 0) fail("no candidate was checked");
    $display("pset_tb: %0d candidates checked, %0d on lane 0 and %0d on lane 1", model.candidates_checked,
             candidate_count[0], candidate_count[1]);
    finish_run("");
  end

endmodule

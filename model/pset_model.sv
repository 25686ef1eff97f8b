// Reference model of pset at its ports, fed by the testbench edge by edge
package pset_model_pkg;

  import pset_pkg::*;

  // An AHB write is performed at one core edge that the bench only knows within a
  // window. Windows are narrowed by the candidates that depend on them.
  localparam int UNBOUNDED = 32'h3fff_0000;
  localparam int NEVER = 32'h7fff_0000;
  localparam int STATUS_SLACK = 4;

  typedef enum int {WRITE_REGISTER, WRITE_TABLE, WRITE_STATUS} write_kind_t;
  typedef enum int {END_OKAY, END_ERROR, END_CORE_RESET, END_FABRIC_RESET} write_end_t;

  typedef enum int {
    TARGET_UNMAPPED, TARGET_ID, TARGET_CONTROL, TARGET_LATENCY, TARGET_WEIGHTS, TARGET_PENALTY,
    TARGET_STATUS, TARGET_MASK, TARGET_ROAD0, TARGET_POSITION0, TARGET_ROAD1, TARGET_POSITION1,
    TARGET_ROAD_BOTH, TARGET_POSITION_BOTH
  } target_t;

  typedef struct {
    logic [1:0]   control;
    logic [7:0]   latency;
    logic [3:0]   weight_x;
    logic [3:0]   weight_y;
    logic [7:0]   penalty;
    logic [511:0] mask;
  } settings_t;

  // Register map

  function automatic target_t decode(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == ADDR_ID) return TARGET_ID;
    if (word == ADDR_CONTROL) return TARGET_CONTROL;
    if (word == ADDR_LATENCY) return TARGET_LATENCY;
    if (word == ADDR_WEIGHTS) return TARGET_WEIGHTS;
    if (word == ADDR_PENALTY) return TARGET_PENALTY;
    if (word == ADDR_STATUS) return TARGET_STATUS;
    if (word >= 16'h0040 && word <= 16'h007C) return TARGET_MASK;
    case (word[15:11])
      5'b00100: return TARGET_ROAD0;
      5'b00101: return TARGET_POSITION0;
      5'b00110: return TARGET_ROAD1;
      5'b00111: return TARGET_POSITION1;
      5'b01000: return TARGET_ROAD_BOTH;
      5'b01001: return TARGET_POSITION_BOTH;
      default: return TARGET_UNMAPPED;
    endcase
  endfunction

  function automatic bit is_table(target_t target);
    return target inside {TARGET_ROAD0, TARGET_POSITION0, TARGET_ROAD1, TARGET_POSITION1,
                          TARGET_ROAD_BOTH, TARGET_POSITION_BOTH};
  endfunction

  function automatic bit is_setting(target_t target);
    return target inside {TARGET_CONTROL, TARGET_LATENCY, TARGET_WEIGHTS, TARGET_PENALTY, TARGET_MASK};
  endfunction

  // Faults that the slave decodes from the address phase alone
  function automatic bit address_fault(logic [15:0] address, bit write, logic [2:0] size);
    target_t target;
    target = decode(address);
    if (target == TARGET_UNMAPPED || address[1:0] != 2'b00 || size != 3'd2) return 1;
    if (write && target == TARGET_ID) return 1;
    if (!write && target inside {TARGET_ROAD_BOTH, TARGET_POSITION_BOTH}) return 1;
    return 0;
  endfunction

  function automatic bit value_fault(logic [15:0] address, bit write, logic [31:0] data);
    return write && decode(address) == TARGET_LATENCY && !(data >= 3 && data <= 255);
  endfunction

  // Table keys are table * 512 + entry, tables ordered road 0, position 0, road 1, position 1
  function automatic int table_key(int table_index, int entry);
    return table_index * 512 + entry;
  endfunction

  function automatic void table_keys(logic [15:0] address, ref int keys[$]);
    int entry;
    entry = int'(address[10:2]);
    keys.delete();
    case (decode(address))
      TARGET_ROAD0: keys.push_back(table_key(0, entry));
      TARGET_POSITION0: keys.push_back(table_key(1, entry));
      TARGET_ROAD1: keys.push_back(table_key(2, entry));
      TARGET_POSITION1: keys.push_back(table_key(3, entry));
      TARGET_ROAD_BOTH: begin
        keys.push_back(table_key(0, entry));
        keys.push_back(table_key(2, entry));
      end
      TARGET_POSITION_BOTH: begin
        keys.push_back(table_key(1, entry));
        keys.push_back(table_key(3, entry));
      end
      default: ;
    endcase
  endfunction

  function automatic settings_t reset_settings();
    settings_t s;
    s.control = CONTROL_RESET;
    s.latency = LATENCY_RESET;
    s.weight_x = WEIGHTS_RESET[3:0];
    s.weight_y = WEIGHTS_RESET[7:4];
    s.penalty = PENALTY_RESET;
    s.mask = '0;
    return s;
  endfunction

  function automatic settings_t apply_write(settings_t s, logic [15:0] address, logic [31:0] data);
    case (decode(address))
      TARGET_CONTROL: s.control = data[1:0];
      TARGET_LATENCY: if (!value_fault(address, 1, data)) s.latency = data[7:0];
      TARGET_WEIGHTS: begin
        s.weight_x = data[3:0];
        s.weight_y = data[7:4];
      end
      TARGET_PENALTY: s.penalty = data[7:0];
      TARGET_MASK: s.mask[32 * int'(address[5:2]) +: 32] = data;
      default: ;
    endcase
    return s;
  endfunction

  function automatic logic [31:0] setting_value(settings_t s, logic [15:0] address);
    case (decode(address))
      TARGET_CONTROL: return {30'd0, s.control};
      TARGET_LATENCY: return {24'd0, s.latency};
      TARGET_WEIGHTS: return {24'd0, s.weight_y, s.weight_x};
      TARGET_PENALTY: return {24'd0, s.penalty};
      TARGET_MASK: return s.mask[32 * int'(address[5:2]) +: 32];
      default: return '0;
    endcase
  endfunction

  // Cluster finding

  function automatic logic [31:0] row_slots(logic [127:0] hits);
    logic [7:0] found [$];
    logic [31:0] slots;
    int first;
    int last;
    int count;
    first = 0;
    while (first < 128) begin
      if (!hits[first]) begin
        first++;
      end else begin
        last = first;
        while (last < 127 && hits[last + 1]) last++;
        if (last - first < 2) found.push_back({7'(first), 1'(last != first)});
        first = last + 1;
      end
    end
    count = found.size();
    slots = {4{CLUSTER_EMPTY}};
    if (count <= 4) begin
      for (int i = 0; i < count; i++) slots[8 * i +: 8] = found[i];
    end else begin
      slots = {found[count - 1], found[count - 2], found[1], found[0]};
    end
    return slots;
  endfunction

  function automatic logic [127:0] cluster_list(logic [255:0] x_hits, logic [255:0] y_hits, logic [511:0] mask);
    logic [255:0] x_kept;
    logic [255:0] y_kept;
    x_kept = x_hits & ~mask[255:0];
    y_kept = y_hits & ~mask[511:256];
    return {row_slots(y_kept[255:128]), row_slots(y_kept[127:0]),
            row_slots(x_kept[255:128]), row_slots(x_kept[127:0])};
  endfunction

  // Lane: window filter, pair scores and the winner

  function automatic logic [31:0] lane_word(logic [127:0] list, logic [31:0] road, logic [31:0] position,
                                            logic [3:0] weight_x, logic [3:0] weight_y, logic [7:0] penalty,
                                            logic [7:0] energy, int kept);
    logic [8:0] x_centre [$];
    logic [8:0] y_centre [$];
    logic [7:0] slot;
    logic [7:0] coordinate;
    int expected_x;
    int expected_y;
    int score;
    int best;
    int best_x;
    int best_y;
    expected_x = int'(position[10:0]);
    expected_y = int'(position[26:16]);

    for (int index = 0; index < 8; index++) begin
      slot = list[8 * index +: 8];
      coordinate = {1'(index / 4), slot[7:1]};
      if (slot != CLUSTER_EMPTY && coordinate >= road[7:0] && coordinate <= road[15:8] && x_centre.size() < kept)
        x_centre.push_back({1'(index / 4), slot});
    end
    for (int index = 0; index < 8; index++) begin
      slot = list[64 + 8 * index +: 8];
      coordinate = {1'(index / 4), slot[7:1]};
      if (slot != CLUSTER_EMPTY && coordinate >= road[23:16] && coordinate <= road[31:24] && y_centre.size() < kept)
        y_centre.push_back({1'(index / 4), slot});
    end

    if (x_centre.size() == 0 || y_centre.size() == 0) return {1'b0, energy, 9'd0, 9'd0, 5'd31};

    best = -1;
    best_x = 0;
    best_y = 0;
    for (int i = 0; i < x_centre.size(); i++) begin
      for (int j = 0; j < y_centre.size(); j++) begin
        score = int'(weight_x) * distance(4 * int'(x_centre[i]), expected_x)
              + int'(weight_y) * distance(4 * int'(y_centre[j]), expected_y)
              + ((x_centre[i][0] != y_centre[j][0]) ? int'(penalty) : 0);
        if (best < 0 || score < best) begin
          best = score;
          best_x = i;
          best_y = j;
        end
      end
    end
    return {1'b1, energy, x_centre[best_x], y_centre[best_y], (best > 31) ? 5'd31 : 5'(best)};
  endfunction

  function automatic int distance(int a, int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // A free pair leaves the found bit, both centres and the score open, so we still check the
  // valid, the energy and that a word without a pair has centres of 0 and a score of 31.
  function automatic bit fits_free_pair(logic [31:0] word, logic [31:0] expected);
    return word[30:23] == expected[30:23] && (word[31] || word[22:0] == {9'd0, 9'd0, 5'd31});
  endfunction

  function automatic string describe_word(logic [31:0] word);
    return $sformatf("%08h (found %0d energy %0d x %0d y %0d score %0d)", word, word[31], word[30:23],
                     word[22:14], word[13:5], word[4:0]);
  endfunction

  // Hand-worked cases from the specification and a small pairing case

  function automatic string self_test(int kept);
    logic [127:0] hits;
    logic [127:0] list;
    logic [31:0] word;
    string problems;
    problems = "";

    // Example row: hits 1-3, 6, 9-10, 40, 120, 124-125
    hits = '0;
    hits[3:1] = '1;
    hits[6] = 1;
    hits[10:9] = '1;
    hits[40] = 1;
    hits[120] = 1;
    hits[125:124] = '1;
    if (row_slots(hits) !== 32'hF9F0130C) problems = {problems, " example-row"};

    // Row ends, long runs and an empty row
    hits = '0;
    hits[0] = 1;
    hits[127] = 1;
    if (row_slots(hits) !== 32'hFFFFFE00) problems = {problems, " strip-0-127"};
    hits = '0;
    hits[1:0] = '1;
    hits[127:126] = '1;
    if (row_slots(hits) !== 32'hFFFFFD01) problems = {problems, " pairs-at-ends"};
    if (row_slots('1) !== 32'hFFFFFFFF) problems = {problems, " full-row"};
    if (row_slots('0) !== 32'hFFFFFFFF) problems = {problems, " empty-row"};
    hits = '0;
    hits[12:10] = '1;
    hits[30:27] = '1;
    hits[50] = 1;
    if (row_slots(hits) !== 32'hFFFFFF64) problems = {problems, " long-runs"};

    // Pairing: X at row 0 strips 10 and 20-21 and row 1 strip 5, Y at row 0 strip 30,
    // weights 1 and 2, penalty 3. Scores 104, 23 and 920, so the two-strip X cluster wins.
    list = {32'hFFFFFFFF, 32'hFFFFFF3C, 32'hFFFFFF0A, 32'hFFFF2914};
    word = lane_word(list, 32'hFF00FF00, {5'd0, 11'd250, 5'd0, 11'd164}, 4'd1, 4'd2, 8'd3, 8'hA5, kept);
    if (word !== 32'hD28A4797) problems = {problems, " pairing"};

    // Tie: X at strips 10 and 14 both 16 from the expected 96, so the lower X index wins
    list = {32'hFFFFFFFF, 32'hFFFFFF64, 32'hFFFFFFFF, 32'hFFFF1C14};
    word = lane_word(list, 32'hFF00FF00, {5'd0, 11'd400, 5'd0, 11'd96}, 4'd1, 4'd1, 8'd0, 8'h01, kept);
    if (word !== {1'b1, 8'h01, 9'd20, 9'd100, 5'd16}) problems = {problems, " tie"};

    // Windows reaching 127 and 255 over empty slots, expected centres on the empty slots' values
    list = {32'hFFFFFF00, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFF06};
    word = lane_word(list, 32'hFF807F00, {5'd0, 11'd2044, 5'd0, 11'd1020}, 4'd1, 4'd1, 8'd0, 8'h02, kept);
    if (word !== {1'b1, 8'h02, 9'd6, 9'd256, 5'd31}) problems = {problems, " empty-slots"};

    // Kept limit: the best X cluster sits in the sixth slot inside the window, so the fifth wins
    list = {32'hFFFFFFFF, 32'hFFFFFF28, 32'h3C34302C, 32'h28201810};
    word = lane_word(list, 32'hFF00FF00, {5'd0, 11'd160, 5'd0, 11'd1216}, 4'd1, 4'd1, 8'd0, 8'h03, kept);
    if (kept == 5 && word !== {1'b1, 8'h03, 9'd300, 9'd40, 5'd16}) problems = {problems, " kept-limit"};

    // No Y cluster inside an empty window
    word = lane_word(list, 32'h00FFFF00, {5'd0, 11'd160, 5'd0, 11'd1216}, 4'd1, 4'd1, 8'd0, 8'h04, kept);
    if (word !== {1'b0, 8'h04, 9'd0, 9'd0, 5'd31}) problems = {problems, " not-found"};
    return problems;
  endfunction

  // Model state

  class pset_write;
    int id;
    write_kind_t kind;
    logic [15:0] address;
    logic [31:0] data;
    int keys[$];
    int lo;
    int hi;
    bit open;
    bit optional;
    bit dead;
  endclass

  class pset_crossing;
    int start_edge;
    logic [255:0] x_hits;
    logic [255:0] y_hits;
    bit after_start;
    bit cached;
    logic [511:0] cache_mask;
    logic [127:0] cache_list;
  endclass

  class pset_cluster;
    int crossing;
    int pin_edge;
    logic [8:0] position;
    logic [7:0] energy;
  endclass

  class pset_history;
    int ids[$];
  endclass

  class pset_choice;
    int id;
    int first[$];
    int last[$];
    bit hit[$];
  endclass

  class pset_status_bit;
    int run_first[$];
    int run_last[$];
    int clear_lo;
    int clear_hi;
  endclass

  class pset_model;
    int kept;
    int current_edge;

    // Crossings and clusters since the last core reset
    int crossing_count;
    int phase;
    bit framed;
    bit last_bx;
    pset_crossing crossings[int];
    pset_cluster clusters[int];
    bit closed_edge[int];
    bit late_second_edge[int];

    // AHB writes
    pset_write writes[$];
    int setting_writes[$];
    pset_history tables[int];

    // Values a read returns
    settings_t shadow;
    logic [31:0] shadow_alternative[int];
    int shadow_alternative_write[int];
    logic [31:0] table_shadow[int];
    logic [31:0] table_alternative[int];
    int table_alternative_write[int];
    pset_status_bit status[2];

    // Enumeration of ambiguous writes
    int assignment[int];
    pset_choice choices[$];

    int candidates_checked;
    int free_pairs_checked;
    int ambiguous_checks;

    function new(int kept_clusters);
      kept = kept_clusters;
      current_edge = 0;
      candidates_checked = 0;
      free_pairs_checked = 0;
      ambiguous_checks = 0;
      for (int b = 0; b < 2; b++) status[b] = new;
      core_reset(0);
    endfunction

    // Core domain reset: everything but the tables starts again
    function void core_reset(int edge_now);
      crossings.delete();
      clusters.delete();
      crossing_count = 0;
      phase = 2;
      framed = 0;
      last_bx = 0;
      foreach (setting_writes[i]) writes[setting_writes[i]].dead = 1;
      setting_writes.delete();
      foreach (writes[i]) begin
        if (writes[i].open && writes[i].kind == WRITE_TABLE && writes[i].hi > edge_now) writes[i].hi = edge_now;
        if (writes[i].kind == WRITE_STATUS) writes[i].dead = 1;
      end
      shadow = reset_settings();
      shadow_alternative.delete();
      shadow_alternative_write.delete();
      for (int b = 0; b < 2; b++) begin
        status[b].run_first.delete();
        status[b].run_last.delete();
        status[b].clear_lo = -1000000;
        status[b].clear_hi = -1000000;
      end
    endfunction

    function void set_status(int b, int e);
      int n;
      n = status[b].run_last.size();
      if (n > 0 && status[b].run_last[n - 1] == e - 1) status[b].run_last[n - 1] = e;
      else begin
        status[b].run_first.push_back(e);
        status[b].run_last.push_back(e);
      end
    endfunction

    // One core edge with the values registered at the pins
    function void register_edge(int e, bit active, bit bx, bit strip_valid, bit plane, logic [255:0] hits,
                       bit valid0, logic [8:0] position0, logic [7:0] energy0,
                       bit valid1, logic [8:0] position1, logic [7:0] energy1);
      pset_crossing c;
      pset_cluster cluster;
      current_edge = e;
      if (!active) return;

      if (framed && bx == last_bx) set_status(0, e);
      if (bx) framed = 1;

      // A crossing followed at once by the next one has no second cycle, and its Y plane stays empty
      if (bx) begin
        c = new;
        c.after_start = last_bx;
        crossing_count++;
        c.start_edge = e;
        c.x_hits = '0;
        c.y_hits = '0;
        c.cached = 0;
        crossings[crossing_count] = c;
        phase = 0;
      end else if (phase == 0) begin
        phase = 1;
        // A write waiting over two bx_start cycles in a row goes ahead at the end of the second
        if (crossings[crossing_count].after_start) late_second_edge[e] = 1;
        else closed_edge[e] = 1;
      end else begin
        phase = 2;
      end
      last_bx = bx;

      if (strip_valid) begin
        if (phase == 0) begin
          if (plane == 0) crossings[crossing_count].x_hits = hits;
          else set_status(1, e);
        end else if (phase == 1) begin
          if (plane == 1) crossings[crossing_count].y_hits = hits;
          else set_status(1, e);
        end else if (plane == 0) begin
          // Outside a crossing only an X map is in the wrong cycle, since bx_start is low
          set_status(1, e);
        end
      end

      if (valid0) begin
        cluster = new;
        cluster.crossing = (phase < 2) ? crossing_count : -1;
        cluster.pin_edge = e;
        cluster.position = position0;
        cluster.energy = energy0;
        clusters[2 * e] = cluster;
      end
      if (valid1) begin
        cluster = new;
        cluster.crossing = (phase < 2) ? crossing_count : -1;
        cluster.pin_edge = e;
        cluster.position = position1;
        cluster.energy = energy1;
        clusters[2 * e + 1] = cluster;
      end
    endfunction

    // AHB write accepted at the fabric edge after edge_now core edges
    function int open_write(logic [15:0] address, logic [31:0] data, int edge_now);
      pset_write w;
      target_t target;
      w = new;
      target = decode(address);
      w.id = writes.size();
      w.address = address;
      w.data = data;
      w.lo = edge_now + 1;
      w.hi = UNBOUNDED;
      w.open = 1;
      w.optional = 0;
      w.dead = 0;
      if (is_table(target)) begin
        w.kind = WRITE_TABLE;
        table_keys(address, w.keys);
        foreach (w.keys[i]) begin
          if (!tables.exists(w.keys[i])) tables[w.keys[i]] = new;
          tables[w.keys[i]].ids.push_back(w.id);
        end
      end else if (target == TARGET_STATUS) begin
        w.kind = WRITE_STATUS;
      end else begin
        w.kind = WRITE_REGISTER;
        setting_writes.push_back(w.id);
      end
      writes.push_back(w);
      return w.id;
    endfunction

    // How a write's transfer ended; bound is the core edges counted before the end
    function string close_write(int id, write_end_t how, int bound);
      pset_write w;
      w = writes[id];
      w.open = 0;
      case (how)
        END_OKAY: begin
          if (w.hi > bound) w.hi = bound;
          if (w.lo > w.hi) return $sformatf("write of %08h to %04h took effect outside its transfer (edges %0d to %0d)",
                                            w.data, w.address, w.lo, bound);
          if (!w.dead) update_shadow(w, 0);
        end
        END_ERROR: begin
          if (w.hi < UNBOUNDED)
            return $sformatf("write of %08h to %04h ended with ERROR but took effect by edge %0d", w.data, w.address, w.hi);
          w.lo = NEVER;
          w.hi = NEVER;
        end
        END_CORE_RESET, END_FABRIC_RESET: begin
          if (w.hi > bound) w.hi = bound;
          if (w.lo > w.hi) begin
            w.lo = NEVER;
            w.hi = NEVER;
          end else begin
            w.optional = 1;
            if (!w.dead) update_shadow(w, 1);
          end
        end
      endcase
      tidy(w);
      return "";
    endfunction

    function void update_shadow(pset_write w, bit maybe);
      settings_t next;
      if (w.kind == WRITE_TABLE) begin
        foreach (w.keys[i]) begin
          if (maybe) begin
            table_alternative[w.keys[i]] = w.data;
            table_alternative_write[w.keys[i]] = w.id;
          end else begin
            table_shadow[w.keys[i]] = w.data;
            table_alternative.delete(w.keys[i]);
          end
        end
      end else if (w.kind == WRITE_REGISTER) begin
        next = apply_write(shadow, w.address, w.data);
        if (maybe) begin
          shadow_alternative[int'({w.address[15:2], 2'b00})] = setting_value(next, w.address);
          shadow_alternative_write[int'({w.address[15:2], 2'b00})] = w.id;
        end else begin
          shadow = next;
          shadow_alternative.delete(int'({w.address[15:2], 2'b00}));
        end
      end else if (w.kind == WRITE_STATUS && !maybe) begin
        for (int b = 0; b < 2; b++) begin
          if (w.data[b]) begin
            status[b].clear_lo = w.lo;
            status[b].clear_hi = w.hi;
          end
        end
      end
    endfunction

    // Register writes wait over the second cycle of a crossing, unless its first cycle
    // followed another bx_start cycle
    function bit allowed(pset_write w, int e);
      if (w.kind != WRITE_REGISTER) return 1;
      return !closed_edge.exists(e);
    endfunction

    // Crossing k takes the L that holds after the first cycle of crossing k - 1, which is where
    // its list is read, so a write in a pause applies from the second crossing after it
    function int latency_edge(int k);
      if (crossings.exists(k - 1)) return crossings[k - 1].start_edge + 1;
      return crossings[k].start_edge - 1;
    endfunction

    function void tidy(pset_write w);
      if (w.lo >= NEVER) return;
      while (w.lo < w.hi && w.lo <= current_edge && !allowed(w, w.lo)) w.lo++;
      while (w.hi > w.lo && w.hi <= current_edge && !allowed(w, w.hi)) w.hi--;
    endfunction

    function bit ambiguous_at(int id, int p);
      pset_write w;
      w = writes[id];
      if (w.lo >= NEVER) return 0;
      return w.lo <= p && (w.hi > p || w.optional);
    endfunction

    function bit performed_by(int id, int p);
      pset_write w;
      if (assignment.exists(id)) return assignment[id] <= p;
      w = writes[id];
      if (w.lo >= NEVER || w.lo > p) return 0;
      return 1;
    endfunction

    function settings_t settings_at(int p);
      settings_t s;
      s = reset_settings();
      foreach (setting_writes[i]) begin
        if (performed_by(setting_writes[i], p))
          s = apply_write(s, writes[setting_writes[i]].address, writes[setting_writes[i]].data);
      end
      return s;
    endfunction

    function bit table_value(int key, int p, output logic [31:0] value);
      if (!tables.exists(key)) return 0;
      for (int i = tables[key].ids.size() - 1; i >= 0; i--) begin
        if (performed_by(tables[key].ids[i], p)) begin
          value = writes[tables[key].ids[i]].data;
          return 1;
        end
      end
      return 0;
    endfunction

    // The X map is masked as the crossing starts and the Y map one edge later
    function logic [127:0] list_of(int j);
      pset_crossing c;
      logic [511:0] mask;
      if (j < 1) return LIST_EMPTY;
      c = crossings[j];
      mask = {settings_at(c.start_edge + 1).mask[511:256], settings_at(c.start_edge).mask[255:0]};
      if (!c.cached || c.cache_mask != mask) begin
        c.cache_list = cluster_list(c.x_hits, c.y_hits, mask);
        c.cache_mask = mask;
        c.cached = 1;
      end
      return c.cache_list;
    endfunction

    // The pair is free for a cluster in a cycle of no crossing, and for one in a bx_start cycle
    // right after another, whose list load comes one edge late
    function bit free_pair(pset_cluster cluster);
      if (cluster.crossing < 1) return 1;
      return crossings[cluster.crossing].after_start && cluster.pin_edge == crossings[cluster.crossing].start_edge;
    endfunction

    // Expected output for one cluster under the current assignment. A setting written in a
    // crossing's second cycle applies to that cycle's cluster, so the settings are taken at the
    // cluster's own edge.
    function string predict(int lane, pset_cluster cluster, int read_edge, output bit valid, output logic [31:0] word,
                            output bit partial);
      settings_t now;
      settings_t earlier;
      int j;
      logic [31:0] road;
      logic [31:0] position;
      logic [127:0] list;
      partial = free_pair(cluster);
      now = settings_at(cluster.pin_edge);
      valid = now.control[lane];
      word = '0;
      if (!valid) return "";
      if (partial) begin
        word = {1'b0, cluster.energy, 9'd0, 9'd0, 5'd31};
        return "";
      end
      earlier = settings_at(latency_edge(cluster.crossing));
      j = cluster.crossing - int'(earlier.latency);
      if (j >= 1) begin
        if (!crossings.exists(j)) return $sformatf("list of crossing %0d is not known", j);
        list = list_of(j);
      end else begin
        list = LIST_EMPTY;
      end
      if (!table_value(table_key(2 * lane, int'(cluster.position)), read_edge, road))
        return $sformatf("bench used road %0d entry %0d before writing it", lane, cluster.position);
      if (!table_value(table_key(2 * lane + 1, int'(cluster.position)), read_edge, position))
        return $sformatf("bench used position %0d entry %0d before writing it", lane, cluster.position);
      word = lane_word(list, road, position, now.weight_x, now.weight_y, now.penalty, cluster.energy, kept);
      return "";
    endfunction

    // Splits a write's window at the edges after the points that matter
    function void add_choice(int id, int points[$]);
      pset_choice choice;
      pset_write w;
      int starts[$];
      int upper;
      int edge_at;
      w = writes[id];
      foreach (choices[i]) if (choices[i].id == id) return;
      starts.push_back(w.lo);
      foreach (points[i]) begin
        if (points[i] + 1 > w.lo && points[i] + 1 <= w.hi) starts.push_back(points[i] + 1);
      end
      starts.sort();
      starts = starts.unique();
      choice = new;
      choice.id = id;
      foreach (starts[i]) begin
        upper = (i + 1 < starts.size()) ? starts[i + 1] - 1 : w.hi;
        edge_at = starts[i];
        while (edge_at <= upper && edge_at <= current_edge && !allowed(w, edge_at)) edge_at++;
        if (edge_at <= upper) begin
          choice.first.push_back(edge_at);
          choice.last.push_back(upper);
          choice.hit.push_back(0);
        end
      end
      if (w.optional) begin
        choice.first.push_back(NEVER);
        choice.last.push_back(NEVER);
        choice.hit.push_back(0);
      end
      choices.push_back(choice);
    endfunction

    function void gather_settings(int points[$]);
      foreach (setting_writes[i]) begin
        foreach (points[k]) begin
          if (ambiguous_at(setting_writes[i], points[k])) begin
            add_choice(setting_writes[i], points);
            break;
          end
        end
      end
    endfunction

    function void gather_table(int key, int read_edge);
      int points[$];
      pset_history history;
      points.push_back(read_edge);
      if (!tables.exists(key)) return;
      history = tables[key];
      foreach (history.ids[i]) begin
        if (ambiguous_at(history.ids[i], read_edge)) add_choice(history.ids[i], points);
      end
    endfunction

    // Loads combination number index into the assignment; 0 when the writes' order is broken
    function bit load_combination(int index);
      int pick;
      int last_id;
      int last_edge;
      assignment.delete();
      foreach (choices[i]) begin
        pick = index % choices[i].first.size();
        index = index / choices[i].first.size();
        assignment[choices[i].id] = choices[i].first[pick];
      end
      last_id = -1;
      last_edge = -1;
      foreach (assignment[id]) begin
        if (assignment[id] < NEVER) begin
          if (last_id >= 0 && assignment[id] <= last_edge) return 0;
          last_id = id;
          last_edge = assignment[id];
        end
      end
      return 1;
    endfunction

    function int combinations();
      int total;
      total = 1;
      foreach (choices[i]) total *= choices[i].first.size();
      return total;
    endfunction

    // Checks the output register loaded at out_edge against the cluster registered nine edges before
    function string check_candidate(int lane, int out_edge, bit valid, logic [31:0] word);
      pset_cluster cluster;
      pset_write w;
      int key;
      int read_edge;
      int paired;
      int points[$];
      int total;
      int matched;
      bit expected_valid;
      logic [31:0] expected_word;
      logic [31:0] first_word;
      bit first_valid;
      bit partial;
      bit have_first;
      string problem;
      string first_problem;

      key = 2 * (out_edge - 9) + lane;
      if (!clusters.exists(key)) begin
        if (valid) return $sformatf("lane %0d gave candidate %s with no cluster nine cycles before", lane, describe_word(word));
        return "";
      end
      cluster = clusters[key];
      clusters.delete(key);
      candidates_checked++;
      read_edge = out_edge - 8;

      // Writes that may or may not have taken effect at the edges this cluster depends on
      choices.delete();
      assignment.delete();
      points.push_back(cluster.pin_edge);
      if (free_pair(cluster)) begin
        free_pairs_checked++;
        gather_settings(points);
      end else begin
        points.push_back(latency_edge(cluster.crossing));
        gather_settings(points);
        total = combinations();
        for (int index = 0; index < total; index++) begin
          settings_t earlier;
          if (!load_combination(index)) continue;
          earlier = settings_at(latency_edge(cluster.crossing));
          paired = cluster.crossing - int'(earlier.latency);
          if (paired >= 1) begin
            points.push_back(crossings[paired].start_edge);
            points.push_back(crossings[paired].start_edge + 1);
          end
        end
        choices.delete();
        gather_settings(points);
        gather_table(table_key(2 * lane, int'(cluster.position)), read_edge);
        gather_table(table_key(2 * lane + 1, int'(cluster.position)), read_edge);
      end
      total = combinations();
      if (total > 1) ambiguous_checks++;
      if (total > 20000) return "bench: too many ambiguous writes for one check";

      matched = 0;
      have_first = 0;
      first_problem = "";
      for (int index = 0; index < total; index++) begin
        if (!load_combination(index)) continue;
        problem = predict(lane, cluster, read_edge, expected_valid, expected_word, partial);
        if (problem != "") begin
          if (first_problem == "") first_problem = problem;
          continue;
        end
        if (!have_first) begin
          have_first = 1;
          first_valid = expected_valid;
          first_word = expected_word;
        end
        if (valid == expected_valid && ((partial && valid) ? fits_free_pair(word, expected_word) : word == expected_word)) begin
          matched++;
          foreach (choices[i]) begin
            foreach (choices[i].first[c]) if (assignment[choices[i].id] == choices[i].first[c]) choices[i].hit[c] = 1;
          end
        end
      end
      assignment.delete();
      if (!have_first) return first_problem;
      if (matched == 0) begin
        string expected_text;
        string seen_text;
        string timing_text;
        expected_text = first_valid ? describe_word(first_word) : "no candidate";
        if (first_valid && partial) expected_text = {expected_text, " with a free pair"};
        seen_text = valid ? describe_word(word) : "no candidate";
        timing_text = "";
        if (total > 1) timing_text = $sformatf(" (none of %0d timings of pending writes fits)", total);
        return $sformatf("lane %0d cluster at edge %0d (crossing %0d, position %0d, energy %0d): expected %s, got %s%s",
                         lane, out_edge - 9, cluster.crossing, cluster.position, cluster.energy,
                         expected_text, seen_text, timing_text);
      end

      // Narrow each write's window to the classes that fitted
      foreach (choices[i]) begin
        int lo;
        int hi;
        bit never;
        w = writes[choices[i].id];
        lo = NEVER;
        hi = -1;
        never = 0;
        foreach (choices[i].first[c]) begin
          if (!choices[i].hit[c]) continue;
          if (choices[i].first[c] >= NEVER) never = 1;
          else begin
            if (choices[i].first[c] < lo) lo = choices[i].first[c];
            if (choices[i].last[c] > hi) hi = choices[i].last[c];
          end
        end
        if (hi < 0) begin
          w.lo = NEVER;
          w.hi = NEVER;
        end else begin
          w.lo = lo;
          w.hi = hi;
          w.optional = never;
        end
        tidy(w);
      end
      return "";
    endfunction

    // What a read performed at a core edge from edge_lo to edge_hi returns; care marks the bits
    // that are certain, and alternative is a second acceptable value
    function void read_expect(logic [15:0] address, int edge_lo, int edge_hi, output logic [31:0] value,
                              output logic [31:0] care, output bit has_alternative, output logic [31:0] alternative);
      target_t target;
      int keys[$];
      logic [15:0] word_address;
      target = decode(address);
      word_address = {address[15:2], 2'b00};
      value = '0;
      care = '1;
      has_alternative = 0;
      alternative = '0;
      case (target)
        TARGET_ID: value = {16'h5053, 8'h01, 8'(kept)};
        TARGET_STATUS: begin
          for (int b = 0; b < 2; b++) begin
            case (status_bit(b, edge_lo, edge_hi))
              1: value[b] = 1;
              2: care[b] = 0;
              default: ;
            endcase
          end
        end
        TARGET_CONTROL, TARGET_LATENCY, TARGET_WEIGHTS, TARGET_PENALTY, TARGET_MASK: begin
          value = setting_value(shadow, address);
          if (shadow_alternative.exists(int'(word_address))) begin
            has_alternative = 1;
            alternative = shadow_alternative[int'(word_address)];
          end
        end
        TARGET_ROAD0, TARGET_POSITION0, TARGET_ROAD1, TARGET_POSITION1: begin
          table_keys(address, keys);
          if (table_shadow.exists(keys[0])) value = table_shadow[keys[0]];
          else care = '0;
          if (table_alternative.exists(keys[0])) begin
            has_alternative = 1;
            alternative = table_alternative[keys[0]];
          end
          // The unused fields of a position word need not be stored
          if (target inside {TARGET_POSITION0, TARGET_POSITION1}) care &= 32'h07FF_07FF;
        end
        default: care = '0;
      endcase
    endfunction

    // A read after a reset fixes a write that the reset may or may not have let through
    function void commit_read(logic [15:0] address, logic [31:0] value, logic [31:0] care);
      int keys[$];
      int key;
      int id;
      bit performed;
      target_t target;
      target = decode(address);
      if (target inside {TARGET_CONTROL, TARGET_LATENCY, TARGET_WEIGHTS, TARGET_PENALTY, TARGET_MASK}) begin
        key = int'({address[15:2], 2'b00});
        if (!shadow_alternative.exists(key)) return;
        performed = ((value ^ shadow_alternative[key]) & care) == 0 && ((value ^ setting_value(shadow, address)) & care) != 0;
        if (((value ^ setting_value(shadow, address)) & care) != 0 && !performed) return;
        id = shadow_alternative_write[key];
        if (performed) shadow = apply_write(shadow, address, writes[id].data);
        shadow_alternative.delete(key);
        shadow_alternative_write.delete(key);
      end else if (target inside {TARGET_ROAD0, TARGET_POSITION0, TARGET_ROAD1, TARGET_POSITION1}) begin
        table_keys(address, keys);
        key = keys[0];
        if (!table_alternative.exists(key) || !table_shadow.exists(key)) return;
        performed = ((value ^ table_alternative[key]) & care) == 0 && ((value ^ table_shadow[key]) & care) != 0;
        if (((value ^ table_shadow[key]) & care) != 0 && !performed) return;
        id = table_alternative_write[key];
        foreach (writes[id].keys[i]) begin
          if (performed) table_shadow[writes[id].keys[i]] = writes[id].data;
          table_alternative.delete(writes[id].keys[i]);
          table_alternative_write.delete(writes[id].keys[i]);
        end
      end else begin
        return;
      end
      if (writes[id].lo < NEVER) begin
        if (performed) writes[id].optional = 0;
        else begin
          writes[id].lo = NEVER;
          writes[id].hi = NEVER;
        end
      end
    endfunction

    // 0 clear, 1 set, 2 either, for a status read at an edge from edge_lo to edge_hi
    function int status_bit(int b, int edge_lo, int edge_hi);
      bit surely_set;
      bit maybe_set;
      int from;
      int to;
      surely_set = 0;
      maybe_set = 0;
      foreach (status[b].run_first[i]) begin
        from = (status[b].run_first[i] > status[b].clear_hi) ? status[b].run_first[i] : status[b].clear_hi;
        to = (status[b].run_last[i] < edge_lo - STATUS_SLACK - 1) ? status[b].run_last[i] : edge_lo - STATUS_SLACK - 1;
        if (from <= to) surely_set = 1;
        from = (status[b].run_first[i] > status[b].clear_lo - STATUS_SLACK) ? status[b].run_first[i]
                                                                            : status[b].clear_lo - STATUS_SLACK;
        to = (status[b].run_last[i] < edge_hi) ? status[b].run_last[i] : edge_hi;
        if (from <= to) maybe_set = 1;
      end
      if (surely_set) return 1;
      if (maybe_set) return 2;
      return 0;
    endfunction

    // Register writes to target that the candidates pinned to the second cycle of a crossing
    // whose first cycle followed another bx_start cycle
    function int late_writes(target_t target, int after_id);
      int count;
      count = 0;
      foreach (writes[i]) begin
        if (i > after_id && writes[i].kind == WRITE_REGISTER && decode(writes[i].address) == target && !writes[i].dead
            && !writes[i].optional && writes[i].lo == writes[i].hi && late_second_edge.exists(writes[i].lo))
          count++;
      end
      return count;
    endfunction

    // Writes whose effect was not pinned to one edge, for the bench's reports
    function int unresolved_writes(write_kind_t kind, int after_id);
      int count;
      count = 0;
      foreach (writes[i]) begin
        if (i > after_id && writes[i].kind == kind && !writes[i].dead && writes[i].lo < NEVER
            && (writes[i].lo != writes[i].hi || writes[i].optional))
          count++;
      end
      return count;
    endfunction

  endclass

endpackage

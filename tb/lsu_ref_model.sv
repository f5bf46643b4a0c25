// Caldera-LSU reference model

package lsu_ref_pkg;

  // Must match REPLAY_DEPTH of lsu_bank, which the bench cannot read.
  localparam int REPLAY_DEPTH = 10;

  localparam int PIXELS = 1024;

  localparam int OP_LOAD = 0;
  localparam int OP_STORE = 1;
  localparam int OP_STORE_PIXEL = 2;
  localparam int OP_RESERVED = 3;

  localparam int SHAPE_QUAD = 0;
  localparam int SHAPE_ROW = 1;
  localparam int SHAPE_COLUMN = 2;
  localparam int SHAPE_PIXEL = 3;

  localparam int ST_IDLE = 0;
  localparam int ST_DONE = 1;
  localparam int ST_RETRY = 2;
  localparam int ST_ERROR = 3;

  // lane classes decided at acceptance
  localparam int LANE_OFF = 0;
  localparam int LANE_GO = 1;
  localparam int LANE_PARK = 2;
  localparam int LANE_ERROR = 3;
  localparam int LANE_ANY = 4;

  // Load latency bound
  localparam int LOAD_LATENCY = 8;
  localparam int TILE_BEFORE = 8;

  function automatic int pixel_at(int x, int y);
    return ((y % 32 + 32) % 32) * 32 + ((x % 32 + 32) % 32);
  endfunction

  function automatic int bank_of(int pixel);
    return 2 * ((pixel / 32) % 2) + (pixel % 2);
  endfunction

  function automatic int quad_pixel(int quad, int position);
    return pixel_at(2 * (quad % 16) + position % 2, 2 * (quad / 16) + position / 2);
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_IDLE: return "idle";
      ST_DONE: return "done";
      ST_RETRY: return "retry";
      default: return "error";
    endcase
  endfunction

  class lsu_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] word();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class lsu_request;
    int tag;
    int op;
    int shape;
    bit [3:0] lane_en;
    int x;
    int y;
    bit [1:0] sample [4];
    bit [2:0] ticket [4];
    bit [127:0] data [4];
    bit [127:0] result [4];
    bit free_order;

    int not_before;
    longint accept_cycle;
    int serial;
    int pixel [4];
    int bank [4];
    int lane_class [4];
    int unit [4];
    int park_upper [4];
    bit final_seen [4];
    bit idle_seen [4];
    int status [4];
    int returns;
    int empty_returns;
    bit [3:0] return_finals[$];
    longint first_return_cycle;
    longint last_return_cycle;
    int extra_cycles;
    lsu_request ahead[$];
    bit mbist_overlap;
    bit finished;
    bit accepted;

    function new();
      for (int i = 0; i < 4; i++) begin
        sample[i] = 0;
        ticket[i] = 0;
        data[i] = 0;
        result[i] = 0;
        final_seen[i] = 0;
        idle_seen[i] = 0;
        status[i] = ST_IDLE;
        lane_class[i] = LANE_OFF;
        unit[i] = i;
        park_upper[i] = 0;
      end
      not_before = 0;
      free_order = 0;
      extra_cycles = 0;
      returns = 0;
      empty_returns = 0;
      mbist_overlap = 0;
      finished = 0;
      accepted = 0;
    endfunction

    function void locate();
      for (int i = 0; i < 4; i++) begin
        case (shape)
          SHAPE_QUAD: pixel[i] = pixel_at(x + i % 2, y + i / 2);
          SHAPE_ROW: pixel[i] = pixel_at(x + i, y);
          SHAPE_COLUMN: pixel[i] = pixel_at(x, y + i);
          default: pixel[i] = pixel_at(x, y);
        endcase
        bank[i] = bank_of(pixel[i]);
      end
    endfunction

    // Count bank beats, with a PIXEL load as one beat.
    function int beats();
      int per_bank [4];
      int most;
      locate();
      if (shape == SHAPE_PIXEL && op == OP_LOAD)
        return 1;
      for (int b = 0; b < 4; b++)
        per_bank[b] = 0;
      for (int i = 0; i < 4; i++)
        if (lane_en[i])
          per_bank[bank[i]]++;
      most = 1;
      for (int b = 0; b < 4; b++)
        if (per_bank[b] > most)
          most = per_bank[b];
      return most;
    endfunction

    function bit all_final();
      for (int i = 0; i < 4; i++)
        if (lane_en[i] && !final_seen[i])
          return 0;
      return 1;
    endfunction

    function bit is_load_on_pixel(int p);
      if (op != OP_LOAD)
        return 0;
      for (int i = 0; i < 4; i++)
        if (lane_en[i] && pixel[i] == p)
          return 1;
      return 0;
    endfunction

    function string describe();
      return $sformatf("tag %0d op %0d shape %0d (%0d,%0d) lanes %b", tag, op, shape, x, y, lane_en);
    endfunction
  endclass

  class park_unit;
    lsu_request request;
    int lane;
  endclass

  class issue_record;
    int quad;
    bit [3:0] covered;
    bit [11:0] tickets;
    longint accept_cycle;
    longint ticket_cycle;
    bit ticketed;
    int not_before;
  endclass

  class tile_expect;
    int index;
    bit [255:0] data;
    bit [1:0] known;
  endclass

  class lsu_ref_model;
    int errors;
    int checks;
    longint now;

    bit [127:0] mem [PIXELS][4];
    bit known [PIXELS][4];
    bit uniform [PIXELS];
    bit [2:0] head [PIXELS];
    int count [PIXELS];
    bit [3:0] order_error;
    bit mbist_start_ignored;

    issue_record pending_issues[$];
    lsu_request outstanding[int];
    park_unit live_units[4][$];
    tile_expect tile_reads[$];

    int serial_counter;
    bit mbist_window;

    longint last_release_edge [PIXELS];
    longint wake_edges[$];
    longint wake_return_edges[$];
    longint tile_edges[$];
    lsu_request timed_loads[$];
    lsu_request finished_now[$];
    int loads_judged;
    int loads_contended;
    longint contended_latency_max;
    int latency_margin_min;

    int returns_seen;
    int lanes_done;
    int lanes_retry;
    int lanes_error;
    int lanes_parked;
    int loads_compared;
    int requests_finished;
    int tile_reads_compared;
    int tickets_compared;
    longint load_latency_max;
    string load_latency_worst;

    function new();
      errors = 0;
      checks = 0;
      now = 0;
      serial_counter = 0;
      returns_seen = 0;
      lanes_done = 0;
      lanes_retry = 0;
      lanes_error = 0;
      lanes_parked = 0;
      loads_compared = 0;
      requests_finished = 0;
      tile_reads_compared = 0;
      tickets_compared = 0;
      load_latency_max = 0;
      loads_judged = 0;
      loads_contended = 0;
      contended_latency_max = 0;
      latency_margin_min = 1000;
      for (int p = 0; p < PIXELS; p++)
        last_release_edge[p] = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("[%0d] ERROR %s", now, message);
      else if (errors == 41)
        $display("[%0d] ERROR further errors not printed", now);
    endfunction

    function void expect_true(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    // Clear everything that a core reset clears, and forget the tile contents.
    function void core_reset();
      for (int p = 0; p < PIXELS; p++) begin
        for (int s = 0; s < 4; s++) begin
          mem[p][s] = 0;
          known[p][s] = 0;
        end
        uniform[p] = 0;
        head[p] = 0;
        count[p] = 0;
      end
      order_error = 0;
      mbist_start_ignored = 0;
      pending_issues.delete();
      outstanding.delete();
      for (int b = 0; b < 4; b++)
        live_units[b].delete();
      tile_reads.delete();
      finished_now.delete();
      mbist_window = 0;
    endfunction

    function void forget_contents();
      for (int p = 0; p < PIXELS; p++)
        for (int s = 0; s < 4; s++)
          known[p][s] = 0;
    endfunction

    // Note a start that finds MBIST idle, which clears START_IGNORED
    function void mbist_begin();
      mbist_window = 1;
      mbist_start_ignored = 0;
      forget_contents();
      foreach (outstanding[tag])
        outstanding[tag].mbist_overlap = 1;
    endfunction

    function void mbist_ignore_start();
      mbist_start_ignored = 1;
    endfunction

    // Give MBIST_CTRL as read after a taken start, outside core reset
    function bit [15:0] mbist_ctrl(bit running, bit failed);
      return {12'd0, mbist_start_ignored, failed, !running, running};
    endfunction

    function void mbist_end();
      mbist_window = 0;
      forget_contents();
      for (int p = 0; p < PIXELS; p++)
        uniform[p] = 0;
    endfunction

    function bit pixel_pending_issue(int pixel);
      foreach (pending_issues[k])
        for (int i = 0; i < 4; i++)
          if (pending_issues[k].covered[i] && quad_pixel(pending_issues[k].quad, i) == pixel)
            return 1;
      return 0;
    endfunction

    function int classify(int pixel, bit [2:0] ticket);
      int distance;
      distance = int'(3'(ticket - head[pixel]));
      if (count[pixel] == 0 || distance >= count[pixel])
        return pixel_pending_issue(pixel) ? LANE_ANY : LANE_ERROR;
      if (distance == 0)
        return LANE_GO;
      return LANE_PARK;
    endfunction

    function bit ticket_in_flight(int pixel, bit [2:0] ticket);
      return int'(3'(ticket - head[pixel])) < count[pixel];
    endfunction

    // Requests

    function void accept_request(lsu_request request, longint cycle);
      int first_lane;
      request.accept_cycle = cycle;
      request.serial = serial_counter++;
      request.accepted = 1;
      request.mbist_overlap = mbist_window;
      request.locate();
      if (outstanding.exists(request.tag))
        fail($sformatf("bench reused tag %0d while outstanding", request.tag));

      first_lane = -1;
      for (int i = 0; i < 4; i++) begin
        if (!request.lane_en[i])
          request.lane_class[i] = LANE_OFF;
        else if (request.op == OP_RESERVED)
          request.lane_class[i] = LANE_ERROR;
        else
          request.lane_class[i] = classify(request.pixel[i], request.ticket[i]);
        request.unit[i] = i;
        if (request.lane_en[i] && first_lane < 0)
          first_lane = i;
      end

      // A PIXEL load travels as one transfer.
      if (request.shape == SHAPE_PIXEL && request.op == OP_LOAD)
        for (int i = 0; i < 4; i++)
          if (request.lane_en[i])
            request.unit[i] = first_lane;

      for (int i = 0; i < 4; i++) begin
        if (request.lane_class[i] == LANE_PARK && request.unit[i] == i) begin
          park_unit entry;
          entry = new();
          entry.request = request;
          entry.lane = i;
          request.park_upper[i] = live_units[request.bank[i]].size();
          live_units[request.bank[i]].push_back(entry);
        end
      end

      // Note the requests still in flight ahead of this one
      // A request whose last return is seen at this edge has not returned yet, so it counts as well.
      foreach (outstanding[tag])
        request.ahead.push_back(outstanding[tag]);
      foreach (finished_now[k])
        if (finished_now[k].last_return_cycle == cycle)
          request.ahead.push_back(finished_now[k]);
      outstanding[request.tag] = request;
      request.extra_cycles = request.beats() - 1;
    endfunction

    function void drop_live_unit(lsu_request request, int lane);
      int b;
      b = request.bank[lane];
      for (int k = 0; k < live_units[b].size(); k++)
        if (live_units[b][k].request == request && live_units[b][k].lane == lane) begin
          live_units[b].delete(k);
          return;
        end
    endfunction

    // Count units that are certainly parked ahead of the given one.
    function int parked_before(lsu_request request, int lane);
      int b;
      int total;
      b = request.bank[lane];
      total = 0;
      foreach (live_units[b][k]) begin
        park_unit entry;
        lsu_request other;
        entry = live_units[b][k];
        other = entry.request;
        if (other == request && entry.lane >= lane)
          continue;
        if (other != request && other.serial > request.serial)
          continue;
        if (!other.idle_seen[entry.lane] || other.final_seen[entry.lane])
          continue;
        if (head[other.pixel[entry.lane]] == other.ticket[entry.lane])
          continue;
        total++;
      end
      return total;
    endfunction

    // Check whether a later lane of the request already wrote what this lane writes.
    function bit store_superseded(lsu_request request, int lane);
      for (int j = lane + 1; j < 4; j++)
        if (request.lane_en[j] && request.final_seen[j] && request.status[j] == ST_DONE && request.pixel[j] == request.pixel[lane])
          if (request.op == OP_STORE_PIXEL || request.sample[j] == request.sample[lane])
            return 1;
      return 0;
    endfunction

    function void apply_store(lsu_request request, int lane);
      int p;
      p = request.pixel[lane];
      if (request.mbist_overlap) begin
        for (int s = 0; s < 4; s++)
          known[p][s] = 0;
        return;
      end

      // Lanes on one pixel are performed in lane order, whatever the order of their returns
      if (store_superseded(request, lane))
        return;
      if (request.op == OP_STORE_PIXEL) begin
        for (int s = 0; s < 4; s++) begin
          mem[p][s] = request.data[lane];
          known[p][s] = 1;
        end
        uniform[p] = 1;
      end
      else begin
        if (uniform[p])
          request.extra_cycles++;
        mem[p][request.sample[lane]] = request.data[lane];
        known[p][request.sample[lane]] = 1;
        uniform[p] = 0;
      end
    endfunction

    function void on_return(longint cycle, int tag, bit [7:0] status, bit [511:0] data);
      lsu_request request;
      int finals;
      bit replay_return;
      returns_seen++;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("return with tag %0d, which is not outstanding (status %b)", tag, status));
        return;
      end
      request = outstanding[tag];
      request.returns++;
      if (request.returns == 1)
        request.first_return_cycle = cycle;
      request.last_return_cycle = cycle;

      finals = 0;
      replay_return = 0;
      for (int i = 0; i < 4; i++) begin
        int st;
        st = int'(status[2*i +: 2]);
        if (!request.lane_en[i] || request.final_seen[i]) begin
          expect_true(st == ST_IDLE, $sformatf("%s lane %0d: status %s where idle is required", request.describe(), i, status_name(st)));
          expect_true(data[128*i +: 128] == 0, $sformatf("%s lane %0d: data not zero without a final load", request.describe(), i));
          continue;
        end
        if (st != ST_IDLE) begin
          finals++;
          if (request.idle_seen[i])
            replay_return = 1;
        end
      end

      // Record which lanes this return settles
      begin
        bit [3:0] settled;
        settled = '0;
        for (int i = 0; i < 4; i++)
          if (request.lane_en[i] && !request.final_seen[i] && status[2*i +: 2] != ST_IDLE)
            settled[i] = 1;
        request.return_finals.push_back(settled);
      end

      // Returns without a final status
      if (finals == 0) begin
        if (request.lane_en == 0) begin
          expect_true(request.returns == 1, $sformatf("%s: request without lanes returned %0d times", request.describe(), request.returns));
          finish_request(request);
          return;
        end
        request.empty_returns++;
        expect_true(request.empty_returns == 1, $sformatf("%s: second return without any final status", request.describe()));
        for (int i = 0; i < 4; i++) begin
          if (!request.lane_en[i] || request.final_seen[i])
            continue;
          if (request.lane_class[i] == LANE_PARK || request.lane_class[i] == LANE_ANY)
            mark_parked(request, i);
          else
            fail($sformatf("%s lane %0d: idle, but the lane cannot park (class %0d)", request.describe(), i, request.lane_class[i]));
        end
        return;
      end

      // Lanes left idle in a return that has finals
      for (int i = 0; i < 4; i++) begin
        int st;
        st = int'(status[2*i +: 2]);
        if (!request.lane_en[i] || request.final_seen[i] || st != ST_IDLE)
          continue;
        if (replay_return)
          continue;
        if (request.lane_class[i] == LANE_PARK || request.lane_class[i] == LANE_ANY)
          mark_parked(request, i);
        else
          fail($sformatf("%s lane %0d: idle, but the lane cannot park (class %0d)", request.describe(), i, request.lane_class[i]));
      end

      // Final statuses
      for (int i = 0; i < 4; i++) begin
        int st;
        bit [127:0] lane_data;
        st = int'(status[2*i +: 2]);
        lane_data = data[128*i +: 128];
        if (!request.lane_en[i] || request.final_seen[i] || st == ST_IDLE)
          continue;
        check_final(request, i, st, lane_data);
      end

      // Apply stores in lane order
      for (int i = 0; i < 4; i++) begin
        int st;
        st = int'(status[2*i +: 2]);
        if (!request.lane_en[i] || request.final_seen[i] || st == ST_IDLE)
          continue;
        request.final_seen[i] = 1;
        request.status[i] = st;
        // A parked lane wakes at the release that made its ticket the oldest.
        if (st == ST_DONE && request.idle_seen[i] && request.unit[i] == i) begin
          wake_edges.push_back(last_release_edge[request.pixel[i]]);
          wake_return_edges.push_back(now);
        end
        if (st == ST_DONE && request.op == OP_LOAD && request.shape == SHAPE_PIXEL && request.unit[i] == i && !uniform[request.pixel[i]])
          request.extra_cycles += $countones(request.lane_en) - 1;
        if (st == ST_DONE && (request.op == OP_STORE || request.op == OP_STORE_PIXEL))
          apply_store(request, i);
        if (request.lane_class[i] == LANE_PARK && request.unit[i] == i)
          drop_live_unit(request, i);
      end

      if (request.all_final())
        finish_request(request);
    endfunction

    function void mark_parked(lsu_request request, int lane);
      if (request.idle_seen[lane])
        return;
      request.idle_seen[lane] = 1;
      if (request.unit[lane] != lane)
        return;
      lanes_parked++;
      if (!request.mbist_overlap && request.lane_class[lane] == LANE_PARK)
        expect_true(parked_before(request, lane) < REPLAY_DEPTH,
          $sformatf("%s lane %0d parked in bank %0d although %0d lanes were already parked there",
                    request.describe(), lane, request.bank[lane], parked_before(request, lane)));
    endfunction

    function void check_final(lsu_request request, int lane, int st, bit [127:0] lane_data);
      int p;
      int lane_class;
      bit was_parked;
      p = request.pixel[lane];
      lane_class = request.lane_class[lane];
      was_parked = request.idle_seen[lane];
      case (st)
        ST_DONE: lanes_done++;
        ST_RETRY: lanes_retry++;
        ST_ERROR: lanes_error++;
        default: ;
      endcase

      case (lane_class)
        LANE_ERROR:
          expect_true(st == ST_ERROR, $sformatf("%s lane %0d: %s, but its ticket %0d is not in flight (head %0d count %0d) or the operation is reserved",
                                                request.describe(), lane, status_name(st), request.ticket[lane], head[p], count[p]));
        LANE_GO:
          expect_true(st == ST_DONE || (st == ST_RETRY && request.mbist_overlap),
                      $sformatf("%s lane %0d: %s, but its ticket %0d is the oldest", request.describe(), lane, status_name(st), request.ticket[lane]));
        LANE_PARK: begin
          if (st == ST_ERROR)
            fail($sformatf("%s lane %0d: error, but its ticket %0d was in flight", request.describe(), lane, request.ticket[lane]));
          else if (st == ST_RETRY && !request.mbist_overlap) begin
            if (was_parked)
              fail($sformatf("%s lane %0d: retry after it had parked", request.describe(), lane));
            else
              expect_true(request.park_upper[request.unit[lane]] >= REPLAY_DEPTH,
                          $sformatf("%s lane %0d: retry, but at most %0d lanes could be parked in bank %0d",
                                    request.describe(), lane, request.park_upper[request.unit[lane]], request.bank[lane]));
          end
          else
            checks++;
        end
        default:
          checks++;
      endcase

      // A performed lane must hold the oldest ticket, since its fragment cannot be released before it returns.
      if (st == ST_DONE && !request.mbist_overlap && lane_class != LANE_ANY)
        expect_true(head[p] == request.ticket[lane] && count[p] != 0,
                    $sformatf("%s lane %0d: done with ticket %0d, but head is %0d (count %0d)", request.describe(), lane, request.ticket[lane], head[p], count[p]));

      // Data
      // A test that lets a load meet a tile write on its sample sets free_order and judges the data itself.
      request.result[lane] = lane_data;
      if (st == ST_DONE && request.op == OP_LOAD) begin
        int s;
        s = request.sample[lane];
        if (!request.mbist_overlap && !request.free_order && known[p][s]) begin
          loads_compared++;
          expect_true(lane_data == mem[p][s], $sformatf("%s lane %0d: load of pixel (%0d,%0d) sample %0d returned %h, expected %h",
                                                        request.describe(), lane, p % 32, p / 32, s, lane_data, mem[p][s]));
        end
      end
      else
        expect_true(lane_data == 0, $sformatf("%s lane %0d: data %h with status %s", request.describe(), lane, lane_data, status_name(st)));
    endfunction

    function void finish_request(lsu_request request);
      bit could_park;
      bit parked;
      int units;
      could_park = 0;
      parked = 0;
      units = 0;
      for (int i = 0; i < 4; i++)
        if (request.lane_en[i] && (request.lane_class[i] == LANE_PARK || request.lane_class[i] == LANE_ANY)) begin
          could_park = 1;
          if (request.unit[i] == i)
            units++;
          if (request.idle_seen[i])
            parked = 1;
        end
      if (!could_park)
        expect_true(request.returns == 1, $sformatf("%s returned %0d times without a parked lane", request.describe(), request.returns));
      else
        expect_true(request.returns <= 1 + units, $sformatf("%s returned %0d times with %0d lanes that could park", request.describe(), request.returns, units));
      // Split the returns into one main return and one for each parked unit
      // A replay return may come before the main one, so this is judged only once the request is complete.
      if (request.returns > 1) begin
        bit split_found;
        split_found = 0;
        foreach (request.return_finals[main]) begin
          bit split_ok;
          split_ok = 1;
          foreach (request.return_finals[other]) begin
            int other_unit;
            if (other == main)
              continue;
            other_unit = -1;
            if (request.return_finals[other] == 0)
              split_ok = 0;
            for (int i = 0; i < 4; i++)
              if (request.return_finals[other][i]) begin
                if (other_unit < 0)
                  other_unit = request.unit[i];
                else if (request.unit[i] != other_unit)
                  split_ok = 0;
              end
          end
          if (split_ok)
            split_found = 1;
        end
        expect_true(split_found, $sformatf("%s: a later return carries more than one parked lane", request.describe()));
      end
      if (request.op == OP_LOAD && !parked && !request.mbist_overlap)
        timed_loads.push_back(request);
      request.finished = 1;
      requests_finished++;
      outstanding.delete(request.tag);
      if (finished_now.size() != 0 && finished_now[0].last_return_cycle != now)
        finished_now.delete();
      finished_now.push_back(request);
    endfunction

    // Raster port

    function void issue_accepted(issue_record record, longint cycle);
      record.accept_cycle = cycle;
      record.ticketed = 0;
      pending_issues.push_back(record);
    endfunction

    function void on_ticket(longint cycle, bit [11:0] tickets);
      issue_record record;
      if (pending_issues.size() == 0) begin
        fail($sformatf("rast_ticket_valid without an accepted issue (tickets %h)", tickets));
        return;
      end
      record = pending_issues.pop_front();
      for (int i = 0; i < 4; i++) begin
        int p;
        p = quad_pixel(record.quad, i);
        if (record.covered[i]) begin
          tickets_compared++;
          expect_true(count[p] < 7, $sformatf("quad %0d pixel %0d: ticket given while seven fragments were in flight", record.quad, i));
          expect_true(tickets[3*i +: 3] == 3'(head[p] + count[p]),
                      $sformatf("quad %0d pixel %0d: ticket %0d, expected %0d", record.quad, i, tickets[3*i +: 3], 3'(head[p] + count[p])));
          if (count[p] < 7)
            count[p]++;
        end
        else
          expect_true(tickets[3*i +: 3] == 0, $sformatf("quad %0d pixel %0d: uncovered ticket %0d not zero", record.quad, i, tickets[3*i +: 3]));
      end
      record.tickets = tickets;
      record.ticket_cycle = cycle;
      record.ticketed = 1;
    endfunction

    function void on_release(int quad, bit [3:0] covered);
      for (int i = 0; i < 4; i++) begin
        int p;
        if (!covered[i])
          continue;
        p = quad_pixel(quad, i);
        if (count[p] == 0)
          order_error[i] = 1;
        else begin
          head[p] = head[p] + 1;
          count[p]--;
          last_release_edge[p] = now;
        end
      end
    endfunction

    // Tile port

    function void tile_pixels(int index, output int even_pixel, output int odd_pixel);
      even_pixel = pixel_at(2 * ((index >> 2) & 15), (index >> 6) & 31);
      odd_pixel = pixel_at(2 * ((index >> 2) & 15) + 1, (index >> 6) & 31);
    endfunction

    function void tile_command(bit write, int index, bit [255:0] data);
      int pixels [2];
      int s;
      s = index & 3;
      tile_pixels(index, pixels[0], pixels[1]);
      tile_edges.push_back(now);
      if (write) begin
        for (int h = 0; h < 2; h++) begin
          mem[pixels[h]][s] = data[128*h +: 128];
          known[pixels[h]][s] = !mbist_window;
          uniform[pixels[h]] = 0;
        end
      end
      else begin
        tile_expect entry;
        entry = new();
        entry.index = index;
        for (int h = 0; h < 2; h++) begin
          entry.data[128*h +: 128] = mem[pixels[h]][s];
          entry.known[h] = known[pixels[h]][s];
        end
        tile_reads.push_back(entry);
      end
    endfunction

    function void on_tile_response(bit [255:0] data);
      tile_expect entry;
      if (tile_reads.size() == 0) begin
        fail("tile response without an outstanding read");
        return;
      end
      entry = tile_reads.pop_front();
      for (int h = 0; h < 2; h++)
        if (entry.known[h]) begin
          tile_reads_compared++;
          expect_true(data[128*h +: 128] == entry.data[128*h +: 128],
                      $sformatf("tile read of index %0d half %0d returned %h, expected %h", entry.index, h, data[128*h +: 128], entry.data[128*h +: 128]));
        end
    endfunction

    // Give the latency bound of a load that did not park: 8 cycles plus one for each cause of contention.
    function int latency_bound(lsu_request request, output string detail);
      longint returned;
      int own;
      int ahead;
      int tiles;
      int wakes;
      int woken_ahead;
      string causes;
      returned = request.first_return_cycle;
      own = request.extra_cycles;
      ahead = 0;
      causes = "";
      foreach (request.ahead[a])
        if (request.ahead[a].extra_cycles != 0) begin
          ahead += request.ahead[a].extra_cycles;
          causes = {causes, $sformatf(" tag %0d (%0d)", request.ahead[a].tag, request.ahead[a].extra_cycles)};
        end
      tiles = 0;
      foreach (tile_edges[t])
        if (tile_edges[t] >= request.accept_cycle - TILE_BEFORE && tile_edges[t] <= returned)
          tiles++;

      // A woken lane whose return is seen at the load's acceptance edge has not returned yet.
      wakes = 0;
      woken_ahead = 0;
      foreach (wake_edges[w])
        if (wake_edges[w] >= request.accept_cycle && wake_edges[w] <= returned)
          wakes++;
        else if (wake_edges[w] < request.accept_cycle && wake_return_edges[w] >= request.accept_cycle)
          woken_ahead++;
      detail = $sformatf("%0d extra bank cycles of its own, %0d of %0d requests ahead,%s %0d tile commands, %0d wake-ups and %0d lanes woken before it, not yet returned",
                         own, ahead, request.ahead.size(), causes, tiles, wakes, woken_ahead);
      return LOAD_LATENCY + own + ahead + tiles + wakes + woken_ahead;
    endfunction

    // Hold every load that did not park to its latency bound.
    function int judge_latency(string what);
      int failures;
      failures = 0;
      foreach (timed_loads[k]) begin
        lsu_request request;
        longint latency;
        int bound;
        string detail;
        request = timed_loads[k];
        latency = request.first_return_cycle - request.accept_cycle;
        bound = latency_bound(request, detail);
        loads_judged++;
        if (bound == LOAD_LATENCY) begin
          if (latency > load_latency_max) begin
            load_latency_max = latency;
            load_latency_worst = $sformatf("%s accepted at %0d", request.describe(), request.accept_cycle);
          end
        end
        else begin
          loads_contended++;
          if (latency > contended_latency_max)
            contended_latency_max = latency;
        end
        if (bound - latency < latency_margin_min)
          latency_margin_min = int'(bound - latency);
        checks++;
        if (latency > bound) begin
          failures++;
          fail($sformatf("%s: %s accepted at %0d returned after %0d cycles, bound %0d: %s",
                         what, request.describe(), request.accept_cycle, latency, bound, detail));
        end
      end
      timed_loads.delete();
      return failures;
    endfunction

    function bit quiet();
      return outstanding.size() == 0 && pending_issues.size() == 0 && tile_reads.size() == 0;
    endfunction

    function void report_outstanding();
      foreach (outstanding[tag]) begin
        lsu_request request;
        request = outstanding[tag];
        fail($sformatf("%s accepted at %0d never completed (returns %0d, final %b%b%b%b)", request.describe(), request.accept_cycle,
                       request.returns, request.final_seen[3], request.final_seen[2], request.final_seen[1], request.final_seen[0]));
      end
      if (pending_issues.size() != 0)
        fail($sformatf("%0d accepted issues never got tickets", pending_issues.size()));
      if (tile_reads.size() != 0)
        fail($sformatf("%0d accepted tile reads never returned", tile_reads.size()));
    endfunction
  endclass

endpackage

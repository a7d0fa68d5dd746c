`timescale 1ns/1ps
// Stimulus of the testbench: the run plan, its calendar, the updates and the link queues
package reconciler_stimulus_pkg;

  import reconciler_model_pkg::*;

  typedef struct {
    int link;
    int domain;
    int group;
    longint relative;
    int update_class;
  } staged_t;

  class reconciler_stimulus;

    reconciler_model model;
    int domains = 16;

    longint unsigned seed = 1;
    longint unsigned random_state [4] = '{0, 0, 0, 0};
    int link_queue [4][$];
    int link_minimum [4][$];
    bit link_in_update [4] = '{0, 0, 0, 0};
    int link_current [4] = '{0, 0, 0, 0};
    bit link_previous_valid [4] = '{0, 0, 0, 0};
    logic [47:0] link_previous_time [4];
    int plan_period [16];
    int plan_offset [16];
    logic [47:0] plan_start = 0;
    int plan_length = 1;
    logic [31:0] plan_calendar [1024];
    logic [3:0] plan_link_enable = 4'hf;
    logic [15:0] plan_disabled = 0;
    int plan_credit [4] = '{64, 64, 64, 64};
    longint word_cycle [$];
    int word_target [$];
    int word_port [$];

    staged_t staged [$];

    function new(reconciler_model shared_model);
      model = shared_model;
    endfunction

    function longint unsigned mix(longint unsigned x);
      x = x + 64'h9e37_79b9_7f4a_7c15;
      x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
      return x ^ (x >> 31);
    endfunction

    function longint unsigned random64(int stream);
      random_state[stream] = random_state[stream] + 1;
      return mix(random_state[stream] ^ mix(seed * 4 + longint'(stream)));
    endfunction

    function int random_range(int stream, int low, int high);
      if (high <= low)
        return low;
      return low + int'(random64(stream) % longint'(high - low + 1));
    endfunction

    function bit chance(int stream, int percent);
      if (percent <= 0)
        return 0;
      if (percent >= 100)
        return 1;
      return random_range(stream, 0, 99) < percent;
    endfunction

    function logic [63:0] header_flit(int id);
      logic [63:0] flit;
      flit[63:60] = model.u_domain[id][3:0];
      flit[59:57] = model.u_group[id][2:0];
      flit[56:48] = 9'(random64(1));
      flit[47:0] = model.u_time[id];
      return flit;
    endfunction

    function void minimum_push(int n, int id);
      longint edge_time;
      edge_time = model.edge_of(id);
      if (edge_time == NEVER)
        return;
      while (link_minimum[n].size() > 0 && model.edge_of(link_minimum[n][link_minimum[n].size() - 1]) >= edge_time)
        void'(link_minimum[n].pop_back());
      link_minimum[n].push_back(id);
    endfunction

    function void minimum_leave(int n, int id);
      if (link_minimum[n].size() > 0 && link_minimum[n][0] == id)
        void'(link_minimum[n].pop_front());
    endfunction

    function void rebuild_minimum();
      for (int n = 0; n < 4; n++) begin
        link_minimum[n].delete();
        if (link_in_update[n])
          minimum_push(n, link_current[n]);
        foreach (link_queue[n][i])
          minimum_push(n, link_queue[n][i]);
      end
    endfunction

    function void queue_update(int id);
      int n;
      n = model.u_link[id];
      link_queue[n].push_back(id);
      minimum_push(n, id);
    endfunction

    // The class of an update follows the resets around its header
    function void classify_header(int n, int id, bit core_in_reset, bit core_reset_ending);
      int cls;
      if (core_in_reset) begin
        model.make_discard(id);
      end else if (core_reset_ending) begin
        if (model.u_class[id] == CLASS_RELEASE || model.u_class[id] == CLASS_MAYBE)
          model.make_maybe(id, model.r_run ? model.epoch : model.epoch + 1);
      end
      cls = model.u_class[id];
      if (cls == CLASS_RELEASE || cls == CLASS_MAYBE || cls == CLASS_LATE || cls == CLASS_BAD) begin
        if (link_previous_valid[n] && model.signed48(model.u_time[id] - link_previous_time[n]) < 0)
          model.order_error();
        link_previous_valid[n] = 1;
        link_previous_time[n] = model.u_time[id];
      end
      model.u_header_ns[id] = $realtime;
    endfunction

    function longint grant_bound();
      longint bound;
      longint edge_time;
      bound = NEVER;
      for (int n = 0; n < 4; n++)
        if (link_minimum[n].size() > 0) begin
          edge_time = model.edge_of(link_minimum[n][0]);
          if (edge_time < bound)
            bound = edge_time;
        end
      return bound;
    endfunction

    function int gcd(int a, int b);
      int t;
      while (b != 0) begin
        t = a % b;
        a = b;
        b = t;
      end
      return a;
    endfunction

    // Calendar of one hyperperiod from the periods and first-edge offsets
    function void build_calendar();
      longint hyperperiod;
      int mask;
      int previous;
      int count;
      int times [$];
      int masks [$];
      hyperperiod = 1;
      for (int d = 0; d < 16; d++)
        if (plan_period[d] != 0)
          hyperperiod = hyperperiod / gcd(int'(hyperperiod), plan_period[d]) * plan_period[d];
      for (int tau = 0; tau < hyperperiod; tau++) begin
        mask = 0;
        for (int d = 0; d < 16; d++)
          if (plan_period[d] != 0 && tau >= plan_offset[d] && (tau - plan_offset[d]) % plan_period[d] == 0)
            mask = mask | (1 << d);
        if (mask != 0 || tau == 0) begin
          times.push_back(tau);
          masks.push_back(mask);
        end
      end
      count = times.size();
      if (count > 1024)
        model.fail($sformatf("bench: calendar of %0d instants", count));
      plan_length = count;
      previous = times[count - 1];
      for (int i = 0; i < count; i++) begin
        plan_calendar[i][31:16] = masks[i];
        plan_calendar[i][15:0] = (i == 0) ? int'(hyperperiod) - previous : times[i] - times[i - 1];
      end
    endfunction

    function void plan_uniform(int domains, int period, logic [47:0] start);
      for (int d = 0; d < 16; d++) begin
        plan_period[d] = (d < domains) ? period : 0;
        plan_offset[d] = 0;
      end
      plan_start = start;
      build_calendar();
    endfunction

    function logic [63:0] new_value();
      logic [63:0] value;
      value = random64(0);
      while (model.id_of_value.exists(value))
        value = random64(0);
      return value;
    endfunction

    function int epoch_for_new();
      return model.r_run ? model.epoch : model.epoch + 1;
    endfunction

    // Updates are staged, then queued in timestamp order on each link
    function void stage(int link, int domain, int group, longint relative, int update_class);
      staged_t item;
      item.link = link;
      item.domain = domain;
      item.group = group;
      item.relative = relative;
      item.update_class = update_class;
      staged.push_back(item);
    endfunction

    function int send_now(int link, int domain, int group, longint relative, int update_class);
      int id;
      id = model.add_update(link, domain, group, model.epoch_start + relative[47:0], new_value(), update_class,
                            epoch_for_new());
      queue_update(id);
      return id;
    endfunction

    function void flush_staged();
      staged_t ordered [$];
      for (int n = 0; n < 4; n++) begin
        ordered.delete();
        foreach (staged[i])
          if (staged[i].link == n)
            ordered.push_back(staged[i]);
        // The key is compared unsigned by the simulator, so it is moved above zero
        ordered.sort() with (item.relative + 64'sh4000_0000_0000_0000);
        foreach (ordered[i])
          void'(send_now(n, ordered[i].domain, ordered[i].group, ordered[i].relative, ordered[i].update_class));
      end
      staged.delete();
    endfunction

    // A timestamp that lands on the given instant for domain d
    function longint time_for(int instant, int domain);
      return model.inst_time[instant] - longint'(random_range(0, 1, model.epoch_period[domain]));
    endfunction

    function int pick_link(int mode, int domain, int group);
      if (mode >= 0)
        return mode;
      if (mode == -1)
        return (domain * 8 + group) % 4;
      return random_range(0, 0, 3);
    endfunction

    // Words for instants first..last: every due (domain, group) with the given chance
    function int plan_words(int first, int last, int percent, int link_mode);
      int count;
      count = 0;
      for (int j = first; j <= last; j++)
        for (int d = 0; d < 16; d++)
          if (model.inst_mask[j][d] && model.r_domain_enable[d])
            for (int g = 0; g < 8; g++)
              if (chance(0, percent)) begin
                stage(pick_link(link_mode, d, g), d, g, time_for(j, d), CLASS_RELEASE);
                count++;
              end
      flush_staged();
      return count;
    endfunction

    function logic [47:0] absolute(longint relative);
      return model.epoch_start + relative[47:0];
    endfunction

    function int due_domain(int instant);
      int domains [$];
      for (int d = 0; d < 16; d++)
        if (model.inst_mask[instant][d] && model.r_domain_enable[d])
          domains.push_back(d);
      if (domains.size() == 0)
        return -1;
      return domains[random_range(0, 0, domains.size() - 1)];
    endfunction

    // Words per core cycle at both ports between the first and last word of the given instants
    function real drain_rate(int first_instant, int last_instant, output longint first, output longint last);
      longint words;
      first = NEVER;
      last = 0;
      foreach (word_cycle[i])
        if (word_target[i] >= first_instant && word_target[i] <= last_instant) begin
          if (word_cycle[i] < first)
            first = word_cycle[i];
          if (word_cycle[i] > last)
            last = word_cycle[i];
        end
      words = 0;
      foreach (word_cycle[i])
        if (word_cycle[i] >= first && word_cycle[i] <= last)
          words++;
      if (last < first)
        return 0.0;
      return real'(words) / real'(last - first + 1);
    endfunction

    function void clear_words();
      word_cycle.delete();
      word_target.delete();
      word_port.delete();
    endfunction

  endclass

endpackage

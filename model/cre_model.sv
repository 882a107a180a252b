// ============================================================================
// cre_model.sv : transaction-level reference model of the block
// ============================================================================

`timescale 1ns/1ps

package cre_model_pkg;

  // --------------------------------------------------------------------------
  // One issue of a group: a barrier round, a release or a descriptor
  // --------------------------------------------------------------------------
  class cre_issue;
    int unsigned id;
    int          group;
    int          bank;
    bit          multicast;
    bit          releasing;
    int          slot;
    int          number;
    bit [63:0]   copy;
    bit [63:0]   ports;
    bit [63:0]   seen;
    int          copies;
    int          observed;
    bit          made;
    bit          retired;
    longint      created;
    longint      first_seen;
    longint      last_seen;
    longint      settle;
  endclass

  // --------------------------------------------------------------------------
  // Block model
  // --------------------------------------------------------------------------
  class cre_model;

    // build options
    int          lanes;
    bit          final_drop;
    bit          track;
    bit          keep_fresh;
    cre_issue    fresh [$];
    longint      now;

    // tables, kept through every reset
    bit [63:0]   header [1024];
    bit [63:0]   bitmap [1024][8];

    // group state, issues made as soon as they can be
    bit          enable   [1024];
    bit [1:0]    epoch    [1024];
    int          current  [1024];
    int          count    [1024][8];
    int          recorded [1024][8];
    int          completions [1024][8];
    int          releases [1024];
    int          issued   [1024];

    // what the egress has shown of each group
    bit [1:0]    epoch_base   [1024];
    int          made_known   [1024][8];
    int          releases_done [1024];
    cre_issue    open_issues  [1024][$];
    int          settle_groups [$];
    int          multicast_open [1024];
    longint      settled_at [1024];

    // expected copies
    cre_issue    barrier_fifo [int][$];
    cre_issue    multicast_map [longint];
    int unsigned next_id;
    longint      copies_expected;
    longint      copies_observed;
    int unsigned issues_made;

    // order of each bank's issues at each port
    int unsigned port_history [int][$];
    bit          order_pairs [longint];

    // counters and interrupt events
    int unsigned notify_count   [4];
    int unsigned drop_count     [4];
    int unsigned reserved_count [4];
    int unsigned reserved_pending;
    int unsigned overflow_count;
    bit [3:0]    events;

    function new(int lane_count, bit final_revision, bit keep_expectations);
      lanes      = lane_count;
      final_drop = final_revision;
      track      = keep_expectations;
      keep_fresh = 1'b0;
      now        = 0;
      next_id    = 1;
      for (int g = 0; g < 1024; g++) begin
        header[g] = '0;
        for (int s = 0; s < 8; s++)
          bitmap[g][s] = '0;
      end
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------
    function int rounds_of(int g);
      return int'(header[g][3:1]) + 1;
    endfunction

    function int expected_of(int g, int r);
      int e;
      e = int'(header[g][4 + 7*r +: 7]);
      return (e == 0) ? 1 : e;
    endfunction

    function bit class_of(int g);
      return final_drop ? header[g][60] : 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: counts, state, counters and everything in flight are lost
    // ------------------------------------------------------------------------
    function void reset_core();
      for (int g = 0; g < 1024; g++) begin
        enable[g]        = header[g][0];
        epoch[g]         = header[g][62:61];
        epoch_base[g]    = header[g][62:61];
        current[g]       = 0;
        releases[g]      = 0;
        issued[g]        = 0;
        releases_done[g] = 0;
        open_issues[g].delete();
        multicast_open[g] = 0;
        settled_at[g]     = now;
        for (int r = 0; r < 8; r++) begin
          count[g][r]       = 0;
          recorded[g][r]    = 0;
          completions[g][r] = 0;
          made_known[g][r]  = 0;
        end
      end
      settle_groups.delete();
      barrier_fifo.delete();
      multicast_map.delete();
      port_history.delete();
      order_pairs.delete();
      copies_expected = 0;
      copies_observed = 0;
      for (int b = 0; b < 4; b++) begin
        notify_count[b]   = 0;
        drop_count[b]     = 0;
        reserved_count[b] = 0;
      end
      overflow_count   = 0;
      reserved_pending = 0;
      events           = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Table writes and the reads they imply
    // ------------------------------------------------------------------------
    function void table_write(int g, int t, bit [63:0] data);
      if (t < 8) begin
        bitmap[g][t] = data;
      end else if (t == 8) begin
        if (data[0] && !enable[g]) begin
          epoch[g]         = data[62:61];
          epoch_base[g]    = data[62:61];
          current[g]       = 0;
          releases[g]      = 0;
          issued[g]        = 0;
          releases_done[g] = 0;
          for (int r = 0; r < 8; r++) begin
            count[g][r]       = 0;
            recorded[g][r]    = 0;
            completions[g][r] = 0;
            made_known[g][r]  = 0;
          end
        end
        header[g] = data;
        enable[g] = data[0];
      end
    endfunction

    // Group state is only known while nothing of the group is open.
    function bit [63:0] table_expected(int g, int t, output bit known, output bit [63:0] mask);
      bit [63:0] word;
      known = 1;
      mask  = '1;
      word  = '0;
      if (t < 8) begin
        word = bitmap[g][t];
      end else if (t == 8) begin
        word = header[g];
      end else if (t == 9) begin
        known      = group_settled(g);
        mask       = 64'h0000_0000_00FF_FFF7;
        word[2:0]  = current[g][2:0];
        word[4]    = enable[g];
        word[6:5]  = epoch[g];
        word[7]    = 1'b1;
        for (int r = 0; r < 8; r++)
          word[8 + 2*r +: 2] = recorded[g][r][1:0];
      end
      return word;
    endfunction

    // Multicast copies count as the group's own, so they keep it busy too.
    function bit group_settled(int g);
      return open_issues[g].size() == 0 && multicast_open[g] == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ingress words, in the order in which the links transferred them
    // ------------------------------------------------------------------------
    function string accept(bit [95:0] word);
      int        g;
      int        b;
      int        r;
      bit [1:0]  e;
      g = int'(word[55:46]);
      b = g % 4;
      if (word[95]) begin
        reserved_count[b]++;
        reserved_pending++;
        events[2] = 1'b1;
        return "reserved";
      end
      if (word[94]) begin
        if (!enable[g]) begin
          drop(b);
          return "drop";
        end
        make_multicast(g, int'(word[60:58]), word[45:0]);
        return "multicast";
      end
      r = int'(word[60:58]);
      e = word[57:56];
      if (!enable[g] || r >= rounds_of(g) || (e != epoch[g] && e != epoch[g] + 2'd1)) begin
        drop(b);
        return "drop";
      end
      notify_count[b]++;
      count[g][r]++;
      if (count[g][r] >= expected_of(g, r)) begin
        count[g][r] = 0;
        completions[g][r]++;
        if (recorded[g][r] == 2) begin
          overflow_count++;
          events[1] = 1'b1;
          return "overflow";
        end
        recorded[g][r]++;
        issue_rounds(g);
        return "complete";
      end
      return "count";
    endfunction

    function void drop(int b);
      drop_count[b]++;
      events[0] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Issues
    // ------------------------------------------------------------------------
    function cre_issue new_issue(int g, bit [63:0] ports, bit [63:0] copy);
      cre_issue is;
      is            = new;
      is.id         = next_id++;
      is.group      = g;
      is.bank       = g % 4;
      is.ports      = ports;
      is.seen       = '0;
      is.copies     = $countones(ports);
      is.observed   = 0;
      is.copy       = copy;
      is.made       = 0;
      is.retired    = 0;
      is.created    = now;
      is.first_seen = -1;
      is.last_seen  = -1;
      is.settle     = -1;
      issues_made++;
      copies_expected += is.copies;
      if (keep_fresh)
        fresh.push_back(is);
      return is;
    endfunction

    function void issue_rounds(int g);
      cre_issue  is;
      bit [63:0] copy;
      int        c;
      bit        last;
      while (recorded[g][current[g]] > 0) begin
        c = current[g];
        recorded[g][c]--;
        last = (c == rounds_of(g) - 1);
        copy = '0;
        copy[63]    = class_of(g);
        copy[62]    = 1'b0;
        copy[61]    = last;
        copy[60:58] = last ? 3'd0 : 3'(c + 1);
        copy[57:56] = epoch[g];
        copy[55:46] = 10'(g);
        is = new_issue(g, bitmap[g][c], copy);
        is.releasing = last;
        is.slot      = c;
        is.number    = issued[g]++;
        if (track) begin
          open_issues[g].push_back(is);
          for (int p = 0; p < 64; p++)
            if (is.ports[p])
              barrier_fifo[p * 1024 + g].push_back(is);
          if (open_issues[g].size() == 1 && is.copies == 0)
            start_settle(is);
        end
        if (last) begin
          releases[g]++;
          epoch[g]   = epoch[g] + 2'd1;
          current[g] = 0;
        end else begin
          current[g] = c + 1;
        end
      end
    endfunction

    function void make_multicast(int g, int slot, bit [45:0] payload);
      cre_issue  is;
      bit [63:0] copy;
      copy = '0;
      copy[63]    = class_of(g);
      copy[62]    = 1'b1;
      copy[60:58] = 3'(slot);
      copy[55:46] = 10'(g);
      copy[45:0]  = payload;
      is = new_issue(g, bitmap[g][slot], copy);
      is.multicast = 1'b1;
      is.slot      = slot;
      if (track && is.copies > 0) begin
        multicast_map[longint'(payload)] = is;
        multicast_open[g] += is.copies;
      end
    endfunction

    // A zero-copy issue shows nothing at the egress, so it is taken as made
    // a fixed time after the issue in front of it is known to be accepted.
    function void start_settle(cre_issue is);
      is.settle = now + 64;
      settle_groups.push_back(is.group);
    endfunction

    function void tick(longint cycle);
      int keep [$];
      int g;
      now = cycle;
      if (settle_groups.size() == 0)
        return;
      foreach (settle_groups[i]) begin
        g = settle_groups[i];
        if (open_issues[g].size() > 0 && open_issues[g][0].copies == 0 && open_issues[g][0].settle >= 0) begin
          if (open_issues[g][0].settle <= now)
            retire_front(g);
          else
            keep.push_back(g);
        end
      end
      settle_groups = keep;
    endfunction

    function void retire_front(int g);
      cre_issue is;
      is = open_issues[g].pop_front();
      is.retired = 1;
      if (!is.made) begin
        is.made = 1;
        made_known[g][is.slot]++;
      end
      if (is.releasing)
        releases_done[g]++;
      if (open_issues[g].size() > 0 && open_issues[g][0].copies == 0)
        start_settle(open_issues[g][0]);
      if (group_settled(g))
        settled_at[g] = now;
    endfunction

    // ------------------------------------------------------------------------
    // Egress words
    // ------------------------------------------------------------------------
    function string observe(int link, bit [79:0] word);
      bit [63:0] copy;
      int        p;
      int        g;
      cre_issue  is;
      string     msg;
      copy = word[63:0];
      p    = link * 8 + int'(word[78:76]);
      g    = int'(copy[55:46]);
      msg  = "";
      if (word[75:64] != 0)
        msg = $sformatf("link %0d: reserved bits 75:64 = %h", link, word[75:64]);
      if (word[79] != copy[63])
        msg = $sformatf("link %0d: class bit 79 = %b but copy bit 63 = %b", link, word[79], copy[63]);
      if (!final_drop && copy[63])
        msg = $sformatf("link %0d: class bit set in the base revision", link);
      if (copy[62]) begin
        if (!multicast_map.exists(longint'(copy[45:0])))
          return $sformatf("port %0d: multicast copy %h matches no descriptor", p, copy);
        is = multicast_map[longint'(copy[45:0])];
        if (copy != is.copy)
          return $sformatf("port %0d: multicast copy %h, expected %h", p, copy, is.copy);
        if (!is.ports[p])
          return $sformatf("port %0d: multicast copy %h to a port outside bitmap %h", p, copy, is.ports);
        if (is.seen[p])
          return $sformatf("port %0d: multicast copy %h sent twice", p, copy);
      end else begin
        if (!barrier_fifo.exists(p * 1024 + g) || barrier_fifo[p * 1024 + g].size() == 0)
          return $sformatf("port %0d: barrier copy %h (group %0d round %0d epoch %0d release %0d) not expected",
                           p, copy, g, copy[60:58], copy[57:56], copy[61]);
        is = barrier_fifo[p * 1024 + g].pop_front();
        if (copy != is.copy)
          msg = $sformatf("port %0d: barrier copy %h (round %0d epoch %0d release %0d), expected %h (round %0d epoch %0d release %0d)",
                          p, copy, copy[60:58], copy[57:56], copy[61], is.copy, is.copy[60:58], is.copy[57:56], is.copy[61]);
      end
      is.seen[p] = 1'b1;
      is.observed++;
      copies_observed++;
      if (is.first_seen < 0)
        is.first_seen = now;
      is.last_seen = now;
      if (msg == "")
        msg = check_order(is, p, int'(copy[63]));
      if (is.multicast) begin
        multicast_open[g]--;
        if (is.observed == is.copies)
          multicast_map.delete(longint'(copy[45:0]));
        if (group_settled(g))
          settled_at[g] = now;
      end else begin
        learn(is);
      end
      return msg;
    endfunction

    // Issues of one bank reach every port in one order.
    function string check_order(cre_issue is, int p, int class_bit);
      int key;
      int unsigned earlier;
      key = (is.bank * 64 + p) * 2 + class_bit;
      if (!port_history.exists(key))
        port_history[key] = {};
      for (int i = 0; i < port_history[key].size(); i++) begin
        earlier = port_history[key][i];
        if (order_pairs.exists({32'(is.id), 32'(earlier)}))
          return $sformatf("port %0d: bank %0d issues %0d and %0d reach this port in the opposite order to another port",
                           p, is.bank, earlier, is.id);
        order_pairs[{32'(earlier), 32'(is.id)}] = 1'b1;
      end
      port_history[key].push_back(is.id);
      if (port_history[key].size() > 8)
        void'(port_history[key].pop_front());
      return "";
    endfunction

    // A copy of an issue proves every earlier issue of its group accepted.
    function void learn(cre_issue is);
      int g;
      g = is.group;
      if (is.retired)
        return;
      if (!is.made) begin
        is.made = 1;
        made_known[g][is.slot]++;
      end
      while (open_issues[g].size() > 0 && open_issues[g][0] != is)
        retire_front(g);
      if (open_issues[g].size() > 0 && open_issues[g][0] == is && is.observed == is.copies)
        retire_front(g);
    endfunction

    // ------------------------------------------------------------------------
    // Queries of the testbench
    // ------------------------------------------------------------------------
    function longint outstanding();
      return copies_expected - copies_observed;
    endfunction

    function string missing_report(int limit);
      string s;
      int    n;
      s = "";
      n = 0;
      foreach (barrier_fifo[key]) begin
        for (int i = 0; i < barrier_fifo[key].size(); i++) begin
          if (n < limit)
            s = {s, $sformatf("  port %0d group %0d: barrier copy %h not seen\n", key / 1024, key % 1024, barrier_fifo[key][i].copy)};
          n++;
        end
      end
      foreach (multicast_map[payload]) begin
        if (n < limit)
          s = {s, $sformatf("  group %0d: multicast %h ports %h, seen %h\n", multicast_map[payload].group,
                            multicast_map[payload].copy, multicast_map[payload].ports, multicast_map[payload].seen)};
        n++;
      end
      return s;
    endfunction

    function string missing_by_port();
      int    missing [64];
      string s;
      foreach (missing[p])
        missing[p] = 0;
      foreach (barrier_fifo[key])
        missing[key / 1024] += barrier_fifo[key].size();
      foreach (multicast_map[payload])
        for (int p = 0; p < 64; p++)
          if (multicast_map[payload].ports[p] && !multicast_map[payload].seen[p])
            missing[p]++;
      begin
        int none;
        int part;
        int bar_none;
        none = 0;
        part = 0;
        foreach (multicast_map[payload])
          if (multicast_map[payload].observed == 0)
            none++;
          else
            part++;
        s = $sformatf("  descriptors with no copy seen %0d, with some %0d\n", none, part);
        none = 0;
        begin
          longint first;
          first = -1;
          foreach (multicast_map[payload])
            if (first < 0 || multicast_map[payload].created < first)
              first = multicast_map[payload].created;
          s = {s, $sformatf("  earliest descriptor without copies taken at cycle %0d\n", first)};
        end
        foreach (multicast_map[payload]) begin
          if (none < 6)
            s = {s, $sformatf("  descriptor of group %0d slot %0d taken at cycle %0d: %0d of %0d copies seen\n",
                              multicast_map[payload].group, multicast_map[payload].slot, multicast_map[payload].created,
                              multicast_map[payload].observed, multicast_map[payload].copies)};
          none++;
        end
      end
      s = {s, "  missing per port:"};
      foreach (missing[p])
        s = {s, $sformatf(" %0d", missing[p])};
      return {s, "\n"};
    endfunction

    function bit [1:0] epoch_sure(int g);
      return epoch_base[g] + 2'(releases_done[g]);
    endfunction

  endclass

endpackage

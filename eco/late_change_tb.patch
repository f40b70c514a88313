diff --git a/tb/link_peer.sv b/tb/link_peer.sv
index e2b7d75..d1bf316 100644
--- a/tb/link_peer.sv
+++ b/tb/link_peer.sv
@@ -232,6 +232,7 @@ module link_peer
           fail($sformatf("%s %s flit %0d admitted on fewer than 2 credits", exit_name(LINK),
                          source == SOURCE_HOST ? "local" : "turning", flit_id(tx_flit)));
         if (source == SOURCE_HOST) local_out(LINK, tx_flit, judged);
+        admission_order(LINK, tx_flit, judged);
       end
 
       // transmit side transfer
diff --git a/tb/shuffle_scoreboard_pkg.sv b/tb/shuffle_scoreboard_pkg.sv
index b5fa07b..7033f36 100644
--- a/tb/shuffle_scoreboard_pkg.sv
+++ b/tb/shuffle_scoreboard_pkg.sv
@@ -55,6 +55,18 @@ package shuffle_scoreboard_pkg;
   longint phase_run_start;
   int local_sent[4][64];
 
+  // aged transit, judged only where the test keeps a local flit ready in every slot
+  // A transit flit reaches its landing 6 cycles after its rx transfer (7 for a turn), or one cycle later,
+  // and the age and the aged-head flag are registered, so it shows at tx no sooner than phase_len + 10
+  // cycles after rx and, as a lone head, no later than 2 * phase_len + 10.
+  localparam int AGE_LEAD_STRAIGHT = 10;
+  localparam int AGE_LEAD_TURN = 11;
+  localparam int AGE_LEAD_SLACK = 1;
+  bit age_watch[4];
+  longint age_left[int unsigned];
+  longint age_entered[int unsigned];
+  longint age_transit_shows[4][$];
+
   function automatic void fail(string reason);
     if (!failed) $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
     failed = 1'b1;
@@ -73,6 +85,7 @@ package shuffle_scoreboard_pkg;
     exits = 0;
     phase_check = 1'b0;
     phase_run_start = 0;
+    age_watch = '{0, 0, 0, 0};
     clear_latency();
     core_reset();
     in_reset = 1'b0;
@@ -257,6 +270,7 @@ package shuffle_scoreboard_pkg;
     outside_drops = 0;
     foreach (route_errors[i]) route_errors[i] = 0;
     phase_check = 1'b0;
+    age_watch = '{0, 0, 0, 0};
     phase_len = 64;
     phase_count = 64;
     foreach (entries[i, j]) entries[i][j] = '0;
@@ -338,4 +352,55 @@ package shuffle_scoreboard_pkg;
                      cycle - phase_run_start));
   endfunction
 
+  function automatic int age_lead(int link, int source);
+    return source == opposite(link) ? AGE_LEAD_STRAIGHT : AGE_LEAD_TURN;
+  endfunction
+
+  function automatic void age_watch_start(int link);
+    age_watch[link] = 1'b1;
+    age_transit_shows[link].delete();
+  endfunction
+
+  // admission order with aged transit
+  // A landing head that has seen two phase starts goes ahead of a local flit, and a younger one does not.
+  // A local flit may still pass in the cycle after a flit's latest aged show, and each aged transit flit
+  // shown since then delays the next by one slot.
+  function automatic void admission_order(int link, flit_t flit, bit settled);
+    int unsigned id;
+    int source;
+    longint waited;
+    longint shows[$];
+    id = flit_id(flit);
+    if (!age_watch[link] || !settled || !expected.exists(id)) return;
+    source = expected[id].source;
+    waited = cycle - expected[id].entered;
+
+    // young transit
+    if (source != SOURCE_HOST) begin
+      age_left[id] = cycle;
+      age_entered[id] = expected[id].entered;
+      age_transit_shows[link].push_back(cycle);
+      if (waited < longint'(phase_len + age_lead(link, source)))
+        fail($sformatf("%s flit %0d from %s left %s after %0d cycles, ahead of a local flit before two phase starts of %0d cycles",
+                       source == opposite(link) ? "straight" : "turning", id, exit_name(source), exit_name(link),
+                       waited, phase_len));
+      return;
+    end
+
+    // aged transit still waiting
+    shows = age_transit_shows[link];
+    foreach (expected[other]) begin
+      longint due;
+      int later;
+      if (expected[other].exit_link != link || expected[other].source == SOURCE_HOST || expected[other].shown) continue;
+      due = expected[other].entered + 2 * phase_len + age_lead(link, expected[other].source) + AGE_LEAD_SLACK - 1;
+      later = 0;
+      foreach (shows[i]) if (shows[i] > due) later++;
+      if (cycle > due + later + 1)
+        fail($sformatf("local flit %0d left %s ahead of %s flit %0d from %s, which had waited %0d cycles, past its second phase start (phases of %0d cycles)",
+                       id, exit_name(link), expected[other].source == opposite(link) ? "straight" : "turning", other,
+                       exit_name(expected[other].source), cycle - expected[other].entered, phase_len));
+    end
+  endfunction
+
 endpackage
diff --git a/tb/tb_shuffle_top.sv b/tb/tb_shuffle_top.sv
index d2e8ed8..c3d2791 100644
--- a/tb/tb_shuffle_top.sv
+++ b/tb/tb_shuffle_top.sv
@@ -69,6 +69,9 @@ module tb_shuffle_top;
   logic [31:0] workload_words[WORKLOAD_WORDS];
   logic [31:0] route_words[ROUTE_WORDS];
 
+  // transit flits of the aged-order cases, by egress
+  int unsigned aged_ids[4][$];
+
   shuffle_top dut (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -1086,6 +1089,158 @@ module tb_shuffle_top;
     endcase
   endtask
 
+  // aged transit
+
+  // the destination one hop along a link, which a host flit leaves for on that link and a flit from an X
+  // link turns toward when the link is in Y
+  function automatic logic [7:0] near_dest(node_t node, int link);
+    case (link)
+      LINK_XP: return dest_of((int'(node.x) + 1) % int'(node.size_x), node.y);
+      LINK_XM: return dest_of((int'(node.x) + int'(node.size_x) - 1) % int'(node.size_x), node.y);
+      LINK_YP: return dest_of(node.x, (int'(node.y) + 1) % int'(node.size_y));
+      default: return dest_of(node.x, (int'(node.y) + int'(node.size_y) - 1) % int'(node.size_y));
+    endcase
+  endfunction
+
+  task automatic push_host(logic [7:0] dest);
+    u_host_in.push(int'(dest[3:0]), int'(dest[7:4]));
+  endtask
+
+  // straight when the ingress is opposite the egress, otherwise a turn from X into Y
+  task automatic push_transit(node_t node, int ingress, int egress);
+    logic [7:0] dest;
+    dest = near_dest(node, egress);
+    if (ingress == opposite(egress)) push_straight(node, egress);
+    else push_link(ingress, int'(dest[3:0]), int'(dest[7:4]));
+  endtask
+
+  // one phase whose entry on each given link names the near destination, so that a backlog for it offers
+  // the link a local flit in every slot
+  task automatic aged_tables(node_t node, int links[$], int length);
+    set_run(1'b0);
+    wait_links(1'b0);
+    set_node(node);
+    set_phases(length, 1);
+    foreach (links[i]) begin
+      logic [7:0] dest;
+      dest = near_dest(node, links[i]);
+      set_entry(links[i], 0, phase_entry(int'(dest[3:0]), int'(dest[7:4]), 1'b1, 0));
+    end
+    set_run(1'b1);
+    wait_links(1'b1);
+  endtask
+
+  // local flits held back by tx_ready until each given link has a backlog, then released
+  task automatic local_backlog(node_t node, int links[$], int count);
+    foreach (links[i]) set_ready_mode(links[i], READY_HELD);
+    wait_cycles(4);
+    for (int n = 0; n < count; n++)
+      foreach (links[i]) push_host(near_dest(node, links[i]));
+    while (u_host_in.queued() != 0) @(posedge clk);
+    wait_cycles(40);
+    foreach (links[i]) set_ready_mode(links[i], READY_ALWAYS);
+    wait_cycles(12);
+  endtask
+
+  // one transit flit a step into each given egress, the steps one cycle more than a phase apart, so that
+  // the arrivals cover every offset of the phase and each flit is alone in its landing
+  task automatic age_sweep(node_t node, int egress[$], int ingress[$]);
+    foreach (egress[i]) begin
+      aged_ids[egress[i]].delete();
+      age_watch_start(egress[i]);
+    end
+    for (int n = 0; n < phase_len; n++) begin
+      foreach (egress[i]) begin
+        push_transit(node, ingress[i], egress[i]);
+        aged_ids[egress[i]].push_back(last_id);
+      end
+      wait_cycles(phase_len + 1);
+    end
+    wait_aged_out(4 * phase_len + 40);
+    foreach (egress[i]) age_watch[egress[i]] = 1'b0;
+  endtask
+
+  task automatic wait_aged_out(int limit);
+    int waited;
+    int unsigned ids[$];
+    waited = 0;
+    for (int k = 0; k < 4; k++) begin
+      ids = aged_ids[k];
+      foreach (ids[i])
+        while (!age_left.exists(ids[i])) begin
+          @(posedge clk);
+          waited++;
+          if (waited > limit)
+            fail($sformatf("transit flit %0d not out on %s within %0d cycles while local flits left", ids[i],
+                           exit_name(k), limit));
+        end
+    end
+  endtask
+
+  // each flit of a sweep leaves at the second phase start that its landing entry saw
+  // That is one offset of the phase for every flit, so the waits fall by one a step from
+  // 2 * phase_len + lead - 1 to phase_len + lead, and the flit written just before a phase start waits
+  // least. The lead may be one cycle more where the landing entry is written a cycle after its input
+  // register.
+  function automatic int check_age_sweep(int egress, int ingress);
+    int unsigned ids[$];
+    int lead;
+    int residue;
+    bit offsets[int];
+    string waits;
+    ids = aged_ids[egress];
+    lead = age_lead(egress, ingress);
+    waits = "";
+    foreach (ids[i]) begin
+      offsets[int'(age_entered[ids[i]] % phase_len)] = 1'b1;
+      waits = {waits, $sformatf(" %0d", age_left[ids[i]] - age_entered[ids[i]])};
+    end
+    if (offsets.num() != phase_len)
+      fail($sformatf("testbench: sweep into %s arrived at %0d of %0d offsets of the phase", exit_name(egress),
+                     offsets.num(), phase_len));
+    residue = int'(age_left[ids[0]] % phase_len);
+    for (int shift = 0; shift <= AGE_LEAD_SLACK; shift++) begin
+      bit matched;
+      matched = 1'b1;
+      foreach (ids[i]) begin
+        longint earliest;
+        longint predicted;
+        earliest = age_entered[ids[i]] + phase_len + lead + shift;
+        predicted = earliest + (residue - int'(earliest % phase_len) + phase_len) % phase_len;
+        if (age_left[ids[i]] != predicted) matched = 1'b0;
+      end
+      if (matched) begin
+        $display("aged %s flits into %s: waits%s cycles in phases of %0d", ingress == opposite(egress) ? "straight" : "turning",
+                 exit_name(egress), waits, phase_len);
+        return residue;
+      end
+    end
+    fail($sformatf("%s flits into %s did not leave at the second phase start after their landing write: waits%s cycles in phases of %0d",
+                   ingress == opposite(egress) ? "straight" : "turning", exit_name(egress), waits, phase_len));
+    return -1;
+  endfunction
+
+  // after the flits held at the transmit side, every aged transit flit leaves ahead of the local flits, and
+  // straight and turn flits alternate while both wait
+  function automatic void check_aged_first(int link, int sources[$], int held, int straight, int turn);
+    int total;
+    int previous;
+    total = straight + turn;
+    previous = -1;
+    for (int i = held; i < held + total; i++) begin
+      int kind;
+      if (i >= sources.size() || sources[i] == SOURCE_HOST)
+        fail($sformatf("local flit left %s at exit %0d, ahead of %0d aged transit flits held in its landings",
+                       exit_name(link), i, straight + turn));
+      kind = sources[i] == opposite(link) ? 0 : 1;
+      if (i > held && straight > 0 && turn > 0 && kind == previous)
+        fail($sformatf("aged straight and turn flits did not alternate at %s (exit %0d)", exit_name(link), i));
+      if (kind == 0) straight--;
+      else turn--;
+      previous = kind;
+    end
+  endfunction
+
   // core_reset run: rst_n alone in mid-traffic, an access right after, and a long reset with accesses inside
   task automatic test_core_reset();
     node_t node;
@@ -1099,6 +1254,12 @@ module tb_shuffle_top;
     random_traffic(20, 2);
     wait_cycles(1500 + $urandom_range(200));
 
+    // xp held for more than two phases, so that the reset finds its landing full of aged flits
+    // The host stops first to keep a refused beat from waiting across the reset.
+    u_host_in.generate_mode = GENERATE_OFF;
+    u_peer_xp.ready_mode = READY_HELD;
+    wait_cycles(120);
+
     // minimum length, then a core write in the first pclk cycle after the release
     core_reset_pulse(48);
     @(negedge pclk);
@@ -1117,6 +1278,19 @@ module tb_shuffle_top;
     expect_reg(ADDR_NODE, 0);
     expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'hFF);
     for (int k = 0; k < 4; k++) expect_reg(addr_phase_entry(k, 0), 0);
+
+    // landing ages count only the phase starts after the reset
+    // A host beat refused before the reset may hold flits for destinations without a phase here, so the
+    // rest of the backlog is left queued and leaves under the full tables below.
+    quiet_peers();
+    calm_peers();
+    aged_tables(node, '{LINK_XP}, PHASE_LEN_MIN);
+    local_backlog(node, '{LINK_XP}, 120);
+    age_sweep(node, '{LINK_XP}, '{LINK_XM});
+    void'(check_age_sweep(LINK_XP, LINK_XM));
+    set_run(1'b0);
+    wait_links(1'b0);
+
     cover_tables(node, 8, 2);
     bring_up(node);
     random_traffic(20, 2, 2);
@@ -1365,6 +1539,69 @@ module tb_shuffle_top;
         fail($sformatf("a waiting local flit of the current phase left after %0d transit flits", first_local));
     end
 
+    // aged turn head passed by straight flits at 1 credit, then ahead of the local flit at 2
+    u_peer_yp.credit_limit = 1;
+    aged_tables(node, '{LINK_XP, LINK_YP}, PHASE_LEN_MIN);
+    push_transit(node, LINK_XM, LINK_YP);
+    push_host(near_dest(node, LINK_YP));
+    wait_cycles(100);
+    begin
+      longint sent_before;
+      sent_before = u_peer_yp.tx_count;
+      repeat (8) push_transit(node, LINK_YM, LINK_YP);
+      wait_cycles(150);
+      if (u_peer_yp.tx_count - sent_before != 8 || outstanding() != 2)
+        fail($sformatf("yp at 1 credit sent %0d of 8 straight flits with an aged turn flit and a local flit waiting",
+                       u_peer_yp.tx_count - sent_before));
+    end
+    u_peer_yp.exit_sources.delete();
+    u_peer_yp.record_sources = 1'b1;
+    u_peer_yp.credit_limit = BUFFER_SLOTS;
+    drain(2000);
+    u_peer_yp.record_sources = 1'b0;
+    if (u_peer_yp.exit_sources.size() != 2 || u_peer_yp.exit_sources[0] != LINK_XM)
+      fail("local flit left yp ahead of an aged turn flit once yp held 2 credits");
+
+    // aged straight and turn heads go ahead of local flits of the current phase
+    u_peer_yp.ready_mode = READY_HELD;
+    repeat (3) push_host(near_dest(node, LINK_YP));
+    wait_cycles(60);
+    repeat (6) begin
+      push_transit(node, LINK_YM, LINK_YP);
+      push_transit(node, LINK_XM, LINK_YP);
+    end
+    wait_cycles(80);
+    repeat (4) push_host(near_dest(node, LINK_YP));
+    wait_cycles(100);
+    u_peer_yp.exit_sources.delete();
+    u_peer_yp.record_sources = 1'b1;
+    u_peer_yp.ready_mode = READY_ALWAYS;
+    drain(2000);
+    u_peer_yp.record_sources = 1'b0;
+    check_aged_first(LINK_YP, u_peer_yp.exit_sources, 3, 6, 6);
+
+    // eight straight flits fill the xp landing while a local flit waits for every slot (S5)
+    // Each ages from its own landing write, and the seven ahead of it age no later, so the eighth shows
+    // within 2 * phase_len + 10 cycles of its arrival, plus 7 for the flits ahead and 1 of slack.
+    local_backlog(node, '{LINK_XP}, 100);
+    aged_ids[LINK_XP].delete();
+    age_watch_start(LINK_XP);
+    repeat (8) begin
+      push_transit(node, LINK_XM, LINK_XP);
+      aged_ids[LINK_XP].push_back(last_id);
+    end
+    wait_aged_out(4 * phase_len + 60);
+    age_watch[LINK_XP] = 1'b0;
+    begin
+      longint eighth;
+      eighth = age_left[aged_ids[LINK_XP][7]] - age_entered[aged_ids[LINK_XP][7]];
+      $display("S5: the eighth flit of a full xp landing left %0d cycles after its arrival", eighth);
+      if (eighth > 2 * phase_len + AGE_LEAD_STRAIGHT + AGE_LEAD_SLACK - 1 + 7 + 1)
+        fail($sformatf("the eighth flit of a full xp landing took %0d cycles with local flits in every slot, over %0d",
+                       eighth, 2 * phase_len + AGE_LEAD_STRAIGHT + AGE_LEAD_SLACK - 1 + 7 + 1));
+    end
+    drain(2000);
+
     // one-cycle tx_ready drops on every link
     set_run(1'b0);
     wait_links(1'b0);
@@ -1490,6 +1727,36 @@ module tb_shuffle_top;
     drain();
     check_settled();
 
+    // flits held in the yp landings keep their place over a reset of the yp neighbour, and their ages go on
+    // counting phase starts, so they leave ahead of the local flits once tx_ready returns, sooner than a
+    // landing written after the outage could age
+    aged_tables(node, '{LINK_YP}, 16);
+    u_peer_yp.ready_mode = READY_HELD;
+    repeat (3) push_host(near_dest(node, LINK_YP));
+    wait_cycles(40);
+    repeat (6) begin
+      push_transit(node, LINK_YM, LINK_YP);
+      push_transit(node, LINK_XM, LINK_YP);
+    end
+    repeat (6) push_host(near_dest(node, LINK_YP));
+    wait_cycles(40);
+    set_alive(LINK_YP, 1'b0);
+    wait_cycles(80);
+    set_alive(LINK_YP, 1'b1);
+    wait_links(1'b1);
+    wait_cycles(10);
+    u_peer_yp.exit_sources.delete();
+    u_peer_yp.record_sources = 1'b1;
+    u_peer_yp.ready_mode = READY_ALWAYS;
+    drain(2000);
+    u_peer_yp.record_sources = 1'b0;
+    check_aged_first(LINK_YP, u_peer_yp.exit_sources, 3, 6, 6);
+    set_run(1'b0);
+    wait_links(1'b0);
+    cover_tables(node, 8, 0);
+    set_run(1'b1);
+    wait_links(1'b1);
+
     // a short outage of every neighbour with every transmit buffer full; the waiting flits are paid again
     random_traffic(0, 0);
     u_peer_xp.ready_mode = READY_HELD;
@@ -1990,6 +2257,27 @@ module tb_shuffle_top;
       end
     join
     drain(4000);
+
+    // landing ages across phase starts, with a straight flit into each X link and a turning flit into each
+    // Y link at every offset of the phase while each link has a local flit for every slot
+    aged_tables(node, '{LINK_XP, LINK_XM, LINK_YP, LINK_YM}, PHASE_LEN_MIN);
+    local_backlog(node, '{LINK_XP, LINK_XM, LINK_YP, LINK_YM}, 150);
+    age_sweep(node, '{LINK_XP, LINK_XM, LINK_YP, LINK_YM}, '{LINK_XM, LINK_XP, LINK_XP, LINK_XM});
+    begin
+      int residue;
+      residue = check_age_sweep(LINK_XP, LINK_XM);
+      if (check_age_sweep(LINK_XM, LINK_XP) != residue || check_age_sweep(LINK_YP, LINK_XP) != residue
+          || check_age_sweep(LINK_YM, LINK_XM) != residue)
+        fail("aged straight and turning heads left at different offsets of the phase");
+    end
+    drain(2000);
+
+    // the same with a straight flit into each Y link
+    local_backlog(node, '{LINK_YP, LINK_YM}, 150);
+    age_sweep(node, '{LINK_YP, LINK_YM}, '{LINK_YM, LINK_YP});
+    if (check_age_sweep(LINK_YP, LINK_YM) != check_age_sweep(LINK_YM, LINK_YP))
+      fail("aged straight heads of the two Y links left at different offsets of the phase");
+    drain(2000);
     set_run(1'b0);
     wait_links(1'b0);
     set_phases(12, 4);

--- a/tb/lfe_tb.sv
+++ b/tb/lfe_tb.sv
@@ -483,7 +483,7 @@
     end
 
     // the AHB-Lite registers reset at the first edge of rst_n
-    if (!rst_n && reset_edges > 1 && (!ahb_hreadyout || ahb_hresp)) begin
+    if (!rst_n && !scan_en && reset_edges > 1 && (!ahb_hreadyout || ahb_hresp)) begin
       fail("AHB slave not ready and OKAY in reset");
     end
     if (rst_n && !ports_open && enq_ready == '1 && deq_ready == '1) begin
@@ -655,7 +655,8 @@
           fail($sformatf("AHB transfer to %h never completed", ahb_data_request.address));
         end
       end
-    end else if (unknown_armed && (!ahb_hreadyout || ahb_hresp)) begin
+    end else if (unknown_armed && (rst_n || (!scan_en && reset_edges > 1)) && (!ahb_hreadyout || ahb_hresp)) begin
+      // a scan shift loads the AHB registers too, so they are judged again from the second edge of rst_n after it
       fail("AHB slave not ready and OKAY with no transfer in its data phase");
     end
     if (ahb_address_valid && ahb_hreadyout) begin
@@ -1663,6 +1664,8 @@
       fail($sformatf("with one re-read slot held the sweep returned at most %0d copies in %0d cycles", best, span));
     end
 
+    eco_hits(plan);
+
     // park the pointer on a full list, then release it with one copy taken in cycle r, which frees the credit
     // for the read of the next cell in r + 1. Dequeues of that cell and the two after it, each one cycle behind
     // the read, leave three stale reads in the slots, and the last one is held past the end of the sweep.
@@ -1691,30 +1694,469 @@
       offset_check($sformatf("stale-read dequeue of slice 0 cell %0d accepted", next + i), cycle, resume + 2 + i);
     end
 
-    // The three reads are stale only if each is in the macro when its dequeue reaches L, which the pointer's
-    // read of next + 3 in r + 4 shows: their re-reads follow it. The held read is a sweep read, so no route
-    // beat may be offered before its copy has been taken.
+    // the hit reads are kept, so the held cell's copy is offered while its dequeues still arrive
     start = cycle;
-    while (plan.returned[0][next + 2] == '0) begin
+    while (!(ret_valid[0] && int'(ret_cell[0]) == next + 2)) begin
       @(negedge clk);
-      if (plan.returned[0][next + 3] == '0 && (plan.returned[0][next] != '0 || plan.returned[0][next + 1] != '0)) begin
-        fail($sformatf("slice 0 returned cell %0d or %0d ahead of cell %0d, so its reads were not stale",
-                       next, next + 1, next + 3));
-      end
       if (route_valid) begin
         fail($sformatf("route beat offered while the stale sweep read of slice 0 cell %0d waits", next + 2));
       end
-      if (cycle - start > 4000) begin
-        fail($sformatf("slice 0 returned no copy of cell %0d", next + 2));
+      if (cycle - start > 40) begin
+        fail($sformatf("slice 0 offered no copy of cell %0d within 40 cycles of its hit", next + 2));
       end
     end
+    ret_mode[0] = READY_LOW;
     for (int s = 0; s < NUM_SLICES; s++) begin
       wait_dequeues(s);
     end
+    hit_last_read(plan);
     wait_idle();
     check_registers();
     set_links(link_down & ~links_of(FAILED));
     wait_idle();
+    hit_then_reset(FAILED, SPARE, 1'b0);
+    set_links(link_down & ~links_of(FAILED));
+    wait_idle();
+    hit_then_reset(FAILED, SPARE, 1'b1);
+  endtask
+
+
+  // ECO revision: a sweep read that a dequeue hits is kept, so slice 0 returns its copies in pointer order
+  int ret_order [$];
+
+  always @(ret_count[0]) begin
+    ret_order.push_back(last_ret_cell[0]);
+  end
+
+  // readies and route valid as the monitor samples them, for the ECO offset checks
+  bit [NUM_SLICES-1:0] enq_ready_seen [128];
+  bit [NUM_SLICES-1:0] deq_ready_seen [128];
+  bit route_valid_seen [128];
+
+  always @(cycle) begin
+    enq_ready_seen[cycle % 128] = enq_ready;
+    deq_ready_seen[cycle % 128] = deq_ready;
+    route_valid_seen[cycle % 128] = route_valid;
+  end
+
+  // slice 0's enq or deq ready in cycles from, from + 1 and so on, against the bits the case assumes
+  function automatic void ready_check(string what, bit enq, longint from, string assumed);
+    string seen;
+    seen = "";
+    for (int i = 0; i < assumed.len(); i++) begin
+      if (from + i > cycle || from + i < cycle - 120) begin
+        fail($sformatf("%s: cycle %0d was not sampled", what, from + i));
+      end
+      seen = {seen, (enq ? enq_ready_seen[(from + i) % 128][0] : deq_ready_seen[(from + i) % 128][0]) ? "1" : "0"};
+    end
+    if (seen != assumed) begin
+      fail($sformatf("%s: slice 0 %s_ready in cycles %0d to %0d was %s, where the case assumes %s", what,
+                     enq ? "enq" : "deq", from, from + assumed.len() - 1, seen, assumed));
+    end
+  endfunction
+
+  task automatic park_pointer(output int next);
+    ret_mode[0] = READY_LOW;
+    wait_cycles(60);
+    if (!ret_valid[0]) begin
+      fail("slice 0 offers no copy with its return port stalled");
+    end
+    next = int'(ret_cell[0]) + INFLIGHT_DEPTH + 1;
+  endtask
+
+  // one copy taken in cycle resume frees the credit for the read of the next cell in resume + 1
+  task automatic release_pointer(output longint resume, input bit once = 1'b0);
+    @(posedge clk);
+    resume = cycle + 1;
+    ret_mode[0] = READY_HIGH;
+    if (once) begin
+      @(posedge clk);
+      ret_mode[0] = READY_LOW;
+    end
+  endtask
+
+  function automatic int order_of(int cell_id, int from);
+    for (int i = from; i < ret_order.size(); i++) begin
+      if (ret_order[i] == cell_id) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic dest_mask_t owed_bit(int cell_id, int skip = 0);
+    for (int d = 0; d < NUM_DEST; d++) begin
+      if (model.residue[0][cell_id][d]) begin
+        if (skip == 0) begin
+          return dest_mask_t'(1) << d;
+        end
+        skip--;
+      end
+    end
+    return '0;
+  endfunction
+
+  // cells that dequeues have emptied give no copy and are passed over
+  task automatic expect_in_order(lfe_plan plan, int from, int first, int count, string what);
+    longint start;
+    int previous;
+    start = cycle;
+    previous = -1;
+    for (int c = first; c < first + count; c++) begin
+      while (plan.returned[0][c] == '0 && model.residue[0][c] != '0) begin
+        @(posedge clk);
+        if (cycle - start > 3000) begin
+          fail($sformatf("%s: slice 0 returned no copy of cell %0d", what, c));
+        end
+      end
+      if (plan.returned[0][c] != '0) begin
+        if (previous >= 0 && order_of(previous, from) > order_of(c, from)) begin
+          fail($sformatf("%s: the copy of slice 0 cell %0d left after that of cell %0d, so its read was replayed",
+                         what, previous, c));
+        end
+        previous = c;
+      end
+    end
+  endtask
+
+  task automatic await_cell(lfe_plan plan, int cell_id);
+    longint start;
+    start = cycle;
+    while (plan.returned[0][cell_id] == '0) begin
+      @(posedge clk);
+      if (cycle - start > 8000) begin
+        fail($sformatf("slice 0 returned no copy of cell %0d", cell_id));
+      end
+    end
+  endtask
+
+  // one dequeue of the read's cell, accepted from cycle go - 5 to go + 3, where go issues the read. Offset +1
+  // hits the read in the bank, +2 meets it in R and the rest find the cell owned or the entry in the list.
+  task automatic hit_offsets(lfe_plan plan, int first);
+    int next;
+    int from;
+    longint resume;
+    int offsets [6] = '{-4, 0, 1, 2, 3, 4};
+    foreach (offsets[i]) begin
+      await_cell(plan, first + 40 * i);
+      park_pointer(next);
+      from = ret_order.size();
+      if (offsets[i] < 0) begin
+        deq_queue[0].push_back(item(next, owed_bit(next)));
+        await_cycle(cycle - offsets[i]);
+      end
+      release_pointer(resume);
+      if (offsets[i] >= 0) begin
+        await_cycle(resume + offsets[i]);
+        deq_queue[0].push_back(item(next, owed_bit(next)));
+      end
+      expect_in_order(plan, from, next - 1, 4, $sformatf("dequeue %0d cycles after the read", offsets[i] - 1));
+      wait_dequeues(0);
+    end
+  endtask
+
+  // two dequeues against one read: the first hits it in the bank, the second meets it in R
+  task automatic hit_twice(lfe_plan plan, int first);
+    int next;
+    int from;
+    longint resume;
+    await_cell(plan, first);
+    park_pointer(next);
+    from = ret_order.size();
+    release_pointer(resume);
+    await_cycle(resume + 2);
+    deq_queue[0].push_back(item(next, owed_bit(next)));
+    deq_queue[0].push_back(item(next, owed_bit(next, 1)));
+    expect_in_order(plan, from, next - 1, 4, "two dequeues against one read");
+    wait_dequeues(0);
+  endtask
+
+  // the read is released by one copy and hit while the return port stalls again on a full list
+  task automatic hit_full_list(lfe_plan plan, int first);
+    int next;
+    int from;
+    longint resume;
+    await_cell(plan, first);
+    park_pointer(next);
+    from = ret_order.size();
+    release_pointer(resume, 1'b1);
+    await_cycle(resume + 2);
+    deq_queue[0].push_back(item(next, owed_bit(next)));
+    wait_dequeues(0);
+    wait_cycles(40);
+    if (!ret_valid[0] || plan.returned[0][next] != '0) begin
+      fail("slice 0 does not hold its copies with the return port stalled");
+    end
+    ret_mode[0] = READY_HIGH;
+    expect_in_order(plan, from, next - 1, 4, "hit with the list full and ret_ready low");
+  endtask
+
+  // moved enqueues of freed cells behind the pointer, each with a dequeue from 1 to 6 cycles after the
+  // enqueue is taken, one of which hits the re-read of its slot in the bank
+  task automatic hit_moved(lfe_plan plan, int first);
+    longint taken;
+    await_cell(plan, first + 8);
+    for (int i = 0; i < 6; i++) begin
+      deq_queue[0].push_back(item(first + i, model.residue[0][first + i]));
+    end
+    wait_dequeues(0);
+    wait_cycles(8);
+    for (int i = 0; i < 6; i++) begin
+      enq_queue[0].push_back(item(first + i, random_mask() | owed_mask_pair()));
+      await_enqueue(0);
+      taken = cycle;
+      await_cycle(taken + 1 + i);
+      deq_queue[0].push_back(item(first + i, owed_bit(first + i)));
+      wait_dequeues(0);
+      wait_cycles(12);
+    end
+    for (int i = 0; i < 6; i++) begin
+      await_cell(plan, first + i);
+    end
+  endtask
+
+  function automatic dest_mask_t owed_mask_pair();
+    return dest_mask_t'(3) << $urandom_range(NUM_DEST - 2);
+  endfunction
+
+  // the last read of the sweep hit in the bank while further dequeues of its cell keep it owned: the route
+  // beats follow at once, since no re-read is left for sweep_done to wait on
+  task automatic hit_last_read(lfe_plan plan);
+    localparam int HOLD = 24;
+    int next;
+    longint resume;
+    longint start;
+    longint closed;
+    longint offered;
+    park_pointer(next);
+    while (next < NUM_CELLS - 1) begin
+      release_pointer(resume, 1'b1);
+      wait_cycles(6);
+      next++;
+    end
+    release_pointer(resume);
+    await_cycle(resume + 2);
+    deq_queue[0].push_back(item(next, owed_bit(next)));
+    for (int i = 0; i < HOLD; i++) begin
+      deq_queue[0].push_back(item(next, unowed(0, next)));
+    end
+    await_dequeue(0);
+    offset_check("last-read hit dequeue accepted", cycle, resume + 2);
+    start = cycle;
+    while (!route_valid) begin
+      @(posedge clk);
+      if (cycle - start > 60) begin
+        fail("no route beat within 60 cycles of a hit on the last sweep read");
+      end
+    end
+    wait_cycles(2);
+
+    // slice 0 sweeps last, so sweep_done of its last read in r + 6 closes the ports in r + 9 and offers
+    // the route beat in r + 17
+    closed = -1;
+    offered = -1;
+    for (longint c = cycle - 1; c > resume + 2; c--) begin
+      if (enq_ready_seen[c % 128] == '0 && enq_ready_seen[(c - 1) % 128] == '1) begin
+        closed = c;
+      end
+      if (route_valid_seen[c % 128] && !route_valid_seen[(c - 1) % 128]) begin
+        offered = c;
+      end
+    end
+    offset_check("enqueue ports closed after the last sweep read", closed, resume + 9);
+    offset_check("route beat after the last sweep read offered", offered, resume + 17);
+    wait_dequeues(0);
+  endtask
+
+  // a second plan over a refilled slice 0, whose sweep is parked and hit; then a fabric reset, or a scan shift
+  // and a fabric reset, lands while the hit read is between the bank and the list
+  task automatic hit_then_reset(int failed, int spare, bit shift);
+    lfe_plan plan;
+    int next;
+    longint resume;
+    for (int w = 0; w < 4; w++) begin
+      void'(ahb_post(1'b1, MAP + 16'(16 * failed + 4 * w), table_map[failed][32*w +: 32]));
+      void'(ahb_post(1'b1, MAP + 16'(16 * spare + 4 * w), table_map[spare][32*w +: 32]));
+    end
+    ahb_drain();
+    for (int c = 0; c < NUM_CELLS; c++) begin
+      if (model.residue[0][c] == '0) begin
+        enq_queue[0].push_back(item(c, random_mask()));
+      end
+    end
+    wait_enqueues(0);
+    set_links(link_down | links_of(failed));
+    plan = last_plan();
+    if (plan == null || plan.groups != 1 || plan.group_link[0] != spare || plan.moved != '1) begin
+      fail("reset case plan is not one move of every destination");
+    end
+    await_cell(plan, 300);
+    park_pointer(next);
+    release_pointer(resume);
+    await_cycle(resume + 2);
+    deq_queue[0].push_back(item(next, owed_bit(next)));
+    await_cycle(resume + 3);
+    // A shift loads every scan flop of both clock domains, the reference side's too, so both
+    // resets are held across it and the design's assertions are off until they have acted.
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    if (shift) begin
+      $assertoff;
+      ret_mode[0] = READY_LOW;
+      ref_rst_n = 1'b0;
+      ref_live = 1'b0;
+      @(negedge clk);
+      scan_en = 1'b1;
+      wait_cycles(4);
+      @(negedge clk);
+      scan_en = 1'b0;
+      reset_edges = 0;
+      wait_cycles(12);
+      $asserton;
+      @(negedge ref_clk);
+      ref_rst_n = 1'b1;
+      ref_live = 1'b1;
+      @(negedge ref_clk);
+    end
+    wait_cycles(8);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      deq_queue[s].delete();
+      enq_queue[s].delete();
+      ret_mode[s] = READY_HIGH;
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_init();
+    write_map_rows();
+    write_loads();
+    ahb_write(CTRL, 32'h1);
+    wait_idle();
+    check_registers();
+  endtask
+
+  // dequeue timeline around the parked read of next, which is issued in go = resume + 1
+  task automatic dequeue_at(longint at, int cell_id, dest_mask_t mask);
+    await_cycle(at);
+    deq_queue[0].push_back(item(cell_id, mask));
+  endtask
+
+  // a free cell's enqueue waits in its port while write-backs of two cells of its bank take the bank, so it is
+  // granted while the hit read of its cell is in R. The kept read reads nothing, so the enqueue must be moved.
+  task automatic hit_enqueue_held(lfe_plan plan, int first);
+    int next;
+    int from;
+    longint go;
+    longint resume;
+    dest_mask_t mask;
+    await_cell(plan, first);
+    park_pointer(next);
+    deq_queue[0].push_back(item(next, model.residue[0][next]));
+    wait_dequeues(0);
+    wait_cycles(8);
+    mask = owed_mask_pair();
+    from = ret_order.size();
+    go = cycle + 8;
+    dequeue_at(go - 3, next + 4, owed_bit(next + 4));
+    dequeue_at(go - 2, next + 8, owed_bit(next + 8));
+    release_pointer(resume);
+    if (resume + 1 != go) begin
+      fail($sformatf("held enqueue case released in %0d, not %0d", resume, go - 1));
+    end
+    await_cycle(go);
+    enq_queue[0].push_back(item(next, mask));
+    dequeue_at(go + 1, next, mask & ~(mask - 1'b1));
+    wait_enqueues(0);
+    wait_dequeues(0);
+    await_cell(plan, next);
+    expect_in_order(plan, from, next + 1, 3, "enqueue held by write-backs while its cell's read is hit");
+  endtask
+
+  // the hit dequeue loses its bank to a write-back and waits in the hold register while a younger dequeue of
+  // another cell with an overlapping mask is in P; then the hit with W holding such a dequeue
+  task automatic hit_overlap(lfe_plan plan, int first);
+    int next;
+    int from;
+    longint go;
+    longint resume;
+    dest_mask_t hit;
+    dest_mask_t other;
+    for (int v = 0; v < 2; v++) begin
+      await_cell(plan, first + 40 * v);
+      park_pointer(next);
+      hit = owed_bit(next);
+      other = owed_bit(next, 1);
+      from = ret_order.size();
+      go = cycle + 8;
+      if (v == 0) begin
+        dequeue_at(go - 2, next + 4, owed_bit(next + 4));
+      end else begin
+        dequeue_at(go - 2, next + 9, other | owed_bit(next + 9));
+      end
+      release_pointer(resume);
+      dequeue_at(go + 1, next, hit);
+      if (v == 0) begin
+        dequeue_at(go + 2, next + 9, other | owed_bit(next + 9));
+      end
+      expect_in_order(plan, from, next - 1, 4, v == 0 ? "hit dequeue in hold, another cell's in P" :
+                      "hit with another cell's dequeue in W");
+      wait_dequeues(0);
+    end
+  endtask
+
+  // A moved enqueue of a free cell waits for a credit behind the parked pointer, and a dequeue of the cell 16
+  // apart, in the same bank, lands its write-back in r. The credit that the copy taken in r frees goes to the
+  // enqueue in r + 1, ahead of the pointer, so its port is ready again in r + 2.
+  task automatic arrival_credit(lfe_plan plan, int first);
+    int next;
+    int cell_id;
+    int other;
+    int from;
+    longint go;
+    longint resume;
+    await_cell(plan, first);
+    park_pointer(next);
+    cell_id = (next - 40) | 16;
+    other = cell_id ^ 16;
+    if (model.residue[0][cell_id] == '0 || model.residue[0][other] == '0) begin
+      fail($sformatf("arrival credit case: slice 0 cells %0d and %0d are not both queued", cell_id, other));
+    end
+    deq_queue[0].push_back(item(cell_id, model.residue[0][cell_id]));
+    wait_dequeues(0);
+    wait_cycles(8);
+    enq_queue[0].push_back(item(cell_id, owed_mask_pair()));
+    await_enqueue(0);
+    wait_cycles(8);
+    if (enq_ready[0] || !ret_valid[0]) begin
+      fail($sformatf("the moved enqueue of slice 0 cell %0d did not wait for a credit", cell_id));
+    end
+    from = ret_order.size();
+    go = cycle + 8;
+    dequeue_at(go - 5, other, unowed(0, other));
+    await_cycle(go - 2);
+    release_pointer(resume);
+    if (resume + 1 != go) begin
+      fail($sformatf("arrival credit case released in %0d, not %0d", resume, go - 1));
+    end
+    offset_check("arrival credit case dequeue accepted", deq_taken_cycle[0], resume - 4);
+    await_cycle(resume + 6);
+    ready_check("arrival credit case", 1'b1, resume, "0011");
+    wait_dequeues(0);
+    await_cell(plan, cell_id);
+    await_cell(plan, next);
+    if (order_of(cell_id, from) < 0 || order_of(cell_id, from) > order_of(next, from)) begin
+      fail($sformatf("arrival credit case: the copy of slice 0 cell %0d left after that of cell %0d", cell_id, next));
+    end
+  endtask
+
+  task automatic eco_hits(lfe_plan plan);
+    hit_offsets(plan, 420);
+    hit_twice(plan, 680);
+    hit_full_list(plan, 720);
+    hit_moved(plan, 300);
+    hit_enqueue_held(plan, 760);
+    hit_overlap(plan, 800);
+    arrival_credit(plan, 900);
   endtask
 
   // tests
@@ -2876,6 +3318,12 @@
     wait_enqueues(0);
     wait_dequeues(0);
     offset_check("MC9 D2 accepted", deq_taken_cycle[0], last + 6);
+
+    // the read of c is still at the bank, so E2 is held in n + 6 and n + 7 and granted in n + 8, and D2 is
+    // merged into it in n + 7 and keeps the dequeue port open
+    await_cycle(last + 13);
+    ready_check("MC9 E2 held for the read at the bank", 1'b1, last + 6, "10011");
+    ready_check("MC9 D2 merged into E2", 1'b0, last + 7, "11111");
     wait_idle();
     check_registers();
     set_links(link_down & ~links_of(FAILED));

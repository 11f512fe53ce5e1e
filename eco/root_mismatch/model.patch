# =============================================================================
# model.patch    Model and cases of the root_mismatch change
# =============================================================================

--- a/model/mre_model.py
+++ b/model/mre_model.py
@@ -499,7 +499,11 @@
         deltas["legs_issued"] = len(legs)
         deltas["walks_ended"] = 1
         deltas["walk_errors"] = int(error)
-        deltas["root_mismatch"] = int(len(legs) != expected)
+
+        # A walk that the block cut short is already counted in walk_errors
+        # or ecc_uncorrectable, so only a clean walk can show a stale root.
+        cut_short = error or deltas["ecc_uncorrectable"] > 0
+        deltas["root_mismatch"] = int(not cut_short and len(legs) != expected)
         return legs, deltas
 
     def build_copy(self, packet_bytes, length, leg):
--- a/model/test_mre_model.py
+++ b/model/test_mre_model.py
@@ -361,7 +361,7 @@
     legs, deltas = model.walk(0)
     assert len(legs) == 64
     assert deltas["walk_errors"] == 1
-    assert deltas["root_mismatch"] == 1
+    assert deltas["root_mismatch"] == 0
 
 
 def test_walk_exactly_64_legs_is_clean():
@@ -384,6 +384,7 @@
     legs, deltas = model.walk(0)
     assert [leg.node for leg in legs] == [200 + i for i in range(8)]
     assert deltas["walk_errors"] == 1
+    assert deltas["root_mismatch"] == 0
 
 
 def test_walk_single_error_restores_stack():
@@ -408,7 +409,7 @@
     legs, deltas = model.walk(0)
     assert [leg.node for leg in legs] == [0, 4, 5, 6]
     assert deltas["ecc_uncorrectable"] == 1
-    assert deltas["root_mismatch"] == 1
+    assert deltas["root_mismatch"] == 0
     model.nodes[1] ^= 0b11
     model.nodes[0] ^= 0b11 << 30
     legs, deltas = model.walk(0)
@@ -416,6 +417,159 @@
 
 
 # -----------------------------------------------------------------------------
+# Root leg count
+# -----------------------------------------------------------------------------
+
+def seven_node_group(model, group, first, legs_field, flips=()):
+    """Balanced tree of seven nodes, walked as first to first + 6, with raw bit flips."""
+    root = balanced(model, first, 7)
+    model.write_entry(m.TABLE_ROOT, group, m.root_word(root, legs_field))
+    for node, bits in flips:
+        for bit in bits:
+            model.nodes[first + node] ^= 1 << bit
+
+
+def mismatch_groups(model):
+    """Groups named by the outcome of their walk."""
+    seven_node_group(model, 1, 0, 5)
+    seven_node_group(model, 2, 10, 9)
+    seven_node_group(model, 3, 20, 7, flips=[(6, [27, 44])])
+    seven_node_group(model, 4, 30, 7, flips=[(0, [3, 48])])
+    seven_node_group(model, 5, 40, 5, flips=[(2, [20])])
+    seven_node_group(model, 6, 50, 7)
+    model.write_entry(m.TABLE_NODE, 60, m.node_word(left=61, left_fanout=1))
+    model.write_entry(m.TABLE_NODE, 61, m.node_word(left=60, left_fanout=1))
+    model.write_entry(m.TABLE_ROOT, 7, m.root_word(60, 2))
+    for i in range(9):
+        model.write_entry(m.TABLE_NODE, 70 + i, m.node_word(left=71 + i, right=90 + i,
+                                                            left_fanout=1, right_fanout=1))
+        model.write_entry(m.TABLE_NODE, 90 + i, m.node_word())
+    model.write_entry(m.TABLE_ROOT, 8, m.root_word(70, 19))
+
+    # Roots whose bad left leaf sends the walk on into the loop or the chain
+    for group, root, right in ((9, 100, 60), (10, 102, 70)):
+        model.write_entry(m.TABLE_NODE, root, m.node_word(left=root + 1, right=right,
+                                                          left_fanout=1, right_fanout=1))
+        model.write_entry(m.TABLE_NODE, root + 1, m.node_word(port=group))
+        model.nodes[root + 1] ^= (1 << 27) | (1 << 44)
+        model.write_entry(m.TABLE_ROOT, group, m.root_word(root, 7))
+    return {"fewer": 1, "more": 2, "last_node": 3, "root_node": 4, "corrected": 5,
+            "clean": 6, "leg_limit": 7, "overflow": 8, "bad_leaf_leg_limit": 9,
+            "bad_leaf_overflow": 10}
+
+
+MISMATCH_VERDICT = {"fewer": 1, "more": 1, "corrected": 1, "last_node": 0, "root_node": 0,
+                    "clean": 0, "leg_limit": 0, "overflow": 0, "bad_leaf_leg_limit": 0,
+                    "bad_leaf_overflow": 0}
+
+
+def test_root_mismatch_clean_walk_with_stale_count():
+    model = m.Model()
+    groups = mismatch_groups(model)
+    for name in ("fewer", "more", "corrected"):
+        legs, deltas = model.walk(groups[name])
+        assert len(legs) == 7
+        assert deltas["walk_errors"] == 0 and deltas["ecc_uncorrectable"] == 0
+        assert deltas["root_mismatch"] == 1
+    _, deltas = model.walk(groups["corrected"])
+    assert deltas["ecc_corrected"] == 1
+    _, deltas = model.walk(groups["clean"])
+    assert deltas["root_mismatch"] == 0
+
+
+def test_root_mismatch_not_counted_after_leg_limit_or_overflow():
+    model = m.Model()
+    groups = mismatch_groups(model)
+    legs, deltas = model.walk(groups["leg_limit"])
+    assert len(legs) == 64 and deltas["walk_errors"] == 1
+    assert deltas["root_mismatch"] == 0
+    legs, deltas = model.walk(groups["overflow"])
+    assert len(legs) == 8 and deltas["walk_errors"] == 1
+    assert deltas["root_mismatch"] == 0
+
+
+def test_root_mismatch_not_counted_after_uncorrectable_last_node():
+    model = m.Model()
+    groups = mismatch_groups(model)
+    legs, deltas = model.walk(groups["last_node"])
+    assert [leg.node for leg in legs] == [20, 21, 22, 23, 24, 25]
+    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 0
+    assert deltas["root_mismatch"] == 0
+    legs, deltas = model.walk(groups["root_node"])
+    assert legs == []
+    assert deltas["ecc_uncorrectable"] == 1
+    assert deltas["root_mismatch"] == 0
+
+
+def test_root_mismatch_not_counted_after_uncorrectable_and_walk_error():
+    model = m.Model()
+    groups = mismatch_groups(model)
+    legs, deltas = model.walk(groups["bad_leaf_leg_limit"])
+    assert [leg.node for leg in legs] == [100] + [60, 61] * 31 + [60]
+    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 1
+    assert deltas["root_mismatch"] == 0
+    legs, deltas = model.walk(groups["bad_leaf_overflow"])
+    assert [leg.node for leg in legs] == [102] + list(range(70, 78))
+    assert deltas["ecc_uncorrectable"] == 1 and deltas["walk_errors"] == 1
+    assert deltas["root_mismatch"] == 0
+
+
+@pytest.mark.parametrize("name", ["last_node", "root_node", "bad_leaf_leg_limit"])
+def test_root_mismatch_counted_after_core_reset(name):
+    model = m.Model()
+    groups = mismatch_groups(model)
+    roots = list(model.roots)
+    before = send(model, ipv4_packet(64), groups[name])
+    assert before.deltas["ecc_uncorrectable"] == 1 and before.deltas["root_mismatch"] == 0
+
+    model.core_reset()
+    assert not any(model.counters)
+    assert model.roots == [0] * 256
+
+    model.write_entry(m.TABLE_ROOT, groups["fewer"], roots[groups["fewer"]])
+    after = send(model, ipv4_packet(64), groups["fewer"])
+    assert after.deltas["root_mismatch"] == 1 and after.deltas["ecc_uncorrectable"] == 0
+    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == 1
+    assert model.counters[m.COUNTER_INDEX["ecc_uncorrectable"]] == 0
+    assert model.counters[m.COUNTER_INDEX["walks_ended"]] == 1
+
+
+def test_root_mismatch_exactly_64_legs_with_stale_count():
+    model = m.Model()
+    root = balanced(model, 100, 64)
+    model.write_entry(m.TABLE_ROOT, 0, m.root_word(root, 63))
+    legs, deltas = model.walk(0)
+    assert len(legs) == 64 and deltas["walk_errors"] == 0
+    assert deltas["root_mismatch"] == 1
+
+
+def test_root_mismatch_next_walk_is_judged_alone():
+    model = m.Model()
+    groups = mismatch_groups(model)
+    first = send(model, ipv4_packet(64), groups["last_node"])
+    second = send(model, ipv4_packet(64), groups["fewer"])
+    assert first.deltas["root_mismatch"] == 0 and first.deltas["ecc_uncorrectable"] == 1
+    assert second.deltas["root_mismatch"] == 1 and second.deltas["ecc_uncorrectable"] == 0
+    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == 1
+
+
+@pytest.mark.parametrize("seed", range(4))
+def test_root_mismatch_walks_in_a_row(seed):
+    generator = random.Random(seed)
+    model = m.Model()
+    groups = mismatch_groups(model)
+    names = list(MISMATCH_VERDICT) * 3
+    generator.shuffle(names)
+    packets = [send(model, ipv4_packet(64), groups[name]) for name in names]
+    for name, packet in zip(names, packets):
+        assert packet.deltas["root_mismatch"] == MISMATCH_VERDICT[name], name
+    assert model.counters[m.COUNTER_INDEX["root_mismatch"]] == sum(MISMATCH_VERDICT[n] for n in names)
+    assert model.counters[m.COUNTER_INDEX["walk_errors"]] == 12
+    assert model.counters[m.COUNTER_INDEX["ecc_uncorrectable"]] == 12
+    assert model.counters[m.COUNTER_INDEX["walks_ended"]] == len(names)
+
+
+# -----------------------------------------------------------------------------
 # Commands and readback
 # -----------------------------------------------------------------------------
 
@@ -538,3 +692,4 @@
         assert deltas["root_mismatch"] == 0
     else:
         assert [leg.node for leg in legs] == preorder(model, nodes[0])[:len(legs)]
+        assert deltas["root_mismatch"] == 0
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -744,6 +744,46 @@
         case.reset(low=8, ready_high=True)
         case.op(OP_WAIT_INIT, 0, 2000)
     case.check()
+
+    # Core resets after and during walks with an uncorrectable node read.
+    # The walker's bit for such a read has no reset, so the clean walk on a
+    # stale count (group 7) after each reset must still be counted.
+    case.mark(5)
+    error_tree(case, 6, 620, [(6, [27, 44])])
+    load_tree(case, 7, balanced_tree([610, 611, 612], [Leg(210 + i, 10 + i, 0) for i in range(3)]), 610, 5)
+    leaf = m.secded_encode(m.node_word(port=221, template=21)) ^ (1 << 27) ^ (1 << 44)
+    case.config([write(m.TABLE_NODE, 630, m.node_word(left=631, right=632, left_fanout=1, right_fanout=2,
+                                                      port=220, template=20)),
+                 write(m.TABLE_NODE_RAW, 631, leaf),
+                 write(m.TABLE_NODE, 632, m.node_word(left=633, left_fanout=1, port=222, template=22)),
+                 write(m.TABLE_NODE, 633, m.node_word(left=632, left_fanout=1, port=223, template=23))])
+    stale = [write(m.TABLE_ROOT, 7, m.root_word(610, 5))]
+
+    # After the walk has ended
+    case.send(ipv4(rng, 64), group=6)
+    case.drain()
+    case.check()
+    case.reset(low=8)
+    case.op(OP_WAIT_INIT, 0, 2000)
+    case.check()
+    case.config(stale)
+    case.send(ipv4(rng, 64), group=7)
+    case.drain()
+    case.check()
+
+    # During a walk. Group 8 reads its bad leaf second, and with egr_ready
+    # low its walk holds on full cursors long before the leg limit.
+    case.config([write(m.TABLE_ROOT, 8, m.root_word(630, 7))])
+    case.ready(READY_LOW)
+    case.send(ipv4(rng, 64), group=8)
+    case.idle(300)
+    case.reset(low=8, ready_high=True)
+    case.op(OP_WAIT_INIT, 0, 2000)
+    case.check()
+    case.config(stale)
+    case.send(ipv4(rng, 64), group=7)
+    case.drain()
+    case.check()
     return case
 
 
@@ -764,6 +804,17 @@
     return [first + node for node, _ in flips]
 
 
+def pair_sequence(items):
+    """The items in an order that has every ordered pair, repeats included, side by side once."""
+    order = []
+    for first in range(len(items)):
+        order.append(first)
+        for second in range(first + 1, len(items)):
+            order += [first, second]
+    order.append(0)
+    return [items[i] for i in order]
+
+
 def run_walk():
     case = Case("walk", seed=14, limit=150000)
     rng = case.rng
@@ -829,9 +880,60 @@
     case.drain()
     case.check()
 
+    # One walk per check. Groups 21 and 22 fail on their last node (node 6,
+    # and the root), so on an idle block their walks end two cycles after
+    # the failed check, the earliest that the replay allows. Groups 23 and
+    # 36 (a corrected node, and exactly 64 legs) end cleanly on a stale count.
+    case.mark(3)
+    case.ready(READY_HIGH)
+    error_tree(case, 21, 188, [(6, [27, 44])])
+    error_tree(case, 22, 196, [(0, [3, 48])])
+    error_tree(case, 23, 204, [(2, [20])], legs_field=5)
+    case.config([write(m.TABLE_ROOT, 36, m.root_word(600, 63))], settle=0)
+    case.idle(32)
+    for group in (21, 31, 18, 32, 30, 31, 22, 23, 33, 36, 32):
+        case.send(ipv4(rng, rng.randrange(64, 300)), group=group)
+        case.drain()
+        case.check()
+
+    # Two walks back to back, the second starting as the first ends
+    case.mark(4)
+    for pair in ((21, 31), (18, 32), (22, 31), (30, 32), (33, 31), (31, 21), (32, 30), (23, 22)):
+        for group in pair:
+            case.send(ipv4(rng, 64), group=group)
+        case.drain()
+        case.check()
+
+    # Every ordered pair of these walks back to back in one burst
+    case.mark(5)
+    case.ready(READY_RANDOM, 200)
+    for group in pair_sequence([21, 18, 22, 31, 32, 23, 30, 33]):
+        case.send(ipv4(rng, 64), group=group)
+    case.drain()
+    case.check()
+
+    # A bad left leaf under roots 220 and 222 sends each walk on from its
+    # right child into the loop (group 24, 64 legs) or the chain (group 25,
+    # a stack overflow after 9 legs). Group 31 follows each on a stale count.
+    case.mark(6)
+    case.ready(READY_HIGH)
+    commands = []
+    for group, root, right, port in ((24, 220, 300, 52), (25, 222, 400, 54)):
+        leaf = m.secded_encode(m.node_word(port=port + 1, template=port - 40)) ^ (1 << 27) ^ (1 << 44)
+        commands += [write(m.TABLE_NODE, root, m.node_word(left=root + 1, right=right, left_fanout=1,
+                                                           right_fanout=2, port=port, template=port - 41)),
+                     write(m.TABLE_NODE_RAW, root + 1, leaf),
+                     write(m.TABLE_ROOT, group, m.root_word(root, 7))]
+    case.config(commands)
+    for group in (24, 31, 25, 31):
+        case.send(ipv4(rng, rng.randrange(64, 300)), group=group)
+        case.drain()
+        case.check()
+
     # The run is given +regfile_fault, so the March test must fail both
     # register files (descriptor and packet state) and nothing else.
-    case.mark(3)
+    case.mark(7)
+    case.ready(READY_HIGH)
     case.allow_init(True)
     case.tap_ir(TAP_BIST_CTRL)
     case.tap_dr(1, 1)

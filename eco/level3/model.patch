--- a/model/pda_model.py
+++ b/model/pda_model.py
@@ -133,9 +133,9 @@
     word = packet.words[0]
     load = bool((word >> 10) & 1)
     length = 4 if load else 1
-    if len(packet.words) != length or not packet.tlast:
+    level = (word >> 8) & 3
+    if level == 3 or len(packet.words) != length or not packet.tlast:
         return None
-    level = min((word >> 8) & 3, 2)
     coefficients = (0, 0, 0)
     if load:
         coefficients = tuple(signed(value, 32) for value in packet.words[1:4])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -175,8 +175,8 @@
                         ((1 << 31) - (3 << 21), -(1 << 22)), ((1 << 31) - (1 << 20), 1 << 21)):
         edge = [history(rng, (shift, 0, 0), 3000, clutter=0, noise=100) for _ in range(2)]
         beats += configuration(2, 0, choose_gain(edge, 0), load=(load, 0, 0)) + bins_packets(edge)
-    return Case("config", "loads, a pass keeping coefficients, level 3 as 2, weak input at gain 12 and 0, "
-                "updates near and at the a2 limits", beats, error)
+    return Case("config", "loads, a pass keeping coefficients, a level-3 packet that is malformed, weak input "
+                "at gain 12 and 0, updates near and at the a2 limits", beats, error)
 
 
 def malformed_case():
@@ -313,8 +313,107 @@
                 beats, error)
 
 
+# level 3, malformed from release 1.3 on
+
+# coefficients that no pass may take up
+STRAY = (-900000000, 700000000, -500000000)
+
+
+def level3_bins():
+    rng = random.Random(110)
+    error = (14000000, -3000000, 1000000)
+    pool = [history(rng, error, 3000, clutter=3, noise=200) for _ in range(4)]
+    return pool, choose_gain(pool, 0), error
+
+
+def pool_bins(pool, *indices):
+    return bins_packets([pool[i] for i in indices])
+
+
+def level3_alone(pool, gain):
+    """Load 0, then a load, each with bins that must be discarded."""
+    beats = configuration(2, 3, gain, extra=0xA5A50800) + pool_bins(pool, 2, 3)
+    beats += configuration(2, 1, gain) + pool_bins(pool, 0, 1)
+    beats += configuration(1, 3, 15, load=STRAY) + pool_bins(pool, 1, 2)
+    beats += configuration(2, 0, gain) + pool_bins(pool, 3, 0)
+    return beats
+
+
+def level3_neighbours(pool, gain):
+    """Level 3 straight before and straight after a well-formed packet."""
+    beats = configuration(1, 3, 15, load=STRAY) + configuration(2, 0, gain) + pool_bins(pool, 2, 1)
+    beats += configuration(2, 1, gain, load=STRAY) + configuration(2, 3, gain) + pool_bins(pool, 0, 3)
+    beats += configuration(2, 2, gain) + pool_bins(pool, 1, 2)
+    return beats
+
+
+def level3_in_pass(pool, gain):
+    """Level 3 after a pass's first bin, and cutting its second or last bin short."""
+    beats = configuration(3, 0, gain, load=(4000000, 2000000, -700000)) + pool_bins(pool, 0)
+    beats += configuration(2, 3, gain) + pool_bins(pool, 1)
+    beats += configuration(2, 2, gain) + pool_bins(pool, 2, 3)
+
+    beats += configuration(3, 1, gain) + pool_bins(pool, 0) + bin_packet(pool[1], length=200, tlast=False)
+    beats += configuration(2, 3, gain, load=STRAY) + pool_bins(pool, 2)
+    beats += configuration(2, 0, gain) + pool_bins(pool, 3, 0)
+
+    beats += configuration(2, 0, gain) + pool_bins(pool, 1) + bin_packet(pool[2], length=300, tlast=False)
+    beats += configuration(1, 3, gain) + pool_bins(pool, 3)
+    beats += configuration(2, 1, gain) + pool_bins(pool, 0, 1)
+    return beats
+
+
+def level3_framing(pool, gain):
+    """Level-3 packets of wrong shapes, and a well-formed load whose
+    coefficient words carry 3 in bits [9:8]."""
+    word = configuration(2, 3, gain)[0][0]
+    load_word = word | 1 << 10
+    good_word = configuration(2, 0, gain)[0][0]
+
+    # word 0 without TLAST, then a configuration word of the same packet
+    beats = [(word, 1, 0), (good_word, 1, 1)] + pool_bins(pool, 2)
+    beats += [(load_word, 1, 0), (good_word, 1, 1)] + pool_bins(pool, 3)
+
+    # wrong lengths, and a packet that a bin ends
+    beats += [(load_word, 1, 1)] + pool_bins(pool, 0)
+    beats += [(load_word, 1, 0), (1, 1, 0), (2, 1, 1)] + pool_bins(pool, 1)
+    beats += [(load_word, 1, 0), (1, 1, 0), (2, 1, 0), (3, 1, 0), (4, 1, 1)] + pool_bins(pool, 2)
+    beats += [(word, 1, 0)] + pool_bins(pool, 3)
+    beats += configuration(2, 1, gain) + pool_bins(pool, 0, 1)
+
+    # The last word has 3 where word 0 holds the level, so a front end that
+    # judged the level at the last word from that word would drop this pass.
+    marked = (7000000 | 0x300, -1500000 | 0x3FF, 300000 | 0x300)
+    beats += configuration(2, 1, gain, load=marked) + pool_bins(pool, 2, 3)
+    return beats
+
+
+LEVEL3_SCENARIOS = (level3_alone, level3_neighbours, level3_in_pass, level3_framing)
+
+
+def level3_case(scenarios=LEVEL3_SCENARIOS):
+    pool, gain, error = level3_bins()
+    beats = configuration(2, 0, gain, load=(6000000, -1000000, 500000)) + pool_bins(pool, 0, 1)
+    for scenario in scenarios:
+        beats += scenario(pool, gain)
+    return Case("level3", "level-3 packets with and without a load, beside well-formed ones, inside a pass, "
+                "of wrong lengths, and coefficient words with 3 in bits [9:8]", beats, error)
+
+
+def level3_reset_case():
+    """From zero coefficients, as after a core reset, and back to zero at the end."""
+    pool, gain, error = level3_bins()
+    beats = configuration(2, 3, gain, load=STRAY) + pool_bins(pool, 3, 2)
+    beats += configuration(1, 3, gain) + pool_bins(pool, 1)
+    beats += configuration(2, 0, gain) + pool_bins(pool, 0, 1)
+    beats += configuration(1, 0, 0, load=(0, 0, 0)) + bin_packet(pool[0], length=1)
+    return Case("level3_reset", "level-3 packets first after a reset, then a pass from zero coefficients "
+                "and a load of zeros", beats, error)
+
+
 CASE_BUILDERS = (workload_case, levels_case, config_case, malformed_case, fullscale_case,
-                 peak_limit_case, tone_case, after_core_reset_case, after_fe_reset_case)
+                 peak_limit_case, tone_case, after_core_reset_case, after_fe_reset_case,
+                 level3_case, level3_reset_case)
 
 
 # files
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -190,6 +190,81 @@
         assert model.ingest(packet + good_bin()) == []
 
 
+def as_level_two(beats):
+    """The beats with level 3 in every configuration word 0 turned into 2,
+    which is how release 1.2 took it."""
+    result = []
+    previous = None
+    for data, user, last in beats:
+        first = previous is None or previous[2] or previous[1] != user
+        if user and first and (data >> 8) & 3 == 3:
+            data &= ~(1 << 8)
+        result.append((data, user, last))
+        previous = (data, user, last)
+    return result
+
+
+def test_level_three_is_malformed():
+    shapes = [
+        cases.configuration(2, 3, 4),
+        cases.configuration(2, 3, 4, extra=0xA5A50800),
+        cases.configuration(1, 3, 15, load=cases.STRAY),
+        [(0x300, 1, 0), (0x001, 1, 1)],
+        [(0x700, 1, 1)],
+    ]
+    for packet in shapes:
+        assert model.ingest(packet + good_bin()) == []
+
+    # no field of a level-3 packet reaches the next pass
+    after = cases.configuration(1, 0, 2) + good_bin()
+    for packet in shapes:
+        configuration = model.ingest(packet + after)[0].configuration
+        assert (configuration.count, configuration.level, configuration.gain) == (1, 0, 2)
+        assert not configuration.load
+
+    # 3 in bits [9:8] of a coefficient word is data
+    marked = (0x300, 0x3FF, -1)
+    loaded = model.ingest(cases.configuration(1, 1, 4, load=marked) + good_bin())
+    assert loaded[0].configuration.coefficients == marked
+
+
+def test_level3_case_results():
+    packets = model.run(cases.level3_case().beats)
+    fields = [header_fields(packet) for packet in packets]
+    assert [(f["drops"], f["aborted"], f["estimate"], f["level"]) for f in fields] == [
+        (0, 0, 1, 0),
+        (0, 0, 1, 1),
+        (0, 0, 1, 0),
+        (0, 0, 1, 0),
+        (0, 0, 1, 2),
+        (0, 1, 0, 0),
+        (0, 0, 1, 2),
+        (1, 1, 0, 1),
+        (0, 0, 1, 0),
+        (1, 0, 1, 0),
+        (0, 0, 1, 1),
+        (0, 0, 1, 1),
+        (0, 0, 1, 1),
+    ]
+    assert all(abs(coefficients(packet)[0]) < 1 << 25 for packet in packets)
+
+
+def test_level3_cases_catch_the_old_rule():
+    # Every scenario but the framing one sends a level-3 packet that release
+    # 1.2 would have run as level 2. The framing one has only shapes that were
+    # malformed already, so both rules give the same packets there.
+    for scenario in cases.LEVEL3_SCENARIOS:
+        beats = cases.level3_case((scenario,)).beats
+        changed = model.run(beats) != model.run(as_level_two(beats))
+        assert changed == (scenario is not cases.level3_framing), scenario.__name__
+    beats = cases.level3_reset_case().beats
+    assert model.run(beats) != model.run(as_level_two(beats))
+
+    # the released config case changes with the rule
+    beats = cases.config_case().beats
+    assert len(model.run(as_level_two(beats))) == len(model.run(beats)) + 1
+
+
 def test_malformed_case_results():
     case = cases.malformed_case()
     trace = model.Trace()

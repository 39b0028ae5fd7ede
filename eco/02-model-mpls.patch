Reference model and its cases: Protocol Type 0x8847 gives SRH Next Header 137, and the new run mpls

--- a/model/gateway_model.py
+++ b/model/gateway_model.py
@@ -22,6 +22,7 @@
     0x6558: 143,
     0x0800: 4,
     0x86DD: 41,
+    0x8847: 137,
 }
 NEXT_HEADER_NONE = 59
 
--- a/model/test_gateway_model.py
+++ b/model/test_gateway_model.py
@@ -129,6 +129,34 @@
         self.assertEqual((result.beat0, result.beat1), (0, 0))
         self.assertEqual(result.user, 7 | (1 << 28) | (1 << 29))
 
+    def test_mpls_unicast(self):
+        tdata = gm.bytes_to_tdata(window(0, 0x000100, protocol=0x8847))
+        result = gm.process_header(tdata, 0, self.tables(False), gm.Registers(), "base")
+        self.assertEqual(beat_bytes(result.beat0)[40:44], bytes([137, 2, 4, 0]))
+        self.assertFalse(result.malformed)
+        self.assertEqual(result.user, 0x42 << 20)
+
+    def test_mpls_unicast_with_version(self):
+        tdata = gm.bytes_to_tdata(window(0, 0x000100, protocol=0x8847, ver=2))
+        result = gm.process_header(tdata, 0, self.tables(False), gm.Registers(), "final")
+        self.assertEqual(beat_bytes(result.beat0)[40], 137)
+        self.assertTrue(result.malformed)
+
+    def test_mpls_multicast_and_neighbours(self):
+        # 0x8848 and every Protocol Type one bit away from 0x8847 stay unknown
+        for protocol in [0x8848] + [0x8847 ^ (1 << bit) for bit in range(16)]:
+            self.assertEqual(gm.srh_next_header(protocol), (59, True), hex(protocol))
+        tdata = gm.bytes_to_tdata(window(0, 0x000100, protocol=0x8848))
+        result = gm.process_header(tdata, 0, self.tables(True), gm.Registers(), "base")
+        self.assertEqual(beat_bytes(result.beat0)[40], 59)
+        self.assertTrue(result.malformed)
+
+    def test_mpls_unicast_on_a_miss(self):
+        tdata = gm.bytes_to_tdata(window(0, 0x000101, protocol=0x8847))
+        result = gm.process_header(tdata, 7 << 44, self.tables(False), gm.Registers(), "base")
+        self.assertEqual((result.beat0, result.beat1), (0, 0))
+        self.assertEqual(result.user, 7 | (1 << 28))
+
     def test_padding(self):
         self.assertEqual(gm.padding(0), [])
         self.assertEqual(gm.padding(2), [4, 4, 0, 0, 0, 0])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1003,6 +1003,62 @@
     return run
 
 
+MPLS_UNICAST = 0x8847
+
+
+def mpls_cases():
+    """(Ver, Protocol Type, SRH Next Header, malformed) of every header that a lane gets on a hit."""
+    cases = [(0, MPLS_UNICAST, 137, False)]
+    cases += [(ver, MPLS_UNICAST, 137, True) for ver in (1, 2, 3)]
+    neighbours = [0x8848] + [MPLS_UNICAST ^ (1 << bit) for bit in range(16)]
+    cases += [(0, protocol, 59, True) for protocol in neighbours]
+    cases += [(0, 0x6558, 143, False), (0, 0x0800, 4, False), (0, 0x86DD, 41, False)]
+    return cases
+
+
+# on a miss only the malformed flag shows
+MPLS_MISS_CASES = [(0, MPLS_UNICAST, None, False), (1, MPLS_UNICAST, None, True), (0, 0x8848, None, True)]
+
+
+def mpls_header(run, image, vni, ver, protocol):
+    """A well-formed chain of up to four options, each picked by a selector of the VNI's policy."""
+    rnd = run.random
+    entry = image.entry(vni)
+    options = []
+    if entry is not None:
+        selectors = gm.class_map_selectors(image.class_map[entry.policy])
+        for s in rnd.sample(range(4), rnd.randrange(1, 5)):
+            options.append(option_bytes(rnd, selectors[s].option_class, selectors[s].option_type, rnd.randrange(2)))
+    else:
+        for _ in range(rnd.randrange(3)):
+            options.append(option_bytes(rnd, rnd.randrange(1 << 16), rnd.randrange(128), rnd.randrange(3)))
+    return make_window(rnd, vni, options, ver=ver, protocol=protocol), make_tuser(rnd)
+
+
+def run_mpls(revision):
+    """APB 0: registers and tables. Headers 0: per lane, every Protocol Type case back to back,
+    in a random order. Headers 1: the same cases on new option chains, in another order, under
+    back-pressure."""
+    run = Run("mpls", revision, 11)
+    run.apb_group(0)
+    random_registers(run)
+    images = random_images(run)
+
+    for group in range(2):
+        for lane, image in enumerate(images):
+            headers = [(image.hits[k % len(image.hits)], case) for k, case in enumerate(mpls_cases())]
+            headers += [(image.misses[0], case) for case in MPLS_MISS_CASES]
+            run.random.shuffle(headers)
+            for vni, (ver, protocol, next_header, malformed) in headers:
+                vector = run.header(group, lane, *mpls_header(run, image, vni, ver, protocol))
+                seen = (vector.result.beat0 >> (8 * 40)) & 0xFF if next_header is not None else None
+                if (seen, vector.result.malformed) != (next_header, malformed):
+                    sys.exit(f"mpls ({revision}): Protocol Type {protocol:#06x} with Ver {ver} gives "
+                             f"Next Header {seen}, malformed {vector.result.malformed}; expected "
+                             f"{next_header}, {malformed}")
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "walker": run_walker,
@@ -1014,6 +1070,7 @@
     "resets": run_resets,
     "registers": run_registers,
     "updates": run_updates,
+    "mpls": run_mpls,
 }
 
 

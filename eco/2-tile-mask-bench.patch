--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -84,6 +84,54 @@
 
 
 # ----------------------------------------------------------------------------
+# Parameter banks
+# ----------------------------------------------------------------------------
+
+def zero_bank():
+    """Registers [tile][beam][param] as a core reset leaves them."""
+    return [[[0] * 6 for _ in range(BEAMS)] for _ in range(TILES)]
+
+
+def copy_bank(bank):
+    return [[list(regs) for regs in tile] for tile in bank]
+
+
+class Banks:
+    """Pending and armed banks of every tile, and the sequencer's armed flag."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.pending = zero_bank()
+        self.armed = zero_bank()
+        self.flag = False
+
+    def write(self, mask, addr, values):
+        for k, value in enumerate(values):
+            beam, param = divmod((addr + k) % 64, 8)
+            if param > PARAM_F_INC:
+                continue
+            for tile in range(TILES):
+                if mask >> tile & 1:
+                    self.pending[tile][beam][param] = value & 0xFFFF
+
+    def line(self, mask):
+        # mask 0 still sets the flag, so the next line reruns every tile's armed bank
+        for tile in range(TILES):
+            if mask >> tile & 1:
+                self.armed[tile] = [list(regs) for regs in self.pending[tile]]
+        self.flag = True
+
+    def start(self):
+        """Banks of the line that a mark starts, or None with nothing armed."""
+        if not self.flag:
+            return None
+        self.flag = False
+        return copy_bank(self.armed)
+
+
+# ----------------------------------------------------------------------------
 # Element ticks
 # ----------------------------------------------------------------------------
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -73,6 +73,7 @@
     line = model.packet_line()
     assert line[0] == 0x7FC0 and len(line) == 2
     assert model.packet_line(0x01)[0] == 0x4040
+    assert model.packet_line(0x00) == [0x4000, 0x000E]
 
 
 def test_datasheet_examples():
@@ -95,6 +96,81 @@
 
 
 # ----------------------------------------------------------------------------
+# Parameter banks
+# ----------------------------------------------------------------------------
+
+def armed_c(bank):
+    """C of beam 0 in every tile."""
+    return [tile[0][model.PARAM_C] for tile in bank]
+
+
+def write_each_tile(banks, base):
+    for tile in range(model.TILES):
+        banks.write(1 << tile, 0x00, [base + tile])
+
+
+def test_banks_every_tile():
+    banks = model.Banks()
+    assert banks.start() is None
+    banks.write(0xFF, 0x00, [0x1000])
+    banks.write(0x80, 0x00, [0x1700])
+    banks.line(0xFF)
+    banks.write(0xFF, 0x00, [0x2000])
+    assert armed_c(banks.start()) == [0x1000] * 7 + [0x1700]
+    assert banks.start() is None
+
+
+def test_banks_write_addresses():
+    banks = model.Banks()
+    banks.write(0x04, 0x3E, [1, 2, 3, 4])
+    assert banks.pending[2][0] == [3, 4, 0, 0, 0, 0]
+    assert banks.pending[2][7] == [0] * 6
+    assert banks.pending[1] == banks.pending[3] == model.zero_bank()[0]
+
+
+def test_banks_mask_zero():
+    # the flag is set and every tile keeps its armed bank, zero after reset
+    banks = model.Banks()
+    banks.write(0xFF, 0x00, [0x1000])
+    banks.line(0x00)
+    assert armed_c(banks.start()) == [0] * 8
+    banks.line(0xFF)
+    assert armed_c(banks.start()) == [0x1000] * 8
+    banks.write(0xFF, 0x00, [0x2000])
+    banks.line(0x00)
+    assert armed_c(banks.start()) == [0x1000] * 8
+    banks.line(0x00)
+    assert armed_c(banks.start()) == [0x1000] * 8
+
+
+def test_banks_partial_mask_after_reset():
+    banks = model.Banks()
+    write_each_tile(banks, 0x1000)
+    banks.line(0xFF)
+    banks.reset()
+    assert banks.start() is None
+    write_each_tile(banks, 0x2000)
+    banks.line(0x0F)
+    assert armed_c(banks.start()) == [0x2000, 0x2001, 0x2002, 0x2003, 0, 0, 0, 0]
+
+
+def test_banks_second_line_while_armed():
+    banks = model.Banks()
+    write_each_tile(banks, 0x1000)
+    banks.line(0xFF)
+    assert armed_c(banks.start()) == [0x1000 + tile for tile in range(8)]
+    write_each_tile(banks, 0x2000)
+    banks.line(0x33)
+    banks.write(0x11, 0x00, [0x3000])
+    banks.line(0x0F)
+    mixed = [0x3000, 0x2001, 0x2002, 0x2003, 0x2004, 0x2005, 0x1006, 0x1007]
+    assert armed_c(banks.start()) == mixed
+    write_each_tile(banks, 0x4000)
+    banks.line(0x00)
+    assert armed_c(banks.start()) == mixed
+
+
+# ----------------------------------------------------------------------------
 # Ticks and line start
 # ----------------------------------------------------------------------------
 
--- a/tb/gen/timeline.py
+++ b/tb/gen/timeline.py
@@ -69,12 +69,8 @@
     return -(-value // 8) * 8
 
 
-def zero_bank():
-    return [[[0] * 6 for _ in range(model.BEAMS)] for _ in range(model.TILES)]
-
-
-def copy_bank(bank):
-    return [[list(regs) for regs in tile] for tile in bank]
+zero_bank = model.zero_bank
+copy_bank = model.copy_bank
 
 
 def bank_key(bank):
@@ -509,18 +505,17 @@
 
     def run_segment(self, seg, flipped):
         marks = self.marks_of(seg)
-        pending = zero_bank()
-        armed = None
+        banks = model.Banks()
         started = []
         next_mark = 0
         slot_floor = 0
 
         def start_marks(limit):
-            nonlocal next_mark, armed
+            nonlocal next_mark
             while next_mark < min(limit, len(marks)):
-                if armed is not None:
-                    started.append((marks[next_mark], armed))
-                    armed = None
+                bank = banks.start()
+                if bank is not None:
+                    started.append((marks[next_mark], bank))
                 next_mark += 1
 
         for packet in self.delivered[seg]:
@@ -537,16 +532,9 @@
                 slot = max(slot, slot_floor)
                 slot_floor = slot
                 start_marks(slot)
-                armed = copy_bank(pending)
+                banks.line(packet["mask"])
             else:
-                for k, value in enumerate(packet["payload"]):
-                    addr = (packet["addr"] + k) % 64
-                    beam, param = addr >> 3, addr & 7
-                    if param > 5:
-                        continue
-                    for tile in range(model.TILES):
-                        if packet["mask"] >> tile & 1:
-                            pending[tile][beam][param] = value
+                banks.write(packet["mask"], packet["addr"], packet["payload"])
         start_marks(len(marks))
         return started
 
--- a/tb/gen/make_vectors.py
+++ b/tb/gen/make_vectors.py
@@ -212,8 +212,36 @@
     return sc
 
 
+class MaskScenario(Scenario):
+    """A scenario with marks whose lines must run given banks, and in which every tile's
+    samples tell its bank from the same tile's bank in each of the others."""
+
+    def __init__(self, name, table, table_offset=0):
+        super().__init__(name, table, table_offset)
+        self.mask_checks = []
+
+    def runs(self, tick, ran, others):
+        self.mask_checks.append((tick, ran, others))
+
+    def build(self):
+        super().build()
+        started = dict(self.run_segment(0, set()))
+        blocks = 6
+        for tick, ran, others in self.mask_checks:
+            assert bank_key(started[tick]) == bank_key(ran), \
+                "%s: the line at tick %d runs other banks" % (self.name, tick)
+            first, _ = model.line_start(tick)
+            ticks = self.ticks_of(0, first + 8 * blocks + 8)
+            for tile in range(model.TILES):
+                own = model.tile_line(ticks, tile, ran[tile], tick, blocks)
+                for other in others:
+                    if other[tile] != ran[tile]:
+                        assert model.tile_line(ticks, tile, other[tile], tick, blocks) != own, \
+                            "%s: tile %d runs two banks alike at tick %d" % (self.name, tile, tick)
+
+
 def param_bank(table):
-    sc = Scenario("param_bank", table, 71)
+    sc = MaskScenario("param_bank", table, 71)
     rng = random.Random(303)
     shadow = Shadow()
     rel = configure(sc, shadow, 0, -140, random_bank(rng, 50, 150, 14))
@@ -251,10 +279,64 @@
     rel = sc.send(0, 8 * third + 100, [line_command()])
     fourth = max(third + 14 * 8, rel // 8 + 13) + 6
     sc.mark(0, fourth)
-    sc.finish(tl.ceil8(fourth) + 8 * 12)
+
+    # tile masks: every tile armed with a bank of its own
+    first_bank = random_bank(rng, 50, 150, 14)
+    rel = configure(sc, shadow, 0, 8 * fourth + 100, first_bank)
+    rel = sc.send(0, rel + 4, [line_command(0xFF)])
+    fifth = max(fourth + 14 * 8, rel // 8 + 13) + 2
+    sc.mark(0, fifth)
+
+    # masks 0x33 and 0x0F with a write to tiles 0 and 4 between them, so that tile 0 runs
+    # the second copy with the write, tile 4 the first without it and tiles 6 and 7 the bank
+    # of the line before
+    every = range(model.TILES)
+    second_bank = moved_c(rng, first_bank, every, range(model.BEAMS), [first_bank], 14)
+    rel = configure(sc, shadow, 0, 8 * fifth + 100, second_bank)
+    rel = sc.send(0, rel + 4, [line_command(0x33)])
+    beam = rng.randrange(model.BEAMS)
+    written = moved_c(rng, second_bank, (0, 4), (beam,), [first_bank, second_bank], 14, same=True)
+    packets = shadow.to(written)
+    assert [p.words[0] for p in packets] == [model.header(model.KIND_WRITE, 0x11, 8 * beam)]
+    rel = sc.send(0, rel + 4, packets)
+    rel = sc.send(0, rel + 4, [line_command(0x0F)])
+    sixth = max(fifth + 14 * 8, rel // 8 + 13) + 7
+    sc.mark(0, sixth)
+    mixed = [written[0]] + second_bank[1:6] + first_bank[6:]
+
+    # mask 0 after new writes in every tile: the same mix again
+    banks = [first_bank, second_bank, written]
+    third_bank = moved_c(rng, written, every, range(model.BEAMS), banks, 14)
+    rel = configure(sc, shadow, 0, 8 * sixth + 100, third_bank)
+    rel = sc.send(0, rel + 4, [line_command(0x00)])
+    seventh = max(sixth + 14 * 8, rel // 8 + 13) + 4
+    sc.mark(0, seventh)
+    sc.finish(tl.ceil8(seventh) + 8 * 12)
+    sc.runs(sixth, mixed, banks + [third_bank])
+    sc.runs(seventh, mixed, banks + [third_bank])
     return sc
 
 
+def moved_c(rng, bank, tiles, beams, others, blocks, same=False):
+    """The bank with C of the beams moved by 2 to 5 ticks in the tiles, legal, and at least
+    2 ticks from C of the same tile and beam in each of the others. With same, every tile
+    takes the first tile's new value."""
+    steps = (-5, -4, -3, -2, 2, 3, 4, 5)
+    groups = [tiles] if same else [[tile] for tile in tiles]
+    while True:
+        result = tl.copy_bank(bank)
+        for b in beams:
+            for group in groups:
+                while True:
+                    value = (bank[group[0]][b][0] + 256 * rng.choice(steps)) & 0xFFFF
+                    if all(abs(value - other[t][b][0]) >= 512 for other in others for t in group):
+                        break
+                for tile in group:
+                    result[tile][b][0] = value
+        if legal(result, blocks):
+            return result
+
+
 def exact_bank(c_values, sx=1.0, c_inc=0, f=0.0, f_inc=0):
     beams = [regs(c, c_inc, sx, 0.0, f, f_inc) for c in c_values]
     return [[list(r) for r in beams] for _ in range(model.TILES)]
--- a/scripts/reset_xcheck_tb.sv
+++ b/scripts/reset_xcheck_tb.sv
@@ -75,9 +75,10 @@
   // ------------------------------------------------------------------
 
   // The patches turn from time 0. After the release one line command
-  // to every tile goes out with no register written before it, and the
-  // next patch-0 beat after LINE_CYCLE marks the line, so the line runs
-  // on the banks exactly as the reset left them.
+  // of tile mask 0 goes out with no register written before it, and the
+  // next patch-0 beat after LINE_CYCLE marks the line. Mask 0 arms no
+  // tile, so every tile runs on its armed bank exactly as the reset left
+  // it, and a gate that misses the reset leaves that bank unknown.
   int core_cycles_after_release = -1;
 
   always @(negedge core_clk) begin
@@ -91,9 +92,9 @@
     wait (cmd_rst_n === 1'b1);
     repeat (COMMAND_CYCLE) @(negedge cmd_clk);
     cmd_valid = 1'b1;
-    cmd_data = 16'h7FC0;
+    cmd_data = 16'h4000;
     @(negedge cmd_clk);
-    cmd_data = 16'h007A;
+    cmd_data = 16'h000E;
     @(negedge cmd_clk);
     cmd_valid = 1'b0;
     cmd_data = '0;

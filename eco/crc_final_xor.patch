Release 1.1: the command CRC word is checked against the CRC-8 of ITU-T I.432.1
(final XOR 0x55), with the model, bench and reset X-check that follow it. A diff
against release 1.0's sources; make applies it to a copy (flow/eco/eco.mk) and
writes the copy's vectors and design descriptions from it.

diff --git a/model/rbf_model.py b/model/rbf_model.py
index 90a4fd5..8b67e31 100644
--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -26,6 +26,8 @@ PARAM_F_INC = 5
 KIND_WRITE = 0
 KIND_LINE = 1
 
+CRC_XOR = 0x55
+
 
 # ----------------------------------------------------------------------------
 # Integer helpers
@@ -58,6 +60,11 @@ def crc8(words, width=16):
     return crc
 
 
+def packet_crc(words, width=16):
+    """CRC-8 of ITU-T I.432.1: the plain CRC-8 with a final XOR of 0x55."""
+    return crc8(words, width) ^ CRC_XOR
+
+
 def header(kind, mask, addr):
     return ((kind & 3) << 14) | ((mask & 0xFF) << 6) | (addr & 0x3F)
 
@@ -67,13 +74,13 @@ def packet_write(mask, addr, values):
     if not 1 <= len(values) <= 4:
         raise ValueError("a write packet carries 1 to 4 payload words")
     words = [header(KIND_WRITE, mask, addr)] + [v & 0xFFFF for v in values]
-    return words + [crc8(words)]
+    return words + [packet_crc(words)]
 
 
 def packet_line(mask=0xFF):
     """Line command: header and CRC word."""
     words = [header(KIND_LINE, mask, 0)]
-    return words + [crc8(words)]
+    return words + [packet_crc(words)]
 
 
 # ----------------------------------------------------------------------------
diff --git a/model/test_model.py b/model/test_model.py
index d3584ab..33ed93a 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -32,6 +32,11 @@ def test_crc8_check_value():
     assert model.crc8(b"123456789", width=8) == 0xF4
 
 
+def test_packet_crc_check_value():
+    assert model.packet_crc(b"123456789", width=8) == 0xA1
+    assert model.packet_crc([0x3132, 0x3334, 0x3536, 0x3738]) == model.crc8(b"12345678", width=8) ^ 0x55
+
+
 def test_crc8_single_bit():
     assert model.crc8([0x0000]) == 0x00
     assert model.crc8([0x0001]) == 0x07
@@ -45,24 +50,41 @@ def test_crc8_words_equal_bytes():
     assert model.crc8(words) == model.crc8(data, width=8)
 
 
-def test_crc8_remainder_zero():
+def test_crc8_remainder():
     packet = model.packet_write(0x5A, 0x13, [0x1234, 0xFFFF, 0x0000])
     data = []
     for word in packet[:-1]:
         data += [word >> 8, word & 0xFF]
-    assert model.crc8(data + [packet[-1]], width=8) == 0
+    assert model.crc8(data + [model.crc8(data, width=8)], width=8) == 0
+
+    # the final XOR leaves the remainder of 0x55 alone, the same for every packet
+    residue = model.crc8([0x55], width=8)
+    assert residue != 0
+    assert model.crc8(data + [packet[-1]], width=8) == residue
+    line = model.packet_line(0x21)
+    assert model.crc8([line[0] >> 8, line[0] & 0xFF, line[1]], width=8) == residue
 
 
 def test_packet_layout():
     packet = model.packet_write(0x05, 0x3A, [0x0001, 0x8002])
     assert packet[:3] == [0x017A, 0x0001, 0x8002]
-    assert packet[3] == model.crc8(packet[:3])
+    assert packet[3] == model.packet_crc(packet[:3]) == model.crc8(packet[:3]) ^ 0x55
     assert packet[3] >> 8 == 0
     line = model.packet_line()
     assert line[0] == 0x7FC0 and len(line) == 2
     assert model.packet_line(0x01)[0] == 0x4040
 
 
+def test_datasheet_examples():
+    # SX of beam 2 in tile 3 set to +0.40 ticks per pitch, and a line command to all tiles
+    sx_write = model.packet_write(0x08, 0x12, [410])
+    assert sx_write == [0x0212, 0x019A, 0x00D7]
+    assert model.crc8(sx_write[:1]) == 0x54 and model.crc8(sx_write[:2]) == 0x82
+    line = model.packet_line()
+    assert line == [0x7FC0, 0x007A]
+    assert model.crc8(line[:1]) == 0x2F
+
+
 def test_packet_payload_limits():
     for count in (0, 5):
         try:
diff --git a/rtl/top/rbf_cmd_receiver.sv b/rtl/top/rbf_cmd_receiver.sv
index 93b23b9..1e7c92c 100644
--- a/rtl/top/rbf_cmd_receiver.sv
+++ b/rtl/top/rbf_cmd_receiver.sv
@@ -112,7 +112,8 @@ module rbf_cmd_receiver (
   logic crc_good;
 
   assign burst_end = collecting && !valid_q;
-  assign crc_good = last_word == {8'd0, crc};
+  // The link appends the CRC with a final XOR of 0x55 (ITU-T I.432.1).
+  assign crc_good = last_word == {8'd0, crc ^ 8'h55};
 
   always_comb begin
     case (header[15:14])
diff --git a/scripts/reset_xcheck_tb.sv b/scripts/reset_xcheck_tb.sv
index 72b650b..29726f8 100644
--- a/scripts/reset_xcheck_tb.sv
+++ b/scripts/reset_xcheck_tb.sv
@@ -93,7 +93,7 @@ module reset_xcheck_tb;
     cmd_valid = 1'b1;
     cmd_data = 16'h7FC0;
     @(negedge cmd_clk);
-    cmd_data = 16'h002F;
+    cmd_data = 16'h007A;
     @(negedge cmd_clk);
     cmd_valid = 1'b0;
     cmd_data = '0;
diff --git a/tb/gen/make_vectors.py b/tb/gen/make_vectors.py
index 3cfb671..e633809 100644
--- a/tb/gen/make_vectors.py
+++ b/tb/gen/make_vectors.py
@@ -12,7 +12,7 @@ HERE = os.path.dirname(os.path.abspath(__file__))
 sys.path.insert(0, HERE)
 
 import timeline as tl
-from timeline import Scenario, write, line_command, raw, with_crc, model
+from timeline import Scenario, write, line_command, raw, with_crc, bank_key, model
 
 GENERATOR = "tb/gen/make_vectors.py"
 VECTORS = os.path.join(os.path.dirname(HERE), "vectors")
@@ -405,7 +405,7 @@ def delay_limits(table):
 
 
 def commands(table):
-    sc = Scenario("commands", table, 151)
+    sc = DropScenario("commands", table, 151)
     rng = random.Random(505)
     shadow = Shadow()
     base = exact_bank([70 + 4 * b for b in range(8)], sx=0.25, c_inc=0x3000)
@@ -510,7 +510,10 @@ def commands(table):
         rel = sc.send(0, max(rel, 8 * mark + 200), [write(0xFF, 0x06, [0x1234])])
         mark = max(rel // 8 + 13, mark + 8 * 6)
     sc.mark(0, mark)
-    sc.finish(tl.ceil8(mark) + 8 * 8)
+
+    # CRC errors last, so that the samples before them stay as they were
+    mark = crc_phase(sc, shadow, max(rel, 8 * mark + 100), mark)
+    sc.finish(tl.ceil8(mark) + 8 * 12)
     return sc
 
 
@@ -801,6 +804,234 @@ def entry_queue(table):
     return sc
 
 
+# ----------------------------------------------------------------------------
+# CRC of the cable link
+# ----------------------------------------------------------------------------
+
+# Steps of a dropped write's words by param, each large enough to move some element's delay
+# by a tick within a line of 12 blocks
+CRC_STEPS = (0x0300, 0x2000, 0x0100, 0x0100, 0x0200, 0x2000)
+
+
+def plain_crc(words):
+    """Header and payload with the CRC-8 of release 1.0, without the final XOR."""
+    return raw(list(words) + [model.crc8(words)])
+
+
+def flipped_crc(words, bit):
+    packet = raw(with_crc(words))
+    packet.words[-1] ^= 1 << bit
+    return packet
+
+
+class DropScenario(Scenario):
+    """A scenario whose last phase drops packets between good ones. Every packet dropped in
+    the phase would change the stream had it landed, whole or as any one of its payload
+    words, and every packet delivered in it would change the stream had it been dropped."""
+
+    def __init__(self, name, table, table_offset=0):
+        super().__init__(name, table, table_offset)
+        self.drop_phase = None
+
+    def drops_from(self, rel):
+        """Packets sent from rel on and lines started from the next mark on form the phase."""
+        self.drop_phase = rel
+
+    def started_with(self, delivered, landed=None):
+        saved = self.delivered[0]
+        forks = len(self.forks)
+        try:
+            if landed is not None:
+                # slots of the landed line command alone, the other packets keep theirs
+                self.delivered[0] = [landed]
+                self.relations(0)
+                assert len(self.forks) == forks, \
+                    "%s: landed packet %s meets a mark in a race" \
+                    % (self.name, [hex(w) for w in landed["words"]])
+            self.delivered[0] = sorted(delivered, key=lambda p: p["arrival"])
+            return self.run_segment(0, set())
+        finally:
+            self.delivered[0] = saved
+            del self.forks[forks:]
+
+    def shows(self, started, other):
+        """The stream of the lines other differs from that of started."""
+        if [tick for tick, _ in started] != [tick for tick, _ in other]:
+            return True
+        bounds = [model.line_start(tick)[0] for tick, _ in started] + [self.end_tick]
+        # line_stream refuses a line out of the legal range, so a difference counts only
+        # where the bench compares every sample
+        for index, ((tick, bank), (_, changed)) in enumerate(zip(started, other)):
+            if bank_key(bank) == bank_key(changed):
+                continue
+            blocks = (bounds[index + 1] - bounds[index]) // 8
+            if self.line_stream(0, tick, bank, blocks) != self.line_stream(0, tick, changed, blocks):
+                return True
+        return False
+
+    def landed(self, packet, addr, payload):
+        words = packet["words"]
+        return {"ok": True, "kind": words[0] >> 14, "mask": (words[0] >> 6) & 0xFF,
+                "addr": addr, "payload": payload, "words": words,
+                "crc_time": packet["crc_time"], "arrival": packet["crc_time"],
+                "status": "sure", "seg": 0}
+
+    def build(self):
+        super().build()
+        assert len(self.segments) == 1, "%s: a core reset" % self.name
+        assert self.drop_phase is not None, "%s: no drop phase" % self.name
+        delivered = self.delivered[0]
+        started = self.run_segment(0, set())
+
+        # the phase: its packets, its lines and its samples
+        begin = self.beat_time(0, self.drop_phase)
+        phase = [index for index, packet in enumerate(self.packets) if packet["crc_time"] >= begin]
+        assert phase and phase[-1] == len(self.packets) - 1, "%s: packets after the phase" % self.name
+        assert all(packet["status"] == "sure" for packet in delivered
+                   if packet["crc_time"] >= begin), "%s: a fork in the drop phase" % self.name
+        first_line = min(model.line_start(tick)[0] for tick, _ in started
+                         if 8 * tick >= self.drop_phase)
+        first_sample = 8 * (first_line - model.line_start(started[0][0])[0])
+        assert all(index < first_sample for index, _, _ in self.alternates), \
+            "%s: an earlier fork reaches the lines of the drop phase" % self.name
+
+        first = min(index for index in phase if not self.packets[index]["ok"])
+        assert first - 1 in phase, "%s: the phase begins with a dropped packet" % self.name
+        bits = set()
+        for index in range(first - 1, len(self.packets)):
+            packet = self.packets[index]
+            words = [hex(w) for w in packet["words"]]
+            if packet["ok"]:
+                others = [p for p in delivered if p is not packet]
+                assert self.shows(started, self.started_with(others)), \
+                    "%s: delivered packet %s would not show had it been dropped" % (self.name, words)
+                continue
+            assert packet["why"] in ("CRC", "CRC word high byte"), (words, packet["why"])
+            assert 0 < index < len(self.packets) - 1 and self.packets[index - 1]["ok"] \
+                and self.packets[index + 1]["ok"], "%s: %s between bad packets" % (self.name, words)
+            addr = packet["words"][0] & 0x3F
+            payload = packet["words"][1:-1]
+            variants = [self.landed(packet, addr, payload)]
+            if len(payload) > 1:
+                variants += [self.landed(packet, (addr + k) % 64, [word])
+                             for k, word in enumerate(payload)]
+            for variant in variants:
+                assert self.shows(started, self.started_with(delivered + [variant], variant)), \
+                    "%s: dropped packet %s would not show had %s landed" \
+                    % (self.name, words, [hex(w) for w in variant["payload"]])
+            bits |= {bit for bit in range(16)
+                     if (packet["words"][-1] ^ model.packet_crc(packet["words"][:-1])) == 1 << bit}
+        assert bits == set(range(16)), "%s: CRC bits %s never flipped alone" \
+            % (self.name, sorted(set(range(16)) - bits))
+
+
+def crc_bank(rng, bank, beams, blocks):
+    """The bank with C of the given beams moved by 1 to 4 ticks in every tile, still legal."""
+    while True:
+        result = tl.copy_bank(bank)
+        for b in beams:
+            step = rng.choice((-4, -3, -2, -1, 1, 2, 3, 4)) << 8
+            for tile in range(model.TILES):
+                result[tile][b][0] = (result[tile][b][0] + step) & 0xFFFF
+        if legal(result, blocks):
+            return result
+
+
+def crc_write(rng, bank, beam, count, blocks):
+    """A write to the beam whose every word differs from the bank and keeps it legal, alone
+    and together."""
+    while True:
+        mask = rng.randrange(1, 256)
+        param = rng.randrange(0, 7 - count)
+        whole = tl.copy_bank(bank)
+        values = []
+        for p in range(param, param + count):
+            for sign in rng.sample((1, -1), 2):
+                single = tl.copy_bank(bank)
+                value = None
+                for tile in range(model.TILES):
+                    if mask >> tile & 1:
+                        if value is None:
+                            value = (bank[tile][beam][p] + sign * CRC_STEPS[p]) & 0xFFFF
+                        single[tile][beam][p] = whole[tile][beam][p] = value
+                if legal(single, blocks):
+                    values.append(value)
+                    break
+            else:
+                break
+        if len(values) == count and legal(whole, blocks):
+            return [model.header(model.KIND_WRITE, mask, 8 * beam + param)] + values
+
+
+def crc_phase(sc, shadow, rel, previous):
+    """Rounds of bad CRC words between good packets, after the line of the mark previous."""
+    rng = random.Random(1313)
+    blocks = 40
+
+    # every register written, so that no earlier fork reaches the phase
+    shadow.bank = [[[None] * 6 for _ in range(model.BEAMS)] for _ in range(model.TILES)]
+    sc.drops_from(rel)
+    rel = configure(sc, shadow, 0, rel, random_bank(rng, 70, 130, blocks, tiles_differ=False,
+                                                    c_inc=0x3000))
+    rel = sc.send(0, rel + 4, [line_command()])
+    mark = max(rel // 8 + 13, tl.ceil8(previous) + 8 * 8)
+    sc.mark(0, mark)
+
+    # Bad packets of each round as (kind, flipped CRC bit or None for the plain CRC-8,
+    # payload words), each between two good packets. A round with bad line commands ends on a
+    # mark that must be ignored, before its good line command.
+    rounds = [
+        [("write", None, 1), ("write", None, 2), ("write", None, 3), ("write", None, 4)],
+        [("write", 0, 1), ("write", 1, 2), ("write", 2, 3), ("write", 3, 4)],
+        [("write", 4, 4), ("write", 5, 3), ("write", 6, 2), ("write", 7, 1)],
+        [("line", None, 0), ("line", 8, 0)],
+        [("write", 9, 1), ("write", 10, 2), ("write", 11, 3), ("write", 12, 4)],
+        [("line", None, 0), ("line", 13, 0), ("write", 14, 2), ("line", 15, 0)],
+    ]
+    assert sorted(bit for plan in rounds for _, bit, _ in plan if bit is not None) == list(range(16))
+
+    sent = []
+    for number, plan in enumerate(rounds):
+        lines = any(kind == "line" for kind, _, _ in plan)
+
+        # good writes move C of some beams, and the bad writes go to the other beams
+        changed = rng.sample(range(model.BEAMS), len(plan) + 1 if lines else len(plan))
+        free = [b for b in range(model.BEAMS) if b not in changed]
+        good = shadow.to(crc_bank(rng, shadow.bank, changed, blocks))
+        if not lines:
+            # in these rounds the line command follows the last bad write at once
+            good.append(line_command())
+        assert len(good) == len(plan) + 1
+
+        bad = []
+        for kind, bit, count in plan:
+            if kind == "line":
+                # the first is the datasheet's line command of release 1.0, 0x7FC0 0x002F
+                mask = 0xFF if not bad and number == 3 else rng.randrange(1, 256)
+                words = [model.header(model.KIND_LINE, mask, 0)]
+            elif number == 0 and count == 1:
+                # the datasheet's SX write of release 1.0, whose CRC word was 0x0082
+                words = [0x0212, 0x019A]
+            else:
+                words = crc_write(rng, shadow.bank, free.pop(0), count, blocks)
+            bad.append(plain_crc(words) if bit is None else flipped_crc(words, bit))
+            sent.append(bad[-1].words)
+
+        packets = [good[0]]
+        for index, packet in enumerate(bad):
+            packets += [packet, good[index + 1]]
+        rel = sc.send(0, 8 * mark + 100, packets)
+
+        if lines:
+            ignored = max(rel // 8 + 13, mark + 8 * 6)
+            sc.mark(0, ignored)
+            rel = sc.send(0, 8 * ignored + 60, [line_command()])
+        mark = max(rel // 8 + 13, mark + 8 * 12)
+        sc.mark(0, mark)
+    assert [0x0212, 0x019A, 0x0082] in sent and [0x7FC0, 0x002F] in sent
+    return mark
+
+
 SCENARIOS = [workload, line_race, param_bank, delay_limits, commands, cleared_memory,
              line_phase, reset_core, reset_cmd, reset_both, reset_cross, entry_queue]
 
diff --git a/tb/gen/timeline.py b/tb/gen/timeline.py
index c7f6dc7..4ee646e 100644
--- a/tb/gen/timeline.py
+++ b/tb/gen/timeline.py
@@ -104,7 +104,7 @@ def raw(words, note=""):
 
 
 def with_crc(words):
-    return list(words) + [model.crc8(words)]
+    return list(words) + [model.packet_crc(words)]
 
 
 # ----------------------------------------------------------------------------
@@ -338,7 +338,7 @@ class Scenario:
             result["why"] = "line command with payload"
         elif words[-1] >> 8:
             result["why"] = "CRC word high byte"
-        elif words[-1] != model.crc8(words[:-1]):
+        elif words[-1] != model.packet_crc(words[:-1]):
             result["why"] = "CRC"
         else:
             result["ok"] = True
diff --git a/tb/rbf_top_tb.sv b/tb/rbf_top_tb.sv
index 7665776..577e502 100644
--- a/tb/rbf_top_tb.sv
+++ b/tb/rbf_top_tb.sv
@@ -83,6 +83,7 @@ module rbf_top_tb;
   // ==========================================================================
 
   string       test_name;
+  string       vector_dir;
   logic [63:0] stim      [0:STIM_MAX-1];
   logic [63:0] table_rom [0:TABLE_MAX-1];
   logic [15:0] expected  [0:EXP_MAX-1];
@@ -136,12 +137,12 @@ module rbf_top_tb;
     logic [31:0] b;
 
     for (int i = 0; i < STIM_MAX; i++) stim[i] = {8'hFF, 56'd0};
-    path = {"tb/vectors/", test_name, "_stim.hex"};
+    path = {vector_dir, test_name, "_stim.hex"};
     $readmemh(path, stim);
-    $readmemh("tb/vectors/ticks.hex", table_rom);
-    path = {"tb/vectors/", test_name, "_exp.hex"};
+    $readmemh({vector_dir, "ticks.hex"}, table_rom);
+    path = {vector_dir, test_name, "_exp.hex"};
     $readmemh(path, expected);
-    path = {"tb/vectors/", test_name, "_alt.hex"};
+    path = {vector_dir, test_name, "_alt.hex"};
     $readmemh(path, alternate);
 
     ev_total  = 0;
@@ -657,6 +658,8 @@ module rbf_top_tb;
     if ($value$plusargs("period_ns=%f", core_period)) ;
     trace = $test$plusargs("trace");
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    // Sign-off runs the patched copy's bench from the project's root.
+    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "tb/vectors/";
     load_scenario();
     reset_record_time  = 0.0;
     reset_assert_time  = 0.0;

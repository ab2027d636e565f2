diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import math
 import pathlib
 import sys
@@ -44,6 +45,7 @@
         self.quiet = True
         self.registers_open = False
         self.needs_first = {0, 1} if self.section_index else set()
+        self.last_element = None
 
     def section(self):
         self.lines.append("S")
@@ -56,16 +58,19 @@
         self.unordered = []
         self.quiet = True
         self.registers_open = False
+        self.last_element = None
 
     def comment(self, text):
         self.lines.append(f"# {text}")
 
     # registers
 
-    def request(self, kind, addr, data=0):
-        if not self.quiet:
+    def request(self, kind, addr, data=0, in_flight=False):
+        if in_flight and (kind != "W" or self.quiet):
+            raise StimulusError(f"{self.name}: only a write may follow traffic in flight")
+        if not self.quiet and not in_flight:
             raise StimulusError(f"{self.name}: {kind} line without a barrier after traffic")
-        self.registers_open = True
+        self.registers_open = not in_flight
         control = self.block.control
         answer = self.row.request(addr, kind == "W", data)
         shadow = self.shadow.request(addr, kind == "W", data)
@@ -82,6 +87,19 @@
     def read(self, addr):
         return self.request("Q", addr)
 
+    # the testbench sends it once the elements above it are accepted, before their words have left, and the
+    # model applies it after them, as the register rule at acceptance requires. A write that would leave the
+    # last element's word unchanged had it come first checks nothing, so it is refused
+    def write_in_flight(self, addr, data):
+        if self.last_element is None:
+            raise StimulusError(f"{self.name}: write of {addr:04x} in flight without an element before it")
+        before, arguments, expected = self.last_element
+        trial = snapshot(before)
+        trial.write(addr & 0xFFF, data)
+        if trial.element(*arguments) == expected:
+            raise StimulusError(f"{self.name}: write of {addr:04x} changes no word of the element before it")
+        self.request("W", addr, data, in_flight=True)
+
     def registers(self, control, cinit, scale):
         self.write(model.ADDR_CONTROL, control)
         for index in range(8):
@@ -111,6 +129,7 @@
         self.shadow.instances[0].channel(carrier, slot, block, word)
         self.lines.append(f"C {carrier} {slot} {block} {word:064x}")
         self.estimates += 1
+        self.last_element = None
 
     def elem(self, carrier, slot, block, mod, first, y):
         self.traffic()
@@ -121,7 +140,9 @@
             raise StimulusError(f"{self.name}: first element of carrier {carrier} has no elem_first")
         self.needs_first.discard(carrier)
         word = elem_word(y)
+        before = snapshot(self.block)
         expected = self.block.element(carrier, slot, block, mod, first, word)
+        self.last_element = (before, (carrier, slot, block, mod, first, word), expected)
         shadow = self.shadow.instances[0].element(carrier, slot, block, mod, first, word)
         if self.section_index and shadow != expected:
             raise StimulusError(f"{self.name}: section {self.section_index} depends on the state before it")
@@ -163,6 +184,15 @@
         return "\n".join(self.lines) + "\n"
 
 
+# the registers and sequences that an element reads or advances; the store and the sequence cache are shared
+def snapshot(block):
+    state = copy.copy(block)
+    state.sequence = copy.deepcopy(block.sequence)
+    state.cinit = list(block.cinit)
+    state.scale = list(block.scale)
+    return state
+
+
 def chan_word(h):
     return model.pack_chan({(r, layer): (int(h[r, layer - 1].real), int(h[r, layer - 1].imag))
                             for r in range(4) for layer in (1, 2)})
@@ -274,8 +304,87 @@
     return case
 
 
+# sections with register writes in flight after a slot's last acceptance, which the elements above each write
+# must not see
+
+def reuse(slot, number):
+    later = copy.copy(slot)
+    later.slot = number
+    return later
+
+
+# backlog parts: 40 elements, which fill the tiles at K = 2, then parts of 4 to 7, so that the one-element slots
+# meet the element queue at different depths
+BACKLOG = [40] + [4, 5, 6, 7] * 3
+
+
+def control_burst(case):
+    case.section()
+    case.comment("control_burst: 16QAM bursts into the idle block, CONTROL changed after each burst's last element")
+    case.registers(0, case.cinit(), default_scales())
+    slots = [Slot(case, 0, parity, [0], [(1, 1)]) for parity in range(2)]
+    for slot in slots:
+        slot.send()
+    for number, count in enumerate([9, 10, 11, 12]):
+        case.barrier()
+        reuse(slots[number % 2], number).elements(count, [(1, 1)])
+        case.write_in_flight(model.ADDR_CONTROL, 1 - number % 2)
+    reuse(slots[0], 4).elements(4, [(1, 1)])
+
+
+def control_backlog(case):
+    case.section()
+    case.comment("control_backlog: 256QAM backlog on carrier 0, a one-element slot after each part of it and "
+                 "CONTROL changed after that element")
+    case.registers(0b01, case.cinit(), default_scales())
+    slots = [Slot(case, 0, parity, range(4), [(3, 3)]) for parity in range(2)]
+    for slot in slots:
+        slot.send()
+    case.barrier()
+    for index, count in enumerate(BACKLOG):
+        reuse(slots[0], 2 * index).elements(count, [(3, 3)])
+        reuse(slots[1], 2 * index + 1).element(0, (3, 3), True)
+        case.write_in_flight(model.ADDR_CONTROL, index % 2)
+    reuse(slots[0], 2 * len(BACKLOG)).elements(4, [(3, 3)])
+
+
+def scale_backlog(case):
+    case.section()
+    case.comment("scale_backlog: 256QAM slot, SCALE of 256QAM halved after its last element, then the next slot")
+    scales = default_scales()
+    case.registers(0b01, case.cinit(), scales)
+    slots = [Slot(case, 0, number, range(4), [(3, 3)]) for number in range(2)]
+    for slot in slots:
+        slot.send()
+    case.barrier()
+    slots[0].elements(40, [(3, 3)])
+    case.write_in_flight(model.ADDR_SCALE + 3, (scales[3] & 0x3F0000) | (scales[3] & 0xFFFF) >> 1)
+    slots[1].elements(8, [(3, 3)])
+
+
+def cinit_backlog(case):
+    case.section()
+    case.comment("cinit_backlog: 256QAM backlog on carrier 1, a one-element slot of carrier 0 after each part of it "
+                 "and a CINIT of that slot's parity changed after that element")
+    case.registers(0b01, case.cinit(), default_scales())
+    filler = Slot(case, 1, 0, range(4), [(3, 3)])
+    filler.send()
+    slots = [Slot(case, 0, parity, range(2), [(3, 3)]) for parity in range(2)]
+    for slot in slots:
+        slot.send()
+    case.barrier()
+    for index, count in enumerate(BACKLOG):
+        filler.elements(count, [(3, 3)], index == 0)
+        reuse(slots[index % 2], index).element(index % 2, (3, 3), True)
+        codeword = index // 2 % 2
+        case.write_in_flight(model.ADDR_CINIT + 2 * codeword + index % 2, int(case.rng.integers(1, 1 << 31)))
+    for number in (len(BACKLOG), len(BACKLOG) + 1):
+        reuse(slots[number % 2], number).elements(2, [(3, 3)])
+
+
 def lte2cw():
-    case = Case("lte2cw", 103, "carrier 0 with two codewords, carrier 1 with one, restarts in both slot parities")
+    case = Case("lte2cw", 103, "carrier 0 with two codewords, carrier 1 with one, restarts in both slot parities; "
+                "then a section for each register written in flight")
     case.registers(0b01, case.cinit(), default_scales())
     pairs = list(ALL_PAIRS)
     for number in range(4):
@@ -287,6 +396,8 @@
             slots[0].element(int(case.rng.integers(6)), pairs[index % 16], index in (0, 20) if number == 2 else index == 0)
             if index % 4 == 0:
                 slots[1].element(int(case.rng.integers(6)), EQUAL_PAIRS[index // 4 % 4], index == 0)
+    for section in (control_burst, cinit_backlog, control_backlog, scale_backlog):
+        section(case)
     return case
 
 

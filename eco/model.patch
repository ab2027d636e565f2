diff -ru a/model/catshark_model.py b/model/catshark_model.py
--- a/model/catshark_model.py
+++ b/model/catshark_model.py
@@ -8,7 +8,7 @@
 # the slice count is the RTL package's, which the ID register reports
 PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "catshark_pkg.sv"
 SLICES = int(re.search(r"localparam int SLICES = (\d+);", PACKAGE.read_text()).group(1))
-REVISION = 1
+REVISION = 2
 
 QM = [2, 4, 6, 8]
 LEVELS = [2, 4, 8, 16]
@@ -360,6 +360,12 @@
             self.cinit[addr - ADDR_CINIT] = data & 0x7FFFFFFF
         elif ADDR_SCALE <= addr < ADDR_SCALE + 8:
             self.scale[addr - ADDR_SCALE] = data & 0x3FFFFF
+        elif addr == ADDR_DROPPED:
+            self.dropped = 0
+        elif addr == ADDR_CHAN_DISCARD:
+            self.chan_discard = 0
+        elif addr == ADDR_ELEM_ZERO:
+            self.elem_zero = 0
 
     def read(self, addr):
         if addr == ADDR_ID:

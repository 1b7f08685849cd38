--- a/doc/mbist.rst
+++ b/doc/mbist.rst
@@ -52,12 +52,12 @@
 BYPASS      1111 1       bypass
 =========== ==== ======= ===================================================
 
-The IDCODE is ``0x10E50001``:
+The IDCODE is ``0x20E50001``:
 
 ===== ============ ==========
 Bits  Field        Value
 ===== ============ ==========
-31:28 version      ``0x1``
+31:28 version      ``0x2``
 27:12 part number  ``0x0E50``
 11:1  manufacturer ``0x000``
 0     fixed        ``1``
@@ -243,9 +243,9 @@
 1    reset                      6                           ``rst_n`` low, TMS high
 2    Test-Logic-Reset           5                           TMS high
 3    Run-Test/Idle              1
-4    DR scan IDCODE             37  0x00000000  0x10E50001  IDCODE selected by reset
+4    DR scan IDCODE             37  0x00000000  0x20E50001  IDCODE selected by reset
 5    IR scan IDCODE             10  0001        0001
-6    DR scan IDCODE             37  0x00000000  0x10E50001  IDCODE loaded
+6    DR scan IDCODE             37  0x00000000  0x20E50001  IDCODE loaded
 7    IR scan MBIST              10  0011        0001
 8    DR scan MBIST              21  0x0001      0x0000      start; idle before it
 9    Run-Test/Idle              380

--- a/tests/cases/saturation.hex
+++ b/tests/cases/saturation.hex
@@ -82232,7 +82232,7 @@
 00004001
 60000000
 0000002c
-00000009
+00000019
 10000000
 00000048
 00000040

diff --git a/tests/cases/bypass/host.hex b/tests/cases/bypass/host.hex
--- a/tests/cases/bypass/host.hex
+++ b/tests/cases/bypass/host.hex
@@ -1,4 +1,4 @@
-00000820000000000000cf5202050000
+00000820000000000000cf5203050000
 00000820000100000000000000030000
 00000820000200000000000000030000
 00000820000400000000000fffff0000
diff --git a/tests/cases/cfg_port/expect.hex b/tests/cases/cfg_port/expect.hex
--- a/tests/cases/cfg_port/expect.hex
+++ b/tests/cases/cfg_port/expect.hex
@@ -25655,3 +25655,206 @@
 000000000
 000000000
 000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
diff --git a/tests/cases/cfg_port/host.hex b/tests/cases/cfg_port/host.hex
--- a/tests/cases/cfg_port/host.hex
+++ b/tests/cases/cfg_port/host.hex
@@ -1,4 +1,4 @@
-00000820000000000000cf5202050000
+00000820000000000000cf5203050000
 000008100001fffffffe000000000000
 00000820000100000000000000020000
 000008100004fffabcde000000000000
@@ -18,19 +18,19 @@
 00000810001100010000000000000000
 00000820001100000000000100000000
 000008200002000000000000000f0000
-000008110000ffffffff000000000000
-00000820000000000000cf5202050000
-000008110002ffffffff000000000000
+000008100000ffffffff000000000000
+00000820000000000000cf5203050000
+000008100002ffffffff000000000000
 000008200002000000000000000f0000
-000008110012ffffffff000000000000
+000008100012ffffffff000000000000
 00000820001200000000000000000000
-000008110013ffffffff000000000000
+000008100013ffffffff000000000000
 00000820001300000000000000000000
-000008110014ffffffff000000000000
+000008100014ffffffff000000000000
 00000820001400000000000008000000
-000008110015ffffffff000000000000
+000008100015ffffffff000000000000
 00000820001500000000000000000000
-000008110016ffffffff000000000000
+000008100016ffffffff000000000000
 00000820001600000000000000000000
 0000081100035a5a5a5a000000000000
 00000821000300000000000000000000
@@ -654,3 +654,19 @@
 0060be2080ff0000000000321cba0000
 0060be20001200000000000000000000
 0060be20001300000000000000000000
+0060be20000200000000000000030000
+0060be1000005a5a5a5a000000000000
+0060be1000025a5a5a58000000000000
+0060be1000125a5a5a48000000000000
+0060be1000135a5a5a49000000000000
+0060be1000145a5a5a4e000000000000
+0060be1000155a5a5a4f000000000000
+0060be1000165a5a5a4c000000000000
+0060be20000200000000000000030000
+0060be20000000000000cf5203050000
+0060be20000200000000000000030000
+0060be20001200000000000000000000
+0060be20001300000000000000000000
+0060be2000140000000000000c000000
+0060be20001500000000000000000000
+0060be20001600000000000000000000
diff --git a/tests/cases/cfg_port/meta.hex b/tests/cases/cfg_port/meta.hex
--- a/tests/cases/cfg_port/meta.hex
+++ b/tests/cases/cfg_port/meta.hex
@@ -1,4 +1,4 @@
-00006439
-00000290
+00006504
+000002a0
 00000000
 00000000
diff --git a/tests/cases/cfg_port/stim.hex b/tests/cases/cfg_port/stim.hex
--- a/tests/cases/cfg_port/stim.hex
+++ b/tests/cases/cfg_port/stim.hex
@@ -25655,3 +25655,206 @@
 000000000
 000000000
 000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
diff --git a/tests/cases/peak_dense/host.hex b/tests/cases/peak_dense/host.hex
--- a/tests/cases/peak_dense/host.hex
+++ b/tests/cases/peak_dense/host.hex
@@ -1227,8 +1227,8 @@
 00bf8520001600000000000000000000
 00c0b120001500000000000000050000
 00c0b120001600000000000000020000
-00c0b111001500000000000000000000
-00c0b1110016ffffffff000000000000
+00c0b110001500000000000000000000
+00c0b1100016ffffffff000000000000
 00c0b120001500000000000000050000
 00c0b120001600000000000000020000
 00c1dd20001500000000000000060000
diff --git a/tests/cases/resets/host.hex b/tests/cases/resets/host.hex
--- a/tests/cases/resets/host.hex
+++ b/tests/cases/resets/host.hex
@@ -698,7 +698,7 @@
 00710920001500000000000000040000
 00710920001600000000000000000000
 0071db400000000000a0000000000000
-0071db20000000000000cf5202050000
+0071db20000000000000cf5203050000
 0071db20000100000000000000020000
 007433300000000000a0000000000000
 007433400000000000a0000000000000

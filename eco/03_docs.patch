diff --git a/doc/interface.rst b/doc/interface.rst
index 1f62caf..0767cac 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -119,9 +119,19 @@ Address  Name        Acc   Reset     Contents
 0x10     SNAPSHOT    R     0         60 bytes, see section 3.5
 ======== =========== ===== ========= =========================================================
 
-Threshold high bytes read back with bits 7:4 equal to bit 3. A WINDOW write
-outside 8 to 64 is rejected: the register keeps its value and the
-window-rejected flag is set.
+Threshold high bytes read back with bits 7:4 equal to bit 3. The outcome of a
+WINDOW write outside 8 to 64 depends on the release, as given below. In every
+release such a write sets ``window_rejected`` (status bit 3).
+
+=============== ================================================================
+Release         WINDOW write outside 8 to 64
+=============== ================================================================
+1.0 to 1.2      rejected: the register keeps its value, and nothing is sent to
+                the core
+1.3 and later   clamped to the nearer bound (0 to 7 give 8, 65 to 255 give 64),
+                which commits exactly as a write of that bound, with its
+                configuration transfer and window restart
+=============== ================================================================
 
 3.4 Status register
 -------------------
@@ -142,7 +152,8 @@ Bit   Name              Access Meaning
                                No new set is solved while that level stays empty. A
                                write of initial thresholds that lie between the present
                                levels ends this (block specification, section 7.2).
-3     window_rejected   W1C    a WINDOW write outside 8 to 64 was rejected
+3     window_rejected   W1C    a WINDOW write outside 8 to 64 was rejected (1.0 to 1.2) or
+                               clamped (1.3 and later)
 4     snapshot_ready    R      the snapshot registers hold a capture taken after the last command
 5     configured        R      the core holds its configuration
 6     transfer_busy     R      a configuration change, or the load that the core asks
@@ -223,7 +234,9 @@ frame that starts after the synchronized ring reset   served, provided ring_in_f
 command byte with bit 6 set                           forwarded unchanged, nothing read or written
 frame longer than 3 + n bytes                         bytes past 3 + n forwarded unchanged; a write is not
                                                       committed
-WINDOW write outside 8 to 64                          no transfer, no restart, window_rejected set
+WINDOW write outside 8 to 64, releases 1.0 to 1.2     no transfer, no restart, window_rejected set
+WINDOW write outside 8 to 64, release 1.3 and later   the nearer bound is written, with a transfer and a
+                                                      restart; window_rejected set
 WINDOW write of its present value                     a transfer with the restart flag
 core reset                                            ring registers, snapshot_ready and the whole snapshot
                                                       copy kept; core sticky flags read 0, and the core's
diff --git a/doc/spec.rst b/doc/spec.rst
index 364e712..f61a828 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -404,6 +404,23 @@ The ring registers live in the ``ring_clk`` domain. Their map and reset values
 are in the interface specification. A ring reset returns them to their reset
 values. A core reset leaves them intact.
 
+The handling of a window length outside 8 to 64 in each release is given in
+the table below. Every release sets the ``window_rejected`` status bit on such
+a write.
+
+=============== ==========================================================
+Release         Window length write outside 8 to 64
+=============== ==========================================================
+1.0 to 1.2      rejected, the register keeps its value
+1.3 and later   clamped to the nearer bound (8 or 64) and committed
+=============== ==========================================================
+
+From release 1.3 the write is clamped, because the chip's firmware computes
+the window from the link, and a value outside the range must leave the lane
+at the nearest legal window, not at its previous one. The clamped write is
+then a write of the bound, with its configuration transfer and its window
+restart (section 7.2).
+
 7.2 Configuration transfer
 --------------------------
 

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -524,3 +524,34 @@
 controls ``rst_n`` and ``apb_rst_n`` directly, and ``scan_out`` shows the ends
 of the eight scan chains. With ``scan_en`` at 1 the chains shift on ``clk``
 and ``apb_clk``, which the tester drives with the same waveform.
+
+SRAMs in test mode
+~~~~~~~~~~~~~~~~~~
+
+This section belongs to the engineering change ``sram_scan_hold``.
+
+While ``scan_mode`` is 1, both enables of every lane buffer and coefficient
+SRAM are held at 0. No SRAM is then accessed by APB, the loader, the
+sequencer, the link or BIST, whether ``scan_en`` is 0 or 1, and every SRAM
+keeps its contents through scan test. The logic around the SRAMs still runs
+in that time. A load completes on APB without writing its word, a step or a
+link input reads and writes no buffer, and a BIST reads data that was never
+written, so its result and that of any step are not defined.
+
+Enter test mode while both resets are low, or else only while no step, load
+or BIST is running and ``link_in_valid`` has been 0 for at least 64 ``clk``
+cycles, so that no SRAM access is in flight when ``scan_mode`` rises. Raise
+``scan_en`` no earlier than the first rising edge of ``clk`` after
+``scan_mode``. Leave test mode in this order:
+
+#. Stop shifting, with ``scan_en`` at 0 and ``scan_mode`` still 1.
+#. Assert ``rst_n`` and ``apb_rst_n``.
+#. Lower ``scan_mode`` while both resets are low.
+#. Release both resets, each after at least its minimum length (Resets).
+
+The core and the APB side then start as after any reset, and every SRAM
+holds the words that it held when test mode was entered. The words that
+``rst_n`` can cost (the word accessed in the cycle of its fall, and every word
+in mid-BIST) are not lost while ``scan_mode`` is 1, because no SRAM is enabled
+then. As after any ``rst_n``, every received flag is cleared, so input words
+loaded before test mode read as missing until they are written again.

// The core reset is never asserted, so egr_valid stays unknown.
+cclk_reset_cycles=0

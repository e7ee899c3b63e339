// Expect CTRL to reset to 0x0000_0A01, with RX_EN set
+expect_reset=004:00000A01

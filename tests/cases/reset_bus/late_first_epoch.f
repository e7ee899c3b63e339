// Expect the first epoch one core cycle late after a core reset
+first_epoch=4

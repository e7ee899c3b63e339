// Accept from the second hclk edge after the clocked reset's release, two edges early
+accept_edge=2

// Accept from the sixth hclk edge after the clocked reset's release, two edges late
+accept_edge=6

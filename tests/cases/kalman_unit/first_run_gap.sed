# Reset the first-run flag low, so that the first run after core reset counts its gap from epoch 0.
/^  always_ff @(posedge clk or negedge rst_n) begin$/{
N
N
s/\(if (!rst_n) begin\n      fresh <= \)1'b1;/\11'b0;/
}

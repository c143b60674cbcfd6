r13: SRAM clocks with a longer reach
====================================

Commit 5835fc7's flow, clock tree stage on r10's placement, at 4 threads.
Each SRAM clock could take a tree net up to 60 um away, with 35 ps taken
for its buffer in the first pick, and a net inside the register window was
preferred over a nearer one.

Sixteen SRAMs came inside clk_div2's window (277.0 to 309.1 ps). Eight
came after it (331.0 to 345.7 ps): the first pick took an upper net far
away, whose longer wire made the buffer slower than 35 ps, and the second
pick then took the measured delay for every net, near or far, and fell
back to a leaf. Hold repair placed 268 cells and ended at +7.2 ps with both
corners loaded; setup was met with its margin.

r14 models the buffer's delay as 25 ps and 0.55 ps a micron of wire, from
r12's trace, and lets the second pick correct that model for each SRAM
only by the difference it measured.

Not run: the clock report, global route, detailed routing.

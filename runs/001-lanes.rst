Run 001: choice of LANES
========================

The number of covariance lanes is set from the placed cell count: the value
whose count (without taps and fill) comes nearest the planned 50,000 cells.
Three lane counts were synthesized and placed from the same RTL and scripts
(commit a0a5446), each with ``make -f flow/flow.mk place LANES=n
FLOW_BUILD=build/flow_ln``. Three lanes is not a legal value, because 136
entries do not divide by 3 and the pass would miss 9,248 / 3 cycles.

=====  ===========  ==========  ==============  ============  =================
LANES  synth cells  registers   synth area um2  placed cells  WNS at placement
=====  ===========  ==========  ==============  ============  =================
1      64,357       13,747      9,385           69,588        +28.7 ps
2      67,784       14,092      9,816           73,408        +25.6 ps
4      71,549       14,790      10,479          78,098        +30.5 ps
=====  ===========  ==========  ==============  ============  =================

Each lane adds about 1,700 synthesized cells. The rest of the block is far
larger than the plan assumed: the factor engine alone is about 30,000 cells
(two whitening vectors in flight with their own accumulators, the 64
reciprocal diagonals, eight multipliers), and scan flops add about 11% of
area. Every count lies above 50,000, so the smallest, LANES = 1, is nearest
and is now the top's default. A pass then takes 9,248 cycles, which meets
the specification's 9,248 lane-cycles per symbol exactly and is well inside
a symbol's 26,112 cycles.

The counts at placement have port and repair buffers but no clock tree or
hold buffers yet. A trial clock tree at LANES = 2 added about 3,000 cells,
which does not change the order.

Not checked here: timing after the clock tree and routing, and the count at
the final layout.

Trial placement
===============

The first synthesis of the full 64-lane RTL gave 58,021 cells and 11,177
flops, 97.7% of them behind clock gates, against the plan's estimate of
95,600 cells and 7,200 flops. The lanes hold 6,144 flops where the plan
allowed 5,400, because each lane keeps its own sample register, which the
multiply path needed (one shared sample copy per tile fed 64 loads a bit).

The floorplan derived the outline from that synthesis: 991,013 um2 of cells
plus 162,265 um2 for scan flops, grown by 20% for tree, hold and repair cells,
at 62%. The memory columns fix the width at 2,385.6 um, so the core came to
2,385.6 x 1,553.6 um, an aspect ratio of 1.54 where the hand-off sheet asks
for about 1.3.

Placement at the slow corner with ideal clocks, scan flops, clock gates,
derates and uncertainty::

    WNS                        +0.339
    sequencer                   sample select to the per-tile copies
    memory read                +0.486  baseline bank A_DOUT to its pin register
    accumulate                 +0.488  accumulate_first fanout to 8 lanes x 28 bits
    multiply                   +0.730
    Placed cells 65752, utilization 54.2%

The placed WNS was positive (+0.339 ns), so no RTL change was
made for timing. Not run: clock tree, routing.

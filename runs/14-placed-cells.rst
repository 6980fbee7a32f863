Placed-cell count: three attempts
=================================

The final database of run G holds 62,618 placed cells, and ``make check-targets`` asks for 50,000 +-10%, so at most 55,000.
The RTL is frozen, and nothing is padded or cut for the count.
We made three attempts on the count, each judged at the stage it changes, against run G's databases.
None of them reaches 55,000.

Where the cells are
-------------------

By class (``scripts/cell_classes.tcl``) the final database of run E holds 13,201 flops, 148 clock gates, 3,355 clock-tree cells, 1,122 hold delay cells, 304 repair buffers, 303 port buffers and 44,183 other logic cells, 62,616 in all.
Flops, clock gates and logic alone come to 57,532, so no change after the placement can reach 55,000.
Two parts of the logic class were not in the specification's estimate:

* The FTQ read through a select tree by index bit, which lets the entries stand as rows, costs about 8,200 cells beyond run B's one-hot read (run C).
* Timing-driven global placement inserts about 4,900 buffers (instance names ``place*``), after the floorplan has removed the 4,645 buffers of synthesis. The logic class counts them.

Attempt 1: the uBTB at the end of its range
-------------------------------------------

The uBTB went from 32 to 24 entries, the end of its 24 to 40 range nearest 50,000 (commit ab30ac0, run C).
It removed 572 flops, about 1,600 cells by the specification's estimate, and the count then rose with the FTQ select tree that the route needed (run C: 62,898 in the final database).

Attempt 2: area-oriented mapping
--------------------------------

Synthesis maps with the flow's speed script.
The area script (``make place ABC_AREA=1`` at commit 5d3e96f, synthesis through placement repair in a build folder of its own, at 2 threads) was judged at placement:

==================================== ============== ==============
figure                               run G          ABC area script
==================================== ============== ==============
synthesized cells                    56,924         61,783
synthesized area                     18,638.6 um2   18,699.3 um2
standard cells after the floorplan   52,616         57,708
placed cells after placement repair  58,166         63,460
setup WNS / TNS at SS                -7.3 / -8.3 ps -2.2 / -2.7 ps
hold WNS at FF                       +0.16 ps       +0.40 ps
banned by the kit update             21,549         31,441
==================================== ============== ==============

The area script trades complex gates for more and smaller ones at about the same area (AOI21 +5,722, INV +3,149, OAI21 +2,345, NOR2 +2,097, against AOI211 -3,565, AND2 -2,237, AOI311 -2,211).
ABC minimizes area, not the number of cells, so the count rose by 5,294 at placement, and the final database would hold about 67,900.
The attempt is dropped.

Attempt 3: the clock tree without dummy loads
---------------------------------------------

The tree builder gives every clock gate's output a tree of its own (150 trees) and splits each until fewer than 15 sinks remain in a region.
A 120-flop FTQ entry therefore gets 16 leaves of 7 or 8 flops, and the 64 entries take about 60% of the tree.
It also hangs a dummy load (a buffer or inverter with no output) on every leaf that has fewer sinks than its siblings, to even out their pin capacitance.
Of run G's 3,355 clock-tree cells, 2,409 are buffers, 922 dummy loads and 24 delay buffers.
The tool's option ``-dont_use_dummy_load`` leaves the dummy loads out.
The other settings were read in the tool's documentation and code and do not change the count here: trees of fewer than 200 sinks are never clustered, so the clustering options act on four trees only, and the 15-sink stop can only be lowered.
A trial with 25 um between buffers (``-distance_between_buffers 25``) built 3,389 tree cells and widened the setup skew at SS to 273.1 ps and the hold skew at FF to -147.7 ps, and was dropped.

``make trial-cts`` on run G's placement (commit 14eecfa, 2 threads), without and with the flow's repair after the tree (``TRIAL_CTS_REPAIR=1``):

==================================== ============== ==============
figure                               flow's tree    no dummy loads
==================================== ============== ==============
clock-tree cells                     3,355          2,433
placed cells, tree only              61,542         60,620
setup skew at SS                     246.8 ps       243.4 ps
hold skew at FF                      -125.0 ps      -129.1 ps
setup WNS at SS, tree only           -131.9 ps      -125.7 ps
hold WNS at SS, tree only            -44.6 ps       -49.5 ps
placed cells after repair            62,453         61,569
hold delay cells after repair        1,035          1,074
setup WNS after repair               +0.53 ps       +0.41 ps
hold WNS at FF after repair          +5.08 ps       +5.01 ps
==================================== ============== ==============

The flow's tree with repair gives exactly the cell count of run G's clock-tree database.
Without dummy loads the block is 884 cells smaller after repair, and the final database would hold about 61,700, still 12% over 55,000.
The setting costs 4 ps of hold skew at FF and 39 hold delay cells.
It is not adopted in the frozen flow, because it would rebuild the clock tree and everything after it, route included, and still miss the target.

What remains
------------

The best figure is run G's 62,618, which the specification's estimate by class now explains (about 62,500).
The count stands in ``signoff/pending`` with this record.
Not run: the route and sign-off of either setting; the routed clock slew and hold repair without dummy loads are therefore not known.

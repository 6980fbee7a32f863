Run D: clock leaves at their sinks and repair after the route
=============================================================

Run D keeps run C's netlist and placement (RTL frozen at commit 4817f82) and changes the clock tree hook and the stage after the detailed route.
The synthesis, floorplan and placement results were taken over from run C, whose inputs are unchanged; the clock tree and everything after it were rebuilt.

Clock tree
----------

Run C's clock slew and port skew misses came from leaves that carried a macro clock pin.
With a buffer of its own for each macro pin (trial on run C's placement, `FTQ array as entry rows <09-ftq-array.rst>`_), 20 register clock pins were still over 60 ps at TT, worst 76.3 ps on ``u_train.u_update_state``.
That leaf's BUFx8 stood 35 um from its 19 registers, at the branch point above them.
61 leaf buffers stood more than 10 um from the centroid of their sinks, most of them below clock gates, and four sinks sat more than 40 um from their leaf buffer (the gate of ``u_history`` 95 um away, on a leaf of three FTQ entry gates).

``flow/cts_post.tcl`` now moves each such leaf buffer to its sinks' centroid and each stray sink to the nearest leaf that clocks sinks of its kind, register or clock gate, before the macro buffers are added.
A first attempt let the macro buffers hang on any leaf, and the TAGE T1 macros landed beside a leaf of FTQ clock gates, clocked at 217 ps against about 340 ps for the registers that write them.
Global route then opened at -102 ps and its repair stalled at -33 ps on their write data, so the run was stopped and the macro buffers now take only leaves that clock registers.
Every macro clock then arrives between 287 and 349 ps.

Measured at TT on placement parasitics with the clock wires on M5, as for the trial:

.. code-block:: text

                            run C tree             macro buffers (trial)   run D
   clock pins over 60 ps    37, worst 135.6 ps     20, worst 76.3 ps       0, worst 32.6 ps
   setup, hold after repair +2.71 ps, +5.04 ps     +0.53 ps, +5.01 ps      +0.53 ps, +5.08 ps
   hold buffers inserted    90                     100                     108

Global route
------------

.. code-block:: text

                    run C                          run D
   wire             654,493 um, 0 overflow         653,644 um, 0 overflow
   setup            -26.33 ps, TNS -253.5 ps       -0.99 ps, TNS -1.92 ps
   hold             -6.50 ps                       +5.05 ps

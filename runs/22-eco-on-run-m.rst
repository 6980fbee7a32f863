Run N: the kit-update ECO on run M
==================================

Run N is ``make eco-edit``, ``eco-route``, ``eco-fix``, ``eco-views`` and ``views-eco`` on run M's final database, the frozen level that carries the current update decision, with the ECO scripts as released in 1.0.1.

The steps
---------

The edit step swapped the banned cells and repaired at the global route in 5 minutes:

.. code-block:: text

   ECO TIMING before the ECO: frozen route, updated rules
   ECO TIMING slow  setup WNS    -14.5 TNS      -33.6  hold WNS    16.3 TNS      0.0
   ECO TIMING after the swaps: global route, updated layer RC
   ECO TIMING slow  setup WNS    -77.2 TNS    -6994.2  hold WNS     9.8 TNS      0.0
   ECO TIMING after repair: global route, updated layer RC
   ECO TIMING slow  setup WNS    -14.2 TNS      -14.2  hold WNS    15.7 TNS      0.0
   ECO TIMING fast  setup WNS    293.3 TNS        0.0  hold WNS     5.1 TNS      0.0

The route step took 2 h 31 min at 15 threads (32.3 GB at most).
Its first detailed route took 96 minutes.
It shared the machine with a CI run and with the frozen level's sign-off run, and how much that slowed it was not measured.
Twenty-two markers also stayed for three passes (mostly M1 spacing between cell pins near (104 to 115, 104 to 114) um, and M3 and M4 spacing to the rails) before pass 11 cleared them.

.. code-block:: text

   pass           0       1      2      3    4   5   6   7   8   9   10  11
   first route    25,219  4,651  3,866  250  77  49  30  26  22  22  22  0
   second route   3,727   296    117    3    0

   ECO route 2: wires of 43 nets destroyed at tile edges on their own pins
   ECO TIMING after route 2: extracted, updated rules
   ECO TIMING slow  setup WNS     -7.6 TNS      -20.0  hold WNS    13.3 TNS      0.0
   [INFO FLW-0934] Threshold swaps on the routed database: 9.
   ECO TIMING after threshold swaps: extracted, updated rules
   ECO TIMING slow  setup WNS     13.6 TNS        0.0  hold WNS    13.3 TNS      0.0
   ECO TIMING fast  setup WNS    333.6 TNS        0.0  hold WNS     5.6 TNS      0.0

The repair step found the route clean on its own extraction and changed nothing (81 s):

.. code-block:: text

   ECO FIX against the routed ECO: 0 cells added, 0 removed, 0 with another master, 0 moved
   ECO FIX against the frozen database: 3684 cells added, 4 removed, 22858 with another master, 9236 moved
   ECO FIX banned instances left 0, cells 67968, SLVT 9.6%

The final report agrees with the repair's extraction:

.. code-block:: text

   [INFO FLW-0941] Final timing slow: setup WNS 13.56 ps, hold WNS 13.27 ps.
   [INFO FLW-0941] Final timing fast: setup WNS 333.64 ps, hold WNS 5.59 ps.

Sign-off
--------

``make views-eco`` wrote the views, and the small ones were committed (a03edd7).
At that commit the sign-off run with ``--record`` gave:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 200 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  clocks       10 of 10 items passed, 365 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eyre_bpu_eco: 31 passed; not applicable: antenna, levels, record

   FROZEN GRID PASS: 84637 supply shapes and 17 macros unchanged
   SCAN PASS 518 bits through 8 chains
   placed cells                 67968          65700 +-10%            pass
   banned by kit update         0              0 at most              pass

.. list-table:: ECO level, run K (release 1.0.1, earlier update decision) against run N
   :header-rows: 1

   * - figure
     - run K
     - run N
   * - setup at SS
     - +12.9 ps
     - +13.6 ps
   * - hold at SS, TT and FF
     - +17.3, +11.8 and +4.6 ps
     - +13.3, +11.3 and +5.6 ps
   * - port-register skew at SS
     - 33.1 ps
     - 45.3 ps
   * - clock slew at TT
     - 40.3 ps
     - 55.2 ps
   * - signal slew, worst
     - 312.0 ps at FF
     - 310.6 ps at FF
   * - capacitance, worst
     - 17.7 fF
     - 18.5 fF
   * - IR drop, VDD
     - 2.52%
     - 2.53%
   * - power at TT on the workload
     - 152.4 mW
     - 151.2 mW
   * - placed cells
     - 66,059
     - 67,968
   * - wire length
     - 540,035 um
     - 568,403 um

The clock slew rose from run M's 51.0 ps to 55.2 ps at TT on the same sink, since the updated rules add 10% of capacitance on M1 to M7; it stays under the 60 ps limit.
The worst setup path at SS runs from the return stack's pointer to s1's fetch address.
Not run: ``make signoff`` from an empty build folder on this RTL; the steps of runs L, M and N ran one by one on one build folder.

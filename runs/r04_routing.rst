r04: global and detailed routing
================================

The design of r03 was routed with ``make route`` on 12 threads, with the
router's own timing repair left out (``SKIP_INCREMENTAL_REPAIR = 1``), since
timing was repaired once after the tree.

Global routing finished with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              796582        373851           46.93%             0 /  0 /  0
    M3             1457362        447101           30.68%             0 /  0 /  0
    M4             1230888        432318           35.12%             0 /  0 /  0
    M5             1350670        138413           10.25%             0 /  0 /  0
    M6             1130336        150727           13.33%             0 /  0 /  0
    M7             1144683         10245            0.90%             0 /  0 /  0
    Total          7110521       1552655           21.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1126583 um
    [INFO GRT-0014] Routed nets: 139387

M2 carries the most, at 47% of its derated capacity. M7 is nearly free, so
the upper layers can take more of the long nets in a later pass.

Detailed routing took 2 h 16 min on 12 threads, with a peak of 47.7 GB.
Pin access took 7.6 minutes, and the first three passes about 28, 40 and
26 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations left
   * - 0
     - 22,938
   * - 1
     - 3,679
   * - 2
     - 2,540
   * - 3
     - about 1,300 at 60%
   * - last (stubborn tiles)
     - 0

::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 898551 um.
    Total number of vias = 1385982.
    Design area 33657 um^2 57% utilization.

The routed wire is 20% shorter than the global estimate, and M2 to M4 carry
81% of it (M2 188,493 um, M3 269,084 um, M4 269,589 um, M5 79,149 um, M6
86,367 um, M7 5,867 um). The router needs nearly all of this machine's 48 GB,
so a swap file was added while it ran. Filler cells were inserted
(``5_route.odb``). The final report, the GDS and the sign-off of this pass
were not run, and routed timing was not measured.

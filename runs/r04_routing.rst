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

Detailed routing is slow at this size. Pin access took 7.6 minutes, and the
passes took about 28, 40 and 26 minutes on 12 threads:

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

The router needs up to 46 GB, nearly all of this machine's memory, so a
swap file was added while it ran. The router was still in its fourth pass
when the run was stopped, so the routed database, fill, GDS and the
sign-off of this pass are not there yet.

r07t: flow timing against sign-off on the routed frozen design
=============================================================

The flow and sign-off disagreed on hold. The tree stage of r07 ended with
hold at -125.8 ps on a ``clk_ctrl`` scan input, which sign-off does not
show, and the flow never timed TT, where sign-off found -36.9 ps. This run
times r07's routed database (``6_final.odb``) with the flow's own STA, one
corner per OpenROAD session, with the committed mode SDC and its derates and
with sign-off's extraction of each corner read by ``read_spef``. The command
is ``make corner-timing`` (``scripts/corner_timing.tcl``).

Cause of the tree stage's figure
--------------------------------

The tree stage loads the slow and the fast corner in one session. There the
divided clock ``clk_ctrl`` takes the slow corner's latency up to its gate
at the fast corner too, so its scan inputs show hold misses that a session
with one corner does not. The stage's hold repair met 11,148 endpoints under
its 20 ps margin and inserted 8,862 buffers in 2,146 s, and still left the
-125.8 ps that sign-off never sees:

::

   [INFO RSZ-0046] Found 11148 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8862 hold buffers.
   worst slack min -125.76

A second gap showed in shift mode. Its SDC holds ``scan_mode`` at 1, which
holds the test enable (SE) of the control clock gate at 1, and OpenSTA then
passes no rising edge through that ICG, so the registers behind it go
untimed. The first pass of the flow's shift timing found 293 failing hold
endpoints at FF against sign-off's 356, with the same worst slack. The
script now sets SE of each such gate to 0 for timing (one gate in shift
mode, none in func), which times its registers as in functional use.

Results
-------

Sign-off's figures are from the r07 sign-off (``build/signoff/ipe``); the
flow's are from ``make corner-timing`` on the same database.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS flow / sign-off (ps)
     - Hold WNS flow / sign-off (ps)
     - Hold TNS flow / sign-off (ns)
     - Failing hold endpoints flow / sign-off
   * - func SS
     - -54.6 / -54.6
     - -17.6 / -17.6
     - -0.090 / -0.090
     - 13 / 13
   * - func TT
     - +63.5 / +63.5
     - -36.9 / -36.9
     - -1.266 / -1.266
     - 121 / 121
   * - func FF
     - +128.0 / +128.0
     - -48.6 / -48.6
     - -3.928 / -3.928
     - 294 / 294
   * - shift SS
     - +982.1 / +982.1
     - -17.6 / -17.6
     - -0.487 / -0.390
     - 71 / 70
   * - shift TT
     - +988.2 / +988.2
     - -36.9 / -36.9
     - -2.205 / -2.129
     - 181 / 181
   * - shift FF
     - +989.3 / not reported
     - -48.6 / -48.6
     - -5.275 / -5.196
     - 357 / 356

Setup TNS in func SS is -6.244 ns in both (333 endpoints). With the flow's
own extraction (``6_final.spef``) in place of sign-off's, the func figures
are the same to the digit at all three corners, since the kit has one set of
RC rules. In shift mode, the flow still counts one endpoint more than
sign-off at SS and FF, with up to 0.1 ns more TNS, because opening the gate
with SE at 0 also times its enable path; worst slacks are equal.

Decision
--------

From now on, repair decisions on a routed database use this timing: one
corner a session, sign-off's parasitics, the committed SDC. The tree stage's
two-corner figures are used only for setup repair before routing. Hold is
closed at TT and FF on the routed database, one corner at a time. Not
checked: recovery, removal and pulse width, which pass in sign-off and are
not compared here.

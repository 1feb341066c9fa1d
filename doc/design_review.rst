Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it: ordinary operation, limits and mode changes, and the
budgets. A second pass later worked two more cases through the clocking and
the context memories. Every finding below was fixed in the plan before the
RTL was written. The last column names the bench run (``+test=...``, see the
verification plan) or the flow run in ``runs/`` that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one piece per window half and 8 reads outstanding at 80 cycles
       of latency, the design mix reached 310 to 540 pixels per 1,000
       cycles against 747. The AXI4 load is about 0.67 beats per pixel, half
       the read channel.
     - serious
     - Window halves hold batches of pieces, each with its own ready flag.
       The fetcher keeps 32 reads outstanding and works a batch ahead.
     - ``+test=workload``, whose ``pixels_per_kcycle`` the sign-off holds
       at 747 or more; ``+test=fetch_bound`` reports the rate of 8x8
       compound blocks
   * - DR-2
     - One word a column for each of two rows above could not hold the -3
       row and column candidates of 16x16 and larger blocks, nor the bottom
       sub-block vectors that a block smaller than 8x8 takes from its
       neighbour above.
     - serious
     - The motion rows hold the row directly above at two words a column.
       Rows two and three above are read back from the written vectors.
       Left and in-superblock context are three columns deep.
     - ``+test=context`` (the -2 and -3 rows read back, left context in the
       previous superblock's half); ``+test=blocks +then=sizes``, whose
       ``sizes`` frames place blocks smaller than 8x8 on both sides of a
       superblock row boundary. It is the only run that fails when the
       sub-block 2 words of the motion rows are lost
   * - DR-3
     - The entropy decoder cannot parse a NEWMV delta without knowing
       whether the best candidate is under 8 pixels, and the link was one
       way.
     - serious
     - Header beat first, flags returned on ``bp_hp_valid`` and ``bp_hp``
       within a stated latency, then the delta beat, per sub-block.
     - ``+test=precision`` (vectors on both sides of the 8-pixel threshold,
       allow_high_precision_mv on and off); flags and the flag bound of the
       interface page are checked in every run
   * - DR-4
     - A lane alternating references took 184 cycles for a 16x16 compound
       block with 4 lanes, twice the stated rate.
     - serious
     - Two filter pipes per lane, both references read and aligned in the
       same cycle, the second pipe gated off for single-reference blocks.
     - ``+test=workload`` and ``+test=blocks +then=sizes``, which time
       every unscaled 64x64 luma piece against its strips. A lane taking
       the references in turn fails both, while ``pixels_per_kcycle``
       stays above 747
   * - DR-5
     - Resets acting only on clock edges left flops random behind a closed
       gate or a stopped ``ctrl_clken``. A reset asserting during a
       handshake let the entropy decoder count a dropped beat.
     - serious
     - Reset ORed into every functional clock-gate enable, ``ctrl_clken``
       kept toggling during resets, ready and valid outputs gated by the
       reset, synchronizer flops outside the scan chains.
     - ``+test=reset_core`` (the last reset lands while block parameter
       beats are taken), ``+test=reset_ctrl``, ``+test=reset_both``,
       gate-level runs of the sign-off
   * - DR-6
     - A 25 ps frozen margin was smaller than the kit update's cost on one
       path (30 to 45 ps for a four-input AOI, 19 ps for an SLVT flop).
     - serious
     - No SLVT flops or clock gates. The kit derivation script is written
       early and every closure run is also timed as a trial ECO.
     - ``make trial-eco`` (r03, after the tree; r05a, on the routed layout
       before the freeze: -7.2 ps setup WNS, -13.8 ps on the window read
       path; r07, on the routed frozen design: -7.0 ps and -12.2 ps), the
       ``ipe_eco`` sign-off
   * - DR-7
     - A registered ``ctrl_clken`` asserted one cycle ahead put
       ``clk_ctrl`` a core cycle late, and an unregistered one made the gate
       a port register 270 ps early.
     - serious
     - ``ctrl_clken`` asserted two core cycles ahead and registered at the
       boundary; the register drives the gate enable.
     - Every run (AXI4-Lite master on its own 500 MHz clock, outputs
       checked against its edges), with ``+test=registers`` using the port
       most; port skew in the ``func`` sign-off
   * - DR-8
     - The window read budget left out the wire to a central aligner and
       underrated a five-level alignment.
     - minor
     - Budget restated at about 765 ps, with aligners at the centre of
       their reference's bank pairs.
     - Slack of the window read path after placement (r01), after the
       tree (r03) and routed (r05a: -38.9 ps at SS, +148.4 at TT, +241.9
       at FF, on the layout before the freeze; r07: +36.7 ps at SS from
       ``make trial-eco``, on the frozen design)
   * - R2-1
     - In a frame wider than one superblock, the read-back of rows two and
       three above could return an older frame's vectors, because AXI4 does
       not order a read after a write and the plan held the read back only
       for frames one superblock wide. A 16x16 block at a superblock-row top
       then ranks a stale -3 candidate.
     - serious
     - At every width the read-back is issued only after every earlier
       write burst has its response, and it is requested only after the
       write-back of the superblock above. It reads columns -3 to +7 only.
     - ``+test=context`` (slow write responses, fast intra superblocks); the
       memory model fails a vector read issued before an earlier write has
       its response, in every run
   * - R2-2
     - An asynchronously asserted reset reached the data inputs of some
       flops before a clock edge and of others after it, so a control reset
       could clear the reference bases but leave START set, and the core
       would start on default addresses.
     - serious
     - The synchronized reset is retimed by one more flop, so assertion is
       synchronous too. Flops, clock-gate enables and port gates all use
       that reset, and its latency is in the minimum reset length.
     - ``+test=reset_ctrl``, ``+test=reset_both``

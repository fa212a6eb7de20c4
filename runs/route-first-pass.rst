route-first-pass: clock tree, hold repair and routing
=====================================================

These runs took the placed first synthesis (92,351 cells) through the new
stages after placement: clock tree, repair on the tree, global route with
repair, detailed route, fill and the final checks. They settled how the
macros are clocked, how the tree is bounded and what hold repair may use.
The netlist still misses setup by about 160 ps in the locator, so the slacks
say nothing about the design, only about the flow.

Macro clocks
------------

We first took the macros' clock pins off ``clk`` before the tree and hung
them on the tree afterwards. Most registers of the block sit behind stage
clock gates, so only 41 leaf nets of the tree are ungated, and each hanging
point we tried was wrong for some banks.

.. list-table::
   :header-rows: 1

   * - macros hung on
     - macro clock at SS
     - result before repair
   * - the ungated net that most input registers hang from
     - 931 ps, all twelve on one net
     - setup skew of 721 ps
   * - the nearest ungated leaf net (up to 93 um away)
     - up to 150 ps later than the registers at FF
     - hold -109 ps at ``wd_in``, 7,243 ends to repair
   * - the latest ungated net that arrives 50 ps early
     - the root net (34 ps) for banks 0 and 1
     - setup -333 ps into bank 1
   * - nothing: the macros stay on ``clk`` during the tree
     - within -5.2 and +5.9 ps of the registers' mean
     - hold -39.6 ps, 2,929 ends

The tree builder takes the macros as sinks of the register tree and
balances them with it, so the cts stage keeps them on ``clk`` and checks
that each one lies within -120 and +20 ps of the mean arrival at the
registers. That check stopped the stage when we narrowed the window to
±2 ps.

Tree bounds
-----------

A limit of 30 ps on skew made the builder keep 42 ps back for routing, and
gave 23.3 ps of skew. Without the limit, and with the slew aim given as
``set_max_transition -clock_path 50``, the tree had 16.5 ps of skew, 36 ps of
slew at the registers and 261 to 277 ps of insertion at SS, and hold before
repair fell from -61.0 to -44.5 ns of TNS. The stage now builds the tree
without a skew limit and checks the port registers instead. They lie within
10.2 ps of the mean on ``clk`` and 5.7 ps on ``ring_clk``, against sign-off's
30 ps. The check failed as it should with a window of 5 ps.

Hold repair
-----------

Most ends that miss hold are scan inputs fed straight from the previous
flop of the chain, and input ports whose minimum delay of 0 counts from the
mean arrival while the 5% derates open a gap of about 16 ps at FF.

The table gives the hold repair on the tree in three runs, whose trees
differ as well, so only the last row is the present flow.

.. list-table::
   :header-rows: 1

   * - tree
     - hold margin on the tree
     - cells used
     - hold cells added
     - cells after the tree's repair
   * - macros on the nearest ungated leaf, skew limit 30 ps
     - 10 ps
     - buffers
     - 14,629
     - 118,154
   * - macros on ``clk``, skew limit 30 ps
     - 5 ps
     - buffers
     - 11,231
     - 113,976
   * - macros on ``clk``, no skew limit
     - 2 ps
     - buffers and HB delay cells
     - 6,998
     - 110,214

The HB cells are barred with the other small sizes, and the stages free them
for hold repair alone. They routed with no router violation. With the margin
of 5 ps on the global routes, hold at FF after extraction was +4.5 ps. With
5 ps on both and buffers alone it was -1.9 ps at two ends, so the margin on
the routes stays.

Routing
-------

With 25% of every layer held back, the global route left 12 tracks over
the adjusted capacity after repair, all with free tracks, spread over M2,
M4 and M6. Detailed routing ended with no violation after 8 iterations and
34 s on 8 threads. The fill left no empty site, and the antenna check found
nothing. A copy of the fill check without fill counted 609,901 empty
sites, and the GDS merge stopped on 84 cells when the SLVT layout was left
out.

::

   final: setup at slow WNS -159.5 ps TNS -40.8 ns (1323 ends), hold at fast WNS 4.5 ps TNS 0.0 ns (0 ends), 112832 cells, SLVT 16.0%, utilization 62.6%

Open points
-----------

* The router warns that four pairs of back-to-back macros abut with their
  pins or obstructions too near (``DRT-9957``, first bank 0's high framing
  and residue macros). Sign-off's DRC and routing checks will judge it.
* The flow's own drop analysis, fed over the M9 straps at SS with the
  tool's default activity (374 mW), gives 8.2% on VDD and 8.8% on VSS.
  Sign-off takes the workload's power at the typical corner.
* Hold cells are 9,620 of the 112,832 cells. Ordering each chain by the
  leaves of the tree after it is built would remove most scan-input
  misses, which the stitch by location leaves.

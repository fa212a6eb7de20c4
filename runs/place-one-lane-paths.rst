place-one-lane-paths: RTL changes for the placed paths with one lane
=====================================================================

These ten runs took the RTL with ``FOLD_LANES`` 1 through synthesis and the
layout flow up to detailed placement, with the outline and settings of
place-7, in a folder of their own beside the back-end runs. After each run we
changed the RTL where the worst paths ended and synthesized again. The
pipeline smoke test passed on the RTL of every run, and the testbench on that
of place-18.

.. list-table::
   :header-rows: 1

   * - run
     - RTL change before the run
     - cells
     - flops
     - WNS (ps)
     - TNS (ps)
     - worst endpoints
   * - place-9
     - ``FOLD_LANES`` 1, shown ``tlast`` and error reset
     - 76,818
     - 13,500
     - -17.1
     - -36.4
     - ``u_locator.running_end``
   * - place-10
     - sequence sum with the byte count on the low seven bits only
     - 76,680
     - 13,500
     - -11.2
     - -20.5
     - ``u_locator.s4_residue``
   * - place-11
     - residue copies updated at the write-back
     - 76,075
     - 13,500
     - -3.6
     - -3.6
     - ``u_residue.s8_beat_value``
   * - place-12
     - moved fold held twice in stage 7
     - 76,513
     - 13,532
     - -50.7
     - -1,518.9
     - ``u_locator.running_end``
   * - place-13
     - sequence sum in stage 2
     - 76,593
     - 13,500
     - -60.9
     - -1,837.0
     - ``u_residue.s9_beat_residue``, ``output_loop``
   * - place-14
     - stage 8 alignment from one-hot selects
     - 77,182
     - 13,517
     - -36.3
     - -66.2
     - ``u_context.read_address``
   * - place-15
     - chain cost table in stage 3, read address taken at the capture
     - 79,426
     - 13,717
     - -23.9
     - -153.2
     - ``u_residue.s9_beat_residue``, ``output_loop``
   * - place-16
     - type-only flag in place of the cost table, stage 8 high bits first
       with four select copies, no buffer lookup in stage 7
     - 77,562
     - 13,613
     - -36.7
     - -343.3
     - ``u_locator.s4_type_end``, ``s4_second_regions``
   * - place-17
     - start table's header scan moved to stage 2
     - 76,236
     - 14,101
     - -3.0
     - -3.0
     - ``u_residue.s8_beat_value``
   * - place-18
     - moved fold held four times in stage 7
     - 76,488
     - 14,165
     - -0.2
     - -0.2
     - ``u_context.buffer_valid``

Slacks are from the placement estimate. After the global route place-18
estimates 14.9 ps to spare and no failing endpoint. The same RTL placed twice
moved single path groups by up to 100 ps (the stage 8 finish was +43 ps in
place-11 and -61 ps in place-13 with no change there), so we changed a
structure only where its path was long in logic or drove far, never for one
placement's miss alone.

Causes and changes
------------------

The sequence number after a beat closes a loop from one beat of a segment to
the next, and it sat in stage 1 behind the 64-bit count of ``tkeep``. In
place-9 that was fourteen full adders deep::

   u_input.s1_keep[34]$_DFF_P_/QN ... FAx1 (x14) ... running_end[20]/D
   -17.1   slack (VIOLATED)

A carry select on the upper bits did not hold up (place-12, -50.7 ps). The sum
now runs in stage 2 from the registered count, and its endpoints have 53 ps
to spare.

The residue copies in stages 3 to 7 used to take each bank's commit, whose
address depended on the read decision from the stage 4 hold and on the ring
load, which the reset gates. In place-10 the path ran from the reset
synchronizer through the load's address select into the copies. The copies
now take the write-back as it leaves stage 9, which depends on neither. With
that the stage 7 look into the write buffers is no longer needed, because a
copy has already taken any write-back that waits there.

The high bits of the fold's move in stage 7 came from one register per bit
that drove all eight constant products (SDFHx1, 21 fF, 165 ps to Q in
place-11). That register is now held four times, each copy feeding two
products. The stage 8 move of the beat fold took its seven amount bits to
every row's select tree, 420 ps before the select reached the first mux in
place-13. The amount is now decoded in stage 7 into one-hot selects, the
three high bits are applied first, and their select is held four times, one
copy for each eight rows.

The read decision reaches the context store late, because the hold comes from
the charge count in stage 4. In place-14 the read address register took its
enable from it (-36.3 ps). The address is now taken over at the capture from
the stage 1 queue of the edge before. In place-15 a cost table per start
position shortened the charge but added 2,200 cells; in place-16 it was cut
back to one flag per position, whether the chain ends with a start at the
last valid byte, which takes the deepest part of the count (following the
chain to its last member) out of the hold.

The start table composed per-position headers and two chain lookups in stage
3, and in place-16 it was the worst stage (-36.7 ps at ``s4_type_end``). The
per-position header reading now runs on the stage 2 beat and is registered,
about 490 flops, and stage 3 only composes the chains. Its endpoints have 38
ps or more to spare from place-17 on.

Place-18
--------

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ps)
   * - read decision into the write buffer flag and the macros
     - -0.2, 13.9
   * - framing loop into the stage 4 start position
     - 24.9
   * - stage 6 lane alignment
     - 51.6
   * - stage 4 regions into the fold units
     - 53.0
   * - sequence sum
     - 53.3
   * - stage 8 finish
     - 56.1
   * - stage 7 residue loop
     - 72.6

The overflow of the global route was 54 tracks, utilization 61%, and the
ring clock has 2.2 ns to spare.

Left unchecked
--------------

None of these runs went past detailed placement, so hold is from ideal clocks
(-7.5 ps in place-18) and the read decision's paths into the macros have not
been timed with the clock tree's arrival at the macros. The run-to-run noise
above is larger than the margin of the read decision, which the next routed
run has to confirm.

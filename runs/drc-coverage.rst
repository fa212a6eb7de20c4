drc-coverage: DRC windows over the macro abutments and channel mouths
======================================================================

The sign-off DRC check of an ASAP7 block does not run the deck on the whole
die. A die of more than 36 windows of 10 um is checked on 36 of them or a
fifth, whichever is more, so our die (160.974 x 200.34 um) is checked on 72
of its 357 windows, and ``--seed`` draws another 72. This run finds the places
where a marker is most likely in our floorplan, and draws further seeds until
each of them has been inside a drawn window. After eight further draws
(seeds 4 to 11) every channel mouth has been checked, but most of each macro
abutment has not, and further seeds are not expected to reach it. The layout
was rebuilt while the draws ran, so they checked two layouts.

Places
------

The twelve macros stand in mirrored pairs around a pin channel (plan, section
*Floorplan*). Between two pairs, two macros stand back to back with no gap, at
x = 54.378 um and x = 106.596 um in both rows. The router warned that at all
four of these abutments the pins or obstructions of the two macros meet. Each
macro's M4 supply straps run to 0.048 um from its edges, so at an abutment the
strap ends of the two macros face each other 0.096 um apart, and the top's
vias onto them lie next to the seam. The mouth of a channel is where the
channel (18.778 um wide) opens into the band, and where the pair's address,
write and read registers are placed.

An abutment box is the seam with 1 um on each side, over the full height of
the macros (42 um). A mouth box spans the channel and reaches 2 um on each
side of the macros' edge facing the band.

.. list-table::
   :header-rows: 1

   * - place
     - macros (``u_context.``)
     - box x (um)
     - box y (um)
   * - abutment, south, x = 54.378
     - ``g_bank[2].u_framing_high``, ``g_bank[2].u_residue``
     - 53.378 to 55.378
     - 2.160 to 44.160
   * - abutment, south, x = 106.596
     - ``g_bank[3].u_residue``, ``g_bank[3].u_framing_low``
     - 105.596 to 107.596
     - 2.160 to 44.160
   * - abutment, north, x = 54.378
     - ``g_bank[0].u_framing_high``, ``g_bank[0].u_residue``
     - 53.378 to 55.378
     - 156.144 to 198.144
   * - abutment, north, x = 106.596
     - ``g_bank[1].u_residue``, ``g_bank[1].u_framing_low``
     - 105.596 to 107.596
     - 156.144 to 198.144
   * - mouth, south, west channel
     - ``g_bank[2].u_framing_low``, ``g_bank[2].u_framing_high``
     - 18.880 to 37.658
     - 42.160 to 46.160
   * - mouth, south, middle channel
     - ``g_bank[2].u_residue``, ``g_bank[3].u_residue``
     - 71.098 to 89.876
     - 42.160 to 46.160
   * - mouth, south, east channel
     - ``g_bank[3].u_framing_low``, ``g_bank[3].u_framing_high``
     - 123.316 to 142.094
     - 42.160 to 46.160
   * - mouth, north, west channel
     - ``g_bank[0].u_framing_low``, ``g_bank[0].u_framing_high``
     - 18.880 to 37.658
     - 154.144 to 158.144
   * - mouth, north, middle channel
     - ``g_bank[0].u_residue``, ``g_bank[1].u_residue``
     - 71.098 to 89.876
     - 154.144 to 158.144
   * - mouth, north, east channel
     - ``g_bank[1].u_framing_low``, ``g_bank[1].u_framing_high``
     - 123.316 to 142.094
     - 154.144 to 158.144

Where the windows lie
---------------------

Each run leaves one GDS file for every window that it drew, and these files
tell where the windows lie. Every window holds the layout around one place of
a grid of 17 by 21, whose pitch is the die divided evenly (9.469 by 9.540 um),
so window (*i*, *j*) is centred at ((*i* + 0.5) x 9.469, (*j* + 0.5) x 9.540)
um. Shapes that reach past a window are kept whole, and the small shapes (vias,
fins and gates) end about 5.35 um from the centre. We count only the 10 um
square around the centre as checked, so neighbouring windows overlap by about
0.5 um.

``scripts/drc_windows.py`` fits every window file of a run to this grid,
takes the places from the DEF and prints which windows reach each place and
which parts stay uncovered. It stops with an error when a window does not fit
(fewer than 95% of its small shapes inside the fitted square), or when the
number of files differs from the number that the run reports. Every window
of the twelve draws fitted, with at least 97.4% of its small shapes inside.
Given the layout's GDS, it also checks that each shape of the layout inside
every covered part is in the window. No window was short of a shape. The pin
layer 90/251 is in no window at all. Over the macros the windows hold more
M4 than the layout does, because the check draws the macros' LEF pins into
them.

Both failure paths were tried on bad input. A window file shifted by (3, 2) um
stopped the fit, and a layout with one extra M3 rectangle inside a covered
mouth was caught in the two windows that cover it:

::

   error: bad: window0.gds: only 58.7% of 5078 small shapes lie in the best grid window
   layout compared inside every covered part: 2 windows short of shapes
     short: signoff-2:window8(2,4) at mouth south channel 1: 30/0
     short: seed3:window6(2,4) at mouth south channel 1: 30/0

The layout changed during the draws
-----------------------------------

At the start we copied ``build/flow/final.def`` (sha256 ``2cc99569...``) and
``final.gds`` (``36b2e15f...``). That GDS differs from the one that signoff-2
and seeds 2 and 3 checked (``cc45ed42...``) only in the date stamps of its
library and cell headers. The layout in ``build/`` was rebuilt while seed 4
ran (DEF ``2b9d3b04...``, GDS ``f4bb44c2...``). Seed 4 had cut its windows
from the earlier layout in its first three minutes, yet its report lists the
hashes of the rebuilt files, which were written after it started. The comparison confirms this. Inside the covered parts, seed 4's
windows hold every shape of the earlier layout, and 9 of them lack shapes of
the rebuilt one. Seeds 5 to 11 ran on the rebuilt layout. Both layouts have
the same die, rows and macro places, so the grid and the places are the same,
but the two groups of draws checked different wiring.

Draws
-----

Seed 4 ran on 4 threads, and seeds 5 to 11 and seed 4 again on 8, while
other jobs shared the machine. Every draw found no violation. The stock
markers are those in the rules that stock blocks break too, which the check
does not judge.

.. list-table::
   :header-rows: 1

   * - draw
     - layout checked
     - new windows
     - windows drawn so far
     - violations
     - stock markers
     - DRC time (s)
   * - signoff-2 (default seed)
     - earlier
     - 72
     - 72
     - 0
     - 84,886
     - 1,592
   * - seed 2
     - earlier
     - 50
     - 122
     - 0
     - 81,973
     - 849
   * - seed 3
     - earlier
     - 33
     - 155
     - 0
     - 81,723
     - 705
   * - seed 4
     - earlier
     - 31
     - 186
     - 0
     - 81,501
     - 1,780
   * - seed 5
     - rebuilt
     - 20
     - 206
     - 0
     - 81,852
     - 1,340
   * - seed 6
     - rebuilt
     - 18
     - 224
     - 0
     - 79,370
     - 972
   * - seed 7
     - rebuilt
     - 15
     - 239
     - 0
     - 80,639
     - 895
   * - seed 8
     - rebuilt
     - 5
     - 244
     - 0
     - 79,119
     - 1,292
   * - seed 9
     - rebuilt
     - 2
     - 246
     - 0
     - 79,197
     - 1,044
   * - seed 10
     - rebuilt
     - 6
     - 252
     - 0
     - 81,991
     - 1,114
   * - seed 11
     - rebuilt
     - 8
     - 260
     - 0
     - 82,555
     - 1,205
   * - seed 4, again
     - rebuilt
     - 0
     - 260
     - 0
     - 79,762
     - 950

Seed 4 was run once more on the rebuilt layout, to see whether a seed draws
the same windows on another layout. It drew 68 of the same 72. The four others
lie in the band, away from the places, so the draw depends a little on the
layout as well as on the seed.

The draws together held 260 of the 357 windows. The earlier layout was
checked on 186 of them (signoff-2 and seeds 2 to 4) and the rebuilt one on
243 (seeds 4 to 11).

Coverage of the places
----------------------

A window is named by its grid place (*i*, *j*). Seed 4 reached the places
with the same windows on both layouts. Windows that reach a mouth box by less
than 0.6 um at its end are left out of the table.

.. list-table::
   :header-rows: 1

   * - place
     - covered
     - windows
   * - abutment, south, x = 54.378
     - 14.8% (y 37.93 to 44.16)
     - (5,4) in seeds 3 and 7
   * - abutment, south, x = 106.596
     - 14.8% (y 37.93 to 44.16)
     - (11,4) in seeds 2, 3, 4 and 7
   * - abutment, north, x = 54.378
     - none
     -
   * - abutment, north, x = 106.596
     - none
     -
   * - mouth, south, west
     - 100%
     - (2,4) in signoff-2 and seeds 3, 6 and 8, (3,4) in seeds 2, 3, 6, 8
       and 9
   * - mouth, south, middle
     - 100%
     - (7,4) in seeds 4 and 11, (8,4) in signoff-2 and seeds 2, 4, 6, 7 and
       9, (9,4) in seed 7
   * - mouth, south, east
     - 100%
     - (13,4) in seeds 2, 5, 8 and 10, (14,4) in seeds 2, 4 and 11
   * - mouth, north, west
     - 100%
     - (2,16) in seeds 7, 8 and 9, (3,16) in signoff-2 and seeds 3, 6, 9
       and 10
   * - mouth, north, middle
     - 100%
     - (7,16) in seeds 4, 5, 8, 9 and 11, (8,16) in seeds 3 to 7, (9,16)
       in signoff-2 and seeds 10 and 11
   * - mouth, north, east
     - 100%
     - (13,16) in seeds 4, 5, 6, 9 and 11, (14,16) in seed 5, (15,16) in
       seed 4

On the earlier layout alone, three mouths were covered in full (south west,
south east and north middle), the south middle one to 76.6% and the north
west and north east ones to 52.4%. On the rebuilt layout every mouth is
covered in full.

Seeds 5, 6, 7 and 11 alone cover every part that all the draws covered,
and they did so on the rebuilt layout. They are the seeds to run again on the
final layout. Because the draw also depends on the layout, the coverage must
be found again from those runs before it is relied on.

What stays unchecked
--------------------

Most of every abutment has never been inside a drawn window: y 2.16 to 37.93
of each south abutment (36 of its 42 um) and the whole of each north one. No
sign-off DRC has checked the top's wiring there, nor the vias onto the facing
strap ends of the two macros. The router's own check has, but its warning
says that it does not mark all that it finds where the macros meet.

Further seeds are not expected to change this. Each abutment runs down the
middle of a column of windows (column 5 or 11), and in rows 1 to 3 and 17 to
19 those windows lie wholly over the two macros. Of the 357 grid places, 24
lie wholly over macros, and these 12 abutment windows are among them. A
uniform draw would give about 5 of the 24 in every draw, or 58 in the
twelve, yet none was drawn. The abutment windows of rows 0, 16 and 20 lie
partly outside the macros, and none of them was drawn either. Windows (5,16)
and (11,16) lie 63% over the macros, as (5,4) and (11,4) do, which were drawn
six times between them. We have not found why the draw never takes the row 16
ones.

Apart from the abutments, 79 windows have never been drawn. 74 of them lie
wholly or partly over macros, and five lie in the band: (1,5), (1,9), (16,5),
(16,8) and (16,11).

Commands
--------

Each draw was run from the repository's root, with its own output folder:

::

   signoff run signoff/nvme_tx_digest.toml --only drc --seed 5 -j 8 --out DIR

The coverage was found with the script, once for each layout, with the
layout's DEF and GDS as they were when its draws ran:

::

   $PYTHON_EXE scripts/drc_windows.py --def final.def --gds final.gds \
       --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
       seed5=DIR5 seed6=DIR6 seed7=DIR7 seed11=DIR11

It exits 0 when every place is covered in full, 1 when some place is not,
and 2 when a window cannot be placed or lacks shapes of the layout. It reads
the window files and the reports, and checks no rule itself.

handoff-readback: the hand-off views read by the tools that consume them
=========================================================================

This run read back every view that ``make handoff`` writes, from the
signed-off layout (``final.odb`` with SHA-256 ``c0ebf2df…``), each with the
kind of tool that a chip team would read it with. The views and the layout's
``final.def`` were copied first, and the checks were pointed at the copy::

   make handoff-check HANDOFF_VIEWS=COPY/handoff HANDOFF_LAYOUT=COPY/flow HANDOFF_CHECK_DIR=WORK
   make handoff-check-selftest HANDOFF_VIEWS=COPY/handoff HANDOFF_LAYOUT=COPY/flow HANDOFF_CHECK_DIR=WORK

Without the three variables the same targets read ``build/handoff`` and
``build/flow``, so ``make handoff handoff-check`` repeats the run on
whatever layout is current. The checks took 2 minutes 8 seconds on four
threads and the self-tests one minute. Every view read without error and
agreed with the routed block.

How each view was read
----------------------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - compared with
     - found
   * - abstract (LEF)
     - the layout tool, after the kit's technology LEF
     - the routed DEF's die and pins, and the pin plan by edge
     - 160.974 x 200.34 um as the die, all 1,418 signal pins on their edge
       and layer with the DEF's boxes (west 622, east 622, south 138,
       north 36), VDD (14 straps) and VSS (15) on M9, M1 to M7 obstructed
       over the whole block
   * - netlist
     - the equivalence checker, as for the placed netlist
     - the RTL
     - equivalent, with ``scan_en`` held at 0 and the twelve macros compared
       at their pins. The netlist is ``final.v`` byte for byte and holds no
       fill, tap or decap cell
   * - timing views (Liberty), slow, typical and fast
     - the layout tool's timer, as the one cell of a wrapper
     - the routed netlist with the same corner's SPEF, both under the
       views' own constraints (``func_views.sdc``)
     - every stream and ring port within 0.76 ps (table below)
   * - parasitics (SPEF), slow, typical and fast
     - ``read_spef`` onto the hand-off netlist
     - the netlist's nets
     - no warning, and no driver on a net without parasitics
   * - constraints (SDC), ``func`` and ``shift``
     - ``read_sdc`` onto the netlist with its SPEF, at slow and fast
     - the project's own ``constraints/func.sdc`` and ``shift.sdc``
     - the same clocks, ``check_setup`` warnings and worst slacks at slow,
       and within 0.5 ps at fast
   * - layout (GDS)
     - KLayout, with the kit's layer map
     - the abstract read by KLayout's LEF reader, and the DEF's components
     - one top cell ``nvme_tx_digest`` with the die as its outline, 388,681
       placements of 178 masters as in the DEF, and 1,447 pin shapes and
       1,420 labels as in the abstract

Timing views against the routed block
-------------------------------------

Each figure counts from the clock edge at the block's clock pin, so it is
what a chip's timer sees at the boundary. For an input it is the setup or
hold time that the port asks for, and for an output the latest or earliest
clock to output into the constraints' load (10 fF, 4 fF on
``s_axis_tready``). The table gives the worst port of each group as
"routed block / view" in ps. A port may differ by 2 ps at most, which is
well above the interpolation in the view's tables. The largest difference
of any port was 0.76 ps (``ring_in_data[60]`` setup at slow).

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - slow
     - typical
     - fast
   * - ``s_axis_*`` inputs (621)
     - setup
     - 209.23 / 209.23
     - 149.20 / 149.20
     - 120.60 / 120.60
   * -
     - hold
     - 195.75 / 195.75
     - 152.63 / 152.63
     - 132.15 / 132.15
   * - ``m_axis_tready``
     - setup
     - 135.24 / 135.24
     - 95.96 / 95.96
     - 77.15 / 77.15
   * -
     - hold
     - 197.44 / 197.44
     - 152.61 / 152.61
     - 128.40 / 128.40
   * - ring inputs (65)
     - setup
     - 453.59 / 454.35
     - 331.12 / 331.66
     - 265.77 / 266.11
   * -
     - hold
     - 36.04 / 36.04
     - 33.69 / 33.69
     - 32.50 / 32.50
   * - ``m_axis_*`` outputs (621)
     - latest clock to output
     - 580.68 / 580.85
     - 420.24 / 420.33
     - 328.66 / 328.79
   * -
     - earliest clock to output
     - 320.03 / 319.85
     - 237.46 / 237.28
     - 189.83 / 189.71
   * - ``s_axis_tready``
     - latest clock to output
     - 458.77 / 459.15
     - 332.63 / 332.93
     - 262.32 / 262.59
   * -
     - earliest clock to output
     - 385.68 / 385.60
     - 286.14 / 286.10
     - 227.63 / 227.61
   * - ring outputs (65)
     - latest clock to output
     - 373.09 / 373.59
     - 262.05 / 262.39
     - 198.69 / 198.69
   * -
     - earliest clock to output
     - 171.91 / 171.85
     - 125.77 / 125.73
     - 98.71 / 98.71

The fast view is a fast one. Its latest clock to output on ``m_axis_*`` is
328.79 ps against 580.85 ps in the slow view, so it was not written with
the slow corner loaded. The views hold the block's clock insertion delay
(``clk`` 227 to 265 ps at slow and 141 to 164 ps at fast, ``ring_clk`` 57
to 66 and 38 to 44 ps), and the slow view gives ``clk`` a minimum period of
984.99 ps, which matches the 15.01 ps of setup slack at slow.

Observations
------------

The views carry the block's 5% derate in their setup and hold checks but
not in their delays. A probe read each view with the derates taken out of
the constraints (``grep -v '^set_timing_derate' func_views.sdc``, given to
``scripts/handoff_timing.tcl`` as ``HANDOFF_SDC`` with ``HANDOFF_SIDE=model``).
Every clock to output then fell by exactly the factor 1.05 (late) or rose
by 0.95 (early), by up to 27.7 ps at slow, while no setup or hold figure
moved. A chip timer with the same derates therefore gets the block's own
timing, and one with other derates scales only the delays.

The abstract obstructs M8 and M9 over the whole block as well, M9 also
under the block's own supply pins. That keeps chip signals off the block,
as the integration notes ask, but a chip grid that joins the supply pins
with M9 straps laid over them meets the obstruction there.

The GDS holds the SRAM macro as the empty cell ``fakeram_256x64``, because
the kit has no layout for it. The chip's merge has to supply it or keep it
as a black box.

Read onto the netlist, each SPEF leaves 2,119 drivers without parasitics.
Every one of them drives a net with no other pin, so there is no wire to
extract: 2,082 carry outputs and one sum output of adders, and the spare
read bits ``rd_out[63:55]`` of four macros. The three SPEF files hold one
extraction of the same 93,839 nets. The fast one equals ``final.spef`` below
its header. The slow and typical ones differ from it only in the last digits
of a few values, by at most 1e-6 of one net's total capacitance and 1.3e-5
of the resistance of 20 nets.

The hand-off SDCs name the reference register that sat nearest the mean
clock arrival at the slow corner, where they were written. At the fast
corner that register lies 1.58 ps (``clk``) and 0.23 ps (``ring_clk``) off
the mean, so the hand-off files' slacks there differ from the project's by
up to 0.50 ps. The check allows exactly that offset.

Self-tests
----------

Each check was run once on a bad copy of its view and failed with the line
that names the fault.

.. list-table::
   :header-rows: 1

   * - case
     - bad copy
     - failing line
   * - ``pin_moved``
     - the LEF with ``s_axis_tdata[0]`` mirrored to the east edge
     - ``FAIL  pins ... s_axis_tdata[0] on M4 at (160.782, 45.168), expected the west edge on M4 or M6``
   * - ``slow_view_as_fast``
     - the slow view read as the fast one
     - ``FAIL  fast view m_axis_* outputs late clock to output 580.85 ps against 580.85 ps in the slow view``
   * - ``net_dropped``
     - the slow SPEF without the parasitics of one net
     - ``FAIL  spef ... on a net: u_output.shown_seq\[0\]$_DFF_P_/QN``
   * - ``period_changed``
     - the ``func`` SDC with a ``clk`` period of 900 ps
     - ``FAIL  project ... differences 100.00 and 0.00 ps``
   * - ``pin_shape_dropped``
     - the GDS without the pin shape of ``s_axis_tdata[0]``
     - ``FAIL  pins M4 pin shapes differ over 0.0046 um2 near (0.000, 45.168)``

The equivalence step is the project's own and was not given a bad netlist
here.

Not checked
-----------

No chip design was built, so the abstract and the GDS were not placed,
routed or checked by DRC and LVS in a top, and whether a chip grid can join
the M9 supply pins under the obstruction is untried. The hand-off GDS is the
same file as the layout's ``final.gds``, which sign-off checks on its own.
The abstract has no antenna values, as the kit's cell LEFs have none, so a
chip's antenna check cannot see the block's gates. The constraints were
read at slow and fast only. There is no timing view of the ``shift`` mode,
so shift timing at the boundary was read only from the flat netlist.

Release layout
--------------

``make handoff handoff-check`` was run again on the layout of signoff-3,
which release-1.0 rebuilt with the same ``final.def``. The abstract (1,418
signal pins, west 622, east 622, south 138, north 36, 14 ``VDD`` and 15
``VSS`` straps on M9), the netlist's proof (EQUIVALENT, exit 0), the
constraints and the GDS (394,669 placements of 183 masters) all passed at
once. The parasitics failed at first on one driver: a full adder's ``SN``
output that has no net at all, which the timing tool gives back as
``NULL`` rather than as an empty list, so the check took it for a loaded
pin. With that read as driving nothing, all 2,135 drivers without
parasitics drive nothing, and the timing views agree with the flat routed
block to within 0.6 ps a port at every corner. The self-tests still fail
on each bad input, the dropped net among them.

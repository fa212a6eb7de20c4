mutant-equivalence: three sign-off survivors against the RTL
============================================================

The last sign-off run left survivors 14, 101 and 109, which *Digest engine
testbench: test plan* (section Not checked) explains as changes that no port can observe. We wrote
each one as a patch against the RTL, modelled as the sign-off command built
it, and compared the patched RTL with the RTL from reset in the equivalence
checker. Survivor 25 is not covered here.

How the cases are built
-----------------------

The patches are in ``tests/cases/mutants``. ``make mutant-equivalence``
applies each to a copy of ``rtl/`` in the build folder and synthesizes the
copy. That netlist is first proved equal to the mutant's own RTL, as in
``make equivalence``, and this passed in every case (65 to 67 s on the
block, 2 s on the ring views). The netlist is then compared with the
unchanged RTL after both resets have been held for the specification's
shortest reset. Each run had 2 threads and a wall budget of 1,800 s.

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off model
     - patch
   * - 14, ``lane_ends_high``
     - bit 6 of ``g_lane[1].u_lane.stage_unit`` (the ends flag) stuck at 1 at
       the register's output
     - the bit is set where the lane's ``stage_unit`` leaves for the residue
       loop, its only reader. The beat fold's own fold lane is unchanged
   * - 101, ``link_echo_raise``
     - the term ``!ring_rst && !main_echo`` of ``main_echo_raise`` inverted
     - the same inversion in ``rtl/ring_link.sv``
   * - 109, ``server_load_queue``
     - ``capture`` inverted as the condition of ``load_queue`` alone
     - ``load_queue`` takes the word when ``capture`` is low, and ``load_seq``
       keeps the plain condition, so the block is split in two

A mutant is compared in up to three scopes, which its patch names:

* ``chip`` is the whole block, with ``scan_en`` and ``scan_mode`` low. In
  both designs the macro's address is held at zero while ``ce`` is low, and
  its write data while ``we`` is low, because the context store drives
  ``load_queue`` onto an idle macro's address pins.
* ``ring`` is the ring node with the block's two reset synchronizers. Its
  surroundings follow *NVMe/TCP transmit digest engine: interface* (section
  Resets) and the context store: ``rst_n`` stays low for at least four ``ring_clk`` cycles,
  ``ring_node_id`` holds between ring resets, ``load_done`` comes only with
  ``load_valid`` and outside ``rst``, and ``load_queue`` and ``load_seq``
  are compared only in that cycle, the only one in which the context store
  reads them. The two clocks tick in any order.
* ``paced`` is the ring view with ``ring_clk`` made from ``clk``, rising
  every four to six ``clk`` cycles, which covers 200 MHz against 1.0 GHz
  with drift. Its reset lasts 24 ``clk`` cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - scope
     - result
     - time (s)
   * - 14
     - every region of fold lane 1 is taken as ending in its beat
     - chip
     - undecided
     - 1,540
   * - 101
     - ``main_echo_raise`` rises one ``ring_clk`` cycle late, when
       ``main_echo`` is already up, and stays up while it is
     - chip
     - undecided
     - 1,492
   * - 101
     -
     - ring
     - different
     - 10
   * - 109
     - ``load_queue`` follows the request word outside the capture and holds
       in it
     - chip
     - undecided
     - 1,598
   * - 109
     -
     - ring
     - different
     - 33
   * - 109
     -
     - paced
     - undecided
     - 354
   * - control
     - a refused request is answered with kind 2 in place of 3
     - ring, paced, chip
     - different
     - 4, 152, 415

Each undecided run on the block ended the same way, as in this line of
survivor 101::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
  used up its share at 1492 s; no-proof no relation between the registers was
  found; the reset leaves registers unset, so it may hold with
  unset_registers: chosen_after_reset

The block's run of survivor 101 did not reach the difference that the ring
view found in 10 s, so an undecided run on the block says little either way.
The paced run of survivor 109 stopped at 354 s with no relation and no
difference found (``no run was found that reaches a case in which the
designs part``).

Survivor 101 is observable
--------------------------

In the ring view the trace has 48 frames. After both resets a request for the
node is taken and its phase opened, and ``rst_n`` then falls while the
request is held. In the RTL ``main_echo_raise`` rises in the first
``ring_clk`` cycle in which ``main_down_seen`` and ``main_down_history`` are
both high, drops the request and sends its error answer, so
``ring_out_valid`` is high in frame 47. In the mutant ``main_echo`` is still
low in that cycle, so the raise comes one cycle later and the same error
answer leaves one ``ring_clk`` cycle late. Everything after
``main_down_seen`` happens in the ``ring_clk`` domain, so the clock ratio
plays no part. A test that asserts ``rst_n`` while a request is held and
checks the cycle of its error answer against the RTL's will kill the mutant.
The test plan's reading (a second raise while the echo is up) misses that
the first raise is lost.

Survivor 109 differs only with a fast ring clock
------------------------------------------------

In the ring view the trace has 41 frames, with both clocks ticking together.
Request A is taken and its phase opened. One ``ring_clk`` cycle later
``ring_rst_n`` drops it, ``ring_down`` rises and falls at once because the
echo of the earlier reset handshake is still seen, and request B is taken
into hold, which rewrites the request word. In the same cycle the ``clk``
side sees A's toggle and captures. The RTL then loads B's queue (``100h``)
under A's phase, and the mutant loads A's (``000h``), which it took one cycle
earlier. This needs the ``clk`` side to see a toggle about as late, in
``ring_clk`` cycles, as the ring side takes its next request, so
``ring_clk`` must run about as fast as ``clk``. In the paced view no
difference was found, but no proof either. The trace also shows the RTL
executing a load with the word of request B, which it still holds and has
not opened, at a clock ratio that the specification rules out.

Both traces were replayed in the simulator on the two RTL copies, with each
edge taking the inputs of the frame before and the registers that no reset
sets drawn at random. Both differences appeared there for most draws. That
replay is not part of the make target.

Control
-------

``visible_error_kind`` changes the kind of the error answer to a refused
request. Every scope found it different (``Found difference for PO:
ring_out_data[56]``, at frames 8, 32 and 9), so ``make mutant-equivalence``
failed on it, as it must. Bit 56 is the low bit of the kind.

Open
----

None of the three was proved equal to the RTL, so all three stay listed as
survivors, and survivor 101 until a test kills it.

The checker's note on registers that no reset sets was tried once with
``MUTANT_UNSET=chosen_after_reset``, a rule that lets something off. Survivor
109 was still different in the ring view (42 s) and undecided in the paced
view (810 s), and survivor 14 was still undecided on the block (1,601 s).

The surroundings of the ring views are written by hand from the
specification and the context store's RTL, and the macro view from the
macro's model, and the checker does not check them. The paced view's
``ring_clk`` rises just after a ``clk`` edge, so the two never meet in a
race there.

The figures come from the first command below, and those of the rule above
from the other two::

  make mutant-equivalence MUTANTS="visible_error_kind server_load_queue link_echo_raise lane_ends_high"
  make mutant-equivalence MUTANTS=server_load_queue MUTANT_SCOPES="paced ring" MUTANT_UNSET=chosen_after_reset
  make mutant-equivalence MUTANTS=lane_ends_high MUTANT_UNSET=chosen_after_reset

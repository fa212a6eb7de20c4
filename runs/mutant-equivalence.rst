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

Survivor 109 on release 1.4
---------------------------

Release 1.4's mutant run lists survivor 109 again, at line 111
of release 1.4's ``ring_server.sv``. We rebuilt the sign-off's bench from the
copies of releases 1.3 and 1.4 in Verilator, in two states with unique
starts, with the survivor written into ``ring_server.sv`` as in
``server_load_queue`` and the first clock's period added last to each run.
Every run passed on both copies, from zeros and from all ones, with no
``MISMATCH`` line:

.. list-table::
   :header-rows: 1

   * - copy
     - start
     - runs passed
   * - release 1.3 with the survivor
     - zeros, all ones
     - 12 of 12, 12 of 12
   * - release 1.4 with the survivor
     - zeros, all ones
     - 12 of 12, 12 of 12

So release 1.3's bench does not kill the survivor either. Why release 1.3's
mutant run did not list it was not found: its ``mutants.csv`` is not kept
with the run records. Release 1.4's change (``eco/ring_reset/ring_reset.patch``
and its two later steps) leaves the ring link's rule that the request word is
written only while the phase is idle, which dates from release 1.1, and
changes no reader of ``load_queue``.

The survivor's register holds the word in the capture and copies it at every
other ``clk`` edge. ``load_queue`` is read only by a load's write, which
comes with ``load_valid``, and by the counter sample, with ``read_valid``
in the cycle after the capture, and the macros' address pins take it only
while their enable is low. So the survivor differs at a port only if the
word changes between the edge before a capture and such a read. The ring link
writes the word when it takes a request, and flips ``request_toggle`` in the
same edge or later, so the word has stood for a whole ``clk`` cycle when the
synchronized toggle opens the capture. Until the load is written the
acknowledge does not move, except in the edge in which a freeze withdraws the
load, so the ring side cannot see an idle phase and take the next request.

We checked this in two ways. ``make load-queue-bench`` binds
``tests/cases/mutants/load_queue_checks.sv`` into the ring server of the
bench and compares the survivor's register with ``load_queue`` at every read.
``make load-queue-proof`` proves the same with sby on the ring node view,
from power-up and at any clock ratio. Its surroundings are the view's and the
reset rules of *NVMe/TCP transmit digest engine: interface* (section Resets),
counted in rounds in which each clock has risen at least once: both resets low
together for twenty rounds, ``rst_n`` low for four rounds and ``ring_rst_n``
for two ``ring_clk`` edges, and a reset that does not overlap the other at
least four rounds after its release. The proof also asserts that the word
does not change in a capture cycle.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - load_queue checks, 12 runs
     - release 1.4
     - 12 passed, 3,000 loads and 2,117 counter reads checked, none different
   * - load_queue checks, 12 runs
     - release 1.3
     - 12 passed, 2,294 loads and 1,723 counter reads checked, none different
   * - load_queue checks, ``ring_ratio`` at 5.0 ns
     - release 1.4 with ``link_word_always.patch``
     - fired: ``load written to queue 1b9, survivor 109 would write bd``
   * - proof, prove (abc pdr)
     - release 1.4
     - proved, 656 s (make load-queue-proof: 1,167 s)
   * - proof, cover (smtbmc, depth 100)
     - release 1.4
     - both reads reached in step 67, 42 s
   * - proof, prove (abc pdr)
     - release 1.0
     - failed assertion, step 96 or 99 (two runs), 88 s and 171 s

An earlier form of the proof's surroundings had the spacing rule written
wrongly, so that ``ring_rst_n`` could fall one step after ``rst_n`` rose. It
failed the counter-read assertion in step 87: a stale toggle opened a capture
in which the ring side took request B, so ``load_queue`` got B's index and the
survivor kept A's. The survivor therefore stays hidden only as long as the
reset rules hold.

On release 1.0 one run failed the load's assertion and the other the
capture's, both with the word changing while the server read it. The lines
of the prove tasks on releases 1.4 and 1.0, the second shortened::

  SBY  0:25:44 [load_queue_proof_prove] summary: engine_0 (abc pdr) returned PASS
  SBY  0:25:44 [load_queue_proof_prove] DONE (PASS, rc=0)
  SBY  0:25:44 [load_queue_proof_prove] summary:   failed assertion ... at .../load_queue_proof.sv:169.9-169.46 step 96

Not checked: the proof's synchronizers resolve at their first edge, as the
bench's do, and the view's context store is the free ``load_ready`` of
``ring_node_view.sv``. A span of n cycles of the slower clock can hold one
round less than n, so the proof's reset rules may ask for one cycle more
than the specification's. The four-state reset check was not run with the
survivor.

The checks are run with::

  make load-queue-bench load-queue-bench-selftest
  make load-queue-proof load-queue-proof-selftest

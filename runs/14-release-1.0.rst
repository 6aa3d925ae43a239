Run 14: release 1.0, make signoff from a clean checkout
=======================================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository, whose build folder started empty. It built the lane from the RTL
to GDS with the ``eco`` stage, made the hand-off views, ran the whole
``signoff run -j 8 --record`` and then the project's own checks. It is the
release run of release 1.0.

The clone was made at commit b42d67f, and the command was stopped in the
ECO stage's first session, when the machine was stopped. The same command in
the same clone, fast-forwarded to commit d83446c, went on from the last
stage written. The commits between b42d67f and d83446c change
only ``README.md`` and the run 13 record, and every stage's stamp holds the
hash of its inputs, so the databases are those of a build of d83446c from
the start. Release 1.0 is the design of commit d83446c.

Layout
------

Each stage's time and peak memory, from ``build/logs/times.txt``, on 8
threads and 12 for detailed routing:

==============================  ===========  ===========
stages                          time         peak memory
==============================  ===========  ===========
synthesis to global route       77 min       4.0 GB
detailed route                  104 min      43.9 GB
``eco`` stage, whole            120 min      45.3 GB
of it the ECO route, 2 tries    99 min       45.3 GB
final, GDS and hand-off views   10 min       4.7 GB
==============================  ===========  ===========

The detailed route ended with no marker. The ECO stage's five repair
sessions made the same changes as in runs 12 and 13, and its first ECO
route attempt stopped in iteration 2 on DRT-1231 at
``u_transform/g_unit[1].u_column/g_slot[7].g_lane[1].vector_low_value[6]$_DFF_P_/D``,
as it did in run 12. The stage removed the wires of
``g_slot[7].g_lane[1].shadow_low[6]``, the pin's net, and the second attempt
routed 538 nets clean. The flavour-swap session read -1.5 ps at SS before it
and swapped the same 8 cells as in run 13.

The build repeats run 13 exactly. ``detail_route.odb`` is byte for byte run
12's, and ``eco.odb`` and ``final.odb``, the DEF and the final netlist are
byte for byte run 13's. The SPEF differs only in its date line, and
KLayout's layout comparison finds the two GDS files equal, their bytes
differing only in time stamps. The layout picture drawn from run 14's
database is byte for byte ``13-final.png``, so that picture stands for this
run too.

Whole sign-off run
------------------

The whole run took 51 minutes on 8 threads and ended in::

  SIGNOFF OPEN bromyard_tq (not signed off): 28 passed; open: rtl; not applicable:
  lock, frozen, antenna, levels, record

Every figure in its report equals run 13's, and ``runs/signoff.csv``, which
``--record`` wrote, is unchanged. Among the checks that pass are ``rebuilt``
(8 of 8), ``faults`` (13 of 13), LVS, DRC, routing, the grid, IR drop and all
36 timing items:

==================  ============  ============  ============
figure              run 13        run 14        limit
==================  ============  ============  ============
setup, SS           +10.5 ps      +10.5 ps      0
setup, TT           +97.0 ps      +97.0 ps      0
setup, FF           +139.0 ps     +139.0 ps     0
hold, func, FF      +8.2 ps       +8.2 ps       0
hold, shift, FF     +6.1 ps       +6.1 ps       0
IR drop, VDD        1.34%         1.34%         3%
power (estimate)    87.4 mW       87.4 mW
placed cells        128,182       128,182
cell area           18,905 um2    18,905 um2
wire                808,546 um    808,546 um
==================  ============  ============  ============

``lock`` is N/A in this run, because the clone stood where the locked limits
cannot be found. ``signoff run --only lock`` in the working repository, whose
locked files are those of d83446c, passed with 2 of 2 items. The ``rtl``
check is open on its pending row, as in run 13: it fails on the final
netlist with the same counts (2,451 of 18,811 next states and 47 of 782
SRAM inputs differ). ``make rtl-floorplan`` in the clone passed its one
item, with 81 of 57,299 compare points resting on random runs, and the
pending row is named there only in a note.

Own checks
----------

``make signoff`` ran them after the whole sign-off run, in 16 minutes:

======================  ======================================================
check                   result
======================  ======================================================
``make scan-flush``     pass, 16 chains of 1,156 and 1,157 flops, 18,503
                        flops, no flop or ``scan_out`` bit wrong
``make xcheck-final``   pass, no control output unknown after reset
``make trellis-loop``   setup +110.5, +96.6 and +118.5 ps at SS (Cb, Cr and
                        joint engines), +434.1 ps at FF, hold +20.9 ps at FF;
                        no exception on the loop or the predictor port
``make targets``        pass: SLVT 9.9%, starting utilization 54.36%,
                        1.3991:1, no pin off its edge, port-register spread
                        at most 30.4 ps at SS and 26.0 ps at FF
``make check-liberty``  pass on the four committed models: 1,693 figures in
                        ``func`` and 1,363 in ``shift`` at each corner, within
                        2 ps or 1% of the database
======================  ======================================================

Hand-off
--------

``make handoff`` wrote eleven files, listed with their size and SHA-256 in
``build/handoff/MANIFEST``. The eight text views equal the ones committed
under ``views/`` byte for byte, and the ``rebuilt`` check passed on them. The
three large ones stay out of the repository:

========================  ===========  ====================================================================
file                      bytes        SHA-256
========================  ===========  ====================================================================
``bromyard_tq.gds``       199,584,030  cebbcaef3af60e3756713dc1e05679bb247ca5eb3a5b51b642243544fb156483
``bromyard_tq.spef``      216,995,638  69168e6bd05e4cebd2e4ac185cb30d941d413323da27dde8b7db63017a9194b6
``bromyard_tq.v``         16,583,913   5a6bb1896703b9b8d5dcfbe2187bee6ba531a8d32737dca259a7ae52be0be0c0
========================  ===========  ====================================================================

The GDS holds the kit's cells and the SRAM macros' abstracts as the flow
merges them, and the SPEF is OpenRCX's at its one extraction corner; the
sign-off run extracts its own at both.

The rtl check
-------------

Two more probes of the rtl check were run on copies of run 13's final
database, which run 14's equals. With the 27 tie cells renamed ``tie_lo_0``
to ``tie_lo_26`` (global placement's tie split names some of them after the
flip-flop that they feed), and with the 27 joined back into one tie cell,
``--only rtl`` gave the same result as on the database itself: 2,451 next
states and 47 SRAM inputs differ, and 160 registers of the RTL have no
partner. The tie cells are therefore not the cause. The registers without a
partner are ones that synthesis merged into others or removed (each quantizer
lane's ``multiplicand``, for example), and every next state that differs lies
in the joint choice's quantizer lane and trellis engine.

What was and was not run
------------------------

* Run: ``make signoff SIGNOFF_FLAGS=--record`` in the clone, whole, in two
  parts; ``make rtl-floorplan`` in the clone;
  ``signoff run --only lock`` in the working repository; the comparisons of
  the databases, SPEF, GDS, views and picture with run 12's and run 13's; the
  two rtl probes above, from scratch scripts that are not in the
  repository.
* Not run: ``make formal``, which is outside ``make signoff``. The run did
  not go from start to end in one piece; it was resumed once, as described
  above.

Run 15: the rtl check's cause, and release 1.1
==============================================

Run 15 finds why sign-off's ``rtl`` check failed on every netlist from
global placement on (runs 11 to 14), mends the flow there, and repeats the
release build of run 14 with the mended final stage. It is the release run
of release 1.1, commit 5ccbc79.

Build
-----

The build started in a fresh clone of commit 6a78fda (release 1.0's design,
with its records) whose build folder was empty. ``make build/eco.odb`` was
stopped once, 12 minutes into the detailed route, while the probes below
needed the memory, and started again from the global-route database. The
clone was then fast-forwarded to dd1c565, which changes the final stage only,
and ``make build/final.odb build/final.gds`` ran the new ``net_names`` step
and the final stage. After the rtl check had passed on that database (below),
the clone was fast-forwarded to 5ccbc79, which removes the pending row, and
``make signoff SIGNOFF_FLAGS=--record`` built the views, ran the whole
sign-off and the own checks, with no stage run again. Every stage's stamp
holds the hash of its inputs, so the databases are those of a build of
5ccbc79 from the start.

Each stage's time and peak memory, from ``build/logs/times.txt``, on 8
threads and 12 for detailed routing:

==============================  ===========  ===========
stages                          time         peak memory
==============================  ===========  ===========
synthesis to global route       46 min       4.0 GB
detailed route                  61 min       43.9 GB
``eco`` stage, whole            1 h 32 min   45.3 GB
of it the ECO route, 2 tries    73 min       45.3 GB
net names, final and GDS        3 min        4.7 GB
==============================  ===========  ===========

This machine ran the same stages faster than run 14's (77 minutes to global
route, 104 for the detailed route). The detailed route ended with no marker.
The ECO stage made the same repairs as in runs 12 to 14, its first ECO route
attempt stopped on DRT-1231 at
``u_transform/g_unit[1].u_column/g_slot[7].g_lane[1].vector_low_value[6]$_DFF_P_/D``
as before, and the second attempt routed clean. The layout picture drawn
from run 15's final database is byte for byte ``13-final.png``.

The rtl check and the removed buffers
-------------------------------------

Each line below is ``signoff run --only rtl`` on a copy of run 15's floorplan
database, whose netlist is the synthesis one, with some of its buffers
removed by OpenROAD's ``remove_buffers`` and nothing else changed. The
synthesis netlist holds 8,059 buffers. 1,159 of them have a net named in the
RTL on one side or both, since Yosys's ``insbuf`` puts a buffer wherever two
named wires meet; the other 6,900 join two generated nets.

==================================================  =======  ===============
buffers removed                                     count    rtl check
==================================================  =======  ===============
none (the floorplan database itself, runs 13, 14)   0        passes
all                                                 8,059    fails
those between two generated nets                    6,900    passes
at a named net: sequencer names                     160      passes
at a named net: quantizer names                     414      passes
at a named net: trellis engine names                30       passes
at a named net: top-level names                     555      fails
of those: ports, resets, constant outputs           36       passes
of those: data buses to the SRAMs and the queue     340      passes
of those: the other 179, in groups of 60, 60, 59    179      one group fails
of the failing 60: ``lane_level_value``             48       passes
of the failing 60: ``candidate_distortion``         3        passes
of the failing 60: the other 9, one at a time       1 each   ``_162595_``
                                                             alone fails
==================================================  =======  ===============

Every failure was the one of runs 11 to 14: 2,451 of 18,811 next states and
47 of 782 SRAM inputs differ, and 160 registers of the RTL and 2 of the
netlist have no partner. Buffer ``_162595_`` joins net ``reconstruct_start``
to net ``engine_observe_clear[2]``. In the RTL,
``u_sequencer.reconstruct_start`` and ``u_sequencer.engine_observe_clear[2]``
are registers with the same reset and the same next state
(``engine_observe_start[2]``), and synthesis keeps one flip-flop,
``u_sequencer/reconstruct_start``, for both. With the buffer removed, the
netlist holds no net named ``engine_observe_clear[2]``. That bit is the joint
choice's observe clear, and every next state that differed lay in the joint
choice's quantizer lane and trellis engine. The check's own workings were
not examined; what run 15 shows is that the check passes with that net name
and fails without it. The earlier reading of runs 13 and 14, that the check
was at fault, is withdrawn.

The fix
-------

Commit dd1c565 gives the names back in the final stage. ``flow/net_names.py``
lists each named net of the floorplan database (9,772 with a load) with its
first load pin past buffers, and ``flow/final.tcl`` renames the net now at
that pin wherever the name is gone and that net has only a generated name
(``_N_`` or ``netN``). Only names change: no cell, pin or wire. The same
step on copies of run 15's earlier databases:

==================  ==========  ======  ===============  =========
database            given back  kept    gone with a net  rtl check
                                        of another name
==================  ==========  ======  ===============  =========
global placement    329         8,804   639              passes
timing repair       329         8,806   637              passes
final (run 15)      329         8,806   637              passes
==================  ==========  ======  ===============  =========

On the final database the check passed 7 of 7 items, with 76 of 57,299
compare points resting on 20,000 random cycles
(``u_transform.scale_product``), and named the pending row only as one under
which nothing fails. Commit 5ccbc79 removes that row, the only one in
``signoff/pending``, and ``make rtl-floorplan``, which had stood in for the
check.

Whole sign-off run
------------------

The whole run, ``signoff run -j 8 --record`` from ``make signoff``, took 55
minutes on 8 threads beside a CI rehearsal, and ended in::

  SIGNOFF PASS bromyard_tq: 29 passed; not applicable: lock, frozen, antenna,
  levels, record

``rtl`` passed 7 of 7 items, with 76 of 57,299 compare points on random
cycles, and ``equiv``, ``gatesim``, ``rebuilt`` (8 of 8), ``faults`` (13 of
13), LVS, DRC, routing, the grid, IR drop and all 36 timing items passed as
in run 14. ``lock`` is N/A because the clone stood where the locked limits
cannot be found; ``signoff run --only lock`` in the working repository
passed 2 of 2 items. ``runs/signoff.csv``, which ``--record`` wrote, is
unchanged, so its 17 figures equal run 14's:

==================  ============  ============  ============
figure              run 14        run 15        limit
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

Own checks
----------

``make signoff`` ran them after the whole sign-off run, in 24 minutes, and
exited without error:

======================  ======================================================
check                   result
======================  ======================================================
``make scan-flush``     pass, 16 chains, 18,503 flops
``make xcheck-final``   pass, no control output unknown after reset
``make trellis-loop``   setup +96.6 ps at SS (the worst engine), +434.1 ps at
                        FF, hold +20.9 ps at FF; no exception on the loop or
                        the predictor port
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
``bromyard_tq.gds``       200,135,778  ffc4cd08ffb9b05b784d5a599667c58a82b22e21fc972135e1ea488fe1d76f33
``bromyard_tq.spef``      217,007,436  e52783385c9c979609af7a5cc1707e550ad0aec4ec9843da7c5a701677a41316
``bromyard_tq.v``         16,689,636   ec8ae73de220b7a658c2788133c4e24e62d7acf02346595a246b7935927a831b
========================  ===========  ====================================================================

All three differ from release 1.0's in net names only as far as was looked:
the netlist and SPEF by the 329 names given back, and the GDS because
KLayout's DEF import gives each wire shape its net's name as a property
(1,283,353 of the 1,283,934 shapes of the top cell carry one). Release 1.0's
GDS was not at hand to compare shapes with; the layout picture, the sign-off
figures and the passing DRC and LVS are the same as run 14's.

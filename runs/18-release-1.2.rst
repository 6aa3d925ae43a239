Run 18: release 1.2
===================

Run 18 is the release run of release 1.2: the clock-gated RTL, the scan
chains ordered on the built tree, the routes under jemalloc, the ECO route's
join of cut wires and the power recovery to slower flavours, built from a
clean checkout to GDS and signed off. Its figures are set against release 1.1
(run 15, and run 16's rebuild of the same layout).

Build
-----

The build ran in a fresh clone of commit 77ee739 with an empty build folder,
as ``make handoff`` on 8 threads and 12 for the routes. A CI rehearsal on 4
threads and ``make formal`` shared the machine during synthesis and global
placement, and a 3-thread route experiment in a memory group of 8 GB shared
it from the detailed route on. After ``make handoff``, ``make views`` copied
the built views into the clone's ``views/``, the three rows of
``signoff/pending`` were removed, and the whole ``signoff run -j 12
--record`` ran beside the project's own checks, which ``make signoff`` runs
after it. The locked limits were found through a link beside the clone, so
``lock`` was judged.

An earlier build of the same RTL at commit eddc020 made the same layout up to
the ECO route and failed sign-off's ``structure`` and ``equiv`` checks.
Global placement's repair buffer on ``s_axi_wready`` (``place1177``) had left
the port's name on the net of its driver, and the final stage's renaming then
joined the port to that net, which gave a loop through ``output6668`` and
``place1177`` and two drivers on ``s_axi_wready``. The final stage now leaves
a port's name to its port and renames an inner net that holds one (commits
db5d467 and 43e4c5a)::

  port nets: s_axi_wready keeps its port, the inner net of that name is now s_axi_wready_driver0

==============================  ===========  ===========  ===========  ===========
stage                           run 18       peak         run 16       peak
==============================  ===========  ===========  ===========  ===========
synthesis to global route       53 min       4.0 GB       42 min       4.1 GB
detailed route                  90 min       36.3 GB      62 min       42.5 GB
``eco`` stage                   105 min      36.8 GB      99 min       45.0 GB
of which the ECO route          82 min       36.8 GB      76 min       45.0 GB
``power_recovery``              35 min       3.0 GB       none
``final``, GDS and views        12 min       5.0 GB       4 min        4.7 GB
==============================  ===========  ===========  ===========  ===========

Every stage stayed under 40 GB. Under jemalloc the detailed route's memory
rises within each batch of route workers and falls back between batches,
where under glibc it stayed at the batch's high point (run 16). The detailed
route took 90 minutes, against 74 in the eddc020 build and 62 in run 16. The
route experiment beside it used 3 of the 15 cores, and the allocator's own
cost was not measured apart from that.

ECO route
---------

Before it routes, the ECO route joined the wires that the detailed route had
left in two collinear pieces over a pin of their own net (run 17), 9 of them,
among them the pin on which the eddc020 build's first attempt had stopped in
iteration 2 after 40 minutes::

  eco: u_trellis_cr\/_89918_ joined on M2 at (120840 33903) over u_trellis_cr\/magnitude_data\[2\]\[52\]$_DFFE_PP_/SI
  eco: 9 cut wires joined over pins

The route then took the 384 nets without wires in one attempt, through
iteration 2 without DRT-1231, and ended its stubborn-tiles iteration with no
marker, in 4,902 s at a peak of 36.8 GB::

  eco: 384 nets to route
  [INFO DRT-0195] Start 6th stubborn tiles iteration.
      Completing 100% with 0 violations.

It still works over the whole die. A route of the changed nets alone with
their neighbourhood routed again ran beside it on the same database (run 19)
and did not converge.

Clock tree and hold cells
-------------------------

The tree builder took the 193 clock gates fed straight from ``clk`` as a
tree of their own (``clk``, which it builds for macros) and the 11,093
ungated flops as ``clk_regs``, and put twelve BUFx12f in front of
``clk_regs`` to balance it with the gated flops behind the gates. The
registers then arrive about 150 ps later than in release 1.1, and the gates
themselves stand about 350 ps ahead of them. The ``axi_clk`` gate's enable
comes from the ``axi_phase`` input, whose budget counts from the mean register
arrival, so that path lost the gate's lead: -38.4 ps at global route,
repaired by the ECO sessions and the flavour swap after the ECO route to
+6.6 ps at SS, the flow's worst setup endpoint at the end of the ``eco`` stage.

``scan_reorder`` took the chains from 12,675 links across leaf clock nets
(8,540 across branches) in placement order to 2,230 (384), for 47,130 um of
links against 46,871. The hold repair before routing then inserted 947 hold
cells in ``func`` and 4 in ``shift``, against 4,397 and 45 in run 16, and the
ECO sessions 140, 4 and 31 more.

Power recovery
--------------

The ``power_recovery`` stage found 12,330 cells on hold paths below 15 ps at
FF in ``func`` and 4,981 in ``shift``, and kept them and the registers (23,515
cells in all). Of 92,315 candidates it swapped 81,617, from a guard of 240 ps
down to 0 ps, giving back every swap on a path below the margin::

  power: before  cells 119374: SL 12183 (10.2%) L 107191 (89.8%) R 0 (0.0%)
  power: before  leakage at ss: standard cells 2.033 mW, SL 0.700, L 1.333, R 0.000, SRAMs 1.289
  power: after   cells 119374: SL 3547 (3.0%) L 38650 (32.4%) R 77177 (64.7%)
  power: after   leakage at ss: standard cells 1.065 mW, SL 0.220, L 0.748, R 0.097, SRAMs 1.289
  power: 81617 cells swapped: L to R 72981, SL to R 4196, SL to L 4440
  power: 81617 swaps, 0 endpoints lost hold slack below 10 ps at ff in func

The flow's own timing on the ECO route's SPEF stayed at +6.6 ps of setup at
SS, +5.6 ps of hold at FF in ``func`` and +9.3 ps in ``shift``, as before the
swaps. The swap's session took 998 s, and the three checks after it 15
minutes.

Sign-off
--------

The whole ``signoff run -j 12 --record`` on run 18's build, in a clone of
commit ffb3bc5 with the built views, took 3,465 s and ended in SIGNOFF FAIL.
Every check passed but ``faults``, which ran the project's own checks on
their planted faults::

  PASS  goals        4 of 4 items passed, 0 s
  ERROR faults       10 of 13 items passed, 1268 s
          error xcheck_unreset_output: the fault's build failed, which is no catch [...] bad escape
          error scan_closed_clock_gate: the fault's build failed, which is no catch [...] no flop of chain 5 is behind a clock gate
          error scan_swapped_flops: the fault's build failed, which is no catch [...] bad escape
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bromyard_tq (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The three fault builds broke on release 1.2's netlist instead of planting
their faults. Synthesis now keeps each cell's instance path in its name, so
the nets are escaped identifiers. The builds wrote a net back through a
regular expression, which read its backslashes as escapes, and without the
space that ends an escaped name. Chain 5, ordered by clock branch, holds no
flop behind a clock gate. Commit bce0345 writes the net back by a function
with its trailing space, and takes the first register group's gate of chain 5
or of the chains after it. ``signoff run --only faults`` on run 18's build in
a clone of bce0345 then passed 13 of 13 items in 1,495 s (SIGNOFF PARTIAL, as
every run with ``--only``). The whole sign-off has not been run
again, so release 1.2 is not signed off.

The other checks gave these figures, all within their limits:

==================================  ==========================================
check                               run 18
==================================  ==========================================
setup, worst over modes and         +6.6 ps at SS (``axi_phase`` to the
corners                             ``axi_clk`` gate), +94.4 ps at TT,
                                    +137.1 ps at FF
hold                                +5.6 ps at FF in both modes, +16.2 ps at
                                    TT and +11.8 ps at SS
port skew on ``clk``, SS            35.7 ps (at most 44.5)
power, workload at SS               53.94 mW, macros at their stated figures
static IR drop                      0.87% on VDD, 0.86% on VSS
cells (buffers and ties aside)      107,920
cell area                           18,109 um2
wire length                         743,736 um, no marker, no open
mutants                             28 of 30 and 18 of 20 caught
==================================  ==========================================

The project's own checks ran beside it in the same clone: ``scan-flush``
(16 chains of 1,155 and 1,156 flops, 18,493 registers), ``xcheck-final``,
``trellis-loop`` (+10.2 ps at SS, +403.8 ps and hold +43.3 ps at FF),
``targets`` (SLVT 3.0%, starting utilization 52.92%) and ``check-liberty``
all passed, in 2,388 s on 2 threads.

Power and hold cells
--------------------

``make power-breakdown`` timed the final database with its SPEF and the
activity file of the sign-off run, one corner a session, and summed the
power of every instance, as in run 16. Its totals leave out the 10.0 mW that
sign-off adds for the macros' stated power.

====================================  ======  ==========  ==========  =========  =========  =========
cell kind, SS (TT total)              cells   internal    switching   leakage    total      TT total
====================================  ======  ==========  ==========  =========  =========  =========
SRAM macros                           10      3.63        0.00        1.29       4.92       4.92
flip-flops                            18,493  14.15       0.51        0.45       15.10      17.95
clock tree buffers                    2,812   6.83        5.75        0.14       12.72      15.74
clock gates                           235     0.11        0.02        0.01       0.14       0.14
other logic and buffers               95,675  6.04        4.22        0.55       10.81      12.64
hold delay cells                      2,159   0.11        0.08        0.01       0.20       0.23
total, mW                                     30.86       10.59       2.44       43.89      51.63
====================================  ======  ==========  ==========  =========  =========  =========

The macros' internal power fell from 30.28 to 3.63 mW, because each macro's
clock now runs only in the cycles around its accesses. That figure is the kit
model's energy at each clock edge, so it is an estimate. Leakage is 2.44 mW at
SS (LVT cells 0.77, SLVT 0.26, RVT 0.13, macros 1.29), against 3.69 mW in run
16, and 1.42 mW at TT.

==================  ========  ======  ======  ============
unit                cells     SS mW   TT mW   run 16 SS mW
==================  ========  ======  ======  ============
transform array     39,640    10.27   12.18   11.37
quantizer           27,157    3.64    4.32    4.09
reconstruction      6,319     1.52    1.74    3.28
trellis Cb          7,981     1.88    2.24    2.01
trellis Cr          7,994     1.89    2.25    1.98
trellis joint       8,030     1.89    2.24    1.96
residual stage      6,531     0.87    1.02    1.55
sequencer           8,501     1.61    1.93    1.54
registers           2,158     0.14    0.15    0.43
clock tree          2,822     12.74   15.77   14.37
SRAM macros         10        4.92    4.92    31.57
top level           2,241     2.53    2.87    3.13
==================  ========  ======  ======  ============

7,400 of the 18,493 flip-flops (40.0%) sit behind a clock gate, against 4,872
(26.3%) in release 1.1. In the workload the SRAM gates are enabled in 1.4%
(decision buffers) to 30.8% (transpose 0) of the cycles, the reconstruction
entries in 0.3%, the residual queue entries in 1.6%, and the rate-table
entries in none.

==============================  ======  ==========  ==========  ==========
hold cells on                   cells   area um2    SS mW       run 16
==============================  ======  ==========  ==========  ==========
scan link within one branch     0       0.0         0.00        0
scan link across branches       156     15.9        0.00        3,794
functional                      2,003   204.5       0.20        899
==============================  ======  ==========  ==========  ==========

The scan links now carry 156 hold cells, against the target of at most 758,
a fifth of release 1.1's 3,794. The functional paths carry 2,003, against
899 in release 1.1. Which paths took the additional cells was not analysed.

Before and after
----------------

====================================  ==================  ==================  =====================
figure                                release 1.1         release 1.2         target of release 1.2
                                      (run 15)            (run 18)
====================================  ==================  ==================  =====================
sign-off power, SS, same activity     87.4 mW             53.9 mW             at most 80.0 mW
and macro figures
hold cells on scan links              3,794 (run 16)      156                 at most 758
placed cells with taps and macros     128,182             125,047             fewer
cell area                             18,905 um2          18,109 um2          less
setup at SS                           +10.5 ps            +6.6 ps             positive
hold at FF, ``func`` and ``shift``    +8.2 and +6.1 ps    +5.6 and +5.6 ps    positive
peak memory of any stage              45.3 GB             36.8 GB             at most 40 GB
ECO route                             73 to 99 min,       82 min, whole die,  changed nets only,
                                      DRT-1231            no DRT-1231         no DRT-1231
SLVT share                            9.9%                3.0%                at most 28%
trellis loop at SS                    +96.6 ps            +10.2 ps            positive
static IR drop                        1.34%               0.87%               at most 3%
====================================  ==================  ==================  =====================

The macros' share of the power rests on the kit's model, so the power figures
are estimates. The ECO route's target is missed and stands as an open item.

Formal proofs
-------------

``make formal`` on the RTL of release 1.2, in a clone of commit 77ee739, gave
FORMAL PASS in 804 s::

  PASS sequencer_decision: equivalent at every output, 223 s
  PASS trellis_two_across: equivalent at every output, 560 s
  PASS trellis_done: counterexample found as expected, 16 s

Not run
-------

The first sign-off run on this build, in the clone of commit 77ee739,
passed every check up to ``goals`` and was then killed by the kernel's
out-of-memory handler in ``faults``, when the second run was started beside
it. The project's own checks beside it passed except ``make xcheck-final``,
whose cell library lacked the RVT models that the power recovery brings in
(``Unknown module type: INVx4_ASAP7_75t_R``). Commit d81957f adds them, and
the second run, whose sign-off is recorded above, ran with them.

Sign-off's DRC ran on 99 of the die's 494 windows, as it draws them. Only
the default draw of mutants was run. The cause of the additional hold cells
on functional paths, and the allocator's own share of the longer detailed
route, were not analysed. The ECO route by passes was tried on this build's
repaired database as run 19, and the release does not use it.

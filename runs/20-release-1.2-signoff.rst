Run 20: release 1.2 signed off
==============================

Run 20 builds release 1.2 again from a clean checkout and runs the whole
sign-off on it, after run 18's sign-off had failed only on the fault builds
of the project's own checks (mended in commit bce0345).

Build
-----

The build ran in a fresh clone of commit 44d885d with an empty build folder,
as ``make handoff`` on 8 threads and 12 for the routes. The RTL, the
constraints and every stage's inputs are those of run 18 (commit 77ee739),
and the later commits change only records, documents, the views, the
project's own checks and the ECO route by passes, which no stage runs. A CI
rehearsal on 4 threads shared the machine from global placement to global routing,
and a 3-thread route experiment (run 21) in a memory group of 7 GB shared it
from the detailed route on.

==============================  ===========  ===========  ===========  ===========
stage                           run 20       peak         run 18       peak
==============================  ===========  ===========  ===========  ===========
synthesis to global route       42 min       4.1 GB       53 min       4.0 GB
detailed route                  68 min       36.3 GB      90 min       36.3 GB
``eco`` stage                   78 min       36.6 GB      105 min      36.8 GB
of which the ECO route          57 min       36.6 GB      82 min       36.8 GB
``power_recovery``              25 min       3.0 GB       35 min       3.0 GB
``final``, GDS and views        10 min       5.0 GB       12 min       5.0 GB
==============================  ===========  ===========  ===========  ===========

The whole build took 3 h 43 min. It made the same layout as run 18: after
``make views`` the clone's committed views (netlist, LEF, four Liberty models,
two SDC files and the scan order) were unchanged byte for byte, and sign-off
wrote the same 17 figures to ``runs/signoff.csv`` as run 18. The shorter
stage times come from a quieter machine, since run 18 shared it with a CI
rehearsal, ``make formal`` and a route experiment at once.

Sign-off
--------

``signoff run signoff/bromyard_tq.toml -j 10 --record`` ran on the build in
the same clone, updated to commit 6e63b78 (documents and an analysis script
only), with the locked limits found through a link beside the clone, so
``lock`` was judged. It took 51 minutes and passed::

  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  slack        36 of 36 items passed, 710 s
  PASS  drc          3 of 3 items passed, 849 s
  PASS  routing      6 of 6 items passed, 1886 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1208 s
  SIGNOFF PASS bromyard_tq: 30 passed; not applicable: frozen, antenna, levels, record

``frozen`` is not applicable because no ECO is frozen, ``antenna`` because the
kit has no antenna rules, and ``levels`` because the lane holds no hardened
block. The one pending row is the project's own ``eco_route`` item, the ECO
route of the changed nets only, which runs 17, 19 and 21 missed.

The project's own checks ran beside it in the same clone on 2 threads, as
``make signoff`` runs them after it, and all passed: ``scan-flush`` (16
chains of 1,155 and 1,156 flops), ``xcheck-final``, ``trellis-loop`` (+10.2
ps at SS, +403.8 ps and hold +43.3 ps at FF), ``targets`` (SLVT 3.0%,
starting utilization 52.92%) and ``check-liberty`` (every figure of the four
models within 2 ps or 1% of the database).

The figures equal run 18's:

==================================  ==========================================
check                               run 20
==================================  ==========================================
setup, worst over modes and         +6.6 ps at SS (``axi_phase`` to the
corners                             ``axi_clk`` gate)
hold                                +5.6 ps at FF
power, workload at SS               53.94 mW, macros at their stated figures
synthesized cells                   115,458
cell area                           18,109 um2
wire length                         743,736 um
==================================  ==========================================

Hold cells by clock branch
--------------------------

Run 18 counted 2,003 hold cells on functional paths, against 899 in release
1.1. ``make hold-cells`` (``scripts/hold_cells_by_clock.tcl``) takes each hold
cell's worst min path at FF and sorts it by the clock branches of its launch
and capture points: the free tree, behind a clock gate (the same gate or
another), an SRAM macro or an input port. Skew is the mean capture clock
arrival less the launch clock arrival, or less the input delay for a port.
On run 20's final database in ``func``:

==================================================  =====  =========
launch and capture                                  cells  skew (ps)
==================================================  =====  =========
flop behind a gate to flop behind another gate      823    19.2
flop behind a gate to flop behind the same gate     21     9.2
flop behind a gate to flop on the free tree         177    27.8
flop on the free tree to flop behind a gate         468    24.2
flop on the free tree to flop on the free tree      54     18.1
flop on the free tree to SRAM behind its gate       5      -39.4
SRAM behind its gate to flop on the free tree       87     -74.4
input port to flop behind a gate                    59     39.5
input port to flop on the free tree                 465    45.1
==================================================  =====  =========

The table counts all 2,159 hold cells, the 156 on scan links among them.
1,468 repair flop-to-flop paths between two branches, where the capture
branch arrives 19 to 28 ps after the launch branch on average. Paths within
one branch took only 75. So the additional cells follow from the clock gating
of release 1.2: the 193 gates split the registers into branches that the tree
builder balances only coarsely, and 40.0% of the flops now sit behind a gate,
against 26.3% in release 1.1. The 524 cells on input ports keep the hold of
the port budgets, whose reference is the mean register arrival. In ``shift``
the same script times only 597 of the cells (465 on ports, 132 on scan links
within the free tree), because the functional D inputs are not timed there.
Release 1.1's hold cells were not sorted in the same way, so no
before-and-after figure is given by branch.

Not run
-------

``make power-breakdown`` and the layout picture were not made again, since
the layout is run 18's. ``make formal`` was not run (the RTL is that of run
18's FORMAL PASS). Only the default draw of mutants ran.

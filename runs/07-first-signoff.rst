Run 07: scan, clock tree, routing and the first whole sign-off
==============================================================

The full-size lane was taken from the globally placed database of the RTL and
scripts of run 05 to GDS with the stages added in this run (``make final``),
and ``signoff run`` was run whole in both modes. Synthesis, floorplan, power grid and global
placement were not run again, because their inputs were unchanged and their
stamps held. The layout was built with the scripts of commit ed56e07, except
that ``flow/platform.tcl`` gained its one-corner option only after the layout
was done; without ``CORNER`` it loads both corners as before. The standard
cells cover 21,783 um2 after routing, against 18,790 um2 after synthesis.

Scan
----

Every one of the 18,686 flip-flops was rebuilt as an ``SDFHx1`` scan flop in
its place and stitched into 16 chains of 1,167 and 1,168 flops. A first
stitching ended each chain at the bottom of its stripe, up to 130 um from the
south pins, and the placed ``scan_out`` paths missed the 400 ps output budget
of the functional mode by up to 676 ps. Each chain now ends on the flop
nearest its ``scan_out`` pin. The floorplan check traces every chain from
``scan_in`` to ``scan_out`` through buffers. With one ``SI`` pin cut in a copy
of the placed database it printed::

  FAIL scan chains: 16 chains (planned 16) of 1036 to 1168 flops, 15 ending on their scan_out, 18554 of 18686 scan flops stitched

The scan flops cost the placed design 27 ps: WNS went from -18.2 to -45.1 ps
and TNS from -0.4 to -11.0 ns after detailed placement.

Clock tree
----------

The first tree gave the ``axi_clk`` registers a latency of 832 ps at SS
against about 360 ps for the rest, and the first timing after the tree was
-290 ps, all of it on paths from the rate tables to the quantizer lanes. The
tree builder had found no path through the generated clock on the gate's
output (``CTS-0179 No paths found for pin u_registers/...``) and had put 20
delay buffers in series ahead of the gate. The generated clock is now left out
while the tree is built. The register arrivals then lie between 333.3 and
385.6 ps at SS (placement parasitics, clock wires as M5), and setup after the
tree was -95.0 ps before repair.

The SRAM clock pins were taken off the net before the tree was built and
joined to the ungated tree net, within 80 um, whose arrival lies nearest
50 ps ahead of the mean register arrival (359.4 ps): the ten pins landed at
302.9 to 317.2 ps.

Hold repair
-----------

With both corners in one session, OpenSTA gives a generated clock the slow
corner's latency at the fast corner as well. The first hold repair saw
``axi_clk`` registers 160 ps later than the ``clk`` registers at FF, inserted
10,859 hold buffers with setup violations allowed, and left -129.3 ps of setup
on the AXI4-Lite flops' scan inputs::

  u_registers/s_axi_awready$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 1966.3 2095.7 -129.3 (VIOLATED)

Taking the generated clock out for the hold repair crashed OpenSTA
(``sta::ArrivalVisitor::enqueueRefPinInputDelays``), because it drops input
delays that have a reference pin. Hold repair now keeps every constraint and
never trades setup for hold.

The repaired database after the tree had -7.1 ps of setup (TNS -0.2 ns) and
held hold to the clk group except the SRAM address of ``u_transpose1``
(-10.1 ps), with 208 hold buffers and 482 resized cells. The four
``axi_clk`` scan inputs above stayed at about -100 ps in this two-corner view.

Global routing
--------------

Global routing on M2 to M7 ended with no overflow. Repair on global-route
parasitics left setup at -10.3 ps (TNS -60.4 ps) and hold met in the clk
group; the ``axi_clk`` scan inputs read -79.0 ps in the two-corner view.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 59.3%
   * - M3
     - 40.2%
   * - M4
     - 38.0%
   * - M5
     - 13.2%
   * - M6
     - 19.6%
   * - M7
     - 1.7%

Detailed routing
----------------

The first detailed route, on 12 threads, was killed by the kernel for want of
memory in its second iteration::

  Out of memory: Killed process 30502 (openroad.bin) total-vm:49793836kB, anon-rss:48883116kB

The machine has 47 GB. The second ran on 10 threads with 40 GB of swap added
to the machine by hand, peaked at 47.7 GB and used under 2 GB of swap. It took
1 h 44 min and 60 iterations. The violations went from 35,372 after the first
iteration to 51 after the fourth and 2 after the ninth, and those two stayed
to the end::

  violation type: Metal Spacing
        srcs: inst:u_coefficient_cr\/u_macro net:u_trellis_cb\/coef_rdata[0]
        bbox = (122.7600, 94.9440) - (122.7840, 94.9920) on Layer M4

Both are M4 wires at the pins of a spine macro (``u_coefficient_cr`` and
``u_decision_cr``). They need an ECO on the routed database, which was not
run.

Fill and views
--------------

Filler placement first stopped with ``DPL-0050 No fillers found for SLVTN``:
SLVT rows need the SLVT fillers. Each flavour now gets its own. The final
stage writes the database, DEF, netlist and SPEF (OpenRCX with the platform's
rules), and the GDS is streamed with KLayout, the SRAMs as empty cells because
the kit ships no layout for them.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - scan
     - 15
   * - detailed placement
     - 171
   * - clock tree
     - 109
   * - timing repair
     - 1,696
   * - global route
     - 1,298
   * - detailed route
     - 6,228
   * - final
     - 198
   * - GDS
     - 39

The flow's own timing of the extracted layout, with both corners in one
session:

.. list-table::
   :header-rows: 1

   * - item
     - after placement (run 05)
     - after the tree
     - after global route
     - extracted
   * - setup WNS (ps)
     - -18.2
     - -7.1
     - -10.3
     - -13.3
   * - setup TNS (ns)
     - -0.4
     - -0.2
     - -0.06
     - -0.06
   * - hold WNS in the clk group (ps)
     -
     - -10.1
     - +2.8
     - -5.3
   * - cells
     - 138,736
     -
     -
     - 155,202

The worst setup paths end on the reconstructed-sample registers of the
predictor port (``u_reconstruct/pred_recon[61]``, -13.3 ps).

The project's own checks
------------------------

Each ran on the final views (``build/final.v``, ``final.odb``, ``final.spef``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-flush``
     - SCAN PASS: 16 chains of 1,167 and 1,168 flops, 1,233 bits compared on each, none wrong
   * - ``make xcheck-final``
     - XCHECK PASS
   * - ``make trellis-loop``
     - LOOP PASS: worst loop setup slack +82.1 ps at SS (``u_trellis_cb``), +440.0 ps at FF, hold +31.9 ps at FF, with no exception on the loop or the predictor port
   * - ``make targets``
     - TARGETS PASS: SLVT 10.9% of 155,202 cells, starting utilization 54.00%, outline 1.3989:1, 0 of 578 pins off their edge; insertion delay 297.5 to 385.4 ps (mean 324.7) at SS and 176.8 to 236.9 ps (mean 193.3) at FF on ``clk``

In one-corner sessions the ``axi_clk`` registers arrive at 334.1 to 348.7 ps
at SS and 204.1 to 216.2 ps at FF, against a ``clk`` mean of 324.7 and
193.3 ps. The two-corner view of the flow had put them 160 ps later at FF.

Each of these checks was run once on a broken copy of its input, made in the
build folder and not kept:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan flush
     - one ``SI`` pin moved to an undriven net
     - ``scan: chain 5 cannot be traced: net scan_link_open has 0 drivers``, ``SCAN FAIL``
   * - scan flush
     - one scan flop's ``SE`` tied to 0
     - ``chain  9  length 1168  non-inverting  1233 bits compared  618 wrong  FAIL``, ``SCAN FAIL``
   * - four-state simulation
     - the core reset register's input left open
     - ``XCHECK FAIL: 590 unknown control outputs``
   * - trellis loop
     - ``set_false_path`` on the Cb path-cost registers
     - ``u_trellis_cb max: 0 of 64 state bits have a path``, ``LOOP FAIL``
   * - trellis loop
     - ``set_multicycle_path 2`` to the joint path-cost registers
     - ``captured 2.02 periods after launch instead of 1``, ``LOOP FAIL``
   * - trellis loop
     - ``set_max_delay`` from the predictor inputs
     - ``predictor inputs: ... is timed by a path delay``, ``LOOP FAIL``
   * - targets
     - ``pred_valid`` moved to the south edge and 30% of cells made SLVT
     - ``SLVT share 30.0 % ... FAIL``, ``pin edges 1 of 578 ports off their edge (pred_valid south) FAIL``
   * - targets
     - the die widened by 5%
     - ``1.4688:1 ..., differs from the floorplan FAIL``

The first three were run on the placed netlist before routing, the rest on a
database with a trial clock tree, so their figures are not those of this run.
The scan flush had last been changed (the order of its fault messages) after
its bad-input run, and was not run on that input again.

Sign-off
--------

``signoff run signoff/bromyard_tq.toml -j 8 --record`` ran every check in
both modes on the final views. It took 61 minutes and ended in::

  SIGNOFF FAIL bromyard_tq (not signed off): 21 passed; failed: rtl, structure, drc, lvs, electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` failed only on their stale pending rows, which are now
removed, and ``structure`` on reserved ports that are now listed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, crossings
     - pass (gatesim: all nine runs on the synthesized and the final netlist, from three random starts and all ones)
   * - structure
     - fail: two constant outputs and 28 unread inputs not listed; the reserved and ignored ports are now listed, and ``--only structure`` passes
   * - rtl
     - fail: 6,701 of 18,545 registers' next states and 279 of 782 SRAM inputs not matched, with 710 RTL registers that have no named partner
   * - placement, macros, grid, power, ir, parasitics, corners
     - pass; static IR drop 1.38% on VDD and 1.24% on VSS at 95.5 mW, fed at the 12 M9 pin shapes of each rail
   * - drc, lvs
     - pass, with a stale pending row each (the deck ran on 103 of the die's 513 windows, and 58,219 markers lie in the 16 rules that stock blocks also break)
   * - routing
     - open: the router's checker, run afresh, finds the two M4 spacing markers that detailed routing left; opens, shorts and layers pass
   * - slack
     - open: setup -13.3 ps at SS in ``func`` on 15 of 38,304 endpoints (-0.097 ns in all), hold -3.2 ps at FF on one endpoint; in ``shift``, hold -16.0, -18.9 and -22.1 ps at SS, TT and FF on 44 to 59 paths from the AXI4-Lite inputs to their registers, which the open ``axi_clk`` gate clocks after the ``clk`` mean that ``shift.sdc`` counts from
   * - electrical
     - fail: 87 pins over the 320 ps slew limit at SS, 78 at TT and 93 at FF, in both modes
   * - clocks, sdc, constrained, exceptions
     - pass
   * - goals, record
     - goals pass (``bench_leaf16_cycles`` 741, at most 770); record wrote its 17 figures to ``runs/signoff.csv``

The worst setup path, as sign-off reports it::

  fail setup/func/SS: -0.013336 ns (at least 0), _165742_/QN to u_reconstruct/pred_recon[61]$_SDFFE_PP0P_/D; 15 of 38304 endpoints miss, by 0.09668 ns in all

Not run in this session: an ECO on the routed database for the slack, slew
and routing misses.

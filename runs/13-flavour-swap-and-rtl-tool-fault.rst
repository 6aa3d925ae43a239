Run 13: a flavour-swap session after the ECO route, and the rtl check's fault
==============================================================================

Run 13 takes run 12's routed ECO database through the last session of the
``eco`` stage, added in commits f52a9d5 and faa201b, then ``final``, the GDS,
the hand-off views, a whole ``signoff run --record`` and the project's own
checks. Synthesis, the layout up to the ECO route and the RTL (commit 8140173)
are run 12's. The new session ran by hand from the committed scripts on a copy
of run 12's build folder, in which the ECO route's database was renamed
``eco_routed.odb`` as the stage now names it, and the stage stamp was then
renewed, so that ``make final`` and ``make handoff`` went on from it.

Setup after the ECO route
-------------------------

Sign-off's slack check on run 12's final database missed setup by 1.5 ps at
SS::

  fail setup/func/SS: -0.001496 ns (at least 0), u_residual/queue_data[0][80]$_DFFE_PP_/QN
       to u_residual/energy_magnitude[1][6]$_SDFF_PN1_/D; 2 of 37914 endpoints miss,
       by 0.002174 ns in all

The last ECO session had left +10.7 ps before the route, and the route took
about 12 ps, because the sessions time the nets that they touched on the
placement estimate. The ASAP7 flavours of a cell have the same LEF apart from
their implant layers, so a Vt swap needs no new route. The stage now extracts
the ECO route and runs one more session at SS in ``func``, in which
``repair_timing`` swaps flavours only (``-sequence vt_swap``)::

  [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
  eco: 0 nets to route again
  worst slack max 10.5

Two faults of the session were found on the way, each by its own check:

* Without the hold delay cells held, the swap took ``hold12624`` from
  HB4xp67 to BUFx4, which undoes a hold repair. The session compares every
  net's cells, pins and places, without the flavour, before and after the
  repair, and stopped with FLW 33 naming the two nets of that cell. The delay
  cells are now held with ``set_dont_touch`` during the swap.
* The first final database of run 13 failed sign-off's lvs and parasitics
  checks on 23 open nets (``_053775_``: ``_182977_/B2 on M1 ... does not reach
  place6096/A``), every one on the 8 swapped cells. The LVS check of run 12's
  final database passed. The incremental global route, without which the
  resizer crashes in the router's net callback (``grt::GlobalRouter::addDirtyNet``
  from ``dbInst::swapMaster``, seen when the swap ran outside it), takes the
  wires off every net of a swapped cell. The session now makes the same swaps
  on a copy of its input database that no tool is attached to and writes the
  copy. It fails with FLW 34 if the copy has fewer nets with wires than the
  input, and the same count taken on the session's own database stopped with
  FLW 34 on the 23 nets. The written database has the same wires as the ECO
  route's on all 127,332 wired nets.

The final report, with both corners in one session, reads setup +10.5 ps at
SS.

The rtl check
-------------

The check was run with ``--only rtl`` on each database of run 12, by
pointing ``files.odb`` at it in a copy of the repository:

==========================  ================================================
database                    result
==========================  ================================================
floorplan                   7 of 8 items pass, only the pending row fails
global placement            2,451 of 18,811 next states and 47 of 782 SRAM
                            inputs differ, 160 registers of the RTL and 2 of
                            the netlist without a partner
detailed placement          the same
clock tree                  the same
timing repair               the same
detailed route              the same
final (run 12)              the same
==========================  ================================================

Between the floorplan and global placement the flow inserts tap cells, builds
the power grid, splits the tie cells (``repair_tie_fanout``, 5 to 43 ties) and
places with timing, which resizes and rebuffers (13 flops to DFFHQNx2, and the
SLVT BUFx2 buffers from 5,377 to 3). No register, SRAM or port changes. To see whether the
function changed, both netlists were written from their databases, every
flip-flop and SRAM pin was made a port named after its instance and pin, and
the two were read into Yosys with the kit's Liberty functions, joined with
``miter -equiv`` and written as an AIG. ABC reduced the miter's output to a
constant and ``sat`` found it UNSATISFIABLE, so the two netlists agree at
every register, SRAM pin and output. With one AND2 of the global-placement
netlist changed to OR2, ``sat`` found the miter SATISFIABLE. Among the
registers without a partner the check names ``u_sequencer.u_levels.tag_buffer[1]``
on both sides, which both netlists hold as a flop of that name with the same
D and QN nets. Sign-off's equiv check passes the final netlist against the
synthesis netlist, which the floorplan database holds unchanged (the same
cells, 122,104).

The rtl check's result thus follows the netlist's structure and not its
function. The pending row now starts with 'tool:', and two runs of sign-off
stand in for it: the rtl check on the floorplan database, which the
configuration reaches with ``-D database=floorplan`` (``make rtl-floorplan``),
and the equiv check of the final netlist against the synthesis. ``make
rtl-floorplan`` gave::

  FAIL  rtl          7 of 8 items passed, 740 s
          fail pending/*: nothing fails under the pending row bromyard_tq:rtl: remove the row
          note: not a full proof: 81 of 57299 compare points rest on 20000 random cycles

Its only failing item is the reminder that the pending row matches nothing,
which is expected in a run on another database.

Whole sign-off run
------------------

``signoff run signoff/bromyard_tq.toml -j 8 --record`` on the final database
ended in::

  SIGNOFF OPEN bromyard_tq (not signed off): 29 passed; open: rtl; not applicable:
  frozen, antenna, levels, record

Every check but ``rtl`` passes, among them ``rebuilt`` (the eight committed
views equal the ones built), ``faults`` (13 planted faults, the new one in the
committed SS Liberty model among them), LVS, DRC, routing, the grid, IR drop
and all 36 timing items:

==================  ==================  =============  ============
figure              run 12, slack only  run 13         limit
==================  ==================  =============  ============
setup, SS           -1.5 ps             +10.5 ps       0
setup, TT           +97.0 ps            +97.0 ps       0
setup, FF           +139.0 ps           +139.0 ps      0
hold, func, FF      +8.2 ps             +8.2 ps        0
hold, shift, FF     +6.1 ps             +6.1 ps        0
==================  ==================  =============  ============

Against run 10, the last whole run, the other figures moved little: IR drop
1.34% in both (limit 3%), power 87.2 and 87.4 mW, 127,901 and 128,182 placed
cells, 18,849 and 18,905 um2 of cell area, and 801,127 and 808,546 um of wire.

The worst setup path at SS runs from
``u_transform/g_unit[1].u_column/stage1_select[6]`` to ``stage2_rows[13]`` of
the same unit, and the worst hold path at FF in ``func`` ends on the scan input
of ``g_slot[10].g_lane[1].shadow_low[2]`` in unit 0. The clock reaches the
registers at 369.5 ps on average at SS, with 76.4 ps of skew and 30.1 ps of
spread over the port registers. IR drop and power rest on the SRAMs' stated
power and are estimates.

Own checks
----------

On the final database, after the whole run:

======================  ======================================================
check                   result
======================  ======================================================
``make xcheck-final``   pass, no control output unknown after reset
``make trellis-loop``   setup +96.6 ps at SS (Cr engine), +434.1 ps at FF,
                        hold +20.9 ps at FF, no exception on the loop or the
                        predictor port
``make targets``        pass: SLVT 9.9%, utilization 54.36%, 1.3991:1, no pin
                        off its edge, port-register spread at most 30.4 ps
``make check-liberty``  pass on the four committed models, 1,693 figures in
                        ``func`` and 1,363 in ``shift`` within 2 ps or 1%
``make scan-flush``     pass, 16 chains of 1,156 and 1,157 flops, no flop or
                        ``scan_out`` bit wrong
======================  ======================================================

What was and was not run
------------------------

* Run: the flavour-swap session, ``final``, the GDS and ``make handoff`` on
  run 13's copy of run 12; the whole ``signoff run -j 8 --record``; ``make
  scan-flush``, ``make xcheck-final``, ``make trellis-loop``, ``make targets``,
  ``make check-liberty`` and ``make rtl-floorplan``; the rtl check on six
  databases of run 12; the Yosys and ABC miter of the floorplan and
  global-placement netlists, from scratch scripts that are not in the
  repository.
* Run in part: ``make final`` on another copy of run 12's build folder, which
  reran the whole ECO stage from the detailed route with commit faa201b. Its
  five sessions made exactly run 12's changes (4 Vt swaps, 236 and 15 hold
  cells, 22 resized cells, none), and the first ECO route attempt stopped in
  iteration 2 on the same pin (DRT-1231 on
  ``g_slot[7].g_lane[1].vector_low_value[6]``, after 1,294 and 649 markers).
  The stage listed the pin and started the second attempt by itself, with
  that net's wires removed. The run was stopped there to free the machine.
* Not run: ``make signoff`` from a clean checkout. Run 13 reuses run 12's
  layout up to the ECO route, and its two ECO route attempts and the new
  session were started by hand.

# Bromyard-TQ

Bromyard-TQ is the chroma transform and quantization lane of a VVC intra encoder.
For every candidate chroma leaf of the partition search (4x4 to 32x32, 4:2:0,
10 bit) it costs three residual choices, Cb and Cr coded separately and the
joint Cb-Cr mode, with the forward DCT-II, a four-state dependent-quantization
trellis per choice and the standard's inverse. It sends the winner's levels
with a mode and cost word, and returns the winner's reconstructed samples to
the intra predictor. The lane is one flat block, `bromyard_tq`, on ASAP7 at
1.125 GHz with ten SRAM macros, built with two transform columns.

![layout of release 1.2 (run 18), cells coloured by unit, macros named](runs/18-final.png)

**Release 1.2 is commit @@REL@@.** @@VERDICT@@ Its release run, run 18
(`runs/18-release-1.2.rst`), built it in a fresh clone from the RTL to GDS
with `make handoff`, and then ran the whole `signoff run --record` and the
project's own checks, as `make signoff` does. Release 1.2 takes power and
area out of release 1.1 with the same function, outline, limits and
testbench: every SRAM macro's clock and five register groups are gated
(specification, Clock gating, reviewed as G1 to G6 of the design review), the
scan chains are ordered again on the built clock tree, cells with setup slack
to spare move to slower flavours after the ECO route (specification, Cell
flavours), and the routes run under jemalloc.

@@BEFORE_AFTER@@

Release 1.1 (commit 5ccbc79, run 15) was signed off and stays buildable from
its commit. It differs from release 1.0 (commit d83446c, run 14) only in the
final stage, which gives back the net names of the synthesis netlist that
buffer removal dropped and that sign-off's `rtl` check needs.

The outline is frozen with the RTL at two transform columns, as the
specification gives it (Physical design, Outline): die 252.342 x 180.360 um
and core 248.022 x 176.040 um, derived from the synthesis at two columns at 54%
utilization (run 08). The staging registers of run 09 are an RTL change after
that freeze, made for the setup misses of run 08's global route, and they add
0.5% to the cells. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Figures come from run 15, the release run of release 1.1 (commit 5ccbc79,
`runs/15-rtl-net-names-release-1.1.rst`),
whose whole sign-off run is recorded in `runs/signoff.csv`. Its layout is
that of runs 13 and 14, and every sign-off figure is the same in all three.
Sign-off figures are its own, from its extraction, one mode and corner a
session.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | sign-off setup +10.5 ps at SS, +97.0 ps at TT, +139.0 ps at FF | met |
| AXI4-Lite clock | 1.778 ns, generated from the core clock | met in sign-off at every corner (worst `axi_clk` path +185.6 ps at SS) | met |
| trellis loop | positive slack at SS and FF, no exception | +96.6 ps at SS, +434.1 ps at FF, hold +20.9 ps at FF (`make trellis-loop` on the release database, run 15) | met |
| hold | met at every corner, 8 ps uncertainty | sign-off: +8.2 ps at FF, +11.5 ps at TT and +14.0 ps at SS in `func`; +6.1 ps at FF in `shift` | met |
| port budgets | residuals 400 ps, levels 356 ps, predictor 578 ps, AXI4-Lite half its period | in `constraints/func.sdc`; sign-off's sdc, constrained and clocks checks pass, port skew 30.1 ps at SS; predictor outputs +45.2 ps of setup at SS | met |
| modes | functional, and scan shift at 200 MHz | 16 chains of 1,156 and 1,157 flops, flushed on the final netlist; shift setup +2.54 ns, hold +6.1 ps | met |
| outline | rectangle 1.4:1, 54% starting utilization | die 252.342 x 180.360 um (45,512 um2, goal at most 45,513), 1.3991:1, 54.36% | met, frozen |
| edges | residuals west, predictor north, levels east, AXI4-Lite south | 0 of 578 pins off their edge | met |
| layers | signals M1 to M7, M8 and M9 for power | routed on M2 to M7, 808,546 um and 1,337,334 vias, no marker; sign-off routing, DRC and LVS pass | met |
| Vt mix | SLVT at most 28% of cells | 9.9% (12,689 of 128,182 cells) | met |
| static IR drop | at most 3% per rail | 1.34% (8.5 mV) at SS, at 87.4 mW with the macros at their stated power, an estimate | met |
| 16x16 latency | workload mean at most 1,470 cycles at two columns | 1,312 cycles, dense leaf 1,525 (bench); 745 and 1,029 at four columns | met |
| size | the synthesis at two columns, first planned at about 50,000 cells | 122,094 synthesized cells, 128,182 placed with taps, cell area 18,905 um2 | replanned (specification, Size) |
| function | bit-exact against the model | bench, coverage (99.3% of lines, 98.1% of branches), mutants, gate simulation of every run on both netlists, `equiv` and `rtl` pass (`rtl`: 76 of 57,299 compare points rest on random cycles) | met |

## Using the repository

The tools are those of the machine: Yosys (with read_slang), OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, Pillow
(`python3-pil`) for the layout picture, and jemalloc (`libjemalloc2`), which
the detailed and ECO routes preload; `make` stops before a route when it is
missing. The project's sign-off is the machine's
`signoff` command, which this repository needs and configures in
`signoff/bromyard_tq.toml`. Only its SIGNOFF PASS is a sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/bromyard_tq.toml --only lock,design,bench,coverage,mutants`,
the model tests and the vector check, the four-state simulation in
`tests/xcheck`, the transform array's directed tests at two and four columns
with a short lane run at four (`tests/columns/run.sh`), the unit benches
(`tests/unit/run.sh`), synthesis, floorplan,
power grid, placement and scan stitching, the floorplan and scan check, and
`signoff run --early` on the placed database. CI places without timing
(`GPL_TIMING_DRIVEN=0`), which checks the same constraints, macros, supplies
and chains in two minutes instead of thirty. A rehearsal of `.ci/run` with an empty
HOME in a fresh clone of commit a79f538, the first with release 1.2's clock
gates, passed in 19 minutes on 4 threads beside other runs: design, bench,
coverage and mutants pass, and the placed netlist fills 52.92% of the frozen
core with 116,894 cells.

    make formal

runs the equivalence proofs of the mutants that the bench cannot catch
(`tests/formal`, about 20 minutes), outside CI.

    make power-breakdown

sums the power of every instance of the final database by cell kind, unit and
flavour, with each clock gate's enabled share and the hold cells by the path
they sit on, at SS and TT on the activity file of the last whole sign-off run
(run 16).

    make signoff

rebuilds the layout from a clean checkout to GDS (`make final`, with the `eco`
stage), builds the hand-off views (`make handoff`), runs `signoff run` with
every check in both modes, and then the project's own checks:

| target | check |
|---|---|
| `make scan-flush` | traces the 16 chains in the final netlist and shifts a PRBS31 sequence through them on the kit's cell models, comparing every flop and every `scan_out` bit with the chain order traced from `place.v` |
| `make xcheck-final` | the four-state simulation on the final netlist: no control output unknown after reset |
| `make trellis-loop` | the trellis loop's worst slack at SS and at FF, one corner a session, with no exception on the loop or the predictor port |
| `make targets` | SLVT share, starting utilization, outline, pin edges, insertion delay, and the clock-arrival spread over each interface's port registers, at both corners |
| `make check-liberty` | each committed Liberty model under `views/` against the timing of the built database, port by port |

Their bad-input runs are `[[fault]]` entries of the sign-off configuration,
so every whole run repeats them. Each stage logs its time and peak memory in
`build/logs/times.txt`. Detailed routing runs on ROUTE_THREADS threads, 12
unless set. Its memory follows the routed design rather than the thread count.
In release 1.0's run (run 14) the layout took 77 minutes through global
routing on 8 threads (36 of them in timing-driven global placement), the
detailed route 1 h 44 min at a 43.9 GB peak, the `eco` stage 2 h 00 min, of
which the ECO route took 1 h 39 min at 45.3 GB, and final, GDS and the views
10 minutes: 5.2 hours in all. Release 1.1's run (run 15) made the same
layout on a faster machine in 46 minutes through global routing, 61 for the
detailed route and 1 h 32 min for the `eco` stage, at the same peaks. The ECO route works over the whole die again.
It can rip up a net that no session touched and find no access point on one
of its pins (DRT-1231); it then lists the pin and stops, and the stage routes
again with that net's wires removed, up to three times. On this layout the
first attempt stops so after 34 minutes every time. Run 16's machine had 47 GB and no swap, and its detailed and ECO routes peaked at 42.5 and
45.0 GB, so nothing of size may run beside a route. A whole `signoff run`
on 8 threads took 61 minutes in run 10, 51 minutes in run 14 and 55 in run 15,
and the own checks after it 16 to 24 minutes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, vector sets, unit benches, column tests, four-state and scan simulations, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off view scripts |
| `scripts/` | floorplan and scan check, target check, trellis loop slack, Liberty check, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |

## Open items

- Sign-off's `rtl` check failed on every netlist from global placement on until run 15. On the floorplan database it fails exactly when the synthesis buffer that joins net `reconstruct_start` to net `engine_observe_clear[2]` is removed, as global placement removes it: synthesis merged those two registers into one flip-flop, and the name goes with the buffer. The final stage now gives back the names that buffer removal dropped (`flow/net_names.py`), and the check passes on the final database. The intermediate databases keep only the generated names, as in runs 12 to 14, where the check failed on each of them.
- The last `eco` session swaps flavours only, on the extracted ECO route, and gives setup +10.5 ps at SS. The resizer needs an incremental global route, which takes the wires off the nets of every swapped cell, so the session writes its swaps on an untouched copy of its input database. The ECO route itself still costs about 12 ps of the other sessions' 10 ps margin, because they time the nets that they touch on the placement estimate.
- The ECO route takes as long as a full route (1 h 08 min in run 10, 1 h 19 min in run 11) however few nets change, because the detailed router works over the whole die. On run 12's layout its first attempt stops in iteration 2 on DRT-1231 at the same pin every time, after 34 minutes, and the second attempt takes 52 minutes. Holding the untouched nets as special wiring while the changed ones are routed would shorten it.
- No stage's peak memory is yet at most 40 GB, release 1.2's target. In run 16 the detailed route's memory grew through iteration 0 from 4.3 to 37.7 GB and was never given back, and the ECO route reached 45.0 GB; what the growth follows is not yet settled (run 16 record).
- Scan links carried 3,023 of the 4,220 hold cells placed before routing in run 10, because the chains were stitched by placement before the tree existed. The `scan_reorder` stage now orders each chain by clock branch on the built tree. On release 1.1's clock-tree database the flow's own hold repair then put 82 hold cells on scan links instead of 3,110 (placement parasitics); the whole layout has not been run with it yet.
- The pre-route stages read the constraints before any parasitics, so their port reference registers are not sign-off's either.
- Release 1.1 (commit 5ccbc79) is recorded by run 15, which was started in a fresh clone of 6a78fda and moved forward twice, to dd1c565 and 5ccbc79, before the stages that those commits change; its first detailed route was stopped once and started again from the global-route database. Release 1.0 (commit d83446c, run 14) has the same layout and did not pass the `rtl` check. `make formal` is not part of `make signoff`. It was run on the RTL of release 1.1 (at commit 26c53dc) after the release and gave FORMAL PASS in 12 minutes: both equivalence proofs and the counterexample of the check's own fault.
- Synthesis varies by a few cells from run to run, so the frozen core size is kept in `flow/config.mk` (`FROZEN_CORE`).
- Two mutants survive in the default draw and one in the draw of `--seed 2`, within the bars. `consume` ignoring an empty prediction buffer (`tq_reconstruct`) differs only once a response breaks the 8-cycle bound, where the RTL sends a wrong beat in the same cycle, so no legal test can kill it. `countdown` counting outside FORWARD (`tq_trellis`) changes the engine's feed outputs while their valid is low, and no lane output shows it; a module-level proof finds a counterexample, and no lane-level proof was run. `leaf_active` in the sequencer's decision and `two_across` in `tq_trellis` are proved equivalent only under input rules that the lane keeps (`tests/formal/README.rst`). The kill of the early Cb cost mutant rests on 5 to 8 cycles of pass timing at two columns. Two mutants of the seed-2 draw in `tq_transform` (a dequantized value of exactly 32,767.5, and a pass-last flag taken a cycle early, which changes only timing) survive without a directed test.
- The scan flush runs in Verilator, which is two-state, ignores specify blocks, runs the LVT and SLVT flops on the kit's RVT functions and holds `scan_enable` high, so it checks neither X values, nor hold on the scan links, nor a capture cycle. The four-state simulation of the final netlist leaves `scan_out` out, because some chains end on flops that no reset reaches.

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

**Release 1.2** is built from commit 77ee739 and signed off by run 20
(`runs/20-release-1.2-signoff.rst`): `make handoff` in a fresh clone of
commit 44d885d, whose stages have the inputs of 77ee739, from the RTL to GDS
and the views, and the whole `signoff run --record` on that build, which
ended in SIGNOFF PASS (30 checks passed, none failed) with the project's own
checks passing beside it. The layout and the views equal those of run 18
(`runs/18-release-1.2.rst`), the first build of 77ee739, whose sign-off had
failed only on the fault builds of the project's own checks, mended in commit
bce0345. The later commits add records, documents, the RVT cell models of the
four-state simulation, the predictor port's lines in `make trellis-loop`,
`make hold-cells` and the ECO route by passes of runs 19 and 21, which no
stage of the build runs. The figures below come from runs 18 and 20, which
agree.

Release 1.2 takes power and area out of release 1.1 with the same function,
outline, limits and testbench. Every SRAM macro's clock and five register
groups are gated (specification, Clock gating, reviewed as G1 to G6 of the
design review), the scan chains are ordered again on the built clock tree,
and cells with setup slack to spare move to slower flavours after the ECO
route (specification, Cell flavours). The routes run under jemalloc.

| figure | release 1.1 (run 15) | release 1.2 (run 18) | target of release 1.2 |
|---|---|---|---|
| sign-off power at SS, same activity and macro figures | 87.4 mW | 53.9 mW (the macros' share an estimate) | at most 80.0 mW |
| hold cells on scan links | 3,794 (run 16) | 156 | at most 758 |
| placed cells, cell area | 128,182, 18,905 um2 | 125,047, 18,109 um2 | fewer, and less |
| setup at SS, hold at FF in `func` and `shift` | +10.5, +8.2, +6.1 ps | +6.6, +5.6, +5.6 ps (the 10 ps repair margin is not reached at the `axi_clk` gate) | positive, with the repair margins kept |
| peak memory of any stage | 45.3 GB | 36.8 GB (ECO route) | at most 40 GB |
| ECO route | 73 to 99 min, first attempt stops on DRT-1231 | 82 min over the whole die, one attempt, no DRT-1231 | changed nets only, no DRT-1231: open |
| SLVT share | 9.9% | 3.0% | at most 28% (specification) |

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

Figures come from run 20, the signed-off build of release 1.2, whose whole
sign-off run is recorded in `runs/signoff.csv` and gave the same figures as
run 18's. Sign-off figures are its own, from its extraction, one mode and
corner a session. Where a figure names run 18, run 20's layout is the same.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | sign-off setup +6.6 ps at SS, +94.4 ps at TT, +137.1 ps at FF | met |
| AXI4-Lite clock | 1.778 ns, generated from the core clock | met in sign-off at every corner (worst `axi_clk` path +214.0 ps at SS) | met |
| trellis loop | positive slack at SS and FF, no exception | +10.2 ps at SS, +403.8 ps at FF, hold +43.3 ps at FF (`make trellis-loop`, run 18) | met |
| hold | met at every corner, 8 ps uncertainty | sign-off: +5.6 ps at FF, +16.2 ps at TT and +11.8 ps at SS in `func`; +5.6 ps at FF in `shift` | met |
| port budgets | residuals 400 ps, levels 356 ps, predictor 578 ps, AXI4-Lite half its period | in `constraints/func.sdc`; sign-off's sdc, constrained and clocks checks pass, port skew 35.7 ps at SS (at most 44.5); predictor port +10.5 ps (inputs) and +10.1 ps (outputs) of setup at SS | met |
| modes | functional, and scan shift at 200 MHz | 16 chains of 1,155 and 1,156 flops, flushed on the final netlist; shift setup +2.35 ns, hold +5.6 ps | met |
| outline | rectangle 1.4:1, 54% starting utilization | die 252.342 x 180.360 um (45,512 um2, goal at most 45,513), 1.3991:1; the release 1.2 netlist fills 52.92% | met, frozen |
| edges | residuals west, predictor north, levels east, AXI4-Lite south | 0 of 578 pins off their edge | met |
| layers | signals M1 to M7, M8 and M9 for power | 743,736 um of signal wire, no marker, no open; sign-off routing, DRC and LVS pass | met |
| Vt mix | SLVT at most 28% of cells | 3.0% (3,547 of 119,374 cells), RVT 64.7% | met |
| static IR drop | at most 3% per rail | 0.87% (5.5 mV) at SS, at 53.9 mW with the macros at their stated power, an estimate | met |
| 16x16 latency | workload mean at most 1,470 cycles at two columns | 1,312 cycles, dense leaf 1,525 (bench) | met |
| size | the synthesis at two columns, first planned at about 50,000 cells | 115,458 synthesized cells, 125,047 placed with taps and macros, cell area 18,109 um2 | replanned (specification, Size) |
| function | bit-exact against the model | bench, coverage, mutants (28 of 30 and 18 of 20 caught), gate simulation of both netlists, `equiv` and `rtl` pass (`rtl`: 92 of 57,275 compare points rest on random cycles); `make formal` passes | met |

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
HOME in a fresh clone of commit 048d577 passed in 15 minutes on 8 threads,
with nothing else running: design, bench, coverage and mutants pass, and the
placed netlist fills 52.92% of the frozen core.

    make formal

runs the equivalence proofs of the mutants that the bench cannot catch
(`tests/formal`, about 20 minutes), outside CI.

    make power-breakdown

sums the power of every instance of the final database by cell kind, unit and
flavour, with each clock gate's enabled share and the hold cells by the path
they sit on, at SS and TT on the activity file of the last whole sign-off run
(figures in run 18's record).

    make hold-cells

sorts the hold cells of the final database by the clock branches of the
worst min path through each, at FF in both modes (figures in run 20's
record).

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
In release 1.2's signed-off run (run 20) the layout took 42 minutes through
global routing on 8 threads (19 of them in timing-driven global placement),
the detailed route 68 minutes at a 36.3 GB peak, the `eco` stage 78 minutes,
of which the ECO route took 57 minutes at 36.6 GB, the power recovery 25
minutes and final, GDS and the views 10 minutes: 3 h 43 min in all, with a
3-thread experiment beside the routes. Run 18 took 4.9 hours for the same
layout on a busier machine. The routes run under jemalloc, whose memory
falls back between batches of route workers. Under glibc, release 1.1's
routes peaked at 42.5 and 45.0 GB on a machine of 47 GB (run 16). Still,
nothing of size may run beside a route. The ECO route works over the whole
die. It first joins the wires that the detailed route left in two collinear
pieces over a pin of their own net, which had stopped its first attempt with
DRT-1231 (a pin without access point) in every earlier release run (run 17),
and it routes again with the stopping net's wires removed, up to three times,
should that still happen. A whole `signoff run` on 10 threads took
51 minutes in run 20, beside the own checks on 2 threads. Two whole
sign-off runs side by side exhaust the machine's memory, because each holds
about 10 GB and its fault builds more.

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

- The ECO route still works over the whole die: 82 minutes for the 384 nets that the repair sessions left without wires in run 18, against release 1.2's target of the changed nets only. It no longer stops on DRT-1231, since it first joins the wires that the detailed route left cut over a pin of their own net (run 17 found the cause). Three routes of the changed nets alone missed their check: with the wiring around them held as special wiring (run 17, 90 markers on the new wires, mostly corner spacing, which the router does not check against special wiring), with their neighbourhood routed again (run 19, 23 of 384 nets in 45 minutes within an 8 GB memory group, stopped), and with the held line ends on M2 and M3 drawn longer so that the router sees the corner rule (run 21). Run 21 left 12 markers on the 415 nets routed that way, but the untouched nets freed for a marker kept freeing more, and it stopped at its 24th pass with 20 of them without wires and 65 markers on new wires, most of them where it had gone back to run 17's drawing. The item stands in `signoff/pending` under `eco_route`.
- Sign-off's setup slack at SS is +6.6 ps, on the `axi_clk` gate's enable from the `axi_phase` input, below the flow's repair margin of 10 ps. The gate stands about 350 ps ahead of the registers on the tree, while the input's budget counts from the mean register arrival. The ECO sessions left 11 endpoints under the margin, and the power recovery swaps no cell on a path below it.
- The functional paths carry 2,003 hold cells in run 18 and run 20, against 899 in release 1.1. `make hold-cells` sorts them by clock branch (run 20): 1,468 of the 2,159 hold cells repair flop-to-flop paths between two branches (a clock gate's and another gate's or the free tree), whose capture arrives 19 to 28 ps after launch on average, 75 lie within one branch and 524 on input ports. The additional cells come from the branches of release 1.2's clock gating, which the tree builder balances only coarsely. They cost 0.20 mW at SS and 204.5 um2, and no change to the tree was tried.
- Sign-off's `rtl` check passes on the final database, where the final stage gives back the net names that buffer removal dropped (`flow/net_names.py`). The intermediate databases keep only the generated names, and the check fails on each of them, as in runs 12 to 14.
- The pre-route stages read the constraints before any parasitics, so their port reference registers are not sign-off's either.
- The detailed route took 68 minutes in run 20 and 90 in run 18, under jemalloc with a 3-thread experiment beside it, against 62 in run 16 under glibc with nothing beside it, so the allocator's own cost is not known.
- Synthesis varies by a few cells from run to run, so the frozen core size is kept in `flow/config.mk` (`FROZEN_CORE`).
- In the default draw of sign-off's mutants, 2 of 30 survive in the whole design and 2 of 20 in the control logic, within the bars. A bank clock enable of the sequencer (`bank_clock_enable`) stuck at 1 only opens a macro's clock gate in more cycles, which changes power and no output. `leaf_active` in the sequencer's decision is proved equivalent only under input rules that the lane keeps (`tests/formal/README.rst`), as is `two_across` in `tq_trellis`. `countdown` counting outside FORWARD (`tq_trellis`) changes the engine's feed outputs while their valid is low, and no lane output shows it; a module-level proof finds a counterexample, and no lane-level proof was run. `consume` ignoring an empty prediction buffer (`tq_reconstruct`) differs only once a response breaks the 8-cycle bound, where the RTL sends a wrong beat in the same cycle, so no legal test can kill it. Run 18 ran the default draw only.
- `make formal` is not part of `make signoff`. On the RTL of release 1.2 (commit 77ee739) it gave FORMAL PASS in 13 minutes (run 18): both equivalence proofs and the counterexample of the check's own fault.
- The scan flush runs in Verilator, which is two-state, ignores specify blocks, runs the LVT and SLVT flops on the kit's RVT functions and holds `scan_enable` high, so it checks neither X values, nor hold on the scan links, nor a capture cycle. The four-state simulation of the final netlist leaves `scan_out` out, because some chains end on flops that no reset reaches.

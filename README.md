# Bromyard-TQ

Bromyard-TQ is the chroma transform and quantization lane of a VVC intra encoder.
For every candidate chroma leaf of the partition search (4x4 to 32x32, 4:2:0,
10 bit) it costs three residual choices, Cb and Cr coded separately and the
joint Cb-Cr mode, with the forward DCT-II, a four-state dependent-quantization
trellis per choice and the standard's inverse. It sends the winner's levels
with a mode and cost word, and returns the winner's reconstructed samples to
the intra predictor. The lane is one flat block, `bromyard_tq`, on ASAP7 at
1.125 GHz with ten SRAM macros.

![routed layout, flip-flops coloured by unit](runs/layout.png)

The design is **not signed off**. The full-size lane has been taken to GDS with
scan chains, a clock tree and detailed routing, and one whole `signoff run`
has been recorded in both modes (run 07). It ended in SIGNOFF FAIL with 21
checks passed. Of the failures, `drc` and `lvs` failed only on stale pending
rows and `structure` on reserved ports that were not yet listed, and all three
are settled now. The misses that remain (`slack`, `electrical`, `routing` and
`rtl`) stand in `signoff/pending` and under open items below.

The RTL is frozen with the outline in the specification (Physical design,
Outline): die 265.518 x 189.810 um and core 261.198 x 185.490 um, derived from
the synthesis of the frozen RTL at 54% utilization. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

The layout figures come from commit ed56e07 (run 07: `make final`, the whole
`signoff run` and the project's own checks on its views). `runs/` has the
records.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty | sign-off setup at SS in `func`: -13.3 ps, 15 of 38,304 endpoints, -0.10 ns in all, on the predictor port's reconstructed-sample registers | missed by 13.3 ps |
| AXI4-Lite clock | 1.778 ns, generated from the core clock | no `axi_clk` endpoint among the setup misses | met |
| trellis loop | positive slack at SS and FF, no exception | +82.1 ps at SS, +440.0 ps at FF, hold +31.9 ps at FF (`make trellis-loop`) | met |
| hold | met at FF, 8 ps uncertainty | sign-off hold at FF: -3.2 ps on one endpoint in `func`; -22.1 ps on 59 AXI4-Lite input paths in `shift` | missed by 22.1 ps |
| port budgets | residuals 400 ps, levels 356 ps, predictor 578 ps, AXI4-Lite half its period | in `constraints/func.sdc`; the setup misses are on the predictor port's output registers | see core clock |
| modes | functional, and scan shift at 200 MHz | 16 chains of 1,167 and 1,168 flops; `make scan-flush` passes on the final netlist; `shift` setup passes in sign-off, hold misses as above | open: hold |
| outline | rectangle 1.4:1, 54% starting utilization | die 265.518 x 189.810 um, 1.3989:1, 54.00% (`make targets`) | met, frozen |
| edges | residuals west, predictor north, levels east, AXI4-Lite south | 0 of 578 pins off their edge (`make targets`) | met |
| layers | signals M1 to M7, M8 and M9 for power | routed on M2 to M7 (clock nets M4 to M7), grid up to M9; sign-off `drc` and `lvs` pass; the router's checker leaves two M4 spacing markers | open: two markers |
| Vt mix | SLVT at most 28% of cells | 10.9% of 155,202 cells (`make targets`) | met |
| static IR drop | at most 3% per rail | 1.38% on VDD and 1.24% on VSS at 95.5 mW (SS, the workload's activity), fed at the 12 M9 pin shapes of each rail; an estimate, because the SRAM power is the specification's figure | met |
| 16x16 latency | workload mean at most 770 cycles | 741 cycles, dense leaf 1,025 (bench) | met |
| size | about 50,000 placed cells | 155,202 standard cells after routing, fill and taps aside | missed: the transform array alone is 62,000 cells |
| function | bit-exact against the model | the nine bench runs pass on the RTL, the synthesized and the final netlist; coverage, mutants and equivalence of the two netlists pass | met; the RTL-to-netlist proof is open |

## Using the repository

The tools are those of the machine: Yosys (with read_slang), OpenROAD,
KLayout, Verilator, Icarus Verilog and Python 3 with pytest. The project's
sign-off is the machine's `signoff` command, which this repository needs and
configures in `signoff/bromyard_tq.toml`. Only its SIGNOFF PASS is a sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/bromyard_tq.toml --only lock,design,bench,coverage,mutants`,
the model tests and the vector check, the four-state simulation in
`tests/xcheck`, synthesis, floorplan, power grid, placement and scan
stitching, the floorplan and scan check, and `signoff run --early` on the
placed database.

    make signoff

rebuilds the layout from a clean checkout to GDS (`make final`), runs
`signoff run` with every check in both modes, and then the project's own
checks:

| target | check |
|---|---|
| `make scan-flush` | traces the 16 chains in the final netlist and shifts a pattern through all of them |
| `make xcheck-final` | the four-state simulation on the final netlist: no control output unknown after reset |
| `make trellis-loop` | the trellis loop's worst slack at SS and at FF, one corner a session, with no exception on the loop or the predictor port |
| `make targets` | SLVT share, starting utilization, outline, pin edges, and the insertion delay at both corners |

Port-register skew is judged by the sign-off command's `clocks` check. The
layout takes about three and a half hours on 8 to 10 threads, two of them in
detailed routing, which peaks at about 48 GB of memory: a 47 GB machine needs
swap for it.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, vector sets, unit benches, four-state and scan simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, target check, trellis loop slack, layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | run table and run records |

## Open items

- Setup misses by 13.3 ps on 15 endpoints at SS, all on the predictor port's reconstructed-sample registers, and hold by 3.2 ps on one transform register at FF (sign-off, run 07). In `shift`, hold misses by up to 22.1 ps on 59 paths from the AXI4-Lite inputs: `constraints/shift.sdc` counts every port from the `clk` registers' mean, the open `axi_clk` gate clocks the AXI4-Lite registers later, and the flow repairs hold only in `func`. The fix is a repair on the extracted layout followed by an incremental route, scripted as an ECO stage on the routed database, which has not been written.
- 87 pins exceed Liberty's 320 ps slew limit after routing (worst 371 ps at SS). The same ECO stage needs `repair_design` on the extracted parasitics.
- The router's checker finds two M4 spacing markers, between the pins of `u_coefficient_cr` and `u_decision_cr` and the wires of `u_trellis_cb/coef_rdata[0]` and `dec_rdata[0]`, which 60 iterations of detailed routing left. The ECO stage above would reroute those two nets.
- The `rtl` check cannot match 710 RTL registers to netlist flops by name: synthesis left 600 flops with generated names, so 6,701 next states and 279 SRAM inputs are not compared. The final netlist is proved equal to the synthesized one (`equiv`) and passes every bench run (`gatesim`), so only the names are missing. Keeping the register names in `flow/synth.tcl` needs a new synthesis and layout.
- The flow repairs timing with both corners in one session, where OpenSTA gives `axi_clk` the slow corner's latency at the fast corner too. Its hold view shows four AXI4-Lite scan inputs at about -77 ps that sign-off, one corner at a time, does not see. The flow therefore never trades setup for hold, and its own hold figures for `axi_clk` are not sign-off figures.
- Detailed routing needs about 48 GB. It was killed once for want of memory and ran with swap added to the machine by hand.
- The lane has 3.1 times the planned cells after routing (155,202). `TRANSFORM_COLUMNS` is built at 4 only, so the size target needs work in every unit (run 01).
- Three of the 20 control mutants survive, within the bar. `tq_trellis.sv:546` (the forward-phase counter stepping outside that phase) was shown by a proof to leave the forward phase unchanged, and its registers are read only behind a valid flag. `tq_reconstruct.sv:82` (reconstruction consuming from an empty prediction buffer) needs a prediction response later than the interface allows. `tq_transform_column.sv:95` (an extra write to a vector slot) is always overwritten by the odd word of the same job. No test was added for these three.
- The scan flush compares every bit of every chain, but two flops swapped within one chain would still pass. It runs in Verilator with simplified flop models and `scan_enable` tied high. The four-state simulation of the final netlist leaves `scan_out` out, because five chains end on flops that no reset reaches.
- CI takes about 50 minutes, 33 of them in timing-driven global placement, against an aim of 20.

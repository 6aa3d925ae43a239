=========================
Bromyard-TQ design review
=========================

The plan was reviewed against the requirements before design work began
(R1 to R12), the revised plan was reviewed again (S1 to S6), and the change
to two transform columns was reviewed before it was built (C1 to C4). Layout
findings are kept with them (L1 to L10), and so are the findings on the
testbenches' own faults and on the mutants that they left (V1 and V2). The
clock gating of release 1.2 was reviewed before its RTL (G1 to G6), and the
other findings of release 1.2 follow the layout rows (L13 to L17, V3). Each row gives
the failing case, its severity, the fix now in the specification and the
interface specification, and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. csv-table::
   :header: "", "failing case", "severity", "fix", "covered by"
   :widths: 4, 38, 8, 32, 18

   "R1", "A 16x16 leaf won by the separate choice. The residual bank has no write mask, so the Cr inverse rewrites whole words without the Cb half, and Cb is lost.", "blocker", "The Cb inverse parks Cb with whole-word writes, and the last Cr pass streams into reconstruction while the parked Cb is read back. No word is read, modified and written.", "``+test=sizes`` (separate winners, split and unsplit), ``+test=workload``"
   "R2", "A dense 16x16 leaf arriving back to back. Arrival held the bank for 64 cycles, reconstruction could not read the bank while the last pass wrote it, and the traceback takes two port cycles a word, so the budget was short by 130 to 200 cycles.", "serious", "The Cb row pass takes the arriving beats, the decision is made when the last trellis ends, the last inverse pass feeds reconstruction, and passes are interleaved. The budget is derived for every leaf size.", "``+test=workload`` (``leaf16_cycles``, ``leaf16_dense_cycles``)"
   "R3", "The decision word gives only the candidate, so the traceback reads each coefficient and writes its level, eight accesses a sub-block and 128 cycles for 16x16 instead of 64.", "serious", "Budgeted at two port cycles a word, sub-block by sub-block, off the critical path behind the early decision.", "``+test=sizes``, ``+test=workload``"
   "R4", "Subtracting the previous minimum outside the loop lets path costs drift. Costs of 1,000 and 0 in threes pass 32,767 at position 98 of 256, and random costs on 32x32 reach 130,500. Subtracting the current minimum puts a subtract in the loop.", "blocker", "Path costs wrap modulo 2^16 and are compared by the sign of their difference. Candidate costs saturate, and the true cost is accumulated outside the loop.", "tests/model (32x32 of saturated costs), ``+test=lowqp``"
   "R5", "Enable is cleared during a leaf's Cb trellis with a second leaf waiting, and a rate entry is written. The write returns OKAY, and both leaves use a mixture of tables.", "serious", "Rate-table writes are taken only while the lane is disabled and idle, and get SLVERR otherwise. The configuration is latched with each leaf's first beat.", "``+test=tables`` (in flight, draining, idle)"
   "R6", "``rst_n`` is low for two cycles within a 64-beat leaf while the source keeps sending. A registered ready takes beats in reset, a mid-leaf beat is read as a descriptor, truncated levels have no start marker and old prediction responses arrive after the reset.", "serious", "``res_first`` and ``level_first`` mark leaf starts. After a core reset the residual port discards beats up to ``res_first``, no request is made for eight cycles and unrequested responses are discarded. The beat taken at the reset edge is specified.", "``+test=core_reset`` (mid-leaf on each port, transfer in the first cycle after)"
   "R7", "The controller holds ``axi_phase`` low during its reset, so ``s_axi_aresetn`` never reaches the AXI4-Lite registers. A gated register whose enable resets to 0 keeps its power-up value, which Icarus hides. A phase high twice gives an 889 ps AXI4-Lite cycle.", "serious", "``axi_phase`` alternates from power-up, in reset too, and a sticky status bit records a slip. Every functional clock gate except the ``axi_clk`` gate (S6) has its domain's reset in its enable.", "tests/xcheck (four-state, kit clock gate), ``+test=phase_slip``"
   "R8", "Four full-width columns of 32 multipliers of 16 by 8 bits take 21,000 to 47,000 cells before the quantizer and engines, against about 50,000 in all.", "serious", "Each column uses the partial butterfly (16 multipliers). The first synthesis counted 143,000 cells at four columns, 62,000 of them in the array, so no column count reaches 50,000. The lane is built at two, the count nearest, and the planned size follows its synthesis: 121,006 cells, 39,466 of them in the array.", "first synthesis run record and run 08 (cells by unit at both counts)"
   "R9", "A spine of three 42 um coefficient buffers with two 6 um gaps is 138 um, the whole core height, and walls off M1 to M4.", "serious", "The Cb and Cr pairs form a centred spine with at least 20 um clear at each end, and the joint pair stands as a shorter column further east.", "floorplan check, zero overflow in the placement runs"
   "R10", "With registered ports a response at the 8-cycle bound holds its entry for ten cycles, so an eight-entry prediction buffer is overwritten at one request a cycle.", "serious", "The lane requests only while the buffer has room for every response outstanding, and the buffer holds 16 beats.", "``+test=pred_bound``"
   "R11", "772 SRAM inputs with 50 ps of hold need about five buffers each, about 3,860 cells.", "minor", "The SRAM clock pins are taken about 50 ps ahead of the registers that drive them.", "FF hold in sign-off, hold-buffer count in the run records"
   "R12", "A column pass that follows its own row pass on one transpose buffer waits for the whole buffer. At 8 columns the joint passes still run at four values a cycle.", "minor", "Passes are interleaved. The 8-column limit is stated with the budget.", "``+test=workload``"
   "S1", "Compared sums include the next candidate cost, so they can differ by 3 x 16,383. From state 0 at cost 0, the path through states 2 and 1 reaches 16,483, and into state 0 it totals 32,866 against 0. In 16 bits 0 - 32,866 is +32,670, so the dearer path wins.", "blocker", "Candidate costs saturate at 10,922, so three stay below 2^15, and the unreachable starting states are masked by valid bits.", "tests/model (this case and both bounds), ``+test=lowqp``"
   "S2", "The joint residual's error lands in both components but was counted once. Joint distortion 100, dropped energy 20 and rate 50 gave 170 instead of 270 and beat separate coding at 200. Positions a trellis skips added no distortion, so an all-zero leaf cost 0 separately but its dropped energy jointly.", "serious", "The joint lane weights distortion by two, and every choice adds the zero distortion of the positions its trellis skips.", "tests/model, ``+test=sizes``, ``+test=workload`` (mode and cost against the model)"
   "S3", "A core reset after 20 of 64 prediction requests of one leaf, with a second leaf waiting. Both are lost, and the predictor answers the next leaf's first request with beat 21 of the abandoned leaf, misaligning every later leaf.", "serious", "Each leaf's first request carries ``pred_first`` and every request the leaf number. The predictor discards older leaves and starts the named leaf at its first beat.", "``+test=core_reset`` with a bench predictor that does not follow the lane's reset"
   "S4", "The traceback stored the level alone. Level 1 means two steps in states 0 and 1 but one step in states 2 and 3, and the inverse, reading by columns, cannot rebuild the state.", "blocker", "The traceback stores TransCoeffLevel (2k, or 2k - 1 in states 2 and 3, signed), with candidates capped to fit 16 bits. The levels port recovers k by halving away from zero.", "``+test=sizes``, ``+test=lowqp`` (reconstruction and levels), tests/model"
   "S5", "Latency counts from the first beat in a sustained stream. A 16x16 leaf taken behind a 32x32 leaf waited about 1,280 cycles for the array, and a stream of 16x16 leaves reached at least 970 cycles.", "serious", "A leaf is accepted only when the array has finished every pass of the previous leaf, so its Cb row pass runs on its arriving beats. With passes overlapped the workload measures 740 cycles.", "``+test=workload`` (``leaf16_cycles``)"
   "S6", "The reset term in the enable held the ``axi_clk`` gate open in reset, so ``axi_clk`` ran at 889 ps against a constraint of 1.778 ns, and its extra edge sampled ``s_axi_aresetn`` as the master released it, with the reset register also steering the gate.", "serious", "The ``axi_clk`` gate is enabled by ``axi_phase`` alone. Only gates below it include ``s_axi_aresetn``.", "tests/xcheck, ``+test=axi_reset``"
   "C1", "Two column units, each owning one 16-bit lane of the buffer word. An 8x8 forward column pass gives values 0 and 1 of a row eight cycles before values 2 and 3. With no write mask the first whole-word write carries stale lanes and the second overwrites it. Every column pass, the 4x4 inverse row pairing and the observers' significance per word are affected.", "serious", "Each unit holds the vectors of values j and j + 2 and serves them in turn. Values 0 and 1 are held at the array output and the word is written whole when 2 and 3 follow, in the same order and at the same addresses as at four columns.", "directed 4x4, 8x8 and 32x32 cases of every pass kind at two and four columns (``tests/columns/run.sh``), seen to fail on the fixed-lane mapping"
   "C2", "The two-column estimate halved the dequantizers, row-pass lanes, output slots, control and vector registers, which are sized by the four-value word and stay.", "serious", "The two-column array was synthesized and recorded by unit before the planned size or the outline changed: 39,466 cells against 61,468, and 121,006 for the lane.", "run 08 (synthesis by unit)"
   "C3", "Two columns double the ten passes. A workload 16x16 leaf was derived at 1,364 cycles against 724, and the leaf rate falls by about 47%, while the cells fall by a sixth to a fifth.", "noted", "None to the change, which follows the sizing rule. The specification gives the leaf rate and the latencies at both counts, and the goal is at most 1,470 cycles.", "``+test=workload`` (``leaf16_cycles`` 1,309), ``tests/columns/run.sh`` at four columns"
   "C4", "The frozen core of 261.198 x 185.490 um holds the two-column lane at about 45% utilization, against 54% in the floorplan and target checks.", "serious", "The freeze is declared again once the two-column synthesis is recorded, with the outline recomputed at 54% and 1.4:1. The die area of run 07 stays a ceiling.", "``make targets``, the floorplan check in CI"
   "L1", "Run 08 after global routing at the slow corner (889 ps, 27 ps setup uncertainty, 5% OCV). The array's buffer read data reaches the shadow registers through the forward column butterfly in one cycle, -149.5 ps at ``g_unit[1].u_column/g_slot[4].g_lane[1].shadow_high[16]`` and -139.8 ps at ``g_slot[11]`` of the same lane, and the decoded slot write enables miss at the ``ENA`` pins of ``g_slot[5].g_lane[0].u_gate_low`` by 148.8 ps in unit 1 and 144.0 ps in unit 0. With placement parasitics the same paths were at about -40 ps.", "serious", "One register stage more in the load path. Each unit registers the butterfly sums and differences, the row-pass lanes and the dequantized values in staging registers from which the shadow registers load, and every shadow gate is enabled by its own register, decoded a cycle ahead. A pass takes one cycle more, and the workload's 16x16 leaf rises from 1,309 to 1,312 cycles at two columns and from 742 to 745 at four.", "the nine bench runs at two and four columns, ``tests/columns/run.sh`` at both counts, the next layout run"
   "L2", "Run 08 at global route. Repair inside the incremental bracket reached -21.4 ps, then legalization shifted 5,910 cells, and the incremental route detoured their untouched nets up to seven times their half-perimeter in the transform array (net80: 34.9 um long by half-perimeter, routed 220.6 um), so the stage ended at -149.5 ps.", "serious", "Repair runs before the bracket, legalization moves only the cells that repair added or resized, and a second round repairs the paths through their new routes. Replayed on run 08's database the stage ends at -19.1 ps.", "run 09 (global-route view within 2% of the period)"
   "L3", "Run 08 repaired hold with both corners loaded, where ``axi_clk`` takes the slow latency at the fast corner, and inserted 14,195 hold buffers. 5,192 sat on SRAM inputs, whose clock pins were chosen 50 ps early at SS by their driver's arrival but came out 6 to 118 ps late at FF, behind the wire and the pin's load.", "serious", "Repair runs one corner and mode a session. Each SRAM clock pin has its own buffer, hung on the net whose measured pin arrival is nearest 50 ps ahead of the mean register at FF. Hold repair may use the kit's LVT delay cells.", "run 09 (hold cells by path kind), FF hold in sign-off"
   "L4", "Run 08's detailed route on 12 threads left 35,601 markers after its first iteration, 21,000 of them on M2, peaked at 45.7 GB of 47 GB, and was stopped after three iterations (2,947 markers, 97 minutes) with no marker report to read by place.", "serious", "Markers are written after every iteration and summed by type, layer and place (``scripts/route_markers.py``). The hold cells that crowded the rows fall from 14,195 to about 4,200 (L3).", "run 09: no marker after seven iterations, 1 h 42 min on 12 threads, 43.3 GB peak"
   "L5", "Run 09's routed layout, extracted, at SS. The shadow registers load straight from the staging registers (L1), and behind their slot clock gates their clock arrives about 100 ps after the staging registers' (302.2 against 200.3 ps), so hold missed by up to 41.8 ps (-7.1 ns in all). At FF the gap is smaller, and the ECO stage had no hold session at SS.", "serious", "The figures came from parasitics that OpenRCX loaded in the flow's own session (L7). Sign-off's slack check on the same routed database found the shadow registers met and hold missed by 10.4 ps at SS on one input path (``scan_in[0]`` to ``u_residual/input_data[17]``). The ECO stage keeps a hold session at SS.", "sign-off slack check on run 09's routed database, run 10 (ECO stage)"
   "L6", "Run 09's ECO route. Each ECO session extracts the routed layout with OpenRCX and then writes its database, and extraction changes the wires: routed again, the clean database gave 254 markers a third of the way through the first iteration as written and 1,488,052 after extraction, at 46.8 GB.", "serious", "Extraction goes to a session that writes only the SPEF, and each repair session reads it onto the unextracted database inside an incremental global route, which the resizer needs (a pin swap without one crashed in the router). Routed again after a setup repair of two pin swaps, a copy of run 09's database had 275 markers a third of the way through the first iteration, against 254 for the clean database.", "run 09 (one-iteration routes of the clean database and of the repaired copy), run 10 (ECO stage)"
   "L7", "Run 09's routed layout was timed by the flow on OpenRCX parasitics loaded in the same session: setup +31.5 ps and hold -41.8 ps at SS. Sign-off's slack check on the same database gave setup -6.3 ps at SS (11 endpoints on the staging registers, 29.1 ps in all) and hold -10.4 ps at SS, -8.4 ps at TT and -8.9 ps at FF. The same extraction written as SPEF and read back gave -6.3 ps of setup on the same endpoint.", "serious", "The ECO sessions and the final report time the SPEF read back, never the parasitics of the extracting session.", "sign-off slack check on run 09's routed database, ``flow/eco.tcl``"
   "L8", "Run 10's sign-off setup at SS: -26.4 ps on 34 endpoints from the input ``level_ready`` through two hold cells at the port and a fanout-55 buffer to ``u_sequencer/u_levels/level_data``, a path the ECO sessions saw met by over 10 ps. They read the constraints before the SPEF, so their port reference register arrived at 388.9 ps against sign-off's 400.3 ps, and ``read_spef`` dropped the placement estimate of the nets an earlier session had touched, so the fanout-55 net was timed at 31.4 fF against 57.0 fF routed.", "serious", "The ECO sessions read the SPEF before and after the constraints, give the nets without wires the placement estimate in a second SPEF, and keep the wires through a Vt swap. On run 10's detailed route the sessions then start from sign-off's figures exactly (-6.3 ps setup, -10.4 ps and -8.9 ps hold).", "run 10 (sessions on the ECO stage's databases), the next ECO route and sign-off run"
   "L9", "Run 10's rtl check: 224 registers of the RTL had no partner in the final netlist, 3,479 next states and 47 SRAM inputs differed, while equiv and gate simulation passed. The placed netlist before scan failed the same way. Synthesis had merged the ``write_low`` and ``write_high`` registers of the two column units, whose next states are equal, into one flop named after one unit and driving the other unit's net, so the check found no partner for that unit's gate enables and compared every register behind those gates against a free enable.", "serious", "Synthesis keeps each unit's own enable registers (64 flip-flops, 18,503 against 18,439). The rtl check then passes on the floorplan netlist of that synthesis, with 81 of 57,299 compare points resting on random cycles.", "sign-off rtl check on the floorplan netlist, run 12"
   "L10", "Run 12's ECO route, in its third iteration: the router ripped up ``u_transform/g_unit[1].u_column/g_slot[7].g_lane[1].shadow_low[6]``, which no repair session had touched and whose cells had no new neighbour, and stopped with DRT-1231 because the flop's D pin had no access point. The router takes the pins of routed nets as they stand.", "serious", "The ECO route lists the pins that DRT-1231 names and stops; the stage removes the wires of their nets and routes again, up to three attempts.", "the ECO route of run 12 and of every later run"
   "L11", "Run 12's final database in sign-off's slack check: setup -1.5 ps at SS from ``u_residual/queue_data[0][80]`` to ``u_residual/energy_magnitude[1][6]``, two endpoints and -2.2 ps in all. The last ECO session had left +10.7 ps before the ECO route, which took about 12 ps, since the sessions time the nets that they touched on the placement estimate.", "serious", "A last session at SS, on the extracted ECO route, swaps flavours only, with the hold delay cells held, and fails if any net's cells, pins or places change. The incremental global route that the resizer needs took the wires off the 23 nets of the 8 swapped cells, which sign-off's lvs and parasitics checks found open, so the session makes the swaps again on a copy of the routed database that no tool is attached to and writes that copy. On run 12's routed ECO database it swapped 8 cells and read +10.5 ps.", "run 13 (sign-off slack, lvs and parasitics checks)"
   "L12", "The rtl check passes on the floorplan netlist of run 12's synthesis and fails on its global-placement netlist and every later one, with 2,451 of 18,811 next states and 47 of 782 SRAM inputs that differ and 160 registers of the RTL without a partner, every differing next state in the joint choice's quantizer lane and trellis engine. Removing buffers from the floorplan database, group by group, finds the cause: the one buffer that joins net ``reconstruct_start`` to net ``engine_observe_clear[2]``. The RTL's registers of those names have the same reset and next state, synthesis keeps one flip-flop for both, and when global placement removes the buffer the netlist keeps no net named ``engine_observe_clear[2]``. Removing that buffer alone gives the failure exactly; removing any other group of buffers does not.", "serious", "The final stage gives back each net name of the synthesis netlist that buffer removal dropped, at the net now on its first load pin past buffers, where that net has only a generated name (``flow/net_names.py``, ``flow/final.tcl``). Only names change. The rtl check passes on the global-placement and timing-repair databases so renamed, and on the final database of run 15.", "run 15: sign-off's rtl check on the floorplan database with buffers removed, and in the whole run"
   "V1", "The reconstruction unit bench preloaded the parked Cb residuals through the kit's fakeram model, which ORs each write into the stored word, so later separate-choice leaves read corrupted residuals (2,197 mismatches, 29 printed). The response bound was never involved.", "minor", "The bench holds its own bank with the macro's one-cycle read, and runs in CI with the other unit benches that pass.", "``tests/unit/run.sh`` (three seeds), seen to fail on a planted fault"
   "V2", "Surviving mutants: a Cb cost read early in ``tq_trellis``, a refused rate write landing later in ``tq_registers``, the leaf number's top bit, ``leaf_active`` in the sequencer's decision, ``two_across`` in ``tq_trellis``, ``countdown`` counting outside FORWARD, and ``consume`` ignoring an empty prediction buffer in ``tq_reconstruct``.", "minor", "Reset-set leaves whose Cb trellis ends last, and a read-back of every refused rate write, kill the first three. Proofs under stated input rules show the next two equivalent. ``countdown`` changes the engine's feed outputs while their valid is low, which no lane output shows, and ``consume`` differs only once a response breaks the 8-cycle bound, where the RTL is wrong too. Both stay listed.", "``+test=core_reset``, ``make formal``"
   "G1", "Residual bank 0's gate enable at SS, timed on release 1.1's placed database with the bank's own clock buffer replaced by an ICGx1 on the same tap. The chip enable is the arrival pop, and the transform array's ready takes 15 cells from a configuration register to the gate, so the enable misses the gate's setup by 20.9 ps, and it would miss by more with the planned lead.", "blocker", "Each SRAM gate is enabled by a registered superset of its chip enable, which the arrival pop does not reach. The exact chip enable stays on the macro pin. Margins gains a row for the gate enables.", "RTL bench, ``+test=workload``; setup at SS in the release 1.2 sign-off"
   "G2", "An ICGx1 in place of the SRAM's clock buffer takes 71 to 73 ps at FF and 150 to 158 ps at SS, so on the same taps the macro clock arrives 35 ps late at FF and the bank address inputs miss hold by 59 ps at FF.", "serious", "The SRAM gates are ICGx5, whose delay at the macro's pin is close to the buffer's, and the taps are chosen through the gate, as before through the buffer.", "hold at FF in the release 1.2 sign-off, and the hold cells on SRAM inputs in its record"
   "G3", "The same ICGx1 drives the 25 fF macro clock pin with 151 to 156 ps of slew at TT, against sign-off's 60 ps limit on clock pins, and 234 to 239 ps at SS, beyond the macro view's tables. The flow cannot resize a clock gate.", "blocker", "As G2: ICGx5 on the SRAM clocks, about 46 ps of slew at TT.", "sign-off's clocks check in the release 1.2 run"
   "G4", "The arrival queue shifts on a pop, so entries 0 and 1 load on pops too. With a gate enabled by the push alone, a pop without a push would leave entry 0 holding beat A, and the bank and the array would take A twice and never B.", "serious", "The queue becomes a circular buffer with write and read pointers, and each entry loads only on a push into it.", "``+test=workload``, ``+test=backpressure``, the residual unit bench"
   "G5", "The plan put a group gate 30 to 60 ps ahead of its registers at SS (measured 66 to 79 ps on the column gates, whose setup at SS is 47 to 94 ps against 19 to 25 ps for a flip-flop), and took the decision buffers' chip enables from the sequencer (they come from the trellis engines).", "minor", "The specification gives the measured figures.", "the specification"
   "G6", "A gated macro keeps its read data until its next access, where the ungated model made them unknown at the next edge. A unit that took read data a cycle late would then still pass every simulation.", "minor", "The project's SRAM models make the read data unknown one clock period after each read.", "every RTL simulation with the project's SRAM models"
   "L13", "Scan links in release 1.1. The chains were stitched at placement, before the clock tree existed, so a link could join flip-flops on different branches of the tree, and such a link misses hold at FF by the derate on about 230 ps of insertion. Run 16 counted 3,794 hold cells on links across leaf clock nets, none on links within one, and 899 on functional paths.", "serious", "The ``scan_reorder`` stage orders each chain again on the built tree by clock branch, keeping the 16 balanced chains, their ``scan_out`` ends and the shift budget. The scan flush and the scan-order view take the order from ``scan_reorder.v``.", "run 18: hold cells by path (``make power-breakdown``), the scan flush"
   "L14", "Flavours in release 1.1. The libraries held LVT and SLVT only, so every cell off the critical paths was LVT or SLVT: 3.69 mW of leakage at SS in run 16, 2.40 mW of it in the standard cells.", "minor", "The libraries hold RVT in every session, and the ``power_recovery`` stage after the ECO route moves cells with setup slack to spare one flavour slower (specification, Cell flavours).", "run 18: the ``power_recovery`` reports and sign-off in both modes"
   "L15", "Route memory. Run 16's detailed route peaked at 42.5 GB and its ECO route at 45.0 GB on a machine of 47 GB without swap. The router frees each batch of route workers, but glibc's allocator kept the pages: on release 1.1's global route the first iteration held 29.8 GB at 30% of the workers, where under jemalloc the same route fell back to 8.0 GB.", "serious", "The route stages run under jemalloc, and the Makefile stops when the library is missing.", "run 18: peak memory of every stage"
   "L16", "The ECO route works over the whole die for a few hundred changed nets (76 minutes in run 16), and its first attempt stops on DRT-1231 at the D pin of ``g_slot[7].g_lane[1].vector_low_value[6]``, a net that no repair session touched.", "serious", "The cause is a wire that the detailed route leaves cut into two collinear flush-ended pieces over a pin of its own net (run 17). The ECO route joins such pieces before it routes, and routes in one attempt. Routes of the changed nets alone, with the wiring around them held (run 17), with their neighbourhood routed again (run 19) or with the held line ends drawn longer (run 21), do not pass their check, so the whole-die ECO route stays and the target is listed as open.", "runs 17, 19 and 21; the ECO route of runs 18 and 20"
   "L17", "The layout picture drew most of the die as other cells, because flat synthesis gave the cells generated names, so the data flow could not be read from it.", "minor", "Synthesis keeps each cell's instance path in its name (``flow/netlist_names.py``), and the picture gives every cell its unit by name, else by its connections.", "the layout picture of run 18"
   "V3", "``tests/unit/tq_registers_tb.sv`` compared outputs before the first reset edge, so it failed on a correct design and was left out of CI.", "minor", "The bench checks outputs only after reset, and it runs in ``tests/unit/run.sh``.", "the unit benches in CI"

The floorplan check runs in CI on the placed design. The model tests are in
tests/model and the four-state simulation in tests/xcheck.

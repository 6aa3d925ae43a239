========================
Bromyard-TQ integration
========================

The lane is a hard block, ``bromyard_tq``, of 252.342 x 180.360 um with its
origin at the lower left corner. The encoder core carries two lanes, eight in
the chip. Signals enter and leave on M5 and M6 at the die edge, the supply
pins are on M9 over an M8 mesh, and every layer from M1 to M7 is obstructed
over the whole die. The lane has one clock input, ``clk``, from which it gates
its own AXI4-Lite clock, and two synchronous resets.

Release 1.2 is signed off (run 20, SIGNOFF PASS). The views are those of
release 1.2, built by ``make handoff`` from a clean checkout of commit 77ee739
(run 18) and again, byte for byte the same, from one of commit 44d885d (run
20), and the figures below are theirs. Release 1.2 has the pins, the outline, the supply pins
and the port budgets of release 1.1. It gates the clock of every SRAM and of
five register groups, orders the scan chains on the built clock tree and uses
RVT cells, so its timing models, clock arrivals and power differ. The limits
of the views are listed under Known limits.

Views
=====

``make handoff`` builds the views from the database of ``make final`` into
``build/handoff/``. The text views are also kept in ``views/``, where sign-off
compares them with the ones just built. ``MANIFEST`` lists the size in bytes
and the SHA-256 of every file handed off.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - file
     - contents
     - written by
   * - ``bromyard_tq.lef``
     - abstract: size, signal pins with their layers, supply pins on M8 and
       M9, obstructions on M1 to M7
     - ``flow/abstract.tcl``
   * - ``bromyard_tq_func_ss.lib``, ``bromyard_tq_func_ff.lib``,
       ``bromyard_tq_shift_ss.lib``, ``bromyard_tq_shift_ff.lib``
     - timing models by mode and corner (SS at 0.63 V and 100 C, FF at
       0.77 V and 0 C)
     - ``flow/timing_model.tcl``
   * - ``bromyard_tq_func.sdc``, ``bromyard_tq_shift.sdc``
     - the lane's constraints by mode, for integration
     - ``flow/integration_sdc.tcl``
   * - ``bromyard_tq.scan``
     - the order of the 16 scan chains
     - ``flow/scan_order.py``
   * - ``bromyard_tq.v``, ``bromyard_tq.spef``, ``bromyard_tq.gds``
     - final netlist, extracted parasitics, layout
     - ``make final``

The SPEF holds one corner. The kit's extraction rules for OpenRCX describe a
single process corner, so both timing corners are read with the same
parasitics. The GDS holds the SRAMs as empty cells, because the kit ships no
layout for its fake SRAMs, and the parent's stream must merge whatever layout
stands for them.

Pins
====

Pins are 0.024 x 0.192 um on M5 at the north and south edges and
0.256 x 0.032 um on M6 at the west and east edges. Positions are those of the
abstract, and the spans below give the first and last pin centre along the
edge.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - ``res_*``
     - 163
     - M6
     - y 2.70 to 177.68
   * - north
     - ``pred_*``
     - 172
     - M5
     - x 47.77 to 111.76
   * - east
     - ``level_*``
     - 100
     - M6
     - y 46.61 to 133.78
   * - south
     - ``clk``, ``rst_n``, ``axi_phase``, ``scan_enable``, ``scan_in``,
       ``scan_out``
     - 36
     - M5
     - x 117.42 to 134.94
   * - south
     - ``s_axi_*``
     - 107
     - M5
     - x 171.71 to 249.80

The ports, their directions, widths and meaning are given in the interface
specification, section Ports.

Clocks
======

``clk`` is the core clock of 889 ps (1.125 GHz). Inside the lane a clock gate
enabled by ``axi_phase`` gives ``axi_clk``, which rises with every other
rising edge of ``clk`` and is high for one ``clk`` phase. The AXI4-Lite slave,
the configuration registers and the rate table run on ``axi_clk``. Both clocks
hang on one tree, so there is no crossing inside the lane.

The clock controller of the core must drive ``axi_phase`` from a register on
``clk``, high in every other ``clk`` cycle, in the cycle before each rising
edge of the master's AXI4-Lite clock. It must alternate from power-up on, also
while either reset is asserted, because the gate has no reset term and the
synchronous AXI4-Lite reset needs ``axi_clk`` edges to take effect. The
master's AXI4-Lite clock is ``clk`` divided by two and rises with the lane's
``axi_clk``. A phase that is equal in two consecutive cycles sets
``phase_error`` in the STATUS register, after which software resets the
AXI4-Lite domain and writes the configuration again.

The timing models relate every arc to ``clk``, the only clock port, the
AXI4-Lite ports included. Those ports are sampled and driven only at
``axi_clk`` edges, so the parent gives the paths between the master's AXI4-Lite
clock and the lane's ``s_axi_*`` pins the 1,778 ps period of the master's
clock, with setup and hold on the same edge. In the parent these paths run
between two clocks. A setup multiplier counts capture-clock periods and a hold
multiplier counts launch-clock periods unless ``-start`` or ``-end`` is given,
so the commands name the end that moves (``master_clk`` stands for the
parent's name of the master's clock)::

  set_multicycle_path 2 -setup -end -from [get_clocks master_clk] -to [get_clocks clk]
  set_multicycle_path 1 -hold -end -from [get_clocks master_clk] -to [get_clocks clk]
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks master_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks master_clk]

Every other port is single-cycle on ``clk``.

Resets
======

Both resets are synchronous and active low. ``rst_n`` resets the ``clk``
domain and comes from a register on ``clk``. ``s_axi_aresetn`` resets the
AXI4-Lite domain and comes from a register on the master's AXI4-Lite clock.

At power-up, the sequence is as follows:

1. ``clk`` runs and ``axi_phase`` alternates, with both resets low.
2. ``rst_n`` stays low for at least two ``clk`` edges and ``s_axi_aresetn``
   for at least one ``axi_clk`` edge. The core registers ``rst_n`` once at its
   pin, so it enters and leaves reset one ``clk`` edge after the pin.
3. The resets are released in either order. The core leaves reset at the
   second ``clk`` edge at which ``rst_n`` is 1, and the AXI4-Lite domain at the
   first ``axi_clk`` edge at which ``s_axi_aresetn`` is 1. The AXI4-Lite
   readies are 1 in the first ``axi_clk`` cycle after its reset, and
   ``res_ready`` is 1 in the first ``clk`` cycle after the core reset when the
   lane is enabled, so the first transfer can complete at the end of that
   cycle.
4. The lane makes no prediction request for eight cycles after the core reset.
5. Software writes every entry of the rate table, which has no reset, while
   ``table_writable`` is 1, then the configuration, and sets ``enable`` last.

A reset of one domain alone, in mid-traffic, follows the interface
specification, section Resets. After a core reset the predictor must drop any
older leaf when it sees ``pred_first``, the level sink must drop a leaf that
ended without ``level_last`` once it sees ``level_first``, and the residual
source should restart at a leaf boundary.

Port timing
===========

The budgets are the part of the 889 ps period used outside the lane,
counted from the mean clock arrival at the lane's registers, with 27 ps of
setup and 8 ps of hold uncertainty counted on the lane's side. The parent
balances its own clock against that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - interface
     - input delay (ps)
     - output delay (ps)
     - lane's side (ps)
   * - residuals
     - 400
     - 400
     - 489
   * - predictor port
     - 578
     - 578
     - 311
   * - levels
     - 356
     - 356
     - 533
   * - AXI4-Lite
     - 889
     - 889
     - 889 of 1,778
   * - ``rst_n``, ``axi_phase``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 400
     - 400
     - 489

In the ``shift`` mode the clock is 5 ns and every port has 2.0 ns.

In run 18 the mean clock arrival on ``clk`` was 505.0 ps at SS and 297.0 ps
at FF, with register arrivals from 473.8 to 553.7 ps at SS and 276.4 to
322.5 ps at FF. The ``axi_clk`` registers arrived at 439.5 to 450.6 ps at SS
and 258.7 to 265.2 ps at FF. Each timing model carries the earliest and latest
arrival of its own database as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``. The port registers of each interface
arrive within a narrower spread (``make targets``, run 18):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - registers
     - spread at SS (ps)
     - spread at FF (ps)
   * - ``res_*``
     - 143
     - 17.4
     - 11.0
   * - ``pred_*``
     - 172
     - 15.4
     - 16.5
   * - ``level_*``
     - 106
     - 16.7
     - 10.5
   * - ``s_axi_*``
     - 136
     - 7.7
     - 6.5

The integration constraints are generated from ``constraints/func.sdc`` and
``constraints/shift.sdc``, because the committed constraints find the mean
arrival with a procedure of the sign-off installation. The generated ones name
instead the register whose arrival is nearest the mean of each clock at both
corners, set the clocks propagated, and leave out the driving cell, since the
parent's own cells drive the inputs. They name pins inside the lane (that
register and the ``axi_clk`` gate), so they serve with the lane's netlist and
SPEF, for example in a flat timing run of the core. With the timing models,
the budgets above apply from the mean arrival as numbers.

Predictor port
--------------

The intra predictor folds the reconstructed samples into its reference line in
the same cycle, so the lane keeps 311 ps (35% of the period) in each direction
and the predictor has the other 578 ps. On the lane's side the input and
output registers of the port stand within about 20 um of their pins on the
north edge, and the 311 ps cover the uncertainty, clock to output or setup,
and the wire to the pin. The predictor may use its 578 ps from the mean
arrival for its own clock to output and wire to ``pred_valid`` and
``pred_samples``, and for the wire from ``pred_recon_valid`` and
``pred_recon`` through its reference-line logic to the setup of its own
registers. The port carries no timing exception on either side, and the
predictor must answer each request in order within eight cycles and take every
reconstructed beat, because the port has no backpressure. The port's worst
slack, timed by ``make trellis-loop`` on run 18's final database and SPEF with
one corner a session, is +10.5 ps of setup at SS and +10.7 ps of hold at FF
on the inputs (``u_reconstruct/response_samples``), and +10.1 ps of setup at
SS (``pred_req``) and +41.5 ps of hold at FF (``pred_recon``) on the outputs.
The power recovery swaps a cell to a slower flavour only while the setup
slack through it stays above the flow's margin of 10 ps, and these paths now
lie just above it.

Trellis loop
------------

The add-compare-select loop of each trellis engine holds one state cost of
16 bits per state and carries no timing exception. ``make trellis-loop`` on
run 18's final database gives its worst setup slack as +10.2 ps at SS (the
joint engine) and +403.8 ps at FF, and its worst hold slack as +43.3 ps at
FF. The loop kept +96.6 ps at SS in release 1.1. The power recovery swaps a
cell to a slower flavour while the setup slack through it stays above the
flow's margin of 10 ps, and the loop now lies just above that margin.

Power
=====

The supply pins are VDD and VSS. Each rail has 12 vertical straps on M9,
1.6 um wide at a 21.6 um pitch, from y = 2.151 to 178.209 um, and the M8 mesh
below them (horizontal, 1.6 um wide at the same pitch) is part of the same
pins, so that a parent grid on M8 joins it. No signal of the parent may cross
the lane on M8 or M9.

Static IR drop is held within 3% per rail, 18.9 mV at the slow corner's
0.63 V, measured from the lane's M9 pins. Run 18 measured 0.87% (5.5 mV) on
VDD and 0.86% (5.4 mV) on VSS, both worst at a leaf clock buffer at
(109.2, 88.3) um, at 53.9 mW (SS, with the workload's activity), fed at the
12 M9 straps of each rail. These are estimates, because the SRAMs are counted at the
specification's figures below instead of a power view. In the chip the drop
of the parent's grid to the lane's pins adds to the lane's own, so the chip's
budget is shared out between the levels, and the parent must hold its drop at
the lane's pins within what is left.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - count
     - power (mW)
     - total (mW)
   * - ``fakeram_256x128``
     - 2
     - 1.6
     - 3.2
   * - ``fakeram_256x64``
     - 5
     - 1.0
     - 5.0
   * - ``fakeram7_256x32``
     - 3
     - 0.6
     - 1.8
   * - all macros
     - 10
     -
     - 10.0

Keep-outs
=========

The abstract obstructs M1 to M7 over the whole die and leaves M8 and M9 to the
supply pins, so the parent places no cell over the lane and routes no signal
across it. The pins reach the die edge, and the parent reaches them from
outside the die. Inside, the core stands 2.16 um from the die edge on every
side and every macro has a 2 um halo, which concern the lane alone. The room
that the parent must leave beside each edge for its routing to the pins has
not been derived yet.

Timing models
=============

Each model is written by OpenROAD's ``write_timing_model`` in a session with
one corner loaded, from the integration constraints of its mode and the
extracted parasitics. It holds setup and hold for every input that reaches a
register, clock to output for every output as a table over the load outside
the lane, and the capacitance of every input pin with its wire inside the
lane. The lane's own wire to an output pin is part of the delays. Inputs
that the lane ignores (the reserved ``res_desc`` bits, ``s_axi_wstrb`` and the
two low address bits), constant outputs and ``scan_enable``, which is constant
in both modes, have no arc.

The models carry no clock uncertainty and no OCV derate, because the writer
sets the derates aside. The parent applies its own uncertainty and derates the
lane's arcs as its own cells. Each arc is the worst path of its corner, so the
clock to output of an FF model is the latest arrival at that corner. The
models do not describe ``axi_clk`` itself, whose AXI4-Lite arcs follow ``clk``
through the gate as described under Clocks.

``scripts/check_liberty.py`` compares each model, port by port, with the
timing of the same database at the model's corner read with the integration
constraints (``make check-liberty``). Input setup and hold, clock to output at
a load of 5 fF and every pin's capacitance must agree within 2 ps or 1%. A
missing model, port or arc, a line that it cannot parse and a timing session
that fails are all failures.

Known limits
============

- The SRAMs have only a typical view. Their timing carries a 10% derate
  instead of corner views, and their power is the specification's figure, so
  SRAM paths, the total power and the IR drop are estimates. The clock tree
  path of the models may include the SRAM clock pins, which are hung about
  50 ps ahead of the registers that drive them.
- The lane has 115,458 cells after synthesis at two transform columns and
  125,047 placed cells with the taps and macros (run 18), which the specification now
  plans.
- One SPEF serves both corners, as described under Views.
- The models relate the AXI4-Lite ports to ``clk``, and the parent's
  multicycle setting for those ports is needed to match the lane's budget.
- The writer builds each clock-to-output table from the output driver's own
  table counted from no load, not from the lane's wire to the pin. An output
  with a long wire inside the lane (``res_ready``, about 3.7 fF) therefore
  reads a few picoseconds late at small loads, which is optimistic for hold
  in the parent. The check of the models gives the size on the final
  database.

Runs
====

Each run took the full-size lane from RTL through the stage named, with the
flow's settings in ``flow/config.mk``. Slack is at the slow corner and hold at
the fast corner, with 5% OCV and the clock uncertainty. Runs 01 to 05 give
``estimate_parasitics -placement`` with ideal clocks. Run 07 gives the flow's
own timing of the layout extracted by OpenRCX, with both corners in one
session, and its hold is that of the ``clk`` group. Overflow is that of global
routing, and DRC counts the detailed router's markers. Area is standard-cell
area after the stage, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 01
     - 026fe6e
     - synthesis
     -
     -
     -
     -
     -
     - 143,059
     - 18,927
   * - 02
     - 026fe6e
     - detailed placement
     - -586.1
     - -2,530.0
     -
     -
     -
     - 154,632
     -
   * - 03
     - 31200da
     - detailed placement
     - -243.8
     - -170.0
     -
     -
     -
     - 141,339
     -
   * - 04
     - 89881e7
     - detailed placement
     - -36.6
     - -3.4
     -
     -
     -
     - 139,097
     - 18,868
   * - 05
     - 0060f30
     - detailed placement
     - -18.2
     - -0.4
     -
     -
     -
     - 138,736
     -
   * - 07
     - 0060f30
     - GDS
     - -13.3
     - -0.06
     - -5.3
     - 0
     - 2
     - 155,202
     - 21,783
   * - 08
     - c9de017
     - global route
     - -149.5
     - -13.34
     - 9.8
     - 0
     -
     - 137,287
     - 19,337
   * - 09
     - 8140173
     - detailed route
     - -11.7
     - -0.04
     - 0.2
     - 0
     - 0
     - 127,652
     - 18,822
   * - 10
     - 8140173
     - whole sign-off
     - -26.4
     - -0.38
     - 3.3
     - 0
     - 0
     - 127,901
     - 18,849
   * - 11
     - 8140173
     - ECO, GDS, slack
     - +1.9
     - 0.00
     - 3.3
     - 0
     - 0
     -
     -
   * - 12
     - 8140173
     - GDS
     - +10.3
     - 0.00
     -
     - 0
     - 0
     -
     -
   * - 13
     - 8140173
     - whole sign-off
     - +10.5
     - 0.00
     - 6.1
     - 0
     - 0
     - 128,182
     - 18,905
   * - 14
     - 8140173
     - whole sign-off, release 1.0
     - +10.5
     - 0.00
     - 6.1
     - 0
     - 0
     - 128,182
     - 18,905
   * - 15
     - 8140173
     - whole sign-off, release 1.1
     - +10.5
     - 0.00
     - 6.1
     - 0
     - 0
     - 128,182
     - 18,905
   * - 16
     - 8140173
     - final, sign-off power
     - +10.5
     - 0.00
     - 6.1
     - 0
     - 0
     - 128,182
     - 18,905
   * - 17
     - 8140173
     - ECO route by passes, on run 16's repaired database
     -
     -
     -
     -
     - 90
     -
     -
   * - 18
     - b41cb8f
     - whole sign-off, release 1.2 (faults failed)
     - +6.6
     - 0.00
     - 5.6
     - 0
     - 0
     - 125,047
     - 18,109
   * - 19
     - b41cb8f
     - ECO route by passes with the neighbours routed, three passes, on release 1.2's repaired database
     -
     -
     -
     -
     - 0
     -
     -
   * - 20
     - b41cb8f
     - whole sign-off, release 1.2 (SIGNOFF PASS)
     - +6.6
     - 0.00
     - 5.6
     - 0
     - 0
     - 125,047
     - 18,109
   * - 21
     - b41cb8f
     - ECO route by passes with held line ends drawn longer, 24 passes, on a new build's repaired database
     -
     -
     -
     -
     - 65
     -
     -

Run 08 is the lane at two transform columns. Its figures are the flow's view
after global routing, with global-route parasitics and both corners in one
session; its placement gave -40.7 ps and -11.0 ns. Run 09 gives the same view with one
corner a session, SS for setup and FF for hold, and counts cells and area as
run 08 did, without the 5,663 tap cells. Its detailed route ended with no
marker, and its routed layout has not yet been extracted and timed.
Run 10 is run 09 built again from the clock tree and taken through the ECO
stage to GDS. Its figures are sign-off's, one mode and corner a session: the
worst setup (SS) and hold (FF, shift mode) over both modes, and sign-off's
count of placed cells and their area.
Run 11 is run 10's detailed route taken through the changed ECO stage to GDS
and timed by sign-off's slack check alone, which counts no cells.
Run 12 is the lane built again from the corrected synthesis. Its slack is
the flow's view at SS after global routing, and its hold and cells are not
given. Run 13 is run 12's ECO route taken through the new last session of the
ECO stage to GDS, with sign-off's figures counted as for run 10.
Run 14 is the release run of release 1.0: ``make signoff`` from a clean
checkout of commit d83446c, whose databases equal run 13's byte for byte.
Run 15 is the release run of release 1.1: ``make signoff`` from a clean
checkout of commit 5ccbc79, whose layout is run 13's and whose final stage
gives back the net names that sign-off's rtl check needs. It ended in
SIGNOFF PASS.
Run 16 is release 1.1 built again to its final database, whose netlist equals
run 15's, to measure its power by kind, unit, clock gate and hold cell; its
figures are run 15's.
Run 17 takes run 16's repaired database through the ECO route by passes,
which routes only the nets without wires, and its check. Its DRC count is the
check's markers on the new wires; the router itself ended every pass with none.
Run 18 is the release run of release 1.2: ``make handoff`` from a clean
checkout of commit 77ee739 and the whole sign-off on its build, which failed
only its faults check, on the project's own fault builds. Its figures are
sign-off's, counted as for run 10.
Run 19 takes release 1.2's repaired database through the ECO route by passes
with each group's neighbours routed as ordinary nets. It was stopped after
three passes, which routed 23 of the 384 nets without wires, and its DRC count
is the check's markers on the 25 nets with new wires.
Run 20 is release 1.2 built again by ``make handoff`` from a clean checkout
of commit 44d885d, whose stages' inputs are run 18's and whose layout and
views equal run 18's, and the whole sign-off on its build, which ended in
SIGNOFF PASS. Its figures are sign-off's, counted as for run 10.
Run 21 takes the repaired database of a new build of commit 44d885d through
the ECO route by passes with the held wiring's line ends on M2 and M3 drawn
longer in the scratch copies. It stopped at the limit of 24 passes with every
net without wires routed and 20 freed untouched nets left without wires, and
its DRC count is the check's markers on the 494 nets with new wires.

Records:

* ``01-first-synthesis.rst``
* ``02-first-placement.rst``
* ``03-second-placement.rst``
* ``04-registered-reset.rst``
* ``05-final-placement.rst``
* ``06-checks-on-bad-inputs.rst``
* ``07-first-signoff.rst``
* ``08-two-columns.rst``
* ``09-closure-flow.rst``
* ``10-first-signoff-two-columns.rst``
* ``11-eco-timing-and-rtl-check.rst``
* ``12-corrected-synthesis.rst``
* ``13-flavour-swap-and-rtl-tool-fault.rst``
* ``14-release-1.0.rst``
* ``15-rtl-net-names-release-1.1.rst``
* ``16-release-1.1-power-breakdown.rst``
* ``17-local-eco-route.rst``
* ``18-release-1.2.rst``
* ``19-eco-route-window.rst``
* ``20-release-1.2-signoff.rst``
* ``21-eco-route-line-ends.rst``

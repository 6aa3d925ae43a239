Run 19: the ECO route by passes with its neighbourhood routed
=============================================================

Run 19 takes release 1.2's repaired database (``eco_repair.odb`` of the
release build at commit 77ee739, 384 nets without wires) through the ECO
route by passes of commit f468f53 and its check, in a build folder that held
only a copy of that database. The passes ran as ``make eco-route-local`` with
``ROUTE_THREADS=3`` and ``ECO_ROUTE_AREA=2500``, pinned to three cores, under
jemalloc, in a memory group held at 8 GB, while the release build ran its own
whole-die ECO route of the same database on 12 threads. The check ran after
them as ``make eco-route-local-check`` with the same settings. No other stage
was run.

Cause and fix
-------------

Run 17 routed each group of nets without wires in a scratch copy that held
every other wire of its window as special wiring. The router does not check
corner spacing or end of line against special wiring, so the new wires came
out clean in every pass and the check found 90 markers on them, against held
wires of untouched nets.

A pass now keeps the neighbourhood of its group as ordinary routed nets. Each
net of the group has a core, its pins and guides with 2 um and the reach of a
repair around them, and its window is the core and 1 um more. Every net with
wiring in a core stays an ordinary net with all of its wiring and the cells of
all of its pins, because the router stops on a routed net that it finds open
(DRT-0206). So do the nets whose wiring lies wholly inside the window. Only
the wiring of the other nets in the window is held as special wiring, and the
cells away from the window and from the neighbours' pins are left out.

The router repairs a marker in workers of 7 gcells (3.99 um), so a neighbour
may change up to that far from a new wire. A net starts with a reach of 1 um,
and each pass that leaves it over doubles that, up to a worker's width. After
the route, every neighbour is compared with its old wiring layer by layer, so
a wire that the router only wrote again in other words counts as unchanged. A
changed wire must keep 1 um inside the window and 1 um from held wiring, and
carry no marker. Otherwise a new net waits for the next pass, a neighbour
keeps its old wires, and every change within 1 um of that neighbour's old or
new wiring is set back with it. The accepted wires are copied into a clean
copy of the pass's input, and every neighbour with new wires is listed.

The check allows the listed neighbours. It holds every net with new wires,
new nets and neighbours alike, to join all of its pins, by the boxes that its
wires, vias and pins draw on each layer, and counts the markers of the
router's checker on all of them.

Two trials on the release build's detailed route, with 502 nets taken off,
set the window. Taking the whole wiring of every neighbour into the window,
with 1 um around it, left one net a pass (a core of 128 um2 in a window of
2,790 um2). Keeping the neighbours whole but the window at the cores put 72
nets in a window of 5,770 um2, and its 17,435 neighbours took that pass past
8 GB. The run used a window of 2,500 um2.

The route
---------

====  ======  =======  ======  ======  ==========  ==========  =======  ======
pass  group   waiting  core    window  neighbours  markers     time     peak
                       (um2)   (um2)               at the end  (s)      (MB)
====  ======  =======  ======  ======  ==========  ==========  =======  ======
1     26      384      2,072   2,426   3,860       3           1,016    7,930
2     36      365      2,068   2,468   5,210       killed      173      8,222
====  ======  =======  ======  ======  ==========  ==========  =======  ======

Pass 1 spliced 19 of its 26 nets, with 2 neighbours routed again::

  eco: pass 1 on eco_repair.odb, 26 of 384 nets without wires, core 2072 um2, window 2426 um2, 3860 neighbours routed with them
  eco: 188 more nets inside the window routed as ordinary nets, 360 nets held, 117603 cells left out, 37 s
  eco: 26 nets routed, 3 markers, 0 of them on untouched nets only, 7 nets left for the next pass, 2 neighbours with new wires, 1003 s
  eco: 19 nets spliced into eco_routed.odb with 2 neighbours, 365 nets left, 1006 s

Its route took 943 s. The first two iterations, in which the router routes
only the nets without wires and the nets of its markers, took 7 minutes each
and ended with 83 and 52 markers, mostly M2 spacing and end-of-line keep-out.
The router's own peak was 7,930 MB, in the first iteration, whose workers
cover the whole die and so meet the whole wiring of the 3,860 neighbours and
the cells of their pins. The third iteration, on the guides of the nets with
markers, took the count to 3. In all the router changed the wires of 26
neighbours, and 23 of them changed beyond the core's reach, within 1 um of
held wiring, so they kept their old wires. Ten of these are clock nets of the
residual and transform units, such as::

  eco: clknet_0_u_transform\/g_first_half\[1\].half_clock keeps its old wires: changed on M3 at (25.092 73.347) near held wiring

The 3 markers left were end-of-line keep-out on M2 between ``net5584``, a
neighbour that the router had changed, and ``u_sequencer\/_41886_``, so
``net5584`` kept its old wires too. The 7 new nets that were routed next to
these neighbours waited for the next pass::

  eco: net9370 left for the next pass: next to clknet_0_u_transform\/g_first_half\[1\].half_clock, set back

Pass 2 took 36 nets and 5,210 neighbours, and the memory group stopped it in
its first iteration (signal 9, 8,222 MB). The run was stopped there: at 17
minutes and 19 nets a pass, the 365 nets left would have taken over five
hours, beyond the time that the whole-die route takes.

The check
---------

``make eco-route-local-check`` compared every net of pass 1's
``eco_routed.odb`` with ``eco_repair.odb`` and ran the router's checker over
the 20 um tiles within 1 um of a new wire, in 179 s at a peak of 4,637 MB::

  eco check: 118167 nets keep their wires, 0 changed unlisted, 19 routed, 2 untouched nets routed again, 365 without wires
  eco check: 21 nets with new wires join all their pins, 0 do not, 47 s
  eco check: 11 tiles of 20 um, 115 markers, 0 on nets with new wires (0 on untouched nets routed again), 163 s
  [ERROR FLW-0048] 0 nets with unlisted changes, 365 without wires, 0 in pieces, 0 markers on nets with new wires (listed in build/reports/eco_route_check.rpt)

Every untouched net keeps its wires word for word except the 2 listed
neighbours, ``net4620`` and ``u_transform\/_52696_``. The 19 new nets and
both neighbours join all of their pins, and none of the 21 carries a marker.
The 115 markers in those tiles all lie between untouched nets: 77 end-of-line
keep-out, 19 metal spacing, 9 corner spacing, 9 end of line and 1 minimum
width. The check fails on the 365 nets without wires. At run 17's rate of 90
markers on 543 nets, 21 nets would carry about 3, so a clean first pass says
little yet about a whole route.

Before and after
----------------

Run 17's figures are release 1.1's, with 537 nets without wires. The whole-die
route is the release build's own ``eco_route`` step on the same database as
run 19, on 12 threads.

==================================  =================  =================  =================
                                    run 17, passes     run 19, passes     whole-die route,
                                                                          same database
==================================  =================  =================  =================
nets without wires                  537                384                384
nets routed                         543                19, then stopped   running
ECO route time                      1,804 s            1,188 s            running
threads                             4                  3                  12
peak memory                         6.2 GB             8.2 GB (limit)     running
new nets a pass                     54                 19                 none
untouched nets with new wires       6, freed           2, listed          every net that a
                                                                          worker took up
router markers at the end           0                  3, set back        running
markers of the check on new wires   90                 0 (21 nets)        not run
==================================  =================  =================  =================

Routing the neighbours as ordinary nets put no marker on the 21 nets with new
wires, where run 17's special wiring let 90 through. It costs the route its
point, though. A pass keeps thousands of whole nets and the cells of their
pins, so it fills the memory group with 26 nets, and each of its first two
iterations runs over every worker of the die. The router's repairs of those
neighbours also reach along their guides far beyond any core, mostly on
clock nets, which sets back new nets next to them.


Not run
-------

The route was not completed: 365 of the 384 nets have no wires in the result,
and the check fails on them. The later passes, the nets' wider reaches and
the rule that holds a net after DRT-1231 were not reached, and the make
target's retry after DRT-1231 has not run. The extraction, the flavour swap,
timing and sign-off were not run on the result. The route ran on 3 threads,
not on ``ROUTE_THREADS`` (12).

Run 19: the ECO route by passes with its neighbourhood routed
=============================================================

Run 19 takes release 1.2's repaired database (``eco_repair.odb`` of the
release build at commit 77ee739, 384 nets without wires) through the ECO
route by passes of commit f468f53 and its check, in a build folder that held
only a copy of that database. The first passes ran as ``make
eco-route-local`` with ``ROUTE_THREADS=3`` and ``ECO_ROUTE_AREA=2500``, pinned
to three cores, under jemalloc, in a memory group held at 8 GB, while the
release build ran its own whole-die ECO route of the same database on 12
threads. After the memory group stopped pass 2, the passes went on by hand
from pass 1's database with the Makefile's settings and
``ECO_ROUTE_AREA=1200``. The check ran as ``make eco-route-local-check`` with
the same settings. No other stage was run.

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
8 GB. The run started with a window of 2,500 um2.

The route
---------

====  ======  ======  =======  ======  ==========  ==========  ========  =====  ======
pass  window  group   spliced  window  neighbours  neighbours  markers   time   peak
      limit                    (um2)               with new    at the    (s)    (MB)
                                                   wires       end
====  ======  ======  =======  ======  ==========  ==========  ========  =====  ======
1     2,500   26      19       2,426   3,860       2           3         1,016  7,930
2     2,500   36      stopped  2,468   5,210                             173    8,222
2     1,200   11      4        1,151   2,449       0           1         819    6,002
3     1,200   4       0        352     1,216       0           2         683    4,618
====  ======  ======  =======  ======  ==========  ==========  ========  =====  ======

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

Pass 2 took 36 nets and 5,210 neighbours at the same window, and the memory
group stopped it in its first iteration (signal 9, 8,222 MB). At 1,200 um2 it
took 11 nets, among them the 7 left over by pass 1, and spliced 4, two of
those 7 among them. The other 5 of pass 1's nets and 2 more were set back
again, all but one next to the same clock nets, which the router had changed
beyond their cores once more. One of these clock nets,
``clknet_0_u_residual\/g_entry\[2\].entry_clock``, kept the pass's one
marker, metal spacing on M2 against ``VDD``::

  violation type: Metal Spacing
        srcs: net:clknet_0_u_residual\/g_entry\[2\].entry_clock net:VDD
        bbox = (21.9100, 108.2340) - (21.9470, 108.2610) on Layer M2

Pass 3 took the 4 nets set back twice, now with a reach of a worker's width.
It set all 4 back, next to the same clock nets, with the same marker against
``VDD``, and stopped with FLW-0036. The router's checker finds no marker at
that place on the input (the 20 um tile at (20, 100) um holds 5, all on
``net1711``), so the marker comes from the router's own changes to the clock
net, and the same nets were set back in each pass. The run was stopped there,
as it did not converge. Its passes took 17, 14 and 11 minutes and spliced 23
nets in all, so the 361 nets left would have taken hours even without that
loop.

The check
---------

``make eco-route-local-check`` compared every net of pass 2's
``eco_routed.odb`` with ``eco_repair.odb`` and ran the router's checker over
the 20 um tiles within 1 um of a new wire, in 236 s at a peak of 4,637 MB::

  eco check: 118167 nets keep their wires, 0 changed unlisted, 23 routed, 2 untouched nets routed again, 361 without wires
  eco check: 25 nets with new wires join all their pins, 0 do not, 64 s
  eco check: 12 tiles of 20 um, 120 markers, 0 on nets with new wires (0 on untouched nets routed again), 216 s
  [ERROR FLW-0048] 0 nets with unlisted changes, 361 without wires, 0 in pieces, 0 markers on nets with new wires (listed in build/reports/eco_route_check.rpt)

Every untouched net keeps its wires word for word except the 2 listed
neighbours, ``net4620`` and ``u_transform\/_52696_``. The 23 new nets and
both neighbours join all of their pins, and none of the 25 carries a marker.
The 120 markers in those tiles all lie between untouched nets: 80 end-of-line
keep-out, 20 metal spacing, 10 end of line, 9 corner spacing and 1 minimum
width. The same check after pass 1, on 21 nets, had found none either. The
check fails on the 361 nets without wires. At run 17's rate of 90 markers on
543 nets, 25 nets would carry about 4, so a clean result on them says little
yet about a whole route.

Before and after
----------------

Run 17's figures are release 1.1's, with 537 nets without wires. The whole-die
route is the release build's own ``eco_route`` step on the same database as
run 19, on 12 threads. It joined 9 wires cut over their own pins, routed in
one attempt, without DRT-1231, and ended its sixth iteration with no marker.

==================================  =================  =================  =================
                                    run 17, passes     run 19, passes     whole-die route,
                                                                          same database
==================================  =================  =================  =================
nets without wires                  537                384                384
nets routed                         543                23, then stopped   384
ECO route time                      1,804 s            2,691 s            4,902 s
threads                             4                  3                  12
peak memory                         6.2 GB             8.2 GB, stopped    36.8 GB
                                                       by the limit
new nets a pass                     54                 19, 4 and 0        all 384 at once
untouched nets with new wires       6, freed           2, listed          every net that a
                                                                          worker took up
router markers at the end           0 in every pass    3, 1 and 2,        0
                                                       set back
markers of the check on new wires   90                 0 (25 nets)        not run
==================================  =================  =================  =================

Routing the neighbours as ordinary nets put no marker on the 25 nets with new
wires, where run 17's special wiring let 90 through, but it costs the route by
passes its point. A pass keeps thousands of whole nets and the cells of their
pins, so 26 nets fill the memory group, and each of its first two iterations
runs over every worker of the die. The router's repairs also change
neighbours far beyond any core, mostly clock nets, and the new nets beside
them are set back pass after pass. So the ECO route by passes stays out of the
``eco`` stage, which still routes the whole die.

Not run
-------

The route was not completed: 361 of the 384 nets have no wires in the result,
and the check fails on them. The passes after pass 3, the reaches above 2 um
and the rule that holds a net after DRT-1231 were not reached, and the make
target's retry after DRT-1231 has not run. The passes after pass 1 ran by
hand, not through the make target. The extraction, the flavour swap, timing
and sign-off were not run on the result. The route ran on 3 threads, not on
``ROUTE_THREADS`` (12).

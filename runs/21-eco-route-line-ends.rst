Run 21: the ECO route over the changed nets with held line ends drawn longer
============================================================================

Run 21 takes the repaired database (``eco_repair.odb``) of a new build of
commit 44d885d, with 384 nets without wires as in run 18, through the ECO
route by passes of commits 9f2d492 and 656d40d and its check, in a build
folder that held only a copy of that database. The passes ran as ``make
eco-route-local`` and then by hand with the Makefile's settings (below), and
the check as ``make eco-route-local-check``, all with ``ROUTE_THREADS=3`` and
``ECO_ROUTE_AREA=2500``, pinned to three cores, under jemalloc, in a memory
group held at 7 GB. The first passes ran while the build ran its own
whole-die ECO route of the same database. No other stage was run.

Cause and fix
-------------

Run 17 routed each group of nets in a scratch copy that held every other wire
of its window as special wiring, and the check found 90 markers on the new
wires, 79 of them corner spacing. Run 19 routed the neighbourhood again
instead, and did not converge. This run goes back to run 17's method and
deals with the rules that the router skips against held wiring.

A trial showed what it skips. On a copy of the new build's detailed route
with 385 nets taken off, the first pass of run 17's method routed 43 nets
with no marker left, and the check found 5 corner-spacing markers on them.
The router's checker does see plain spacing, shorts and end-of-line keep-out
between a new wire and held wiring (the passes below leave nets over for
them), so what it
misses against special wiring is corner spacing. The router's source adds
corner-spacing cost only around macro pins, not around special wiring.

So a pass now draws every held line end on M2 and M3 longer and wider in the
scratch copy, where the router's plain spacing check covers the corner rule.
The rules come from the kit's technology LEF (``asap7_tech_1x_201209.lef``):

=====  =====  =====  ===================  ==========================  ================
layer  width  pitch  corner spacing       end-of-line keep-out        wide spacing
                                          (width, back, side, ahead)
=====  =====  =====  ===================  ==========================  ================
M2     18     36     20, any corner       25, 0, 12.5, 31             none
M3     18     36     20, any corner       25, 0, 12.5, 31             none
M4     24     48     40, corner to        25, 48, 24.25, 48           72 from 25 wide
                     corner within 48
M5     24     48     40, within 48        25, 48, 24.25, 48           72 from 25 wide
M6     32     64     40, within 48        50, 48, 32.25, 48           72 from 33 wide
M7     32     64     40, within 75        50, 48, 32.25, 48           72 from 33 wide
=====  =====  =====  ===================  ==========================  ================

All figures are in nm. On M2 and M3 a shape diagonally beyond a convex corner
must stand 20 nm off in x or in y, whichever is larger. Wires on the next track
stand 18 nm apart across, which is the plain spacing, so a new wire that starts
less than 20 nm beyond a held line end on the next track breaks the corner
rule while it keeps plain spacing. Drawn 2 nm wider on either side (20 less
18), the held end stands 16 nm from the next track, so any run alongside it
there is a plain spacing conflict, and a shape 20 nm or more across stays
18 nm clear. Beyond the drawn end the plain spacing still reaches
sqrt(18^2 - 16^2) = 8.2 nm along the track, so an end drawn 12 nm longer
covers starts up to 20.2 nm beyond the real end, the first whole nanometre past
the rule. The end-of-line keep-out on M2 and M3 reaches 21.5 nm from the centre
of the line and so stays on its own track, where the router does check a new
line end's keep-out against held wiring and the distance is the same either
way. A held end drawn longer for the keep-out alone (31 less 18, 13 nm) would
only move the corner that a new end measures its keep-out from, and cost
distance on the same track. There 12 nm longer already asks 43 nm between
facing ends instead of 31, which still allows every spacing that the rule
allows between ends 9 or 14 nm past a crossing track, as the router draws wire
ends and via pads.

M4 to M7 are left as they are. Their keep-out reaches the next track, and
corner spacing there needs 32 nm (M4, M5) or 24 nm (M6, M7) along the track
on the next track, but drawing a held end wider makes a shape of 25 nm (M4,
M5) or 33 nm (M6, M7), which the spacing table holds 72 nm from everything,
more than a track on either side.

The extensions exist only in the scratch copy. The check runs on the real
database, unchanged, and is as strict as in run 19. Two guards keep them off
the routed nets:

* A line end is never drawn over a pin of a routed net, nor over the pad of an
  access via on the routing layers next to the pin. Each such pin is kept
  clear on its own layer, and on the layers above and below grown by half a
  wire width, which covers the pads of the kit's vias. An extension that
  reaches a cleared box stops at its edge, and an end inside one keeps its
  shape.
* A longer end also stands in the way of some routes that the rules allow, a
  wire on the next track that ends level with a held end or runs on past it.
  So around a net left over in two passes the held wiring is drawn as it is
  in the later passes, as in run 17. Commit 9f2d492 did this within 1 um of
  the net's markers, and commit 656d40d over the net's whole window. The held
  nets of those markers are still freed as in run 17.

Nets freed for a marker are listed with the pass, and the check allows their
new wires as it allowed run 19's listed neighbours.

The route
---------

The route ran in 24 passes, the Makefile's limit. Passes 1 to 14 ran as
``make eco-route-local`` with commit 9f2d492, in which a net left over in two
passes had the held wiring within 1 um of its markers drawn as it is. From
pass 11 on, the untouched nets freed for a marker kept freeing more, and the
nets left went from 4 to 28 in passes 11 to 14, so the make run was stopped in
pass 15. Commit 656d40d draws the whole window of such a net as it is, and
passes 15 to 24 ran by hand from pass 14's database with the Makefile's
settings.

====  ======  =======  ======  ========  =====  =======  ========  ====  =====
pass  routed  waiting  window  markers   freed  spliced  drawn as  time  peak
                       (um2)   (nets)                    it is     (s)   (MB)
                                                         (um2)
====  ======  =======  ======  ========  =====  =======  ========  ====  =====
1     54      384      2,463   11 (4)    0      50                 221   3,454
2     61      334      2,485   15 (6)    5      55                 365   4,698
3     167     284      2,112   26 (4)    2      163                328   4,975
4     41      123      2,489   20 (3)    8      38                 304   4,766
5     93      93       2,464   23 (7)    0      86                 368   5,457
6     7       7        944     26 (6)    8      1                  178   3,363
7     14      14       1,639   6 (3)     0      11                 207   3,676
8     3       3        1,298   6 (3)     3      0                  148   3,197
9     3       6        815     1 (1)     0      2                  144   2,976
10    1       4        453     1 (1)     1      0                  127   4,281
11    2       5        684     51 (1)    0      1                  197   2,998
12    1       4        419     51 (1)    16     0                  159   2,865
13    17      20       1,109   65 (9)    0      8                  224   3,375
14    9       12       964     70 (9)    16     0                  211   3,249
15    16      28       2,468   0         0      16       950       226   4,450
16    7       12       1,728   12 (2)    0      5        755       253   3,816
17    2       7        1,557   52 (2)    16     0        0         250   3,627
18    16      23       1,747   9 (2)     0      14       1,557     168   3,762
19    2       9        487     60 (2)    21     0        0         171   2,960
20    21      30       1,736   13 (4)    0      17       1,580     206   3,670
21    4       13       715     164 (4)   50     0        0         228   3,083
22    43      63       1,374   16 (6)    1      37       894       183   3,523
23    7       27       1,727   1 (1)     1      6        1,570     153   3,660
24    2       22       68      0         0      2        67        48    2,678
====  ======  =======  ======  ========  =====  =======  ========  ====  =====

Pass 1 shows the method on its own::

  eco: pass 1 on eco_repair.odb, 54 of 384 nets without wires, window 2463 um2
  eco: 72260 held line ends drawn longer, 27 of them clipped or kept at pins of routed nets
  eco: 5487 nets held, 119899 cells left out, 30 s
  eco: 54 nets routed, 11 markers on 4 nets, 0 untouched nets freed, 208 s

All 384 nets without wires were spliced by pass 12. The rest of the run
routed the 137 untouched nets freed for a marker, 10 of them more than once
and 68 of them ``rate_table`` and ``u_registers`` nets. A freed net is routed among held line ends drawn longer, which it had never met,
and the first freed nets met markers of their own, such as::

  eco: wires of u_registers\/_32271_ taken off for a marker, Metal Spacing with net5053

Each such net freed the held nets of its markers in its second pass, as run 17
does, up to 50 at once (pass 21). Drawing a window as it is let 16 of 16 nets
route clean in pass 15, but the nets freed after it started the same chain
again. The route stopped at the limit of 24 passes with 20 freed nets without
wires. The passes took 5,080 s in all, at a peak of 5,457 MB.

The check
---------

``make eco-route-local-check`` compared every net of pass 24's
``eco_routed.odb`` with ``eco_repair.odb`` and ran the router's checker over
the 20 um tiles within 1 um of a new wire, in 898 s at a peak of 5,202 MB::

  eco check: 118039 nets keep their wires, 0 changed unlisted, 384 routed, 110 untouched nets routed again, 20 without wires
  eco check: 494 nets with new wires join all their pins, 0 do not, 35 s
  eco check: 75 tiles of 20 um, 595 markers, 65 on nets with new wires (58 on untouched nets routed again), 886 s
  eco check: 61 Corner Spacing on nets with new wires
  eco check: 1 Metal Spacing on nets with new wires
  eco check: 3 Lef58EolKeepOut on nets with new wires
  [ERROR FLW-0048] 0 nets with unlisted changes, 20 without wires, 0 in pieces, 65 markers on nets with new wires (listed in build/reports/eco_route_check.rpt)

The check fails. Every untouched net keeps its wires word for word except the
listed freed nets, all 384 nets without wires have wires, and every net with
new wires joins all of its pins. But 20 freed nets have no wires, among them
the clock net ``u_registers\/g_rate[4].entry_clock``, and 65 markers lie on
nets with new wires, 38 of them on M3, 26 on M2 and 1 on M4.

Seven of the 65 lie on the 384 repaired nets alone: 3 corner spacing, and
one metal spacing with 3 end-of-line keep-out markers within
``u_transform\/_51958_`` itself, on M3. The other 58 are corner spacing on
freed nets. Counted by the last pass that routed a net of the marker, 12 of
the 65 come from passes 1 to 14, which spliced 415 nets with the held ends
drawn longer except within 1 um of a stubborn net's markers, and 53 from
passes 15 to 24, which spliced 97 nets with 755 to 1,580 um2 of their windows
drawn as they are, from a third to nearly all of them. There the route is run
17's again, and so is its fault.

A trial on a copy of the new build's detailed route with 385 nets taken off
compared the two drawings on one pass of 43 nets, checked the same way. With
the held ends drawn as they are, the router ended with no marker and the
check found 5 corner-spacing markers on the new wires. With the ends drawn
longer, the router left 6 nets for the next pass and the check found none on
the 37 spliced nets::

  eco check: 21 tiles of 20 um, 217 markers, 5 on nets with new wires (0 on untouched nets routed again), 254 s
  eco check: 20 tiles of 20 um, 201 markers, 0 on nets with new wires (0 on untouched nets routed again), 240 s

Before and after
----------------

Run 17's figures are release 1.1's. The whole-die route is the new build's
own ``eco_route`` step on the same database as run 21, on 12 threads.

==================================  =============  =============  ================  ==============
                                    run 17,        run 19,        run 21, passes    whole-die
                                    passes         passes                           route, same
                                                                                    database
==================================  =============  =============  ================  ==============
nets without wires                  537            384            384               384
nets routed                         543            23, then       384, and 117      384
                                                   stopped        freed nets again
untouched nets with new wires       6, freed       2, listed      110, freed        every net that
                                                                                    a worker took
                                                                                    up
untouched nets left without wires   0              0              20                0
passes                              10             3, stopped     24, the limit     one route
ECO route time                      1,804 s        2,691 s        5,080 s           3,435 s
threads                             4              3              3                 12
peak memory                         6.2 GB         8.2 GB,        5.5 GB            36.6 GB
                                                   stopped
markers of the check on new wires   90             0 (25 nets)    65 (494 nets), 7  not run
                                                                  on the 384
                                                                  repaired nets
==================================  =============  =============  ================  ==============

Drawn longer, the held line ends do what they were meant to. The router sees
the corner rule against held wiring, and the check found 12 markers against
the 415 nets that passes 1 to 14 spliced that way, where run 17 left 90 on
543. What failed is convergence. The longer ends also close some routes that the rules
allow, a wire on the next track that ends level with a held end or runs on
past it, and the nets that cannot route among them free their neighbours,
which meet the same ends. Drawing a stubborn net's window as it is stops that
chain only by giving up the fix there. The ECO route by passes therefore
stays out of the ``eco`` stage, which still routes the whole die.

Not run
-------

The route did not finish: 20 freed nets have no wires after the 24 passes,
and the check fails on them and on 65 markers. Passes 15 to 24 ran by hand,
not through the make target, after the make run was stopped in pass 15. The
corner and keep-out rules of M4 to M7 are not covered by the longer ends, and
nothing was run to count how often they meet held wiring, beyond the 1 M4
marker of the check. The rule that frees the nets of a stubborn net's markers
was not changed, nor tried without the longer ends around freed nets. The
extraction, the flavour swap, timing and sign-off were not run on the result.
The route ran on 3 threads, not on ``ROUTE_THREADS`` (12).

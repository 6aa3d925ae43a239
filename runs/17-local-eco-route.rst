Run 17: the ECO route over the changed nets only, and the cause of DRT-1231
===========================================================================

Run 17 takes release 1.1's repaired database (``eco_repair.odb`` of run 16)
through a new ECO route by passes and its check (``flow/eco_route_local.tcl``
and ``flow/eco_route_local_check.tcl``, which ``make eco-route-local`` runs on
a copy of a build folder), by hand with the Makefile's exported settings, on 4 threads (``ROUTE_THREADS=4``) and
under jemalloc, in a memory group held at 8 GB. No other stage was run.

The ECO route as it was
-----------------------

The stage ran the detailed router over the whole die although the repair
sessions leave only 537 nets without wires. In run 16 it took 4,578 s at a
peak of 45.0 GB, and its first attempt stopped at the start of iteration 2,
31 minutes in, on a net that no session had touched::

  [ERROR DRT-1231] Pin u_transform\/g_unit\[1\].u_column\/g_slot\[7\].g_lane\[1\].vector_low_value\[6\]$_DFF_P_/D does not have access point

The stage then took that net's wires off and routed everything again.

Cause of DRT-1231
-----------------

The flop's D pin (SDFHx1) has an M2 shape from x = 96.890 to 97.042 um, and
its net ``shadow_low[6]`` ends on it in two M2 segments at y = 122.463 um,
both with flush ends (extension 0)::

  M2 (96669 122463) (96900 122463 ext 0)
  M2 (96900 122463) (96921 122463 ext 0)

x = 96.900 um is the edge of gcell 170 (gcells of 0.57 um). The detailed
route cut the wire there at a worker's edge. The router joins such cuts again
when the worker ends, except at a point that lies on a pin of the same net, so
the two pieces stayed apart and were written with flush ends. Read back in a
new session, a flush end counts as a wire end, and in a repair iteration the
router adds the pin under a wire end inside a worker to that worker's net,
with only those of the pin's access points that lie in the worker's box. The
access point is at x = 96.921 um. Iteration 2 shifts the workers by -5 gcells,
so one of them ends at gcell 170 (x = 92.910 to 96.900 um), holds the wire end
and no access point, and stops with DRT-1231. Iterations 0 and 1 have no
worker edge there. In an ECO route the first three iterations keep the routed
nets, and a worker that holds no marker is not set up, so the stop falls in
iteration 2 and only where a marker is near.

In ``eco_repair.odb``, 5 flush wire ends lie on a gcell edge over a pin of
their own net, this one among them, and all 5 at gcells 2 modulo 7, the edges
of the iterations that shift the workers by -5 gcells.

A crop of the database checked this directly: the worker's box and 6 um
around it, the 621 nets inside kept with their wires, the 711 nets that
leave the crop held as special wiring, the other cells removed, an M3 shape
of a special net over a wire in the worker to keep a marker there, and
``detailed_route -droute_end_iter 3``.

=====================================  ===========================================
``shadow_low[6]`` as stored            ``[ERROR DRT-1231]`` on the same D pin, at
                                       the start of iteration 2
the two M2 segments joined into one    iteration 2 ran (80 markers, from the
(96.669 to 96.921 um), nothing else    crop's cut nets), iteration 3 ended with 2,
changed                                no DRT-1231
=====================================  ===========================================

The new route never routes an untouched net: it holds their wires as special
wiring, so none of their pins enters a worker. The split wires stay in the
database as the detailed route wrote them, so a route that takes up every net
of a routed database again can still meet them.

The new ECO route
-----------------

Each pass takes the nets without wires from west to east until their windows
(pins and guides, 2 um around) cover ``ECO_ROUTE_AREA``, 3,000 um2. In a
scratch copy of its input it holds every other wire in the window as special
wiring, makes the other nets without wires special, removes the cells outside
the window and routes for five iterations. The router keeps every worker of a
batch until the batch ends, about 60 MB each here, so a window over a third of
the die went past 8 GB, and its stubborn-tiles iteration took 2.8 GB for a
single marker, which is why the route stops after iteration 4. A net with a
marker left is routed again in the next pass, with other neighbours. The new
wires are copied word for word into a clean copy of the pass's input, which
is written as ``eco_routed.odb``.

The route ran in 10 passes. Passes 1 to 6 ran before the rule on freed nets
(below) was added, which changes nothing else, and pass 7 was run again after
it from pass 6's database.

====  ======  =======  ======  =======  ======  ======
pass  routed  waiting  window  markers  time    peak
                       (um2)   (nets)   (s)     (MB)
====  ======  =======  ======  =======  ======  ======
1     122     537      2,998   0        200     4,551
2     53      415      2,989   9 (4)    288     6,003
3     118     366      2,977   9 (6)    255     6,163
4     77      254      2,968   9 (6)    238     5,810
5     106     183      2,982   9 (6)    244     6,055
6     83      83       2,250   9 (6)    196     5,122
7     6       6        865     9 (6)    120     3,406
8     12      12       926     6 (1)    115     3,421
9     1       1        70      6 (1)    75      4,285
10    2       2        474     0        73      3,158
====  ======  =======  ======  =======  ======  ======

From pass 3 on, the same 6 nets came first in every group and kept their
markers, shorts and end-of-line markers on M2 against a held wire, such as::

  violation type: Short
        srcs: net:net10934 net:net12490
        bbox = (57.0510, 133.7940) - (57.1590, 133.8120) on Layer M2

A held wire cannot be moved, so a net with markers in two passes now frees the
untouched nets of its markers. Their wires are taken off and the next pass
routes them with it. Pass 7 freed 6 nets (``net10934``, ``_028178_``,
``_055658_``, ``_040921_``, ``_031977_``, ``_059505_``), and pass 9 freed
``net6058``, a new net of pass 6, for an end-of-line marker with
``_055658_``. The route took 1,804 s in all, at a peak of 6.2 GB.

The check
---------

``flow/eco_route_local_check.tcl`` compares every net of ``eco_routed.odb`` with
``eco_repair.odb`` and runs ``check_drc`` over the 20 um tiles within 1 um of
a new wire::

  eco check: 126789 nets keep their wires, 0 changed, 543 routed, 6 of them freed for a marker, 0 without wires
  eco check: 95 tiles of 20 um, 1173 markers, 90 on routed nets, 986 s
  [ERROR FLW-0048] 0 nets with changed wires, 0 without wires, 90 markers on routed nets

Every untouched net keeps its wires word for word, except the 6 freed nets,
and every net without wires has them. The checker found 90 markers on routed
nets: 79 corner spacing, 9 end-of-line keep-out and 2 metal spacing. The
router never reported them in the scratch copies, where the other side was a
held wire, so it does not check corner spacing against special wiring. The
checker also finds markers between untouched nets only (1,083 here), and on
the input itself: in the tile at (0, 60) um it gave 31 markers on
``eco_repair.odb`` and 32 on ``eco_routed.odb``, and in the tile at (20, 160)
um none and 2, both corner spacing on new wires. So the route by passes
fails at its check on release 1.1's layout, and it stays out of the ``eco``
stage, which still routes the whole die, until the check passes. The check also takes 16 minutes,
most of it in the checker.

Before and after
----------------

=================================  ==================  ===================
                                   run 16, whole die   run 17, passes
=================================  ==================  ===================
ECO route time                     4,578 s             1,804 s (4 threads)
peak memory                        45.0 GB             6.2 GB
DRT-1231                           iteration 2         none
untouched nets with new wires      every net that a    6, listed
                                   worker took up
router markers at the end          0                   0 in every pass
markers of the check on new wires  not run             90
=================================  ==================  ===================

Checks on bad inputs
--------------------

A copy of ``eco_repair.odb`` with a blockage on M1 to M7 over the driver pin
of ``net12663`` (``hold12682/Y``) and 1 um around it was given to pass 1. The
pass ended with exit 0: 18 markers on 2 nets, both left for the next pass,
and 120 nets spliced. The later passes were not run, so the stage's non-zero
exit on a net that cannot be routed (FLW 36 once every net of a pass keeps a
marker, or the 12-pass limit) has not been seen. The check did stop with
FLW 48 and exit 1, on the markers above.

Not run
-------

The extraction, the flavour swap and sign-off were not run on the new
database, so the timing of the new wires and the LVS and DRC of the result
are unknown. The route ran on 4 threads, not on ``ROUTE_THREADS`` (12). The
``make eco`` recipe itself was not run: the passes and the check ran by hand
with the settings that the Makefile exports. The 5 split wires that the
detailed route leaves were not removed from the database.

Clean builds cb2 and cb3: one uninterrupted ``make signoff``
=============================================================

The clean build ``cb1`` (see its own record) went on after five stops at
the commits that fixed them. These two builds ran ``make signoff`` once
each, from a fresh clone with an empty ``build/`` and an empty ``HOME``,
with the flow at 12 threads (``FLOW_CORES``) and the sign-off at 8
(``SIGNOFF_JOBS``), and nothing done by hand:

.. code-block:: sh

   git clone REPOSITORY tpg && cd tpg && ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make signoff FLOW_CORES=12 SIGNOFF_JOBS=8

cb2: stopped in the second partition round
------------------------------------------

``cb2`` started at 5f7fe64 at 10:17 UTC. The partition flow and the first
ECO round ran through; 65 minutes in, the second round stopped in setup
repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _083969_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place29724/X' and net 'net29723' at grid (1206000, 522000): found route
   to 1 pins, expected 7

Cause. Repair builds a buffer tree from a net's global route, and the
second round's routes came from the flow's guide file, which holds the nets
as the flow routed them. The first round had changed ``net29723``'s loads,
so its guides reached only the driver. ``cb1``'s first two rounds ran at
d736d67, and 45801b7 later added an incremental reroute to every round:
the first round's result moved a little (cb2's second round found 332
endpoints failing setup where cb1's found 346), and with it the nets that
setup repair tried to buffer. The third round's stop on ``net23846`` in
``cb1`` (2 of 6 pins, from the database's own guides) is the same fault.

Fix (c3c4641). After reading the guides, ``eco.tcl`` marks each signal net
of two pins or more whose guides miss one of its pins, or that has none,
for the incremental router (one pin taken off and on again) and routes
those nets again before the parasitics are read (FLW-0946). It also routes
again the nets that ``repair_design`` and the macro-pin buffers changed
before setup repair, and should setup repair still stop, the round goes on
with the warning FLW-0947. On ``cb2``'s first round, a trial of the second
round with the fix (at 3 threads, stopped in detailed routing once ``cb3``
needed the cores) found 7,353 nets whose guides missed a pin and 484
without guides, and its setup repair ran to its end (WNS +0.275 ns in the
session, against the round's margin of 0.3 ns).

The check flags about 7,000 nets in every round, the first round on the
flow's own fresh guides too (7,060), so most flagged nets have a pin whose
centre lies just outside its guides rather than a route that misses it.
The criterion is conservative: a flagged net only gets a new global route,
and its wires stay unless the round changes its pins.

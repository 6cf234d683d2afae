Clock trunks held on M6 and M7 through detailed routing
======================================================

In run 11 the rule report found 280 pieces of 4,828 of the trunk nets on M3
to M5, on 67 trunk nets, although the global router had given those nets M6
and M7 alone. The detailed router takes the global router's layers as a
guide, and moved short jogs between M6 tracks onto the layers below.

Fix
---

flow/trunk_hold.tcl routes the trunks before the other nets and holds them:

- Pin access is computed for all pins first, so that the later route of the
  other nets can use it (``-no_pin_access``).
- The other nets give up their guides for this route and become special,
  so the router sees only the trunk nets.
- M2 to M5 are blocked over the whole core except within 0.8 um of each
  trunk net's pins, so that a trunk can only drop to a pin.
- After the trunk route the obstructions are removed and the other nets get
  their guides back. The trunks' routed shapes are copied into special
  wires, which the router neither moves nor rips up, and their own wires
  are detached.
- After the signal route the special wires are removed and each trunk gets
  its routed wire back (route_post.tcl). The ECO holds the trunks in the
  same way around its own detailed route.

The flow's routing step asks the global router for its routes before it
routes. With the trunks already held, that crashed the router:

.. code-block:: text

   Took 337 seconds: source /work/main/flow/route_pre.tcl
   Signal 11 received
    2# grt::GlobalRouter::mergeSegments(...) in /usr/local/bin/openroad.bin

The same call on the database before the trunk route, and after a save and
restore of every guide without the route, returned normally. route_pre.tcl
now reads the global routes after the trunk route and before the trunks are
held, and the step's own call then finds them loaded.

Trunk route (run 12, 14 threads):

.. code-block:: text

   [INFO FLW-0990] Clock trunks: 153 nets routed alone, 8056 obstructions on M2 to M5
   [INFO DRT-0199]   Number of violations = 194.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0993] Clock trunks: 153 nets held
   Took 337 seconds: source /work/main/flow/route_pre.tcl

The rule report's verdict on the final database is in the run 12 sign-off
record.

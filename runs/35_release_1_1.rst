Run 35: clean rebuild of release 1.0, and the first ECO of release 1.1
=======================================================================

Run 35 is ``make signoff`` of commit bb02d7f (release 1.0's flow, scripts
and RTL, with documents only after it) from a fresh clone with an empty
build folder and an empty HOME, on a new machine (15 cores, 47 GB). It
started at 19:27. The ECO of release 1.1 was developed beside it on copies
of its databases.

Rebuild of release 1.0
----------------------

Every database of the rebuild has the checksum of the same database from
another machine's clean rebuild of the release commit, except the global
route's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Database
     - Other machine
     - Run 35
   * - base/1_synth.odb
     - c6357455e569848f87ff73808aed6533
     - equal
   * - base/2_floorplan.odb
     - 5bf1cda2ccd53858f8695b3570dfbed0
     - equal
   * - base/3_place.odb
     - 3657008d8d0303e4f47be3ee49aabc52
     - equal
   * - base/4_cts.odb
     - 2babe43af77de743bc17cdf726c88595
     - equal
   * - base/5_1_grt.odb
     - 4d5cfb9b539c4cb8f3b4e6c8ca1a9ea1
     - 7dff03e75ba6fb01fe80bd788c5317a3
   * - base/5_route.odb
     - 26ef42241e2c752239bf20e39bc412e1
     - equal
   * - base/6_final.odb
     - 7d7962e3a0bb3980916f3adbe849cdf1
     - equal
   * - eco/6_final.odb
     - 596de43de1fb4c9db89de8d72e04d3e2
     - equal

The global-route stage ran once more from run 35's ``4_cts.odb`` (2
threads) and gave a third checksum. The layout digest
(scripts/layout_digest.tcl) of the two databases is equal in all 13 parts:
the same 119,052 instances, names, connections, 1,217,585 guides and
totals. The bytes differ only in the pin-access points stored for the two
pins of one buffer (``place21168``), next to an inverter that the stage's
repair had resized and moved and buffers that it had removed and added, so
that the incremental pin access chose another pattern. With ``pin_access``
run again, the two databases are byte for byte equal. The route stage runs
``pin_access`` again at its start (flow/route_pre.tcl and the trunk
session), so the difference does not reach the routed layout, as the equal
``5_route.odb`` shows. The release check therefore holds the rebuilt layout
to a digest of its parts, which leaves pin access out, and not to a
checksum of the database.

====
Runs
====

Each row is one flow run of a level, named by the stage it reached and the commit it
was built from. Slack is at placement, with placement parasitics and ideal clocks, from
``make timing-place`` (``flow/scripts/report_stage.tcl``). Setup is at the slow corner
and hold at the fast corner, before any hold repair. The top's overflow is from a
global route of the placed top (``make top-overflow``). DRC counts need detailed
routing, which no run has reached yet. The macros' Liberty is typical only
and derated by 10%, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 9 9 9 10 10 11

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells placed (cell area)
   * - P1
     - ``tex_l1_bank``
     - c1a4b18
     - detailed placement
     - +157.8
     - 0
     - -11.0
     - not routed
     - not routed
     - 21,251 (3,471 um2)
   * - P1
     - ``tex_l1``
     - c1a4b18
     - detailed placement
     - +28.0
     - 0
     - +13.8
     - not routed
     - not routed
     - 65,362 (11,332 um2)
   * - P2
     - ``tex_l1_bank``
     - e68288e
     - detailed placement
     - +171.0
     - 0
     - -9.9
     - not routed
     - not routed
     - 21,486 (3,492 um2)
   * - P2
     - ``tex_l1``
     - e68288e
     - detailed placement
     - +38.9
     - 0
     - +13.0
     - 0 (global route)
     - not routed
     - 45,317 (6,960 um2)

Records of the runs that decided something:

- ``top_place_p1.rst``: the first placed top, over its size limit, which led to the grant
  protocol on the return lane.
- ``place_p2.rst``: both levels placed with the grant protocol, the current state.
- ``top_measure_p2.rst``: the spine's global-route overflow and the top's static IR
  drop on placement P2.
- ``mutants.rst``: the first mutant runs of the testbench.

Runs
====

One row per run that reached a stage, newest last. Slack is setup at the
slow corner in ns, with ideal clocks at placement; hold is the worst hold
slack at the same point. Area is standard-cell area in um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - lane-1
     - hsd_lane
     - before ``2ddf07a``
     - placement
     - +0.58
     - 0
     - -0.36
     - n/a
     - n/a
     - 444,185
     - :doc:`lane_placement`
   * - lane-2
     - hsd_lane
     - ``52d3e0c``
     - global route (trial)
     - -1.32
     - -47.2
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`lane_global_route`
   * - lane-3
     - hsd_lane
     - ``2ddf07a``
     - placement
     - +0.90
     - 0
     - -0.36
     - n/a
     - n/a
     - 449,485
     - :doc:`lane_placement`
   * - lane-4
     - hsd_lane
     - ``2ddf07a`` (flow of ``482e46e``)
     - detailed route (trial)
     - +0.55
     - 0
     - +0.03
     - 0
     - 0
     - n/a
     - :doc:`lane_global_route`
   * - top-1
     - hsd
     - ``2ddf07a``
     - placement
     - +2.24
     - 0
     - -0.23
     - n/a
     - n/a
     - 203,449
     - :doc:`lane_placement`

Function runs (bench, mutants) are in :doc:`function`. ``notes_flow.md``
keeps the raw notes of the first flow runs: commands, stage times and
memory, and the findings along the way.

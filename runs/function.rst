Size, bench and mutants
=======================

Size and INTERPOLATORS
----------------------

The lane was synthesized at each interpolator count before the floorplan
was sized. Counts are standard cells without buffers, with the four banks
on top. The unit runs used Yosys with the slow library and the flow's ABC
speed script; the flow run used its own settings (``ABC_AREA = 1``).

.. list-table::
   :header-rows: 1

   * - INTERPOLATORS
     - unit synthesis, speed script
     - flow synthesis
     - flops
   * - 2
     - 17,317
     - 20,607
     - 3,516
   * - 3
     - 21,657
     - not run
     - 3,589
   * - 4
     - 19,873
     - not run
     - 3,662

Three is larger than four because stepping through 16 bands in threes
makes the band-select multiplexers irregular. Two comes nearest the
estimate of 18,000 in both counts, so ``INTERPOLATORS`` stays at its
default of 2. The top's own logic is 9,226 cells (flow synthesis).

Bench
-----

All eleven runs pass on the RTL of commit ``2ddf07a`` in 14 to 18 s of
build and run together (``signoff run signoff/hsd.toml --only bench``).
The workload prints ``FIGURE points_per_second 29002320`` against the goal
of 28,901,376.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - first draw, commit ``65c74eb`` working tree
     - 24 caught, 1 equivalent
     - passed
   * - CI trial, commit ``2ddf07a``
     - 25 caught, 1 equivalent
     - passed
   * - richer cases and checks (this commit)
     - 28 caught
     - 20 of 20 caught

The survivors of the CI trial were two coefficient bits
(``u_lane3.u_config.gain_table`` bit 8 stuck at 1 and ``dark_table`` bit 2
stuck at 0), a high sample bit in the stack capture and in the edge ring,
the strip tag latch condition in ``hsd_lane_result``, and the missing reset
of the core-side ``ENABLE`` synchronizer. The bench's coefficients and
images were too tame to reach the high bits: the next bench uses random
coefficients over every bit and saturating images.

The next bench adds two full-scale frames with random coefficients over
every bit and their complement, spectra that saturate every band, a bound
on when ``DECODER_RESET`` clears, and misplaced starts of frame two cycles
apart. Two survivors remain, and neither changes a port while
``test_mode`` is low:

- ``u_lane3.u_result.divide_tag[0]`` with its load condition inverted: the
  bit toggles in the seven cycles without a load, and ``res_tag`` samples it
  after exactly six toggles, so the tag never differs.
- ``u_bridge.u_sync_core_enable.q`` without reset: ``rst_core_n`` rises only
  on a ``clk_core`` edge, by which time ``q`` has taken the reset value of
  the first stage.

A scratch monitor comparing each mutated signal with the original over all
eleven runs saw no difference. Both stay listed here as survivors.

Coverage
--------

``signoff run signoff/hsd.toml --only coverage`` gives 99.72% of lines (707
of 709) and 97.79% of branches (310 of 317) over the eleven runs, against
90% for each. What is not reached is the six ``test_mode`` reset bypasses
in ``hsd_clocks`` (scan only) and the ``TAG_ERR`` event in the bridge,
which no input can raise because all lanes share one sequencer, enable and
reset.

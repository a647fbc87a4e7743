Report excerpts
===============

Lines copied from the tools' own output in ``build/``, which is not
committed: ``hsd_lane_signoff_run3.txt`` and ``hsd_signoff_run1.txt`` are
the printed results of the whole ``signoff run`` at each level as far as
they had come when copied, and ``clock_check.txt`` the result lines of
``make clock-check`` on the same final databases.

From the final build (lane run 9, top run 9): ``hsd_lane_signoff_run9.txt``,
``hsd_lane_release.txt``, ``hsd_signoff_run9.txt`` and
``hsd_release.txt`` are the printed results of the whole and release
``signoff run`` of each level, notes left out; ``dr3_capture.txt`` is the
output of ``make capture-report``; ``flat_timing_final.txt`` and
``clock_check_final.txt`` are the summary lines of the own flat timing
and clock check, and ``flat_hold_final.txt`` the worst hold path of flat
timing at the fast corner.

From top run 10 with lane run 9 (release 1.1): ``hsd_signoff_run10.txt``
is the printed result of the whole ``signoff run`` of the top, notes left
out, and ``hsd_release_run10.txt`` that of its release run;
``flat_timing_run10.txt`` and ``clock_check_run10.txt`` are the summary
lines of the own flat timing and clock check on the same databases, and
``trunk_window_run10.txt`` holds the lane clock window files of the trim
and ECO stages with the stages' own lines.

From release 1.2's lane run 14: ``hsd_lane_signoff_run14.txt`` is the
printed result of its first whole ``signoff run`` (``-j 2``), as printed.
The picture ``doc/images/hsd_lane_routed_run14.png`` is drawn by
``scripts/layout_picture.py`` from run 14's final database.
``hsd_lane_signoff_run14b.txt`` is the second whole run of lane run 14,
with ``--record`` (SIGNOFF PASS). From top run 13:
``hsd_signoff_run13_partial.txt`` is the printed result of its
``signoff run --only`` (bench figures and notes on coverage cut), and
``flat_timing_run13.txt`` the summary lines of the own flat timing.

From release 1.2's frame repair (lane run 17, top runs 17 and 18):
``hsd_lane_signoff_run17.txt`` and ``hsd_signoff_run17.txt`` are the printed
results of the whole ``signoff run --record`` of each level, as printed.
``own_checks_run17.txt`` holds the own checks of ``scripts/signoff.sh`` on
those databases. ``hsd_lane_signoff_run17_repeat.txt`` is lane run 17's
whole sign-off repeated on ``44d753f``. ``hsd_signoff_run18.txt`` and
``own_checks_run18.txt`` are the same for top run 18, with the deliberate
faults of ``make own-checks-catch`` at the end. ``tap_hold_probe.txt`` is
the output of ``scripts/probes`` on the tree and final databases of top
runs 17 and 18 and lane run 17. The pictures
``doc/images/hsd_lane_routed_run17.png`` and
``doc/images/hsd_routed_run18.png`` are drawn by
``scripts/layout_picture.py`` from those final databases.

Report excerpts
===============

Lines copied from the tools' own output in ``build/``, which is not
committed: ``hsd_lane_signoff_run3.txt`` and ``hsd_signoff_run1.txt`` are
the printed results of the whole ``signoff run`` at each level as far as
they had come when copied, and ``clock_check.txt`` the result lines of
``make clock-check`` on the same final databases.

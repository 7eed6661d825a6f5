Power of release 1.0 by kind and unit
=====================================

The partition of release 1.0 was laid out again from an empty build folder at commit 1e89c4c, whose
flow, RTL and constraints are those of the release, with ``make eco-beam`` on its pinned thread
counts. The sign-off command's power check then ran alone on it, once in each mode:

- ``signoff run signoff/mtd_beam.toml --only power -j 4``: ``power_mw=26.791``, as in ``runs/beam-14.rst`` and the release run,
- ``signoff run signoff/mtd_beam_bist.toml --only power -j 4``: ``power_mw=45.751``, as in ``runs/release-1.0.rst``.

Both folders keep ``power/instances.tsv``, which ``scripts/power_table.py`` turns into the tables of
the implementation plan (Power). The sums by kind equal the run's own figures: clock tree buffers
13.835 mW (the check's ``clock_power_mw``), flops and latches 12.242 mW, memories 0.089 mW and other
logic 0.625 mW. The split differs from the one quoted with the release (13.05, 9.81, 3.64 and 0.09 mW),
which counted by cell name, so that buffers on data nets and part of the clock pins went elsewhere.

``scripts/power_table.py`` was seen to fail on a copy of the folder with one line of
``instances.tsv`` cut short (``instances.tsv:1234: 5 fields, the header has 6``, exit 1) and on a copy
without ``activity/activity.tcl`` (``missing file``, exit 1), and on a copy whose instances no longer
add up to the report's figure.

The top of release 1.0 was laid out in the same build folder for its power by unit; its record is
in the table of runs once its power run has finished.

=======================================================
Run 13: release 1.3 rebuilt and recorded from its build
=======================================================

Run 12 signed off release 1.3, but the machine that held its build was
replaced before the rows of runs/signoff.csv could be written from that
build for more than ``rmm`` (runs/12_release_1_3.rst, section 5). Run 13
repeats the release run on a new machine of the same kind (15 cores, 48
GiB) and writes the rows of every configuration from its own build, as
design review item RF-11 asks.

A clean clone of commit bbb10ac, which differs from 443501f only in a
record of run 10 and its picture, with a read-only copy of the locked
files beside it and an empty home folder, was built by ``make signoff
SIGNOFF_FLAGS=--release THREADS=4``. The target rebuilt all four
configurations from an empty build folder, ran the project's own checks of
each, and ended with exit 0 after 5,545 s (92 minutes): the builds and
checks, with the grade and the derivative side by side, ended 18 minutes
in, and the four sign-offs took 13 to 21 minutes each (806 to 1,279 s by
their own clocks). The verdicts are below::

    SIGNOFF PASS rmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS rmm_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 Figures
=========

Each configuration's figures line, as the sign-off printed it, equals that
of run 12 in every figure (the table of runs/12_release_1_3.rst, section
2). The lines of the two configurations new since release 1.1 are below::

    rmm_1600:    synth_cells=58903 die_area_um2=63205 cell_area_um2=12021
                 wire_length_um=6.9368e+05 power_mw=198.92 period_ns=0.625
                 setup_slack_ns=0.003972 hold_slack_ns=0.004191
    rmm_compact: synth_cells=58671 die_area_um2=55476 cell_area_um2=12026
                 wire_length_um=6.805e+05 power_mw=177.43 period_ns=0.6944
                 setup_slack_ns=0.029104 hold_slack_ns=0.009077

2 Record
========

After the release run, ``signoff run signoff/CONFIG.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` ran on
the build of this run for each configuration, two at a time from two
copies of the clone that share its build folder, since ``--record`` does
not combine with ``--release``. Each passed its 8 checks and wrote its 14
figures, in 755 to 901 s. The rows of runs/signoff.csv are theirs:

================  =========================================================
Configuration     Change against the committed rows
================  =========================================================
``rmm``           none; the rows of run 04 stand to the last digit
``rmm_eco``       none
``rmm_1600``      5 of 14 rows, which came from the development build of run
                  07h: setup slack -0.001699 to +0.003972 ns, hold slack
                  0.007921 to 0.004191 ns, cell area 12,033.9 to 12,021.3
                  um2, power 199.243 to 198.917 mW, wire 694,562 to 693,676
                  um; these are the figures of the release run 09 and of run
                  12
``rmm_compact``   none; the rows of run 11c stand to the last digit
================  =========================================================

3 CI
====

A CI run of commit 75a48cd (``.ci/run`` on a clean clone, with an empty
home folder), which ran beside the records, passed 26 steps and failed
none, in 906 s. The commits after it change only records and documents.

Run time of make signoff
========================

One ``make signoff`` must fit about four hours. Run ``route13``, the build
of release 1.3, one ``make signoff NUM_CORES=10`` of 7baa3b2 from an empty
``build/`` that builds and signs off all four revisions, ran from 16:26:38
to 19:07:29 (2 h 41 min) under ``/usr/bin/time``, which read a peak
resident set of 25,050,700 kB (23.9 GiB). Beside it ran two one-thread
crossing checks and a CI dry run (``route13.rst``), and its stage times are
in that record.

Run ``route12``, one ``make
signoff NUM_CORES=10`` of 6b4b443 from an empty ``build/`` that builds and
signs off all four revisions, ran from 05:38:18 to 08:23:27 (2 h 45 min)
under ``/usr/bin/time``, which read a peak resident set of 25,110,120 kB (23.9 GiB). Its
three sign-off groups ran side by side at five threads each after the final
stage (``route12.rst`` has the stage times). Beside it ran a sign-off of run
``spare2`` at three jobs until 06:13, a second sign-off of the 943 ps fix
revision at five jobs from 07:36, the timing probes and pictures at two
threads, and a CI dry run at priority 10.

Run ``route11``, the build
of release 1.2, one ``make signoff NUM_CORES=12`` of 5787441 from an empty
``build/``, took 1 h 47 min (21:50:44 to 23:37:34, from the log and the
output files' times; it was not run under ``/usr/bin/time``, so no peak
resident set was read). Beside it ran a CI dry run, a three-job sign-off of
another database and the pictures (``route11.rst``). Each stage took about
half of ``route10``'s time; the machine was not the same, and the
difference was not traced further.

Run ``route10``, the build of release 1.1, one ``make signoff NUM_CORES=12`` of fe8e393 from an empty
``build/`` with nothing else running, took 3 h 08 min (``/usr/bin/time``
3:08:11 elapsed, peak resident set 25.6 GB); its stages are in the table
below and in ``route10.rst``. The faster detailed route (30 against 38 min)
and ECO round (36 against 54 min) came with a machine that ran nothing
else; the two runs' databases differ, so the gain is not the machine's
alone.

Release 1.0's run was measured on run ``route9``, one uninterrupted ``make signoff NUM_CORES=12`` from an empty
``build/`` at c849bdb, from 22:28 to 02:28. ``/usr/bin/time`` read 4:00:10
elapsed and a peak resident set of 26,477,660 kB (25.3 GiB).

The machine was shared. Beside the run there were a bench and formal job of
up to three threads from 22:30 to 23:00, one-thread timing probes at 22:45
and 00:55, the pictures at two threads at 01:00, a release run of the base at
four jobs from 00:51 to 01:41, a release run of the ECO revision at six jobs
from 01:50 to 02:26 and a CI dry run at the lowest priority from 01:42 to
02:14. The two sign-off runs and the ECO round each took 4 to 8 minutes
longer than in ``route8``, whose stages add up to 3 h 37 min with less
sharing (``route8`` ran in two invocations, so its time is a sum).

.. list-table::
   :header-rows: 1

   * - stage
     - ``route11``
     - ``route10``
     - ``route9``
     - ``route8``
   * - synthesis, floorplan, placement
     - 9 min
     - 14 min
     - 20 min
     - 19 min
   * - clock tree
     - 4 min
     - 7 min
     - 8 min
     - 6 min
   * - global route
     - 3 min
     - 5 min
     - 6 min
     - 5 min
   * - detailed route and fill
     - 16 min
     - 32 min
     - 41 min
     - 37 min
   * - repair stage (incremental route 20, 27 and 29 min)
     - 24 min (two passes, their routes 10 and 9 min)
     - 31 min
     - 36 min
     - 33 min
   * - final stage and GDS
     - 4 min
     - 8 min
     - 8 min
     - 7 min
   * - sign-off run of the base
     - 9 min
     - 18 min
     - 21 min
     - 17 min
   * - own checks and views of the base
     - 7 min
     - 13 min
     - 15 min
     - 13 min
   * - ECO round (its route 16, 30 and 28 min), final stage, ECO checks
     - 19 min (its route 9 min)
     - 36 min
     - 54 min
     - 46 min
   * - sign-off run of the ECO revision
     - 9 min
     - 17 min
     - 27 min
     - 22 min
   * - views of the ECO revision
     - 3 min
     - 6 min
     - 5 min
     - 7 min
   * - total
     - 1 h 47 min
     - 3 h 08 min
     - 4 h 00 min
     - 3 h 37 min

The stage times of ``route9`` and its log lines are in ``route9.rst``, those
of ``route8`` in ``route8.rst``.

Run ``route6`` (the flow before 6ff4d5f, with the clock tree's double-spacing
rule) took 4 h 47 min in detailed routing alone and about 8 h 10 min in all.
Taking that rule off the clock nets brought detailed routing down to 51 min
in ``route7``, 35 min in ``route8`` and 38 min in ``route9`` (``runs.rst``).
